# hecho-nvmetcp

An NVMe-over-TCP capsule ingress engine, written as ASIC RTL in SystemVerilog, and its
prototype image for an LFE5U-85F-8BG756. Four RGMII gigabit ports feed four lanes that check
IPv4 and TCP, steer each segment to one of 64 connections, reassemble the byte stream, walk
the NVMe/TCP PDUs with their CRC32C digests and post complete command capsules into 64
submission rings of 32 entries with SECDED. In-capsule data is staged in three SDR SDRAM
channels, and the host reaches every register, ring and staged byte through a USB FIFO bridge.

The design is described in `doc/specification.rst`, its pins and registers in
`doc/interface.rst`, clocks and resets in `doc/clock_reset_plan.rst`, the pin and bank plan
in `doc/pin_plan.rst`, the protocol model checking in `doc/protocol_models.rst`, the
planted faults, the four-state run and line coverage in `doc/verification.rst`, and the review of the plan
in `doc/design_review.rst`.

## Test command

```
bash .ci/run
```

It installs what it lacks from Debian's packages, lints the RTL, checks that the documents
render, runs the reference model's unit tests, the pin plan checks, the routed timing check's
own cases and those of the I/O delay script, the unit testbenches of the host side, the
trace unit, the ring manager, the lane and the staging memory side by side with the testbench models' own
harnesses (`tb/unit/run_unit.sh`), runs every case of
`tb/ci_cases.txt` on the FPGA view and on the ASIC view at two staging latencies and compares
their reads, runs the planted faults of the testbench's reset checks, runs the trace
non-interference check (the trace idle, armed and read back, with the engine's events
compared cycle by cycle), runs the FPGA view in Icarus with every output watched for
unknown values, plants each fault of `tests/cases/faults.txt` in its own copy of the
design and runs the check that must catch it, synthesizes the whole FPGA view, packs it for the device and
checks the constraint file against the synthesized ports. Its last line is
`N passed, M failed`. Steps listed in `tests/known_misses.txt` are reported as misses.

## Make targets

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole design (ASIC view), slang elaboration of the FPGA view |
| `make sim CASE=<name>` | one case of `tests/cases` on both views, reads compared |
| `make sim-ci`, `make sim-long` | the CI case list, and the full-length line-rate cases |
| `make trace-check` | the trace non-interference check on both views (`tb/trace_check.sh`) |
| `make coverage` | the CI cases on both views with Verilator line coverage, merged and reported by unit and file (`flow/coverage.sh`) |
| `make netlist-smoke` | the smoke case on the synthesized netlist and on the FPGA view's RTL, reads compared |
| `make fourstate` | Icarus run of the FPGA view from power-up through one OPEN and two frames, no unknown value on any output pin, and its planted unknown caught |
| `make faults` | every planted fault of `tests/cases/faults.txt` in its own copy of the design, each caught by its check |
| `make sim-sdtrain` | the SDRAM read-capture training over round trips of 0.5 to 9.84 ns, FPGA view |
| `make synth`, `make pack` | yosys `synth_ecp5` of the FPGA view, nextpnr packing |
| `make pnr` | nextpnr on seeds 1 to 4 side by side, clock summary and placement picture |
| `make timing` | routed Fmax, hold count and clock crossings of every seed, judged by the release rule |
| `make paths` | placement of the committed seed without routing, the worst paths of every clock with nextpnr's estimated routing delays |
| `make bitstream` | ecppack of the committed seed (4) |
| `make model` | the Murphi protocol models with rumur, outside CI |
| `make full` | lint, synthesis, place and route, routed timing, bitstream, long runs, netlist smoke, coverage and models |

`flow/io_delays.py` prints the I/O cell delays of a routed SDF for the I/O budgets.
`flow/sdram_image/run.sh` places and routes the SDRAM domain alone on its real pins in a few
minutes (`runs/sdram-image.md`), and `flow/wire_by_unit.py` sums the wire length of a placed
netlist by unit. Unit testbenches sit beside their units (`rtl/*/tb`). The top-level testbench is in `tb/`,
the reference model and traffic generator in `refmodel/`, the traffic cases in
`tests/cases/`. Build output goes to `build/`, which is never committed.

## Status

