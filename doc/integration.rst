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

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - routed ``trc_top`` with the four ports and the SRAM layouts merged
   * - LEF
     - abstract of ``trc_top``, pins on M4 to M6, supply pins on M9
   * - Liberty
     - one view per mode (FULL, LOW, SHIFT) and corner (SS, FF), each written
       in a session with that corner alone
   * - netlist
     - Verilog of ``trc_top`` and ``trc_port``, scan chains included
   * - SPEF
     - one per level and corner
   * - SDC
     - one per mode, the budgets counted from the mean clock arrival

The Liberty views are written without a driving cell on the clock pins, since
one there would be counted into every arc. The fakeram views are typical only,
so timing through the banks and FIFOs is an estimate.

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
   * - north
     - the four quadrant networks, port 0 west to port 3 east
     - links, ``link_rate_low``, ``clk_dbg``, ``clk_aon``
   * - south
     - fabric port of the AXI4 master
     - ``axi_*``
   * - east
     - I/O hub, trace PHY
     - ``fab_out``, ``tp_*``, ``clk_tp``
   * - west
     - memory controller, debug ring, reset and test control
     - ``fab_in``, ``ring_*``, ``rst_*``, test pins, ``clk_fab``,
       ``clk_ring``, ``scan_clk``

The pins of links 2 and 3 follow the mirrored ports under them, so their bit
order runs east to west. The pin order file of the hand-off gives every pin's
position. M8 and M9 over the block are filled by the power grid, so chip
routes do not cross the block. M1 to M7 over the block belong to the block.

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
       ends and whenever ``link_rate_low`` is 0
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
- The debug PLL may stop only while ``link_rate_low`` is 1, since a
  glitch-free mux cannot leave a stopped clock.
- A rate switch completes only after the message in progress has entered the
  selected sink's FIFO, so a sink stalled for good also holds the switch.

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
  1) and completes its own clock change within the 16 core cycles between the
  change of ``link_rate_low`` and the fall of hold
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
  selects the memory sink. A ring reset returns both to their defaults, so it
  must not be applied alone while the memory sink writes such a buffer.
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

- The ring host sends one 48-bit request on ``ring_in`` and waits for it to
  return on ``ring_out`` with ``response`` set before the next. A status
  register that does not answer within 64 ring cycles returns ``error``, as
  every core status register does during a core reset.
- ``fab_out`` is ``fab_in`` two ``clk_fab`` cycles later, with no logic and no
  reset. Each end has 500 ps of the period outside the block.

Resets
------

All four resets are active low and asynchronous, and each may be applied
alone with the effects given in the interface specification, Resets.

- Power-on needs ``rst_core_n`` and ``rst_ring_n`` low together with
  ``clk_aon`` and ``clk_ring`` running. Only then do the rate register and the
  clock selection return to ``clk_aon`` and ``link_rate_low`` to 1.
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
shifts the twelve chains, four of the top and two in each port, as listed in
the Rhodolite-TRC specification, Scan. Scan pins are timed against
``scan_clk`` with 3 ns outside the block.

Power
-----

The block takes ``VDD`` and ``VSS`` on its M9 straps. Its static IR-drop limit
of 3% per rail is spent inside the block, 0.5% in the ports and 2.5% in the
top grid, on the assumption of one bump per rail every 50 um over the block
with the supply at the bump. A chip grid between the bumps and the block must
come out of that share, so the chip's bump map is needed for the final IR-drop
run. The block draws about 82 mW at 1.0 GHz (estimate), 44 mW of it in the
SRAMs.
