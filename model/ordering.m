-- ordering rules of rsu_top: turns, staging, peer credits, steps, slot reuse
--
-- left out of this model:
-- a contribution is 2 beats, not 64, and a source sends them in row order.
-- 2 slots with 2 tiles each, 3 peers, schedules of 1 to 3 steps that stay the
-- same for both tiles of a slot (no table writes or commits).
-- the peer ingress fifo has 2 entries, not PEER_CREDITS, and a credit pulse
-- reaches the link at once; a later pulse would only take choices from the peers.
-- the writeback ingress is its head alone, because no decision looks behind the
-- head, and the matrix unit sends one contribution at a time.
-- crossbar, slices and release merge are one step that adds a beat to its half
-- row in acceptance order (the slice pipeline model checks that order), and a
-- tile is released as a whole; sums are step counts, not values.
-- no ENABLE, resets, register port, STALL_LIMIT counter (a stalled head shows
-- as a deadlock), or bad and repeated sources.
-- a peer sends no beat of a slot's third tile before the first is released,
-- because one generation bit cannot tell the two apart in the staging tags.
-- every rule but the last moves the workload on, so a run without a stuck
-- state releases every tile.

const
  SLOTS: 2;
  PEERS: 3;
  STEPS: 3;
  BEATS: 2;
  TILES: 2;
  CREDITS: 2;
  BUFFERS: 2;

  -- false lets the peers break the limit of two early contributions
  RULE_KEPT: true;

type
  slot_t: 0..SLOTS-1;
  source_t: 0..PEERS;
  peer_t: 1..PEERS;
  step_t: 0..STEPS-1;
  length_t: 0..STEPS;
  row_t: 0..BEATS-1;
  count_t: 0..BEATS;
  tile_t: 0..TILES-1;
  tiles_done_t: 0..TILES;
  sent_t: 0..TILES*BEATS;
  buffer_t: 0..BUFFERS-1;
  contributions_t: 0..PEERS*SLOTS*TILES;

  beat_t: record
    source: source_t;
    slot: slot_t;
    row: row_t;
    tile: tile_t;
  end;

  slot_state_t: record
    generation: boolean;
    step: step_t;
    accepted: count_t;
    releasing: boolean;
    tile: tiles_done_t;
    added: array [row_t] of length_t;
  end;

  staging_t: record
    busy: boolean;
    source: peer_t;
    slot: slot_t;
    generation: boolean;
    written: count_t;
    held: array [row_t] of tile_t;
  end;

var
  configured: boolean;
  building: slot_t;
  schedule: array [slot_t] of array [step_t] of source_t;
  schedule_length: array [slot_t] of length_t;

  slots: array [slot_t] of slot_state_t;
  staging: array [buffer_t] of staging_t;
  local_head: beat_t;
  fifo: array [0..CREDITS-1] of beat_t;
  fifo_count: 0..CREDITS;

  link_credits: 0..CREDITS;
  local_sent: array [slot_t] of sent_t;
  peer_sent: array [peer_t] of array [slot_t] of sent_t;

-- schedule lookups

function step_of(q: slot_t; s: source_t): length_t;
begin
  for k: step_t do
    if k < schedule_length[q] then
      if schedule[q][k] = s then
        return k;
      endif;
    endif;
  endfor;
  return STEPS;
end;

function in_turn(s: source_t; q: slot_t): boolean;
begin
  if slots[q].tile = TILES then
    return false;
  endif;
  if slots[q].releasing then
    return false;
  endif;
  return schedule[q][slots[q].step] = s;
end;

-- staging lookups, on tags and arrival bits only

function tagged(b: buffer_t; s: peer_t; q: slot_t; g: boolean): boolean;
begin
  return staging[b].busy & staging[b].source = s & staging[b].slot = q & staging[b].generation = g;
end;

function holds_beats(b: buffer_t): boolean;
begin
  return exists r: row_t do !isundefined(staging[b].held[r]) endexists;
end;

function drain_pending(q: slot_t): boolean;
var s: source_t;
begin
  if slots[q].tile = TILES then
    return false;
  endif;
  if slots[q].releasing then
    return false;
  endif;
  s := schedule[q][slots[q].step];
  return exists b: buffer_t do tagged(b, s, q, slots[q].generation) & holds_beats(b) endexists;
