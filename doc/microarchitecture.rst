Rhodolite-TRC microarchitecture
===============================

This document fixes the modules, their instance names and the signals between
them. The external behaviour is in the interface specification. Every register
uses a synchronous reset from its domain's reset synchronizer (active high,
named ``reset`` inside a unit). One clock edge per domain: rising.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_clocks``
     - ``trc_top_clocks``
     - all
     - Top core clock mux (``trc_clock_mux``), test muxes at the roots of
       ``clk_fab``, ``clk_tp`` and ``clk_ring`` (``trc_clock_test_mux``), reset
       synchronizers (``trc_reset_sync``) for core, fabric, trace, ring, aon and
       power-on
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
     - Grants, header flits, egress stream
   * - ``u_framer``
     - ``trc_framer``
     - core
     - Trace frames with CRC-32, memory bursts with flush
   * - ``u_trace_fifo``
     - ``trc_trace_fifo``
     - core, ``clk_tp``
     - Two-clock FIFO of 128 x 64 with ``u_ram`` (``trc_sram_128x64``)
   * - ``u_mem_fifo``
     - ``trc_mem_fifo``
     - core, ``clk_fab``
     - Two-clock FIFO of 128 x 128 with ``u_ram_low`` and ``u_ram_high``
   * - ``u_trace_sink``
     - ``trc_trace_sink``
     - ``clk_tp``
     - ``tp_*`` handshake
   * - ``u_axi``
     - ``trc_axi_master``
     - ``clk_fab``
     - AXI4 write master, circular buffer
   * - ``u_fabric``
     - ``trc_fabric_pipe``
     - ``clk_fab``
     - Two register stages
   * - ``u_regs``
     - ``trc_top_regs``
     - ``clk_ring``, core, aon, fab
     - Top ring node (``trc_ring_node``) and registers
   * - ``u_rate_ctrl``
     - ``trc_rate_ctrl``
     - ``clk_aon``
     - Closes and opens the five clock muxes
   * - ``u_rate_seq``
     - ``trc_rate_seq``
     - core
     - Hold, freeze, quiet and ``link_rate_low``

Inside ``trc_port``: ``u_clock_mux`` (``trc_clock_mux``), ``u_reset_core`` and
``u_reset_ring`` (``trc_reset_sync``), ``u_receiver`` (``trc_link_receiver``),
``u_context`` (``trc_context_table``), ``u_slots`` (``trc_slot_allocator``),
``u_write_buffer`` (``trc_write_buffer``), ``u_queues``
(``trc_completion_queues``), ``u_discard`` (``trc_discard_queue``),
``u_credits`` (``trc_credit_return``), ``u_counters`` (``trc_source_counters``),
``u_regs`` (``trc_port_regs``), ``u_test_mux_ring`` (``trc_clock_test_mux``)
at the port's ``clk_ring`` root. A unit may be split further, one module a
file. The top also has a test mux at the ``clk_aon`` root of the rate
controller (``u_test_mux_aon`` in ``u_clocks``).

Wrappers
--------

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
     - Glitch-free mux with a latch-based gate on each input and a test mux
       after it
   * - ``trc_clock_test_mux``
     - ``clk``, ``scan_clk``, ``test_mode``, ``clk_out``
     - Static clock select for test

SRAM timing. A read presents ``address`` with ``enable`` 1 and ``write`` 0 in
cycle t; ``read_data`` is valid in cycle t + 1 only. Its value in a cycle after
an idle or write cycle is undefined. Reads and writes of one bank never share
a cycle.

``trc_port`` pins
-----------------

``trc_port`` has the parameter ``SOURCES`` (default set in its RTL). The top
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
     - From ``trc_rate_seq``: 1 keeps the link held; reset value 1
   * - ``drained``
     - out
     - 1
     - Receiver, write buffer, discard queue and credit pipeline are empty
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
     - Link entry of the head slot of a granted message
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
     - The offered count report is taken and its counts cleared

Every output of ``trc_port`` is a register, except ``link_credit`` and
``link_hold`` (registers too) and the scan outputs. Inputs from the top are
registers in the top, except ``pw_accept``, ``lw_accept`` and ``dd_accept``,
which the bank controller decodes from its own registers with at most two
gates.

Descriptor and link entry
~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is 23 bits: ``{sequence[5:0], source[5:0], length_minus_1[2:0],
head_slot[7:0]}`` from bit 22 down to 0.

A link entry is 32 bits: ``{next_slot[7:0], descriptor_valid, descriptor[22:0]}``
from bit 31 down to 0. ``next_slot`` is the next slot of the same message. In
the head slot of a queued message, ``descriptor`` is the next message of the
same queue chain, written when that message is appended.

Port and bank controller
~~~~~~~~~~~~~~~~~~~~~~~~

- The bank controller grants a bank to a read in every cycle of a walk and to
  the port's write otherwise. ``pw_accept`` and ``lw_accept`` are therefore 1
  in each cycle in which that bank has no read.
