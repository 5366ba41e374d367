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
     - idle RGMII transmit, the TXC pattern of each port (``mac_tx_clock``)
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
   * - ``sdram_clk_out[c]``
     - 142.857 MHz
     - PLL B CLKOS, CLKOS2, CLKOS3 for channel 0, 1, 2, each stepped by the read-capture
       training
     - ODDRX1F of ``sdN_clk`` (channel N = c)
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
     - 4, 142.857 MHz, CPHASE 5, FPHASE 2
   * - CLKOS2, CLKOS3
     - not used
     - as CLKOS
   * - Phase of CLKOS, CLKOS2, CLKOS3
     - 0
     - (5 − 3) × 1.75 ns + 2 × 0.219 ns = 3.94 ns late (step 18) from configuration or
       reset, then set by the training
   * - Dynamic phase, reset
     - off, ``PLLRST_ENA`` enabled, RST low
     - ``DPHASE_SOURCE`` enabled, ``PLLRST_ENA`` enabled, RST while ``por_n`` is low

The phase of each ``sdram_clk_out[c]`` is not fixed at build time. After every
initialization the controllers step the three outputs through the PLL's dynamic phase
inputs, in steps of one eighth of a VCO period (0.219 ns), and leave each in the middle of
the window in which its channel reads a written pattern back (SDRAM read-capture training,
under I/O timing). The static phase of the three outputs, CPHASE 5 and FPHASE 2 (step 18),
lies in the middle of the range in which commands and write data meet the SDRAM's setup
and hold, and every initialization is issued there. The comparison under SDRAM read
capture against the routed delays shows why the phase cannot be chosen from figures.

Housekeeping phase enable
~~~~~~~~~~~~~~~~~~~~~~~~~

In the ASIC view ``hk_div`` divides ``core_clk`` by two in a flop, and ``hk_ce`` is tied
high. In the FPGA view ``hk_clk`` is ``core_clk`` itself and ``hk_ce`` is high every other
cycle. Logic in the hk domain is clocked on ``hk_clk`` and enabled by ``hk_ce``, and every
port between core and hk logic carries ``hk_clk`` in the ASIC view and its phase in the
FPGA view. In the FPGA view there is therefore no crossing there. In the ASIC view the
divided clock is generated from ``core_clk`` and timed as a related clock, its edges
falling on every second ``core_clk`` edge.

The MDIO master (``mdio_master``) is the hk logic of this release, and ``hk_div`` is reset
with the core domain. Its register side runs on ``core_clk``. A command is handed over by
a toggle that the core side flips together with the command fields, which then stay
unchanged until the hk side toggles its end-of-frame flop back. Each side reads the
other's flops directly, since the clocks are related, so the hand-over needs no
synchronizer and no multicycle path. In the FPGA view every path involved is a
single-cycle ``core_clk`` path. In the ASIC view's simulation ``hk_clk`` rises in the same
time step as the ``core_clk`` edge that makes it, so hk flops see core flops written at that
edge, one ``core_clk`` cycle earlier than in silicon. That moves only the start of a frame,
and the reads of the two views are the same.

MDC is hk divided by 12, 2.083 MHz, high for 6 hk cycles (240 ns) and low for 6. Clause 22
of IEEE 802.3 allows at most 2.5 MHz with at least 160 ns high and low. A divide by 10
would give exactly 2.5 MHz, which a fast oscillator would exceed. The MDC and ``mdio``
I/O registers run on ``core_clk`` in both views. In the ASIC view ``hk_clk`` stops while
the core domain is in reset, and registers on it would hold MDC and ``mdio`` as they were.
On ``core_clk`` they take the reset values of the hk flops at the next edge, so MDC falls
and ``mdio`` is released one cycle after a core reset asserts.

Clock gate
~~~~~~~~~~

``clk_gate`` is the clock-gate cell of the two views. In the ASIC view it is a latch-based
integrated clock gate: ``gclk`` follows ``clk`` while ``en`` or ``test_en``, taken while
``clk`` is low, is set. In the FPGA view it passes ``clk`` unchanged, so it may gate only
logic whose flops all carry the same enable. No unit instantiates it in this release.

Crossings
---------

Four synchronizer types are used, all from the common cells except the staging FIFOs of the
FPGA view:

* **Dual-clock FIFO** (``async_fifo``, ``mac_frame_fifo``, and ``stg_cdc_fifo`` for the 18
  staging FIFOs of the FPGA view): Gray-coded pointers through two-flop synchronizers.
  ``stg_cdc_fifo`` compares full and empty on registered Gray pointers and may register its
  write port or its read, so that the SDRAM domain meets its clock on the real pins. In
  ``async_fifo`` and ``stg_cdc_fifo`` each side's flops are reset by its own domain's reset
  alone, and a reset of the other side reaches them through a shared handshake
  (``cdc_reset_handshake``) of two-flop synchronized levels (write side empty, read side
  reset, read side empty), so a side empties itself two or three of its own cycles after
  the other side's reset asserts. The write side runs again only once the read side is empty, and the read
  side once the write side runs.
  The frame FIFO instead stops its write side at once and lets the read side finish the
  frame it has begun, through a handshake of two-flop synchronized levels (write side up,
  read side clear). Its write side is released only when the read side is clear. The
  specification gives the behaviour under Frame FIFO reset.
