Verification of the checks
==========================

Two CI steps check the checks themselves. ``faults`` plants one bug at a time in a copy of
the design and requires the cheapest check that bears on the changed line to fail.
``fourstate`` runs the whole FPGA view in a four-state simulator and requires every output
pin to stay known from power-up to the end of a short case.

Planted faults
--------------

``flow/faults.py draw`` picks lines at random and gives each one a fault from a fixed list
of operators. It appends the rows to ``tests/cases/faults.txt``, which is committed before
any of its rows is run. ``flow/faults.py run`` (``make faults``, and the CI step) copies the
checkout without ``build/`` and ``.git`` to a temporary folder for each row, applies the
row, elaborates the faulted design and runs the row's check there, with its log kept under
``build/``. A row is caught when the check fails with its own failure report. Output that
shows the check did not get to run (a build error, a missing file or target) and a check
that runs past 900 s are errors, never catches. The step passes only if every active row is
caught, at least three rows are active and one of them is in the constraints or the PLL
settings.

Lines come from two pools:

* the RTL of both views (the three file lists), without comments, assertions and message
  lines, and without ``rtl/wrap/fpga/plls.sv``;
* the constraints and the PLL settings, ``constraints/nvt_top.lpf`` and the divider and phase
  settings in ``rtl/wrap/fpga/plls.sv``. This pool picks one of the two files first, so the
  16 PLL lines are drawn as often as the 500 constraint lines.

A line is drawn at random from its pool, then one of the operators that change it, then one
of that operator's results:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operator
     - Fault
   * - ``invert-condition``
     - ``if (c)`` becomes ``if (!c)``. The reset test of a process with an asynchronous
       reset is left out, because the result is no longer a flop and does not elaborate.
   * - ``swap-operands``
     - the two operands of ``-``, ``<``, ``>``, ``<=``, ``>=``, ``<<``, ``>>`` or of the two
       arms of ``?:`` change places, where both are plain names or numbers
   * - ``constant-by-one``
     - a number in an assignment, a condition or a parameter goes up or down by one
   * - ``drop-term``
     - one term of an ``&&`` or ``||`` chain in a condition or an assignment is dropped, which
       covers the terms of a reset or an enable
   * - ``change-locate``
     - a port's ``LOCATE`` gets the site of another port
   * - ``change-io-type``
     - ``LVCMOS33`` and ``LVCMOS25`` are swapped in an ``IO_TYPE``
   * - ``change-frequency``
     - a ``FREQUENCY`` goes up or down by 1 MHz
   * - ``change-pll-setting``
     - a divider, ``CPHASE`` or ``FPHASE`` of a PLL goes up or down by one

Synthesis and place-and-route settings (``flow/synth.ys``, the nextpnr options in the
``Makefile``, ``flow/floorplan.py``) are not in any pool. The only checks that bear on them
are a full synthesis of about 10 minutes or a routing of 15 to 46 minutes a seed, which CI
cannot repeat for each fault, so a fault there would go unseen.

Each row of the table is a block of ``field: value`` lines under ``# row <n>``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Field
     - Meaning
   * - ``file``
     - the file of the line
   * - ``after``
     - ``-`` when the line's text is unique in the file, otherwise an anchor, the nearest
       line above it such that the first line with the text below every copy of the anchor
       is this one
   * - ``line``
     - the line's text, compared without its indentation and with every run of blanks as
       one
   * - ``operator``
     - the operator, from the list above
   * - ``replace``
     - the exact text that replaces the line, which must be one of the operator's results
       for the line
   * - ``check``
     - the check that must catch it (table below)
   * - ``reason``
     - why that check is the cheapest one that bears on the line
   * - ``status``
     - ``active``, or ``equivalent`` with a ``proof`` line
   * - ``draw``
     - the seed of the draw that added the row

The lines are found by their text, never by number, so a row follows its line when the
file around it changes. A row whose text or anchor is not found, whose replacement is no
longer a result of its operator, or whose faulted copy does not elaborate stops the step
with an error, never a skip. When its line is renamed, moved or rewritten, the row's
``line``, ``after`` and ``replace`` are brought to the new text with the same fault. A row
leaves the table only when its fault no longer builds or its logic is deleted. A fault shown
to be equivalent keeps its row with the proof and is not run, and a new draw adds another
row. Draws only append.

