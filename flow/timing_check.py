#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# CLOCKS
# Clock and reset plan, section Clocks. nextpnr names a clock after its net, with "$glbnet$"
# in front when it runs on a global buffer and "$TRELLIS_IO_IN" behind when it comes from a pin.
CLOCKS = [
    # net name pattern, plan clock, group, MHz
    (r"rgmii_rxc\[(\d)\]", "rx_clk[{0}]", "rx", 125.0),
    (r"tx_clk|u_pll_core\.clk_tx", "tx_clk", "tx", 125.0),
    (r"core_clk|u_pll_core\.clk_core", "core_clk", "core", 50.0),
    (r"(?:sdram_clk_out|u_pll_sdram\.clk_sdram_out)\[(\d)\]", "sdram_clk_out[{0}]", "sdram_out", 142.857),
    (r"sdram_clk_out|u_pll_sdram\.clk_sdram_out", "sdram_clk_out", "sdram_out", 142.857),
    (r"sdram_clk|u_pll_sdram\.clk_sdram", "sdram_clk", "sdram", 142.857),
    (r"usb_clk", "usb_clk", "usb", 60.0),
    (r"clk25", "clk_ref", "ref", 25.0),
]
TARGETS = ["rx_clk[0]", "rx_clk[1]", "rx_clk[2]", "rx_clk[3]", "tx_clk", "core_clk",
           "sdram_clk", "usb_clk", "clk_ref"]

# CROSSING BOUNDS
# Clock and reset plan, section Crossings: rows of its table and the bound on the routed
# delay, keyed by source group, destination group and synchronizer. "pll" is a PLL lock
# output and "pin" an input pin, neither of which has a clock.
BOUNDS = {
    ("rx", "core", "gray"): ("1", 8.0),
    ("core", "rx", "gray"): ("2", 8.0),
    ("rx", "core", "two-flop"): ("3 5 6 7 28", 20.0),
    ("rx", "core", "toggle"): ("4", 20.0),
    ("core", "sdram", "gray"): ("10", 7.0),
    ("sdram", "core", "gray"): ("10", 7.0),
    ("core", "sdram", "two-flop"): ("28", 7.0),
    ("sdram", "core", "two-flop"): ("11 18 28", 20.0),
    ("sdram", "core", "toggle"): ("19", 20.0),
    ("usb", "core", "gray"): ("12", 16.7),
    ("core", "usb", "gray"): ("12", 16.7),
    ("core", "usb", "two-flop"): ("28", 16.7),
    ("usb", "core", "two-flop"): ("13 28", 20.0),
    ("core", "rx", "two-flop"): ("28", 8.0),
    ("pll", "core", "two-flop"): ("14", 20.0),
    ("core", "ref", "toggle"): ("15", 40.0),
    ("core", "tx", "two-flop"): ("22", 8.0),
}
# Reset rows, keyed by source group and destination group: the row and the synchronizers
# that the plan names for the pair. A reset crossing must land in a stage of one of them,
# matched at the end of its instance path, or, for a row without a synchronizer, in a flop
# of the source file named instead.
RESET_ROWS = {
    ("pin", "ref"): [("16", "synchronizer", r"u_button")],
    ("ref", "core"): [("23", "synchronizer", r"u_core_rst|u_core_por|u_monitor\.u_por")],
    ("pll", "core"): [("23", "synchronizer", r"u_core_rst")],
    ("ref", "tx"): [("24", "synchronizer", r"u_tx_rst")],
    ("pll", "tx"): [("24", "synchronizer", r"u_tx_rst")],
    ("core", "tx"): [("24", "synchronizer", r"u_tx_rst")],
    ("ref", "sdram"): [("21", "synchronizer", r"u_sdram_por_sync"), ("25", "synchronizer", r"u_sdram_rst")],
    ("pll", "sdram"): [("25", "synchronizer", r"u_sdram_rst")],
    ("core", "sdram"): [("25", "synchronizer", r"u_sdram_rst")],
    ("ref", "usb"): [("26", "synchronizer", r"u_usb_rst")],
    ("core", "usb"): [("26", "synchronizer", r"u_usb_rst")],
    ("core", "rx"): [("8", "synchronizer", r"u_rx_rst"), ("3", "synchronizer", r"u_wr_side_rst"),
                     ("27", "synchronizer", r"u_event_rst")],
    ("rx", "core"): [("3", "synchronizer", r"u_rd_hold")],
    ("ref", "rx"): [("9", "source", "rtl/top/clock_monitor.sv")],
}
RELATED = {("sdram", "sdram_out"): "17"}

# SYNCHRONIZER FIRST STAGES
# The first flop of every sync_bit drives its internal net "meta", which no other name
# aliases after flattening. Pointer synchronizers and the toggle synchronizer's inner
# sync_bit are told apart by their instance names in async_fifo, mac_frame_fifo and pulse_sync.
SYNC_STAGES = [
    (re.compile(r"(.+\.u_(?:wr_ptr|rd_ptr|publish)_sync)\.meta(?:\[\d+\])?"), "gray"),
    (re.compile(r"(.+\.u_sync)\.meta(?:\[\d+\])?"), "toggle"),
    (re.compile(r"(.+)\.meta(?:\[\d+\])?"), "two-flop"),
]

# The first stage of a synchronizer is the sync_bit flop that drives its net "meta".
FIRST_STAGE = SYNC_STAGES[-1][0]

STAGE_PARAMETERS = ("REGSET", "SRMODE", "CLKMUX", "LSRMUX")  # alike in every stage

UNTIMED_SOURCES = {"pll"}  # nextpnr gives a PLL lock output no timing
FALLBACK = "delays: report net timings + cell table, conservative"
CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "CLK0", "CLK1", "CLK2", "CLK3"}
WIRING_CELLS = {"TRELLIS_RAMW"}
FREQUENCY_TOLERANCE = 1e-3


class ParseError(Exception):
    pass


def plan_clock(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    for pattern, clock, group, mhz in CLOCKS:
        match = re.fullmatch(pattern, name)
        if match:
            return clock.format(*match.groups()), group, mhz
    return None, None, None


# LOG AND REPORT
LOG_FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+|inf) MHz "
                      r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
