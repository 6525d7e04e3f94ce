const
  SOURCES: 2;
  CLASSES: 2;
  SLOTS: 5;
  MAX_FLITS: 3;                  -- message limit, 8 in the design
  RESETS: 1;                     -- core resets per path
  SWITCHES: 2;                   -- rate switches per path

type
  source_t: scalarset(SOURCES);
  slot_t: scalarset(SLOTS);
  class_t: 0..CLASSES-1;
  credit_t: 0..SLOTS;
  length_t: 0..MAX_FLITS;
  position_t: 0..MAX_FLITS-1;
  slot_list_t: array [position_t] of slot_t;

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
    slots: slot_list_t;
    age: 0..SOURCES-1;           -- open messages older than this one
  end;

  message_t: record
    source: source_t;
    count: length_t;
    slots: slot_list_t;
  end;

  queue_t: record
    entries: array [0..SLOTS-1] of message_t;
    count: 0..SLOTS;
  end;

  walk_t: record
    active: boolean;
    discard: boolean;
    message: message_t;
  end;

  content_t: record
    source: source_t;
    index: length_t;
  end;

  sequencer_t: enum {SEQ_RUN, SEQ_HOLD, SEQ_FREEZE, SEQ_QUIET, SEQ_RELEASE};
  controller_t: enum {CTRL_IDLE, CTRL_REQUEST};

var
  -- PARTNER
  partner_credits: credit_t;
  partner_stopped: boolean;
  partner_index: array [source_t] of length_t;

  -- LINK AND CREDIT WIRE
  link: flit_t;                  -- one flit in flight towards the port
  link_valid: boolean;
  wire_restart: boolean;         -- restart code on its way to the partner
  wire_after: credit_t;          -- credits behind it

  -- PORT
  port_reset: boolean;
  restart_pending: boolean;
  free: array [slot_t] of boolean;
  content: array [slot_t] of content_t;
  context: array [source_t] of context_t;
  queue: array [class_t] of queue_t;
  discard: queue_t;
  owed: credit_t;

  -- BANK CONTROLLER
  walk: walk_t;

  -- RATE SWITCH
  sequencer: sequencer_t;
  request_seen: boolean;
  controller: controller_t;
  quiet_seen: boolean;

  resets_left: 0..RESETS;
  switches_left: 0..SWITCHES;

-- HELPERS

-- Hold stays up while the restart credits go out, long after the code has
-- reached the partner, so it is modelled as up until the code arrives.
function hold(): boolean;
begin
  return port_reset | restart_pending | wire_restart | sequencer != SEQ_RUN;
end;

function freeze(): boolean;
begin
  return sequencer = SEQ_FREEZE | sequencer = SEQ_QUIET;
end;

function quiet(): boolean;
begin
  return sequencer = SEQ_QUIET;
end;

function switch_request(): boolean;
begin
  return controller = CTRL_REQUEST;
end;

function switching(): boolean;
begin
  return request_seen | sequencer = SEQ_HOLD | sequencer = SEQ_FREEZE | sequencer = SEQ_QUIET;
end;

function wire_empty(): boolean;
begin
  return !wire_restart & wire_after = 0;
end;

function link_quiet(): boolean;
begin
  return partner_stopped & !link_valid & wire_empty();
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

function free_slots(): credit_t;
begin
  return SLOTS - slots_in_use();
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

function completed_waiting(): boolean;
begin
  for class: class_t do
    if queue[class].count > 0 then return true; end;
  end;
  return false;
end;

function holds(message: message_t; first: length_t; slot: slot_t): boolean;
begin
  for position: position_t do
    if position >= first & position < message.count then
      if message.slots[position] = slot then return true; end;
    end;
  end;
  return false;
end;

function owners(slot: slot_t): 0..2*SLOTS+SOURCES+1;
var total: 0..2*SLOTS+SOURCES+1;
begin
  total := 0;
  for source: source_t do
    if context[source].open then
      for position: position_t do
        if position < context[source].count then
          if context[source].slots[position] = slot then total := total + 1; end;
        end;
      end;
    end;
  end;
  for class: class_t do
    for entry: 0..SLOTS-1 do
      if entry < queue[class].count then
        if holds(queue[class].entries[entry], 0, slot) then total := total + 1; end;
      end;
    end;
  end;
  for entry: 0..SLOTS-1 do
    if entry < discard.count then
      if holds(discard.entries[entry], 0, slot) then total := total + 1; end;
    end;
  end;
  if walk.active then
    if holds(walk.message, 0, slot) then total := total + 1; end;
  end;
  return total;
end;

-- Whether the flit at the head of the link takes a slot.
function admits(flit: flit_t): boolean;
begin
  if port_reset | restart_pending then return false; end;
  if flit.start then return true; end;
  if !context[flit.source].open then return false; end;
  return context[flit.source].count < MAX_FLITS - 1 | flit.last;
end;

-- QUEUE OPERATIONS

procedure push(var target: queue_t; message: message_t);
begin
  assert target.count < SLOTS "queue overflow";
  target.entries[target.count] := message;
  target.count := target.count + 1;
