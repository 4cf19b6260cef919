-- CONSTANTS
const
  NQ: 2;                     -- queues, queue 0 may park
  WAYS: 2;                   -- one set
  NT: 2;                     -- trackers
  GROUP: 2;                  -- lines per host read
  RING: 3;                   -- ring entries
  CREDIT: 2;                 -- credit limit in lines
  MOD: 4;                    -- index counters wrap here
  DENY_LIMIT: 2;             -- a marked request is denied for the DENY_LIMIT-th time in a row
  DRAIN_RESERVATION: true;   -- a flush also waits for the queue's reservation in flight
  SOFTWARE_DISABLE: true;    -- software disables and enables queue 1
  MARK_NEEDS_WANTED: true;   -- only a waiting queue's request is marked
  VICTIM_OWN_LINES: false;   -- the victim may be the owner of the requester's own line
  FRESH_CLEAR: true;         -- a marked request clears the set's fresh bit

-- TYPES
type
  qid: 0..NQ-1;
  way_t: 0..WAYS-1;
  trk_t: 0..NT-1;
  beat_t: 0..GROUP-1;
  index_t: 0..MOD-1;
  dist_t: 0..MOD-1;
  count_t: 1..GROUP;
  denies_t: 0..DENY_LIMIT-1;
  reason_t: enum { DISABLE, VICTIM };
  phase_t: enum { NONE, DRAIN, LOOKUP };

  line_t: record             -- tag or data: the queue and index of a line
    q: qid;
    index: index_t;
  end;

  way_state_t: record
    reserved: boolean;
    filled: boolean;
    tag: line_t;
    data: line_t;
  end;

  tracker_t: record
    valid: boolean;
    q: qid;
    first: index_t;          -- index of the first line
    first_beat: beat_t;      -- its quarter
    count: count_t;
    ways: array [beat_t] of way_t;
    alloc: array [beat_t] of boolean;   -- quarter allocated
    sent: array [beat_t] of boolean;    -- beat still to come from the host
    done: 0..GROUP;
  end;

  queue_t: record             -- indices are kept relative to CI, so CI itself is always 0
    pi: index_t;
    fi: index_t;
    ci: index_t;
    offset: beat_t;          -- CI mod GROUP
    enabled: boolean;
    parked: boolean;         -- consumer stopped for good
    wanted: boolean;         -- consumer asked while no line was fetched
    denies: denies_t;        -- denies in a row, saturating
    phase: phase_t;          -- flush
    reason: reason_t;
    next: index_t;           -- next flush lookup
    evict_valid: boolean;    -- consume committed, eviction on its way to the bank
    evict_way: way_t;
  end;

-- STATE
var
  way: array [way_t] of way_state_t;
  age: array [way_t] of 0..WAYS;      -- fill order of filled ways, 1 is the oldest
  fresh: boolean;                     -- a line filled since the set's last marked request
  hold_valid: boolean;                -- set held for one queue
  hold_q: qid;
  fill_valid: boolean;                -- bank fill register
  fill_way: way_t;
  fill_data: line_t;
  resv_valid: boolean;                -- reservation at the bank
  resv_q: qid;
  resv_index: index_t;
  resv_count: count_t;
  resv_evict: boolean;
  done_valid: boolean;                -- answer on its way to the fetch
  done_grant: boolean;
  done_ways: array [beat_t] of way_t;
  done_victim: boolean;
  done_victim_q: qid;
  issue_valid: boolean;               -- the one issue in progress at the fetch
  issue_q: qid;
  issue_index: index_t;
  issue_count: count_t;
  issue_evict: boolean;
  tracker: array [trk_t] of tracker_t;
  queue: array [qid] of queue_t;

-- HELPERS
function dist(a: index_t; b: index_t): dist_t;
begin
  return (b + MOD - a) % MOD;
end;

function inc(a: index_t; n: 0..MOD): index_t;
begin
  return (a + n) % MOD;
end;

