Scan, clock tree and routing of the port
=========================================

These runs took ``trc_port`` from the placement of run P3 through scan
insertion, the clock tree and routing. Each was started with ``make
port-final`` on the RTL of commit ``d30d2d1`` with the equivalent form of
``trc_crc32`` (which the port does not use), at the flow's fixed 8 threads.
Figures are at SS for setup and FF for hold, in ``full``, from the flow's own
reports with placement or global-route parasitics, unless a line says
otherwise.

P4: the tree builder delays the clock mux synchronizers
-------------------------------------------------------

The first tree was built from every clock net. The builder balanced all
sinks of ``clk_dbg`` against each other, so it put a chain of 15 ``BUFx12``
cells ahead of the three synchronizer flops of the clock mux::

    [INFO CTS-0033] Balancing latency for clock clk_dbg
    [INFO CTS-0036]  inserted 38 delay buffers
     617.30 source latency u_clock_mux.dbg_sync_second$_DFF_PN0_/CLK ^
     -75.98 target latency u_clock_mux.u_dbg_gate.u_cell/CLK ^

That delays the gate's enable by half a period against the gate's own clock.
The tree builder now gets only the nets below the test muxes and the gated
nets (``-clk_nets``). The synchronizers stay on the short feed nets at the
pins, and the root delay chains of the flow take over the balancing between
trees.

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS
     - Before
     - After
   * - ``u_clock_mux`` synchronizers
     - 617 ps
     - 40 ps
   * - core registers, ungated
     - 555 to 568 ps
     - 507 to 516 ps
   * - core registers, gated
     - 564 to 578 ps
     - 517 to 532 ps

P5: hold buffers do not fit after the scan swap
-----------------------------------------------

The outline was sized from the synthesized area, before the scan flops
replaced the plain ones. After the tree, hold repair added 2,428 buffers
(4.8% of the area) and legalization failed (``DPL-0036`` on 11 instances).
The floorplan now counts each flop at its scan twin's area, which gives a
core of 82.890 x 72.900 um in place of 78.408 x 69.120 um. The kit's hold
buffers (``HB*``), which the platform bars with the other weak cells, are
allowed to repair, and the hold margin went from 10 to 5 ps. The port's input
and output buffers stay ``BUFx2``, since a hold buffer there cost the pin
budgets.

P6: the scan enable is not buffered
-----------------------------------

Repair skips a net held constant by case analysis, so the net of ``scan_en``,
with about 5,000 scan flops, kept one driver::

    u_context.r1_sequence[3]$_DFF_P_/SE   320.00 48132.90 -47812.90 (VIOLATED)

The flow's steps now read ``scan_en`` as an input of the mode's core clock
(delay 0, no hold check). The enable's net is buffered in global placement,
and the registers behind clock gates are timed in the shift mode, where
OpenSTA passes no edge through a gate whose test enable is held at 1.

P7: the north band overflows in global routing
----------------------------------------------

The link pins draw the receiver, the write buffer, the context table and the
hold buffers of the link inputs into the band along the north edge. Its
density rose to 83 to 87% in 8 um bins, and global routing did not converge
after 150 extra iterations, dropping the non-default rule of several gated
clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_context.g_entry\[3\].gated_clk

A partial placement blockage over the band (65%) stopped detailed placement,
which took it as a full blockage (``DPL-0036`` on 558 instances). Global
placement is now routability-driven at a density of 0.63 in place of 0.70.

P8: routed
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Hold buffers
     - Overflow
   * - clock tree, ``full``
     - -1.2 ps
     - +4.9 ps
     - 281
     -
   * - hold repair, ``shift``
     - +139.7 ps (``shift``)
     - +5.0 ps
     - 41
     -
   * - global route
     - +0.4 ps
     - +5.0 ps
     - 68
     - 0

P9: rebuilt from a clean checkout
---------------------------------

``make signoff`` rebuilt the port from a clean clone of commit ``e578fff``
with the flow changes that P8 predates (scan clock freed in repair, the shift
repair reading its mode's models) and these:

- The clock mux's cells are FIRM once legalized. In P8 the tree step had
  pulled the test mux's output gate from the clock pin at (79, 74) to the
  core's centre at (42, 37), so its NAND2x1 drove the feed from the pin over
  45 um, and the glue step had moved the scan NAND to the ``clk_ring`` pin,
  because the two test muxes share the scan clock's net.
- The mux enables count from the ``clk_aon`` edge at the pin in every mode
  (low-mode setup on the P8 layout: -199 ps before, +145 ps after).
- Tie cells are split per load (12 TIEHI, 10 TIELO), and repair keeps 10 ps
  of setup margin, in hold repair too.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Hold buffers
     - Overflow
   * - clock tree, ``full``
     - +10.2 ps
     - +4.2 ps
     - 105
     -
   * - hold repair, ``shift``
     - +140.5 ps (``shift``)
     - +4.5 ps
     - 25
     -
   * - global route
     - +10.2 ps
     - +5.0 ps
     - 75
     - 0
   * - detailed route
     -
     -
     -
     - 0 violations after 7 passes

The port's latency in ``full`` is 397.8 ps to the core (435.6 in P8), and the
scan clock's is 414.3 ps, since the scan NAND now sits with the mux.

Sign-off on this layout (``signoff run`` with ``--record``) passed 22 checks,
among them DRC, LVS, routing, equivalence, gate-level simulation (22 of 22),
power (7.54 mW), IR (0.12%) and clocks. Setup is met in every mode (+3.6 ps
at SS in ``full``), and the ``port_buffers`` item passes. It failed on:

- ``design``: the simulation-only arming flag of the completion queue checks
  sat behind ``ifndef SYNTHESIS``, which the check counts as code that one
  tool reads and another does not. The flag is gone and the testbench drives
  an edge on the reset pins at time zero instead; ``design``, ``rtl``,
  ``equiv`` and ``gatesim`` pass on that RTL against this netlist (run with
  ``--only``).
- Hold in ``shift``: -14.8 ps at SS on 42 endpoints (-13.6 ps at FF), ring
  paths from ``status_captured`` to ``ring_out`` and from ``ring_in`` to
  ``held_data``. The shift repair left +4.5 ps on the flow's estimate, so the
  extracted hold of these paths is 20 ps worse than estimated. The next port
  build needs a wider margin in the shift repair; no ECO was taken.
- Pending rows that no longer fail (setup in ``full``, the scan clock's port
  buffer, record), since removed.
