-- Engine pipeline, cycle by cycle

const
  CONTEXTS: 2;
  SLOTS: 2;
  LINES: 1;
  PAIRS: 2;
  DEPTH: 1;
  WAYS: 1;
  STAGES: 7;
  REPLAY_BOUND: 2;
  WAIT_BOUND: 4;
  TAKE_LATENCY: 4;
  READ_EARLIEST: 1;
  READ_LATEST: 2;
  RESPONSE_LATENCY: 8;
  ACK_LATENCY: 1;
  HALF_LATENCY: 1;
  ANSWERS: 3;
  COUNT_LIMIT: 7;
  VERSIONS: 6;

  -- fixes for the two faults the models found; false models the plan before them
  REFILL_HOLD: true;
  SLOT_RESERVE: true;

type
  Context: 0..CONTEXTS-1;
  Stage: 1..STAGES;
  Slot: 0..PAIRS-1;
  Line: 0..LINES-1;
  Level: 0..DEPTH;
  Parity: 0..1;
  Way: 0..WAYS-1;
  Version: 0..VERSIONS-1;
  Kind: enum { HEADER, WRITE, PUSH, POP, FINISH };

  Op: record
    context: Context;
    kind: Kind;
    lost: boolean;
    missed: boolean;
    replay: boolean;
  end;

  -- version is kept for the tracked bytes only (context 0, slot 0)
  Entry: record
    context: Context;
    slot: Slot;
    job: Parity;
    version: Version;
  end;

  LineState: enum { FREE, OPEN, TAKEN };

  LineEntry: record
    state: LineState;
    context: Context;
    job: Parity;
    mask: array [Slot] of boolean;
    version: Version;
  end;

  RefillState: enum { IDLE, ASKING, WAITING };

var
  phase: Slot;
  last: Context;

  contexts: array [Context] of record
    next: Kind;
    depth: Level;
    job: Parity;
    count: array [Parity] of 0..COUNT_LIMIT;
    pending: boolean;
    waiting: boolean;
    replayed: boolean;
    replays: 0..REPLAY_BOUND;
    wait: 0..WAIT_BOUND;
  end;

  stages: array [Stage] of Op;

  window: array [0..SLOTS-1] of Entry;
  window_count: 0..SLOTS;

  lines: array [Line] of LineEntry;
  request: Line;
  request_age: 0..TAKE_LATENCY;
  taken: array [0..LINES-1] of record line: Line; age: 0..READ_LATEST; end;
  taken_count: 0..LINES;
  answers: array [0..ANSWERS-1] of record context: Context; job: Parity; end;
  answers_count: 0..ANSWERS;
  answer_age: 0..RESPONSE_LATENCY;

  ways: array [Way] of Context;
  recent: Way;
  refill: RefillState;
  refill_row: Context;
  refill_age: 0..HALF_LATENCY;
  halves_sent: 0..2;
  halves: 0..2;
  halves_written: 0..1;
  fill_way: Way;
  woken: Context;
  reserved: Context;

  -- versions of the tracked bytes, counted from the one the host holds
  decoded: Version;
  landed: Version;

-- Operations

-- A field writes slot 0 and a submessage pointer slot 1 of the context's line
function slot_of(k: Kind): Slot;
begin
  if k = WRITE then return 0; else return 1; endif;
end;

function writes(k: Kind): boolean;
begin
  return k = WRITE | k = PUSH;
end;

function looks_up(k: Kind): boolean;
begin
  return k = WRITE | k = PUSH;
end;

function tracked(c: Context; q: Slot): boolean;
begin
  return c = 0 & q = 0;
end;

function legal_next(k: Kind; depth: Level; item: Kind): boolean;
begin
  if k = FINISH then
    return item = HEADER;
  endif;
  switch item
    case HEADER: return false;
    case WRITE: return true;
    case PUSH: return depth < DEPTH;
    case POP: return depth > 0;
    case FINISH: return depth = 0;
  endswitch;
  return false;
end;

function depth_after(c: Context; k: Kind): Level;
begin
  if k = PUSH then
    return contexts[c].depth + 1;
  elsif k = POP then
    return contexts[c].depth - 1;
  else
    return contexts[c].depth;
  endif;
