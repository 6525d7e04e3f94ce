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
figures below come from the clean run C7 (see `runs/closure.rst`, Run C7): a
clone begun empty at `3de4305`, where `SIGNOFF_RECORD=1 make signoff` ran as
a clean checkout of `b4c133b` (the two commits between change only files that
no stage had yet read when they were pulled). RTL freeze is declared at
commit `a2b615c`; the later RTL changes are the review findings of the design
review.

- `trc_port` (P19): SIGNOFF PASS, 27 checks, the lock check among them. Setup
  +23.8 ps at SS, hold +3.5 ps at FF.
- `trc_top` (T16, on P19's views): SIGNOFF FAIL, 27 checks passed, DRC, LVS,
  routing, IR drop (2.37%), electrical, mutants and levels among them. Slack
  fails on setup at SS in full (-19.3 ps, `link1_valid`, 2 endpoints) and on
  hold in shift (-10.6 ps at SS, -9.0 ps at FF, `u_port3/scan_in[0]`); clocks
  fail on the clock slope behind one leaf (84.0 ps at TT against 60, 9 pins)
  and on `clk_fab`'s port-register skew (48.3 ps against 45.5). Hold in low,
  which failed in C6, is met.
- The project's own scripts: utilization, SLVT share, scan shift, four-state
  and the switch test (RTL and netlists) pass; flat timing, the clock report
  (insertion in low at SS) and the clock mux phases fail.
- Run C8 reran C7 from the timing ECO with the fixes of the two slack items
  (`2e7d8a6`, `6af0375`; not a clean run): the top's hold is met in every
  mode and one setup endpoint misses by 3.3 ps at SS in full
  (`u_port3/cr_valid` into the interleaver); the two clock items stand, since
  the tree and route are C7's. The port signs off again (P20).

Targets and results
-------------------

Run C7 unless the row says otherwise: P19 is its port, T16 its top (C6: P18
and T15).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port +23.8 ps; top -19.3 ps on `link1_valid`, and in C8 -3.3 ps on `u_port3/cr_valid` (C6: +14.5 ps); flat -40.1 ps, in C8 -12.7 ps | sign-off; own flat timing |
| Setup at SS, LOW | >= 0 | port +146.3 ps; top +24.6 ps; flat +24.8 ps | sign-off; own flat timing |
| Setup at SS, SHIFT | >= 0 | port +146.3 ps; top +264.9 ps | sign-off |
| Hold at SS and FF, every mode | >= 0 | port +3.5 ps at FF; top +13.7 ps at FF in full and low, -10.6 ps at SS and -9.0 ps at FF in shift (`u_port3/scan_in[0]`), met in every mode in C8; flat +3.4 / +3.4 / -16.0 ps at FF in full / low / shift, in C8 -1.7 ps in shift | sign-off; own flat timing |
| Core skew | 80 ps in a port, 100 ps across | in a port 37.7 ps; across the hierarchy 76.7 ps at SS in full, 94.4 ps in low, 47.5 and 57.7 ps at FF | own clock report |
| Core insertion delay | 600 ps within 50 | 560.2 to 636.9 ps at SS in full; 547.6 to 642.1 ps in low, five of the top's registers under 550 ps | own clock report |
| Clock slew | 60 ps | port met; top 84.0 ps at TT on 9 pins behind one leaf (C6: 54.9 ps) | sign-off |
| Port register clock skew | 5% of the period or 30 ps from the mean (3% with macros) | top `clk_fab` 48.3 ps against 45.5 ps at SS in full and low (C6: 38.4 ps) | sign-off |
| SLVT share | <= 35% | 4.5% of the cells (port 4.7%, top 3.7%) | own SLVT script |
| Static IR drop | 3% per rail (port 0.5%, top 2.5%) | port 0.10%; top 2.37%, fed at the specification's bump points | sign-off |
| DRC, LVS | clean | clean at both levels | sign-off |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on C7's netlists (zero-delay) | switch test |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation; STA after routing 495.4 ps high and 489.5 ps low at SS, 494.4 ps high at FF (full); low passes | switch test, own mux phase script |
| Utilization | port 58%, top 52% | port 58.2%, top 52.0% at the fixed outline; routed, port 62.1%, top 53.2% (own utilization script) | floorplan, sign-off |
| Power at TT | reported, no target | port 7.56 mW; top with ports 129.02 mW (the SRAMs about 82 mW, from estimates) | sign-off |
| Coverage | 90% lines and branches | port 99.7% / 98.9%; top 99.6% / 98.8% (C6) | sign-off |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, the top's clock tree
and routing, the top's power grid, and the closure runs. `runs/signoff.csv`
holds the figures of the clean run C7.

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. The main ones:

- The top's setup in full: C8 misses by 3.3 ps at SS on one endpoint,
  `u_port3/cr_valid` into the interleaver's grant register (flat -12.7 ps);
  not read further. C7's -19.3 ps at `link1_valid` came from a 108 ps hold
  buffer that the ECO's last session, a low one, put there (the low mode has
  2 ns of setup slack); the ECO now ends with a full session (`6af0375`).
- Closed in C8: the top's hold in shift at `u_port3/scan_in[0]` (C7: -10.6
  ps at SS). The ECO's shift sessions held hold buffers at block pins to the
  shift setup slack less the clock periods' difference, which does not apply
  to a path from a top input; they now take the setup slack that the ECO's
  functional sessions left at the pin (`2e7d8a6`).
- The top's clock slope (84.0 ps at TT behind the leaf
  `clkbuf_leaf_57_clk_core_buffered_regs`, whose routed net has 4,551 ohm)
  and `clk_fab`'s port-register skew (48.3 ps against 45.5): both were
  within their bars in C6 (54.9 and 38.4 ps), and neither has a fix yet.
- Closed in C7: the gap between the ECO's estimate and the sign-off on hold.
  The flow read the constraints, which pick the register nearest the mean
  clock arrival as they are read, before any parasitics (`3de4305`), and the
  port's timing model left out the port's own derates in its setup and hold
  values (`a5474ca`). The ports' clock feeds now end in a buffer beside the
  pin (`b4c133b`), since port 3's scan feed left 43.6 ps of slope there.
- Flat timing (own script): C8 misses setup by 12.7 ps at SS in full on the
  top's failing setup path and hold by 1.7 ps at FF in shift on port 3's
  link receivers (C7: -40.1 and -16.0 ps).
- The clock report (own script): in low at SS five of the top's core
  registers arrive at 547.6 ps, under the 550 ps edge of the insertion
  window.
- The clock mux phases after routing are 489.5 to 495.4 ps at SS against the
  500 ps floor, which equals the `clk_dbg` half period, so any mismatch of
  rise and fall shows as a miss. The ports' distortion changes sign between
  SS and FF, so no fixed trim meets the floor at both corners; two attempts
  (matched inverters, the `NAND2x2` output gate) were made.
- A clean `make signoff` takes about 2 h 20 min on this machine when
  nothing else runs (C7: port 75 min with probes beside it, top 88 min, the
  top's sign-off 26 min). Two detailed routes of the top at once do not fit
  in its 48 GB (about 25 GB each; run C6 lost one so).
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
