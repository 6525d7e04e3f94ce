Rhodolite-TRC integration notes
===============================

Rhodolite-TRC is handed to chip integration as one hard block, ``trc_top``,
that contains its four ``trc_port`` partitions and eleven SRAM macros. These
notes give what the chip must provide around it. The pins and registers are
specified in the Rhodolite-TRC interface specification, and the sizes and
budgets are derived in the Rhodolite-TRC specification. Whether the block is
signed off, and with which open items, is stated in the README.

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/trc_top``
and ``build/handoff/trc_port``. With ``PORT_RELEASED=1`` the port's files are
taken as released and only copied.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - routed layout. In ``trc_top.gds`` the four ``trc_port`` cells hold the
       port's layout, and the SRAM cells are empty (see below)
   * - ``LEVEL.lef``
     - abstract: die box, every signal pin with its layer and shape, ``VDD``
       and ``VSS`` pins, obstructions by layer
   * - ``LEVEL.MODE.CORNER.lib``
     - timing model for each mode (``full``, ``low``, ``shift``) and corner
       (``SS``, ``TT``, ``FF``), nine a level
   * - ``LEVEL.latency.MODE.CORNER``
     - mean clock arrival at the level's own registers for each clock, in ps,
       nine a level
   * - ``LEVEL.v``
     - netlist with the scan chains, without taps and fillers. ``trc_top.v``
       instantiates ``trc_port`` and the SRAMs as cells
   * - ``LEVEL.CORNER.spef``
     - parasitics for ``SS``, ``TT`` and ``FF``
   * - ``LEVEL.MODE.sdc``
     - constraints of each mode in plain SDC, written from the block's own
       constraints by ``scripts/handoff_sdc.sh`` and read back alone at SS
       and FF (``HANDOFF_SDC_SCRIPT`` names another writer, and empty copies
       the block's files)
   * - ``trc_top.pins``
     - pin order of ``trc_top``, written by ``scripts/pin_order.py`` from the
       routed database

Each timing model is written in a session that holds its corner alone, since
with several corners loaded the fast view would get the slow clock-to-output
and hide hold misses. The models of ``trc_top`` use the port model of the same
mode and corner. They are written without input drivers, which would be
counted into every arc. Their delay arcs carry no derate, which the integrator
applies. Their setup, hold, recovery and removal values carry the block's own
derates (5% early and late, as its constraints set them) on the clock and data
paths behind each pin, since the integrator's derates do not reach a timing
check: ``flow/views.tcl`` writes the model without derates and shifts each
check value by the difference that the derates make on the worst path from
its pin.
Each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path``,
the earliest and latest register of that clock, with the registers inside the
ports counted through the port model. The earliest are usually the clock mux
synchronizers ahead of the roots. The latency files give the mean arrival,
from which the block's budgets are counted.

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics, the ones that the timing models and the sign-off runs use. The
abstract blocks every layer that the level occupies over the whole die, which
is the implant layers and M1 to M8 of ``trc_top`` and the implant layers and
M1 to M5 of ``trc_port``. M9 of ``trc_top`` is blocked only between its supply
straps, so that the chip's grid can land on them from above.

The kit's SRAM views (``fakeram_256x128``, ``fakeram7_256x32``,
``fakeregfile_128x64``) have LEF and Liberty but no layout, so their cells in
``trc_top.gds`` are empty and must be replaced by the layouts of the chip's
SRAMs of the same names. Their Liberty is typical only and every corner reads
the same file, so timing through the banks and FIFOs is an estimate at every
corner.

Placement
---------

The block is a rectangle about 2:1, wide east-west, with a die of 389.304
by 186.048 um, fixed at RTL freeze. The LEF of the hand-off carries it.
The block must be placed unrotated, because its pins face its neighbours.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pins
     - Layer
   * - north
     - the four quadrant networks, port 0 west to port 3 east
     - links 0 to 3 over their ports with the ports' scan pins
       (``scan_in[4]`` to ``scan_in[11]``, ``scan_out[4]`` to
       ``scan_out[11]``), ``clk_dbg``, ``clk_aon`` and ``link_rate_low`` at
       the centre
     - M5
   * - south
     - fabric port of the AXI4 master
     - ``axi_*`` in the middle 40% of the edge
     - M5
   * - east
     - I/O hub, trace PHY
     - ``tp_*`` and ``clk_tp`` in the south part, ``fab_out`` in the north
       part
     - M4, ``fab_out`` on M6
   * - west
     - memory controller, debug ring, reset and test control
     - ``ring_*``, ``rst_*``, ``test_mode``, ``scan_en``, ``scan_clk``,
       ``scan_in[3:0]``, ``scan_out[3:0]``, ``clk_fab`` and ``clk_ring`` in
       the south half, ``fab_in`` in the north part
     - M4, ``fab_in`` on M6

