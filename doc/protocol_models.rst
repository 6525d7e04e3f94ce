Rhodolite-TRC protocol models
=============================

The credit, hold and ordering rules of the debug links, and the reassembly
pipeline that they drive, are checked with two small Murphi models. We run
them with rumur at the smallest sizes at which requests collide. The message
model covers the link as seen from the pins, the core reset and the rate
switch. The pipeline model covers one port and its bank controller cycle by
cycle. Both were first written from the Rhodolite-TRC interface specification
(Link protocol, Rate switch, Resets) and the Rhodolite-TRC microarchitecture
(Port and bank controller, Descriptor and link entry, Rate switch signals),
and found the counterexamples below. The port RTL then settled some of them
differently, and the models now follow the RTL as built: ``trc_port`` with its
context table, write buffer, completion queues and discard queue,
``trc_bank_ctrl``, the grant timing of ``trc_interleaver``, and
``trc_rate_seq``. In the pipeline model a queued message's link to the next
message of its chain is in its closing entry, the link entry of its last slot
but one, as in the RTL.

``protocol/run_models.sh`` installs rumur from the Debian package if it is
missing, generates and compiles each checker (``cc -O2 -mcx16``), and runs it
with 2 threads and a limit of five minutes. Its files go to ``build/protocol``,
or to the folder named by ``PROTOCOL_BUILD``. Besides the runs that must pass,
it runs each model with one rule of the design taken back out, and such a run
passes only if the model finds the counterexample of that rule again. An
unexpected error, a missing or different expected error, a time-out, a missing
tool or an unreadable result fails the script. The pipeline model also has
``cover`` statements on the rarer paths, and rumur reports a cover that is
never reached as an error, so such a run fails too.

Results
-------

The figures below are from one run of ``protocol/run_models.sh`` over both
models, after the pipeline model was brought to the closing-entry link, with
``PROTOCOL_BUILD`` set to ``build/protocol3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
   * - ``link``
     - 2 sources, 2 classes, 5 slots, messages of up to 3 flits
     - 2,066,726
     - 123 s
   * - ``link_4_slots``
     - as above with 4 slots, where rule 7 applies
     - 479,147
     - 19 s
   * - ``port_pipeline``
     - 2 sources, 1 class, 6 slots, write buffer of 8
     - 487,752
     - 54 s
   * - ``port_pipeline_2_classes``
     - 2 sources, 2 classes, 5 slots, write buffer of 8
     - 2,087,024
     - 208 s
   * - ``port_pipeline_4_slots``
     - 2 sources, 2 classes, 4 slots, where rule 7 applies
     - 397,484
     - 29 s
   * - ``port_pipeline_read_stall``
     - 2 sources, 1 class, 5 slots, with ``read_stall``
     - 1,958,816
     - 181 s
   * - ``port_pipeline_budget_4``
     - as ``port_pipeline`` with a write buffer of 4 and its budget
     - 453,794
     - 37 s

Every run passes. The times are wall clock on 2 threads, without translation
and compilation, and the whole script took 15 minutes with them. The longest
run, ``port_pipeline_2_classes``, uses 208 s of its 300 s limit. The state
counts repeat exactly from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule taken out
     - Error found
   * - ``link_L1``
     - the release count after a core reset (a quiet link before hold falls)
     - credits not conserved
   * - ``link_L2``
     - rule 7 only when open messages hold every slot
     - rule 7 at a size where it cannot be needed
   * - ``link_L3``
     - a switch starts only while ``quiet`` is seen low
     - clocks change while the core runs
   * - ``link_L4``
     - a core reset leaves a switch in progress alone
     - clocks change while the core runs
   * - ``link_L5``
     - a port with rule 7 due is not drained (4 slots)
     - clocks change with a discard pending
   * - ``port_pipeline_P3``
     - an append waits while the port is popped
     - link write to a free slot
   * - ``port_pipeline_P4``
     - a lone head is not offered while its closing entry is open
     - read follows a link that was never written
   * - ``port_pipeline_rule_7``
     - rule 7 (4 slots)
     - deadlock

Each of these runs finds its error within 16 seconds. It stops at the
first error, so its state count depends on how the two threads share the
search.

Scaling
-------

The message limit of 8 flits becomes 3, so the third flit without ``end``
abandons a message and an open message holds at most 2 slots. With 2 sources
the open messages then hold at most 4 slots. At 5 or 6 slots some slot is
always left to complete a message, which is the case of 36 sources or fewer in
the design (36 x 7 = 252 < 256), and rule 7 is not built, as in the design. At
4 slots every slot can be held by open messages, which is the case of 37
sources or more, and rule 7 is built and breaks the deadlock.

