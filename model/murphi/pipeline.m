-- Context update pipeline, tracker, drain and releases, one rule per clk cycle

const
  NIDX: 2;
  SEQ_MOD: 8;
  WND: 3;
  ENTRIES: 2;
  NSLOT: 7;
  POSTED: 2;
  MAX_SEGS: 2;
  MAX_CMDS: 1;
  MAX_TIMER: 1;
  WAIT_LIMIT: 2;
  -- word at R4: 0 from the R6 register or the read data, 1 also from the
  -- posted writes, with read data replaced by bank writes, 2 as 0 but the
  -- forwarding register keeps the last word that passed R6
  BYPASS: 1;
  -- a release or age-out takes an entry only once its payload is written
  RELEASE_COMPLETE_ONLY: true;
  -- rules from the design review, each switchable to show its check failing
  ADVANCE_OVER_RUN: true;
  DELIVER_BEHIND_DRAIN: true;
  CLAIM_NEEDS_GOOD: true;
  ACCESS_WAITS_VERDICT: true;
  -- the slot at R4 is looked up again in every stopped cycle
  LOOKUP_WHEN_STOPPED: true;
  -- owed-entry releases, switchable in the same way
  OWED_AT_R4: true;             -- false: owed from the command's write
  RELEASE_SENDS: true;          -- false: a release job never starts
  RELEASE_OWED_ONLY: true;      -- false: it takes any entry of the index
  RELEASE_LEAVES_CLAIMED: true; -- false: it takes claimed entries too
  RELEASE_WAITS_OWED: true;     -- false: done once nothing can be sent
  AGE_SKIPS_OWED: true;
  AGE_SKIPS_PROTECTED: true;    -- false: it takes an unresolved claim's run

type
  idx_t: scalarset(NIDX);
  seq_t: 0..SEQ_MOD-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..NSLOT-1;
  beat_choice_t: 0..1;
  pos_t: 0..18;

  word_t: record
    fp: boolean;
    nxt: seq_t;
  end;

  kind_t: enum { SK_SEG, SK_ACC };
  acc_t: enum { ACC_TIMER, ACC_INSTALL, ACC_CLEAR };
  dec_t: enum { D_NONE, D_DELIVER, D_PARK, D_PUNT };
  commit_t: enum { CM_NONE, CM_WAIT, CM_DONE };
  estate_t: enum { E_FREE, E_ALLOC, E_VALID };
  fstate_t: enum { FL_IDLE, FL_CLEAR, FL_RELEASE, FL_INSTALL, FL_INST_RELEASE };

  slot_rec: record
    kind: kind_t;
    pos: pos_t;
    idx: idx_t;
    seq: seq_t;
    beats: 1..6;
    good: boolean;
    op: acc_t;
    keep: boolean;
    wdata: seq_t;
    data: word_t;
    lk_overlap: boolean;
    lk_hit: boolean;
    lk_end: seq_t;
    lk_free: boolean;
    dec: dec_t;
    entry: entry_t;
    old: word_t;
    new: word_t;
    commit: commit_t;
    resolved: boolean;
    overtaken: boolean;
    late: boolean;
  end;

  tracker_rec: record
    state: estate_t;
    conn: idx_t;
    seq: seq_t;
    claimed: boolean;
    written: boolean;
    owed: boolean;
    late: boolean;
  end;

  posted_rec: record
    idx: idx_t;
    word: word_t;
  end;

  fwd_rec: record
    valid: boolean;
    idx: idx_t;
    slot_old: word_t;
    slot_new: word_t;
    state: commit_t;
    good: boolean;
  end;

var
  slots: array [slot_t] of slot_rec;
  nslots: 0..NSLOT;

  mem: array [idx_t] of word_t;
  posted: array [0..POSTED-1] of posted_rec;
  nposted: 0..POSTED;
  fwd: fwd_rec;

  tracker: array [entry_t] of tracker_rec;

  drain_active: boolean;
  drain_conn: idx_t;
  drain_end: seq_t;
  release_active: boolean;

  acc_req: boolean;
  acc_op: acc_t;
  acc_idx: idx_t;
  acc_keep: boolean;
  acc_wdata: seq_t;
  acc_wait: 0..WAIT_LIMIT;
  flush: fstate_t;
  flush_idx: idx_t;
  readback: seq_t;

  segs: 0..MAX_SEGS;
  cmds: 0..MAX_CMDS;
  timers: 0..MAX_TIMER;

  -- reference: the context with every decided slot applied in slot order,
  -- and the end of the bytes delivered to the host
  ref: array [idx_t] of word_t;
  dlv_end: array [idx_t] of seq_t;

  -- the open command's access has passed R4, so a segment of its index
  -- predicted from now on is behind its write (late)
  marked: boolean;

