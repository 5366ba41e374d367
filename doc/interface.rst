Interface of the ingress engine
===============================

The prototype (``nvt_top``) is seen from outside through its pins and through the
register bus that the host reaches over the USB FIFO bridge. Everything a testbench can
check sits at one of these two places: frames go in at the RGMII pins, and ring entries,
staged data, counters and connection states come out through registers. This note gives
every pin and register, the bridge protocol, and the outcome wherever two requests can
meet on one address or resource. The rules behind the outcomes (connections, reassembly,
PDU checks) are in the specification and are not repeated here.

Top-level ports
---------------

The banks are those of the generated constraint file (see the pin and bank plan). A bus
that spans two banks lists both. ``mdc`` and ``mdio`` are driven by logic on the
housekeeping clock ``hk``, which in the FPGA view is a phase enable on ``core_clk``, and
their I/O registers run on ``core_clk`` in both views.

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 7 10 14 39

   * - Port
     - Dir
     - Width
     - Bank
     - Standard
     - Clock domain
     - Use
   * - ``clk25``
     - in
     - 1
     - 0
     - LVCMOS33
     - (source)
     - 25 MHz oscillator on ULC_GPLL1T_IN, reference of both PLLs
   * - ``rst_btn_n``
     - in
     - 1
     - 0
     - LVCMOS33
     - asynchronous
     - reset button, low resets every domain, pulled up
   * - ``led``
     - out
     - 4
     - 0
     - LVCMOS33
     - core_clk
     - status, lit when high: ``led[0]`` core PLL locked, ``led[1]`` every SDRAM
       channel initialized, ``led[2]`` some port reports link up, ``led[3]`` heartbeat
       (bit 24 of a core cycle count, 0.67 s period)
   * - ``rgmii_rxc``
     - in
     - 4
     - 6, 7
     - LVCMOS25
     - rx_clk[k]
     - PHY receive clocks on PCLKT6_0, PCLKT6_1, PCLKT7_0, PCLKT7_1 for ports 0 to 3
   * - ``rgmii_rxd``
     - in
     - 16
     - 6, 7
     - LVCMOS25
     - rx_clk[k]
     - receive data, port k on ``[4k+3:4k]``, both edges
   * - ``rgmii_rx_ctl``
     - in
     - 4
     - 6, 7
     - LVCMOS25
     - rx_clk[k]
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_txc``
     - out
     - 4
     - 6, 7
     - LVCMOS25
     - tx_clk
     - transmit clock of port k at its receive speed (125, 25 or 2.5 MHz), low while
       the port's link is down
   * - ``rgmii_txd``
     - out
     - 16
     - 6, 7
     - LVCMOS25
     - tx_clk
     - transmit data, held at idle (0) because the engine never sends
   * - ``rgmii_tx_ctl``
     - out
     - 4
     - 6, 7
     - LVCMOS25
     - tx_clk
     - held low (no TX_EN)
   * - ``phy_rst_n``
     - out
     - 4
     - 6, 7
     - LVCMOS25
     - core_clk
     - PHY reset, low while ``PHY_RESET[k]`` is set or the core domain is in reset
   * - ``mdc``
     - out
     - 1
     - 7
     - LVCMOS25
     - core_clk
     - management clock of the four PHYs, 2.083 MHz during a frame and low between
       frames (see PHY management)
   * - ``mdio``
     - inout
     - 1
     - 7
     - LVCMOS25
     - core_clk
     - management data, shared by the four PHYs, pulled up on the board. Driven only
       while the engine sends its part of a frame.
   * - ``sdN_clk``
     - out
     - 1
     - 2, 3, 4 for N = 0, 1, 2
     - LVCMOS33
     - sdram_clk_out[N]
     - forwarded SDRAM clock of channel N, phase set by the read-capture training
   * - ``sdN_a``
     - out
     - 13
     - N=0: 1, 2. N=1: 2, 3. N=2: 3, 4
     - LVCMOS33
     - sdram_clk
     - row and column address, ``a[10]`` is the precharge-all bit
   * - ``sdN_ba``
     - out
     - 2
     - 2, 3, 4
     - LVCMOS33
     - sdram_clk
     - bank address
   * - ``sdN_dq``
     - inout
     - 32
     - N=0: 1, 2. N=1: 2, 3. N=2: 3, 4
     - LVCMOS33
     - sdram_clk
     - data, byte b on ``[8b+7:8b]``
   * - ``sdN_dqm``
     - out
     - 4
     - as ``sdN_dq``
     - LVCMOS33
     - sdram_clk
     - byte masks, ``dqm[b]`` with byte b
   * - ``sdN_ras_n``, ``sdN_cas_n``, ``sdN_we_n``, ``sdN_cs_n``
     - out
     - 1 each
     - 2, 3, 4
     - LVCMOS33
     - sdram_clk
     - command (CKE is tied high on the board)
   * - ``usb_clk``
     - in
     - 1
     - 0
     - LVCMOS33
     - usb_clk
     - bridge CLKOUT, 60 MHz, on PCLKT0_1
   * - ``usb_d``
     - inout
     - 8
     - 0
     - LVCMOS33
     - usb_clk
     - bridge data
   * - ``usb_rxf_n``
     - in
     - 1
     - 0
     - LVCMOS33
     - usb_clk
     - low while the bridge holds bytes from the host, pulled up
   * - ``usb_txe_n``
     - in
     - 1
     - 0
     - LVCMOS33
     - usb_clk
     - low while the bridge can take bytes for the host, pulled up
   * - ``usb_rd_n``, ``usb_oe_n``
     - out
     - 1 each
     - 0
     - LVCMOS33
     - usb_clk
     - read strobe and bus turnaround of the 245-style synchronous FIFO
   * - ``usb_wr_n``
     - out
     - 1
     - 0
     - LVCMOS33
     - usb_clk
     - write strobe
   * - ``usb_siwu_n``
     - out
     - 1
     - 0
     - LVCMOS33
     - usb_clk
     - held high (no send-immediate)
   * - ``usb_rst_n``
     - out
     - 1
     - 0
     - LVCMOS33
     - asynchronous
     - bridge reset (``por_n``, not registered): low from configuration, and from a press
       of ``rst_btn_n``, until 2.56 µs after it. A USB-domain reset does not drive it.