LOG_RELATED = re.compile(r"^(Info|Warning|ERROR): Max frequency for +(\S+ \S+) +-> +(\S+ \S+) *: "
                         r"(-?[0-9.]+|inf) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
LOG_HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
LOG_HOLD_PATH = re.compile(r"^(Warning|ERROR): Hold/min time violation for (clock|path) (.+):$")


def read_log(path):
    if not path.exists():
        raise ParseError(f"no log {path}")
    lines = path.read_text(errors="replace").splitlines()

    # The last "Routing complete." starts the post-route analysis; nothing before it counts.
    done = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not done:
        raise ParseError(f"{path.name}: routing did not finish (no 'Routing complete.')")
    tail = lines[done[-1] + 1:]
    if not any(line.strip() == "Info: Program finished normally." for line in tail):
        raise ParseError(f"{path.name}: log ends before 'Program finished normally.'")

    fmax = {}
    related = []
    hold_count = None
    hold_paths = []
    for line in tail:
        if "Max frequency for" in line:
            match = LOG_FMAX.match(line)
            if match:
                fmax[match.group(2)] = (float(match.group(3)), float(match.group(5)), match.group(1))
                continue
            match = LOG_RELATED.match(line)
            if match:
                related.append((match.group(2), match.group(3), match.group(4), match.group(5)))
                continue
            raise ParseError(f"{path.name}: unparsed line: {line}")
        if "Hold/min time violation" in line:
            match = LOG_HOLD_COUNT.match(line)
            if match:
                if hold_count is not None:
                    raise ParseError(f"{path.name}: two hold violation counts after routing")
                hold_count = int(match.group(1))
                continue
            match = LOG_HOLD_PATH.match(line)
            if match:
                hold_paths.append(match.group(3))
                continue
            raise ParseError(f"{path.name}: unparsed line: {line}")
    if not fmax:
        raise ParseError(f"{path.name}: no post-route 'Max frequency' lines")

    # nextpnr prints the count, then at most ten paths, and only when the count is not zero.
    if hold_count is None and hold_paths:
        raise ParseError(f"{path.name}: hold violation paths without their count")
    if hold_count is not None and len(hold_paths) != min(hold_count, 10):
        raise ParseError(f"{path.name}: {hold_count} hold violations counted, {len(hold_paths)} shown")
    return fmax, related, hold_count or 0, hold_paths


class Report:
    def __init__(self, path):
        if not path.exists():
            raise ParseError(f"no report {path}")
        try:
            with path.open() as report:
                data = json.load(report)
            self.fmax = {net: (float(f["achieved"]), float(f["constraint"])) for net, f in data["fmax"].items()}
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            raise ParseError(f"{path.name}: unreadable report ({error})")

        # DETAILED NET TIMINGS
        # nextpnr lists, for every timing endpoint and every pair of launch and capture clock,
        # the arrival time [min, max] of its worst path from the launch: clock-to-out, routing
        # and logic, but no setup. The launch clock of an entry is not given, so only the
        # largest arrival at each pin and the number of entries are kept.
        self.name = path.name
        self.arrivals = None
        self.nets = None
        timings = data.pop("detailed_net_timings", None)
        del data
        if timings is None:
            return
        self.arrivals = {}
        self.nets = []
        try:
            for net in timings:
                sinks = []
                for endpoint in net["endpoints"]:
                    pin = (endpoint["cell"], endpoint["port"])
                    worst, count = self.arrivals.get(pin, (0.0, 0))
                    self.arrivals[pin] = (max(worst, float(endpoint["delay"][1])), count + 1)
                    sinks.append(pin)
                self.nets.append(((net["driver"], net["port"]), sinks))
        except (KeyError, TypeError, IndexError, ValueError) as error:
            raise ParseError(f"{path.name}: unreadable detailed_net_timings ({error})")


def check_clocks(log_fmax, report_fmax, targets, failures):
    rows = []
    for net in sorted(set(log_fmax) | set(report_fmax)):
        if net not in report_fmax or net not in log_fmax:
            failures.append(f"clock {net} is in only one of the log and the report")
            continue
        achieved, constraint, _ = log_fmax[net]
        if abs(achieved - report_fmax[net][0]) > 0.01 or abs(constraint - report_fmax[net][1]) > 0.01:
            failures.append(f"clock {net}: log and report disagree")
    seen = {}
    for net, (achieved, constraint, _) in log_fmax.items():
        clock, _, mhz = plan_clock(net)
        if clock is None:
            failures.append(f"clock {net} is not a clock of the plan")
            rows.append((net, None, achieved, constraint, "not in the plan"))
            continue
        seen[clock] = net
        if abs(constraint - mhz) > FREQUENCY_TOLERANCE * mhz:
            result = f"constrained at {constraint:.3f}"
            failures.append(f"{clock}: nextpnr constraint {constraint:.3f} MHz, plan {mhz:.3f} MHz")
        elif achieved < mhz:
            result = "MISSED"
            failures.append(f"{clock}: {achieved:.2f} MHz against {mhz:.3f} MHz")
        else:
            result = "met"
        rows.append((clock, mhz, achieved, constraint, result))
    for clock in targets:
        if clock not in seen:
            failures.append(f"{clock}: absent from the post-route timing summary")
            rows.append((clock, None, None, None, "ABSENT"))
    return sorted(rows, key=lambda r: (TARGETS.index(r[0]) if r[0] in TARGETS else len(TARGETS), r[0]))


# ROUTED NETLIST AND SDF
SDF_TRIPLE = r"\((-?[0-9.]*:-?[0-9.]*:-?[0-9.]*)\)"
SDF_INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + SDF_TRIPLE + r" " + SDF_TRIPLE + r"\)$")
SDF_IOPATH = re.compile(r"^\(IOPATH (?:\((?:posedge|negedge) (\S+)\)|(\S+)) (\S+) "
                        + SDF_TRIPLE + r" " + SDF_TRIPLE + r"\)$")
SDF_SETUPHOLD = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                           + SDF_TRIPLE + r" " + SDF_TRIPLE + r"\)$")
SDF_CELLTYPE = re.compile(r'^\(CELLTYPE "(.*)"\)$')
SDF_FRAME = re.compile(r'^(\(DELAYFILE|\(SDFVERSION .*\)|\(DESIGN .*\)|\(VENDOR .*\)|\(PROGRAM .*\)|'
                       r'\(DIVIDER /\)|\(CELL|\(CELLTYPE ".*"\)|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)+)$')


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    match = re.fullmatch(r"(.*[^\\])/([^/]+)", text)
    if not match:
        raise ParseError(f"SDF pin without a cell: {text}")
    return unescape(match.group(1)), unescape(match.group(2))


def sdf_value(triple, scale, corner=max):
    values = [float(v) for v in triple.split(":") if v]
    if not values:
        raise ParseError("SDF delay without a value")
    return corner(values) * scale