function beats_of(b: beat_choice_t): 1..6;
begin
  if b = 0 then return 1; else return 6; end;
end;

function seq_add(a: seq_t; d: 0..SEQ_MOD): seq_t;
begin
  return (a + d) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function verdict_seen(s: slot_rec): boolean;
begin
  return s.pos >= s.beats + 3;
end;

function needs_res(s: slot_rec): boolean;
begin
  return s.dec = D_PARK | (s.dec = D_DELIVER & s.lk_hit);
end;

-- unclaimed entry that starts at seq, or ENTRIES
function first_at(conn: idx_t; seq: seq_t): 0..ENTRIES;
begin
  for e: entry_t do
    if tracker[e].state = E_VALID & tracker[e].conn = conn & tracker[e].seq = seq & !tracker[e].claimed then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- the same, owed or not as asked; owed and other entries never share a run
function entry_at(conn: idx_t; seq: seq_t; owed: boolean): 0..ENTRIES;
var e: 0..ENTRIES;
begin
  e := first_at(conn, seq);
  if e < ENTRIES then
    if tracker[e].owed != owed then
      return ENTRIES;
    end;
  end;
  return e;
end;

function entry_at_claimed(conn: idx_t; seq: seq_t): 0..ENTRIES;
begin
  for e: entry_t do
    if tracker[e].state = E_VALID & tracker[e].conn = conn & tracker[e].seq = seq & tracker[e].claimed then
      return e;
    end;
  end;
  return ENTRIES;
end;

function run_end(conn: idx_t; seq: seq_t; owed: boolean): seq_t;
var cur: seq_t;
begin
  cur := seq;
  for k: entry_t do
    if entry_at(conn, cur, owed) < ENTRIES then
      cur := seq_add(cur, 1);
    end;
  end;
  return cur;
end;

-- end of the run that a claim from seq takes, owed or not
function claim_end(conn: idx_t; seq: seq_t): seq_t;
var first: 0..ENTRIES;
begin
  first := first_at(conn, seq);
  if first = ENTRIES then
    return seq;
  end;
  return run_end(conn, seq, tracker[first].owed);
end;

-- the entries that slot n's claim takes: the run that starts behind it
function in_claim(n: slot_t; e: entry_t): boolean;
var first: 0..ENTRIES;
var cur: seq_t;
begin
  cur := seq_add(slots[n].seq, 1);
  first := first_at(slots[n].idx, cur);
  if first = ENTRIES then
    return false;
  end;
  return tracker[e].state = E_VALID & tracker[e].conn = slots[n].idx & !tracker[e].claimed
    & tracker[e].owed = tracker[first].owed
    & seq_diff(tracker[e].seq, cur) < seq_diff(claim_end(slots[n].idx, cur), cur);
end;

-- an unresolved gap filler will claim the entry
function protected(e: entry_t): boolean;
begin
  for n: slot_t do
    if n < nslots & slots[n].kind = SK_SEG & slots[n].dec = D_DELIVER & slots[n].lk_hit
       & !slots[n].resolved then
      if in_claim(n, e) then
        return true;
      end;
    end;
  end;
  return false;
end;

function drain_pending(conn: idx_t): boolean;
begin
  if drain_active & drain_conn = conn then
    return true;
  end;
  for e: entry_t do
    if tracker[e].state = E_VALID & tracker[e].conn = conn & tracker[e].claimed then
      return true;
    end;
  end;
  return false;
end;

function awaiting_verdict(conn: idx_t): boolean;
begin
  for i: slot_t do
    if i < nslots & slots[i].kind = SK_SEG & slots[i].idx = conn & !verdict_seen(slots[i]) then
      return true;
    end;
  end;
  return false;
