Clock and reset plan
====================

The prototype has eight clocks: the 25 MHz board oscillator, two PLLs in the upper corners,
four PHY receive clocks and the bridge's 60 MHz clock. Each clock has its own reset, so any
domain can be reset alone, and every crossing between them goes through one of four
synchronizer types listed below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_ref``
     - 25 MHz
     - ``clk25`` on ULC_GPLL1T_IN (B3)
     - PLL reference, power-on reset, host core-reset stretch
   * - ``tx_clk``
     - 125 MHz
     - PLL A CLKOP
     - idle RGMII transmit, forwarded ``rgmii_txc``
   * - ``core_clk``
     - 50 MHz
     - PLL A CLKOS
     - engine, register bus, trace
   * - ``hk``
     - 25 MHz
     - ``hk_div`` on ``core_clk``
     - MDIO master, microsecond timebase
   * - ``sdram_clk``
     - 142.857 MHz
     - PLL B CLKOP
     - SDRAM controllers and arbiter, SDRAM I/O flops
   * - ``sdram_clk_out``
     - 142.857 MHz
     - PLL B CLKOS, shifted
     - ODDRX1F of ``sd0_clk``, ``sd1_clk``, ``sd2_clk``
   * - ``rx_clk[k]``
     - 125, 25 or 2.5 MHz
     - ``rgmii_rxc[k]`` on PCLKT6_0, PCLKT6_1, PCLKT7_0, PCLKT7_1
     - RGMII IDDR capture, MAC front end, frame FIFO write side
   * - ``usb_clk``
     - 60 MHz
     - ``usb_clk`` on PCLKT0_1 (A17)
     - bridge front end, byte FIFO sides

The constraint file gives ``FREQUENCY`` for ``clk25`` (25 MHz), each ``rgmii_rxc``
(125 MHz) and ``usb_clk`` (60 MHz). nextpnr derives the PLL outputs from their
parameters.

PLL settings
~~~~~~~~~~~~

Both PLLs are EHXPLLL with feedback from CLKOP. The output frequency is
f_in × CLKFB_DIV / CLKI_DIV, and the VCO runs at CLKOP × CLKOP_DIV. The ECP5 limits are
3.125 to 400 MHz at the phase detector and 400 to 800 MHz for the VCO.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Setting
     - PLL A, upper left
     - PLL B, upper right
   * - CLKI_DIV, PFD
     - 1, 25 MHz
     - 7, 3.571 MHz (14 % above the limit)
   * - CLKFB_DIV
     - 5
     - 40
   * - CLKOP_DIV, CLKOP
     - 4, 125 MHz
     - 4, 142.857 MHz
   * - VCO
     - 500 MHz
     - 571.4 MHz (VCO period 1.75 ns)
   * - CLKOS_DIV, CLKOS
     - 10, 50 MHz, in phase (CPHASE 9)
     - 4, 142.857 MHz, CPHASE 4, FPHASE 1
   * - Phase of CLKOS
     - 0
     - (4 − 3) × 1.75 ns + 1 × 0.219 ns = 1.97 ns late, 101°

The phase of ``sdram_clk_out`` comes from the SDRAM read-capture budget and is set through
the ``OUT_CPHASE`` and ``OUT_FPHASE`` parameters of the PLL wrapper, in steps of 1.75 ns and
0.219 ns. With the budget's assumed figures (I/O register clock to pad 4.0 ns, board 0.7 ns
each way, tAC 5.4 ns, tOH 2.5 ns, input setup 0.5 ns and hold 1.0 ns), the SDRAM samples a
READ at 1.97 + 4.7 = 6.67 ns after edge 0, the edge that loads READ into the command I/O
registers. With CL 3 it drives word 0 from tAC after its edge 2 until tOH after its edge 3,
so word 0 is valid at the FPGA pin from 6.67 + 14 + 5.4 + 0.7 = 26.77 ns to
6.67 + 21 + 2.5 + 0.7 = 30.87 ns. Edge 4 (28 ns) captures it with 0.73 ns of setup and
1.87 ns of hold margin, which sets the controller's capture latency of 4. The same phase
gives the SDRAM 1.97 ns of command setup (tIS 1.5 ns) and 5.03 ns of hold (tIH 0.8 ns).
The wrapper's default is CPHASE 5 and FPHASE 0 (3.5 ns), with which no edge falls inside
the data eye, and the top level passes CPHASE 4 and FPHASE 1. The ASIC view's clock model
delays ``sdram_clk_out`` by the same amount.

Housekeeping phase enable
~~~~~~~~~~~~~~~~~~~~~~~~~