# The crossing check takes the largest of an SDF triple. nextpnr times the last (maximum) value,
# which some routed arcs into LSR have below their minimum, so the path report takes that one.
def slow_corner(values):
    return values[-1]


# types and holds, where given, collect each instance's cell type and its hold checks.
def read_sdf(path, corner=max, types=None, holds=None):
    if not path.exists():
        raise ParseError(f"no SDF {path}")
    interconnect = {}
    arcs = defaultdict(list)        # cell -> (input, output, ns)
    checks = defaultdict(list)      # cell -> (data port, clock port, setup ns)
    instances = set()
    scale = None
    cell = None
    cell_type = None
    depth = 0
    with path.open(errors="replace") as sdf:
        for number, raw in enumerate(sdf, 1):
            line = raw.strip()
            if not line:
                continue
            plain = re.sub(r"\\.", "", line)
            depth += plain.count("(") - plain.count(")")
            if line.startswith("(TIMESCALE"):
                units = {"(TIMESCALE 1ps)": 1e-3, "(TIMESCALE 1ns)": 1.0}
                if line not in units:
                    raise ParseError(f"{path.name}:{number}: timescale {line}")
                scale = units[line]
                continue
            match = SDF_CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                continue
            if line.startswith("(INSTANCE"):
                cell = unescape(line[len("(INSTANCE"):-1].strip())
                instances.add(cell)
                if types is not None:
                    types[cell] = cell_type
                continue
            match = SDF_INTERCONNECT.match(line)
            if match:
                interconnect[(split_pin(match.group(1)), split_pin(match.group(2)))] = max(
                    sdf_value(match.group(3), scale, corner), sdf_value(match.group(4), scale, corner))
                continue
            match = SDF_IOPATH.match(line)
            if match:
                source = unescape(match.group(1) or match.group(2))
                arcs[cell].append((source, unescape(match.group(3)),
                                   max(sdf_value(match.group(4), scale, corner),
                                       sdf_value(match.group(5), scale, corner))))
                continue
            match = SDF_SETUPHOLD.match(line)
            if match:
                checks[cell].append((unescape(match.group(1)), unescape(match.group(2)),
                                     sdf_value(match.group(3), scale, corner)))
                if holds is not None:
                    holds[cell].append((unescape(match.group(1)), unescape(match.group(2)),
                                        sdf_value(match.group(4), scale, corner)))
                continue
            if not SDF_FRAME.match(line):
                raise ParseError(f"{path.name}:{number}: unparsed line: {line[:120]}")
    if scale is None:
        raise ParseError(f"{path.name}: no timescale")
    if depth != 0:
        raise ParseError(f"{path.name}: unbalanced parentheses, the file is cut short")
    return instances, interconnect, arcs, checks


def read_netlist(path):
    if not path.exists():
        raise ParseError(f"no routed netlist {path}")
    try:
        modules = json.loads(path.read_text())["modules"]
    except (ValueError, KeyError) as error:
        raise ParseError(f"{path.name}: unreadable netlist ({error})")
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(tops) != 1:
        raise ParseError(f"{path.name}: {len(tops)} top modules")
    top = tops[0]
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return top["cells"], names


