Rhodolite-TRC microarchitecture
===============================

The modules, instance names and signals between units are fixed here. The
behaviour at the pins is given in the Rhodolite-TRC interface specification.
Every register uses a synchronous reset from its domain's reset synchronizer
(active high, named ``reset`` inside a unit). The flops of the reset
synchronizers and of the clock muxes are the only ones with an asynchronous
reset. One clock edge per domain: rising.

Hierarchy
---------

.. list-table:: ``trc_top``
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_clocks``
     - ``trc_top_clocks``
     - all
     - Top core clock mux ``u_clock_mux`` (``trc_clock_mux``). Test muxes
       ``u_test_mux_aon``, ``u_test_mux_fab``, ``u_test_mux_tp`` and
       ``u_test_mux_ring`` (``trc_clock_test_mux``) at the roots of
       ``clk_aon``, ``clk_fab``, ``clk_tp`` and ``clk_ring``. Reset
       synchronizers (``trc_reset_sync``), listed under Resets
   * - ``u_port0`` to ``u_port3``
     - ``trc_port``
     - port core, ring
     - Hardened partition, below
   * - ``u_bank0`` to ``u_bank3``
     - ``trc_bank_ctrl``
     - core
     - Bank controller with ``u_payload`` (``trc_sram_256x128``) and ``u_link``
       (``trc_sram_256x32``)
   * - ``u_interleaver``
     - ``trc_interleaver``
     - core
     - Grants, header flits, merge of the bank outputs, 5-entry skid buffer,
       egress register
   * - ``u_framer``
     - ``trc_framer``
     - core
     - Trace frames with ``u_crc`` (``trc_crc32``), memory bursts with flush
       and owed fillers
   * - ``u_trace_fifo``
     - ``trc_trace_fifo``
     - core, ``clk_tp``
     - Two-clock FIFO of 128 x 64 with ``u_pointers`` (``trc_fifo_pointers``)
       and ``u_ram`` (``trc_sram_128x64``)
   * - ``u_mem_fifo``
     - ``trc_mem_fifo``
     - core, ``clk_fab``
     - Two-clock FIFO of 128 x 128 with ``u_pointers``, ``u_ram_low`` and
       ``u_ram_high``
   * - ``u_trace_sink``
     - ``trc_trace_sink``
     - ``clk_tp``
     - ``tp_*`` handshake through ``u_buffer`` (``trc_read_buffer``)
   * - ``u_axi``
     - ``trc_axi_master``
     - ``clk_fab``
     - AXI4 write master and circular buffer, W data through ``u_buffer``
       (``trc_read_buffer``)
   * - ``u_fabric``
     - ``trc_fabric_pipe``
     - ``clk_fab``
     - Two register stages
   * - ``u_regs``
     - ``trc_top_regs``
     - ``clk_ring``, core, ``clk_aon``, ``clk_fab``
     - Ring node ``u_node`` (``trc_ring_node``), ``u_core_bridge`` and
       ``u_fab_bridge`` (``trc_reg_bridge``), synchronizers of ``RATE`` into
       ``clk_aon`` and of ``rate_low`` and ``switch_request`` into
       ``clk_ring`` for ``STATUS``
   * - ``u_rate_ctrl``
     - ``trc_rate_ctrl``
     - ``clk_aon``
     - Closes and opens the five clock muxes
   * - ``u_rate_seq``
     - ``trc_rate_seq``
     - core
     - Hold, freeze, quiet and ``link_rate_low``