end;

function slot_at(p: pos_t): boolean;
begin
  for i: slot_t do
    if i < nslots & slots[i].pos = p then
      return true;
    end;
  end;
  return false;
end;

function r0_free(): boolean;
begin
  for i: slot_t do
    if i < nslots & slots[i].kind = SK_SEG & slots[i].pos < slots[i].beats then
      return false;
    end;
  end;
  return true;
end;

function grantable(): boolean;
begin
  return acc_req & !slot_at(0) & !slot_at(1) & (!ACCESS_WAITS_VERDICT | !awaiting_verdict(acc_idx));
end;

function quiet(): boolean;
begin
  return nslots = 0 & !drain_active & !release_active & !acc_req & flush = FL_IDLE;
end;

-- posted writes, merged by index
procedure post(i: idx_t; w: word_t);
var done: boolean;
begin
  done := false;
  for k: 0..POSTED-1 do
    if k < nposted & posted[k].idx = i then
      posted[k].word := w;
      done := true;
    end;
  end;
  if !done then
    assert nposted < POSTED "posted write buffer overflow";
    posted[nposted].idx := i;
    posted[nposted].word := w;
    nposted := nposted + 1;
  end;
end;

-- a slot's write, with the reference and the overtaken marks
procedure commit_slot(n: slot_t);
var i: idx_t;
begin
  i := slots[n].idx;
  assert !slots[n].overtaken "late commit overwrites a later write";
  for k: slot_t do
    if k < n & slots[k].idx = i & slots[k].commit = CM_WAIT then
      slots[k].overtaken := true;
    end;
  end;
  post(i, slots[n].new);
  ref[i] := slots[n].new;
  slots[n].commit := CM_DONE;
end;

procedure resolve(n: slot_t);
var e: 0..ENTRIES;
var cur: seq_t;
var owed: boolean;
begin
  if slots[n].dec = D_PARK then
    if slots[n].good then
      tracker[slots[n].entry].state := E_VALID;
    else
      undefine tracker[slots[n].entry];
      tracker[slots[n].entry].state := E_FREE;
    end;
  elsif slots[n].good | !CLAIM_NEEDS_GOOD then
    -- claim the run behind the gap filler
    cur := seq_add(slots[n].seq, 1);
    e := first_at(slots[n].idx, cur);
    owed := false;
    if e < ENTRIES then
      owed := tracker[e].owed;
    end;
    for k: entry_t do
      e := entry_at(slots[n].idx, cur, owed);
      if e < ENTRIES then
        assert !(tracker[e].owed & slots[n].late) "claim of an owed entry by a segment predicted after the write";
        tracker[e].claimed := true;
        cur := seq_add(cur, 1);
      end;
    end;
    assert !ADVANCE_OVER_RUN | cur = slots[n].new.nxt "claimed run differs from the committed rcv_nxt";
  end;
  slots[n].resolved := true;
end;

-- resolutions show in the cycle in which outcome and verdict are both known
procedure resolutions();
begin
  for n: slot_t do
    if n < nslots & slots[n].kind = SK_SEG & slots[n].pos >= 5 & verdict_seen(slots[n]) then
      if needs_res(slots[n]) & !slots[n].resolved then
        resolve(n);
      end;
    end;
  end;
end;

-- commits that waited past R6 for their verdict
procedure late_commits();
begin
  for n: slot_t do
    if n < nslots & slots[n].kind = SK_SEG & slots[n].pos >= 6 & verdict_seen(slots[n]) then
      if slots[n].commit = CM_WAIT then
        if slots[n].good then
          commit_slot(n);
        else
          slots[n].commit := CM_NONE;
        end;
        if fwd.valid & fwd.state = CM_WAIT & fwd.idx = slots[n].idx then
          fwd.state := CM_DONE;
          fwd.good := slots[n].good;
        end;
      end;
    end;
  end;
end;

