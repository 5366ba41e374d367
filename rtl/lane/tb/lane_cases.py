#!/usr/bin/env python3
"""Stimulus and expected results for the lane core testbench.

Writes <case>.ops (commands and segments in lane arrival order) and <case>.exp (ring
entries in posting order per queue, event counts and the final failed bits) from a
small model of stages 3 to 5 that follows the lane's behaviour rules.
"""

import argparse
import os
import random
import struct

WINDOW_BYTES = 65536
WINDOW_MEM = 131072
MAX_ISLANDS = 4
HEADER_LEN = 72
MAX_DATA = 8192

EV_IN_ORDER, EV_OUT_OF_ORDER, EV_DUPLICATE, EV_BEYOND, EV_FIFTH, EV_REPLAY, EV_DEAD, EV_OVERLAP = range(16, 24)
EV_POSTED, EV_HDGST, EV_DDGST, EV_BAD_HEADER, EV_BAD_TYPE, EV_FAILED, EV_QUEUE_WAIT, EV_ABORTED = range(24, 32)
UNPREDICTED = (EV_REPLAY, EV_QUEUE_WAIT)


def crc32c(data, crc=0):
    crc ^= 0xFFFFFFFF
    for b in data:
        crc ^= b
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def serial(value, base):
    diff = (value - base) & 0xFFFFFFFF
    return diff - (1 << 32) if diff & 0x80000000 else diff


def capsule(rng, hd, dd, dlen, pad=0, ptype=4, hlen=72, flags=None, bad_hdgst=False, bad_ddgst=False,
            plen_delta=0):
    """One CapsuleCmd PDU as bytes, with its SQE and data."""
    hdl = 4 if hd else 0
    ddl = 4 if (dd and dlen) else 0
    pdo = HEADER_LEN + hdl + pad if dlen else 0
    plen = (pdo + dlen + ddl if dlen else HEADER_LEN + hdl) + plen_delta
    if flags is None:
        flags = (1 if hd else 0) | (2 if dd and dlen else 0)
    sqe = bytes(rng.getrandbits(8) for _ in range(64))
    header = struct.pack("<BBBBI", ptype, flags, hlen, pdo, plen) + sqe
    pdu = bytearray(header)
    if hd:
        digest = crc32c(header) ^ (0xFF if bad_hdgst else 0)
        pdu += struct.pack("<I", digest)
    data = bytes(rng.getrandbits(8) for _ in range(dlen))
    if dlen:
        pdu += bytes(rng.getrandbits(8) for _ in range(pad))
        pdu += data
        if dd:
            pdu += struct.pack("<I", crc32c(data) ^ (0x100 if bad_ddgst else 0))
    return bytes(pdu)


class Conn:
    def __init__(self, isn, queue, hd, dd, reserve):
        self.queue, self.hd, self.dd = queue, 4 if hd else 0, dd
        self.rcv_nxt = self.rcv_edge = isn
        self.islands = []
        self.window = bytearray(WINDOW_MEM)
        self.reserve = reserve
        self.stage = "header"
        self.header = bytearray()
        self.remaining = 0
        self.data = bytearray()
        self.digest = bytearray()
        self.reserved = None
        self.sqe = b""
        self.ddl = 0
        self.data_len = 0