.. list-table:: ``trc_port``
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_clock_mux``
     - ``trc_clock_mux``
     - Port core clock. Its power-on reset is ``rst_core_n`` or ``rst_ring_n``
       straight from the pins
   * - ``u_ring_test_mux``
     - ``trc_clock_test_mux``
     - Test mux at the port's ``clk_ring`` root
   * - ``u_reset_core``, ``u_reset_ring``
     - ``trc_reset_sync``
     - Core and ring resets
   * - ``u_receiver``
     - ``trc_link_receiver``
     - Pin registers and header check
   * - ``u_context``
     - ``trc_context_table``
     - Source entries and message rules. With ``SOURCES`` above 36 it also
       holds ``u_order`` (``trc_open_order``) for rule 7
   * - ``u_slots``
     - ``trc_slot_allocator``
     - Free bitmap, two-stage search, queue of 4 free slots, free count
   * - ``u_write_buffer``
     - ``trc_write_buffer``
     - 8 entries, payload and link write ports, queue appends
   * - ``u_queues``
     - ``trc_completion_queues``
     - Two chains a class, offers and the bank budget
   * - ``u_discard``
     - ``trc_discard_queue``
     - 64 discard descriptors, high mark at 48
   * - ``u_credits``
     - ``trc_credit_return``
     - Credits, restart and ``link_hold``
   * - ``u_counters``
     - ``trc_source_counters``
     - Per-source counts, count reports and status counts
   * - ``u_regs``
     - ``trc_port_regs``
     - Ring node ``u_node`` and ``u_core_bridge``

The discard queue holds 64 descriptors. Every descriptor holds at least one
slot, and a ready descriptor is walked ahead of any message offer. The walks
cannot keep up with the worst abandons. A source that sends start flits
without ``end`` at the full link rate pushes a one-slot descriptor every two
cycles, while a walk is taken at most every three cycles, and every link bank
read of a message walk delays the discard walks further. The only other bound
would be the 256 slots, so we hold the link on the queue's occupancy instead:

- ``u_discard`` registers ``high`` when it holds 48 descriptors or more. The
  flag is taken from the pointers alone, one cycle after the count, to keep
  ``dd_accept`` out of the compare.
- ``u_credits`` ORs ``high`` into the ``link_hold`` register next to
  ``hold_request`` and the restart states, and counts credits while it is 1,
  as under ``hold_request``. The rate switch and the restart are unchanged,
  because the queue is empty at their ends.
- A flit on the pins in cycle p pushes its descriptor in cycle p + 2 (pin
  register, then the judge stage of ``u_context``), and each flit pushes at
  most one descriptor (rules 2 and 5 of the Rhodolite-TRC interface
  specification, Message rules).

Worst occupancy. Take any cycle in which the queue holds more than 47
descriptors, and let c be the last cycle before it with at most 47. The count is 48 or more from c + 1, ``high`` is 1 from c + 2
and ``link_hold`` is 1 from c + 3 and stays 1 while the count stays at 48 or
more. The partner's flits then reach the pins until c + 19 at the latest. Every
push from cycle c on comes from a flit on the pins in cycles c - 2 to c + 19,
which is 22 cycles and at most 11 flits. With no walk at all the queue
therefore holds at most 47 + 11 = 58 descriptors, six below its depth. A hold
that was already 1 ends the flits earlier, and a hold that falls and rises
again starts a new window from a count of at most 47. An assertion at the push
checks that no descriptor arrives while 64 are held. The bound does not count
rule 7 abandons, which are built only above 36 sources.

Resets
~~~~~~

Power-on is ``rst_core_n`` and ``rst_ring_n`` low together. The top
synchronizes it into three domains.

.. list-table::
   :header-rows: 1

   * - Signal
     - Synchronizer
     - Clock
     - Resets
   * - ``core_reset``
     - ``u_reset_core``
     - core
     - bank controllers, interleaver, framer, write sides of the FIFOs except
       their pointers, core side of ``u_regs``
   * - ``fab_reset``
     - ``u_reset_fab``
     - ``clk_fab``
     - ``u_axi``, read side of ``u_mem_fifo``, ``clk_fab`` side of ``u_regs``
   * - ``tp_reset``
     - ``u_reset_tp``
     - ``clk_tp``
     - ``u_trace_sink``, read side of ``u_trace_fifo``
   * - ``ring_reset``
     - ``u_reset_ring``
     - ``clk_ring``
     - ring side of ``u_regs``, except ``RATE`` and the ``STATUS``
       synchronizers
   * - ``aon_reset``
     - ``u_reset_aon``
     - ``clk_aon``
     - ``u_rate_ctrl``, the ``RATE`` synchronizer, the flops of the top's
       clock mux
   * - ``power_on_reset``
     - ``u_reset_power_on``
     - ``clk_ring``
     - ``RATE``, the ``STATUS`` synchronizers
   * - ``core_power_on_reset``
     - ``u_reset_power_on_core``
     - core
     - switch state of ``u_rate_seq`` and ``link_rate_low``

