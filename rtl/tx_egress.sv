// Transmit boundary: the output register, a 3-entry skid buffer in front of it, and the slot count that the
// drain reserves against before it reads. tx_tready goes only into the output register's load, the skid head
// and the counts.
module tx_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   tx_reserve,
  output logic         tx_space,
  output logic         tx_space_pair,
  input  logic         push_valid,
  input  logic         push_pair,
  input  logic [127:0] push_data,
  input  logic [127:0] push_next_data,
  input  logic         push_last,

  output logic         tx_tvalid,
  output logic [127:0] tx_tdata,
  output logic         tx_tlast,
  input  logic         tx_tready
);

  // Four slots, the output register and the skid entries. A slot is taken when the drain reserves it, one
  // edge before the beat arrives, and freed when the beat is sent. A read of two beats needs two free slots.
  logic [2:0] slots_used;
  logic       sent;
  logic [1:0] push_count;
  logic [1:0] skid_count;
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [1:0] skid_tail_next;
  logic       out_free;
  logic       out_load;

  assign sent = tx_tvalid & tx_tready;
  assign tx_space = slots_used != 3'd4;
  assign tx_space_pair = slots_used <= 3'd2;
  assign push_count = {push_valid & push_pair, push_valid & !push_pair};
  assign out_free = !tx_tvalid | tx_tready;
  assign out_load = out_free & ((skid_count != 2'd0) | push_valid);
  assign skid_tail_next = (skid_tail == 2'd2) ? 2'd0 : skid_tail + 2'd1;

  // unit clock gate
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      ((tx_reserve != 2'd0) | push_valid | (slots_used != 3'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Every pushed beat is written into the skid, so that no entry's enable or data select depends on
  // tx_tready. A beat that goes straight to the output register leaves its entry again on the same edge.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      slots_used <= 3'd0;
      skid_count <= 2'd0;
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      tx_tvalid <= 1'b0;
    end else begin
      slots_used <= slots_used + {1'b0, tx_reserve} - {2'd0, sent};
      skid_count <= skid_count + push_count - {1'b0, out_load};
      if (push_valid & push_pair)
        skid_tail <= (skid_tail_next == 2'd2) ? 2'd0 : skid_tail_next + 2'd1;
      else if (push_valid)
        skid_tail <= skid_tail_next;
      if (out_load)
        skid_head <= (skid_head == 2'd2) ? 2'd0 : skid_head + 2'd1;
      if (out_free)
        tx_tvalid <= (skid_count != 2'd0) | push_valid;
    end
  end

  // skid entries
  logic [127:0] skid_data [3];
  logic         skid_last [3];

  for (genvar q = 0; q < 3; q++) begin : g_skid
    logic first_here;
    logic second_here;
    logic entry_clk;

    assign first_here = push_valid & (skid_tail == 2'(q));
    assign second_here = push_valid & push_pair & (skid_tail_next == 2'(q));

    clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (first_here | second_here | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] entry_data;
    logic         entry_last;

    always_ff @(posedge entry_clk) begin
      if (second_here) begin
        entry_data <= push_next_data;
        entry_last <= push_last;
      end else begin
        entry_data <= push_data;
        entry_last <= push_last & !push_pair;
      end
    end

    assign skid_data[q] = entry_data;
    assign skid_last[q] = entry_last;
  end

  // output register
  logic out_clk;

  // The gate opens whenever a beat is waiting, and tx_tready only selects between the new beat and the held
  // one. tx_tready arrives late in the cycle and would miss the gate's enable setup.
  clock_gate u_out_gate (
    .clk         (unit_clk),
    .enable      ((skid_count != 2'd0) | push_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      if (skid_count != 2'd0)
        tx_tdata <= skid_data[skid_head];
      else
        tx_tdata <= push_data;
    end
  end

  // tx_tlast must read low during a core reset, like tx_tvalid
  always_ff @(posedge out_clk) begin
    if (reset)
      tx_tlast <= 1'b0;
    else if (out_free) begin
      if (skid_count != 2'd0)
        tx_tlast <= skid_last[skid_head];
      else
        tx_tlast <= push_last & !push_pair;
    end
  end

  a_skid_no_overflow : assert property (
    @(posedge clk) disable iff (reset)
    {1'b0, skid_count} + {1'b0, push_count} <= 3'd3
  );

  a_push_reserved : assert property (
    @(posedge clk) disable iff (reset)
    {1'b0, push_count} <= slots_used
  );

  a_slots_bounded : assert property (@(posedge clk) disable iff (reset) slots_used <= 3'd4);

endmodule