* **Toggle synchronizer** (``pulse_sync``): an event toggles a source flop, and the
  destination sees an edge after two flops. Events must be three destination cycles apart.
  The destination takes no change as an event in the first three cycles after its own
  reset, because its flops hold no sample of the source before then, so it starts from
  whatever value the toggle has. The source toggle must not be reset while the
  destination runs, as its return to 0 would be an event.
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
       ``rx_clk[k]``, as the write side's reset release), and either side's reset into the
       read side's hold (to core) and the write side's release (to ``rx_clk[k]``)
     - two-flop; the resets asserted at once and released by ``u_rd_hold`` in core and
       ``u_wr_side_rst`` in ``rx_clk[k]``
     - 20 ns to core; none for the resets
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
     - ``rx_rst_req_n[k]``, a core flop of ``reset_ctrl`` set from the clock monitor's
       present bit and ``RESET_CTRL[k]``
     - asynchronous assertion, two-flop release in ``rx_clk[k]`` in the lane (``u_rx_rst``)
     - none (reset path)
   * - 9
     - clk_ref → rx_clk[k]
     - ``por_n`` release of the monitor's divider, the only ``rx_clk[k]`` logic of
       ``clock_monitor``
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
     - channel initialized [2:0], far side in reset or initializing (``stg_far_reset``).
       The SDRAM-domain reset clears the source flops, and the synchronizer is reset by
       the core reset alone.
     - two-flop
     - 20 ns
   * - 12
     - usb_clk ↔ core
     - bridge byte FIFOs, 16 bytes each way
     - dual-clock FIFO
     - pointer bits within 16.7 ns
   * - 13
     - usb reset → core
     - ``usb_alive``, the USB-domain reset taken as data, which resets the host link's
       core side at a ``core_clk`` edge
     - two-flop (``u_usb_alive``)
     - 20 ns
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
     - two-flop, on the reset of its destination flops (``u_button``)
     - none (asynchronous pin)
   * - 17
     - sdram_clk → sdram_clk_out[c]
     - ``sdN_clk`` ODDR
     - same PLL, related
     - timed by nextpnr and the SDRAM budget
   * - 18
     - sdram_clk → core
     - training result of channel c (``SDRAM_CAPTURE[c]``), quasi-static: its fields change
       only while the channel is not initialized and its done bit is low, and are fixed
       at least 3 ``sdram_clk`` cycles (21 ns) before done or the channel's initialized
       bit rises. A rise of the failed bit is no event in the first three core cycles
       after a core reset
     - two-flop
     - 20 ns
   * - 19
     - sdram_clk → core
     - periodic check mismatch of channel c
     - toggle, source reset at power-on only (``sdram_por_n``), so that it keeps its
       value through an SDRAM-domain reset
     - 20 ns
   * - 20
     - sdram_clk → PLL B
     - ``PHASESEL``, ``PHASEDIR``, ``PHASESTEP`` from flops of the stepper
     - none: each input is held for two cycles on either side of a change of another
     - none
   * - 21
     - clk_ref → PLL B, sdram_clk
     - ``por_n`` as the PLL's RST and as the reset of the stepper (``sdram_por_n``)
     - asynchronous assertion, two-flop release in ``sdram_clk`` (``u_sdram_por_sync``)
     - none (reset path)
   * - 22
     - core → tx_clk
     - port k link up and speed from ``STATUS`` (quasi-static), for its TXC
     - two-flop, a value taken when two samples agree
     - 8 ns
   * - 23
     - clk_ref, PLL A → core
     - ``por_n``, PLL A lock and the stretched host request into the core reset, and
       ``por_n`` into the core-domain power-on reset of ``reset_ctrl`` and of each clock
       monitor
     - asynchronous assertion, two-flop release in core (``u_core_rst``, ``u_core_por``,
       ``u_por``)
     - none (reset path)
   * - 24
     - clk_ref, PLL A, core → tx_clk
     - ``por_n``, PLL A lock and ``RESET_CTRL[4]`` into the transmit reset
     - asynchronous assertion, two-flop release in ``tx_clk`` (``u_tx_rst``)
     - none (reset path)
   * - 25
     - clk_ref, PLL B, core → sdram_clk
     - ``por_n``, PLL B lock and ``RESET_CTRL[5]`` into the SDRAM reset
     - asynchronous assertion, two-flop release in ``sdram_clk`` (``u_sdram_rst``)
     - none (reset path)
   * - 26
     - clk_ref, core → usb_clk
     - ``por_n`` and the stretched bridge reset request into the USB reset
     - asynchronous assertion, two-flop release in ``usb_clk`` (``u_usb_rst``)
     - none (reset path)
   * - 27
     - core → rx_clk[k]
     - core reset into the reset of the MAC's event toggles
     - asynchronous assertion, two-flop release in ``rx_clk[k]`` (``u_event_rst``)
     - none (reset path)
   * - 28
     - the two clocks of an ``async_fifo`` or ``stg_cdc_fifo`` (core ↔ sdram_clk, core ↔
       usb_clk)
     - reset handshake: write side clearing (``wr_clear``) to the read side, read side
       requesting a clear (``rd_request``) and holding (``rd_seen``) to the write side
     - two-flop (``u_wr_clear_sync``, ``u_rd_state_sync`` in ``cdc_reset_handshake``)
     - one destination period

A Gray pointer is bounded by the faster of its two periods, so the destination never sees
two bits of one pointer change between samples. Toggle and two-flop crossings are bounded
by one destination period. Rows 8, 9, 16, 21 and 23 to 27 and the resets of row 3 carry
resets, not data, and need no bound.
nextpnr times paths between clocks that it takes as related, and
its ``set_false_path`` has no effect, so these bounds are checked by the project's own pass
over the routed delays.

Routed crossing check
~~~~~~~~~~~~~~~~~~~~~

``make timing`` runs ``flow/timing_check.py`` after ``make pnr``. nextpnr writes the routed
netlist and an SDF file of each seed, and the check rebuilds the timing graph from the two,
taking the largest value of each SDF delay. It follows every path that starts at a flop, a PLL
lock output or an input pin and ends, through any logic, at the data input or the
asynchronous reset of a flop on another clock. A DCCA on a net that is not a clock is followed
like any other cell, so the resets that ``reset_buf`` carries on global networks are seen.
Each crossing is sorted by the flop it lands in:

