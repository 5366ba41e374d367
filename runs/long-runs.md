# Full-length cases at line rate

We ran the three full-length cases of `tb/long_cases.txt` on the FPGA view and on the ASIC
view at a staging latency of 2 cycles and of 40 cycles with up to 16 cycles of jitter, the
same three runs that `tb/compare_views.sh` makes. The first set ran on commit aaa914c. The
ring manager (block RAM pairs and two post buses), lane stages 3 and 4 and the staging
channel changed while it ran, so the whole set was run again on f8741b2, and the FPGA view of
`linerate_8k` and `model_window_stall` once more on 0fe6275 (staging sequencers). Each tree
was taken with `git archive`, so edits not yet committed are in none of the runs. Later RTL
may differ from all three.

```
git archive <commit> | tar -x -C build/long/src
TB_BUILD=build/long/tb tb/run.sh --view <view> --no-build --run <case>-<run> --data-limit 512 \
  tests/cases/<case>.traffic +reads_log=build/long/tb/reads/<case>-<run>.log \
  [+stg_latency=2 +stg_jitter=0 | +stg_latency=40 +stg_jitter=16] \
  +timeout_us=200000 +verilator+rand+reset+0
TB_BUILD=build/long/tb tb/compare_views.sh --compare-only tests/cases/<case>.traffic
```

Verilator 5.046, two simulations at a time, seed 1. `model_window_stall` had
`+timeout_us=50000`. `+verilator+rand+reset+0` is the workaround that CI also uses.

We also ran a fourth case, `min_frames`, because `min_capsules` sends full-size frames and
does not reach the minimum-frame budget of row 10. It is not in `tests/cases`:

```
seed 64
conn f0 port 0 queue 40 host 10.3.0.1:58000 local 10.0.0.100:4420 isn 0xfffff000 hdgst on
conn f1 port 1 queue 41 host 10.3.1.1:58001 local 10.0.0.100:4420 isn 0x00001000 hdgst on
conn f2 port 2 queue 42 host 10.3.2.1:58002 local 10.0.0.100:4420 isn 0x7ffff000 hdgst on
conn f3 port 3 queue 43 host 10.3.3.1:58003 local 10.0.0.100:4420 isn 0x12345678 hdgst on
consumer 40 on
consumer 41 on
consumer 42 on
consumer 43 on
open f0
open f1
open f2
open f3
capsule f0 count 400
capsule f1 count 400
capsule f2 count 400
capsule f3 count 400
cut f0 mss 6
cut f1 mss 6
cut f2 mss 6
cut f3 mss 6
```

Every frame is 64 bytes with its FCS and carries 6 stream bytes, 5,067 frames a port back to
back (672 ns, 33.6 core cycles each).

## Measurement

The scripts do not read counters 3 (MAC FIFO drop) and 30 (queue-full wait), because the
reference model does not predict them, and they give no times. For these figures a copy of
the testbench in the build folder watched the event vector of `nvt_top` (the inputs of the
event counters). It printed each event's count with its first and last time, and the totals
of posted and consumed entries every 100 µs. It only reads signals and prints. The 100 µs
totals were added after the first run of `linerate_8k` on the FPGA view, and the run with
them ended at the same simulated time and read the same values as the one without.

The busy interval runs from the release of the frames (the `SEND` lines) to the last
consumed entry. The entry rate is the case's entries over that interval, and the data rate
is the in-capsule data over it (1,024 × 8,192 bytes for `linerate_8k`). At line rate the
wire offers 470.0 MB/s and 57.4 k entries/s for `linerate_8k` (17,847 µs a port), and
6.24 M entries/s for `min_capsules` (5,124 µs a port).

## Result

Every run passed, and on each case the three reads logs were identical. The reads logs of
f8741b2 were also identical to those of aaa914c, run for run. In every run counters 3 and 30
stayed at 0 on all four lanes, counter 130 stayed at 0, and every posted entry was consumed.

