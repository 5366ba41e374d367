# Top-level testbench

The testbench drives `nvt_top` through its pins only. Four RGMII PHY models send the frames
of a case at 1000, 100 or 10 Mb/s on drifting receive clocks and check each port's TXC, three SDR SDRAM models check every command
of the staging controllers, and a USB bridge model carries the register protocol for the host
script runner. The runner executes `host.script`, counts every compared register word as a
check, and adds every error that a model reports. The last line of a run is
`N passed, M failed`, and the exit status is 1 if anything failed or timed out.

```sh
tb/run.sh --view fpga build/tb/cases/smoke              # a generated case folder
tb/run.sh --view asic tests/cases/smoke.traffic         # generated into build/tb/cases/smoke
tb/run.sh --view fpga --build-only
tb/run.sh --view asic --no-build --run smoke-lat40 tests/cases/smoke.traffic +stg_latency=40
tb/compare_views.sh tests/cases/smoke.traffic           # both views, two staging latencies
tb/unit/run_unit.sh                                     # model harnesses
```

`--run` names the log and the generated case folder, so that one case can run several
times side by side, and `--no-build` takes the view as last built. `--data-limit <bytes>`
is handed to the reference model, whose script then reads only the first and last
`<bytes>` of each slot. The host starts its script when the reset button is released. `TB_BUILD` moves the
build and case folders from `build/tb` (for example `TB_BUILD=build/tb2`).

`tb/compare_views.sh` runs a case on the FPGA view and on the ASIC view at a staging latency
of 2 cycles and of 40 cycles with up to 16 cycles of jitter, each with a reads log, and
passes only if all three runs pass and the three logs are identical. The requirement is the
same ring contents and staged data on both views, and the reads log holds exactly those
values. `--compare-only` compares the logs of the last runs again. `tb/ci_cases.txt` lists the
cases that CI runs this way, with their options and wall times, and
`tb/compare_views.sh --list tb/ci_cases.txt` runs them all.

The FPGA view is built from `rtl/files_common.f`, `rtl/files_fpga.f` and the primitive
models in `tb/prims/`, the ASIC view from `rtl/files_common.f` and `rtl/files_asic.f`. Builds
go to `build/tb/<view>/`. While the design's lists are incomplete, `TB_RTL_LISTS` can name
other lists (for example `TB_RTL_LISTS="-f build/tb/common.f -f build/tb/fpga.f"`). The `stub` view replaces the design with `tb/unit/nvt_top_stub.sv`,
a stand-in with the same pins that answers a few registers and counts frames.

`make fourstate` runs the same testbench in Icarus on the FPGA view, with `tb/fourstate.sv`
as a second top module that watches every output pin for unknown values (Planted faults and
the four-state run, Four-state run).

## Plusargs

| Plusarg | Default | Meaning |
|---|---|---|
| `+case_dir=<dir>` | (required) | folder with `host.script` and `port0.frames` to `port3.frames` |
| `+ppm0=` to `+ppm3=<int>` | -100, 100, -37, 61 | receive clock offset of each PHY |
| `+timeout_us=<n>` | 20000 | simulated time limit, a failure when reached |
| `+reads_log=<file>` | none | every value read by R, B, F and POLL under its mask, one line each |
| `+seed=<n>` | 1 | start phases of the PHY clocks, bridge stalls, X values in Verilator |
| `+usb_stall=<percent>` | 5 | chance per bridge clock that RXF# or TXE# is held high |
| `+parse_only` | off | checks the script and frame files without running them |
| `+sdram_print_limit=<n>` | 20 | messages printed per SDRAM check |
| `+verilator+rand+reset+<0,1,2>` | 2 | initial values of the design's flops and memories in Verilator |
| `+verilator+error+limit+<n>` | 1,000,000 | design assertion messages before Verilator stops |
| `+phy_rx_delay_strap` | off | every PHY comes out of reset with its receive delay on, for the stub view, which has no MDIO master |
| `+stg_latency=<n>`, `+stg_jitter=<n>` | 8, 0 | ASIC view: latency and added random jitter of the staging memory model, in core cycles |
| `+trace_level=<n>` | 0 | `TRACE` lines of level n and below are run, the others only take their time |
| `+event_log=<file>` | none | cycle-stamped log of the engine's events (see Trace non-interference check) |
| `+probe_record=<file>` | none | the probe group of every cycle from each trace ARM, for 16,384 cycles |
| `+plant_delay_line=<n>` | 0 | script line n starts 20 ns (one core cycle) late |
| `+plant_slot_read` | off | every `TRACE` line that runs also reads ID |
| `+plant_record=<n>`, `+plant_record_bit=<b>` | none, 0 | bit b of sample n is inverted in the probe record |
| `+plant=<fault>` | none | a planted fault of the reset checks (see Reset checks), for `tb/plant_checks.sh`, or of the far-side reset monitor |
| `+sdram_read_path=<ns>`, `+sdram_read_path<c>=<ns>` | 5.4 | round trip of the read data of every SDRAM channel, or of channel c |
| `+sdram_capture_setup=<ns>`, `+sdram_capture_hold=<ns>` (and `<c>=`) | 0, 0 | setup and hold of the capturing register, which narrow the read data eye (their sum must stay under 4.1 ns) |
| `+sdram_board=<ns>`, `+sdram_board<c>=<ns>` | off | round trip of the board; the model then drives DQ until tHZ plus this after a read burst |

