// cfg_clk side of the register port. A host request is copied into the bridge flops and
// bridge_req is raised, once the core's acknowledge of the previous access has fallen. When the
// synchronized acknowledge rises, the core's read data is captured, reg_ack is pulsed for one
// cycle and bridge_req is dropped.
module reg_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // acknowledge synchronizer
  logic acknowledge;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (acknowledge)
  );

  // handshake
  logic take;
  logic finish;

  // A core reset clears core_ack, so the synchronized acknowledge can be low again in the
  // reg_ack cycle. The host still presents the finished access at that edge, so reg_ack blocks it.
  assign take = reg_req & !bridge_req & !acknowledge & !reg_ack & !reset;
  assign finish = bridge_req & acknowledge & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      bridge_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      bridge_req <= take | (bridge_req & !acknowledge);
      reg_ack <= finish;
    end
  end

  // request capture
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bridge_we <= reg_we;
    bridge_addr <= reg_addr;
    bridge_wdata <= reg_wdata;
  end

  // read data capture
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
