-- ==========================================================================
-- wfu_pipeline.m: cycle model of scoreboard and replay pipeline
-- ==========================================================================

-- Sizes
const
  QUADS        : 4;      -- quads early-tested in one run
  PLACES       : 2;      -- quad positions, one slot
  LATE_LIMIT   : 2;      -- highest L
  HELD_LIMIT   : 3;      -- highest P
  FIFO_DEPTH   : 3;      -- pending entries
  TABLE_SIZE   : 2;      -- in-flight entries
  CREDITS      : 2;      -- re-test credits
  PREFETCH     : 2;      -- prefetch entries

-- Rule options
  COUNT_RELEASES   : true;   -- an early head also waits for releases on their way
  FORWARD_QUAD0    : true;   -- quad 1 sees the counts after quad 0

type
  quad_t     : 0..QUADS - 1;
  seq_t      : 0..QUADS;
  place_t    : 0..PLACES - 1;
  late_t     : 0..LATE_LIMIT;
  held_t     : 0..HELD_LIMIT;
  fifo_t     : 0..FIFO_DEPTH - 1;
  fifo_count_t : 0..FIFO_DEPTH;
  entry_t    : 0..TABLE_SIZE - 1;
  credit_t   : 0..CREDITS;
  bank_t     : 0..1;
  beat_t     : 0..2;
  delta_t    : 0..4;

  status_t : enum {
    Unborn,      -- not yet early-tested
    Transit,     -- early-tested, not yet in the beat register
    Beat,        -- in the beat register
    Direct,      -- decided for the packer, one stage on its way
    Held,        -- in the pending FIFO
    Requested,   -- re-test request at the depth unit
    ResultBack,  -- result on its way to the port
    ResultPort,  -- result on the port in this cycle
    ResultReg,   -- result in the result register
    Queued,      -- in the in-order stage
    Placed,      -- late quad in a warp, depth not yet written
    RetireBack,  -- retire on its way to the port
    RetirePort,  -- retire on the port in this cycle
    RetireReg,   -- retire in the retire register
    Done         -- sent, retired or dropped
  };

  bank_state_t : enum {
    Fresh,       -- written in the next cycle
    Waiting,     -- lost its bank to a read
    Stored,
    Prefetched
  };

  quad_record : record
    status    : status_t;
    place     : place_t;
    late      : boolean;
    pass      : boolean;
    settled   : boolean;    -- the quad writes no more depth
    write_seq : seq_t;      -- first sequence tested after its last write
    entry     : entry_t;
  end;

  fifo_record : record
    quad  : quad_t;
    state : bank_state_t;
    bank  : bank_t;
  end;

var
  quads          : array [quad_t] of quad_record;

  -- depth unit and stream
  next_seq       : seq_t;
  stream_closed  : boolean;
  credits_back   : credit_t;

  -- intake
  intake_seq     : seq_t;
  beat_count     : beat_t;
  direct         : array [beat_t] of quad_t;
  direct_count   : beat_t;
  retire_port    : array [0..1] of quad_t;
  result_port    : quad_t;
  credit_port    : boolean;
  retire_register : array [0..1] of quad_t;
  result_register : quad_t;

  -- scoreboard
  late_count     : array [place_t] of late_t;
  held_count     : array [place_t] of held_t;
  release_count  : array [place_t] of late_t;
  stale_bound    : array [place_t] of seq_t;

  -- pending FIFO and replay
  fifo           : array [fifo_t] of fifo_record;
  fifo_count     : fifo_count_t;
  next_bank      : bank_t;
  table          : array [entry_t] of quad_t;
  credits        : credit_t;
  stage          : array [quad_t] of quad_t;
  stage_count    : seq_t;

  -- warp order
  last_placed    : array [place_t] of seq_t;

-- Lookups
function Later(a : seq_t; b : seq_t) : seq_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function OutAt(x : place_t) : boolean;
begin
  for e : entry_t do
    if !isundefined(table[e]) then
      if quads[table[e]].place = x then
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

function WriteWaits() : boolean;
begin
  for f : fifo_t do
    if f < fifo_count then
      if fifo[f].state = Waiting then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Staleness references
function EarlierSettled(q : quad_t; need_seq : boolean) : boolean;
begin
  for e : quad_t do
    if e < q & !isundefined(quads[e].place) then
      if quads[e].place = quads[q].place then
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

-- Warp order
procedure Place(q : quad_t);
var
  x : place_t;
begin
  x := quads[q].place;
  if !isundefined(last_placed[x]) then
    assert last_placed[x] < q "quads at one position out of intake order";
  end;
  last_placed[x] := q;
  if quads[q].late then
    quads[q].status := Placed;
  else
    quads[q].status := Done;
  end;
end;