Figures of aaa914c:

| Case | Run | Checks passed, failed | Entries consumed | Busy interval (µs) | Entry rate | Data rate (MB/s) | Wall (s) |
|---|---|---|---|---|---|---|---|
| linerate_8k | fpga | 596, 0 | 1,024 | 18,068 | 56.7 k/s | 464.3 | 602 |
| linerate_8k | asic 2 | 596, 0 | 1,024 | 17,994 | 56.9 k/s | 466.2 | 166 |
| linerate_8k | asic 40 | 596, 0 | 1,024 | 17,996 | 56.9 k/s | 466.1 | 146 |
| min_capsules | fpga | 536, 0 | 32,000 | 5,136.5 | 6.230 M/s | none | 167 |
| min_capsules | asic 2 | 536, 0 | 32,000 | 5,136.5 | 6.230 M/s | none | 38 |
| min_capsules | asic 40 | 536, 0 | 32,000 | 5,136.5 | 6.230 M/s | none | 48 |
| model_window_stall | fpga | 527, 0 | 16 | 1,515 | paced by the script | paced | 59 |
| model_window_stall | asic 2 | 527, 0 | 16 | 1,515 | paced by the script | paced | 17 |
| model_window_stall | asic 40 | 527, 0 | 16 | 1,515 | paced by the script | paced | 18 |
| min_frames | fpga | 536, 0 | 1,600 | 3,408 | 0.470 M/s | none | 113 |
| min_frames | asic 2 | 536, 0 | 1,600 | 3,408 | 0.470 M/s | none | 30 |
| min_frames | asic 40 | 536, 0 | 1,600 | 3,408 | 0.470 M/s | none | 28 |

On f8741b2 the FPGA view's `linerate_8k` took 18,080 µs (464.0 MB/s), and every other busy
interval moved by less than 1 µs. Wall times were 535, 128 and 124 s for `linerate_8k`, 160,
33 and 41 s for `min_capsules`, 52, 12 and 17 s for `model_window_stall` and 95, 30 and
24 s for `min_frames` (fpga, asic 2, asic 40).

On 0fe6275 the FPGA view passed both cases again (596 and 527 checks) with reads logs
identical to those of the ASIC view of f8741b2. `linerate_8k` took 18,072 µs (464.2 MB/s)
in 593 s of wall time, and `model_window_stall` 1,516 µs in 62 s.

The consumer's backlog (entries posted and not yet consumed, over all sixteen queues of
`linerate_8k`) stayed between 0 and 16 on the FPGA view and between 0 and 14 on the ASIC
view of f8741b2, and it ended at 0. It did not rise from the first half of the run to the second: the
maxima of the two halves were 14 and 15 (FPGA view, aaa914c), 15 and 15 (FPGA view,
f8741b2) and 13 and 12 (ASIC view at latency 40, f8741b2). Capsules of the sixteen
interleaved connections complete in groups, so the backlog rises by up to 16 and drains. In
the 100 µs samples with a backlog of at least 2 at both ends, the consumer took 5.8 entries
on average (476 MB/s) and 7 at most (573 MB/s) on the FPGA view of aaa914c, and 9.5 on
average (781 MB/s) and 10 at most (819 MB/s) on the ASIC view of f8741b2 at latency 40.
The FPGA view drains more slowly because the consumer shares the SDRAM channels with the
lane writes.

On the FPGA view `linerate_8k` issued about 87,380 read and 88,990 write bursts on each
channel (32 bytes each), on both commits. That is about 936 MB/s over the three channels
in the busy interval, with data beats in about 55 % of the channel clock cycles. The writes
exceed the in-capsule data by 1.8 %, since a segment edge inside a 32-byte block costs a
partial burst.

## What the runs show for the design review

