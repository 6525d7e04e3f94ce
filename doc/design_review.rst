Rhodolite-TRC design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it: areas and pins against the floorplan, budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown by a failing case are listed. Rows R1 to R10 come
from the first review of the plan, rows S1 to S5 from a second review of the
contract documents, and rows T1 to T15 from a third pass over the plan and the
contract. Each row names the testbench run (its ``+test=`` name) or the run
record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One port, 32 sources sending 8-flit messages interleaved at full rate.
       Reserving slots at each start takes all 256 by cycle 62, and about 19
       of 32 messages are then dropped while the partner still holds credits.
     - serious
     - Admit on credit alone. A message holds at most 8 flits, so an open
       message holds at most 7 slots and up to 36 sources cannot deadlock.
       Above 36 the port abandons its oldest open message when no slot is free
       and no message is complete.
     - ``workload``, ``errors``. The rule above 36 sources cannot run in the
       testbench at the default of 32 and rests on the link protocol model.
   * - R2
     - Trace sink selected (0.31 flits a cycle) and 1-flit messages at 0.5 a
       cycle. Up to 249 completed messages wait, and a 32-entry queue in flops
       fills after about 93 cycles.
     - serious
     - Completion queues threaded through the link bank, with only heads and
       tails in flops.
     - ``trace`` (256 one-flit messages behind a stalled sink, drained in
       order)
   * - R3
     - One port, one source, 8-flit messages at full rate. The payload bank is
       busy every cycle, and a 4-entry write buffer with a grant latency of 2
       or more idles the bank about one cycle a message (471 against 500).
     - serious
     - 8-entry write buffer, a grant check on buffer space, and both bank
       budgets derived in the specification.
     - ``workload`` (``port_flits_per_kcycle``)
   * - R4
     - Interleaver waiting mid-message on a full trace FIFO when the rate
       changes. A one-time idle check passes, and the five muxes restart up to
       one new-clock cycle apart, so pops, releases and credits are missed or
       seen four times.
     - serious
     - Hold, a fixed wait for flight and partner latency, a freeze of grants
       and count pops, drain of releases and credits, credits counted during
       hold, and a rate controller on ``clk_aon`` that closes all five muxes
       before opening any.
     - ``rate_switch`` (20 switches each way, both sinks, an end flit at the
       hold edge, a count report pending)
   * - R5
     - Memory sink, one 1-flit message, then no traffic. Its two flits wait
       for a burst that never fills.
     - serious
     - Part-filled burst padded with filler flits after ``FLUSH_IDLE``.
     - ``review``
   * - R6
     - All 256 slots hold completed messages and ``rst_core_n`` pulses alone.
       The port then has 256 free slots and returns no credit. Also
       ``rst_fab_n`` alone with write pointer 36 and read pointer 32 makes
       eight bursts go out again.
     - serious
     - Credit restart after a core reset. Either reset of a two-clock FIFO
       clears both pointers, and the framer drops and counts the partial burst
       or frame.
     - ``reset_core``, ``reset_fab``, ``reset_tp``
   * - R7
     - A source sends 9 flits without ``end``. The slots of flits 1 to 8 are
       never read, and 32 such messages stop the link.
     - serious
     - Discard descriptor walked by the bank controller like a read, without
       sending.
     - ``errors``
   * - R8
     - The rate register keeps its value through every reset, so the
       four-state simulation shows X on every clock mux. Resetting it to FULL
       with the core instead selects a stopped ``clk_dbg`` in LOW.
     - serious
     - Rate register, rate controller and clock selection reset to
       ``clk_aon`` only while ``rst_core_n`` and ``rst_ring_n`` are low
       together.
     - four-state Icarus run, ``reset_core`` in LOW with ``clk_dbg`` stopped
   * - R9
     - The 500 ps floor equals the ``clk_dbg`` half period. Three buffer stages
       with 4 to 6 ps of rise and fall mismatch give a 487 ps low phase.
     - serious
     - Matched inverter pairs in the feed and output stage, each port's mux
       at its clock pins, and the shortest phase reported at SS and FF. Only
       zero distortion meets the floor, so the residue of the gate and
       combining stage (about 3 to 6 ps at SS) stays a listed miss.
     - ``rate_switch`` on RTL and netlist, clock phase report (run record)
   * - R10
     - With the trace sink, one port at full rate needs about 560 egress
       flits per 1,000 cycles against about 300, so the port figure depends
       on the sink.
     - minor
     - The port figure is measured with the memory sink, and the trace sink's
       limit is stated.
     - ``workload``, ``trace``
   * - S1
     - 32 sources each send 8 flits without ``end``. Under a ninth-flit limit
       the 256 slots fill and the port hangs.
     - serious
     - The eighth flit without ``end`` abandons the message and is dropped.
       Holds: 32 x 7 = 224 slots at most, and 36 x 7 = 252 still leaves 4.
     - ``errors``
   * - S2
     - A core reset empties the memory FIFO under a started AXI4 burst, and W
       loses its WLAST.
     - serious
     - Pointers committed per burst, committed data and write pointers kept
       through a core reset, AW only for a whole committed burst. Holds for
       the AXI4 side. The stream's framing in memory is T6.
     - ``reset_core``
   * - S3
     - A core reset during a rate switch sends credits while the muxes close.
     - serious
     - Hold 1 and credit 0 after a core reset until no switch is in progress,
       then the restart and 256 credits. Holds. Restart credits not yet sent
       when a switch starts must keep ``drained`` at 0 or be counted like
       other credits, so that none leaves while the muxes change.
     - ``reset_core``, ``rate_switch``
   * - S4
     - Two abandoned 7-slot messages walked during an 8-flit read overflow the
       write buffer by three flits.
     - serious
     - A discard walk starts only when the buffer can absorb its arrivals.
       Holds for one walk alone. Walks accepted back to back are T2.
     - ``errors``
   * - S5
     - 1-flit messages at the port rate need a pop every 2 cycles, and a
       queue chain cannot refill from the link bank in time.
     - serious
     - Two chains used alternately, heads in flops. Holds if the head slot is
       read in the cycle ``cq_pop`` arrives and the refill comes two cycles
       later. A pop and an append on one chain is T1.
     - ``workload`` (port figure with 1-flit messages)
   * - T1
     - A class chain holds one message M1. While another walk of the port is
       in progress, M3 completes and its append to that chain waits to write
       M1's head slot. ``cq_valid`` was registered before the write became
       pending, M1 is granted, and its walk reads the head slot before the
       append lands. The refill carries no descriptor and M3 is lost with its
       slots.
     - serious
     - When ``cq_pop`` meets an append write to the popped head slot that has
       not been accepted, the port takes the next head from that write's data
       and cancels the write.
     - ``review``
   * - T2
     - One port, 8-flit messages at the link rate, messages waiting. A grant
       passes with 2 flits waiting. Two cycles later the next head passes the
       same check, since the first walk has not started. The two walks read
       for 16 cycles in a row, 8 flits arrive, and 10 flits meet 8 entries.
     - serious
     - The check counts the read cycles still owed to walks granted or
       accepted: free entries at least (owed + 8 + 4) / 2. The interleaver
       grants a port at most every other cycle, and the grant latency is at
       most 4 cycles.
     - ``workload``, ``review``
   * - T3
     - A source's eighth flit without ``end`` arrives while the link write of
       its seventh flit still waits behind a walk. The discard walk starts at
       once, reads a stale ``next_slot`` at slot 6, frees a slot of another
       message and never frees slot 7.
     - serious
     - ``dd_valid`` rises only after every link and payload write of the
       abandoned message has been accepted, as for an append.
     - ``errors``
   * - T4
     - Link at full rate with credits, ``rst_core_n`` low for 2 cycles. The
       port leaves reset with no switch in progress and sends the restart at
       once. Flits launched before the partner saw hold still arrive and are
       admitted, so the partner ends with 256 credits while fewer slots are
       free.
     - serious
     - After a core reset the port drops every flit, without a credit or a
       count, until it has sent the restart, and it sends the restart no
       earlier than 16 core cycles after its reset ends.
     - ``reset_core`` (2-cycle pulse at full load)
   * - T5
     - Source 5 offers a report with one loss. In the cycle the interleaver
       takes it, a second loss is counted. The pop then clears the counter to
       zero and the second loss is never reported.
     - serious
     - ``cr_source``, ``cr_overflows`` and ``cr_losses`` hold steady while
       ``cr_valid`` is 1, and ``cr_pop`` subtracts the offered counts instead
       of clearing.
     - ``errors``
   * - T6
     - Memory sink. An 8-flit message has its header and 5 payload flits in
       committed bursts when ``rst_core_n`` falls. Its header claims 8 payload
       flits, the next message's header follows after 5, and every later
       message is misread. After ``rst_fab_n`` the rest of the message in
       progress is written from ``BUF_BASE`` without its header.
     - serious
     - Keep the framer's count of flits still owed by the memory message in
       progress with the write pointers. After a core reset write that many
       filler flits before any new message and count it in ``DROPPED``.
       After a sink reset drop the rest of the message in progress, so the
       stream from ``BUF_BASE`` starts with a header.
     - ``reset_core``, ``reset_fab``, ``reset_tp``
   * - T7
     - Memory sink, ``FLUSH_IDLE`` = 16, AXI4 stalled until the memory FIFO
       is full in the middle of a message. The idle count passes 16 while the
       framer waits, and a filler lands between two payload flits.
     - serious
     - The idle time counts only while no message is in progress and the
       framer is not held by a full FIFO. Filler flits go only between
       messages.
     - ``review``
   * - T8
     - Power-on with default registers and a link sending. ``SINK`` = 0 and
       ``BUF_BASE`` = 0, so bursts go to addresses 0 to 0xFFFF. The same
       follows ``rst_ring_n`` alone while the memory sink writes a buffer
       elsewhere.
     - serious
     - ``SINK`` resets to 1 (trace), and ``SINK``, ``BUF_BASE`` and
       ``BUF_SIZE`` keep their values through ``rst_ring_n`` alone, like
       ``RATE``.
     - ``reset_ring``
   * - T9
     - SHIFT mode. Chain 3 holds the rate controller, whose flops run on
       ``clk_aon``, and each port's chain 5 + 2p runs on ``clk_ring``. No test
       mux is listed at either root, so these chains do not shift on
       ``scan_clk``.
     - serious
     - A test mux at the ``clk_aon`` root of the rate controller and at the
       ``clk_ring`` root of each port, and a lock-up latch where chain 3
       passes from the ring flops to the rate controller.
     - scan shift simulation
   * - T10
     - ``rst_fab_n`` pulses alone after an AW handshake and two W beats. The
       master forgets the burst, and the slave waits for two beats that never
       come.
     - serious
     - ``rst_fab_n`` must also reset the fabric port that the AXI4 master
       drives. The integration notes require it.
     - ``reset_fab`` (the memory model resets with the master)
   * - T11
     - Sources in ports 0 and 1 send only start flits, each abandoning the
       last. Each port offers a count report every 2 cycles, the reports fill
       every egress cycle ahead of all messages, and ports 2 and 3 stop.
     - minor
     - A port offers a count report at most once every 16 core cycles.
       Counts saturate meanwhile.
     - ``errors``
   * - T12
     - After a rate switch, reads in the 16 cycles before hold falls count 16
       credits. They leave at two a cycle while reads free a slot a cycle, so
       a slot freed just after hold falls gets its credit 8 cycles later.
     - minor
     - The six-cycle bound applies once the credits counted during hold have
       been sent. No design change.
     - ``rate_switch``
   * - T13
     - The trace sink is stated as about 300 flits per 1,000 cycles after
       framing. A 9-flit frame takes 20 words, which gives 281, and 1-flit
       messages give 208.
     - minor
     - State 312.5 before framing and 312.5 x F / (F + 1) for frames of F
       flits.
     - ``trace``
   * - T14
     - The interface says that while hold is 1 credits are counted and sent
       after it falls. The rate switch still sends credits for 16 cycles after
       hold rises, and the credit restart sends 256 credits while hold is 1, so
       a testbench check written from the first rule fails on both.
     - minor
     - Credits are counted from 16 core cycles after hold rises for a rate
       switch, and the restart's 256 credits are sent while hold is 1. No
       design change.
     - ``rate_switch``, ``reset_core``
   * - T15
     - ``rst_core_n`` pulses while the five muxes are closed for a rate switch.
       The top's mux opens first and the top leaves reset two cycles later,
       with ``freeze`` at 0, while a port's mux is still closed and its
       registers still show a pre-reset ``cq_valid``. The interleaver grants a
       stale head, and its walk releases slots that the port then counts as
       free once more.
     - serious
     - ``freeze`` resets to 1 and, after a core reset, falls only once no
       switch is in progress, as ``hold_request`` does.
     - ``rate_switch`` (a core reset during a switch)
