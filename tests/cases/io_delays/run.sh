#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
script="$root/flow/io_delays.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

check() {
    name=$1
    wanted=$2
    expect=$3
    python3 "$script" "$here/$name" > "$work/out" 2>&1
    status=$?
    if [ "$status" -ne "$wanted" ] || ! grep -qF -- "$expect" "$work/out"; then
        echo "FAIL $name: exit $status, wanted $wanted with '$expect'"
        sed 's/^/    /' "$work/out"
        failures=$((failures + 1))
    else
        echo "pass $name"
    fi
}

# GOOD INPUT
check good.sdf 0 'data pad to I/O cell                              2    0.050    0.050'
check good.sdf 0 'setup/hold at the pad input: none in the SDF'

# BAD INPUTS
check missing_pad.sdf 1 'no delay of class "data pad to I/O cell"'
check missing_enable.sdf 1 'no delay of class "I/O cell output enable to pad"'
check garbled_interconnect.sdf 1 'garbled_interconnect.sdf:19: cannot parse'
check garbled_iopath.sdf 1 'garbled_iopath.sdf:43: cannot parse'
check not_sdf.sdf 1 'not an SDF file'
check no_io_cells.sdf 1 'no IOLOGIC or SIOLOGIC cell'
check empty.sdf 1 'empty file'
check missing.sdf 1 'cannot read'

if [ "$failures" -ne 0 ]; then
    echo "$failures failed"
    exit 1
fi
echo "all passed"
