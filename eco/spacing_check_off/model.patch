diff -ruN a/model/epc_model.py b/model/epc_model.py
--- a/model/epc_model.py
+++ b/model/epc_model.py
@@ -40,8 +40,9 @@
 SEGMENT_COPY_OFFSET = 0x100
 DESKEW_OFFSET = 0x200
 
-CONTROL_MASK = 0x1F
+CONTROL_MASK = 0x3F
 CAPTURE_ENABLE = 0x10
+SPACING_CHECK_OFF = 0x20
 TIME_SET_MASK = 0x3FFFFFF
 DESKEW_MASK = 0x3FFF
 
@@ -379,8 +380,11 @@
         else:
             cycle_start = self.phase
             if self.next_edge_cycle is not None and cycle != self.next_edge_cycle:
-                self.top_updates[cycle + SPACING_ERROR_STAGE].status_set |= STATUS_SPACING_ERROR
-                self.events.append(Event("spacing_error", cycle))
+                if self.control & SPACING_CHECK_OFF:
+                    self.events.append(Event("spacing_exempt", cycle))
+                else:
+                    self.top_updates[cycle + SPACING_ERROR_STAGE].status_set |= STATUS_SPACING_ERROR
+                    self.events.append(Event("spacing_error", cycle))
 
         # advance the phase
         total = cycle_start + fraction
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -12,9 +12,9 @@
 from epc_model import (  # noqa: E402
     ADDRESS_CAPTURE_COUNT, ADDRESS_CAPTURE_POP, ADDRESS_CONTROL, ADDRESS_STATUS, COLLISIONS,
     COUNTER_NAMES, DISABLED_DROPS, EDGE_LATENCY, OPERATION_READ, OPERATION_WRITE, OVERFLOWS,
-    PIN_COUNT, READ_LATENCY, SEGMENT_COUNT, SLOT_COUNT, EpcModel, counter_address, deskew_address,
-    edge_field, edge_request, packet, segment_address, segment_entry, segment_index,
-    slot_position, time_set_address, time_set_entry)
+    PIN_COUNT, READ_LATENCY, SEGMENT_COUNT, SLOT_COUNT, SPACING_CHECK_OFF, STATUS_SPACING_ERROR,
+    EpcModel, counter_address, deskew_address, edge_field, edge_request, packet, segment_address,
+    segment_entry, segment_index, slot_position, time_set_address, time_set_entry)
 
 REPOSITORY = Path(__file__).resolve().parents[1]
 PACKAGE_FILE = REPOSITORY / "rtl" / "epc_pkg.sv"
@@ -644,8 +644,170 @@
     return case
 
 
