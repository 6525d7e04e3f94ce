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

*Left, `trc_top` after global route (run T9): the four ports in the north row
(hatched), the SRAMs of each port's payload and link banks at the south edge
(outlines), and the top's cells in green, with the interleaver, framer and
memory FIFOs between the banks of ports 1 and 2. Right, one `trc_port` after
the timing ECO (run P13e), 62% filled by its cells. Wires and fillers are left
out. Drawn by `scripts/layout_picture.py`.*

**Status: not signed off.** Both levels are built at full size from the
frozen RTL. RTL freeze is declared at commit `a2b615c`; the later RTL changes
are the review findings of the design review (the discard queue's hold, the
ring reset alone with the memory sink). The closure run, `make signoff` from a
clean clone of commit `7486d8a`, built and judged the port (run P13): every
check passes but hold in the shift mode. Its top (run T9) was built on the
views of P13 from its global route on commit `775672c`, after the global
route's placement check stopped the first attempt, then routed with no
violation and judged. The top's figures below are those of T9 unless a row
names T7. The timing ECO on the routed port converges with a full reroute
from the guides: its second run (P13f) meets setup and hold in full and low
and leaves the port 0.5 ps short of hold in shift at FF (see
`runs/closure.rst`). The ECO was not run on the top.

Targets and results
-------------------

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port +25.0 ps (+11.4 ps after the ECO, P13f); top -35.7 ps (37 endpoints, port 3's `cq_valid` into the interleaver), -19.4 ps at `fab_out`; flat -43.8 ps | P13, T9 sign-off; own flat timing on T9 |
| Setup at SS, LOW | >= 0 | port +153.0 ps; top -1.7 ps (one endpoint, `fab_in`), -19.4 ps at `fab_out` | P13, T9 |
| Setup at SS, SHIFT | >= 0 | port +153.0 ps; top met | P13, T9 |
| Hold at SS and FF, every mode | >= 0 | port +12.7 / +1.7 ps in full and low, -12.0 / -7.0 ps in shift (ring inputs, 6 endpoints at SS), after the ECO -0.5 ps at FF in shift on 4 endpoints and met elsewhere (P13f); top -1.9 ps at FF in full and low (one endpoint), -46.1 / -26.9 ps in shift; flat -6.3 / -3.8 ps in full | P13, P13f, T9 |
| Core skew | 80 ps in a port, 100 ps across | in a port 35.2 ps; across the hierarchy 80.6 ps at SS in full, 85.2 ps in low, 76.0 ps at FF | T9, own clock report |
| Core insertion delay | 600 ps within 50 | 584.0 to 664.6 ps at SS (550 of the top's registers over 650 ps; top mean 626, ports 596 to 637) | T9, own clock report |
| SLVT share | <= 35% | 5.2% of the cells (port 4.9%, top 6.2%) | own SLVT script on P13, T9 |
| Static IR drop | 3% per rail (port 0.5%, top 2.5%) | port 0.10%; top 2.37%, fed at the specification's bump points | P13, T9 |
| DRC, LVS | clean | clean at both levels | P13, T9 |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on the netlists of P9 and T7 (zero-delay) | switch test |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation on RTL and netlists; STA after routing 468.5 ps high at SS, 492.3 ps at FF (full) | switch test, own mux phase script on T9 |
| Utilization | port 58%, top 52% | port 58.2%, top 52.0% at the fixed outline; routed, port 61.9%, top 53.3% | floorplan, own utilization script on P13, T9 |
| Coverage | 90% lines and branches | port 99.7% / 98.9% (P13); top 99.6% / 98.8% (T7) | sign-off coverage |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, the top's clock tree
and routing, the top's power grid, and the closure runs. `runs/signoff.csv`
holds the figures of the recorded sign-off runs (the closure run P13 for the port, T7 for the top).

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. The main ones:

- The top of the closure run (T9) meets skew across the hierarchy (80.6 ps
  at SS against 100; 149 ps in T7), with the clock wire model fitted on
  extraction, every register counted in the root sizing and the gated
  branches balanced. Its insertion window is missed by 15 ps: the top's own
  core spreads from 608 to 665 ps at SS. Setup misses by 35.7 ps on port 3's
  `cq_valid` into the interleaver (a 12-level path from the far port) and by
  19.4 ps at `fab_out`; hold by 1.9 ps at FF in full and by 46 ps in shift.
  Four long-wire repeater inputs see 0.33 ns of slew against 0.32 (T7: 24
  cloned-gate pins at 0.36). The timing ECO was not run on the top.
- The port misses hold in the shift mode by 12.0 ps at SS on its ring inputs
  (P13). The ECO of run P13e cleared that miss but cost the full mode 88 ps
  of setup through one shift hold buffer on a functional input. Reordered
  (shift first under a setup margin, full last), the ECO of P13f leaves
  -0.5 ps at FF on four ring inputs, with setup +11.4 ps.
- The ECO's detailed route does not converge on the finished wires (over
  500,000 violations), so it routes the whole block again from the guides,
  which takes as long as the first route (85 to 99 minutes for the port).
- The clock mux phases after routing are 463 to 491 ps high against the
  500 ps floor (T7), which equals the `clk_dbg` half period, so any mismatch
  of rise and fall through the feed, mux and root shows as a miss. Where the
  37 ps are lost stage by stage is not yet reported.
- Two mutants survive: a refill-wait term of the completion queues and one
  bit of the top ring node's time-out counter. Neither can be told apart at
  the pins: the first only matters while the next pop rewrites it, and the
  second still times out after exactly 63 counts (2 million random cycles
  showed no difference).
- The port pipeline model does not reach a pop that meets a waiting queue
  write, so the discard fence and the bypass of a waiting queue write rest on
  the testbench and its cover build.
- The testbench takes 44 to 47 s at each level against the 40 s that keeps
  gate-level simulation and mutants quick (a note of the sign-off command).

Settled since the previous records: synthesis repeats exactly (one Yosys
thread; the closure run's port netlist equals that of P12), the port's
discard queue raises its link hold at 48 entries (worst case 58 of 64,
directed run `discard_flood`), a ring reset alone with the memory sink
active finishes the presented bursts in the old buffer and then clears the
memory FIFO (directed run in `reset_ring`), and a ring write to `SINK` or
`FLUSH_IDLE` at each step of a rate switch passes unchanged (directed run in
`ring`). The top's IR drop of T7 is inside its new 2.5% share.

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
| `make signoff` | rebuilds both levels, then runs the sign-off command and the project's own scripts (over five hours on 15 cores: the port's route took 99 minutes in the closure run; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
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
