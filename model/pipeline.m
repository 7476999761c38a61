-- inr_slice receive pipeline, cycle by cycle

-- One rule is one core_clk edge. Every update adds 1 to each half-row it covers, so a
-- half-row's value counts its updates and the reference sum is a count as well.
-- Contexts keep one row range and format for the whole run (no header rule breaks).

const
  ROWS: 3;
  CONTEXTS: 2;
  PACKETS: 4;
  DRAIN_WAIT: 8;
  CLEAR_DEPTH: 2;
  RANGES: 3;

type
  row_t: 0..ROWS-1;
  half_t: 0..1;
  bank_t: 0..1;
  context_t: 0..CONTEXTS-1;
  value_t: 0..PACKETS;
  index_t: 0..3;
  halves_t: 0..4;
  range_t: 0..RANGES-1;
  format_t: enum { FP32, BF16 };
  context_state_t: enum { IDLE, OPEN, QUEUED, DRAINING };
  restore_state_t: enum { RESTORE_IDLE, RESTORE_WAIT, RESTORE_COPY };

  -- payload beat in e1..e6
  slot_t: record
    valid: boolean;
    row: row_t;
    covers: array [half_t] of boolean;
    first: boolean;
    data: array [half_t] of value_t;
    expected: array [half_t] of value_t;
  end;

  history_t: record
    valid: boolean;
    row: row_t;
    covers: array [half_t] of boolean;
    data: array [half_t] of value_t;
  end;

var
  -- row range and format of each context for this run
  plan_start: array [context_t] of row_t;
  plan_count: array [context_t] of 1..2;
  plan_format: array [context_t] of format_t;
  target: array [context_t] of 1..2;

  -- host
  host_packets: 0..PACKETS;
  host_in_packet: boolean;
  host_context: context_t;
  host_index: index_t;

  -- boundary register e0 and rx_tready
  rx_tready: boolean;
  e0_valid: boolean;
  e0_header: boolean;
  e0_context: context_t;
  e0_last: boolean;
  e0_crc_error: boolean;
  e0_held: boolean;

  -- decoded header
  packet_active: boolean;
  packet_context: context_t;
  packet_index: index_t;

  -- e1 to e6 (e6 is the write register) and the two history registers
  stage: array [1..6] of slot_t;
  history: array [1..2] of history_t;

  -- buffer and undo log
  buffer: array [row_t] of array [half_t] of value_t;
  undo: array [row_t] of array [half_t] of value_t;
  logged: halves_t;

  -- context_table
  context_state: array [context_t] of context_state_t;
  contributions: array [context_t] of 0..2;
  queue: array [0..CONTEXTS-1] of context_t;
  queue_depth: 0..CONTEXTS;

  -- drain and clear queue
  drain_active: boolean;
  drain_context: context_t;
  drain_wait: 0..DRAIN_WAIT;
  drain_row: 0..2;
  clears: array [0..CLEAR_DEPTH-1] of row_t;
  clear_depth: 0..CLEAR_DEPTH;

  -- restore
  restore_state: restore_state_t;
  restore_context: context_t;
  restore_logged: halves_t;
  restore_step: 0..2;
  restore_write: history_t;

  -- reference sums
  reference: array [row_t] of array [half_t] of value_t;


-- beat layout

function packet_length(c: context_t): 1..4;
begin
  if plan_format[c] = FP32 then
    return 2 * plan_count[c];
  end;
  return plan_count[c];
end;

function beat_row(c: context_t; j: index_t): row_t;
begin
  if plan_format[c] = FP32 then
    return plan_start[c] + j / 2;
  end;
  return plan_start[c] + j;
end;

function beat_covers(c: context_t; j: index_t; h: half_t): boolean;
begin
  return plan_format[c] = BF16 | j % 2 = h;
end;

function bank(row: row_t): bank_t;
begin
  return row % 2;
end;

