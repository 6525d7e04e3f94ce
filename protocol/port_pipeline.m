const
  SOURCES: 2;
  CLASSES: 1;
  SLOTS: 6;
  MAX_FLITS: 3;                  -- message limit, 8 in the design
  BUFFER: 8;                     -- write buffer entries, as in the design
  LATENCY: 4;                    -- grant latency in the budget, as in the design
  READ_STALL: 0;                 -- 1 lets the interleaver pause reads

type
  source_t: scalarset(SOURCES);
  slot_t: scalarset(SLOTS);
  class_t: 0..CLASSES-1;
  chain_t: 0..1;
  credit_t: 0..SLOTS;
  length_t: 0..MAX_FLITS;
  buffer_count_t: 0..BUFFER;
  load_t: 0..63;
  port_state_t: enum {WAITING, ISSUED, WRITTEN};

  descriptor_t: record
    source: source_t;
    length: length_t;
    head: slot_t;
  end;

  link_entry_t: record
    next: slot_t;
    valid: boolean;
    descriptor: descriptor_t;
  end;

  flit_t: record
    source: source_t;
    start: boolean;
    last: boolean;
    class: class_t;
    index: length_t;             -- position in the partner's message, 0 for a stray flit
  end;

  context_t: record
    open: boolean;
    class: class_t;
    count: length_t;
    head: slot_t;
    tail: slot_t;                -- last slot
    age: 0..SOURCES-1;
  end;

  entry_t: record
    slot: slot_t;
    message: slot_t;             -- head slot of the flit's message
    index: length_t;
    payload: port_state_t;
    linked: boolean;             -- not the first flit of its message
    link_slot: slot_t;           -- previous slot of the message
    link: boolean;               -- a link part, which the last flit leaves to its closing entry
    link_state: port_state_t;
    last: boolean;
    class: class_t;
    descriptor: descriptor_t;
  end;

  append_t: record
    class: class_t;
    descriptor: descriptor_t;
    closing: slot_t;             -- last slot but one, or the only slot
    last: slot_t;
    pending: boolean;            -- closing entry still to be written
  end;

  link_write_t: record
    valid: boolean;
    chain: boolean;              -- a closing entry, from an append or alone
    message: slot_t;             -- owner of the slot written, for the checks
    slot: slot_t;
    entry: link_entry_t;
  end;

  chain_write_t: record
    pending: boolean;
    class: class_t;
    chain: chain_t;
    depth: credit_t;             -- messages ahead of the one whose entry is written
    has_descriptor: boolean;
    descriptor: descriptor_t;
  end;

  discard_t: record
    head: slot_t;
    count: length_t;
    fence: buffer_count_t;       -- older buffer entries still to retire
  end;

  chain_state_t: record
    count: credit_t;
    head_valid: boolean;
    head: descriptor_t;
    tail_closing: slot_t;
    tail_last: slot_t;
    tail_message: slot_t;        -- head slot of the tail, for the checks
    tail_pending: boolean;
    refill_wait: boolean;
    refill_skip: 0..3;
  end;

  pop_t: record
    valid: boolean;
    class: class_t;
    descriptor: descriptor_t;
  end;

  read_t: record
    active: boolean;
    class: class_t;
    descriptor: descriptor_t;
    slot: slot_t;
    position: length_t;
  end;

  discard_walk_t: record
    active: boolean;
    head: slot_t;
    count: length_t;
    slot: slot_t;
    position: length_t;
  end;

  release_t: record
    valid: boolean;
    slot: slot_t;
  end;

  refill_t: record
    valid: boolean;
    class: class_t;
    entry: link_entry_t;
  end;

  payload_t: record
    message: slot_t;
    index: length_t;
  end;

  completed_t: record
    entries: array [0..SLOTS-1] of descriptor_t;
    count: 0..SLOTS;
  end;

