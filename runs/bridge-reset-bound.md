# Bridge transfers in the first cycles of a core-domain reset

The interface note bounds the cycles in which a port may still move data after a reset of
the domain on the other side of a crossing (Resets against traffic and accesses). The
testbench's bridge checks in `tb/reset_checks.sv` judge each transfer by that bound.

## Bounds read from the RTL

Edge 1 is the first edge of the side's own clock after the other side's reset asserts, and
a metastable first sample may resolve to the old value.

| Transfer | Stops after | Path |
|---|---|---|
| a byte FIFO's USB side, in a core-domain reset | edge 4 of `usb_clk` | `u_rd_state_sync` (edges 1 to 3) and the reset flop of `cdc_reset_handshake` (edge 4) |
| a byte on `usb_d`, in a core-domain reset | edge 7 of `usb_clk` | the front end decides to read at edge 4, READ_TURN drives `rd_n_next` low at edge 5, and the RD# pad register holds it low from edge 6 to edge 7 |
| the host link's core side, in a USB-domain reset | edge 3 of `core_clk` | `u_usb_alive` puts `host_rst_n` low ahead of the FIFO handshake |

A byte sent in a core-domain reset stops by edge 6 (WR# low after edge 5), inside the
bound of 7.

## Measured

`reset_core_bytes` writes RESET_CTRL = 0x100 with 1,500 bytes of 0x00 sent straight behind
it, so that bytes wait in the bridge chip through the reset. Bytes taken from `usb_d` after
the fall of `host_rst_n`, seeds 1 to 16 on each view, on the testbench merged in cb20d5e
before its last edits, which renamed variables and changed plant code only:

| View | Runs with bytes | Bytes by seed 1 to 16 | Total | Latest edge |
|---|---|---|---|---|
| ASIC | 10 of 16 | 5 2 0 1 0 3 0 1 0 4 3 0 0 0 1 1 | 21 | 6 |
| FPGA | 12 of 16 | 0 1 1 2 1 1 1 1 0 1 0 1 2 3 5 0 | 20 | 6 |

No run sent a byte during a core-domain reset. In simulation no sample goes metastable, so
each side stops one edge before its bound. Five of the 32 runs (ASIC seeds 2, 7 and 13,
FPGA seeds 8 and 11) failed at power-on, before the reset, as listed in the README's known
issues, and their counts are from the runs up to that failure.

## Checks seen to fail

`tb/plant_checks.sh` runs each plant and passes a late plant only when its check fails, and
a plant at the bound only when no check fails: 24 passed, 0 failed.

| Plant | Case | Expected and seen |
|---|---|---|
| `bridge_take_late`, `bridge_send_late` | `reset_core_bytes` | RD# or WR# forced low with the status pin at `usb_clk` edge 8: fails |
| `bridge_fifo_write_late`, `bridge_fifo_read_late` | `reset_core_bytes` | a FIFO side forced to move at edge 5: fails |
| `host_link_read_late`, `host_link_write_late` | `reset_usb` | a core-side transfer at `core_clk` edge 4, `host_rst_n` held high: fails |
| `host_link_read_reset` | `reset_usb` | a receive FIFO read while `host_rst_n` is low: fails |
| `bridge_take_last`, `bridge_fifo_write_last`, `host_link_read_last` | as above | at the bound itself (7, 4, 3): no check fails |

The runs with a plant at the bound still end with a failure of the run itself (the 300 µs
time-out and the bridge model's RD# without OE#), so the script requires only the plant's
marker and no reset-check message. Not planted: a byte sent or a FIFO side moving during a
USB-domain reset, and the transmit FIFO's core side during a core-domain reset.
