-- Band accumulate, retire and clear rules, one rule per unit action

-- Units act in any interleaving, so every relative speed of lanes, scheduler,
-- bank, retirement and the two streams is covered. Rays move from dispatch to
-- a lane, updates from the lane to its request queue, to the bank pipeline and
-- into a voxel of the half that the ray's tag and line give. Slice numbers are
-- kept only for the checks and never steer the design's rules.

const
  LANES : 2;
  RAYS : 2;
  -- 2 steps pass too but take close to five minutes
  RAY_STEPS : 1;
  VOXELS : 2;
  PIPELINE : 2;
  VOXEL_QUEUE_DEPTH : 1;

  -- retirement starts once the last ray of the tag 1 view has drained
  RETIRE_RULE_WEAK : false;

  -- halves retire alternately, starting with half 1 after a clear
  RETIRE_IN_TURN : true;

  -- a skipped ray waits for its half like any other ray
  SKIP_HELD : true;

type
  lane_t : scalarset(LANES);
  half_t : 0..1;
  voxel_t : 0..VOXELS-1;
  tag_t : 0..3;
  ray_t : 0..RAYS-1;
  line_t : 0..3;
  -- slice number modulo 4, so that the two slices of one half differ
  slice_t : 0..3;
  content_t : 0..4;

  engine_t : enum { IDLE, INIT, RUNNING, STOPPING, RECOVER };
  half_state_t : enum { ACCUMULATING, DRAINING, RETIRING };
  kind_t : enum { EMPTY, UPDATE, RETIRE };

  lane_state_t : record
    active : boolean;
    slice : slice_t;
    steps : 1..RAY_STEPS;
    last : boolean;
  end;

  entry_t : record
    kind : kind_t;
    slice : slice_t;
    voxel : voxel_t;
    half : half_t;
    last : boolean;
  end;

  beat_t : record
    valid : boolean;
    slice : slice_t;
    last : boolean;
  end;

  half_record_t : record
    state : half_state_t;
    slice : slice_t;
  end;

var
  engine : engine_t;
  dispatch_open : boolean;
  line : line_t;
  tag : tag_t;
  ray : ray_t;
  lanes : array [lane_t] of lane_state_t;
  queues : array [lane_t] of entry_t;
  pipeline : array [0..PIPELINE-1] of entry_t;
  halves : array [half_t] of half_record_t;
  retire_pointer : 0..VOXELS;
  next_turn : half_t;
  voxels : array [half_t] of array [voxel_t] of content_t;
  voxel_queue : beat_t;

  next_retire : slice_t;
  calm : boolean;

const
  EMPTY_CONTENT : 4;

-- Slice of a ray of the given view: tags 0 and 1 finish slice n - 1
function ray_slice(t : tag_t) : slice_t;
begin
  if t < 2 then
    return (line + 3) % 4;
  endif;
  return line;
end;

function half_of(s : slice_t) : half_t;
begin
  return s % 2;
end;

function next_in_half(s : slice_t) : slice_t;
begin
  return (s + 2) % 4;
end;

function next_slice(s : slice_t) : slice_t;
begin
  return (s + 1) % 4;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.kind := EMPTY;
end;

function pipeline_count() : 0..PIPELINE;
var n : 0..PIPELINE;
begin
  n := 0;
  for i : 0..PIPELINE-1 do
    if pipeline[i].kind != EMPTY then n := n + 1; endif;
  endfor;
  return n;
end;

function retire_reads_in_flight() : 0..PIPELINE;
var n : 0..PIPELINE;
begin
  n := 0;
  for i : 0..PIPELINE-1 do
    if pipeline[i].kind = RETIRE then n := n + 1; endif;
  endfor;
  return n;
end;

procedure pipeline_push(e : entry_t);
var placed : boolean;
begin
  placed := false;
  for i : 0..PIPELINE-1 do
    if !placed & pipeline[i].kind = EMPTY then
      pipeline[i] := e;
      placed := true;
    endif;
  endfor;
  assert placed "bank pipeline overflow";
end;

-- Band control sees these from the units' registers
function holds_half(h : half_t) : boolean;
begin
  for l : lane_t do
    if lanes[l].active & half_of(lanes[l].slice) = h then return true; endif;
    if queues[l].kind = UPDATE & half_of(queues[l].slice) = h then return true; endif;
  endfor;
  for i : 0..PIPELINE-1 do
    if pipeline[i].kind = UPDATE & half_of(pipeline[i].slice) = h then return true; endif;
  endfor;
  return false;
end;

function holds_last_ray() : boolean;
begin
  for l : lane_t do
    if lanes[l].active & lanes[l].last then return true; endif;
    if queues[l].kind = UPDATE & queues[l].last then return true; endif;
  endfor;
  for i : 0..PIPELINE-1 do
    if pipeline[i].kind = UPDATE & pipeline[i].last then return true; endif;
  endfor;
  return false;