# CELL TABLE
# Without an SDF the timing arcs of each cell come from this table, keyed by cell type and the
# parameters that change its arcs. A pin name ending in "*" stands for a bus. Each value is the
# largest in ns that the SDF files of the test designs give (nextpnr-ecp5 0.11.1, LFE5UM-85F,
# speed grade 8). Generated, with the list below it, by
#   sh tests/cases/timing/run.sh build/timing_cases
#   python3 flow/timing_check.py --cell-table build/timing_cases/good build/timing_cases/cells
# and run.sh fails when a design it routes needs a pin, an arc or a delay the table lacks.
# ROUTING_ALLOWANCE is the largest amount by which a routed arc's minimum delay exceeds its
# maximum in those SDF files.
MODE_PARAMETERS = {
    "TRELLIS_COMB": ("MODE",),
    "IOLOGIC": ("MODE",),
    "SIOLOGIC": ("MODE",),
    "DP16KD": ("DATA_WIDTH_A", "DATA_WIDTH_B", "REGMODE_A", "REGMODE_B"),
}
ROUTING_ALLOWANCE = 0.018
CELL_TABLE = {
    "DCCA": {
        "pins": "CE CLKI CLKO",
        "arcs": [
            ("CLKI", "CLKO", 0.000),
        ],
        "setup": [],
    },
    "DP16KD DATA_WIDTH_A=18 DATA_WIDTH_B=18 REGMODE_A=NOREG REGMODE_B=NOREG": {
        "pins": "ADA* ADB* CEB CLKA CLKB DIA* DOA* DOB* WEA",
        "arcs": [
            ("CLKA", "DOA*", 4.099), ("CLKB", "DOB*", 4.263),
        ],
        "setup": [
            ("ADA*", "CLKA", 0.202), ("ADB*", "CLKB", 0.174), ("CEB", "CLKB", 0.256),
            ("DIA*", "CLKA", 0.179), ("WEA", "CLKA", 0.129),
        ],
    },
    "DP16KD DATA_WIDTH_A=36 DATA_WIDTH_B=36 REGMODE_A=NOREG REGMODE_B=NOREG": {
        "pins": "ADA* ADB* CEB CLKA CLKB DIA* DIB* DOA* DOB*",
        "arcs": [
            ("CLKB", "DOA*", 4.099), ("CLKB", "DOB*", 4.263),
        ],
        "setup": [
            ("ADA*", "CLKA", 0.202), ("ADB*", "CLKB", 0.174), ("CEB", "CLKB", 0.256),
            ("DIA*", "CLKA", 0.179), ("DIB*", "CLKA", 0.129),
        ],
    },
    "DP16KD DATA_WIDTH_A=4 DATA_WIDTH_B=4 REGMODE_A=NOREG REGMODE_B=NOREG": {
        "pins": "ADA* ADB* CEB CLKA CLKB DIA* DOA* DOB* WEA",
        "arcs": [
            ("CLKA", "DOA*", 4.099), ("CLKB", "DOB*", 4.263),
        ],
        "setup": [
            ("ADA*", "CLKA", 0.202), ("ADB*", "CLKB", 0.174), ("CEB", "CLKB", 0.256),
            ("DIA*", "CLKA", 0.179), ("WEA", "CLKA", 0.129),
        ],
    },
    "DP16KD DATA_WIDTH_A=9 DATA_WIDTH_B=9 REGMODE_A=NOREG REGMODE_B=NOREG": {
        "pins": "ADA* ADB* CEB CLKA CLKB DIA* DOA* DOB* WEA",
        "arcs": [
            ("CLKA", "DOA*", 4.099), ("CLKB", "DOB*", 4.263),
        ],
        "setup": [
            ("ADA*", "CLKA", 0.202), ("ADB*", "CLKB", 0.174), ("CEB", "CLKB", 0.256),
            ("DIA*", "CLKA", 0.179), ("WEA", "CLKA", 0.129),
        ],
    },
    "EHXPLLL": {
        "pins": "CLKFB CLKI CLKOP CLKOS ENCLKOP ENCLKOS ENCLKOS* LOCK PHASEDIR PHASELOADREG PHASESEL* PHASESTEP PLLWAKESYNC RST STDBY",
        "arcs": [],
        "setup": [],
    },
    "IOLOGIC MODE=IDDRX1_ODDRX1": {
        "pins": "CLK IOLDO LSR PADDI RXDATA* TXDATA*",
        "arcs": [
            ("CLK", "RXDATA*", 0.500),
        ],
        "setup": [
            ("LSR", "CLK", 0.100), ("TXDATA*", "CLK", 0.100),
        ],
    },
    "IOLOGIC MODE=IREG_OREG": {
        "pins": "CE CLK INFF IOLDO IOLTO LSR PADDI TSDATA* TXDATA*",
        "arcs": [
            ("CLK", "INFF", 0.500),
        ],
        "setup": [
            ("CE", "CLK", 0.100), ("LSR", "CLK", 0.100), ("TSDATA*", "CLK", 0.100),
            ("TXDATA*", "CLK", 0.100),
        ],
    },
    "SIOLOGIC MODE=IDDRX1_ODDRX1": {
        "pins": "CLK IOLDO LSR TXDATA*",
        "arcs": [],
        "setup": [
            ("LSR", "CLK", 0.100), ("TXDATA*", "CLK", 0.100),
        ],
    },
    "SIOLOGIC MODE=IREG_OREG": {
        "pins": "CE CLK INFF IOLDO IOLTO LSR PADDI TSDATA* TXDATA*",
        "arcs": [
            ("CLK", "INFF", 0.500),
        ],
        "setup": [
            ("CE", "CLK", 0.100), ("LSR", "CLK", 0.100), ("TSDATA*", "CLK", 0.100),
            ("TXDATA*", "CLK", 0.100),
        ],
    },
    "TRELLIS_COMB MODE=": {
        "pins": "A B C D F",
        "arcs": [
            ("A", "F", 0.180), ("B", "F", 0.180), ("C", "F", 0.180), ("D", "F", 0.180),
        ],
        "setup": [],
    },
    "TRELLIS_COMB MODE=CCU2": {
        "pins": "A B F FCI FCO",
        "arcs": [
            ("A", "F", 0.180), ("A", "FCO", 0.355), ("B", "F", 0.180), ("B", "FCO", 0.355),
            ("FCI", "F", 0.328), ("FCI", "FCO", 0.056),
        ],
        "setup": [],
    },
    "TRELLIS_COMB MODE=DPRAM": {
        "pins": "A B C D F WAD* WCK WD WRE",
        "arcs": [
            ("A", "F", 0.180), ("B", "F", 0.180), ("C", "F", 0.180), ("D", "F", 0.180),
        ],
        "setup": [
            ("WAD*", "WCK", 0.000), ("WD", "WCK", 0.000), ("WRE", "WCK", 0.266),
        ],
    },
    "TRELLIS_COMB MODE=RAMW_BLOCK": {
        "pins": "",
        "arcs": [],
        "setup": [],
    },
    "TRELLIS_FF": {
        "pins": "CE CLK DI LSR M Q",
        "arcs": [
            ("CLK", "Q", 0.395),
        ],
        "setup": [
            ("CE", "CLK", 0.000), ("DI", "CLK", 0.000), ("LSR", "CLK", 0.287), ("M", "CLK", 0.000),
        ],
    },
    "TRELLIS_IO": {
        "pins": "B I IOLDO IOLTO O",
        "arcs": [],
        "setup": [],
    },
    "TRELLIS_RAMW": {
        "pins": "A* B* C* D* WADO* WDO*",
        "arcs": [
            ("A0", "WADO3", 0.000), ("A1", "WDO1", 0.000), ("B0", "WADO1", 0.000),
            ("B1", "WDO3", 0.000), ("C0", "WADO2", 0.000), ("C1", "WDO0", 0.000),
            ("D0", "WADO0", 0.000), ("D1", "WDO2", 0.000),
        ],
        "setup": [],
    },
}


def cell_kind(cell):
    params = cell.get("parameters", {})
    kind = [cell["type"]]
    for name in MODE_PARAMETERS.get(cell["type"], ()):
        value = str(params.get(name, "")).strip()
        if re.fullmatch(r"[01]{32}", value):
            value = str(int(value, 2))
        kind.append(f"{name}={value}")
    return " ".join(kind)


def pin_class(port):
    return re.sub(r"\d+$", "*", port)


def connected_ports(cell):
    return [port for port, bits in cell["connections"].items() if any(isinstance(b, int) for b in bits)]


def routing_allowance(path):
    worst = 0.0
    scale = 1e-3
    with path.open() as sdf:
        for line in sdf:
            line = line.strip()
            if line == "(TIMESCALE 1ns)":
                scale = 1.0
            match = SDF_INTERCONNECT.match(line)
            if match:
                for triple in match.group(3, 4):
                    values = [float(v) for v in triple.split(":") if v]
                    worst = max(worst, (values[0] - values[-1]) * scale)
    return round(worst, 3)


def derive_cell_table(folders):
    table = {}
    allowance = 0.0
    for folder in folders:
        cells, _ = read_netlist(folder / "routed_s1.json")
        _, _, arcs, checks = read_sdf(folder / "routed_s1.sdf")
        allowance = max(allowance, routing_allowance(folder / "routed_s1.sdf"))
        for cell_name, cell in cells.items():
            entry = table.setdefault(cell_kind(cell), {"pins": set(), "arcs": {}, "setup": {}})
            entry["pins"].update(pin_class(port) for port in connected_ports(cell))

            # Clock-to-out arcs and setup checks are kept per bus; other arcs pin by pin, since
            # the write-port wiring of distributed RAM pairs its pins one to one.
            for source, sink, delay in arcs.get(cell_name, []):
                key = (source, pin_class(sink)) if source in CLOCK_PORTS else (source, sink)
                entry["arcs"][key] = max(entry["arcs"].get(key, delay), delay)
            for data, clock, setup in checks.get(cell_name, []):
                key = (pin_class(data), clock)
                entry["setup"][key] = max(entry["setup"].get(key, setup), setup)
    return allowance, {kind: {"pins": " ".join(sorted(entry["pins"])),
                              "arcs": sorted((a, b, round(d, 3)) for (a, b), d in entry["arcs"].items()),
                              "setup": sorted((a, b, round(d, 3)) for (a, b), d in entry["setup"].items())}
                       for kind, entry in table.items()}


