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

![trc_top after placement](runs/trc_top_place.png)

*`trc_top` after detailed placement: the four ports in the north row, each
port's payload and link banks at the south edge, the interleaver, framer and
memory FIFOs between the banks of ports 1 and 2. Straps above M5 are hidden.*

**Status: not signed off.** Both levels are synthesized and placed at full
size on the designed floorplan, and setup after placement is within 1% of
every period at both levels. Clock trees, routing, scan stitching and GDS are
not built yet, so no sign-off run has judged timing, layout or decks, and RTL
freeze has not been declared. The figures below come from commit `7a24d5f`
(testbench figures from `0fbe8df`), in the runs named.

Targets and results
-------------------

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS after placement, FULL | >= 0 | port +11.2 ps, top -5.1 ps | P3, T3 |
| Setup at SS after placement, LOW | >= 0 | port +293.8 ps, top -5.1 ps (clk_fab) | P3, T3 |
| Setup at SS after placement, SHIFT | >= 0 | port +293.8 ps, top +658.6 ps | P3, T3 |
| Hold at SS and FF | >= 0 | not judged: no clock tree yet | |
| Core skew and insertion delay | 80 / 100 ps, 600 ps | not built yet | |
| SLVT share | <= 35% | port 9.7%, top 5.0% after synthesis | P3, T3 |
| Static IR drop | 3% per rail (port 1%, top 2%) | not analysed yet | |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL; netlist not run | testbench rate_switch |
| Shortest clock mux phase | >= 500 ps | not timed yet | |
| Port cells | nearest 20,000 | 22,749 at SOURCES = 16 | P3, port sizing |
| Utilization | port 58%, top 52% | port 57.9%, top 51.9% | P3, T3 |

The run records are in `runs/`: the run table, the port sizing and the
placement of both levels. `signoff run --only lock,design,bench,mutants`
passes at the top (three mutants survive and are listed below), and
`--only lock,design,bench` at the port.

Open items
----------

- Clock trees, routing, scan chains, GDS, the hand-off views and full
  sign-off at both levels.
- Three mutants survive the testbench: a lost reset of the link receiver's
  flit register that shows only in test mode, a stuck refill-wait term of the
  completion queues, and one bit of the top ring node's time-out counter.
  Each needs a better test.
- The port's 64-entry discard queue has no overflow guard, and its depth has
  no derivation yet.
- The port pipeline model does not reach a pop that meets a waiting queue
  write, so the discard fence and the bypass of a waiting queue write rest on
  the testbench alone.
- The clock mux pulse floor of 500 ps equals the half period of clk_dbg, so
  any duty-cycle distortion breaks it; it has only been checked in zero-delay
  simulation.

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
| `make port-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level, with timing in every mode |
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
