-- inr_slice packet and context protocol

-- Every payload beat adds 1 to each half-row it covers, so a row's sum is the number of
-- contributions that reached it. The pipeline is a FIFO of pending read-modify-writes,
-- and the drain's 8-cycle wait is taken as "every write accepted before the completion
-- has retired". The cycle timing behind both is checked in pipeline.m.

const
  CONTEXTS: 2;
  ROWS: 3;
  MAX_COUNT: 2;
  MAX_TARGET: 2;
  MAX_VALUE: 7;
  PIPE_DEPTH: 2;
  CLEAR_DEPTH: 2;
  MAX_BEATS: 5;  -- FP32 count 2 plus one beat too many
  PACKETS: 3;

type
  context_t: 0..CONTEXTS-1;
  row_t: 0..ROWS-1;
  half_t: 0..1;
  count_t: 1..MAX_COUNT;
  target_t: 0..MAX_TARGET;
  contributions_t: 0..MAX_TARGET;
  value_t: 0..MAX_VALUE;
  beats_t: 0..MAX_BEATS;
  halves_t: 0..2*MAX_COUNT;
  format_t: enum { FP32, BF16 };
  context_state_t: enum { IDLE, OPEN, QUEUED, DRAINING };

  beat_kind_t: enum { HEADER, PAYLOAD };
  beat_t: record
    kind: beat_kind_t;
    last: boolean;
    crc_error: boolean;
    context: context_t;
    start: row_t;
    count: count_t;
    format: format_t;
  end;

  write_t: record
    row: row_t;
    lower: boolean;
    upper: boolean;
  end;

  tx_kind_t: enum { TX_HEADER, TX_ROW };
  tx_beat_t: record
    kind: tx_kind_t;
    context: context_t;
    row: row_t;
    last: boolean;
  end;

var
  -- host
  host_busy: boolean;
  host_packets: 0..PACKETS;
  host_sent: beats_t;
  host_length: beats_t;

  -- boundary register e0
  e0_full: boolean;
  e0: beat_t;

  -- rx_ingress
  rx_state: enum { RX_HEADER, RX_PAYLOAD, RX_DROP, RX_RESTORE };
  rx_context: context_t;
  rx_start: row_t;
  rx_count: count_t;
  rx_format: format_t;
  rx_header_break: boolean;
  rx_beats: beats_t;
  rx_logged: halves_t;
  restore_step: 0..MAX_COUNT;

  -- pipeline, oldest first
  pipe: array [0..PIPE_DEPTH-1] of write_t;
  pipe_depth: 0..PIPE_DEPTH;

  -- buffer and undo log
  buffer: array [row_t] of array [half_t] of value_t;
  undo: array [row_t] of array [half_t] of value_t;

  -- context_table
  context: array [context_t] of record
    state: context_state_t;
    start: row_t;
    count: count_t;
    format: format_t;
    contributions: contributions_t;
    older_writes: 0..PIPE_DEPTH;
  end;
  target: array [context_t] of target_t;
  queue: array [0..CONTEXTS-1] of context_t;
  queue_depth: 0..CONTEXTS;

  -- drain
  drain_state: enum { DRAIN_IDLE, DRAIN_WAIT, DRAIN_ROWS, DRAIN_CLEAR };
  drain_context: context_t;
  drain_row: 0..MAX_COUNT;
  clears: array [0..CLEAR_DEPTH-1] of row_t;
  clear_depth: 0..CLEAR_DEPTH;

  -- transmit stream and its receiver
  tx_full: boolean;
  tx: tx_beat_t;
  sink_in_drain: boolean;
  sink_context: context_t;
  sink_row: row_t;

  -- reference: sum of good contributions since the row was drained
  shadow: array [row_t] of array [half_t] of value_t;
  completed_before: array [context_t] of array [context_t] of boolean;


-- helpers

function packet_length(format: format_t; count: count_t): beats_t;
begin
  if format = FP32 then
    return 2 * count;
  end;
  return count;
end;

