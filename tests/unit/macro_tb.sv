// Unit bench of the macro wrappers: accesses against a reference, and the clock edges at each macro pin
module macro_tb;

  localparam int RANDOM_CYCLES = 4000;
  localparam int IDLE_CYCLES = 1999;
  localparam int SHIFT_CYCLES = 64;

  logic clk;
  logic scan_en;

  // register file wrapper
  logic        acc_read_enable;
  logic [6:0]  acc_read_address;
  logic [63:0] acc_read_data;
  logic        acc_write_enable;
  logic [6:0]  acc_write_address;
  logic [63:0] acc_write_data;
  logic [63:0] acc_write_mask;

  // The gate enables follow the port enables here, so each edge at a pin is an access.
  acc_macro u_acc (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (acc_read_enable),
    .read_clock_enable  (acc_read_enable),
    .read_address       (acc_read_address),
    .read_data          (acc_read_data),
    .write_enable       (acc_write_enable),
    .write_clock_enable (acc_write_enable),
    .write_address      (acc_write_address),
    .write_data         (acc_write_data),
    .write_mask         (acc_write_mask)
  );

  // undo RAM wrapper
  logic         undo_enable;
  logic         undo_write_enable;
  logic [7:0]   undo_address;
  logic [127:0] undo_write_data;
  logic [127:0] undo_read_data;

  undo_macro u_undo (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (undo_enable),
    .write_enable (undo_write_enable),
    .address      (undo_address),
    .write_data   (undo_write_data),
    .read_data    (undo_read_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #200000;
    $fatal(1, "FAIL watchdog at %0t", $time);
  end

  // edges at the macro clock pins
  int read_edges;
  int write_edges;
  int undo_edges;
  int start_read_edges;
  int start_write_edges;
  int start_undo_edges;

  // Every macro edge must be a rising edge of clk. A gate on the inverted clock moves the access half a cycle
  // early, which a same-word read and write on one edge show only as new data instead of old.
  always @(posedge u_acc.u_ram.rclk) begin
    read_edges <= read_edges + 1;
    if (!clk)
      $fatal(1, "FAIL rclk rose while clk was low at %0t", $time);
  end

  always @(posedge u_acc.u_ram.wclk) begin
    write_edges <= write_edges + 1;
    if (!clk)
      $fatal(1, "FAIL wclk rose while clk was low at %0t", $time);
  end

  always @(posedge u_undo.u_ram.clk) begin
    undo_edges <= undo_edges + 1;
    if (!clk)
      $fatal(1, "FAIL undo clk rose while clk was low at %0t", $time);
  end

  // reference
  logic [63:0]  acc_model [128];
  logic [127:0] undo_model [256];
  logic [63:0]  acc_expected;
  logic [127:0] undo_expected;
  bit           acc_expected_valid;
  bit           undo_expected_valid;
  int           expected_read_edges;
  int           expected_write_edges;
  int           expected_undo_edges;

  // stimulus
  logic [31:0] random_state;
  int          errors;
  int          cycles;
  int          accesses;
  int          idle_read_edges;
  int          idle_write_edges;
  int          idle_undo_edges;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] random_64();
    return {next_random(), next_random()};
  endfunction

  task automatic report_error(string what, logic [127:0] seen, logic [127:0] expected);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d %s: got %0h, expected %0h", cycles, what, seen, expected);
  endtask

  task automatic report_count(string what, int seen, int expected);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d %s: got %0d, expected %0d", cycles, what, seen, expected);
  endtask

  task automatic idle_inputs();
    acc_read_enable = 1'b0;
    acc_write_enable = 1'b0;
    undo_enable = 1'b0;
    undo_write_enable = 1'b0;
  endtask

  // Addresses and data keep toggling while the enables are low, so only the enables can open a gate.
  task automatic random_fields();
    acc_read_address = next_random()[6:0];
    acc_write_address = next_random()[6:0];
    acc_write_data = random_64();
    acc_write_mask = random_64();
    undo_address = next_random()[7:0];
    undo_write_data = {random_64(), random_64()};
  endtask

  // Advance the reference by the inputs of the coming edge. A read and a write of one word on one edge return the
  // old word, so the read goes first.
  task automatic model_edge();
    if (acc_read_enable) begin
      acc_expected = acc_model[acc_read_address];
      acc_expected_valid = 1'b1;
    end
    if (acc_write_enable)
      acc_model[acc_write_address] = (acc_model[acc_write_address] & ~acc_write_mask)
                                   | (acc_write_data & acc_write_mask);
    if (undo_enable & undo_write_enable)
      undo_model[undo_address] = undo_write_data;
    if (undo_enable & !undo_write_enable) begin
      undo_expected = undo_model[undo_address];
      undo_expected_valid = 1'b1;
    end
    expected_read_edges += ((acc_read_enable | scan_en) ? 1 : 0);
    expected_write_edges += ((acc_write_enable | scan_en) ? 1 : 0);
    expected_undo_edges += ((undo_enable | scan_en) ? 1 : 0);
  endtask

  // Compare outputs and edge counts after the edge just taken
  task automatic check_cycle();
    if (acc_expected_valid && acc_read_data !== acc_expected)
      report_error("register file read data", {64'd0, acc_read_data}, {64'd0, acc_expected});
    if (undo_expected_valid && undo_read_data !== undo_expected)
      report_error("undo read data", undo_read_data, undo_expected);
    if (read_edges != expected_read_edges)
      report_count("edges at rclk", read_edges, expected_read_edges);
    if (write_edges != expected_write_edges)
      report_count("edges at wclk", write_edges, expected_write_edges);
    if (undo_edges != expected_undo_edges)
      report_count("edges at the undo clk", undo_edges, expected_undo_edges);
    expected_read_edges = read_edges;
    expected_write_edges = write_edges;
    expected_undo_edges = undo_edges;
    cycles++;
  endtask

  // Inputs change just after the rising edge, so the falling edge sees them stable
  task automatic clock_cycle();
    model_edge();
    @(posedge clk);
    #1;
    check_cycle();
  endtask

  initial begin
    random_state = 32'h1357_9bdf;
    errors = 0;
    cycles = 0;
    accesses = 0;
    scan_en = 1'b0;
    idle_inputs();
    random_fields();

    @(posedge clk);
    #1;
    start_read_edges = read_edges;
    start_write_edges = write_edges;
    start_undo_edges = undo_edges;
    expected_read_edges = read_edges;
    expected_write_edges = write_edges;
    expected_undo_edges = undo_edges;
    acc_expected_valid = 1'b0;
    undo_expected_valid = 1'b0;

    // fill both macros with whole words
    for (int word = 0; word < 256; word++) begin
      random_fields();
      acc_write_enable = word < 128;
      acc_write_address = 7'(word);
      acc_write_mask = '1;
      undo_enable = 1'b1;
      undo_write_enable = 1'b1;
      undo_address = 8'(word);
      clock_cycle();
    end
    idle_inputs();

    // random accesses, partial masks and same-word read and write included
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      logic [31:0] choice;
      random_fields();
      choice = next_random();
      acc_read_enable = choice[1:0] == 2'd0;
      acc_write_enable = choice[3:2] == 2'd0;
      if (choice[6:4] == 3'd0)
        acc_read_address = acc_write_address;
      if (choice[8:7] == 2'd0)
        acc_write_mask = '1;
      undo_enable = choice[10:9] == 2'd0;
      undo_write_enable = choice[11];
      accesses += int'(acc_read_enable) + int'(acc_write_enable) + int'(undo_enable);
      clock_cycle();
    end
    idle_inputs();

    // idle window, no access and no edge at any macro pin
    idle_read_edges = read_edges;
    idle_write_edges = write_edges;
    idle_undo_edges = undo_edges;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      random_fields();
      clock_cycle();
    end
    idle_read_edges = read_edges - idle_read_edges;
    idle_write_edges = write_edges - idle_write_edges;
    idle_undo_edges = undo_edges - idle_undo_edges;
    $display("idle window of %0d cycles: %0d edges at rclk, %0d at wclk, %0d at the undo clk", IDLE_CYCLES,
             idle_read_edges, idle_write_edges, idle_undo_edges);
    if (idle_read_edges != 0 || idle_write_edges != 0 || idle_undo_edges != 0)
      report_count("edges in the idle window", idle_read_edges + idle_write_edges + idle_undo_edges, 0);

    // scan shift opens every gate, the enables stay low so the contents stay
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      random_fields();
      clock_cycle();
    end
    scan_en = 1'b0;

    // read back every word
    for (int word = 0; word < 256; word++) begin
      random_fields();
      acc_read_enable = word < 128;
      acc_read_address = 7'(word);
      undo_enable = 1'b1;
      undo_write_enable = 1'b0;
      undo_address = 8'(word);
      clock_cycle();
    end
    idle_inputs();
    clock_cycle();

    if (errors > 0)
      $fatal(1, "FAIL %0d errors in %0d cycles", errors, cycles);
    $display("PASS %0d cycles, %0d random accesses, edges at rclk %0d, wclk %0d, undo clk %0d", cycles, accesses,
             read_edges - start_read_edges, write_edges - start_write_edges, undo_edges - start_undo_edges);
    $finish;
  end

endmodule
