-- Engine and top messages

const
  CONTEXTS: 2;
  JOBS: 2;
  ITEMS: 4;
  QUARTERS: 2;
  BEAT: 1;
  LAG: 1;
  BUFFER: 3;
  READY_FREE: 2;
  CONTEXT_FULL: 0;
  CONTEXT_LIMIT: 2;
  LINES: 2;
  PAIRS: 2;
  TAGS: 3;
  RESPONSES: 2;
  FAILURES: 1;

type
  Context: 0..CONTEXTS-1;
  Job: 0..JOBS-1;
  JobCount: 0..JOBS;
  Item: 0..ITEMS;
  Line: 0..LINES-1;
  Slot: 0..PAIRS-1;
  Tag: 0..TAGS-1;
  Value: 0..10;
  Held: 0..CONTEXT_LIMIT;
  WriteCount: 0..LINES+RESPONSES+1;

  Write: record
    tag: Tag;
    slot: Slot;
    value: Value;
  end;

  LineState: enum { FREE, OPEN, TAKEN };

  LineEntry: record
    state: LineState;
    context: Context;
    tag: Tag;
    job: Job;
    completion: boolean;
    mask: array [Slot] of boolean;
  end;

  -- job and completion fields of the top's entries are ghost state
  Eviction: record
    line: Line;
    context: Context;
    tag: Tag;
    job: Job;
    completion: boolean;
  end;

  Transfer: record
    context: Context;
    tag: Tag;
    data: array [Slot] of Value;
    job: Job;
    completion: boolean;
  end;

  Answer: record
    context: Context;
    job: Job;
    completion: boolean;
  end;

  Refill: enum { IDLE, ASKING, WAITING, HALF };
  TopRefill: enum { TOP_IDLE, TOP_ACKED, TOP_HALF };

var
  -- ingress
  sent: array [Context] of 0..JOBS*QUARTERS;

  -- engine contexts
  contexts: array [Context] of record
    held: Held;
    job: JobCount;
    item: Item;
    waiting: boolean;
    write: Write;
  end;
  count: array [Context] of array [Job] of WriteCount;
  failed: array [Context] of array [Job] of boolean;
  pending: array [Context] of Job;
  completion: record context: Context; job: Job; value: Value; end;

  -- descriptor refill
  refill: Refill;
  refill_row: Job;
  cache: Job;
  top_refill: TopRefill;

  -- write combining
  lines: array [Line] of LineEntry;
  outstanding: array [0..RESPONSES-1] of Answer;
  outstanding_count: 0..RESPONSES;
  lanes: array [Line] of array [Slot] of Value;
  reads: array [0..LINES-1] of Eviction;
  reads_count: 0..LINES;
  axi: array [0..RESPONSES-1] of Transfer;
  axi_count: 0..RESPONSES;

  -- host
  memory: array [Context] of array [Tag] of array [Slot] of Value;
  write_failed: array [Context] of array [Job] of boolean;
  record_lost: array [Context] of boolean;
  failures: 0..FAILURES;
  jobs_done: array [Context] of JobCount;

-- Job script
-- Stream 0 runs two jobs and stream 1 one.

function jobs(c: Context): JobCount;
begin
  if c = 0 then return JOBS; else return 1; endif;
end;

-- Job 0 writes bytes of tag 1 twice and a string slot in tag 2, and its record
-- goes to tag 0. Job 1 packs its record behind job 0's string in tag 2 and
-- writes into the other slots of tags 0 and 1, so the two jobs of a stream
-- meet on every line.

function data_tag(j: Job; k: Item): Tag;
begin
  if j = 0 then
    if k = 2 then return 2; else return 1; endif;
  else
    if k = 2 then return 1; else return 0; endif;
  endif;
end;

function data_slot(j: Job; k: Item): Slot;
begin
  if j = 0 then
    if k = 2 then return 0; else return 1; endif;
  else
    if k = 2 then return 0; else return 1; endif;
  endif;
end;

function data_value(j: Job; k: Item): Value;
begin
  return 1 + 3 * j + k - 1;
end;

function record_tag(j: Job): Tag;
begin
  if j = 0 then return 0; else return 2; endif;
end;

