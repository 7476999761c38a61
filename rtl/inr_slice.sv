// Receive-side in-network reduction slice: sums FP32 and BF16 packets into a 256-row accumulation buffer,
// undoes packets that fail, and drains completed reductions rounded to their format on the transmit stream.
module inr_slice #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_crc_err,

  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic         tx_tlast,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Only eight lanes are built. Any other value stops elaboration at this missing module.
  if (LANES != 8) begin : g_lanes_check
    inr_slice_supports_lanes_8_only u_lanes_check ();
  end

  // scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // reset synchronizers
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset;
  logic cfg_reset;

  sync_2ff u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  sync_2ff u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign cfg_reset = !cfg_reset_n;

  // register port
  logic         bridge_req;
  logic         bridge_we;
  logic [11:0]  bridge_addr;
  logic [31:0]  bridge_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic [127:0] ctx_target;
  logic [511:0] ctx_status;
  logic         sweep_active;
  logic         sweep_finishing;
  logic         restore_busy;
  logic         restore_finishing;
  logic         drain_active;
  logic         payload_waiting;
  logic [4:0]   queue_depth;
  logic         event_good_packet;
  logic         event_crc_error;
  logic         event_rule_error;
  logic         drain_done;
  logic         event_drain_done;
  logic         window_req;
  logic [7:0]   window_row;
  logic [2:0]   window_element;
  logic         window_done;
  logic [31:0]  window_data;

  reg_bridge u_reg_bridge (
    .clk          (cfg_clk),
    .reset        (cfg_reset),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_req   (bridge_req),
    .bridge_we    (bridge_we),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .bridge_req        (bridge_req),
    .bridge_we         (bridge_we),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .ctx_target        (ctx_target),
    .ctx_status        (ctx_status),
    .sweep_active      (sweep_active),
    .restore_active    (restore_busy),
    .drain_active      (drain_active),
    .payload_waiting   (payload_waiting),
    .drain_queue_depth (queue_depth),
    .event_good_packet (event_good_packet),
    .event_crc_error   (event_crc_error),
    .event_rule_error  (event_rule_error),
    .event_drain_done  (event_drain_done),
    .event_wait_cycle  (payload_waiting),
    .window_req        (window_req),
    .window_row        (window_row),
    .window_element    (window_element),
    .window_done       (window_done),
    .window_data       (window_data)
  );

  // receive
  logic [3:0]   incoming_context;
  logic [7:0]   incoming_start;
  logic [7:0]   incoming_count_minus1;
  logic         incoming_format;
  logic         incoming_table_ok;
  logic         incoming_blocked;
  logic [15:0]  incoming_block_mask;
  logic [15:0]  busy_next;
  logic [1:0]   e1_halves;
  logic [7:0]   e1_row;
  logic         issue_valid;
  logic [7:0]   issue_row;
  logic [1:0]   issue_halves;
  logic [127:0] e2_data;
  logic [15:0]  e2_keep;
  logic         e2_format;
  logic         verdict_valid;
  logic         verdict_good;
  logic [3:0]   verdict_context;
  logic [7:0]   verdict_start;
  logic [7:0]   verdict_count_minus1;
  logic         verdict_format;
  logic         restore_start;
  logic [9:0]   restore_last_beat;

  rx_ingress u_rx_ingress (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .rx_tvalid             (rx_tvalid),
    .rx_tready             (rx_tready),
    .rx_tdata              (rx_tdata),
    .rx_tkeep              (rx_tkeep),
    .rx_tlast              (rx_tlast),
    .rx_crc_err            (rx_crc_err),
    .incoming_context      (incoming_context),
    .incoming_start        (incoming_start),
    .incoming_count_minus1 (incoming_count_minus1),
    .incoming_format       (incoming_format),
    .incoming_table_ok     (incoming_table_ok),
    .incoming_blocked      (incoming_blocked),
    .incoming_block_mask   (incoming_block_mask),
    .busy_next             (busy_next),
    .e1_halves             (e1_halves),
    .e1_row                (e1_row),
    .sweep_active          (sweep_active),
    .sweep_finishing       (sweep_finishing),
    .restore_busy          (restore_busy),
    .restore_finishing     (restore_finishing),
    .issue_valid           (issue_valid),
    .issue_row             (issue_row),
    .issue_halves          (issue_halves),
    .e2_data               (e2_data),
    .e2_keep               (e2_keep),
    .e2_format             (e2_format),
    .verdict_valid         (verdict_valid),
    .verdict_good          (verdict_good),
    .verdict_context       (verdict_context),
    .verdict_start         (verdict_start),
    .verdict_count_minus1  (verdict_count_minus1),
    .verdict_format        (verdict_format),
    .restore_start         (restore_start),
    .restore_last_beat     (restore_last_beat),
    .payload_waiting       (payload_waiting),
    .event_good_packet     (event_good_packet),
    .event_crc_error       (event_crc_error),
    .event_rule_error      (event_rule_error)
  );

  // contexts and drain queue
  logic       drain_pop;
  logic [3:0] drain_context;
  logic       queue_valid;
  logic [3:0] queue_context;
  logic [7:0] queue_start;
  logic [7:0] queue_count_minus1;
  logic       queue_format;
  logic [7:0] queue_contributions;

  context_table u_context_table (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .incoming_context      (incoming_context),
    .incoming_start        (incoming_start),
    .incoming_count_minus1 (incoming_count_minus1),
    .incoming_format       (incoming_format),
    .incoming_table_ok     (incoming_table_ok),
    .incoming_blocked      (incoming_blocked),
    .incoming_block_mask   (incoming_block_mask),
    .busy_next             (busy_next),
    .ctx_target            (ctx_target),
    .verdict_good          (verdict_valid & verdict_good),
    .verdict_context       (verdict_context),
    .verdict_start         (verdict_start),
    .verdict_count_minus1  (verdict_count_minus1),
    .verdict_format        (verdict_format),
    .drain_pop             (drain_pop),
    .drain_done            (drain_done),
    .drain_context         (drain_context),
    .queue_valid           (queue_valid),
    .queue_context         (queue_context),
    .queue_start           (queue_start),
    .queue_count_minus1    (queue_count_minus1),
    .queue_format          (queue_format),
    .queue_contributions   (queue_contributions),
    .queue_depth           (queue_depth),
    .ctx_status            (ctx_status)
  );

  // row compare and forward select
  logic [9:0] forward_select;
  logic [1:0] e3_halves;
  logic [7:0] e3_row;
  logic [1:0] e6_halves;
  logic [7:0] e6_row;
  logic [1:0] half_active;
  logic       pipe_empty;

  hazard_ctrl u_hazard_ctrl (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_row      (issue_row),
    .issue_halves   (issue_halves),
    .e1_halves      (e1_halves),
    .e1_row         (e1_row),
    .forward_select (forward_select),
    .e3_halves      (e3_halves),
    .e3_row         (e3_row),
    .e6_halves      (e6_halves),
    .e6_row         (e6_row),
    .half_active    (half_active),
    .pipe_empty     (pipe_empty)
  );

  // lanes
  logic [255:0] read_data;
  logic [255:0] old_operand;
  logic [255:0] sum;

  for (genvar p = 0; p < LANES / 2; p++) begin : g_pair
    localparam int HALF = p / 2;

    lane_pair #(
      .PAIR (p)
    ) u_lane_pair (
      .clk             (core_clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .pair_active     (half_active[HALF]),
      .load_next       (e1_halves[HALF]),
      .select_next     (forward_select[5*HALF +: 5]),
      .history_capture (e6_halves[HALF]),
      .read_data       (read_data[64*p +: 64]),
      .beat_data       (e2_data),
      .beat_keep       (e2_keep),
      .beat_format     (e2_format),
      .old_operand     (old_operand[64*p +: 64]),
      .sum             (sum[64*p +: 64])
    );
  end

  // accumulation buffer
  logic         drain_read_request;
  logic [7:0]   drain_read_row;
  logic [1:0]   drain_read_halves;
  logic         drain_read_grant;
  logic         drain_next_read_request;
  logic [7:0]   drain_next_read_row;
  logic [1:0]   drain_next_read_halves;
  logic         drain_next_read_grant;
  logic [511:0] bank_read_data;
  logic         clear_request;
  logic [7:0]   clear_row;
  logic [1:0]   clear_halves;
  logic         clear_grant;
  logic         next_clear_request;
  logic [7:0]   next_clear_row;
  logic [1:0]   next_clear_halves;
  logic         next_clear_grant;
  logic         restore_write_valid;
  logic [7:0]   restore_write_row;
  logic [1:0]   restore_write_halves;
  logic [255:0] restore_data;

  acc_buffer u_acc_buffer (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .rx_read_valid           (issue_valid),
    .rx_read_row             (issue_row),
    .rx_read_halves          (issue_halves),
    .e1_halves               (e1_halves),
    .e1_bank                 (e1_row[0]),
    .read_data               (read_data),
    .write_halves            (e6_halves),
    .write_row               (e6_row),
    .write_data              (sum),
    .drain_read_request      (drain_read_request),
    .drain_read_row          (drain_read_row),
    .drain_read_halves       (drain_read_halves),
    .drain_read_grant        (drain_read_grant),
    .drain_next_read_request (drain_next_read_request),
    .drain_next_read_row     (drain_next_read_row),
    .drain_next_read_halves  (drain_next_read_halves),
    .drain_next_read_grant   (drain_next_read_grant),
    .bank_read_data          (bank_read_data),
    .clear_request           (clear_request),
    .clear_row               (clear_row),
    .clear_halves            (clear_halves),
    .clear_grant             (clear_grant),
    .next_clear_request      (next_clear_request),
    .next_clear_row          (next_clear_row),
    .next_clear_halves       (next_clear_halves),
    .next_clear_grant        (next_clear_grant),
    .restore_busy            (restore_busy),
    .restore_write_valid     (restore_write_valid),
    .restore_write_row       (restore_write_row),
    .restore_write_halves    (restore_write_halves),
    .restore_data            (restore_data),
    .window_req              (window_req),
    .window_row              (window_row),
    .window_element          (window_element),
    .window_done             (window_done),
    .window_data             (window_data),
    .sweep_active            (sweep_active),
    .sweep_finishing         (sweep_finishing)
  );

  // undo log and restore
  undo_log u_undo_log (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .log_halves           (e3_halves),
    .log_row              (e3_row),
    .log_data             (old_operand),
    .restore_start        (restore_start),
    .restore_first_row    (verdict_start),
    .restore_format       (verdict_format),
    .restore_last_beat    (restore_last_beat),
    .pipe_empty           (pipe_empty),
    .restore_busy         (restore_busy),
    .restore_finishing    (restore_finishing),
    .restore_write_valid  (restore_write_valid),
    .restore_write_row    (restore_write_row),
    .restore_write_halves (restore_write_halves),
    .restore_data         (restore_data)
  );

  // drain and transmit
  logic         tx_space;
  logic         tx_space_pair;
  logic [1:0]   tx_reserve;
  logic         push_valid;
  logic         push_pair;
  logic [127:0] push_data;
  logic [127:0] push_next_data;
  logic         push_last;

  drain u_drain (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .queue_valid         (queue_valid),
    .queue_context       (queue_context),
    .queue_start         (queue_start),
    .queue_count_minus1  (queue_count_minus1),
    .queue_format        (queue_format),
    .queue_contributions (queue_contributions),
    .drain_pop           (drain_pop),
    .drain_done          (drain_done),
    .drain_context       (drain_context),
    .drain_active        (drain_active),
    .restore_busy        (restore_busy),
    .tx_space            (tx_space),
    .tx_space_pair       (tx_space_pair),
    .tx_reserve          (tx_reserve),
    .push_valid          (push_valid),
    .push_pair           (push_pair),
    .push_data           (push_data),
    .push_next_data      (push_next_data),
    .push_last           (push_last),
    .read_request        (drain_read_request),
    .read_row            (drain_read_row),
    .read_halves         (drain_read_halves),
    .read_grant          (drain_read_grant),
    .next_read_request   (drain_next_read_request),
    .next_read_row       (drain_next_read_row),
    .next_read_halves    (drain_next_read_halves),
    .next_read_grant     (drain_next_read_grant),
    .bank_read_data      (bank_read_data),
    .clear_request       (clear_request),
    .clear_row           (clear_row),
    .clear_halves        (clear_halves),
    .clear_grant         (clear_grant),
    .next_clear_request  (next_clear_request),
    .next_clear_row      (next_clear_row),
    .next_clear_halves   (next_clear_halves),
    .next_clear_grant    (next_clear_grant)
  );

  tx_egress u_tx_egress (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .tx_reserve     (tx_reserve),
    .tx_space       (tx_space),
    .tx_space_pair  (tx_space_pair),
    .push_valid     (push_valid),
    .push_pair      (push_pair),
    .push_data      (push_data),
    .push_next_data (push_next_data),
    .push_last      (push_last),
    .tx_tvalid      (tx_tvalid),
    .tx_tdata       (tx_tdata),
    .tx_tlast       (tx_tlast),
    .tx_tready      (tx_tready)
  );

  // drain completion event, registered like the others
  always_ff @(posedge core_clk) begin
    if (core_reset)
      event_drain_done <= 1'b0;
    else
      event_drain_done <= drain_done;
  end

  // A payload beat that writes is sampled by the macros 7 edges after its acceptance, or 8 after a d = 2 hold,
  // and the row tags at e6 are the ones it left e0 with.
  a_accept_to_write : assert property (
    @(posedge core_clk) disable iff (core_reset)
    $past(issue_valid, 6) |-> (e6_halves == $past(issue_halves, 6)) && (e6_row == $past(issue_row, 6))
                              && ($past(rx_tvalid & rx_tready, 7) || $past(rx_tvalid & rx_tready, 8))
  );

  a_write_issued : assert property (
    @(posedge core_clk) disable iff (core_reset)
    (|e6_halves) |-> $past(issue_valid, 6)
  );

  // No payload beat writes for a queued or draining context or into its rows
  for (genvar c = 0; c < 16; c++) begin : g_busy_check
    logic       busy;
    logic [7:0] busy_start;
    logic [7:0] busy_count_minus1;
    logic       row_inside;

    assign busy = ctx_status[32*c + 1];
    assign busy_start = ctx_status[32*c + 16 +: 8];
    assign busy_count_minus1 = ctx_status[32*c + 24 +: 8];
    assign row_inside = (issue_row >= busy_start) & (8'(issue_row - busy_start) <= busy_count_minus1);

    a_no_write_into_busy : assert property (
      @(posedge core_clk) disable iff (core_reset)
      !(issue_valid & busy & ((verdict_context == 4'(c)) | row_inside))
    );
  end

endmodule
