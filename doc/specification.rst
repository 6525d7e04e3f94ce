Rhodolite-TRC specification
===========================

Rhodolite-TRC is the trace concentrator of the processor's debug subsystem.
It takes trace messages from the four quadrant networks over credit-based
links, reassembles them, and writes them out either as CRC-framed trace to
the trace PHY or as 64-byte bursts to a circular buffer in memory over AXI4.
It is built in ASAP7 at 1.0 GHz.

The block has two levels. The port partition ``trc_port`` terminates one
link. It is hardened once and placed four times (``u_port0`` to ``u_port3``).
The top level ``trc_top`` holds the four ports, the eleven SRAM macros and the
shared logic: bank controllers, interleaver, framer, sinks, fabric bus
pipeline, register ring and clock control. What is seen at the pins and in the
registers is given in the Rhodolite-TRC interface specification, and the
module names and signals between units in the Rhodolite-TRC microarchitecture.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Cells (estimate)
     - Routing layers
     - Static IR-drop share
   * - ``trc_port``
     - ``u_port0`` to ``u_port3``
     - 20,000
     - M1 to M5
     - 1.0%
   * - ``trc_top``
     - top
     - 16,000 plus 11 macros
     - M1 to M7, power on M8 and M9
     - 2.0%

About 96,000 instances are placed in all. The sizing parameter is ``SOURCES``
(sources per port, default 32, accepted 16 to 48). It is set after the first
synthesis to bring ``trc_port`` nearest 20,000 cells, and it moves the port's
size more than anything else.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``clk_dbg``
     - 1.000 ns
     - debug PLL
     - the core in FULL
   * - ``clk_aon``
     - 4.000 ns
     - always-on PLL, never stops
     - the core in LOW, the rate controller
   * - ``clk_fab``
     - 0.909 ns
     - fabric
     - AXI4 master, read side of the memory FIFO, fabric bus pipeline
   * - ``clk_tp``
     - 1.600 ns
     - trace PHY
     - trace sink, read side of the trace FIFO
   * - ``clk_ring``
     - 10.000 ns
     - ring
     - register ring nodes
   * - ``scan_clk``
     - 10.000 ns
     - tester
     - every register in SHIFT

All clocks are asynchronous to each other. ``clk_fab`` is constrained at
909 ps, slightly faster than 1.1 GHz. Setup uncertainty is 3% of each period
and hold uncertainty 8 ps.

There are three modes, and they share one layout.

- FULL. The core runs on ``clk_dbg``.
- LOW. The core runs on ``clk_aon`` and the debug PLL may sleep.
- SHIFT. ``test_mode`` is 1, every clock root takes ``scan_clk`` and
  ``scan_en`` is 1.

The core is the logic of the four ports and of the top's bank controllers,
interleaver, framer and rate sequencer. It is fed by five glitch-free clock
muxes, one at the top root and one in each port, which all take ``clk_dbg``
and ``clk_aon`` from the same pins. Their trees are balanced, so outside a rate
switch the core is one synchronous domain. The functional clocks stay defined
in LOW and SHIFT with their own periods, so that the few registers that stay
on them (mux synchronizers) are always clocked.

Data flow
---------

A link flit is a 16-bit header and a 128-bit payload. A link sends at most one
flit every two core cycles and only while it holds a credit. One credit stands
for one reassembly slot, and every port has 256 slots.

Port
~~~~

- The link receiver registers each flit at the pins, checks its source and
  applies the message rules of the Rhodolite-TRC interface specification,
  Message rules.
- The context table holds one entry per source in flops: open flag, class,
  head, second and last slot, length, sequence and discard state.
- The slot allocator keeps a 256-bit free bitmap with a find-first-free
  stage. A flit is admitted on its credit alone, since a credit is a free
  slot.
- Each admitted flit enters the 8-entry write buffer. From there its payload is
  written at its slot in the payload bank, and the link entry of the previous
  slot of its message is set to point at it. Writes go to the banks only in
  cycles without a read.
- Completed messages are appended to the completion queue of their class. Each
  queue is two chains used alternately and threaded through the link bank, so
  a queue holds as many messages as there are slots while only heads and tails
  are in flops.
- Abandoned messages become discard descriptors, which the bank controller
  walks like a read without sending the flits. Their slots and credits return
  through the normal release path.
- The credit return sends at most two credits a cycle. During a rate switch
  it counts credits from 16 cycles after hold rises and sends them after hold
  falls.
