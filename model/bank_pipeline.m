const
  TILES: 1;
  SLOTS: 1;
  WAIT_DEPTH: 2;
  POSITIONS: 3;

  -- with FOREIGN 1 fills and evictions of tiles outside the model may take a plane's
  -- SRAMs in any cycle
  FOREIGN: 0;

  -- release term, 0 base and 1 ECO 1
  RELEASE_TERM: 0;

  -- 0 is the design, and each other value removes one of its rules
  --   1 a quad moves from I to T without a free wait-queue entry
  --   2 a quad that matches an unfilled slot with no parked quad of its tile hits
  --   3 the bypass ignores the write buffer
  --   4 a buffered write does not lock its slot
  --   5 write buffers drain while the pipeline holds
  VARIANT: 0;

  DEPTH: 0;
  STENCIL: 1;
  MAX_RANK: 7;
  DEPTH_BEATS: 2;
  STENCIL_BEATS: 1;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  entry_t: 0..WAIT_DEPTH-1;
  entry_or_none_t: 0..WAIT_DEPTH;
  plane_t: 0..1;
  pos_t: 0..POSITIONS-1;
  parity_t: 0..1;
  index_t: 0..1;
  rank_t: 0..MAX_RANK;
  beat_t: 0..DEPTH_BEATS-1;
  input_t: 0..TILES*POSITIONS*2;
  event_t: 0..4;
  foreign_t: 0..2;

  -- a data bit is true while it holds the newest write of its word in quad order
  quad_rec: record
    valid: boolean;
    tile: tile_t;
    pos: pos_t;
    stencil_enable: boolean;
    rank: rank_t;
    released: boolean;
    entry: entry_t;
    slot: array [plane_t] of slot_t;
    depth: boolean;
    stencil: array [index_t] of boolean;
  end;

  wait_rec: record
    valid: boolean;
    tile: tile_t;
    pos: pos_t;
    stencil_enable: boolean;
    rank: rank_t;
    slot: array [plane_t] of slot_t;
    linked: boolean;
    released: boolean;
  end;

  slot_state_t: enum { FREE, FILLING, PRESENT, EVICTING };

  slot_rec: record
    state: slot_state_t;
    tile: tile_t;
    victim: boolean;
  end;

  -- a depth entry holds its quad in data[0], a stencil entry the whole word of two quads
  buffer_rec: record
    valid: boolean;
    slot: slot_t;
    index: index_t;
    data: array [index_t] of boolean;
  end;

  transfer_rec: record
    valid: boolean;
    plane: plane_t;
    slot: slot_t;
    beat: beat_t;
  end;

  ask_rec: record
    valid: boolean;
    plane: plane_t;
    slot: slot_t;
  end;

  -- what the stages do in one cycle, from the state at its start
  plan_rec: record
    busy: array [plane_t] of boolean;
    writes: array [plane_t] of boolean;
    freeze: boolean;
    r_go: boolean;
    r_free: boolean;
    t_to_r: boolean;
    t_parks: boolean;
    rel_to_t: boolean;
    i_to_t: boolean;
  end;

var
  in_quad: quad_rec;
  release_quad: quad_rec;
  t_quad: quad_rec;
  r_quad: quad_rec;
  d_quad: quad_rec;
  c_quad: quad_rec;
  w_quad: quad_rec;
  waits: array [entry_t] of wait_rec;
  slots: array [plane_t] of array [slot_t] of slot_rec;
  depth_cell: array [slot_t] of array [parity_t] of array [index_t] of boolean;
  stencil_cell: array [slot_t] of array [parity_t] of array [index_t] of boolean;
  buffer: array [plane_t] of array [parity_t] of buffer_rec;
  fill: transfer_rec;
  evict: transfer_rec;
  ask: ask_rec;

  -- derived from the state above, kept to make the rule guards cheap
  lock: array [plane_t] of array [slot_t] of boolean;
  accepts: array [foreign_t] of boolean;

-- word addressing

function parity(pos: pos_t): parity_t;
begin
  return pos % 2;
