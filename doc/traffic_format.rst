Traffic descriptions and reference model outputs
================================================

We describe every test scenario in a small line-based traffic file under
``tests/cases/``. The generator in ``refmodel/`` turns it into Ethernet frames for
the four PHY models, a host script for the USB bridge model, and the expected
results. The expected results come from a transaction-level model of the
engine that parses the generated frames exactly as the lanes do, so a
scenario never states its own outcome.

.. code-block:: sh

   python3 -m refmodel.gen tests/cases/smoke.traffic -o build/ref/smoke
   python3 -m unittest discover -s refmodel/tests

The generator uses only the Python 3 standard library. It exits with a
non-zero status and a message naming the file and line for any error in the
description, and for a scenario the engine could not complete (a queue that
is still full with its consumer off at the end, since the lane would wait at
the capsule header for ever, or a frame sent to a lane while it waits, which
the MAC would drop or keep depending on timing). ``--data-limit <bytes>`` makes the host script read only the
first and last ``<bytes>`` of each slot through the host path, which shortens the
read-back of 8 KB slots by two orders of magnitude in simulated time. It overrides
the scenario's own ``data_limit``. The ``STAGED`` lines at the end of the script
still compare every byte that the model knows.

Traffic description
-------------------

A line holds one command and its arguments, separated by blanks. Text after
``#`` is a comment. Numbers are decimal unless written with ``0x``. A stream
offset is a byte count from the start of the connection's stream (the ISN
of its latest open), and can also be written as ``c<i>`` or ``c<i>+<n>``
(``c<i>-<n>``), meaning byte ``n`` of capsule ``i`` of that stream, or as
``end``. Capsules are numbered from 0 in each stream, and ``c-1`` is the
last one.

A scenario runs in phases, separated by ``phase`` lines. The host operations
of a phase run first, in order, then every frame of the phase is released on
all four ports at once, and the script waits until the frames are sent and
the queues and connections have reached their predicted state. Host
operations come before the frames of their phase, except those that follow
an ``after <ns>`` line. These run ``<ns>`` after the frames are released,
while they are still on the wire or in the lanes, and no frame may follow
them in the phase. The model applies them after every frame of the phase, so
a scenario that uses ``after`` must be built so that the outcome does not
depend on that order, or must name what does with ``order_free``, and say so
in a comment.