The FIFO write pointers, and the framer's count of filler flits owed to a cut
memory message, are reset by ``sink_reset``, the read side's reset passed into
the core by ``trc_fifo_pointers``, and not by ``core_reset``.

Wrappers and shared modules
---------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``trc_sram_256x128``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[127:0]``,
       ``read_data[127:0]``
     - ``u_macro``: ``fakeram_256x128``
   * - ``trc_sram_256x32``
     - as above, 32 bits
     - ``u_macro``: ``fakeram7_256x32``
   * - ``trc_sram_128x64``
     - ``write_clk``, ``write_enable``, ``write_address[6:0]``,
       ``write_data[63:0]``, ``read_clk``, ``read_enable``, ``read_address[6:0]``,
       ``read_data[63:0]``
     - ``u_macro``: ``fakeregfile_128x64``, write mask all ones
   * - ``trc_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``ICGx1_ASAP7_75t_R``
   * - ``trc_sync``
     - ``clk``, ``reset``, ``d``, ``q``; parameter ``RESET_VALUE``
     - Two flip-flops, synchronous reset
   * - ``trc_reset_sync``
     - ``clk``, ``reset_in_n``, ``test_mode``, ``reset``
     - Two flip-flops with asynchronous assert; ``reset`` is active high and
       equals ``!reset_in_n`` while ``test_mode`` is 1
   * - ``trc_clock_mux``
     - ``clk_dbg``, ``clk_aon``, ``scan_clk``, ``test_mode``, ``power_on_n``,
       ``dbg_enable``, ``aon_enable``, ``clk_out``, ``dbg_active``,
       ``aon_active``
     - Matched inverter pairs on both inputs. On each side two synchronizer
       flops and a state flop (``*_active``), reset asynchronously by
       ``power_on_n`` (debug side closed, always-on side open), and a
       latch-based gate. Inverters and a NAND gate merge the two gated
       clocks, and a test mux follows
   * - ``trc_clock_test_mux``
     - ``clk``, ``scan_clk``, ``test_mode``, ``clk_out``
     - Static clock select for test, NAND-NAND
   * - ``trc_ring_node``
     - ``clk``, ``reset``, ``node_id[2:0]``, ``ring_in_valid``,
       ``ring_in[47:0]``, ``ring_out_valid``, ``ring_out[47:0]``,
       ``access_valid``, ``access_write``, ``access_address[7:0]``,
       ``access_write_data[31:0]``, ``access_done``, ``access_error``,
       ``access_read_data[31:0]``
     - Holds a request addressed to it until ``access_done``, or answers with
       ``error`` after 64 cycles
   * - ``trc_reg_bridge``
     - ``clk_ring``, ``ring_reset``, ``control_ring``, ``control_request``,
       ``control_write``, ``control_done``, ``status_request``,
       ``status_done``, ``status_ring``, ``clk_target``, ``target_reset``,
       ``control_target``, ``status_target``; parameters ``CONTROL_WIDTH``,
       ``CONTROL_RESET``, ``STATUS_WIDTH``
     - Control update with a synchronized stable flag, status read by a
       four-phase request and acknowledge
   * - ``trc_fifo_pointers``
     - ``write_clk``, ``write_reset``, ``write_valid``, ``write_offset[4:0]``,
       ``write_commit``, ``commit_size[4:0]``, ``write_address[6:0]``,
       ``write_space``, ``sink_reset``, ``write_rollback``, ``read_clk``,
       ``read_reset``, ``read_enable``, ``read_address[6:0]``,
       ``read_count[7:0]``; parameter ``RESERVE``
     - Commit, published and read pointers of a 128-entry two-clock FIFO,
       Gray synchronizers, and the clear handshake of a read-side reset
   * - ``trc_read_buffer``
     - ``clk``, ``reset``, ``request``, ``read_enable``, ``read_data``,
       ``out_valid``, ``out_data``, ``out_ready``; parameter ``WIDTH``
     - Output register and two-entry skid after a FIFO read port
   * - ``trc_crc32``
     - ``crc_in[31:0]``, ``data[63:0]``, ``crc_out[31:0]``
     - One CRC-32 step over a 64-bit word as parity trees
   * - ``trc_open_order``
     - ``clk``, ``reset``, ``update_valid``, ``update_source[5:0]``,
       ``update_append``, ``oldest_valid``, ``oldest_source[5:0]``,
       ``pending``; parameter ``SOURCES``
     - Sources with an open message, oldest first

