-- Page ownership between the lanes, the allocator, the pool and the descriptor table

const
  LANES: 2;
  CHANNELS: 1;
  EVENTS: 5;
  IDS: 2;
  OWN_PAGES: 2;
  POOL_PAGES: 2;
  POOL_FIRST: LANES * OWN_PAGES;
  PAGES: POOL_FIRST + POOL_PAGES;
  NONE: PAGES;
  MAX_LEN: 2;
  LINK_QUEUE: 1;
  WALKS: 2 * IDS;

type
  lane_t: 0..LANES-1;
  channel_t: 0..CHANNELS-1;
  id_t: scalarset(IDS);
  page_t: 0..PAGES-1;
  page_opt_t: 0..NONE;
  len_t: 0..MAX_LEN;
  index_t: 0..MAX_LEN-1;
  counts_t: array [page_t] of 0..15;
  request_t: enum { NO_REQUEST, POOL_REQUEST };
  link_state_t: enum { LINK_IDLE, LINK_WAIT, LINK_DONE };

  -- new copy of a codeblock as the packer builds it
  copy_t: record
    id: id_t;
    combine: boolean;
    overflow: boolean;
    len: len_t;
    pages: array [index_t] of page_t;
    pending: array [index_t] of boolean;
  end;

  -- old copy as the unpacker reads and frees it, left 0 for a first
  -- transmission
  unpacker_t: record
    page: page_t;
    left: len_t;
    read: boolean;
    link: link_state_t;
    next: page_t;
  end;

  -- header that has left the combiner while the packer still packs the
  -- codeblock before it (heads_due)
  due_t: record
    id: id_t;
    combine: boolean;
  end;

  descriptor_t: record
    home: lane_t;
    head: page_t;
    len: len_t;
  end;

  walk_t: record
    id: id_t;
    page: page_t;
    left: len_t;
  end;

  start_t: record
    lane: lane_t;
    copy: copy_t;
    unpacker: unpacker_t;
  end;

var
  -- descriptor table and interlock
  desc_valid: array [id_t] of boolean;
  desc: array [id_t] of descriptor_t;
  busy: array [id_t] of boolean;
  operations: array [id_t] of 0..3;
  events: 0..EVENTS;

  -- allocator, link table and page contents
  free: array [page_t] of boolean;
  link: array [page_t] of page_opt_t;
  written: array [page_t] of boolean;
  walk_count: 0..WALKS;
  walks: array [0..WALKS-1] of walk_t;

  -- input stages
  queued: array [channel_t] of boolean;
  start: array [channel_t] of start_t;

  -- lane ports
  request: array [lane_t] of request_t;
  link_count: array [lane_t] of 0..LINK_QUEUE;
  link_queue: array [lane_t] of array [0..LINK_QUEUE-1] of page_t;

  -- lanes. The spares are the packer's two places in the order the pages
  -- came in, own and pool pages alike, and place 0 is taken first.
  spare: array [lane_t] of array [0..1] of page_opt_t;
  bare: array [lane_t] of boolean;
  front_active: array [lane_t] of boolean;
  need: array [lane_t] of boolean;
  front: array [lane_t] of copy_t;
  due_active: array [lane_t] of boolean;
  due: array [lane_t] of due_t;
  unpacker: array [lane_t] of unpacker_t;
  drain_active: array [lane_t] of boolean;
  drain: array [lane_t] of copy_t;

  -- Head page owed: when the header of the codeblock in front (or of the
  -- due one) came, a page lay on the lane's own list, the pool list or in a
  -- spare place, and since then no other codeblock has taken a page and no
  -- other lane a pool page. Cleared once the head page is taken.
  front_owed: array [lane_t] of boolean;
  due_owed: array [lane_t] of boolean;

-- Pages and lists

function owner(p: page_t): lane_t;
begin
  return p / OWN_PAGES;
end;

function is_pool(p: page_t): boolean;
begin
  return p >= POOL_FIRST;
end;

function own_avail(l: lane_t): boolean;
begin
  return exists p: page_t do !is_pool(p) & owner(p) = l & free[p] end;
end;

function pool_avail(): boolean;
begin
  return exists p: page_t do is_pool(p) & free[p] end;
