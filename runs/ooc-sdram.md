# SDRAM domain out of context

The SDRAM clock domain of the staging memory (`stg_sdram_side`, rtl/staging: six requester sequencers, the arbiter and three `sdram_ctrl` channels) was synthesized and placed alone on the LFE5U-85F against 190 MHz, a third above the 142.857 MHz SDRAM clock. The dual-clock FIFOs and the I/O cells sit outside this unit, in `staging_mem`, so the FIFO ends and the pins before their I/O registers are left as unplaced ports.

## Commands

```
yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v;
  read_slang rtl/common/nvt_pkg.sv rtl/staging/stg_pkg.sv rtl/staging/stg_seq.sv
    rtl/staging/stg_arbiter.sv rtl/staging/sdram_ctrl.sv rtl/staging/stg_sdram_side.sv
    --top stg_sdram_side;
  synth_ecp5 -nowidelut -top stg_sdram_side -json stg_sdram_side.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 190 \
  --seed N --json stg_sdram_side.json --report seedN.report.json
```

`make -C rtl/staging ooc SEED=N` runs both. The part is grade 8, so the target now passes `--speed 8`. Every figure in the history below, up to and including the four seeds of 197 to 202 MHz, was taken without it, at the tool's default grade 6.

## Result

The current netlist (bank look-ahead, five consumer ops in flight) at grade 8, against the last netlist before it:

| Item | Before, grade 6 | Now, grade 8 |
|---|---|---|
| LUT4 (yosys) | 4,607 | 5,020 |
| CCU2C (yosys) | 182 | 182 |
| Logic cells (nextpnr TRELLIS_COMB) | 5,121 | 5,534 of 83,640 (6.6 %) |
| Flip-flops | 4,915 | 5,163 |
| Block RAMs, distributed RAM | none | none |
| Fmax, seed 1 | 201.53 MHz | 239.75 MHz |
| Fmax, seed 2 | 197.08 MHz | 229.67 MHz |
| Fmax, seeds 3 and 4 | 198.10, 202.22 MHz | not run |

Both grade 8 seeds meet 190 MHz. The grade 6 and grade 8 columns cannot be compared directly: the same older netlist gave 194.02 MHz at grade 6 and 235.40 MHz at grade 8 on seed 1. The worst path of seed 1 now runs from a register of channel 1's command decision through four LUTs to the clock enable of its timer registers (4.17 ns, 1.12 ns of it logic):

```
Info:   clk-to-q  0.40  0.40 Source g_chan[1].u_ctrl.cmd_ba_LUT4_Z_1_C_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  4.17 Source g_chan[1].u_ctrl.ref_armed_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_CE_1_Q_LUT4_A_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.CE
Info: 1.12 ns logic, 3.06 ns routing
Info: Max frequency for clock 'clk': 239.75 MHz (PASS at 190.00 MHz)
```

With the grade 6 netlist before the look-ahead, the critical path of seed 2 ran from a sequencer's state through the request FIFO's valid into the enable of its block split registers (5.07 ns, two LUTs). Most of it is routing to the LUT placed next to the unplaced `req_valid` port, which in the full design sits beside the FIFO's read side:

```
Info: clk-to-q 0.52 0.52 Source g_seq[0].u_seq.state_TRELLIS_FF_Q.Q
Info: routing 1.80 3.19 Net req_valid_LUT4_B_2_D[3] (57,47) -> (69,41)
Info: routing 1.65 5.07 Net req_valid_LUT4_B_2_Z (69,41) -> (56,45)
Info: setup 0.00 5.07 Source g_seq[0].u_seq.c_used_TRELLIS_FF_Q_DI_LUT4_Z_B_TRELLIS_FF_Q.CE
Info: 1.00 ns logic, 4.08 ns routing
Info: Max frequency for clock 'clk': 197.08 MHz (PASS at 190.00 MHz)
```

An earlier netlist of the same design (before the three-op turns below) reached 194.02 MHz with the default grade and 235.40 MHz with `--speed 8` on seed 1.

## Size of the whole FPGA view

The whole FPGA view (`staging_mem` with its 18 dual-clock FIFOs, the six core-side ports and the SDRAM domain) was synthesized and packed for its logic cells. nextpnr packs the I/O flops of the FPGA wrapper only onto constrained pins, so this count uses the behavioural I/O cells of the ASIC view, which become fabric flip-flops and no LUTs:

```
yosys: read_slang <staging files> rtl/wrap/fpga/sram_dc.sv rtl/wrap/asic/io_cells.sv
       rtl/wrap/fpga/staging_mem.sv --top staging_mem; synth_ecp5 -nowidelut -top staging_mem
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json staging_mem.json
```

