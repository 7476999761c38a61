// FP32 adder lane of the accumulation pipeline
// Stage 1 flushes subnormal inputs, orders the operands by exponent and aligns the smaller one with a sticky bit,
// and stage 2 adds, normalizes and decides the rounding, which leaves stage 3 only the rounding increment, the
// exponent sum and the pack. We keep stage 3 that short because its result goes back through the forward mux into
// the operand registers within one cycle, and we write the carries as prefix trees so that mapping starts shallow.
module fp32_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        load,
  input  logic [31:0] old_value,
  input  logic [31:0] new_value,
  output logic [31:0] old_operand,
  output logic        sum_valid_next,
  output logic [31:0] sum_next,
  output logic        sum_valid,
  output logic [31:0] sum
);

  // Kogge-Stone sum
  // carry_in joins after the prefix tree, two gates from the sum, because the rounding carry arrives late.
  function automatic logic [27:0] prefix_sum(logic [27:0] left, logic [27:0] right, logic carry_in);
    logic [27:0] half_sum;
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    half_sum = left ^ right;
    generate_bits = left & right;
    propagate_bits = half_sum;
    for (int span = 1; span < 28; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ~(~propagate_bits << span);
    end
    prefix_sum = half_sum ^ {generate_bits[26:0] | (propagate_bits[26:0] & {27{carry_in}}), carry_in};
  endfunction

  // Prefix AND, bit i set when bits i down to 0 are all set
  function automatic logic [22:0] ones_through(logic [22:0] bits);
    logic [22:0] result;
    result = bits;
    for (int span = 1; span < 23; span = span * 2)
      result = result & ~(~result << span);
    ones_through = result;
  endfunction

  // Stage valids
  logic operand_valid;
  logic align_valid;
  logic normalize_valid;

  always_ff @(posedge clk) begin
    operand_valid <= load & ~reset;
    align_valid <= operand_valid & ~reset;
    normalize_valid <= align_valid & ~reset;
    sum_valid <= normalize_valid & ~reset;
  end

  assign sum_valid_next = normalize_valid;

  // Operand registers
  logic        operand_clk;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= old_value;
    operand_b <= new_value;
  end

  assign old_operand = operand_a;

  // Unpack and flush
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        normal_a;
  logic        normal_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;

  assign sign_a = operand_a[31];
  assign sign_b = operand_b[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign normal_a = |exponent_a;
  assign normal_b = |exponent_b;
  assign fraction_a = normal_a ? operand_a[22:0] : 23'd0;
  assign fraction_b = normal_b ? operand_b[22:0] : 23'd0;
  assign nan_a = (&exponent_a) & (|operand_a[22:0]);
  assign nan_b = (&exponent_b) & (|operand_b[22:0]);
  assign inf_a = (&exponent_a) & ~(|operand_a[22:0]);
  assign inf_b = (&exponent_b) & ~(|operand_b[22:0]);

  // Order by exponent
  // The swap looks at exponents only, to keep the fraction compare off the alignment path. With equal exponents
  // nothing is shifted, and the late swap below puts the larger fraction on the left.
  logic [27:0] difference_ab;
  logic [27:0] difference_ba;
  logic        b_exponent_larger;
  logic [7:0]  exponent_difference;
  logic [23:0] mantissa_large;
  logic [23:0] mantissa_small;
  logic        reverse;

  assign difference_ab = prefix_sum({20'd0, exponent_a}, {20'hFFFFF, ~exponent_b}, 1'b1);
  assign difference_ba = prefix_sum({20'd0, exponent_b}, {20'hFFFFF, ~exponent_a}, 1'b1);
  assign b_exponent_larger = difference_ab[8];
  assign exponent_difference = b_exponent_larger ? difference_ba[7:0] : difference_ab[7:0];
  assign mantissa_large = b_exponent_larger ? {normal_b, fraction_b} : {normal_a, fraction_a};
  assign mantissa_small = b_exponent_larger ? {normal_a, fraction_a} : {normal_b, fraction_b};
  assign reverse = (exponent_a == exponent_b) & (fraction_b > fraction_a);

  // Align with sticky
  // An operand 26 or more binades below the other never changes the rounded sum, so differences of 32 and above
  // simply clear it after the shifter, off the path of the shift amount.
  logic [49:0] aligned;
  logic        far;
  logic [26:0] small_window;

  assign aligned = {mantissa_small, 26'd0} >> exponent_difference[4:0];
  assign far = |exponent_difference[7:5];
  assign small_window = far ? 27'd0 : {aligned[49:24], |aligned[23:0]};

  // Stage 1 registers
  logic        align_clk;
  logic [23:0] large_mantissa;
  logic [26:0] small_mantissa;
  logic [7:0]  large_exponent;
  logic        large_sign;
  logic        subtract;
  logic        align_nan;
  logic        align_inf;

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (operand_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    large_mantissa <= reverse ? mantissa_small : mantissa_large;
    small_mantissa <= reverse ? {mantissa_large, 3'd0} : small_window;
    large_exponent <= b_exponent_larger ? exponent_b : exponent_a;
    large_sign <= (b_exponent_larger | reverse) ? sign_b : sign_a;
    subtract <= sign_a ^ sign_b;
    align_nan <= nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
    align_inf <= inf_a | inf_b;
  end

  // Add or subtract
  // The larger magnitude is always on the left, so the difference is never negative. The +1 of the two's
  // complement goes into the left operand's low bit, which is always zero, so that subtract does not also
  // load the prefix tree's carry input.
  logic [27:0] sum_raw;

  assign sum_raw = prefix_sum({1'b0, large_mantissa, 2'd0, subtract}, {1'b0, small_mantissa} ^ {28{subtract}}, 1'b0);

  // Normalize
  // The zero flags of the next 8, 4 and 2 bits are shifted along with the sum, so each shift step waits for a
  // single mux instead of a fresh OR tree.
  logic [35:0] sum_padded;
  logic [27:0] zero_8;
  logic [27:0] zero_4;
  logic [27:0] zero_2;
  logic [27:0] shifted_16;
  logic [27:0] zero_8_16;
  logic [27:0] zero_4_16;
  logic [27:0] zero_2_16;
  logic [27:0] shifted_8;
  logic [27:0] zero_4_8;
  logic [27:0] zero_2_8;
  logic [27:0] shifted_4;
  logic [27:0] zero_2_4;
  logic [27:0] shifted_2;
  logic [27:0] normalized;
  logic [4:0]  leading_zeros;
  logic        raw_zero;

  assign sum_padded = {sum_raw, 8'd0};

  for (genvar position = 0; position < 28; position++) begin : g_zero_flags
    assign zero_8[position] = ~(|sum_padded[position + 8 -: 8]);
    assign zero_4[position] = ~(|sum_padded[position + 8 -: 4]);
    assign zero_2[position] = ~(|sum_padded[position + 8 -: 2]);
  end

  assign leading_zeros[4] = ~(|sum_raw[27:12]);
  assign shifted_16 = leading_zeros[4] ? {sum_raw[11:0], 16'd0} : sum_raw;
  assign zero_8_16 = leading_zeros[4] ? {zero_8[11:0], 16'hFFFF} : zero_8;
  assign zero_4_16 = leading_zeros[4] ? {zero_4[11:0], 16'hFFFF} : zero_4;
  assign zero_2_16 = leading_zeros[4] ? {zero_2[11:0], 16'hFFFF} : zero_2;

  assign leading_zeros[3] = zero_8_16[27];
  assign shifted_8 = leading_zeros[3] ? {shifted_16[19:0], 8'd0} : shifted_16;
  assign zero_4_8 = leading_zeros[3] ? {zero_4_16[19:0], 8'hFF} : zero_4_16;
  assign zero_2_8 = leading_zeros[3] ? {zero_2_16[19:0], 8'hFF} : zero_2_16;

  assign leading_zeros[2] = zero_4_8[27];
  assign shifted_4 = leading_zeros[2] ? {shifted_8[23:0], 4'd0} : shifted_8;
  assign zero_2_4 = leading_zeros[2] ? {zero_2_8[23:0], 4'hF} : zero_2_8;

  assign leading_zeros[1] = zero_2_4[27];
  assign shifted_2 = leading_zeros[1] ? {shifted_4[25:0], 2'd0} : shifted_4;

  assign leading_zeros[0] = ~shifted_2[27];
  assign normalized = leading_zeros[0] ? {shifted_2[26:0], 1'b0} : shifted_2;
  assign raw_zero = ~(|sum_raw);

  // Exponent flags and rounding decision
  // The result exponent is large_exponent + 1 - leading_zeros, summed in stage 3 together with the rounding
  // carry. A result at or below zero is flushed, and only exact results can land there. Before rounding, the
  // exponent can pass 254 only when a sum with exponent 254 carries out.
  logic [27:0] exponent_plus_two;
  logic        underflow;
  logic        overflow;
  logic        round_up;
  logic        result_sign;
  logic        force_special;

  assign exponent_plus_two = prefix_sum({20'd0, large_exponent}, 28'd2, 1'b0);
  assign underflow = ~(|large_exponent[7:5]) & (leading_zeros > large_exponent[4:0]);
  assign overflow = (large_exponent == 8'd254) & sum_raw[27];
  assign round_up = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign result_sign = raw_zero ? large_sign & ~subtract : large_sign;
  assign force_special = align_nan | align_inf | overflow;

  // Stage 2 registers
  logic        normalize_clk;
  logic [22:0] fraction;
  logic [7:0]  exponent_base;
  logic [4:0]  shift_count;
  logic        increment;
  logic        sign_field;
  logic        exponent_clear;
  logic        exponent_max;
  logic        fraction_clear;
  logic        fraction_quiet;

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (align_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    fraction <= normalized[26:4];
    exponent_base <= exponent_plus_two[7:0];
    shift_count <= leading_zeros;
    increment <= round_up;
    sign_field <= result_sign & ~align_nan;
    exponent_clear <= raw_zero | underflow;
    exponent_max <= force_special;
    fraction_clear <= force_special | raw_zero | underflow;
    fraction_quiet <= align_nan;
  end

  // Round and pack
  // exponent_base holds large_exponent + 2, so adding ~shift_count and the carry gives large_exponent + 1 -
  // leading_zeros + carry modulo 256. A carry out of the fraction leaves it zero, so a carry from 254 lands on
  // infinity.
  logic [22:0] fraction_ones;
  logic        carry;
  logic [22:0] fraction_rounded;
  logic [27:0] exponent_rounded;

  assign fraction_ones = ones_through(fraction);
  assign carry = increment & fraction_ones[22];
  assign fraction_rounded = fraction ^ ({fraction_ones[21:0], 1'b1} & {23{increment}});
  assign exponent_rounded = prefix_sum({20'd0, exponent_base}, {23'h7FFFFF, ~shift_count}, carry);

  assign sum_next[31] = sign_field;
  assign sum_next[30:23] = (exponent_rounded[7:0] & ~{8{exponent_clear}}) | {8{exponent_max}};
  assign sum_next[22:0] = (fraction_rounded & ~{23{fraction_clear}}) | {fraction_quiet, 22'd0};

  // Write register
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (normalize_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sum <= sum_next;
  end

endmodule
