// Tonga-EPC testbench
`timescale 1ns/1ps

module epc_tb;

  import epc_tb_pkg::*;

  localparam int VECTOR_DEPTH = 8192;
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
  } measurement_t;

  // clocks and resets
  real core_period = 7.27;
  real tmu_period = 20.0;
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
  initial begin : tmu_clock
    #(1.3);
    forever begin
      #(tmu_period / 2.0);
      tmu_clk = ~tmu_clk;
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
  int capture_carried = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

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

  // measurement log
  always @(posedge tmu_clk) begin
    if (tmu_rst_n === 1'b1) tmu_edge_index = tmu_edge_index + 1;
    else tmu_edge_index = -1;
    if (meas_valid === 1'b1) measurements.push_back('{$realtime, meas_result, tmu_epoch, tmu_edge_index});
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
    if (valid && !core_in_reset && k >= accept_from) accept_request(k, cfg, word);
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
    path = "tests/cases/workload/length.hex";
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

  // Replay one case from tests/cases and compare every output cycle.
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
    folder = {"tests/cases/", name, "/"};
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

  task automatic run_window();
    bit loaded;
    watchdog_ns = 60000.0;
    start_run();
    replay("window", loaded);
    core_reset_pulse(5);
    idle(2);
    junk_enabled = 1'b1;
    window_patterns();
    window_shuffle();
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
    real pop_time;
    real judge_time;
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

    // judge the first drop one tmu edge after its sampling edge
    judge_time = measurements[256].time_ns + period;
    for (int i = mark - polls + 1; i <= mark; i++) begin
      if (records[i].act_time < judge_time + 2 * core_period - EPSILON_NS)
        check(records[i].data[3] == 1'b0, $sformatf("capture: STATUS read in cycle %0d shows capture_overflow %0.2f core cycles after the judging edge, expected 0 below 2",
                                                    records[i].cycle, (records[i].act_time - judge_time) / core_period));
      if (records[i].act_time > judge_time + 3 * core_period - EPSILON_NS)
        check(records[i].data[3] == 1'b1, $sformatf("capture: STATUS read in cycle %0d misses capture_overflow %0.2f core cycles after the judging edge, expected 1 from 3 on",
                                                    records[i].cycle, (records[i].act_time - judge_time) / core_period));
    end
    check(records[mark + 1].data[3] == 1'b1, "capture: capture_overflow not set after results were dropped");
    check(records[mark + 2].data == measurements[0].value,
          $sformatf("capture: first pop of the full buffer returned %08h, expected %08h", records[mark + 2].data, measurements[0].value));
    check(records[mark + 3].data == 256, $sformatf("capture: CAPTURE_COUNT %0d after the refill, expected 256", records[mark + 3].data));
    check(records[mark + 4].data[3] == 1'b1, "capture: capture_overflow cleared by a write");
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
    check(records[mark + 262].data[3:2] == 2'b11, $sformatf("capture: STATUS %08h after the pop of the empty buffer", records[mark + 262].data));
    check(records[mark + 263].data[3:2] == 2'b10, $sformatf("capture: STATUS %08h after clearing capture_underflow", records[mark + 263].data));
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

  task automatic run_capture();
    watchdog_ns = 150000.0;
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
    if (!(test_name inside {"workload", "idle", "config", "window", "spacing", "enable", "core_reset", "tmu_reset", "capture", "response"})) begin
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

  initial begin : start_response
    wait (run_started);
    if (test_name == "response") begin
      run_response();
      finish_run();
    end
  end

endmodule
