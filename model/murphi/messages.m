-- Segment and request message model

const
  SESSION_COUNT : 2;
  REF_COUNT     : 2;
  WAY_COUNT     : 2;
  STORE_DEPTH   : 1;
  QUEUE_DEPTH   : 2;

  -- Set true only by the failing variant (make model-faults).
  FAULT_CURRENT_BIT : false;

type
  Session   : scalarset(SESSION_COUNT);
  Direction : 0..1;
  Ref       : scalarset(REF_COUNT);
  Way       : 0..WAY_COUNT-1;
  StoreSlot : 0..STORE_DEPTH-1;
  QueueSlot : 0..QUEUE_DEPTH-1;
  QueueFill : 0..QUEUE_DEPTH;
  Copies    : 0..WAY_COUNT+STORE_DEPTH;

  Entry : record
    valid : boolean;
    ref   : Ref;
    aged  : boolean;
  end;

  StoreEntry : record
    valid   : boolean;
    session : Session;
    ref     : Ref;
    aged    : boolean;
  end;

  -- One inspected segment between intake and verdict unit. denied marks
  -- a segment whose session-direction was denied after it was accepted.
  Slot : record
    session : Session;
    dir     : Direction;
    denied  : boolean;
  end;

var
  -- SESSION registers
  open    : array [Session] of boolean;
  blocked : array [Session] of array [Direction] of boolean;

  -- verdict unit and tracker
  queue : array [QueueSlot] of Slot;
  fill  : QueueFill;
  sets  : array [Session] of array [Way] of Entry;
  store : array [StoreSlot] of StoreEntry;

  -- reference: outstanding requests of each session and reference
  outstanding : array [Session] of array [Ref] of Copies;


-- tracker

procedure clear_entry(var e : Entry);
begin
  e.valid := false;
  undefine e.ref;
  undefine e.aged;
end;

procedure clear_store_entry(var e : StoreEntry);
begin
  e.valid := false;
  undefine e.session;
  undefine e.ref;
  undefine e.aged;
end;

function copies(s : Session; r : Ref) : Copies;
var
  n : Copies;
begin
  n := 0;
  for w : Way do
    if sets[s][w].valid & sets[s][w].ref = r then
      n := n + 1;
    end;
  end;
  for k : StoreSlot do
    if store[k].valid & store[k].session = s & store[k].ref = r then
      n := n + 1;
    end;
  end;
  return n;
end;

-- first free entry of the set, else the lowest free store entry
function insert_request(s : Session; r : Ref) : boolean;
begin
  for w : Way do
    if !sets[s][w].valid then
      sets[s][w].valid := true;
      sets[s][w].ref := r;
      sets[s][w].aged := false;
      return true;
    end;
  end;
  for k : StoreSlot do
    if !store[k].valid then
      store[k].valid := true;
      store[k].session := s;
      store[k].ref := r;
      store[k].aged := false;
      return true;
    end;
  end;
  return false;
end;

-- first matching entry: set entry 0, entry 1, then the store from its lowest
function match_response(s : Session; r : Ref) : boolean;
begin
  for w : Way do
    if sets[s][w].valid & sets[s][w].ref = r then
      clear_entry(sets[s][w]);
      return true;
    end;
  end;
  for k : StoreSlot do
    if store[k].valid & store[k].session = s & store[k].ref = r then
      clear_store_entry(store[k]);
      return true;
    end;
  end;
  return false;
end;


-- queue

procedure push(e : Slot);
begin
  assert fill < QUEUE_DEPTH "queue overflow";
  queue[fill] := e;
  fill := fill + 1;
end;

procedure pop();
begin
  assert fill > 0 "pop of an empty queue";
  for i : QueueSlot do
    if i + 1 < fill then
      queue[i] := queue[i + 1];
    end;
  end;
  fill := fill - 1;
  undefine queue[fill];
end;


startstate "reset"
begin
  for s : Session do
    open[s] := false;
    for d : Direction do
      blocked[s][d] := false;
    end;
    for w : Way do
      clear_entry(sets[s][w]);
    end;
    for r : Ref do
      outstanding[s][r] := 0;
    end;
  end;
  for k : StoreSlot do
    clear_store_entry(store[k]);
  end;
  undefine queue;
  fill := 0;
