const
  TILES: 1;
  SLOTS: 2;
  WAIT_DEPTH: 2;
  FILL_CREDITS: 1;
  WRITE_CREDITS: 2;

  -- with FLIP 1 every write flips the version bit of its tile and plane, and FLIP 0
  -- sets it, which keeps two tiles in bounds but shows only the loss of a first write
  FLIP: 1;

  -- release term, 0 base and 1 ECO 1
  RELEASE_TERM: 0;

  -- 0 is the design, and each other value removes one of its rules
  --   1 fill request sent before the bank's own writeback is accepted
  --   2 cleared writeback tracked only by its L2 writes
  --   3 no tile-state victim register
  --   4 eviction hold also applied to a started eviction
  --   5 no eviction hold, and parked quads lock only slots still filling
  --   6 the link to an older parked quad is taken from the bank's queue, not
  --     from the scoreboard's live entries
  --   7 no eviction hold
  VARIANT: 0;

  DEPTH: 0;
  STENCIL: 1;

type
  tile_t: scalarset(TILES);
  plane_t: 0..1;
  slot_t: scalarset(SLOTS);
  entry_t: scalarset(WAIT_DEPTH);
  count_t: 0..WAIT_DEPTH;

  slot_state_t: enum { FREE, FILLING, PRESENT, EVICTING };
  victim_t: enum { NO_VICTIM, ASKED, CANCELLED };

  slot_rec: record
    state: slot_state_t;
    tile: tile_t;
    data: boolean;
    dirty: boolean;
    victim: victim_t;
    requested: boolean;
  end;

  wait_rec: record
    valid: boolean;
    tile: tile_t;
    stencil_enable: boolean;
    slot: array [plane_t] of slot_t;
    rank: 0..WAIT_DEPTH-1;
    filled: array [plane_t] of boolean;
  end;

  score_rec: record
    valid: boolean;
    tile: tile_t;
    stencil_enable: boolean;
    slot: array [plane_t] of slot_t;
    linked: boolean;
    older: entry_t;
  end;

  park_rec: record
    entry: entry_t;
    linked: boolean;
  end;

  answer_rec: record
    valid: boolean;
    slot: slot_t;
  end;

  fill_request_rec: record
    valid: boolean;
    tile: tile_t;
    slot: slot_t;
  end;

  write_phase_t: enum { WRITE_PENDING, WRITE_SENT, WRITE_DONE };

  tracker_rec: record
    valid: boolean;
    tile: tile_t;
    plane: plane_t;
    data: boolean;
    write: write_phase_t;
    state_done: boolean;
  end;

  state_line_t: array [tile_t] of array [plane_t] of boolean;

  line_rec: record
    present: boolean;
    dirty: boolean;
    raw: state_line_t;
  end;

  victim_rec: record
    valid: boolean;
    sent: boolean;
    raw: state_line_t;
  end;

  l2_kind_t: enum { META, DATA };

  l2_write_rec: record
    kind: l2_kind_t;
    tile: tile_t;
    plane: plane_t;
    data: boolean;
    raw: state_line_t;
  end;

var
  -- bank
  slots: array [plane_t] of array [slot_t] of slot_rec;
  waits: array [entry_t] of wait_rec;
  fill_credits: array [plane_t] of 0..FILL_CREDITS;
  answer: array [plane_t] of answer_rec;

  -- scoreboard
  scores: array [entry_t] of score_rec;
  parks: array [0..WAIT_DEPTH-1] of park_rec;
  park_count: count_t;
  releases: array [0..WAIT_DEPTH-1] of entry_t;
  release_count: count_t;

  -- codec
  fill_queue: array [plane_t] of fill_request_rec;
  tracker: tracker_rec;
  line: line_rec;
  victim: victim_rec;

  -- L2 writes in flight, acknowledged in order
  writes: array [0..WRITE_CREDITS-1] of l2_write_rec;
  write_count: 0..WRITE_CREDITS;
  l2_data: array [tile_t] of array [plane_t] of boolean;
  l2_raw: state_line_t;

  -- value of the last quad write of each tile and plane
  latest: array [tile_t] of array [plane_t] of boolean;

function matches(p: plane_t; s: slot_t; t: tile_t): boolean;
begin
  return (slots[p][s].state = FILLING | slots[p][s].state = PRESENT) & slots[p][s].tile = t;