class Lane:
    def __init__(self):
        self.conns = {}
        self.state = {}          # 0 closed, 1 open, 2 failed
        self.events = [0] * 32
        self.posted = {}         # queue -> list of entries
        self.tail = {}

    def open(self, c, isn, queue, hd, dd):
        tail = self.tail.get(queue, 0)
        self.conns[c] = Conn(isn, queue, hd, dd, tail)
        self.state[c] = 1
        return tail

    def close(self, c):
        self.state[c] = 0
        self.conns.pop(c, None)

    def fail(self, c):
        ctx = self.conns[c]
        self.events[EV_FAILED] += 1
        if ctx.reserved is not None:
            self.events[EV_ABORTED] += 1
            ctx.reserved = None
        self.state[c] = 2

    def segment(self, c, seq, payload, rst=False):
        if self.state.get(c, 0) != 1:
            self.events[EV_DEAD] += 1
            return
        if rst:
            self.fail(c)
            return
        ctx = self.conns[c]
        start, end = seq, (seq + len(payload)) & 0xFFFFFFFF
        if serial(end, ctx.rcv_edge) <= 0:
            self.events[EV_DUPLICATE] += 1
            return
        if serial(start, ctx.rcv_edge) < 0:
            self.events[EV_OVERLAP] += 1
            payload = payload[(ctx.rcv_edge - start) & 0xFFFFFFFF:]
            start = ctx.rcv_edge
        if serial(end, ctx.rcv_edge) > WINDOW_BYTES:
            self.events[EV_BEYOND] += 1
            return
        if start == ctx.rcv_edge:
            self.events[EV_IN_ORDER] += 1
            self.store(ctx, start, payload)
            ctx.rcv_edge = end
            while ctx.islands and serial(ctx.islands[0][0], ctx.rcv_edge) <= 0:
                island = ctx.islands.pop(0)
                if serial(island[1], ctx.rcv_edge) > 0:
                    ctx.rcv_edge = island[1]
            while ctx.rcv_nxt != ctx.rcv_edge and self.state[c] == 1:
                pos = ctx.rcv_nxt % WINDOW_MEM
                n = min((ctx.rcv_edge - ctx.rcv_nxt) & 0xFFFFFFFF, WINDOW_MEM - pos)
                chunk = bytes(ctx.window[pos:pos + n])
                ctx.rcv_nxt = (ctx.rcv_nxt + n) & 0xFFFFFFFF
                self.walk(c, ctx, chunk)
            return
        touching = [i for i in ctx.islands if serial(i[1], start) >= 0 and serial(i[0], end) <= 0]
        if not touching and len(ctx.islands) >= MAX_ISLANDS:
            self.events[EV_FIFTH] += 1
            return
        self.events[EV_OUT_OF_ORDER] += 1
        self.store(ctx, start, payload)
        s, e = start, end
        for i in touching:
            if serial(i[0], s) < 0:
                s = i[0]
            if serial(i[1], e) > 0:
                e = i[1]
            ctx.islands.remove(i)
        ctx.islands.append((s, e))
        ctx.islands.sort(key=lambda i: serial(i[0], ctx.rcv_edge))

    @staticmethod
    def store(ctx, start, payload):
        for k, b in enumerate(payload):
            ctx.window[(start + k) % WINDOW_MEM] = b

    def walk(self, c, ctx, data):
        i = 0
        while i < len(data) and self.state[c] == 1:
            avail = len(data) - i
            if ctx.stage == "header":
                take = min(HEADER_LEN + ctx.hd - len(ctx.header), avail)
                ctx.header += data[i:i + take]
                i += take
                if len(ctx.header) == HEADER_LEN + ctx.hd:
                    self.header_done(c, ctx)
            elif ctx.stage in ("pad", "data"):
                take = min(ctx.remaining, avail)
                if ctx.stage == "data":
                    ctx.data += data[i:i + take]
                ctx.remaining -= take
                i += take
                if ctx.remaining == 0:
                    if ctx.stage == "pad":
                        ctx.stage, ctx.remaining = "data", ctx.data_len
                    elif ctx.ddl:
                        ctx.stage = "ddgst"
                    else:
                        self.post(c, ctx)
            else:
                take = min(4 - len(ctx.digest), avail)
                ctx.digest += data[i:i + take]
                i += take
                if len(ctx.digest) == 4:
                    if struct.unpack("<I", bytes(ctx.digest))[0] != crc32c(bytes(ctx.data)):
                        self.events[EV_DDGST] += 1
                        ctx.reserve -= 1
                        ctx.reserved = None
                        ctx.stage = "header"
                    else:
                        self.post(c, ctx)

    def header_done(self, c, ctx):
        header = bytes(ctx.header)
        ptype, flags, hlen, pdo, plen = struct.unpack_from("<BBBBI", header)
        hd = ctx.hd
        dd = 4 if ctx.dd else 0
        if ptype != 4:
            self.events[EV_BAD_TYPE] += 1
            self.fail(c)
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
            self.events[EV_BAD_HEADER] += 1
            self.fail(c)
            return
        if hd and struct.unpack_from("<I", header, HEADER_LEN)[0] != crc32c(header[:HEADER_LEN]):
            self.events[EV_HDGST] += 1
            self.fail(c)
            return
        ctx.reserved = ctx.reserve % 32
        ctx.reserve += 1
        ctx.sqe = header[8:HEADER_LEN]
        ctx.header = bytearray()
        ctx.data = bytearray()
        ctx.digest = bytearray()
        ctx.ddl = dd if has_data else 0
        if not has_data:
            self.post(c, ctx)
            return
        ctx.stage, ctx.remaining, ctx.data_len = "pad", pdo - (HEADER_LEN + hd), dlen
        if ctx.remaining == 0:
            ctx.stage, ctx.remaining = "data", dlen

    def post(self, c, ctx):
        q = ctx.queue
        entry = (ctx.queue, ctx.reserved, c, len(ctx.data), crc32c(bytes(ctx.data)),
                 1 if ctx.hd else 0, 1 if ctx.ddl else 0, ctx.sqe, bytes(ctx.data))
        if ctx.reserved != self.tail.get(q, 0) % 32:
            raise RuntimeError("queue %d: reserved entry is not the tail" % q)
        self.posted.setdefault(q, []).append(entry)
        self.tail[q] = self.tail.get(q, 0) + 1
        self.events[EV_POSTED] += 1
        ctx.reserved = None
        ctx.stage = "header"


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lane = Lane()
        self.ops = []
        self.exact = True
        self.optional = set()
        self.must_fail = 0

    def open(self, c, isn, queue, hd, dd):
        tail = self.lane.open(c, isn, queue, hd, dd)
        self.ops.append("O %d %08x %d %d %d %d" % (c, isn, queue, hd, dd, tail % 64))

    def close(self, c, racing=0):
        """CLOSE; with racing, the connection's last racing capsules may still be unposted,
        so either outcome of each is accepted."""
        if racing:
            posted = self.lane.posted.get(self.lane.conns[c].queue, [])
            for item in posted[-racing:]:
                self.optional.add(id(item))
        self.lane.close(c)
        self.ops.append("C %d" % c)

    def seg(self, c, seq, payload, rst=False):
        seq &= 0xFFFFFFFF
        self.lane.segment(c, seq, bytes(payload), rst)
        self.ops.append("S %d %08x %d %d %s" % (c, seq, 1 if rst else 0, len(payload),
                                                 bytes(payload).hex() if payload else "-"))

    def far_reset(self, delay):
        self.exact = False
        self.ops.append("F %d" % delay)

    def far_reset_quiet(self, delay):
        """SDRAM-domain reset while the lane is quiet: the outcome is exact. Connections
        with islands, backlog or a reserved capsule fail."""
        for c, st in list(self.lane.state.items()):
            ctx = self.lane.conns.get(c)
            if st == 1 and (ctx.islands or ctx.rcv_nxt != ctx.rcv_edge or ctx.reserved is not None):
                self.lane.fail(c)
        self.ops.append("I")
        self.ops.append("F %d" % delay)
        self.ops.append("I")

    def port_down(self, delay):
        """Receive domain held in reset after delay cycles: every open connection fails."""
        self.exact = False
        self.must_fail |= sum(1 << c for c, st in self.lane.state.items() if st == 1)
        self.ops.append("P %d" % delay)

    def hold(self, queue, cycles):
        """The ring model frees no entry of the queue for the given cycles."""
        self.ops.append("H %d %d" % (queue, cycles))

    def idle(self):
        self.ops.append("I")

    def write(self, folder):
        with open(os.path.join(folder, self.name + ".ops"), "w") as f:
            f.write("\n".join(self.ops + ["I", "E"]) + "\n")
        with open(os.path.join(folder, self.name + ".exp"), "w") as f:
            f.write("X %d\n" % (1 if self.exact else 0))
            for q in sorted(self.lane.posted):
                for item in self.lane.posted[q]:
                    (queue, entry, c, dlen, dcrc, hd, dd, sqe, data) = item
                    tag = "p" if id(item) in self.optional else "P"
                    f.write("%s %d %d %d %d %08x %d %d %s %s\n" % (tag, queue, entry, c, dlen, dcrc, hd, dd,
                                                                  sqe.hex(), data.hex() if data else "-"))
            for n in range(16, 32):
                if n not in UNPREDICTED:
                    f.write("V %d %d\n" % (n, self.lane.events[n]))
            failed = 0
            for c, st in self.lane.state.items():
                if st == 2:
                    failed |= 1 << c
            f.write("D %016x\n" % failed)
            f.write("M %016x\n" % self.must_fail)
            f.write("E\n")


