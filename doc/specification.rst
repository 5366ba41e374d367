Specification of the NVMe/TCP capsule ingress engine
====================================================

The engine receives NVMe/TCP host traffic on four gigabit Ethernet ports and posts every
complete command capsule into one of 64 submission rings of 32 entries. In-capsule data is
staged in a 16 MB staging memory, one 8 KB slot per ring entry. The engine never
transmits, and the firmware sets up each connection before writing it into the engine over
the register bus. The prototype is an LFE5U-85F-8BG756 image, with three SDR SDRAM
channels standing in for the staging SRAM of the ASIC.

What the pins and registers show is given in the interface note, and the clocks, crossings
and resets in the clock and reset plan. This note gives the units, their data formats, the
behaviour rules that the reference model and the RTL share, and the sizes and margins
behind the design.

Data path
---------

Each port has a lane of its own. A lane is a MAC front end in the port's receive clock
domain followed by a chain of units in the core domain (50 MHz, 64-bit words):

* **MAC and speed bridge** (``mac_rx``). RGMII capture, preamble and SFD strip, FCS check,
  in-band link and speed status, 1000 Mb/s and the 100 and 10 Mb/s nibble modes. Good
  frames are packed into 64-bit words in a dual-clock frame FIFO, which commits a frame
  only when its FCS is good and rolls back the rest.
* **Check and steering** (``steer``). Parses Ethernet (one optional VLAN tag), IPv4 and
  TCP, checks both checksums, and finds the connection. It holds each frame in its own
  store-and-forward buffer, so no payload leaves before the frame is known to be good.
* **Lane core** (stages 3 to 5). Stage 3 reassembles the byte stream of each connection,
  stage 4 walks the PDUs and extracts capsules, and stage 5 is the CRC32C engine that
  both use for the header and data digests. Complete capsules wait in the lane's post FIFO
  for their staging writes to be acknowledged and are then posted to the ring manager.

The **ring manager** keeps the 64 rings in block RAM with SECDED, the **ring consumer**
empties them at full rate, and the **staging port** serves six requesters (four lanes, the
consumer and the host). The **host link** turns the USB bridge protocol into register
bus transactions. The **trace unit** samples a probe bus without any effect on the engine.

Unit interfaces
---------------

All streams use valid and ready, and a transfer happens when both are high on a rising
edge. Valid never waits for ready, and data is held while valid is high and ready low.
Byte i of a stream is bits [8i+7:8i] of its word. Protocol fields keep their wire order
(network order for Ethernet, IP and TCP, little-endian for NVMe/TCP).

Lane word stream
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Bits
     - Meaning
   * - ``data``
     - 64
     - bytes of the frame or payload, byte i in [8i+7:8i]
   * - ``bytes``
     - 4
     - valid bytes in the word, 1 to 8. Every word but the last carries 8.
   * - ``last``
     - 1
     - last word of the frame or payload

The MAC delivers FCS-good frames only, with the FCS stripped, starting at the destination
address. Frames of up to 1,522 bytes (with FCS) are accepted.

Segment descriptor
~~~~~~~~~~~~~~~~~~

Steering presents one descriptor for each segment it passes and then the payload as a word
stream realigned to byte 0, ``ceil(len/8)`` words with ``last`` on the final one.
Reassembly takes the descriptor first. A segment of length 0 is passed only with RST set.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Bits
     - Meaning
   * - ``conn``
     - 6
     - connection found by the search
   * - ``seq``
     - 32
     - TCP sequence number of the first payload byte
   * - ``len``
     - 11
     - payload bytes, 0 to 1,480
   * - ``fin``, ``rst``, ``psh``
     - 1 each
     - TCP flags

Connection commands
~~~~~~~~~~~~~~~~~~~