Figures below come from the runs recorded under `runs/`, each named with its commit. The
place-and-route, timing and netlist smoke figures are from commit 34d0067, whose RTL,
floorplan and synthesized netlist are this commit's. The line coverage is from dc7b4aa (the
RTL of 34d0067 with the `sdram_train_count` case), the full-length runs from be9b015 (RTL
before the reset handshakes of 7296843 and the count mends of 037d92c and 34d0067, not run
again since) and the CI figures from f7b8e4f, unless a record says otherwise.

Met:

- The whole design at full size: four lanes of 64-bit words at 50 MHz, 64 connections,
  64 queues of 32 entries, 2,048 slots of 8 KB, three SDRAM channels with read-capture
  training, the MDIO master, the trace unit with 1,024 samples of 360 bits, every one of the
  244 ports with its pin and I/O standard (`doc/pin_plan.rst`, checked against the
  synthesized ports in CI).
- The full image places and routes on the LFE5U-85F-8BG756 (66,772 of 83,640 logic cells,
  80 %, 182 of 208 DP16KD) with no allow-fail option. `make pnr` routed all four seeds.
  The committed seed 4 and seeds 2 and 3 meet every clock: core_clk 64.0 to 65.9 MHz
  against 50, sdram_clk 149.8 to 156.2 MHz against 142.857, the receive clocks 161.4 to
  191.7 MHz and tx_clk 181.2 to 187.8 MHz against 125, usb_clk 145.0 to 149.3 MHz against
  60. Seed 1 misses sdram_clk at 140.27 MHz (Known issues, item 15). `make timing` passes
  the release rule (the committed seed and one other): no hold violation reported, every
  Gray-coded crossing within its bound (3.07 ns at most against 7.0 ns), every other
  crossing within its row, and every reset crossing landing in a synchronizer that its row
  of the plan names, with none from the SDRAM or USB domain into the core
  (`runs/pnr-full.md`, placement in `runs/placement-34d0067-s4.png`). `make bitstream`
  packs seed 4; the bitstream has not been loaded on a board.
- The top-level testbench drives the real top level through its pins and checks rings, staged
  data, counters and consumer signatures against the reference model. Every CI case passes on
  the FPGA view and on the ASIC view at staging latencies 2 and 40, from random initial
  values, with identical reads on all three runs (`tb/ci_cases.txt`). Every case compares
  every byte of every slot that the reference model knows in the memory models, and checks
  counters 3 and 30. The cases cover every frame, stream, PDU and ECC error with injection
  (`error_mix`), 100 and 10 Mb/s beside gigabit ports and speed changes (`speed_mix`,
  `speed_change`), MDIO reads and writes of every PHY during traffic (`mdio`), each
  domain's reset alone in mid-traffic with an access in the first cycle after it (the
  `reset_` cases), clock loss at 10, 100 and 1000 Mb/s, on two ports at once, during a
  replay and across a half-staged capsule (the `clock_loss` cases, every loss failed and
  flushed within 12.1 µs against 100 µs), replay against live traffic, the read-capture
  training at three round trips, core resets with slot writes and consumer reads in flight
  on every SDRAM channel (`reset_core_staging`, with a refresh-interval check on every
  channel), losses of PLL B's lock at four phases of the core clock and against a host
  DATA access (`lock_loss_phases`, `lock_loss_host`), a CLOSE swept over a capsule in the
  post FIFO (`close_discard_count`), every hole of the register map (`reg_holes`), the
  periodic check counters through an SDRAM-domain and a core-domain reset
  (`sdram_check_count`), failed read-capture trainings held through a core-domain reset
  (`sdram_train_count`) and host bytes waiting in the bridge through a core-domain reset
  (`reset_core_bytes`).
- The testbench asserts on both views that no port takes a transfer while its logic is in
  reset, nor after the bound that the interface note gives for a reset on the other side of
  a crossing (Resets against traffic and accesses), that the tail copy is current at every OPEN, that head copies lag by exactly two
  cycles, that the lanes see a far-side reset a cycle late and that the far-side reset
  changes only at a core clock edge two or three edges after the SDRAM reset, each seen to
  fail on a planted fault in CI (`tb/plant_checks.sh`).
