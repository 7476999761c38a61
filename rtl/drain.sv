// Drains completed contexts one at a time in completion order, starting 8 cycles after the pop so that every
// write of the completing packet is in the macros. After the header beat we read the beats in order, the next one
// on ports that receive leaves free and the one after it as well when its ports are free too (two consecutive
// beats never share a port). The macro output goes, rounded for BF16, straight into tx_egress slots reserved at
// the read, and the beats read are cleared in the same order, up to two a cycle, when their write ports are free.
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
  input  logic         tx_space_pair,
  output logic [1:0]   tx_reserve,
  output logic         push_valid,
  output logic         push_pair,
  output logic [127:0] push_data,
  output logic [127:0] push_next_data,
  output logic         push_last,

  output logic         read_request,
  output logic [7:0]   read_row,
  output logic [1:0]   read_halves,
  input  logic         read_grant,
  output logic         next_read_request,
  output logic [7:0]   next_read_row,
  output logic [1:0]   next_read_halves,
  input  logic         next_read_grant,
  input  logic [511:0] bank_read_data,

  output logic         clear_request,
  output logic [7:0]   clear_row,
  output logic [1:0]   clear_halves,
  input  logic         clear_grant,
  output logic         next_clear_request,
  output logic [7:0]   next_clear_row,
  output logic [1:0]   next_clear_halves,
  input  logic         next_clear_grant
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
  logic         header_issue;
  logic [2:0]   clear_count;

  assign drain_pop = (state == IDLE) & queue_valid & !restore_busy;
  assign header_issue = (state == HEADER) & tx_space & !restore_busy;
  assign drain_active = state != IDLE;

  // read position, beat k is (offset, half) in FP32 and offset in BF16
  logic [7:0] read_offset;
  logic       read_half;
  logic       read_last;
  logic       next_read_last;

  assign read_row = start + read_offset;
  assign read_halves = {format | read_half, format | !read_half};
  assign next_read_row = read_row + {7'd0, format | read_half};
  assign next_read_halves = {format | !read_half, format | read_half};
  assign read_last = (read_offset == count_minus1) & (format | read_half);
  assign next_read_last = format ? (read_offset + 8'd1 == count_minus1)
                                 : (!read_half & (read_offset == count_minus1));

  // The clear window holds at most four beats, so a read of two needs room for two.
  assign read_request = (state == ROWS) & tx_space & (clear_count != 3'd4) & !restore_busy;
  assign next_read_request = read_request & !read_last & tx_space_pair & (clear_count <= 3'd2);
  assign tx_reserve = header_issue ? 2'd1 : {1'b0, read_grant} + {1'b0, next_read_grant};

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
          if ((read_grant & read_last) | (next_read_grant & next_read_last))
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

  // read position
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (unit_clk),
    .enable      (drain_pop | (state == WAIT) | header_issue | read_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (state == WAIT)
      wait_count <= wait_count + 3'd1;
    else
      wait_count <= 3'd0;
    if (header_issue) begin
      read_offset <= 8'd0;
      read_half <= 1'b0;
    end else if (!read_grant) begin
      read_offset <= read_offset;
    end else if (format) begin
      read_offset <= read_offset + {6'd0, next_read_grant, !next_read_grant};
    end else if (next_read_grant) begin
      read_offset <= read_offset + 8'd1;
    end else begin
      read_offset <= read_offset + {7'd0, read_half};
      read_half <= !read_half;
    end
  end

  // beat descriptors for the push one edge after the read
  logic push_header;
  logic push_bf16;
  logic push_bank;
  logic push_half;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= tx_reserve != 2'd0;
    end
  end

  always_ff @(posedge position_clk) begin
    push_header <= header_issue;
    push_pair <= next_read_grant;
    push_bf16 <= format;
    push_bank <= read_row[0];
    push_half <= read_half;
    push_last <= (read_grant & read_last) | (next_read_grant & next_read_last);
  end

  // beat data
  logic [127:0] half_bank [4];
  logic [127:0] rounded [2];
  logic [127:0] header_data;
  logic         next_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign half_bank[2*b+h] = bank_read_data[256*b + 128*h +: 128];
    end

    for (genvar e = 0; e < 8; e++) begin : g_round
      bf16_round u_round (
        .fp32 (bank_read_data[256*b + 32*e +: 32]),
        .bf16 (rounded[b][16*e +: 16])
      );
    end
  end

  assign header_data = {88'd0, contributions, count_minus1, 6'd0, 1'b0, format, start, 4'd0, drain_context};

  // The beat after an FP32 half 0 is half 1 of the same row, after a half 1 it is half 0 of the next row,
  // which sits in the other bank.
  assign next_bank = push_bank ^ push_half;

  always_comb begin
    if (push_header)
      push_data = header_data;
    else if (push_bf16)
      push_data = rounded[push_bank];
    else
      push_data = half_bank[{push_bank, push_half}];
  end

  always_comb begin
    if (push_bf16)
      push_next_data = rounded[!push_bank];
    else
      push_next_data = half_bank[{next_bank, !push_half}];
  end

  assign push_valid = push_pending;

  // clear window, the beats read and not yet cleared
  logic [7:0] clear_offset;
  logic       clear_half;
  logic       clear_last;
  logic       next_clear_last;
  logic       clear_clk;

  assign clear_request = clear_count != 3'd0;
  assign next_clear_request = clear_count >= 3'd2;
  assign clear_row = start + clear_offset;
  assign clear_halves = {format | clear_half, format | !clear_half};
  assign next_clear_row = clear_row + {7'd0, format | clear_half};
  assign next_clear_halves = {format | !clear_half, format | clear_half};
  assign clear_last = (clear_offset == count_minus1) & (format | clear_half);
  assign next_clear_last = format ? (clear_offset + 8'd1 == count_minus1)
                                  : (!clear_half & (clear_offset == count_minus1));
  assign drain_done = (clear_grant & clear_last) | (next_clear_grant & next_clear_last);

  clock_gate u_clear_gate (
    .clk         (unit_clk),
    .enable      (header_issue | read_grant | clear_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset)
      clear_count <= 3'd0;
    else
      clear_count <= clear_count + {2'd0, read_grant} + {2'd0, next_read_grant}
                                 - {2'd0, clear_grant} - {2'd0, next_clear_grant};
  end

  always_ff @(posedge clear_clk) begin
    if (header_issue) begin
      clear_offset <= 8'd0;
      clear_half <= 1'b0;
    end else if (!clear_grant) begin
      clear_offset <= clear_offset;
    end else if (format) begin
      clear_offset <= clear_offset + {6'd0, next_clear_grant, !next_clear_grant};
    end else if (next_clear_grant) begin
      clear_offset <= clear_offset + 8'd1;
    end else begin
      clear_offset <= clear_offset + {7'd0, clear_half};
      clear_half <= !clear_half;
    end
  end

  a_clear_window : assert property (
    @(posedge clk) disable iff (reset)
    (clear_count <= 3'd4) & !(next_clear_grant & !clear_grant) & !(next_read_grant & !read_grant)
  );

  a_clear_after_read : assert property (
    @(posedge clk) disable iff (reset)
    !(clear_grant & (clear_count == 3'd0)) & !(next_clear_grant & (clear_count < 3'd2))
  );

endmodule
