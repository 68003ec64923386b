-- Slot pipeline of one layer in ldc_tile_tags, one rule firing per clock cycle

const
  PIXELS: 3;
  SLOTS: 2;
  TILES: 3;

type
  pixel_t: 0..PIXELS-1;
  count_t: 0..PIXELS;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  column_t: 0..1;
  ahead_t: 0..2;
  slot_state_t: enum { INVALID, PENDING, VALID };

  -- Tiles of a pixel: columns low and, when two is set, low + 1
  footprint_t: record
    covered: boolean;
    low: tile_t;
    two: boolean;
  end;

  entry_t: record
    state: slot_state_t;
    tile: tile_t;
    use_end: count_t;
  end;

  op_t: record
    valid: boolean;
    lookup: boolean;
    prefetch: boolean;
    last: boolean;
    tile: tile_t;
    set: footprint_t;
  end;

  -- What stage C writes in one cycle
  write_t: record
    alloc: boolean;
    alloc_slot: slot_t;
    alloc_tile: tile_t;
    alloc_end: count_t;
    own: boolean;
    own_slot: slot_t;
    broadcast: boolean;
    set: footprint_t;
    pixel_end: count_t;
  end;

var
  table: array[slot_t] of entry_t;
  outstanding: array[slot_t] of boolean;

  previous: footprint_t;
  queue_valid: boolean;
  queue_set: footprint_t;
  queue_todo: array[column_t] of boolean;
  last_set: footprint_t;
  prefetch_inflight: boolean;

  a: op_t;
  b: op_t;
  b_entry: entry_t;
  b_in_use: boolean;
  c: op_t;
  c_entry: entry_t;
  c_in_use: boolean;
  c_hit: boolean;
  c_free: boolean;

  completed: count_t;
  ahead: ahead_t;
  walker_progress: count_t;
  lane_progress: count_t;
  taken: count_t;
  footprints: array[pixel_t] of footprint_t;
  frame_done: boolean;

function slot_of(t: tile_t): slot_t;
begin
  return t % SLOTS;
end;

function has_column(f: footprint_t; k: column_t): boolean;
begin
  if !f.covered then
    return false;
  end;
  if k = 1 then
    return f.two;
  end;
  return true;
end;

function column_tile(f: footprint_t; k: column_t): tile_t;
begin
  return f.low + k;
end;

function needs(f: footprint_t; t: tile_t): boolean;
begin
  return exists k: column_t do has_column(f, k) & column_tile(f, k) = t end;
end;

function in_set(f: footprint_t; s: slot_t): boolean;
begin
  return exists k: column_t do has_column(f, k) & slot_of(column_tile(f, k)) = s end;
end;

-- Entry of slot s as stage C leaves it at the end of this cycle
function after_write(s: slot_t; e: entry_t; w: write_t): entry_t;
var r: entry_t;
begin
  r := e;
  if w.alloc & w.alloc_slot = s then
    r.state := PENDING;
    r.tile := w.alloc_tile;
    r.use_end := w.alloc_end;
  elsif (w.own & w.own_slot = s) | (w.broadcast & in_set(w.set, s)) then
    r.use_end := w.pixel_end;
  end;
  return r;
end;

function snoop_fill(s: slot_t; e: entry_t; fill: 0..SLOTS): entry_t;
var r: entry_t;
begin
  r := e;
  if fill = s & r.state = PENDING then
    r.state := VALID;
  end;
  return r;
end;

function entry_hit(e: entry_t; t: tile_t): boolean;
begin
  if e.state = INVALID then
    return false;
  end;
  return e.tile = t;
end;

-- A pending slot is never free; a prefetch never takes a slot of the last pixel
function entry_free(e: entry_t; in_use: boolean): boolean;
begin
  switch e.state
    case INVALID: return true;
    case PENDING: return false;
  else
    return e.use_end <= lane_progress & !in_use;
  endswitch;
end;

procedure clear_footprint(var f: footprint_t);
begin
  f.covered := false;
  undefine f.low;
  undefine f.two;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure start_frame();
begin
  for s: slot_t do
    table[s].state := INVALID;
    undefine table[s].tile;
    undefine table[s].use_end;
  end;
  clear_footprint(previous);
  clear_footprint(last_set);
  completed := 0;
  ahead := 0;
  walker_progress := 0;
  lane_progress := 0;
  taken := 0;
  frame_done := false;
end;

