Rhodolite-TRC timing constraints
================================

Both levels are constrained in three modes: ``full`` with the core on
``clk_dbg``, ``low`` with the core on ``clk_aon``, and ``shift`` with every
clock root on ``scan_clk``. Each level has one self-contained SDC file per
mode. Times are in ps and loads in fF, the units of the ASAP7 Liberty. The
clocks, budgets and limits come from the Rhodolite-TRC specification (Clocks
and modes, Targets) and the Rhodolite-TRC interface specification (Top-level
ports).

Clocks
------

Every functional clock is defined in every mode, so that the clock mux
synchronizers, which stay on ``clk_dbg`` and ``clk_aon`` in the shift mode, are
never unclocked. The port defines only the clocks that it receives.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Modes
     - Levels
   * - ``clk_dbg``
     - 1000
     - 30
     - all
     - both
   * - ``clk_aon``
     - 4000
     - 120
     - all
     - both
   * - ``clk_fab``
     - 909
     - 27.3
     - all
     - top
   * - ``clk_tp``
     - 1600
     - 48
     - all
     - top
   * - ``clk_ring``
     - 10000
     - 300
     - all
     - both
   * - ``scan_clk``
     - 10000
     - 300
     - shift
     - both

Hold uncertainty is 8 ps on every clock. Cells and nets are derated by 5%
early and late. The SRAM views are typical only, so their cells take 10%.

Mode selection
--------------

The five glitch-free muxes merge their two gated clocks in a NAND gate
(``u_merge_nand``), and a NAND-NAND test mux behind it (``u_test_mux``) selects
``scan_clk``. The test muxes at the top's ``clk_aon``, ``clk_fab``, ``clk_tp``
and ``clk_ring`` roots and at each port's ring root are built the same way.

We select a mode by disabling one timing arc of a leaf cell in the wrapper,
together with case analysis on the static pins:

- ``full`` disables ``B`` to ``Y`` of the merge gate (the ``clk_aon`` leg),
  with ``test_mode``, ``scan_en`` and ``scan_clk`` held at 0.
- ``low`` disables ``A`` to ``Y`` of the merge gate (the ``clk_dbg`` leg), with
  the same case analysis.
- ``shift`` disables ``A`` to ``Y`` of the functional NAND of every test mux,
  with ``test_mode`` and ``scan_en`` held at 1.

Case analysis alone on the unused leg blocks its paths, but OpenSTA's clock
network ignores constants, so ``check_setup`` then reports both clocks on
every core register. Physically exclusive groups on the mux output would need
two generated clocks on one pin, which stops the clock tree builder
(CTS-0114). A disabled arc avoids both.

At the top each port selects its clock inside its timing model, which is
written once for each mode (see Timing views).

Top-level budgets
-----------------

Port budgets are those of the specification and count from the mean clock
arrival at the registers (``at_mean_arrival`` from the sign-off tool's SDC
helper). Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``full``
     - ``low``
   * - ``link*_``, ``link_rate_low``
     - core
     - 450
     - 1800
   * - ``axi_*``
     - ``clk_fab``
     - 400
     - 400
   * - ``tp_*``
     - ``clk_tp``
     - 560
     - 560
   * - ``ring_*``
     - ``clk_ring``
     - 5000
     - 5000
   * - ``fab_in``, ``fab_out``
     - ``clk_fab``
     - 500
     - 500
   * - ``scan_in``, ``scan_out``
     - the clock of the chain's flops
     - 500
     - 2000, but 450 on chain 1 and 800 on chain 2

In the shift mode every register shifts on ``scan_clk``, so the functional
pins keep their ``full`` budgets against it and the scan pins take half its
period. Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and
outputs carry 4 fF at the top and 2 fF at the port.

Port budgets
------------

The port's pins get budgets derived from the top. The core budgets scale with
the core period, so the ``low`` figures are four times the ``full`` ones.