In the ASIC view ``hk_div`` divides ``core_clk`` by two in a flop, and ``hk_ce`` is tied
high. In the FPGA view ``hk_clk`` is ``core_clk`` itself and ``hk_ce`` is high every other
cycle. Logic in the hk domain is clocked on ``hk_clk`` and enabled by ``hk_ce``, and every
port between core and hk logic carries ``hk_clk`` in the ASIC view and its phase in the
FPGA view. In the FPGA view there is therefore no crossing there. In the ASIC view the
divided clock is generated from ``core_clk`` and timed as a related clock, its edges
falling on every second ``core_clk`` edge.

Crossings
---------

Four synchronizer types are used, all from the common cells except the staging FIFOs of the
FPGA view:

* **Dual-clock FIFO** (``async_fifo``, ``mac_frame_fifo``, and ``stg_cdc_fifo`` for the 18
  staging FIFOs of the FPGA view): Gray-coded pointers through two-flop synchronizers.
  ``stg_cdc_fifo`` compares full and empty on registered Gray pointers and may register its
  write port or its read, so that the SDRAM domain meets its clock on the real pins. Both
  sides show empty and full while either side is in reset.
  The frame FIFO instead stops its write side at once and lets the read side finish the
  frame it has begun, through a handshake of two-flop synchronized levels (write side up,
  read side clear). Its write side is released only when the read side is clear. The
  specification gives the behaviour under Frame FIFO reset.
* **Toggle synchronizer** (``pulse_sync``): an event toggles a source flop, and the
  destination sees an edge after two flops. Events must be three destination cycles apart.
* **Two-flop synchronizer** (``sync_bit``): static or quasi-static bits, and reset release.
* **Clock monitor** (``clock_monitor``): a divide-by-16 in the receive domain whose top bit
  is brought into the core domain through ``sync_bit``. Its present bit in turn asserts
  the receive domain's reset asynchronously, and the release is synchronized in
  ``rx_clk[k]`` inside the lane.