end;

-- Pipeline occupancy

function busy(c: Context): boolean;
begin
  return exists s: Stage do
    !isundefined(stages[s].context) & stages[s].context = c
  end;
end;

function commits(s: Stage): boolean;
begin
  return !isundefined(stages[s].context) & !stages[s].replay;
end;

-- Lines

function line_free(): boolean;
begin
  return exists l: Line do lines[l].state = FREE end;
end;

function holds_line(c: Context): boolean;
begin
  return exists l: Line do
    lines[l].state = OPEN & lines[l].context = c & lines[l].job = contexts[c].job
  end;
end;

function gate(c: Context): boolean;
begin
  return !writes(contexts[c].next) | holds_line(c) | line_free();
end;

function ready(c: Context): boolean;
begin
  return !busy(c) & !contexts[c].waiting & gate(c);
end;

function own_line(e: Entry): 0..LINES;
var found: 0..LINES;
begin
  found := LINES;
  for l: Line do
    if lines[l].state = OPEN & lines[l].context = e.context & lines[l].job = e.job then
      found := l;
    endif;
  end;
  return found;
end;

function tag_held(c: Context): boolean;
begin
  return exists l: Line do lines[l].state != FREE & lines[l].context = c end;
end;

function overlaps_older(i: 0..SLOTS-1): boolean;
begin
  return exists j: 0..SLOTS-1 do
    j < i & window[j].context = window[i].context & window[j].slot = window[i].slot
  end;
end;

-- A window entry that cannot get a line without an eviction
function entry_stuck(i: 0..SLOTS-1): boolean;
begin
  if own_line(window[i]) < LINES then return false; endif;
  if exists l: Line do
       lines[l].state = TAKEN & lines[l].context = window[i].context
     end then
    return false;
  endif;
  return tag_held(window[i].context) | !line_free();
end;

function demand(): boolean;
begin
  return (exists i: 0..SLOTS-1 do i < window_count & entry_stuck(i) end)
       | (exists c: Context do
            !busy(c) & !contexts[c].waiting & !gate(c)
          end);
end;

function line_finished(l: Line): boolean;
begin
  return lines[l].job != contexts[lines[l].context].job;
end;

function line_full(l: Line): boolean;
begin
  return forall q: Slot do lines[l].mask[q] end;
end;

function in_taken(l: Line): boolean;
begin
  return exists i: 0..LINES-1 do i < taken_count & taken[i].line = l end;
end;

-- Order and data

function job_outstanding(c: Context; j: Parity): boolean;
begin
  return (exists i: 0..SLOTS-1 do
            i < window_count & window[i].context = c & window[i].job = j
          end)
       | (exists l: Line do
            lines[l].state != FREE & lines[l].context = c & lines[l].job = j
          end)
       | (exists i: 0..ANSWERS-1 do
            i < answers_count & answers[i].context = c & answers[i].job = j
          end);
end;

function tracked_quiet(): boolean;
begin
  return !(exists i: 0..SLOTS-1 do
             i < window_count & tracked(window[i].context, window[i].slot)
           end)
       & !(exists l: Line do
             lines[l].state != FREE & lines[l].context = 0 & lines[l].mask[0]
           end)
       & !(exists s: Stage do
             !isundefined(stages[s].context) & stages[s].context = 0
             & stages[s].kind = WRITE
           end);
end;

-- Tracked versions are kept as ranks above the host's copy, which is 0

procedure lower_versions(v: Version; step: Version);
begin
  if decoded > v then decoded := decoded - step; endif;
  if landed > v then landed := landed - step; endif;
  for i: 0..SLOTS-1 do
    if i < window_count & tracked(window[i].context, window[i].slot) then
      if window[i].version > v then window[i].version := window[i].version - step; endif;
    endif;
  end;
  for l: Line do
    if lines[l].state != FREE & lines[l].context = 0 & lines[l].mask[0] then
      if lines[l].version > v then lines[l].version := lines[l].version - step; endif;
    endif;
  end;
end;