function way_free(w: way_t): boolean;
begin
  return !way[w].reserved & !way[w].filled & !(fill_valid & fill_way = w);
end;

function free_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if way_free(w) then n := n + 1; end;
  end;
  return n;
end;

function free_trackers(): 0..NT;
var n: 0..NT;
begin
  n := 0;
  for t: trk_t do
    if !tracker[t].valid then n := n + 1; end;
  end;
  return n;
end;

function next_count(q: qid): 0..GROUP;
var n: 0..MOD;
begin
  n := dist(queue[q].fi, queue[q].pi);
  if n > GROUP - (queue[q].offset + queue[q].fi) % GROUP then
    n := GROUP - (queue[q].offset + queue[q].fi) % GROUP;
  end;
  return n;
end;

function ready(q: qid): boolean;
begin
  return queue[q].enabled & queue[q].phase = NONE & queue[q].pi != queue[q].fi
    & dist(queue[q].ci, queue[q].fi) + next_count(q) <= CREDIT;
end;

function holds_tracker(q: qid): boolean;
begin
  return exists t: trk_t do tracker[t].valid & tracker[t].q = q end;
end;

procedure free_way(w: way_t);
begin
  if way[w].filled then
    for v: way_t do
      if age[v] > age[w] then age[v] := age[v] - 1; end;
    end;
  end;
  age[w] := 0;
  undefine way[w];
  way[w].reserved := false;
  way[w].filled := false;

  -- The fresh bit only matters while a line is filled, and the next fill sets it, so it is cleared
  -- here to merge states.
  if !exists v: way_t do way[v].filled end then
    fresh := false;
  end;
end;

function dec(a: index_t): index_t;
begin
  return (a + MOD - 1) % MOD;
end;

-- CI += 1: every stored index of q moves down by one
procedure advance_ci(q: qid);
begin
  for w: way_t do
    if way[w].reserved & way[w].tag.q = q then
      way[w].tag.index := dec(way[w].tag.index);
    end;
    if way[w].filled & way[w].data.q = q then
      way[w].data.index := dec(way[w].data.index);
    end;
  end;
  for t: trk_t do
    if tracker[t].valid & tracker[t].q = q then
      tracker[t].first := dec(tracker[t].first);
    end;
  end;
  if fill_valid & fill_data.q = q then
    fill_data.index := dec(fill_data.index);
  end;
  if issue_valid & issue_q = q then
    issue_index := dec(issue_index);
  end;
  if resv_valid & resv_q = q then
    resv_index := dec(resv_index);
  end;
  queue[q].pi := dec(queue[q].pi);
  queue[q].fi := dec(queue[q].fi);
  queue[q].offset := (queue[q].offset + 1) % GROUP;
end;

procedure start_flush(q: qid; r: reason_t);
begin
  queue[q].phase := DRAIN;
  queue[q].reason := r;
end;

-- DOORBELL
ruleset q: qid do
rule "doorbell"
  queue[q].enabled & queue[q].phase = NONE & dist(queue[q].ci, queue[q].pi) < RING
==>
begin
  queue[q].pi := inc(queue[q].pi, 1);
end;
end;

-- FETCH ISSUE
ruleset q: qid do
rule "reservation request"
  !issue_valid & ready(q) & free_trackers() > 0
  & (next_count(q) = GROUP - (queue[q].offset + queue[q].fi) % GROUP | free_trackers() = NT)
==>
begin
  issue_valid := true;
  issue_q := q;
  issue_index := queue[q].fi;
  issue_count := next_count(q);
  issue_evict := (queue[q].wanted | !MARK_NEEDS_WANTED) & queue[q].denies = DENY_LIMIT - 1;
  resv_valid := true;
  resv_q := q;
  resv_index := queue[q].fi;
  resv_count := next_count(q);
  resv_evict := issue_evict;
end;
end;

-- BANK RESERVATION
rule "bank answers reservation"
  resv_valid
==>
var n: 0..GROUP;
    held_out: boolean;
    oldest: 0..WAYS;
