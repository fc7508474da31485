-- ==========================================================================
-- wfu_messages.m: message model of intake, depth unit, replay and packer
-- ==========================================================================

-- Sizes
const
  QUADS        : 5;      -- quads early-tested in one run
  TILES        : 3;      -- tiles in one run, used in slot order
  PLACES       : 1;      -- quad positions in each slot
  LATE_LIMIT   : 2;      -- highest L
  HELD_LIMIT   : 3;      -- highest P
  FIFO_DEPTH   : 2;      -- pending entries in each slot
  TABLE_SIZE   : 2;      -- in-flight entries
  CREDITS      : 1;      -- re-test credits
  OPEN_WARPS   : 2;
  WARP_LANES   : 2;

-- Rule options
  FLUSH_TIMER      : true;   -- the flush timer is running
  COUNT_RELEASES   : true;   -- an early head also waits for releases on their way

type
  quad_t     : 0..QUADS - 1;
  seq_t      : 0..QUADS;
  slot_t     : 0..1;
  place_t    : 0..PLACES - 1;
  tile_t     : 0..TILES - 1;
  late_t     : 0..LATE_LIMIT;
  held_t     : 0..HELD_LIMIT;
  fifo_t     : 0..FIFO_DEPTH - 1;
  fifo_count_t : 0..FIFO_DEPTH;
  entry_t    : 0..TABLE_SIZE - 1;
  credit_t   : 0..CREDITS;
  warp_t     : 0..OPEN_WARPS - 1;
  warp_count_t : 0..OPEN_WARPS;
  lane_t     : 0..WARP_LANES - 1;
  lane_count_t : 0..WARP_LANES;

  status_t : enum {
    Unborn,     -- not yet early-tested
    Transit,    -- early-tested, not yet decided by the intake
    Held,       -- in its slot's pending FIFO
    Retest,     -- request at the depth unit
    Result,     -- result on its way back
    Queued,     -- in the replay side's in-order stage
    Placed,     -- in a warp of the packer
    Shading,    -- late quad sent, depth not yet written
    Retiring,   -- late quad written, retire on its way
    Done        -- sent, retired or dropped
  };

  quad_record : record
    status    : status_t;
    tile      : tile_t;
    place     : place_t;
    late      : boolean;
    pass      : boolean;    -- early mask, or result mask once re-tested
    tile_end  : boolean;
    replayed  : boolean;
    settled   : boolean;    -- the quad writes no more depth
    write_seq : seq_t;      -- first sequence tested after its last write
    entry     : entry_t;
  end;

  warp_record : record
    closed : boolean;
    tile   : tile_t;
    count  : lane_count_t;
    lanes  : array [lane_t] of quad_t;
  end;

  outcome_t : enum { WaitSlot, WaitHeld, WaitLate, WaitFifo, ToPacker, ToFifo, Drop };

var
  quads          : array [quad_t] of quad_record;

  -- depth unit and stream
  next_seq       : seq_t;
  stream_tile    : tile_t;
  stream_ended   : boolean;
  stream_closed  : boolean;
  credits_back   : credit_t;

  -- intake and scoreboard
  intake_seq     : seq_t;
  slot_tile      : array [slot_t] of tile_t;
  slot_ended     : array [slot_t] of boolean;
  late_count     : array [slot_t] of array [place_t] of late_t;
  held_count     : array [slot_t] of array [place_t] of held_t;
  release_count  : array [slot_t] of array [place_t] of late_t;
  stale_bound    : array [slot_t] of array [place_t] of seq_t;

  -- pending FIFO and replay
  fifo           : array [slot_t] of array [fifo_t] of quad_t;
  fifo_count     : array [slot_t] of fifo_count_t;
  table          : array [entry_t] of quad_t;
  credits        : credit_t;
  stage          : array [quad_t] of quad_t;
  stage_count    : seq_t;

  -- packer and warp stream
  warps          : array [warp_t] of warp_record;
  warp_count     : warp_count_t;
  last_sent      : array [tile_t] of array [place_t] of seq_t;

-- Lookups
function SlotOf(tile : tile_t) : slot_t;
begin
  return tile % 2;
end;

function Later(a : seq_t; b : seq_t) : seq_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function SlotHeld(s : slot_t) : boolean;
begin
  for x : place_t do
    if held_count[s][x] > 0 then
      return true;
    end;
  end;
  return false;
