// Sixteen reduction contexts in flops, the header checks against them and the drain queue.
// A good verdict opens or counts a context and queues it once its contributions reach its target. The header
// in e0 is checked against the committed state only: mismatch with an open context, a target of zero, and the
// 16 range compares that make a packet wait while its context or any overlapping context is queued or draining.
module context_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   header_context,
  input  logic [7:0]   header_start,
  input  logic [7:0]   header_count_minus1,
  input  logic         header_format,
  output logic         header_context_ok,
  output logic [15:0]  header_block_mask,
  output logic [15:0]  busy_mask,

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

  logic [1:0] state [16];
  logic       format [16];
  logic [7:0] start [16];
  logic [7:0] count_minus1 [16];
  logic [7:0] contributions [16];

  // verdict
  logic [7:0] verdict_target;
  logic [7:0] verdict_contributions;
  logic       verdict_complete;
  logic       queue_push;

  assign verdict_target = ctx_target[8*verdict_context +: 8];
  assign verdict_contributions = (state[verdict_context] == OPEN) ? contributions[verdict_context] + 8'd1 : 8'd1;
  assign verdict_complete = verdict_contributions >= verdict_target;
  assign queue_push = verdict_good & verdict_complete;

  logic [7:0] header_end;

  assign header_end = header_start + header_count_minus1;

  // contexts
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
    logic [7:0] context_count_minus1;
    logic [7:0] context_contributions;

    always_ff @(posedge context_clk) begin
      if (reset) begin
        context_state <= IDLE;
        context_format <= 1'b0;
        context_start <= 8'd0;
        context_count_minus1 <= 8'd0;
        context_contributions <= 8'd0;
      end else if (verdict_here) begin
        context_state <= verdict_complete ? QUEUED : OPEN;
        context_format <= verdict_format;
        context_start <= verdict_start;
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

    // header checks
    logic [7:0] end_row;
    logic       overlap;

    assign end_row = start[c] + count_minus1[c];
    assign overlap = (header_start <= end_row) & (start[c] <= header_end);
    assign busy_mask[c] = state[c][1];
    assign header_block_mask[c] = busy_mask[c] & ((header_context == 4'(c)) | overlap);

    assign ctx_status[32*c +: 32] = {count_minus1[c], start[c], contributions[c], 5'd0, format[c], state[c]};

    a_verdict_not_busy : assert property (@(posedge clk) disable iff (reset) !(verdict_here & busy_mask[c]));
  end

  logic header_open;
  logic header_mismatch;

  assign header_open = state[header_context] == OPEN;
  assign header_mismatch = (start[header_context] != header_start)
                         | (count_minus1[header_context] != header_count_minus1)
                         | (format[header_context] != header_format);
  assign header_context_ok = (|ctx_target[8*header_context +: 8]) & !(header_open & header_mismatch);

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
