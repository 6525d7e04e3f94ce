Port sizing from the first synthesis
====================================

The plan sets ``SOURCES`` after the first synthesis so that ``trc_port`` comes
nearest 20,000 cells. We synthesized the port with the project's synthesis
stage (``flow/synth.tcl``, ASAP7 at SS, LVT, RVT and SLVT, scan-ready flops)
at three settings of the parameter, on the RTL of commit ``bc786b4``.

.. list-table::
   :header-rows: 1

   * - ``SOURCES``
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT share
   * - 32 (planned)
     - 24,245
     - 5,890
     - 3,509.6
     - 9.0%
   * - 24
     - 22,972
     - 5,450
     - 3,284.0
     - 9.6%
   * - 16
     - 21,902
     - 5,010
     - 3,072.0
     - 9.2%

Each source costs about 134 cells and 55 flops (context entry, two 8-bit
counters and their share of the selection logic). The rest of the port is
fixed: the 256-bit free bitmap with its search, the 8-entry write buffer of
128-bit payloads, the four two-chain completion queues, the 64-entry discard
queue and the ring node. The smallest accepted setting, 16, comes nearest
20,000, so the RTL default is 16. At 16 sources an open message holds at most
7 slots, so 112 slots at most are held open and rule 7 of the message rules
never fires; it is generated only above 36 sources.

What this leaves open:

- 21,902 cells is 9.5% above the estimate. The remaining size is mostly the
  fixed part above, which the function needs at the specified slot count.
- The counts are after synthesis. Placement, repair, scan and the clock tree
  add cells; the placed counts are in the run table.