begin
  undefine done_ways;
  done_valid := true;
  done_victim := false;
  undefine done_victim_q;
  held_out := hold_valid & hold_q != resv_q;
  if free_ways() >= resv_count & !held_out then
    done_grant := true;
    if hold_valid then
      hold_valid := false;
      undefine hold_q;
    end;
    n := 0;
    for w: way_t do
      if n < resv_count & way_free(w) then
        way[w].reserved := true;
        way[w].tag.q := resv_q;
        way[w].tag.index := inc(resv_index, n);
        done_ways[n] := w;
        n := n + 1;
      end;
    end;
  else
    done_grant := false;

    -- victim read
    if resv_evict & !held_out then
      if !fresh & exists w: way_t do way[w].filled end then
        if !hold_valid then
          hold_valid := true;
          hold_q := resv_q;
        end;
        oldest := 0;
        for w: way_t do
          if way[w].filled & (VICTIM_OWN_LINES | way[w].tag.q != resv_q)
             & (oldest = 0 | age[w] < oldest) then
            oldest := age[w];
            done_victim := true;
            done_victim_q := way[w].tag.q;
          end;
        end;
      end;
      if FRESH_CLEAR then
        fresh := false;
      end;
    end;
  end;
  resv_valid := false;
  undefine resv_q;
  undefine resv_index;
  undefine resv_count;
  undefine resv_evict;
end;

-- FETCH GRANT OR DENY
rule "fetch takes reservation answer"
  done_valid
==>
var q: qid;
    t: trk_t;
begin
  q := issue_q;
  if done_grant then
    assert queue[q].fi = issue_index "FI moved during the issue";
    t := 0;
    while tracker[t].valid do t := t + 1; end;
    tracker[t].valid := true;
    tracker[t].q := q;
    tracker[t].first := issue_index;
    tracker[t].first_beat := (queue[q].offset + issue_index) % GROUP;
    tracker[t].count := issue_count;
    tracker[t].done := 0;
    for b: beat_t do
      tracker[t].alloc[b] := b >= tracker[t].first_beat & b < tracker[t].first_beat + issue_count;
      tracker[t].sent[b] := true;
      if tracker[t].alloc[b] then
        tracker[t].ways[b] := done_ways[b - tracker[t].first_beat];
      else
        undefine tracker[t].ways[b];
      end;
    end;
    queue[q].fi := inc(queue[q].fi, issue_count);
    queue[q].wanted := false;
    queue[q].denies := 0;
  else
    if issue_evict then
      queue[q].denies := 0;
    elsif queue[q].denies < DENY_LIMIT - 1 then
      queue[q].denies := queue[q].denies + 1;
    end;
    if done_victim then
      if queue[done_victim_q].enabled & queue[done_victim_q].phase = NONE then
        start_flush(done_victim_q, VICTIM);
      end;
    end;
  end;
  done_valid := false;
  undefine done_grant;
  undefine done_ways;
  undefine done_victim;
  undefine done_victim_q;
  issue_valid := false;
  undefine issue_q;
  undefine issue_index;
  undefine issue_count;
  undefine issue_evict;
end;

-- COMPLETION BEAT
ruleset t: trk_t; b: beat_t do
rule "completion beat"
  tracker[t].valid & tracker[t].sent[b]
  & (!tracker[t].alloc[b] | !fill_valid)
==>
begin
  if tracker[t].alloc[b] then
    fill_valid := true;
    fill_way := tracker[t].ways[b];
    fill_data.q := tracker[t].q;
    fill_data.index := inc(tracker[t].first, b - tracker[t].first_beat);
  end;
  tracker[t].sent[b] := false;
  tracker[t].done := tracker[t].done + 1;
  if tracker[t].done = GROUP then
    undefine tracker[t];
    tracker[t].valid := false;
  end;
end;
end;

-- FILL REGISTER WRITE
rule "fill write"
  fill_valid