Connections and host operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Meaning
   * - ``seed <n>``
     - Seed for SQEs and payloads (default 1).
   * - ``conn <name> [index <c>] [port <k>] [queue <q>] [host <ip>:<port>] [local <ip>:<port>] [isn <n>] [hdgst on|off] [ddgst on|off] [mss <n>] [vlan <vid>] [tcpopt on|off]``
     - Declares a connection. The index defaults to the lowest free one, the
       port and queue to 0, the MSS to 1,460 bytes, digests to off. The ISN is
       the sequence number of the first payload byte, as in the ISN register.
       ``vlan`` tags every frame of the connection and ``tcpopt`` adds a
       12-byte timestamp option.
   * - ``open <name> [isn <n>] [port <k>] [queue <q>] [hdgst on|off] [ddgst on|off] [ignored]``
     - Writes the tuple, ISN and CONFIG registers and COMMAND = open, then
       polls STATUS for the predicted state and result and reads the
       queue's OWNER. A new stream starts at the ISN. A refused OPEN (result
       1 or 2) still writes the registers, but the connection keeps its
       stream, ISN and port, so its traffic can go on across the refusal. A
       connection that was never opened has no stream. ``ignored`` marks an
       OPEN written while another command is in progress, which the model
       confirms. STATUS is then polled with bit 8.
   * - ``close <name>``
     - COMMAND = close, a poll of STATUS, and a read of the queue's OWNER. A
       CLOSE for a lane that waits at a full queue reads as in progress
       (result 3) until the queue is freed, and the queue stays bound.
   * - ``consumer <q> on|off``
     - Writes the queue's CONSUMER enable, which stays on once set. Entries
       already in the ring are consumed from HEAD.
   * - ``free <q>``
     - Writes HEAD = TAIL for a queue whose consumer is off. A lane waiting
       at the queue goes on.
   * - ``wait <ns>``
     - A plain delay in the host script.
   * - ``counters <n> [<n> ...]``
     - Polls each named event counter for the count that the model predicts at this
       point. Not after ``after``, since a count lags its event, and only for counters
       that the scenario checks or for 167 to 172 (see ``check_mismatch`` and
       ``train_fail``).
   * - ``check_mismatch <c> [<c> ...]``
     - Makes the next periodic read-capture check of each SDRAM channel ``c`` fail. The
       script inverts bit 0 of word 3 of burst B (bank 0, row 8191, column 3) in the
       channel's SDRAM model (``SDRAM_DAMAGE``), polls counter 170 + c every 2 µs for up
       to 125 µs until it counts the check, puts the word back at once (``SDRAM_MEND``)
       and reads counters 170 to 172. The counts hold for the FPGA view. The ASIC view has
       no SDRAM and reads 0, so a count other than 0 is read by a ``VIEW`` line for each
       view, here and in ``counters`` and the final checks, which then include 170 to 172.
   * - ``train_fail <c> [<c> ...]``
     - Reads ``SDRAM_CAPTURE`` of every channel as trained, holds the SDRAM domain in reset
       for 1,000 ns and, inside the hold, makes every read of bank 0, row 8191 in the SDRAM
       model of each channel ``c`` carry a wrong bit (``SDRAM_TRAIN_FAIL``). The training
       after the release then fails at every step. The script polls every channel's done
       bit, reads ``SDRAM_CAPTURE`` c as 0xC0000012 (failed, step 18, no run), STATUS[11:8]
       with those channels not initialized and staging not ready, and, 10 µs later,
       counters 167 to 169 with one count for each failed channel. The ASIC view has no
       training, skips the block and reads done, staging ready and 0, each by ``VIEW``
       lines. The final checks then include 167 to 169. Until ``train_mend`` the scenario
       has no frames and only ``counters``, ``wait`` and ``core_reset`` without ``button``
       or ``first``, after which the capture registers, STATUS and counters 167 to 169
       are read again.
   * - ``train_mend``
     - Ends the block of every channel inside another 1,000 ns SDRAM-domain hold, polls
       staging ready, reads every channel trained and counters 167 to 169 unchanged.
   * - ``sdram_reset [hold <ns>] [first <access>] [host_access <addr>]``
     - Holds the SDRAM domain in reset (``RESET_CTRL[5]``) for ``hold`` ns
       (default 20,000, at least 1,000), checks that staging ready
       (``STATUS[11]``) reads 0, releases the domain and polls staging ready
       for up to 1 ms, so the frames of its phase are sent to a ready
       staging memory. See the reference model for its outcome. With
       ``host_access`` (not with ``first``), a host DATA read and write at
       ``addr`` are made before the release, each aborted at once.
   * - ``lock_loss [at <ps>] [hold <ns>] [read_waiting <addr> | read_taken <addr> | lane <port>]``
     - PLL B loses its lock ``at`` ps after a rising edge of ``core_clk`` (1 to
       19,999, default 10,000) and locks again ``hold`` ns later (default 20,000,
       at least 5,000). Its SDRAM-domain reset has the outcome of an
       ``sdram_reset``. The script polls ``STATUS[1]`` until it shows the loss, reads
       staging ready as 0 and polls both until they read 1. The edge is the next
       one, or with ``read_waiting`` the one at which the host link raises the bus
       request of a host DATA read of ``addr``. The far-side reset then rises, two
       edges later, as the host staging access raises its staging request, so the
       reset meets the read waiting for the port. With ``read_taken`` it is the edge at which the port takes the read,
       which is then outstanding, and the ASIC view's memory model answers that
       read after 100 cycles and later ones after 8. Either read is answered as
       aborted, and only the taken one counts on 165. With ``lane`` (behind
       ``after``) it is the edge at which the port takes the first request of the
       port's lane, whose frames in the phase must be out-of-order segments alone,
       so the reset meets a window write of a connection that holds an island.
       Counters 160 to 165 are then left out.
   * - ``tx_reset [hold <ns>] [first <access>]``
     - Holds the transmit domain in reset (``RESET_CTRL[4]``) for ``hold`` ns
       (default 5,000) and releases it.
   * - ``usb_reset [first <access>]``
     - Writes the USB reset pulse (``RESET_CTRL[9]``).
   * - ``core_reset [button <ns>] [first <access>] [zeros <n>]``
     - Writes the core reset pulse (``RESET_CTRL[8]``), or holds ``rst_btn_n``
       low for ``button`` ns (at least 100), after which it polls staging ready
       and the receive clocks present. The button is pressed once the bridge has
       passed on the bytes before it, up to 2.5 µs after an ``after`` time. Placed
       after ``after``, it follows the rules of ``clock_stop`` for the last frame
       of every port with frames in the phase. Every connection is unbound, so
       the next OPEN of each is a new stream. The core reset holds the PHYs in
       reset too, so the receive clock delay of every PHY is then set again
       through MDIO, as at bring-up. With ``zeros`` (1 to 4,096, not with
       ``button`` or ``first``), n bytes of 0x00 follow the write at once and ID
       is read behind them. The bridge may take some of them
       in the first cycles of the reset and lose them, so counter 180 (USB bad
       command) is not predicted after it.
   * - ``rx_hold <port>``
     - Holds the port's receive domain in reset (``RESET_CTRL[k]``), polls the
       STATUS of every connection that the hold fails and the lane's counters 29
       and 31, and reads the receive clocks still present. Placed after
       ``after``, it follows the rules of ``clock_stop``. No frame is sent on the
       port until ``rx_release``, but its connections may be closed and opened.
   * - ``rx_release <port>``
     - Releases the hold. The port's frames of the phase are released in the PHY
       model before the write and wait for the reset's end, and the first of them
       starts its preamble at the first rising edge of the receive clock after the
       MAC's write side leaves reset.
   * - ``clock_stop <port>``
     - Stops the port's receive clock, checks that ``STATUS[7:4]`` still
   * - ``clock_stop <port> [<port> ...] [return <ns>]``
     - Stops the receive clock of each port in the same instant, checks that ``STATUS[7:4]`` still
       shows it present, and polls ``STATUS`` until its present bit falls, for
       at most 90 µs. The STATUS of every connection that the loss fails and
       the TAIL of its queue are then read at once, so that these reads fall
       within the specification's 100 µs, and the port's clock-loss counter and
       its lane's counters 29 and 31 are polled. Placed after ``after``, the
       stop must come first behind the phase's first ``after`` line, and must
       fall inside the port's last frame of the phase or after it, at least
       1 µs from either end of the frame as the line times give it. After the
       frame it must also leave the frame FIFO the time to publish the frame, one
       8-byte word per receive clock (1.5, 7.6 and 76 µs for a 1,518-byte frame at
       1000, 100 and 10 Mb/s), because publishing stops with the clock. A frame
       that it falls inside is cut and never received. No frame is sent on
       the port, and no OPEN is written for it, until ``clock_start``. With
       ``return`` the clocks start again as soon as the poll sees the loss and stop
       again ``<ns>`` later (at most 50,000), before the reads. The ports are not
       released, and no second loss is counted.
   * - ``clock_start <port>``
     - Starts the clock again, reads the present bit as 0 at once and 80 µs
       later, polls it for up to 100 µs more until it reads 1, and waits
       2 µs for the receive FIFO to be released. The connections that the
       loss failed stay failed until they are closed and opened again.
   * - ``speed <port> 10|100|1000 [down <ns>]``
     - Link speed of the port's PHY model. Before the port's first frame and
       without ``down``, it is the speed from power-on. Otherwise the PHY takes its
       link down for ``down`` ns (default 20,000), half at the old clock and half at
       the new one, and brings it up at the new speed before the phase's frames.
       Either way the script then polls ``STATUS`` for the port's link bit and speed
       field. Frame gaps stay in bytes, and ``idle`` and the ``clock_stop`` windows use
       the byte time of the port's speed (8, 80 or 800 ns). Not after ``after``, and
       not while the port's clock is stopped.
   * - ``stg_latency <cycles> [jitter <n>]``
     - Sets the latency and jitter of the ASIC view's staging memory model,
       in core cycles, for requests issued after it. The FPGA view ignores
       it.
   * - ``trace_arm [group <g>] [offset <o>] [value <v>] [mask <m>] [pre <n>] [post <n>] [occurrence <n>]``
     - Writes ``GROUP``, ``FIELD_OFFSET``, ``PRE_DEPTH``, ``POST_COUNT``, ``OCCURRENCE``,
       ``VALUE`` and ``MASK`` of the trace unit (0 where not given), then ``COMMAND`` = ARM,
       each as a level 1 ``TRACE`` line of 2,000 ns.
   * - ``trace_done [within <ns>]``
     - A level 1 ``TRACE`` line of ``within`` ns (default 100,000) that polls the trace
       ``STATUS`` until done, then one of 4,000 ns that reads ``STATUS``, ``TRIGGER`` and
       ``MATCHES`` unchecked.
   * - ``trace_read [within <ns>]``
     - A level 2 ``TRACE`` line of ``within`` ns (default 3,800,000) that reads the whole
       trace buffer, 12,288 words, unchecked.
   * - ``mdio_write <phy> <reg> <value> [nowait]``, ``mdio_read <phy> <reg> [nowait]``
     - Writes ``MDIO_CTRL``, polls ``MDIO_STATUS`` until the frame has ended and reads it
       whole, with the data that the PHY registers of ``refmodel/phy.py`` predict for a
       read (0xFFFF and the no-answer bit where no PHY has the address). With ``nowait``
       the script goes straight on, so the next command, which must be another MDIO
       command, meets the running frame and is ignored. The script then checks
       ``MDIO_STATUS[0]`` and ``[2]`` at once, reads back the running command in
       ``MDIO_CTRL``, and waits for and reads the first frame's status.
   * - ``after <ns>``
     - The host operations that follow run ``<ns>`` after the phase's frames
       are released (see above).
   * - ``order_free queue <q>``, ``order_free counter <n>``
     - The queue's TAIL, HEAD, CONSUMED, SIGNATURE and entries, or the
       counter, depend on timing and are not checked. OWNER is.
   * - ``data_limit <bytes>``
     - Default for ``--data-limit``, a positive multiple of 4.
   * - ``lossless``
     - The traffic must be legal at line rate. A capsule header that would wait at a
       full queue stops the generator.
   * - ``inject <q> [word <w>] bits <b> [<b2>]``
     - Writes ``INJECT`` armed for bit ``b`` (and ``b2``, a double-bit error) of word
       ``w`` (default 0) of the next entry posted to queue ``q``, and reads it back.
       Bits 0 to 63 are data bits and 64 to 71 check bits. A later ``inject`` replaces
       one that has not been applied. At the end of the phase ``INJECT`` is polled with
       bit 0 as predicted, then counters 128 and 129, and ``LAST_ERROR`` is read.