def format_cell_table(allowance, table):
    lines = [f"ROUTING_ALLOWANCE = {allowance:.3f}", "CELL_TABLE = {"]
    for kind in sorted(table):
        entry = table[kind]
        lines.append(f'    "{kind}": {{')
        lines.append(f'        "pins": "{entry["pins"]}",')
        for field in ("arcs", "setup"):
            items = [f'("{a}", "{b}", {d:.3f})' for a, b, d in entry[field]]
            if not items:
                lines.append(f'        "{field}": [],')
                continue
            lines.append(f'        "{field}": [')
            line = "           "
            for item in items:
                if len(line) + len(item) + 2 > 100:
                    lines.append(line.rstrip())
                    line = "           "
                line += f" {item},"
            lines.append(line)
            lines.append("        ],")
        lines.append("    },")
    lines.append("}")
    return "\n".join(lines)


def table_covers(table, derived):
    gaps = []
    for kind, entry in sorted(derived.items()):
        known = table.get(kind)
        if known is None:
            gaps.append(f"{kind}: not in the table")
            continue
        pins = set(entry["pins"].split()) - set(known["pins"].split())
        if pins:
            gaps.append(f"{kind}: pins {' '.join(sorted(pins))} not in the table")
        for field in ("arcs", "setup"):
            values = {(a, b): d for a, b, d in known[field]}
            for a, b, d in entry[field]:
                if (a, b) not in values:
                    gaps.append(f"{kind}: {field} {a} {b} not in the table")
                elif values[(a, b)] < d:
                    gaps.append(f"{kind}: {field} {a} {b} {d:.3f} ns above the table's {values[(a, b)]:.3f} ns")
    return gaps


def table_timing(cells):
    arcs = defaultdict(list)
    checks = defaultdict(list)
    for cell_name, cell in cells.items():
        kind = cell_kind(cell)
        entry = CELL_TABLE.get(kind)
        if entry is None:
            raise ParseError(f"cell {cell_name} is a {kind}, which the cell table does not have")
        ports = connected_ports(cell)
        known = set(entry["pins"].split())
        unknown = [port for port in ports if pin_class(port) not in known]
        if unknown:
            raise ParseError(f"pin {unknown[0]} of {kind} cell {cell_name} is not in the cell table")
        members = defaultdict(list)
        for port in ports:
            members[pin_class(port)].append(port)
            if pin_class(port) != port:
                members[port].append(port)
        for source, sink, delay in entry["arcs"]:
            if source in members:
                arcs[cell_name].extend((source, port, delay) for port in members.get(sink, []))
        for data, clock, setup in entry["setup"]:
            if clock in members:
                checks[cell_name].extend((port, clock, setup) for port in members.get(data, []))
    return set(cells), None, arcs, checks