The write buffer budget does not scale faithfully. A walk of n slots is
offered only while load + n <= 12, where the load is twice the buffered flits
plus the read cycles owed (see Rules as built). The 12 is 2 x 8 - 4, and the 4
is the grant latency in cycles, which the model has exactly and which does not
shrink with the messages. A buffer of 4 entries under the same rule leaves a
limit of 4, so a 3-flit message is offered only with the banks idle and the
buffer nearly empty. The main runs therefore keep the design's 8 entries and
limit of 12 with the scaled messages, and every term of the budget as the RTL
has it. ``port_pipeline_budget_4`` runs the tight budget to show that it never
stops the port.

For the same reason the runs cannot show a buffer overflow. Every waiting
entry holds a slot, so 6 slots never fill 8 entries, and with 4 entries the
model found none either. The margin of the 8-entry buffer rests on the
derivation in the Rhodolite-TRC specification (Write buffer and grant
condition) and on the workload run of the testbench.

Walks are short at this scale, since a discard walk covers at most 2 slots.
A pop that meets its head's queue write still waiting at the link port,
behind a read or a walk, is not reached (a cover on it was never hit at 6
slots). For that reason the
discard fence (P1) and the bypass of a waiting queue write (P2) can each be
taken out without an error at these sizes, and both rest on the rules below
and on the testbench. With either taken out at 7 slots, the checker explored
more than 1.2 million states in five minutes without an error and without
finishing. The discard queue has one entry a slot in the model, so
it cannot overflow there, and the design's 64 entries for 256 slots are not
checked by these runs.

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
  of the Link protocol section. Rule 7 is a step of its own after the flit
  that fills the last slot, as in the context table. Released slots and
  dropped flits add to a credit count that is sent while ``hold`` is low.
- The bank controller and interleaver. Reads are granted in strict class
  priority and stop while frozen. A discard descriptor is walked like a read.
- The core reset, at any time, once per path. It clears the port, the queues,
  the walk and the counted credits. Outside a switch it also starts the
  release count of the rate sequencer again. The port drops flits without a
  credit and keeps hold until it sends the restart code, which it does once
  ``hold_request`` is low. The code brings the partner's count to the slot
  count.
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
  flit every two cycles, and the counts of 16 cycles, which stand as
  conditions on the link (below);
- the write buffer and the bank pipeline, which are in the pipeline model (a
  walk frees all slots of its message in one step);
- the order of messages, because the queues are plain FIFOs here, so order
  is checked in the pipeline model;
- other ports, the sinks, and liveness beyond the absence of a stuck state.

We had to decide:

- The link is quiet when the partner has stopped, no flit is in flight and no
  restart code is on the wire. The counts of 16 cycles in the Credits and hold
  section and the Rate switch section exist to make this true. The model
  lowers ``hold_request`` at the end of a release only on a quiet link. After
  a core reset that count covers hold within 3 cycles of the reset, the
  partner's stop within 4 more, and one flit in flight.
- ``hold`` stays high until the restart code has reached the partner, since
  the slot count of credits that follow it takes 128 cycles at two a cycle.
- A switch request that the sequencer already sees when a core reset comes is
  taken up in the first cycle of the reset, as the RUN state of
  ``trc_rate_seq`` does, so the port never restarts on it. Without this step
  the model restarts the link in the cycle before the sequencer raises hold.
- A port with rule 7 due is not drained (case L5 below).
- Credits are counted from the rise of ``hold``, as the Credits and hold
  section says.

Pipeline model
--------------

The model (``protocol/port_pipeline.m``) has one procedure, a core cycle of
the port and its bank controller, in which every register takes its next value
from the values of the current cycle. Four rules, for cycles with and without
a flit sent and with and without a flit admitted, supply the inputs of the
cycle: the flit that the partner sends, the free slot that the judged flit
takes, whether the interleaver grants, and ``read_stall`` for the next cycle
(only in ``port_pipeline_read_stall``).

The model contains the judged flit (the judge stage of ``trc_context_table``),
the context table with the open order and the rule 7 step, the free bitmap,
the write buffer entries with their payload and link parts, the append
register and its spare, the payload and link write ports, the tracking of the
queue write at the link port (chain and depth), the discard queue with a fence
for each descriptor and the registered retirement, the two chains of each
class (count, head, the tail's closing slot and last slot, whether the tail's
closing entry is still open, refill wait, count of refills to ignore), the
append, pop and refill turns, ``cq_valid``, ``cq_desc``, ``dd_valid``, the
budget's load and the slots granted in the last cycle, the interleaver's pop
register and tick count, and the bank controller with its message read,
discard walk, ``release`` and ``refill``. The link bank and payload bank hold
the real link entries and, for each slot, the message and position of the
flit written there.