==>
var oldest: 0..WAYS;
begin
  if way[fill_way].reserved then
    assert way[fill_way].tag = fill_data "fill into a way of another line";
    assert !way[fill_way].filled "second fill of a line";
    way[fill_way].filled := true;
    way[fill_way].data := fill_data;
    oldest := 0;
    for w: way_t do
      if age[w] > oldest then oldest := age[w]; end;
    end;
    age[fill_way] := oldest + 1;
    fresh := true;
  end;
  fill_valid := false;
  undefine fill_way;
  undefine fill_data;
end;

-- CONSUME
ruleset q: qid do
rule "consume lookup"
  queue[q].enabled & queue[q].phase = NONE & !queue[q].parked & !queue[q].evict_valid
  & queue[q].ci != queue[q].fi
==>
var hit: boolean;
    hit_way: way_t;
begin
  hit := false;
  for w: way_t do
    if way[w].filled & way[w].tag.q = q & way[w].tag.index = queue[q].ci then
      assert !hit "two ways hit";
      hit := true;
      hit_way := w;
    end;
  end;
  if hit then
    assert way[hit_way].data.q = q & way[hit_way].data.index = queue[q].ci "consume answer is not the line at CI";
    advance_ci(q);
    queue[q].evict_valid := true;
    queue[q].evict_way := hit_way;
  end;
end;

rule "consumer asks with no line fetched"
  queue[q].enabled & queue[q].phase = NONE & !queue[q].parked & !queue[q].wanted
  & queue[q].ci = queue[q].fi
==>
begin
  queue[q].wanted := true;
end;

rule "eviction reaches the bank"
  queue[q].evict_valid
==>
begin
  free_way(queue[q].evict_way);
  queue[q].evict_valid := false;
  undefine queue[q].evict_way;
end;

rule "consumer parks"
  q = 0 & !queue[q].parked
==>
begin
  queue[q].parked := true;
end;
end;

-- QUEUE FLUSH
ruleset q: qid do
rule "disable"
  SOFTWARE_DISABLE & q = 1 & queue[q].enabled & queue[q].phase = NONE
==>
begin
  start_flush(q, DISABLE);
end;

rule "flush drained"
  queue[q].phase = DRAIN & !holds_tracker(q) & !queue[q].evict_valid
  & (!DRAIN_RESERVATION | !(issue_valid & issue_q = q))
==>
begin
  queue[q].phase := LOOKUP;
  queue[q].next := queue[q].ci;
end;

rule "flush lookup"
  queue[q].phase = LOOKUP & queue[q].next != queue[q].fi
==>
var found: boolean;
begin
  found := false;
  for w: way_t do
    if (way[w].reserved | way[w].filled) & way[w].tag.q = q & way[w].tag.index = queue[q].next then
      assert !found "two ways hold one line";
      found := true;
      if fill_valid & fill_way = w then
        fill_valid := false;
        undefine fill_way;
        undefine fill_data;
      end;
      free_way(w);
    end;
  end;
  assert found "flush lookup found no line";
  queue[q].next := inc(queue[q].next, 1);
end;

rule "flush done"
  queue[q].phase = LOOKUP & queue[q].next = queue[q].fi
==>
begin
  queue[q].fi := queue[q].ci;
  queue[q].phase := NONE;
  undefine queue[q].next;
  -- A disabled queue's doorbell index, WANTED and deny count are written here instead of at the
  -- enable. Nothing reads them in between, and the states merge.
  if queue[q].reason = DISABLE then
    queue[q].enabled := false;
    queue[q].pi := queue[q].ci;
    queue[q].wanted := false;
    queue[q].denies := 0;
  end;
  undefine queue[q].reason;
end;

rule "enable"
  !queue[q].enabled & queue[q].phase = NONE
==>
begin
  queue[q].enabled := true;
end;
end;

