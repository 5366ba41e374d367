Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Every fault that could be shown with a failing case
is listed here with its fix. Rows 1 to 10 came from that review, and rows 11 to 15 are
further cases found while the plan was turned into the specification. Rows 16 to 18 were
found while the interface note was written. Rows 19 to 22 are counterexamples of the
protocol model checking (Protocol models, Findings 4 to 7) that held against the plan as
written, and the rules that fix them are now in the specification.

The top-level testbench runs the CI scenarios of ``tests/cases`` (``tb/ci_cases.txt``) on
the RTL through ``tb/compare_views.sh``: each on the FPGA view and on the ASIC view at
staging latencies of 2 and of 40 cycles (jitter 16), and a case passes only if all three
runs pass and their reads logs are identical. Every flop and memory of the design starts at
a random value (``+verilator+rand+reset+2``, the default of ``tb/run.sh``), and nothing may
depend on it before reset. The host path reads slots at their first and last 512 bytes (64
in ``error_mix``), and every script ends with ``STAGED`` lines that compare every byte of
every slot that the reference model knows, read from the memory models. The set, the
planted faults, the reset-check plants, the trace non-interference check and the four-state
run are run by CI, whose last run is named in the README.

The host side has a unit testbench (run record Host-side unit run), and the MAC and
steering, lane core, ring manager and staging units each have a unit testbench and an
out-of-context place and route, recorded in their run records. The protocol models are run
by ``make model`` outside CI, and every configuration passes (Protocol models, Results).
The reference model's unit tests check the model, not the RTL, and are named below only as
such.

The full-length scenarios (``make sim-long``) run on both views at both latencies with
identical reads (run records Full-length cases at line rate, Replay against live traffic at
line rate, and Full-length cases with staged data compared). The whole image is placed and routed
with every clock met (run record Full image, first place and route). Line coverage, the smoke
case on the synthesized netlist and the four-state run of the top level have their own run
records.

Rows 23 and 24 were found by those runs. Faults of the RTL against the specification are
kept in the run records, not here.

