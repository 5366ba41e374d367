# Full image, first place and route

The whole FPGA view at commit ed15af9 (ring manager as 32 block RAM pairs on two post buses,
lane core after two area rounds, staging memory before its look-ahead) was synthesized with
`make synth` and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA756,
speed grade 8, with `constraints/nvt_top.lpf`, the static placer and no allow-fail or
allow-unconstrained option. The tree was taken with `git archive` into a folder of its own, so
later commits are in none of these runs.

## Utilization

Synthesis took 7 minutes (`synth_ecp5 -nowidelut`): 56,277 LUT4, 4,568 CCU2C, 1,093 distributed
RAM cells, 43,852 flip-flops, 140 DP16KD, no multiplier. After packing:

| Resource | Used | Available | | Customer estimate |
|---|---|---|---|---|
| TRELLIS_COMB (logic cells) | 75,669 | 83,640 | 90 % | 55,600 LUTs |
| TRELLIS_FF | 43,457 | 83,640 | 51 % | |
| DP16KD | 140 | 208 | 67 % | 154 |
| TRELLIS_IO | 244 | 365 | 66 % | about 240 pins |
| IOLOGIC / SIOLOGIC | 161 / 73 | 224 / 141 | | |
| EHXPLLL | 2 | 4 | | |

Every port has its LOCATE and IO_TYPE: `flow/pinplan.py --check` passes against the ports of
the synthesized netlist, and nextpnr placed all 244 I/O without complaint.

Before this run the image did not fit. The first full synthesis (88,250 LUT4, 111,196 logic
cells, 132 %) showed two causes: yosys emulated the old-data result of a same-address read and
write in every block RAM (48 LUTs and 83 flops each, fixed with `no_rw_check` in the FPGA
wrapper), and the ring manager's per-RAM 4:1 lane multiplexers and four 64:1 read channels
(39,270 cells alone). The ring manager was reorganized into 32 RAM pairs with two 72-bit post
buses and two read channels (17,123 cells), and the lane core cut from 8,633 to 7,526 cells.

| Step | Logic cells after packing |
|---|---|
| First complete netlist | 111,196 (132 %) |
| Block RAM wrapper without bypass emulation | 101,988 (121 %) |
| Ring manager in RAM pairs, lane core area rounds (ed15af9) | 75,669 (90 %) |

## Router1, four seeds

`make pnr` as first written used the default router. Placement took about 15 minutes a seed.
After 15 minutes of routing every seed still had between 236,000 and 286,000 of its 337,000
arcs to route, with the rate falling, so the runs were stopped:

```
seed 1: 199000 |    37144     161837 |  317   683 |    236047|      15.34     923.37|
seed 2:  83000 |    15129      67870 |  239   761 |    285639|      45.58     970.04|
```

The make target now uses router2.

## Router2, four seeds

Placement (static placer, then simulated annealing) took 676 to 717 s a seed. The placer's
timing estimate after placement, before routing, for the two seeds that reached routing first:

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 50 | 33.87 | 39.32 |
| sdram_clk | 142.857 | 105.94 | 84.49 |
| rgmii_rxc[0..3] | 125 | 118.62, 111.31, 116.96, 92.23 | 144.03, 155.23, 168.18, 179.86 |
| tx_clk | 125 | 108.99 | 215.10 |
| usb_clk | 60 | 144.05 | 134.44 |
| clk25 | 25 | 140.37 | 264.83 |

These are estimates; none is a routed figure. Routing at 90 % of the logic cells is slow: the
first router2 iteration left 129,012 wires overused, the second, eight minutes later, 98,108.

| Router2 iteration | Seed 1 overused wires | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 129,012 | 129,699 | 128,038 | 127,079 |
| 2 | 98,108 | 98,525 | | |
| 3 | 84,534 | 84,683 | | |

Iterations two and three each took five to eight minutes with four seeds and the CI dry run
sharing the machine. At that pace none of the seeds would have finished routing inside the
session, so all four runs were stopped at its end, unrouted.

## Placement

The placement of this first attempt had the ring manager's RAM pairs and their multiplexers in
the left half of the die, next to the RGMII pins, the lanes in the middle and on the right,
and the SDRAM logic on the right edge beside its pins. Its picture was replaced by that of the
third attempt (below).

