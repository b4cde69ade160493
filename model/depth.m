-- One cascade's depth loop, buffer swap and drain, cycle by cycle

const
  SAMPLES: 16;
  ROWS: 2;
  LANES: (SAMPLES = 16) ? 1 : 2;
  DEPTHS: 2;                    -- near and far

  -- Settings that the plan fixes. The failing variants change one of them.
  FORWARD_DEPTH: 4;
  DRAIN_WAIT: 4 + 16 / SAMPLES;
  CLEAR_FLAGS_ON_APPLY: false;

  PARTS: 16 / SAMPLES;

type
  buffer_t: 0..1;
  row_t: 0..ROWS-1;
  lane_t: 0..LANES-1;
  depth_t: 0..DEPTHS-1;
  part_t: 0..PARTS-1;
  wait_t: 0..DRAIN_WAIT;
  lanes_t: array [lane_t] of boolean;
  row_data_t: array [lane_t] of depth_t;
  samples_t: array [lane_t] of depth_t;

  buffer_state_t: enum { IDLE, DRAWING, ENDED, DRAINING };

  -- one pipeline register; fields that a stage does not use stay undefined
  stage_t: record
    valid: boolean;
    buffer: buffer_t;
    row: row_t;
    sample: samples_t;
    lanes: lanes_t;
    written: boolean;
    data: row_data_t;
  end;

var
  -- depth arrays and written flags
  memory: array [buffer_t] of array [row_t] of row_data_t;
  written: array [buffer_t] of array [row_t] of boolean;

  -- loop registers, named after the edge that loads them
  address: stage_t;             -- n, with the macro's read latch
  steered: stage_t;             -- n+1
  compared: stage_t;            -- n+2
  write_port: stage_t;          -- n+3
  history: array [1..2] of stage_t;    -- n+4 and n+5, for forwarding only

  -- raster side
  part: part_t;
  block_row: row_t;

  -- tiles and buffers
  state: array [buffer_t] of buffer_state_t;
  clear_depth: array [buffer_t] of depth_t;
  since_last: array [buffer_t] of wait_t;
  active: buffer_t;
  applied: depth_t;
  tile_waiting: boolean;
  waiting_clear: depth_t;

  -- drain
  drain_next: buffer_t;
  drain_row: row_t;

  -- reference results
  expected: array [buffer_t] of array [row_t] of row_data_t;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure reset();
begin
  undefine memory;
  for b: buffer_t do
    for r: row_t do
      written[b][r] := false;
    end;
    state[b] := IDLE;
    undefine clear_depth[b];
    undefine since_last[b];
  end;
  clear_stage(address);
  clear_stage(steered);
  clear_stage(compared);
  clear_stage(write_port);
  clear_stage(history[1]);
  clear_stage(history[2]);
  part := 0;
  undefine block_row;
  active := 1;
  undefine applied;
  tile_waiting := false;
  undefine waiting_clear;
  drain_next := 0;
  undefine drain_row;
  undefine expected;
end;

function covers(stage: stage_t; b: buffer_t; r: row_t; l: lane_t): boolean;
begin
  return stage.valid & stage.buffer = b & stage.row = r & stage.lanes[l];
end;

function row_in_flight(b: buffer_t; r: row_t): boolean;
begin
  return (address.valid & address.buffer = b & address.row = r)
       | (steered.valid & steered.buffer = b & steered.row = r)
       | (compared.valid & compared.buffer = b & compared.row = r)
       | (write_port.valid & write_port.buffer = b & write_port.row = r);
end;

function buffer_in_flight(b: buffer_t): boolean;
begin
  return exists r: row_t do row_in_flight(b, r) end;
end;

-- A lane that the block does not cover carries the farthest depth, which
-- never replaces a stored one.
function minimum(a: depth_t; b: depth_t): depth_t;
begin
  if b < a then
    return b;
  end;
  return a;
end;

-- Forwarding select and compare. The youngest block among n-1 to
-- n-FORWARD_DEPTH whose write covers the lane wins, else the read data.
function compare(stage: stage_t): stage_t;
var result: stage_t;
    base: depth_t;
