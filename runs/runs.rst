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