-- one posted write into the macro when the bank has no read
procedure bank_write();
begin
  if nposted > 0 then
    mem[posted[0].idx] := posted[0].word;
    if BYPASS = 1 then
      for n: slot_t do
        if n < nslots & slots[n].pos >= 3 & slots[n].pos <= 4 & slots[n].idx = posted[0].idx then
          slots[n].data := posted[0].word;
        end;
      end;
    end;
    for k: 0..POSTED-1 do
      if k < POSTED-1 then
        posted[k] := posted[k+1];
      end;
    end;
    undefine posted[POSTED-1];
    nposted := nposted - 1;
  end;
end;

function fwd_hit(i: idx_t): boolean;
begin
  return fwd.valid & fwd.idx = i & fwd.state != CM_WAIT;
end;

function fwd_word(): word_t;
begin
  if fwd.state = CM_DONE & fwd.good then
    return fwd.slot_new;
  else
    return fwd.slot_old;
  end;
end;

function posted_hit(i: idx_t): boolean;
begin
  for k: 0..POSTED-1 do
    if k < nposted & posted[k].idx = i then
      return true;
    end;
  end;
  return false;
end;

function posted_word(i: idx_t): word_t;
begin
  for k: 0..POSTED-1 do
    if k < nposted & posted[k].idx = i then
      return posted[k].word;
    end;
  end;
  return mem[i];
end;

function store_matches_ref(i: idx_t): boolean;
var w: word_t;
begin
  w := posted_word(i);
  return w.fp = ref[i].fp & w.nxt = ref[i].nxt;
end;

-- entries owed to the open flush or install
procedure mark_owed(i: idx_t);
begin
  for e: entry_t do
    if tracker[e].state != E_FREE & tracker[e].conn = i then
      tracker[e].owed := true;
    end;
  end;
end;

-- an entry that the release sends next
function releasable(e: entry_t): boolean;
begin
  return tracker[e].state = E_VALID & tracker[e].conn = flush_idx
    & (tracker[e].owed | !RELEASE_OWED_ONLY)
    & (!tracker[e].claimed | !RELEASE_LEAVES_CLAIMED)
    & (tracker[e].written | !RELEASE_COMPLETE_ONLY)
    & !protected(e);
end;

function release_any(): boolean;
begin
  for e: entry_t do
    if releasable(e) then
      return true;
    end;
  end;
  return false;
end;

function owed_left(): boolean;
begin
  for e: entry_t do
    if tracker[e].state != E_FREE & tracker[e].owed then
      return true;
    end;
  end;
  return false;
end;

function release_complete(): boolean;
begin
  if RELEASE_WAITS_OWED then
    return !owed_left();
  else
    return !release_any();
  end;
end;

procedure finish_release();
begin
  marked := false;
  for e: entry_t do
    if tracker[e].state != E_FREE then
      tracker[e].late := false;
    end;
  end;
  for n: slot_t do
    if n < nslots & slots[n].kind = SK_SEG then
      slots[n].late := false;
    end;
  end;
  if flush = FL_RELEASE then
    flush := FL_INSTALL;
    acc_req := true;
    acc_op := ACC_INSTALL;
    acc_idx := flush_idx;
    acc_keep := false;
    acc_wdata := readback;
    acc_wait := 0;
  else
    flush := FL_IDLE;
    undefine flush_idx;
    undefine readback;
  end;
end;

-- releases: one parked segment to the punt stream a cycle
procedure release_one();
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & releasable(e) then
      assert !tracker[e].claimed "release of an entry claimed by a drain";
      assert tracker[e].written "release reads a slot before its payload is written";
      assert !tracker[e].late "release of an entry parked after the write";
      undefine tracker[e];
      tracker[e].state := E_FREE;
      found := true;
    end;
  end;
  if !found then
    release_active := false;
    if release_complete() then
      finish_release();
    end;
  end;
end;

procedure drain_one();
var e: 0..ENTRIES;
begin
  if dlv_end[drain_conn] = drain_end then
    drain_active := false;
    undefine drain_conn;
    undefine drain_end;
  else
    e := entry_at_claimed(drain_conn, dlv_end[drain_conn]);
    assert e < ENTRIES "drain out of sequence order";
    assert tracker[e].written "drain reads a slot before its payload is written";
    dlv_end[drain_conn] := seq_add(dlv_end[drain_conn], 1);
    undefine tracker[e];
    tracker[e].state := E_FREE;
  end;
