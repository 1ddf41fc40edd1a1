-- memory holds a version number a line, and a slot records the versions of
-- its line and of the line above that it was made from

const
  LINES: 3;
  LAST_VERSION: 2;
  GARBAGE: 3;
  WRITES: 3;
  WINDOW: 2;
  PIPE_DEPTH: 1;
  FIFO_DEPTH: 2;
  WRITE_DEPTH: 2;

  -- rules the checks decided; false gives the rule as first written
  RAW_IF_PENDING: true;
  DRAIN_AT_FRAME_START: true;

type
  line_t: 0..LINES-1;
  version_t: 0..LAST_VERSION;
  data_t: 0..GARBAGE;
  state_t: enum { INVALID, PENDING, COMPRESSED, RAW };
  phase_t: enum { ANSWERED, FETCHED, RECHECKED };

  slot_t: record
    line_data: data_t;
    above_data: data_t;
  end;

  -- a segment looked up ahead of the pixels
  entry_t: record
    line: line_t;
    answer: state_t;
    phase: phase_t;
    data: slot_t;
    visible: version_t;
  end;

  -- a snoop in the fclk pipeline or the pointer synchronizer
  snoop_t: record
    line: line_t;
    before_delivery: boolean;
  end;

  write_t: record
    line: line_t;
    data: slot_t;
    orphan: boolean;
  end;

  compression_t: record
    line: line_t;
    fit: boolean;
  end;

var
  memory: array [line_t] of version_t;
  writes_left: 0..WRITES;
  table: array [line_t] of state_t;
  marked: array [line_t] of boolean;
  slot: array [line_t] of slot_t;

  pipe: array [0..PIPE_DEPTH-1] of snoop_t;
  pipe_count: 0..PIPE_DEPTH;
  fifo: array [0..FIFO_DEPTH-1] of line_t;
  fifo_count: 0..FIFO_DEPTH;

  window: array [0..WINDOW-1] of entry_t;
  window_count: 0..WINDOW;
  next_line: line_t;
  history: data_t;

  writes: array [0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  acks: array [0..WRITE_DEPTH-1] of boolean;
  ack_count: 0..WRITE_DEPTH;
  outstanding: array [0..WRITE_DEPTH-1] of compression_t;
  outstanding_count: 0..WRITE_DEPTH;

-- latest version of a line whose snoop a lookup can see
function visible_version(l: line_t): version_t;
var hidden: 0..PIPE_DEPTH;
begin
  hidden := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].line = l then
        hidden := hidden + 1;
      end;
    end;
  end;
  return memory[l] - hidden;
end;

-- snoop comparison of a lookup: queued lines equal to l or l - 1
function queued_snoop(l: line_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i] = l | (l > 0 & fifo[i] = l - 1) then
        return true;
      end;
    end;
  end;
  return false;
end;

function snoop_outstanding(l: line_t): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].line = l then
        return true;
      end;
    end;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function table_answer(l: line_t): state_t;
begin
  if queued_snoop(l) then
    return INVALID;
  end;
  return table[l];
end;

procedure write_table(l: line_t; s: state_t);
begin
  if marked[l] & (s = COMPRESSED | s = RAW) then
    error "update overwrote a snoop mark";
  end;
  table[l] := s;
end;

procedure pop_window();
begin
  for i: 0..WINDOW-1 do
    if i + 1 < window_count then
      window[i] := window[i + 1];
    end;
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

procedure sweep();
begin
  for l: line_t do
    table[l] := INVALID;
    marked[l] := false;
  end;
end;

startstate
begin
  for l: line_t do
    memory[l] := 0;
    slot[l].line_data := GARBAGE;
    slot[l].above_data := GARBAGE;
  end;
  sweep();
  writes_left := WRITES;
  pipe_count := 0;
  fifo_count := 0;
  window_count := 0;
  next_line := 0;
  write_count := 0;
  ack_count := 0;
  outstanding_count := 0;
end;

