// Sixteen reduction contexts in flops, the header checks against them and the drain queue.
// A good verdict opens or counts a context and queues it once its contributions reach its target. The header
// on the receive bus is checked in the cycle it is accepted, against the state that the verdict leaving e0 in
// that cycle leaves behind: range inside the buffer, target set, mismatch with an open context, and the 17 range
// compares (16 contexts and that verdict's own) that make a packet wait while its context or an overlapping one
// is busy.
module context_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   incoming_context,
  input  logic [7:0]   incoming_start,
  input  logic [7:0]   incoming_count_minus1,
  input  logic         incoming_format,
  output logic         incoming_table_ok,
  output logic         incoming_blocked,
  output logic [15:0]  incoming_block_mask,
  output logic [15:0]  busy_next,

  input  logic [127:0] ctx_target,

  input  logic         verdict_good,
  input  logic [3:0]   verdict_context,
  input  logic [7:0]   verdict_start,
  input  logic [7:0]   verdict_count_minus1,
  input  logic         verdict_format,

  input  logic         drain_pop,
  input  logic         drain_done,
  input  logic [3:0]   drain_context,

  output logic         queue_valid,
  output logic [3:0]   queue_context,
  output logic [7:0]   queue_start,
  output logic [7:0]   queue_count_minus1,
  output logic         queue_format,
  output logic [7:0]   queue_contributions,
  output logic [4:0]   queue_depth,

  output logic [511:0] ctx_status
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] QUEUED = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // Carry out of a + b as a prefix tree. The header checks on the bus start 470 ps into the cycle, so every
  // compare on them is a carry tree of depth log2(8) rather than an adder.
  function automatic logic carry_out(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] generate_1;
    logic [7:0] propagate_1;
    logic [3:0] generate_2;
    logic [3:1] propagate_2;
    logic [1:0] generate_4;
    logic       propagate_4;
    generate_1 = a & b;
    propagate_1 = a | b;
    for (int i = 0; i < 4; i++)
      generate_2[i] = generate_1[2*i+1] | (propagate_1[2*i+1] & generate_1[2*i]);
    for (int i = 1; i < 4; i++)
      propagate_2[i] = propagate_1[2*i+1] & propagate_1[2*i];
    generate_4[0] = generate_2[1] | (propagate_2[1] & generate_2[0]);
    generate_4[1] = generate_2[3] | (propagate_2[3] & generate_2[2]);
    propagate_4 = propagate_2[3] & propagate_2[2];
    return generate_4[1] | (propagate_4 & generate_4[0]);
  endfunction

  // row <= first + count_minus1, without the sum: first + count_minus1 + ~row + 1 reaches 256 exactly then.
  // The three operands go through one carry-save stage, and the +1 fills the free low bit of the carries.
  function automatic logic row_not_after(input logic [7:0] row, input logic [7:0] first,
                                         input logic [7:0] count_minus1);
    logic [7:0] half_sum;
    logic [7:0] sum;
    logic [7:0] carry;
    half_sum = first ^ count_minus1;
    sum = half_sum ^ ~row;
    carry = (first & count_minus1) | (half_sum & ~row);
    return carry[7] | carry_out(sum, {carry[6:0], 1'b1});
  endfunction

  logic [1:0] state [16];
  logic       format [16];
  logic [7:0] start [16];
  logic [7:0] count_minus1 [16];
  logic [7:0] contributions [16];

  // verdict
  logic [7:0] verdict_target;
  logic [7:0] verdict_contributions;
  logic [7:0] verdict_end;
  logic       verdict_complete;
  logic       queue_push;

  assign verdict_target = ctx_target[8*verdict_context +: 8];
  assign verdict_contributions = (state[verdict_context] == OPEN) ? contributions[verdict_context] + 8'd1 : 8'd1;
  assign verdict_complete = verdict_contributions >= verdict_target;
  assign queue_push = verdict_good & verdict_complete;
  assign verdict_end = verdict_start + verdict_count_minus1;

  // The verdict that leaves e0 in the header's cycle counts as already taken: a context it completes blocks
  // like a queued one, and one it opens is checked for a mismatch.
  logic verdict_overlap;
  logic verdict_hit;
  logic verdict_same;
  logic verdict_mismatch;

  assign verdict_overlap = !carry_out(incoming_start, ~verdict_end)
                         & row_not_after(verdict_start, incoming_start, incoming_count_minus1);
  assign verdict_hit = queue_push & ((incoming_context == verdict_context) | verdict_overlap);
  assign verdict_same = verdict_good & (verdict_context == incoming_context);
  assign verdict_mismatch = (verdict_start != incoming_start)
                          | (verdict_count_minus1 != incoming_count_minus1)
                          | (verdict_format != incoming_format);

  // contexts
  logic [15:0] incoming_select;
  logic [15:0] incoming_hit;
  logic [15:0] target_set;
  logic [15:0] open_mask;
  logic [15:0] mismatch_mask;

  for (genvar c = 0; c < 16; c++) begin : g_context
    logic context_clk;
    logic verdict_here;
    logic pop_here;
    logic done_here;

    assign verdict_here = verdict_good & (verdict_context == 4'(c));
    assign pop_here = drain_pop & (queue_context == 4'(c));
    assign done_here = drain_done & (drain_context == 4'(c));

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (verdict_here | pop_here | done_here | reset),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    logic [1:0] context_state;
    logic       context_format;
    logic [7:0] context_start;
    logic [7:0] context_end;
    logic [7:0] context_count_minus1;
    logic [7:0] context_contributions;

    always_ff @(posedge context_clk) begin
      if (reset) begin
        context_state <= IDLE;
        context_format <= 1'b0;
        context_start <= 8'd0;
        context_end <= 8'd0;
        context_count_minus1 <= 8'd0;
        context_contributions <= 8'd0;
      end else if (verdict_here) begin
        context_state <= verdict_complete ? QUEUED : OPEN;
        context_format <= verdict_format;
        context_start <= verdict_start;
        context_end <= verdict_end;
        context_count_minus1 <= verdict_count_minus1;
        context_contributions <= verdict_contributions;
      end else if (pop_here) begin
        context_state <= DRAINING;
      end else begin
        context_state <= IDLE;
      end
    end

    assign state[c] = context_state;
    assign format[c] = context_format;
    assign start[c] = context_start;
    assign count_minus1[c] = context_count_minus1;
    assign contributions[c] = context_contributions;

    // Busy in the next cycle. A drain that ends in this cycle no longer blocks, and a verdict never meets a
    // busy context.
    logic busy;

    assign busy = context_state[1] & !done_here;
    assign busy_next[c] = busy | (verdict_here & verdict_complete);

    // header on the bus against this entry
    logic overlap;

    assign overlap = !carry_out(incoming_start, ~context_end)
                   & row_not_after(context_start, incoming_start, incoming_count_minus1);
    assign incoming_select[c] = incoming_context == 4'(c);
    assign incoming_hit[c] = busy & (incoming_select[c] | overlap);
    assign incoming_block_mask[c] = incoming_hit[c] | (verdict_hit & (verdict_context == 4'(c)));
    assign target_set[c] = |ctx_target[8*c +: 8];
    assign open_mask[c] = context_state == OPEN;

    // Every entry compares its start, count and format with the header's, and the header's context picks one
    // result. The four context bits of rx_tdata then drive no wide mux selects.
    assign mismatch_mask[c] = (context_start != incoming_start)
                            | (context_count_minus1 != incoming_count_minus1)
                            | (context_format != incoming_format);

    assign ctx_status[32*c +: 32] = {count_minus1[c], start[c], contributions[c], 5'd0, format[c], state[c]};

    a_verdict_not_busy : assert property (@(posedge clk) disable iff (reset) !(verdict_here & context_state[1]));
  end

  assign incoming_blocked = (|incoming_hit) | verdict_hit;

  // range, target and mismatch checks of the header on the bus
  logic incoming_open;
  logic incoming_mismatch;

  assign incoming_open = |(incoming_select & open_mask);
  assign incoming_mismatch = |(incoming_select & mismatch_mask);
  assign incoming_table_ok = !carry_out(incoming_start, incoming_count_minus1)
                           & (|(incoming_select & target_set))
                           & !(incoming_open & incoming_mismatch & !(verdict_same & verdict_complete))
                           & !(verdict_same & !verdict_complete & verdict_mismatch);

  // drain queue, contexts in completion order
  logic       queue_clk;
  logic [3:0] queue_entry [16];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push | drain_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_depth <= 5'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 4'd1;
      if (drain_pop)
        queue_head <= queue_head + 4'd1;
      queue_depth <= queue_depth + {4'd0, queue_push} - {4'd0, drain_pop};
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_queue_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (queue_clk),
      .enable      ((queue_push & (queue_tail == 4'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [3:0] entry_context;

    always_ff @(posedge entry_clk) begin
      entry_context <= verdict_context;
    end

    assign queue_entry[e] = entry_context;
  end

  assign queue_valid = queue_depth != 5'd0;
  assign queue_context = queue_entry[queue_head];
  assign queue_start = start[queue_context];
  assign queue_count_minus1 = count_minus1[queue_context];
  assign queue_format = format[queue_context];
  assign queue_contributions = contributions[queue_context];

  a_queue_no_overflow : assert property (@(posedge clk) disable iff (reset) !(queue_push & (queue_depth == 5'd16)));
  a_pop_not_empty : assert property (@(posedge clk) disable iff (reset) !(drain_pop & !queue_valid));

endmodule
