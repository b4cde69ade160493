-- Parameter buffer slot ordering, as messages between the binner, setup,
-- the crossbar and two cascades

const
  CASCADES: 2;
  BANKS: 2;
  SLOTS: 3;
  TRIANGLES: 4;
  QUEUE_DEPTH: 2;
  SETUP_DEPTH: 2;

  -- With ENTRY_CHECK false the binner must keep the plan's older contract
  -- (DRAIN_CONTRACT true), under which a tile named by more triangles than
  -- there are slots deadlocks. Both false shows the data race instead.
  ENTRY_CHECK: true;
  DRAIN_CONTRACT: false;

  -- Each of these false shows why the rule is there.
  SNAPSHOT: true;
  WAIT_ON_ENTRY: true;

type
  cascade_t: 0..CASCADES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  generation_t: 0..TRIANGLES;
  count_t: 0..TRIANGLES;
  shadow_count_t: 0..QUEUE_DEPTH+1;

  kind_t: enum { RECORD_COMMAND, FETCH, RECORD_DATA, SETUP_WRITE };

  -- named and sequence are checker fields that travel with a command
  message_t: record
    kind: kind_t;
    slot: slot_t;
    data: generation_t;
    named: generation_t;
    sequence: count_t;
  end;

  triangle_t: record
    valid: boolean;
    slot: slot_t;
    generation: generation_t;
    snapshot: array [cascade_t] of shadow_count_t;
  end;

var
  -- binner
  next_generation: 1..TRIANGLES+1;
  binner_slot: array [slot_t] of generation_t;
  named: array [cascade_t] of array [slot_t] of boolean;
  sent: array [cascade_t] of count_t;

  -- triangle side
  entry: triangle_t;
  setup: array [0..SETUP_DEPTH-1] of message_t;
  setup_count: 0..SETUP_DEPTH;
  setup_write: message_t;
  write_pending: boolean;
  memory: array [slot_t] of generation_t;

  -- command side
  command: array [cascade_t] of array [0..QUEUE_DEPTH-1] of message_t;
  command_count: array [cascade_t] of 0..QUEUE_DEPTH;
  shadow: array [cascade_t] of array [0..QUEUE_DEPTH] of slot_t;
  shadow_count: array [cascade_t] of shadow_count_t;
  fetch: array [cascade_t] of message_t;
  fetch_pending: array [cascade_t] of boolean;
  rotation: array [bank_t] of cascade_t;

  -- return path
  outstanding: array [cascade_t] of 0..1;
  received: array [cascade_t] of count_t;

function bank_of(slot: slot_t): bank_t;
begin
  return slot % BANKS;
end;

function tiles_drained(): boolean;
begin
  return forall c: cascade_t do received[c] = TRIANGLES end;
end;

function may_rewrite(slot: slot_t): boolean;
begin
  if binner_slot[slot] = 0 then
    return true;
  end;
  if DRAIN_CONTRACT then
    return tiles_drained();
  end;
  return forall c: cascade_t do named[c][slot] end;
end;

-- entry check: an older RECORD naming the slot is still ungranted
function older_record_waiting(): boolean;
begin
  return exists c: cascade_t do
           exists i: 0..QUEUE_DEPTH do
             (SNAPSHOT ? i < entry.snapshot[c] : i < shadow_count[c])
             & shadow[c][i] = entry.slot
           end
         end;
end;

-- crossbar wait rule
function fetch_blocked(c: cascade_t): boolean;
var slot: slot_t;
begin
  slot := fetch[c].slot;
  if write_pending & setup_write.slot = slot then
    return true;
  end;
  for i: 0..SETUP_DEPTH-1 do
    if i < setup_count then
      if setup[i].slot = slot then
        return true;
      end;
    end;
  end;
  return WAIT_ON_ENTRY & entry.valid & entry.slot = slot & entry.snapshot[c] = 0;
end;

function fetch_eligible(c: cascade_t; b: bank_t): boolean;
begin
  return fetch_pending[c] & bank_of(fetch[c].slot) = b & !fetch_blocked(c);
end;

procedure clear_entry();
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.generation;
  undefine entry.snapshot;
end;

procedure pop_setup();
begin
  for i: 0..SETUP_DEPTH-2 do
    if i + 1 < setup_count then
      setup[i] := setup[i+1];
    end;
  end;
  setup_count := setup_count - 1;
  undefine setup[setup_count];
end;

