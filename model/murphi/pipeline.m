-- Intake, parser context and tracker pipeline, cycle by cycle

const
  SD_COUNT      : 2;
  LEN_MAX       : 3;
  STATE_RANGE   : 4;
  VERDICT_DEPTH : 4;
  REF_COUNT     : 3;
  SET_COUNT     : 2;
  WAY_COUNT     : 2;
  STORE_DEPTH   : 1;

  -- part checked in this run, the other one is idle
  CHECK_CONTEXT : true;

  -- The intake leaves this many idle cycles between segments, so that
  -- requests and responses reach the tracker at least GAP + 1 cycles apart.
  GAP : 1;

  -- rules as first planned, kept to reproduce what they miss
  PLANNED_WRITE_ORDER : false;
  PLANNED_TRACKER     : false;

  -- deliberate faults, set only by make model-faults
  FAULT_NO_FORWARD : false;
  FAULT_NO_CANCEL  : false;

type
  SessionDir : 0..SD_COUNT-1;
  Length     : 1..LEN_MAX;
  ParseState : 0..STATE_RANGE-1;
  Left       : 0..LEN_MAX+6;
  FlightSlot : 0..VERDICT_DEPTH-1;
  FlightFill : 0..VERDICT_DEPTH;
  Ref        : 0..REF_COUNT-1;
  SetIndex   : 0..SET_COUNT-1;
  Way        : 0..WAY_COUNT-1;
  StoreSlot  : 0..STORE_DEPTH-1;
  Stage      : 0..4;
  OpKind     : enum { REQUEST, RESPONSE, SWEEP };

  Entry : record
    valid : boolean;
    ref   : Ref;
    aged  : boolean;
  end;

  SetData : array [Way] of Entry;
  StoreData : array [StoreSlot] of Entry;

  -- segment accepted by the intake and not yet issued
  Held : record
    valid        : boolean;
    sd           : SessionDir;
    len          : Length;
    ready        : boolean;
    state        : ParseState;
    reading      : boolean;
    read_cycles  : 1..2;
    read_data    : ParseState;
    no_writeback : boolean;

    -- reference: the start state due and whether a later SEQ write passed it
    expect       : ParseState;
    stale        : boolean;
  end;

  -- segment issued and waiting for its verdict
  Flight : record
    sd        : SessionDir;
    len       : Length;
    left      : Left;
    chain     : boolean;
    state     : ParseState;
    writeback : boolean;

    -- reference
    expect    : ParseState;
    stale     : boolean;
  end;

  -- tracker operation at one stage, with its set as read and forwarded
  Op : record
    valid : boolean;
    kind  : OpKind;
    ref   : Ref;
    set   : SetIndex;
    data  : SetData;
  end;

  Posted : record
    valid : boolean;
    set   : SetIndex;
    data  : SetData;
  end;

  Sweep : record
    busy : boolean;
    wait : 0..2;
    set  : SetIndex;
    data : SetData;
  end;

var
  -- intake
  held          : Held;
  port_busy     : 0..LEN_MAX-1;
  issue_busy    : 0..LEN_MAX+GAP-1;
  chain_valid   : boolean;
  chain_sd      : SessionDir;
  write_pending : boolean;
  write_sd      : SessionDir;

  -- issued segments, oldest first, and the verdict FIFO
  flight   : array [FlightSlot] of Flight;
  flights  : FlightFill;
  verdicts : FlightFill;

  live    : ParseState;
  context : array [SessionDir] of ParseState;

  -- tracker
  stage   : array [Stage] of Op;
  posted  : Posted;
  sweep   : Sweep;
  tracker : array [SetIndex] of SetData;
  store   : StoreData;

  -- reference
  next_state : array [SessionDir] of ParseState;
  ref_sets   : array [SetIndex] of SetData;
  ref_store  : StoreData;


-- helpers

function set_of(r : Ref) : SetIndex;
begin
  return (r = REF_COUNT - 1 ? 1 : 0);
end;

function step(s : ParseState) : ParseState;
begin
  return (s + 1) % STATE_RANGE;
end;

procedure clear_entry(var e : Entry);
begin
  e.valid := false;
  undefine e.ref;
  undefine e.aged;
end;

procedure clear_op(var o : Op);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_held();
begin
  undefine held;
  held.valid := false;
end;

-- index of the segment whose word 0 is decoded this cycle, or VERDICT_DEPTH
function decoding_first() : 0..VERDICT_DEPTH;
begin
  for i : FlightSlot do
    if i < flights then
      if flight[i].left > 3 then
        if flight[i].left = flight[i].len + 3 then
          return i;
        end;
      end;
    end;
  end;
  return VERDICT_DEPTH;