Before the check, every RTL row is elaborated twice, by Verilator on the ASIC view (lint
without ``-Wall``) and by the slang front end on the FPGA view, as ``make lint`` does, so
that a copy that no longer builds is not taken for a caught fault. Every check is also a CI
step, or part of one, on the committed design, where it passes:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Command
     - Used for
   * - ``pinplan``
     - ``tests/cases/pinplan/run.sh``
     - the constraint file, which it regenerates from the pin plan and checks
   * - ``ring-unit``
     - ``make -C rtl/ring/tb sim-asic``
     - the ring manager
   * - ``lane-crc``, ``lane-wr``, ``lane-post``, ``lane-core``
     - ``make -C rtl/lane/tb crc`` (``wr``, ``post``, ``core``)
     - the lane core, by file
   * - ``host-unit``
     - ``rtl/host/tb/run.sh``
     - the host side, the reset controller and the clock monitor
   * - ``trace-unit``
     - ``make -C rtl/trace sim``
     - the trace unit
   * - ``top-asic <case>``
     - ``tb/run.sh --view asic`` on one case, staging latency 2 as in CI
     - RTL that no CI unit testbench contains
   * - ``top-fpga <case>``
     - ``tb/run.sh --view fpga`` on one case
     - the FPGA view's own RTL and the PLL settings

CI runs three rows at a time beside the synthesis. A top-level row builds its view in its
copy, which takes most of its time (45 s for the FPGA view).

The table holds 12 rows from three draws, 10 active and 2 equivalent, after three rows left
it because their faults did not elaborate. At commit 49cf8ea all 10 active rows were caught,
in 7 min 41 s one row at a time (run record Planted faults, first table). The first run
missed a PLL phase fault, which led to the clock plan check of the top-level testbench.

Four-state run
--------------

``make fourstate`` runs the top-level testbench in Icarus Verilog on the FPGA view, with
the primitive models of ``tb/prims``, from power-up to the end of the case
``tests/cases/fourstate.traffic``: the PLLs lock, the resets are released, the three SDRAM
controllers initialize their parts, the host opens one connection with both digests and the
PHY of port 0 sends four capsules in two frames, which the ring manager posts and the
script reads back. The FPGA view elaborates in Icarus 13. Its notes about constant selects
in ``always_*`` processes only make such a process wake on the whole vector.