* the first stage of a pointer synchronizer (``u_wr_ptr_sync`` and ``u_rd_ptr_sync`` in
  ``async_fifo``, ``u_rd_ptr_sync`` and ``u_publish_sync`` in ``mac_frame_fifo``) is a Gray
  pointer bit, and so is any ``sync_bit`` fed from a register named as a Gray pointer;
* the first stage of the ``sync_bit`` inside ``pulse_sync`` is a toggle crossing;
* the first stage of any other ``sync_bit`` is a two-flop crossing;
* an asynchronous reset pin is a reset crossing, listed without a bound.

The routed delay of a crossing is the clock-to-output time of its source, the routing and
logic delays and the setup time of the flop it lands in, without clock skew. A crossing fails
when it lands in any other flop or block RAM port, when logic lies between the two clocks
ahead of a synchronizer, when its pair of clocks and synchronizer has no row in the table
above, or when its delay exceeds the bound of that row. Words written into a FIFO memory leave
no timing path, because the block RAM registers its read and the distributed RAM is read with
an address of the read clock, so their pointers cover them.

A reset crossing passes only when it lands in a synchronizer that a reset row names for its
pair of clocks. Its assertion needs no timing. Its release can fall next to a clock edge,
which the first stage of a synchronizer absorbs, and a later stage takes its data straight
from an earlier one on the same clock, reset net and reset value, so it holds its value at
the release. The first stage is the flop that drives ``meta`` of a ``sync_bit``. A
synchronizer alone is not
enough. One that carries data and is reset from another domain changes its output at the
assertion, at any point of its own clock, and the logic behind it can see the change in
different cycles, so only the synchronizers that the table names pass. Row 9 has no
synchronizer, and its reset may land only in flops of ``clock_monitor`` on a receive clock,
which are those of the divider. A reset crossing fails when its pair of clocks has no reset
row, or when it lands anywhere else, even in a synchronizer that a row names for another
pair.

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
     - 2 ``sdram_clk`` cycles after. The controllers then initialize the SDRAM and train
       the read capture.
   * - ``sdram_por_n``
     - ``por_n``
     - 2 ``sdram_clk`` cycles after, once PLL B runs again. It resets only the stepper:
       its count of the step at which each forwarded clock stands and its flops on the
       PLL's phase inputs.
   * - ``usb_rst_n``
     - ``por_n``, ``RESET_CTRL[9]`` (stretched to 15 ``core_clk`` cycles)
     - 2 ``usb_clk`` cycles after
   * - receive reset of lane k
     - ``por_n`` at once, ``RESET_CTRL[k]`` and clock loss of port k one ``core_clk``
       cycle later (``rx_rst_req_n[k]``)
     - 2 ``rx_clk[k]`` cycles after, which needs the clock to be running. The MAC's write
       side follows once its receive FIFO has cleared (Crossings, row 1).

``reset_ctrl`` hands each lane its receive reset request, ``rx_rst_req_n[k]``, and the
lane releases it through its own ``sync_bit`` in ``rx_clk[k]``. The synchronized level
resets the lane's MAC front end and also goes to the core side through crossing 7. We keep
the synchronizer in the lane so that it is placed with the receive logic on the left edge,
where its release is timed in ``rx_clk[k]``. Only the request crosses the die, and its
assertion is asynchronous and needs no timing. The request leaves ``reset_ctrl`` from a
``core_clk`` flop, cleared at once by ``por_n`` through the core-domain power-on
synchronizer, and not from the LUT that combines power-on, the hold bit and the
clock-lost bit. A glitch of that LUT would otherwise reset the port, since nothing on its
way across the die filters it.

No flop of the core domain is reset by ``sdram_rst_n``, and no flop of the SDRAM domain by
``core_rst_n``. The staging unit's ``stg_far_reset`` comes from the synchronizer of
crossing 11 alone, so it rises two or three core cycles after the SDRAM-domain reset
asserts and changes only at ``core_clk`` edges. A request that the staging port takes in
those cycles is dropped on the SDRAM side and completes with an abort like every other
request in its table, and the port takes no response from the far side once
``stg_far_reset`` is up. The ASIC view's memory model runs on ``core_clk``, and its far
side (the memory, the queues and a ready flop) is cleared by ``sdram_rst_n`` and reaches the
core side through the same kind of synchronizer.

``stg_far_reset`` is taken by each lane into a flop of its own before any lane logic uses
it, so a lane acts on an SDRAM-domain reset one core cycle after the staging port, the ring
manager and the host staging access. The staging port starts its aborts in that same
cycle, and no abort reaches a lane before the lane has seen the rise.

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
#. PLL B, held in reset by ``por_n``, starts and locks, and ``sdram_rst_n`` releases.
   The controllers wait 100 µs (while the forwarded clocks are brought to step 18),
   precharge, refresh twice, load the mode register and train the read capture, and then
   ``STATUS[11]`` (staging ready) rises.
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
ran. The output enables of ``sdN_dq``, ``usb_d`` and ``mdio`` are preset flops too, so those
pins come up in high impedance. The output flops of the other single-rate pins (OFS1P3DX) come up
low, among them ``phy_rst_n``, which holds the PHYs in reset until the core domain runs. ``usb_rst_n`` is ``por_n`` itself,
low from configuration until 2.56 µs after it. The ASIC view of the I/O cells has no
power-up value, and the simulations do not check these values.

I/O timing
----------

