-- ----------------------------------------------------------------------------
-- llc_messages.m  Slice and mesh stop message protocol
-- ----------------------------------------------------------------------------

-- Two lines share one set of one way, so every allocation of one line evicts
-- the other. Data values are reduced to one ghost bit per copy (fresh = the
-- newest data of the line). Operations take effect atomically at dispatch,
-- in arrival order, and are answered later in any order.

const
  DEPTH            : 4;      -- fill and write beat buffers
  READ_GRANT       : 3;      -- read beat credits the mesh stop grants
  VICTIM_GRANT     : 2;      -- victim beat credits the mesh stop grants
  FLIGHT           : 2;      -- operations in flight inside the slice
  QUEUE            : 2;      -- data lines queued per channel

  -- stale fill rule: 0 none, 1 no victim of the line since the memory read,
  -- 2 and no unanswered evictor of the other line, 3 or of the line itself
  FILL_RULE        : 3;
  MESH_WAITS_READY : true;   -- read and victim grants wait for req_ready
  READY_AT_ACCEPT  : true;   -- the handshake cycle counts as req_ready seen
  MESH_RESETS      : true;   -- rst_n resets the mesh stop too
  MESH_OUT_FIRST   : true;   -- mesh stop leaves reset before the sweep ends

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line       : scalarset(2);
  Id         : scalarset(2);
  Opcode     : enum { READ, WRITE, SNOOP, FILL, EVICT, RESERVED };
  SlicePhase : enum { S_RESET, S_SWEEP, S_READY };
  MeshPhase  : enum { M_RESET, M_WAIT, M_RUN };
  ReadState  : enum { IDLE, READING, SENT };
  Beats      : 0..2;

  Request : record
    op   : Opcode;
    line : Line;
    id   : Id;
  end;

  Pending : record
    op   : Opcode;
    line : Line;
    full : boolean;
  end;

  DataLine : record
    line  : Line;
    fresh : boolean;     -- fill channel
    full  : boolean;     -- write channel
    sent  : Beats;
  end;

  MemoryRead : record
    state : ReadState;
    fresh : boolean;
    seen  : boolean;     -- a victim of the line left since the read began
  end;

  Flight : record
    op           : Opcode;
    line         : Line;
    id           : Id;
    read_held    : Beats;
    victim_held  : Beats;
    victim       : boolean;
    victim_line  : Line;
    victim_fresh : boolean;
  end;

  Way : record
    valid : boolean;
    line  : Line;
    dirty : boolean;
    fresh : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- mesh stop
  mesh_phase    : MeshPhase;
  presented     : Request;
  outstanding   : array [Id] of Pending;
  fill_queue    : array [0..QUEUE-1] of DataLine;
  fill_count    : 0..QUEUE;
  write_queue   : array [0..QUEUE-1] of DataLine;
  write_count   : 0..QUEUE;
  fill_credit   : 0..DEPTH;
  write_credit  : 0..DEPTH;
  read_pulses   : 0..READ_GRANT;
  victim_pulses : 0..VICTIM_GRANT;
  memory_read   : array [Line] of MemoryRead;

  -- memory
  memory_fresh  : array [Line] of boolean;

  -- slice
  slice_phase   : SlicePhase;
  head          : Request;
  flight        : array [0..FLIGHT-1] of Flight;
  flight_count  : 0..FLIGHT;
  fill_held     : 0..DEPTH;
  fill_pulses   : 0..DEPTH;
  write_held    : 0..DEPTH;
  write_pulses  : 0..DEPTH;
  read_credit   : 0..READ_GRANT;
  victim_credit : 0..VICTIM_GRANT;
  cache         : Way;
  way_disabled  : boolean;

  resets_left   : 0..1;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function hit(line : Line) : boolean;
begin
  if !cache.valid then
    return false;
  end;
  return cache.line = line;
end;

