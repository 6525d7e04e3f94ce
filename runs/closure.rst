Closure runs
============

Repeatable synthesis
--------------------

The netlist of the port taken by two continuous-integration runs of commit
``3859604`` differed from the release build of the same RTL in eight lines.
Both came from ``insbuf``, which numbered the buffers of the tied bus
``u_queues.refill_alone`` in the opposite order::

    Add trc_port/$auto$insbuf.cc:97:execute$96906: $auto$hilomap.cc:47:hilomap_worker$96904 -> \u_queues.refill_alone[7]
    Add trc_port/$auto$insbuf.cc:97:execute$96906: $auto$hilomap.cc:47:hilomap_worker$96904 -> \u_queues.refill_alone[0]

Every earlier line of the two logs matched, but for the path of the ABC
constraint file. Twelve port syntheses started together on the idle machine
gave one netlist, but 24 started together, so that the 15 cores were
oversubscribed, gave three: 22 matched the release build and two had the bus in
another order. Yosys 0.69 splits some passes over a thread pool of its own
(``YOSYS_MAX_THREADS``), and the order in which the threads' results are merged
depends on their scheduling. With ``YOSYS_MAX_THREADS=1`` the same 24
concurrent runs gave 24 identical netlists, equal to the release build's.

The Makefile now exports ``YOSYS_MAX_THREADS=1``. Two clean checkouts of
commit ``173819c`` synthesized both levels side by side with ``make port-synth
top-synth`` while a top build ran on eight threads:

.. list-table::
   :header-rows: 1

   * - Level
     - First checkout
     - Second checkout
     - Release build of P9 and T7
   * - ``trc_port``
     - ``87c334c9``
     - ``87c334c9``
     - ``87c334c9``
   * - ``trc_top``
     - ``73e5c8b5``
     - ``73e5c8b5``
     - ``73e5c8b5``

The figures are the first digits of each ``1_synth.v``'s MD5 sum. The placed
port of a later run (P10, started from the same netlist at commit ``173819c``)
wrote a DEF identical to P9's after global and after detailed placement, so the
OpenROAD stages repeat at their fixed thread count of eight.

Each stage's stamp now also takes the SDC that the stage reads and, at the
top, the port's timing views (detailed placement, clock tree, shift repair,
global route, ECO and the top's own views).

Fixed outline and the shift repair margin (P12)
------------------------------------------------

The floorplan sized the core from the synthesized area until RTL freeze, so
the discard queue fix (129 more port cells) grew the port's die to 85.224 x
75.360 um, off the outline fixed at freeze (85.080 x 75.072 um). Both levels
now take the outline from their settings, and the core takes the whole sites
and rows inside it: 82.890 x 72.900 um in the port (58.2% utilization) and
384.966 x 181.710 um at the top, as before.

On that outline the first run of the port, P12, did not converge in global
routing. The router spent over 190 extra iterations and turned off the
non-default rule of one gated clock net after each round of 50::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_context.g_entry\[10\].gated_clk

The cause was the shift repair's hold margin, which had been raised from 5 to
15 ps after P9 for its ring paths. At 15 ps the repair buffered nearly every
direct scan hop, since a hop from one flop's output to the next one's scan
input has little more than 5 ps of hold slack:

.. list-table::
   :header-rows: 1

   * - Shift repair of P12
     - Margin 15 ps
     - Margin 5 ps
   * - Hold buffers
     - 1,513
     - 15
   * - Area added
     - 4.1%
     - 0.1%
   * - Placement HPWL after legalization
     - +21%
     - 0%
   * - Worst shift hold after repair (estimate)
     - +14.4 ps
     - +5.0 ps
   * - Extra global routing iterations
     - over 190, not converged
     - 1

The ring paths that missed in P9 were timed with the old clock wire model, which
put the port's clock 30 ps late at M5's correlation. The shift mode is judged
again on the extracted layout of this run. The port's netlist of P12 and of the
closure run that followed (same RTL, commit ``7486d8a``) have the same MD5 sum,
``62e1f442``.

Closure run of the port (P13)
-----------------------------

``SIGNOFF_RECORD=1 make signoff`` started at 10:26 in a clean clone of commit
``7486d8a`` with an empty build folder. Its make was stopped during the port's
detailed route; the router process ran on and wrote its database, and
``make signoff`` was started again in the same clone at 12:23, where every
earlier stage was up to date by its stamp. The port's netlist, placement and
clock tree databases equal those of P12 byte for byte, and its global route
DEF equals P12's.

The port's detailed route took 100 minutes on eight threads (8,410 violations
after the first pass, none after the seventh). The sign-off command passed 25
checks, among them DRC, LVS, routing, equivalence, crossings, gate-level
simulation (24 items), mutants, coverage, power (7.56 mW in the workload) and
IR drop (0.10%), and left the port open on one item::

    OPEN  slack        51 of 54 items passed, 1015 s
        fail hold/shift/SS: -0.012033 ns (at least 0), ring_in_valid to u_regs.u_node.wait_count[1]$_SDFFE_PP0P_/D; 6 of 10067 endpoints miss

The inputs of the ring count from the mean ``scan_clk`` arrival at the port's
registers (0.398 ns at SS), most of which sit on the core root, while the ring
node's registers are clocked through the ring root, whose delay chain sets the
ring mean in the functional modes. The shift repair had left +5.0 ps on the
flow's estimate.

.. list-table::
   :header-rows: 1

   * - P13 at SS
     - full
     - low
     - shift
   * - Setup
     - +25.0 ps
     - +153.0 ps
     - +153.0 ps
   * - Hold (SS / FF)
     - +12.7 / +1.7 ps
     - +12.7 / +1.7 ps
     - -12.0 / -7.0 ps

The top's build then stopped at its global route (see below), so the run
ended without judging the top. The lock check found no locked limits beside
the clone, since it looks for them next to the project's own folder, and was
not applicable there.

Timing ECO on the routed port
-----------------------------

The ECO stage repairs the routed database one mode a session (full, low,
shift), since the top reads the port's model of each mode, and routes after
the last. Three faults of the earlier script were found on the routed port of
the closure run (commit ``7486d8a``):