var
  -- PARTNER
  partner_credits: credit_t;
  partner_sent: boolean;         -- a flit left in the previous cycle
  partner_index: array [source_t] of length_t;

  -- PORT
  arrival: flit_t;               -- flit being judged
  arrival_valid: boolean;
  context: array [source_t] of context_t;
  inject: boolean;               -- rule 7 judged in this cycle
  order_pending: boolean;        -- open order updated in the previous cycle
  free: array [slot_t] of boolean;
  buffer: array [0..BUFFER-1] of entry_t;
  buffer_count: buffer_count_t;
  appends: array [0..1] of append_t;   -- append register and its spare
  append_count: 0..2;
  lw: link_write_t;
  chain_write: chain_write_t;
  discards: array [0..SLOTS-1] of discard_t;
  discard_count: 0..SLOTS;
  head_loaded: boolean;          -- the discard descriptor registers show the head entry
  retired: boolean;              -- a buffer entry retired in the previous cycle
  dd_valid: boolean;
  chain: array [class_t] of array [chain_t] of chain_state_t;
  append_turn: array [class_t] of chain_t;
  pop_turn: array [class_t] of chain_t;
  refill_turn: array [class_t] of chain_t;
  cq_valid: array [class_t] of boolean;
  cq_desc: array [class_t] of descriptor_t;
  load: load_t;                  -- twice the buffered flits and the read cycles owed
  pending_slots: 0..2*MAX_FLITS; -- reads granted in the previous cycle

  -- INTERLEAVER
  pop: pop_t;                    -- cq_pop at the port, start_valid at the bank controller
  ticks: length_t;               -- payload ticks still owed after this cycle
  tick_free: boolean;            -- no tick owed from the next cycle on
  stall: boolean;                -- read_stall
  run: boolean;                  -- the bank controller's copy of !read_stall

  -- BANK CONTROLLER AND BANKS
  read: read_t;
  discard_walk: discard_walk_t;
  release: release_t;
  refill: refill_t;
  link_bank: array [slot_t] of link_entry_t;
  payload_bank: array [slot_t] of payload_t;

  -- REFERENCE
  owner: array [slot_t] of slot_t;
  completed: array [class_t] of completed_t;

-- HELPERS

-- Rule 7 exists in the design only above 36 sources, where open messages can
-- hold every slot.
function oldest_abandon(): boolean;
begin
  return SOURCES * (MAX_FLITS - 1) >= SLOTS;
end;

function open_slots(): credit_t;
var total: credit_t;
begin
  total := 0;
  for source: source_t do
    if context[source].open then total := total + context[source].count; end;
  end;
  return total;
end;

function open_messages(): 0..SOURCES;
var total: 0..SOURCES;
begin
  total := 0;
  for source: source_t do
    if context[source].open then total := total + 1; end;
  end;
  return total;
end;

function slots_in_use(): credit_t;
var total: credit_t;
begin
  total := 0;
  for slot: slot_t do
    if !free[slot] then total := total + 1; end;
  end;
  return total;
end;

function admits(flit: flit_t): boolean;
begin
  if flit.start then return true; end;
  if !context[flit.source].open then return false; end;
  return context[flit.source].count < MAX_FLITS - 1 | flit.last;
end;

function same(a: descriptor_t; b: descriptor_t): boolean;
begin
  return a.source = b.source & a.length = b.length & a.head = b.head;
end;

-- Budget of the banks: a walk of n more slots fits while the load plus n stays
-- within twice the buffer entries less the grant latency
function fits(slots: 0..3*MAX_FLITS): boolean;
begin
  return load + slots <= 2 * BUFFER - LATENCY;
end;

function link_parts_waiting(): boolean;
begin
  for e := 0 to BUFFER - 1 do
    if e < buffer_count then
      if buffer[e].link then
        if buffer[e].link_state = WAITING then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure close(source: source_t);
begin
  if oldest_abandon() then
    for other: source_t do
      if context[other].open then
        if context[other].age > context[source].age then
          context[other].age := context[other].age - 1;
        end;
      end;
    end;
  end;
  undefine context[source];
  context[source].open := false;
end;

procedure abandon(source: source_t; fence: buffer_count_t);
begin
  assert discard_count < SLOTS "discard queue overflow";
  undefine discards[discard_count];
  discards[discard_count].head := context[source].head;
  discards[discard_count].count := context[source].count;
  discards[discard_count].fence := fence;
  discard_count := discard_count + 1;
  close(source);
end;

-- CYCLE

-- One core cycle of the port and its bank controller. Every register takes its
-- next value from the values of this cycle.
procedure cycle(send: boolean; source: source_t; start: boolean; last: boolean; class: class_t;
                slot: slot_t; offer: boolean; stall_next: boolean);