class Design:
    def __init__(self, netlist, sdf=None, corner=max):
        self.cells, self.names = read_netlist(netlist)
        self.fallback = sdf is None
        if self.fallback:
            instances, interconnect, arcs, checks = table_timing(self.cells)
        else:
            instances, interconnect, arcs, checks = read_sdf(sdf, corner)

        # CONNECTIVITY
        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, port)
                    elif direction == "input":
                        self.sinks[bit].append((cell_name, port))
        unknown = sorted(instances - set(self.cells) - {""})
        if unknown:
            raise ParseError(f"SDF names {len(unknown)} cells the netlist does not have "
                             f"(for example {unknown[0]}): the two files are from different runs")
        absent = sorted(set(self.cells) - instances)
        if absent:
            raise ParseError(f"SDF lacks {len(absent)} cells of the netlist (for example {absent[0]})")

        # CLOCK TREE
        # Nets on the clock pins of timing checks and clock-to-out arcs, traced back through
        # clock buffers to their roots.
        self.root = {}
        clock_pins = [(c, clock) for c, entries in checks.items() for _, clock, _ in entries]
        clock_pins += [(c, source) for c, entries in arcs.items() for source, _, _ in entries
                       if source in CLOCK_PORTS and self.cells.get(c, {}).get("type") not in CLOCK_BUFFERS]
        for cell_name, pin in clock_pins:
            bit = self.bit(cell_name, pin)
            if bit is not None:
                self.clock_root(bit)

        # TIMING GRAPH
        self.index = {}
        self.keys = []
        self.succ = []
        self.pred = []
        self.launch = {}       # node -> (clock root bit, clock-to-out ns)
        self.capture = {}      # node -> (clock root bit, setup ns)
        self.clock_pin = {}    # launch or capture node -> clock port of its cell
        self.async_source = {} # node -> group
        self.missing = 0
        for cell_name, entries in arcs.items():
            if not cell_name:
                continue
            cell_type = self.cells[cell_name]["type"]

            # A buffer on a clock net is part of the clock tree, traced above. One on any
            # other net, such as a reset carried on a global network, is an arc like any other.
            if cell_type in CLOCK_BUFFERS and any(self.bit(cell_name, sink) in self.root for _, sink, _ in entries):
                continue
            for source, sink, delay in entries:
                bit = self.bit(cell_name, source)
                if bit is not None and bit in self.root:
                    self.launch[self.node(cell_name, sink)] = (self.root[bit], delay)
                    self.clock_pin[self.node(cell_name, sink)] = source
                else:
                    self.edge(self.node(cell_name, source), self.node(cell_name, sink), delay,
                              cell_type not in WIRING_CELLS)
        for cell_name, entries in checks.items():
            for data, clock, setup in entries:
                bit = self.bit(cell_name, clock)
                if bit is None or bit not in self.root:
                    continue
                node = self.node(cell_name, data)
                if node not in self.capture or self.capture[node][1] < setup:
                    self.capture[node] = (self.root[bit], setup)
                    self.clock_pin[node] = clock
        clock_nets = set(self.root) | set(self.root.values())
        for bit, (cell_name, port) in self.driver.items():
            if bit in clock_nets:
                continue
            cell_type = self.cells[cell_name]["type"]
            if cell_type == "TRELLIS_IO" and port == "O":
                self.async_source[self.node(cell_name, port)] = "pin"
            elif cell_type == "EHXPLLL" and port == "LOCK":
                self.async_source[self.node(cell_name, port)] = "pll"
            for sink in self.sinks.get(bit, []):
                if interconnect is None:
                    self.edge(self.node(cell_name, port), self.node(*sink), 0.0, False)
                    continue
                delay = interconnect.get(((cell_name, port), sink))
                if delay is None:
                    if not self.names.get(bit, "").startswith("$PACKER_"):
                        self.missing += 1
                    continue
                self.edge(self.node(cell_name, port), self.node(*sink), delay, False)
        self.order = self.topological_order()
        self.position = {node: i for i, node in enumerate(self.order)}
        self.stages = {}

    def bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_root(self, bit):
        trail = []
        while bit not in self.root:
            trail.append(bit)
            source = self.driver.get(bit)
            if source is None or self.cells[source[0]]["type"] not in CLOCK_BUFFERS:
                break
            upstream = self.bit(source[0], "CLKI")
            if upstream is None or upstream in trail:
                break
            bit = upstream
        root = self.root.get(bit, bit)
        for visited in trail:
            self.root[visited] = root
        return root

    def node(self, cell_name, port):
        key = (cell_name, port)
        if key not in self.index:
            self.index[key] = len(self.keys)
            self.keys.append(key)
            self.succ.append([])
            self.pred.append([])
        return self.index[key]

    def edge(self, source, sink, delay, logic):
        self.succ[source].append((sink, delay, logic))
        self.pred[sink].append((source, delay, logic))

    def topological_order(self):
        count = [len(p) for p in self.pred]
        ready = deque(n for n, c in enumerate(count) if c == 0)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            for sink, _, _ in self.succ[node]:
                count[sink] -= 1
                if count[sink] == 0:
                    ready.append(sink)
        if len(order) != len(self.keys):
            stuck = [self.keys[n] for n, c in enumerate(count) if c > 0][:3]
            raise ParseError(f"combinational loop through {stuck}")
        return order

    def net_name(self, cell_name, port):
        bit = self.bit(cell_name, port)
        return self.names.get(bit, f"{cell_name}.{port}") if bit is not None else f"{cell_name}.{port}"

    # RESET SYNCHRONIZERS
    # A later stage takes its data straight from an earlier one and shares its clock, its
    # reset net and its reset value, so it cannot change when the reset is released.
    def synchronizer(self, cell_name, visiting=()):
        if cell_name in self.stages:
            return self.stages[cell_name]
        cell = self.cells[cell_name]
        found = None
        if cell["type"] == "TRELLIS_FF":
            match = FIRST_STAGE.fullmatch(self.net_name(cell_name, "Q"))
            if match:
                found = match.group(1)
            data = [self.bit(cell_name, port) for port in ("DI", "M") if self.bit(cell_name, port) is not None]
            earlier = {self.driver.get(bit) for bit in data}
            if found is None and len(earlier) == 1:
                driver = earlier.pop()
                if (driver is not None and driver[1] == "Q" and driver[0] not in visiting
                        and self.cells[driver[0]]["type"] == "TRELLIS_FF"
                        and all(self.bit(driver[0], port) == self.bit(cell_name, port) for port in ("CLK", "LSR"))
                        and all(self.cells[driver[0]].get("parameters", {}).get(parameter)
                                == cell.get("parameters", {}).get(parameter) for parameter in STAGE_PARAMETERS)):
                    found = self.synchronizer(driver[0], visiting + (cell_name,))
        self.stages[cell_name] = found
        return found

    def domain_name(self, domain):
        if isinstance(domain, str):
            return domain
        return self.names.get(domain, f"net {domain}")

    # CROSSINGS
    # Every capture pin reached from a launch of another clock, or from a pin or PLL lock
    # without a clock, is a crossing. The worst path of each is rebuilt from delays.
    def crossings(self):
        domains = {}
        reach = [0] * len(self.keys)
        for node, (root, _) in self.launch.items():
            reach[node] |= 1 << domains.setdefault(root, len(domains))
        for node, group in self.async_source.items():
            reach[node] |= 1 << domains.setdefault(group, len(domains))
        for node in self.order:
            if reach[node]:
                for sink, _, _ in self.succ[node]:
                    reach[sink] |= reach[node]
        names = {bit: domain for domain, bit in domains.items()}

        found = []
        for node, (root, setup) in self.capture.items():
            foreign = reach[node] & ~(1 << domains[root]) if root in domains else reach[node]
            for bit in range(len(domains)):
                if foreign >> bit & 1:
                    crossing = self.worst_path(node, bit, names[bit], reach, setup, root)
                    crossing["launches"] = [names[b] for b in range(len(domains)) if reach[node] >> b & 1]
                    found.append(crossing)
        return found

    # REPORT DELAYS
    # Without an SDF the delay of a crossing is the largest arrival that the report gives at
    # its capture pin, from any launch clock, plus the largest setup of the cell table. The
    # arrival holds the launch clock's insertion delay when that clock has no global buffer.
    # Some routed arcs into LSR have a minimum delay above their maximum, which nextpnr times
    # and the SDF check does not, so ROUTING_ALLOWANCE is added for each arc on the longest
    # path.
    def match_report(self, report):
        for (driver, port), sinks in report.nets:
            if driver not in self.cells:
                raise ParseError(f"{report.name} names cell {driver} that the netlist does not have: "
                                 f"the two files are from different runs")
            bit = self.bit(driver, port)
            for cell_name, sink_port in sinks:
                if cell_name not in self.cells or bit is None or self.bit(cell_name, sink_port) != bit:
                    raise ParseError(f"{report.name} connects {driver}.{port} to {cell_name}.{sink_port}, "
                                     f"the netlist does not: the two files are from different runs")

    def report_delay(self, crossing, report):
        cell_name, port = self.keys[crossing["end"]]
        if crossing["source"] in UNTIMED_SOURCES:
            return None, "nextpnr does not time paths from a PLL lock output, so its report bounds none"
        timed = [d for d in crossing["launches"] if d not in UNTIMED_SOURCES]
        worst, entries = report.arrivals.get((cell_name, port), (None, 0))
        if worst is None:
            return None, f"{report.name} has no arrival at {cell_name}.{port}"
        if entries < len(timed):
            return None, (f"{report.name} has {entries} arrivals at {cell_name}.{port}, "
                          f"but {len(timed)} launch clocks reach it")
        # nextpnr keeps delays in single precision, so the arrival is rounded up to the whole
        # picosecond of the SDF, past a rounding error of up to 0.01 ps.
        arrival = math.ceil(worst * 1000 - 0.01) / 1000
        return arrival + crossing["hops"] * ROUTING_ALLOWANCE + self.capture[crossing["end"]][1], None

    def worst_path(self, end, bit, source_domain, reach, setup, root):
        cone = set()
        stack = [end]
        while stack:
            node = stack.pop()
            if node in cone:
                continue
            cone.add(node)
            for source, _, _ in self.pred[node]:
                if reach[source] >> bit & 1:
                    stack.append(source)
        best = {}
        for node in sorted(cone, key=self.position.get):
            start = None
            if node in self.launch and self.launch[node][0] == source_domain:
                start = (self.launch[node][1], None, 0, 0, 0)
            elif self.async_source.get(node) == source_domain:
                start = (0.0, None, 0, 0, 0)
            candidates = [start] if start else []
            for source, delay, logic in self.pred[node]:
                if source in best:
                    arrival, _, levels, deepest, hops = best[source]
                    candidates.append((arrival + delay, source, levels + logic, deepest + logic, hops + (not logic)))
            if candidates:
                worst = max(candidates, key=lambda c: c[0])
                best[node] = (worst[0], worst[1], worst[2], max(c[3] for c in candidates),
                              max(c[4] for c in candidates))
        arrival, _, levels, deepest, hops = best[end]
        node = end
        while best[node][1] is not None:
            node = best[node][1]
        return {
            "start": node, "end": end, "source": source_domain, "destination": root,
            "delay": arrival + setup, "levels": levels, "deepest": deepest, "hops": hops,
        }