-- a beat of context c, index j, meets the beat in slot s on some half-row
function meets(s: slot_t; c: context_t; j: index_t): boolean;
begin
  if !s.valid then
    return false;
  end;
  if s.row != beat_row(c, j) then
    return false;
  end;
  return exists h: half_t do s.covers[h] & beat_covers(c, j, h) end;
end;

function overlaps(a: context_t; b: context_t): boolean;
begin
  return plan_start[a] < plan_start[b] + plan_count[b]
       & plan_start[b] < plan_start[a] + plan_count[a];
end;

function busy(c: context_t): boolean;
begin
  return context_state[c] = QUEUED | context_state[c] = DRAINING;
end;

-- drain wait of a packet for context c
function must_wait(c: context_t): boolean;
begin
  for other: context_t do
    if busy(other) then
      if other = c | overlaps(other, c) then
        return true;
      end;
    end;
  end;
  return false;
end;

function pipeline_empty(): boolean;
begin
  return forall i: 1..6 do !stage[i].valid end;
end;

-- e0 hold at this edge (restore, d = 2); a packet that waits for a drain leaves its first beat on the bus
function e0_hold(): boolean;
begin
  if !e0_valid then
    return false;
  end;
  if restore_state != RESTORE_IDLE then
    return true;
  end;
  if e0_header then
    return false;
  end;
  return meets(stage[2], packet_context, packet_index);
end;


-- range menu: row 0, row 2, rows 1 and 2
function range_start(r: range_t): row_t;
begin
  switch r
  case 0: return 0;
  case 1: return 2;
  else return 1;
  end;
end;

function range_count(r: range_t): 1..2;
begin
  if r = 2 then
    return 2;
  end;
  return 1;
end;


-- one core_clk edge; the host offers a beat or not
ruleset valid: boolean; last: boolean; crc_error: boolean; header_context: context_t do
rule "clock"
  (!valid -> (!last & !crc_error & header_context = 0))
  & (valid & !host_in_packet -> (host_packets < PACKETS & !last & !crc_error))
  & (valid & host_in_packet -> (header_context = 0 & (crc_error -> last)
                               & (host_index = packet_length(host_context) - 1 -> last)))
==>
var
  hold: boolean;
  moves: boolean;
  accept: boolean;
  c: context_t;
  j: index_t;
  row: row_t;
  entering: slot_t;
  next_stage: array [1..6] of slot_t;
  next_history: array [1..2] of history_t;
  next_restore_write: history_t;
  read: array [bank_t] of boolean;
  written: array [bank_t] of boolean;
  reads: array [bank_t] of 0..2;
  writes: array [bank_t] of 0..3;
  prior: 0..8;
  clear_now: boolean;
  drain_read: boolean;
  drain_read_row: row_t;
  before: array [row_t] of array [half_t] of value_t;
  good: boolean;
  completing: boolean;
  completed: context_t;
  x_valid: boolean;
  x_header: boolean;
  x_context: context_t;
  x_index: index_t;
  x_held: boolean;
  y_first: boolean;
  y_blocked: boolean;
  was_empty: boolean;
  restore_before: restore_state_t;