end;

-- an early beat belongs to the slot's next tile when its step has passed, or
-- when the buffer for its step of this tile is already full
function early_generation(s: peer_t; q: slot_t): boolean;
var g: boolean;
begin
  g := slots[q].generation;
  if slots[q].releasing | step_of(q, s) <= slots[q].step then
    return !g;
  endif;
  if exists b: buffer_t do tagged(b, s, q, g) & staging[b].written = BEATS endexists then
    return !g;
  endif;
  return g;
end;

function staging_target(s: peer_t; q: slot_t): 0..BUFFERS;
var g: boolean;
begin
  g := early_generation(s, q);
  for b: buffer_t do
    if tagged(b, s, q, g) & staging[b].written < BEATS then
      return b;
    endif;
  endfor;
  for b: buffer_t do
    if !staging[b].busy then
      return b;
    endif;
  endfor;
  return BUFFERS;
end;

-- early contributions, as the senders count them

function current(p: peer_t; q: slot_t; t: tile_t): boolean;
begin
  return slots[q].tile = t & in_turn(p, q);
end;

function begun(p: peer_t; q: slot_t; t: tile_t): boolean;
begin
  if slots[q].tile != t then
    return slots[q].tile > t;
  endif;
  return slots[q].releasing | slots[q].step >= step_of(q, p);
end;

-- a contribution counts while it has staged beats, or beats at the unit before
-- its step has begun
function counted(p: peer_t; q: slot_t; t: tile_t): boolean;
begin
  if peer_sent[p][q] <= t * BEATS | slots[q].tile > t then
    return false;
  endif;
  if exists i: 0..CREDITS-1 do
    i < fifo_count & fifo[i].source = p & fifo[i].slot = q & fifo[i].tile = t
  endexists then
    if !begun(p, q, t) then
      return true;
    endif;
  endif;
  return exists b: buffer_t do
    staging[b].busy & staging[b].source = p & staging[b].slot = q
    & exists r: row_t do
      !isundefined(staging[b].held[r]) & staging[b].held[r] = t
    endexists
  endexists;
end;

function early_contributions(): contributions_t;
var n: contributions_t;
begin
  n := 0;
  for p: peer_t do
    for q: slot_t do
      for t: tile_t do
        if counted(p, q, t) then
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return n;
end;

function all_released(): boolean;
begin
  return forall q: slot_t do slots[q].tile = TILES endforall;
end;

-- crossbar and accumulation

procedure add(h: beat_t);
var q: slot_t;
var r: row_t;
begin
  q := h.slot;
  r := h.row;
  assert slots[q].tile < TILES & h.tile = slots[q].tile "beat added to a tile that is not its own";
  assert slots[q].added[r] < schedule_length[q] "beat added after the last step";
  assert schedule[q][slots[q].added[r]] = h.source "contribution added out of schedule order";
  assert slots[q].added[r] = slots[q].step "half row is not at the step of its slot";

  slots[q].added[r] := slots[q].added[r] + 1;
  slots[q].accepted := slots[q].accepted + 1;
  if slots[q].accepted = BEATS then
    if slots[q].step = schedule_length[q] - 1 then
      slots[q].releasing := true;
      undefine slots[q].accepted;
    else
      slots[q].step := slots[q].step + 1;
      slots[q].accepted := 0;
    endif;
  endif;
end;

procedure clear_slot(q: slot_t);
begin
  slots[q].step := 0;
  slots[q].accepted := 0;
  slots[q].releasing := false;
  for r: row_t do
    slots[q].added[r] := 0;
  endfor;
end;

procedure pop_fifo();
begin
  for i: 0..CREDITS-2 do
    fifo[i] := fifo[i+1];
  endfor;
  undefine fifo[CREDITS-1];
  fifo_count := fifo_count - 1;
  link_credits := link_credits + 1;
end;

startstate "reset"
begin
  configured := false;
  building := 0;
  undefine schedule;
  for q: slot_t do
    schedule_length[q] := 0;
    slots[q].tile := 0;
    slots[q].generation := false;
    clear_slot(q);
  endfor;

  for b: buffer_t do
    undefine staging[b];
    staging[b].busy := false;
  endfor;
  undefine local_head;
  undefine fifo;
  fifo_count := 0;

  link_credits := CREDITS;
  for q: slot_t do
    local_sent[q] := 0;
    for p: peer_t do
      peer_sent[p][q] := 0;
    endfor;
  endfor;