var old_chain: array [class_t] of array [chain_t] of chain_state_t;
    old_lw: link_write_t;
    old_write: chain_write_t;
    old_pop_turn: array [class_t] of chain_t;
    old_refill_turn: array [class_t] of chain_t;
    open_before: credit_t;
    count_before: buffer_count_t;
    discards_before: 0..SLOTS;
    tick_base: length_t;
    read_cycle: boolean;
    discard_cycle: boolean;
    pw_accept: boolean;
    lw_accept: boolean;
    lw_free: boolean;
    dd_taken: boolean;
    read_slot: slot_t;
    new_read: read_t;
    new_discard_walk: discard_walk_t;
    new_release: release_t;
    new_refill: refill_t;
    new_pop: pop_t;
    hold: boolean;
    new_pending: 0..2*MAX_FLITS;
    new_load: 0..80;
    offered_fits: boolean;
    discard_budget: boolean;
    fence_head: buffer_count_t;
    head_ready: boolean;
    ready_next: boolean;
    ready_soon: boolean;
    capture: boolean;
    append_valid: boolean;
    append_class: class_t;
    append_chain: chain_t;
    append_nonempty: boolean;
    append_write: boolean;
    append_ready: boolean;
    append_take: boolean;
    close_any: boolean;
    close_class: class_t;
    close_chain: chain_t;
    close_write: boolean;
    chain_write_valid: boolean;
    chain_write_done: boolean;
    appended: boolean;
    direct: boolean;
    popped: boolean;
    refilled: boolean;
    skipped: boolean;
    used: boolean;
    blocked: boolean;
    head_fits: boolean;
    refill_fits: boolean;
    turn: chain_t;
    head_done: boolean;
    retire: boolean;
    pushed: boolean;
    found: boolean;
    flit: flit_t;
    oldest: source_t;
    class_granted: class_t;
    order_update: boolean;
    entry: entry_t;