end;

function page_in_reach(l: lane_t): boolean;
begin
  return own_avail(l) | pool_avail() | spare[l][0] != NONE;
end;

-- Another codeblock has taken a page
procedure forget_owed(l: lane_t);
begin
  front_owed[l] := false;
  due_owed[l] := false;
end;


procedure add_walk(i: id_t; head: page_t; len: len_t);
begin
  assert walk_count < WALKS "walk queue full";
  walks[walk_count].id := i;
  walks[walk_count].page := head;
  walks[walk_count].left := len;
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

procedure add_link_read(l: lane_t; p: page_t);
begin
  link_queue[l][link_count[l]] := p;
  link_count[l] := link_count[l] + 1;
end;

-- Spare places

function spare_count(l: lane_t): 0..2;
begin
  if spare[l][0] = NONE then
    return 0;
  elsif spare[l][1] = NONE then
    return 1;
  else
    return 2;
  end;
end;

function holds_pool_spare(l: lane_t): boolean;
begin
  return exists s: 0..1 do spare[l][s] != NONE & is_pool(spare[l][s]) end;
end;

procedure push_spare(l: lane_t; p: page_t);
begin
  if spare[l][0] = NONE then
    spare[l][0] := p;
  else
    assert spare[l][1] = NONE "grant into full spare places";
    spare[l][1] := p;
  end;
end;

procedure pop_spare(l: lane_t);
begin
  spare[l][0] := spare[l][1];
  spare[l][1] := NONE;
end;

-- Own pages are fetched whenever a place is free (ask_own). The model grants
-- them in the same step as the page or the place frees, which leaves out
-- only the grant's delay. Once no page could be had, that delay decides
-- whether the next need finds the page, so the grant is then a rule of its
-- own, also for a page that came back before the mark ended.
procedure refill(l: lane_t);
begin
  if request[l] = NO_REQUEST & !bare[l] then
    for p: page_t do
      if free[p] & !is_pool(p) & owner(p) = l & spare[l][1] = NONE then
        free[p] := false;
        push_spare(l, p);
      end;
    end;
  end;
end;

-- No spare, no grant on its way and both lists empty while a codeblock is
-- packed or due (bare_q). A need that waits now starts the overflow, and so
-- does the next one of that codeblock unless a page has become a spare by
-- then. The flag clears when a page is taken and at the codeblock end.
procedure check_bare(l: lane_t);
begin
  if !bare[l] & front_active[l] & spare[l][0] = NONE
     & request[l] = NO_REQUEST & !own_avail(l) & !pool_avail() then
    bare[l] := true;
    if need[l] then
      front[l].overflow := true;
      need[l] := false;
    end;
  end;
end;

-- A free list is linked through the link table, so putting a page on it
-- overwrites the page's link. The model clears the link to show that.
procedure push_free(p: page_t);
begin
  assert !free[p] "page freed twice";
  free[p] := true;
  link[p] := NONE;
  written[p] := false;
  if !is_pool(p) then
    refill(owner(p));
  end;
end;

-- Unpacker of the codeblock in the combiner, which is the due one once a
-- header is due
function reading(l: lane_t): boolean;
begin
  return (front_active[l] | due_active[l]) & unpacker[l].left > 0;
end;

-- Ownership count

procedure count_chain(var counts: counts_t; head: page_t; len: len_t);
var
  current: page_opt_t;
begin
  current := head;
  for step: 1..MAX_LEN do
    if step <= len then
      assert current != NONE "chain ends early";
      counts[current] := counts[current] + 1;
      if step < len then
        current := link[current];
      end;
    end;
  end;
end;

procedure count_copy(var counts: counts_t; c: copy_t);
begin
  for i: index_t do
    if i < c.len then
      counts[c.pages[i]] := counts[c.pages[i]] + 1;
    end;
  end;
end;

function combining(i: id_t): boolean;
begin
  for l: lane_t do
    if front_active[l] then
      if front[l].combine & front[l].id = i then
        return true;
      end;
    end;
    if due_active[l] then
      if due[l].combine & due[l].id = i then
        return true;
      end;
    end;
    if drain_active[l] then
      if drain[l].combine & drain[l].id = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function single_holders(): boolean;