SRAM timing. A read presents ``address`` with ``enable`` 1 and ``write`` 0 in
cycle t, and ``read_data`` is valid in cycle t + 1 only. Its value in a cycle
after an idle or write cycle is undefined. Reads and writes of one bank never
share a cycle.

Top-level unit ports
--------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``trc_top_clocks``
     - ``clk_dbg``, ``clk_aon``, ``clk_fab``, ``clk_tp``, ``clk_ring``,
       ``scan_clk``, ``test_mode``, ``rst_core_n``, ``rst_fab_n``,
       ``rst_tp_n``, ``rst_ring_n``, ``mux_dbg_enable``, ``mux_aon_enable``,
       ``mux_dbg_active``, ``mux_aon_active``, ``clk_core``,
       ``clk_aon_root``, ``clk_fab_root``, ``clk_tp_root``,
       ``clk_ring_root``, ``core_reset``, ``fab_reset``, ``tp_reset``,
       ``ring_reset``, ``aon_reset``, ``power_on_reset``,
       ``core_power_on_reset``
   * - ``trc_rate_ctrl``
     - ``clk``, ``reset``, ``rate_target``, ``quiet``,
       ``mux_dbg_active[4:0]``, ``mux_aon_active[4:0]``, ``switch_request``,
       ``rate_low``, ``mux_dbg_enable``, ``mux_aon_enable``
   * - ``trc_rate_seq``
     - ``clk``, ``power_on_reset``, ``core_reset``, ``switch_request``,
       ``rate_low``, ``interleaver_idle``, ``bank_idle[3:0]``,
       ``port_drained[3:0]``, ``hold_request``, ``freeze``, ``quiet``,
       ``link_rate_low``
   * - ``trc_bank_ctrl``
     - ``clk``, ``reset``, the port's ``pw_*``, ``lw_*``, ``dd_*``,
       ``release_*`` and ``refill_*`` signals, ``start_valid``,
       ``start_desc[22:0]``, ``start_class[1:0]``, ``read_stall``,
       ``read_valid``, ``read_data[127:0]``, ``read_last``, ``idle``
   * - ``trc_interleaver``
     - ``clk``, ``reset``, ``scan_en``, ``freeze``, ``idle``,
       ``cq_valid[15:0]``, ``cq_desc[367:0]``, ``cq_pop[3:0]``,
       ``cq_pop_class[7:0]``, ``cr_valid[3:0]``, ``cr_source[23:0]``,
       ``cr_overflows[31:0]``, ``cr_losses[31:0]``, ``cr_pop[3:0]``,
       ``start_valid[3:0]``, ``start_desc[91:0]``, ``start_class[7:0]``,
       ``read_valid[3:0]``, ``read_data[511:0]``, ``read_last[3:0]``,
       ``read_stall``, ``bank_idle[3:0]``, ``egress_valid``,
       ``egress_data[127:0]``, ``egress_last``, ``egress_ready``
   * - ``trc_framer``
     - ``clk``, ``reset``, ``sink_trace``, ``flush_idle[15:0]``,
       ``dropped[15:0]``, ``egress_valid``, ``egress_data[127:0]``,
       ``egress_last``, ``egress_ready``, and the write side of each FIFO
       (below) with the prefix ``mem_`` or ``trace_``
   * - ``trc_trace_fifo``, ``trc_mem_fifo``
     - ``write_clk``, ``write_reset``, ``write_valid``, ``write_offset``,
       ``write_data``, ``write_commit``, ``commit_size[4:0]`` (trace only),
       ``write_space``, ``sink_reset``, ``write_rollback``, ``read_clk``,
       ``read_reset``, ``read_enable``, ``read_data``, ``read_count[7:0]``
   * - ``trc_axi_master``
     - ``clk``, ``reset``, ``restoring``, ``fifo_clear``,
       ``buffer_base[31:6]``, ``buffer_size[31:6]``,
       ``buffer_offset[31:6]``, ``mem_errors[15:0]``, ``read_count[7:0]``,
       ``read_enable``, ``read_data[127:0]``, and the ``axi_*`` pins
   * - ``trc_trace_sink``
     - ``clk``, ``reset``, ``read_count[7:0]``, ``read_enable``,
       ``read_data[63:0]``, ``tp_data[63:0]``, ``tp_valid``, ``tp_ready``
   * - ``trc_top_regs``
     - ``clk_ring``, ``ring_reset``, ``power_on_reset``, ``clk_core``,
       ``core_reset``, ``clk_aon``, ``aon_reset``, ``clk_fab``,
       ``fab_reset``, ``ring_in_valid``, ``ring_in[47:0]``,
       ``ring_out_valid``, ``ring_out[47:0]``, ``rate_target``, ``rate_low``,
       ``switch_request``, ``sink_trace``, ``flush_idle[15:0]``,
       ``dropped[31:0]``, ``buf_base[25:0]``, ``buf_size[25:0]``,
       ``buf_offset[31:0]``, ``mem_errors[31:0]``, ``restoring``
   * - ``trc_port_regs``
     - ``clk_ring``, ``ring_reset``, ``clk_core``, ``core_reset``,
       ``port_id[1:0]``, ``ring_in_valid``, ``ring_in[47:0]``,
       ``ring_out_valid``, ``ring_out[47:0]``, ``report_enable``,
       ``header_errors[15:0]``, ``free_slots[8:0]``, ``overflows[15:0]``,
       ``losses[15:0]``