end;

function depth_word(pos: pos_t): index_t;
begin
  return pos / 2;
end;

function stencil_half(pos: pos_t): index_t;
begin
  return (pos / 2) % 2;
end;

function same_depth_word(var a: quad_rec; var b: quad_rec): boolean;
begin
  return a.valid & b.valid & a.slot[DEPTH] = b.slot[DEPTH]
    & parity(a.pos) = parity(b.pos) & depth_word(a.pos) = depth_word(b.pos);
end;

function same_stencil_word(var a: quad_rec; var b: quad_rec): boolean;
begin
  return a.valid & b.valid & a.stencil_enable & b.stencil_enable
    & a.slot[STENCIL] = b.slot[STENCIL] & parity(a.pos) = parity(b.pos);
end;

function reads(var q: quad_rec; p: plane_t; k: parity_t): boolean;
begin
  return q.valid & parity(q.pos) = k & (p = DEPTH | q.stencil_enable);
end;

-- tags

function matches(p: plane_t; s: slot_t; t: tile_t): boolean;
begin
  return (slots[p][s].state = FILLING | slots[p][s].state = PRESENT) & slots[p][s].tile = t;
end;

function match(p: plane_t; t: tile_t): slot_or_none_t;
begin
  for s: slot_t do
    if matches(p, s, t) then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function free_slot(p: plane_t): slot_or_none_t;
begin
  for s: slot_t do
    if slots[p][s].state = FREE then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function free_entry(): entry_or_none_t;
begin
  for e: entry_t do
    if !waits[e].valid then
      return e;
    endif;
  endfor;
  return WAIT_DEPTH;
end;

function parked(t: tile_t): boolean;
begin
  return exists e: entry_t do waits[e].valid & waits[e].tile = t endexists;
end;

function refers(var q: quad_rec; p: plane_t; s: slot_t): boolean;
begin
  return q.valid & q.slot[p] = s;
end;

-- a new quad in T refers to the slots it matches, since it may hit them this cycle
function locked(p: plane_t; s: slot_t): boolean;
begin
  if (t_quad.valid & t_quad.released & refers(t_quad, p, s))
     | (t_quad.valid & !t_quad.released & matches(p, s, t_quad.tile))
     | refers(r_quad, p, s) | refers(d_quad, p, s) | refers(c_quad, p, s) | refers(w_quad, p, s) then
    return true;
  endif;
  if exists e: entry_t do waits[e].valid & waits[e].slot[p] = s endexists then
    return true;
  endif;
  return VARIANT != 4
    & exists k: parity_t do buffer[p][k].valid & buffer[p][k].slot = s endexists;
end;

function releasable(e: entry_t): boolean;
begin
  return waits[e].valid & !waits[e].released & !waits[e].linked
    & slots[DEPTH][waits[e].slot[DEPTH]].state = PRESENT
    & (slots[STENCIL][waits[e].slot[STENCIL]].state = PRESENT
       | (RELEASE_TERM = 1 & !waits[e].stencil_enable));
end;

function release_pick(): entry_or_none_t;
begin
  for e: entry_t do
    if releasable(e) then
      return e;
    endif;
  endfor;
  return WAIT_DEPTH;
end;

function fill_slot(p: plane_t): slot_or_none_t;
begin
  if fill.valid then
    return SLOTS;
  endif;
  for s: slot_t do
    if slots[p][s].state = FILLING then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

-- a plane asks for a victim once it has no free slot
function victim_slot(p: plane_t): slot_or_none_t;
begin
  if ask.valid | evict.valid | free_slot(p) != SLOTS then
    return SLOTS;
  endif;
  for s: slot_t do
    if slots[p][s].state = PRESENT & !slots[p][s].victim & !lock[p][s] then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function beats(p: plane_t): beat_t;
begin
  if p = DEPTH then
    return DEPTH_BEATS - 1;
  endif;
  return STENCIL_BEATS - 1;
end;

