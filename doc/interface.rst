Rhodolite-TRC interface specification
=====================================

This document gives what is seen at the pins of ``trc_top`` and in its ring
registers, fully enough to build a testbench from. Times are in core cycles
unless a clock is named. A core cycle is one period of the selected core clock
(``clk_dbg`` in FULL, ``clk_aon`` in LOW).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_dbg``
     - in
     - 1
     -
     - Debug PLL clock, 1.0 GHz, core clock in FULL
   * - ``clk_aon``
     - in
     - 1
     -
     - Always-on clock, 250 MHz, core clock in LOW, rate controller
   * - ``clk_fab``
     - in
     - 1
     -
     - Fabric clock, 1.1 GHz, AXI4 master and fabric bus
   * - ``clk_tp``
     - in
     - 1
     -
     - Trace PHY clock, 625 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - Reset of the AXI4 master side of the memory FIFOs, active low
   * - ``rst_tp_n``
     - in
     - 1
     - async
     - Reset of the trace PHY side of the trace FIFO, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Register ring reset, active low
   * - ``linkN_valid`` (N = 0 to 3)
     - in
     - 1
     - core
     - A flit is on ``linkN_header`` and ``linkN_payload`` this cycle
   * - ``linkN_header``
     - in
     - 16
     - core
     - Flit header, see below
   * - ``linkN_payload``
     - in
     - 128
     - core
     - Flit payload
   * - ``linkN_credit``
     - out
     - 2
     - core
     - Credits returned this cycle (0, 1 or 2), or 3 for a credit restart
   * - ``linkN_hold``
     - out
     - 1
     - core
     - Partner must stop sending
   * - ``link_rate_low``
     - out
     - 1
     - core
     - 1 while the core runs on ``clk_aon``
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - ``clk_fab``
     - AXI4 write address handshake
   * - ``axi_awaddr``
     - out
     - 32
     - ``clk_fab``
     - Burst address, 64-byte aligned
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - ``clk_fab``
     - Tied to 3 (four beats), 4 (16 bytes) and 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - ``clk_fab``
     - AXI4 write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - ``clk_fab``
     - One flit per beat
   * - ``axi_wstrb``
     - out
     - 16
     - ``clk_fab``
     - Tied to all ones
   * - ``axi_wlast``
     - out
     - 1
     - ``clk_fab``
     - Fourth beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - ``clk_fab``
     - Write response handshake. ``axi_bready`` is 1 outside the fabric
       reset
   * - ``axi_bresp``
     - in
     - 2
     - ``clk_fab``
     - Write response. A non-zero value is counted in ``MEM_ERRORS``
   * - ``tp_data``
     - out
     - 64
     - ``clk_tp``
     - Trace word
   * - ``tp_valid``, ``tp_ready``
     - out, in
     - 1
     - ``clk_tp``
     - A word moves on each ``clk_tp`` edge where both are 1
   * - ``ring_in_valid``, ``ring_in``
     - in
     - 1, 48
     - ``clk_ring``
     - Ring word into the block
   * - ``ring_out_valid``, ``ring_out``
     - out
     - 1, 48
     - ``clk_ring``
     - Ring word out of the block
   * - ``fab_in``
     - in
     - 288
     - ``clk_fab``
     - Fabric bus from the memory controller
   * - ``fab_out``
     - out
     - 288
     - ``clk_fab``
     - Fabric bus to the I/O hub, ``fab_in`` two ``clk_fab`` cycles later
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock root and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 selects shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - ``scan_clk``
     - Scan chains. Chains 4 to 11 run through the ports, two each

Every output is driven by a register, except ``axi_bready``, which is 1
outside the fabric reset, the tied fields ``axi_awlen``, ``axi_awsize``,
``axi_awburst`` and ``axi_wstrb``, and ``fab_out``, which is the second
pipeline register.

Link protocol
-------------

Flit header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``source``
     - Source number, 0 to ``SOURCES`` - 1. ``SOURCES`` is 16.
   * - 7:6
     - ``class``
     - Message class, 0 is the highest priority
   * - 8
     - ``start``
     - First flit of a message
   * - 9
     - ``end``
     - Last flit of a message
   * - 15:10
     - ``sequence``
     - Message sequence of the source, the same on every flit of a message,
       one more (modulo 64) for each new message

Credits and hold
~~~~~~~~~~~~~~~~