function record_slot(j: Job): Slot;
begin
  if j = 0 then return 0; else return 1; endif;
end;

function record_value(j: Job; failure: boolean): Value;
begin
  if failure then return 9 + j; else return 7 + j; endif;
end;

function is_record(v: Value): boolean;
begin
  return v >= 7;
end;

function record_job(v: Value): Job;
begin
  return (v - 7) % 2;
end;

function record_error(v: Value): boolean;
begin
  return v >= 9;
end;

-- Final contents of a stream's region
function writer(t: Tag; q: Slot): Job;
begin
  if (t = 0 & q = 0) | t + q = 2 then return 0; else return 1; endif;
end;

function expected(c: Context; t: Tag; q: Slot): Value;
begin
  if writer(t, q) >= jobs(c) then
    return 0;
  elsif t = 0 then
    if q = 0 then return record_value(0, false); else return data_value(1, 3); endif;
  elsif t = 1 then
    if q = 0 then return data_value(1, 2); else return data_value(0, 3); endif;
  else
    if q = 0 then return data_value(0, 2); else return record_value(1, false); endif;
  endif;
end;

-- Buffer and flags

function held_total(): 0..BUFFER+CONTEXT_LIMIT;
var total: 0..BUFFER+CONTEXT_LIMIT;
begin
  total := 0;
  for c: Context do total := total + contexts[c].held; end;
  return total;
end;

-- Line lookup

function owns(l: Line; c: Context; t: Tag; j: Job): boolean;
begin
  return lines[l].state = OPEN & lines[l].context = c & lines[l].tag = t
       & lines[l].job = j & !lines[l].completion;
end;

function tag_present(c: Context; t: Tag): boolean;
begin
  return exists l: Line do
    lines[l].state != FREE & lines[l].context = c & lines[l].tag = t
  end;
end;

function line_free(): boolean;
begin
  return exists l: Line do lines[l].state = FREE end;
end;

-- A write is stuck when no line can ever take it without an eviction
function write_stuck(c: Context; t: Tag; j: Job; is_completion: boolean): boolean;
begin
  if !is_completion & exists l: Line do owns(l, c, t, j) end then
    return false;
  endif;
  if exists l: Line do
       lines[l].state = TAKEN & lines[l].context = c & lines[l].tag = t
     end then
    return false;
  endif;
  return tag_present(c, t) | !line_free();
end;

function line_finished(l: Line): boolean;
begin
  return lines[l].completion | lines[l].job != contexts[lines[l].context].job;
end;

function line_full(l: Line): boolean;
begin
  return forall q: Slot do lines[l].mask[q] end;
end;

function eviction_demand(): boolean;
begin
  return (exists c: Context do
            !isundefined(contexts[c].write.tag)
            & write_stuck(c, contexts[c].write.tag, contexts[c].job, false)
          end)
       | (!isundefined(completion.context)
          & write_stuck(completion.context, record_tag(completion.job),
                        completion.job, true));
end;

-- Ghost checks

function job_data_outstanding(c: Context; j: Job): boolean;
begin
  return (contexts[c].job = j & (contexts[c].item != 0 | !isundefined(contexts[c].write.tag)))
       | (exists l: Line do
            lines[l].state != FREE & lines[l].context = c & lines[l].job = j
            & !lines[l].completion
          end)
       | (exists i: 0..RESPONSES-1 do
            i < outstanding_count & outstanding[i].context = c
            & outstanding[i].job = j & !outstanding[i].completion
          end);
end;

function engine_idle(): boolean;
begin
  return (forall c: Context do
            contexts[c].item = 0 & contexts[c].held = 0 & isundefined(pending[c])
          end)
       & (forall l: Line do lines[l].state = FREE end)
       & outstanding_count = 0 & isundefined(completion.context);
end;

function all_done(): boolean;
begin
  return forall c: Context do jobs_done[c] = jobs(c) end
       & axi_count = 0 & reads_count = 0 & engine_idle();
end;

-- Lane write

procedure lane_write(l: Line; q: Slot; v: Value);
begin
  assert "no lane write to a taken line"
    !exists i: 0..LINES-1 do i < reads_count & reads[i].line = l end;
  lanes[l][q] := v;
end;

