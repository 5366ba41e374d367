#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
check="$root/flow/timing_check.py"
failures=0

# A folder given as argument keeps the routed designs, from which the cell table of the check
# is derived.
if [ -n "$1" ]; then
    mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
else
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
fi
cd "$root" || exit 1

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool is missing"; exit 1; }
done

# ROUTED DESIGNS
# Synthesized as the full image is and routed with its nextpnr options on seed 1, with the SDF
# and the report's detailed net timings that the two delay sources of the check read.
route() {
    name=$1; top=$2; lpf=$3; shift 3
    mkdir -p "$work/$name"
    yosys -q -l "$work/$name/synth.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
        read_slang --empty-blackboxes $* --top $top; synth_ecp5 -top $top -nowidelut -json $work/$name/$top.json" \
        > /dev/null 2>&1
    timeout 300 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/$name/$top.json" --lpf "$here/$lpf" \
        --placer static --router router2 --threads 1 --seed 1 --write "$work/$name/routed_s1.json" \
        --sdf "$work/$name/routed_s1.sdf" --report "$work/$name/report_s1.json" --detailed-timing-report \
        -l "$work/$name/pnr_s1.log" > /dev/null 2>&1
    echo $? > "$work/$name/rc_s1"
}

PAIR="flow/ecp5_blackboxes.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/cdc_reset_handshake.sv rtl/common/async_fifo.sv
      rtl/top/clock_monitor.sv rtl/wrap/fpga/sram_dc.sv rtl/wrap/fpga/io_cells.sv rtl/wrap/fpga/plls.sv
      rtl/wrap/fpga/reset_buf.sv tests/cases/timing/tmg_pair.sv"
CELLS="flow/ecp5_blackboxes.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/cdc_reset_handshake.sv rtl/common/async_fifo.sv
       rtl/wrap/fpga/sram_dp.sv rtl/wrap/fpga/sram_dc.sv rtl/wrap/fpga/io_cells.sv rtl/wrap/fpga/plls.sv
       tests/cases/timing/tmg_cells.sv"
(route good tmg_pair tmg_pair.lpf $PAIR; route unplanned tmg_pair tmg_pair.lpf $PAIR -G UNPLANNED_RESET=1) &
route stray tmg_pair tmg_pair.lpf $PAIR -G UNSYNCHRONIZED=1 &
wait

# PLACED DESIGN
# The first pair placed only, with the SDF of the same run, which carries nextpnr's estimate for
# every unrouted arc, and a second SDF written afterwards from the placed netlist. It follows
# the short routing of the hold design, so that two jobs run at a time.
place() {
    mkdir -p "$work/placed" "$work/placed_reloaded"
    timeout 300 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/good/tmg_pair.json" --lpf "$here/tmg_pair.lpf" \
        --placer static --threads 1 --seed 1 --no-route --write "$work/placed/placed.json" --sdf "$work/placed/placed.sdf" \
        -l "$work/placed/place.log" > /dev/null 2>&1
    cp "$work/placed/placed.json" "$work/placed_reloaded/"
    timeout 120 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/placed/placed.json" --lpf "$here/tmg_pair.lpf" \
        --no-pack --no-place --no-route --sdf "$work/placed_reloaded/placed.sdf" -l "$work/placed_reloaded/sdf.log" \
        > /dev/null 2>&1
}

(route hold tmg_hold tmg_hold.lpf tests/cases/timing/lut4_blackbox.sv tests/cases/timing/tmg_hold.sv; place) &
route cells tmg_cells tmg_cells.lpf $CELLS &
wait

# CASES
# Each case names the exit status and one line of the check's output that it must give.
. "$here/../expect.sh"

