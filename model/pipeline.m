-- inr_slice receive pipeline, cycle by cycle

-- One rule is one core_clk edge. Every update adds a step to each half-row it covers, 1 on
-- row 0, 5 on row 1 and 6 on row 2, so a half-row's value counts its updates and no sum of
-- one row equals a sum of another. The reference sum is kept the same way.
-- Contexts keep one row range and format for the whole run (no header rule breaks).

const
  ROWS: 3;
  CONTEXTS: 2;
  PACKETS: 4;
  DRAIN_WAIT: 8;
  CLEAR_WINDOW: 4;
  TX_SLOTS: 4;
  RANGES: 3;

type
  row_t: 0..ROWS-1;
  half_t: 0..1;
  bank_t: 0..1;
  port_t: 0..3;
  context_t: 0..CONTEXTS-1;
  value_t: 0..6 * PACKETS;
  index_t: 0..3;
  beats_t: 0..4;
  range_t: 0..RANGES-1;
  format_t: enum { FP32, BF16 };
  context_state_t: enum { IDLE, OPEN, QUEUED, DRAINING };
  restore_state_t: enum { RESTORE_IDLE, RESTORE_WAIT, RESTORE_COPY, RESTORE_LAST };
  drain_state_t: enum { DRAIN_IDLE, DRAIN_WAITING, DRAIN_HEADER, DRAIN_ROWS, DRAIN_FINISH };
  select_t: enum { SELECT_MEMORY, SELECT_STAGE3, SELECT_WRITE, SELECT_HISTORY1, SELECT_HISTORY2 };

  -- payload beat in e1..e6; the forward select is registered at e2
  slot_t: record
    valid: boolean;
    row: row_t;
    covers: array [half_t] of boolean;
    first: boolean;
    select: array [half_t] of select_t;
    data: array [half_t] of value_t;
    expected: array [half_t] of value_t;
  end;

  write_t: record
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

  -- contexts that blocked the header on the bus, kept until the first payload beat is taken
  wait_mask: array [context_t] of boolean;

  -- decoded header
  packet_active: boolean;
  packet_context: context_t;
  packet_index: index_t;

  -- e1 to e6 (e6 is the write register)
  stage: array [1..6] of slot_t;

  -- history per half: the last two sums written, and the tag of a write on the last edge
  history_recent: array [half_t] of boolean;
  history_row: array [half_t] of row_t;
  history1: array [half_t] of value_t;
  history2: array [half_t] of value_t;

  -- buffer and undo log
  buffer: array [row_t] of array [half_t] of value_t;
  undo: array [row_t] of array [half_t] of value_t;

  -- context_table
  context_state: array [context_t] of context_state_t;
  contributions: array [context_t] of 0..2;
  queue: array [0..CONTEXTS-1] of context_t;
  queue_depth: 0..CONTEXTS;

  -- drain: beats read and beats cleared; the clear window is the difference
  drain_state: drain_state_t;
  drain_context: context_t;
  drain_wait: 0..DRAIN_WAIT-1;
  read_beats: beats_t;
  clear_beats: beats_t;

  -- transmit slots: taken at the read, the beat arrives one edge later and frees its slot when sent
  tx_used: 0..TX_SLOTS;
  tx_arriving: 0..2;

  -- restore
  restore_state: restore_state_t;
  restore_context: context_t;
  restore_step: 0..2;
  restore_remaining: beats_t;
  restore_write: write_t;

  -- reference sums
  reference: array [row_t] of array [half_t] of value_t;


-- beat layout, for receive and drain beats alike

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

-- Rows 1 and 2 are often updated together, so counts alone would not show a sum forwarded from the wrong row
function step(row: row_t): value_t;
begin
  switch row
  case 0: return 1;
  case 1: return 5;
  else return 6;
  end;
end;

function bank(row: row_t): bank_t;
begin
  return row % 2;
end;

-- bank ports are per half-bank, the two macros of one half-row
function port(row: row_t; h: half_t): port_t;
begin
  return 2 * bank(row) + h;
end;

function beat_uses(c: context_t; j: index_t; p: port_t): boolean;
begin
  return exists h: half_t do beat_covers(c, j, h) & port(beat_row(c, j), h) = p end;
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

-- drain wait of a packet for context c, against the whole table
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

-- drain wait as the RTL decides it after the header: only the contexts that blocked it on the bus
function mask_waits(): boolean;
begin
  return exists c: context_t do wait_mask[c] & busy(c) end;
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