A reset may name the access made in the first cycle after it ends:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Access
     - Meaning
   * - ``first read``
     - SCRATCH is written before the reset and read after it (0 after a core
       reset).
   * - ``first data``
     - A DATA write to staging, then STAGE STATUS. If staging is ready the word is
       read back, else the write is aborted and STAGE ADDR reads 4 more. STAGE ADDR
       is set before the reset to 24 MB + 16 n, above the engine's map, and is 0
       after a core reset.
   * - ``first open <name> [open options]``
     - The connection's fields are written before the reset and its COMMAND after
       it, with the checks of ``open``.

The script holds one byte of that access in the bridge model until the domain's
reset ends (``GATE``): the command byte after a core or USB reset, whose bridge takes
no byte until it ends, and the last byte after the others, so that the access is
taken at the earliest cycle that the bridge and parser allow.

Register checks
~~~~~~~~~~~~~~~

These host operations check registers that the engine model leaves out. A register
model beside it (``refmodel/host_regs.py``) predicts every value they read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Meaning
   * - ``register_map``
     - Reads ID and VERSION, writes both and reads them unchanged, reads
       RESET_CTRL, PHY_RESET, SCRATCH, CYCLE_LO (unchecked) and CYCLE_HI (0),
       writes all ones to unused addresses in the system, staging and trace
       regions and outside every region (0x000018, 0x0000FC, 0x04000C,
       0x080028, 0x060000, 0xFFFFFC) and reads each as 0, then reads STAGE
       STATUS.
   * - ``scratch <value>``
     - Writes SCRATCH and reads it back.
   * - ``phy_reset <ports> [hold <ns>]``
     - Writes the port mask to PHY_RESET and reads it back, polls
       ``STATUS[16:13]`` for 10 µs until the held ports show link down, checks
       that the speed field (``STATUS[24:17]``) still reads 1000 Mb/s, waits
       ``hold`` ns (default 5,000, at least 1,000), then releases the PHYs
       and polls until every link is up.
   * - ``usb_bytes <b0> <b1> ...``
     - Raw bytes to the bridge, two hexadecimal digits each. They are parsed
       as the bridge does: a byte that is no command counts on 180, a
       complete WRITE is carried out, and BURST and FIXED must have a zero
       count. A command that asks for a reply or is left unfinished is an
       error, and so is a WRITE to a register that the model does not keep.
   * - ``stage_write <addr> <w0> ...``
     - Writes ADDR, one DATA word at a time, then reads ADDR (advanced,
       modulo 32 MB) and STAGE STATUS. The words must lie from 24 MB to
       32 MB, which the engine never uses.
   * - ``stage_read <addr> <n>``
     - Writes ADDR, reads n words by an ``F`` read of DATA and reads STAGE
       STATUS. A word that the host has not written since the last
       SDRAM-domain reset is an error.
   * - ``bus_timeout <addr> <word>``
     - Writes ADDR, sets the ASIC view's staging latency to 6,000 cycles,
       writes DATA, waits 150 µs and sets the latency to 8 cycles, then
       reads ADDR, STAGE STATUS and the word. In the ASIC view the register
       bus times the write out after 4,096 cycles and the word lands later.
       It is meant as the last host operation, since the latency stays at 8.
   * - ``queue_registers <q>``
     - Reads FETCH, which equals HEAD once the phase has settled, and the
       unused word 0x1C of the queue, then writes the unused word 12 of the
       queue's first side entry and reads it as 0.
   * - ``refused_free <q>``
     - Writes a HEAD that is refused (the tail while the consumer is on, one
       past the tail otherwise), which counts on 132, and reads HEAD
       unchanged.
   * - ``register_holes <region>``
     - Probes one region of the register map (``system``, ``connections``,
       ``counters``, ``queues``, ``staging``, ``ecc``, ``trace``, ``windows`` or
       ``unmapped``): its holes, the word above its last register, and the word at
       each offset bit above its registers plus a register of queue 0, connection
       0 or lane 0 that a decode without the bit would fold onto. Each reads 0,
       and where a write could land on a register it is written and read as 0
       again. The region's registers are then read unchanged. ``queues`` needs
       entries in queue 0 with its consumer off and writes the tail as the
       folded HEAD, and ``ecc`` first writes an unarmed ``INJECT``.
   * - ``trace_set [group <g>] [offset <o>] [value <v>] [mask <m>] [pre <n>] [post <n>] [occurrence <n>]``
     - Writes the named trace settings, then reads every setting and INFO.
       Writes during a capture are ignored.
   * - ``trace_command arm|force|stop ...``
     - One ``COMMAND`` write with the named bits, then ``STATUS``,
       ``TRIGGER`` and ``MATCHES``, after a poll for done when the capture
       ends.
   * - ``trace_buffer <first> <n>``
     - Reads n samples from ``first``: all 12 words where the whole sample
       is known, otherwise word 11 under the mask 0xFF.

