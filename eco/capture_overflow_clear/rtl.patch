diff -ruN a/rtl/epc_top.sv b/rtl/epc_top.sv
--- a/rtl/epc_top.sv
+++ b/rtl/epc_top.sv
@@ -86,6 +86,7 @@
   logic [8:0]  capture_count;
   logic [31:0] pop_data;
   logic        capture_overflow;
+  logic        overflow_clear;
 
   logic [39:0] t1_edges [4];
   logic [3:0]  t1_load;
@@ -246,12 +247,14 @@
     .timeset_write     (timeset_write),
     .read_timeset      (read_timeset),
     .read_pop          (read_pop),
+    .overflow_clear    (overflow_clear),
     .read_data         (register_data)
   );
 
   epc_top_response u_response (
     .clk             (core_root),
     .rst_n           (core_reset_n),
+    .rst_port_n      (core_rst_n),
     .clear           (clear),
     .scan_en         (scan_en),
     .req_valid       (req_valid),
@@ -285,6 +288,7 @@
     .scan_en        (scan_en),
     .capture_enable (capture_enable),
     .pop            (read_pop),
+    .overflow_clear (overflow_clear),
     .pop_hit        (pop_hit),
     .underflow      (capture_underflow),
     .count          (capture_count),
diff -ruN a/rtl/epc_top_capture.sv b/rtl/epc_top_capture.sv
--- a/rtl/epc_top_capture.sv
+++ b/rtl/epc_top_capture.sv
@@ -12,6 +12,7 @@
   // register access on core_clk
   input  logic        capture_enable,
   input  logic        pop,
+  input  logic        overflow_clear,
   output logic        pop_hit,
   output logic        underflow,
   output logic [8:0]  count,
@@ -26,7 +27,7 @@
   logic [8:0]  write_gray;
   logic [8:0]  read_gray;
   logic        activity;
-  logic        write_overflow;
+  logic        overflow_toggle;
   logic        write_clk;
   logic        write;
   logic [7:0]  write_address;
@@ -47,7 +48,7 @@
     .read_gray      (read_gray),
     .write_gray     (write_gray),
     .activity       (activity),
-    .overflow       (write_overflow),
+    .overflow_toggle (overflow_toggle),
     .meas_valid     (meas_valid),
     .meas_result    (meas_result),
     .sram_clk       (write_clk),
@@ -63,14 +64,15 @@
     .scan_en        (scan_en),
     .capture_enable (capture_enable),
     .pop            (pop),
+    .overflow_clear (overflow_clear),
     .pop_hit        (pop_hit),
     .underflow      (underflow),
     .count          (count),
     .pop_data       (pop_data),
-    .overflow_sync  (overflow),
+    .overflow       (overflow),
     .write_gray     (write_gray),
     .activity       (activity),
-    .overflow       (write_overflow),
+    .overflow_toggle (overflow_toggle),
     .read_gray      (read_gray),
     .sram_clk       (read_clk),
     .sram_read      (read),
diff -ruN a/rtl/epc_top_capture_read.sv b/rtl/epc_top_capture_read.sv
--- a/rtl/epc_top_capture_read.sv
+++ b/rtl/epc_top_capture_read.sv
@@ -8,16 +8,17 @@
   // register access
   input  logic        capture_enable,
   input  logic        pop,
+  input  logic        overflow_clear,
   output logic        pop_hit,
   output logic        underflow,
   output logic [8:0]  count,
   output logic [31:0] pop_data,
-  output logic        overflow_sync,
+  output logic        overflow,
 
   // write side
   input  logic [8:0]  write_gray,
   input  logic        activity,
-  input  logic        overflow,
+  input  logic        overflow_toggle,
   output logic [8:0]  read_gray,
 
   // SRAM port B
@@ -28,7 +29,11 @@
 );
 
   logic       pointer_clear;
+  logic       reset_seen;
   logic       activity_sync;
+  logic       toggle_sync;
+  logic       toggle_seen;
+  logic       overflow_event;
   logic       open;
   logic       empty;
   logic [8:0] write_gray_sync;
@@ -37,8 +42,10 @@
   logic [8:0] next_binary;
 
   // sample either reset for the pointers
+  assign reset_seen = ~(core_rst_n & tmu_rst_n);
+
   always_ff @(posedge clk) begin