-- State normalization
procedure Tidy();
begin
  for x : place_t do
    if stale_bound[x] <= intake_seq then
      stale_bound[x] := 0;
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
      undefine quads[q].entry;
      if isundefined(quads[q].write_seq) then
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
  stream_closed := false;
  credits_back := 0;

  intake_seq := 0;
  beat_count := 0;
  undefine direct;
  direct_count := 0;
  undefine retire_port;
  undefine result_port;
  credit_port := false;
  undefine retire_register;
  undefine result_register;

  for x : place_t do
    late_count[x] := 0;
    held_count[x] := 0;
    release_count[x] := 0;
    stale_bound[x] := 0;
  end;

  undefine fifo;
  fifo_count := 0;
  next_bank := 0;
  undefine table;
  credits := CREDITS;
  undefine stage;
  stage_count := 0;

  undefine last_placed;
end;

-- Depth unit early test
ruleset late : boolean; pass : boolean; x : place_t do
  rule "early test"
    next_seq < QUADS & !stream_closed & (late -> pass)
  ==>
  var
    q : quad_t;
  begin
    q := next_seq;
    quads[q].status := Transit;
    quads[q].place := x;
    quads[q].late := late;
    quads[q].pass := pass;
    quads[q].settled := false;
    next_seq := next_seq + 1;
  end;
end;

rule "end of stream"
  !stream_closed
==>
begin
  stream_closed := true;
end;

-- Depth unit re-test
ruleset q : quad_t; pass : boolean do
  rule "re-test"
    quads[q].status = Requested
  ==>
  begin
    quads[q].pass := pass;
    if pass then
      quads[q].write_seq := next_seq;
    end;
    quads[q].settled := true;
    quads[q].status := ResultBack;
    credits_back := credits_back + 1;
  end;
end;

-- Shader depth write
ruleset q : quad_t do
  rule "late depth write"
    quads[q].status = Placed
  ==>
  begin
    quads[q].write_seq := next_seq;
    quads[q].settled := true;
    quads[q].status := RetireBack;
  end;
end;

-- Depth unit ports
-- Port values are set between clock edges and sampled by the next cycle.
ruleset q : quad_t do
  rule "retire on the port"
    quads[q].status = RetireBack & isundefined(retire_port[1])
  ==>
  begin
    if isundefined(retire_port[0]) then
      retire_port[0] := q;
    else
      retire_port[1] := q;
    end;
    quads[q].status := RetirePort;
  end;

  rule "result on the port"
    quads[q].status = ResultBack & isundefined(result_port)
  ==>
  begin
    result_port := q;
    quads[q].status := ResultPort;
  end;
end;

rule "credit on the port"
  credits_back > 0 & !credit_port
==>
begin
  credit_port := true;
  credits_back := credits_back - 1;
end;