end;

function TileFinished(t : tile_t) : boolean;
var
  s : slot_t;
begin
  s := SlotOf(t);
  if isundefined(slot_tile[s]) then
    return false;
  end;
  if slot_tile[s] != t then
    return true;
  end;
  return slot_ended[s] & fifo_count[s] = 0 & !SlotHeld(s);
end;

function OutAt(s : slot_t; x : place_t) : boolean;
begin
  for e : entry_t do
    if !isundefined(table[e]) then
      if SlotOf(quads[table[e]].tile) = s & quads[table[e]].place = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreeEntry() : boolean;
begin
  for e : entry_t do
    if isundefined(table[e]) then
      return true;
    end;
  end;
  return false;
end;

-- Staleness references
function EarlierSettled(q : quad_t; need_seq : boolean) : boolean;
begin
  for e : quad_t do
    if e < q & !isundefined(quads[e].tile) then
      if quads[e].tile = quads[q].tile & quads[e].place = quads[q].place then
        if !quads[e].settled then
          return false;
        end;
        if need_seq & !isundefined(quads[e].write_seq) then
          if quads[e].write_seq > q then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- Packer placement
function Holds(w : warp_t; x : place_t) : boolean;
begin
  for l : lane_t do
    if l < warps[w].count then
      if quads[warps[w].lanes[l]].place = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function Target(q : quad_t) : warp_count_t;
var
  start : warp_count_t;
begin
  start := 0;
  for w : warp_t do
    if w < warp_count then
      if warps[w].tile = quads[q].tile & Holds(w, quads[q].place) then
        start := w + 1;
      end;
    end;
  end;
  for w : warp_t do
    if w >= start & w < warp_count then
      if !warps[w].closed & warps[w].tile = quads[q].tile then
        return w;
      end;
    end;
  end;
  return OPEN_WARPS;
end;

function CanPlace(q : quad_t) : boolean;
begin
  return Target(q) < OPEN_WARPS | warp_count < OPEN_WARPS;
end;

procedure Close(w : warp_t);
begin
  for v : warp_t do
    -- every older warp closes too, since warps leave in age order
    if v <= w & v < warp_count then
      warps[v].closed := true;
    end;
  end;
end;

procedure Place(q : quad_t);
var
  w : warp_count_t;
begin
  w := Target(q);
  if w = OPEN_WARPS then
    w := warp_count;
    warps[w].closed := false;
    warps[w].tile := quads[q].tile;
    warps[w].count := 0;
    warp_count := warp_count + 1;
  end;
  assert !Holds(w, quads[q].place) "two quads at one position in a warp";
  warps[w].lanes[warps[w].count] := q;
  warps[w].count := warps[w].count + 1;
  if warps[w].count = WARP_LANES then
    Close(w);
  end;
  quads[q].status := Placed;
end;

-- Intake decision
function Outcome(q : quad_t) : outcome_t;
var
  s : slot_t;
  x : place_t;
  stale : boolean;
begin
  s := SlotOf(quads[q].tile);
  x := quads[q].place;

  -- slot reuse
  if !isundefined(slot_tile[s]) then
    if slot_tile[s] != quads[q].tile & SlotHeld(s) then
      return WaitSlot;
    end;
  end;

  if quads[q].late then
    if held_count[s][x] > 0 then
      if held_count[s][x] = HELD_LIMIT then
        return WaitHeld;
      end;
      if fifo_count[s] = FIFO_DEPTH then
        return WaitFifo;
      end;
      return ToFifo;
    end;
    if late_count[s][x] = LATE_LIMIT then
      return WaitLate;
    end;
    return ToPacker;
  end;

  stale := late_count[s][x] > 0 | held_count[s][x] > 0 | q < stale_bound[s][x];
  if stale then
    if held_count[s][x] = HELD_LIMIT then
      return WaitHeld;
    end;
    if fifo_count[s] = FIFO_DEPTH then
      return WaitFifo;
    end;
    return ToFifo;
  end;
  if quads[q].pass then
    return ToPacker;
  end;
  return Drop;
end;

function Decides(outcome : outcome_t) : boolean;
begin
  return outcome = ToPacker | outcome = ToFifo | outcome = Drop;
end;