- Row 1 (consumer rate). Four ports of 8 KB write capsules ran for 18 ms at line rate on
  both views with no MAC FIFO drop, no queue-full wait and no data CRC mismatch, and the
  backlog showed no growth. The FPGA view's consumer works with a small margin above the
  470 MB/s load: its best 100 µs sample was 573 MB/s, against about 800 MB/s on the ASIC
  view. A deficit of 3 % would have added about 30 entries to the backlog over the run, and
  none built up. A deficit below about 1 % would hide in the swing of 16 entries, and it
  would fill the rings (4 MB over sixteen queues) only after about a second. The 4 KB
  capsules that the row also names are in no case and were not run.
- Row 2 (per-queue entry rate). Minimum capsules on four ports, one connection and queue a
  port, were consumed at 6.23 M entries/s, 1.56 M/s a queue, with no drop or queue-full wait
  and identical rings and signatures on both views. The refusal of a second OPEN is the CI
  case `queue_refusal`, not part of these runs.
- Row 9 (SDRAM margin for out-of-order bytes). Not covered. No case reorders at line rate,
  and `linerate_8k` is in order, so the SDRAM figures above are the in-order load, not the
  channels' capacity. `model_window_stall` reorders at a low rate (below).
- Row 10 (minimum-frame budget). `min_capsules` does not reach it, since its 1,668 frames
  are 1,516 bytes long on average and each lane sees one segment every 12.3 µs. In
  `min_frames` each lane took 5,067 minimum frames at 1.49 M frames/s on four ports at once
  with no drop. Each segment was counted in order, and the last one 0.9 µs after its frame
  was received, the same delay as the first, so no backlog built up in the lane. We ran four
  ports, not the single port that the row names.

## Weaknesses found

- The generated scripts leave counters 3 and 30 out in every case, so a queue-full wait
  would not fail `linerate_8k` or `min_capsules`, and a MAC FIFO drop fails them only by
  its effect on the rings. Row 1 asks for both counters at 0. A scenario command that
  checks them at 0 in these cases would need a change to the generator and to the traffic
  format.
- `model_window_stall` does not reach the state it was written for. In `lane_reasm.sv`
  (line 143 at aaa914c, 146 at f8741b2) a live segment is taken only while no replay is
  pending, and an assertion at the end of the file states the rule, so the 64 KB backlog is
  replayed in full before the segment at 133,992 enters. `rcv_nxt` then equals `rcv_edge`,
  and a segment that ends more than 64 KB above it is dropped as beyond the window, so the
  128 KB window memory cannot fill, and the lane has no wait for it. The case passes as a
  liveness check only. Its two ASIC runs are also the same run, because the script sets
  the staging latency (1, 5,000, 1) before any staging request, over the plusargs.
- The same rule makes a lane hold every live segment while one connection replays. At line
  rate a long replay backs frames up into the MAC FIFO and the steering buffer (1,024 words
  each, together about 130 µs of line time). No case checks this at line rate.
- `min_capsules` carries no in-capsule data, so the staging port and its latency play no
  part in it (the SDRAM models saw no read or write), and its two ASIC runs differ only in
  wall time.

## Failures

None. Nothing was added to the known misses.

## Not run

4 KB write capsules at line rate, reordering at line rate, `min_frames` on a single port,
other seeds, random initial values, the Icarus run and coverage. The ASIC view of
0fe6275 was not run.

## Again at e923863

After the banked ring array, the ring status lookup from RAM copies, the head and tail
streams, the connection register pipeline and the lane's registered far-side reset and
command handshake, `make sim-long` ran the four cases of `tb/long_cases.txt` at commit
e923863, three at a time, in 9 minutes of wall time:

```
PASS sim-linerate_8k: 5 passed, 0 failed
PASS sim-min_capsules: 5 passed, 0 failed
PASS sim-model_window_stall: 5 passed, 0 failed
PASS sim-min_frames: 5 passed, 0 failed
```

Each case passed on the FPGA view and on the ASIC view at latencies 2 and 40, with identical
reads. The rate instrumentation of the sections above was not run, so the consumer rate and
entry rate at this commit are not measured.
