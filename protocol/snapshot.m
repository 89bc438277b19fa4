-- housefly-urr snapshot commands across the mailbox, controller, slice and report stream

const
  COMMANDS : 5;
  CORE_RESETS : 2;
  MGMT_RESETS : 2;
  ENTRIES : 3;
  SLOTS : 2;

  -- safeguards of the design
  -- Each one set to false gives a known bad variant, which make model-mutants
  -- expects the checker to reject.
  MGMT_WAITS_FOR_BUSY : true;
  MGMT_WATCHES_READY : true;
  MGMT_WAITS_FOR_FILL : true;
  RESPONSE_KEPT : true;
  HEADER_TAKES_CREDIT : true;
  RECEIVER_SEES_TUSER : true;
  CONTROLLER_WAITS_FOR_SWEEP : true;

type
  CommandId : 0..COMMANDS-1;
  CommandCount : 0..COMMANDS;
  Kind : enum { Snapshot, DescWrite, DescRead };
  Status : enum { Ok, Refused, Reset };
  Outcome : enum { NotIssued, Pending, EndedOk, EndedReset, Abandoned };
  Access : enum { NoAccess, WaitStart, WaitAck };
  MgmtPhase : enum { MgmtInReset, MgmtRunning };
  CorePhase : enum { CoreInReset, CoreRunning };
  Mailbox : enum { MailboxIdle, MailboxExec, MailboxAck };
  Control : enum { ControlIdle, ControlStart, ControlDescriptor, ControlFlip, ControlWalk, ControlHandoff };
  OpKind : enum { OpDescRead, OpDescWrite, OpFlip, OpEntry };
  EntryIndex : 0..ENTRIES;
  Stage : 1..2;

  Bundle : record
    valid : boolean;
    id : CommandId;
    kind : Kind;
  end;

  Operation : record
    kind : OpKind;
    id : CommandId;
    index : EntryIndex;
  end;

  Beat : record
    header : boolean;
    id : CommandId;
    index : EntryIndex;
  end;

var
  -- register block, mgmt_clk
  mgmt_phase : MgmtPhase;
  mgmt_resets_left : 0..MGMT_RESETS;
  next_command : CommandCount;
  access : Access;
  access_id : CommandId;
  access_kind : Kind;
  request : Bundle;
  fill : 0..2;
  ack_sync : array [Stage] of boolean;
  ready_sync : array [Stage] of boolean;
  busy_sync : array [Stage] of boolean;
  result_id : CommandId;
  result_status : Status;
  reset_seen : boolean;

  -- mailbox, core_clk
  core_phase : CorePhase;
  core_resets_left : 0..CORE_RESETS;
  request_sync : array [Stage] of Bundle;
  mailbox : Mailbox;
  core_ack : boolean;
  core_busy : boolean;
  core_ready : boolean;
  response_id : CommandId;
  response_status : Status;

  -- snapshot controller
  control : Control;
  command_id : CommandId;
  command_kind : Kind;
  walk_index : EntryIndex;
  credits : 0..SLOTS;

  -- slice
  swept : boolean;
  descriptor_valid : boolean;
  pipe : array [0..SLOTS-1] of Operation;
  pipe_count : 0..SLOTS;

  -- formatter buffer
  buffer : array [0..SLOTS-1] of Beat;
  buffer_count : 0..SLOTS;

  -- stream receiver
  rx_in_record : boolean;
  rx_id : CommandId;
  rx_next : EntryIndex;
  rx_cut_allowed : boolean;

  -- bookkeeping for the checks
  started : array [CommandId] of 0..1;
  finished : array [CommandId] of boolean;
  outcome : array [CommandId] of Outcome;
  killed : array [CommandId] of boolean;
  record_expected : array [CommandId] of boolean;
  record_done : array [CommandId] of boolean;
  last_started : CommandCount;
  reset_in_access : boolean;
  recent_core_reset : boolean;

-- helpers

