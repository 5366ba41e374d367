import argparse
import json
import os
import sys

from . import host_regs
from . import model as md
from . import phy
from .frames import int_to_ip
from .traffic import FIELD_OFFSETS, NUM_PORTS, TrafficError, load

# REGISTER MAP
SYS_ID = 0x000000
ID_VALUE = 0x4E564D54
SYS_RESET_CTRL = 0x00000C
SYS_STATUS = 0x000010
STAGING_READY = 0x800
RX_CLOCKS_PRESENT = 0xF0
RX_CLOCKS_TIMEOUT_NS = 400000
RX_CLOCK_PRESENT_BIT = 4
LINK_UP_BIT = 13
SPEED_BIT = 17
SPEED_CODES = {10: 0, 100: 1, 1000: 2}
LINK_TIMEOUT_NS = 20000
HOLD_SDRAM = 0x20
HOLD_TX = 0x10
CORE_RESET_PULSE = 0x100
USB_RESET_PULSE = 0x200
SYS_SCRATCH = 0x000008
CONN_BASE = 0x010000
COUNT_BASE = 0x020000
QUEUE_BASE = 0x030000
SYS_MDIO_CTRL = 0x000030
SYS_MDIO_STATUS = 0x000034
MDIO_BUSY, MDIO_NO_ANSWER, MDIO_IGNORED = 0x1, 0x2, 0x4
MDIO_READ_MASK = 0xFFFF0007
MDIO_TIMEOUT_NS = 100000
STAGE_ADDR = 0x040000
STAGE_DATA = 0x040004
STAGE_STATUS = 0x040008
SQE_BASE = 0x100000
SIDE_BASE = 0x120000
ECC_INJECT = 0x050000
ECC_LAST_ERROR = 0x050004

TRACE_BASE = 0x080000
TRACE_STATUS = 0x080004
TRACE_BUFFER = 0x084000
TRACE_BUFFER_WORDS = 1024 * 12
TRACE_REGISTERS = (("group", 0x10), ("offset", 0x14), ("pre", 0x18), ("post", 0x1C),
                   ("occurrence", 0x20))
TRACE_DONE = 3
TRACE_WRITE_NS = 2000               # budgets of a trace register write and of a read of three
TRACE_READ_NS = 4000
TRACE_POLL_SPARE_NS = 3000          # last poll read and the bridge margin inside a budget

CONN_HOST_IP, CONN_LOCAL_IP, CONN_PORTS, CONN_ISN = 0x00, 0x04, 0x08, 0x0C
CONN_CONFIG, CONN_COMMAND, CONN_STATUS = 0x10, 0x14, 0x18
QUEUE_HEAD, QUEUE_TAIL, QUEUE_CONSUMER = 0x00, 0x04, 0x08
QUEUE_SIGNATURE, QUEUE_CONSUMED, QUEUE_OWNER = 0x0C, 0x10, 0x14

STATUS_MASK = 0xF3
RING_MASK = 0x3F
OWNER_MASK = 0x7F
OWNER_BOUND = 0x40
FULL = 0xFFFFFFFF

COMMAND_TIMEOUT_NS = 100000
CLOCK_LOSS_TIMEOUT_NS = 90000       # leaves 10 us of the 100 us limit for the reads behind it
CLOCK_RETURN_LOW_NS = 80000         # the port stays down for 100 us of edges
CLOCK_RETURN_TIMEOUT_NS = 100000
CLOCK_RETURN_SETTLE_NS = 2000       # receive FIFO released behind the receive domain
PHASE_TIMEOUT_NS = 2000000
SETTLE_NS = 20000
STAGING_READY_TIMEOUT_NS = 1000000


def read_owner(script, engine, queue):
    """OWNER of a bound queue in full. The interface note says only that OWNER[6] falls when
    the queue is unbound, so the connection field of an unbound queue is not checked."""
    owner = engine.owner_word(queue)
    script.read(queue_addr(queue, QUEUE_OWNER), owner, OWNER_MASK if owner & OWNER_BOUND else OWNER_BOUND)


def conn_addr(conn, offset):
    return CONN_BASE + conn * 0x20 + offset


def queue_addr(queue, offset):
    return QUEUE_BASE + queue * 0x20 + offset


class Script:
    def __init__(self):
        self.lines = []
        self.holds = 0            # hold bits of RESET_CTRL as last written
        self.scratch = 0          # SCRATCH as last written
        self.first_count = 0      # first accesses so far, for distinct values

    def comment(self, text):
        self.lines.append("# " + text)

    def write(self, addr, data):
        self.lines.append("W %06x %08x" % (addr, data & FULL))

    # A view ("FPGA" or "ASIC") makes the read a VIEW line, run in that view only and kept out
    # of the reads log.
    def read(self, addr, expect, mask=FULL, view=None):
        self.lines.append(view_prefix(view) + "R %06x %08x %08x" % (addr, expect & mask, mask))

    def poll(self, addr, expect, mask, timeout_ns, interval_ns=None, view=None):
        line = "POLL %06x %08x %08x %d" % (addr, expect & mask, mask, timeout_ns)
        if interval_ns is not None:
            line += " %d" % interval_ns
        self.lines.append(view_prefix(view) + line)

    def staged(self, addr, data):
        words = words_of(bytes(data) + bytes(-len(data) % 4))
        self.lines.append("STAGED %07x %x %s" % (addr, len(data), " ".join("%08x" % w for w in words)))

    def burst(self, kind, addr, words):
        self.lines.append("%s %06x %x %s" % (kind, addr, len(words), " ".join("%08x" % w for w in words)))

    def trace(self, level, budget_ns, operation):
        self.lines.append("TRACE %d %d %s" % (level, budget_ns, operation))

    def text(self):
        return "\n".join(self.lines + ["END"]) + "\n"


def view_prefix(view):
    return "" if view is None else "VIEW %s " % view


