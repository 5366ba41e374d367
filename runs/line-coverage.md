# Line coverage of the CI cases

`flow/coverage.sh 3` builds both views with Verilator line coverage, runs every case of
`tb/ci_cases.txt` on the FPGA view and on the ASIC view at staging latencies 2 and 40, and
merges the points over instances, views and runs (Verification of the checks,
Line coverage).

## Before: 08e3f51

The 18 CI cases covered 94.4 % of 4,039 lines. The host unit (82.1 %) and the trace unit
(69.2 %) were the weakest. No case wrote SCRATCH or PHY_RESET, read VERSION or CYCLE_HI,
sent a bad bridge byte, wrote a host staging word, reached the register bus time-out or
touched the trace unit, since the trace check runs outside the CI case list. Of the 227
missed lines, 80 cannot be reached at the top level: the constant functions of
`event_counters.sv` and `lane_crc.sv` (65), `default` branches of state machines that
leave codes unused, the tied-off PLL model resets, the word index limit of `steer_parse.sv`
and the host staging abort of an access in flight (`tests/coverage_waivers.txt`, each
with its reason). Without them the figure was 96.3 %.

```
rtl/host                     592     486     82.1       0      82.1     333     248
rtl/trace                    133      92     69.2       0      69.2      95      67
total                       4039    3812     94.4       0      94.4    2419    2260
```

## Fix

Two CI cases were added, with a register model beside the engine model that predicts
every read. `host_access` (27 s on the FPGA view) checks the system registers, unused
addresses, a bridge resync, PHY resets, host staging words, aborted accesses, a bus
time-out in the ASIC view, queue registers, pad bytes and digest cuts, an oversized frame
and malformed segments. `trace_capture` (25 s) runs ARM, FORCE and STOP, match triggers on
groups 0 to 3 and wrapped and unwrapped captures. The malformed segments needed a rule in
the specification and the model (counted with the segments that are not TCP), which the
RTL already had.

## After: edbd206

The report took 11 min 20 s of wall time with three cases at a time on a loaded machine.

```
rtl/host                     592     520     87.8      69      99.4     333     267
rtl/trace                    133     133    100.0       0     100.0      95      95
total                       4039    3908     96.8      80      98.7    2419    2317
line coverage 96.8 % of all 4039 lines, 98.7 % of the 3959 lines that are not waived (80 waived)
PASS: line coverage 98.7 % without waived lines
```

| Figure | 08e3f51 | edbd206 |
|---|---|---|
| CI cases | 18 | 20 |
| lines hit, of 4,039 | 3,812 (94.4 %) | 3,908 (96.8 %) |
| lines hit, of 3,959 not waived | 3,812 (96.3 %) | 3,908 (98.7 %) |
| points hit, of 2,419 | 2,260 | 2,317 |
| host, not waived | 92.9 % | 99.4 % |
| trace | 69.2 % | 100.0 % |

## After the merge of main: 454caeb

With main merged (36 CI cases), the run took 27 min 40 s with three cases at a time on a
machine with a load average near 20. Two `default` branches that the merge brought
(`usb_fifo_if.sv`, `mac_tx_clock.sv`) were waived afterwards, and the report was made
again from the same coverage files:

```
rtl/host                     674     597     88.6      71      99.0     370     299
rtl/mac                      281     276     98.2       1      98.6     157     152
rtl/staging                 1181    1174     99.4       0      99.4     601     596
total                       4592    4473     97.4      82      99.2    2727    2627
line coverage 97.4 % of all 4592 lines, 99.2 % of the 4510 lines that are not waived (82 waived)
```

The step failed all the same, because `reset_core` and `reset_button` failed on every
view: the TAIL polls after the core reset read 0 (`FAIL line 175: POLL 030644: expected
00000002`). Both scripts were the same as main's generator wrote, and the RTL and
testbench were main's. The core reset holds `phy_rst_n` low, which clears the receive
clock delay that the script sets through MDIO at bring-up, so the frames after the reset
were not received. Main repeats the bring-up after a core reset since 53c5db7. Their
lines up to the failure are counted in this figure.

## Final: 6c9b3f4

With main merged a third time, which repeats the PHY bring-up after a core reset, all 36
cases passed under coverage on every view in 20 min 20 s (three cases at a time, load
average 5 to 7):