-- RESET
startstate "reset"
begin
  for w: way_t do
    undefine way[w];
    way[w].reserved := false;
    way[w].filled := false;
    age[w] := 0;
  end;
  fresh := false;
  hold_valid := false;
  undefine hold_q;
  fill_valid := false;
  undefine fill_way;
  undefine fill_data;
  resv_valid := false;
  undefine resv_q;
  undefine resv_index;
  undefine resv_count;
  undefine resv_evict;
  done_valid := false;
  undefine done_grant;
  undefine done_ways;
  undefine done_victim;
  undefine done_victim_q;
  issue_valid := false;
  undefine issue_q;
  undefine issue_index;
  undefine issue_count;
  undefine issue_evict;
  for t: trk_t do
    undefine tracker[t];
    tracker[t].valid := false;
  end;
  for q: qid do
    undefine queue[q];
    queue[q].pi := 0;
    queue[q].fi := 0;
    queue[q].ci := 0;
    queue[q].offset := 0;
    queue[q].enabled := true;
    queue[q].parked := false;
    queue[q].wanted := false;
    queue[q].denies := 0;
    queue[q].phase := NONE;
    queue[q].evict_valid := false;
  end;
end;

-- PROPERTIES
function owned(q: qid; i: index_t): boolean;
begin
  return (queue[q].phase = LOOKUP
          ? dist(queue[q].next, i) < dist(queue[q].next, queue[q].fi)
          : dist(queue[q].ci, i) < dist(queue[q].ci, queue[q].fi))
    | issue_valid & issue_q = q & dist(issue_index, i) < issue_count;
end;

invariant "ring order"
  forall q: qid do
    dist(queue[q].ci, queue[q].fi) <= dist(queue[q].ci, queue[q].pi)
    & dist(queue[q].ci, queue[q].pi) <= RING
  end;

invariant "credit"
  forall q: qid do
    dist(queue[q].ci, queue[q].fi) <= CREDIT
  end;

invariant "a filled line is reserved"
  forall w: way_t do
    way[w].filled -> way[w].reserved
  end;

invariant "a reserved way belongs to a fetched line of its queue"
  forall w: way_t do
    way[w].reserved ->
      (owned(way[w].tag.q, way[w].tag.index)
       | queue[way[w].tag.q].evict_valid & queue[way[w].tag.q].evict_way = w)
  end;

invariant "a way holds at most one line and a line one way"
  forall v: way_t do forall w: way_t do
    (v != w & way[v].reserved & way[w].reserved) -> way[v].tag != way[w].tag
  end end;

invariant "every fetched line has its way"
  forall q: qid do
    queue[q].enabled & queue[q].phase != LOOKUP ->
      forall d: dist_t do
        d < dist(queue[q].ci, queue[q].fi) ->
          exists w: way_t do
            way[w].reserved & way[w].tag.q = q & way[w].tag.index = inc(queue[q].ci, d)
          end
      end
  end;

invariant "filled data is the tagged line"
  forall w: way_t do
    way[w].filled -> way[w].data = way[w].tag
  end;

invariant "a tracker points at reserved unfilled ways"
  forall t: trk_t do
    tracker[t].valid ->
      forall b: beat_t do
        (tracker[t].alloc[b] & tracker[t].sent[b]) ->
          (way[tracker[t].ways[b]].reserved & !way[tracker[t].ways[b]].filled
           & way[tracker[t].ways[b]].tag.q = tracker[t].q
           & way[tracker[t].ways[b]].tag.index = inc(tracker[t].first, b - tracker[t].first_beat))
      end
  end;

invariant "the fill register targets its own reserved line"
  fill_valid -> way[fill_way].reserved & way[fill_way].tag = fill_data;

invariant "a waiting queue has no line fetched"
  forall q: qid do
    queue[q].wanted -> queue[q].fi = queue[q].ci
  end;

invariant "a queue is never its own victim"
  done_valid & done_victim -> done_victim_q != issue_q;

invariant "a victim is named only for a waiting queue"
  done_valid & done_victim -> queue[issue_q].wanted;

liveness "queue 1 can drain"
  queue[1].ci = queue[1].pi;

liveness "queue 0 can drain unless parked"
  queue[0].parked | queue[0].ci = queue[0].pi;