end;

procedure lookup(n: slot_t);
var free: boolean;
begin
  for k: slot_t do
    if k < n & slots[k].idx = slots[n].idx & slots[k].kind = SK_SEG then
      assert !(needs_res(slots[k]) & !slots[k].resolved) "lookup before an earlier resolution";
    end;
  end;
  slots[n].lk_overlap := false;
  free := false;
  for e: entry_t do
    if tracker[e].state = E_VALID & tracker[e].conn = slots[n].idx & tracker[e].seq = slots[n].seq then
      slots[n].lk_overlap := true;
    end;
    if tracker[e].state = E_FREE then
      free := true;
    end;
  end;
  slots[n].lk_free := free;
  -- owed entries are left out of the run hit
  slots[n].lk_hit := entry_at(slots[n].idx, seq_add(slots[n].seq, 1), false) < ENTRIES;
  if slots[n].lk_hit then
    slots[n].lk_end := run_end(slots[n].idx, seq_add(slots[n].seq, 1), false);
  else
    undefine slots[n].lk_end;
  end;
end;

-- the pipeline is stopped: the slot at R4 is looked up again
procedure relookup();
begin
  for i: slot_t do
    if i < nslots & slots[i].kind = SK_SEG & slots[i].pos = 4 then
      lookup(i);
    end;
  end;
end;

procedure stalled_cycle();
begin
  resolutions();
  bank_write();
  late_commits();
  if drain_active then
    drain_one();
  elsif release_active then
    release_one();
  end;
  if LOOKUP_WHEN_STOPPED then
    relookup();
  end;
end;

function release_open(): boolean;
begin
  return (flush = FL_RELEASE | flush = FL_INST_RELEASE) & !release_active & !drain_active;
end;

-- an open release with nothing owed completes without stopping the pipeline
procedure start_release();
begin
  if release_open() then
    if release_complete() then
      finish_release();
    end;
  end;
end;

-- R4 compare and outcome
procedure predict(n: slot_t);
var w: word_t;
var s: slot_rec;
begin
  s := slots[n];

  -- every earlier writer of this index must be decided
  for k: slot_t do
    if k < n & slots[k].idx = s.idx then
      -- without the access wait an access may read early; the overtaken
      -- mark then shows what that costs
      assert slots[k].commit != CM_WAIT | (!ACCESS_WAITS_VERDICT & s.kind = SK_ACC)
        "context read before an earlier commit is decided";
    end;
  end;
  if s.kind = SK_SEG & s.lk_hit then
    assert claim_end(s.idx, seq_add(s.seq, 1)) = s.lk_end "run hit on a run that has changed since its lookup";
  end;

  if BYPASS = 1 then
    if fwd_hit(s.idx) then
      w := fwd_word();
    elsif posted_hit(s.idx) then
      w := posted_word(s.idx);
    else
      w := s.data;
    end;
  else
    if fwd_hit(s.idx) then
      w := fwd_word();
    else
      w := s.data;
    end;
  end;
  assert w = ref[s.idx] "stale context at the compare";

  s.old := w;
  s.new := w;
  s.commit := CM_NONE;
  s.resolved := false;
  s.overtaken := false;
  s.late := false;
  if marked & s.kind = SK_SEG then
    s.late := s.idx = flush_idx;
  end;
  if s.kind = SK_ACC then
    if s.op = ACC_INSTALL then
      s.new.fp := true;
      if !s.keep then
        s.new.nxt := s.wdata;
      end;
    elsif s.op = ACC_CLEAR then
      s.new.fp := false;
    end;
    if s.op != ACC_TIMER then
      -- from here on, segments of the index are behind the write
      marked := true;
      if OWED_AT_R4 then
        mark_owed(s.idx);
      end;
    end;
    s.commit := CM_WAIT;
    s.dec := D_NONE;
  elsif !w.fp then
    s.dec := D_PUNT;
  elsif seq_diff(s.seq, w.nxt) >= WND then
    s.dec := D_PUNT;
  elsif s.lk_overlap then
    s.dec := D_PUNT;
  elsif s.seq = w.nxt & (DELIVER_BEHIND_DRAIN | !drain_pending(s.idx)) then
    s.dec := D_DELIVER;
    if s.lk_hit & ADVANCE_OVER_RUN then
      s.new.nxt := s.lk_end;
    else
      s.new.nxt := seq_add(s.seq, 1);
    end;
    s.commit := CM_WAIT;
  elsif s.lk_free then
    s.dec := D_PARK;
    for e: entry_t do
      if tracker[e].state = E_FREE & s.dec = D_PARK & isundefined(s.entry) then
        s.entry := e;
      end;
    end;
    tracker[s.entry].state := E_ALLOC;
    tracker[s.entry].conn := s.idx;
    tracker[s.entry].seq := s.seq;
    tracker[s.entry].claimed := false;
    tracker[s.entry].written := false;
    tracker[s.entry].owed := false;
    tracker[s.entry].late := s.late;
  else
    s.dec := D_PUNT;
  end;
  if !(s.dec = D_DELIVER) then
    undefine s.lk_end;
    s.lk_hit := false;
  end;
  undefine s.data;
  undefine s.lk_overlap;
  undefine s.lk_free;
  slots[n] := s;