function quiet(): boolean;
begin
  return !in_quad.valid & !release_quad.valid & !t_quad.valid & !r_quad.valid
    & !d_quad.valid & !c_quad.valid & !w_quad.valid
    & forall e: entry_t do !waits[e].valid endforall;
end;

-- stage plan

function plan(foreign: foreign_t): plan_rec;
var
  x: plan_rec;
  slot: array [plane_t] of slot_or_none_t;
  hit: boolean;
  free: 0..WAIT_DEPTH+1;
begin
  for p: plane_t do
    x.busy[p] := (fill.valid & fill.plane = p) | (evict.valid & evict.plane = p) | foreign = p + 1;
    x.writes[p] := w_quad.valid & (p = DEPTH | w_quad.stencil_enable);
  endfor;

  -- a write in W that meets a busy SRAM with a full buffer holds the whole pipeline
  x.freeze := exists p: plane_t do
    x.writes[p] & x.busy[p] & buffer[p][parity(w_quad.pos)].valid
  endexists;

  -- a read that meets a fill beat, an eviction read or a write with a full buffer stalls R
  x.r_go := r_quad.valid & !x.freeze
    & !exists p: plane_t do exists k: parity_t do
        reads(r_quad, p, k)
        & (x.busy[p] | (x.writes[p] & parity(w_quad.pos) = k & buffer[p][k].valid))
      endexists endexists;
  x.r_free := !x.freeze & (!r_quad.valid | x.r_go);

  -- T sends a released quad to R, and a new quad hits, parks or waits for a free slot
  x.t_to_r := false;
  x.t_parks := false;
  if t_quad.valid & !x.freeze then
    if t_quad.released then
      x.t_to_r := x.r_free;
    else
      for p: plane_t do
        slot[p] := match(p, t_quad.tile);
      endfor;
      hit := !parked(t_quad.tile)
        & forall p: plane_t do
            slot[p] != SLOTS & (slots[p][slot[p]].state = PRESENT | VARIANT = 2)
          endforall;
      if hit then
        x.t_to_r := x.r_free;
      else
        x.t_parks := free_entry() != WAIT_DEPTH
          & forall p: plane_t do slot[p] != SLOTS | free_slot(p) != SLOTS endforall;
      endif;
    endif;
  endif;

  -- a released quad enters T ahead of I, and I enters only with a wait-queue entry free for it
  free := 0;
  for e: entry_t do
    if !waits[e].valid then
      free := free + 1;
    endif;
  endfor;
  if x.t_parks then
    free := free - 1;
  endif;
  if x.t_to_r & t_quad.released then
    free := free + 1;
  endif;
  x.rel_to_t := !x.freeze & release_quad.valid & (!t_quad.valid | x.t_to_r | x.t_parks);
  x.i_to_t := !x.freeze & in_quad.valid & !release_quad.valid & (!t_quad.valid | x.t_to_r | x.t_parks)
    & (VARIANT = 1 | free >= 1);
  return x;
end;

procedure derive();
var x: plan_rec;
begin
  for p: plane_t do
    for s: slot_t do
      lock[p][s] := locked(p, s);
    endfor;
  endfor;
  for f: foreign_t do
    if FOREIGN = 1 | f = 0 then
      x := plan(f);
      accepts[f] := !in_quad.valid | x.i_to_t;
    else
      accepts[f] := false;
    endif;
  endfor;
end;

-- datapath

procedure vacate(var q: quad_rec);
begin
  undefine q;
  q.valid := false;
end;

procedure read_words(var q: quad_rec);
var k: parity_t;
begin
  k := parity(q.pos);
  if VARIANT != 3 & buffer[DEPTH][k].valid & buffer[DEPTH][k].slot = q.slot[DEPTH]
     & buffer[DEPTH][k].index = depth_word(q.pos) then
    q.depth := buffer[DEPTH][k].data[0];
  else
    q.depth := depth_cell[q.slot[DEPTH]][k][depth_word(q.pos)];
  endif;
  if q.stencil_enable then
    if VARIANT != 3 & buffer[STENCIL][k].valid & buffer[STENCIL][k].slot = q.slot[STENCIL] then
      q.stencil := buffer[STENCIL][k].data;
    else
      q.stencil := stencil_cell[q.slot[STENCIL]][k];
    endif;
  endif;