Verilator would stop at the first `$error` of a design assertion, so `tb/run.sh` raises the
limit and then counts every assertion message in the log as a failure. It lists them by
file and line, and says how many came before the core reset was released, which the
testbench marks in the log. Such early messages come from flops that still hold their
random initial values. They are design faults all the same, and a run that avoids them with
`+verilator+rand+reset+0` says so in the CI list.

The reads log has no times, so the logs of two runs (for example the two views) can be
compared with `diff`. A POLL logs only its last read, because the number of reads depends
on timing. Bits outside a read's mask are logged as 0, because status bits such as the
SDRAM channel states differ between the views, and a `VIEW` line logs nothing.

With `+parse_only` the runner also checks that the `SEND` lines of each port release
exactly the frames of its frames file.

## Host script

The script and frame formats are those of the traffic and reference model notes (Host script
and Output files). `STG_LATENCY <cycles> <jitter>` sets the ASIC view's staging model for the
requests that follow and overrides `+stg_latency` and `+stg_jitter`. The FPGA view's build
skips the line with a message, because `tb/run.sh` defines `TB_VIEW_ASIC` or `TB_VIEW_FPGA`
and only the ASIC build refers to the model. Host operations after `after <ns>` in a traffic
file come out as `WAIT_NS <ns>` behind the phase's `SEND` lines, which return at once, so
they run while the frames are on the wire. A frame line gives the idle bytes before the frame, then the frame from
the destination MAC through the FCS. The runner adds these operations. The generator writes
`STOP_CLOCK` and `START_CLOCK` for the `clock_stop` and `clock_start` directives and
`STAGED` at the end of every script, `LINK_SPEED` for `speed`, and the others only appear in tests written by hand:

| Operation | Effect |
|---|---|
| `STOP_CLOCK <port>`, `START_CLOCK <port>` | stops a PHY's receive clock (a frame on the wire is cut) and starts it again |
| `LINK_SPEED <port> <mbps> <ns>` | takes a PHY's link down for `<ns>` and brings it up at 10, 100 or 1000 Mb/s, returning when it is up |
| `LOSE_CONTENTS <channel>` | fills an SDRAM with noise and requires a new initialization |
| `RESET_BUTTON <ns>` | holds `rst_btn_n` low, once the bridge has taken the bytes queued before it and 1 µs later, and makes the SDRAMs lose their contents |
| `STAGED <addr> <n> <w0> ...` | compares n bytes of the staging memory from byte address addr with the words, read from the memory models |
| `USB_BYTES <b0> <b1> ...` | raw bytes to the bridge, for bad commands |
| `GATE <domain> <byte>` | holds byte `<byte>` of the next command in the bridge until the reset of `CORE`, `TX`, `SDRAM` or `USB` ends |
| `SEND_AT_RX_END <port> <count>` | releases frames that start at the first receive clock edge after the port's MAC write side leaves reset |
| `SDRAM_DAMAGE <channel> <bank> <row> <column> <bit>` | inverts one bit of a word in the channel's SDRAM model, once the model holds no other damaged word (FPGA and netlist views) |
| `SDRAM_MEND <channel>` | puts the damaged word back, and fails if there is none or if it was written in between (FPGA and netlist views) |
| `SDRAM_TRAIN_FAIL <channel>`, `SDRAM_TRAIN_MEND <channel>` | inverts bit 0 of every beat that the channel's SDRAM model reads from the training row (bank 0, row 8191) until the mend, and fails if the row is already in that state (FPGA and netlist views) |
| `VIEW <view> <operation>` | runs an `R` or `POLL` line in the `FPGA` (also netlist) or `ASIC` view only, checked but kept out of the reads log |
| `PLL_UNLOCK <event> <ps> <ns>` | drops PLL B's lock `<ps>` after a rising `core_clk` edge and raises it again `<ns>` later, and returns at once. The edge is the next one (`CORE`), the one at which staging requester r raises a request (`REQUEST<r>`), the next one at which r's request is taken (`ACCEPT<r>`), or the one at which the host link raises a bus request for the staged-data DATA register (`DATA`) |

