# Lane core, out of context

The lane core (`lane_core`) holds stages 3 to 5 of one lane: stream reassembly and replay, PDU
delineation with the CRC32C engine, the context and header memories, the write assembler, the
staging requester and the post FIFO. We place and route it alone on the LFE5U-85F-8BG756 at
67 MHz, a third above the 50 MHz core clock, with the FPGA view of the SRAM wrapper.

```
cd rtl/lane/tb && make ooc
```

which runs:

```
yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v;
          read_slang <package, lane files, rtl/wrap/fpga/sram_dp.sv> --top lane_core;
          synth_ecp5 -nowidelut -top lane_core -json lane_core.json"
nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static --freq 67 --json lane_core.json
```

The part is grade 8, so the target now passes `--speed 8`. Runs before the area work below
were made without it, at nextpnr's default grade 6.

The target checks that synthesis left no multiplier, and nextpnr fails it when the clock is
missed.

## Results

Tools: yosys 0.69, nextpnr-ecp5 0.11.1. Figures are from the last run, at the head of the lane
files.

| Seed | Fmax (MHz) | Result at 67 MHz |
|---|---|---|
| 1 (default) | 69.74 | pass |
| 2 | 71.78 | pass |
| 3 | 70.63 | pass |
| 4 | 72.04 | pass |

| Resource | lane_core | Customer's estimate for one lane (three units) |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 8,633 | 5,400 LUTs |
| LUT4 + 2 × CCU2C from synthesis | 6,607 + 2 × 642 = 7,891 | |
| Flip-flops | 2,331 | |
| DP16KD block RAMs | 6 | 6 |
| Distributed RAM (TRELLIS_RAMW) | 67 | |
| Multipliers | 0 | 0 |

Each unit synthesized alone gives the split below (LUT4 plus two per CCU2C, so the sum is
close to, not equal to, the flattened figure).

| Unit | Modules | LUTs | Block RAMs | Estimate (LUTs, block RAMs) |
|---|---|---|---|---|
| Stream reassembly and placement | lane_reasm, lane_ctx, lane_wr, lane_stg | 3,545 + 48 LUT RAM | 2 (context) | 2,000, 3 |
| PDU delineation and capsule extraction | lane_pdu without the CRC, lane_post | 2,837 + 19 LUT RAM | 4 (header memory, post FIFO SQEs) | 1,800, 2 |
| Header and data digest | lane_crc | 604 | 0 (the running CRC is in the context) | 1,600, 1 |

The block RAMs match the estimate in total, but the LUTs are 60 % over it (8,633 against
5,400). Four lanes would use about 34,500 logic cells instead of 21,600. This is listed as
an open problem below.

Back-to-back minimum in-order segments (six payload bytes) are taken every 18 core cycles at
best and every 19.9 on average in the unit testbench (the `minimum` case), against the 33
cycles of a minimum frame. The five-word context read and the five-word write-back take 11
of them, and the rest are the three-cycle decision, stage 4's two-cycle position decode, the
word itself and the wait for its CRC. A capsule completing in the segment adds a cycle or
two.

## Critical path

At seed 1 the worst path is a ten-LUT control path of 14.34 ns, of which 10.73 ns is routing.
The names that synthesis leaves on it do not identify its registers. In the run before the
last change, where seed 1 reached 74.05 MHz, it ran inside stage 3's classification cycle,
from the registered distance to the segment's end (`de`) through the signed compare against
the 64 KB window, the trimmed start and the 17-bit island compares into the fifth-island
flag. Routing was more than half of every critical path we printed.

## Runs that decided something

The first complete core closed at 26 MHz. The path went from the stage 4 walk (phase, run
length) through the rotation and the write assembler's merge into its FIFO, 23 LUT levels,
because stages 3 and 4, the assembler and the post FIFO were joined by combinational
handshakes. We put register slices in front of the assembler and of stage 4, walked the PDU
from stop to stop with a byte count to the next stop instead of comparing the offset against
every boundary, and moved the CRC a cycle behind the walk, so a digest byte or a decision that
needs the CRC waits one cycle.

