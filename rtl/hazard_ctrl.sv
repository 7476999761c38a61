// Row tags of the receive pipeline and the row compare that chooses where each half-row's old value comes from.
// A beat in e1 is compared with every older update of the same half-row whose write its read can miss: the
// adder's stage 3 (d = 3), the write register (d = 4) and the two history registers (d = 5 and 6). The lane
// pairs register the resulting one-hot select at e2, so the 256-bit forward mux is driven from flops.
module hazard_ctrl (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       issue_valid,
  input  logic [7:0] issue_row,
  input  logic [1:0] issue_halves,

  output logic [1:0] e1_halves,
  output logic [7:0] e1_row,
  output logic [9:0] forward_select,
  output logic [1:0] e3_halves,
  output logic [7:0] e3_row,
  output logic [1:0] e6_halves,
  output logic [7:0] e6_row,
  output logic [1:0] half_active,
  output logic       pipe_empty
);

  // one-hot select positions
  localparam int SELECT_MEMORY = 0;
  localparam int SELECT_STAGE3 = 1;
  localparam int SELECT_WRITE = 2;
  localparam int SELECT_HISTORY1 = 3;
  localparam int SELECT_HISTORY2 = 4;

  // row tags of stages e1 to e6
  logic [6:1][1:0] halves;
  logic [7:0] row [1:6];
  logic [7:0] history_row [0:1];
  logic [1:0] history_recent;
  logic       any_valid;

  assign any_valid = (|halves[1]) | (|halves[2]) | (|halves[3]) | (|halves[4]) | (|halves[5]) | (|halves[6]);

  // unit clock gate
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (issue_valid | any_valid | (|history_recent) | reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      halves <= '0;
      history_recent <= 2'b00;
    end else begin
      halves <= {halves[5:1], issue_halves & {2{issue_valid}}};
      history_recent <= halves[6];
    end
  end

  // row tags load only behind a valid beat
  for (genvar s = 1; s <= 6; s++) begin : g_row
    logic row_clk;
    logic row_enable;
    logic [7:0] row_in;

    if (s == 1) begin : g_first
      assign row_enable = issue_valid;
      assign row_in = issue_row;
    end else begin : g_next
      assign row_enable = |halves[s-1];
      assign row_in = row[s-1];
    end

    clock_gate u_row_gate (
      .clk         (unit_clk),
      .enable      (row_enable | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [7:0] row_tag;

    always_ff @(posedge row_clk) begin
      row_tag <= row_in;
    end

    assign row[s] = row_tag;
  end

  // history tags per half
  for (genvar h = 0; h < 2; h++) begin : g_history
    logic history_clk;

    clock_gate u_history_gate (
      .clk         (unit_clk),
      .enable      (halves[6][h] | reset),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    logic [7:0] history_tag;

    always_ff @(posedge history_clk) begin
      history_tag <= row[6];
    end

    assign history_row[h] = history_tag;
  end

  // row compare for the beat in e1
  for (genvar h = 0; h < 2; h++) begin : g_compare
    logic match_stage3;
    logic match_write;
    logic match_history;
    logic match_recent;
    logic [4:0] select;

    assign match_stage3 = halves[4][h] & (row[4] == row[1]);
    assign match_write = halves[5][h] & (row[5] == row[1]);
    assign match_history = halves[6][h] & (row[6] == row[1]);
    // The last write went into history 1 at the previous edge. It moves on to history 2 at the next edge
    // only if another write of this half is made then.
    assign match_recent = history_recent[h] & (history_row[h] == row[1]);

    always_comb begin
      select = 5'b00000;
      if (match_stage3)
        select[SELECT_STAGE3] = 1'b1;
      else if (match_write)
        select[SELECT_WRITE] = 1'b1;
      else if (match_history)
        select[SELECT_HISTORY1] = 1'b1;
      else if (match_recent & halves[6][h])
        select[SELECT_HISTORY2] = 1'b1;
      else if (match_recent)
        select[SELECT_HISTORY1] = 1'b1;
      else
        select[SELECT_MEMORY] = 1'b1;
    end

    assign forward_select[5*h +: 5] = select;
    assign half_active[h] = halves[1][h] | halves[2][h] | halves[3][h] | halves[4][h] | halves[5][h] | halves[6][h];
  end

  assign e1_halves = halves[1];
  assign e1_row = row[1];
  assign e3_halves = halves[3];
  assign e3_row = row[3];
  assign e6_halves = halves[6];
  assign e6_row = row[6];
  assign pipe_empty = !any_valid;

  // Two updates of one half-row never meet in the adder loop closer than d = 3
  a_no_close_update : assert property (
    @(posedge clk) disable iff (reset)
    !((|(halves[1] & halves[2])) & (row[1] == row[2])) & !((|(halves[1] & halves[3])) & (row[1] == row[3]))
  );

endmodule