end;

-- a quad uses the slot its tile matches, or else a free one
function usable(p: plane_t; s: slot_t; t: tile_t): boolean;
begin
  return matches(p, s, t)
    | (slots[p][s].state = FREE & !exists o: slot_t do matches(p, o, t) endexists);
end;

function parked(t: tile_t): boolean;
begin
  return exists e: entry_t do waits[e].valid & waits[e].tile = t endexists;
end;

function hits(t: tile_t; depth_slot: slot_t; stencil_slot: slot_t): boolean;
begin
  return !parked(t)
    & slots[DEPTH][depth_slot].state = PRESENT & slots[DEPTH][depth_slot].tile = t
    & slots[STENCIL][stencil_slot].state = PRESENT & slots[STENCIL][stencil_slot].tile = t;
end;

function locked(p: plane_t; s: slot_t): boolean;
begin
  return exists e: entry_t do
    waits[e].valid & waits[e].slot[p] = s & (VARIANT != 5 | slots[p][s].state = FILLING)
  endexists;
end;

function evicting(t: tile_t; p: plane_t): boolean;
begin
  return exists s: slot_t do slots[p][s].state = EVICTING & slots[p][s].tile = t endexists;
end;

function tracked(t: tile_t; p: plane_t): boolean;
begin
  return tracker.valid & tracker.tile = t & tracker.plane = p
    & (VARIANT != 2 | tracker.write != WRITE_DONE);
end;

-- the evict message says whether the other plane is being filled or locked
function hold(t: tile_t; p: plane_t): boolean;
begin
  return VARIANT != 5 & VARIANT != 7
    & ((exists s: slot_t do
          (slots[1-p][s].state = FILLING | slots[1-p][s].state = PRESENT) & slots[1-p][s].tile = t
          & (slots[1-p][s].state = FILLING | locked(1-p, s))
        endexists)
       | (exists e: entry_t do scores[e].valid & scores[e].tile = t endexists));
end;

function holders(t: tile_t; p: plane_t): 0..SLOTS+1;
var n: 0..SLOTS+1;
begin
  n := 0;
  for s: slot_t do
    if (slots[p][s].state = PRESENT | slots[p][s].state = EVICTING) & slots[p][s].tile = t then
      n := n + 1;
    endif;
  endfor;
  if tracker.valid & tracker.tile = t & tracker.plane = p then
    n := n + 1;
  endif;
  return n;
end;

function quiet(): boolean;
begin
  return (forall e: entry_t do !waits[e].valid endforall)
    & (forall p: plane_t do
         !answer[p].valid & !fill_queue[p].valid
         & forall s: slot_t do slots[p][s].state != FILLING & slots[p][s].state != EVICTING endforall
       endforall)
    & park_count = 0 & release_count = 0 & !tracker.valid & !victim.valid & write_count = 0;
end;

-- quads

procedure update(p: plane_t; s: slot_t; t: tile_t);
begin
  assert slots[p][s].state = PRESENT & slots[p][s].tile = t "quad updates a slot that does not hold its tile";
  assert slots[p][s].data = latest[t][p] "quad reads a stale tile";
  slots[p][s].data := FLIP = 0 | !slots[p][s].data;
  slots[p][s].dirty := true;
  latest[t][p] := slots[p][s].data;
end;

procedure touch(p: plane_t; s: slot_t);
begin
  if slots[p][s].victim = ASKED then
    slots[p][s].victim := CANCELLED;
  endif;
end;

procedure hit(t: tile_t; stencil_enable: boolean; depth_slot: slot_t; stencil_slot: slot_t);
begin
  touch(DEPTH, depth_slot);
  touch(STENCIL, stencil_slot);
  update(DEPTH, depth_slot, t);
  if stencil_enable then
    update(STENCIL, stencil_slot, t);
  endif;
end;

