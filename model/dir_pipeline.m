-- ============================================================================
-- dir_pipeline.m  Directory pipeline of the slices, cycle by cycle
-- ============================================================================

-- One rule is one core_clk cycle. Corner k of a triangle lies in bank k,
-- and block numbers are local to their bank. With one set per bank the
-- blocks and ways are scalarsets, so that symmetry reduction applies.

#ifndef BANK_COUNT
#define BANK_COUNT 1
#endif
#ifndef SET_COUNT
#define SET_COUNT 2
#endif
#ifndef TABLE_SIZE
#define TABLE_SIZE 1
#endif
#ifndef WINDOW_SIZE
#define WINDOW_SIZE 3
#endif
#ifndef SCRUB_GAP_CYCLES
#define SCRUB_GAP_CYCLES 2
#endif
#ifdef SCRUB
#ifndef BEHIND_LIMIT
#define BEHIND_LIMIT 5
#endif
#else
#define BEHIND_LIMIT 0
#endif

const
  BANKS:     BANK_COUNT;
  SETS:      SET_COUNT;
  WAYS:      2;
  WINDOW:    WINDOW_SIZE;
  EIU:       TABLE_SIZE;
  FETCHES:   2;
  SCRUB_GAP: SCRUB_GAP_CYCLES;
  BEHIND:    BEHIND_LIMIT;

type
  Bank:   0..BANKS-1;
  Set:    0..SETS-1;
  Way:    scalarset(WAYS);
  Slot:   0..WINDOW-1;
  Count:  0..WINDOW;
#if SET_COUNT == 1
  Block:  scalarset(3);
#else
  Block:  0..3;
#endif
  Pos:    -BEHIND..WINDOW-1;
  Entry:  0..EIU-1;
  Fetch:  0..FETCHES-1;
  Beat:   0..FETCHES+BANKS;
  Seq:    0..3;

  -- RF 0 holds valid and tag, RF 1 live and the last-seen position
  WayFields: record
    valid: boolean;
    tag:   Block;
    live:  boolean;
    seen:  Pos;
  end;

  Word: array[Way] of WayFields;

  Update: record
    valid: boolean;
    set:   Set;
    mask:  array[Way] of boolean;
    word:  Word;
  end;

  Triangle: record
    blk: array[Bank] of Block;
    way: array[Bank] of Way;
    seq: Seq;
  end;

  FetchEntry: record
    busy: boolean;
    bank: Bank;
    set:  Set;
    way:  Way;
    blk:  Block;
  end;

  EiuEntry: record
    used: boolean;
    bank: Bank;
    blk:  Block;
    seen: Pos;
  end;

  BlockPerBank: array[Bank] of Block;
  WayPerBank:   array[Bank] of Way;

  HeadState: enum { H_IDLE, H_HIT, H_WAIT, H_BUFFER };
  HeadCorner: record
    st:  HeadState;
    way: Way;
  end;

var
  rf:          array[Bank] of array[Set] of Word;
  write_port:  array[Bank] of Update;
  bypass:      array[Bank] of Update;
  pending:     array[Bank] of array[Set] of array[Way] of boolean;
  locked:      array[Bank] of array[Set] of array[Way] of boolean;
  window:      array[Slot] of Triangle;
  count:       Count;
  fetch:       array[Fetch] of FetchEntry;
  eiu:         array[Entry] of EiuEntry;
  eiu_late:    array[Bank] of EiuEntry;
  head:        array[Bank] of HeadCorner;
  first_use:   array[Bank] of boolean;
  scrub_set:   array[Bank] of Set;
  scrub_wait:  array[Bank] of 0..SCRUB_GAP-1;
  next_in:     Seq;
  next_out:    Seq;

-- The data SRAM is not held. A way that is not pending holds the data of
-- its tag, because a fill writes the block of its fetch entry and the
-- invariants below keep that block in the way's tag until the fill. The
-- head reads only ways that are not pending, before any write at the same
-- edge, so the tag in the merged view stands for the data it reads.

-- ----------------------------------------------------------------------------
-- Block placement
-- ----------------------------------------------------------------------------