`POLL` takes an optional fifth argument, the time in ns from the start of one read to
the start of the next, where it would otherwise read again at once. The ASIC view skips
`SDRAM_DAMAGE`, `SDRAM_MEND`, `SDRAM_TRAIN_FAIL` and `SDRAM_TRAIN_MEND` with a message,
since its staging memory has no SDRAM, and a loss of contents forgets the damage but not a
blocked training row. A `VIEW` line is for a register whose value depends
on that difference, such as the periodic check counters (170 to 172), which the ASIC view
reads as 0. Its reads stay out of the reads log, so the logs of the two views still
compare, and each view checks its own value.

A write of `RESET_CTRL` that sets bit 5 pauses the refresh checks of all three SDRAMs. The
write that clears it again makes them lose their contents and require a new initialization,
because refresh stopped in between (a script reads staging ready low before the release).

Two operations serve the trace check. `T <addr> <n>` reads n words in one burst and logs
them under kind `T` without a comparison. `TRACE <level> <ns> <operation>` runs a `W`, `R`,
`POLL` or `T` line when `+trace_level` is at least `<level>`, and in every case returns
exactly `<ns>` after it started. A line that runs must leave the bridge idle 1 µs before
its end, or it fails, so the host accesses after it find the bridge in the same state and
time whether the trace line ran or not.

## Staged data

Every case compares its slots twice. The host path reads the data of every entry still in a
ring through `STAGE DATA`, the whole of it or, with `--data-limit <bytes>`, the first and last
`<bytes>` of each slot. At the end of the script the `STAGED` lines compare every byte of
every slot that the reference model knows, whatever the data limit, including the slots of
entries that the consumer has taken and freed. The model knows the bytes of the last posted
capsule of a slot and the older bytes past its length, and leaves out bytes that a discarded
or aborted capsule may have written, every slot after an SDRAM-domain reset, and the slots
of order-free queues (traffic format, Staged slots). `STAGED` reads the memory models
directly, so it costs no simulated time. The ASIC view's model holds byte a in byte a mod 16
of word a / 16. In the FPGA view block b = a / 32 sits in SDRAM b mod 3 at column
{b[5:0], a[4:2]}, row b[19:8] and bank b[7:6] xor b[9:8] xor ... xor b[19:18], as the
controllers place it, byte a mod 4 of the word. A reads log holds a CRC32C of the bytes of
each line, so `tb/compare_views.sh` compares the slots of the two views too.

| Cases | Host path (`STAGE DATA`) | `STAGED` |
|---|---|---|
| CI list, `--data-limit 512` | first and last 512 bytes of each slot left in a ring, all of it up to 1,024 bytes | every known byte of every slot |
| `error_mix` and `reset_core_staging` in CI, `--data-limit 64` | first and last 64 bytes of each slot left in a ring | every known byte of every slot |
| `linerate_8k`, `model_window_stall`, `replay_linerate` | none (the consumer frees every entry) | every known byte of every slot |
| `error_mix_long` (`data_limit 512`) | first and last 512 bytes of each slot left in a ring | every known byte of every slot |
| `min_capsules`, `min_frames` | none (the capsules carry no data) | none (nothing is staged) |

The consumer also recomputes the data CRC of every entry that it takes (counter 130), and
the reads compare each side entry's `dcrc`.

`STAGED` was seen to fail once on a bad input: one expected byte of a `smoke` script changed
gave `1 bytes differ, first byte 390 at 0004186` on the FPGA view, and the line passed again
with the byte restored.

## Models

`rgmii_phy_model` reads its frames file when a frame is released. It sends the preamble
(seven 0x55), the SFD and the frame, with the data a quarter period ahead of each clock
edge. At 1000 Mb/s a byte takes one clock, the low nibble and RX_DV for the rising edge, the
high nibble and RX_DV xor RX_ER for the falling edge. At 100 and 10 Mb/s (25 and 2.5 MHz) a
byte takes two clocks, low nibble first, each nibble repeated at the falling edge as RGMII
2.0 allows. Between frames RXD carries the in-band status (link up, the clock speed, full
duplex), or link down while `phy_rst_n` is low. Frames wait while the PHY is in reset. Edges
are placed on absolute times, so a drift of a few ppm is exact over a long run. The data
lead the clock edge only while the PHY's receive delay is on. With it off, as after every
PHY reset, each clock edge comes 0.5 ns ahead of its data (the RGMII TskewT limit), so
the design takes the previous nibble and receives nothing. A case therefore passes only if
the host script has set the delay through MDIO.