function same_bundle(a : Bundle; b : Bundle) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.id = b.id & a.kind = b.kind;
end;

procedure clear_bundle(var b : Bundle);
begin
  b.valid := false;
  undefine b.id;
  undefine b.kind;
end;

procedure end_access(status : Status);
begin
  assert access != NoAccess "access ended twice";
  if status = Reset then
    assert reset_in_access "access ended with RESET without a core reset";
    outcome[access_id] := EndedReset;
  else
    assert !isundefined(result_id) "acknowledge taken with a cleared response";
    assert result_id = access_id "acknowledge taken for the wrong request";
    assert started[access_id] = 1 & finished[access_id] "acknowledged command was never carried out";
    outcome[access_id] := EndedOk;
  end;
  access := NoAccess;
  undefine access_id;
  undefine access_kind;
  reset_in_access := false;
end;

procedure push_beat(header : boolean; id : CommandId; index : EntryIndex);
begin
  assert buffer_count < SLOTS "beat written into a full formatter buffer";
  buffer[buffer_count].header := header;
  buffer[buffer_count].id := id;
  buffer[buffer_count].index := index;
  buffer_count := buffer_count + 1;
end;

procedure push_op(kind : OpKind; id : CommandId; index : EntryIndex);
begin
  -- the slice ignores operations until its sweep has ended
  if swept then
    assert pipe_count < SLOTS "operation issued into a full slice pipeline";
    pipe[pipe_count].kind := kind;
    pipe[pipe_count].id := id;
    if kind = OpEntry then
      pipe[pipe_count].index := index;
    end;
    pipe_count := pipe_count + 1;
  end;
end;

procedure finish(status : Status);
begin
  assert mailbox = MailboxExec "controller finished without a command";
  response_id := command_id;
  response_status := status;
  finished[command_id] := true;
  if status = Ok & command_kind = Snapshot then
    record_expected[command_id] := true;
  end;
  core_ack := true;
  mailbox := MailboxAck;
  control := ControlIdle;
  undefine command_id;
  undefine command_kind;
end;

function quiescent() : boolean;
begin
  return next_command = COMMANDS
       & access = NoAccess
       & mgmt_phase = MgmtRunning
       & core_phase = CoreRunning
       & swept
       & mailbox = MailboxIdle
       & control = ControlIdle
       & pipe_count = 0
       & buffer_count = 0
       & !request.valid;
end;

-- reset state of both domains, settled

startstate "both domains out of reset"
begin
  mgmt_phase := MgmtRunning;
  mgmt_resets_left := MGMT_RESETS;
  next_command := 0;
  access := NoAccess;
  undefine access_id;
  undefine access_kind;
  clear_bundle(request);
  fill := 2;
  for s : Stage do
    ack_sync[s] := false;
    ready_sync[s] := true;
    busy_sync[s] := false;
    clear_bundle(request_sync[s]);
  end;
  undefine result_id;
  undefine result_status;
  reset_seen := false;

  core_phase := CoreRunning;
  core_resets_left := CORE_RESETS;
  mailbox := MailboxIdle;
  core_ack := false;
  core_busy := false;
  core_ready := true;
  undefine response_id;
  undefine response_status;

  control := ControlIdle;
  undefine command_id;
  undefine command_kind;
  undefine walk_index;
  credits := SLOTS;

  swept := true;
  descriptor_valid := false;
  undefine pipe;
  pipe_count := 0;
  undefine buffer;
  buffer_count := 0;

  rx_in_record := false;
  undefine rx_id;
  undefine rx_next;
  rx_cut_allowed := false;

  for i : CommandId do
    started[i] := 0;
    finished[i] := false;
    outcome[i] := NotIssued;
    killed[i] := false;
    record_expected[i] := false;
    record_done[i] := false;
  end;
  last_started := 0;
  reset_in_access := false;
  recent_core_reset := false;
end;

-- host writes CMD

