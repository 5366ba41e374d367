#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
check="$root/flow/timing_check.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
cd "$root" || exit 1

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool is missing"; exit 1; }
done

# ROUTED DESIGNS
# Synthesized as the full image is and routed with its nextpnr options on seed 1.
route() {
    name=$1; top=$2; lpf=$3; shift 3
    mkdir -p "$work/$name"
    yosys -q -l "$work/$name/synth.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
        read_slang --empty-blackboxes $* --top $top; synth_ecp5 -top $top -nowidelut -json $work/$name/$top.json" \
        > /dev/null 2>&1
    timeout 300 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/$name/$top.json" --lpf "$here/$lpf" \
        --placer static --router router2 --threads 1 --seed 1 --write "$work/$name/routed_s1.json" \
        --sdf "$work/$name/routed_s1.sdf" --report "$work/$name/report_s1.json" \
        -l "$work/$name/pnr_s1.log" > /dev/null 2>&1
    echo $? > "$work/$name/rc_s1"
}

PAIR="flow/ecp5_blackboxes.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv
      rtl/top/clock_monitor.sv rtl/wrap/fpga/sram_dc.sv rtl/wrap/fpga/io_cells.sv rtl/wrap/fpga/plls.sv
      tests/cases/timing/tmg_pair.sv"
route good tmg_pair tmg_pair.lpf $PAIR &
route stray tmg_pair tmg_pair.lpf $PAIR -G UNSYNCHRONIZED=1 &
wait
route hold tmg_hold tmg_hold.lpf tests/cases/timing/lut4_blackbox.sv tests/cases/timing/tmg_hold.sv

# CASES
# Each case names the exit status and one line of the check's output that it must give.
expect() {
    name=$1; wanted=$2; message=$3; shift 3
    python3 "$check" "$work/$name" "$@" > "$work/$name.out" 2>&1
    status=$?
    if [ "$status" -ne "$wanted" ] || ! grep -qF -- "$message" "$work/$name.out"; then
        echo "FAIL $name: exit $status, wanted $wanted with '$message'"
        sed 's/^/    /' "$work/$name.out"
        failures=$((failures + 1))
    else
        echo "pass $name"
    fi
}

variant() {
    rm -rf "${work:?}/$1"
    cp -r "$work/good" "$work/$1"
}

PAIR_CLOCKS="rx_clk[0],rx_clk[1],core_clk,clk_ref"

expect good 0 "verdict: PASS" 1 --clocks "$PAIR_CLOCKS"
expect good 0 "1        rx_clk[0]  core_clk   gray" 1 --clocks "$PAIR_CLOCKS"
expect stray 1 "into g_stray.u_gated.meta (rtl/common/sync_bit.sv:14): logic between the clocks (depth 1)" \
    1 --clocks "$PAIR_CLOCKS"

# The stray flops mix both ports (two crossings) and copy one (a third).
stray=$(grep -c "(tests/cases/timing/tmg_pair.sv:[0-9]*): lands in a flop that is not the first stage" "$work/stray.out")
if [ "$stray" -ne 3 ]; then
    echo "FAIL stray: $stray crossings into plain flops, wanted 3"
    failures=$((failures + 1))
else
    echo "pass stray plain flops"
fi
expect hold 1 "FAIL 1 hold violations" 1 --clocks clk_ref

# HAND-MADE LOGS AND REPORTS
# Copies of the good run, each broken in one way.
variant no_routing
sed -i '/^Info: Routing complete\./,$d' "$work/no_routing/pnr_s1.log"
expect no_routing 1 "routing did not finish" 1 --clocks "$PAIR_CLOCKS"

variant truncated
sed -i '/^Info: Critical path report for clock/,$d' "$work/truncated/pnr_s1.log"
expect truncated 1 "log ends before 'Program finished normally.'" 1 --clocks "$PAIR_CLOCKS"

variant hold_lines
cat > "$work/hold.txt" << 'EOF'

