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
between the banks of ports 1 and 2. Straps above M5 are hidden.*

**Status: not signed off.** Both levels are routed to GDS at full size and
judged by the sign-off command in every mode; the misses are listed in
`signoff/pending` and below. RTL freeze is declared at commit `a2b615c`. The
port's figures come from the sign-off run on the layout of commit `b885874`,
the top's from `ddfafc9`, each in the run named.

Targets and results
-------------------

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port -4.3 ps (11 endpoints); top -154.9 ps (623 endpoints, port outputs into the banks); flat -211.5 ps | port sign-off, P8; top sign-off, T5 |
| Setup at SS, LOW | >= 0 | port -199 ps (2 endpoints, mux enable into its synchronizer); top -104.8 ps (3 endpoints, fab_in) | P8, T5 (low corners) |
| Setup at SS, SHIFT | >= 0 | port +145 ps; top met | P8, T5 (shift corners) |
| Hold at SS and FF, every mode | >= 0 | port +2.4 ps; top -63.6 ps at SS and -28.1 ps at FF in full, -85.2 ps in low (link inputs into the ports), -282.4 ps in shift; flat -61.4 ps at SS in full | P8, T5 |
| Core skew | 80 ps in a port, 100 ps across | in a port 32.7 ps; across the hierarchy 253.2 ps (top core mean 511 ps against ports at 657 to 681 ps, extracted) | T5, own clock report |
| Core insertion delay | 600 ps | top core 451 to 584 ps, port cores 648 to 704 ps at SS, extracted | T5, own clock report |
| SLVT share | <= 35% | 5.5% of the design (port 4.6%, top 8.6%) | own SLVT script |
| Static IR drop | 3% per rail (port 1%, top 2%) | port 0.12%; top 5.06% VDD, 3.47% VSS | P8, T5 |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on the final netlists (zero-delay) | switch test |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation on RTL and netlists; STA after routing 471.9 ps high at SS, 485.2 ps at FF (full) | switch test, own mux phase script |
| Utilization | port 58%, top 52% | port 58.0%, top 52.0% at freeze; the routed port fills 62.4% | floorplan, P8 |
| Coverage | 90% lines and branches | port 99.7% / 98.9%, top 99.6% / 98.8% | sign-off coverage |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, and the top's clock
tree and routing.

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. The main ones:

- Clock feeds and insertion delay. The top's root delays and the port feeds
  are sized on placement parasitics, which put the top's core tree at 641 ps.
  Extracted, it is 511 ps, so the ports sit 150 ps later than the top: skew
  across the hierarchy is 253 ps against 100, and neither level is at 600 ps.
  The chains must be sized on extracted parasitics or a calibrated clock wire
  model.
- Top timing in the functional modes: setup misses from the port outputs into
  the payload banks (-155 ps) and hold misses on the link inputs (-64 ps at
  SS). The timing ECO on the routed database is scripted (`make port-eco`,
  `make top-eco`) but its incremental detailed route diverged on the port, so
  no ECO is in the final databases.
- A macro's views are chosen by corner, so the top's sign-off configuration
  gives the low and shift modes corners of their own (the kit's SS and FF
  libraries with the port's model of that mode). The top's low and shift
  figures above come from a timing-only run with those corners
  (`--only corners,sdc,slack`); the full run before it read the port's
  full-mode model in every mode.
- The shift mode's scan feeds copy the clk_dbg feeds, while the port's scan
  path is 130 ps shorter; the shift hold repair then loaded functional paths.
- A single tie-high net spans the top (4.9 ns slope on 72 pins), and 50 clock
  pins of the trace FIFO see a 119 ps slope at TT against 60 ps.
- Static IR drop at the top is 5.06% on VDD and 3.47% on VSS, against its
  2% share.
- From one random start the completion queue's RTL assertions fire in the
  top's gate-level run before the port's reset has acted.
- The port misses setup by 4.3 ps in full mode and by 199 ps in low mode on
  the mux enable into its synchronizer (a constraint to be referenced to the
  pin), and its scan clock input has no buffer.
- The clock mux phases after routing are 472 to 495 ps high at SS against
  the 500 ps floor: the inverter pairs do not hold the duty cycle exactly.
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
- `make signoff` has not yet been run from a clean checkout. The layouts here
  were built stage by stage, the top on the port's released views, and the
  port's layout predates three flow changes that a clean build takes: the
  scan clock freed in repair, the shift repair reading each mode's models,
  and the clock mux glue move skipping fixed blocks. Its routed result will
  therefore differ.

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
| `make signoff` | rebuilds both levels, then runs the sign-off command and the project's own scripts (hours) |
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