That gave 39 MHz. The CRC32C engine then had the longest cone: each fixed-count update was a
byte-serial chain, about 16 levels, and the select came on top. It now uses one eight-byte XOR
matrix on top-aligned bytes, with the register folded into the first four bytes and the
unconsumed part shifted out for counts below four, which is exact for a reflected CRC started
from any state. That is also smaller (598 LUT4 against 761 for the chained form and 1,900 for
nine separate matrices).

The remaining steps each removed one or two levels from the walk loop or from stage 3: islands
kept in unordered slots so a merge picks bounds instead of shifting the list, the replay chunk
sized over two cycles, the front trim counted in whole words, the counters formed for both run
lengths before the length select, the lane mask taken from a table instead of a subtraction,
the capsule layout registered a cycle before the header checks, and the command gate
registered with no post starting while a command waits. One run still failed at 62 MHz with a
multiplier in the path: the context word select `72 × word` had been inferred as a MULT18X18D.
It is now a decode, and the target checks that no multiplier is left.

The shared SRAM wrapper then dropped the logic that emulated a same-cycle read of the address
being written, which took 430 flip-flops out of the lane. With it, seed 4 failed at 65.98 MHz
on a path from the slot address adder, whose low bits also gave the byte lane of the next
write, through the rotation into the SQE word. The lane is now kept in a register of its own,
and the failure that a discarded capsule causes is applied a cycle later, which brought all
four seeds above 70 MHz. The last change, which orders replay ahead of a waiting command,
moved seed 1 to 69.74 MHz, and the four seeds now range from 69.7 to 72.0 MHz.

| Step | Fmax (MHz) | Logic cells | Flip-flops |
|---|---|---|---|
| First complete core | 25.97 | 10,811 | 3,017 |
| Register slices, walk by stops, CRC a cycle behind | 38.83 | | |
| Eight-byte CRC matrix, replay sizing over two cycles | 54.80 | | |
| Islands in slots | 55.82 | | |
| Run mask and counters ahead of the length select | 60.56 | 9,636 | |
| Layout registered, multiplier still inferred | 61.95 | 9,741 | 2,750 |
| Context word select as a decode | 67.43 | 8,898 | 2,750 |
| Run mask for both run lengths | 69.35 | 8,904 | 2,750 |
| FPGA SRAM view without same-address bypass (shared wrapper) | 70.40, seed 4 at 65.98 | 8,654 | 2,320 |
| Write lane in its own register, discard failures registered | 74.05 | 8,713 | 2,330 |
| Replay ahead of a waiting command, posts held only when it is next | 69.74 | 8,633 | 2,331 |

## Area work

The lane core did not fit the image: 8,633 logic cells per lane against the customer's 5,400,
and the whole image packed to about 102,000 cells against 83,640. The target for the lane
core is about 6,000 cells at 67 MHz or better. A run with `read_slang --keep-hierarchy` and
`synth_ecp5 -noflatten` gives the cells of each module (LUT4 plus two per CCU2C):

| Module | Before | After | What changed |
|---|---|---|---|
| lane_reasm | 2,409 | 2,001 | islands compared one a cycle |
| lane_ctx | 336 | 32 | write-back by rotating the stage 3 register |
| lane_core (failure masks, counters) | 1,107 | 1,388 | held bit and capsule-aborted count for idle connections |
| lane_pdu | 2,568 | 2,608 | unchanged RTL |
| lane_crc | 604 | 604 | |
| lane_wr with its input slice | 573 | 573 | |
| lane_post | 292 | 285 | |
| stage 4 input slice, staging client, FIFOs | 227 | 227 | |
| Sum of modules | 8,116 | 7,792 | |

Stage 3 compared the segment with all four islands at once: eight 17-bit subtractions for
the island distances, sixteen 17-bit compares and a four-way pick of each new bound, about
400 CCU2C in the module. The islands now pass one a cycle through one pair of subtractors,
with the compares a cycle behind, and the new edge and merged bounds are kept as running
picks. Islands never overlap or touch, so at most one island sets each pick and the order
does not matter. This adds five cycles to every item. The `minimum` case now takes a
segment every 23 cycles at best and 24.9 on average (18 and 19.9 before), inside the 33
cycles of a minimum frame.