procedure place(l: Line; c: Context; t: Tag; q: Slot; j: Job; is_completion: boolean);
begin
  if lines[l].state = FREE then
    assert "no line reused before its answer" isundefined(lanes[l][0]) & isundefined(lanes[l][1]);
    lines[l].state := OPEN;
    lines[l].context := c;
    lines[l].tag := t;
    lines[l].job := j;
    lines[l].completion := is_completion;
    for p: Slot do lines[l].mask[p] := false; end;
  endif;
  lines[l].mask[q] := true;
end;

startstate "reset"
begin
  for c: Context do
    sent[c] := 0;
    contexts[c].held := 0;
    contexts[c].job := 0;
    contexts[c].item := 0;
    contexts[c].waiting := false;
    undefine contexts[c].write;
    for j: Job do
      count[c][j] := 0;
      failed[c][j] := false;
      write_failed[c][j] := false;
    end;
    undefine pending[c];
    record_lost[c] := false;
    jobs_done[c] := 0;
    for t: Tag do for q: Slot do memory[c][t][q] := 0; end; end;
  end;
  failures := 0;
  undefine completion;
  refill := IDLE;
  undefine refill_row;
  undefine cache;
  top_refill := TOP_IDLE;
  for l: Line do
    undefine lines[l];
    lines[l].state := FREE;
  end;
  undefine outstanding;
  outstanding_count := 0;
  undefine lanes;
  undefine reads;
  reads_count := 0;
  undefine axi;
  axi_count := 0;
end;

-- Quarters
-- in_ready and in_ctx_full are registered, so the top sees them up to LAG
-- quarters late. A beat starts when the flags could have allowed it and its
-- quarters then follow one per cycle without a look at the flags. Decode only
-- frees slots, so the beat is taken in one step here.

ruleset c: Context do
  rule "top sends a beat"
    sent[c] < jobs(c) * QUARTERS
    & BUFFER - held_total() + LAG >= READY_FREE
    & contexts[c].held <= CONTEXT_FULL + LAG
  ==>
  begin
    for i: 1..BEAT do
      assert "quarter finds a free slot" held_total() < BUFFER;
      assert "quarter within the context's slot limit" contexts[c].held < CONTEXT_LIMIT;
      contexts[c].held := contexts[c].held + 1;
      sent[c] := sent[c] + 1;
    end;
  end;
end;

-- Decode

ruleset c: Context do
  rule "engine decodes a job header"
    contexts[c].job < jobs(c) & contexts[c].item = 0 & contexts[c].held > 0
    & !contexts[c].waiting
  ==>
  begin
    if !isundefined(cache) & cache = contexts[c].job then
      contexts[c].item := 1;
    else
      contexts[c].waiting := true;
      if refill = IDLE then
        refill := ASKING;
        refill_row := contexts[c].job;
      endif;
    endif;
  end;

  rule "engine decodes a field"
    contexts[c].job < jobs(c) & contexts[c].item > 0 & contexts[c].item < ITEMS
    & contexts[c].held > 0 & isundefined(contexts[c].write.tag)
  ==>
  var j: Job;
  var k: Item;
  begin
    j := contexts[c].job;
    k := contexts[c].item;
    -- the header and field 1 share the first quarter, fields 2 and 3 the second
    if k != 2 then
      contexts[c].held := contexts[c].held - 1;
    endif;
    contexts[c].write.tag := data_tag(j, k);
    contexts[c].write.slot := data_slot(j, k);
    contexts[c].write.value := data_value(j, k);
    contexts[c].item := k + 1;
    count[c][j] := count[c][j] + 1;
  end;

  -- The last item is decoded, so the context is released and the record waits.
  rule "engine ends a job"
    contexts[c].job < jobs(c) & contexts[c].item = ITEMS
    & isundefined(contexts[c].write.tag) & isundefined(pending[c])
  ==>
  begin
    pending[c] := contexts[c].job;
    contexts[c].job := contexts[c].job + 1;
    contexts[c].item := 0;
  end;

  rule "engine queues a completion record"
    !isundefined(pending[c]) & count[c][pending[c]] = 0
    & isundefined(completion.context)
  ==>
  begin
    completion.context := c;
    completion.job := pending[c];
    completion.value := record_value(pending[c], failed[c][pending[c]]);
  end;
