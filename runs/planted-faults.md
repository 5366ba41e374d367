# Planted faults, first table

The table `tests/cases/faults.txt` was drawn by `flow/faults.py draw` in three draws and
committed before each draw's rows were run (c45ddda, bb1b6cf, a2409a2). The method and the
table's fields are in Verification of the checks. Every run below used one job
at a time on this machine.

## First run (draw 1, seed 1, at c45ddda)

```
caught  row  1: rtl/lane/lane_pdu.sv drop-term by lane-core (21 s)
MISSED  row  2: rtl/lane/lane_pdu.sv constant-by-one, lane-core (20 s)
ERROR   row  3: rtl/top/clock_monitor.sv invert-condition, host-unit: the faulted design does not build (8 s)
ERROR   row  4: rtl/lane/lane_ctx.sv invert-condition, lane-core: the faulted design does not build (7 s)
caught  row  5: rtl/staging/sdram_ctrl.sv invert-condition by top-fpga smoke (86 s)
ERROR   row  6: rtl/steer/steer_parse.sv invert-condition, top-asic smoke: the faulted design does not build (9 s)
caught  row  7: rtl/lane/lane_pdu.sv invert-condition by lane-core (26 s)
caught  row  8: constraints/nvt_top.lpf change-locate by pinplan (1 s)
caught  row  9: constraints/nvt_top.lpf change-locate by pinplan (1 s)
MISSED  row 10: rtl/wrap/fpga/plls.sv change-pll-setting, top-fpga smoke (90 s)
5 of 10 planted faults caught
```

Rows 3, 4 and 6 inverted the reset test of a process with an asynchronous reset. Verilator
accepts that, but the slang front end stops with "polarity of condition doesn't match edge
sensitivity", so the faulted design does not build for the FPGA and the three rows left the
table. The draw no longer offers that fault.

Row 2 sets `mv_we` in the reset branch of `lane_pdu`. It was shown equivalent (proof in the
row), since the one extra write goes to a word that is written again before it can be read.

Row 10 moves `core_clk` by an eighth of a VCO period (0.25 ns) against `tx_clk` in the FPGA
view. Nothing compared the PLL outputs with the clock plan, so the smoke case ran as before,
and a slower clock from a divider fault would have passed the same way. The top-level
testbench now measures every PLL output once the PLLs lock (90d0a5e), and the row reports
`core_clk rises 0.250 ns after tx_clk, plan in phase`.

## Second and third draws (seed 8 at bb1b6cf, seed 12 at a2409a2)

```
caught  row 11: rtl/lane/lane_pdu.sv invert-condition by lane-core (20 s)
caught  row 12: rtl/host/regbus_decode.sv constant-by-one by host-unit (115 s)
MISSED  row 13: rtl/host/event_counters.sv constant-by-one, host-unit (127 s)
caught  row 14: rtl/steer/steer.sv constant-by-one by top-asic smoke (83 s)
```

Row 13 ties the token of a counter that is never swept to 1, and no logic reads that token,
so the row is equivalent (proof in the row). Row 15 came from the third draw to replace it.

## Whole table at 49cf8ea

```
caught  row  1: rtl/lane/lane_pdu.sv drop-term by lane-core (19 s)
caught  row  5: rtl/staging/sdram_ctrl.sv invert-condition by top-fpga smoke (75 s)
caught  row  7: rtl/lane/lane_pdu.sv invert-condition by lane-core (20 s)
caught  row  8: constraints/nvt_top.lpf change-locate by pinplan (1 s)
caught  row  9: constraints/nvt_top.lpf change-locate by pinplan (1 s)
caught  row 10: rtl/wrap/fpga/plls.sv change-pll-setting by top-fpga smoke (82 s)
caught  row 11: rtl/lane/lane_pdu.sv invert-condition by lane-core (21 s)
caught  row 12: rtl/host/regbus_decode.sv constant-by-one by host-unit (119 s)
caught  row 14: rtl/steer/steer.sv constant-by-one by top-asic smoke (87 s)
caught  row 15: rtl/ring/ring_consumer.sv constant-by-one by ring-unit (34 s)
10 of 10 planted faults caught
```

| Rows | First run | At 49cf8ea |
|---|---|---|
| active | 10 | 10 |
| caught | 5 | 10 |
| missed | 2 (rows 2 and 10) | 0 |
| not building, left the table | 3 (rows 3, 4, 6) | 0 |
| equivalent, with proof | 0 | 2 (rows 2 and 13) |

The whole table took 7 min 41 s one row at a time (459 s of row time). At a716a1d the two
new CI steps were run side by side as CI starts them, but with one row at a time instead of
three: `make fourstate` passed in 93 s and the table in 442 s, again 10 of 10 caught. CI
runs three rows at a time, which we expect to take about 3 minutes beside the synthesis. The
steps have not been timed inside a full CI run. Since fbdb3e3 a top-level ASIC row runs its
case at staging latency 2, as the CI list does, and row 14 was caught that way as well
(74 s).

Two rows are in the constraints (both `LOCATE`) and one in the PLL settings. No draw has
yet hit an `IO_TYPE`, a `FREQUENCY`, or the lane's digest, writer or post units, the trace
unit or the MAC, each of which has its check in the table of checks.

## At the reset mends

The CI run of be9b015 on a clean clone planted every active row in its own copy of the
design (the RTL of feb122a): `10 of 10 planted faults caught`, rows 2 and 13 equivalent and
not run. Row 5 (`sdram_ctrl.sv`) still finds its line after the channel's epoch mend and was
caught by the FPGA view's smoke case in 430 s.