procedure rank_versions();
var used: array [Version] of boolean;
var rank: array [Version] of Version;
var next: Version;
begin
  for v: Version do used[v] := false; end;
  used[decoded] := true;
  used[landed] := true;
  for i: 0..SLOTS-1 do
    if i < window_count & tracked(window[i].context, window[i].slot) then
      used[window[i].version] := true;
    endif;
  end;
  for l: Line do
    if lines[l].state != FREE & lines[l].context = 0 & lines[l].mask[0] then
      used[lines[l].version] := true;
    endif;
  end;
  next := 0;
  for v: Version do
    if used[v] & v > 0 then next := next + 1; endif;
    rank[v] := next;
  end;
  decoded := rank[decoded];
  landed := rank[landed];
  for i: 0..SLOTS-1 do
    if i < window_count & tracked(window[i].context, window[i].slot) then
      window[i].version := rank[window[i].version];
    endif;
  end;
  for l: Line do
    if lines[l].state != FREE & lines[l].context = 0 & lines[l].mask[0] then
      lines[l].version := rank[lines[l].version];
    endif;
  end;
end;

-- Environment choices
-- Each top answer may wait, but not past its latency bound.

function choice_ok(wanted: boolean; possible: boolean; forced: boolean): boolean;
begin
  if !possible then return !wanted; endif;
  if forced then return wanted; endif;
  return true;
end;

startstate "reset"
begin
  phase := 0;
  last := CONTEXTS - 1;
  for c: Context do
    contexts[c].next := HEADER;
    contexts[c].depth := 0;
    contexts[c].job := 0;
    for j: Parity do contexts[c].count[j] := 0; end;
    contexts[c].pending := false;
    contexts[c].waiting := false;
    contexts[c].replayed := false;
    contexts[c].replays := 0;
    contexts[c].wait := 0;
  end;
  undefine stages;
  undefine window;
  window_count := 0;
  for l: Line do
    undefine lines[l];
    lines[l].state := FREE;
  end;
  undefine request;
  request_age := 0;
  undefine taken;
  taken_count := 0;
  undefine answers;
  answers_count := 0;
  answer_age := 0;
  undefine ways;
  recent := 0;
  refill := IDLE;
  undefine refill_row;
  refill_age := 0;
  halves_sent := 0;
  halves := 0;
  halves_written := 0;
  undefine fill_way;
  undefine woken;
  undefine reserved;
  decoded := 0;
  landed := 0;
end;

ruleset item: Kind; take: boolean; read: boolean; respond: boolean; step: boolean do
rule "clock"
  -- next item of the context that commits in this cycle
  (commits(STAGES)
   ? legal_next(stages[STAGES].kind,
                depth_after(stages[STAGES].context, stages[STAGES].kind), item)
   : item = HEADER)
  & choice_ok(take, !isundefined(request), request_age = TAKE_LATENCY)
  & choice_ok(read, taken_count > 0 & taken[0].age >= READ_EARLIEST,
              taken_count > 0 & taken[0].age = READ_LATEST)
  & choice_ok(respond, answers_count > 0, answer_age = RESPONSE_LATENCY)
  & choice_ok(step, refill = ASKING | (refill = WAITING & halves_sent < 2),
              refill_age = (refill = ASKING ? ACK_LATENCY : HALF_LATENCY))
==>
var
  picked: 0..CONTEXTS;
  c: Context;
  p7: Op;
  p6: Op;
  p5: Op;
  write_bank: 0..2;
  read_bank: 0..1;
  hit: boolean;
  allocating: 0..1;
  issue: 0..SLOTS;
  issue_line: Line;
  issue_new: boolean;
  e: Entry;
  l: Line;
  victim: 0..LINES;
  freed: 0..LINES;
  released: array [Context] of boolean;
  rebase: Version;