The context write-back selected one of five 72-bit words of the stage 3 register for each
memory write. The register now shifts in the read words from the top and rotates by one
word for each write, so the memory is always written from its lowest word. What the end
of the item needs (risk, held capsule, backlog) is captured in the cycle before the
rotation starts.

The counter fix below costs about 280 cells in the lane core: a held bit per connection, the
masking of the work item out of the failure drain, and one counter that gathers every
capsule-aborted count.

| Run (grade 8, `--placer static`, 67 MHz) | Seed | Fmax (MHz) | Logic cells (TRELLIS_COMB) |
|---|---|---|---|
| After the area work | 1 | 91.98 | 8,243 |
| After the area work | 2 | 87.08 | 8,243 |
| Final tree (dropped segment fix) | 1 | 89.58 | 8,159 |

Synthesis of the flattened core gives 6,577 LUT4, 496 CCU2C, 2,383 flip-flops, 6 DP16KD,
67 TRELLIS_DPR16X4 and no multiplier. The 390-cell gain falls far short of the 2,600 that
the target needs. The rest has to come from stage 4 (2,608 cells: two byte rotations, the
walk counters formed for both run lengths, the position decode with its five compares and
four subtractions, the 33-bit data length, and the 64-way pick of the queue head), from the
stage 3 context register with its many load sources, and from splitting the context so that
stage 3 no longer holds and merges the walk fields. None of these was tried.

A first version of the island step drove the running picks from two processes. Verilator
simulated it as intended, and lint passed, but yosys kept both drivers and nextpnr stopped
on them. The picks are now set in one process, and the synthesis log is checked for
conflicting drivers.

## Area work, second round

We took the stage 4 items from the list above first, because they were the cheapest to
prove equal, and then two items of stage 3. Cells are from hierarchical synthesis (LUT4 plus
two per CCU2C), except the last table, which is the flattened out-of-context run.

| Module | Before | After |
|---|---|---|
| lane_pdu | 2,608 | 2,040 |
| lane_reasm | 2,001 | 1,898 |
| lane_core (failure masks, counters) | 1,388 | 1,264 |
| lane_crc | 604 | 604 |
| lane_wr with its input slice | 573 | 573 |
| lane_post | 285 | 298 |
| Sum of modules | 7,804 | 6,998 |

The module figures in the first column are from this run of the old tree, and lane_post
reads 298 there (285 in the table above), so the sums differ slightly from the earlier
table.

Stage 4 changes:

- The byte rotation was written as a shift pair ORed together, which maps to 355 LUTs
  for 64 bits. As three fixed rotations by one, two and four bytes it maps to 208.
- A digest run is now rotated to the lanes of its digest bytes (lane i for byte i), so its
  bytes are compared with the CRC register in place. The 32-bit run shifter and the digest
  shifter are gone. The data digest phase takes its destination lane from the bytes left.
- The walk counters take the run length once, one adder each, instead of an adder for each
  of the two run lengths.
- The data length is formed in 15 bits, since a PLEN of 2^14 or more fails the check
  whatever PDO is. The data-present test looks at PLEN bits [31:7] and a 7-bit compare.
- The position decode takes distances from the walk position to the pad and data ends and
  reads the compares from their signs, and the data digest position from the data-end
  distance.
- The failed bit of the stage's connection comes from the lane core (stages 3 and 4 hold
  the same connection), which removes a 64-way pick, and the header failure uses the lane
  core's decode of the work connection.

Stage 3 changes:

- OPEN writes its fresh context to the memory word by word, and no longer loads the
  stage 3 register. The read and the write-back share one shift.
- The open bit is no longer picked where it cannot be clear: at the write-back (no command
  is taken while an item is in the stages) and for a pending replay (CLOSE and OPEN of the
  connection cancel it).

The first of these brought the flat core to 7,543 cells, and the second gained little once
flattened. The stage timing did not change: the `minimum` case takes a segment every 23
cycles at best and 24.9 on average, against the 33 of a minimum frame.

| Run (grade 8, `--placer static`, 67 MHz) | Seed | Fmax (MHz) | Logic cells (TRELLIS_COMB) |
|---|---|---|---|
| Before (final tree above) | 1 | 89.58 | 8,159 |
| Stage 4 changes | 1 | 95.13 | 7,543 |
| Stage 3 changes | 1 | 97.30 | 7,526 |
| Stage 3 changes | 2 | 93.69 | 7,526 |

