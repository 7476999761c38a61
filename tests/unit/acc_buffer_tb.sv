// Unit bench of the accumulation buffer: macro accesses, port grants, read data and window completions
module acc_buffer_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 128;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int LOAD_CYCLES = 250;
  localparam int SETTLE_LIMIT = 2000;
  localparam int WINDOW_LIMIT = 1000;

  typedef enum int {PHASE_RESET, PHASE_SWEEP, PHASE_TRAFFIC, PHASE_SETTLE, PHASE_READBACK} bench_phase;
  typedef enum int {WINDOW_IDLE, WINDOW_WAIT, WINDOW_HOLD, WINDOW_GAP} window_phase;

  logic         clk;
  logic         reset;
  logic         scan_en;

  logic         rx_read_valid;
  logic [7:0]   rx_read_row;
  logic [1:0]   rx_read_halves;
  logic [1:0]   e1_halves;
  logic         e1_bank;
  logic [255:0] read_data;

  logic [1:0]   write_halves;
  logic [7:0]   write_row;
  logic [255:0] write_data;

  logic         drain_read_request;
  logic [7:0]   drain_read_row;
  logic [1:0]   drain_read_halves;
  logic         drain_read_grant;
  logic         drain_next_read_request;
  logic [7:0]   drain_next_read_row;
  logic [1:0]   drain_next_read_halves;
  logic         drain_next_read_grant;
  logic [511:0] bank_read_data;

  logic         clear_request;
  logic [7:0]   clear_row;
  logic [1:0]   clear_halves;
  logic         clear_grant;
  logic         next_clear_request;
  logic [7:0]   next_clear_row;
  logic [1:0]   next_clear_halves;
  logic         next_clear_grant;

  logic         restore_busy;
  logic         restore_write_valid;
  logic [7:0]   restore_write_row;
  logic [1:0]   restore_write_halves;
  logic [255:0] restore_data;

  logic         window_req;
  logic [7:0]   window_row;
  logic [2:0]   window_element;
  logic         window_done;
  logic [31:0]  window_data;

  logic         sweep_active;
  logic         sweep_finishing;

  acc_buffer u_dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #1000000;
    $fatal(1, "FAIL acc_buffer watchdog at %0t", $time);
  end

  // macro pins, index 4*bank + k
  logic [7:0]       macro_read_enable;
  logic [7:0]       macro_write_enable;
  logic [7:0][31:0] read_edge_count;
  logic [7:0][31:0] write_edge_count;

  for (genvar b = 0; b < 2; b++) begin : g_bank_probe
    for (genvar k = 0; k < 4; k++) begin : g_macro_probe
      logic [31:0] read_edges;
      logic [31:0] write_edges;

      always @(posedge u_dut.g_bank[b].g_macro[k].u_macro.u_ram.rclk)
        read_edges <= read_edges + 1;

      always @(posedge u_dut.g_bank[b].g_macro[k].u_macro.u_ram.wclk)
        write_edges <= write_edges + 1;

      assign read_edge_count[4*b+k] = read_edges;
      assign write_edge_count[4*b+k] = write_edges;
      assign macro_read_enable[4*b+k] = u_dut.g_bank[b].g_macro[k].u_macro.u_ram.ren_in;
      assign macro_write_enable[4*b+k] = u_dut.g_bank[b].g_macro[k].u_macro.u_ram.wen_in;
    end
  end

  // random source
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 32'd100) < percent;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [255:0] random_row_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = next_random();
    return value;
  endfunction

  function automatic logic [1:0] random_halves();
    logic [1:0] halves;
    halves = next_random()[1:0];
    return halves == 2'b00 ? 2'b11 : halves;
  endfunction

  // half-banks of one access, index 2*bank + half
  function automatic logic [3:0] half_banks(logic [7:0] row, logic [1:0] halves);
    return row[0] ? {halves, 2'b00} : {2'b00, halves};
  endfunction

  // Half h of a bank is held by its macros 2h and 2h+1.
  function automatic logic [7:0] macros_of(logic [3:0] half_bank_set);
    logic [7:0] macros;
    for (int m = 0; m < 8; m++)
      macros[m] = half_bank_set[2*(m/4) + (m%4)/2];
    return macros;
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old_row, logic [255:0] new_row, logic [1:0] halves);
    logic [255:0] result;
    result = old_row;
    for (int h = 0; h < 2; h++)
      if (halves[h])
        result[128*h +: 128] = new_row[128*h +: 128];
    return result;
  endfunction

  // reference
  logic [255:0] buffer_model [256];

  // bench state
  bench_phase phase;
  int         cycles;
  int         sweep_left;
  int         read_percent;
  int         write_percent;
  int         restore_left;
  int         readback_row;

  // drain sequence
  bit         drain_active;
  bit         drain_bf16;
  logic [7:0] drain_start;
  int         drain_beats;
  int         drain_read_position;
  int         drain_clear_position;
  int         drain_gap;

  function automatic logic [7:0] beat_row(int position);
    return drain_bf16 ? drain_start + 8'(position) : drain_start + 8'(position / 2);
  endfunction

  function automatic logic [1:0] beat_halves(int position);
    if (drain_bf16)
      return 2'b11;
    return position % 2 == 1 ? 2'b10 : 2'b01;
  endfunction

  // register window, driven as the bridge would
  window_phase window_state;
  int          window_count;
  int          window_wait;
  bit          window_pending;

  // expectations of the current cycle
  bit           expect_sweep;
  bit           expect_drain_grant;
  bit           expect_next_grant;
  bit           expect_clear_grant;
  bit           expect_next_clear_grant;
  bit           expect_window_grant;
  logic [7:0]   expect_reads;
  logic [7:0]   expect_writes;
  logic [7:0]   asked_reads;
  logic [7:0]   asked_writes;
  logic [255:0] rx_read_expected;
  logic [255:0] drain_expected;
  logic [255:0] next_expected;
  logic [31:0]  window_expected;

  // pin samples before the edge
  logic [7:0]       sampled_read_enable;
  logic [7:0]       sampled_write_enable;
  logic [7:0][31:0] read_edges_before;
  logic [7:0][31:0] write_edges_before;

  // receive read in e1
  bit           e1_valid;
  logic [1:0]   e1_read_halves;
  logic [7:0]   e1_read_row;
  logic [255:0] e1_expected;

  // window read in flight
  bit          window_stage [2];
  logic [31:0] window_stage_data [2];

  // what the run reached
  int macro_reads;
  int macro_writes;
  int drain_beats_read;
  int drain_refusals;
  int window_requests;
  int window_completions;
  int window_held;
  int window_sweep_waits;
  int window_traffic_waits;
  int same_word_collisions;

  task automatic fail(string what);
    $fatal(1, "FAIL acc_buffer cycle %0d: %s", cycles, what);
  endtask

  task automatic start_drain();
    int rows;
    rows = 1 + random_below(24);
    drain_bf16 = next_random()[0];
    drain_start = 8'(random_below(257 - rows));
    drain_beats = drain_bf16 ? rows : 2 * rows;
    drain_read_position = 0;
    drain_clear_position = 0;
    drain_active = 1'b1;
  endtask

  task automatic drive_inputs();
    bit receive;

    // fields keep toggling while their request is low
    rx_read_valid = 1'b0;
    rx_read_row = next_random()[7:0];
    rx_read_halves = next_random()[1:0];
    write_halves = 2'b00;
    write_row = next_random()[7:0];
    write_data = random_row_data();
    drain_read_request = 1'b0;
    drain_read_row = next_random()[7:0];
    drain_read_halves = next_random()[1:0];
    drain_next_read_request = 1'b0;
    drain_next_read_row = next_random()[7:0];
    drain_next_read_halves = next_random()[1:0];
    clear_request = 1'b0;
    clear_row = next_random()[7:0];
    clear_halves = next_random()[1:0];
    next_clear_request = 1'b0;
    next_clear_row = next_random()[7:0];
    next_clear_halves = next_random()[1:0];
    restore_busy = 1'b0;
    restore_write_valid = 1'b0;
    restore_write_row = next_random()[7:0];
    restore_write_halves = random_halves();
    restore_data = random_row_data();

    // load level
    if (phase == PHASE_TRAFFIC && cycles % LOAD_CYCLES == 0) begin
      read_percent = 20 + 35 * random_below(3);
      write_percent = 20 + 35 * random_below(3);
    end

    // restore burst, with receive and drain paused
    if (phase == PHASE_TRAFFIC && restore_left == 0 && chance(1))
      restore_left = 4 + random_below(12);
    if (restore_left > 0) begin
      restore_busy = 1'b1;
      restore_write_valid = chance(70);
      restore_left--;
    end

    // receive
    receive = (phase == PHASE_TRAFFIC || phase == PHASE_SETTLE) && !restore_busy;
    if (receive) begin
      if (chance(write_percent))
        write_halves = random_halves();
      rx_read_valid = chance(read_percent);
      rx_read_halves = random_halves();
      if (chance(15))
        rx_read_row = write_row;
    end
    if (phase == PHASE_READBACK) begin
      rx_read_valid = 1'b1;
      rx_read_row = 8'(readback_row);
      rx_read_halves = 2'b11;
    end

    // drain reads and clears
    if (phase == PHASE_TRAFFIC && !drain_active && drain_gap == 0)
      start_drain();
    if (receive && drain_active) begin
      int outstanding;
      outstanding = drain_read_position - drain_clear_position;
      if (drain_read_position < drain_beats && outstanding < 4 && chance(75)) begin
        drain_read_request = 1'b1;
        drain_read_row = beat_row(drain_read_position);
        drain_read_halves = beat_halves(drain_read_position);
        if (drain_read_position + 1 < drain_beats && outstanding <= 2 && chance(60)) begin
          drain_next_read_request = 1'b1;
          drain_next_read_row = beat_row(drain_read_position + 1);
          drain_next_read_halves = beat_halves(drain_read_position + 1);
        end
      end
      if (drain_clear_position < drain_read_position && chance(75)) begin
        clear_request = 1'b1;
        clear_row = beat_row(drain_clear_position);
        clear_halves = beat_halves(drain_clear_position);
        if (drain_clear_position + 1 < drain_read_position && chance(60)) begin
          next_clear_request = 1'b1;
          next_clear_row = beat_row(drain_clear_position + 1);
          next_clear_halves = beat_halves(drain_clear_position + 1);
        end
      end
    end

    // window request, fields held until the request falls
    if (window_state == WINDOW_IDLE) begin
      window_row = next_random()[7:0];
      window_element = next_random()[2:0];
      if ((phase == PHASE_SWEEP || phase == PHASE_TRAFFIC) && chance(8)) begin
        window_state = WINDOW_WAIT;
        window_pending = 1'b1;
        window_wait = 0;
        window_requests++;
      end
    end
    window_req = window_state == WINDOW_WAIT || window_state == WINDOW_HOLD;

    // e1 follows the receive read of the previous cycle
    e1_halves = e1_valid ? e1_read_halves : 2'b00;
    e1_bank = e1_valid ? e1_read_row[0] : next_random()[0];
  endtask

  task automatic plan_cycle();
    logic [3:0] rx_read_use;
    logic [3:0] drain_use;
    logic [3:0] next_use;
    logic [3:0] taken;
    logic [3:0] window_use;
    logic [3:0] rx_write_use;
    logic [3:0] restore_use;
    logic [3:0] clear_use;
    logic [3:0] next_clear_use;
    logic [7:0] window_macro;

    expect_sweep = !reset && sweep_left > 0;

    rx_read_use = rx_read_valid ? half_banks(rx_read_row, rx_read_halves) : 4'b0000;
    drain_use = drain_read_request ? half_banks(drain_read_row, drain_read_halves) : 4'b0000;
    next_use = drain_next_read_request ? half_banks(drain_next_read_row, drain_next_read_halves) : 4'b0000;
    window_use = half_banks(window_row, window_element[2] ? 2'b10 : 2'b01);
    window_macro = 8'b1 << {window_row[0], window_element[2:1]};
    rx_write_use = half_banks(write_row, write_halves);
    restore_use = restore_write_valid ? half_banks(restore_write_row, restore_write_halves) : 4'b0000;
    clear_use = clear_request ? half_banks(clear_row, clear_halves) : 4'b0000;
    next_clear_use = next_clear_request ? half_banks(next_clear_row, next_clear_halves) : 4'b0000;

    // read ports: receive, then the drain's beat and the one after it, then the window
    expect_drain_grant = drain_read_request && (rx_read_use & drain_use) == 4'b0000;
    expect_next_grant = expect_drain_grant && drain_next_read_request && (rx_read_use & next_use) == 4'b0000;
    taken = rx_read_use | (expect_drain_grant ? drain_use : 4'b0000) | (expect_next_grant ? next_use : 4'b0000);
    expect_window_grant = window_req && window_pending && !expect_sweep && (taken & window_use) == 4'b0000;

    // write ports: receive or restore, then the clears, which wait for the sweep and any restore
    expect_clear_grant = clear_request && !restore_busy && !expect_sweep && (rx_write_use & clear_use) == 4'b0000;
    expect_next_clear_grant = expect_clear_grant && next_clear_request && (rx_write_use & next_clear_use) == 4'b0000;

    expect_reads = macros_of(taken) | (expect_window_grant ? window_macro : 8'h00);
    asked_reads = macros_of(rx_read_use | drain_use | next_use) | (window_req ? window_macro : 8'h00);
    if (expect_sweep) begin
      expect_writes = 8'hff;
      asked_writes = 8'hff;
    end else begin
      expect_writes = macros_of(rx_write_use | restore_use | (expect_clear_grant ? clear_use : 4'b0000)
                                | (expect_next_clear_grant ? next_clear_use : 4'b0000));
      asked_writes = macros_of(rx_write_use | restore_use | clear_use | next_clear_use);
    end

    // values the macros hold before this edge's writes
    rx_read_expected = buffer_model[rx_read_row];
    drain_expected = buffer_model[drain_read_row];
    next_expected = buffer_model[drain_next_read_row];
    window_expected = buffer_model[window_row][32*window_element +: 32];

    if (rx_read_valid && write_halves != 2'b00 && rx_read_row == write_row && (rx_read_halves & write_halves) != 2'b00)
      same_word_collisions++;
  endtask

  // Grants are combinational, so we compare them at the falling edge, where the inputs have settled.
  task automatic check_grants();
    if (!reset && sweep_active !== expect_sweep)
      fail($sformatf("sweep_active %b, expected %b", sweep_active, expect_sweep));
    if (drain_read_grant !== expect_drain_grant)
      fail($sformatf("drain_read_grant %b, expected %b", drain_read_grant, expect_drain_grant));
    if (drain_next_read_grant !== expect_next_grant)
      fail($sformatf("drain_next_read_grant %b, expected %b", drain_next_read_grant, expect_next_grant));
    if (clear_grant !== expect_clear_grant)
      fail($sformatf("clear_grant %b, expected %b", clear_grant, expect_clear_grant));
    if (next_clear_grant !== expect_next_clear_grant)
      fail($sformatf("next_clear_grant %b, expected %b", next_clear_grant, expect_next_clear_grant));

    sampled_read_enable = macro_read_enable;
    sampled_write_enable = macro_write_enable;
    read_edges_before = read_edge_count;
    write_edges_before = write_edge_count;
  endtask

  // An access is a rising edge at the macro clock pin with the macro's own enable high.
  task automatic check_accesses();
    for (int m = 0; m < 8; m++) begin
      logic [31:0] read_steps;
      logic [31:0] write_steps;
      bit          read_access;
      bit          write_access;

      read_steps = read_edge_count[m] - read_edges_before[m];
      write_steps = write_edge_count[m] - write_edges_before[m];
      if (read_steps > 1 || write_steps > 1)
        fail($sformatf("bank %0d macro %0d saw %0d read and %0d write clock edges in one cycle", m / 4, m % 4,
                       read_steps, write_steps));

      read_access = read_steps == 1 && sampled_read_enable[m] === 1'b1;
      write_access = write_steps == 1 && sampled_write_enable[m] === 1'b1;
      if (read_access != expect_reads[m])
        fail($sformatf("bank %0d macro %0d read %0d times, expected %0d (read enables %b, expected reads %b)",
                       m / 4, m % 4, read_access, expect_reads[m], sampled_read_enable, expect_reads));
      if (write_access != expect_writes[m])
        fail($sformatf("bank %0d macro %0d written %0d times, expected %0d", m / 4, m % 4, write_access,
                       expect_writes[m]));
      if (read_steps == 1 && !asked_reads[m])
        fail($sformatf("bank %0d macro %0d read clock rose with no request for it", m / 4, m % 4));
      if (write_steps == 1 && !asked_writes[m])
        fail($sformatf("bank %0d macro %0d write clock rose with no request for it", m / 4, m % 4));
      macro_reads += int'(read_access);
      macro_writes += int'(write_access);
    end
  endtask

  task automatic check_read_data();
    // e2 register of the receive read that was in e1
    if (e1_valid)
      for (int h = 0; h < 2; h++)
        if (e1_read_halves[h] && read_data[128*h +: 128] !== e1_expected[128*h +: 128])
          fail($sformatf("receive read of row %0d half %0d returned %h, expected %h", e1_read_row, h,
                         read_data[128*h +: 128], e1_expected[128*h +: 128]));
    e1_valid = rx_read_valid;
    e1_read_halves = rx_read_halves;
    e1_read_row = rx_read_row;
    e1_expected = rx_read_expected;

    // drain beats at the macro outputs
    for (int h = 0; h < 2; h++) begin
      if (expect_drain_grant && drain_read_halves[h]
          && bank_read_data[256*drain_read_row[0] + 128*h +: 128] !== drain_expected[128*h +: 128])
        fail($sformatf("drain read of row %0d half %0d returned %h, expected %h", drain_read_row, h,
                       bank_read_data[256*drain_read_row[0] + 128*h +: 128], drain_expected[128*h +: 128]));
      if (expect_next_grant && drain_next_read_halves[h]
          && bank_read_data[256*drain_next_read_row[0] + 128*h +: 128] !== next_expected[128*h +: 128])
        fail($sformatf("drain next read of row %0d half %0d returned %h, expected %h", drain_next_read_row, h,
                       bank_read_data[256*drain_next_read_row[0] + 128*h +: 128], next_expected[128*h +: 128]));
    end

    // window: read on the edge after the grant, done one edge later
    window_stage[1] = window_stage[0];
    window_stage_data[1] = window_stage_data[0];
    window_stage[0] = expect_window_grant;
    window_stage_data[0] = window_expected;
    if (window_done !== window_stage[1])
      fail($sformatf("window_done %b, expected %b (requests %0d, completions %0d)", window_done, window_stage[1],
                     window_requests, window_completions));
    if (window_stage[1] && window_data !== window_stage_data[1])
      fail($sformatf("window_data %h, expected %h", window_data, window_stage_data[1]));
  endtask

  task automatic update_model();
    if (write_halves != 2'b00)
      buffer_model[write_row] = merge(buffer_model[write_row], write_data, write_halves);
    if (restore_write_valid)
      buffer_model[restore_write_row] = merge(buffer_model[restore_write_row], restore_data, restore_write_halves);
    if (expect_clear_grant)
      buffer_model[clear_row] = merge(buffer_model[clear_row], '0, clear_halves);
    if (expect_next_clear_grant)
      buffer_model[next_clear_row] = merge(buffer_model[next_clear_row], '0, next_clear_halves);

    // The sweep writes words in an order of its own, so we clear the reference only once it has ended.
    if (expect_sweep) begin
      sweep_left--;
      if (sweep_left == 0)
        for (int row = 0; row < 256; row++)
          buffer_model[row] = '0;
    end
  endtask

  task automatic advance_drain();
    drain_refusals += int'(drain_read_request && !expect_drain_grant);
    drain_refusals += int'(drain_next_read_request && expect_drain_grant && !expect_next_grant);
    drain_beats_read += int'(expect_drain_grant) + int'(expect_next_grant);
    drain_read_position += int'(expect_drain_grant) + int'(expect_next_grant);
    drain_clear_position += int'(expect_clear_grant) + int'(expect_next_clear_grant);
    if (drain_active && drain_clear_position == drain_beats) begin
      drain_active = 1'b0;
      drain_gap = random_below(16);
    end else if (!drain_active && drain_gap > 0) begin
      drain_gap--;
    end
  endtask

  task automatic advance_window();
    if (window_pending && window_req && !expect_window_grant) begin
      window_sweep_waits += int'(expect_sweep);
      window_traffic_waits += int'(!expect_sweep);
    end
    if (expect_window_grant)
      window_pending = 1'b0;
    if (window_done)
      window_completions++;

    case (window_state)
      WINDOW_WAIT: begin
        window_wait++;
        if (window_wait > WINDOW_LIMIT)
          fail($sformatf("window read of row %0d element %0d not done after %0d cycles", window_row,
                         window_element, WINDOW_LIMIT));
        // A slow bridge keeps window_req high for a while after the completion.
        if (window_done) begin
          if (chance(60)) begin
            window_state = WINDOW_HOLD;
            window_count = 1 + random_below(4);
            window_held++;
          end else begin
            window_state = WINDOW_GAP;
            window_count = 1 + random_below(3);
          end
        end
      end
      WINDOW_HOLD: begin
        window_count--;
        if (window_count == 0) begin
          window_state = WINDOW_GAP;
          window_count = 1 + random_below(3);
        end
      end
      WINDOW_GAP: begin
        window_count--;
        if (window_count == 0)
          window_state = WINDOW_IDLE;
      end
      default: ;
    endcase
  endtask

  // Inputs change just after the rising edge, so the clock gates see them stable.
  task automatic clock_cycle();
    drive_inputs();
    plan_cycle();
    @(negedge clk);
    check_grants();
    @(posedge clk);
    #1;
    check_accesses();
    check_read_data();
    update_model();
    advance_drain();
    advance_window();
    cycles++;
  endtask

  initial begin
    int seed;
    int settle_cycles;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 * 32'(seed + 1);
    scan_en = 1'b0;
    reset = 1'b1;
    phase = PHASE_RESET;
    cycles = 0;
    sweep_left = 0;
    read_percent = 50;
    write_percent = 50;
    restore_left = 0;
    readback_row = 0;
    drain_active = 1'b0;
    drain_gap = 0;
    drain_read_position = 0;
    drain_clear_position = 0;
    window_state = WINDOW_IDLE;
    window_pending = 1'b0;
    window_stage[0] = 1'b0;
    window_stage[1] = 1'b0;
    e1_valid = 1'b0;
    macro_reads = 0;
    macro_writes = 0;
    drain_beats_read = 0;
    drain_refusals = 0;
    window_requests = 0;
    window_completions = 0;
    window_held = 0;
    window_sweep_waits = 0;
    window_traffic_waits = 0;
    same_word_collisions = 0;
    drive_inputs();

    @(posedge clk);
    #1;

    // reset
    repeat (RESET_CYCLES)
      clock_cycle();
    reset = 1'b0;

    // init sweep, window requests wait for its end
    phase = PHASE_SWEEP;
    sweep_left = SWEEP_CYCLES;
    while (sweep_left > 0)
      clock_cycle();

    // random traffic
    phase = PHASE_TRAFFIC;
    repeat (TRAFFIC_CYCLES)
      clock_cycle();

    // let the drain, restore and window finish
    phase = PHASE_SETTLE;
    settle_cycles = 0;
    while (drain_active || restore_left > 0 || window_state != WINDOW_IDLE || window_stage[0] || window_stage[1]) begin
      clock_cycle();
      settle_cycles++;
      if (settle_cycles > SETTLE_LIMIT)
        fail("drain, restore or window still busy at the end of the run");
    end

    // read back every row
    phase = PHASE_READBACK;
    for (readback_row = 0; readback_row < 256; readback_row++)
      clock_cycle();
    phase = PHASE_SETTLE;
    repeat (2)
      clock_cycle();

    if (window_completions != window_requests)
      fail($sformatf("%0d window requests, %0d completions", window_requests, window_completions));

    // cases the traffic must have reached
    if (drain_refusals == 0)
      fail("no drain read was refused");
    if (window_held == 0)
      fail("no window request was held after its completion");
    if (window_sweep_waits == 0)
      fail("no window read waited for the sweep");
    if (window_traffic_waits == 0)
      fail("no window read waited for a busy read port");
    if (same_word_collisions == 0)
      fail("no receive read met a write of its word on one edge");

    $display("PASS acc_buffer seed %0d: %0d cycles, %0d macro reads, %0d writes, %0d drain beats, %0d windows",
             seed, cycles, macro_reads, macro_writes, drain_beats_read, window_completions);
    $finish;
  end

endmodule