end;

function holds_slice(s : slice_t) : boolean;
begin
  for l : lane_t do
    if lanes[l].active & lanes[l].slice = s then return true; endif;
    if queues[l].kind = UPDATE & queues[l].slice = s then return true; endif;
  endfor;
  for i : 0..PIPELINE-1 do
    if pipeline[i].kind = UPDATE & pipeline[i].slice = s then return true; endif;
  endfor;
  return false;
end;

function drained() : boolean;
begin
  for l : lane_t do
    if lanes[l].active | queues[l].kind != EMPTY then return false; endif;
  endfor;
  return pipeline_count() = 0;
end;

function taking_rays() : boolean;
begin
  return (engine = RUNNING | engine = STOPPING) & dispatch_open;
end;

function next_ray_half() : half_t;
begin
  return half_of(ray_slice(tag));
end;

function dispatch_blocked() : boolean;
begin
  return taking_rays() & halves[next_ray_half()].state != ACCUMULATING;
end;

function retiring() : boolean;
begin
  return halves[0].state = RETIRING | halves[1].state = RETIRING;
end;

-- The scheduler holds the bank while a held ray waits for a retirement
function scheduler_hold() : boolean;
begin
  return dispatch_blocked() & retiring() & retire_pointer < VOXELS;
end;

procedure advance_dispatch();
begin
  if ray < RAYS - 1 then
    ray := ray + 1;
    return;
  endif;
  ray := 0;

  -- tag 1 view complete: its half waits for the drain
  if tag = 1 then
    assert halves[half_of(ray_slice(1))].state = ACCUMULATING "tag 1 view ends on a half that is not accumulating";
    halves[half_of(ray_slice(1))].state := DRAINING;
  endif;

  if tag < 3 then
    tag := tag + 1;
    return;
  endif;
  tag := 0;
  line := (line + 1) % 4;
  if engine = STOPPING then
    dispatch_open := false;
  endif;
end;

procedure clear_band();
begin
  assert drained() "band cleared with an update in flight";
  for h : half_t do
    for v : voxel_t do
      voxels[h][v] := EMPTY_CONTENT;
    endfor;
  endfor;
  line := 0;
  tag := 0;
  ray := 0;
  halves[0].state := ACCUMULATING;
  halves[0].slice := 0;
  halves[1].state := ACCUMULATING;
  halves[1].slice := 3;
  next_retire := 3;
  next_turn := 1;
  undefine retire_pointer;
  dispatch_open := true;
  engine := RUNNING;
end;

startstate "after reset"
begin
  engine := IDLE;
  dispatch_open := false;
  line := 0;
  tag := 0;
  ray := 0;
  for l : lane_t do
    undefine lanes[l];
    lanes[l].active := false;
    clear_entry(queues[l]);
  endfor;
  for i : 0..PIPELINE-1 do
    clear_entry(pipeline[i]);
  endfor;
  for h : half_t do
    halves[h].state := ACCUMULATING;
    undefine halves[h].slice;
    for v : voxel_t do
      voxels[h][v] := EMPTY_CONTENT;
    endfor;
  endfor;
  undefine retire_pointer;
  next_turn := 1;
  undefine voxel_queue;
  voxel_queue.valid := false;
  undefine next_retire;
  calm := false;
end;

-- Dispatch

ruleset l : lane_t do
rule "dispatch ray"
  taking_rays() & !lanes[l].active & halves[next_ray_half()].state = ACCUMULATING
==>
begin
  lanes[l].active := true;
  lanes[l].slice := ray_slice(tag);
  lanes[l].steps := RAY_STEPS;
  if RETIRE_RULE_WEAK then
    lanes[l].last := tag = 1 & ray = RAYS - 1;
  endif;
  advance_dispatch();
end;
end;

-- A ray with no extent is skipped without a lane
rule "skip ray"
  taking_rays() & (!SKIP_HELD | halves[next_ray_half()].state = ACCUMULATING)
==>
begin
  advance_dispatch();
end;

-- Lanes

ruleset l : lane_t; target : 0..VOXELS do
rule "lane step"
  lanes[l].active & (target = VOXELS | queues[l].kind = EMPTY)
==>
begin
  -- target VOXELS is a voxel outside the slice, dropped
  if target < VOXELS then
    queues[l].kind := UPDATE;
    queues[l].slice := lanes[l].slice;
    queues[l].voxel := target;
    undefine queues[l].half;
    if RETIRE_RULE_WEAK then
      queues[l].last := lanes[l].last;
    endif;
  endif;
  if lanes[l].steps = 1 then
    undefine lanes[l];
    lanes[l].active := false;
  else
    lanes[l].steps := lanes[l].steps - 1;
  endif;