The SDRAM clocks and the RGMII transmit pins leave through ODDRX1F cells, the RGMII
receive pins and the SDRAM data pins enter through IDDRX1F cells, and every other input and
output but ``usb_rst_n`` and ``usb_siwu_n`` (a constant) is registered in its I/O cell, so
the interface budgets depend on the I/O cells and the board alone.

After configuration, and until the first edge of their clock, the SDRAM command pins
(``sdN_cs_n``, ``sdN_ras_n``, ``sdN_cas_n``, ``sdN_we_n``) and the bridge strobes
(``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``) are high, since their output flops are preset
by configuration. ``sdN_dq``, ``usb_d`` and ``mdio`` are in high impedance. The other registered
outputs, among them ``phy_rst_n``, ``sdN_a``, ``sdN_ba``, ``sdN_dqm``, ``mdc`` and
``led``, are low. The SDRAM therefore sees no command, and the bridge no strobe, before
its clock runs.

USB bridge protocol
-------------------

The bridge carries a byte protocol from the host. Addresses are 24-bit byte addresses and
data words are 32 bits, both little-endian on the wire. The low two address bits are
ignored. Each command is executed as one register-bus transaction per word, and replies
are sent in command order.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - Command
     - Byte
     - Host sends after the command byte
     - Device replies
   * - WRITE
     - 0x01
     - a0 a1 a2 d0 d1 d2 d3
     - nothing
   * - READ
     - 0x02
     - a0 a1 a2
     - d0 d1 d2 d3
   * - BURST
     - 0x03
     - a0 a1 a2 n0 n1
     - n words, the address advancing by 4 after each
   * - FIXED
     - 0x04
     - a0 a1 a2 n0 n1
     - n words, all read from the same address

A count n of 0 gives no reply. Any other command byte is dropped, counted (counter 180),
and the next byte is taken as a command. There is no other framing, so a host that loses
its place sends at least seven 0x00 bytes followed by a READ of ``ID`` and looks for
0x4E564D54 in the reply. The next word of a BURST or FIXED is read as soon as the previous
word is queued for the bridge, whose reply FIFO holds four words, so a slow host slows the
bus down and loses nothing. A FIXED read of a register that changes on its own (``CYCLE_LO``)
therefore samples it up to four words ahead of the host.

Register bus
------------

The bus is in the core domain and carries one transaction at a time. A request
(``rb_req``, one cycle, with ``rb_we``, ``rb_addr`` and ``rb_wdata``) is answered by one
``rb_ack`` cycle any number of cycles later, with ``rb_rdata`` valid in the same cycle.
Every access is answered:

