#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
script="$root/flow/io_delays.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

. "$here/../expect.sh"

check() {
    expect_output "$1" "$2" "$3" python3 "$script" "$here/$1"
}

# GOOD INPUT
check good.sdf 0 'data pad to I/O cell                              2    0.050    0.050'
check good.sdf 0 'setup/hold at the pad input: none in the SDF'

# BAD INPUTS
check missing_pad.sdf 1 'no delay of class "data pad to I/O cell"'
check missing_enable.sdf 1 'no delay of class "I/O cell output enable to pad"'
check garbled_interconnect.sdf 1 'garbled_interconnect.sdf:19: unparsed line'
check garbled_iopath.sdf 1 'garbled_iopath.sdf:43: unparsed line'
check not_sdf.sdf 1 'not_sdf.sdf:1: unparsed line'
check no_io_cells.sdf 1 'no IOLOGIC or SIOLOGIC cell'
check empty.sdf 1 'empty.sdf: no timescale'
check missing.sdf 1 'no SDF'

if [ "$failures" -ne 0 ]; then
    echo "$failures failed"
    exit 1
fi
echo "all passed"