Every RGMII, SDRAM and bridge pin is registered in its I/O cell, so nextpnr times the
fabric side of each cell within its own clock, and the pad side is budgeted here. nextpnr
takes no input or output delay constraints and reports nothing for it. We take the
FPGA's own delays from the routed SDF of ``make pnr`` at 1de9205, seed 1, and mark every
other figure as assumed. The external figures are those of the standard or of a typical
part of the class, the board figures are estimates, and all of them must be checked
against the parts and the board that are built. The routed SDFs of 15ad0ab and feb122a,
seed 1, give the same I/O cell figures (``flow/io_delays.py``: 0.050 ns from a data pad to its I/O cell,
0.250 ns from a receive clock pad to its DCCA, 0.500 ns from the I/O cell clock to the
captured data), although the SDRAM data pins now enter through IDDRX1F cells and the
forwarded SDRAM clocks are three PLL outputs.

Delays in the routed SDF
~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr gives every I/O cell of a kind the same delays, wherever it is placed. The SDF
escapes the brackets of the instance names below. The figures are printed by

.. code-block:: sh

   python3 flow/io_delays.py build/pnr/routed_s1.sdf

which fails when a class of path below is missing from the file or a delay line cannot be
parsed. ``tests/cases/io_delays/run.sh`` runs it on one good and seven bad files and on a
missing one.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Path
     - SDF entries
     - Delay
   * - data pad to I/O cell
     - ``rgmii_rxd[i]$tr_io/O`` to ``rgmii_rxd[i]$tr_io$IOL/PADDI``, the same for
       ``rgmii_rx_ctl[k]``, ``usb_rxf_n``, ``usb_txe_n``,
       ``u_host_link.u_if.g_data[i].u_d.u_pad`` and ``u_staging.g_pins[n].g_dq[i].u_dq.u_pad``
     - 0.05 ns
   * - clock pad to its DCCA
     - ``rgmii_rxc[k]$tr_io/O`` to ``$gbuf$rgmii_rxc[k]$TRELLIS_IO_IN/CLKI``,
       ``usb_clk$tr_io/O`` to ``$gbuf$usb_clk$TRELLIS_IO_IN/CLKI``
     - 0.25 ns
   * - PLL output to its DCCA
     - ``u_pll_core.u_pll/CLKOP`` to ``$gbuf$tx_clk/CLKI``, ``u_pll_sdram.u_pll/CLKOP`` to
       ``$gbuf$sdram_clk/CLKI``, ``u_pll_sdram.u_pll/CLKOS`` to ``$gbuf$sdram_clk_out/CLKI``
     - 0.15 ns
   * - DCCA and global network to the I/O cell clock
     - ``$gbuf$<clock>/CLKO`` to ``<pin>$IOL/CLK``, on all 234 I/O cells
     - 0
   * - I/O cell to pad
     - ``<pin>$IOL/IOLDO`` to ``<pin>/IOLDO`` on every registered output, and
       ``IOLTO`` to ``IOLTO`` (output enable) on ``usb_d`` and ``sdN_dq``
     - 0.10 ns, 0.05 ns
   * - I/O cell to fabric
     - ``CLK`` to ``RXDATA0`` and ``RXDATA1`` of each IDDRX1F, ``CLK`` to ``INFF`` of each
       input register
     - 0.50 ns

The SDF has no delay for:

* the input and output buffers, since the ``TRELLIS_IO`` cells carry no path at all
* the clock to pad time of an output register or ODDRX1F (no ``CLK`` to ``IOLDO`` path)
* the setup and hold of pad data at an IDDRX1F or input register, since the only checks
  of an I/O cell are on ``TXDATA``, ``TSDATA``, ``CE`` and ``LSR`` (0.1 ns setup, 0 hold)
* the DCCA and the global network, which are 0 for every clock of the image
* the PLLs, whose phases follow from their parameters alone

Where a budget needs the setup and hold of a capture register, we assume 0.1 ns and 0,
the figures nextpnr gives the cell's other inputs. The largest delay that the SDF leaves
out is the insertion delay of the global network between a clock pin and its I/O cells.
Each input budget below therefore gives its hold margin as the extra clock delay that the
input can absorb.

RGMII receive
~~~~~~~~~~~~~

``rgmii_rxd`` and ``rgmii_rx_ctl`` enter IDDRX1F cells in ``mac_rgmii_rx``
(``rgmii_rxd[i]$tr_io$IOL`` and ``rgmii_rx_ctl[k]$tr_io$IOL`` in the routed netlist),
clocked by ``rx_clk[k]``, which runs from the ``rgmii_rxc[k]`` pin through its DCCA onto
the global network. Neither data nor clock passes through a delay element. In the SDF the
clock reaches the IDDRX1F 0.25 ns after its pin and the data 0.05 ns after its pin, so the
capture edge lies 0.20 ns later, relative to the data, than at the pins.

The design's configuration is the PHY's internal receive delay, which the host turns on
through MDIO at bring-up (interface note, PHY management). The FPGA view adds no delay
of its own. RGMII v2.0 defines two timings at the FPGA pins (assumed, figures of the
standard):

* PHY with internal receive delay: data valid at least 1.0 ns before each RXC edge
  (TsetupR) and 1.0 ns after it (TholdR).
* PHY without internal delay: data changes within 0.5 ns of each RXC edge (TskewT), and
  the receiver must see the clock 1.0 to 2.6 ns late (TskewR). The clock's high and low
  times are at least 45 % of the 8 ns period (3.6 ns).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - PHY
     - Setup margin
     - Hold margin
   * - with internal receive delay
     - 1.0 + 0.20 − 0.1 = 1.10 ns
     - 1.0 − 0.20 − 0 = 0.80 ns
   * - without internal delay, matched traces
     - −0.5 + 0.20 − 0.1 = −0.40 ns
     - 3.6 − 0.5 − 0.20 = 2.90 ns

Without an internal delay the data may settle 0.30 ns after the capture edge, so that
timing does not close. The clock would need 0.40 to 2.90 ns of delay relative to the data.
A PHY comes out of every reset with its receive delay as strapped, which we take to be off,
so until the bring-up write, and again after every core reset (which also resets the
PHYs), frames on a port are not received reliably.

