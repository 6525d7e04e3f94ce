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
