# Full-length cases with staged data compared

From commit 50b6a4f every generated script checks counters 3 (MAC FIFO drop) and 30
(queue-full wait) against the reference model, which predicts 3 at zero and 30 from the
capsule headers that find their queue full, and it ends with `STAGED` lines that compare
every byte of every slot that the model knows, read from the memory models of the view.
We ran the six cases of `tb/long_cases.txt` once at commit ab7d9b4 with

```
flow/ci_sims.sh tb/long_cases.txt 3
```

that is each case on the FPGA view and on the ASIC view at staging latencies 2 and 40
(jitter 16), three cases at a time, seed 1, random initial values, and the reads logs
compared. The tree was the working tree at ab7d9b4 with nothing uncommitted in `rtl/`,
`tb/` or `refmodel/`. The whole list took 30.5 minutes of wall time.

## Result

```
PASS sim-linerate_8k: 5 passed, 0 failed
PASS sim-min_capsules: 5 passed, 0 failed
PASS sim-model_window_stall: 5 passed, 0 failed
PASS sim-min_frames: 5 passed, 0 failed
MISS sim-replay_linerate, listed in tests/known_misses.txt: 2 passed, 3 failed
MISS sim-error_mix_long, listed in tests/known_misses.txt: 2 passed, 3 failed
sims: 4 passed, 0 failed, 2 listed misses
```

The two misses are failures. They were entered in `tests/known_misses.txt` while the run
went on, after their ASIC runs had failed, and the summary read the file at the end. In
both, all three runs fail in the same way and read identical logs, which are the two
comparisons that pass.

| Case | Run | Checks passed, failed | Simulated (µs) | Wall (s) |
|---|---|---|---|---|
| linerate_8k | fpga | 1,120, 0 | 18,733 | 919 |
| linerate_8k | asic 2 | 1,120, 0 | 18,643 | 289 |
| linerate_8k | asic 40 | 1,120, 0 | 18,644 | 237 |
| min_capsules | fpga | 548, 0 | 5,722 | 340 |
| min_capsules | asic 2 | 548, 0 | 5,712 | 104 |
| min_capsules | asic 40 | 548, 0 | 5,712 | 100 |
| model_window_stall | fpga | 555, 0 | 2,101 | 150 |
| model_window_stall | asic 2 | 555, 0 | 2,086 | 41 |
| model_window_stall | asic 40 | 555, 0 | 2,086 | 33 |
| min_frames | fpga | 548, 0 | 4,005 | 213 |
| min_frames | asic 2 | 548, 0 | 3,994 | 74 |
| min_frames | asic 40 | 548, 0 | 3,994 | 55 |
| replay_linerate | fpga | 35, 23 | 50,000 (time-out) | 1,484 |
| replay_linerate | asic 2 | 35, 23 | 50,000 (time-out) | 503 |
| replay_linerate | asic 40 | 35, 23 | 50,000 (time-out) | 408 |
| error_mix_long | fpga | 72, 24 | 50,000 (time-out) | 1,434 |
| error_mix_long | asic 2 | 72, 24 | 50,000 (time-out) | 483 |
| error_mix_long | asic 40 | 72, 24 | 50,000 (time-out) | 418 |

The four cases that pass read identical logs on the three runs. Counters 3 and 30 read 0
on every lane. `linerate_8k` compared all 512 slots of its sixteen queues whole (512
`STAGED` lines, 8,192 bytes each), and `model_window_stall` its 16 slots, although the
consumer had freed every entry, so the host path read no staged data in either. The two
minimum-capsule cases carry no data, so nothing was staged or compared. Before this
commit the scripts left counters 3 and 30 out, and these cases compared no staged byte at
all.

## Cause of the two failures

Both failures start at the first phase end: the TAIL of the queue of connection h on every
port stops at 8 of 20 (`replay_linerate`) or 8 of 16 (`error_mix_long`), the queues of the
connections beside it stop too, and every later poll times out until the 50 ms limit. To
see why, we cut the generated scripts after the first `WAIT_SENT` and its 20 µs and read
every lane counter there (one run each, kept in `build/tb/plant`, not committed):

| Case, view | Counter 3 (drop) | 17 (stored) | 19 (beyond window) | 21 (replay chunks) | 24 (posted) |
|---|---|---|---|---|---|
| replay_linerate, model | 0 | 44 | 0 | not predicted | 59 |
| replay_linerate, asic 2 | 15 on each lane | 205 | 23 | 126 | 23 |
| replay_linerate, fpga | 50, 50, 52, 50 | 168 to 170 | 23 | 126 | 23 |
| error_mix_long, asic 2 | 15, 18, 15, 20 | 79 to 85 | 1 | 126 | 15 to 16 |

