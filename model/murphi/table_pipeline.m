-- one rule is one core cycle; an operation is selected (A), reads (R), has its
-- read data on the macro outputs (C), and merges and writes (W)

const
  LINES: 4;
  WORDS: 2;
  MACROS: 2;
  FIFO_DEPTH: 4;
  SYNC_CYCLES: 3;
  FORCE_AT: 5;
  SLOT_BOUND: 8;
  MARK_BOUND: 7;

  -- requests name line 1 or 2 only: a mark of line 1 rewrites both words,
  -- a mark of line 2 writes one word without reading it, and the update of
  -- line 2 reads both words
  FIRST_LINE: 1;
  LAST_LINE: 2;

  -- a lookup without claim and a RAW update take the same path as a claim
  -- and a COMPRESSED update, with no write or one read less
  PLAIN_LOOKUPS: false;
  RAW_UPDATES: false;

  -- true gives the first arbitration, one wait counter for lookups and updates
  SHARED_WAIT: false;

type
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  macro_t: 0..MACROS-1;
  state_t: 0..3;
  field_t: 0..1;
  data_t: array [field_t] of state_t;
  kind_t: enum { NONE, MARK, LOOKUP, CLAIM, UPDATE_COMPRESSED, UPDATE_RAW };
  wait_t: 0..SLOT_BOUND;

  operation_t: record
    kind: kind_t;
    line: line_t;
    hit: boolean;
    must_invalid: boolean;
    probe: boolean;
  end;

  hold_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    must_invalid: boolean;
  end;

  event_kind_t: enum { IDLE, SNOOP, LOOKUP_IN, CLAIM_IN, COMPRESSED_IN, RAW_IN };

const
  INVALID: 0;
  PENDING: 1;
  COMPRESSED: 2;
  RAW: 3;

var
  table: array [word_t] of data_t;

  -- snoop FIFO as a queue from its head; the newest entries are still in the synchronizer
  fifo: array [0..FIFO_DEPTH-1] of line_t;
  skip: array [0..FIFO_DEPTH-1] of boolean;
  fifo_count: 0..FIFO_DEPTH;
  hidden: array [0..SYNC_CYCLES-2] of boolean;

  head: operation_t;
  lookup_hold: hold_t;
  update_hold: hold_t;
  lookup_last: boolean;
  lookup_wait: wait_t;
  update_wait: wait_t;
  shared_wait: wait_t;

  stage_r: operation_t;
  stage_c: operation_t;
  stage_w: operation_t;
  -- a write to the word landed after the operation read it
  behind_c: array [word_t] of boolean;
  behind_w: array [word_t] of boolean;
  last_write: array [word_t] of boolean;

  -- checks
  stale: array [line_t] of boolean;
  mark_due: array [line_t] of boolean;
  owed: array [line_t] of boolean;
  probe_age: 0..MARK_BOUND;
  probe_active: boolean;

function word_of(l: line_t): word_t;
begin
  return l / 2;
end;

function field_of(l: line_t): field_t;
begin
  return l % 2;
end;

function macro_of(w: word_t): macro_t;
begin
  return w % MACROS;
end;

function reads_word(o: operation_t; w: word_t): boolean;
begin
  switch o.kind
  case NONE:
    return false;
  case MARK:
    return o.line % 2 = 1 & (w = word_of(o.line) | (o.line < LINES - 1 & w = word_of(o.line + 1)));
  case LOOKUP, CLAIM, UPDATE_RAW:
    return w = word_of(o.line);
  case UPDATE_COMPRESSED:
    return w = word_of(o.line) | (o.line > 0 & w = word_of(o.line - 1));
  end;
  return false;
end;

function writes_word(o: operation_t; w: word_t): boolean;
begin
  switch o.kind
  case NONE, LOOKUP:
    return false;
  case MARK:
    return w = word_of(o.line) | (o.line < LINES - 1 & w = word_of(o.line + 1));
  case CLAIM, UPDATE_RAW, UPDATE_COMPRESSED:
    return w = word_of(o.line);
  end;
  return false;
end;

