Rhodolite-TRC protocol models
=============================

The credit, hold and ordering rules of the debug links, and the reassembly
pipeline that they drive, are checked with two small Murphi models. We run
them with rumur at the smallest sizes at which requests collide. The message
model covers the link as seen from the pins, the core reset and the rate
switch. The pipeline model covers one port and its bank controller cycle by
cycle. Both were written from the Rhodolite-TRC interface specification (Link
protocol, Rate switch, Resets) and the Rhodolite-TRC microarchitecture (Port
and bank controller, Descriptor and link entry, Rate switch signals).

``protocol/run_models.sh`` installs rumur from the Debian package if it is
missing, generates and compiles each checker (``cc -O2 -mcx16``), and runs it
with 2 threads and a limit of five minutes. An error, a violated invariant or
assertion, a deadlock, a time-out, a missing tool or an unreadable result
fails the script. Its files go to ``build/protocol``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
     - Result
   * - ``link``
     - 2 sources, 2 classes, 5 slots, messages of up to 3 flits
     - 2,066,861
     - 129 s
     - pass
   * - ``link_4_slots``
     - as above with 4 slots, where rule 7 applies
     - 479,036
     - 18 s
     - pass
   * - ``port_pipeline``
     - 2 sources, 1 class, 6 slots, write buffer of 3
     - 101,558
     - 40 s
     - pass
   * - ``port_pipeline_2_classes``
     - 2 sources, 2 classes, 5 slots, write buffer of 3
     - 396,920
     - 103 s
     - pass

These are the figures with every fix below applied. The times are wall
clock on 2 threads, without translation and compilation.

Scaling
-------

The message limit of 8 flits becomes 3, so the third flit without ``end``
abandons a message and an open message holds at most 2 slots. With 2 sources
the open messages then hold at most 4 slots. At 5 slots some slot is always
left to complete a message, which is the case of 36 sources or fewer in the
design (36 x 7 = 252 < 256). At 4 slots every slot can be held by open
messages, which is the case of 37 sources or more, and only rule 7 breaks the
deadlock. The write buffer of 8 entries becomes 3, and a message is offered
only while 2 of them are free.

Message model
-------------

The model (``protocol/link.m``) contains the following.

- The partner. It sends while it holds a credit and has not yet reacted to
  ``hold``, and it reacts after any delay. It may send any flit: a start with
  or without ``end`` in either class, a continuation with or without ``end``,
  a stray continuation, an over-long message, and a new start over an open
  message.
- One flit in flight on the link, and the credit wire. Credits reach the
  partner at once, except behind a restart code, which travels with the
  credits that follow it.
- The port: context table with the age of each open message, free bitmap,
  one completion queue per class, the discard queue, and rules 2 and 4 to 7
  of the Link protocol section. Released slots and dropped flits add to a
  credit count that is sent while ``hold`` is low.
- The bank controller and interleaver. Reads are granted in strict class
  priority and stop while frozen. A discard descriptor is walked like a read.
- The core reset, at any time, once per path. It clears the port, the queues,
  the walk and the counted credits. The port then drops flits and keeps hold
  until it sends the restart code, which brings the partner's count to the
  slot count.
- The rate switch: the sequencer of ``trc_rate_seq`` (hold, freeze, quiet,
  release), the rate controller, and the synchronized copies of
  ``switch_request`` and ``quiet``, which follow their source after any
  delay. Two switches are explored per path.

The model checks the following.

- Outside the window from a core reset to its restart, the partner's
  credits, the counted credits, the credits behind a restart code, the slots
  in use and the flit in flight always add up to the slot count.
- A flit that is to be admitted always finds a free slot.
- Every slot in use belongs to exactly one open, queued, discarded or walked
  message.
- Every flit read out belongs to the message being read and comes at its
  position in the message.
- The clocks change only while the core is frozen, no walk or discard is
  pending, and no flit or credit is on the link.
- At 5 slots, rule 7 never fires.
- No state is stuck. A budget of one reset and two switches makes a stuck
  data path visible to the deadlock check.

The model leaves out:

- rule 1, because a header error takes the same credit path as a stray flit,
  and rule 3 with the loss and overflow counts and the count reports;
- cycle timing, that is, the six-cycle credit bound, two credits a cycle, one
  flit every two cycles, and the count of 16 cycles;
- the write buffer and the bank pipeline, which are in the pipeline model (a
  walk frees all slots of its message in one step);
- the order of messages, because the queues are plain FIFOs here, so order
  is checked in the pipeline model;