def domain_group(design, domain):
    if domain in ("pin", "pll"):
        return domain, domain
    clock, group, _ = plan_clock(design.domain_name(domain))
    return clock or design.domain_name(domain), group


def classify(design, crossing):
    cell_name, port = design.keys[crossing["end"]]
    cell = design.cells[cell_name]
    cell_type = cell["type"]
    params = {k: str(v).strip() for k, v in cell.get("parameters", {}).items()}
    source_clock, source_group = domain_group(design, crossing["source"])
    destination_clock, destination_group = domain_group(design, crossing["destination"])
    start_cell, start_port = design.keys[crossing["start"]]
    row = {
        "source": design.net_name(start_cell, start_port),
        "from": source_clock, "to": destination_clock,
        "delay": crossing["delay"], "levels": crossing["deepest"], "problems": [],
    }
    if cell_type == "TRELLIS_FF":
        row["destination"] = design.net_name(cell_name, "Q")
    else:
        row["destination"] = f"{cell_name}.{port}"
    where = re.match(r"([^|:]+):(\d+)", str(cell.get("attributes", {}).get("src", "")))
    row["where"] = f"{where.group(1)}:{where.group(2)}" if where else "no source line"

    # ASYNCHRONOUS RESETS
    # The assertion needs no timing, but the release must reach a synchronizer that the
    # plan names for the pair of clocks, and nothing else.
    reset = ((port == "LSR" and cell_type in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
              and params.get("SRMODE") == "ASYNC")
             or (port in ("RSTA", "RSTB") and cell_type == "DP16KD" and params.get("RESETMODE") == "ASYNC"))
    if reset:
        row.update(kind="reset", rows="-", bound=None)
        synchronizer = design.synchronizer(cell_name) if cell_type == "TRELLIS_FF" else None
        if synchronizer:
            row["destination"] = synchronizer
        entries = RESET_ROWS.get((source_group, destination_group))
        if entries is None:
            row["problems"].append(f"reset crossing {source_clock} -> {destination_clock} is not in the plan")
            return row
        for rows, kind, name in entries:
            if ((kind == "synchronizer" and synchronizer and re.fullmatch(rf"(?:.+\.)?(?:{name})", synchronizer))
                    or (kind == "source" and cell_type == "TRELLIS_FF" and where and where.group(1) == name)):
                row["rows"] = rows
                return row
        landing = f"synchronizer {synchronizer}" if synchronizer else (
            "a flop that is not a synchronizer stage" if cell_type == "TRELLIS_FF" else f"a {cell_type} port")
        planned = ", ".join(sorted({rows for rows, _, _ in entries}, key=int))
        row["problems"].append(f"reset lands in {landing}, which none of the reset rows of {source_clock} -> "
                               f"{destination_clock} ({planned}) names")
        return row

    if (source_group, destination_group) in RELATED:
        row.update(kind="related", rows=RELATED[(source_group, destination_group)], bound=None)
        return row

    # SYNCHRONIZERS
    kind = None
    if cell_type == "TRELLIS_FF" and port in ("M", "DI"):
        for pattern, name in SYNC_STAGES:
            if pattern.fullmatch(row["destination"]):
                kind = name
                break

    # A renamed pointer synchronizer must not fall back to the looser two-flop bound, so a
    # source register named as a Gray pointer makes the crossing one as well.
    if kind == "two-flop" and "gray" in row["source"].lower():
        kind = "gray"
    if kind is None:
        row.update(kind="none", rows="-", bound=None)
        row["problems"].append("lands in a flop that is not the first stage of a synchronizer")
        return row
    rows, bound = BOUNDS.get((source_group, destination_group, kind), ("-", None))
    row.update(kind=kind, rows=rows, bound=bound)
    if bound is None:
        row["problems"].append(f"{kind} crossing {source_clock} -> {destination_clock} is not in the plan")
    if crossing["deepest"] > 0:
        row["problems"].append(f"logic between the clocks (depth {crossing['deepest']})")
    if kind == "gray" and source_group in ("pin", "pll"):
        row["problems"].append("pointer bit without a source flop")
    if bound is not None and crossing["delay"] is None:
        row["problems"].append(f"no routed delay to hold against the bound of {bound:g} ns: "
                               f"{crossing['unbounded']}")
    elif bound is not None and crossing["delay"] > bound:
        row["problems"].append(f"{crossing['delay']:.2f} ns over the bound of {bound:g} ns")
    return row


def worst_first(delay):
    return float("inf") if delay is None else delay


def group_rows(rows):
    groups = {}
    for row in rows:
        base = re.sub(r"\[\d+\]$", "", row["destination"])
        key = (row["kind"], row["from"], row["to"], base)
        group = groups.setdefault(key, dict(row, destination=base, bits=0, problems=[]))
        group["bits"] += 1
        if worst_first(row["delay"]) >= worst_first(group["delay"]):
            group["delay"] = row["delay"]
            group["source"] = row["source"]
        group["levels"] = max(group["levels"], row["levels"])
        group["problems"].extend(p for p in row["problems"] if p not in group["problems"])
    order = {"gray": 0, "two-flop": 1, "toggle": 2, "related": 3, "reset": 4, "none": 5}
    return sorted(groups.values(), key=lambda g: (order[g["kind"]], g["from"], g["to"], g["destination"]))