function in_range(row: row_t; start: row_t; count: count_t): boolean;
begin
  return row >= start & row < start + count;
end;

function overlaps(start_a: row_t; count_a: count_t; start_b: row_t; count_b: count_t): boolean;
begin
  return start_a < start_b + count_b & start_b < start_a + count_a;
end;

function busy(c: context_t): boolean;
begin
  return context[c].state = QUEUED | context[c].state = DRAINING;
end;

-- a well-formed packet waits while its context or its rows belong to a complete context
function must_wait(): boolean;
begin
  for c: context_t do
    if busy(c) then
      if c = rx_context then
        return true;
      end;
      if overlaps(rx_start, rx_count, context[c].start, context[c].count) then
        return true;
      end;
    end;
  end;
  return false;
end;

function header_breaks(b: beat_t): boolean;
begin
  if b.last then
    return true;
  end;
  if b.start + b.count > ROWS then
    return true;
  end;
  if target[b.context] = 0 then
    return true;
  end;
  if context[b.context].state = OPEN then
    if context[b.context].start != b.start | context[b.context].count != b.count
       | context[b.context].format != b.format then
      return true;
    end;
  end;
  return false;
end;

function drain_paused(): boolean;
begin
  return rx_state = RX_RESTORE;
end;

procedure rx_idle();
begin
  rx_state := RX_HEADER;
  undefine rx_context;
  undefine rx_start;
  undefine rx_count;
  undefine rx_format;
  undefine rx_header_break;
  undefine rx_beats;
  undefine rx_logged;
  undefine restore_step;
end;

-- context_table: good verdict
procedure good_verdict();
var c: context_t;
begin
  c := rx_context;
  switch context[c].state
  case IDLE:
    context[c].state := OPEN;
    context[c].start := rx_start;
    context[c].count := rx_count;
    context[c].format := rx_format;
    context[c].contributions := 1;
  case OPEN:
    assert context[c].start = rx_start & context[c].count = rx_count
           & context[c].format = rx_format "good verdict against another range";
    context[c].contributions := context[c].contributions + 1;
  else
    error "good verdict for a complete context";
  end;

  for r: row_t do
    if in_range(r, rx_start, rx_count) then
      for h: half_t do
        assert shadow[r][h] < MAX_VALUE "reference sum out of range";
        shadow[r][h] := shadow[r][h] + 1;
      end;
    end;
  end;

  -- completion
  if context[c].contributions >= target[c] then
    cover queue_depth > 0 "completion behind another";
    context[c].state := QUEUED;
    context[c].older_writes := pipe_depth;
    queue[queue_depth] := c;
    queue_depth := queue_depth + 1;
    for other: context_t do
      completed_before[other][c] := context[other].state = QUEUED & other != c;
      completed_before[c][other] := false;
    end;
  end;
end;

-- verdict at the rx_tlast beat
procedure verdict(good: boolean);
begin
  if rx_state = RX_DROP & rx_header_break then
    rx_idle();
  elsif good then
    good_verdict();
    rx_idle();
  else
    rx_state := RX_RESTORE;
    restore_step := 0;
  end;
end;


-- host: header beat
ruleset c: context_t; s: row_t; n: count_t; f: format_t; last: boolean do
  rule "host header"
    !host_busy & !e0_full & host_packets < PACKETS
  ==>
  begin
    host_packets := host_packets + 1;
    e0_full := true;
    e0.kind := HEADER;
    e0.last := last;
    e0.crc_error := false;
    e0.context := c;
    e0.start := s;
    e0.count := n;
    e0.format := f;
    host_busy := !last;
    host_sent := 0;
    host_length := packet_length(f, n);
    if last then
      undefine host_sent;
      undefine host_length;
    end;
  end;
end;