+# spacing_check_off: requests off their spacing with CONTROL bit 5 set and clear
+
+CHECK_ON = 0xF
+CHECK_OFF = 0xF | SPACING_CHECK_OFF
+
+
+def build_spacing_check_off(depth):
+    case = CaseBuilder("spacing_check_off", depth, seed=5)
+    case.setup(ADDRESS_CONTROL, CHECK_ON)
+    case.setup(time_set_address(0), time_set_entry(0, 1, 0x6000))
+    case.setup(time_set_address(1), time_set_entry(1, 3, 0x0000))
+    case.setup(time_set_address(2), time_set_entry(2, 2, 0xA000))
+    for pin in range(PIN_COUNT):
+        case.setup(deskew_address(pin), 48 * pin + 7)
+    for pin in range(PIN_COUNT):
+        indices = [segment_index(edge_type, rate_class, 0)
+                   for rate_class in range(3) for edge_type in range(2)]
+        random_segment_writes(case, pin, indices, (0, 1500), (0, 2000))
+    case.start()
+
+    # Each request and STATUS or CONTROL read names what it must show, and the
+    # model's verdicts are held to that after the case is built.
+    verdicts = []
+    reads = []
+
+    def edge(time_set, verdict=None, **options):
+        edges = {(pin, slot): (case.random.randrange(2), case.random.getrandbits(13))
+                 for pin in range(PIN_COUNT) for slot in range(SLOT_COUNT) if case.random.random() < 0.6}
+        case.edge(edges, time_set, **options)
+        verdicts.append((case.model.cycle - 1, verdict))
+
+    def read(address, value):
+        case.read(address)
+        reads.append((case.cycle - 1, value))
+
+    def write_control(value):
+        case.write(ADDRESS_CONTROL, value)
+
+    # read CONTROL just before and just after each write
+    read(ADDRESS_CONTROL, CHECK_ON)
+    write_control(CHECK_OFF)
+    read(ADDRESS_CONTROL, CHECK_OFF)
+    write_control(CHECK_ON)
+    read(ADDRESS_CONTROL, CHECK_ON)
+    write_control(0xFFFFFFEF)
+    read(ADDRESS_CONTROL, CHECK_OFF)
+
+    # send requests early and late while the check is off
+    edge(1, pattern_start=True)
+    edge(1, "exempt", shift=-2)
+    edge(1, "exempt", shift=2)
+    edge(1)
+    read(ADDRESS_STATUS, 0)
+    read(ADDRESS_STATUS, 0)
+
+    # carry the phase through exempt requests, then turn the check on
+    for shift in (0, 1, 0, 3, 0, 0, 2):
+        edge(0, "exempt" if shift else None, shift=shift)
+    edge(2, None)
+    write_control(CHECK_ON)
+    edge(2, None)
+    read(ADDRESS_STATUS, 0)
+    edge(0, None)
+    edge(2, None)
+    read(ADDRESS_STATUS, 0)
+
+    # judge the slot just before a write that sets the bit
+    edge(1, pattern_start=True)
+    edge(1, "error", now=True)
+    write_control(CHECK_OFF)
+    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+    read(ADDRESS_STATUS, 0)
+
+    # exempt the slot just after it
+    write_control(CHECK_ON)
+    edge(1, pattern_start=True)
+    write_control(CHECK_OFF)
+    edge(1, "exempt", now=True)
+    read(ADDRESS_STATUS, 0)
+    read(ADDRESS_STATUS, 0)
+
+    # exempt the slot just before a write that clears the bit
+    edge(1, pattern_start=True)
+    edge(1, "exempt", now=True)
+    write_control(CHECK_ON)
+    read(ADDRESS_STATUS, 0)
+    read(ADDRESS_STATUS, 0)
+
+    # judge the slot just after it
+    write_control(CHECK_OFF)
+    edge(1, pattern_start=True)
+    write_control(CHECK_ON)
+    edge(1, "error", now=True)
+    read(ADDRESS_STATUS, 0)
+    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+
+    # clear in the cycle of a judged request: the set wins
+    edge(1, pattern_start=True)
+    edge(1, "error", now=True)
+    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+
+    # clear in the cycle of an exempt request: the clear acts
+    write_control(CHECK_OFF)
+    edge(1, pattern_start=True)
+    edge(1, "exempt", now=True)
+    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+    read(ADDRESS_STATUS, 0)
+    read(ADDRESS_STATUS, 0)
+
+    # judge the first request after the bit returns to 0 against its predecessor
+    edge(1, pattern_start=True)
+    edge(1, "exempt", shift=-1)
+    write_control(CHECK_ON)
+    edge(1, None)
+    read(ADDRESS_STATUS, 0)
+    write_control(CHECK_OFF)
+    edge(1, "exempt", shift=1)
+    write_control(CHECK_ON)
+    edge(1, "error", shift=-1)
+    read(ADDRESS_STATUS, 0)
+    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+
+    # toggle the bit under random spacings, with reads and clears between
+    edge(0, pattern_start=True)
+    for number in range(60):
+        choice = case.random.randrange(6)
+        if case.model.next_edge_cycle > case.model.cycle:
+            if choice == 0:
+                write_control(case.random.choice((CHECK_ON, CHECK_OFF)))
+            elif choice == 1:
+                case.read(ADDRESS_STATUS)
+            elif choice == 2:
+                case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+            elif choice == 3:
+                case.read(ADDRESS_CONTROL)
+        off = case.model.control & SPACING_CHECK_OFF
+        shift = case.random.choice((0, 0, 1, 2))
+        edge(case.random.randrange(3), ("exempt" if off else "error") if shift else None, shift=shift)
+    case.drain()
+    case.read(ADDRESS_STATUS)
+    case.read(ADDRESS_CONTROL)
+    for pin, kind in all_counters():
+        case.read(counter_address(pin, kind))
+    case.finish()
+
+    # check that every request and read shows what it was sent for
+    errors = {event.cycle for event in case.events("spacing_error")}
+    exempts = {event.cycle for event in case.events("spacing_exempt")}
+    for cycle, verdict in verdicts:
+        seen = "error" if cycle in errors else "exempt" if cycle in exempts else None
+        assert seen == verdict, f"spacing_check_off: request in cycle {cycle - case.start_cycle} {seen}, expected {verdict}"
+    responses = {response.request_cycle - case.start_cycle: response.data for response in case.responses}
+    for cycle, value in reads:
+        assert responses[cycle] == value, f"spacing_check_off: read in cycle {cycle} returned {responses[cycle]:#x}"
+    assert len(errors) >= 8 and len(exempts) >= 8
+    return case
+
+
 BUILDERS = {"workload": build_workload, "window": build_window, "config": build_config,
-            "spacing": build_spacing}
+            "spacing": build_spacing, "spacing_check_off": build_spacing_check_off}
 
 
 def write_readme(directory, depth):
@@ -681,6 +843,9 @@
         "       pin enable and disable",
         "   * - spacing",
         "     - Requests off their spacing, pattern starts, STATUS reads around them",
+        "   * - spacing_check_off",
+        "     - Requests off their spacing with CONTROL bit 5 set and clear, writes of the",
+        "       bit in the slots around them, STATUS clears in the cycle they are judged",
         "",
         "Files",
         "-----",