- Arming, capturing and reading back the trace change no cycle of the engine: the trace
  check runs one scenario three times a view and finds the cycle-stamped engine event logs
  identical, and the captured samples equal the probed signals (`make trace-check`, in CI,
  `runs/trace-check.md`).
- The full-length cases (`make sim-long`) pass on both views with identical reads, counters
  3 and 30 at 0 and every known slot byte compared: `linerate_8k`, `min_capsules`,
  `min_frames`, `model_window_stall` and `replay_linerate`, which fills the largest legal
  hole on four ports at line rate without a MAC FIFO drop, and `error_mix_long`, the error
  mix at line rate with a full window replayed on every port (`runs/long-staged.md`, at
  be9b015). The rates were
  measured at f8741b2 (consumer at 464 to 466 MB/s against 470 MB/s offered, 6.23 M
  entries/s, `runs/long-runs.md`); the rate instrumentation was not run again since.
- The smoke case passes on the synthesized netlist of 34d0067 with the reads of the RTL
  (`make netlist-smoke`, `runs/netlist-smoke.md`), and the four-state Icarus run of the top
  level shows no unknown value on any control output from power-up through the SDRAM
  initialization, the MDIO bring-up, one OPEN and two frames (`make fourstate`, in CI,
  `runs/fourstate.md`).
- Line coverage of the RTL (wrappers of both views included) over the CI cases on both views,
  merged, is 97.8 % of all 4,639 lines and 99.3 % of the 4,566 lines that are not waived,
  against the 90 % target. The 73 waived lines (constant functions run at elaboration,
  unused state codes, a tied-off PLL reset and a word-index limit) are listed with their
  reasons in `tests/coverage_waivers.txt` (`make coverage`, `doc/verification.rst`,
  `runs/line-coverage.md`).
- CI plants every fault of `tests/cases/faults.txt` (10 active rows, two of them pin
  locations and one a PLL setting) in its own copy of the design and fails unless its check
  catches it (`runs/planted-faults.md`).
- The SDRAM read capture is trained at every initialization: each channel's forwarded clock
  (PLL B CLKOS, CLKOS2, CLKOS3) is stepped through the PLL's dynamic phase, a written pattern
  is read back at four half-cycle capture latencies, and the middle of the longest passing
  run is kept. `make sim-sdtrain` trains every channel at round trips from 0.5 to 9.84 ns,
  with an exact capture and with the budget's assumed setup and hold, and shows a channel
  without a window failing visibly (31 runs pass at 40b5332, `runs/sdtrain-sweep.md`).
- Both protocol models pass within five minutes each (`make model`, `runs/model-*.md`), and
  every counterexample is a CI case.
- Out of context the units meet a third above their clocks: ring manager 92.8 and 95.9 MHz
  (`runs/ooc-ring.md`), lane core 88.5 and 89.1 MHz with the replay order
  (`runs/replay-linerate.md`), SDRAM domain 198.4 and 191.2 MHz with the training
  (`runs/ooc-sdram.md`; 184.5 to 196.4 MHz on four seeds with the epoch mend, one of them
  under 190), the MDIO master 222.6 and 211.1 MHz, the transmit clock pattern
  292.8 and 305.9 MHz, trace unit 103.3 to 108.0 MHz (all grade 8).
- CI (`bash .ci/run`) passes on a clean clone with an empty home folder at f7b8e4f: 64
  passed, 0 failed, 44 CI cases on three runs each, the planted faults 10 of 10 and the
  reset plants 24 of 24, in 17 minutes 18 s on this machine.

Open:

- RGMII receive closes only with the PHY's receive delay, and the SDRAM read capture rests
  on a training that has run only in simulation (Known issues, item 5).
- sdram_clk's margin depends on the seed, and seed 1 of four misses it (Known issues,
  item 15).
- Logic and block RAM use exceed the customer's estimates (Known issues, item 2).
- `replay_alone`: one connection alone at line rate behind a full replay backlog outruns
  replay on the FPGA view (Known issues, item 10).
- Top-level runs with some seeds other than CI's fail at power-on, on either view (Known
  issues, item 19).
- The items listed below.

## Known issues

Each item says why it is open. Test steps that fail are listed in `tests/known_misses.txt`.