.. list-table::
   :header-rows: 1

   * - Port pins
     - Delay outside the port, ``full``
     - ``low``
     - Derivation
   * - ``link_*`` in and out
     - 500
     - 1850
     - The top's link budget, plus 50 ps for the top's pin buffer and the
       short wire from the north edge to the port's link pins.
   * - Outputs to the bank controllers and the rate sequencer
     - 600
     - 2400
     - Registered on both sides. The port's part is a clock-to-output and a
       wire to its south edge, the top's part the long wire to the bank
       controller at the bank pins, so the top takes 60%.
   * - Inputs from top registers (``release_*``, ``refill_*``, ``cq_pop*``,
       ``cr_pop``, ``hold_request``)
     - 400
     - 1600
     - Registered at the top, 40% of the period. The port keeps the rest for
       the logic behind them.
   * - ``pw_accept``, ``lw_accept``, ``dd_accept``
     - 450
     - 1800
     - Decoded at the top with at most two gates, 45%.
   * - ``ring_*``
     - 5000
     - 5000
     - Registered on both sides, half the ring period.
   * - ``port_id``
     - 500 against ``clk_ring``
     - 2000
     - Tied at the top. The ring node decodes it, so it is timed on the ring
       clock, which keeps the core's clock latency out of that path.
   * - ``scan_in``, ``scan_out``
     - 500
     - 2000
     - Unused in these modes, half the period, each on the clock of its
       chain (core for chain 0, ``clk_ring`` for chain 1).
   * - ``mux_*_enable``, ``mux_*_active``
     - 600 from the ``clk_aon`` edge at the pin
     - 600
     - The rate controller's part. The whole path is bounded by one
       ``clk_dbg`` period (below), which leaves the port 400 ps. Like the
       resets, these pins count from the edge at the pin in every mode,
       because the bound covers the data path alone and OpenSTA adds a
       reference register's latency to an input even under
       ``-ignore_clock_latency``. From the mean arrival, the core's tree in
       the ``low`` mode left the port less than nothing.

Crossings and asynchronous inputs
---------------------------------

Every crossing between two clocks is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold`` on the same pair. The
bound is the shorter of the two periods, so a Gray pointer settles within one
period of its source and a held word is stable before the synchronized
request that qualifies it is seen. No clock groups and no full false paths
are used.

.. list-table::
   :header-rows: 1

   * - Pair (both directions)
     - Scheme
     - ``full``
     - ``low``
     - ``shift``
   * - core and ``clk_tp``
     - trace FIFO, Gray pointers
     - 1000
     - 1600
     -
   * - core and ``clk_fab``
     - memory FIFOs, Gray pointers
     - 909
     - 909
     -
   * - core and ``clk_ring``
     - held ring words, synchronized request and acknowledge
     - 1000
     - 4000
     -
   * - ``clk_aon`` and ``clk_dbg``
     - rate controller, mux enables and flags
     - 1000
     - 1000
     -
   * - ``clk_aon`` and ``clk_ring``
     - rate register
     - 4000
     -
     -
   * - ``clk_fab`` and ``clk_ring``
     - memory error count
     - 909
     - 909
     -
   * - ``scan_clk`` and ``clk_dbg``
     - mux enables and flags
     -
     -
     - 1000
   * - ``scan_clk`` and ``clk_aon``
     - mux enables and flags
     -
     -
     - 4000

In ``low`` the rate register crossing is part of the core and ``clk_ring``
pair. The port has only the core and ``clk_ring`` pair (1000 in ``full``, 4000 in
``low``). In ``shift`` its core and ring registers share ``scan_clk``.

The rate controller and the ``clk_aon`` side of every clock mux share
``clk_aon``, so in ``full`` and ``low`` those paths are timed within that
clock. At the port pins (``mux_aon_enable``, ``mux_aon_active``) the top also
bounds them by one ``clk_dbg`` period without clock latency, the rule that the
port applies to both mux sides, so both levels split one budget. The port's
timing model takes 400 ps of that period and leaves the top 600 ps. In
``shift`` the same bound replaces the 4000 ps of the ``scan_clk`` and
``clk_aon`` pair at those pins. The top's own mux lies wholly in the top's
netlist, where no budget is split, so it keeps the plain ``clk_aon`` check.

Reset pins get an input delay of 0 against their domain clock and a bound of
one ``clk_dbg`` period (``clk_fab`` for ``rst_fab_n`` and ``rst_tp_n``), because
``rst_core_n`` and ``rst_ring_n`` also form the power-on reset of the clock
mux flops. In the shift mode the reset synchronizers pass the pins straight
through, and the bound is one scan period. Every bound has its hold check
removed.

Timing views
------------

