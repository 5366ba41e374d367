# Ring manager out of context

The ring manager (`ring_mgr`, rtl/ring) was synthesized and placed alone on the LFE5U-85F-8BG756 with the FPGA wrapper views, against 67 MHz, a third above the 50 MHz core clock. Its ports are left unplaced (`--out-of-context`), so the figures cover the unit's own logic and routing, including the spread of the 64 queue block RAMs over the die.

## Commands

```
yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v;
  read_slang rtl/common/nvt_pkg.sv rtl/common/crc32c_pkg.sv rtl/ring/ring_pkg.sv
    rtl/ring/ring_fifo.sv rtl/ring/ring_post.sv rtl/ring/ring_array.sv rtl/ring/ring_side.sv
    rtl/ring/ring_reader.sv rtl/ring/ring_consumer.sv rtl/ring/ring_regs.sv rtl/ring/ring_mgr.sv
    rtl/wrap/fpga/sram_dp.sv --top ring_mgr;
  synth_ecp5 -nowidelut -top ring_mgr -json ring_mgr.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
  --freq 67 --seed 1 --json ring_mgr.json --report report.json
```

We added `--speed 8` because the part is grade 8 (the tool's default is grade 6). The default router (router1) had not finished the first netlist after about 35 minutes, still with about 22,000 overused wires, so the runs that decided something used router2. The diagnostic runs 1 to 5 also carried `--timing-allow-fail`, so that a failing run still wrote its report. The final runs (run 6) did not, and both exited normally.

## Result

| Item | Value |
|---|---|
| LUT4 (yosys) | 34,480 |
| CCU2C (yosys) | 1,236 |
| Distributed RAM (TRELLIS_DPR16X4) | 138 |
| Logic cells (nextpnr TRELLIS_COMB) | 39,270 of 83,640 (47 %) |
| Flip-flops | 16,400 (19 %) |
| Block RAMs (DP16KD) | 72 of 208: 64 queues, 6 side table, 2 signatures and counts |
| Fmax, seed 1 | 80.37 MHz |
| Fmax, seed 2 | 81.25 MHz |

Both seeds meet 67 MHz. The critical path of seed 1 runs from the register slave's address register through the compare of the host's entry with the entries the post engines are writing, into a read channel's host request enable:

```
Info: clk-to-q   0.40   0.40 Source u_regs.address_TRELLIS_FF_Q_16.Q
Info: routing    0.67   1.07 Net u_regs.address[18]
Info: setup      0.00  12.44 Source g_reader[3].u_reader.host_req_TRELLIS_FF_Q.CE
Info: 2.56 ns logic, 9.89 ns routing
Info: Max frequency for clock 'clk': 80.37 MHz (PASS at 67.00 MHz)
```

Seed 2's worst path is the queue select of a read channel's first multiplexer level, one register driving the 16 group multiplexers next to the block RAMs (10.93 ns on that net, 12.31 ns in all). If more margin is needed, that select is the next thing to copy per group of 16, as was done for the read address.

## Runs and fixes

| Run | Netlist | LUT4 | FF | Fmax | Worst path |
|---|---|---|---|---|---|
| 1 | first complete netlist, grade 6, router1 | 37,791 | 20,836 | 22.7 MHz after placement, routing stopped after about 25 minutes | not reported |
| 2 | FIFOs in distributed RAM, grade 8 and router2 from here on | 38,241 | 19,480 | 25.67 MHz | consumer data CRC loop, 38 LUT levels |
| 3 | CRC and SECDED as reduction XORs | 34,287 | 14,307 | 64.47 MHz | post bus register to the block RAM multiplexers, one 14.31 ns net |
| 4 | lane buses and read addresses copied per 16 block RAMs | 34,849 | 16,399 | 68.14 MHz | read channel context, side read pick, back to the channel (15 levels) |
| 5 | side read pick without address compares | 34,474 | 16,400 | 76.25 / 85.74 MHz | register slave to host request, and the side table's read pick |
| 6 | final text, lane selection indexed for Icarus, no allow-fail | 34,480 | 16,400 | 80.37 / 81.25 MHz | register slave to host request, and a read channel's group select |

Runs 3 and 4 were made with a copy of the FPGA memory wrapper that carried `no_rw_check`, to measure what the committed wrapper cost at the time. Its read-during-write emulation added about 4,000 LUT4 and 5,400 flip-flops (run 4 with the committed wrapper: 38,886 LUT4, 21,832 FF, 69.78 MHz). The wrapper now carries the attribute itself, so runs 5 and 6 use the committed file.

Run 2 showed that the unrolled byte-serial CRC32C of the package is not flattened by ABC: the 16-byte update stayed a 38-level chain. Each fixed-count update is now one reduction XOR per result bit over constant masks that `ring_pkg` computes at elaboration, which gives balanced trees of four to five levels. The SECDED check bits got the same treatment.

Run 3 showed the fan-out of each lane's write bus to 64 block RAMs as a single 14 ns net. Each lane bus and each read channel address is now registered once per group of 16 queues, loaded only for an access in that group so that synthesis cannot merge the copies. The read multiplexer became three registered 4:1 levels. This costs one cycle of write and read latency, which the post engine's tail delay and the channels' tags absorb.

Run 4's worst path went from a read channel's context through the side table's read pick, which compared every reader's address with every lane's write request, and back. Reads and writes of one side entry cannot meet (channels read only posted entries, and the register slave now holds a host side read while the entry is being posted, as it already did for SQE reads), so the compares were removed.

## LUT count against the estimates

The requirements estimate 4,500 LUTs for the ring manager and the plan, after the design review's finding 7, about 8,000. We measured 34,480 LUT4. The multiplexers that the plan prescribes account for most of it, because `-nowidelut` leaves no PFUMX or L6MUX and an N:1 multiplexer then costs N-1 LUT4 per bit:

| Part | Arithmetic or source | LUT4 |
|---|---|---|
| Write and read-address multiplexers, 4:1 per block RAM | 64 × (46 + 10) bits × 3 | 10,752 |
| Read channels, 64:1 | 4 × 36 bits × 63 | 9,072 |
| Read channels' own logic (pick, SECDED correction, SQE CRC), four | 4 × 1,244, module alone, before the CRC rewrite | 4,976 |
| Consumer | module alone, before the CRC rewrite | 2,739 |
| Register slave, side table, four post engines | 809 + 679 + 4 × 317, same | 2,756 |
| Queue pointers, work vectors, 28-bit status lookup | remainder of the top level | about 4,000 |

The module figures predate the CRC rewrite, which shrank the consumer and the channels, so the remainder is approximate.

The design review counted 2 LUTs a bit for the 4:1 write multiplexer and did not count the read path. With the ring manager at 34,500 instead of 8,000, the plan's total of about 59,000 becomes about 85,500, above the device's 83,640. This has to go back into the plan, with its own review, before the floorplan is drawn from it.

## Open points

- Router1 was not run to completion on any netlist. On run 5 at grade 8 it was stopped a few minutes into routing with about 80,000 of 148,675 arcs left, and the run at the default grade 6 was stopped during placement, to keep to two cores for the final runs. Only router2 results are therefore recorded, and the unit has not been shown to close at grade 6.
- Timing margin is 20 % and 21 % on the two seeds of run 6. Two seeds were run, not four.
- The LUT count exceeds the plan by more than four times, as above.

## Block RAM pairs (runs 7 and 8)

The whole image packed to about 102,000 logic cells against the device's 83,640, and run 6 put 39,270 of them in the ring manager. Most of that was structure: a 4:1 choice of 36 data and 9 address bits in front of each of the 64 queue RAMs, a 4:1 read address choice, and four 64:1 read channels of 36 bits. We rebuilt the unit around 32 pairs of RAMs, each pair holding two queues and one 72-bit SECDED word split across its two RAMs, so that a whole code word is written or read in one cycle. Two 72-bit post buses (lanes 0 and 1, lanes 2 and 3) write the pairs and two 72-bit read channels serve every queue, so the write and read address choices are 2:1 per pair and a channel chooses among 32 pairs. The specification's ring manager section gives the organization and its rates.

The same commands were used, with the new files and `--seed 1` and `--seed 2` run side by side.

| Item | Run 6 | Run 8 |
|---|---|---|
| LUT4 (yosys) | 34,480 | 14,085 |
| CCU2C (yosys) | 1,236 | 689 |
| Distributed RAM (TRELLIS_DPR16X4) | 138 | 135 |
| Logic cells (nextpnr TRELLIS_COMB) | 39,270 (47 %) | 17,123 (20 %) |
| Flip-flops | 16,400 | 17,649 (21 %) |
| Block RAMs (DP16KD) | 72 | 72: 64 queues, 6 side table, 2 signatures and counts |
| Fmax, seed 1 | 80.37 MHz | 87.05 MHz |
| Fmax, seed 2 | 81.25 MHz | 90.67 MHz |

| Run | Netlist | LUT4 | FF | Logic cells | Fmax | Worst path |
|---|---|---|---|---|---|---|
| 7 | pairs, two buses, two channels, read channels as zero-held copies and an OR | 15,176 | 14,953 | 18,586 | 80.13 MHz (seed 1) | status lookup, a 64:1 choice of 35 bits |
| 8 | status lookup and fetch pointer read as zero-held copies and an OR, scheduler masks without comparators | 14,085 | 17,649 | 17,123 | 87.05 / 90.67 MHz | scheduler pick into its one-hot register (seed 1), consumer's done FIFO through the lost-data select (seed 2) |

```
Info:   clk-to-q  0.40  0.40 Source u_reader.can_pick_TRELLIS_FF_CE_1.Q
Info:      setup  0.00  11.49 Source u_reader.lowest_LUT4_Z_24_C_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 9.65 ns routing
Info: Max frequency for clock 'clk': 87.05 MHz (PASS at 67.00 MHz)
```

A plain 32:1 choice of 72 bits costs 31 LUT4 a bit without wide LUTs. Each channel instead keeps one copy of every pair's output in flops that a synchronous reset holds at zero unless the channel read that pair, and ORs the 32 copies in two registered levels (11 LUT4 a bit). The flops take no LUT, because the reset is the flop's own LSR input. Run 7 showed the register slave's status lookup (head, tail, fetch, enable, owner, lost mark: 35 bits from 64 queues) as the next largest multiplexer and the worst path, so it and the scheduler's read of the picked queue's fetch pointer were built the same way in run 8, and the scheduler's 64 `q > last` comparators, which synthesis had turned into carry chains, became two 8-bit masks. Run 8 trades about 1,500 logic cells for about 2,700 flip-flops against run 7. The fan-out copies per group of 8 pairs cost 720 flip-flops (two buses of 81 bits and two read addresses of 9 bits, four groups each) and a few LUTs for their load enables, and the choice registered next to each pair costs 32 × 91 flip-flops, whose LUTs are the 2:1 choices themselves.

The unit is 17,123 logic cells against the 12,000 we aimed at. From the modules synthesized alone, the cells go to:

| Part | LUT4 |
|---|---|
| Block RAM pairs (`ring_array`): write choice 32 × (72 + 9) and read address choice 32 × 9, 2,880, OR trees 2 × 72 × 11, 1,584, and the pipeline | 4,641 |
| Two SECDED decoders, two 8-byte SQE CRCs, scheduler, host slot (`ring_reader`) | 2,418 |
| Consumer, with its 16-byte CRC, realignment and signature | 2,483 |
| Two post buses with SECDED encoders | 734 |
| Register slave | 638 |
| Queue pointers, work vector, lost marks, status lookup, side table (by difference) | about 3,200 |

With 689 CCU2C (two cells each, mostly the 192 six-bit queue pointers) and about 850 cells that packing adds, this gives the 17,123. The write choice that the organization prescribes and the channels' OR trees alone are 4,460. The largest step left is to merge the two buses once per group of pairs instead of once per pair: with 8 groups the write choice would fall from 2,592 to 648 LUT4, at the cost of a bus waiting whenever both buses name one group of 4 pairs in a cycle instead of one pair. That changes the organization, so we measured it as run 9 on a copy of the sources and did not adopt it:

| Run | Netlist | LUT4 | FF | Logic cells | Fmax |
|---|---|---|---|---|---|
| 9 | run 8 with the buses merged once per group of 4 pairs, and a bus waiting when both name one group | 12,168 | 15,673 | 15,206 | 91.27 / 92.11 MHz |

Run 9 passes the unit testbench. Its posting rate with four lanes falls from 11.0 to 10.5 M entries/s, because the buses meet on a group eight times as often as on a pair. Even so the unit stays about 3,200 cells above 12,000.

The unit testbench passes on both memory views with every planted fault caught, and the four-state run passes. The top-level cases smoke, smoke4, review_post_block, review_many_conns, model_reset_posted and queue_refusal pass on both views at `--data-limit 512` with `+verilator+rand+reset+0`. With `+verilator+rand+reset+2`, smoke fails only on three lane assertions that fire before the core reset is released; none of the ring manager's fire.

## Open points after run 8

- The ring manager is 17,123 logic cells, not 12,000 or less. With the other units unchanged the image comes to about 102,000 − 39,270 + 17,123 = 79,900 of 83,640 cells, which fits, but with 4 % left.
- Two seeds were run on runs 8 and 9, not four, and only router2.
- The specification's entry-rate paragraph and resource table still describe four read channels of 16 cycles an entry and 36-bit writes. They lie outside the ring manager's sections and were not changed.
- Icarus reports the assertion `always_ff` blocks as unsynthesizable system tasks (a warning), as before.

## Area round after run 9 (0460ac9 to b204efe)

The full image did not route at 89 % and the ring manager was its largest unit, so we cut
its own logic without changing its ports or its organization. Measured with the command of
this record (flat synthesis of `ring_mgr`, logic cells = LUT4 + 2 × CCU2C + 6 × DPR16X4):

| Commit | Change | Logic cells |
|---|---|---|
| decedc9 | baseline of the round | 16,273 |
| 0460ac9 | queue pointers loaded from one shared value per pointer array with a one-hot load per queue, free and fetch positions carried with the entry, tail from the posted entry with its top bit toggled, binding read straight from the register block | 14,375 |
| aa1365b | consumer realignment as one 2:1 level per pad bit, lost marks looked up at the free, scheduler on 32 pairs with the same picks | 13,428 |
| dd9463d | two-entry FIFOs in flops, lengths and data CRCs in one FIFO, head, fetch and low tail bits also in 64-word distributed RAMs read by the status lookup and the scheduler | 13,002 |
| b204efe | the register slave's lookup queue taken into a flop (timing) | 12,996 |

| Item | decedc9 | b204efe |
|---|---|---|
| LUT4 | 14,085 | 12,138 |
| CCU2C | 689 | 108 |
| DPR16X4 | 135 | 107 |
| Flip-flops | 17,649 | 16,145 |
| DP16KD | 72 | 72 |
| Logic cells | 16,273 | 12,996 |
| Packed (TRELLIS_COMB) | | 13,094 |
| Fmax, seeds 1 and 2 (router2, 67 MHz asked) | | 93.02 and 84.53 MHz |

The ring manager's own logic fell from 4,240 to 1,931 cells; the array (4,641) was not
touched, since its per-pair write choice is what the organization prescribes. The unit
testbench passes on both memory views with all 22 planted faults caught, and the scheduler's
new pick matched the old rule on 859,270 random work vectors. All 17 CI cases passed on both
views after each commit group, and `min_capsules` on the FPGA view consumed 32,000 entries in
5,135.9 µs, 6.231 M entries/s, with no MAC FIFO drops and no queue-full waits.

Cycle changes at the ports: the tail moves a cycle later when both buses finish an entry in
one cycle, a host `HEAD` write and the lost and mismatch events can come a cycle later, and
ring-region register accesses wait up to 64 cycles after a core reset while the RAM copies
are cleared. A far-side reset that rises in the cycle between the lookup and the free is
covered by reasoning, not by a directed test.

## Banked array (f4c832e)

The full image did not route, and the placed netlist showed the array's read and write
buses as the longest wires of the image: every RAM output ran to a gated flop of each read
channel, and every bus word to the write choice of each pair. The array now has eight banks
of four pairs (bank = pair mod 8), each with one registered write port and one read port
beside its block RAMs, RAMs that read zero when idle (the DP16KD output reset), one OR of
four pairs a bank, and eight gated copies a channel instead of 32. The buses and channels
wait a cycle on a bank clash instead of a pair clash. Same commands as above, seeds 1 and 2
side by side:

| Item | b204efe | f4c832e |
|---|---|---|
| LUT4 | 12,138 | 9,407 |
| CCU2C | 108 | 109 |
| DPR16X4 | 107 | 107 |
| Flip-flops | 16,145 | 9,521 |
| DP16KD | 72 | 72 |
| Packed (TRELLIS_COMB) | 13,094 | 10,365 |
| Fmax, seeds 1 and 2 (router2, 67 MHz asked) | 93.02 and 84.53 MHz | 92.77 and 95.93 MHz |

The unit testbench gives the same rates as before (11.03 M entries/s posted and consumed,
797.8 MB/s of staged data) and two new checks, both buses on one bank through different
pairs and both channels on one bank, each caught when planted.
