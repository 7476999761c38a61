// Undo log and restore. Every payload beat writes the old value of each half-row it updates into the undo
// macro of that half (word = row), one edge after the lanes load it. When a packet that wrote the buffer
// fails, the restore waits for the pipeline to empty and then copies back exactly the half-rows that the
// packet logged, one row per cycle, reading the undo macros and writing the bank in the next cycle.
module undo_log (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   log_halves,
  input  logic [7:0]   log_row,
  input  logic [255:0] log_data,

  input  logic         restore_start,
  input  logic [7:0]   restore_first_row,
  input  logic         restore_format,
  input  logic [9:0]   restore_last_beat,
  input  logic         pipe_empty,

  output logic         restore_busy,
  output logic         restore_finishing,
  output logic         restore_write_valid,
  output logic [7:0]   restore_write_row,
  output logic [1:0]   restore_write_halves,
  output logic [255:0] restore_data
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    COPY = 2'd2,
    LAST = 2'd3
  } restore_state_t;

  restore_state_t state;
  logic [7:0] copy_row;
  logic [9:0] remaining;
  logic       format;
  logic [1:0] copy_halves;
  logic       copy_last;

  // A BF16 beat logged a whole row, an FP32 beat one half, so an odd FP32 count ends on half 0
  assign copy_halves = (format | (remaining != 10'd1)) ? 2'b11 : 2'b01;
  assign copy_last = format ? (remaining == 10'd1) : (remaining <= 10'd2);

  // unit clock gate
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | restore_start | reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state <= IDLE;
      restore_write_valid <= 1'b0;
    end else begin
      restore_write_valid <= state == COPY;
      case (state)
        IDLE: begin
          if (restore_start)
            state <= WAIT;
        end
        WAIT: begin
          if (pipe_empty)
            state <= COPY;
        end
        COPY: begin
          if (copy_last)
            state <= LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // copy position
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (unit_clk),
    .enable      (restore_start | (state == COPY) | reset),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (state == COPY) begin
      copy_row <= copy_row + 8'd1;
      remaining <= remaining - ((format | (remaining == 10'd1)) ? 10'd1 : 10'd2);
      restore_write_row <= copy_row;
      restore_write_halves <= copy_halves;
    end else begin
      copy_row <= restore_first_row;
      remaining <= restore_last_beat + 10'd1;
      format <= restore_format;
    end
  end

  assign restore_busy = state != IDLE;
  assign restore_finishing = state == LAST;

  // undo macros
  for (genvar h = 0; h < 2; h++) begin : g_undo
    logic copy_read;

    assign copy_read = (state == COPY) & copy_halves[h];

    undo_macro u_macro (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (log_halves[h] | copy_read),
      .write_enable (log_halves[h]),
      .address      (log_halves[h] ? log_row : copy_row),
      .write_data   (log_data[128*h +: 128]),
      .read_data    (restore_data[128*h +: 128])
    );

    a_log_or_copy : assert property (@(posedge clk) disable iff (reset) !(log_halves[h] & copy_read));
  end

endmodule