var
  counts: counts_t;
begin
  for p: page_t do
    counts[p] := 0;
  end;

  -- free lists
  for p: page_t do
    if free[p] then
      counts[p] := counts[p] + 1;
    end;
  end;

  -- lanes
  for l: lane_t do
    for s: 0..1 do
      if spare[l][s] != NONE then
        counts[spare[l][s]] := counts[spare[l][s]] + 1;
      end;
    end;
    if front_active[l] then
      count_copy(counts, front[l]);
    end;
    if reading(l) then
      count_chain(counts, unpacker[l].page, unpacker[l].left);
    end;
    if drain_active[l] then
      count_copy(counts, drain[l]);
    end;
  end;

  -- stored copies, except those an unpacker has taken over
  for i: id_t do
    if desc_valid[i] then
      if !combining(i) then
        count_chain(counts, desc[i].head, desc[i].len);
      end;
    end;
  end;

  -- chains being walked back
  for w: 0..WALKS-1 do
    if w < walk_count then
      count_chain(counts, walks[w].page, walks[w].left);
    end;
  end;

  return forall p: page_t do counts[p] = 1 end;
end;

function holds_id(i: id_t): boolean;
begin
  for c: channel_t do
    if queued[c] then
      if start[c].copy.id = i then
        return true;
      end;
    end;
  end;
  for w: 0..WALKS-1 do
    if w < walk_count then
      if walks[w].id = i then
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
    if due_active[l] then
      if due[l].id = i then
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

-- Packer page handling

-- A head page waits for an own page while a pool spare leads and the own
-- list or the second place has one, except once no page could be had
-- (page_ready).
function page_ready(l: lane_t): boolean;
begin
  if spare[l][0] = NONE then
    return false;
  elsif front[l].len > 0 | !is_pool(spare[l][0]) | bare[l] then
    return true;
  else
    return !own_avail(l) & (spare[l][1] = NONE | is_pool(spare[l][1]));
  end;
end;

procedure take_page(l: lane_t; p: page_t);
var
  n: len_t;
begin
  n := front[l].len;
  front[l].pages[n] := p;
  front[l].pending[n] := false;
  if n > 0 then
    front[l].pending[n - 1] := true;
  end;
  front[l].len := n + 1;
  forget_owed(l);
end;

-- A need takes the leading spare, starts the overflow when no page could be
-- had since the last take or codeblock end (drop_now), or else waits.
procedure next_page(l: lane_t);
begin
  need[l] := false;
  if page_ready(l) then
    take_page(l, spare[l][0]);
    pop_spare(l);
    bare[l] := false;
    refill(l);
  elsif bare[l] & spare[l][0] = NONE then
    front[l].overflow := true;
  else
    need[l] := true;
  end;
  check_bare(l);
end;

-- The words of a page and its link are written together, and the link of
-- the last page is never read.
procedure land(var c: copy_t; i: index_t);
var
  p: page_t;
begin
  p := c.pages[i];
  assert !written[p] "page written twice";
  written[p] := true;
  if i + 1 < c.len then
    link[p] := c.pages[i + 1];
  end;
  c.pending[i] := false;
end;

-- Reset: free lists rebuilt and spares taken

startstate "reset"
begin
  undefine desc;
  undefine walks;
  undefine start;
  undefine link_queue;
  undefine front;
  undefine due;
  undefine unpacker;
  undefine drain;
  for i: id_t do
    desc_valid[i] := false;
    busy[i] := false;
    operations[i] := 0;
  end;
  walk_count := 0;
  events := EVENTS;
  for c: channel_t do
    queued[c] := false;
  end;
  for l: lane_t do
    request[l] := NO_REQUEST;
    link_count[l] := 0;
    spare[l][0] := NONE;
    spare[l][1] := NONE;
    bare[l] := false;
    front_active[l] := false;
    need[l] := false;
    due_active[l] := false;
    drain_active[l] := false;
    front_owed[l] := false;
    due_owed[l] := false;
  end;
  for p: page_t do
    free[p] := false;
  end;
  for p: page_t do
    push_free(p);
  end;
end;

-- Input stages: headers and releases