-- Stale bound
procedure WriteBound(s : slot_t; x : place_t; sequence : seq_t);
begin
  if sequence > intake_seq then
    stale_bound[s][x] := Later(stale_bound[s][x], sequence);
  end;
end;

-- State normalization
procedure Tidy();
begin
  for s : slot_t do
    for x : place_t do
      if stale_bound[s][x] <= intake_seq then
        stale_bound[s][x] := 0;
      end;
    end;
  end;

  for q : quad_t do
    if quads[q].status = Done then
      if !isundefined(quads[q].write_seq) then
        if quads[q].write_seq <= intake_seq then
          undefine quads[q].write_seq;
        end;
      end;
      undefine quads[q].late;
      undefine quads[q].pass;
      undefine quads[q].tile_end;
      undefine quads[q].replayed;
      undefine quads[q].entry;
      if isundefined(quads[q].write_seq) then
        undefine quads[q].tile;
        undefine quads[q].place;
        undefine quads[q].settled;
      end;
    end;
  end;
end;

-- Start
startstate "reset"
begin
  undefine quads;
  for q : quad_t do
    quads[q].status := Unborn;
  end;
  next_seq := 0;
  undefine stream_tile;
  stream_ended := true;
  stream_closed := false;
  credits_back := 0;

  intake_seq := 0;
  undefine slot_tile;
  undefine slot_ended;
  for s : slot_t do
    for x : place_t do
      late_count[s][x] := 0;
      held_count[s][x] := 0;
      release_count[s][x] := 0;
      stale_bound[s][x] := 0;
    end;
  end;

  undefine fifo;
  for s : slot_t do
    fifo_count[s] := 0;
  end;
  undefine table;
  credits := CREDITS;
  undefine stage;
  stage_count := 0;

  undefine warps;
  warp_count := 0;
  undefine last_sent;
end;

-- Early test
ruleset late : boolean; pass : boolean; x : place_t; tile_end : boolean do
  rule "early test"
    next_seq < QUADS & !stream_closed
    & (late -> pass)
    & (next_seq = QUADS - 1 -> tile_end)
    & (stream_ended -> isundefined(stream_tile) | stream_tile < TILES - 1)
  ==>
  var
    q : quad_t;
  begin
    q := next_seq;
    if stream_ended then
      if isundefined(stream_tile) then
        stream_tile := 0;
      else
        stream_tile := stream_tile + 1;
      end;
    end;
    quads[q].status := Transit;
    quads[q].tile := stream_tile;
    quads[q].place := x;
    quads[q].late := late;
    quads[q].pass := pass;
    quads[q].tile_end := tile_end;
    quads[q].replayed := false;
    quads[q].settled := false;
    stream_ended := quads[q].tile_end;
    next_seq := next_seq + 1;
    Tidy();
  end;
end;

rule "end of stream"
  !stream_closed & stream_ended
==>
begin
  stream_closed := true;
end;

-- Intake
rule "decide"
  intake_seq < next_seq
  & Decides(Outcome(intake_seq))
  & (Outcome(intake_seq) = ToPacker -> CanPlace(intake_seq))
==>
var
  q : quad_t;
  s : slot_t;
  x : place_t;
  outcome : outcome_t;
begin
  q := intake_seq;
  s := SlotOf(quads[q].tile);
  x := quads[q].place;
  outcome := Outcome(q);
  assert quads[q].status = Transit "decision of a quad not in transit";

  -- slot state
  slot_tile[s] := quads[q].tile;
  slot_ended[s] := quads[q].tile_end;

  switch outcome
  case ToFifo:
    held_count[s][x] := held_count[s][x] + 1;
    fifo[s][fifo_count[s]] := q;
    fifo_count[s] := fifo_count[s] + 1;
    quads[q].status := Held;
  case ToPacker:
    if quads[q].late then
      late_count[s][x] := late_count[s][x] + 1;
    else
      assert EarlierSettled(q, true) "direct early quad missed an earlier write";
      quads[q].settled := true;
    end;
    Place(q);
  case Drop:
    quads[q].settled := true;
    quads[q].status := Done;
  end;

  intake_seq := intake_seq + 1;
  Tidy();
end;

