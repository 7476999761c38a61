// Self-checking top-level testbench of inr_slice, replaying the case files of tests/cases
module tb_inr_slice;

  // case file records, see tests/cases/gen_cases.py
  localparam int STIM_DEPTH = 32768;
  localparam int TX_DEPTH = 16384;
  localparam int IMAGE_DEPTH = 256 * 4;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_RX = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_CFG_RESET = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_MODE = 8'h08;
  localparam logic [7:0] OP_BUFFER = 8'h09;
  localparam logic [7:0] OP_MARK = 8'h0A;
  localparam logic [7:0] OP_DRAIN_BOUND = 8'h0B;
  localparam logic [7:0] OP_QUIET = 8'h0C;
  localparam logic [7:0] OP_REG_CUT = 8'h0D;
  localparam logic [7:0] OP_TX_SEGMENT = 8'h0E;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WIN_PAGE = 12'h030;
  localparam logic [11:0] ADDR_WINDOW = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h494E5201;

  // Reset timing seen from the pins. A reset takes hold at the third or fourth clock edge after its pin
  // falls, so output flops show it when sampled at the fifth edge. rx_tready rises 128 to 140 cycles after
  // core_rst_n rises.
  localparam int RESET_ACTS_EDGE = 5;
  localparam int SWEEP_CYCLES = 128;
  localparam int SWEEP_LAST = 140;
  localparam int REG_ACK_CYCLES = 16;
  localparam real CORE_RESET_MIN_NS = 40.0;
  localparam real CFG_RESET_MIN_NS = 20.0;
  localparam real CFG_PERIOD_NS = 5.0;

  // stall limits
  localparam int RX_STALL_LIMIT = 20000;
  localparam int SYNC_LIMIT = 40000;
  localparam int REG_ACCESS_LIMIT = 400;
  localparam real WATCHDOG_NS = 2000000.0;

  // ports
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [127:0] rx_tdata = '0;
  logic [15:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_crc_err = 1'b0;
  logic         tx_tvalid;
  logic         tx_tready = 1'b0;
  logic [127:0] tx_tdata;
  logic         tx_tlast;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  inr_slice dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tlast   (rx_tlast),
    .rx_crc_err (rx_crc_err),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tx_tready),
    .tx_tdata   (tx_tdata),
    .tx_tlast   (tx_tlast),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  logic trace = 1'b0;
  longint core_cycle = 0;
  real core_period_ns = 1.176;

  logic [255:0] stim [STIM_DEPTH];
  logic [131:0] tx_expect [TX_DEPTH];
  logic [255:0] buffer_image [IMAGE_DEPTH];

  int errors = 0;
  logic rx_junk = 1'b1;

  // Outputs mean nothing before the first reset takes hold, since gate-level runs start from random states.
  logic core_started = 1'b0;
  logic cfg_started = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // a hang ends the run at once
  function automatic void fail_stop(input string message);
    fail(message);
    $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.176;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // cfg_clk runs off a phase that is no multiple of core_clk
  initial begin
    #1.337;
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Reset monitors and port checks

  int core_low_edges = 0;
  int core_high_edges = 1000000;
  int cfg_low_edges = 0;
  int cfg_high_edges = 1000000;
  int core_low_cfg_edges = 0;
  int core_high_cfg_edges = 1000000;
  logic core_in_reset;
  logic core_in_sweep;
  logic cfg_in_reset;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    core_in_reset = !core_rst_n && core_low_edges >= RESET_ACTS_EDGE;
    if (core_in_reset)
      core_started = 1'b1;
    core_in_sweep = core_rst_n && core_high_edges <= SWEEP_CYCLES;

    if ((core_in_reset || core_in_sweep) && rx_tready === 1'b1)
      fail($sformatf("rx_tready high during core reset or the sweep (%0d edges after release)", core_high_edges));
    if (trace && !core_rst_n)
      $display("trace %0d core reset edge %0d: rx_tready %0d tx_tvalid %0d tx_tlast %0d tx_tready %0d", core_cycle,
               core_low_edges, rx_tready, tx_tvalid, tx_tlast, tx_tready);
    if (core_in_reset && (tx_tvalid === 1'b1 || tx_tlast === 1'b1))
      fail($sformatf("tx_tvalid %0d or tx_tlast %0d high during core reset", tx_tvalid, tx_tlast));
    if (core_rst_n && core_high_edges == SWEEP_LAST + 1 && rx_tready !== 1'b1)
      fail($sformatf("rx_tready still low %0d cycles after core_rst_n rose", SWEEP_LAST));
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000)
        cfg_high_edges++;
    end
    if (!core_rst_n) begin
      core_low_cfg_edges++;
      core_high_cfg_edges = 0;
    end else begin
      core_low_cfg_edges = 0;
      if (core_high_cfg_edges < 1000000)
        core_high_cfg_edges++;
    end
    cfg_in_reset = (!cfg_rst_n && cfg_low_edges >= RESET_ACTS_EDGE) || (cfg_rst_n && cfg_high_edges <= 3);
    if (!cfg_rst_n && cfg_low_edges >= RESET_ACTS_EDGE)
      cfg_started = 1'b1;

    if (cfg_in_reset && reg_ack === 1'b1)
      fail("reg_ack during cfg reset");
    // An access completed just before a core reset may still be acknowledged while its acknowledge crosses
    // back. Later in the reset nothing can be performed, so nothing can be acknowledged.
    if (!core_rst_n && core_low_cfg_edges >= 6 && reg_ack === 1'b1)
      fail("reg_ack late in a core reset, for an access that was not performed");
  end

  // ---------------------------------------------------------------------------------------------
  // Receive driver

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         crc_err;
    logic         mark;
    logic [15:0]  gap;
  } rx_beat_t;

  rx_beat_t rx_queue[$];
  rx_beat_t rx_next;
  logic rx_loaded = 1'b0;
  logic rx_offered = 1'b0;
  logic rx_mark_offered = 1'b0;
  int rx_gap_left = 0;
  int rx_stall = 0;
  int rx_stall_limit = RX_STALL_LIMIT;
  logic rx_flush = 1'b0;

  // timing modes
  int rx_gap_mode = 0;
  int rx_gap_percent = 0;
  int tx_ready_mode = 0;
  int tx_ready_percent = 100;

  // counts and timestamps of accepted beats
  longint rx_accepted = 0;
  logic rx_in_packet = 1'b0;
  logic rate_armed = 1'b0;
  longint rate_beats = 0;
  realtime rate_first = 0.0;
  realtime rate_last = 0.0;
  realtime mark_time = 0.0;
  logic mark_seen = 1'b0;

  function automatic int rx_extra_gap();
    if (rx_gap_mode == 1)
      return 1;
    if (rx_gap_mode == 2 && random_below(100) < rx_gap_percent)
      return 1 + random_below(4);
    return 0;
  endfunction

  always @(posedge core_clk) begin
    // handshake at this edge
    core_cycle++;
    if (trace && rx_offered && !rx_junk && rx_tready !== 1'b1)
      $display("trace %0d rx held %032h last %0d", core_cycle, rx_tdata, rx_tlast);
    if (rx_offered && !rx_junk && rx_tvalid && rx_tready === 1'b1) begin
      if (trace)
        $display("trace %0d rx accept %032h keep %04h last %0d crc %0d", core_cycle, rx_tdata, rx_tkeep, rx_tlast,
                 rx_crc_err);
      rx_offered = 1'b0;
      rx_stall = 0;
      rx_accepted++;
      rx_in_packet = !rx_tlast;
      if (rx_mark_offered) begin
        mark_time = $realtime;
        mark_seen = 1'b1;
      end
      if (rate_armed) begin
        if (rate_beats == 0)
          rate_first = $realtime;
        rate_last = $realtime;
        rate_beats++;
      end
    end

    if (rx_flush) begin
      rx_in_packet = 1'b0;
      rx_queue.delete();
      rx_loaded = 1'b0;
      rx_offered = 1'b0;
      rx_gap_left = 0;
      rx_stall = 0;
      rx_flush = 1'b0;
    end

    if (rx_junk) begin
      // Junk is offered during a core reset, and none of it may be accepted.
      rx_tvalid <= 1'b1;
      rx_tdata <= {$urandom, $urandom, $urandom, $urandom};
      rx_tkeep <= 16'hFFFF;
      rx_tlast <= 1'b0;
      rx_crc_err <= 1'b0;
    end else begin
      if (!rx_offered && !rx_loaded && rx_queue.size() > 0) begin
        rx_next = rx_queue.pop_front();
        rx_loaded = 1'b1;
        rx_gap_left = int'(rx_next.gap) + rx_extra_gap();
      end
      if (rx_loaded && !rx_offered) begin
        if (rx_gap_left == 0) begin
          rx_loaded = 1'b0;
          rx_offered = 1'b1;
          rx_mark_offered = rx_next.mark;
          rx_tdata <= rx_next.data;
          rx_tkeep <= rx_next.keep;
          rx_tlast <= rx_next.last;
          rx_crc_err <= rx_next.crc_err;
        end else begin
          rx_gap_left--;
        end
      end
      rx_tvalid <= rx_offered;
      if (rx_offered) begin
        rx_stall++;
        if (rx_stall == rx_stall_limit)
          fail_stop($sformatf("receive beat %0d not accepted for %0d cycles", rx_accepted, rx_stall_limit));
      end
    end
  end

  function automatic logic rx_busy();
    return rx_queue.size() > 0 || rx_loaded || rx_offered;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Transmit monitor

  int tx_pointer = 0;
  int tx_limit = 0;
  int tx_received = 0;
  logic tx_stalled = 1'b0;
  logic [128:0] tx_stalled_beat = '0;
  int drain_bound_index = -1;
  int drain_bound_cycles = 0;
  int drain_header_index = -1;
  int drain_header_cycles = 0;
  realtime drain_header_time = 0.0;
  logic drain_header_seen = 1'b0;

  always @(posedge core_clk) begin
    // a stalled beat holds until taken, unless a core reset abandons it
    if (tx_stalled && core_rst_n && core_low_edges == 0 && core_high_edges > 0) begin
      if (tx_tvalid !== 1'b1 || {tx_tlast, tx_tdata} !== tx_stalled_beat)
        fail("tx beat changed or withdrawn before tx_tready");
    end
    tx_stalled = 1'b0;

    if (core_started && tx_tvalid === 1'b1 && tx_pointer == drain_header_index && !drain_header_seen) begin
      int cycles;
      drain_header_seen = 1'b1;
      drain_header_time = $realtime;
      cycles = int'(($realtime - mark_time) / core_period_ns);
      $display("drain header presented %0d cycles after the completing beat, bound %0d", cycles,
               drain_header_cycles);
      if (!mark_seen || cycles > drain_header_cycles)
        fail($sformatf("drain header came %0d cycles after the completing beat", cycles));
    end

    if (core_started && tx_tvalid === 1'b1 && tx_tready) begin
      if (trace)
        $display("trace %0d tx %0d %032h last %0d", core_cycle, tx_pointer, tx_tdata, tx_tlast);
      tx_received++;
      if (tx_pointer >= tx_limit) begin
        fail($sformatf("unexpected tx beat %0d: last %0d data %032h", tx_pointer, tx_tlast, tx_tdata));
      end else begin
        if ({tx_tlast, tx_tdata} !== tx_expect[tx_pointer][128:0])
          fail($sformatf("tx beat %0d: got last %0d data %032h, expected last %0d data %032h",
                         tx_pointer, tx_tlast, tx_tdata, tx_expect[tx_pointer][128], tx_expect[tx_pointer][127:0]));
        if (tx_pointer == drain_bound_index) begin
          if (!drain_header_seen) begin
            fail("drain bound: the drain's header was not seen");
          end else begin
            int cycles;
            cycles = int'(($realtime - drain_header_time) / core_period_ns);
            $display("drain took %0d cycles from its header to tx_tlast, bound %0d", cycles, drain_bound_cycles);
            if (cycles > drain_bound_cycles)
              fail($sformatf("drain took %0d cycles, over the bound of %0d", cycles, drain_bound_cycles));
          end
          drain_bound_index = -1;
        end
      end
      tx_pointer++;
    end else if (core_started && tx_tvalid === 1'b1 && core_rst_n) begin
      tx_stalled = 1'b1;
      tx_stalled_beat = {tx_tlast, tx_tdata};
    end

    if (!core_started)
      tx_tready <= 1'b0;
    else if (tx_ready_mode == 0)
      tx_tready <= 1'b1;
    else
      tx_tready <= random_below(100) < tx_ready_percent;
  end

  // ---------------------------------------------------------------------------------------------
  // Register host on cfg_clk

  typedef struct packed {
    logic         write;
    logic [11:0]  addr;
    logic [31:0]  wdata;
    logic         check;
    logic [31:0]  expect_data;
    logic [31:0]  mask;
    logic         alternative;
    logic [31:0]  alternative_data;
  } reg_op_t;

  reg_op_t reg_queue[$];
  logic [32:0] reg_results[$];
  reg_op_t reg_current;
  logic reg_active = 1'b0;
  int reg_started = 0;
  int reg_completed = 0;
  int reg_cut = 0;
  int reg_wait = 0;
  logic reg_bounded = 1'b0;
  logic [31:0] reg_last_data = '0;
  logic reg_ack_previous = 1'b0;
  logic reg_gap = 1'b0;

  always @(posedge cfg_clk) begin
    if (trace && (reg_req || reg_ack === 1'b1 || !cfg_rst_n || !core_rst_n))
      $display("trace cfg %0.3f req %0d we %0d addr %03h ack %0d rdata %08h cfg_rst_n %0d core_rst_n %0d", $realtime,
               reg_req, reg_we, reg_addr, reg_ack, reg_rdata, cfg_rst_n, core_rst_n);
    if (cfg_started && reg_ack === 1'b1 && reg_ack_previous)
      fail("reg_ack high for more than one cfg_clk cycle");
    reg_ack_previous = cfg_started && reg_ack === 1'b1;

    if (!cfg_rst_n) begin
      // the host is reset with the bridge and abandons its access
      if (reg_active) begin
        reg_cut++;
        reg_results.push_back({1'b0, 32'h0});
        reg_active = 1'b0;
      end
      reg_req <= 1'b0;
    end else begin
      if (reg_ack === 1'b1 && !reg_active)
        fail("reg_ack without a request");
      if (reg_active && reg_ack === 1'b1) begin
        reg_last_data = reg_rdata;
        if (reg_current.check) begin
          if ((reg_rdata & reg_current.mask) !== (reg_current.expect_data & reg_current.mask)
              && !(reg_current.alternative
                   && (reg_rdata & reg_current.mask) === (reg_current.alternative_data & reg_current.mask)))
            fail($sformatf("register read 0x%03h: got %08h, expected %08h%s (mask %08h)", reg_current.addr,
                           reg_rdata, reg_current.expect_data,
                           reg_current.alternative ? $sformatf(" or %08h", reg_current.alternative_data) : "",
                           reg_current.mask));
        end
        reg_completed++;
        reg_results.push_back({1'b1, reg_rdata});
        reg_active = 1'b0;
      end else if (reg_active) begin
        reg_wait++;
        if (!core_rst_n)
          reg_bounded = 1'b0;
        if (reg_bounded && reg_wait == REG_ACK_CYCLES)
          fail($sformatf("register access 0x%03h not acknowledged within %0d cfg_clk cycles", reg_current.addr,
                         REG_ACK_CYCLES));
        if (reg_wait == REG_ACCESS_LIMIT)
          fail_stop($sformatf("register access 0x%03h not acknowledged in %0d cfg_clk cycles", reg_current.addr,
                         REG_ACCESS_LIMIT));
      end

      // The next access either keeps reg_req high after reg_ack or starts after a gap cycle.
      if (!reg_active && reg_queue.size() > 0 && !(reg_gap && reg_req)) begin
        reg_current = reg_queue.pop_front();
        reg_active = 1'b1;
        reg_wait = 0;
        reg_started++;
        // The bound holds away from resets. Window reads wait for the sweep and for a free read port.
        reg_bounded = reg_current.addr < ADDR_WINDOW && core_rst_n && core_high_cfg_edges > 2 && cfg_high_edges > 8;
        reg_req <= 1'b1;
        reg_we <= reg_current.write;
        reg_addr <= reg_current.addr;
        reg_wdata <= reg_current.write ? reg_current.wdata : $urandom;
        reg_gap = random_below(2) == 1;
      end else if (!reg_active) begin
        reg_req <= 1'b0;
      end
    end
  end

  function automatic logic reg_busy();
    return reg_queue.size() > 0 || reg_active;
  endfunction

  function automatic reg_op_t reg_read_op(input logic [11:0] addr, input logic [31:0] expect_data,
                                          input logic [31:0] mask);
    reg_op_t op;
    op = '0;
    op.addr = addr;
    op.check = 1'b1;
    op.expect_data = expect_data;
    op.mask = mask;
    return op;
  endfunction

  function automatic reg_op_t reg_write_op(input logic [11:0] addr, input logic [31:0] wdata);
    reg_op_t op;
    op = '0;
    op.write = 1'b1;
    op.addr = addr;
    op.wdata = wdata;
    return op;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Interpreter tasks

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // resets land at a random point of a cycle, away from the clock edges
  task automatic core_phase();
    @(posedge core_clk);
    #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * core_period_ns);
  endtask

  task automatic cfg_phase();
    @(posedge cfg_clk);
    #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * CFG_PERIOD_NS);
  endtask

  task automatic wait_rx_idle();
    int count;
    count = 0;
    while (rx_busy()) begin
      @(posedge core_clk);
      count++;
      if (count == SYNC_LIMIT) begin
        fail_stop("receive queue did not empty");
        return;
      end
    end
  endtask

  task automatic wait_reg_idle();
    int count;
    count = 0;
    while (reg_busy()) begin
      @(posedge cfg_clk);
      count++;
      if (count == SYNC_LIMIT) begin
        fail_stop("register queue did not empty");
        return;
      end
    end
  endtask

  task automatic reg_run(input reg_op_t op);
    reg_queue.push_back(op);
    wait_reg_idle();
  endtask

  // STATUS reads 0 once the sweep, restores, drains and waits are over
  task automatic wait_status_idle();
    int tries;
    tries = 0;
    forever begin
      reg_op_t op;
      op = reg_read_op(ADDR_STATUS, 32'h0, 32'h0);
      op.check = 1'b0;
      reg_run(op);
      if ((reg_last_data & 32'h1FF) == 0)
        return;
      tries++;
      if (tries == 200) begin
        fail_stop($sformatf("STATUS did not return to idle, last %08h", reg_last_data));
        return;
      end
      core_cycles(32);
    end
  endtask

  task automatic op_sync(input logic [255:0] record);
    int count;
    wait_rx_idle();
    wait_reg_idle();
    // the verdict, restore and drain start within a few cycles of the last beat
    core_cycles(16);
    count = 0;
    while (tx_pointer < int'(record[223:192])) begin
      @(posedge core_clk);
      count++;
      if (count == SYNC_LIMIT) begin
        fail_stop($sformatf("tx stream stopped at beat %0d, %0d expected", tx_pointer, record[223:192]));
        break;
      end
    end
    if (record[240])
      wait_status_idle();
  endtask

  task automatic core_reset_pulse(input real low_ns);
    core_rst_n = 1'b0;
    rx_junk = 1'b1;
    rx_flush = 1'b1;
    #(low_ns);
    core_rst_n = 1'b1;
    rx_junk = 1'b0;
  endtask

  // waits for a number of accepted beats, then a random number of cycles
  task automatic wait_traffic(input int beats, input int cycles);
    longint target;
    int count;
    target = rx_accepted + longint'(beats);
    count = 0;
    while (rx_accepted < target && rx_busy() && count < SYNC_LIMIT) begin
      @(posedge core_clk);
      count++;
    end
    core_cycles(random_below(cycles + 1));
  endtask

  task automatic op_core_reset(input logic [255:0] record);
    real low_ns;
    real cfg_low_ns;
    low_ns = real'(record[223:192]) / 1000.0;
    wait_traffic(int'(record[191:176]), int'(record[175:160]));
    if (record[242]) begin
      // then until the transmit stream reaches a given beat
      int count;
      count = 0;
      while (tx_pointer < int'(record[159:128]) && count < SYNC_LIMIT) begin
        @(posedge core_clk);
        count++;
      end
    end
    if (record[241]) begin
      // then until a drain has sent part of its beats
      int count;
      count = 0;
      while (!(tx_pointer > 0 && tx_pointer < tx_limit && !tx_expect[tx_pointer - 1][128]) && count < SYNC_LIMIT) begin
        @(posedge core_clk);
        count++;
      end
    end
    core_phase();
    $display("core reset at %0.3f ns for %0.3f ns, after %0d beats and %0d tx beats; cut a packet: %0d, a drain: %0d",
             $realtime, low_ns, rx_accepted, tx_pointer, rx_in_packet || rx_busy(),
             tx_pointer > 0 && tx_pointer < tx_limit && !tx_expect[tx_pointer - 1][128]);
    if (record[240]) begin
      cfg_low_ns = real'(record[95:64]) / 1000.0;
      fork
        core_reset_pulse(low_ns);
        begin
          #(real'(random_below(int'(low_ns * 1000.0))) / 1000.0);
          cfg_reset_pulse(cfg_low_ns);
        end
      join
    end else begin
      core_reset_pulse(low_ns);
    end
    tx_pointer = int'(record[31:0]);
    tx_limit = int'(record[63:32]);
    tx_stalled = 1'b0;
  endtask

  // the host is reset with the bridge: its queued accesses are dropped too
  task automatic cfg_reset_pulse(input real low_ns);
    cfg_rst_n = 1'b0;
    reg_cut += reg_queue.size();
    reg_queue.delete();
    #(low_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic op_cfg_reset(input logic [255:0] record);
    real low_ns;
    low_ns = real'(record[223:192]) / 1000.0;
    wait_traffic(int'(record[191:176]), int'(record[175:160]));
    cfg_phase();
    $display("cfg reset at %0.3f ns for %0.3f ns, after %0d beats; cuts a register access: %0d", $realtime, low_ns,
             rx_accepted, reg_active);
    cfg_reset_pulse(low_ns);
  endtask

  // A register access cut by a reset at a given cycle of its transfer, then an access in the first
  // cycle after the reset. Kinds: 1 cfg reset, 2 core reset, 3 both, 4 a core reset followed by a window
  // read that waits for the sweep and is cut by a cfg reset, 5 an access raised during a core reset that lasts
  // offset/4 ns longer than given and cut by a cfg reset whose pin falls a given time after the core reset's.
  task automatic op_reg_cut(input logic [255:0] record);
    int kind;
    int offset;
    reg_op_t first;
    reg_op_t second;
    real core_ns;
    real cfg_ns;
    int started;
    int completed;
    int cut;
    realtime core_fall;
    real cfg_delay_ns;

    kind = int'(record[223:216]);
    offset = int'(record[215:208]);
    core_ns = real'(record[111:96]);
    cfg_ns = real'(record[127:112]);
    cfg_delay_ns = real'(record[207:192]);
    wait_reg_idle();

    if (kind == 4) begin
      core_phase();
      core_reset_pulse(core_ns);
    end
    if (kind == 5) begin
      core_phase();
      core_fall = $realtime;
      fork
        core_reset_pulse(core_ns + real'(offset) / 4.0);
      join_none
    end

    first = '0;
    first.write = record[240];
    first.addr = record[171:160];
    first.wdata = record[159:128];
    first.check = !record[240];
    first.expect_data = record[31:0];
    first.mask = 32'hFFFFFFFF;
    first.alternative = 1'b1;
    first.alternative_data = record[63:32];
    second = reg_read_op(record[187:176], record[95:64], 32'hFFFFFFFF);

    started = reg_started;
    completed = reg_completed;
    cut = reg_cut;
    reg_results.delete();
    reg_queue.push_back(first);
    // step just past the edge that raises reg_req, so that offset 0 is the request's first cycle
    while (reg_started == started) begin
      @(posedge cfg_clk);
      #0.001;
    end

    if (kind == 5) begin
      if (core_fall + cfg_delay_ns > $realtime)
        #(core_fall + cfg_delay_ns - $realtime);
      cfg_reset_pulse(cfg_ns);
      while (!core_rst_n)
        #1;
    end else if (kind == 2) begin
      core_cycles(offset);
      #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * core_period_ns);
      core_reset_pulse(core_ns);
    end else begin
      cfg_cycles(offset);
      #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * CFG_PERIOD_NS - 0.001);
      if (kind == 3) begin
        fork
          core_reset_pulse(core_ns);
          begin
            #(real'(random_below(int'(core_ns - cfg_ns) * 1000)) / 1000.0);
            cfg_reset_pulse(cfg_ns);
          end
        join
      end else begin
        cfg_reset_pulse(cfg_ns);
      end
    end

    // access in the first cycle after the reset
    reg_queue.push_back(second);
    wait_reg_idle();
    if (reg_results.size() >= 2) begin
      logic [32:0] first_result;
      logic [32:0] second_result;
      first_result = reg_results[reg_results.size() - 2];
      second_result = reg_results[reg_results.size() - 1];
      $display("reg cut kind %0d offset %0d: %s 0x%03h %s, then 0x%03h %s", kind, offset,
               first.write ? "write" : "read", first.addr,
               first_result[32] ? $sformatf("acknowledged (%08h)", first_result[31:0]) : "cut",
               second.addr, second_result[32] ? $sformatf("acknowledged (%08h)", second_result[31:0]) : "cut");
    end
    if (kind == 2 && reg_completed != completed + 2)
      fail($sformatf("reg cut kind %0d offset %0d: an access was lost across a core reset", kind, offset));
    if (kind != 2 && reg_completed + reg_cut != completed + cut + 2)
      fail($sformatf("reg cut kind %0d offset %0d: accesses lost", kind, offset));
  endtask

  task automatic op_buffer(input logic [255:0] record);
    int first_row;
    int rows;
    int image;
    int page;
    first_row = int'(record[200:192]);
    rows = int'(record[8:0]);
    image = int'(record[47:32]);
    page = -1;
    for (int row = first_row; row < first_row + rows; row++) begin
      if (row / 64 != page) begin
        page = row / 64;
        reg_queue.push_back(reg_write_op(ADDR_WIN_PAGE, page));
      end
      for (int element = 0; element < 8; element++)
        reg_queue.push_back(reg_read_op(ADDR_WINDOW + 12'((8 * (row % 64) + element) * 4),
                                        buffer_image[256 * image + row][32 * element +: 32], 32'hFFFFFFFF));
      // keep the queue short so that a failure points near its row
      wait_reg_idle();
    end
  endtask

  task automatic op_mark(input logic [255:0] record);
    case (int'(record[223:192]))
      1: begin
        rate_beats = 0;
        rate_armed = 1'b1;
      end
      2: begin
        real gbps;
        wait_rx_idle();
        rate_armed = 1'b0;
        if (rate_beats < 2) begin
          fail("throughput window holds fewer than two beats");
        end else begin
          gbps = real'(rate_beats) * 128.0 / (rate_last - rate_first);
          $display("accepted %0d beats in %0.3f ns", rate_beats, rate_last - rate_first);
          $display("FIGURE rx_gbps %0.3f", gbps);
        end
      end
      3: $display("FIGURE load_start_ns %0.3f", $realtime);
      6: begin
        int cycles;
        wait_rx_idle();
        rate_armed = 1'b0;
        cycles = int'((rate_last - rate_first) / core_period_ns);
        $display("%0d beats accepted over %0d cycles, %0d expected over %0d", rate_beats, cycles,
                 record[191:160], record[159:128]);
        if (rate_beats != longint'(record[191:160]) || cycles != int'(record[159:128]))
          fail("receive port took more cycles than the traffic and its row-conflict holds need");
      end
      4: begin
        wait_rx_idle();
        $display("FIGURE load_end_ns %0.3f", $realtime);
      end
      default: fail("unknown mark");
    endcase
  endtask

  task automatic op_quiet(input logic [255:0] record);
    for (int cycle = 0; cycle < int'(record[223:192]); cycle++) begin
      @(posedge core_clk);
      if (tx_tvalid !== 1'b0)
        fail("tx_tvalid while idle");
      if (rx_tready !== 1'b1)
        fail("rx_tready low while idle");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main sequence

  initial begin
    logic [255:0] record;
    int pc;
    logic done;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    for (int i = 0; i < TX_DEPTH; i++)
      tx_expect[i] = '0;
    for (int i = 0; i < IMAGE_DEPTH; i++)
      buffer_image[i] = '0;
    $readmemh({"tests/cases/", test_name, ".stim"}, stim);
    $readmemh({"tests/cases/", test_name, ".tx"}, tx_expect);
    $readmemh({"tests/cases/", test_name, ".buf"}, buffer_image);

    // both resets from time 0, released at random phases
    fork
      begin
        #(CFG_RESET_MIN_NS + 10.0);
        cfg_phase();
        cfg_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_MIN_NS + 20.0);
        core_phase();
        core_rst_n = 1'b1;
        rx_junk = 1'b0;
      end
    join

    pc = 0;
    done = 1'b0;
    while (!done) begin
      record = stim[pc];
      pc++;
      case (record[255:248])
        OP_END: done = 1'b1;
        OP_RX: begin
          rx_beat_t beat;
          beat.data = record[127:0];
          beat.keep = record[239:224];
          beat.last = record[240];
          beat.crc_err = record[241];
          beat.mark = record[242];
          beat.gap = record[207:192];
          rx_queue.push_back(beat);
        end
        OP_WRITE, OP_READ: begin
          reg_op_t op;
          if (record[240]) begin
            wait_rx_idle();
            wait_reg_idle();
          end
          if (record[255:248] == OP_WRITE) begin
            op = reg_write_op(record[203:192], record[31:0]);
          end else begin
            op = reg_read_op(record[203:192], record[31:0], record[63:32]);
            op.alternative = record[242];
            op.alternative_data = record[95:64];
          end
          reg_queue.push_back(op);
          if (record[241])
            wait_reg_idle();
        end
        OP_SYNC: op_sync(record);
        OP_CORE_RESET: op_core_reset(record);
        OP_CFG_RESET: op_cfg_reset(record);
        OP_WAIT: core_cycles(int'(record[223:192]));
        OP_MODE: begin
          rx_gap_mode = int'(record[7:0]);
          rx_gap_percent = int'(record[15:8]);
          tx_ready_mode = int'(record[23:16]);
          tx_ready_percent = int'(record[31:24]);
          rx_stall_limit = record[47:32] == 0 ? RX_STALL_LIMIT : int'(record[47:32]);
        end
        OP_BUFFER: op_buffer(record);
        OP_MARK: op_mark(record);
        OP_DRAIN_BOUND: begin
          drain_bound_index = int'(record[223:192]);
          drain_bound_cycles = int'(record[191:160]);
          drain_header_index = int'(record[159:128]);
          drain_header_cycles = int'(record[31:0]);
          drain_header_seen = 1'b0;
          mark_seen = 1'b0;
        end
        OP_QUIET: op_quiet(record);
        OP_REG_CUT: op_reg_cut(record);
        OP_TX_SEGMENT: begin
          tx_pointer = int'(record[223:192]);
          tx_limit = int'(record[191:160]);
        end
        default: begin
          fail($sformatf("unknown record %0d: %064h", pc - 1, record));
          done = 1'b1;
        end
      endcase
    end

    // end of run: every expected beat arrived, nothing more follows
    wait_rx_idle();
    wait_reg_idle();
    begin
      int count;
      count = 0;
      while (tx_pointer < tx_limit && count < SYNC_LIMIT) begin
        @(posedge core_clk);
        count++;
      end
    end
    core_cycles(64);
    if (tx_pointer != tx_limit)
      fail($sformatf("tx stream ended at beat %0d, expected %0d", tx_pointer, tx_limit));
    if (drain_bound_index >= 0)
      fail("drain bound was armed but its beat never came");
    $display("%0d beats accepted, %0d tx beats, %0d register accesses, %0d cut by resets", rx_accepted,
             tx_received, reg_completed, reg_cut);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
