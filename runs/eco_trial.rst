Metal-only ECO trial
====================

The spare cells of release 1.2 are meant to carry a late fix in metal alone
(specification, ECO provisions). We tried that flow on copies of the release
candidate's databases from the main build of commit ``4e25f63``, with two
changes that are not released:

- a sticky ``ERROR`` flag at bit 1 of each port's ``CONTROL``, set by an
  access to an unmapped port address and cleared by a ``CONTROL`` write
  (``eco/trc_port_error_flag.patch``, with four directed checks in the
  testbench's ``errors`` run),
- the next metal revision, ``ID`` bits 7:0 from 0x10 to 0x11
  (``eco/trc_top_revision.patch``, with the testbench's two ``ID`` reads).

The port carries only the first change and the top only the second, since the
top reads the port as a block.

Flow
----

``make eco-trial-port`` (and ``eco-trial-top``) runs these steps, each on
committed files and the released databases in ``build/LEVEL/``:

1. The patches apply to a copy of ``rtl/`` and ``tb/``, and the project's own
   synthesis runs in that copy.
2. ``flow/metal_eco.py`` compares the changed netlist with the released
   database. Both are simulated on 8,192 random states of the registers,
   which match by name, and every register input and output port is compared.
   The cone of each changed point is traced back to nets with an equal or
   inverted counterpart in the released database, mapped by ABC onto a
   Liberty of the nine spare gate kinds, and each gate is given the nearest
   free spare. A new register takes a spare flop and the leaf clock net of the
   nearest released register on its clock. A revision bit moves from one tie
   of its pair to the other. Gates left without loads are disconnected and
   their inputs tied low at the nearest cluster. The script simulates the
   edited database again and stops if any compared point still differs.
3. ``flow/metal_eco.tcl`` replays the edits between ``global_route
   -start_incremental`` and ``-end_incremental``, removes the wires of every
   net whose pins changed, routes them with ``detailed_route`` on 4 threads,
   and writes the database, DEF, netlist and parasitics as the finishing
   stage does. The GDS is streamed by the Makefile's stream rule.

We start from ``6_final.odb``, not from the database ahead of fill. The fill
is part of the released base layers, and the netlist names of the finishing
stage are those that the frozen check compares, so nothing of the release is
placed or named again. No cell moves, so the fill stays valid.

Port
----

The changed netlist differs from the release at one register input
(``u_regs.u_node.ring_out[1]``, the response word's bit 1) and has one new
register (``u_regs.error_seen``). Their cones held 9 gates of the changed
netlist between 16 cut points, and ABC mapped them onto 13 spare gates:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares taken
   * - ``spare_27``
     - ``flop`` (``u_regs.error_seen``), ``inv``, ``nand2``, ``aoi21``
   * - ``spare_29``
     - ``inv``, ``nand2``
   * - ``spare_32``
     - ``nand2``, ``nor2``, ``aoi21``, ``oai21``, and ``buf`` in the second
       trial
   * - ``spare_33``
     - ``inv``, ``nand2``, ``oai21``, ``mux2`` (its ``AO22``)

The new flop is clocked from ``clknet_3_7_0_clk_ring_root_buffered``, the
leaf of ``u_regs.u_core_bridge.stable``. Two released gates (``_30973_``,
``_30974_``) were left dead and are disconnected. The edit changed the pins
of 35 nets, 14 of them new, and the router rerouted 154 nets in all, the
neighbours that it moved included (``nets_rerouted`` of the frozen check).
The incremental global route left no net without guides, and the detailed
route of the first trial ended with 0 violations after 394 at the end of its
first pass::

    ECO: wires of 21 nets removed, 35 nets without wires, 0 of them without guides
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The first trial met everything but one hold path::

    PASS  frozen       4 of 4 items passed, 45 s
    PASS  equiv        5 of 5 items passed, 60 s
    FAIL  slack        52 of 54 items passed, 136 s
            fail hold/shift/SS: -0.011421 ns (at least 0), ring_in_valid to u_regs.u_node.ring_out[1]$_SDFFE_PP0P_/D

The new path from ``ring_in_valid`` reached ``ring_out[1]`` through two spare
gates and missed shift-mode hold by 11.4 ps at SS and 0.9 ps at TT, where the
released logic had met it by 5.9 ps. In the second trial the Makefile names
that pin for a spare buffer (``spare_32_buf``) ahead of it.

The second trial (the same patch and the buffer, 36 nets with changed pins,
15 new) routed clean again, and every check that it ran passed::

    PASS  frozen       4 of 4 items passed, 50 s
    PASS  equiv        5 of 5 items passed, 106 s
    PASS  slack        54 of 54 items passed, 149 s
    PASS  clocks       21 of 21 items passed, 524 s
    SIGNOFF PARTIAL trc_port.eco_trial (not signed off): 10 passed

The frozen check counts no cell added, removed, resized or moved, and 152
nets rerouted. The equivalence check proves the routed netlist against the
changed RTL's netlist with the new register held by ``spare_27_flop``.
Electrical, parasitics, corners, constrained, exceptions and sdc passed too.
Slack in ps, released database (the main build's ``6_final.odb``, the same
``signoff run --only slack``) against both trials:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Released
     - First trial
     - Second trial
   * - full
     - setup SS
     - +17.3
     - +17.2
     - +17.2
   * - full
     - hold FF
     - +4.7
     - +4.1
     - +4.1
   * - low
     - setup SS
     - +141.6
     - +139.8
     - +139.8
   * - low
     - hold FF
     - +4.7
     - +4.1
     - +4.1
   * - shift
     - hold SS
     - +5.9
     - -11.4
     - +5.8
   * - shift
     - hold TT
     - +5.8
     - -0.9
     - +6.8
   * - shift
     - hold FF
     - +4.7
     - +0.8
     - +4.1

The 0.6 ps of hold lost at FF and the 1.8 ps of low-mode setup lie on paths
that the ECO does not touch, so they come from neighbours that the router
moved.

Each port trial took 27 to 30 minutes from ``make eco-trial-port`` to the
GDS, of which the detailed route took 25.5 and 27.9 minutes on 4 threads
(its first pass visits the whole block), and the patch script about one
minute. Sign-off of frozen, equiv and timing took 9 minutes at ``-j 3``.

Top
---

The top's released database (``6_final.odb``) did not exist within the
trial's time, since the main build reached the top's timing ECO only at
02:47. We ran the patch script on the top's global-routed and routed
databases (``5_2_grt.odb``, ``5_3_route.odb``) as stand-ins. On both it
found one tie to move and no other changed point, so the rest of the top is
equal in the functional mode::

    tie u_regs.revision[0] from u_regs.u_revision.g_bit[0].u_low to u_regs.u_revision.g_bit[0].u_high
    summary trc_top ties_moved 1 changed_points 0 new_registers 0 cone_gates 0 spare_gates 0 ...

With those edits, the top's incremental global route on the routed stand-in
(``5_3_route.odb``, ahead of the timing ECO) removed the wires of the one net
and left it with guides, in 36 s on 4 threads::

    ECO: wires of 1 nets removed, 1 nets without wires, 0 of them without guides

We stopped there. A detailed route of the top on 4 threads did not fit in the
time left, and the main build's own top sessions were running.

Not run or not checked
----------------------

- The top's detailed route, GDS and sign-off, and ``make eco-trial-top``
  itself, which needs ``build/trc_top/6_final.odb``.
  ``signoff/trc_top.eco_trial.toml`` validates but was not run. The top's
  trial would also read the released port views, not views of the changed
  port.
- At the port: the decks (DRC, LVS), routing, antennas, power and drop,
  crossings, structure and the function group on the netlist. The testbench
  passed on the changed RTL (20 of 20 items, 98 s) and failed the new checks
  on the released RTL (``errors``: "CONTROL error flag after an unmapped read
  ... reads 00000001, expected 00000003").
- The spare flop is not on a scan chain, so the new register is not tested by
  scan.
- The interface document does not describe ``CONTROL`` bit 1, and its
  revisions table ends at 0x10, because the trial is not released.
- The hold buffer was placed by a pin named in the Makefile from the first
  trial's report; the patch script does not time the paths that it builds.