end;
end;

-- Scheduler and crossbar

ruleset l : lane_t do
rule "grant"
  queues[l].kind = UPDATE & pipeline_count() < PIPELINE & !scheduler_hold()
==>
begin
  pipeline_push(queues[l]);
  clear_entry(queues[l]);
end;
end;

-- Retire reads take bank slots with room in the voxel queue

rule "retire read"
  retiring() & retire_pointer < VOXELS & pipeline_count() < PIPELINE &
  (voxel_queue.valid ? 1 : 0) + retire_reads_in_flight() < VOXEL_QUEUE_DEPTH
==>
var e : entry_t;
begin
  undefine e;
  e.kind := RETIRE;
  e.voxel := retire_pointer;
  if halves[0].state = RETIRING then e.half := 0; else e.half := 1; endif;
  pipeline_push(e);
  retire_pointer := retire_pointer + 1;
end;

-- Bank write, oldest operation first

rule "bank write"
  pipeline[0].kind != EMPTY
==>
var
  e : entry_t;
  h : half_t;
  content : content_t;
begin
  e := pipeline[0];
  for i : 0..PIPELINE-2 do
    pipeline[i] := pipeline[i + 1];
  endfor;
  clear_entry(pipeline[PIPELINE - 1]);

  if e.kind = UPDATE then
    h := half_of(e.slice);
    assert halves[h].state != RETIRING "update added into a retiring half";
    assert engine != INIT "update added during a clear";
    assert halves[h].slice = e.slice "update added into another slice";
    content := voxels[h][e.voxel];
    assert content = EMPTY_CONTENT | content = e.slice "voxel mixes two slices";
    voxels[h][e.voxel] := e.slice;
  else
    h := e.half;
    assert halves[h].state = RETIRING "retire read of a half that is not retiring";
    content := voxels[h][e.voxel];
    assert content = EMPTY_CONTENT | content = halves[h].slice "retired voxel holds another slice";
    voxels[h][e.voxel] := EMPTY_CONTENT;
    assert !voxel_queue.valid "voxel queue overflow";
    voxel_queue.valid := true;
    voxel_queue.slice := halves[h].slice;
    voxel_queue.last := e.voxel = VOXELS - 1;

    -- last zero written: the half takes the next slice
    if e.voxel = VOXELS - 1 then
      for v : voxel_t do
        assert voxels[h][v] = EMPTY_CONTENT "half reopened with a voxel not cleared";
      endfor;
      halves[h].state := ACCUMULATING;
      halves[h].slice := next_in_half(halves[h].slice);
      undefine retire_pointer;
    endif;
  endif;
end;

-- Slice stream

rule "slice beat"
  voxel_queue.valid
==>
begin
  undefine voxel_queue;
  voxel_queue.valid := false;
end;

-- Band control

ruleset h : half_t do
rule "retire start"
  (engine = RUNNING | engine = STOPPING) &
  halves[h].state = DRAINING & !retiring() &
  (RETIRE_RULE_WEAK ? !holds_last_ray() : !holds_half(h)) &
  (!RETIRE_IN_TURN | next_turn = h)
==>
begin
  assert !holds_slice(halves[h].slice) "retirement starts with an update of its slice in flight";
  assert !taking_rays() | ray_slice(tag) != halves[h].slice "retirement starts before every ray of its slice is dispatched";
  assert halves[h].slice = next_retire "slices retire out of belt order";
  next_retire := next_slice(next_retire);
  halves[h].state := RETIRING;
  retire_pointer := 0;
  next_turn := 1 - h;
end;
end;

rule "framing error"
  !calm & taking_rays()
==>
begin
  dispatch_open := false;
  if engine = RUNNING then
    engine := RECOVER;
  endif;
end;

rule "recovery clears the band"
  engine = RECOVER & drained() & !retiring()
==>
begin
  clear_band();
end;

rule "start"
  engine = IDLE
==>
begin
  engine := INIT;
end;

rule "initial clear"
  engine = INIT
==>
begin
  clear_band();
end;

rule "stop"
  !calm & (engine = RUNNING | engine = RECOVER)
==>
begin
  if engine = RECOVER | (tag = 0 & ray = 0) then
    dispatch_open := false;
  endif;
  engine := STOPPING;
end;

rule "stop completes"
  engine = STOPPING & !dispatch_open & drained() &
  halves[0].state = ACCUMULATING & halves[1].state = ACCUMULATING &
  !voxel_queue.valid
==>
begin
  engine := IDLE;
end;

-- From here on no framing error or stop arrives. A state in which no rule
-- is enabled is a deadlock, and without this rule a framing error would
-- always be enabled while a held ray waits.
rule "calm"
  !calm
==>
begin
  calm := true;
end;
