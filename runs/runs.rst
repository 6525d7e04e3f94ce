Run table
=========

Each row is one run of the flow that decided something. Slack is setup at SS
with 5% derates and 3% uncertainty, and hold at FF with 8 ps, both in FULL
unless the row says otherwise. Overflow is of global routing and DRC is the
router's count; a dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - ``bc786b4``
     - ``trc_port``
     - detailed placement
     - -405.0
     - -152,657
     - -5.3 (no tree)
     - \-
     - \-
     - 3,509.6 (synthesis)
     - Placement of both levels
   * - T1
     - ``bc786b4`` and later top edits
     - ``trc_top``
     - detailed placement
     - -221.2
     - -7,805
     - -20.8 (no tree)
     - \-
     - \-
     - 2,563 plus macros and ports
     - Placement of both levels
   * - P2
     - ``1cb3d26``, ``SOURCES`` = 16
     - ``trc_port``
     - detailed placement
     - -445.8
     - -146,144
     - -5.2 (no tree)
     - \-
     - \-
     - 3,072.0 (synthesis)
     - Placement of both levels
   * - T2
     - ``587bd83``, ``SOURCES`` = 16
     - ``trc_top``
     - detailed placement
     - -184.6
     - -3,527
     - -31.8 (no tree)
     - \-
     - \-
     - 30,373 macros and ports, plus cells
     - Placement of both levels
   * - P3
     - ``dbc682d``
     - ``trc_port``
     - detailed placement
     - +11.2
     - 0
     - -5.2 (no tree)
     - \-
     - \-
     - 3,137.2 (synthesis)
     - Placement of both levels
   * - T3
     - ``7a24d5f``
     - ``trc_top``
     - detailed placement
     - -5.1
     - -31
     - -27.6 (no tree)
     - \-
     - \-
     - 2,610.2 plus macros and ports
     - Placement of both levels
   * - P4
     - ``d30d2d1``
     - ``trc_port``
     - clock tree
     - -506.7
     - -46,100
     - +10.1
     - \-
     - \-
     - scan not yet swapped
     - Scan, clock tree and routing of the port
   * - P5
     - ``d30d2d1``
     - ``trc_port``
     - clock tree (legalization failed)
     - \-
     - \-
     - +10.0
     - \-
     - \-
     - 2,428 hold buffers
     - Scan, clock tree and routing of the port
   * - P6
     - ``d30d2d1``
     - ``trc_port``
     - global route
     - +0.4
     - 0
     - +10.1
     - 0
     - \-
     - ``scan_en`` unbuffered
     - Scan, clock tree and routing of the port
   * - P7
     - ``d30d2d1``
     - ``trc_port``
     - global route (did not converge)
     - \-
     - \-
     - \-
     - over 150 iterations
     - \-
     - north band at 87%
     - Scan, clock tree and routing of the port
   * - P8
     - ``a2b615c``, flow ``b885874``
     - ``trc_port``
     - GDS, sign-off
     - -4.3 (sign-off)
     - -34
     - +2.4 (sign-off, all modes)
     - 0
     - 0
     - 3,740.7
     - Scan, clock tree and routing of the port
   * - T4
     - ``a2b615c``, flow ``abb7727``
     - ``trc_top``
     - global route
     - -136.9
     - -3,345
     - +13.4
     - 0
     - \-
     - 8,500 hold buffers before setup repair
     - Clock tree and routing of the top
   * - T5
     - ``a2b615c``, flow ``ddfafc9``
     - ``trc_top``
     - GDS, sign-off
     - -154.9 (sign-off); -211.5 flat
     - -42,600
     - -63.6 (SS), -28.1 (FF)
     - 0
     - 0
     - 4,032.4 plus macros and ports
     - Clock tree and routing of the top
   * - P9
     - ``e578fff``, clean build
     - ``trc_port``
     - GDS, sign-off
     - +3.6 (sign-off)
     - 0
     - -14.8 (sign-off, ``shift`` at SS); met in ``full`` and ``low``
     - 0
     - 0
     - 3,722.3
     - Scan, clock tree and routing of the port
   * - T6
     - ``e578fff``, clean build
     - ``trc_top``
     - GDS, sign-off
     - -139.7 (sign-off); -168.0 flat
     - \-
     - -56.4 (SS), -23.0 (FF) in ``full``; -337.0 in ``shift``
     - 0
     - 0
     - 3,994.2 plus macros and ports
     - Clock tree and routing of the top
   * - T7
     - ``83e9a01``, on the views of P9
     - ``trc_top``
     - GDS, sign-off
     - -36.8 (sign-off); -46.8 flat
     - \-
     - -2.5 (SS) in ``full``; -57.7 in ``shift``; +6.4 / +1.1 flat in ``full``
     - 0
     - 0
     - 3,871.3 plus macros and ports
     - Clock tree and routing of the top
   * - P12
     - ``ef696b5``, flow ``8caf10c``
     - ``trc_port``
     - global route, not converged
     - +10.1 (flow, after the tree)
     - 0
     - +14.4 in ``shift`` (flow estimate)
     - not converged
     - \-
     - 1,513 shift hold buffers
     - Closure runs
   * - P13
     - ``7486d8a``, clean build
     - ``trc_port``
     - GDS, sign-off
     - +25.0 (sign-off)
     - 0
     - -12.0 (SS), -7.0 (FF) in ``shift``; +12.7 (SS), +1.7 (FF) in ``full``
     - 0
     - 0
     - 3,743.4
     - Closure runs
   * - P13e
     - ``7486d8a``, ECO of ``96ec91f``
     - ``trc_port``
     - GDS, sign-off (stopped after 12 checks)
     - -87.6 (sign-off, 233 endpoints)
     - \-
     - met in every mode (sign-off)
     - \-
     - 0
     - \-
     - Closure runs
   * - T9
     - ``7486d8a``, global route on ``775672c``, on the views of P13
     - ``trc_top``
     - GDS, sign-off
     - -35.7 (sign-off); -43.8 flat
     - -462
     - -1.9 (FF) in ``full``; -46.1 in ``shift``; -6.3 / -3.8 flat in ``full``
     - 0
     - 0
     - 17,887 cells at synthesis
     - Closure runs
   * - P13f
     - ``7486d8a``, ECO of ``04e5dea``
     - ``trc_port``
     - GDS, sign-off (10 checks)
     - +11.4 (sign-off)
     - 0
     - -0.5 (FF), -0.3 (TT) in ``shift`` on 4 endpoints; +7.1 at SS; +4.0 (FF) in ``full``
     - \-
     - 0
     - \-
     - Closure runs
   * - P14
     - ``1839d61`` with the flow of ``2361e0c``
     - ``trc_port``
     - GDS, ECO, sign-off
     - +20.6 (sign-off)
     - 0
     - +4.3 (FF) in every mode; +17.0 (SS) in ``full``, +9.6 (SS) in ``shift``
     - 0
     - 0
     - 3,752.7
     - Closure runs
   * - T10
     - ``1839d61`` with the flow of ``2361e0c``, on the views of P13
     - ``trc_top``
     - GDS, sign-off (no ECO)
     - -64.1 (sign-off); -67.2 flat
     - -1,294
     - -14.2 (FF) in ``shift``, -13.8 (SS) in ``low``; +9.8 (FF) in ``full``
     - 0
     - 0
     - 3,757.5
     - Closure runs
   * - T10e
     - ECO of ``2361e0c`` on T10
     - ``trc_top``
     - GDS, sign-off (OPEN, no failed check)
     - -0.5 (sign-off, 1 endpoint)
     - -1
     - -10.2 (FF), -8.2 (SS) in ``shift``; met in ``full`` and ``low``
     - 0
     - 0
     - \-
     - Closure runs
   * - P14i
     - ECO of ``ef598c9`` on P14's route
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +22.6 (sign-off)
     - 0
     - +4.4 (FF) in every mode; +12.5 (SS) in ``shift``
     - 0
     - 0
     - 3,752.7
     - Closure runs
   * - P15
     - clean run C1 of ``ef598c9``, ECO of ``f0dc6ed``
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +19.0 (sign-off)
     - 0
     - +4.1 (FF) in every mode; +9.9 (SS) in ``shift``
     - 0
     - 0
     - 3,752.0
     - Closure runs
   * - T11
     - clean run C1 of ``ef598c9``, ECO of ``f0dc6ed``, on P15
     - ``trc_top``
     - GDS, sign-off (FAIL: slack, clocks)
     - -15.1 (sign-off, 3 endpoints); -19.0 flat
     - -31
     - -5.6 (FF) in ``shift`` (30 endpoints); +2.2 (FF) in ``low``, +9.0 (FF) in ``full``
     - 0
     - 0
     - 3,758.8
     - Closure runs
   * - P16
     - clean run C2 of ``9fc086c``
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +19.0 (sign-off)
     - 0
     - +4.1 (FF) in every mode; +9.9 (SS) in ``shift``
     - 0
     - 0
     - 3,752.0
     - Closure runs
   * - T12
     - clean run C2 of ``446854c``, on P16
     - ``trc_top``
     - GDS, sign-off (FAIL: slack, electrical)
     - -99.0 (sign-off, 5 endpoints); -99.0 flat
     - -269
     - met in every mode (sign-off); flat +0.8 (FF) in ``full``, -9.5 (FF) in ``low``, -20.4 (FF) in ``shift``
     - 0
     - 0
     - 3,767.8
     - Closure runs
   * - P17
     - clean run C3: stages to the route at ``f95afd5``, ECO and views at ``c533db0``
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +19.0 (sign-off)
     - 0
     - +4.1 (FF) in every mode; +9.9 (SS) in ``shift``
     - 0
     - 0
     - 3,752.0
     - Closure runs
   * - T13
     - clean run C3, ``make signoff`` at ``a2c47f0``, on P17
     - ``trc_top``
     - GDS, sign-off (FAIL: slack, electrical)
     - -98.8 (sign-off, 4 endpoints); -98.8 flat
     - -210
     - met in every mode (sign-off, +6.1 at FF in ``shift``); flat +1.3 (FF) in ``full``, -10.4 (FF) in ``low``, -20.4 (FF) in ``shift``
     - 0
     - 0
     - 3,769.5
     - Closure runs
   * - T14
     - run C4: the top from its tree stage at ``68f242a``, ECO at ``d5ac696``, on P17
     - ``trc_top``
     - GDS with 176 nets unrouted; sign-off timing only (``--only slack,electrical,clocks``)
     - -38.9 (sign-off, 3 endpoints; unrouted nets without parasitics)
     - -105
     - +2.7 (FF) in ``shift``
     - 0
     - 0
     - -
     - Closure runs
   * - P18
     - clean run C6 (from C5's clone): stages to the route at ``d5ac696``, ECO on at ``5045830``
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +19.0 (sign-off)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 3,752.0
     - Closure runs
   * - T15
     - clean run C6, ``make signoff`` at ``13f3583``, on P18
     - ``trc_top``
     - GDS, sign-off (FAIL: slack, hold only)
     - +14.5 (sign-off); +11.3 flat
     - 0
     - -3.4 (FF) in ``low`` (16 endpoints, port 0's link inputs), -3.5 (FF) in ``shift`` (16 endpoints, ``tp_ready``), +3.4 (FF) in ``full``; flat -1.9 / -4.8 / -25.1 (FF) in ``full`` / ``low`` / ``shift``
     - 0
     - 0
     - 3,754.8
     - Closure runs
   * - P19
     - clean run C7 at ``b4c133b`` (begun empty at ``3de4305``)
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +23.8 (sign-off)
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 3,754.2
     - Closure runs
   * - T16
     - clean run C7 at ``b4c133b``, on P19
     - ``trc_top``
     - GDS, sign-off (FAIL: slack, clocks)
     - -19.3 (sign-off, ``link1_valid``); flat -40.1
     - -31.1
     - -10.6 (SS) and -9.0 (FF) in ``shift`` (``u_port3/scan_in[0]``), +13.7 (FF) in ``full`` and ``low``; flat +3.4 / +3.4 / -16.0 (FF) in ``full`` / ``low`` / ``shift``
     - 0
     - 0
     - 3,806.1
     - Closure runs
   * - P20
     - run C8: C7's clone, ECO onward at ``6af0375``
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +23.8 (sign-off)
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 3,754.2
     - Closure runs
   * - T17
     - run C8: C7's clone, ECO onward at ``6af0375``, on P20
     - ``trc_top``
     - GDS, sign-off (FAIL: slack, clocks)
     - -3.3 (sign-off, ``u_port3/cr_valid``); flat -12.7
     - -3.3
     - met in every mode at sign-off; flat +3.4 / +3.4 / -1.7 (FF) in ``full`` / ``low`` / ``shift``
     - 0
     - 0
     - 3,806.5
     - Closure runs
   * - P21
     - clean run C9 at ``7ab3730``
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +9.5 (sign-off)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 3,760.3
     - Closure runs
   * - T18
     - clean run C9 at ``7ab3730``, on P21
     - ``trc_top``
     - GDS, sign-off (all checks met; verdict judged again at ``a86621d`` once the pending rows of closed items were removed)
     - +24.4 (sign-off); flat +24.8
     - 0
     - +4.6 (SS, shift) at sign-off, +12.0 at FF; flat +4.5 / +4.5 / -5.4 (FF) in ``full`` / ``low`` / ``shift``
     - 0
     - 0
     - 3,844.8
     - Closure runs
   * - T18e
     - C9's build with the top's ECO run again at ``b63f7b9`` (``PORT_RELEASED=1``), on P21
     - ``trc_top``
     - GDS, sign-off of the top alone (levels and record fail, since no port run is in that build)
     - +24.4 (sign-off); flat +24.8
     - 0
     - +13.2 (FF) at sign-off; flat +4.5 / +4.5 / +1.4 (FF) in ``full`` / ``low`` / ``shift``
     - 0
     - 0
     - 3,847.3
     - Closure runs
   * - P22
     - clean run C10 at ``b63f7b9``
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +9.5 (sign-off)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 3,760.3
     - Closure runs
   * - T19
     - clean run C10 at ``b63f7b9``, on P22
     - ``trc_top``
     - GDS, sign-off (PASS)
     - +24.4 (sign-off); flat +24.8
     - 0
     - +13.2 (FF) at sign-off, +16.3 at SS; flat +4.5 / +4.5 / +1.4 (FF) in ``full`` / ``low`` / ``shift``
     - 0
     - 0
     - 3,847.3
     - Closure runs
   * - P23a
     - ``f2ba611`` with the fourth mux attempt's port side, a trial
     - ``trc_port``
     - clock tree (placement estimate)
     - +6.4
     - \-
     - +4.4 (FF)
     - \-
     - \-
     - \-
     - Specification, Pulse floor and duty cycle
   * - P23
     - development run D1 at ``62346a3`` (spares, revision ties, fourth mux attempt)
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +17.3 (sign-off)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 3,806.4
     - Closure runs
   * - T20
     - development run D1 at ``62346a3``, on P23
     - ``trc_top``
     - GDS, sign-off (FAIL on slack)
     - -38.2 (sign-off); flat -38.1
     - -812 (sign-off, 81 endpoints)
     - -9.1 (FF), -11.4 (SS) at sign-off; flat -9.1 / -9.1 / -2.5 (FF) in ``full`` / ``low`` / ``shift``
     - 0
     - 0
     - 4,074.8
     - Closure runs
   * - E1
     - metal-only ECO trial on P23's ``6_final.odb`` (not released)
     - ``trc_port``
     - GDS, frozen, equiv and timing (pass)
     - pass (54 of 54 slack items)
     - \-
     - pass
     - \-
     - 0
     - 3,806.4 (no cell added)
     - ECO trial
   * - P24
     - development run D2 at ``ee2293f``, finish stage at ``7a213a6`` (count report fix, threshold swap)
     - ``trc_port``
     - GDS, sign-off (PASS)
     - +5.3 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 3,831.0
     - Closure runs
   * - T21
     - development run D2 at ``ee2293f``, on P24
     - ``trc_top``
     - timing ECO, stopped in its fourth session
     - +7.9 (flow, ECO's first full session)
     - \-
     - +1.4 (flow)
     - 0
     - \-
     - \-
     - Closure runs
   * - T22
     - development run D3 on P24: spares from ``bf8c3cd``, tree from ``1903db2``, ECO on from ``f761a05``
     - ``trc_top``
     - GDS, sign-off (slack PASS, clocks open)
     - +1.7 (sign-off); flat -0.9
     - 0
     - +8.4 (FF, sign-off; +5.0 in ``low``); flat -2.9 (FF, ``shift``)
     - 0
     - 0
     - 4,031.0
     - Closure runs
   * - T23
     - development run D4 at ``bea8bcb`` on P24: tree (far sinks) and ECO (blocks' early derate in shift) from ``5c4316c``
     - ``trc_top``
     - GDS, sign-off (PASS)
     - +2.0 (sign-off); flat -2.4
     - 0
     - +5.9 (FF, ``low``, sign-off); flat +2.6 (FF, ``low``)
     - 0
     - 0
     - 4,029.1
     - Closure runs
   * - T24
     - development run D5 at ``d590cff`` on P24: tree from ``d590cff`` (far sinks keep their level)
     - ``trc_top``
     - GDS, hand-off (no sign-off; three own scripts)
     - +11.1 (flow, last ECO session); flat -9.5
     - \-
     - +6.3 (flow); flat +3.4 (FF, ``low``)
     - 0
     - 0
     - \-
     - Closure runs
   * - T25
     - development run D6 on T24's route: ECO from the block pin rules
     - ``trc_top``
     - GDS, sign-off (PASS)
     - +10.5 (sign-off); flat -10.1
     - 0
     - +3.5 (FF, ``low``, sign-off); flat +3.9 (FF)
     - 0
     - 0
     - 4,048.3
     - Closure runs
   * - T26
     - development run D7 on T24's route: ECO with the root trim toward the ports' registers
     - ``trc_top``
     - GDS, sign-off (PASS)
     - +8.6 (sign-off); flat +3.0
     - 0
     - +0.9 (FF, ``low``, sign-off); flat -4.4 (FF, ``low``)
     - 0
     - 0
     - 4,028.2
     - Closure runs
   * - T27
     - development run D8 on T26's ECO: finish with two listed threshold swaps
     - ``trc_top``
     - GDS, sign-off (PASS)
     - +6.9 (sign-off); flat +0.3
     - 0
     - +6.0 (FF, ``low``, sign-off); flat +0.8 (FF, ``low``)
     - 0
     - 0
     - 4,028.2
     - Closure runs