function set_of(b: Block): Set;
begin
#if SET_COUNT == 1
  return 0;
#else
  if b < 3 then
    return 0;
  else
    return 1;
  endif;
#endif
end;

-- ----------------------------------------------------------------------------
-- Lookup view: RF word read at this edge, then the older and the newer
-- update. The write of the older one happens at this same edge, so the RF
-- returns the word without it.
-- ----------------------------------------------------------------------------

function merge(w: Word; u: Update; s: Set): Word;
var
  result: Word;
begin
  result := w;
  if u.valid & u.set = s then
    for x: Way do
      if u.mask[x] then
        result[x] := u.word[x];
      endif;
    end;
  endif;
  return result;
end;

function view(k: Bank; s: Set): Word;
var
  w: Word;
begin
  w := rf[k][s];
#ifndef ONE_BYPASS
  w := merge(w, write_port[k], s);
#endif
  w := merge(w, bypass[k], s);
  return w;
end;

function current(k: Bank; s: Set): Word;
begin
  return merge(merge(rf[k][s], write_port[k], s), bypass[k], s);
end;

function fetch_target_held(f: Fetch): boolean;
var
  w: Word;
begin
  w := current(fetch[f].bank, fetch[f].set);
  return pending[fetch[f].bank][fetch[f].set][fetch[f].way]
         & w[fetch[f].way].valid & w[fetch[f].way].tag = fetch[f].blk;
end;

function single_copies(k: Bank; s: Set): boolean;
var
  w: Word;
begin
  w := current(k, s);
  return forall x: Way do forall y: Way do
    (x != y & w[x].valid & w[y].valid) -> w[x].tag != w[y].tag
  end end;
end;

function no_alias(k: Bank; s: Set): boolean;
var
  w: Word;
begin
  w := current(k, s);
  return forall x: Way do
    (w[x].valid & w[x].live) -> w[x].seen > -BEHIND
  end;
end;

function in_use(f: WayFields): boolean;
begin
  return f.valid & f.live & f.seen >= 0;
end;

function in_eiu(k: Bank; b: Block): boolean;
begin
  return exists e: Entry do eiu[e].used & eiu[e].bank = k & eiu[e].blk = b end;
end;

function eiu_free_count(): 0..EIU;
var
  n: 0..EIU;
begin
  n := 0;
  for e: Entry do
    if !eiu[e].used then
      n := n + 1;
    endif;
  end;
  for k: Bank do
    if eiu_late[k].used & n > 0 then
      n := n - 1;
    endif;
  end;
  return n;
end;

function head_references(k: Bank; s: Set; x: Way): boolean;
begin
#ifdef NO_HEAD_GUARD
  return false;
#else
  return count > 0 & set_of(window[0].blk[k]) = s & window[0].way[k] = x;
#endif
end;

function eligible(k: Bank; s: Set; w: Word; x: Way): boolean;
begin
  if !w[x].valid then
    return true;
  endif;
  if pending[k][s][x] | locked[k][s][x] | head_references(k, s, x) then
    return false;
  endif;
#ifdef FREE_ONE
  if in_use(w[x]) & eiu_free_count() < 1 then
#else
  if in_use(w[x]) & eiu_free_count() < BANKS then
#endif
    return false;
  endif;
  return true;
end;

-- An invalid way first, then a way not in use. Among the rest the choice is
-- free, which stands for every content of the next-use RF.
function victim(k: Bank; s: Set; w: Word; x: Way): boolean;
begin
  if !eligible(k, s, w, x) then
    return false;
  endif;
  if !w[x].valid then
    return true;
  endif;
  if exists y: Way do !w[y].valid end then
    return false;
  endif;
  if in_use(w[x]) & exists y: Way do eligible(k, s, w, y) & !in_use(w[y]) end then
    return false;
  endif;
  return true;
end;

function hit_way(w: Word; b: Block): boolean;
begin
  return exists x: Way do w[x].valid & w[x].tag = b end;
end;

function useful_beat(beat: Beat): boolean;
begin
  if beat < FETCHES then
    return fetch[beat].busy;
  elsif beat < FETCHES + BANKS then
    return count > 0 & head[beat - FETCHES].st = H_WAIT;
  else
    return true;
  endif;