-- structural stall: a read in the next cycle meets the write of stage C's operation
function blocked(o: operation_t): boolean;
begin
  for r: word_t do
    for w: word_t do
      if reads_word(o, r) & writes_word(stage_c, w) & macro_of(r) = macro_of(w) then
        return true;
      end;
    end;
  end;
  return false;
end;

function visible_count(): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := fifo_count;
  for i: 0..SYNC_CYCLES-2 do
    if hidden[i] then
      n := n - 1;
    end;
  end;
  return n;
end;

-- lookup comparison against the visible FIFO entries and the head register
function snoop_hit(l: line_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < visible_count() then
      if !skip[i] & (fifo[i] = l | (l > 0 & fifo[i] = l - 1)) then
        return true;
      end;
    end;
  end;
  if head.kind = MARK & (head.line = l | (l > 0 & head.line = l - 1)) then
    return true;
  end;
  return false;
end;

function field(d: data_t; l: line_t): state_t;
begin
  return d[field_of(l)];
end;

procedure clear_operation(var o: operation_t);
begin
  undefine o;
  o.kind := NONE;
end;

procedure clear_hold(var h: hold_t);
begin
  undefine h;
  h.valid := false;
end;

procedure fifo_pop();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
      skip[i] := skip[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  undefine skip[fifo_count];
end;

startstate
begin
  for w: word_t do
    for f: field_t do
      table[w][f] := INVALID;
    end;
  end;
  undefine fifo;
  undefine skip;
  fifo_count := 0;
  for i: 0..SYNC_CYCLES-2 do
    hidden[i] := false;
  end;
  clear_operation(head);
  clear_hold(lookup_hold);
  clear_hold(update_hold);
  lookup_last := false;
  clear_operation(stage_r);
  clear_operation(stage_c);
  clear_operation(stage_w);
  undefine behind_c;
  undefine behind_w;
  for w: word_t do
    last_write[w] := false;
  end;
  for l: line_t do
    stale[l] := false;
    mark_due[l] := false;
    owed[l] := false;
  end;
  lookup_wait := 0;
  update_wait := 0;
  shared_wait := 0;
  probe_age := 0;
  probe_active := false;
end;

ruleset event: event_kind_t; event_line: FIRST_LINE..LAST_LINE do
  rule "core cycle"
    (event = IDLE -> event_line = FIRST_LINE)
    & (event = LOOKUP_IN -> PLAIN_LOOKUPS)
    & (event = RAW_IN -> RAW_UPDATES)
    & (event = SNOOP -> fifo_count < FIFO_DEPTH & !probe_active)
    & ((event = LOOKUP_IN | event = CLAIM_IN) -> !lookup_hold.valid & !probe_active)
    & ((event = COMPRESSED_IN | event = RAW_IN) -> !update_hold.valid & !probe_active)
  ==>
  var
    input: data_t;
    output: data_t;
    written: array [word_t] of data_t;
    above: state_t;
    own: state_t;
    answer: state_t;
    selected: operation_t;
    candidate: operation_t;
    lookup_ok: boolean;
    update_ok: boolean;
    lookup_granted: boolean;
    update_granted: boolean;
    lookup_forced: boolean;
    update_forced: boolean;
    quiet: boolean;
  begin
    undefine written;

    -- stage W: merge with the previous write of the same word, then write
    if stage_w.kind != NONE then
      for w: word_t do
        if reads_word(stage_w, w) then
          if behind_w[w] & !last_write[w] then
            error "merge used a word older than the table";
          end;
        end;
      end;

      switch stage_w.kind
      case MARK:
        for w: word_t do
          if writes_word(stage_w, w) then
            if stage_w.line % 2 = 0 then
              written[w][0] := INVALID;
              written[w][1] := INVALID;
            else
              output := table[w];
              if w = word_of(stage_w.line) then
                output[1] := INVALID;
              else
                output[0] := INVALID;
              end;
              written[w] := output;
            end;
          end;
        end;
        mark_due[stage_w.line] := true;
        if stage_w.line < LINES - 1 then
          mark_due[stage_w.line + 1] := true;
        end;
        if stage_w.probe then
          probe_active := false;
          probe_age := 0;
        end;
      case LOOKUP, CLAIM:
        own := field(table[word_of(stage_w.line)], stage_w.line);
        if stage_w.hit then
          answer := INVALID;
        else
          answer := own;
        end;
        if stage_w.must_invalid & answer != INVALID & answer != PENDING then
          error "lookup answer missed a visible snoop";
        end;
        if stage_w.kind = CLAIM then
          output := table[word_of(stage_w.line)];
          if answer = INVALID | answer = PENDING then
            output[field_of(stage_w.line)] := PENDING;
            mark_due[stage_w.line] := false;
          end;
          written[word_of(stage_w.line)] := output;
        end;
      case UPDATE_COMPRESSED:
        own := field(table[word_of(stage_w.line)], stage_w.line);
        if stage_w.line > 0 then
          above := field(table[word_of(stage_w.line - 1)], stage_w.line - 1);
        else
          above := PENDING;
        end;
        output := table[word_of(stage_w.line)];
        if own = PENDING & above != INVALID then
          output[field_of(stage_w.line)] := COMPRESSED;
        end;
        written[word_of(stage_w.line)] := output;
      case UPDATE_RAW:
        own := field(table[word_of(stage_w.line)], stage_w.line);
        output := table[word_of(stage_w.line)];
        if own = PENDING then
          output[field_of(stage_w.line)] := RAW;
        end;
        written[word_of(stage_w.line)] := output;
      end;
    end;

    -- stage R reads in the same cycle
    for w: word_t do
      if reads_word(stage_r, w) then
        for v: word_t do
          if writes_word(stage_w, v) & macro_of(v) = macro_of(w) then
            error "read and write of one macro in the same cycle";
          end;
        end;
      end;
    end;

    for w: word_t do
      last_write[w] := !isundefined(written[w][0]);
      if last_write[w] then
        table[w] := written[w];
        if reads_word(stage_c, w) then
          behind_c[w] := true;
        end;
      end;
    end;
    behind_w := behind_c;
    undefine behind_c;
    for w: word_t do
      if reads_word(stage_r, w) then
        behind_c[w] := false;
      end;
    end;

    -- stage A: marks first, a waiting lookup or update at least once in every 8 cycles
    if lookup_hold.valid then
      candidate.kind := lookup_hold.kind;
      candidate.line := lookup_hold.line;
      lookup_ok := !blocked(candidate);
    else
      lookup_ok := false;
    end;
    if update_hold.valid then
      candidate.kind := update_hold.kind;
      candidate.line := update_hold.line;
      update_ok := !blocked(candidate);
    else
      update_ok := false;
    end;

    if SHARED_WAIT then
      lookup_forced := lookup_hold.valid & shared_wait >= FORCE_AT;
      update_forced := update_hold.valid & shared_wait >= FORCE_AT;
    else
      lookup_forced := lookup_hold.valid & lookup_wait >= FORCE_AT;
      update_forced := update_hold.valid & update_wait >= FORCE_AT;
    end;
    lookup_granted := false;
    update_granted := false;
    clear_operation(selected);
    if lookup_forced | update_forced then
      if lookup_forced & lookup_ok
         & (!update_forced | !update_ok | (SHARED_WAIT & !lookup_last) | (!SHARED_WAIT & lookup_wait >= update_wait)) then
        lookup_granted := true;
      elsif update_forced & update_ok then
        update_granted := true;
      end;
    elsif head.kind = MARK & !blocked(head) then
      selected := head;
      owed[head.line] := false;
      clear_operation(head);
    elsif lookup_ok & (!update_ok | !lookup_last) then
      lookup_granted := true;
    elsif update_ok then
      update_granted := true;
    end;

    if lookup_granted then
      selected.kind := lookup_hold.kind;
      selected.line := lookup_hold.line;
      if lookup_hold.kind = CLAIM then
        stale[lookup_hold.line] := false;
      end;
      selected.hit := snoop_hit(lookup_hold.line);
      selected.must_invalid := lookup_hold.must_invalid;
      selected.probe := false;
      lookup_last := true;
      clear_hold(lookup_hold);
      lookup_wait := 0;
    elsif lookup_hold.valid then
      if lookup_wait = SLOT_BOUND - 1 then
        error "lookup waited 8 cycles for a table slot";
      end;
      lookup_wait := lookup_wait + 1;
    end;

    if update_granted then
      selected.kind := update_hold.kind;
      selected.line := update_hold.line;
      selected.probe := false;
      lookup_last := false;
      clear_hold(update_hold);
      update_wait := 0;
    elsif update_hold.valid then
      if update_wait = SLOT_BOUND - 1 then
        error "update waited 8 cycles for a table slot";
      end;
      update_wait := update_wait + 1;
    end;

    if SHARED_WAIT then
      if lookup_granted | update_granted then
        shared_wait := 0;
      elsif (lookup_hold.valid | update_hold.valid) & shared_wait < SLOT_BOUND then
        shared_wait := shared_wait + 1;
      end;
    end;

    -- FIFO read: the visible head moves to the head register, and queued
    -- entries of the same line are skipped; a skipped head is dropped
    if visible_count() > 0 then
      if skip[0] then
        fifo_pop();
      elsif head.kind = NONE then
        head.kind := MARK;
        head.line := fifo[0];
        head.hit := false;
        head.must_invalid := false;
        head.probe := probe_active;
        for i: 1..FIFO_DEPTH-1 do
          if i < visible_count() then
            if fifo[i] = fifo[0] then
              skip[i] := true;
            end;
          end;
        end;
        fifo_pop();
      end;
    end;

    -- pipeline advance
    stage_w := stage_c;
    stage_c := stage_r;
    stage_r := selected;

    -- synchronizer: an entry written in cycle t is visible in cycle t + 3
    if hidden[SYNC_CYCLES - 2] then
      for i: 0..FIFO_DEPTH-1 do
        if i = visible_count() then
          stale[fifo[i]] := true;
          if fifo[i] < LINES - 1 then
            stale[fifo[i] + 1] := true;
          end;
          owed[fifo[i]] := true;
        end;
      end;
    end;
    for j: 0..SYNC_CYCLES-3 do
      hidden[SYNC_CYCLES - 2 - j] := hidden[SYNC_CYCLES - 3 - j];
    end;
    hidden[0] := false;

    if probe_active then
      if probe_age = MARK_BOUND - 1 then
        error "mark not in the table 3 + 2 + 3 core cycles after the FIFO write";
      end;
      probe_age := probe_age + 1;
    end;

    -- environment: at most one new request a cycle
    quiet := fifo_count = 0 & head.kind = NONE & stage_r.kind = NONE & stage_c.kind = NONE
             & stage_w.kind = NONE & !lookup_hold.valid & !update_hold.valid;
    switch event
    case IDLE:
    case SNOOP:
      if quiet & !probe_active then
        probe_active := true;
        probe_age := 0;
      end;
      fifo[fifo_count] := event_line;
      skip[fifo_count] := false;
      fifo_count := fifo_count + 1;
      hidden[0] := true;
    case LOOKUP_IN, CLAIM_IN:
      lookup_hold.valid := true;
      lookup_hold.line := event_line;
      if event = CLAIM_IN then
        lookup_hold.kind := CLAIM;
      else
        lookup_hold.kind := LOOKUP;
      end;
      lookup_hold.must_invalid := stale[event_line];
    case COMPRESSED_IN, RAW_IN:
      update_hold.valid := true;
      update_hold.line := event_line;
      if event = COMPRESSED_IN then
        update_hold.kind := UPDATE_COMPRESSED;
      else
        update_hold.kind := UPDATE_RAW;
      end;
    end;
  end;
end;

invariant "snoop mark lost or overwritten"
  forall l: line_t do
    mark_due[l] -> table[word_of(l)][field_of(l)] = INVALID
  end;

invariant "snoop dropped before its mark"
  forall l: line_t do
    owed[l] ->
      (head.kind = MARK & head.line = l)
      | (exists i: 0..FIFO_DEPTH-1 do i < fifo_count & fifo[i] = l & !skip[i] end)
  end;
