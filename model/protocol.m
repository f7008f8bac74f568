-- Message-level model of the scoreboard synchronization protocol.

-- Core k decodes frames k, k + 2, ... up to LAST_FRAME, and each frame takes the previous frame as its
-- only source, so the two cores are producer and consumer of each other in turn.

const
  CORES : 2;
  SLOTS : 2;
  REGIONS : 2;                -- one band of a frame
  LAST_FRAME : 2;
  STEPS : 2;                  -- fetch beats of a job
  POSITIONS : 2;              -- entries of a region
  GENERATION_MAX : 2;
  OUTSTANDING : 2;            -- fetch requests held by fetch_fab
  QUEUE : 4;                  -- fabric capacity, room for a wrong count
  JOBS : 2;                   -- current and next job
  RESETS : 1;

  -- SWITCHES
  FIX_DRAIN : 1;              -- free a slot only when its job is not in flight
  FIX_CANCEL : 1;             -- cancelled jobs set no done and are never matched
  FIX_WRAP : 1;               -- scrub a slot on the generation wrap
  FIX_VISIBLE : 1;            -- progress only after the write is visible
  FIX_READ_WAIT : 1;          -- a read of a region without a slot waits
  FIX_CORE_RESET : 1;         -- discard responses outstanding at rst_core_n
  FIX_FABRIC_RESET : 1;       -- restart the pass after rst_fab_n

type
  core_t : 0..CORES-1;
  slot_t : 0..SLOTS-1;
  region_t : 0..REGIONS-1;
  count_t : 0..REGIONS;
  frame_t : 0..LAST_FRAME+2;  -- above LAST_FRAME once a core has finished
  step_t : 0..STEPS;
  position_t : 0..POSITIONS-1;
  generation_t : 0..GENERATION_MAX;
  queue_t : 0..QUEUE;
  job_t : 0..JOBS;

  slot_r : record
    busy : boolean;
    region : region_t;
    frame : frame_t;          -- reference only
    inflight : boolean;
    done : boolean;
    stale : boolean;          -- consumer frame changed since allocation
    generation : generation_t;
  end;

  entry_r : record
    tag : generation_t;
    distance : boolean;       -- distance not 0
    frame : frame_t;          -- writer, reference only
    region : region_t;        -- writer, reference only
    good : boolean;           -- written from visible source data, reference only
  end;

  job_r : record
    core : core_t;
    slot : slot_t;
    frame : frame_t;
    region : region_t;
    generation : generation_t;
    issued : step_t;
    received : step_t;
  end;

  request_r : record
    frame : frame_t;
    region : region_t;
    step : step_t;
    old : boolean;            -- issued before a core reset, reference only
  end;

  done_r : record
    core : core_t;
    slot : slot_t;
  end;

  core_r : record
    frame : frame_t;
    sb : count_t;             -- superblocks finished
    writing : boolean;        -- saved motion field write in flight
    reporting : boolean;      -- progress report not yet seen
    reading : boolean;
    read_sent : boolean;
    host_frame : frame_t;     -- next setup the host writes
  end;

var
  -- DECODER AND FABRIC
  core : array[core_t] of core_r;
  memory : array[0..LAST_FRAME] of array[region_t] of boolean;
  queue : array[0..QUEUE-1] of request_r;
  queued : queue_t;

  -- BLOCK
  frame_seen : array[core_t] of frame_t;
  progress : array[core_t] of count_t;
  setup_active : array[core_t] of frame_t;
  setup_next : array[core_t] of frame_t;
  next_job : array[core_t] of count_t;
  slot : array[core_t] of array[slot_t] of slot_r;
  bank : array[core_t] of array[slot_t] of array[position_t] of entry_r;
  job : array[0..JOBS-1] of job_r;
  jobs : job_t;
  done_message : done_r;
  fabric_outstanding : queue_t;
  discard : queue_t;

  resets : 0..RESETS;

-- HELPERS

function current_frame(k : core_t) : frame_t;
begin
  return core[k].frame;
end;

function covered(f : frame_t; r : region_t; p : position_t) : boolean;
begin
  return (f + 2 * r + p) % 4 < 2;
end;