- Per-source saturating counters record overflows and losses and offer count
  reports to the interleaver.
- The ring node holds the port's registers. The port also contains its own
  clock mux and its reset synchronizers.

Bank controllers
~~~~~~~~~~~~~~~~

Each port has a 256x128 payload bank and a 256x32 link bank in the top, and
one bank controller (``u_bank0`` to ``u_bank3``) that owns the address mux of
both. A read walk starts at a message's head slot and follows the
``next_slot`` field of each link entry, one slot a cycle, so the link read of
one cycle gives the address of the next. Reads take priority, and the port's
writes use every cycle without a read. The read data is registered at the
bank before it travels to the interleaver. The link entry read at the head
slot is returned to the port as the refill of its queue chain. Discard walks
run the same way without sending, and every slot of a read or discard walk is
released once.

Interleaver
~~~~~~~~~~~

The interleaver draws completed messages and count reports from the four
ports. Count reports come first, then message classes 0 to 3 in strict
priority, with round robin between ports inside each. The grant is one cycle
of about 12 gates between registers. The interleaver emits one 128-bit flit
per core cycle: a header flit built from the descriptor, then the payload
flits, or a single count-report flit. A message is never interleaved with
another. Messages of one source and class leave in the order in which they
completed, and any other order is free.

Framer and sinks
~~~~~~~~~~~~~~~~

The ``SINK`` register selects the sink at message boundaries.

- Trace. The framer builds one frame per message with a CRC-32 and writes it as
  64-bit words into the trace FIFO (one 128x64 two-clock macro). The write
  pointer is published to the ``clk_tp`` side only at a whole frame. The trace
  sink moves one word per ``clk_tp`` edge on ``tp_data`` when ``tp_ready`` is
  high.
- Memory. The framer packs the stream into 64-byte bursts of four flits in the
  memory FIFO (two 128x64 macros side by side, 128 bits wide). The write
  pointer is published only at a whole burst. The AXI4 master on ``clk_fab``
  issues AW only for a burst that is whole in the FIFO, then its four W beats,
  into the circular buffer set by ``BUF_BASE`` and ``BUF_SIZE``. A burst that
  stays part filled for ``FLUSH_IDLE`` core cycles between messages is padded
  with filler flits.

Fabric bus
~~~~~~~~~~

``fab_in`` reaches ``fab_out`` through two ``clk_fab`` register stages with
no logic and no reset. The bus only crosses the block, as the neighbours
require (memory controller to the west, I/O hub to the east).

Register ring
~~~~~~~~~~~~~

The ring runs on ``clk_ring`` from ``ring_in`` through the top node and
ports 0 to 3 to ``ring_out``. Each node delays a word by one cycle. Control
registers live in the ring domain and reach the core through a synchronized
update. Status reads are a request to the core and an acknowledge.

Rate controller
~~~~~~~~~~~~~~~

The rate controller (``u_rate_ctrl``) runs on ``clk_aon`` and drives the close
and open controls of the five clock muxes. The rate sequencer
(``u_rate_seq``) runs on the core clock and handles hold, freeze, quiet and
``link_rate_low``.

Rate switch
-----------

A write of ``RATE`` starts a switch, whose steps as seen at the pins are given
in the Rhodolite-TRC interface specification, Rate switch. Inside, it runs as
follows.

1. ``u_regs`` passes ``RATE`` bit 0 into ``clk_aon`` as ``rate_target``. The
   rate controller compares it with the selected clock and raises
   ``switch_request``.
2. ``u_rate_seq`` raises ``hold_request`` to the four ports, waits 16 core
   cycles for the links to fall quiet, then raises ``freeze``. The interleaver
   makes no new grant and pops no count report, and the message in progress
   finishes.
3. ``u_rate_seq`` waits until every port reports ``drained`` and every bank
   controller and the interleaver report ``idle``, then raises ``quiet``.
4. The rate controller drops the old clock's enable at all five muxes and waits
   until all five report that gate closed. It then raises the new clock's
   enable and waits until all five report it open. Only then does it change
   ``rate_low`` and lower ``switch_request``.
5. ``u_rate_seq`` releases the freeze and changes ``link_rate_low``. Sixteen
   core cycles later ``hold_request`` falls and the counted credits leave.

Nothing passes between the top and a port while the five muxes stop and
start at different moments, because the freeze spans the whole change. The
debug PLL may stop only while ``link_rate_low`` is 1, since a glitch-free mux
cannot leave a stopped clock.