-- Replay head
ruleset s : slot_t do
  rule "issue head"
    fifo_count[s] > 0
    & !OutAt(s, quads[fifo[s][0]].place)
    & (quads[fifo[s][0]].late
       -> late_count[s][quads[fifo[s][0]].place]
          + release_count[s][quads[fifo[s][0]].place] < LATE_LIMIT)
    & (!quads[fifo[s][0]].late
       -> credits > 0 & FreeEntry()
          & late_count[s][quads[fifo[s][0]].place] = 0
          & (COUNT_RELEASES -> release_count[s][quads[fifo[s][0]].place] = 0))
  ==>
  var
    q : quad_t;
    x : place_t;
    e : entry_t;
  begin
    q := fifo[s][0];
    x := quads[q].place;

    -- pop
    for f : fifo_t do
      if f + 1 < fifo_count[s] then
        fifo[s][f] := fifo[s][f + 1];
      end;
    end;
    fifo_count[s] := fifo_count[s] - 1;
    undefine fifo[s][fifo_count[s]];

    if quads[q].late then
      release_count[s][x] := release_count[s][x] + 1;
      quads[q].status := Queued;
      stage[stage_count] := q;
      stage_count := stage_count + 1;
    else
      assert EarlierSettled(q, false) "re-test issued before an earlier write";
      e := 0;
      while !isundefined(table[e]) do
        e := e + 1;
      end;
      table[e] := q;
      quads[q].entry := e;
      credits := credits - 1;
      quads[q].status := Retest;
    end;
    Tidy();
  end;
end;

-- Depth unit re-test
ruleset q : quad_t; pass : boolean do
  rule "re-test"
    quads[q].status = Retest
  ==>
  begin
    quads[q].pass := pass;
    if pass then
      quads[q].write_seq := next_seq;
    end;
    quads[q].settled := true;
    quads[q].status := Result;
    credits_back := credits_back + 1;
    Tidy();
  end;
end;

rule "credit"
  credits_back > 0
==>
begin
  assert credits < CREDITS "credit above the limit";
  credits_back := credits_back - 1;
  credits := credits + 1;
end;

-- Result
ruleset q : quad_t do
  rule "result"
    quads[q].status = Result
  ==>
  var
    s : slot_t;
    x : place_t;
  begin
    s := SlotOf(quads[q].tile);
    x := quads[q].place;
    assert table[quads[q].entry] = q "result for an entry not in flight";
    undefine table[quads[q].entry];
    undefine quads[q].entry;
    if quads[q].pass then
      WriteBound(s, x, quads[q].write_seq);
    end;
    quads[q].status := Queued;
    stage[stage_count] := q;
    stage_count := stage_count + 1;
    Tidy();
  end;
end;

-- In-order stage
rule "leave replay side"
  stage_count > 0
  & ((quads[stage[0]].late | quads[stage[0]].pass) -> CanPlace(stage[0]))
==>
var
  q : quad_t;
  s : slot_t;
  x : place_t;
begin
  q := stage[0];
  s := SlotOf(quads[q].tile);
  x := quads[q].place;
  assert quads[q].status = Queued "in-order stage holds a quad not queued";

  -- pop
  for i : quad_t do
    if i + 1 < stage_count then
      stage[i] := stage[i + 1];
    end;
  end;
  stage_count := stage_count - 1;
  undefine stage[stage_count];

  assert held_count[s][x] > 0 "P below zero";
  held_count[s][x] := held_count[s][x] - 1;
  if quads[q].late then
    assert late_count[s][x] < LATE_LIMIT "L above its limit";
    late_count[s][x] := late_count[s][x] + 1;
    release_count[s][x] := release_count[s][x] - 1;
    Place(q);
  elsif quads[q].pass then
    quads[q].replayed := true;
    Place(q);
  else
    quads[q].status := Done;
  end;
  Tidy();
end;

-- Warp closing
ruleset w : warp_t do
  rule "flush timer"
    FLUSH_TIMER & w < warp_count & !warps[w].closed
  ==>
  begin
    Close(w);
  end;

  rule "tile finished"
    w < warp_count & !warps[w].closed & TileFinished(warps[w].tile)
  ==>
  begin
    Close(w);
  end;
end;

rule "open a warp"
  warp_count = OPEN_WARPS
  & exists w : warp_t do !warps[w].closed end
  & ((intake_seq < next_seq & Outcome(intake_seq) = ToPacker & !CanPlace(intake_seq))
     | (stage_count > 0 & (quads[stage[0]].late | quads[stage[0]].pass) & !CanPlace(stage[0])))