-- One clock cycle
ruleset offer : beat_t do
  rule "cycle"
    offer > 0 -> intake_seq + beat_count + offer <= next_seq
  ==>
  var
    late_seen   : array [place_t] of late_t;
    held_seen   : array [place_t] of held_t;
    late_up     : array [place_t] of delta_t;
    late_down   : array [place_t] of delta_t;
    held_up     : array [place_t] of delta_t;
    held_down   : array [place_t] of delta_t;
    release_up  : array [place_t] of delta_t;
    release_down : array [place_t] of delta_t;
    decided     : beat_t;
    blocked     : boolean;
    q           : quad_t;
    x           : place_t;
    stale       : boolean;
    new_direct  : array [beat_t] of quad_t;
    new_direct_count : beat_t;
    free_fifo   : fifo_count_t;
    stage_head  : seq_t;
    pushed_result : seq_t;
    pushed_release : seq_t;
    head        : seq_t;
    e           : entry_t;
    read_bank   : seq_t;
    prefetched  : fifo_count_t;
    bank_used   : array [bank_t] of boolean;
    start_fifo  : fifo_count_t;
    write_waited : boolean;
  begin
    write_waited := WriteWaits();
    for y : place_t do
      late_up[y] := 0;
      late_down[y] := 0;
      held_up[y] := 0;
      held_down[y] := 0;
      release_up[y] := 0;
      release_down[y] := 0;
      late_seen[y] := late_count[y];
      held_seen[y] := held_count[y];
    end;
    undefine new_direct;
    new_direct_count := 0;
    pushed_result := QUADS;
    pushed_release := QUADS;
    start_fifo := fifo_count;

    -- SRAM read and writes
    read_bank := QUADS;
    prefetched := 0;
    for f : fifo_t do
      if f < start_fifo then
        if fifo[f].state = Prefetched then
          prefetched := prefetched + 1;
        end;
      end;
    end;
    if prefetched < start_fifo & prefetched < PREFETCH then
      if fifo[prefetched].state = Stored then
        read_bank := fifo[prefetched].bank;
        fifo[prefetched].state := Prefetched;
      end;
    end;
    for b : bank_t do
      bank_used[b] := read_bank = b;
    end;
    for f : fifo_t do
      if f < start_fifo then
        if fifo[f].state = Fresh | fifo[f].state = Waiting then
          if bank_used[fifo[f].bank] then
            fifo[f].state := Waiting;
          else
            bank_used[fifo[f].bank] := true;
            fifo[f].state := Stored;
          end;
        end;
      end;
    end;

    -- Replay head
    head := QUADS;
    if start_fifo > 0 & prefetched > 0 then
      q := fifo[0].quad;
      x := quads[q].place;
      if !OutAt(x) then
        if quads[q].late then
          if late_count[x] + release_count[x] < LATE_LIMIT then
            head := q;
            release_up[x] := 1;
            quads[q].status := Queued;
            pushed_release := q;
          end;
        else
          if late_count[x] = 0 & (COUNT_RELEASES -> release_count[x] = 0)
             & credits > 0 & FreeEntry() then
            head := q;
            assert EarlierSettled(q, false) "re-test issued before an earlier write";
            e := 0;
            while !isundefined(table[e]) do
              e := e + 1;
            end;
            table[e] := q;
            quads[q].entry := e;
            credits := credits - 1;
            quads[q].status := Requested;
          end;
        end;
      end;
      if head < QUADS then
        for f : fifo_t do
          if f + 1 < fifo_count then
            fifo[f] := fifo[f + 1];
          end;
        end;
        fifo_count := fifo_count - 1;
        undefine fifo[fifo_count];
      end;
    end;

    -- Intake decision
    decided := 0;
    blocked := write_waited;
    free_fifo := FIFO_DEPTH - start_fifo;
    for i : beat_t do
      if i < beat_count & !blocked then
        q := intake_seq + i;
        x := quads[q].place;
        if !FORWARD_QUAD0 then
          late_seen[x] := late_count[x];
          held_seen[x] := held_count[x];
        end;
        if quads[q].late then
          if held_seen[x] > 0 then
            if held_seen[x] = HELD_LIMIT | free_fifo = 0 then
              blocked := true;
            else
              free_fifo := free_fifo - 1;
              held_seen[x] := held_seen[x] + 1;
              held_up[x] := held_up[x] + 1;
              fifo[fifo_count].quad := q;
              fifo[fifo_count].state := Fresh;
              fifo[fifo_count].bank := next_bank;
              fifo_count := fifo_count + 1;
              next_bank := 1 - next_bank;
              quads[q].status := Held;
            end;
          elsif late_seen[x] = LATE_LIMIT then
            blocked := true;
          else
            late_seen[x] := late_seen[x] + 1;
            late_up[x] := late_up[x] + 1;
            new_direct[new_direct_count] := q;
            new_direct_count := new_direct_count + 1;
            quads[q].status := Direct;
          end;
        else
          stale := late_seen[x] > 0 | held_seen[x] > 0 | q < stale_bound[x];
          if stale then
            if held_seen[x] = HELD_LIMIT | free_fifo = 0 then
              blocked := true;
            else
              free_fifo := free_fifo - 1;
              held_seen[x] := held_seen[x] + 1;
              held_up[x] := held_up[x] + 1;
              fifo[fifo_count].quad := q;
              fifo[fifo_count].state := Fresh;
              fifo[fifo_count].bank := next_bank;
              fifo_count := fifo_count + 1;
              next_bank := 1 - next_bank;
              quads[q].status := Held;
            end;
          elsif quads[q].pass then
            assert EarlierSettled(q, true) "direct early quad missed an earlier write";
            quads[q].settled := true;
            new_direct[new_direct_count] := q;
            new_direct_count := new_direct_count + 1;
            quads[q].status := Direct;
          else
            quads[q].settled := true;
            quads[q].status := Done;
          end;
        end;
        if !blocked then
          decided := decided + 1;
        end;
      end;
    end;

    -- Retire register
    for r := 0 to 1 do
      if !isundefined(retire_register[r]) then
        q := retire_register[r];
        x := quads[q].place;
        late_down[x] := late_down[x] + 1;
        assert late_count[x] + late_up[x] >= late_down[x] "retire at a late count of zero";
        stale_bound[x] := Later(stale_bound[x], quads[q].write_seq);
        quads[q].status := Done;
      end;
    end;

    -- Result register
    if !isundefined(result_register) then
      q := result_register;
      x := quads[q].place;
      assert !isundefined(table[quads[q].entry]) "result for an entry not in flight";
      assert table[quads[q].entry] = q "result for an entry not in flight";
      undefine table[quads[q].entry];
      undefine quads[q].entry;
      if quads[q].pass then
        stale_bound[x] := Later(stale_bound[x], quads[q].write_seq);
      end;
      quads[q].status := Queued;
      pushed_result := q;
    end;

    -- Packer placement, direct quads first
    for i : beat_t do
      if i < direct_count then
        Place(direct[i]);
      end;
    end;
    stage_head := QUADS;
    if stage_count > 0 then
      q := stage[0];
      x := quads[q].place;
      held_down[x] := 1;
      if quads[q].late then
        late_up[x] := late_up[x] + 1;
        release_down[x] := 1;
        Place(q);
      elsif quads[q].pass then
        Place(q);
      else
        quads[q].status := Done;
      end;
      for i : quad_t do
        if i + 1 < stage_count then
          stage[i] := stage[i + 1];
        end;
      end;
      stage_count := stage_count - 1;
      undefine stage[stage_count];
    end;
    if pushed_result < QUADS then
      stage[stage_count] := pushed_result;
      stage_count := stage_count + 1;
    end;
    if pushed_release < QUADS then
      stage[stage_count] := pushed_release;
      stage_count := stage_count + 1;
    end;

    -- Count update
    for y : place_t do
      assert late_count[y] + late_up[y] - late_down[y] <= LATE_LIMIT "L above its limit";
      assert held_count[y] + held_up[y] >= held_down[y] "P below zero";
      assert held_count[y] + held_up[y] - held_down[y] <= HELD_LIMIT "P above its limit";
      late_count[y] := late_count[y] + late_up[y] - late_down[y];
      held_count[y] := held_count[y] + held_up[y] - held_down[y];
      release_count[y] := release_count[y] + release_up[y] - release_down[y];
    end;

    -- Intake registers
    intake_seq := intake_seq + decided;
    beat_count := beat_count - decided;
    if beat_count = 0 & offer > 0 then
      beat_count := offer;
      for i : beat_t do
        if i < offer then
          quads[intake_seq + i].status := Beat;
        end;
      end;
    end;
    direct := new_direct;
    direct_count := new_direct_count;

    -- Port registers
    undefine retire_register;
    for r := 0 to 1 do
      if !isundefined(retire_port[r]) then
        retire_register[r] := retire_port[r];
        quads[retire_port[r]].status := RetireReg;
      end;
    end;
    undefine retire_port;
    undefine result_register;
    if !isundefined(result_port) then
      result_register := result_port;
      quads[result_port].status := ResultReg;
    end;
    undefine result_port;
    if credit_port then
      assert credits < CREDITS "credit above the limit";
      credits := credits + 1;
    end;
    credit_port := false;

    Tidy();
  end;
