// Unit bench of reg_bridge and reg_file with a model of the core side
`timescale 1ps/1ps

module regs_tb;

  parameter int LANES = 8;
  localparam int CORE_HALF = 588;
  localparam logic [31:0] ID_VALUE = 32'h494E_5201;

  // run settings
  int cfg_half;
  int core_phase;
  int unsigned seed;
  int errors;

  // clocks and reset pins
  logic cfg_clk;
  logic core_clk;
  logic cfg_rst_n;
  logic core_rst_n;
  logic scan_en;

  initial begin
    cfg_clk = 1'b0;
    if (!$value$plusargs("cfg_half=%d", cfg_half)) begin
      cfg_half = 2500;
    end
    forever begin
      #(cfg_half) cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("core_phase=%d", core_phase)) begin
      core_phase = 0;
    end
    #(core_phase);
    forever begin
      #(CORE_HALF) core_clk = ~core_clk;
    end
  end

  // reset synchronizers as in the top
  logic core_rst_q;
  logic cfg_rst_q;
  logic core_reset;
  logic cfg_reset;

  sync_2ff u_core_rst_sync (.clk(core_clk), .d(core_rst_n), .q(core_rst_q));
  sync_2ff u_cfg_rst_sync (.clk(cfg_clk), .d(cfg_rst_n), .q(cfg_rst_q));
  assign core_reset = !core_rst_q;
  assign cfg_reset = !cfg_rst_q;

  // host port
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // bridge
  logic        bridge_req;
  logic        bridge_we;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // core side
  logic [127:0] ctx_target;
  logic [511:0] ctx_status;
  logic         sweep_active;
  logic         restore_active;
  logic         drain_active;
  logic         payload_waiting;
  logic [4:0]   drain_queue_depth;
  logic [4:0]   events;
  logic         window_req;
  logic [7:0]   window_row;
  logic [2:0]   window_element;
  logic         window_done;
  logic [31:0]  window_data;

  reg_bridge u_bridge (
    .clk          (cfg_clk),
    .reset        (cfg_reset),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_req   (bridge_req),
    .bridge_we    (bridge_we),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  reg_file #(.LANES(LANES)) u_file (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .bridge_req        (bridge_req),
    .bridge_we         (bridge_we),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .ctx_target        (ctx_target),
    .ctx_status        (ctx_status),
    .sweep_active      (sweep_active),
    .restore_active    (restore_active),
    .drain_active      (drain_active),
    .payload_waiting   (payload_waiting),
    .drain_queue_depth (drain_queue_depth),
    .event_good_packet (events[0]),
    .event_crc_error   (events[1]),
    .event_rule_error  (events[2]),
    .event_drain_done  (events[3]),
    .event_wait_cycle  (events[4]),
    .window_req        (window_req),
    .window_row        (window_row),
    .window_element    (window_element),
    .window_done       (window_done),
    .window_data       (window_data)
  );

  // random numbers, the same in every simulator
  int unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  int unsigned core_rng;

  function automatic int unsigned core_rnd();
    core_rng = core_rng ^ (core_rng << 13);
    core_rng = core_rng ^ (core_rng >> 17);
    core_rng = core_rng ^ (core_rng << 5);
    return core_rng;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // host record of the current access
  logic        host_we;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  int          host_tag;
  logic        host_active;

  // last performed access, written by the core model
  int          perform_tag;
  logic [31:0] perform_data;
  int          perform_count;

  // core model controls
  int  event_rate;
  int  status_rate;
  logic window_hold;
  logic window_stale;
  int  sweep_left;

  // register shadow on the core side
  logic [31:0] shadow_counter [5];
  logic [7:0]  shadow_target [16];
  logic [1:0]  shadow_page;

  // coverage
  int cover_read;
  int cover_write;
  int cover_window;
  int cover_collision;
  int cover_cancel;
  int cover_stale;
  int cover_core_phase [7];
  int cover_cfg_phase [5];
  int cover_window_in_sweep;
  int cover_cancel_acked;
  int cover_done_on_cancel;
  int cover_window_in_cfg_reset;
  int cover_register_cancel;

  function automatic logic [31:0] expected_read(input logic [11:0] address, input logic [31:0] status_word,
                                                input logic [511:0] status_bits);
    logic [9:0] word;
    word = address[11:2];
    if (word == 10'd0) return ID_VALUE;
    if (word == 10'd1) return status_word;
    if (word == 10'd2) return 32'(LANES);
    if (word >= 10'd4 && word <= 10'd8) return shadow_counter[3'(word - 10'd4)];
    if (word == 10'd12) return {30'd0, shadow_page};
    if (word[9:4] == 6'h04) return {24'd0, shadow_target[word[3:0]]};
    if (word[9:4] == 6'h05) return status_bits[32*word[3:0] +: 32];
    return 32'd0;
  endfunction

  // core side model and checks, all at the falling edge of core_clk
  logic        core_started;
  logic        prev_reset;
  logic        prev_ack;
  logic [31:0] prev_rdata;
  logic        prev_window_req;
  logic        prev_request;
  logic [7:0]  prev_window_row;
  logic [2:0]  prev_window_element;
  logic [4:0]  driven_events;
  logic [31:0] driven_status;
  logic [511:0] driven_ctx_status;
  logic        driven_done;
  logic [31:0] driven_window_data;
  int          since_request_low;
  int          since_request_high;
  int          window_state;
  int          window_wait;

  initial begin
    core_started = 1'b0;
    prev_reset = 1'b1;
    prev_ack = 1'b0;
    prev_rdata = '0;
    prev_window_req = 1'b0;
    prev_request = 1'b0;
    prev_window_row = '0;
    prev_window_element = '0;
    events = '0;
    driven_events = '0;
    ctx_status = '0;
    driven_ctx_status = '0;
    sweep_active = 1'b1;
    restore_active = 1'b0;
    drain_active = 1'b0;
    payload_waiting = 1'b0;
    drain_queue_depth = '0;
    driven_status = 32'd1;
    window_done = 1'b0;
    window_data = '0;
    driven_done = 1'b0;
    driven_window_data = '0;
    since_request_low = 100;
    since_request_high = 100;
    window_state = 0;
    window_wait = 0;
    sweep_left = 0;
    for (int i = 0; i < 5; i++) shadow_counter[i] = '0;
    for (int c = 0; c < 16; c++) shadow_target[c] = '0;
    shadow_page = '0;
  end

  always @(negedge core_clk) begin : core_model
    logic checking;
    logic performed;
    logic [31:0] expected;
    logic [9:0] word;
    logic [4:0] written;
    logic [127:0] target_flat;

    // the edge just passed sampled prev_* state and driven_* inputs
    performed = core_ack && !prev_ack;
    word = host_addr[11:2];
    written = '0;

    // Checks start one edge after the synchronized reset is first seen, so that no power-up value
    // is taken for a result in either a two-state or a four-state simulator.
    checking = core_started;
    core_started = core_started || core_reset === 1'b1;

    if (!checking) begin
      performed = 1'b0;
    end else if (prev_reset) begin
      if (core_ack !== 1'b0) fail("core_ack high after a core reset edge");
      if (window_req !== 1'b0) fail("window_req high after a core reset edge");
      if (core_rdata !== prev_rdata) fail("core_rdata changed during core reset");
      for (int i = 0; i < 5; i++) shadow_counter[i] = '0;
      for (int c = 0; c < 16; c++) shadow_target[c] = '0;
      shadow_page = '0;
    end else begin
      if (performed) begin
        if (since_request_high > 4) fail("access performed without a request");
        if (prev_window_req) begin
          expected = driven_window_data;
          if (!driven_done) fail("window access performed without window_done");
          if (host_we) fail("window access for a write");
          cover_window++;
          if (cfg_reset || !cfg_rst_n) cover_window_in_cfg_reset++;
        end else begin
          expected = expected_read(host_addr, driven_status, driven_ctx_status);
          if (host_we) begin
            cover_write++;
            if (word[9:4] == 6'h00 && word[3:0] >= 4 && word[3:0] <= 8) begin
              written[word[3:0] - 4] = 1'b1;
              if (driven_events[word[3:0] - 4]) cover_collision++;
            end
            if (word == 10'd12) shadow_page = host_wdata[1:0];
            if (word[9:4] == 6'h04) shadow_target[word[3:0]] = host_wdata[7:0];
          end else begin
            cover_read++;
          end
        end
        if (core_rdata !== expected) begin
          fail($sformatf("core_rdata %h, expected %h for address %h", core_rdata, expected, host_addr));
        end
        perform_tag = host_tag;
        perform_data = expected;
        perform_count++;
      end else if (core_rdata !== prev_rdata) begin
        fail("core_rdata changed without a performed access");
      end
      for (int i = 0; i < 5; i++) begin
        if (written[i]) shadow_counter[i] = '0;
        else if (driven_events[i]) shadow_counter[i] = shadow_counter[i] + 32'd1;
      end
      if (prev_ack && !core_ack && since_request_low > 4) fail("core_ack fell while the request was high");
      if (performed && !prev_request) fail("access performed after the synchronized request fell");
      if (core_ack && !prev_request) fail("core_ack high after the synchronized request fell");
      if (window_req && !prev_request) fail("window_req high after the synchronized request fell");
      if (prev_ack && !core_ack && prev_request) fail("core_ack fell with the synchronized request high");
      if (prev_window_req && !window_req && !performed && prev_request) fail("window_req fell with the synchronized request high");
      if (prev_window_req && !prev_request && driven_done) cover_done_on_cancel++;
      if (prev_window_req && !window_req && !performed) begin
        if (since_request_low > 4) fail("window_req fell without completion or cancel");
        cover_cancel++;
      end
    end

    // outputs that follow the shadow
    for (int c = 0; c < 16; c++) target_flat[8*c +: 8] = shadow_target[c];
    if (checking && !prev_reset && ctx_target !== target_flat) fail("ctx_target differs from the written targets");
    if (checking && prev_window_req && window_req) begin
      if (window_row !== prev_window_row || window_element !== prev_window_element) begin
        fail("window address changed while window_req was high");
      end
    end
    if (checking && window_req && !prev_window_req) begin
      if (window_row !== {shadow_page, host_addr[10:5]} || window_element !== host_addr[4:2]) begin
        fail("window address does not match the request");
      end
      if (sweep_active) cover_window_in_sweep++;
    end

    // request age, seen from the core
    if (bridge_req) begin
      since_request_low = since_request_low + 1;
      since_request_high = 0;
    end else begin
      since_request_low = 0;
      since_request_high = since_request_high + 1;
    end

    // sweep after a core reset
    if (core_reset) begin
      sweep_left = 128;
    end else if (sweep_left > 0) begin
      sweep_left = sweep_left - 1;
    end

    // window responder
    driven_done = 1'b0;
    case (window_state)
      0: begin
        if (window_req) begin
          window_state = 1;
          window_wait = core_rnd() % 6;
        end
      end
      1: begin
        if (!window_req) begin
          window_state = 0;
          if (window_stale) begin
            driven_done = 1'b1;
            driven_window_data = 32'hDEAD_0000 | (core_rnd() & 32'hFFFF);
            cover_stale++;
          end
        end else if (!core_reset && sweep_left == 0 && !window_hold) begin
          if (window_wait == 0) begin
            driven_done = 1'b1;
            driven_window_data = {window_row, 5'd0, window_element, 16'(core_rnd())};
            window_state = 2;
          end else begin
            window_wait = window_wait - 1;
          end
        end
      end
      default: begin
        if (!window_req) window_state = 0;
      end
    endcase

    // status and events for the next edge
    for (int i = 0; i < 5; i++) begin
      driven_events[i] = (core_rnd() % 256) < 32'(event_rate);
    end
    if ((core_rnd() % 256) < status_rate) begin
      driven_status[3:1] = 3'(core_rnd());
      driven_status[8:4] = 5'(core_rnd());
      driven_ctx_status[32*(core_rnd() % 16) +: 32] = core_rnd();
    end
    driven_status[0] = core_reset || sweep_left > 0;

    events = driven_events;
    sweep_active = driven_status[0];
    restore_active = driven_status[1];
    drain_active = driven_status[2];
    payload_waiting = driven_status[3];
    drain_queue_depth = driven_status[8:4];
    ctx_status = driven_ctx_status;
    window_done = driven_done;
    window_data = driven_window_data;

    prev_reset = core_reset;
    prev_ack = core_ack;
    prev_rdata = core_rdata;
    prev_window_req = window_req;
    prev_request = u_file.request;
    prev_window_row = window_row;
    prev_window_element = window_element;
  end

  // cfg side checks, at the falling edge of cfg_clk
  logic        cfg_started;
  logic        prev_cfg_reset;
  logic        prev_reg_ack;
  logic        prev_bridge_req;
  logic [44:0] prev_fields;
  logic [31:0] prev_reg_rdata;

  initial begin
    cfg_started = 1'b0;
    prev_cfg_reset = 1'b1;
    prev_reg_ack = 1'b0;
    prev_bridge_req = 1'b0;
    prev_fields = '0;
    prev_reg_rdata = '0;
  end

  // sampled just after the rising edge, so host changes at the falling edge never race
  always @(posedge cfg_clk) begin : cfg_checks
    #1;
    if (!cfg_started) begin
      cfg_started = cfg_reset === 1'b1;
    end else begin
      if (prev_cfg_reset) begin
        if (reg_ack !== 1'b0) fail("reg_ack during cfg reset");
        if (bridge_req !== 1'b0) fail("bridge_req during cfg reset");
      end
      if (prev_reg_ack && reg_ack) fail("reg_ack longer than one cycle");
      if (prev_bridge_req && bridge_req && {bridge_we, bridge_addr, bridge_wdata} !== prev_fields) begin
        fail("bridge fields changed while bridge_req was high");
      end
      if (bridge_req && !prev_bridge_req) begin
        if (!host_active) fail("bridge_req rose without a host request");
        if ({bridge_we, bridge_addr, bridge_wdata} !== {host_we, host_addr, host_wdata}) fail("bridge fields differ from the host request");
      end
      if (reg_ack) begin
        if (!host_active) fail("reg_ack without a host request");
        if (perform_tag != host_tag) fail($sformatf("reg_ack for access %0d, last performed %0d", host_tag, perform_tag));
        if (reg_rdata !== perform_data) fail($sformatf("reg_rdata %h, performed %h", reg_rdata, perform_data));
      end else if (reg_rdata !== prev_reg_rdata) begin
        fail("reg_rdata changed without reg_ack");
      end
    end
    prev_cfg_reset = cfg_reset;
    prev_reg_ack = reg_ack;
    prev_bridge_req = bridge_req;
    prev_fields = {bridge_we, bridge_addr, bridge_wdata};
    prev_reg_rdata = reg_rdata;
  end

  // host
  int access_timeout;

  task automatic start_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_tag = host_tag + 1;
    host_active = 1'b1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  // waits at falling edges of cfg_clk; returns 0 when aborted by a cfg reset
  task automatic wait_ack(input logic keep, output logic [31:0] data, output logic done);
    int cycles;
    done = 1'b0;
    cycles = 0;
    while (!done) begin
      @(negedge cfg_clk);
      cycles++;
      if (reg_ack) begin
        done = 1'b1;
        data = reg_rdata;
        host_active = 1'b0;
        if (!keep) reg_req = 1'b0;
      end else if (cfg_reset) begin
        reg_req = 1'b0;
        host_active = 1'b0;
        data = 'x;
        return;
      end else if (cycles > access_timeout) begin
        fail($sformatf("no reg_ack for access %0d at %h", host_tag, host_addr));
        reg_req = 1'b0;
        host_active = 1'b0;
        data = 'x;
        return;
      end
    end
  endtask

  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] data);
    logic done;
    @(negedge cfg_clk);
    start_access(we, addr, wdata);
    wait_ack(1'b0, data, done);
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, addr, '0, data);
    if (data !== expected) fail($sformatf("read %h returned %h, expected %h", addr, data, expected));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    access(1'b1, addr, wdata, data);
  endtask

  task automatic wait_core_idle();
    while (core_reset || sweep_left > 0) @(negedge cfg_clk);
    repeat (2) @(negedge cfg_clk);
  endtask

  // phase of a transfer when a reset is first seen, for coverage
  function automatic int core_phase_now();
    if (u_file.decode_active || u_file.perform_active) return 1;
    if (u_file.window_pending) return 2;
    if (core_ack && bridge_req) return 3;
    if (core_ack) return 4;
    if (bridge_req) return 0;
    if (u_bridge.acknowledge) return 5;
    return 6;
  endfunction

  function automatic int cfg_phase_now();
    if (reg_ack) return 3;
    if (bridge_req && u_file.window_pending) return 1;
    if (bridge_req) return 0;
    if (u_bridge.acknowledge || core_ack) return 2;
    return 4;
  endfunction

  logic core_reset_seen;
  logic cfg_reset_seen;

  initial begin
    core_reset_seen = 1'b0;
    cfg_reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_reset && !u_file.request && (u_file.decode_active || u_file.perform_active)) cover_register_cancel++;
    if (core_reset && !core_reset_seen) cover_core_phase[core_phase_now()]++;
    core_reset_seen <= core_reset;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset && !cfg_reset_seen) cover_cfg_phase[cfg_phase_now()]++;
    cfg_reset_seen <= cfg_reset;
  end

  // watchdog for a stimulus loop that never ends
  initial begin
    #1000000000;
    fail("watchdog: the bench did not finish in 1 ms");
    $display("FAIL phase %0d seed %0d: %0d errors", core_phase, seed, errors);
    $finish;
  end

  // stimulus
  logic [31:0] data;
  logic done;
  logic [11:0] address;
  int step;

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = seed * 32'h9E37_79B9 + 1;
    core_rng = seed * 32'h85EB_CA6B + 7;
    access_timeout = 400;
    host_tag = 0;
    host_active = 1'b0;
    perform_tag = -1;
    perform_data = '0;
    perform_count = 0;
    event_rate = 0;
    status_rate = 64;
    window_hold = 1'b0;
    window_stale = 1'b0;
    scan_en = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    cover_read = 0;
    cover_write = 0;
    cover_window = 0;
    cover_collision = 0;
    cover_cancel = 0;
    cover_stale = 0;
    cover_window_in_sweep = 0;
    cover_cancel_acked = 0;
    cover_done_on_cancel = 0;
    cover_window_in_cfg_reset = 0;
    cover_register_cancel = 0;
    for (int i = 0; i < 7; i++) cover_core_phase[i] = 0;
    for (int i = 0; i < 5; i++) cover_cfg_phase[i] = 0;

    // power-up reset
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    if (core_ack !== 1'b0 || window_req !== 1'b0 || bridge_req !== 1'b0 || reg_ack !== 1'b0 || ^ctx_target === 1'bx) begin
      fail("control output unknown or high after reset");
    end

    // fixed and read-only registers
    read_check(12'h000, ID_VALUE);
    read_check(12'h003, ID_VALUE);
    read_check(12'h008, 32'(LANES));
    for (int i = 0; i < 8; i++) begin
      access(1'b0, 12'h004, '0, data);
    end
    for (int c = 0; c < 16; c++) begin
      access(1'b0, 12'(12'h140 + 4 * c), '0, data);
      access(1'b0, 12'(12'h100 + 4 * c), '0, data);
    end
    read_check(12'h00C, '0);
    read_check(12'h024, '0);
    read_check(12'h034, '0);
    read_check(12'h0FC, '0);
    read_check(12'h180, '0);
    read_check(12'h7FC, '0);
    $display("phase %0d: fixed registers done at %0t", core_phase, $time);

    // writes: targets, page, ignored writes
    for (int c = 0; c < 16; c++) begin
      write(12'(12'h100 + 4 * c), rnd());
    end
    for (int c = 0; c < 16; c++) begin
      access(1'b0, 12'(12'h100 + 4 * c), '0, data);
    end
    write(12'h030, 32'hFFFF_FFFF);
    read_check(12'h030, 32'd3);
    write(12'h032, 32'h0000_0001);
    read_check(12'h030, 32'd1);
    write(12'h000, rnd());
    write(12'h004, rnd());
    write(12'h008, rnd());
    write(12'h00C, rnd());
    write(12'h144, rnd());
    write(12'h180, rnd());
    write(12'h804, rnd());
    write(12'hFFC, rnd());
    read_check(12'h000, ID_VALUE);
    read_check(12'h008, 32'(LANES));
    for (int c = 0; c < 16; c++) begin
      access(1'b0, 12'(12'h100 + 4 * c), '0, data);
    end

    // counters with events, including writes in the cycle of an event
    event_rate = 160;
    for (int n = 0; n < 60; n++) begin
      address = 12'(12'h010 + 4 * (rnd() % 5));
      if (rnd() % 2 == 0) write(address, rnd());
      else access(1'b0, address, '0, data);
    end
    event_rate = 0;
    repeat (4) @(negedge cfg_clk);
    for (int i = 0; i < 5; i++) begin
      access(1'b0, 12'(12'h010 + 4 * i), '0, data);
      if (data !== shadow_counter[i]) fail("counter read differs while idle");
    end
    $display("phase %0d: counters done at %0t", core_phase, $time);

    // back-to-back accesses with reg_req held high
    event_rate = 40;
    @(negedge cfg_clk);
    start_access(1'b0, 12'h000, '0);
    for (int n = 0; n < 80; n++) begin
      wait_ack(1'b1, data, done);
      step = rnd() % 6;
      case (step)
        0: start_access(1'b1, 12'(12'h100 + 4 * (rnd() % 16)), rnd());
        1: start_access(1'b1, 12'(12'h010 + 4 * (rnd() % 5)), rnd());
        2: start_access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0);
        3: start_access(1'b1, 12'h030, rnd());
        default: start_access(1'b0, 12'(4 * (rnd() % 96)), '0);
      endcase
    end
    wait_ack(1'b0, data, done);
    event_rate = 0;
    $display("phase %0d: back-to-back done at %0t", core_phase, $time);

    // window reads on every page
    for (int page = 0; page < 4; page++) begin
      write(12'h030, page);
      for (int n = 0; n < 8; n++) begin
        access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0, data);
        if (data[31:30] !== 2'(page)) fail("window data from the wrong page");
      end
    end

    // window read that waits, then completes
    window_hold = 1'b1;
    fork
      access(1'b0, 12'h9A4, '0, data);
      begin
        #300000;
        if (!window_req) fail("window read not waiting");
        window_hold = 1'b0;
      end
    join
    $display("phase %0d: windows done at %0t", core_phase, $time);

    // window read cancelled by a cfg reset, with the completion at several times around it
    for (int n = 0; n < 28; n++) begin
      window_hold = 1'b1;
      window_stale = 1'(n % 2);
      @(negedge cfg_clk);
      start_access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0);
      fork
        wait_ack(1'b0, data, done);
        begin
          while (!window_req) @(negedge core_clk);
          #(1000 * (n % 4));
          fork
            begin
              cfg_rst_n = 1'b0;
              #20000;
              cfg_rst_n = 1'b1;
            end
            begin
              #(2000 * (n % 7));
              window_hold = 1'b0;
            end
          join
        end
      join
      if (done) cover_cancel_acked++;
      while (!cfg_rst_n || cfg_reset) @(negedge cfg_clk);
      window_stale = 1'b0;
      if (n % 3 == 0) read_check(12'h000, ID_VALUE);
      else if (n % 3 == 1) access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0, data);
      else access(1'b0, 12'(12'h140 + 4 * (rnd() % 16)), '0, data);
    end
    $display("phase %0d: window cancel done at %0t", core_phase, $time);

    // core reset of 40 ns at every phase of a transfer
    for (int n = 0; n < 330; n++) begin
      write(12'h114, 32'h5A);
      write(12'h030, 32'd2);
      event_rate = 30;
      @(negedge cfg_clk);
      step = n % 3;
      if (step == 0) start_access(1'b0, 12'h114, '0);
      else if (step == 1) start_access(1'b1, 12'h118, 32'h77);
      else start_access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0);
      fork
        wait_ack(1'b0, data, done);
        begin
          #(370 * (n / 3) + 100);
          core_rst_n = 1'b0;
          #40000;
          core_rst_n = 1'b1;
        end
      join
      if (!done) fail("access lost across a core reset");
      if (step == 0 && data !== 32'h5A && data !== 32'h0) fail($sformatf("CTX_TARGET[5] read %h across a core reset", data));
      event_rate = 0;
      wait_core_idle();
    end
    $display("phase %0d: core reset sweep done at %0t", core_phase, $time);

    // cfg reset of 20 ns at every phase of a transfer
    for (int n = 0; n < 330; n++) begin
      write(12'h030, 32'd1);
      @(negedge cfg_clk);
      step = n % 3;
      if (step == 0) start_access(1'b0, 12'h000, '0);
      else if (step == 1) start_access(1'b1, 12'h11C, 32'h33);
      else start_access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0);
      fork
        wait_ack(1'b0, data, done);
        begin
          #(370 * (n / 3) + 100);
          cfg_rst_n = 1'b0;
          #20000;
          cfg_rst_n = 1'b1;
        end
      join
      while (!cfg_rst_n || cfg_reset) @(negedge cfg_clk);
      read_check(12'h008, 32'(LANES));
      access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0, data);
    end
    $display("phase %0d: cfg reset sweep done at %0t", core_phase, $time);

    // window read during the sweep after a core reset
    core_rst_n = 1'b0;
    #40000;
    core_rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    access(1'b0, 12'h8C8, '0, data);

    // both resets together
    for (int n = 0; n < 12; n++) begin
      @(negedge cfg_clk);
      start_access(1'b0, 12'(12'h800 + 4 * (rnd() % 512)), '0);
      fork
        wait_ack(1'b0, data, done);
        begin
          #(1700 * n + 100);
          core_rst_n = 1'b0;
          cfg_rst_n = 1'b0;
          #20000;
          cfg_rst_n = 1'b1;
          #20000;
          core_rst_n = 1'b1;
        end
      join
      while (!cfg_rst_n || cfg_reset) @(negedge cfg_clk);
      read_check(12'h000, ID_VALUE);
      wait_core_idle();
    end

    repeat (20) @(negedge cfg_clk);
    $display("coverage: reads %0d writes %0d windows %0d write/event collisions %0d cancels %0d stale completions %0d windows during sweep %0d",
             cover_read, cover_write, cover_window, cover_collision, cover_cancel, cover_stale, cover_window_in_sweep);
    $display("core reset seen in phase: request %0d, access %0d, window %0d, ack+req %0d, ack %0d, ack falling %0d, idle %0d",
             cover_core_phase[0], cover_core_phase[1], cover_core_phase[2], cover_core_phase[3], cover_core_phase[4],
             cover_core_phase[5], cover_core_phase[6]);
    $display("cfg reset seen in phase: request %0d, window pending %0d, ack falling %0d, reg_ack %0d, idle %0d",
             cover_cfg_phase[0], cover_cfg_phase[1], cover_cfg_phase[2], cover_cfg_phase[3], cover_cfg_phase[4]);
    $display("window completions on the cancel edge %0d, window performs during a cfg reset %0d, register accesses cancelled %0d",
             cover_done_on_cancel, cover_window_in_cfg_reset, cover_register_cancel);
    $display("accesses %0d performs %0d, cancel-test reads completed before the reset %0d", host_tag, perform_count, cover_cancel_acked);
    if (errors == 0) $display("PASS phase %0d seed %0d cfg period %0d LANES %0d", core_phase, seed, 2 * cfg_half, LANES);
    else $display("FAIL phase %0d seed %0d cfg period %0d LANES %0d: %0d errors", core_phase, seed, 2 * cfg_half, LANES, errors);
    $finish;
  end

endmodule
