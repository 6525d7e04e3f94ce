Release 1.0
===========

Release 1.0 is the clean run C9 and its hand-off. Both levels pass the
sign-off command; two of the project's own scripts miss, so the design is not
signed off in full and ``signoff run --release`` was not run (it requires
that nothing is open, and ``signoff/pending`` holds two rows).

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

The top's verdict was taken again on the same build once three rows of
``signoff/pending`` with nothing left under them were removed::

    git pull            # to a86621d: signoff/pending and runs/signoff.csv only
    signoff run signoff/trc_top.toml -j 8 --record

Commit and times
----------------

- Build commit: ``7ab3730``; pending rows and figures: ``a86621d``.
- Started 10:33; port build 3,344 s; top build and hand-off 4,424 s; the
  port's sign-off 1,926 s beside the top's build; the own scripts 915 s; the
  top's first sign-off about 23 minutes; the whole ``make signoff`` about
  2 h 27 min on 15 cores. The top's second sign-off took about 23 minutes.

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
   * - ``trc_port`` (P21)
     - SIGNOFF PASS, 27 checks passed
     - +9.5 ps
     - +4.5 ps (FF)
     - 7.56 mW
     - 3,760.3 um2
   * - ``trc_top`` (T18)
     - first SIGNOFF FAIL (only the three stale pending rows); then SIGNOFF
       PASS, 29 checks passed
     - +24.4 ps
     - +4.6 ps (SS, shift); +12.0 ps (FF, shift)
     - 129.15 mW
     - 3,844.8 um2

Not applicable at both levels: frozen (the configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt, faults, record; at the port
also macros and levels.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat timing
     - FAIL: hold -5.4 ps at FF in shift on port 3's link receivers; passes
       in full and low (setup +24.8 ps, hold +4.5 ps) and at SS in shift
   * - clock report
     - PASS: port skew 28.1 ps, hierarchy skew 59.0 ps (full) and 62.3 ps
       (low) at SS, insertion 572.9 to 639.3 ps
   * - mux phases
     - FAIL in full: 473.9 ps low phase at SS, 498.0 ps high phase at FF;
       low passes
   * - utilization
     - PASS (report): port 62.2%, top 53.3% routed
   * - SLVT share
     - PASS: 4.8% of the cells
   * - scan shift
     - PASS: port 2 chains, top 12 chains
   * - four-state
     - PASS
   * - switch test
     - PASS on RTL and on C9's netlists (20 switches, 500 ps phases in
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

The two rows of ``signoff/pending`` at release, with their best figures and
causes, are in the README (Open items) and in the closure record (Clean run
C9).