Each lane replays the 64,076-byte backlog of h in 126 chunks, and while it does so it
takes no live segment (`lane_reasm.sv`, the work-item pick: replay first). The frames that
arrive meanwhile wait in the MAC FIFO (8 KB) and the steering buffer (8 KB), about 130 µs
of line rate together. The replay alone needs at least 160 µs at the lane's 400 MB/s, and
the window reads take longer, so 15 to 52 frames a port are dropped. The stream then has
holes that are never sent again, every later segment is stored as an island or dropped
beyond the window, and posting stops. The ASIC view at latency 2 drops the fewest frames
and the FPGA view, whose window reads share the SDRAM channels, the most.

This is a fault of the design, not of the cases. A lane must take live segments between
replay chunks (as the plan describes, with overlaps trimmed as duplicates), or its buffers
must hold the line time of a whole replay, before the two cases can pass. Both stay in
`tb/long_cases.txt` and are listed in `tests/known_misses.txt`, and the README's known
issues describe them.

## Checks seen to fail

The `STAGED` check failed on a `smoke` script with one expected byte changed, and the ECC
and queue-full checks of `error_mix` failed with the injected bit moved from 17 to 18 and
the expected count of counter 30 of lane 2 set to 0 (the `INJECT` poll, `LAST_ERROR` with
syndrome 0x34 against 0x32, and the counter poll). Each passed again without the change.

## Not run

The rate instrumentation of `runs/long-runs.md` (consumer and entry rates, backlog), other
seeds, the Icarus run and coverage. Every failing run went on to its time-out of 50 ms.

## At c021301

`make sim-long` (`flow/ci_sims.sh tb/long_cases.txt 3`) on the RTL of c021301, with the lane
that takes live segments ahead of replay, the MDIO bring-up and the read-capture training,
23 minutes on three jobs beside other work:

| Case | FPGA view, s | ASIC lat 2, s | ASIC lat 40, s | Result |
|---|---|---|---|---|
| linerate_8k | 988 | 251 | 255 | pass, reads identical |
| min_capsules | 270 | 78 | 78 | pass, reads identical |
| min_frames | 195 | 53 | 56 | pass, reads identical |
| model_window_stall | 100 | 29 | 29 | pass, reads identical |
| replay_linerate | 296 | 68 | 64 | pass, reads identical |
| error_mix_long | 1,029 | 176 | 483 | pass, reads identical (28,500 reads) |
| replay_alone | fail | 38 | 47 | miss on the FPGA view, listed |

```
PASS sim-replay_linerate: 5 passed, 0 failed
PASS sim-error_mix_long: 5 passed, 0 failed
MISS sim-replay_alone, listed in tests/known_misses.txt: 3 passed, 2 failed
sims: 6 passed, 0 failed, 1 listed misses
```

`error_mix_long`, which dropped frames while the lane drained its replay backlogs first,
passes with the new order, and leaves the known-miss list. `replay_alone` fails on the FPGA
view only, as in its own record (`runs/replay-linerate.md`).

## At be9b015

`make sim-long`'s list (`flow/ci_sims.sh tb/long_cases.txt 4`, views in a build folder of
their own) on the RTL of feb122a, with the reset, decode and count mends of
`runs/reset-mends.md`, about 45 minutes on four jobs beside a CI run and a place and route:

| Case | FPGA view, s | ASIC lat 2, s | ASIC lat 40, s | Result |
|---|---|---|---|---|
| linerate_8k | 1,110 | 289 | 296 | pass, reads identical |
| min_capsules | 331 | 86 | 86 | pass, reads identical |
| min_frames | 218 | 60 | 62 | pass, reads identical |
| model_window_stall | 120 | 33 | 31 | pass, reads identical |
| replay_linerate | 338 | 73 | 77 | pass, reads identical |
| error_mix_long | 1,215 | 214 | 523 | pass, reads identical (28,501 reads) |
| replay_alone | 565, fail | 46 | 51 | miss on the FPGA view, listed |

```
MISS sim-replay_alone, listed in tests/known_misses.txt: 3 passed, 2 failed
sims: 6 passed, 0 failed, 1 listed misses
```

`replay_alone` fails on the FPGA view only, with queue 8's tail at 0x1b where 0x20 is
expected (`FAIL line 74: POLL 030104`), the known miss of `runs/replay-linerate.md`; its
cause was not traced again in this run. The rate instrumentation was not run.