end;

-- Lane writes

ruleset c: Context; l: Line do
  rule "engine writes a field into a line"
    !isundefined(contexts[c].write.tag)
    & (owns(l, c, contexts[c].write.tag, contexts[c].job)
       | (lines[l].state = FREE & !tag_present(c, contexts[c].write.tag)))
  ==>
  var j: Job;
  begin
    j := contexts[c].job;
    if lines[l].state = OPEN then
      count[c][j] := count[c][j] - 1;
    endif;
    place(l, c, contexts[c].write.tag, contexts[c].write.slot, j, false);
    lane_write(l, contexts[c].write.slot, contexts[c].write.value);
    undefine contexts[c].write;
  end;
end;

ruleset l: Line do
  rule "engine writes a completion record into a line"
    !isundefined(completion.context)
    & lines[l].state = FREE
    & !tag_present(completion.context, record_tag(completion.job))
  ==>
  var c: Context;
  var j: Job;
  begin
    c := completion.context;
    j := completion.job;
    assert "record waits for every data write of its job" !job_data_outstanding(c, j);
    place(l, c, record_tag(j), record_slot(j), j, true);
    lane_write(l, record_slot(j), completion.value);
    undefine pending[c];
    undefine completion;
  end;
end;

-- Eviction

-- wc_evict_valid is held until wc_evict_ready. Lane writes in the meantime
-- still go into the line, so the request and its taking are one step here.

ruleset l: Line do
  rule "top takes an eviction"
    lines[l].state = OPEN & outstanding_count < RESPONSES
    & (line_full(l) | line_finished(l) | eviction_demand())
  ==>
  begin
    assert "eviction of a line the top does not hold"
      !exists i: 0..LINES-1 do i < reads_count & reads[i].line = l end;
    reads[reads_count].line := l;
    reads[reads_count].context := lines[l].context;
    reads[reads_count].tag := lines[l].tag;
    reads[reads_count].job := lines[l].job;
    reads[reads_count].completion := lines[l].completion;
    reads_count := reads_count + 1;

    outstanding[outstanding_count].context := lines[l].context;
    outstanding[outstanding_count].job := lines[l].job;
    outstanding[outstanding_count].completion := lines[l].completion;
    outstanding_count := outstanding_count + 1;

    lines[l].state := TAKEN;
  end;
end;

-- The top reads the line at least two cycles after taking it, so every lane
-- write presented up to the taking cycle has landed.
rule "top reads the line and answers wc_evict_done"
  reads_count > 0 & axi_count < RESPONSES
==>
var l: Line;
begin
  l := reads[0].line;
  axi[axi_count].context := reads[0].context;
  axi[axi_count].tag := reads[0].tag;
  axi[axi_count].job := reads[0].job;
  axi[axi_count].completion := reads[0].completion;
  for q: Slot do
    if isundefined(lanes[l][q]) then
      undefine axi[axi_count].data[q];
    else
      axi[axi_count].data[q] := lanes[l][q];
    endif;
  end;
  axi_count := axi_count + 1;
  undefine lanes[l];
  for i: 0..LINES-2 do reads[i] := reads[i + 1]; end;
  undefine reads[LINES - 1];
  reads_count := reads_count - 1;

  assert "wc_evict_done for a line not taken" lines[l].state = TAKEN;
  undefine lines[l];
  lines[l].state := FREE;
end;

-- Interconnect and write response