- It set no routing layers, so the incremental global route and the detailed
  router took the kit's whole stack rather than M2 to the level's top layer.
- ``extract_parasitics`` fills the database only. Its parasitics are now
  written and read back at each corner, after a placement estimate, so that
  the nets which the repair changes are estimated again while the others keep
  their extracted values.
- It repaired the full mode only, while the port's misses are in shift.

With those fixed, the three sessions found the following on the extracted
port, judged with the flow's constraints (the scan enable free, hold margin
5 ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before
     - Hold before
     - Hold buffers
     - Hold after (estimate)
   * - full
     - +26.3 ps
     - +1.7 ps
     - 84
     - +5.0 ps
   * - low
     - +153.0 ps
     - +4.8 ps
     - 1
     - +5.0 ps
   * - shift
     - +153.0 ps
     - -15.1 ps
     - 36
     - +5.0 ps

Every net that the repairs touched had new guides after the incremental global
route, and 170 nets had no wire. The detailed router, given the other wires
as they stood, did not converge::

    Completing 40% with 321179 violations.
    Completing 60% with 513585 violations.

It does not take the finished wires as its own, and reads them as obstacles
to the nets that it routes again. The route session now removes every signal
wire and routes the whole block again from its guides, as the first route did.

The ECO'd port (P13e)
~~~~~~~~~~~~~~~~~~~~~