-- The model has no lengths in groups. same_length says whether a
-- retransmission matches its descriptor, and steer is the channel's steering
-- lane, which configuration can change between codeblocks.
ruleset c: channel_t; i: id_t; new_data: boolean; same_length: boolean; steer: lane_t do
  rule "header accepted"
    !queued[c] & !busy[i] & events > 0
  ==>
  var
    combine: boolean;
  begin
    combine := !new_data & same_length & desc_valid[i];
    busy[i] := true;
    operations[i] := 1;
    events := events - 1;

    start[c].copy.id := i;
    start[c].copy.combine := combine;
    start[c].copy.overflow := false;
    start[c].copy.len := 0;

    if combine then
      start[c].lane := desc[i].home;
      start[c].unpacker.page := desc[i].head;
      start[c].unpacker.left := desc[i].len;
      start[c].unpacker.read := false;
      start[c].unpacker.link := LINK_IDLE;
    else
      start[c].lane := steer;
      start[c].unpacker.left := 0;
      if desc_valid[i] then
        add_walk(i, desc[i].head, desc[i].len);
        operations[i] := 2;
        desc_valid[i] := false;
        undefine desc[i];
      end;
    end;
    queued[c] := true;
  end;
end;

ruleset c: channel_t; i: id_t do
  rule "release accepted"
    !queued[c] & !busy[i] & desc_valid[i] & events > 0
  ==>
  begin
    busy[i] := true;
    operations[i] := 1;
    events := events - 1;
    add_walk(i, desc[i].head, desc[i].len);
    desc_valid[i] := false;
    undefine desc[i];
  end;
end;

-- Crossbar to a lane

-- An idle lane starts the codeblock at once. Behind a codeblock whose data
-- has all come in, the header is due while the packer still packs the one
-- before, and the unpacker already reads the new one's old copy.
ruleset c: channel_t; l: lane_t do
  rule "lane takes codeblock"
    queued[c] & start[c].lane = l
    & (!front_active[l] | (!due_active[l] & unpacker[l].left = 0))
  ==>
  begin
    if front_active[l] then
      due[l].id := start[c].copy.id;
      due[l].combine := start[c].copy.combine;
      due_active[l] := true;
      due_owed[l] := page_in_reach(l);
    else
      front[l] := start[c].copy;
      front_active[l] := true;
      front_owed[l] := page_in_reach(l);
      next_page(l);
    end;
    unpacker[l] := start[c].unpacker;
    queued[c] := false;
    undefine start[c];
  end;
end;

-- Lane page supply

ruleset l: lane_t do
  -- ask_own and its grant for a page that came back while bare_q was set
  rule "own page granted late"
    request[l] = NO_REQUEST & spare[l][1] = NONE & own_avail(l)
  ==>
  var
    done: boolean;
  begin
    done := false;
    for p: page_t do
      if !done & free[p] & !is_pool(p) & owner(p) = l then
        free[p] := false;
        push_spare(l, p);
        done := true;
      end;
    end;
  end;

  -- Half a page ahead of a crossing, for a head page, or for a second place
  -- while a header is due behind the codeblock being packed (ask_pool,
  -- pool_wanted, second_wanted). The model does not track the position in
  -- the page, so the lane may ask at any time while it packs. A codeblock
  -- that waits for its head page is not packed yet (active_q). During an
  -- overflow only a due header asks, and only for the first place.
  rule "ask for pool page"
    request[l] = NO_REQUEST & !own_avail(l) & pool_avail() & front_active[l]
    & ((spare[l][0] = NONE & (!front[l].overflow | due_active[l]))
       | (spare[l][1] = NONE & due_active[l] & front[l].len > 0
          & !front[l].overflow))
  ==>
  begin
    request[l] := POOL_REQUEST;
  end;

  -- Back from the first place once an own page is behind it or free
  -- (give_first)
  rule "pool spare given back from place 0"
    spare[l][1] != NONE & is_pool(spare[l][0])
    & (!is_pool(spare[l][1]) | own_avail(l))
  ==>
  begin
    push_free(spare[l][0]);
    pop_spare(l);
    refill(l);
  end;

  -- Back from the second place behind an own spare once an own page is free
  -- (give_second, drop_tail)
  rule "pool spare given back from place 1"
    spare[l][1] != NONE & !is_pool(spare[l][0]) & is_pool(spare[l][1])
    & own_avail(l)
  ==>
  begin
    push_free(spare[l][1]);
    spare[l][1] := NONE;
    refill(l);
  end;
