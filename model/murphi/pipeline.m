-- CONSTANTS
const
  NQ: 2;                     -- queues
  NB: 2;                     -- banks, consecutive groups alternate
  K: 9;                      -- not-ready answers in a row allowed on a resident queue
  EARLY_CANCEL: false;       -- cancel a wrong-count lookup's continuation one cycle earlier
  LOST_HIT_CHECK: false;
  START_RESIDENT: false;     -- every line present from reset
  WATCHED: 0;                -- queue whose not-ready runs are counted
  ROUND_ROBIN: true;         -- one request every cycle, queues in turn

-- TYPES
type
  qid: 0..NQ-1;
  req_t: 0..NQ;              -- NQ stands for no request
  bid: 0..NB-1;
  rel_t: -12..12;            -- line index minus the true CI of its queue
  wide_t: -16..16;
  count_t: 0..4;
  extra_t: 0..3;
  answer_t: 0..4;            -- bank answer at a line that is not the head: 0 miss, e+1 hit with e extra lines
  run_t: 0..K+1;
  status_t: enum { OPEN, LEGIT, SQUASH_CONT, SQUASH_COUNT };

  slot_t: record             -- a request in C3 to C6
    valid: boolean;
    q: qid;
    lookup: boolean;         -- lkup_counted as sent to the merge
    counted: boolean;        -- fetch flag, cleared by a repair
    count: count_t;          -- lkup_count
    rel: rel_t;              -- speculative index
    bank: bid;
    hit: boolean;            -- lres_hit, from C5
    extra: extra_t;          -- lres_extra, from C5
  end;

  bank_t: record
    cont_active: boolean;
    cont_q: qid;
    cont_rel: rel_t;         -- next line to read
    cont_left: extra_t;
    cont_status: status_t;
    read_valid: boolean;     -- line read in the previous cycle for a hit, now in the beat register
    read_q: qid;
    read_at_ci: boolean;     -- that line is the line at the true CI of its queue
    cancel: boolean;         -- beat_cancel arriving in this cycle
  end;

  queue_t: record
    offset: 0..3;            -- CI mod 4
    group_bank: bid;         -- bank of the group of CI
    pos: extra_t;            -- line of CI in its descriptor
    known: boolean;          -- extra of the descriptor at CI chosen
    head_extra: extra_t;
    fetch_ci: rel_t;         -- CI as the fetch sees it
    resident: boolean;       -- every line present from now on
    run: run_t;              -- not-ready answers in a row while resident
  end;

  hist_t: record
    valid: boolean;
    q: qid;
  end;

-- STATE
var
  pipe: array [3..6] of slot_t;
  bank: array [bid] of bank_t;
  queue: array [qid] of queue_t;
  hist: array [0..3] of hist_t;     -- commits of slots T-1 .. T-4
  cont_left: extra_t;               -- merge
  cont_bank: bid;
  cont_q: qid;
  cmt_valid: boolean;               -- registered merge outputs, at the fetch in this cycle
  cmt_q: qid;
  repair_valid: boolean;
  repair_q: qid;
  turn: qid;                        -- next queue when polled in turn

-- HELPERS
function floor4(x: wide_t): -4..4;
begin
  return (x + 16) / 4 - 4;
end;

function bank_of(q: qid; r: rel_t): bid;
begin
  return (queue[q].group_bank + floor4(queue[q].offset + r) + 4 * NB) % NB;
end;

function offset_of(q: qid; r: rel_t): 0..3;
begin
  return (queue[q].offset + r + 16) % 4;
end;

function commits_of(q: qid; last: 0..3): 0..4;
var c: 0..4;
begin
  c := 0;
  for i: 0..3 do
    if i <= last & hist[i].valid & hist[i].q = q then
      c := c + 1;
    end;
  end;
  return c;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

-- CI += 1 for queue q: every stored index of q moves down by one
procedure advance_ci(q: qid);
begin
  for s: 3..5 do
    if pipe[s].valid & pipe[s].q = q then
      pipe[s].rel := pipe[s].rel - 1;
    end;
  end;
  for b: bid do
    if bank[b].cont_active & bank[b].cont_q = q then
      bank[b].cont_rel := bank[b].cont_rel - 1;
    end;
  end;
  queue[q].fetch_ci := queue[q].fetch_ci - 1;

  assert queue[q].known "commit of a line whose descriptor is unknown";
  if queue[q].pos = queue[q].head_extra then
    queue[q].pos := 0;
    queue[q].known := false;
    undefine queue[q].head_extra;
  else
    queue[q].pos := queue[q].pos + 1;
  end;
  if queue[q].offset = 3 then
    queue[q].offset := 0;
    queue[q].group_bank := (queue[q].group_bank + 1) % NB;
  else
    queue[q].offset := queue[q].offset + 1;
  end;
end;

procedure count_not_ready(q: qid);
begin
  if q = WATCHED & queue[q].resident & queue[q].run <= K then
    queue[q].run := queue[q].run + 1;
  end;
end;

