// Accumulation buffer macro wrapper: one 128x64 two-port register file
module acc_macro (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        read_clock_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic        write_clock_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // port clock gates
  // Each gate opens on a request for its port, which the port's enable implies, since the enables come out of
  // the arbitration too late for the gate. The macro ignores an edge with its enable low, so it sees the same
  // accesses as before. The gates carry no reset term, because the macro holds no state that a reset must reach.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
