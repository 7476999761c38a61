`timescale 1ns/1ps

// Register accesses met by a minimum-length core reset, swept over the handshake
module tb_core_reset_access;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_TARGET = 12'h108;
  localparam logic [31:0] ID_VALUE = 32'h494E5201;
  localparam logic [31:0] TARGET_BEFORE = 32'h00000007;
  localparam logic [31:0] TARGET_WRITTEN = 32'h000000A5;

  // timing
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam real WATCHDOG_NS = 1000000.0;

  // The step is no divisor of either clock period, so the reset edge meets both clocks at every phase.
  localparam real OFFSET_STEP_NS = 0.3;
  localparam int OFFSET_COUNT = 241;

  // limits
  localparam int QUIET_CYCLES = 80;
  localparam int ACK_LIMIT = 200;
  localparam int ACK_CYCLES = 16;
  localparam int STATUS_POLLS = 100;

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
  logic         tx_tready = 1'b1;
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
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  real core_period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.176;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.913;
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // failures
  string host_name = "hold";
  string trial_name = "setup";
  int failures = 0;
  int detail_lines = 10;
  int failed_trials = 0;
  logic trial_failed = 1'b0;

  // counts
  int trial_count = 0;
  int access_count = 0;
  int ack_count = 0;
  int stray_count = 0;
  int trial_strays = 0;
  int latency_min = 1000000;
  int latency_max = 0;
  int before_count = 0;
  int after_count = 0;
  int extra_ack_trials = 0;
  int wrong_id_trials = 0;

  function automatic void report(input string message);
    failures++;
    trial_failed = 1'b1;
    if (failures <= detail_lines)
      $display("BENCH FAIL at %0.3f ns, host=%s, %s: %s", $realtime, host_name, trial_name, message);
  endfunction

  function automatic void summary();
    $display("summary host=%s: %0d trials, %0d offsets from 0 to %0.1f ns in %0.1f ns steps, %0d accesses, %0d acknowledges, %0d stray, %0d failures in %0d trials",
             host_name, trial_count, OFFSET_COUNT, OFFSET_STEP_NS * (OFFSET_COUNT - 1), OFFSET_STEP_NS,
             access_count, ack_count, stray_count, failures, failed_trials);
    $display("trials with more acknowledges than accesses %0d, with a wrong ID %0d", extra_ack_trials, wrong_id_trials);
    $display("met accesses completed before the reset %0d, performed after it %0d", before_count, after_count);
    $display("acknowledge latency of undisturbed accesses: %0d to %0d cfg_clk cycles", latency_min, latency_max);
  endfunction

  // a hang ends the run at once
  task automatic stop(input string message);
    report(message);
    summary();
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop("watchdog: the run did not finish");
  end

  // Host
  // The host presents an access at a cfg_clk edge and samples reg_ack at the following edges. At the edge
  // that sees reg_ack it either lowers reg_req or, with host_keep set, presents the next queued access.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  access_t host_queue[$];
  logic host_keep = 1'b0;
  logic host_busy = 1'b0;
  logic armed = 1'b0;
  logic ack_previous = 1'b0;
  access_t host_access;
  int host_cycles = 0;
  realtime issue_time = 0.0;

  logic [31:0] ack_data[$];
  realtime ack_time[$];
  int ack_cycles[$];

  always @(posedge cfg_clk) begin
    if (armed && reg_ack === 1'b1 && ack_previous)
      report("reg_ack high for two cycles");
    ack_previous = armed && reg_ack === 1'b1;

    if (host_busy)
      host_cycles++;

    if (armed && reg_ack === 1'b1) begin
      ack_count++;
      if (host_busy) begin
        ack_data.push_back(reg_rdata);
        ack_time.push_back($realtime);
        ack_cycles.push_back(host_cycles - 1);
        host_busy = 1'b0;
      end else begin
        stray_count++;
        trial_strays++;
        report($sformatf("stray reg_ack with reg_rdata 0x%08h, %0d cfg_clk cycles after the last request was raised",
                         reg_rdata, int'(($realtime - issue_time) / CFG_PERIOD_NS)));
      end
    end else if (reg_ack !== 1'b0 && armed) begin
      report("reg_ack unknown");
    end

    if (!host_busy) begin
      if (host_queue.size() > 0 && (host_keep || !reg_req)) begin
        host_access = host_queue.pop_front();
        reg_req <= 1'b1;
        reg_we <= host_access.write;
        reg_addr <= host_access.address;
        reg_wdata <= host_access.data;
        host_busy = 1'b1;
        host_cycles = 0;
        issue_time = $realtime;
        access_count++;
      end else begin
        reg_req <= 1'b0;
      end
    end
  end

  task automatic issue(input logic write, input logic [11:0] address, input logic [31:0] data);
    access_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    host_queue.push_back(request);
  endtask

  task automatic wait_acks(input int count);
    int cycles = 0;
    while (ack_data.size() < count) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > ACK_LIMIT * count)
        stop($sformatf("no reg_ack within %0d cfg_clk cycles", ACK_LIMIT * count));
    end
  endtask

  task automatic clear_acks();
    ack_data.delete();
    ack_time.delete();
    ack_cycles.delete();
  endtask

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    clear_acks();
    host_keep = 1'b0;
    issue(write, address, data);
    wait_acks(1);
    read_data = ack_data[0];
    if (ack_cycles[0] < latency_min)
      latency_min = ack_cycles[0];
    if (ack_cycles[0] > latency_max)
      latency_max = ack_cycles[0];
    if (ack_cycles[0] > ACK_CYCLES)
      report($sformatf("reg_ack %0d cfg_clk cycles after reg_req rose", ack_cycles[0]));
  endtask

  // idle once the reset has ended and the sweep is done
  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      register_access(1'b0, ADDR_STATUS, 32'h0, status);
      polls++;
      if (polls > STATUS_POLLS)
        stop($sformatf("STATUS still 0x%08h after %0d reads", status, STATUS_POLLS));
    end while (status !== 32'h0);
  endtask

  // one trial
  task automatic run_trial(input logic write, input logic next_access, input real offset_ns);
    logic [31:0] data;
    logic [31:0] old_data;
    logic [31:0] readback;
    logic [31:0] id_data;
    realtime reset_fall;
    realtime reset_rise;
    realtime met_ack;
    int expected_acks;

    if (write)
      trial_name = $sformatf("write at offset %0.1f ns", offset_ns);
    else
      trial_name = $sformatf("read at offset %0.1f ns", offset_ns);
    trial_failed = 1'b0;
    trial_count++;

    wait_idle();

    // known value before
    register_access(1'b1, ADDR_TARGET, TARGET_BEFORE, data);
    register_access(1'b0, ADDR_TARGET, 32'h0, data);
    if (data !== TARGET_BEFORE)
      report($sformatf("CTX_TARGET[2] reads 0x%08h before the reset, expected 0x%08h", data, TARGET_BEFORE));

    // access met by the reset
    clear_acks();
    trial_strays = 0;
    host_keep = next_access;
    issue(write, ADDR_TARGET, TARGET_WRITTEN);
    if (next_access)
      issue(1'b0, ADDR_ID, 32'h0);
    expected_acks = next_access ? 2 : 1;
    wait (host_busy);
    @(posedge cfg_clk);
    #(offset_ns);
    reset_fall = $realtime;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    reset_rise = $realtime;
    wait_acks(expected_acks);
    host_keep = 1'b0;

    // late acknowledges
    repeat (QUIET_CYCLES) @(posedge cfg_clk);
    if (trial_strays > 0) begin
      report($sformatf("%0d acknowledges where %0d were expected", expected_acks + trial_strays, expected_acks));
      extra_ack_trials++;
    end

    // data from before or after the reset
    old_data = ack_data[0];
    met_ack = ack_time[0];
    id_data = next_access ? ack_data[1] : ID_VALUE;
    if (old_data !== TARGET_BEFORE && old_data !== 32'h0)
      report($sformatf("reg_rdata 0x%08h, expected 0x%08h from before the reset or 0 from after it",
                       old_data, TARGET_BEFORE));
    if (old_data === TARGET_BEFORE)
      before_count++;
    if (old_data === 32'h0)
      after_count++;
    if (met_ack < reset_fall && old_data !== TARGET_BEFORE)
      report($sformatf("acknowledged %0.3f ns before the reset with reg_rdata 0x%08h", reset_fall - met_ack, old_data));
    if (old_data === 32'h0 && met_ack < reset_rise)
      report($sformatf("reset value 0 acknowledged %0.3f ns before the reset ended", reset_rise - met_ack));

    if (write) begin
      register_access(1'b0, ADDR_TARGET, 32'h0, readback);
      if (old_data === TARGET_BEFORE && readback !== 32'h0)
        report($sformatf("write completed before the reset, but CTX_TARGET[2] reads 0x%08h after it", readback));
      if (old_data === 32'h0 && readback !== TARGET_WRITTEN)
        report($sformatf("write performed after the reset, but CTX_TARGET[2] reads 0x%08h", readback));
    end

    if (id_data !== ID_VALUE) begin
      report($sformatf("ID read after the met access returns 0x%08h", id_data));
      wrong_id_trials++;
    end

    if (trial_failed)
      failed_trials++;
    trial_name = "between trials";
  endtask

  // sweep
  initial begin
    logic next_access;
    logic [31:0] data;

    if ($value$plusargs("host=%s", host_name) == 0)
      host_name = "hold";
    if ($value$plusargs("details=%d", detail_lines) == 0)
      detail_lines = 10;
    if (host_name != "hold" && host_name != "next") begin
      $display("BENCH FAIL: unknown +host=%s, expected hold or next", host_name);
      $finish;
    end
    next_access = host_name == "next";
    $display("host=%s, core_clk %0.3f ns, cfg_clk %0.3f ns, core reset %0.1f ns", host_name, core_period_ns,
             CFG_PERIOD_NS, CORE_RESET_NS);

    #(2.0 * CORE_RESET_NS);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    armed = 1'b1;

    wait_idle();
    register_access(1'b0, ADDR_ID, 32'h0, data);
    if (data !== ID_VALUE)
      report($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));

    for (int index = 0; index < OFFSET_COUNT; index++) begin
      run_trial(1'b0, next_access, OFFSET_STEP_NS * index);
      run_trial(1'b1, next_access, OFFSET_STEP_NS * index);
    end

    summary();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
