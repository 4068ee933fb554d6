-- Descriptor table pipeline, cycle by cycle, at two channels, two lanes and two codeblock ids

const
  CHANNELS: 2;
  LANES: 2;
  IDS: 2;
  WALKS: 4;
  WRITES: 1;
  EVENTS: 3;
  VERSIONS: 2;

type
  channel_t: 0..CHANNELS-1;
  lane_t: 0..LANES-1;
  id_t: scalarset(IDS);
  version_t: 0..VERSIONS-1;
  writes_t: 0..WRITES;

  -- input beat seen by an idle input stage in one cycle
  input_t: enum { NOTHING, NEW_DATA, SAME_LENGTH, OTHER_LENGTH, RELEASE };

  stage_t: enum { IDLE, WAIT_PORT, READ, READ_DATA, DISPATCH };

  descriptor_t: record
    valid: boolean;
    home: lane_t;
    version: version_t;
  end;

  channel_state_t: record
    stage: stage_t;
    kind: input_t;
    id: id_t;
    data: descriptor_t;
    combine: boolean;
    version: version_t;
    clearing: boolean;
    sent: boolean;
  end;

  copy_t: record
    id: id_t;
    version: version_t;
    combine: boolean;
    overflow: boolean;
    writes: writes_t;
  end;

  lane_event_t: enum { QUIET, ACK, LAST, LAST_OVERFLOW };

var
  -- table, interlock and allocator walks
  table: array [id_t] of descriptor_t;
  busy: array [id_t] of boolean;
  operations: array [id_t] of 0..3;
  version: array [id_t] of version_t;
  unwritten: array [id_t] of 0..2*WRITES;
  walk_count: 0..WALKS;
  walks: array [0..WALKS-1] of id_t;

  -- input stages
  channel: array [channel_t] of channel_state_t;
  events: 0..EVENTS;

  -- lanes: the codeblock streaming in and the one waiting to write back
  front_active: array [lane_t] of boolean;
  front: array [lane_t] of copy_t;
  drain_active: array [lane_t] of boolean;
  drain: array [lane_t] of copy_t;

  -- inputs of the current cycle
  phase: 0..2;
  input: array [channel_t] of record kind: input_t; id: id_t; end;
  lane_event: array [lane_t] of lane_event_t;

procedure add_walk(i: id_t);
begin
  assert walk_count < WALKS "walk queue full";
  walks[walk_count] := i;
  walk_count := walk_count + 1;
end;

procedure operation_done(i: id_t);
begin
  assert busy[i] & operations[i] > 0 "operation done for an idle codeblock id";
  operations[i] := operations[i] - 1;
  if operations[i] = 0 then
    busy[i] := false;
  end;
end;

function holds_id(i: id_t): boolean;
begin
  for c: channel_t do
    if channel[c].stage != IDLE & channel[c].stage != WAIT_PORT then
      if channel[c].id = i then
        return true;
      end;
    end;
  end;
  for w: 0..WALKS-1 do
    if w < walk_count then
      if walks[w] = i then
        return true;
      end;
    end;
  end;
  for l: lane_t do
    if front_active[l] then
      if front[l].id = i then
        return true;
      end;
    end;
    if drain_active[l] then
      if drain[l].id = i then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  undefine walks;
  undefine channel;
  undefine front;
  undefine drain;
  undefine input;
  undefine lane_event;
  for i: id_t do
    table[i].valid := false;
    undefine table[i].home;
    table[i].version := 0;
    busy[i] := false;
    operations[i] := 0;
    version[i] := 0;
    unwritten[i] := 0;
  end;
  walk_count := 0;
  for c: channel_t do
    channel[c].stage := IDLE;
  end;
  for l: lane_t do
    front_active[l] := false;
    drain_active[l] := false;
  end;
  events := EVENTS;
  phase := 0;
end;

-- Phase 0: what each idle input stage is offered this cycle