function fill_buffered() : 0..3*DEPTH;
var beats : 0..3*DEPTH;
begin
  beats := fill_held;
  for q := 0 to QUEUE-1 do
    if q < fill_count then
      beats := beats + fill_queue[q].sent;
    end;
  end;
  return beats;
end;

function write_buffered() : 0..3*DEPTH;
var beats : 0..3*DEPTH;
begin
  beats := write_held;
  for q := 0 to QUEUE-1 do
    if q < write_count then
      beats := beats + write_queue[q].sent;
    end;
  end;
  return beats;
end;

function fill_in_transit() : 0..3*DEPTH;
begin
  return fill_buffered() + fill_pulses + fill_credit;
end;

function write_in_transit() : 0..3*DEPTH;
begin
  return write_buffered() + write_pulses + write_credit;
end;

function read_in_use() : 0..4*READ_GRANT;
var beats : 0..4*READ_GRANT;
begin
  beats := read_credit + read_pulses;
  for f := 0 to FLIGHT-1 do
    if f < flight_count then
      beats := beats + flight[f].read_held;
    end;
  end;
  return beats;
end;

function victim_in_use() : 0..4*VICTIM_GRANT;
var beats : 0..4*VICTIM_GRANT;
begin
  beats := victim_credit + victim_pulses;
  for f := 0 to FLIGHT-1 do
    if f < flight_count then
      beats := beats + flight[f].victim_held;
    end;
  end;
  return beats;
end;

-- An unanswered request that can put a line of the set on the victim
-- channel: EVICT of the line, a FILL, or a full-mask SNOOP. With no enabled
-- way a full-mask SNOOP sends its own line there.
function evictor_outstanding(line : Line) : boolean;
begin
  for id : Id do
    if !isundefined(outstanding[id].op) then
      if outstanding[id].op = EVICT then
        if outstanding[id].line = line then
          return true;
        end;
      elsif outstanding[id].op = FILL
          | (outstanding[id].op = SNOOP & outstanding[id].full) then
        if FILL_RULE = 3 | outstanding[id].line != line then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function fill_allowed(line : Line) : boolean;
begin
  if FILL_RULE = 0 then
    return true;
  elsif FILL_RULE = 1 then
    return !memory_read[line].seen;
  else
    return !memory_read[line].seen & !evictor_outstanding(line);
  end;
end;

-- A write of new data makes every other copy of the line stale.
procedure newest(line : Line);
begin
  memory_fresh[line] := false;
  if memory_read[line].state = READING then
    memory_read[line].fresh := false;
  end;
  for q := 0 to QUEUE-1 do
    if q < fill_count then
      if fill_queue[q].line = line then
        fill_queue[q].fresh := false;
      end;
    end;
  end;
  for f := 0 to FLIGHT-1 do
    if f < flight_count then
      if flight[f].victim then
        if flight[f].victim_line = line then
          flight[f].victim_fresh := false;
        end;
      end;
    end;
  end;
end;

procedure pop_fill();
begin
  for q := 0 to QUEUE-2 do
    fill_queue[q] := fill_queue[q+1];
  end;
  undefine fill_queue[QUEUE-1];
  fill_count := fill_count - 1;
end;

procedure pop_write();
begin
  for q := 0 to QUEUE-2 do
    write_queue[q] := write_queue[q+1];
  end;
  undefine write_queue[QUEUE-1];
  write_count := write_count - 1;
end;

procedure evict_old(var f : Flight);
begin
  if cache.valid & cache.dirty then
    f.victim       := true;
    f.victim_line  := cache.line;
    f.victim_fresh := cache.fresh;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_slice();
begin
  slice_phase := S_RESET;
  undefine head;
  undefine flight;
  flight_count  := 0;
  fill_held     := 0;
  fill_pulses   := 0;
  write_held    := 0;
  write_pulses  := 0;
  read_credit   := 0;
  victim_credit := 0;
  cache.valid   := false;
  undefine cache.line;
  undefine cache.dirty;
  undefine cache.fresh;
