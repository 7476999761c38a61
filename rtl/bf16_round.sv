// FP32 to BF16 rounding of the drain, round to nearest even
module bf16_round (
  input  logic [31:0] fp32,
  output logic [15:0] bf16
);

  logic nan;
  logic subnormal;
  logic round_up;

  assign nan = (&fp32[30:23]) & (|fp32[22:0]);
  assign subnormal = ~(|fp32[30:23]);
  assign round_up = fp32[15] & ((|fp32[14:0]) | fp32[16]);

  // A carry out of the fraction moves into the exponent, so the largest values round to infinity on their own.
  // An infinity has a zero fraction and never rounds.
  always_comb begin
    if (nan)
      bf16 = 16'h7FC0;
    else if (subnormal)
      bf16 = {fp32[31], 15'd0};
    else
      bf16 = fp32[31:16] + {15'd0, round_up};
  end

endmodule