``trc_port`` pins
-----------------

``trc_port`` has the parameter ``SOURCES``, whose RTL default is 16. The top
instantiates it with no parameter override. ``port_id`` gives its number.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``clk_dbg``, ``clk_aon``, ``clk_ring``, ``scan_clk``
     - in
     - 1
     - Clocks
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1
     - Resets from the top pins
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Chain 0 core, chain 1 ring
   * - ``port_id``
     - in
     - 2
     - Port number, tied at the top
   * - ``mux_dbg_enable``, ``mux_aon_enable``
     - in
     - 1
     - From ``trc_rate_ctrl`` (``clk_aon``)
   * - ``mux_dbg_active``, ``mux_aon_active``
     - out
     - 1
     - To ``trc_rate_ctrl``, synchronized there
   * - ``link_valid``, ``link_header``, ``link_payload``
     - in
     - 1, 16, 128
     - Link N
   * - ``link_credit``, ``link_hold``
     - out
     - 2, 1
     - Link N
   * - ``ring_in_valid``, ``ring_in``, ``ring_out_valid``, ``ring_out``
     - in, in, out, out
     - 1, 48, 1, 48
     - Ring
   * - ``hold_request``
     - in
     - 1
     - From ``trc_rate_seq``: 1 keeps the link held and credits counted
   * - ``drained``
     - out
     - 1
     - Receiver, context pipeline, write buffer, discard queue and credit
       pipeline are empty, and no credit waits to be sent while hold is not
       requested. 0 in reset
   * - ``pw_valid``, ``pw_slot``, ``pw_data``
     - out
     - 1, 8, 128
     - Payload write request
   * - ``pw_accept``
     - in
     - 1
     - The payload write presented this cycle is done this cycle
   * - ``lw_valid``, ``lw_slot``, ``lw_data``
     - out
     - 1, 8, 32
     - Link write request
   * - ``lw_accept``
     - in
     - 1
     - The link write presented this cycle is done this cycle
   * - ``dd_valid``, ``dd_head``, ``dd_count``
     - out
     - 1, 8, 3
     - Discard descriptor: head slot and slots held minus 1
   * - ``dd_accept``
     - in
     - 1
     - The bank controller takes the descriptor this cycle
   * - ``release_valid``, ``release_slot``
     - in
     - 1, 8
     - A slot freed by a read or a discard walk
   * - ``refill_valid``, ``refill_class``, ``refill_entry``
     - in
     - 1, 2, 32
     - Closing entry (the link entry of the last slot but one, or of the only
       slot) of a popped message. ``refill_entry`` is the link bank's output
       and is valid only while ``refill_valid`` is 1
   * - ``cq_valid``, ``cq_desc``
     - out
     - 4, 4 x 23
     - Head of each class queue, class c at ``cq_desc[23c +: 23]``
   * - ``cq_pop``, ``cq_pop_class``
     - in
     - 1, 2
     - The head of that class is granted
   * - ``cr_valid``, ``cr_source``, ``cr_overflows``, ``cr_losses``
     - out
     - 1, 6, 8, 8
     - Count report offered
   * - ``cr_pop``
     - in
     - 1
     - The offered count report is taken