```
rtl/host                     674     597     88.6      71      99.0     370     299
rtl/mac                      281     274     97.5       1      97.9     157     148
rtl/staging                 1183    1176     99.4       0      99.4     601     596
total                       4594    4473     97.4      82      99.1    2727    2623
line coverage 97.4 % of all 4594 lines, 99.1 % of the 4512 lines that are not waived (82 waived)
PASS: line coverage 99.1 % without waived lines
```

The framer's bad-preamble lines, which the failing runs at 454caeb had reached with
frames received without the clock delay, are missed again.

| Figure | 08e3f51 | edbd206 | 6c9b3f4 |
|---|---|---|---|
| CI cases | 18 | 20 | 36 |
| lines | 4,039 | 4,039 | 4,594 |
| lines hit, all | 94.4 % | 96.8 % | 97.4 % |
| lines hit, not waived | 96.3 % | 98.7 % | 99.1 % |
| waived lines | 80 | 80 | 82 |
| lines missed, not waived | 147 | 51 | 39 |

## Not covered

The lines still missed (51 at edbd206, 39 at 6c9b3f4) are listed with their causes in
Verification of the checks, Line coverage. The MAC's symbol error needs a PHY
model that can send it, and so does a preamble byte other than 0x55 or 0xD5. The register bus outcome after a time-out, where a late answer
is taken for the next waiting transaction, comes from reading `regbus_decode.sv`. The
case waits 150 µs after the timed-out write, so it does not exercise that outcome.

## At c03322e

`make coverage` (`flow/coverage.sh 6`) at c03322e, whose RTL is the routed RTL of 15ad0ab
with the two modules rewritten for Icarus, on an otherwise idle machine: 10 min 52 s, all
36 CI cases passing under coverage on every view.

```
rtl/host                     674     597     88.6      71      99.0     370     299
rtl/lane                     882     860     97.5       8      98.4     506     495
rtl/staging                 1183    1176     99.4       0      99.4     601     596
rtl/trace                    133     133    100.0       0     100.0      95      95
total                       4594    4473     97.4      82      99.1    2727    2623
line coverage 97.4 % of all 4594 lines, 99.1 % of the 4512 lines that are not waived (82 waived)
PASS: line coverage 99.1 % without waived lines
```

The same figure at 869b4cd, where `flow/coverage.sh` runs the cases through
`flow/ci_sims.sh` instead of its own copy of the case loop: 36 cases passing on every view,
97.4 % of all lines and 99.1 % without the waived ones, 11 min 33 s beside a CI run.

## Host staging aborts reached: 5f75c3f

Two waivers of `host_stage.sv` (the REQUEST abort, lines 96 to 103, and the aborted
response, line 115) rested on the far-side reset rising only on a `RESET_CTRL` write or
a core reset. It also rises when PLL B loses its lock, which the host does not order
against its accesses. The testbench's PLL model now drops its lock at a chosen phase of
`core_clk` (`PLL_UNLOCK`), and `lock_loss_host` loses it while a host DATA read waits for
the staging port and again while one is outstanding. Both reads are answered as aborted,
as the interface note and the model say, and both waivers are gone. `reg_holes` and
`lock_loss_phases` joined the CI list with it.

`flow/coverage.sh 2` at 5f75c3f, 39 cases, 30 min 5 s with two cases at a time beside
other work:

```
rtl/host                     674     607     90.1      62      99.2     370     302
rtl/ring                     846     843     99.6       0      99.6     575     572
total                       4594    4484     97.6      73      99.2    2727    2627
line coverage 97.6 % of all 4594 lines, 99.2 % of the 4521 lines that are not waived (73 waived)
PASS: line coverage 99.2 % without waived lines
```

The step failed all the same, as it must on this RTL, with 9 of the 39 cases failing
under coverage. `reg_holes` failed on the queue and ECC decodes. Eight cases with an
SDRAM-domain reset (`review_sdram_decay`, `model_close_unposted`, `model_reset_in_stage`,
`model_reset_posted`, `reset_sdram`, `host_access`, `lock_loss_phases`,
`lock_loss_host`) failed on the far-side reset monitor alone, whose synchronizer is reset
by `sdram_rst_n`. Every other check of theirs passed, and their lines are counted.

The before column is the same coverage files without the three new cases, reported with
main's waivers. It equals the record at 869b4cd, whose RTL, waivers and case list 8b60726
shares.