With the internal delay the budget closes on the routed SDF of 1de9205, with 1.10 ns of
setup and 0.80 ns of hold margin. The hold margin is the extra delay of the clock, relative
to the data, that the capture can absorb beyond the 0.20 ns that the SDF shows. nextpnr
does not model the delays that would use it up: the insertion delay of the global clock
network (0 in the SDF for every clock of the image) and the input buffers of the clock and
data pins (the ``TRELLIS_IO`` cells carry no path). This flow cannot produce them, and we
have no device figure, so the receive budget closes on the SDF figures only. If the clock's
extra delay exceeds 0.80 ns, the PHY delay and the clock network together move the capture
edge past the data. The data then needs a matching delay in the FPGA view of ``io_iddr``
(a DELAYG set to compensate the clock network), or the PHY delay must be turned off, if the
insertion delay alone lies in the 0.40 to 2.90 ns that a PHY without delay needs.

The testbench's PHY model presents its data as a PHY without the delay would (the clock
edge 0.5 ns ahead of the data, the TskewT limit) until its receive delay bit is set
through MDIO, so the IDDR takes the previous nibble and no frame gets through. Every
generated host script writes the bit in each PHY before any frame, and a script without
that write receives no frame (run record MDIO master out of context, Top-level runs).

At 100 and 10 Mb/s RXC runs at 25 and 2.5 MHz. ``mac_rgmii_rx`` uses the rising-edge
nibble and both RX_CTL samples. We assume the same skew figures at every speed, so the hold
margin stays at 0.80 ns. Each nibble lasts 40 or 400 ns, and each RX_CTL sample at least
16 or 160 ns, so setup is never the limit at these speeds.

RGMII transmit
~~~~~~~~~~~~~~

``rgmii_txc``, ``rgmii_txd`` and ``rgmii_tx_ctl`` leave through ODDRX1F cells
(``rgmii_txc[k]$tr_io$IOL``, ``rgmii_txd[i]$tr_io$IOL``, ``rgmii_tx_ctl[k]$tr_io$IOL``)
on ``tx_clk``, PLL A's CLKOP through ``$gbuf$tx_clk``. At 1000 Mb/s the TXC cell drives 1 in
the first half of each period and 0 in the second, so TXC rises as each rising-edge data
launch leaves, and the interface is edge-aligned at the FPGA pins. In this release TXD and
TX_CTL are held low and only the forwarded clock toggles. The budget applies to a later
transmit path on the same cells.

In the SDF all 24 cells get their clock 0.15 ns after CLKOP and drive their pads 0.10 ns
after the cell, so TXC and its data leave with no skew. We assume up to 0.2 ns of further
skew from the output buffers of one bank and the board traces.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check (RGMII v2.0 TskewT of ±0.5 ns, assumed)
     - SDF figures
     - With 0.2 ns assumed skew
   * - data after TXC, either edge
     - 0.50 ns
     - 0.30 ns
   * - data before TXC, either edge
     - 0.50 ns
     - 0.30 ns

The FPGA side closes. A PHY without internal delay would see TXC 0 ± 0.2 ns from its data
against the 1.0 ns minimum of TskewR, 0.8 to 1.2 ns short. The PHY's internal transmit
delay must therefore be on, set by its strap pins like the receive delay, or the board must
delay TXC by 1.0 to 2.6 ns.

Each TXC runs at its port's receive speed (125, 25 or 2.5 MHz), as RGMII 2.0 requires.
``mac_tx_clock`` makes it as a pattern of 1, 5 or 50 ``tx_clk`` cycles on the same ODDRX1F
(specification, Link speeds). The 25 MHz pattern changes in mid-cycle, so its rising edge
leaves at a rising ``tx_clk`` edge and its falling edge at a falling one, both from the
same cell, and the skew figures above hold at every speed. The speed reaches ``tx_clk``
through crossing 22. TXC is held low while the port's link is down and during a reset of
the transmit domain. The PHY model checks every TXC phase against the period of its link
speed.

MDIO
~~~~

``mdc`` and ``mdio`` are registered in I/O cells on ``core_clk`` (``mdc$tr_io$IOL``, and
``u_mdio_pin.u_pad$IOL`` for the output, its enable and the input). The hk logic sets MDC and the
next ``mdio`` bit at the same hk edge, so both pins change on the same ``core_clk`` edge,
``mdio`` with MDC's falling edge. The PHY drives its bits of a read frame after MDC rises,
and the hk logic takes each of them at the hk edge that raises MDC again, from the input
register's sample of the ``core_clk`` edge before it. The figures of IEEE 802.3 clause 22
(22.3.4) and our assumed ones are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - MDIO setup and hold at the PHY, around MDC rising (clause 22)
     - 10 ns each
   * - PHY's MDC rising to MDIO valid (clause 22)
     - 0 to 300 ns
   * - skew between the ``mdc`` and ``mdio`` output paths, board included (assumed)
     - 2 ns
   * - FPGA clock pin to output pin, from the SDRAM budget (assumed)
     - 4.0 ns
   * - board trace to the PHYs, each way (assumed)
     - 1 ns

Take the ``core_clk`` edge that launches MDC's rise at the pin as time 0. MDC then reaches
the PHYs at 5.0 ns at most, and the PHY's bit reaches the input register by
5.0 + 300 + 1 + 0.05 = 306.05 ns. The register samples it at 440 ns, two ``core_clk``
cycles before the edge at 480 ns that launches the next rise, and the PHY changes the bit
no earlier than that next rise reaches it, after 480 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup margin
     - Hold margin
   * - ``mdio`` to the PHY against MDC
     - 240 − 2 − 10 = 228 ns
     - 240 − 2 − 10 = 228 ns
   * - PHY's ``mdio`` to the input register
     - 440 − 306.05 − 0.1 = 133.85 ns
     - 480 − 440 − 0 = 40 ns

