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
signoff` rebuilt both levels and the hand-off. Release 1.1 is built from
commit `2cb27f6`. Every one of the project's own scripts passes but the clock
mux phases, which miss the 500 ps floor, so `signoff run --release` was not
run.

**Main branch: release 1.2 work, run D8.** The main branch adds spare cells to
both levels (the specification, ECO provisions), a revision field in the top's
`ID` drawn from tie pairs that a metal edit can swap (0x54524310; the
interface specification), a metal-only ECO flow with its trial
(`runs/eco_trial.rst`), tests for five of the port's surviving mutants, a
fourth attempt at the mux phases, count reports that take the sources in turn
(the interface specification, Order and priority; the testbench's `errors` run
checks it), a clock tree stage that gives far sinks a buffer of their own at
their level of the tree, timing ECO rules for hold at block pins under the
full mode's setup, an ECO trim of the root chains that keeps the top's
registers level with the ports', and two threshold swaps by name in the
finish stage. Its latest layouts are P24 and T27 (`runs/closure.rst`,
Development runs D5 to D8):

- `trc_port` (P24): SIGNOFF PASS, 27 checks, judged in D4 at `bea8bcb`. Its
  tree stage and timing ECO ran again in D4, and two of its ECO sessions in
  D6, and wrote the same databases. Its ECO and finish stages were not run
  again at D7's root trim and D8's listed swaps, which act only where the
  level's settings name clocks or cells (the port's name none). Setup
  +5.3 ps at SS, hold +3.9 ps at FF,
  7.58 mW, 3,831.0 um2 of cells.
- `trc_top` (T27, built on P24's views): SIGNOFF PASS, 29 checks, every
  sign-off check within its bar: setup +6.9 ps at SS, hold +6.0 ps at FF
  (in low), clock slope 58.9 ps at worst at TT (0 of 4,776 clock pins over
  60 ps), IR drop 2.39%, 130.4 mW, 4,028.2 um2 of cells.
- The project's own scripts on T27 and P24: flat timing passes setup and
  hold in every mode (setup +0.3 ps at SS in full, hold +0.8 ps at FF in
  low); the mux phases miss at SS and FF in full. The clock report (skew and
  insertion), spares, utilization, the SLVT share, scan shift, four-state and
  the switch test pass.

Release 1.2 is recorded only from a clean `make signoff` with both levels at
SIGNOFF PASS and the own scripts' misses settled.

The metal-only ECO trial (`make eco-trial-port`, `make eco-trial-top`) and its
patches in `eco/` ran at commit `1d83b60` on D1's databases. They stay outside
`make signoff` and CI, and were not run on the later layouts.

RTL freeze is declared at commit `a2b615c`; the later RTL changes are the
review findings of the design review, the revision field and the count report
order.

Targets and results
-------------------

Development run D8: P24 is its port (judged at `bea8bcb` in D4), T27 its top.
The flat timing, clock report and mux phase figures are the project's own
scripts on both final layouts; the rest is the sign-off command's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port +5.3 ps; top +6.9 ps; flat +0.3 ps | sign-off; own flat timing |
| Setup at SS, LOW | >= 0 | port +148.7 ps; top +21.4 ps; flat +21.1 ps | sign-off; own flat timing |
| Setup at SS, SHIFT | >= 0 | port +148.7 ps; top +264.0 ps; flat +296.5 ps | sign-off; own flat timing |
| Hold at SS and FF, every mode | >= 0 | port +3.9 ps at FF in every mode (+6.0 ps at SS in shift); top +7.1 / +6.0 / +12.4 ps at FF in full / low / shift, +14.7 ps at SS; flat +3.5 / +0.8 / +5.4 ps at FF, +14.7 / +14.7 / +18.3 ps at SS | sign-off; own flat timing |
| Core skew | 80 ps in a port, 100 ps across | in a port 24.4 ps; across the hierarchy 53.3 ps at SS in full, 55.1 ps in low, 56.4 ps at FF | own clock report |
| Core insertion delay | 600 ps within 50 | 588.9 to 642.2 ps at SS in full; 581.1 to 636.2 ps in low | own clock report |
| Clock slew | 60 ps | port 28.9 ps; top 58.9 ps at TT | sign-off |
| Port register clock skew | 5% of the period or 30 ps from the mean (3% with macros) | met at both levels | sign-off |
| SLVT share | <= 35% | 4.4% of the cells (port 3.6%, top 7.6%) | own SLVT script |
| Static IR drop | 3% per rail (port 0.5%, top 2.5%) | port 0.13%; top 2.39% (VDD; VSS 2.19%), fed at the specification's bump points | sign-off |
| DRC, LVS | clean | clean at both levels | sign-off |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on T27's and P24's netlists (zero-delay) | switch test |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation; STA after routing 491.03 ps high at SS and 497.90 ps high at FF in full; low passes | switch test, own mux phase script |
| Utilization | port 58%, top 52% | routed, port 63.4%, top 53.5% (own utilization script) | floorplan, sign-off |
| Power at TT | reported, no target | port 7.58 mW; top with ports 130.4 mW (the SRAMs about 113 mW, from estimates) | sign-off |
| Coverage | 90% lines and branches | port 99.7% / 98.9%; top 99.6% / 98.8% | sign-off |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, the top's clock tree
and routing, the top's power grid, and the closure runs. `runs/signoff.csv`
holds the port's figures from P24 and the top's from T27.

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. Open, on D8:

- The clock mux phases (own script), after four attempts (matched inverter
  pairs, the `NAND2x2` output gate, the root buffer held beside the gate,
  paired chains and feeds with a sized input pair): 491.03 ps high at SS and
  497.90 ps at FF in full at the top's core mux, 0.5 ps under the figure
  listed before D6 at SS (491.5 ps, D4); best 491.6 ps at SS (D3) and
  498.0 ps at FF (C9, C10, D1), against a floor equal to the half period. At
  the top's mux 6.1 ps of the high phase are lost ahead of its first
  inverter, on the `clk_dbg` input's driver and wire. A timer trial on
  T27's database (`runs/closure.rst`, Development run D8) read 499.25 ps at
  SS and 499.67 ps at FF with the `clk_dbg` leg's first inverter and clock
  gate in SLVT, which also bring the top's core clock 39 ps earlier; no
  layout has been built with it.
- Flat timing passes in every mode on T27, with little to spare at port 0's
  `link_valid` input: +0.3 ps of setup at SS in full and +0.8 ps of hold at
  FF in low. The flat analysis reads those paths about 5 ps worse on each
  side than the top's sign-off with the port's model, and the finish stage
  meets both only by two threshold swaps by name (`finish_vt_swaps` in
  `flow/trc_top.tcl`), which hold for this routed database alone. The
  timing ECO has no rule that sees that difference.
- A clean `make signoff` takes about 2 h 20 min to 3 h on this machine (C9,
  alone: port 56 min, top and hand-off 74 min, the top's sign-off about
  23 min, the own scripts 15 min; C10, beside a sign-off of another build:
  2 h 56 min). Two detailed routes of the top at once do not fit in its 48 GB
  (about 25 to 28 GB each).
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
- The testbench's runs exceed the 40 s that keeps gate-level simulation and
  mutants quick at the port: its sign-off in D4 read 45 s, on a machine
  shared with other runs. The top's sign-offs in D7 and D8 gave no such
  note (D6: 42 s).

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