end;

-- the set as a read sees it, with a waiting write applied
procedure read_set(s : SetIndex; var data : SetData);
begin
  if posted.valid & posted.set = s then
    data := posted.data;
  else
    data := tracker[s];
  end;
end;

function set_matches(s : SetIndex) : boolean;
var
  data : SetData;
begin
  read_set(s, data);
  return data = ref_sets[s];
end;


-- One tracker operation on a set and the store; returns whether the set
-- changed. The design and the reference both use it.
function apply_op(kind : OpKind; r : Ref; var data : SetData; var st : StoreData) : boolean;
var
  changed : boolean;
begin
  changed := false;
  switch kind
  case REQUEST:
    for w : Way do
      if !data[w].valid then
        data[w].valid := true;
        data[w].ref := r;
        data[w].aged := false;
        return true;
      end;
    end;
    for k : StoreSlot do
      if !st[k].valid then
        st[k].valid := true;
        st[k].ref := r;
        st[k].aged := false;
        return false;
      end;
    end;
    return false;

  case RESPONSE:
    for w : Way do
      if data[w].valid & data[w].ref = r then
        clear_entry(data[w]);
        return true;
      end;
    end;
    for k : StoreSlot do
      if st[k].valid & st[k].ref = r then
        clear_entry(st[k]);
        return false;
      end;
    end;
    return false;

  case SWEEP:
    for w : Way do
      if data[w].valid then
        changed := true;
        if data[w].aged then
          clear_entry(data[w]);
        else
          data[w].aged := true;
        end;
      end;
    end;
    return changed;
  end;
  return false;
end;


-- tracker, one cycle

procedure forward(s : SetIndex; data : SetData);
begin
  for i := 1 to 3 do
    if stage[i].valid & stage[i].set = s then
      if !PLANNED_TRACKER | i = 3 then
        stage[i].data := data;
      end;
    end;
  end;
end;

procedure tracker_cycle(sweep_set : 0..SET_COUNT);
var
  result  : SetData;
  changed : boolean;
  port    : boolean;
  unused  : boolean;
begin
  -- read at stage 1
  port := true;
  if stage[1].valid then
    if PLANNED_TRACKER then
      stage[1].data := tracker[stage[1].set];
    else
      read_set(stage[1].set, stage[1].data);
    end;
    port := false;
  end;

  -- decision at stage 4, the verdict cycle
  changed := false;
  if stage[4].valid then
    result := stage[4].data;
    changed := apply_op(stage[4].kind, stage[4].ref, result, store);
    unused := apply_op(stage[4].kind, stage[4].ref, ref_sets[stage[4].set], ref_store);
  end;

  if PLANNED_TRACKER then
    if changed then
      assert port "tracker SRAM read and written in one cycle";
      tracker[stage[4].set] := result;
      forward(stage[4].set, result);
    end;
  else
    -- a waiting write goes out before a new one
    if posted.valid & port then
      tracker[posted.set] := posted.data;
      undefine posted;
      posted.valid := false;
      port := false;
    end;

    if changed then
      if port then
        tracker[stage[4].set] := result;
        port := false;
      else
        assert !posted.valid "tracker write buffer overflow";
        posted.valid := true;
        posted.set := stage[4].set;
        posted.data := result;
      end;
      forward(stage[4].set, result);

      -- drop a sweep whose set a lookup has written since the sweep read it
      if sweep.busy & sweep.set = stage[4].set then
        undefine sweep;
        sweep.busy := false;
      end;
    end;

    -- sweep write, then sweep read, each only in a cycle left free
    if sweep.busy & sweep.wait = 0 & port then
      unused := apply_op(SWEEP, 0, sweep.data, store);
      unused := apply_op(SWEEP, 0, ref_sets[sweep.set], ref_store);
      tracker[sweep.set] := sweep.data;
      forward(sweep.set, sweep.data);
      undefine sweep;
      sweep.busy := false;
      port := false;
    end;
    if sweep.busy & sweep.wait > 0 then
      sweep.wait := sweep.wait - 1;
    end;
    if !sweep.busy & sweep_set < SET_COUNT & port then
      sweep.busy := true;
      sweep.wait := 2;
      sweep.set := sweep_set;
      read_set(sweep_set, sweep.data);
      port := false;
    end;
  end;

  -- advance
  for i := 4 to 1 by -1 do
    stage[i] := stage[i - 1];
  end;
  clear_op(stage[0]);

  -- as planned, the sweep enters the lookup pipeline when no lookup does
  if PLANNED_TRACKER & sweep_set < SET_COUNT then
    stage[1].valid := true;
    stage[1].kind := SWEEP;
    stage[1].set := sweep_set;
  end;
