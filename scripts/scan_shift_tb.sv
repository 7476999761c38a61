// Shifts a random pattern through every scan chain of an inr_slice netlist and measures each chain
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN = 256;
  localparam real PERIOD_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         rx_tready;
  logic         tx_tvalid;
  logic [127:0] tx_tdata;
  logic         tx_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  inr_slice dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_tvalid  (1'b0),
    .rx_tready  (rx_tready),
    .rx_tdata   (128'd0),
    .rx_tkeep   (16'd0),
    .rx_tlast   (1'b0),
    .rx_crc_err (1'b0),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (1'b0),
    .tx_tdata   (tx_tdata),
    .tx_tlast   (tx_tlast),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // both clocks at the shift period, in phase
  always begin
    #(PERIOD_NS / 2.0);
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  int cycles;
  int seed;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Between the edges, sample scan_out and drive the next scan_in bit. A bit driven at step t is in the
  // chain's last flop after L rising edges, so it is seen at step t + L, inverted when L is odd.
  initial begin
    int failures;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 8192;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    sent = new[cycles];
    seen = new[cycles];
    for (int step = 0; step < cycles; step++) begin
      @(negedge core_clk);
      seen[step] = scan_out;
      sent[step] = CHAINS'($urandom);
      scan_in = sent[step];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inverted;
      length = 0;
      for (int candidate = 1; candidate + PATTERN <= cycles && length == 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
          logic match;
          match = 1'b1;
          for (int step = 0; step < PATTERN && match; step++)
            match = seen[step + candidate][chain] === (sent[step][chain] ^ polarity[0]);
          if (match) begin
            length = candidate;
            inverted = polarity[0];
          end
        end
      end
      if (length == 0) begin
        $display("chain %0d broken: the pattern never arrives within %0d cycles", chain, cycles - PATTERN);
        failures++;
      end else if (inverted != length[0]) begin
        $display("chain %0d length %0d %s, but %0d stages of QN to SI give %s", chain, length,
                 inverted ? "inverted" : "not inverted", length, length[0] ? "inversion" : "none");
        failures++;
      end else begin
        $display("chain %0d length %0d", chain, length);
      end
    end
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
