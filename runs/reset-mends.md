# Reset, decode and count mends

Five faults were mended between 8b60726 and 53b3882: an SDRAM channel that a core reset
could stop for good, queue and ECC registers that repeated above their region, a CLOSE that
counted on 31, an SDRAM reset that reached core logic without its synchronizer, and a routed
crossing check that could not fail a reset crossing. Each has a case that fails on 8b60726
and passes on the mended tree. The cases ran with `tb/compare_views.sh` (FPGA view, ASIC
view at staging latencies 2 and 40, reads compared).

| Fault | Case | 8b60726 | 53b3882 |
|---|---|---|---|
| Core reset stops an SDRAM channel | `reset_core_staging` | FPGA view: 88 passed, 7 failed (time-out) | 1,491 / 1,490 / 1,490 passed, 0 failed |
| | staging unit testbench, core resets | seeds 1 to 6: `FAIL: time limit` | six runs pass, 14 planted faults fire |
| Registers repeat above their region | `reg_holes` | 977 passed, 43 failed (every view) | passes on every view |
| CLOSE counts on 31 | `close_discard_count` | counter 31 wrong in all 25 polls | passes on every view |
| | lane core testbench, errors case | 31 counted 4, expected 1 | passes |
| Far-side reset without synchronizer | `lock_loss_phases` | 778 passed, 8 failed | passes on every view |
| | `lock_loss_host` | 657 passed, 4 failed | passes on every view |
| Routed check passes any reset crossing | `tests/cases/timing/run.sh`, build `unplanned` | old check: `verdict: PASS` | three planted reset crossings fail |

## Core reset and the SDRAM channels

`reset_core_staging` resets the core domain three times while all four lanes write slots
and the consumer reads them. On 8b60726 two channels issued no command after the first
reset, and the new refresh-interval check of the SDRAM models reported it:

```
[173397156] sdram2: ERROR refresh interval: no REFRESH for 1101 clocks, limit 1100
[175728156] sdram1: ERROR refresh interval: no REFRESH for 1101 clocks, limit 1100
FAIL line 305: POLL 030784: expected 00000008 under mask 0000003f ..., last read 00000000
```

An op loaded before the reset waited in the channel's n stage for its turn from a
sequencer that restarts at turn 0, and the precharge-all ahead of each refresh waits for
the n stage. The same cause sat in two more places. The epoch flipped only when the core
domain left reset, so throughout a long reset the old ops still matched and waited (no
channel refreshed during a 10 µs reset in five of six unit runs), and a grant under way as
a sequencer entered reset took the reset sequencer's epoch and turn. The channel now starts
an op whose epoch no longer matches without a permission, the epoch flips as the
sequencers enter reset, and an op takes its epoch at the grant and keeps it through the
reset. Stages ahead of the n stage wait only for it, an old write has no strobes, and no
channel waits for a return.

Putting this beside the far-side mend below showed one more fault. A sequencer held in
reset popped every request that reached it (`req_pop` was `state == S_IDLE && req_valid`),
and with each staging FIFO side now reset by its own domain, requests reach the SDRAM side
a few cycles before the sequencers leave reset after a core reset. The staging unit
testbench lost them (`chanorder` errors on the FPGA and model views). A sequencer now pops
only once it is out of reset.

## Register holes