-- host: payload beat, ending early, on time or one beat late
ruleset last: boolean; crc_error: boolean do
  rule "host payload"
    host_busy & !e0_full
    & (crc_error -> last)
    & (host_sent = host_length -> last)
  ==>
  begin
    e0_full := true;
    e0.kind := PAYLOAD;
    e0.last := last;
    e0.crc_error := crc_error;
    undefine e0.context;
    undefine e0.start;
    undefine e0.count;
    undefine e0.format;
    host_sent := host_sent + 1;
    if last then
      host_busy := false;
      undefine host_sent;
      undefine host_length;
    end;
  end;
end;



-- rx_ingress: header
rule "rx header"
  e0_full & rx_state = RX_HEADER
==>
begin
  if e0.kind != HEADER then
    error "payload beat where a header was expected";
  end;
  e0_full := false;

  cover e0.last "header with rx_tlast";
  cover !e0.last & e0.start + e0.count > ROWS "wrap";
  cover !e0.last & target[e0.context] = 0 "target 0";
  cover !e0.last & e0.start + e0.count <= ROWS & target[e0.context] != 0
        & context[e0.context].state = OPEN & context[e0.context].start != e0.start "mismatch";
  cover !header_breaks(e0) & exists c: context_t do c != e0.context & context[c].state = OPEN
        & overlaps(e0.start, e0.count, context[c].start, context[c].count) end "overlaps an open context";
  if header_breaks(e0) then
    if e0.last then
      rx_idle();
    else
      rx_state := RX_DROP;
      rx_header_break := true;
    end;
  else
    rx_state := RX_PAYLOAD;
    rx_context := e0.context;
    rx_start := e0.start;
    rx_count := e0.count;
    rx_format := e0.format;
    rx_header_break := false;
    rx_beats := 0;
    rx_logged := 0;
    for r: row_t do
      for h: half_t do
        undefine undo[r][h];
      end;
    end;
  end;
  undefine e0;
end;

-- rx_ingress: payload beat that is written
rule "rx payload"
  e0_full & rx_state = RX_PAYLOAD & pipe_depth < PIPE_DEPTH
  & (rx_beats = 0 -> !must_wait())
==>
var
  length: beats_t;
  write: write_t;
begin
  if e0.kind != PAYLOAD then
    error "header beat inside a packet";
  end;
  e0_full := false;
  length := packet_length(rx_format, rx_count);

  if rx_format = FP32 then
    write.row := rx_start + rx_beats / 2;
    write.lower := rx_beats % 2 = 0;
    write.upper := rx_beats % 2 = 1;
    rx_logged := rx_logged + 1;
  else
    write.row := rx_start + rx_beats;
    write.lower := true;
    write.upper := true;
    rx_logged := rx_logged + 2;
  end;
  pipe[pipe_depth] := write;
  pipe_depth := pipe_depth + 1;
  rx_beats := rx_beats + 1;

  if e0.last then
    cover rx_beats < length "short";
    cover rx_beats = length & e0.crc_error "CRC error";
    verdict(rx_beats = length & !e0.crc_error);
  elsif rx_beats = length then
    rx_state := RX_DROP;
  end;
  undefine e0;
end;

-- rx_ingress: payload beat that is dropped (header broke a rule, or packet too long)
rule "rx drop"
  e0_full & rx_state = RX_DROP
==>
begin
  if e0.kind != PAYLOAD then
    error "header beat inside a packet";
  end;
  e0_full := false;
  if e0.last then
    cover !rx_header_break "long";
    verdict(false);
  end;
  undefine e0;
end;


-- pipeline: read-modify-write and undo log entry of the oldest beat
rule "pipeline write"
  pipe_depth > 0
==>
var
  write: write_t;
begin
  write := pipe[0];
  pipe_depth := pipe_depth - 1;
  for i := 0 to PIPE_DEPTH - 2 do
    if i < pipe_depth then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[pipe_depth];

  -- ordering: nothing accepted after a completion may add into its rows
  for c: context_t do
    if busy(c) then
      if context[c].older_writes > 0 then
        context[c].older_writes := context[c].older_writes - 1;
      elsif in_range(write.row, context[c].start, context[c].count) then
        error "beat summed into a complete context";
      end;
    end;
  end;

  for h: half_t do
    if (h = 0 & write.lower) | (h = 1 & write.upper) then
      assert buffer[write.row][h] < MAX_VALUE "buffer sum out of range";
      undo[write.row][h] := buffer[write.row][h];
      buffer[write.row][h] := buffer[write.row][h] + 1;
    end;
  end;