-- allocate only in a plane with no matching slot
procedure wait(t: tile_t; stencil_enable: boolean; depth_slot: slot_t; stencil_slot: slot_t; e: entry_t);
var slot: array [plane_t] of slot_t;
begin
  slot[DEPTH] := depth_slot;
  slot[STENCIL] := stencil_slot;
  waits[e].rank := 0;
  for o: entry_t do
    if waits[o].valid & waits[o].tile = t then
      waits[e].rank := waits[e].rank + 1;
    endif;
  endfor;
  waits[e].valid := true;
  waits[e].tile := t;
  waits[e].stencil_enable := stencil_enable;
  for p: plane_t do
    if slots[p][slot[p]].state = FREE then
      slots[p][slot[p]].state := FILLING;
      slots[p][slot[p]].tile := t;
      slots[p][slot[p]].requested := false;
    else
      touch(p, slot[p]);
    endif;
    waits[e].slot[p] := slot[p];
    waits[e].filled[p] := slots[p][slot[p]].state = PRESENT;
  endfor;
  parks[park_count].entry := e;
  parks[park_count].linked := waits[e].rank > 0;
  park_count := park_count + 1;
end;

procedure free(p: plane_t; s: slot_t);
begin
  undefine slots[p][s];
  slots[p][s].state := FREE;
  slots[p][s].victim := NO_VICTIM;
end;

startstate
begin
  for p: plane_t do
    for s: slot_t do
      free(p, s);
    endfor;
    fill_credits[p] := FILL_CREDITS;
    undefine answer[p];
    answer[p].valid := false;
    undefine fill_queue[p];
    fill_queue[p].valid := false;
  endfor;
  for e: entry_t do
    undefine waits[e];
    waits[e].valid := false;
    undefine scores[e];
    scores[e].valid := false;
  endfor;
  undefine releases;
  release_count := 0;
  undefine parks;
  park_count := 0;
  undefine tracker;
  tracker.valid := false;
  undefine line;
  line.present := false;
  undefine victim;
  victim.valid := false;
  undefine writes;
  write_count := 0;
  for t: tile_t do
    for p: plane_t do
      l2_data[t][p] := false;
      l2_raw[t][p] := false;
      latest[t][p] := false;
    endfor;
  endfor;
end;

ruleset t: tile_t; stencil_enable: boolean; depth_slot: slot_t; stencil_slot: slot_t do
  rule "quad hits"
    hits(t, depth_slot, stencil_slot)
  ==>
  begin
    hit(t, stencil_enable, depth_slot, stencil_slot);
  end;

  ruleset e: entry_t do
    rule "quad parks"
      !waits[e].valid & !hits(t, depth_slot, stencil_slot)
      & usable(DEPTH, depth_slot, t) & usable(STENCIL, stencil_slot, t)
    ==>
    begin
      wait(t, stencil_enable, depth_slot, stencil_slot, e);
    end;
  end;
end;

-- scoreboard

rule "scoreboard takes park"
  park_count > 0
==>
var e: entry_t;
begin
  e := parks[0].entry;
  if scores[e].valid | !waits[e].valid then
    error "park for a live scoreboard entry or an empty queue entry";
  endif;
  scores[e].valid := true;
  scores[e].tile := waits[e].tile;
  scores[e].stencil_enable := waits[e].stencil_enable;
  scores[e].slot := waits[e].slot;
  scores[e].linked := false;

  -- link to the youngest live entry of the same tile
  if VARIANT = 6 then
    scores[e].linked := parks[0].linked;
  else
    for o: entry_t do
      if o != e & scores[o].valid & scores[o].tile = scores[e].tile
         & !(exists y: entry_t do y != e & scores[y].valid & scores[y].linked & scores[y].older = o endexists) then
        scores[e].linked := true;
        scores[e].older := o;
      endif;
    endfor;
  endif;

  for i: 0..WAIT_DEPTH-1 do
    if i + 1 < park_count then
      parks[i] := parks[i+1];
    else
      undefine parks[i];
    endif;
  endfor;
  park_count := park_count - 1;
end;

ruleset e: entry_t do
  rule "scoreboard releases"
    scores[e].valid & !scores[e].linked
    & slots[DEPTH][scores[e].slot[DEPTH]].state = PRESENT
    & (slots[STENCIL][scores[e].slot[STENCIL]].state = PRESENT
       | (RELEASE_TERM = 1 & !scores[e].stencil_enable))
  ==>
  begin
    for o: entry_t do
      if scores[o].valid & scores[o].linked
         & ((VARIANT != 6 & scores[o].older = e) | (VARIANT = 6 & scores[o].tile = scores[e].tile)) then
        scores[o].linked := false;
        undefine scores[o].older;
      endif;
    endfor;
    undefine scores[e];
    scores[e].valid := false;
    releases[release_count] := e;
    release_count := release_count + 1;
  end;
