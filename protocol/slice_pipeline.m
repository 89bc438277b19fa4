-- housefly-urr slice pipeline, one rule firing per core_clk edge

const
  EVENTS : 4;
  SNAPSHOTS : 1;
  COUNT_MOD : 4;

  -- forwarding as built
  -- Each change below gives a known bad variant, which make model-mutants
  -- expects the checker to reject.
  FORWARD_DEPTH : 3;
  MATCH_ON_MACRO : true;
  MATCH_ON_ROW : true;
  MATCH_ON_COPY : true;
  NEWEST_FIRST : true;
  EPOCH_IN_S1 : true;

type
  Session : 0..1;
  Copy : 0..1;
  Macro : 0..1;
  Row : 0..1;
  Half : 0..1;
  Lane : 0..3;
  Value : 0..COUNT_MOD-1;
  Table : enum { FlowTable, RatingTable, SessionTable };
  Kind : enum { Event, Flip, EntryReset, EntryMerge };
  Source : enum { FromSram, FromS4, FromH1, FromH2 };
  StageName : enum { S0, S1, S2, S3, S4, H1, H2 };

  Address : record
    table : Table;
    copy : Copy;
    macro : Macro;
    row : Row;
  end;

  LaneState : record
    used : boolean;
    address : Address;
    data : Value;
    source : Source;
    source_lane : Lane;
    result : Value;
  end;

  Operation : record
    valid : boolean;
    kind : Kind;
    session : Session;
    direction : Half;
    table : Table;
    copy : Copy;
    lanes : array [Lane] of LaneState;
    expected : array [Half] of Value;
  end;

  Memory : array [Table] of array [Copy] of array [Macro] of array [Row] of Value;

var
  stage : array [StageName] of Operation;
  epoch : array [Session] of Copy;
  memory : Memory;
  reference : Memory;

  -- controller walk
  events_left : 0..EVENTS;
  snapshots_left : 0..SNAPSHOTS;
  walk_active : boolean;
  walk_session : Session;
  walk_kind : Kind;
  walk_next : Table;
  passed : 0..2;

  -- bookkeeping
  issued : array [Session] of Value;
  reported : array [Session] of array [Table] of Value;

-- helpers

function plus(a : Value; b : Value) : Value;
begin
  return (a + b) % COUNT_MOD;
end;

function forwards(reader : Address; writer : Address) : boolean;
begin
  return reader.table = writer.table
       & (reader.row = writer.row | !MATCH_ON_ROW)
       & (reader.macro = writer.macro | !MATCH_ON_MACRO)
       & (reader.copy = writer.copy | !MATCH_ON_COPY);
end;

function same_row(a : Address; b : Address) : boolean;
begin
  return a.table = b.table & a.copy = b.copy & a.macro = b.macro & a.row = b.row;
end;

procedure clear_operation(var op : Operation);
begin
  undefine op;
  op.valid := false;
  for lane : Lane do
    op.lanes[lane].used := false;
  end;
end;

procedure set_lane(var op : Operation; lane : Lane; table : Table; copy : Copy; macro : Macro; row : Row);
begin
  op.lanes[lane].used := true;
  op.lanes[lane].address.table := table;
  op.lanes[lane].address.copy := copy;
  op.lanes[lane].address.macro := macro;
  op.lanes[lane].address.row := row;
end;

-- lanes: an event writes its flow, rating-group and session counters; an
-- entry operation reads and writes the frozen halves and, for a merge, the
-- live halves too
procedure place_lanes(var op : Operation);
var
  frozen : Copy;
  live : Copy;
begin
  for lane : Lane do
    op.lanes[lane].used := false;
  end;
  switch op.kind
  case Event:
    set_lane(op, 0, FlowTable, op.copy, op.session, 0);
    set_lane(op, 1, RatingTable, op.copy, op.direction, 0);
    set_lane(op, 2, SessionTable, op.copy, op.direction, op.session);
  case EntryReset, EntryMerge:
    frozen := op.copy;
    live := 1 - op.copy;
    switch op.table
    case FlowTable:
      set_lane(op, 0, FlowTable, frozen, op.session, 0);
      if op.kind = EntryMerge then
        set_lane(op, 2, FlowTable, live, op.session, 0);
      end;
    case RatingTable:
      set_lane(op, 0, RatingTable, frozen, 0, 0);
      set_lane(op, 1, RatingTable, frozen, 1, 0);
      if op.kind = EntryMerge then
        set_lane(op, 2, RatingTable, live, 0, 0);
        set_lane(op, 3, RatingTable, live, 1, 0);
      end;
    case SessionTable:
      set_lane(op, 0, SessionTable, frozen, 0, op.session);
      set_lane(op, 1, SessionTable, frozen, 1, op.session);
      if op.kind = EntryMerge then
        set_lane(op, 2, SessionTable, live, 0, op.session);
        set_lane(op, 3, SessionTable, live, 1, op.session);
      end;
    end;
  else
  end;
  for lane : Lane do
    if !op.lanes[lane].used then
      undefine op.lanes[lane];
      op.lanes[lane].used := false;
    end;
  end;
