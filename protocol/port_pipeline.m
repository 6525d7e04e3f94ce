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
  fence_t: 0..BUFFER+1;
  budget_t: -64..64;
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
    second: slot_t;
    tail: slot_t;                -- last slot
    age: 0..SOURCES-1;
  end;

  entry_t: record
    slot: slot_t;
    message: slot_t;             -- head slot of the flit's message
    index: length_t;
    payload: port_state_t;
    link: boolean;               -- sets next_slot of the previous slot
    link_slot: slot_t;
    link_state: port_state_t;
    last: boolean;
    class: class_t;
    descriptor: descriptor_t;
    second: slot_t;
  end;

  link_write_t: record
    valid: boolean;
    append: boolean;
    slot: slot_t;
    entry: link_entry_t;
  end;

  discard_t: record
    head: slot_t;
    count: length_t;
    fence: fence_t;              -- older link parts still to be written
  end;

  chain_state_t: record
    count: credit_t;
    head_valid: boolean;
    head: descriptor_t;
    tail_head: slot_t;
    tail_second: slot_t;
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
  lw: link_write_t;
  discards: array [0..SLOTS-1] of discard_t;
  discard_count: 0..SLOTS;
  dd_valid: boolean;
  chain: array [class_t] of array [chain_t] of chain_state_t;
  append_turn: array [class_t] of chain_t;
  pop_turn: array [class_t] of chain_t;
  refill_turn: array [class_t] of chain_t;
  cq_valid: array [class_t] of boolean;
  cq_desc: array [class_t] of descriptor_t;
  busy: credit_t;                -- slots granted or taken for a walk, not yet released
  pop_reserve: length_t;         -- largest offer of the previous cycle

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

-- Link parts still queued or at the link write port
function link_pending(): fence_t;
var total: fence_t;
begin
  total := 0;
  for e := 0 to BUFFER - 1 do
    if e < buffer_count then
      if buffer[e].link & buffer[e].link_state != WRITTEN then total := total + 1; end;
    end;
  end;
  return total;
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

procedure abandon(source: source_t; fence: fence_t);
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
    open_before: credit_t;
    offered: length_t;
    tick_base: length_t;
    room: budget_t;
    new_busy: budget_t;
    read_cycle: boolean;
    discard_cycle: boolean;
    pw_accept: boolean;
    lw_accept: boolean;
    dd_taken: boolean;
    read_slot: slot_t;
    new_read: read_t;
    new_discard_walk: discard_walk_t;
    new_release: release_t;
    new_refill: refill_t;
    new_pop: pop_t;
    new_lw: link_write_t;
    pw_valid: boolean;
    lw_part_done: boolean;
    lw_free: boolean;
    pop_capture: boolean;
    pop_with_append: boolean;
    head_done: boolean;
    is_last: boolean;
    retire: boolean;
    append_fire: boolean;
    append_load: boolean;
    append_write_needed: boolean;
    append_class: class_t;
    append_chain: chain_t;
    appended: boolean;
    popped: boolean;
    refilled: boolean;
    skipped: boolean;
    found: boolean;
    fence: fence_t;
    ready_next: boolean;
    largest: length_t;
    writing: boolean;
    flit: flit_t;
    oldest: source_t;
    class_granted: class_t;
    order_update: boolean;
    entry: entry_t;