From west to east, links 0 and 1 run ``payload[0]`` to ``payload[127]``, then
``header``, ``valid``, ``credit`` and ``hold``, over the pins of their ports.
Links 2 and 3 follow the mirrored ports under them, so their order, bit order
included, runs east to west. The four scan pins of each port stand among
bits 46 to 49 of its link's payload pins. The pin order file ``trc_top.pins``
gives every signal pin's side, layer, position and rank along its side. The
copy kept with these notes was written from the routed top of the clean run
C1 (the pins are those of run T7, unchanged).

M8 and M9 over the block are filled by the power grid, so chip routes do not
cross the block. M1 to M7 over the block belong to the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``clk_dbg``
     - 1.0 GHz
     - debug PLL, running from any write of ``RATE`` = 0 until that switch
       ends and whenever ``link_rate_low`` is 0, and resting low whenever it
       is stopped
   * - ``clk_aon``
     - 250 MHz
     - always-on PLL, running whenever the block has power, through every
       reset
   * - ``clk_fab``
     - 1.1 GHz
     - fabric clock of the AXI4 port and the fabric bus neighbours
   * - ``clk_tp``
     - 625 MHz
     - trace PHY clock
   * - ``clk_ring``
     - 100 MHz
     - ring host clock
   * - ``scan_clk``
     - 100 MHz
     - tester clock, used only with ``test_mode`` at 1

- The core insertion delay is 600 ps from the ``clk_dbg`` and ``clk_aon``
  pins to every core flop, in both rates. The quadrant networks balance their
  link registers to the same delay.
- A rate switch completes only after the message in progress has entered the
  selected sink's FIFO, so a sink stalled for good also holds the switch.