end;

rule "bank executes release"
  release_count > 0
==>
var e: entry_t; t: tile_t;
begin
  e := releases[0];
  if !waits[e].valid | scores[e].valid then
    error "release for an entry that is not parked";
  endif;
  t := waits[e].tile;
  assert waits[e].rank = 0 "quad released ahead of an older quad of its tile";
  for o: entry_t do
    if o != e & waits[o].valid & waits[o].tile = t then
      waits[o].rank := waits[o].rank - 1;
    endif;
  endfor;
  update(DEPTH, waits[e].slot[DEPTH], t);
  if waits[e].stencil_enable then
    update(STENCIL, waits[e].slot[STENCIL], t);
  endif;
  undefine waits[e];
  waits[e].valid := false;

  for i: 0..WAIT_DEPTH-1 do
    if i + 1 < release_count then
      releases[i] := releases[i+1];
    else
      undefine releases[i];
    endif;
  endfor;
  release_count := release_count - 1;
end;

-- eviction

ruleset p: plane_t; s: slot_t do
  -- a refused eviction changes nothing, so only agreed ones are modelled
  rule "scoreboard agrees to evict"
    slots[p][s].state = PRESENT & !locked(p, s) & !answer[p].valid & !hold(slots[p][s].tile, p)
  ==>
  begin
    slots[p][s].victim := ASKED;
    answer[p].valid := true;
    answer[p].slot := s;
  end;
end;

ruleset p: plane_t do
  rule "bank takes eviction agreement"
    answer[p].valid
  ==>
  var s: slot_t;
  begin
    s := answer[p].slot;
    if slots[p][s].victim = NO_VICTIM | slots[p][s].state != PRESENT then
      error "eviction answer for a slot that is not a victim";
    endif;
    if slots[p][s].victim = ASKED then
      assert !locked(p, s) "eviction of a locked slot";
      if slots[p][s].dirty then
        slots[p][s].state := EVICTING;
        slots[p][s].victim := NO_VICTIM;
      else
        free(p, s);
      endif;
    else
      slots[p][s].victim := NO_VICTIM;
    endif;
    undefine answer[p];
    answer[p].valid := false;
  end;
end;

-- writeback bus, with the tile buffer as credit and its acceptance as the ack

ruleset p: plane_t; s: slot_t do
  rule "bank sends writeback"
    slots[p][s].state = EVICTING & !tracker.valid
    & (VARIANT != 4 | !hold(slots[p][s].tile, p))
  ==>
  begin
    tracker.valid := true;
    tracker.tile := slots[p][s].tile;
    tracker.plane := p;
    tracker.data := slots[p][s].data;
    tracker.state_done := false;

    -- a tile equal to the clear value is written as cleared and makes no L2 data write
    if slots[p][s].data then
      tracker.write := WRITE_PENDING;
    else
      tracker.write := WRITE_DONE;
    endif;
    free(p, s);
  end;
end;

procedure retire();
begin
  if tracker.state_done & tracker.write = WRITE_DONE then
    undefine tracker;
    tracker.valid := false;
  endif;
end;

rule "codec writes writeback data"
  tracker.valid & tracker.write = WRITE_PENDING & write_count < WRITE_CREDITS
==>
begin
  writes[write_count].kind := DATA;
  writes[write_count].tile := tracker.tile;
  writes[write_count].plane := tracker.plane;
  writes[write_count].data := tracker.data;
  write_count := write_count + 1;
  tracker.write := WRITE_SENT;
end;

rule "codec writes tile state"
  tracker.valid & !tracker.state_done & (line.present | victim.valid)
==>
begin
  if !line.present then
    -- the line comes back from the victim register while its write is still due
    line.present := true;
    line.dirty := false;
    line.raw := victim.raw;
  endif;
  line.raw[tracker.tile][tracker.plane] := tracker.data;
  line.dirty := true;
  tracker.state_done := true;
  retire();
end;

-- fills

ruleset p: plane_t; s: slot_t do
  rule "bank sends fill request"
    slots[p][s].state = FILLING & !slots[p][s].requested & fill_credits[p] > 0
    & (VARIANT = 1 | !evicting(slots[p][s].tile, p))
  ==>
  begin
    if fill_queue[p].valid then
      error "fill queue overflow";
    endif;
    fill_credits[p] := fill_credits[p] - 1;
    fill_queue[p].valid := true;
    fill_queue[p].tile := slots[p][s].tile;
    fill_queue[p].slot := s;
    slots[p][s].requested := true;
  end;
