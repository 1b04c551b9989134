diff -ruN a/tb/epc_tb.sv b/tb/epc_tb.sv
--- a/tb/epc_tb.sv
+++ b/tb/epc_tb.sv
@@ -6,6 +6,11 @@
   import epc_tb_pkg::*;
 
   localparam int VECTOR_DEPTH = 8192;
+
+  // Read the replay cases from the patched copy, because the checkout's
+  // tests/cases lacks the release 2.2 case.
+  localparam string CASE_FOLDER = "build/eco/spacing_check_off/src/tests/cases/";
+
   localparam real EPSILON_NS = 0.05;
   localparam real SCAN_PERIOD_NS = 40.0;
 
@@ -755,7 +760,7 @@
     logic [31:0] lengths [0:7];
     string path;
     int fd;
-    path = "tests/cases/workload/length.hex";
+    path = {CASE_FOLDER, "workload/length.hex"};
     fd = $fopen(path, "r");
     if (fd != 0) begin
       $fclose(fd);
@@ -891,7 +896,7 @@
     return 1'b1;
   endfunction
 
-  // Replay one case from tests/cases and compare every output cycle.
+  // Replay one case and compare every output cycle.
   task automatic replay(string name, output bit loaded);
     string folder;
     string files [6];
@@ -903,7 +908,7 @@
     int counter_count;
     int mark;
     int unmatched;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     files = '{"length.hex", "setup.hex", "requests.hex", "expected.hex", "responses.hex", "counters.hex"};
     loaded = 1'b0;
     foreach (files[i]) begin
@@ -3282,6 +3287,251 @@
     for (int i = 0; i < 11; i++) read(timeset_address(i));
   endtask
 