- other ports, the sinks, and liveness beyond the absence of a stuck state.

We had to decide:

- The link is quiet when the partner has stopped, no flit is in flight and no
  restart code is on the wire. The counts of 16 cycles in the Credits and hold
  section and the Rate switch section exist to make this true.
- ``hold`` stays high until the restart code has reached the partner, since
  the slot count of credits that follow it takes 128 cycles at two a cycle.
- Credits are counted from the rise of ``hold``. The Credits and hold section
  says this, while step 1 of the Rate switch section counts them only from the
  quiet point. The specification should use one rule.

Pipeline model
--------------

The model (``protocol/port_pipeline.m``) has one rule, a core cycle of the
port and its bank controller. Every register takes its next value from the
values of the current cycle. The rule's parameters are the inputs of the
cycle: the flit that the partner sends, the free slot chosen, and whether the
interleaver grants.

The model contains the receiver register, the context table (open flag,
class, length, head, second and last slot, age), the free bitmap, the write
buffer, the discard queue, the two chains of each class (head in flops,
refill pending, tail head slot and tail second slot), the append and pop
turns, the append register and its link write, ``cq_valid`` and ``cq_desc``,
the grant register, and the bank controller with its walk, ``release`` and
``refill`` registers. The link bank and payload bank hold the real link
entries and, for each slot, the message and position of the flit written
there.

The pipeline runs as follows.

- The bank controller serves, in this order, a walk in progress, a new read
  (``start``, one cycle after the grant), a discard descriptor, and otherwise
  the port's writes. A walk reads one slot a cycle and follows
  ``next_slot``. Its first read returns the head slot's link entry as the
  refill.
- An admitted flit becomes one buffer entry: the payload write at its slot
  and the link write of the previous slot. Both are accepted together.
- The entry with a message's last flit loads the append register when it is
  accepted, and the append is made in the next cycle. An append to a non-empty
  chain loads the append link write, which goes to the bank ahead of the
  buffer's link writes. The next append waits while that write waits.
- ``release`` and ``refill`` reach the port one cycle after the read.
- The interleaver may grant in the last cycle of a walk, so walks can follow
  each other without a gap.

The model checks the following.

- Every walk reads a slot that is in use, belongs to the message walked and,
  for a read, holds the flit of that message at that position, written
  before the read. Every link followed has been written.
- A refill that the port waits for carries a descriptor.
- Messages are granted in the order in which they completed within their
  class, and the port pops the message that was granted.
- A slot is free exactly when no message owns it, and the partner's credits
  plus the slots in use plus the flit in the receiver equal the slot count.
- No admitted flit finds the write buffer full, and the discard queue never
  overflows.
- No state is stuck.

The model leaves out:

- ``read_stall``, because a paused walk leaves the banks to the writes;
- the rate switch and the core reset, which are in the message model;
- credit timing, since credits return to the partner in the cycle the slot
  is freed;
- the sequence field and the counters;
- rule 7 at the sizes that are run, because 6 slots and 5 slots are more than
  two open messages can hold (the counterexample P1 below was found at 4
  slots, where rule 7 fires);
- other ports, which show only as cycles in which the interleaver does not
  grant.

We had to decide:

- The latencies above (grant registered, first read in the cycle after the
  grant, refill and release one cycle after the read) and the order of the
  bank's clients.
- The allocator may take any free slot. This covers find-first-free.
- A discard descriptor is offered with as many free buffer entries as it has
  slots, one arrival for each cycle of its walk at most.
- Released slots lose their link entry and payload in the model, so a read
  of a slot that was not written since is caught.

The model did not find the write buffer full, even with a message offered
with only 1 free entry. At these sizes the slot count limits the flits in
flight, so the margin of the 8-entry buffer rests on the derivation in the
specification and on the throughput run of the testbench.

Counterexamples and rule changes
--------------------------------

