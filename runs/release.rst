Release 1.1
===========

Release 1.1 is the clean run C10 and its hand-off. Both levels pass the
sign-off command at their first verdict, and every one of the project's own
scripts passes but the clock mux phases, which stay in ``signoff/pending``
after three attempts. The design is therefore not signed off in full, and
``signoff run --release`` was not run (it requires that nothing is open).

Release 1.0 was the clean run C9 (build ``7ab3730``, rows ``a86621d``). It
differs from 1.1 only in the top's timing ECO: C9's flat analysis missed hold
at FF in the shift mode by 5.4 ps on port 3's link receivers, which
``b63f7b9`` closed (see the closure record, Flat shift hold at FF).

Commands
--------

The build and judgement, from a clone with ``build/`` linked to an empty
folder::

    git clone <repository> clean && cd clean
    SIGNOFF_RECORD=1 make signoff

``make signoff`` (``scripts/signoff.sh``) builds the port and its release
views (``make -j 4 port-release``), judges the port
(``signoff run signoff/trc_port.toml -j 3 --record``) while it builds the top
and the hand-off of both levels (``make -j 4 handoff``), then judges the top
(``signoff run signoff/trc_top.toml -j 8 --record``) beside the own scripts
(``make -k -j 3 own-checks``).

Commit and times
----------------

- Build commit: ``b63f7b9``.
- Started 15:07 and ended 18:03 (2 h 56 min on 15 cores; for its first
  75 minutes a sign-off of another build ran beside it on 3 cores). Port
  build 3,905 s; top build and hand-off 4,929 s; the port's sign-off 2,285 s
  beside the top's build; the top's sign-off 1,668 s and the own scripts
  1,156 s beside each other.
- The builds repeat: the port's figures equal C9's, the top's routed database
  ahead of the ECO is byte for byte C9's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold
     - Power (TT)
     - Cell area
   * - ``trc_port`` (P22)
     - SIGNOFF PASS, 27 checks passed
     - +9.5 ps
     - +4.5 ps (FF)
     - 7.56 mW
     - 3,760.3 um2
   * - ``trc_top`` (T19)
     - SIGNOFF PASS, 29 checks passed
     - +24.4 ps
     - +13.2 ps (FF); +16.3 ps (SS)
     - 129.16 mW
     - 3,847.3 um2

Not applicable at both levels: frozen (the configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt, faults, record (the figures
were written to ``runs/signoff.csv``); at the port also macros and levels.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat timing
     - PASS in every mode and corner: setup +24.8 ps at SS; hold +4.5 ps at
       FF in full and low, +1.4 ps at FF in shift
   * - clock report
     - PASS: port skew 28.1 ps, hierarchy skew 59.0 ps (full) and 62.3 ps
       (low) at SS, insertion 572.9 to 639.3 ps
   * - mux phases
     - FAIL in full: 473.9 ps low phase at SS, 498.0 ps high phase at FF;
       low passes (three attempts, see ``signoff/pending``)
   * - utilization
     - PASS (report): port 62.2%, top 53.3% routed
   * - SLVT share
     - PASS: 4.8% of the cells
   * - scan shift
     - PASS: port 2 chains, top 12 chains
   * - four-state
     - PASS
   * - switch test
     - PASS on RTL and on C10's netlists (20 switches, 500 ps phases in
       zero-delay simulation)

Hand-off
--------

``build/handoff`` of the same run holds, for each level: GDS, LEF abstract,
Liberty for full, low and shift at SS, TT and FF, the clock latency files,
the Verilog netlist, SPEF at SS, TT and FF, and the SDC of each mode; the top
also its pin order file, whose pins, sides, layers and positions equal
``doc/trc_top.pins`` (the header lines differ).

Open rows
---------

The one row of ``signoff/pending`` at release, the clock mux phases, with its
best figures and cause, is in the README (Open items) and in the closure
record (Clean run C9, Clean run C10).