`mdio_phy_model` is the management side of the four PHYs on the shared `mdc` and `mdio`.
Port k's PHY answers at address k + 1 and has five registers: control (0, reset 0x1140,
bits 15 and 9 read back as 0, 5:0 reserved), status (1, 0x796D), the identifiers (2 and 3,
0x4E56 and 0x4D40 + k) and an RGMII control register (20, reset 0, bit 1 the receive
delay). Other registers read 0. A PHY in reset does not answer and takes its reset values.
It drives its bits of a read 300 ns after MDC rises, the latest that clause 22 allows.
Thirty-two ones and a 0 start a frame wherever they come, so a cut frame is forgotten.
The reference model (`refmodel/phy.py`) has the same registers.

A port starts at 1000 Mb/s. `LINK_SPEED` waits for the end of the frame on the wire, sends
link-down status for half the given time, changes the clock at a byte boundary after a
falling edge (so the low phase across the change lasts between the two half periods), sends
link-down status for the other half and then link-up status at the new speed. Frame gaps
are counted in byte times of the current speed.

While the link is up, the receive clock runs and the PHY is out of reset, the model checks
the port's TXC: every high phase must last 40 to 60 % of the period of the link's speed
(8, 40 or 400 ns), every low phase at least 40 %, and TXC must not rest for more than 1 µs.
A longer low phase is a stopped clock, which RGMII allows while the MAC does not know the
speed. Phases that start within 5 µs of a speed change or of the PHY's reset release, or
within 150 µs of power-on, of `START_CLOCK`, of a write of `RESET_CTRL` or of
`RESET_BUTTON`, are not judged, because the design's receive domain must be released and
its status carried to the transmit clock first. The first ten TXC errors of a port are
printed, and all are counted.

`sdram_model` is a 16M × 32 SDR SDRAM (4 banks, 8,192 rows, 512 columns, burst of 8, CL 3).
Its assumed timing figures are in one table at the top of the file. Read data are valid from
tAC after the clock edge before a beat to tOH after the beat's edge, with noise in between,
and are delayed by a round trip for the pads and the board (5.4 ns from `tb_top.sv`, or
`+sdram_read_path`). A capture setup and hold shorten the valid span at either end, so the
design's input cells, which sample exactly at the edge, see the data as cells with that
setup and hold would. With `+sdram_board` the model drives noise after the last beat of
a burst until tHZ (5.4 ns) plus the board's round trip, when that is later than the end of
the data, because the write data of this testbench leave the pins without pad delay. The
model's own unit harness runs without it.

In the top level each SDRAM model also fails the run when its channel goes more than
1,100 clocks without a REFRESH, from the end of an initialization until its refresh
checks pause. The controllers refresh every 1,000 clocks (specification, SDRAM efficiency
and load), and the margin covers a refresh that waits for the ops under way. The summary
gives each channel's longest time without a REFRESH. The unit harness has no scenario for
this check. It was seen to fail on `reset_core_staging` at commit 8b60726, where channels
1 and 2 issued no command after the first core reset (`no REFRESH for 1101 clocks`).

`usb_bridge_model` is a 245-style synchronous FIFO at 60 MHz. A byte moves at a rising edge
where RD# and RXF# are low, or WR# and TXE# are low. The bridge drives the bus while OE# is
low, and its flags and read data change 7.15 ns after the edge.

The primitive models follow the behaviour that the ECP5 documentation describes. EHXPLLL
measures its reference and runs the VCO at the reference divided by CLKI_DIV and multiplied
by CLKFB_DIV and by the divider of the feedback output. Each output lies CPHASE − (DIV − 1)
plus FPHASE/8 VCO periods after the feedback output, which is in phase with the reference.
LOCK rises 10 µs after the outputs start, and `PLL_UNLOCK` holds it low while the outputs
run on. With `DPHASE_SOURCE` enabled, the falling edge of
a PHASESTEP pulse moves the output that PHASESEL selects (0 to 2 for CLKOS to CLKOS3) by an
eighth of a VCO period, later with PHASEDIR 0 and earlier with 1, from its next rising edge
not yet scheduled. That reading of the sysCLOCK guide was not checked against its text. IDDRX1F presents both samples of a cycle on
the next rising edge, ODDRX1F drives D0 in the high phase and D1 in the low phase, and the
I/O registers take their configuration values at time 0.

## Trace non-interference check

