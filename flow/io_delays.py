#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r'(-?\d+(?:\.\d+)?)'
TRIPLE = rf'\({NUMBER}:{NUMBER}:{NUMBER}\)'
INTERCONNECT = re.compile(rf'^\s*\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)\s*$')
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "(\w+)"\)\s*$')
INSTANCE = re.compile(r'^\s*\(INSTANCE ?(.*)\)\s*$')
IOPATH = re.compile(rf'^\s*\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)\s*$')
SETUPHOLD = re.compile(rf'^\s*\(SETUPHOLD \((?:posedge|negedge) (\w+)\) \(posedge (\w+)\) {TRIPLE} {TRIPLE}\)\s*$')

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


def unescape(name):
    return name.replace('\\', '')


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
        return f'{self.count:6d} {self.low / 1000:8.3f} {self.high / 1000:8.3f}'


def read_sdf(path):
    wires = {key: Range() for key, _ in CLASSES}
    clocks = {}
    paths = {}
    checks = {}
    io_cells = 0
    pads = 0
    pads_with_paths = 0
    cell_type = None
    header = False

    try:
        handle = open(path, encoding='ascii', errors='strict')
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')

    with handle:
        for number, line in enumerate(handle, 1):
            if number == 1:
                header = line.strip() == '(DELAYFILE'
                if not header:
                    fail(f'{path}:1: not an SDF file')

            if '(INTERCONNECT' in line:
                match = INTERCONNECT.match(line)
                if not match:
                    fail(f'{path}:{number}: cannot parse: {line.strip()}')
                source, sink = unescape(match.group(1)), unescape(match.group(2))
                key = classify(source, sink)
                if key:
                    values = [float(v) for v in match.groups()[2:]]
                    wires[key].add(min(values), max(values))
                if key in ('clock_pad', 'pll'):
                    clocks.setdefault(f'  {source} to {sink}', Range()).add(min(values), max(values))
                continue

            match = CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                if cell_type in IO_CELLS:
                    io_cells += 1
                elif cell_type == 'TRELLIS_IO':
                    pads += 1
                continue
            if '(CELLTYPE' in line:
                fail(f'{path}:{number}: cannot parse: {line.strip()}')

            if '(IOPATH' in line:
                match = IOPATH.match(line)
                if not match:
                    fail(f'{path}:{number}: cannot parse: {line.strip()}')
                if cell_type in IO_CELLS:
                    values = [float(v) for v in match.groups()[2:]]
                    name = f'{cell_type} {match.group(1)} to {match.group(2)}'
                    paths.setdefault(name, Range()).add(min(values), max(values))
                elif cell_type == 'TRELLIS_IO':
                    pads_with_paths += 1
                continue

            if '(SETUPHOLD' in line and cell_type in IO_CELLS:
                match = SETUPHOLD.match(line)
                if not match:
                    fail(f'{path}:{number}: cannot parse: {line.strip()}')
                setup = float(match.group(3))
                hold = float(match.group(6))
                checks.setdefault(match.group(1), set()).add((setup, hold))

    if not header:
        fail(f'{path}: empty file')
    if io_cells == 0:
        fail(f'{path}: no IOLOGIC or SIOLOGIC cell')
    for key, title in CLASSES:
        if wires[key].count == 0:
            fail(f'{path}: no delay of class "{title}"')

    return wires, clocks, paths, checks, io_cells, pads, pads_with_paths


def main():
    parser = argparse.ArgumentParser(description='I/O cell delays of a routed nextpnr-ecp5 SDF')
    parser.add_argument('sdf')
    args = parser.parse_args()

    wires, clocks, paths, checks, io_cells, pads, pads_with_paths = read_sdf(args.sdf)

    print(f'{"path":44s} {"count":>6s} {"min ns":>8s} {"max ns":>8s}')
    for key, title in CLASSES:
        print(f'{title:44s} {wires[key].text()}')
    for name in sorted(clocks):
        print(f'{name}  {clocks[name].low / 1000:.3f} to {clocks[name].high / 1000:.3f} ns')
    for name in sorted(paths):
        print(f'{name:44s} {paths[name].text()}')

    print(f'I/O cells {io_cells}, pads {pads}, pads with an IOPATH {pads_with_paths}')
    for port in sorted(checks):
        figures = ', '.join(f'{s / 1000:.3f}/{h / 1000:.3f}' for s, h in sorted(checks[port]))
        print(f'setup/hold at {port}: {figures} ns')
    if 'DI' not in checks and 'PADDI' not in checks:
        print('setup/hold at the pad input: none in the SDF')


if __name__ == '__main__':
    main()
