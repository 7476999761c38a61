diff -ruN a/tb/tb_inr_slice.sv b/tb/tb_inr_slice.sv
--- a/tb/tb_inr_slice.sv	2026-12-27 20:05:43.100594855 +0000
+++ b/tb/tb_inr_slice.sv	2026-12-27 20:12:09.266328112 +0000
@@ -25,9 +25,10 @@
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
+  localparam logic [11:0] ADDR_TX_STALLS = 12'h024;
   localparam logic [11:0] ADDR_WIN_PAGE = 12'h030;
   localparam logic [11:0] ADDR_WINDOW = 12'h800;
-  localparam logic [31:0] ID_VALUE = 32'h494E5201;
+  localparam logic [31:0] ID_VALUE = 32'h494E5202;
 
   // Reset timing seen from the pins. A reset takes hold at the third or fourth clock edge after its pin
   // falls, so output flops show it when sampled at the fifth edge. rx_tready rises 128 to 140 cycles after
@@ -40,6 +41,11 @@
   localparam real CFG_RESET_MIN_NS = 20.0;
   localparam real CFG_PERIOD_NS = 5.0;
 
+  // A stall cycle reaches TX_STALLS two cycles later, and a core reset can take hold at the third edge after
+  // its pin falls, so the stalls of the two cycles before that edge may still be counted after the reset.
+  localparam int TX_STALL_LAG = 2;
+  localparam int RESET_HOLD_FIRST_EDGE = 3;
+
   // stall limits
   localparam int RX_STALL_LIMIT = 20000;
   localparam int SYNC_LIMIT = 40000;
@@ -99,7 +105,9 @@
 
   // run settings
   string test_name = "";
+  string case_folder = "tests/cases";
   int seed = 1;
+  int max_errors = 10;
   logic trace = 1'b0;
   longint core_cycle = 0;
   real core_period_ns = 1.176;
@@ -118,7 +126,7 @@
   function automatic void fail(input string message);
     errors++;
     $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
-    if (errors >= 10) begin
+    if (errors >= max_errors) begin
       $display("BENCH FAIL after %0d errors", errors);
       $finish;
     end
@@ -350,12 +358,20 @@
     return rx_queue.size() > 0 || rx_loaded || rx_offered;
   endfunction
 
+  // stall cycles that the case file asks for on a transmit beat
+  function automatic int tx_script_stalls(input int index);
+    if (index < 0 || index >= tx_limit)
+      return 0;
+    return int'(tx_expect[index][131:129]);
+  endfunction
+
   // ---------------------------------------------------------------------------------------------
   // Transmit monitor
 
   int tx_pointer = 0;
   int tx_limit = 0;
   int tx_received = 0;
+  int tx_held = 0;
   logic tx_stalled = 1'b0;
   logic [128:0] tx_stalled_beat = '0;
   int drain_bound_index = -1;
@@ -408,20 +424,66 @@
         end
       end
       tx_pointer++;
