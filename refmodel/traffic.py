import copy
import os

from . import frames as fr
from .host_regs import HOLE_REGIONS
from .nvme import MAX_DATA, Prng, build_capsule, make_sqe

NUM_PORTS = 4
DEFAULT_IPG = 12
SPEEDS = (10, 100, 1000)                                # Mb/s
DEFAULT_LINK_DOWN_NS = 20000
PREAMBLE_BYTES = 8
CLOCK_STOP_MARGIN_NS = 1000                             # release jitter and clock offsets
BUTTON_DRAIN_NS = 2500         # the button waits for the bridge to pass on the bytes before it
CLOCK_RETURN_LIMIT_NS = 50000                           # the reads behind a stop stay within 100 us
IP_OPTIONS = b"\x01\x01\x01\x00"                       # NOP NOP NOP EOL
TCP_OPTIONS = b"\x01\x01\x08\x0a" + bytes(range(1, 9))  # NOP NOP timestamps


class TrafficError(Exception):
    def __init__(self, path, line, message):
        super().__init__("%s:%d: %s" % (path, line, message))


def parse_int(text):
    return int(text, 0)


def parse_endpoint(text):
    if ":" not in text:
        raise ValueError("expected <ipv4>:<port>, got %r" % text)
    address, port = text.rsplit(":", 1)
    port = parse_int(port)
    if not 0 <= port <= 0xFFFF:
        raise ValueError("TCP port out of range in %r" % text)
    return fr.ip_to_int(address), port


def parse_on_off(text):
    if text not in ("on", "off"):
        raise ValueError("expected on or off, got %r" % text)
    return text == "on"


class Frame:
    def __init__(self, data, ipg, note):
        self.data = data
        self.ipg = ipg
        self.note = note
        self.verdict = None
        self.cut = False          # cut in mid-frame by a clock stop, never received
        self.byte_ns = 8          # byte time at the port's speed when the frame was added

    def wire_bytes(self):
        return self.ipg + PREAMBLE_BYTES + len(self.data)


class Connection:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.port = 0
        self.queue = 0
        self.host_ip = fr.ip_to_int("10.0.0.1")
        self.host_port = 49152 + index
        self.local_ip = fr.ip_to_int("10.0.0.100")
        self.local_port = 4420
        self.isn = 0
        self.hdgst = False
        self.ddgst = False
        self.mss = 1460
        self.vlan = None
        self.tcpopt = False
        self.bound = False        # opened and not closed since, whether open or failed
        self.new_stream()

    def new_stream(self):
        self.stream = bytearray()
        self.capsule_offsets = []
        self.cut_pointer = 0
        self.opened = False

    def offset(self, text):
        """Stream offset: a number, end, or c<i>[+|-<n>] relative to capsule i."""
        if text == "end":
            return len(self.stream)
        if text.startswith("c"):
            for sign in "+-":
                if sign in text:
                    index_text, delta_text = text[1:].split(sign, 1)
                    delta = parse_int(delta_text) * (1 if sign == "+" else -1)
                    break
            else:
                index_text, delta = text[1:], 0
            index = parse_int(index_text)
            if index < 0:
                index += len(self.capsule_offsets)
            if not 0 <= index < len(self.capsule_offsets):
                raise ValueError("no capsule %s on connection %s" % (index_text, self.name))
            return self.capsule_offsets[index] + delta
        return parse_int(text)


class Phase:
    def __init__(self, number):
        self.number = number
        self.host_ops = []
        self.frames = [[] for _ in range(NUM_PORTS)]
        self.traffic_seen = False
        self.late_ops = []        # (delay after the frames are released in ns, [ops])
        self.first_frames = set() # ports whose frames start at the end of their receive reset


class Scenario:
    def __init__(self, name):
        self.name = name
        self.seed = 1
        self.connections = {}
        self.phases = [Phase(0)]
        self.default_ipg = [DEFAULT_IPG] * NUM_PORTS
        self.pending_idle = [0] * NUM_PORTS
        self.ip_id = [0] * NUM_PORTS
        self.capsule_serial = 0
        self.capsule_log = {}     # connection index -> every capsule generated, in order
        self.queue_owner = {}     # queue -> name of the connection bound to it
        self.data_limit = None
        self.order_free_queues = set()
        self.order_free_counters = set()
        self.lossless = False
        self.clock_stopped = set()
        self.rx_held = set()
        self.start_speed = [1000] * NUM_PORTS
        self.speed = [1000] * NUM_PORTS
        self.check_mismatches = False   # counters 170 to 172 are checked at the end
        self.train_failures = False     # and counters 167 to 169
        self.training_failed = set()    # channels whose training fails until train_mend

    def byte_ns(self, port):
        return 8000 // self.speed[port]

    @property
    def phase(self):
        return self.phases[-1]

    def all_frames(self, port):
        return [f for p in self.phases for f in p.frames[port]]


# OPTION PARSING

FRAME_FLAGS = ("fcs_err", "ip_csum_err", "tcp_csum_err", "frag", "ipopt", "tcpopt", "novlan",
               "fin", "psh_off", "ip_len_over", "doff_short")
IP_LENGTH_OVER = 64         # IPv4 total length past the end of the frame
SHORT_TCP_OFFSET = 4        # TCP data offset below the 20-byte header
FRAME_VALUES = {"vlan": parse_int, "ipg": parse_int}


def parse_options(words, flags=(), values=None, lists=()):
    values = values or {}
    result = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            result[word] = True
            index += 1
        elif word in values:
            if index + 1 >= len(words):
                raise ValueError("%s needs a value" % word)
            result[word] = values[word](words[index + 1])
            index += 2
        elif word in lists:
            items = []
            index += 1
            while index < len(words) and words[index] not in flags and words[index] not in values \
                    and words[index] not in lists:
                items.append(words[index])
                index += 1
            result[word] = items
        else:
            raise ValueError("unknown option %r" % word)
    return result


# FRAME CONSTRUCTION

def take_ipg(scenario, port, options):
    ipg = options.get("ipg", scenario.default_ipg[port])
    if ipg < 12:
        raise ValueError("inter-packet gap below 12 bytes")
    ipg += scenario.pending_idle[port]
    scenario.pending_idle[port] = 0
    return ipg