end;

-- schedule choice

function highest_peer(): source_t;
var n: source_t;
begin
  n := 0;
  for q: slot_t do
    for k: step_t do
      if k < schedule_length[q] then
        if schedule[q][k] > n then
          n := schedule[q][k];
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- the two slots and the peers are interchangeable, so a pair of schedules is
-- checked once: peers are numbered in order of first use, and a pair is
-- dropped when swapping the slots and renumbering gives a smaller pair
function swap_is_smaller(): boolean;
var name: array [source_t] of source_t;
var next: 0..PEERS+1;
var v: source_t;
begin
  if schedule_length[0] != schedule_length[1] then
    return schedule_length[1] < schedule_length[0];
  endif;

  undefine name;
  name[0] := 0;
  next := 1;
  for q: slot_t do
    for k: step_t do
      if k < schedule_length[q] then
        v := schedule[SLOTS-1-q][k];
        if isundefined(name[v]) then
          name[v] := next;
          next := next + 1;
        endif;
        if name[v] != schedule[q][k] then
          return name[v] < schedule[q][k];
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

ruleset s: source_t do
  rule "schedule step"
    !configured & schedule_length[building] < STEPS & step_of(building, s) = STEPS
    & s <= highest_peer() + 1
  ==>
  begin
    schedule[building][schedule_length[building]] := s;
    schedule_length[building] := schedule_length[building] + 1;
  end;
end;

rule "schedule set"
  !configured & schedule_length[building] > 0
==>
begin
  if building = SLOTS - 1 then
    configured := !swap_is_smaller();
    undefine building;
  else
    building := building + 1;
  endif;
end;

-- senders

ruleset q: slot_t do
  rule "local sends a beat"
    configured & isundefined(local_head.slot) & step_of(q, 0) < STEPS & local_sent[q] < TILES*BEATS
    & forall x: slot_t do x = q | local_sent[x] % BEATS = 0 endforall
  ==>
  begin
    local_head.source := 0;
    local_head.slot := q;
    local_head.row := local_sent[q] % BEATS;
    local_head.tile := local_sent[q] / BEATS;
    local_sent[q] := local_sent[q] + 1;
  end;
end;

ruleset p: peer_t; q: slot_t do
  rule "peer sends a beat"
    link_credits > 0 & configured & peer_sent[p][q] < TILES*BEATS
    & peer_sent[p][q] / BEATS <= slots[q].tile + 1 & step_of(q, p) < STEPS
    & (!RULE_KEPT
       | current(p, q, peer_sent[p][q] / BEATS)
       | counted(p, q, peer_sent[p][q] / BEATS)
       | early_contributions() < 2)
  ==>
  begin
    fifo[fifo_count].source := p;
    fifo[fifo_count].slot := q;
    fifo[fifo_count].row := peer_sent[p][q] % BEATS;
    fifo[fifo_count].tile := peer_sent[p][q] / BEATS;
    fifo_count := fifo_count + 1;
    link_credits := link_credits - 1;
    peer_sent[p][q] := peer_sent[p][q] + 1;
  end;
end;

-- writeback ingress head

rule "local head enters crossbar"
  !isundefined(local_head.slot) & in_turn(0, local_head.slot)
==>
begin
  add(local_head);
  undefine local_head;
end;

-- peer ingress head

rule "peer head enters crossbar"
  fifo_count > 0 & in_turn(fifo[0].source, fifo[0].slot) & !drain_pending(fifo[0].slot)
==>
begin
  assert !exists b: buffer_t do
      staging[b].busy & staging[b].slot = fifo[0].slot & staging[b].source = fifo[0].source
      & exists r: row_t do
        !isundefined(staging[b].held[r]) & staging[b].held[r] = slots[fifo[0].slot].tile
      endexists
    endexists "new peer beat overtakes a staged beat of its step";
  add(fifo[0]);
  pop_fifo();
end;

rule "peer head is staged"
  fifo_count > 0 & !in_turn(fifo[0].source, fifo[0].slot)
  & staging_target(fifo[0].source, fifo[0].slot) < BUFFERS