- Flit k of a message is written at its slot by one payload write. Its link
  write sets ``next_slot`` of slot k - 1 and leaves the rest 0, except that of
  the head slot, which is written once the second flit arrives.
- A message is appended to its class queue only after every payload and link
  write of its flits has been accepted.
- Each class queue is two chains used alternately for appends and pops, so
  that a pop never waits for the refill of the chain just popped. The head of
  each chain, and the tail's head slot and second slot, are in flops. An
  append to a non-empty chain writes the link entry of the tail's head slot as
  ``{tail_second_slot, 1, new_descriptor}``.
- ``cq_valid[c]`` is 1 when the chain whose turn it is has a head and the
  write buffer can absorb the flits that arrive during a whole 8-flit read
  plus the grant latency, counting the read cycles still owed to walks
  already granted or accepted: free entries at least (R + 8 + 4) / 2 rounded
  up, where R is the owed read cycles. The grant latency is at most 4 cycles.
- ``cq_valid[c]`` is also 0 while an append to the chain whose turn it is
  waits for its link write, so a head read never overtakes an append.
- An append waits one cycle when its chain is popped in the same cycle.
- After ``cq_pop``, ``cq_valid`` and ``cq_desc`` show the next head in the
  following cycle. The bank controller reads the head slot and returns its
  link entry on ``refill_*``; the port takes the chain's next head from it when
  the chain had more than one message at the pop.
- A discard walk frees ``dd_count`` + 1 slots starting at ``dd_head``. The port
  raises ``dd_valid`` only when every payload and link write of the abandoned
  message has been accepted, and when its write buffer can absorb the flits
  that arrive during the walk by the same sum as for ``cq_valid``, with the
  walk's length in place of 8.
- The interleaver grants one port at most every other cycle.
- ``cr_source``, ``cr_overflows`` and ``cr_losses`` hold steady while ``cr_valid``
  is 1; ``cr_pop`` subtracts the offered counts. A port raises ``cr_valid`` at
  most once every 16 cycles.
- ``drained`` stays 0 while restart credits remain to be sent.
- ``release_valid`` comes once for every slot of every read or discard walk.

Bank controller and interleaver
-------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``start_valid``, ``start_desc``, ``start_class``
     - interleaver
     - Read the message that ``cq_pop`` granted
   * - ``read_valid``, ``read_data``, ``read_last``
     - bank controller
     - A payload flit, registered at the bank
   * - ``read_stall``
     - interleaver
     - Pause the walk; no flit is lost
   * - ``idle``
     - bank controller
     - No walk in progress and no flit in its pipeline

The interleaver builds the header flit from the granted descriptor, emits
``egress_valid``, ``egress_data[127:0]``, ``egress_last`` towards the framer and
obeys ``egress_ready``. It takes ``freeze`` from ``trc_rate_seq`` and reports
``idle``.

Framer and FIFOs
----------------

``trc_framer`` takes the egress stream, ``sink_trace``, ``flush_idle[15:0]`` and
writes 64-bit words into ``u_trace_fifo`` or 128-bit flits into
``u_mem_fifo``. Each FIFO publishes its write pointer to the read side only
at a whole frame or burst (``commit``), so a core reset drops only the
uncommitted part. The write pointers are reset by the read side's reset,
synchronized into the core domain, and not by ``rst_core_n``. So is the
framer's count of payload flits still owed by the memory message whose
header is committed; after a core reset the framer first writes that many
filler flits.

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
     - ``u_rate_ctrl`` to ``u_rate_seq``
     - Level; a switch is in progress. Synchronized into the core. Raised
       only while ``quiet`` is seen low, so a second switch never starts on
       the quiet of the first
   * - ``quiet``
     - ``u_rate_seq`` to ``u_rate_ctrl``
     - Level; hold and freeze are in force and everything is drained
   * - ``rate_low``
     - ``u_rate_ctrl`` to ``u_rate_seq``
     - The selected clock is ``clk_aon``; changes at least two ``clk_aon``
       cycles before ``switch_request`` falls
   * - ``mux_dbg_enable``, ``mux_aon_enable``
     - ``u_rate_ctrl`` to five muxes
     - Enable of each input; after power-on ``aon`` only
   * - ``mux_dbg_active``, ``mux_aon_active``
     - five muxes to ``u_rate_ctrl``
     - Each input's gate is open
   * - ``hold_request``
     - ``u_rate_seq`` to ports
     - Reset value 1 at power-on; falls 16 cycles after the freeze ends.
       The switch state of ``u_rate_seq`` (its ``switch_request``
       synchronizer, its state and ``quiet``) is reset only at power-on, like
       the rate controller, so a core reset during a switch cannot restart
       the links while the clocks change. Each port keeps its own hold until
       its restart
   * - ``freeze``
     - ``u_rate_seq`` to interleaver
     - No new grant or count pop. Reset value 1; after a core reset it falls
       only once no switch is in progress