begin
  old_chain := chain;
  old_lw := lw;
  old_write := chain_write;
  old_pop_turn := pop_turn;
  old_refill_turn := refill_turn;
  open_before := open_slots();
  count_before := buffer_count;
  discards_before := discard_count;
  undefine new_release;
  new_release.valid := false;
  undefine new_refill;
  new_refill.valid := false;
  undefine new_pop;
  new_pop.valid := false;
  new_read := read;
  new_discard_walk := discard_walk;
  order_update := false;
  pushed := false;

  -- INTERLEAVER: strict priority between classes
  if offer then
    found := false;
    for c: class_t do
      if !found & cq_valid[c] then
        found := true;
        class_granted := c;
      end;
    end;
    new_pop.valid := true;
    new_pop.class := class_granted;
    new_pop.descriptor := cq_desc[class_granted];
    assert completed[class_granted].count > 0 "message offered that never completed";
    assert same(cq_desc[class_granted], completed[class_granted].entries[0])
           "message offered out of completion order";
    for i := 0 to SLOTS - 2 do
      completed[class_granted].entries[i] := completed[class_granted].entries[i + 1];
    end;
    undefine completed[class_granted].entries[SLOTS - 1];
    completed[class_granted].count := completed[class_granted].count - 1;
  end;

  -- A grant is followed by a header tick and one tick for each payload flit.
  -- Ticks stop while read_stall is high, and the bank controller pauses one
  -- cycle later, so the next grant never meets a read in progress.
  tick_base := pop.valid ? pop.descriptor.length : ticks;
  if !stall & tick_base > 0 then tick_base := tick_base - 1; end;
  ticks := tick_base;
  tick_free := ticks = 0 & !offer;

  -- BANK CONTROLLER: message read, then discard walk, then the port's writes
  read_cycle := read.active & run;
  discard_cycle := discard_walk.active & !read_cycle;
  pw_accept := !read_cycle;
  lw_accept := !read_cycle & !discard_cycle;
  dd_taken := dd_valid & !discard_walk.active;

  if read_cycle then
    read_slot := read.slot;
    assert !free[read_slot] "read reaches a free slot";
    assert owner[read_slot] = read.descriptor.head "read reaches a slot of another message";
    assert !isundefined(payload_bank[read_slot].index) "flit read before it was written";
    assert payload_bank[read_slot].message = read.descriptor.head &
           payload_bank[read_slot].index = read.position + 1 "wrong flit read";

    -- The closing entry carries the queue link
    if read.position + 2 = read.descriptor.length | read.descriptor.length = 1 then
      new_refill.valid := true;
      new_refill.class := read.class;
      new_refill.entry := link_bank[read_slot];
    end;
    new_release.valid := true;
    new_release.slot := read_slot;
    if read.position + 1 = read.descriptor.length then
      undefine new_read;
      new_read.active := false;
    else
      assert !isundefined(link_bank[read_slot].next) "read follows a link that was never written";
      new_read.slot := link_bank[read_slot].next;
      new_read.position := read.position + 1;
    end;
  elsif discard_cycle then
    read_slot := discard_walk.slot;
    assert !free[read_slot] "discard walk reaches a free slot";
    assert owner[read_slot] = discard_walk.head "discard walk reaches a slot of another message";
    new_release.valid := true;
    new_release.slot := read_slot;
    if discard_walk.position + 1 = discard_walk.count then
      undefine new_discard_walk;
      new_discard_walk.active := false;
    else
      assert !isundefined(link_bank[read_slot].next) "discard walk follows a link that was never written";
      new_discard_walk.slot := link_bank[read_slot].next;
      new_discard_walk.position := discard_walk.position + 1;
    end;
  end;

  if pop.valid then
    assert !read.active "message read started during another";
    new_read.active := true;
    new_read.class := pop.class;
    new_read.descriptor := pop.descriptor;
    new_read.slot := pop.descriptor.head;
    new_read.position := 0;
  end;
  cover dd_taken "discard walk taken";
  if dd_taken then
    new_discard_walk.active := true;
    new_discard_walk.head := discards[0].head;
    new_discard_walk.count := discards[0].count;
    new_discard_walk.slot := discards[0].head;
    new_discard_walk.position := 0;
  end;

  -- BANK WRITES
  for e := 0 to BUFFER - 1 do
    if e < buffer_count then
      if buffer[e].payload = ISSUED & pw_accept then
        buffer[e].payload := WRITTEN;
        assert !free[buffer[e].slot] & owner[buffer[e].slot] = buffer[e].message
               "payload written to a slot of another message";
        payload_bank[buffer[e].slot].message := buffer[e].message;
        payload_bank[buffer[e].slot].index := buffer[e].index;
      end;
    end;
  end;

  if lw.valid & lw_accept then
    assert !free[lw.slot] "link write to a free slot";
    assert owner[lw.slot] = lw.message "link written to a slot of another message";
    if lw.chain then
      -- A lone message's closing entry may be written alone and then again
      -- by the next append, with the same slot link
      if !isundefined(link_bank[lw.slot].next) then
        assert link_bank[lw.slot].next = lw.entry.next "closing entry changes its slot link";
        assert !link_bank[lw.slot].valid "closing entry written twice with a descriptor";
        cover true "closing entry written again by an append";
      end;
      link_bank[lw.slot] := lw.entry;
    else
      assert isundefined(link_bank[lw.slot].next) "link part written over a written entry";
      for e := 0 to BUFFER - 1 do
        if e < buffer_count then
          if buffer[e].link then
            if buffer[e].link_state = ISSUED then
              buffer[e].link_state := WRITTEN;
            end;
          end;
        end;
      end;
      link_bank[lw.slot] := lw.entry;
    end;
  end;
  lw_free := !lw.valid | lw_accept;

  -- PORT: retirement of the buffer head, blocked for a last flit while the
  -- append register and its spare are both full
  retire := false;
  if buffer_count > 0 then
    head_done := buffer[0].payload = WRITTEN & (!buffer[0].link | buffer[0].link_state = WRITTEN);
    retire := head_done & !(buffer[0].last & append_count = 2);
  end;

  -- PORT: append, closing write and the bypass of a waiting queue write
  capture := false;
  if pop.valid then
    assert !isundefined(cq_desc[pop.class].head) "the offer changed between grant and pop";
    assert same(cq_desc[pop.class], pop.descriptor) "the offer changed between grant and pop";
    if old_write.pending then
      capture := old_write.has_descriptor & old_write.depth = 0 &
                 old_write.class = pop.class & old_write.chain = pop_turn[pop.class];
    end;
  end;

  append_valid := append_count > 0;
  append_nonempty := false;
  append_class := 0;
  append_chain := 0;
  if append_valid then
    append_class := appends[0].class;
    append_chain := append_turn[append_class];
    append_nonempty := old_chain[append_class][append_chain].count != 0;
  end;
  append_write := append_valid & append_nonempty;

  -- An append waits while the port is popped, so that it sees its chain as
  -- the pop leaves it
  append_ready := append_valid & !pop.valid;

  close_any := false;
  close_class := 0;
  close_chain := 0;
  for c: class_t do
    for k: chain_t do
      if !close_any & old_chain[c][k].count = 1 then
        if old_chain[c][k].tail_pending & !(append_valid & append_class = c & append_chain = k) then
          close_any := true;
          close_class := c;
          close_chain := k;
        end;
      end;
    end;
  end;

  close_write := close_any & !link_parts_waiting() & !append_write;
  chain_write_valid := (append_write & append_ready) | close_write;
  cover close_write & lw_free "closing entry written alone";
  cover capture & lw_free "pop meets its head's queue write as it is written";
  chain_write_done := chain_write_valid & lw_free;
  append_take := append_ready & (!append_nonempty | chain_write_done);

  -- PORT: chain update
  for c: class_t do
    for k: chain_t do
      alias old: old_chain[c][k]; target: chain[c][k] do
        appended := append_ready & append_class = c & append_chain = k &
                    (old.count = 0 | lw_free);
        direct := appended & old.count = 0;
        popped := pop.valid & pop.class = c & pop_turn[c] = k;
        refilled := refill.valid & refill.class = c & refill_turn[c] = k;
        skipped := refilled & old.refill_skip != 0;
        used := refilled & old.refill_skip = 0 & old.refill_wait;
        assert !(refilled & old.refill_skip = 0 & !old.refill_wait) "refill that no chain waits for";
        assert !(popped & used) "pop and refill of one chain in one cycle";

        if appended then
          target.count := old.count + 1;
        elsif popped then
          target.count := old.count - 1;
        end;

        if popped & (old.count = 1 | capture) then
          if !skipped then
            assert old.refill_skip < 3 "refill skip count overflow";
            target.refill_skip := old.refill_skip + 1;
          end;
        elsif skipped then
          target.refill_skip := old.refill_skip - 1;
        end;

        if used then
          assert !isundefined(refill.entry.valid) "refill without a descriptor";
          assert refill.entry.valid "refill without a descriptor";
          cover true "chain head refilled";
          target.head_valid := true;
          target.head := refill.entry.descriptor;
          target.refill_wait := false;
        elsif popped then
          assert old.head_valid "pop of an empty chain head";
          assert same(old.head, pop.descriptor) "pop of another message";
          target.head_valid := capture;
          target.refill_wait := old.count != 1 & !capture;
          if capture then
            target.head := old_write.descriptor;
          else
            undefine target.head;
          end;
        elsif direct then
          target.head_valid := true;
          target.head := appends[0].descriptor;
        end;

        if appended then
          target.tail_closing := appends[0].closing;
          target.tail_last := appends[0].last;
          target.tail_message := appends[0].descriptor.head;
          target.tail_pending := appends[0].pending;
        elsif close_write & chain_write_done & close_class = c & close_chain = k then
          target.tail_pending := false;
        end;
        if target.count = 0 then
          undefine target.tail_closing;
          undefine target.tail_last;
          undefine target.tail_message;
          undefine target.tail_pending;
        end;
      end;
    end;
  end;

  -- PORT: queue write at the link port
  if chain_write_done then
    undefine chain_write;
    chain_write.pending := true;
    chain_write.has_descriptor := append_write;
    if append_write then
      chain_write.class := append_class;
      chain_write.chain := append_chain;
      chain_write.depth := old_chain[append_class][append_chain].count - 1;
      chain_write.descriptor := appends[0].descriptor;
    else
      chain_write.class := close_class;
      chain_write.chain := close_chain;
      chain_write.depth := 0;
    end;
  elsif capture | (old_lw.valid & old_lw.chain & lw_accept) then
    undefine chain_write;
    chain_write.pending := false;
  elsif old_write.pending & pop.valid then
    if pop.class = old_write.class & old_pop_turn[pop.class] = old_write.chain &
       old_write.depth != 0 then
      chain_write.depth := old_write.depth - 1;
    end;
  end;

  for c: class_t do
    if append_take & append_class = c then append_turn[c] := 1 - append_turn[c]; end;
    if pop.valid & pop.class = c then pop_turn[c] := 1 - pop_turn[c]; end;
    if refill.valid & refill.class = c then refill_turn[c] := 1 - refill_turn[c]; end;
  end;

  -- PORT: link write port, queue writes ahead of link parts. A write that a
  -- pop captured only empties the port.
  if !lw_free then
    if capture then
      assert lw.chain "captured write is not a queue write";
      undefine lw;
      lw.valid := false;
    end;
  elsif chain_write_valid then
    undefine lw;
    lw.valid := true;
    lw.chain := true;
    if append_write then
      alias tail: old_chain[append_class][append_chain] do
        lw.message := tail.tail_message;
        lw.slot := tail.tail_closing;
        lw.entry.next := tail.tail_last;
        lw.entry.valid := true;
        lw.entry.descriptor := appends[0].descriptor;
      end;
    else
      alias tail: old_chain[close_class][close_chain] do
        lw.message := tail.tail_message;
        lw.slot := tail.tail_closing;
        lw.entry.next := tail.tail_last;
        lw.entry.valid := false;
      end;
    end;
  else
    undefine lw;
    lw.valid := false;
    found := false;
    for e := 0 to BUFFER - 1 do
      if e < buffer_count & !found then
        if buffer[e].link then
          if buffer[e].link_state = WAITING then
            found := true;
            buffer[e].link_state := ISSUED;
            lw.valid := true;
            lw.chain := false;
            lw.message := buffer[e].message;
            lw.slot := buffer[e].link_slot;
            lw.entry.next := buffer[e].slot;
            lw.entry.valid := false;
          end;
        end;
      end;
    end;
  end;

  -- PORT: payload write port
  found := false;
  for e := 0 to BUFFER - 1 do
    if e < buffer_count then
      if buffer[e].payload = ISSUED then found := true; end;
    end;
  end;
  if !found then
    for e := 0 to BUFFER - 1 do
      if e < buffer_count & !found then
        if buffer[e].payload = WAITING then
          found := true;
          buffer[e].payload := ISSUED;
        end;
      end;
    end;
  end;

  -- PORT: append register and spare
  if append_take then
    appends[0] := appends[1];
    undefine appends[1];
    append_count := append_count - 1;
  end;
  if retire then
    if buffer[0].last then
      undefine appends[append_count];
      appends[append_count].class := buffer[0].class;
      appends[append_count].descriptor := buffer[0].descriptor;
      appends[append_count].last := buffer[0].slot;
      appends[append_count].pending := buffer[0].linked;
      if buffer[0].linked then
        appends[append_count].closing := buffer[0].link_slot;
      else
        appends[append_count].closing := buffer[0].slot;
      end;
      append_count := append_count + 1;
    end;
    for e := 0 to BUFFER - 2 do
      buffer[e] := buffer[e + 1];
    end;
    undefine buffer[BUFFER - 1];
    buffer_count := buffer_count - 1;
  end;

  -- PORT: discard queue. A descriptor waits until every buffer entry present
  -- at the abandon has retired, counted from the registered retirement.
  fence_head := 0;
  if discard_count > 0 then fence_head := discards[0].fence; end;
  head_ready := head_loaded & (fence_head = 0 | (fence_head = 1 & retired));
  ready_next := head_ready & !dd_taken;
  ready_soon := head_loaded & fence_head <= 1;
  hold := pending_slots != 0;

  new_pending := 0;
  if pop.valid then new_pending := pop.descriptor.length; end;
  if dd_taken then new_pending := new_pending + discards[0].count; end;

  offered_fits := true;
  for c: class_t do
    if cq_valid[c] then
      if !fits(cq_desc[c].length) then offered_fits := false; end;
    end;
  end;
  discard_budget := false;
  if ready_next then
    if pop.valid then
      discard_budget := fits(discards[0].count + cq_desc[pop.class].length);
    else
      discard_budget := fits(discards[0].count);
      for c: class_t do
        if cq_valid[c] then
          if !fits(discards[0].count + cq_desc[c].length) then discard_budget := false; end;
        end;
      end;
    end;
    discard_budget := discard_budget & !hold;
  end;

  if dd_taken then
    for i := 0 to SLOTS - 2 do
      discards[i] := discards[i + 1];
    end;
    undefine discards[SLOTS - 1];
    discard_count := discard_count - 1;
  end;
  if retired then
    for i := 0 to SLOTS - 1 do
      if i < discard_count then
        if discards[i].fence > 0 then discards[i].fence := discards[i].fence - 1; end;
      end;
    end;
  end;

  -- PORT: slot released by the bank controller
  if release.valid then
    free[release.slot] := true;
    undefine owner[release.slot];
    undefine payload_bank[release.slot];
    undefine link_bank[release.slot];
    partner_credits := partner_credits + 1;
  end;

  -- PORT: judged flit, or rule 7 when every slot is held by an open message
  if inject then
    assert !arrival_valid "flit judged in the cycle of rule 7";
    for other: source_t do
      if context[other].open then
        if context[other].age = 0 then oldest := other; end;
      end;
    end;
    abandon(oldest, count_before);
    order_update := true;
  elsif arrival_valid then
    flit := arrival;
    alias owned: context[flit.source] do
      if flit.start & owned.open then
        abandon(flit.source, count_before);
        order_update := true;
      end;

      if !admits(flit) then
        partner_credits := partner_credits + 1;
        if owned.open then
          abandon(flit.source, count_before);
          order_update := true;
        end;
      else
        if flit.start then
          owned.open := true;
          owned.class := flit.class;
          owned.count := 0;
          owned.head := slot;
          if oldest_abandon() then
            owned.age := open_messages() - 1;
          end;
          if !flit.last then order_update := true; end;
        end;

        assert free[slot] "flit admitted without a free slot";
        free[slot] := false;
        owner[slot] := owned.head;

        undefine entry;
        entry.slot := slot;
        entry.message := owned.head;
        entry.index := flit.index;
        entry.payload := WAITING;
        entry.linked := owned.count > 0;
        if entry.linked then
          entry.link_slot := owned.tail;
        end;
        entry.link := entry.linked & !flit.last;
        if entry.link then
          entry.link_state := WAITING;
        end;
        owned.tail := slot;
        owned.count := owned.count + 1;
        entry.last := flit.last;
        if flit.last then
          entry.class := owned.class;
          entry.descriptor.source := flit.source;
          entry.descriptor.length := owned.count;
          entry.descriptor.head := owned.head;
          assert completed[owned.class].count < SLOTS "too many completed messages";
          completed[owned.class].entries[completed[owned.class].count] := entry.descriptor;
          completed[owned.class].count := completed[owned.class].count + 1;
          order_update := true;
        end;

        assert buffer_count < BUFFER "admitted flit lost: write buffer full";
        buffer[buffer_count] := entry;
        buffer_count := buffer_count + 1;
        pushed := true;

        if flit.last then
          close(flit.source);
        end;
      end;
    end;
  end;

  -- PORT: offers for the next cycle. After a pop a class offers its other
  -- chain, and a refill that arrives now is offered straight away.
  for c: class_t do
    turn := old_pop_turn[c];
    if pop.valid & pop.class = c then turn := 1 - turn; end;
    alias head_chain: old_chain[c][turn] do
      blocked := old_write.pending & old_write.class = c & old_write.chain = turn &
                 old_write.depth = 0;
      if head_chain.count = 1 then
        if head_chain.tail_pending then blocked := true; end;
      end;

      head_fits := false;
      if head_chain.head_valid & !blocked then
        if pop.valid then
          head_fits := fits(head_chain.head.length + pop.descriptor.length);
        else
          head_fits := fits(head_chain.head.length) & offered_fits;
        end;
      end;

      used := false;
      refill_fits := false;
      if refill.valid & refill.class = c & old_refill_turn[c] = turn then
        if head_chain.refill_skip = 0 & head_chain.refill_wait then
          used := true;
          if !blocked then
            if pop.valid then
              refill_fits := fits(refill.entry.descriptor.length + pop.descriptor.length);
            else
              refill_fits := fits(refill.entry.descriptor.length) & offered_fits;
            end;
          end;
        end;
      end;

      cq_valid[c] := !hold & !dd_valid & !ready_soon & (head_fits | refill_fits);
      if used then
        cq_desc[c] := refill.entry.descriptor;
      elsif head_chain.head_valid then
        cq_desc[c] := head_chain.head;
      else
        undefine cq_desc[c];
      end;
    end;
  end;

  -- REGISTERS
  new_load := load + pending_slots + (pushed ? 2 : 0);
  new_load := new_load - (retire ? 2 : 0) - (release.valid ? 1 : 0);
  assert new_load <= 40 "budget load out of range";
  load := new_load;
  pending_slots := new_pending;
  dd_valid := ready_next & discard_budget;
  head_loaded := discards_before != 0 & !dd_taken;
  retired := retire;
  run := !stall;
  stall := stall_next;
  pop := new_pop;
  read := new_read;
  discard_walk := new_discard_walk;
  release := new_release;
  refill := new_refill;
  inject := oldest_abandon() & !inject & !arrival_valid & !order_pending & open_before = SLOTS;
  order_pending := oldest_abandon() & order_update;

  -- PARTNER
  undefine arrival;
  arrival_valid := send;
  partner_sent := send;
  if send then
    arrival.source := source;
    arrival.start := start;
    arrival.last := last;
    if start then
      arrival.class := class;
      partner_index[source] := 1;
    elsif partner_index[source] > 0 & partner_index[source] < MAX_FLITS then
      partner_index[source] := partner_index[source] + 1;
    end;
    arrival.index := partner_index[source];
    if last then partner_index[source] := 0; end;
    partner_credits := partner_credits - 1;
  end;
