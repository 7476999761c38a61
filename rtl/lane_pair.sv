// Two adder lanes with their share of the forward mux, history registers and new-operand selection.
// The load enable and the forward select are registered here at e2, next to the lanes, so neither the
// stall nor the select has to cross the block in the cycle in which it is used. Every lane of a touched
// half-row loads, and a lane whose bytes are not kept adds -0.0.
module lane_pair #(
  parameter int PAIR = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pair_active,
  input  logic         load_next,
  input  logic [4:0]   select_next,
  input  logic         history_capture,
  input  logic [63:0]  read_data,

  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_format,

  output logic [63:0]  old_operand,
  output logic [63:0]  sum
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // pair clock gate
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_active | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // load enable, registered next to the lanes
  logic load;

  always_ff @(posedge pair_clk) begin
    if (reset)
      load <= 1'b0;
    else
      load <= load_next;
  end

  // forward select
  logic select_clk;
  logic [4:0] select;

  clock_gate u_select_gate (
    .clk         (pair_clk),
    .enable      (load_next | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= select_next;
  end

  // history registers, the last two sums written from this pair
  logic history_clk;
  logic [63:0] history1;
  logic [63:0] history2;

  clock_gate u_history_gate (
    .clk         (pair_clk),
    .enable      (history_capture | reset),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history1 <= sum;
    history2 <= history1;
  end

  // lanes
  logic [63:0] sum_next;

  for (genvar j = 0; j < 2; j++) begin : g_lane
    localparam int ELEMENT = 2 * PAIR + j;
    localparam int HALF_ELEMENT = ELEMENT % 4;

    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] beat_value;
    logic        kept;
    logic        sum_valid_next;
    logic        sum_valid;

    // flat AND-OR forward mux
    assign old_value = ({32{select[0]}} & read_data[32*j +: 32])
                     | ({32{select[1]}} & sum_next[32*j +: 32])
                     | ({32{select[2]}} & sum[32*j +: 32])
                     | ({32{select[3]}} & history1[32*j +: 32])
                     | ({32{select[4]}} & history2[32*j +: 32]);

    // BF16 widened exactly, or the FP32 element of this lane's place in the half-row
    assign beat_value = beat_format ? {beat_data[16*ELEMENT +: 16], 16'h0000} : beat_data[32*HALF_ELEMENT +: 32];
    assign kept = beat_format ? (&beat_keep[2*ELEMENT +: 2]) : (&beat_keep[4*HALF_ELEMENT +: 4]);
    assign new_value = kept ? beat_value : NEGATIVE_ZERO;

    fp32_lane u_lane (
      .clk            (pair_clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .load           (load),
      .old_value      (old_value),
      .new_value      (new_value),
      .old_operand    (old_operand[32*j +: 32]),
      .sum_valid_next (sum_valid_next),
      .sum_next       (sum_next[32*j +: 32]),
      .sum_valid      (sum_valid),
      .sum            (sum[32*j +: 32])
    );

    // The lane's own valids must agree with the row tags that steer the forward mux and the write
    a_lane_valid : assert property (
      @(posedge clk) disable iff (reset)
      sum_valid == history_capture
    );
  end

endmodule