A switch completes only when the message in progress has entered the selected
sink's FIFO, so a sink that stays stalled also holds the switch.

Crossings and resets
--------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Constraint
   * - core
     - ``clk_tp``, ``clk_fab``
     - two-clock FIFOs, Gray pointers, two-stage synchronizers, commit per
       frame or burst
     - pointer buses bounded at 800 ps, no hold check
   * - read side reset
     - core
     - synchronized reset of the FIFO write pointers
     - bounded at 2 ns
   * - ``clk_ring``
     - core
     - registers marked unstable 4 ring cycles before each update, stable
       flag synchronized
     - data bounded at 5 ns
   * - core
     - ``clk_ring``
     - status captured in one core cycle, acknowledge synchronized
     - data bounded at 5 ns
   * - ``clk_aon`` (rate controller)
     - each mux's ``clk_dbg`` and ``clk_aon`` sides
     - synchronizers inside each clock mux
     - bounded at 2 ns
   * - mux status, ``quiet``
     - ``clk_aon``
     - synchronizers at the rate controller
     - bounded at 2 ns
   * - ``switch_request``, ``rate_low``
     - core
     - synchronizers in ``u_rate_seq``
     - bounded at 2 ns
   * - each reset input
     - its domain
     - asynchronous assert, synchronized release
     - bounded at 2 ns