procedure pop_command(c: cascade_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < command_count[c] then
      command[c][i] := command[c][i+1];
    end;
  end;
  command_count[c] := command_count[c] - 1;
  undefine command[c][command_count[c]];
end;

procedure pop_shadow(c: cascade_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < shadow_count[c] then
      shadow[c][i] := shadow[c][i+1];
    end;
  end;
  shadow_count[c] := shadow_count[c] - 1;
  undefine shadow[c][shadow_count[c]];
end;

-- receivers
procedure crossbar_receive(c: cascade_t; message: message_t);
begin
  switch message.kind
  case FETCH:
    if fetch_pending[c] then
      error "fetch while the cascade's request register is full";
    end;
    fetch[c] := message;
    fetch_pending[c] := true;
  case SETUP_WRITE:
    if write_pending then
      error "setup write while the write register is full";
    end;
    setup_write := message;
    write_pending := true;
  else
    error "crossbar received an unexpected message";
  end;
end;

procedure cascade_receive(c: cascade_t; message: message_t);
begin
  switch message.kind
  case RECORD_DATA:
    if outstanding[c] = 0 then
      error "record returned with no fetch outstanding";
    end;
    assert message.data = message.named "fetch returned another generation than its command named";
    assert message.sequence = received[c] "records returned out of command order";
    outstanding[c] := outstanding[c] - 1;
    received[c] := received[c] + 1;
  else
    error "cascade received an unexpected message";
  end;
end;

startstate
begin
  next_generation := 1;
  for s: slot_t do
    binner_slot[s] := 0;
    memory[s] := 0;
  end;
  for c: cascade_t do
    for s: slot_t do
      named[c][s] := false;
    end;
    sent[c] := 0;
    undefine command[c];
    command_count[c] := 0;
    undefine shadow[c];
    shadow_count[c] := 0;
    undefine fetch[c];
    fetch_pending[c] := false;
    outstanding[c] := 0;
    received[c] := 0;
  end;
  for b: bank_t do
    rotation[b] := 0;
  end;
  clear_entry();
  undefine setup;
  setup_count := 0;
  undefine setup_write;
  write_pending := false;
end;

-- Triangle port. The entry register is the input register, so the
-- snapshot of older commands is taken in the cycle of acceptance.
ruleset s: slot_t do
  rule "binner sends triangle"
    next_generation <= TRIANGLES & !entry.valid & may_rewrite(s)
  ==>
  begin
    entry.valid := true;
    entry.slot := s;
    entry.generation := next_generation;
    for c: cascade_t do
      if ENTRY_CHECK then
        entry.snapshot[c] := shadow_count[c];
      else
        entry.snapshot[c] := 0;
      end;
    end;
    binner_slot[s] := next_generation;
    for c: cascade_t do
      named[c][s] := false;
    end;
    next_generation := next_generation + 1;
  end;
end;

-- Command port. One full queue stops the port for every cascade.
ruleset c: cascade_t; s: slot_t do
  rule "binner sends record"
    binner_slot[s] != 0 & !named[c][s]
    & forall d: cascade_t do command_count[d] < QUEUE_DEPTH end
  ==>
  var message: message_t;
  begin
    message.kind := RECORD_COMMAND;
    message.slot := s;
    undefine message.data;
    message.named := binner_slot[s];
    message.sequence := sent[c];
    command[c][command_count[c]] := message;
    command_count[c] := command_count[c] + 1;
    shadow[c][shadow_count[c]] := s;
    shadow_count[c] := shadow_count[c] + 1;
    named[c][s] := true;
    sent[c] := sent[c] + 1;
  end;
end;

rule "entry check passes"
  entry.valid & setup_count < SETUP_DEPTH & !(ENTRY_CHECK & older_record_waiting())
==>
var message: message_t;
begin
  message.kind := SETUP_WRITE;
  message.slot := entry.slot;
  message.data := entry.generation;
  undefine message.named;
  undefine message.sequence;
  setup[setup_count] := message;
  setup_count := setup_count + 1;
  clear_entry();
end;

rule "setup finishes"
  setup_count > 0 & !write_pending
==>
begin
  crossbar_receive(0, setup[0]);
  pop_setup();
end;

ruleset c: cascade_t do
  rule "cascade requests fetch"
    command_count[c] > 0 & !fetch_pending[c]
  ==>
  var message: message_t;
  begin
    message := command[c][0];
    message.kind := FETCH;
    pop_command(c);
    outstanding[c] := outstanding[c] + 1;
    crossbar_receive(c, message);
  end;
end;

-- One grant per bank per cycle. The setup write wins its bank, and the
-- cascades rotate among those whose fetch may go.
ruleset b: bank_t do
  rule "bank grant"
    (write_pending & bank_of(setup_write.slot) = b)
    | exists c: cascade_t do fetch_eligible(c, b) end
  ==>
  var chosen: cascade_t;
      found: boolean;
      message: message_t;
  begin
    if write_pending & bank_of(setup_write.slot) = b then
      memory[setup_write.slot] := setup_write.data;
      write_pending := false;
      undefine setup_write;
    else
      found := false;
      for k: 0..CASCADES-1 do
        if !found & fetch_eligible((rotation[b] + k) % CASCADES, b) then
          chosen := (rotation[b] + k) % CASCADES;
          found := true;
        end;
      end;
      assert found "grant rule fired with nothing to grant";

      message := fetch[chosen];
      message.kind := RECORD_DATA;
      message.data := memory[message.slot];
      assert shadow[chosen][0] = message.slot "shadow list out of step with the fetches";
      fetch_pending[chosen] := false;
      undefine fetch[chosen];
      pop_shadow(chosen);
      if entry.valid & entry.snapshot[chosen] > 0 then
        entry.snapshot[chosen] := entry.snapshot[chosen] - 1;
      end;
      rotation[b] := (chosen + 1) % CASCADES;
      cascade_receive(chosen, message);
    end;
  end;
end;

rule "all records drawn"
  next_generation > TRIANGLES & tiles_drained()
==>
begin
end;

invariant "shadow lists hold every accepted, ungranted command"
  forall c: cascade_t do
    shadow_count[c] = command_count[c] + (fetch_pending[c] ? 1 : 0)
  end;

liveness "every command completes"
  next_generation > TRIANGLES & tiles_drained();