ruleset kind : Kind do
  rule "host writes CMD"
    mgmt_phase = MgmtRunning & access = NoAccess & next_command < COMMANDS
  ==>
  begin
    access_id := next_command;
    access_kind := kind;
    outcome[next_command] := Pending;
    next_command := next_command + 1;
    access := WaitStart;
    reset_in_access := core_phase != CoreRunning | recent_core_reset;

    -- ends at once when the core is seen not ready, but only after the
    -- synchronizers have filled since a mgmt reset
    if (fill = 2 | !MGMT_WAITS_FOR_FILL) & !ready_sync[2] then
      end_access(Reset);
    end;
  end;
end;

-- mgmt_clk edge

rule "mgmt clock edge"
  mgmt_phase = MgmtRunning
  & (ack_sync[1] != core_ack | ack_sync[2] != ack_sync[1]
     | ready_sync[1] != core_ready | ready_sync[2] != ready_sync[1]
     | busy_sync[1] != core_busy | busy_sync[2] != busy_sync[1]
     | fill < 2 | access != NoAccess)
==>
var
  ready_before : boolean;
  filled : boolean;
begin
  -- synchronizers
  ready_before := ready_sync[2];
  ack_sync[2] := ack_sync[1];
  ack_sync[1] := core_ack;
  ready_sync[2] := ready_sync[1];
  ready_sync[1] := core_ready;
  busy_sync[2] := busy_sync[1];
  busy_sync[1] := core_busy;
  if fill < 2 then
    fill := fill + 1;
  end;
  filled := fill = 2 | !MGMT_WAITS_FOR_FILL;

  if ready_before & !ready_sync[2] then
    reset_seen := true;
  end;
  if ready_sync[2] & core_phase = CoreRunning then
    recent_core_reset := false;
  end;

  -- CMD access
  if access = WaitStart & filled then
    if !ready_sync[2] then
      if MGMT_WATCHES_READY then
        end_access(Reset);
      end;
    elsif !ack_sync[2] & (!busy_sync[2] | !MGMT_WAITS_FOR_BUSY) then
      request.valid := true;
      request.id := access_id;
      request.kind := access_kind;
      access := WaitAck;
    end;
  elsif access = WaitAck then
    -- an acknowledge that crossed before the reset was seen still counts,
    -- because its response register is kept
    if ack_sync[2] then
      result_id := response_id;
      result_status := response_status;
      clear_bundle(request);
      end_access(Ok);
    elsif !ready_sync[2] & MGMT_WATCHES_READY then
      clear_bundle(request);
      end_access(Reset);
    end;
  end;
end;

-- mgmt reset

rule "mgmt reset asserted"
  mgmt_phase = MgmtRunning & mgmt_resets_left > 0
==>
begin
  mgmt_resets_left := mgmt_resets_left - 1;
  mgmt_phase := MgmtInReset;
  if access != NoAccess then
    outcome[access_id] := Abandoned;
  end;
  access := NoAccess;
  undefine access_id;
  undefine access_kind;
  reset_in_access := false;
  clear_bundle(request);
  fill := 0;
  for s : Stage do
    ack_sync[s] := false;
    ready_sync[s] := false;
    busy_sync[s] := true;
  end;
  undefine result_id;
  undefine result_status;
  reset_seen := false;
end;

-- The reset lasts at least 4 mgmt_clk cycles (16 ns), which is far longer
-- than the core's 2-cycle request synchronizer, so the core has seen the
-- request fall before the mgmt side can raise another.
rule "mgmt reset released"
  mgmt_phase = MgmtInReset & !request_sync[1].valid & !request_sync[2].valid
==>
begin
  mgmt_phase := MgmtRunning;
end;

-- core_clk edge at the mailbox

rule "core mailbox edge"
  core_phase = CoreRunning
  & (!same_bundle(request_sync[1], request)
     | !same_bundle(request_sync[2], request_sync[1])
     | (mailbox = MailboxAck & !request_sync[2].valid))
