// Receive side of the slice: the boundary register (e0), packet tracking and the e1 and e2 beat registers.
// A header is checked against the context table in the cycle it is accepted, so that rx_tready, a flop, is
// already low for the first payload beat of a packet that must wait for a drain. That beat stays on the bus
// until the wait is over. The only payload beat held in e0 is a first payload beat that would follow the
// previous packet's update of one of its half-rows at d = 2, for one cycle. The verdict is taken when the
// rx_tlast beat leaves e0.
module rx_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_crc_err,

  output logic [3:0]   incoming_context,
  output logic [7:0]   incoming_start,
  output logic [7:0]   incoming_count_minus1,
  output logic         incoming_format,
  input  logic         incoming_table_ok,
  input  logic         incoming_blocked,
  input  logic [15:0]  incoming_block_mask,
  input  logic [15:0]  busy_next,

  input  logic [1:0]   e1_halves,
  input  logic [7:0]   e1_row,

  input  logic         sweep_active,
  input  logic         sweep_finishing,
  input  logic         restore_busy,
  input  logic         restore_finishing,

  output logic         issue_valid,
  output logic [7:0]   issue_row,
  output logic [1:0]   issue_halves,

  output logic [127:0] e2_data,
  output logic [15:0]  e2_keep,
  output logic         e2_format,

  output logic         verdict_valid,
  output logic         verdict_good,
  output logic [3:0]   verdict_context,
  output logic [7:0]   verdict_start,
  output logic [7:0]   verdict_count_minus1,
  output logic         verdict_format,
  output logic         restore_start,
  output logic [9:0]   restore_last_beat,

  output logic         payload_waiting,
  output logic         event_good_packet,
  output logic         event_crc_error,
  output logic         event_rule_error
);

  // boundary register state
  logic         e0_valid;
  logic         e0_hold;
  logic         e0_header;
  logic         e0_last;
  logic         e0_crc;
  logic         e0_ok;
  logic [15:0]  e0_block_mask;
  logic [127:0] e0_data;
  logic [15:0]  e0_keep;
  logic         expect_header;
  logic         first_pending;
  logic         drain_wait;
  logic         e1_valid;

  logic accept;
  logic e0_leave;
  logic e0_stay;
  logic header_leave;
  logic payload_leave;

  assign accept = rx_tvalid & rx_tready;
  assign e0_leave = e0_valid & !e0_hold;
  assign e0_stay = e0_valid & e0_hold;
  assign header_leave = e0_leave & e0_header;
  assign payload_leave = e0_leave & !e0_header;

  // unit clock gate
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (rx_tvalid | e0_valid | e1_valid | event_good_packet | event_crc_error | event_rule_error | reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // header checks on the bus
  logic incoming_ok;
  logic incoming_waits;

  assign incoming_context = rx_tdata[3:0];
  assign incoming_start = rx_tdata[15:8];
  assign incoming_format = rx_tdata[16];
  assign incoming_count_minus1 = rx_tdata[31:24];
  assign incoming_ok = !rx_tdata[17] & incoming_table_ok & !rx_tlast;
  assign incoming_waits = incoming_ok & incoming_blocked;

  // header in e0
  logic [3:0] header_context;
  logic [7:0] header_start;
  logic [7:0] header_count_minus1;
  logic       header_format;
  logic       header_waits;
  logic       first_overlap;

  assign header_context = e0_data[3:0];
  assign header_start = e0_data[15:8];
  assign header_format = e0_data[16];
  assign header_count_minus1 = e0_data[31:24];
  assign header_waits = e0_ok & (|(e0_block_mask & busy_next));

  // d = 2: the first payload beat would enter e1 two edges after the beat now in e1
  assign first_overlap = (e1_row == header_start) & (|(e1_halves & {header_format, 1'b1}));

  // packet registers
  logic        packet_clk;
  logic        packet_ok;
  logic [3:0]  packet_context;
  logic [7:0]  packet_start;
  logic [7:0]  packet_count_minus1;
  logic        packet_format;
  logic [15:0] packet_block_mask;
  logic [9:0]  packet_last_beat;
  logic        packet_waits;

  clock_gate u_packet_gate (
    .clk         (unit_clk),
    .enable      (header_leave | reset),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_ok <= e0_ok;
    packet_context <= header_context;
    packet_start <= header_start;
    packet_count_minus1 <= header_count_minus1;
    packet_format <= header_format;
    packet_block_mask <= e0_block_mask;
    if (header_format)
      packet_last_beat <= {2'b00, header_count_minus1};
    else
      packet_last_beat <= {1'b0, header_count_minus1, 1'b1};
  end

  assign packet_waits = packet_ok & (|(packet_block_mask & busy_next));

  // payload beat position
  logic       position_clk;
  logic [7:0] beat_row;
  logic       beat_half;
  logic [9:0] beat_index;
  logic       past_end;
  logic       partial_seen;
  logic       beat_last_expected;
  logic       beat_writes;
  logic [3:0] fp32_partial;
  logic [7:0] bf16_partial;
  logic       partial_now;

  assign beat_last_expected = beat_index == packet_last_beat;
  assign beat_writes = packet_ok & !past_end;

  for (genvar i = 0; i < 4; i++) begin : g_fp32_keep
    assign fp32_partial[i] = (|e0_keep[4*i +: 4]) & !(&e0_keep[4*i +: 4]);
  end

  for (genvar i = 0; i < 8; i++) begin : g_bf16_keep
    assign bf16_partial[i] = e0_keep[2*i] ^ e0_keep[2*i+1];
  end

  assign partial_now = packet_format ? (|bf16_partial) : (|fp32_partial);

  clock_gate u_position_gate (
    .clk         (unit_clk),
    .enable      (e0_leave | reset),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (header_leave) begin
      beat_row <= header_start;
      beat_half <= 1'b0;
      beat_index <= 10'd0;
      past_end <= 1'b0;
      partial_seen <= 1'b0;
    end else if (payload_leave) begin
      beat_index <= beat_index + 10'd1;
      past_end <= past_end | beat_last_expected;
      partial_seen <= partial_seen | partial_now;
      if (packet_format | beat_half)
        beat_row <= beat_row + 8'd1;
      beat_half <= !beat_half & !packet_format;
    end
  end

  // beat leaving e0 towards the buffer
  assign issue_valid = payload_leave & beat_writes;
  assign issue_row = beat_row;
  assign issue_halves = {packet_format | beat_half, packet_format | !beat_half};

  // verdict at the rx_tlast beat
  logic short_packet;
  logic partial_packet;

  assign short_packet = !past_end & !beat_last_expected;
  assign partial_packet = partial_seen | partial_now;
  assign verdict_valid = e0_leave & e0_last;
  assign verdict_good = !e0_header & packet_ok & !e0_crc & !partial_packet & !short_packet & !past_end;
  assign verdict_context = packet_context;
  assign verdict_start = packet_start;
  assign verdict_count_minus1 = packet_count_minus1;
  assign verdict_format = packet_format;
  assign restore_start = verdict_valid & !e0_header & packet_ok & !verdict_good;
  assign restore_last_beat = past_end ? packet_last_beat : beat_index;

  // input hold and drain wait, decided one beat ahead
  logic block_next;
  logic conflict_next;
  logic payload_hold_next;
  logic wait_next;

  assign block_next = (sweep_active & !sweep_finishing) | restore_start | (restore_busy & !restore_finishing);
  assign conflict_next = first_pending & e0_valid & e0_ok & first_overlap;
  assign payload_hold_next = accept & conflict_next;

  // Until its first payload beat is taken, a packet waits on the header's check: the one on the bus in the
  // cycle the header is accepted, then the one registered with the header in e0, then the packet's own.
  // The bus check arrives late, so it meets only the last gates in front of the rx_tready flop.
  logic wait_held;
  logic ready_accept;
  logic ready_idle;
  logic ready_next;

  assign wait_held = first_pending & ((e0_valid & e0_header) ? header_waits : packet_waits);
  assign wait_next = accept ? (expect_header & incoming_waits) : wait_held;
  assign ready_accept = !block_next & !conflict_next & !(expect_header & incoming_waits);
  assign ready_idle = !block_next & !wait_held;
  assign ready_next = accept ? ready_accept : ready_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_tready <= 1'b0;
      e0_valid <= 1'b0;
      e0_hold <= 1'b0;
      drain_wait <= 1'b0;
      expect_header <= 1'b1;
      first_pending <= 1'b0;
      e1_valid <= 1'b0;
    end else begin
      rx_tready <= ready_next;
      e0_valid <= e0_stay | accept;
      e0_hold <= block_next | payload_hold_next;
      drain_wait <= wait_next;
      e1_valid <= issue_valid;
      if (accept) begin
        expect_header <= rx_tlast;
        first_pending <= expect_header & !rx_tlast;
      end
    end
  end

  // boundary data
  logic e0_clk;

  clock_gate u_e0_gate (
    .clk         (unit_clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    e0_data <= rx_tdata;
    e0_keep <= rx_tkeep;
    e0_last <= rx_tlast;
    e0_crc <= rx_crc_err;
    e0_header <= expect_header;
  end

  // header check results, loaded with headers only
  logic e0_check_clk;

  clock_gate u_e0_check_gate (
    .clk         (unit_clk),
    .enable      ((accept & expect_header) | reset),
    .test_enable (scan_en),
    .gated_clk   (e0_check_clk)
  );

  always_ff @(posedge e0_check_clk) begin
    e0_ok <= incoming_ok;
    e0_block_mask <= incoming_block_mask;
  end

  // e1 and e2 beat registers
  logic         e1_clk;
  logic         e2_clk;
  logic [127:0] e1_data;
  logic [15:0]  e1_keep;
  logic         e1_format;

  clock_gate u_e1_gate (
    .clk         (unit_clk),
    .enable      (issue_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_data <= e0_data;
    e1_keep <= e0_keep;
    e1_format <= packet_format;
  end

  clock_gate u_e2_gate (
    .clk         (unit_clk),
    .enable      (e1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_data <= e1_data;
    e2_keep <= e1_keep;
    e2_format <= e1_format;
  end

  // events and status
  assign payload_waiting = (e0_valid & !e0_header & e0_hold) | drain_wait;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      event_good_packet <= 1'b0;
      event_crc_error <= 1'b0;
      event_rule_error <= 1'b0;
    end else begin
      event_good_packet <= verdict_valid & verdict_good;
      event_crc_error <= verdict_valid & !verdict_good & e0_crc;
      event_rule_error <= verdict_valid & !verdict_good & !e0_crc;
    end
  end

  // Every payload beat leaves e0 at most one cycle after the edge that accepted it, so with the seven edges
  // from e0 to the write no beat takes more than 8 cycles to its write.
  a_payload_hold_short : assert property (
    @(posedge clk) disable iff (reset)
    payload_leave |-> $past(accept) || $past(accept, 2)
  );

  // the first payload beat of a waiting packet stays on the bus
  a_wait_not_accepted : assert property (
    @(posedge clk) disable iff (reset)
    !(accept & wait_held)
  );

endmodule