Every output of ``trc_port`` is a register, except ``scan_out``, which is tied
to 0 until the chains are stitched. Inputs from the top are registers in the
top, with two exceptions. The bank controller decodes ``pw_accept``,
``lw_accept`` and ``dd_accept`` from its own registers with at most two
gates, and ``refill_entry`` comes straight from the link bank's output.

Descriptor and link entry
~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is 23 bits: ``{sequence[5:0], source[5:0], length_minus_1[2:0],
head_slot[7:0]}`` from bit 22 down to 0.

A link entry is 32 bits: ``{next_slot[7:0], descriptor_valid, descriptor[22:0]}``
from bit 31 down to 0. ``next_slot`` is the next slot of the same message. The
entry that closes a message is that of its last slot but one (its only slot
for a one-flit message): its ``next_slot`` is the last slot, and its
``descriptor`` is the next message of the same queue chain, written when that
message is appended. A message whose closing entry has no successor yet has
it written as ``{last_slot, 0, 0}`` before it is offered.

Port and bank controller
~~~~~~~~~~~~~~~~~~~~~~~~

- The bank controller gives both banks to a read in every cycle of a message
  walk. A discard walk takes only the link bank, and a message walk goes
  first. The port's writes take the remaining cycles, so ``pw_accept`` is 1 in
  each cycle in which the payload bank is not read, ``lw_accept`` in each
  cycle in which the link bank is not read, and ``dd_accept`` while no
  discard walk runs.
- Flit k of a message is written at its slot by one payload write. Its link
  write sets ``next_slot`` of slot k - 1 and leaves the rest 0, except the
  closing entry. That entry is written at most twice: alone before the offer
  when the message is the only one in its chain, and again, with the same slot
  link and now the descriptor, by the next append. Every flit therefore costs
  at most one link write, and a message at most one more.
- A message is appended to its class queue only after every payload and link
  write of its flits has been accepted.
- Each class queue is two chains used alternately for appends and pops, so
  that a pop never waits for the refill of the chain just popped. The head of
  each chain, and the tail's closing slot and last slot, are in flops. An
  append to a non-empty chain writes the tail's closing entry as
  ``{tail_last_slot, 1, new_descriptor}``. Closing writes take the link port
  only when no link part of the buffer waits.
- An append waits one cycle whenever the port is popped, so that it sees its
  chain as the pop leaves it (case P3 of the Rhodolite-TRC protocol models).
- ``cq_valid[c]`` is 1 when the chain whose turn it is has a head whose
  closing entry is written and not waiting at the link port (case P2, tracked
  by chain and depth), no discard descriptor is ready, and the bank budget
  allows the walk. The budget keeps one running total of twice the buffered
  flits plus the read cycles owed to walks granted or accepted and not yet
  released; a pop or an accepted discard is added one cycle late, and no
  offer is made in that cycle. A walk of n slots is offered while the total
  plus n is at most 12. The derivation is in the Rhodolite-TRC
  specification, Write buffer and grant condition.
- Next states are formed from registers for every outcome of the late inputs
  (``cq_pop``, ``cq_pop_class``, ``dd_accept``, the accepts, ``refill_*``,
  ``release_*``), which only select in the last gates.
- The interleaver pops from the ``cq_valid`` of the cycle before, so a pop can
  meet an append write to the popped head slot that became pending since.
  The port then takes the next head from that write's data, drops the write
  and ignores the pop's refill.
- After ``cq_pop`` the turn passes to the class's other chain, whose head
  ``cq_valid`` and ``cq_desc`` show in the following cycle. The popped chain
  takes its next head from ``refill_entry``, the closing entry's read, which
  is valid only in the cycle ``refill_valid`` is 1, and shows no head until
  then. A chain that held one message ignores the refill.