Each counterexample below was found on the rules as written. The fix is
applied in the model and must go into the specification, the RTL and the
testbench. With any one fix removed, the model finds its counterexample
again.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace in short
     - Fix
   * - L1, restart on a busy link
     - The partner launches a flit. ``rst_core_n`` pulses, no switch is in
       progress, and the port sends the restart code while the flit is still
       in flight. The flit lands after the restart and takes a slot (or is
       dropped with a credit), so the partner ends with one credit more than
       there are slots.
     - Every flit that arrives from the fall of ``rst_core_n`` until the
       restart code has been sent is dropped without a credit and without a
       count. The restart code is sent only once the link is quiet, no
       earlier than 16 core cycles after the release.
   * - L2, rule 7 at 36 sources or fewer
     - At 5 slots, sources A and B each hold 2 slots. B starts again, so its
       2 slots go to a discard descriptor and the new start takes the fifth
       slot. No slot is free and no completed message waits, so rule 7
       abandons A, although the discard will free 2 slots. At full size, 35
       sources hold 7 slots each, a 36th restarts over its 7, and 3 slots are
       in a message being read.
     - Rule 7 applies only when every slot belongs to an open message.
   * - L3, new switch on an old quiet
     - A switch ends and ``switch_request`` falls. The core releases its
       freeze. A second write of ``RATE`` starts the next switch at once, and
       the rate controller still sees ``quiet`` from the first switch, so it
       closes the clocks while the core runs.
     - The rate controller raises ``switch_request`` only while it sees
       ``quiet`` low.
   * - L4, core reset during a switch
     - After ``quiet`` is seen, ``rst_core_n`` pulses. After the release the
       core's copy of ``switch_request`` is at its reset value 0, so the
       sequencer lowers ``hold_request`` and the port sends its restart and
       credits while the clocks change.
     - The rate sequencer's synchronizer of ``switch_request``, its state
       and ``quiet`` are reset only at power-on, like the rate controller. A
       port after a core reset keeps its own hold until its restart, so a
       reset core is quiet.

For L4 we tried two smaller fixes first, and the model rejected both. With
the synchronizer reset to 1, a core reset with no switch in progress raises
``quiet`` with no request, and a switch that starts next takes it as its
answer while the core runs. With a sequencer that waits for its synchronizer
after the reset and reports ``quiet`` only while it sees the request, the
``quiet`` that the reset cleared is raised again for the old request after the
controller has finished with it. The next switch then takes that ``quiet`` as
its answer while the core runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace in short
     - Fix
   * - P1, discard walk ahead of its writes
     - At 4 slots, the second flit of source 0 makes every slot part of an
       open message, so rule 7 abandons it while the link write from its head
       to that flit is still in the write buffer. The discard descriptor is
       offered in the next cycle, the bank is idle, and the walk reads the
       head's link entry before it is written. At 6 slots the same happens
       when a third flit without ``end`` (rule 5) arrives while the bank
       reads a message and the second flit's link write still waits.
     - A discard descriptor is offered only after every payload and link
       write of its flits has been accepted. The port keeps, with each
       descriptor, the number of buffer entries ahead of it.
   * - P2, read overtakes an append
     - Chain A holds m1, chain B holds m2, and m1 is offered. In cycle t the
       interleaver grants m1 while the append of m3 to A issues its link
       write to m1's head slot. In cycle t + 1 the walk reads that slot
       first, because reads have priority, and the port, which now sees two
       messages in A, waits for a refill that carries no descriptor. m3 is
       lost and its write later lands on a released slot.
     - ``cq_valid[c]`` is also 0 while an append to the chain whose turn it is
       waits in the append register.
   * - P3, append and pop in one cycle
     - With the P2 fix alone: A holds m1 and B holds m2. m1 is granted in the
       cycle in which the append register is loaded with m3. In the pop cycle
       the append still sees A holding m1 and writes m1's head slot, while the
       pop empties A. m3 is lost and a later message is offered ahead of it.
     - An append waits one cycle when its chain is popped in the same cycle,
       so that it sees the chain as the pop leaves it.

For P2 we first made an append wait while the only message of its chain is
offered. The model passes with it, but the wait has no bound while the
interleaver serves other ports, and it stops the write buffer, whose room is
checked only at the grant. We do not use it.

Tests
-----

Each counterexample becomes a testbench case:

- L1: a core reset of one cycle while the partner sends at full rate, with a
  flit launched at the fall. After the restart the partner holds exactly 256
  credits once the port is idle, and ``FREE_SLOTS`` reads 256.
- L2: 35 sources with open 7-flit messages, a 36th source restarting over 7
  open slots, and a message being read. No overflow is counted.
- L3: two writes of ``RATE`` back to back under traffic, the second during
  the first switch.
- L4: a core reset at each step of a switch (after hold, after quiet, with
  the clocks closed, after the release), under traffic.
- P1: an over-long message, a new start over an open message, and an
  abandonment by rule 7, each while the bank is reading and the link writes
  of the abandoned message are still buffered.
- P2 and P3: two chains with one message each and a third message that
  completes while the first is offered, with the grant one cycle before, and
  in the same cycle as, the append.