end;

procedure reset_mesh();
begin
  mesh_phase := M_RESET;
  undefine presented;
  undefine outstanding;
  undefine fill_queue;
  undefine write_queue;
  fill_count    := 0;
  write_count   := 0;
  fill_credit   := 0;
  write_credit  := 0;
  read_pulses   := 0;
  victim_pulses := 0;
  for line : Line do
    memory_read[line].state := IDLE;
    undefine memory_read[line].fresh;
    undefine memory_read[line].seen;
  end;
end;

-- A core reset loses the dirty lines by design, so memory holds the newest
-- data of every line from then on.
procedure rebase_memory();
begin
  for line : Line do
    memory_fresh[line] := true;
  end;
end;

startstate "power-up"
begin
  reset_slice();
  reset_mesh();
  rebase_memory();
  way_disabled := false;
  resets_left  := 1;
end;

rule "way disable written"
  true
==>
begin
  way_disabled := !way_disabled;
end;

rule "core reset in mid-traffic"
  resets_left > 0
==>
begin
  cover "core reset with an operation in flight" flight_count > 0;
  resets_left := resets_left - 1;
  reset_slice();
  if MESH_RESETS then
    reset_mesh();
  end;
  rebase_memory();
end;

rule "slice leaves reset and sweeps its tags"
  slice_phase = S_RESET
==>
begin
  slice_phase := S_SWEEP;
end;

rule "mesh stop leaves reset"
  mesh_phase = M_RESET
==>
begin
  if MESH_WAITS_READY then
    mesh_phase := M_WAIT;
  else
    mesh_phase    := M_RUN;
    read_pulses   := READ_GRANT;
    victim_pulses := VICTIM_GRANT;
  end;
end;

rule "tag sweep done, req_ready and credit grants begin"
  slice_phase = S_SWEEP & (!MESH_OUT_FIRST | mesh_phase != M_RESET)
==>
begin
  slice_phase  := S_READY;
  fill_pulses  := DEPTH;
  write_pulses := DEPTH;
end;

rule "mesh stop sees req_ready and grants read and victim credits"
  mesh_phase = M_WAIT & slice_phase = S_READY & isundefined(head.op)
==>
begin
  mesh_phase    := M_RUN;
  read_pulses   := READ_GRANT;
  victim_pulses := VICTIM_GRANT;
end;

-- ----------------------------------------------------------------------------
-- Credit pulses
-- ----------------------------------------------------------------------------

-- Only the grants after reset go pulse by pulse, because only they can meet
-- an end still in reset, where a pulse is lost. Credits of a freed buffer or
-- a received beat return in the same step.
rule "fill_credit pulse"
  slice_phase = S_READY & fill_pulses > 0
==>
begin
  fill_pulses := fill_pulses - 1;
  if mesh_phase != M_RESET then
    if fill_credit = DEPTH then
      error "fill credit above the buffer depth";
    end;
    fill_credit := fill_credit + 1;
  end;
end;

rule "wr_credit pulse"
  slice_phase = S_READY & write_pulses > 0
==>
begin
  write_pulses := write_pulses - 1;
  if mesh_phase != M_RESET then
    if write_credit = DEPTH then
      error "write credit above the buffer depth";
    end;
    write_credit := write_credit + 1;
  end;
end;

rule "rd_credit pulse"
  mesh_phase = M_RUN & read_pulses > 0
==>
begin
  read_pulses := read_pulses - 1;
  if slice_phase != S_RESET then
    if read_credit = READ_GRANT then
      error "read credit above the grant";
    end;
    read_credit := read_credit + 1;
  end;
end;

rule "vic_credit pulse"
  mesh_phase = M_RUN & victim_pulses > 0
==>
begin
  victim_pulses := victim_pulses - 1;
  if slice_phase != S_RESET then
    if victim_credit = VICTIM_GRANT then
      error "victim credit above the grant";
    end;
    victim_credit := victim_credit + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Mesh stop: memory reads and requests