- A discard walk frees ``dd_count`` + 1 slots starting at ``dd_head``. The port
  raises ``dd_valid`` only after every write buffer entry ahead of the
  descriptor has retired (case P1) and when the bank budget allows the walk's
  length. After a taken descriptor the next is offered one cycle later. A payload write to a slot that is freed and taken again
  stays ahead of the new owner's write in the buffer.
- The interleaver grants one port at most every other cycle, and it masks a
  port's count report in the cycle after its ``cr_pop``.
- A port raises ``cr_valid`` at most once every 16 cycles.
- ``cr_source``, ``cr_overflows`` and ``cr_losses`` hold steady while
  ``cr_valid`` is 1. The port moves the counts out of the source's counters
  when it offers the report, and lowers ``cr_valid`` in the cycle after
  ``cr_pop``. The interleaver reads the fields in the cycle of ``cr_pop``, so
  a port never withdraws or changes an offer. ``CONTROL`` bit 0 stops only new
  offers.
- ``drained`` is 0 while restart credits remain to be sent, except while
  ``hold_request`` is 1, when they are counted like any other credit and none
  leaves.
- ``release_valid`` comes once for every slot of every read or discard walk.

Grant and read timing
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - G - 1
     - The port registers ``cq_valid`` and ``cq_desc`` from its state
   * - G
     - The interleaver grants
   * - G + 1
     - ``cq_pop``, ``cq_pop_class`` or ``cr_pop``, and ``start_valid``,
       ``start_desc``, ``start_class``, from interleaver registers. The header
       is built from ``start_desc`` or the port's ``cr_*`` fields
   * - G + 2
     - The bank controller reads the head slot in both banks
   * - G + 3
     - The ``release_*`` of the head slot reach the port, and so do the
       ``refill_*`` of a message of one or two payload flits
   * - G + 4
     - ``read_valid`` with the first payload flit, from the bank register
   * - G + 5
     - Header flit on ``egress_*``
   * - G + 6
     - First payload flit on ``egress_*``

For a message of L payload flits with L of 2 or more, ``refill_*`` reach the
port in G + L + 1, one cycle after the read of its closing entry. After a
message of L payload flits the next grant comes in G + L + 1 at the
earliest, and after a count report in G + 1. The grant latency, from the
state that ``cq_valid`` reflects to the first read, is 3 cycles and must not
exceed 4. A ``read_stall`` raised in a cycle pauses all four walks from the
next cycle on, and no flit is lost.

Bank controller and interleaver
-------------------------------

The top joins the four ports, banks and the interleaver with flat vectors, in
which port p of a bus of width w is at ``[p * w +: w]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Description
   * - ``start_valid``
     - 4
     - interleaver
     - Read the message that ``cq_pop`` granted
   * - ``start_desc``, ``start_class``
     - 4 x 23, 4 x 2
     - interleaver
     - Descriptor and class. Every port's field loads on each message grant,
       and only the granted port sees ``start_valid``
   * - ``cq_pop_class``
     - 4 x 2
     - interleaver
     - The same class to every port
   * - ``read_valid``, ``read_data``, ``read_last``
     - 4, 4 x 128, 4
     - bank controllers
     - A payload flit, registered at the bank
   * - ``read_stall``
     - 1
     - interleaver
     - Pause all four walks from the next cycle
   * - ``bank_idle``
     - 4
     - bank controllers
     - No walk in progress and no flit, release or refill in the pipeline

The interleaver also takes ``cq_valid``, ``cq_desc``, ``cr_*`` of the four
ports, ``freeze`` from ``trc_rate_seq`` and ``scan_en`` for its clock gates.
It builds the header flit from the granted descriptor, emits
``egress_valid``, ``egress_data[127:0]`` and ``egress_last`` towards the
framer, and obeys ``egress_ready``, which is a framer register. Its ``idle``
includes ``bank_idle``.

Framer and FIFOs
----------------

``trc_framer`` takes the egress stream, ``sink_trace`` and
``flush_idle[15:0]`` into a two-entry input buffer and writes 64-bit words
into ``u_trace_fifo`` or 128-bit flits into ``u_mem_fifo``. It returns
``dropped[15:0]``.

