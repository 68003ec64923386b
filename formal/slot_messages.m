-- Slot protocol of ldc at message level: walker, AXI, decoders, fill, tags, lanes, frame control

-- Smallest size at which requests collide: tiles 0 and 2 share slot 0
const
  PIXELS: 3;
  LAYERS: 1;
  LANES: 2;
  SLOTS: 2;
  TILES: 3;
  OUTSTANDING: 2;
  SAMPLE_PIXELS: 2;

type
  pixel_t: 0..PIXELS-1;
  count_t: 0..PIXELS;
  layer_t: 0..LAYERS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  frame_t: 0..1;
  decoder_t: 0..1;
  queue_index_t: 0..OUTSTANDING-1;
  queue_count_t: 0..OUTSTANDING;

  -- 0 none, 1 {0}, 2 {1}, 3 {2}, 4 {0,1}, 5 {1,2}
  footprint_t: 0..5;

  slot_state_t: enum { INVALID, PENDING, VALID };

  -- use_end is the last pixel that uses the slot plus one, 0 for a prefetch
  tag_entry_t: record
    state: slot_state_t;
    tile: tile_t;
    use_end: count_t;
  end;

  bank_t: record
    complete: boolean;
    tile: tile_t;
    frame: frame_t;
  end;

  request_t: record
    layer: layer_t;
    slot: slot_t;
    tile: tile_t;
    frame: frame_t;
  end;

  decoder_stage_t: enum { EMPTY, RECEIVED, WRITING, FILLED };

  decoder_entry_t: record
    stage: decoder_stage_t;
    request: request_t;
  end;

var
  frame: frame_t;
  tags: array[layer_t] of array[slot_t] of tag_entry_t;
  bank: array[layer_t] of array[slot_t] of bank_t;

  -- Walker; footprints are kept until the owning lane passes the pixel
  walker_pixel: count_t;
  walker_busy: boolean;
  lookup: array[layer_t] of array[tile_t] of boolean;
  footprint: array[layer_t] of array[pixel_t] of footprint_t;
  current: array[layer_t] of footprint_t;

  -- Reads issued and not yet returned, oldest first
  queue: array[queue_index_t] of request_t;
  queue_count: queue_count_t;
  next_decoder: decoder_t;
  decoders: array[decoder_t] of decoder_entry_t;

  lane_progress: array[lane_t] of count_t;
  lane_checked: array[lane_t] of boolean;

function needs(f: footprint_t; t: tile_t): boolean;
begin
  switch f
    case 1: return t = 0;
    case 2: return t = 1;
    case 3: return t = 2;
    case 4: return t = 0 | t = 1;
    case 5: return t = 1 | t = 2;
  else
    return false;
  endswitch;
end;

function slot_of(t: tile_t): slot_t;
begin
  return t % SLOTS;
end;

function holds(l: layer_t; t: tile_t): boolean;
begin
  if tags[l][slot_of(t)].state = INVALID then
    return false;
  end;
  return tags[l][slot_of(t)].tile = t;
end;

-- Layer l is read by lane l >> 1
function owner(l: layer_t): lane_t;
begin
  return l / 2;
end;

-- A pending slot is never free, so each slot has at most one fill in flight
function slot_free(l: layer_t; s: slot_t): boolean;
begin
  switch tags[l][s].state
    case INVALID: return true;
    case PENDING: return false;
  else
    return tags[l][s].use_end <= lane_progress[owner(l)];
  endswitch;
end;

function in_use(f: footprint_t; s: slot_t): boolean;
begin
  return exists t: tile_t do needs(f, t) & slot_of(t) = s end;
end;