end;

-- Packer: head page, crossings and end

ruleset l: lane_t do
  rule "waiting page arrives"
    front_active[l] & need[l] & page_ready(l)
  ==>
  begin
    next_page(l);
  end;

  rule "page crossing"
    front_active[l] & !need[l] & !front[l].overflow & front[l].len < MAX_LEN
  ==>
  begin
    next_page(l);
  end;

  -- A due codeblock starts as the one before ends, with its head page.
  rule "codeblock end"
    front_active[l] & !need[l] & !drain_active[l]
    & (due_active[l] | unpacker[l].left = 0)
  ==>
  begin
    if !front[l].overflow then
      front[l].pending[front[l].len - 1] := true;
    end;
    drain[l] := front[l];
    drain_active[l] := true;
    bare[l] := false;
    if due_active[l] then
      front[l].id := due[l].id;
      front[l].combine := due[l].combine;
      front[l].overflow := false;
      front[l].len := 0;
      undefine front[l].pages;
      undefine front[l].pending;
      due_active[l] := false;
      undefine due[l];
      front_owed[l] := due_owed[l];
      due_owed[l] := false;
      next_page(l);
    else
      front_active[l] := false;
      front_owed[l] := false;
      undefine front[l];
      undefine unpacker[l];
    end;
  end;
end;

-- Unpacker: word and link reads, then the free

ruleset l: lane_t do
  -- The link read goes out with the first word read of the page.
  rule "old page read"
    reading(l) & !unpacker[l].read & link_count[l] < LINK_QUEUE
  ==>
  begin
    assert written[unpacker[l].page] "retransmission reads a page before its words are written";
    unpacker[l].read := true;
    if unpacker[l].left > 1 then
      add_link_read(l, unpacker[l].page);
      unpacker[l].link := LINK_WAIT;
    end;
  end;

  -- Free only after the link response, because the free overwrites the link.
  rule "old page freed"
    reading(l) & unpacker[l].read
    & (unpacker[l].left = 1 | unpacker[l].link = LINK_DONE)
  ==>
  begin
    push_free(unpacker[l].page);
    unpacker[l].left := unpacker[l].left - 1;
    unpacker[l].read := false;
    unpacker[l].link := LINK_IDLE;
    if unpacker[l].left > 0 then
      unpacker[l].page := unpacker[l].next;
    else
      undefine unpacker[l].page;
    end;
    undefine unpacker[l].next;
  end;
end;

-- Word writes reach a bank or the pool in any order

ruleset l: lane_t; i: index_t do
  rule "front write lands"
    front_active[l] & i < front[l].len & front[l].pending[i]
  ==>
  begin
    land(front[l], i);
  end;

  rule "draining write lands"
    drain_active[l] & i < drain[l].len & drain[l].pending[i]
  ==>
  begin
    land(drain[l], i);
  end;
end;

-- Write-back once every word and link is acknowledged

ruleset l: lane_t do
  rule "descriptor written back"
    drain_active[l]
    & forall n: index_t do n >= drain[l].len | !drain[l].pending[n] end
  ==>
  var
    i: id_t;
  begin
    i := drain[l].id;
    if !busy[i] then
      error "write-back for an idle codeblock id";
    end;
    if drain[l].overflow then
      desc_valid[i] := false;
      undefine desc[i];
      if drain[l].len > 0 then
        add_walk(i, drain[l].pages[0], drain[l].len);
        operations[i] := operations[i] + 1;
      end;
    else
      desc_valid[i] := true;
      desc[i].home := l;
      desc[i].head := drain[l].pages[0];
      desc[i].len := drain[l].len;
    end;
    operation_done(i);
    drain_active[l] := false;
    undefine drain[l];
  end;
end;

-- Top: allocator, link table and walks