The port's timing model is written for each mode and corner in a session of
its own, from the mode's SDC. Input drivers are left out, because the model
would count them into every arc, and the derates are taken out, because the
top derates the model. A model that keeps both mux legs would serve every
mode, but its arcs from the unused clock then meet the top's registers as
bounded crossings that fail by most of a period, so we keep one model a mode.
The port's models are written from its routed and extracted layout. The
sign-off tool picks a macro's views by corner, so the top's configuration
gives the low and shift modes corners of their own, which read the kit's SS
and FF libraries and the port's model of that mode.

The crossing search of the sign-off tool does not appear to follow these
corners. On run T7, in ``low``, it related the port's link pins, its core scan
pins (``scan_in`` and ``scan_out`` 4, 6, 8 and 10) and its link outputs to
``clk_dbg``, as the full-mode model does, and reported 600 crossings with
``clk_aon`` that no entry listed. The tool's help does not say which view the
search reads, so the top's configuration lists these pins as synchronous
(scheme ``other``) in ``low`` alone, on the strength of that run.

Checks in the flow
------------------

Each timing step reads the SDC with object queries that fail when they match
nothing, and then fails on any of these:

- ``check_setup`` reports anything (unconstrained endpoint, unclocked
  register, port without a delay, register with two clocks, loop).
- A ``set_max_delay`` covers no path.
- A path between two different clocks is timed without a bound.

The flow's own steps read each mode's SDC with ``scan_en`` as an input of
the mode's core clock (delay 0, no hold check) instead of a constant. Repair
skips constant nets, so only then is the enable's net of about 5,000 scan
flops buffered. OpenSTA also passes no clock edge through a clock gate whose
test enable is held at 1, which would leave the gated registers untimed in
the shift mode. The sign-off run reads the SDC as it is.

Each check is run once on a bad constraint file kept with the test cases, and
must fail there.

Hand-off constraints
--------------------

The integrator gets one SDC file a mode for each level, written from our own
file on the routed netlist and its extracted parasitics by
``scripts/handoff_sdc.sh LEVEL MODE OUTPUT``. The written file is plain SDC:

- Each ``at_mean_arrival`` becomes ``-clock`` and ``-reference_pin`` on the
  clock pin of the register nearest the mean arrival at SS and FF together, and
  every clock is set propagated.
- The helper's ``source`` line is dropped. The input drivers, which our file
  leaves out only while the port's timing views are written, are kept
  unconditionally.
- Any other Tcl control flow stops the script.

The sign-off run picks the reference register at each corner alone, so the two
can name different registers near the same mean.

The script then reads the written file alone on the block's netlist, with the
kit's libraries, the SRAM views and, at the top, the port's model of the mode,
once at SS and once at FF. It fails, and removes the file, on any of these:

- a ``source`` line or a name of the helper,
- an object query in which one pattern matches nothing,
- any finding of ``check_setup``,
- a ``set_max_delay`` that covers no path,
- a run that stops without its pass line.

The kit's clock gates qualify their clock arc with a condition
(``(ENA) + (!ENA * SE)``) that OpenSTA does not resolve while ``scan_en`` is
held at 1. With the kit's libraries, 1,586 endpoints behind the clock gates of
the globally routed port were left unconstrained in ``shift``, so both steps
read copies of the sequential libraries without that condition.

So far the script has run only on the port's globally routed netlist, without
parasitics, where all three modes passed at SS and FF. It has not yet run on
a routed port or on the top.

Each step of the check was seen to fail once, on a copy of the port's
``full`` file with one planted fault. The copies are kept with the test cases.

.. list-table::
   :header-rows: 1

   * - Test case
     - Planted fault
     - Failure
   * - ``trc_port.handoff_helper.sdc``
     - the helper's ``source`` line
     - needs the project's tools
   * - ``trc_port.handoff_misspelt.sdc``
     - ``link_vaild`` for ``link_valid`` among other patterns that match
     - ``get_ports link_vaild matches nothing``
   * - ``trc_port.handoff_no_output_delay.sdc``
     - no output delay on the link outputs
     - ``check_setup``: 3 output ports missing ``set_output_delay``
   * - ``trc_port.handoff_unused_bound.sdc``
     - a bound from ``clk_aon`` to ``clk_ring``, which share no path in the port
     - ``set_max_delay`` covers no path
