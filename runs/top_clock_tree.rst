Clock tree and routing of the top
=================================

These runs took ``trc_top`` from its synthesis to GDS on the views of the
routed port (commit ``b885874``). The first ones were made in a scratch copy
of the flow on the placed port's older views, to find the top's clock and
constraint faults while the port was routed. Figures are the flow's own, at
SS for setup and FF for hold in ``full``, unless a line says otherwise.

T4: the top's core tree is long and its feeds need shaping
----------------------------------------------------------

With LVT clock buffers and the clock mux in the two rows above the port row,
the core tree of the top reached a mean arrival of 721 ps after repair, with
registers from 670 to 777 ps. The legalizer had spread the mux's cells along
those rows, so its test-mux stage drove 22 fF with a 234 ps slope::

    1   22.1  233.8   90.5 1250.6 v u_clocks.u_clock_mux.u_test_mux.u_functional_nand/Y
    2    7.3  173.4  173.1 1423.6 ^ u_clocks.u_clock_mux.u_test_mux.u_output_nand/Y

The mux now sits in the channel between the middle ports, 14 um below its
pins, and the top's clock buffers are SLVT. Long clock nets get their
repeaters before the delay chains are sized, and each root's chain is sized
on the registers below that root only, since the clock mux's own flops had
pulled the mean of ``clk_aon`` down to 273 ps against 800 ps at the rate
controller. The core tree then came to a mean of 632 to 641 ps, within the
target of 600 ps and 50 ps, and every other root to 600 ps within 9 ps.

The port feeds follow the top's core mean where the top's tree alone is
longer than 600 ps, since skew across the hierarchy is the harder limit. A
feed longer than 80 um gets a buffer every 80 um. The ring feeds of the far
ports arrive 140 to 220 ps late at their pins, which the hold repair of the
ring paths covers at 10 ns.

Asynchronous inputs lost their bound
------------------------------------

After the tree, ``rst_core_n`` to the ports missed its one-period bound by
193 ps: its input delay counted from the registers' mean arrival (809 ps), and
``-ignore_clock_latency`` leaves that reference in. Resets are now timed from
the clock edge at the pin in both levels and every mode.

Shift-mode hold
---------------

The shift mode's hold repair first read the ports' full-mode models, in which
the scan clock reaches nothing, and inserted 4,324 buffers for paths that do
not exist. It now reads the mode's models. The scan clock's net from the west
edge to the five test muxes and the four port pins was also never buffered,
because repair skips a net held constant, and it is constant outside the
shift mode. The flow now frees it in its repair steps. After both fixes the
shift repair still found hold misses of up to 438 ps between the ports and
the top and inserted 5,008 buffers. The port's scan path is 130 ps shorter
than its ``clk_dbg`` path (321 against 449 ps at SS), while its scan feed
copies the ``clk_dbg`` feed, so the two levels shift on clocks well apart.

In the following global route, setup repair removed 1,884 of those buffers
from functional paths, where they had cost up to 2.1 ns, and the hold repair
added 53 back::

    0* |  0 |    0 |  0 |  0 | 0 | +0.0% | -2132.169 | -57477.8 | -462742.0 | 2029 | u_interleaver.start_desc_q\[3\]$_DFFE_PP_/D
    final | 1884 | 2303 | 89 | 18 | 20 | -0.4% | -134.400 | -1734.9 | -2258.1 | 162 | u_port3/scan_in[0]

The scan feeds must be sized in the shift mode, from the ports' shift-mode
latency, so that the shift repair does not load functional paths. This run
does not do that; its result stands in the pending list.

T5: routed and judged
---------------------