`tb/trace_check.sh` (`make trace-check`, and a CI step with `--no-build --together`) runs
`tests/cases/trace_noninterference.traffic` three times on each view: with `+trace_level=0`
(the trace is never touched), 1 (armed in mid-traffic, triggered and polled until done, then
`STATUS`, `TRIGGER` and `MATCHES` read) and 2 (the same, then all 12,288 buffer words read in
one burst while port 0 still carries traffic). The ASIC view runs at a staging latency of 40
cycles with 16 of jitter. The three runs of a view go side by side, and `--together`
starts both views' six at once. The host operations of the engine fall at the same times in
all three runs, and `tb/trace_check.py` then requires:

- the engine event logs of the armed and the read-back run equal the idle run's, line for
  line;
- the reads logs equal the idle run's once every `T` line and every read of the trace
  region (0x08_0000 to 0x08_FFFF) is taken out, and the idle run reads no trace address;
- `STATUS`, `TRIGGER` and `MATCHES` of both trace runs equal a model of the capture rules
  of the interface note (Trace) applied to the probe record, which also gives the trigger
  sample;
- each of the 1,024 buffer samples read back equals the recorded probe group of the newest
  sample stored at that index, all 360 bits.

`engine_log` (in `tb/engine_log.sv`, instantiated in `tb_top`) reads the design by
hierarchical names, the same on both views, and writes one line per event, stamped with the
core cycle (`c`) or, for SDRAM pins, with the channel and its clock cycle (`s<ch>.<n>`):