* A read of an address that no register occupies returns 0, and such a write is ignored.
* A write to a read-only register or field is ignored.
* A region that does not answer within 4,096 core cycles is timed out. The read returns
  0xDEAD0BAD and the write is not confirmed. A staging DATA access has already been issued
  by then, so a timed-out write still lands when the memory answers. That late answer is
  taken for whatever transaction is waiting on the bus at that moment, so after a time-out
  the host must wait until the region has answered (for staging, the memory's latency)
  before its next access.

Register map
------------

Reset values are those after a core-domain reset. Counts written mod 64 (``HEAD``,
``TAIL``) number entries from reset, so entry ``e`` of a queue is count mod 32.

System (0x00_0000)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 12 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4E564D54
     -
   * - 0x004
     - VERSION
     - RO
     - 0x00010000
     - [31:16] major, [15:0] minor
   * - 0x008
     - SCRATCH
     - RW
     - 0
     -
   * - 0x00C
     - RESET_CTRL
     - RW
     - 0
     - [3:0] hold receive domain k in reset, [4] hold transmit domain, [5] hold SDRAM
       domain, [8] core reset pulse, [9] USB reset pulse. Bits 8 and 9 read as 0.
   * - 0x010
     - STATUS
     - RO
     -
     - [0] core PLL locked, [1] SDRAM PLL locked, [7:4] receive clock k present
       (toggles seen for 100 µs without a 10 µs gap, 0 from power-on until then),
       [10:8] SDRAM channel N initialized and its read capture trained, [11] staging
       ready (every channel initialized and the SDRAM domain out of reset), [12] a pending event count
       reached its limit, because a source raised events faster than its count was sized
       for, so a count may have been lost, [16:13] port k link up and
       [24:17] port k speed (2 bits a port: 0 10, 1 100, 2 1000 Mb/s) from the RGMII
       in-band status. The speed is taken only while the link bit is set, and holds its
       last value while the link is down (2 after a reset of the receive domain). Link and
       speed follow the status within 1 µs at 10 Mb/s and 0.2 µs at the other speeds, and
       a read never shows a mix of an old and a new speed.
   * - 0x014
     - PHY_RESET
     - RW
     - 0
     - [3:0] hold PHY k in reset (``phy_rst_n[k]`` low)
   * - 0x020
     - CYCLE_LO
     - RO
     - 0
     - core cycles since reset, low word. Reading it latches the high word.
   * - 0x024
     - CYCLE_HI
     - RO
     - 0
     - high word latched by the last read of CYCLE_LO
   * - 0x030
     - MDIO_CTRL
     - RW
     - 0
     - [4:0] PHY register, [9:5] PHY address, [10] write (1) or read (0), [31:16] write
       data. A write starts a management frame, unless a frame is in progress, in which
       case it is ignored and sets ``MDIO_STATUS[2]``. Reads return the command of the last
       frame started, with bits 15:11 as 0.
   * - 0x034
     - MDIO_STATUS
     - RO
     - 0
     - [0] frame in progress, [1] no PHY answered the last read frame (its second
       turnaround bit was high), [2] the last write of ``MDIO_CTRL`` came while a frame was
       in progress and was ignored (cleared by the next write that starts a frame),
       [31:16] data of the last read frame. [31:16] and [1] change only at the end of a
       read frame, in the cycle in which [0] falls.
   * - 0x040, 0x044, 0x048
     - SDRAM_CAPTURE0 to 2
     - RO
     -
     - read-capture training of channel 0, 1, 2: [4:0] step of the forwarded clock in
       use (0.219 ns each after ``sdram_clk``), [11:8] capture latency in half cycles
       (7 to 10 for 3.5 to 5 cycles), [20:16] first and [28:24] last step of the chosen
       run, [30] done, [31] failed. On failure the clock stands at step 18, and the
       latency and run fields give the longest run found (all 0 if no step passed). The
       fields are valid once done is set. The ASIC view reads 0x40000000.

Connections (0x01_0000 + c × 0x20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are 64 connections, c = 0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 8 64

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - HOST_IP
     - RW
     - undefined at power-on, kept by a core reset
     - IPv4 source address of the host's segments
   * - 0x04
     - LOCAL_IP
     - RW
     - undefined at power-on, kept by a core reset
     - IPv4 destination address
   * - 0x08
     - PORTS
     - RW
     - undefined at power-on, kept by a core reset
     - [31:16] host (source) TCP port, [15:0] local (destination) TCP port
   * - 0x0C
     - ISN
     - RW
     - undefined at power-on, kept by a core reset
     - sequence number of the first payload byte expected
   * - 0x10
     - CONFIG
     - RW
     - undefined at power-on, kept by a core reset
     - [1:0] Ethernet port, [13:8] queue, [16] header digest, [17] data digest
   * - 0x14
     - COMMAND
     - WO
     -
     - [1:0] 1 open, 2 close. Other values are ignored. A CLOSE of a closed connection
       completes at once with result 0.
   * - 0x18
     - STATUS
     - RO
     - 0
     - [1:0] state (0 closed, 1 open, 2 failed), [7:4] result of the last command
       (0 done, 1 refused because the queue is bound to another connection that is not
       closed, 2 refused because the connection is not closed, 3 in progress). When both
       refusals apply, the result is 2. [8] a command written while another was in
       progress was ignored, cleared when a command of this connection starts

A CLOSE runs in two steps. The steering entry is invalidated when the command is sent, so
no later segment is looked up to the connection. The lane then takes the CLOSE in any PDU
state and completes it once every staging request that it issued for the connection has
returned. Until completion ``STATUS`` keeps the state it had (1 open or 2 failed) with
result 3, and the queue's ``OWNER`` still shows it bound to the connection. On completion
the state becomes 0 and the result 0, and ``OWNER[6]`` falls with them. A CLOSE taken by
a lane that waits at a full queue completes only after an entry is freed (see below).

Fields 0x00 to 0x10 are copied into the lane at OPEN. Writing them later changes what
reads return and what the next OPEN uses, and nothing else. An OPEN takes every field as it
stood when its COMMAND write was acknowledged: a field write of any connection that arrives
while an OPEN reads the fields is held until the OPEN has read the last of them, and only
then written and acknowledged. The fields sit in a RAM and keep their values through a
core-domain reset, which clears the states, results and queue bindings.

The connection registers answer in these cycles after the request (``rb_ack`` after
``rb_req`` at the region's port):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Answer
   * - Write of a field (0x00 to 0x10)
     - 3 cycles, up to 6 more while an OPEN reads the fields, and up to 64 more while that
       OPEN waits in the first 64 cycles after a core-domain reset
   * - Write of ``COMMAND`` or an empty offset
     - 3 cycles
   * - Read of a field (0x00 to 0x10)
     - 4 cycles, up to 4 more while an OPEN reads the fields, and up to 64 more while an
       OPEN waits in the first 64 cycles after a core-domain reset
   * - Read of ``STATUS``, ``COMMAND`` or an empty offset
     - 4 cycles

A ``STATUS`` read returns the state, result and flag as they stand in the cycle after its
request, with the lanes' failures up to the request cycle. A write has taken effect when it is
acknowledged. The field is written, and a COMMAND has started (result 3), completed (a
CLOSE of a closed connection) or been ignored (``STATUS[8]``), so a ``STATUS`` read that
follows it sees the outcome.

Event counters (0x02_0000 + 4n)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counters are 32 bits, read-only, free-running and wrapping, and are cleared only by a
core-domain reset. Reading never changes them. Lane k owns n = 32k to 32k + 31, and the
table gives n for lane 0. Indices not listed read 0. A count can lag its events by one
sweep of the counter memory (135 core cycles, one for each counter that exists, plus one for
each host read in between, at most 203), so a testbench reads counters at least 10 µs after
the last event it expects. A core-domain reset clears each counter as the first sweep after
it passes, so a read in the first 135 cycles after the reset may return the count from before
it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - n
     - Event
   * - 0 to 4
     - MAC: frame good, FCS error, frame too long, frame dropped at a full receive FIFO,
       runt or symbol error
   * - 8 to 15
     - Check and steering: IPv4 header checksum error, TCP checksum error, not IPv4/TCP,
       IP fragment, no connection, SYN dropped, RST received, no payload (pure ACK)
   * - 16 to 23
     - Reassembly: in-order segment, out-of-order segment stored, duplicate, beyond the
       window, fifth island, replay chunk, segment for a closed or failed connection,
       overlap trimmed
   * - 24 to 31
     - PDU: capsule posted, header digest error, data digest error, bad PDU header,
       unexpected PDU type, connection failed, queue-full wait, capsule aborted
   * - 128 to 133
     - Ring: ECC corrected, ECC uncorrectable, consumer data CRC mismatch, entries
       consumed, head write refused, entry with lost data consumed
   * - 160 to 166
     - Staging: aborted requests of requester 0 to 5 (lanes 0 to 3, consumer, host),
       rises of the far-side reset (a reset while the far side is still in reset or
       initializing is not counted)
   * - 167 to 169
     - Staging: read-capture training of channel 0 to 2 failed (a failure that stands
       through a core-domain reset is not counted again)
   * - 170 to 172
     - Staging: periodic read-capture check of channel 0 to 2 did not compare
   * - 176 to 181
     - System: receive clock loss of port 0 to 3, USB bad command, register bus time-out

Queues (0x03_0000 + q × 0x20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 8 64

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - HEAD
     - RW
     - 0
     - [5:0] entries freed, mod 64. See the rule below.
   * - 0x04
     - TAIL
     - RO
     - 0
     - [5:0] entries posted, mod 64
   * - 0x08
     - CONSUMER
     - RW
     - 0
     - [0] enable the ring consumer on this queue
   * - 0x0C
     - SIGNATURE
     - RO
     - 0
     - running signature of consumed entries
   * - 0x10
     - CONSUMED
     - RO
     - 0
     - entries consumed by the ring consumer
   * - 0x14
     - OWNER
     - RO
     - 0
     - [9:8] port, [6] bound, [5:0] connection. After a CLOSE completes, bit 6 is 0 and
       the other fields keep the last binding until the next OPEN of the queue. A
       core-domain reset clears them.
   * - 0x18
     - FETCH
     - RO
     - 0
     - [5:0] entries taken by the consumer, mod 64. The consumer holds the entries from
       ``HEAD`` up to ``FETCH``.

Entries with counts from ``HEAD`` up to ``TAIL`` are valid. A write of ``HEAD`` frees
entries and is accepted only if the consumer is disabled and holds no entry of the queue
(``FETCH`` equals ``HEAD``) and the new value lies between the old head and the tail, that is (new − head) mod 64 ≤
(tail − head) mod 64. Otherwise it is refused, ``HEAD`` keeps its value, and counter 132
counts it. A host that writes only values it has read from ``TAIL`` is never refused for
the second reason. For every consumed entry the signature becomes
``crc32c_update(sig, SQE 64 bytes, dlen 2 bytes LE, dcrc 4 bytes LE)``, the standard CRC32C
continued from the previous signature, so the first entry gives a plain CRC32C.

Staged data (0x04_0000)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 8 64

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ADDR
     - RW
     - 0
     - [24:2] staging byte address, [1:0] read 0
   * - 0x04
     - DATA
     - RW
     - 
     - one 4-byte staging read or write at ADDR through requester 5. ADDR advances by 4
       after every DATA access, aborted or not.
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] the last DATA access was aborted

The staging map is slots from 0 to 16 MB (slot of queue q, entry e at (q × 32 + e) ×
8,192) and reassembly windows from 16 MB to 24 MB (connection c at 16 MB + c × 128 KB,
sequence number s at offset s mod 131,072). Addresses from 24 MB up are not used by the
engine and their contents are not defined. An aborted read returns 0 and an aborted
write is lost. A DATA access made while ``STATUS[11]`` (staging ready) is 0 is aborted
at once. It issues no request and is not counted on 165.

Ring ECC (0x05_0000)
~~~~~~~~~~~~~~~~~~~~

Each SQE is stored as eight 72-bit SECDED words, data bits 0 to 63 and check bits 64 to
71. Errors are corrected (single) or flagged (double) on every read by the host or the
consumer. A correction is not written back, so every read of the word counts again.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 8 62

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - INJECT
     - RW
     - 0
     - [0] armed, [1] flip the second bit as well, [4:2] word (0 to 7) of the entry,
       [13:8] queue, [22:16] first bit (0 to 71), [30:24] second bit. The hardware clears
       bit 0 when the flip has been applied.
   * - 0x04
     - LAST_ERROR
     - RO
     - 0
     - [0] an error has been seen, [1] it was uncorrectable, [15:2] location (queue ×
       256 + entry × 8 + word), [23:16] syndrome

When armed, the named bits are inverted as the named word is written for the first entry
posted to the named queue after the INJECT write. A double-bit error returns the stored
data unchanged (with the data bits as flipped).

Trace (0x08_0000)
~~~~~~~~~~~~~~~~~

While a capture runs, the trace unit stores the probe group named by ``GROUP`` every core
cycle, as one sample of 360 bits, in a buffer of 1,024 samples used as a ring. The groups
are listed in the specification. The unit answers only on the register bus and shares no
memory, FIFO, staging requester or wait state with the engine, so arming, capturing and
reading the trace leave every engine cycle unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 13 8 11 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - COMMAND
     - WO
     -
     - [0] ARM, [1] FORCE, [2] STOP. Reads 0. When bit 2 is set, bits 0 and 1 are ignored.
   * - 0x004
     - STATUS
     - RO
     - 0
     - [1:0] state (0 idle, 1 armed, 2 triggered, 3 done), [2] wrapped (1,024 or more
       samples stored since ARM), [25:16] write pointer, the index of the next sample
   * - 0x008
     - TRIGGER
     - RO
     - 0
     - [9:0] index of the last trigger sample, [16] that trigger came from FORCE (cleared
       by ARM)
   * - 0x00C
     - MATCHES
     - RO
     - 0
     - [15:0] matches counted since ARM
   * - 0x010
     - GROUP
     - RW
     - 0
     - [3:0] probe group. Groups 4 to 15 store zeros.
   * - 0x014
     - FIELD_OFFSET
     - RW
     - 0
     - [5:0] byte offset of the trigger field in the sample
   * - 0x018
     - PRE_DEPTH
     - RW
     - 0
     - [9:0] samples stored before a match can count
   * - 0x01C
     - POST_COUNT
     - RW
     - 0
     - [9:0] samples stored after the trigger sample
   * - 0x020
     - OCCURRENCE
     - RW
     - 0
     - [15:0] number of the match that triggers. 0 acts as 1.
   * - 0x024
     - INFO
     - RO
     - 0x04000C04
     - [7:0] probe groups, [15:8] bus words a sample, [31:16] samples in the buffer
   * - 0x030, 0x034
     - VALUE_LO, VALUE_HI
     - RW
     - 0
     - trigger value, field bits [31:0] and [63:32]
   * - 0x038, 0x03C
     - MASK_LO, MASK_HI
     - RW
     - 0
     - trigger mask, 1 for each field bit that is compared
   * - 0x4000 + 4 × (12s + w)
     - BUFFER
     - RO
     -
     - word w (0 to 11) of sample s (0 to 1,023), sample bits [32w + 31:32w]. Word 11
       holds bits [359:352] in [7:0] and reads 0 above them.

A capture follows these rules:

* The sample stored in cycle c is the probe group of cycle c − 2. ARM, in any state,
  sets the state to armed and clears the write pointer, the wrapped bit, ``MATCHES`` and
  ``TRIGGER[16]``. Sample n of the capture is stored at index n mod 1,024, and sample 0
  is the probe group of the cycle before the ARM request. Here and for FORCE, the request
  is the one at the trace unit's own register port, which comes one cycle after the bus
  request that probe group 3 shows in bit 96.
* Bit i of the 64-bit trigger field is sample bit 8 × ``FIELD_OFFSET`` + i, or 0 beyond
  bit 359. A sample matches when every field bit whose ``MASK`` bit is 1 equals its
  ``VALUE`` bit, so a mask of 0 matches every sample.
* While the unit is armed, sample n is counted as a match only if n ≥ ``PRE_DEPTH``. The
  match that brings ``MATCHES`` to ``OCCURRENCE`` is the trigger sample. The unit stores
  ``POST_COUNT`` more samples and goes to done, with the write pointer one past the last
  sample.
* FORCE while armed makes the sample stored in the cycle after the request the trigger
  sample, whatever ``PRE_DEPTH`` and the matches, so the trigger sample is the probe
  group of the cycle before the request. If the unit is no longer armed in that cycle,
  FORCE has no effect. ARM and FORCE in one write trigger on sample 0.
* STOP sets the state to idle from any state. A command applies after the sample of its
  own cycle, which is stored and can still be the trigger.
* After a capture the newest sample is at the write pointer − 1, and the oldest at the
  write pointer if ``STATUS[2]`` is set, otherwise at index 0. When ``PRE_DEPTH`` +
  ``POST_COUNT`` + 1 exceeds 1,024, the oldest pre-trigger samples have been overwritten.
* Writes to ``GROUP``, ``FIELD_OFFSET``, ``PRE_DEPTH``, ``POST_COUNT``, ``OCCURRENCE``,
  ``VALUE`` and ``MASK`` are ignored in the armed and triggered states.
* Registers answer in the cycle after the request. A buffer read answers five cycles
  after the request, or in the next cycle with 0 in the armed and triggered states.
* A core-domain reset returns every register to its reset value and leaves the buffer
  as it was. Buffer words that no capture has written are undefined.

Ring windows (0x10_0000 and 0x12_0000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Address
     - Access
     - Fields
   * - 0x10_0000 + (q × 32 + e) × 64 + 4w
     - RO
     - SQE bytes 4w to 4w + 3 of entry e of queue q (byte 4w in [7:0]), corrected
   * - 0x12_0000 + (q × 32 + e) × 16
     - RO
     - [13:0] dlen, in-capsule data bytes
   * - + 4
     - RO
     - [5:0] connection, [8] header digest present and good, [9] data digest present and
       good (0 for a capsule without data), [10] the entry's staged data was lost
   * - + 8
     - RO
     - dcrc, CRC32C of the in-capsule data
   * - + 12
     - RO
     - reads 0

The windows return whatever the ring memory holds, whether or not the entry lies between
head and tail. The lost-data bit is defined only for entries between ``HEAD`` and
``TAIL``. It reads 1 for every entry that was posted and not freed when the SDRAM domain
was last reset (from ``HEAD`` up to the tail at that moment), and for an entry whose
consumer read was aborted. The consumer frees such an entry without a data CRC compare,
so it never counts on 130. It counts on 133 and is folded into the signature as usual. A
host that frees lost entries with ``HEAD`` sees no counter change.

PHY management
--------------

The four PHYs share ``mdc`` and ``mdio``, and the board straps port k's PHY to address
k + 1 (assumed). Address 0 is left free because many PHYs also answer it as a broadcast
address. A write of ``MDIO_CTRL`` starts one IEEE 802.3 clause 22 frame of 64 bits, most
significant bit first: 32 ones of preamble, ST 01, OP (01 write, 10 read), the PHY address,
the register, two turnaround bits and 16 data bits. A write frame is driven whole, with
turnaround 10. A read frame releases ``mdio`` from the first turnaround bit, and the PHY
drives 0 in the second and then the data. MDC runs only during a frame and is low between
frames.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Clause 22
   * - MDC period
     - 480 ns (24 ``core_clk`` cycles)
     - at least 400 ns
   * - MDC high and low
     - 240 ns each
     - at least 160 ns
   * - ``mdio`` from the engine
     - changes with MDC falling
     - 10 ns setup and hold around MDC rising
   * - ``mdio`` from the PHY
     - sampled 40 ns before MDC rises
     - valid 300 ns after MDC rises
   * - ``MDIO_STATUS[0]``
     - high from the cycle after the write for 64 MDC periods (30.72 µs) and at most
       4 ``core_clk`` cycles more
     -

The margins of these figures are in the I/O timing of the clock and reset plan. A PHY that
does not answer leaves the pull-up on the line, so a read returns 0xFFFF with
``MDIO_STATUS[1]`` set.

Bring-up
~~~~~~~~

The design's RGMII receive timing needs each PHY's internal receive clock delay (clock and
reset plan, RGMII receive). A PHY comes out of every reset with the delay off, and
``phy_rst_n`` is low during every core-domain reset and while ``PHY_RESET[k]`` is set. After
each of these, and before frames are expected on a port, the host must:

#. wait the PHY's reset-to-management time, which the part's datasheet gives (the
   testbench's PHY model needs none);
#. write ``MDIO_CTRL`` = 0x00020434 + 0x20 × k for the PHY of port k, which writes 0x0002
   to register 20 of address k + 1;
#. poll ``MDIO_STATUS`` until bit 0 reads 0, and only then write the next PHY.

Register 20, bit 1, is the receive delay enable of the testbench's PHY model, a stand-in
for the board's part. The real part sets the same delay through a register of its own,
which its datasheet gives, and the write must then be changed to match. Frames that arrive
before the write are captured without the delay and are lost or fail their FCS. Every
host script that the reference model generates starts with these four writes.

Where requests meet
-------------------

The table gives the outcome wherever two requests can reach one address or resource at
once. "Order free" means that either order can happen and the testbench must accept
both. The reference model predicts everything else.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host write of a connection's fields against a segment of that connection in the
       lane
     - No effect on the segment or the connection. The lane uses the copy taken at OPEN.
   * - Host write of a connection's fields against an OPEN
     - The write waits until the OPEN has read its last field (``ISN``), whichever
       connection it addresses, and is then written. The OPEN, its table entry and its
       command carry the fields as they stood at the COMMAND write, and a read after the
       write's acknowledgment returns the new value.
   * - OPEN against traffic of the new connection
     - The table entry is written and the command sent in one cycle, and a lane applies
       a waiting command before its next segment. A segment looked up after the table
       write therefore sees the connection open. A segment looked up before it was
       dropped as having no connection (counter 12). Which segments fall on which side
       is order free.
   * - CLOSE against traffic
     - The table entry is invalidated when the command is sent. Segments that reach
       reassembly after the lane has applied the CLOSE are dropped (counter 22).
       Segments ahead of it are processed as usual. Order free at the boundary.
   * - CLOSE against the connection's unposted capsules
     - The lane takes the CLOSE between two items, in any PDU state. The capsule in
       progress and every capsule of the connection in the post FIFO are discarded, and
       none of them is posted after the lane has taken the CLOSE. Capsules posted before
       that stay in the ring (order free at the boundary). Neither 29 nor 31 counts.
   * - CLOSE against the connection's staging requests
     - The CLOSE completes only when every slot write, window write and replay read
       issued for the connection has returned, aborted or not, and only then is the queue
       unbound. No write of the old connection lands in a slot of the queue's next
       connection, and an OPEN samples a tail that the old connection no longer moves.
   * - CLOSE against the connection's replay
     - Replay is cancelled. A returned chunk is dropped, and the data of a replay read
       still in flight is dropped when it arrives, so no byte of the old stream reaches a
       later incarnation.
   * - A failure of a connection against its complete capsules
     - After a failure found in the stream (counters 25, 27, 28, or an RST) the capsules
       already complete are posted, and only the capsule in progress is discarded. After
       an aborted staging write, an SDRAM-domain reset or the port going down, every
       unposted capsule of the connection is discarded.
   * - CLOSE while the lane waits at a full queue
     - The lane takes no command until an entry is freed. The CLOSE reads as in
       progress (result 3) until the host frees an entry or enables the consumer.
   * - A COMMAND write while any command is in progress
     - Commands run one at a time for all connections. The write is ignored and
       ``STATUS[8]`` of the connection written is set. An OPEN on a queue whose previous
       connection is still closing is therefore never started, and after the CLOSE it is
       checked as usual.
   * - ``HEAD`` write against a post to the queue
     - Checked against the tail before the post. A value that a concurrent post would
       make legal is refused.
   * - ``HEAD`` write against the consumer
     - Refused (counter 132) while the consumer is enabled or still holds an entry of the
       queue.
   * - Consumer enable cleared while it holds entries of the queue
     - Those entries are completed, counted in the signature and freed, and ``FETCH``
       then equals ``HEAD``. No new entry of the queue is started.
   * - Lane waiting at a full queue against a free
     - The lane reserves the entry within a few cycles of ``HEAD`` moving. Counter 30 is
       not predicted.
   * - Host read of an SQE against a post to the same entry
     - The read waits until the post has written the entry, and returns the new entry.
   * - Host read of an SQE or side entry against the consumer
     - The host read waits for the ring read channel and returns the stored entry. Both
       see the same data while the entry is valid. Once the entry is freed, a host read
       may return the old or a newly posted entry (order free).
   * - Host read of a slot (``DATA``) against the consumer
     - Both read the staged data unchanged while the entry is valid. After the entry is
       freed, the lane of the queue may write the slot again, and a host read returns
       data that is not predicted.
   * - Host staging write against lane writes to the same bytes
     - Order free. Nothing orders requesters against one another, so the last write
       issued to the memory wins and the model does not predict the bytes. A host write
       into a window or into the slot of a reserved entry corrupts that connection's
       data, which is not detected.
   * - Host staging read against lane writes to the same bytes
     - Each 4-byte read returns the bytes as they were either before or after a given
       write (order free).
   * - ECC injection against a post
     - The flip goes to the first write of the named word of the named queue after the
       INJECT write. If a post to the queue is under way and has not yet written that
       word, it is that post's entry that is changed (order free at the boundary).
   * - ECC injection against the host or the consumer reading
     - The flip changes only what is written, so reads of older entries are unaffected.
   * - Host read of the trace buffer against a capture
     - The read returns 0 and the capture goes on. The buffer is read in the idle and done
       states.
   * - Host write of a trace setting against a capture
     - The write is ignored, and the capture keeps the settings it was armed with.
   * - FORCE or STOP against the trigger of the sample stored in the request's cycle
     - The trigger stands, and ``TRIGGER`` holds it. FORCE then has no effect, and after
       STOP the state is idle.
   * - A write of ``MDIO_CTRL`` while a frame is in progress
     - Ignored. The running frame goes on unchanged, ``MDIO_CTRL`` keeps its command and
       ``MDIO_STATUS[2]`` is set. A write is taken only when a read of ``MDIO_STATUS`` in
       the same cycle would return bit 0 as 0, so a write in the cycle in which bit 0 falls
       is ignored as well.
   * - A read of ``MDIO_STATUS`` as a read frame ends
     - Bits 0, 1 and 31:16 change in one cycle, so a read that returns bit 0 as 0 returns
       that frame's data.
   * - ``PHY_RESET[k]`` against a frame to port k's PHY
     - The frame runs on. A PHY in reset does not answer and loses its registers. Whether
       a read returns the PHY's bits, 0xFFFF, or a mixture, and whether a write takes
       effect, depends on when the reset meets the frame (order free).
   * - A write of the receive delay against frames on the port
     - A frame on the wire while the PHY's delay changes may be lost (order free). Frames
       that start after the write's frame has ended are received.

Resets against traffic and accesses
-----------------------------------

Each domain can be reset alone. No port accepts a transfer while the logic behind it is
in reset, except in the first cycles of a reset of the domain on the other side of a
crossing. A dual-clock FIFO side learns of a reset of the other side through a two-flop
synchronizer and a reset flop of its own, so it may still move entries at the first four
edges of its own clock after that reset asserts. Entries it takes then are lost, and
entries it gives were written before the reset. From then on the FIFO shows empty and
full on both sides until both run again. The bridge's front end adds its state and pad
registers, so the bridge may take bytes from ``usb_d`` at the first seven ``usb_clk``
edges after a core-domain reset asserts, and they are lost. It takes none while its own
domain is in reset. The host link's core side stops within three core clock edges of a
USB-domain reset, which reaches it through ``u_usb_alive`` ahead of its FIFOs. The
staging port holds ``req_ready`` low while the SDRAM domain is in reset or initializing.
It learns of an SDRAM-domain reset through synchronizers two or three core cycles after
it asserts (``stg_far_reset`` rises then), ahead of its FIFOs, and takes nothing from
them from then on. A request taken in those cycles completes with the abort status.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome at the ports and registers
   * - Receive domain k (``RESET_CTRL[k]``, or loss of ``rgmii_rxc[k]``)
     - Port k is down. Its link bit reads 0, its speed field 2, and ``rgmii_txc[k]`` stops
       low until the port is released and the PHY's status shows the link again. The
       frame being received and the frames waiting in its receive FIFO are lost. A frame that the FIFO has begun to deliver is delivered whole, and
       its segment then finds its connection failed (22). Every open connection of port k is failed (29), and its unposted
       capsules are discarded (31 for each that held a reservation). Other ports are
       untouched. A clock loss is declared 10 µs after the last toggle of the divided
       clock and counted (176 + k), and ``STATUS[4 + k]`` falls. A register hold is not
       counted. The port is released when the hold is cleared, or 100 µs after the clock
       returns. Its receive FIFO then clears and releases the MAC's write side, and the
       port takes the first frame whose preamble starts after that, including one whose
       preamble starts at the first rising edge of ``rgmii_rxc[k]`` after the release.
   * - Transmit domain
     - ``rgmii_txc`` stops low and ``rgmii_txd`` and ``rgmii_tx_ctl`` stay low. Nothing
       else changes. After the release each ``rgmii_txc`` starts again at its port's speed,
       or stays low while that link is down.
   * - Core domain (``RESET_CTRL[8]``, ``rst_btn_n``, power-on)
     - Every register returns to its reset value, including ``RESET_CTRL``, which
       releases any held domain. Connections are closed, queues unbound and empty,
       counters 0, the consumer disabled. Frames arriving meanwhile are lost. The
       SDRAM domain keeps refreshing, but staged data has no owner and is not defined.
       A management frame in progress stops: one cycle after the reset asserts, MDC is
       low (its last high phase may be cut short) and ``mdio`` is released, in the same
       cycle in which ``phy_rst_n`` falls. The PHYs are therefore reset too and lose their
       receive delay, and the bring-up must be repeated.
   * - SDRAM domain (``RESET_CTRL[5]``)
     - Every outstanding staging request completes with the abort status. Every open
       connection with islands, replay backlog or an unposted capsule is failed (29),
       whichever lane it is on, including one whose segment is in the lane's stages, and
       all its unposted capsules are discarded (31 for each). Entries already posted stay
       in their rings with their SQE and side entry, but their staged data is lost,
       because refresh stopped. They read as lost in the side word (bit 10), and the
       consumer frees them without a CRC compare and counts them on 133. Lanes wait (and
       their MACs may drop frames, counter 3) until staging is ready again.
       ``STATUS[11]`` rises when the controllers have initialized again and trained
       their read capture, about 120 µs after the release, and stays low if a
       training fails (``SDRAM_CAPTURE``, counters 167 to 169).
   * - USB domain (``RESET_CTRL[9]``)
     - The bridge expects a command byte after the reset, and a reply not yet sent is
       dropped. Register contents and traffic are unaffected.

Reset pulses last at least 16 cycles of the domain's clock and end within 2 µs of the
write. Bytes that the host sends after a write of ``RESET_CTRL[8]`` or ``[9]`` may be lost
if they arrive before the reset ends, so the host waits at least 10 µs before its next
command. A register access in the first cycle after a reset ends is served normally,
except that a counter may still read its old value (see Event counters). A
staging access (``DATA``) in that cycle is aborted if staging is not yet ready. An OPEN
written in the first 64 cycles after a core-domain reset completes only after them, and
reads result 3 until then, because the copies of the queue tails are cleared first.
