// Revision 2's new logic alone, as flow/eco1.tcl adds it to release 1.1's routed database. Inputs with an
// _n name are the QN nets of the flops named in flow/eco1.tcl. The flops and the clock gate are kit cells
// under the names that synthesis of the patched RTL gives them, and their scan inputs are stitched by the
// ECO script.
module eco1_delta (
  input  logic        sample_clk,
  input  logic        gate_clk,
  input  logic        decode_clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        tx_valid_n,
  input  logic        tx_ready,
  input  logic        request_n,
  input  logic        perform_active_n,
  input  logic        window_pending_n,
  input  logic        read_misc_n,
  input  logic        read_target_n,
  input  logic        read_status_n,
  input  logic        command_write_n,
  input  logic        misc_page,
  input  logic [3:0]  command_word_n,
  input  logic [31:0] read_data,
  output logic [31:0] read_data_eco
);

  // port samples
  logic valid_sample_n;
  logic ready_sample_n;
  logic stall;

  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.valid_sample$_DFF_P_  (
    .CLK (sample_clk),
    .D   (!tx_valid_n),
    .SE  (scan_en),
    .SI  (),
    .QN  (valid_sample_n)
  );

  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.ready_sample$_DFF_P_  (
    .CLK (sample_clk),
    .D   (tx_ready),
    .SE  (scan_en),
    .SI  (),
    .QN  (ready_sample_n)
  );

  assign stall = !valid_sample_n & ready_sample_n;

  // write select, registered like the other counters' selects
  logic [3:0] index;
  logic select_n;

  assign index = ~command_word_n;

  SDFHx1_ASAP7_75t_L \u_reg_file.counter_select[5]$_DFF_P_  (
    .CLK (decode_clk),
    .D   (!command_write_n & misc_page & (index == 4'h9)),
    .SE  (scan_en),
    .SI  (),
    .QN  (select_n)
  );

  // clock gate
  logic clear;
  logic count_clk;

  assign clear = !perform_active_n & !request_n & !reset & !select_n;

  ICGx1_ASAP7_75t_R \u_reg_file.u_tx_stalls.u_gate.u_icg  (
    .CLK  (gate_clk),
    .ENA  (stall | clear | reset),
    .SE   (scan_en),
    .GCLK (count_clk)
  );

  // count
  logic [31:0] count_n;
  logic [31:0] count;
  logic [31:0] count_next;

  assign count = ~count_n;

  // The increment is written bit by bit, with each carry as an AND of all the bits below, so that mapping
  // builds shallow carry trees and not a ripple chain.
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      count_next[bit_index] = !(reset | clear) & (count[bit_index] ^ (&(count | ~((32'd1 << bit_index) - 32'd1))));
    end
  end

  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[0]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[0]), .SE (scan_en), .SI (), .QN (count_n[0]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[1]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[1]), .SE (scan_en), .SI (), .QN (count_n[1]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[2]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[2]), .SE (scan_en), .SI (), .QN (count_n[2]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[3]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[3]), .SE (scan_en), .SI (), .QN (count_n[3]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[4]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[4]), .SE (scan_en), .SI (), .QN (count_n[4]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[5]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[5]), .SE (scan_en), .SI (), .QN (count_n[5]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[6]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[6]), .SE (scan_en), .SI (), .QN (count_n[6]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[7]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[7]), .SE (scan_en), .SI (), .QN (count_n[7]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[8]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[8]), .SE (scan_en), .SI (), .QN (count_n[8]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[9]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[9]), .SE (scan_en), .SI (), .QN (count_n[9]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[10]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[10]), .SE (scan_en), .SI (), .QN (count_n[10]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[11]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[11]), .SE (scan_en), .SI (), .QN (count_n[11]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[12]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[12]), .SE (scan_en), .SI (), .QN (count_n[12]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[13]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[13]), .SE (scan_en), .SI (), .QN (count_n[13]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[14]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[14]), .SE (scan_en), .SI (), .QN (count_n[14]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[15]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[15]), .SE (scan_en), .SI (), .QN (count_n[15]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[16]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[16]), .SE (scan_en), .SI (), .QN (count_n[16]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[17]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[17]), .SE (scan_en), .SI (), .QN (count_n[17]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[18]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[18]), .SE (scan_en), .SI (), .QN (count_n[18]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[19]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[19]), .SE (scan_en), .SI (), .QN (count_n[19]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[20]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[20]), .SE (scan_en), .SI (), .QN (count_n[20]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[21]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[21]), .SE (scan_en), .SI (), .QN (count_n[21]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[22]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[22]), .SE (scan_en), .SI (), .QN (count_n[22]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[23]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[23]), .SE (scan_en), .SI (), .QN (count_n[23]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[24]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[24]), .SE (scan_en), .SI (), .QN (count_n[24]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[25]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[25]), .SE (scan_en), .SI (), .QN (count_n[25]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[26]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[26]), .SE (scan_en), .SI (), .QN (count_n[26]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[27]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[27]), .SE (scan_en), .SI (), .QN (count_n[27]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[28]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[28]), .SE (scan_en), .SI (), .QN (count_n[28]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[29]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[29]), .SE (scan_en), .SI (), .QN (count_n[29]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[30]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[30]), .SE (scan_en), .SI (), .QN (count_n[30]));
  SDFHx1_ASAP7_75t_L \u_reg_file.u_tx_stalls.count[31]$_SDFF_PP0_  (.CLK (count_clk), .D (count_next[31]), .SE (scan_en), .SI (), .QN (count_n[31]));

  // read data
  // Revision 1 reads 0 at 0x024, so the count is ORed into the old next value. At 0x000 the ID's two
  // low bits flip from 01 to 10. The target and status pages take precedence over the misc page in the
  // RTL, so both selects exclude them, even though the decode never sets two pages at once.
  logic read_select;
  logic id_select;

  assign read_select = window_pending_n & !read_misc_n & read_target_n & read_status_n & (index == 4'h9);
  assign id_select = window_pending_n & !read_misc_n & read_target_n & read_status_n & (index == 4'h0);

  always_comb begin
    read_data_eco = read_data | ({32{read_select}} & count);
    read_data_eco[0] = (read_data[0] & !id_select) | (read_select & count[0]);
    read_data_eco[1] = read_data[1] | id_select | (read_select & count[1]);
  end

endmodule