==>
var
  rising : boolean;
begin
  rising := !request_sync[2].valid & request_sync[1].valid;
  request_sync[2] := request_sync[1];
  request_sync[1] := request;

  if rising then
    assert mailbox = MailboxIdle "request while the mailbox is busy";
    assert started[request_sync[2].id] = 0 "command executed twice";
    assert outcome[request_sync[2].id] != EndedOk & outcome[request_sync[2].id] != EndedReset
      "command ran after its access had ended";
    assert request_sync[2].id + 1 > last_started "commands out of order";
    started[request_sync[2].id] := 1;
    last_started := request_sync[2].id + 1;
    command_id := request_sync[2].id;
    command_kind := request_sync[2].kind;
    control := ControlStart;
    mailbox := MailboxExec;
    core_busy := true;
  elsif mailbox = MailboxAck & !request_sync[2].valid then
    core_ack := false;
    core_busy := false;
    mailbox := MailboxIdle;
  end;
end;

-- snapshot controller

rule "controller issues descriptor operation"
  core_phase = CoreRunning & control = ControlStart
==>
begin
  if command_kind = DescWrite then
    push_op(OpDescWrite, command_id, 0);
  else
    push_op(OpDescRead, command_id, 0);
  end;
  control := ControlDescriptor;
end;

rule "controller walks the record"
  core_phase = CoreRunning & control = ControlWalk
  & (credits > 0 | (walk_index = 0 & !HEADER_TAKES_CREDIT))
==>
begin
  if walk_index = 0 then
    push_beat(true, command_id, 0);
    if HEADER_TAKES_CREDIT then
      credits := credits - 1;
    end;
  else
    push_op(OpEntry, command_id, walk_index);
    credits := credits - 1;
  end;

  if walk_index = ENTRIES then
    control := ControlHandoff;
    undefine walk_index;
  else
    walk_index := walk_index + 1;
  end;
end;

rule "controller hands the record over"
  core_phase = CoreRunning & control = ControlHandoff & pipe_count = 0
==>
begin
  finish(Ok);
end;

-- slice responses, in operation order

rule "slice responds"
  core_phase = CoreRunning & pipe_count > 0
==>
var
  op : Operation;
begin
  op := pipe[0];
  for i := 0 to SLOTS - 2 do
    pipe[i] := pipe[i + 1];
  end;
  undefine pipe[SLOTS - 1];
  pipe_count := pipe_count - 1;

  switch op.kind
  case OpDescRead:
    assert control = ControlDescriptor & command_kind != DescWrite "unexpected descriptor read response";
    if command_kind = DescRead then
      finish(Ok);
    elsif descriptor_valid then
      push_op(OpFlip, command_id, 0);
      control := ControlFlip;
    else
      finish(Refused);
    end;
  case OpDescWrite:
    assert control = ControlDescriptor & command_kind = DescWrite "unexpected descriptor write response";
    descriptor_valid := true;
    finish(Ok);
  case OpFlip:
    -- the drain of 11 cycles outlasts the flip's own 5-cycle response
    assert control = ControlFlip "unexpected flip response";
    control := ControlWalk;
    walk_index := 0;
  case OpEntry:
    assert (control = ControlWalk | control = ControlHandoff) & op.id = command_id "unexpected entry response";
    push_beat(false, op.id, op.index);
  end;
end;

-- report stream receiver

rule "receiver takes a beat"
  core_phase = CoreRunning & buffer_count > 0
==>
var
  beat : Beat;