The register block writes the steering table of the connection's lane (``tbl_we``,
``tbl_conn``, ``tbl_valid``, ``tbl_tuple`` with host IP, local IP, host port and local
port) and, in the same cycle, offers a command to that lane (``conn_cmd``: command, connection,
ISN, queue, digest settings and the queue's tail). The lane takes a command only between
items, in the stage entry order given under the lane pipeline, whatever the PDU state of
the connection. For OPEN, ``conn_cmd_ready`` rises when the new context has been written.
For CLOSE, it rises only when the close is complete: the context is closed, the capsule in
progress and the unposted capsules are discarded, replay is cancelled, and every staging
request that the lane issued for the connection (slot writes, window writes and replay
reads) has returned, aborted or not. Those responses always come, so a CLOSE always
completes. The register block keeps the queue bound until then.

Staging port
~~~~~~~~~~~~

Each requester has a request channel, a write data channel and a response channel in the
core domain. Lanes and the host use 64-bit words, the consumer 128-bit words.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Bits
     - Meaning
   * - ``req.write``
     - 1
     - write (1) or read (0)
   * - ``req.addr``
     - 25
     - byte address, aligned to the requester's word
   * - ``req.words_m1``
     - 5
     - words minus one. Up to 32 words of 64 bits or 16 of 128 bits, never crossing a
       256-byte boundary.
   * - ``req.tag``
     - 4
     - returned with the response
   * - ``wdata``, ``wstrb``
     - 128, 16
     - write words in request order, with byte enables
   * - ``rsp_kind``
     - 2
     - ``STG_RDATA`` for each read word, ``STG_WACK`` once per write
   * - ``rsp_tag``, ``rsp_data``, ``rsp_last``
     - 4, 128, 1
     - tag of the request, read data, last word of a read
   * - ``rsp_abort``
     - 1
     - the request did not complete. Read data of an aborted read is undefined.

The rules of the port:

* A write is acknowledged only after its bursts have been issued to the memory, so every
  request that arrives after the acknowledgment, from any requester, sees the data.
* Requests of one requester to one channel keep their order, and each requester gets its
  responses in request order. Nothing is ordered between requesters.
* The core side of each requester keeps a table of its outstanding requests. When the
  SDRAM domain is reset, every outstanding request completes in order with
  ``rsp_abort``. ``req_ready`` stays low, and ``stg_far_reset`` high, while the SDRAM
  domain is in reset or initializing, from two or three core cycles after the reset
  asserts, when its synchronizer has seen it. A request taken before then is aborted too.
* A requester keeps no more read words outstanding than its response FIFO can hold, and a
  write request is offered to the arbiter only when all of its words are in the write
  FIFO. A slow requester therefore never stalls a channel for the others.

Addresses are split into 32-byte blocks (one burst of 8). Block b goes to channel b mod 3 at
in-channel block address b. Inside a channel, block address bits [5:0] give the column (in
steps of 8), bits [19:8] the row, and the XOR of the bit pairs [7:6], [9:8] and so on up to
[19:18] the bank, so one open row holds 64
consecutive blocks, and slots at the same offset of neighbouring rows fall in different
banks. The map holds the slots (0 to 16 MB, slot of queue q and
entry e at ``{q, e, 13'b0}``) and the reassembly windows (16 to 24 MB, connection c at
16 MB + c × 128 KB, sequence number s at offset s mod 131,072). In the ASIC view the
memory is a behavioural SRAM model behind the same port, with a latency and jitter set
by ``+stg_latency`` and ``+stg_jitter``, and its contents are lost on its reset.

Post interface
~~~~~~~~~~~~~~

A lane posts an entry in eight beats of 64 bits (``post_data``, SQE byte 0 first,
``post_last`` on the eighth) with ``post_meta`` held for all eight. ``post_ready`` may
stall. The entry becomes visible (the tail moves) only when its sixteen block RAM writes
and its side-table write are done.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Bits
     - Meaning
   * - ``queue``, ``entry``
     - 6, 5
     - the reserved entry
   * - ``conn``
     - 6
     - connection
   * - ``dlen``
     - 14
     - in-capsule data bytes, 0 to 8,192
   * - ``dcrc``
     - 32
     - CRC32C of the in-capsule data, computed whether or not the data digest is on
   * - ``hdgst``, ``ddgst``
     - 1 each
     - the header or data digest was present and good

Queue binding and pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block and the ring manager exchange one queue's binding or tail at a time,
each on a registered write port into a 64-word copy held by the other unit. The ring
manager sends every head write to all four lanes in the same way, and each lane keeps a
64-word copy of the heads.

.. list-table::
   :header-rows: 1
   :widths: 26 8 26 40

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``bind_we``
     - 1
     - register block to ring manager
     - one write, in the cycle in which the register block's own binding changes
   * - ``bind_queue``, ``bind_bound``, ``bind_lane``, ``bind_conn``
     - 6, 1, 2, 6
     - register block to ring manager
     - the queue, and its bound bit, port and connection. A CLOSE writes bound 0 with
       the last port and connection.
   * - ``tail_copy_we``
     - 1
     - ring manager to register block
     - one write, in the cycle after the ring manager's tail of the queue moved
   * - ``tail_copy_queue``, ``tail_copy_value``
     - 6, 6
     - ring manager to register block
     - the queue and its new tail (count mod 64)
   * - ``head_copy_we``
     - 1
     - ring manager to every lane
     - one write, in the cycle after the ring manager's head of the queue was written
       (a free or an accepted ``HEAD`` write)
   * - ``head_copy_queue``, ``head_copy_value``
     - 6, 6
     - ring manager to every lane
     - the queue and its new head (count mod 64)

No port is written in the 64 cycles after reset, while the copies are cleared.

Register bus
~~~~~~~~~~~~

``rb_req`` is a one-cycle pulse with ``rb_we``, ``rb_addr`` (24-bit byte address,
4-aligned) and ``rb_wdata``. The slave answers with a one-cycle ``rb_ack``, with
``rb_rdata`` valid in that cycle, any number of cycles later. One transaction is
outstanding at a time. Each unit with registers has one slave port of this form, and the
decoder selects it by region and times out a slave that has not answered in 4,096 cycles.

Connections
-----------

The engine holds 64 connections. The host binds each to one port and one queue, and a
queue belongs to at most one connection that is not closed. An OPEN that would bind a
second connection to a queue is refused (result 1), and an OPEN of a connection that is
not closed is refused (result 2). A failed connection must be closed before it is opened
again. Commands run one at a time.

On OPEN the register block writes the connection's entry in the steering table of its
port and sends the command to that lane. The lane applies it between items: the
context becomes open with ``rcv_nxt = rcv_edge = ISN``, no islands, no PDU in progress,
the reserve pointer at the tail carried in the command, and the sticky failed bit
cleared.

On CLOSE the steering entry is invalidated at once and the command is sent to the lane. The
lane takes it between items in any PDU state, even in the middle of a capsule header or
its data. It marks the connection closed and discards the capsule in progress (its
reservation is taken back) and every capsule of the connection in the post FIFO. It also
cancels the connection's replay: a returned chunk is dropped, and the response of a replay
read still in flight is dropped when it arrives. The CLOSE completes when every staging
request that the lane issued for the connection has returned. Until then the queue stays
bound and the connection's result reads 3 (in progress). On completion the connection is
closed, the queue is unbound and the result is 0. A later OPEN on the queue therefore
samples a tail that no capsule of the old connection can still move, and no late write of
the old connection can land in a slot of the new one. Entries already posted stay in the
ring. A CLOSE is not a failure and counts neither 29 nor 31.

The register block takes the tail from its copy of the ring manager's tails, which lags
the tail flops by one cycle. This cannot change the tail that an OPEN sends. The queue of
an OPEN is unbound, either since reset or since a CLOSE completed. That CLOSE completed
after the lane had taken it, when the lane was not in the middle of a post and had
discarded every unposted capsule of the connection, so the only post that can still move
the tail is one whose eight beats the ring manager had already taken. Counting from the
cycle in which that last beat is taken:

* The tail moves at the end of cycle 9 at the latest (two words held by the other bus,
  three cycles of landing and the side write, the tail register, a wait at the tail port).
* The lane takes the CLOSE in cycle 2 at the earliest, and the sequencer is idle in
  cycle 4. An OPEN then needs nine cycles from its bus request to TABLE, one in the
  request register and one in the decode stage (see below), so TABLE comes in cycle 13
  at the earliest.
* In TABLE the copy holds every tail write up to the end of cycle 11.

Two cycles are to spare. A command is judged busy by the state at its bus request, so
neither register lets an OPEN start sooner after the previous command. A simulation
assertion in the ring manager reports a tail that moves 7 or more cycles after its
queue's copy reads unbound. An OPEN could first miss a tail that moves 8 cycles after,
so the assertion keeps a cycle in hand.

A segment belongs to a connection when its IP source is ``HOST_IP``, IP destination
``LOCAL_IP``, TCP source port the host port and TCP destination port the local port, and
it arrives on the connection's port.

Connection registers
~~~~~~~~~~~~~~~~~~~~

The register block answers the connection region through a short pipeline, because a
selection among 64 connections takes five LUT levels by itself and sat behind the request
register together with the decode and the answer. The stages are:

* The request register takes the bus request.
* The decode stage registers the decoded request as single-cycle flags. It also picks the
  addressed connection's open bit, result, ignored-command flag and the four lanes' failed
  bits 16 to 1 in each group of 16 connections, and reads its port and queue from a
  distributed RAM that is written when an OPEN completes.
* In the next cycle every action on the request is taken. A field is written, a command
  starts or is ignored, a field read goes to the field RAM, and the group of the
  addressed connection is chosen 4 to 1 for the status.
* The status word is formed, with the failed bit of the connection's own port, and the
  answer is registered.

The cycles of the answer are given in the interface note. The OPEN's check for a bound
queue picks the queue's bit 16 to 1 from the block RAM output in CHECK and 4 to 1 in
READ_HOST_IP, so a refusal with result 1 leaves the sequencer from READ_HOST_IP, a cycle
after the check for result 2. Out of context, no path from the request register or the
connection flops to the answer or the sequencer state has more than four LUT levels.

Connection search
~~~~~~~~~~~~~~~~~

Each lane's table has 64 entries, indexed by connection number, held as 16 rows of 4 in
distributed RAM. Every segment reads all 16 rows, one a cycle, and compares the four
tuples of each row with its own. A hit gives the connection number (row × 4 + way)
directly. The rows are read in 16 cycles and the hit is known two cycles later, so a
search takes 18 cycles whatever its result, and every set of 64 distinct tuples fits. A
host table write is applied between searches, so each search sees the table wholly
before or wholly after it.

Frame and segment checks
~~~~~~~~~~~~~~~~~~~~~~~~

Each frame is counted under the first of these that applies, in this order, and dropped
unless it reaches the end:

#. MAC: longer than 1,522 bytes (2), shorter than 64 bytes or with a symbol error (4), bad
   FCS (1). Otherwise it is a good frame (0). A frame that finds the frame FIFO full is
   dropped whole (3) and counted on 3 only.
#. Not IPv4 after the optional VLAN tag, or IP version not 4, or IHL below 5 (10).
#. IPv4 header checksum (8).
#. IP protocol not TCP (10).
#. IP fragment, that is MF set or a non-zero offset (11).
#. IPv4 total length shorter than the IPv4 and TCP headers or past the end of the frame,
   or TCP data offset below 5 or past the total length (10).
#. TCP checksum over the pseudo-header (9).
#. No connection (12).
#. SYN (13).
#. RST (14). The segment is passed on. It fails an open connection whatever its sequence
   number, and its payload, if any, is ignored. For a closed or failed connection it
   counts 22 as well.
#. No payload, a pure ACK (15).

IPv4 and TCP options are skipped. Bytes after the IPv4 total length (Ethernet padding) are
ignored. FIN has no effect of its own, and its payload is processed like any other.

Reassembly
----------

Reassembly works per connection, strictly in the lane's arrival order. Its state is
``rcv_nxt`` (the next byte to hand to delineation), ``rcv_edge`` (every byte below it has
been received) and up to four islands ``[start, end)`` above ``rcv_edge``, kept sorted,
neither overlapping nor touching. Bytes in ``[rcv_nxt, rcv_edge)`` are the replay backlog
and sit in the window memory. All sequence arithmetic is modulo 2^32, with serial-number
comparison relative to ``rcv_edge``. Because 131,072 divides 2^32, window offsets run on
unchanged across the sequence wrap.

A segment ``[S, S+L)`` of an open connection is handled as follows:

#. If its end is at or below ``rcv_edge`` it is a duplicate and is dropped (18).
#. If it starts below ``rcv_edge``, its front is trimmed to ``rcv_edge`` (23), and the rest
   goes on. The rest is in order, so the segment counts 16 as well.
#. If its new end lies more than 65,536 bytes above ``rcv_edge``, the whole segment is
   dropped (19).
#. If it starts at ``rcv_edge`` it is in order (16). With no backlog it goes straight to
   delineation and ``rcv_nxt`` moves with ``rcv_edge``. Otherwise it is written to the
   window behind the backlog. ``rcv_edge`` becomes its end, and every island that starts
   at or below the new edge is merged (``rcv_edge`` becomes the larger of the two ends) and
   removed. Its bytes become backlog.
#. If it starts above ``rcv_edge`` it is out of order. It is written to the window at its
   sequence numbers and merged with every island that it overlaps or touches. If it
   touches none and four islands exist, it is dropped (20) and nothing is written.
   Otherwise it counts 17, also when it lies wholly inside an existing island.

Where a byte above ``rcv_edge`` is received twice, the later copy is the one stored.

The window memory is 128 KB per connection, and byte x sits at offset x mod 131,072. The
window-space test is made in stage 3 on the context just read. A live segment whose
storage would make ``end − rcv_nxt`` exceed 131,072 writes nothing and counts nothing. Its
context is written back unchanged, the segment stays at the head of the lane input, and
the replay items of the lane enter first. The segment is taken again once replay has moved
``rcv_nxt``, and it is never dropped for this reason. The segment must give the stage
back, because the chunk that would move ``rcv_nxt`` needs the stage too, and a segment
that held it would hang the lane. Only this test makes a segment wait at the input.
Inside the stage a segment may still be held by the requester's back-pressure, which
clears on its own. Rules 1 to 5 therefore depend only on arrival order, never on memory
latency, and both views make the same decisions.

While a connection has a backlog, the lane reads it back in chunks
``[rcv_nxt, min(rcv_nxt + 512, rcv_edge))`` that do not cross the 128 KB wrap, and hands
each to delineation in order (21, not predicted exactly). Replay chunks fill the time
between live segments (see the stage entry order under the lane pipeline), so several
connections of a lane can hold a backlog at once, and an in-order segment of a connection
that still replays is stored behind its backlog by rule 4. The window reads use the
lane's own requester after its writes of the same bytes, so they see the data. CLOSE and
every failure of the connection cancel its replay.

PDU handling
------------

Delineation walks the in-order stream of each connection through every PDU: the common
header (type, flags, HLEN, PDO, PLEN as a 32-bit little-endian value), the 64-byte SQE,
HDGST if ``flags[0]``, pad up to PDO, data, and DDGST if ``flags[1]`` and there is data.
The walk state is kept in the connection's context at the end of every segment, so a
header split at any byte offset continues in the next segment. Let hd and dd be 4 when the
connection's header or data digest is on, and 0 otherwise. The header checks are all made
when the last header byte has been received (the last HDGST byte with header digests), in
the order of the table, and the first that fails decides the counter. A failure takes
effect there, so later bytes of the same segment are discarded. The data digest is checked
at the last DDGST byte.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Check
     - Counter
     - Outcome
   * - Type is CapsuleCmd (0x04)
     - 28
     - fails the connection
   * - HLEN is 72 and ``flags[0]`` equals the header digest setting. With data (PLEN
       above 72 + hd), ``flags[1]`` equals the data digest setting, PDO is at least
       72 + hd and PLEN − PDO − dd lies in 1 to 8,192. Without data, PLEN is 72 + hd.
     - 27
     - fails the connection
   * - HDGST equals the CRC32C of the 72 header bytes
     - 25
     - fails the connection
   * - DDGST equals the CRC32C of the data bytes (pad excluded)
     - 26
     - discards the capsule, and the connection goes on

CRC32C is the standard one (reflected, polynomial 0x1EDC6F41, initial and final value
0xFFFFFFFF, check value 0xE3069283). A capsule without data has no DDGST, its DDGST flag
is not checked, and its side entry's ddgst bit is 0. The hdgst bit of every entry is the
connection's header digest setting.

Failures
~~~~~~~~

A connection fails for one of two kinds of reason, and the kind decides what happens to
its capsules:

* **The stream.** Unexpected type, bad header, header digest error, or RST. The stream up
  to the failure point is sound, so capsules that are already complete (in the post FIFO)
  are still posted, and only the capsule in progress is discarded.
* **The staging memory or the port.** An aborted slot or window write, an SDRAM-domain
  reset while the connection's staged bit is set (see the lane pipeline), or the port
  going down. Staged bytes of the connection can no longer be trusted, so every unposted
  capsule of the connection is discarded, in the post FIFO as well as in progress.

A failure is counted once, on 29, whatever its reason, RST included. Each discarded
capsule that held a reservation (its header accepted, not posted) counts 31. A data digest
error is not a failure and counts 26 only, and a CLOSE counts neither. A discarded
capsule leaves no entry reserved, because the next OPEN of the queue takes its tail, so the
queue has no holes. A failed connection's later segments are dropped (22), and nothing of
it is posted, until it is closed and opened again.

Entries and slots
~~~~~~~~~~~~~~~~~

When a capsule header is complete and has passed its checks, the lane reserves the next
entry of the connection's queue, and with it the entry's slot (queue × 32 + entry). If 32
entries lie between the head and the reserve pointer, the lane waits at the header (30).
The lane takes the head from its own copy, which lags the ring manager (see Head copies
in the lanes).
In-capsule data is written to the slot from offset 0, and bytes past ``dlen`` are not
written. The SQE stays in the connection's header memory until the capsule is complete,
that is until the last data byte and the data digest have been processed. The capsule then
enters the post FIFO with its SQE, ``dlen``, ``dcrc`` and digest flags, waits there only for
its write acknowledgments, and is posted. A data digest error takes the reservation back
before the next PDU of the connection starts, so the queue has no holes. A queue is fed by
one connection, so its ring order is that connection's stream order, and ring contents and
slots depend only on the traffic.

A slot write can be acknowledged before its capsule's data digest has been checked and the
capsule enters the post FIFO. A capsule therefore takes its acknowledgment state from the
lane's table of outstanding tags when it enters, and later acknowledgments mark it there.

Lane pipeline and context
~~~~~~~~~~~~~~~~~~~~~~~~~

Stages 3 and 4 handle one item at a time: a live segment, a replay read, a returned replay
chunk or a connection command. The context is read when the item enters stage 3 and written
back when its last word leaves stage 4, and the next context is read only after that
write-back, with no bypass and no prefetch. Bytes trimmed as duplicates and the words of a
dropped segment still pass through both stages without effect, so the write-back always
follows the last word. When several items wait, the stage takes them in this order:

#. a connection command, unless its connection has a backlog;
#. the live segment at the head of the lane input, unless it waits for window space or
   carries RST for a connection with a backlog;
#. a replay read. It serves the connection of the waiting segment, RST or command if
   there is one, and otherwise the lowest-numbered connection whose backlog bit is set.

Live segments go ahead of replay because the engine sends no acknowledgments. A frame
that the MAC FIFO drops is never sent again and stalls its connection for good, so a live
frame must never wait for more than one replay chunk (see Replay backlog and live frames).
An RST or a command for a connection with a backlog waits for that backlog instead,
because its bytes come first in the stream. A failure that delineation finds in replayed
bytes is the one case in which order and timing meet. Segments of the connection that
were taken before the replay reached the failure have been counted as live segments
(16 to 20, 23), and later ones count 22, so the reference model leaves these counters of
the lane unchecked after such a failure.

A replay read takes the context like a segment, since ``rcv_nxt`` is known only from the
context, and a replay engine that read the context memory directly would see a stale
value while a segment of the same connection waits for its write-back. One replay read is
outstanding per lane. A backlog bit per connection, held outside the context and updated
at write-back, asks for the next read. A replay read may also hold the stage until its chunk
has returned, since the response always comes.

The context (328 bits: ``rcv_nxt``, ``rcv_edge``, the island count and four islands as
17-bit distances above ``rcv_edge``, the 8 common header bytes, the walk position in the
PDU, one running CRC for the header or the data, a digest-mismatch flag, the digest
settings, queue and reserve pointer) is held as seven 72-bit words in the lane's context
memory: the walk and the settings in words 0 and 1, ``rcv_nxt``, ``rcv_edge`` and the island
valid bits in word 2, and one island a word in words 3 to 6. Stage 3 reads all seven and
compares each island as it arrives. The write-back covers three words, plus the merged island
after an out-of-order segment, and OPEN writes three words. The SQE of a capsule in progress
sits in a separate header memory of 64 × 8 words.

The open and failed states are held outside the context, as bits per connection. The lane
sets the sticky failed bit on every failure. Stage 3 checks it with the context, and stage 4
checks it for every word. An item of a connection that fails while it is in the stages
runs to its write-back without effect and writes the context back as dead. It cannot reopen
the connection, because the sticky bit wins. Only OPEN clears the bit.

A third bit per connection, the staged bit, records that the connection has islands,
backlog or an unposted capsule, so that an SDRAM-domain reset can fail exactly those
connections in the cycle after ``stg_far_reset`` rises (each lane takes the signal into a
flop of its own). The bit is set when the stage
issues a window write or reserves an entry, not at the write-back, and cleared at the
write-back when the context holds no islands, no backlog and no reserved capsule and the
post FIFO holds no capsule of the connection. Set at write-back, it would miss an
out-of-order segment whose window write was acknowledged while the segment was still in
the stages: the reset would then find the connection clean, and the write-back would
install an island whose bytes were lost. The reset therefore also fails the connection of
the item in the stage if that item has issued such a write or reservation.

Ring manager
------------

The 64 queue block RAMs (512 × 36) form 32 pairs, and pair P holds queues 2P and 2P + 1.
Each SQE is kept as eight 72-bit SECDED words, and each word is split across the pair:
bits 0 to 35 in the low RAM and bits 36 to 71 in the high RAM, both at address
{queue[0], entry, word}. A whole code word is written or read in one cycle, so an entry
takes 8 writes (and its side-table write) and 8 reads. The side table holds ``dlen``,
connection, ``dcrc`` and the two digest flags of each of the 2,048 entries, and the ring
manager keeps the lost marks described under the ring consumer. Single-bit errors are
corrected on read and double-bit errors flagged. Both are counted, and the host can inject
either for a chosen word of the next entry posted to a queue.

The pairs are grouped in eight banks, and bank B holds pairs B, B + 8, B + 16 and B + 24.
The four pairs of a bank share one write address and data register and one read address
register, so a bank has one write port and one read port.

Two post buses write the pairs. Bus A carries the posts of lanes 0 and 1, bus B those of
lanes 2 and 3. A bus serves one lane for a whole entry and passes to the other lane at an
entry boundary when that lane is waiting. Each bus moves one SECDED-encoded word a cycle
with its pair and address. The write port of every bank chooses between the two buses, by
which of them names a pair of the bank. When both buses name one bank in a cycle, bus A
writes and bus B holds its word. After such a wait bus B goes first, so neither bus waits
more than a cycle at a time. A tail moves only after the entry's last word has reached its RAM and its
side entry is written, and the tails of one bus move in entry order.

Two read channels of 72 bits read the pairs. Each is a 32:1 choice of pair followed by a
SECDED decoder and an 8-byte CRC32C of the SQE for the signature. The read port of every
bank chooses between the two channels with the same rule as the writes (channel 0 first,
channel 1 first after a wait when both name one bank). A scheduler picks entries round robin over the queues
whose consumer is enabled, skipping the pair of the previous pick while another pair has
work, and either channel takes the next pick. Entries are handed to the consumer in pick
order, which keeps the ring order of each queue. A host read of the SQE window takes one
slot of channel 1 ahead of its entry, and a host read of the side window takes a slot of
the side table's read port. A host read of an entry that a bus is still posting waits
until the post is done.

Each bank's ports are registered twice, once with the bus or channel choice and once beside
its block RAMs, because a single bus net across all 64 RAMs took 14 ns. A bank's order of
pairs puts neighbouring pairs, which the scheduler and the lanes tend to visit together, in
different banks. A block RAM that is not read returns zero (its output reset), so a bank's
output is the OR of its four pairs, and a channel's 32:1 choice is one copy of each bank's
output, held at zero unless the channel read that bank (a flop with a synchronous reset),
followed by a two-level OR. The bus and channel choice per pair that this replaced sent
every bus word and every RAM output across the die once per pair, and its wires were about
a fifth of the image's wire length.

Pointer copies
~~~~~~~~~~~~~~

Every queue's fetch pointer, tail and consumer enable are held in flops, because the
scheduler's work vector needs all 64 at once. Each is also written, through the same
port and in the same cycle, into a 64-word distributed RAM (flops in the ASIC, not a
macro), and one queue's fields are read from these copies rather than chosen from 64 sets
of flops. Nothing in the ring manager needs every head at once, so the head is held only
in its RAM. The binding of a queue (bound, port, connection) has
no flops in the ring manager at all. The register block sends it through a write port
(``bind_we``, ``bind_queue``, ``bind_bound``, ``bind_lane``, ``bind_conn``) into one more
copy, in the cycle that its own ``queue_bound`` changes, and a CLOSE sends the last port
and connection again with bound cleared. The tail RAM holds the whole count. Its top bit
toggles at entry 31, so the tail port reads it back from a one-bit copy of its own instead
of from the tail flops.

Every tail write also leaves the ring manager registered on a tail stream
(``tail_copy_we``, ``tail_copy_queue``, ``tail_copy_value``), from which the register
block keeps a 64-word copy of its own for the tail that an OPEN sends to the lane. Every
head write leaves it on a head stream (``head_copy_we``, ``head_copy_queue``,
``head_copy_value``) to all four lanes. The head port takes the consumer's frees and the
host's ``HEAD`` writes, one a cycle, so the stream carries one word a cycle at most. The
copies of all units are cleared in the 64 cycles after reset. Nothing writes them then:
no queue has entries, lookups wait, and an OPEN waits for the register block's clear
before it reads its configuration, so no queue is bound before all are done.

The head stream replaces a vector of all 64 heads (384 nets), which ran from the ring
manager's flops to all four lanes and needed a 64:1 choice of 6 bits in each lane.

The top-level testbench checks the copies in every run of both views (``reset_checks``):

* When an OPEN takes its tail from the register block's copy, the copy equals the ring
  manager's tail of the queue, so it is never behind. The queue is unbound then, and no
  tail write of it is in flight.
* Every head written in the ring manager in cycle c is written into each lane's copy in
  c + 2, in order and unchanged, so a lane reads it in c + 3 and no word is lost.
* Each lane sees ``stg_far_reset`` exactly one cycle after the staging port and the ring
  manager, and no abort reaches a lane before that cycle. A post under way when the lane
  sees the rise runs to its last word, and no capsule that waited in the post FIFO then is
  posted afterwards.

Each check fails on a planted fault of its own (``tb/plant_checks.sh``, run in CI). The
post under way completes although its slot data was written before refresh stopped. Its
tail write comes at or after the rise, so the entry lies beyond the lost mark and is
consumed with a CRC compare, which may count on 130. No case yet has a post under way at
a rise.

The status lookup reads head, fetch, tail, enable, binding and the lost-mark state of one
queue in the cycle in which it is granted and registers them once, which keeps its
latency (the register slave's fields three cycles after it names the queue, the
consumer's mark in the cycle after its lookup). The consumer names the queue it frees one
hot, and the lookup encodes it. The lost and taken bits are the only fields chosen from
64 flops.

Rates, in core cycles at 50 MHz:

* Four ports of back-to-back 72-byte capsules carry
  4 × 125 MB/s × 1,460/1,538 / 72 = 6.6 M entries/s.
* One bus writes 50 M words/s, that is 6.25 M entries/s, so the two buses take
  12.5 M entries/s, 1.9 times that. A lane alone needs 1.65 M entries/s.
* One queue takes at most one entry per 8 cycles (6.25 M entries/s), more than the one
  port that feeds it can produce.
* The two channels read 2 × 6.25 = 12.5 M entries/s against the 6.6 M that the consumer
  must keep up with. The scheduler picks at most one entry per 4 cycles (12.5 M/s), which
  matches the two channels.

The unit testbench measures 11.0 M entries/s posted by four lanes and consumed meanwhile,
11.1 M entries/s drained from 64 full rings and 5.6 M entries/s drained from one queue,
whose entries all fall on one pair.

Head copies in the lanes
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane takes the head stream into flops of its own, placed with the lane, and from
there writes a 64 × 6 distributed RAM (flops in the ASIC). The full check at a capsule
header reads the word of the connection's queue and registers
``(reserve − head) mod 64 ≥ 32``. A head written in the ring manager in cycle c is on the
stream in c + 1, in the lane's flops in c + 2, readable from the copy in c + 3, and the
full check acts on it in c + 4. The ring manager's own lookups see it in c + 1, so the
lanes work on a head that is three cycles old, two more than with the vector.

A late head cannot let a lane post into a full ring:

* Between core resets a head only moves forward. A free adds one, and a ``HEAD`` write
  is accepted only for a value between the old head and the tail. OPEN, CLOSE and the
  binding of a queue to another connection or port never write it.
* Every lane receives every head write, whatever the binding, so a queue that is
  reopened on another port finds its head already in that lane's copy. The copy is the
  head sequence delayed by a fixed number of cycles, with no word lost or reordered.
* A late head h' is therefore at or behind the true head h, and reserve − h' ≥ reserve −
  h. The lane sees a queue at least as full as it is, and at worst waits at a capsule
  header for a few cycles longer. It reserves only while reserve − h' < 32, so after the
  reservation reserve ≤ h' + 32 ≤ h + 32, and the ring never holds more than 32 entries.
* The difference never wraps. The reserve pointer is never behind the tail, nor the tail
  behind any head. Since the lane's last reservation the reserve pointer has stayed
  within 32 of the head that the copy showed then, and the copy has only moved forward.
  The tail that an OPEN carries stopped moving when the queue's previous connection was
  closed, long before the lane applies the OPEN. So reserve − h' lies between 0 and 32,
  and the 6-bit difference reaches 32 exactly when the lane must wait.

After a core reset the ring manager's heads are zero and every lane clears its copy in the
same 64 cycles. The full check reads the copy in every cycle, also during the clear, when
a word can still hold a head from before the reset (or, in the ASIC, an unknown value).
The check therefore reads full while the clear runs. No lane reaches a capsule header then
in any case, because no connection is open before the register block's own clear, which
starts in the same cycle, is over. A reset of the SDRAM domain or of a receive domain does
not touch the heads or the copies.

The ring unit testbench keeps a copy from the stream, as a lane does, and its lane drivers
wait on it. It compares the copy with every queue's ``HEAD`` register after the consumer
run and at the end, and a simulation assertion compares each stream word with the ring
manager's head. The lane core testbench drives the stream from its ring model, one word a
cycle, and flags any entry posted into a full ring. In its full case the lane fills a
queue whose head is held, twice. Its cases open a connection before the lane's clear is
over, so the first capsule header waits for the end of the clear (one count on 30).

Ring consumer
-------------

The consumer is enabled per queue. It takes entries from the read channels in pick order,
with each entry's SQE CRC and side entry, reads the staged data through requester 4
(128-bit words), recomputes the CRC32C 16 bytes a cycle and counts a mismatch with
``dcrc`` (130). It folds each entry into the queue's signature (see the interface note) and
frees it, moving the head, only after all of its reads have returned. It keeps up to 8
staging reads in flight and works on entries of several queues at once, and entries of one
queue are folded and freed in ring order.

Posted entries with lost data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Refresh stops while the SDRAM domain is in reset, so the slot data of entries that are
posted and not yet freed does not survive it. Their SQE and side entry are on chip and
stay intact. When ``stg_far_reset`` rises, the ring manager records a lost mark per queue,
``lost_mark[q] = tail[q]``, and every entry from the head up to the lost mark has lost its
data. An entry whose consumer read returns with an abort has lost its data as well. The
host sees the state in the entry's side word (+4, bit 10). The consumer still consumes a
lost entry. It waits for every read word of the entry, aborted or not, then frees it
without comparing the data CRC (no count on 130), counts it on 133, and folds it into the
signature as usual from its SQE, ``dlen`` and ``dcrc``. The host frees lost entries with
``HEAD`` as any others. The reference model predicts which entries are lost only for a
reset made while no staging request is outstanding and the consumer is stopped.

The ring manager keeps a mark and a set bit per queue rather than a bit per entry. The
mark is looked up when an entry is freed, and the set bit is cleared when that free or a
``HEAD`` write brings the head to the mark or past it. On a queue that was empty at the
rise, the set bit stays until its next free or ``HEAD`` write, which no register shows. A
later rise sets a new mark at the tail of that moment. The side
bit reads 1 for an entry whose distance from the head is below the mark's distance. The
consumer decides at the free, from its own abort flag and from the mark of the queue,
whose head the entry then is, so an entry whose reads were issued before the reset and
returned without an abort still counts as lost. An entry without data in the lost range
counts on 133 as well. An aborted read does not change the side bit. In the engine every
abort comes with a far-side reset, whose mark already covers the entry being read.

The mark is taken lazily. A rise clears a taken bit per queue, and the queue's first tail
write after the rise stores the old tail in a 64-word mark RAM and sets the bit. Until
then the tail has not moved and is itself the mark, so a lookup returns the mark RAM's
word when the bit is set and the tail otherwise. The cases where the rise meets other
events in one cycle are kept as follows:

* A tail write in the rise cycle stores its old tail whatever the taken bit held, since
  that bit belongs to the earlier rise. The entry being written is not lost.
* A lookup granted in the rise cycle (a register read or the consumer's free) returns
  the state from before the rise. The free that follows it does not clear the new set
  bit.
* A second rise with no tail write in between leaves the taken bit clear, so the mark is
  the tail again. A single generation bit per queue, toggled at each rise, would get
  this case wrong after two rises and is not used.

The ring unit testbench forces each of these cases, and a rise in the cycle in which a
side read takes its lookup, and a simulation assertion compares every mark that a lookup
returns with the tail recorded at the rise.

Host link
---------

The USB bridge front end (``usb_clk``) moves bytes between the 245-style synchronous FIFO
and two 16-byte dual-clock FIFOs. The command parser in the core domain masters the register
bus. It is reset by both the core and the USB domain resets, and after either it waits for
a command byte. The register
block decodes the regions, and holds the connection fields, the commands, the counters and
the host staging requester. Counters are kept in one block RAM and updated by a sweep from
small per-event counts, so a read can lag by one sweep.

The MDIO master in the system registers sends one IEEE 802.3 clause 22 frame at a time to
the four PHYs, with MDC at a twelfth of the housekeeping clock (2.083 MHz). Its main use is
the bring-up write that turns on each PHY's receive clock delay, which the RGMII receive
timing needs. The interface note gives the registers, the frame timing and the bring-up
sequence.

Trace unit
----------

The trace unit (``trace_unit``) sits in the core domain. Every cycle each probe group is
loaded into its own bank of 360 flops, which is held at zero unless the group is chosen
(a synchronous reset), and the four banks are ORed into the sample. The engine therefore
drives flop inputs only, and the choice costs one LUT4 a bit against three for a 4:1
multiplexer. The sample is registered once more and written at the write pointer into ten
RAMs of 1,024 × 36 bits (``sram_dp``, two DP16KD each, 20 in all). The trigger field is
taken from the same ORed sample and registered beside it, so a sample is written and
judged in the same cycle and the post-trigger count is exact.

The trigger field starts at a byte offset. Any field of up to 57 bits lies inside some
byte-aligned 64-bit window, so only fields of 58 to 64 bits must start on a byte in the
probe group, and the groups below place them so. The shifter takes the coarse steps
first, which makes each later stage narrower, and needs 840 two-input multiplexers. A bit
offset would add three stages and about 240 multiplexers and reach no field that the
byte offset misses. The comparison is ((field XOR value) AND mask) = 0, and the unit counts
matches against a 16-bit occurrence number.

The host reads word w of sample s at 4 × (12s + w), so one BURST of 12,288 words returns
the whole buffer. The unit splits the word address into sample and word with a division
by 3 of its upper 12 bits, in two register stages, and reads the RAMs only while no
capture runs, so a read never meets a write to the same address.

The unit's only outputs are its register bus answer. It shares no RAM, FIFO, staging
requester or wait state with the engine, and the engine has no clear-on-read register, so
arming, capturing and reading the trace cannot change an engine cycle.

Probe groups
~~~~~~~~~~~~

Group 0 holds 88 bits for each lane k from bit 88k, and groups 1 and 2 repeat a block in
the same way. Every field of more than 57 bits starts on a byte.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Group
     - Bits
     - Contents
   * - 0
     - 88k to 88k + 87
     - [31:0] descriptor sequence number, [42:32] length, [48:43] connection, [51:49] FIN,
       RST, PSH, [53:52] descriptor valid and ready, [56:54] payload valid, ready and
       last, [59:57] MAC stream valid, ready and last, [63:60] staging request valid and
       ready and response valid and ready, [66:64] post valid, ready and last, [68:67]
       connection command valid and ready, [69] link up, [87:70] zero
   * - 0
     - 352 to 359
     - [0] ``stg_far_reset``, [4:1] receive clock present
   * - 1
     - 88k to 88k + 87
     - [63:0] ``post_data``, [69:64] queue, [74:70] entry, [80:75] connection, [81]
       header digest, [82] data digest, [85:83] post valid, ready and last
   * - 1
     - 352 to 359
     - ring manager events 0 to 7
   * - 2
     - 56r to 56r + 55, requester r
     - [24:0] address, [29:25] words minus one, [33:30] tag, [34] write, [36:35] request
       valid and ready, [38:37] write data valid and ready, [40:39] response valid and
       ready, [42:41] response kind, [46:43] response tag, [47] last, [48] abort
   * - 2
     - 336 to 359
     - [15:0] staging events, [16] ``stg_far_reset``, [19:17] SDRAM channel initialized
   * - 3
     - 0 to 359
     - [23:0] register bus address, [63:32] write data, [95:64] read data, [96] request,
       [97] write, [98] ack, [99] time-out, [105:100] slave requests, [111:106] slave
       acks (bit 0 system, 1 connections, 2 counters, 3 ring, 4 staging, 5 trace),
       [165:112] connection command, [169:166] command valid, [173:170] command
       ready, [177:174] table write, [183:178] table connection, [184] table valid,
       [319:192] lane events, [335:320] ring events, [351:336] system events

Size and timing
~~~~~~~~~~~~~~~

Out of context (``make -C rtl/trace pnr SEED=n``, yosys ``synth_ecp5 -nowidelut``, nextpnr at
67 MHz on the 85k part, grade 8):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - LUT4, CCU2C
     - 1,765, 31
   * - Flip-flops
     - 2,169, of which 1,440 hold the four probe groups
   * - DP16KD
     - 20
   * - Fmax, seeds 1, 2 and 3
     - 103.3, 108.0 and 106.9 MHz (target 67 MHz)

The critical path runs from a DP16KD output through the 12-to-1 word multiplexer to
``rb_rdata``. In the routed image the core clock meets 50 MHz with the trace unit in it
(run record Full image, first place and route).

Next release
~~~~~~~~~~~~

The next release adds a second trigger set and a 36-bit cycle timestamp per sample, within
a tenth of the unit (350 LUTs and 2 block RAMs). The second set compares the same 64-bit
field with its own value, mask and occurrence count. A trial synthesis of it, not kept in the
project, cost 120 LUT4 and 16 CCU2C, plus 143 LUT4 when its five registers can be read back,
which leaves little of the budget for the timestamp counter and its read path. The timestamps
fill two more DP16KD (1,024 × 36 bits) and are read in a window of their own, two words a
sample at 0x08_2000 + 8s, which the register map leaves free.

Link speeds
-----------

Each port runs at the speed that its PHY reports, which the MAC follows as the
Reduced Gigabit Media Independent Interface (RGMII) specification, version 2.0,
describes it (its sections on 10/100 functionality and on in-band status):

* RXC runs at 125, 25 or 2.5 MHz. At 1000 Mb/s RXD carries bits 3:0 of a byte at the
  rising edge and bits 7:4 at the falling edge. At 100 and 10 Mb/s each clock carries one
  nibble, low nibble first, and the PHY may repeat it at the falling edge, so
  ``mac_rgmii_rx`` takes the rising-edge nibble only and pairs nibbles from the SFD's
  second nibble (D) on.
* RX_CTL carries RX_DV at the rising edge and RX_DV xor RX_ER at the falling edge at
  every speed.
* With RX_CTL low at both edges, RXD carries the in-band status: RXD[0] link up, RXD[2:1]
  the RXC speed (00 2.5 MHz, 01 25 MHz, 10 125 MHz, 11 reserved) and RXD[3] full duplex.
  The MAC takes the speed only while the link bit is set and never from the reserved code,
  and it ignores the duplex bit, since the engine only receives.
* RXC may be stretched when the PHY moves from its free-running clock to the recovered one
  and when its speed changes, but it must not glitch. The clock monitor allows any phase
  up to its 10 µs limit.
* TXC runs at the same speed as RXC, and the MAC holds it low until it runs at the speed
  of the PHY.

The receive path already met these rules. The transmit clock did not, because one
125 MHz clock was forwarded on every ``rgmii_txc``. Each port now has its own pattern
generator (``mac_tx_clock``) in the ``tx_clk`` domain, which drives the port's TXC ODDRX1F:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Speed
     - TXC
     - ``tx_clk`` cycles a period
     - High for
   * - 1000 Mb/s
     - 125 MHz
     - 1
     - the first half cycle
   * - 100 Mb/s
     - 25 MHz
     - 5
     - 2.5 cycles (20 ns)
   * - 10 Mb/s
     - 2.5 MHz
     - 50
     - 25 cycles (200 ns)

The link bit and speed reach ``tx_clk`` through a two-flop synchronizer from the core
domain's copy in ``STATUS``. Both speed bits can change in one cycle (1000 to 100 Mb/s is
10 to 01), so the core side and the transmit side each take a new value only when two
successive synchronized samples agree. The generator takes a new speed only at the end of
a period, where TXC is low, so every phase is a whole phase of the old or the new speed.
While the link is down TXC stays low. From the first status byte that shows a new speed,
TXC follows within two receive clocks of capture and status register, three core cycles,
three ``tx_clk`` cycles and the rest of the current period, under 2 µs at 10 Mb/s and under
0.3 µs at the other speeds. A reset of the transmit domain stops TXC low at once. It can
cut a high phase short, which the PHY sees as a runt clock pulse, and since nothing is
sent that pulse is harmless.

The frame FIFO makes a committed frame visible to steering one word per receive clock,
because its published pointer is Gray-coded and moves one step a clock. A frame of
1,518 bytes therefore reaches steering up to 1.5, 7.6 or 76 µs after its last byte at
1000, 100 or 10 Mb/s. Publishing stops with the receive clock, so a frame that ends within
that time before a clock loss never reaches the lane before the loss. The flush delivers
it whole if its first words were published, and its segment then finds its connection
failed. Throughput is not affected, because a word takes 8 or 16 receive clocks to
arrive.

Clock loss
----------

Each port has a clock monitor (``clock_monitor``). ``rx_clk`` is divided by 16 in its own
domain, the divider's top bit is synchronized into the core domain, and the clock is
declared lost after 500 core cycles (10 µs) without a toggle. The divider and its
synchronizer are reset only at power-on, never by the loss they detect, so they see the
clock return. The monitor starts in the lost state, so every port waits for its clock
after power-on, and that first wait is not counted. Its present bit is ``STATUS[4 + k]``.
On loss:

* the port's receive domain is held in reset, which needs no clock, and its frame FIFO
  stops its write side (see the frame FIFO below);
* the lane sees the receive-domain reset through a two-flop synchronizer as
  ``port_down``, and in the cycle in which it rises, sets the sticky failed bit of every
  open connection of the port and discards every capsule in its post FIFO;
* the failures and the discarded capsules that held a reservation are counted (29, 31),
  the current segment and any wait at a full queue end as for any failed connection,
  and the outstanding staging responses are collected and ignored;
* the loss is counted (176 + k);
* the other lanes, the ring manager and the staging port carry on untouched.

When toggles have been seen for 5,000 core cycles (100 µs) without a gap of 10 µs, the
receive domain is released, and the port takes the next frame that starts after the
release. Its failed connections stay failed until the host opens them again. A host hold
of the receive domain (``RESET_CTRL[k]``) takes the same path through ``port_down`` but
is not counted as a loss.

Frame FIFO reset
~~~~~~~~~~~~~~~~

The frame FIFO between the MAC and steering does not simply empty both sides on a reset,
because a frame that steering has begun to take must not reach it cut short:

* a reset of either side stops the write side at once, and a frame being written is lost;
* when the write side is reset, the read side finishes the frame it has begun to present
  (every word of it is committed), then clears its pointers;
* a reset of the read side (the core domain) clears it at once, together with steering
  behind it;
* the write side is released only when both resets have ended and the read side is
  clear, so no new frame starts while either side is in reset, and frames that arrive
  before then are lost.

Reset of one domain
-------------------

Every domain has its own reset, asserted asynchronously and released in its own clock.
A dual-clock FIFO shows empty and full on both sides while either side is in reset, once
each side has learned of it. A side learns of its own reset at once and of the other
side's through synchronizers, within the bound that the interface note gives under Resets
against traffic and accesses. The frame FIFO is the one exception, and finishes the frame
its read side has begun (see Frame FIFO reset). The
outcome seen at the pins and registers is listed in the interface note. Inside:

* **Receive domain k.** As for clock loss. The MAC restarts from idle and waits for a
  preamble once the frame FIFO has released its write side.
* **Transmit domain.** The idle transmit logic stops and the forwarded clocks stop low.
  Nothing in the engine uses it.
* **Core domain.** Every unit of the engine, the register block and the parser are reset.
  Connections are closed, tables invalid, rings empty and unbound, counters cleared and
  ``RESET_CTRL`` cleared, which releases any held domain. The receive and SDRAM domains
  keep running, but their FIFOs to the core are held empty, so frames are dropped at the
  MAC and SDRAM requests in flight are dropped on the SDRAM side. A management frame in
  progress stops, and the PHYs are held in reset with the core domain, so they lose their
  receive delay until the host writes it again.
* **SDRAM domain.** The controllers stop, refresh stops, and every outstanding request
  completes with abort. In the cycle after ``stg_far_reset`` rises, each lane fails
  every open connection whose staged bit is set, including the connection of the item in
  its stages, and discards all their unposted capsules. Other connections go on, and
  their lanes wait while ``req_ready`` is low. The ring manager sets the lost mark of every
  queue, so the posted entries keep their SQE and side entry but are consumed as entries
  with lost data. On release the controllers run the SDRAM initialization again (100 µs,
  precharge all, two refreshes, mode register) and train the read capture (SDRAM read
  capture), and ``stg_far_reset`` falls when all three channels are ready. It stays high
  if a training fails.
* **USB domain.** The bridge front end stops and its FIFOs are emptied. The parser is
  reset with it, and a reply not yet sent is lost.

Sizes and margins
-----------------

Lane rate and cycles per frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane moves 8 bytes × 50 MHz = 400 MB/s, 3.2 times the 125 MB/s of a gigabit port. A
minimum frame takes 84 byte times (64 bytes, preamble 8, gap 12) = 672 ns = 33.6 core
cycles. Each stage must finish a minimum frame in 33 cycles. The measured figures come
from the unit testbenches with back-to-back minimum frames or segments.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Stage
     - Derived
     - Measured
     - Derivation
   * - MAC FIFO read
     - 8
     - 
     - 60 bytes without FCS in 8 words
   * - Steering
     - 20
     - 20.0
     - decision stage: the 18-cycle table search with the checksum folds beside it,
       20 cycles in all. Parse (11) and output overlap with the next frame.
   * - Stages 3 and 4
     -
     - 17 to 19.8
     - context read of seven words with the islands compared as they arrive, decision,
       position decode, the payload word and the wait for its CRC, write-back of three
       words
   * - Post
     - 8 beats (16 ring cycles)
     - 
     - only frames that complete a capsule post

The steering figure is from its unit testbench (300 frames of 6 payload bytes, output
always ready). The stage 3 and 4 figure is from the lane core testbench: 17 cycles at best and 19.0 on
average in the ``minimum`` case, 18 and 19.8 in ``minimum_mixed``, where four connections
take turns.
The MAC and steering together take 20,000 minimum frames and 400 full frames at line
rate, with the receive clock 100 ppm fast and the core clock 100 ppm slow, without a
drop (run record Out-of-context runs of the lane front end). A line-rate run of the
whole lane (``min_capsules``) has not been run.

A full segment of 1,460 bytes takes 1,538 byte times (615 core cycles) on the wire and
about 183 + 12 = 195 cycles in the lane.

Replay backlog and live frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine sends no acknowledgments, so a frame that the MAC FIFO drops is never sent
again and its connection stalls for good. Replay must therefore never hold live frames for
longer than the MAC frame FIFO and the steering buffer can absorb. The two hold 1,024
words each. A full frame fills 190 words (1,514 bytes without FCS) and takes 12.3 µs on
the wire, so together they cover about ten full frames, or 130 µs of line time.

The largest backlog comes from one segment that fills the hole below four islands reaching
the window limit. The islands lie at most 65,536 bytes above ``rcv_edge``, so a filling
segment of L bytes leaves 65,536 − L bytes to replay, 64,076 for a full segment. In-order
segments that arrive while it replays are stored behind it, and the window-space wait
keeps every stored byte within 131,072 bytes of ``rcv_nxt``.

A replay chunk of 512 bytes is one stage item. It holds the stage through its context
read, its window reads and their latency, 65 words in stage 4 and the write-back. In
``replay_linerate`` on the FPGA view, with four lanes replaying and the consumer reading,
a chunk took 276 cycles on average in the lane of commit b0116b3, which replayed alone,
and 307 cycles between live segments at commit 831b01d, that is 93 MB/s and 83 MB/s (run
record Replay against live traffic at line rate).

* Draining first, a backlog of 64,076 bytes takes 126 chunks, 34,800 cycles or 700 µs, and
  the lane takes no live frame meanwhile. At line rate 57 full frames arrive against the
  ten that fit, and the FPGA view dropped 50 to 52 frames a port. Even at the lane's
  400 MB/s the drain would take 164 µs. Deeper FIFOs do not help, because connections can
  fill their holes one after another and the lane drains each in turn (64 connections of
  64 KB make 4 MB).
* Live segments therefore go ahead of replay. A live frame waits for at most the one chunk
  that holds the stage, measured at 426 cycles (8.5 µs, about 1,070 bytes of line time),
  and the MAC FIFO never held more than one full frame (190 words) in ``replay_linerate``.
* Replay must still outrun the connection's own in-order bytes, since they are stored
  behind its backlog. With three other connections on the port the backlog peaked at
  73,868 bytes and drained. A connection that fills its port alone brings 119 MB/s of
  payload, and its full segments leave the lane about 420 of every 615 cycles, so replay
  moves about 0.68 × 83 = 57 MB/s. The backlog reaches the window limit within about a
  millisecond. Each segment then waits for window space while about three chunks are
  replayed, the port is paced at about 70 MB/s, and frames are dropped (``replay_alone``,
  a known miss). Closing this needs more replay bytes per read latency, that is more than
  one chunk in flight, or longer chunks with a post FIFO that holds every capsule that can
  complete inside one.

Entry rates
~~~~~~~~~~~

One port of back-to-back 76-byte capsules in 1,460-byte segments carries
125 MB/s × 1,460/1,538 / 76 = 1.56 M entries/s. A queue RAM takes one entry per 16
cycles, 50 MHz / 16 = 3.125 M entries/s, twice the rate of the one port that can feed it.
Four ports give 6.25 M entries/s in all. Each ring read channel also reads an entry in 16
cycles (3.125 M entries/s), so the four channels give the consumer 12.5 M entries/s,
twice the four ports' rate, and each channel is twice its own lane's rate.

Consumer data rate
~~~~~~~~~~~~~~~~~~

Four ports of 8 KB write capsules carry 4 × 125 × 1,460/1,538 × 8,192/8,272 = 470 MB/s
of in-capsule data. The consumer's 128-bit path and 16-byte CRC32C take 16 × 50 MHz =
800 MB/s, 1.7 times that. With 8 reads of 256 bytes in flight (2 KB) the consumer keeps
800 MB/s up to a read latency of 2,048 / 800 MB/s = 2.6 µs, and 470 MB/s up to 4.4 µs. The
worst latency we expect under load is about 2 µs.

SDRAM efficiency and load
~~~~~~~~~~~~~~~~~~~~~~~~~

Three channels of 4 bytes at 142.857 MHz give 1,714 MB/s peak. Every access is a burst of 8.
With the assumed part timings (CL 3, tRCD 3, tRP 3, tWR 2, tRC 9 cycles, tRFC 60 ns) a
change of direction costs about 2.5 cycles, and a refresh costs about 17 cycles. The
controller refreshes every 1,000 cycles (7.0 µs, inside the 7.8 µs of 8,192 refreshes in
64 ms), which takes 1.7 %.

We derive the efficiency for two policies:

* **Close-page**, every burst with its own activate and auto-precharge, the bank taken from
  the low block bits. A burst holds the data bus for 8 cycles and its bank for about 15, so
  a burst to the same bank as the one before waits about 7 cycles. With no reordering a
  quarter of the bursts clash, and half change direction, since writes and reads are about
  equal: 8 / (8 + 0.25 × 7 + 0.5 × 2.5) × 0.983 = 71.5 %.
* **Open-row**, as the controller is written, with the bank map above. A lane or consumer
  request of 256 bytes puts about three bursts on each channel. The first usually finds
  its bank open on another row (precharge and activate, 6 cycles), and the others hit.
  Half of the requests change direction: 24 / (24 + 6 + 1.25) × 0.983 = 75.5 %.

With the controller's bank map, close-page operation would send all the bursts of a stream
to one bank (about 15 cycles for 8 of data, 53 %), so the open-row policy is needed there.
A channel takes its next op while the current one waits for its burst, and gives the next
op's precharge and activate during that burst whenever the two use different banks. Only a
miss on the bank of the op under way then costs data cycles. On the staging unit
testbench's mix (256-byte lane writes and consumer reads, short window writes, single host
words) the saturated channels reach 72 %, and the consumer gets 480 MB/s beside four lanes
at 125 MB/s. Small requests (capsules with a few bytes of data) fall towards the close-page
figure. We budget on 71.5 %, or 1,225 MB/s, just above the requirement's 70 %.

The in-order load is 470 MB/s of slot writes plus the same read by the consumer, 940 MB/s.
The 285 MB/s that remain pay for reassembly, which writes and reads every out-of-order
byte once. Four ports carry 475 MB/s of TCP payload, so 285 / (2 × 475) = 30 % of the
bytes can arrive out of order at full load (20 % at the requirement's 70 % and 1,000 MB/s).

Staging capacity: 2,048 slots × 8 KB = 16 MB, plus 64 windows × 128 KB = 8 MB. With block b
stored at in-channel address b, each 64 MB part spans the first 24 MB of its addresses and
holds data in a third of them (8 MB).

FIFO depths
~~~~~~~~~~~

Each depth is set by the longest stall behind it. Where a block RAM gives more than that
for free, the block RAM sets the depth.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - FIFO
     - Depth
     - Stall behind it
   * - MAC frame FIFO, per port
     - 1,024 × 72 (8 KB)
     - Stages 3 and 4 stall for one replay chunk (under 9 µs on the FPGA view), the window
       memory limit (a few chunks a segment) and SDRAM contention (under 2 µs). At
       125 MB/s, 8 KB covers 65 µs. A backlog is never drained in one go (see Replay
       backlog and live frames).
       Longer stalls (queue full with the consumer off, SDRAM initialization of 100 µs)
       drop whole frames, counted (3).
   * - Steering store-and-forward buffer
     - 1,024 × 72 (8 KB)
     - Holds a frame of up to 1,522 bytes while its checksums are computed, plus the next
       one. The 20-cycle decision hides behind the 33-cycle minimum frame.
   * - Lane write data, per lane
     - 512 × 72 (4 KB)
     - SDRAM refresh (17 cycles) plus a burst from each other requester ahead on the
       channel (5 × 11 cycles), about 0.5 µs, or 200 bytes at 400 MB/s.
   * - Lane response, per lane
     - 512 × 72
     - Holds every read word the lane may have outstanding (16 requests of 32 words), so
       the SDRAM side never waits on it.
   * - Consumer response
     - 512 × 144
     - 8 requests of 16 words = 128 words outstanding at most.
   * - Post FIFO, per lane
     - 8 capsules
     - Write acknowledgment latency (under 2 µs) against capsules with data arriving at
       most one per 0.74 µs (88 stream bytes with 8 data bytes and both digests, at
       118.7 MB/s of payload): 3 in flight.
   * - Bridge FIFOs
     - 16 bytes each
     - The front end stops reading with 6 places left, covering the bytes still in its
       pad registers.

Clock-loss timing
~~~~~~~~~~~~~~~~~

At 10 Mb/s, ``rx_clk`` is 2.5 MHz and the divider's top bit toggles every 8 periods,
3.2 µs, so the 10 µs limit has a margin of three. The last edge can follow the last
toggle by up to 7 periods (2.8 µs), and loss is declared 500 core cycles after the last
toggle plus three cycles of synchronizer and register, so between 7.2 µs and 10.1 µs
after the last edge. The receive-domain reset reaches the lane two core cycles later,
and the failed bits are set in the next cycle. The outstanding staging responses then
take under 5 µs even across an SDRAM refresh. The port is flushed and its connections
failed within 16 µs, against the specification's 100 µs. Resumption follows 100 µs after
the first toggle of a returning clock.

The testbench's loss monitor measures these times on the design in every scenario that
stops a clock (see the top-level testbench note). The figures below come from the CI runs
at commit 45d4e46, in µs from the last receive edge, on the FPGA view and on the ASIC view
at staging latencies 2 and 40:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Scenario
     - Port
     - Connections failed
     - Lane flushed
   * - clock_loss
     - 1, 1000 Mb/s
     - 10.14, 10.10, 10.10
     - 10.14, 10.10, 10.10
   * - clock_loss_speeds
     - 1, 100 Mb/s
     - 10.10, 10.02, 10.02
     - 10.10, 10.02, 10.02
   * - clock_loss_speeds
     - 2, 10 Mb/s
     - 8.34, 9.16, 9.16
     - 8.34, 9.16, 9.16
   * - clock_loss_return
     - 0, 1000 Mb/s
     - 10.10, 10.11, 10.11
     - 10.10, 10.11, 10.11
   * - clock_loss_replay
     - 3, 1000 Mb/s
     - 10.13, 10.11, 10.11
     - 11.19, 12.01, 11.81

The lane is flushed in the cycle in which its connections fail unless staging requests
are outstanding, as in clock_loss_replay, where the replay's window reads return first.
Every figure lies within the derivation above and far inside the specification's 100 µs.

SDRAM read capture
~~~~~~~~~~~~~~~~~~

The read capture of each channel is trained after every initialization, and a channel
counts as initialized (``STATUS[8 + c]``) only once its training has passed. The clock and
reset plan (SDRAM read-capture training) derives the range, the windows, the coverage and
the turnaround. A stepper, reset only at power-on, owns the PLL's phase inputs and counts
the step of each forwarded clock. A trainer in the SDRAM domain runs the sequence, and each
controller runs its own trials.

Every channel has its own forwarded clock, swept from step 8 (1.75 ns after
``sdram_clk``) to step 27 (5.91 ns) in steps of 0.219 ns. The DQ pins are captured on
both edges, so each trial is compared at capture latencies of 3.5, 4, 4.5 and 5 cycles.
After every release of the SDRAM-domain reset:

#. The stepper moves every clock forward to step 18, the static phase, one step of one
   clock at a time. The controllers leave their 100 µs power-up wait only after that, and
   precharge, refresh and load the mode register at step 18.
#. The stepper moves every clock forward to step 8.
#. At each step from 8 to 27 the trainer waits 16 cycles and starts a trial on all three
   channels: PRECHARGE ALL and a REFRESH, so that refresh goes on through the training,
   then ACTIVE of bank 0 row 8191, a WRITE of eight words at column 0, a READ of the same
   burst and a PRECHARGE, each after the SDRAM's own minimum time. The read burst is
   compared at the four latencies at once, and the channel keeps a pass bit per latency
   and step (four maps of 20 bits). When all three channels have reported, the stepper
   moves each clock on by one step.
#. Each channel takes the longest run of passing steps in any map. A tie goes to the
   lower latency, then to the earlier run. The channel's step is the middle of the run
   (the lower middle of an even run), and it must have at least two passing steps on
   either side (a run of five).
#. The stepper moves each clock forward to its channel's step, or to step 18 if the
   channel failed, and the trainer waits 16 cycles.
#. Each passing channel makes a confirming trial at its step and latency: PRECHARGE ALL
   and a REFRESH, a WRITE of burst A, its READ, a WRITE of burst B at the shortest
   read-to-write spacing of that latency and its READ. Both must compare.
#. The trainer moves each clock again, to step 18 for a channel whose confirming trial
   failed.
#. A channel that passed raises its initialized bit, refreshes at once and then every
   1,000 cycles, and takes ops. A failed channel only refreshes.

Word i of the burst at step k is P[i] xor (k repeated in every byte), with
P = 0xA55AC33C, 0x5AA53CC3, 0x0FF09669, 0xF00F6996, 0x33CCF00F, 0xCC330FF0, 0x6996A55A,
0x96695AA5. Every bit toggles between words 0 and 1, 2 and 3 and so on, and every word
differs from the others, so a capture a half cycle early or late fails. The step number
makes a trial fail whose write was lost, since the word left from the trial before
differs. Burst A of the confirming trial is that of the trained step and burst B has its
step byte inverted (P[i] xor (k xor 0xFF) in every byte).

Row 8191 of bank 0 lies above the 24 MB of the staging map (in-channel block addresses
below 786,432, rows below 3,072), so training and the periodic check never touch staged
data.

**Periodic check.** After every 16th refresh (every 112 µs) a trained channel activates
row 8191, reads burst B and compares it at its latency. A mismatch counts on counter
170 + c and changes nothing else. It costs about 20 cycles in 16,000 (0.13 %). It shows a
capture that has already failed, not a margin that is shrinking, so the window rule's
margin is what guards against drift.

**Read to write.** A WRITE follows a READ by at least 12 cycles on a channel trained at a
latency up to 4.5, as before, and by 13 on a channel trained at 5. On such a channel each
change from read to write costs one cycle more, which takes its open-row efficiency from
75.5 % to about 74.3 % and the close-page figure we budget on from 71.5 % to 68.4 %, below
the requirement's 70 %. Only a board whose round trip needs latency 5 pays it.

**Failure.** A channel without a run of five steps, or whose confirming trial fails, sets
its done and failed bits (``SDRAM_CAPTURE[c]``), counts once on counter 167 + c and keeps
its initialized bit low. Staging ready (``STATUS[11]``) then stays low, ``stg_far_reset``
stays high and every requester waits with ``req_ready`` low, as during an initialization,
because every stream is spread over all three channels. The other channels finish their
training and wait. Only an SDRAM-domain reset (``RESET_CTRL[5]``) or a power-on reset
trains again.

**Registers.** ``SDRAM_CAPTURE0`` to ``SDRAM_CAPTURE2`` give each channel's step and
latency, the first and last step of the chosen run, and the done and failed bits
(interface note). They follow the training through crossing 18 of the clock and reset
plan. The fields are fixed at least 3 ``sdram_clk`` cycles before done or the
initialized bit rises, and are valid once done is set.

**Resets.** An SDRAM-domain reset stops a training under way, but not a step that the
stepper has started, and the stepper's counts are reset only at power-on (as is PLL B), so
they always match the PLL. After the release the clocks are brought to step 18 before
any command, as in step 1. A core-domain reset leaves the training alone, and the core
side reads its result again through the synchronizers. It takes no rise of the failed bit as
a failure in the first three core cycles after its reset, because the synchronizer and
the previous-sample flop hold no samples of the bit before then, so a standing failure is
not counted again. A failure whose done bit reaches the core side within
those three cycles is not counted either.

**Time.** A step of one clock takes 7 cycles. The move to step 18 takes at most 31 steps of
each clock (about 650 cycles) and lies inside the 100 µs wait. After the mode register
set, the move to step 8 takes 22 steps of each clock, the sweep 20 trials of about 60
cycles with a move of one step of each clock and 16 cycles between them, then come the
choice, the move to the trained steps (at most 32 steps of each clock) and the confirming
trial. In the testbench the core sees every channel trained 20.5 to 21 µs (about 2,900
cycles) after the mode register set (run record Read-capture training over the round
trips). Every trial starts with a refresh, so the longest time without one is a move and a
trial, under 1,000 cycles (7.0 µs), inside the 7.8 µs average that the SDRAM needs, and
the channel refreshes as soon as it runs. During training the SDRAM holds nothing but row
8191, which every trial writes again.

**Read latency.** The IDDRX1F cells present both samples of a cycle one cycle later than
an input register, and the capture path is built for latency 5, so every read returns two
``sdram_clk`` cycles later than with the fixed latency 4 before.

**Resources.** Per channel four pass maps, the pattern, four 32-bit comparators, the trial
and check sequences, and the latency select in the read path. Synthesized alone, one
controller grew from 587 to 1,231 LUT4 and from 1,164 to 1,644 flip-flops, so the three add
about 1,900 LUT4 and 1,400 flip-flops, with the stepper and trainer about 100 more. The core
domain adds 126 synchronizer flip-flops (3 × 21 bits), three toggle synchronizers and a
read multiplexer. CLKOS2 and CLKOS3 take two more global clock networks. The DQ pins
change from input registers to IDDRX1F cells in the same I/O logic, which nextpnr packs in
its IDDRX1_ODDRX1 mode beside the output and tristate registers (run record SDRAM timing
image).

**ASIC view.** The SRAM model behind the staging port has no read capture to train. Its
``SDRAM_CAPTURE`` registers read with done set and every other field 0 (latency 0 means
none), and its clock model takes the phase inputs and steps its forwarded clocks in the
same way, which nothing uses.

**Testbench.** The SDRAM model delays its read data by a round trip t_rt set per channel,
can narrow its data eye by an input setup and hold, and drives DQ until tHZ after a burst,
so cases put a channel's window anywhere in the range or give it none. The PLL model steps
its outputs as the third-party reading of the sysCLOCK guide describes and checks the
phase inputs' timing. Each time all channels have finished training, the testbench
compares the registers with the window predicted from the model's figures, and the
stepper's counts with the steps that the PLL model has taken, and it fails every periodic
check read that does not compare, except on a channel whose burst B a case has damaged in
the SDRAM model on purpose, for as long as the damaged word is in place. Cases reset the
SDRAM domain at several points of a training and press the reset button after one.
``make sim-sdtrain`` runs these over round trips from 0.5 to 9.84 ns (run record
Read-capture training over the round trips).

Resources
~~~~~~~~~

The customer's estimates are set against our derivation from the structures above. The
LUT figures count about half a LUT4 per input of a multiplexer, a third of a LUT4 per
input of an XOR tree, and about 3 LUT4 sites for each 16 × 4 distributed RAM. They were
written before synthesis, and the measured figures that follow replace them.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 32

   * - Unit (count)
     - LUTs, estimate
     - LUTs, ours
     - BRAM, estimate
     - BRAM, ours
     - Main items
   * - MAC and speed bridge (4)
     - 8,000
     - 3,600
     - 16
     - 16
     - 8 KB frame FIFO each, CRC32 8 bits a cycle
   * - Check and steering (4)
     - 10,000
     - 6,800
     - 16
     - 16
     - 8 KB buffer each, table 16 × 388 bits in LUT RAM, 4 comparators
   * - Reassembly (4)
     - 8,000
     - 6,000
     - 12
     - 8
     - context memory 2 each (320 × 72)
   * - Delineation (4)
     - 7,200
     - 5,600
     - 8
     - 8
     - header memory 2 each (512 × 72), post FIFO in LUT RAM
   * - Digest (4)
     - 6,400
     - 5,200
     - 4
     - 0
     - one CRC32C each, 8 + 4 + 2 + 1 byte cascade, running CRCs in the context
   * - Ring manager with ECC (1)
     - 4,500
     - 12,300
     - 64
     - 70
     - write multiplexers 64 × 46 × 2 = 5,900, read channels 4 × 36 × 32 = 4,600, side
       table 2,048 × 54 in 6
   * - Ring consumer (in the ring manager's estimate)
     - 
     - 2,800
     - 
     - 0
     - 16-byte CRC32C with cascade, signatures, tags
   * - SDRAM controllers, arbiter, staging port (3)
     - 5,000
     - 4,300
     - 12
     - 20
     - lane FIFOs 4 × (2 + 2), consumer response 4
   * - Register bus, bridge, clocks, resets, counters (1)
     - 3,000
     - 2,500
     - 2
     - 2
     - connection fields 1, counters 1
   * - Trace (1)
     - 3,500
     - 1,500
     - 20
     - 20
     - 1,024 × 360 bits
   * - Total
     - 55,600
     - 50,600
     - 154
     - 160
     - of 83,640 LUTs and 208 block RAMs

We budgeted each unit at the larger of the two figures: 66,200 LUTs (79 %) and 168 block
RAMs (81 %). The ring manager was the outlier even then.

The synthesized design of commit db04213 (yosys ``synth_ecp5 -nowidelut -noflatten`` of
``nvt_top``, FPGA view) gives the figures below, counting LUT4 plus two for each CCU2C,
with the 16 × 4 distributed RAM cells apart. The ring manager now has two read channels and
the consumer, and the trace unit is included.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 12 16

   * - Unit (count)
     - LUT4 + 2 × CCU2C
     - DPR16X4
     - Flip-flops
     - DP16KD
     - Estimate, LUTs and BRAM
   * - Lane: MAC, check and steering, reassembly, delineation, digest (4)
     - 7,908 each
     - 126 each
     - 3,476 each
     - 16 each
     - 9,900 and 14 each
   * - Ring manager with consumer (1)
     - 12,368
     - 107
     - 16,151
     - 72
     - 4,500 and 64
   * - Staging memory: SDRAM controllers, arbiter, staging port (1)
     - 8,841
     - 114
     - 11,565
     - 24
     - 5,000 and 12
   * - Register bus, bridge, connections, counters, resets, clock monitors (1)
     - 5,838
     - 4
     - 3,881
     - 2
     - 3,000 and 2
   * - Trace (1)
     - 1,824
     - 0
     - 2,169
     - 20
     - 3,500 and 20
   * - Total
     - 60,497
     - 729
     - 47,670
     - 182
     - 55,600 and 154

After packing, the image of commit 0b73d27, with the trace unit, takes 60,264 of 83,640 logic
cells (72 %), 36,498 flip-flops and 182 of 208 block RAMs (run record Full image, first place
and route). The per-unit figures above were not measured again for it.

Pins per bank
~~~~~~~~~~~~~

The design uses 244 of the 365 user pins: 54 for RGMII and MDIO, 168 for the three SDRAM
channels and 22 for the bridge, oscillator, button and LEDs. The SDRAM fills banks 2, 3 and
4 completely and 32 of the 48 pins of bank 1. The pin script reports, as used of
available: bank 0 22/56, bank 1 32/48, bank 2 48/48, bank 3 64/64, bank 4 24/24, bank 6
26/64, bank 7 28/48, bank 8 0/13. The pin and bank plan gives the arithmetic.

Figures of the requirements that disagree
-----------------------------------------

Where two figures disagree we keep the external one and record the arithmetic.

* **SDRAM sides.** The requirements put the SDRAM channels on the right side and the
  bottom, and the bridge on the top. Three channels need 3 × 56 = 168 pins (DQ 32, A 13,
  BA 2, DQM 4, RAS, CAS, WE, CS, CLK). The right side (banks 2 and 3) and the bottom outside
  the configuration bank (bank 4) have 48 + 64 + 24 = 136 user pins, 32 short. The
  package figures come from the device database, so we keep them, fill the right side and
  the bottom, and put the remaining 32 pins of channel 0 in bank 1, top right, at 3.3 V like
  the rest of the top.
* **SDRAM frequency.** The requirements give 143 MHz. From the 25 MHz oscillator the PLL
  gives 25 × 40 / 7 = 142.857 MHz, just under the parts' rating, and all figures here use
  it.
* **Staging size.** The requirements give 16 MB for the slots. The windows add 8 MB (64 ×
  128 KB), so the map covers 24 MB.

Departures from the plan
------------------------

* **Connection search.** The plan's 4-way set-associative hash table cannot hold every
  legal set of 64 connections. Whatever the hash, 16 sets of 4 leave some set with five or
  more tuples among the legal ones, and opening those five fails. The table is instead
  searched row by row in 16 cycles, and the entry index is the connection number.
* **Window memory and drop decisions.** With a 64 KB window memory measured from
  ``rcv_nxt``, whether a segment fits depends on how far replay has got, which depends on
  memory latency. The two views would then drop different segments. Decisions are taken
  against ``rcv_edge`` in arrival order, the memory is 128 KB (the 64 KB window plus up to
  64 KB of backlog), and a segment that does not fit in memory waits instead of being
  dropped.
* **SQEs in the header memory.** In the plan the SQE entered the post FIFO at the capsule
  header. A capsule whose data never arrives then sits at the head of the in-order post
  FIFO and blocks every other connection of the lane for good. The SQE now stays in the
  connection's header memory until the capsule is complete, and the post FIFO holds only
  complete capsules, which wait for nothing but their write acknowledgments.
* **Sticky failed bit and discard after an abort.** A segment in flight when its
  connection fails writes its context back as open, which would reopen the connection.
  The failed bit is therefore held per connection outside the context and checked at stage
  3. Capsules behind an aborted one are discarded, since posting them would skip a
  command in the stream.
* **SDRAM-domain reset.** Refresh stops while the SDRAM domain is in reset, so staged bytes
  decay. Every connection with islands, backlog or an unposted capsule is failed, whether
  or not it had a request outstanding, so no decayed byte is ever delivered or posted
  after the reset. Entries already posted are marked as having lost their data, and the
  consumer frees them without a CRC compare.

The results of the model checking of the staging and reassembly protocol and of the lane
pipeline are given in Protocol models. The cases behind the rules for CLOSE, replay
cancellation, the window-space wait, the staged bit, the stage entry order and entries with
lost data are in its Findings and Decisions sections.
