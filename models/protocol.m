-- CONSTANTS

const
  NODES: 2;
  TAGS: 2;                      -- outstanding loads and fetch-and-ops per node
  SLOTS: 2;                     -- coalescer blocks per node
  OPERATIONS: 2;                -- bridge requests per node
  TRANSFER_BLOCKS: 1;           -- blocks per descriptor
  REQUEST_CREDITS: 2;           -- VC 0 packets in flight per source
  RESPONSE_CREDITS: 1;          -- VC 1 packets in flight per source
  LINK_DEPTH: 2;
  COUNT_MOD: 8;

-- The design as specified has every switch at the value given here. Each
-- other value is a known fault that one of the checks must catch.
  GLOBAL_FENCE_HOLD: true;      -- block engine holds new headers during a global fence
  LOAD_WAITS_FOR_BLOCK: true;   -- a load or fetch-and-op that hits an open block waits for its header
  STORE_WAITS_FOR_FLUSH: true;  -- a store that hits a flushing block waits until the slot is free
  RESPONSE_VC: 1;               -- 0 puts responses on the request VC

-- TYPES

type
  Node: scalarset(NODES);
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  Slot: 0..SLOTS-1;
  Value: 0..OPERATIONS;         -- program-order number of the write that produced a word
  Count: 0..COUNT_MOD-1;
  Program: 0..OPERATIONS;
  Blocks: 0..TRANSFER_BLOCKS;
  Channel: 0..1;

  MessageKind: enum { BLOCK_WRITE, TRANSFER_WRITE, LOAD, FETCH, REPLY, ACK };

  Message: record
    kind: MessageKind;
    source: Node;
    destination: Node;
    tag: Tag;                   -- load, fetch-and-op, reply
    value: Value;               -- block write, fetch-and-op operand, reply data
    late: boolean;              -- block engine header sent after the running fence sampled
  end;

  Link: record                  -- one source, destination and VC, in order
    items: array[0..LINK_DEPTH-1] of Message;
    count: 0..LINK_DEPTH;
  end;

  SlotState: enum { FREE, OPEN, FLUSHING };

  CoalescerSlot: record
    state: SlotState;
    destination: Node;
    value: Value;
  end;

  Operation: enum { STORE, LOAD_WORD, FETCH_OP, FENCE_NODE, FENCE_GLOBAL };
  FencePhase: enum { DRAIN, WAIT };

  Stage: record                 -- request in cycle 4
    valid: boolean;
    operation: Operation;
    destination: Node;
    value: Value;
    expect: Value;
    phase: FencePhase;
    remaining: Count;           -- sample minus completion
  end;

  TagState: enum { IDLE, OUTSTANDING, ARRIVED };

  TagEntry: record
    state: TagState;
    destination: Node;
    value: Value;
    expect: Value;
  end;

  EngineState: enum { READY, RUNNING, ENDED };

  Engine: record
    state: EngineState;
    destination: Node;
    left: Blocks;
  end;

-- STATE

var
  link: array[Node] of array[Node] of array[Channel] of Link;
  memory: array[Node] of array[Node] of Value;  -- word w of a node is written only by node w's bridge
  pc: array[Node] of Program;
  last_write: array[Node] of array[Node] of Value;
  stage: array[Node] of Stage;
  slots: array[Node] of array[Slot] of CoalescerSlot;
  tags: array[Node] of array[Tag] of TagEntry;
  tag_head: array[Node] of Tag;
  tag_used: array[Node] of TagCount;
  outstanding: array[Node] of array[Node] of Count;  -- issue minus completion, per row
  global_outstanding: array[Node] of Count;
  engine: array[Node] of Engine;

-- NETWORK

function credit(n: Node; c: Channel): boolean;
var
  used: 0..NODES*LINK_DEPTH;
begin
  used := 0;
  for d: Node do
    used := used + link[n][d][c].count;
  end;
  if c = 0 then
    return used < REQUEST_CREDITS;
  else
    return used < RESPONSE_CREDITS;
  end;
end;

procedure send(c: Channel; m: Message);
begin
  alias l: link[m.source][m.destination][c] do
    l.items[l.count] := m;
    l.count := l.count + 1;
  end;