+      tx_held = 0;
     end else if (core_started && tx_tvalid === 1'b1 && core_rst_n) begin
       tx_stalled = 1'b1;
       tx_stalled_beat = {tx_tlast, tx_tdata};
+      tx_held++;
+    end else begin
+      tx_held = 0;
     end
 
+    // Mode 2 holds each beat for exactly the stall cycles of its case file line, so the count does not
+    // depend on when the drain presents the beat.
     if (!core_started)
       tx_tready <= 1'b0;
     else if (tx_ready_mode == 0)
       tx_tready <= 1'b1;
+    else if (tx_ready_mode == 2)
+      tx_tready <= tx_held >= tx_script_stalls(tx_pointer);
     else
       tx_tready <= random_below(100) < tx_ready_percent;
   end
 
   // ---------------------------------------------------------------------------------------------
+  // Transmit stall reference
+  //
+  // We count the stall cycles seen at the port and keep the range of totals at which TX_STALLS was last
+  // cleared. A read must then lie between the total before its request, less the lag, and the total at its
+  // acknowledge, each less the clearing point that gives the wider range. The count wraps only after 2^32
+  // stall cycles (5 s at 850 MHz), which no run reaches.
+
+  longint stall_total = 0;
+  longint stall_history [TX_STALL_LAG + 1] = '{default: 0};
+  longint stall_base_low = 0;
+  longint stall_base_high = 0;
+  longint stall_reset_low = 0;
+  int stall_reset_edges = 0;
+  logic stall_cleared = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (core_started && tx_tvalid === 1'b1 && tx_tready === 1'b0)
+      stall_total++;
+    for (int i = TX_STALL_LAG; i > 0; i--)
+      stall_history[i] = stall_history[i - 1];
+    stall_history[0] = stall_total;
+
+    // core reset: cleared at the edge it takes hold, the third or fourth
+    if (!core_rst_n) begin
+      stall_reset_edges++;
+      stall_cleared = 1'b1;
+      if (stall_reset_edges == RESET_HOLD_FIRST_EDGE - TX_STALL_LAG)
+        stall_reset_low = stall_total;
+      if (stall_reset_edges == RESET_ACTS_EDGE) begin
+        stall_base_low = stall_reset_low;
+        stall_base_high = stall_total;
+      end
+    end else begin
+      stall_reset_edges = 0;
+    end
+  end
+
+  // ---------------------------------------------------------------------------------------------
   // Register host on cfg_clk
 
   typedef struct packed {
@@ -448,6 +510,27 @@
   logic reg_ack_previous = 1'b0;
   logic reg_gap = 1'b0;
 
+  // stall reference at the request
+  longint reg_stalls_before = 0;
+  longint reg_base_low = 0;
+  longint reg_base_high = 0;
+
+  function automatic logic is_tx_stalls(input logic [11:0] addr);
+    return (addr & 12'hFFC) == ADDR_TX_STALLS;
+  endfunction
+
+  function automatic void check_tx_stalls(input logic [31:0] value);
+    longint low;
+    longint high;
+    low = stall_cleared ? 0 : reg_stalls_before - reg_base_high;
+    if (low < 0)
+      low = 0;
+    high = stall_total - reg_base_low;
+    $display("TX_STALLS read %0d, %0d to %0d from the stall cycles seen at tx", value, low, high);
+    if (longint'(value) < low || longint'(value) > high)
+      fail($sformatf("TX_STALLS read %0d, expected %0d to %0d from the stall cycles seen at tx", value, low, high));
+  endfunction
+
   always @(posedge cfg_clk) begin
     if (trace && (reg_req || reg_ack === 1'b1 || !cfg_rst_n || !core_rst_n))
       $display("trace cfg %0.3f req %0d we %0d addr %03h ack %0d rdata %08h cfg_rst_n %0d core_rst_n %0d", $realtime,
@@ -462,6 +545,9 @@
         reg_cut++;
         reg_results.push_back({1'b0, 32'h0});
         reg_active = 1'b0;
+        // a cut write may or may not have been performed
+        if (reg_current.write && is_tx_stalls(reg_current.addr))
+          stall_base_high = longint'(64'h7FFF_FFFF_FFFF_FFFF);
       end
       reg_req <= 1'b0;
     end else begin
@@ -478,6 +564,14 @@
                            reg_current.alternative ? $sformatf(" or %08h", reg_current.alternative_data) : "",
                            reg_current.mask));
         end
+        if (is_tx_stalls(reg_current.addr)) begin
+          if (!reg_current.write) begin
+            check_tx_stalls(reg_rdata);
+          end else begin
+            stall_base_low = reg_stalls_before;
+            stall_base_high = stall_total;
+          end
+        end
         reg_completed++;
         reg_results.push_back({1'b1, reg_rdata});
         reg_active = 1'b0;
@@ -501,6 +595,10 @@
         reg_started++;
         // The bound holds away from resets. Window reads wait for the sweep and for a free read port.
         reg_bounded = reg_current.addr < ADDR_WINDOW && core_rst_n && core_high_cfg_edges > 2 && cfg_high_edges > 8;
+        reg_stalls_before = stall_history[TX_STALL_LAG];
+        reg_base_low = stall_base_low;
+        reg_base_high = stall_base_high;
+        stall_cleared = !core_rst_n;
         reg_req <= 1'b1;
         reg_we <= reg_current.write;
         reg_addr <= reg_current.addr;
@@ -522,11 +620,16 @@
     op = '0;
     op.addr = addr;
     op.check = 1'b1;
-    op.expect_data = expect_data;
+    op.expect_data = expected_read(addr, expect_data);
     op.mask = mask;
     return op;
   endfunction
 
+  // The release's case files expect revision 1's ID, so every ID read is held to this revision's.
+  function automatic logic [31:0] expected_read(input logic [11:0] addr, input logic [31:0] expect_data);
+    return (addr & 12'hFFC) == ADDR_ID ? ID_VALUE : expect_data;
+  endfunction
+
   function automatic reg_op_t reg_write_op(input logic [11:0] addr, input logic [31:0] wdata);
     reg_op_t op;
     op = '0;
@@ -677,6 +780,8 @@
     $display("core reset at %0.3f ns for %0.3f ns, after %0d beats and %0d tx beats; cut a packet: %0d, a drain: %0d",
              $realtime, low_ns, rx_accepted, tx_pointer, rx_in_packet || rx_busy(),
              tx_pointer > 0 && tx_pointer < tx_limit && !tx_expect[tx_pointer - 1][128]);
+    if (tx_tvalid === 1'b1 && tx_tready === 1'b0)
+      $display("core reset during a transmit stall");
     if (record[240]) begin
       cfg_low_ns = real'(record[95:64]) / 1000.0;
       fork
@@ -692,6 +797,7 @@
     tx_pointer = int'(record[31:0]);
     tx_limit = int'(record[63:32]);
     tx_stalled = 1'b0;
+    tx_held = 0;
   endtask
 
   // the host is reset with the bridge: its queued accesses are dropped too
@@ -754,7 +860,7 @@
     first.addr = record[171:160];
     first.wdata = record[159:128];
     first.check = !record[240];
-    first.expect_data = record[31:0];
+    first.expect_data = expected_read(record[171:160], record[31:0]);
     first.mask = 32'hFFFFFFFF;
     first.alternative = 1'b1;
     first.alternative_data = record[63:32];
@@ -899,6 +1005,8 @@
     end
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
+    void'($value$plusargs("cases=%s", case_folder));
+    void'($value$plusargs("max_errors=%d", max_errors));
     trace = $test$plusargs("trace");
     $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);
 
@@ -908,9 +1016,9 @@
       tx_expect[i] = '0;
     for (int i = 0; i < IMAGE_DEPTH; i++)
       buffer_image[i] = '0;
-    $readmemh({"tests/cases/", test_name, ".stim"}, stim);
-    $readmemh({"tests/cases/", test_name, ".tx"}, tx_expect);
-    $readmemh({"tests/cases/", test_name, ".buf"}, buffer_image);
+    $readmemh({case_folder, "/", test_name, ".stim"}, stim);
+    $readmemh({case_folder, "/", test_name, ".tx"}, tx_expect);
+    $readmemh({case_folder, "/", test_name, ".buf"}, buffer_image);
 
     // both resets from time 0, released at random phases
     fork
@@ -1011,6 +1119,12 @@
       fail($sformatf("tx stream ended at beat %0d, expected %0d", tx_pointer, tx_limit));
     if (drain_bound_index >= 0)
       fail("drain bound was armed but its beat never came");
+
+    // revision and stall count once the ports are quiet
+    reg_run(reg_read_op(ADDR_ID, ID_VALUE, 32'hFFFFFFFF));
+    reg_run(reg_read_op(ADDR_TX_STALLS, 32'h0, 32'h0));
+    $display("TX_STALLS read %0d at the end, %0d stall cycles seen at tx, %0d to %0d since the last clear",
+             reg_last_data, stall_total, stall_total - stall_base_high, stall_total - stall_base_low);
     $display("%0d beats accepted, %0d tx beats, %0d register accesses, %0d cut by resets", rx_accepted,
              tx_received, reg_completed, reg_cut);
     if (errors == 0)