.. list-table::
   :header-rows: 1
   :widths: 5 18 30 20 27

   * - #
     - From → to
     - Signal
     - Synchronizer
     - Bound on the routed delay
   * - 1
     - rx_clk[k] → core
     - frame words, commit pointer (``mac_frame_fifo``)
     - dual-clock FIFO
     - pointer bits within 8 ns (the faster period)
   * - 2
     - core → rx_clk[k]
     - frame FIFO read pointer
     - dual-clock FIFO
     - 8 ns
   * - 3
     - rx_clk[k] ↔ core
     - frame FIFO reset handshake: write side up (to core), read side clear (to
       ``rx_clk[k]``, as the write side's reset release)
     - two-flop
     - 20 ns to core; none to ``rx_clk[k]`` (reset path)
   * - 4
     - rx_clk[k] → core
     - MAC events (FCS error, too long, FIFO drop, runt), spaced by a 15-cycle hold-off
     - toggle
     - 20 ns
   * - 5
     - rx_clk[k] → core
     - ``link_up``, ``speed`` (quasi-static)
     - two-flop
     - 20 ns
   * - 6
     - rx_clk[k] → core
     - clock monitor, divider top bit
     - two-flop, reset at power-on only
     - 20 ns
   * - 7
     - rx reset → core
     - the lane's synchronized receive reset as its port-running level (``port_down``)
     - two-flop
     - 20 ns
   * - 8
     - core → rx_clk[k]
     - clock monitor's present bit and ``RESET_CTRL[k]``, through ``rx_rst_req_n[k]``
     - asynchronous assertion, two-flop release in ``rx_clk[k]`` in the lane
     - none (reset path)
   * - 9
     - clk_ref → rx_clk[k]
     - ``por_n`` release of the monitor's divider
     - none: the divider runs free, and an unsynchronized release only shifts the phase
       of its count
     - none
   * - 10
     - core ↔ sdram_clk
     - staging request, write data and response of requesters 0 to 5 (18 FIFOs)
     - dual-clock FIFO
     - pointer bits within 7 ns
   * - 11
     - sdram_clk → core
     - channel initialized [2:0], far side in reset or initializing (``stg_far_reset``)
     - two-flop
     - 20 ns
   * - 12
     - usb_clk ↔ core
     - bridge byte FIFOs, 16 bytes each way
     - dual-clock FIFO
     - pointer bits within 16.7 ns
   * - 13
     - usb reset → core
     - ``usb_alive``
     - two-flop, on the reset of its destination flops
     - none (reset path)
   * - 14
     - PLLs → core
     - lock of PLL A and B
     - two-flop
     - 20 ns
   * - 15
     - core → clk_ref
     - host core-reset request
     - toggle, source reset at power-on only
     - 40 ns
   * - 16
     - rst_btn_n → clk_ref
     - button
     - two-flop
     - none (asynchronous pin)
   * - 17
     - sdram_clk → sdram_clk_out
     - ``sdN_clk`` ODDR
     - same PLL, related
     - timed by nextpnr and the SDRAM budget

A Gray pointer is bounded by the faster of its two periods, so the destination never sees
two bits of one pointer change between samples. Toggle and two-flop crossings are bounded
by one destination period. Rows 8 and 9 carry resets, not data, and need no bound.
nextpnr times paths between clocks that it takes as related, and
its ``set_false_path`` has no effect, so these bounds are checked by the project's own pass
over the routed delays.

Routed crossing check
~~~~~~~~~~~~~~~~~~~~~

``make timing`` runs ``flow/timing_check.py`` after ``make pnr``. nextpnr writes the routed
netlist and an SDF file of each seed, and the check rebuilds the timing graph from the two,
taking the largest value of each SDF delay. It follows every path that starts at a flop, a PLL
lock output or an input pin and ends, through any logic, at the data input of a flop on
another clock. Each crossing is sorted by the flop it lands in:

* the first stage of a pointer synchronizer (``u_wr_ptr_sync`` and ``u_rd_ptr_sync`` in
  ``async_fifo``, ``u_rd_ptr_sync`` and ``u_publish_sync`` in ``mac_frame_fifo``) is a Gray
  pointer bit, and so is any ``sync_bit`` fed from a register named as a Gray pointer;
* the first stage of the ``sync_bit`` inside ``pulse_sync`` is a toggle crossing;
* the first stage of any other ``sync_bit`` is a two-flop crossing;
* an asynchronous reset pin is a reset path, listed without a bound.

The routed delay of a crossing is the clock-to-output time of its source, the routing and
logic delays and the setup time of the flop it lands in, without clock skew. A crossing fails
when it lands in any other flop or block RAM port, when logic lies between the two clocks
ahead of a synchronizer, when its pair of clocks and synchronizer has no row in the table
above, or when its delay exceeds the bound of that row. Words written into a FIFO memory leave
no timing path, because the block RAM registers its read and the distributed RAM is read with
an address of the read clock, so their pointers cover them.

The same check reads each seed's log and report. Every clock of the table in Clocks must be in
the post-route timing summary at its own frequency and meet it, and the hold violations of
nextpnr's post-route analysis are counted. A log counts only when it runs on from
``Routing complete.`` to ``Program finished normally.``, so a run that stopped early fails
instead of reading as clean. A release needs the committed seed and one of the three others
clean, with all four read.

The hold count proves less than it seems. nextpnr 0.11.1 gives the global clock network no
delay, and at speed grade 8 the shortest clock-to-output time of a flop (0.33 ns) exceeds the
longest hold time of any cell (0.28 ns), so it cannot report a hold violation between flops of
one clock. Between related clocks, such as a clock and a copy of it delayed through logic, it
applies the clock-to-clock delay with the wrong sign, flagging the path whose capture clock is
early and missing the one whose capture clock is late (``tests/cases/timing/tmg_hold.sv``).
It takes none of the image's clocks as related, since it traces no path through a PLL.

Resets
------

Every reset is active low, asserted asynchronously and released through a two-flop
synchronizer in its own clock. The synchronizers are in ``reset_ctrl``, except those of
the four receive resets, which sit in the lanes. In the FPGA view ``core_rst_n`` and
``sdram_rst_n`` then pass through ``reset_buf``, a DCCA that puts each on a global network,
because the core reset alone reaches about 16,400 flip-flops and was the most congested net
of the routed image when it ran on fabric wires. The ASIC view's ``reset_buf`` is a wire, and
the reset tree is built there with the clock trees.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Reset
     - Asserted by
     - Released
   * - ``por_n``
     - ``rst_btn_n`` (synchronized to ``clk_ref``), configuration
     - 64 ``clk_ref`` cycles (2.56 µs) after the button is released
   * - ``core_rst_n``
     - ``por_n``, PLL A unlocked, ``RESET_CTRL[8]`` (stretched to 16 ``clk_ref`` cycles,
       640 ns)
     - 2 ``core_clk`` cycles after all three clear
   * - ``tx_rst_n``
     - ``por_n``, PLL A unlocked, ``RESET_CTRL[4]``
     - 2 ``tx_clk`` cycles after
   * - ``sdram_rst_n``
     - ``por_n``, PLL B unlocked, ``RESET_CTRL[5]``
     - 2 ``sdram_clk`` cycles after. The controllers then initialize the SDRAM.
   * - ``usb_rst_n``
     - ``por_n``, ``RESET_CTRL[9]`` (stretched to 15 ``core_clk`` cycles)
     - 2 ``usb_clk`` cycles after
   * - receive reset of lane k
     - ``por_n``, ``RESET_CTRL[k]``, clock loss of port k (``rx_rst_req_n[k]``)
     - 2 ``rx_clk[k]`` cycles after, which needs the clock to be running

``reset_ctrl`` hands each lane its receive reset request, ``rx_rst_req_n[k]``, and the
lane releases it through its own ``sync_bit`` in ``rx_clk[k]``. The synchronized level
resets the lane's MAC front end and also goes to the core side through crossing 7. We keep
the synchronizer in the lane so that it is placed with the receive logic on the left edge,
where its release is timed in ``rx_clk[k]``. Only the request crosses the die, and its
assertion is asynchronous and needs no timing.

The staging unit's ``stg_far_reset`` (crossing 11) is taken by each lane into a flop of
its own before any lane logic uses it, so a lane acts on an SDRAM-domain reset one core
cycle after the staging port, the ring manager and the host staging access. The staging
port starts its aborts in that same cycle, and no abort reaches a lane before the lane has
seen the rise.

The request for a host core reset comes from a core-domain register that the reset itself
clears. It is therefore carried to ``clk_ref`` by a toggle synchronizer whose source is reset
only at power-on, and stretched there. ``RESET_CTRL`` is cleared by the core reset, which
releases any held domain.

Release order
~~~~~~~~~~~~~

After power-on the order is:

#. ``por_n`` releases 2.56 µs after configuration or the button.
#. ``usb_rst_n`` releases within two ``usb_clk`` cycles.
#. PLL A locks, and ``core_rst_n`` and ``tx_rst_n`` release.
#. PLL B locks, and ``sdram_rst_n`` releases. The controllers wait 100 µs, precharge,
   refresh twice and load the mode register, and then ``STATUS[11]`` (staging ready) rises.
#. Each receive reset releases once the core-domain monitor has seen its clock toggle for
   100 µs, since the monitor starts in the lost state.

No step depends on another for correctness. A dual-clock FIFO holds both sides until both
are released, the staging port holds ``req_ready`` low until the SDRAM is initialized, and
the bridge takes no byte until both of its domains are out of reset. A crossing only
starts to move data once both of its sides run.

Clock monitors
~~~~~~~~~~~~~~

``rx_clk[k]`` is divided by 16 in its own domain. The top bit toggles every 8 periods
(64 ns at 125 MHz, 3.2 µs at 2.5 MHz) and is synchronized into the core domain. The port is
declared lost after 500 core cycles (10 µs) without a toggle, and the loss asserts the
port's receive reset at once. The port is released after 5,000 core cycles (100 µs) of
toggles without a 10 µs gap. The present bit of each port is ``STATUS[4 + k]``, and each loss of a
clock that was present counts on counter 176 + k. The divider and its synchronizer are
reset only by ``por_n``. If they were reset by the loss, they would stay in reset when the
clock returned and the port would never resume. The lane sees the receive domain's reset
through crossing 7 and fails the port's connections, as the specification describes
under Clock loss.

Pins at power-up
~~~~~~~~~~~~~~~~

Every output but ``usb_rst_n`` and the constant ``usb_siwu_n`` is registered in its I/O
cell, and those flops take their first value from configuration, not from a reset. The SDRAM command pins (``sdN_cs_n``, ``sdN_ras_n``,
``sdN_cas_n``, ``sdN_we_n``) and the bridge strobes (``usb_rd_n``, ``usb_wr_n``,
``usb_oe_n``) use the preset output flop OFS1P3BX, which configuration leaves at 1. They
are therefore inactive from configuration until the first edge of their clock. With the
plain OFS1P3DX, which comes up at 0, the SDRAM would see MODE REGISTER SET (every command
pin low) until PLL B locked, and the bridge a read and write strobe before ``usb_clk``
ran. The output enables of ``sdN_dq`` and ``usb_d`` are preset flops too, so the data pins
come up in high impedance. The output flops of the other single-rate pins (OFS1P3DX) come up
low, among them ``phy_rst_n``, which holds the PHYs in reset until the core domain runs. ``usb_rst_n`` is ``por_n`` itself,
low from configuration until 2.56 µs after it. The ASIC view of the I/O cells has no
power-up value, and the simulations do not check these values.