end;

-- INPUTS OF THE CYCLE

function may_send(start: boolean; class: class_t): boolean;
begin
  return partner_credits > 0 & !partner_sent & (start | class = 0);
end;

function may_grant(offer: boolean; stall_next: boolean): boolean;
begin
  return (offer -> (tick_free & !stall & exists c: class_t do cq_valid[c] end)) &
         (stall_next -> READ_STALL = 1);
end;

function admitting(): boolean;
begin
  return arrival_valid & admits(arrival);
end;

ruleset source: source_t; start: boolean; last: boolean; class: class_t; slot: slot_t;
        offer: boolean; stall_next: boolean do
  rule "cycle, flit sent, flit admitted"
    may_send(start, class) & admitting() & free[slot] & may_grant(offer, stall_next)
  ==>
  begin
    cycle(true, source, start, last, class, slot, offer, stall_next);
  end;
end;

ruleset source: source_t; start: boolean; last: boolean; class: class_t; offer: boolean;
        stall_next: boolean do
  rule "cycle, flit sent"
    may_send(start, class) & !admitting() & may_grant(offer, stall_next)
  ==>
  var none: slot_t;
  begin
    undefine none;
    cycle(true, source, start, last, class, none, offer, stall_next);
  end;
end;

ruleset slot: slot_t; offer: boolean; stall_next: boolean do
  rule "cycle, flit admitted"
    admitting() & free[slot] & may_grant(offer, stall_next)
  ==>
  var nobody: source_t;
  begin
    undefine nobody;
    cycle(false, nobody, false, false, 0, slot, offer, stall_next);
  end;