startstate
begin
  for s: slot_t do
    outstanding[s] := false;
  end;
  queue_valid := false;
  undefine queue_set;
  undefine queue_todo;
  prefetch_inflight := false;
  clear_op(a);
  clear_op(b);
  undefine b_entry;
  undefine b_in_use;
  clear_op(c);
  undefine c_entry;
  undefine c_in_use;
  undefine c_hit;
  undefine c_free;
  undefine footprints;
  start_frame();
end;

-- pixel_in: 0 no coordinate, 1 outside the layer, 2.. footprints
-- fill_in: slot whose fill_done arrives, SLOTS for none
-- prefetch_in: tile the prefetch engine offers, TILES for none
ruleset pixel_in: 0..6; fill_in: 0..SLOTS; lane_step: boolean; room: boolean; prefetch_in: 0..TILES do
  rule "clock"
    (pixel_in = 0 | (taken < PIXELS & !queue_valid))
    & (fill_in = SLOTS | outstanding[fill_in])
    & (prefetch_in = TILES | (taken < PIXELS & !prefetch_inflight))
    & (!lane_step | lane_progress < walker_progress)
  ==>
  var
    need: boolean;
    hold: boolean;
    advance: boolean;
    pixel_done: boolean;
    w: write_t;
    a_capture: entry_t;
    b_effective: entry_t;
    b_hit: boolean;
    b_free: boolean;
    next: op_t;
    last: boolean;
    issued: boolean;
    lane_ok: boolean;
    pixel: footprint_t;
    slot_pending: boolean;
    drained: boolean;
  begin
    -- Registered outputs as the lane and frame control see them this cycle
    slot_pending := exists s: slot_t do table[s].state = PENDING end;
    drained := taken = PIXELS & !queue_valid & !a.valid & !b.valid & !c.valid & !slot_pending;
    lane_ok := false;
    if lane_step then
      lane_ok := forall t: tile_t do
                   needs(footprints[lane_progress], t) -> table[slot_of(t)].state = VALID
                 end;
    end;

    if frame_done & lane_progress = PIXELS then
      assert pixel_in = 0 & fill_in = SLOTS & prefetch_in = TILES "input during frame start";
      start_frame();
    else

      -- Stage C decides from its registered hit and free
      need := false;
      hold := false;
      w.alloc := false;
      w.own := false;
      w.broadcast := false;
      undefine w.pixel_end;
      undefine w.alloc_slot;
      undefine w.alloc_tile;
      undefine w.alloc_end;
      undefine w.own_slot;
      undefine w.set;
      if c.valid then
        w.pixel_end := completed + 1;
        need := c.lookup & !c_hit;
        if c.prefetch then
          hold := need & c_free & !room;
        else
          hold := need & !(c_free & room);
        end;
        if need & c_free & room then
          w.alloc := true;
          w.alloc_slot := slot_of(c.tile);
          w.alloc_tile := c.tile;
          if c.prefetch then
            w.alloc_end := 0;
          else
            w.alloc_end := completed + 1;
          end;
        end;
        if !hold & c.lookup & !c.prefetch then
          w.own := true;
          w.own_slot := slot_of(c.tile);
        end;
        if !hold & c.last then
          w.broadcast := true;
          w.set := c.set;
        end;
      end;
      advance := !hold;
      pixel_done := false;
      if c.valid then
        pixel_done := !hold & c.last;
      end;

      -- Stage A reads the table, with C's writes and fill_done of this cycle bypassed
      if a.valid & a.lookup then
        a_capture := snoop_fill(slot_of(a.tile), after_write(slot_of(a.tile), table[slot_of(a.tile)], w), fill_in);
      else
        undefine a_capture;
      end;

      -- Stage B checks, with C's writes and fill_done of this cycle bypassed
      if b.valid & b.lookup then
        b_effective := snoop_fill(slot_of(b.tile), after_write(slot_of(b.tile), b_entry, w), fill_in);
        b_hit := entry_hit(b_effective, b.tile);
        b_free := entry_free(b_effective, b_in_use);
      else
        undefine b_effective;
        undefine b_hit;
        undefine b_free;
      end;

      -- Table writes
      for s: slot_t do
        if fill_in = s then
          assert !(w.alloc & w.alloc_slot = s) "fill_done and allocation on one slot";
          if table[s].state != PENDING then
            error "fill_done for a slot that is not pending";
          end;
          outstanding[s] := false;
        end;
        table[s] := snoop_fill(s, after_write(s, table[s], w), fill_in);
      end;
      if w.alloc then
        assert !outstanding[w.alloc_slot] "second fill in flight for one slot";
        outstanding[w.alloc_slot] := true;
      end;
      if c.valid then
        if c.prefetch & advance then
          prefetch_inflight := false;
        end;
      end;

      -- Sequencer: lookups of the queued pixel, else a prefetch
      clear_op(next);
      issued := false;
      if advance then
        if queue_valid then
          next.valid := true;
          next.prefetch := false;
          next.set := queue_set;
          next.lookup := false;
          for k: column_t do
            if !issued & queue_todo[k] then
              issued := true;
              next.lookup := true;
              next.tile := column_tile(queue_set, k);
              queue_todo[k] := false;
            end;
          end;
          last := forall k: column_t do !queue_todo[k] end;
          next.last := last;
          if last then
            last_set := queue_set;
            queue_valid := false;
            undefine queue_set;
            undefine queue_todo;
          end;
        elsif prefetch_in < TILES then
          next.valid := true;
          next.prefetch := true;
          next.lookup := true;
          next.last := false;
          next.tile := prefetch_in;
          next.set := last_set;
          prefetch_inflight := true;
        end;
      end;

      -- Pipeline registers
      if advance then
        if b.valid & b.lookup then
          c := b;
          c_entry := b_effective;
          c_hit := b_hit;
          c_free := b_free;
          c_in_use := b_in_use;
        elsif b.valid then
          c := b;
          undefine c_entry;
          undefine c_hit;
          undefine c_free;
          undefine c_in_use;
        else
          clear_op(c);
          undefine c_entry;
          undefine c_hit;
          undefine c_free;
          undefine c_in_use;
        end;
        if a.valid & a.lookup then
          b := a;
          b_entry := a_capture;
          b_in_use := false;
          if a.prefetch then
            b_in_use := in_set(a.set, slot_of(a.tile));
          end;
        elsif a.valid then
          b := a;
          undefine b_entry;
          undefine b_in_use;
        else
          clear_op(b);
          undefine b_entry;
          undefine b_in_use;
        end;
        a := next;
      else
        -- held: C re-evaluates free, B keeps its entry current
        c_entry := snoop_fill(slot_of(c.tile), c_entry, fill_in);
        c_free := entry_free(c_entry, c_in_use);
        if b.valid & b.lookup then
          b_entry := b_effective;
        end;
      end;

      -- Front end: the new tiles of a pixel are those the previous pixel did not use
      if pixel_in > 0 then
        pixel.covered := pixel_in > 1;
        switch pixel_in
          case 2: pixel.low := 0; pixel.two := false;
          case 3: pixel.low := 0; pixel.two := true;
          case 4: pixel.low := 1; pixel.two := false;
          case 5: pixel.low := 1; pixel.two := true;
          case 6: pixel.low := 2; pixel.two := false;
        else
          undefine pixel.low;
          undefine pixel.two;
        endswitch;
        queue_valid := true;
        queue_set := pixel;
        for k: column_t do
          queue_todo[k] := has_column(pixel, k) & !needs(previous, column_tile(pixel, k));
        end;
        previous := pixel;
        footprints[taken] := pixel;
        taken := taken + 1;
      end;

      -- Progress: walker_progress follows pixel completion one cycle later
      if pixel_done then
        completed := completed + 1;
      end;
      if ahead > 0 then
        walker_progress := walker_progress + 1;
        if !pixel_done then
          ahead := ahead - 1;
        end;
      elsif pixel_done then
        ahead := 1;
      end;

      -- Owning lane: passes a pixel once the walker has and every slot it needs is valid
      if lane_ok then
        undefine footprints[lane_progress];
        lane_progress := lane_progress + 1;
      end;

      frame_done := drained;
    end;
  end;
end;

-- Properties

invariant "every pixel between lane and walker has its tiles allocated"
  forall m: pixel_t do
    (lane_progress <= m & m < walker_progress) ->
      forall t: tile_t do
        needs(footprints[m], t) -> entry_hit(table[slot_of(t)], t)
      end
  end;

invariant "a slot is pending exactly while its fill is outstanding"
  forall s: slot_t do
    (table[s].state = PENDING) = outstanding[s]
  end;

invariant "lane never passes the walker"
  lane_progress <= walker_progress;

liveness "every frame ends"
  frame_done & lane_progress = PIXELS;
