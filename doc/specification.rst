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
     - Cells (first synthesis)
     - Routing layers
     - Static IR-drop share
   * - ``trc_port``
     - ``u_port0`` to ``u_port3``
     - 20,000
     - 21,902 at 16 sources
     - M1 to M5
     - 0.5%
   * - ``trc_top``
     - top
     - 16,000 plus 11 macros
     - about 17,500 plus 11 macros
     - M1 to M7, power on M8 and M9
     - 2.5%

About 96,000 instances were planned in all, and the first synthesis gives
about 105,000 cells. The sizing parameter is ``SOURCES``, the number of
sources per port, accepted from 16 to 48. It moves the port's size more than
anything else and was set after the first synthesis to bring ``trc_port``
nearest 20,000 cells. The port had 24,245 cells at 32 sources, 22,972 at 24
and 21,902 at 16 (run record Port sizing from the first synthesis), so the
RTL default is 16, and the top instantiates the ports without an override.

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
  Message rules. After a core reset it ignores the link until the port has
  sent its credit restart.
- The context table holds one entry per source in flops: open flag, class,
  head, second and last slot, length, sequence and discard state. Above 36
  sources it also keeps the open messages in age order for rule 7. At the
  default of 16 sources that logic is not built.
- The slot allocator keeps a 256-bit free bitmap and a two-stage search that
  fills a short queue of free slots. A flit is admitted on its credit alone,
  since a credit is a free slot.
- Each admitted flit enters the 8-entry write buffer. From there its payload is
  written at its slot in the payload bank, and the link entry of the previous
  slot of its message is set to point at it. A bank takes the port's writes
  only in cycles in which it is not read.
- Completed messages are appended to the completion queue of their class. Each
  queue is two chains used alternately and threaded through the link bank, so
  a queue holds as many messages as there are slots while only heads and tails
  are in flops.
- Abandoned messages become discard descriptors, which the bank controller
  walks through the link bank without sending anything. Their slots and
  credits return through the normal release path.
- The credit return sends at most two credits a cycle. While the top requests
  hold it counts credits instead, and sends the count after hold falls.
- Per-source saturating counters record overflows and losses and offer count
  reports to the interleaver.
- The ring node holds the port's registers. The port also contains its own
  clock mux, a test mux at its ``clk_ring`` root and its reset synchronizers.

Bank controllers
~~~~~~~~~~~~~~~~

Each port has a 256x128 payload bank and a 256x32 link bank in the top, and
one bank controller (``u_bank0`` to ``u_bank3``) that owns the address mux of
both. A read walk starts at a message's head slot and follows the
``next_slot`` field of each link entry, one slot a cycle, so the link read of
one cycle gives the address of the next. Reads take priority, and the port's
writes use every cycle in which their bank is not read. A discard walk reads
only the link bank, so payload writes go on during it. The payload read data
is registered at the bank before it travels to the interleaver. The closing
entry of the message (the link entry of its last slot but one, or of its only
slot) goes back to the port straight from the link bank's output, as the
refill of its queue chain. Every slot of a read or discard walk is released
once.

Interleaver
~~~~~~~~~~~

The interleaver draws completed messages and count reports from the four
ports. Count reports come first, then message classes 0 to 3 in strict
priority, with round robin between ports inside each. The grant is one cycle
of about 12 gates between registers. The interleaver emits one 128-bit flit
per core cycle: a header flit built from the descriptor, then the payload
flits, or a single count-report flit. A message is never interleaved with
another. Messages of one source and class leave in the order in which they
completed, and any other order is free. When the framer holds the stream
back, the interleaver pauses all four walks together.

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
  stays part filled for ``FLUSH_IDLE`` core cycles is padded with filler
  flits, which go in only between messages.

Fabric bus
~~~~~~~~~~

``fab_in`` reaches ``fab_out`` through two ``clk_fab`` register stages with
no logic and no reset. The bus only crosses the block, as the neighbours
require (memory controller to the west, I/O hub to the east).

Register ring
~~~~~~~~~~~~~

The ring runs on ``clk_ring`` from ``ring_in`` through the top node and
ports 0 to 3 to ``ring_out``. Each node forwards a word in one cycle. Control
registers live in the ring domain and reach the core or the ``clk_fab``
domain through a synchronized update. Status reads are a request to that
domain and an acknowledge. ``STATUS`` is the exception and is read from
synchronizers in the ring domain.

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

1. ``u_regs`` passes ``RATE`` bit 0 into ``clk_aon`` as ``rate_target``. When
   it differs from the selected clock and ``quiet`` is seen low, the rate
   controller raises ``switch_request``.
2. ``u_rate_seq`` raises ``hold_request`` to the four ports and raises
   ``freeze`` 18 core cycles later. The count covers the 16 cycles in which
   flits may still reach the pins after ``linkN_hold`` rises, the register in
   front of ``linkN_hold`` and the pin register. From ``freeze`` on the
   interleaver makes no new grant and pops no count report, and the message
   in progress finishes.
3. ``u_rate_seq`` raises ``quiet`` once every port reports ``drained`` and
   every bank controller and the interleaver report ``idle`` for 8 cycles in a
   row. The flags come from registers at different depths of the pipelines, so
   one cycle of agreement is not enough.
4. The rate controller drops the old clock's enable at all five muxes and waits
   until all five report that gate closed. It then raises the new clock's
   enable and waits until all five report it open. It changes ``rate_low``
   and lowers ``switch_request`` 3 ``clk_aon`` cycles later.
5. When ``u_rate_seq`` sees ``switch_request`` fall, it lowers ``quiet`` and
   ``freeze`` and takes ``link_rate_low`` from ``rate_low``. Sixteen core
   cycles later ``hold_request`` falls, and one cycle after that each port
   lowers ``linkN_hold`` and sends its counted credits.