+  // spacing_check_off run
+
+  // reads whose value the interface fixes, checked once answered
+  bit [31:0] fixed_values [$];
+  string fixed_names [$];
+  int fixed_mark = 0;
+
+  // The bench model must agree with the fixed value too, since the random
+  // part of the run relies on it alone.
+  task automatic read_fixed(int address, bit [31:0] value, string what);
+    expect_t predicted;
+    predicted = model.config_read(last_step_cycle + 1, address);
+    check(predicted.value == value,
+          $sformatf("spacing_check_off: %s: the bench model expects %08h, the interface %08h", what, predicted.value, value));
+    fixed_values.push_back(value);
+    fixed_names.push_back(what);
+    read_record(address);
+  endtask
+
+  task automatic check_fixed();
+    drain();
+    check(records.size() == fixed_mark + fixed_values.size(),
+          $sformatf("spacing_check_off: %0d fixed reads answered, expected %0d", records.size() - fixed_mark, fixed_values.size()));
+    foreach (fixed_values[i]) begin
+      if (fixed_mark + i < records.size()) begin
+        check(records[fixed_mark + i].data == fixed_values[i],
+              $sformatf("spacing_check_off: %s: read of %04h in cycle %0d returned %08h, expected %08h", fixed_names[i],
+                        records[fixed_mark + i].address, records[fixed_mark + i].cycle, records[fixed_mark + i].data, fixed_values[i]));
+      end
+    end
+    fixed_values.delete();
+    fixed_names.delete();
+    fixed_mark = records.size();
+  endtask
+
+  // Wait until the next edge request is shift cycles off its spacing.
+  task automatic wait_spacing(int shift);
+    int target;
+    target = model.next_edge_cycle() + shift;
+    check(last_step_cycle + 1 <= target, $sformatf("spacing_check_off: request for cycle %0d is late", target));
+    while (last_step_cycle + 1 < target) idle(1);
+  endtask
+
+  task automatic spacing_edge(int timeset, bit start);
+    send(random_edges(timeset, start, 50));
+  endtask
+
+  task automatic run_spacing_check_off();
+    bit loaded;
+    watchdog_ns = 60000.0;
+    start_run();
+    replay("spacing_check_off", loaded);
+    core_reset_pulse(5);
+    idle(2);
+    junk_enabled = 1'b1;
+    program_tables(2, 15);
+    write(timeset_address(1), {6'd0, 2'd0, 8'd3, 16'd0});
+    write(timeset_address(2), {6'd0, 2'd1, 8'd1, 16'h8000});
+    write(timeset_address(3), {6'd0, 2'd0, 8'd2, 16'hC000});
+    fixed_mark = records.size();
+
+    say("CONTROL read just before and just after each write");
+    read_fixed(CONTROL, 32'h0F, "before a write that sets bit 5");
+    write(CONTROL, 32'h2F);
+    read_fixed(CONTROL, 32'h2F, "after a write that sets bit 5");
+    write(CONTROL, 32'h0F);
+    read_fixed(CONTROL, 32'h0F, "after a write that clears bit 5");
+    write(CONTROL, 32'hFFFF_FFEF);
+    read_fixed(CONTROL, 32'h2F, "after a write of every bit but capture enable");
+    check_fixed();
+
+    say("requests off their spacing with the check off");
+    spacing_edge(1, 1'b1);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after an early exempt request");
+    read_fixed(STATUS, 32'h0, "two cycles after an early exempt request");
+    wait_spacing(2);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after a late exempt request");
+    read_fixed(STATUS, 32'h0, "two cycles after a late exempt request");
+    check_fixed();
+
+    say("requests off their spacing with the check on");
+    write(CONTROL, 32'h0F);
+    spacing_edge(1, 1'b1);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after an early judged request");
+    read_fixed(STATUS, 32'h1, "two cycles after an early judged request");
+    write(STATUS, 32'h1);
+    read_fixed(STATUS, 32'h0, "after the clear");
+    wait_spacing(2);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after a late judged request");
+    read_fixed(STATUS, 32'h1, "two cycles after a late judged request");
+    write(STATUS, 32'h1);
+    check_fixed();
+
+    say("the slot just before a write that sets the bit is judged");
+    spacing_edge(1, 1'b1);
+    spacing_edge(1, 1'b0);
+    write(CONTROL, 32'h2F);
+    read_fixed(STATUS, 32'h1, "request in the slot before the write that sets bit 5");
+    write(STATUS, 32'h1);
+    read_fixed(STATUS, 32'h0, "after the clear");
+    check_fixed();
+
+    say("the slot just after a write that sets the bit is exempt");
+    write(CONTROL, 32'h0F);
+    spacing_edge(1, 1'b1);
+    write(CONTROL, 32'h2F);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after the request in the slot after the write that sets bit 5");
+    read_fixed(STATUS, 32'h0, "two cycles after the request in the slot after the write that sets bit 5");
+    check_fixed();
+
+    say("the slot just before a write that clears the bit is exempt");
+    spacing_edge(1, 1'b1);
+    spacing_edge(1, 1'b0);
+    write(CONTROL, 32'h0F);
+    read_fixed(STATUS, 32'h0, "request in the slot before the write that clears bit 5");
+    read_fixed(STATUS, 32'h0, "request in the slot before the write that clears bit 5, one cycle later");
+    check_fixed();
+
+    say("the slot just after a write that clears the bit is judged");
+    write(CONTROL, 32'h2F);
+    spacing_edge(1, 1'b1);
+    write(CONTROL, 32'h0F);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after the request in the slot after the write that clears bit 5");
+    read_fixed(STATUS, 32'h1, "two cycles after the request in the slot after the write that clears bit 5");
+    check_fixed();
+
+    say("a clear in the cycle of a judged request: the set wins");
+    spacing_edge(1, 1'b1);
+    spacing_edge(1, 1'b0);
+    write(STATUS, 32'h1);
+    read_fixed(STATUS, 32'h1, "clear in the cycle of a judged request");
+    read_fixed(STATUS, 32'h1, "clear in the cycle of a judged request, one cycle later");
+    check_fixed();
+
+    say("a clear in the cycle of an exempt request: the clear acts");
+    write(CONTROL, 32'h2F);
+    spacing_edge(1, 1'b1);
+    spacing_edge(1, 1'b0);
+    write(STATUS, 32'h1);
+    read_fixed(STATUS, 32'h0, "clear in the cycle of an exempt request");
+    read_fixed(STATUS, 32'h0, "clear in the cycle of an exempt request, one cycle later");
+    check_fixed();
+
+    say("the first request with the check on again is judged against its predecessor");
+    spacing_edge(1, 1'b1);
+    wait_spacing(-1);
+    spacing_edge(1, 1'b0);
+    write(CONTROL, 32'h0F);
+    wait_spacing(0);
+    spacing_edge(1, 1'b0);
+    write(CONTROL, 32'h2F);
+    read_fixed(STATUS, 32'h0, "on the spacing of an exempt predecessor");
+    wait_spacing(1);
+    spacing_edge(1, 1'b0);
+    write(CONTROL, 32'h0F);
+    wait_spacing(-1);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after a request off the spacing of an exempt predecessor");
+    read_fixed(STATUS, 32'h1, "two cycles after a request off the spacing of an exempt predecessor");
+    write(STATUS, 32'h1);
+    check_fixed();
+
+    say("the bit toggled under requests at random spacings");
+    spacing_edge(2, 1'b1);
+    repeat (150) begin
+      int choice;
+      int shift;
+      choice = random_below(8);
+      if (last_step_cycle + 1 < model.next_edge_cycle()) begin
+        case (choice)
+          0: write(CONTROL, 32'h0F | (random_below(2) << 5));
+          1: read(STATUS);
+          2: write(STATUS, 32'h1);
+          3: read(CONTROL);
+          default: ;
+        endcase
+      end
+      shift = 0;
+      choice = random_below(4);
+      if (choice == 0) shift = 1 + random_below(2);
+      if (choice == 1 && last_step_cycle + 1 < model.next_edge_cycle()) shift = -1;
+      wait_spacing(shift);
+      spacing_edge(2 + random_below(2), 1'b0);
+    end
+    read(STATUS);
+    read(CONTROL);
+    drain();
+
+    say("core reset in mid-traffic with the bit set: write at e1 ignored, CONTROL read at e2");
+    write(CONTROL, 32'h2F);
+    traffic(40, 60, 25, 5);
+    cycle_step(1'b1, 1'b0, random_edges(0, 1'b0, 50), STEP_RESET);
+    repeat (5) junk_step();
+    cycle_step(1'b1, 1'b1, config_word(2, CONTROL, 32'h0), STEP_RELEASE);
+    write(CONTROL, 32'h3F);
+    fixed_mark = records.size();
+    read_fixed(CONTROL, 32'h0, "first accepted cycle after a core reset");
+    spacing_edge(0, 1'b0);
+    spacing_edge(0, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after the second request after a core reset");
+    read_fixed(STATUS, 32'h1, "two cycles after the second request after a core reset");
+    check_fixed();
+
+    say("core reset with the bit set: edge requests at e2 and e3, CONTROL read at e4");
+    write(CONTROL, 32'h2F);
+    write(STATUS, 32'h1);
+    idle(2);
+    cycle_step(1'b0, 1'b0, '0, STEP_RESET);
+    repeat (5) junk_step();
+    cycle_step(1'b1, 1'b1, config_word(1, CONTROL, 32'h3F), STEP_RELEASE);
+    write(CONTROL, 32'h3F);
+    fixed_mark = records.size();
+    spacing_edge(0, 1'b0);
+    spacing_edge(0, 1'b0);
+    read_fixed(CONTROL, 32'h0, "third accepted cycle after a core reset");
+    read_fixed(STATUS, 32'h1, "two cycles after the second request after a core reset");
+    check_fixed();
+
+    say("tmu reset alone keeps the bit");
+    program_tables(2, 15);
+    write(timeset_address(1), {6'd0, 2'd0, 8'd3, 16'd0});
+    write(CONTROL, 32'h2F);
+    write(STATUS, 32'h1);
+    fork
+      tmu_reset_pulse(6);
+    join_none
+    while (tmu_rst_n === 1'b1) traffic(1, 60, 20, 0);
+    read_fixed(CONTROL, 32'h2F, "during a tmu reset");
+    while (!tmu_reset_done) traffic(1, 60, 20, 0);
+    idle(4);
+    read_fixed(CONTROL, 32'h2F, "after a tmu reset");
+    spacing_edge(1, 1'b1);
+    spacing_edge(1, 1'b0);
+    read_fixed(STATUS, 32'h0, "one cycle after an early request after a tmu reset");
+    read_fixed(STATUS, 32'h0, "two cycles after an early request after a tmu reset");
+    check_fixed();
+    say($sformatf("spacing_check_off: %0d requests exempt by the bench model", model.exempt_requests));
+  endtask
+
   // run selection
 
   // Start the run that +test names. Each run is a process of its own, which
@@ -3294,7 +3544,8 @@
     trace = $test$plusargs("trace");
     say($sformatf("run %s, core period %0.2f ns", test_name, core_period));
     run_started = 1'b1;
-    if (!(test_name inside {"workload", "idle", "config", "window", "spacing", "enable", "core_reset", "tmu_reset", "capture", "capture_overflow", "response"})) begin
+    if (!(test_name inside {"workload", "idle", "config", "window", "spacing", "enable", "core_reset", "tmu_reset", "capture", "capture_overflow", "response",
+                            "spacing_check_off"})) begin
       check(1'b0, $sformatf("unknown run '%s'", test_name));
       finish_run();
     end
@@ -3387,5 +3638,13 @@
       finish_run();
     end
   end
+
+  initial begin : start_spacing_check_off
+    wait (run_started);
+    if (test_name == "spacing_check_off") begin
+      run_spacing_check_off();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/tb/epc_tb_pkg.sv b/tb/epc_tb_pkg.sv
--- a/tb/epc_tb_pkg.sv
+++ b/tb/epc_tb_pkg.sv
@@ -151,7 +151,9 @@
     bit [13:0] deskew [PINS];
     bit [3:0] pin_enable;
     bit capture_enable;
+    bit spacing_check_off;
     int unknown_segment_uses = 0;
+    int exempt_requests = 0;
 
     // period accumulator
     bit [15:0] phase;
@@ -184,6 +186,7 @@
       foreach (deskew[p]) deskew[p] = '0;
       pin_enable = '0;
       capture_enable = 1'b0;
+      spacing_check_off = 1'b0;
       phase = '0;
       edge_seen = 1'b0;
       last_edge_cycle = 0;
@@ -241,7 +244,8 @@
       end else begin
         cycle_start = int'(phase);
         if (edge_seen && (cycle - last_edge_cycle != spacing)) begin
-          status_sets[SPACING_ERROR].push_back('{cycle + 2, cycle + 2});
+          if (spacing_check_off) exempt_requests++;
+          else status_sets[SPACING_ERROR].push_back('{cycle + 2, cycle + 2});
         end
       end
       sum = cycle_start + fraction;
@@ -303,6 +307,7 @@
       if (address == CONTROL) begin
         pin_enable = data[3:0];
         capture_enable = data[4];
+        spacing_check_off = data[5];
       end else if (address == STATUS) begin
         for (int b = 0; b < 3; b++) begin
           if (data[b]) status_clear[b] = cycle + 1;
@@ -372,7 +377,7 @@
       e.high = '0;
       e.act_time = 0.0;
       if (address == CONTROL) begin
-        e.value = {27'd0, capture_enable, pin_enable};
+        e.value = {26'd0, spacing_check_off, capture_enable, pin_enable};
       end else if (address == STATUS) begin
         for (int b = 0; b < 3; b++) begin
           status_bit(b, cycle, value, free);