end;

procedure no_update(var u: Update);
begin
  u.valid := false;
  undefine u.set;
  undefine u.mask;
  undefine u.word;
end;

procedure set_update(var u: Update; s: Set; w: Word; x: Way);
begin
  u.valid := true;
  u.set := s;
  for y: Way do
    u.mask[y] := (y = x);
    if y = x then
      u.word[y] := w[y];
    else
      undefine u.word[y];
    endif;
  end;
end;

procedure write_rf(k: Bank);
var
  u: Update;
begin
  u := write_port[k];
  if u.valid then
    for x: Way do
      if u.mask[x] then
        rf[k][u.set][x] := u.word[x];
      endif;
    end;
  endif;
end;

-- Positions are kept relative to the head. Without SCRUB a way dies as the
-- head passes, which is what the scrub gives while no position aliases.
-- With SCRUB a position stops at -BEHIND, and the alias check runs on the
-- merged view, because an RF word may be stale behind an update on its way.
procedure age(var f: WayFields);
begin
  if f.valid & f.live then
#ifdef SCRUB
    if f.seen > -BEHIND then
      f.seen := f.seen - 1;
    endif;
#else
    if f.seen = 0 then
      f.live := false;
      undefine f.seen;
    else
      f.seen := f.seen - 1;
    endif;
#endif
  endif;
end;

procedure age_update(var u: Update);
begin
  if u.valid then
    for x: Way do
      if u.mask[x] then
        age(u.word[x]);
      endif;
    end;
  endif;
end;

procedure insert_eiu(k: Bank; b: Block; seen: Pos);
begin
  for e: Entry do
    if !eiu[e].used then
      eiu[e].used := true;
      eiu[e].bank := k;
      eiu[e].blk := b;
      eiu[e].seen := seen;
      return;
    endif;
  end;
  error "evicted-in-use table overflow";
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after directory init"
begin
  for k: Bank do
    for s: Set do
      for x: Way do
        rf[k][s][x].valid := false;
        undefine rf[k][s][x].tag;
        rf[k][s][x].live := false;
        undefine rf[k][s][x].seen;
        pending[k][s][x] := false;
        locked[k][s][x] := false;
      end;
    end;
    no_update(write_port[k]);
    no_update(bypass[k]);
    head[k].st := H_IDLE;
    undefine head[k].way;
    first_use[k] := false;
    scrub_set[k] := 0;
    scrub_wait[k] := 0;
  end;
  undefine window;
  count := 0;
  for f: Fetch do
    fetch[f].busy := false;
    undefine fetch[f].bank;
    undefine fetch[f].set;
    undefine fetch[f].way;
    undefine fetch[f].blk;
  end;
  for e: Entry do
    eiu[e].used := false;
    undefine eiu[e].bank;
    undefine eiu[e].blk;
    undefine eiu[e].seen;
  end;
  for k: Bank do
    eiu_late[k].used := false;
    undefine eiu_late[k].bank;
    undefine eiu_late[k].blk;
    undefine eiu_late[k].seen;
  end;
  next_in := 0;
  next_out := 0;
end;

#if BANK_COUNT == 2
function offer_of(b0: Block; b1: Block): BlockPerBank;
var
  o: BlockPerBank;
begin
  o[0] := b0;
  o[1] := b1;
  return o;
end;

function way_of(x0: Way; x1: Way): WayPerBank;
var
  c: WayPerBank;
begin
  c[0] := x0;
  c[1] := x1;
  return c;
end;
#else
function offer_of(b0: Block): BlockPerBank;
var
  o: BlockPerBank;
begin
  o[0] := b0;
  return o;
end;

function way_of(x0: Way): WayPerBank;
var
  c: WayPerBank;
begin
  c[0] := x0;
  return c;
end;
#endif

-- The tail takes a triangle only when every lookup can complete. An offer
-- that would stall leaves the cycle as if nothing had been offered, so the
-- rule that offers it is not enabled.
function tail_accepts(offer: BlockPerBank; chosen: WayPerBank): boolean;
var
  w:      Word;
  s:      Set;
  misses: 0..BANKS;
  free:   0..FETCHES;
  fresh:  boolean;