## Second attempt at 89 % (06007d2)

The tree of commit 06007d2 (block RAM wrapper before its size rule, event counters before
their cut) was synthesized again (56,321 LUT4, 4,592 CCU2C, 929 DPR16X4, 150 DP16KD) and placed
and routed with the same flow plus `--threads 3`, four seeds side by side. Packing gave 74,773
of 83,640 logic cells (89 %). Placement took about 25 minutes a seed with the machine shared.
Router2 no longer approached convergence: overused wires fell for four iterations and then
rose again.

| Router2 iteration | Seed 1 overused wires | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 121,159 | 130,539 | 130,644 | 126,460 |
| 2 | 84,977 | 99,625 | 99,712 | 93,106 |
| 3 | 65,861 | | 86,832 | 76,894 |
| 4 | 58,166 | | 84,248 | 71,271 |
| 5 | 57,197 | | | 72,153 |
| 6 | 58,383 | | | |
| 7 | 61,910 | | | |
| 8 | 66,707 | | | |

Seeds 2 and 3 were stopped after their second and fourth iterations, seeds 1 and 4 after the
eighth and fifth, when the trend was plain. The placer's estimates were again short of the
core and SDRAM clocks:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 38.47 | 40.91 | 40.96 | 41.23 |
| sdram_clk | 142.857 | 89.16 | 73.01 | 78.33 | 73.01 |
| tx_clk | 125 | 121.29 | 106.83 | 131.15 | 120.38 |
| rgmii_rxc[0] | 125 | 132.31 | 96.69 | 104.80 | 108.32 |
| rgmii_rxc[1] | 125 | 95.49 | 87.23 | 112.08 | 97.22 |
| rgmii_rxc[2] | 125 | 150.88 | 99.62 | 100.19 | 123.21 |
| rgmii_rxc[3] | 125 | 181.46 | 80.72 | 134.52 | 120.45 |
| usb_clk | 60 | 145.22 | 135.46 | 144.97 | 131.06 |

We read the plateau as demand above the routing supply in parts of the die, so we did not try
router settings on this netlist and cut the logic instead. The block RAM wrapper rule and the cut of the event
counters took the next netlist to 81 % (below).

## Third attempt at 75 % (cd280b3)

Between the second and the third attempt the logic came down and the resets moved:

| Change | Commit | Effect |
|---|---|---|
| Memories of 32 words and 1 kbit or more in block RAM | a225086 | 74,773 to 73,130 logic cells, 150 to 162 DP16KD |
| Event counters sized from each source's rate | 24b910e | 5,721 to 1,862 cells alone |
| Lane area round (context words, islands, write assembler) | 0c568bf to ad51873 | 9,784 to 8,646 cells a lane |
| Ring manager pointers from shared values | 0460ac9 | 16,273 to 14,375 cells alone |
| Core and SDRAM resets on global networks | cd280b3 | see below |

A router2 heat map of an intermediate netlist (24b910e, 81 %) named the core reset as the
most congested net: one inverter driving 17,616 LSR pins over fabric wires. `reset_buf`
now carries `core_rst_n` and `sdram_rst_n` on two DCCAs, which drive 16,427 and 2,849 LSR
pins directly. The RTL of cd280b3 synthesizes to 50,399 LUT4, 3,274 CCU2C, 711 DPR16X4,
41,344 flip-flops and 162 DP16KD, and packs to 63,527 of 83,640 logic cells (75 %), 12 DCCA.

`make pnr` ran four seeds side by side. The placer's estimates rose for the core clock on
seed 1 and for the SDRAM clock on seeds 2 to 4, because the reset paths left the worst lists:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 43.70 | 40.78 | 39.67 | 38.09 |
| sdram_clk | 142.857 | 84.48 | 112.93 | 113.65 | 115.27 |
| tx_clk | 125 | 120.38 | 126.02 | 119.49 | 159.72 |
| rgmii_rxc[0] | 125 | 119.56 | 139.16 | 96.06 | 132.86 |
| rgmii_rxc[1] | 125 | 125.13 | 104.80 | 90.62 | 94.38 |
| rgmii_rxc[2] | 125 | 105.49 | 166.67 | 130.17 | 179.40 |
| rgmii_rxc[3] | 125 | 112.08 | 172.18 | 152.30 | 166.83 |
| usb_clk | 60 | 141.28 | 154.85 | 146.41 | 124.88 |