begin
  old_chain := chain;
  old_lw := lw;
  open_before := open_slots();
  undefine new_release;
  new_release.valid := false;
  undefine new_refill;
  new_refill.valid := false;
  undefine new_pop;
  new_pop.valid := false;
  new_read := read;
  new_discard_walk := discard_walk;
  order_update := false;
  append_class := 0;
  append_chain := 0;

  -- BUDGET, from the registers of this cycle
  offered := 0;
  if !pop.valid then
    for c: class_t do
      if cq_valid[c] then
        if cq_desc[c].length > offered then offered := cq_desc[c].length; end;
      end;
    end;
  end;
  dd_taken := dd_valid & !discard_walk.active;
  room := 2 * BUFFER - LATENCY - 2 * buffer_count - busy - pop_reserve;
  if dd_valid then room := room - discards[0].count; end;
  new_busy := busy;
  if pop.valid then new_busy := new_busy + pop.descriptor.length; end;
  if dd_taken then new_busy := new_busy + discards[0].count; end;
  if release.valid then new_busy := new_busy - 1; end;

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

  if read_cycle then
    read_slot := read.slot;
    assert !free[read_slot] "read reaches a free slot";
    assert owner[read_slot] = read.descriptor.head "read reaches a slot of another message";
    assert !isundefined(payload_bank[read_slot].index) "flit read before it was written";
    assert payload_bank[read_slot].message = read.descriptor.head &
           payload_bank[read_slot].index = read.position + 1 "wrong flit read";
    if read.position = 0 then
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
  if dd_taken then
    new_discard_walk.active := true;
    new_discard_walk.head := discards[0].head;
    new_discard_walk.count := discards[0].count;
    new_discard_walk.slot := discards[0].head;
    new_discard_walk.position := 0;
  end;

  -- BANK WRITES
  pw_valid := false;
  for e := 0 to BUFFER - 1 do
    if e < buffer_count then
      if buffer[e].payload = ISSUED then
        pw_valid := true;
        if pw_accept then
          buffer[e].payload := WRITTEN;
          if !free[buffer[e].slot] & owner[buffer[e].slot] = buffer[e].message then
            payload_bank[buffer[e].slot].message := buffer[e].message;
            payload_bank[buffer[e].slot].index := buffer[e].index;
          else
            -- The flit's message was abandoned and walked, and its slot may be
            -- taken again. The new flit's own write follows in order.
            undefine payload_bank[buffer[e].slot];
          end;
        end;
      end;
    end;
  end;

  lw_part_done := false;
  if lw.valid & lw_accept then
    assert !free[lw.slot] "link write to a free slot";
    if lw.append then
      assert owner[lw.slot] = lw.slot "append written to a slot that is not a queued head";
      link_bank[lw.slot].descriptor := lw.entry.descriptor;
      link_bank[lw.slot].valid := true;
      link_bank[lw.slot].next := lw.entry.next;
    else
      lw_part_done := true;
      for e := 0 to BUFFER - 1 do
        if e < buffer_count then
          if buffer[e].link then
            if buffer[e].link_state = ISSUED then
              assert owner[lw.slot] = buffer[e].message "link written to a slot of another message";
              buffer[e].link_state := WRITTEN;
            end;
          end;
        end;
      end;
      undefine link_bank[lw.slot];
      link_bank[lw.slot].next := lw.entry.next;
      link_bank[lw.slot].valid := false;
    end;
  end;

  -- PORT: pop, and the bypass of a waiting append write
  pop_capture := false;
  if pop.valid then
    assert !isundefined(cq_desc[pop.class].head) "the offer changed between grant and pop";
    assert same(cq_desc[pop.class], pop.descriptor) "the offer changed between grant and pop";
    alias popped_chain: old_chain[pop.class][pop_turn[pop.class]] do
      assert popped_chain.head_valid "pop of an empty chain head";
      assert same(popped_chain.head, pop.descriptor) "pop of another message";
      if lw.valid & lw.append & popped_chain.count > 1 then
        pop_capture := lw.slot = popped_chain.head.head;
      end;
    end;
  end;
  lw_free := !lw.valid | lw_accept | pop_capture;

  -- PORT: retirement of the buffer head
  head_done := false;
  is_last := false;
  append_write_needed := false;
  pop_with_append := false;
  if buffer_count > 0 then
    head_done := buffer[0].payload = WRITTEN & (!buffer[0].link | buffer[0].link_state = WRITTEN);
    is_last := buffer[0].last;
    if is_last then
      append_class := buffer[0].class;
      append_chain := append_turn[append_class];
      if pop.valid then
        pop_with_append := pop.class = append_class & pop_turn[append_class] = append_chain &
                           old_chain[append_class][append_chain].count = 1;
      end;
      append_write_needed := old_chain[append_class][append_chain].count != 0 & !pop_with_append;
    end;
  end;
  retire := head_done & (!is_last | !append_write_needed | lw_free);
  append_fire := retire & is_last;
  append_load := append_fire & append_write_needed;

  -- PORT: chain update
  for c: class_t do
    for k: chain_t do
      alias old: old_chain[c][k]; target: chain[c][k] do
        appended := append_fire & append_class = c & append_turn[c] = k;
        popped := pop.valid & pop.class = c & pop_turn[c] = k;
        refilled := refill.valid & refill.class = c & refill_turn[c] = k;
        skipped := refilled & old.refill_skip != 0;

        target.count := old.count + (appended ? 1 : 0) - (popped ? 1 : 0);
        target.refill_skip := old.refill_skip - (skipped ? 1 : 0);

        if popped then
          if old.count = 1 then
            -- an append in the same cycle becomes the head at once
            target.head_valid := appended;
            if appended then
              target.head := buffer[0].descriptor;
            else
              undefine target.head;
            end;
            assert target.refill_skip < 3 "refill skip count overflow";
            target.refill_skip := target.refill_skip + 1;
          elsif pop_capture then
            assert lw.entry.valid "captured append write without a descriptor";
            target.head := lw.entry.descriptor;
            assert target.refill_skip < 3 "refill skip count overflow";
            target.refill_skip := target.refill_skip + 1;
          else
            target.head_valid := false;
            undefine target.head;
            target.refill_wait := true;
          end;
        elsif appended & old.count = 0 then
          target.head_valid := true;
          target.head := buffer[0].descriptor;
        end;

        if refilled & !skipped then
          assert old.refill_wait "refill that no chain waits for";
          assert !isundefined(refill.entry.valid) "refill without a descriptor";
          assert refill.entry.valid "refill without a descriptor";
          target.head_valid := true;
          target.head := refill.entry.descriptor;
          target.refill_wait := false;
        end;

        if appended then
          target.tail_head := buffer[0].descriptor.head;
          target.tail_second := buffer[0].second;
        end;
        if target.count = 0 then
          undefine target.tail_head;
          undefine target.tail_second;
        end;
      end;
    end;
  end;

  for c: class_t do
    if append_fire & append_class = c then append_turn[c] := 1 - append_turn[c]; end;
    if pop.valid & pop.class = c then pop_turn[c] := 1 - pop_turn[c]; end;
    if refill.valid & refill.class = c then refill_turn[c] := 1 - refill_turn[c]; end;
  end;

  -- PORT: link write port, appends ahead of link parts
  new_lw := lw;
  if append_load then
    undefine new_lw;
    new_lw.valid := true;
    new_lw.append := true;
    new_lw.slot := old_chain[append_class][append_chain].tail_head;
    new_lw.entry.next := old_chain[append_class][append_chain].tail_second;
    new_lw.entry.valid := true;
    new_lw.entry.descriptor := buffer[0].descriptor;
  elsif lw_free then
    undefine new_lw;
    new_lw.valid := false;
    found := false;
    for e := 0 to BUFFER - 1 do
      if e < buffer_count & !found then
        if buffer[e].link then
          if buffer[e].link_state = WAITING then
            found := true;
            buffer[e].link_state := ISSUED;
            new_lw.valid := true;
            new_lw.append := false;
            new_lw.slot := buffer[e].link_slot;
            new_lw.entry.next := buffer[e].slot;
            new_lw.entry.valid := false;
          end;
        end;
      end;
    end;
  end;
  lw := new_lw;

  -- PORT: payload write port
  if !pw_valid | pw_accept then
    found := false;
    for e := 0 to BUFFER - 1 do
      if e < buffer_count & !found then
        if buffer[e].payload = WAITING then
          found := true;
          buffer[e].payload := ISSUED;
        end;
      end;
    end;
  end;

  -- PORT: buffer head retired
  if retire then
    for e := 0 to BUFFER - 2 do
      buffer[e] := buffer[e + 1];
    end;
    undefine buffer[BUFFER - 1];
    buffer_count := buffer_count - 1;
  end;

  -- PORT: discard queue
  if dd_taken then
    for i := 0 to SLOTS - 2 do
      discards[i] := discards[i + 1];
    end;
    undefine discards[SLOTS - 1];
    discard_count := discard_count - 1;
  end;
  if lw_part_done then
    for i := 0 to SLOTS - 1 do
      if i < discard_count then
        if discards[i].fence > 0 then discards[i].fence := discards[i].fence - 1; end;
      end;
    end;
  end;
  ready_next := false;
  if discard_count > 0 then
    ready_next := discards[0].fence = 0;
  end;
  fence := link_pending();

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
    abandon(oldest, fence);
    order_update := true;
  elsif arrival_valid then
    flit := arrival;
    alias owned: context[flit.source] do
      if flit.start & owned.open then
        abandon(flit.source, fence);
        order_update := true;
      end;

      if !admits(flit) then
        partner_credits := partner_credits + 1;
        if owned.open then
          abandon(flit.source, fence);
          order_update := true;
        end;
      else
        if flit.start then
          owned.open := true;
          owned.class := flit.class;
          owned.count := 0;
          owned.head := slot;
          owned.second := slot;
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
        entry.link := owned.count > 0;
        if entry.link then
          entry.link_slot := owned.tail;
          entry.link_state := WAITING;
        end;
        if owned.count = 1 then
          owned.second := slot;
        end;
        owned.tail := slot;
        owned.count := owned.count + 1;
        entry.last := flit.last;
        if flit.last then
          entry.class := owned.class;
          entry.descriptor.source := flit.source;
          entry.descriptor.length := owned.count;
          entry.descriptor.head := owned.head;
          entry.second := owned.second;
          assert completed[owned.class].count < SLOTS "too many completed messages";
          completed[owned.class].entries[completed[owned.class].count] := entry.descriptor;
          completed[owned.class].count := completed[owned.class].count + 1;
          order_update := true;
        end;

        assert buffer_count < BUFFER "admitted flit lost: write buffer full";
        buffer[buffer_count] := entry;
        buffer_count := buffer_count + 1;

        if flit.last then
          close(flit.source);
        end;
      end;
    end;
  end;

  -- PORT: offers for the next cycle
  for c: class_t do
    alias head_chain: chain[c][pop_turn[c]] do
      if head_chain.head_valid then
        writing := false;
        if old_lw.valid & old_lw.append then
          writing := old_lw.slot = head_chain.head.head;
        end;
        largest := head_chain.head.length;
        if offered > largest then largest := offered; end;
        cq_valid[c] := !writing & !ready_next & largest <= room;
        cq_desc[c] := head_chain.head;
      else
        cq_valid[c] := false;
        undefine cq_desc[c];
      end;
    end;
  end;
  dd_valid := false;
  if ready_next then
    dd_valid := offered + discards[0].count <= room;
  end;

  -- REGISTERS
  run := !stall;
  stall := stall_next;
  pop := new_pop;
  read := new_read;
  discard_walk := new_discard_walk;
  release := new_release;
  refill := new_refill;
  busy := new_busy;
  pop_reserve := offered;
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
  undefine lw;
  lw.valid := false;
  undefine discards;
  discard_count := 0;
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
  busy := 0;
  pop_reserve := 0;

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

invariant "granted slots counted"
  busy = (read.active ? read.descriptor.length - read.position : 0) +
         (discard_walk.active ? discard_walk.count - discard_walk.position : 0) +
         (release.valid ? 1 : 0);
