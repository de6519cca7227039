-- ============================================================================
-- staging_protocol.m  Staging protocol of one set, message level
-- ============================================================================

#ifndef WINDOW_SIZE
#define WINDOW_SIZE 3
#endif
#ifndef BLOCK_COUNT
#define BLOCK_COUNT 3
#endif
#ifndef TABLE_SIZE
#define TABLE_SIZE 2
#endif
#ifndef CORNER_COUNT
#define CORNER_COUNT 2
#endif

const
  WINDOW:   WINDOW_SIZE;
  WAYS:     2;
  BLOCKS:   BLOCK_COUNT;
  IDS:      2;
  EIU:      TABLE_SIZE;
  CORNERS:  CORNER_COUNT;
  L2_DEPTH: 2;

type
  Block:  scalarset(BLOCKS);
  Way:    scalarset(WAYS);
  Id:     scalarset(IDS);
  Slot:   0..WINDOW-1;
  Count:  0..WINDOW;
  Corner: 0..CORNERS-1;
  Built:  0..CORNERS;
  Epoch:  0..1;
  Seq:    0..3;
  Entry:  0..EIU-1;

  Data: record
    blk: Block;
    ep:  Epoch;
  end;

  Triangle: record
    blk: array[Corner] of Block;
    way: array[Corner] of Way;
    ep:  Epoch;
    seq: Seq;
  end;

  -- seen is the last-seen position relative to the head
  DirWay: record
    valid:   boolean;
    tag:     Block;
    pending: boolean;
    live:    boolean;
    seen:    Slot;
  end;

  MissKind: enum { M_FREE, M_FILL, M_DEMAND };
  Miss: record
    kind:   MissKind;
    way:    Way;
    corner: Corner;
    blk:    Block;
  end;

  IdFlags: record
    busy:  boolean;
    stale: boolean;
  end;

  L2Queue: record
    n: 0..L2_DEPTH;
    q: array[0..L2_DEPTH-1] of Data;
  end;

  EiuEntry: record
    used: boolean;
    blk:  Block;
    seen: Slot;
  end;

  HeadState: enum { H_IDLE, H_HIT, H_WAIT, H_BUFFER };
  HeadCorner: record
    st:  HeadState;
    way: Way;
    id:  Id;
    buf: Data;
  end;

  Mode: enum { RUN, DRAIN };

var
  window:      array[Slot] of Triangle;
  count:       Count;
  building:    boolean;
  build:       Triangle;
  built:       Built;
  dir:         array[Way] of DirWay;
  bank:        array[Way] of Data;
  miss:        array[Id] of Miss;
  flags:       array[Id] of IdFlags;
  l2:          array[Id] of L2Queue;
  eiu:         array[Entry] of EiuEntry;
  head:        array[Corner] of HeadCorner;
  locked:      array[Way] of boolean;
  epoch:       Epoch;
  mode:        Mode;
  next_in:     Seq;
  next_out:    Seq;
  resets_left: 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure invalidate(w: Way);
begin
  dir[w].valid := false;
  dir[w].pending := false;
  dir[w].live := false;
  undefine dir[w].tag;
  undefine dir[w].seen;
end;

procedure free_miss(id: Id);
begin
  miss[id].kind := M_FREE;
  undefine miss[id].way;
  undefine miss[id].corner;
  undefine miss[id].blk;
end;

procedure idle_head();
begin
  for c: Corner do
    head[c].st := H_IDLE;
    undefine head[c].way;
    undefine head[c].id;
    undefine head[c].buf;
  end;
end;

procedure l2_push(id: Id; b: Block; e: Epoch);
begin
  assert l2[id].n < L2_DEPTH "L2 queue overflow";
  l2[id].q[l2[id].n].blk := b;
  l2[id].q[l2[id].n].ep := e;
  l2[id].n := l2[id].n + 1;
end;