end;

function lane_value(var m : Memory; a : Address) : Value;
begin
  return m[a.table][a.copy][a.macro][a.row];
end;

-- reference: the whole operation at once, in grant order, with the epoch
-- that the operation sees in S1
procedure apply_reference(var op : Operation);
var
  frozen : Value;
  live : Value;
  a : Address;
begin
  for lane : Lane do
    if op.lanes[lane].used then
      a := op.lanes[lane].address;
      switch op.kind
      case Event:
        reference[a.table][a.copy][a.macro][a.row] := plus(lane_value(reference, a), 1);
      case EntryReset:
        op.expected[lane] := lane_value(reference, a);
        reference[a.table][a.copy][a.macro][a.row] := 0;
      case EntryMerge:
        if lane < 2 then
          op.expected[lane] := lane_value(reference, a);
        end;
      else
      end;
    end;
  end;
  if op.kind = EntryMerge then
    for lane : Half do
      if op.lanes[lane].used then
        a := op.lanes[lane + 2].address;
        reference[a.table][a.copy][a.macro][a.row] := plus(lane_value(reference, a), op.expected[lane]);
        a := op.lanes[lane].address;
        reference[a.table][a.copy][a.macro][a.row] := 0;
      end;
    end;
  end;
end;

procedure keep_writes(var op : Operation);
var
  kept : Operation;
begin
  clear_operation(kept);
  kept.valid := op.valid;
  for lane : Lane do
    if op.lanes[lane].used then
      kept.lanes[lane].used := true;
      kept.lanes[lane].address := op.lanes[lane].address;
      kept.lanes[lane].result := op.lanes[lane].result;
    end;
  end;
  op := kept;
end;

function drained() : boolean;
begin
  return forall s : StageName do !stage[s].valid end;
end;

function finished() : boolean;
begin
  return drained() & !walk_active & events_left = 0 & snapshots_left = 0;
end;

-- one core_clk edge

procedure clock(incoming : Operation);
var
  op : Operation;
  value : Value;
  a : Address;
  candidate : StageName;
  order : array [0..2] of StageName;
  hazard : boolean;
  epoch_before : array [Session] of Copy;
  spec : Operation;
