#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from timing_check import LOG_FMAX, Design, ParseError, plan_clock, slow_corner

RESET_PINS = {"LSR", "RSTA", "RSTB"}
INSTANCE = re.compile(r"u_\w+(\[\d+\])*")
PART = re.compile(r"(?:[^.\[\\]|\\.|\[[^\]]*\])+")


def clock_label(net):
    clock = plan_clock(net)[0]
    if clock:
        return clock
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


# HIERARCHY
# yosys names a cell after a net it connects, and an unnamed net after a chain of the cells it
# passes, so the scope in a cell's name (the name without its last part) may belong to another
# unit. The source line of the cell names its RTL file, and the RTL gives the module of every
# instance, so a cell goes to the instance of its own file that lies nearest to its name. The
# unit is that instance path cut after its depth-th instance (u_*); generate blocks (g_*)
# between two kept instances stay.
def cut(parts, depth):
    kept = 0
    instances = 0
    for i, part in enumerate(parts):
        if INSTANCE.fullmatch(part):
            instances += 1
            kept = i + 1
            if instances == depth:
                break
    return ".".join(parts[:kept]) or "(top)"


def source_file(cell, files):
    for entry in str(cell.get("attributes", {}).get("src", "")).split("|"):
        name = entry.split(":")[0]
        if name in files:
            return name
    return None


def source_line(cell):
    entries = [re.match(r"([^:]+):(\d+)", e) for e in str(cell.get("attributes", {}).get("src", "")).split("|")]
    entries = [e for e in entries if e]
    if not entries:
        return "-"
    best = next((e for e in entries if not Path(e.group(1)).is_absolute()), entries[0])
    return f"{Path(best.group(1)).name}:{best.group(2)}"


def read_modules(lists):
    modules = {}
    instances = defaultdict(dict)
    for listing in lists:
        for line in listing.read_text().split():
            text = Path(line).read_text()
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
            for body in re.split(r"\bendmodule\b", text):
                declared = re.search(r"\bmodule\s+(\w+)", body)
                if not declared:
                    continue
                module = declared.group(1)
                modules[module] = line
                for match in re.finditer(r"\b(u_\w+)\s*(?:\[[^\]]*\]\s*)?\(", body):
                    before = body[:match.start()].rstrip()
                    if before.endswith(")"):
                        depth = 0
                        for i in range(len(before) - 1, -1, -1):
                            depth += {")": 1, "(": -1}.get(before[i], 0)
                            if depth == 0:
                                break
                        before = before[:i].rstrip().rstrip("#").rstrip()
                    kind = re.search(r"(\w+)$", before)
                    if kind:
                        instances[module].setdefault(match.group(1), kind.group(1))
    return modules, instances