`reg_holes` probes every region of the register map just above its last register, in its
holes and at every dropped offset bit. On 8b60726 0x03_0804 read 3 (queue 0's TAIL),
0x03_0814 read queue 0's OWNER, a write to 0x03_0800 moved queue 0's HEAD, 0x05_0040 read
INJECT and a write there changed INJECT. The ring registers took the queue region from
address bits 23:16 and the ECC registers from bits 5:2 alone. Both now decode their whole
region (0x03_0000 to 0x03_07FF, 0x05_0000 to 0x05_003F). The other regions already read 0
at every hole.

## CLOSE and counter 31

`close_discard_count` writes a CLOSE 0 to 10 µs after a segment that carries one whole
capsule, in 26 tries. On 8b60726 counter 31 counted every try in which the capsule was in
the post FIFO when the CLOSE came (`FAIL line 91: POLL 0200fc: expected 00000000 ...,
last read 00000001`). The post FIFO now marks an entry that a CLOSE dooms before any
failure does, and only unmarked discards count. The lane core testbench's racing-CLOSE
case had expected the old count, and now expects none.

## Far-side reset and its synchronizer

The staging memory reset its `init_done` synchronizer with the SDRAM reset, so
`stg_far_reset` rose in the same time step as the reset, at any point of a core cycle.
`lock_loss_phases` drops PLL B's lock at four phases and `tb/far_reset_monitor.svh`
requires the rise on a core edge, two or three edges after the reset:

```
far-side reset monitor: ERROR: stg_far_reset rose 19.900 ns after a core_clk edge
far-side reset monitor: ERROR: stg_far_reset rose 0 core edges after sdram_rst_n fell, the synchronizer needs 2
```

The same cause was found in five more places and mended in each. The read-capture
synchronizers were reset by the SDRAM reset too. Every staging FIFO reset both sides from
either side's reset, so a reset of one domain changed flops of the other at any phase. The
SDRAM side's core-running level was a synchronizer reset by the core reset. The ASIC view's
memory model cleared its ready count from the SDRAM reset. The host link's command parser
and byte FIFOs took the USB reset the same way. Now every such reset reaches the other
domain only as data through a two-flop synchronizer: the synchronizers of the staging
memory are reset by the core reset alone, each side of `stg_cdc_fifo` and `async_fifo` is
reset by its own domain and learns of the other side's reset through a handshake of
synchronized levels, and `u_usb_alive` takes the USB reset as data. A staging request taken
in the two cycles before the rise is dropped on the SDRAM side and answered with an abort,
and the staging port takes no response from the far side once the rise is seen.

`lock_loss_host` meets a host DATA read waiting for the port and another outstanding, each
answered as aborted with STATUS[0] set. With the synchronizer the loss has to come two
cycles before the read's staging request, so it is placed after the host link's bus
request for DATA.

The USB change moved the first command byte after a USB reset from within 10 to 12 bridge
cycles after the reset's end (the handshake). The reset checks' bound is now 14.

## Routed reset-crossing check

`flow/timing_check.py` gave every crossing into a reset pin the kind reset and printed it
exempt, whatever its pair of clocks, and skipped every DCCA arc, so nothing behind
`core_rst_n` and `sdram_rst_n` was reached. Now a reset crossing passes only when it lands
in a stage of a synchronizer that the plan names for its pair of clocks, and a DCCA on a
net that is not a clock is followed. On the routed image of 8b60726 (seed 1, `make synth`
and one nextpnr run with the Makefile's flags) the old check passed and printed 16
crossings without a row as exempt. The new one failed with 132 lines, all of them the SDRAM
reset into the core synchronizers mended above:

| Synchronizer (core) | Source | Flops |
|---|---|---|
| `u_staging.u_init_sync` | `sdram_rst_n` through its DCCA | 6 |
| `u_staging.g_capture[0..2].u_capture_sync` | `sdram_rst_n` through its DCCA | 42 each |

The check's own cases gained a build with three planted reset crossings (a pin into a core
flop, a receive reset into a plain core flop, the core reset behind its DCCA into a receive
synchronizer that no row names). Each fails for its own reason, where the old check passed
the build.

## What was not run or is open

- `reset_core_staging` was seen to have one lane slot write and a consumer read outstanding
  at its first reset (FPGA event log). How many requests were in flight at the second and
  third resets was not counted.
- The refresh-interval check has no scenario in the SDRAM model's own harness. It was seen
  to fail only on `reset_core_staging` at 8b60726.
- `close_discard_count` reaches the post FIFO wait in few tries at staging latency 2 (the
  wait is five cycles), and the window positions were measured with seed 1 only.
- The far-side rise is judged in zero-delay simulation. That the routed image has no other
  path from a foreign reset into core logic rests on the routed check.

## One reset handshake for both FIFO cores

After the layout, the reset handshake that `async_fifo` and `stg_cdc_fifo` each carried as
a copy of the same 40 lines moved into `cdc_reset_handshake`, which both instantiate. yosys
proved each core equal to its copy at feb122a (`read_slang`, `proc`, `flatten`,
`memory_map`, `async2sync`, then `equiv_make`, `equiv_simple -seq 5`, `equiv_induct -seq 5`,
`equiv_status -assert`):

| Core | Parameters | `$equiv` cells proven |
|---|---|---|
| `async_fifo` | WIDTH 8, DEPTH 16 (the bridge FIFOs) | 263 of 263 |
| `stg_cdc_fifo` | WIDTH 40, DEPTH 4 | 446 of 446 |
| `stg_cdc_fifo` | WIDTH 72, DEPTH 32, OUT_STAGE | 2,892 of 2,892 |
| `stg_cdc_fifo` | WIDTH 65, DEPTH 32, IN_STAGE | 2,558 of 2,558 |

The proof was seen to fail once, with the read side's release in the new module taken
without `wr_clear_r` (33 unproven). The widths are not those of every instance, which the
logic does not depend on. Synthesis of the whole view gives 52,404 LUT4 against 52,434 at
feb122a, with the same 39,396 flip-flops, so the routed figures are of feb122a's netlist,
not of this one. After the move the host unit testbench, the staging unit testbench, the
timing check's own cases, the four-state run, the reset plants (14 passed) and six CI
cases on both views (`smoke`, `reset_usb`, `reset_sdram`, `reset_core_staging`,
`lock_loss_phases`, `host_access`) pass.