Each credit stands for one reassembly slot. A partner sends a flit only while
it holds a credit and spends one credit for each flit. A partner sends at most
one flit every two core cycles. ``linkN_credit`` carries 0, 1 or 2 credits in
a cycle. The value 3 is the credit restart: the partner sets its credit count
to zero and counts the credits that follow. A flit sent without a credit is
outside the protocol. It may find no free slot, and it is then dropped without
a credit and without a count.

A credit leaves at most six core cycles after its slot is released or its flit
is dropped, while the link runs. From the rise of ``linkN_hold``, credits are
counted instead and are sent at two a cycle after hold falls. The six-cycle
bound applies again once those counted credits have left. The restart credits
after a core reset are the one exception, since they are sent while hold is
still 1 (see Credit restart after a core reset).

When ``linkN_hold`` rises the partner stops sending within 4 core cycles, and
its flits may reach the pins until 16 core cycles after the rise. A flit that
arrives while hold is 1 is accepted as any other.

Besides a rate switch and a core reset, a port holds its link while 48 or more
abandoned messages wait for their slots to be freed (rules 2, 5 and 7 below).
This hold can come at any time while the link runs, lasts until fewer than 48
wait, and can be as short as one cycle. Together with the partner's stop above
it keeps at most 58 abandoned messages waiting with up to 36 sources, so no
flit that the port has accepted is lost.

Message rules
~~~~~~~~~~~~~

A port handles each valid flit by these rules, in this order.

1. A ``source`` of ``SOURCES`` or more is a header error. The flit is dropped,
   its credit returns and the port's ``HEADER_ERRORS`` count rises.
2. A start flit while the source has an open message abandons the open
   message. Its slots are freed and the source's loss count rises by one.
3. A start flit opens a message. If the source has received a message since
   the last core reset and ``sequence`` is not the expected value, the loss
   count of the source rises by one. The expected value becomes
   ``sequence`` + 1. The first message of a source after a core reset sets the
   base and counts nothing. Rules 2 and 3 can both count for one flit.
4. A flit without start, for a source with no open message, is dropped and its
   credit returns. If the source is discarding (after an overflow), nothing is
   counted. Otherwise the loss count of the source rises by one and the source
   starts discarding. A start flit ends the discarding.
5. A message holds at most 8 flits. An eighth flit without ``end`` abandons the
   message as an overflow: the flit is dropped, the message's 7 slots are
   freed, the overflow count of the source rises by one, and the source
   discards until its next start flit. An open message therefore holds at most
   7 slots.
6. A flit with ``end`` completes its message. The completed message is queued
   for the interleaver in its class.
7. When every slot belongs to an open message, the port abandons its oldest
   open message as an overflow, and that source discards until its next start
   flit. A slot of a message that is being discarded or read does not belong
   to an open message. Since an open message holds at most 7 slots, this needs
   more than 36 sources, and the port has the logic for it only then. At
   16 sources rule 7 never fires.

The sequence field of a flit without start is not checked. Dropped flits are
never written to memory. Slots of abandoned messages return their credits
after the bank controller has walked them.

Credit restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_core_n`` is low, ``linkN_hold`` is 1 and ``linkN_credit`` is 0
from the first core clock edge after the fall. After release each port keeps
hold at 1 and credit at 0 until no rate switch is in progress, and for at
least 16 core cycles, so that the link is quiet. It then sends the restart
code 3 for one cycle, then 256 credits at two a cycle, and lowers hold after
the last of them unless a rate switch holds the link.

A flit on the pins from the first core edge after the fall of ``rst_core_n``
up to and including the cycle in which the restart code is on
``linkN_credit`` is ignored. It takes no slot, returns no credit and is not
counted. The partner's credits are void from the reset on, and the restart
sets them to zero. Flits that a partner launched before the reset are lost.

Egress stream
-------------

The interleaver emits 128-bit flits. A message leaves as one header flit
followed by its payload flits, unchanged and in link order. A count report
is a single header flit. The memory sink stores this stream, and the trace
sink frames it.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
     - Message
     - Count report
   * - 3:0
     - ``kind``
     - 1
     - 2
   * - 5:4
     - ``port``
     - port number
     - port number
   * - 11:6
     - ``source``
     - source
     - source
   * - 13:12
     - ``class``
     - class
     - 0
   * - 16:14
     - ``length``
     - payload flits minus 1
     - 0
   * - 22:17
     - ``sequence``
     - message sequence
     - 0
   * - 30:23
     - ``overflows``
     - 0
     - overflow count since the last report, saturating at 255
   * - 38:31
     - ``losses``
     - 0
     - loss count since the last report, saturating at 255
   * - 127:39
     -
     - 0
     - 0