def words_of(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def run(scenario, data_limit=None):
    """Drive the model through the scenario and write the host script alongside."""
    engine = md.Engine()
    engine.lossless = scenario.lossless
    script = Script()
    script.comment("scenario %s" % scenario.name)
    for port in range(NUM_PORTS):
        if scenario.start_speed[port] != 1000:
            script.lines.append("LINK_SPEED %d %d 0" % (port, scenario.start_speed[port]))
    script.read(SYS_ID, ID_VALUE)
    management = Management()
    engine.registers = host_regs.Registers(engine, management)
    script.comment("PHY bring-up: receive clock delay on")
    management.bring_up(script, range(NUM_PORTS))
    script.poll(SYS_STATUS, STAGING_READY, STAGING_READY, STAGING_READY_TIMEOUT_NS)
    # receive domains are released 100 us after their clocks are first seen
    script.poll(SYS_STATUS, RX_CLOCKS_PRESENT, RX_CLOCKS_PRESENT, RX_CLOCKS_TIMEOUT_NS)
    link_speeds = list(scenario.start_speed)
    poll_links(script, link_speeds, range(NUM_PORTS))

    bound_queues = set()
    for phase in scenario.phases:
        script.comment("PHASE %d" % phase.number)
        for op in phase.host_ops:
            if op[0] == "speed":
                link_speeds[op[1]] = op[2]
                script.comment("link of port %d down for %d ns, up again at %d Mb/s" % (op[1], op[3], op[2]))
                script.lines.append("LINK_SPEED %d %d %d" % (op[1], op[2], op[3]))
                poll_links(script, link_speeds, [op[1]])
                continue
            host_operation(scenario, engine, script, op, bound_queues, management)
        management.check_settled()
        injected = any(op[0] == "inject" for op in phase.host_ops)

        # TRAFFIC
        engine.phase_counters = list(engine.counters)
        engine.replay_seen = [False] * NUM_PORTS
        sent = False
        for port in range(NUM_PORTS):
            for frame in phase.frames[port]:
                if frame.cut:
                    frame.verdict = "cut by the clock stop, not received"
                    continue
                frame.verdict = engine.frame(port, frame.data)
            if phase.frames[port]:
                if port not in phase.first_frames:
                    script.lines.append("SEND %x %x" % (port, len(phase.frames[port])))
                sent = True

        # HOST OPERATIONS WHILE THE FRAMES ARE ON THEIR WAY
        for delay, ops in phase.late_ops:
            script.lines.append("WAIT_NS %d" % delay)
            for op in ops:
                host_operation(scenario, engine, script, op, bound_queues, management)
            management.check_settled()
        if sent:
            script.lines.append("WAIT_SENT")
            script.lines.append("WAIT_NS %d" % SETTLE_NS)

        # PHASE-END CHECKS
        for q in sorted(bound_queues - scenario.order_free_queues):
            queue = engine.queues[q]
            script.poll(queue_addr(q, QUEUE_TAIL), queue.tail % 64, RING_MASK, PHASE_TIMEOUT_NS)
            if queue.consumer:
                script.poll(queue_addr(q, QUEUE_CONSUMED), queue.consumed(), FULL, PHASE_TIMEOUT_NS)
        for conn in sorted(scenario.connections.values(), key=lambda c: c.index):
            script.poll(conn_addr(conn.index, CONN_STATUS), engine.status_word(conn.index),
                        STATUS_MASK, COMMAND_TIMEOUT_NS)
        if injected:
            ecc_checks(engine, script)

    engine.blocked_at_end()
    final_checks(engine, script, data_limit, scenario.order_free_queues,
                 unchecked_counters(scenario, engine), checked_counters(scenario))
    return engine, script


def checked_counters(scenario):
    checked = md.CHECKED_EVENTS
    if scenario.train_failures:
        checked += md.TRAIN_EVENTS
    if scenario.check_mismatches:
        checked += md.CHECK_EVENTS
    return checked


def inject_word(engine):
    """INJECT as it reads: the last write, with bit 0 cleared once the flip was applied."""
    return engine.inject_written & ~(0 if engine.injection is not None else 1)


def ecc_checks(engine, script):
    """INJECT, the ECC counters and LAST_ERROR after the reads that the model has made."""
    script.poll(ECC_INJECT, inject_word(engine), FULL, COMMAND_TIMEOUT_NS)
    for n in md.ECC_EVENTS:
        script.poll(COUNT_BASE + 4 * n, engine.counters[n], FULL, COMMAND_TIMEOUT_NS)
    script.read(ECC_LAST_ERROR, engine.last_error)


def poll_links(script, speeds, ports):
    """STATUS link bits and speed fields of the ports, from the in-band status."""
    mask = expect = 0
    for port in ports:
        mask |= (1 << (LINK_UP_BIT + port)) | (3 << (SPEED_BIT + 2 * port))
        expect |= (1 << (LINK_UP_BIT + port)) | (SPEED_CODES[speeds[port]] << (SPEED_BIT + 2 * port))
    script.poll(SYS_STATUS, expect, mask, LINK_TIMEOUT_NS)


def unchecked_counters(scenario, engine):
    unchecked = set(scenario.order_free_counters) | engine.unpredicted
    # Whether an order-free queue held entries when the SDRAM domain was reset is not known,
    # so neither is how many lost entries its consumer took.
    if scenario.order_free_queues and engine.counters[md.EV_STG_FAR_RESET]:
        unchecked.add(md.EV_RING_LOST_CONSUMED)
    return unchecked


def command_status(script, engine, conn):
    """Poll STATUS after a command, with bit 8 when the command was ignored."""
    if engine.ignored[conn]:
        script.poll(conn_addr(conn, CONN_STATUS), engine.status_word(conn) | md.STATUS_IGNORED,
                    STATUS_MASK | md.STATUS_IGNORED, COMMAND_TIMEOUT_NS)
    else:
        script.poll(conn_addr(conn, CONN_STATUS), engine.status_word(conn), STATUS_MASK, COMMAND_TIMEOUT_NS)


def open_fields(scenario, engine, script, op):
    conn = scenario.connections[op[1]]
    fields = op[2]
    regs = engine.regs[conn.index]
    regs.host_ip, regs.local_ip = fields["host_ip"], fields["local_ip"]
    regs.host_port, regs.local_port = fields["host_port"], fields["local_port"]
    regs.isn, regs.port, regs.queue = fields["isn"], fields["port"], fields["queue"]
    regs.hdgst, regs.ddgst = fields["hdgst"], fields["ddgst"]
    config = regs.port | (regs.queue << 8) | (regs.hdgst << 16) | (regs.ddgst << 17)
    script.comment("open %s (connection %d) on port %d, queue %d, %s:%d -> %s:%d, ISN %08x"
                   % (conn.name, conn.index, regs.port, regs.queue, int_to_ip(regs.host_ip),
                      regs.host_port, int_to_ip(regs.local_ip), regs.local_port, regs.isn))
    script.write(conn_addr(conn.index, CONN_HOST_IP), regs.host_ip)
    script.write(conn_addr(conn.index, CONN_LOCAL_IP), regs.local_ip)
    script.write(conn_addr(conn.index, CONN_PORTS), (regs.host_port << 16) | regs.local_port)
    script.write(conn_addr(conn.index, CONN_ISN), regs.isn)
    script.write(conn_addr(conn.index, CONN_CONFIG), config)


def open_command(scenario, engine, script, op, bound_queues, during=None):
    conn = scenario.connections[op[1]]
    regs = engine.regs[conn.index]
    result = engine.open(conn.index)
    if result != op[3]:
        raise md.ModelError("open %s: result %s, but the traffic description expected %s"
                            % (conn.name, "ignored" if result is None else result,
                               "ignored" if op[3] is None else op[3]))
    script.write(conn_addr(conn.index, CONN_COMMAND), 1)
    if during is not None:
        # Queued right behind the COMMAND, so it reaches the register block while the OPEN
        # reads the fields. The OPEN keeps the values it was written with.
        field, value = during
        script.comment("field %s written while the OPEN reads the fields" % field)
        script.write(conn_addr(conn.index, FIELD_OFFSETS[field]), value)
        setattr_field(regs, field, value)
    command_status(script, engine, conn.index)
    read_owner(script, engine, regs.queue)
    if during is not None:
        script.read(conn_addr(conn.index, FIELD_OFFSETS[during[0]]), during[1])
    if result == md.RESULT_OK:
        bound_queues.add(regs.queue)


def setattr_field(regs, field, value):
    """The model's registers after a host write of one field."""
    if field == "host_ip":
        regs.host_ip = value
    elif field == "local_ip":
        regs.local_ip = value
    elif field == "ports":
        regs.host_port, regs.local_port = value >> 16, value & 0xFFFF
    elif field == "isn":
        regs.isn = value
    else:
        regs.port, regs.queue = value & 3, (value >> 8) & 0x3F
        regs.hdgst, regs.ddgst = bool(value >> 16 & 1), bool(value >> 17 & 1)


# FIRST ACCESS AFTER A RESET
# The host prepares the access before the reset and the testbench holds one byte of its
# command until the reset ends: the command byte where the bridge itself is in reset
# (core and USB), else the last byte, so the request is taken as early as the design allows.
CORE_RESET_SETTLE_NS = 10000       # the host's wait after a core reset before its next command
FIRST_STAGE_BASE = 0x1800000        # above the engine's staging map


def first_before(scenario, engine, script, first, core_reset):
    if first is None:
        return
    script.first_count += 1
    if first[0] == "read":
        script.scratch = 0x5C000000 + script.first_count
        script.write(SYS_SCRATCH, script.scratch)
    elif first[0] == "data" and not core_reset:
        script.write(STAGE_ADDR, FIRST_STAGE_BASE + 16 * script.first_count)
    elif first[0] == "open":
        open_fields(scenario, engine, script, first[1])


def first_after(scenario, engine, script, first, domain, bound_queues, core_reset, staging_ready):
    if first is None:
        return
    held = 0 if domain in ("CORE", "USB") else None
    if first[0] == "read":
        script.comment("register read in the first cycle after the %s reset" % domain.lower())
        script.lines.append("GATE %s %x" % (domain, 3 if held is None else held))
        script.read(SYS_SCRATCH, 0 if core_reset else script.scratch)
    elif first[0] == "data":
        address = 0 if core_reset else FIRST_STAGE_BASE + 16 * script.first_count
        value = 0xDA7A0000 + script.first_count
        script.comment("DATA write in the first cycle after the %s reset" % domain.lower())
        script.lines.append("GATE %s %x" % (domain, 7 if held is None else held))
        script.write(STAGE_DATA, value)
        script.read(STAGE_STATUS, 0 if staging_ready else 1, 1)
        if staging_ready:
            script.write(STAGE_ADDR, address)
            script.read(STAGE_DATA, value)
            script.read(STAGE_STATUS, 0, 1)
        else:
            script.read(STAGE_ADDR, address + 4)
    else:
        script.comment("OPEN in the first cycle after the %s reset" % domain.lower())
        script.lines.append("GATE %s %x" % (domain, 7 if held is None else held))
        open_command(scenario, engine, script, first[1], bound_queues, first[2])


class Management:
    """The MDIO master and the PHYs behind it. A command written while a frame runs is
    ignored, so a frame started with nowait must be followed by the MDIO command that meets it."""

    def __init__(self):
        self.phys = phy.Phys()
        self.running = None       # control word and expected status of a frame not waited for
        self.read_status = 0      # MDIO_STATUS[31:16] and [1], which only a read frame changes

    def bring_up(self, script, ports):
        """The receive clock delay set in the PHYs of the ports, whose registers a PHY reset
        (power-on, a core reset or PHY_RESET) has cleared."""
        for port in ports:
            self.phys.reset(port)
            self.operation(script, True, phy.address_of(port), phy.REG_VENDOR, phy.VENDOR_RX_DELAY)

    def check_settled(self):
        if self.running is not None:
            raise md.ModelError("an MDIO command with nowait must be followed by another MDIO command")

    def operation(self, script, write, address, register, value, nowait=False):
        control = (value << 16) | (write << 10) | (address << 5) | register
        script.comment("MDIO %s PHY %d register %d%s" % ("write" if write else "read", address, register,
                                                          " = %04x" % value if write else ""))
        script.write(SYS_MDIO_CTRL, control)
        if self.running is not None:
            running_control, done_status = self.running
            self.running = None
            script.read(SYS_MDIO_STATUS, MDIO_BUSY | MDIO_IGNORED, MDIO_BUSY | MDIO_IGNORED)
            script.read(SYS_MDIO_CTRL, running_control)
            script.poll(SYS_MDIO_STATUS, 0, MDIO_BUSY, MDIO_TIMEOUT_NS)
            script.read(SYS_MDIO_STATUS, done_status | MDIO_IGNORED, MDIO_READ_MASK)
            return
        if write:
            self.phys.write(address, register, value)
        else:
            data, answered = self.phys.read(address, register)
            self.read_status = (data << 16) | (0 if answered else MDIO_NO_ANSWER)
        if nowait:
            self.running = (control, self.read_status)
            return
        script.poll(SYS_MDIO_STATUS, 0, MDIO_BUSY, MDIO_TIMEOUT_NS)
        script.read(SYS_MDIO_STATUS, self.read_status, MDIO_READ_MASK)


def host_operation(scenario, engine, script, op, bound_queues, management):
    kind = op[0]
    if kind != "mdio" and management.running is not None:
        management.check_settled()
    if kind == "mdio":
        management.operation(script, *op[1:])
    elif kind == "open":
        open_fields(scenario, engine, script, op)
        open_command(scenario, engine, script, op, bound_queues)
    elif kind == "close":
        conn = scenario.connections[op[1]]
        latched = engine.latched[conn.index]
        done = engine.close(conn.index)
        script.comment("close %s%s" % (conn.name, "" if done else
                                       (" (ignored)" if done is None else " (waits for its lane)")))
        script.write(conn_addr(conn.index, CONN_COMMAND), 2)
        command_status(script, engine, conn.index)
        if latched is not None:
            read_owner(script, engine, latched.queue)
    elif kind == "consumer":
        engine.set_consumer(op[1], op[2])
        script.comment("consumer of queue %d %s" % (op[1], "on" if op[2] else "off"))
        script.write(queue_addr(op[1], QUEUE_CONSUMER), 1 if op[2] else 0)
    elif kind == "free":
        queue = engine.queues[op[1]]
        script.comment("host frees queue %d up to its tail" % op[1])
        script.write(queue_addr(op[1], QUEUE_HEAD), queue.tail % 64)
        engine.free(op[1])
    elif kind == "inject":
        queue, word, bits = op[1:]
        engine.inject(queue, word, bits)
        value = 1 | (int(len(bits) > 1) << 1) | (word << 2) | (queue << 8) | (bits[0] << 16) \
            | (bits[-1] << 24 if len(bits) > 1 else 0)
        engine.inject_written = value
        script.comment("ECC injection: bits %s of word %d of the next entry of queue %d"
                       % (" and ".join(str(b) for b in bits), word, queue))
        script.write(ECC_INJECT, value)
        script.read(ECC_INJECT, value)
    elif kind == "counters":
        unchecked = unchecked_counters(scenario, engine)
        script.comment("event counters %s" % " ".join(str(n) for n in op[1]))
        for n in op[1]:
            if n not in md.VIEW_EVENTS and (n not in md.CHECKED_EVENTS or n in unchecked):
                raise md.ModelError("counter %d is not predicted, so counters cannot read it" % n)
            check_count(script, engine, n, COMMAND_TIMEOUT_NS)
    elif kind == "check_mismatch":
        check_mismatch(engine, script, op[1])
    elif kind == "train_fail":
        train_fail(engine, script, op[1])
    elif kind == "train_mend":
        train_mend(engine, script)
    elif kind == "wait":
        script.lines.append("WAIT_NS %d" % op[1])
    elif kind == "stg_latency":
        script.comment("staging latency of the ASIC view's memory model")
        script.lines.append("STG_LATENCY %d %d" % (op[1], op[2]))
    elif kind == "clock_stop":
        ports, back = op[1], op[2]
        present = clocks_present(engine)
        failed = []
        for port in ports:
            failed += engine.clock_stop(port)
        lost = sum(1 << (RX_CLOCK_PRESENT_BIT + port) for port in ports)
        names = " and ".join(str(port) for port in ports)
        script.comment("receive clock of port %s stopped" % names)
        for port in ports:
            script.lines.append("STOP_CLOCK %d" % port)
        script.read(SYS_STATUS, present, RX_CLOCKS_PRESENT)
        script.poll(SYS_STATUS, present & ~lost, RX_CLOCKS_PRESENT, CLOCK_LOSS_TIMEOUT_NS)
        if back is not None:
            script.comment("clock back as soon as the loss shows, stopped again %d ns later" % back)
            for port in ports:
                script.lines.append("START_CLOCK %d" % port)
            script.lines.append("WAIT_NS %d" % back)
            for port in ports:
                script.lines.append("STOP_CLOCK %d" % port)
            script.read(SYS_STATUS, present & ~lost, RX_CLOCKS_PRESENT)
        for conn in failed:
            script.read(conn_addr(conn, CONN_STATUS), engine.status_word(conn), STATUS_MASK)
        for queue in sorted({engine.latched[conn].queue for conn in failed} - scenario.order_free_queues):
            script.read(queue_addr(queue, QUEUE_TAIL), engine.queues[queue].tail % 64, RING_MASK)
        for port in ports:
            for n in (md.EV_SYS_BASE + port, 32 * port + md.EV_CONN_FAILED, 32 * port + md.EV_ABORTED):
                if n not in scenario.order_free_counters:
                    script.poll(COUNT_BASE + 4 * n, engine.counters[n], FULL, COMMAND_TIMEOUT_NS)
    elif kind == "clock_start":
        port = op[1]
        engine.clock_start(port)
        present = clocks_present(engine)
        down = present & ~(1 << (RX_CLOCK_PRESENT_BIT + port))
        script.comment("receive clock of port %d started" % port)
        script.lines.append("START_CLOCK %d" % port)
        script.read(SYS_STATUS, down, RX_CLOCKS_PRESENT)
        script.lines.append("WAIT_NS %d" % CLOCK_RETURN_LOW_NS)
        script.read(SYS_STATUS, down, RX_CLOCKS_PRESENT)
        script.poll(SYS_STATUS, present, RX_CLOCKS_PRESENT, CLOCK_RETURN_TIMEOUT_NS)
        script.lines.append("WAIT_NS %d" % CLOCK_RETURN_SETTLE_NS)
    elif hasattr(engine.registers, "op_" + kind):
        engine.registers.operation(script, op)
    elif kind.startswith("trace_"):
        trace_operation(script, op)
    elif kind == "sdram_reset":
        first = op[3]
        first_before(scenario, engine, script, first, False)
        engine.sdram_reset(during_traffic=op[2])
        script.comment("SDRAM domain held in reset for %d ns" % op[1])
        script.write(SYS_RESET_CTRL, script.holds | HOLD_SDRAM)
        script.lines.append("WAIT_NS %d" % op[1])
        script.read(SYS_STATUS, 0, STAGING_READY)
        engine.registers.sdram_reset()
        if op[4] is not None:
            engine.registers.stage_aborted_access(script, op[4])
        script.write(SYS_RESET_CTRL, script.holds)
        first_after(scenario, engine, script, first, "SDRAM", bound_queues, False, False)
        script.poll(SYS_STATUS, STAGING_READY, STAGING_READY, STAGING_READY_TIMEOUT_NS)
    elif kind == "lock_loss":
        lock_loss(engine, script, *op[1:])
    elif kind == "tx_reset":
        first = op[2]
        first_before(scenario, engine, script, first, False)
        script.comment("transmit domain held in reset for %d ns" % op[1])
        script.write(SYS_RESET_CTRL, script.holds | HOLD_TX)
        script.lines.append("WAIT_NS %d" % op[1])
        script.write(SYS_RESET_CTRL, script.holds)
        first_after(scenario, engine, script, first, "TX", bound_queues, False, True)
    elif kind == "usb_reset":
        first = op[1]
        first_before(scenario, engine, script, first, False)
        script.comment("USB domain reset")
        script.write(SYS_RESET_CTRL, script.holds | USB_RESET_PULSE)
        first_after(scenario, engine, script, first, "USB", bound_queues, False, True)
    elif kind == "core_reset":
        button, first, zeros = op[1], op[2], op[3]
        first_before(scenario, engine, script, first, True)
        engine.core_reset(button=button is not None)
        engine.registers.core_reset()
        script.holds = 0
        script.scratch = 0
        bound_queues.clear()
        if button is None:
            script.comment("core reset by RESET_CTRL[8]")
            script.write(SYS_RESET_CTRL, CORE_RESET_PULSE)
        else:
            script.comment("reset button held for %d ns" % button)
            script.lines.append("RESET_BUTTON %d" % button)
        first_after(scenario, engine, script, first, "CORE", bound_queues, True, button is None)
        if zeros:
            # The bridge may take some of the zeros while the core domain is in reset, and
            # those are lost, so the count of bad commands is not known.
            script.comment("%d bytes of 0x00 straight behind the write" % zeros)
            script.lines.append("USB_BYTES " + " ".join(["00"] * zeros))
            engine.unpredicted.add(host_regs.EV_BAD_COMMAND)
            script.comment("ID read behind the zeros, the host's check of its place")
            script.read(SYS_ID, ID_VALUE)
        if button is not None:
            script.poll(SYS_STATUS, STAGING_READY, STAGING_READY, STAGING_READY_TIMEOUT_NS)
            script.poll(SYS_STATUS, clocks_present(engine), RX_CLOCKS_PRESENT, RX_CLOCKS_TIMEOUT_NS)
        # The core reset held every phy_rst_n low, which cleared the PHYs' registers, so the
        # bring-up is repeated before any frame.
        script.comment("PHY bring-up again after the core reset: receive clock delay on")
        script.lines.append("WAIT_NS %d" % CORE_RESET_SETTLE_NS)
        management.read_status = 0
        management.bring_up(script, range(NUM_PORTS))
        if engine.training_failed:
            script.comment("trainings after the core reset, which repeats none")
            training_reads(engine, script)
    elif kind == "rx_hold":
        port = op[1]
        failed = engine.rx_hold(port)
        script.holds |= 1 << port
        script.comment("receive domain of port %d held in reset" % port)
        script.write(SYS_RESET_CTRL, script.holds)
        for conn in failed:
            script.poll(conn_addr(conn, CONN_STATUS), engine.status_word(conn), STATUS_MASK,
                        COMMAND_TIMEOUT_NS)
        for n in (32 * port + md.EV_CONN_FAILED, 32 * port + md.EV_ABORTED):
            script.poll(COUNT_BASE + 4 * n, engine.counters[n], FULL, COMMAND_TIMEOUT_NS)
        script.read(SYS_STATUS, clocks_present(engine), RX_CLOCKS_PRESENT)
    elif kind == "rx_release":
        port, phase = op[1], op[2]
        engine.rx_release(port)
        script.holds &= ~(1 << port)
        script.comment("receive domain of port %d released, its frames start at the reset's end" % port)
        script.lines.append("SEND_AT_RX_END %x %x" % (port, len(phase.frames[port])))
        script.write(SYS_RESET_CTRL, script.holds)


# PLL B LOCK LOSS
# The testbench drops the lock a given time after a core clock edge: the next one, the one at
# which the host's DATA read raises its staging request (requester 5), the one at which the
# staging port takes that read, or the one at which it takes the first request of a lane.
STATUS_SDRAM_LOCKED = 0x2
LOCK_LOSS_TIMEOUT_NS = 100000
HOST_REQUESTER = 5


def lock_loss(engine, script, phase_ps, hold, late, trigger, argument):
    if trigger == "lane":
        port = argument
        base = 32 * port
        if engine.counters[base + md.EV_IN_ORDER] != engine.phase_counters[base + md.EV_IN_ORDER] or \
                engine.counters[base + md.EV_OUT_OF_ORDER] == engine.phase_counters[base + md.EV_OUT_OF_ORDER]:
            raise md.ModelError("lock_loss lane %d needs out-of-order segments alone on the port in its phase"
                                % port)
        event = "ACCEPT%d" % port
    else:
        event = {"core": "CORE", "read_waiting": "DATA",
                 "read_taken": "ACCEPT%d" % HOST_REQUESTER}[trigger]
    script.comment("PLL B loses its lock %d ps after a core clock edge (%s) for %d ns"
                   % (phase_ps, event, hold))
    engine.sdram_reset(during_traffic=late)
    if trigger in ("read_waiting", "read_taken"):
        engine.registers.lock_loss_read(script, argument, trigger == "read_taken", event, phase_ps, hold)
    else:
        script.lines.append("PLL_UNLOCK %s %d %d" % (event, phase_ps, hold))
    engine.registers.sdram_reset()
    script.poll(SYS_STATUS, 0, STATUS_SDRAM_LOCKED, LOCK_LOSS_TIMEOUT_NS)
    script.read(SYS_STATUS, 0, STAGING_READY)
    script.poll(SYS_STATUS, STAGING_READY | STATUS_SDRAM_LOCKED, STAGING_READY | STATUS_SDRAM_LOCKED,
                STAGING_READY_TIMEOUT_NS)


# PERIODIC READ-CAPTURE CHECK
# The check reads burst B in bank 0, row 8191, columns 0 to 7 of its channel, every 16th
# refresh (112 us). Its count reaches the counter within a sweep, so the poll gives it a
# period and 13 us.
CHECK_ROW = 0x1FFF
CHECK_WORD = 3
CHECK_POLL_TIMEOUT_NS = 125000
CHECK_POLL_INTERVAL_NS = 2000


def check_count(script, engine, n, timeout_ns=None):
    """Counter n, read by a line for each view where the views count it differently, because
    the ASIC view has no SDRAM (counters 166 to 172)."""
    address = COUNT_BASE + 4 * n
    fpga, asic = engine.counters[n], engine.asic_count(n)
    for view, expect in ([(None, fpga)] if fpga == asic else [("FPGA", fpga), ("ASIC", asic)]):
        if timeout_ns is None:
            script.read(address, expect, view=view)
        else:
            script.poll(address, expect, FULL, timeout_ns, view=view)


def check_mismatch(engine, script, channels):
    """One failing periodic check on each channel: bit 0 of word 3 of burst B is inverted in
    the channel's SDRAM model until the FPGA view has counted the check, then put back at
    once. The checks of the channels fall within a few microseconds of each other."""
    script.comment("periodic read-capture check of channel%s %s fails once (FPGA view)"
                   % ("s" if len(channels) > 1 else "", " and ".join(str(c) for c in channels)))
    for channel in channels:
        engine.check_mismatch(channel)
        script.lines.append("SDRAM_DAMAGE %x 0 %x %x 0" % (channel, CHECK_ROW, CHECK_WORD))
    for channel in channels:
        n = md.EV_STG_CHECK_BASE + channel
        script.poll(COUNT_BASE + 4 * n, engine.counters[n], FULL, CHECK_POLL_TIMEOUT_NS,
                    CHECK_POLL_INTERVAL_NS, view="FPGA")
        script.lines.append("SDRAM_MEND %x" % channel)
    for n in md.CHECK_EVENTS:
        check_count(script, engine, n)


# READ-CAPTURE TRAINING
# The block goes into the SDRAM models while the domain is held in reset, so no periodic
# check meets it, and the training after the release fails at every step. SDRAM_CAPTURE
# then reads done and failed, the clock at step 18 and every other field 0. The ASIC view
# has no training and reads done alone. Counts are read 10 us after the last event.
SYS_CAPTURE = 0x000040
CAPTURE_DONE = 0x40000000
CAPTURE_DONE_FAILED = 0xC0000000
CAPTURE_NOTHING_PASSED = 0xC0000012
CHANNELS_INITIALIZED = 0x700
TRAIN_HOLD_NS = 1000
TRAINING_TIMEOUT_NS = 1000000
COUNT_SETTLE_NS = 10000


def train_fail(engine, script, channels):
    script.comment("read-capture training of channel%s %s made to fail (FPGA view), SDRAM domain held "
                   "in reset for %d ns" % ("s" if len(channels) > 1 else "",
                                            " and ".join(str(c) for c in channels), TRAIN_HOLD_NS))
    for channel in range(md.NUM_CHANNELS):
        script.read(SYS_CAPTURE + 4 * channel, CAPTURE_DONE, CAPTURE_DONE_FAILED)
    engine.train_fail(channels)
    retrain(engine, script, ["SDRAM_TRAIN_FAIL %x" % c for c in channels])
    for channel in range(md.NUM_CHANNELS):
        script.poll(SYS_CAPTURE + 4 * channel, CAPTURE_DONE, CAPTURE_DONE, TRAINING_TIMEOUT_NS)
    script.poll(SYS_STATUS, STAGING_READY, STAGING_READY, STAGING_READY_TIMEOUT_NS, view="ASIC")
    training_reads(engine, script)


def train_mend(engine, script):
    channels = sorted(engine.training_failed)
    script.comment("read-capture training of channel%s %s mended, SDRAM domain held in reset for %d ns"
                   % ("s" if len(channels) > 1 else "", " and ".join(str(c) for c in channels), TRAIN_HOLD_NS))
    engine.train_mend()
    retrain(engine, script, ["SDRAM_TRAIN_MEND %x" % c for c in channels])
    script.poll(SYS_STATUS, STAGING_READY, STAGING_READY, STAGING_READY_TIMEOUT_NS)
    training_reads(engine, script)


def retrain(engine, script, model_lines):
    """An SDRAM-domain reset with the SDRAM models changed while the domain is held."""
    engine.registers.sdram_reset()
    script.write(SYS_RESET_CTRL, script.holds | HOLD_SDRAM)
    script.lines += model_lines
    script.lines.append("WAIT_NS %d" % TRAIN_HOLD_NS)
    script.read(SYS_STATUS, 0, STAGING_READY)
    script.write(SYS_RESET_CTRL, script.holds)


def training_reads(engine, script):
    """SDRAM_CAPTURE of every channel, STATUS[11:8] and, 10 us on, counters 167 to 169."""
    failed = engine.training_failed
    for channel in range(md.NUM_CHANNELS):
        address = SYS_CAPTURE + 4 * channel
        if channel in failed:
            script.read(address, CAPTURE_NOTHING_PASSED, view="FPGA")
            script.read(address, CAPTURE_DONE, view="ASIC")
        else:
            script.read(address, CAPTURE_DONE, CAPTURE_DONE_FAILED)
    mask = STAGING_READY | CHANNELS_INITIALIZED
    if failed:
        trained = sum(0x100 << c for c in range(md.NUM_CHANNELS) if c not in failed)
        script.read(SYS_STATUS, trained, mask, view="FPGA")
        script.read(SYS_STATUS, mask, mask, view="ASIC")
    else:
        script.read(SYS_STATUS, mask, mask)
    script.lines.append("WAIT_NS %d" % COUNT_SETTLE_NS)
    for n in md.TRAIN_EVENTS:
        check_count(script, engine, n, COMMAND_TIMEOUT_NS)


def trace_operation(script, op):
    """Trace accesses at level 1 (arm and capture) and 2 (buffer read-back). The model does
    not cover the trace, and the trace check judges what these lines read."""
    kind = op[0]
    if kind == "trace_arm":
        settings = op[1]
        script.comment("trace armed: %s" % ", ".join("%s %#x" % item for item in sorted(settings.items())))
        for name, offset in TRACE_REGISTERS:
            script.trace(1, TRACE_WRITE_NS, "W %06x %08x" % (TRACE_BASE + offset, settings.get(name, 0)))
        for name, offset in (("value", 0x30), ("mask", 0x38)):
            value = settings.get(name, 0)
            script.trace(1, TRACE_WRITE_NS, "W %06x %08x" % (TRACE_BASE + offset, value & FULL))
            script.trace(1, TRACE_WRITE_NS, "W %06x %08x" % (TRACE_BASE + offset + 4, value >> 32))
        script.trace(1, TRACE_WRITE_NS, "W %06x 00000001" % TRACE_BASE)
    elif kind == "trace_done":
        script.comment("trace capture done, then STATUS, TRIGGER and MATCHES")
        script.trace(1, op[1], "POLL %06x %08x 00000003 %d" % (TRACE_STATUS, TRACE_DONE, op[1] - TRACE_POLL_SPARE_NS))
        script.trace(1, TRACE_READ_NS, "T %06x 3" % TRACE_STATUS)
    else:
        script.comment("trace buffer read back")
        script.trace(2, op[1], "T %06x %x" % (TRACE_BUFFER, TRACE_BUFFER_WORDS))


def clocks_present(engine):
    """STATUS[7:4] with every running receive clock present."""
    stopped = sum(1 << (RX_CLOCK_PRESENT_BIT + k) for k in range(md.NUM_PORTS) if engine.clock_stopped[k])
    return RX_CLOCKS_PRESENT & ~stopped


def final_checks(engine, script, data_limit=None, free_queues=(), free_counters=(),
                 checked=md.CHECKED_EVENTS):
    script.comment("FINAL CHECKS")
    script.comment("event counters")
    for n in checked:
        if n in md.VIEW_EVENTS or n not in free_counters:
            check_count(script, engine, n, COMMAND_TIMEOUT_NS)

    script.comment("connections")
    for c in range(md.NUM_CONN):
        script.read(conn_addr(c, CONN_STATUS), engine.status_word(c), STATUS_MASK)

    script.comment("queues")
    for q in range(md.NUM_QUEUES):
        queue = engine.queues[q]
        read_owner(script, engine, q)
        if q in free_queues:
            continue
        script.read(queue_addr(q, QUEUE_TAIL), queue.tail % 64, RING_MASK)
        script.read(queue_addr(q, QUEUE_HEAD), queue.effective_head() % 64, RING_MASK)
        script.read(queue_addr(q, QUEUE_CONSUMED), queue.consumed())
        script.read(queue_addr(q, QUEUE_SIGNATURE), queue.signature)

    script.comment("ring entries and staged data")
    for q in range(md.NUM_QUEUES):
        if q in free_queues:
            continue
        for entry in ring_entries(engine.queues[q]):
            slot = entry.slot
            script.comment("queue %d entry %d (connection %d, dlen %d)" % (q, entry.entry, entry.conn, entry.dlen))
            script.burst("B", SQE_BASE + slot * 64, words_of(entry.read_sqe(engine, 2)))
            script.burst("B", SIDE_BASE + slot * 16, side_words(entry))
            if entry.dlen and entry.staged:
                for start, stop in data_ranges(entry.dlen, data_limit):
                    read_staged(script, slot << 13, entry.data, start, stop)
                script.read(STAGE_STATUS, 0, 1)

    # Every host read of an SQE word reads its whole code word, two reads a word.
    script.comment("ECC after the host's reads")
    ecc_checks(engine, script)

    script.comment("staged data of every slot, read from the memory models")
    for slot in sorted(engine.slots):
        if slot // md.RING_ENTRIES in free_queues:
            continue
        image = engine.slots[slot][0]
        for start, stop in engine.known_ranges(slot):
            script.staged((slot << 13) + start, image[start:stop])


def data_ranges(dlen, limit):
    """Slot byte ranges to read back: all of it, or the first and last limit bytes."""
    if limit is None or dlen <= 2 * limit:
        return [(0, dlen)]
    last = (dlen - limit) & ~3
    return [(0, limit), (last, dlen)]


def read_staged(script, base, data, start, stop):
    script.write(STAGE_ADDR, base + start)
    full = (stop - start) // 4
    if full:
        script.burst("F", STAGE_DATA, words_of(data[start:start + full * 4]))
    rest = (stop - start) % 4
    if rest:
        tail = data[start + full * 4:stop] + bytes(4 - rest)
        script.read(STAGE_DATA, int.from_bytes(tail, "little"), (1 << (8 * rest)) - 1)


def ring_entries(queue):
    """Entries still in the ring: [HEAD, TAIL) with the consumer off, none once it drained them."""
    return queue.posted[queue.effective_head():]


def side_words(entry):
    """Side entry words; bit 10 of the second marks data lost to an SDRAM-domain reset."""
    lost = 0 if entry.staged else 1
    return [entry.dlen, entry.conn | (entry.hdgst << 8) | (entry.ddgst << 9) | (lost << 10), entry.dcrc]


def expectations(scenario, engine):
    unchecked = unchecked_counters(scenario, engine)
    ports = {}
    for port in range(NUM_PORTS):
        frames = scenario.all_frames(port)
        ports[str(port)] = {"frames": len(frames), "bytes": sum(len(f.data) for f in frames),
                            "wire_ns": sum(f.wire_bytes() * f.byte_ns for f in frames)}
    connections = {}
    for conn in sorted(scenario.connections.values(), key=lambda c: c.index):
        connections[conn.name] = {"index": conn.index, "state": engine.state[conn.index],
                                  "result": engine.result[conn.index],
                                  "status": engine.status_word(conn.index)}
    queues = {}
    for q in range(md.NUM_QUEUES):
        queue = engine.queues[q]
        if q in scenario.order_free_queues:
            queues[str(q)] = {"owner": engine.owner_word(q), "order_free": True}
            continue
        if not queue.posted and not queue.consumer and queue.owner is None:
            continue
        queues[str(q)] = {
            "tail": queue.tail % 64, "head": queue.effective_head() % 64,
            "posted": queue.tail, "consumer": queue.consumer, "consumed": queue.consumed(),
            "signature": "%08x" % queue.signature, "owner": engine.owner_word(q),
            "entries": [{"entry": e.entry, "slot": e.slot, "conn": e.conn, "sqe": e.sqe.hex(),
                         "dlen": e.dlen, "dcrc": "%08x" % e.dcrc, "hdgst": int(e.hdgst),
                         "ddgst": int(e.ddgst), "data": e.data.hex() if e.staged else None}
                        for e in ring_entries(queue)]}
    return {
        "scenario": scenario.name,
        "ports": ports,
        "connections": connections,
        "queues": queues,
        "counters": {str(n): engine.counters[n] for n in checked_counters(scenario) if n not in unchecked},
        "counters_not_predicted": sorted((set(md.UNPREDICTED_EVENTS) - set(checked_counters(scenario)))
                                         | unchecked),
        "capsules_posted": sum(q.tail for i, q in enumerate(engine.queues)
                               if i not in scenario.order_free_queues),
    }


def frame_listing(scenario):
    lines = []
    for port in range(NUM_PORTS):
        index = 0
        for phase in scenario.phases:
            for frame in phase.frames[port]:
                lines.append("port %d frame %d phase %d len %d ipg %d: %s -> %s"
                             % (port, index, phase.number, len(frame.data), frame.ipg, frame.note,
                                frame.verdict))
                index += 1
    return "\n".join(lines) + "\n"


def generate(path, outdir, data_limit=None):
    scenario = load(path)
    if data_limit is None:
        data_limit = scenario.data_limit
    engine, script = run(scenario, data_limit)
    os.makedirs(outdir, exist_ok=True)
    for port in range(NUM_PORTS):
        with open(os.path.join(outdir, "port%d.frames" % port), "w") as handle:
            for frame in scenario.all_frames(port):
                handle.write("%d %s\n" % (frame.ipg, frame.data.hex()))
    with open(os.path.join(outdir, "host.script"), "w") as handle:
        handle.write(script.text())
    summary = expectations(scenario, engine)
    with open(os.path.join(outdir, "expect.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
        handle.write("\n")
    with open(os.path.join(outdir, "frames.txt"), "w") as handle:
        handle.write(frame_listing(scenario))
    return scenario, engine, summary


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m refmodel.gen",
                                     description="Generate frames, host script and expectations.")
    parser.add_argument("traffic", help="traffic description (.traffic)")
    parser.add_argument("-o", "--outdir", required=True)
    parser.add_argument("--data-limit", type=int, metavar="BYTES",
                        help="read back only the first and last BYTES of each slot (a multiple of 4); "
                             "overrides the scenario's data_limit")
    args = parser.parse_args(argv)
    if args.data_limit is not None and (args.data_limit <= 0 or args.data_limit % 4):
        parser.error("--data-limit must be a positive multiple of 4")
    try:
        scenario, engine, summary = generate(args.traffic, args.outdir, args.data_limit)
    except (TrafficError, md.ModelError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    longest = max(p["wire_ns"] for p in summary["ports"].values())
    print("%s: %d frames, %d capsules posted, %.1f us at line rate"
          % (scenario.name, sum(p["frames"] for p in summary["ports"].values()),
             summary["capsules_posted"], longest / 1000.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