procedure set_status(b: bid; q: qid; st: status_t);
begin
  assert bank[b].cont_active & bank[b].cont_q = q & bank[b].cont_status = OPEN
    "continuation of the answered request missing";
  bank[b].cont_status := st;
end;

-- CYCLE
ruleset request: req_t; skip_lookup: boolean; answer: answer_t do
rule "cycle"
  (request = NQ ? !skip_lookup : !skip_lookup | !queue[request].resident)
  & (answer = 0 | pipe[4].valid & pipe[4].lookup)
  & (!ROUND_ROBIN | request = turn)
==>
var
  r: slot_t;
  c: slot_t;
  cancel_next: array [bid] of boolean;
  slot_cmt: boolean;
  slot_cmt_q: qid;
  slot_repair: boolean;
  slot_repair_q: qid;
  ok: boolean;
  n: count_t;
  busy: array [bid] of boolean;
  off: 0..3;
  e: extra_t;
  b: bid;
  stale_read: array [bid] of boolean;
begin
  -- MERGE, SLOT OF THE REQUEST IN C5
  r := pipe[5];
  for i: bid do cancel_next[i] := false; end;
  slot_cmt := false;
  slot_repair := false;
  undefine slot_cmt_q;
  undefine slot_repair_q;

  if cont_left > 0 then
    assert bank[cont_bank].read_valid & bank[cont_bank].read_q = cont_q & bank[cont_bank].read_at_ci
      "continuation beat is not the line at CI";
    slot_cmt := true;
    slot_cmt_q := cont_q;
    cont_left := cont_left - 1;
    if r.valid & r.lookup & r.q != cont_q then
      slot_repair := true;
      slot_repair_q := r.q;
    end;
    if r.valid & r.lookup & r.hit & r.extra > 0 then
      set_status(r.bank, r.q, SQUASH_CONT);
    end;
  elsif r.valid & r.lookup then
    ok := r.count = commits_of(r.q, 3);
    if !ok then
      slot_repair := true;
      slot_repair_q := r.q;
      if r.hit & r.extra > 0 then
        if !EARLY_CANCEL then
          cancel_next[r.bank] := true;
        end;
        set_status(r.bank, r.q, SQUASH_COUNT);
      end;
      count_not_ready(r.q);
    elsif r.hit then
      assert r.rel = 0 "hit at a line other than CI";
      assert bank[r.bank].read_valid & bank[r.bank].read_q = r.q & bank[r.bank].read_at_ci
        "head beat is not the line at CI";
      slot_cmt := true;
      slot_cmt_q := r.q;
      if r.extra > 0 then
        cont_left := r.extra;
        cont_bank := r.bank;
        cont_q := r.q;
        set_status(r.bank, r.q, LEGIT);
      end;
      if r.q = WATCHED then
        queue[r.q].run := 0;
      end;
    else
      slot_repair := true;
      slot_repair_q := r.q;
      count_not_ready(r.q);
    end;
  elsif r.valid then
    count_not_ready(r.q);
  end;

  if cont_left = 0 then
    undefine cont_bank;
    undefine cont_q;
  end;

  -- commit of this slot
  if slot_cmt then
    advance_ci(slot_cmt_q);
  end;

  -- pre-cancel of the lookup now in C4
  c := pipe[4];
  if c.valid & c.lookup then
    if cont_left > 0 then
      if c.bank != cont_bank then
        cancel_next[c.bank] := true;
      end;
    elsif EARLY_CANCEL then
      n := commits_of(c.q, 2);
      if slot_cmt & slot_cmt_q = c.q then
        n := n + 1;
      end;
      if c.count != n then
        cancel_next[c.bank] := true;
      end;
    end;
  end;

  -- FETCH, C2
  if repair_valid then
    for s: 3..6 do
      if pipe[s].valid & pipe[s].q = repair_q then
        pipe[s].counted := false;
      end;
    end;
  end;

  clear_slot(r);
  if request != NQ then
    r.valid := true;
    r.q := request;
    r.lookup := queue[request].resident | !skip_lookup;
    r.counted := r.lookup;
    n := 0;
    for s: 3..6 do
      if pipe[s].valid & pipe[s].q = request & pipe[s].counted then
        n := n + 1;
      end;
    end;
    r.count := n;
    r.rel := queue[request].fetch_ci + n;
    r.bank := bank_of(request, r.rel);
    r.hit := false;
    undefine r.extra;
  end;

  if cmt_valid then
    queue[cmt_q].fetch_ci := queue[cmt_q].fetch_ci + 1;
  end;

  -- BANKS, CONTINUATION READS
  for i: bid do
    if bank[i].cancel & bank[i].cont_active then
      assert bank[i].cont_status != LEGIT "cancel hit an accepted continuation";
      bank[i].cont_active := false;
    end;
    stale_read[i] := false;
    if bank[i].cont_active then
      stale_read[i] := bank[i].cont_status = SQUASH_COUNT;
      assert bank[i].cont_status != OPEN "continuation read before its slot";
      assert bank[i].cont_status != SQUASH_CONT "continuation read of a request squashed by a continuation slot";
      bank[i].read_valid := bank[i].cont_status = LEGIT;
      bank[i].read_q := bank[i].cont_q;
      bank[i].read_at_ci := bank[i].cont_rel = 0;
      busy[i] := true;
      bank[i].cont_left := bank[i].cont_left - 1;
      if bank[i].cont_left = 0 then
        bank[i].cont_active := false;
      else
        bank[i].cont_rel := bank[i].cont_rel + 1;
      end;
    else
      bank[i].read_valid := false;
      busy[i] := false;
    end;
    if !bank[i].cont_active then
      undefine bank[i].cont_q;
      undefine bank[i].cont_rel;
      undefine bank[i].cont_left;
      undefine bank[i].cont_status;
    end;
  end;

  -- BANKS, C4 LOOKUP
  c := pipe[4];
  if c.valid & c.lookup then
    b := c.bank;
    c.hit := false;
    if c.rel = 0 & queue[c.q].pos = 0 then
      if !queue[c.q].known & (queue[c.q].resident | answer != 0) then
        e := 0;
        if answer > 1 then e := answer - 1; end;
        if e > 3 - queue[c.q].offset then e := 3 - queue[c.q].offset; end;
        queue[c.q].known := true;
        queue[c.q].head_extra := e;
      end;
      if queue[c.q].known & (queue[c.q].resident | answer != 0) then
        c.hit := true;
        c.extra := queue[c.q].head_extra;
      end;
    else
      off := offset_of(c.q, c.rel);
      if answer != 0 & off + answer - 1 <= 3 then
        c.hit := true;
        c.extra := answer - 1;
      end;
    end;
    if busy[b] then
      if LOST_HIT_CHECK then
        assert !(c.hit & c.rel = 0 & queue[c.q].pos = 0 & stale_read[b]) "head at CI lost to a continuation read of a wrong-count request";
      end;
      c.hit := false;
      undefine c.extra;
    elsif c.hit then
      bank[b].read_valid := true;
      bank[b].read_q := c.q;
      bank[b].read_at_ci := c.rel = 0;
      if c.extra > 0 then
        bank[b].cont_active := true;
        bank[b].cont_q := c.q;
        bank[b].cont_rel := c.rel + 1;
        bank[b].cont_left := c.extra;
        bank[b].cont_status := OPEN;
      end;
    end;
    if !c.hit then undefine c.extra; end;
    pipe[4] := c;
  end;
  for i: bid do
    if !bank[i].read_valid then
      undefine bank[i].read_q;
      undefine bank[i].read_at_ci;
    end;
    bank[i].cancel := cancel_next[i];
  end;

  -- REGISTERS
  if ROUND_ROBIN then
    turn := (turn + 1) % NQ;
  end;
  for i: 1..3 do
    hist[4 - i] := hist[3 - i];
  end;
  undefine hist[0];
  hist[0].valid := slot_cmt;
  cmt_valid := slot_cmt;
  undefine cmt_q;
  if slot_cmt then
    hist[0].q := slot_cmt_q;
    cmt_q := slot_cmt_q;
  end;
  repair_valid := slot_repair;
  undefine repair_q;
  if slot_repair then
    repair_q := slot_repair_q;
  end;

  pipe[6] := pipe[5];
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := r;
  if pipe[6].valid then
    undefine pipe[6].rel;
    undefine pipe[6].bank;
    undefine pipe[6].hit;
    undefine pipe[6].extra;
    undefine pipe[6].count;
    undefine pipe[6].lookup;
  end;