Every bound is a ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` on the same paths. The 800 ps bound on a Gray pointer
bus is below the shortest period on either side of the FIFOs (909 ps), so at
most one bit of the pointer changes within one capture.

All functional registers use a synchronous reset from their domain's reset
synchronizer, because ASAP7 scan flops have no asynchronous reset. Reset
synchronizers and mux synchronizers stay out of the scan chains. The FIFO
write pointers are reset by the read side's reset, synchronized into the
core, and not by ``rst_core_n``. The rate register, the rate controller and
the clock selection are reset only while ``rst_core_n`` and ``rst_ring_n`` are
low together, so a reset of one domain never switches the clock. What each
reset does at the pins is given in the Rhodolite-TRC interface specification,
Resets.

Scan
----

``test_mode`` selects ``scan_clk`` at every clock root and ``scan_en``
selects shift. The flow's scan insertion crashes on ASAP7, so chains are built
per level from the placed design by the project's own OpenDB script, in
placement order inside each chain. Flops are swapped to their scan twins
(``SDFH``). Scan ports are declared in the RTL of both levels.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Functional clock
     - Flops (estimate)
   * - 0
     - top
     - core
     - 1,900
   * - 1
     - top
     - ``clk_fab``
     - 900
   * - 2
     - top
     - ``clk_tp``
     - 150
   * - 3
     - top
     - ``clk_ring``, then ``clk_aon`` (rate controller)
     - 400
   * - 4 + 2p
     - port p
     - core
     - 3,100
   * - 5 + 2p
     - port p
     - ``clk_ring``
     - 200

A chain stays inside one functional clock domain, except chain 3, which
passes from the ring flops to the rate controller through a lock-up latch. The
rate controller's ``clk_aon`` root therefore also gets a test mux, like
``clk_fab``, ``clk_tp`` and ``clk_ring`` in the top, and each port has one at
its own ``clk_ring`` root for chain 5 + 2p. The longest chain shifts in about
31 us at 100 MHz.

Floorplan
---------

The outline is a rectangle about 2:1, wide east-west, with the core about
318 by 159 um (derived below). Utilization is 58% in the ports and 52% at the
top, where it counts top cells, SRAM macros and port blocks over the core
area. Both are fixed at RTL freeze from the measured areas.

- Port row. ``u_port0`` to ``u_port3`` stand west to east along the north edge
  of the core, each about 68.6 by 60.4 um, with channels of at most 12 um
  between them. ``u_port2`` and ``u_port3`` are mirrored about the y axis. The
  mirrored copies are placed so that their M5 pins fall on the top's M5
  tracks.
- Port pins. Each port has its link pins on its north edge, under the matching
  top pins. Its bank and queue signals sit at the end of its south edge nearest
  the centre line, and ``clk_dbg`` and ``clk_aon`` at the end of its north edge
  nearest the centre line. Ring, test, reset and mux control pins take the
  outer part of the south edge.
- Bank row. Under each port stand its payload bank and its link bank, flush
  with the south edge of the core, with their pins towards the centre line
  (``MY`` west of it, ``R0`` east of it). The bank controller sits in the
  14 um gap between the two banks and along the link bank's pin edge, where the
  read-data registers and the hold buffers of the SRAM inputs are placed.
- Centre. The interleaver and the framer sit between the banks of ``u_port1``
  and ``u_port2``. The two memory FIFO macros stand side by side under them at
  the south edge, near the AXI4 pins.
- East. The trace FIFO stands at the east edge of the core at its south end,
  near the trace pins, and pushes the banks of ``u_port3`` inward.
- West. Ring node, rate controller and reset synchronizers sit in the bank row
  just east of the banks of ``u_port0``. The ring, reset and test pins on the
  west edge reach them over those banks.
- Fabric bus. It runs east-west on M6 over the port row, away from the bank
  outputs. Its first register stage is fenced into the channel between
  ``u_port0`` and ``u_port1``, its second into the channel between ``u_port2``
  and ``u_port3``.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - four links in port order over their ports, ``link_rate_low``,
       ``clk_dbg`` and ``clk_aon`` at the centre
     - M5
   * - south
     - AXI4 in the middle 40% of the edge
     - M5
   * - east
     - ``fab_out`` beside the port row, ``tp_*`` and ``clk_tp`` near the trace
       FIFO
     - M6 for the fabric bus, M4 for the rest
   * - west
     - ``fab_in`` beside the port row, ring, resets, test, ``clk_fab``,
       ``clk_ring`` and ``scan_clk`` in the south half
     - M6 for the fabric bus, M4 for the rest

Pins stand on every second track of their layer. The ports route M1 to M5 and
the top M1 to M7. Over the ports the top routes only on M6 and M7, and over
the SRAMs only on M5 to M7, since the macros block M1 to M4.

Power grid
----------

- Port. M1 and M2 rails on the cell rows and M5 straps (0.12 um wide, about
  3 um pitch) across the whole block. The M5 straps are the port's supply pins.
- Top. M1 and M2 rails, M6 and M7 straps at 10.8 um pitch over the whole core,
  and an M8 and M9 mesh at 21.6 um pitch fed from the bumps. The M6 straps land
  on the ports' M5 straps.
- SRAMs. Their supply pins are M4 rails. M5 straps over each macro join them to
  the M6 straps.

The static IR-drop limit of 3% per rail is shared out as 1.0% inside a port
and 2.0% in the top grid down to the port's pins and the SRAM pins, since the
drop inside a port adds to the drop of the top grid at its pins. We assume one
bump per rail every 50 um in both directions over the block, with one source
point on the M9 strap under each bump, until the chip's bump map is known.

.. list-table:: Power (estimates)
   :header-rows: 1

   * - Element
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 4
     - 6 mW
     - 24 mW
   * - ``fakeram7_256x32``
     - 4
     - 2 mW
     - 8 mW
   * - ``fakeregfile_128x64``
     - 3
     - 4 mW
     - 12 mW
   * - standard cells, about 0.4 uW a cell at 1 GHz
     - 96,000
     -
     - 38 mW

The block draws about 82 mW, or about 117 mA at 0.7 V, over 0.05 mm2. A port
draws about 8 mW. The workload's activity replaces the cell figure once it
runs on the netlist.

Clock structure
---------------

.. list-table:: Clock roots
   :header-rows: 1

   * - Root
     - Instance
     - Drives
   * - top core mux
     - ``u_clocks`` (``trc_clock_mux``)
     - bank controllers, interleaver, framer, write sides of the FIFOs,
       ``u_rate_seq``, core side of ``u_regs``
   * - port core mux, four
     - ``u_portN/u_clock_mux`` (``trc_clock_mux``)
     - the port's core
   * - ``clk_fab``, ``clk_tp``, ``clk_ring``, ``clk_aon``
     - test muxes in ``u_clocks``, and one at the ``clk_ring`` root of each
       port
     - sinks, fabric bus, ring nodes, rate controller

Each glitch-free mux gates ``clk_dbg`` and ``clk_aon`` with its own
latch-based gate, whose enable it synchronizes into that clock, and combines
the two gated clocks before the test mux. Its output changes only between
full high phases. The feed from the north-centre pins to the five muxes and
the mux output stages are built from matched inverter pairs, and each port's
mux sits at its clock pins.

- Insertion delay is 600 ps from the top clock pins through the mux to every
  core flop, in both rates, to balance with the neighbours. We plan about
  150 ps of feed, 80 ps through the mux and 370 ps of tree below it
  (estimates). The top delays its own root so that its flops match the ports.
- Skew is at most 80 ps within a port and 100 ps across all five core trees.
- The registers on top-level pin paths must lie within 5% of the period of the
  mean clock arrival, which is where the pin budgets count from.
- The SRAM clock pins are taken off the tree builder's macro tree and hung on
  the register tree, so that a bank is not clocked ahead of its controller.

Clock gates are placed with their register group, never at the mux root, so
that the early clock at the gate does not eat its enable setup. Registers that
switch together share one gate, and a gate never serves two groups, following
the merge and split of gating instances in "Clock Gating for Low Power Circuit
Design by Merge and Split Methods", section V.

.. list-table:: Clock-gated register groups
   :header-rows: 1

   * - Unit
     - Group
     - Enable
   * - ``u_receiver``
     - flit register, 145 bits
     - ``link_valid``
   * - ``u_write_buffer``
     - each of the 8 entries
     - write of that entry
   * - ``u_context``
     - each source's entry
     - a flit of that source is handled
   * - ``u_counters``
     - counters of eight sources
     - an event or a report pop for one of them
   * - ``u_bankN``
     - read-data register, 128 bits
     - a read in the previous cycle
   * - ``u_interleaver``
     - egress flit register
     - egress advances
   * - ``u_framer``
     - word and burst registers, CRC
     - a flit or word is accepted
   * - ``u_axi``
     - W data register
     - a beat is taken
   * - ``u_regs`` and port registers
     - register bank
     - a ring write

After placement and before the tree is built, a gate whose loads spread over a
bounding box above 400 um2 is split. We cut the box across its longer side at
the midpoint until each part is under the target, then clone the gate into the
centre of each part, as in the regional clock gate splitting of "Regional
Clock Gate Splitting Algorithm for Clock Tree Synthesis", sections II and III.
A part of 400 um2 keeps the gated subtree under about 60 ps (estimate), which
the enable's setup can afford at 1.0 GHz. If a gate enable still fails after
the tree, its group is split again and the tree rebuilt.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - setup and hold, all three modes
     - SS, 0.63 V, 100 C; hold also at FF
   * - setup uncertainty, hold uncertainty
     - 3% of period, 8 ps
   * - core skew
     - 80 ps within a port, 100 ps across the hierarchy, both rates
   * - core insertion delay
     - 600 ps, both rates
   * - SLVT cells
     - at most 35%
   * - static IR drop
     - 3% per rail, 1.0% port and 2.0% top
   * - utilization
     - 58% port, 52% top
   * - ``egress_flits_per_kcycle``
     - 1,000
   * - ``port_flits_per_kcycle``
     - 500
   * - rate switches
     - 20 under sustained traffic, no flit lost, repeated or reordered
   * - clock mux output phases
     - at least 500 ps, on RTL and netlist

The two throughput figures are printed by the workload run of the testbench,
each measured over at least 4,000 core cycles in steady state and rounded to
the nearest integer. The egress figure counts every flit that the interleaver
sends to the memory sink (headers, payload and count reports) while all four
links offer full load. The port figure is the least, over the four ports, of
the flits accepted while that port alone is offered flits at the link's full
rate, with the memory sink selected. It is measured with 1-flit and with
8-flit messages. The fakeram views are typical only and are timed with a 10%
derate, so figures that rest on them are estimates.

Derivations
-----------

Bank access budgets
~~~~~~~~~~~~~~~~~~~

Each bank is single-ported, so each cycle holds one read or one write. A walk
reads both banks in every one of its cycles, including the last slot, whose
link entry is not needed.

.. list-table:: Accesses per message of n flits
   :header-rows: 1

   * - Bank
     - Reads
     - Writes
     - n = 1
     - n = 8
   * - payload
     - n (walk)
     - n (one per flit)
     - 2
     - 16
   * - link
     - n (walk)
     - n - 1 link writes and 1 queue append
     - 2
     - 16

At the port target of one flit every two cycles, a message of n flits arrives
in 2n cycles and needs 2n accesses of each bank. Both banks are therefore busy
in every cycle, for 1-flit and 8-flit messages alike, and a single idle bank
cycle is lost throughput. A 7-slot discard walk after an overflow costs 7
writes and 7 reads of the payload bank over the 16 cycles of its 8 arrivals,
which is 88%.

At the egress target the interleaver is the limit. An n-flit message takes
n + 1 egress flits, so with four loaded ports each port supplies 1,000 / 4 =
250 egress flits per 1,000 cycles.

- 8-flit messages: 250 x 8 / 9 = 222 payload flits, or 444 accesses of each
  bank per 1,000 cycles (44%).
- 1-flit messages: 125 messages, or 250 accesses of each bank (25%).

Grant pipeline and queue refill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - the port computes ``cq_valid`` from its state
   * - t + 1
     - the interleaver grants (one cycle of about 12 gates)
   * - t + 2
     - ``cq_pop`` and ``start_valid`` arrive, the bank controller reads the
       head slot
   * - t + 3
     - link entry at the SRAM output
   * - t + 4
     - ``refill_*`` from the bank register, the port takes the chain's next
       head
   * - t + 5
     - ``cq_valid`` shows the next head of that chain

The grant latency, from the cycle whose state ``cq_valid`` reflects to the
first read of the walk, is 2 cycles, and it must not exceed 4 (see below).
With 1-flit messages at the port rate, one class is popped every 2 cycles,
so each of its two chains is popped every 4 cycles. A chain popped at t + 2
can be granted again at t + 5 and popped at t + 6, which is just in time. The
head slot must therefore be read in the cycle in which ``cq_pop`` arrives, and
``refill_*`` must come two cycles later. The interleaver also grants a port at
most every other cycle, so that a second grant always sees the first one's
pop.

Write buffer and grant condition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a bank is read, the port's flits wait in the write buffer.

- An 8-flit walk reads for 8 cycles, in which 4 flits arrive.
- A grant latency of up to 4 cycles adds 2 arrivals.
- One flit may be waiting when the check passes.
- One entry is spare.

This gives 4 + 2 + 1 + 1 = 8 entries.

The check counts every walk of the port that has been granted or accepted and
has not ended, because the interleaver grants ahead of the walk in progress to
keep the egress busy, and two walks granted two cycles apart run back to back.
Let R be the read cycles still owed to those walks. ``cq_valid`` is 1 only when
the free entries are at least (R + 8 + 4) / 2, rounded up, so with no walk
owed at most 2 flits may wait. ``dd_valid`` uses the same sum with the discard
walk's own length in place of 8.

Between walks the bank writes one flit a cycle while one arrives every two
cycles, so the buffer drains by one flit every two cycles and passes through
every level on the way down. At the longest allowed latency, a grant taken
at 2 waiting flits reaches its first read 4 cycles later, in which 4 writes
and 2 arrivals leave the buffer just empty, so the bank never idles. With a
grant latency of 5 or 6 cycles the bank would idle 1 or 2 cycles per 8-flit
message, giving 8,000 / 17 = 471 or 8,000 / 18 = 444 flits per 1,000 cycles.
The check itself keeps the waiting flits and the arrivals still due within the
8 entries.

Credit return
~~~~~~~~~~~~~

Credits come from two sources. A walk releases at most one slot a cycle, since
a bank controller runs one walk at a time, and a dropped flit returns one
credit at most every two cycles, at the link rate. At most two credits
therefore become due in a cycle, and ``linkN_credit`` sends two a cycle, so
outside hold nothing waits. A release seen at cycle r is counted at r + 1 and
leaves on the pin at r + 2, and a dropped flit's credit leaves 3 cycles after
the flit is registered, against the limit of six.

After hold falls, the credits counted during hold leave first, at two a cycle.
The freeze ends 16 cycles before hold falls, and reads in those cycles can
count up to 16 credits. Reads then free one slot a cycle, so the backlog
shrinks by one a cycle, and a slot freed in the first cycle after hold falls
gets its credit 8 cycles later. The six-cycle bound therefore holds again once
the counted credits have been sent.

Open messages and deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~

A message holds at most 8 flits, and an eighth flit without ``end`` abandons
the message and is dropped. An open message therefore holds at most 7 slots.
With S sources, open messages hold at most 7S slots. For S up to 36 that is at
most 252, so at least 4 of the 256 slots are free or hold completed messages,
which will be read and freed without any further flit from the link. For
S = 37 and above 7S reaches 259, so every slot can be held by open messages,
and the partner has no credit left for the flits that would complete them. The
port then abandons its oldest open message when it finds no free slot and no
completed message, which breaks the only deadlock. At the default of 32
sources the open messages hold at most 224 slots.

Egress and port figures
~~~~~~~~~~~~~~~~~~~~~~~

- Egress. With four loaded ports each supplies 250 egress flits per 1,000
  cycles at 44% or less of its bank accesses, so the interleaver's one flit a
  cycle is the limit, and 1,000 is reached when a grant is ready in every
  cycle. The memory sink must take 1,000 flits of 16 bytes per microsecond.
  At 1.1 GHz the AXI4 W channel carries 1,100 beats in that time, so the
  figure needs ``axi_wready`` high in at least 91% of ``clk_fab`` cycles.
- Port, 8-flit messages. 500 flits are 62.5 messages, or 562.5 egress flits,
  well inside the egress. Both banks are at 100%.
- Port, 1-flit messages. 500 messages need 1,000 egress flits, a grant every
  two cycles to one port, and both banks at 100%. The egress, the grant spacing
  and both banks are all at their limit, so no bubble is allowed anywhere.

Trace sink
~~~~~~~~~~

The trace sink carries 64 bits per ``clk_tp`` cycle at 625 MHz, which is
312.5 flits per 1,000 core cycles before framing. A frame of F flits takes
2F + 2 words, so it carries 312.5 x F / (F + 1) egress flits per 1,000 core
cycles.

.. list-table::
   :header-rows: 1

   * - Frame
     - Words
     - Egress flits per 1,000 core cycles
   * - 8-flit message (F = 9)
     - 20
     - 281
   * - 1-flit message (F = 2)
     - 6
     - 208
   * - count report (F = 1)
     - 4
     - 156

With the trace sink selected, one port at full rate with 8-flit messages needs
562.5 egress flits, so the framer holds the interleaver back and the links
slow through their credits. In LOW the trace sink is faster than the core.

Budgets across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pin budgets count from the mean clock arrival at the registers. Minimum input
and output delays are 0 ps. The time inside is the period less the setup
uncertainty and the budget.

.. list-table:: Top pins
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside
     - Time inside
     - Use inside (estimate)
   * - links, FULL
     - ``clk_dbg``
     - 450 ps
     - 520 ps
     - port receiver register at the pins, 150 ps
   * - links, LOW
     - ``clk_aon``
     - 1,800 ps
     - 2,080 ps
     - as in FULL
   * - AXI4
     - ``clk_fab``
     - 400 ps
     - 482 ps
     - ``u_axi`` register to the south pins, 130 ps
   * - trace
     - ``clk_tp``
     - 560 ps
     - 992 ps
     - ``u_trace_sink`` register to the east pins, 120 ps
   * - ring
     - ``clk_ring``
     - 5,000 ps
     - 4,700 ps
     - ``ring_out`` from port 3 back to the west edge, 400 ps
   * - fabric bus
     - ``clk_fab``
     - 500 ps
     - 382 ps
     - 80 um from each edge to its stage, 140 to 180 ps

The two fabric stages stand 160 um apart and have a whole ``clk_fab`` period
between them. Hold at FF with 0 ps minimum delay needs buffering on the input
pins whose registers are clocked late, up to the 5% of the period allowed
around the mean.

Inside the block the registered signals between a port and the top have one
core period. We split it so that each side can close alone, keeping 30 ps for
setup uncertainty and 100 ps for the skew across the hierarchy.

.. list-table:: Port pins in the port's constraints
   :header-rows: 1

   * - Pins
     - Input or output delay
     - Port keeps
     - Top keeps
   * - links, FULL
     - 480 ps
     - 490 ps
     - 30 ps for its pin buffer and stub
   * - links, LOW
     - 1,830 ps
     - 2,050 ps
     - 30 ps
   * - registered inputs from the top
     - 500 ps
     - 470 ps
     - 400 ps
   * - ``pw_accept``, ``lw_accept``, ``dd_accept``
     - 600 ps
     - 370 ps
     - 500 ps (register, two gates, wire)
   * - outputs to the top
     - 600 ps
     - 370 ps
     - 500 ps
   * - ring
     - 4,000 ps
     - 5,700 ps
     - ring wires between nodes
   * - ``mux_*``, resets
     - bounded at 2 ns
     -
     - synchronized inside the port

The tightest top share is the grant: from a port output to the interleaver's
grant register it crosses up to 125 um of wire (about 125 ps), 12 gates (about
265 ps) and a setup of 55 ps, 445 ps against 500. LOW uses the same delays
with a period four times longer, except the links. In SHIFT every functional
pin is constrained against ``scan_clk`` with 3,000 ps, as are ``scan_in``,
``scan_out`` and ``scan_en``.

Pins against the edges
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Top
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and spacing
     - Length needed
     - Edge length
   * - north
     - 595 (four links of 148, three others)
     - M5, 0.096 um
     - 14.2 um over each port
     - 68.6 um a port
   * - south
     - 198 (AXI4)
     - M5, 0.096 um
     - 19.0 um
     - 129 um planned span
   * - east
     - ``fab_out`` 288
     - M6, 0.128 um
     - 36.9 um
     - 60.4 um port row
   * - east
     - 67 (``tp_*``, ``clk_tp``)
     - M4, 0.096 um
     - 6.4 um
     - 57 um planned span
   * - west
     - ``fab_in`` 288
     - M6, 0.128 um
     - 36.9 um
     - 60.4 um port row
   * - west
     - 131 (ring 98, resets 4, test 26, clocks 3)
     - M4, 0.096 um
     - 12.6 um
     - 74 um planned span

A link has 145 inputs and 3 outputs. AXI4 has 47 pins on AW, 147 on W and 4 on
B. The spacing is two tracks of the ASAP7 pitches (M4 and M5 0.048 um, M6
0.064 um).

.. list-table:: Port
   :header-rows: 1

   * - Edge
     - Pins
     - Length needed at 0.096 um
     - Span
   * - north
     - 150 (links 148, clocks 2)
     - 14.4 um
     - 68.6 um
   * - south, centre end
     - 362 (bank, queue, count and rate signals)
     - 34.8 um
     - 43 um
   * - south, outer end
     - 114 (ring, test, resets, mux controls, ``port_id``)
     - 10.9 um
     - 22 um

Outline
~~~~~~~

We take an average cell of 0.12 um2, about one scan flop (0.36 um2) in six
cells with logic cells of about 0.07 um2 (estimate).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Each
     - Area
   * - port cells
     - 20,000
     - 0.12 um2
     - 2,400 um2
   * - port core at 58%
     -
     -
     - 4,138 um2, about 68.6 x 60.4 um
   * - top cells
     - 16,000
     - 0.12 um2
     - 1,920 um2
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84 um
     - 5,618 um2
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42 um
     - 1,404 um2
   * - ``fakeregfile_128x64``
     - 3
     - 8.36 x 33.6 um
     - 843 um2
   * - port blocks
     - 4
     - 4,138 um2
     - 16,552 um2
   * - top total
     -
     -
     - 26,337 um2
   * - top core at 52%
     -
     -
     - 50,648 um2, about 318.3 x 159.1 um

The core height takes the port row (60.4 um) and the bank row (84 um) with a
14.7 um band between them for the turn from the port pins to the banks and the
clock feed. Its width takes four ports and three 12 um channels (310.4 um)
with about 4 um to spare on each side. Under each port the two banks and their
gap take 16.72 + 14 + 8.36 = 39.1 um, which leaves a centre band of about
71 by 84 um between the banks of ``u_port1`` and ``u_port2``. Each fabric stage
of 288 flops takes about 105 um2 of its 9.8 by 60 um channel.

These areas are estimates. The measured areas of the synthesized levels
replace them at RTL freeze, when the outline and utilization are fixed.

Pulse floor and duty cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz both phases of ``clk_dbg`` are 500 ps only if no stage distorts
them, and the two phases always add up to the period. A phase of at least
500 ps on both sides is therefore met only with zero distortion. At SS an
``INVx4`` output rises 4.8 ps slower than it falls (28.8 against 24.0 ps at
20 ps slew and 11.5 fF). In a pair of equal stages with equal loads the second
undoes the first, so the feed and the mux output stage are built from matched
pairs. The latch-based gate (``ICGx2``) adds 3.1 ps at SS and 0.3 ps at FF,
and the combining stage adds about as much, which no pairing removes. We
expect the shorter phase at each mux output to be 494 to 497 ps at SS and
within 1 ps of 500 ps at FF (estimate). The project's own timing script reports
the shortest high and low phase at each mux output at SS and FF, and any phase
under 500 ps is carried as a listed miss with its figure. In simulation, where
cells have no delay, the switch test checks that no pulse is shorter than
500 ps on RTL and netlist.
