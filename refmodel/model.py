import struct

from .crc import crc32c, crc32c_update, fcs_good, inet_checksum
from .frames import (ETHERTYPE_IPV4, ETHERTYPE_VLAN, MAX_FRAME, MIN_FRAME, PROTO_TCP, TCP_RST,
                     TCP_SYN, tcp_checksum)
from .nvme import HEADER_LEN, MAX_DATA, PDU_CAPSULE_CMD

NUM_PORTS = 4
NUM_CONN = 64
NUM_QUEUES = 64
RING_ENTRIES = 32
NUM_EVENTS = 192
MAX_ISLANDS = 4
WINDOW_BYTES = 65536
WINDOW_MEM = 131072

CLOSED, OPEN, FAILED = 0, 1, 2
RESULT_OK, RESULT_QUEUE_BOUND, RESULT_ALREADY_OPEN, RESULT_IN_PROGRESS = 0, 1, 2, 3
IGNORED = None            # command written while another was in progress
STATUS_IGNORED = 0x100

# EVENT NUMBERS WITHIN A LANE
EV_FRAME_GOOD = 0
EV_FCS_ERROR = 1
EV_TOO_LONG = 2
EV_FIFO_DROP = 3
EV_RUNT = 4
EV_IP_CHECKSUM = 8
EV_TCP_CHECKSUM = 9
EV_NOT_TCP = 10
EV_FRAGMENT = 11
EV_NO_CONN = 12
EV_SYN = 13
EV_RST = 14
EV_NO_PAYLOAD = 15
EV_IN_ORDER = 16
EV_OUT_OF_ORDER = 17
EV_DUPLICATE = 18
EV_BEYOND_WINDOW = 19
EV_FIFTH_ISLAND = 20
EV_REPLAY_CHUNK = 21
EV_CONN_DEAD = 22
EV_OVERLAP = 23
EV_POSTED = 24
EV_HDGST = 25
EV_DDGST = 26
EV_BAD_HEADER = 27
EV_BAD_TYPE = 28
EV_CONN_FAILED = 29
EV_QUEUE_FULL_WAIT = 30
EV_ABORTED = 31

EV_RING_ECC_CORRECTED = 128
EV_RING_ECC_UNCORRECTABLE = 129
EV_RING_CRC_MISMATCH = 130
EV_RING_CONSUMED = 131
EV_RING_HEAD_REFUSED = 132
EV_RING_LOST_CONSUMED = 133
EV_STG_BASE = 160
EV_STG_FAR_RESET = 166
STAGING_ABORT_EVENTS = tuple(range(EV_STG_BASE, EV_STG_BASE + 6))
# Failed read-capture training and periodic check of channel 0 to 2. Only the FPGA view has
# SDRAM channels, so these counts hold for that view, and the ASIC view reads 0.
EV_STG_TRAIN_BASE = 167
TRAIN_EVENTS = tuple(range(EV_STG_TRAIN_BASE, EV_STG_TRAIN_BASE + 3))
EV_STG_CHECK_BASE = 170
CHECK_EVENTS = tuple(range(EV_STG_CHECK_BASE, EV_STG_CHECK_BASE + 3))
VIEW_EVENTS = TRAIN_EVENTS + CHECK_EVENTS
NUM_CHANNELS = 3
EV_SYS_BASE = 176
CLOCK_LOSS_EVENTS = tuple(EV_SYS_BASE + k for k in range(NUM_PORTS))

# Counters that depend on timing and are left out of every comparison. The clock-loss
# counters are left out too, except in a scenario that stops a receive clock.
UNPREDICTED_LANE_EVENTS = (EV_REPLAY_CHUNK,)
# Segment counters that depend on how far replay had got when a segment was taken
REPLAY_RACE_EVENTS = (EV_IN_ORDER, EV_OUT_OF_ORDER, EV_DUPLICATE, EV_BEYOND_WINDOW, EV_FIFTH_ISLAND,
                      EV_CONN_DEAD, EV_OVERLAP)
UNPREDICTED_EVENTS = tuple(32 * k + e for k in range(NUM_PORTS) for e in UNPREDICTED_LANE_EVENTS)
CHECKED_EVENTS = tuple(n for n in range(EV_SYS_BASE + 5)
                       if n not in UNPREDICTED_EVENTS and (n < 134 or 160 <= n < 167 or n >= EV_SYS_BASE))