end;

-- into C the result leaving C wins, then the write in W, then the write buffer
procedure bypass(var q: quad_rec; var newer: quad_rec; var older: quad_rec);
var k: parity_t;
begin
  k := parity(q.pos);
  if same_depth_word(q, newer) then
    q.depth := newer.depth;
  elsif same_depth_word(q, older) then
    q.depth := older.depth;
  elsif VARIANT != 3 & buffer[DEPTH][k].valid & buffer[DEPTH][k].slot = q.slot[DEPTH]
        & buffer[DEPTH][k].index = depth_word(q.pos) then
    q.depth := buffer[DEPTH][k].data[0];
  endif;
  if q.stencil_enable then
    if same_stencil_word(q, newer) then
      q.stencil := newer.stencil;
    elsif same_stencil_word(q, older) then
      q.stencil := older.stencil;
    elsif VARIANT != 3 & buffer[STENCIL][k].valid & buffer[STENCIL][k].slot = q.slot[STENCIL] then
      q.stencil := buffer[STENCIL][k].data;
    endif;
  endif;
end;

-- check the operands, then make every other copy of the written words stale
procedure compute(var q: quad_rec);
var k: parity_t; h: index_t;
begin
  assert q.rank = 0 "quad overtakes an older quad of its tile";
  assert q.depth "quad reads a stale depth word";
  if q.stencil_enable then
    assert q.stencil[stencil_half(q.pos)] "quad reads a stale stencil word";
  endif;

  -- order
  for e: entry_t do
    if waits[e].valid & waits[e].tile = q.tile then
      waits[e].rank := waits[e].rank - 1;
    endif;
  endfor;
  if in_quad.valid & in_quad.tile = q.tile then in_quad.rank := in_quad.rank - 1; endif;
  if t_quad.valid & !t_quad.released & t_quad.tile = q.tile then t_quad.rank := t_quad.rank - 1; endif;
  if r_quad.valid & r_quad.tile = q.tile then r_quad.rank := r_quad.rank - 1; endif;
  if d_quad.valid & d_quad.tile = q.tile then d_quad.rank := d_quad.rank - 1; endif;

  -- depth word
  k := parity(q.pos);
  depth_cell[q.slot[DEPTH]][k][depth_word(q.pos)] := false;
  if buffer[DEPTH][k].valid & buffer[DEPTH][k].slot = q.slot[DEPTH]
     & buffer[DEPTH][k].index = depth_word(q.pos) then
    buffer[DEPTH][k].data[0] := false;
  endif;
  if same_depth_word(q, d_quad) then d_quad.depth := false; endif;
  if same_depth_word(q, w_quad) then w_quad.depth := false; endif;

  -- stencil quad in its word
  if q.stencil_enable then
    h := stencil_half(q.pos);
    stencil_cell[q.slot[STENCIL]][k][h] := false;
    if buffer[STENCIL][k].valid & buffer[STENCIL][k].slot = q.slot[STENCIL] then
      buffer[STENCIL][k].data[h] := false;
    endif;
    if same_stencil_word(q, d_quad) then d_quad.stencil[h] := false; endif;
    if same_stencil_word(q, w_quad) then w_quad.stencil[h] := false; endif;
  endif;
end;

procedure write_cell(p: plane_t; k: parity_t; s: slot_t; index: index_t; data: array [index_t] of boolean);
begin
  if p = DEPTH then
    depth_cell[s][k][index] := data[0];
  else
    stencil_cell[s][k] := data;
  endif;
end;

procedure drain(p: plane_t; k: parity_t);
begin
  write_cell(p, k, buffer[p][k].slot, buffer[p][k].index, buffer[p][k].data);
  undefine buffer[p][k];
  buffer[p][k].valid := false;
end;