function source_ready(f : frame_t; r : region_t) : boolean;
var producer : core_t;
var last : region_t;
begin
  if f = 0 then
    return true;
  end;
  producer := (f - 1) % 2;
  if r + 1 < REGIONS then
    last := r + 1;
  else
    last := REGIONS - 1;
  end;
  if isundefined(frame_seen[producer]) then
    return false;
  end;
  if frame_seen[producer] > f - 1 then
    return true;
  end;
  return frame_seen[producer] = f - 1 & progress[producer] > last;
end;

function source_visible(f : frame_t; r : region_t; s : step_t) : boolean;
var first : region_t;
var last : region_t;
begin
  if f = 0 then
    return true;
  end;
  if s = 0 then
    if r > 0 then
      first := r - 1;
    else
      first := r;
    end;
    last := r;
  else
    if r + 1 < REGIONS then
      first := r + 1;
    else
      first := r;
    end;
    last := first;
  end;
  for x : region_t do
    if x >= first & x <= last & !memory[f - 1][x] then
      return false;
    end;
  end;
  return true;
end;

procedure scrub(k : core_t; s : slot_t);
begin
  for p : position_t do
    bank[k][s][p].tag := 0;
    bank[k][s][p].distance := false;
    undefine bank[k][s][p].frame;
    undefine bank[k][s][p].region;
    undefine bank[k][s][p].good;
  end;
end;

procedure free_slot(k : core_t; s : slot_t);
begin
  slot[k][s].busy := false;
  undefine slot[k][s].region;
  undefine slot[k][s].frame;
  undefine slot[k][s].inflight;
  undefine slot[k][s].done;
  undefine slot[k][s].stale;
end;

procedure reset_block();
begin
  for k : core_t do
    undefine frame_seen[k];
    progress[k] := 0;
    undefine setup_active[k];
    undefine setup_next[k];
    next_job[k] := 0;
    for s : slot_t do
      free_slot(k, s);
      slot[k][s].generation := 0;
      scrub(k, s);
    end;
  end;
  undefine job;
  jobs := 0;
  undefine done_message;
end;

procedure reset_decoder();
begin
  for k : core_t do
    core[k].frame := k;
    core[k].sb := 0;
    core[k].writing := false;
    core[k].reporting := true;
    core[k].reading := false;
    core[k].read_sent := false;
    core[k].host_frame := k;
  end;
  for f : 0..LAST_FRAME do
    for r : region_t do
      memory[f][r] := false;
    end;
  end;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

function finished() : boolean;
begin
  for k : core_t do
    if core[k].frame <= LAST_FRAME | core[k].reporting | core[k].writing then
      return false;
    end;
    for s : slot_t do
      if slot[k][s].busy then
        return false;
      end;
    end;
  end;
  return jobs = 0 & queued = 0 & isundefined(done_message.core);
end;

startstate "reset"
begin
  reset_decoder();
  reset_block();
  undefine queue;
  queued := 0;
  fabric_outstanding := 0;
  discard := 0;
  resets := 0;
end;

-- DECODER CORES

ruleset k : core_t do

  rule "host writes next setup"
    isundefined(setup_next[k]) & core[k].host_frame <= LAST_FRAME
  ==>
  begin
    if !isundefined(frame_seen[k]) & frame_seen[k] = core[k].host_frame then
      setup_active[k] := core[k].host_frame;
    else
      setup_next[k] := core[k].host_frame;
    end;
    core[k].host_frame := core[k].host_frame + 2;
  end;

  rule "core decodes a superblock"
    core[k].frame <= LAST_FRAME & core[k].sb < REGIONS
    & !core[k].reading & !core[k].writing & !core[k].reporting
  ==>
  begin
    core[k].sb := core[k].sb + 1;
    core[k].writing := true;
    core[k].reporting := true;
    core[k].read_sent := false;
  end;

  rule "core requests a region"
    core[k].frame <= LAST_FRAME & core[k].sb < REGIONS
    & !core[k].reading & !core[k].read_sent & !core[k].reporting
  ==>
  begin
    core[k].reading := true;
    core[k].read_sent := true;
  end;

  rule "motion field write lands"
    core[k].writing
  ==>
  begin
    memory[current_frame(k)][core[k].sb - 1] := true;
    core[k].writing := false;
  end;

  rule "core starts its next frame"
    core[k].frame <= LAST_FRAME & core[k].sb = REGIONS
    & !core[k].writing & !core[k].reporting
  ==>
  begin
    core[k].frame := core[k].frame + 2;
    core[k].sb := 0;
    core[k].reporting := true;
    core[k].read_sent := false;
  end;

  rule "progress report"
    core[k].reporting & (FIX_VISIBLE = 0 | !core[k].writing)
    & (core[k].frame > LAST_FRAME | core[k].host_frame > core[k].frame)
  ==>
  var f : frame_t;
  begin
    f := current_frame(k);
    if !isundefined(frame_seen[k]) & frame_seen[k] != f then
      for s : slot_t do
        if slot[k][s].busy then
          slot[k][s].stale := true;
        end;
      end;
      next_job[k] := 0;
    end;
    frame_seen[k] := f;
    progress[k] := core[k].sb;
    if !isundefined(setup_next[k]) & setup_next[k] = f then
      setup_active[k] := f;
      undefine setup_next[k];
    end;
    core[k].reporting := false;
  end;