| Figure | 8b60726 | 5f75c3f |
|---|---|---|
| CI cases | 36 | 39 |
| lines hit, of 4,594 | 4,473 (97.4 %) | 4,484 (97.6 %) |
| waived lines | 82 | 73 |
| lines hit, not waived | 99.1 % of 4,512 | 99.2 % of 4,521 |
| points hit, of 2,727 | 2,623 | 2,627 |
| `host_stage.sv`, hit and waived | 56 and 10 of 66 | 65 and 1 of 66 |

Besides the nine lines that were waived, `reg_holes` reaches two lines that no case did:
the result field of a read of an empty connection offset (`conn_mgr.sv:431`) and the
branch of an ECC address that is neither `INJECT` nor `LAST_ERROR` (`ring_regs.sv:289`).
No line that 8b60726 reached is missed. The figure is to be made again once the queue and
ECC decodes and the far-side synchronizer are mended, since those changes touch
`ring_regs.sv` and the staging memory.

## At 53b3882

`flow/coverage.sh 4` at 53b3882, with the reset, decode and count mends of
`runs/reset-mends.md` and 41 CI cases (`close_discard_count` and `reset_core_staging`
joined the list). Every case passed under coverage, and the step passed:

```
rtl/host                     674     607     90.1      62      99.2     370     302
rtl/ring                     845     842     99.6       0      99.6     575     572
rtl/staging                 1198    1190     99.3       0      99.3     608     602
total                       4648    4537     97.6      73      99.2    2775    2674
line coverage 97.6 % of all 4648 lines, 99.2 % of the 4575 lines that are not waived (73 waived)
PASS: line coverage 99.2 % without waived lines
```

`host_stage.sv` keeps 65 of its 66 lines hit, the REQUEST abort and the aborted response
among them, now with the lock loss placed two cycles before the read's staging request
(`lock_loss_host`). The line count grew with the reset handshakes of the two FIFO cores and
the channel's start without a permission. Three lines of the mended files are missed:
the two branches of the ring registers' window reads taken while a lane is posting the
entry (`ring_regs.sv:239` and `253`) and a staging port's abort count stepping down
(`stg_port.sv:127`).

## At 47824af

`flow/coverage.sh 4` at 47824af, with the toggle synchronizer's settling cycles and the
check toggle's power-on reset of 037d92c (`runs/check-toggle.md`) and 43 CI cases
(`sdram_check_count` and `reset_core_bytes` joined the list). Every case passed under
coverage, and the step passed, in 20 min 56 s beside a routing run:

```
rtl/common                    71      71    100.0       0     100.0      56      56
rtl/host                     674     607     90.1      62      99.2     370     302
rtl/staging                 1198    1190     99.3       0      99.3     608     602
rtl/wrap                     229     226     98.7       1      99.1     168     165
total                       4635    4524     97.6      73      99.2    2765    2664
line coverage 97.6 % of all 4635 lines, 99.2 % of the 4562 lines that are not waived (73 waived)
PASS: line coverage 99.2 % without waived lines
```

Every line of `pulse_sync.sv` is hit, the settling cycles among them. 38 lines that are not
waived stay missed, 38 as at 53b3882. The line count fell by 13 against 53b3882: the
wrappers lost 17 lines and the common units gained 4, as the two FIFO cores have shared one
copy of the reset handshake (`cdc_reset_handshake.sv`, 17 lines) since 7296843 and
`pulse_sync` gained its settling flops.

## At dc7b4aa

`flow/coverage.sh 4` at dc7b4aa, with the training count mend of 34d0067
(`runs/train-count.md`) and 44 CI cases (`sdram_train_count` joined the list). Every case
passed under coverage, and the step passed, in 20 min 33 s beside a routing run and a
netlist smoke run:

```
rtl/host                     674     610     90.5      62      99.7     370     305
rtl/staging                 1198    1194     99.7       0      99.7     608     606
rtl/wrap                     233     230     98.7       1      99.1     168     165
total                       4639    4535     97.8      73      99.3    2765    2671
line coverage 97.8 % of all 4639 lines, 99.3 % of the 4566 lines that are not waived (73 waived)
PASS: line coverage 99.3 % without waived lines
```

Every line of the FPGA view's `staging_mem.sv` is hit (99 lines), the settling flops
among them. The new case reaches the reads of `SDRAM_CAPTURE0` to `2` in the system
registers and the failure of a training that finds no window in `sdram_ctrl.sv`, so 31
lines that are not waived stay missed, against 38 at 47824af. A training that fails only
its confirming trial is still missed.
