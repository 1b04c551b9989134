diff -ru a/rtl/epc_top.sv b/rtl/epc_top.sv
--- a/rtl/epc_top.sv
+++ b/rtl/epc_top.sv
@@ -69,6 +69,8 @@
   logic [3:0]  read_pin;
   logic [25:0] t2_entry;
   logic        spacing_violation;
+  logic        spacing_check_off;
+  logic        control_read;
 
   logic [3:0]  pin_enable;
   logic [3:0]  pin_enable_next;
@@ -229,7 +231,7 @@
     .t1_write          (t1_write),
     .t1_read           (t1_read),
     .t1_address        (t1_address),
-    .t1_data           (t1_word[4:0]),
+    .t1_data           (t1_word[5:0]),
     .collisions        (collisions),
     .overflows         (overflows),
     .drops             (drops),
@@ -248,7 +250,9 @@
     .read_timeset      (read_timeset),
     .read_pop          (read_pop),
     .overflow_clear    (overflow_clear),
-    .read_data         (register_data)
+    .read_data         (register_data),
+    .spacing_check_off (spacing_check_off),
+    .control_read      (control_read)
   );
 
   epc_top_response u_response (
@@ -268,6 +272,8 @@
     .pop_hit         (pop_hit),
     .read_pin        (read_pin),
     .timeset_entry   (t2_entry),
+    .control_read    (control_read),
+    .spacing_check_off (spacing_check_off),
     .pin_enable      (pin_enable),
     .pop_data        (pop_data),
     .pin_rdata_valid (out_rdata_valid),
diff -ru a/rtl/epc_top_config.sv b/rtl/epc_top_config.sv
--- a/rtl/epc_top_config.sv
+++ b/rtl/epc_top_config.sv
@@ -8,7 +8,7 @@
   input  logic        t1_write,
   input  logic        t1_read,
   input  logic [15:0] t1_address,
-  input  logic [4:0]  t1_data,
+  input  logic [5:0]  t1_data,
 
   // register sources
   input  logic [15:0] collisions [4],
@@ -26,6 +26,7 @@
   output logic [3:0]  pin_enable,
   output logic [3:0]  pin_enable_next,
   output logic        capture_enable,
+  output logic        spacing_check_off,
 
   // writes decoded at T2
   output logic [3:0]  zero_collisions,
@@ -37,7 +38,10 @@
   output logic        read_timeset,
   output logic        read_pop,
   output logic        overflow_clear,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+
+  // CONTROL[5] for the read response, added at stage 2
+  output logic        control_read
 );
 
   logic        control_clk;
@@ -91,8 +95,28 @@
     end
   end
 
+  // CONTROL[5], spacing_check_off, release 2.2
+  // One register on the ungated clock, cleared at an edge by the core reset
+  // and loaded by a CONTROL write. It feeds the STATUS gate's enable through
+  // the masked spacing term, so it takes no asynchronous clear.
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      spacing_check_off <= 1'b0;
+    end else if (control_write) begin
+      spacing_check_off <= t1_data[5];
+    end
+  end
+
+  // The decode of address 0x0000 taken at T1 in every cycle, beside response
+  // stage 1, so that stage 2 adds bit 5 to a read of CONTROL. It has no reset:
+  // stage 2 loads only for a read, whose T1 address is known.
+  always_ff @(posedge clk) begin
+    control_read <= t1_address == 16'h0000;
+  end
+
   // keep a STATUS bit that is set in the same cycle as a write of 1
-  assign status_set = {capture_underflow, read_refused, spacing_violation};
+  // A spacing violation sets nothing while the check is off.
+  assign status_set = {capture_underflow, read_refused, spacing_violation & ~spacing_check_off};
   assign status_next = (status_sticky & ~({3{status_write}} & t1_data[2:0])) | status_set;
 
   epc_clock_gate u_status_gate (
diff -ru a/rtl/epc_top_response.sv b/rtl/epc_top_response.sv
--- a/rtl/epc_top_response.sv
+++ b/rtl/epc_top_response.sv
@@ -22,6 +22,8 @@
 
   // read sources at T3 and later
   input  logic [25:0] timeset_entry,
+  input  logic        control_read,
+  input  logic        spacing_check_off,
   input  logic [3:0]  pin_enable,
   input  logic [31:0] pop_data,
   input  logic [3:0]  pin_rdata_valid,
@@ -104,6 +106,8 @@
   assign stage_pin[1] = read_pin;
 
   // add the time-set entry at stage 2 and drop reads of disabled pins
+  // CONTROL[5] joins a read of CONTROL here, from the stage-1 decode, with the
+  // value that stands at the end of cycle r + 2 for a read in cycle r.
   epc_clock_gate u_stage2_gate (
     .clk         (clk),
     .enable      (stage_valid[1]),
@@ -112,7 +116,8 @@
   );
 
   always_ff @(posedge stage2_clk) begin
-    stage2_data <= stage1_data | ({32{stage1_timeset}} & {6'd0, timeset_entry});
+    stage2_data <= stage1_data | ({32{stage1_timeset}} & {6'd0, timeset_entry})
+      | {26'd0, control_read & spacing_check_off, 5'd0};
     stage2_pin <= read_pin & pin_enable;
     stage2_pop <= stage1_pop;
   end