Detailed routing of the top converged to 0 violations in seven passes (7,852
after the first). The sign-off run on this layout and the project's own
scripts on both final netlists gave the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup, ``full`` at SS
     - -154.9 ps, 623 endpoints (port outputs into the payload banks)
     - sign-off, port by its Liberty view
   * - hold, ``full`` at SS / FF
     - -63.6 / -28.1 ps (link inputs into the ports)
     - sign-off
   * - setup, ``low`` / ``shift`` at SS
     - -104.8 ps (``fab_in``) / met, with each mode's port model; the full
       run, which read the full-mode model in every mode, gave -1,590 and
       -4,888 ps on the ports' scan pins
     - sign-off, ``--only corners,sdc,slack`` with corners by mode
   * - hold, ``low`` / ``shift`` at SS
     - -85.2 / -282.4 ps (link inputs into the ports)
     - the same run
   * - IR drop, VDD / VSS
     - 5.06% / 3.47%
     - sign-off
   * - flat setup / hold, ``full`` at SS
     - -211.5 / -61.4 ps
     - own flat timing, both netlists with their parasitics
   * - core arrival at SS, top / ports
     - 451 to 584 ps (mean 511) / 648 to 704 ps
     - own clock report
   * - core skew, in a port / across
     - 32.7 / 253.2 ps
     - own clock report
   * - shortest mux phase at SS / FF
     - 471.9 / 485.2 ps (high phase)
     - own mux phase script
   * - slew over the Liberty limit
     - 72 pins at SS, the worst 4.9 ns on the single tie-high net that
       synthesis shares across the die
     - sign-off
   * - SLVT share
     - 8.6% of the top's cells, 5.5% of the design
     - own SLVT script
   * - scan shift
     - 12 chains pass
     - own scan shift simulation

The flow sized the port feeds on placement parasitics, by which the top's core
tree came to a mean of 641 ps. Extracted, it is 511 ps, and the ports, fed to
match 641 ps, sit 150 ps later: the skew across the hierarchy and the
insertion delay of both levels miss. The feeds and root delays have to be
sized on extracted parasitics (after routing, as an ECO on the chains) or on a
calibrated clock wire model. The tie cells must be one per load, and the top
must read each mode's port model in sign-off.

T6: clean build, root cells held, per-load ties, bump-fed grid
--------------------------------------------------------------

``make signoff`` built the top from the same clean clone (commit ``e578fff``)
on the views of P9. Against T5 it has the clock roots FIRM after legalization,
a leaf buffer of its own beside each SRAM clock pin, tie cells per load (243
TIEHI, 21 TIELO), root delay and feed chains iterated to within 10 ps of their
targets, the ports' scan feeds sized for the shift mode from a probe clock on
``scan_clk``, the ports' scan pins on the north edge above the ports, hold
repair that keeps 10 ps of setup slack, and the new grid fed at the bump points
(see the power grid record).

The flow's own figures were clean up to the shift repair::

    clock tree, full     setup +10.7 ps, hold +9.6 ps (2,389 hold endpoints repaired)
    shift repair         hold -403.8 ps before, 3,827 hold buffers
    global route         setup -21.2 ps, hold +0.5 ps, overflow 0
    detailed route       0 violations after 7 passes

Sign-off passed 22 checks, among them LVS, routing, equivalence, gate-level
simulation (22 of 22 with the reset edge at time zero), coverage, mutants,
power (128.7 mW) and IR (1.63% on VDD, 1.66% on VSS at the bump points). It
failed on:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - DRC
     - 35 markers of M9.W.5
     - the 8 um M9 straps exceed the layer's 2.0 um maximum width
   * - setup, ``full`` at SS
     - -139.7 ps, 350 endpoints
     - port outputs (``pw_data``) into the payload SRAMs' ``wd_in``
   * - hold, ``full`` at SS / FF
     - -56.4 / -23.0 ps, 5 endpoints
     - link inputs into the ports
   * - setup, ``low`` at SS
     - -90.0 ps, 7 endpoints
     - ``scan_in[2]`` into the trace FIFO's chain
   * - hold, ``low`` at SS / FF
     - -64.5 / -30.8 ps, 99 endpoints
     - link inputs into the ports
   * - hold, ``shift`` at SS / FF
     - -337.0 / -208.6 ps, 442 endpoints
     - ``tp_ready`` into the trace sink, on the ``clk_tp`` root
   * - electrical slew
     - 36 pins at SS, the worst 2.5 ns
     - the ``test_mode`` net to the east test mux, unbuffered under case
       analysis
   * - clock slew at TT
     - 92 ps on 31 pins (limit 60)
     - a level-4 net of the ``clk_ring`` tree driving 24 registers
   * - levels
     - the port's report
     - P9 was judged before the RTL change of its checks

The own clock report shows the cause of the functional misses::

    group      registers       min      mean       max      skew   limit
    top           2957     438.7     497.6     534.6      95.9       -
    u_port0       4906     636.0     644.2     666.3      30.3    80.0
    all          22581     438.7     617.0     666.3     227.6     100

