-- Cycle model of the job pipeline against the slot table of one consumer core.

-- One rule is one clk_core edge. Its parameters are the inputs of that cycle, and every register is
-- computed from the values it had before the edge.

const
  SLOTS : 2;
  REGIONS : 3;
  ROWS : 3;                   -- rows of a job, one fetch beat each
  LANE_STAGES : 3;
  SKID : 3;                   -- skid buffer entries, also the row credits
  BUFFER : 3;                 -- fetch_fab response buffer
  SCRUB : 3;                  -- cycles of a slot scrub
  GENERATION_MAX : 3;

  -- SWITCHES
  FIX_DRAIN : 1;              -- free a slot only when its job is not in flight
  FIX_SCRUB_FIRST : 1;        -- scrub ahead of writes, no request before it ends
  FIX_DONE_LAST_WRITE : 1;    -- done from the crossbar after the last write

type
  slot_t : 0..SLOTS-1;
  region_t : 0..REGIONS-1;
  count_t : 0..REGIONS;
  row_count_t : 0..ROWS;
  generation_t : 0..GENERATION_MAX;
  read_t : 0..SLOTS;          -- SLOTS for no read
  event_t : enum { no_event, progress_step, frame_change };

  slot_r : record
    busy : boolean;
    region : region_t;
    generation : generation_t;
    inflight : boolean;
    done : boolean;
    stale : boolean;
    scrub_left : 0..SCRUB;
    written : row_count_t;    -- rows of this allocation in the banks, reference only
  end;

  job_r : record
    valid : boolean;
    slot : slot_t;
    generation : generation_t;
    requested : row_count_t;
    fed : row_count_t;
  end;

  row_r : record
    valid : boolean;
    slot : slot_t;
    generation : generation_t;
    last : boolean;
  end;

var
  slot : array[slot_t] of slot_r;
  next_job : count_t;
  progress : count_t;
  job : array[0..1] of job_r;
  outstanding : 0..BUFFER;
  buffered : 0..BUFFER;
  lane : array[0..LANE_STAGES-1] of row_r;
  skid : array[0..SKID-1] of row_r;
  skid_count : 0..SKID;
  credits : 0..SKID;
  credit_return : boolean;

procedure clear_row(var row : row_r);
begin
  row.valid := false;
  undefine row.slot;
  undefine row.generation;
  undefine row.last;
end;

procedure clear_job(var j : job_r);
begin
  j.valid := false;
  undefine j.slot;
  undefine j.generation;
  undefine j.requested;
  undefine j.fed;
end;

procedure free_slot(s : slot_t);
begin
  slot[s].busy := false;
  undefine slot[s].region;
  undefine slot[s].inflight;
  undefine slot[s].done;
  undefine slot[s].stale;
  undefine slot[s].written;
  slot[s].scrub_left := 0;
end;

function row_pending(s : slot_t; g : generation_t) : boolean;
begin
  for i : 0..LANE_STAGES-1 do
    if lane[i].valid & lane[i].slot = s & lane[i].generation = g then
      return true;
    end;
  end;
  for i : 0..SKID-1 do
    if skid[i].valid & skid[i].slot = s & skid[i].generation = g then
      return true;
    end;
  end;
  return false;
end;

