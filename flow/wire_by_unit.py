#!/usr/bin/env python3
"""Half-perimeter wire length of a placed or routed nextpnr netlist, summed by driving unit."""
import argparse
import collections
import json
import re

GLOBAL_FANOUT = 2000


def unit_of(cell):
    parts = cell.lstrip("\\").split(".")
    if parts[0].startswith("g_lane"):
        return parts[0]
    if parts[0] in ("u_ring", "u_staging") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("--top", type=int, default=30, help="rows to print")
    parser.add_argument("--by-net", action="store_true",
                        help="group by net name with indices and bit numbers folded, not by unit")
    args = parser.parse_args()

    module = next(iter(json.load(open(args.netlist))["modules"].values()))

    # CELL LOCATIONS
    location = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            location[name] = (int(match.group(1)), int(match.group(2)))
    if not location:
        raise SystemExit("no placed cells in " + args.netlist)

    # NET NAME OF EVERY BIT
    # The shortest name of a bit, with numbers folded to N, so that the 64 copies
    # of a per-queue vector or the 32 pairs of a generate loop sum together.
    bit_name = {}
    for name, net in module["netnames"].items():
        folded = re.sub(r"\d+", "N", name.lstrip("\\"))
        for bit in net["bits"]:
            if isinstance(bit, str):
                continue
            if bit not in bit_name or len(folded) < len(bit_name[bit]):
                bit_name[bit] = folded

    # DRIVERS AND SINKS OF EVERY BIT
    driver = {}
    sinks = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if output:
                    driver[bit] = name
                else:
                    sinks[bit].append(name)

    # SUMS BY UNIT
    # Nets of more than 2,000 sinks are the global networks and are left out.
    length = collections.Counter()
    nets = collections.Counter()
    total = 0
    for bit, users in sinks.items():
        source = driver.get(bit)
        if source not in location or len(users) > GLOBAL_FANOUT:
            continue
        points = [location[source]] + [location[user] for user in users if user in location]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        total += span
        source_unit = unit_of(source)
        sink_unit = collections.Counter(unit_of(user) for user in users).most_common(1)[0][0]
        key = source_unit if sink_unit == source_unit else f"{source_unit} -> {sink_unit}"
        if args.by_net:
            key = bit_name.get(bit, "?")
        length[key] += span
        nets[key] += 1

    print(f"total half-perimeter {total} tiles")
    for key, value in length.most_common(args.top):
        print(f"{value:8d} {100 * value / total:5.1f} % {nets[key]:6d} nets  {key}")


if __name__ == "__main__":
    main()
