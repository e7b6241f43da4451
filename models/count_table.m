-- CONSTANTS

const
  COUNT_MOD: 8;

-- The design as specified has every switch at the value given here. Each
-- other value is a known fault that one of the checks must catch, and the
-- pattern switch narrows the increments to the case of review finding R2.
  FORWARD_DEPTH: 3;             -- 2 drops the bypass of the write that meets the read
  CHECK_READ_WRITE: true;       -- false lets a colliding read return the old row
  ONLY_7_9_9_7: false;          -- true sends increments to routes 7, 9, 9, 7 and then none

-- TYPES

type
  Row: enum { ROUTE_7, ROUTE_9, ROUTE_12 };
  Count: 0..COUNT_MOD-1;

  Request: record               -- increment whose row is on the read address
    valid: boolean;
    row: Row;
    want: Count;                -- count the row must hold after this increment
  end;

  Read: record                  -- read sampled, data on the macro output
    valid: boolean;
    row: Row;
    want: Count;
    bypass: boolean;            -- read suppressed, count taken from the write stage
    bypass_count: Count;
  end;

  Capture: record               -- read data captured
    valid: boolean;
    row: Row;
    want: Count;
    count: Count;
  end;

  Sum: record                   -- sum registered, on the write port
    valid: boolean;
    row: Row;
    want: Count;
    count: Count;
  end;

-- STATE

var
  table: array[Row] of Count;
  read_data: Count;             -- macro output, held until the next read
  request: Request;
  read: Read;
  capture: Capture;
  sum: Sum;
  increments: array[Row] of Count;
  step: 0..4;

-- CLOCK EDGE

function write_hits(r: Row): boolean;
begin
  return sum.valid & sum.row = r;
end;

procedure clock(incoming: boolean; r: Row);
var
  next_read: Read;
  next_capture: Capture;
  next_sum: Sum;
  next_data: Count;
  data_valid: boolean;
begin
  undefine next_read;
  undefine next_capture;
  undefine next_sum;
  data_valid := false;

  -- read port
  next_read.valid := request.valid;
  if request.valid then
    next_read.row := request.row;
    next_read.want := request.want;
    next_read.bypass := false;
    if FORWARD_DEPTH = 3 & write_hits(request.row) then
      next_read.bypass := true;
      next_read.bypass_count := sum.count;
    else
      if CHECK_READ_WRITE then
        assert !write_hits(request.row) "a read never meets a write to the same row";
      end;
      next_data := table[request.row];
      data_valid := true;
    end;
  end;

  -- capture
  next_capture.valid := read.valid;
  if read.valid then
    next_capture.row := read.row;
    next_capture.want := read.want;
    if write_hits(read.row) then
      next_capture.count := sum.count;
    elsif read.bypass then
      next_capture.count := read.bypass_count;
    else
      next_capture.count := read_data;
    end;
  end;

  -- sum
  next_sum.valid := capture.valid;
  if capture.valid then
    next_sum.row := capture.row;
    next_sum.want := capture.want;
    if write_hits(capture.row) then
      next_sum.count := (sum.count + 1) % COUNT_MOD;
    else
      next_sum.count := (capture.count + 1) % COUNT_MOD;
    end;
  end;

  -- write port
  if sum.valid then
    assert sum.count = sum.want "every increment is counted";
    table[sum.row] := sum.count;
  end;

  if data_valid then
    read_data := next_data;
  end;
  read := next_read;
  capture := next_capture;
  sum := next_sum;

  -- next increment
  undefine request;
  request.valid := incoming;
  if incoming then
    increments[r] := (increments[r] + 1) % COUNT_MOD;
    request.row := r;
    request.want := increments[r];
  end;
end;

-- RULES

function pattern(i: 0..3): Row;
begin
  if i = 0 | i = 3 then
    return ROUTE_7;
  end;
  return ROUTE_9;
end;

ruleset r: Row do
  rule "edge with an increment"
    !ONLY_7_9_9_7 | (step < 4 & r = pattern(step))
  ==>
  begin
    clock(true, r);
    if ONLY_7_9_9_7 then
      step := step + 1;
    end;
  end;
end;

rule "edge without an increment"
  !ONLY_7_9_9_7 | step = 4
==>
begin
  clock(false, ROUTE_7);
end;

-- A row with nothing in flight holds exactly its number of increments.
invariant "counts equal increments"
  forall r: Row do
    (request.valid & request.row = r) | (read.valid & read.row = r)
    | (capture.valid & capture.row = r) | (sum.valid & sum.row = r)
    | table[r] = increments[r]
  endforall;

-- START

startstate
begin
  undefine request;
  undefine read;
  undefine capture;
  undefine sum;
  undefine read_data;
  request.valid := false;
  read.valid := false;
  capture.valid := false;
  sum.valid := false;
  step := 0;
  for r: Row do
    table[r] := 0;
    increments[r] := 0;
  end;
end;