``tb/fourstate.sv`` is a second top module beside ``tb_top``. It watches every signal in the
list below 1 ps after each change and once every microsecond, from time 0 to the end, and
counts every unknown (X or Z) value as a failure of the run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signals
     - Checked
   * - ``led``, ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``, ``phy_rst_n``, ``mdc``
     - always
   * - ``sdN_clk``, ``sdN_a``, ``sdN_ba``, ``sdN_dqm``, ``sdN_ras_n``, ``sdN_cas_n``,
       ``sdN_we_n``, ``sdN_cs_n`` of the three channels
     - always
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``, ``usb_rst_n``
     - always
   * - tristate controls of ``sd0_dq`` to ``sd2_dq`` and ``usb_d`` (the I/O cells' ``t_reg``)
     - always
   * - ``sdN_dq``
     - bits that the design drives, in byte lanes whose DQM is low
   * - ``usb_d``
     - bits that the design drives
   * - ``mdio``
     - not checked, since this release never drives it

The bus models add their own checks of unknown values where the data is taken (SDRAM
commands and unmasked write data, bridge strobes and bytes written to the bridge). The
case's data lengths are multiples of 8, so no read returns a staged byte that was never
written, which the SDRAM model holds as unknown. A smoke run in Icarus showed such bytes
on ``usb_d`` in reads of the last word of a slot.

Two waits are shortened for this run only, by ``defparam`` in ``tb/fourstate.sv``: the
SDRAM controllers' 100 µs power-up wait (``INIT_CYCLES`` 14,300 to 1,430, and the SDRAM
model's power-up check to 10 µs with it) and the 100 µs that a receive clock must run before
its port counts as present (``RETURN_CYCLES`` 5,000 to 500). No logic changes, but the two
counters do not reach their real limits in four-state, and the monitor's counter is
narrower. Every Verilator case runs them at full length. The generated host script is cut
after its last phase to the reads of connection 0 and queue 0, while every event counter,
ring entry and slot of the case is still read.

The run passes only with a clean exit, the summary ``N passed, 0 failed`` and the watch's
last line ``four-state watch: 0 unknown values``. A second run with ``+fourstate_plant``
forces the D input of the ``led[3]`` output register to X 2 µs after the core reset is
released, and must report ``FAIL unknown output led``. It stops at 20 µs.

At commit 52331c8 the run passed with 242.3 µs simulated, no unknown value on any watched
signal from time 0 on, and the planted unknown caught, in 95 s of processor time for the
whole target (run record Four-state run of the top level). The run leaves out the ASIC
view, every port but port 0, clock loss, resets of one domain and the trace unit's capture.

Line coverage
-------------

``make coverage`` (``flow/coverage.sh [jobs]``) builds both views with Verilator's line
coverage (``--coverage-line``) and runs every case of ``tb/ci_cases.txt`` as CI does, on
the FPGA view and on the ASIC view at staging latencies 2 and 40. Each run writes its own
coverage file, and ``flow/coverage.py`` merges them and reports lines and points by unit
(the folder under ``rtl/``) and by file. The release target is 90 % of the lines that are
not waived. ``build/cov/uncovered.txt`` lists every missed point that no waiver holds,
with its source line, and ``build/cov/waived.txt`` the waived ones with their reasons.

What Verilator counts
~~~~~~~~~~~~~~~~~~~~~

A coverage point belongs to a block of statements in procedural code (``always``,
``initial``, functions and tasks) or to one branch of an ``if``, ``case`` or ``?:`` in
such code, and spans the lines of its statements. Continuous assignments, instances,
declarations and generate constructs carry no point, so files made only of them (the
packages, ``lane.sv``, most wrappers) are listed as compiled with no lines to count, and
a file that no build compiled fails the report. A function counts only when it is called
while the design runs. Verilator evaluates constant functions at elaboration, so their
statements show as missed.

We count a line when a point's span holds it and miss it when an unhit point's span
holds it, so a line with a taken and an untaken branch is missed. A point's hits are
summed over every instance, parameter set, view and run before this test, so a line is
covered when any lane, port or view ran it in any case.

Waivers
~~~~~~~

A line that the top level cannot reach is listed in ``tests/coverage_waivers.txt``, one
waiver a line, with four fields separated by ``" | "``: the file, the line or range, the
source text of the line (blanks collapsed, and for a range the texts of its first and
last lines joined by ``" ... "``) and the reason. The report gives every waiver with its
counted and missed lines, prints the figure over all lines and without the waived ones,
and judges the target on the second. A waiver fails the report when a line no longer
reads as given, when its range holds no coverage point, and when a waived line is
covered, since the reason would then be wrong. Each check was seen to fail on a planted
waiver: one moved by a line, one with its source text changed, one on a declaration and
one on a covered line.

The waivers are of three kinds:

- constant functions (``event_counters.sv`` and ``lane_crc.sv``)
- ``default`` branches of state machines whose states do not fill their encoding
- an input tied off at the top (the reset of the ASIC core PLL model) and a limit that
  the MAC never lets a frame reach (the word index of ``steer_parse.sv``)

A host DATA access aborted while it waits for the staging port or is outstanding is not
waived. The far-side reset also rises when PLL B loses its lock, which the host does not
order against its accesses, and ``lock_loss_host`` makes both happen.

Cases for coverage
~~~~~~~~~~~~~~~~~~

Two CI cases were written for lines that no other case ran. Both are checked by the
reference model and read identically on both views.

- ``host_access`` reads the system registers and unused and read-only addresses, resyncs
  a bridge host that lost its place, sends zero-count bursts, holds PHYs in reset, writes
  and reads host staging words, has DATA accesses aborted during an SDRAM-domain reset,
  reads FETCH, has HEAD writes refused, and sends pad bytes, segments cut inside digests
  and pads, a frame over 2,047 bytes and malformed segments. Its last step is a staging
  write past the register bus time-out in the ASIC view.
- ``trace_capture`` runs ARM, FORCE and STOP alone and together, match triggers on
  groups 0 to 3 with pre-trigger samples and occurrences, wrapped and unwrapped captures,
  settings written while armed, and buffer reads while capturing and after.

Each was seen to fail once on a planted wrong expectation in its generated script: the
trace ``MATCHES`` of the group 0 capture (FPGA view), and the malformed-segment count and
the word written past the time-out (ASIC view). A read of counter 181 added to the ASIC
view's script showed exactly one time-out. The counter is not compared in the case,
because the FPGA view's memory answers in time.

The outcome of a slave that answers after its time-out (``Register bus`` in the interface
note) comes from reading ``regbus_decode.sv``, not from a test.

Results
~~~~~~~

``flow/coverage.sh 3`` over the 18 CI cases at 08e3f51 and over the 20 at edbd206 (run
record Line coverage of the CI cases):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Unit
     - Lines
     - Waived
     - 08e3f51, all
     - 08e3f51, unwaived
     - edbd206, all
     - edbd206, unwaived
   * - host
     - 592
     - 69
     - 82.1 %
     - 92.9 %
     - 87.8 %
     - 99.4 %
   * - lane
     - 847
     - 8
     - 96.8 %
     - 97.7 %
     - 98.1 %
     - 99.0 %
   * - mac
     - 237
     - 0
     - 92.0 %
     - 92.0 %
     - 92.4 %
     - 92.4 %
   * - ring
     - 846
     - 0
     - 96.9 %
     - 96.9 %
     - 97.8 %
     - 97.8 %
   * - steer
     - 260
     - 1
     - 99.2 %
     - 99.6 %
     - 99.6 %
     - 100.0 %
   * - top
     - 56
     - 0
     - 92.9 %
     - 92.9 %
     - 94.6 %
     - 94.6 %
   * - trace
     - 133
     - 0
     - 69.2 %
     - 69.2 %
     - 100.0 %
     - 100.0 %
   * - common, staging, wrap
     - 1,068
     - 2
     - 99.8 %
     - 100.0 %
     - 99.8 %
     - 100.0 %
   * - total
     - 4,039
     - 80
     - 94.4 %
     - 96.3 %
     - 96.8 %
     - 98.7 %

At dc7b4aa, with 44 CI cases (the per-domain resets, MDIO, 10 and 100 Mb/s, the error mix
with ECC injection, replay, the read-capture training, the losses of PLL B's lock, the
register holes and the periodic check and failed training counts among them), every case
passed under coverage and the figure is 97.8 % of 4,639 lines and 99.3 % of the 4,566
lines that are not waived, with 73 lines waived.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - Lines
     - Waived
     - All
     - Unwaived
   * - host
     - 674
     - 62
     - 90.5 %
     - 99.7 %
   * - lane
     - 885
     - 8
     - 97.5 %
     - 98.4 %
   * - mac
     - 281
     - 1
     - 97.5 %
     - 97.9 %
   * - ring
     - 845
     - 0
     - 99.6 %
     - 99.6 %
   * - staging
     - 1,198
     - 0
     - 99.7 %
     - 99.7 %
   * - steer, top, trace, common
     - 523
     - 1
     - 99.8 %
     - 100.0 %
   * - wrap
     - 233
     - 1
     - 98.7 %
     - 99.1 %
   * - total
     - 4,639
     - 73
     - 97.8 %
     - 99.3 %

The 31 lines still missed at dc7b4aa are these:

- a connection command in the first cycles after a core reset (``conn_mgr.sv``)
- two resume points of the PDU walk (a segment that starts after a complete header not
  yet checked, and one that starts at the end of a PDU whose header was checked) and
  seven replay and window-space branches of ``lane_reasm.sv``
- a preamble byte other than 0x55 or 0xD5 and a symbol error in a frame, which the PHY
  model cannot send, a frame FIFO overflow and the receive FIFO flush of a receive reset
- the saturation of the pending ECC event count and a host ring access that waits for a
  lane's slot
- a training that fails its confirming trial (``sdram_ctrl.sv``), a staging port's abort
  count stepping down, and a phase step of the ASIC view's SDRAM PLL model
