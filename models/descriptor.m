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
  ticket_t: 0..EVENTS-1;

  -- slots 0 and 1 are the buffer entries, slot 2 the release register
  slot_t: 0..2;
  entry_t: 0..1;

  -- input beat seen by a ready input stage in one cycle
  -- A retransmission of another length is handled here as new data, so the
  -- model leaves it out. DATA stands for the data beats of a header once it
  -- is served, and no port is offered it.
  input_t: enum { NOTHING, NEW_DATA, SAME_LENGTH, RELEASE, DATA };

  -- a waiting header or release. The ticket ranks it by the edge at which
  -- its port took it, among the waiting ones, and only serves the order
  -- check.
  operation_t: record
    kind: input_t;
    id: id_t;
    ticket: ticket_t;
  end;

  notes_t: array [channel_t] of array [slot_t] of boolean;

  port_t: record
    count: 0..2;
    entry: array [entry_t] of operation_t;
    release_pending: boolean;
    release: operation_t;
    release_turn: boolean;
    older: array [slot_t] of notes_t;
    fresh: boolean;
    fresh_entry: entry_t;
  end;

  -- read offered at the last edge, seen by its channel in this cycle
  ports_t: array [channel_t] of port_t;

  access_t: record
    valid: boolean;
    channel: channel_t;
    release: boolean;
    granted: boolean;
  end;

  stage_t: enum { IDLE, READ, READ_DATA, DISPATCH };

  descriptor_t: record
    valid: boolean;
    home: lane_t;
    version: version_t;
  end;

  -- a header or release after its grant
  served_t: record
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

  -- input stages: waiting operations, the read of the last edge, and the
  -- header and release of each channel after their grants
  port: ports_t;
  access: access_t;
  header: array [channel_t] of served_t;
  release: array [channel_t] of served_t;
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

function serving(s: served_t; i: id_t): boolean;
begin
  return s.stage != IDLE & s.id = i;
end;

function holds_id(i: id_t): boolean;
begin
  for c: channel_t do
    if serving(header[c], i) | serving(release[c], i) then
      return true;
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

-- Waiting operations

function ready(c: channel_t): boolean;
begin
  return port[c].count < 2
    & forall e: entry_t do
        e >= port[c].count | port[c].entry[e].kind = RELEASE
        | port[c].entry[e].kind = DATA
      end;
end;

function held(c: channel_t; s: slot_t): boolean;
begin
  if s = 2 then
    return port[c].release_pending;
  else
    return s < port[c].count & port[c].entry[s].kind != DATA;
  end;
end;

function slot_id(c: channel_t; s: slot_t): id_t;
begin
  if s = 2 then
    return port[c].release.id;
  else
    return port[c].entry[s].id;
  end;
end;

function slot_ticket(c: channel_t; s: slot_t): ticket_t;
begin
  if s = 2 then
    return port[c].release.ticket;
  else
    return port[c].entry[s].ticket;
  end;
end;

function head_header(c: channel_t): boolean;
begin
  return port[c].count > 0 & port[c].entry[0].kind != RELEASE
    & port[c].entry[0].kind != DATA;
end;

function head_release(c: channel_t): boolean;
begin
  return port[c].count > 0 & port[c].entry[0].kind = RELEASE;
end;

-- A header of the id in the release register waits for it (header_request).
-- The model keeps one header a channel after its grant, which the data beats
-- in between also make sure of.
function header_request(c: channel_t): boolean;
begin
  if !head_header(c) | header[c].stage != IDLE then
    return false;
  elsif port[c].release_pending then
    return port[c].release.id != port[c].entry[0].id;
  else
    return true;
  end;
end;

-- The release register takes turns with the header after a dropped read
-- (present_release). The model keeps one release a channel after its grant,
-- so the next one waits until that one is done.
function present_release(c: channel_t): boolean;
begin
  return port[c].release_pending & release[c].stage = IDLE
    & (port[c].release_turn | !header_request(c));
end;

function read_request(c: channel_t): boolean;
begin
  return (header_request(c) | present_release(c))
    & !(access.valid & access.granted & access.channel = c);
end;

-- Notes with the ids of a fresh operation compared, a cycle after its port
-- took it (older_seen)
procedure seen_notes(c: channel_t; s: slot_t; var notes: notes_t);
var
  fresh_id: id_t;
begin
  notes := port[c].older[s];
  if port[c].fresh & s = port[c].fresh_entry then
    fresh_id := port[c].entry[port[c].fresh_entry].id;
    for k: channel_t do
      for t: slot_t do
        if notes[k][t] then
          notes[k][t] := slot_id(k, t) = fresh_id;
        end;
      end;
    end;
  end;
end;

-- req_later
function later(c: channel_t): boolean;
var
  notes: notes_t;