end;

procedure receive(s: Node; d: Node; c: Channel);
begin
  alias l: link[s][d][c] do
    for i: 0..LINK_DEPTH-1 do
      if i < LINK_DEPTH-1 then
        l.items[i] := l.items[i+1];
      end;
    end;
    undefine l.items[LINK_DEPTH-1];
    l.count := l.count - 1;
  end;
end;

function is_request(m: Message): boolean;
begin
  return m.kind != REPLY & m.kind != ACK;
end;

-- COUNTS

function increment(x: Count): Count;
begin
  return (x + 1) % COUNT_MOD;
end;

function global_fence_sampled(n: Node): boolean;
begin
  return stage[n].valid & stage[n].operation = FENCE_GLOBAL & stage[n].phase = WAIT;
end;

function fence_sampled(n: Node): boolean;
begin
  return stage[n].valid
       & (stage[n].operation = FENCE_NODE | stage[n].operation = FENCE_GLOBAL)
       & stage[n].phase = WAIT;
end;

-- Only differences of the counts are ever compared (completion against
-- issue, and completion against the fence sample), so we keep the
-- differences and the states carry no history of requests that have ended.
procedure count_issue(n: Node; d: Node);
begin
  outstanding[n][d] := increment(outstanding[n][d]);
  global_outstanding[n] := increment(global_outstanding[n]);
end;

procedure count_completion(n: Node; s: Node);
begin
  outstanding[n][s] := (outstanding[n][s] + COUNT_MOD - 1) % COUNT_MOD;
  global_outstanding[n] := (global_outstanding[n] + COUNT_MOD - 1) % COUNT_MOD;
  if fence_sampled(n) then
    if stage[n].operation = FENCE_GLOBAL | stage[n].destination = s then
      stage[n].remaining := (stage[n].remaining + COUNT_MOD - 1) % COUNT_MOD;
    end;
  end;
end;

-- Signed difference completion - sample, as the count table compares it.
function fence_met(n: Node): boolean;
begin
  return (COUNT_MOD - stage[n].remaining) % COUNT_MOD < COUNT_MOD / 2;
end;

-- Ghost marking for the order check: every request in flight when a fence
-- samples is earlier than the fence, and only block engine headers can be
-- later, because the bridge is held.
procedure mark_earlier(n: Node);
begin
  for d: Node do
    for i: 0..LINK_DEPTH-1 do
      if i < link[n][d][0].count then
        if is_request(link[n][d][0].items[i]) then
          link[n][d][0].items[i].late := false;
        end;
      end;
    end;
  end;
end;

function earlier_in_flight(n: Node; global: boolean; d: Node): boolean;
begin
  for t: Node do
    for i: 0..LINK_DEPTH-1 do
      if i < link[n][t][0].count & (global | t = d) then
        if is_request(link[n][t][0].items[i]) & !link[n][t][0].items[i].late then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- COALESCER

function slot_of(n: Node; d: Node; s: SlotState): boolean;
begin
  for i: Slot do
    if slots[n][i].state = s & slots[n][i].destination = d then
      return true;
    end;
  end;
  return false;
end;

function free_slot(n: Node): boolean;
begin
  for i: Slot do
    if slots[n][i].state = FREE then
      return true;
    end;
  end;
  return false;
end;

procedure clear_slot(n: Node; i: Slot);
begin
  slots[n][i].state := FREE;
  undefine slots[n][i].destination;
  undefine slots[n][i].value;
end;

function fence_covers(n: Node; i: Slot): boolean;
begin
  return slots[n][i].state != FREE
       & (stage[n].operation = FENCE_GLOBAL | slots[n][i].destination = stage[n].destination);
end;

-- A load or fetch-and-op in cycle 4 that is offered on the short request
-- stream. It wins the next packet boundary on VC 0.
function short_offered(n: Node): boolean;
begin
  return stage[n].valid
       & (stage[n].operation = LOAD_WORD | stage[n].operation = FETCH_OP)
       & (!LOAD_WAITS_FOR_BLOCK
          | (!slot_of(n, stage[n].destination, OPEN) & !slot_of(n, stage[n].destination, FLUSHING)))
       & tag_used[n] < TAGS;