def tcp_frame(scenario, port, src_ip, dst_ip, src_port, dst_port, seq, payload, options,
              flags, vlan, tcpopt, note):
    if options.get("fin"):
        flags |= fr.TCP_FIN
    if options.get("psh_off"):
        flags &= ~fr.TCP_PSH
    if "vlan" in options:
        vlan = options["vlan"]
    if options.get("novlan"):
        vlan = None
    ip_id = scenario.ip_id[port]
    scenario.ip_id[port] = (ip_id + 1) & 0xFFFF
    data = fr.build_frame(
        src_ip, dst_ip, src_port, dst_port, seq, payload, flags=flags, ip_id=ip_id, vlan=vlan,
        ip_options=IP_OPTIONS if options.get("ipopt") else b"",
        tcp_options=TCP_OPTIONS if (tcpopt or options.get("tcpopt")) else b"",
        fragment=options.get("frag", False), bad_ip_checksum=options.get("ip_csum_err", False),
        bad_tcp_checksum=options.get("tcp_csum_err", False),
        bad_fcs=options.get("fcs_err", False),
        ip_length_delta=IP_LENGTH_OVER if options.get("ip_len_over") else 0,
        tcp_offset_words=SHORT_TCP_OFFSET if options.get("doff_short") else None)
    if len(data) > fr.MAX_FRAME:
        raise ValueError("frame of %d bytes exceeds %d (lower the MSS)" % (len(data), fr.MAX_FRAME))
    marks = [k for k in FRAME_FLAGS if options.get(k)]
    if vlan is not None:
        marks.append("vlan %d" % vlan)
    if marks:
        note += " [" + " ".join(marks) + "]"
    frame = Frame(data, take_ipg(scenario, port, options), note)
    add_frame(scenario, port, frame)
    return frame


def conn_frame(scenario, conn, offset, payload, options, flags=fr.TCP_ACK | fr.TCP_PSH, note=""):
    if not conn.opened:
        raise ValueError("connection %s has no stream yet (open it first)" % conn.name)
    seq = (conn.isn + offset) & 0xFFFFFFFF
    text = note or "%s seq %d len %d" % (conn.name, offset, len(payload))
    return tcp_frame(scenario, conn.port, conn.host_ip, conn.local_ip, conn.host_port,
                     conn.local_port, seq, payload, options, flags, conn.vlan, conn.tcpopt, text)


def stream_pieces(conn, start, stop, points, mss):
    if stop > len(conn.stream):
        raise ValueError("cut past the end of the %s stream (%d > %d)" % (conn.name, stop, len(conn.stream)))
    pieces = []
    edges = [start] + points + [stop]
    for left, right in zip(edges, edges[1:]):
        if right < left:
            raise ValueError("cut points of %s go backwards (%d after %d)" % (conn.name, right, left))
        while right - left > mss:
            pieces.append((left, left + mss))
            left += mss
        if right > left:
            pieces.append((left, right))
    return pieces


def frame_index(frames, text):
    index = parse_int(text)
    if index < 0:
        index += len(frames)
    if not 0 <= index < len(frames):
        raise ValueError("frame index %s out of range (this phase has %d frames on the port)"
                         % (text, len(frames)))
    return index


# COMMANDS

def cmd_conn(scenario, words):
    name = words[0]
    if name in scenario.connections:
        raise ValueError("connection %s declared twice" % name)
    options = parse_options(words[1:], values={
        "index": parse_int, "port": parse_int, "queue": parse_int, "host": parse_endpoint,
        "local": parse_endpoint, "isn": parse_int, "hdgst": parse_on_off, "ddgst": parse_on_off,
        "mss": parse_int, "vlan": parse_int, "tcpopt": parse_on_off})
    used = {c.index for c in scenario.connections.values()}
    index = options.get("index", min(set(range(64)) - used) if len(used) < 64 else -1)
    if not 0 <= index < 64 or index in used:
        raise ValueError("connection index %d not free" % index)
    conn = Connection(name, index)
    apply_conn_options(conn, options)
    scenario.connections[name] = conn


def apply_conn_options(conn, options):
    if "port" in options:
        conn.port = options["port"]
    if "queue" in options:
        conn.queue = options["queue"]
    if "host" in options:
        conn.host_ip, conn.host_port = options["host"]
    if "local" in options:
        conn.local_ip, conn.local_port = options["local"]
    if "isn" in options:
        conn.isn = options["isn"] & 0xFFFFFFFF
    for key in ("hdgst", "ddgst", "mss", "vlan", "tcpopt"):
        if key in options:
            setattr(conn, key, options[key])
    if not 0 <= conn.port < NUM_PORTS or not 0 <= conn.queue < 64:
        raise ValueError("port or queue out of range")
    if not 1 <= conn.mss <= 1460:
        raise ValueError("MSS must be 1 to 1460")


def add_frame(scenario, port, frame):
    if scenario.phase.late_ops:
        raise ValueError("frames of a phase come before its after line")
    if port in scenario.clock_stopped:
        raise ValueError("port %d has its receive clock stopped (clock_start first)" % port)
    if port in scenario.rx_held:
        raise ValueError("port %d is held in reset (rx_release first)" % port)
    if scenario.training_failed:
        raise ValueError("no frame while a training fails, since staging is not ready (train_mend first)")
    frame.byte_ns = scenario.byte_ns(port)
    scenario.phase.frames[port].append(frame)
    scenario.phase.traffic_seen = True


# Staging stays not ready in the FPGA view while a training fails, so only these host
# operations go on, and a core reset only by RESET_CTRL without a first access.
WHILE_TRAINING_FAILS = ("counters", "wait", "core_reset", "train_mend")


def host_op(scenario, op):
    if scenario.training_failed and (op[0] not in WHILE_TRAINING_FAILS or
                                     op[0] == "core_reset" and (op[1] is not None or op[2] is not None)):
        raise ValueError("%s while a training fails, since staging is not ready (train_mend first)" % op[0])
    if scenario.phase.late_ops:
        scenario.phase.late_ops[-1][1].append(op)
        return
    if scenario.phase.traffic_seen:
        raise ValueError("host operations come before the traffic of a phase (add a phase line or after)")
    scenario.phase.host_ops.append(op)