function in_eiu(b: Block): boolean;
begin
  return exists e: Entry do eiu[e].used & eiu[e].blk = b end;
end;

function eiu_free(): boolean;
begin
  return exists e: Entry do !eiu[e].used end;
end;

function id_free(id: Id): boolean;
begin
  return !flags[id].busy & !flags[id].stale & miss[id].kind = M_FREE;
end;

function head_references(w: Way): boolean;
begin
  return count > 0 & exists c: Corner do window[0].way[c] = w end;
end;

function staged(b: Block): boolean;
begin
  return exists w: Way do dir[w].valid & dir[w].tag = b end;
end;

function in_use(w: Way): boolean;
begin
  return dir[w].valid & dir[w].live;
end;

function eligible(w: Way): boolean;
begin
  if !dir[w].valid then
    return true;
  endif;
#ifndef EVICT_PENDING
  if dir[w].pending then
    return false;
  endif;
#endif
  if head_references(w) then
    return false;
  endif;
#ifndef NO_DEMAND_LOCK
  if locked[w] then
    return false;
  endif;
#endif
  if in_use(w) & !eiu_free() then
    return false;
  endif;
  return true;
end;

-- An invalid way goes first, then a way not in use. Among the rest the
-- choice is free, which stands for every ranking of next-use positions.
function victim(w: Way): boolean;
begin
  if !eligible(w) then
    return false;
  endif;
  if !dir[w].valid then
    return true;
  endif;
  if exists x: Way do !dir[x].valid end then
    return false;
  endif;
  if in_use(w) & exists x: Way do eligible(x) & !in_use(x) end then
    return false;
  endif;
  return true;
end;

function tail_ready(): boolean;
begin
  return mode = RUN & (building | count < WINDOW);
end;

procedure start_triangle();
begin
  if !building then
    building := true;
    built := 0;
    build.ep := epoch;
    build.seq := next_in;
  endif;
end;

procedure add_corner(b: Block; w: Way);
begin
  build.blk[built] := b;
  build.way[built] := w;
  built := built + 1;
  if built = CORNERS then
    window[count] := build;
    count := count + 1;
    next_in := (next_in + 1) % 4;
    building := false;
    built := 0;
    undefine build;
  endif;
end;

procedure record_eviction(w: Way);
begin
  if in_use(w) then
#ifndef NO_EIU
    for e: Entry do
      if !eiu[e].used then
        eiu[e].used := true;
        eiu[e].blk := dir[w].tag;
        eiu[e].seen := dir[w].seen;
        return;
      endif;
    end;
    error "evicted-in-use table overflow";
#endif
  endif;
end;

procedure allocate(b: Block; w: Way; id: Id; seen: Slot; e: Epoch);
begin
  record_eviction(w);
  dir[w].valid := true;
  dir[w].tag := b;
  dir[w].pending := true;
  dir[w].live := true;
  dir[w].seen := seen;
  miss[id].kind := M_FILL;
  miss[id].way := w;
  miss[id].blk := b;
  flags[id].busy := true;
  l2_push(id, b, e);
end;

function corner_ready(c: Corner): boolean;
begin
  switch head[c].st
  case H_IDLE:
    return !in_eiu(window[0].blk[c]) & !dir[window[0].way[c]].pending;
  case H_HIT:
    return !dir[head[c].way].pending;
  case H_BUFFER:
    return true;
  else
    return false;
  endswitch;
end;

procedure check_data(d: Data; t: Triangle; c: Corner);
begin
  if isundefined(d.blk) then
    error "head read a way that was never filled";
  endif;
  if d.blk != t.blk[c] | d.ep != t.ep then
    error "head read a block that its triangle does not reference";
  endif;
end;