-- ----------------------------------------------------------------------------

ruleset line : Line do
  rule "memory read begins"
    mesh_phase != M_RESET & memory_read[line].state = IDLE
  ==>
  begin
    memory_read[line].state := READING;
    memory_read[line].fresh := memory_fresh[line];
    memory_read[line].seen  := false;
  end;

  rule "mesh stop discards fill data and will read again"
    FILL_RULE > 0 & memory_read[line].state = READING
    & memory_read[line].seen
  ==>
  begin
    memory_read[line].state := IDLE;
    undefine memory_read[line].fresh;
    undefine memory_read[line].seen;
    cover "stale fill data discarded" true;
  end;
end;

ruleset id : Id; line : Line do
  rule "mesh stop sends FILL and its fill line"
    mesh_phase != M_RESET & isundefined(presented.op)
    & isundefined(outstanding[id].op) & fill_count < QUEUE
    & memory_read[line].state = READING & fill_allowed(line)
  ==>
  begin
    presented.op   := FILL;
    presented.line := line;
    presented.id   := id;
    outstanding[id].op   := FILL;
    outstanding[id].line := line;
    outstanding[id].full := true;
    fill_queue[fill_count].line  := line;
    fill_queue[fill_count].fresh := memory_read[line].fresh;
    fill_queue[fill_count].sent  := 0;
    fill_count := fill_count + 1;
    memory_read[line].state := SENT;
    undefine memory_read[line].fresh;
    undefine memory_read[line].seen;
  end;
end;

ruleset id : Id; line : Line; op : Opcode; full : boolean do
  rule "mesh stop sends a request"
    mesh_phase != M_RESET & isundefined(presented.op)
    & isundefined(outstanding[id].op)
    & op != FILL & (op = SNOOP | !full)
    & ((op != WRITE & op != SNOOP) | write_count < QUEUE)
  ==>
  begin
    presented.op := op;
    presented.id := id;
    outstanding[id].op   := op;
    outstanding[id].full := full;
    if op != RESERVED then
      presented.line       := line;
      outstanding[id].line := line;
    end;
    if op = WRITE | op = SNOOP then
      write_queue[write_count].line := line;
      write_queue[write_count].full := full;
      write_queue[write_count].sent := 0;
      write_count := write_count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Data beats
-- ----------------------------------------------------------------------------

-- Beats go in queue order, so the first line still short of two is sent.
function next_fill() : 0..QUEUE;
begin
  for q := 0 to QUEUE-1 do
    if q < fill_count then
      if fill_queue[q].sent < 2 then
        return q;
      end;
    end;
  end;
  return QUEUE;
end;

function next_write() : 0..QUEUE;
begin
  for q := 0 to QUEUE-1 do
    if q < write_count then
      if write_queue[q].sent < 2 then
        return q;
      end;
    end;
  end;
  return QUEUE;
end;

rule "fill beat"
  mesh_phase != M_RESET & fill_credit > 0 & next_fill() < QUEUE
==>
var q : 0..QUEUE;
begin
  q := next_fill();
  fill_credit := fill_credit - 1;
  if slice_phase = S_RESET then
    error "fill beat reaches a slice in reset";
  end;
  if fill_buffered() = DEPTH then
    error "fill beat with no free buffer";
  end;
  fill_queue[q].sent := fill_queue[q].sent + 1;
end;

rule "write beat"
  mesh_phase != M_RESET & write_credit > 0 & next_write() < QUEUE
==>
var q : 0..QUEUE;
begin
  q := next_write();
  write_credit := write_credit - 1;
  if slice_phase = S_RESET then
    error "write beat reaches a slice in reset";
  end;
  if write_buffered() = DEPTH then
    error "write beat with no free buffer";
  end;
  write_queue[q].sent := write_queue[q].sent + 1;
end;

-- ----------------------------------------------------------------------------
-- Slice: request port
-- ----------------------------------------------------------------------------