-- a write in W goes through the buffer when the SRAM is taken, and swaps with a full buffer
-- otherwise, so that two writes of one word always reach the SRAM in order
procedure place(p: plane_t; var x: plan_rec; var old_r: quad_rec);
var k: parity_t; index: index_t; data: array [index_t] of boolean;
begin
  k := parity(w_quad.pos);
  if p = DEPTH then
    index := depth_word(w_quad.pos);
    data[0] := w_quad.depth;
  else
    index := 0;
    data := w_quad.stencil;
  endif;
  if x.busy[p] | (x.r_go & reads(old_r, p, k)) then
    assert !buffer[p][k].valid "write buffer overflow";
  elsif buffer[p][k].valid then
    write_cell(p, k, buffer[p][k].slot, buffer[p][k].index, buffer[p][k].data);
  else
    write_cell(p, k, w_quad.slot[p], index, data);
    return;
  endif;
  buffer[p][k].valid := true;
  buffer[p][k].slot := w_quad.slot[p];
  buffer[p][k].index := index;
  buffer[p][k].data := data;
end;

procedure allocate(p: plane_t; s: slot_t; t: tile_t);
begin
  slots[p][s].state := FILLING;
  slots[p][s].tile := t;
  slots[p][s].victim := false;
  for k: parity_t do
    for i: index_t do
      if p = DEPTH then
        depth_cell[s][k][i] := false;
      else
        stencil_cell[s][k][i] := false;
      endif;
    endfor;
  endfor;
end;

procedure release_slot(p: plane_t; s: slot_t);
begin
  undefine slots[p][s];
  slots[p][s].state := FREE;
  if p = DEPTH then
    undefine depth_cell[s];
  else
    undefine stencil_cell[s];
  endif;
end;

function buffered(p: plane_t; s: slot_t): boolean;
begin
  return exists k: parity_t do buffer[p][k].valid & buffer[p][k].slot = s endexists;
end;

function rank_of(t: tile_t): rank_t;
var n: rank_t;
begin
  n := 0;
  for e: entry_t do
    if waits[e].valid & waits[e].tile = t then n := n + 1; endif;
  endfor;
  if in_quad.valid & in_quad.tile = t then n := n + 1; endif;
  if t_quad.valid & !t_quad.released & t_quad.tile = t then n := n + 1; endif;
  if r_quad.valid & r_quad.tile = t then n := n + 1; endif;
  if d_quad.valid & d_quad.tile = t then n := n + 1; endif;
  if c_quad.valid & c_quad.tile = t then n := n + 1; endif;
  return n;
end;

-- one clock cycle

procedure cycle(input: input_t; event: event_t; foreign: foreign_t);
var
  x: plan_rec;
  slot: array [plane_t] of slot_or_none_t;
  cancel: array [plane_t] of array [slot_t] of boolean;
  e: entry_or_none_t;
  chosen: slot_or_none_t;
  pick: entry_or_none_t;
  old_r: quad_rec;