end;

-- Count reference
function CountsMatch(x : place_t) : boolean;
var
  held : seq_t;
  late : seq_t;
  released : seq_t;
begin
  held := 0;
  late := 0;
  released := 0;
  for q : quad_t do
    if !isundefined(quads[q].place) & quads[q].status != Done then
      if quads[q].place = x then
        switch quads[q].status
        case Held, Requested, ResultBack, ResultPort, ResultReg:
          held := held + 1;
        case Queued:
          held := held + 1;
          if quads[q].late then
            released := released + 1;
          end;
        case Direct, Placed, RetireBack, RetirePort, RetireReg:
          if quads[q].late then
            late := late + 1;
          end;
        end;
      end;
    end;
  end;
  return held = held_count[x] & late = late_count[x] & released = release_count[x];
end;

-- Finished run
function Drained() : boolean;
begin
  return stream_closed & intake_seq = next_seq & credits = CREDITS & !credit_port
         & forall q : quad_t do
             quads[q].status = Unborn | quads[q].status = Done
           end;
end;

-- Properties
invariant "counts match the quads"
  forall x : place_t do
    CountsMatch(x)
  end;

cover "bank write loses to a prefetch read"
  WriteWaits();

cover "two quads of a beat at one position"
  beat_count = 2 & quads[intake_seq].place = quads[intake_seq + 1].place;

cover "retire overtakes a quad in transit"
  exists q : quad_t do
    (quads[q].status = Transit | quads[q].status = Beat) & q < stale_bound[quads[q].place]
  end;

cover "results return out of order"
  exists q : quad_t do exists r : quad_t do
    q < r & (quads[q].status = ResultBack | quads[q].status = Requested)
    & (quads[r].status = ResultPort | quads[r].status = ResultReg)
  end end;

cover "late quad released"
  exists q : quad_t do
    quads[q].status = Queued & quads[q].late
  end;

cover "P decrement meets an intake increment"
  stage_count > 0 & beat_count > 0
  & exists i : beat_t do
      i < beat_count & quads[intake_seq + i].place = quads[stage[0]].place
    end;

liveness "every quad leaves or is dropped"
  Drained();