The route session took 99 minutes on eight threads, the same as the first
route, and ended with no violation. Fill, extraction and the stream were run
with the stage scripts of commit ``96ec91f``. The full and low repair sessions
ran on four threads and the routed shift session on eight, by hand in a
scratch folder, since the worktree's global route stamp had moved with the
padding change. The sign-off run on that layout cleared the port's shift hold,
but failed setup in full::

    fail setup/full/SS: -0.087599 ns (at least 0), refill_valid to u_queues.head_desc[0][18]$_DFFE_PP_/D; 233 of 10071 endpoints miss
    fail pending/hold/shift/*: nothing fails under the pending row trc_port:slack:hold/shift/*: remove the row

Hold passed in every mode and corner. The run was stopped after its first 12
checks (all passed but slack, LVS and equivalence among them) to leave memory
for the top's detailed route.

The worst path starts at the ``refill_valid`` pin, whose full-mode budget is
400 ps, through a 110 ps hold buffer (``hold3065``, ``HB4xp67``) that the shift
session added. In shift the functional pins keep their full-mode budgets
against the 10 ns scan clock, so a hold buffer there looked free of setup cost,
and no later session repaired setup. The ECO now runs shift first with a
setup margin of the difference between the scan and core periods (9,010 ps),
then low, then full, whose setup repair comes last and sees every hold
buffer.

The reordered ECO (P13f)
~~~~~~~~~~~~~~~~~~~~~~~~

On the same routed port, the ECO of commit ``04e5dea`` ran shift, low and full
in that order on eight threads, by hand in a scratch folder with the stage's
commands. The shift session found 138 hold endpoints under its 5 ps margin and
buffered 83 of them within the 9,010 ps setup margin; the 23 left got a hold
buffer at their pins, which do not look at setup. The full session then read
-74.2 ps of setup and repaired it to +25.6 ps on its estimate with 3 buffers
and 30 resized cells, and found no hold to repair. The route took 85 minutes
and ended with no violation. Fill, extraction and the stream ran with the
scripts of commit ``258c737``, and the sign-off command was run on ten checks
(placement, routing, LVS, equivalence, parasitics, corners, slack, clocks,
electrical, DRC):

.. list-table::
   :header-rows: 1

   * - Port at sign-off
     - P13
     - P13e
     - P13f
   * - Setup, full at SS
     - +25.0 ps
     - -87.6 ps
     - +11.4 ps
   * - Hold, full at FF
     - +1.7 ps
     - met
     - +4.0 ps
   * - Hold, shift at SS / TT / FF
     - -12.0 / -8.7 / -7.0 ps
     - met
     - +7.1 / -0.3 / -0.5 ps

Nine of the ten checks passed, DRC, LVS, routing, clocks and electrical among
them; slack stayed open. Four endpoints of ``ring_in`` into the ring node's
held address miss hold in shift by at most 0.5 ps at FF, which the ECO's 5 ps
margin on its estimate did not cover after the reroute. A second ECO round
costs another full route.

Closure run: the top's clock tree (T9)
--------------------------------------

The top of the closure run (commit ``7486d8a``, on the views of P13) is the
first with the clock wire model fitted on extraction, every register counted
in the root sizing and the gated branches balanced. The root chains brought
each tree's register mean to its 600 ps target within 9 ps (flow estimate,
``5_1_cts.log``)::

    clk_dbg root: target 600.0 ps, 10 delay buffers, mean arrival 483.5 ps before and 597.4 ps after
    clk_aon root: target 600.0 ps, 23 delay buffers, mean arrival 263.1 ps before and 591.1 ps after
    clk_fab root: target 600.0 ps, 19 delay buffers, mean arrival 345.8 ps before and 606.6 ps after
    clk_tp root: target 600.0 ps, 25 delay buffers, mean arrival 216.9 ps before and 608.9 ps after
    clk_ring root: target 600.0 ps, 23 delay buffers, mean arrival 254.1 ps before and 594.7 ps after

The interleaver's 20 skid gates (gated branches of 20 to 45 registers) came in
at 442 to 450 ps against the free registers' 485 ps, and each got two delay
buffers ahead of its gate. The port feeds of ``clk_dbg``, ``clk_aon`` and the
scan clock met their targets within 10 ps. The ring feeds of ports 2 and 3
arrive 43 and 121 ps late (220.3 and 298.4 ps against 177.7 ps), because
their minimum repeater count over the distance from the ring pins on the west
edge already exceeds the target. The ring runs at 10 ns, so that skew costs
setup nothing and its hold paths are repaired.

The shift repair took the top's shift hold from -105.5 to +13.7 ps (flow
estimate) with 2,280 hold buffers, and global routing had no overflow. The
global route stage first stopped at its placement check::

    [WARNING DPL-0011] Padding check failed (1).
     place3574
    [ERROR DPL-0033] detailed placement checks failed.

The legalizer had placed every cell, so the check now leaves out the flow's
own padding, and the stage was run again from the clock tree database on
commit ``775672c``, with the port taken as released (``PORT_RELEASED=1``).
After the repair the flow's global route estimate read -14.5 ps of setup
(TNS -49 ps) and +6.3 ps of hold in full. A placement-estimate timing report
of the same database put the worst setup paths on port 3's ``cr_valid`` into
the interleaver's start descriptor (-5.5 ps, 12 levels) and on ``fab_in``
into the first fabric stage (-3.9 ps).

T9 routed and judged
~~~~~~~~~~~~~~~~~~~~

The top's detailed route took 90 minutes on eight threads (7,880 violations
after the first pass, none after the sixth). Fill, extraction and the stream
followed on commit ``775672c``, and the sign-off command and the project's
own scripts were run on the sign-off configuration of commit ``9ab532c``.
Extracted, the core trees now agree across the hierarchy (own clock report,
full mode)::

    group      registers       min      mean       max      skew   limit
    top           2957     608.4     626.0     664.6      56.2       -
    u_port0       4907     608.9     620.4     644.0      35.2    80.0
    u_port1       4907     588.8     600.4     624.0      35.2    80.0
    u_port2       4907     584.0     595.6     619.2      35.2    80.0
    u_port3       4907     624.9     636.5     660.1      35.2    80.0
    all          22585     584.0     614.9     664.6      80.6     100

.. list-table::
   :header-rows: 1

   * - Full mode at SS
     - T7
     - T9
   * - Skew across the hierarchy
     - 149.3 ps
     - 80.6 ps
   * - Top core, min to max
     - 487 to 571 ps
     - 608 to 665 ps
   * - Setup, sign-off
     - -36.8 ps (35 endpoints)
     - -35.7 ps (37 endpoints)
   * - Output setup at ``fab_out``
     - -25.5 ps
     - -19.4 ps
   * - Setup in low, ``fab_in``
     - -24.4 ps (6 endpoints)
     - -1.7 ps (1 endpoint)
   * - Hold in shift, SS / FF
     - -57.7 / -12.9 ps
     - -46.1 / -26.9 ps
   * - Slew over the limit
     - 24 pins, 0.36 ns
     - 4 pins, 0.33 ns
   * - Shortest mux high phase, SS
     - 462.9 ps
     - 468.5 ps

Extracted, the top's core mean is 29 ps later than the flow's estimate (626.0
against 597.4 ps), so its late registers leave the 650 ps edge of the
insertion window (550 of them). Skew at FF is 76.0 ps and the window is met there. The worst setup
path is unchanged from T7: port 3's ``cq_valid`` crosses 12 levels into the
interleaver's start descriptor, so it is the path and not the clocks. The
crossing check found two unlisted crossings, the memory FIFO's pointer top
bits, which synthesis now merges with their Gray bits as it does in the trace
FIFO; the configuration lists them since commit ``0e9fbde``.

Clock mux phases stage by stage (T9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mux phase script now walks back from the output of the mux with the
shortest high phase and lists each pin's late arrivals. At an inverted pin the
low phase carries the clock's high phase, so the column gives the width of
that phase. On T9 in full at SS the worst mux is port 3's (the walk stops at
the port's clock pin)::

    pin                                                   cell                   rise      fall     phase
    u_port3/u_clock_mux.u_dbg_feed_first/A                INVx2_ASAP7_75t_R    233.50    733.70    500.20
    u_port3/u_clock_mux.u_dbg_feed_second/Y               INVx2_ASAP7_75t_R    270.92    768.80    497.88
    u_port3/u_clock_mux.u_dbg_gate.u_cell/GCLK            ICGx1_ASAP7_75t_R    308.82    803.19    494.37
    u_port3/u_clock_mux.u_dbg_output_inv/Y                INVx2_ASAP7_75t_R    818.97    324.73    494.24
    u_port3/u_clock_mux.u_merge_nand/Y                    NAND2x1_ASAP7_75t_R  346.16    834.62    488.46
    u_port3/u_clock_mux.u_test_mux.u_functional_nand/Y    NAND2x1_ASAP7_75t_R  857.89    365.39    492.50
    u_port3/u_clock_mux.u_test_mux.u_output_nand/Y        NAND2x1_ASAP7_75t_R  444.90    913.42    468.52

The feed from the top's pin keeps the phase at 500.2 ps up to the port's pin,
and the inverter pair, the clock gate and the merge and test NAND gates
together lose 8 ps. The last stage loses 24 ps: the test mux's output NAND2x1
drives 9.3 fF with a 0.15 ns slope at SS, and its rise is that much slower
than its fall. A stronger output gate, or a root buffer with a smaller input
load beside it, is the next attempt; the floor itself equals the half period,
so any mismatch left stays a miss.

The sign-off command's verdict on T9 was FAIL: 23 checks passed (DRC, LVS,
routing, equivalence, gate-level simulation, mutants, coverage, power at
128.5 mW, IR drop at 2.37% against the 2.5% share), slack, clocks,
electrical and levels were open, and two failed. Crossings failed on the two
pointer bits above and passes with the corrected configuration (22 of 22, run
with ``--only crossings``). The record check failed because the exceptions
grew from 77 to 83 and the excepted endpoints from 2,834 to 2,878 with the
``mux_aon`` bounds, against the figures recorded from T7. The clocks check
found the scan lockup latches on a clock net without a buffer (95.5 ps of
slope at TT on 2 pins), while the power-on reset flops of T7 are clear.


Shift latency and the top's setup (T9 read again)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T9's worst setup path, port 3's ``cq_valid`` into the interleaver's start
descriptor, carries two hold buffers of the shift repair (``hold8609`` and
``hold8610``, HB4xp67, 120 and 114 ps at SS). Without them it has about 195 ps
to spare. The shift repair had met its own setup margin: in the shift mode
scan_clk has a 10 ns period, so 10 ps of margin there guards nothing in the
full mode. Its log and the global route's after it::

    5_1_shift_repair  worst slack min -105.46
                      [INFO RSZ-0046] Found 1463 endpoints with hold violations.
                      [INFO RSZ-0032] Inserted 2280 hold buffers.
    5_2_grt           [INFO RSZ-0094] Found 1307 endpoints with setup violations.
                      [INFO RSZ-0059] Removed 129 buffers.

The shift misses themselves came from the clock latency. With the root chains
after the test muxes, every register of T9 shifted about 1,040 ps behind
scan_clk (signoff's mean at SS in shift: 1,032.6 ps). Two registers of
different roots share only the scan clock's input buffer, so the 5% early and
late derates on the rest of that latency cost about 100 ps of hold on every
path between roots: ``fab_in[275]`` into the first fabric stage, for one,
counts from a register clocked 956.5 ps (early) after the pin and is captured
at 1,095.8 ps (late).

Three changes follow, each in the flow and each run in T10:

- The top's root chains stand ahead of the test muxes, on their functional
  inputs (``root_delays_ahead``), so the shift mode goes round them. The scan
  legs then align the roots to the latest one, and the port scan feeds to the
  top's shift mean less the port's latency in shift.
- The shift repair, at the clock tree and in the ECO, keeps a setup margin of
  the largest difference between scan_clk and a functional clock: period less
  period, less the difference of their setup uncertainties (8,740 ps in the
  port, 8,828.3 ps at the top, both on ``clk_dbg`` and ``clk_fab``), plus the
  setup margin.
- That margin also bars the slower clocks' endpoints, such as the port's ring
  inputs, whose shift and functional periods are equal. The endpoints left
  short of the hold margin each get hold buffers ahead of their pin, in up to
  three rounds, where their setup slack leaves room for one more buffer (60 ps)
  above the difference of their own register's root clock; scan inputs count
  against the shift mode only.

Other causes found in T9's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Fabric pipeline. Both stages of the fabric bus pipeline stood in the middle
  of the die (first stage at x 165 to 192 um, second at 191 to 212 um), each
  about 190 um from the edge pins whose budgets leave the block 409 ps of the
  1.1 GHz period. The specification puts the stages in the channels between
  ``u_port0`` and ``u_port1`` and between ``u_port2`` and ``u_port3``. The flow
  now places them there ahead of global placement, each bit level with its
  pin, and holds them while the rest is placed.
- Lock-up latch. ``scan_lockup_3_1`` stood at (130.0, 99.6) um, beside the
  first flop of the next domain, while its clock leaf's seven other sinks
  stood at x = 33 um: hence the 95.5 ps of clock slew at TT. The latch now
  stands beside the last flop of the domain whose clock it takes.
- Clock wire capacitance. On T9's final database the placement estimate at
  0.125 fF/um put the top's core registers at 611.4 ps mean, extraction at
  625.5 ps; 0.150, 0.175 and 0.200 fF/um gave 637.2, 662.8 and 687.5 ps. The
  top now takes 0.139 fF/um.
- Slew. The four repeater inputs over the limit (0.33 ns against 0.32) had met
  it on global-route parasitics; the design repair after global route keeps a
  slew margin of 10%.
- Mux phase. The test muxes' output gate is NAND2x2 in place of NAND2x1 at
  both levels, against the 24 ps that port 3's NAND2x1 lost (first attempt at
  that stage).
- Routing time. The port routes with more of M2 and M3 left free (global
  route adjustments 0.45, 0.35, 0.15 and 0.15 on M2 to M5, in place of 0.25
  on each), so that more of its long wires take M4 and M5.
- Sign-off time. ``make signoff`` builds each level's views with four jobs;
  one at a time they took 20 minutes at the port. The ECO's last session
  leaves the routing as it is where no session changed a net.

P14: the port on the new flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port was built again on a worktree of commit ``1839d61`` with the changes
above, which commit ``2361e0c`` landed (it then merged two copies of the clock
tree walk into one procedure, with the same sinks on the port's trees). The
flow's shared script had changed, so every stage ran again from the floorplan,
and from the shift repair on the stages were run one by one with the
Makefile's commands. The port's route and ECO shared the machine with T10's
clock tree and route.

.. list-table::
   :header-rows: 1

   * - Stage
     - P13
     - P14
   * - Shift repair, worst hold before / after
     - -30.2 / +5.0 ps (15 buffers, 10 ps setup margin)
     - -27.0 / +3.7 ps (31 buffers, 10 at endpoints)
   * - Global route overflow; M4, M5 use
     - 0; 15%, 6%
     - 0; 22%, 11%
   * - Global route, setup / hold (estimate)
     - +10.1 / +5.0 ps
     - +11.4 / +5.0 ps
   * - Detailed route
     - 100 min, alone
     - 77 min, beside T10 (4 passes)
   * - ECO shift session
     - \-
     - -5.2 -> +5.0 ps, 90 hold buffers and 8 at endpoints
   * - ECO full session, setup before repair
     - -74.2 ps (P13f)
     - +24.4 ps, no change
   * - ECO reroute
     - 86 min
     - 84 min, beside T10
   * - Views (nine models, nine latencies)
     - 17 min, one at a time
     - 3.4 min, six at a time

The full session's setup before repair shows the new shift margin at work: the
shift session's 98 hold buffers left the full mode 24.4 ps of setup, where
P13f's had cost it 98 ps. The shift and low sessions changed nets, so the
last session routed the block again from its guides (202 nets without wires).

The sign-off command on P14 (on the worktree, so the lock check had nothing
to compare) passed 26 checks, among them DRC, LVS, IR drop (0.10%), power
(7.55 mW), gate-level simulation, mutants and the record of P13. Every timing
item passes in full, low and shift at every corner: setup +20.6 ps at SS in
full, hold +4.3 ps at FF in every mode and +9.6 ps at SS in shift. The slack
check failed only because the pending row of P13's shift hold no longer
matched a miss, so the verdict was FAIL. The row is removed, and the slack
check run again alone on P14 with the renewed rows (``signoff run
signoff/trc_port.toml --only slack``) passed 54 of 54 items.

T10: the top on the new flow, without the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built on the same worktree, on the views of P13
(``PORT_RELEASED=1``), from the floorplan to the route, then filled and
judged without the timing ECO, for lack of time in the session. Its clock
tree::

    clk_dbg root: target 600.0 ps, 9 delay buffers, mean arrival 449.6 ps before and 600.9 ps after
    clk_tp root: target 600.0 ps, 24 delay buffers, mean arrival 188.0 ps before and 605.5 ps after
    clk_ring scan leg: 21 delay buffers, 402.4 ps later
    shift mode register mean: 595.0 ps
    u_port3/scan_clk: target 176.7 ps, 4 delay buffers, arrival 273.1 ps

With the chains ahead of the test muxes the top's registers shift 595 ps
behind scan_clk (T9: 1,039.5 ps), and the ports' scan feeds aim at 176.7 ps
(T9: 621.2 ps). The feeds of ports 2 and 3 arrive 42 and 96 ps late, since
their repeaters alone (one every 80 um from the west edge) take that long; a
first attempt of delay buffers as repeaters left them 110 and 200 ps late,
and the feeds are now of BUFx8 SLVT. The shift target could follow the far
ports' least arrival instead; that was not tried.

.. list-table::
   :header-rows: 1

   * - 
     - T9
     - T10
   * - Clock tree repair (full): setup endpoints before; setup / hold after
     - 3,406; -10.4 / -65.0 ps
     - 288; +10.0 / +14.1 ps
   * - Shift repair: worst hold before, endpoints, buffers
     - -105.5 ps, 1,463, 2,280
     - -90.4 ps, 659, 762 and 134 at endpoints
   * - Global route, setup / hold (estimate)
     - -14.5 / +6.3 ps
     - -11.2 / +14.0 ps
   * - Detailed route
     - 90 min
     - 100 min, beside P14
   * - Setup at SS, full (sign-off)
     - -35.7 ps (37 endpoints)
     - -64.1 ps (38 endpoints)
   * - Output setup at ``fab_out``; setup in low
     - -19.4 ps; -1.7 ps
     - met; met
   * - Hold, full / low / shift (sign-off)
     - -1.9 / -1.9 / -46.1 ps
     - met / -13.8 ps (1 endpoint) / -14.2 ps at FF (3 endpoints)
   * - Slew
     - 4 pins, 0.33 ns
     - 5 pins, 0.335 ns
   * - Clock slew
     - 2 pins, 95.5 ps at TT
     - met
   * - Skew across the hierarchy; insertion at SS
     - 80.6 ps; 584.0 to 664.6 ps (fail)
     - 55.3 ps; 582.7 to 638.0 ps (pass)
   * - Power at TT
     - 128.5 mW
     - 98.2 mW
   * - Shortest mux high phase at SS (port 3 of P13)
     - 468.5 ps
     - 487.3 ps

The core clocks now pass the project's clock report in full and low, at SS
and FF (own clock report, top mean 602.0 ps, ports 594.3 to 613.0 ps). The
fabric stages meet their pins' budgets in full and low. The setup miss moved
to port 0's ``cr_valid`` and grew: its path into the interleaver's start
descriptor carries ``hold10489``, an HB4xp67 of 117 ps that the global
route's hold repair (15 ps margin, full mode) put on the AO222 output that it
shares with a faster path. Extracted, the hold through that buffer has 80 ps
to spare at FF, so most of it is the margin's and the estimate's. That is the
timing ECO's work, which repairs on extracted parasitics; the hold misses in
low and shift are first stages of synchronizers on paths within one mode's
clock, a few ps each. The clock report script stopped on the new structure
(the chain leaves the clock mux and comes back into it) and counts loads on
the chain as inside the mux since then.

The sign-off verdict on T10 was FAIL: 24 checks passed (DRC, LVS, IR, power,
gate-level simulation, mutants), slack failed on the setup and hold misses
above and on two pending rows that no longer match a miss (output setup,
setup in low), clocks failed only on its stale pending row, and electrical,
levels and record were open.

T10e: the timing ECO on T10
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage ran on T10's routed top after the session's records had landed
(shift and low sessions 21:13 to 21:17, the full session and its reroute to
22:42, 0 violations after the sixth pass). Its sessions on extracted
parasitics::

    shift  worst slack min -14.19 -> 5.00, 50 hold buffers
    low    worst slack min -13.84 -> 9.84, 1 hold buffer
    full   worst slack max -64.06 -> 1.12, 13 cells added or resized

The sign-off command's timing checks alone (``--only slack,electrical,clocks``)
on the rerouted, filled top: setup in full -0.5 ps at SS on one endpoint (port
0's ``cq_valid[1]`` into the interleaver's start descriptor), hold met in full
and low, hold in shift -8.2 / -10.2 ps at SS / FF on 3 and 2 endpoints
(``link3_valid`` into port 3's ``link_valid``, the port whose scan feed
arrives 96 ps late), clocks passed, and the five slew pins of T10 are
unchanged, since the ECO repairs timing only. The whole sign-off run of T10e
then gave SIGNOFF OPEN: 25 checks passed (DRC, LVS, IR drop, power,
gate-level simulation, mutants among them), and slack, electrical, levels and
record were open under their pending rows, with no check failed.

ECO routing, once more
~~~~~~~~~~~~~~~~~~~~~~

The incremental route was tried once more on P14's last ECO session, with
every finished wire kept and only the 202 nets without wires to route: the
first pass stood at 293,907 violations at 30% and was stopped, as on P13. The
ECO keeps routing the block again from its guides.

Continuous integration (``.ci/run`` from a clean clone with an empty
``HOME``) passed 8 of 8 steps on commit ``8bc6ac3``.


ECO routing: the cause (P14i)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The incremental route was taken apart on P14's routed port, with the detailed
router run for one pass (``-droute_end_iter 1``) on databases that each went
through one step of the ECO session, and its count read at 30% of the pass:

.. list-table::
   :header-rows: 1

   * - Database given to the router
     - Violations at 30%
   * - The route's database with the wires of 98 nets removed, nothing else
     - 186
   * - The same after an empty incremental global route
     - 164
   * - The same after a detailed placement with every cell locked
     - 164
   * - The route's database after ``extract_parasitics`` and ``write_db``
     - 294,651
   * - The ECO's low-mode output, as the ECO's route session found it
     - 293,907

The extraction is the cause: a database written back with the extractor's
parasitics in it reaches the router with its finished wires unusable, and the
earlier sessions (P13, P14) had extracted in the session that wrote the
database. The ECO now extracts in a session of its own, which writes the
parasitics and leaves the database as it was, and its route session keeps
every finished wire (commit ``ef598c9``).

P14i is that ECO on P14's routed port, run by hand with the stage's commands
on eight threads, beside the clean run's port on twelve. Its five sessions
(shift, low, full, shift, low) on extracted parasitics::

    shift  worst slack min -5.20 -> 5.02, 90 hold buffers and 8 at endpoints
    low    worst slack min  4.86 -> 5.02, 3 hold buffers
    full   setup +24.39, hold +5.02, no change
    shift  no change
    low    no change, 202 nets without wires routed

The route among the finished wires ended with no violation after seven
passes (571, 387, 383, 18, 14, 14, 0 violations) in 57 minutes, against 84 for
P14's reroute of the whole block. Its first pass still visits the whole block,
as a full route's first pass does (11.7 against 14.5 minutes), so the gain is
in the passes after it.

Fill, extraction and the stream then ran with the stage scripts, and the
sign-off command on P14i (on the worktree, so the lock check had nothing to
compare; two jobs, beside the clean run) gave SIGNOFF PASS on ``trc_port``:
27 checks passed, DRC and LVS among them, with setup +22.6 ps at SS in full,
hold +4.4 ps at FF in every mode and +12.5 ps at SS in shift, IR drop 0.10%,
power 7.55 mW and cell area 3,752.7 um2.

Clean run C1 (P15 and T11)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF_RECORD=1 make signoff`` ran from a fresh clone of commit ``ef598c9``
beside the project's folder (so that the lock check compares), with
``build/`` linked to an empty folder, from 00:55. Its port stages ran on
twelve threads: floorplan to clock tree in 8 minutes, global route 2 minutes,
detailed route 59.5 minutes. The first ECO session then stopped at once::

    /bin/sh: 1: THREADS=12: not found

The ECO recipe put the session's variables ahead of a shell variable that
held the route setting, so with that variable empty the shell took the thread
count's assignment for the command. Commit ``f0dc6ed`` passes the variables
through ``env`` (tried first on a stub of ``openroad`` for every session and
for the fallback), and the run was started again in the same clone at
02:12. Every stage up to the port's route found its inputs unchanged and
stood; the run is therefore clean up to the port's route and resumed from
there, not one unbroken run.

The port (P15) follows P14 exactly up to its clock tree (the same global
placement database, and the same slack after the tree and the shift repair),
then differs from global route on with the design repair's 20% slew margin.
Its ECO sessions on extracted parasitics::

    shift  worst slack min -6.67 -> 5.01, 43 hold buffers and 8 at endpoints
    low    no change
    full   setup +20.89, no change
    shift, low  no change; 187 nets without wires routed

The route among the finished wires took 26 minutes on twelve threads (397,
389, 17, 0 violations after its first pass). The sign-off command, on three
jobs beside the top's stages, gave SIGNOFF PASS on ``trc_port`` with the lock
check passing: 27 checks passed in 66 minutes, setup +19.0 ps at SS in full,
hold +4.1 ps at FF in every mode and +9.9 ps at SS in shift, DRC and LVS
clean, IR drop 0.10%, power 7.55 mW, cell area 3,752.0 um2 (62.5% of the
core), coverage 99.7% of lines and 98.9% of branches.

The top (T11) was built on P15's views. Global route read setup -5.8 ps and
hold +4.4 ps on its estimate after 475 hold buffers, and the detailed route
took 51 minutes (0 violations). Its ECO sessions on extracted parasitics::

    shift  worst slack min -18.62 -> 5.10, 57 hold buffers
    low    worst slack min   0.63 -> 5.05, 1 hold buffer and 4 resized cells
    full   worst slack max -44.27 -> 5.79 (15 endpoints), 3 cells changed
    shift, low  no change; 131 nets without wires

The route among the finished wires stopped at 40% of its first pass::

    [ERROR DRT-1231] Pin u_regs.u_core_bridge.status_captured\[8\]$_SDFFE_PP0P_/SE does not have access point

on a scan enable pin whose net the ECO had not touched, as the kit's closing
notes describe. The fallback ran the last session again and routed the whole
block from its guides (0 violations, 61.5 minutes). Commit ``d105bf9`` now
routes again the nets of the pins that such a stop names, up to three times,
before it falls back to the whole block; that has run only on a stub so far.
The top's build ended at 05:46 (2 h 55 min from its synthesis, views and
hand-off included).

The sign-off command on T11 (eight jobs, 53 minutes) gave SIGNOFF FAIL on
``trc_top``: 27 checks passed, among them DRC, LVS, IR drop (2.36%), power
(128.3 mW at TT, of which the macros take 112.7 mW: the four ports at
7.55 mW each and the SRAMs' estimates), gate-level simulation,
mutants and levels, which now passes on P15's report. Two checks failed::

    fail setup/full/SS: -0.015094 ns (at least 0), u_port0/cr_valid to u_interleaver.start_desc_q[71]$_DFFE_PP_/D; 3 of 11368 endpoints miss, by 0.03055 ns in all
    fail hold/shift/FF_shift: -0.005579 ns (at least 0), link3_payload[51] to u_port3/link_payload[51]; 30 of 11334 endpoints miss, by 0.09682 ns in all
    fail slew/full/TT: 123.77 ps (at most 60), u_mem_fifo.u_pointers.clear_wait[2]$_SDFFE_PP0P_/CLK; 10 of 4776 pins over

The ECO's last sessions had met setup at +5.8 ps and shift hold at +5.1 ps on
extracted parasitics. The route of the whole block that followed the DRT-1231
stop moved both paths (the setup path by 21 ps, through the same 110 ps hold
buffer on the shared AO222 node as in T10). The clock slew misses come from
the tree stage: ``u_mem_fifo.u_pointers.clear_wait[2]`` hangs on the trunk
net ``clknet_3_4_0_clk_fab_root_buffered``, a BUFx12 driving 12 leaf buffers
and an SRAM clock buffer over 32 by 32 um, from the clock tree database on
(read on ``5_1_cts.odb``, ``5_cts.odb``, ``5_2_grt.odb`` and the final
database), where T10 had it on the leaf net of ``clkbuf_leaf_63``. Low-mode setup is met at +6.7 ps, hold in full and low at +9.0 and
+2.2 ps at FF.

The project's own scripts on C1 (``make -k -j 3 own-checks`` beside the top's
sign-off):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Clock report
     - pass in full and low at SS and FF: skew across the hierarchy 50.0 ps
       (full, SS) and 68.4 ps (low, SS), in a port 36.4 ps, insertion 583.3
       to 633.2 ps (full) and 576.7 to 645.2 ps (low) at SS
   * - Flat timing
     - fail: full setup -19.0 ps at SS (port 0's ``cr_valid`` launched at
       648 ps, the interleaver captures at 570 ps, 5% derates included);
       low hold -11.7 ps at FF (``link0_payload`` into port 0's receiver,
       whose registers are 65 ps after the top's mean at FF); shift hold
       -20.1 / -33.2 ps at SS / FF; full hold +0.5 ps at FF
   * - Mux phases
     - fail in full: shortest high phase 496.7 ps at SS and 494.8 ps at FF,
       shortest low phase 488.8 ps at SS, against 500 ps; low passes
   * - Utilization, SLVT share
     - pass (port 62.1%, top 53.1%; SLVT 4.3% of the cells)
   * - Scan shift
     - pass at both levels (2 and 12 chains)
   * - Four-state
     - pass
   * - Switch test
     - pass on RTL; on the netlists it stopped on the lock-up latch, which
       the design repair had sized to ``DLLx2``, a cell without a model in
       the test. With the model added (commit ``1be3a31``) the netlist test
       was run again alone on C1's netlists and passed: 20 switches, shortest
       high and low phases 500 ps in zero-delay simulation

The run's summary: ``failed steps: own_checks top_signoff``, 3 passed, 2
failed. ``runs/signoff.csv`` is renewed from it (``SIGNOFF_RECORD=1``).
Continuous integration (``.ci/run`` from a clean clone, empty ``HOME``, on
three cores beside the run) passed 8 of 8 steps on commit ``b732531``, and
again on ``aaf53d0`` after the ECO script, the tree's trunk register move and
the switch test's latch models had landed.

What C1 leaves for the next clean run:

- The route among the finished wires must not fall back to the whole block,
  since that loses the ECO's closure: commit ``d105bf9`` routes the nets of
  the pins that DRT-1231 names again first.
- The port 3 link inputs in shift and the top's setup path through the hold
  buffer on the AO222 node recur from T10; with the ECO's result kept they
  were met (+5.1 and +5.8 ps).
- Registers on trunk nets: commit ``01d2d45`` moves each register that the
  tree builder leaves on a net that also drives buffers to the nearest leaf
  net below it. Run on C1's tree database (``5_1_cts.odb``) alone, it moved
  the two such registers of the top (``u_framer.mem_idle[3]`` and
  ``u_mem_fifo.u_pointers.clear_wait[2]``) and left none; the port had none.
- Flat timing reads the same setup path about 4 ps worse than the sign-off
  command's timing on the port's model (-19.0 against -15.1 ps), and in low
  at FF it puts port 0's registers 65 ps after the top's mean, which the
  port's model of that mode and corner has to be checked against.

T11i: the ECO's last session again, routed among the finished wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C1's last top session was run again by hand on a copy of its database with
the nets of the DRT-1231 pin routed again (the handling of ``d105bf9``). The
route among the finished wires passed the point where it had stopped and
ended with no violation in 46.7 minutes. The sign-off command's slack,
clocks and electrical checks alone then read setup -13.1 ps at SS (same 3
endpoints), shift hold -5.9 ps at FF (31 endpoints, port 3's link inputs)
and the same clock slew (125.1 ps). The route of the whole block was
therefore not the cause of the setup and hold misses, as the records above
first read: the ECO's estimate on extracted parasitics, with the new nets
estimated from placement, is about 19 ps optimistic on that setup path and
11 ps on those hold paths. That is what the next run must settle.

The ECO's first figures in a session (probe on C2's port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ECO session after the first prints a worst hold slack ahead of its repair
that the repair then changes without touching a cell: on the port, -0.77 ps
in low, full and shift, then 5.01 ps with no cell added (P15, and again in
the clean run C2). A session of the same script was run by hand on C2's port
database after the first shift session (``5_4_eco_1_shift.odb``) with the
low mode's parasitics, and the worst path read before and after the hold
repair::

    before  slack -0.77  u_write_buffer.pw_data[16]/QN to g_payload[7].payload_field[5]/SI
            net _02771_  Wire capacitance: 0.000
    after   slack  6.43  the same path, no cell changed
            net _02771_  Wire capacitance: 2.575-2.575

The net lost its wires when the first session resized a cell on it, and the
extraction leaves it out of the parasitics (its name is in the name map, with
no ``*D_NET``). Read with ``read_spef -corner``, such a net has no wire
parasitics at all, not the placement estimate made before the read; the
repair then estimates it from placement as it starts. So the figure printed
ahead of the repair in a later session undercounts the nets that an earlier
session changed, while the repair and the figures after it see them on the
placement estimate, as intended. A small test on the flow's sample design,
read without ``-corner``, had kept the estimate; the difference comes from
the corners. The session's figures after the repair are the ones to read.
That leaves the estimate itself, from placement, as the cause of T11's 19 and
11 ps: the top's ECO margins are now 24 ps for setup and 14 ps for hold
(commit ``9fc086c``), which cover the errors of T11 and T11i with about 3 ps
left.

Clean run C2 (P16 and T12)
~~~~~~~~~~~~~~~~~~~~~~~~~~

This machine started with an empty cache, so C2 is built from nothing: a
fresh clone of main beside the project's folder with ``build/`` linked to an
empty folder. Its port stages ran from 11:45 as ``make -j 4 port-release``
(the first step of the sign-off script) at commit ``4309892``; the top's ECO margins (commit ``9fc086c``) and the record above
landed while the port routed, and touch only the top's settings and the
records, so at 14:23 ``SIGNOFF_RECORD=1 make signoff`` ran in the same clone
at commit ``446854c`` and found every port stage standing (the port's build
step took 6 s). The top's synthesis had been run alone in the clone at 13:06,
beside the port's route, and also stood.

The port (P16) repeats P15 stage for stage: the same ECO figures (shift
-6.67 to 5.01 ps with 93 cells, the other sessions unchanged, 187 nets
routed again), and the sign-off command gave SIGNOFF PASS on ``trc_port``
with the lock check passing, 27 checks, setup +19.0 ps at SS in full, hold
+4.1 ps at FF in every mode, power 7.55 mW, cell area 3,752 um2, the same 15
figures as C1.

The top (T12) on P16's views: the tree stage moved the two registers that
C1's tree had left on trunk nets (``u_framer.mem_idle[3]`` and
``u_mem_fifo.u_pointers.clear_wait[2]``, commit ``01d2d45``). Global route
read setup +0.39 ps and hold +4.89 ps on its estimate, with 193 hold buffers
(C1: -5.8 ps and 475), and the detailed route ended with no violation. The
ECO sessions, with the margins of 24 ps for setup and 14 ps for hold, read
after each repair::

    shift  worst slack min -15.20 -> 10.51, 22 hold buffers, 119 cells added or resized
    low    setup 21.68 -> 27.88, hold 3.79 -> 14.02, 19 cells
    full   setup -5.08 -> 25.85 (design repair: 5 buffers on 7 slew nets), 6 cells
    shift  hold 5.61 -> 10.34, 1 hold buffer; u_port3/link_valid left short,
           its setup room (8,857.1 ps) below the shift margin and one buffer
    low    hold 14.02, 5 cells; 323 nets without wires

The route among the finished wires passed the first pass without a
DRT-1231 stop.

The top's build ended at 18:11 (route 51 min from 15:10; the ECO's last
session stopped once on DRT-1231 at ``u_interleaver.g_skid[1].entry_q[0]/SE``,
a scan enable pin whose net the ECO had not touched, and its second attempt,
with that net routed again, ended with no violation after six passes: 411,
245, 245 and 0 violations, without the fallback to the whole block).

The sign-off command on T12 (eight jobs, from 18:11) failed on slack and
electrical::

    fail setup/full/SS: -0.098996 ns, fab_in[208] to u_fabric.first_stage[208]/D; 5 of 11368 endpoints miss, by 0.2694 ns in all
    fail setup/low/SS_low: -0.098996 ns, the same path; 4 endpoints, 0.2356 ns in all
    fail slew/full/SS: 1 pin over; u_fabric.second_stage[203]/D 0.3209 ns (at most 0.32), alike in low and shift
    fail pending/hold/shift/*: nothing fails under the pending row: remove the row
    fail pending/slew/*: nothing fails under the pending row: remove the row

It finished at 18:55 with 26 checks passed, mutants, DRC and levels
among them; the clocks check failed only on the stale pending row. Its
figures: setup -99.0 ps, hold +6.2 ps, power 128.49 mW, cell area
3,767.8 um2, 465,330 um of wire. ``runs/signoff.csv`` is renewed from the
run. So C1's shift hold on port 3's link inputs, the clock slew on the trunk
register and port 0's ``cr_valid`` setup path are met; IR drop stands at
2.36%, and DRC, LVS, gate-level simulation, coverage, crossings and the
other checks listed in the run's log pass. The two stale rows are removed
from ``signoff/pending``.

The setup path, read on the sign-off's report and the final database::

    fab_in[208] (in)       pin at x 0.0, y 161.5 um
    hold11161/Y  HB4xp67   +107.5 ps   (x 3.2)   ECO, first shift session
    hold7213/Y   HB4xp67   +109.3 ps   (x 2.4)   global route's hold repair
    input5261/Y  BUFx2 SL  +39.4 ps, 32.85 fF, 0.142 ns slope   (x 2.9)
    u_fabric.first_stage[208]/D  +90.7 ps of wire, 0.289 ns slope   (x 93.6, y 161.5)

The stage register stands 91 um east of its pin in the channel between
ports 0 and 1, level with the pin, but the straight way runs over port 0's
macro, so the wire goes round it: 32.85 fF is about twice the straight
length. The ECO's low session read this endpoint at +21.68 ps on the
extracted wire, below its 24 ps margin, and repaired it by a threshold swap
of one cell (``Resized 1 instances: ... 1 VT``, +27.88 ps after). The ECO
then removed the wires of every net on that cell, as it does for any changed
cell, and estimated them from placement: the straight 91 um, which cannot see
the macro in the way. The route among the finished wires took the way round
again, and the sign-off read -99.0 ps. The one slew pin is a stage register
of the same fabric bus. The next fix follows from this: a swap to a cell of
the same footprint and pins (a threshold swap) keeps its nets' wires, and
only nets of added or resized cells are routed again; the ECO's margin does
not cover a wire that the estimate shortens by half. That has not been run.

The own scripts on C2 (``make -k -j 3 own-checks`` beside the top's
sign-off): utilization (port 62.1%, top 53.2%), SLVT share (4.3%), scan shift
at both levels (2 and 12 chains), four-state and the switch test on RTL and
on C2's netlists (20 switches, 500 ps phases in zero-delay simulation) pass.
Flat timing fails (setup -99.0 ps at SS in full and low on the same path;
hold -9.5 ps at FF in low, -20.4 ps at FF in shift, +0.8 ps at FF in full),
the mux phases fail in full (491.6 ps high and 488.8 ps low at SS, 494.7 ps
high at FF), and the clock report fails in full at SS: the top's core spans
603.4 to 654.0 ps, 4.0 ps past the 650 ps edge of the insertion window
(skew across 63.1 ps, within 100; low and FF pass). The cause of the late
top registers was not read in this session.

Continuous integration (``.ci/run`` from a clone of ``9fc086c``, empty
``HOME``, on three cores beside the port's route) passed 8 of 8 steps.