begin
  x := plan(foreign);
  if event = 1 | event = 2 then
    chosen := fill_slot(event - 1);
  elsif event = 3 | event = 4 then
    chosen := victim_slot(event - 3);
  endif;
  pick := release_pick();

  -- tag lookup, hit, allocation and park
  for p: plane_t do
    for s: slot_t do
      cancel[p][s] := false;
    endfor;
  endfor;
  if t_quad.valid & !t_quad.released & !x.freeze then
    for p: plane_t do
      slot[p] := match(p, t_quad.tile);
      if slot[p] != SLOTS then
        cancel[p][slot[p]] := true;
      endif;
    endfor;
    if x.t_to_r then
      t_quad.slot[DEPTH] := slot[DEPTH];
      t_quad.slot[STENCIL] := slot[STENCIL];
    elsif x.t_parks then
      for p: plane_t do
        if slot[p] = SLOTS then
          slot[p] := free_slot(p);
          allocate(p, slot[p], t_quad.tile);
        endif;
      endfor;
      e := free_entry();
      waits[e].valid := true;
      waits[e].tile := t_quad.tile;
      waits[e].pos := t_quad.pos;
      waits[e].stencil_enable := t_quad.stencil_enable;
      waits[e].rank := t_quad.rank;
      waits[e].slot[DEPTH] := slot[DEPTH];
      waits[e].slot[STENCIL] := slot[STENCIL];
      waits[e].released := false;
      waits[e].linked := exists o: entry_t do
        o != e & waits[o].valid & !waits[o].released & waits[o].tile = t_quad.tile
      endexists;
    endif;
  endif;
  if t_quad.valid & t_quad.released & x.t_to_r then
    assert slots[DEPTH][t_quad.slot[DEPTH]].state = PRESENT "released quad without its depth tile";
    assert !t_quad.stencil_enable | slots[STENCIL][t_quad.slot[STENCIL]].state = PRESENT
      "released quad without its stencil tile";
  endif;

  -- scoreboard agreement, unless T hits the victim in the same cycle
  if ask.valid then
    if slots[ask.plane][ask.slot].victim & !cancel[ask.plane][ask.slot] then
      assert !locked(ask.plane, ask.slot) "victim is locked";
      slots[ask.plane][ask.slot].state := EVICTING;
      evict.valid := true;
      evict.plane := ask.plane;
      evict.slot := ask.slot;
      evict.beat := 0;
    endif;
    slots[ask.plane][ask.slot].victim := false;
    undefine ask;
    ask.valid := false;
  endif;
  for p: plane_t do
    for s: slot_t do
      if cancel[p][s] & slots[p][s].state = PRESENT then
        slots[p][s].victim := false;
      endif;
    endfor;
  endfor;

  -- C, bypass into C, read in R, write in W
  old_r := r_quad;
  if !x.freeze then
    if c_quad.valid then
      compute(c_quad);
    endif;
    if d_quad.valid then
      bypass(d_quad, c_quad, w_quad);
    endif;
    if x.r_go then
      read_words(r_quad);
    endif;
    for p: plane_t do
      if x.writes[p] then
        place(p, x, old_r);
      endif;
    endfor;
  endif;

  -- idle SRAMs drain their buffers, except while the pipeline holds, because the quad
  -- held in D may still have to take the buffered word at the bypass
  for p: plane_t do
    for k: parity_t do
      if buffer[p][k].valid & (!x.freeze | VARIANT = 5) & !x.busy[p]
         & !(x.r_go & reads(old_r, p, k))
         & !(!x.freeze & x.writes[p] & parity(w_quad.pos) = k) then
        drain(p, k);
      endif;
    endfor;
  endfor;

  -- a fill beat takes both SRAMs of its plane
  if fill.valid then
    assert !buffered(fill.plane, fill.slot) "slot refilled under a buffered write";
    for k: parity_t do
      if fill.plane = DEPTH then
        depth_cell[fill.slot][k][fill.beat] := true;
      else
        stencil_cell[fill.slot][k][0] := true;
        stencil_cell[fill.slot][k][1] := true;
      endif;
    endfor;
    if fill.beat = beats(fill.plane) then
      slots[fill.plane][fill.slot].state := PRESENT;
      undefine fill;
      fill.valid := false;
    else
      fill.beat := fill.beat + 1;
    endif;
  endif;

  -- an eviction read waits while a fill beat takes its plane
  if evict.valid & !(fill.valid & fill.plane = evict.plane) then
    assert !buffered(evict.plane, evict.slot) "slot evicted under a buffered write";
    for k: parity_t do
      if evict.plane = DEPTH then
        assert depth_cell[evict.slot][k][evict.beat] "eviction reads a stale depth word";
      else
        assert stencil_cell[evict.slot][k][0] & stencil_cell[evict.slot][k][1]
          "eviction reads a stale stencil word";
      endif;
    endfor;
    if evict.beat = beats(evict.plane) then
      release_slot(evict.plane, evict.slot);
      undefine evict;
      evict.valid := false;
    else
      evict.beat := evict.beat + 1;
    endif;
  endif;

  -- advance
  if !x.freeze then
    if c_quad.valid then
      w_quad := c_quad;
    else
      vacate(w_quad);
    endif;
    c_quad := d_quad;
    if x.r_go then
      d_quad := r_quad;
    else
      vacate(d_quad);
    endif;
    if x.r_free then
      vacate(r_quad);
    endif;
    if x.t_to_r then
      r_quad := t_quad;
      undefine r_quad.released;
      undefine r_quad.entry;
      if t_quad.released then
        r_quad.rank := waits[t_quad.entry].rank;
        undefine waits[t_quad.entry];
        waits[t_quad.entry].valid := false;
      endif;
    endif;
    if x.t_to_r | x.t_parks then
      vacate(t_quad);
    endif;
    if x.rel_to_t then
      t_quad := release_quad;
      vacate(release_quad);
    elsif x.i_to_t then
      t_quad := in_quad;
      vacate(in_quad);
    endif;
  endif;

  -- the scoreboard releases one entry a cycle into the release register
  if !release_quad.valid & pick != WAIT_DEPTH then
    waits[pick].released := true;
    for o: entry_t do
      if waits[o].valid & waits[o].tile = waits[pick].tile then
        waits[o].linked := false;
      endif;
    endfor;
    release_quad.valid := true;
    release_quad.tile := waits[pick].tile;
    release_quad.pos := waits[pick].pos;
    release_quad.stencil_enable := waits[pick].stencil_enable;
    release_quad.slot := waits[pick].slot;
    release_quad.released := true;
    release_quad.entry := pick;
  endif;

  -- a fill or a victim request, chosen on the tags at the start of the cycle
  if event = 1 | event = 2 then
    fill.valid := true;
    fill.plane := event - 1;
    fill.slot := chosen;
    fill.beat := 0;
  elsif event = 3 | event = 4 then
    slots[event-3][chosen].victim := true;
    ask.valid := true;
    ask.plane := event - 3;
    ask.slot := chosen;
  endif;

  -- a new quad into I
  if input != 0 & !in_quad.valid then
    in_quad.rank := rank_of(((input - 1) / (POSITIONS*2)) % TILES);
    in_quad.valid := true;
    in_quad.tile := ((input - 1) / (POSITIONS*2)) % TILES;
    in_quad.pos := ((input - 1) / 2) % POSITIONS;
    in_quad.stencil_enable := (input - 1) % 2 = 1;
    in_quad.released := false;
  endif;

  derive();