The management interface closes with a wide margin on assumed figures. The SDF adds 0.05 to
0.10 ns to each path, which does not change these margins.

USB FIFO bridge
~~~~~~~~~~~~~~~

Every pin of ``usb_fifo_if`` is registered in an I/O cell on ``usb_clk``, the bridge's
60 MHz CLKOUT, which enters on PCLKT0_1 and reaches the cells through
``$gbuf$usb_clk$TRELLIS_IO_IN``. ``usb_rxf_n``, ``usb_txe_n`` and ``usb_d`` are captured in
input registers (``usb_rxf_n$tr_io$IOL``, ``usb_txe_n$tr_io$IOL`` and
``u_host_link.u_if.g_data[i].u_d.u_pad$IOL``). ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n``
leave from preset output registers (``usb_rd_n$tr_io$IOL`` and so on), and ``usb_d`` and
its output enable from the registers of ``g_data[i]``.

The external figures are those of an FT232H-class part in 245 synchronous FIFO mode,
all assumed:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - CLKOUT period
     - 16.67 ns
   * - CLKOUT to RXF#, TXE# and read data valid
     - 1.0 to 7.15 ns
   * - setup of RD#, WR#, OE# and write data before CLKOUT
     - 8.0 ns
   * - hold of the same after CLKOUT
     - 0
   * - board trace, each way, clock and data matched
     - 0.5 ns
   * - FPGA clock pin to output pin, taken from the SDRAM budget's assumed 4.0 ns
     - 4.0 ns

For the inputs, CLKOUT reaches the FPGA pin 0.5 ns after the part's edge and the input
registers 0.25 ns later, at 0.75 ns. A bit launched at edge n is valid at its register
from 7.15 + 0.5 + 0.05 = 7.70 ns, and edge n + 1 reaches the register at 17.42 ns. The
earliest change arrives at 1.0 + 0.5 + 0.05 = 1.55 ns.

For the outputs, a strobe or data bit launched at edge n reaches the part 0.5 ns plus the
FPGA's clock pin to output pin time plus 0.5 ns after the part's edge. The SDF gives
0.35 ns for the FPGA's part of this (0.25 ns to the DCCA and 0.10 ns from the cell to the
pad).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup margin
     - Hold margin
   * - inputs, SDF figures
     - 17.42 − 7.70 − 0.1 = 9.62 ns
     - 1.55 − 0.75 − 0 = 0.80 ns
   * - outputs, SDF figures (1.35 ns at the part)
     - 16.67 − 1.35 − 8.0 = 7.32 ns
     - 1.35 ns
   * - outputs, assumed 4.0 ns (5.0 ns at the part)
     - 16.67 − 5.0 − 8.0 = 3.67 ns
     - 5.00 ns

The bridge closes on either set of figures. Output setup holds for any clock pin to output
pin time up to 7.67 ns, and the inputs absorb up to 0.80 ns of clock insertion delay.

The bus turns round with a full period to spare. ``usb_fifo_if`` releases ``usb_d`` when it
leaves WRITE, at least one cycle before it can drive ``usb_oe_n`` low, and it drives
``usb_d`` again only from IDLE, one cycle after ``usb_oe_n`` has gone high in READ_END. The
part must release the bus within that period (assumed), and buffer enable and disable
times, which neither the SDF nor our figures give, have the same 16.67 ns.

SDRAM read capture against the routed delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixed phase of 1.97 ns used before the training rested on 4.0 ns from the I/O register
clock to the pad and on input registers referred to their pins (the assumed figures under
SDRAM read-capture training). The routed SDF gives for the same paths:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Path
     - Budget, assumed
     - Routed SDF
   * - PLL B CLKOP and CLKOS to the I/O cell clocks (``$gbuf$sdram_clk``,
       ``$gbuf$sdram_clk_out`` and the global network)
     - within the 4.0 ns
     - 0.15 ns
   * - I/O cell to the ``sdN_clk`` and command pads (``sd0_clk$tr_io$IOL``,
       ``sd0_cs_n$tr_io$IOL`` and the other command cells)
     - within the 4.0 ns
     - 0.10 ns, no clock to pad, no buffer
   * - DQ pad to input register (``u_staging.g_pins[n].g_dq[i].u_dq.u_pad$IOL``)
     - in the setup and hold
     - 0.05 ns
   * - ``sdram_clk`` at the DQ input registers
     - 0, pin referred
     - 0.15 ns
   * - input register setup and hold
     - 0.5 ns, 1.0 ns
     - 0.1 ns, 0 (assumed, no SDF check)

With the routed figures the SDRAM clock reaches the part 1.97 + 0.25 + 0.7 = 2.92 ns after
edge 0, and the command 0.95 ns after edge 0. The command margins do not change, because
``sdN_clk`` and the command pins have the same path. Word 0 reaches the DQ input registers
from 2.92 + 14 + 5.4 + 0.7 + 0.05 = 23.07 ns until 2.92 + 21 + 2.5 + 0.7 + 0.05 = 27.17 ns,
and edge 4 reaches them at 28.15 ns, after word 0 has gone. Edge 3 (21.15 ns) comes before
it is valid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Assumed figures
     - Routed SDF figures
   * - command setup (tIS 1.5 ns)
     - 0.47 ns
     - 0.47 ns
   * - command hold (tIH 0.8 ns)
     - 4.23 ns
     - 4.23 ns
   * - word 0 setup at edge 4
     - 0.73 ns
     - 4.98 ns
   * - word 0 hold at edge 4
     - 1.87 ns
     - −0.98 ns
   * - phase of ``sdram_clk_out`` meeting all four at capture latency 4
     - 1.5 to 2.7 ns
     - 2.95 to 6.2 ns