end;


startstate "reset"
begin
  clear_held();
  port_busy := 0;
  issue_busy := 0;
  chain_valid := false;
  undefine chain_sd;
  write_pending := false;
  undefine write_sd;

  undefine flight;
  flights := 0;
  verdicts := 0;

  live := 0;
  for d : SessionDir do
    context[d] := 0;
    next_state[d] := 0;
  end;

  for s : Stage do
    clear_op(stage[s]);
  end;
  undefine posted;
  posted.valid := false;
  undefine sweep;
  sweep.busy := false;
  for s : SetIndex do
    for w : Way do
      clear_entry(tracker[s][w]);
      clear_entry(ref_sets[s][w]);
    end;
  end;
  for k : StoreSlot do
    clear_entry(store[k]);
    clear_entry(ref_store[k]);
  end;
end;


-- Inputs of one cycle: a first beat (arrive < SD_COUNT * LEN_MAX), a
-- register write of a sequence number, vd_ready, a sweep request and a
-- request or response from the decoder (lookup < 2 * REF_COUNT).
ruleset arrive : 0..SD_COUNT*LEN_MAX; request : 0..SD_COUNT; ready : boolean;
        sweep_set : 0..SET_COUNT; lookup : 0..2*REF_COUNT do
  rule "cycle"
    (arrive = SD_COUNT*LEN_MAX
      | (CHECK_CONTEXT & !held.valid & port_busy = 0
         & (PLANNED_WRITE_ORDER | !write_pending | write_sd != arrive / LEN_MAX)))
    & (request = SD_COUNT | (CHECK_CONTEXT & !write_pending))
    & (!ready | verdicts > 0)
    & (sweep_set = SET_COUNT
      | (!CHECK_CONTEXT & (PLANNED_TRACKER ? !stage[0].valid : !sweep.busy)))
    & (lookup = 2*REF_COUNT
      | (!CHECK_CONTEXT & (GAP = 0 | !stage[0].valid)))
  ==>
  var
    wvalid     : boolean;
    wreg       : boolean;
    wsd        : SessionDir;
    wdata      : ParseState;
    slot       : 0..VERDICT_DEPTH;
    start      : ParseState;
    chain      : boolean;
    older      : boolean;
    accepted   : boolean;
    read_valid : boolean;
    read_sd    : SessionDir;
    busy_issue : 0..LEN_MAX+GAP;
    busy_port  : 0..LEN_MAX;
  begin
    busy_issue := issue_busy;
    busy_port := port_busy;

    -- verdict FIFO drains, the oldest segment gets its verdict
    if ready then
      verdicts := verdicts - 1;
    end;
    if flights > 0 & flight[0].left = 0 then
      assert verdicts < VERDICT_DEPTH "verdict FIFO overflow";
      verdicts := verdicts + 1;
      for i : FlightSlot do
        if i + 1 < flights then
          flight[i] := flight[i + 1];
        end;
      end;
      flights := flights - 1;
      undefine flight[flights];
    end;

    -- context write port: a write-back, else a register write
    wvalid := false;
    wreg := false;
    for i : FlightSlot do
      if i < flights then
        if flight[i].left = 3 & flight[i].writeback then
          assert !wvalid "two write-backs in one cycle";
          assert !flight[i].stale "write-back of a cancelled segment lands";
          wvalid := true;
          wsd := flight[i].sd;
          wdata := flight[i].state;
          flight[i].writeback := false;
        end;
      end;
    end;

    if !wvalid & write_pending & (PLANNED_WRITE_ORDER | !(held.valid & held.sd = write_sd)) then
      wvalid := true;
      wreg := true;
      wsd := write_sd;
      wdata := 0;
      write_pending := false;
      undefine write_sd;
      next_state[wsd] := 0;

      for i : FlightSlot do
        if i < flights then
          if flight[i].left > 3 & flight[i].sd = wsd then
            flight[i].stale := true;
            if !FAULT_NO_CANCEL then
              flight[i].writeback := false;
            end;
          end;
        end;
      end;

      if chain_valid & chain_sd = wsd then
        chain_valid := false;
        undefine chain_sd;
      end;

      if held.valid & held.sd = wsd then
        held.state := 0;
        held.ready := true;
        held.reading := false;
        undefine held.read_cycles;
        undefine held.read_data;
        held.no_writeback := true;
        held.stale := true;
      end;
    end;

    if request < SD_COUNT then
      write_pending := true;
      write_sd := request;
    end;

    -- decoder takes the start state with word 0
    slot := decoding_first();
    if slot < VERDICT_DEPTH then
      if flight[slot].chain then
        start := live;
      else
        start := flight[slot].state;
      end;
      assert start = flight[slot].expect "segment starts from the wrong state";
      live := step(start);
      flight[slot].state := live;
      undefine flight[slot].chain;
      undefine flight[slot].expect;
    end;

    -- tracker, then the decoder's next request or response
    tracker_cycle(sweep_set);
    if lookup < 2*REF_COUNT then
      stage[0].valid := true;
      stage[0].kind := (lookup < REF_COUNT ? REQUEST : RESPONSE);
      stage[0].ref := lookup % REF_COUNT;
      stage[0].set := set_of(lookup % REF_COUNT);
    end;

    -- intake: read data, forwarding, issue
    if held.valid then
      if held.reading & held.read_cycles = 2 then
        held.state := held.read_data;
        held.ready := true;
        held.reading := false;
        undefine held.read_cycles;
        undefine held.read_data;
      end;

      if wvalid & !wreg & wsd = held.sd & !FAULT_NO_FORWARD then
        held.state := wdata;
        held.ready := true;
        held.reading := false;
        undefine held.read_cycles;
        undefine held.read_data;
      end;

      chain := chain_valid & chain_sd = held.sd;
      older := wvalid & !wreg & wsd = held.sd;
      for i : FlightSlot do
        if i < flights then
          if flight[i].left > 3 & flight[i].sd = held.sd & flight[i].writeback then
            older := true;
          end;
        end;
      end;

      if busy_issue = 0 & flights + verdicts < VERDICT_DEPTH & (chain | (held.ready & !older)) then
        flight[flights].sd := held.sd;
        flight[flights].len := held.len;
        flight[flights].left := held.len + 6;
        flight[flights].chain := chain;
        if !chain then
          flight[flights].state := held.state;
        end;
        flight[flights].writeback := !held.no_writeback;
        flight[flights].expect := held.expect;
        flight[flights].stale := held.stale;
        flights := flights + 1;
        chain_valid := true;
        chain_sd := held.sd;
        busy_issue := held.len + GAP;
        clear_held();
      end;
    end;

    -- intake: first beat, with a context read or a forward
    accepted := false;
    read_valid := false;
    if arrive < SD_COUNT*LEN_MAX then
      accepted := true;
      held.valid := true;
      held.sd := arrive / LEN_MAX;
      held.len := arrive % LEN_MAX + 1;
      held.no_writeback := false;
      held.expect := next_state[held.sd];
      held.stale := false;
      next_state[held.sd] := step(next_state[held.sd]);
      busy_port := held.len;

      -- take the write instead of reading the address it writes
      if wvalid & wsd = held.sd then
        held.state := wdata;
        held.ready := true;
        held.reading := false;
      else
        held.ready := false;
        held.reading := true;
        held.read_cycles := 1;
        held.read_data := context[held.sd];
        read_valid := true;
        read_sd := held.sd;
      end;
    end;
    assert !(read_valid & wvalid & read_sd = wsd) "context read and written at one address";

    if held.valid & !accepted & held.reading then
      held.read_cycles := 2;
    end;

    -- the write lands at the end of the cycle
    if wvalid then
      context[wsd] := wdata;
    end;

    -- counters and ages
    issue_busy := (busy_issue > 0 ? busy_issue - 1 : 0);
    port_busy := (busy_port > 0 ? busy_port - 1 : 0);
    for i : FlightSlot do
      if i < flights then
        flight[i].left := flight[i].left - 1;
        if flight[i].left <= 3 then
          undefine flight[i].len;
        end;
        if flight[i].left <= 2 then
          undefine flight[i].sd;
          undefine flight[i].state;
          undefine flight[i].writeback;
          undefine flight[i].stale;
        end;
      end;
    end;
  end;
end;


-- properties

invariant "tracker equals the reference"
  forall s : SetIndex do
    set_matches(s)
  end
  & store = ref_store;

invariant "context equals the reference when no segment is open"
  forall d : SessionDir do
    (!(held.valid & held.sd = d)
     & !(write_pending & write_sd = d)
     & !exists i : FlightSlot do i < flights & flight[i].left > 2 & flight[i].sd = d end)
    -> context[d] = next_state[d]
  end;

invariant "held segment waits only for an event that will come"
  held.valid ->
    (held.ready | held.reading | (chain_valid & chain_sd = held.sd));

liveness "intake drains"
  !CHECK_CONTEXT
  | (!held.valid & flights = 0 & verdicts = 0 & !write_pending);