The pipeline runs as follows.

- A message read takes both banks in each cycle in which it runs. A discard
  walk reads the link bank in the cycles without a message read, so the two
  can interleave. Writes take every cycle in which their bank is not read.
- The interleaver grants from the registered ``cq_valid``, the highest class
  first. ``cq_pop`` and the start follow in the next cycle, and the read in
  the cycle after. The next grant waits for the header tick and one tick for
  each flit of the message. ``read_stall`` stops the ticks, and one cycle
  later the read.
- ``dd_accept`` is 1 while no discard walk runs. ``release`` and ``refill``
  reach the port one cycle after the read. The refill comes straight from the
  link bank's output after the read of the closing entry, which is the last
  slot but one, or the only slot of a one-flit message.
- A buffer entry retires in order once its payload write and its link part
  have been written. The last flit of a message has no link part. It retires
  into the append register, or into the spare behind it, where it waits for
  its append.
- An append is taken in a cycle without a pop. To an empty chain it makes the
  message the head. To any other chain it writes the tail's closing entry as
  ``{tail_last_slot, 1, descriptor}``. A chain that holds one message whose
  closing entry is still open gets it written alone as ``{last_slot, 0, 0}``
  once no link part waits and no append to that chain is waiting. Queue
  writes go to the link write port ahead of link parts.
- ``cq_valid`` and ``dd_valid`` are registered and obey the budget.

The model checks the following.

- A message read reaches only slots of that message, each holding the flit
  of its position, written before the read. A discard walk reaches only slots
  of the abandoned message. Every link followed has been written.
- A link part is written only into an unwritten entry of a slot of its own
  message. A queue write goes only into a slot of the chain's tail message,
  never changes the slot link already in the entry, and carries a descriptor
  at most once.
- Every payload write lands in a slot of its own message, so no write of an
  abandoned flit follows its walk.
- Every refill that the port takes carries a descriptor, no refill comes that
  the port does not expect, and a chain is never popped and refilled in one
  cycle.
- The offer does not change between grant and pop, the port pops the message
  that was granted, and messages are granted in the order in which they
  completed within their class.
- A slot is free exactly when no message owns it, and the partner's credits
  plus the slots in use plus the judged flit equal the slot count.
- The budget's load plus the slots granted in the last cycle equals twice the
  buffered flits plus the slots still owed to reads and walks.
- No admitted flit finds the write buffer full (see Scaling).
- No state is stuck.
- These paths are reached: a closing entry written alone, a closing entry
  written again by an append, a pop that meets its head's queue write in the
  cycle in which the write is accepted, a chain head refilled, and a discard
  walk taken.

The model leaves out:

- the rate switch and the core reset, which are in the message model;
- credit timing, since credits return in the cycle in which the slot is freed
  or the flit dropped, which lets the partner send earlier than in the design;
- the slot allocator's search and its queue of free slots, so any free slot
  may be taken, also one released in the cycle before;
- the pin register of the link receiver, rule 1, the sequence field, the
  counters and the count reports;
- ``read_stall`` in all runs but ``port_pipeline_read_stall``;
- other ports, which show only as cycles without a grant or with
  ``read_stall``;
- a queue write still waiting at the link port when its head is popped, and
  with it the dropped write (``lw_cancel``), which these sizes do not reach
  (see Scaling);
- the buffer overflow margin and the depth of the discard queue (see
  Scaling).

We had to decide:

- Released slots lose their link entry and payload in the model, so a read of
  a slot that was not written since is caught.
- The allocator may take any free slot. This covers find-first-free.
- The closing entry of a one-flit message is its only slot, and its slot link
  points at itself. No read follows it.

Rules as built
--------------

The RTL settles the cases below as follows, and the models check these rules.

- Rule 7 (L2). The context table counts the slots held by open messages. When
  the count reaches the slot count, it starts rule 7 in a cycle without a
  judged flit, one or two cycles after the flit that filled the last slot, and
  abandons its oldest open message in the next. The logic is built only above
  36 sources.
- Core reset (L1, L4). From the core reset until the restart code is sent,
  every flit is dropped without a credit and without a count. The restart is
  sent once ``hold_request`` is low. A core reset outside a switch raises
  ``hold_request`` and holds it for 16 cycles after the reset ends. During a
  switch the sequence goes on.