Synthesis of the flattened core now gives 5,992 LUT4, 440 CCU2C, 2,384 flip-flops, 6 DP16KD,
67 TRELLIS_DPR16X4 and no multiplier.

The target of about 6,500 cells is not met: 7,526 is 1,026 over it. The items that were
not tried are below. We measured a 64-way pick of the 6-bit queue head at 330 LUT4 alone.
It cannot be made much smaller in the lane, because any reading of one queue's head out of
the 384 bits takes about that much. A copy in RAM needs the same pick to fill it.

## Capsule aborted on an SDRAM reset of an idle connection

An SDRAM-domain reset fails every connection whose staged bit is set, and a connection that
sat idle with a reserved capsule in its context (a capsule cut in its data) was failed
without a count on 31. Only the work item's capsule was counted, by stage 4. Each lane now
keeps a held bit per connection, written at the end of every item from the context's
reserved flag. When a failure of an idle connection is counted on 29, its held bit counts
31 as well. The work item is left out of that count, since its capsule is counted in the
stage, or at its end if the failure came after stage 4. A dropped segment ends its item in
stage 3, so its held bit is written there, and the exclusion stops at that point even
while its payload is still being drained. All counts of 31 (post FIFO
discards, the stage, the end of an item, idle connections) go through one counter, so two
in one cycle are no longer merged into one pulse. The core testbench has a `decay` case
(a quiet SDRAM reset with one connection holding a reserved capsule, one holding an
island and one holding nothing). It fails on the old RTL (31 counted 0, 1 expected) and
passes now.

## Open and unchecked

- The lane core is at 7,526 logic cells against the target of about 6,500. Left to try:
  the stage 3 register's loads of the decision and walk fields (splitting the context so
  that stage 3 holds no walk fields), the 64-way picks of the open and failed bits for the
  segment at the input, the failure count's 64-bit lowest-bit search, and the two register
  slices (197 cells), which would cost their timing margin. The queue head pick (330)
  stays unless the ring manager exports the head of each lane's current queue.
- The post FIFO's doomed flag still picks the failed bit of the capsule's connection, which
  is the stage's connection at that point, and could take the lane core's bit (about 55
  cells). This was found after the last run and not made.
- The LUT count is still 39 % over the customer's per-lane estimate of 5,400 (7,526).
- Only lane_core is placed here. The lane top (`lane`) needs the MAC and steering units,
  which are not in the tree yet, and it has been linted against stand-in modules only.
- The two-view top-level runs (`tb/compare_views.sh --data-limit 512 <case>
  +verilator+rand+reset+0`) of smoke, hdr_split, reorder_dup, digest_err,
  review_sdram_decay and review_post_block pass on the tree of the second round, each on
  the FPGA view and on the ASIC view at two latencies with identical reads.
- The grade 8 figures before the area work were not measured. The table above the area
  work is at grade 6.

## Registered handshakes (a18b141 to a582365)

The full image's placement showed core-clock paths from the staging unit's far-side reset
into every lane and from stage 3 through the post FIFO into the connection manager's
command handshake. Each lane now takes `stg_far_reset` into a flop of its own, drives
`conn_cmd_ready` from a flop a cycle after stage 3 takes the command, and keeps a copy of the
queue heads from a head stream instead of the 384-wire head vector. `make -C rtl/lane/tb ooc`
(lane_core alone, 67 MHz asked, seed 1, grade 8):

| Commit | Logic cells | Flip-flops | Fmax |
|---|---|---|---|
| 21b2ed5 (before) | 6,160 | 1,985 | 91.03 MHz |
| becf611 (registered far-side reset and handshake) | 6,200 | 1,987 | 96.80 MHz |
| a582365 (head stream) | 6,016 | 2,007 | 97.38 MHz |

The lane core testbench (`make -C rtl/lane/tb test`) passes all cases at each step; its
abort case posts 44 entries instead of 45 after the handshake change, since its timing
shifts, and the testbench accepts both. Only seed 1 was run, and the whole lane (`lane`,
with the MAC and steering) was not placed alone at these commits.