begin
  beat := buffer[0];
  for i := 0 to SLOTS - 2 do
    buffer[i] := buffer[i + 1];
  end;
  undefine buffer[SLOTS - 1];
  buffer_count := buffer_count - 1;
  if !beat.header | HEADER_TAKES_CREDIT then
    credits := credits + 1;
  end;

  if beat.header & (RECEIVER_SEES_TUSER | !rx_in_record) then
    assert !rx_in_record | rx_cut_allowed "record cut without a core reset";
    rx_in_record := true;
    rx_id := beat.id;
    rx_next := 1;
    rx_cut_allowed := false;
  else
    assert rx_in_record "entry beat outside a record";
    assert !beat.header & beat.id = rx_id & beat.index = rx_next
      "records merged without the receiver seeing the cut";
    if rx_next = ENTRIES then
      assert !record_done[rx_id] "record delivered twice";
      record_done[rx_id] := true;
      rx_in_record := false;
      undefine rx_id;
      undefine rx_next;
    else
      rx_next := rx_next + 1;
    end;
  end;
end;

-- core reset

rule "core reset asserted"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_phase := CoreInReset;

  for i : CommandId do
    if started[i] = 1 & (!finished[i] | (record_expected[i] & !record_done[i])) then
      killed[i] := true;
    end;
  end;
  if access != NoAccess then
    reset_in_access := true;
  end;
  recent_core_reset := true;
  rx_cut_allowed := rx_in_record;

  for s : Stage do
    clear_bundle(request_sync[s]);
  end;
  mailbox := MailboxIdle;
  core_ack := false;
  core_busy := false;
  core_ready := false;
  if !RESPONSE_KEPT then
    undefine response_id;
    undefine response_status;
  end;
  control := ControlIdle;
  undefine command_id;
  undefine command_kind;
  undefine walk_index;
  credits := SLOTS;
  swept := false;
  descriptor_valid := false;
  undefine pipe;
  pipe_count := 0;
  undefine buffer;
  buffer_count := 0;
end;

-- Reset and sweep take at least 144 core_clk cycles (107 ns), against three
-- mgmt_clk cycles (12 ns) for the mgmt side to see core_ready low and drop
-- its request, so the core leaves reset only after that.
rule "core reset and sweep end"
  core_phase = CoreInReset & !ready_sync[1] & !ready_sync[2]
==>
begin
  core_phase := CoreRunning;
  core_ready := true;
  swept := CONTROLLER_WAITS_FOR_SWEEP;
end;

rule "slice sweep ends late"
  core_phase = CoreRunning & !swept
==>
begin
  swept := true;
end;

rule "all commands done"
  quiescent()
==>
begin
end;

-- checks

invariant "every carried-out command completes"
  quiescent() ->
    forall i : CommandId do
      (started[i] = 1 -> finished[i] | killed[i])
      & (record_expected[i] -> record_done[i] | killed[i])
      & outcome[i] != Pending & outcome[i] != NotIssued
    end;

invariant "response held while acknowledged"
  core_ack -> !isundefined(response_id) & mailbox = MailboxAck;

invariant "credits match the buffer"
  HEADER_TAKES_CREDIT & core_phase = CoreRunning & control != ControlWalk
  -> credits + buffer_count + pipe_count = SLOTS
     | (control = ControlFlip | control = ControlDescriptor) & pipe_count = 1 & credits + buffer_count = SLOTS;

liveness "commands always complete"
  quiescent();

cover "two records in the formatter buffer"
  buffer_count = 2 & buffer[1].header;

cover "record cut short by a core reset"
  rx_in_record & rx_cut_allowed & buffer_count > 0 & buffer[0].header;

cover "abandoned command still running after a mgmt reset"
  exists i : CommandId do outcome[i] = Abandoned & control != ControlIdle & command_id = i end;

cover "command carried out in full but its access ended with RESET"
  exists i : CommandId do outcome[i] = EndedReset & finished[i] end;

cover "acknowledge crossing while the core is in reset"
  access = WaitAck & ack_sync[1] & core_phase = CoreInReset;

cover "snapshot refused"
  mailbox = MailboxAck & response_status = Refused;

cover "request waits for the busy level after a mgmt reset"
  access = WaitStart & fill = 2 & busy_sync[2] & ready_sync[2];