begin
  result := stage;
  undefine result.sample;
  undefine result.written;
  for l: lane_t do
    if covers(compared, stage.buffer, stage.row, l) then
      base := compared.data[l];
    elsif covers(write_port, stage.buffer, stage.row, l) then
      base := write_port.data[l];
    elsif FORWARD_DEPTH >= 3 & covers(history[1], stage.buffer, stage.row, l) then
      base := history[1].data[l];
    elsif FORWARD_DEPTH >= 4 & covers(history[2], stage.buffer, stage.row, l) then
      base := history[2].data[l];
    else
      base := stage.data[l];
    end;
    if stage.lanes[l] then
      result.data[l] := minimum(base, stage.sample[l]);
    else
      result.data[l] := base;
    end;
  end;

  -- the first write to a row writes every lane
  if !stage.written then
    for l: lane_t do
      result.lanes[l] := true;
    end;
  end;
  return result;
end;

-- One rising edge of clk. Every register is loaded from the values before
-- the edge, and a read on an edge returns the array before that edge's write.
procedure edge(issue: boolean; row: row_t; sample: samples_t;
               finish: boolean; start: boolean; new_clear: depth_t;
               drain_ready: boolean);
var next_address: stage_t;
    next_steered: stage_t;
    next_compared: stage_t;
    first_part: boolean;
    draining: boolean;
    b: buffer_t;
    r: row_t;
begin
  first_part := issue & part = 0;

  -- drain read, which clears the row's flag
  b := drain_next;
  draining := drain_ready & (state[b] = DRAINING
                             | (state[b] = ENDED & since_last[b] >= DRAIN_WAIT));
  if draining then
    if state[b] = ENDED then
      drain_row := 0;
    end;
    r := drain_row;
    assert !row_in_flight(b, r) "drain read a row before its last write reached the array";
    if written[b][r] then
      assert memory[b][r] = expected[b][r] "drained row differs from the reference";
    else
      for l: lane_t do
        assert clear_depth[b] = expected[b][r][l] "drained clear depth differs from the reference";
      end;
    end;
  end;

  -- read at n, with the flag sampled on the same edge
  clear_stage(next_address);
  if issue then
    assert state[active] = DRAWING "block issued outside a drawing tile";
    next_address.valid := true;
    next_address.buffer := active;
    next_address.row := row;
    for l: lane_t do
      if PARTS = 1 | l = part % LANES then
        next_address.lanes[l] := true;
        next_address.sample[l] := sample[l];
        expected[active][row][l] := minimum(expected[active][row][l], sample[l]);
      else
        next_address.lanes[l] := false;
      end;
    end;
    next_address.written := written[active][row];
    if written[active][row] then
      next_address.data := memory[active][row];
    end;
  end;

  -- steering mux at n+1
  next_steered := address;
  if address.valid & !address.written then
    for l: lane_t do
      next_steered.data[l] := clear_depth[address.buffer];
    end;
  end;

  -- array written at n+4
  if write_port.valid then
    assert state[write_port.buffer] = DRAWING | state[write_port.buffer] = ENDED
      "write into a buffer that is not drawing";
    for l: lane_t do
      if write_port.lanes[l] then
        memory[write_port.buffer][write_port.row][l] := write_port.data[l];
      end;
    end;
    written[write_port.buffer][write_port.row] := true;
  end;

  -- drain side of the same edge
  if draining then
    written[b][r] := false;
    undefine memory[b][r];
    if r = ROWS - 1 then
      state[b] := IDLE;
      undefine clear_depth[b];
      undefine since_last[b];
      undefine expected[b];
      undefine drain_row;
      drain_next := 1 - b;
    else
      state[b] := DRAINING;
      drain_row := r + 1;
    end;
  end;

  -- forwarding and compare at n+2
  if steered.valid then
    next_compared := compare(steered);
  else
    clear_stage(next_compared);
  end;

  -- shift the loop
  if FORWARD_DEPTH >= 4 then
    history[2] := history[1];
  end;
  if FORWARD_DEPTH >= 3 then
    history[1] := write_port;
  end;
  write_port := compared;
  compared := next_compared;
  steered := next_steered;
  address := next_address;

  -- cycles since the first cycle of each buffer's last block
  for bb: buffer_t do
    if state[bb] = DRAWING | state[bb] = ENDED then
      if first_part & bb = active then
        since_last[bb] := 1;
      elsif since_last[bb] < DRAIN_WAIT then
        since_last[bb] := since_last[bb] + 1;
      end;
    end;
  end;

  -- raster position within a block
  if issue then
    if part = PARTS - 1 then
      part := 0;
      undefine block_row;
    else
      part := part + 1;
      block_row := row;
    end;
  end;

  -- end of tile
  if finish then
    assert state[active] = DRAWING "END outside a tile";
    state[active] := ENDED;
  end;

  -- tile start, once the other buffer has drained
  if tile_waiting & state[1 - active] = IDLE then
    b := 1 - active;
    assert !buffer_in_flight(b) "tile started in a buffer with blocks in flight";
    state[b] := DRAWING;
    clear_depth[b] := waiting_clear;
    since_last[b] := DRAIN_WAIT;
    for rr: row_t do
      for l: lane_t do
        expected[b][rr][l] := waiting_clear;
      end;
    end;
    active := b;
    tile_waiting := false;
    undefine waiting_clear;
  end;

  -- TILE command; a pass start may apply a new clear depth
  if start then
    if CLEAR_FLAGS_ON_APPLY & !isundefined(applied) then
      if applied != new_clear then
        for bb: buffer_t do
          for rr: row_t do
            written[bb][rr] := false;
            undefine memory[bb][rr];
          end;
        end;
      end;
    end;
    if CLEAR_FLAGS_ON_APPLY then
      applied := new_clear;
    end;
    tile_waiting := true;
    waiting_clear := new_clear;
  end;