Info: 2 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':
Info:       type curr  total name
Info:   clk-to-q  0.33  0.33 Source folded_TRELLIS_FF_Q.Q
Info:       hold -0.40 -0.07 Source folded_TRELLIS_FF_Q_1.DI

ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':
Info:       type curr  total name
Info:   clk-to-q  0.33  0.33 Source folded_TRELLIS_FF_Q.Q
Info:       hold -0.35 -0.02 Source folded_TRELLIS_FF_Q_2.DI
EOF
sed -i "/^Info: Routing complete\./r $work/hold.txt" "$work/hold_lines/pnr_s1.log"
expect hold_lines 1 "FAIL 2 hold violations" 1 --clocks "$PAIR_CLOCKS"

variant hold_uncounted
grep -v "Hold/min time violations" "$work/hold.txt" > "$work/hold_uncounted.txt"
sed -i "/^Info: Routing complete\./r $work/hold_uncounted.txt" "$work/hold_uncounted/pnr_s1.log"
expect hold_uncounted 1 "hold violation paths without their count" 1 --clocks "$PAIR_CLOCKS"

variant missing_clock
sed -i "/Max frequency for clock.*rgmii_rxc\[1\]/d" "$work/missing_clock/pnr_s1.log"
python3 - "$work/missing_clock/report_s1.json" << 'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
del data["fmax"]["$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN"]
json.dump(data, open(sys.argv[1], "w"))
EOF
expect missing_clock 1 "FAIL rx_clk[1]: absent from the post-route timing summary" 1 --clocks "$PAIR_CLOCKS"
expect good 1 "FAIL usb_clk: absent from the post-route timing summary" 1

variant missed
sed -i "s/^Info: \(Max frequency for clock.*rgmii_rxc\[0\].*'\): [0-9.]* MHz (PASS/ERROR: \1: 120.00 MHz (FAIL/" \
    "$work/missed/pnr_s1.log"
python3 - "$work/missed/report_s1.json" << 'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
data["fmax"]["$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN"]["achieved"] = 120.0
json.dump(data, open(sys.argv[1], "w"))
EOF
echo 1 > "$work/missed/rc_s1"
expect missed 1 "FAIL rx_clk[0]: 120.00 MHz against 125.000 MHz" 1 --clocks "$PAIR_CLOCKS"

variant disagree
sed -i "s/^\(Info: Max frequency for clock.*core_clk'\): [0-9.]* MHz/\1: 51.00 MHz/" "$work/disagree/pnr_s1.log"
expect disagree 1 "FAIL clock \$glbnet\$core_clk: log and report disagree" 1 --clocks "$PAIR_CLOCKS"

variant constraint
sed -i "s/^\(Info: Max frequency for clock.*clk25.*(PASS at\) 25.00 MHz)/\1 12.00 MHz)/" "$work/constraint/pnr_s1.log"
python3 - "$work/constraint/report_s1.json" << 'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
data["fmax"]["clk25$TRELLIS_IO_IN"]["constraint"] = 12.0
json.dump(data, open(sys.argv[1], "w"))
EOF
expect constraint 1 "FAIL clk_ref: nextpnr constraint 12.000 MHz, plan 25.000 MHz" 1 --clocks "$PAIR_CLOCKS"

variant unparsed
sed -i "s/^\(Info: Max frequency for clock.*core_clk'\): /\1 = /" "$work/unparsed/pnr_s1.log"
expect unparsed 1 "unparsed line" 1 --clocks "$PAIR_CLOCKS"

variant exit_status
echo 1 > "$work/exit_status/rc_s1"
expect exit_status 1 "FAIL nextpnr exit status 1" 1 --clocks "$PAIR_CLOCKS"

variant no_status
rm "$work/no_status/rc_s1"
expect no_status 1 "no exit status" 1 --clocks "$PAIR_CLOCKS"

variant no_report
rm "$work/no_report/report_s1.json"
expect no_report 1 "no report" 1 --clocks "$PAIR_CLOCKS"

# HAND-MADE NETLISTS AND DELAYS
variant no_sdf
rm "$work/no_sdf/routed_s1.sdf"
expect no_sdf 1 "no SDF" 1 --clocks "$PAIR_CLOCKS"