The trace model knows only the probe bits that hold still while no frame is in flight:
byte 44 of each group, which holds the top eight bits, and every bit of groups 4 to 15,
which store zeros. Byte 44 reads 0x1E in group 0 (every receive clock present, no
SDRAM-domain reset), 0 in group 1 (no ring event), 0x0E in group 2 (every channel
initialized) and 0 in group 3. A trigger must depend on known field bits only, unless
ARM and FORCE come in one write, and a sample read back must be known. The write
pointer and the wrapped bit of a capture that is still armed or that a later FORCE or a
STOP ends, and the trigger sample after such a FORCE, are masked, because the cycle of
the request decides them. Trace commands belong in the host operations before a phase's
frames, never after ``after``.

Stream contents
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Meaning
   * - ``capsule <name> [dlen <n>|<lo>-<hi>] [count <n>] [pad <n>] [hdgst_err] [ddgst_err] [data_err] [type <t>] [hlen <n>] [flags <f>] [pdo <n>] [plen_delta <n>] [seed <n>]``
     - Appends ``count`` CapsuleCmd PDUs (default one). The data length is
       fixed or drawn from the range, 0 to 8,192 bytes. Digests follow the
       connection's settings. ``pad`` inserts bytes between the header (or
       header digest) and the data. The error options flip a digest bit or
       a data byte. ``type``, ``hlen``, ``flags``, ``pdo`` and
       ``plen_delta`` overwrite header fields to build bad headers.
   * - ``raw <name> <hex>``
     - Appends bytes to the stream as given.

An SQE carries opcode 01h (write, 00h without data), SGL data transfer, the
capsule number as command identifier, NSID 1 and an in-capsule data block
descriptor of the data length. Its other bytes and the data come from a
xorshift generator seeded from the scenario seed, the connection index and the
capsule's serial number in the file, so a scenario always gives the same
bytes. PDO is 72 + HDGST + pad with data and 0 without. DDGST is present only
when the connection has data digests and the capsule has data.

Segments
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Meaning
   * - ``cut <name> [from <off>] [at <off> ...] [upto <off>] [mss <n>] [modifiers]``
     - Cuts the stream from the cut pointer (or ``from``) to ``upto``, to the
       last ``at`` offset, or to the end of the stream. The ``at`` offsets
       are cut points, and every piece longer than the MSS is cut again. The
       cut pointer moves to the end of the cut.
   * - ``interleave <name> <name> ... [mss <n>] [modifiers]``
     - Cuts the remaining stream of each connection and sends the segments
       in turn, one connection after the other.
   * - ``seg <name> <off> <len> [modifiers]``
     - One segment of any stream range. The cut pointer does not move, so
       ``seg`` gives duplicates, overlaps and segments ahead of the stream.
   * - ``ack <name> [at <off>] [modifiers]``
     - A pure ACK (no payload). The sequence number is ISN + offset, by
       default the cut pointer.
   * - ``syn <name> [at <off>]``, ``rst <name> [at <off>]``
     - A SYN, or an RST with ACK, without payload.
   * - ``stray <port> [host <ip>:<port>] [local <ip>:<port>] [len <n>] [seq <n>] [modifiers]``
     - A data segment for a tuple that no connection has.
   * - ``udp <port>``, ``arp <port>``
     - IPv4/UDP and ARP frames, which are neither IPv4 nor TCP to the lane.
   * - ``toolong <port> [len <n>]``
     - A frame of ``len`` bytes including FCS (default 1,600).
   * - ``runt <port> [len <n>]``
     - The first ``len`` − 4 bytes of an IPv4/TCP frame with a good FCS, 18 to 63 bytes
       in all (default 60).

Modifiers apply to each frame that the command makes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Modifier
     - Effect
   * - ``fcs_err``
     - First FCS byte inverted.
   * - ``ip_csum_err``, ``tcp_csum_err``
     - Checksum field off by one bit.
   * - ``frag``
     - IPv4 more-fragments flag set.
   * - ``ipopt``, ``tcpopt``
     - 4 bytes of IPv4 options, 12 bytes of TCP options.
   * - ``vlan <vid>``, ``novlan``
     - Adds or removes an 802.1Q tag.
   * - ``fin``, ``psh_off``
     - Sets FIN, clears PSH.
   * - ``ip_len_over``, ``doff_short``
     - IPv4 total length 64 bytes past the end of the frame (with a good
       header checksum), TCP data offset 4. Either makes the segment
       malformed.
   * - ``ipg <n>``
     - Inter-packet gap before this frame, in bytes (at least 12).

Frame order and gaps
~~~~~~~~~~~~~~~~~~~~

These commands work on the list of frames that the current phase has built so
far for one port. Frame indices count from 0, and a negative index counts
from the end (-1 is the last frame).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Meaning
   * - ``swap <port> <i> <j>``
     - Exchanges two frames.
   * - ``move <port> <from> <to>``
     - Takes a frame out and inserts it at position ``to``.
   * - ``dup <port> <i> [<to>]``
     - Inserts a copy of frame ``i`` at ``to`` (default right after it).
   * - ``idle <port> <ns>``
     - Adds an idle gap, rounded up to whole byte times, before the port's
       next frame.
   * - ``ipg <port> <bytes>``
     - Default inter-packet gap of the port from here on (12 by default).

Output files
------------

The generator writes four kinds of files into the output folder.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``port<k>.frames``
     - One frame per line, ``<ipg_bytes> <hex>``, for k = 0 to 3 (empty for
       an idle port). The gap is decimal and at least 12, and comes before
       the frame. The hex runs from the destination MAC through the FCS, and
       the PHY model adds the preamble and SFD. A bad FCS is written as it
       is sent.
   * - ``host.script``
     - The host's register operations and checks, described below.
   * - ``expect.json``
     - The same expectations in structured form.
   * - ``frames.txt``
     - A listing of every frame with its purpose and the model's verdict,
       for reading only.

Host script
~~~~~~~~~~~