The flow put the top's core at 624 ps and fed the ports to match, which they
do (620 to 644 ps extracted). The top's core came out at 498 ps. The test
mux's NAND2x1 drives the wire to the tree's root buffer, with a slope of
330 ps extracted and 535 ps estimated, and that one stage holds most of the
125 ps. In the shift mode the scan clock reaches the east test mux 462 ps
after ``clk_tp`` reaches it, and the other muxes 40 to 247 ps later, so the
shift repair put 3,827 hold buffers on paths between the roots, which then
cost setup in ``full``.

T7 changes three things for the top only: a BUFx12 beside each test mux drives
the root net, each earlier scan leg gets a delay chain so that every root
shifts within 30 ps of the latest (checked on the flow's estimate), and the
``test_mode`` net is freed of its case analysis for the port buffers and
repair. The M9 straps are 2.0 um wide on a 6.0 um pitch.

T7: root buffers and balanced scan legs
---------------------------------------

T7 is the top of commit ``83e9a01`` built from its synthesis on the views of
P9 (``PORT_RELEASED=1``), since a resynthesis of the port from the changed RTL
gave a different netlist (Yosys's ``insbuf`` orders the buffers of a tied bus
differently from run to run) and would have meant a new port.

The flow's figures::

    clock tree, full     setup +10.4 ps, hold +14.1 ps (879 hold buffers)
    scan legs            17, 10, 19 and 13 delay buffers; every root within 30 ps of the latest in shift
    shift repair         hold -131.1 ps before, 2,386 hold buffers
    global route         setup -30.5 ps, hold -1.1 ps, overflow 0
    detailed route       0 violations after 5 passes

With the root buffer the flow's estimate of the core tree came to 574 ps
before its root delay (624 in T6), and the own clock report puts the top's
registers within 68 ps of the ports' in ``low`` at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - setup, ``full`` at SS
     - -139.7 ps, 350 endpoints
     - -36.8 ps, 35 endpoints (``cq_valid`` of port 3 into the interleaver)
   * - hold, ``full`` at SS
     - -56.4 ps, 5 endpoints
     - -2.5 ps, 1 endpoint (``link0_valid``)
   * - setup / hold, ``low`` at SS
     - -90.0 / -64.5 ps
     - -24.4 / -7.4 ps
   * - hold, ``shift`` at SS / FF
     - -337.0 / -208.6 ps, 442 endpoints
     - -57.7 / -12.9 ps, 107 endpoints (``fab_in`` into the first fabric stage)
   * - output setup
     - -23.6 ps, 9 endpoints
     - -25.5 ps, 3 endpoints (``fab_out``)
   * - electrical slew at SS
     - 36 pins, 2.5 ns on ``test_mode``
     - 24 pins, 0.36 ns on cloned gates
   * - clock slew at TT
     - 92 ps, 31 pins
     - 173 ps, 5 pins (the power-on reset flops of the clock mux)
   * - IR, VDD / VSS at the bump points
     - 1.63% / 1.66% (8 um M9, DRC fails)
     - 2.37% / 2.18% (2.0 um M9)
   * - flat timing, ``full`` at SS
     - setup -168.0 ps, hold -51.1 ps
     - setup -46.8 ps, hold +6.4 ps

Sign-off on T7 (``signoff run`` with ``--record``) passed 23 checks, among them
DRC, LVS, routing, equivalence, gate-level simulation (22 of 22), coverage,
mutants and power (128.3 mW). Open are slack, IR (see the power grid record),
clocks, electrical and levels, each in the pending list. The own clock report
at SS in ``full``::

    group      registers       min      mean       max      skew   limit
    top           2957     487.0     539.8     571.4      84.3       -
    u_port0       4906     606.0     614.2     636.3      30.3    80.0
    all          22581     487.0     595.9     636.3     149.3     100

The top's core is still 47 ps earlier than the flow's estimate (587 ps), so
the root delays and feeds need one more correction: a calibration of the tree
estimate on this extraction, or the root delay chains sized after global
routing. The mux phase script first stopped on T7, since the flow's root
buffer carries the mux's instance name; it now counts the buffer as a load
outside the mux, and still fails on its bad case.