==>
var
  oldest : warp_count_t;
begin
  oldest := OPEN_WARPS;
  for w : warp_t do
    if oldest = OPEN_WARPS & !warps[w].closed then
      oldest := w;
    end;
  end;
  Close(oldest);
end;

-- Warp port
rule "send warp"
  warp_count > 0 & warps[0].closed
==>
var
  q : quad_t;
  t : tile_t;
  x : place_t;
begin
  for l : lane_t do
    if l < warps[0].count then
      q := warps[0].lanes[l];
      t := quads[q].tile;
      x := quads[q].place;
      assert quads[q].status = Placed "warp lane holds a quad not placed";
      if !isundefined(last_sent[t][x]) then
        assert last_sent[t][x] < q "quads at one position out of intake order";
      end;
      last_sent[t][x] := q;
      if quads[q].late then
        quads[q].status := Shading;
      else
        quads[q].status := Done;
      end;
    end;
  end;
  for w : warp_t do
    if w + 1 < warp_count then
      warps[w] := warps[w + 1];
    end;
  end;
  warp_count := warp_count - 1;
  undefine warps[warp_count];
  Tidy();
end;

-- Shader and retire
ruleset q : quad_t do
  rule "late depth write"
    quads[q].status = Shading
  ==>
  begin
    quads[q].write_seq := next_seq;
    quads[q].settled := true;
    quads[q].status := Retiring;
  end;

  rule "retire"
    quads[q].status = Retiring
  ==>
  var
    s : slot_t;
    x : place_t;
  begin
    s := SlotOf(quads[q].tile);
    x := quads[q].place;
    assert late_count[s][x] > 0 "retire at a late count of zero";
    late_count[s][x] := late_count[s][x] - 1;
    WriteBound(s, x, quads[q].write_seq);
    quads[q].status := Done;
    Tidy();
  end;
end;

-- Count reference
function CountsMatch(s : slot_t; x : place_t) : boolean;
var
  held : seq_t;
  late : seq_t;
  released : seq_t;
begin
  held := 0;
  late := 0;
  released := 0;
  for q : quad_t do
    if quads[q].status != Unborn & quads[q].status != Transit & quads[q].status != Done then
      if SlotOf(quads[q].tile) = s & quads[q].place = x then
        switch quads[q].status
        case Held, Retest, Result:
          held := held + 1;
        case Queued:
          held := held + 1;
          if quads[q].late then
            released := released + 1;
          end;
        case Placed, Shading, Retiring:
          if quads[q].late then
            late := late + 1;
          end;
        end;
      end;
    end;
  end;
  return held = held_count[s][x] & late = late_count[s][x] & released = release_count[s][x];
end;

-- Finished run
function Drained() : boolean;
begin
  return stream_closed & intake_seq = next_seq & credits = CREDITS
         & forall q : quad_t do
             quads[q].status = Unborn | quads[q].status = Done
           end;
end;

rule "rest"
  Drained()
==>
begin
end;

-- Properties
invariant "counts match the quads"
  forall s : slot_t do forall x : place_t do
    CountsMatch(s, x)
  end end;

-- Coverage
function Waits(outcome : outcome_t) : boolean;
begin
  return intake_seq < next_seq & Outcome(intake_seq) = outcome;
end;

cover "intake waits for slot reuse" Waits(WaitSlot);
cover "intake waits for P limit" Waits(WaitHeld);
cover "intake waits for L limit" Waits(WaitLate);
cover "intake waits for full FIFO" Waits(WaitFifo);
cover "intake waits for the packer"
  Waits(ToPacker) & !CanPlace(intake_seq);

cover "retire overtakes a quad in transit"
  exists q : quad_t do
    quads[q].status = Transit & q < stale_bound[SlotOf(quads[q].tile)][quads[q].place]
  end;

cover "results return out of order"
  exists q : quad_t do exists r : quad_t do
    q < r & quads[q].status = Result & quads[r].status = Queued & !quads[r].late
  end end;

cover "late quad released"
  exists q : quad_t do
    quads[q].status = Queued & quads[q].late
  end;

liveness "every quad leaves or is dropped"
  Drained();
