// Four-state reset check of the inr_slice RTL: from an unknown start, the control outputs are low while a
// reset acts and known from then on, through traffic and through each reset in mid-operation
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam real CFG_RESET_NS = 20.0;
  localparam int RESET_ACTS_EDGE = 5;
  localparam int WAIT_LIMIT = 2000;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [127:0] rx_tdata;
  logic [15:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_crc_err;
  logic         tx_tvalid;
  logic         tx_tready;
  logic [127:0] tx_tdata;
  logic         tx_tlast;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  inr_slice dut (.*);

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #1.337;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  int errors = 0;
  int core_checks = 0;
  int cfg_checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20)
      $finish;
  endtask

  // Reset monitors
  // Outputs must be known from the first edge at which a reset has acted, and low while it is held.
  int core_low_edges = 0;
  int cfg_low_edges = 0;
  int core_low_cfg_edges = 0;
  logic core_known = 1'b0;
  logic cfg_known = 1'b0;

  always @(posedge core_clk) begin
    core_low_edges = core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
    if (core_low_edges >= RESET_ACTS_EDGE) begin
      core_known = 1'b1;
      core_checks++;
      if (rx_tready !== 1'b0 || tx_tvalid !== 1'b0 || tx_tlast !== 1'b0)
        fail($sformatf("core reset held: rx_tready %b tx_tvalid %b tx_tlast %b", rx_tready, tx_tvalid, tx_tlast));
    end
    if (core_known) begin
      core_checks++;
      // a reduction, since Icarus reports a concatenation of known bits as unknown
      if ((^{rx_tready, tx_tvalid, tx_tlast}) === 1'bx)
        fail($sformatf("unknown: rx_tready %b tx_tvalid %b tx_tlast %b", rx_tready, tx_tvalid, tx_tlast));
    end
  end

  // reg_ack may still pulse early in a core reset for an access performed just before it
  always @(posedge cfg_clk) begin
    cfg_low_edges = cfg_rst_n === 1'b0 ? cfg_low_edges + 1 : 0;
    core_low_cfg_edges = core_rst_n === 1'b0 ? core_low_cfg_edges + 1 : 0;
    if (cfg_low_edges >= RESET_ACTS_EDGE)
      cfg_known = 1'b1;
    if (cfg_low_edges >= RESET_ACTS_EDGE || core_low_cfg_edges >= 6) begin
      cfg_checks++;
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b while a reset is held", reg_ack));
    end
    if (cfg_known) begin
      cfg_checks++;
      if (reg_ack === 1'bx || reg_ack === 1'bz)
        fail($sformatf("unknown: reg_ack %b", reg_ack));
    end
  end

  // transfers, to show that the resets meet traffic
  int tx_beats = 0;
  int reg_acks = 0;

  always @(posedge core_clk)
    if (tx_tvalid === 1'b1 && tx_tready === 1'b1)
      tx_beats++;

  always @(posedge cfg_clk)
    if (reg_ack === 1'b1)
      reg_acks++;

  // Receive port
  // Qualifiers and data are unknown whenever rx_tvalid is low.
  int accepted = 0;

  task automatic rx_idle();
    rx_tvalid = 1'b0;
    rx_tdata = 'x;
    rx_tkeep = 'x;
    rx_tlast = 1'bx;
    rx_crc_err = 1'bx;
  endtask

  task automatic rx_beat(input logic [127:0] data, input logic last);
    int count;
    rx_tvalid = 1'b1;
    rx_tdata = data;
    rx_tkeep = 16'hFFFF;
    rx_tlast = last;
    rx_crc_err = 1'b0;
    count = 0;
    do begin
      @(posedge core_clk);
      count++;
    end while (rx_tready !== 1'b1 && count < WAIT_LIMIT);
    if (count == WAIT_LIMIT)
      fail("rx_tready stayed low");
    accepted++;
    #0.1;
    rx_idle();
  endtask

  // BF16 packets of four rows, from start row 8 * context
  task automatic packets(input int count);
    for (int packet = 0; packet < count; packet++) begin
      int context_id;
      context_id = packet % 4;
      rx_beat({96'd0, 8'd3, 6'd0, 2'd1, 8'(8 * context_id), 4'd0, 4'(context_id)}, 1'b0);
      for (int beat = 0; beat < 4; beat++)
        rx_beat({$urandom, $urandom, $urandom, $urandom}, beat == 3);
    end
  endtask

  // Register port
  // The request is held until reg_ack; address and data are unknown between requests.
  task automatic reg_idle();
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int count;
    @(posedge cfg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < WAIT_LIMIT);
    if (count == WAIT_LIMIT)
      fail($sformatf("no reg_ack for 0x%03h", addr));
    #0.1;
    reg_idle();
  endtask

  task automatic registers(input int count);
    reg_access(1'b1, 12'h100, 32'd2);
    reg_access(1'b1, 12'h104, 32'd2);
    reg_access(1'b1, 12'h108, 32'd2);
    reg_access(1'b1, 12'h10C, 32'd2);
    for (int access = 0; access < count; access++)
      reg_access(1'b0, access % 2 ? 12'h004 : 12'h000, 32'd0);
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (rx_tready !== 1'b1 && count < WAIT_LIMIT) begin
      @(posedge core_clk);
      count++;
    end
    if (count == WAIT_LIMIT)
      fail("rx_tready did not rise after the reset");
  endtask

  // Traffic on both ports, cut by a reset after the given time
  task automatic traffic_then_reset(input logic core, input logic cfg, input real after_ns);
    fork
      packets(12);
      registers(20);
    join_none
    #(after_ns);
    disable fork;
    $display("%0.3f ns: %s reset in mid-operation, %0d beats accepted, %0d sent, %0d register accesses, tx_tvalid %b",
             $realtime, core && cfg ? "core and cfg" : core ? "core" : "cfg", accepted, tx_beats, reg_acks, tx_tvalid);
    rx_idle();
    reg_idle();
    if (core)
      core_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    tx_tready = 1'b1;

    // unknown start with the clocks running, then both resets
    #20.0;
    $display("before the resets: rx_tready %b tx_tvalid %b tx_tlast %b reg_ack %b", rx_tready, tx_tvalid, tx_tlast,
             reg_ack);
    scan_en = 1'b0;
    scan_in = 'x;
    rx_idle();
    reg_idle();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
    #(CORE_RESET_NS - CFG_RESET_NS);
    core_rst_n = 1'b1;
    wait_ready();

    // traffic, then each reset in mid-operation
    traffic_then_reset(1'b1, 1'b0, 300.0);
    wait_ready();
    traffic_then_reset(1'b0, 1'b1, 250.0);
    wait_ready();
    traffic_then_reset(1'b1, 1'b1, 200.0);
    wait_ready();

    // the ports still work
    registers(2);
    packets(2);
    repeat (200) @(posedge core_clk);

    $display("%0d core_clk and %0d cfg_clk edge checks, %0d beats accepted, %0d sent, %0d register accesses",
             core_checks, cfg_checks, accepted, tx_beats, reg_acks);
    if (!core_known || !cfg_known)
      fail("a reset never acted");
    $display("RESET_X %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #100000.0;
    fail("watchdog");
    $display("RESET_X FAIL");
    $finish;
  end

endmodule