end;

-- R5 to R6: forwarding register and the write
procedure update(n: slot_t);
begin
  fwd.valid := true;
  fwd.idx := slots[n].idx;
  fwd.slot_old := slots[n].old;
  fwd.slot_new := slots[n].new;
  fwd.good := true;
  fwd.state := CM_DONE;
  if slots[n].commit = CM_WAIT then
    if slots[n].kind = SK_ACC then
      commit_slot(n);
      if !OWED_AT_R4 & slots[n].op != ACC_TIMER then
        mark_owed(slots[n].idx);
      end;
      if slots[n].op = ACC_CLEAR then
        readback := slots[n].new.nxt;
        flush := FL_RELEASE;
      elsif slots[n].op = ACC_INSTALL then
        flush := FL_INST_RELEASE;
      end;
    elsif verdict_seen(slots[n]) then
      fwd.good := slots[n].good;
      if slots[n].good then
        commit_slot(n);
      else
        slots[n].commit := CM_NONE;
      end;
    else
      fwd.state := CM_WAIT;
    end;
  end;
end;

-- R10 to R11: the east side
procedure leave(n: slot_t);
var s: slot_rec;
begin
  s := slots[n];
  if s.dec = D_DELIVER then
    if s.good then
      assert s.seq = dlv_end[s.idx] "delivered out of order or twice";
      dlv_end[s.idx] := seq_add(dlv_end[s.idx], 1);
    end;
    -- the drain sends exactly the run that this segment claimed
    if s.lk_hit & (s.good | !CLAIM_NEEDS_GOOD) then
      drain_active := true;
      drain_conn := s.idx;
      drain_end := s.lk_end;
    end;
  elsif s.dec = D_PARK then
    if s.good then
      tracker[s.entry].written := true;
    end;
  end;
end;

procedure add_desc(nidx: idx_t; nseq: seq_t; nbeats: 1..6; ngood: boolean);
begin
  assert nslots < NSLOT "slot table overflow";
  undefine slots[nslots];
  slots[nslots].kind := SK_SEG;
  slots[nslots].pos := 0;
  slots[nslots].idx := nidx;
  slots[nslots].seq := nseq;
  slots[nslots].beats := nbeats;
  slots[nslots].good := ngood;
  slots[nslots].dec := D_NONE;
  slots[nslots].commit := CM_NONE;
  slots[nslots].late := false;
  nslots := nslots + 1;
  segs := segs + 1;
end;

-- fields a slot no longer reads
procedure compact(n: slot_t);
begin
  if slots[n].pos >= 6 then
    undefine slots[n].old;
    if !(slots[n].dec = D_DELIVER & slots[n].lk_hit) then
      undefine slots[n].lk_end;
    end;
    if slots[n].commit != CM_WAIT then
      undefine slots[n].new;
      slots[n].overtaken := false;
    end;
    if !(needs_res(slots[n]) & !slots[n].resolved) then
      slots[n].late := false;
    end;
    if slots[n].dec = D_PUNT then
      undefine slots[n].seq;
      undefine slots[n].good;
      undefine slots[n].entry;
      slots[n].resolved := false;
    elsif slots[n].dec = D_PARK then
      undefine slots[n].seq;
    elsif slots[n].commit = CM_NONE & verdict_seen(slots[n]) & !slots[n].good then
      undefine slots[n].seq;
    end;
  end;