-- req_ready is high in the handshake cycle, so the mesh stop sees it then
-- at the latest.
rule "request accepted (req_valid and req_ready)"
  slice_phase = S_READY & isundefined(head.op) & !isundefined(presented.op)
==>
begin
  head := presented;
  undefine presented;
  if READY_AT_ACCEPT & mesh_phase = M_WAIT then
    mesh_phase    := M_RUN;
    read_pulses   := READ_GRANT;
    victim_pulses := VICTIM_GRANT;
  end;
end;

function can_dispatch() : boolean;
var needs_victim : boolean;
begin
  if flight_count = FLIGHT then
    return false;
  end;

  -- same line, and tag writers of the set
  if head.op != RESERVED then
    for f := 0 to FLIGHT-1 do
      if f < flight_count then
        if flight[f].op != RESERVED then
          if flight[f].op != READ then
            return false;
          end;
          if flight[f].line = head.line then
            return false;
          end;
        end;
      end;
    end;
  end;

  -- whole data line buffered
  needs_victim := false;
  if head.op = FILL then
    if fill_count = 0 then
      return false;
    end;
    if fill_queue[0].sent < 2 then
      return false;
    end;
    needs_victim := true;
  elsif head.op = WRITE | head.op = SNOOP then
    if write_count = 0 then
      return false;
    end;
    if write_queue[0].sent < 2 then
      return false;
    end;
    needs_victim := head.op = SNOOP & write_queue[0].full;
  elsif head.op = EVICT then
    needs_victim := true;
  end;

  -- credits
  if head.op = READ then
    if read_credit < 2 then
      return false;
    end;
  elsif read_credit < 1 then
    return false;
  end;
  if needs_victim & victim_credit < 2 then
    return false;
  end;
  return true;
end;

rule "operation dispatched (lookup and tag update)"
  slice_phase = S_READY & !isundefined(head.op) & can_dispatch()
==>
var f : Flight;
    full : boolean;
begin
  undefine f;
  f.op          := head.op;
  f.id          := head.id;
  f.victim      := false;
  f.victim_held := 0;
  if head.op != RESERVED then
    f.line := head.line;
  end;

  if head.op = READ then
    f.read_held := 2;
  else
    f.read_held := 1;
  end;
  read_credit := read_credit - f.read_held;

  switch head.op
  case READ:
    if hit(head.line) then
      assert cache.fresh "READ hit returns stale data";
      cover "READ hit" true;
    else
    end;

  case WRITE, SNOOP:
    assert write_queue[0].line = head.line
      "write line matched to another request";
    full := write_queue[0].full & head.op = SNOOP;
    pop_write();
    write_held := write_held + 2;
    if full then
      f.victim_held := 2;
      victim_credit := victim_credit - 2;
    end;
    if hit(head.line) then
      newest(head.line);
      cache.dirty := true;
      if full then
        cache.fresh := true;
      end;
    elsif full & way_disabled then
      newest(head.line);
      f.victim       := true;
      f.victim_line  := head.line;
      f.victim_fresh := true;
      cover "full SNOOP with no enabled way goes to memory" true;
    elsif full then
      evict_old(f);
      newest(head.line);
      cache.valid := true;
      cache.line  := head.line;
      cache.dirty := true;
      cache.fresh := true;
    else
    end;

  case FILL:
    assert fill_queue[0].line = head.line
      "fill line matched to another request";
    f.victim_held := 2;
    victim_credit := victim_credit - 2;
    if hit(head.line) then
    elsif way_disabled then
    else
      evict_old(f);
      if f.victim then
        cover "FILL evicts a dirty line" true;
      end;
      cache.valid := true;
      cache.line  := head.line;
      cache.dirty := false;
      cache.fresh := fill_queue[0].fresh;
    end;
    pop_fill();
    fill_held := fill_held + 2;

  case EVICT:
    f.victim_held := 2;
    victim_credit := victim_credit - 2;
    if hit(head.line) then
      evict_old(f);
      cache.valid := false;
      undefine cache.line;
      undefine cache.dirty;
      undefine cache.fresh;
    end;

  case RESERVED:
  end;

  if !f.victim then
    undefine f.victim_line;
    undefine f.victim_fresh;
  end;

  flight[flight_count] := f;
  flight_count := flight_count + 1;
  undefine head;