def stream(case, hd, dd, count, max_data=600):
    """A byte stream of count capsules with mixed data lengths and pads."""
    out = bytearray()
    for _ in range(count):
        dlen = case.rng.choice([0, 0, 1, 4, 7, 8, 64, case.rng.randint(1, max_data)])
        pad = case.rng.choice([0, 0, 0, 3, 8]) if dlen else 0
        out += capsule(case.rng, hd, dd, dlen, pad)
    return bytes(out)


def cut(case, data, sizes):
    pieces, i = [], 0
    while i < len(data):
        n = min(case.rng.choice(sizes), len(data) - i)
        pieces.append((i, data[i:i + n]))
        i += n
    return pieces


def case_inorder(seed):
    """Several connections interleaved, every digest setting, segments of every size."""
    case = Case("inorder", seed)
    settings = [(0, 0), (1, 0), (0, 1), (1, 1), (1, 1), (0, 0)]
    streams, pieces = {}, {}
    for c, (hd, dd) in enumerate(settings):
        isn = case.rng.getrandbits(32) if c != 3 else 0xFFFFFF00
        case.open(c, isn, 10 + c, hd, dd)
        streams[c] = (isn, stream(case, hd, dd, 30))
        pieces[c] = cut(case, streams[c][1], [1, 2, 5, 8, 13, 64, 100, 536, 1460])
    while any(pieces.values()):
        c = case.rng.choice([k for k in pieces if pieces[k]])
        off, piece = pieces[c].pop(0)
        case.seg(c, streams[c][0] + off, piece)
    return case