Nothing passes between the top and a port while the five muxes stop and
start at different moments, because the freeze spans the whole change. The
debug PLL may stop only while ``link_rate_low`` is 1, since a glitch-free mux
cannot leave a stopped clock, and ``clk_dbg`` must rest low while it is
stopped. The clock gate latch on the ``clk_dbg`` side of each mux is not
reset and holds while ``clk_dbg`` is high. A ``clk_dbg`` stopped high at
power-on, with that latch at 1, therefore holds the mux output high, and the
core gets no ``clk_aon`` edge until ``clk_dbg`` first falls, which can end the
high phase at any point of ``clk_aon``.

A switch completes only when the message in progress has entered the selected
sink's FIFO, so a sink that stays stalled also holds the switch.

The rate controller, the switch state of ``u_rate_seq`` (its synchronizers,
its state and ``quiet``) and ``link_rate_low`` are reset only at power-on,
when ``rst_core_n`` and ``rst_ring_n`` are low together. A core reset raises
``hold_request`` and ``freeze``. Outside a switch it also starts the release
again, so ``freeze`` falls as soon as the reset ends and ``hold_request``
16 core cycles later. During a switch the sequence goes on, and a core held in
reset counts as drained, so a switch can finish during a long core reset.
After a core reset each port keeps its own hold until it has sent its credit
restart and the 256 credits that follow.

Protocol model findings
-----------------------

The credit, hold and ordering rules and the port pipeline were model-checked
(Rhodolite-TRC protocol models). Each counterexample settled a rule, listed
here with the document that now carries it. The cases are described in the
Rhodolite-TRC protocol models, Counterexamples and rule changes.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - Stated in
   * - L1
     - From the fall of ``rst_core_n`` until the credit restart has been sent,
       the port drops every flit without a credit and without a count. The
       restart is sent no earlier than 16 core cycles after the reset ends.
     - Rhodolite-TRC interface specification, Credit restart after a core
       reset
   * - L2
     - Rule 7 applies only when every slot belongs to an open message.
     - Rhodolite-TRC interface specification, Message rules
   * - L3
     - The rate controller raises ``switch_request`` only while it sees
       ``quiet`` low.
     - Rate switch above
   * - L4
     - The switch state of ``u_rate_seq`` is reset only at power-on, and a
       port keeps its own hold after a core reset until its restart.
     - Rate switch above
   * - L5
     - A port whose rule 7 is due is not drained, so quiet cannot be reported
       while its discard is still to come. The RTL starts rule 7 within two
       cycles, while the flit's buffer entry keeps ``drained`` low, and the
       sequencer needs 8 idle cycles before quiet.
     - Rate switch above
   * - P1
     - A discard descriptor is offered only after every link write queued
       ahead of it has been accepted.
     - Rhodolite-TRC microarchitecture, Port and bank controller
   * - P2
     - ``cq_valid`` of a class is 0 while an append write to the head slot of
       the chain in turn waits.
     - Rhodolite-TRC microarchitecture, Port and bank controller
   * - P3
     - An append to a chain of one message that is popped in the same cycle
       must not write the popped head slot.
     - Rhodolite-TRC microarchitecture, Port and bank controller

The RTL meets three of these rules in its own way, and the pipeline model now
checks them as built.

- P1. The walk reads only the link bank, and a later payload write to a
  reused slot stays behind the abandoned one in the write buffer, so the RTL
  waits for the link writes alone.
- P2. Besides the rule above, a pop that meets such an append write, because
  ``cq_valid`` was registered before the write became pending, takes the next
  head from the write's data and cancels the write.
- P3. Instead of delaying the append by a cycle, the RTL hands the new message
  straight to the chain's head.

The models left one choice open, whether credits are counted from the rise of
hold or from the quiet point. Credits are counted from the rise of
``linkN_hold`` (Rhodolite-TRC interface specification, Credits and hold).

Crossings and resets
--------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - core
     - ``clk_tp``, ``clk_fab``
     - two-clock FIFOs, Gray pointers published one step a cycle, commit per
       frame or burst, two-stage synchronizers
   * - ``clk_tp``, ``clk_fab`` resets
     - core
     - a clear request synchronized into the core, which resets both FIFO
       pointers and is acknowledged back
   * - ``clk_ring``
     - core, ``clk_fab``
     - control registers marked unstable 4 ring cycles before each update,
       stable flag synchronized
   * - core, ``clk_fab``
     - ``clk_ring``
     - status captured in one cycle of its domain, request and acknowledge
       synchronized
   * - ``clk_ring``
     - ``clk_aon``
     - ``RATE`` bit 0 through a synchronizer
   * - ``clk_aon``
     - ``clk_ring``
     - ``rate_low`` and ``switch_request`` through synchronizers, for
       ``STATUS``
   * - ``clk_aon`` (rate controller)
     - each mux's ``clk_dbg`` and ``clk_aon`` sides
     - synchronizers inside each clock mux
   * - mux status, ``quiet``
     - ``clk_aon``
     - synchronizers at the rate controller
   * - ``switch_request``, ``rate_low``
     - core
     - synchronizers in ``u_rate_seq``
   * - each reset input
     - its domain
     - asynchronous assert, synchronized release

Every crossing is bounded at the shorter of the two periods with
``set_max_delay -ignore_clock_latency`` and has its hold check removed, as
given in the Rhodolite-TRC timing constraints, Crossings and asynchronous
inputs.