def cmd_after(scenario, words):
    delay = parse_int(words[0])
    if delay < 0:
        raise ValueError("after needs a delay of 0 ns or more")
    scenario.phase.late_ops.append((delay, []))


def cmd_open(scenario, words):
    host_op(scenario, open_op(scenario, words))


def open_op(scenario, words):
    conn = get_conn(scenario, words[0])
    options = parse_options(words[1:], flags=("ignored",), values={
        "isn": parse_int, "port": parse_int, "queue": parse_int, "hdgst": parse_on_off,
        "ddgst": parse_on_off})
    ignored = options.pop("ignored", False)
    request = copy.copy(conn)
    apply_conn_options(request, options)
    if request.port in scenario.clock_stopped:
        raise ValueError("open on port %d while its receive clock is stopped" % request.port)

    # The result follows from the open and close commands alone, because a failed
    # connection still holds its queue. A refused OPEN leaves the stream as it was.
    # An OPEN written while another command is still in progress is ignored, which
    # only the model can tell, so the description marks it and the model confirms it.
    owner = scenario.queue_owner.get(request.queue)
    if ignored:
        result = None
    elif conn.bound:
        result = 2
    elif owner is not None and owner != conn.name:
        result = 1
    else:
        result = 0
    op = ("open", conn.name, dict(port=request.port, queue=request.queue,
                                  host_ip=request.host_ip, host_port=request.host_port,
                                  local_ip=request.local_ip, local_port=request.local_port,
                                  isn=request.isn, hdgst=request.hdgst,
                                  ddgst=request.ddgst), result)
    if result is None or result:
        return op
    apply_conn_options(conn, options)
    conn.new_stream()
    conn.opened = True
    conn.bound = True
    scenario.queue_owner[conn.queue] = conn.name
    return op


def cmd_close(scenario, words):
    conn = get_conn(scenario, words[0])
    if len(words) > 1:
        raise ValueError("close takes only a connection name")
    host_op(scenario, ("close", conn.name))
    if conn.bound and scenario.queue_owner.get(conn.queue) == conn.name:
        del scenario.queue_owner[conn.queue]
    conn.bound = False


def cmd_sdram_reset(scenario, words):
    words, first = first_access(scenario, words)
    options = parse_options(words, values={"hold": parse_int, "host_access": parse_int})
    hold = options.get("hold", 20000)
    if hold < 1000:
        raise ValueError("hold the SDRAM domain in reset for at least 1000 ns")
    if first is not None and "host_access" in options:
        raise ValueError("sdram_reset takes first or host_access, not both")
    host_op(scenario, ("sdram_reset", hold, bool(scenario.phase.late_ops), open_after_reset(scenario, first),
                       options.get("host_access")))


def cmd_lock_loss(scenario, words):
    """PLL B loses its lock, which resets the SDRAM domain as RESET_CTRL[5] does."""
    options = parse_options(words, values={"at": parse_int, "hold": parse_int, "read_waiting": parse_int,
                                           "read_taken": parse_int, "lane": parse_int})
    phase_ps = options.get("at", 10000)
    hold = options.get("hold", 20000)
    triggers = [key for key in ("read_waiting", "read_taken", "lane") if key in options]
    if not 0 < phase_ps < 20000:
        raise ValueError("the lock is lost 1 to 19999 ps after a core clock edge")
    if hold < 5000:
        raise ValueError("hold the lock low for at least 5000 ns")
    if len(triggers) > 1:
        raise ValueError("lock_loss takes one of read_waiting, read_taken and lane")
    trigger = triggers[0] if triggers else "core"
    late = bool(scenario.phase.late_ops)
    if trigger == "lane":
        port = options["lane"]
        if not 0 <= port < NUM_PORTS:
            raise ValueError("no lane %d" % port)
        if not late or not scenario.phase.frames[port]:
            raise ValueError("lock_loss lane follows after, in a phase with frames on the port")
    elif late:
        raise ValueError("only lock_loss lane follows after")
    host_op(scenario, ("lock_loss", phase_ps, hold, late, trigger, options.get(trigger)))


# DOMAIN RESETS
def first_access(scenario, words):
    """Splits off "first read", "first data" or "first open <name> [open options]", the
    access made in the first cycle after the reset ends."""
    if "first" not in words:
        return words, None
    at = words.index("first")
    rest = words[at + 1:]
    if not rest or rest[0] not in ("read", "data", "open"):
        raise ValueError("first takes read, data or open <connection>")
    if rest[0] != "open":
        if len(rest) > 1:
            raise ValueError("first %s ends the line" % rest[0])
        return words[:at], (rest[0],)
    if len(rest) < 2:
        raise ValueError("first open needs a connection")
    during = None
    if "during" in rest:
        split = rest.index("during")
        pair = rest[split + 1:]
        if len(pair) != 2 or pair[0] not in FIELD_OFFSETS:
            raise ValueError("during takes one field (%s) and its value" % ", ".join(FIELD_OFFSETS))
        during = (pair[0], parse_int(pair[1]))
        rest = rest[:split]
    return words[:at], ("open", rest[1:], during)


FIELD_OFFSETS = {"host_ip": 0x00, "local_ip": 0x04, "ports": 0x08, "isn": 0x0C, "config": 0x10}


def open_after_reset(scenario, first):
    """The OPEN of a first access is judged after the reset's own effect on the bindings.
    A field written "during" it goes to the register block right behind the COMMAND."""
    if first is None or first[0] != "open":
        return first
    return ("open", open_op(scenario, first[1]), first[2])


def cmd_tx_reset(scenario, words):
    words, first = first_access(scenario, words)
    options = parse_options(words, values={"hold": parse_int})
    hold = options.get("hold", 5000)
    host_op(scenario, ("tx_reset", hold, open_after_reset(scenario, first)))


