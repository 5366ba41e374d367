# Smoke case on the synthesized netlist

`make netlist-smoke` at commit d369d91, whose RTL is that of b0116b3 (synthesized netlist of
`make synth`, 46,798 LUT4, 36,893 TRELLIS_FF, 3,288 CCU2C, 758 TRELLIS_DPR16X4, 182 DP16KD).

| Run | Build | Run time | Result | Reads |
|---|---|---|---|---|
| FPGA view RTL | 44 s | 24 s | 1268 passed, 0 failed | 1,268 |
| netlist | 21 min 23 s (10 jobs) | 93 s | 1268 passed, 0 failed | 1,268, identical |

```
sdram0: 51 ACTIVE, 187 READ, 25 WRITE, 133 REFRESH, 0 errors
usb: 2938 bytes to the device, 5612 bytes from it, 0 errors
592 lines run, 0 model errors, 1030.6 us simulated
1268 passed, 0 failed
```

The first build stopped in Verilator on the installed I/O buffer model, whose test of `T`
for Z Verilator takes as a tristate top-level port. The testbench now has its own
`TRELLIS_IO` and `DP16KD` models (yosys installs the block RAM as a black box), and uses the
installed LUT, flop, carry and distributed RAM models.

The check was seen to fail on a bad netlist: one LUT4 of the ring register block's read
data (`u_ring.u_regs.rb_rdata_TRELLIS_FF_Q_1_DI_LUT4_Z`, INIT 0xfffc changed to 0xfff0)
gave 1229 passed, 39 failed, every failure an SQE word read from the ring window (0x10_0000) with bit 31 cleared
(`B 1008c0 word 14: expected d3b76a87, got 53b76a87`).

Not run: any case but smoke, and the ASIC view (it has no netlist). The netlist's cells start
at their set or reset values, so the random initial values of the RTL runs are not tried.

## At 15ad0ab

`make netlist-smoke` on the netlist of 15ad0ab (51,967 LUT4, 39,212 TRELLIS_FF, 3,631 CCU2C,
758 TRELLIS_DPR16X4, 182 DP16KD; the routed netlist of `runs/pnr-full.md`), with the MDIO
bring-up, the read-capture training and the `STAGED` comparison of every known slot byte:

```
PASS smoke rtl: 1300 passed, 0 failed
PASS smoke netlist: 1295 passed, 0 failed
PASS smoke: RTL and netlist read identical values (1295 reads)
3 passed, 0 failed
```

The netlist run counts five checks fewer because the clock plan check and the reset checks
look at names that the netlist does not keep. The netlist view built in about 40 minutes on
4 compiler jobs beside a place and route, and the case ran in 124 s.

## At feb122a

`make netlist-smoke` on the netlist of feb122a (52,434 LUT4, 39,396 TRELLIS_FF, 3,633 CCU2C,
758 TRELLIS_DPR16X4, 182 DP16KD; the netlist that `make pnr` routed in `runs/pnr-full.md`),
with the reset mends of `runs/reset-mends.md`:

```
PASS smoke rtl: 1301 passed, 0 failed
PASS smoke netlist: 1296 passed, 0 failed
PASS smoke: RTL and netlist read identical values (1296 reads)
3 passed, 0 failed
```

The netlist view built in about 20 minutes beside four place-and-route seeds and a coverage
run. Each run counts one check more than at 15ad0ab, whose source was not traced.

## At 037d92c

`make netlist-smoke` on the netlist of 037d92c (52,546 LUT4, 39,401 TRELLIS_FF, 3,633 CCU2C,
758 TRELLIS_DPR16X4, 182 DP16KD; the netlist that `make pnr` routed for the mend of the
periodic check toggle, `runs/check-toggle.md`):

```
PASS smoke rtl: 1301 passed, 0 failed
PASS smoke netlist: 1296 passed, 0 failed
PASS smoke: RTL and netlist read identical values (1296 reads)
3 passed, 0 failed
```

The run took 27 min 16 s of wall time with 3 compiler jobs, beside four place-and-route
seeds.

## At 34d0067

`make netlist-smoke` on the netlist of 34d0067 (52,380 LUT4, 39,401 TRELLIS_FF, 3,631 CCU2C,
758 TRELLIS_DPR16X4, 182 DP16KD; the netlist that `make pnr` routed for the mend of the
training failure count, `runs/train-count.md`):

```
PASS smoke rtl: 1301 passed, 0 failed
PASS smoke netlist: 1296 passed, 0 failed
PASS smoke: RTL and netlist read identical values (1296 reads)
3 passed, 0 failed
```

The run took 28 min 14 s of wall time with 6 compiler jobs beside four place-and-route
seeds: about 25 minutes for the netlist view, 57 s for the RTL run and 138 s for the
netlist run, each 1,078.6 µs simulated.
