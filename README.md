Rhodolite-TRC
=============

Rhodolite-TRC is the trace concentrator of a server processor's debug
subsystem. Four credit-based links of 128-bit flits, one per quadrant, feed
four hardened port partitions (`trc_port`) that reassemble messages into SRAM
slots. The top level (`trc_top`) interleaves the completed messages by class
and writes them out as CRC-32 frames to a 64-bit trace port or as 64-byte
bursts over AXI4 to a circular buffer in memory. It is built in ASAP7 at
1.0 GHz with 11 SRAM macros, and runs on a debug clock (FULL), on an
always-on clock (LOW) through glitch-free muxes, and in scan shift (SHIFT).

![trc_top placed](runs/trc_top_cells.png) ![trc_port routed](runs/trc_port_cells.png)

*Left, `trc_top` after the timing ECO of the clean run C1 (run T11; C2's
floorplan is the same): the four
ports in the north row (hatched), the SRAMs of each port's payload and link
banks at the south edge (outlines), and the top's cells in green, with the
interleaver, framer and memory FIFOs between the banks of ports 1 and 2, and
the two fabric pipeline stages in the channels between ports 0 and 1 and
between ports 2 and 3. Right, one `trc_port` after the ECO (run P15), 62%
filled by its cells. Wires and fillers are left out. Drawn by
`scripts/layout_picture.py`.*

**Release 1.1, not signed off in full.** Both levels pass the sign-off
command (SIGNOFF PASS) at their first verdict on the clean run C10 (see
`runs/closure.rst`, Clean run C10, and the release record `runs/release.rst`):
a clone of `b63f7b9` begun with `build/` empty, where `SIGNOFF_RECORD=1 make
signoff` rebuilt both levels and the hand-off. Every one of the project's own
scripts passes but one, which stays in `signoff/pending` after three
attempts, so `signoff run --release` was not run:

- The clock mux phases miss the 500 ps floor (473.9 ps low phase at SS, 498.0
  ps high phase at FF, in full) after three attempts; the floor equals the
  half period, so only zero distortion meets it.

