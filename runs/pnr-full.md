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

`runs/placement-ed15af9-s1.png` is the placement of seed 1 (the committed seed), drawn by
`flow/placement_png.py` from a separate `--no-route` run with the same settings, one colour a
unit for each tile: lanes 0 to 3 red, green, blue and orange, ring manager purple, staging
memory cyan, host link olive, other logic grey. The ring manager's RAM pairs and their
multiplexers take the left half of the die, next to the RGMII pins, so the lanes sit in the
middle and the right and their receive paths cross the ring manager. The SDRAM logic holds
the right edge beside its pins. This is the first input for the floorplan.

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

## What failed or went unchecked

- No seed finished routing in this session, so there is no routed Fmax, no hold figure and no
  bitstream from this run. nextpnr-ecp5 does not report hold at all; a hold check of our own
  over the routed delays is not written yet.
- The post-placement estimates already show the core domain near 34 to 39 MHz against 50 and
  the SDRAM domain near 84 to 106 MHz against 142.857. Every unit met its target out of
  context (runs/ooc-*.md), so the loss comes from the full device: placement at 90 % and long
  nets between the four lanes, the ring manager's RAM pairs and the staging memory.
- The crossings are not yet bounded from the routed delays.