end;

startstate
begin
  vacate(in_quad);
  vacate(release_quad);
  vacate(t_quad);
  vacate(r_quad);
  vacate(d_quad);
  vacate(c_quad);
  vacate(w_quad);
  for e: entry_t do
    undefine waits[e];
    waits[e].valid := false;
  endfor;
  for p: plane_t do
    for s: slot_t do
      undefine slots[p][s];
      slots[p][s].state := FREE;
    endfor;
    for k: parity_t do
      undefine buffer[p][k];
      buffer[p][k].valid := false;
    endfor;
  endfor;
  undefine depth_cell;
  undefine stencil_cell;
  undefine fill;
  fill.valid := false;
  undefine evict;
  evict.valid := false;
  undefine ask;
  ask.valid := false;
  derive();
end;

-- input 0 offers no quad, events 1 and 2 start a fill and 3 and 4 ask for a victim,
-- and foreign 1 and 2 give a plane's SRAMs to a tile outside the model for the cycle
ruleset input: input_t; event: event_t; foreign: foreign_t do
  rule "clock"
    (FOREIGN = 1 | foreign = 0)
    & (input = 0 | accepts[foreign])
    & (event = 0
       | (event <= 2 & fill_slot(event - 1) != SLOTS)
       | (event >= 3 & victim_slot(event - 3) != SLOTS))
  ==>
  begin
    cycle(input, event, foreign);
  end;
end;

invariant "a buffered write belongs to a present slot"
  forall p: plane_t do forall k: parity_t do
    !buffer[p][k].valid | slots[p][buffer[p][k].slot].state = PRESENT
  endforall endforall;
