Placement of both levels
========================

The first full-size runs took ``trc_port`` and then ``trc_top`` through
synthesis, floorplan, power grid, global and detailed placement with
``make port-place top-place`` on 8 threads, at ``SOURCES`` = 32, on the RTL of
commit ``bc786b4`` (the top with later edits to the rate sequencer). The port
is placed once and its abstract (LEF and one timing model per mode and
corner) is placed four times at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS (ps)
     - Failing endpoints
     - Hold WNS (ps)
   * - ``trc_port``
     - full
     - -405.0
     - 792
     - -5.3
   * - ``trc_port``
     - low
     - +289.5
     - 0
     - -5.3
   * - ``trc_port``
     - shift
     - +289.5
     - 0
     - -5.3
   * - ``trc_top``
     - full
     - -221.2
     - 75
     - -20.8
   * - ``trc_top``
     - low
     - -182.3
     - 55
     - -20.8
   * - ``trc_top``
     - shift
     - +643.7
     - 0
     - -232.3

Hold is read before any clock tree or hold repair. The top's shift hold comes
from the port timing model, which was written before the port has a tree and
carries its unbuffered clock net; it says nothing yet.

The port's report, ``build/trc_port/reports/4_place.full.timing``::

    slack  depth  start unit     end unit       start -> end
   -405.0   21  top            u_queues       cq_pop_class[0] -> u_queues.cq_valid[2]$_SDFF_PP0_/D
   -401.8   21  top            u_discard      dd_accept -> u_discard.dd_valid$_SDFF_PP0_/D
   -396.8   21  top            u_queues       dd_accept -> u_queues.cq_valid[0]$_SDFF_PP0_/D
  failing setup endpoints by unit (start -> end: count, worst ps):
    top -> u_queues                             517    -405.0
    top -> u_discard                            204    -401.8
    top -> u_write_buffer                        60    -303.3

The top's report, ``build/trc_top/reports/4_place.full.timing``::

   -271.1   31  u_framer       u_framer       u_framer.trace_state[0]$_SDFFE_PP0P_/QN -> u_framer.trace_crc[21]$_DFFE_PP_/D
  failing setup endpoints by unit (start -> end: count, worst ps):
    u_framer -> u_framer                         48    -271.1
    u_interleaver -> u_port2                      3    -157.5
    u_bank3 -> u_port2                            2    -154.0

Diagnosis
---------

- Port: every failing path starts at an input from the top (``cq_pop``,
  ``cq_pop_class``, ``dd_accept``) and runs through about 21 gate levels of the
  write-buffer budget and the chain update before it reaches a register. The
  input arrives 400 to 450 ps into the period, so no placement can close it.
  Even with the top given only 20% of the period the paths miss by about
  200 ps. The cure is in the RTL: compute the next state for both outcomes
  from registers and let the late inputs only select.
- Top: the CRC-32 step of the framer sits behind the frame state decode and
  the input mux, 31 to 33 levels in one cycle. The paths into the ports are
  the port's input setup seen through its timing model, the same cause as
  above. Synthesis merged the four bank controllers' equal ``run_q`` registers
  into one that drives every port's ``lw_accept``.
- clk_fab: the buffer offset adder of the AXI4 master (21 levels) misses the
  909 ps period by 182 ps in LOW and FULL.

Fix that followed
-----------------

The queue and discard next-state logic of the port is being restructured so
that late inputs only select, the framer's CRC input is registered ahead of
the XOR tree, and the AXI4 master's offset adder is to be split. The targets
are not relaxed and no exception covers these paths.

Second run, at 16 sources
-------------------------

With ``SOURCES`` = 16 (runs/port_sizing.rst) the port's outline shrank to a
die of 79.800 by 70.512 um at 58.0% and the top's to 368.184 by 178.752 um at
51.9%. The framer's CRC was pipelined (commit ``8e178c5``) before the top was
placed again.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS (ps)
     - Failing endpoints
   * - ``trc_port``
     - full
     - -445.8
     - 791
   * - ``trc_port``
     - low, shift
     - +291.0
     - 0
   * - ``trc_top``
     - full
     - -184.6
     - 114
   * - ``trc_top``
     - low
     - -81.6
     - 90
   * - ``trc_top``
     - shift
     - +630.5
     - 0

The framer no longer appears. The top's worst paths are now the ports' inputs
seen through their timing model, the same cause as the port's own misses::

   -184.6    5  u_bank3        u_port0        u_bank3.run_q$_SDFF_PP1_/QN -> u_port0/lw_accept
   -129.3    3  u_interleaver  u_port2        u_interleaver.grant_class_q[0]$_SDFFE_PP0P_/QN -> u_port2/cq_pop_class[0]

Synthesis merged the four bank controllers' equal ``run_q`` registers into
one in ``u_bank3``, which then drives all four ports' accept pins across the
die. In LOW the clk_fab paths of the AXI4 master remained (-82 ps, the
20-level burst address add; -75 ps, the write response count); both were
registered in commit ``6831007``.

Third run, queue logic precomputed
----------------------------------

The port's queue, discard and write-buffer next states were rewritten so
that the late inputs from the top only select between values computed from
registers (commit ``dbc682d``), and the AXI4 master's burst address was split
into two halves over two cycles (commit ``7a24d5f``). The port grew to 22,749
cells (3,137.2 um2), a die of 80.568 by 71.280 um at 57.9%; the top's die is
371.256 by 179.856 um at 51.9%.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS (ps)
     - Failing endpoints
     - Share of the period
   * - ``trc_port``
     - full
     - +11.2
     - 0
     - +1.1%
   * - ``trc_port``
     - low, shift
     - +293.8
     - 0
     - +7.3%, +2.9%
   * - ``trc_top``
     - full, low
     - -5.1
     - 13
     - -0.5% (-0.6% of clk_fab)
   * - ``trc_top``
     - shift
     - +658.6
     - 0
     - +6.6%

The port's worst path is now 11 levels from ``cq_pop`` into a chain head. The
top's only misses are ``axi_wready`` into the AXI4 master's skid buffer, 9
levels against the 400 ps input budget at clk_fab, 5 ps short; timing repair
after the clock tree is expected to take them. Both levels are therefore
within 5% of every period after placement. Hold is still read before any
tree or repair.

Not run
-------

No clock tree, global or detailed routing, scan stitching, IR analysis or
sign-off timing was run on these databases.