1. The image routes only with router1 and the block RAM floorplan of `flow/floorplan.py`.
   Router2 stops converging at about 9,500 overused wires, and without the floorplan the
   placer scatters each unit's block RAMs over the die (`runs/pnr-full.md`). Routing takes
   28 to 34 minutes a seed at 34d0067. The floorplan also binds each write-data FIFO's first
   flop (`mem_copy`) beside its block RAMs, which the placer had put up to 61 columns away,
   a miss of sdram_clk on two seeds of 037d92c. The block RAM's own output register would do
   the same without a floorplan if the inference used it. The SDRAM clock's margin still
   rests on the placer keeping each channel's logic near its pins.
2. Logic use exceeds the estimates (`doc/specification.rst`, Resources, measured at commit
   db04213 and not measured per unit since): ring manager 12,368 LUT4 equivalents against
   4,500 then (10,365 packed cells out of context after the banked array, `runs/ooc-ring.md`),
   staging memory 8,841 against 5,000 with 24 block RAMs against 12, register bus and host
   side 5,838 against 3,000. The lanes are below their estimate (7,908 against 9,900 each).
   The whole image packs to 66,772 logic cells at 34d0067 against 55,600 LUTs estimated,
   with the read-capture training (about 1,900 LUT4), the MDIO master and the replay order
   added since, and uses 182 block RAMs against 154.
3. SDRAM efficiency is about 71 % with the channels saturated and the consumer gets 479 to
   486 MB/s against 470 MB/s needed in the staging unit test (`runs/sdram-image.md`).
4. nextpnr 0.11.1 cannot report a hold violation between flops of one clock: its global
   clocks carry no delay, and the shortest clock-to-output time (0.33 ns) exceeds the longest
   hold time (0.28 ns). Between related clocks it applies the clock-to-clock delay with the
   wrong sign (`tests/cases/timing/tmg_hold.sv`).
5. RGMII receive does not close on its own (`doc/clock_reset_plan.rst`, I/O timing). It
   closes only with the PHY's receive delay on, which the host sets through MDIO at
   bring-up with a register of the testbench's PHY model that must be matched to the
   board's part (1.10 ns setup, 0.80 ns hold on the routed SDF of 1de9205), and its hold margin is all the clock insertion delay it can absorb,
   which nextpnr does not model. The SDRAM read capture no longer rests on figures: the
   design trains it at every initialization (SDRAM read-capture training), and a window of
   at least five steps (0.44 ns to each measured edge) exists for every round trip up to
   about 11.5 ns while the capture's setup and hold sum to 3.0 ns or less. That holds in
   simulation only. The dynamic phase ports follow a third-party reading of the sysCLOCK
   guide, whose text we could not read, the drift allowance of 0.3 ns is assumed, and
   nothing retrains a channel but an SDRAM-domain reset, which loses the staged data. What
   a loss of PLL B's lock does to stepped outputs is not known. RGMII transmit (0.30 ns
   each side against the skew limit, with the PHY's transmit delay), the USB bridge and the
   SDRAM command timing (at least 0.44 ns beyond 0.25 ns of assumed skew at every trained
   step) close. Every external figure is assumed, from the standard or a typical part, and
   not checked against the parts of the board.
6. The four-state run covers one short case on port 0 of the FPGA view, with the SDRAM
   power-up wait and the clock monitor's return time cut to 10 µs, and leaves out the ASIC
   view, clock loss, the reset of one domain and the reset checks, which Icarus cannot
   compile. In it the read-capture training ends at latency 4 cycles, steps 8 to 14, where
   the two-state runs and the testbench's prediction give 4.5 cycles, steps 12 to 27; the
   cause is not yet known, and the run reports the difference without failing on it. The
   netlist smoke case runs at a release, not in CI (about 21 to 40 minutes to build). The
   planted faults are drawn from the RTL, the constraints and the PLL settings only,
   because a fault in the synthesis or place-and-route settings could only be caught by a
   full synthesis or routing run per fault.
