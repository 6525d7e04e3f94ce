const
  SOURCES: 2;
  CLASSES: 1;
  SLOTS: 6;
  MAX_FLITS: 3;                  -- message limit, 8 in the design
  BUFFER: 3;                     -- write buffer entries, 8 in the design
  GRANT_ROOM: 2;                 -- free entries needed to offer a message
  DISCARDS: 2;                   -- discard queue entries

type
  source_t: scalarset(SOURCES);
  slot_t: scalarset(SLOTS);
  class_t: 0..CLASSES-1;
  chain_t: 0..1;
  credit_t: 0..SLOTS;
  length_t: 0..MAX_FLITS;
  position_t: 0..MAX_FLITS-1;
  buffer_count_t: 0..BUFFER;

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

  write_t: record
    slot: slot_t;
    message: slot_t;             -- head slot of the flit's message
    index: length_t;
    link_valid: boolean;
    link_slot: slot_t;
    append: boolean;             -- last write of a completed message
    class: class_t;
    descriptor: descriptor_t;
    second: slot_t;
  end;

  discard_t: record
    head: slot_t;
    count: length_t;
    ahead: buffer_count_t;       -- writes of the message still in the buffer
  end;

  chain_state_t: record
    occupied: boolean;
    head_valid: boolean;
    head: descriptor_t;
    refill_pending: boolean;
    tail_head: slot_t;
    tail_second: slot_t;
  end;

  append_t: record
    valid: boolean;
    class: class_t;
    descriptor: descriptor_t;
    second: slot_t;
  end;

  link_write_t: record
    valid: boolean;
    slot: slot_t;
    entry: link_entry_t;
  end;

  walk_t: record
    active: boolean;
    discard: boolean;
    class: class_t;
    descriptor: descriptor_t;
    slot: slot_t;
    position: length_t;
  end;

  grant_t: record
    valid: boolean;
    class: class_t;
    descriptor: descriptor_t;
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
  arrival: flit_t;
  arrival_valid: boolean;
  context: array [source_t] of context_t;
  free: array [slot_t] of boolean;
  buffer: array [0..BUFFER-1] of write_t;
  buffer_count: buffer_count_t;
  discards: array [0..DISCARDS-1] of discard_t;
  discard_count: 0..DISCARDS;
  dd_valid: boolean;
  chain: array [class_t] of array [chain_t] of chain_state_t;
  append_turn: array [class_t] of chain_t;
  pop_turn: array [class_t] of chain_t;
  append: append_t;
  append_write: link_write_t;
  cq_valid: array [class_t] of boolean;
  cq_desc: array [class_t] of descriptor_t;

  -- INTERLEAVER
  grant: grant_t;                -- cq_pop at the port, start at the bank controller

  -- BANK CONTROLLER AND BANKS
  walk: walk_t;
  release: release_t;
  refill: refill_t;
  link_bank: array [slot_t] of link_entry_t;
  payload_bank: array [slot_t] of payload_t;

  -- REFERENCE
  owner: array [slot_t] of slot_t;
  completed: array [class_t] of completed_t;

-- HELPERS

function room(): buffer_count_t;
begin
  return BUFFER - buffer_count;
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

procedure close(source: source_t);
begin
  for other: source_t do
    if context[other].open then
      if context[other].age > context[source].age then
        context[other].age := context[other].age - 1;
      end;
    end;
  end;
  undefine context[source];
  context[source].open := false;
end;

procedure abandon(source: source_t);
begin
  assert discard_count < DISCARDS "discard queue overflow";
  undefine discards[discard_count];
  discards[discard_count].head := context[source].head;
  discards[discard_count].count := context[source].count;
  discards[discard_count].ahead := buffer_count;
  discard_count := discard_count + 1;
  close(source);
end;

procedure push_write(write: write_t);
begin
  assert buffer_count < BUFFER "admitted flit lost: write buffer full";
  buffer[buffer_count] := write;
  buffer_count := buffer_count + 1;
end;

-- CYCLE