| Line | Event |
|---|---|
| `BUS`, `ACK` | register bus request and answer of every slave but the trace unit |
| `CMD`, `TBL` | connection command handshake of a lane, steering table write |
| `POST` | lane post word accepted by the ring manager |
| `RAMW`, `SIDEW` | ring block RAM write of either bus, side table write |
| `FREE`, `HEAD`, `TAIL`, `BIND` | consumer free, head and tail copy writes, queue binding |
| `REQ`, `WDATA`, `RSP` | staging request, write data and response of every requester |
| `EVENTS` | the counter increment vector, in every cycle with an event |
| `FAILED` | a change of any lane's failed-connection mask |
| `HASH` | every 1,024 cycles, a running hash of probe groups 0 to 2 over every cycle |
| `SD`, `DQ` | SDRAM command (CS# low, not NOP) and the eight beats of each write burst, FPGA view |

The bridge stalls stay on at 5 %. They follow the bridge clock, not the traffic, so the
three runs see the same pattern. The probe record takes the group last written to `GROUP`
on the register bus, from the cycle before each ARM request that reaches the trace unit,
which the interface note makes sample 0.

Each comparison was seen to fail once, on the ASIC view, with the plants below, and to
pass without them (run record Trace non-interference). The sample numbers suit the ASIC
view, where the trigger is sample 7016 and the first match sample 5608.

| Plant | Fails |
|---|---|
| `--plant read +plant_delay_line=78` (first engine read after the read-back) | engine events, the `BUS` line one cycle later |
| `--plant armed +plant_slot_read` | engine events and reads outside the trace, and the `TRACE` budget |
| `--plant read +plant_record=7000` | buffer samples, one sample differs |
| `--plant armed +plant_record=6000 --plant armed +plant_record_bit=282` | `STATUS` and `TRIGGER` against the model |
| `host_link.sv` driving stale write data on reads, through `TB_RTL_LISTS` | engine events, the write data of the first engine read after a trace burst |

Known gaps of the check:

- The ASIC view has no SDRAM pins, so its log holds the staging port only.
- One capture is checked: group 3, one trigger field, a wrapped buffer. FORCE, STOP, the
  other groups, a capture that does not wrap and a `GROUP` write during a capture (which
  the unit ignores and the record would follow) are not. The CI case `trace_capture`
  checks their register outcomes, but not that they leave the engine alone.

## Checks

Every check below was made to fire exactly once, and alone, by a bad input in the unit
harnesses (`tb/unit/run_unit.sh`). The X check runs only under Icarus. The MDIO checks run
only from the release of the reset button and while some PHY is out of reset, because a
PHY in reset ignores the bus and the design's flops hold random values until the first
clock edges in reset.

| Model | Check | Fails when |
|---|---|---|
| SDRAM | tCK, tCH/tCL | a clock period under 7 ns, a high or low phase under 2.5 ns |
| SDRAM | setup, hold | CS# or DQM at any edge, command and address with CS# low, write data, change within 1.5 ns before or 0.8 ns after the edge |
| SDRAM | unknown input | X or Z on a command, address, DQM or unmasked write data after the power-up wait |
| SDRAM | power-up wait | any command but NOP in the first 100 µs |
| SDRAM | initialization order | REFRESH or MRS before PRECHARGE ALL, MRS before two REFRESH |
| SDRAM | not initialized | ACTIVE, READ or WRITE before the initialization ends |
| SDRAM | ACTIVE to open bank, access to idle bank | bank state wrong for the command |
| SDRAM | tRCD, tRAS, tRP, tRC, tRRD, tRFC | 15, 42, 15, 60, 14 and 60 ns (tRAS also at an auto precharge) |
| SDRAM | tWR, tMRD | 2 clocks from the last write data to PRECHARGE, from MRS to any command |
| SDRAM | bank not idle | REFRESH or MRS with a bank active |
| SDRAM | refresh overdue | more than 8 refresh commands behind one per 7.8125 µs |
| SDRAM | refresh window | a row not refreshed for 64 ms |
| SDRAM | mode register | not burst of 8, sequential, CL 3, burst writes |
| SDRAM | bus contention | write data taken at the edge of an unmasked read beat, or the bus not reading what the model drives |
| USB | setup | RD#, WR#, OE# or write data changing within 7.5 ns of CLKOUT |
| USB | RD# without OE# | RD# low without OE# low at the edge before |
| USB | WR# with OE# | WR# low while the bridge drives the bus |
| USB | bus contention | the bus not reading what the bridge drives |
| USB | unexpected byte | a byte from the device with no reply due |
| USB | unknown input | X on a strobe out of reset |
| PHY | frames file | a bad line, or a release past the end of the file |
| MDIO | MDC high time, low time | under 160 ns (IEEE 802.3 22.2.2.11) |
| MDIO | MDC period | under 400 ns, rising edge to rising edge (22.2.2.11) |
| MDIO | setup, hold | the engine's MDIO changing within 10 ns before or after MDC rises (22.3.4, Figure 22-17) |
| PHY | TXC phase | a TXC high phase outside 40 to 60 %, or a low phase under 40 %, of the period of the link's speed |
| PHY | TXC stopped | TXC quiet for more than 1 µs while the link is up |
| PLL | phase inputs | a PHASESTEP pulse under 5 ns, PHASESEL or PHASEDIR changing within 5 ns before its rise or after its fall, or unknown at its fall (Icarus), a step of the feedback output, any change of PHASELOADREG |
| Runner | script | an unknown operation, a bad or missing argument, a script without END |

## Synthesized netlist

The `netlist` view replaces the design with the netlist of `make synth`, written as Verilog
by yosys (`build/netlist/nvt_top_syn.v`). The LUT, flop, carry and distributed RAM cells
come from the models that the installed yosys provides (`common_sim.vh` and `ccu2c_sim.vh`
of its `ecp5` folder). Three cells are modelled here, because yosys declares the block RAM
as a black box and its I/O buffer model tests an input for Z, which Verilator cannot build:
`tb/netlist/DP16KD.sv` (the widths, write modes and resets that synthesis uses in this
design, and a stop on any other setting) and `tb/netlist/TRELLIS_IO.sv`, while the PLL,
DDR and clock buffer cells are the models of `tb/prims/`. `tb/run.sh` copies the installed
models without their I/O buffer into the build folder.

`make netlist-smoke` (`tb/netlist_smoke.sh`) runs the smoke case unchanged on the netlist
and on the FPGA view's RTL, with the same options as CI, and passes only if both runs pass
and their reads logs are identical. The netlist view takes about 21 minutes to build on
this machine (Verilator and the compiler on 10 cores) and 93 s to run the smoke case, so
it runs at a release and not in CI. Cells start at their set or reset values, not at
random ones, and the core reset release is not marked in the log.

The testbench also measures the PLL outputs once both PLLs have locked and compares them
with the clock and reset plan: the periods of `tx_clk` (8 ns), `core_clk` (20 ns) and
`sdram_clk` (7 ns), the period of channel 0's forwarded clock (7 ns) once every channel is
initialized, since the training steps it before, and in the FPGA view `core_clk` rising
with `tx_clk`. The forwarded clocks' phases are the training's, checked against the
predicted window (below). It fails on a planted fault that moves
`core_clk` by an eighth of a VCO period, and on the ASIC view's clock model, whose `core_clk`
rises 6 ns after `tx_clk`, which is why the phase is checked in the FPGA view only.

## Reset checks

`reset_checks` (`tb/reset_checks.sv`) watches the design by hierarchical reference on both
views and counts every violation as a model error. It finds the end of each domain's reset
from the design's synchronizer outputs (`core_rst_n`, `tx_rst_n`, `sdram_rst_n`, the USB
domain's reset, and for a receive domain the MAC's write-side reset), opens the bridge's gate
there and reports the first access after it.