begin
  if present_release(c) then
    notes := port[c].older[2];
  else
    seen_notes(c, 0, notes);
  end;
  return exists k: channel_t do exists t: slot_t do notes[k][t] end end;
end;

function request_id(c: channel_t): id_t;
begin
  if present_release(c) then
    return port[c].release.id;
  else
    return port[c].entry[0].id;
  end;
end;

-- Order: nothing of the id that a port took at an earlier edge still waits.
-- The operation served at the last edge waits in its slot until this edge.
function older_waits(c: channel_t; s: slot_t): boolean;
begin
  for k: channel_t do
    for t: slot_t do
      if held(k, t) & !(k = c & t = s) then
        if !(access.valid & access.granted & access.channel = k
             & ((access.release & t = 2) | (!access.release & t = 0))) then
          if slot_id(k, t) = slot_id(c, s) & slot_ticket(k, t) < slot_ticket(c, s) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Notes follow their operations when a buffer moves on, a release enters
-- its register or a release is served, and the own channel is never noted
-- (follow).
procedure follow(c: channel_t; var notes: notes_t;
                 shift: array [channel_t] of boolean;
                 move: array [channel_t] of boolean;
                 done: array [channel_t] of boolean);
var
  before: notes_t;
begin
  before := notes;
  for k: channel_t do
    if k = c then
      for t: slot_t do
        notes[k][t] := false;
      end;
    else
      if shift[k] then
        notes[k][0] := before[k][1];
      end;
      notes[k][1] := !shift[k] & before[k][1];
      if move[k] then
        notes[k][2] := before[k][0];
      else
        notes[k][2] := before[k][2] & !done[k];
      end;
    end;
  end;
end;

-- Tickets of the waiting operations, renumbered from 0 so that only their
-- order is kept in the state
procedure rank_tickets(var ports: ports_t);
var
  used: array [ticket_t] of boolean;
  rank: array [ticket_t] of ticket_t;
  next: 0..EVENTS;
begin
  for v: ticket_t do
    used[v] := false;
  end;
  for c: channel_t do
    for e: entry_t do
      if e < ports[c].count & ports[c].entry[e].kind != DATA then
        used[ports[c].entry[e].ticket] := true;
      end;
    end;
    if ports[c].release_pending then
      used[ports[c].release.ticket] := true;
    end;
  end;
  next := 0;
  for v: ticket_t do
    if used[v] then
      rank[v] := next;
      next := next + 1;
    else
      undefine rank[v];
    end;
  end;
  for c: channel_t do
    for e: entry_t do
      if e < ports[c].count & ports[c].entry[e].kind != DATA then
        ports[c].entry[e].ticket := rank[ports[c].entry[e].ticket];
      end;
    end;
    if ports[c].release_pending then
      ports[c].release.ticket := rank[ports[c].release.ticket];
    end;
  end;
end;

-- Table port

procedure start_served(var s: served_t; kind: input_t; i: id_t);
begin
  s.stage := READ;
  s.kind := kind;
  s.id := i;
  s.data := table[i];
  s.clearing := false;
end;

procedure decide(var s: served_t);
var
  i: id_t;
begin
  i := s.id;
  assert table[i].valid = s.data.valid
         & table[i].version = s.data.version "descriptor changed between its read and its use";
  if s.kind = RELEASE then
    if s.data.valid then
      operations[i] := 1;
      s.clearing := true;
      s.stage := DISPATCH;
    else
      busy[i] := false;
      undefine s;
      s.stage := IDLE;
    end;
  else
    version[i] := (version[i] + 1) % VERSIONS;
    s.version := version[i];
    s.combine := s.kind = SAME_LENGTH & s.data.valid;
    operations[i] := 1;
    if !s.combine & s.data.valid then
      operations[i] := 2;
      s.clearing := true;
    end;
    s.sent := false;
    s.stage := DISPATCH;
  end;
end;

startstate "reset"
begin
  undefine walks;
  undefine port;
  undefine access;
  undefine header;
  undefine release;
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
    port[c].count := 0;
    port[c].release_pending := false;
    port[c].release_turn := false;
    port[c].fresh := false;
    for s: slot_t do
      for k: channel_t do
        for t: slot_t do
          port[c].older[s][k][t] := false;
        end;
      end;
    end;
    header[c].stage := IDLE;
    release[c].stage := IDLE;
  end;
  access.valid := false;
  for l: lane_t do
    front_active[l] := false;
    drain_active[l] := false;
  end;
  events := EVENTS;
  phase := 0;
end;

