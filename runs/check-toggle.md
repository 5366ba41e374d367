# Periodic check counters at a reset

Counters 170 to 172 count the periodic read-capture checks of channels 0 to 2 that did not
compare, and only a core-domain reset clears them (interface note, Event counters). After
one failed check on a channel, an SDRAM-domain reset made its counter read 2, and a
core-domain reset left it at 1.

## Cause and fix

Each channel's mismatch reaches the core through `pulse_sync u_check_sync` in the FPGA
view's `staging_mem`. Its source toggle was reset by `sdram_rst_n` and its destination by
`core_rst_n`, and the destination takes every change of the toggle as a pulse. After an odd
number of failures the toggle is 1. An SDRAM-domain reset returned it to 0, which the core
counted, and a core-domain reset cleared the destination while the toggle stayed at 1, so
the first samples after the release counted once more.

037d92c resets the toggle at power-on only (`sdram_por_n`), so it keeps its value through an
SDRAM-domain reset, and `pulse_sync` takes no change as a pulse in the three destination
cycles after its own reset, before its flops hold a sample of the source. The other toggle
crossings were read for the same cause: the MAC events (source reset by a copy of the core
reset that asserts with it), the host core-reset request (both sides at power-on) and the
MDIO request and done toggles (one reset for both sides). None counts at a reset, and the
settling cycles cannot meet a toggle in them, because every source is held in reset or idle
then.

## Case

`sdram_check_count` (CI) inverts one bit of word 3 of burst B (bank 0, row 8191) in the
SDRAM models of channels 0 and 2, polls each counter every 2 µs until it counts, mends the
word, and reads the counters after two more checks, after a 1 µs SDRAM-domain reset and the
training that follows, and after a core-domain reset that follows one more failure on
channel 1. The ASIC view has no SDRAM, skips the damage and checks 0.

| RTL | FPGA view | After the SDRAM-domain reset (170, 172) | After the core-domain reset (171) |
|---|---|---|---|
| b3e4c9e (before) | 574 passed, 6 failed, seeds 1 and 3 | 2, 2 (expected 1, 1) | 1 (expected 0) |
| 037d92c (after) | 580 passed, 0 failed, seeds 1, 3, 4, 5 | 1, 1 | 0 |

On 037d92c the ASIC view passed at staging latencies 2 and 40 with reads identical to the
FPGA view's (557 reads) on seeds 1, 3, 4 and 5. Seed 2 fails on the ASIC view in the first
MDIO status read, in this case and in `smoke` on both commits (README, Known issues).

## Layout

`make pnr` on the netlist of 037d92c missed sdram_clk on seeds 1 and 2, on a write-data
FIFO's copy flop that the placer had put far from its block RAM, not on the mended logic.
The floorplan of 64109ad binds those flops beside their memories, and every seed then met
every clock, with `make timing` passing the release rule (`runs/pnr-full.md`). The netlist
smoke run passes on the netlist of 037d92c (`runs/netlist-smoke.md`), line coverage at
47824af hits every line of `pulse_sync.sv` (`runs/line-coverage.md`), and `make fourstate`
at 1512eeb passed (319 passed, no unknown output, the planted unknown caught).
