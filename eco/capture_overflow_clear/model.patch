diff -ruN a/model/epc_model.py b/model/epc_model.py
--- a/model/epc_model.py
+++ b/model/epc_model.py
@@ -14,6 +14,7 @@
 READ_LATENCY = 10
 TOP_ACCESS_STAGE = 1
 SPACING_ERROR_STAGE = 2
+OVERFLOW_SET_STAGE = 2
 DISABLED_DROP_STAGE = 2
 WINDOW_ENTRY_STAGE = 8
 
@@ -48,7 +49,7 @@
 STATUS_RESPONSE_OVERFLOW = 0x2
 STATUS_CAPTURE_UNDERFLOW = 0x4
 STATUS_CAPTURE_OVERFLOW = 0x8
-STATUS_CLEARABLE = 0x7
+STATUS_CLEARABLE = 0xF
 
 COLLISIONS = 0
 OVERFLOWS = 1
@@ -290,7 +291,11 @@
 
     def reset_measurement(self):
         self.capture = deque()
-        self.capture_overflow = False
+
+        # clear capture_overflow and ignore drops still crossing to core_clk
+        self.status_flags &= ~STATUS_CAPTURE_OVERFLOW
+        for update in self.top_updates.values():
+            update.status_set &= ~STATUS_CAPTURE_OVERFLOW
 
     def begin_measurement_reset(self):
         # tmu_rst_n falls in this core cycle; reads acting now still see the buffer
@@ -305,7 +310,7 @@
 
     @property
     def status(self):
-        return self.status_flags | (STATUS_CAPTURE_OVERFLOW if self.capture_overflow else 0)
+        return self.status_flags
 
     def pin_enabled(self, pin):
         return bool(self.control >> pin & 1)
@@ -317,10 +322,14 @@
     # measurement side at transaction level
 
     def measure(self, result):
+        # Call between steps, in the cycle whose closing edge is the first
+        # core_clk edge after the judging edge: a drop sets capture_overflow at
+        # the end of the cycle two later.
         if self.measurement_in_reset or not self.control & CAPTURE_ENABLE:
             return
         if len(self.capture) >= CAPTURE_DEPTH:
-            self.capture_overflow = True
+            self.top_updates[self.cycle + OVERFLOW_SET_STAGE].status_set |= STATUS_CAPTURE_OVERFLOW
+            self.events.append(Event("capture_overflow", self.cycle))
             return
         self.capture.append(result)
 
@@ -525,7 +534,7 @@
             if kind == "status":
                 response.certain = not any(self._is_order_free(("status", bit), cycle)
                                            for bit in (STATUS_RESPONSE_OVERFLOW, STATUS_CAPTURE_UNDERFLOW))
-            if kind in ("capture_count", "capture_pop") and self._capture_unsettled(cycle):
+            if kind in ("status", "capture_count", "capture_pop") and self._capture_unsettled(cycle):
                 response.certain = False
 
         # keep a bit that is set and cleared together