One operation per line. Addresses, data, masks, word counts, ports and frame
counts are hexadecimal without ``0x``, and the two nanosecond values are
decimal. Lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operation
     - Meaning
   * - ``W <addr> <data>``
     - Register write.
   * - ``R <addr> <expect> <mask>``
     - Register read, passes when (data & mask) = expect.
   * - ``B <addr> <n> <w0> ... <w(n-1)>``
     - Incrementing burst read of n words, every word compared.
   * - ``F <addr> <n> <w0> ... <w(n-1)>``
     - Fixed-address burst read (STAGE DATA), every word compared.
   * - ``SEND <port> <count>``
     - Releases the port's next ``count`` frames and returns at once.
   * - ``WAIT_SENT``
     - Waits until every released frame has been sent.
   * - ``WAIT_NS <n>``
     - Waits n ns.
   * - ``POLL <addr> <expect> <mask> <timeout_ns> [<interval_ns>]``
     - Reads until (data & mask) = expect, fails at the time-out. With an interval, a
       read starts every ``<interval_ns>`` (decimal) instead of right after the last.
   * - ``STG_LATENCY <cycles> <jitter>``
     - Latency and jitter of the ASIC view's staging memory model for the
       requests that follow. The FPGA view's testbench skips the line.
   * - ``STOP_CLOCK <port>``, ``START_CLOCK <port>``
     - Stops the port's receive clock, cutting a frame on the wire, or starts
       it again.
   * - ``T <addr> <n>``
     - Incrementing burst read of n words, logged and not compared.
   * - ``TRACE <level> <ns> <operation>``
     - Runs the ``W``, ``R``, ``POLL`` or ``T`` operation if the testbench's trace
       level is at least ``<level>``, and returns ``<ns>`` after the line started
       whether it ran or not.
   * - ``GATE <domain> <byte>``
     - Holds byte ``<byte>`` of the next command in the bridge model until the reset
       of ``CORE``, ``TX``, ``SDRAM`` or ``USB`` ends, found from the design's reset
       synchronizer. The testbench reports the cycle of the command's bus request.
   * - ``SEND_AT_RX_END <port> <count>``
     - Releases the port's next ``count`` frames, the first of them at the first
       rising edge of the receive clock after the MAC's write side leaves reset.
   * - ``RESET_BUTTON <ns>``
     - Holds ``rst_btn_n`` low, once the bytes queued before it have been taken.
   * - ``STAGED <addr> <n> <w0> ... <w(k-1)>``
     - Compares n bytes of the staging memory from byte address addr (7 digits) with
       the k = ⌈n/4⌉ words, byte addr + 4i in bits 7:0 of word i, by reading the
       memory models of the testbench. It takes no simulated time.
   * - ``LINK_SPEED <port> <mbps> <ns>``
     - The PHY model takes its link down for ``<ns>`` (decimal) and brings it up at
       10, 100 or 1000 Mb/s. Returns when the link is up again.
   * - ``SDRAM_DAMAGE <channel> <bank> <row> <column> <bit>``, ``SDRAM_MEND <channel>``
     - Inverts one bit of a word in the channel's SDRAM model, and puts the word back.
       The ASIC view skips both.
   * - ``SDRAM_TRAIN_FAIL <channel>``, ``SDRAM_TRAIN_MEND <channel>``
     - Inverts bit 0 of every beat that the channel's SDRAM model reads from bank 0, row
       8191, from here on, and stops doing so. The ASIC view skips both.
   * - ``VIEW FPGA|ASIC <operation>``
     - Runs an ``R`` or ``POLL`` in the named view only and leaves its reads out of the
       reads log.
   * - ``END``
     - Last line.

A script contains, in this order:

#. A read of ID, the PHY bring-up of the interface note (for each port k, a write of
   0x0002 to register 20 of PHY address k + 1, a poll of ``MDIO_STATUS`` until the frame
   has ended and a read of it), and a poll of SYS STATUS until staging is ready (bit 11),
   for at most 1 ms. The testbench starts the script when the reset button is released.
#. A ``LINK_SPEED <port> <mbps> 0`` for each port that starts below 1000 Mb/s, a
   read of ID, a poll of SYS STATUS until staging is ready (bit 11), for at most 1 ms,
   until every receive clock is present, and until every port shows its link up and
   its speed. The testbench starts the script when the reset button is released.
#. For each phase: the host operations (an open is six writes, a poll of
   STATUS and a read of OWNER), a ``SEND`` per port with frames, ``WAIT_SENT``, 20 µs of settling,
   a poll of TAIL of every queue bound so far (and of CONSUMED where the
   consumer is on), a poll of STATUS of every declared connection, and in a phase
   with an ``inject`` the reads of ``INJECT``, counters 128 and 129 and ``LAST_ERROR``.
#. Every checked event counter (by ``POLL``, so a late count still passes).
   Counters 128 and 129 are polled here with the counts before the read-back below.
#. STATUS of all 64 connections. TAIL, HEAD, OWNER, CONSUMED and SIGNATURE of
   all 64 queues.
#. For every entry still in a ring (from HEAD to TAIL of a queue whose
   consumer is off): the 16 SQE words through the SQE window, the first three
   side-entry words through SIDE, and the staged data unless an SDRAM-domain
   reset came after the post. The data is read by a
   write of the slot address to STAGE ADDR, an ``F`` read of STAGE DATA for
   the whole words of the data, an ``R`` of STAGE DATA with a byte mask for
   the last partial word, and a read of STAGE STATUS.
   The SQE words are those that a read returns after an ECC injection (corrected
   for a single-bit error, as stored for a double-bit error).
#. ``INJECT``, counters 128 and 129 and ``LAST_ERROR`` again, counting two reads of
   every SQE word read back, since each register word reads the whole code word.
#. A ``STAGED`` line for every run of bytes of a slot that the model knows (see
   Staged slots), except in order-free queues.

The last partial word is masked because bytes past the data length are never
written, so they hold whatever the slot held before. An unbound queue's OWNER is checked
on its bound bit alone, because after a CLOSE the other fields keep the last connection
and port, which the model does not predict. A register word holds
bytes 4i to 4i + 3 of the SQE, slot or stream, byte 4i in bits 7:0.

Masks used for fields narrower than the register:

.. list-table::
   :header-rows: 1

   * - Register
     - Mask
   * - CONN STATUS (state and result)
     - 0xF3
   * - CONN STATUS after an ignored command
     - 0x1F3
   * - QUEUE HEAD, TAIL
     - 0x3F
   * - QUEUE OWNER, bound queue
     - 0x7F
   * - QUEUE OWNER, unbound queue
     - 0x40
   * - STAGE STATUS
     - 0x01