def case_split(seed):
    """A segment boundary at every byte offset of a capsule, with and without digests."""
    case = Case("split", seed)
    c = 0
    for hd, dd in ((0, 0), (1, 1), (1, 0), (0, 1)):
        case.open(c, case.rng.getrandbits(32), 20 + c, hd, dd)
        seq = case.lane.conns[c].rcv_edge
        for dlen, pad in ((0, 0), (16, 0), (9, 5)):
            one = capsule(case.rng, hd, dd, dlen, pad)
            for offset in range(1, len(one)):
                two = capsule(case.rng, hd, dd, dlen, pad)
                data = one + two
                cut_at = offset
                case.seg(c, seq, data[:cut_at])
                case.seg(c, seq + cut_at, data[cut_at:])
                seq += len(data)
                one = capsule(case.rng, hd, dd, dlen, pad)
        c += 1
    return case


def case_reorder(seed):
    """Out-of-order segments, replay, duplicates, overlaps, fifth islands and the window edge."""
    case = Case("reorder", seed)
    for c in range(4):
        hd, dd = c & 1, (c >> 1) & 1
        isn = case.rng.getrandbits(32) if c != 2 else 0xFFFFF000
        case.open(c, isn, 30 + c, hd, dd)
        data = stream(case, hd, dd, 60, max_data=2000)
        pieces = cut(case, data, [1, 3, 8, 40, 300, 700, 1460])
        order = list(range(len(pieces)))
        # swap neighbours and move some segments later
        for k in range(0, len(order) - 1):
            if case.rng.random() < 0.3:
                order[k], order[k + 1] = order[k + 1], order[k]
        for _ in range(len(order) // 6):
            k = case.rng.randrange(len(order))
            j = min(len(order) - 1, k + case.rng.randint(2, 12))
            order.insert(j, order.pop(k))
        sent = []
        for k in order:
            off, piece = pieces[k]
            case.seg(c, isn + off, piece)
            sent.append(k)
            r = case.rng.random()
            if r < 0.08:
                off2, piece2 = pieces[case.rng.choice(sent)]
                case.seg(c, isn + off2, piece2)
            elif r < 0.14 and off > 10:
                back = case.rng.randint(1, min(off, 50))
                case.seg(c, isn + off - back, data[off - back:off + len(piece)])
        # beyond the window, then a fifth island
        edge = case.lane.conns[c].rcv_edge
        case.seg(c, edge + 70000, bytes(10))
        case.seg(c, edge + 65530, bytes(10))
        tail = stream(case, hd, dd, 8)
        for k in range(5):
            case.seg(c, edge + 100 + 20 * k, tail[100 + 20 * k:110 + 20 * k])
        case.seg(c, edge, tail[:100])
        case.seg(c, edge + 100, tail[100:])
    return case


def case_errors(seed):
    """Digest errors, bad headers and types, RST, CLOSE and reopen."""
    case = Case("errors", seed)
    rng = case.rng

    def run(c, pdus, sizes=(7, 50, 300)):
        seq = case.lane.conns[c].rcv_edge
        data = b"".join(pdus)
        for off, piece in cut(case, data, list(sizes)):
            case.seg(c, seq + off, piece)

    # data digest errors discard the capsule and the connection goes on
    case.open(0, rng.getrandbits(32), 40, 1, 1)
    run(0, [capsule(rng, 1, 1, 100), capsule(rng, 1, 1, 33, bad_ddgst=True), capsule(rng, 1, 1, 0),
            capsule(rng, 1, 1, 500, pad=4, bad_ddgst=True), capsule(rng, 1, 1, 12)])
    # header digest error fails the connection; later segments are dropped
    case.open(1, rng.getrandbits(32), 41, 1, 0)
    run(1, [capsule(rng, 1, 0, 20), capsule(rng, 1, 0, 0), capsule(rng, 1, 0, 20, bad_hdgst=True),
            capsule(rng, 1, 0, 20)])
    # bad type, bad header fields
    for c, kind in ((2, "type"), (3, "hlen"), (4, "flags"), (5, "plen"), (6, "pdo"), (7, "big")):
        case.open(c, rng.getrandbits(32), 42 + c, 0, 1)
        args = {"type": dict(ptype=5), "hlen": dict(hlen=70), "flags": dict(flags=1),
                "plen": dict(plen_delta=3), "pdo": dict(), "big": dict()}[kind]
        good = capsule(rng, 0, 1, 16)
        if kind == "pdo":
            bad = bytearray(capsule(rng, 0, 1, 16))
            bad[3] = 40
            bad = bytes(bad)
        elif kind == "big":
            bad = bytearray(capsule(rng, 0, 1, 16))
            bad[4:8] = struct.pack("<I", 72 + 8193 + 4)
            bad = bytes(bad)
        else:
            bad = capsule(rng, 0, 1, 16, **args)
        run(c, [good, bad, good])
    # RST with a capsule in progress, RST on a failed connection, reopen
    case.open(8, 1000, 50, 0, 0)
    pdu = capsule(rng, 0, 0, 300)
    case.seg(8, 1000, pdu[:200])
    case.seg(8, 1200, b"", rst=True)
    case.seg(8, 1200, pdu[200:])
    case.seg(8, 1200, b"", rst=True)
    case.close(8)
    case.seg(8, 1200, pdu[200:])
    case.open(8, 5000, 50, 0, 0)
    run(8, [capsule(rng, 0, 0, 8), capsule(rng, 0, 0, 0)])
    # close with islands, reopen on the same queue
    case.open(9, 7000, 51, 0, 0)
    two = capsule(rng, 0, 0, 40) + capsule(rng, 0, 0, 40)
    case.seg(9, 7000 + 50, two[50:])
    case.close(9)
    case.open(9, 9000, 51, 0, 0)
    run(9, [two])
    # CLOSE right behind a capsule whose slot writes are still outstanding
    case.open(10, 123456, 52, 0, 1)
    big = capsule(rng, 0, 1, 4000)
    for off, piece in cut(case, big, [1460]):
        case.seg(10, 123456 + off, piece)
    case.close(10, racing=1)
    case.seg(10, 123456 + len(big), capsule(rng, 0, 1, 8))
    # CLOSE right behind a segment that leaves a replay backlog: the backlog is walked
    # first, and nothing of it reaches the connection opened again afterwards
    case.open(11, 40000, 53, 0, 0)
    three = capsule(rng, 0, 0, 30) + capsule(rng, 0, 0, 600) + capsule(rng, 0, 0, 0)
    case.seg(11, 40000 + 60, three[60:])
    case.seg(11, 40000, three[:60])
    case.close(11, racing=3)
    case.open(11, 90000, 54, 0, 0)
    run(11, [capsule(rng, 0, 0, 12), capsule(rng, 0, 0, 0)])
    # segments for a connection never opened
    case.seg(20, 0, bytes(10))
    return case


def case_abort(seed):
    """SDRAM-domain reset in mid-traffic: every request completes and no capsule hangs."""
    case = Case("abort", seed)
    for c in range(3):
        case.open(c, case.rng.getrandbits(32), 60 + c, c & 1, 1)
    for rounds in range(3):
        if rounds:
            case.far_reset(case.rng.randint(50, 400))
        for c in range(3):
            isn = case.lane.conns[c].rcv_edge if case.lane.state[c] == 1 else 0
            data = stream(case, c & 1, 1, 6, max_data=1500)
            pieces = cut(case, data, [200, 700, 1460])
            if len(pieces) > 2:
                pieces[0], pieces[1] = pieces[1], pieces[0]
            for off, piece in pieces:
                case.seg(c, isn + off, piece)
    return case


def case_minimum(seed):
    """Back-to-back minimum segments: six payload bytes each, one connection, in order."""
    case = Case("minimum", seed)
    case.open(0, 0, 1, 0, 0)
    data = stream(case, 0, 0, 20, max_data=8)
    for off in range(0, len(data), 6):
        case.seg(0, off, data[off:off + 6])
    return case


def case_minimum_mixed(seed):
    """Back-to-back minimum segments of four connections taken in turn, so that every
    segment comes for a connection other than the one before."""
    case = Case("minimum_mixed", seed)
    streams = []
    for c in range(4):
        case.open(c, case.rng.getrandbits(32), 10 + c, 0, 0)
        streams.append((case.lane.conns[c].rcv_edge, stream(case, 0, 0, 6, max_data=8)))
    offsets = [0] * 4
    while any(off < len(data) for off, (_, data) in zip(offsets, streams)):
        for c, (isn, data) in enumerate(streams):
            off = offsets[c]
            if off < len(data):
                case.seg(c, isn + off, data[off:off + 6])
                offsets[c] = off + 6
    return case


def case_full(seed):
    """One queue filled while its head is held, twice, so that the lane waits at a
    capsule header and goes on as heads come back on the stream."""
    case = Case("full", seed)
    case.open(0, case.rng.getrandbits(32), 12, 0, 0)
    isn = case.lane.conns[0].rcv_edge
    data = stream(case, 0, 0, 100, max_data=64)
    pieces = cut(case, data, [200, 1460])
    case.hold(12, 4000)
    for n, (off, piece) in enumerate(pieces):
        if n == len(pieces) // 2:
            case.hold(12, 3000)
        case.seg(0, isn + off, piece)
    return case


def case_portdown(seed):
    """The port goes down in mid-traffic: its open connections fail and nothing hangs."""
    case = Case("portdown", seed)
    for c in range(3):
        case.open(c, case.rng.getrandbits(32), 5 + c, c & 1, 1)
    case.port_down(case.rng.randint(100, 600))
    for c in range(3):
        isn = case.lane.conns[c].rcv_edge
        data = stream(case, c & 1, 1, 8, max_data=900)
        pieces = cut(case, data, [300, 1460])
        if len(pieces) > 2:
            pieces[0], pieces[1] = pieces[1], pieces[0]
        for off, piece in pieces:
            case.seg(c, isn + off, piece)
    return case


def case_decay(seed):
    """SDRAM-domain reset of a quiet lane: a connection holding a reserved capsule in its
    context, one holding an island and one holding nothing."""
    case = Case("decay", seed)
    case.open(0, 0x9000, 9, 0, 0)
    case.open(1, 0x3000, 6, 0, 0)
    case.open(2, 0xFFFFF800, 7, 0, 1)
    big = capsule(case.rng, 0, 0, 2000)
    for off, piece in cut(case, big[:1000], [1460]):
        case.seg(0, 0x9000 + off, piece)
    pair = capsule(case.rng, 0, 0, 600) + capsule(case.rng, 0, 0, 300)
    first = len(pair) - 372
    case.seg(1, 0x3000, pair[:first])
    case.seg(1, 0x3000 + first + 50, pair[first + 50:])
    for off, piece in cut(case, stream(case, 0, 1, 4, max_data=900), [700, 1460]):
        case.seg(2, 0xFFFFF800 + off, piece)
    case.far_reset_quiet(20)
    for off, piece in cut(case, big[1000:], [1460]):
        case.seg(0, 0x9000 + 1000 + off, piece)
    case.seg(1, 0x3000 + first, pair[first:first + 50])
    edge = case.lane.conns[2].rcv_edge
    for off, piece in cut(case, stream(case, 0, 1, 3, max_data=900), [1460]):
        case.seg(2, edge + off, piece)
    return case


CASES = {"full": case_full, "decay": case_decay, "portdown": case_portdown, "minimum": case_minimum,
         "minimum_mixed": case_minimum_mixed, "inorder": case_inorder, "split": case_split,
         "reorder": case_reorder, "errors": case_errors, "abort": case_abort}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        case = CASES[name](args.seed)
        case.write(args.out)
        print("%s: %d operations, %d entries" % (name, len(case.ops),
                                                 sum(len(v) for v in case.lane.posted.values())))


if __name__ == "__main__":
    main()
