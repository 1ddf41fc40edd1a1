-- one rule is one core cycle; an operation is selected (A), reads (R), has its
-- read data on the macro outputs (C), and merges and writes (W)

const
  LINES: 4;
  WORDS: 2;
  MACROS: 2;
  FIFO_DEPTH: 2;

  -- a watched lookup names line 1, whose line above shares its word, or line 2,
  -- whose line above is in the other word and is marked through port B; claims
  -- and updates of line 3, the other line of line 2's word, take the model past
  -- five minutes
  FIRST_LINE: 1;
  LAST_SNOOP: 2;
  LAST_REQUEST: 2;
  FIRST_WATCH: 1;
  LAST_WATCH: 2;

  RAW_UPDATES: false;
  SWEEPS: true;

  -- false removes one condition of the watch
  CLEAR_ON_PORT_B: true;
  CLEAR_ON_CLAIM: true;
  CLEAR_ON_UPDATE: true;
  WATCH_COMPARES: true;

type
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  macro_t: 0..MACROS-1;
  state_t: 0..3;
  field_t: 0..1;
  data_t: array [field_t] of state_t;
  lines_t: array [line_t] of state_t;
  kind_t: enum { NONE, MARK, WATCH, CLAIM, UPDATE_COMPRESSED, UPDATE_RAW };

  operation_t: record
    kind: kind_t;
    line: line_t;
    hit: boolean;
    expect: state_t;
  end;

  hold_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
  end;

  sweep_t: enum { SWEEP_IDLE, SWEEP_DRAIN, SWEEP_WRITE };
  grant_t: enum { GRANT_NONE, GRANT_HEAD, GRANT_LOOKUP, GRANT_UPDATE };
  event_kind_t: enum { IDLE, SNOOP, WATCH_IN, CLAIM_IN, COMPRESSED_IN, RAW_IN, SWEEP_IN };

const
  INVALID: 0;
  PENDING: 1;
  COMPRESSED: 2;
  RAW: 3;

var
  table: array [word_t] of data_t;

  -- snoop FIFO as a queue from its head, every entry visible
  fifo: array [0..FIFO_DEPTH-1] of line_t;
  skip: array [0..FIFO_DEPTH-1] of boolean;
  fifo_count: 0..FIFO_DEPTH;

  head: operation_t;
  lookup_hold: hold_t;
  update_hold: hold_t;
  sweep: sweep_t;

  stage_r: operation_t;
  stage_c: operation_t;
  stage_w: operation_t;
  -- a write to the word landed after the operation read it
  behind_c: array [word_t] of boolean;
  behind_w: array [word_t] of boolean;
  last_write: array [word_t] of boolean;

  watch_armed: boolean;
  watch_line: line_t;
  watch_ok: boolean;

  -- checks: the watched lookup's answer, and whether a lookup of the watched
  -- line granted in the cycle before watch_ok would have answered COMPRESSED
  watch_compressed: boolean;
  recheck_compressed: boolean;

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
  case WATCH, CLAIM, UPDATE_RAW:
    return w = word_of(o.line);
  case UPDATE_COMPRESSED:
    return w = word_of(o.line) | (o.line > 0 & w = word_of(o.line - 1));
  end;
  return false;
end;

-- port A writes the word of the line, port B the next word for a mark of an odd line
function writes_port_a(o: operation_t; w: word_t): boolean;
begin
  switch o.kind
  case MARK, CLAIM, UPDATE_RAW, UPDATE_COMPRESSED:
    return w = word_of(o.line);
  end;
  return false;
end;

function writes_port_b(o: operation_t; w: word_t): boolean;
begin
  return o.kind = MARK & o.line % 2 = 1 & o.line < LINES - 1 & w = word_of(o.line + 1);
end;

function writes_word(o: operation_t; w: word_t): boolean;
begin
  return writes_port_a(o, w) | writes_port_b(o, w);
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

function hold_blocked(h: hold_t): boolean;
var
  candidate: operation_t;
begin
  undefine candidate;
  candidate.kind := h.kind;
  candidate.line := h.line;
  return blocked(candidate);
end;