7. Not yet built: a top-level test of a core reset during an MDIO frame. 100 and 10 Mb/s are
   tested at the top level in full duplex only, with speed changes between frames. At
   10 Mb/s a full frame reaches the lane up to 76 µs after its end, because the frame FIFO
   publishes one word per receive clock, so a capsule that ends that close before a clock
   loss is lost with its connection. A transmit-domain reset can cut a TXC high phase short.
   The trace non-interference check (`make trace-check`, in CI) covers one
   capture configuration (`tb/README.md`, Trace non-interference check). Each domain's reset
   alone is tested at the top in mid-traffic with an access in the first cycle after it ends
   (the `reset_` cases), except an SDRAM-domain reset with slot writes outstanding, which
   only `model_reset_in_stage` and the lane-triggered loss of `lock_loss_phases` (a window
   write) come near, and a USB reset that drops a pending reply.
8. The event counters size each pending count from a table of the largest event rate of its
   source, which is reasoning about the other units and not a measurement. The sticky
   `saturated` flag (STATUS[12]) shows a count that reached its limit.
9. The trace unit's next release (a second trigger set and timestamps within a tenth of the
   unit) measured 263 LUT4 and 16 CCU2C for the second set with read-back in a trial
   synthesis, which leaves little of its budget for the timestamps.
10. Replay is slower than a gigabit port on the FPGA view. A lane takes live segments ahead
    of replay, so a live frame waits for at most one replay chunk, and `replay_linerate`
    fills the largest legal hole on four ports at line rate with no MAC FIFO drop
    (`runs/replay-linerate.md`). But a chunk of 512 bytes holds the stage for the whole read
    latency, and replay moves only about 83 MB/s between live segments. A connection that
    fills its port alone behind a 64 KB backlog outruns it, reaches the window-memory limit
    and loses frames (`replay_alone`, a known miss). Chunks of 2 KB hung the lane core
    testbench, because the capsules that complete inside a chunk must fit in the post FIFO
    while the chunk's reads hold back their acknowledgments. An RST or a command for
    a connection that still replays waits for its whole backlog and holds the lane input
    meanwhile (up to about 700 µs). `replay_rst_close` checks that order with an idle gap
    behind the RST, and no case sends one at line rate. `model_window_stall`
    reaches the window-memory wait it was written for only on the ASIC view
    (`tests/cases/README`).
11. Staged data are compared whole only where the reference model knows them. The bytes
    that a discarded or aborted capsule may have written, every slot after an SDRAM-domain
    reset, the slots of order-free queues and the reassembly windows are never compared
    (`tb/README.md`, Staged data). That comparison reads the testbench's memory models, and
    the host path (`STAGE DATA`) reads only up to 512 bytes at each end of a slot in CI.
12. There are two dual-clock FIFO cores: `stg_cdc_fifo` for the 18 staging FIFOs of the FPGA
    view (Gray-compared registered flags, two-stage count, optional input and output stages)
    and the common `async_fifo`, now used only by the two bridge FIFOs. They share one reset
    handshake (`cdc_reset_handshake`). They should become one,
    but the staging core's registered fill count lags writes by up to two cycles, and the
    bridge's receive side stops with six places left on that count, so the bridge margin has
    to be derived again first.
13. The tail copy at OPEN, the three-cycle lag of the head copies and the lanes' view of a
    far-side reset are asserted in every top-level run (`doc/specification.rst`, Pointer
    copies), each seen to fail on a planted fault (`tb/plant_checks.sh`). No CI case has a
    post under way when the far side resets, so that assertion has run only on its planted
    input. Such a post completes and its entry lies beyond the lost mark, although its slot
    data was written before refresh stopped, so the consumer compares its CRC and may count
    130 instead of 133. The lost-mark cases in which a far-side reset meets a tail write, a
    lookup or a free in one cycle are checked in the ring manager's unit testbench only,
    because the reference model predicts lost entries only when nothing is in flight.
14. A field write that arrives while an OPEN reads the fields waits until the OPEN has read
    them (`doc/interface.rst`), which the host unit testbench checks in every cycle of an
    OPEN and `reset_core` once through the pins, behind an OPEN that waits for the tail-copy
    clear after a core reset. No top-level case places a field write behind an OPEN that
    does not wait.