| Netlist | LUT4 | CCU2C | Distributed RAM (DPR16X4) | Block RAM | Logic cells (TRELLIS_COMB) |
|---|---|---|---|---|---|
| Before | 6,684 | 521 | 350 | 10 | 10,432 |
| Look-ahead, consumer response FIFO in block RAM | 6,898 | 524 | 320 | 12 | 10,472 |
| Lane responses in block RAM too | 6,715 | 548 | 184 | 20 | 9,521 |
| Five consumer ops in flight | 6,854 | 548 | 184 | 20 | 9,660 |
| Selects rewritten for Icarus (current) | 6,879 | 548 | 184 | 20 | 9,685 |

The earlier figure of about 8,400 logic cells counted a distributed RAM as two cells. Packed, the same netlist is 10,432. Each distributed RAM costs about seven logic cells after packing, with its write decode and read multiplexer, so the response FIFOs were the largest item. The four lane response FIFOs and the consumer's (32 entries of 65 and 129 bits) were made 512 deep, which is block RAM for the same cost in logic, and their sequencers still reserve 32 words, so nothing else changed. The host's FIFOs carry single words and stay in distributed RAM, and its write data FIFO went from 64 to 32 entries, one whole request, which moved it out of block RAM. The 20 block RAMs are the specification's figure for the staging memory (eight lane write data, eight lane responses, four consumer responses), above the 12 of the customer's estimate. The bank look-ahead and the consumer's larger turn count cost about 400 logic cells of what the FIFOs saved, so the view went from 10,432 to 9,685 logic cells (7 % fewer).

## From 106 to 194 MHz at grade 6

The first netlist reached 105.7 MHz. Each run named one long path, and we removed its cause in the RTL. The Fmax column is the run in which that path was the worst one:

| Fmax | Worst path | Fix |
|---|---|---|
| 105.7 | Arbiter grant into the refresh idle test, then the command decision and the timer loads | Refresh waits on registered state only |
| 107.2 | Burst start into the write data shifter's position compare and word select | Word masks made at the grant, shifter from registers, one more command stage |
| 123.6 | Block split: span, compare and last-word adders in one cycle | Split over two states, span kept as a register |
| 117.7 | Round-robin pick on the sequencers' combinational valid | Candidates registered in the sequencers, pick in two stages |
| 130.2 | Command decision through a 4:1 select of per-bank timers | The op under way carries its own copies of its bank's timers |
| 151.6 to 160.0 | Channel accept into the arbiter, then the row compare, the refresh condition, the timer copy and the response credit | Accept, precharge-all condition and credit registered, row compare and timer copy in stages of their own |
| 156.5 | Response packer selecting among three channels | Select stage in the packer |
| 170.4 | Read return walker comparing word positions | Word masks carried with the burst marks |
| 165.3 to 173.4 | Row hit into the op's state, block span adder | Hit registered in its own stage, span kept as a register |
| 188.0 | Grant into the 6:1 op mux at the channel | Granted op muxed at the arbiter; bank state, bank timers and bus counters follow the command one cycle late; one burst decision |
| 178.6 to 188.2 | Command address chosen by the decision; the 15-bit power-up counter sharing the short waits; registers of the three channels merged by synthesis into one copy | Address follows the waiting command; separate power-up counter; channel-dependent refresh phase and an inverted permission copy per channel |
| 188.6 | Permission select waiting on the load strobe | Owner and parity of the loading op held in one register |
| 187.1 | With three ops in flight, the permission copies of two channels merged again bit by bit, since a fixed inversion cannot tell three copies apart | Each copy gated with its own channel's init_done |
| 197.1 | Sequencer state into the block split enable, through the request FIFO valid | None needed, seeds 1 to 4 pass |

Between these steps the requester pipelining, the bank hashing and the consumer priority below went in. They moved the placement each time, and seeds 1 to 4 were rerun after every change that touched the channel.

## Efficiency

The netlist is simulated with the unit testbench's mix (`+mix=1`) against the project's SDRAM model (`make -C rtl/staging/tb model` build, `+seed=5 +mix=1 +mix_us=400`, with `+lane_mbps=125` or `+lane_mbps=0`). Lanes 0 to 3 write 256-byte pieces of slots in order, with every tenth request a short write into their window area, the ring consumer reads slots in order with 256-byte requests, and the host makes single-word accesses as fast as it can. Figures are over 400 µs after initialization, and efficiency is data cycles over all cycles.