==>
var h: beat_t;
var b: buffer_t;
var g: boolean;
begin
  h := fifo[0];
  assert slots[h.slot].tile < TILES "beat for a slot that has no tile left";
  g := early_generation(h.source, h.slot);
  b := staging_target(h.source, h.slot);

  if !staging[b].busy then
    staging[b].busy := true;
    staging[b].source := h.source;
    staging[b].slot := h.slot;
    staging[b].generation := g;
    staging[b].written := 0;
  endif;
  assert isundefined(staging[b].held[h.row]) "staged half row arrives twice";
  assert forall r: row_t do isundefined(staging[b].held[r]) | staging[b].held[r] = h.tile endforall
    "staging buffer mixes two tiles";
  staging[b].held[h.row] := h.tile;
  staging[b].written := staging[b].written + 1;

  pop_fifo();
end;

-- staging drain, lowest row first

ruleset b: buffer_t do
  rule "staged beat drains"
    staging[b].busy & in_turn(staging[b].source, staging[b].slot)
    & staging[b].generation = slots[staging[b].slot].generation
  ==>
  var h: beat_t;
  var found: boolean;
  begin
    h.source := staging[b].source;
    h.slot := staging[b].slot;
    found := false;
    for r: row_t do
      if !found & !isundefined(staging[b].held[r]) then
        h.row := r;
        h.tile := staging[b].held[r];
        found := true;
      endif;
    endfor;
    add(h);

    undefine staging[b].held[h.row];
    if !holds_beats(b) then
      undefine staging[b];
      staging[b].busy := false;
    endif;
  end;
end;

-- release, whole tiles because no ordering decision depends on how far the
-- release of a tile has gone
ruleset q: slot_t do
  rule "tile released"
    slots[q].tile < TILES & slots[q].releasing
  ==>
  begin
    assert forall r: row_t do slots[q].added[r] = schedule_length[q] endforall
      "half row released before its last step";
    slots[q].tile := slots[q].tile + 1;
    if slots[q].tile = TILES then
      undefine slots[q].generation;
      undefine slots[q].step;
      undefine slots[q].accepted;
      undefine slots[q].releasing;
      undefine slots[q].added;
    else
      slots[q].generation := !slots[q].generation;
      clear_slot(q);
    endif;
  end;
end;

rule "all tiles released"
  all_released()
==>
begin
end;

-- properties

assume "each pair of schedules is checked once"
  configured | !isundefined(building);

invariant "credits conserved"
  link_credits + fifo_count = CREDITS;

invariant "staging tag names the tile of its beats"
  forall b: buffer_t do
    !staging[b].busy
    | forall r: row_t do
        isundefined(staging[b].held[r])
        | staging[b].held[r] = slots[staging[b].slot].tile
                               + (staging[b].generation = slots[staging[b].slot].generation ? 0 : 1)
      endforall
  endforall;

invariant "nothing left once every tile is released"
  !all_released()
  | (fifo_count = 0 & isundefined(local_head.slot) & forall b: buffer_t do !staging[b].busy endforall);

invariant "an early head never waits for a staging buffer under the rule"
  !RULE_KEPT | fifo_count = 0 | exists b: buffer_t do !staging[b].busy endexists
  | in_turn(fifo[0].source, fifo[0].slot) | staging_target(fifo[0].source, fifo[0].slot) < BUFFERS;

-- reached cases

cover "local head waits for its turn"
  !isundefined(local_head.slot) & !in_turn(0, local_head.slot);

cover "both staging buffers hold contributions"
  forall b: buffer_t do staging[b].busy endforall;

cover "beats of the next tile staged while the slot holds a tile"
  exists b: buffer_t do
    staging[b].busy & staging[b].generation != slots[staging[b].slot].generation
  endexists;

cover "peer head in turn waits for a drain"
  fifo_count > 0 & exists b: buffer_t do staging[b].busy endexists
  & in_turn(fifo[0].source, fifo[0].slot) & drain_pending(fifo[0].slot);

cover "partly staged contribution drains"
  exists b: buffer_t do
    staging[b].busy & staging[b].written < BEATS
    & in_turn(staging[b].source, staging[b].slot)
    & staging[b].generation = slots[staging[b].slot].generation
  endexists;