end;

procedure adv_cycle(newdesc: boolean);
var bank_busy: boolean;
var grant: boolean;
var n: 0..NSLOT;
var w: word_t;
begin
  grant := !newdesc & grantable();
  bank_busy := false;

  -- work on the state as it stands in this cycle
  resolutions();
  for i: slot_t do
    if i < nslots then
      if slots[i].pos = 2 then
        if fwd_hit(slots[i].idx) then
          slots[i].data := fwd_word();
        elsif posted_hit(slots[i].idx) then
          slots[i].data := posted_word(slots[i].idx);
        else
          slots[i].data := mem[slots[i].idx];
          bank_busy := true;
        end;
      elsif slots[i].pos = 3 & slots[i].kind = SK_SEG then
        lookup(i);
      elsif slots[i].pos = 4 then
        predict(i);
      end;
    end;
  end;
  if !bank_busy then
    bank_write();
  end;

  -- registered at the edge
  late_commits();
  if BYPASS != 2 & !slot_at(5) then
    undefine fwd;
    fwd.valid := false;
  end;
  for i: slot_t do
    if i < nslots then
      if slots[i].pos = 5 then
        update(i);
      end;
      if slots[i].kind = SK_SEG & slots[i].pos = slots[i].beats + 10 then
        leave(i);
      end;
    end;
  end;

  -- advance, and retire slots that are done
  n := 0;
  for i: slot_t do
    if i < nslots then
      slots[i].pos := slots[i].pos + 1;
      if (slots[i].kind = SK_ACC & slots[i].pos >= 6)
         | (slots[i].kind = SK_SEG & slots[i].pos >= slots[i].beats + 11) then
        assert slots[i].commit != CM_WAIT "slot left with its commit undecided";
      else
        slots[n] := slots[i];
        n := n + 1;
      end;
    end;
  end;
  for i: slot_t do
    if i >= n then
      undefine slots[i];
    end;
  end;
  nslots := n;

  if acc_req then
    if grant then
      assert nslots < NSLOT "slot table overflow";
      undefine slots[nslots];
      slots[nslots].kind := SK_ACC;
      slots[nslots].pos := 1;
      slots[nslots].idx := acc_idx;
      slots[nslots].op := acc_op;
      slots[nslots].late := false;
      if acc_op = ACC_INSTALL then
        slots[nslots].keep := acc_keep;
        if !acc_keep then
          slots[nslots].wdata := acc_wdata;
        end;
      end;
      nslots := nslots + 1;
      acc_req := false;
      undefine acc_op;
      undefine acc_idx;
      undefine acc_keep;
      undefine acc_wdata;
      acc_wait := 0;
    elsif acc_wait < WAIT_LIMIT then
      acc_wait := acc_wait + 1;
    end;
  end;

  for i: slot_t do
    if i < nslots then
      compact(i);
    end;
  end;

  start_release();
end;

procedure clear_all();
begin
  undefine slots;
  nslots := 0;
  for i: idx_t do
    mem[i].fp := true;
    mem[i].nxt := 0;
    ref[i] := mem[i];
    dlv_end[i] := 0;
  end;
  undefine posted;
  nposted := 0;
  undefine fwd;
  fwd.valid := false;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].state := E_FREE;
  end;
  drain_active := false;
  undefine drain_conn;
  undefine drain_end;
  release_active := false;
  acc_req := false;
  undefine acc_op;
  undefine acc_idx;
  undefine acc_keep;
  undefine acc_wdata;
  acc_wait := 0;
  flush := FL_IDLE;
  undefine flush_idx;
  undefine readback;
  marked := false;
  segs := 0;
  cmds := 0;
  timers := 0;
end;

startstate "two connections installed"
begin
  clear_all();
end;