class Hierarchy:
    def __init__(self, cells, lists):
        self.cells = cells
        self.files = set()
        self.scope_file = {}
        self.by_file = defaultdict(list)
        if not lists:
            return
        try:
            modules, instances = read_modules(lists)
        except OSError as error:
            raise ParseError(f"RTL file list: {error}")
        self.files = set(modules.values())
        scopes = {tuple(PART.findall(name)[:-1]) for name in cells}
        scopes |= {scope[:i] for scope in scopes for i in range(len(scope))}

        def resolve(top):
            found = {}
            for scope in scopes:
                module = top
                for part in scope:
                    if INSTANCE.fullmatch(part):
                        module = instances.get(module, {}).get(re.sub(r"\[\d+\]", "", part))
                        if module is None:
                            break
                if module in modules:
                    found[scope] = modules[module]
            return found

        # The top is the module under which most scopes of the netlist resolve.
        children = {kind for table in instances.values() for kind in table.values()}
        tops = [m for m in modules if m not in children]
        self.scope_file = max((resolve(top) for top in tops), key=len, default={})
        if len(self.scope_file) <= 1:
            raise ParseError("no module of the RTL file lists holds the instances of the netlist")
        for scope, name in self.scope_file.items():
            self.by_file[name].append(scope)

    def unit(self, cell_name, depth):
        scope = tuple(PART.findall(cell_name)[:-1])
        own = source_file(self.cells[cell_name], self.files)
        if own is None:
            return cut(scope, depth)
        for i in range(len(scope), -1, -1):
            if self.scope_file.get(scope[:i]) == own:
                return cut(scope[:i], depth)

        # Among the instances of the cell's own file, those sharing the longest prefix with its
        # name; several differing only in generate indices are shown with "*" for the index.
        def shared(other):
            n = 0
            while n < min(len(other), len(scope)) and other[n] == scope[n]:
                n += 1
            return n
        candidates = self.by_file.get(own, [])
        if not candidates:
            return cut(scope, depth)
        best = max(shared(c) for c in candidates)
        units = sorted({cut(c, depth) for c in candidates if shared(c) == best})
        if len(units) == 1:
            return units[0]
        merged = {re.sub(r"\[\d+\]", "[*]", u) for u in units}
        if len(merged) == 1:
            return merged.pop()
        group = f"{{{Path(own).stem} x{len(units)}}}"
        return ".".join(scope[:best] + (group,))


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", str(cell.get("attributes", {}).get("NEXTPNR_BEL", "")))
    return (int(match.group(1)), int(match.group(2))) if match else None


def edge(design, node):
    cell_name, _ = design.keys[node]
    pin = design.clock_pin.get(node)
    inverted = str(design.cells[cell_name].get("parameters", {}).get(f"{pin}MUX", "")).strip() == "INV"
    return "negedge" if inverted else "posedge"


# CARRY HALVES
# nextpnr times the upper half of a carry cell, on the odd LUT of a slice, with a shorter carry
# path than the lower half. A netlist read back into nextpnr has lost its carry chains, and the
# SDF written from it gives every half the lower half's delays, 91 ps too much for each upper
# half on a path, so such an SDF is refused.
def check_carry_halves(design):
    delays = {"0": set(), "1": set()}
    for name, cell in design.cells.items():
        if cell["type"] != "TRELLIS_COMB" or str(cell.get("parameters", {}).get("MODE", "")).strip() != "CCU2":
            continue
        half = re.search(r"\.K([01])$", str(cell.get("attributes", {}).get("NEXTPNR_BEL", "")))
        node = design.index.get((name, "FCI"))
        if not half or node is None:
            continue
        delays[half.group(1)].update(d for s, d, _ in design.succ[node] if design.keys[s] == (name, "FCO"))
    if delays["0"] and delays["1"] and max(delays["1"]) >= min(delays["0"]):
        raise ParseError("the SDF gives the upper half of each carry cell the carry delay of the lower half, "
                         "as nextpnr does for a netlist read back in; write the SDF in the run that places")


