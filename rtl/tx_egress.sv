// Transmit boundary: the output register, a 2-entry skid buffer in front of it, and the slot count that the
// drain reserves against before it reads. tx_tready goes only into the output register's load and the count.
module tx_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tx_reserve,
  output logic         tx_space,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_last,

  output logic         tx_tvalid,
  output logic [127:0] tx_tdata,
  output logic         tx_tlast,
  input  logic         tx_tready
);

  // Three slots, the output register and the skid entries. A slot is taken when the drain reserves it, one
  // edge before the beat arrives, and freed when the beat is sent.
  logic [1:0] slots_used;
  logic       sent;
  logic [1:0] skid_count;
  logic       skid_head;
  logic       skid_tail;
  logic       out_free;
  logic       out_load;
  logic       skid_push;
  logic       skid_pop;

  assign sent = tx_tvalid & tx_tready;
  assign tx_space = slots_used != 2'd3;
  assign out_free = !tx_tvalid | tx_tready;
  assign skid_pop = out_free & (skid_count != 2'd0);
  assign skid_push = push_valid & !(out_free & (skid_count == 2'd0));
  assign out_load = out_free & ((skid_count != 2'd0) | push_valid);

  // unit clock gate
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (tx_reserve | push_valid | (slots_used != 2'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      slots_used <= 2'd0;
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      tx_tvalid <= 1'b0;
    end else begin
      slots_used <= slots_used + {1'b0, tx_reserve} - {1'b0, sent};
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push)
        skid_tail <= !skid_tail;
      if (skid_pop)
        skid_head <= !skid_head;
      if (out_free)
        tx_tvalid <= (skid_count != 2'd0) | push_valid;
    end
  end

  // skid entries
  logic [127:0] skid_data [2];
  logic         skid_last [2];

  for (genvar q = 0; q < 2; q++) begin : g_skid
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      ((skid_push & (skid_tail == q[0])) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] entry_data;
    logic         entry_last;

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_last <= push_last;
    end

    assign skid_data[q] = entry_data;
    assign skid_last[q] = entry_last;
  end

  // output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (unit_clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_count != 2'd0)
      tx_tdata <= skid_data[skid_head];
    else
      tx_tdata <= push_data;
  end

  // tx_tlast must read low during a core reset, like tx_tvalid
  always_ff @(posedge out_clk) begin
    if (reset)
      tx_tlast <= 1'b0;
    else if (skid_count != 2'd0)
      tx_tlast <= skid_last[skid_head];
    else
      tx_tlast <= push_last;
  end

  a_skid_no_overflow : assert property (@(posedge clk) disable iff (reset) !(skid_push & (skid_count == 2'd2)));
  a_push_reserved : assert property (@(posedge clk) disable iff (reset) !(push_valid & (slots_used == 2'd0)));

endmodule
