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

![trc_top routed](runs/trc_top_route.png)

*`trc_top` routed: the four ports in the north row, each port's payload and
link banks at the south edge, the interleaver, framer and memory FIFOs
between the banks of ports 1 and 2 (run T7). M5 and the layers above it are
hidden.*

**Status: not signed off.** Both levels are routed to GDS at full size and
judged by the sign-off command in every mode; the misses are listed in
`signoff/pending` and below. RTL freeze is declared at commit `a2b615c`.
`make signoff` rebuilt both levels from a clean clone of commit `e578fff` and
judged them (runs P9 and T6 in `runs/`). The top was then rebuilt from its
synthesis at commit `83e9a01` on the views of P9 and judged again (run T7).
The port's figures below come from P9 and the top's from T7.

Targets and results
-------------------

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port +3.6 ps; top -36.8 ps (35 endpoints, port 3's `cq_valid` into the interleaver); flat -46.8 ps | P9, T7 sign-off; own flat timing |
| Setup at SS, LOW | >= 0 | port met; top -24.4 ps (6 endpoints, `fab_in`) | P9, T7 |
| Setup at SS, SHIFT | >= 0 | port and top met | P9, T7 |
| Hold at SS and FF, every mode | >= 0 | port met in full and low, -14.8 ps in shift (ring paths); top -2.5 ps in full and -7.4 ps in low (one link input each), -57.7 ps in shift (107 endpoints); flat +6.4 ps at SS and +1.1 ps at FF in full | P9, T7 |
| Core skew | 80 ps in a port, 100 ps across | in a port 30.3 ps; across the hierarchy 149.3 ps at SS (top core mean 540 ps against ports at 593 to 614 ps, extracted), 64.6 ps at FF | T7, own clock report |
| Core insertion delay | 600 ps | top core 487 to 571 ps, port cores 584 to 636 ps at SS | T7, own clock report |
| SLVT share | <= 35% | 4.6% of the design (port 4.5%, top 5.0%) | own SLVT script on P9, T7 |
| Static IR drop | 3% per rail (port 1%, top 2%) | port 0.12%; top 2.37% VDD, 2.18% VSS, fed at the specification's bump points | P9, T7 |
| DRC, LVS | clean | clean at both levels | P9, T7 |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on the final netlists (zero-delay) | switch test on P9, T7 |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation on RTL and netlists; STA after routing 462.9 ps high at SS, 490.6 ps at FF (full) | switch test, own mux phase script |
| Utilization | port 58%, top 52% | port 58.0%, top 52.0% at freeze; the routed port fills 61.6%, the top 53.3% | floorplan, own utilization script |
| Coverage | 90% lines and branches | port 99.7% / 98.9%, top 99.6% / 98.8% | sign-off coverage |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, the top's clock tree
and routing, and the top's power grid. `runs/signoff.csv` holds the figures of
the recorded sign-off runs (P9 and T7).

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. The main ones:

- Clock insertion across the hierarchy. The flow estimated the top's core
  tree at 587 ps and fed the ports to match, which they are; extracted, the
  top's core is at 540 ps. Skew across the hierarchy is 149 ps at SS against
  100 (65 ps at FF), and the top's setup misses in full and low (-37 and
  -24 ps) follow from it. In T6, before the root buffers, the difference was
  125 ps.
- Hold in the shift mode misses by 58 ps at the top (107 endpoints) after the
  scan legs were balanced (337 ps before), and by 14.8 ps in the port on ring
  paths, where extraction reads 20 ps below the shift repair's estimate.
- Static IR drop at the top is 2.37% on VDD and 2.18% on VSS against its 2%
  share, fed at the bump points that the specification assumes. M8 and M9 are
  filled at their 2.0 um maximum width; 8 um M9 straps gave 1.63% / 1.66% but
  broke the M9 width rule. Three grids have been tried (see the power grid
  record).
- Five clock pins of the top's clock mux (its power-on reset flops on the
  `clk_aon` feed) see a 173 ps slope at TT against 60, and 24 pins of gates
  cloned by the last setup repair a 0.36 ns slope against 0.32.
- The timing ECO on the routed database is scripted (`make port-eco`,
  `make top-eco`) but its incremental detailed route diverged on the port, so
  no ECO is in the final databases.
- The clock mux phases after routing are 463 to 491 ps high against the
  500 ps floor: the inverter pairs do not hold the duty cycle exactly.
- Synthesis is not exactly repeatable: Yosys's `insbuf` sometimes orders the
  buffers of a tied bus differently, so a rebuild of the port from RTL can
  give a different netlist and layout.
- Two mutants survive: a refill-wait term of the completion queues and one
  bit of the top ring node's time-out counter. Neither can be told apart at
  the pins: the first only matters while the next pop rewrites it, and the
  second still times out after exactly 63 counts (2 million random cycles
  showed no difference).
- The port's 64-entry discard queue has no overflow guard, and its depth has
  no derivation yet.
- The port pipeline model does not reach a pop that meets a waiting queue
  write, so the discard fence and the bypass of a waiting queue write rest on
  the testbench and its cover build.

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
| `make signoff` | rebuilds both levels, then runs the sign-off command and the project's own scripts (about two hours on 15 cores; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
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