# MAC FIFO drops and queue-full waits. A ``lossless`` scenario must not make the lane wait.
LOSSLESS_EVENTS = tuple(32 * k + e for k in range(NUM_PORTS) for e in (EV_FIFO_DROP, EV_QUEUE_FULL_WAIT))
ECC_EVENTS = (EV_RING_ECC_CORRECTED, EV_RING_ECC_UNCORRECTABLE)
SLOT_BYTES = 8192
SQE_WORDS = 8


# SECDED(72,64) of the rings: the data columns are the 56 bytes of weight 3 in rising
# order, then the first 8 of weight 5, and check bit j has the column 1 << j.
def _ecc_columns():
    columns = [v for v in range(256) if bin(v).count("1") == 3]
    columns += [v for v in range(256) if bin(v).count("1") == 5][:8]
    return tuple(columns)


ECC_COLUMNS = _ecc_columns()


def ecc_column(bit):
    return ECC_COLUMNS[bit] if bit < 64 else 1 << (bit - 64)


def ecc_read(data, bits):
    """Word and verdict of a read of a 64-bit word stored with the given bits inverted:
    (data returned, syndrome, uncorrectable). The syndrome is 0 without an error."""
    syndrome = 0
    for bit in bits:
        syndrome ^= ecc_column(bit)
    stored = data
    for bit in bits:
        if bit < 64:
            stored ^= 1 << bit
    if syndrome == 0:
        return stored, 0, False
    if bin(syndrome).count("1") % 2:
        return data, syndrome, False
    return stored, syndrome, True


class ModelError(Exception):
    pass


def serial(value, base):
    """Signed distance value - base in 32-bit sequence space."""
    diff = (value - base) & 0xFFFFFFFF
    return diff - (1 << 32) if diff & 0x80000000 else diff


class ConnRegs:
    def __init__(self):
        self.host_ip = 0
        self.local_ip = 0
        self.host_port = 0
        self.local_port = 0
        self.isn = 0
        self.port = 0
        self.queue = 0
        self.hdgst = False
        self.ddgst = False


class Entry:
    def __init__(self, queue, entry, conn, sqe, data, hdgst, ddgst):
        self.queue = queue
        self.entry = entry
        self.conn = conn
        self.sqe = bytes(sqe)
        self.data = bytes(data)
        self.dlen = len(data)
        self.dcrc = crc32c(data)
        self.hdgst = hdgst
        self.ddgst = ddgst
        self.staged = True        # slot contents still defined (no SDRAM-domain reset since)
        self.flip = None          # (word, bits) inverted by an ECC injection

    def read_sqe(self, engine, times=1):
        """SQE as a read returns it, counting each of the word's reads as an ECC event."""
        if self.flip is None:
            return self.sqe
        word, bits = self.flip
        data = int.from_bytes(self.sqe[8 * word:8 * word + 8], "little")
        value, syndrome, uncorrectable = ecc_read(data, bits)
        event = EV_RING_ECC_UNCORRECTABLE if uncorrectable else EV_RING_ECC_CORRECTED
        engine.counters[event] += times
        location = self.queue * 256 + self.entry * 8 + word
        engine.last_error = 1 | (int(uncorrectable) << 1) | (location << 2) | (syndrome << 16)
        return self.sqe[:8 * word] + value.to_bytes(8, "little") + self.sqe[8 * word + 8:]

    @property
    def slot(self):
        return self.queue * RING_ENTRIES + self.entry


class Queue:
    def __init__(self, index):
        self.index = index
        self.owner = None         # bound connection
        self.posted = []          # every entry in posting order
        self.head = 0             # entries freed by the host, consumer off
        self.consumer = False
        self.signature = 0

    @property
    def tail(self):
        return len(self.posted)

    def consumed(self):
        return len(self.posted) - self.head if self.consumer else 0

    def effective_head(self):
        return len(self.posted) if self.consumer else self.head


