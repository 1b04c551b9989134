// Four-state run after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 7.27;
  localparam real TMU_PERIOD_NS = 20.0;
  localparam int  RESET_CYCLES = 24;
  localparam int  DRAIN_CYCLES = 48;
  localparam int  CHECKS = 18;

  logic         core_clk;
  logic         core_rst_n;
  logic         req_valid;
  logic         req_cfg;
  logic [165:0] req_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [31:0]  rsp_data;
  logic [1:0]   vern_valid [4];
  logic [5:0]   vern_type [4];
  logic [19:0]  vern_fine [4];
  logic         tmu_clk;
  logic         tmu_rst_n;
  logic         meas_valid;
  logic [31:0]  meas_result;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  // violations and traffic
  bit           holding_reset;
  bit           released;
  int           reads_sent;
  int           responses;
  int           edges_sent [4];
  int           edges_seen [4];
  int           violations [CHECKS];
  real          first_violation [CHECKS];
  string        check_name [CHECKS];

  // reads in flight
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    int          check;
  } expectation_t;

  expectation_t expected [$];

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

  // Run both clocks from the start
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  // Start tmu_clk off the core edges, so that no crossing sees both clocks in one time step
  initial begin
    tmu_clk = 1'b0;
    #3.1;
    forever #(TMU_PERIOD_NS / 2) tmu_clk = ~tmu_clk;
  end

  // Record a failed check once per cycle
  function automatic void violate(int check);
    if (violations[check] == 0) begin
      first_violation[check] = $realtime;
    end
    violations[check]++;
  endfunction

  // Sample the outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (holding_reset && rsp_valid !== 1'b0) begin
      violate(0);
    end
    if (released) begin
      if ($isunknown(rsp_valid)) begin
        violate(1);
      end
      if (rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
        violate(6);
      end
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        responses++;
        compare_response();
      end
      for (int pin = 0; pin < 4; pin++) begin
        if ($isunknown(vern_valid[pin])) begin
          violate(2 + pin);
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (vern_valid[pin][slot] === 1'b1) begin
            edges_seen[pin]++;
            if ($isunknown(vern_type[pin][3 * slot +: 3]) || $isunknown(vern_fine[pin][10 * slot +: 10])) begin
              violate(7 + pin);
            end
          end
        end
      end
    end
  end

  // Name the unknown bits of a response, by field for STATUS
  // A hex digit prints as X when any of its bits is unknown, which does not say which one.
  function automatic string unknown_bits(logic [15:0] address, logic [31:0] data);
    string status_field [4] = '{"spacing_error", "response_overflow", "capture_underflow", "capture_overflow"};
    string listing = "";
    int first = -1;
    for (int index = 0; index <= 32; index++) begin
      if (index < 32 && $isunknown(data[index])) begin
        if (address == 16'h0001 && index < 4) begin
          listing = {listing, listing == "" ? "" : ", ", $sformatf("%0d %s", index, status_field[index])};
        end else if (first < 0) begin
          first = index;
        end
      end else if (first >= 0) begin
        listing = {listing, listing == "" ? "" : ", ",
                   first == index - 1 ? $sformatf("%0d", first) : $sformatf("%0d to %0d", first, index - 1)};
        first = -1;
      end
    end
    return listing == "" ? "" : {", unknown bits ", listing};
  endfunction

  // Compare each response with its read, where an unknown bit fails
  function automatic void compare_response();
    expectation_t read;
    if (expected.size() == 0) begin
      $display("xprop: response %0d at %0.2f ns: %h, with no read waiting", responses, $realtime, rsp_data);
      violate(11);
      return;
    end
    read = expected.pop_front();
    if (read.check < 0) begin
      $display("xprop: response %0d at %0.2f ns: %h from %h%s", responses, $realtime, rsp_data, read.address,
               unknown_bits(read.address, rsp_data));
    end else if ((rsp_data & read.mask) !== read.value) begin
      $display("xprop: response %0d at %0.2f ns: %h from %h, expected %h under mask %h%s", responses, $realtime,
               rsp_data, read.address, read.value, read.mask, unknown_bits(read.address, rsp_data));
      violate(read.check);
    end
  endfunction

  // Leave every request field unknown outside a valid request
  task automatic idle_request();
    req_valid = 1'b0;
    req_cfg = 1'bx;
    req_data = 'x;
  endtask

  task automatic configure(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_cfg = 1'b1;
    req_data = 'x;
    req_data[49:0] = {operation, address, data};
    reads_sent += operation == 2'd2;
    @(negedge core_clk);
    idle_request();
  endtask

  task automatic read_expect(input logic [15:0] address, input int check, input logic [31:0] mask,
                             input logic [31:0] value);
    expected.push_back('{address, mask, value, check});
    configure(2'd2, address, 32'hx);
  endtask

  task automatic read(input logic [15:0] address);
    read_expect(address, -1, '0, '0);
  endtask

  // Send one edge request, pins with a zero mask bit sending nothing on that slot
  task automatic send_edges(input logic [7:0] mask, input int seed, input logic pattern_start);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_cfg = 1'b0;
    req_data = 'x;
    req_data[165] = pattern_start;
    req_data[164:160] = 5'd0;
    for (int pin = 0; pin < 4; pin++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (mask[2 * pin + slot]) begin
          req_data[40 * pin + 20 * slot +: 20] = {1'b1, 3'(slot + 1), 3'b000, 13'(seed * 37 + pin * 11 + slot * 5)};
          edges_sent[pin]++;
        end else begin
          req_data[40 * pin + 20 * slot + 19] = 1'b0;
        end
      end
    end
    @(negedge core_clk);
    idle_request();
  endtask

  task automatic measure(input logic [31:0] result);
    @(negedge tmu_clk);
    meas_valid = 1'b1;
    meas_result = result;
    @(negedge tmu_clk);
    meas_valid = 1'b0;
    meas_result = 'x;
  endtask

  initial begin
    int passed;
    int failed;

    check_name[0] = "rsp_valid is 0 while the core reset is held";
    check_name[1] = "rsp_valid is known after reset";
    for (int pin = 0; pin < 4; pin++) begin
      check_name[2 + pin] = $sformatf("vern%0d_valid is known after reset", pin);
      check_name[7 + pin] = $sformatf("vern%0d_type and vern%0d_fine are known on every valid slot", pin, pin);
      check_name[12 + pin] = $sformatf("vern%0d issues every edge sent to it", pin);
    end
    check_name[6] = "rsp_data is known whenever rsp_valid is 1";
    check_name[11] = "every read is answered";
    check_name[16] = "every top register and DESKEW reads exactly 0 after reset";
    check_name[17] = "STATUS reads exactly 0 after on-time edge requests";

    // Assert both resets with functional mode held and the data inputs unknown
    idle_request();
    rsp_ready = 1'b1;
    meas_valid = 1'b0;
    meas_result = 'x;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'bx;
    tmu_rst_n = 1'bx;
    #1;
    $display("xprop: %0d of %0d cell registers start unknown", cell_start::unknown, cell_start::registers);
    core_rst_n = 1'b0;
    tmu_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    holding_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge core_clk);
    $display("xprop: both resets held for %0d core cycles (%0d tmu cycles)", RESET_CYCLES,
             int'(RESET_CYCLES * CORE_PERIOD_NS / TMU_PERIOD_NS));

    // Release both resets together
    holding_reset = 1'b0;
    core_rst_n = 1'b1;
    tmu_rst_n = 1'b1;
    @(posedge core_clk);
    released = 1'b1;
    $display("xprop: resets released at %0.2f ns, outputs checked from here on", $realtime);
    repeat (4) @(negedge core_clk);

    // Read every top register that a read leaves unchanged, STATUS first
    read_expect(16'h0001, 16, '1, '0);
    read_expect(16'h0000, 16, '1, '0);
    read_expect(16'h0002, 16, '1, '0);
    for (int pin = 0; pin < 4; pin++) begin
      for (int kind = 0; kind < 3; kind++) begin
        read_expect(16'(16'h0010 + 4 * pin + kind), 16, '1, '0);
      end
    end
    for (int index = 0; index < 32; index++) begin
      read_expect(16'(16'h0020 + index), 16, '1, '0);
    end
    $display("xprop: %0d top registers read after reset", reads_sent);

    // Enable the pins and capture, then read every DESKEW before it is written
    configure(2'd1, 16'h0000, 32'h0000_001f);
    for (int pin = 0; pin < 4; pin++) begin
      read_expect(16'((pin + 1) * 16'h1000 + 16'h0200), 16, '1, '0);
    end

    // Fill a time set, segment entries and a deskew
    configure(2'd1, 16'h0020, 32'h0002_0000);
    for (int pin = 0; pin < 4; pin++) begin
      for (int kind = 1; kind <= 2; kind++) begin
        configure(2'd1, 16'((pin + 1) * 16'h1000 + kind * 32), {18'(40 + 8 * pin + 4 * kind), 14'd8192});
      end
    end
    configure(2'd1, 16'h2200, 32'd3);
    $display("xprop: two segment entries for every pin, a time set and a deskew written");

    // Read some of them back
    read(16'h1020);
    read(16'h4140);
    read(16'h0020);
    read(16'h2200);
    read(16'h0000);
    read(16'h0001);

    // Send a burst of edge requests two cycles apart, as time set 0 asks
    // The first one after reset carries no pattern start, so that only the cleared
    // accumulator keeps its spacing from being checked.
    for (int request = 0; request < 6; request++) begin
      send_edges(request == 3 ? 8'b1101_0111 : 8'hff, request, request == 4);
    end
    $display("xprop: edge burst sent, %0d %0d %0d %0d edges to pins 0 to 3", edges_sent[0], edges_sent[1],
             edges_sent[2], edges_sent[3]);
    read_expect(16'h0001, 17, 32'h0000_000f, '0);

    // Take measurements and read them back
    measure(32'h1234_5678);
    measure(32'h0bad_cafe);
    repeat (8) @(negedge core_clk);
    read(16'h0002);
    read(16'h0003);
    read(16'h0003);
    read(16'h0003);
    $display("xprop: %0d reads sent", reads_sent);

    // Drain, then report every check
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    if (responses != reads_sent) begin
      violate(11);
    end
    for (int pin = 0; pin < 4; pin++) begin
      if (edges_seen[pin] != edges_sent[pin]) begin
        violate(12 + pin);
      end
    end
    $display("xprop: %0d responses, %0d %0d %0d %0d edges issued", responses, edges_seen[0], edges_seen[1],
             edges_seen[2], edges_seen[3]);
    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (violations[check] == 0) begin
        passed++;
        $display("xprop: passed: %s", check_name[check]);
      end else begin
        failed++;
        $display("xprop: FAILED: %s (%0d samples wrong, the first at %0.2f ns)", check_name[check],
                 violations[check], first_violation[check]);
      end
    end
    $display("xprop: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