| Check | Fails when | Plant |
|---|---|---|
| MAC FIFO sides | a write while the receive or core side is in reset, a read while the core is | `mac_fifo` (write only) |
| staging port | a request taken while `stg_far_reset` is high or the core is in reset | `stg_ready` |
| bridge, USB reset | a byte taken from or given to `usb_d`, or a byte FIFO's USB side moving, while `usb_dom_rst_n` is low | `bridge` (byte taken only) |
| bridge, core reset | a byte taken from or given to `usb_d` after the seventh `usb_clk` edge from the fall of `host_rst_n`, or a byte FIFO's USB side moving after the fourth | `bridge_take_late`, `bridge_send_late`, `bridge_fifo_write_late`, `bridge_fifo_read_late` |
| host link | a byte FIFO's core side moving while `host_rst_n` is low, or after the third `core_clk` edge from the fall of `usb_dom_rst_n` | `host_link_read_reset`, `host_link_read_late`, `host_link_write_late` |
| transmit pins | `rgmii_txc`, `rgmii_txd` or `rgmii_tx_ctl` not low from the second `tx_clk` edge of a transmit reset | `tx_pins` |
| first access | its bus request more than 40 core cycles after the reset's end, or after a USB reset its command byte more than 14 bridge cycles after it | `first_late` |
| first frame | the preamble of the first frame after a receive reset not at the first rising edge after its end | `first_frame` |
| tail copy | the register block's tail copy differs from the ring manager's tail when an OPEN takes it | `tail_copy` |
| head copies | a head written in the ring manager not in every lane's copy exactly two cycles later, in order | `head_copy` |
| far-side reset | a lane's view of `stg_far_reset` not the port's a cycle late, an abort before it, a post under way at the rise not finished, or a capsule that waited at the rise posted | `far_reset`, `far_post` |

The two domains of the host link learn of each other's resets through synchronizers, so a
bridge side is judged by the other domain's reset only after a bound, counted in edges of
its own clock from the assertion (edge 1 is the first edge after it). A byte FIFO's USB side
sees the fall of `host_rst_n` through two flops and its own reset flop, which is four
`usb_clk` edges when the first flop resolves a metastable sample to the old value. The front
end may then have decided to read at that edge, and its state machine and RD# pad register
take one more byte from `usb_d` at the seventh edge. Bytes taken in a core-domain reset are
lost. The core side is put in reset by `u_usb_alive`, at the third `core_clk` edge after
`usb_dom_rst_n` falls at the latest. The simulators resolve no sample metastable, so in
them every side learns of the reset one edge earlier.

A run prints the bytes on `usb_d` at the end of every core-domain reset that had any, and
their total and latest edge in its summary. `reset_core_bytes` sends 1,500 bytes of 0x00
straight behind its core reset. Over seeds 1 to 16 the bridge took bytes from `usb_d` after
the fall of `host_rst_n` in 10 ASIC runs and 12 FPGA runs, up to 5 bytes in a run, the last
at edge 6 on both views. The runs of seeds 2, 7 and 13 on the ASIC view and 8 and 11 on the
FPGA view failed before the reset, in the MDIO status reads or the PLL and read-capture
checks after power-on, as smoke does with seeds 2, 8 and 11.

`tb/plant_checks.sh` runs every plant on the ASIC view as last built and passes only if each
run fails with its check's message. The `host_link` plants that judge the bound hold
`host_rst_n` high. Three plants move a byte at a bound itself, where the check must stay
silent: `bridge_take_last` at the seventh `usb_clk` edge, `bridge_fifo_write_last` at the
fourth and `host_link_read_last` at the third `core_clk` edge. The parts that no plant
reaches have not been seen to fail: the MAC FIFO read side, the bridge's byte sent and FIFO
sides in a USB reset, the transmit FIFO's core side in a core-domain reset, an abort ahead
of the lane's view of the rise, and an unfinished post.

## Far-side reset monitor

`far_reset_monitor.svh`, included in `tb_top.sv`, watches `sdram_rst_n`, `stg_far_reset`
and the staging ports of the design by name, the same in both views. `stg_far_reset`
crosses into the core domain through a two-flop synchronizer (clock and reset plan,
crossing 11), so the monitor fails a run when it:

- changes other than at a rising edge of `core_clk`;
- rises before the second `core_clk` edge after `sdram_rst_n` falls, or is still low at
  the third while the SDRAM domain stays in reset;
- rises without an SDRAM-domain reset, or falls while the domain is in reset;
- sees a staging request taken from the rise on while `sdram_rst_n` is low. A request
  taken in the cycles before the rise is dropped on the SDRAM side and answered with an
  abort (specification, Reset of one domain).

