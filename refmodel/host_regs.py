from . import model as md

FULL = 0xFFFFFFFF

# SYSTEM REGISTERS
SYS_ID, SYS_VERSION, SYS_SCRATCH, SYS_RESET_CTRL = 0x000000, 0x000004, 0x000008, 0x00000C
SYS_STATUS, SYS_PHY_RESET, SYS_CYCLE_LO, SYS_CYCLE_HI = 0x000010, 0x000014, 0x000020, 0x000024
ID_VALUE = 0x4E564D54
VERSION_VALUE = 0x00010000
LINK_UP_SHIFT = 13
LINK_UP_MASK = 0xF << LINK_UP_SHIFT
SPEED_SHIFT = 17
SPEED_MASK = 0xFF << SPEED_SHIFT
SPEED_CODES = {10: 0, 100: 1, 1000: 2}
LINK_TIMEOUT_NS = 10000

# Addresses that no register occupies, within a region (sys, staging, trace) and outside
# every region, and the read-only registers that a write must leave alone
UNUSED_ADDRESSES = (0x000018, 0x0000FC, 0x04000C, 0x080028, 0x06_0000, 0xFFFFFC)
READ_ONLY = ((SYS_ID, ID_VALUE), (SYS_VERSION, VERSION_VALUE))

# CONNECTIONS, COUNTERS, RING ECC
CONN_BASE = 0x010000
COUNT_BASE = 0x020000
COUNTER_SETTLE_NS = 10000           # a count lags its event by at most one sweep
ECC_INJECT, ECC_LAST_ERROR = 0x050000, 0x050004
SYS_MDIO_STATUS = 0x000034
MDIO_BUSY = 0x1

# QUEUE REGISTERS
QUEUE_BASE = 0x030000
QUEUE_HEAD = 0x00
QUEUE_TAIL = 0x04
QUEUE_CONSUMER = 0x08
QUEUE_OWNER = 0x14
QUEUE_FETCH = 0x18
QUEUE_UNUSED = 0x1C
SIDE_BASE = 0x120000
SIDE_UNUSED = 0xC

# HOST STAGING ACCESS
STAGE_ADDR, STAGE_DATA, STAGE_STATUS = 0x040000, 0x040004, 0x040008
HOST_AREA = (24 << 20, 32 << 20)    # staging bytes the engine never uses
ADDRESS_SPAN = 1 << 25              # ADDR holds bits 24:2 and wraps
TIMEOUT_LATENCY = 6000              # core cycles, above the bus time-out of 4,096
TIMEOUT_SETTLE_NS = 150000          # the late answer has come back before the next access
DEFAULT_LATENCY = 8
LOCK_LOSS_LATENCY = 100             # core cycles, well past the synchronizer of the far-side reset
HOST_REQUESTER = 5

# BRIDGE COMMANDS
CMD_WRITE, CMD_READ, CMD_BURST, CMD_FIXED = 1, 2, 3, 4
ARGUMENT_BYTES = {CMD_WRITE: 7, CMD_READ: 3, CMD_BURST: 5, CMD_FIXED: 5}
EV_BAD_COMMAND = md.EV_SYS_BASE + 4

# TRACE
TRACE_BASE = 0x080000
TRACE_COMMAND, TRACE_STATUS, TRACE_TRIGGER, TRACE_MATCHES = 0x080000, 0x080004, 0x080008, 0x08000C
TRACE_INFO = 0x080024
TRACE_BUFFER = 0x084000
INFO_VALUE = 0x04000C04
SETTINGS = (("group", 0x10, 1, 0xF), ("offset", 0x14, 1, 0x3F), ("pre", 0x18, 1, 0x3FF),
            ("post", 0x1C, 1, 0x3FF), ("occurrence", 0x20, 1, 0xFFFF), ("value", 0x30, 2, FULL),
            ("mask", 0x38, 2, FULL))
IDLE, ARMED, TRIGGERED, DONE = 0, 1, 2, 3
DEPTH = 1024
SAMPLE_BITS = 360
WORDS = 12
NUM_GROUPS = 4
CAPTURE_TIMEOUT_NS = 100000