end;
end;

-- LINES ARRIVE
ruleset q: qid do
rule "queue becomes resident"
  !queue[q].resident
==>
begin
  queue[q].resident := true;
  queue[q].run := 0;
end;
end;

-- RESET
ruleset first_bank: bid do
startstate "reset"
begin
  for s: 3..6 do clear_slot(pipe[s]); end;
  for i: bid do
    undefine bank[i];
    bank[i].cont_active := false;
    bank[i].read_valid := false;
    bank[i].cancel := false;
  end;
  for q: qid do
    undefine queue[q];
    queue[q].offset := 0;
    queue[q].group_bank := 0;
    queue[q].pos := 0;
    queue[q].known := false;
    queue[q].fetch_ci := 0;
    queue[q].resident := START_RESIDENT;
    queue[q].run := 0;
  end;
  queue[NQ - 1].group_bank := first_bank;
  for i: 0..3 do
    undefine hist[i];
    hist[i].valid := false;
  end;
  cont_left := 0;
  undefine cont_bank;
  undefine cont_q;
  cmt_valid := false;
  undefine cmt_q;
  repair_valid := false;
  undefine repair_q;
  turn := 0;
end;
end;

-- PROPERTIES
invariant "merge continuation matches the descriptor"
  forall q: qid do
    (queue[q].pos > 0) = (cont_left > 0 & cont_q = q)
  end;

invariant "fetch CI lags by the commit in flight"
  forall q: qid do
    queue[q].fetch_ci = (cmt_valid & cmt_q = q ? -1 : 0)
  end;

invariant "bounded not-ready run"
  forall q: qid do
    queue[q].run <= K
  end;