end;

-- SCOREBOARD

ruleset k : core_t do

  rule "release job"
    !isundefined(setup_active[k]) & !isundefined(frame_seen[k])
    & setup_active[k] = frame_seen[k] & frame_seen[k] <= LAST_FRAME
    & next_job[k] < REGIONS & jobs < JOBS
    & exists s : slot_t do !slot[k][s].busy endexists
    & source_ready(frame_seen[k], next_job[k])
  ==>
  var s : slot_t;
  var found : boolean;
  begin
    found := false;
    for x : slot_t do
      if !found & !slot[k][x].busy then
        s := x;
        found := true;
      end;
    end;

    slot[k][s].busy := true;
    slot[k][s].region := next_job[k];
    slot[k][s].frame := frame_seen[k];
    slot[k][s].inflight := true;
    slot[k][s].done := false;
    slot[k][s].stale := false;
    if slot[k][s].generation = GENERATION_MAX then
      slot[k][s].generation := 1;
      if FIX_WRAP = 1 then
        scrub(k, s);
      end;
    else
      slot[k][s].generation := slot[k][s].generation + 1;
    end;

    job[jobs].core := k;
    job[jobs].slot := s;
    job[jobs].frame := frame_seen[k];
    job[jobs].region := next_job[k];
    job[jobs].generation := slot[k][s].generation;
    job[jobs].issued := 0;
    job[jobs].received := 0;
    jobs := jobs + 1;
    next_job[k] := next_job[k] + 1;
  end;

  ruleset s : slot_t do
    rule "free slot"
      slot[k][s].busy
      & (slot[k][s].stale
         | (frame_seen[k] = slot[k][s].frame & progress[k] > slot[k][s].region))
      & (FIX_DRAIN = 0 | !slot[k][s].inflight)
    ==>
    begin
      free_slot(k, s);
    end;
  end;

  rule "done received"
    !isundefined(done_message.core) & done_message.core = k
  ==>
  var s : slot_t;
  begin
    s := done_message.slot;
    assert slot[k][s].busy & slot[k][s].inflight "done for a slot without a job in flight";
    if slot[k][s].stale & FIX_CANCEL = 1 then
      slot[k][s].inflight := false;
    else
      slot[k][s].inflight := false;
      slot[k][s].done := true;
    end;
    undefine done_message;
  end;

  rule "read returned"
    core[k].reading
    & (exists s : slot_t do
         slot[k][s].busy & slot[k][s].region = core[k].sb & slot[k][s].done
         & (FIX_CANCEL = 0 | !slot[k][s].stale)
       endexists
       | (FIX_READ_WAIT = 0
          & forall s : slot_t do
              !slot[k][s].busy | slot[k][s].region != core[k].sb
            endforall))
  ==>
  var found : boolean;
  var valid : boolean;
  var f : frame_t;
  var r : region_t;
  begin
    f := current_frame(k);
    r := core[k].sb;
    found := false;
    for s : slot_t do
      if !found & slot[k][s].busy & slot[k][s].region = r & slot[k][s].done
         & (FIX_CANCEL = 0 | !slot[k][s].stale) then
        found := true;
        for p : position_t do
          valid := bank[k][s][p].tag = slot[k][s].generation & bank[k][s][p].distance;
          assert valid = covered(f, r, p) "read sees exactly the job's writes";
          if valid then
            assert bank[k][s][p].frame = f & bank[k][s][p].region = r & bank[k][s][p].good
              "read returns its own region's data";
          end;
        end;
      end;
    end;
    if !found then
      for p : position_t do
        assert !covered(f, r, p) "read of a region without a slot misses vectors";
      end;
    end;
    core[k].reading := false;
  end;