A filler flit is a count report with every field zero (port 0, source 0,
counts 0), that is, the value 2. It is used only to complete a memory burst.

Order and priority
~~~~~~~~~~~~~~~~~~

- Messages of one source and one class leave in the order in which they
  completed. The order between sources, and between classes of one source,
  is free.
- A message is never interleaved with another message or a count report.
- Count reports have priority over every message class. Message classes
  follow in strict priority, class 0 first. Within a class or among count
  reports, ports are served round robin.
- Priority decides among the heads that the ports offer in the grant cycle. A
  port offers none while a discard is due and in the third cycle after one of
  its messages is granted, and it offers a head only while its bank budget
  leaves room for that head's walk. A lower class of another port, or a
  shorter message of a lower class of the same port, can then leave ahead of
  a waiting higher class.
- A port offers one count report at a time, taking its sources in turn and
  skipping those whose overflow and loss counts are both zero. The offered
  source and counts hold steady until the report is taken. The counts move
  from the source into the report when it is offered, so an event counted
  later goes into the next report and is never lost. A port offers its next
  report 3 core cycles after the last was taken at the earliest.
- With ``SINK`` = 0 (memory) and all four links at full load, the stream
  carries one flit every core cycle.

Memory sink
-----------

With ``SINK`` = 0 the stream is written to a circular buffer in memory in
64-byte bursts of four flits. The first burst after a reset of the memory
side goes to ``BUF_BASE``, and each later one to the next 64 bytes, wrapping
to ``BUF_BASE`` after ``BUF_SIZE`` bytes. Flit k of a burst is beat k and lies
at offset 16 k.

A burst that is part filled and has taken no flit for ``FLUSH_IDLE`` core
cycles is completed with filler flits. Filler flits go in only between
messages. The last message therefore reaches memory without further traffic.

``axi_awvalid`` rises only when all four flits of the burst are in the memory
FIFO, and it is low for at least one cycle after each AW handshake. The four
W beats of a burst start once its AW is presented and wait for nothing but
``axi_wready``, so they may complete before the AW handshake. Several bursts
may be outstanding. ``axi_bready`` is 1 outside reset.

Trace sink
----------

With ``SINK`` = 1 each message or count report leaves as one frame of 64-bit
words on ``tp_data``. Once ``tp_valid`` is 1, it and ``tp_data`` hold until
the word moves or ``rst_tp_n`` is asserted.

.. list-table:: Frame
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Bits 63:48 are 16'hA55A, bits 35:32 the number of flits in the frame
       (1 to 9), the rest 0
   * - 1 to 2F
     - Flit f as two words, bits 63:0 first
   * - 2F + 1
     - Bits 63:48 are 16'h5AA5, bits 31:0 the CRC-32 of words 1 to 2F, the
       rest 0