The two phase windows do not overlap, so the committed phase of 1.97 ns is right only if
the assumed 4.0 ns is. The read capture depends on the round trip from PLL B out through
``sdN_clk`` and back through DQ, which is made up mostly of buffers and clock network, the
parts that the SDF leaves out. Neither set of figures settles it, so the read-capture
budget does not close on figures. It needs the device's real clock to pad and input
delays, which this flow cannot produce, or a capture window measured on the board, which
the training below does at every initialization.

SDRAM read-capture training
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has its own forwarded clock, CLKOS, CLKOS2 and CLKOS3 of PLL B for channels 0,
1 and 2. After the mode register is loaded, the controllers move the three clocks together
through a range of phases, write and read a pattern at every step, and compare the read
data at four capture latencies. Each channel then keeps the middle step of its longest
passing run. The specification gives the sequence, the pattern, the window rule and what a
failure does. This section gives the timing behind it.

The budget uses these figures, all assumed: 4.0 ns from the clock of an SDRAM I/O register
to its pad, for the forwarded clock and for every other pin alike, 0.7 ns of board each
way, 0.5 ns of setup and 1.0 ns of hold at the DQ input cells referred to the pins, and the
part's tAC 5.4 ns, tOH 2.5 ns, tHZ 5.4 ns, tIS 1.5 ns and tIH 0.8 ns. The round trip outside
the PLL is then t_rt = 4.0 + 0.7 + 0.7 = 5.4 ns. The routed delays above give 1.55 ns and
0.1 and 0 ns.

We weighed two ways of moving the capture:

* **PLL dynamic phase** (ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
  section Dynamic Phase Adjustment). Each step moves one output by an
  eighth of a VCO period, 0.219 ns here, and 32 steps make a whole period. The step is a
  fixed fraction of the VCO period, so it does not drift with voltage and temperature. A step
  moves the channel's clock, and with it the read data of all 32 DQ, but also the instant at
  which the SDRAM samples commands and write data, which bounds the range.
* **Input delay cells** (DELAYF in front of each DQ input register, ECP5 and ECP5-5G
  High-Speed I/O Interface, section Input/Output DELAY). 128 taps, which
  the vendor's simulation model sets at 25 ps each, 3.2 ns in all, and the tap delay
  varies with voltage and temperature. Only the data is delayed, so commands and writes
  are untouched. But 3.2 ns plus a data eye of 2.6 to 4.0 ns does not span the 7 ns
  period, so with whole-cycle capture latencies some round trips have no passing delay,
  and each channel needs 32 cells driven together.

We use the PLL phase. The text of the two guides was not available to us, so the port behaviour below follows a third-party reading of the sysCLOCK guide
(the PHASESEL codes, the direction and the edge) and public EHXPLLL instances, and the
DELAYF tap comes from the vendor's simulation model. Both must be checked against the
guides before the image is loaded on a board.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input of EHXPLLL
     - Use
   * - ``DPHASE_SOURCE``
     - ``"ENABLED"``
   * - ``PHASESEL[1:0]``
     - output to step: 0 CLKOS, 1 CLKOS2, 2 CLKOS3. Code 3 selects CLKOP, the feedback
       output, which is never stepped, since that would move the loop and drop lock.
   * - ``PHASEDIR``
     - 0, a step delays the output. The stepper never advances an output.
   * - ``PHASESTEP``
     - a high pulse of at least 5 ns, applied at its falling edge. The stepper holds it
       high for two cycles (14 ns), and sets ``PHASESEL`` and ``PHASEDIR`` two cycles before
       the rise and holds them for three cycles after the fall, seven cycles a step.
   * - ``PHASELOADREG``
     - held low
   * - ``RST``, ``PLLRST_ENA``
     - ``"ENABLED"``, RST high while ``por_n`` is low, which returns every output to its
       static phase (step 18)

A delay step lengthens one period of the forwarded clock by 0.219 ns. An advance would
shorten one to 6.78 ns, below the SDRAM's minimum tCK of 7 ns, so an output is only ever
moved forward, and reaching an earlier step means going on around the period. While
an output is moved, no pin of its channel changes. Between trials the pins hold NOP with
A10 high and DQM low, and the controller's reset gives them the same values, so a reset
in the middle of a move, and the power-up wait after it while the clock is brought to step
18, change nothing. DQM rises for the initialization only at step 18.

Range of the sweep
^^^^^^^^^^^^^^^^^^

Commands, addresses, DQM and write data leave I/O registers on ``sdram_clk``, and the SDRAM
samples them on ``sdN_clk``. Both leave through I/O cells of one kind and board traces
that we take as matched, so with ``sdN_clk`` a phase φ after ``sdram_clk`` the SDRAM sees
φ of setup and 7 − φ of hold, whatever the pad delays are. We allow 0.25 ns of skew between
the clock's ODDRX1F and the command flops (assumed). tIS of 1.5 ns and tIH of 0.8 ns then
give 1.75 ns ≤ φ ≤ 5.95 ns. Step k puts the clock k × 0.219 ns after ``sdram_clk``, and
the sweep covers steps 8 to 27 (1.75 to 5.91 ns), 20 steps. The range ends are where the
command margin beyond the allowed skew reaches 0, and it grows by one step's 0.219 ns for
each step towards the middle. Step 18, the static phase, leaves 2.19 ns of setup and
2.01 ns of hold beyond the skew, and every initialization is issued there.

Read windows
^^^^^^^^^^^^

The DQ pins are captured in IDDRX1F cells, which sample on both edges of ``sdram_clk``, so
the capture latency λ runs in half cycles: 3.5, 4, 4.5 or 5 cycles after the edge that
loads READ into the command I/O registers (edge 0). Word 0 is valid at the input cells from
φ + t_rt + 2 × 7 + tAC to φ + t_rt + 3 × 7 + tOH after edge 0, and the edge at 7λ captures
it with setup t_su and hold t_h when

    7 λ − 23.5 − t_rt + t_h  ≤  φ  ≤  7 λ − 19.4 − t_rt − t_su