function in_flight(l: layer_t; s: slot_t): 0..OUTSTANDING + 2;
var n: 0..OUTSTANDING + 2;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].layer = l & queue[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for d: decoder_t do
    if decoders[d].stage != EMPTY then
      if decoders[d].request.layer = l & decoders[d].request.slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;


procedure push_request(l: layer_t; s: slot_t; t: tile_t);
begin
  assert queue_count < OUTSTANDING "request queue overflow";
  queue[queue_count].layer := l;
  queue[queue_count].slot := s;
  queue[queue_count].tile := t;
  queue[queue_count].frame := frame;
  queue_count := queue_count + 1;
end;

startstate
begin
  frame := 0;
  for l: layer_t do
    for s: slot_t do
      tags[l][s].state := INVALID;
      undefine tags[l][s].tile;
      undefine tags[l][s].use_end;
      bank[l][s].complete := false;
      undefine bank[l][s].tile;
      undefine bank[l][s].frame;
    end;
    for t: tile_t do
      lookup[l][t] := false;
    end;
    undefine footprint[l];
    current[l] := 0;
  end;
  for k: lane_t do
    lane_progress[k] := 0;
    lane_checked[k] := false;
  end;
  walker_pixel := 0;
  walker_busy := false;
  undefine queue;
  queue_count := 0;
  next_decoder := 0;
  for d: decoder_t do
    decoders[d].stage := EMPTY;
    undefine decoders[d].request;
  end;
end;

-- Walker

ruleset f: footprint_t do
  rule "walker takes a pixel"
    !walker_busy & walker_pixel < PIXELS
  ==>
  begin
    for l: layer_t do
      footprint[l][walker_pixel] := f;
      for t: tile_t do
        if needs(f, t) then
          if needs(current[l], t) then
            assert holds(l, t) "walker skips the lookup of a tile that is not resident";
          else
            lookup[l][t] := true;
          end;
        end;
      end;
    end;
    walker_busy := true;
  end;
end;

ruleset l: layer_t; t: tile_t do
  rule "walker hits"
    lookup[l][t] & holds(l, t)
  ==>
  begin
    tags[l][slot_of(t)].use_end := walker_pixel + 1;
    lookup[l][t] := false;
  end;

  rule "walker allocates and requests"
    lookup[l][t] & !holds(l, t) & slot_free(l, slot_of(t)) & queue_count < OUTSTANDING
  ==>
  begin
    tags[l][slot_of(t)].state := PENDING;
    tags[l][slot_of(t)].tile := t;
    tags[l][slot_of(t)].use_end := walker_pixel + 1;
    push_request(l, slot_of(t), t);
    lookup[l][t] := false;
  end;

  -- Any prefetch policy: between pixels, into a free slot that the last pixel does not use
  rule "walker prefetches"
    !walker_busy & walker_pixel < PIXELS & !holds(l, t)
    & slot_free(l, slot_of(t)) & !in_use(current[l], slot_of(t))
    & queue_count < OUTSTANDING
  ==>
  begin
    tags[l][slot_of(t)].state := PENDING;
    tags[l][slot_of(t)].tile := t;
    tags[l][slot_of(t)].use_end := 0;
    push_request(l, slot_of(t), t);
  end;
end;

rule "walker completes the pixel"
  walker_busy & forall l: layer_t do forall t: tile_t do !lookup[l][t] end end
==>
begin
  for l: layer_t do
    for t: tile_t do
      if needs(footprint[l][walker_pixel], t) then
        tags[l][slot_of(t)].use_end := walker_pixel + 1;
      end;
    end;
    current[l] := footprint[l][walker_pixel];
  end;
  walker_pixel := walker_pixel + 1;
  walker_busy := false;
end;

-- AXI: one ID, so read data returns in request order; tiles alternate between decoders

rule "fabric returns a tile"
  queue_count > 0 & decoders[next_decoder].stage = EMPTY
==>
begin
  decoders[next_decoder].stage := RECEIVED;
  decoders[next_decoder].request := queue[0];
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  next_decoder := 1 - next_decoder;
end;

-- Decode and fill; the two decoders run independently

ruleset d: decoder_t do
  rule "fill writes the first blocks"
    decoders[d].stage = RECEIVED
  ==>
  begin
    alias r: decoders[d].request do
      bank[r.layer][r.slot].complete := false;
      bank[r.layer][r.slot].tile := r.tile;
      bank[r.layer][r.slot].frame := r.frame;
    end;
    decoders[d].stage := WRITING;
  end;

  rule "fill writes the last blocks"
    decoders[d].stage = WRITING
  ==>
  begin
    alias r: decoders[d].request do
      bank[r.layer][r.slot].complete := true;
    end;
    decoders[d].stage := FILLED;
  end;

  rule "tags take fill_done"
    decoders[d].stage = FILLED
  ==>
  begin
    alias r: decoders[d].request do
      alias e: tags[r.layer][r.slot] do
        if e.state != PENDING then
          error "fill_done for a slot that is not pending";
        end;
        if e.tile != r.tile | r.frame != frame then
          error "fill_done for a slot that now waits for another tile";
        end;
        e.state := VALID;
      end;
    end;
    decoders[d].stage := EMPTY;
    undefine decoders[d].request;
  end;
end;

-- Lanes: layers 0 and 1 go to lane 0, 2 and 3 to lane 1. The sample file lets
-- one lane lead the other by SAMPLE_PIXELS pixels.

function lane_ready(k: lane_t): boolean;
begin
  return forall l: layer_t do
    owner(l) = k ->
      forall t: tile_t do
        needs(footprint[l][lane_progress[k]], t) -> tags[l][slot_of(t)].state = VALID
      end
  end;
end;

ruleset k: lane_t do
  rule "lane checks its slots"
    !lane_checked[k] & lane_progress[k] < walker_pixel & lane_ready(k)
  ==>
  begin
    lane_checked[k] := true;
  end;

  rule "lane reads the banks"
    lane_checked[k] & lane_progress[k] < lane_progress[1 - k] + SAMPLE_PIXELS
  ==>
  var s: slot_t;
  begin
    for l: layer_t do
      if owner(l) = k then
        for t: tile_t do
          if needs(footprint[l][lane_progress[k]], t) then
            s := slot_of(t);
            assert tags[l][s].state = VALID & tags[l][s].tile = t "lane reads a slot that holds another tile";
            assert bank[l][s].complete "lane reads a slot whose fill is incomplete";
            assert bank[l][s].tile = t & bank[l][s].frame = frame "lane reads the wrong tile data";
          end;
        end;
      end;
    end;
    for l: layer_t do
      if owner(l) = k then
        undefine footprint[l][lane_progress[k]];
      end;
    end;
    lane_progress[k] := lane_progress[k] + 1;
    lane_checked[k] := false;
  end;
end;

-- Frame control: frame_end_ok needs the walker done with no slot pending, and both lanes done

rule "frame start clears every slot"
  walker_pixel = PIXELS & !walker_busy
  & forall k: lane_t do lane_progress[k] = PIXELS end
  & forall l: layer_t do forall s: slot_t do tags[l][s].state != PENDING end end
==>
begin
  frame := 1 - frame;
  for l: layer_t do
    for s: slot_t do
      tags[l][s].state := INVALID;
      undefine tags[l][s].tile;
      undefine tags[l][s].use_end;
    end;
    current[l] := 0;
  end;
  for k: lane_t do
    lane_progress[k] := 0;
  end;
  walker_pixel := 0;
end;

-- Properties

invariant "valid slot holds its complete tile"
  forall l: layer_t do forall s: slot_t do
    tags[l][s].state = VALID ->
      (bank[l][s].complete & bank[l][s].tile = tags[l][s].tile & bank[l][s].frame = frame)
  end end;

invariant "pending slot has exactly one fill in flight"
  forall l: layer_t do forall s: slot_t do
    (tags[l][s].state = PENDING -> in_flight(l, s) = 1)
    & (tags[l][s].state != PENDING -> in_flight(l, s) = 0)
  end end;

invariant "lanes never pass the walker"
  forall k: lane_t do lane_progress[k] <= walker_pixel end;

liveness "every frame ends"
  walker_pixel = PIXELS & !walker_busy
  & forall k: lane_t do lane_progress[k] = PIXELS end;