-- Phase 0: what each ready input stage is offered this cycle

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
    if offered <= events & kind0 != DATA & kind1 != DATA
       & (kind0 = NOTHING | ready(0))
       & (kind1 = NOTHING | ready(1)) then
      input[0].kind := kind0;
      input[1].kind := kind1;
      if kind0 != NOTHING then
        input[0].id := id0;
      end;
      if kind1 != NOTHING then
        input[1].id := id1;
      end;
      phase := 1;
    end;
  end;
end;

-- Phase 1: write acknowledgements and codeblock ends in the lanes

-- An event that would change nothing is kept as QUIET, so that it makes no
-- state of its own.
function useful(l: lane_t; e: lane_event_t): boolean;
begin
  if e = ACK then
    return (drain_active[l] & drain[l].writes > 0)
      | (front_active[l] & front[l].writes > 0);
  elsif e = QUIET then
    return true;
  else
    return front_active[l] & !drain_active[l];
  end;
end;

ruleset event0: lane_event_t; event1: lane_event_t do
  rule "lane events"
    phase = 1
  ==>
  begin
    lane_event[0] := useful(0, event0) ? event0 : QUIET;
    lane_event[1] := useful(1, event1) ? event1 : QUIET;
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
    next_port: ports_t;
    next_header: array [channel_t] of served_t;
    next_release: array [channel_t] of served_t;
    next_access: access_t;
    target: lane_t;
    taken: array [lane_t] of boolean;
    shift: array [channel_t] of boolean;
    move: array [channel_t] of boolean;
    done: array [channel_t] of boolean;
    take: array [channel_t] of boolean;
    notes: notes_t;
    kept: array [slot_t] of notes_t;
    held_now: notes_t;
    ticket: 0..EVENTS;
  begin
    next_port := port;
    next_header := header;
    next_release := release;
    granted := false;
    next_access.valid := false;
    undefine next_access.channel;
    undefine next_access.release;
    undefine next_access.granted;
    for l: lane_t do
      taken[l] := false;
    end;

    -- table port: valid-bit clears
    for c: channel_t do
      if !granted & header[c].stage != IDLE & header[c].stage != READ then
        if header[c].clearing then
          i := header[c].id;
          assert table[i].valid & table[i].version = header[c].data.version "clear hits a descriptor other than the one read";
          table[i].valid := false;
          add_walk(i);
          next_header[c].clearing := false;
          granted := true;
        end;
      end;
      if !granted & release[c].stage != IDLE & release[c].stage != READ then
        if release[c].clearing then
          i := release[c].id;
          assert table[i].valid & table[i].version = release[c].data.version "clear hits a descriptor other than the one read";
          table[i].valid := false;
          add_walk(i);
          next_release[c].clearing := false;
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
          if serving(header[c], i) then
            assert !header[c].clearing "write-back ahead of the valid-bit clear of its header";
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

    -- table port: a read is offered to one requesting channel and dropped
    -- while its id is busy or its operation still has a note
    if !granted & read_request(read_channel) then
      i := request_id(read_channel);
      next_access.valid := true;
      next_access.channel := read_channel;
      next_access.release := present_release(read_channel);
      next_access.granted := !busy[i] & !later(read_channel);
      if next_access.granted then
        if next_access.release then
          assert !older_waits(read_channel, 2) "release served ahead of an older operation of its id";
          start_served(next_release[read_channel], RELEASE, i);
        else
          assert !older_waits(read_channel, 0) "header served ahead of an older operation of its id";
          start_served(next_header[read_channel], port[read_channel].entry[0].kind, i);
        end;
        busy[i] := true;
        operations[i] := 0;
      end;
      granted := true;
    end;

    -- read data registered, then the mode is chosen
    for c: channel_t do
      if header[c].stage = READ then
        next_header[c].stage := READ_DATA;
      elsif header[c].stage = READ_DATA then
        decide(next_header[c]);
      end;
      if release[c].stage = READ then
        next_release[c].stage := READ_DATA;
      elsif release[c].stage = READ_DATA then
        decide(next_release[c]);
      end;
    end;

    -- releases done once cleared
    for c: channel_t do
      if release[c].stage = DISPATCH & next_release[c].stage = DISPATCH
         & !next_release[c].clearing then
        undefine next_release[c];
        next_release[c].stage := IDLE;
      end;
    end;

    -- crossbar: a decided header goes to its lane when the lane is free
    for c: channel_t do
      if header[c].stage = DISPATCH & next_header[c].stage = DISPATCH then
        if !header[c].sent then
          if header[c].combine then
            target := header[c].data.home;
          else
            target := c;
          end;
          if !front_active[target] & !taken[target] then
            if header[c].combine then
              assert unwritten[header[c].id] = 0 "retransmission starts before the old copy is written";
            end;
            taken[target] := true;
            front[target].id := header[c].id;
            front[target].version := header[c].version;
            front[target].combine := header[c].combine;
            front[target].overflow := false;
            front[target].writes := WRITES;
            unwritten[header[c].id] := unwritten[header[c].id] + WRITES;
            next_header[c].sent := true;
          end;
        end;
        if next_header[c].sent & !next_header[c].clearing then
          undefine next_header[c];
          next_header[c].stage := IDLE;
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

    -- input stages: the channel of the last read learns of its grant or
    -- drop, a release enters its register, and the buffer moves on
    for c: channel_t do
      done[c] := false;
      shift[c] := false;
      move[c] := false;
      if access.valid & access.channel = c then
        if access.granted then
          next_port[c].release_turn := false;
          if access.release then
            next_port[c].release_pending := false;
            undefine next_port[c].release;
            done[c] := true;
          else
            shift[c] := true;
          end;
        else
          next_port[c].release_turn := !access.release;
        end;
      end;
      if port[c].count > 0 & port[c].entry[0].kind = DATA
         & (header[c].stage = IDLE
            | (header[c].stage = DISPATCH & header[c].sent)) then
        shift[c] := true;
      end;
      if head_release(c) & !port[c].release_pending then
        next_port[c].release_pending := true;
        next_port[c].release := port[c].entry[0];
        shift[c] := true;
        move[c] := true;
      end;
      if shift[c] then
        next_port[c].entry[0] := port[c].entry[1];
        undefine next_port[c].entry[1];
        next_port[c].count := port[c].count - 1;
      end;

      -- the data beats of a served header follow it into the buffer
      if access.valid & access.channel = c & access.granted & !access.release then
        next_port[c].entry[next_port[c].count].kind := DATA;
        next_port[c].count := next_port[c].count + 1;
      end;
    end;

    -- new beats at ready input stages, ranked after every waiting one
    ticket := 0;
    for c: channel_t do
      for e: entry_t do
        if e < next_port[c].count & next_port[c].entry[e].kind != DATA then
          if next_port[c].entry[e].ticket >= ticket then
            ticket := next_port[c].entry[e].ticket + 1;
          end;
        end;
      end;
      if next_port[c].release_pending then
        if next_port[c].release.ticket >= ticket then
          ticket := next_port[c].release.ticket + 1;
        end;
      end;
    end;
    for c: channel_t do
      take[c] := input[c].kind != NOTHING;
      if take[c] then
        assert ready(c) "input offered to a stage that is not ready";
        next_port[c].entry[next_port[c].count].kind := input[c].kind;
        next_port[c].entry[next_port[c].count].id := input[c].id;
        next_port[c].entry[next_port[c].count].ticket := ticket;
        next_port[c].fresh_entry := next_port[c].count;
        next_port[c].count := next_port[c].count + 1;
        events := events - 1;
      else
        undefine next_port[c].fresh_entry;
      end;
      next_port[c].fresh := take[c];
    end;
    rank_tickets(next_port);

    -- order notes: a new operation notes every waiting one of the other
    -- channel, and the notes of the others follow their operations
    for k: channel_t do
      for t: slot_t do
        held_now[k][t] := held(k, t);
      end;
    end;
    for c: channel_t do
      for s: slot_t do
        seen_notes(c, s, kept[s]);
        follow(c, kept[s], shift, move, done);
      end;
      if take[c] & next_port[c].fresh_entry = 0 then
        notes := held_now;
        follow(c, notes, shift, move, done);
        next_port[c].older[0] := notes;
      elsif shift[c] & port[c].count = 2 then
        next_port[c].older[0] := kept[1];
      else
        next_port[c].older[0] := kept[0];
      end;
      if take[c] & next_port[c].fresh_entry = 1 then
        notes := held_now;
        follow(c, notes, shift, move, done);
        next_port[c].older[1] := notes;
      else
        next_port[c].older[1] := kept[1];
      end;
      if move[c] then
        next_port[c].older[2] := kept[0];
      else
        next_port[c].older[2] := kept[2];
      end;

      -- notes of a slot without an operation are never read, and a new
      -- operation overwrites them
      for s: slot_t do
        if s = 2 & !next_port[c].release_pending
           | s < 2 & (s >= next_port[c].count | next_port[c].entry[s].kind = DATA) then
          for k: channel_t do
            for t: slot_t do
              next_port[c].older[s][k][t] := false;
            end;
          end;
        end;
      end;
    end;

    port := next_port;
    header := next_header;
    release := next_release;
    access := next_access;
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
  phase = 0 & walk_count = 0 & !access.valid
  & forall i: id_t do !busy[i] end
  & forall c: channel_t do
      port[c].count = 0 & !port[c].release_pending
      & header[c].stage = IDLE & release[c].stage = IDLE
    end
  & forall l: lane_t do !front_active[l] & !drain_active[l] end;