-- fabric: a write to a line of the plane, its snoop accepted at the port
ruleset l: line_t do
  rule "plane write and snoop"
    writes_left > 0 & memory[l] < LAST_VERSION & pipe_count < PIPE_DEPTH & pipe_count + fifo_count < FIFO_DEPTH
  ==>
  begin
    memory[l] := memory[l] + 1;
    writes_left := writes_left - 1;
    pipe[pipe_count].line := l;
    pipe[pipe_count].before_delivery := false;
    pipe_count := pipe_count + 1;
  end;
end;

-- snoop line reaches the FIFO and becomes visible to lookups
rule "snoop queued"
  pipe_count > 0
==>
begin
  fifo[fifo_count] := pipe[0].line;
  fifo_count := fifo_count + 1;
  for i: 0..PIPE_DEPTH-1 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- table marks the head line and every queued snoop of the same line
rule "snoop mark"
  fifo_count > 0
==>
var
  s: line_t;
  kept: 0..FIFO_DEPTH;
begin
  s := fifo[0];
  kept := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i] != s then
        fifo[kept] := fifo[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i >= kept then
      undefine fifo[i];
    end;
  end;
  fifo_count := kept;

  table[s] := INVALID;
  marked[s] := true;
  if s < LINES - 1 then
    table[s + 1] := INVALID;
    marked[s + 1] := true;
  end;
end;

-- fetch sequencer: lookup with claim of the next segment
rule "lookup with claim"
  window_count < WINDOW
  & (next_line != 0 | !DRAIN_AT_FRAME_START | (window_count = 0 & outstanding_count = 0))
==>
var answer: state_t;
begin
  answer := table_answer(next_line);
  if answer = INVALID | answer = PENDING then
    table[next_line] := PENDING;
    marked[next_line] := false;
  end;
  window[window_count].line := next_line;
  window[window_count].answer := answer;
  window[window_count].phase := ANSWERED;
  if answer = COMPRESSED then
    window[window_count].visible := visible_version(next_line);
  end;
  window_count := window_count + 1;
  if next_line = LINES - 1 then
    next_line := 0;
  else
    next_line := next_line + 1;
  end;
end;

-- fabric read of raw pixels or of the slot
ruleset i: 0..WINDOW-1 do
  rule "read"
    i < window_count & window[i].phase = ANSWERED
  ==>
  begin
    if window[i].answer = COMPRESSED then
      window[i].data := slot[window[i].line];
    else
      window[i].data.line_data := memory[window[i].line];
      window[i].data.above_data := GARBAGE;
    end;
    window[i].phase := FETCHED;
  end;
end;

-- recheck once the line above is delivered and every snoop accepted before
-- its last beat has passed the synchronizer
rule "recheck"
  window_count > 0 & window[0].phase = FETCHED & window[0].answer = COMPRESSED & window[0].line > 0
  & !(exists i: 0..PIPE_DEPTH-1 do i < pipe_count & pipe[i].before_delivery end)
==>
begin
  if table_answer(window[0].line) = COMPRESSED then
    window[0].phase := RECHECKED;
    window[0].visible := visible_version(window[0].line);
  else
    next_line := window[0].line;
    while window_count > 0 do
      pop_window();
    end;
  end;
end;

-- delivery of the head segment to the plane, with compression; a segment
-- that does not fit is marked RAW at once while it reads PENDING, and its
-- slot bursts carry nothing
ruleset fit: boolean do
  rule "deliver"
    window_count > 0
    & (window[0].phase = RECHECKED
       | (window[0].phase = FETCHED & (window[0].answer != COMPRESSED | window[0].line = 0)))
    & write_count + ack_count < WRITE_DEPTH
    & outstanding_count < WRITE_DEPTH
  ==>
  var
    output: data_t;
    above: data_t;
    l: line_t;
  begin
    l := window[0].line;
    if l = 0 then
      above := 0;
    else
      above := history;
    end;

    if window[0].answer = COMPRESSED then
      if window[0].data.above_data = above | l = 0 then
        output := window[0].data.line_data;
      else
        output := GARBAGE;
      end;
      if output = GARBAGE then
        error "expanded from a slot made against other pixels above";
      end;
      if output < window[0].visible then
        error "expanded a slot older than a visible snoop";
      end;
    else
      output := window[0].data.line_data;
    end;

    if window[0].answer = INVALID | window[0].answer = PENDING then
      writes[write_count].line := l;
      if fit then
        writes[write_count].data.line_data := output;
        writes[write_count].data.above_data := above;
      else
        writes[write_count].data.line_data := GARBAGE;
        writes[write_count].data.above_data := GARBAGE;
        if !RAW_IF_PENDING | table[l] = PENDING then
          write_table(l, RAW);
        end;
      end;
      writes[write_count].orphan := false;
      write_count := write_count + 1;
      outstanding[outstanding_count].line := l;
      outstanding[outstanding_count].fit := fit;
      outstanding_count := outstanding_count + 1;
    end;

    history := output;
    pop_window();
    for i: 0..PIPE_DEPTH-1 do
      if i < pipe_count then
        pipe[i].before_delivery := true;
      end;
    end;
  end;
end;

-- fabric: a slot burst lands in memory, its acknowledgment follows in order
rule "slot write lands"
  write_count > 0
==>
begin
  slot[writes[0].line] := writes[0].data;
  acks[ack_count] := writes[0].orphan;
  ack_count := ack_count + 1;
  for i: 0..WRITE_DEPTH-1 do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- acknowledgment: a burst started before a reset is taken and not counted
rule "slot write acknowledged"
  ack_count > 0
==>
var
  l: line_t;
  orphan: boolean;
begin
  orphan := acks[0];
  for i: 0..WRITE_DEPTH-1 do
    if i + 1 < ack_count then
      acks[i] := acks[i + 1];
    end;
  end;
  ack_count := ack_count - 1;
  undefine acks[ack_count];

  if !orphan then
    if outstanding_count = 0 then
      error "acknowledgment without an outstanding slot write";
    end;
    l := outstanding[0].line;
    if outstanding[0].fit then
      if table[l] = PENDING & (l = 0 | table[l - 1] != INVALID) then
        write_table(l, COMPRESSED);
      end;
    end;
    for i: 0..WRITE_DEPTH-1 do
      if i + 1 < outstanding_count then
        outstanding[i] := outstanding[i + 1];
      end;
    end;
    outstanding_count := outstanding_count - 1;
    undefine outstanding[outstanding_count];
  end;
end;

-- configuration change at a frame start: the table is swept
rule "sweep at frame start"
  next_line = 0 & window_count = 0 & outstanding_count = 0
==>
begin
  sweep();
end;

-- reset of any domain: queued snoops and work in flight are dropped, slot
-- bursts already on the fabric complete, and the table is swept
rule "reset"
  pipe_count + fifo_count + window_count + outstanding_count > 0
==>
begin
  for i: 0..PIPE_DEPTH-1 do
    undefine pipe[i];
  end;
  pipe_count := 0;
  for i: 0..FIFO_DEPTH-1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
  for i: 0..WINDOW-1 do
    undefine window[i];
  end;
  window_count := 0;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      writes[i].orphan := true;
    end;
    if i < ack_count then
      acks[i] := true;
    end;
    undefine outstanding[i];
  end;
  outstanding_count := 0;
  undefine history;
  next_line := 0;
  sweep();
end;

invariant "compressed entry holds current data"
  forall l: line_t do
    (table[l] = COMPRESSED & !snoop_outstanding(l) & (l = 0 | !snoop_outstanding(l - 1)))
    ->
    (slot[l].line_data = memory[l] & (l = 0 | slot[l].above_data = memory[l - 1]))
  end;

liveness "frames advance"
  window_count > 0 & window[0].line = LINES - 1 & window[0].phase = FETCHED;
