diff -ruN a/rtl/inr_slice.sv b/rtl/inr_slice.sv
--- a/rtl/inr_slice.sv	2026-12-27 20:01:46.315401483 +0000
+++ b/rtl/inr_slice.sv	2026-12-27 20:01:53.455885167 +0000
@@ -134,7 +134,9 @@
     .window_row        (window_row),
     .window_element    (window_element),
     .window_done       (window_done),
-    .window_data       (window_data)
+    .window_data       (window_data),
+    .tx_valid          (tx_tvalid),
+    .tx_ready          (tx_tready)
   );
 
   // receive
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-27 20:01:46.315498555 +0000
+++ b/rtl/reg_file.sv	2026-12-27 20:01:53.455751467 +0000
@@ -30,10 +30,12 @@
   output logic [7:0]   window_row,
   output logic [2:0]   window_element,
   input  logic         window_done,
-  input  logic [31:0]  window_data
+  input  logic [31:0]  window_data,
+  input  logic         tx_valid,
+  input  logic         tx_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h494E_5201;
+  localparam logic [31:0] ID_VALUE = 32'h494E_5202;
 
   // request synchronizer
   logic request;
@@ -96,7 +98,7 @@
   logic read_misc;
   logic read_target;
   logic read_status;
-  logic [4:0] counter_select;
+  logic [5:0] counter_select;
   logic page_select;
   logic [15:0] target_select;
 
@@ -120,6 +122,7 @@
     for (int i = 0; i < 5; i++) begin
       counter_select[i] <= command_write & misc_page & (index == 4'(i + 4));
     end
+    counter_select[5] <= command_write & misc_page & (index == 4'h9);
     for (int c = 0; c < 16; c++) begin
       target_select[c] <= command_write & target_page & (index == 4'(c));
     end
@@ -185,6 +188,20 @@
     end
   end
 
+  // transmit stalls
+  // The count's clock gate hangs on clk and not on unit_clk, so a stall needs no change to the unit gate.
+  logic [31:0] tx_stalls;
+
+  tx_stall_counter u_tx_stalls (
+    .clk      (clk),
+    .reset    (reset),
+    .scan_en  (scan_en),
+    .tx_valid (tx_valid),
+    .tx_ready (tx_ready),
+    .clear    (perform_register & counter_select[5]),
+    .count    (tx_stalls)
+  );
+
   // window page
   always_ff @(posedge unit_clk) begin
     if (reset) begin
@@ -236,6 +253,7 @@
       4'h6: misc_data = counter[2];
       4'h7: misc_data = counter[3];
       4'h8: misc_data = counter[4];
+      4'h9: misc_data = tx_stalls;
       4'hC: misc_data = {30'd0, window_page};
       default: misc_data = '0;
     endcase
diff -ruN a/rtl/tx_stall_counter.sv b/rtl/tx_stall_counter.sv
--- a/rtl/tx_stall_counter.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tx_stall_counter.sv	2026-12-27 20:05:34.633394141 +0000
@@ -0,0 +1,47 @@
+// TX_STALLS: core_clk cycles with tx_tvalid high and tx_tready low. Both port signals are sampled in
+// flops first, so a stall reaches the count two cycles later, and the count has a clock gate of its own
+// that opens only on a stall, a write or reset.
+module tx_stall_counter (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        scan_en,
+  input  logic        tx_valid,
+  input  logic        tx_ready,
+  input  logic        clear,
+  output logic [31:0] count
+);
+
+  // port samples
+  // tx_tready goes straight into a flop, so its port budget gains one flop input and no gate. The samples
+  // carry no reset, because reset clears the count in any case.
+  logic valid_sample;
+  logic ready_sample;
+  logic stall;
+
+  always_ff @(posedge clk) begin
+    valid_sample <= tx_valid;
+    ready_sample <= tx_ready;
+  end
+
+  assign stall = valid_sample & !ready_sample;
+
+  // count
+  logic count_clk;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (stall | clear | reset),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  // a write in the cycle of a stall wins
+  always_ff @(posedge count_clk) begin
+    if (reset | clear) begin
+      count <= '0;
+    end else begin
+      count <= count + 32'd1;
+    end
+  end
+
+endmodule
