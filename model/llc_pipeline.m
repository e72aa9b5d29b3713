-- ----------------------------------------------------------------------------
-- llc_pipeline.m  Request pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule is one rising clock edge. Ages count edges since the edge that
-- loaded the dispatch register (t0). Lines 0 and 1 share bank 0 set 0,
-- line 2 is bank 0 set 1 and line 3 is bank 1 set 0.

const
  ENTRIES     : 3;       -- hazard table entries
  READ_HOLD   : 4;       -- READ entry retires at its data read
  WRITER_HOLD : 11;      -- writer entry retires at its tag and data write
  GAP_RULE    : true;    -- no dispatch in the cycle after a dispatch
  PORT_RULE   : true;    -- none 7, 8 or 9 cycles after a writer, same bank
  SET_BLOCK   : true;    -- a writer blocks later ops to its bank and set
  EARLY_READY : false;   -- req_ready also high before a dispatching edge

-- ----------------------------------------------------------------------------
-- Types and state
-- ----------------------------------------------------------------------------

type
  Line  : 0..3;
  Bank  : 0..1;
  Set   : 0..1;
  Age   : 0..11;
  Kind  : enum { READ, WRITER, ERR };
  Count : 0..12;

  Op : record
    kind : Kind;
    line : Line;
    seen : boolean;      -- tag word version at the t10 re-read
  end;

  Entry : record
    line   : Line;
    writer : boolean;
    age    : Age;
  end;

var
  head        : Op;                          -- request port register
  pipe        : array [Age] of Op;           -- by edges since dispatch
  table       : array [0..ENTRIES-1] of Entry;
  used        : 0..ENTRIES;
  tag_version : array [Bank] of array [Set] of boolean;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

function bank_of(line : Line) : Bank;
begin
  if line = 3 then
    return 1;
  end;
  return 0;
end;

function set_of(line : Line) : Set;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function same_set(a : Line; b : Line) : boolean;
begin
  return bank_of(a) = bank_of(b) & set_of(a) = set_of(b);
end;

function busy(age : Age) : boolean;
begin
  return !isundefined(pipe[age].kind);
end;

function bank_op(age : Age) : boolean;
begin
  if !busy(age) then
    return false;
  end;
  return pipe[age].kind != ERR;
end;

function writer(age : Age) : boolean;
begin
  if !busy(age) then
    return false;
  end;
  return pipe[age].kind = WRITER;
end;

-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

function may_dispatch() : boolean;
begin
  if isundefined(head.kind) then
    return false;
  end;

  -- return bus and read port
  if GAP_RULE & busy(0) then
    return false;
  end;
  if head.kind = ERR then
    return true;
  end;

  if used = ENTRIES then
    cover "head waits on a full hazard table" true;
    return false;
  end;

  -- same line, and tag writers of the set
  for e := 0 to ENTRIES-1 do
    if e < used then
      if table[e].line = head.line then
        cover "head waits on a hazard of its line" true;
        return false;
      end;
      if SET_BLOCK & table[e].writer & same_set(table[e].line, head.line) then
        cover "head waits on a writer of its set" true;
        return false;
      end;
    end;
  end;

  -- tag port t2 against t10 and t11, data port t4 against t11
  if PORT_RULE then
    for age := 6 to 8 do
      if writer(age) then
        if bank_of(pipe[age].line) = bank_of(head.line) then
          cover "head waits on a writer's port slots" true;
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure age_table();
var e : 0..ENTRIES;
    hold : Count;
begin
  e := 0;
  while e < used do
    table[e].age := table[e].age + 1;
    if table[e].writer then
      hold := WRITER_HOLD;
    else
      hold := READ_HOLD;
    end;
    if table[e].age = hold then
      for f := 0 to ENTRIES-2 do
        if f >= e then
          table[f] := table[f+1];
        end;
      end;
      undefine table[ENTRIES-1];
      used := used - 1;
    else
      e := e + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- SRAM and bus slots of the uniform template
-- ----------------------------------------------------------------------------

procedure access();
var tag_port    : array [Bank] of Count;
    data_port   : array [Bank] of Count;
    return_bus  : Count;
    read_port   : Count;
    victim_port : Count;
    write_bus   : Count;
    b           : Bank;
    s           : Set;