All functional registers use a synchronous reset from their domain's reset
synchronizer, because ASAP7 scan flops have no asynchronous reset. Reset
synchronizers and mux synchronizers stay out of the scan chains. The clock mux
flops are reset asynchronously at power-on, since ``clk_dbg`` may be stopped
then. Their inputs equal their reset values at that time, so the release needs
no synchronizer. The FIFO write pointers are reset by the read side's reset,
synchronized into the core, and not by ``rst_core_n``. The rate register, the
rate controller, the clock selection and the switch state of ``u_rate_seq``
are reset only while ``rst_core_n`` and ``rst_ring_n`` are low together, so a
reset of one domain never switches the clock. What each reset does at the pins
is given in the Rhodolite-TRC interface specification, Resets.

Scan
----

``test_mode`` selects ``scan_clk`` at every clock root and ``scan_en``
selects shift. The flow's scan insertion crashes on ASAP7, so chains are built
per level by the project's own OpenDB script. Before global placement every
eligible flop is swapped to its scan twin (``SDFH``, same drive and threshold
voltage), with ``SE`` on ``scan_en``. Right after global placement the chains
are stitched in nearest-neighbour order from ``scan_in``, and the scan
outputs, tied to 0 in the RTL, are driven by the last flop of each chain.
Scan ports are declared in the RTL of both levels.

Reset synchronizers, the clock mux flops (asynchronous reset) and every
synchronizer stay out of the chains. ``SDFH`` has only ``QN``, so each stage
inverts, and a chain of odd length delivers its pattern inverted. Each flop's
chain follows from its clock, traced back through buffers and clock gates to
its test mux.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Functional clock
     - Flops (plan)
     - Flops (first stitch)
   * - 0
     - top
     - core
     - 1,900
     - 2,909
   * - 1
     - top
     - ``clk_fab``
     - 900
     - 1,298
   * - 2
     - top
     - ``clk_tp``
     - 150
     - 233
   * - 3
     - top
     - ``clk_ring``, then ``clk_aon`` (rate controller)
     - 400
     - 179 + 12
   * - 4 + 2p
     - port p
     - core
     - 3,100
     - 4,900
   * - 5 + 2p
     - port p
     - ``clk_ring``
     - 200
     - 104

A chain stays inside one functional clock domain, except chain 3, which
passes from the ring flops to the rate controller through a lock-up latch
(``scan_lockup_3_1``, a ``DLLx1`` clocked by the last ring flop's clock, so it
holds the bit through the high phase). The rate controller's ``clk_aon`` root
therefore also gets a test mux (``u_test_mux_aon``), like ``clk_fab``,
``clk_tp`` and ``clk_ring`` in the top, and each port has one at its own
``clk_ring`` root (``u_ring_test_mux``) for chain 5 + 2p. The first stitch
leaves 16 flops of a port and 136 of the top out of the chains. The longest
chain, a port's core chain of 4,900 flops, shifts in 49 us at 100 MHz.

Floorplan
---------

The outline is a rectangle about 2:1, wide east-west. Utilization is 58% in
the ports and 52% at the top. It counts the synthesized cells, each flop at
the area of its scan twin, plus SRAM macros and port blocks, over the core
area. Buffers, clock trees and hold repair come on top of it.

RTL freeze is declared at commit ``a2b615c``. At that RTL the outlines are the
following, and they join the sign-off limits from here on.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells counted
     - Core (um)
     - Die (um)
     - Die area (um2)
   * - ``trc_port``
     - 3,502.4 um2 (22,760 cells, 5,020 flops)
     - 82.890 x 72.900
     - 85.080 x 75.072
     - 6,387.1
   * - ``trc_top``
     - 2,956.3 um2 of cells, 33,413.6 um2 of SRAMs and ports
     - 384.966 x 181.710
     - 389.304 x 186.048
     - 72,429.1

The routed port measures 3,740.7 um2 of cells, 62.4% of its core, in the
sign-off run on the layout of commit ``b885874``.

- Port row. ``u_port0`` to ``u_port3`` stand west to east along the north edge
  of the core, with channels of 12 um between them. ``u_port2`` and
  ``u_port3`` are mirrored about the y axis. The mirrored copies are placed so
  that their M5 pins fall on the top's M5 tracks.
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
  outputs. Its first register stage stands in the channel between
  ``u_port0`` and ``u_port1``, its second in the channel between ``u_port2``
  and ``u_port3``, each bit level with its pin. The flow places them there
  ahead of global placement and holds them while the rest is placed.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - four links in port order over their ports, the ports' scan pins
       (``scan_in`` and ``scan_out`` bits 4 to 11) among each port's link pins,
       ``link_rate_low``, ``clk_dbg`` and ``clk_aon`` at the centre
     - M5
   * - south
     - AXI4 in the middle 40% of the edge
     - M5
   * - east
     - ``fab_out`` beside the port row, ``tp_*`` and ``clk_tp`` near the trace
       FIFO
     - M6 for the fabric bus, M4 for the rest
   * - west
     - ``fab_in`` beside the port row, ring, resets, the top's scan pins,
       ``test_mode``, ``scan_en``, ``clk_fab``, ``clk_ring`` and ``scan_clk``
       in the south half
     - M6 for the fabric bus, M4 for the rest

Pins stand on every second track of their layer. The ports route M1 to M5 and
the top M1 to M7. Over the ports the top routes only on M6 and M7, and over
the SRAMs only on M5 to M7, since the macros block M1 to M4.

Power grid
----------

- Port. M1 and M2 rails on the cell rows and M5 straps (0.12 um wide, about
  3 um pitch) across the whole block. The M5 straps are the port's supply pins.