end;

-- ----------------------------------------------------------------------------
-- Slice: response and victim leave together
-- ----------------------------------------------------------------------------

ruleset i : 0..FLIGHT-1 do
  rule "response and victim reach the mesh stop"
    i < flight_count
  ==>
  var f : Flight;
  begin
    f := flight[i];
    for j := 0 to FLIGHT-2 do
      if j >= i then
        flight[j] := flight[j+1];
      end;
    end;
    undefine flight[FLIGHT-1];
    flight_count := flight_count - 1;

    -- response
    if mesh_phase = M_RESET then
      error "response reaches a mesh stop in reset";
    end;
    if isundefined(outstanding[f.id].op) then
      error "response for a request that is not outstanding";
    end;
    if outstanding[f.id].op != f.op then
      error "response answers another operation";
    end;
    if f.op != RESERVED then
      if outstanding[f.id].line != f.line then
        error "response answers another line";
      end;
    end;
    if !isundefined(presented.op) then
      if presented.id = f.id then
        error "response before the request was accepted";
      end;
    end;
    undefine outstanding[f.id];
    if f.op = FILL then
      if memory_read[f.line].state != SENT then
        error "FILL answered with no FILL sent";
      end;
      memory_read[f.line].state := IDLE;
    end;

    read_credit := read_credit + f.read_held;

    -- victim, written to memory in order with later reads
    if f.victim then
      memory_fresh[f.victim_line] := f.victim_fresh;
      if memory_read[f.victim_line].state = READING then
        memory_read[f.victim_line].seen := true;
      end;
    end;
    victim_credit := victim_credit + f.victim_held;

    -- free buffers
    if f.op = FILL then
      fill_held   := fill_held - 2;
      fill_credit := fill_credit + 2;
    elsif f.op = WRITE | f.op = SNOOP then
      write_held   := write_held - 2;
      write_credit := write_credit + 2;
    end;

    if resets_left = 0 then
      cover "response after a core reset" true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a valid line holds the newest data"
  cache.valid -> cache.fresh;

invariant "a clean line equals memory"
  (cache.valid & !cache.dirty) -> memory_fresh[cache.line];

ruleset line : Line do
  invariant "the newest data of a line is never lost"
    memory_fresh[line] | (hit(line) & cache.fresh)
    | exists f : 0..FLIGHT-1 do
        f < flight_count & flight[f].victim
        & flight[f].victim_line = line & flight[f].victim_fresh
      end;
end;

invariant "fill credits match the fill buffer"
  (slice_phase = S_READY & mesh_phase != M_RESET)
  -> fill_in_transit() = DEPTH;

invariant "write credits match the write buffer"
  (slice_phase = S_READY & mesh_phase != M_RESET)
  -> write_in_transit() = DEPTH;

invariant "fill and write buffers within depth"
  fill_buffered() <= DEPTH & write_buffered() <= DEPTH;

invariant "read credits are conserved"
  mesh_phase = M_RUN -> read_in_use() = READ_GRANT;

invariant "victim credits are conserved"
  mesh_phase = M_RUN -> victim_in_use() = VICTIM_GRANT;

liveness "every request is answered and every credit comes home"
  slice_phase = S_READY & mesh_phase = M_RUN
  & isundefined(presented.op) & isundefined(head.op) & flight_count = 0
  & (forall id : Id do isundefined(outstanding[id].op) end)
  & fill_credit = DEPTH & write_credit = DEPTH
  & read_credit = READ_GRANT & victim_credit = VICTIM_GRANT;