-- The lowest free page is granted. Free pages are alike, because a free
-- page's link and words are never read, so any other choice reaches the
-- same states with the page ids swapped.
ruleset l: lane_t do
  rule "pool page granted"
    request[l] = POOL_REQUEST & pool_avail()
  ==>
  var
    done: boolean;
  begin
    done := false;
    for p: page_t do
      if !done & free[p] & is_pool(p) then
        free[p] := false;
        push_spare(l, p);
        done := true;
      end;
    end;
    request[l] := NO_REQUEST;
    refill(l);
    for k: lane_t do
      if k != l then
        forget_owed(k);
      end;
      check_bare(k);
    end;
  end;
end;

ruleset l: lane_t do
  rule "pool page refused"
    request[l] = POOL_REQUEST & !pool_avail()
  ==>
  begin
    request[l] := NO_REQUEST;
    refill(l);
    check_bare(l);
  end;

  rule "link read served"
    link_count[l] > 0
  ==>
  var
    p: page_t;
    q: 0..LINK_QUEUE;
  begin
    p := link_queue[l][0];
    if !reading(l) then
      error "link response with no old copy in the lane";
    elsif unpacker[l].link != LINK_WAIT then
      error "link response the unpacker did not ask for";
    else
      assert link[p] != NONE "link read before it was written";
      unpacker[l].next := link[p];
      unpacker[l].link := LINK_DONE;
    end;
    q := 0;
    while q + 1 < link_count[l] do
      link_queue[l][q] := link_queue[l][q + 1];
      q := q + 1;
    end;
    link_count[l] := link_count[l] - 1;
    undefine link_queue[l][link_count[l]];
  end;
end;

rule "chain walked"
  walk_count > 0
==>
var
  p: page_opt_t;
  next: page_opt_t;
  w: 0..WALKS;
begin
  p := walks[0].page;
  for step: 1..MAX_LEN do
    if step <= walks[0].left then
      next := link[p];
      push_free(p);
      if step < walks[0].left then
        assert next != NONE "walk reads a link that was never written";
        p := next;
      end;
    end;
  end;
  operation_done(walks[0].id);
  w := 0;
  while w + 1 < walk_count do
    walks[w] := walks[w + 1];
    w := w + 1;
  end;
  walk_count := walk_count - 1;
  undefine walks[walk_count];
end;

-- Properties

invariant "every page has exactly one holder"
  single_holders();

invariant "spares are own pages of the lane or pool pages, place 1 only behind place 0"
  forall l: lane_t do
    forall s: 0..1 do
      spare[l][s] = NONE | is_pool(spare[l][s]) | owner(spare[l][s]) = l
    end
    & (spare[l][1] = NONE | spare[l][0] != NONE)
  end;

invariant "an idle codeblock id has no work in flight"
  forall i: id_t do
    busy[i] | (operations[i] = 0 & !holds_id(i))
  end;

-- Two places hold every spare, so no more than two pool pages
invariant "spares and a grant on its way fit the two places"
  forall l: lane_t do
    spare_count(l) + (request[l] = POOL_REQUEST ? 1 : 0) <= 2
  end;

invariant "no need waits once no page could be had"
  forall l: lane_t do
    !(front_active[l] & need[l] & bare[l])
  end;

function dropped_owed(l: lane_t): boolean;
begin
  if front_active[l] & front_owed[l] then
    return front[l].overflow;
  end;
  return false;
end;

invariant "no head page lost that was in reach when its header came"
  forall l: lane_t do
    !dropped_owed(l)
  end;

-- Deadlock: the verifier runs with stuck-state detection and every rule is
-- guarded by what it changes. Only a state with all work done, no headers
-- left and no lane keeping a pool spare while an own page of it is free may
-- stop, so a pool spare that never goes back shows as a deadlock.
function quiet(): boolean;
begin
  return walk_count = 0
    & forall i: id_t do !busy[i] end
    & forall c: channel_t do !queued[c] end
    & forall l: lane_t do
        !front_active[l] & !due_active[l] & !drain_active[l]
        & link_count[l] = 0 & request[l] = NO_REQUEST
        & (!holds_pool_spare(l) | !own_avail(l))
      end;
end;

rule "all work done"
  events = 0 & quiet()
==>
begin
end;