ruleset kind0: input_t; id0: id_t; kind1: input_t; id1: id_t do
  rule "inputs"
    phase = 0
  ==>
  var
    offered: 0..2;
  begin
    offered := 0;
    if kind0 != NOTHING then
      offered := offered + 1;
    end;
    if kind1 != NOTHING then
      offered := offered + 1;
    end;
    if offered <= events
       & (kind0 = NOTHING | channel[0].stage = IDLE)
       & (kind1 = NOTHING | channel[1].stage = IDLE) then
      input[0].kind := kind0;
      input[1].kind := kind1;
      if kind0 != NOTHING then
        input[0].id := id0;
      end;
      if kind1 != NOTHING then
        input[1].id := id1;
      end;
      events := events - offered;
      phase := 1;
    end;
  end;
end;

-- Phase 1: write acknowledgements and codeblock ends in the lanes

ruleset event0: lane_event_t; event1: lane_event_t do
  rule "lane events"
    phase = 1
  ==>
  begin
    lane_event[0] := event0;
    lane_event[1] := event1;
    phase := 2;
  end;
end;

-- Phase 2: the clock edge. Clears take the table port first, then
-- write-backs, then header and release reads.

ruleset writeback_lane: lane_t; read_channel: channel_t; walk_done: boolean do
  rule "clock edge"
    phase = 2
  ==>
  var
    granted: boolean;
    i: id_t;
    next_channel: array [channel_t] of channel_state_t;
    target: lane_t;
    taken: array [lane_t] of boolean;
  begin
    next_channel := channel;
    granted := false;
    for l: lane_t do
      taken[l] := false;
    end;

    -- table port: valid-bit clears
    for c: channel_t do
      if !granted & channel[c].stage != IDLE & channel[c].stage != WAIT_PORT then
        if channel[c].clearing then
          i := channel[c].id;
          assert table[i].valid & table[i].version = channel[c].data.version "clear hits a descriptor other than the one read";
          table[i].valid := false;
          add_walk(i);
          next_channel[c].clearing := false;
          granted := true;
        end;
      end;
    end;

    -- table port: write-backs
    if !granted & drain_active[writeback_lane] then
      if drain[writeback_lane].writes = 0 then
        i := drain[writeback_lane].id;
        if !busy[i] then
          error "write-back for an idle codeblock id";
        end;
        assert drain[writeback_lane].version = version[i] "write-back of an older transmission";
        for c: channel_t do
          if channel[c].stage != IDLE & channel[c].stage != WAIT_PORT then
            if channel[c].id = i then
              assert !channel[c].clearing "write-back ahead of the valid-bit clear of its header";
            end;
          end;
        end;
        table[i].valid := !drain[writeback_lane].overflow;
        table[i].home := writeback_lane;
        table[i].version := drain[writeback_lane].version;
        if drain[writeback_lane].overflow then
          add_walk(i);
          operations[i] := operations[i] + 1;
        end;
        operation_done(i);
        drain_active[writeback_lane] := false;
        undefine drain[writeback_lane];
        granted := true;
      end;
    end;

    -- table port: header and release reads of ids that are not busy
    if !granted & channel[read_channel].stage = WAIT_PORT then
      i := channel[read_channel].id;
      if !busy[i] then
        busy[i] := true;
        operations[i] := 0;
        next_channel[read_channel].stage := READ;
        next_channel[read_channel].data := table[i];
        granted := true;
      end;
    end;

    -- read data registered, then the mode is chosen
    for c: channel_t do
      if channel[c].stage = READ then
        next_channel[c].stage := READ_DATA;
      elsif channel[c].stage = READ_DATA then
        i := channel[c].id;
        assert table[i].valid = channel[c].data.valid
               & table[i].version = channel[c].data.version "descriptor changed between its read and its use";
        if channel[c].kind = RELEASE then
          if channel[c].data.valid then
            operations[i] := 1;
            next_channel[c].clearing := true;
            next_channel[c].stage := DISPATCH;
          else
            busy[i] := false;
            undefine next_channel[c];
            next_channel[c].stage := IDLE;
          end;
        else
          version[i] := (version[i] + 1) % VERSIONS;
          next_channel[c].version := version[i];
          next_channel[c].combine := channel[c].kind = SAME_LENGTH & channel[c].data.valid;
          operations[i] := 1;
          if !next_channel[c].combine & channel[c].data.valid then
            operations[i] := 2;
            next_channel[c].clearing := true;
          end;
          next_channel[c].sent := false;
          next_channel[c].stage := DISPATCH;
        end;
      end;
    end;

    -- crossbar: a decided header goes to its lane when the lane is free
    for c: channel_t do
      if channel[c].stage = DISPATCH & next_channel[c].stage = DISPATCH then
        if channel[c].kind = RELEASE then
          if !next_channel[c].clearing then
            undefine next_channel[c];
            next_channel[c].stage := IDLE;
          end;
        elsif channel[c].sent then
          if !next_channel[c].clearing then
            undefine next_channel[c];
            next_channel[c].stage := IDLE;
          end;
        else
          if channel[c].combine then
            target := channel[c].data.home;
          else
            target := c;
          end;
          if !front_active[target] & !taken[target] then
            if channel[c].combine then
              assert unwritten[channel[c].id] = 0 "retransmission starts before the old copy is written";
            end;
            taken[target] := true;
            front[target].id := channel[c].id;
            front[target].version := channel[c].version;
            front[target].combine := channel[c].combine;
            front[target].overflow := false;
            front[target].writes := WRITES;
            unwritten[channel[c].id] := unwritten[channel[c].id] + WRITES;
            next_channel[c].sent := true;
            if !next_channel[c].clearing then
              undefine next_channel[c];
              next_channel[c].stage := IDLE;
            end;
          end;
        end;
      end;
    end;

    -- lanes: acknowledgements go to the oldest copy
    for l: lane_t do
      if lane_event[l] = ACK then
        if drain_active[l] then
          if drain[l].writes > 0 then
            drain[l].writes := drain[l].writes - 1;
            unwritten[drain[l].id] := unwritten[drain[l].id] - 1;
          elsif front_active[l] then
            if front[l].writes > 0 then
              front[l].writes := front[l].writes - 1;
              unwritten[front[l].id] := unwritten[front[l].id] - 1;
            end;
          end;
        elsif front_active[l] then
          if front[l].writes > 0 then
            front[l].writes := front[l].writes - 1;
            unwritten[front[l].id] := unwritten[front[l].id] - 1;
          end;
        end;
      end;
      if lane_event[l] != QUIET & lane_event[l] != ACK then
        if front_active[l] & !drain_active[l] then
          drain[l] := front[l];
          drain[l].overflow := lane_event[l] = LAST_OVERFLOW;
          drain_active[l] := true;
          front_active[l] := false;
          undefine front[l];
        end;
      end;
      if taken[l] then
        front_active[l] := true;
      end;
    end;

    -- allocator: the oldest walk may finish
    if walk_done & walk_count > 0 then
      operation_done(walks[0]);
      for w: 1..WALKS-1 do
        if w < walk_count then
          walks[w - 1] := walks[w];
        end;
      end;
      walk_count := walk_count - 1;
      undefine walks[walk_count];
    end;

    -- new beats at idle input stages
    for c: channel_t do
      if input[c].kind != NOTHING then
        assert channel[c].stage = IDLE "input offered to a busy stage";
        next_channel[c].stage := WAIT_PORT;
        next_channel[c].kind := input[c].kind;
        next_channel[c].id := input[c].id;
        next_channel[c].clearing := false;
      end;
    end;

    channel := next_channel;
    undefine input;
    undefine lane_event;
    phase := 0;
  end;
end;

-- Properties

invariant "an idle codeblock id has no work in flight"
  forall i: id_t do
    busy[i] | (operations[i] = 0 & !holds_id(i))
  end;

liveness "all work completes"
  phase = 0 & walk_count = 0
  & forall i: id_t do !busy[i] end
  & forall c: channel_t do channel[c].stage = IDLE end
  & forall l: lane_t do !front_active[l] & !drain_active[l] end;