begin
  epoch_before := epoch;

  -- S4: SRAM write
  op := stage[S4];
  if op.valid then
    for lane : Lane do
      if op.lanes[lane].used then
        a := op.lanes[lane].address;
        memory[a.table][a.copy][a.macro][a.row] := op.lanes[lane].result;
      end;
    end;
  end;

  -- S3: forward select, then add, clear or merge
  op := stage[S3];
  if op.valid then
    for lane : Lane do
      if op.lanes[lane].used then
        switch op.lanes[lane].source
        case FromSram:
          assert !isundefined(op.lanes[lane].data) "SRAM data used from a same-edge write";
          value := op.lanes[lane].data;
        case FromS4:
          value := stage[S4].lanes[op.lanes[lane].source_lane].result;
        case FromH1:
          value := stage[H1].lanes[op.lanes[lane].source_lane].result;
        case FromH2:
          value := stage[H2].lanes[op.lanes[lane].source_lane].result;
        end;
        op.lanes[lane].data := value;
      end;
    end;
    for lane : Lane do
      if op.lanes[lane].used then
        switch op.kind
        case Event:
          op.lanes[lane].result := plus(op.lanes[lane].data, 1);
        case EntryReset:
          op.lanes[lane].result := 0;
          assert op.lanes[lane].data = op.expected[lane] "entry response differs from the reference";
        case EntryMerge:
          if lane < 2 then
            op.lanes[lane].result := 0;
            assert op.lanes[lane].data = op.expected[lane] "entry response differs from the reference";
          else
            op.lanes[lane].result := plus(op.lanes[lane].data, op.lanes[lane - 2].data);
          end;
        else
        end;
      end;
    end;

    -- response leaves from S4; only the write lanes are kept from here on
    if op.kind = EntryReset then
      for half : Half do
        if op.lanes[half].used then
          reported[op.session][op.table] := plus(reported[op.session][op.table], op.lanes[half].data);
        end;
      end;
    end;
    keep_writes(op);
  end;

  -- write history
  stage[H2] := stage[H1];
  stage[H1] := stage[S4];
  stage[S4] := op;

  -- S2: forwarding compares, registered
  -- The three operations ahead have just moved on to S4, H1 and H2, which is
  -- where S3 will find their results in the next cycle.
  op := stage[S2];
  if op.valid then
    if NEWEST_FIRST then
      order[0] := S4;
      order[1] := H1;
      order[2] := H2;
    else
      order[0] := H2;
      order[1] := H1;
      order[2] := S4;
    end;
    for lane : Lane do
      if op.lanes[lane].used then
        op.lanes[lane].source := FromSram;
        undefine op.lanes[lane].source_lane;
        for i := 0 to 2 do
          candidate := order[i];
          if op.lanes[lane].source = FromSram
             & stage[candidate].valid
             & (candidate != H2 | FORWARD_DEPTH = 3) then
            for other : Lane do
              if op.lanes[lane].source = FromSram
                 & stage[candidate].lanes[other].used then
                if forwards(op.lanes[lane].address, stage[candidate].lanes[other].address) then
                  switch candidate
                  case S4:
                    op.lanes[lane].source := FromS4;
                  case H1:
                    op.lanes[lane].source := FromH1;
                  else
                    op.lanes[lane].source := FromH2;
                  end;
                  op.lanes[lane].source_lane := other;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  stage[S3] := op;

  -- S1: epoch read and flip, copy select, SRAM read
  op := stage[S1];
  if op.valid then
    if EPOCH_IN_S1 then
      op.copy := epoch[op.session];
    end;
    if op.kind = Flip then
      -- nothing of a flip is left after S1 but its response
      epoch[op.session] := 1 - epoch[op.session];
      clear_operation(op);
    else
      if op.kind = EntryReset | op.kind = EntryMerge then
        op.copy := 1 - op.copy;
      end;
      place_lanes(op);

      -- the reference takes the epoch in S1 whatever the pipeline does
      spec := op;
      spec.copy := epoch[op.session];
      if op.kind = EntryReset | op.kind = EntryMerge then
        spec.copy := 1 - spec.copy;
      end;
      place_lanes(spec);
      apply_reference(spec);
      op.expected := spec.expected;
      for lane : Lane do
        if op.lanes[lane].used then
          -- a read of the row that S4 writes on the same edge returns
          -- nothing that may be relied on
          a := op.lanes[lane].address;
          hazard := false;
          if stage[H1].valid then
            for other : Lane do
              if stage[H1].lanes[other].used then
                if same_row(stage[H1].lanes[other].address, a) then
                  hazard := true;
                end;
              end;
            end;
          end;
          if hazard then
            undefine op.lanes[lane].data;
          else
            op.lanes[lane].data := lane_value(memory, a);
          end;
        end;
      end;
    end;
  end;
  stage[S2] := op;

  -- S0 into S1
  op := stage[S0];
  if op.valid & !EPOCH_IN_S1 & op.kind != Flip then
    op.copy := epoch_before[op.session];
  end;
  stage[S1] := op;
  stage[S0] := incoming;
end;

-- start: after the sweep every counter is zero and every session lives in copy A

startstate "after the sweep"
begin
  for s : StageName do
    clear_operation(stage[s]);
  end;
  for s : Session do
    epoch[s] := 0;
    issued[s] := 0;
    for t : Table do
      reported[s][t] := 0;
    end;
  end;
  for t : Table do
    for c : Copy do
      for m : Macro do
        for r : Row do
          memory[t][c][m][r] := 0;
          reference[t][c][m][r] := 0;
        end;
      end;
    end;
  end;
  events_left := EVENTS;
  snapshots_left := SNAPSHOTS;
  walk_active := false;
  undefine walk_session;
  undefine walk_kind;
  undefine walk_next;
  undefine passed;