end;


-- segments from the classifier

-- Segments of a closed session or a blocked session-direction, and
-- out-of-order or overlapping segments, are dropped by the intake with the
-- reason of their class and change no state, so they have no rule here.
ruleset s : Session; d : Direction do
  rule "segment accepted for inspection"
    open[s] & !blocked[s][d] & fill < QUEUE_DEPTH
  ==>
  var
    e : Slot;
  begin
    e.session := s;
    e.dir := d;
    e.denied := false;
    push(e);
  end;
end;


-- verdict unit, with the decoder's item, the policy outcome and the tracker

-- Drop the head segment when a denial of its session-direction came after
-- its first beat, and check that against the reference.
function head_dropped() : boolean;
var
  drop : boolean;
begin
  if FAULT_CURRENT_BIT then
    drop := blocked[queue[0].session][queue[0].dir];
  else
    drop := queue[0].denied;
  end;
  assert drop = queue[0].denied "segment dropped against arrival order";
  return drop;
end;

-- The block applies to the SESSION register at once and to every segment
-- of the session-direction already in flight.
procedure deny_head();
var
  s : Session;
  d : Direction;
begin
  s := queue[0].session;
  d := queue[0].dir;
  blocked[s][d] := true;
  for i : QueueSlot do
    if i > 0 & i < fill then
      if queue[i].session = s & queue[i].dir = d then
        queue[i].denied := true;
      end;
    end;
  end;
end;

rule "verdict on a segment without a PDU end"
  fill > 0
==>
var
  dropped : boolean;
begin
  dropped := head_dropped();
  pop();
end;

rule "verdict on a segment that cannot be parsed"
  fill > 0
==>
begin
  if !head_dropped() then
    deny_head();
  end;
  pop();
end;

rule "verdict on a request that the policy denies"
  fill > 0 & queue[0].dir = 0
==>
begin
  if !head_dropped() then
    deny_head();
  end;
  pop();
end;

ruleset r : Ref do
  rule "verdict on a request that the policy allows"
    fill > 0 & queue[0].dir = 0
  ==>
  var
    s : Session;
  begin
    s := queue[0].session;
    if !head_dropped() then
      if insert_request(s, r) then
        outstanding[s][r] := outstanding[s][r] + 1;
      else
        deny_head();
      end;
    end;
    pop();
  end;

  rule "verdict on a response"
    fill > 0 & queue[0].dir = 1
  ==>
  var
    s : Session;
  begin
    s := queue[0].session;
    if !head_dropped() then
      if match_response(s, r) then
        assert outstanding[s][r] > 0 "response matched a request never allowed";
        outstanding[s][r] := outstanding[s][r] - 1;
      else
        deny_head();
      end;
    end;
    pop();
  end;
end;


-- aging sweep

ruleset s : Session; w : Way do
  rule "sweep visits set entry"
    sets[s][w].valid
  ==>
  begin
    if sets[s][w].aged then
      outstanding[s][sets[s][w].ref] := outstanding[s][sets[s][w].ref] - 1;
      clear_entry(sets[s][w]);
    else
      sets[s][w].aged := true;
    end;
  end;
end;

ruleset k : StoreSlot do
  rule "sweep visits store entry"
    store[k].valid
  ==>
  begin
    if store[k].aged then
      outstanding[store[k].session][store[k].ref] := outstanding[store[k].session][store[k].ref] - 1;
      clear_store_entry(store[k]);
    else
      store[k].aged := true;
    end;
  end;
end;


-- SESSION write, which opens or closes the session and sets or clears
-- either blocked bit for the segments accepted after it
ruleset s : Session; value_open : boolean; value0 : boolean; value1 : boolean do
  rule "write SESSION"
    true
  ==>
  begin
    open[s] := value_open;
    blocked[s][0] := value0;
    blocked[s][1] := value1;
  end;
end;


-- properties

invariant "each outstanding request held in exactly one entry"
  forall s : Session do
    forall r : Ref do
      copies(s, r) = outstanding[s][r]
    end
  end;