end;

procedure clear_stage(n: Node);
begin
  stage[n].valid := false;
  undefine stage[n].operation;
  undefine stage[n].destination;
  undefine stage[n].value;
  undefine stage[n].expect;
  undefine stage[n].phase;
  undefine stage[n].remaining;
end;

-- SETTLED WORDS

-- Once nothing in flight refers to node n's word at node d, and the word
-- holds n's last write, both are set back to zero. Only the order of values
-- is ever compared, so this removes history from the states and nothing else.
function word_busy(n: Node; d: Node): boolean;
begin
  if stage[n].valid & stage[n].operation != FENCE_GLOBAL & stage[n].destination = d then
    return true;
  end;
  for i: Slot do
    if slots[n][i].state != FREE & slots[n][i].destination = d then
      return true;
    end;
  end;
  for t: Tag do
    if tags[n][t].state != IDLE & tags[n][t].destination = d then
      return true;
    end;
  end;
  for i: 0..LINK_DEPTH-1 do
    if i < link[n][d][0].count then
      if link[n][d][0].items[i].kind = BLOCK_WRITE then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure settle(n: Node; d: Node);
begin
  if memory[d][n] = last_write[n][d] & !word_busy(n, d) then
    memory[d][n] := 0;
    last_write[n][d] := 0;
  end;
end;

-- BRIDGE

ruleset n: Node; d: Node; o: Operation do
  rule "bridge request"
    !stage[n].valid & pc[n] < OPERATIONS & o != FENCE_GLOBAL
  ==>
  begin
    pc[n] := pc[n] + 1;
    stage[n].valid := true;
    stage[n].operation := o;
    stage[n].destination := d;
    switch o
      case STORE:
        last_write[n][d] := last_write[n][d] + 1;
        stage[n].value := last_write[n][d];
      case LOAD_WORD:
        stage[n].expect := last_write[n][d];
      case FETCH_OP:
        stage[n].expect := last_write[n][d];
        last_write[n][d] := last_write[n][d] + 1;
        stage[n].value := last_write[n][d];
      case FENCE_NODE:
        stage[n].phase := DRAIN;
    end;
  end;
end;

ruleset n: Node do
  rule "bridge global fence"
    !stage[n].valid & pc[n] < OPERATIONS
  ==>
  begin
    pc[n] := pc[n] + 1;
    stage[n].valid := true;
    stage[n].operation := FENCE_GLOBAL;
    stage[n].phase := DRAIN;
  end;
end;

ruleset n: Node do
  rule "bridge response"
    tag_used[n] > 0 & tags[n][tag_head[n]].state = ARRIVED
  ==>
  begin
    assert tags[n][tag_head[n]].value = tags[n][tag_head[n]].expect "load returns the latest earlier store";
    tags[n][tag_head[n]].state := IDLE;
    undefine tags[n][tag_head[n]].destination;
    undefine tags[n][tag_head[n]].value;
    undefine tags[n][tag_head[n]].expect;
    tag_head[n] := (tag_head[n] + 1) % TAGS;
    tag_used[n] := tag_used[n] - 1;
    if tag_used[n] = 0 then
      tag_head[n] := 0;
    end;
    for d: Node do
      settle(n, d);
    end;
  end;
end;

-- CYCLE 4