-- Positions are kept relative to the head, so every position moves down by
-- one when the head passes. A way or table entry last seen at the head dies.
procedure advance_head();
begin
  for w: Way do
    locked[w] := false;
    if in_use(w) then
      if dir[w].seen = 0 then
        dir[w].live := false;
        undefine dir[w].seen;
      else
        dir[w].seen := dir[w].seen - 1;
      endif;
    endif;
  end;

  for e: Entry do
    if eiu[e].used then
      if eiu[e].seen = 0 then
        eiu[e].used := false;
        undefine eiu[e].blk;
        undefine eiu[e].seen;
      else
        eiu[e].seen := eiu[e].seen - 1;
      endif;
    endif;
  end;

  for s: Slot do
    if s < WINDOW - 1 then
      window[s] := window[s + 1];
    endif;
  end;
  undefine window[WINDOW - 1];
  count := count - 1;
  next_out := (next_out + 1) % 4;
  idle_head();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset r: 0..1 do
  startstate "block reset"
  begin
    undefine window;
    undefine build;
    undefine bank;
    undefine l2;
    count := 0;
    building := false;
    built := 0;
    for w: Way do
      invalidate(w);
      locked[w] := false;
    end;
    for id: Id do
      free_miss(id);
      flags[id].busy := false;
      flags[id].stale := false;
      l2[id].n := 0;
    end;
    for e: Entry do
      eiu[e].used := false;
    end;
    idle_head();
    epoch := 0;
    mode := RUN;
    next_in := 0;
    next_out := 0;
    resets_left := r;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lookahead
-- ----------------------------------------------------------------------------

ruleset b: Block; w: Way do
  rule "tail hit"
    tail_ready() & dir[w].valid & dir[w].tag = b
  ==>
  begin
    start_triangle();
    dir[w].live := true;
    dir[w].seen := count;
    add_corner(b, w);
  end;
end;

ruleset b: Block; w: Way; id: Id do
  rule "tail miss allocates"
    tail_ready() & !staged(b) & victim(w) & id_free(id)
  ==>
  begin
    start_triangle();
    allocate(b, w, id, count, epoch);
    add_corner(b, w);
  end;
end;

-- ----------------------------------------------------------------------------
-- Head
-- ----------------------------------------------------------------------------

ruleset c: Corner; w: Way do
  rule "head demand hit"
    count > 0 & head[c].st = H_IDLE & in_eiu(window[0].blk[c])
    & dir[w].valid & dir[w].tag = window[0].blk[c]
  ==>
  begin
    head[c].st := H_HIT;
    head[c].way := w;
    locked[w] := true;
  end;
end;

#ifndef DEMAND_ALLOCATE
ruleset c: Corner; id: Id do
  rule "head demand miss reads through"
    count > 0 & head[c].st = H_IDLE & in_eiu(window[0].blk[c])
    & !staged(window[0].blk[c]) & id_free(id)
  ==>
  begin
    miss[id].kind := M_DEMAND;
    miss[id].corner := c;
    miss[id].blk := window[0].blk[c];
    flags[id].busy := true;
    l2_push(id, window[0].blk[c], window[0].ep);
    head[c].st := H_WAIT;
    head[c].id := id;
  end;
end;
#else
ruleset c: Corner; w: Way; id: Id do
  rule "head demand miss allocates"
    count > 0 & head[c].st = H_IDLE & in_eiu(window[0].blk[c])
    & !staged(window[0].blk[c]) & victim(w) & id_free(id)
  ==>
  begin
    allocate(window[0].blk[c], w, id, 0, window[0].ep);
    head[c].st := H_HIT;
    head[c].way := w;
    locked[w] := true;
  end;
end;
#endif

rule "head sends a triangle"
  count > 0 & forall c: Corner do corner_ready(c) end
==>
var
  t: Triangle;
begin
  t := window[0];
  if t.seq != next_out then
    error "triangles left out of order";
  endif;
  for c: Corner do
    switch head[c].st
    case H_IDLE:
      check_data(bank[t.way[c]], t, c);
    case H_HIT:
      check_data(bank[head[c].way], t, c);
    case H_BUFFER:
      check_data(head[c].buf, t, c);
    endswitch;
  end;
  advance_head();
