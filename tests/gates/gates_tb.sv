// Regional clock gate cycles
`timescale 1ns/1ps

module gates_tb;

  localparam real CORE_PERIOD_NS = 7.27;
  localparam real TMU_PERIOD_NS = 20.0;
  localparam int  PINS = 4;
  localparam int  MAX_CYCLES = 8000;
  localparam int  QUIET_CYCLES = 110;
  localparam int  CLOSED_CYCLES = 150;
  localparam int  LONG_CYCLES = 2000;
  localparam int  EDGE_TYPE = 1;
  localparam int  SEGMENT_ENTRY = EDGE_TYPE << 5;
  localparam int  SEGMENT_OFFSET = 200;

  // register addresses
  localparam int  CONTROL = 'h0000;
  localparam int  STATUS = 'h0001;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_cfg = 1'b0;
  logic [165:0] req_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [31:0]  rsp_data;
  logic [1:0]   vern_valid [PINS];
  logic [5:0]   vern_type [PINS];
  logic [19:0]  vern_fine [PINS];
  logic         tmu_clk = 1'b0;
  logic         tmu_rst_n = 1'b0;
  logic         meas_valid = 1'b0;
  logic [31:0]  meas_result = '0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [21:0]  scan_in = '0;
  logic [21:0]  scan_out;

  epc_top u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_cfg     (req_cfg),
    .req_data    (req_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .vern0_valid (vern_valid[0]),
    .vern0_type  (vern_type[0]),
    .vern0_fine  (vern_fine[0]),
    .vern1_valid (vern_valid[1]),
    .vern1_type  (vern_type[1]),
    .vern1_fine  (vern_fine[1]),
    .vern2_valid (vern_valid[2]),
    .vern2_type  (vern_type[2]),
    .vern2_fine  (vern_fine[2]),
    .vern3_valid (vern_valid[3]),
    .vern3_type  (vern_type[3]),
    .vern3_fine  (vern_fine[3]),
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

  // clocks
  initial forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(TMU_PERIOD_NS / 2) tmu_clk = ~tmu_clk;
  end

  // Count the rising edges at each partition's clk pin, and its unknown levels after reset
  int clock_edges [PINS] = '{default: 0};
  int unknown_levels [PINS] = '{default: 0};

  always @(posedge u_dut.u_pin0.clk) clock_edges[0]++;
  always @(posedge u_dut.u_pin1.clk) clock_edges[1]++;
  always @(posedge u_dut.u_pin2.clk) clock_edges[2]++;
  always @(posedge u_dut.u_pin3.clk) clock_edges[3]++;

  always @(u_dut.u_pin0.clk) if (core_rst_n && $isunknown(u_dut.u_pin0.clk)) unknown_levels[0]++;
  always @(u_dut.u_pin1.clk) if (core_rst_n && $isunknown(u_dut.u_pin1.clk)) unknown_levels[1]++;
  always @(u_dut.u_pin2.clk) if (core_rst_n && $isunknown(u_dut.u_pin2.clk)) unknown_levels[2]++;
  always @(u_dut.u_pin3.clk) if (core_rst_n && $isunknown(u_dut.u_pin3.clk)) unknown_levels[3]++;

  // cycle k runs from the k-th rising edge of core_clk to the next one
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // run state
  int edges_at_end [PINS][MAX_CYCLES];
  int counted [PINS] = '{default: 0};
  int last_cycle = -1;
  int passed = 0;
  int failed = 0;
  bit [3:0] enables = '0;
  int enable_cycle [PINS] = '{default: -1};
  int disable_cycle [PINS] = '{default: -1};
  int last_reach [PINS] = '{default: -1000};
  int edges_sent [PINS] = '{default: 0};
  int edges_seen [PINS] = '{default: 0};
  int unknown_valid [PINS] = '{default: 0};
  bit [31:0] random_state = 32'h6A09_E667;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void say(string message);
    $display("gates: cycle %5d  %s", last_cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("GATES FAIL %s", message);
    end
  endfunction

  // Step one cycle: take the edges that ended the last one, then drive this one's request
  task automatic step(input bit valid, input bit cfg, input logic [165:0] data, output int k);
    @(negedge core_clk);
    k = cycle;
    if (k >= MAX_CYCLES) begin
      $display("GATES FAIL bench: ran past %0d cycles", MAX_CYCLES);
      $finish;
    end
    if (k > 0) begin
      for (int p = 0; p < PINS; p++) begin
        edges_at_end[p][k - 1] = clock_edges[p] - counted[p];
        counted[p] = clock_edges[p];
        if ($isunknown(vern_valid[p])) unknown_valid[p]++;
        for (int s = 0; s < 2; s++) edges_seen[p] += vern_valid[p][s] === 1'b1;
      end
    end
    last_cycle = k;
    req_valid = valid;
    req_cfg = cfg;
    req_data = data;
  endtask

  task automatic idle(int count);
    int k;
    repeat (count) step(1'b0, 1'b0, '0, k);
  endtask

  // Return the cycle of a configuration packet, and note the pin it reaches
  task automatic configure(input int operation, input int address, input logic [31:0] data, output int k);
    logic [165:0] word;
    int p;
    word = '0;
    word[49:0] = {operation[1:0], address[15:0], data};
    step(1'b1, 1'b1, word, k);
    p = address / 'h1000 - 1;
    if (p >= 0 && p < PINS && enables[p]) last_reach[p] = k;
  endtask

  task automatic write(int address, logic [31:0] data);
    int k;
    configure(1, address, data, k);
  endtask

  task automatic read(int address);
    int k;
    configure(2, address, 32'd0, k);
  endtask

  // Send a pattern-start request with both edges on every pin of the mask
  task automatic send(bit [3:0] mask);
    logic [165:0] word;
    int k;
    word = '0;
    word[165] = 1'b1;
    for (int p = 0; p < PINS; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (mask[p]) word[40 * p + 20 * s +: 20] = {1'b1, 3'(EDGE_TYPE), 3'b000, 13'(random_word())};
      end
    end
    step(1'b1, 1'b0, word, k);
    for (int p = 0; p < PINS; p++) begin
      if (mask[p] && enables[p]) begin
        edges_sent[p] += 2;
        last_reach[p] = k;
      end
    end
  endtask

  // Write CONTROL and note the cycle of every pin it enables or disables
  task automatic control(bit [3:0] value);
    int k;
    configure(1, CONTROL, {28'd0, value}, k);
    for (int p = 0; p < PINS; p++) begin
      if (value[p] && !enables[p]) enable_cycle[p] = k;
      if (!value[p] && enables[p]) disable_cycle[p] = k;
    end
    enables = value;
  endtask

  // Keep the pins of the mask and the top registers busy, and send only dropped requests to the rest
  task automatic busy_cycles(int count, bit [3:0] mask);
    bit [3:0] dropped;
    for (int i = 0; i < count; i++) begin
      dropped = ~mask & ~enables;
      case (i % 4)
        0: send(mask | dropped);
        1: read('h0010 + 4 * (random_word() % PINS) + random_word() % 3);
        2: begin
          for (int p = 0; p < PINS; p++) begin
            if (dropped[p]) write('h1000 * (p + 1) + 'h200, random_word() % 1000);
          end
          if (dropped == 0) idle(1);
        end
        default: idle(1);
      endcase
    end
  endtask

  // Compare the edges at the end of cycles first to last with the expected count
  function automatic void expect_edges(int p, int first, int last, int want, int origin, string what);
    int wrong;
    int shown;
    wrong = 0;
    shown = -1;
    for (int k = first; k <= last; k++) begin
      if (edges_at_end[p][k] != want) begin
        if (shown < 0) shown = k;
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("pin %0d %s in cycle %0d: %s at the end of cycle r + %0d, %s from r + %0d to r + %0d (%0d of %0d cycles wrong)",
                                p, what, origin, edge_words(shown < 0 ? 0 : edges_at_end[p][shown]), shown - origin,
                                want == 0 ? "none expected" : "one expected in every cycle", first - origin, last - origin, wrong, last - first + 1));
  endfunction

  function automatic string edge_words(int count);
    if (count == 0) return "no edge";
    if (count == 1) return "an edge";
    return $sformatf("%0d edges", count);
  endfunction

  // Check that a pin is quiet and its last edge has left before the disable
  function automatic void check_quiet(int p, int r);
    say($sformatf("pin %0d issued %0d of %0d edges, last reached in cycle %0d", p, edges_seen[p], edges_sent[p], last_reach[p]));
    check(r - last_reach[p] >= 100, $sformatf("bench: pin %0d was last reached in cycle %0d, %0d cycles before its disable",
                                              p, last_reach[p], r - last_reach[p]));
    check(edges_seen[p] == edges_sent[p] && edges_sent[p] > 0,
          $sformatf("bench: pin %0d issued %0d of %0d edges before its disable", p, edges_seen[p], edges_sent[p]));
  endfunction

  function automatic void check_enable(int p);
    expect_edges(p, enable_cycle[p], enable_cycle[p] + 1, 0, enable_cycle[p], "enabled");
    expect_edges(p, enable_cycle[p] + 2, enable_cycle[p] + 2, 1, enable_cycle[p], "enabled");
  endfunction

  // An enabled pin passes an edge in every cycle from r + 2 of its enable to r + 2 of its disable
  function automatic void check_open(int p, int last);
    expect_edges(p, enable_cycle[p] + 2, last, 1, enable_cycle[p], "enabled");
  endfunction

  function automatic void check_disable(int p, int last);
    expect_edges(p, disable_cycle[p], disable_cycle[p] + 2, 1, disable_cycle[p], "disabled while idle");
    expect_edges(p, disable_cycle[p] + 3, last, 0, disable_cycle[p], "disabled while idle");
  endfunction

  initial begin
    int segment_value;

    // Reset both domains
    say("reset");
    idle(8);
    core_rst_n = 1'b1;
    tmu_rst_n = 1'b1;
    idle(QUIET_CYCLES);

    // Enable every pin after reset
    say("every pin enabled");
    control(4'hF);
    idle(4);
    for (int p = 0; p < PINS; p++) check_enable(p);

    // Load one segment entry per pin, with no whole periods
    segment_value = SEGMENT_OFFSET << 14;
    for (int p = 0; p < PINS; p++) write('h1000 * (p + 1) + SEGMENT_ENTRY, segment_value);
    idle(8);

    // Disable each pin in turn after its last request, and enable it again
    for (int p = 0; p < PINS; p++) begin
      bit [3:0] others;
      others = 4'hF & ~(4'(1) << p);
      say($sformatf("pin %0d takes edges, then %0d cycles without a request for it", p, QUIET_CYCLES));
      repeat (4) send(4'hF);
      busy_cycles(QUIET_CYCLES, others);
      check_quiet(p, last_cycle + 1);
      control(others);
      say($sformatf("pin %0d disabled, the others busy for %0d cycles", p, CLOSED_CYCLES));
      busy_cycles(CLOSED_CYCLES, others);
      check_open(p, disable_cycle[p] + 2);
      control(4'hF);
      say($sformatf("pin %0d enabled again", p));
      idle(4);
      check_disable(p, enable_cycle[p] + 1);
      check_enable(p);
    end

    // Disable every pin at once and hold them for a long stretch
    say($sformatf("every pin quiet for %0d cycles", QUIET_CYCLES));
    for (int i = 0; i < QUIET_CYCLES; i++) begin
      if (i % 8 == 0) read(STATUS);
      else idle(1);
    end
    for (int p = 0; p < PINS; p++) check_quiet(p, last_cycle + 1);
    control(4'h0);
    say($sformatf("every pin disabled for %0d cycles, requests for them dropped", LONG_CYCLES));
    for (int i = 0; i < LONG_CYCLES; i++) begin
      case (i % 16)
        0: send(4'hF);
        5: read(STATUS);
        9: write('h1000 * ((i / 16) % PINS + 1) + SEGMENT_ENTRY, 32'd0);
        default: idle(1);
      endcase
    end
    for (int p = 0; p < PINS; p++) check_open(p, disable_cycle[p] + 2);
    control(4'hF);
    say("every pin enabled again");
    idle(12);
    for (int p = 0; p < PINS; p++) begin
      check_disable(p, enable_cycle[p] + 1);
      check_enable(p);
      check_open(p, last_cycle - 1);
      check(unknown_levels[p] == 0, $sformatf("pin %0d clk was unknown %0d times", p, unknown_levels[p]));
      check(unknown_valid[p] == 0, $sformatf("pin %0d vern_valid was unknown in %0d cycles", p, unknown_valid[p]));
    end

    $display("gates: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("GATES PASS first edge at r + 2 after an enable, last edge at r + 2 after a disable of an idle pin and none in the %0d to %0d cycles after it, on every pin",
               CLOSED_CYCLES, LONG_CYCLES);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(CORE_PERIOD_NS * MAX_CYCLES * 1.1);
    $display("GATES FAIL bench: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
