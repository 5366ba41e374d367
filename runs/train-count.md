# Training failure counters at a core-domain reset

Counters 167 to 169 count the read-capture trainings of channels 0 to 2 that failed, and
only a core-domain reset clears them (interface note, Event counters). A core-domain reset
runs no training. After a failed training on a channel, a core-domain reset left its
counter at 1 instead of 0, while `SDRAM_CAPTURE` still read the failed result.

## Cause and fix

The FPGA view's `staging_mem` took the event of counter 167 + c as
`capture[c][31] & ~failed_q[c]`: the failed bit of `SDRAM_CAPTURE c` through the two-flop
`u_capture_sync` against its own previous sample. Both are reset by `core_rst_n`, and the
SDRAM domain's failed bit is not. After the release the synchronizer's output took the
standing 1 at the second core edge while `failed_q` still held its reset value, so one
failure counted that did not happen.

34d0067 takes that rise only after three core cycles from the reset, when the synchronizer
and `failed_q` both hold samples of the bit (`failed_settle`, as `pulse_sync` settles). A
failure whose done bit reaches the core within those cycles is not counted either, which
the specification (read-capture training, Resets) now says.

We read every other event that the core takes from a change of a signal of a domain that
runs on through a core-domain reset:

| Event | Taken from | At a core-domain reset |
|---|---|---|
| 166, far-side reset rise | `far_reset` from `u_init_sync` (reset to 0, so `far_reset` is 1) against `far_reset_q` reset to 1 | no count |
| 170 to 172, check mismatch | `pulse_sync`, settling cycles and a power-on source reset since 037d92c | no count |
| 0 to 4, MAC events | `pulse_sync`, source reset by a copy of the core reset | no count |
| 176 to 179, receive clock loss | `clock_monitor`, reset at power-on only | no count |
| lane far-side edge, port-down edge | `far_q` reset to 0 takes the two cycles of `far_reset` at 1 as a rise; `down_q` reset to 1 takes none | the rise fails and discards only open connections and waiting capsules, and a core reset leaves none, so nothing counts |
| ring manager far-side rise | `far_reset_seen` reset to 0, as above | sets the lost bit of every queue with its mark at the tail, on queues that a core reset empties; no register shows it (specification, Posted entries with lost data), as after power-on |

Only the training failure counted, and it is the only one changed. The lane's and the ring
manager's rises after a core reset act on empty state as they do after power-on, which
every case starts from.

## Case

`sdram_train_count` (CI, both views) blocks the trainings of channels 0 and 2 in their
SDRAM models (`SDRAM_TRAIN_FAIL`: bit 0 of every beat read from bank 0, row 8191 inverted),
makes a 1 µs SDRAM-domain reset, reads `SDRAM_CAPTURE0` and `2` as 0xC0000012 and
counters 167 and 169 as 1, makes a core-domain reset (`RESET_CTRL` = 0x100), reads the
capture registers again as failed and counters 160 to 172 as 0, then lifts the block,
makes one more SDRAM-domain reset and reads every channel trained and 167 to 169 still 0.
The counters after the core reset are read about 140 µs after it, behind the PHY bring-up
that every core reset in the cases repeats, not 40 µs after it with a bridge resync. The
ASIC view has no training and reads done, staging ready and 0 through `VIEW` lines.

| RTL | FPGA view | Counters 167, 169 after the core reset |
|---|---|---|
| eb004c4 (before) | 595 passed, 8 failed, seeds 1 and 2 | 1, 1 (expected 0) |
| 34d0067 (after) | 603 passed, 0 failed, seeds 1, 3, 4, 5 | 0, 0 |

The first failing read before the mend was `POLL 02029c: expected 00000000 ... last read
00000001` (counter 167), and the same on `0202a4` (169), after the core reset, after the
block was lifted and in the final checks. After the mend the FPGA view and the ASIC view
at staging latencies 2 and 40 read identically (584 reads, seed 1), and the ASIC view
passed on seed 3 as well.

## Layout and release runs

`make pnr` on the netlist of 34d0067 (52,380 LUT4, 39,401 flip-flops, 66,772 logic cells
after packing) met every clock on seeds 2, 3 and 4 and missed sdram_clk on seed 1 at
140.27 MHz, on sequencer 1 into the arbiter across 56 rows (`runs/pnr-full.md`). The
committed seed is now 4, and `make timing` passes the release rule:

```
release rule (committed seed 4 and one other, four seeds reported): met
verdict: PASS
```

The netlist smoke run passes on that netlist (1296 reads identical, `runs/netlist-smoke.md`),
and line coverage at dc7b4aa hits every line of `staging_mem.sv`, the settling flops among
them (`runs/line-coverage.md`).

## What failed or went unchecked

- Seed 1 missed sdram_clk by 0.129 ns. The margin on that clock still depends on the seed
  (README, Known issues).
- No case makes a training fail within three core cycles of a core reset's end, where the
  failure is not counted.
- A count that should read 0 is read by a poll, which passes at the first 0. A count that
  came later than the first read would be missed. The false count came in the first core
  cycles after the reset, long before the read.
- The seeds change the flops' starting values, not the time between the training and the
  core reset.
