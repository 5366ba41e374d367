#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_check import ParseError, read_sdf  # noqa: E402

IO_CELLS = ('IOLOGIC', 'SIOLOGIC')

# Every class must be found at least once, or the SDF is not the one the budgets read
CLASSES = [
    ('pad', 'data pad to I/O cell'),
    ('clock_pad', 'clock pad to its DCCA'),
    ('pll', 'PLL output to its DCCA'),
    ('global', 'DCCA and global network to I/O cell clock'),
    ('out', 'I/O cell to pad'),
    ('enable', 'I/O cell output enable to pad'),
]


def fail(message):
    print(f'io_delays: {message}', file=sys.stderr)
    sys.exit(1)


def classify(source, sink):
    if sink.endswith('$IOL/PADDI'):
        return 'pad'
    if source.startswith('$gbuf$') and sink.endswith('$IOL/CLK'):
        return 'global'
    if sink.startswith('$gbuf$') and sink.endswith('/CLKI'):
        if source.endswith('$tr_io/O'):
            return 'clock_pad'
        if source.endswith('/CLKOP') or source.endswith('/CLKOS'):
            return 'pll'
    if source.endswith('$IOL/IOLDO'):
        return 'out'
    if source.endswith('$IOL/IOLTO'):
        return 'enable'
    return None


class Range:
    def __init__(self):
        self.count = 0
        self.low = None
        self.high = None

    def add(self, low, high):
        self.count += 1
        self.low = low if self.low is None else min(self.low, low)
        self.high = high if self.high is None else max(self.high, high)

    def text(self):
        return f'{self.count:6d} {self.low:8.3f} {self.high:8.3f}'


# The SDF is read by the routed timing check's reader, which fails on any line it does not
# know. Delays are those of the slow corner, in ns.
def io_delays(path):
    types = {}
    holds = defaultdict(list)
    try:
        _, interconnect, arcs, checks = read_sdf(Path(path), types=types, holds=holds)
    except ParseError as error:
        fail(str(error))

    wires = {key: Range() for key, _ in CLASSES}
    clocks = {}
    for (source, sink), delay in interconnect.items():
        source, sink = '/'.join(source), '/'.join(sink)
        key = classify(source, sink)
        if key:
            wires[key].add(delay, delay)
        if key in ('clock_pad', 'pll'):
            clocks.setdefault(f'  {source} to {sink}', Range()).add(delay, delay)

    paths = {}
    setup_hold = {}
    io_cells = [cell for cell, cell_type in types.items() if cell_type in IO_CELLS]
    pads = [cell for cell, cell_type in types.items() if cell_type == 'TRELLIS_IO']
    for cell in io_cells:
        for source, sink, delay in arcs.get(cell, []):
            paths.setdefault(f'{types[cell]} {source} to {sink}', Range()).add(delay, delay)
        for (data, _, setup), (_, _, hold) in zip(checks.get(cell, []), holds.get(cell, [])):
            setup_hold.setdefault(data, set()).add((setup, hold))
    pads_with_paths = sum(1 for cell in pads if arcs.get(cell))

    if not io_cells:
        fail(f'{path}: no IOLOGIC or SIOLOGIC cell')
    for key, title in CLASSES:
        if wires[key].count == 0:
            fail(f'{path}: no delay of class "{title}"')

    return wires, clocks, paths, setup_hold, len(io_cells), len(pads), pads_with_paths


def main():
    parser = argparse.ArgumentParser(description='I/O cell delays of a routed nextpnr-ecp5 SDF')
    parser.add_argument('sdf')
    args = parser.parse_args()

    wires, clocks, paths, checks, io_cells, pads, pads_with_paths = io_delays(args.sdf)

    print(f'{"path":44s} {"count":>6s} {"min ns":>8s} {"max ns":>8s}')
    for key, title in CLASSES:
        print(f'{title:44s} {wires[key].text()}')
    for name in sorted(clocks):
        print(f'{name}  {clocks[name].low:.3f} to {clocks[name].high:.3f} ns')
    for name in sorted(paths):
        print(f'{name:44s} {paths[name].text()}')

    print(f'I/O cells {io_cells}, pads {pads}, pads with an IOPATH {pads_with_paths}')
    for port in sorted(checks):
        figures = ', '.join(f'{s:.3f}/{h:.3f}' for s, h in sorted(checks[port]))
        print(f'setup/hold at {port}: {figures} ns')
    if 'DI' not in checks and 'PADDI' not in checks:
        print('setup/hold at the pad input: none in the SDF')


if __name__ == '__main__':
    main()
