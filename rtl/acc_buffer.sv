// The accumulation buffer holds eight register-file macros in two banks (bank = row[0], word = row[7:1], and
// macro k of a bank holds elements 2k and 2k+1) with their port arbitration and the e2 read registers. Ports are
// arbitrated per half-bank, the two macros of one half-row, with receive first on both. The drain's next beat
// and the beat after it, then the register window, take read ports that receive leaves free, and the drain's
// clears take free write ports in the same way.
// After a core reset the sweep writes zero into every word of all eight macros.
module acc_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         rx_read_valid,
  input  logic [7:0]   rx_read_row,
  input  logic [1:0]   rx_read_halves,
  input  logic [1:0]   e1_halves,
  input  logic         e1_bank,
  output logic [255:0] read_data,

  input  logic [1:0]   write_halves,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  input  logic         drain_read_request,
  input  logic [7:0]   drain_read_row,
  input  logic [1:0]   drain_read_halves,
  output logic         drain_read_grant,
  input  logic         drain_next_read_request,
  input  logic [7:0]   drain_next_read_row,
  input  logic [1:0]   drain_next_read_halves,
  output logic         drain_next_read_grant,
  output logic [511:0] bank_read_data,

  input  logic         clear_request,
  input  logic [7:0]   clear_row,
  input  logic [1:0]   clear_halves,
  output logic         clear_grant,
  input  logic         next_clear_request,
  input  logic [7:0]   next_clear_row,
  input  logic [1:0]   next_clear_halves,
  output logic         next_clear_grant,

  input  logic         restore_busy,
  input  logic         restore_write_valid,
  input  logic [7:0]   restore_write_row,
  input  logic [1:0]   restore_write_halves,
  input  logic [255:0] restore_data,

  input  logic         window_req,
  input  logic [7:0]   window_row,
  input  logic [2:0]   window_element,
  output logic         window_done,
  output logic [31:0]  window_data,

  output logic         sweep_active,
  output logic         sweep_finishing
);

  // init sweep
  logic       sweep_clk;
  logic [6:0] sweep_word;
  logic       sweep_write;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active | reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_word <= 7'd0;
    end else begin
      sweep_word <= sweep_word + 7'd1;
      if (&sweep_word)
        sweep_active <= 1'b0;
    end
  end

  assign sweep_write = sweep_active & !reset;
  assign sweep_finishing = sweep_active & (&sweep_word);

  // read port use per half-bank, index 2*bank + half
  logic [3:0] rx_read;
  logic [3:0] drain_read;
  logic [3:0] drain_next_read;
  logic [3:0] window_read;
  logic [3:0] drain_read_wanted;
  logic [3:0] drain_next_read_wanted;
  logic [1:0] rx_read_in_drain_bank;
  logic [1:0] rx_read_in_next_bank;
  logic       window_armed;
  logic       window_grant;
  logic [1:0] window_slot;

  for (genvar b = 0; b < 2; b++) begin : g_read_use
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign rx_read[2*b+h] = rx_read_valid & (rx_read_row[0] == b[0]) & rx_read_halves[h];
      assign drain_read[2*b+h] = drain_read_grant & (drain_read_row[0] == b[0]) & drain_read_halves[h];
      assign drain_next_read[2*b+h] = drain_next_read_grant & (drain_next_read_row[0] == b[0])
                                    & drain_next_read_halves[h];
      assign window_read[2*b+h] = window_grant & (window_slot == 2'(2*b+h));
      assign drain_read_wanted[2*b+h] = drain_read_request & (drain_read_row[0] == b[0]) & drain_read_halves[h];
      assign drain_next_read_wanted[2*b+h] = drain_next_read_request & (drain_next_read_row[0] == b[0])
                                           & drain_next_read_halves[h];
    end
  end

  assign rx_read_in_drain_bank = drain_read_row[0] ? rx_read[3:2] : rx_read[1:0];
  assign rx_read_in_next_bank = drain_next_read_row[0] ? rx_read[3:2] : rx_read[1:0];
  assign drain_read_grant = drain_read_request & !(|(rx_read_in_drain_bank & drain_read_halves));
  assign drain_next_read_grant = drain_read_grant & drain_next_read_request
                               & !(|(rx_read_in_next_bank & drain_next_read_halves));

  // The window takes a read port only after the sweep and once per request. A new request must first be
  // seen with window_req low, so one access never gets two completions.
  assign window_slot = {window_row[0], window_element[2]};
  assign window_grant = window_req & window_armed & !sweep_active & !rx_read[window_slot] & !drain_read[window_slot]
                      & !drain_next_read[window_slot];

  // write port use per half-bank
  logic [3:0] rx_write;
  logic [3:0] restore_write;
  logic [3:0] clear_write;
  logic [3:0] next_clear_write;
  logic [3:0] clear_wanted;
  logic [3:0] next_clear_wanted;
  logic [1:0] rx_write_in_clear_bank;
  logic [1:0] rx_write_in_next_clear_bank;

  for (genvar b = 0; b < 2; b++) begin : g_write_use
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign rx_write[2*b+h] = write_halves[h] & (write_row[0] == b[0]);
      assign restore_write[2*b+h] = restore_write_valid & restore_write_halves[h] & (restore_write_row[0] == b[0]);
      assign clear_write[2*b+h] = clear_grant & clear_halves[h] & (clear_row[0] == b[0]);
      assign next_clear_write[2*b+h] = next_clear_grant & next_clear_halves[h] & (next_clear_row[0] == b[0]);
      assign clear_wanted[2*b+h] = clear_request & clear_halves[h] & (clear_row[0] == b[0]);
      assign next_clear_wanted[2*b+h] = next_clear_request & next_clear_halves[h] & (next_clear_row[0] == b[0]);
    end
  end

  assign rx_write_in_clear_bank = clear_row[0] ? rx_write[3:2] : rx_write[1:0];
  assign rx_write_in_next_clear_bank = next_clear_row[0] ? rx_write[3:2] : rx_write[1:0];
  assign clear_grant = clear_request & !restore_busy & !sweep_active & !(|(rx_write_in_clear_bank & clear_halves));
  assign next_clear_grant = clear_grant & next_clear_request & !(|(rx_write_in_next_clear_bank & next_clear_halves));

  // macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 4; k++) begin : g_macro
      localparam int SLOT = 2 * b + k / 2;

      logic        read_enable;
      logic [6:0]  read_address;
      logic        write_enable;
      logic [6:0]  write_address;
      logic [63:0] macro_write_data;
      logic        window_here;
      logic        read_clock_enable;
      logic        write_clock_enable;

      assign window_here = window_read[SLOT] & (window_element[1] == k[0]);
      assign read_enable = rx_read[SLOT] | drain_read[SLOT] | drain_next_read[SLOT] | window_here;
      assign read_clock_enable = rx_read[SLOT] | drain_read_wanted[SLOT] | drain_next_read_wanted[SLOT]
                               | (window_req & (window_slot == 2'(SLOT)) & (window_element[1] == k[0]));
      assign read_address = ({7{rx_read[SLOT]}} & rx_read_row[7:1])
                          | ({7{drain_read[SLOT]}} & drain_read_row[7:1])
                          | ({7{drain_next_read[SLOT]}} & drain_next_read_row[7:1])
                          | ({7{window_here}} & window_row[7:1]);

      assign write_enable = sweep_write | restore_write[SLOT] | rx_write[SLOT] | clear_write[SLOT]
                          | next_clear_write[SLOT];
      assign write_clock_enable = sweep_write | restore_write[SLOT] | rx_write[SLOT] | clear_wanted[SLOT]
                                | next_clear_wanted[SLOT];
      assign write_address = ({7{sweep_write}} & sweep_word)
                           | ({7{restore_write[SLOT]}} & restore_write_row[7:1])
                           | ({7{rx_write[SLOT]}} & write_row[7:1])
                           | ({7{clear_write[SLOT]}} & clear_row[7:1])
                           | ({7{next_clear_write[SLOT]}} & next_clear_row[7:1]);
      assign macro_write_data = ({64{rx_write[SLOT]}} & write_data[64*k +: 64])
                              | ({64{restore_write[SLOT]}} & restore_data[64*k +: 64]);

      acc_macro u_macro (
        .clk                (clk),
        .scan_en            (scan_en),
        .read_enable        (read_enable),
        .read_clock_enable  (read_clock_enable),
        .read_address       (read_address),
        .read_data          (bank_read_data[256*b + 64*k +: 64]),
        .write_enable       (write_enable),
        .write_clock_enable (write_clock_enable),
        .write_address      (write_address),
        .write_data         (macro_write_data),
        .write_mask         ({64{1'b1}})
      );

      // one source per port and cycle
      a_read_one_source : assert property (
        @(posedge clk) disable iff (reset)
        $onehot0({rx_read[SLOT], drain_read[SLOT], drain_next_read[SLOT], window_here})
      );

      // each port's gate is open whenever the port is used
      a_read_gate_open : assert property (@(posedge clk) disable iff (reset) read_enable |-> read_clock_enable);
      a_write_gate_open : assert property (@(posedge clk) disable iff (reset) write_enable |-> write_clock_enable);

      a_write_one_source : assert property (
        @(posedge clk) disable iff (reset)
        $onehot0({sweep_write, restore_write[SLOT], rx_write[SLOT], clear_write[SLOT], next_clear_write[SLOT]})
      );
    end
  end

  // e2 read registers, bank chosen by the beat in e1
  for (genvar k = 0; k < 4; k++) begin : g_read_register
    logic read_clk;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (e1_halves[k/2] | reset),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic [63:0] read_register;

    always_ff @(posedge read_clk) begin
      if (e1_bank)
        read_register <= bank_read_data[256 + 64*k +: 64];
      else
        read_register <= bank_read_data[64*k +: 64];
    end

    assign read_data[64*k +: 64] = read_register;
  end

  // register window
  logic       window_clk;
  logic       window_inflight;
  logic       window_bank;
  logic [2:0] window_lane;
  logic       window_data_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_req | !window_armed | window_inflight | window_done | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window_armed <= 1'b1;
      window_inflight <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_armed <= !window_req | (window_armed & !window_grant);
      window_inflight <= window_grant;
      window_done <= window_inflight;
    end
  end

  always_ff @(posedge window_clk) begin
    if (window_grant) begin
      window_bank <= window_row[0];
      window_lane <= window_element;
    end
  end

  clock_gate u_window_data_gate (
    .clk         (window_clk),
    .enable      (window_inflight | reset),
    .test_enable (scan_en),
    .gated_clk   (window_data_clk)
  );

  always_ff @(posedge window_data_clk) begin
    window_data <= bank_read_data[256*window_bank + 32*window_lane +: 32];
  end

endmodule
