// Unit bench of fp32_lane and bf16_round against the generated vectors
module lane_tb;

  localparam int MAX_WORDS = 1 << 16;
  localparam int RESET_AT_FIRST = 1000;
  localparam int RESET_AT_SECOND = 5000;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        load;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] old_operand;
  logic        sum_valid_next;
  logic [31:0] sum_next;
  logic        sum_valid;
  logic [31:0] sum;
  logic [31:0] round_input;
  logic [15:0] round_output;

  fp32_lane u_lane (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load           (load),
    .old_value      (old_value),
    .new_value      (new_value),
    .old_operand    (old_operand),
    .sum_valid_next (sum_valid_next),
    .sum_next       (sum_next),
    .sum_valid      (sum_valid),
    .sum            (sum)
  );

  bf16_round u_round (
    .fp32 (round_input),
    .bf16 (round_output)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Vectors
  logic [31:0] lane_words [MAX_WORDS];
  logic [31:0] round_words [MAX_WORDS];
  string       lane_file;
  string       round_file;
  int          lane_count;
  int          round_count;

  // Pipeline model
  logic        model_operand_valid;
  logic        model_align_valid;
  logic        model_normalize_valid;
  logic        model_sum_valid;
  int          model_operand_index;
  int          model_align_index;
  int          model_normalize_index;
  int          model_sum_index;
  logic [31:0] model_operand;
  logic        sum_known;
  logic [31:0] sum_held;

  // Stimulus state
  int          next_index;
  int          retry[$];
  bit          checked [MAX_WORDS];
  int          gap;
  int          errors;
  int          sums_checked;
  int          cycles;
  logic [31:0] random_state;
  int          index_driven;
  int          reset_cycles;
  bit          first_reset_done;
  bit          second_reset_done;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [31:0] lane_old(int index);
    return lane_words[1 + 3 * index];
  endfunction

  function automatic logic [31:0] lane_new(int index);
    return lane_words[2 + 3 * index];
  endfunction

  function automatic logic [31:0] lane_sum(int index);
    return lane_words[3 + 3 * index];
  endfunction

  task automatic report_error(string what, int index, logic [31:0] seen, logic [31:0] expected);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d %s vector %0d (%08x + %08x): got %08x, expected %08x", cycles, what, index,
               lane_old(index), lane_new(index), seen, expected);
  endtask

  // Advance the model by the edge just taken, then compare every output
  task automatic check_edge(logic edge_load, logic edge_reset, logic [31:0] edge_old, int edge_index);
    if (edge_reset && (model_operand_valid || model_align_valid || model_normalize_valid)) begin
      if (model_normalize_valid)
        retry.push_back(model_normalize_index);
      if (model_align_valid)
        retry.push_back(model_align_index);
      if (model_operand_valid)
        retry.push_back(model_operand_index);
    end
    if (edge_reset && edge_load)
      retry.push_back(edge_index);

    model_sum_valid = model_normalize_valid & ~edge_reset;
    model_sum_index = model_normalize_index;
    model_normalize_valid = model_align_valid & ~edge_reset;
    model_normalize_index = model_align_index;
    model_align_valid = model_operand_valid & ~edge_reset;
    model_align_index = model_operand_index;
    model_operand_valid = edge_load & ~edge_reset;
    model_operand_index = edge_index;
    if (edge_load || edge_reset)
      model_operand = edge_old;

    if (old_operand !== model_operand)
      report_error("old_operand", model_operand_index, old_operand, model_operand);

    if (sum_valid_next !== model_normalize_valid)
      report_error("sum_valid_next", model_normalize_index, {31'd0, sum_valid_next}, {31'd0, model_normalize_valid});
    else if (model_normalize_valid && sum_next !== lane_sum(model_normalize_index))
      report_error("sum_next", model_normalize_index, sum_next, lane_sum(model_normalize_index));

    if (sum_valid !== model_sum_valid) begin
      report_error("sum_valid", model_sum_index, {31'd0, sum_valid}, {31'd0, model_sum_valid});
    end
    else if (model_sum_valid) begin
      if (sum !== lane_sum(model_sum_index))
        report_error("sum", model_sum_index, sum, lane_sum(model_sum_index));
      checked[model_sum_index] = 1'b1;
      sums_checked++;
      sum_known = 1'b1;
      sum_held = sum;
    end
    else if (edge_reset) begin
      sum_known = 1'b0;
    end
    else if (sum_known && sum !== sum_held) begin
      report_error("sum held", model_sum_index, sum, sum_held);
    end
  endtask

  task automatic clock_edge(logic edge_load, logic edge_reset, int edge_index);
    logic [31:0] edge_old;
    edge_old = old_value;
    @(negedge clk);
    cycles++;
    check_edge(edge_load, edge_reset, edge_old, edge_index);
  endtask

  // Drive one cycle of inputs and take its edge
  task automatic drive_cycle(logic cycle_load, logic cycle_reset, int index);
    load = cycle_load;
    reset = cycle_reset;
    if (cycle_load) begin
      old_value = lane_old(index);
      new_value = lane_new(index);
    end
    else begin
      old_value = next_random();
      new_value = next_random();
    end
    clock_edge(cycle_load, cycle_reset, index);
  endtask

  initial begin
    errors = 0;
    sums_checked = 0;
    cycles = 0;
    random_state = 32'h2545F491;
    if (!$value$plusargs("lane_vectors=%s", lane_file))
      lane_file = "tests/cases/fp32_lane.hex";
    if (!$value$plusargs("round_vectors=%s", round_file))
      round_file = "tests/cases/fp32_bf16.hex";
    $readmemh(lane_file, lane_words);
    $readmemh(round_file, round_words);
    lane_count = int'(lane_words[0]);
    round_count = int'(round_words[0]);
    if (lane_count <= 0 || 1 + 3 * lane_count > MAX_WORDS || round_count <= 0 || 1 + 2 * round_count > MAX_WORDS)
      $fatal(1, "vector files %s and %s are missing or malformed", lane_file, round_file);

    // BF16 rounding
    for (int index = 0; index < round_count; index++) begin
      round_input = round_words[1 + 2 * index];
      #1;
      if (round_output !== round_words[2 + 2 * index][15:0]) begin
        errors++;
        if (errors <= 20)
          $display("ERROR bf16_round vector %0d: %08x gave %04x, expected %04x", index, round_input, round_output,
                   round_words[2 + 2 * index][15:0]);
      end
    end

    // Reset
    scan_en = 1'b0;
    model_operand_valid = 1'b0;
    model_align_valid = 1'b0;
    model_normalize_valid = 1'b0;
    model_sum_valid = 1'b0;
    sum_known = 1'b0;
    @(negedge clk);
    for (int step = 0; step < 4; step++)
      drive_cycle(1'b0, 1'b1, 0);

    // Stream with back-to-back loads, idle gaps and two resets in flight
    next_index = 0;
    first_reset_done = 1'b0;
    second_reset_done = 1'b0;
    while (next_index < lane_count || retry.size() > 0) begin
      if (retry.size() > 0) begin
        index_driven = retry.pop_front();
      end
      else begin
        index_driven = next_index;
        next_index++;
      end

      reset_cycles = 0;
      if (!first_reset_done && index_driven == RESET_AT_FIRST) begin
        first_reset_done = 1'b1;
        reset_cycles = 1;
      end
      if (!second_reset_done && index_driven == RESET_AT_SECOND) begin
        second_reset_done = 1'b1;
        reset_cycles = 2;
      end
      if (reset_cycles > 0) begin
        drive_cycle(1'b1, 1'b1, index_driven);
        for (int step = 1; step < reset_cycles; step++)
          drive_cycle(1'b0, 1'b1, 0);
        continue;
      end

      drive_cycle(1'b1, 1'b0, index_driven);

      // Fill the pipeline ahead of each reset
      gap = int'(next_random() % 20);
      if (gap < 10)
        gap = 0;
      else if (gap < 14)
        gap = 1;
      else if (gap < 17)
        gap = 2;
      else if (gap < 19)
        gap = 3 + int'(next_random() % 4);
      else
        gap = 12;
      if (index_driven >= RESET_AT_FIRST - 3 && index_driven < RESET_AT_FIRST)
        gap = 0;
      if (index_driven >= RESET_AT_SECOND - 3 && index_driven < RESET_AT_SECOND)
        gap = 0;
      for (int step = 0; step < gap; step++)
        drive_cycle(1'b0, 1'b0, 0);
    end

    // Drain
    for (int step = 0; step < 8; step++)
      drive_cycle(1'b0, 1'b0, 0);

    for (int index = 0; index < lane_count; index++) begin
      if (!checked[index]) begin
        errors++;
        if (errors <= 20)
          $display("ERROR vector %0d never came out", index);
      end
    end

    if (errors > 0)
      $fatal(1, "FAIL %0d errors, %0d sums checked, %0d rounding vectors", errors, sums_checked, round_count);
    $display("PASS %0d lane vectors (%0d sums checked in %0d cycles, 2 resets in flight), %0d rounding vectors",
             lane_count, sums_checked, cycles, round_count);
    $finish;
  end

endmodule