expect() {
    case_name=$1; case_status=$2; case_message=$3; shift 3
    expect_output "$case_name" "$case_status" "$case_message" python3 "$check" "$work/$case_name" "$@"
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

# RESET CROSSINGS
# The core reset reaches the event toggles' reset synchronizer only through its global buffer.
for port in 0 1; do
    if grep -qE "^  27 +core_clk +rx_clk\[$port\] +reset .* ok +g_port\[$port\]\.u_event_rst " "$work/good.out"; then
        echo "pass good reset through the global buffer, port $port"
    else
        echo "FAIL good: no planned reset crossing core_clk -> rx_clk[$port] into g_port[$port].u_event_rst"
        failures=$((failures + 1))
    fi
done

# Three planted reset crossings fail, each for its own reason, and nothing else does.
expect unplanned 1 "(tests/cases/timing/tmg_pair.sv:135): reset crossing pin -> core_clk is not in the plan" \
    1 --clocks "$PAIR_CLOCKS"
expect unplanned 1 "reset lands in a flop that is not a synchronizer stage, which none of the reset rows of rx_clk[0] -> core_clk (3) names" \
    1 --clocks "$PAIR_CLOCKS"
expect unplanned 1 "reset lands in synchronizer g_unplanned.u_far_sync, which none of the reset rows of core_clk -> rx_clk[1] (3, 8, 27) names" \
    1 --clocks "$PAIR_CLOCKS"
others=$(grep "^  FAIL " "$work/unplanned.out" | grep -vc "): reset ")
if [ "$others" -ne 0 ]; then
    echo "FAIL unplanned: $others failures that are not about resets"
    failures=$((failures + 1))
else
    echo "pass unplanned fails on resets only"
fi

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
python3 - "$work/no_sdf/report_s1.json" << 'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
del data["detailed_net_timings"]
json.dump(data, open(sys.argv[1], "w"))
EOF
expect no_sdf 1 "no SDF" 1 --clocks "$PAIR_CLOCKS"
expect no_sdf 1 "report_s1.json has no detailed_net_timings" 1 --clocks "$PAIR_CLOCKS"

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

# DELAYS FROM THE REPORT
# Copies without the SDF, which the check then bounds from the report's detailed net timings
# and its cell table.
no_sdf() {
    rm -rf "${work:?}/$1"
    cp -r "$work/$2" "$work/$1"
    rm "$work/$1/routed_s1.sdf"
}

CELLS_CLOCKS="rx_clk[0],rx_clk[1],tx_clk,core_clk,clk_ref"

no_sdf good_report good
expect good_report 0 "delays: report net timings + cell table, conservative" 1 --clocks "$PAIR_CLOCKS"
expect good_report 0 "1        rx_clk[0]  core_clk   gray" 1 --clocks "$PAIR_CLOCKS"

no_sdf stray_report stray
expect stray_report 1 "into g_stray.u_gated.meta (rtl/common/sync_bit.sv:14): logic between the clocks (depth 1)" \
    1 --clocks "$PAIR_CLOCKS"
stray=$(grep -c "lands in a flop that is not the first stage.*(delays: report net timings + cell table, conservative)$" \
    "$work/stray_report.out")
if [ "$stray" -ne 3 ]; then
    echo "FAIL stray_report: $stray crossings into plain flops, wanted 3"
    failures=$((failures + 1))
else
    echo "pass stray_report plain flops"
fi

# The lock output of the PLL has no timing in nextpnr, so the report bounds no delay from it.
expect cells 0 "14       pll        core_clk   two-flop        1" 1 --clocks "$CELLS_CLOCKS"
no_sdf cells_report cells
expect cells_report 1 "nextpnr does not time paths from a PLL lock output" 1 --clocks "$CELLS_CLOCKS"

# The arrival at one pointer synchronizer is stretched to 9 ns, past the 8 ns of its row.
no_sdf slow_report good
python3 - "$work/slow_report/report_s1.json" << 'EOF'
import json, re, sys
data = json.load(open(sys.argv[1]))
pins = [e for n in data["detailed_net_timings"] for e in n["endpoints"]
        if re.search(r"u_wr_ptr_sync\.meta_TRELLIS_FF_Q(_\d+)?$", e["cell"]) and e["port"] in ("M", "DI")]
pins[0]["delay"] = [9.0, 9.0]
json.dump(data, open(sys.argv[1], "w"))
EOF
expect slow_report 1 "ns over the bound of 8 ns" 1 --clocks "$PAIR_CLOCKS"

no_sdf lost_arrival good
python3 - "$work/lost_arrival/report_s1.json" << 'EOF'
import json, re, sys
data = json.load(open(sys.argv[1]))
for net in data["detailed_net_timings"]:
    net["endpoints"] = [e for e in net["endpoints"] if not re.search(r"u_rd_ptr_sync\.meta_TRELLIS_FF_Q$", e["cell"])]
json.dump(data, open(sys.argv[1], "w"))
EOF
expect lost_arrival 1 "report_s1.json has no arrival at" 1 --clocks "$PAIR_CLOCKS"

no_sdf other_report good
cp "$work/stray/report_s1.json" "$work/other_report/report_s1.json"
expect other_report 1 "the two files are from different runs" 1 --clocks "$PAIR_CLOCKS"

no_sdf garbled_report good
sed -i 's/"endpoints"/"sinks"/' "$work/garbled_report/report_s1.json"
expect garbled_report 1 "unreadable detailed_net_timings" 1 --clocks "$PAIR_CLOCKS"

# A block RAM width that none of the table's designs has cannot be timed from the table.
no_sdf new_width good
python3 - "$work/new_width/routed_s1.json" << 'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
for module in data["modules"].values():
    for cell in module["cells"].values():
        if cell["type"] == "DP16KD":
            cell["parameters"]["DATA_WIDTH_B"] = format(2, "032b")
json.dump(data, open(sys.argv[1], "w"))
EOF
expect new_width 1 "which the cell table does not have" 1 --clocks "$PAIR_CLOCKS"

# Both delay sources build the same timing graph, the report's delays are never below the
# SDF's, and the committed cell table covers what the routed designs need.
python3 - "$root/flow" "$work" << 'EOF'
import sys
from pathlib import Path
sys.path.insert(0, sys.argv[1])
import timing_check as tc

work = Path(sys.argv[2])
bad = 0
for name in ("good", "stray", "cells", "hold"):
    folder = work / name
    by_sdf = tc.Design(folder / "routed_s1.json", folder / "routed_s1.sdf")
    by_table = tc.Design(folder / "routed_s1.json")
    graphs = []
    for design in (by_sdf, by_table):
        graphs.append(({(design.keys[a], design.keys[b], logic)
                        for a, succ in enumerate(design.succ) for b, _, logic in succ},
                       {(design.keys[n], root) for n, (root, _) in design.launch.items()},
                       {(design.keys[n], root) for n, (root, _) in design.capture.items()}))
    if graphs[0] != graphs[1]:
        print(f"FAIL {name}: the cell table gives another timing graph than the SDF")
        bad += 1
        continue
    report = tc.Report(folder / "report_s1.json")
    by_table.match_report(report)
    sdf_delays = {(by_sdf.keys[c["end"]], c["source"]): c["delay"] for c in by_sdf.crossings()}
    margins = []
    untimed = 0
    for crossing in by_table.crossings():
        delay, _ = by_table.report_delay(crossing, report)
        if delay is None:
            untimed += 1
        else:
            margins.append(delay - sdf_delays[(by_table.keys[crossing["end"]], crossing["source"])])
    if len(margins) + untimed != len(sdf_delays) or min(margins) < -1e-9:
        print(f"FAIL {name}: report delays below the SDF's, worst by {-min(margins):.3f} ns")
        bad += 1
    else:
        print(f"pass {name} report delays: {len(margins)} crossings at {round(min(margins), 3) + 0.0:.3f} to {max(margins):.3f} ns "
              f"above the SDF's, {untimed} from a PLL lock without a report delay")

# One arrival taken away at a pin that two launch clocks reach leaves that pin without a delay.
design = tc.Design(work / "good" / "routed_s1.json")
report = tc.Report(work / "good" / "report_s1.json")
shared = [c for c in design.crossings() if report.arrivals.get(design.keys[c["end"]], (0, 0))[1] == 2]
worst, entries = report.arrivals[design.keys[shared[0]["end"]]]
report.arrivals[design.keys[shared[0]["end"]]] = (worst, 1)
if "has 1 arrivals at" in str(design.report_delay(shared[0], report)[1]):
    print("pass arrival count")
else:
    print("FAIL arrival count: a pin with fewer arrivals than launch clocks still has a delay")
    bad += 1

allowance, derived = tc.derive_cell_table([work / "good", work / "cells"])
gaps = tc.table_covers(tc.CELL_TABLE, derived)
if allowance > tc.ROUTING_ALLOWANCE:
    gaps.append(f"routing allowance {allowance:.3f} ns above the table's {tc.ROUTING_ALLOWANCE:.3f} ns")
for gap in gaps:
    print(f"FAIL cell table: {gap}")
if gaps:
    print("derive it again with: python3 flow/timing_check.py --cell-table FOLDER...")
else:
    print("pass cell table covers the good and cells designs")
sys.exit(1 if bad or gaps else 0)
EOF
[ $? -eq 0 ] || failures=$((failures + 1))

# An SDF written afterwards from the routed netlist, without packing, placing or routing again,
# has the same routing delays and gives the same crossings.
variant reloaded
rm "$work/reloaded/routed_s1.sdf"
timeout 120 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/good/routed_s1.json" --lpf "$here/tmg_pair.lpf" \
    --no-pack --no-place --no-route --sdf "$work/reloaded/routed_s1.sdf" -l "$work/reloaded/sdf.log" > /dev/null 2>&1
grep "(INTERCONNECT " "$work/good/routed_s1.sdf" | sort > "$work/interconnect_routed.txt"
grep "(INTERCONNECT " "$work/reloaded/routed_s1.sdf" | sort > "$work/interconnect_reloaded.txt"
if [ ! -s "$work/interconnect_routed.txt" ] || ! cmp -s "$work/interconnect_routed.txt" "$work/interconnect_reloaded.txt"; then
    echo "FAIL reloaded: the SDF written from the routed netlist has other routing delays"
    failures=$((failures + 1))
else
    echo "pass reloaded routing delays"
fi
expect reloaded 0 "delays: routed_s1.sdf" 1 --clocks "$PAIR_CLOCKS"
expect reloaded 0 "1        rx_clk[0]  core_clk   gray" 1 --clocks "$PAIR_CLOCKS"

# WORST PATHS
# The worst path of each clock, rebuilt from the SDF, has the delay of the critical path that
# nextpnr reports in the same run, routed or placed.
expect_paths() {
    name=$1; wanted=$2; message=$3; shift 3
    python3 "$root/flow/worst_paths.py" "$@" > "$work/$name.out" 2>&1
    status=$?
    if [ "$status" -ne "$wanted" ] || ! grep -qF -- "$message" "$work/$name.out"; then
        echo "FAIL $name: exit $status, wanted $wanted with '$message'"
        tail -n 40 "$work/$name.out" | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "pass $name"
    fi
}

for name in good stray cells hold; do
    expect_paths "paths_$name" 0 "verdict: PASS" "$work/$name/routed_s1.json" "$work/$name/routed_s1.sdf" \
        --report "$work/$name/report_s1.json" --log "$work/$name/pnr_s1.log"
done
expect_paths paths_placed 0 "verdict: PASS" "$work/placed/placed.json" "$work/placed/placed.sdf" \
    --log "$work/placed/place.log"
printf '%s\n' $PAIR > "$work/pair.f"
expect_paths paths_listing 0 "core_clk: units of the 200 worst endpoints" "$work/placed/placed.json" \
    "$work/placed/placed.sdf" --clock core_clk --rtl "$work/pair.f"

# A flop of the first port's FIFO, renamed into that port's clock monitor, still goes to the
# FIFO, the nearest instance of its source file.
python3 - "$root/flow" "$work" << 'EOF'
import sys
from pathlib import Path
sys.path.insert(0, sys.argv[1])
import worst_paths as wp
from timing_check import read_netlist

work = Path(sys.argv[2])
cells, _ = read_netlist(work / "placed" / "placed.json")
fifo = "rtl/common/async_fifo.sv"
name = next(n for n, c in sorted(cells.items()) if c["type"] == "TRELLIS_FF" and n.startswith("g_port[0].u_fifo.")
            and wp.source_file(c, {fifo}) == fifo)
moved = name.replace("g_port[0].u_fifo.", "g_port[0].u_monitor.", 1)
cells[moved] = cells.pop(name)
by_name = wp.Hierarchy(cells, []).unit(moved, 3)
by_source = wp.Hierarchy(cells, [work / "pair.f"]).unit(moved, 3)
if (by_name, by_source) != ("g_port[0].u_monitor", "g_port[0].u_fifo"):
    sys.exit(f"FAIL paths_units: {moved} goes to {by_name} by its name and {by_source} by its source line")
print("pass paths_units")
EOF
[ $? -eq 0 ] || failures=$((failures + 1))

# The longest routed arc of nextpnr's core_clk critical path is made 100 ps slower in the SDF.
variant slow_path
python3 - "$work/slow_path" << 'EOF'
import json, re, sys
folder = sys.argv[1]
data = json.load(open(f"{folder}/report_s1.json"))
path = next(p["path"] for p in data["critical_paths"] if p["from"] == p["to"] == "posedge $glbnet$core_clk")
step = max((s for s in path if s["type"] == "routing"), key=lambda s: s["delay"])
def pin(end):
    return re.sub(r"([^A-Za-z0-9_.])", r"\\\1", end["cell"]) + "/" + end["port"]
arc = f"(INTERCONNECT {pin(step['from'])} {pin(step['to'])} "
lines = open(f"{folder}/routed_s1.sdf").read().split("\n")
hits = [i for i, line in enumerate(lines) if line.strip().startswith(arc)]
if len(hits) != 1:
    sys.exit(f"{len(hits)} SDF lines for {arc}")
lines[hits[0]] = arc + re.sub(r"\d+", lambda m: str(int(m.group()) + 100), lines[hits[0]].strip()[len(arc):])
open(f"{folder}/routed_s1.sdf", "w").write("\n".join(lines))
EOF
expect_paths paths_slow_path 1 "FAIL core_clk: worst path" "$work/slow_path/routed_s1.json" \
    "$work/slow_path/routed_s1.sdf" --report "$work/slow_path/report_s1.json"

rm -rf "${work:?}/placed_fmax"
cp -r "$work/placed" "$work/placed_fmax"
sed -i "s/^\(Info: Max frequency for clock.*core_clk'\): [0-9.]* MHz/\1: 100.00 MHz/" "$work/placed_fmax/place.log"
expect_paths paths_placed_fmax 1 "FAIL core_clk: worst path" "$work/placed_fmax/placed.json" \
    "$work/placed_fmax/placed.sdf" --log "$work/placed_fmax/place.log"

# The SDF written from the placed netlist read back in has the estimates of the placement run,
# but the lower half's carry delays in both halves of every carry cell.
grep "(INTERCONNECT " "$work/placed/placed.sdf" | sort > "$work/interconnect_placed.txt"
grep "(INTERCONNECT " "$work/placed_reloaded/placed.sdf" | sort > "$work/interconnect_placed_reloaded.txt"
if [ ! -s "$work/interconnect_placed.txt" ] || ! cmp -s "$work/interconnect_placed.txt" "$work/interconnect_placed_reloaded.txt"; then
    echo "FAIL placed_reloaded: the SDF written from the placed netlist has other routing estimates"
    failures=$((failures + 1))
else
    echo "pass placed_reloaded routing estimates"
fi
expect_paths paths_placed_reloaded 1 "carry delay of the lower half" "$work/placed_reloaded/placed.json" \
    "$work/placed_reloaded/placed.sdf"

expect_paths paths_lost_arc 1 "CANNOT REPORT: 1 arcs of the netlist have no delay in the SDF" \
    "$work/lost_arc/routed_s1.json" "$work/lost_arc/routed_s1.sdf"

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
expect release 0 "crossings: not checked, no routed netlist kept with an SDF or detailed net timings" \
    1 2 3 4 --release --clocks "$PAIR_CLOCKS"
expect release 0 "delays: report net timings + cell table, conservative" 1 2 3 4 --release --clocks "$PAIR_CLOCKS"
expect release 1 "four seeds reported): not met" 1 2 --release --clocks "$PAIR_CLOCKS"

seeds release_dirty hold_lines
expect release_dirty 1 "four seeds reported): not met" 1 2 3 4 --release --clocks "$PAIR_CLOCKS"

if [ "$failures" -ne 0 ]; then
    echo "$failures timing check tests failed"
    exit 1
fi
echo "all timing check tests passed"
