#!/usr/bin/env bash
# Builds and runs the host-side testbench. Extra arguments go to the simulation (+flip=NAME, +checklist=FILE, +verilator+seed+N).
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${HOST_TB_BUILD:-$root/build/hosttest/host_unit_tb}
mkdir -p "$build"
cd "$root"

# HOST_TB_FILES replaces the file list, to run the testbench on a copy of the design with a planted fault
files=${HOST_TB_FILES:-rtl/host/tb/files.f}

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-INITIALDLY --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module host_unit_tb -Irtl/host/tb -Mdir "$build" -o host_unit_tb \
  -f "$files" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/host_unit_tb" +verilator+rand+reset+2 "$@" | tee "$build/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"
