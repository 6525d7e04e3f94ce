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

**Status: not signed off.** `trc_port` is signed off; `trc_top` is not. The
figures below come from the clean run C6 (see `runs/closure.rst`, Clean run
C6): a clone begun empty at `d5ac696`, whose port stages before the ECO stood
when `SIGNOFF_RECORD=1 make signoff` ran at `5045830` and, after a stop for
memory, again at `13f3583`. RTL freeze is declared at commit `a2b615c`; the
later RTL changes are the review findings of the design review.

- `trc_port` (P18): SIGNOFF PASS, 27 checks, the lock check among them. Setup
  +19.0 ps at SS, hold +4.5 ps at FF.
- `trc_top` (T15, on P18's views): SIGNOFF FAIL, 28 checks passed, DRC, LVS,
  routing, IR drop (2.37%), electrical, clocks, mutants and levels among them;
  only slack fails, on hold at FF by 3.4 ps in low (16 endpoints, port 0's
  link inputs) and 3.5 ps in shift (16 endpoints, `tp_ready` into the trace
  sink). Setup is met (+14.5 ps at SS in full).
- The project's own scripts: the clock report, utilization, SLVT share, scan
  shift, four-state and the switch test (RTL and netlists) pass; flat timing
  (hold only) and the clock mux phases fail.

Targets and results
-------------------

Run C6 unless the row says otherwise: P18 is its port, T15 its top (C3: P17 and T13).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port +19.0 ps; top +14.5 ps; flat +11.3 ps (C3: -98.8 ps on `fab_in[208]`) | sign-off; own flat timing |
| Setup at SS, LOW | >= 0 | port +155.6 ps (C3); top +36.5 ps; flat +36.5 ps | sign-off; own flat timing |
| Setup at SS, SHIFT | >= 0 | port +155.6 ps; top met | sign-off |
| Hold at SS and FF, every mode | >= 0 | port +4.5 ps at FF; top +3.4 ps at FF in full, -3.4 ps at FF in low (16 endpoints), -3.5 ps at FF in shift (16 endpoints), +7.0 ps at SS in shift; flat -1.9 / -4.8 / -25.1 ps at FF in full / low / shift, -15.7 ps at SS in shift | sign-off; own flat timing |
| Core skew | 80 ps in a port, 100 ps across | in a port 36.4 ps; across the hierarchy 75.1 ps at SS in full, 95.0 ps in low, 48.1 and 59.4 ps at FF | own clock report |
| Core insertion delay | 600 ps within 50 | 557.6 to 632.7 ps at SS in full, 552.9 to 648.0 ps in low (C3: the top's core to 653.8 ps) | own clock report |
| Clock slew | 60 ps | met at both levels; signal slew met too (C2: one top pin at 0.3209 ns) | sign-off |
| SLVT share | <= 35% | 4.4% of the cells (port 4.6%, top 4.0%) | own SLVT script |
| Static IR drop | 3% per rail (port 0.5%, top 2.5%) | port 0.10%; top 2.37%, fed at the specification's bump points | sign-off |
| DRC, LVS | clean | clean at both levels | sign-off |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on C6's netlists (zero-delay) | switch test |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation; STA after routing 495.7 ps high and 488.8 ps low at SS, 494.7 ps high at FF (full); low passes | switch test, own mux phase script |
| Utilization | port 58%, top 52% | port 58.2%, top 52.0% at the fixed outline; routed, port 62.1%, top 53.1% (own utilization script) | floorplan, sign-off |
| Power at TT | reported, no target | port 7.55 mW; top with ports 128.42 mW (the SRAMs about 82 mW, from estimates) | sign-off |
| Coverage | 90% lines and branches | port 99.7% / 98.9%; top 99.6% / 98.8% | sign-off |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, the top's clock tree
and routing, the top's power grid, and the closure runs. `runs/signoff.csv`
holds the figures of the clean run C6.

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. The main ones:

- The top's hold at FF in low (-3.4 ps, 16 endpoints, port 0's link inputs)
  and shift (-3.5 ps, 16 endpoints, `tp_ready` into the trace sink). The
  ECO's sessions read +14.1 ps there on their estimate; the difference was
  not read. The link inputs count from the top's mean clock arrival, which
  moved about 20 ps earlier once the root chains were sized after the port
  feeds (commit `68f242a`).
- Closed in C6: the top's setup (C3: -98.8 ps on `fab_in[208]`). The ECO's
  incremental global route had removed the wires of every net that its
  repair touched, and the last session estimated a wire round port 0's macro
  from placement, straight over it. The ECO now removes only the wires of
  nets that changed and routes the whole block globally for guides (commit
  `5045830`); a first attempt with the incremental route after the repair
  (run C4) left 176 nets unrouted. Also closed: the clock report (the top's
  core to 653.8 ps in C3), by sizing the root chains again after the feeds.
  The ECO's route among the finished wires stops once on a pin without
  access (DRT-1231) in every run and routes clean on the second attempt.
- Flat timing (own script) meets setup and misses hold: -1.9, -4.8 and
  -25.1 ps at FF in full, low and shift, -15.7 ps at SS in shift. The flat
  script counts the budgets from the mean clock arrival over every register
  of both levels, the top's sign-off from the top's own registers; the shift
  paths were not read.
- The clock mux phases after routing are 488.8 to 495.7 ps at SS against the
  500 ps floor, which equals the `clk_dbg` half period, so any mismatch of
  rise and fall shows as a miss.
- The far ports' scan feeds arrive after their shift target, their repeaters
  alone being that slow; the ECO's hold buffers cover it as long as its
  routing stands. A shift target that follows the far ports was not tried.
- A clean `make signoff` takes about 2 h 20 min on this machine when
  nothing else runs (C3: port 49 min, top 1 h 30 min, the top's sign-off 25
  min; C6's top build 1 h 14 min). Two detailed routes of the top at once do
  not fit in its 48 GB (about 25 GB each; run C6 lost one so).
- Two mutants survive: a refill-wait term of the completion queues and one
  bit of the top ring node's time-out counter. Neither can be told apart at
  the pins: the first only matters while the next pop rewrites it, and the
  second still times out after exactly 63 counts (2 million random cycles
  showed no difference).
- The port pipeline model does not reach a pop that meets a waiting queue
  write, so the discard fence and the bypass of a waiting queue write rest on
  the testbench and its cover build.
- The testbench took 32.5 s at the port and 46.7 s at the top in C1, against the 40 s that keeps
  gate-level simulation and mutants quick (a note of the sign-off command).

Settled since the previous records: the ECO's route among the finished wires
(the extraction had been written into the database it routed), the ECO's
place in `make signoff`, a clean run of the port to SIGNOFF PASS with the
lock check, the top's levels check, and the signal slew at the top (T10's
five pins, and C2's one pin, met in C3 with the ECO's slew margin at 10%).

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
| `make signoff` | rebuilds both levels, then runs the sign-off command and the project's own scripts (about 2 h 20 min on 15 cores in C3, see the open items; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make own-checks` | flat timing, clock skew and insertion, mux phases, utilization, SLVT share and scan shift on the final layouts |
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