- Discard fence (P1). A discard descriptor keeps the number of write buffer
  entries present when its message was abandoned, less those retired since,
  counted from the registered retirement. It is offered only when all of them
  have retired, so every payload and link write of the message is in the
  banks. The descriptor registers show a new head one cycle after it arrives
  or after a walk is taken, and message offers are held from the cycle in
  which the head has one retirement left.
- Bypass of a waiting queue write (P2). The port tracks the queue write at its
  link port by chain and by the number of messages ahead of the one whose
  closing entry it writes. A head whose closing entry is being written is not
  offered. Because ``cq_valid`` is registered, a pop can still meet such a
  write loaded in the cycle before. The port then takes the chain's next head
  from the write's descriptor, drops the write if it still waits, and ignores
  the refill of that pop. The model passes without the block on the offer,
  because the bypass alone keeps such a pop correct.
- Append after a pop (P3). An append waits one cycle whenever the port is
  popped, so that it sees its chain as the pop leaves it.
- Closing entry before the offer (P4). A chain that holds one message whose
  closing entry is open does not offer it. The entry is written alone, and a
  later append writes it again with the same slot link and the next message's
  descriptor, so a closing entry is written at most twice.
- Budget. The port keeps one running load, twice the buffered flits plus the
  read cycles owed to walks granted or accepted and not yet released. A pop or
  an accepted discard enters the load one cycle late, and no offer is made in
  that cycle. A walk of n slots is offered while load + n <= 12. A message is
  offered alone only if every message offered now also fits, and after a pop
  its length is added to that of the popped message. A discard descriptor
  must fit together with every message offered now, or with the popped one.
  No message is offered while a discard descriptor is offered or will be
  ready within one retirement.

Counterexamples and rule changes
--------------------------------

Each counterexample below was found on the rules as first written. The table
gives the rule as the RTL has it, and the run of ``protocol/run_models.sh``
that takes the rule back out and finds the counterexample again.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace in short
     - Rule as built
     - Run
   * - L1, restart on a busy link
     - The partner launches a flit. ``rst_core_n`` pulses, no switch is in
       progress, and the port sends the restart code while the flit is still
       in flight. The flit lands after the restart and takes a slot (or is
       dropped with a credit), so the partner ends with one credit more than
       there are slots.
     - Flits are dropped without a credit from the core reset until the
       restart code is sent, and the restart waits for ``hold_request``,
       which falls 16 cycles after the reset at the earliest.
     - ``link_L1``
   * - L2, rule 7 at 36 sources or fewer
     - At 5 slots, sources A and B each hold 2 slots. B starts again, so its
       2 slots go to a discard descriptor and the new start takes the fifth
       slot. No slot is free and no completed message waits, so rule 7
       abandons A, although the discard will free 2 slots. At full size, 35
       sources hold 7 slots each, a 36th restarts over its 7, and 3 slots are
       in a message being read.
     - Rule 7 applies only when every slot belongs to an open message.
     - ``link_L2``
   * - L3, new switch on an old quiet
     - A switch ends and ``switch_request`` falls. The core releases its
       freeze. A second write of ``RATE`` starts the next switch at once, and
       the rate controller still sees ``quiet`` from the first switch, so it
       closes the clocks while the core runs.
     - The rate controller raises ``switch_request`` only while it sees
       ``quiet`` low.
     - ``link_L3``
   * - L4, core reset during a switch
     - After ``quiet`` is seen, ``rst_core_n`` pulses. After the release the
       core's copy of ``switch_request`` is at its reset value 0, so the
       sequencer lowers ``hold_request`` and the port sends its restart and
       credits while the clocks change.
     - The switch state of ``trc_rate_seq`` is reset only at power-on, so a
       core reset leaves a switch in progress alone, and each port keeps its
       own hold until its restart.
     - ``link_L4``
   * - L5, rule 7 after quiet
     - At 4 slots the flit that fills the last slot arrives while a switch
       drains. The sequencer reports quiet before rule 7 has run, and the
       discard descriptor that rule 7 then makes is pending while the clocks
       change.
     - A port with rule 7 due is not drained. The context table starts rule
       7 at most two cycles after that flit, while the flit's buffer entry or
       the judge stage still keeps ``drained`` low, and the sequencer gives
       ``quiet`` only after 8 idle cycles in a row.
     - ``link_L5``
   * - P1, discard walk ahead of its writes
     - At 6 slots, source 1 has two flits, and the link write from its head
       to its second flit waits while the bank reads a 3-flit message. Its
       third flit without ``end`` abandons the message (rule 5). Without a
       fence the descriptor is accepted during the read and walked right
       after it, and the walk reads the head's link entry before it is
       written.
     - Discard fence.
     - none, not found again at these sizes (see Scaling)
   * - P2, read overtakes an append
     - Chain A holds m1 and chain B holds m2. m3 completes, and its append
       to A loads the write of m1's queue link in the cycle in which
       ``cq_valid`` for m1 is registered. The interleaver grants m1, and a
       discard walk holds the link bank, so the write still waits at the pop.
       Without the bypass the port waits for a refill, the read returns m1's
       entry without a descriptor, and m3 is lost.
     - Bypass of a waiting queue write.
     - none, not found again at these sizes (see Scaling)
   * - P3, append and pop in one cycle
     - Chain A holds m1 alone, a one-flit message, and chain B holds m2. m1
       is popped in the cycle in which m3's append to A is taken. The append
       sees one message in A and loads the write of m1's closing entry. The
       write waits behind the read of m1 and lands after m1's slot has been
       released, and m3 is lost.
     - Append after a pop.
     - ``port_pipeline_P3``
   * - P4, closing entry open at the offer
     - A message of two or three flits completes alone in its chain. Its last
       flit leaves the link to the last slot to the closing entry, which has
       not been written yet when the head is offered. The read of the last
       slot but one finds no link to the last slot.
     - Closing entry before the offer.
     - ``port_pipeline_P4``