begin
  for bank_index : Bank do
    tag_port[bank_index]  := 0;
    data_port[bank_index] := 0;
  end;
  return_bus  := 0;
  read_port   := 0;
  victim_port := 0;
  write_bus   := 0;

  -- tag and data writes first, so the same edge's re-reads follow them
  for age := 11 to 0 by -1 do
    if busy(age) then
      if pipe[age].kind = ERR then
        if age = 8 then
          read_port := read_port + 1;
        end;
      else
        if !isundefined(pipe[age].line) then
          b := bank_of(pipe[age].line);
          s := set_of(pipe[age].line);
        end;

        -- t2 tag read
        if age = 2 then
          tag_port[b] := tag_port[b] + 1;
          for older := 3 to 10 do
            if writer(older) then
              if same_set(pipe[older].line, pipe[age].line) then
                error "tag read of a set ahead of an earlier op's tag write";
              end;
            end;
          end;
        end;

        -- t4 data read, last access of a READ
        if age = 4 then
          data_port[b] := data_port[b] + 1;
          for older := 5 to 10 do
            if writer(older) then
              if pipe[older].line = pipe[age].line then
                error "data read of a line ahead of an earlier write";
              end;
            end;
          end;
        end;

        -- t6, t7 bank output onto the return chain
        if age = 6 | age = 7 then
          return_bus := return_bus + 1;
        end;

        -- t8, t9 read, victim and merge registers
        if age = 8 then
          read_port   := read_port + 1;
          victim_port := victim_port + 1;
        end;
        if age = 9 then
          victim_port := victim_port + 1;
          if pipe[age].kind = READ then
            read_port := read_port + 1;
          end;
        end;

        -- t9, t10 write bus
        if age = 9 | age = 10 then
          write_bus := write_bus + 1;
        end;

        -- t10 tag re-read, t11 tag and data write
        if pipe[age].kind = WRITER then
          if age = 10 then
            tag_port[b] := tag_port[b] + 1;
            pipe[age].seen := tag_version[b][s];
          end;
          if age = 11 then
            tag_port[b]  := tag_port[b] + 1;
            data_port[b] := data_port[b] + 1;
            if pipe[age].seen != tag_version[b][s] then
              error "tag write loses another op's update of the set";
            end;
            tag_version[b][s] := !tag_version[b][s];
          end;
        end;
      end;
    end;
  end;

  for bank_index : Bank do
    if tag_port[bank_index] > 1 then
      error "two ops on one tag port in one cycle";
    end;
    if data_port[bank_index] > 1 then
      error "two ops on one data port in one cycle";
    end;
  end;
  if return_bus > 1 then
    error "two banks drive the return bus in one cycle";
  end;
  if read_port > 1 then
    error "two beats for the read port register in one cycle";
  end;
  if victim_port > 1 then
    error "two beats for the victim and merge registers in one cycle";
  end;
  if write_bus > 1 then
    error "two beats on the write bus in one cycle";
  end;
end;

-- A READ needs its line up to t4 and its slots up to t9, an ERR op up to t8.
-- Anything later is dropped to keep the state space small.
procedure forget_idle();
begin
  for age := 5 to 11 do
    if busy(age) then
      if pipe[age].kind = READ then
        if age >= 10 then
          undefine pipe[age];
        else
          undefine pipe[age].line;
        end;
      elsif pipe[age].kind = ERR & age >= 9 then
        undefine pipe[age];
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset and clock
-- ----------------------------------------------------------------------------

startstate "after the tag sweep"
begin
  undefine head;
  undefine pipe;
  undefine table;
  used := 0;
  for bank_index : Bank do
    for set_index : Set do
      tag_version[bank_index][set_index] := false;
    end;
  end;
end;

-- req_ready is the registered empty state of the request port register, so
-- a request enters only at an edge that finds the register empty. Waits for
-- data lines and credits are covered by the gaps between requests.
ruleset present : boolean; kind : Kind; line : Line do
  rule "clock edge"
    (present | (kind = READ & line = 0))
    & (kind != ERR | line = 0)
    & (!present | isundefined(head.kind) | (EARLY_READY & may_dispatch()))
  ==>
  var dispatch : boolean;
  begin
    dispatch := may_dispatch();

    for age := 11 to 1 by -1 do
      pipe[age] := pipe[age-1];
    end;
    undefine pipe[0];
    for age := 0 to 9 do
      undefine pipe[age].seen;
    end;
    forget_idle();
    age_table();

    if dispatch then
      pipe[0].kind := head.kind;
      if head.kind != ERR then
        pipe[0].line := head.line;
        table[used].line   := head.line;
        table[used].writer := head.kind = WRITER;
        table[used].age    := 0;
        used := used + 1;
      end;
      undefine head;
    end;

    if present then
      head.kind := kind;
      if kind != ERR then
        head.line := line;
      end;
    end;

    access();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "hazard entry held until the op's last SRAM access"
  forall age : Age do
    (writer(age) & age < 11)
    | (bank_op(age) & !writer(age) & age < 4)
    -> exists e : 0..ENTRIES-1 do
         e < used & table[e].age = age & table[e].line = pipe[age].line
         & table[e].writer = writer(age)
       end
  end;

invariant "ops are at least two cycles apart"
  forall age : 0..10 do
    !(busy(age) & busy(age+1))
  end;