-    pointer_clear <= ~(core_rst_n & tmu_rst_n);
+    pointer_clear <= reset_seen;
   end
 
   epc_sync u_activity_sync (
@@ -51,10 +58,29 @@
   epc_sync u_overflow_sync (
     .clk      (clk),
     .rst_n    (1'b1),
-    .async_in (overflow),
-    .sync_out (overflow_sync)
+    .async_in (overflow_toggle),
+    .sync_out (toggle_sync)
   );
 
+  // Detect each change of the synchronised drop toggle. The last value is
+  // taken in every cycle, so a toggle cleared by a tmu reset is followed
+  // while the pointers are held and never reads as a drop afterwards.
+  always_ff @(posedge clk) begin
+    toggle_seen <= toggle_sync;
+  end
+
+  assign overflow_event = (toggle_sync ^ toggle_seen) & ~pointer_clear;
+
+  // Keep capture_overflow until a write of 1 clears it. A drop in the same
+  // cycle as the clear wins, and either reset clears it.
+  always_ff @(posedge clk) begin
+    if (reset_seen) begin
+      overflow <= 1'b0;
+    end else begin
+      overflow <= (overflow & ~overflow_clear) | overflow_event;
+    end
+  end
+
   // Keep the read side clocked while capture is on, results are held or
   // the write side may still add one, and through reset to clear it.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/epc_top_capture_write.sv b/rtl/epc_top_capture_write.sv
--- a/rtl/epc_top_capture_write.sv
+++ b/rtl/epc_top_capture_write.sv
@@ -10,7 +10,7 @@
   input  logic [8:0]  read_gray,
   output logic [8:0]  write_gray,
   output logic        activity,
-  output logic        overflow,
+  output logic        overflow_toggle,
 
   // measurement port
   input  logic        meas_valid,
@@ -85,18 +85,25 @@
     if (pointer_clear) begin
       write_binary <= '0;
       write_gray <= '0;
-      overflow <= 1'b0;
       activity <= 1'b0;
     end else begin
       if (sram_write) begin
         write_binary <= next_binary;
         write_gray <= next_binary ^ (next_binary >> 1);
       end
-      if (pending & full) begin
-        overflow <= 1'b1;
-      end
       activity <= enable_sync | pending;
     end
   end
 
+  // Toggle once for each dropped result. Only the tmu reset clears the
+  // toggle, and it holds while the core reset is seen here, since full is
+  // not judged then and the core side must never take a reset for a drop.
+  always_ff @(posedge clk) begin
+    if (!tmu_rst_n) begin
+      overflow_toggle <= 1'b0;
+    end else if (core_rst_n & pending & full) begin
+      overflow_toggle <= ~overflow_toggle;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/epc_top_config.sv b/rtl/epc_top_config.sv
--- a/rtl/epc_top_config.sv
+++ b/rtl/epc_top_config.sv
@@ -36,6 +36,7 @@
   // reads decoded at T2
   output logic        read_timeset,
   output logic        read_pop,
+  output logic        overflow_clear,
   output logic [31:0] read_data
 );
 
@@ -109,6 +110,9 @@
     end
   end
 
+  // clear capture_overflow by a write of 1, in the capture buffer's read side
+  assign overflow_clear = status_write & t1_data[3];
+
   // select the read value of the top registers, sampled at T2
   always_comb begin
     read_data = '0;
diff -ruN a/rtl/epc_top_response.sv b/rtl/epc_top_response.sv
--- a/rtl/epc_top_response.sv
+++ b/rtl/epc_top_response.sv
@@ -2,6 +2,7 @@
 module epc_top_response (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_port_n,
   input  logic        clear,
   input  logic        scan_en,
 
@@ -211,12 +212,15 @@
   assign rsp_valid = queue_valid & rst_n;
   assign rsp_data = {32{queue_valid}} & words[read_pointer];
 
-  // Check that a pin answers every read sent to it, once reset has acted.
-  // The reset port term keeps the check quiet from a random power-up state.
+  // Check that a pin answers every read sent to it, and only those, once
+  // reset has acted. The reset port keeps the checks quiet from a random
+  // power-up state, where the synchroniser's output may read as released
+  // until the first edge, and the checks read nothing else of it.
   always_ff @(posedge clk) begin
-    if (rst_n && !clear) begin
+    if (rst_port_n && rst_n && !clear) begin
       for (int p = 0; p < 4; p++) begin
         assert (!(stage_valid[STAGES] & stage_pin[STAGES][p]) || pin_rdata_valid[p]);
+        assert (!pin_rdata_valid[p] || (stage_valid[STAGES] & stage_pin[STAGES][p]));
       end
     end
   end