so each window is 4.1 − t_su − t_h wide, and the windows of successive latencies lie
3.5 ns apart.

.. list-table::
   :header-rows: 1
   :widths: 30 22 28 20

   * - Figures
     - t_rt, t_su, t_h
     - Window in the range
     - Trained step
   * - assumed
     - 5.4, 0.5, 1.0 ns
     - λ 4: steps 8 to 12; λ 4.5: 17 to 27
     - 22, λ 4.5
   * - routed SDF
     - 1.55, 0.1, 0 ns
     - λ 3.5: 8 to 15; λ 4: 14 to 27
     - 20, λ 4
   * - testbench model at its old setting
     - 5.4, 0, 0 ns
     - λ 4: 8 to 14; λ 4.5: 12 to 27
     - 19, λ 4.5

Window rule. A run of passing steps is taken at its middle step k, and the smaller number
of passing steps on either side of k must be at least 2 (a run of 5 steps). The first
failing step lies beyond those, so the capture keeps at least 0.44 ns to each measured
eye edge, against an assumed drift of the round trip, tAC and tOH of 0.3 ns over the
board's temperature range. Where a run reaches the end of the range, the eye edge lies
further out, but the command margin falls by the same 0.219 ns a step towards the range
end, so the middle of the run gives the best smaller margin of the two.

Coverage. The window centres of successive latencies lie 3.5 ns apart and the range is
4.16 ns wide, so for any t_rt from 0 to 11.47 + (t_h − t_su)/2 ns one window has its
centre within 1.75 ns of the range's middle (3.83 ns), and at least 0.33 + (4.1 − t_su − t_h)/2 ns of it lies in
the range. Five steps need 0.875 ns, so every such round trip finds a window while
t_su + t_h ≤ 3.0 ns. With whole-cycle latencies alone the windows would lie 7 ns apart and
the assumed figures would leave round trips from 5.5 to 7.5 ns without one. The window a
channel finds is measured on its own board, so these figures only decide whether one
exists.

Read to write turnaround. A WRITE follows a READ on the same channel by at least 12
cycles when the channel captures at λ 4.5 or less, as before, and by 13 at λ 5. At λ 5
word 7 is captured at edge 12, where a WRITE 12 cycles after the READ would start to drive
the pins. On the bus the SDRAM releases DQ at most tHZ after its edge 10, which reaches the
FPGA pins at φ + 2 × 0.7 + 75.4 ns when its clock and the write data leave with equal pad
delays. A WRITE at edge 12 drives from 84 ns, so φ ≤ 7.2 ns suffices, and the whole range
does. A channel trained at λ 5 has a long round trip, and the extra cycle covers up to
7 ns more of it.

Step counts and resets
^^^^^^^^^^^^^^^^^^^^^^

The stepper keeps the step at which each output stands, because the PLL has no output that
reports it. The counts, and the flops on the PLL's phase inputs, are reset by
``sdram_por_n`` only, as PLL B is reset by ``por_n`` only, and a step that has started
always runs its seven cycles. An SDRAM-domain reset alone therefore leaves every count equal
to the PLL's phase, wherever a training stood. On every release of ``sdram_rst_n`` the
stepper first moves every clock forward to step 18, at most 31 steps of each clock
(about 650 cycles, 4.6 µs), and the controllers leave their 100 µs power-up wait only after
that, so no command but NOP is ever issued away from step 18 or a trained step.

We have no figure for what a loss of lock alone does to stepped outputs. PLL B is not
reset by it, so the counts are kept. ``STATUS[1]`` shows the loss, and ``rst_btn_n``
resets the PLL and the counts together.

The testbench captures on the exact edge (t_su = t_h = 0) unless told otherwise, and its
SDRAM model takes t_rt, t_su and t_h per channel, so a case can put a channel anywhere in
the range or give it no window.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Interface
     - Setup
     - Hold
     - Result
   * - RGMII receive, PHY internal delay set through MDIO (the design's configuration)
     - 1.10 ns
     - 0.80 ns
     - closes on the SDF figures, open on the clock insertion delay and input buffers
   * - RGMII receive, no PHY delay
     - −0.40 ns
     - 2.90 ns
     - does not close, so the bring-up sets the PHY delay
   * - MDIO to the PHYs, assumed figures
     - 228 ns
     - 228 ns
     - closes
   * - MDIO from the PHYs, assumed figures
     - 133.85 ns
     - 40 ns
     - closes
   * - RGMII transmit, against TskewT
     - 0.30 ns
     - 0.30 ns
     - closes, the PHY must add its transmit clock delay
   * - USB FIFO bridge inputs
     - 9.62 ns
     - 0.80 ns
     - closes, hold on the clock insertion delay
   * - USB FIFO bridge outputs, assumed 4.0 ns
     - 3.67 ns
     - 5.00 ns
     - closes
   * - SDRAM command at the static step 18, beyond 0.25 ns of skew
     - 2.19 ns
     - 2.01 ns
     - closes on either set of figures
   * - SDRAM command at the trained steps 10 to 25, beyond the skew
     - at least 0.44 ns
     - at least 0.44 ns
     - closes, since a run of five steps never centres within two steps of a range end
   * - SDRAM read capture, routed figures at the old fixed phase
     - 4.98 ns
     - −0.98 ns
     - does not close on figures
   * - SDRAM read capture, trained
     - at least 0.44 ns
     - at least 0.44 ns
     - to the measured eye edges at training, against 0.3 ns of assumed drift. Every
       round trip up to about 11.5 ns finds a window while t_su + t_h ≤ 3.0 ns
