Rhodolite-TRC design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it: areas and pins against the floorplan, budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown by a failing case are listed. Rows R1 to R10 come
from the first review of the plan, rows S1 to S5 from a second review of the
contract documents, rows T1 to T15 from a third pass over the plan and the
contract, rows L1 to L4 and P1 to P3 from the Rhodolite-TRC protocol
models, and rows G1 and G2 from a review of the top level's resets and
register bridges. The fix column says where each fault was settled: in the
specification, in the RTL, or still open with its reason. Each row names the
testbench run (its ``+test=`` name) or the run record that covers it.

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
     - Fixed in the specification and the RTL. Admit on credit alone. A
       message holds at most 8 flits, so an open message holds at most 7 slots
       and up to 36 sources cannot deadlock. Above 36 the port abandons its
       oldest open message when every slot belongs to an open message (L2).
     - ``workload``, ``review``, ``errors``. Rule 7 is not built at the
       default of 16 sources and rests on the link protocol model.
   * - R2
     - Trace sink selected (0.31 flits a cycle) and 1-flit messages at 0.5 a
       cycle. Up to 249 completed messages wait, and a 32-entry queue in flops
       fills after about 93 cycles.
     - serious
     - Fixed in the specification and the RTL. Completion queues threaded
       through the link bank, with only heads and tails in flops.
     - ``trace`` and ``review`` (256 one-flit messages behind a stalled sink,
       drained in order)
   * - R3
     - One port, one source, 8-flit messages at full rate. The payload bank is
       busy every cycle, and a 4-entry write buffer with a grant latency of 2
       or more idles the bank about one cycle a message (471 against 500).
     - serious
     - Fixed in the specification and the RTL. 8-entry write buffer, a grant
       check on buffer space, and both bank budgets derived in the
       specification.
     - ``workload`` (``port_flits_per_kcycle``)
   * - R4
     - Interleaver waiting mid-message on a full trace FIFO when the rate
       changes. A one-time idle check passes, and the five muxes restart up to
       one new-clock cycle apart, so pops, releases and credits are missed or
       seen four times.
     - serious
     - Fixed in the specification and the RTL. Hold, a fixed wait for flight
       and partner latency, a freeze of grants and count pops, drain of
       releases and credits, credits counted during hold, and a rate
       controller on ``clk_aon`` that closes all five muxes before opening
       any.
     - ``rate_switch`` (20 switches, both sinks, end flits and count reports
       at the hold edge)
   * - R5
     - Memory sink, one 1-flit message, then no traffic. Its two flits wait
       for a burst that never fills.
     - serious
     - Fixed in the specification and the RTL. Part-filled burst padded with
       filler flits after ``FLUSH_IDLE``.
     - ``review``
   * - R6
     - All 256 slots hold completed messages and ``rst_core_n`` pulses alone.
       The port then has 256 free slots and returns no credit. Also
       ``rst_fab_n`` alone with write pointer 36 and read pointer 32 makes
       eight bursts go out again.
     - serious
     - Fixed in the specification and the RTL. Credit restart after a core
       reset. Either reset of a two-clock FIFO clears both pointers, and the
       framer drops and counts the partial burst or frame.
     - ``reset_core``, ``reset_fab``, ``reset_tp``
   * - R7
     - A source sends 9 flits without ``end``. The slots of flits 1 to 8 are
       never read, and 32 such messages stop the link.
     - serious
     - Fixed in the specification and the RTL. Discard descriptor walked by
       the bank controller through the link bank, without sending.
     - ``errors``, ``review``
   * - R8
     - The rate register keeps its value through every reset, so the
       four-state simulation shows X on every clock mux. Resetting it to FULL
       with the core instead selects a stopped ``clk_dbg`` in LOW.
     - serious
     - Fixed in the specification and the RTL. Rate register, rate controller
       and clock selection reset to ``clk_aon`` only while ``rst_core_n`` and
       ``rst_ring_n`` are low together.
     - ``reset_core`` (core reset in LOW with ``clk_dbg`` stopped), and the
       four-state Icarus run (every control output known after reset)
   * - R9
     - The 500 ps floor equals the ``clk_dbg`` half period. Three buffer stages
       with 4 to 6 ps of rise and fall mismatch give a 487 ps low phase.
     - serious
     - Matched inverter pairs in the feed and output stage, each port's mux
       at its clock pins, and the shortest phase reported at SS and FF. Only
       zero distortion meets the floor, so the residue of the gate and
       combining stage (about 3 to 6 ps at SS) stays a listed miss.
     - switch test on RTL and the final netlists (20 switches, phases of
       500 ps in zero-delay simulation), and the mux phase report after
       routing, which misses: 471.9 ps high at SS at first; in the clean run
       C9, with the root buffer held beside the output gate, 473.9 ps low at
       SS and 498.0 ps high at FF
   * - R10
     - With the trace sink, one port at full rate needs about 560 egress
       flits per 1,000 cycles against about 300, so the port figure depends
       on the sink.
     - minor
     - Fixed in the specification. The port figure is measured with the
       memory sink, and the trace sink's limit is stated.
     - ``workload``, ``trace``
   * - S1
     - 32 sources each send 8 flits without ``end``. Under a ninth-flit limit
       the 256 slots fill and the port hangs.
     - serious
     - Fixed in the specification and the RTL (rule 5). The eighth flit
       without ``end`` abandons the message and is dropped. Open messages then
       hold at most 7 slots each, 112 at the default of 16 sources and 252 at
       36.
     - ``review`` (every source starts an overlong message), ``errors``
   * - S2
     - A core reset empties the memory FIFO under a started AXI4 burst, and W
       loses its WLAST.
     - serious
     - Fixed in the RTL. Pointers committed per burst, committed data and
       write pointers kept through a core reset, AW only for a whole
       committed burst. The stream's framing in memory is T6.
     - ``reset_core``
   * - S3
     - A core reset during a rate switch sends credits while the muxes close.
     - serious
     - Fixed in the RTL. Hold 1 and credit 0 after a core reset until no
       switch is in progress, then the restart and 256 credits. Restart
       credits still owed when hold is requested again are counted like any
       other credit, so none leaves while the muxes change.
     - ``reset_core`` (a core reset at each step of a switch)
   * - S4
     - Two abandoned 7-slot messages walked during an 8-flit read overflow the
       write buffer by three flits.
     - serious
     - Fixed in the RTL. A discard walk is offered only when the bank budget
       allows its length, with every walk already owed counted (T2).
     - ``errors``, ``review`` (discard walks during an 8-flit read)
   * - S5
     - 1-flit messages at the port rate need a pop every 2 cycles, and a
       queue chain cannot refill from the link bank in time.
     - serious
     - Fixed in the RTL. Two chains used alternately, heads in flops. The head
       slot is read in the cycle after ``cq_pop``, and the refill reaches the
       port a cycle later, straight from the link bank. A pop and an append on
       one chain are T1, P2 and P3.
     - ``workload`` and ``review`` (port figure with 1-flit messages of one
       class)
   * - T1
     - A class chain holds one message M1. While another walk of the port is
       in progress, M3 completes and its append to that chain waits to write
       M1's head slot. ``cq_valid`` was registered before the write became
       pending, M1 is granted, and its walk reads the head slot before the
       append lands. The refill carries no descriptor and M3 is lost with its
       slots.
     - serious
     - Fixed in the RTL. ``cq_valid`` is 0 while an append write to the head
       slot of the chain in turn waits (P2). A pop that still meets such a
       write, because ``cq_valid`` was registered before it, takes the next
       head from the write's data and cancels the write.
     - ``review`` (cases P2 and P3)
   * - T2
     - One port, 8-flit messages at the link rate, messages waiting. A grant
       passes with 2 flits waiting. Two cycles later the next head passes the
       same check, since the first walk has not started. The two walks read
       for 16 cycles in a row, 8 flits arrive, and 10 flits meet 8 entries.
     - serious
     - Fixed in the specification and the RTL. The check counts the read
       cycles owed to walks granted or accepted and to offers that may still
       turn into pops (Rhodolite-TRC specification, Write buffer and grant
       condition). The interleaver grants a port at most every other cycle,
       and the grant latency is 3 cycles.
     - ``workload``, ``review``
   * - T3
     - A source's eighth flit without ``end`` arrives while the link write of
       its seventh flit still waits behind a walk. The discard walk starts at
       once, reads a stale ``next_slot`` at slot 6, frees a slot of another
       message and never frees slot 7.
     - serious
     - Fixed in the RTL. ``dd_valid`` rises only after every link write
       queued ahead of the descriptor has been accepted (P1). The walk reads
       only the link bank, so the payload writes need no wait.
     - ``errors``, ``review``
   * - T4
     - Link at full rate with credits, ``rst_core_n`` low for 2 cycles. The
       port leaves reset with no switch in progress and sends the restart at
       once. Flits launched before the partner saw hold still arrive and are
       admitted, so the partner ends with 256 credits while fewer slots are
       free.
     - serious
     - Fixed in the interface specification and the RTL (L1). After a core
       reset the port ignores every flit until it has sent the restart, and it
       sends the restart no earlier than 16 core cycles after its reset ends.
     - ``reset_core`` (2-cycle and 1-cycle pulses at full load)
   * - T5
     - Source 5 offers a report with one loss. In the cycle the interleaver
       takes it, a second loss is counted. The pop then clears the counter to
       zero and the second loss is never reported.
     - serious
     - Fixed in the RTL, in another way. The counts move from the source into
       the report when it is offered and hold until ``cr_pop``, so an event
       counted during the offer goes into the next report.
     - ``errors``
   * - T6
     - Memory sink. An 8-flit message has its header and 5 payload flits in
       committed bursts when ``rst_core_n`` falls. Its header claims 8 payload
       flits, the next message's header follows after 5, and every later
       message is misread. After ``rst_fab_n`` the rest of the message in
       progress is written from ``BUF_BASE`` without its header.
     - serious
     - Fixed in the RTL. The framer keeps the count of flits owed by the
       memory message in progress with the write pointers, writes that many
       filler flits after a core reset before any new message, and counts the
       cut once in ``DROPPED``. After a sink reset it drops the rest of the
       message in progress, so the stream from ``BUF_BASE`` starts with a
       header.
     - ``reset_core`` (cut messages at full rate and behind a stalled sink),
       ``reset_fab``, ``reset_tp``
   * - T7
     - Memory sink, ``FLUSH_IDLE`` = 16, AXI4 stalled until the memory FIFO
       is full in the middle of a message. The idle count passes 16 while the
       framer waits, and a filler lands between two payload flits.
     - serious
     - Fixed in the RTL. Filler flits go in only between messages, and the
       idle count restarts with every flit taken.
     - ``review``
   * - T8
     - Power-on with default registers and a link sending. ``SINK`` = 0 and
       ``BUF_BASE`` = 0, so bursts go to addresses 0 to 0xFFFF. The same
       follows ``rst_ring_n`` alone while the memory sink writes a buffer
       elsewhere.
     - serious
     - Power-on fixed in the RTL, as ``SINK`` resets to 1 (trace). The ring
       reset case is open. A ring reset alone returns ``SINK``,
       ``BUF_BASE`` and ``BUF_SIZE`` to their defaults, so the rest of a
       memory message and the bursts in the memory FIFO go to the default
       buffer. The interface specification forbids a ring reset alone while
       the memory sink writes a buffer of its own.
     - ``reset_ring`` (defaults after a ring reset). The case of a buffer
       elsewhere is not tested.
   * - T9
     - SHIFT mode. Chain 3 holds the rate controller, whose flops run on
       ``clk_aon``, and each port's chain 5 + 2p runs on ``clk_ring``. No test
       mux is listed at either root, so these chains do not shift on
       ``scan_clk``.
     - serious
     - Test muxes fixed in the RTL (``u_test_mux_aon`` in ``u_clocks``,
       ``u_ring_test_mux`` in each port). The lock-up latch where chain 3
       passes from the ring flops to the rate controller is open until the
       chains are stitched.
     - scan shift simulation on both routed levels (all 14 chains pass,
       chain 3 through its lock-up latch)
   * - T10
     - ``rst_fab_n`` pulses alone after an AW handshake and two W beats. The
       master forgets the burst, and the slave waits for two beats that never
       come.
     - serious
     - No design change. ``rst_fab_n`` must also reset the fabric port that
       the AXI4 master drives, and the integration notes require it.
     - ``reset_fab`` (the memory model resets with the master)
   * - T11
     - Sources in ports 0 and 1 send only start flits, each abandoning the
       last. Each port offers a count report every 2 cycles, the reports fill
       every egress cycle ahead of all messages, and ports 2 and 3 stop.
     - minor
     - Fixed in the RTL: a port raises a count report at most once every 16
       cycles (``trc_source_counters``), so four such ports take at most one
       grant in four.
     - ``errors`` (ports 0 and 1 only)
   * - T12
     - After a rate switch, reads in the 16 cycles before hold falls count 16
       credits. They leave at two a cycle while reads free a slot a cycle, so
       a slot freed just after hold falls gets its credit 8 cycles later.
     - minor
     - Fixed in the specification. The six-cycle bound applies once the
       credits counted during hold have been sent. No design change.
     - ``rate_switch``
   * - T13
     - The trace sink is stated as about 300 flits per 1,000 cycles after
       framing. A 9-flit frame takes 20 words, which gives 281, and 1-flit
       messages give 208.
     - minor
     - Fixed in the specification. 312.5 before framing and 312.5 x F /
       (F + 1) for frames of F flits.
     - ``trace``
   * - T14
     - The interface says that while hold is 1 credits are counted and sent
       after it falls. The rate switch still sends credits for 16 cycles after
       hold rises, and the credit restart sends 256 credits while hold is 1, so
       a testbench check written from the first rule fails on both.
     - minor
     - Fixed in the specification. In a rate switch credits are counted from
       the rise of ``linkN_hold``, and the restart's 256 credits are sent
       while hold is 1. No design change.
     - ``rate_switch``, ``reset_core``
   * - T15
     - ``rst_core_n`` pulses while the five muxes are closed for a rate switch.
       The top's mux opens first and the top leaves reset two cycles later,
       with ``freeze`` at 0, while a port's mux is still closed and its
       registers still show a pre-reset ``cq_valid``. The interleaver grants a
       stale head, and its walk releases slots that the port then counts as
       free once more.
     - serious
     - Fixed in the RTL. ``freeze`` resets to 1 and, after a core reset, falls
       only once no switch is in progress.
     - ``reset_core`` (a core reset at each step of a switch)
   * - L1
     - The partner launches a flit, ``rst_core_n`` pulses with no switch in
       progress, and the port sends its restart while the flit is in flight.
       The flit lands after the restart, so the partner ends with one credit
       more than there are slots.
     - serious
     - Fixed in the interface specification and the RTL, with T4.
     - ``reset_core`` (1-cycle pulses at full rate with the partners stopping
       late, credits and ``FREE_SLOTS`` checked)
   * - L2
     - 35 sources hold 7 slots each, a 36th restarts over its 7, and 3 slots
       are in a message being read. No slot is free and no completed message
       waits, so rule 7 abandons a message although the discard will free 7
       slots.
     - serious
     - Fixed in the interface specification and the RTL. Rule 7 applies only
       when every slot belongs to an open message.
     - ``review`` (every slot of port 0 in use, completed messages behind a
       stalled sink standing in for the sources above 16). No overflow may be
       counted.
   * - L3
     - A switch ends, and a second write of ``RATE`` starts the next one at
       once. The rate controller still sees ``quiet`` from the first switch
       and closes the clocks while the core runs.
     - serious
     - Fixed in the RTL. The rate controller raises ``switch_request`` only
       while it sees ``quiet`` low.
     - ``rate_switch`` (two writes of ``RATE`` during one switch, early and
       near its end)
   * - L4
     - After ``quiet`` is seen, ``rst_core_n`` pulses. The core's copy of
       ``switch_request`` leaves reset at 0, so the sequencer lowers hold and
       the ports restart while the clocks change.
     - serious
     - Fixed in the RTL. The switch state of ``u_rate_seq`` is reset only at
       power-on, a core held in reset counts as drained, and each port keeps
       its own hold until its restart.
     - ``reset_core`` (a core reset at eight points of a switch in each
       direction)
   * - P1
     - A message is abandoned while the link write to its second flit still
       waits in the write buffer. Its discard walk is offered at once and
       reads the head's link entry before it is written.
     - serious
     - Fixed in the RTL, with T3.
     - ``review`` (overlong messages and new starts abandoned during an
       8-flit read)
   * - P2
     - Chain A holds m1, chain B holds m2, and m1 is offered. The interleaver
       grants m1 while the append of m3 to A issues its write to m1's head
       slot. The walk reads that slot first, the refill carries no descriptor,
       and m3 is lost.
     - serious
     - Fixed in the RTL, with T1.
     - ``review`` (two chains with a message each, a third message 0 to 7
       cycles later)
   * - P3
     - With the P2 fix alone, m1 is popped in the cycle in which m3 is
       appended to A. The append still sees m1 in A and writes its head slot
       while the pop empties A, so m3 is lost.
     - serious
     - Fixed in the RTL, differently from the model, which delays the append
       by a cycle. The appended message becomes the chain's head at once,
       without a link write.
     - ``review`` (as P2)
   * - P4
     - A message of two or three flits completes alone in its chain, and its
       head is offered before the closing entry that links its slots is
       written. The read of the last slot but one finds no link.
     - serious
     - Fixed in the RTL: a lone message's closing entry is written before
       the message is offered.
     - ``review`` (lone messages behind a read and a discard walk), with the
       cover build of ``make bench-covers``
   * - D1
     - Every source of a port sends start flits without ``end`` at the full
       link rate, each abandoning a one-slot message. A discard descriptor is
       pushed every two cycles and walked every three at best, and message
       reads of the link bank slow the walks further. The 64-entry queue
       overflows, and the slots of the overwritten descriptors never return.
       Without the fix, the ``discard_flood`` run ends with 128 credits
       missing on every link.
     - serious
     - Fixed in the RTL and the interface specification. The port holds its
       link while 48 or more descriptors wait and counts credits meanwhile,
       so the queue holds at most 58 (Rhodolite-TRC microarchitecture,
       Hierarchy). An assertion checks every push against a full queue.
     - ``discard_flood`` (one-slot, then two-slot abandons on every source of
       every port while completed messages are read, with the partner
       stopping 16 cycles after hold rises)
   * - G1
     - A ring reset alone while the memory sink writes a 4 KB buffer at
       0x0010_0000. The ring registers take their defaults at once, the
       ``clk_fab`` copy follows two cycles later, and the bursts still in the
       memory FIFO go to the default buffer. On the RTL before the fix the
       memory steps of the ``reset_ring`` run (with ``SINK`` taken at the
       assertion, as the interface then said) see bursts at 0x0000_03C0,
       0x0000_0B00 and 0x0000_0440 with seeds 1 to 3, outside the buffer, and
       ``BUF_OFFSET`` still counting after the reset. The interface had
       forbidden the case, although every reset alone must have a defined
       outcome.
     - serious
     - Fixed in the RTL and the interface specification (Resets, Memory sink
       after a ring reset). ``SINK``, ``BUF_BASE``, ``BUF_SIZE`` and
       ``FLUSH_IDLE`` keep their values through the reset and take their
       defaults in the write slot of the bridges' update after the release.
       The AXI4 master then presents no new burst, completes the presented
       ones in the old buffer, and clears the memory FIFO as ``rst_fab_n``
       does, so the framer drops and counts the rest. A read of one of these
       registers waits for the defaults, and a write waits for the update
       that writes them. The fix adds 8 flops and 96 cells (0.5%) to the
       top's synthesized netlist.
     - ``reset_ring`` (a sub-cycle pulse in the W beats of a burst with a
       read of ``BUF_SIZE`` in the first ring cycle after the release, and a
       400 ns reset with an address waiting on a stalled memory and a write
       of ``BUF_BASE`` in that cycle, with ``MEM_ERRORS`` and every write
       response counted). Passes, seeds 1 to 9.
   * - G2
     - A write of ``SINK`` or ``FLUSH_IDLE`` drops the core bridge's stable
       flag just before the core clock stops for a rate switch. The core's
       synchronizer keeps the old 1 through the stop, and the first two core
       edges after the restart copy the register while the ring side is still
       in its update.
     - minor
     - No design change. The ring side writes 4 ring cycles (40 ns) after it
       drops the flag. The core clock stops for about six ``clk_aon`` cycles
       (22.4 ns in the ``ring`` run), so the second stale copy comes at most
       one new core period later, 26.4 ns after the flag fell, and still
       takes the old value whole. The copy after the update takes the new
       one. In the ``ring`` run the writes land in this window, and the
       latest stale copy came 21.4 ns after the fall. The margin rests on the
       ``clk_aon`` period and the synchronizer depth of the clock muxes.
     - ``ring`` (a ``SINK`` or ``FLUSH_IDLE`` write 2 cycles after hold
       rises, in the drain, at six points from 100 to 50 ns before
       ``link_rate_low`` is due to change, and 4 cycles after it, in both
       directions, with the value read back and the flush time checked at
       the end). Passes, seeds 1 to 4.

