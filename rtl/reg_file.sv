// Core side of the register port. When the synchronized request is seen with no access open, the
// command is copied from the bridge flops and decoded, and the access is performed in the next
// cycle, or for a window read when the core returns window_done. core_ack rises with core_rdata and
// falls after the request falls, and a request that falls before its access is performed is dropped.
module reg_file #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         bridge_req,
  input  logic         bridge_we,
  input  logic [11:0]  bridge_addr,
  input  logic [31:0]  bridge_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic [127:0] ctx_target,
  input  logic [511:0] ctx_status,
  input  logic         sweep_active,
  input  logic         restore_active,
  input  logic         drain_active,
  input  logic         payload_waiting,
  input  logic [4:0]   drain_queue_depth,
  input  logic         event_good_packet,
  input  logic         event_crc_error,
  input  logic         event_rule_error,
  input  logic         event_drain_done,
  input  logic         event_wait_cycle,
  output logic         window_req,
  output logic [7:0]   window_row,
  output logic [2:0]   window_element,
  input  logic         window_done,
  input  logic [31:0]  window_data
);

  localparam logic [31:0] ID_VALUE = 32'h494E_5201;

  // request synchronizer
  logic request;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (request)
  );

  // unit clock gate
  logic decode_active;
  logic perform_active;
  logic window_pending;
  logic [4:0] counter_event;
  logic unit_enable;
  logic unit_clk;

  assign counter_event = {event_wait_cycle, event_drain_done, event_rule_error, event_crc_error, event_good_packet};
  assign unit_enable = reset | request | decode_active | perform_active | window_pending | core_ack | (|counter_event);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // command capture
  // No reset on these flops and none in their gate enable, so the bridge fields are only sampled
  // while the synchronized request qualifies them.
  logic start;
  logic command_clk;
  logic command_write;
  logic [9:0] command_word;
  logic [7:0] command_data;

  assign start = request & !decode_active & !perform_active & !window_pending & !core_ack & !reset;

  clock_gate u_command_gate (
    .clk         (unit_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= bridge_we;
    command_word <= bridge_addr[11:2];
    command_data <= bridge_wdata[7:0];
  end

  // address decode
  // Registered, so the write enables and the read select come straight from flops at 850 MHz.
  logic [3:0] index;
  logic misc_page;
  logic target_page;
  logic status_page;
  logic decode_clk;
  logic read_misc;
  logic read_target;
  logic read_status;
  logic [4:0] counter_select;
  logic page_select;
  logic [15:0] target_select;

  assign index = command_word[3:0];
  assign misc_page = command_word[9:4] == 6'h00;
  assign target_page = command_word[9:4] == 6'h04;
  assign status_page = command_word[9:4] == 6'h05;

  clock_gate u_decode_gate (
    .clk         (unit_clk),
    .enable      (decode_active),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    read_misc <= misc_page;
    read_target <= target_page;
    read_status <= status_page;
    page_select <= command_write & misc_page & (index == 4'hC);
    for (int i = 0; i < 5; i++) begin
      counter_select[i] <= command_write & misc_page & (index == 4'(i + 4));
    end
    for (int c = 0; c < 16; c++) begin
      target_select[c] <= command_write & target_page & (index == 4'(c));
    end
  end

  // access sequence
  logic window_read;
  logic perform_register;
  logic perform_window;
  logic perform;

  assign window_read = command_word[9] & !command_write;
  assign perform_register = perform_active & request & !reset;
  assign perform_window = window_pending & request & window_done & !reset;
  assign perform = perform_register | perform_window;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      decode_active <= 1'b0;
      perform_active <= 1'b0;
      window_pending <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      decode_active <= start;
      perform_active <= decode_active & !window_read;
      window_pending <= request & ((decode_active & window_read) | (window_pending & !window_done));
      core_ack <= perform | (core_ack & request);
    end
  end

  // window request
  logic [1:0] window_page;

  assign window_req = window_pending;
  assign window_row = {window_page, command_word[8:3]};
  assign window_element = command_word[2:0];

  // counters
  logic [31:0] counter [5];
  logic [4:0] counter_write;

  for (genvar i = 0; i < 5; i++) begin : counter_group
    logic counter_clk;
    logic [31:0] count;

    assign counter_write[i] = perform_register & counter_select[i];
    assign counter[i] = count;

    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (counter_event[i] | counter_write[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // a write in the cycle of an event wins
    always_ff @(posedge counter_clk) begin
      if (reset | counter_write[i]) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end
  end

  // window page
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      window_page <= '0;
    end else if (perform_register & page_select) begin
      window_page <= command_data[1:0];
    end
  end

  // context targets
  logic [7:0] target [16];

  for (genvar c = 0; c < 16; c++) begin : target_group
    logic target_write;
    logic target_clk;
    logic [7:0] value;

    assign target_write = perform_register & target_select[c];
    assign target[c] = value;
    assign ctx_target[8*c +: 8] = value;

    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (target_write | reset),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= command_data;
      end
    end
  end

  // read multiplexer
  logic [31:0] misc_data;
  logic [31:0] register_data;

  always_comb begin
    case (index)
      4'h0: misc_data = ID_VALUE;
      4'h1: misc_data = {23'd0, drain_queue_depth, payload_waiting, drain_active, restore_active, sweep_active};
      4'h2: misc_data = {28'd0, 4'(LANES)};
      4'h4: misc_data = counter[0];
      4'h5: misc_data = counter[1];
      4'h6: misc_data = counter[2];
      4'h7: misc_data = counter[3];
      4'h8: misc_data = counter[4];
      4'hC: misc_data = {30'd0, window_page};
      default: misc_data = '0;
    endcase
  end

  always_comb begin
    register_data = '0;
    if (read_misc) begin
      register_data = misc_data;
    end
    if (read_target) begin
      register_data = {24'd0, target[index]};
    end
    if (read_status) begin
      register_data = ctx_status[32*index +: 32];
    end
  end

  // read data
  // Not reset, because the bridge may still be capturing it when a core reset starts.
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (unit_clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (window_pending) begin
      core_rdata <= window_data;
    end else begin
      core_rdata <= register_data;
    end
  end

endmodule