# WORST PATHS
# One pass per launch clock and edge carries the latest arrival and its predecessor forward in
# topological order. Each capture pin of the same clock is an endpoint with its worst path, and
# the endpoints are ranked by slack, so a wide register shows once per bit.
def endpoints(design, keep, skipped=()):
    clocks = defaultdict(list)
    launches = defaultdict(list)
    for node, (root, delay) in design.launch.items():
        launches[(root, edge(design, node))].append((node, delay))
    captures = defaultdict(list)
    for node, (root, setup) in design.capture.items():
        if design.keys[node][1] not in skipped:
            captures[root].append((node, setup, edge(design, node)))

    for (root, launch_edge), starts in launches.items():
        if root not in captures:
            continue
        label = clock_label(design.domain_name(root))
        mhz = plan_clock(design.domain_name(root))[2]
        arrival = [None] * len(design.keys)
        previous = [-1] * len(design.keys)
        for node, delay in starts:
            arrival[node] = delay
        for node in design.order:
            time = arrival[node]
            if time is None:
                continue
            for sink, delay, _ in design.succ[node]:
                if arrival[sink] is None or time + delay > arrival[sink]:
                    arrival[sink] = time + delay
                    previous[sink] = node

        found = []
        for node, setup, capture_edge in captures[root]:
            if arrival[node] is None:
                continue
            delay = arrival[node] + setup
            required = None
            if mhz:
                required = 1000.0 / mhz if capture_edge == launch_edge else 500.0 / mhz
            slack = required - delay if required is not None else -delay
            found.append((slack, delay, node, setup, required, capture_edge))
        found.sort(key=lambda f: f[0])
        for slack, delay, node, setup, required, capture_edge in found[:keep]:
            trail = [node]
            while previous[trail[-1]] >= 0:
                trail.append(previous[trail[-1]])
            trail.reverse()
            clocks[label].append({
                "net": design.domain_name(root), "mhz": mhz, "slack": slack, "delay": delay,
                "required": required, "setup": setup, "nodes": trail,
                "edges": f"{launch_edge} -> {capture_edge}", "launch": arrival[trail[0]],
            })
        clocks[label].sort(key=lambda p: p["slack"])
        del clocks[label][keep:]
    return clocks


def steps(design, path):
    rows = [("clk-to-q", path["launch"], path["nodes"][0], None)]
    for source, sink in zip(path["nodes"], path["nodes"][1:]):
        delay = max(d for s, d, _ in design.succ[source] if s == sink)
        same_cell = design.keys[source][0] == design.keys[sink][0]
        rows.append(("logic" if same_cell else "routing", delay, source, sink))
    rows.append(("setup", path["setup"], path["nodes"][-1], None))
    return rows


def levels(design, path):
    return sum(1 for kind, *_ in steps(design, path) if kind == "logic")


# REPORT
def place(design, cell_name):
    where = location(design.cells[cell_name])
    return f"({where[0]},{where[1]})" if where else "(-,-)"


def print_path(design, hierarchy, depth, clock, number, count, path):
    slack = f"slack {path['slack']:.3f} ns" if path["required"] is not None else "no target"
    print(f"{clock} path {number} of {count}: {path['delay']:.3f} ns, {slack}, {path['edges']}, "
          f"{levels(design, path)} logic levels")
    start, end = design.keys[path["nodes"][0]][0], design.keys[path["nodes"][-1]][0]
    print(f"  from {hierarchy.unit(start, depth)} to {hierarchy.unit(end, depth)}")
    print(f"  {'type':8} {'delay':>7} {'total':>8}  {'X,Y':16} cell and pin [source line], or net")
    total = 0.0
    for kind, delay, source, sink in steps(design, path):
        total += delay
        cell_name, port = design.keys[source]
        if kind == "clk-to-q":
            where = place(design, cell_name)
            text = f"{cell_name} {design.clock_pin[source]} -> {port} [{source_line(design.cells[cell_name])}]"
        elif kind == "logic":
            where = place(design, cell_name)
            text = f"{cell_name} {port} -> {design.keys[sink][1]} [{source_line(design.cells[cell_name])}]"
        elif kind == "routing":
            sink_cell, sink_port = design.keys[sink]
            where = f"{place(design, cell_name)}->{place(design, sink_cell)}"
            text = f"net {design.net_name(cell_name, port)} to {sink_port}"
        else:
            where = place(design, cell_name)
            text = f"{cell_name} {port} [{source_line(design.cells[cell_name])}]"
        print(f"  {kind:8} {delay:7.3f} {total:8.3f}  {where:16} {text}")
    print()