class Context:
    """Lane context of one open connection (stages 3 to 5)."""

    def __init__(self, conn, regs, reserve):
        self.conn = conn
        self.queue = regs.queue
        self.hd = 4 if regs.hdgst else 0
        self.dd_setting = regs.ddgst
        self.rcv_nxt = regs.isn
        self.rcv_edge = regs.isn
        self.islands = []         # [start, end) sequence pairs, sorted from rcv_edge
        self.window = bytearray(WINDOW_MEM)
        self.reserve = reserve    # absolute entry count of the next reservation
        self.stage = "header"
        self.header = bytearray()
        self.remaining = 0
        self.data = bytearray()
        self.digest = bytearray()
        self.reserved = None
        self.sqe = b""
        self.dd = 0
        self.held = b""           # bytes behind a header that waits for a free entry
        self.replayed = False     # a backlog has been replayed since the OPEN


class Engine:
    def __init__(self):
        self.regs = [ConnRegs() for _ in range(NUM_CONN)]
        self.latched = [None] * NUM_CONN
        self.state = [CLOSED] * NUM_CONN
        self.result = [RESULT_OK] * NUM_CONN
        self.contexts = [None] * NUM_CONN
        self.queues = [Queue(q) for q in range(NUM_QUEUES)]
        self.counters = [0] * NUM_EVENTS
        self.steering = [dict() for _ in range(NUM_PORTS)]
        self.ignored = [False] * NUM_CONN      # STATUS[8]
        self.waiting = [None] * NUM_PORTS      # context whose header waits at a full queue
        self.pending_close = None              # CLOSE that waits for its lane
        self.unpredicted = set(CLOCK_LOSS_EVENTS)  # counters left out of this scenario's checks
        self.lossless = False                      # no MAC FIFO drop and no queue-full wait allowed
        self.replay_seen = [False] * NUM_PORTS     # a backlog was replayed in the current phase
        self.replay_failed = set()                 # connections failed by a header after a replay
        self.clock_stopped = [False] * NUM_PORTS
        self.rx_held = [False] * NUM_PORTS
        self.injection = None                      # armed INJECT: (queue, word, bits)
        self.inject_written = 0                    # last value written to INJECT
        self.last_error = 0                        # LAST_ERROR
        self.slots = {}                            # slot -> (bytes, known flags)
        self.training_failed = set()               # channels whose training failed (FPGA view)
        self.far_resets_asic = 0                   # SDRAM-domain resets counted by the ASIC view alone

    # STAGED SLOTS
    # Each slot keeps the bytes that are certain to be in it. A posted capsule's data is, and
    # so are older bytes past its length. The bytes that a capsule wrote before it was
    # discarded or aborted may or may not have reached the memory.
    def slot_image(self, slot):
        if slot not in self.slots:
            self.slots[slot] = (bytearray(SLOT_BYTES), bytearray(SLOT_BYTES))
        return self.slots[slot]

    def slot_written(self, slot, data):
        image, known = self.slot_image(slot)
        image[:len(data)] = data
        known[:len(data)] = b"\x01" * len(data)

    def slot_unknown(self, slot, length):
        if length:
            self.slot_image(slot)[1][:length] = bytes(length)

    def dropped_reservation(self, ctx):
        if ctx is not None and ctx.reserved is not None:
            self.slot_unknown(ctx.queue * RING_ENTRIES + ctx.reserved, len(ctx.data))

    def known_ranges(self, slot):
        """[start, stop) byte ranges of the slot that are certain."""
        if slot not in self.slots:
            return []
        known = self.slots[slot][1]
        ranges = []
        start = None
        for index in range(SLOT_BYTES + 1):
            flag = known[index] if index < SLOT_BYTES else 0
            if flag and start is None:
                start = index
            elif not flag and start is not None:
                ranges.append((start, index))
                start = None
        return ranges

    # HOST OPERATIONS

    def inject(self, queue, word, bits):
        """INJECT write: the bits are inverted in the word of the next entry posted to the queue."""
        self.injection = (queue, word, tuple(bits))

    def open(self, conn):
        regs = self.regs[conn]
        if self.pending_close is not None:
            self.ignored[conn] = True
            return IGNORED
        if self.waiting[regs.port] is not None:
            raise ModelError("OPEN for port %d while its lane waits at a full queue is not modelled"
                             % regs.port)
        if self.clock_stopped[regs.port]:
            raise ModelError("OPEN for port %d while its receive clock is stopped is not modelled"
                             % regs.port)
        self.ignored[conn] = False
        if self.state[conn] != CLOSED:
            self.result[conn] = RESULT_ALREADY_OPEN
            return self.result[conn]
        owner = self.queues[regs.queue].owner
        if owner is not None and owner != conn and self.state[owner] != CLOSED:
            self.result[conn] = RESULT_QUEUE_BOUND
            return self.result[conn]
        latched = ConnRegs()
        latched.__dict__.update(regs.__dict__)
        self.latched[conn] = latched
        queue = self.queues[latched.queue]
        queue.owner = conn
        tuple_key = (latched.host_ip, latched.local_ip, latched.host_port, latched.local_port)
        for table in self.steering:
            for key in [k for k, c in table.items() if c == conn]:
                del table[key]
        if tuple_key in self.steering[latched.port]:
            raise ModelError("two open connections share tuple %r on port %d" % (tuple_key, latched.port))
        self.steering[latched.port][tuple_key] = conn
        self.contexts[conn] = Context(conn, latched, queue.tail)
        self.replay_failed.discard(conn)
        self.state[conn] = OPEN
        self.result[conn] = RESULT_OK
        return RESULT_OK

    def close(self, conn):
        """Returns False when the CLOSE must wait for its lane, which waits at a full queue."""
        latched = self.latched[conn]
        if self.pending_close is not None:
            self.ignored[conn] = True
            return IGNORED
        self.ignored[conn] = False
        if latched is not None and self.state[conn] != CLOSED and self.waiting[latched.port] is not None:
            for table in self.steering:
                for key in [k for k, c in table.items() if c == conn]:
                    del table[key]
            self.pending_close = conn
            self.result[conn] = RESULT_IN_PROGRESS
            return False
        self.apply_close(conn)
        return True

    def apply_close(self, conn):
        latched = self.latched[conn]
        self.dropped_reservation(self.contexts[conn])
        if latched is not None:
            for table in self.steering:
                for key in [k for k, c in table.items() if c == conn]:
                    del table[key]
            queue = self.queues[latched.queue]
            if queue.owner == conn:
                queue.owner = None
        self.contexts[conn] = None
        self.state[conn] = CLOSED
        self.result[conn] = RESULT_OK

    def set_consumer(self, queue, enable):
        q = self.queues[queue]
        if q.consumer and not enable:
            raise ModelError("queue %d: the consumer cannot be disabled once enabled" % queue)
        if enable and not q.consumer:
            # entries already in the ring are consumed from HEAD in ring order
            q.consumer = True
            for entry in q.posted[q.head:]:
                self.consume(q, entry)
        q.consumer = enable
        self.recount_consumed()
        self.resume(queue)

    def consume(self, queue, entry):
        queue.signature = crc32c_update(
            queue.signature, entry.read_sqe(self) + struct.pack("<HI", entry.dlen, entry.dcrc))
        if not entry.staged:
            self.counters[EV_RING_LOST_CONSUMED] += 1
        if not entry.staged and entry.dlen:
            # the consumer's CRC of lost data may or may not match
            self.unpredicted.add(EV_RING_CRC_MISMATCH)

    def free(self, queue):
        q = self.queues[queue]
        if q.consumer:
            raise ModelError("queue %d: HEAD is written only while its consumer is disabled" % queue)
        q.head = q.tail
        self.resume(queue)

    def resume(self, queue):
        """A lane waiting at the header of a capsule for this queue goes on."""
        for port in range(NUM_PORTS):
            ctx = self.waiting[port]
            if ctx is None or ctx.queue != queue:
                continue
            if not self.queues[queue].consumer and ctx.reserve - self.queues[queue].head >= RING_ENTRIES:
                continue
            self.waiting[port] = None
            self.start_capsule(port, ctx, *ctx.wait_info)
            held, ctx.held = ctx.held, b""
            self.walk(port, ctx, held)
            self.deliver(port, ctx)
            if self.pending_close is not None and self.latched[self.pending_close].port == port \
                    and self.waiting[port] is None:
                conn, self.pending_close = self.pending_close, None
                self.apply_close(conn)

    def sdram_reset(self, during_traffic=False):
        """Reset of the SDRAM domain, after the traffic before it has been processed."""
        if any(ctx is not None for ctx in self.waiting):
            raise ModelError("SDRAM-domain reset while a lane waits at a full queue is not modelled")
        if during_traffic:
            self.unpredicted.update(STAGING_ABORT_EVENTS)
            # A consumer read that the reset aborts marks its entry lost too, so the count is
            # left out where the consumer had entries to take in the phase.
            before = getattr(self, "phase_counters", None)
            if before is None or before[EV_RING_CONSUMED] != self.counters[EV_RING_CONSUMED]:
                self.unpredicted.add(EV_RING_LOST_CONSUMED)
        # After a failed training the far-side reset is still up, so the FPGA view sees no rise.
        if self.training_failed:
            self.far_resets_asic += 1
        else:
            self.counters[EV_STG_FAR_RESET] += 1
        for conn in range(NUM_CONN):
            ctx = self.contexts[conn]
            if self.state[conn] != OPEN or ctx is None:
                continue
            if ctx.islands or ctx.rcv_nxt != ctx.rcv_edge or ctx.reserved is not None:
                self.fail(self.latched[conn].port, conn)
        for queue in self.queues:
            for entry in queue.posted:
                entry.staged = False
        self.slots = {}

    def check_mismatch(self, channel):
        """A periodic check of the channel that did not compare. Nothing but its count changes,
        and neither an SDRAM-domain reset nor its release counts."""
        self.counters[EV_STG_CHECK_BASE + channel] += 1

    def train_fail(self, channels):
        """An SDRAM-domain reset whose training fails on the channels, each counted once in the
        FPGA view. Their far side stays in reset, and staging stays not ready there."""
        if self.training_failed:
            raise ModelError("a training failed already, so train_fail must wait for train_mend")
        self.sdram_reset()
        for channel in channels:
            self.counters[EV_STG_TRAIN_BASE + channel] += 1
        self.training_failed = set(channels)

    def train_mend(self):
        """An SDRAM-domain reset after which every channel trains. A passing training counts
        nothing."""
        if not self.training_failed:
            raise ModelError("train_mend without a failed training")
        self.sdram_reset()
        self.training_failed = set()

    def asic_count(self, n):
        """Counter n as the ASIC view reads it. That view has no training and no periodic check,
        and it counts every SDRAM-domain reset on 166."""
        if n in VIEW_EVENTS:
            return 0
        if n == EV_STG_FAR_RESET:
            return self.counters[n] + self.far_resets_asic
        return self.counters[n]

    def clock_stop(self, port):
        """Loss of the port's receive clock, declared after the frames before the stop."""
        if self.waiting[port] is not None or (self.pending_close is not None
                                              and self.latched[self.pending_close].port == port):
            raise ModelError("clock loss on port %d while its lane waits at a full queue is not modelled"
                             % port)
        self.clock_stopped[port] = True
        self.unpredicted.difference_update(CLOCK_LOSS_EVENTS)
        self.counters[EV_SYS_BASE + port] += 1
        failed = []
        for conn in range(NUM_CONN):
            if self.state[conn] == OPEN and self.latched[conn].port == port:
                self.fail(port, conn)
                failed.append(conn)
        return failed

    def clock_start(self, port):
        self.clock_stopped[port] = False

    def rx_hold(self, port):
        """A register hold of the port's receive domain: as a clock loss, but not counted."""
        if self.waiting[port] is not None or (self.pending_close is not None
                                              and self.latched[self.pending_close].port == port):
            raise ModelError("receive reset of port %d while its lane waits at a full queue is "
                             "not modelled" % port)
        self.rx_held[port] = True
        failed = []
        for conn in range(NUM_CONN):
            if self.state[conn] == OPEN and self.latched[conn].port == port:
                self.fail(port, conn)
                failed.append(conn)
        return failed

    def rx_release(self, port):
        self.rx_held[port] = False

    def core_reset(self, button=False):
        """Core-domain reset, after every frame before it. Only the connection fields survive,
        and the SDRAM domain's trainings, which a core reset does not repeat. The button also
        resets the receive and SDRAM domains, which leaves nothing else."""
        regs = self.regs
        stopped = self.clock_stopped
        unpredicted = self.unpredicted
        training_failed = self.training_failed
        self.__init__()
        self.regs = regs
        self.clock_stopped = stopped
        self.unpredicted = unpredicted
        self.training_failed = training_failed

    def recount_consumed(self):
        self.counters[EV_RING_CONSUMED] = sum(q.consumed() for q in self.queues)

    # MAC AND STEERING

    def frame(self, port, frame):
        base = 32 * port
        count = self.counters
        if self.waiting[port] is not None:
            raise ModelError("frame on port %d while its lane waits at a full queue: the MAC would "
                             "drop frames depending on timing" % port)
        if self.clock_stopped[port]:
            raise ModelError("frame on port %d while its receive clock is stopped" % port)
        if self.rx_held[port]:
            raise ModelError("frame on port %d while its receive domain is held in reset" % port)

        if len(frame) > MAX_FRAME:
            count[base + EV_TOO_LONG] += 1
            return "too long"
        if len(frame) < MIN_FRAME:
            count[base + EV_RUNT] += 1
            return "runt"
        if not fcs_good(frame):
            count[base + EV_FCS_ERROR] += 1
            return "fcs"
        count[base + EV_FRAME_GOOD] += 1

        frame = frame[:-4]
        offset = 12
        ethertype = struct.unpack_from(">H", frame, offset)[0]
        offset += 2
        if ethertype == ETHERTYPE_VLAN:
            ethertype = struct.unpack_from(">H", frame, offset + 2)[0]
            offset += 4
        if ethertype != ETHERTYPE_IPV4 or len(frame) < offset + 20:
            count[base + EV_NOT_TCP] += 1
            return "not ipv4"
        version_ihl = frame[offset]
        ihl = (version_ihl & 0x0F) * 4
        if version_ihl >> 4 != 4 or ihl < 20:
            count[base + EV_NOT_TCP] += 1
            return "not ipv4"
        ip_header = frame[offset:offset + ihl]
        if inet_checksum(ip_header) != 0:
            count[base + EV_IP_CHECKSUM] += 1
            return "ip checksum"
        total_length, frag_field, protocol, src_ip, dst_ip = \
            struct.unpack_from(">2xH2xHxB2xII", ip_header)
        if protocol != PROTO_TCP:
            count[base + EV_NOT_TCP] += 1
            return "not tcp"
        if frag_field & 0x3FFF:
            count[base + EV_FRAGMENT] += 1
            return "fragment"
        segment = frame[offset + ihl:offset + total_length]
        header_len = (segment[12] >> 4) * 4 if len(segment) > 12 else 0
        if total_length < ihl + 20 or offset + total_length > len(frame) or header_len < 20 \
                or header_len > len(segment):
            count[base + EV_NOT_TCP] += 1
            return "malformed"
        if tcp_checksum(src_ip, dst_ip, segment) != 0:
            count[base + EV_TCP_CHECKSUM] += 1
            return "tcp checksum"
        src_port, dst_port, seq, data_offset, flags = struct.unpack_from(">HHI4xBB", segment)
        payload = segment[header_len:]

        conn = self.steering[port].get((src_ip, dst_ip, src_port, dst_port))
        if conn is None:
            count[base + EV_NO_CONN] += 1
            return "no connection"
        if flags & TCP_SYN:
            count[base + EV_SYN] += 1
            return "syn"
        if flags & TCP_RST:
            count[base + EV_RST] += 1
            self.reset_segment(port, conn)
            return "rst"
        if not payload:
            count[base + EV_NO_PAYLOAD] += 1
            return "no payload"
        return self.segment(port, conn, seq, payload)

    # STREAM REASSEMBLY

    def reset_segment(self, port, conn):
        if self.state[conn] != OPEN:
            self.counters[32 * port + EV_CONN_DEAD] += 1
            return
        self.fail(port, conn)

    def segment(self, port, conn, seq, payload):
        base = 32 * port
        count = self.counters
        if self.state[conn] != OPEN:
            if conn in self.replay_failed:
                # The lane may have taken this segment while the failure still sat in its
                # replay backlog, and then classified it as a live segment.
                self.unpredicted.update(base + e for e in REPLAY_RACE_EVENTS)
            count[base + EV_CONN_DEAD] += 1
            return "dead connection"
        ctx = self.contexts[conn]
        start = seq
        length = len(payload)
        end = (seq + length) & 0xFFFFFFFF

        if serial(end, ctx.rcv_edge) <= 0:
            count[base + EV_DUPLICATE] += 1
            return "duplicate"
        if serial(start, ctx.rcv_edge) < 0:
            count[base + EV_OVERLAP] += 1
            cut = (ctx.rcv_edge - start) & 0xFFFFFFFF
            payload = payload[cut:]
            start = ctx.rcv_edge
        if serial(end, ctx.rcv_edge) > WINDOW_BYTES:
            count[base + EV_BEYOND_WINDOW] += 1
            return "beyond window"

        if start == ctx.rcv_edge:
            count[base + EV_IN_ORDER] += 1
            self.window_write(ctx, start, payload)
            ctx.rcv_edge = end
            while ctx.islands and serial(ctx.islands[0][0], ctx.rcv_edge) <= 0:
                island = ctx.islands.pop(0)
                if serial(island[1], ctx.rcv_edge) > 0:
                    ctx.rcv_edge = island[1]
            if ctx.rcv_edge != end:
                ctx.replayed = True
                self.replay_seen[port] = True
            self.deliver(port, ctx)
            return "in order"

        touching = [i for i in ctx.islands
                    if serial(i[1], start) >= 0 and serial(i[0], end) <= 0]
        if not touching and len(ctx.islands) >= MAX_ISLANDS:
            count[base + EV_FIFTH_ISLAND] += 1
            return "fifth island"
        count[base + EV_OUT_OF_ORDER] += 1
        self.window_write(ctx, start, payload)
        new_start, new_end = start, end
        for island in touching:
            if serial(island[0], new_start) < 0:
                new_start = island[0]
            if serial(island[1], new_end) > 0:
                new_end = island[1]
            ctx.islands.remove(island)
        ctx.islands.append((new_start, new_end))
        ctx.islands.sort(key=lambda i: serial(i[0], ctx.rcv_edge))
        return "out of order"

    def window_write(self, ctx, start, payload):
        position = start % WINDOW_MEM
        first = min(len(payload), WINDOW_MEM - position)
        ctx.window[position:position + first] = payload[:first]
        if first < len(payload):
            ctx.window[0:len(payload) - first] = payload[first:]

    def deliver(self, port, ctx):
        while ctx.rcv_nxt != ctx.rcv_edge and self.state[ctx.conn] == OPEN and self.waiting[port] is None:
            position = ctx.rcv_nxt % WINDOW_MEM
            length = min((ctx.rcv_edge - ctx.rcv_nxt) & 0xFFFFFFFF, WINDOW_MEM - position)
            chunk = bytes(ctx.window[position:position + length])
            ctx.rcv_nxt = (ctx.rcv_nxt + length) & 0xFFFFFFFF
            self.walk(port, ctx, chunk)

    # PDU DELINEATION AND DIGESTS

    def walk(self, port, ctx, data):
        index = 0
        while index < len(data) and self.state[ctx.conn] == OPEN:
            if self.waiting[port] is not None:
                ctx.held = bytes(data[index:])
                return
            available = len(data) - index
            if ctx.stage == "header":
                need = HEADER_LEN + ctx.hd - len(ctx.header)
                take = min(need, available)
                ctx.header += data[index:index + take]
                index += take
                if len(ctx.header) == HEADER_LEN + ctx.hd:
                    self.header_done(port, ctx)
            elif ctx.stage == "pad":
                take = min(ctx.remaining, available)
                ctx.remaining -= take
                index += take
                if ctx.remaining == 0:
                    self.next_data_stage(port, ctx)
            elif ctx.stage == "data":
                take = min(ctx.remaining, available)
                ctx.data += data[index:index + take]
                ctx.remaining -= take
                index += take
                if ctx.remaining == 0:
                    self.after_data(port, ctx)
            elif ctx.stage == "ddgst":
                take = min(4 - len(ctx.digest), available)
                ctx.digest += data[index:index + take]
                index += take
                if len(ctx.digest) == 4:
                    self.data_digest_done(port, ctx)

    def header_done(self, port, ctx):
        base = 32 * port
        header = bytes(ctx.header)
        pdu_type, flags, hlen, pdo, plen = struct.unpack_from("<BBBBI", header)
        hd = ctx.hd
        dd = 4 if ctx.dd_setting else 0
        if pdu_type != PDU_CAPSULE_CMD:
            self.counters[base + EV_BAD_TYPE] += 1
            self.stream_fail(port, ctx)
            return
        good = hlen == HEADER_LEN and (flags & 1) == (1 if hd else 0)
        has_data = plen > HEADER_LEN + hd
        if has_data:
            dlen = plen - pdo - dd
            good = good and ((flags >> 1) & 1) == (1 if dd else 0) and pdo >= HEADER_LEN + hd \
                and 1 <= dlen <= MAX_DATA
        else:
            dlen = 0
            good = good and plen == HEADER_LEN + hd
        if not good:
            self.counters[base + EV_BAD_HEADER] += 1
            self.stream_fail(port, ctx)
            return
        if hd:
            received = struct.unpack_from("<I", header, HEADER_LEN)[0]
            if received != crc32c(header[:HEADER_LEN]):
                self.counters[base + EV_HDGST] += 1
                self.stream_fail(port, ctx)
                return

        queue = self.queues[ctx.queue]
        if not queue.consumer and ctx.reserve - queue.head >= RING_ENTRIES:
            if self.lossless:
                raise ModelError("queue %d is full with its consumer off in a lossless scenario"
                                 % ctx.queue)
            if self.replay_seen[port]:
                raise ModelError("capsule header waits at full queue %d on port %d after a replay in "
                                 "the same phase: the lane may still be replaying, which is not "
                                 "modelled" % (ctx.queue, port))
            ctx.wait_info = (header, has_data, dlen, pdo, dd)
            self.waiting[port] = ctx
            self.counters[base + EV_QUEUE_FULL_WAIT] += 1
            return
        self.start_capsule(port, ctx, header, has_data, dlen, pdo, dd)

    def start_capsule(self, port, ctx, header, has_data, dlen, pdo, dd):
        ctx.reserved = ctx.reserve % RING_ENTRIES
        ctx.reserve += 1
        ctx.sqe = header[8:HEADER_LEN]
        ctx.header = bytearray()
        ctx.data = bytearray()
        ctx.digest = bytearray()
        ctx.dd = dd if has_data else 0
        if not has_data:
            self.post(port, ctx)
            return
        ctx.stage = "pad"
        ctx.remaining = pdo - (HEADER_LEN + ctx.hd)
        ctx.data_len = dlen
        if ctx.remaining == 0:
            self.next_data_stage(port, ctx)

    def next_data_stage(self, port, ctx):
        ctx.stage = "data"
        ctx.remaining = ctx.data_len

    def after_data(self, port, ctx):
        if ctx.dd:
            ctx.stage = "ddgst"
        else:
            self.post(port, ctx)

    def data_digest_done(self, port, ctx):
        received = struct.unpack("<I", bytes(ctx.digest))[0]
        if received != crc32c(bytes(ctx.data)):
            self.counters[32 * port + EV_DDGST] += 1
            self.dropped_reservation(ctx)
            ctx.reserve -= 1
            ctx.reserved = None
            ctx.stage = "header"
            return
        self.post(port, ctx)

    def post(self, port, ctx):
        queue = self.queues[ctx.queue]
        entry = Entry(ctx.queue, ctx.reserved, ctx.conn, ctx.sqe, ctx.data, bool(ctx.hd), bool(ctx.dd))
        if entry.entry != queue.tail % RING_ENTRIES:
            raise ModelError("queue %d: reserved entry %d is not the tail" % (ctx.queue, entry.entry))
        queue.posted.append(entry)
        self.slot_written(entry.slot, entry.data)
        if self.injection is not None and self.injection[0] == ctx.queue:
            entry.flip = self.injection[1:]
            self.injection = None
        if queue.consumer:
            self.consume(queue, entry)
            self.recount_consumed()
        self.counters[32 * port + EV_POSTED] += 1
        ctx.reserved = None
        ctx.stage = "header"

    def stream_fail(self, port, ctx):
        if ctx.replayed:
            self.replay_failed.add(ctx.conn)
        self.fail(port, ctx.conn)

    def fail(self, port, conn):
        ctx = self.contexts[conn]
        self.counters[32 * port + EV_CONN_FAILED] += 1
        if ctx is not None and ctx.reserved is not None:
            self.counters[32 * port + EV_ABORTED] += 1
            self.dropped_reservation(ctx)
            ctx.reserved = None
        self.state[conn] = FAILED

    # READ-BACK VALUES

    def status_word(self, conn):
        return self.state[conn] | (self.result[conn] << 4)

    def blocked_at_end(self):
        for port in range(NUM_PORTS):
            ctx = self.waiting[port]
            if ctx is not None:
                raise ModelError("queue %d is full with its consumer disabled: lane %d would wait "
                                 "for ever at the capsule header" % (ctx.queue, port))

    def owner_word(self, queue):
        owner = self.queues[queue].owner
        if owner is None or self.state[owner] == CLOSED:
            return 0
        return 0x40 | owner