end;

-- JOB PIPELINE AND FABRIC

rule "fetch request"
  fabric_outstanding < OUTSTANDING
  & exists i : 0..JOBS-1 do i < jobs & job[i].issued < STEPS endexists
==>
var i : job_t;
begin
  i := 0;
  while job[i].issued = STEPS do
    i := i + 1;
  end;
  assert queued < QUEUE "fabric holds more requests than it accepts";
  queue[queued].frame := job[i].frame;
  queue[queued].region := job[i].region;
  queue[queued].step := job[i].issued;
  queue[queued].old := false;
  queued := queued + 1;
  job[i].issued := job[i].issued + 1;
  fabric_outstanding := fabric_outstanding + 1;
end;

rule "fetch response"
  queued > 0
==>
var head : request_r;
var i : job_t;
var step : step_t;
var good : boolean;
begin
  head := queue[0];
  pop_queue();
  if fabric_outstanding > 0 then
    fabric_outstanding := fabric_outstanding - 1;
  end;

  if discard > 0 then
    discard := discard - 1;
  else
    assert exists x : 0..JOBS-1 do x < jobs & job[x].received < job[x].issued endexists
      "response without a request";
    i := 0;
    while job[i].received = STEPS do
      i := i + 1;
    end;
    assert !head.old & head.frame = job[i].frame & head.region = job[i].region
           & head.step = job[i].received "response used for another request";

    step := job[i].received;
    good := source_visible(job[i].frame, job[i].region, step);
    if !good | covered(job[i].frame, job[i].region, step) then
      alias e : bank[job[i].core][job[i].slot][step] do
        e.tag := job[i].generation;
        e.distance := true;
        e.frame := job[i].frame;
        e.region := job[i].region;
        e.good := good;
      end;
    end;
    job[i].received := step + 1;
  end;
end;

rule "job complete"
  jobs > 0 & job[0].received = STEPS & isundefined(done_message.core)
==>
begin
  done_message.core := job[0].core;
  done_message.slot := job[0].slot;
  for i : 0..JOBS-2 do
    job[i] := job[i + 1];
  end;
  undefine job[JOBS - 1];
  jobs := jobs - 1;
end;

-- RESETS

rule "rst_core_n alone"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_decoder();
  reset_block();
  for i : 0..QUEUE-1 do
    if i < queued then
      queue[i].old := true;
    end;
  end;
  if FIX_CORE_RESET = 1 then
    discard := fabric_outstanding;
  else
    discard := 0;
    fabric_outstanding := 0;
  end;
end;

rule "rst_fab_n alone"
  resets < RESETS
==>
begin
  resets := resets + 1;
  undefine queue;
  queued := 0;
  fabric_outstanding := 0;
  discard := 0;
  if FIX_FABRIC_RESET = 1 then
    for i : 0..JOBS-1 do
      if i < jobs then
        job[i].issued := 0;
        job[i].received := 0;
      end;
    end;
  end;
end;

rule "stream finished"
  finished()
==>
begin
end;

-- PROPERTIES

invariant "one job per slot"
  forall i : 0..JOBS-1 do
    forall j : 0..JOBS-1 do
      i >= jobs | j >= jobs | i = j
      | job[i].core != job[j].core | job[i].slot != job[j].slot
    endforall
  endforall;

invariant "job in flight owns its slot"
  FIX_DRAIN = 0
  | forall i : 0..JOBS-1 do
      i >= jobs
      | (slot[job[i].core][job[i].slot].busy & slot[job[i].core][job[i].slot].inflight
         & slot[job[i].core][job[i].slot].region = job[i].region)
    endforall;

invariant "jobs follow decode order"
  forall i : 0..JOBS-2 do
    i + 1 >= jobs | job[i].core != job[i + 1].core
    | job[i].frame != job[i + 1].frame | job[i].region < job[i + 1].region
  endforall;

liveness "stream completes"
  finished();