.. list-table:: Write side of each FIFO
   :header-rows: 1

   * - Signal
     - Memory
     - Trace
     - Description
   * - ``*_write_valid``, ``*_write_data``
     - 1, 128
     - 1, 64
     - One flit or word
   * - ``*_write_offset``
     - 2
     - 5
     - Position from the start of the open burst or frame
   * - ``*_write_commit``
     - 1
     - 1
     - Last write of the burst or frame, which publishes it
   * - ``trace_commit_size``
     - fixed at 4 flits
     - 5
     - Words in the frame
   * - ``*_write_space``
     - 1
     - 1
     - At least ``RESERVE`` entries free: 8 flits (two bursts) or 40 words
       (two frames of up to 20). It lags a commit by two cycles
   * - ``*_sink_reset``
     - 1
     - 1
     - The read side's reset, passed into the core
   * - ``*_write_rollback``
     - 1
     - 1
     - A core reset dropped a part that was not committed

- The framer opens a burst or frame only while its FIFO has space. A trace
  message is tied to its sink by its first word. Each FIFO publishes its
  write pointer to the read side one step a cycle after a commit, so its Gray
  code changes in one bit at a time, and a core reset drops only the part
  not yet committed.
- After a read-side reset the read side stays clearing for at least 32 of its
  cycles and until the core has acknowledged the clear, so it resumes about
  35 cycles after the release.
- The framer keeps the number of payload flits still owed by the memory
  message being written, and a copy as of the last committed burst. After a
  core reset it restores the copy and first writes that many filler flits
  (``128'd2``). After a sink reset it drops the rest of the message in
  progress for that sink.
- ``dropped`` counts partial bursts and frames dropped by a sink reset, and
  once a cut memory message and once a rolled-back frame after a core reset.
- On the read side ``trc_read_buffer`` issues reads from registered state
  only, so ``axi_wready`` and ``tp_ready`` reach only its output registers.
  ``u_axi`` presents AW for every whole burst that it has not yet announced,
  and reads the W data of a burst only after its AW is presented.

Rate switch signals
-------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Description
   * - ``rate_target``
     - ``u_regs`` to ``u_rate_ctrl``
     - ``RATE`` bit 0, synchronized into ``clk_aon``
   * - ``switch_request``
     - ``u_rate_ctrl`` to ``u_rate_seq`` and ``u_regs``
     - Level; a switch is in progress. Raised only while ``quiet`` is seen
       low (case L3). Synchronized into the core and into ``clk_ring``
   * - ``quiet``
     - ``u_rate_seq`` to ``u_rate_ctrl``
     - Level; hold and freeze are in force, and every port has been drained
       and every bank controller and the interleaver idle for 8 cycles
   * - ``rate_low``
     - ``u_rate_ctrl`` to ``u_rate_seq`` and ``u_regs``
     - The selected clock is ``clk_aon``. Changes 3 ``clk_aon`` cycles before
       ``switch_request`` falls. Reset value 1
   * - ``mux_dbg_enable``, ``mux_aon_enable``
     - ``u_rate_ctrl`` to five muxes
     - Enable of each input; after power-on ``aon`` only
   * - ``mux_dbg_active``, ``mux_aon_active``
     - five muxes to ``u_rate_ctrl``
     - Each input's gate is open. Five bits each, top first, then ports 0
       to 3
   * - ``hold_request``
     - ``u_rate_seq`` to ports
     - Reset value 1. Rises when the sequencer sees ``switch_request`` and
       falls 16 cycles after the freeze ends. A core reset raises it, and
       outside a switch starts the 16 cycles again from the end of the reset
   * - ``freeze``
     - ``u_rate_seq`` to interleaver
     - No new grant or count pop. Rises 18 cycles after ``hold_request``.
       Reset value 1. After a core reset it falls only once no switch is in
       progress
   * - ``link_rate_low``
     - ``u_rate_seq`` to the pin
     - Takes ``rate_low`` when the freeze ends. Reset to 1 at power-on only

The switch state of ``u_rate_seq`` (its synchronizers of ``switch_request``
and ``rate_low``, its state and ``quiet``) is reset only at power-on, like the
rate controller, so a core reset during a switch cannot restart the links
while the clocks change (case L4). A core held in reset counts as drained.
Each port keeps its own hold after a core reset until its restart.