Expectations file
~~~~~~~~~~~~~~~~~

``expect.json`` holds one object with these members:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Member
     - Contents
   * - ``scenario``
     - Scenario name (the traffic file's name without extension).
   * - ``ports``
     - Per port: ``frames``, ``bytes`` (frame bytes with FCS) and
       ``wire_ns``, the time on the wire at 1 Gb/s including preamble and gaps.
   * - ``connections``
     - Per declared connection: ``index``, ``state`` (0 closed, 1 open,
       2 failed), ``result`` and ``status`` (the STATUS value).
   * - ``queues``
     - Per queue that was bound or used: ``tail``, ``head`` (register values),
       ``posted`` and ``consumed`` (entry counts), ``consumer``,
       ``signature`` (hex), ``owner`` (OWNER value), and ``entries``, the
       entries left in the ring, each with ``entry``, ``slot``, ``conn``,
       ``sqe`` (hex, 64 bytes), ``dlen``, ``dcrc`` (hex), ``hdgst``,
       ``ddgst`` and ``data`` (hex, dlen bytes of the slot, or null when
       an SDRAM-domain reset came after the post and the slot is not
       defined).
   * - ``counters``
     - Every checked event counter by number.
   * - ``counters_not_predicted``
     - Counter numbers left out of every check, including those that the
       scenario makes order free.
   * - ``capsules_posted``
     - Entries posted over all queues that are not order free. An order-free
       queue appears in ``queues`` with ``owner`` and ``order_free`` only.

Scenarios
---------

The line time is that of the busiest port at 1 Gb/s, including preamble and
gaps. The scenarios from ``linerate_8k`` on are meant for full-length runs outside
CI.
The line time is that of the busiest port at its own speed, including preamble
and gaps. The two line-rate scenarios and ``model_window_stall`` are meant for
full-length runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 11 10 11 33

   * - Scenario
     - Ports
     - Frames
     - Bytes
     - Capsules
     - Line time
     - Purpose
   * - smoke
     - 0
     - 7
     - 3,350
     - 8
     - 28 µs
     - two connections, both digest settings, sequence wrap
   * - smoke4
     - 0 to 3
     - 6
     - 3,697
     - 8
     - 10 µs
     - one connection a port
   * - hdr_split
     - 0 to 3
     - 124
     - 19,245
     - 105
     - 56 µs
     - header split at every offset 1 to 79, with and without digests, and
       headers spread over up to nine segments
   * - reorder_dup
     - 1
     - 82
     - 112,734
     - 30
     - 915 µs
     - islands across the sequence wrap, fifth island, beyond the window,
       duplicates, overlaps, a 40 KB replay
   * - digest_err
     - 2
     - 42
     - 39,798
     - 19
     - 385 µs
     - data digest errors, header digest errors, RST in mid-capsule, reopen
   * - bad_frames
     - 0, 2, 3
     - 40
     - 29,177
     - 16
     - 248 µs
     - FCS, length, checksums, fragments, non-TCP, unknown tuples, SYN, pure
       ACK, VLAN, options, RST
   * - queue_refusal
     - 0 to 2
     - 11
     - 4,500
     - 12
     - 49 µs
     - refused opens (results 1 and 2), also mid-capsule and against a
       failed owner, queue handed to a new connection
   * - review_post_block
     - 0
     - 39
     - 13,042
     - 34
     - 111 µs
     - 33 capsules of one connection posted while another's 8 KB capsule
       waits for its data
   * - review_sdram_decay
     - 0 to 2
     - 10
     - 9,605
     - 7
     - 31 µs
     - SDRAM-domain reset with an island and an unposted capsule, a
       connection without staged state unaffected
   * - review_latency_drop
     - 3
     - 14
     - 18,332
     - 12
     - 156 µs
     - new island 7 µs after the first island is merged, while it replays
   * - review_many_conns
     - 0
     - 64
     - 17,584
     - 128
     - 151 µs
     - 64 connections on one port with tuples that share every simple hash
   * - model_close_in_capsule
     - 0
     - 2
     - 276
     - 0
     - 3 µs
     - CLOSE while a capsule holds a reservation and its data never comes
   * - model_close_unposted
     - 0
     - 1
     - 138
     - order free
     - 1 µs
     - CLOSE 3 µs after a capsule, with its slot write outstanding
   * - model_open_stale_tail
     - 0
     - 3
     - 2,630
     - 33
     - 22 µs
     - OPEN written while a CLOSE waits for a lane held at a full queue
   * - close_discard_count
     - 1
     - 26
     - 16,430
     - order free
     - 136 µs
     - CLOSE written 0 to 10 µs after a segment that carries a whole capsule, one core
       cycle apart around the post, counters 29 and 31 after every try
   * - model_reset_in_stage
     - 0
     - 2
     - 3,036
     - 0
     - 25 µs
     - SDRAM-domain reset while an out-of-order segment is in the lane
   * - model_reset_posted
     - 0
     - 1
     - 138
     - 1
     - 1 µs
     - entry posted before an SDRAM-domain reset and consumed after it
   * - model_stale_replay_chunk
     - 0
     - 3
     - 334
     - 1
     - 3 µs
     - CLOSE and OPEN while a replay read of the old stream is outstanding
   * - clock_loss
     - 0 to 3
     - 26
     - 18,886
     - 32
     - 220 µs
     - receive clock of port 1 stopped in mid-frame for more than 100 µs
       while the other ports run, then the port reopened
   * - trace_noninterference
     - 0 to 3
     - 86
     - 102,503
     - 76
     - 4.5 ms
     - traffic, digest errors, clock loss and an SDRAM-domain reset, with the trace
       idle, armed or read back whole (``tb/trace_check.sh``)
   * - reset_rx
     - 0 to 3
     - 26
     - 16,978
     - 27
     - 53 µs
     - each receive domain held in mid-frame while the others run, first frame at
       the reset's end
   * - reset_tx
     - 0 to 2
     - 10
     - 9,320
     - 17
     - 40 µs
     - transmit domain held three times in mid-traffic, a first access after each
   * - reset_usb
     - 0, 1, 3
     - 12
     - 10,520
     - 16
     - 41 µs
     - USB domain reset three times in mid-traffic, a first command byte after each
   * - reset_core
     - 0, 1, 3
     - 15
     - 15,866
     - 4
     - 48 µs
     - core reset three times inside the last frames, a first access after each
   * - reset_core_staging
     - 0 to 3
     - 49
     - 40,967
     - 32
     - 96 µs
     - core reset three times while the lanes write slots and the consumer reads them
       on every port, refresh of every channel, staging after the last bring-up
   * - reset_button
     - 2, 3
     - 6
     - 6,136
     - 3
     - 26 µs
     - reset button in mid-traffic, a register read first
   * - reset_sdram
     - 0 to 3
     - 9
     - 6,706
     - 12
     - 20 µs
     - SDRAM domain reset three times between phases, a first access after each
   * - error_mix
     - 0 to 3
     - 107
     - 73,630
     - 89
     - 222 µs
     - every frame, IPv4, TCP and PDU error, reordering up to the window and beyond,
       duplicates, overlaps, a queue-full wait, ECC single- and double-bit errors read
       by the consumer and the host
   * - speed_mix
     - 0 to 3
     - 12
     - 7,650
     - 12
     - 266 µs
     - port 1 at 100 Mb/s and port 2 at 10 Mb/s beside two gigabit ports
   * - speed_change
     - 0, 1, 3
     - 15
     - 11,166
     - 16
     - 242 µs
     - port 1 from 1000 to 100, 10 and 1000 Mb/s, port 3 from 100 to 1000 Mb/s, link
       down in between
   * - clock_loss_speeds
     - 0 to 3
     - 16
     - 12,230
     - 16
     - 379 µs
     - receive clocks of a 100 Mb/s and a 10 Mb/s port stopped at once, one in mid-frame
   * - clock_loss_return
     - 0 to 2
     - 15
     - 14,793
     - 13
     - 98 µs
     - clock stopped in the half-staged data of an 8 KB capsule, back as soon as the loss
       shows, stopped again
   * - clock_loss_replay
     - 0, 1, 3
     - 22
     - 25,166
     - 11
     - 312 µs
     - clock stopped while a 15 KB replay backlog drains
   * - host_access
     - 0
     - 24
     - 5,151
     - 7
     - 45 µs
     - system registers, bridge resync and zero counts, PHY resets, host
       staging words, aborted accesses, a bus time-out, pad and digest cuts,
       malformed segments, refused HEAD writes
   * - trace_capture
     - 1
     - 2
     - 1,844
     - 3
     - 15 µs
     - trace ARM, FORCE and STOP, match triggers on groups 0 to 3, a wrapped
       and an unwrapped capture, settings ignored while armed
   * - reg_holes
     - 0
     - 1
     - 874
     - 3
     - 7 µs
     - holes and folded addresses of every region of the register map read 0
       and ignore writes, the registers they would fold onto unchanged
   * - lock_loss_phases
     - 0 to 3
     - 9
     - 6,162
     - 8
     - 17 µs
     - PLL B's lock lost at four phases of the core cycle and at a lane's window
       write, lost entries, failed connections
   * - lock_loss_host
     - 0
     - 2
     - 1,024
     - 2
     - 9 µs
     - PLL B's lock lost while a host DATA read waits for the staging port and
       while it is outstanding
   * - sdram_check_count
     - none
     - 0
     - 0
     - 0
     - 0 µs
     - periodic read-capture checks of all three channels made to fail, counters 170
       to 172 across an SDRAM-domain reset and a core-domain reset
   * - sdram_train_count
     - none
     - 0
     - 0
     - 0
     - 0 µs
     - read-capture trainings of channels 0 and 2 made to fail, counters 160 to 172
       after a core-domain reset, a passing training after the block is lifted
   * - linerate_8k
     - 0 to 3
     - 5,808
     - 8,807,392
     - 1,024
     - 17.8 ms
     - 8 KB write capsules from 16 connections, consumer on
   * - min_capsules
     - 0 to 3
     - 1,668
     - 2,528,744
     - 32,000
     - 5.1 ms
     - back-to-back 76-byte capsules, consumer on
   * - model_window_stall
     - 0
     - 94
     - 142,364
     - 16
     - 1.2 ms
     - segment waiting for window memory while a 64 KB backlog replays
   * - replay_linerate
     - 0 to 3
     - 1,368
     - 2,031,536
     - 236
     - 4.1 ms
     - the largest legal hole filled on each port at line rate, 64,076 bytes replayed
       while three connections stream beside it
   * - error_mix_long
     - 0 to 3
     - 1,196
     - 1,651,210
     - 306
     - 3.5 ms
     - the error mix at line rate, with a full window replayed on each port

Reference model
---------------

The model keeps the connection registers, the steering table of each lane,
one lane context per open connection (sequence state, islands, a 128 KB
window image, PDU walk state and reservation pointer) and the 64 rings. It
processes each port's frames in order. Lanes are independent and each queue
has one writer, so the order between ports does not matter.

It predicts ring entries in order (SQE, dlen, dcrc, connection, digest
flags), the staged data of every entry left in a ring and of every slot (see
Staged slots), TAIL, HEAD, OWNER, consumed counts and consumer signatures,
connection STATUS, ``INJECT`` and ``LAST_ERROR``, and every event counter except
replay chunks (21) of each lane, and the clock-loss counters (176 to 179) in a
scenario that stops no clock. A queue-full wait (30) counts once for each capsule
header that finds its queue full. MAC FIFO drops (3) are predicted at 0 in every
scenario. The generator refuses a frame sent to a lane while it waits at a full
queue, so the traffic of every scenario is legal at line rate, and a drop is a
fault of the design. The ring
counters (128 to 132), staging counters (160 to 166) and the bad USB command
counter (180) are expected at their values without error injection, resets
or clock loss (zero, apart from entries consumed, refused HEAD writes and bad bridge
bytes of the register checks). Counter 133 counts each entry with lost data that
the consumer takes. Counter 181 (register bus time-outs) is not checked, since only the
ASIC view's staging model can be slowed past the time-out. The periodic check counters
(170 to 172) count each ``check_mismatch`` of their channel, are left alone by an
``sdram_reset`` or ``lock_loss`` and cleared by a ``core_reset``. They are predicted for
the FPGA view, and the ASIC view, which has no SDRAM, reads 0. The same holds for the
training counters (167 to 169), which count each channel of a ``train_fail`` once. A
``core_reset`` clears them and keeps the failed trainings, because it repeats none. The
far-side reset stays up in the FPGA view after a failed training, so the SDRAM-domain
reset of ``train_mend`` counts on 166 in the ASIC view alone. The model does not cover
staging aborts, error injection or the trace beyond the register checks.

Trace lines leave the model's state alone, and the trace check, not the script, judges
what they read.

An ``inject`` is applied to the next entry that the model posts to its queue,
after the traffic and host operations before it. The ring's SECDED(72,64) code
is that of the specification: data bit i has the i-th byte value of weight 3
in rising order (56 of them), then the first 8 of weight 5, and check bit j the
value 1 << j. The syndrome is the XOR of the columns of the inverted bits. An
odd syndrome is a corrected error (counter 128), and the read returns the
data as written. An even nonzero one is uncorrectable (129), and the read
returns the data bits as stored. Each read of the word counts once and sets
``LAST_ERROR`` (location queue × 256 + entry × 8 + word). The consumer reads
every word of an entry once and folds the SQE as read into the signature. The
host reads each SQE word twice, once for each register word.

Staged slots
~~~~~~~~~~~~

The model keeps an image of every slot with the bytes that are certain to be
in it. A posted capsule writes its data from byte 0, and bytes past its length
keep what an earlier entry of the slot wrote. The bytes that a capsule
delivered before it was discarded (data digest error) or aborted (a failure or
a CLOSE with its reservation) may or may not have reached the memory, so they
become unknown until a posted capsule writes them again. An ``sdram_reset``
makes every slot unknown. Slots of order-free queues are not compared. The
bytes that are known are compared whole with ``STAGED`` at the end of the
script, whatever ``--data-limit`` says, and those that are not are never
compared. The reassembly windows are not compared.

A ``clock_stop`` is applied after every frame that the port sent before the
stop, since the loss is declared 10 µs later and the lane takes a frame in
far less. A frame cut by the stop never leaves the MAC's receive FIFO, so it
counts nothing. The loss counts one on 176 + k and fails every open
connection of the port, counting 29 for each and 31 for each that held a
reservation. Capsules completed before the stop are posted, because their
staging writes have returned long before the loss. The other lanes carry on
as if nothing had happened. The model does not cover a clock stop while the
port's lane waits at a full queue, nor a frame or an OPEN for the port
before its clock is started again. It also takes every frame before the stop
as processed, which does not hold while the lane replays a long backlog, so a
scenario that stops a clock during a replay names the port's queue and the
counters that depend on the posted capsules with ``order_free``. A stop of
several ports is applied port by port. A speed change leaves the model's state
as it is, because the in-band link-down status resets nothing in the MAC.

An ``rx_hold`` is applied as a ``clock_stop`` that is not counted on 176 + k. A frame
released by ``rx_release`` is taken as any other. A ``core_reset`` is applied after
every frame of its phase and clears everything but the connection fields: connections
closed, queues unbound and empty, signatures and counters 0, consumers off. The
``tx_reset`` and ``usb_reset`` change nothing in the model.

An ``sdram_reset`` runs after the previous phase has settled, so the model
takes it to find no staging request outstanding: the abort counters (160 to
165) stay at 0 and the reset counter (166) counts one. It fails every open
connection that has islands, backlog or a capsule whose header was accepted
and which is not yet posted, counting 29 and, for that capsule, 31 on the
connection's lane. A header still being received is held in the lane's header
memory, not in staging, so it does not fail the connection. Every entry posted
before the reset keeps its SQE and side entry but loses its staged data, which
is then neither read back nor predicted. Entries that the consumer had taken
before the reset were already folded into the signature. When the consumer
later takes an entry whose data was lost, counter 130 is left out, because
its CRC of the lost data may or may not match, and counter 133 counts it. An
``sdram_reset`` after ``after`` may find requests outstanding, so counters 160 to
165 are left out, and so is 133 when the consumer took entries in that phase, since
an aborted consumer read marks its entry lost too. A ``lock_loss`` is applied in
the same way.

A capsule header that finds its queue full, with the consumer off, makes the
lane wait there, and the rest of that segment and the lane's replay wait with
it. ``free`` (or enabling the consumer) lets it go on. While it waits, a CLOSE
of a connection on that lane is in progress (result 3), its steering entry is
already invalid and its queue still bound, and the CLOSE is applied when the
lane has finished the segment it waited in. Any command written while a
command is in progress is ignored and sets bit 8 of the STATUS of the
connection it was written to. Commands of other kinds behind a waiting lane,
and an SDRAM-domain reset while a lane waits, are not modelled and stop the
generator.

The model settles the following points, where the behaviour rules leave a
choice:

- The lane checks a frame in this order: too long (over 1,522 bytes with
  FCS, tagged or not), runt (under 64 bytes), FCS, EtherType and IPv4
  version, IPv4 header checksum, protocol, fragment (MF or offset), TCP
  checksum, connection lookup, SYN, RST, no payload. Each dropped frame
  counts once, at the first check it fails. The scenarios give every bad
  frame a single fault and send SYN, RST and pure ACKs only on known tuples,
  so their counts do not depend on this order.
- An RST counts event 14 and is passed on. On an open connection it fails
  the connection whatever its sequence number, and its payload, if any, is
  ignored. On a failed connection it counts event 22.
- A front-trimmed segment counts event 23 and then event 16.
- A segment that lies inside an island counts event 17.
- Header checks are made when the last header byte (the last HDGST byte with
  header digests) has been received: type (28), then the header fields (27),
  then the digest (25). The failure takes effect there, so later bytes of
  the same segment are discarded.
- The whole replay backlog is handed to delineation at once. The lane
  replays it between later live segments, so where a header check fails in
  bytes of a connection that has replayed since its OPEN, a later segment of
  that connection may be taken before the failure. The lane's counters 16 to
  20, 22 and 23 are then not checked. A capsule header that finds its queue
  full in a phase in which its lane replayed is not modelled and stops the
  generator.
- A connection failure counts event 29. It counts event 31 when a capsule
  of the connection held a reservation (header accepted, data not complete),
  and that capsule is not posted. After a failure caused by the stream (bad
  header, header digest error, unexpected type, RST) capsules already
  complete are posted. After one caused by an SDRAM-domain reset no unposted
  capsule of the connection is posted. A CLOSE discards unposted capsules in
  the same way, but it is not a failure and counts neither 29 nor 31. The
  scenarios send every frame that fails a connection at least 20 µs after
  the frame before it, so a capsule completed earlier has left the post FIFO
  whatever the staging latency.
- Without data, the flags byte's DDGST bit is not checked and the side
  entry's ddgst flag is 0. The hdgst flag is the connection's setting.
- The consumer folds entries into the signature in posting order.