end;

ruleset offer: boolean; stall_next: boolean do
  rule "cycle"
    !admitting() & may_grant(offer, stall_next)
  ==>
  var nobody: source_t;
      none: slot_t;
  begin
    undefine nobody;
    undefine none;
    cycle(false, nobody, false, false, 0, none, offer, stall_next);
  end;
end;

-- START

startstate
begin
  partner_credits := SLOTS;
  partner_sent := false;
  for source: source_t do
    partner_index[source] := 0;
  end;

  undefine arrival;
  arrival_valid := false;
  for source: source_t do
    undefine context[source];
    context[source].open := false;
  end;
  inject := false;
  order_pending := false;
  for slot: slot_t do
    free[slot] := true;
  end;
  undefine buffer;
  buffer_count := 0;
  undefine appends;
  append_count := 0;
  undefine lw;
  lw.valid := false;
  undefine chain_write;
  chain_write.pending := false;
  undefine discards;
  discard_count := 0;
  head_loaded := false;
  retired := false;
  dd_valid := false;
  undefine chain;
  for c: class_t do
    for k: chain_t do
      chain[c][k].count := 0;
      chain[c][k].head_valid := false;
      chain[c][k].refill_wait := false;
      chain[c][k].refill_skip := 0;
    end;
    append_turn[c] := 0;
    pop_turn[c] := 0;
    refill_turn[c] := 0;
    cq_valid[c] := false;
  end;
  undefine cq_desc;
  load := 0;
  pending_slots := 0;

  undefine pop;
  pop.valid := false;
  ticks := 0;
  tick_free := true;
  stall := false;
  run := true;

  undefine read;
  read.active := false;
  undefine discard_walk;
  discard_walk.active := false;
  undefine release;
  release.valid := false;
  undefine refill;
  refill.valid := false;
  undefine link_bank;
  undefine payload_bank;

  undefine owner;
  undefine completed;
  for c: class_t do
    completed[c].count := 0;
  end;
end;

-- PROPERTIES

invariant "slot owned once or free"
  forall slot: slot_t do free[slot] = isundefined(owner[slot]) end;

invariant "credits conserved"
  partner_credits + slots_in_use() + (arrival_valid ? 1 : 0) = SLOTS;

invariant "budget load counted"
  load + pending_slots =
    2 * buffer_count +
    (read.active ? read.descriptor.length - read.position : 0) +
    (discard_walk.active ? discard_walk.count - discard_walk.position : 0) +
    (release.valid ? 1 : 0);