- Top. M1 and M2 rails, M5 straps at 5.4 um pitch, and M6 and M7 straps at
  10.8 um pitch over the whole core. Extra M6 straps halve the M6 pitch over the
  SRAM row, and M7 straps at 5.4 um pitch lie over each SRAM. M8 straps (2.0 um
  wide at 6.0 um pitch) and M9 straps (2.0 um wide at 6.0 um pitch) carry no
  signals and are fed from the bumps. The M9 straps are the top's supply pins.
  The M6 straps land on the ports' M5 straps, and the grid keeps a halo of
  1.0 um on the north side of each port so that the M5 straps reach the first
  row above it.
- SRAMs. Their supply pins are M4 rails. M5 straps over each macro join them to
  the M6 straps.

The static IR-drop limit of 3% per rail is shared out as 0.5% inside a port
and 2.5% in the top grid down to the port's pins and the SRAM pins, since the
drop inside a port adds to the drop of the top grid at its pins. The split
follows the measured drops. A port's own grid reached 0.12% on its straps
(run P9), so half a percent leaves it four times that, while the top grid,
which carries the SRAM row's current from single bump points along M8 and M9,
needs the rest (2.37% on VDD and 2.18% on VSS in run T7). We assume one
bump per rail every 50 um in both directions over the block, with one source
point on the M9 strap under each bump, until the chip's bump map is known. The
first VDD bump is 25 um from the die's lower-left corner in x and y, and the
VSS bumps are offset from the VDD bumps by half a pitch in x. Because each bump
feeds a single point, the current of the SRAM row spreads along M8 and M9 from
the bump columns, and the M8 and M9 widths are set for this.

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

The block draws about 82 mW, or about 117 mA at 0.7 V, over about 0.07 mm2.
A port draws about 8 mW. The workload's activity replaces the cell figure once
it runs on the netlist.

Clock structure
---------------

.. list-table:: Clock roots
   :header-rows: 1

   * - Root
     - Instance
     - Drives
   * - top core mux
     - ``u_clocks/u_clock_mux`` (``trc_clock_mux``)
     - bank controllers, interleaver, framer, write sides of the FIFOs,
       ``u_rate_seq``, core side of ``u_regs``
   * - port core mux, four
     - ``u_portN/u_clock_mux`` (``trc_clock_mux``)
     - the port's core
   * - ``clk_aon``, ``clk_fab``, ``clk_tp``, ``clk_ring``
     - test muxes in ``u_clocks`` (``trc_clock_test_mux``)
     - rate controller and its side of ``u_regs``, sinks, fabric bus, top ring
       node
   * - port ``clk_ring``, four
     - ``u_portN/u_ring_test_mux`` (``trc_clock_test_mux``)
     - the port's ring node and registers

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
Design by Merge and Split Methods", section V. The RTL gates the wide groups
below through ``trc_clock_gate``. Other registers with an enable are built
from enable flops.

.. list-table:: Clock-gated register groups
   :header-rows: 1

   * - Unit
     - Group
     - Enable
   * - ``u_write_buffer``
     - payload of each of the 8 entries, 128 bits
     - a flit is copied into that entry
   * - ``u_context``
     - each source's class, slots, length and sequence, 35 bits
     - the write-back of that source's entry
   * - ``u_interleaver``
     - each of the 5 skid-buffer entries, 129 bits
     - the stream is backed up into that entry

After placement and before the tree is built, a gate whose loads spread over a
bounding box above 400 um2 is split. We cut the box across its longer side at
the midpoint until each part is under the target, then clone the gate into the
centre of each part, as in the regional clock gate splitting of "Regional
Clock Gate Splitting Algorithm for Clock Tree Synthesis", sections II and III.
A part of 400 um2 keeps the gated subtree under about 60 ps (estimate), which
the enable's setup can afford at 1.0 GHz. If a gate enable still fails after
the tree, its group is split again and the tree rebuilt.

In the first split, each of the eight write-buffer payload gates of a port
(128 loads over 830 to 930 um2) became three gates, and each of the five
interleaver skid-buffer gates (129 loads over about 2,260 um2) became five.
The 16 context gates (27 loads, 160 to 290 um2) stay whole. A port then has 42
gates and the top 27, and no part spans more than 382 um2.

The tree builder sees only the registers below each root. The insertion delay
is then made up by delay chains, sized at the slow corner from the mean clock
arrival at the registers. The chains are built of ``BUFx2`` cells, except the
top's core chain and the feeds of the port muxes, which are built of pairs of
equal inverters that keep the clock's phases (see Pulse floor and duty cycle):

- At the top, each root (core mux, ``clk_aon``, ``clk_fab``, ``clk_tp`` and
  ``clk_ring``) gets a chain on the functional input of its test mux, up to a
  mean arrival of 600 ps. All roots take ``scan_clk`` in the shift mode, round
  the chains: each test mux's scan input gets a chain of its own (a scan leg)
  that brings its registers' mean to that of the latest root, or later where
  a port's scan feed of its least length arrives later (below), so that the
  roots and the ports shift together. The shift mode has no insertion
  window. The chains stand ahead of the muxes so that the shift mode does not
  carry them: behind the muxes the registers would shift about 1,000 ps
  behind ``scan_clk``, and since paths between roots share only the scan
  clock's input buffer, the 5% early and late derates on that latency would
  leave up to about 100 ps of hold between roots to repair in the shift mode,
  with hold buffers that the full mode's setup has no room for. Ahead of the
  muxes the registers shift about 650 ps behind ``scan_clk``.
- In a port, the ``clk_ring`` root is delayed to the core's mean arrival by a
  chain after its test mux.