**Main branch: release 1.2 work and run D3.** Release 1.1 stands, built from
commit `2cb27f6`, and the table below gives its figures. The main branch
adds spare cells to both levels (the specification, ECO provisions), a
revision field in the top's `ID` drawn from tie pairs that a metal edit can
swap (0x54524310; the interface specification), a metal-only ECO flow with
its trial (`runs/eco_trial.rst`), tests for five of the port's surviving
mutants, a fourth attempt at the mux phases, and count reports that take the
sources in turn (the interface specification, Order and priority; the
testbench's `errors` run checks it). The development runs D1 and D2
(`runs/closure.rst`) built them and failed at the top. The development run
D3 (`runs/closure.rst`, Development run D3) builds the top again on D2's
port, with spares placed to a trial of their distance, the top's registers
brought late enough in the shift mode for the far ports' scan feeds, and the
scan legs kept through the ECO's design repair:

- `trc_port` (P24, run D2): SIGNOFF PASS, 27 checks. Setup +5.3 ps at SS,
  hold +3.9 ps at FF, 7.58 mW, 3,831.0 um2 of cells. Its mutant survivors are
  5 and 92, as before. D3 did not build it again.
- `trc_top` (T22, run D3, on P24): not signed off, one check open. Slack
  passes in every mode (setup +1.7 ps at SS, hold +5.0 ps at FF), with DRC,
  LVS, IR drop, gate simulation, mutants and the rest; clocks stay open on
  3 of 4,776 clock pins, the worst at 134.9 ps of slope at TT against 60 ps
  on the power-on reset synchronizer's first register; its two registers
  hang on `clk_ring` leaf nets whose buffers stand 117 and 145 um away. The full run's verdict was
  SIGNOFF FAIL only because the pending rows of the top's slack and record
  no longer covered a miss; they are removed, and `--only slack,clocks`
  then read slack PASS.
- The project's own scripts on T22 and P24: spares, clock skew and
  insertion, utilization and SLVT share pass; flat timing misses by 0.9 ps
  of setup at SS in full and 2.9 ps of hold at FF in shift, one path each;
  the mux phases miss as before (491.6 ps at SS, 497.9 ps at FF, high
  phase). Scan shift, four-state and the switch test pass.

These rows stand in `signoff/pending`. Release 1.2 is recorded only from a
clean `make signoff` with both levels at SIGNOFF PASS.

The metal-only ECO trial (`make eco-trial-port`, `make eco-trial-top`) and its
patches in `eco/` ran at commit `1d83b60` on D1's databases. They stay
outside `make signoff` and CI, and were not run on D2 or D3.

RTL freeze is declared at commit `a2b615c`; the later RTL changes are the
review findings of the design review, and on the main branch the revision
field and the count report order. Release 1.1 (clean run C10) gave:

- `trc_port` (P22): SIGNOFF PASS, 27 checks, the lock check among them. Setup
  +9.5 ps at SS, hold +4.5 ps at FF.
- `trc_top` (T19, on P22's views): SIGNOFF PASS, 29 checks. Setup +24.4 ps at
  SS, hold +13.2 ps at FF (+16.3 ps at SS), clock slope 35.4 ps at TT and
  port-register skew within their bars, IR drop 2.38%.
- The project's own scripts: flat timing across both levels (every mode and
  corner), the clock report (insertion and skew), utilization, SLVT share,
  scan shift, four-state and the switch test (RTL and C10's netlists) pass;
  the mux phases miss as above.

Targets and results
-------------------

Clean run C10 at `b63f7b9`: P22 is its port, T19 its top.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port +9.5 ps; top +24.4 ps; flat +24.8 ps | sign-off; own flat timing |
| Setup at SS, LOW | >= 0 | port +153.1 ps; top +24.4 ps; flat +24.8 ps | sign-off; own flat timing |
| Setup at SS, SHIFT | >= 0 | port +153.1 ps; top +274.4 ps; flat +300.6 ps | sign-off; own flat timing |
| Hold at SS and FF, every mode | >= 0 | port +4.5 ps at FF; top +13.2 ps at FF and +16.3 ps at SS in every mode; flat +4.5 / +4.5 / +1.4 ps at FF in full / low / shift, +16.3 / +16.3 / +17.4 ps at SS | sign-off; own flat timing |
| Core skew | 80 ps in a port, 100 ps across | in a port 28.1 ps; across the hierarchy 59.0 ps at SS in full, 62.3 ps in low, 52.4 ps at FF | own clock report |
| Core insertion delay | 600 ps within 50 | 580.3 to 639.3 ps at SS in full; 572.9 to 635.1 ps in low | own clock report |
| Clock slew | 60 ps | port 30.9 ps; top 35.4 ps at TT | sign-off |
| Port register clock skew | 5% of the period or 30 ps from the mean (3% with macros) | met at both levels (top 40.7 ps of 200 on clk_aon, 28.8 ps of 45.5 on clk_fab) | sign-off |
| SLVT share | <= 35% | 4.8% of the cells (port 4.7%, top 5.0%) | own SLVT script |
| Static IR drop | 3% per rail (port 0.5%, top 2.5%) | port 0.10%; top 2.38%, fed at the specification's bump points | sign-off |
| DRC, LVS | clean | clean at both levels | sign-off |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on C10's netlists (zero-delay) | switch test |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation; STA after routing 473.9 ps low (high up to 526.0 ps) at SS and 498.0 ps high at FF in full; low passes | switch test, own mux phase script |
| Utilization | port 58%, top 52% | port 58.2%, top 52.0% at the fixed outline; routed, port 62.2%, top 53.3% (own utilization script) | floorplan, sign-off |
| Power at TT | reported, no target | port 7.56 mW; top with ports 129.16 mW (the SRAMs about 82 mW, from estimates) | sign-off |
| Coverage | 90% lines and branches | port 99.7% / 98.9%; top 99.6% / 98.8% | sign-off |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, the top's clock tree
and routing, the top's power grid, and the closure runs. `runs/signoff.csv`
holds the port's figures from P24 (run D2) and the top's from T22 (run D3).

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. Open:

- The clock mux phases (own script), after three attempts (matched
  inverters, the `NAND2x2` output gate, the root buffer held beside the gate):
  best 489.5 ps at SS (C8) and 498.0 ps at FF (C9, C10) against a floor equal
  to the half period. In C9 and C10 the root chains' `BUFx2` stages (about +2 ps of high
  phase each at SS) and the functional NAND (+8 ps) lengthen the high phase.

Closed in C9: the top's setup in full (C8: -3.3 ps), the top's clock slope
(84.0 ps at TT behind one leaf), `clk_fab`'s port-register skew (48.3 ps), and
the insertion window in low. Their causes: the global router saw no clock net
since the constraints were read after it (`a0f0d13`), the top's leaf clusters
were 20 sinks within 40 um (`3a546eb`), the root chains were sized on the
placement estimate (trimmed on extraction in the ECO, `a0f0d13`), and the tree
builder moved each root buffer away from its test mux (`7ab3730`).

Closed in C10: flat timing's hold at FF in shift (C9: -5.4 ps on port 3's
link receivers, now +1.4 ps at worst, on another path). The input budgets
count from the register nearest the scan clock's mean arrival, which the flat
analysis finds among all registers, 13.7 ps ahead of the top's own, and the
port's model reads hold at its pins about 4.6 ps better than the flat paths.
The top's last shift ECO session now keeps 30 ps of hold at block pins behind
the top's inputs (`b63f7b9`).