begin
  was_empty := pipeline_empty();
  completing := false;
  restore_before := restore_state;
  hold := e0_hold();
  moves := e0_valid & !hold;
  accept := rx_tready & valid;
  if accept & e0_valid & hold then
    error "beat accepted into a full boundary register";
  end;
  if e0_valid & !e0_header & hold & e0_held then
    error "payload beat held more than one cycle before its read";
  end;
  if e0_valid & !e0_header & packet_index > 0 & meets(stage[2], packet_context, packet_index) then
    error "d = 2 hold of a beat that is not the first of its packet";
  end;
  cover e0_valid & !e0_header & hold & restore_state = RESTORE_IDLE & plan_format[packet_context] = FP32 "FP32 at d = 2";
  cover e0_valid & !e0_header & hold & restore_state = RESTORE_IDLE & plan_format[packet_context] = BF16 "BF16 at d = 2";
  if e0_valid & !e0_header & packet_index = 0 & must_wait(packet_context) then
    error "payload beat accepted while its packet waits for a drain";
  end;
  cover accept & host_in_packet & host_index = 0 & e0_valid & e0_header & !e0_held
        & drain_active & !must_wait(e0_context)
        "first payload beat taken right after its header during a drain";
  before := buffer;

  -- bank ports: receive first on both, then restore, then drain
  for b: bank_t do
    read[b] := false;
    written[b] := false;
    reads[b] := 0;
    writes[b] := 0;
  end;
  if moves & !e0_header then
    read[bank(beat_row(packet_context, packet_index))] := true;
  end;
  if stage[6].valid then
    written[bank(stage[6].row)] := true;
  end;
  if restore_write.valid then
    written[bank(restore_write.row)] := true;
  end;
  clear_now := false;
  if clear_depth > 0 & restore_state = RESTORE_IDLE then
    if !written[bank(clears[0])] then
      clear_now := true;
      written[bank(clears[0])] := true;
    else
      cover true "clear deferred by a receive write";
    end;
  end;
  drain_read := false;
  if drain_active & drain_wait = 0 & restore_state = RESTORE_IDLE
     & drain_row < plan_count[drain_context] & clear_depth < CLEAR_DEPTH then
    drain_read_row := plan_start[drain_context] + drain_row;
    if !read[bank(drain_read_row)] then
      drain_read := true;
      read[bank(drain_read_row)] := true;
    else
      cover true "drain read deferred by a receive read";
    end;
  end;

  -- macro writes
  if stage[6].valid then
    row := stage[6].row;
    writes[bank(row)] := writes[bank(row)] + 1;
    for h: half_t do
      if stage[6].covers[h] then
        assert stage[6].data[h] = stage[6].expected[h] "written sum differs from the reference";
        buffer[row][h] := stage[6].data[h];
      end;
    end;
  end;
  if restore_write.valid then
    row := restore_write.row;
    writes[bank(row)] := writes[bank(row)] + 1;
    for h: half_t do
      if restore_write.covers[h] then
        buffer[row][h] := restore_write.data[h];
        assert buffer[row][h] = reference[row][h] "restored half-row differs from its value before the packet";
      end;
    end;
  end;
  if clear_now then
    row := clears[0];
    writes[bank(row)] := writes[bank(row)] + 1;
    cover stage[6].valid & bank(stage[6].row) != bank(row) "clear beside a receive write";
    for h: half_t do
      buffer[row][h] := 0;
    end;
    clear_depth := clear_depth - 1;
    if clear_depth > 0 then
      clears[0] := clears[1];
    end;
    undefine clears[clear_depth];
  end;

  -- drain read, old data on a same-edge write
  if drain_read then
    reads[bank(drain_read_row)] := reads[bank(drain_read_row)] + 1;
    cover moves & !e0_header "drain read beside a receive read";
    for h: half_t do
      if before[drain_read_row][h] != reference[drain_read_row][h] then
        error "drained row differs from the sum of good contributions";
      end;
      reference[drain_read_row][h] := 0;
    end;
    clears[clear_depth] := drain_read_row;
    clear_depth := clear_depth + 1;
    drain_row := drain_row + 1;
  elsif drain_active & drain_wait > 0 then
    drain_wait := drain_wait - 1;
  end;

  -- history: the writes of the last two edges, never older ones
  next_history[2] := history[1];
  undefine next_history[1];
  next_history[1].valid := stage[6].valid;
  if stage[6].valid then
    next_history[1].row := stage[6].row;
    next_history[1].covers := stage[6].covers;
    next_history[1].data := stage[6].data;
  end;

  -- adder stage 3 into the write register
  next_stage[6] := stage[5];
  if stage[5].valid then
    for h: half_t do
      if stage[5].covers[h] then
        next_stage[6].data[h] := stage[5].data[h] + 1;
      end;
    end;
  end;
  next_stage[5] := stage[4];
  next_stage[4] := stage[3];

  -- e3: forward select by distance, youngest first, then the undo log
  next_stage[3] := stage[2];
  if stage[2].valid then
    row := stage[2].row;
    for h: half_t do
      if stage[2].covers[h] then
        if stage[5].valid & stage[5].row = row & stage[5].covers[h] then
          next_stage[3].data[h] := stage[5].data[h] + 1;
        elsif stage[6].valid & stage[6].row = row & stage[6].covers[h] then
          next_stage[3].data[h] := stage[6].data[h];
        elsif history[1].valid & history[1].row = row & history[1].covers[h] then
          next_stage[3].data[h] := history[1].data[h];
        elsif history[2].valid & history[2].row = row & history[2].covers[h] then
          next_stage[3].data[h] := history[2].data[h];
        end;
        if next_stage[3].data[h] + 1 != stage[2].expected[h] then
          error "operand misses an older update of its half-row";
        end;
      end;
    end;

    if stage[2].first then
      undefine undo;
      logged := 0;
    end;
    for h: half_t do
      if stage[2].covers[h] then
        undo[row][h] := next_stage[3].data[h];
        logged := logged + 1;
      end;
    end;
  end;
  next_stage[2] := stage[1];

  -- e0 to e1: decode, bank read, verdict on the rx_tlast beat
  undefine entering;
  entering.valid := false;
  if moves & (e0_header = packet_active) then
    error "beat does not fit the packet framing";
  end;
  if moves & e0_header then
    packet_active := true;
    packet_context := e0_context;
    packet_index := 0;
  elsif moves then
    c := packet_context;
    j := packet_index;
    row := beat_row(c, j);
    entering.valid := true;
    entering.row := row;
    entering.first := j = 0;
    reads[bank(row)] := reads[bank(row)] + 1;

    -- distance to the last update of this beat's half-rows, counted in e1 edges
    prior := 0;
    for k := 8 to 1 by -1 do
      if k <= 6 then
        if stage[k].valid & stage[k].row = row
           & exists h: half_t do stage[k].covers[h] & beat_covers(c, j, h) end then
          prior := k;
        end;
      elsif history[k - 6].valid & history[k - 6].row = row
            & exists h: half_t do history[k - 6].covers[h] & beat_covers(c, j, h) end then
        prior := k;
      end;
    end;
    if prior > 0 & prior < 3 then
      error "beat enters the pipeline less than three edges after an update of its half-row";
    end;
    cover prior = 3 & plan_format[c] = FP32 "FP32 at d = 3";
    cover prior = 4 & plan_format[c] = FP32 "FP32 at d = 4";
    cover prior = 5 & plan_format[c] = FP32 "FP32 at d = 5";
    cover prior = 6 & plan_format[c] = FP32 "FP32 at d = 6";
    cover prior = 7 & plan_format[c] = FP32 "FP32 at d = 7";
    cover prior = 8 & plan_format[c] = FP32 "FP32 at d = 8";
    cover prior = 3 & plan_format[c] = BF16 "BF16 at d = 3";
    cover prior = 4 & plan_format[c] = BF16 "BF16 at d = 4";
    cover prior = 5 & plan_format[c] = BF16 "BF16 at d = 5";
    cover prior = 6 & plan_format[c] = BF16 "BF16 at d = 6";
    cover prior = 7 & plan_format[c] = BF16 "BF16 at d = 7";
    cover prior = 8 & plan_format[c] = BF16 "BF16 at d = 8";
    for h: half_t do
      entering.covers[h] := beat_covers(c, j, h);
      if entering.covers[h] then
        entering.data[h] := before[row][h];
        assert reference[row][h] < PACKETS "reference sum out of range";
        reference[row][h] := reference[row][h] + 1;
        entering.expected[h] := reference[row][h];
      end;
    end;

    if e0_last then
      good := j = packet_length(c) - 1 & !e0_crc_error;
      if good then
        switch context_state[c]
        case IDLE:
          context_state[c] := OPEN;
          contributions[c] := 1;
        case OPEN:
          contributions[c] := contributions[c] + 1;
        else
          error "good verdict for a complete context";
        end;
        if contributions[c] >= target[c] then
          context_state[c] := QUEUED;
          undefine contributions[c];
          queue[queue_depth] := c;
          queue_depth := queue_depth + 1;
          completing := true;
          completed := c;
        end;
      else
        cover e0_crc_error "CRC failure";
        cover !e0_crc_error "short packet";
        restore_state := RESTORE_WAIT;
        restore_context := c;
        for k: index_t do
          if k <= j then
            for h: half_t do
              if beat_covers(c, k, h) then
                reference[beat_row(c, k)][h] := reference[beat_row(c, k)][h] - 1;
              end;
            end;
          end;
        end;
      end;
      packet_active := false;
      undefine packet_context;
      undefine packet_index;
    else
      packet_index := j + 1;
    end;
  end;
  next_stage[1] := entering;
  stage := next_stage;
  history := next_history;

  -- restore: wait for an empty pipeline, then one row per cycle (undo read, bank write)
  undefine next_restore_write;
  next_restore_write.valid := false;
  if restore_before = RESTORE_WAIT & was_empty then
    restore_state := RESTORE_COPY;
    restore_logged := logged;
    restore_step := 0;
  end;
  if restore_before != RESTORE_IDLE & restore_state = RESTORE_COPY then
    if restore_step < (restore_logged + 1) / 2 then
      row := plan_start[restore_context] + restore_step;
      next_restore_write.valid := true;
      next_restore_write.row := row;
      for h: half_t do
        next_restore_write.covers[h] := 2 * restore_step + h < restore_logged;
        if next_restore_write.covers[h] then
          next_restore_write.data[h] := undo[row][h];
        end;
      end;
      cover !next_restore_write.covers[1] "restore of a half row";
      restore_step := restore_step + 1;
    elsif restore_write.valid then
      restore_state := RESTORE_IDLE;
      undefine restore_context;
      undefine restore_logged;
      undefine restore_step;
      undefine undo;
      undefine logged;
    end;
  end;
  restore_write := next_restore_write;

  -- drain: done at its last clear, then the next one starts
  if drain_active & drain_row = plan_count[drain_context] & clear_depth = 0 then
    if context_state[drain_context] != DRAINING then
      error "drain done for a context that is not draining";
    end;
    context_state[drain_context] := IDLE;
    drain_active := false;
    undefine drain_context;
    undefine drain_wait;
    undefine drain_row;
  end;
  if !drain_active & queue_depth > 0 then
    drain_active := true;
    drain_context := queue[0];
    queue_depth := queue_depth - 1;
    if queue_depth > 0 then
      queue[0] := queue[1];
    end;
    undefine queue[queue_depth];
    if context_state[drain_context] != QUEUED then
      error "drain start for a context that is not queued";
    end;
    context_state[drain_context] := DRAINING;
    drain_wait := DRAIN_WAIT - 1;
    drain_row := 0;
  end;

  -- boundary register
  if accept then
    e0_valid := true;
    e0_header := !host_in_packet;
    e0_last := last;
    e0_crc_error := crc_error;
    e0_held := false;
    if !host_in_packet then
      e0_context := header_context;
    else
      undefine e0_context;
    end;
  elsif e0_valid & hold then
    e0_held := true;
  else
    e0_valid := false;
    undefine e0_header;
    undefine e0_context;
    undefine e0_last;
    undefine e0_crc_error;
    undefine e0_held;
  end;

  -- host
  if accept then
    if !host_in_packet then
      host_in_packet := true;
      host_context := header_context;
      host_index := 0;
      host_packets := host_packets + 1;
    elsif last then
      host_in_packet := false;
      undefine host_context;
      undefine host_index;
    else
      host_index := host_index + 1;
    end;
  end;

  -- rx_tready for the next cycle; x is the beat in e0 after this edge
  x_valid := e0_valid;
  x_held := false;
  if x_valid then
    x_header := e0_header;
    if x_header then
      x_context := e0_context;
    else
      x_context := packet_context;
      x_index := packet_index;
    end;
    if restore_state != RESTORE_IDLE then
      x_held := true;
    elsif !x_header then
      x_held := meets(stage[2], x_context, x_index);
    end;
  end;

  -- y is the beat that the next edge can take; the first payload beat of a waiting packet stays on the bus.
  -- A header taken on this edge is checked on the bus against the table as this edge leaves it, so a
  -- context that the last beat leaving e0 completes counts as queued.
  y_first := (x_valid & x_header) | (!x_valid & packet_active & packet_index = 0);
  y_blocked := false;
  if y_first then
    if x_valid then
      y_blocked := must_wait(x_context);
    else
      y_blocked := must_wait(packet_context);
    end;
  end;
  for b: bank_t do
    assert reads[b] <= 1 & writes[b] <= 1 "two accesses on one bank port";
  end;

  cover y_blocked & accept & x_header "first payload beat refused by the header check on the bus";
  cover y_blocked & accept & x_header & completing & (completed = x_context | overlaps(completed, x_context))
        "first payload beat refused for a context completed on the header's edge";
  cover y_blocked & !(accept & x_valid & x_header) "first payload beat still refused for a drain";
  rx_tready := !(x_valid & x_held) & !y_blocked;