-- clk cycles
ruleset i: idx_t; d: 0..WND-1; b: beat_choice_t; g: boolean do
  rule "cycle, descriptor accepted"
    !drain_active & !release_active & segs < MAX_SEGS & r0_free()
      & !(acc_req & acc_wait >= WAIT_LIMIT)
  ==>
  begin
    adv_cycle(true);
    add_desc(i, seq_add(ref[i].nxt, d), beats_of(b), g);
  end;
end;

rule "cycle, no descriptor"
  !drain_active & !release_active & !quiet()
==>
begin
  adv_cycle(false);
end;

rule "cycle, stalled"
  drain_active | release_active
==>
begin
  stalled_cycle();
end;

-- Age-out skips claimed and owed entries, entries not yet written, and the
-- run that an unresolved gap filler will claim, but not later segments of
-- the connection, since the slot at R4 is looked up again. A release job
-- that could start goes first.
ruleset e: entry_t do
  rule "cycle, entry aged out"
    !drain_active & !release_active & !(release_open() & !release_complete() & release_any())
      & tracker[e].state = E_VALID & !tracker[e].claimed
      & (!tracker[e].owed | !AGE_SKIPS_OWED) & (!protected(e) | !AGE_SKIPS_PROTECTED)
      & (tracker[e].written | !RELEASE_COMPLETE_ONLY)
  ==>
  begin
    assert tracker[e].written "age-out reads a slot before its payload is written";
    assert !tracker[e].owed "aged entry owed to a flush or install";
    undefine tracker[e];
    tracker[e].state := E_FREE;
    stalled_cycle();
  end;
end;

-- A release job starts in a cycle of free choice once it has an entry to
-- send, since the design starts it only where m_punt is between segments.
-- Claimed owed entries leave in their drains, and the rest waits for its
-- payload.
rule "release job starts"
  RELEASE_SENDS & release_open() & !release_complete() & release_any()
==>
begin
  release_active := true;
end;

-- firmware and the ACK timer
ruleset i: idx_t do
  rule "flush requested"
    flush = FL_IDLE & !acc_req & cmds < MAX_CMDS
  ==>
  begin
    cmds := cmds + 1;
    flush := FL_CLEAR;
    flush_idx := i;
    acc_req := true;
    acc_op := ACC_CLEAR;
    acc_idx := i;
    acc_wait := 0;
  end;

  -- an INSTALL of a connection in use, at the rcv_nxt it finds at R4
  rule "install requested"
    flush = FL_IDLE & !acc_req & cmds < MAX_CMDS
  ==>
  begin
    cmds := cmds + 1;
    flush := FL_INSTALL;
    flush_idx := i;
    acc_req := true;
    acc_op := ACC_INSTALL;
    acc_idx := i;
    acc_keep := true;
    acc_wait := 0;
  end;

  rule "timer access requested"
    !acc_req & timers < MAX_TIMER & flush = FL_IDLE
  ==>
  begin
    timers := timers + 1;
    acc_req := true;
    acc_op := ACC_TIMER;
    acc_idx := i;
    acc_wait := 0;
  end;
end;

-- with every budget spent, the block starts over, so that a state that can
-- only repeat itself shows as a deadlock
rule "at rest, start over"
  quiet() & segs = MAX_SEGS & cmds = MAX_CMDS & timers = MAX_TIMER
==>
begin
  clear_all();
end;

-- checks at rest; an owed entry left over is named first, since it can
-- also be a stranded one
invariant "no owed entry left at rest"
  quiet() -> forall e: entry_t do
    !(tracker[e].state != E_FREE & tracker[e].owed)
  end;

invariant "rcv_nxt equals the end of delivered bytes"
  quiet() -> forall i: idx_t do
    store_matches_ref(i) & (ref[i].fp -> ref[i].nxt = dlv_end[i])
  end;

invariant "no parked entry stranded at rcv_nxt"
  quiet() -> forall e: entry_t do
    !(tracker[e].state = E_VALID & ref[tracker[e].conn].fp
      & tracker[e].seq = ref[tracker[e].conn].nxt)
  end;

invariant "no claimed entry left at rest"
  quiet() -> forall e: entry_t do
    !(tracker[e].state != E_FREE & tracker[e].claimed)
  end;

liveness "pipeline comes to rest"
  quiet();
