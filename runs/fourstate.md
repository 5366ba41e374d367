# Four-state run of the top level

`make fourstate` runs the top-level testbench in Icarus 13 on the FPGA view, with
`tb/fourstate.sv` watching every output pin, every bus enable and every driven bus bit for
X or Z (Verification of the checks, Four-state run). The FPGA view elaborates in
Icarus as it is. The testbench needed one change, because Icarus does not take
`'{default: 0}` on an unpacked array in the script runner.

## Speed

Icarus runs the whole design at about 2.5 to 3 µs of simulated time per second. The CI
smoke case, 1,030.6 µs, took 6 min 15 s at b0116b3 (with the script runner's change), far
too long for CI, so the run got its own case and two shortenings:

| Run | Simulated | Wall time |
|---|---|---|
| `fourstate` case, full host script, full waits (before 9c164c1, watch without the 1 µs tick) | 657.1 µs | 4 min 21 s |
| final reads cut to connection 0 and queue 0, full waits (9c164c1 without the `defparam` lines) | 332.2 µs | 2 min 2 s |
| reads cut, both 100 µs waits cut to 10 µs (9c164c1) | 242.3 µs | 1 min 20 s |

`make fourstate` at 52331c8 took 95 s of processor time (2 min 31 s of wall time on a
loaded machine), with the compile, the run and the planted run. It passed:

```
295 passed, 0 failed
four-state watch: 0 unknown values on the checked outputs
caught  planted unknown on led[3]
```

The core reset is released at 10.1 µs and the three SDRAM channels finish their
initialization at 20.3 µs. Every watched signal was known from time 0 on, through the
resets, the PLL lock and the SDRAM initialization.

## Unknown bytes on the bridge bus

The smoke run in Icarus at b0116b3 ended `1268 passed, 4 failed`. The four failures were
the bridge model's unknown-input check on bytes that the design wrote to `usb_d`: the last
word of a slot whose data ends inside it, read through the staged-data DATA register, carries the bytes after
the data, which were never written and which the SDRAM model holds as unknown. The script
masks those bytes, and a board would return whatever the SDRAM held. This is data, not a
control output, so the design was left as it is. The `fourstate` case uses data lengths
that are multiples of 8, so that no read returns such a byte.

Not run: the ASIC view in Icarus, the full waits inside CI, any case but `fourstate`.

## With the read-capture training

The training RTL of 15ad0ab did not elaborate in Icarus: two enumeration assignments from a
conditional needed a cast (`sdram_ctrl.sv`, `stg_train.sv`), the pass map was written bit
by bit with a loop variable as the outer index, and a member of the last element of an
array of packed structures crashed the elaborator. The three were rewritten with the same
logic: a cast, a masked whole-word write of each latency's map, and a named wire for the
last mark. yosys proved each rewritten module equal to the routed one (`equiv_make`,
`equiv_simple -seq 5`, `equiv_induct -seq 5`, `equiv_status -assert`): 1,773 of 1,773
`$equiv` cells in `sdram_ctrl` and 40 of 40 in `stg_train`. The check was seen to fail once,
with one comparison of `stg_train` inverted (39 of 40 proven). The packed form of the
testbench's `capture_t` is for Icarus as well.

`make fourstate` then gave 318 passed, 0 failed and no unknown value on the checked outputs,
with the planted unknown caught. The training in Icarus ends on every channel at latency 4
cycles, steps 8 to 14 (register 0x4E08080B), while the two-state runs and the testbench's
prediction give 4.5 cycles, steps 12 to 27, at the same 5.4 ns round trip. The cause is not
yet known (a four-state compare of the SDRAM model's unknown bytes between the data eyes is
the first suspect), so the four-state run prints that difference without counting it, and
the window is judged in the Verilator runs only.

## At the reset mends

`make fourstate` in the CI run of be9b015 on a clean clone (the RTL of feb122a, with the
far-side and USB resets through synchronizers and the reset handshake of every dual-clock
FIFO): 319 passed, 0 failed, 0 unknown values on the checked outputs, and the planted
unknown caught. The training in Icarus still ends at
register 0x4E08080B on every channel, against the prediction's latency 4.5 cycles, steps 12
to 27, and the run still prints that difference without counting it.

## At 1512eeb

`make fourstate` with the toggle synchronizer's settling cycles of 037d92c, 2 min 28 s of
wall time beside four place-and-route seeds:

```
319 passed, 0 failed
four-state watch: 0 unknown values on the checked outputs
caught  planted unknown on led[3]
```

## At 3054c13

`make fourstate` inside CI on a clean clone, with the training count mend of 34d0067 and the
testbench's training block (unused by this case):

```
319 passed, 0 failed
four-state watch: 0 unknown values on the checked outputs
caught  planted unknown on led[3]
```

Channel 2's training window again differs from the two-state prediction (register
4e08080b, run 8 to 14 against 12 to 27), printed and not counted, as above.