variant other_sdf
cp "$work/stray/routed_s1.sdf" "$work/other_sdf/routed_s1.sdf"
expect other_sdf 1 "the two files are from different runs" 1 --clocks "$PAIR_CLOCKS"

variant short_sdf
lines=$(wc -l < "$work/good/routed_s1.sdf")
head -n $((lines / 2)) "$work/good/routed_s1.sdf" > "$work/short_sdf/routed_s1.sdf"
expect short_sdf 1 "unbalanced parentheses, the file is cut short" 1 --clocks "$PAIR_CLOCKS"

variant lost_arc
sed -i '0,/(INTERCONNECT .*u_wr_ptr_sync\.meta_TRELLIS_FF_Q[_0-9]*\/\(M\|DI\) /{//d}' "$work/lost_arc/routed_s1.sdf"
expect lost_arc 1 "1 routed arcs of the netlist have no delay in the SDF" 1 --clocks "$PAIR_CLOCKS"

variant lost_cell
python3 - "$work/lost_cell/routed_s1.sdf" << 'EOF'
import re, sys
blocks = open(sys.argv[1]).read().split("\n  (CELL\n")
kept = [block for block in blocks if not re.search(r"\(INSTANCE .*u_wr_ptr_sync\.meta", block)]
open(sys.argv[1], "w").write("\n  (CELL\n".join(kept))
EOF
expect lost_cell 1 "SDF lacks" 1 --clocks "$PAIR_CLOCKS"

variant garbled_sdf
sed -i "0,/(IOPATH /s/(IOPATH /(IOPATH? /" "$work/garbled_sdf/routed_s1.sdf"
expect garbled_sdf 1 "unparsed line" 1 --clocks "$PAIR_CLOCKS"

# The routed arc into one pointer synchronizer is stretched to 9 ns, past the 8 ns of its row.
variant slow_pointer
sed -i '0,/u_wr_ptr_sync\.meta_TRELLIS_FF_Q[_0-9]*\/\(M\|DI\) /s/([0-9:]*) ([0-9:]*))$/(9000:9000:9000) (9000:9000:9000))/' \
    "$work/slow_pointer/routed_s1.sdf"
expect slow_pointer 1 "ns over the bound of 8 ns" 1 --clocks "$PAIR_CLOCKS"

# RELEASE RULE
# Seed 1 keeps its netlist and SDF, seed 2 only its netlist, seeds 3 and 4 neither. In the first
# folder seeds 1 and 2 are clean and seeds 3 and 4 fail, in the second seed 1 fails and the
# others are clean.
seeds() {
    mkdir -p "$work/$1"
    cp "$work/$2/"* "$work/$1/"
    for seed in 2 3 4; do
        cp "$work/good/pnr_s1.log" "$work/$1/pnr_s$seed.log"
        cp "$work/good/report_s1.json" "$work/$1/report_s$seed.json"
        cp "$work/good/rc_s1" "$work/$1/rc_s$seed"
    done
}

seeds release good
cp "$work/good/routed_s1.json" "$work/release/routed_s2.json"
cp "$work/hold_lines/pnr_s1.log" "$work/release/pnr_s3.log"
cp "$work/missed/pnr_s1.log" "$work/release/pnr_s4.log"
cp "$work/missed/report_s1.json" "$work/release/report_s4.json"
expect release 0 "release rule (committed seed 1 and one other, four seeds reported): met" \
    1 2 3 4 --release --clocks "$PAIR_CLOCKS"
expect release 1 "verdict: FAIL" 1 2 3 4 --clocks "$PAIR_CLOCKS"
expect release 0 "crossings: not checked, no routed netlist and SDF kept for this seed" \
    1 2 3 4 --release --clocks "$PAIR_CLOCKS"
expect release 1 "four seeds reported): not met" 1 2 --release --clocks "$PAIR_CLOCKS"

seeds release_dirty hold_lines
expect release_dirty 1 "four seeds reported): not met" 1 2 3 4 --release --clocks "$PAIR_CLOCKS"

if [ "$failures" -ne 0 ]; then
    echo "$failures timing check tests failed"
    exit 1
fi
echo "all timing check tests passed"