end;

ruleset p: plane_t do
  rule "codec fills"
    fill_queue[p].valid & !tracked(fill_queue[p].tile, p) & (line.present | victim.valid)
  ==>
  var t: tile_t; s: slot_t; raw: boolean; data: boolean;
  begin
    t := fill_queue[p].tile;
    s := fill_queue[p].slot;
    if line.present then
      raw := line.raw[t][p];
    else
      raw := victim.raw[t][p];
    endif;
    data := raw & l2_data[t][p];

    if slots[p][s].state != FILLING | slots[p][s].tile != t | !slots[p][s].requested then
      error "fill for a slot that is not filling";
    endif;
    assert data = latest[t][p] "fill returns a stale tile";
    for e: entry_t do
      if waits[e].valid & waits[e].tile = t then
        assert !waits[e].filled[p] "plane of a parked quad filled twice";
        waits[e].filled[p] := true;
      endif;
    endfor;
    slots[p][s].state := PRESENT;
    slots[p][s].data := data;
    slots[p][s].dirty := false;
    undefine slots[p][s].requested;

    undefine fill_queue[p];
    fill_queue[p].valid := false;
    fill_credits[p] := fill_credits[p] + 1;
  end;
end;

-- tile-state cache

rule "codec reads tile-state line"
  !line.present & !victim.valid
  & ((exists p: plane_t do fill_queue[p].valid & !tracked(fill_queue[p].tile, p) endexists)
     | (tracker.valid & !tracker.state_done))
==>
begin
  line.present := true;
  line.dirty := false;
  line.raw := l2_raw;
end;

rule "codec evicts tile-state line"
  line.present & line.dirty & !victim.valid & (VARIANT != 3 | write_count < WRITE_CREDITS)
==>
begin
  if VARIANT = 3 then
    writes[write_count].kind := META;
    writes[write_count].raw := line.raw;
    write_count := write_count + 1;
  else
    victim.valid := true;
    victim.sent := false;
    victim.raw := line.raw;
  endif;
  undefine line;
  line.present := false;
end;

rule "codec writes tile-state victim"
  victim.valid & !victim.sent & write_count < WRITE_CREDITS
==>
begin
  writes[write_count].kind := META;
  writes[write_count].raw := victim.raw;
  write_count := write_count + 1;
  victim.sent := true;
end;

-- L2

rule "L2 acknowledges write"
  write_count > 0
==>
begin
  if writes[0].kind = META then
    l2_raw := writes[0].raw;
    if VARIANT != 3 then
      if !victim.valid | !victim.sent then
        error "tile-state write acknowledged with no victim";
      endif;
      undefine victim;
      victim.valid := false;
    endif;
  else
    l2_data[writes[0].tile][writes[0].plane] := writes[0].data;
    if !tracker.valid | tracker.write != WRITE_SENT then
      error "data write acknowledged with no writeback";
    endif;
    tracker.write := WRITE_DONE;
    retire();
  endif;
  for i: 0..WRITE_CREDITS-1 do
    if i + 1 < write_count then
      writes[i] := writes[i+1];
    else
      undefine writes[i];
    endif;
  endfor;
  write_count := write_count - 1;
end;

-- properties

invariant "one owner of each tile and plane"
  forall t: tile_t do forall p: plane_t do holders(t, p) <= 1 endforall endforall;

invariant "no two slots of a bank match one tile"
  forall p: plane_t do forall s: slot_t do forall o: slot_t do
    s = o
    | (slots[p][s].state != FILLING & slots[p][s].state != PRESENT)
    | (slots[p][o].state != FILLING & slots[p][o].state != PRESENT)
    | slots[p][s].tile != slots[p][o].tile
  endforall endforall endforall;

invariant "a parked quad's slots hold its tile"
  forall e: entry_t do forall p: plane_t do
    !waits[e].valid
    | ((slots[p][waits[e].slot[p]].state = FILLING | slots[p][waits[e].slot[p]].state = PRESENT)
       & slots[p][waits[e].slot[p]].tile = waits[e].tile)
  endforall endforall;

liveness "every parked quad and every transfer drains" quiet();