ruleset n: Node do
  rule "store merges or allocates"
    stage[n].valid & stage[n].operation = STORE
    & (!STORE_WAITS_FOR_FLUSH | !slot_of(n, stage[n].destination, FLUSHING))
    & (slot_of(n, stage[n].destination, OPEN) | free_slot(n))
  ==>
  var
    done: boolean;
  begin
    done := false;
    for i: Slot do
      if !done & slots[n][i].state = OPEN & slots[n][i].destination = stage[n].destination then
        slots[n][i].value := stage[n].value;
        done := true;
      end;
    end;
    for i: Slot do
      if !done & slots[n][i].state = FREE then
        slots[n][i].state := OPEN;
        slots[n][i].destination := stage[n].destination;
        slots[n][i].value := stage[n].value;
        done := true;
      end;
    end;
    clear_stage(n);
  end;

  rule "load hits open block"
    stage[n].valid
    & (stage[n].operation = LOAD_WORD | stage[n].operation = FETCH_OP)
    & slot_of(n, stage[n].destination, OPEN)
    & LOAD_WAITS_FOR_BLOCK
  ==>
  begin
    for i: Slot do
      if slots[n][i].state = OPEN & slots[n][i].destination = stage[n].destination then
        slots[n][i].state := FLUSHING;
      end;
    end;
  end;

  rule "short request injected"
    short_offered(n) & credit(n, 0)
  ==>
  var
    m: Message;
    t: Tag;
  begin
    t := (tag_head[n] + tag_used[n]) % TAGS;
    tags[n][t].state := OUTSTANDING;
    tags[n][t].destination := stage[n].destination;
    tags[n][t].expect := stage[n].expect;
    tag_used[n] := tag_used[n] + 1;
    undefine m;
    m.source := n;
    m.destination := stage[n].destination;
    m.tag := t;
    m.late := false;
    if stage[n].operation = LOAD_WORD then
      m.kind := LOAD;
    else
      m.kind := FETCH;
      m.value := stage[n].value;
    end;
    send(0, m);
    count_issue(n, stage[n].destination);
    clear_stage(n);
  end;

  rule "fence flushes its blocks"
    stage[n].valid
    & (stage[n].operation = FENCE_NODE | stage[n].operation = FENCE_GLOBAL)
    & stage[n].phase = DRAIN
    & exists i: Slot do fence_covers(n, i) & slots[n][i].state = OPEN endexists
  ==>
  begin
    for i: Slot do
      if fence_covers(n, i) then
        slots[n][i].state := FLUSHING;
      end;
    end;
  end;

  rule "fence marker reaches the head"
    stage[n].valid
    & (stage[n].operation = FENCE_NODE | stage[n].operation = FENCE_GLOBAL)
    & stage[n].phase = DRAIN
    & forall i: Slot do !fence_covers(n, i) endforall
  ==>
  begin
    if stage[n].operation = FENCE_GLOBAL then
      stage[n].remaining := global_outstanding[n];
    else
      stage[n].remaining := outstanding[n][stage[n].destination];
    end;
    stage[n].phase := WAIT;
    mark_earlier(n);
  end;

  rule "fence ends"
    fence_sampled(n) & fence_met(n)
  ==>
  begin
    assert !earlier_in_flight(n, stage[n].operation = FENCE_GLOBAL, stage[n].destination)
      "fence ends after every earlier request was performed";
    clear_stage(n);
    mark_earlier(n);
  end;
end;

-- COALESCER FLUSH

ruleset n: Node; i: Slot do
  rule "block flush starts"
    slots[n][i].state = OPEN
  ==>
  begin
    slots[n][i].state := FLUSHING;
  end;

  rule "block write injected"
    slots[n][i].state = FLUSHING & !short_offered(n) & credit(n, 0)
  ==>
  var
    m: Message;
  begin
    undefine m;
    m.kind := BLOCK_WRITE;
    m.source := n;
    m.destination := slots[n][i].destination;
    m.value := slots[n][i].value;
    m.late := false;
    send(0, m);
    count_issue(n, m.destination);
    clear_slot(n, i);
  end;
end;

-- BLOCK ENGINE

ruleset n: Node; d: Node do
  rule "transfer starts"
    engine[n].state = READY
  ==>
  begin
    engine[n].state := RUNNING;
    engine[n].destination := d;
    engine[n].left := TRANSFER_BLOCKS;
  end;
end;

ruleset n: Node do
  rule "transfer block injected"
    engine[n].state = RUNNING & !short_offered(n) & credit(n, 0)
    & !(GLOBAL_FENCE_HOLD & global_fence_sampled(n))
  ==>
  var
    m: Message;
  begin
    undefine m;
    m.kind := TRANSFER_WRITE;
    m.source := n;
    m.destination := engine[n].destination;
    m.late := fence_sampled(n)
            & (stage[n].operation = FENCE_GLOBAL | stage[n].destination = m.destination);
    send(0, m);
    count_issue(n, m.destination);
    engine[n].left := engine[n].left - 1;
    if engine[n].left = 0 then
      engine[n].state := ENDED;
      undefine engine[n].destination;
      undefine engine[n].left;
    end;
  end;