end;


-- undo_log: copy back one row of logged half-rows once the pipeline is empty
rule "restore row"
  rx_state = RX_RESTORE & pipe_depth = 0
==>
var
  row: row_t;
begin
  row := rx_start + restore_step;
  cover drain_state != DRAIN_IDLE "restore during a drain";
  cover 2 * restore_step + 1 = rx_logged "restore of a half row";
  for h: half_t do
    if 2 * restore_step + h < rx_logged then
      buffer[row][h] := undo[row][h];
      assert buffer[row][h] = shadow[row][h] "restored half-row differs from its value before the packet";
    end;
  end;

  if 2 * (restore_step + 1) >= rx_logged then
    rx_idle();
  else
    restore_step := restore_step + 1;
  end;
end;


-- drain: pop the queue in completion order
rule "drain start"
  drain_state = DRAIN_IDLE & queue_depth > 0 & !drain_paused()
==>
var c: context_t;
begin
  c := queue[0];
  queue_depth := queue_depth - 1;
  for i := 0 to CONTEXTS - 2 do
    if i < queue_depth then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_depth];

  for other: context_t do
    if completed_before[other][c] & context[other].state = QUEUED then
      error "drain out of completion order";
    end;
  end;

  cover context[c].older_writes > 0 "drain behind its own writes";
  switch context[c].state
  case QUEUED:
    context[c].state := DRAINING;
  else
    error "drain start for a context that is not queued";
  end;
  drain_state := DRAIN_WAIT;
  drain_context := c;
end;

-- drain: header once the completing packet's writes are in the buffer
rule "drain header"
  drain_state = DRAIN_WAIT & context[drain_context].older_writes = 0
  & !tx_full & !drain_paused()
==>
begin
  tx_full := true;
  tx.kind := TX_HEADER;
  tx.context := drain_context;
  undefine tx.row;
  tx.last := false;
  drain_state := DRAIN_ROWS;
  drain_row := 0;
end;

-- drain: read and send one row, then queue its clear
rule "drain row"
  drain_state = DRAIN_ROWS & !tx_full & clear_depth < CLEAR_DEPTH & !drain_paused()
==>
var
  row: row_t;
begin
  row := context[drain_context].start + drain_row;
  for h: half_t do
    if buffer[row][h] != shadow[row][h] then
      error "drained row differs from the sum of good contributions";
    end;
    shadow[row][h] := 0;
  end;

  tx_full := true;
  tx.kind := TX_ROW;
  tx.context := drain_context;
  tx.row := row;
  drain_row := drain_row + 1;
  tx.last := drain_row = context[drain_context].count;

  clears[clear_depth] := row;
  clear_depth := clear_depth + 1;
  if tx.last then
    drain_state := DRAIN_CLEAR;
    undefine drain_row;
  end;
end;

-- drain: clear queue, when the bank's write port is free
rule "drain clear"
  clear_depth > 0 & !drain_paused()
==>
var
  row: row_t;
begin
  row := clears[0];
  clear_depth := clear_depth - 1;
  for i := 0 to CLEAR_DEPTH - 2 do
    if i < clear_depth then
      clears[i] := clears[i + 1];
    end;
  end;
  undefine clears[clear_depth];
  for h: half_t do
    buffer[row][h] := 0;
  end;
end;

-- drain: done when its last row is cleared
rule "drain done"
  drain_state = DRAIN_CLEAR & clear_depth = 0
==>
var c: context_t;
begin
  c := drain_context;
  switch context[c].state
  case DRAINING:
    context[c].state := IDLE;
    undefine context[c].start;
    undefine context[c].count;
    undefine context[c].format;
    undefine context[c].contributions;
    undefine context[c].older_writes;
  else
    error "drain done for a context that is not draining";
  end;
  drain_state := DRAIN_IDLE;
  undefine drain_context;