def print_groups(design, hierarchy, clock, paths, depth):
    pairs = defaultdict(lambda: [0, 0.0])
    roles = defaultdict(lambda: [0, 0, 0])
    for path in paths:
        source = hierarchy.unit(design.keys[path["nodes"][0]][0], depth)
        destination = hierarchy.unit(design.keys[path["nodes"][-1]][0], depth)
        pair = pairs[(source, destination)]
        pair[0] += 1
        pair[1] = max(pair[1], path["delay"])
        roles[source][0] += 1
        roles[destination][1] += 1
        for through in {hierarchy.unit(design.keys[n][0], depth) for n in path["nodes"]}:
            roles[through][2] += 1
    print(f"{clock}: units of the {len(paths)} worst endpoints, slack {paths[0]['slack']:.3f} to "
          f"{paths[-1]['slack']:.3f} ns")
    print(f"  {'paths':>5} {'worst ns':>8}  source unit -> destination unit")
    for (source, destination), (count, worst) in sorted(pairs.items(), key=lambda p: (-p[1][0], -p[1][1])):
        print(f"  {count:5} {worst:8.3f}  {source} -> {destination}")
    print(f"  {'source':>6} {'dest':>6} {'through':>7}  unit")
    for name, (source, destination, through) in sorted(roles.items(), key=lambda r: (-r[1][2], r[0])):
        print(f"  {source:6} {destination:6} {through:7}  {name}")
    print()


# COMPARISON WITH NEXTPNR
# The report's critical path of a clock is its worst path from posedge to posedge, with delays
# in full precision. The log gives Fmax to 0.01 MHz, which is the only figure nextpnr prints for
# a placed design.
def report_paths(path):
    try:
        data = json.loads(path.read_text())
        found = {}
        for entry in data["critical_paths"]:
            source, sink = entry["from"], entry["to"]
            if source != sink or not source.startswith("posedge "):
                continue
            steps_ = entry["path"]
            found[clock_label(source[len("posedge "):])] = (
                sum(float(s["delay"]) for s in steps_),
                (steps_[0]["from"]["cell"], steps_[0]["from"]["port"]),
                (steps_[-1]["to"]["cell"], steps_[-1]["to"]["port"]))
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        raise ParseError(f"{path.name}: unreadable critical paths ({error})")
    if not found:
        raise ParseError(f"{path.name}: no critical path of a clock")
    return found


def log_fmax(path):
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        raise ParseError(f"no log {path} ({error})")
    found = {}
    for line in lines:
        if "Max frequency for clock" not in line:
            continue
        match = LOG_FMAX.match(line)
        if not match:
            raise ParseError(f"{path.name}: unparsed line: {line}")
        found[clock_label(match.group(2))] = float(match.group(3))
    if not found:
        raise ParseError(f"{path.name}: no 'Max frequency' lines")
    return found