end;

procedure pop(var target: queue_t; var message: message_t);
begin
  message := target.entries[0];
  for i := 0 to SLOTS - 2 do
    target.entries[i] := target.entries[i + 1];
  end;
  undefine target.entries[SLOTS - 1];
  target.count := target.count - 1;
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
var message: message_t;
begin
  undefine message;
  message.source := source;
  message.count := context[source].count;
  message.slots := context[source].slots;
  push(discard, message);
  close(source);
end;

procedure complete(source: source_t);
var message: message_t;
begin
  undefine message;
  message.source := source;
  message.count := context[source].count;
  message.slots := context[source].slots;
  push(queue[context[source].class], message);
  close(source);
end;

procedure give_credits(count: credit_t);
begin
  owed := owed + count;
end;

-- PARTNER

ruleset source: source_t; start: boolean; last: boolean; class: class_t do
  rule "partner sends a flit"
    !partner_stopped & partner_credits > 0 & !link_valid & (start | class = 0)
  ==>
  var flit: flit_t;
  begin
    undefine flit;
    flit.source := source;
    flit.start := start;
    flit.last := last;
    if start then
      flit.class := class;
      partner_index[source] := 1;
    elsif partner_index[source] > 0 & partner_index[source] < MAX_FLITS then
      partner_index[source] := partner_index[source] + 1;
    end;
    flit.index := partner_index[source];
    if last then partner_index[source] := 0; end;

    link := flit;
    link_valid := true;
    partner_credits := partner_credits - 1;
  end;
end;

rule "partner sees hold"
  hold() & !partner_stopped
==>
begin
  partner_stopped := true;
end;

rule "partner sees hold fall"
  !hold() & partner_stopped
==>
begin
  partner_stopped := false;
end;

rule "partner receives the credit restart"
  wire_restart
==>
begin
  partner_credits := wire_after;
  wire_restart := false;
  wire_after := 0;
end;

-- PORT RECEIVER

rule "port drops a flit"
  link_valid & !admits(link)
==>
var flit: flit_t;
begin
  flit := link;
  undefine link;
  link_valid := false;

  if port_reset | restart_pending then
    -- The partner forgets these credits at the restart, so none returns.
  elsif !context[flit.source].open then
    give_credits(1);
  else
    -- overflow: the flit is dropped and the message abandoned
    give_credits(1);
    abandon(flit.source);
  end;
end;

ruleset slot: slot_t do
  rule "port admits a flit"
    link_valid & admits(link) & free[slot]
  ==>
  var flit: flit_t;
      source: source_t;
  begin
    flit := link;
    source := flit.source;
    undefine link;
    link_valid := false;

    -- start over an open message
    if flit.start & context[source].open then
      abandon(source);
    end;

    if flit.start then
      context[source].open := true;
      context[source].class := flit.class;
      context[source].count := 0;
      context[source].age := open_messages() - 1;
    end;

    free[slot] := false;
    content[slot].source := source;
    content[slot].index := flit.index;
    context[source].slots[context[source].count] := slot;
    context[source].count := context[source].count + 1;

    if flit.last then
      complete(source);
    end;
  end;
end;

-- Rule 7 is built only above 36 sources. It runs in a cycle of its own, once
-- the link is silent, which it is because the partner then holds no credit.
rule "port abandons its oldest open message"
  !port_reset & !link_valid & open_slots() = SLOTS
==>
var oldest: source_t;
begin
  if SOURCES * (MAX_FLITS - 1) < SLOTS then
    error "oldest open message abandoned at a size where it cannot be needed";
  end;
  for other: source_t do
    if context[other].open then
      if context[other].age = 0 then oldest := other; end;
    end;
  end;
  abandon(oldest);
end;

-- BANK CONTROLLER AND INTERLEAVER

rule "interleaver grants a message"
  !port_reset & !walk.active & !freeze() & completed_waiting()
==>
var class: class_t;
begin
  class := 0;
  while queue[class].count = 0 do
    class := class + 1;
  end;
  walk.active := true;
  walk.discard := false;
  pop(queue[class], walk.message);
end;

rule "bank controller takes a discard descriptor"
  !port_reset & !walk.active & discard.count > 0
==>
begin
  walk.active := true;
  walk.discard := true;
  pop(discard, walk.message);
end;

rule "bank controller walks the message"
  walk.active
==>
var slot: slot_t;
begin
  for position: position_t do
    if position < walk.message.count then
      slot := walk.message.slots[position];
      assert !free[slot] "walk reaches a free slot";
      if !walk.discard then
        assert content[slot].source = walk.message.source "flit of another source read";
        assert content[slot].index = position + 1 "flit read out of order";
      end;
      free[slot] := true;
      undefine content[slot];
      give_credits(1);
    end;
  end;
  undefine walk;
  walk.active := false;
end;

-- CREDIT RETURN

rule "port sends credits"
  !hold() & owed > 0
==>
begin
  partner_credits := partner_credits + owed;
  owed := 0;
end;

-- CORE RESET