-- lookup comparison against the FIFO entries and the head register
function snoop_hit(l: line_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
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

-- the effect of one granted operation on the entries, taken alone
procedure apply(var entries: lines_t; o: operation_t);
var
  above: state_t;
begin
  switch o.kind
  case MARK:
    entries[o.line] := INVALID;
    if o.line < LINES - 1 then
      entries[o.line + 1] := INVALID;
    end;
  case CLAIM:
    if o.hit | entries[o.line] = INVALID | entries[o.line] = PENDING then
      entries[o.line] := PENDING;
    end;
  case UPDATE_COMPRESSED:
    if o.line > 0 then
      above := entries[o.line - 1];
    else
      above := PENDING;
    end;
    if entries[o.line] = PENDING & above != INVALID then
      entries[o.line] := COMPRESSED;
    end;
  case UPDATE_RAW:
    if entries[o.line] = PENDING then
      entries[o.line] := RAW;
    end;
  end;
end;

-- the answer of a lookup granted now: the entries after every operation granted
-- before it, in grant order, and INVALID on a snoop comparison
function answer_now(l: line_t): state_t;
var
  entries: lines_t;
begin
  for k: line_t do
    entries[k] := field(table[word_of(k)], k);
  end;
  apply(entries, stage_c);
  apply(entries, stage_r);
  if snoop_hit(l) then
    return INVALID;
  end;
  return entries[l];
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
  clear_operation(head);
  clear_hold(lookup_hold);
  clear_hold(update_hold);
  sweep := SWEEP_IDLE;
  clear_operation(stage_r);
  clear_operation(stage_c);
  clear_operation(stage_w);
  undefine behind_c;
  undefine behind_w;
  for w: word_t do
    last_write[w] := false;
  end;
  watch_armed := false;
  undefine watch_line;
  watch_ok := false;
  undefine watch_compressed;
  undefine recheck_compressed;
end;

-- any request that is ready may be granted in any cycle, which covers every
-- order that the arbiter's priority and forcing can give
ruleset grant: grant_t; event: event_kind_t; event_line: line_t do
  rule "core cycle"
    (grant = GRANT_HEAD -> head.kind = MARK & !blocked(head))
    & (grant = GRANT_LOOKUP -> lookup_hold.valid & !hold_blocked(lookup_hold))
    & (grant = GRANT_UPDATE -> update_hold.valid & !hold_blocked(update_hold))
    & (grant != GRANT_NONE -> sweep = SWEEP_IDLE)
    & ((event = IDLE | event = SWEEP_IN) -> event_line = FIRST_LINE)
    & (event != IDLE & event != SWEEP_IN -> FIRST_LINE <= event_line & event_line <= LAST_REQUEST)
    & (event = SNOOP -> fifo_count < FIFO_DEPTH & event_line <= LAST_SNOOP)
    & (event = WATCH_IN -> FIRST_WATCH <= event_line & event_line <= LAST_WATCH)
    & ((event = WATCH_IN | event = CLAIM_IN) -> !lookup_hold.valid & sweep = SWEEP_IDLE)
    & ((event = COMPRESSED_IN | event = RAW_IN) -> !update_hold.valid & sweep = SWEEP_IDLE)
    & (event = RAW_IN -> RAW_UPDATES)
    & (event = SWEEP_IN -> SWEEPS & sweep = SWEEP_IDLE)
  ==>
  var
    output: data_t;
    written: array [word_t] of data_t;
    own: state_t;
    above: state_t;
    answer: state_t;
    selected: operation_t;
    target: line_t;
    recheck: boolean;
    watched: boolean;
    clearing: boolean;
    watch_hit: boolean;
    condition: boolean;
  begin
    undefine written;
    undefine target;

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
      case WATCH, CLAIM:
        own := field(table[word_of(stage_w.line)], stage_w.line);
        if stage_w.hit then
          answer := INVALID;
        else
          answer := own;
        end;
        if answer != stage_w.expect then
          error "lookup answer differs from the entries in grant order";
        end;
        if stage_w.kind = CLAIM then
          output := table[word_of(stage_w.line)];
          if answer = INVALID | answer = PENDING then
            output[field_of(stage_w.line)] := PENDING;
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

    -- watch comparison and the ghost recheck see the head register and the
    -- operations granted before this cycle
    if grant = GRANT_LOOKUP & lookup_hold.kind = WATCH then
      target := lookup_hold.line;
    elsif watch_armed then
      target := watch_line;
    end;
    if !isundefined(target) then
      recheck := answer_now(target) = COMPRESSED;
    end;
    watch_hit := false;
    if watch_armed then
      watch_hit := snoop_hit(watch_line);
    end;

    -- stage A
    clear_operation(selected);
    switch grant
    case GRANT_HEAD:
      selected := head;
      clear_operation(head);
    case GRANT_LOOKUP:
      selected.kind := lookup_hold.kind;
      selected.line := lookup_hold.line;
      selected.hit := snoop_hit(lookup_hold.line);
      selected.expect := answer_now(lookup_hold.line);
      clear_hold(lookup_hold);
    case GRANT_UPDATE:
      selected.kind := update_hold.kind;
      selected.line := update_hold.line;
      clear_hold(update_hold);
    end;

    -- watch
    watched := selected.kind = WATCH;
    clearing := false;
    if watch_armed then
      switch selected.kind
      case MARK:
        clearing := writes_port_a(selected, word_of(watch_line))
                    | (CLEAR_ON_PORT_B & writes_port_b(selected, word_of(watch_line)));
      case CLAIM:
        clearing := CLEAR_ON_CLAIM & writes_word(selected, word_of(watch_line));
      case UPDATE_COMPRESSED, UPDATE_RAW:
        clearing := CLEAR_ON_UPDATE & writes_word(selected, word_of(watch_line));
      end;
    end;
    condition := watch_armed & sweep = SWEEP_IDLE & !watched & !clearing & (!WATCH_COMPARES | !watch_hit);

    watch_ok := condition;

    if watched then
      watch_armed := true;
      watch_line := selected.line;
      watch_compressed := selected.expect = COMPRESSED;
    elsif clearing | sweep != SWEEP_IDLE then
      watch_armed := false;
    end;
    if watch_armed then
      recheck_compressed := recheck;
    else
      undefine watch_line;
      undefine watch_compressed;
      undefine recheck_compressed;
    end;

    -- FIFO read: the head moves to the head register, and queued entries of
    -- the same line are skipped; a skipped head is dropped, and so is every
    -- snoop during a sweep
    if sweep != SWEEP_IDLE then
      clear_operation(head);
      if fifo_count > 0 then
        fifo_pop();
      end;
    elsif fifo_count > 0 then
      if skip[0] then
        fifo_pop();
      elsif head.kind = NONE then
        head.kind := MARK;
        head.line := fifo[0];
        head.hit := false;
        for i: 1..FIFO_DEPTH-1 do
          if i < fifo_count then
            if fifo[i] = fifo[0] then
              skip[i] := true;
            end;
          end;
        end;
        fifo_pop();
      end;
    end;

    -- sweep: wait for the pipeline to empty, then clear every word
    switch sweep
    case SWEEP_DRAIN:
      if stage_r.kind = NONE & stage_c.kind = NONE & stage_w.kind = NONE then
        sweep := SWEEP_WRITE;
      end;
    case SWEEP_WRITE:
      for w: word_t do
        for f: field_t do
          table[w][f] := INVALID;
        end;
      end;
      sweep := SWEEP_IDLE;
    end;

    -- pipeline advance
    stage_w := stage_c;
    stage_c := stage_r;
    stage_r := selected;

    -- environment: at most one new request a cycle
    switch event
    case IDLE:
    case SNOOP:
      fifo[fifo_count] := event_line;
      skip[fifo_count] := false;
      fifo_count := fifo_count + 1;
    case WATCH_IN, CLAIM_IN:
      lookup_hold.valid := true;
      lookup_hold.line := event_line;
      if event = CLAIM_IN then
        lookup_hold.kind := CLAIM;
      else
        lookup_hold.kind := WATCH;
      end;
    case COMPRESSED_IN, RAW_IN:
      update_hold.valid := true;
      update_hold.line := event_line;
      if event = COMPRESSED_IN then
        update_hold.kind := UPDATE_COMPRESSED;
      else
        update_hold.kind := UPDATE_RAW;
      end;
    case SWEEP_IN:
      sweep := SWEEP_DRAIN;
    end;
  end;
end;

invariant "watch_ok after a COMPRESSED watched answer, but a recheck granted in the cycle before reads otherwise"
  watch_ok & watch_compressed -> recheck_compressed;
