// Bench-only stand-in for sync_2ff: a change of d since the last edge is taken at this edge or,
// at random, one edge later (never two), which is how a metastable first stage can resolve
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic held = 1'b0;
  int unsigned state = 32'h1234_5678;

  always_ff @(posedge clk) begin
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    if (d !== meta && state[7] && !held) begin
      meta <= meta;
      held <= 1'b1;
    end else begin
      meta <= d;
      held <= 1'b0;
    end
    q <= meta;
  end

endmodule