def cmd_usb_reset(scenario, words):
    words, first = first_access(scenario, words)
    parse_options(words)
    host_op(scenario, ("usb_reset", open_after_reset(scenario, first)))


def cmd_core_reset(scenario, words):
    words, first = first_access(scenario, words)
    options = parse_options(words, values={"button": parse_int, "zeros": parse_int})
    button = options.get("button")
    zeros = options.get("zeros", 0)
    if button is not None and button < 100:
        raise ValueError("press the button for at least 100 ns")
    if zeros and (button is not None or first is not None):
        raise ValueError("zeros follows the RESET_CTRL write alone, without button or first")
    if "zeros" in options and not 1 <= zeros <= 4096:
        raise ValueError("zeros takes 1 to 4096 bytes")
    phase = scenario.phase
    if phase.late_ops:
        cut_at_late_op(scenario, "core_reset", [k for k in range(NUM_PORTS) if phase.frames[k]],
                       0 if button is None else BUTTON_DRAIN_NS)
    for conn in scenario.connections.values():
        conn.bound = False
    scenario.queue_owner.clear()
    scenario.rx_held.clear()
    host_op(scenario, ("core_reset", button, open_after_reset(scenario, first), zeros))


def cmd_rx_hold(scenario, words):
    port = parse_int(words[0])
    if len(words) > 1 or not 0 <= port < NUM_PORTS:
        raise ValueError("expected rx_hold <port>")
    if port in scenario.rx_held or port in scenario.clock_stopped:
        raise ValueError("port %d is already down" % port)
    if scenario.phase.late_ops and scenario.phase.frames[port]:
        cut_at_late_op(scenario, "rx_hold", [port])
    host_op(scenario, ("rx_hold", port))
    scenario.rx_held.add(port)


def cmd_rx_release(scenario, words):
    port = parse_int(words[0])
    if len(words) > 1 or not 0 <= port < NUM_PORTS:
        raise ValueError("expected rx_release <port>")
    if port not in scenario.rx_held:
        raise ValueError("port %d is not held in reset" % port)
    if scenario.phase.late_ops:
        raise ValueError("rx_release comes before the traffic of its phase")
    host_op(scenario, ("rx_release", port, scenario.phase))
    scenario.rx_held.discard(port)
    scenario.phase.first_frames.add(port)


# CLOCK STOPS
def last_frame_window(frames, byte_ns):
    """Latest start, earliest end and latest end of the last frame after the release, in ns.
    The PHY skips what has already passed of the first gap, so the first frame may start at
    once or a full gap later."""
    end = 0
    for index, frame in enumerate(frames):
        start = end + (frame.ipg * byte_ns if index else 0)
        end = start + (PREAMBLE_BYTES + len(frame.data)) * byte_ns
    slack = frames[0].ipg * byte_ns
    return start + slack, end, end + slack