begin
  if count >= WINDOW then
    return false;
  endif;
  misses := 0;
  for k: Bank do
    if count > 0 & head[k].st = H_IDLE & in_eiu(k, window[0].blk[k]) then
      return false;
    endif;
#ifdef SCRUB
    if scrub_wait[k] = SCRUB_GAP - 1 then
      return false;
    endif;
#endif
    s := set_of(offer[k]);
    w := view(k, s);
    if hit_way(w, offer[k]) then
      if !(w[chosen[k]].valid & w[chosen[k]].tag = offer[k]) then
        return false;
      endif;
      fresh := !in_use(w[chosen[k]]);
    else
      if !victim(k, s, w, chosen[k]) then
        return false;
      endif;
      misses := misses + 1;
      fresh := true;
    endif;
    if fresh & first_use[k] then
      return false;
    endif;
  end;
  free := 0;
  for f: Fetch do
    if !fetch[f].busy then
      free := free + 1;
    endif;
  end;
  return misses <= free;
end;

-- ----------------------------------------------------------------------------
-- One cycle. The inputs of the cycle are whether the tail is offered a
-- triangle, its block in each bank, the victim taken in each bank, and the
-- read beat returned by the L2 (a fetch entry, the read-through of corner
-- beat - FETCHES, or none).
-- ----------------------------------------------------------------------------

procedure cycle(offered: boolean; offer: BlockPerBank; chosen: WayPerBank; beat: Beat);
var
  issue:      boolean;
  tail_go:    boolean;
  demand:     array[Bank] of boolean;
  busy:       array[Bank] of boolean;
  lookup:     array[Bank] of Word;
  choice:     array[Bank] of Way;
  misses:     0..BANKS;
  free:       0..FETCHES;
  new_update: array[Bank] of Update;
  new_head:   array[Bank] of HeadCorner;
  set_lock:   array[Bank] of boolean;
  lock_way:   array[Bank] of Way;
  fill:       boolean;
  fill_entry: Fetch;
  evict:      array[Bank] of boolean;
  evict_blk:  array[Bank] of Block;
  evict_seen: array[Bank] of Pos;
  enqueue:    array[Bank] of boolean;
  placed:     boolean;
  t:          Triangle;
  b:          Block;
  s:          Set;
  x:          Way;
  w:          Word;
begin
  new_head := head;

  -- head: demand lookups and the send check
  issue := count > 0;
  for k: Bank do
    demand[k] := false;
    set_lock[k] := false;
    undefine lock_way[k];
    if count > 0 then
      b := window[0].blk[k];
      s := set_of(b);
      switch head[k].st
      case H_IDLE:
#ifdef NO_TABLE_CHECK
        if false then
#else
        if in_eiu(k, b) then
#endif
          issue := false;
          demand[k] := true;
          w := view(k, s);
          if hit_way(w, b) then
            for y: Way do
              if w[y].valid & w[y].tag = b then
                new_head[k].st := H_HIT;
                new_head[k].way := y;
                set_lock[k] := true;
                lock_way[k] := y;
              endif;
            end;
          else
            new_head[k].st := H_WAIT;
          endif;
        elsif pending[k][s][window[0].way[k]] then
          issue := false;
        endif;
      case H_HIT:
        if pending[k][s][head[k].way] then
          issue := false;
        endif;
      case H_WAIT:
        issue := false;
      case H_BUFFER:
      endswitch;
    endif;
  end;

  if issue then
    t := window[0];
    if t.seq != next_out then
      error "triangles left out of order";
    endif;
    for k: Bank do
      s := set_of(t.blk[k]);
      if head[k].st = H_BUFFER then
        -- the read-through buffer holds the block it was asked for
      else
        if head[k].st = H_HIT then
          x := head[k].way;
        else
          x := t.way[k];
        endif;
        w := current(k, s);
        if pending[k][s][x] | !w[x].valid | w[x].tag != t.blk[k] then
          error "head read a block that its triangle does not reference";
        endif;
      endif;
    end;
  endif;

  -- a slice is taken by a demand lookup or a scrub that is due
  for k: Bank do