-- The rate sequencer and its synchronizers keep a switch in progress through a
-- core reset. Cleared, they let the link restart while the clocks change.
-- Outside a switch the reset starts the sequencer's release count again. A
-- request already seen is taken up in the first cycle of the reset, before the
-- port can leave it.
rule "core reset"
  resets_left > 0 & !port_reset
==>
begin
  resets_left := resets_left - 1;
  port_reset := true;
  restart_pending := true;
  if request_seen & (sequencer = SEQ_RUN | sequencer = SEQ_RELEASE) then
    sequencer := SEQ_HOLD;
  elsif !switching() then
    sequencer := SEQ_RELEASE;
  end;
  for slot: slot_t do
    free[slot] := true;
  end;
  undefine content;
  for source: source_t do
    undefine context[source];
    context[source].open := false;
  end;
  for class: class_t do
    undefine queue[class].entries;
    queue[class].count := 0;
  end;
  undefine discard.entries;
  discard.count := 0;
  undefine walk;
  walk.active := false;
  owed := 0;
end;

rule "core reset release"
  port_reset
==>
begin
  port_reset := false;
end;

-- The restart waits only for hold_request to fall.
rule "port sends the credit restart"
  !port_reset & restart_pending & sequencer = SEQ_RUN
==>
begin
  restart_pending := false;
  wire_restart := true;
  wire_after := SLOTS;
end;

-- RATE SWITCH, CORE SIDE

rule "sequencer raises hold"
  (sequencer = SEQ_RUN | sequencer = SEQ_RELEASE) & request_seen
==>
begin
  sequencer := SEQ_HOLD;
end;

rule "sequencer freezes after the link is quiet"
  sequencer = SEQ_HOLD & request_seen & link_quiet()
==>
begin
  sequencer := SEQ_FREEZE;
end;

-- Rule 7 follows the flit that fills the last slot within two cycles, while
-- the context table is still busy, so a port with rule 7 due is not drained.
rule "sequencer reports quiet"
  sequencer = SEQ_FREEZE & !walk.active & discard.count = 0 & open_slots() < SLOTS
==>
begin
  sequencer := SEQ_QUIET;
end;

rule "sequencer releases the freeze"
  sequencer = SEQ_QUIET & !request_seen
==>
begin
  sequencer := SEQ_RELEASE;
end;

-- The release count of 16 cycles outlasts the partner's stop and a flit in
-- flight, so hold falls only on a quiet link. A flit launched before a core
-- reset would otherwise land after the restart and be counted twice.
rule "sequencer lowers hold"
  sequencer = SEQ_RELEASE & !request_seen & !port_reset & link_quiet()
==>
begin
  sequencer := SEQ_RUN;
end;

rule "switch request synchronized into the core"
  request_seen != switch_request()
==>
begin
  request_seen := switch_request();
end;

-- RATE SWITCH, RATE CONTROLLER

rule "software writes the rate register"
  controller = CTRL_IDLE & switches_left > 0 & !quiet_seen
==>
begin
  switches_left := switches_left - 1;
  controller := CTRL_REQUEST;
end;

rule "rate controller changes the clocks"
  controller = CTRL_REQUEST & quiet_seen
==>
begin
  if !port_reset then
    assert freeze() "clocks change while the core runs";
    assert !walk.active "clocks change during a read or discard walk";
    assert discard.count = 0 "clocks change with a discard pending";
    assert !link_valid "clocks change with a flit on the link";
    assert wire_empty() "clocks change with a credit on the link";
  end;
  controller := CTRL_IDLE;
end;

rule "quiet synchronized into the rate controller"
  quiet_seen != quiet()
==>
begin
  quiet_seen := quiet();
end;

-- START

startstate
begin
  partner_credits := SLOTS;
  partner_stopped := false;
  for source: source_t do
    partner_index[source] := 0;
  end;

  undefine link;
  link_valid := false;
  wire_restart := false;
  wire_after := 0;

  port_reset := false;
  restart_pending := false;
  for slot: slot_t do
    free[slot] := true;
  end;
  undefine content;
  for source: source_t do
    undefine context[source];
    context[source].open := false;
  end;
  for class: class_t do
    undefine queue[class].entries;
    queue[class].count := 0;
  end;
  undefine discard.entries;
  discard.count := 0;
  undefine walk;
  walk.active := false;
  owed := 0;

  sequencer := SEQ_RUN;
  request_seen := false;
  controller := CTRL_IDLE;
  quiet_seen := false;

  resets_left := RESETS;
  switches_left := SWITCHES;
end;

-- PROPERTIES

invariant "credits conserved"
  port_reset | restart_pending |
  (wire_restart
     ? wire_after + owed + slots_in_use() + (link_valid ? 1 : 0) = SLOTS
     : partner_credits + owed + slots_in_use() + (link_valid ? 1 : 0) = SLOTS);

invariant "a slot for every admitted flit"
  link_valid & admits(link) -> free_slots() > 0;

invariant "slot owned once"
  forall slot: slot_t do
    owners(slot) = (free[slot] ? 0 : 1)
  end;
