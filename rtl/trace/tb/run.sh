#!/usr/bin/env bash
# Builds and runs the trace unit testbench on one memory view (asic or fpga, default asic).
# "run.sh planted" runs it instead on copies of the unit with known faults, each of which must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TRACE_TB_BUILD:-$root/build/trace/tb}
mode=${1:-asic}

compile() {
  local dir=$1 view=$2 unit=$3
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1" --top-module trace_unit_tb -Mdir "$dir" -o trace_unit_tb \
    "$root/rtl/trace/trace_pkg.sv" "$root/rtl/wrap/$view/sram_dp.sv" "$unit" \
    "$root/rtl/trace/tb/trace_unit_tb.sv" > "$dir/build.log" 2>&1 \
    || { tail -30 "$dir/build.log"; echo "build failed"; return 1; }
}

# PLANTED FAULTS
# Each line is a name, a pattern of trace_unit.sv and its replacement.
faults=(
  "pre_depth_off_by_one|write_pointer + 1'b1 == pre_depth|write_pointer == pre_depth"
  "field_stage_swapped|by_32  = offset\[3\]|by_32  = offset[2]"
  "post_count_short|if (post_left == '0) state <= TRACE_DONE|if (post_left == 10'd1) state <= TRACE_DONE"
  "capture_reads_ram|rb_req \&\& !rb_we \&\& buffer_access \&\& !capturing|rb_req \&\& !rb_we \&\& buffer_access"
)

if [ "$mode" = planted ]; then
  missed=0
  for fault in "${faults[@]}"; do
    IFS='|' read -r name pattern replacement <<< "$fault"
    dir=$build/planted_$name
    mkdir -p "$dir"
    sed "s/$pattern/$replacement/" "$root/rtl/trace/trace_unit.sv" > "$dir/trace_unit.sv"
    if cmp -s "$root/rtl/trace/trace_unit.sv" "$dir/trace_unit.sv"; then
      echo "MISSED  $name: pattern not found, fault not planted"; missed=1; continue
    fi
    compile "$dir/obj" asic "$dir/trace_unit.sv" || { echo "MISSED  $name: does not build"; missed=1; continue; }
    if "$dir/obj/trace_unit_tb" > "$dir/run.log" 2>&1; then
      echo "MISSED  $name: testbench passed"; missed=1
    else
      echo "caught  $name: $(grep -m1 -E '^ERROR|^%Error' "$dir/run.log")"
    fi
  done
  exit $missed
fi

compile "$build/$mode" "$mode" "$root/rtl/trace/trace_unit.sv"
shift || true
"$build/$mode/trace_unit_tb" "$@" | tee "$build/$mode.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/$mode.log"