#ifdef SCRUB
    busy[k] := demand[k] | scrub_wait[k] = SCRUB_GAP - 1;
#else
    busy[k] := demand[k];
#endif
  end;

  -- tail lookups, one per bank
  tail_go := offered & count < WINDOW & forall k: Bank do !busy[k] end;
  misses := 0;
  for k: Bank do
    evict[k] := false;
    enqueue[k] := false;
    no_update(new_update[k]);
    undefine evict_blk[k];
    undefine evict_seen[k];
    undefine choice[k];
  end;
  if tail_go then
    for k: Bank do
      b := offer[k];
      s := set_of(b);
      w := view(k, s);
      lookup[k] := w;
      if hit_way(w, b) then
        for y: Way do
          if w[y].valid & w[y].tag = b then
            choice[k] := y;
          endif;
        end;
        if !in_use(w[choice[k]]) then
          enqueue[k] := true;
        endif;
      else
        misses := misses + 1;
        enqueue[k] := true;
        x := chosen[k];
        if !victim(k, s, w, x) then
          tail_go := false;
        endif;
        choice[k] := x;
      endif;
      if enqueue[k] & first_use[k] then
        tail_go := false;
      endif;
    end;
    free := 0;
    for f: Fetch do
      if !fetch[f].busy then
        free := free + 1;
      endif;
    end;
    if misses > free then
      tail_go := false;
    endif;
  endif;

  if tail_go then
    t.seq := next_in;
    for k: Bank do
      b := offer[k];
      s := set_of(b);
      w := lookup[k];
      x := choice[k];
      t.blk[k] := b;
      t.way[k] := x;
      if !(w[x].valid & w[x].tag = b) then
        if in_use(w[x]) then
          evict[k] := true;
          evict_blk[k] := w[x].tag;
          evict_seen[k] := w[x].seen;
        endif;
        w[x].valid := true;
        w[x].tag := b;
        pending[k][s][x] := true;
        placed := false;
        for f: Fetch do
          if !fetch[f].busy & !placed then
            fetch[f].busy := true;
            fetch[f].bank := k;
            fetch[f].set := s;
            fetch[f].way := x;
            fetch[f].blk := b;
            placed := true;
          endif;
        end;
      endif;
      w[x].live := true;
      w[x].seen := count;
      set_update(new_update[k], s, w, x);
    end;
    window[count] := t;
    count := count + 1;
    next_in := (next_in + 1) % 4;
  else
    for k: Bank do
      enqueue[k] := false;
    end;
  endif;

  -- scrub in free lookup cycles, and at least once in SCRUB_GAP cycles
#ifdef SCRUB
  for k: Bank do
    if !tail_go & !demand[k] then
#ifndef NO_SCRUB
      s := scrub_set[k];
      w := view(k, s);
      for y: Way do
        if w[y].valid & w[y].live & w[y].seen < 0 then
          w[y].live := false;
          undefine w[y].seen;
          if !new_update[k].valid then
            set_update(new_update[k], s, w, y);
          endif;
          new_update[k].mask[y] := true;
          new_update[k].word[y] := w[y];
        endif;
      end;
      scrub_set[k] := (scrub_set[k] + 1) % SETS;
#endif
      scrub_wait[k] := 0;
    elsif scrub_wait[k] < SCRUB_GAP - 1 then
      scrub_wait[k] := scrub_wait[k] + 1;
    endif;
  end;