end;

#ifdef HEAD_SKIP
rule "head sends the second triangle first"
  count > 1 & !(forall c: Corner do corner_ready(c) end)
  & forall c: Corner do !in_eiu(window[1].blk[c]) & !dir[window[1].way[c]].pending end
==>
begin
  if window[1].seq != next_out then
    error "triangles left out of order";
  endif;
end;
#endif

-- ----------------------------------------------------------------------------
-- Read data from the L2, in any order across IDs
-- ----------------------------------------------------------------------------

ruleset id: Id do
  rule "L2 returns a beat"
    l2[id].n > 0
  ==>
  var
    d: Data;
    w: Way;
    c: Corner;
  begin
    d := l2[id].q[0];
    for k: 0..L2_DEPTH-2 do
      l2[id].q[k] := l2[id].q[k + 1];
    end;
    undefine l2[id].q[L2_DEPTH - 1];
    l2[id].n := l2[id].n - 1;
    if l2[id].n = 0 then
      undefine l2[id].q;
    endif;

    if flags[id].stale then
      flags[id].stale := false;
    elsif !flags[id].busy then
      error "beat for an ID with no read outstanding";
    else
      flags[id].busy := false;
      switch miss[id].kind
      case M_FILL:
        w := miss[id].way;
        if !dir[w].valid | !dir[w].pending then
          error "fill for a way that is not pending";
        endif;
        bank[w] := d;
        dir[w].pending := false;
      case M_DEMAND:
        c := miss[id].corner;
        if count = 0 | head[c].st != H_WAIT | head[c].id != id then
          error "read-through beat with no corner waiting";
        endif;
        head[c].st := H_BUFFER;
        head[c].buf := d;
        undefine head[c].id;
      else
        error "beat with no miss entry";
      endswitch;
      free_miss(id);
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Parameter buffer change and core reset
-- ----------------------------------------------------------------------------

rule "flush token"
  mode = RUN & !building
==>
begin
  mode := DRAIN;
end;

rule "directory init after flush"
  mode = DRAIN & count = 0 & forall id: Id do miss[id].kind = M_FREE end
==>
begin
#ifndef FLUSH_KEEP
  for w: Way do
    invalidate(w);
  end;
#endif
  epoch := 1 - epoch;
  mode := RUN;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  undefine window;
  undefine build;
  count := 0;
  building := false;
  built := 0;
  for w: Way do
    invalidate(w);
    locked[w] := false;
  end;
  for id: Id do
    if flags[id].busy then
      flags[id].busy := false;
      flags[id].stale := true;
    endif;
#ifdef RESET_FORGETS
    flags[id].stale := false;
#endif
    free_miss(id);
  end;
  for e: Entry do
    eiu[e].used := false;
    undefine eiu[e].blk;
    undefine eiu[e].seen;
  end;
  idle_head();
  epoch := 1 - epoch;
  mode := RUN;
  next_in := 0;
  next_out := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no pending way is evicted"
  forall id: Id do
    miss[id].kind = M_FILL
    -> dir[miss[id].way].valid & dir[miss[id].way].pending & dir[miss[id].way].tag = miss[id].blk
  end;

invariant "a block is staged in one way at most"
  forall x: Way do forall y: Way do
    (x != y & dir[x].valid & dir[y].valid) -> dir[x].tag != dir[y].tag
  end end;

invariant "a lock belongs to a waiting demand hit"
  forall w: Way do
    locked[w] -> exists c: Corner do head[c].st = H_HIT & head[c].way = w end
  end;

invariant "a live way is last seen inside the window"
  forall w: Way do
    in_use(w) -> (dir[w].seen < count | (building & dir[w].seen = count))
  end;

invariant "an empty window leaves no fill outstanding"
  (count = 0 & !building) -> forall id: Id do miss[id].kind != M_FILL end;

liveness "the window drains"
  count = 0;
