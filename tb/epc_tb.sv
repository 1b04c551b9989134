// Tonga-EPC testbench
`timescale 1ns/1ps

module epc_tb;

  import epc_tb_pkg::*;

  localparam int VECTOR_DEPTH = 8192;

  localparam string CASE_FOLDER = "tests/cases/";

  localparam real EPSILON_NS = 0.05;
  localparam real SCAN_PERIOD_NS = 40.0;

  typedef enum int {
    STEP_PLAIN,
    STEP_RESET,
    STEP_RELEASE
  } step_action_t;

  typedef struct {
    int cycle;
    int address;
    bit [31:0] data;
    real act_time;
  } record_t;

  typedef struct {
    real time_ns;
    bit [31:0] value;
    int epoch;
    int edge_index;
    real judged;
    int judged_cycle;
  } measurement_t;

  // a result dropped into the full buffer, judged at a tmu_clk edge
  typedef struct {
    real judged;
    int judged_cycle;
    bit certain;
  } drop_t;

  // a reset that clears capture_overflow at the end of one cycle in [low, high]
  typedef struct {
    int low;
    int high;
    real fall;
  } overflow_reset_t;

  // clocks and resets
  real core_period = 7.27;
  real tmu_period = 20.0;
  real tmu_stretch = 0.0;
  logic core_clk = 1'b0;
  logic tmu_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tmu_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  // request and response ports
  logic req_valid = 1'b0;
  logic req_cfg = 1'b0;
  logic [165:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [31:0] rsp_data;

  // vernier ports
  logic [1:0] vern0_valid;
  logic [5:0] vern0_type;
  logic [19:0] vern0_fine;
  logic [1:0] vern1_valid;
  logic [5:0] vern1_type;
  logic [19:0] vern1_fine;
  logic [1:0] vern2_valid;
  logic [5:0] vern2_type;
  logic [19:0] vern2_fine;
  logic [1:0] vern3_valid;
  logic [5:0] vern3_type;
  logic [19:0] vern3_fine;
  logic [111:0] vernier_bus;

  // measurement port
  logic meas_valid = 1'b0;
  logic [31:0] meas_result = '0;

  assign vernier_bus = {vern3_valid, vern3_type, vern3_fine,
                        vern2_valid, vern2_type, vern2_fine,
                        vern1_valid, vern1_type, vern1_fine,
                        vern0_valid, vern0_type, vern0_fine};

  epc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_cfg     (req_cfg),
    .req_data    (req_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .vern0_valid (vern0_valid),
    .vern0_type  (vern0_type),
    .vern0_fine  (vern0_fine),
    .vern1_valid (vern1_valid),
    .vern1_type  (vern1_type),
    .vern1_fine  (vern1_fine),
    .vern2_valid (vern2_valid),
    .vern2_type  (vern2_type),
    .vern2_fine  (vern2_fine),
    .vern3_valid (vern3_valid),
    .vern3_type  (vern3_type),
    .vern3_fine  (vern3_fine),
    .tmu_clk     (tmu_clk),
    .tmu_rst_n   (tmu_rst_n),
    .meas_valid  (meas_valid),
    .meas_result (meas_result),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // core clock from the period plusarg
  /* verilator lint_off ZERODLY */
  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // measurement clock, offset from the core clock
  // A test shifts its phase by holding one low half longer.
  initial begin : tmu_clock
    #(1.3);
    forever begin
      #(tmu_period / 2.0);
      tmu_clk = ~tmu_clk;
      if (!tmu_clk && tmu_stretch > 0.0) begin
        #(tmu_stretch);
        tmu_stretch = 0.0;
      end
    end
  end

  // scan clock, started by the test-mode check
  bit scan_running = 1'b0;

  initial begin : scan_clock
    wait (scan_running);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // run state
  epc_model model;
  string test_name = "";
  int cycle = 0;
  int last_step_cycle = -1;
  real last_act_time = 0.0;
  int checks_passed = 0;
  int checks_failed = 0;
  int notes_printed = 0;
  real watchdog_ns = 100000.0;
  bit checks_enabled = 1'b0;
  bit core_in_reset = 1'b1;
  int accept_from = 32'h3FFF_FFFF;
  int vernier_grace_until = -1;
  bit junk_enabled = 1'b0;
  bit record_next = 1'b0;
  bit trace = 1'b0;
  int programmed_types = 8;
  int window_depth = 16;
  random_source bench_random = new(32'h2545_F491);
  random_source meas_random = new(32'h9E37_79B9);

  // response tracking
  expect_t expect_queue[$];
  record_t records[$];
  int last_take = -1000;
  int last_ready_low = -1000;
  bit head_seen = 1'b0;
  logic [31:0] head_data = '0;
  int missing_reported = -1;
  int ready_mode = 0;
  bit ready_once = 1'b0;
  int dropped_reads = 0;

  // replay state
  logic [31:0] vector_length [0:7];
  logic [47:0] vector_setup [0:VECTOR_DEPTH-1];
  logic [167:0] vector_requests [0:VECTOR_DEPTH-1];
  logic [111:0] vector_expected [0:VECTOR_DEPTH-1];
  logic [31:0] vector_responses [0:VECTOR_DEPTH-1];
  logic [31:0] vector_counters [0:15];
  bit replay_reads = 1'b0;
  int replay_response_index = 0;
  int replay_response_count = 0;
  bit expected_active = 1'b0;
  int expected_from = 0;
  int expected_count = 0;
  int model_differences = 0;
  int seen_edges[int];
  real cycle_start_time[int];

  // measurement stream
  measurement_t measurements[$];
  int meas_mode = 0;
  int meas_budget = -1;
  bit [31:0] meas_value = 32'hA000_0001;
  int tmu_epoch = 0;
  int tmu_edge_index = -1;
  real tmu_reset_time = 0.0;
  real tmu_release_time = 0.0;
  bit tmu_reset_done = 1'b0;
  int tmu_fall_cycle = 0;
  int tmu_rise_cycle = 0;
  real tmu_toggle_time = 0.0;
  real tmu_rise_time = 0.0;
  real core_fall_phase = 0.0;
  int capture_carried = 0;

  // capture_overflow history: drops, cleared cycles and resets
  drop_t overflow_drops[$];
  int overflow_clears[$];
  overflow_reset_t overflow_resets[$];
  bit log_edges = 1'b0;
  real core_rise_time = 0.0;
  real cycle_end_time[int];

  always @(posedge core_clk) cycle <= cycle + 1;

  // log the edge that ends each cycle
  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    if (log_edges) cycle_end_time[cycle] = $realtime;
  end

  function automatic bit [31:0] random_word();
    return bench_random.next();
  endfunction

  function automatic int random_below(int limit);
    return bench_random.below(limit);
  endfunction

  function automatic void say(string message);
    $display("%10.1f ns  cycle %6d  %s", $realtime, last_step_cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (checks_failed <= 60) $display("MISMATCH %s", message);
    end
  endfunction

  function automatic void note(string message);
    notes_printed++;
    if (notes_printed <= 30) $display("note: %s", message);
  endfunction

  // watchdog
  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("%s: watchdog expired at %0.1f ns", test_name, $realtime);
        $display("%s: %0d passed, %0d failed", test_name, checks_passed, checks_failed + 1);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // measurement driver, idle while the test-mode check drives the port itself
  always @(negedge tmu_clk) begin
    bit send;
    bit [31:0] draw;
    if (!scan_running) begin
      draw = meas_random.next();
      send = (meas_mode == 1) || (meas_mode == 2 && draw[7]);
      if (meas_budget == 0) send = 1'b0;
      if (send) begin
        meas_valid = 1'b1;
        meas_result = meas_value;
        meas_value = meas_value + 1;
        if (meas_budget > 0) meas_budget = meas_budget - 1;
      end else begin
        meas_valid = 1'b0;
        meas_result = junk_enabled ? draw : 32'd0;
      end
    end
  end

  // measurement log, each result with the edge after its sampling edge
  // Take the time through a variable, because the simulator truncates
  // $realtime to whole nanoseconds inside an assignment pattern.
  always @(posedge tmu_clk) begin
    tmu_rise_time = $realtime;
    if (tmu_rst_n === 1'b1) tmu_edge_index = tmu_edge_index + 1;
    else tmu_edge_index = -1;
    if (measurements.size() > 0 && measurements[measurements.size() - 1].judged < 0.0) begin
      measurements[measurements.size() - 1].judged = $realtime;
      measurements[measurements.size() - 1].judged_cycle = cycle;
    end
    if (meas_valid === 1'b1) measurements.push_back('{tmu_rise_time, meas_result, tmu_epoch, tmu_edge_index, -1.0, 0});
  end

  always @(posedge tmu_clk or negedge tmu_clk) tmu_toggle_time = $realtime;

  // Check the vernier ports of one cycle against the vectors or the model.
  function automatic void check_vernier(int k);
    bit [111:0] model_word;
    logic [111:0] seen;
    logic [111:0] want;
    bit from_vectors;
    int count;
    model_word = model.vernier(k);
    seen = vernier_bus;

    // Edges in flight at a core reset may or may not leave, but an empty slot
    // still carries type 0 and fine code 0.
    if (k <= vernier_grace_until) begin
      for (int p = 0; p < PINS; p++) begin
        for (int s = 0; s < 2; s++) begin
          if (seen[28 * p + 26 + s] !== 1'b1) begin
            check(seen[28 * p + 26 + s] === 1'b0 && seen[28 * p + 20 + 3 * s +: 3] === 3'd0 && seen[28 * p + 10 * s +: 10] === 10'd0,
                  $sformatf("cycle %0d pin %0d slot %0d during a core reset: valid %b type %0h fine %03h, expected an empty slot",
                            k, p, s, seen[28 * p + 26 + s], seen[28 * p + 20 + 3 * s +: 3], seen[28 * p + 10 * s +: 10]));
          end
        end
      end
      return;
    end
    from_vectors = expected_active && k >= expected_from && k < expected_from + expected_count;
    want = from_vectors ? vector_expected[k - expected_from] : model_word;
    if (from_vectors && model_word != want) begin
      model_differences++;
      if (model_differences <= 5) note($sformatf("vector line %0d differs from the bench model: vectors %028h, model %028h", k - expected_from, want, model_word));
    end
    for (int p = 0; p < PINS; p++) begin
      check(seen[28 * p +: 28] === want[28 * p +: 28],
            $sformatf("cycle %0d pin %0d vernier: expected valid %02b type %02h fine %05h, seen valid %02b type %02h fine %05h",
                      k - (from_vectors ? expected_from : 0), p,
                      want[28 * p + 26 +: 2], want[28 * p + 20 +: 6], want[28 * p +: 20],
                      seen[28 * p + 26 +: 2], seen[28 * p + 20 +: 6], seen[28 * p +: 20]));
    end

    // fixed latency of every edge on the port
    count = 0;
    for (int p = 0; p < PINS; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (seen[28 * p + 26 + s] === 1'b1) begin
          int edge_type;
          int fine;
          bit found;
          edge_type = int'(seen[28 * p + 20 + 3 * s +: 3]);
          fine = int'(seen[28 * p + 10 * s +: 10]);
          count++;
          found = model.match_edge(k, p, edge_type, fine);
          assert (found)
            else $error("latency: pin %0d slot %0d edge type %0d fine %0d in cycle %0d has no request edge due at r + 11 + W",
                        p, s, edge_type, fine, k);
        end
      end
    end
    if (from_vectors) begin
      seen_edges[k] = count;
      cycle_start_time[k] = $realtime - core_period / 2.0;
    end
  endfunction

  function automatic bit head_is_exact(expect_t head);
    return last_take < head.cycle + READ_LATENCY && last_ready_low < head.cycle;
  endfunction

  function automatic void take_response(expect_t head, logic [31:0] data, int k);
    string what;
    what = $sformatf("read of %04h in cycle %0d, taken in cycle %0d", head.address, head.cycle, k);
    case (head.kind)
      EXPECT_VALUE: begin
        check(!$isunknown(data) && ((data ^ head.value) & ~head.free) == 0,
              $sformatf("%s: expected %08h (free bits %08h), seen %08h", what, head.value, head.free, data));
      end
      EXPECT_RANGE: begin
        check(!$isunknown(data) && data >= head.low && data <= head.high,
              $sformatf("%s: expected %0d to %0d, seen %0d", what, head.low, head.high, data));
      end
      default: begin
        check(!$isunknown(data), $sformatf("%s: unknown data %08h", what, data));
        records.push_back('{head.cycle, head.address, data, head.act_time});
      end
    endcase
  endfunction

  // Check the response port of one cycle, with rsp_ready as it will be driven.
  function automatic void check_response(int k, bit ready);
    logic valid;
    logic [31:0] data;
    expect_t head;
    valid = rsp_valid;
    data = rsp_data;
    if (core_rst_n !== 1'b1) begin
      check(valid === 1'b0, $sformatf("cycle %0d: rsp_valid is %b during core reset", k, valid));
      return;
    end
    if (valid === 1'b1) begin
      if (expect_queue.size() == 0) begin
        check(1'b0, $sformatf("cycle %0d: response %08h with no read outstanding", k, data));
        return;
      end
      head = expect_queue[0];
      if (k < head.cycle + READ_LATENCY) begin
        check(1'b0, $sformatf("cycle %0d: response to the read of cycle %0d came early", k, head.cycle));
      end
      if (!head_seen) begin
        if (head_is_exact(head)) begin
          check(k == head.cycle + READ_LATENCY,
                $sformatf("read of cycle %0d: response in cycle %0d, expected cycle %0d", head.cycle, k, head.cycle + READ_LATENCY));
        end
        head_seen = 1'b1;
        head_data = data;
      end else begin
        check(data === head_data, $sformatf("cycle %0d: rsp_data changed from %08h to %08h while rsp_ready was low", k, head_data, data));
      end
      if (ready) begin
        void'(expect_queue.pop_front());
        take_response(head, data, k);
        last_take = k;
        head_seen = 1'b0;
      end
    end else if (valid === 1'b0) begin
      if (expect_queue.size() > 0) begin
        head = expect_queue[0];
        if (head_seen) begin
          check(1'b0, $sformatf("cycle %0d: rsp_valid fell before the response to the read of cycle %0d was taken", k, head.cycle));
          head_seen = 1'b0;
        end
        if (head_is_exact(head) && k >= head.cycle + READ_LATENCY && missing_reported != head.cycle) begin
          check(1'b0, $sformatf("read of cycle %0d: no response in cycle %0d", head.cycle, head.cycle + READ_LATENCY));
          missing_reported = head.cycle;
        end
      end
    end else begin
      check(1'b0, $sformatf("cycle %0d: rsp_valid is unknown", k));
    end
  endfunction

  function automatic bit choose_ready(int k);
    bit ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = 1'b0;
      default: ready = random_below(100) < 55;
    endcase
    if (ready_once) begin
      ready = 1'b1;
      ready_once = 1'b0;
    end
    if (!ready) last_ready_low = k;
    return ready;
  endfunction

  // regional gate check

  // The probes of epc_tb_gates.sv count rising edges into these, by gate
  // (pins 0 to 3, capture read, capture write), through upward references.
  int gate_edges [GATE_COUNT] = '{default: 0};
  bit gate_unknown [GATE_COUNT] = '{default: 1'b0};
  logic gate_level [GATE_COUNT];
  string gate_places [GATE_COUNT];
  bit gate_probed = 1'b0;
  bit gate_checking = 1'b0;
  int gate_counted [GATE_COUNT] = '{default: 0};
  int gate_tmu_edges = 0;
  epc_gate_model gates;

  // Find out at the start whether the probes are bound into this build.
  initial begin : gate_check_start
    wait (model != null);
    gates = new(model);
    /* verilator lint_off ZERODLY */
    #(0.5);
    /* verilator lint_on ZERODLY */
    if (gate_probed) begin
      gate_checking = 1'b1;
      for (int i = 0; i < GATE_COUNT; i++) begin
        check(gate_places[i] != "", $sformatf("gate %s: no probe bound", gate_name(i)));
        say($sformatf("gate check: %s counted at %s", gate_name(i), gate_places[i]));
      end
    end else if ($test$plusargs("gate_check")) begin
      check(1'b0, "gate check: +gate_check is given, but no gate probe is bound in this build");
    end else begin
      $display("gate check: not part of this build, the ports are checked alone");
    end
  end

  // log the port events that the gates follow
  always @(posedge core_clk) if (gate_checking) gates.core_edge($realtime);

  always @(posedge tmu_clk) if (gate_checking) gates.tmu_edge($realtime, meas_valid === 1'b1);

  always @(core_rst_n) if (gate_checking) gates.core_reset_port($realtime, core_rst_n === 1'b1);

  always @(tmu_rst_n) if (gate_checking) gates.tmu_reset_port($realtime, tmu_rst_n === 1'b1);

  always @(test_mode) begin
    if (gate_checking) begin
      gates.test_mode_port($realtime, test_mode === 1'b1);
      if (test_mode === 1'b1) say("gate check: suspended in test mode");
      else say("gate check: resumes after test mode, from the core reset on");
    end
  end

  // count the write gate's edge of each tmu_clk edge
  always @(negedge tmu_clk) begin
    if (gate_checking) begin
      gates.tmu_gate_seen(gate_edges[GATE_WRITE] - gate_counted[GATE_WRITE]);
      gate_counted[GATE_WRITE] = gate_edges[GATE_WRITE];
      gate_tmu_edges++;
      if (gate_tmu_edges >= 2 && !gates.suspended($realtime) && (gate_unknown[GATE_WRITE] || $isunknown(gate_level[GATE_WRITE])))
        check(1'b0, $sformatf("gate %s at %0.3f ns: clock unknown", gate_name(GATE_WRITE), $realtime));
      gate_unknown[GATE_WRITE] = 1'b0;
    end
  end

  always @(negedge core_clk) if (gate_checking) gate_check_cycle();

  function automatic string gate_expected(int predicted);
    case (predicted)
      GATE_STOP: return "no edge";
      GATE_PASS: return "one edge";
      default: return "at most one edge";
    endcase
  endfunction

  // Judge the edge that ended the last cycle at every gate, and the write
  // gate's edges that are due.
  function automatic void gate_check_cycle();
    int predicted [GATE_COUNT];
    int seen [GATE_COUNT];
    tmu_edge_t tmu;
    for (int i = 0; i <= GATE_READ; i++) begin
      seen[i] = gate_edges[i] - gate_counted[i];
      gate_counted[i] = gate_edges[i];
    end
    while (gates.next_step < gates.edges_logged) begin
      int c;
      c = gates.next_step;
      gates.next_step++;
      gates.core_step(c, predicted);
      if (gates.next_step < gates.edges_logged) continue;
      for (int i = 0; i <= GATE_READ; i++) begin
        if (gates.judge(i, predicted[i], seen[i])) begin
          if (predicted[i] != GATE_UNJUDGED) checks_passed++;
        end else begin
          check(1'b0, $sformatf("gate %s cycle %0d: expected %s, seen %0d", gate_name(i), c, gate_expected(predicted[i]), seen[i]));
        end
        if (predicted[i] != GATE_UNJUDGED && (gate_unknown[i] || $isunknown(gate_level[i])))
          check(1'b0, $sformatf("gate %s cycle %0d: clock unknown", gate_name(i), c));
        gate_unknown[i] = 1'b0;
      end
    end
    while (gates.tmu_edges.size() > 0 && gates.tmu_edges[0].processed && gates.tmu_edges[0].seen >= 0) begin
      tmu = gates.tmu_edges.pop_front();
      if (gates.judge(GATE_WRITE, tmu.predicted, tmu.seen)) begin
        if (tmu.predicted != GATE_UNJUDGED) checks_passed++;
      end else begin
        check(1'b0, $sformatf("gate %s tmu_clk edge at %0.3f ns (cycle %0d): expected %s, seen %0d",
                              gate_name(GATE_WRITE), tmu.time_ns, tmu.cycle, gate_expected(tmu.predicted), tmu.seen));
      end
    end
  endfunction

  // Hand an accepted request to the gate model, with the pins enabled before it.
  function automatic void gate_accept(int k, bit cfg, logic [165:0] word, bit [3:0] enabled, bit refused, int first_edge);
    edge_t new_edges[$];
    for (int i = first_edge; i < model.edges.size(); i++) new_edges.push_back(model.edges[i]);
    gates.accept(k, cfg, word, enabled, refused, new_edges);
  endfunction

  function automatic void gate_summary();
    string line;
    if (!gate_checking) return;
    line = "gate check: edges judged";
    for (int i = 0; i < GATE_COUNT; i++) begin
      line = {line, $sformatf("%s %s %0d (%0d passed, %0d either way)", i == 0 ? "" : ",", gate_name(i), gates.judged[i],
                              gates.passed[i], gates.loose[i])};
    end
    $display("%s", line);
  endfunction

  // Hand an accepted request to the model and queue the read response.
  function automatic void accept_request(int k, bit cfg, logic [165:0] data);
    int operation;
    int address;
    expect_t e;
    if (!cfg) begin
      model.edge_request(k, data);
      return;
    end
    operation = int'(data[49:48]);
    address = int'(data[47:32]);
    if (operation == 1) begin
      model.config_write(k, address, data[31:0]);
      if (address == STATUS && data[CAPTURE_OVERFLOW]) overflow_clears.push_back(k + 1);
    end else if (operation == 2) begin
      if (expect_queue.size() >= RESPONSE_DEPTH) begin
        model.response_dropped(k);
        dropped_reads++;
        return;
      end
      e = model.config_read(k, address);
      if (replay_reads) begin
        if (replay_response_index < replay_response_count) begin
          expect_t file_entry;
          file_entry = e;
          file_entry.kind = EXPECT_VALUE;
          file_entry.value = vector_responses[replay_response_index];
          file_entry.free = '0;
          if ((e.kind == EXPECT_VALUE && ((e.value ^ file_entry.value) & ~e.free) != 0) ||
              (e.kind == EXPECT_RANGE && (file_entry.value < e.low || file_entry.value > e.high))) begin
            note($sformatf("response line %0d (%08h) differs from the bench model", replay_response_index, file_entry.value));
          end
          e = file_entry;
        end else begin
          check(1'b0, $sformatf("cycle %0d: more reads than lines in responses.hex", k));
        end
        replay_response_index++;
      end
      if (record_next) e.kind = EXPECT_RECORD;
      e.act_time = $realtime + 1.5 * core_period;
      expect_queue.push_back(e);
    end
  endfunction

  // Hand one cycle to the step driver and wait until it has been driven.
  // Every request task comes through here, so the checking body below stays
  // a single copy in the simulator's build rather than one per call site.
  bit step_pending = 1'b0;
  bit step_valid;
  bit step_cfg;
  logic [165:0] step_data;
  step_action_t step_action;

  task automatic cycle_step(input bit valid, input bit cfg, input logic [165:0] data,
                            input step_action_t action = STEP_PLAIN);
    step_valid = valid;
    step_cfg = cfg;
    step_data = data;
    step_action = action;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  // Drive each handed cycle in turn.
  initial begin : step_driver
    forever begin
      wait (step_pending);
      drive_step(step_valid, step_cfg, step_data, step_action);
      step_pending = 1'b0;
    end
  end

  // Advance one core cycle: check the outputs, then drive the request of the cycle.
  task automatic drive_step(input bit valid, input bit cfg, input logic [165:0] data,
                            input step_action_t action);
    int k;
    bit ready;
    real fall;
    logic [165:0] word;
    @(negedge core_clk);
    k = cycle;
    last_step_cycle = k;
    ready = choose_ready(k);
    if (checks_enabled) begin
      check_vernier(k);
      check_response(k, ready);
    end else begin
      void'(model.vernier(k));
    end
    word = data;
    if (junk_enabled) begin
      logic [165:0] junk;
      junk = random_bits();
      if (!valid) word = junk;
      else if (cfg && word[49:48] != 2'd1) word = {junk[165:50], word[49:32], junk[31:0]};
      else if (cfg) word[165:50] = junk[165:50];
    end
    rsp_ready = ready;
    req_valid = valid;
    req_cfg = cfg;
    req_data = word;
    if (trace && valid) $display("trace cycle %0d cfg %0d %042h", last_step_cycle, cfg, word);
    last_act_time = $realtime + 1.5 * core_period;
    if (valid && !core_in_reset && k >= accept_from) begin
      bit [3:0] enabled;
      bit refused;
      int first_edge;
      enabled = model.pin_enable;
      refused = cfg && word[49:48] == 2'd2 && expect_queue.size() >= RESPONSE_DEPTH;
      first_edge = model.edges.size();
      accept_request(k, cfg, word);
      if (gate_checking) gate_accept(k, cfg, word, enabled, refused, first_edge);
    end
    record_next = 1'b0;
    case (action)
      STEP_RESET: begin
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        expect_queue.delete();
        head_seen = 1'b0;
        last_take = -1000;
        model.core_reset(k + 1);
        vernier_grace_until = k + 2;
        fall = $realtime;
        overflow_resets.push_back('{k + 1, k + 1, fall});
      end
      STEP_RELEASE: begin
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        accept_from = k + 2;
      end
      default: ;
    endcase
  endtask

  // request tasks
  task automatic idle(int count);
    repeat (count) cycle_step(1'b0, 1'b0, '0);
  endtask

  task automatic write(int address, logic [31:0] data);
    cycle_step(1'b1, 1'b1, config_word(1, address, data));
  endtask

  task automatic read(int address);
    cycle_step(1'b1, 1'b1, config_word(2, address, 32'd0));
  endtask

  task automatic read_record(int address);
    record_next = 1'b1;
    read(address);
  endtask

  task automatic send(logic [165:0] word);
    cycle_step(1'b1, 1'b0, word);
  endtask

  task automatic drain(int limit = 200);
    int waited;
    waited = 0;
    while (expect_queue.size() > 0 && waited < limit) begin
      idle(1);
      waited++;
    end
    check(expect_queue.size() == 0, $sformatf("%0d responses still missing after %0d cycles", expect_queue.size(), limit));
    expect_queue.delete();
  endtask

  // Reset both domains from the start and release them apart.
  task automatic start_run();
    core_rst_n = 1'b0;
    tmu_rst_n = 1'b0;
    fork
      begin
        repeat (6) @(posedge tmu_clk);
        @(negedge tmu_clk);
        tmu_rst_n = 1'b1;
        tmu_release_time = $realtime;
      end
    join_none
    repeat (6) cycle_step(1'b0, 1'b0, '0);
    cycle_step(1'b0, 1'b0, '0, STEP_RELEASE);
    checks_enabled = 1'b1;
    idle(2);
    while (tmu_rst_n !== 1'b1) idle(1);
  endtask

  // Pulse the core reset in mid-traffic: the request passed in is the last one accepted.
  task automatic core_reset_pulse(int low_cycles);
    cycle_step(1'b0, 1'b0, '0, STEP_RESET);
    repeat (low_cycles) junk_step();
    cycle_step(1'b1, 1'b1, config_word(1, CONTROL, 32'h1F), STEP_RELEASE);
  endtask

  task automatic tmu_reset_pulse(int low_cycles);
    tmu_reset_done = 1'b0;
    @(posedge tmu_clk);
    /* verilator lint_off ZERODLY */
    #(tmu_period * 0.1);
    /* verilator lint_on ZERODLY */
    tmu_rst_n = 1'b0;
    tmu_reset_time = $realtime;
    overflow_resets.push_back('{cycle, cycle + 1, tmu_reset_time});
    repeat (low_cycles) @(posedge tmu_clk);
    @(negedge tmu_clk);
    tmu_rst_n = 1'b1;
    tmu_epoch++;
    tmu_release_time = $realtime;
    tmu_reset_done = 1'b1;
  endtask

  // Move a fall that would meet a tmu_clk edge by a quarter nanosecond, so
  // that the order of the two does not depend on the simulator.
  task automatic tmu_reset_at(real fall_time, int low_cycles);
    /* verilator lint_off ZERODLY */
    #(fall_time - $realtime);
    if ($realtime - tmu_toggle_time < 0.1 || tmu_toggle_time + tmu_period / 2.0 - $realtime < 0.1) #(0.25);
    /* verilator lint_on ZERODLY */
    tmu_rst_n = 1'b0;
    tmu_reset_time = $realtime;
    tmu_fall_cycle = cycle;
    overflow_resets.push_back('{cycle, cycle + 1, tmu_reset_time});
    repeat (low_cycles) @(posedge tmu_clk);
    @(negedge tmu_clk);
    tmu_rst_n = 1'b1;
    tmu_rise_cycle = cycle;
    tmu_epoch++;
    tmu_release_time = $realtime;
    tmu_reset_done = 1'b1;
  endtask

  // Draw random values one per statement, so that every simulator sees the same sequence.
  task automatic junk_step();
    bit cfg;
    cfg = random_below(2) == 1;
    cycle_step(1'b1, cfg, random_junk_request());
  endtask

  function automatic bit [31:0] random_segment();
    int offset;
    offset = random_below(2048);
    return segment_value(offset, random_below(1024));
  endfunction

  function automatic int random_entry();
    int edge_type;
    int rate_class;
    edge_type = random_below(programmed_types);
    rate_class = random_below(2);
    return segment_index(edge_type, rate_class, random_below(4) << 13);
  endfunction

  function automatic bit [31:0] random_timeset(int rate_class);
    bit [31:0] value;
    value = '0;
    value[25:24] = rate_class[1:0];
    value[23:16] = 8'(1 + random_below(3));
    value[15:0] = 16'(random_word());
    return value;
  endfunction

  function automatic logic [165:0] random_bits();
    return bench_random.request_bits();
  endfunction

  function automatic logic [165:0] random_junk_request();
    logic [165:0] word;
    logic [165:0] packet;
    word = random_bits();
    case (random_below(4))
      0: packet = config_word(1, CONTROL, 32'h1F);
      1: packet = config_word(2, timeset_address(random_below(32)), 32'd0);
      2: begin
        int pin;
        int entry;
        pin = random_below(4);
        entry = random_below(256);
        packet = config_word(1, segment_address(pin, entry), random_word());
      end
      default: packet = word;
    endcase
    word[49:0] = packet[49:0];
    return word;
  endfunction

  // Use the window depth that the vectors were made for.
  task automatic load_window_depth();
    logic [31:0] lengths [0:7];
    string path;
    int fd;
    path = {CASE_FOLDER, "workload/length.hex"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(path, lengths);
      window_depth = lengths[2];
    end else begin
      note($sformatf("%s is missing, the bench assumes a window depth of %0d", path, window_depth));
    end
    model.window_depth = window_depth;
  endtask

  function automatic bit [31:0] segment_value(int offset, int slope);
    bit [31:0] value;
    value[31:14] = offset[17:0];
    value[13:0] = slope[13:0];
    return value;
  endfunction

  // Program time sets, segments and deskews that keep W at 4 or less.
  task automatic program_tables(int types, int pin_mask);
    programmed_types = types;
    write(CONTROL, pin_mask | (int'(model.capture_enable) << 4));
    write(timeset_address(0), {6'd0, 2'd0, 8'd1, 16'd0});
    for (int i = 1; i < 8; i++) begin
      write(timeset_address(i), random_timeset(i % 2));
    end
    for (int p = 0; p < PINS; p++) begin
      if (pin_mask[p]) begin
        write(deskew_address(p), random_below(512));
        for (int t = 0; t < types; t++) begin
          for (int rate = 0; rate < 2; rate++) begin
            for (int high = 0; high < 4; high++) begin
              int entry;
              entry = segment_index(t, rate, high << 13);
              if (random_below(2) == 0) write(segment_address(p, entry), random_segment());
              else write(segment_copy_address(p, entry), random_segment());
            end
          end
        end
      end
    end
  endtask

  function automatic int random_code();
    int high;
    high = random_below(4);
    return (high << 13) | random_below(8192);
  endfunction

  function automatic logic [165:0] random_edges(int timeset, bit start, int percent);
    logic [165:0] word;
    word = edge_header(timeset, start);
    for (int p = 0; p < PINS; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (random_below(100) < percent) begin
          int edge_type;
          edge_type = random_below(programmed_types);
          word = add_edge(word, p, s, edge_type, random_code());
        end
      end
    end
    return word;
  endfunction

  function automatic int random_read_address();
    int pin;
    pin = random_below(PINS);
    case (random_below(7))
      0: return CONTROL;
      1: return STATUS;
      2: return counter_address(pin, random_below(3));
      3: return timeset_address(random_below(32));
      4: return segment_address(pin, random_entry());
      5: return segment_copy_address(pin, random_entry());
      default: return deskew_address(pin);
    endcase
  endfunction

  // Send edge requests at their spacing and fill the other slots with reads, writes or idle cycles.
  task automatic traffic(int cycles, int edge_percent, int read_percent, int write_percent);
    repeat (cycles) begin
      int due;
      int k;
      int choice;
      due = model.next_edge_cycle();
      k = last_step_cycle + 1;
      choice = random_below(100);
      if (due < 0 || k >= due) begin
        int timeset;
        timeset = random_below(8);
        send(random_edges(timeset, k > due, edge_percent));
      end else if (choice < read_percent) begin
        read(random_read_address());
      end else if (choice < read_percent + write_percent) begin
        int pin;
        pin = random_below(PINS);
        case (random_below(3))
          0: write(deskew_address(pin), random_below(512));
          1: begin
            int entry;
            entry = random_entry();
            write(segment_address(pin, entry), random_segment());
          end
          default: begin
            int index;
            int rate_class;
            index = 1 + random_below(7);
            rate_class = random_below(2);
            write(timeset_address(index), random_timeset(rate_class));
          end
        endcase
      end else begin
        idle(1);
      end
    end
  endtask

  task automatic read_counters();
    for (int p = 0; p < PINS; p++) begin
      for (int kind = 0; kind < 3; kind++) read(counter_address(p, kind));
    end
  endtask

  function automatic int cycles_for(real ns);
    return int'(ns / core_period) + 1;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Replay one case and compare every output cycle.
  task automatic replay(string name, output bit loaded);
    string folder;
    string files [6];
    int request_count;
    int output_count;
    int depth;
    int setup_count;
    int response_count;
    int counter_count;
    int mark;
    int unmatched;
    folder = {CASE_FOLDER, name, "/"};
    files = '{"length.hex", "setup.hex", "requests.hex", "expected.hex", "responses.hex", "counters.hex"};
    loaded = 1'b0;
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        check(1'b0, $sformatf("%s%s is missing", folder, files[i]));
        return;
      end
    end
    $readmemh({folder, "length.hex"}, vector_length);
    request_count = vector_length[0];
    output_count = vector_length[1];
    depth = vector_length[2];
    setup_count = vector_length[3];
    response_count = vector_length[4];
    counter_count = vector_length[5];
    if (request_count > VECTOR_DEPTH || output_count > VECTOR_DEPTH || setup_count > VECTOR_DEPTH ||
        response_count > VECTOR_DEPTH || counter_count != 12 || output_count < request_count + EDGE_LATENCY) begin
      check(1'b0, $sformatf("%slength.hex holds sizes that the bench cannot replay", folder));
      return;
    end
    if (setup_count > 0) $readmemh({folder, "setup.hex"}, vector_setup, 0, setup_count - 1);
    if (request_count > 0) $readmemh({folder, "requests.hex"}, vector_requests, 0, request_count - 1);
    $readmemh({folder, "expected.hex"}, vector_expected, 0, output_count - 1);
    if (response_count > 0) $readmemh({folder, "responses.hex"}, vector_responses, 0, response_count - 1);
    $readmemh({folder, "counters.hex"}, vector_counters, 0, 11);
    loaded = 1'b1;
    window_depth = depth;
    model.window_depth = depth;
    say($sformatf("replay %s: %0d setup writes, %0d requests, %0d output cycles, %0d reads, window depth %0d",
                  name, setup_count, request_count, output_count, response_count, depth));

    // send the setup writes, then four idle cycles
    for (int i = 0; i < setup_count; i++) write(int'(vector_setup[i][47:32]), vector_setup[i][31:0]);
    idle(4);

    // replay the request cycles and compare the outputs of every cycle
    expected_from = last_step_cycle + 1;
    expected_count = output_count;
    expected_active = 1'b1;
    replay_reads = 1'b1;
    replay_response_index = 0;
    replay_response_count = response_count;
    model_differences = 0;
    seen_edges.delete();
    cycle_start_time.delete();
    for (int k = 0; k < output_count; k++) begin
      if (k < request_count) cycle_step(vector_requests[k][167], vector_requests[k][166], vector_requests[k][165:0]);
      else idle(1);
      if (k % 200 == 199) say($sformatf("replay %s: cycle %0d of %0d", name, k + 1, output_count));
    end
    replay_reads = 1'b0;
    expected_active = 1'b0;
    check(replay_response_index == response_count,
          $sformatf("replay %s: %0d reads sent, responses.hex holds %0d", name, replay_response_index, response_count));
    if (model_differences > 0) note($sformatf("replay %s: the bench model differs from the vectors in %0d cycles", name, model_differences));

    // read the counters after the last output cycle
    mark = records.size();
    for (int p = 0; p < PINS; p++) begin
      for (int kind = 0; kind < 3; kind++) read_record(counter_address(p, kind));
    end
    drain();
    if (records.size() == mark + 12) begin
      for (int i = 0; i < 12; i++) begin
        check(records[mark + i].data == vector_counters[i],
              $sformatf("replay %s: counter %04h reads %0d, counters.hex holds %0d",
                        name, records[mark + i].address, records[mark + i].data, vector_counters[i]));
      end

      // Every edge of an enabled pin was issued or counted as dropped. A case
      // that clears a counter leaves that pin's sum unchecked.
      for (int p = 0; p < PINS; p++) begin
        unmatched = model.unmatched_edges(p, expected_from + output_count);
        if (model.counter_clear[p][COLLISION] < 0 && model.counter_clear[p][OVERFLOW] < 0) begin
          check(unmatched == records[mark + 3 * p].data + records[mark + 3 * p + 1].data,
                $sformatf("replay %s: pin %0d lost %0d edges, its counters hold %0d collisions and %0d overflows",
                          name, p, unmatched, records[mark + 3 * p].data, records[mark + 3 * p + 1].data));
        end
        if (model.counter_clear[p][DISABLED_DROP] < 0) begin
          check(model.disabled_drops(p) == records[mark + 3 * p + 2].data,
                $sformatf("replay %s: pin %0d had %0d edges while disabled, DISABLED_DROPS holds %0d",
                          name, p, model.disabled_drops(p), records[mark + 3 * p + 2].data));
        end
      end
    end else begin
      check(1'b0, $sformatf("replay %s: counter reads returned %0d responses", name, records.size() - mark));
    end
    if (model.unknown_segment_uses > 0) note($sformatf("replay %s: %0d edges used segment entries that the case never wrote", name, model.unknown_segment_uses));
    say($sformatf("replay %s done", name));
  endtask

  // Close the run with the check count and the verdict.
  task automatic finish_run();
    drain();
    idle(2);
    gate_summary();
    $display("%s: %0d passed, %0d failed", test_name, checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // workload run

  task automatic run_workload();
    bit loaded;
    int first_due;
    int last_due;
    int edges;
    int length;
    int other_whole;
    real figure;
    watchdog_ns = 60000.0;
    start_run();
    replay("workload", loaded);
    if (!loaded) return;

    // sustained window from the first to the last edge due, all at the largest W
    first_due = 32'h7FFF_FFFF;
    last_due = -1;
    other_whole = 0;
    foreach (model.edges[i]) begin
      if (model.edges[i].due_cycle < first_due) first_due = model.edges[i].due_cycle;
      if (model.edges[i].due_cycle > last_due) last_due = model.edges[i].due_cycle;
      if (model.edges[i].whole != window_depth / 2 - 1) other_whole++;
    end
    check(other_whole == 0, $sformatf("workload: %0d edges are not at W = %0d", other_whole, window_depth / 2 - 1));
    edges = 0;
    for (int k = first_due; k <= last_due; k++) begin
      if (seen_edges.exists(k)) edges += seen_edges[k];
    end
    length = last_due - first_due + 1;
    if (length < 1 || !cycle_start_time.exists(first_due) || !cycle_start_time.exists(last_due)) begin
      check(1'b0, "workload: no sustained window");
      return;
    end
    figure = real'(edges) / (4.0 * real'(length));
    say($sformatf("workload: %0d vernier edges in %0d cycles from cycle %0d", edges, length, first_due - expected_from));
    $display("FIGURE edges_per_pin_cycle %0.4f", figure);
    $display("FIGURE workload_start_ns %0.2f", cycle_start_time[first_due]);
    $display("FIGURE workload_end_ns %0.2f", cycle_start_time[last_due] + core_period);
    check(edges == 8 * length, $sformatf("workload: %0.4f edges per pin and cycle, expected 2.0", figure));
    check(length >= 400, $sformatf("workload: sustained for %0d cycles, expected at least 400", length));
  endtask

  // idle run

  task automatic run_idle();
    real idle_start;
    int edges_seen;
    watchdog_ns = 60000.0;
    start_run();
    load_window_depth();
    say("short configuration and a burst of edges");
    program_tables(1, 15);
    traffic(40, 100, 0, 0);
    idle(20);
    say("patterns stopped, every pin disabled");
    write(CONTROL, 32'h0);
    idle(40);
    idle_start = $realtime;
    edges_seen = 0;
    for (int block = 0; block < 4; block++) begin
      repeat (900) begin
        idle(1);
        if (vernier_bus[27:26] !== 2'b00 || vernier_bus[55:54] !== 2'b00 ||
            vernier_bus[83:82] !== 2'b00 || vernier_bus[111:110] !== 2'b00) edges_seen++;
      end
      read(timeset_address(block));
      read(CONTROL);
      say($sformatf("idle: %0d cycles without traffic", 900 * (block + 1)));
    end
    $display("FIGURE idle_start_ns %0.2f", idle_start);
    $display("FIGURE idle_end_ns %0.2f", $realtime);
    check(edges_seen == 0, $sformatf("idle: vernier edges seen in %0d cycles", edges_seen));
    drain();
    say("responses after the idle stretch");
    read_counters();
    for (int i = 0; i < 8; i++) read(timeset_address(i));
    read(STATUS);
    drain();
  endtask

  // config run

  task automatic run_config();
    bit loaded;
    int unused [22];
    int entries [10];
    watchdog_ns = 400000.0;
    start_run();
    replay("config", loaded);
    core_reset_pulse(5);
    idle(2);
    junk_enabled = 1'b1;

    say("control register");
    write(CONTROL, 32'hFFFF_FFFF);
    read(CONTROL);
    write(CONTROL, 32'h0000_000A);
    read(CONTROL);
    write(CONTROL, 32'h0000_000F);
    read(CONTROL);

    say("time-set table");
    for (int i = 0; i < 32; i++) write(timeset_address(i), random_word());
    for (int i = 0; i < 32; i++) read(timeset_address(i));
    for (int i = 0; i < 32; i++) begin
      write(timeset_address(i), random_word());
      read(timeset_address(i));
    end

    say("segment tables and deskews");
    entries = '{0, 1, 2, 31, 64, 127, 128, 200, 254, 255};
    for (int p = 0; p < PINS; p++) begin
      foreach (entries[i]) begin
        if (i % 2 == 0) write(segment_address(p, entries[i]), random_word());
        else write(segment_copy_address(p, entries[i]), random_word());
        read(segment_copy_address(p, entries[i]));
        read(segment_address(p, entries[i]));
      end
      foreach (entries[i]) begin
        read(segment_address(p, entries[i]));
        read(segment_copy_address(p, entries[i]));
      end
      write(deskew_address(p), 32'hFFFF_FFFF);
      read(deskew_address(p));
      write(deskew_address(p), random_word());
      read(deskew_address(p));
    end

    // A write answered as a read would show up here as a response with no
    // read outstanding, or as a stale word in the next read's response.
    say("writes to segments and deskews return no response");
    for (int p = 0; p < PINS; p++) begin
      write(deskew_address(p), random_word());
      idle(12);
      write(segment_address(p, 9), random_word());
      idle(12);
      write(segment_copy_address(p, 10), random_word());
      idle(12);
      read(deskew_address(p));
      read(segment_copy_address(p, 9));
      read(segment_address(p, 10));
    end
    drain();

    say("status, counters and capture registers at rest");
    read(STATUS);
    read_counters();
    read(CAPTURE_COUNT);
    read(CAPTURE_POP);
    idle(2);
    read(STATUS);
    write(STATUS, 32'h0000_0004);
    read(STATUS);

    say("unused addresses");
    unused = '{'h0004, 'h000F, 'h0013, 'h0017, 'h001B, 'h001F, 'h0040, 'h00FF,
               'h0100, 'h0FFF, 'h1201, 'h12FF, 'h1300, 'h1FFF, 'h2201, 'h3800,
               'h4201, 'h4FFF, 'h5000, 'h5200, 'h8000, 'hFFFF};
    foreach (unused[i]) read(unused[i]);
    foreach (unused[i]) write(unused[i], 32'hFFFF_FFFF);
    foreach (unused[i]) read(unused[i]);
    read(CONTROL);
    read(timeset_address(0));
    for (int p = 0; p < PINS; p++) begin
      read(deskew_address(p));
      read(segment_address(p, 255));
    end

    say("operations 0 and 3");
    cycle_step(1'b1, 1'b1, config_word(0, CONTROL, 32'h0));
    cycle_step(1'b1, 1'b1, config_word(3, CONTROL, 32'h0));
    cycle_step(1'b1, 1'b1, config_word(0, timeset_address(3), 32'h0));
    cycle_step(1'b1, 1'b1, config_word(3, timeset_address(3), 32'h0));
    read(CONTROL);
    read(timeset_address(3));

    say("registers of a disabled pin");
    write(CONTROL, 32'h5);
    read(segment_address(1, 0));
    read(segment_copy_address(1, 0));
    read(deskew_address(1));
    read(segment_address(3, 255));
    write(segment_address(1, 0), 32'h1234_5678);
    write(segment_copy_address(3, 255), 32'h1234_5678);
    write(deskew_address(1), 32'h0000_0123);
    write(CONTROL, 32'hF);
    read(segment_address(1, 0));
    read(segment_copy_address(3, 255));
    read(deskew_address(1));

    say("spacing error and write 1 to clear");
    program_tables(8, 15);
    write(timeset_address(2), {6'd0, 2'd0, 8'd3, 16'd0});
    send(random_edges(2, 1'b1, 50));
    send(random_edges(2, 1'b0, 50));
    read(STATUS);
    read(STATUS);
    read(STATUS);
    write(STATUS, 32'h0);
    read(STATUS);
    write(STATUS, 32'h1);
    read(STATUS);
    send(random_edges(2, 1'b0, 50));
    write(STATUS, 32'h1);
    read(STATUS);
    idle(2);
    read(STATUS);
    write(STATUS, 32'h7);
    read(STATUS);

    say("disabled drops and counter clears");
    write(CONTROL, 32'h0);
    repeat (3) send(random_edges(0, 1'b1, 100));
    idle(3);
    read_counters();
    for (int i = 16; i < 32; i++) write(timeset_address(i), random_word());
    read_counters();
    for (int p = 0; p < PINS; p++) write(counter_address(p, DISABLED_DROP), random_word());
    read_counters();
    send(random_edges(0, 1'b1, 100));
    write(counter_address(0, DISABLED_DROP), 32'h0);
    write(counter_address(1, DISABLED_DROP), 32'h0);
    write(counter_address(2, DISABLED_DROP), 32'h0);
    idle(3);
    read_counters();
    write(counter_address(3, DISABLED_DROP), 32'h0);
    read(counter_address(3, DISABLED_DROP));

    say("collisions, overflows and their clears");
    window_patterns();
    idle(40);
    read_counters();
    for (int p = 0; p < PINS; p++) begin
      write(counter_address(p, COLLISION), 32'h0);
      read_counters();
      write(counter_address(p, OVERFLOW), 32'h0);
      read_counters();
    end

    say("writes act from the next request on");
    write_ordering();

    say("counters saturate at 65535");
    write(CONTROL, 32'h0);
    write(timeset_address(0), {6'd0, 2'd0, 8'd1, 16'd0});
    for (int p = 0; p < PINS; p++) write(counter_address(p, DISABLED_DROP), 32'h0);
    send(random_edges(0, 1'b1, 100));
    repeat (32800) send(random_edges(0, 1'b0, 100));
    idle(3);
    read_counters();
    send(random_edges(0, 1'b1, 100));
    idle(3);
    read_counters();
    for (int p = 0; p < PINS; p++) write(counter_address(p, DISABLED_DROP), 32'h0);
    read_counters();

    // A counter's clear decodes the low address bits too, so write every
    // other register that shares them and read the counts again.
    say("writes elsewhere leave the counters");
    window_patterns();
    write(CONTROL, 32'h0);
    send(random_edges(0, 1'b1, 100));
    repeat (2) send(random_edges(0, 1'b0, 100));
    idle(40);
    read_counters();
    write(STATUS, 32'h0);
    for (int p = 0; p < PINS; p++) begin
      for (int kind = 0; kind < 3; kind++) begin
        write(timeset_address(4 * p + kind), 32'h0);
        for (int q = 0; q < PINS; q++) write(segment_address(q, 4 * p + kind), 32'h0);
      end
    end
    read_counters();
    drain();
  endtask

  // Send an edge on one entry before and after a write that changes its correction.
  task automatic write_ordering();
    int entry;
    logic [165:0] word;
    write(CONTROL, 32'hF);
    for (int p = 0; p < PINS; p++) write(deskew_address(p), random_below(512));
    write(timeset_address(4), {6'd0, 2'd1, 8'd1, 16'h4000});
    write(timeset_address(5), {6'd0, 2'd0, 8'd2, 16'hC000});
    idle(12);
    for (int p = 0; p < PINS; p++) begin
      entry = segment_index(3, 1, 2 << 13);
      word = add_edge(add_edge(edge_header(4, 1'b1), p, 0, 3, (2 << 13) | random_below(8192)), p, 1, 3, (2 << 13) | random_below(8192));

      // segment write between two requests that use the entry
      send(word);
      write(segment_address(p, entry), random_segment());
      send(word);
      write(segment_copy_address(p, entry), random_segment());
      send(word);
      idle(14);

      // deskew write between two requests
      send(word);
      write(deskew_address(p), random_below(1024));
      send(word);
      idle(14);

      // time-set write between two requests that use the time set
      send(word);
      write(timeset_address(4), {6'd0, 2'd1, 8'd1, 16'(random_word())});
      word[165] = 1'b0;
      send(word);
      write(timeset_address(4), {6'd0, 2'd0, 8'd1, 16'(random_word())});
      send(word);
      idle(14);

      // rate class from the time set picks the segment
      word[165] = 1'b1;
      word[164:160] = 5'd5;
      send(word);
      write(timeset_address(5), {6'd0, 2'd1, 8'd2, 16'hC000});
      send(word);
      idle(16);
    end
  endtask

  // window run

  // Program entries of type t that give a fixed W and fine code, with no slope and no deskew.
  task automatic program_fixed_entries(int whole_cycles [8]);
    int fines [8];
    fines = '{700, 100, 50, 900, 300, 300, 400, 400};
    write(CONTROL, 32'hF);
    write(timeset_address(0), {6'd0, 2'd0, 8'd1, 16'd0});
    for (int p = 0; p < PINS; p++) begin
      write(deskew_address(p), 32'h0);
      for (int t = 0; t < 8; t++) begin
        write(segment_address(p, segment_index(t, 0, 0)), segment_value(whole_cycles[t] * 1024 + fines[t], 0));
      end
    end
  endtask

  // Build a request whose every pin carries the given types, 8 for an empty slot.
  function automatic logic [165:0] fixed_edges(int slot0_type, int slot1_type);
    logic [165:0] word;
    word = edge_header(0, 1'b1);
    for (int p = 0; p < PINS; p++) begin
      if (slot0_type < 8) word = add_edge(word, p, 0, slot0_type, random_below(8192));
      if (slot1_type < 8) word = add_edge(word, p, 1, slot1_type, random_below(8192));
    end
    return word;
  endfunction

  task automatic window_patterns();
    int big;
    big = window_depth / 2;
    program_fixed_entries('{3, 3, 2, 2, 2, 2, 3, 2});

    say("four edges due together: the older request leaves, the younger collides");
    send(fixed_edges(0, 1));
    send(fixed_edges(2, 3));
    idle(16);

    say("equal fine codes in one request and across requests");
    send(fixed_edges(4, 5));
    idle(16);
    send(fixed_edges(8, 6));
    send(fixed_edges(7, 8));
    idle(16);

    say("three edges due together: oldest request first, then slot 0");
    send(fixed_edges(8, 0));
    send(fixed_edges(2, 3));
    idle(16);
    send(fixed_edges(8, 0));
    send(fixed_edges(3, 8));
    send(fixed_edges(8, 8));
    idle(16);

    // Free a place after 22 edges are held and refill it, so that the younger
    // of two due edges sits in a lower place than the older one.
    say("two edges due together after a place is refilled");
    program_fixed_entries('{12, 9, 15, 14, 12, 12, 12, 12});
    send(fixed_edges(0, 0));
    send(fixed_edges(1, 0));
    repeat (8) send(fixed_edges(0, 0));
    send(fixed_edges(0, 2));
    send(fixed_edges(3, 8));
    idle(40);

    // Free a place after 16 edges are held and refill it, so that of three due
    // edges the youngest sits below the second oldest.
    say("three edges due together after a place is refilled");
    program_fixed_entries('{20, 4, 10, 9, 17, 20, 20, 20});
    send(fixed_edges(4, 0));
    send(fixed_edges(0, 0));
    send(fixed_edges(0, 0));
    send(fixed_edges(0, 1));
    repeat (3) send(fixed_edges(0, 0));
    send(fixed_edges(2, 0));
    send(fixed_edges(3, 8));
    idle(50);

    say($sformatf("burst at W = %0d overflows a window of %0d", big, window_depth));
    program_fixed_entries('{big, big, big, big, big, big, big, big});
    for (int i = 0; i < window_depth + 4; i++) begin
      logic [165:0] word;
      int slot0_type;
      slot0_type = random_below(8);
      word = fixed_edges(slot0_type, random_below(8));
      word[165] = (i == 0);
      send(word);
    end
    idle(big + 20);
  endtask

  // Program every code range of types 0 to 7 with its own fine code and a W
  // drawn from the given range.
  task automatic program_shuffle_entries(int low_whole, int high_whole);
    write(CONTROL, 32'hF);
    write(timeset_address(0), {6'd0, 2'd0, 8'd1, 16'd0});
    for (int p = 0; p < PINS; p++) begin
      write(deskew_address(p), 32'h0);
      for (int t = 0; t < 8; t++) begin
        for (int high = 0; high < 4; high++) begin
          int whole_cycles;
          int fine;
          whole_cycles = low_whole + random_below(high_whole - low_whole + 1);
          fine = 17 + 29 * (4 * t + high);
          write(segment_address(p, segment_index(t, 0, high << 13)), segment_value(whole_cycles * 1024 + fine, 0));
        end
      end
    end
  endtask

  // Keep the window full or nearly so with edges of mixed W, so that places
  // free in scattered orders, are refilled one or two at a time and fall due
  // three or more together. Every pin draws its own edges.
  task automatic window_shuffle();
    int low_whole [7];
    int high_whole [7];
    int percent [7];
    low_whole = '{11, 9, 6, 2, 10, 1, 8};
    high_whole = '{11, 11, 11, 11, 12, 6, 11};
    percent = '{100, 95, 100, 90, 100, 100, 80};

    // Fill all 24 places, refill place 0 once place 23 is taken, then refill
    // place 23 alone while every other place is held. The refills fall due
    // together with an older edge in place 10, which leaves with place 0.
    say("place 23 refilled alone, due with place 0 and an older edge");
    program_fixed_entries('{11, 1, 10, 18, 30, 30, 30, 30});
    send(fixed_edges(0, 4));
    repeat (4) send(fixed_edges(4, 4));
    send(fixed_edges(3, 4));
    repeat (5) send(fixed_edges(4, 4));
    send(fixed_edges(4, 1));
    send(fixed_edges(0, 8));
    send(fixed_edges(2, 8));
    idle(50);

    programmed_types = 8;
    for (int round = 0; round < 7; round++) begin
      say($sformatf("window shuffle: W from %0d to %0d, %0d%% of the slots carry an edge",
                    low_whole[round], high_whole[round], percent[round]));
      program_shuffle_entries(low_whole[round], high_whole[round]);
      send(random_edges(0, 1'b1, 100));
      repeat (160) send(random_edges(0, 1'b1, percent[round]));
      idle(20);
    end
  endtask

  // Fill the window up to chosen places, so that an edge taken into a low
  // place alone, or two edges of one request taken into places far apart,
  // fall due together with an equal fine code. Types 4 and 5 share fine code
  // 300 and types 6 and 7 share 400, so only the age order puts them apart.
  task automatic window_places();
    say("place 22 taken alone, due with the older edge in place 12");
    program_fixed_entries('{30, 1, 2, 2, 2, 2, 20, 15});
    repeat (6) send(fixed_edges(0, 0));
    send(fixed_edges(6, 0));
    repeat (4) send(fixed_edges(0, 0));
    send(fixed_edges(7, 8));
    idle(50);

    // The edges of type 1 leave only after every later place is filled.
    say("places 1 and 15 taken by one request");
    program_fixed_entries('{40, 10, 2, 2, 4, 4, 2, 2});
    send(fixed_edges(0, 1));
    repeat (6) send(fixed_edges(0, 0));
    send(fixed_edges(0, 1));
    idle(22);
    send(fixed_edges(4, 5));
    idle(60);

    say("place 11 refilled alone, due with the older edge in place 20");
    program_fixed_entries('{40, 12, 2, 2, 2, 2, 17, 2});
    repeat (5) send(fixed_edges(0, 0));
    send(fixed_edges(0, 1));
    repeat (4) send(fixed_edges(0, 0));
    send(fixed_edges(6, 8));
    idle(14);
    send(fixed_edges(7, 8));
    idle(60);
  endtask

  // Read by the window coverage monitor, which reports once the age order case has run
  bit window_order_ran = 1'b0;

  // Replay the age order case, in which every pair of entries falls due
  // together after each kind of age bit update. The case's vectors and the
  // bench model must both agree with the ports.
  task automatic window_order();
    bit loaded;
    say("age order case: every pair of places after each age update");
    replay("window_order", loaded);
    check(loaded && model_differences == 0,
          $sformatf("replay window_order: the bench model differs from the vectors in %0d cycles", model_differences));
    window_order_ran = loaded;
  endtask

  task automatic run_window();
    bit loaded;
    watchdog_ns = 100000.0;
    start_run();
    replay("window", loaded);
    core_reset_pulse(5);
    idle(2);
    junk_enabled = 1'b1;
    window_patterns();
    window_shuffle();
    window_places();
    window_order();
    idle(8);
    read_counters();
  endtask

  // spacing run

  task automatic run_spacing();
    bit loaded;
    watchdog_ns = 60000.0;
    start_run();
    replay("spacing", loaded);
    core_reset_pulse(5);
    idle(2);
    junk_enabled = 1'b1;
    program_tables(2, 15);
    write(timeset_address(1), {6'd0, 2'd0, 8'd3, 16'd0});
    write(timeset_address(2), {6'd0, 2'd1, 8'd1, 16'h8000});
    write(timeset_address(3), {6'd0, 2'd0, 8'd2, 16'hC000});
    write(STATUS, 32'h1);

    say("first edge request after a reset is not checked");
    core_reset_pulse(5);
    idle(1);
    write(CONTROL, 32'hF);
    write(timeset_address(1), {6'd0, 2'd0, 8'd3, 16'd0});
    write(timeset_address(2), {6'd0, 2'd1, 8'd1, 16'h8000});
    write(timeset_address(3), {6'd0, 2'd0, 8'd2, 16'hC000});
    send(edge_header(1, 1'b0));
    idle(2);
    send(edge_header(1, 1'b0));
    read(STATUS);
    read(STATUS);
    send(edge_header(1, 1'b0));

    say("request one cycle early, status read one and two cycles later");
    idle(1);
    send(edge_header(1, 1'b0));
    read(STATUS);
    read(STATUS);
    write(STATUS, 32'h1);
    read(STATUS);

    say("request one cycle late");
    send(edge_header(1, 1'b1));
    idle(3);
    send(edge_header(1, 1'b0));
    read(STATUS);
    read(STATUS);
    write(STATUS, 32'h1);

    say("configuration packets and idle cycles count in the spacing");
    send(edge_header(1, 1'b1));
    read(CONTROL);
    write(timeset_address(7), 32'h0);
    send(edge_header(1, 1'b0));
    idle(1);
    read(timeset_address(7));
    send(edge_header(2, 1'b0));
    read(STATUS);
    read(STATUS);

    say("fractions carry into the spacing");
    repeat (12) begin
      while (last_step_cycle + 1 < model.next_edge_cycle()) read(STATUS);
      send(random_edges(2 + random_below(2), 1'b0, 30));
    end
    read(STATUS);
    read(STATUS);
    repeat (6) begin
      while (last_step_cycle + 2 < model.next_edge_cycle()) idle(1);
      send(random_edges(3, 1'b0, 30));
      read(STATUS);
    end
    write(STATUS, 32'h1);

    say("pattern start is not checked");
    send(edge_header(3, 1'b1));
    send(edge_header(3, 1'b1));
    idle(5);
    send(edge_header(3, 1'b1));
    read(STATUS);
    read(STATUS);

    say("spacings of 200 to 256 cycles");
    write(timeset_address(6), {6'd0, 2'd1, 8'd200, 16'd0});
    write(timeset_address(7), {6'd0, 2'd0, 8'd255, 16'h8000});
    send(edge_header(6, 1'b1));
    repeat (3) begin
      while (last_step_cycle + 2 < model.next_edge_cycle()) idle(1);
      read(STATUS);
      send(edge_header(7, 1'b0));
    end
    read(STATUS);
    read(STATUS);

    // send one cycle early, then one cycle late
    while (last_step_cycle + 2 < model.next_edge_cycle()) idle(1);
    send(edge_header(7, 1'b0));
    read(STATUS);
    read(STATUS);
    write(STATUS, 32'h1);
    while (last_step_cycle + 1 <= model.next_edge_cycle()) idle(1);
    send(edge_header(7, 1'b0));
    read(STATUS);
    read(STATUS);
    write(STATUS, 32'h1);

    say("a request 600 cycles after one that set a spacing of 3");
    send(edge_header(1, 1'b1));
    idle(599);
    send(edge_header(1, 1'b0));
    read(STATUS);
    read(STATUS);
    write(STATUS, 32'h1);

    say("a request 515 cycles after one that set a spacing of 3");
    send(edge_header(1, 1'b1));
    idle(514);
    send(edge_header(1, 1'b0));
    read(STATUS);
    read(STATUS);
    write(STATUS, 32'h1);

    say("an error set in the cycle of its clear stays set");
    send(edge_header(1, 1'b1));
    send(edge_header(1, 1'b0));
    write(STATUS, 32'h1);
    read(STATUS);
    read(STATUS);
    idle(2);
    read(STATUS);
    write(STATUS, 32'h1);
    read(STATUS);

    say("mixed traffic at the spacing");
    traffic(200, 40, 20, 5);
    read(STATUS);
  endtask

  // enable run

  task automatic run_enable();
    int entry;
    watchdog_ns = 60000.0;
    start_run();
    load_window_depth();
    junk_enabled = 1'b1;
    program_tables(8, 15);
    write(CONTROL, 32'h0);
    idle(20);
    entry = segment_index(1, 0, 2 << 13);

    say("edge request in the slot after an enable");
    write(CONTROL, 32'h1);
    send(random_edges(0, 1'b1, 100));
    idle(1);
    read_counters();
    idle(14);

    say("segment read in the slot after an enable");
    write(CONTROL, 32'h3);
    read(segment_address(1, entry));
    read(segment_copy_address(1, entry));
    idle(12);

    say("segment and deskew writes in the slot after an enable");
    write(CONTROL, 32'h7);
    write(segment_address(2, entry), segment_value(1500, 700));
    read(segment_copy_address(2, entry));
    write(CONTROL, 32'hF);
    write(deskew_address(3), 32'd300);
    read(deskew_address(3));
    send(add_edge(add_edge(edge_header(0, 1'b1), 2, 0, 1, 2 << 13 | 77), 3, 1, 1, 2 << 13 | 5000));
    idle(16);

    say("disable right after an edge request");
    send(random_edges(0, 1'b1, 100));
    write(CONTROL, 32'hE);
    send(random_edges(0, 1'b1, 100));
    idle(1);
    read_counters();
    idle(16);

    say("disable right before an edge request");
    write(CONTROL, 32'hC);
    send(random_edges(0, 1'b1, 100));
    read(counter_address(1, DISABLED_DROP));
    read(counter_address(1, DISABLED_DROP));
    read(counter_address(1, DISABLED_DROP));
    idle(16);

    say("disable right after a segment read");
    write(CONTROL, 32'hF);
    idle(2);
    read(segment_address(2, entry));
    write(CONTROL, 32'hB);
    idle(16);

    say("disable right before a segment read");
    write(CONTROL, 32'h3);
    read(segment_address(3, entry));
    read(deskew_address(3));
    idle(16);

    say("edge and segment read, then disable");
    write(CONTROL, 32'hF);
    idle(2);
    send(random_edges(0, 1'b1, 100));
    read(segment_address(0, entry));
    write(CONTROL, 32'hE);
    idle(16);

    say("segment read and edge, then disable");
    write(CONTROL, 32'hF);
    idle(2);
    read(segment_copy_address(1, entry));
    send(random_edges(0, 1'b1, 100));
    write(CONTROL, 32'hD);
    idle(16);

    say("enable again while the gate is still open");
    write(CONTROL, 32'hF);
    idle(2);
    send(random_edges(0, 1'b1, 100));
    write(CONTROL, 32'h0);
    write(CONTROL, 32'hF);
    send(random_edges(0, 1'b1, 100));
    read(segment_address(2, entry));
    idle(16);

    say("each pin disabled right after an edge, a read or a write sent to it");
    for (int p = 0; p < PINS; p++) begin
      write(CONTROL, 32'hF);
      idle(2);
      send(add_edge(add_edge(edge_header(0, 1'b1), p, 0, 2, random_code()), p, 1, 5, random_code()));
      write(CONTROL, 32'hF & ~(1 << p));
      idle(16);
      write(CONTROL, 32'hF);
      idle(2);
      read(segment_copy_address(p, entry));
      write(CONTROL, 32'hF & ~(1 << p));
      idle(16);
      write(CONTROL, 32'hF);
      idle(2);
      write(deskew_address(p), 32'd1 + random_below(1000));
      write(CONTROL, 32'hF & ~(1 << p));
      idle(16);
    end
    write(CONTROL, 32'hF);
    for (int p = 0; p < PINS; p++) read(deskew_address(p));
    idle(12);

    say("writes to a disabled pin are dropped");
    write(CONTROL, 32'hA);
    write(segment_address(0, entry), segment_value(100, 5));
    write(deskew_address(0), 32'd77);
    write(segment_copy_address(2, entry), segment_value(100, 5));
    write(CONTROL, 32'hF);
    read(segment_address(0, entry));
    read(deskew_address(0));
    read(segment_address(2, entry));
    read_counters();

    say("random enables under traffic");
    repeat (60) begin
      write(CONTROL, random_below(16));
      traffic(2 + random_below(6), 70, 30, 10);
    end
    write(CONTROL, 32'hF);
    traffic(30, 70, 20, 0);
    idle(20);
    read_counters();

    say("enable and disable of a pin in adjacent cycles");
    write(CONTROL, 32'h0);
    idle(12);
    for (int p = 0; p < PINS; p++) begin
      write(CONTROL, 1 << p);
      write(CONTROL, 32'h0);
      idle(8);
      write(CONTROL, 1 << p);
      idle(4);
      write(CONTROL, 32'h0);
      write(CONTROL, 1 << p);
      write(CONTROL, 32'h0);
      idle(10);
    end

    // The hold-off is the latest drain term only here.
    say("disable right after a segment write");
    for (int p = 0; p < PINS; p++) begin
      write(CONTROL, 32'hF);
      idle(2);
      write(segment_address(p, entry), segment_value(1200 + p, 300));
      write(CONTROL, 32'hF & ~(1 << p));
      idle(12);
    end

    say("disable with a segment read, a segment write and a deskew write in flight, rsp_ready low");
    for (int p = 0; p < PINS; p++) begin
      write(CONTROL, 32'hF);
      idle(2);
      ready_mode = 1;
      read(segment_address(p, entry));
      write(segment_copy_address(p, entry), segment_value(900 + p, 200));
      write(deskew_address(p), 32'd40 + p);
      write(CONTROL, 32'hF & ~(1 << p));
      idle(20);
      ready_mode = 0;
      drain();
    end
    write(CONTROL, 32'hF);
    for (int p = 0; p < PINS; p++) begin
      read(segment_address(p, entry));
      read(deskew_address(p));
    end
    idle(12);
  endtask

  // core reset run

  task automatic run_core_reset();
    int entry;
    int mark;
    bit [31:0] old_value;
    bit [31:0] new_value;
    logic [165:0] two_edges;
    logic [165:0] one_edge;
    watchdog_ns = 80000.0;
    start_run();
    load_window_depth();
    junk_enabled = 1'b1;
    program_tables(8, 15);
    write(CONTROL, 32'h1F);
    model.capture_active = 1'b1;
    idle(cycles_for(4 * tmu_period));

    say("results in the capture buffer before the reset");
    measurements.delete();
    mark = records.size();
    meas_budget = 6;
    meas_mode = 1;
    idle(cycles_for(10 * tmu_period));
    meas_mode = 0;
    read_record(CAPTURE_POP);
    read_record(CAPTURE_COUNT);
    drain();
    check(measurements.size() == 6, $sformatf("core_reset: %0d results sent, expected 6", measurements.size()));
    check(records.size() == mark + 2 && records[mark].data == measurements[0].value && records[mark + 1].data == 5,
          $sformatf("core_reset: before the reset the first pop returned %08h (expected %08h) and CAPTURE_COUNT read %0d (expected 5)",
                    records[mark].data, measurements[0].value, records[mark + 1].data));

    say("core reset in mid-traffic, a segment write still on its way");
    traffic(40, 60, 25, 0);
    entry = segment_index(4, 1, 1 << 13);
    old_value = model.segment[1][entry];
    new_value = segment_value(1900, 900);
    read(segment_address(0, random_entry()));
    read(segment_copy_address(2, random_entry()));
    read(segment_address(3, random_entry()));
    write(segment_address(1, entry), new_value);
    model.capture_active = 1'b0;
    cycle_step(1'b1, 1'b1, config_word(2, timeset_address(1), 32'd0), STEP_RESET);
    repeat (5) junk_step();

    say("release: edge request at e1 ignored, at e2 processed");
    two_edges = random_edges(0, 1'b0, 100);
    one_edge = edge_header(0, 1'b0);
    for (int p = 0; p < PINS; p++) one_edge = add_edge(one_edge, p, p % 2, 1, random_code());
    cycle_step(1'b1, 1'b1, config_word(1, CONTROL, 32'h1F), STEP_RELEASE);
    send(two_edges);
    send(one_edge);
    read_counters();
    idle(2);
    read_counters();
    read(STATUS);
    read(CONTROL);
    read(timeset_address(1));
    read(CAPTURE_COUNT);
    read(CAPTURE_POP);
    idle(2);
    read(STATUS);

    say("second reset: read at e1 ignored, read at e2 answered");
    repeat (4) read(timeset_address(random_below(32)));
    cycle_step(1'b1, 1'b1, config_word(2, CONTROL, 32'd0), STEP_RESET);
    repeat (5) cycle_step(1'b1, 1'b1, config_word(2, CONTROL, 32'd0));
    cycle_step(1'b1, 1'b1, config_word(2, CONTROL, 32'd0), STEP_RELEASE);
    read(CONTROL);
    read(timeset_address(3));
    idle(14);

    say("third reset on idle enabled pins: write at e1 ignored, write at e2 taken");
    write(CONTROL, 32'hF);
    for (int p = 0; p < PINS; p++) write(deskew_address(p), 32'd100 + random_below(400));
    idle(30);
    cycle_step(1'b0, 1'b0, '0, STEP_RESET);
    repeat (5) cycle_step(1'b1, 1'b1, config_word(1, CONTROL, 32'h1F));
    cycle_step(1'b1, 1'b1, config_word(1, CONTROL, 32'h1F), STEP_RELEASE);
    write(CONTROL, 32'h1F);
    write(timeset_address(5), 32'h0123_4567);
    read(CONTROL);
    read(timeset_address(5));
    write(CONTROL, 32'h0F);
    for (int p = 0; p < PINS; p++) read(deskew_address(p));
    send(random_edges(0, 1'b1, 100));
    idle(14);

    say("segment tables kept through the resets");
    for (int p = 0; p < PINS; p++) begin
      for (int t = 0; t < 8; t++) begin
        for (int rate = 0; rate < 2; rate++) begin
          for (int high = 0; high < 4; high++) begin
            int kept;
            kept = segment_index(t, rate, high << 13);
            if (p == 1 && kept == entry) continue;
            read(segment_address(p, kept));
            read(segment_copy_address(p, kept));
          end
        end
      end
    end
    mark = records.size();
    read_record(segment_address(1, entry));
    read_record(segment_copy_address(1, entry));
    drain();
    if (records.size() == mark + 2) begin
      check((records[mark].data == old_value && records[mark + 1].data == old_value) ||
            (records[mark].data == new_value && records[mark + 1].data == new_value),
            $sformatf("core_reset: segment write cut by the reset left %08h and %08h, expected both %08h or both %08h",
                      records[mark].data, records[mark + 1].data, old_value, new_value));
    end
    write(segment_address(1, entry), new_value);

    say("edges after the reset use the kept segments");
    write(timeset_address(0), {6'd0, 2'd0, 8'd1, 16'd0});
    for (int i = 1; i < 8; i++) write(timeset_address(i), random_timeset(i % 2));
    for (int p = 0; p < PINS; p++) write(deskew_address(p), random_below(512));
    traffic(80, 60, 20, 5);
    idle(20);
    read_counters();

    say("core reset while every vernier slot carries an edge");
    for (int i = 0; i < 16; i++) begin
      logic [165:0] word;
      word = edge_header(0, i == 0);
      for (int p = 0; p < PINS; p++) begin
        for (int s = 0; s < 2; s++) word = add_edge(word, p, s, 1 + random_below(7), random_code());
      end
      send(word);
    end
    idle(3);
    core_reset_pulse(5);
    idle(2);

    say("capture after the reset");
    model.capture_active = 1'b1;
    write(CONTROL, 32'h1F);
    idle(cycles_for(4 * tmu_period));
    measurements.delete();
    mark = records.size();
    meas_budget = 3;
    meas_mode = 1;
    idle(cycles_for(8 * tmu_period));
    meas_mode = 0;
    read_record(CAPTURE_COUNT);
    repeat (4) read_record(CAPTURE_POP);
    drain();
    if (records.size() == mark + 5 && measurements.size() == 3) begin
      check(records[mark].data == 3, $sformatf("core_reset: CAPTURE_COUNT %0d after three results, expected 3", records[mark].data));
      for (int i = 0; i < 3; i++) begin
        check(records[mark + 1 + i].data == measurements[i].value,
              $sformatf("core_reset: pop %0d returned %08h, expected %08h", i, records[mark + 1 + i].data, measurements[i].value));
      end
      check(records[mark + 4].data == 0, $sformatf("core_reset: pop of the empty buffer returned %08h", records[mark + 4].data));
    end else begin
      check(1'b0, "core_reset: capture after the reset returned the wrong number of responses");
    end

    say("core reset in mid-traffic with every pin enabled, CONTROL write in the first accepted cycle");
    model.capture_active = 1'b0;
    write(CONTROL, 32'hF);
    write(timeset_address(0), {6'd0, 2'd0, 8'd1, 16'd0});
    for (int p = 0; p < PINS; p++) write(deskew_address(p), 32'd64 * p);
    traffic(30, 60, 20, 5);
    core_reset_pulse(4);
    idle(1);
    write(CONTROL, 32'h5);
    read(segment_address(0, entry));
    send(random_edges(0, 1'b1, 100));
    traffic(12, 60, 20, 0);
    idle(14);

    say("core reset in mid-traffic with every pin disabled, segment read in the first accepted cycle");
    write(CONTROL, 32'hF);
    traffic(20, 60, 20, 5);
    write(CONTROL, 32'h0);
    traffic(3, 60, 20, 0);
    core_reset_pulse(4);
    idle(1);
    read(segment_address(2, entry));
    write(CONTROL, 32'h2);
    read(segment_address(1, entry));
    idle(14);
  endtask

  // tmu reset run

  task automatic run_tmu_reset();
    int mark;
    int taken [$];
    int position;
    real settle;
    watchdog_ns = 80000.0;
    start_run();
    load_window_depth();
    junk_enabled = 1'b1;
    program_tables(8, 15);
    write(CONTROL, 32'h1F);
    model.capture_active = 1'b1;
    idle(cycles_for(4 * tmu_period));
    settle = 2.0 * tmu_period + 3.0 * core_period;

    say("measurements arrive under edge traffic");
    measurements.delete();
    mark = records.size();
    meas_mode = 1;
    traffic(30, 60, 20, 0);
    repeat (3) read_record(CAPTURE_POP);

    say("tmu reset in mid-traffic");
    fork
      tmu_reset_pulse(6);
    join_none
    traffic(8, 60, 20, 0);
    while (tmu_rst_n === 1'b1) traffic(1, 60, 20, 0);
    while ($realtime < tmu_reset_time + settle + core_period) traffic(1, 60, 20, 0);
    read_record(CAPTURE_POP);
    read_record(CAPTURE_COUNT);
    while (!tmu_reset_done) traffic(1, 60, 20, 0);

    say("tmu reset released: result at e1 ignored, at e2 taken");
    while ($realtime < tmu_release_time + 12 * tmu_period) traffic(1, 60, 20, 0);
    meas_mode = 0;
    while ($realtime < tmu_release_time + 12 * tmu_period + settle + core_period) traffic(1, 60, 20, 0);
    read_record(CAPTURE_COUNT);
    for (int i = 0; i < 14; i++) read_record(CAPTURE_POP);
    traffic(20, 60, 20, 0);
    drain();

    // results expected after the reset: every one from e2 of the new epoch
    foreach (measurements[i]) begin
      if (measurements[i].epoch == tmu_epoch && measurements[i].edge_index >= 2) taken.push_back(i);
    end
    if (records.size() != mark + 20) begin
      check(1'b0, $sformatf("tmu_reset: %0d capture responses, expected 20", records.size() - mark));
      return;
    end
    for (int i = 0; i < 3; i++) begin
      check(records[mark + i].data == measurements[i].value,
            $sformatf("tmu_reset: pop %0d before the reset returned %08h, expected %08h", i, records[mark + i].data, measurements[i].value));
    end
    check(records[mark + 3].data == 0, $sformatf("tmu_reset: pop during the reset returned %08h, expected 0", records[mark + 3].data));
    check(records[mark + 4].data == 0, $sformatf("tmu_reset: CAPTURE_COUNT during the reset reads %0d, expected 0", records[mark + 4].data));
    check(records[mark + 5].data == taken.size(),
          $sformatf("tmu_reset: CAPTURE_COUNT after the reset reads %0d, expected %0d (results from e2 on)", records[mark + 5].data, taken.size()));
    position = 0;
    for (int i = 0; i < 14; i++) begin
      bit [31:0] want;
      want = (position < taken.size()) ? measurements[taken[position]].value : 32'd0;
      check(records[mark + 6 + i].data == want,
            $sformatf("tmu_reset: pop %0d after the reset returned %08h, expected %08h", i, records[mark + 6 + i].data, want));
      position++;
    end
    foreach (measurements[i]) begin
      if (measurements[i].epoch == tmu_epoch && measurements[i].edge_index < 2 && measurements[i].edge_index >= 0) begin
        foreach (records[j]) begin
          if (j >= mark + 6 && records[j].data == measurements[i].value)
            check(1'b0, $sformatf("tmu_reset: result of edge e%0d was taken", measurements[i].edge_index));
        end
      end
    end
    say($sformatf("tmu_reset: %0d results taken from e2 on", taken.size()));

    capture_reads_around_resets();

    say("tmu reset alone in mid-traffic, capture reads in the first cycle after it");
    write(CONTROL, 32'h1F);
    meas_mode = 1;
    traffic(20, 60, 20, 0);
    fork
      tmu_reset_pulse(5);
    join_none
    traffic(4, 60, 20, 0);
    while (!tmu_reset_done) traffic(1, 60, 20, 0);
    read(CAPTURE_POP);
    read(CAPTURE_COUNT);
    traffic(30, 60, 20, 0);
    meas_mode = 0;
    idle(cycles_for(3 * tmu_period));
    repeat (12) read(CAPTURE_POP);
    idle(12);
  endtask

  function automatic string register_name(int address);
    case (address)
      STATUS: return "STATUS";
      CAPTURE_COUNT: return "CAPTURE_COUNT";
      CAPTURE_POP: return "CAPTURE_POP";
      default: return $sformatf("%04h", address);
    endcase
  endfunction

  // Check one capture read against the results that the buffer takes, in
  // order, where next counts those already popped.
  function automatic void check_capture_read(record_t response, ref bit [31:0] values [$], ref real times [$], ref int next,
                                             ref bit underflow, input real settle, input string what);
    int low;
    int high;
    bit [31:0] head;
    head = next < values.size() && times[next] < response.act_time + EPSILON_NS ? values[next] : 32'd0;
    if (response.address == CAPTURE_POP) begin
      if (response.data != 0) begin
        check(head != 0 && response.data == head, $sformatf("%s: pop returned %08h, expected %08h", what, response.data, head));
        if (head != 0 && response.data == head) next++;
      end else begin
        check(next >= values.size() || times[next] > response.act_time - settle - EPSILON_NS,
              $sformatf("%s: pop returned 0 while %08h was held", what, next < values.size() ? values[next] : 32'd0));
        underflow = 1'b1;
      end
    end else begin
      low = 0;
      high = 0;
      foreach (times[j]) begin
        if (times[j] < response.act_time - settle - EPSILON_NS) low++;
        if (times[j] < response.act_time + EPSILON_NS) high++;
      end
      low = low > next ? low - next : 0;
      high = high - next;
      check(int'(response.data) >= low && int'(response.data) <= high,
            $sformatf("%s: CAPTURE_COUNT %0d, expected %0d to %0d", what, response.data, low, high));
    end
  endfunction

  // Judge the reads of one reset by the cycle in which each acts against k,
  // the cycle of the fall: the buffer as before up to k, either that or the
  // empty response at k + 1, then the empty response until the results taken
  // after the reset are held. A STATUS read shows capture_underflow exactly
  // when an earlier pop of the window returned 0.
  function automatic void check_reads_around_reset(int mark, int old_epoch, real settle);
    bit [31:0] old_values [$];
    real old_times [$];
    bit [31:0] new_values [$];
    real new_times [$];
    int old_next;
    int new_next;
    bit underflow;
    int k;
    int shown [3];
    bit after_rise;
    k = tmu_fall_cycle;
    after_rise = 1'b0;
    foreach (measurements[i]) begin
      if (measurements[i].epoch == old_epoch && measurements[i].edge_index >= 2 && measurements[i].time_ns < tmu_reset_time) begin
        old_values.push_back(measurements[i].value);
        old_times.push_back(measurements[i].time_ns);
      end
      if (measurements[i].epoch == old_epoch + 1 && measurements[i].edge_index >= 2) begin
        new_values.push_back(measurements[i].value);
        new_times.push_back(measurements[i].time_ns);
      end
    end
    old_next = capture_carried;
    new_next = 0;
    underflow = 1'b0;
    shown = '{0, 0, 0};
    for (int i = mark; i < records.size(); i++) begin
      int acts;
      string what;
      acts = records[i].cycle + 1;
      if (records[i].cycle == tmu_rise_cycle + 1) after_rise = 1'b1;
      what = $sformatf("tmu_reset: %s read in cycle %0d acts at k %s %0d", register_name(records[i].address),
                       records[i].cycle, acts < k ? "-" : "+", acts < k ? k - acts : acts - k);
      if (records[i].address == STATUS) begin
        check(records[i].data[CAPTURE_UNDERFLOW] == underflow,
              $sformatf("%s: capture_underflow %0d, expected %0d", what, records[i].data[CAPTURE_UNDERFLOW], underflow));
      end else if (acts <= k) begin
        check_capture_read(records[i], old_values, old_times, old_next, underflow, settle, $sformatf("%s, the buffer as before", what));
        shown[0]++;
      end else if (acts == k + 1 && records[i].data != 0) begin
        check_capture_read(records[i], old_values, old_times, old_next, underflow, settle, $sformatf("%s, the buffer as before or empty", what));
        shown[0]++;
      end else if (acts == k + 1) begin
        if (records[i].address == CAPTURE_POP) underflow = 1'b1;
        shown[1]++;
      end else begin
        check_capture_read(records[i], new_values, new_times, new_next, underflow, settle, $sformatf("%s, empty until new results are held", what));
        if (records[i].data != 0) shown[2]++;
        else shown[1]++;
      end
    end
    check(after_rise, $sformatf("tmu_reset: no read in cycle %0d, the first after the reset rose", tmu_rise_cycle + 1));
    check(new_next > 0, $sformatf("tmu_reset: no result taken after the reset at cycle %0d was popped", k));
    say($sformatf("tmu_reset: fall in cycle %0d, rise in cycle %0d, %0d reads saw the buffer as before, %0d the empty response, %0d new results",
                  k, tmu_rise_cycle, shown[0], shown[1], shown[2]));
    capture_carried = new_next;
  endfunction

  // Read two registers in turn in every cycle from eight cycles before
  // tmu_rst_n falls until a result taken after the release is surely held.
  task automatic capture_reads_around_reset(int first, int second, real phase, int low_cycles);
    int mark;
    int old_epoch;
    int index;
    real first_new;
    real settle;
    settle = 2.0 * tmu_period + 3.0 * core_period;
    write(STATUS, 32'h4);
    old_epoch = tmu_epoch;
    mark = records.size();
    tmu_reset_done = 1'b0;
    fork
      tmu_reset_at($realtime + (8.5 + phase) * core_period, low_cycles);
    join_none
    index = 0;
    first_new = -1.0;
    while (!(tmu_reset_done && first_new > 0.0 && $realtime > first_new + settle + 6.0 * core_period) && index < 300) begin
      read_record(index % 2 == 0 ? first : second);
      index++;
      if (first_new < 0.0) begin
        foreach (measurements[i]) begin
          if (measurements[i].epoch == old_epoch + 1 && measurements[i].edge_index == 2) first_new = measurements[i].time_ns;
        end
      end
    end
    read_record(STATUS);
    drain();
    check_reads_around_reset(mark, old_epoch, settle);
  endtask

  // Results keep arriving in every tmu cycle and edge requests run up to
  // each read window, so that edges are still on their way at the fall.
  task automatic capture_reads_around_resets();
    int mark;
    int held;
    real phases [6];
    int first [6];
    int second [6];
    say("capture reads in every cycle around a tmu reset");
    phases = '{0.03, 0.31, 0.56, 0.97, 0.22, 0.78};
    first = '{CAPTURE_COUNT, CAPTURE_POP, CAPTURE_COUNT, CAPTURE_POP, CAPTURE_POP, STATUS};
    second = '{CAPTURE_POP, CAPTURE_COUNT, CAPTURE_POP, CAPTURE_COUNT, STATUS, CAPTURE_POP};

    // empty the buffer first
    meas_mode = 0;
    idle(cycles_for(2.0 * tmu_period + 3.0 * core_period) + 2);
    mark = records.size();
    read_record(CAPTURE_COUNT);
    drain();
    held = records.size() == mark + 1 && records[mark].data <= 256 ? int'(records[mark].data) : 0;
    repeat (held) read_record(CAPTURE_POP);
    drain();
    measurements.delete();
    capture_carried = 0;

    meas_mode = 1;
    foreach (phases[trial]) begin
      traffic(36, 60, 20, 0);
      say($sformatf("tmu reset %0.2f of a core cycle after its edge, reading %s and %s", phases[trial],
                    register_name(first[trial]), register_name(second[trial])));
      capture_reads_around_reset(first[trial], second[trial], phases[trial], 4 + trial % 3);
    end
    meas_mode = 0;
  endtask

  // capture run

  function automatic real measurement_time(bit [31:0] value);
    foreach (measurements[i]) begin
      if (measurements[i].value == value) return measurements[i].time_ns;
    end
    return -1.0;
  endfunction

  // Enable and disable capture while a result arrives in every tmu cycle.
  task automatic capture_enable_window(real period);
    int mark;
    int pops;
    int count;
    int first;
    int last;
    real on_time;
    real off_time;
    bit contiguous;
    say($sformatf("capture enable and disable at a tmu period of %0.1f ns", period));
    tmu_period = period;
    write(CONTROL, 32'h0);
    idle(cycles_for(4 * period));
    measurements.delete();
    mark = records.size();
    meas_mode = 1;
    idle(cycles_for(4 * period));
    write(CONTROL, 32'h10);
    on_time = last_act_time;
    idle(cycles_for(14 * period));
    write(CONTROL, 32'h0);
    off_time = last_act_time;
    idle(cycles_for(5 * period));
    meas_mode = 0;
    idle(cycles_for(3 * period + 4 * core_period));
    read_record(CAPTURE_COUNT);
    pops = 0;
    foreach (measurements[i]) begin
      if (measurements[i].time_ns > on_time + 2 * period - EPSILON_NS && measurements[i].time_ns < off_time + 3 * period + EPSILON_NS) pops++;
    end
    for (int i = 0; i < pops + 2; i++) read_record(CAPTURE_POP);
    drain();
    if (records.size() != mark + pops + 3) begin
      check(1'b0, "capture: wrong number of responses");
      return;
    end
    count = records[mark].data;

    // stored results are one run of consecutive arrivals
    first = -1;
    last = -1;
    contiguous = 1'b1;
    for (int i = 0; i < pops + 2; i++) begin
      bit [31:0] value;
      value = records[mark + 1 + i].data;
      if (value == 0) break;
      if (first < 0) begin
        foreach (measurements[j]) if (measurements[j].value == value) first = j;
        last = first;
      end else begin
        last++;
        if (last >= measurements.size() || measurements[last].value != value) contiguous = 1'b0;
      end
    end
    check(first >= 0 && contiguous, "capture: popped results are not consecutive arrivals");
    check(count == last - first + 1, $sformatf("capture: CAPTURE_COUNT %0d, popped %0d results", count, last - first + 1));
    check(records[mark + pops + 2].data == 0, "capture: pop after the last result is not 0");
    if (first >= 0) begin
      check(measurements[first].time_ns > on_time + 2 * period - EPSILON_NS,
            $sformatf("capture: first result taken %0.2f ns after the enable, expected two to three tmu cycles", measurements[first].time_ns - on_time));
      check(first == 0 || measurements[first - 1].time_ns < on_time + 3 * period + EPSILON_NS,
            $sformatf("capture: result %0.2f ns after the enable was not taken", measurements[first - 1].time_ns - on_time));
      check(measurements[last].time_ns < off_time + 3 * period + EPSILON_NS,
            $sformatf("capture: result taken %0.2f ns after the disable", measurements[last].time_ns - off_time));
      check(last + 1 >= measurements.size() || measurements[last + 1].time_ns > off_time + 2 * period - EPSILON_NS,
            $sformatf("capture: result %0.2f ns after the disable was dropped", measurements[last + 1].time_ns - off_time));
    end
    say($sformatf("capture: %0d results stored between the enable and the disable", count));
  endtask

  // Fill the buffer, overflow it, pop one result and let exactly one more in.
  task automatic capture_fill(real period);
    int mark;
    int polls;
    int q;
    int shown [2];
    bit meets;
    real pop_time;
    real late_time;
    bit [31:0] value;
    say($sformatf("capture fill and overflow at a tmu period of %0.1f ns", period));
    tmu_period = period;
    write(CONTROL, 32'h10);
    idle(cycles_for(4 * period));
    measurements.delete();
    mark = records.size();
    read_record(STATUS);
    meas_mode = 1;
    while (measurements.size() < 252) idle(1);

    // poll STATUS while the first results are dropped
    polls = 0;
    while (measurements.size() < 264) begin
      read_record(STATUS);
      polls++;
    end
    mark = mark + polls;
    idle(cycles_for(period) + 4);
    read_record(STATUS);
    read_record(CAPTURE_POP);
    pop_time = last_act_time;
    idle(cycles_for(6 * period));
    meas_mode = 0;
    idle(cycles_for(3 * period) + 4);
    read_record(CAPTURE_COUNT);
    write(STATUS, 32'hF);
    read_record(STATUS);
    for (int i = 0; i < 257; i++) read_record(CAPTURE_POP);
    idle(2);
    read_record(STATUS);
    write(STATUS, 32'h4);
    read_record(STATUS);
    drain();
    if (records.size() != mark + 264) begin
      check(1'b0, $sformatf("capture: fill returned %0d responses, expected %0d", records.size() - mark + polls, 264 + polls));
      return;
    end
    check(records[mark - polls].data[3] == 1'b0, "capture: capture_overflow set before the buffer was full");

    // judge the first drop by the cycle q that ends at the first core_clk edge after its judging edge
    q = drop_cycle(measurements[256].judged, measurements[256].judged_cycle, meets);
    check(q >= 0, $sformatf("capture: no core_clk edge logged after the judging edge at %0.2f ns", measurements[256].judged));
    shown = '{0, 0};
    for (int i = mark - polls + 1; i <= mark && q >= 0; i++) begin
      if (records[i].cycle <= q + 1) begin
        check(records[i].data[3] == 1'b0, $sformatf("capture: STATUS read in cycle q + %0d shows capture_overflow before the drop judged at %0.2f ns, expected 0 up to q + 1",
                                                    records[i].cycle - q, measurements[256].judged));
        shown[0]++;
      end
      if (records[i].cycle >= q + 2 + int'(meets)) begin
        check(records[i].data[3] == 1'b1, $sformatf("capture: STATUS read in cycle q + %0d misses the drop judged at %0.2f ns, expected 1 from q + 2",
                                                    records[i].cycle - q, measurements[256].judged));
        shown[1]++;
      end
    end
    check(shown[0] > 0 && shown[1] > 0, $sformatf("capture: %0d STATUS reads up to q + 1 and %0d from q + 2, expected some of each", shown[0], shown[1]));
    say($sformatf("capture: first drop judged in cycle q = %0d, %0d reads up to q + 1 and %0d from q + 2", q, shown[0], shown[1]));
    check(records[mark + 1].data[3] == 1'b1, "capture: capture_overflow not set after results were dropped");
    check(records[mark + 2].data == measurements[0].value,
          $sformatf("capture: first pop of the full buffer returned %08h, expected %08h", records[mark + 2].data, measurements[0].value));
    check(records[mark + 3].data == 256, $sformatf("capture: CAPTURE_COUNT %0d after the refill, expected 256", records[mark + 3].data));
    check(records[mark + 4].data[3] == 1'b0, $sformatf("capture: STATUS %08h after a write of 1 to capture_overflow, expected the bit cleared", records[mark + 4].data));
    for (int i = 1; i < 256; i++) begin
      check(records[mark + 4 + i].data == measurements[i].value,
            $sformatf("capture: pop %0d returned %08h, expected %08h", i, records[mark + 4 + i].data, measurements[i].value));
    end

    // check that the freed place took a result sampled one to two tmu cycles after the pop
    value = records[mark + 260].data;
    late_time = measurement_time(value);
    check(late_time > pop_time + period - EPSILON_NS && late_time < pop_time + 2 * period + EPSILON_NS,
          $sformatf("capture: pop in cycle %0d freed a place for the result sampled %0.2f tmu cycles after it acted, expected one to two",
                    records[mark + 2].cycle, (late_time - pop_time) / period));
    check(records[mark + 261].data == 0, $sformatf("capture: pop of the empty buffer returned %08h", records[mark + 261].data));
    check(records[mark + 262].data[3:2] == 2'b01, $sformatf("capture: STATUS %08h after the pop of the empty buffer, expected only capture_underflow of bits 3 and 2", records[mark + 262].data));
    check(records[mark + 263].data[3:2] == 2'b00, $sformatf("capture: STATUS %08h after clearing capture_underflow", records[mark + 263].data));
  endtask

  // Stream results with gaps while the core side pops and counts at random.
  task automatic capture_stream(real period, int results);
    int mark;
    int next;
    int popped;
    int guard;
    real settle;
    say($sformatf("capture stream of %0d results at a tmu period of %0.1f ns", results, period));
    tmu_period = period;
    settle = 2.0 * period + 3.0 * core_period;
    write(CONTROL, 32'h10);
    idle(cycles_for(4 * period));
    measurements.delete();
    mark = records.size();
    meas_budget = results;
    meas_mode = 2;
    guard = 0;
    while ((meas_budget > 0 || guard < cycles_for(settle) + 2) && guard < 20000) begin
      int choice;
      if (meas_budget == 0) guard++;
      choice = random_below(100);
      if (choice < 35) read_record(CAPTURE_POP);
      else if (choice < 45) read_record(CAPTURE_COUNT);
      else idle(1);
    end
    meas_mode = 0;
    repeat (results / 2) read_record(CAPTURE_POP);
    drain();
    repeat (results) read_record(CAPTURE_POP);
    read_record(CAPTURE_COUNT);
    drain();
    meas_budget = -1;

    // results leave in arrival order, and an empty pop leaves nothing behind that was due
    next = 0;
    popped = 0;
    for (int i = mark; i < records.size(); i++) begin
      if (records[i].address == CAPTURE_POP) begin
        if (records[i].data != 0) begin
          check(next < measurements.size() && records[i].data == measurements[next].value,
                $sformatf("capture: pop returned %08h, expected %08h", records[i].data,
                          next < measurements.size() ? measurements[next].value : 32'd0));
          next++;
          popped++;
        end else begin
          check(next >= measurements.size() || measurements[next].time_ns > records[i].act_time - settle - EPSILON_NS,
                $sformatf("capture: pop returned 0 %0.2f ns after a result was taken", records[i].act_time - measurements[next].time_ns));
        end
      end else begin
        int low;
        int high;
        low = 0;
        high = 0;
        foreach (measurements[j]) begin
          if (measurements[j].time_ns < records[i].act_time - settle - EPSILON_NS) low++;
          if (measurements[j].time_ns < records[i].act_time + EPSILON_NS) high++;
        end
        low = low - popped;
        high = high - popped;
        check(int'(records[i].data) >= low && int'(records[i].data) <= high,
              $sformatf("capture: CAPTURE_COUNT %0d, expected %0d to %0d", records[i].data, low, high));
      end
    end
    check(next == measurements.size(), $sformatf("capture: %0d of %0d results popped", next, measurements.size()));
  endtask

  // Drive one request for one scan_clk cycle, from a falling edge to the next.
  task automatic scan_request(logic [165:0] word);
    req_valid = 1'b1;
    req_cfg = 1'b1;
    req_data = word;
    @(negedge scan_clk);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  // In test mode both domains run on scan_clk. Three results are each held
  // across one rising edge, and one decoy before them across a falling edge
  // alone. Only CAPTURE_COUNT is read, since the buffer's SRAM has no defined
  // behaviour in test mode.
  task automatic capture_test_mode();
    bit [31:0] responses [$];
    say("capture in test mode on scan_clk");
    drain();
    core_rst_n = 1'b0;
    tmu_rst_n = 1'b0;
    test_mode = 1'b1;
    scan_running = 1'b1;
    meas_valid = 1'b0;
    meas_result = '0;
    rsp_ready = 1'b1;
    req_valid = 1'b0;
    repeat (6) @(negedge scan_clk);
    core_rst_n = 1'b1;
    tmu_rst_n = 1'b1;
    repeat (4) @(negedge scan_clk);
    scan_request(config_word(1, CONTROL, 32'h10));
    repeat (6) @(negedge scan_clk);

    // send the decoy, then the three results
    @(posedge scan_clk);
    #(0.25 * SCAN_PERIOD_NS);
    meas_valid = 1'b1;
    meas_result = 32'hDEC0_0001;
    #(0.5 * SCAN_PERIOD_NS);
    for (int i = 0; i < 3; i++) begin
      meas_result = 32'hC0DE_0001 + i;
      #(0.5 * SCAN_PERIOD_NS);
      meas_valid = 1'b0;
      meas_result = '0;
      #(0.5 * SCAN_PERIOD_NS);
      meas_valid = 1'b1;
    end
    meas_valid = 1'b0;

    // read the count twice
    repeat (8) @(negedge scan_clk);
    scan_request(config_word(2, CAPTURE_COUNT, 32'd0));
    scan_request(config_word(2, CAPTURE_COUNT, 32'd0));
    repeat (16) begin
      @(negedge scan_clk);
      if (rsp_valid === 1'b1) responses.push_back(rsp_data);
    end
    check(responses.size() == 2, $sformatf("capture: %0d responses in test mode, expected 2", responses.size()));
    foreach (responses[i]) begin
      check(responses[i] == 3, $sformatf("capture: CAPTURE_COUNT %0d in test mode after three results and a decoy, expected 3", responses[i]));
    end
  endtask

  // Segment writes sent in test mode must leave the tables alone, because
  // every SRAM is deselected there. The entries are read back after a core
  // reset in normal mode.
  task automatic segment_test_mode_write();
    say("segment writes in test mode leave the tables unchanged");
    for (int p = 0; p < PINS; p++) begin
      scan_request(config_word(1, CONTROL, 32'h1F));
      scan_request(config_word(1, segment_address(p, 77), 32'h5A5A_0000 + p));
      scan_request(config_word(1, segment_copy_address(p, 78), 32'hA5A5_0000 + p));
    end
    repeat (12) @(negedge scan_clk);

    // leave test mode under reset
    core_rst_n = 1'b0;
    tmu_rst_n = 1'b0;
    core_in_reset = 1'b1;
    expect_queue.delete();
    head_seen = 1'b0;
    last_take = -1000;
    repeat (2) @(negedge scan_clk);
    test_mode = 1'b0;
    model.core_reset(cycle);
    vernier_grace_until = cycle + 4;
    idle(6);
    cycle_step(1'b0, 1'b0, '0, STEP_RELEASE);
    tmu_rst_n = 1'b1;
    idle(2);

    // read back the entries written before test mode
    write(CONTROL, 32'hF);
    for (int p = 0; p < PINS; p++) begin
      read(segment_address(p, 77));
      read(segment_copy_address(p, 77));
      read(segment_address(p, 78));
      read(segment_copy_address(p, 78));
    end
    drain();
  endtask

  // Leave the buffer empty with its read pointer away from 0 and capture off,
  // so that the read side stops, then reset the core. The read pointer must be
  // cleared all the same.
  task automatic capture_reset_while_stopped();
    int mark;
    say("core reset while capture is off and the buffer is empty");
    write(CONTROL, 32'h10);
    idle(cycles_for(4 * tmu_period));
    meas_budget = 3;
    meas_mode = 1;
    idle(cycles_for(8 * tmu_period));
    meas_mode = 0;
    meas_budget = -1;
    write(CONTROL, 32'h0);
    idle(cycles_for(3 * tmu_period) + 4);
    mark = records.size();
    repeat (4) read_record(CAPTURE_POP);
    drain();
    check(records.size() == mark + 4 && records[mark + 2].data != 0 && records[mark + 3].data == 0,
          "capture: expected three results and then an empty pop before the reset");
    idle(cycles_for(4 * tmu_period) + 4);
    core_reset_pulse(5);
    idle(2);
    write(CONTROL, 32'h10);
    idle(cycles_for(6 * tmu_period) + 4);
    mark = records.size();
    read_record(CAPTURE_COUNT);
    read_record(CAPTURE_POP);
    drain();
    check(records.size() == mark + 2 && records[mark].data == 0 && records[mark + 1].data == 0,
          $sformatf("capture: CAPTURE_COUNT %0d and CAPTURE_POP %08h after a core reset with the buffer empty, expected 0 and 0",
                    records[mark].data, records[mark + 1].data));
    write(STATUS, 32'h4);
  endtask

  // A core reset of four core periods and 0.1 ns that falls 0.5 ns after a
  // core_clk edge, with a tmu_clk edge T0 3.0 ns before the core_clk edge
  // that clears the capture enable, capture enabled and a result at every
  // tmu_clk edge. The write side sees the reset up to and including the
  // second tmu_clk edge that samples core_rst_n high, where its synchronised
  // enable still holds the capture enable from before the reset. No result
  // may be taken there, so every CAPTURE_COUNT and CAPTURE_POP from the first
  // accepted cycle on returns the empty response.
  task automatic capture_short_core_reset();
    int mark;
    int start;
    int pops;
    int empty;
    real fall;
    real cleared;
    real last_edge;
    string what;
    what = $sformatf("capture: core reset of 4 core periods and 0.1 ns at %0.2f ns", core_period);
    say({what, ", a result at every tmu_clk edge"});
    write(CONTROL, 32'h10);
    meas_budget = -1;
    meas_mode = 1;
    idle(cycles_for(4 * tmu_period));

    // Shift tmu_clk so that a rising edge comes 3.0 ns before the end of
    // cycle start + 1, the edge that clears the capture enable.
    while (!(tmu_clk === 1'b1 && $realtime - tmu_toggle_time > 0.2 && tmu_toggle_time + tmu_period / 2.0 - $realtime > 0.2)) idle(1);
    start = last_step_cycle + cycles_for(3 * tmu_period);
    fall = core_rise_time + (start - cycle) * core_period + 0.5;
    cleared = fall - 0.5 + 2.0 * core_period;
    tmu_stretch = fraction((cleared - 3.0 - tmu_toggle_time - tmu_period) / tmu_period) * tmu_period;
    mark = measurements.size();
    fork
      core_reset_at(fall, 4.0 * core_period + 0.1);
    join_none

    // read CAPTURE_POP and CAPTURE_COUNT in turn from the first accepted cycle
    ready_mode = 0;
    while (last_step_cycle < start + 5) idle(1);
    check(accept_from == start + 6, $sformatf("%s: first accepted cycle %0d, planned %0d", what, accept_from, start + 6));
    last_edge = -1.0;
    for (int i = mark; i < measurements.size(); i++) begin
      if (measurements[i].time_ns < cleared && measurements[i].time_ns > last_edge) last_edge = measurements[i].time_ns;
    end
    check(cycle_end_time.exists(start + 1) && cycle_end_time[start + 1] > cleared - 0.01 && cycle_end_time[start + 1] < cleared + 0.01,
          $sformatf("%s: cycle %0d ends at %0.3f ns, planned %0.3f ns", what, start + 1,
                    cycle_end_time.exists(start + 1) ? cycle_end_time[start + 1] : -1.0, cleared));
    check(last_edge > cleared - 3.01 && last_edge < cleared - 2.99,
          $sformatf("%s: last tmu_clk edge %0.3f ns before the core_clk edge that clears the capture enable, planned 3.0 ns",
                    what, cleared - last_edge));
    mark = records.size();
    for (int i = 0; i < 30; i++) read_record(i % 2 == 0 ? CAPTURE_POP : CAPTURE_COUNT);
    read_record(STATUS);
    drain();
    meas_mode = 0;
    pops = 0;
    empty = 0;
    check(records.size() == mark + 31 && records[mark].cycle == start + 6,
          $sformatf("%s: %0d of 31 reads answered, the first in cycle %0d", what, records.size() - mark,
                    records.size() > mark ? records[mark].cycle : -1));
    for (int i = mark; i < records.size(); i++) begin
      if (records[i].address == STATUS) begin
        check(records[i].data[CAPTURE_UNDERFLOW] == 1'b1 && records[i].data[CAPTURE_OVERFLOW] == 1'b0,
              $sformatf("%s: STATUS read in cycle %0d: capture_underflow %0d, capture_overflow %0d, expected 1 and 0",
                        what, records[i].cycle, records[i].data[CAPTURE_UNDERFLOW], records[i].data[CAPTURE_OVERFLOW]));
      end else begin
        if (records[i].address == CAPTURE_POP) pops++;
        if (records[i].data == 0) empty++;
        check(records[i].data == 0, $sformatf("%s: %s read in cycle %0d (first accepted %0d) returned %08h, expected 0",
                                              what, register_name(records[i].address), records[i].cycle, start + 6, records[i].data));
      end
    end
    say($sformatf("%s: core_rst_n low from %0.2f ns, tmu_clk edge %0.2f ns before the enable clears, %0d of 30 reads empty, %0d pops",
                  what, fall, cleared - last_edge, empty, pops));
    write(STATUS, 32'h4);
  endtask

  task automatic run_capture();
    watchdog_ns = 150000.0;
    log_edges = 1'b1;
    start_run();
    junk_enabled = 1'b1;
    model.capture_active = 1'b1;
    capture_enable_window(20.0);
    capture_stream(20.0, 48);
    capture_enable_window(13.1);
    capture_fill(13.1);
    capture_stream(13.1, 48);
    capture_enable_window(31.7);
    capture_stream(31.7, 48);
    tmu_period = 20.0;
    capture_reset_while_stopped();
    capture_short_core_reset();

    // write the entries that the test-mode requests aim at
    write(CONTROL, 32'h1F);
    for (int p = 0; p < PINS; p++) begin
      write(segment_address(p, 77), 32'h0123_4000 + p);
      write(segment_address(p, 78), 32'h0456_8000 + p);
    end
    // Read the entries back and wait for the responses. The reset at the
    // start of test mode would otherwise cut off writes still on their way.
    for (int p = 0; p < PINS; p++) begin
      read(segment_address(p, 77));
      read(segment_copy_address(p, 78));
    end
    drain();
    write(CONTROL, 32'h10);
    capture_test_mode();
    segment_test_mode_write();

    say("capture enable and disable with a result in flight");
    meas_mode = 1;
    idle(cycles_for(2 * tmu_period));
    write(CONTROL, 32'h10);
    idle(cycles_for(5 * tmu_period));
    write(CONTROL, 32'h0);
    idle(cycles_for(2 * tmu_period));
    write(CONTROL, 32'h10);
    write(CONTROL, 32'h0);
    idle(cycles_for(4 * tmu_period));
    meas_mode = 0;
    idle(cycles_for(2 * tmu_period));
    repeat (12) read(CAPTURE_POP);
    idle(12);
  endtask

  // capture_overflow run

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  // Return the cycle q that ends at the first core_clk edge after a judging
  // edge. When the two edges meet, the first synchroniser stage may take the
  // toggle one edge later, which meets reports.
  function automatic int drop_cycle(real judged, int hint, output bit meets);
    meets = 1'b0;
    for (int c = hint - 2; c <= hint + 2; c++) begin
      if (cycle_end_time.exists(c) && cycle_end_time[c] > judged - 0.0005) begin
        meets = cycle_end_time[c] < judged + 0.0005;
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void note_drop(int index, bit certain);
    check(index < measurements.size() && measurements[index].judged >= 0.0,
          $sformatf("capture_overflow: result %0d of %0d has no judging edge yet", index, measurements.size()));
    if (index < measurements.size()) overflow_drops.push_back('{measurements[index].judged, measurements[index].judged_cycle, certain});
  endfunction

  // the cycles at whose end each drop can set capture_overflow
  typedef struct {
    int low;
    int high;
    bit certain;
    real judged;
  } set_span_t;

  set_span_t overflow_sets[$];

  // A drop sets the bit at the end of cycle q + 2, or q + 3 when its edges
  // meet. A reset that falls after the judging edge and is seen before that
  // set hides it, and one seen in the cycle of the set leaves it open.
  function automatic int collect_sets();
    int missing;
    missing = 0;
    overflow_sets.delete();
    foreach (overflow_drops[i]) begin
      set_span_t span;
      int q;
      bit meets;
      bit hidden;
      q = drop_cycle(overflow_drops[i].judged, overflow_drops[i].judged_cycle, meets);
      if (q < 0) begin
        missing++;
        continue;
      end
      span = '{q + 2, q + 2 + int'(meets), overflow_drops[i].certain, overflow_drops[i].judged};
      hidden = 1'b0;
      foreach (overflow_resets[j]) begin
        if (overflow_resets[j].fall > span.judged) begin
          if (span.low > overflow_resets[j].low) hidden = 1'b1;
          else if (span.high >= overflow_resets[j].low) span.certain = 1'b0;
        end
      end
      if (!hidden) overflow_sets.push_back(span);
    end
    return missing;
  endfunction

  // Give capture_overflow as a STATUS read in cycle r returns it, the value at
  // the end of cycle r. A set wins over a write that clears in the same cycle.
  function automatic void overflow_expected(int r, output bit value, output bit free);
    int sure_clear;
    int maybe_clear;
    bit sure;
    bit maybe;
    sure_clear = -1000;
    foreach (overflow_clears[i]) begin
      if (overflow_clears[i] <= r && overflow_clears[i] > sure_clear) sure_clear = overflow_clears[i];
    end
    maybe_clear = sure_clear;
    foreach (overflow_resets[i]) begin
      if (overflow_resets[i].high <= r && overflow_resets[i].high > sure_clear) sure_clear = overflow_resets[i].high;
      if (overflow_resets[i].low <= r && overflow_resets[i].low > maybe_clear) maybe_clear = overflow_resets[i].low;
    end
    if (sure_clear > maybe_clear) maybe_clear = sure_clear;
    sure = 1'b0;
    maybe = 1'b0;
    foreach (overflow_sets[i]) begin
      if (overflow_sets[i].certain && overflow_sets[i].low >= maybe_clear && overflow_sets[i].high <= r) sure = 1'b1;
      if (overflow_sets[i].high >= sure_clear && overflow_sets[i].low <= r) maybe = 1'b1;
    end
    value = sure;
    free = maybe && !sure;
  endfunction

  // Name a read cycle by the latest drop judged before it and the clears and resets near it.
  function automatic string overflow_context(int r);
    int best;
    int written;
    int reset;
    int q;
    string text;
    best = -1;
    foreach (overflow_sets[i]) begin
      if (overflow_sets[i].low - 2 <= r && (best < 0 || overflow_sets[i].low > overflow_sets[best].low)) best = i;
    end
    written = -1000;
    foreach (overflow_clears[i]) begin
      if (overflow_clears[i] - 1 <= r && overflow_clears[i] - 1 > written) written = overflow_clears[i] - 1;
    end
    reset = -1000;
    foreach (overflow_resets[i]) begin
      if (overflow_resets[i].low <= r + 2 && overflow_resets[i].low > reset) reset = overflow_resets[i].low;
    end
    if (best < 0) begin
      text = "no drop before it";
      q = r;
    end else begin
      q = overflow_sets[best].low - 2;
      text = $sformatf("q + %0d of the drop judged at %0.2f ns (q = %0d)", r - q, overflow_sets[best].judged, q);
    end
    if (written > q - 8) text = {text, $sformatf(", write of 1 to capture_overflow in cycle q %s %0d", written < q ? "-" : "+", written < q ? q - written : written - q)};
    if (reset > r - 60) text = {text, $sformatf(", reset seen in cycle %0d", reset)};
    return text;
  endfunction

  // Check capture_overflow in every STATUS read recorded from mark on.
  function automatic void check_overflow_reads(int mark, string what);
    int missing;
    int reads;
    int ones;
    int open;
    missing = collect_sets();
    check(missing == 0, $sformatf("%s: %0d drops have no core_clk edge logged after their judging edge", what, missing));
    reads = 0;
    ones = 0;
    open = 0;
    for (int i = mark; i < records.size(); i++) begin
      bit value;
      bit free;
      if (records[i].address != STATUS) continue;
      overflow_expected(records[i].cycle, value, free);
      reads++;
      if (free) begin
        open++;
        continue;
      end
      if (value) ones++;
      check(records[i].data[CAPTURE_OVERFLOW] == value,
            $sformatf("%s: STATUS read in cycle %0d, %s: capture_overflow %0d, expected %0d",
                      what, records[i].cycle, overflow_context(records[i].cycle), records[i].data[CAPTURE_OVERFLOW], value));
    end
    check(reads - open > 0, $sformatf("%s: no STATUS read to check", what));
    say($sformatf("%s: %0d STATUS reads checked, %0d of them with capture_overflow set, %0d left open", what, reads - open, ones, open));
    forget_overflow_history();
  endfunction

  // Drop the history from well before the latest sure clear, which no later
  // read can see, so that the checks stay short.
  function automatic void forget_overflow_history();
    int horizon;
    drop_t drops [$];
    int clears [$];
    overflow_reset_t resets [$];
    horizon = -1000;
    foreach (overflow_clears[i]) begin
      if (overflow_clears[i] <= last_step_cycle && overflow_clears[i] > horizon) horizon = overflow_clears[i];
    end
    foreach (overflow_resets[i]) begin
      if (overflow_resets[i].high <= last_step_cycle && overflow_resets[i].high > horizon) horizon = overflow_resets[i].high;
    end
    horizon -= 20;
    foreach (overflow_drops[i]) if (overflow_drops[i].judged_cycle >= horizon - 5) drops.push_back(overflow_drops[i]);
    foreach (overflow_clears[i]) if (overflow_clears[i] >= horizon) clears.push_back(overflow_clears[i]);
    foreach (overflow_resets[i]) if (overflow_resets[i].high >= horizon) resets.push_back(overflow_resets[i]);
    overflow_drops = drops;
    overflow_clears = clears;
    overflow_resets = resets;
  endfunction

  // Look for the STATUS read of one cycle among the records from mark on.
  function automatic void check_answered(int mark, int k, string what);
    bit found;
    found = 1'b0;
    for (int i = mark; i < records.size(); i++) begin
      if (records[i].address == STATUS && records[i].cycle == k) found = 1'b1;
    end
    check(found, $sformatf("%s: no response to the STATUS read in cycle %0d", what, k));
  endfunction

  // One request slot: a write of 1 to capture_overflow, an edge request when one is due, or a STATUS read.
  task automatic status_step(bit clear, bit edges);
    int due;
    int k;
    due = model.next_edge_cycle();
    k = last_step_cycle + 1;
    if (clear) write(STATUS, 32'h8);
    else if (edges && (due < 0 || k >= due)) send(random_edges(random_below(8), k > due, 60));
    else read_record(STATUS);
  endtask

  // Read STATUS in every cycle and clear capture_overflow in every clear_every-th one.
  task automatic status_window(int cycles, int clear_every);
    for (int n = 0; n < cycles; n++) status_step(clear_every > 0 && n % clear_every == clear_every - 1, 1'b0);
  endtask

  // Send edge requests at their spacing and read STATUS in the other cycles.
  task automatic status_traffic(int cycles);
    for (int n = 0; n < cycles; n++) status_step(1'b0, 1'b1);
  endtask

  // Enable capture and fill the buffer to 256 results.
  task automatic fill_capture(real period);
    int mark;
    int held;
    tmu_period = period;
    meas_mode = 0;
    meas_budget = -1;
    write(CONTROL, 32'h1F);
    idle(cycles_for(4 * period));
    mark = records.size();
    read_record(CAPTURE_COUNT);
    drain();
    held = (records.size() == mark + 1 && records[mark].data <= 256) ? int'(records[mark].data) : 0;
    measurements.delete();
    meas_budget = 256 - held;
    meas_mode = 1;
    while (meas_budget > 0) idle(1);
    meas_mode = 0;
    idle(cycles_for(2.0 * period + 3.0 * core_period) + 2);
    mark = records.size();
    read_record(CAPTURE_COUNT);
    drain();
    check(records.size() == mark + 1 && records[mark].data == 256,
          $sformatf("capture_overflow: CAPTURE_COUNT %0d after %0d results at a tmu period of %0.1f ns, expected 256",
                    records.size() == mark + 1 ? records[mark].data : 32'hFFFF_FFFF, 256 - held, period));
  endtask

  // Send one result into the full buffer and read STATUS until its drop shows.
  task automatic drop_one();
    int count;
    count = measurements.size();
    meas_budget = 1;
    meas_mode = 1;
    while (measurements.size() == count || measurements[measurements.size() - 1].judged < 0.0) read_record(STATUS);
    repeat (4) read_record(STATUS);
    note_drop(measurements.size() - 1, 1'b1);
  endtask

  task automatic overflow_basics();
    int mark;
    int n;
    mark = records.size();
    say("capture_overflow: a write of 1 with no overflow");
    read_record(STATUS);
    write(STATUS, 32'h8);
    read_record(STATUS);
    write(STATUS, 32'hF);
    read_record(STATUS);

    say("capture_overflow: buffer filled at a tmu period of 13.1 ns, no drop yet");
    fill_capture(13.1);
    status_window(4, 0);

    say("capture_overflow: a drop sets it, a write of 0 keeps it, a write of 1 clears it, a later drop sets it again");
    measurements.delete();
    write(STATUS, 32'h8);
    read_record(STATUS);
    drop_one();
    write(STATUS, 32'h7);
    read_record(STATUS);
    write(STATUS, 32'h0);
    read_record(STATUS);
    write(STATUS, 32'h8);
    read_record(STATUS);
    status_window(cycles_for(2 * tmu_period), 0);
    drop_one();
    status_window(4, 0);

    say("capture_overflow: twelve drops in back-to-back tmu cycles, cleared in every fourth core cycle");
    measurements.delete();
    meas_budget = 12;
    meas_mode = 1;
    n = 0;
    while (meas_budget > 0 || measurements.size() < 12 || measurements[measurements.size() - 1].judged < 0.0) begin
      status_step(n % 4 == 3, 1'b0);
      n++;
    end
    status_window(6, 0);
    foreach (measurements[i]) note_drop(i, 1'b1);

    tmu_period = 20.0;
    idle(cycles_for(2 * tmu_period));
    drain();
    check_overflow_reads(mark, "capture_overflow basics");
  endtask

  // Place the judging edge of one dropped result at the given fraction of a
  // core cycle after a core_clk edge and return the cycle q in which it falls.
  // The stretch is set in a high half of tmu_clk, so the next falling edge
  // both sends the result and takes the stretch.
  task automatic drop_at_phase(real phase, output int q, output real judged);
    real fall;
    real plain;
    real stretch;
    while (!(tmu_clk === 1'b1 && $realtime - tmu_toggle_time > 0.2 && tmu_toggle_time + tmu_period / 2.0 - $realtime > 0.2)) read_record(STATUS);
    fall = tmu_toggle_time + tmu_period / 2.0;
    plain = fall + 1.5 * tmu_period;
    stretch = fraction(phase - fraction((plain - core_rise_time) / core_period)) * core_period;
    tmu_stretch = stretch;
    meas_budget = 1;
    meas_mode = 1;
    judged = plain + stretch;
    q = cycle + int'($floor((judged - core_rise_time) / core_period));
  endtask

  // Drop one result judged at the given phase and write 1 to capture_overflow
  // in cycle q + offset, reading STATUS in every other cycle up to q + 6.
  task automatic overflow_clear_trial(real phase, int offset, bit set_before, inout bit state);
    int q;
    int start;
    int count;
    real judged;
    if (set_before && !state) drop_one();
    if (!set_before && state) begin
      write(STATUS, 32'h8);
      read_record(STATUS);
    end
    count = measurements.size();
    drop_at_phase(phase, q, judged);
    start = last_step_cycle;
    check(q + offset > start, $sformatf("capture_overflow: cycle q + %0d passed before the drop at phase %0.3f was planned", offset, phase));
    for (int k = start + 1; k <= q + 6; k++) begin
      if (k == q + offset) write(STATUS, 32'h8);
      else read_record(STATUS);
    end
    if (measurements.size() == count + 1 && measurements[count].judged > judged - 0.002 && measurements[count].judged < judged + 0.002) begin
      note_drop(count, 1'b1);
    end else begin
      check(1'b0, $sformatf("capture_overflow: %0d results for the drop planned at %0.3f ns, the first judged at %0.3f ns",
                            measurements.size() - count, judged, measurements.size() > count ? measurements[count].judged : -1.0));
    end
    state = offset <= 1;
  endtask

  task automatic overflow_clear_sweep();
    int offsets [6];
    int mark;
    bit state;
    offsets = '{-2, -1, 0, 1, 2, 3};
    tmu_period = 20.0;
    measurements.delete();
    mark = records.size();
    state = 1'b1;
    for (int p = 0; p < 8; p++) begin
      real phase;
      phase = (2 * p + 1) / 16.0;
      say($sformatf("capture_overflow: drops judged %0.4f of a core cycle after a core_clk edge, writes from q - 2 to q + 3", phase));
      foreach (offsets[o]) begin
        overflow_clear_trial(phase, offsets[o], 1'b1, state);
        overflow_clear_trial(phase, offsets[o], 1'b0, state);
      end
    end
    meas_budget = 0;
    drain();
    check_overflow_reads(mark, "capture_overflow sweep");
  endtask

  task automatic overflow_capture_enable();
    int mark;
    real off_time;
    real on_time;
    real period;
    period = 20.0;
    tmu_period = period;
    mark = records.size();
    say("capture_overflow: results in every tmu cycle at the full buffer, capture disabled");
    measurements.delete();
    meas_budget = -1;
    meas_mode = 1;
    status_window(cycles_for(4 * period), 4);
    write(CONTROL, 32'h0F);
    off_time = last_act_time;
    status_window(cycles_for(6 * period), 0);

    say("capture_overflow: kept while capture is disabled, cleared, then no drop while disabled");
    write(STATUS, 32'h8);
    status_window(cycles_for(6 * period), 0);

    say("capture_overflow: capture enabled again, the next drops set it");
    write(CONTROL, 32'h1F);
    on_time = last_act_time;
    status_window(cycles_for(8 * period), 0);
    meas_mode = 0;
    status_window(cycles_for(3 * period) + 4, 0);

    // taken, and so dropped, before the disable reaches tmu_clk and after the enable does
    foreach (measurements[i]) begin
      real sampled;
      sampled = measurements[i].time_ns;
      if (sampled < off_time + 2 * period - EPSILON_NS) note_drop(i, 1'b1);
      else if (sampled < off_time + 3 * period + EPSILON_NS) note_drop(i, 1'b0);
      else if (sampled > on_time + 3 * period + EPSILON_NS) note_drop(i, 1'b1);
      else if (sampled > on_time + 2 * period - EPSILON_NS) note_drop(i, 1'b0);
    end
    drain();
    check_overflow_reads(mark, "capture_overflow around a capture disable");
  endtask

  // Write the registers that a core reset clears and the traffic needs.
  task automatic restore_tables();
    write(CONTROL, 32'h0F);
    write(timeset_address(0), {6'd0, 2'd0, 8'd1, 16'd0});
    for (int i = 1; i < 8; i++) write(timeset_address(i), random_timeset(i % 2));
    for (int p = 0; p < PINS; p++) write(deskew_address(p), random_below(512));
  endtask

  // Reset the core alone in mid-traffic, with capture_overflow set by drops
  // that go on up to the reset or cleared before it, and read or write STATUS
  // in the first accepted cycle after the release.
  task automatic overflow_core_reset(bit set_before, bit write_first, int low_cycles);
    int mark;
    int first;
    real fall;
    string what;
    what = {"capture_overflow core reset, ", set_before ? "set" : "cleared", " before it, STATUS ", write_first ? "write" : "read", " at e2"};
    say(what);
    fill_capture(13.1);
    tmu_period = 20.0;
    idle(cycles_for(2 * tmu_period));
    mark = records.size();
    measurements.delete();
    if (set_before) begin
      meas_budget = -1;
      meas_mode = 1;
      status_traffic(cycles_for(10 * tmu_period));
    end else begin
      drop_one();
      write(STATUS, 32'h8);
      read_record(STATUS);
      drain();
      status_traffic(cycles_for(3 * tmu_period));
    end
    cycle_step(1'b1, 1'b1, config_word(2, STATUS, 32'd0), STEP_RESET);
    fall = overflow_resets[overflow_resets.size() - 1].fall;
    repeat (low_cycles) junk_step();
    cycle_step(1'b1, 1'b1, config_word(2, STATUS, 32'd0), STEP_RELEASE);
    first = accept_from;
    read_record(STATUS);
    if (write_first) write(STATUS, 32'h8);
    else read_record(STATUS);
    status_window(cycles_for(10 * tmu_period), 0);
    meas_mode = 0;
    restore_tables();
    status_traffic(20);
    foreach (measurements[i]) begin
      if (measurements[i].judged >= 0.0 && measurements[i].judged < fall) note_drop(i, 1'b1);
    end
    drain();
    check_overflow_reads(mark, what);
    check_answered(mark, write_first ? first + 1 : first, what);
  endtask

  // Reset the tmu side alone in mid-traffic. STATUS is read in every cycle
  // and, for write_first, written once while the reset lasts, in the cycle in
  // which it is released and where the read side's hold ends.
  task automatic overflow_tmu_reset(bit set_before, bit write_first, int low_cycles, real phase);
    int mark;
    int rise;
    int k;
    bit planned;
    real predicted;
    string what;
    what = {"capture_overflow tmu reset, ", set_before ? "set" : "cleared", " before it, STATUS ", write_first ? "write" : "read", " after it"};
    say(what);
    fill_capture(13.1);
    tmu_period = 20.0;
    idle(cycles_for(2 * tmu_period));
    mark = records.size();
    measurements.delete();
    if (set_before) begin
      meas_budget = -1;
      meas_mode = 1;
      status_traffic(cycles_for(4 * tmu_period));
    end else begin
      drop_one();
      write(STATUS, 32'h8);
      read_record(STATUS);
      drain();
      status_traffic(cycles_for(2 * tmu_period));
    end
    tmu_reset_done = 1'b0;
    fork
      tmu_reset_at($realtime + (8.5 + phase) * core_period, low_cycles);
    join_none

    // predict the release once the fall is seen: a falling edge of tmu_clk after low_cycles rising edges
    rise = -1;
    while (!tmu_reset_done || last_step_cycle < rise + 8) begin
      if (rise < 0 && tmu_rst_n === 1'b0) begin
        predicted = (tmu_rise_time > tmu_reset_time ? tmu_rise_time : tmu_rise_time + tmu_period) + (low_cycles - 0.5) * tmu_period;
        rise = cycle + int'($floor((predicted - core_rise_time) / core_period));
        if (!set_before) begin
          meas_budget = -1;
          meas_mode = 1;
        end
      end
      k = last_step_cycle + 1;
      planned = rise >= 0 && (k == tmu_fall_cycle + 2 || k == rise || k == rise + 4 || k == rise + 5);
      status_step(write_first && planned, !planned);
    end
    check(tmu_rise_cycle == rise, $sformatf("%s: tmu_rst_n rose in cycle %0d, planned for cycle %0d", what, tmu_rise_cycle, rise));
    status_traffic(cycles_for(10 * tmu_period));
    meas_mode = 0;
    status_traffic(cycles_for(3 * tmu_period));
    foreach (measurements[i]) begin
      if (measurements[i].judged >= 0.0 && measurements[i].judged < tmu_reset_time) note_drop(i, 1'b1);
    end
    drain();
    say($sformatf("%s: tmu_rst_n fell in cycle k = %0d and rose in cycle %0d", what, tmu_fall_cycle, tmu_rise_cycle));
    check_overflow_reads(mark, what);
    if (!write_first) check_answered(mark, rise, what);
  endtask

  // Pull core_rst_n low for a given time from a given fall, apart from the
  // step driver, so that a reset can be as short as the spec allows. The
  // caller keeps req_valid low from before the fall until after the release.
  task automatic core_reset_at(real fall_time, real length);
    real fall;
    /* verilator lint_off ZERODLY */
    #(fall_time - $realtime);
    /* verilator lint_on ZERODLY */
    fall = $realtime;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    expect_queue.delete();
    head_seen = 1'b0;
    last_take = -1000;
    model.core_reset(cycle);
    vernier_grace_until = cycle + 1;
    overflow_resets.push_back('{cycle, cycle, fall});
    core_fall_phase = fraction((fall - tmu_rise_time) / tmu_period);
    /* verilator lint_off ZERODLY */
    #(length);
    /* verilator lint_on ZERODLY */
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    accept_from = cycle + 2;
  endtask

  // Reset the core alone for four core periods, with capture_overflow
  // cleared after a drop, or with results still dropped in every tmu cycle.
  // The fall comes tmu_phase of a tmu period after a rising edge of tmu_clk,
  // which the clock is shifted for, and core_phase of a core period after a
  // core_clk edge. The drop toggle on tmu_clk must not move, so the bit reads
  // 0 from the first accepted cycle on.
  task automatic overflow_short_core_reset(real period, real tmu_phase, real core_phase, bit stream);
    int mark;
    int start;
    real fall;
    string what;
    what = $sformatf("capture_overflow four-cycle core reset at a tmu period of %0.1f ns, tmu phase %0.2f, core phase %0.2f",
                     period, tmu_phase, core_phase);
    if (stream) what = {what, ", drops up to it"};
    fill_capture(13.1);
    tmu_period = period;
    idle(cycles_for(3 * period));
    mark = records.size();
    measurements.delete();
    drop_one();
    write(STATUS, 32'h8);
    read_record(STATUS);
    drain();
    if (stream) begin
      meas_budget = -1;
      meas_mode = 1;
      status_window(cycles_for(5 * period), 0);
    end

    // shift tmu_clk so that one of its rising edges comes tmu_phase before the fall
    while (!(tmu_clk === 1'b1 && $realtime - tmu_toggle_time > 0.2 && tmu_toggle_time + tmu_period / 2.0 - $realtime > 0.2)) idle(1);
    start = last_step_cycle + cycles_for(4 * period);
    fall = core_rise_time + (start - cycle + core_phase) * core_period;
    tmu_stretch = fraction((fall - tmu_phase * period - tmu_toggle_time - period) / period) * period;
    fork
      core_reset_at(fall, 4 * core_period);
    join_none

    // the release comes in cycle start + 4, so e2 ends cycle start + 6
    while (last_step_cycle < start + 4) idle(1);
    read_record(STATUS);
    read_record(STATUS);
    status_window(cycles_for(12 * period), 0);
    meas_mode = 0;
    foreach (measurements[i]) begin
      if (i > 0 && measurements[i].judged >= 0.0 && measurements[i].judged < fall) note_drop(i, 1'b1);
    end
    check(accept_from == start + 6, $sformatf("%s: first accepted cycle %0d, planned %0d", what, accept_from, start + 6));
    check(core_fall_phase > tmu_phase - 0.005 && core_fall_phase < tmu_phase + 0.005,
          $sformatf("%s: core_rst_n fell %0.3f of a tmu period after a rising edge of tmu_clk", what, core_fall_phase));
    drain();
    say($sformatf("%s: core_rst_n low from %0.2f ns for %0.2f ns, first accepted cycle %0d", what, fall, 4 * core_period, start + 6));
    check_overflow_reads(mark, what);
    check_answered(mark, start + 6, what);
  endtask

  task automatic run_capture_overflow();
    bit [1:0] variants [4];
    real periods [12];
    real tmu_phases [12];
    real core_phases [12];
    bit streams [12];
    watchdog_ns = 300000.0;
    log_edges = 1'b1;
    start_run();
    load_window_depth();
    junk_enabled = 1'b1;
    program_tables(8, 15);
    model.capture_active = 1'b1;
    overflow_basics();
    overflow_clear_sweep();
    overflow_capture_enable();
    restore_tables();

    // set or cleared before the reset, read or write after it
    variants = '{2'b10, 2'b11, 2'b00, 2'b01};
    foreach (variants[i]) overflow_core_reset(variants[i][1], variants[i][0], 5);
    foreach (variants[i]) overflow_tmu_reset(variants[i][1], variants[i][0], 4 + i % 2, 0.2 + 0.25 * i);

    // four-cycle core resets, also at the slowest tmu_clk
    periods = '{20.0, 20.0, 20.0, 20.0, 20.0, 31.7, 31.7, 31.7, 31.7, 31.7, 31.7, 31.7};
    tmu_phases = '{0.01, 0.03, 0.3, 0.55, 0.8, 0.01, 0.03, 0.3, 0.55, 0.8, 0.01, 0.03};
    core_phases = '{0.95, 0.9, 0.9, 0.3, 0.6, 0.95, 0.9, 0.9, 0.3, 0.6, 0.95, 0.9};
    streams = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    foreach (periods[i]) overflow_short_core_reset(periods[i], tmu_phases[i], core_phases[i], streams[i]);
  endtask

  // response run

  task automatic run_response();
    watchdog_ns = 60000.0;
    start_run();
    junk_enabled = 1'b1;
    for (int i = 0; i < 32; i++) write(timeset_address(i), random_word());

    say("latency r + 10 with rsp_ready high");
    for (int i = 0; i < 8; i++) begin
      read(timeset_address(i));
      idle(random_below(4));
    end
    for (int i = 0; i < 12; i++) read(timeset_address(31 - i));
    drain();

    say("16 reads outstanding with rsp_ready low, the 17th dropped");
    ready_mode = 1;
    for (int i = 0; i < 17; i++) read(timeset_address(i + 1));
    idle(14);
    check(dropped_reads == 1, $sformatf("response: %0d reads dropped, expected 1", dropped_reads));

    say("a read in the cycle of a take is accepted, one cycle earlier it is dropped");
    read(timeset_address(20));
    ready_once = 1'b1;
    read(timeset_address(21));
    idle(4);
    ready_mode = 0;
    drain();
    check(dropped_reads == 2, $sformatf("response: %0d reads dropped, expected 2", dropped_reads));
    read(STATUS);
    write(STATUS, 32'h2);
    read(STATUS);
    drain();

    say("random rsp_ready under random reads");
    ready_mode = 2;
    repeat (500) begin
      if (random_below(100) < 60) begin
        int index;
        index = random_below(33);
        read(index < 32 ? timeset_address(index) : CONTROL);
      end else begin
        idle(1);
      end
    end
    ready_mode = 0;
    drain();
    say($sformatf("response: %0d reads dropped in all", dropped_reads));
    read(STATUS);
    write(STATUS, 32'h2);
    read(STATUS);
    for (int i = 0; i < 11; i++) read(timeset_address(i));
  endtask

  // spacing_check_off run

  // reads whose value the interface fixes, checked once answered
  bit [31:0] fixed_values [$];
  string fixed_names [$];
  int fixed_mark = 0;

  // The bench model must agree with the fixed value too, since the random
  // part of the run relies on it alone.
  task automatic read_fixed(int address, bit [31:0] value, string what);
    expect_t predicted;
    predicted = model.config_read(last_step_cycle + 1, address);
    check(predicted.value == value,
          $sformatf("spacing_check_off: %s: the bench model expects %08h, the interface %08h", what, predicted.value, value));
    fixed_values.push_back(value);
    fixed_names.push_back(what);
    read_record(address);
  endtask

  task automatic check_fixed();
    drain();
    check(records.size() == fixed_mark + fixed_values.size(),
          $sformatf("spacing_check_off: %0d fixed reads answered, expected %0d", records.size() - fixed_mark, fixed_values.size()));
    foreach (fixed_values[i]) begin
      if (fixed_mark + i < records.size()) begin
        check(records[fixed_mark + i].data == fixed_values[i],
              $sformatf("spacing_check_off: %s: read of %04h in cycle %0d returned %08h, expected %08h", fixed_names[i],
                        records[fixed_mark + i].address, records[fixed_mark + i].cycle, records[fixed_mark + i].data, fixed_values[i]));
      end
    end
    fixed_values.delete();
    fixed_names.delete();
    fixed_mark = records.size();
  endtask

  // Wait until the next edge request is shift cycles off its spacing.
  task automatic wait_spacing(int shift);
    int target;
    target = model.next_edge_cycle() + shift;
    check(last_step_cycle + 1 <= target, $sformatf("spacing_check_off: request for cycle %0d is late", target));
    while (last_step_cycle + 1 < target) idle(1);
  endtask

  task automatic spacing_edge(int timeset, bit start);
    send(random_edges(timeset, start, 50));
  endtask

  task automatic run_spacing_check_off();
    bit loaded;
    watchdog_ns = 60000.0;
    start_run();
    replay("spacing_check_off", loaded);
    core_reset_pulse(5);
    idle(2);
    junk_enabled = 1'b1;
    program_tables(2, 15);
    write(timeset_address(1), {6'd0, 2'd0, 8'd3, 16'd0});
    write(timeset_address(2), {6'd0, 2'd1, 8'd1, 16'h8000});
    write(timeset_address(3), {6'd0, 2'd0, 8'd2, 16'hC000});
    fixed_mark = records.size();

    say("CONTROL read just before and just after each write");
    read_fixed(CONTROL, 32'h0F, "before a write that sets bit 5");
    write(CONTROL, 32'h2F);
    read_fixed(CONTROL, 32'h2F, "after a write that sets bit 5");
    write(CONTROL, 32'h0F);
    read_fixed(CONTROL, 32'h0F, "after a write that clears bit 5");
    write(CONTROL, 32'hFFFF_FFEF);
    read_fixed(CONTROL, 32'h2F, "after a write of every bit but capture enable");
    check_fixed();

    say("requests off their spacing with the check off");
    spacing_edge(1, 1'b1);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after an early exempt request");
    read_fixed(STATUS, 32'h0, "two cycles after an early exempt request");
    wait_spacing(2);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after a late exempt request");
    read_fixed(STATUS, 32'h0, "two cycles after a late exempt request");
    check_fixed();

    say("requests off their spacing with the check on");
    write(CONTROL, 32'h0F);
    spacing_edge(1, 1'b1);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after an early judged request");
    read_fixed(STATUS, 32'h1, "two cycles after an early judged request");
    write(STATUS, 32'h1);
    read_fixed(STATUS, 32'h0, "after the clear");
    wait_spacing(2);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after a late judged request");
    read_fixed(STATUS, 32'h1, "two cycles after a late judged request");
    write(STATUS, 32'h1);
    check_fixed();

    say("the slot just before a write that sets the bit is judged");
    spacing_edge(1, 1'b1);
    spacing_edge(1, 1'b0);
    write(CONTROL, 32'h2F);
    read_fixed(STATUS, 32'h1, "request in the slot before the write that sets bit 5");
    write(STATUS, 32'h1);
    read_fixed(STATUS, 32'h0, "after the clear");
    check_fixed();

    say("the slot just after a write that sets the bit is exempt");
    write(CONTROL, 32'h0F);
    spacing_edge(1, 1'b1);
    write(CONTROL, 32'h2F);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after the request in the slot after the write that sets bit 5");
    read_fixed(STATUS, 32'h0, "two cycles after the request in the slot after the write that sets bit 5");
    check_fixed();

    say("the slot just before a write that clears the bit is exempt");
    spacing_edge(1, 1'b1);
    spacing_edge(1, 1'b0);
    write(CONTROL, 32'h0F);
    read_fixed(STATUS, 32'h0, "request in the slot before the write that clears bit 5");
    read_fixed(STATUS, 32'h0, "request in the slot before the write that clears bit 5, one cycle later");
    check_fixed();

    say("the slot just after a write that clears the bit is judged");
    write(CONTROL, 32'h2F);
    spacing_edge(1, 1'b1);
    write(CONTROL, 32'h0F);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after the request in the slot after the write that clears bit 5");
    read_fixed(STATUS, 32'h1, "two cycles after the request in the slot after the write that clears bit 5");
    check_fixed();

    say("a clear in the cycle of a judged request: the set wins");
    spacing_edge(1, 1'b1);
    spacing_edge(1, 1'b0);
    write(STATUS, 32'h1);
    read_fixed(STATUS, 32'h1, "clear in the cycle of a judged request");
    read_fixed(STATUS, 32'h1, "clear in the cycle of a judged request, one cycle later");
    check_fixed();

    say("a clear in the cycle of an exempt request: the clear acts");
    write(CONTROL, 32'h2F);
    spacing_edge(1, 1'b1);
    spacing_edge(1, 1'b0);
    write(STATUS, 32'h1);
    read_fixed(STATUS, 32'h0, "clear in the cycle of an exempt request");
    read_fixed(STATUS, 32'h0, "clear in the cycle of an exempt request, one cycle later");
    check_fixed();

    say("the first request with the check on again is judged against its predecessor");
    spacing_edge(1, 1'b1);
    wait_spacing(-1);
    spacing_edge(1, 1'b0);
    write(CONTROL, 32'h0F);
    wait_spacing(0);
    spacing_edge(1, 1'b0);
    write(CONTROL, 32'h2F);
    read_fixed(STATUS, 32'h0, "on the spacing of an exempt predecessor");
    wait_spacing(1);
    spacing_edge(1, 1'b0);
    write(CONTROL, 32'h0F);
    wait_spacing(-1);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after a request off the spacing of an exempt predecessor");
    read_fixed(STATUS, 32'h1, "two cycles after a request off the spacing of an exempt predecessor");
    write(STATUS, 32'h1);
    check_fixed();

    say("the bit toggled under requests at random spacings");
    spacing_edge(2, 1'b1);
    repeat (150) begin
      int choice;
      int shift;
      choice = random_below(8);
      if (last_step_cycle + 1 < model.next_edge_cycle()) begin
        case (choice)
          0: write(CONTROL, 32'h0F | (random_below(2) << 5));
          1: read(STATUS);
          2: write(STATUS, 32'h1);
          3: read(CONTROL);
          default: ;
        endcase
      end
      shift = 0;
      choice = random_below(4);
      if (choice == 0) shift = 1 + random_below(2);
      if (choice == 1 && last_step_cycle + 1 < model.next_edge_cycle()) shift = -1;
      wait_spacing(shift);
      spacing_edge(2 + random_below(2), 1'b0);
    end
    read(STATUS);
    read(CONTROL);
    drain();

    say("core reset in mid-traffic with the bit set: write at e1 ignored, CONTROL read at e2");
    write(CONTROL, 32'h2F);
    traffic(40, 60, 25, 5);
    cycle_step(1'b1, 1'b0, random_edges(0, 1'b0, 50), STEP_RESET);
    repeat (5) junk_step();
    cycle_step(1'b1, 1'b1, config_word(2, CONTROL, 32'h0), STEP_RELEASE);
    write(CONTROL, 32'h3F);
    fixed_mark = records.size();
    read_fixed(CONTROL, 32'h0, "first accepted cycle after a core reset");
    spacing_edge(0, 1'b0);
    spacing_edge(0, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after the second request after a core reset");
    read_fixed(STATUS, 32'h1, "two cycles after the second request after a core reset");
    check_fixed();

    say("core reset with the bit set: edge requests at e2 and e3, CONTROL read at e4");
    write(CONTROL, 32'h2F);
    write(STATUS, 32'h1);
    idle(2);
    cycle_step(1'b0, 1'b0, '0, STEP_RESET);
    repeat (5) junk_step();
    cycle_step(1'b1, 1'b1, config_word(1, CONTROL, 32'h3F), STEP_RELEASE);
    write(CONTROL, 32'h3F);
    fixed_mark = records.size();
    spacing_edge(0, 1'b0);
    spacing_edge(0, 1'b0);
    read_fixed(CONTROL, 32'h0, "third accepted cycle after a core reset");
    read_fixed(STATUS, 32'h1, "two cycles after the second request after a core reset");
    check_fixed();

    say("tmu reset alone keeps the bit");
    program_tables(2, 15);
    write(timeset_address(1), {6'd0, 2'd0, 8'd3, 16'd0});
    write(CONTROL, 32'h2F);
    write(STATUS, 32'h1);
    fork
      tmu_reset_pulse(6);
    join_none
    while (tmu_rst_n === 1'b1) traffic(1, 60, 20, 0);
    read_fixed(CONTROL, 32'h2F, "during a tmu reset");
    while (!tmu_reset_done) traffic(1, 60, 20, 0);
    idle(4);
    read_fixed(CONTROL, 32'h2F, "after a tmu reset");
    spacing_edge(1, 1'b1);
    spacing_edge(1, 1'b0);
    read_fixed(STATUS, 32'h0, "one cycle after an early request after a tmu reset");
    read_fixed(STATUS, 32'h0, "two cycles after an early request after a tmu reset");
    check_fixed();
    say($sformatf("spacing_check_off: %0d requests exempt by the bench model", model.exempt_requests));
  endtask

  // run selection

  // Start the run that +test names. Each run is a process of its own, which
  // keeps every process small in the simulator's build.
  bit run_started = 1'b0;

  initial begin : main
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    trace = $test$plusargs("trace");
    say($sformatf("run %s, core period %0.2f ns", test_name, core_period));
    run_started = 1'b1;
    if (!(test_name inside {"workload", "idle", "config", "window", "spacing", "enable", "core_reset", "tmu_reset", "capture", "capture_overflow", "response",
                            "spacing_check_off"})) begin
      check(1'b0, $sformatf("unknown run '%s'", test_name));
      finish_run();
    end
  end

  initial begin : start_workload
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : start_idle
    wait (run_started);
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin : start_config
    wait (run_started);
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin : start_window
    wait (run_started);
    if (test_name == "window") begin
      run_window();
      finish_run();
    end
  end

  initial begin : start_spacing
    wait (run_started);
    if (test_name == "spacing") begin
      run_spacing();
      finish_run();
    end
  end

  initial begin : start_enable
    wait (run_started);
    if (test_name == "enable") begin
      run_enable();
      finish_run();
    end
  end

  initial begin : start_core_reset
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin : start_tmu_reset
    wait (run_started);
    if (test_name == "tmu_reset") begin
      run_tmu_reset();
      finish_run();
    end
  end

  initial begin : start_capture
    wait (run_started);
    if (test_name == "capture") begin
      run_capture();
      finish_run();
    end
  end

  initial begin : start_capture_overflow
    wait (run_started);
    if (test_name == "capture_overflow") begin
      run_capture_overflow();
      finish_run();
    end
  end

  initial begin : start_response
    wait (run_started);
    if (test_name == "response") begin
      run_response();
      finish_run();
    end
  end

  initial begin : start_spacing_check_off
    wait (run_started);
    if (test_name == "spacing_check_off") begin
      run_spacing_check_off();
      finish_run();
    end
  end

endmodule