Surviving mutants
-----------------

The sign-off command's mutant draw (its default seed) leaves the survivors
below at the port and top levels. The numbers are the command's own. A
survivor is answered by a testbench run that fails on it, or argued where no
input sequence at the pins, within the interface specification, tells it
apart from the design. The port's mutants sit in every instance of the
module, and the top's in the one instance that the row names.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 58

   * - Level
     - Mutant
     - Place and change
     - State
   * - port
     - 5
     - ``trc_reg_bridge``, status read of ``u_core_bridge``:
       ``!acknowledge_ring`` stuck at 1, so a read request may rise while
       the acknowledge of the last read is still high
     - Argued. The change shows only if a status read reaches the node while
       the synchronized acknowledge of the previous read is still 1. Once
       ``read_request`` falls, the core drops its acknowledge within three
       core edges (12 ns in LOW), or about 22 ns later when a rate switch
       stops the core clock (G2), and the ring side sees it two ring edges
       after that. A host sends its next request only after it has taken the
       answer from ``ring_out``, so the request goes round five nodes and the
       host's register before it reaches the node again: at least 6 ring
       cycles after a done read and 5 after a time-out, which leaves 50 ns
       and 40 ns for the acknowledge to fall. In test mode every domain runs
       on ``scan_clk`` and the acknowledge is low in the ring domain 5 edges
       after the fall, within both windows. The old acknowledge is therefore
       never seen by a new request.
   * - port
     - 12, 102
     - ``trc_reset_sync``, ``u_reset_ring.first_stage_n`` stuck at 1 (12) or
       never reset (102), so the port's ring reset ends on the first
       ``clk_ring`` edge after ``rst_ring_n`` rises instead of the second
     - Answered by ``reset_ring``. The interface specification gives the
       edge of a ``CONTROL`` write's answer after a ring reset (Register
       ring, Port access timing), and the run puts such a write on
       ``ring_in`` at edge 3 of four releases, one for each port. The bridge's
       update after the release ends one edge sooner, so ports 0 to 2 answer
       at edge 16 - N instead of 17 - N.
   * - port
     - 17
     - ``trc_discard_queue``, fence of entry 49: bit 3 of
       ``entry_fence[entry] - 4'd1`` inverted, so a fence of 1 that is
       counted down while its descriptor cannot be taken becomes 8
     - Answered by ``discard_flood``. In each of 26 rounds five sources
       overflow once, in random order behind reads of completed messages,
       and no flit follows the last abandon, so the five descriptors of a
       round wait on late retirements with nothing behind them. Each round
       takes the five queue entries after the last round's, which lays the
       rounds over every entry twice. A fence that turns to 8 never reaches
       0 without more traffic, so the slots are never freed and the drain
       fails on the credits.
   * - port
     - 92
     - ``trc_ring_node``, bit 3 of ``wait_count``'s next value after
       ``else if (busy)`` inverted
     - Argued, with a proof. A taken request loads 8 instead of 0, and each
       busy cycle then loads (w + 1) XOR 8. After n busy cycles the count is
       n for odd n and n XOR 8 for even n (by induction: an even n XOR 8 has
       bit 0 clear, so adding 1 does not carry into bit 3). The count reaches
       63 exactly when n is 63, since n XOR 8 = 63 would need n = 55, which is
       odd. Only the time-out compare reads the count, and every request
       reloads it, so the time-out falls in the same cycle.
   * - port
     - 104
     - ``trc_reg_bridge``, status capture of ``u_core_bridge``:
       ``request_target && !read_acknowledge`` inverted as the enable of
       ``status_captured``
     - Answered by ``ring``. The interface specification fixes the core edge
       at which a port captures its counts (Register ring, Port access
       timing). For each port the run reads ``HEADER_ERRORS`` in FULL with a
       header error on the link pins two core edges after the capture. The
       mutant copies the counts until the answer leaves, so it returns the
       count with that error in it.
   * - port
     - 105
     - ``trc_source_counters``, source 3: bit 0 of a constant inverted in the
       clear at its report offer, so the offer also writes the counter
       update, and source 3 takes the overflow count of the source being
       judged
     - Answered by ``errors``. Every source in turn gets one loss while the
       source eight apart overflows at full rate, so each report is offered
       while another source holds an overflow count. The borrowed overflows
       are reported for source 3 and exceed its events in the per-source
       check. ``discard_flood`` also fails on it.
   * - top
     - 101
     - ``trc_completion_queues`` in ``u_port1``, chain 1: the clear of
       ``refill_wait`` when a refill is used is stuck off, so the flag stays
       1 until the chain's next pop
     - Argued. ``refill_wait`` is read only together with ``refilled`` of its
       chain, in the refill's use and in the offer of a refilled head. The
       refills of a class alternate between its two chains as the pops do,
       so the next refill of chain 1 belongs to the chain's next pop, and
       that pop rewrites the flag first. This is reasoning, not a proof, and
       no simulation of the mutant against the design is kept.
   * - top
     - 107
     - ``trc_ring_node`` in ``u_regs``, bit 3 of ``wait_count``'s next value
       after ``else if (busy)`` inverted
     - Argued, as port mutant 92. The top node's time-out still falls after
       exactly 63 counts.