In the clean run C10 (top T19 on the ports of P22; the same figures as C9),
the core flops see the following arrival from the ``clk_dbg`` pin at SS in
FULL (extracted, the project's clock report). In LOW, from the ``clk_aon`` pin, the top's core is
7.4 ps earlier (572.9 to 631.9 ps, mean 598.2 ps) and the ports 5 to 13 ps
later (means 609.9 to 617.7 ps); every core flop lies within 550 to 650 ps in
both modes.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``trc_top`` core
     - 2,957
     - 580.3
     - 605.6
     - 639.3
   * - each ``trc_port`` core
     - 4,907
     - 591.7 to 597.0
     - 602.4 to 607.7
     - 619.8 to 625.0

A rate switch runs as follows. Software starts it by a ring write of ``RATE``
that changes its value.

1. Every ``linkN_hold`` rises, and the partners stop sending within 4 core
   cycles.
2. The core finishes the message in progress and drains its pipelines.
3. The rate controller, on ``clk_aon``, closes the old clock at all five clock
   muxes, waits until all have closed, then opens the new clock at all five.
4. ``link_rate_low`` changes, and 17 core cycles later every ``linkN_hold``
   falls. That is one cycle after the partners must have changed their own
   clock (see Link partners).

The debug PLL may be stopped only while ``link_rate_low`` is 1, which holds
from power-on and from the end of a switch to LOW, since a glitch-free mux
cannot leave a stopped clock. It must be running before software writes
``RATE`` = 0 and must keep running in FULL. ``clk_aon`` never stops while the
block has power.

While it is stopped, power-on included, ``clk_dbg`` must rest low. The clock
gate latch on the ``clk_dbg`` side of each mux is not reset and holds while
``clk_dbg`` is high. A latch that powers up at 1 under a ``clk_dbg`` stopped
high therefore holds the mux output high, and the core behind it gets no
``clk_aon`` edge until ``clk_dbg`` first falls. That fall can come at any
point of a ``clk_aon`` high phase and cut it short.

Constraints
-----------

The SDC of each mode is written from the block's own constraints by
``scripts/handoff_sdc.sh`` and says so in its first line. It is plain SDC with
Tcl variables and reads without the project's scripts or the sign-off tool. It
goes with the timing models of the same mode, because each mode selects the
clocks inside the models. Every exception carries its reason in the comment
above it.

Port budgets count from the mean clock arrival at the block's registers of
each clock, not from the clock pin. In the SDC every budget names a reference
pin, the clock pin of the register nearest that mean at SS and FF, and the
comment beside it gives the mean. The core trees are built to the
specification's insertion delay of 600 ps from the ``clk_dbg`` and ``clk_aon``
pins, so the chip must balance the quadrant networks' link registers to the
same 600 ps (see Clocks for the arrivals of the clean run C10). An input budget is then
the time from the neighbour's clock edge to the data at the pin, and an output
budget the time from the pin to the neighbour's register, its setup included.
Minimum delays are 0, so an input may change from the clock edge at the mean
arrival on, and an output changes no earlier than that edge.

The block's registers are the top level's own: the ports' registers are not
counted into the mean. In the shift mode at FF the ports' registers take
``scan_clk`` earlier than the top's, so a reference taken over every register
of the block stands earlier (by 13.7 ps at the reference registers' derated
arrivals in the clean run C9). The block keeps hold at its inputs against either reference: a flat
analysis of both levels in C10, which takes the earlier one, meets hold in
every mode (at worst +1.4 ps at FF in shift).

.. list-table:: Budgets outside the block (ps)
   :header-rows: 1

   * - Pins
     - Clock
     - ``full``
     - ``low``
     - ``shift``
   * - ``linkN_*``, ``link_rate_low``
     - core
     - 450
     - 1,800
     - 450
   * - ``axi_*``
     - ``clk_fab``
     - 400
     - 400
     - 400
   * - ``fab_in``, ``fab_out``
     - ``clk_fab``
     - 500
     - 500
     - 500
   * - ``tp_*``
     - ``clk_tp``
     - 560
     - 560
     - 560
   * - ``ring_*``
     - ``clk_ring``
     - 5,000
     - 5,000
     - 5,000
   * - ``scan_in``, ``scan_out``
     - the clock of the chain's flops
     - 500
     - 2,000, but 450 on chain 1 and 800 on chain 2
     - 5,000

In ``shift`` every budget counts against ``scan_clk``. The SDC drives every
input with ``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF. A weaker
driver or a larger load must be timed at chip level with the block's timing
model.

Reset pins take an input delay of 0 against their clock at the pin, not at the
mean arrival, and a bound to their synchronizers inside the block, without a
hold check. The bound is 1,000 ps for ``rst_core_n`` and ``rst_ring_n``, which
also form the power-on reset of the ``clk_dbg`` side of the clock muxes,
909 ps for ``rst_fab_n`` and ``rst_tp_n``, and 10 ns for all four in
``shift``.

All clocks are asynchronous to each other. Every crossing inside the block is
bounded by ``set_max_delay -ignore_clock_latency`` to the shorter period of
its pair, with its hold check removed. The ``clk_aon`` mux enable and flags at
the port pins also take one ``clk_dbg`` period, as the port's own constraints
give them. No clock groups are used, and chip constraints must not add clock
groups or false paths between these clocks across the block, because either
would remove the bounds.

.. list-table:: Case analysis by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - Core clock
   * - ``full``
     - 0
     - 0
     - 0
     - ``clk_dbg``, with the ``clk_aon`` leg (``B`` to ``Y``) of
       ``u_clocks.u_clock_mux.u_merge_nand`` disabled
   * - ``low``
     - 0
     - 0
     - 0
     - ``clk_aon``, with the ``clk_dbg`` leg (``A`` to ``Y``) of the same
       gate disabled
   * - ``shift``
     - 1
     - 1
     - clock
     - ``scan_clk`` at every root, with ``A`` to ``Y`` of the functional NAND
       gate of the five test muxes disabled

The rate is selected by the ``RATE`` register over the ring, not by a pin, so
each functional SDC selects the core clock by one disabled arc in the top's
clock mux, and the ports select theirs inside their timing model of the mode.
Every functional clock stays defined in every mode, so that the clock mux
synchronizers are always clocked.

On the clean run C1 each of the three files was read in OpenSTA on
``trc_top.v`` with the kit's cell libraries, the SRAM views and the port's
model of its mode, at SS and FF, by the hand-off build. Every object query
matched, every ``set_max_delay`` covered a path, and ``check_setup`` reported
nothing in any of the three modes. The port's files were read the same way on
``trc_port.v``. The kit's clock gates also need the reading of the
sequential libraries given in the Rhodolite-TRC timing constraints, Hand-off
constraints. With the stock files OpenSTA passes no clock through a gate while
``scan_en`` is held at 1, and 645 more scan inputs read as unconstrained.

Link partners
-------------

Each quadrant network must meet the link protocol of the Rhodolite-TRC
interface specification. In short:

- it sends a flit only while it holds a credit, and at most one every two core
  cycles, since a flit sent without a credit may be dropped without a credit
  or a count
- it stops sending within 4 core cycles after ``linkN_hold`` rises, and a flit
  reaches the pins within 16 core cycles of hold rising
- on the credit restart code it sets its credit count to zero and counts the
  credits that follow, and it takes every flit that reached the block between
  the core reset and the restart code as lost
- it takes its clock from ``link_rate_low`` (``clk_dbg`` at 0, ``clk_aon`` at
  1) and completes its own clock change within 16 core cycles after
  ``link_rate_low`` changes
- it sizes its credit pool for a credit returned at most six core cycles after
  its slot is freed

AXI4 memory port
----------------

The block is a write-only AXI4 master of 128 bits. Every burst is INCR of four
16-byte beats at a 64-byte aligned address inside the buffer set by
``BUF_BASE`` and ``BUF_SIZE``, so no burst crosses a 4 KB boundary. Several
bursts may be outstanding, and ``axi_bready`` is 1 outside reset. The W
beats of a burst may complete before its AW handshake. A non-zero
``axi_bresp`` is only counted.

- The full egress rate of 1,000 flits per 1,000 core cycles needs
  ``axi_wready`` high in at least 91% of ``clk_fab`` cycles.
- ``rst_fab_n`` must also reset the fabric port that this master drives,
  because a reset of the master alone can leave a burst short of its W beats.
- Software sets ``BUF_BASE`` and ``BUF_SIZE`` to memory that it owns before it
  selects the memory sink. A ring reset alone finishes the bursts already
  presented in that buffer, then drops the rest of the memory stream and
  returns both registers to their defaults, so software sets the buffer and
  selects the memory sink again after it.
- After ``rst_fab_n`` the master stays idle for about 35 ``clk_fab`` cycles
  while the memory FIFO is cleared.

Trace PHY
---------

``tp_data`` carries one 64-bit word on each ``clk_tp`` edge where ``tp_valid``
and ``tp_ready`` are both 1. The frame format is given in the interface
specification, Trace sink. The trace PHY may hold ``tp_ready`` low for any
time, and the block then holds its links back through their credits.

Register ring and fabric bus
----------------------------

- The ring pins (``ring_in_valid``, ``ring_in``, ``ring_out_valid``,
  ``ring_out``) are on the west edge and run on ``clk_ring`` at 100 MHz.
  Inside the block the ring passes the top's node and then ports 0 to 3,
  one ring cycle a node.
- The ring host sends one 48-bit request on ``ring_in`` and waits for it to
  return on ``ring_out`` with ``response`` set before the next. A status
  register that does not answer within 64 ring cycles returns ``error``, as
  every core status register does during a core reset.
- ``fab_out`` is ``fab_in`` two ``clk_fab`` cycles later, with no logic and no
  reset. Each end has 500 ps of the period outside the block.

Resets
------

All four resets are active low. Each is asserted asynchronously and released
on the second edge of its domain's clock after the pin rises, and each may be
applied alone with the effects given in the interface specification, Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Applied alone
   * - ``rst_core_n``
     - core (``clk_dbg`` in FULL, ``clk_aon`` in LOW)
     - ports, banks, interleaver and framer restart, the links hold and
       restart their credits. Rate and clock selection are kept
   * - ``rst_fab_n``
     - ``clk_fab``
     - AXI4 master and the read side of the memory FIFOs, as given under
       AXI4 memory port
   * - ``rst_tp_n``
     - ``clk_tp``
     - trace sink and the read side of the trace FIFO. The sink is idle for
       about 35 ``clk_tp`` cycles after the release
   * - ``rst_ring_n``
     - ``clk_ring``
     - ring registers return to their defaults, except ``RATE`` and
       ``STATUS``
   * - ``rst_core_n`` and ``rst_ring_n`` together
     - ``clk_aon``, ``clk_ring``
     - power-on: ``RATE`` and ``link_rate_low`` return to 1 and the clock
       selection to ``clk_aon``

- Power-on needs ``rst_core_n`` and ``rst_ring_n`` low together with
  ``clk_aon`` and ``clk_ring`` running. Only then do the rate register and the
  clock selection return to ``clk_aon`` and ``link_rate_low`` to 1.
- The verified power-on holds all four resets low for at least 100 ns with
  every clock running, releases ``rst_ring_n`` and
  ``rst_core_n`` together and then ``rst_fab_n`` and ``rst_tp_n`` within
  5 ns. Since each reset may be applied alone, another order of release is
  allowed, but a domain leaves reset only on edges of its own clock.
- ``rst_core_n`` may be applied in either rate and during a rate switch. The
  core always has a running clock to leave reset on. The links then stay held
  for at least 16 core cycles after the release, and for about 130 more while
  the restart credits are sent.
- ``rst_fab_n`` is shared with the fabric port of the AXI4 master, as above.
- Reset inputs carry no timing budget. They are bounded inside the block only
  as far as their synchronizers.

Test
----

``test_mode`` is static. At 1 it selects ``scan_clk`` at every clock root and
passes each reset input straight through its synchronizer. ``scan_en`` at 1
shifts every chain by one bit on each ``scan_clk`` cycle (100 MHz), and at 0
the flops capture. The block has twelve chains, four of the top and two in
each port, as listed in the Rhodolite-TRC specification, Scan. Chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The budgets of the scan
pins are given under Constraints.

.. list-table:: Chains of the clean run C1
   :header-rows: 1

   * - Chain
     - Level
     - Functional clock
     - Flops
     - Pins
   * - 0
     - top
     - core
     - 2,909
     - west
   * - 1
     - top
     - ``clk_fab``
     - 1,301
     - west
   * - 2
     - top
     - ``clk_tp``
     - 233
     - west
   * - 3
     - top
     - ``clk_ring``, then ``clk_aon`` through a lock-up latch
     - 194
     - west
   * - 4 + 2p
     - port p
     - core
     - 4,901
     - north, over port p
   * - 5 + 2p
     - port p
     - ``clk_ring``
     - 104
     - north, over port p

The longest chain shifts in 49 us. Reset and clock mux synchronizers are in no
chain.

Power
-----

The block takes ``VDD`` and ``VSS`` on its M9 straps, which are its supply
pins in the LEF. They run north-south over the whole core (y = 2.151 to
183.879 um), 2.0 um wide, with ``VDD`` and ``VSS`` alternating on a 3.0 um
pitch, so each net has a strap every 6.0 um (63 of ``VDD``, 64 of ``VSS``). M8 under
them is filled the same way, east-west, and carries no signals. The chip's
grid connects to the M9 straps from above and must not route over the block
on M8 or M9.

The static IR-drop limit of 3% per rail is spent inside the block, 0.5% in
each port and 2.5% in the top grid down to the port and SRAM pins. The
figures assume one bump per rail every 50 um in both directions, each feeding
one point of the M9 strap under it, with the first ``VDD`` bump 25 um from the
die's lower-left corner in x and y and the ``VSS`` bumps half a pitch east of
the ``VDD`` bumps (32 ``VDD`` and 28 ``VSS`` points). A chip grid between the
bumps and the block must come out of that share, so the chip's bump map is
needed for the final IR-drop run.

.. list-table:: Supply figures (sign-off runs of the clean run C1, TT, workload activity)
   :header-rows: 1

   * - Item
     - ``trc_top`` with its ports (T11)
     - one ``trc_port`` (P15)
   * - power
     - 128.3 mW
     - 7.6 mW
   * - current of each rail at 0.7 V
     - 183 mA
     - 10.8 mA
   * - static IR drop, ``VDD``
     - 2.36% (16.6 mV) in the top grid, share 2.5%
     - 0.10% (0.7 mV), share 0.5%
   * - static IR drop, ``VSS``
     - 2.18% (15.3 mV) in the top grid, share 2.5%
     - 0.10% (0.7 mV), share 0.5%

The worst points of the top grid are the FIFO SRAMs of the south row, which
lie between bump rows. Current density was not checked.

Estimates
---------

The following figures rest on estimates and will move once the chip's own
views are in:

- The SRAM views of the kit are typical only, so timing through the banks and
  FIFOs is an estimate at every corner.
- The SRAM power is the Liberty figure plus 6 mW for each ``fakeram_256x128``,
  2 mW for each ``fakeram7_256x32`` and 4 mW for each ``fakeregfile_128x64``
  (the specification's estimates), about 82 mW of the 128.3 mW in run C1,
  where the macros take 112.7 mW with the four ports at 7.55 mW each. The IR
  drop follows from it.
- The activity comes from the zero-delay workload run, so glitch power is left
  out.
- The IR drop assumes the bump points above, not the chip's bump map.