15. sdram_clk's margin depends on the seed. At 34d0067 seed 1 misses it at 140.27 MHz, on
    a flop of requester 1's sequencer placed beside its FIFOs at row 77 into the arbiter at
    row 21 (3.47 ns of routing in the first net), and the other seeds meet it by 4.9 to
    9.4 %, short of the third that a unit keeps out of context. The committed seed moved
    from 1 to 4 with that run, a choice among the four reported seeds and not a fix. At
    64109ad, on a netlist that differs by three flops in the core domain, every seed had
    met it, the worst by 4.6 %. The worst paths are routing across the SDRAM logic, from a
    sequencer into the arbiter or a channel's controller, or from the training logic into a
    channel's controller. At 15ad0ab seed 2 missed it at 127.39 MHz across channel 2's controller,
    whose training compare result the placer had put near PLL B at the top while the
    command logic sits near the pins at the bottom. A floorplan region for each channel's
    controller or a register on the compare result is the fix in view. Regions did not
    legalize in the analytic placer when tried for the FIFO copy flops (`runs/pnr-full.md`),
    and no register was tried. The SDRAM image alone
    (`flow/sdram_image/run.sh`) missed 142.857 MHz on seeds 1 and 2 at 40b5332 in the same
    way (`runs/sdram-image.md`).
16. A slave that answers the register bus after its 4,096-cycle time-out has that answer
    taken for the next transaction waiting on the bus (`doc/interface.rst`), found by
    reading `regbus_decode.sv` and not fixed; no case reaches it. Line coverage misses 31
    lines that are not waived (`doc/verification.rst`, Line coverage), among them a
    training that fails only its confirming trial, PHY symbol errors and bad preamble
    bytes, and ECC event saturation.

17. The routed check finds synchronizers by the end of their instance path and first stages
    by the net name `meta`, which the routed netlist keeps today. A lost name gives a false
    failure, not a false pass. Synthesis merges identical synchronizers, so a merged one is
    checked as the one copy that remains, and the two PLL locks are one source group to the
    check. Without an SDF the check stops on an IOLOGIC pin that its cell table lacks, so the
    whole image is checked only through the SDF.
18. The reset handshakes bring their own limits. A staging request taken in the two or three
    core cycles before the far-side reset rises is dropped on the SDRAM side and aborted
    (`doc/specification.rst`, Reset of one domain). The FIFO handshake assumes that a
    side's own reset outlasts the other side's synchronizer, and two SDRAM resets within
    about 100 ns were reasoned about, not simulated. nextpnr does not time the reset-to-output
    arcs of the flops that hold each FIFO side in reset. The first command byte after a USB
    reset now comes 12 bridge cycles after its end in `reset_usb` (the testbench allows 14).
    The bridge may take bytes from `usb_d` in the first seven `usb_clk` edges of a
    core-domain reset, and they are lost (`doc/interface.rst`, Resets against traffic and
    accesses). Over 16 seeds a view, `reset_core_bytes` saw 21 such bytes on the ASIC view
    and 20 on the FPGA view, the last at edge 6. No plant exercises a byte sent or a FIFO
    side moving during a USB-domain reset, or the transmit FIFO's core side during a
    core-domain reset.
19. The top-level runs start every flop at a random value and CI runs seed 1 only. With
    other seeds some runs fail at power-on, before any case traffic: `reset_core_bytes`
    fails on the ASIC view with seeds 2, 7 and 13 (MDIO_STATUS reads random values such as
    `ca780002` at bring-up) and on the FPGA view with seeds 8 and 11 (read-capture errors
    and a measured `sdram_clk` period of 0 ns), and `smoke` fails in the same way with seed
    2 on the ASIC view and seeds 8 and 11 on the FPGA view. Other cases were not run with
    other seeds. In the ASIC view the
    MDIO master's frame side runs on the housekeeping clock, which stands still while the
    core reset holds its divider. Our reading is that Verilator gives a flop with an
    asynchronous reset its reset only at a falling edge of the reset or at an edge of its
    clock, so a reset that is low from time 0 leaves those flops at their random values,
    which a chip's level-sensitive reset would clear. This was not confirmed by a run with the
    reset pulsed, and the FPGA view's failures were not traced.

## Tools

yosys 0.69 with its built-in slang front end, nextpnr-ecp5 0.11.1 with Project Trellis and
ecppack, Verilator 5.046, Icarus Verilog 13, Python 3 (standard library only), and rumur from
Debian for the protocol models.