function lane_rows() : 0..LANE_STAGES;
var n : 0..LANE_STAGES;
begin
  n := 0;
  for i : 0..LANE_STAGES-1 do
    if lane[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle() : boolean;
begin
  return !job[0].valid & !job[1].valid & skid_count = 0
         & forall i : 0..LANE_STAGES-1 do !lane[i].valid endforall;
end;

startstate "reset"
begin
  for s : slot_t do
    free_slot(s);
    slot[s].generation := 0;
  end;
  next_job := 0;
  progress := 0;
  clear_job(job[0]);
  clear_job(job[1]);
  outstanding := 0;
  buffered := 0;
  for i : 0..LANE_STAGES-1 do
    clear_row(lane[i]);
  end;
  for i : 0..SKID-1 do
    clear_row(skid[i]);
  end;
  skid_count := 0;
  credits := SKID;
  credit_return := false;
end;

ruleset response : boolean; conflict : boolean; read : read_t; event : event_t do
rule "clock edge"
  (read = SLOTS | (slot[read].busy & slot[read].done & !slot[read].stale))
  & (event != progress_step | progress < REGIONS)
  & (event != frame_change | progress = REGIONS)
==>
var banks_busy : boolean;
var scrubbing : boolean;
var scrub_waiting : boolean;
var written_row : boolean;
var fed_row : row_r;
var old_credits : 0..SKID;
var old_credit_return : boolean;
var old_outstanding : 0..BUFFER;
var old_buffered : 0..BUFFER;
var old_free : array[slot_t] of boolean;
var head : row_r;
var found : boolean;
var s : slot_t;
var i : 0..1;
begin
  old_credits := credits;
  old_credit_return := credit_return;
  old_outstanding := outstanding;
  old_buffered := buffered;
  for x : slot_t do
    old_free[x] := !slot[x].busy;
  end;

  -- READ, ALL BANKS FOR ONE CYCLE
  banks_busy := read != SLOTS;
  if read != SLOTS then
    assert slot[read].written = ROWS & !row_pending(read, slot[read].generation)
      "read of a done region sees every row";
  end;

  -- CROSSBAR WRITE
  scrub_waiting := exists x : slot_t do slot[x].busy & slot[x].scrub_left > 0 endexists;
  written_row := false;
  if skid_count > 0 & !banks_busy & !conflict & (FIX_SCRUB_FIRST = 0 | !scrub_waiting) then
    head := skid[0];
    for x : 0..SKID-2 do
      skid[x] := skid[x + 1];
    end;
    clear_row(skid[SKID - 1]);
    skid_count := skid_count - 1;
    written_row := true;

    assert slot[head.slot].busy & slot[head.slot].generation = head.generation
      "write lands in a slot that its job holds";
    slot[head.slot].written := slot[head.slot].written + 1;
    if head.last & FIX_DONE_LAST_WRITE = 1 then
      slot[head.slot].inflight := false;
      slot[head.slot].done := !slot[head.slot].stale;
    end;
  end;
  banks_busy := banks_busy | written_row;

  -- SCRUB
  scrubbing := false;
  for x : slot_t do
    if !banks_busy & !scrubbing & slot[x].busy & slot[x].scrub_left > 0 then
      assert slot[x].written = 0 "scrub erases rows of the current job";
      slot[x].scrub_left := slot[x].scrub_left - 1;
      scrubbing := true;
    end;
  end;
  credit_return := written_row;

  -- LANES
  if lane[LANE_STAGES - 1].valid then
    assert skid_count < SKID "skid buffer overflow";
    skid[skid_count] := lane[LANE_STAGES - 1];
    skid_count := skid_count + 1;
  end;
  for x : 1..LANE_STAGES-1 do
    lane[LANE_STAGES - x] := lane[LANE_STAGES - 1 - x];
  end;

  -- ROW FEED AGAINST CREDITS
  clear_row(fed_row);
  if job[0].valid & old_buffered > 0 & old_credits > 0 & job[0].fed < job[0].requested then
    fed_row.valid := true;
    fed_row.slot := job[0].slot;
    fed_row.generation := job[0].generation;
    fed_row.last := job[0].fed + 1 = ROWS;
    buffered := buffered - 1;
    job[0].fed := job[0].fed + 1;
    if fed_row.last & FIX_DONE_LAST_WRITE = 0 then
      slot[job[0].slot].inflight := false;
      slot[job[0].slot].done := !slot[job[0].slot].stale;
    end;
    if job[0].fed = ROWS then
      job[0] := job[1];
      clear_job(job[1]);
    end;
  end;
  lane[0] := fed_row;
  credits := old_credits - (fed_row.valid ? 1 : 0) + (old_credit_return ? 1 : 0);

  -- FETCH RESPONSE
  if response & old_outstanding > 0 then
    outstanding := outstanding - 1;
    assert buffered < BUFFER "response buffer overflow";
    buffered := buffered + 1;
  end;

  -- FETCH REQUEST
  if old_outstanding + old_buffered < BUFFER then
    found := false;
    for x : 0..1 do
      if !found & job[x].valid & job[x].requested < ROWS then
        found := true;
        i := x;
      end;
    end;
    if found & (FIX_SCRUB_FIRST = 0 | slot[job[i].slot].scrub_left = 0) then
      job[i].requested := job[i].requested + 1;
      outstanding := outstanding + 1;
    end;
  end;

  -- RELEASE
  if event != frame_change & next_job < REGIONS & !job[1].valid
     & exists x : slot_t do old_free[x] endexists then
    found := false;
    for x : slot_t do
      if !found & old_free[x] then
        found := true;
        s := x;
      end;
    end;
    slot[s].busy := true;
    slot[s].region := next_job;
    slot[s].inflight := true;
    slot[s].done := false;
    slot[s].stale := false;
    slot[s].written := 0;
    if slot[s].generation = GENERATION_MAX then
      slot[s].generation := 1;
      slot[s].scrub_left := SCRUB;
    else
      slot[s].generation := slot[s].generation + 1;
      slot[s].scrub_left := 0;
    end;
    if job[0].valid then
      i := 1;
    else
      i := 0;
    end;
    job[i].valid := true;
    job[i].slot := s;
    job[i].generation := slot[s].generation;
    job[i].requested := 0;
    job[i].fed := 0;
    next_job := next_job + 1;
  end;

  -- SLOT FREE
  for x : slot_t do
    if !old_free[x] & slot[x].busy
       & (slot[x].stale | progress > slot[x].region)
       & (FIX_DRAIN = 0 | !slot[x].inflight) then
      free_slot(x);
    end;
  end;

  -- CONSUMER
  if event = progress_step then
    progress := progress + 1;
  elsif event = frame_change then
    progress := 0;
    next_job := 0;
    for x : slot_t do
      if slot[x].busy then
        slot[x].stale := true;
      end;
    end;
  end;
end;
end;

-- PROPERTIES

invariant "done only after the last write"
  forall x : slot_t do
    !slot[x].busy | !slot[x].done
    | (slot[x].written = ROWS & !row_pending(x, slot[x].generation))
  endforall;

invariant "every credit is a free skid entry"
  credits + lane_rows() + skid_count + (credit_return ? 1 : 0) = SKID;

liveness "pipeline drains"
  idle();