# DOCUMENTED REGISTER MAP
# Offsets of the registers in each region of the interface note's register map. Every other
# address reads 0 and ignores a write.
SYSTEM_REGISTERS = (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x020, 0x024, 0x030, 0x034, 0x040,
                    0x044, 0x048)
CONNECTION_REGISTERS = (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18)     # of 0x20 a connection
QUEUE_REGISTERS = (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18)          # of 0x20 a queue
COUNTERS = frozenset([32 * k + n for k in range(md.NUM_PORTS) for n in list(range(5)) + list(range(8, 32))]
                     + list(range(128, 134)) + list(range(160, 173)) + list(range(176, 182)))
STAGE_REGISTERS = (0x0, 0x4, 0x8)
ECC_REGISTERS = (0x0, 0x4)
TRACE_REGISTERS = (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x030,
                   0x034, 0x038, 0x03C)
TRACE_BUFFER_SPAN = (0x4000, 0x4000 + 4 * 12 * 1024)
SQE_WINDOW = (0x100000, 0x100000 + md.NUM_QUEUES * md.RING_ENTRIES * 64)
SIDE_WINDOW = (0x120000, 0x120000 + md.NUM_QUEUES * md.RING_ENTRIES * 16)


def documented(address):
    """True where the register map places a register or a window word."""
    address &= 0xFFFFFC
    region, offset = address >> 16, address & 0xFFFF
    if region == 0x00:
        return offset in SYSTEM_REGISTERS
    if region == 0x01:
        return offset < 0x20 * md.NUM_CONN and offset % 0x20 in CONNECTION_REGISTERS
    if region == 0x02:
        return offset // 4 in COUNTERS
    if region == 0x03:
        return offset < 0x20 * md.NUM_QUEUES and offset % 0x20 in QUEUE_REGISTERS
    if region == 0x04:
        return offset in STAGE_REGISTERS
    if region == 0x05:
        return offset in ECC_REGISTERS
    if region == 0x08:
        return offset in TRACE_REGISTERS or TRACE_BUFFER_SPAN[0] <= offset < TRACE_BUFFER_SPAN[1]
    return SQE_WINDOW[0] <= address < SQE_WINDOW[1] or SIDE_WINDOW[0] <= address < SIDE_WINDOW[1]


# HOLE PROBES
# For each region: its base, the offset bits above its registers that a decode could drop,
# the holes among its registers and just above the last, the registers of queue 0,
# connection 0 or lane 0 that a dropped bit would fold a read onto (each reads other than 0
# in a case that uses them), and the one it would fold a write onto. The words written cannot
# start a command, a reset, a frame or an injection wherever they land.
HOLE_WORD = 0x5AA5FCF8
SYSTEM_HOLE_WORD = 0x5AA5FC00        # no hold, pulse or PHY reset bit of RESET_CTRL or PHY_RESET
ECC_HOLE_INJECT = 0x00050300         # INJECT before the probes: queue 3, bit 5, not armed
ECC_HOLE_WORD = 0x00060400           # not armed either
STAGE_HOLE_ADDRESS = 0x1800040       # ADDR before the probes, above the engine's map
HOLE_REGIONS = {
    "system": (0x000000, range(7, 16), (0x018, 0x01C, 0x028, 0x02C, 0x038, 0x03C, 0x04C),
               (SYS_ID, SYS_SCRATCH), SYS_SCRATCH),
    "connections": (0x010000, range(11, 16), (0x01C, 0x7FC), (0x00, 0x0C), 0x0C),
    "counters": (0x020000, range(10, 16), (0x014, 0x01C, 0x094, 0x218, 0x2B4, 0x2D8, 0x2FC, 0x300, 0x360),
                 (0x000, 0x060), None),
    "queues": (0x030000, range(11, 16), (0x01C, 0x7FC), (QUEUE_TAIL, QUEUE_OWNER), QUEUE_HEAD),
    "staging": (0x040000, range(4, 16), (0x00C,), (0x000,), 0x000),
    "ecc": (0x050000, range(3, 16), (0x008, 0x00C), (0x000,), 0x000),
    "trace": (0x080000, range(6, 14), (0x028, 0x02C, 0x040, 0x3FFC), (0x024,), 0x010),
    "windows": (0x120000, range(15, 16), (), (0x000, 0x004), None),
    "unmapped": (0x000000, range(0), (0x060000, 0x070004, 0x090000, 0x0FFFFC, 0x130004, 0x140000,
                                      0x230004, 0x430004, 0x830000, 0x830004, 0xFFFFFC), (), None),
}