ruleset send: boolean; source: source_t; start: boolean; last: boolean; class: class_t;
        slot: slot_t; offer: boolean do
  rule "cycle"
    (send -> (partner_credits > 0 & !partner_sent)) &
    (!send -> (start & last & class = 0)) &
    (start | class = 0) &
    (arrival_valid -> (admits(arrival) -> free[slot])) &
    (offer -> exists c: class_t do cq_valid[c] end)
  ==>
  var bank_read: boolean;
      read_slot: slot_t;
      new_walk: walk_t;
      new_release: release_t;
      new_refill: refill_t;
      new_grant: grant_t;
      new_append: append_t;
      new_append_write: link_write_t;
      old_chain: array [class_t] of array [chain_t] of chain_state_t;
      write: write_t;
      written: boolean;
      flit: flit_t;
      oldest: source_t;
      class_granted: class_t;
      found: boolean;
      append_blocked: boolean;
  begin
    old_chain := chain;
    undefine new_release;
    new_release.valid := false;
    undefine new_refill;
    new_refill.valid := false;
    undefine new_grant;
    new_grant.valid := false;
    new_append_write := append_write;
    new_walk := walk;
    written := false;

    -- BANK CONTROLLER: a walk, then a new read, then a discard
    bank_read := true;
    if walk.active then
      read_slot := walk.slot;
    elsif grant.valid then
      new_walk.active := true;
      new_walk.discard := false;
      new_walk.class := grant.class;
      new_walk.descriptor := grant.descriptor;
      new_walk.position := 0;
      read_slot := grant.descriptor.head;
    elsif dd_valid then
      new_walk.active := true;
      new_walk.discard := true;
      undefine new_walk.class;
      undefine new_walk.descriptor;
      new_walk.descriptor.head := discards[0].head;
      new_walk.descriptor.length := discards[0].count;
      new_walk.position := 0;
      read_slot := discards[0].head;
      for i := 0 to DISCARDS - 2 do
        discards[i] := discards[i + 1];
      end;
      undefine discards[DISCARDS - 1];
      discard_count := discard_count - 1;
    else
      bank_read := false;
    end;

    -- An append waits while the link write of the previous one waits, and for
    -- one cycle when its chain is popped in the same cycle, so that it sees the
    -- chain as the pop leaves it.
    append_blocked := append.valid & append_write.valid & bank_read;
    if append.valid & grant.valid then
      if grant.class = append.class & pop_turn[append.class] = append_turn[append.class] then
        append_blocked := true;
      end;
    end;

    if bank_read then
      assert !free[read_slot] "walk reaches a free slot";
      assert owner[read_slot] = new_walk.descriptor.head "walk reaches a slot of another message";
      if !new_walk.discard then
        assert !isundefined(payload_bank[read_slot].index) "flit read before it was written";
        assert payload_bank[read_slot].message = new_walk.descriptor.head &
               payload_bank[read_slot].index = new_walk.position + 1 "wrong flit read";
        if new_walk.position = 0 then
          new_refill.valid := true;
          new_refill.class := new_walk.class;
          new_refill.entry := link_bank[read_slot];
        end;
      end;
      new_release.valid := true;
      new_release.slot := read_slot;

      new_walk.position := new_walk.position + 1;
      if new_walk.position = new_walk.descriptor.length then
        undefine new_walk;
        new_walk.active := false;
      else
        assert !isundefined(link_bank[read_slot].next) "walk follows a link that was never written";
        new_walk.slot := link_bank[read_slot].next;
      end;
    else
      -- BANK WRITES: an append's link write goes ahead of the buffer's
      if append_write.valid then
        link_bank[append_write.slot] := append_write.entry;
        undefine new_append_write;
        new_append_write.valid := false;
      end;
      if buffer_count > 0 then
        write := buffer[0];
        if !(write.link_valid & append_write.valid) & !(write.append & append_blocked) then
          written := true;
          payload_bank[write.slot].message := write.message;
          payload_bank[write.slot].index := write.index;
          if write.link_valid then
            undefine link_bank[write.link_slot];
            link_bank[write.link_slot].next := write.slot;
            link_bank[write.link_slot].valid := false;
          end;
        end;
      end;
    end;
    walk := new_walk;

    -- INTERLEAVER
    if offer & !walk.active & !grant.valid then
      found := false;
      for c: class_t do
        if !found & cq_valid[c] then
          found := true;
          class_granted := c;
        end;
      end;
      new_grant.valid := true;
      new_grant.class := class_granted;
      new_grant.descriptor := cq_desc[class_granted];
      assert completed[class_granted].count > 0 &
             same(cq_desc[class_granted], completed[class_granted].entries[0])
             "message offered out of completion order";
      for i := 0 to SLOTS - 2 do
        completed[class_granted].entries[i] := completed[class_granted].entries[i + 1];
      end;
      undefine completed[class_granted].entries[SLOTS - 1];
      completed[class_granted].count := completed[class_granted].count - 1;
    end;

    -- PORT: refill
    if refill.valid then
      alias target: chain[refill.class][1 - pop_turn[refill.class]] do
        if target.refill_pending then
          assert refill.entry.valid "refill without a descriptor";
          target.refill_pending := false;
          target.head_valid := true;
          target.head := refill.entry.descriptor;
        end;
      end;
    end;

    -- PORT: pop
    if grant.valid then
      alias popped: old_chain[grant.class][pop_turn[grant.class]] do
        assert popped.head_valid & same(popped.head, grant.descriptor) "pop of another message";
        alias target: chain[grant.class][pop_turn[grant.class]] do
          target.head_valid := false;
          undefine target.head;
          if popped.tail_head != popped.head.head then
            target.refill_pending := true;
          else
            target.occupied := false;
            undefine target.tail_head;
            undefine target.tail_second;
          end;
        end;
      end;
      pop_turn[grant.class] := 1 - pop_turn[grant.class];
    end;

    -- PORT: append
    if append.valid & !append_blocked then
      alias old: old_chain[append.class][append_turn[append.class]];
            target: chain[append.class][append_turn[append.class]] do
        if old.occupied then
          new_append_write.valid := true;
          new_append_write.slot := old.tail_head;
          undefine new_append_write.entry;
          if !isundefined(old.tail_second) then
            new_append_write.entry.next := old.tail_second;
          end;
          new_append_write.entry.valid := true;
          new_append_write.entry.descriptor := append.descriptor;
        else
          target.occupied := true;
          target.head_valid := true;
          target.head := append.descriptor;
        end;
        target.tail_head := append.descriptor.head;
        if isundefined(append.second) then
          undefine target.tail_second;
        else
          target.tail_second := append.second;
        end;
      end;
      append_turn[append.class] := 1 - append_turn[append.class];
    end;
    append_write := new_append_write;

    -- PORT: buffer head written
    if append_blocked then
      new_append := append;
    else
      undefine new_append;
      new_append.valid := false;
    end;
    if written then
      if write.append then
        new_append.valid := true;
        new_append.class := write.class;
        new_append.descriptor := write.descriptor;
        if write.descriptor.length > 1 then
          new_append.second := write.second;
        end;
      end;
      for i := 0 to BUFFER - 2 do
        buffer[i] := buffer[i + 1];
      end;
      undefine buffer[BUFFER - 1];
      buffer_count := buffer_count - 1;
      for i := 0 to DISCARDS - 1 do
        if i < discard_count then
          if discards[i].ahead > 0 then
            discards[i].ahead := discards[i].ahead - 1;
          end;
        end;
      end;
    end;
    append := new_append;

    -- PORT: flit from the receiver
    if arrival_valid then
      flit := arrival;
      alias owned: context[flit.source] do
        if flit.start & owned.open then
          abandon(flit.source);
        end;

        if !admits(flit) then
          partner_credits := partner_credits + 1;
          if owned.open then
            abandon(flit.source);
          end;
        else
          if flit.start then
            owned.open := true;
            owned.class := flit.class;
            owned.count := 0;
            owned.head := slot;
            owned.age := open_messages() - 1;
          end;

          assert free[slot] "flit admitted without a free slot";
          free[slot] := false;
          owner[slot] := owned.head;

          undefine write;
          write.slot := slot;
          write.message := owned.head;
          write.index := flit.index;
          write.link_valid := owned.count > 0;
          if owned.count > 0 then
            write.link_slot := owned.tail;
          end;
          if owned.count = 1 then
            owned.second := slot;
          end;
          owned.tail := slot;
          owned.count := owned.count + 1;
          write.append := flit.last;
          if flit.last then
            write.class := owned.class;
            write.descriptor.source := flit.source;
            write.descriptor.length := owned.count;
            write.descriptor.head := owned.head;
            if owned.count > 1 then
              write.second := owned.second;
            end;
            assert completed[owned.class].count < SLOTS "too many completed messages";
            completed[owned.class].entries[completed[owned.class].count] := write.descriptor;
            completed[owned.class].count := completed[owned.class].count + 1;
          end;
          push_write(write);

          if flit.last then
            close(flit.source);
          end;
        end;
      end;

      -- every slot in an open message
      if open_slots() = SLOTS then
        for other: source_t do
          if context[other].open then
            if context[other].age = 0 then oldest := other; end;
          end;
        end;
        abandon(oldest);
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

    -- PORT: offers for the next cycle
    dd_valid := discard_count > 0;
    if dd_valid then
      dd_valid := discards[0].ahead = 0 & room() >= discards[0].count;
    end;
    for c: class_t do
      alias turn: chain[c][pop_turn[c]] do
        cq_valid[c] := turn.head_valid & room() >= GRANT_ROOM &
                       !(append_write.valid & append_write.slot = turn.head.head) &
                       !(append.valid & append.class = c & append_turn[c] = pop_turn[c]);
        if cq_valid[c] then
          cq_desc[c] := turn.head;
        else
          undefine cq_desc[c];
        end;
      end;
    end;

    grant := new_grant;
    release := new_release;
    refill := new_refill;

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
  for slot: slot_t do
    free[slot] := true;
  end;
  undefine buffer;
  buffer_count := 0;
  undefine discards;
  discard_count := 0;
  dd_valid := false;
  undefine chain;
  for c: class_t do
    for k: chain_t do
      chain[c][k].occupied := false;
      chain[c][k].head_valid := false;
      chain[c][k].refill_pending := false;
    end;
    append_turn[c] := 0;
    pop_turn[c] := 0;
    cq_valid[c] := false;
  end;
  undefine cq_desc;
  undefine append;
  append.valid := false;
  undefine append_write;
  append_write.valid := false;

  undefine grant;
  grant.valid := false;

  undefine walk;
  walk.active := false;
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