ruleset failure: boolean do
  rule "interconnect answers the oldest write"
    axi_count > 0 & (!failure | failures < FAILURES)
  ==>
  var c: Context;
  var t: Tag;
  var j: Job;
  var v: Value;
  begin
    c := axi[0].context;
    t := axi[0].tag;
    if failure then
      failures := failures + 1;
      if axi[0].completion then
        record_lost[c] := true;
      else
        write_failed[c][axi[0].job] := true;
      endif;
    else
      for q: Slot do
        if !isundefined(axi[0].data[q]) then
          memory[c][t][q] := axi[0].data[q];
        endif;
      end;
    endif;

    -- wc_bresp_valid and wc_bresp_err
    assert "write response with no eviction outstanding" outstanding_count > 0;
    assert "write response out of eviction order"
      outstanding[0].context = c & outstanding[0].job = axi[0].job
      & outstanding[0].completion = axi[0].completion;
    if !outstanding[0].completion then
      j := outstanding[0].job;
      count[c][j] := count[c][j] - 1;
      failed[c][j] := failed[c][j] | failure;
    endif;
    for i: 0..RESPONSES-2 do outstanding[i] := outstanding[i + 1]; end;
    undefine outstanding[RESPONSES - 1];
    outstanding_count := outstanding_count - 1;

    -- record visible to the host
    for q: Slot do
      if !isundefined(axi[0].data[q]) & is_record(axi[0].data[q]) then
        v := axi[0].data[q];
        j := record_job(v);
        assert "record visible after all data of its job is answered"
          !job_data_outstanding(c, j);
        assert "record status is WRITE_ERROR exactly when a data write failed"
          record_error(v) = write_failed[c][j];
        if !write_failed[c][j] then
          for k: Item do
            if k > 0 & k < ITEMS then
              assert "host sees the last write of each byte"
                memory[c][data_tag(j, k)][data_slot(j, k)]
                  = expected(c, data_tag(j, k), data_slot(j, k));
            endif;
          end;
        endif;
        jobs_done[c] := jobs_done[c] + 1;
      endif;
    end;

    for i: 0..RESPONSES-2 do axi[i] := axi[i + 1]; end;
    undefine axi[RESPONSES - 1];
    axi_count := axi_count - 1;
  end;
end;

-- Refill request and response halves

rule "top acknowledges the refill request"
  refill = ASKING & top_refill = TOP_IDLE
==>
begin
  assert "desc_req_ack with no request held" refill = ASKING;
  refill := WAITING;
  top_refill := TOP_ACKED;
end;

rule "top sends refill half 0"
  top_refill = TOP_ACKED
==>
begin
  assert "refill half 0 not expected" refill = WAITING;
  refill := HALF;
  undefine cache;
  top_refill := TOP_HALF;
end;

rule "top sends refill half 1"
  top_refill = TOP_HALF
==>
begin
  assert "refill half 1 not expected" refill = HALF;
  cache := refill_row;
  refill := IDLE;
  undefine refill_row;
  top_refill := TOP_IDLE;
  for c: Context do contexts[c].waiting := false; end;
end;

rule "all jobs written"
  all_done()
==>
begin
end;

-- Properties

invariant "idle engine has no refill in flight"
  engine_idle() -> (refill = IDLE & top_refill = TOP_IDLE);

invariant "host region holds the last write of each byte"
  all_done()
  -> forall c: Context do
       (exists j: Job do write_failed[c][j] end) | record_lost[c]
       | forall t: Tag do forall q: Slot do memory[c][t][q] = expected(c, t, q) end end
     end;

liveness "every job completes"
  forall c: Context do jobs_done[c] = jobs(c) end;

-- Collisions the run must reach

cover "record waits while its stream decodes the next job"
  !isundefined(pending[0]) & contexts[0].job = 1 & contexts[0].item > 1;

cover "record blocked by a line of the next job"
  !isundefined(completion.context)
  & write_stuck(completion.context, record_tag(completion.job), completion.job, true)
  & tag_present(completion.context, record_tag(completion.job));

cover "write waits for a taken line of its tag"
  exists c: Context do
    !isundefined(contexts[c].write.tag)
    & exists l: Line do
        lines[l].state = TAKEN & lines[l].context = c & lines[l].tag = contexts[c].write.tag
      end
  end;

cover "write needs an eviction"
  eviction_demand();

cover "failed write gives WRITE_ERROR"
  exists c: Context do exists j: Job do
    failed[c][j] & !isundefined(completion.context) & completion.context = c
    & completion.job = j
  end end;

cover "header misses while the refill serves the other row"
  exists c: Context do
    contexts[c].waiting & refill != IDLE & refill_row != contexts[c].job
  end;

cover "beat buffer full"
  held_total() = BUFFER;

cover "context at its slot limit"
  exists c: Context do contexts[c].held = CONTEXT_LIMIT end;

cover "every eviction answer outstanding"
  outstanding_count = RESPONSES;
