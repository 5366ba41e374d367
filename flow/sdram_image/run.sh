#!/bin/bash
# usage: flow/sdram_image/run.sh [OUT_DIR] [SEED ...]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/sdram_image}
[ $# -gt 0 ] && shift
seeds=${*:-1 2}
mkdir -p "$out"

# CONSTRAINTS
# The pins are taken from the image's own constraint file, so they cannot drift from it:
# a LOCATE and an IOBUF line for each of 172 ports (oscillator, button, two LEDs and
# 3 x 56 SDRAM pins). The full image has about 75,000 cells around this logic, so the
# oscillator is constrained a third faster than its 25 MHz, which puts the SDRAM clock at
# 190.5 MHz and the core clock at 66.7 MHz through the PLLs.
grep -E '^(LOCATE COMP|IOBUF PORT) "(clk25|rst_btn_n|led\[[01]\]|sd[0-2]_[a-z_]+(\[[0-9]+\])?)"' \
  constraints/nvt_top.lpf > "$out/sdram_image.lpf"
lines=$(wc -l < "$out/sdram_image.lpf")
if [ "$lines" -ne 344 ]; then
  echo "FAIL: $lines constraint lines taken from constraints/nvt_top.lpf, 344 expected"
  exit 1
fi
echo 'FREQUENCY PORT "clk25" 33.333 MHZ;' >> "$out/sdram_image.lpf"
aim=190

# SYNTHESIS
yosys -q -l "$out/yosys.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_slang --empty-blackboxes flow/ecp5_blackboxes.sv \
    rtl/common/nvt_pkg.sv rtl/staging/stg_pkg.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/cdc_reset_handshake.sv rtl/common/async_fifo.sv \
    rtl/staging/stg_port.sv rtl/staging/stg_arbiter.sv rtl/staging/stg_seq.sv rtl/staging/sdram_ctrl.sv \
    rtl/staging/stg_phase.sv rtl/staging/stg_train.sv rtl/staging/stg_sdram_side.sv rtl/wrap/fpga/sram_dc.sv rtl/wrap/fpga/io_cells.sv rtl/wrap/fpga/plls.sv \
    rtl/wrap/fpga/reset_buf.sv rtl/wrap/fpga/staging_mem.sv flow/sdram_image/sdram_image.sv --top sdram_image; \
  synth_ecp5 -top sdram_image -nowidelut -json $out/sdram_image.json; \
  tee -o $out/utilization.txt stat"

# PLACE AND ROUTE, seeds side by side
for seed in $seeds; do
  ( set +e
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router2 --threads 1 \
      --json "$out/sdram_image.json" --lpf "$out/sdram_image.lpf" --seed "$seed" \
      --write "$out/routed_s$seed.json" --sdf "$out/routed_s$seed.sdf" \
      --report "$out/report_s$seed.json" -l "$out/pnr_s$seed.log" > /dev/null 2>&1
    echo $? > "$out/rc_s$seed" ) &
done
wait

# RESULTS
# nextpnr ends with an error whenever a clock misses its constraint, so its return code
# does not tell a finished run from a broken one. A run counts once the log has the routed
# critical paths and the normal end. The last Fmax lines are the routed ones.
status=0
for seed in $seeds; do
  log=$out/pnr_s$seed.log
  if ! grep -q "Critical path report for clock" "$log" || ! grep -q "Program finished normally" "$log"; then
    echo "FAIL: seed $seed, nextpnr returned $(cat "$out/rc_s$seed") without a routed timing report, see $log"
    status=1
    continue
  fi
  echo "seed $seed"
  grep "Max frequency for clock" "$log" | tail -n 2 | sed -e 's/^Info: //' -e 's/^ERROR: //' -e 's/^/  /'
  awk '/Critical path report for clock .*sdram_clk/ { keep = 1; text = "" }
       keep { text = text $0 "\n" }
       keep && /^Info: [0-9.]+ ns logic/ { keep = 0; last = text }
       END { printf "%s", last }' "$log" > "$out/critical_s$seed.txt"
  fmax=$(grep "Max frequency for clock.*sdram_clk" "$log" | tail -n 1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
  if [ ! -s "$out/critical_s$seed.txt" ] || [ -z "$fmax" ]; then
    echo "FAIL: seed $seed, no routed figure or critical path of the SDRAM clock in $log"
    status=1
  elif awk -v f="$fmax" -v a=$aim 'BEGIN { exit !(f < a) }'; then
    echo "FAIL: seed $seed, SDRAM clock at $fmax MHz, below the image's aim of $aim MHz"
    status=1
  fi
done
exit $status