def publish_ns(frame, speed):
    """The frame FIFO makes a committed frame visible one word per receive clock, and only
    while that clock runs, so a frame is whole on the core side only this long after its end."""
    words = -(-len(frame.data) // 8)
    return words * (8000 // speed if speed == 1000 else 4000 // speed)


def cut_at_late_op(scenario, name, ports, late_ns=0):
    """A port stop placed after "after" must come first behind the phase's first after line
    and fall inside the last frame of each port or after it, with the time for the frame FIFO
    to publish that frame, also when it comes up to late_ns later. The frame it falls inside
    is cut."""
    phase = scenario.phase
    delay, ops = phase.late_ops[-1]
    if ops or len(phase.late_ops) > 1:
        raise ValueError("%s comes first after the phase's first after line, so that "
                         "its time from the release of the frames is known" % name)
    for port in ports:
        frames = phase.frames[port]
        latest_start, earliest_end, latest_end = last_frame_window(frames, scenario.byte_ns(port))
        publish = publish_ns(frames[-1], scenario.speed[port])
        if latest_start + CLOCK_STOP_MARGIN_NS <= delay <= earliest_end - CLOCK_STOP_MARGIN_NS - late_ns:
            frames[-1].cut = True
            frames[-1].note += " (cut by %s)" % name
        elif delay < latest_end + CLOCK_STOP_MARGIN_NS + publish:
            raise ValueError("%s at %d ns must fall inside the last frame of port %d "
                             "(%d to %d ns) or after it (from %d ns), with %d ns to spare and "
                             "%d ns for the frame FIFO to publish the frame"
                             % (name, delay, port, latest_start, earliest_end, latest_end,
                                CLOCK_STOP_MARGIN_NS, publish))


def cmd_clock_stop(scenario, words):
    ports = []
    while words and words[0] != "return":
        ports.append(parse_int(words.pop(0)))
    back = None
    if words:
        if len(words) != 2:
            raise ValueError("expected return <run_ns> after the ports")
        back = parse_int(words[1])
        if not 0 < back <= CLOCK_RETURN_LIMIT_NS:
            raise ValueError("the clock must stop again within %d ns of its return"
                             % CLOCK_RETURN_LIMIT_NS)
    if not ports or len(set(ports)) != len(ports) or not all(0 <= p < NUM_PORTS for p in ports):
        raise ValueError("expected clock_stop <port> [<port> ...] [return <run_ns>]")
    phase = scenario.phase
    for port in ports:
        if port in scenario.clock_stopped:
            raise ValueError("the receive clock of port %d is already stopped" % port)
    stopping = [port for port in ports if phase.frames[port]]
    if phase.late_ops and stopping:
        cut_at_late_op(scenario, "clock_stop", stopping)
    host_op(scenario, ("clock_stop", tuple(ports), back))
    scenario.clock_stopped.update(ports)


def cmd_clock_start(scenario, words):
    port = parse_int(words[0])
    if len(words) > 1 or not 0 <= port < NUM_PORTS:
        raise ValueError("expected clock_start <port>")
    if port not in scenario.clock_stopped:
        raise ValueError("the receive clock of port %d is not stopped" % port)
    host_op(scenario, ("clock_start", port))
    scenario.clock_stopped.discard(port)


def cmd_speed(scenario, words):
    port = parse_int(words[0])
    mbps = parse_int(words[1])
    options = parse_options(words[2:], values={"down": parse_int})
    if not 0 <= port < NUM_PORTS or mbps not in SPEEDS:
        raise ValueError("expected speed <port> 10|100|1000 [down <ns>]")
    if port in scenario.clock_stopped:
        raise ValueError("speed change on port %d while its receive clock is stopped" % port)
    if not scenario.all_frames(port) and not scenario.phase.late_ops and "down" not in options:
        scenario.start_speed[port] = mbps
        scenario.speed[port] = mbps
        return
    if scenario.phase.late_ops:
        raise ValueError("a speed change is a host operation before the frames of its phase")
    down = options.get("down", DEFAULT_LINK_DOWN_NS)
    if down < 0:
        raise ValueError("the link-down time is 0 ns or more")
    host_op(scenario, ("speed", port, mbps, down))
    scenario.speed[port] = mbps


def cmd_stg_latency(scenario, words):
    options = parse_options(words[1:], values={"jitter": parse_int})
    latency = parse_int(words[0])
    jitter = options.get("jitter", 0)
    if latency < 1 or jitter < 0:
        raise ValueError("stg_latency needs a latency of 1 cycle or more and a jitter of 0 or more")
    host_op(scenario, ("stg_latency", latency, jitter))


# TRACE
TRACE_SETTINGS = {"group": (0, 15), "offset": (0, 63), "value": (0, 2**64 - 1), "mask": (0, 2**64 - 1),
                  "pre": (0, 1023), "post": (0, 1023), "occurrence": (0, 0xFFFF)}


def cmd_trace_arm(scenario, words):
    options = parse_options(words, values={name: parse_int for name in TRACE_SETTINGS})
    for name, value in options.items():
        low, high = TRACE_SETTINGS[name]
        if not low <= value <= high:
            raise ValueError("trace_arm %s must be %d to %d" % (name, low, high))
    host_op(scenario, ("trace_arm", options))


def cmd_trace_done(scenario, words):
    options = parse_options(words, values={"within": parse_int})
    within = options.get("within", 100000)
    if within < 5000:
        raise ValueError("trace_done needs at least 5000 ns")
    host_op(scenario, ("trace_done", within))


def cmd_trace_read(scenario, words):
    options = parse_options(words, values={"within": parse_int})
    host_op(scenario, ("trace_read", options.get("within", 3800000)))


# HOST REGISTERS
def cmd_scratch(scenario, words):
    host_op(scenario, ("scratch", parse_int(words[0]) & 0xFFFFFFFF))


def cmd_register_map(scenario, words):
    if words:
        raise ValueError("register_map takes no arguments")
    host_op(scenario, ("register_map",))


def cmd_phy_reset(scenario, words):
    options = parse_options(words[1:], values={"hold": parse_int})
    ports = parse_int(words[0])
    hold = options.get("hold", 5000)
    if not 1 <= ports <= 15 or hold < 1000:
        raise ValueError("expected phy_reset <port mask 1 to 0xf> [hold <ns, at least 1000>]")
    if any(ports & (1 << port) for port in scenario.clock_stopped):
        raise ValueError("phy_reset of a port whose receive clock is stopped")
    host_op(scenario, ("phy_reset", ports, hold, tuple(scenario.speed)))


def cmd_register_holes(scenario, words):
    if len(words) != 1 or words[0] not in HOLE_REGIONS:
        raise ValueError("register_holes takes one region: %s" % ", ".join(HOLE_REGIONS))
    host_op(scenario, ("register_holes", words[0]))


def cmd_queue_registers(scenario, words):
    queue = parse_int(words[0])
    if not 0 <= queue < 64:
        raise ValueError("queue out of range")
    host_op(scenario, ("queue_registers", queue))


def cmd_refused_free(scenario, words):
    queue = parse_int(words[0])
    if not 0 <= queue < 64:
        raise ValueError("queue out of range")
    host_op(scenario, ("refused_free", queue))


def cmd_usb_bytes(scenario, words):
    data = []
    for word in words:
        if len(word) != 2:
            raise ValueError("usb_bytes takes two hexadecimal digits a byte")
        data.append(int(word, 16))
    host_op(scenario, ("usb_bytes", bytes(data)))


def cmd_stage_write(scenario, words):
    host_op(scenario, ("stage_write", parse_int(words[0]), [parse_int(w) & 0xFFFFFFFF for w in words[1:]]))


def cmd_stage_read(scenario, words):
    count = parse_int(words[1])
    if count < 1:
        raise ValueError("stage_read needs a count of 1 or more")
    host_op(scenario, ("stage_read", parse_int(words[0]), count))


def cmd_bus_timeout(scenario, words):
    host_op(scenario, ("bus_timeout", parse_int(words[0]), parse_int(words[1]) & 0xFFFFFFFF))


def cmd_trace_set(scenario, words):
    options = parse_options(words, values={name: parse_int for name in TRACE_SETTINGS})
    for name, value in options.items():
        low, high = TRACE_SETTINGS[name]
        if not low <= value <= high:
            raise ValueError("trace_set %s must be %d to %d" % (name, low, high))
    host_op(scenario, ("trace_set", options))


def cmd_trace_command(scenario, words):
    if not set(words) <= {"arm", "force", "stop"}:
        raise ValueError("trace_command takes arm, force and stop")
    host_op(scenario, ("trace_command", "arm" in words, "force" in words, "stop" in words))


def cmd_trace_buffer(scenario, words):
    first, count = parse_int(words[0]), parse_int(words[1])
    if first < 0 or count < 1:
        raise ValueError("expected trace_buffer <first sample> <count>")
    host_op(scenario, ("trace_buffer", first, count))


def cmd_order_free(scenario, words):
    if len(words) != 2 or words[0] not in ("queue", "counter"):
        raise ValueError("expected order_free queue <q> or order_free counter <n>")
    value = parse_int(words[1])
    if words[0] == "queue":
        if not 0 <= value < 64:
            raise ValueError("queue out of range")
        scenario.order_free_queues.add(value)
    else:
        if not 0 <= value < 192:
            raise ValueError("counter out of range")
        scenario.order_free_counters.add(value)


def cmd_counters(scenario, words):
    numbers = [parse_int(w) for w in words]
    if not all(0 <= n < 192 for n in numbers) or len(set(numbers)) != len(numbers):
        raise ValueError("counters takes different counter numbers of 0 to 191")
    if scenario.phase.late_ops:
        raise ValueError("counters comes before the traffic of its phase, since counts lag their events")
    host_op(scenario, ("counters", tuple(numbers)))


def sdram_channels(command, words):
    channels = [parse_int(w) for w in words]
    if not all(0 <= c < 3 for c in channels) or len(set(channels)) != len(channels):
        raise ValueError("%s takes different channels of 0 to 2" % command)
    return channels


def reads_counters_first(scenario, command):
    if scenario.phase.late_ops:
        raise ValueError("%s comes before the traffic of its phase, since it reads counters" % command)


def cmd_check_mismatch(scenario, words):
    channels = sdram_channels("check_mismatch", words)
    reads_counters_first(scenario, "check_mismatch")
    host_op(scenario, ("check_mismatch", tuple(channels)))
    scenario.check_mismatches = True


def cmd_train_fail(scenario, words):
    channels = sdram_channels("train_fail", words)
    if scenario.training_failed:
        raise ValueError("train_fail names every channel at once, so train_mend comes first")
    reads_counters_first(scenario, "train_fail")
    host_op(scenario, ("train_fail", tuple(channels)))
    scenario.train_failures = True
    scenario.training_failed = set(channels)


def cmd_train_mend(scenario, words):
    if words:
        raise ValueError("train_mend takes no arguments")
    if not scenario.training_failed:
        raise ValueError("train_mend without a train_fail before it")
    reads_counters_first(scenario, "train_mend")
    host_op(scenario, ("train_mend",))
    scenario.training_failed = set()


def cmd_inject(scenario, words):
    options = parse_options(words[1:], values={"word": parse_int}, lists=("bits",))
    queue = parse_int(words[0])
    word = options.get("word", 0)
    bits = [parse_int(b) for b in options.get("bits", [])]
    if not 0 <= queue < 64 or not 0 <= word < 8:
        raise ValueError("inject needs a queue of 0 to 63 and a word of 0 to 7")
    if len(bits) not in (1, 2) or len(set(bits)) != len(bits) or not all(0 <= b < 72 for b in bits):
        raise ValueError("inject needs one or two different bits of 0 to 71")
    host_op(scenario, ("inject", queue, word, tuple(bits)))


def cmd_lossless(scenario, words):
    scenario.lossless = True


def cmd_data_limit(scenario, words):
    limit = parse_int(words[0])
    if limit <= 0 or limit % 4:
        raise ValueError("data_limit must be a positive multiple of 4")
    scenario.data_limit = limit


def cmd_mdio(scenario, words, write):
    count = 3 if write else 2
    if len(words) < count:
        raise ValueError("expected %s" % ("mdio_write <phy> <reg> <value> [nowait]" if write
                                          else "mdio_read <phy> <reg> [nowait]"))
    address, register = parse_int(words[0]), parse_int(words[1])
    value = parse_int(words[2]) if write else 0
    options = parse_options(words[count:], flags=("nowait",))
    if not 0 <= address < 32 or not 0 <= register < 32 or not 0 <= value <= 0xFFFF:
        raise ValueError("PHY address and register must be 0 to 31, the value 0 to 0xffff")
    host_op(scenario, ("mdio", write, address, register, value, options.get("nowait", False)))


def cmd_consumer(scenario, words):
    host_op(scenario, ("consumer", parse_int(words[0]), parse_on_off(words[1])))


def cmd_free(scenario, words):
    host_op(scenario, ("free", parse_int(words[0])))


def cmd_wait(scenario, words):
    host_op(scenario, ("wait", parse_int(words[0])))


def cmd_capsule(scenario, words):
    conn = get_conn(scenario, words[0])
    if not conn.opened:
        raise ValueError("open %s before adding capsules to its stream" % conn.name)
    options = parse_options(
        words[1:],
        flags=("hdgst_err", "ddgst_err", "data_err"),
        values={"dlen": str, "count": parse_int, "pad": parse_int, "type": parse_int,
                "hlen": parse_int, "flags": parse_int, "pdo": parse_int, "plen_delta": parse_int,
                "seed": parse_int})
    for _ in range(options.get("count", 1)):
        scenario.capsule_serial += 1
        seed = options.get("seed", scenario.seed * 1000003 + conn.index * 65537 + scenario.capsule_serial)
        prng = Prng(seed)
        dlen_text = options.get("dlen", "0")
        if "-" in dlen_text:
            low, high = (parse_int(t) for t in dlen_text.split("-", 1))
            dlen = low + prng.next64() % (high - low + 1)
        else:
            dlen = parse_int(dlen_text)
        if not 0 <= dlen <= MAX_DATA:
            raise ValueError("capsule data length %d outside 0 to %d" % (dlen, MAX_DATA))
        command_id = len(conn.capsule_offsets)
        sqe = make_sqe(prng, command_id, dlen)
        data = prng.bytes(dlen)
        pdu = build_capsule(
            sqe, data, hdgst=conn.hdgst, ddgst=conn.ddgst, pad=options.get("pad", 0),
            pdu_type=options.get("type", 0x04), hlen=options.get("hlen", 72),
            flags=options.get("flags"), pdo=options.get("pdo"),
            plen_delta=options.get("plen_delta", 0), hdgst_error=options.get("hdgst_err", False),
            ddgst_error=options.get("ddgst_err", False), data_error=options.get("data_err", False))
        conn.capsule_offsets.append(len(conn.stream))
        conn.stream += pdu
        faults = sorted(k for k in ("hdgst_err", "ddgst_err", "data_err", "type", "hlen", "flags",
                                    "pdo", "plen_delta") if k in options)
        scenario.capsule_log.setdefault(conn.index, []).append((sqe, data, faults))


def cmd_raw(scenario, words):
    conn = get_conn(scenario, words[0])
    if not conn.opened:
        raise ValueError("open %s before adding bytes to its stream" % conn.name)
    conn.stream += bytes.fromhex("".join(words[1:]))


def cmd_cut(scenario, words):
    conn = get_conn(scenario, words[0])
    options = parse_options(words[1:], flags=FRAME_FLAGS, values=dict(
        FRAME_VALUES, mss=parse_int, upto=conn.offset, **{"from": conn.offset}), lists=("at",))
    start = options.get("from", conn.cut_pointer)
    points = [conn.offset(p) for p in options.get("at", [])]
    if "at" in options and "upto" not in options:
        if not points:
            raise ValueError("at needs one or more offsets")
        stop = points.pop()
    else:
        stop = options.get("upto", len(conn.stream))
    mss = options.get("mss", conn.mss)
    for left, right in stream_pieces(conn, start, stop, points, mss):
        conn_frame(scenario, conn, left, bytes(conn.stream[left:right]), options)
    conn.cut_pointer = max(conn.cut_pointer, stop)


def cmd_interleave(scenario, words):
    names = [w for w in words if w in scenario.connections]
    options = parse_options([w for w in words if w not in scenario.connections],
                            flags=FRAME_FLAGS, values=dict(FRAME_VALUES, mss=parse_int))
    queues = []
    for name in names:
        conn = scenario.connections[name]
        mss = options.get("mss", conn.mss)
        queues.append((conn, stream_pieces(conn, conn.cut_pointer, len(conn.stream), [], mss)))
        conn.cut_pointer = len(conn.stream)
    while any(pieces for _, pieces in queues):
        for conn, pieces in queues:
            if pieces:
                left, right = pieces.pop(0)
                conn_frame(scenario, conn, left, bytes(conn.stream[left:right]), options)


def cmd_seg(scenario, words):
    conn = get_conn(scenario, words[0])
    start = conn.offset(words[1])
    length = parse_int(words[2])
    options = parse_options(words[3:], flags=FRAME_FLAGS, values=FRAME_VALUES)
    if start < 0 or length < 1 or start + length > len(conn.stream):
        raise ValueError("segment [%d, %d) outside the %s stream of %d bytes"
                         % (start, start + length, conn.name, len(conn.stream)))
    conn_frame(scenario, conn, start, bytes(conn.stream[start:start + length]), options)


def cmd_control(scenario, words, flags, label):
    conn = get_conn(scenario, words[0])
    options = parse_options(words[1:], flags=FRAME_FLAGS, values=dict(FRAME_VALUES, at=conn.offset))
    offset = options.get("at", conn.cut_pointer)
    conn_frame(scenario, conn, offset, b"", options, flags=flags,
               note="%s %s seq %d" % (conn.name, label, offset))


def cmd_stray(scenario, words):
    port = parse_int(words[0])
    options = parse_options(words[1:], flags=FRAME_FLAGS, values=dict(
        FRAME_VALUES, host=parse_endpoint, local=parse_endpoint, len=parse_int, seq=parse_int))
    host_ip, host_port = options.get("host", (fr.ip_to_int("10.9.9.9"), 40000))
    local_ip, local_port = options.get("local", (fr.ip_to_int("10.0.0.100"), 4420))
    length = options.get("len", 100)
    payload = Prng(scenario.seed + 7 * length).bytes(length)
    tcp_frame(scenario, port, host_ip, local_ip, host_port, local_port, options.get("seq", 1000),
              payload, options, fr.TCP_ACK | fr.TCP_PSH, None, False,
              "stray %s:%d -> %s:%d len %d" % (fr.int_to_ip(host_ip), host_port,
                                                fr.int_to_ip(local_ip), local_port, length))


def cmd_udp(scenario, words):
    port = parse_int(words[0])
    options = parse_options(words[1:], flags=FRAME_FLAGS, values=FRAME_VALUES)
    data = fr.build_frame(fr.ip_to_int("10.0.0.1"), fr.ip_to_int("10.0.0.100"), 4420, 4420, 0,
                          bytes(64), protocol=fr.PROTO_UDP, ip_id=scenario.ip_id[port])
    append_frame(scenario, port, data, options, "udp")


def cmd_arp(scenario, words):
    port = parse_int(words[0])
    options = parse_options(words[1:], flags=FRAME_FLAGS, values=FRAME_VALUES)
    append_frame(scenario, port, fr.build_arp(), options, "arp")


def cmd_runt(scenario, words):
    port = parse_int(words[0])
    options = parse_options(words[1:], values=dict(FRAME_VALUES, len=parse_int))
    length = options.get("len", 60)
    if not 18 <= length < fr.MIN_FRAME:
        raise ValueError("runt needs a length of 18 to %d bytes" % (fr.MIN_FRAME - 1))
    full = fr.build_frame(fr.ip_to_int("10.9.9.9"), fr.ip_to_int("10.0.0.100"), 40000, 4420, 0,
                          b"", ip_id=scenario.ip_id[port])
    body = full[:length - 4]
    append_frame(scenario, port, body + fr.ethernet_fcs(body), options, "runt %d" % length)


def cmd_toolong(scenario, words):
    port = parse_int(words[0])
    options = parse_options(words[1:], values=dict(FRAME_VALUES, len=parse_int))
    length = options.get("len", 1600)
    if length <= fr.MAX_FRAME:
        raise ValueError("toolong needs a frame longer than %d bytes" % fr.MAX_FRAME)
    payload = bytes(length - 14 - 20 - 20 - 4)
    data = fr.build_frame(fr.ip_to_int("10.9.9.9"), fr.ip_to_int("10.0.0.100"), 40000, 4420, 0,
                          payload, ip_id=scenario.ip_id[port])
    append_frame(scenario, port, data, options, "too long %d" % len(data))


def append_frame(scenario, port, data, options, note):
    frame = Frame(data, take_ipg(scenario, port, options), note)
    add_frame(scenario, port, frame)


def cmd_swap(scenario, words):
    frames = scenario.phase.frames[parse_int(words[0])]
    i, j = frame_index(frames, words[1]), frame_index(frames, words[2])
    frames[i], frames[j] = frames[j], frames[i]


def cmd_move(scenario, words):
    frames = scenario.phase.frames[parse_int(words[0])]
    i, j = frame_index(frames, words[1]), frame_index(frames, words[2])
    frames.insert(j, frames.pop(i))


def cmd_dup(scenario, words):
    frames = scenario.phase.frames[parse_int(words[0])]
    i = frame_index(frames, words[1])
    original = frames[i]
    copy = Frame(original.data, original.ipg, original.note + " (copy)")
    copy.byte_ns = original.byte_ns
    if len(words) > 2:
        target = parse_int(words[2])
        if target < 0:
            target += len(frames) + 1
        if not 0 <= target <= len(frames):
            raise ValueError("dup target %d out of range" % target)
    else:
        target = i + 1
    frames.insert(target, copy)


def cmd_idle(scenario, words):
    port = parse_int(words[0])
    scenario.pending_idle[port] += -(-parse_int(words[1]) // scenario.byte_ns(port))


def cmd_ipg(scenario, words):
    port = parse_int(words[0])
    value = parse_int(words[1])
    if value < 12:
        raise ValueError("inter-packet gap below 12 bytes")
    scenario.default_ipg[port] = value


def cmd_phase(scenario, words):
    scenario.phases.append(Phase(len(scenario.phases)))


def cmd_seed(scenario, words):
    scenario.seed = parse_int(words[0])


def cmd_scenario(scenario, words):
    scenario.name = words[0]


def get_conn(scenario, name):
    if name not in scenario.connections:
        raise ValueError("unknown connection %s" % name)
    return scenario.connections[name]


COMMANDS = {
    "scenario": (cmd_scenario, 1),
    "seed": (cmd_seed, 1),
    "conn": (cmd_conn, 1),
    "open": (cmd_open, 1),
    "close": (cmd_close, 1),
    "consumer": (cmd_consumer, 2),
    "mdio_write": (lambda s, w: cmd_mdio(s, w, True), 3),
    "mdio_read": (lambda s, w: cmd_mdio(s, w, False), 2),
    "free": (cmd_free, 1),
    "wait": (cmd_wait, 1),
    "sdram_reset": (cmd_sdram_reset, 0),
    "lock_loss": (cmd_lock_loss, 0),
    "tx_reset": (cmd_tx_reset, 0),
    "usb_reset": (cmd_usb_reset, 0),
    "core_reset": (cmd_core_reset, 0),
    "rx_hold": (cmd_rx_hold, 1),
    "rx_release": (cmd_rx_release, 1),
    "stg_latency": (cmd_stg_latency, 1),
    "clock_stop": (cmd_clock_stop, 1),
    "clock_start": (cmd_clock_start, 1),
    "speed": (cmd_speed, 2),
    "after": (cmd_after, 1),
    "trace_arm": (cmd_trace_arm, 0),
    "trace_done": (cmd_trace_done, 0),
    "trace_read": (cmd_trace_read, 0),
    "scratch": (cmd_scratch, 1),
    "register_map": (cmd_register_map, 0),
    "phy_reset": (cmd_phy_reset, 1),
    "queue_registers": (cmd_queue_registers, 1),
    "register_holes": (cmd_register_holes, 1),
    "refused_free": (cmd_refused_free, 1),
    "usb_bytes": (cmd_usb_bytes, 1),
    "stage_write": (cmd_stage_write, 2),
    "stage_read": (cmd_stage_read, 2),
    "bus_timeout": (cmd_bus_timeout, 2),
    "trace_set": (cmd_trace_set, 0),
    "trace_command": (cmd_trace_command, 1),
    "trace_buffer": (cmd_trace_buffer, 2),
    "order_free": (cmd_order_free, 2),
    "data_limit": (cmd_data_limit, 1),
    "lossless": (cmd_lossless, 0),
    "inject": (cmd_inject, 1),
    "counters": (cmd_counters, 1),
    "check_mismatch": (cmd_check_mismatch, 1),
    "train_fail": (cmd_train_fail, 1),
    "train_mend": (cmd_train_mend, 0),
    "capsule": (cmd_capsule, 1),
    "raw": (cmd_raw, 2),
    "cut": (cmd_cut, 1),
    "interleave": (cmd_interleave, 1),
    "seg": (cmd_seg, 3),
    "ack": (lambda s, w: cmd_control(s, w, fr.TCP_ACK, "pure ack"), 1),
    "syn": (lambda s, w: cmd_control(s, w, fr.TCP_SYN, "syn"), 1),
    "rst": (lambda s, w: cmd_control(s, w, fr.TCP_RST | fr.TCP_ACK, "rst"), 1),
    "stray": (cmd_stray, 1),
    "udp": (cmd_udp, 1),
    "arp": (cmd_arp, 1),
    "toolong": (cmd_toolong, 1),
    "runt": (cmd_runt, 1),
    "swap": (cmd_swap, 3),
    "move": (cmd_move, 3),
    "dup": (cmd_dup, 2),
    "idle": (cmd_idle, 2),
    "ipg": (cmd_ipg, 2),
    "phase": (cmd_phase, 0),
}


def parse_traffic(text, path="<traffic>"):
    name = os.path.splitext(os.path.basename(path))[0]
    scenario = Scenario(name)
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command = words[0]
        if command not in COMMANDS:
            raise TrafficError(path, number, "unknown command %r" % command)
        handler, minimum = COMMANDS[command]
        if len(words) - 1 < minimum:
            raise TrafficError(path, number, "%s needs at least %d argument(s)" % (command, minimum))
        try:
            handler(scenario, words[1:])
        except (ValueError, KeyError) as error:
            raise TrafficError(path, number, str(error)) from None
    for port in range(NUM_PORTS):
        if scenario.pending_idle[port]:
            raise TrafficError(path, number, "idle at the end of port %d has no frame after it" % port)
        for phase in scenario.phases:
            frames = phase.frames[port]
            if any(f.cut for f in frames[:-1]):
                raise TrafficError(path, number, "a frame cut by a port stop on port %d is no longer "
                                   "the last of its phase" % port)
    return scenario


def load(path):
    with open(path) as handle:
        return parse_traffic(handle.read(), path)