def compare(design, clocks, reference, tolerance):
    failures = []
    ours = {}
    for clock, paths in clocks.items():
        same = [p for p in paths if p["edges"] == "posedge -> posedge"]
        if same:
            ours[clock] = max(same, key=lambda p: p["delay"])
    kind, figures = reference
    print(f"worst posedge -> posedge path against nextpnr's {kind}, tolerance {tolerance * 1000:.0f} ps")
    print(f"  {'clock':14} {'nextpnr ns':>10} {'ours ns':>10} {'diff ps':>8} {'allowed':>7}  same ends  result")
    for clock in sorted(set(ours) | set(figures)):
        if clock not in ours or clock not in figures:
            failures.append(f"{clock}: only in {'our paths' if clock in ours else 'nextpnr'}")
            print(f"  {clock:14} {'-':>10} {'-':>10} {'-':>8} {'-':>7}  {'-':9}  FAIL")
            continue
        path = ours[clock]
        if kind == "report":
            theirs, start, end = figures[clock]
            allowed = tolerance
            ends = "yes" if (design.keys[path["nodes"][0]], design.keys[path["nodes"][-1]]) == (start, end) else "no"
        else:
            theirs = 1000.0 / figures[clock]
            # Fmax is printed to 0.01 MHz, which leaves the period uncertain by up to this much.
            allowed = tolerance + theirs * theirs * 0.005 / 1000.0
            ends = "-"
        difference = path["delay"] - theirs
        result = "ok" if abs(difference) <= allowed else "FAIL"
        if result != "ok":
            failures.append(f"{clock}: worst path {path['delay']:.3f} ns, nextpnr {theirs:.3f} ns")
        print(f"  {clock:14} {theirs:10.3f} {path['delay']:10.3f} {difference * 1000:8.1f} "
              f"{allowed * 1000:7.1f}  {ends:9}  {result}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="placed or routed netlist written by nextpnr")
    parser.add_argument("sdf", type=Path, help="SDF written by nextpnr from that netlist")
    parser.add_argument("--paths", type=int, default=10, help="paths printed per clock")
    parser.add_argument("--group", type=int, default=200, help="worst endpoints grouped by unit per clock")
    parser.add_argument("--depth", type=int, default=3, help="instances kept in a unit name")
    parser.add_argument("--rtl", type=Path, action="append",
                        help="RTL file list, whose modules place each cell in the unit of its source line")
    parser.add_argument("--clock", action="append", help="clock to report (all by default)")
    parser.add_argument("--skip-resets", action="store_true",
                        help="leave out endpoints at reset pins (LSR, RSTA, RSTB), for the data paths behind them")
    parser.add_argument("--report", type=Path, help="nextpnr JSON report of the same run to agree with")
    parser.add_argument("--log", type=Path, help="nextpnr log of the same run whose Fmax to agree with")
    parser.add_argument("--tolerance", type=float, default=0.002, help="ns")
    args = parser.parse_args()
    if args.skip_resets and (args.report or args.log):
        parser.error("--skip-resets leaves out paths that nextpnr times, so its paths cannot agree with nextpnr's")

    try:
        design = Design(args.netlist, args.sdf, slow_corner)
        if design.missing:
            raise ParseError(f"{design.missing} arcs of the netlist have no delay in the SDF")
        check_carry_halves(design)
        hierarchy = Hierarchy(design.cells, args.rtl)
        clocks = endpoints(design, max(args.paths, args.group),
                           RESET_PINS if args.skip_resets else ())
        references = []
        if args.report:
            references.append(("report", report_paths(args.report)))
        if args.log:
            references.append(("log Fmax", log_fmax(args.log)))
    except ParseError as error:
        sys.exit(f"worst paths: CANNOT REPORT: {error}")

    wanted = args.clock or sorted(clocks, key=lambda c: clocks[c][0]["slack"])
    missing = [c for c in wanted if c not in clocks]
    if missing:
        sys.exit(f"worst paths: CANNOT REPORT: no register-to-register path of {', '.join(missing)}")

    print(f"delays: {args.sdf.name}, slow corner" + (", endpoints at reset pins left out" if args.skip_resets else ""))
    print(f"  {'clock':14} {'target':>8} {'worst ns':>9} {'Fmax':>8} {'slack ns':>9}  clock net")
    for clock in wanted:
        worst = clocks[clock][0]
        target = f"{worst['mhz']:8.3f}" if worst["mhz"] else f"{'-':>8}"
        slack = f"{worst['slack']:9.3f}" if worst["required"] is not None else f"{'-':>9}"
        same = [p["delay"] for p in clocks[clock] if p["edges"] == "posedge -> posedge"]
        fmax = f"{1000.0 / max(same):8.2f}" if same else f"{'-':>8}"
        print(f"  {clock:14} {target} {worst['delay']:9.3f} {fmax} {slack}  {worst['net']}")
    print()
    for clock in wanted:
        paths = clocks[clock]
        for number, path in enumerate(paths[:args.paths], 1):
            print_path(design, hierarchy, args.depth, clock, number, min(args.paths, len(paths)), path)
        print_groups(design, hierarchy, clock, paths[:args.group], args.depth)

    failures = []
    for reference in references:
        failures += compare(design, clocks, reference, args.tolerance)
    for failure in failures:
        print(f"  FAIL {failure}")
    if references:
        print(f"verdict: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