Rows 25 to 36 came from a review of the read-capture training (specification, SDRAM read
capture, and clock and reset plan, SDRAM read-capture training) from the requirements and
the plan alone, before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four ports of 8 KB write capsules carry 470 MB/s of in-capsule data. A consumer with a
       64-bit path and an 8-byte CRC reads at most 400 MB/s, so the rings fill in about a
       quarter of a second and frames are dropped.
     - high
     - 128-bit consumer path with a 16-byte CRC32C (800 MB/s), 16 reads in flight, entries
       of several queues worked on at once.
     - ``linerate_8k`` (four ports of 8 KB capsules, consumer on) passes on both views:
       464 to 466 MB/s of in-capsule data over 18 ms against 470 MB/s offered, counters 3,
       30 and 130 at zero, backlog 0 to 16 entries with no growth (run record Full-length
       cases at line rate). The staging unit testbench gives the consumer 480 MB/s beside
       four 125 MB/s lanes after the bank look-ahead, a margin of 2 % (run record SDRAM
       domain out of context). 4 KB capsules are not in any case yet. Since ab7d9b4 the
       script itself checks counters 3 and 30 at zero and compares every byte of the 512
       slots in the memory models, and ``linerate_8k`` passes so on both views (run record
       Full-length cases with staged data compared).
   * - 2
     - Minimum capsules from four ports into one queue need 6.24 M entries/s. A queue RAM
       takes one entry per 16 cycles, 3.1 M/s.
     - high
     - One connection per queue, so one port feeds a queue (1.56 M/s at most). A second
       OPEN on a bound queue is refused.
     - ``queue_refusal`` (results 1 and 2, also mid-capsule and against a failed owner)
       passes on both views. Host-side unit run: refusals send nothing to the lane
       (passes). ``min_capsules`` on four ports passes on both views at 6.23 M entries/s
       (run record Full-length cases at line rate).
   * - 3
     - Two lanes finish capsules for one queue a few cycles apart. Memory latency decides
       which posts first, and a free-list allocator hands out slots in completion order, so
       the ASIC and FPGA views end with different rings and staged data.
     - high
     - One connection per queue makes ring order the stream order. Slots are bound to
       entries and reserved at the capsule header. A data digest error takes the
       reservation back before the next PDU.
     - All 17 CI scenarios: FPGA view and ASIC view at latencies 2 and 40 (jitter 16)
       give identical reads logs, rings and slots entry by entry (passes, run record
       Top-level scenarios on both views). ``digest_err`` covers the digest error. Every
       case now also compares every byte of every slot that the reference model knows in
       both views' memory models, and ``error_mix`` adds data digest errors on all four
       ports beside reordering, a queue-full wait and ECC errors (passes on both views).
   * - 4
     - SDRAM channel 0 (56 pins) placed in bank 1, which has 48, while 24 pins of bank 3
       were idle.
     - high
     - Channel 0 takes 32 pins in bank 1 and 24 in bank 2, channel 1 24 in bank 2 and 32 in
       bank 3, channel 2 32 in bank 3 and 24 in bank 4.
     - ``tests/cases/pinplan/run.sh`` (passes): the constraint file is regenerated from the device
       database and checked, and each bad case fails. The whole design places and routes
       on the constraint file with every clock met (run record Full image, first place and
       route, make pnr at 1de9205).
   * - 5
     - A pulled cable holds the receive domain in reset. The divide-by-16 that the clock
       monitor watches sits in that domain, so it stays in reset when the clock returns,
       and the port never resumes.
     - medium
     - The divider and its synchronizer are reset only at power-on.
     - Host-side unit run, with the four monitors of the top level: loss after 10 µs at
       125 and 2.5 MHz, return after 100 µs of edges, STATUS bits and counters 176 to
       178 (passes).
       ``clock_loss`` (CI): port 1's clock stops in mid-frame with a reservation and a
       partial header, the other ports run on and are checked against the reference
       model, the loss is declared within the 100 µs, and the port resumes after its clock
       returns and its connections are opened again (passes on both views). A comparison
       with a run without the loss is not made.
   * - 6
     - An SDRAM-domain reset empties the request FIFOs while a lane waits for write
       acknowledgments. The lane waits for ever, or, if its counts are cleared, posts a
       capsule whose data was never written.
     - medium
     - Each requester keeps its outstanding tags. A reset of the far side completes them
       with abort. A capsule with an aborted write is discarded and its connection failed.
     - Staging unit testbench: reset in mid-traffic on both views, every outstanding
       request aborted, a request taken in the first cycle after release (passes, run
       record SDRAM domain out of context). ``model_reset_in_stage`` and
       ``model_reset_posted`` pass on both views. ``reset_sdram`` (CI) makes a register
       read, a DATA write and an OPEN in the first cycle that the bridge allows after the
       reset ends, the DATA write aborted, and the testbench asserts that no staging
       request is taken while the far side is in reset (passes on both views). No
       top-level case resets with slot writes known to be outstanding.
   * - 7
     - The 64 queue RAMs each need a 4:1 write multiplexer of 46 bits plus a 64:1 read
       path, about 8,000 LUTs against the 4,500 estimated.
     - medium
     - Ring manager budgeted at 12,300 LUTs with its four read channels, plus 2,800 for the
       consumer (see the specification's resources).
     - Ring manager out of context: 80.4 and 81.3 MHz against 67 (passes), but 34,480 LUT4
       with the consumer against the 15,100 budgeted, so the budget does not hold
       (row 23). The banked ring manager of row 23 takes 10,365 packed cells and meets
       92.8 and 95.9 MHz out of context (run record Ring manager out of context, Banked
       array), and the routed image meets the core clock.
   * - 8
     - A second trigger set comparing the whole 360-bit sample costs about 480 LUTs, over
       the tenth (350 LUTs) allowed for the next release.
     - medium
     - Triggers compare a 64-bit field chosen from the probe bus (about 120 LUTs a set).
     - The one trigger set, with its field at a byte offset of group 3, triggers on the
       sample that the interface note gives at the top level, in ``trace_noninterference``
       on both views (run record Trace non-interference). The second set and its size
       against the tenth are not covered by that run.
   * - 9
     - The plan put the SDRAM margin at 10 % out-of-order bytes. A 200 MB/s margin over a
       500 MB/s stream, with a write and a read per byte, gives 20 %.
     - low
     - Corrected. At the derived 71.5 % efficiency the figure is 30 %.
     - Not met at the unit level. The staging unit testbench's mix gives 59.1 to 59.8 %
       per channel (1,024 MB/s) against the 71.5 % behind the figure (run record SDRAM
       domain out of context, Efficiency). The full-length runs with reordering,
       ``replay_linerate`` and ``error_mix_long``, fail before the SDRAM margin matters:
       each lane drops frames at its MAC FIFO while it replays a 64 KB backlog (README
       known issues, run record Full-length cases with staged data compared). SDRAM
       efficiency and backlog were not measured.
   * - 10
     - The plan counted six cycles to read and write back a context. A 1,000-bit context
       through block RAM takes about 20.
     - low
     - The SQE bytes are kept in a header memory of their own. The rest of the context is
       five 72-bit words, 11 cycles a segment against the 33-cycle minimum frame.
     - Lane core unit testbench: back-to-back minimum segments every 23 cycles at best
       and 24.9 on average, 11 of them for the context (passes, run record Lane core, out
       of context). ``min_frames`` (back-to-back 64-byte frames on four ports) passes on
       both views with no MAC FIFO drop and no backlog (run record Full-length cases at
       line rate).
   * - 11
     - A capsule whose data never arrives (the sender stalls) sits at the head of the
       in-order post FIFO, and every other connection of the port stops posting for good.
     - high
     - The SQE stays in the connection's header memory until the capsule is complete. The
       post FIFO takes only complete capsules.
     - Scenario ``review_post_block``: an 8 KB capsule stops after 1 KB while 33 capsules
       of another connection on the same port must be posted and consumed before the phase
       ends. Passes on both views.
   * - 12
     - A capsule's first writes are acknowledged, the SDRAM domain is reset (refresh stops),
       and the rest of the capsule arrives afterwards. The capsule is posted with decayed
       data, and its data CRC still matches what was received.
     - high
     - An SDRAM-domain reset fails every connection with islands, backlog or an unposted
       capsule.
     - Scenario ``review_sdram_decay``: a reset with one connection holding an island,
       one an unposted capsule and one nothing staged. The first two fail, the third goes
       on, and the entry posted before the reset keeps its SQE and side entry. The reset
       comes while no request is outstanding. Passes on both views since the lane counts
       31 for the discarded capsule.
   * - 13
     - With a 64 KB window memory measured from ``rcv_nxt``, whether an out-of-order
       segment fits depends on how far replay has got, which depends on memory latency. The
       two views drop different segments and post different rings.
     - high
     - Decisions are taken against ``rcv_edge`` in arrival order. The memory is 128 KB, and
       a segment that does not fit waits instead of being dropped.
     - Model: ``test_beyond_window``, ``test_fifth_island_dropped_then_resent``. Scenario
       ``review_latency_drop``: a new island arrives 7 µs after the first island was
       merged, while its bytes still replay, and must be stored (17), not dropped (20), at
       every ``+stg_latency`` and ``+stg_jitter`` on both views. Also ``reorder_dup``, and
       ``error_mix``, whose segment ending exactly 65,536 bytes above the edge is stored
       and one a byte further is dropped. All pass on the FPGA view and at latencies 2 and
       40. Other latencies not yet run.
   * - 14
     - An RST fails a connection while its previous segment is still in stage 4. That
       segment's context write-back stores the state as open, and the connection is
       reopened.
     - high
     - A sticky failed bit per connection outside the context, checked at stage 3 and
       cleared only by OPEN. Capsules behind an aborted one are discarded.
     - Model: ``test_rst_mid_capsule_aborts``. Scenario ``queue_refusal``: a failed
       connection must read failed and keep its queue (OPENs refused with results 1 and 2)
       until it is closed. Also ``digest_err`` (RST in mid-capsule, reopen). Neither times
       the failure against a write-back, since every failing frame follows a 20 µs gap.
       Both pass on both views, and so does ``error_mix`` (RST in mid-capsule, header
       digest errors and reopens on three ports). RST and an aborted write in every cycle
       of a segment's pass through stages 3 and 4: not yet run.
   * - 15
     - A 4-way set-associative hash table of 64 entries refuses a legal set of
       connections: whatever the hash, some five legal tuples fall in one set of four.
     - high
     - Every row of a 16 × 4 table is searched in 16 cycles, and the entry index is the
       connection number, so any 64 distinct tuples fit.
     - Scenario ``review_many_conns``: 64 connections on one port whose tuples agree in
       every simple hash fold, 128 capsules, all posted to their own queues. Passes on
       both views.
   * - 16
     - A connection is closed with capsule writes still queued in its lane's requester, and
       its queue is opened at once for a connection on another lane. The old writes land
       after the new connection's writes to the same slot.
     - high
     - The CLOSE completes only when every staging request that the lane issued for the
       connection has returned, and the queue is unbound only after that.
     - Model (one lane): ``messages_rebind``. Scenarios ``model_close_unposted`` and
       ``model_open_stale_tail`` pass on both views, on one port. CLOSE with writes
       outstanding and then OPEN of the queue on another port: not yet run.
   * - 17
     - A host staging access while the SDRAM domain is held in reset waits for
       ``req_ready``, times out on the bus after 4,096 cycles, and its request is still
       issued when the domain is released, so a write the host saw fail lands later.
     - medium
     - A ``DATA`` access while staging is not ready is aborted at once (interface note).
     - Host-side unit run: access during the far-side reset answered at once with no
       request, in-flight read and write aborted, SDRAM hold (passes). An access in the
       first cycle after release: not yet run, since the bridge cannot place one there.
   * - 18
     - A CLOSE or OPEN whose register write waited for the lane would hang the bus while the
       lane waits at a full queue, and the host could then never free an entry.
     - medium
     - The COMMAND write is acknowledged at once and the command runs in the background
       (result 3 while in progress).
     - ``model_open_stale_tail``: CLOSE while the lane waits at a full queue, then a
       head write that lets it finish (passes on both views). Host-side unit run: CLOSE
       in progress with the queue bound, command while busy (passes).
   * - 19
     - A replay read returns, the connection is closed and opened again, and the chunk
       then enters stage 3 as bytes of the new stream. With an ISN equal to the chunk's
       sequence number the old bytes are delivered and parsed as a capsule of the new
       stream.
     - high
     - CLOSE and every failure cancel the connection's replay. A returned chunk is
       dropped, and the data of a replay read still in flight is dropped when it arrives.
       The CLOSE completes only after that read has returned.
     - Model: ``messages_rebind`` (passes). Scenario ``model_stale_replay_chunk`` passes on
       both views. The CLOSE waits for the read, so the scenario may not reach the race
       and checks the outcome only.
   * - 20
     - A live segment that would overrun the 128 KB window memory stalls in stage 3 holding
       the stage, while the replay chunk that would move ``rcv_nxt`` waits for the stage.
       The lane hangs with all its connections. At full size this needs more than 64 KB of
       backlog, that is in-order data stored behind a merged island faster than replay
       drains it.
     - medium
     - The window-space test is made in stage 3. A segment that fails it writes its context
       back unchanged, stays at the head of the lane input and lets the replay items in
       first. Only the requester's back-pressure may hold the stage.
     - Model: ``pipeline_live`` (liveness proved), ``pipeline_one``. Scenario
       ``model_window_stall`` (64 KB backlog) passes on both views and reaches the wait on
       the ASIC view, where replay is slowed to 5,000 cycles a read (run record Replay
       against live traffic at line rate).
   * - 21
     - An out-of-order segment's window write is acknowledged while the segment is still
       in stages 3 and 4. The SDRAM domain is reset, and the connection, judged on its
       context memory, has nothing staged and is not failed. The write-back then installs
       the island, and its replay later delivers bytes that were lost in the reset.
     - high
     - The per-connection staged bit is set when the stage issues a window write or
       reserves an entry, and the reset also fails the connection of the item in the
       stage if that item issued one.
     - Model: ``pipeline_one`` and ``pipeline_two`` (pass). Scenario
       ``model_reset_in_stage``, reset 18 µs after the frame is released so that it lands
       in the segment's pass, passes on both views.
   * - 22
     - A CLOSE that the lane takes only when the connection has no capsule in progress,
       with a waiting command served before the next segment: a header reserves an entry,
       the host closes the connection, and the rest of the capsule may not enter. The lane
       deadlocks. Without the ordering it still hangs whenever the peer sends nothing
       more, which is the usual reason for a CLOSE, and every later command waits behind
       it.
     - high
     - The lane takes CLOSE between items in any PDU state. It discards the capsule in
       progress with its reservation and the unposted capsules, cancels replay, and
       completes once every staging request issued for the connection has returned.
     - Model: ``messages_live`` (liveness proved), ``messages_rebind``. Scenario
       ``model_close_in_capsule`` passes on both views.
   * - 23
     - The unit estimates behind the floorplan do not hold. Out of context the ring
       manager takes 39,270 logic cells (34,480 LUT4), because ``-nowidelut`` leaves an
       N:1 multiplexer at N − 1 LUT4 a bit. One lane core takes 8,159 cells against the
       5,400 estimated, and the staging memory about 8,400 against 5,000. The image packs to about
       102,000 cells, and the device has 83,640.
     - high
     - The ring manager writes its queue RAMs as 32 pairs in eight banks from two post buses
       (lanes 0 and 1, lanes 2 and 3) and reads them through two channels, the lanes and
       the ring manager went through area rounds, and the event counters were sized from
       their sources' rates. This changes the plan and has not had a review of its own.
     - The image packs to 60,264 of 83,640 logic cells (72 %) and routes with every clock
       met (run record Full image, first place and route). The units remain over the
       customer's estimates (README known issues).
   * - 24
     - Every dual-clock FIFO was to show empty on both sides while either side is in
       reset. A receive-domain reset (a pulled cable) while the core side reads a
       committed frame then empties the frame FIFO's read side, and steering receives
       the frame cut short, without its last word.
     - medium
     - The frame FIFO stops its write side at once. Its read side finishes the frame it
       has begun to present and then clears, and no frame starts while either side is
       in reset.
     - Receive MAC unit testbench, reset during a read with the clock stopped and with
       the reset ending mid-frame (passes, run record Out-of-context runs of the lane
       front end, Checks after each change).
   * - 25
     - An SDRAM-domain reset in the middle of a training. A reset during the final move
       leaves a clock at step 30 (6.56 ns), and the next initialization is issued with
       −0.61 ns of command hold, so a mis-latched MRS can set CL 2. A reset in the second
       cycle of a PHASESTEP pulse lets the PLL take the step while the sequence flops lose
       it, so every count is one step off until power-on.
     - high
     - The stepper's counts and its flops on the phase inputs are reset by
       ``sdram_por_n`` only, a started step always finishes, and after every release
       the clocks are brought to the static step 18 (mid-range) before the controllers
       leave their power-up wait. PLL B is reset only by ``por_n``.
     - ``sdtrain_resets`` (eight SDRAM-domain resets spread over trainings, then the reset
       button) passes at 40b5332, with the testbench comparing the stepper's counts with
       the PLL model's steps and every result with its predicted window after each
       training (run record Read-capture training over the round trips). The count check
       was seen to fail on a planted miscount. The case first showed CS#, address and DQM
       changing during a move after a reset, which the pins' reset values now prevent.
   * - 26
     - The trained margin can be one step, and drift is never seen. At t_rt 5.85 ns with
       the assumed setup and hold, steps 8 to 10 pass and step 9 leaves 0.28 ns, so a
       drift of 0.3 ns fails every read of the channel.
     - high
     - The chosen step must have two passing steps on either side (0.44 ns) against an
       assumed drift of 0.3 ns, or the training fails. The middle of a run that the
       range cuts off is kept, because the command margin falls towards the range end
       by the same step, so the middle gives the best smaller margin of the two. A
       periodic check read of a reserved burst after every 16th refresh counts
       mismatches on counters 170 to 172. It shows a failed capture, not a shrinking
       margin.
     - The testbench's window prediction applies the same rule in every FPGA-view case and
       in ``make sim-sdtrain`` (31 runs pass at 40b5332, the shortest run 8 steps). Every
       periodic check read is checked by the testbench, which was seen to fail on a planted
       fault. ``sdram_check_count`` makes one check fail on each channel and reads counters
       170 to 172 after an SDRAM-domain and after a core-domain reset.
   * - 27
     - At latency 5 the read-to-write turnaround is not derived. Word 7 is captured at
       edge 12, where a WRITE 12 cycles after the READ starts to drive the pins, and a long
       board round trip overlaps the SDRAM's drive with the FPGA's.
     - medium
     - A WRITE follows a READ by 13 cycles on a channel trained at latency 5, 12 below it
       (derived in the clock and reset plan). The confirming trial writes at that spacing
       after a read. The SDRAM model drives DQ until tHZ after a burst.
     - ``sdtrain_assumed`` (channel 2 at 8.5 ns trains at latency 5) passes, and with the
       WRITE planted at 12 cycles the SDRAM model reports bus contention in the confirming
       trial. The sweep's long round trips (latency 5 from 8.0 ns) pass.
   * - 28
     - With the assumed setup and hold, round trips from 5.91 to 7.03 ns find no window,
       0.5 ns above the assumed 5.4 ns, and the prototype never stages a byte.
     - medium
     - The DQ pins are captured in IDDRX1F cells on both edges, with latencies 3.5 to 5
       cycles 3.5 ns apart, so every round trip up to about 11.5 ns finds a window of five
       steps while the setup and hold sum to 3.0 ns or less.
     - ``make sim-sdtrain`` over round trips of 0.5 to 9.84 ns, exact and with the
       assumed setup and hold, trains every channel (run record Read-capture training
       over the round trips). ``tests/cases/sdtrain_no_window`` makes channel 1 fail on
       purpose with a setup and hold of 3.3 ns, and passes.
   * - 29
     - The static phase moved to 1.75 ns (0 ns of command setup beyond the allowed skew),
       where every initialization after power-on ran, and the margins table kept the old
       command figures.
     - medium
     - Static phase step 18 (3.94 ns, 2.19 and 2.01 ns beyond the skew), where every
       initialization runs. The margins table gives the command margins at step 18 and at
       the trained steps 10 to 25 (at least 0.44 ns).
     - Every FPGA-view case initializes at step 18 under the SDRAM model's setup and hold
       checks (CI list at 40b5332, both views).
   * - 30
     - After an SDRAM-domain reset the moves take up to 61 steps of each clock, not 32,
       and training about 18 µs, not 15.
     - medium
     - With the move to step 18 inside the power-up wait, the figures are given again
       (about 2,650 cycles after the mode register set).
     - 20.5 to 21 µs measured in the testbench (run record Read-capture training over the
       round trips).
   * - 31
     - The result register has 20 bits a channel, so 120 synchronizer flip-flops, not 60.
     - medium
     - Corrected to 126 (21 bits a channel in the final layout), and the logic estimate
       to the measured 1,900 LUT4 and 1,400 flip-flops.
     - Synthesis figures in the run record SDRAM timing image.
   * - 32
     - The refresh argument cited eight postponed refreshes, a rule of the DDR family.
     - low
     - Every trial now starts with a refresh, so refresh never stops for more than about
       7 µs during a training, and no postponement is needed.
     - The SDRAM model's refresh checks in every FPGA-view case, and the staging unit
       testbench's model, which wants every refresh within 7.8 µs.
   * - 33
     - The register outcomes were incomplete: the fields on failure, done on failure, the
       ASIC view's latency, the reset row of the interface note, and a done bit that could
       cross before a field.
     - low
     - Fields on failure and the ASIC view's value given, done set on failure, the reset
       row updated, and every field fixed 3 ``sdram_clk`` cycles before done or the
       initialized bit rises.
     - ``sdtrain_no_window`` reads a failed channel's register and counter.
   * - 34
     - Training was said to write staging blocks 0 to 2, but in-channel block 0 holds
       block 0 on channel 0 only.
     - low
     - Training and the periodic check use row 8191 of bank 0, above the 24 MB of the map.
     - The staged data compared in every case.
   * - 35
     - The assumed figures behind t_rt = 5.4 ns were deleted from PLL settings but still
       cited from there, and by the USB bridge budget.
     - low
     - Stated once under SDRAM read-capture training, and the other references point
       there.
     - Document check only.
   * - 36
     - The settings lacked ``PLLRST_ENA``, without which RST is ignored, a button press
       resets the counts but not the phases, and the testbench text claimed the guide.
     - low
     - ``PLLRST_ENA`` enabled in the settings. The model is described as following a
       third-party reading of the guide.
     - ``sdtrain_resets`` presses the reset button after a training.