- A clean `make signoff` takes about 2 h 20 min to 3 h on this machine (C9,
  alone: port 56 min, top and hand-off 74 min, the top's sign-off about
  23 min, the own scripts 15 min; C10, beside a sign-off of another build:
  2 h 56 min). Two detailed routes of the top at once do not fit
  in its 48 GB (about 25 GB each; run C6 lost one so).
- Surviving mutants of the sign-off command's draw (the design review,
  Surviving mutants, has each argument in full):

  | Level | Mutant | Place | State |
  |---|---|---|---|
  | port | 5 | core bridge, `!acknowledge_ring` stuck at 1 | argued: the old acknowledge is low before a host's next request can reach the node |
  | port | 92 | ring node, bit 3 of `wait_count` | argued with a proof: the time-out still falls after exactly 63 counts |
  | top | 101 | completion queues, a refill-wait clear | argued by reasoning, no proof: the chain's next pop rewrites the flag first |
  | top | 107 | top ring node, bit 3 of `wait_count` | argued as port 92 |

  Port mutants 12, 102 (ring reset synchronizer), 17 (discard fence), 104
  (status capture enable) and 105 (source constant) are caught by the
  `reset_ring`, `discard_flood`, `ring` and `errors` runs. The catch of 17 is
  by a random sequence: a hand-mutated copy swept over all 64 queue entries
  was caught on 63.
- The port pipeline model does not reach a pop that meets a waiting queue
  write, so the discard fence and the bypass of a waiting queue write rest on
  the testbench and its cover build.
- The testbench's runs took 23.7 s at the port in P23 and 26.1 s at the top,
  within the 40 s that keeps gate-level simulation and mutants quick. With
  the count report cases (3 us more of the `errors` run's 27 us), P24's two
  sign-offs read 53 s and 61 s on a machine shared with other runs, over that
  bound. They were not timed again on an idle machine.

Building
--------

The project needs the machine's EDA tools where they are installed:
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `make model` also installs
`rumur` from Debian's packages.

| Command | What it does |
|---|---|
| `make test` | CI: sign-off checks of the RTL and testbench at both levels, the port through global placement, the top's synthesis, the project's own check self-tests, and the early constraint checks |
| `make port-final`, `make top-final` | a level from synthesis to its routed database and GDS (`PORT_RELEASED=1` builds the top on the port's views as they stand) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | rebuilds both levels, then runs the sign-off command and the project's own scripts (2 h 27 min on 15 cores in C9 and 2 h 56 min in C10, see the open items; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make own-checks` | flat timing, clock skew and insertion, mux phases, utilization, SLVT share, scan shift and spare cells on the final layouts |
| `make four-state`, `make switch-test`, `make bench-covers` | the four-state simulation, the rate switch test on RTL and netlists, the pipeline-case covers |
| `make model` | the protocol models (outside CI) |
| `make selftest` | each of the project's own checks on a bad input |

`build/` holds every result and can be removed at any time; a stage reruns
when the content of its inputs changes.

Documents
---------

The documents in `doc/` are the Rhodolite-TRC specification (the plan, with
floorplan, clocking and the derived sizes and margins), the interface
specification (pins, formats and registers, enough to verify from), the
microarchitecture, the design review, the protocol models, the timing
constraints and the integration notes. `runs/` holds the run table and the
record of each run that decided something.