The CRC is that of IEEE 802.3 (reflected polynomial 32'hEDB88320, initial
value and final XOR 32'hFFFFFFFF), computed over the bytes of words 1 to 2F
in little-endian order. It equals ``zlib.crc32`` of the little-endian bytes of
the frame's flits.

The trace sink carries 64 bits at 625 MHz, which is 312.5 flits per 1,000
core cycles in FULL before framing, 281 with 9-flit frames and 208 with
2-flit frames (a one-flit message). The framer holds the interleaver back when
the trace FIFO is full, and the links then slow through their credits.

Changing ``SINK`` takes effect at the next message boundary.

Register ring
-------------

The ring runs on ``clk_ring`` from ``ring_in`` through the top node and ports
0 to 3 to ``ring_out``.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - ``response``, set by the addressed node
   * - 46
     - ``write``
   * - 45:43
     - ``node``: 0 is the top, 1 to 4 are ports 0 to 3
   * - 42
     - ``error``: set with ``response`` for an unmapped address, or a status
       register that did not answer within 64 ring cycles
   * - 41:40
     - 0
   * - 39:32
     - ``address``
   * - 31:0
     - ``data``: write data, or read data in a response

A host sends one request with ``response`` 0 and waits for it to come back at
``ring_out`` with ``response`` 1 before sending the next.

- Each node passes a word on in one ring cycle. A word addressed to no node
  (node 5 to 7), or one with ``response`` 1, comes back unchanged.
- The addressed node keeps the request until its access is done. It loads the
  response into its output at the earliest one ring cycle after it takes the
  request, one cycle later than a word that it passes on. The host therefore
  samples the answer to a read that answers at once on ``ring_out`` at edge
  t + 6 (t as in Port access timing). A word that reaches a node while it
  keeps a request is dropped.
- A write response carries the written data. A read response carries the
  register's value, or 0 with ``error``.
- An unmapped address (0x0A to 0xFF at the top, 0x06 to 0xFF in a port)
  answers with ``error``. A write to a read-only register is ignored and
  answered without error.
- Bits outside a register's fields read as 0, and writes to them are ignored.

Control registers live in the ring domain, and reads of them answer at once,
except just after a ring reset (see Memory sink after a ring reset).
Each is copied into the domain that uses it (the core, or ``clk_fab`` for
``BUF_BASE`` and ``BUF_SIZE``) through a synchronized update. A write marks the
registers of that domain unstable, waits 4 ring cycles, writes, and marks them
stable, so it takes about 6 ring cycles. The domain copies them while they are
stable. ``RATE`` is written at once and passed to the rate controller through
a synchronizer.

Status registers are read by a request to their domain, which captures all of
its status registers in one of its cycles and acknowledges. A read of a
register that is updated in that cycle returns either the old or the new
value, never a mixture of the two. A read that gets no acknowledge within
64 ring cycles is answered with ``error``. This is the answer to a read of
``DROPPED`` or of the port counts while ``rst_core_n`` stays low, and of
``BUF_OFFSET`` or ``MEM_ERRORS`` while ``rst_fab_n`` stays low or ``clk_fab``
is stopped. ``STATUS`` is read from synchronizers in the ring domain and
answers at once.

.. list-table:: Top registers (node 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Reset by
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x54524310
     -
     - Bits 31:8: 0x545243 ("TRC"). Bits 7:0: revision (see below)
   * - 0x01
     - ``RATE``
     - RW
     - 1
     - power-on
     - Bit 0: 1 selects LOW (``clk_aon``), 0 FULL
   * - 0x02
     - ``SINK``
     - RW
     - 1
     - ``rst_ring_n``
     - Bit 0: 0 memory, 1 trace. The memory sink is used only once software
       has set the buffer and selected it
   * - 0x03
     - ``BUF_BASE``
     - RW
     - 0
     - ``rst_ring_n``
     - Buffer base address. Bits 5:0 read as 0
   * - 0x04
     - ``BUF_SIZE``
     - RW
     - 0x10000
     - ``rst_ring_n``
     - Buffer size in bytes. Bits 5:0 read as 0, and 0 counts as 64
   * - 0x05
     - ``FLUSH_IDLE``
     - RW
     - 256
     - ``rst_ring_n``
     - Bits 15:0: idle core cycles before a part-filled burst is padded
   * - 0x06
     - ``STATUS``
     - RO
     - 1
     - power-on
     - Bit 0: the core runs on ``clk_aon``. Bit 1: a rate switch is in
       progress
   * - 0x07
     - ``BUF_OFFSET``
     - RO
     - 0
     - ``rst_fab_n``
     - Byte offset of the next burst in the buffer
   * - 0x08
     - ``DROPPED``
     - RO
     - 0
     - ``rst_core_n``
     - Bits 15:0: partial bursts and frames dropped by a reset, and memory
       messages that a core reset completes with fillers, saturating (see
       Resets). Whole bursts and frames cleared from a FIFO are not counted
   * - 0x09
     - ``MEM_ERRORS``
     - RO
     - 0
     - ``rst_fab_n``
     - Bits 15:0: write responses with a non-zero ``axi_bresp``, saturating

.. list-table:: Port registers (nodes 1 to 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Reset by
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x50000000 + port
     -
     - Port identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 1
     - ``rst_ring_n``
     - Bit 0: count reports enabled. At 0 the port offers no new report, a
       report already offered is still sent, and the counts keep rising
   * - 0x02
     - ``HEADER_ERRORS``
     - RO
     - 0
     - ``rst_core_n``
     - Bits 15:0: flits dropped for a bad source, saturating
   * - 0x03
     - ``FREE_SLOTS``
     - RO
     - 256
     - ``rst_core_n``
     - Bits 8:0: free reassembly slots
   * - 0x04
     - ``OVERFLOWS``
     - RO
     - 0
     - ``rst_core_n``
     - Bits 15:0: messages abandoned as overflow, saturating
   * - 0x05
     - ``LOSSES``
     - RO
     - 0
     - ``rst_core_n``
     - Bits 15:0: loss events, saturating

The revision field of the top's ``ID`` tells software which silicon it runs
on. Bits 7:4 count base-layer revisions and bits 3:0 metal revisions, the
latter reset to 0 by each new base layer. Each bit is drawn from a tie cell
in metal, so a metal-only revision changes its value.

.. list-table:: Revisions
   :header-rows: 1

   * - ``ID`` bits 7:0
     - Release
   * - 0x01
     - 1.0 and 1.1, before the field was defined
   * - 0x10
     - 1.2, the first with spare cells

Port access timing
~~~~~~~~~~~~~~~~~~

Edges here are rising edges of ``clk_ring``, and t is the edge at which a
request is taken from ``ring_in``. Port N takes the request at edge
t + 1 + N. After a ring reset, edge 1 is the first edge at which
``rst_ring_n`` is high. The top node takes no word from ``ring_in`` before
edge 3. Each port runs the update that carries its ``CONTROL`` default to
the core until edge 7, and a ``CONTROL`` write that reaches the port earlier
is handled as if it had reached it at edge 7.

.. list-table::
   :header-rows: 1

   * - Access to port N
     - Timing
   * - ``CONTROL`` write
     - The host samples the answer on ``ring_out`` at edge t + 11
   * - ``CONTROL`` write taken at edge t after a ring reset
     - The host samples the answer at edge t + 11 or 17 - N, whichever is
       later
   * - Read of ``HEADER_ERRORS``, ``FREE_SLOTS``, ``OVERFLOWS`` or ``LOSSES``
     - The port captures its counts at the third core edge after ring edge
       t + 2 + N, or at the fourth where that core edge falls within the
       synchronizer's resolution time of the ring edge

A read answers with the counts as they stood at the capture edge. A flit
that reaches the link pins after that edge is therefore not in the answer,
even when it is counted before the answer leaves. The number of ring cycles
until the answer depends on the ratio of the core and ring clocks.

Rate switch
-----------

A write of ``RATE`` that changes its value starts a switch, and a write of the
value in force starts none. A write during a switch takes effect when the
switch ends. ``STATUS`` bit 1 is 1 while the rate controller runs a switch.

1. Every ``linkN_hold`` rises, and from then on credits are counted, not sent.
   The partner stops within 4 core cycles.
2. The interleaver makes no new grant and pops no count report. The message
   in progress finishes. The core waits until the write buffers, bank
   walks, slot releases and credit pipelines are empty.
3. The rate controller, on ``clk_aon``, closes the old clock at all five
   clock muxes, waits until all have closed, then opens the new clock and
   waits until all are open. ``STATUS`` bit 0 then changes, and bit 1 falls
   3 ``clk_aon`` cycles later.
4. The grants resume, ``link_rate_low`` changes, and 17 core cycles later
   every ``linkN_hold`` falls and the counted credits are sent.

No flit is lost, repeated or reordered by a switch. No clock mux output has
a high or low phase shorter than 500 ps. ``clk_dbg`` must run from the write
of ``RATE`` = 0 to the end of that switch, and may stop only while
``link_rate_low`` is 1. Whenever it is stopped, power-on included, it must
rest low. Link partners take their clock from ``link_rate_low`` and must
change to the new clock within 16 core cycles after ``link_rate_low``
changes.

Resets
------

Each reset input is asserted asynchronously and released synchronously in its
domain. Each may be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Ports, banks, interleaver and framer return to their reset state, and
       so do the port counts and ``DROPPED``. Links hold and restart as above,
       and reads of core status registers answer with ``error`` while it
       lasts. Messages not yet in a whole burst or frame of a sink FIFO are
       lost. The partial burst or frame being written is dropped. Whole bursts
       and frames already in the FIFOs are still sent, so a burst that the
       AXI4 master has started always completes. A memory message whose
       header is already in a whole burst is completed with as many filler
       flits as it still owes, before any new message, so the stored stream
       stays parseable. ``DROPPED`` counts one for each sink whose partial
       burst or frame is dropped or whose memory message is completed with
       fillers, and it holds the new count from the third core cycle after the
       release. ``RATE``, ``link_rate_low``, the rate controller and the clock
       selection are not reset, and a rate switch in progress goes on.
   * - ``rst_fab_n``
     - The AXI4 master, ``BUF_OFFSET``, ``MEM_ERRORS`` and both pointers of
       the memory FIFO are cleared, so the whole bursts in it are lost. The
       framer drops its partial burst, counts it in ``DROPPED``, drops the
       rest of the memory message in progress, and treats the memory sink as
       full until the FIFO is cleared. A message of which no flit has been
       written yet is sent whole after the clear. After the release the
       master stays idle for at least 32 ``clk_fab`` cycles (about 35 in
       all). The next burst goes to ``BUF_BASE`` and starts with a header
       flit. The fabric's AXI4 port is reset with ``rst_fab_n``, so no burst
       is left open there.
   * - ``rst_tp_n``
     - The trace sink and both pointers of the trace FIFO are cleared, so the
       whole frames in it are lost. The framer drops its partial frame,
       counts it in ``DROPPED``, drops the rest of the trace message in
       progress, and treats the trace sink as full until the FIFO is cleared.
       A message of which no word has been written yet is sent whole after
       the clear. After the release the sink stays idle for at least
       32 ``clk_tp`` cycles (about 35 in all).
   * - ``rst_ring_n``
     - A ring word in flight is lost. ``SINK``, ``BUF_BASE``, ``BUF_SIZE``
       and ``FLUSH_IDLE`` keep their values while the reset lasts, so the
       stream and the memory sink go on as before. Their defaults are written
       4 ring cycles after the release, and the core and ``clk_fab`` domains
       take them about one ring cycle later. Each port's ``CONTROL`` returns
       to 1 when the reset is asserted, and the port's core takes it after
       the release. ``RATE`` and ``STATUS`` are not reset. With ``SINK`` back
       at 1 the stream moves to the trace sink at the next message boundary.
       The memory sink then restarts (see Memory sink after a ring reset).
   * - ``rst_core_n`` and ``rst_ring_n`` low together
     - Power-on. ``RATE``, ``STATUS`` and ``link_rate_low`` return to 1, and
       the rate controller and the clock selection to ``clk_aon``.

A reset of one domain alone never switches the clock, and the core reset
always has a running clock to release on. No port accepts a transfer while
the logic behind it is in reset: links get no credits, the AXI4 master raises
no valid, the trace sink raises no ``tp_valid``, and a ring node forwards
nothing. The valid outputs fall at the first edge of their clock after the
reset input falls, and ``axi_bready`` falls with ``rst_fab_n``.

Memory sink after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the defaults are written, and before ``clk_fab`` takes them, the AXI4
master stops presenting new bursts. Every burst whose address it has already
presented is completed with all four W beats in the buffer that was set before
the reset, and its response is taken. The master then clears the memory FIFO
as ``rst_fab_n`` does, without resetting itself or the AXI4 port. As for
``rst_fab_n``, the framer drops its partial burst, counts it in ``DROPPED``,
and drops the rest of the memory message in progress. Whole bursts that were
still in the FIFO are discarded. ``BUF_OFFSET`` returns to 0 and
``MEM_ERRORS`` keeps its count. No burst of the old stream is therefore
written outside the buffer that was set before the reset. The next burst goes
to ``BUF_BASE`` and starts with a header flit. Software that selects the
memory sink again before the clear, which waits for the fabric to accept the
presented bursts, loses the messages sent to it until then in the same way.

A read of ``SINK``, ``BUF_BASE``, ``BUF_SIZE`` or ``FLUSH_IDLE`` that reaches
the top node in the first 4 ring cycles after the release waits until the
defaults are written and returns them. A write of one of them waits until the
update that writes the defaults is over and then takes the usual 6 ring
cycles, so the written value replaces the default.

Fabric bus
----------

``fab_out`` equals ``fab_in`` two ``clk_fab`` cycles earlier. The two
registers have no reset and no logic between them.

Scan
----

With ``test_mode`` at 1 every clock root takes ``scan_clk`` and each reset
synchronizer passes its reset input straight through. ``scan_en`` at 1 shifts
every chain by one bit on each ``scan_clk`` edge. Chains 0 to 3 are the
top's (core, fabric, trace and ring with the rate controller), chains 4 to 11
are the ports' (core and ring of port 0, then of ports 1 to 3). Reset and
clock mux synchronizers are in no chain.