begin
  -- P0: pick, replayed contexts first, then round robin
  picked := CONTEXTS;
  for i: 1..CONTEXTS do
    c := (last + i) % CONTEXTS;
    if picked = CONTEXTS & ready(c) & contexts[c].replayed then picked := c; endif;
  end;
  for i: 1..CONTEXTS do
    c := (last + i) % CONTEXTS;
    if picked = CONTEXTS & ready(c) then picked := c; endif;
  end;

  -- stack write of the op in P7, if it commits
  write_bank := 2;
  if commits(7) then
    if stages[7].kind = HEADER then
      write_bank := 0;
    elsif stages[7].kind = PUSH then
      write_bank := (contexts[stages[7].context].depth + 1) % 2;
    endif;
  endif;

  -- P5: stack read and descriptor hit check
  p5 := stages[5];
  if !isundefined(p5.context) then
    if p5.kind = POP | p5.kind = FINISH then
      if p5.kind = POP then
        read_bank := contexts[p5.context].depth % 2;
      else
        read_bank := 0;
      endif;
      -- single port: the stack write wins the bank
      if write_bank = read_bank then p5.lost := true; endif;
      assert "stack bank read and written in one cycle" p5.lost | write_bank != read_bank;
    endif;
    if looks_up(p5.kind) then
      hit := false;
      for x: Way do
        if !isundefined(ways[x]) & ways[x] = p5.context then
          hit := true;
          recent := x;
        endif;
      end;
      if !hit then p5.missed := true; endif;
      if !isundefined(woken) & woken = p5.context then undefine woken; endif;
    endif;
  endif;

  -- P6: hazard check, slot allocation or replay
  allocating := 0;
  if commits(7) & writes(stages[7].kind) then allocating := 1; endif;
  p6 := stages[6];
  if !isundefined(p6.context) then
    if p6.missed | p6.lost then
      p6.replay := true;
    elsif (p6.kind = POP | p6.kind = FINISH)
          & commits(7) & stages[7].context = p6.context & stages[7].kind = PUSH then
      -- A context has one operation in flight, so this replay is never taken.
      assert "pop finds its push in flight" false;
      p6.replay := true;
    elsif p6.kind = FINISH & contexts[p6.context].pending then
      p6.replay := true;
    elsif writes(p6.kind) & window_count + allocating >= SLOTS then
      p6.replay := true;
      if SLOT_RESERVE & isundefined(reserved) then reserved := p6.context; endif;
    elsif writes(p6.kind) & SLOT_RESERVE & window_count + allocating + 1 = SLOTS
          & !isundefined(reserved) & reserved != p6.context then
      -- the last free slot is kept for the context replayed on a full window
      p6.replay := true;
    elsif writes(p6.kind) & !isundefined(reserved) & reserved = p6.context then
      undefine reserved;
    endif;
  endif;

  -- Window issue: oldest entry with its lane pair, a line and no older overlap
  issue := SLOTS;
  issue_new := false;
  for i: 0..SLOTS-1 do
    if issue = SLOTS & i < window_count & !overlaps_older(i) then
      e := window[i];
      if own_line(e) < LINES then
        if (e.slot + own_line(e)) % PAIRS = phase then
          issue := i;
          issue_line := own_line(e);
        endif;
      elsif !tag_held(e.context) then
        for x: Line do
          if issue = SLOTS & lines[x].state = FREE & (e.slot + x) % PAIRS = phase then
            issue := i;
            issue_line := x;
            issue_new := true;
          endif;
        end;
      endif;
    endif;
  end;

  -- Eviction request for the top, from the start-of-cycle line table
  victim := LINES;
  if isundefined(request) | take then
    for x: Line do
      if victim = LINES & lines[x].state = OPEN
         & (isundefined(request) | request != x)
         & (line_full(x) | line_finished(x)) then
        victim := x;
      endif;
    end;
    if victim = LINES & demand() then
      for x: Line do
        if victim = LINES & lines[x].state = OPEN
           & (isundefined(request) | request != x) then
          victim := x;
        endif;
      end;
    endif;
  endif;

  -- Records whose job has no write left
  for x: Context do
    released[x] := contexts[x].pending & contexts[x].count[1 - contexts[x].job] = 0;
  end;

  -- Lane write
  if issue < SLOTS then
    e := window[issue];
    l := issue_line;
    assert "no lane write to a taken line" !in_taken(l);
    if issue_new then
      assert "no line reused before its answer" lines[l].state = FREE & !in_taken(l);
      lines[l].state := OPEN;
      lines[l].context := e.context;
      lines[l].job := e.job;
      for q: Slot do lines[l].mask[q] := false; end;
    else
      contexts[e.context].count[e.job] := contexts[e.context].count[e.job] - 1;
    endif;
    lines[l].mask[e.slot] := true;
    if tracked(e.context, e.slot) then
      assert "overlapping writes reach the lanes in decode order"
        e.version = landed + 1;
      landed := e.version;
      lines[l].version := e.version;
    endif;
    for i: 0..SLOTS-1 do
      if i >= issue & i + 1 < SLOTS then window[i] := window[i + 1]; endif;
    end;
    undefine window[SLOTS - 1];
    window_count := window_count - 1;
  endif;

  -- Write response for the oldest answered eviction
  if respond then
    c := answers[0].context;
    assert "write response for a job with no write outstanding"
      contexts[c].count[answers[0].job] > 0;
    contexts[c].count[answers[0].job] := contexts[c].count[answers[0].job] - 1;
    for i: 0..ANSWERS-2 do answers[i] := answers[i + 1]; end;
    undefine answers[ANSWERS - 1];
    answers_count := answers_count - 1;
    answer_age := 0;
  elsif answers_count > 0 then
    answer_age := answer_age + 1;
  endif;

  -- Top reads the oldest taken line and answers wc_evict_done
  freed := LINES;
  rebase := 0;
  if read then
    l := taken[0].line;
    assert "wc_evict_done for a line not taken" lines[l].state = TAKEN;
    if lines[l].context = 0 & lines[l].mask[0] then
      assert "host sees writes to the same bytes in decode order"
        lines[l].version >= 1 & lines[l].version <= decoded;
      rebase := lines[l].version;
    endif;
    assert "answer queue has room" answers_count < ANSWERS;
    if answers_count = 0 then answer_age := 0; endif;
    answers[answers_count].context := lines[l].context;
    answers[answers_count].job := lines[l].job;
    answers_count := answers_count + 1;
    for i: 0..LINES-1 do
      if i + 1 < LINES then taken[i] := taken[i + 1]; endif;
    end;
    undefine taken[LINES - 1];
    taken_count := taken_count - 1;
    freed := l;
  endif;
  for i: 0..LINES-1 do
    if i < taken_count then taken[i].age := taken[i].age + 1; endif;
  end;

  -- Top takes the held eviction request
  if take then
    l := request;
    assert "eviction of a line the top still holds" !in_taken(l);
    lines[l].state := TAKEN;
    taken[taken_count].line := l;
    taken[taken_count].age := 0;
    taken_count := taken_count + 1;
    undefine request;
    request_age := 0;
  elsif !isundefined(request) then
    request_age := request_age + 1;
  endif;
  if victim < LINES then
    request := victim;
    request_age := 0;
  endif;
  if freed < LINES then
    undefine lines[freed];
    lines[freed].state := FREE;
  endif;

  -- Refill: request, acknowledge, halves written in cycles with P4 empty
  if halves > 0 & isundefined(stages[4].context) then
    halves := halves - 1;
    if halves_written = 0 then
      fill_way := (recent + 1) % WAYS;
      undefine ways[fill_way];
      halves_written := 1;
    else
      ways[fill_way] := refill_row;
      recent := fill_way;
      for x: Context do
        if contexts[x].waiting & x = refill_row then contexts[x].waiting := false; endif;
      end;
      woken := refill_row;
      halves_written := 0;
      undefine fill_way;
      refill := IDLE;
      undefine refill_row;
      halves_sent := 0;
    endif;
  endif;
  if step then
    if refill = ASKING then
      refill := WAITING;
    else
      halves := halves + 1;
      halves_sent := halves_sent + 1;
    endif;
    refill_age := 0;
  elsif refill = ASKING | (refill = WAITING & halves_sent < 2) then
    refill_age := refill_age + 1;
  else
    refill_age := 0;
  endif;
  -- With REFILL_HOLD the next refill waits until the woken context has looked
  -- up its row, which the refill could otherwise evict first.
  if refill = IDLE & halves = 0 & (!REFILL_HOLD | isundefined(woken)) then
    for x: Context do
      if refill = IDLE & contexts[x].waiting then
        refill := ASKING;
        refill_row := x;
      endif;
    end;
  endif;

  -- P7: commit or replay
  p7 := stages[7];
  if !isundefined(p7.context) then
    c := p7.context;
    if p7.replay then
      contexts[c].replayed := true;
      assert "context replayed without bound" contexts[c].replays < REPLAY_BOUND;
      contexts[c].replays := contexts[c].replays + 1;
      if p7.missed then contexts[c].waiting := true; endif;
    else
      contexts[c].replayed := false;
      contexts[c].replays := 0;
      if writes(p7.kind) then
        assert "hazard window overflow" window_count < SLOTS;
        window[window_count].context := c;
        window[window_count].slot := slot_of(p7.kind);
        window[window_count].job := contexts[c].job;
        if tracked(c, slot_of(p7.kind)) then
          assert "tracked versions in range" decoded < VERSIONS - 1;
          decoded := decoded + 1;
          window[window_count].version := decoded;
        endif;
        window_count := window_count + 1;
        assert "write count in range" contexts[c].count[contexts[c].job] < COUNT_LIMIT;
        contexts[c].count[contexts[c].job] := contexts[c].count[contexts[c].job] + 1;
      endif;
      contexts[c].depth := depth_after(c, p7.kind);
      if p7.kind = FINISH then
        assert "one completion pending per context" !contexts[c].pending;
        contexts[c].pending := true;
        contexts[c].job := 1 - contexts[c].job;
        assert "new job starts with no write counted" contexts[c].count[contexts[c].job] = 0;
      endif;
      contexts[c].next := item;
    endif;
  endif;

  -- Completion records leave the pending queue
  for x: Context do
    if released[x] then
      assert "record waits for every data write of its job"
        !job_outstanding(x, 1 - contexts[x].job);
      contexts[x].pending := false;
    endif;
  end;

  -- Cycles in which a ready context was passed over, until it is picked
  for x: Context do
    if x = picked then
      contexts[x].wait := 0;
    elsif ready(x) then
      assert "ready context passed over without bound" contexts[x].wait < WAIT_BOUND;
      contexts[x].wait := contexts[x].wait + 1;
    endif;
  end;

  -- Shift the pipeline
  stages[7] := p6;
  stages[6] := p5;
  stages[5] := stages[4];
  stages[4] := stages[3];
  stages[3] := stages[2];
  stages[2] := stages[1];
  if picked < CONTEXTS then
    stages[1].context := picked;
    stages[1].kind := contexts[picked].next;
    stages[1].lost := false;
    stages[1].missed := false;
    stages[1].replay := false;
    last := picked;
  else
    undefine stages[1];
  endif;

  -- Count the tracked versions from the one now in host memory
  if rebase > 0 then
    for x: Line do
      if lines[x].state != FREE & lines[x].context = 0 & lines[x].mask[0] then
        assert "older version left behind" lines[x].version > rebase;
      endif;
    end;
    lower_versions(0, rebase);
  endif;
  rank_versions();

  phase := (phase + 1) % PAIRS;
end;
end;

-- Properties

invariant "host holds the last decoded write once its bytes are quiet"
  tracked_quiet() -> decoded = 0;

cover "stack read loses its bank"
  exists s: Stage do !isundefined(stages[s].context) & stages[s].lost end;

-- needs a single window slot at two contexts
cover "window full replays an operation"
  exists s: Stage do
    !isundefined(stages[s].context) & stages[s].replay
    & !stages[s].lost & !stages[s].missed & writes(stages[s].kind)
  end;

cover "job end replays behind a pending record"
  exists s: Stage do
    !isundefined(stages[s].context) & stages[s].replay & stages[s].kind = FINISH
    & !stages[s].lost
  end;

cover "descriptor miss"
  exists c: Context do contexts[c].waiting end;

-- needs two window slots
cover "younger entry waits behind an overlapping one"
  window_count = 2 & window[0].context = window[1].context & window[0].slot = window[1].slot;

cover "refill half waits for an empty P4"
  halves > 0 & !isundefined(stages[4].context);

cover "context gated for lack of a line"
  exists c: Context do !busy(c) & !contexts[c].waiting & !gate(c) end;