It prints the phase of each assertion in the core cycle and the edges to the rise. Nothing
is judged while the core domain is in reset, nor before its first release. The lanes' view
of the rise, the order of aborts and the posts at the rise are the reset checks' (Reset
checks). The monitor was seen to fail at 8b60726, whose synchronizer is reset by
`sdram_rst_n` itself, so that `stg_far_reset` rose in the same time step as every
assertion: at the phase of the lock loss in `lock_loss_phases` and `lock_loss_host`, and
zero edges after a `RESET_CTRL[5]` write in every case that makes one. Each check also
fails on a plant of its own, run by `tb/plant_checks.sh` on the ASIC view in `reset_sdram`
(`+plant=far_late`, `far_drop`, `far_spurious` and `far_taken`, which hold the rise back
for four cycles, drop the signal for a cycle, raise it for a cycle outside a reset and
present a host request taken in the cycle after the rise).

## Clock-loss monitor

`loss_monitor.svh`, included in `tb_top.sv`, watches each lane core by name, which is the
same in both views. When a port's receive domain goes down while its PHY model's clock is
stopped, it takes the time of the last receive clock edge and waits for the first core
cycle in which every open connection of the lane is failed, and then for the first cycle in
which the lane is flushed (no staging request outstanding, post FIFO empty, no work item).
It prints both times from the last edge, whether a replay backlog was pending at the loss,
and whether the clock came back before the flush ended. A lane not failed and flushed
within the specification's 100 µs of its last edge is an error. The monitor was seen to
fail once, on a copy of the design whose lanes do not fail their connections on a loss,
with `clock_loss`.

The testbench also compares the read-capture training of each channel, every time all
three have finished, with the window predicted from the SDRAM model's round trip, setup and
hold (FPGA view only). A result must equal the prediction made with steps whose capture
edge lies within 2 ps of an eye edge failing, or the one with them passing. A failed
channel is compared on its failed bit alone. A channel whose training row is blocked
(`SDRAM_TRAIN_FAIL`) is predicted with every step failing, which was seen to fail once in
`sdram_train_count` on a copy of the testbench that left the block out of channel 0's
prediction (`ERROR read capture: register c0000012, expected failed 0`). At the same moments the stepper's count of
each forwarded clock is compared with the net steps of the PLL model. Every periodic check
read that does not compare is an error, unless the script has damaged a word of burst B
(bank 0, row 8191, columns 0 to 7) in that channel's SDRAM model and the word still holds
the damaged value. The exception was seen to fail once each way, in `sdram_check_count` on
copies of the testbench: an `SDRAM_MEND` that left the word damaged gave `ERROR periodic
check read did not compare` on channels 2 and 0 at their next checks, and the exception
looked up on the wrong channel gave it on channel 0 at its damaged check.
`tb/sdtrain_sweep.sh` (`make sim-sdtrain`) runs this over round trips from 0.5 to 9.84 ns
without and with the budget's assumed setup and hold (0.5 and 1.0 ns), and the cases
`tests/cases/sdtrain_resets` (SDRAM-domain resets spread over a training, then the reset
button) and `tests/cases/sdtrain_no_window`, in which channel 1 has no window. These three
checks were each seen to fail once, at commit 40b5332, on a fault planted in a copy of the
sources and removed again: a prediction moved by 0.6 ns, a stepper count that skips one
step, and a periodic check compared against the wrong burst (`runs/sdtrain-sweep.md`).

## Known gaps

- In two-state Verilator a clash on a shared bus shows only where the other driver drives a
  1 against the model's 0. Icarus sees every clash as X.
- Hold on the bridge pins (0 ns) is not checked. The FPGA's own input setup and hold are not
  checked in any model.
- The PLL model has no output enables or trim delays, lock falls only at a `PLL_UNLOCK`
  and not when the reference stops, its outputs run on while it is unlocked, and
  PHASELOADREG is only flagged, not modelled. The ASIC view's clock model is part of the
  design, so `PLL_UNLOCK` forces its lock output low there.
- The PHY's receive clock runs while the PHY is in reset, and the PHY needs no time between
  its reset and the first management frame.
- The MDIO model drives each bit of a read 300 ns after MDC rises, the latest time that
  clause 22 allows, so a sample taken too early reads the previous bit. A sample taken too
  late, after the next rising edge, is not caught, since no PHY is modelled at the
  0 ns minimum.
- The PHY model changes speed only between frames, stretches no clock phase beyond the
  byte boundary and never sends half duplex. TXC is checked only while the link is up.
- The bridge keeps its clock running while `usb_rst_n` is low.
- Rows are taken as refreshed only by REFRESH, not by ACTIVE and PRECHARGE.
- Pad and board delays are modelled only on the SDRAM read path.
