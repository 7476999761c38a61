// Drains completed contexts one at a time in completion order. After popping a context we wait 8 cycles, so
// that every write of the completing packet is in the macros, then send a header beat and read each beat's
// half-rows on a port that receive leaves free (a BF16 row in one read, an FP32 row in two). The macro output
// goes, rounded for BF16, straight into a slot of tx_egress reserved at the read, and every read queues a
// clear of what it read. The context is idle once its last clear is written.
module drain (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         queue_valid,
  input  logic [3:0]   queue_context,
  input  logic [7:0]   queue_start,
  input  logic [7:0]   queue_count_minus1,
  input  logic         queue_format,
  input  logic [7:0]   queue_contributions,
  output logic         drain_pop,
  output logic         drain_done,
  output logic [3:0]   drain_context,
  output logic         drain_active,

  input  logic         restore_busy,

  input  logic         tx_space,
  output logic         tx_reserve,
  output logic         push_valid,
  output logic [127:0] push_data,
  output logic         push_last,

  output logic         read_request,
  output logic [7:0]   read_row,
  output logic [1:0]   read_halves,
  input  logic         read_grant,
  input  logic [511:0] bank_read_data,

  output logic         clear_request,
  output logic [7:0]   clear_row,
  output logic [1:0]   clear_halves,
  input  logic         clear_grant
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    WAIT = 3'd1,
    HEADER = 3'd2,
    ROWS = 3'd3,
    FINISH = 3'd4
  } drain_state_t;

  drain_state_t state;
  logic [2:0]   wait_count;
  logic [7:0]   start;
  logic [7:0]   count_minus1;
  logic         format;
  logic [7:0]   contributions;
  logic [7:0]   offset;
  logic         half;
  logic         header_issue;
  logic         read_issue;
  logic         last_beat;
  logic         clear_space;
  logic [2:0]   clear_count;

  assign drain_pop = (state == IDLE) & queue_valid & !restore_busy;
  assign header_issue = (state == HEADER) & tx_space & !restore_busy;
  assign read_request = (state == ROWS) & tx_space & clear_space & !restore_busy;
  assign read_issue = read_request & read_grant;
  assign read_row = start + offset;
  assign read_halves = {format | half, format | !half};
  assign last_beat = (offset == count_minus1) & (format | half);
  assign tx_reserve = header_issue | read_issue;
  assign drain_active = state != IDLE;

  // unit clock gate
  logic unit_clk;
  logic push_pending;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | queue_valid | push_pending | (clear_count != 3'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // sequence
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (drain_pop)
            state <= WAIT;
        end
        WAIT: begin
          if (&wait_count)
            state <= HEADER;
        end
        HEADER: begin
          if (header_issue)
            state <= ROWS;
        end
        ROWS: begin
          if (read_issue & last_beat)
            state <= FINISH;
        end
        default: begin
          if (drain_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // context fields, latched at the pop
  logic context_clk;

  clock_gate u_context_gate (
    .clk         (unit_clk),
    .enable      (drain_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    drain_context <= queue_context;
    start <= queue_start;
    count_minus1 <= queue_count_minus1;
    format <= queue_format;
    contributions <= queue_contributions;
  end

  // position
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (unit_clk),
    .enable      (drain_pop | (state == WAIT) | header_issue | read_issue | reset),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (state == WAIT)
      wait_count <= wait_count + 3'd1;
    else
      wait_count <= 3'd0;
    if (header_issue) begin
      offset <= 8'd0;
      half <= 1'b0;
    end else if (read_issue) begin
      if (format | half)
        offset <= offset + 8'd1;
      half <= !half & !format;
    end
  end

  // beat descriptor for the push one edge after the read
  logic push_header;
  logic push_bf16;
  logic push_bank;
  logic push_half;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= tx_reserve;
    end
  end

  always_ff @(posedge position_clk) begin
    push_header <= header_issue;
    push_bf16 <= format;
    push_bank <= read_row[0];
    push_half <= half;
    push_last <= read_issue & last_beat;
  end

  // beat data
  logic [255:0] row_data;
  logic [127:0] bf16_data;
  logic [127:0] header_data;

  assign row_data = push_bank ? bank_read_data[511:256] : bank_read_data[255:0];

  for (genvar e = 0; e < 8; e++) begin : g_round
    bf16_round u_round (
      .fp32 (row_data[32*e +: 32]),
      .bf16 (bf16_data[16*e +: 16])
    );
  end

  assign header_data = {88'd0, contributions, count_minus1, 6'd0, 1'b0, format, start, 4'd0, drain_context};

  always_comb begin
    if (push_header)
      push_data = header_data;
    else if (push_bf16)
      push_data = bf16_data;
    else if (push_half)
      push_data = row_data[255:128];
    else
      push_data = row_data[127:0];
  end

  assign push_valid = push_pending;

  // clear queue
  logic [7:0] clear_entry_row [4];
  logic [1:0] clear_entry_halves [4];
  logic       clear_entry_last [4];
  logic [1:0] clear_head;
  logic [1:0] clear_tail;
  logic       clear_clk;

  assign clear_space = clear_count != 3'd4;
  assign clear_request = clear_count != 3'd0;
  assign clear_row = clear_entry_row[clear_head];
  assign clear_halves = clear_entry_halves[clear_head];
  assign drain_done = clear_grant & clear_entry_last[clear_head];

  clock_gate u_clear_gate (
    .clk         (unit_clk),
    .enable      (read_issue | clear_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      clear_head <= 2'd0;
      clear_tail <= 2'd0;
      clear_count <= 3'd0;
    end else begin
      if (read_issue)
        clear_tail <= clear_tail + 2'd1;
      if (clear_grant)
        clear_head <= clear_head + 2'd1;
      clear_count <= clear_count + {2'd0, read_issue} - {2'd0, clear_grant};
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_clear_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clear_clk),
      .enable      ((read_issue & (clear_tail == 2'(q))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0] entry_row;
    logic [1:0] entry_halves;
    logic       entry_last;

    always_ff @(posedge entry_clk) begin
      entry_row <= read_row;
      entry_halves <= read_halves;
      entry_last <= last_beat;
    end

    assign clear_entry_row[q] = entry_row;
    assign clear_entry_halves[q] = entry_halves;
    assign clear_entry_last[q] = entry_last;
  end

  a_clear_no_overflow : assert property (
    @(posedge clk) disable iff (reset)
    !(read_issue & (clear_count == 3'd4))
  );

endmodule