end;

startstate
begin
  reset();
end;

-- environment: raster, command stream and drain_ready, one choice per edge

function drawing(): boolean;
begin
  return state[active] = DRAWING & !tile_waiting;
end;

ruleset ready: boolean do

  rule "idle cycle"
    part = 0
  ==>
  var none: samples_t;
      any: depth_t;
  begin
    undefine none;
    undefine any;
    edge(false, 0, none, false, false, any, ready);
  end;

  ruleset row: row_t; first: depth_t; second: depth_t do
    rule "block"
      drawing() & (part = 0 | row = block_row)
      & (LANES = 2 | second = 0)
      & (PARTS = 1 | part % LANES = 0 | first = 0)
      & (PARTS = 1 | part % LANES = 1 | second = 0)
    ==>
    var sample: samples_t;
        any: depth_t;
    begin
      for l: lane_t do
        if l = 0 then
          sample[l] := first;
        else
          sample[l] := second;
        end;
      end;
      undefine any;
      edge(true, row, sample, false, false, any, ready);
    end;
  end;

  rule "END"
    part = 0 & drawing()
  ==>
  var none: samples_t;
      any: depth_t;
  begin
    undefine none;
    undefine any;
    edge(false, 0, none, true, false, any, ready);
  end;

  ruleset value: depth_t do
    rule "TILE"
      part = 0 & !tile_waiting & state[active] != DRAWING
    ==>
    var none: samples_t;
    begin
      undefine none;
      edge(false, 0, none, false, true, value, ready);
    end;
  end;

end;

rule "rst_n"
  true
==>
begin
  reset();
end;

-- No deadlock. Reset and idle cycles keep every state live, so instead of
-- a liveness property we check that each unit that waits, waits on one that
-- moves by itself: a finished buffer drains once its wait has run out and
-- tile_ready is high, and a waiting tile starts when that drain ends.
invariant "a finished buffer is next to drain or queued behind one that is"
  forall b: buffer_t do
    (state[b] = ENDED | state[b] = DRAINING)
    -> (drain_next = b | state[drain_next] = ENDED | state[drain_next] = DRAINING)
  end;

invariant "a waiting tile waits for a buffer that drains"
  tile_waiting -> state[1 - active] != DRAWING;

invariant "a finished buffer counts down to its drain"
  forall b: buffer_t do
    state[b] = ENDED -> !isundefined(since_last[b])
  end;

invariant "only one buffer draws"
  !(state[0] = DRAWING & state[1] = DRAWING);