- The port's clock pins are left out of the top's tree. Each is fed from its
  top pin by a chain whose arrival at the port pin is the top's core mean
  arrival (600 ps, or more where the top's tree alone is longer) less the
  port's own latency, which the port's flow writes from its extracted layout.
  ``scan_clk`` is fed to the top's mean arrival in the shift mode less the
  port's latency in that mode, and ``clk_ring`` follows the top's ring
  registers. The feeds are built of ``BUFx8`` SLVT buffers. A feed longer
  than 80 um gets a buffer every 80 um even where it then arrives late.
  The scan feeds start at the scan pin's input buffer on the west edge, and
  port 3's, about 360 um long, arrives about 70 ps after the roots' own
  latest shift arrival at SS; the scan legs therefore bring the top's
  registers to the arrival of the slowest scan feed (646.4 ps in the
  development run D3, on the tree stage's estimate).
- The tree builder is given only the root nets below the test muxes and the
  gated nets. Its own latency balancing would otherwise delay the clock mux
  synchronizers, which sit on the feed nets, to the core's latency.
- The top's clock buffers are SLVT, because its trees span the die. The
  port's are LVT, like the flops.
- The tree builder grows each gate's branch apart from the free registers of
  its root and does not balance the two. Before the root chains are sized,
  each gate's output gets a chain of its own that brings its registers' mean
  arrival to that of the root's free registers.
- Every clock pin must meet the 60 ps slope limit at TT, and the tree builder
  can hang a register where a long wire slows its edge. After the tree is
  built, a register left on a trunk net moves to the nearest leaf net below
  it; at the top, a net of more than 16 registers gets a leaf buffer at their
  centre; and a register or clock gate more than twice the leaf cluster
  diameter from its net's driver (50 um at the top, 80 um in the port) moves
  behind a buffer of the tree's smallest size at the centre of its group.
  Where the net's driver is a buffer, the new buffer takes the driver's
  input net, so the far sinks keep their level of the tree and about its
  latency. At the top the rule finds seven registers in the development run
  D4: the four registers of the clock block's power-on and
  ring reset synchronizers and the first stages of two synchronizers beside
  them, 81 to 147 um from ``clk_ring`` buffers among the ring node's
  registers, and one bank register at 50.4 um. The port has none
  (its farthest sink stands 20.3 um from its driver).

The chains are sized on the flow's estimate, so the estimate must match
extraction. The tree's nets are routed with double spacing, and with the kit's
correlation value for M5 the estimate put every tree 30 to 55 ps later than
extraction (runs P9 and T7). The flow keeps M5's resistance for clock wires and
takes a capacitance fitted on the extracted trees of each level: 0.140 fF/um in
the port (run P9) and 0.139 fF/um at the top (run T9, where 0.125 fF/um had put
the core's registers 14 ps ahead of extraction).

The 100 ps of core skew across the hierarchy is split between the five trees
as follows:

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
   * - spread of a port's core registers
     - 30 ps
   * - spread of the top's core registers
     - 60 ps
   * - offset of any tree's mean from 600 ps
     - 10 ps
   * - estimate against extraction
     - 20 ps

The earliest register then arrives at no less than 600 - 10 - 30 ps, from the
top's tree, and the latest at no more than 600 + 10 + 30 ps, so the five trees
span at most 80 ps on the flow's estimate and leave 20 ps for the difference
between the estimate and extraction. The same split keeps every register inside
the 600 ps insertion window of plus or minus 50 ps.

ECO provisions
--------------

A late fix must be possible in metal alone, so each level carries spare cells
in its base layers. They are placed after global placement, scan stitching and
clock gate splitting, fixed at legal sites, and the detailed placement
legalizes the other cells around them. The later steps leave them where they
stand.

Kinds
~~~~~

A fix of one to a few gates needs an inversion, a buffer, the basic NAND and
NOR, a compound AND-OR gate of each polarity, a parity, a select, a register,
a clock gate and a constant. Each spare is the cell that the level already
uses for that function: the logic is mostly RVT at drive x1 (the port's
synthesis gives 65% RVT, 25% LVT and 10% SLVT, led by ``AO21x1``, ``NOR2x1``,
``NAND2x1``, ``INVx1`` and ``OAI21x1``), the parity cells are the ``x2`` cells
that synthesis picks, and the registers are LVT, like every flop of the design.

.. list-table:: Spare kinds, one of each in a cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Note
   * - inv, buf
     - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     -
   * - nand2, nor2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     -
   * - aoi21, oai21
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     -
   * - xor2, xnor2
     - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     -
   * - mux2
     - ``AO22x1_ASAP7_75t_R``
     - ASAP7 has no 2:1 mux cell. An ``AO22`` with the cluster's inverter on
       the select stands in, as synthesis builds the design's selects from
       AND-OR cells.
   * - flop
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - The functional registers are ``DFFHQNx1`` LVT, with the synchronous
       reset in their D logic, and scan swaps them for ``SDFHx1``, which has
       no reset pin. The registers with a reset pin (clock mux flops, reset
       synchronizers) are ``DFFASRHQNx1`` LVT. The spare is that cell: with
       ``SETN`` and ``RESETN`` high it is a plain register, a synchronous
       reset takes the cluster's ``NOR2`` or ``AOI21`` ahead of D, and
       ``RESETN`` serves an asynchronous one.
   * - icg
     - ``ICGx1_ASAP7_75t_R``
     - the design's clock gate
   * - tiehi, tielo
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - the cluster's own ties, and spares for a constant

Every spare input is tied through the two tie cells of its cluster: all inputs
low, except the flop's ``SETN`` and ``RESETN``, which are held high (inactive).
The flop's clock pin is tied low, so it is on no clock tree, and the chains are
stitched before the spares exist, so it is on no chain. Outputs are left open.
The ties are RVT because the flow's tie repair splits and moves the LVT ties
of synthesis (``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``) and leaves
other cells alone, as it leaves the RVT revision ties of the ID register.

The spares and their tie nets are named ``spare_<cluster>_<kind>`` and
``spare_<cluster>_tie_high`` or ``_tie_low``. All spares except the flops, and
the tie nets, are ``dont_touch``, so that no repair sizes, buffers or removes
them. The flops are left free, because a ``dont_touch`` flop stops the tree
builder (ODB-0370); being unclocked and unloaded, they are on no path that a
repair sees. ``dont_touch`` also refuses any new connection (ODB-0373), so an
ECO clears it on the cells and nets that it takes. The spares are held with
the status that DEF writes as ``FIXED`` (``FIRM`` in OpenDB), which the
detailed placement, the tree step and the timing ECO (which locks the other
cells around its own legalization and frees them again) all leave in place.
The spare flops are unclocked by design: the flow's timing check and the
hand-off constraint check leave their clock pins out of ``check_setup``.
Sign-off's own constrained check passes them unaided.

Count and spacing
~~~~~~~~~~~~~~~~~

Each level gets about 2% of its standard cells as spares, counted after global
placement without taps: 21,951 cells in the port give 34 clusters of 13, or
442 spares (2.01%). The spacing below decides where the share does not
reach: with the clusters placed at the free sites that they will take, a
cluster is added while a point of the logic area lies farther than 55 um from
the nearest spare of some kind, which leaves 5 um for cells that later steps
place in tiles outside the logic area. At the top that gave 45 clusters, or
585 spares (3.12% of 18,729 cells), in the development run D3.

The logic area of a level is the set of tiles, 20 rows (5.4 um) square, that
hold one of the level's own standard cells after global placement. The tile
at each signal pin belongs to it too, since the pin buffers and their hold
buffers are placed there later, and without it the top's north corners would
hold them over 100 um from the nearest spare. In the port
that is the whole core, 6,038 um2. At the top the macro rows hold no cells,
so the logic area is the band between the port row and the bank row, the gaps
and pin edges of the bank controllers, the centre with the interleaver and the
framer, the fabric channels between the ports and the west end with the ring
node and the rate controller. Clusters are seeded at points of the
logic area as far apart as possible and then moved to the median of the tiles
that each serves, which evens out the area of each. Each cluster is one run
of cells on one row, two sites apart (the flow pads each cell by one site),
at the nearest free sites inside the logic area, clear of taps, blocks and
SRAMs with their halos, placement blockages and held cells, and 6 um clear of
the points where the detailed placement puts the clock roots.

Every point of a level's logic area lies within 60 um (Manhattan) of a spare
of each kind. The limit keeps the wire that a fix adds inside the slew limit
at 1.0 GHz. Sign-off holds every signal pin to the Liberty limit of 320 ps at
each corner, and the flow repairs to 5 to 20% below it. The weakest spare
output is the rising ``NAND2x1``. At SS, with a 50 ps input slope and one
``INVx1`` load (0.58 fF), on the kit's signal wire (0.173 fF/um and
32.3 ohm/um, the correlation values of the flow's estimate), its slope at the
far end is about 246 ps at 90 um of wire and 273 ps at 100 um, taking the
far-end slope as the root sum of the cell's output slope and 2.2 times the
wire's Elmore delay (estimate). A fix's wire runs from the spare to the point
of the fix, at most the limit in Manhattan length, and we allow half again for
detours and the fix's other pins (estimate): 1.5 x 60 um = 90 um, 246 ps,
inside the 256 ps that a 20% margin leaves.

A clock gate taken from a spare drives a clock net, which sign-off holds to
60 ps at TT on clock pins. ``ICGx1`` into four register clock pins (2.0 fF)
reaches 60 ps at about 26 um of wire, and with the cluster's ``BUFx2`` behind
it at about 55 um (estimates, as above at TT). A clock gating fix therefore
takes the gate and the buffer of a cluster within about 35 um of its registers;
the spacing below meets that in the port everywhere and at the top over most
of the logic area.

.. list-table:: Spares after placement
   :header-rows: 1

   * - Level
     - Spares
     - Area
     - Leakage at TT
     - Largest distance
   * - ``trc_port``
     - 442 in 34 clusters (2.01%)
     - 58.0 um2 (1.6% of the routed cells)
     - 0.11 uW (0.4% of the level's)
     - 20.3 um (inverter), 16.0 um (clock gate)
   * - ``trc_top``
     - 585 in 45 clusters (3.12% of 18,729)
     - 76.8 um2
     - not read at placement
     - 52.3 um (inverter), at the spare step of D3

Revision ties
~~~~~~~~~~~~~

The revision field of the ID register comes from eight pairs of tie cells at
the top (``u_regs.u_revision.g_bit[N].u_high`` and ``.u_low``, N = 0 to 7,
``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``), one of which drives the
bit and the other is open (Rhodolite-TRC interface specification). The spare
step fixes each pair side by side where global placement put the driving one,
and sets both ``dont_touch``, so a metal edit that moves a bit from one cell
of its pair to the other has its source a few sites away.

The project's own check reports the spares of both levels by kind on the final
databases with their count, and the largest distance from the logic area to
each kind against the 60 um limit. It fails on a layout without spares, with
a kind missing, with a spare unfixed, off its sites or with an open input, and
with any distance over the limit.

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
     - 3% per rail, 0.5% port and 2.5% top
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
cycle is lost throughput. A discard walk reads only the link bank. A message
abandoned by overflow holds 7 slots and costs the link bank 6 writes and
7 reads over the 16 cycles of its 8 arrivals (81%), and the payload bank only
its 7 writes.

At the egress target the interleaver is the limit. An n-flit message takes
n + 1 egress flits, so with four loaded ports each port supplies 1,000 / 4 =
250 egress flits per 1,000 cycles.

- 8-flit messages: 250 x 8 / 9 = 222 payload flits, or 444 accesses of each
  bank per 1,000 cycles (44%).
- 1-flit messages: 125 messages, or 250 accesses of each bank (25%).

Grant pipeline and queue refill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycles of a grant are listed in the Rhodolite-TRC microarchitecture,
Grant and read timing. Counted from a grant in cycle G, the port sees
``cq_pop`` in G + 1 and the bank controller reads the head slot in G + 2.
The refill is the read of the closing entry and reaches the port straight from
the link bank's output, so for a message of one or two flits it reaches the
port in G + 3.
``cq_valid`` in cycle G is a register that reflects the port's state in
G - 1, so the grant latency, from that state to the first read of the walk,
is 3 cycles, within the 4 that the write buffer allows (below).

With 1-flit messages at the port rate, one class is popped every 2 cycles,
so each of its two chains is popped every 4 cycles. A chain popped in G + 1
gets its refill in G + 3, shows its next head in ``cq_valid`` from G + 4, and
can be granted in G + 4 and popped in G + 5, which is just in time. The refill
therefore cannot pass through a register at the bank. The interleaver also
grants a port at most every other cycle, so that a second grant always sees
the first one's pop.

Write buffer and grant condition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a bank is read, the port's flits wait in the write buffer. They arrive
one every two cycles, so every read cycle that the banks owe brings half an
entry. The port counts, in read cycles:

- the walks of the port that have been granted or accepted and not yet
  released,
- the discard descriptor offered in this cycle,
- the message offered in the last cycle, which the interleaver may pop in this
  one,
- the larger of the message being checked and any other message offered in
  this cycle.

A message is offered (``cq_valid``) only when twice the entries in use plus
this sum is at most 12. That keeps 2 of the 8 entries free once half an entry
is set aside for every owed read cycle. The 2 entries take the flits that
arrive in the 4 cycles between the state that the check sees and the first
read, so the grant latency must not exceed 4 cycles. A discard descriptor is offered by the same check
with its own walk length, and no message is offered while a discard
descriptor is ready. The interleaver never pops a port in two cycles running,
so the offer of the last cycle and the one of this cycle never both turn into
pops, and only the larger of the two is counted.

An 8-flit message can therefore be granted only with at most 2 flits waiting
and no other walk owed. Whether the banks then stay busy in every cycle at the
port target is measured by the workload run (``port_flits_per_kcycle``, with
1-flit and 8-flit messages).

Credit return
~~~~~~~~~~~~~

Credits come from two sources. A walk releases at most one slot a cycle, since
a bank controller runs one walk at a time, and a dropped flit returns one
credit at most every two cycles, at the link rate. At most two credits
therefore become due in a cycle, and ``linkN_credit`` sends two a cycle, so
outside hold nothing waits. A slot read in cycle r reaches the port as a
release in r + 1 and its credit is on the pin in r + 4. A dropped flit's
credit is on the pin 4 cycles after the flit is in the pin register. Both are
within the limit of six.

After hold falls, the credits counted during hold leave first, at two a cycle.
The freeze ends 16 cycles before ``hold_request`` falls, and reads in those
cycles can count up to 16 credits. Reads then free one slot a cycle, so the
backlog shrinks by one a cycle, and a slot freed in the first cycle after hold
falls gets its credit 8 cycles later. The six-cycle bound therefore holds again
once the counted credits have been sent.

Open messages and deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~

A message holds at most 8 flits, and an eighth flit without ``end`` abandons
the message and is dropped. An open message therefore holds at most 7 slots.
With S sources, open messages hold at most 7S slots. For S up to 36 that is at
most 252, so at least 4 of the 256 slots are free or hold completed messages,
which will be read and freed without any further flit from the link. For
S = 37 and above 7S reaches 259, so every slot can be held by open messages,
and the partner has no credit left for the flits that would complete them. The
port then abandons its oldest open message once every slot belongs to an open
message, which breaks the only deadlock. A slot held by a message that is
being discarded or read is not counted as open, since it will be freed
anyway. The logic for this rule is generated only above 36 sources. At the
default of 16 sources the open messages hold at most 112 slots.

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
     - about 95 um from each edge to its stage, 170 to 215 ps

The two fabric stages stand about 195 um apart and have a whole ``clk_fab``
period between them. Hold at FF with 0 ps minimum delay needs buffering on the
input pins whose registers are clocked late, up to the 5% of the period
allowed around the mean.

The port's pin budgets, which split each core period between the port and the
top, are derived in the Rhodolite-TRC timing constraints, Port budgets. The
tightest top share is the grant. From a port output, whose budget outside the
port is 600 ps with 100 ps of it kept for skew across the hierarchy, to the
interleaver's grant register it crosses up to 125 um of wire (about 125 ps),
12 gates (about 265 ps) and a setup of 55 ps, 445 ps against 500. The tightest
port share runs from the late inputs ``cq_pop``, ``cq_pop_class`` and
``dd_accept`` through the write-buffer check and the chain update into
``cq_valid`` and ``dd_valid``. In the first placement these paths have about
21 gate levels and miss by up to 405 ps (run record Placement of both levels),
so their next-state logic must be computed ahead from registers, with the late
inputs only selecting.

Pins against the edges
~~~~~~~~~~~~~~~~~~~~~~

The spans below are those of the pin plan on the die of the latest placement.

.. list-table:: Top
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and spacing
     - Length needed
     - Span
   * - north
     - 611 (four links of 148, the ports' 16 scan pins, three others)
     - M5, 0.096 um
     - 14.6 um over each port
     - 85.1 um a port
   * - south
     - 198 (AXI4)
     - M5, 0.096 um
     - 19.0 um
     - 156 um
   * - east
     - ``fab_out`` 288
     - M6, 0.128 um
     - 36.9 um
     - 81 um
   * - east
     - 67 (``tp_*``, ``clk_tp``)
     - M4, 0.096 um
     - 6.4 um
     - 65 um
   * - west
     - ``fab_in`` 288
     - M6, 0.128 um
     - 36.9 um
     - 81 um
   * - west
     - 115 (ring 98, resets 4, test 10, clocks 3)
     - M4, 0.096 um
     - 11.0 um
     - 83 um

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
     - 148 (links) and 2 (clocks)
     - 14.2 um and 0.2 um
     - 73.2 um and 6.0 um
   * - south, centre end
     - 362 (bank, queue, count and rate signals)
     - 34.8 um
     - 53.6 um
   * - south, outer end
     - 114 (ring, test, resets, mux controls, ``port_id``)
     - 10.9 um
     - 27.2 um

Outline
~~~~~~~

The plan took an average cell of 0.12 um2, about one scan flop (0.36 um2) in
six cells with logic cells of about 0.07 um2.

.. list-table:: First estimate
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

The first synthesis gives larger cells than planned: 0.145 um2 on average in
the port (3,509.6 um2 for 24,245 cells at 32 sources) and 2,563.2 um2 of top
cells. With ports of 85.128 by 75.360 um the top core of the latest placement
is 385.182 by 180.360 um at 51.9%. Its width takes four ports, three 12 um
channels and 4.32 um at each side. Its height takes the port row, the 84 um
bank row and the band between them for the turn from the port pins to the
banks and the clock feed. Under each port the two banks and their gap take
16.72 + 14.04 + 8.36 = 39.1 um. Each fabric stage of 288 flops takes about
105 um2 of its 12 um channel.

Pulse floor and duty cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz both phases of ``clk_dbg`` are 500 ps only if no stage distorts
them, and the two phases always add up to the period. A phase of at least
500 ps on both sides is therefore met only with zero distortion.

An inverting stage whose output rises later than it falls lengthens the phase
that enters it high by the difference, and the next inverting stage takes it
back if it is the same cell with the same load. In the kit's Liberty the
difference is small for an inverter and large for a NAND2. ``INVx2`` at 15 ps
of input slew and 0.9 fF rises in 10.9 ps and falls in 9.6 ps at SS (6.3 and
5.4 ps at FF). ``NAND2x1`` at 30 ps and 1.44 fF rises in 28.8 ps and falls in
20.3 ps at SS (17.1 and 10.5 ps at FF). A buffer's two inner stages differ in
size, so it never undoes its own difference: each ``BUFx2`` of a chain
lengthens the high phase by about 2 ps at SS (the top's core chain in the
clean run C9). We therefore build every stage between a clock pin and a mux output from
pairs:

- The ``clk_dbg`` and ``clk_aon`` feeds from the top's pins to the port pins
  are pairs of inverters of the feed buffer's size. The last pair stands
  beside the port pin and the other inverters are spread evenly, so that both
  inverters of a pair drive the same wire into the same cell.
- The top's core root chain, between the core mux and its test mux, is built
  of pairs of ``INVx2``. The other roots meet no floor and keep ``BUFx2``
  chains, because a paired chain spreads the early and late arrivals about
  twice as far as the derates alone, and the ``fab_in`` budgets, which count
  from one ``clk_fab`` register without common-path credit, would lose setup
  and hold by that spread.
- Each mux input passes an inverter pair.
- The output inverter of each gated leg is a NAND2 with both inputs on the
  gated clock. An edge then passes four NAND2 stages (the leg's output, the
  merge gate and the test mux's two gates), which pair off.

Two shares are left that no pairing removes. The latch-based gate does not
invert and shortens the high phase by about 3.5 ps at SS and 0.5 ps at FF.
The test mux's output ``NAND2x2`` drives the root buffer from a slower input
than its partner sees. We offset the gate with a sized mismatch in the mux
input pair: its first inverter is ``INVx1``, which rises later against the
``INVx2`` behind it. The offset is about the gate's share at SS and smaller at
FF, where the gate's share is small too. The shares of the port's mux in the
tree stage of the trial P23a (placement estimate, late analysis) are listed below.

.. list-table:: Phase shares at the port's mux output (ps of high phase)
   :header-rows: 1

   * - Stages
     - SS
     - FF
   * - input pair, ``INVx1`` and ``INVx2``
     - +2.9
     - +0.3
   * - clock gate, ``ICGx1``
     - -3.5
     - -0.5
   * - leg output ``NAND2x1`` and merge ``NAND2x2``
     - +2.0
     - +0.4
   * - functional ``NAND2x1`` and output ``NAND2x2``
     - +0.3
     - -1.1
   * - mux in all
     - +1.7
     - -0.8

The project's own timing script takes each phase from the early and from the
late analysis and keeps the shorter, and in P23a the two analyses differ by
0.4 to 0.6 ps because the early one sees shorter slews. No arrangement makes
both exact at both corners, so we expect the shorter phase at each mux output
to be 497.5 to 499 ps at SS and 498.5 to 499 ps at FF (estimate), and the
floor stays a listed miss of 1 to 3 ps at the port muxes. At the top's core
mux a further 6 ps or so are lost ahead of the mux, on the ``clk_dbg`` input's
modelled driver and wire. The figures after routing stand in the closure
record. The script reports the shortest high
and low phase at each mux output at SS and FF, and lists the worst mux's
path stage by stage from the top's clock pin. In simulation, where cells have
no delay, the switch test checks that no pulse is shorter than 500 ps on RTL
and netlist.