-- restore of an FP32 packet ends on half 0 when it wrote an odd number of beats
function restore_covers(h: half_t): boolean;
begin
  return plan_format[restore_context] = BF16 | restore_remaining != 1 | h = 0;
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
  rx_read: array [port_t] of boolean;
  rx_write: array [port_t] of boolean;
  reads: array [port_t] of 0..3;
  writes: array [port_t] of 0..3;
  prior: 0..7;
  pop: boolean;
  header_issue: boolean;
  tx_space: boolean;
  tx_space_pair: boolean;
  read_last: boolean;
  read_request: boolean;
  next_read_request: boolean;
  read_grant: boolean;
  next_read_grant: boolean;
  clear_count: beats_t;
  clear_grant: boolean;
  next_clear_grant: boolean;
  reserve: 0..2;
  sent: 0..1;
  done: boolean;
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
  restore_after: boolean;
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
        & drain_state != DRAIN_IDLE & !must_wait(e0_context)
        "first payload beat taken right after its header during a drain";
  before := buffer;

  -- receive port use: the beat leaving e0 reads, the write register writes
  for p: port_t do
    rx_read[p] := false;
    rx_write[p] := false;
    reads[p] := 0;
    writes[p] := 0;
  end;
  if moves & !e0_header then
    for h: half_t do
      if beat_covers(packet_context, packet_index, h) then
        rx_read[port(beat_row(packet_context, packet_index), h)] := true;
      end;
    end;
  end;
  if stage[6].valid then
    for h: half_t do
      if stage[6].covers[h] then
        rx_write[port(stage[6].row, h)] := true;
      end;
    end;
  end;

  -- drain requests and grants, from the state before this edge; a restore pauses the pop, header, reads and clears
  tx_space := tx_used != TX_SLOTS;
  tx_space_pair := tx_used <= TX_SLOTS - 2;
  pop := drain_state = DRAIN_IDLE & queue_depth > 0 & restore_state = RESTORE_IDLE;
  header_issue := drain_state = DRAIN_HEADER & tx_space & restore_state = RESTORE_IDLE;
  read_request := false;
  next_read_request := false;
  read_grant := false;
  next_read_grant := false;
  clear_grant := false;
  next_clear_grant := false;
  done := false;
  if drain_state = DRAIN_ROWS | drain_state = DRAIN_FINISH then
    c := drain_context;
    clear_count := read_beats - clear_beats;
    if drain_state = DRAIN_ROWS then
      read_last := read_beats = packet_length(c) - 1;
      read_request := tx_space & clear_count != CLEAR_WINDOW & restore_state = RESTORE_IDLE;
      next_read_request := read_request & !read_last & tx_space_pair & clear_count <= CLEAR_WINDOW - 2;
      read_grant := read_request & forall p: port_t do beat_uses(c, read_beats, p) -> !rx_read[p] end;
      if read_grant & next_read_request then
        next_read_grant := forall p: port_t do beat_uses(c, read_beats + 1, p) -> !rx_read[p] end;
        cover !next_read_grant "second drain read refused by a receive read";
      end;
      cover read_request & !read_grant "drain read refused by a receive read";
      cover read_request & !read_last & !tx_space_pair "second drain read refused for transmit slots";
    end;
    if clear_count > 0 & restore_state = RESTORE_IDLE then
      clear_grant := forall p: port_t do beat_uses(c, clear_beats, p) -> !rx_write[p] end;
      cover !clear_grant "clear deferred by a receive write";
      if clear_grant & clear_count >= 2 then
        next_clear_grant := forall p: port_t do beat_uses(c, clear_beats + 1, p) -> !rx_write[p] end;
        cover !next_clear_grant "second clear refused by a receive write";
      end;
    end;
    done := (clear_grant & clear_beats = packet_length(c) - 1)
          | (next_clear_grant & clear_beats + 1 = packet_length(c) - 1);
  end;

  -- macro writes: receive at e7, restore, then the drain's clears
  if stage[6].valid then
    row := stage[6].row;
    for h: half_t do
      if stage[6].covers[h] then
        writes[port(row, h)] := writes[port(row, h)] + 1;
        assert stage[6].data[h] = stage[6].expected[h] "written sum differs from the reference";
        buffer[row][h] := stage[6].data[h];
      end;
    end;
  end;
  if restore_write.valid then
    row := restore_write.row;
    for h: half_t do
      if restore_write.covers[h] then
        writes[port(row, h)] := writes[port(row, h)] + 1;
        buffer[row][h] := restore_write.data[h];
        assert buffer[row][h] = reference[row][h] "restored half-row differs from its value before the packet";
      end;
    end;
  end;
  for k: 0..1 do
    if (k = 0 & clear_grant) | (k = 1 & next_clear_grant) then
      j := clear_beats + k;
      row := beat_row(drain_context, j);
      cover stage[6].valid "clear beside a receive write";
      for h: half_t do
        if beat_covers(drain_context, j, h) then
          writes[port(row, h)] := writes[port(row, h)] + 1;
          buffer[row][h] := 0;
        end;
      end;
    end;
  end;
  cover next_clear_grant & plan_format[drain_context] = FP32 "FP32 pair clear";
  cover next_clear_grant & plan_format[drain_context] = BF16 "BF16 pair clear";

  -- drain reads, old data on a same-edge write
  for k: 0..1 do
    if (k = 0 & read_grant) | (k = 1 & next_read_grant) then
      j := read_beats + k;
      row := beat_row(drain_context, j);
      cover moves & !e0_header "drain read beside a receive read";
      cover moves & !e0_header & bank(beat_row(packet_context, packet_index)) = bank(row)
            "drain read beside a receive read in the same bank";
      for h: half_t do
        if beat_covers(drain_context, j, h) then
          reads[port(row, h)] := reads[port(row, h)] + 1;
          if before[row][h] != reference[row][h] then
            error "drained row differs from the sum of good contributions";
          end;
          reference[row][h] := 0;
        end;
      end;
    end;
  end;
  cover next_read_grant & plan_format[drain_context] = FP32 "FP32 pair read";
  cover next_read_grant & plan_format[drain_context] = BF16 "BF16 pair read";

  -- adder stage 3 into the write register
  next_stage[6] := stage[5];
  if stage[5].valid then
    for h: half_t do
      if stage[5].covers[h] then
        next_stage[6].data[h] := stage[5].data[h] + step(stage[5].row);
      end;
    end;
  end;
  next_stage[5] := stage[4];

  -- e4: the operands go to the undo log
  next_stage[4] := stage[3];
  if stage[3].valid then
    if stage[3].first then
      undefine undo;
    end;
    for h: half_t do
      if stage[3].covers[h] then
        undo[stage[3].row][h] := stage[3].data[h];
      end;
    end;
    undefine next_stage[4].first;
  end;

  -- e3: the lanes load the old value that the registered select picks
  next_stage[3] := stage[2];
  if stage[2].valid then
    row := stage[2].row;
    for h: half_t do
      if stage[2].covers[h] then
        switch stage[2].select[h]
        case SELECT_STAGE3:
          next_stage[3].data[h] := stage[5].data[h] + step(stage[5].row);
        case SELECT_WRITE:
          next_stage[3].data[h] := stage[6].data[h];
        case SELECT_HISTORY1:
          next_stage[3].data[h] := history1[h];
        case SELECT_HISTORY2:
          next_stage[3].data[h] := history2[h];
        else
        end;
        cover stage[2].select[h] = SELECT_HISTORY2 "forward from history 2";
        cover stage[2].select[h] = SELECT_HISTORY1 & !history_recent[h] "forward from history 1 at d = 6";
        if next_stage[3].data[h] + step(row) != stage[2].expected[h] then
          error "operand misses an older update of its half-row";
        end;
      end;
    end;
    undefine next_stage[3].select;
  end;

  -- e2: row compare of the beat in e1, youngest first, registered as a one-hot select
  next_stage[2] := stage[1];
  if stage[1].valid then
    row := stage[1].row;
    for h: half_t do
      if stage[1].covers[h] then
        if stage[4].valid & stage[4].covers[h] & stage[4].row = row then
          next_stage[2].select[h] := SELECT_STAGE3;
        elsif stage[5].valid & stage[5].covers[h] & stage[5].row = row then
          next_stage[2].select[h] := SELECT_WRITE;
        elsif stage[6].valid & stage[6].covers[h] & stage[6].row = row then
          next_stage[2].select[h] := SELECT_HISTORY1;
        elsif history_recent[h] & history_row[h] = row & stage[6].valid & stage[6].covers[h] then
          next_stage[2].select[h] := SELECT_HISTORY2;
        elsif history_recent[h] & history_row[h] = row then
          next_stage[2].select[h] := SELECT_HISTORY1;
        else
          next_stage[2].select[h] := SELECT_MEMORY;
        end;
      end;
    end;
  end;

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
    for h: half_t do
      if beat_covers(c, j, h) then
        reads[port(row, h)] := reads[port(row, h)] + 1;
      end;
    end;

    -- distance to the last update of this beat's half-rows, counted in e1 edges
    prior := 0;
    for k := 6 to 1 by -1 do
      if stage[k].valid & stage[k].row = row
         & exists h: half_t do stage[k].covers[h] & beat_covers(c, j, h) end then
        prior := k;
      end;
    end;
    if prior = 0 then
      for h: half_t do
        if beat_covers(c, j, h) & history_recent[h] then
          if history_row[h] = row then
            prior := 7;
          end;
        end;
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
    cover prior = 3 & plan_format[c] = BF16 "BF16 at d = 3";
    cover prior = 4 & plan_format[c] = BF16 "BF16 at d = 4";
    cover prior = 5 & plan_format[c] = BF16 "BF16 at d = 5";
    cover prior = 6 & plan_format[c] = BF16 "BF16 at d = 6";
    cover prior = 7 & plan_format[c] = BF16 "BF16 at d = 7";
    for h: half_t do
      entering.covers[h] := beat_covers(c, j, h);
      if entering.covers[h] then
        entering.data[h] := before[row][h];
        assert reference[row][h] < step(row) * PACKETS "reference sum out of range";
        reference[row][h] := reference[row][h] + step(row);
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
        cover drain_state != DRAIN_IDLE "restore during a drain";
        restore_state := RESTORE_WAIT;
        restore_context := c;
        restore_step := 0;
        restore_remaining := j + 1;
        for k: index_t do
          if k <= j then
            for h: half_t do
              if beat_covers(c, k, h) then
                reference[beat_row(c, k)][h] := reference[beat_row(c, k)][h] - step(beat_row(c, k));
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

  -- history: a write shifts its half's registers; a sum is kept only while the row compare can still pick it
  for h: half_t do
    if stage[6].valid & stage[6].covers[h] then
      if history_recent[h] then
        history2[h] := history1[h];
      else
        undefine history2[h];
      end;
      history1[h] := stage[6].data[h];
      history_row[h] := stage[6].row;
      history_recent[h] := true;
    else
      if !history_recent[h] then
        undefine history1[h];
      end;
      undefine history2[h];
      undefine history_row[h];
      history_recent[h] := false;
    end;
  end;

  stage := next_stage;

  -- restore: wait for an empty pipeline, then read one undo row per edge and write it on the next
  undefine restore_write;
  restore_write.valid := false;
  switch restore_before
  case RESTORE_WAIT:
    if was_empty then
      restore_state := RESTORE_COPY;
    end;
  case RESTORE_COPY:
    row := plan_start[restore_context] + restore_step;
    restore_write.valid := true;
    restore_write.row := row;
    for h: half_t do
      restore_write.covers[h] := restore_covers(h);
      if restore_write.covers[h] then
        restore_write.data[h] := undo[row][h];
      end;
    end;
    cover !restore_write.covers[1] "restore of a half row";
    if plan_format[restore_context] = BF16 then
      if restore_remaining = 1 then
        restore_state := RESTORE_LAST;
      end;
      restore_remaining := restore_remaining - 1;
    else
      if restore_remaining <= 2 then
        restore_state := RESTORE_LAST;
      end;
      if restore_remaining = 1 then
        restore_remaining := 0;
      else
        restore_remaining := restore_remaining - 2;
      end;
    end;
    if restore_state = RESTORE_COPY then
      restore_step := restore_step + 1;
    end;
  case RESTORE_LAST:
    restore_state := RESTORE_IDLE;
    undefine restore_context;
    undefine restore_step;
    undefine restore_remaining;
    undefine undo;
  else
  end;

  -- drain sequence and transmit slots
  reserve := 0;
  if header_issue then
    reserve := 1;
  end;
  if read_grant then
    reserve := reserve + 1;
  end;
  if next_read_grant then
    reserve := reserve + 1;
  end;
  -- tx_tready is held high, so a beat is sent on the edge after it arrives
  sent := 0;
  if tx_used > tx_arriving then
    sent := 1;
  end;
  tx_used := tx_used + reserve - sent;
  tx_arriving := reserve;

  if read_grant then
    read_beats := read_beats + 1;
  end;
  if next_read_grant then
    read_beats := read_beats + 1;
  end;
  if clear_grant then
    clear_beats := clear_beats + 1;
  end;
  if next_clear_grant then
    clear_beats := clear_beats + 1;
  end;

  switch drain_state
  case DRAIN_IDLE:
    if pop then
      drain_state := DRAIN_WAITING;
      drain_context := queue[0];
      drain_wait := 0;
      queue_depth := queue_depth - 1;
      if queue_depth > 0 then
        queue[0] := queue[1];
      end;
      undefine queue[queue_depth];
      if context_state[drain_context] != QUEUED then
        error "drain start for a context that is not queued";
      end;
      context_state[drain_context] := DRAINING;
    end;
  case DRAIN_WAITING:
    if drain_wait = DRAIN_WAIT - 1 then
      drain_state := DRAIN_HEADER;
      undefine drain_wait;
    else
      drain_wait := drain_wait + 1;
    end;
  case DRAIN_HEADER:
    if header_issue then
      drain_state := DRAIN_ROWS;
      read_beats := 0;
      clear_beats := 0;
    end;
  case DRAIN_ROWS:
    if read_beats = packet_length(drain_context) then
      drain_state := DRAIN_FINISH;
    end;
  case DRAIN_FINISH:
    if done then
      if context_state[drain_context] != DRAINING then
        error "drain done for a context that is not draining";
      end;
      context_state[drain_context] := IDLE;
      drain_state := DRAIN_IDLE;
      undefine drain_context;
      undefine read_beats;
      undefine clear_beats;
    end;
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
      x_held := meets(stage[2], x_context, x_index);
    end;
  end;
  restore_after := restore_state != RESTORE_IDLE;

  -- y is the beat that the next edge can take; the first payload beat of a waiting packet stays on the bus.
  -- A header taken on this edge is checked on the bus against the table as this edge leaves it, so a
  -- context that the last beat leaving e0 completes counts as queued. The contexts that blocked it are kept,
  -- and until its first payload beat is taken the packet watches only those.
  y_first := (x_valid & x_header) | (!x_valid & packet_active & packet_index = 0);
  if accept & x_header then
    for other: context_t do
      wait_mask[other] := busy(other) & (other = x_context | overlaps(other, x_context));
    end;
  elsif !y_first then
    undefine wait_mask;
  end;
  y_blocked := false;
  if y_first then
    y_blocked := mask_waits();
    if x_valid then
      assert y_blocked = must_wait(x_context) "wait mask differs from the whole table";
    else
      assert y_blocked = must_wait(packet_context) "wait mask differs from the whole table";
    end;
  end;
  for p: port_t do
    assert reads[p] <= 1 & writes[p] <= 1 "two accesses on one bank port";
  end;

  cover y_blocked & accept & x_header "first payload beat refused by the header check on the bus";
  cover y_blocked & accept & x_header & completing & (completed = x_context | overlaps(completed, x_context))
        "first payload beat refused for a context completed on the header's edge";
  cover y_blocked & !(accept & x_valid & x_header) "first payload beat still refused for a drain";
  cover restore_after & !x_valid "rx_tready low during a restore with the boundary register empty";
  rx_tready := !restore_after & !(x_valid & x_held) & !y_blocked;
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
    undefine wait_mask;
    packet_active := false;
    undefine packet_context;
    undefine packet_index;

    undefine stage;
    for i: 1..6 do
      stage[i].valid := false;
    end;
    undefine history_row;
    undefine history1;
    undefine history2;
    for h: half_t do
      history_recent[h] := false;
    end;

    for r: row_t do
      for h: half_t do
        buffer[r][h] := 0;
        reference[r][h] := 0;
      end;
    end;
    undefine undo;

    for c: context_t do
      context_state[c] := IDLE;
      undefine contributions[c];
    end;
    undefine queue;
    queue_depth := 0;

    drain_state := DRAIN_IDLE;
    undefine drain_context;
    undefine drain_wait;
    undefine read_beats;
    undefine clear_beats;
    tx_used := 0;
    tx_arriving := 0;

    restore_state := RESTORE_IDLE;
    undefine restore_context;
    undefine restore_step;
    undefine restore_remaining;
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
    context_state[c] = DRAINING -> (drain_state != DRAIN_IDLE & drain_context = c)
  end;

liveness "every packet is taken and every drain ends"
  host_packets = PACKETS & !host_in_packet & !e0_valid & pipeline_empty()
  & restore_state = RESTORE_IDLE & drain_state = DRAIN_IDLE & queue_depth = 0 & tx_used = 0;