The models first fixed P2 by holding ``cq_valid`` at 0 while an append to the
chain in turn waited, and P3 by delaying such an append by one cycle. Before
that, P2 was fixed by making an append wait while the only message of its
chain was offered. The wait has no bound while the interleaver serves other
ports, and it stops the write buffer, so it was dropped. The RTL first settled
P3 with a direct head, which made an append to a chain of one message popped
in the same cycle the chain's head at once. When the queue link moved from the
head slot to the closing entry, the RTL took the one-cycle wait on every pop
instead, and the model follows it. The model also first offered a discard
descriptor only once every link part ahead of it had been written. The RTL now
waits for every buffer entry ahead of it to retire, and the model agrees.

For L4 we tried two smaller fixes first, and the model rejected both. With
the synchronizer reset to 1, a core reset with no switch in progress raises
``quiet`` with no request, and a switch that starts next takes it as its
answer while the core runs. With a sequencer that waits for its synchronizer
after the reset and reports ``quiet`` only while it sees the request, the
``quiet`` that the reset cleared is raised again for the old request after the
controller has finished with it. The next switch then takes that ``quiet`` as
its answer while the core runs.

L5 was found when rule 7 was made a step of its own. The RTL meets it through
its timing, and no testbench run can reach it at the default number of
sources.

Tests
-----

Each case has a testbench run (its ``+test=`` name) that drives it, as far as
the default number of sources allows, besides its model run.

.. list-table::
   :header-rows: 1

   * - Case
     - Testbench run
   * - L1
     - ``reset_core``: a one-cycle core reset that falls while a flit is on
       the link, and one a cycle after a flit, with partners that stop as
       late as they may. Once idle, each partner must hold exactly the slot
       count of credits and ``FREE_SLOTS`` must read it.
   * - L2
     - ``review``: every source holds a 7-flit open message, the other slots
       hold completed messages behind a stalled sink, and one source restarts
       over its message with the last credit. No overflow may be counted.
       Rule 7 itself is built only above 36 sources, so the case at full size
       rests on ``link_4_slots`` and ``port_pipeline_4_slots``.
   * - L3
     - ``rate_switch``: a second write of ``RATE`` early in a switch, and one
       just after ``link_rate_low`` changes
   * - L4
     - ``reset_core``: a core reset after hold, while draining, with the
       clocks changing and after ``link_rate_low`` has changed, and at eight
       points spread over a switch in each direction
   * - L5
     - none, since rule 7 is not built at the default number of sources
   * - P1
     - ``review``: an eighth flit without ``end`` and a new start abandon
       messages while an 8-flit message is read, in several orders
   * - P2, P3
     - ``review``: two chains of one class each hold a message, and a third
       completes 0 to 7 cycles after them while the first is offered, also
       with the sink stalled and the bank reading, and (port 2) behind a
       discard walk of 3 to 7 slots. ``make bench-covers`` binds covers into
       the ports and fails the run unless a pop meets its queue write held by
       such a walk.
   * - P4
     - ``review`` (port 1): 28 messages of 2 to 8 flits complete alone in
       their chain while an 8-flit read and a discard walk hold the link bank
       and link parts of other messages wait; each must reach memory intact.
       The cover build counts the lone heads held with their closing entry
       open. Lengths 2 to 5 reach that window; 6 to 8 are held earlier by
       the bank budget.