class Sample:
    """What is known of a stored sample: the known bits and their values."""

    def __init__(self, known=0, value=0):
        self.known = known
        self.value = value & known

    def merge(self, other):
        """Either of two samples, where it is not known which one was stored."""
        same = ~(self.value ^ other.value)
        known = self.known & other.known & same
        return Sample(known, self.value & known)


UNDEFINED = Sample()


class Registers:
    """Host-visible registers that the engine model leaves out: system identity and
    scratch, PHY resets, the host's staging words, the bridge framing and the trace unit.
    Each operation writes its accesses to the script with the values it predicts."""

    def __init__(self, engine, management):
        self.engine = engine
        self.management = management
        self.stage_words = {}
        self.buffer = [UNDEFINED] * DEPTH
        self.core_reset()

    def core_reset(self):
        """Registers at their reset values. The trace buffer keeps its samples, and the
        host's staging words are taken as lost, since the model does not follow them
        through the reset."""
        self.stage_words = {}
        self.stage_address = 0
        self.stage_aborted = False
        self.trace = {name: 0 for name, _, _, _ in SETTINGS}
        self.state = IDLE
        self.pointer = 0          # None where timing decides
        self.wrapped = False
        self.trigger = 0
        self.forced = False
        self.matches = 0

    def operation(self, script, op):
        getattr(self, "op_" + op[0])(script, *op[1:])

    # SYSTEM
    def op_scratch(self, script, value):
        script.comment("SCRATCH written and read back")
        script.write(SYS_SCRATCH, value)
        script.scratch = value & FULL
        script.read(SYS_SCRATCH, script.scratch)

    def op_register_map(self, script):
        script.comment("identity, read-only and unused addresses, cycle count")
        script.read(SYS_ID, ID_VALUE)
        script.read(SYS_VERSION, VERSION_VALUE)
        for address, value in READ_ONLY:
            script.write(address, ~value)
            script.read(address, value)
        script.read(SYS_RESET_CTRL, script.holds)
        script.read(SYS_PHY_RESET, 0)
        script.read(SYS_SCRATCH, script.scratch)
        # The high word is latched by the read of the low word and stays 0 for 85 s.
        script.read(SYS_CYCLE_LO, 0, 0)
        script.read(SYS_CYCLE_HI, 0)
        for address in UNUSED_ADDRESSES:
            script.write(address, FULL)
            script.read(address, 0)
        script.read(STAGE_STATUS, int(self.stage_aborted), 1)

    def link_status(self, held):
        up = 0
        for port in range(md.NUM_PORTS):
            if not held & (1 << port):
                up |= 1 << (LINK_UP_SHIFT + port)
        return up

    def op_phy_reset(self, script, ports, hold_ns, speeds):
        script.comment("PHYs %x held in reset for %d ns" % (ports, hold_ns))
        script.write(SYS_PHY_RESET, ports)
        script.read(SYS_PHY_RESET, ports)
        # The PHY reports link down in its in-band status while it is held, and the speed
        # is taken only while the link is up, so it keeps its value.
        speed_field = sum(SPEED_CODES[speed] << (SPEED_SHIFT + 2 * port) for port, speed in enumerate(speeds))
        script.poll(SYS_STATUS, self.link_status(ports), LINK_UP_MASK, LINK_TIMEOUT_NS)
        script.read(SYS_STATUS, speed_field, SPEED_MASK)
        script.lines.append("WAIT_NS %d" % hold_ns)
        script.read(SYS_STATUS, self.link_status(ports), LINK_UP_MASK)
        script.write(SYS_PHY_RESET, 0)
        script.read(SYS_PHY_RESET, 0)
        script.poll(SYS_STATUS, self.link_status(0), LINK_UP_MASK, LINK_TIMEOUT_NS)
        script.read(SYS_STATUS, speed_field, SPEED_MASK)
        # The reset cleared the PHYs' registers, so the receive clock delay is set again.
        self.management.bring_up(script, [port for port in range(md.NUM_PORTS) if ports & (1 << port)])

    def op_queue_registers(self, script, queue):
        """FETCH, which equals HEAD once the consumer has taken every entry it will take,
        the unused last word of the queue's registers and of its first side entry, which a
        write leaves alone since the side window is read-only."""
        script.comment("queue %d FETCH and unused words" % queue)
        base = QUEUE_BASE + 0x20 * queue
        script.read(base + QUEUE_FETCH, self.engine.queues[queue].effective_head() % 64, 0x3F)
        script.read(base + QUEUE_UNUSED, 0)
        side = SIDE_BASE + 16 * 32 * queue + SIDE_UNUSED
        script.write(side, FULL)
        script.read(side, 0)

    def op_register_holes(self, script, region):
        """Holes of one region of the register map and the addresses that would fold onto its
        registers if a decode dropped an offset bit: each reads 0 and ignores a write, and the
        registers it could fold onto keep their values."""
        base, bits, holes, read_anchors, write_anchor = HOLE_REGIONS[region]
        value = {"system": SYSTEM_HOLE_WORD, "ecc": ECC_HOLE_WORD}.get(region, HOLE_WORD)
        if region == "queues":
            queue = self.engine.queues[0]
            if queue.consumer or queue.tail == queue.head:
                raise md.ModelError("register_holes queues needs entries in queue 0 with its consumer off")
            value = queue.tail % 64
        script.comment("register map holes: %s" % region)
        if region == "ecc":
            self.engine.inject_written = ECC_HOLE_INJECT
            self.engine.injection = None
            script.write(base, ECC_HOLE_INJECT)
            script.read(base, ECC_HOLE_INJECT)
        elif region == "staging":
            self.stage_address = STAGE_HOLE_ADDRESS
            script.write(STAGE_ADDR, STAGE_HOLE_ADDRESS)
        probes = {base + hole: True for hole in holes}
        for bit in bits:
            for anchor in read_anchors:
                probes.setdefault(base + (1 << bit) + anchor, False)
            if write_anchor is not None:
                probes[base + (1 << bit) + write_anchor] = True
        for address, write in probes.items():
            if documented(address):
                raise md.ModelError("%06x is a register of the map, not a hole" % address)
            script.read(address, 0)
            if write:
                script.write(address, value)
                script.read(address, 0)
        if hasattr(self, "holes_" + region):
            getattr(self, "holes_" + region)(script)

    def holes_system(self, script):
        script.read(SYS_ID, ID_VALUE)
        script.read(SYS_SCRATCH, script.scratch)
        script.read(SYS_RESET_CTRL, script.holds)
        script.read(SYS_PHY_RESET, 0)
        script.read(SYS_MDIO_STATUS, 0, MDIO_BUSY)

    def holes_connections(self, script):
        regs = self.engine.regs[0]
        script.read(CONN_BASE + 0x00, regs.host_ip)
        script.read(CONN_BASE + 0x04, regs.local_ip)
        script.read(CONN_BASE + 0x08, (regs.host_port << 16) | regs.local_port)
        script.read(CONN_BASE + 0x0C, regs.isn)
        script.read(CONN_BASE + 0x10, regs.port | (regs.queue << 8) | (regs.hdgst << 16) | (regs.ddgst << 17))

    def holes_counters(self, script):
        script.lines.append("WAIT_NS %d" % COUNTER_SETTLE_NS)
        for n in (md.EV_FRAME_GOOD, md.EV_POSTED):
            script.read(COUNT_BASE + 4 * n, self.engine.counters[n])

    def holes_queues(self, script):
        queue = self.engine.queues[0]
        script.read(QUEUE_BASE + QUEUE_HEAD, queue.effective_head() % 64)
        script.read(QUEUE_BASE + QUEUE_TAIL, queue.tail % 64)
        script.read(QUEUE_BASE + QUEUE_CONSUMER, int(queue.consumer))
        script.read(QUEUE_BASE + QUEUE_OWNER, self.engine.owner_word(0), 0x7F)
        script.lines.append("WAIT_NS %d" % COUNTER_SETTLE_NS)
        script.read(COUNT_BASE + 4 * md.EV_RING_HEAD_REFUSED, self.engine.counters[md.EV_RING_HEAD_REFUSED])

    def holes_staging(self, script):
        script.read(STAGE_ADDR, self.stage_address)
        script.read(STAGE_STATUS, int(self.stage_aborted))

    def holes_ecc(self, script):
        script.read(ECC_INJECT, self.engine.inject_written)
        script.read(ECC_LAST_ERROR, self.engine.last_error)

    def holes_trace(self, script):
        for name, offset, words, limit in SETTINGS:
            for word in range(words):
                script.read(TRACE_BASE + offset + 4 * word, (self.trace[name] >> (32 * word)) & FULL)
        script.read(TRACE_INFO, INFO_VALUE)
        script.read(TRACE_STATUS, self.state, 0x3)

    def op_refused_free(self, script, queue):
        """A HEAD write that is refused: the same count while the consumer owns the queue,
        or one past the tail while it is off. HEAD stays as it was and counter 132 counts."""
        ring = self.engine.queues[queue]
        head = ring.tail if ring.consumer else ring.tail + 1
        script.comment("queue %d HEAD write refused" % queue)
        script.write(QUEUE_BASE + 0x20 * queue + QUEUE_HEAD, head % 64)
        self.engine.counters[md.EV_RING_HEAD_REFUSED] += 1
        script.read(QUEUE_BASE + 0x20 * queue + QUEUE_HEAD, ring.effective_head() % 64, 0x3F)

    # BRIDGE
    def op_usb_bytes(self, script, data):
        """Raw bytes to the bridge, parsed as the bridge does. Bytes other than a command
        are counted and dropped. A complete WRITE is carried out, and nothing may ask for a
        reply, since the bridge model takes an unexpected byte from the device as an error."""
        script.comment("raw bridge bytes")
        index = 0
        while index < len(data):
            command = data[index]
            index += 1
            if command not in ARGUMENT_BYTES:
                self.engine.counters[EV_BAD_COMMAND] += 1
                continue
            arguments = data[index:index + ARGUMENT_BYTES[command]]
            index += ARGUMENT_BYTES[command]
            if len(arguments) < ARGUMENT_BYTES[command]:
                raise md.ModelError("usb_bytes ends inside a command")
            address = int.from_bytes(arguments[0:3], "little") & ~3
            if command == CMD_WRITE:
                self.raw_write(script, address, int.from_bytes(arguments[3:7], "little"))
            elif command == CMD_READ or int.from_bytes(arguments[3:5], "little"):
                raise md.ModelError("usb_bytes may not ask for a reply")
        script.lines.append("USB_BYTES " + " ".join("%02x" % byte for byte in data))

    def raw_write(self, script, address, value):
        if address == SYS_SCRATCH:
            script.scratch = value
        elif address not in UNUSED_ADDRESSES and address not in dict(READ_ONLY):
            raise md.ModelError("usb_bytes writes %06x, which the model does not follow" % address)

    # HOST STAGING ACCESS
    def check_area(self, address, count):
        if address % 4 or not HOST_AREA[0] <= address or address + 4 * count > HOST_AREA[1]:
            raise md.ModelError("host staging words must lie in %#x to %#x" % HOST_AREA)

    def op_stage_write(self, script, address, words):
        self.check_area(address, len(words))
        script.comment("host writes %d staging words at %07x" % (len(words), address))
        script.write(STAGE_ADDR, address)
        for offset, word in enumerate(words):
            script.write(STAGE_DATA, word)
            self.stage_words[address + 4 * offset] = word & FULL
        self.stage_address = (address + 4 * len(words)) % ADDRESS_SPAN
        self.stage_aborted = False
        script.read(STAGE_ADDR, self.stage_address)
        script.read(STAGE_STATUS, 0)

    def op_stage_read(self, script, address, count):
        self.check_area(address, count)
        words = []
        for offset in range(count):
            if address + 4 * offset not in self.stage_words:
                raise md.ModelError("staging word %07x was not written since the last SDRAM-domain "
                                    "reset" % (address + 4 * offset))
            words.append(self.stage_words[address + 4 * offset])
        script.comment("host reads %d staging words at %07x" % (count, address))
        script.write(STAGE_ADDR, address)
        script.burst("F", STAGE_DATA, words)
        self.stage_address = (address + 4 * count) % ADDRESS_SPAN
        self.stage_aborted = False
        script.read(STAGE_STATUS, 0)

    def stage_aborted_access(self, script, address):
        """DATA accesses while staging is not ready, from inside an SDRAM-domain reset."""
        self.check_area(address, 2)
        script.comment("host staging accesses aborted at once while the SDRAM domain is in reset")
        script.write(STAGE_ADDR, address)
        script.read(STAGE_DATA, 0)
        script.read(STAGE_STATUS, 1)
        script.write(STAGE_DATA, 0x5A5A5A5A)
        script.read(STAGE_ADDR, address + 8)
        self.stage_address = address + 8
        self.stage_aborted = True

    def lock_loss_read(self, script, address, taken, event, phase_ps, hold):
        """A DATA read that the loss of PLL B's lock meets waiting for the staging port or, when
        taken, outstanding. Either way it is answered as aborted. The ASIC view's memory model
        holds a taken read long enough for the SDRAM-domain reset to abort it, as the SDRAM
        does in the FPGA view, and stays at a latency of 8 cycles afterwards."""
        self.check_area(address, 1)
        script.comment("host DATA read at %07x aborted by the lock loss" % address)
        if taken:
            script.lines.append("STG_LATENCY %d 0" % LOCK_LOSS_LATENCY)
        script.write(STAGE_ADDR, address)
        script.lines.append("PLL_UNLOCK %s %d %d" % (event, phase_ps, hold))
        script.read(STAGE_DATA, 0)
        script.read(STAGE_STATUS, 1)
        script.read(STAGE_ADDR, address + 4)
        if taken:
            script.lines.append("STG_LATENCY %d 0" % DEFAULT_LATENCY)
            self.engine.counters[md.EV_STG_BASE + HOST_REQUESTER] += 1
        self.stage_address = address + 4
        self.stage_aborted = True

    def sdram_reset(self):
        self.stage_words = {}

    def op_bus_timeout(self, script, address, word):
        """A staging write held past the bus time-out in the ASIC view's memory model. The
        decoder gives up on it, but the request was taken, so the word still lands."""
        self.check_area(address, 1)
        script.comment("host staging write past the register bus time-out (ASIC view)")
        script.write(STAGE_ADDR, address)
        script.lines.append("STG_LATENCY %d 0" % TIMEOUT_LATENCY)
        script.write(STAGE_DATA, word)
        script.lines.append("WAIT_NS %d" % TIMEOUT_SETTLE_NS)
        script.lines.append("STG_LATENCY %d 0" % DEFAULT_LATENCY)
        self.stage_words[address] = word & FULL
        self.stage_address = address + 4
        self.stage_aborted = False
        script.read(STAGE_ADDR, self.stage_address)
        script.read(STAGE_STATUS, 0)
        self.op_stage_read(script, address, 1)

    # TRACE
    def known_sample(self, group):
        """The probe bits that hold still while no frame is in flight: the top byte of
        groups 0 to 3 and every bit of a group without probes."""
        if group >= NUM_GROUPS:
            return Sample((1 << SAMPLE_BITS) - 1, 0)
        present = sum(1 << port for port in range(md.NUM_PORTS) if not self.engine.clock_stopped[port])
        top = {0: present << 1, 1: 0, 2: 0x7 << 1, 3: 0}[group]
        return Sample(0xFF << 352, top << 352)

    def known_field(self, sample):
        offset = 8 * self.trace["offset"]
        known = ((sample.known | ~((1 << SAMPLE_BITS) - 1)) >> offset) & ((1 << 64) - 1)
        return known, (sample.value >> offset) & ((1 << 64) - 1)

    def matches_every_sample(self):
        """True or False where the known bits decide the match, None otherwise."""
        known, value = self.known_field(self.known_sample(self.trace["group"]))
        mask = self.trace["mask"]
        if mask & ~known:
            return None
        return ((value ^ self.trace["value"]) & mask) == 0

    def store(self, indices, sample):
        for index in indices:
            self.buffer[index % DEPTH] = sample

    def store_unknown(self, sample):
        self.buffer = [old.merge(sample) for old in self.buffer]

    def op_trace_set(self, script, settings):
        capturing = self.state in (ARMED, TRIGGERED)
        script.comment("trace settings %s%s" % (", ".join("%s %#x" % item for item in sorted(settings.items())),
                                                " (ignored while capturing)" if capturing else ""))
        for name, offset, words, limit in SETTINGS:
            if name not in settings:
                continue
            value = settings[name]
            for word in range(words):
                script.write(TRACE_BASE + offset + 4 * word, (value >> (32 * word)) & FULL)
            if not capturing:
                self.trace[name] = value & (limit if words == 1 else (1 << 64) - 1)
        for name, offset, words, limit in SETTINGS:
            for word in range(words):
                script.read(TRACE_BASE + offset + 4 * word, (self.trace[name] >> (32 * word)) & FULL)
        script.read(TRACE_INFO, INFO_VALUE)

    def op_trace_command(self, script, arm, force, stop):
        bits = int(arm) | (int(force) << 1) | (int(stop) << 2)
        script.comment("trace COMMAND %x" % bits)
        script.write(TRACE_COMMAND, bits)
        sample = self.known_sample(self.trace["group"])
        every = self.matches_every_sample()
        if stop:
            if self.state in (ARMED, TRIGGERED):
                self.pointer = None
                self.wrapped = None
                self.store_unknown(sample)
                if every is not False:
                    self.matches = None
            self.state = IDLE
        elif arm:
            pre, post = self.trace["pre"], self.trace["post"]
            occurrence = max(self.trace["occurrence"], 1)
            self.forced = False
            if force:
                # ARM and FORCE in one write trigger on sample 0.
                self.trigger = 0
                self.forced = True
                self.matches = None if every is None and pre == 0 else int(bool(every) and pre == 0)
                self.finish_capture(sample, 0, post)
            elif every is None:
                raise md.ModelError("trace trigger depends on probe bits that the model does not know")
            elif every:
                self.trigger = pre + occurrence - 1
                self.matches = occurrence
                self.finish_capture(sample, self.trigger, post)
            else:
                self.state = ARMED
                self.pointer = None
                self.wrapped = None
                self.matches = 0
                self.store_unknown(sample)
        elif force and self.state == ARMED:
            # The trigger sample is the one stored in the cycle after the request.
            self.state = DONE
            self.forced = True
            self.trigger = None
            self.pointer = None
            self.wrapped = None
            self.store_unknown(sample)
        self.read_trace_status(script)

    def finish_capture(self, sample, trigger, post):
        end = trigger + post + 1
        self.state = DONE
        self.pointer = end % DEPTH
        self.wrapped = end >= DEPTH
        self.store(range(end - min(end, DEPTH), end), sample)

    def read_trace_status(self, script):
        if self.state == DONE:
            script.poll(TRACE_STATUS, DONE, 0x3, CAPTURE_TIMEOUT_NS)
        status, mask = self.state, 0x3
        if self.wrapped is not None:
            status |= int(self.wrapped) << 2
            mask |= 1 << 2
        if self.pointer is not None:
            status |= self.pointer << 16
            mask |= 0x3FF << 16
        script.read(TRACE_STATUS, status, mask)
        trigger, mask = int(self.forced) << 16, 1 << 16
        if self.trigger is not None:
            trigger |= self.trigger
            mask |= 0x3FF
        script.read(TRACE_TRIGGER, trigger, mask)
        if self.matches is not None:
            script.read(TRACE_MATCHES, self.matches)

    def op_trace_buffer(self, script, first, count):
        if first + count > DEPTH:
            raise md.ModelError("trace_buffer reads past sample %d" % (DEPTH - 1))
        script.comment("trace buffer samples %d to %d" % (first, first + count - 1))
        for index in range(first, first + count):
            address = TRACE_BUFFER + 4 * WORDS * index
            if self.state in (ARMED, TRIGGERED):
                script.burst("B", address, [0] * WORDS)
                continue
            sample = self.buffer[index]
            if sample.known == (1 << SAMPLE_BITS) - 1:
                script.burst("B", address, [(sample.value >> (32 * w)) & FULL for w in range(WORDS)])
            elif (sample.known >> 352) & 0xFF == 0xFF:
                script.read(address + 4 * (WORDS - 1), sample.value >> 352, 0xFF)
            else:
                raise md.ModelError("trace sample %d is not known to the model" % index)