end;

-- TARGET SERVICE

-- A request is taken from the network only when its response has a VC 1
-- credit. The ejection buffer then holds back every later request, which is
-- the worst case for the credits.
ruleset n: Node; s: Node do
  rule "target serves request"
    link[s][n][0].count > 0 & credit(n, RESPONSE_VC)
    & (RESPONSE_VC = 1 | is_request(link[s][n][0].items[0]))
  ==>
  var
    m: Message;
    r: Message;
  begin
    m := link[s][n][0].items[0];
    receive(s, n, 0);
    undefine r;
    r.source := n;
    r.destination := s;
    switch m.kind
      case BLOCK_WRITE:
        assert m.value > memory[n][s] "block writes to a word land in program order";
        memory[n][s] := m.value;
        r.kind := ACK;
      case TRANSFER_WRITE:
        r.kind := ACK;
      case LOAD:
        r.kind := REPLY;
        r.tag := m.tag;
        r.value := memory[n][s];
      case FETCH:
        assert m.value > memory[n][s] "fetch-and-op lands in program order";
        r.kind := REPLY;
        r.tag := m.tag;
        r.value := memory[n][s];
        memory[n][s] := m.value;
    else
      error "unexpected message on VC 0";
    end;
    send(RESPONSE_VC, r);
    settle(s, n);
  end;
end;

-- RESPONSE SINK

ruleset n: Node; s: Node do
  rule "response sunk"
    link[s][n][RESPONSE_VC].count > 0
    & (RESPONSE_VC = 1 | !is_request(link[s][n][RESPONSE_VC].items[0]))
  ==>
  var
    m: Message;
  begin
    m := link[s][n][RESPONSE_VC].items[0];
    receive(s, n, RESPONSE_VC);
    switch m.kind
      case REPLY:
        if tags[n][m.tag].state != OUTSTANDING | tags[n][m.tag].destination != s then
          error "reply to a tag that is not outstanding";
        end;
        tags[n][m.tag].state := ARRIVED;
        tags[n][m.tag].value := m.value;
        count_completion(n, s);
      case ACK:
        count_completion(n, s);
    else
      error "unexpected message on VC 1";
    end;
  end;
end;

-- QUIESCENCE

function quiet(): boolean;
begin
  return forall n: Node do
           pc[n] = OPERATIONS & !stage[n].valid & tag_used[n] = 0
           & engine[n].state != RUNNING
           & (forall i: Slot do slots[n][i].state = FREE endforall)
           & (forall d: Node do forall c: Channel do link[n][d][c].count = 0 endforall endforall)
         endforall;
end;

rule "all requests ended"
  quiet()
==>
begin
end;

-- The difference of the counts of a row is exactly what is still in flight.
function in_flight(n: Node; d: Node): Count;
var
  total: Count;
begin
  total := 0;
  for c: Channel do
    for i: 0..LINK_DEPTH-1 do
      if i < link[n][d][c].count then
        if is_request(link[n][d][c].items[i]) then
          total := total + 1;
        end;
      end;
      if i < link[d][n][c].count then
        if !is_request(link[d][n][c].items[i]) then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

invariant "counts balance"
  forall n: Node do forall d: Node do
    outstanding[n][d] = in_flight(n, d)
  endforall endforall;

-- START

startstate
begin
  undefine link;
  undefine stage;
  undefine slots;
  undefine tags;
  undefine engine;
  for n: Node do
    for d: Node do
      for c: Channel do
        link[n][d][c].count := 0;
      end;
    end;
    for w: Node do
      memory[n][w] := 0;
      last_write[n][w] := 0;
      outstanding[n][w] := 0;
    end;
    pc[n] := 0;
    stage[n].valid := false;
    for i: Slot do
      slots[n][i].state := FREE;
    end;
    for t: Tag do
      tags[n][t].state := IDLE;
    end;
    tag_head[n] := 0;
    tag_used[n] := 0;
    global_outstanding[n] := 0;
    engine[n].state := READY;
  end;
end;