end;


-- transmit receiver: header, then every row of the range in order
rule "tx receive"
  tx_full
==>
begin
  switch tx.kind
  case TX_HEADER:
    if sink_in_drain then
      error "drain header inside a drain";
    end;
    sink_in_drain := true;
    sink_context := tx.context;
    sink_row := context[tx.context].start;
  case TX_ROW:
    if !sink_in_drain | tx.context != sink_context | tx.row != sink_row then
      error "drain row out of order";
    end;
    if tx.last then
      sink_in_drain := false;
      undefine sink_context;
      undefine sink_row;
    else
      sink_row := sink_row + 1;
    end;
  end;
  tx_full := false;
  undefine tx;
end;


-- reset state, every target from 0 to MAX_TARGET
ruleset t0: target_t; t1: target_t do
  startstate "reset"
  begin
    host_busy := false;
    host_packets := 0;
    undefine host_sent;
    undefine host_length;
    e0_full := false;
    undefine e0;
    rx_idle();
    undefine pipe;
    pipe_depth := 0;
    for r: row_t do
      for h: half_t do
        buffer[r][h] := 0;
        shadow[r][h] := 0;
        undefine undo[r][h];
      end;
    end;
    for c: context_t do
      context[c].state := IDLE;
      undefine context[c].start;
      undefine context[c].count;
      undefine context[c].format;
      undefine context[c].contributions;
      undefine context[c].older_writes;
      for other: context_t do
        completed_before[c][other] := false;
      end;
    end;
    target[0] := t0;
    target[1] := t1;
    undefine queue;
    queue_depth := 0;
    drain_state := DRAIN_IDLE;
    undefine drain_context;
    undefine drain_row;
    undefine clears;
    clear_depth := 0;
    tx_full := false;
    undefine tx;
    sink_in_drain := false;
    undefine sink_context;
    undefine sink_row;
  end;
end;


-- every packet sent and handled; stops the deadlock check from flagging the end
rule "finished"
  host_packets = PACKETS & !host_busy & !e0_full & rx_state = RX_HEADER & pipe_depth = 0
  & drain_state = DRAIN_IDLE & queue_depth = 0 & clear_depth = 0 & !tx_full
==>
begin
end;


-- properties

invariant "good sums in the buffer when quiet"
  (rx_state != RX_RESTORE & pipe_depth = 0 & clear_depth = 0
   & (rx_state = RX_PAYLOAD -> rx_beats = 0)
   & (rx_state = RX_DROP -> rx_header_break))
  -> forall r: row_t do forall h: half_t do buffer[r][h] = shadow[r][h] end end;

invariant "a context opens only at a good verdict"
  forall c: context_t do
    context[c].state != IDLE -> context[c].contributions >= 1
  end;

invariant "queue holds exactly the queued contexts"
  forall c: context_t do
    (context[c].state = QUEUED)
    = (exists i: 0..CONTEXTS-1 do i < queue_depth & queue[i] = c end)
  end;

invariant "one drain at a time"
  forall c: context_t do
    context[c].state = DRAINING -> (drain_state != DRAIN_IDLE & drain_context = c)
  end;

cover "first beat waits for its own context"
  e0_full & rx_state = RX_PAYLOAD & rx_beats = 0 & busy(rx_context);

cover "first beat waits for an overlapping context"
  e0_full & rx_state = RX_PAYLOAD & rx_beats = 0 & !busy(rx_context) & must_wait();

invariant "no packet writes the rows of a complete context"
  (rx_state = RX_PAYLOAD & rx_beats > 0) -> !must_wait();

liveness "e0 empties" !e0_full;
liveness "pipeline empties" pipe_depth = 0;
liveness "every queued context drains"
  queue_depth = 0 & drain_state = DRAIN_IDLE & clear_depth = 0;