end;

-- one grant per cycle, round robin between the two event FIFOs and the
-- controller, so a pending entry waits at most two slots

function controller_may_wait() : boolean;
begin
  return !walk_active | passed < 2;
end;

procedure pass_controller();
begin
  if walk_active then
    passed := passed + 1;
  end;
end;

rule "idle slot"
  controller_may_wait() & !finished()
==>
var
  op : Operation;
begin
  clear_operation(op);
  pass_controller();
  clock(op);
end;

rule "run finished"
  finished()
==>
begin
end;

ruleset s : Session; d : Half do
  rule "event"
    events_left > 0 & controller_may_wait()
  ==>
  var
    op : Operation;
  begin
    clear_operation(op);
    op.valid := true;
    op.kind := Event;
    op.session := s;
    op.direction := d;
    events_left := events_left - 1;
    issued[s] := plus(issued[s], 1);
    pass_controller();
    clock(op);
  end;
end;

ruleset s : Session; k : Kind do
  rule "flip"
    (k = EntryReset | k = EntryMerge) & !walk_active & snapshots_left > 0
  ==>
  var
    op : Operation;
  begin
    clear_operation(op);
    op.valid := true;
    op.kind := Flip;
    op.session := s;
    snapshots_left := snapshots_left - 1;
    walk_active := true;
    walk_session := s;
    walk_kind := k;
    walk_next := SessionTable;
    passed := 0;
    clock(op);
  end;
end;

-- the walk may start in the slot after the flip: the drain is left out to
-- show that forwarding alone keeps the counts
rule "entry"
  walk_active
==>
var
  op : Operation;
begin
  clear_operation(op);
  op.valid := true;
  op.kind := walk_kind;
  op.session := walk_session;
  op.table := walk_next;
  switch walk_next
  case SessionTable:
    walk_next := FlowTable;
  case FlowTable:
    walk_next := RatingTable;
  case RatingTable:
    walk_active := false;
    undefine walk_session;
    undefine walk_kind;
    undefine walk_next;
  end;
  if walk_active then
    passed := 0;
  else
    undefine passed;
  end;
  clock(op);
end;

-- checks

invariant "drained counters match the reference"
  drained() -> memory = reference;

-- Every event is counted once: what read-and-reset snapshots reported plus
-- what both copies hold equals what was issued, at every level.  The rating
-- group is shared by both sessions, so it balances in total.
invariant "drained counts balance"
  drained() ->
    forall s : Session do
      plus(reported[s][SessionTable],
           plus(plus(memory[SessionTable][0][0][s], memory[SessionTable][0][1][s]),
                plus(memory[SessionTable][1][0][s], memory[SessionTable][1][1][s]))) = issued[s]
      & plus(reported[s][FlowTable],
             plus(memory[FlowTable][0][s][0], memory[FlowTable][1][s][0])) = issued[s]
    end
    & plus(plus(reported[0][RatingTable], reported[1][RatingTable]),
           plus(plus(memory[RatingTable][0][0][0], memory[RatingTable][0][1][0]),
                plus(memory[RatingTable][1][0][0], memory[RatingTable][1][1][0])))
      = plus(issued[0], issued[1]);

cover "event right behind a flip of its session"
  stage[S0].valid & stage[S0].kind = Event & stage[S1].valid & stage[S1].kind = Flip
  & stage[S0].session = stage[S1].session;

cover "entry read right behind the flip"
  stage[S0].valid & stage[S0].kind != Event & stage[S0].kind != Flip
  & stage[S1].valid & stage[S1].kind = Flip;

cover "merge next to an event on the same counter"
  stage[S2].valid & stage[S2].kind = EntryMerge & stage[S2].table = SessionTable
  & stage[S3].valid & stage[S3].kind = Event & stage[S3].session = stage[S2].session
  & stage[S2].lanes[2].address.macro = stage[S3].direction;

-- the run with fewer than four events cannot wrap a counter
cover "counter wrapped"
  EVENTS < 4 | drained() & issued[0] = 0 & events_left + 4 <= EVENTS;

cover "two walks in one run"
  SNAPSHOTS < 2 | snapshots_left = 0 & walk_active & walk_next = FlowTable;

cover "forwarded from the third operation ahead"
  stage[S3].valid & stage[S3].lanes[0].used & stage[S3].lanes[0].source = FromH2;