end;
end;


-- reset state, with every pairing of row ranges and formats
ruleset range0: range_t; range1: range_t; format0: format_t; format1: format_t do
  startstate "reset"
  begin
    plan_start[0] := range_start(range0);
    plan_count[0] := range_count(range0);
    plan_format[0] := format0;
    plan_start[1] := range_start(range1);
    plan_count[1] := range_count(range1);
    plan_format[1] := format1;
    target[0] := 2;
    target[1] := 1;

    host_packets := 0;
    host_in_packet := false;
    undefine host_context;
    undefine host_index;

    rx_tready := true;
    e0_valid := false;
    undefine e0_header;
    undefine e0_context;
    undefine e0_last;
    undefine e0_crc_error;
    undefine e0_held;
    packet_active := false;
    undefine packet_context;
    undefine packet_index;

    undefine stage;
    undefine history;
    for i: 1..6 do
      stage[i].valid := false;
    end;
    for i: 1..2 do
      history[i].valid := false;
    end;

    for r: row_t do
      for h: half_t do
        buffer[r][h] := 0;
        reference[r][h] := 0;
      end;
    end;
    undefine undo;
    undefine logged;

    for c: context_t do
      context_state[c] := IDLE;
      undefine contributions[c];
    end;
    undefine queue;
    queue_depth := 0;

    drain_active := false;
    undefine drain_context;
    undefine drain_wait;
    undefine drain_row;
    undefine clears;
    clear_depth := 0;

    restore_state := RESTORE_IDLE;
    undefine restore_context;
    undefine restore_logged;
    undefine restore_step;
    undefine restore_write;
    restore_write.valid := false;
  end;
end;


-- properties

invariant "queue holds exactly the queued contexts"
  forall c: context_t do
    (context_state[c] = QUEUED)
    = (exists i: 0..CONTEXTS-1 do i < queue_depth & queue[i] = c end)
  end;

invariant "one drain at a time"
  forall c: context_t do
    context_state[c] = DRAINING -> (drain_active & drain_context = c)
  end;

liveness "every packet is taken and every drain ends"
  host_packets = PACKETS & !host_in_packet & !e0_valid & pipeline_empty()
  & restore_state = RESTORE_IDLE & !drain_active & queue_depth = 0 & clear_depth = 0;