| Netlist | Lanes at 125 MB/s: efficiency | Lanes | Consumer | Host | Lanes unpaced: efficiency | Delivered |
|---|---|---|---|---|---|---|
| Before | 59.2, 58.8, 59.2 % | 119 to 121 MB/s | 459.5 MB/s | 17.0 MB/s | 59.2 to 59.5 % | 1,018 MB/s |
| Bank look-ahead | 61.0, 61.3, 60.4 % | 124.5 to 125.0 MB/s | 473.6 MB/s | 16.6 MB/s | 72.0 to 72.2 % | 1,236 MB/s |
| Five consumer ops in flight | 60.0, 60.3, 60.3 % | 124.5 to 125.0 MB/s | 481.3 MB/s | 11.4 MB/s | 72.1 % | 1,236 MB/s |

Over seeds 1, 2, 3 and 5 with the lanes at 125 MB/s, the consumer got 455.0 to 460.8 MB/s before and gets 480.0 to 481.3 MB/s now, with every lane at 124.3 MB/s or more.

Cause. A channel took its next op only once the current op had started its burst, and the op then spent seven cycles in the arbiter and the load stages before it could give a command. A burst that needed a precharge and an activate (about 54 % of them) therefore waited for them after the previous burst, at 13.3 clocks per burst on average.

Fix. The channel now takes its next op as soon as its load stages are empty, while the current op still waits for its burst, and holds it in the last load stage with its bank timer copies running down. One cycle after the current op starts its burst, the next op becomes the op under way and gives its precharge and activate while that burst runs, so a miss on another bank costs nothing (precharge 2, activate 5 and the burst 8 cycles after the previous burst). Three details keep every SDRAM rule:

- An op whose bank was used by the op under way at any time from its grant on is marked stale. It goes back through the row compare once that op has started its burst. It loses nothing against the old scheme, since its bank could not have been prepared anyway.
- The data bus timers lag the command by a cycle, so the op takes them at the hand-over from the counters, or from the burst command itself when that was given in the cycle before.
- The permission of the op under way is taken from its own copy of owner and turn, not from the load stage, which now holds the next op, and it is held low in the op's first cycle.

With the lanes unpaced the channels are saturated, and the mix now needs 11.1 clocks per burst (5,203 bursts and 2,660 activates on channel 0 over the whole run). With the lanes at 125 MB/s the channels are no longer the limit. The efficiency of about 60 % is then set by the load that is offered, and the consumer is limited by its own order rule (bursts of one requester 8 cycles apart, 571 MB/s at most).

Two further changes decided the consumer's share. Taking every requester's op ahead filled the channels with the host's single-word bursts: the first run gave 63 % and 42 MB/s to the host, but only 410 MB/s to the consumer. The host is now granted only by a channel with no op under way. The consumer may have five ops waiting for their bursts (the others three), which took it from 467 to 474 MB/s over the four seeds to 480 to 481 MB/s. It has eight turns for this, and the others keep four, so the permission logic of the lanes and the host does not grow.

Before this work, three changes decided the figures. At first the requesters' blocks went out strictly one at a time, the bank was the two block address bits above the column XOR the next two, and the arbiter was a plain round robin. The consumer then got 201 MB/s beside four 125 MB/s lanes. Up to three ops of a requester were allowed to wait in the three channels, with their bursts started in turn (305 MB/s with two ops in flight, 456 MB/s with three and the next change). All twelve row bits are folded into the bank, so the four lanes' streams, which sit at the same slot offsets, no longer land in one bank. The consumer comes first in the arbiter while the others keep their own rotation.

## Read capture

The controller takes read data `CAPTURE_LATENCY` = 4 clocks after the READ command leaves its I/O register. The derivation is in sdram_ctrl.sv and assumes 4.0 ns I/O clock to pad, 0.7 ns of board each way, tAC 5.4 ns, tOH 2.5 ns and the forwarded clock 1.97 ns late (`pll_sdram` with OUT_CPHASE 4, OUT_FPHASE 1). Word 0 is then valid at the pin from 26.77 to 30.87 ns after edge 0, and edge 4 at 28 ns takes it with 0.73 ns of setup and 1.87 ns of hold margin. With the PLL wrapper's default phase (3.5 ns) no edge falls inside the data eye.

The unit testbench was run against the project's SDRAM model (tb/sdram_model.sv) with a read path delay of 5.4 ns, and passed. Built with a capture latency of 3 or of 5, it fails on read data in the first reads.

## Unit testbench

`make -C rtl/staging/tb all` runs the FPGA view with the testbench's own SDRAM responder, the FPGA view with the project's SDRAM model, and the ASIC view at latencies 1, 4, 20 (jitter 30) and 100 (jitter 200) core cycles. All six pass on the current netlist, as on each committed step of the look-ahead and FIFO work. Each run has six requesters with random traffic and an SDRAM-domain reset in mid-traffic, after which every outstanding request must end with an abort and requester 0's waiting request must be taken in the first cycle. `make -C rtl/staging/tb inject` plants one fault for each check and requires that check to fire. All twelve fired, on the current netlist too. The staging files are lint-clean in `verilator --lint-only -Wall`, and both views of `staging_mem` now elaborate in Icarus (`iverilog -g2012`), which the FPGA view did not before. No Icarus simulation was run:

| Fault | Check that fired |
|---|---|
| read byte expected with one bit flipped | data |
| response tag expected off by one | order |
| block expected at the wrong column | order per requester and channel |
| write expected one burst more than it has | write acknowledged before its burst |
| one outstanding request not expected to abort | abort |
| consumer stops taking responses | hang |
| request port forced ready during the reset | no transfer during reset |
| request held back over the first cycle after the reset | first-cycle access |
| a channel ignores the burst permission | bursts of one requester 8 clocks apart |
| write data FIFO reads as empty | write word present at its burst |
| a channel ignores tRCD | SDRAM timing |
| a channel never refreshes | refresh interval |

## Top level

The top-level testbench was run on the current netlist with `tb/compare_views.sh --data-limit 512 tests/cases/<case>.traffic +verilator+rand+reset+0`, which runs the FPGA view and the ASIC view at staging latencies 2 and 40 and compares what they read:

| Case | FPGA | ASIC, latency 2 | ASIC, latency 40 | Reads identical |
|---|---|---|---|---|
| smoke | 1,268 passed | 1,268 passed | 1,268 passed | yes |
| reorder_dup | 7,168 passed | 7,168 passed | 7,168 passed | yes |
| model_reset_posted | 524 passed | 524 passed | 524 passed | yes |
| review_sdram_decay | 671 passed, 1 failed | 671 passed, 1 failed | 671 passed, 1 failed | yes |

The failure of review_sdram_decay is the same in all three runs: line 622 reads word 1 of the side entry of queue 6, entry 0 (`0x120c04`) as `0x400` where the case expects 0. It does not come from the staging memory. The ASIC view does not contain the SDRAM domain, and its run at latency 2 fails in the same way on the current checkout with the staging files of the last commit before this work, while it passes on that whole earlier commit. The difference lies in the ring manager's side entry after an SDRAM-domain reset, which changed in between.

## Open points

- With the lanes at 125 MB/s the efficiency reads about 60 %, because the channels are no longer saturated. The 72 % with unpaced lanes is the controller's figure for this mix. Half the bursts still need an activate, and a burst to the bank of the op under way still waits for it.
- The consumer's margin is 2 % (480 of 470 MB/s). Its own order rule allows 571 MB/s.
- The whole staging memory is 9,685 logic cells with 20 block RAMs, against the 5,000 LUTs and 12 block RAMs of the customer's estimate. The host's FIFOs, the consumer's write data FIFO and the six request FIFOs remain in 184 distributed RAMs. With every FIFO but the request FIFOs made 512 deep, a trial build packed to 9,080 logic cells with 28 block RAMs. That was not committed, since it goes beyond the specification's 20.
- A core-domain reset alone is handled by the sequencers' reset and an epoch bit on every op. It was not simulated in these runs. The staging unit testbench and `reset_core_staging` run it since 53b3882 (`runs/reset-mends.md`).
- The nextpnr runs time only the SDRAM domain, on two seeds at grade 8. The crossings into the core domain go through `async_fifo` and `sync_bit` and are not bounded here.

## Read-capture training (40b5332)

With the stepper, the trainer and the training logic of each channel (`stg_phase`,
`stg_train`, `sdram_ctrl`), `make -C rtl/staging ooc` at grade 8 and 190 MHz:

| Seed | Fmax | Logic cells | Flip-flops |
|---|---|---|---|
| 1 | 198.37 MHz | 8,029 | 8,502 |
| 2 | 191.24 MHz | 8,029 | 8,502 |

Both meet 190 MHz, a third above 142.857 MHz. Seeds 3 and 4 were not run. The image on
the real pins is in the run record SDRAM timing image.

## Epoch mend out of context

The staging unit out of context at 190 MHz (`--out-of-context --placer static`, four seeds),
before and after the channel's start of an orphaned op and the epoch flip at the sequencers'
reset (`runs/reset-mends.md`), measured on those two changes alone, before the FIFO reset
handshakes and the sequencer's pop gate joined them:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| before | 201.65 | 189.54 | 185.91 | 191.86 |
| with the epoch mend | 196.39 | 184.50 | 194.74 | 196.23 |

The unit grew from 8,255 to 8,285 logic cells. None of the worst paths goes through the new
logic; all are in the read-capture training. The worst seed of each leaves 29 to 30 % above
142.857 MHz, short of a third. The whole image's sdram_clk figures are in
`runs/pnr-full.md`.