Router2 behaved as at 89 %. Overused wires fell for four or five iterations and then rose:

| Router2 iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 112,208 | 112,482 | 109,044 | 110,096 |
| 2 | 80,157 | 81,267 | 76,845 | 80,491 |
| 3 | 65,592 | 67,848 | 61,896 | 66,436 |
| 4 | 60,670 | 63,773 | 56,348 | 62,331 |
| 5 | 60,677 | 65,293 | 56,230 | 62,873 |
| 6 | 63,685 | 68,440 | 58,652 | |
| 7 | 67,837 | | 62,721 | |

The four seeds were stopped there. So cutting the logic from 89 % to 75 % did not change the
outcome, and the cause is not the cell count alone.

## Where the wire goes

The heat map of the 81 % netlist (router2 iteration 3) shows overuse in 10,356 of 12,416
tiles, spread over the die rather than in a few hot spots. Hex wires are the most
over-subscribed (`H06`: 12,505 wires bound twice, 3,122 three times, 597 four times at
iteration 2), which points at long connections. We summed the half-perimeter of every net,
leaving out the global networks, by the unit that drives it (`flow/wire_by_unit.py`), on the
placed netlists of the 81 % run (24b910e) and of the third attempt (cd280b3, seed 1):

| Driving unit | Nets (cd280b3) | Half-perimeter, 24b910e | cd280b3 | Share in cd280b3 |
|---|---|---|---|---|
| `u_ring.u_array` | 16,779 | 236,894 | 252,743 | 31.5 % |
| `u_ring` (its own logic, and to its reader) | 6,296 | 166,639 | 100,627 | 12.6 % |
| `u_ring.u_consumer`, `u_ring.u_reader` | 8,184 | 32,754 | 28,535 | 3.6 % |
| each lane | 12,189 to 15,702 | 59,010 to 67,891 | 52,597 to 67,759 | 6.6 to 8.5 % |
| `u_staging.u_sdram_side` | 9,374 | 36,173 | 29,540 | 3.7 % |
| all nets | | 890,280 | 801,279 | |

The ring manager drives close to half of the wire. Its largest groups, counted on the 81 %
netlist by net name with a one-off variant of the same script that was not kept, are the block RAM outputs to
the per-channel gated flops (`ram_rdata`, 2,304 nets of 43.7 tiles on average, since each
bit feeds the gated flops of both read channels, which the placer pulls to the middle), the
gated flops to the OR trees (4,608 nets, 11.3 tiles), and the per-queue pointer vectors that
fan out across the die (`queue_head`, `queue_tail`, `fetch` and `lost_mark`, 384 nets each
of 56 to 80 tiles). The 64 queue block RAMs sit in rows that span the die, so any bus that
visits all of them is long. This is the next piece of work: a ring array whose write and read
buses run along the block RAM rows from pair to pair, and per-queue state that stays beside
its users.

## Estimated worst paths

`flow/worst_paths.py` on the placed netlists, with nextpnr's estimated routing delays (its
figures match the placer's Fmax for every clock). On the 81 % netlist (24b910e):

| Clock | Worst, ns | Fmax, MHz | Path |
|---|---|---|---|
| core_clk | 24.447 | 40.90 | connection status read: the address out to the lanes' failed bits and back to `rb_rdata` |
| core_clk | 23.205 | 43.09 | staging response block RAM output (4.26 ns clock to output, no output register) through the port's tag table into the lane and the event counters |
| sdram_clk | 14.130 | 70.77 | reset from `u_sdram_rst` over fabric to LSR pins on the right |
| sdram_clk, resets left out | 11.595 | 86.24 | Gray decode, fill count and full compare of a response FIFO into the block RAM write |

On the third attempt (cd280b3, seed 1, placed with two threads), with the resets on global
networks:

| Clock | Worst, ns | Fmax, MHz | Path |
|---|---|---|---|
| core_clk | 22.885 | 43.70 | lane 1 stage 3 state through stage 4 and the post FIFO into the connection command handshake (`cmd_ready` to `conn_mgr`), crossing the die three times |
| core_clk | 18.513 | | the synchronized SDRAM `init_done` (far side in reset) into the lane cores, 66 of the 200 worst endpoints |
| sdram_clk | 11.837 | 84.48 | response FIFO write side as above |
| rx_clk[2] | 9.480 | 105.49 | receive reset from `reset_ctrl`, placed in the middle of the die, to the RGMII input cells on the left edge |

The status read and the FIFO write side were changed in e0711a7, and the SDRAM domain was
reworked in 126fea2 (runs/sdram-image.md: the SDRAM logic on its real pins now routes at
145.01 and 148.85 MHz). Neither change is in the third attempt. The command handshake, the
`init_done` fan-out and the receive resets are still open.

## Placement of the third attempt

`runs/placement-cd280b3-s1.png` is seed 1 of the third attempt, drawn by
`flow/placement_png.py` from a `--no-route` run of seed 1 with two threads instead of three,
one colour a unit for
each tile: lanes 0 to 3 red, green, blue and orange, ring manager purple, staging memory cyan,
host link and counters olive, other logic grey. The ring manager again takes the left third
of the die and a corner at the bottom right, where some of its block RAMs are, and the lanes
lie between it and the SDRAM logic on the right.

## Router1 and other placements tried

Router1 was run on the same netlist and seeds, each seed with the same placement as under
router2 (the placer's estimates were identical). It made steady but slowing progress and
was stopped after 55 to 80 minutes of routing:

| Seed | Routing time (s) | Arcs left of about 279,100 | Routed |
|---|---|---|---|
| 1 | 4,734 | 147,448 | 47 % |
| 2 | 3,296 | 162,695 | 42 % |
| 3 | 3,255 | 150,785 | 46 % |
| 4 | 3,421 | 217,792 | 22 % |

Over its last 19 minutes seed 1 cut its remaining arcs by about 520 a minute, so at that
rate it would have needed about five more hours, if it converged at all.

The analytic placer (`--placer heap --placer-heap-beta 0.75`) on the cd280b3 netlist stopped
with `Unable to find legal placement for cell 'u_ring.look_copy_TRELLIS_FF_Q_37'`.

## Placement of the latest netlist (bb9ceb1)

`make paths` on commit bb9ceb1, which adds the trace unit, the SDRAM rework, the registered
FIFO decode and the ring manager's area round to cd280b3, packs to 64,447 logic cells (77 %),
45,586 flip-flops and 182 DP16KD. Its placer estimates, which `flow/worst_paths.py` matches:

| Clock | Target MHz | Estimate MHz | Worst path |
|---|---|---|---|
| core_clk | 50 | 34.21 | register bus address through the connection status selection, across the die to `rb_rdata` (29.2 ns); then the synchronized `init_done` into the lane cores (24.1 ns, 161 of the 200 worst endpoints) |
| sdram_clk | 142.857 | 113.49 | write-data FIFO block RAM outputs and the sequencer word select |
| rgmii_rxc[0] | 125 | 104.12 | receive reset across the die |
| rgmii_rxc[1..3], tx_clk, usb_clk | | 156.7 to 206.8 | met |

The SDRAM estimate is 30 MHz above cd280b3's on the same seed, and the core estimate 9.5 MHz
below it, with the new worst path in the connection status read that e0711a7 had shortened
on the other placement. The trace unit's probe nets take 3.0 % of the wire
(`flow/wire_by_unit.py`: 902,405 tiles in all, ring manager array 23.4 %, its own logic 9.1 %).

## What failed or went unchecked

- No seed has finished routing, so there is no routed Fmax, hold figure, crossing check or
  bitstream of the full image. `make timing` and its own test cases exist (doc/clock_reset_plan.rst,
  Routed crossing check) but have not run on the full image.
- The trace unit (205912f) and the changes after cd280b3 (e0711a7, 126fea2, the later ring
  manager commits) have not been placed in the full image.
- The half-perimeter table comes from one placement of one seed.