#endif

  -- one read beat; a fill waits while the head reads its bank
  fill := false;
  undefine fill_entry;
  if beat < FETCHES then
    if fetch[beat].busy & !issue then
      fill := true;
      fill_entry := beat;
    endif;
  elsif beat < FETCHES + BANKS then
    if count > 0 & head[beat - FETCHES].st = H_WAIT then
      new_head[beat - FETCHES].st := H_BUFFER;
    endif;
  endif;

  -- clock edge
  if fill then
    if !pending[fetch[fill_entry].bank][fetch[fill_entry].set][fetch[fill_entry].way] then
      error "fill for a way that is not pending";
    endif;
    pending[fetch[fill_entry].bank][fetch[fill_entry].set][fetch[fill_entry].way] := false;
    fetch[fill_entry].busy := false;
    undefine fetch[fill_entry].bank;
    undefine fetch[fill_entry].set;
    undefine fetch[fill_entry].way;
    undefine fetch[fill_entry].blk;
  endif;

  for k: Bank do
    write_rf(k);
    write_port[k] := bypass[k];
    bypass[k] := new_update[k];
    if set_lock[k] then
      locked[k][set_of(window[0].blk[k])][lock_way[k]] := true;
    endif;
    if enqueue[k] then
      first_use[k] := true;
    elsif !issue then
      first_use[k] := false;
    endif;
  end;

  for k: Bank do
    if eiu_late[k].used then
      insert_eiu(k, eiu_late[k].blk, eiu_late[k].seen);
      eiu_late[k].used := false;
      undefine eiu_late[k].blk;
      undefine eiu_late[k].seen;
    endif;
  end;
  for k: Bank do
    if evict[k] then
#ifdef LATE_EIU
      eiu_late[k].used := true;
      eiu_late[k].blk := evict_blk[k];
      eiu_late[k].seen := evict_seen[k];
#else
      insert_eiu(k, evict_blk[k], evict_seen[k]);
#endif
    endif;
  end;

  head := new_head;

  -- head moves on: every position drops by one
  if issue then
    for k: Bank do
      for s2: Set do
        for y: Way do
          locked[k][s2][y] := false;
          age(rf[k][s2][y]);
        end;
      end;
      age_update(write_port[k]);
      age_update(bypass[k]);
      head[k].st := H_IDLE;
      undefine head[k].way;
    end;
    for e: Entry do
      if eiu[e].used then
        if eiu[e].seen = 0 then
          eiu[e].used := false;
          undefine eiu[e].bank;
          undefine eiu[e].blk;
          undefine eiu[e].seen;
        else
          eiu[e].seen := eiu[e].seen - 1;
        endif;
      endif;
    end;
    for k: Bank do
      if eiu_late[k].used then
        eiu_late[k].seen := eiu_late[k].seen - 1;
      endif;
    end;
    for s3: Slot do
      if s3 < WINDOW - 1 then
        window[s3] := window[s3 + 1];
      endif;
    end;
    undefine window[WINDOW - 1];
    count := count - 1;
    next_out := (next_out + 1) % 4;
  endif;
end;

ruleset beat: Beat do
  rule "cycle without a triangle"
    useful_beat(beat)
  ==>
  var
    offer:  BlockPerBank;
    chosen: WayPerBank;
  begin
    undefine offer;
    undefine chosen;
    cycle(false, offer, chosen, beat);
  end;
end;

#if BANK_COUNT == 2
ruleset offer0: Block; offer1: Block; victim0: Way; victim1: Way; beat: Beat do
  rule "cycle with a triangle"
    useful_beat(beat) & tail_accepts(offer_of(offer0, offer1), way_of(victim0, victim1))
  ==>
  var
    offer:  BlockPerBank;
    chosen: WayPerBank;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    chosen[0] := victim0;
    chosen[1] := victim1;
    cycle(true, offer, chosen, beat);
  end;
end;
#else
ruleset offer0: Block; victim0: Way; beat: Beat do
  rule "cycle with a triangle"
    useful_beat(beat) & tail_accepts(offer_of(offer0), way_of(victim0))
  ==>
  var
    offer:  BlockPerBank;
    chosen: WayPerBank;
  begin
    offer[0] := offer0;
    chosen[0] := victim0;
    cycle(true, offer, chosen, beat);
  end;
end;
#endif

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no pending way is evicted"
  forall f: Fetch do
    fetch[f].busy -> fetch_target_held(f)
  end;

invariant "a block is staged in one way at most"
  forall k: Bank do forall s: Set do
    single_copies(k, s)
  end end;

#ifdef SCRUB
invariant "no live last-seen position aliases"
  forall k: Bank do forall s: Set do
    no_alias(k, s)
  end end;
#endif

liveness "the window drains"
  count = 0;