def check_crossings(netlist, sdf, report, failures):
    if sdf.exists():
        design = Design(netlist, sdf)
        basis = f"delays: {sdf.name}"
    elif report.arrivals is not None:
        design = Design(netlist)
        design.match_report(report)
        basis = FALLBACK
    else:
        raise ParseError(f"no SDF {sdf} and {report.name} has no detailed_net_timings")
    if design.missing:
        raise ParseError(f"{design.missing} routed arcs of the netlist have no delay in the SDF")
    roots = []
    for root in sorted({design.domain_name(r) for r in set(design.root.values())}):
        clock = plan_clock(root)[0]
        roots.append(f"{root} ({clock or 'not in the plan'})")
        if clock is None:
            failures.append(f"clock net {root} is not a clock of the plan")
    crossings = design.crossings()
    if design.fallback:
        for crossing in crossings:
            crossing["delay"], crossing["unbounded"] = design.report_delay(crossing, report)
    rows = [classify(design, c) for c in crossings]
    for row in rows:
        for problem in row["problems"]:
            failures.append(f"crossing {row['from']} -> {row['to']} into {row['destination']} "
                            f"({row['where']}): {problem}; worst source {row['source']}"
                            + (f" ({FALLBACK})" if design.fallback else ""))
    return basis, roots, group_rows(rows)


# REPORT
def print_seed(seed, clocks, hold, related, crossings):
    print(f"seed {seed}")
    print(f"  {'clock':14} {'target':>8} {'Fmax':>8} {'nextpnr':>8}  result")
    for clock, mhz, achieved, constraint, result in clocks:
        target = f"{mhz:8.3f}" if mhz else f"{'-':>8}"
        fmax = f"{achieved:8.2f}" if achieved else f"{'-':>8}"
        limit = f"{constraint:8.3f}" if constraint else f"{'-':>8}"
        print(f"  {clock:14} {target} {fmax} {limit}  {result}")
    for source, sink, fmax, verdict in related:
        print(f"  related {source} -> {sink}: {fmax} MHz, {verdict}")
    print(f"  hold: {hold}")
    if crossings is None:
        return
    basis, roots, rows = crossings
    print(f"  {basis}")
    print(f"  clock roots: {', '.join(roots)}")
    print(f"  {'row':8} {'from':10} {'to':10} {'synchronizer':12} {'bits':>4} {'ns':>6} {'bound':>6} "
          f"{'logic':>5}  result  destination (worst source)")
    for row in rows:
        bound = f"{row['bound']:6.1f}" if row["bound"] else f"{'-':>6}"
        if row["kind"] == "related":
            result = "exempt"
        else:
            result = "FAIL" if row["problems"] else "ok"
        delay = f"{row['delay']:6.2f}" if row["delay"] is not None else f"{'-':>6}"
        print(f"  {row['rows']:8} {row['from']:10} {row['to']:10} {row['kind']:12} {row['bits']:4} "
              f"{delay} {bound} {row['levels']:5}  {result:6}  {row['destination']} "
              f"({row['source']})")


def main():
    if sys.argv[1:2] == ["--cell-table"]:
        try:
            print(format_cell_table(*derive_cell_table([Path(folder) for folder in sys.argv[2:]])))
        except ParseError as error:
            sys.exit(f"cell table: {error}")
        return

    parser = argparse.ArgumentParser(epilog="timing_check.py --cell-table FOLDER... prints the cell table "
                                            "derived from routed_s1.json and routed_s1.sdf of each folder")
    parser.add_argument("folder", type=Path)
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--committed", help="seed whose routed netlist is kept (first seed by default)")
    parser.add_argument("--clocks", help="comma-separated plan clocks that must be timed")
    parser.add_argument("--release", action="store_true",
                        help="judge by the release rule: the committed seed and one other of four clean")
    args = parser.parse_args()
    committed = args.committed or args.seeds[0]
    if committed not in args.seeds:
        parser.error(f"committed seed {committed} is not among the seeds")
    targets = args.clocks.split(",") if args.clocks else TARGETS

    clean = {}
    broken = []
    for seed in args.seeds:
        failures = []
        log = args.folder / f"pnr_s{seed}.log"
        try:
            rc_file = args.folder / f"rc_s{seed}"
            if not rc_file.exists():
                raise ParseError(f"no exit status {rc_file}")
            rc = rc_file.read_text().strip()
            log_fmax, related, hold_count, hold_paths = read_log(log)
            report = Report(args.folder / f"report_s{seed}.json")
            clocks = check_clocks(log_fmax, report.fmax, targets, failures)
            for source, sink, fmax, verdict in related:
                if verdict != "PASS":
                    failures.append(f"related clocks {source} -> {sink}: {fmax} MHz")
            if rc != "0":
                failures.append(f"nextpnr exit status {rc}")
            if hold_count:
                failures.append(f"{hold_count} hold violations, worst: {'; '.join(hold_paths[:3])}")
            hold = f"{hold_count} violations in the post-route analysis (log complete to 'Program finished normally.')"
        except ParseError as error:
            print(f"seed {seed}: CANNOT CHECK: {error}")
            broken.append(seed)
            continue

        # The committed seed must have its crossings checked; the others are checked when their
        # netlist is kept with an SDF or a report with detailed net timings.
        netlist = args.folder / f"routed_s{seed}.json"
        sdf = args.folder / f"routed_s{seed}.sdf"
        crossings = None
        if seed == committed or (netlist.exists() and (sdf.exists() or report.arrivals is not None)):
            try:
                crossings = check_crossings(netlist, sdf, report, failures)
            except ParseError as error:
                failures.append(f"crossings cannot be checked: {error}")
        del report
        print_seed(seed, clocks, hold, related, crossings)
        if crossings is None and seed != committed:
            print("  crossings: not checked, no routed netlist kept with an SDF or detailed net timings")
        for failure in failures:
            print(f"  FAIL {failure}")
        clean[seed] = not failures
        print()

    others = [s for s in args.seeds if s != committed and clean.get(s)]
    rule = (clean.get(committed, False) and len(others) >= 1 and not broken and len(args.seeds) >= 4)
    print(f"release rule (committed seed {committed} and one other, four seeds reported): "
          f"{'met' if rule else 'not met'}")
    if args.release:
        ok = rule
    else:
        ok = not broken and all(clean.get(s) for s in args.seeds)
    print(f"verdict: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
