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

*Left, `trc_top` after global route (run T10): the four ports in the north row
(hatched), the SRAMs of each port's payload and link banks at the south edge
(outlines), and the top's cells in green, with the interleaver, framer and
memory FIFOs between the banks of ports 1 and 2, and the two fabric pipeline
stages in the channels between ports 0 and 1 and between ports 2 and 3.
Right, one `trc_port` after the timing ECO (run P13e), 62% filled by its
cells. Wires and fillers are left out. Drawn by `scripts/layout_picture.py`.*

**Status: not signed off.** Both levels are built at full size from the
frozen RTL. RTL freeze is declared at commit `a2b615c`; the later RTL changes
are the review findings of the design review (the discard queue's hold, the
ring reset alone with the memory sink). No clean `make signoff` has been run
on the current flow (commit `2361e0c` and later): the figures below come from
runs P14 and T10, each built on a worktree with the flow that `2361e0c`
landed (see `runs/closure.rst`).

- The port (P14, built from its floorplan, timing ECO included) meets every
  timing item in full, low and shift at every corner, with DRC, LVS, IR drop,
  power, gate-level simulation and mutants passing. The sign-off verdict was
  FAIL only because `signoff/pending` still held P13's shift hold row, which
  no longer matched a miss; the row is removed.
- The top (T10) was built on the port views of the earlier run P13 and judged
  without the timing ECO. Its clocks now pass (skew across the hierarchy
  55.3 ps, insertion 582.7 to 638.0 ps), and output setup at `fab_out` and
  setup in low are met. It misses setup in full by 64.1 ps and hold by a few
  ps in low and shift. With the timing ECO (T10e, timing checks alone), setup
  misses by 0.5 ps on one endpoint, hold is met in full and low, and hold in
  shift misses by 10.2 ps at FF on the link inputs of port 3, whose scan feed
  arrives late.

Targets and results
-------------------

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, FULL | >= 0 | port +20.6 ps; top -64.1 ps (38 endpoints, port 0's `cr_valid` into the interleaver, through a 117 ps hold buffer), flat -67.2 ps | P14, T10 sign-off (no ECO); own flat timing on T10 |
| Setup at SS, LOW | >= 0 | port +157.6 ps; top +4.5 ps | P14, T10 |
| Setup at SS, SHIFT | >= 0 | port +157.6 ps; top +162.8 ps | P14, T10 |
| Hold at SS and FF, every mode | >= 0 | port +4.3 ps at FF in every mode, +9.6 ps at SS in shift; top met in full (+9.8 ps at FF), -13.8 / -1.7 ps at SS / FF in low (one synchronizer input), -14.2 ps at FF in shift (3 endpoints); flat -4.1 ps at FF in full | P14, T10 |
| Core skew | 80 ps in a port, 100 ps across | in a port 35.2 ps; across the hierarchy 55.3 ps at SS in full, 54.0 ps in low, 52.3 ps at FF | T10, own clock report |
| Core insertion delay | 600 ps within 50 | 582.7 to 638.0 ps at SS in full (top mean 602.0, ports 594.3 to 613.0), 576.4 to 630.5 ps in low | T10, own clock report |
| SLVT share | <= 35% | 5.2% of the cells (port 4.9%, top 6.2%) | own SLVT script on P13, T9 |
| Static IR drop | 3% per rail (port 0.5%, top 2.5%) | port 0.10%; top 2.35%, fed at the specification's bump points | P14, T10 |
| DRC, LVS | clean | clean at both levels | P14, T10 |
| Egress flits per 1,000 core cycles | 1,000 | 1,000 | testbench workload |
| Port flits per 1,000 core cycles | 500 | 500 (1-flit and 8-flit messages) | testbench workload |
| 20 rate switches under traffic | no flit lost, repeated or reordered | pass on RTL and on the netlists of P9 and T7 (zero-delay) | switch test |
| Shortest clock mux phase | >= 500 ps | 500 ps in zero-delay simulation on RTL and netlists; STA after routing 487.3 ps high at SS, 491.7 ps at FF (full), in port 3 of P13 | switch test, own mux phase script on T10 |
| Utilization | port 58%, top 52% | port 58.2%, top 52.0% at the fixed outline; routed, port 62.6%, top 53.5% | floorplan, P14, T10 |
| Coverage | 90% lines and branches | port 99.7% / 98.9% (P14); top 99.6% / 98.8% (T10) | sign-off coverage |

The run records are in `runs/`: the run table, the port sizing, the placement
of both levels, the port's scan, clock tree and routing, the top's clock tree
and routing, the top's power grid, and the closure runs. `runs/signoff.csv`
holds the figures of the recorded sign-off runs (the closure run P13 for the
port, T7 for the top).

Open items
----------

The sign-off command judges both levels; `signoff/pending` lists every check
that fails, with its figure and cause. The main ones:

- A clean `make signoff` on the current flow, with the timing ECO at both
  levels, has not been run. Sharing the machine, P14's port took 2 h 55 min
  from its shift repair to its views (route 77 min, ECO with reroute 90 min)
  and T10's top 2 h 10 min from its clock tree to its fill without the ECO,
  whose reroute takes about as long as the route.
- The top's setup in full (T10: -64.1 ps) runs through a 117 ps hold buffer
  that the global route's hold repair, at its 15 ps margin, put on a node
  that the critical path shares with a faster one; extracted, the hold there
  has 80 ps to spare. The ECO repairs it on extracted parasitics (+1.1 ps on
  T10's estimate); a smaller margin before routing is the next step if the
  routed result still misses.
- The top misses hold by 13.8 ps in low and 14.2 ps in shift at one and three
  synchronizer inputs (T10, no ECO), which the ECO's first two sessions
  repaired on T10's estimate.
- Five pins of the top see 0.335 ns of slew against 0.32 (T10), the worst at
  a first fabric stage input, though the design repair keeps a 10% margin.
- The clock mux phases after routing are 487 to 492 ps high against the
  500 ps floor in T10, which still carries P13's port with its NAND2x1 test
  mux output gate (24 ps of the loss at port 3); P14's port has a NAND2x2
  there and has not yet been measured under a top. The floor equals the
  `clk_dbg` half period, so any mismatch of rise and fall shows as a miss.
- The far ports' scan feeds arrive 42 and 96 ps after their shift target,
  their repeaters alone being that slow; the shift repair covers it with
  hold buffers. A shift target that follows the far ports was not tried.
- The ECO's detailed route does not converge on the finished wires, so it
  routes the whole block again from the guides (84 minutes for the port in
  P14) whenever a session changed a net.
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

Settled since the previous records: the shift mode's latency (1,040 ps in
T9, 595 ps in T10) and with it most of its hold buffers (2,280 in T9, 896 in
T10), the shift repair's damage to full-mode setup, the fabric stages'
placement (output setup at `fab_out` and setup in low are met), the scan
lock-up latch's clock slew, the top's insertion window and skew, and the
port's hold in shift (P14).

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
| `make signoff` | rebuilds both levels, then runs the sign-off command and the project's own scripts (over five hours on 15 cores, see the open items; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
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
