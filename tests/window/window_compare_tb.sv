// Window comparison bench
`timescale 1ns/1ps

// Hold scan_en low, because a high scan_en clocks every entry with slot 0's data,
// which means nothing outside scan shift. The earlier module is built as
// epc_pin_window_before from git by the test.
module window_compare_tb;

  import epc_pkg::*;

  localparam real PERIOD_NS = 10.0;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [1:0]             insert_valid = '0;
  logic [TYPE_WIDTH-1:0]  insert_type [2] = '{default: '0};
  logic [FINE_WIDTH-1:0]  insert_fine [2] = '{default: '0};
  logic [WHOLE_WIDTH-1:0] insert_whole [2] = '{default: '0};

  logic [1:0]             new_issue_valid;
  logic [TYPE_WIDTH-1:0]  new_issue_type [2];
  logic [FINE_WIDTH-1:0]  new_issue_fine [2];
  logic [4:0]             new_collisions;
  logic [1:0]             new_overflows;
  logic                   new_busy;
  logic [1:0]             old_issue_valid;
  logic [TYPE_WIDTH-1:0]  old_issue_type [2];
  logic [FINE_WIDTH-1:0]  old_issue_fine [2];
  logic [4:0]             old_collisions;
  logic [1:0]             old_overflows;
  logic                   old_busy;

  epc_pin_window u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (insert_valid),
    .insert_type  (insert_type),
    .insert_fine  (insert_fine),
    .insert_whole (insert_whole),
    .issue_valid  (new_issue_valid),
    .issue_type   (new_issue_type),
    .issue_fine   (new_issue_fine),
    .collisions   (new_collisions),
    .overflows    (new_overflows),
    .busy         (new_busy)
  );

  epc_pin_window_before u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (insert_valid),
    .insert_type  (insert_type),
    .insert_fine  (insert_fine),
    .insert_whole (insert_whole),
    .issue_valid  (old_issue_valid),
    .issue_type   (old_issue_type),
    .issue_fine   (old_issue_fine),
    .collisions   (old_collisions),
    .overflows    (old_overflows),
    .busy         (old_busy)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // xorshift generator, so that a seed gives the same sequence in any simulator
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned draw(input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return int'(state[47:16] % range);
  endfunction

  int unsigned cycles = 200000;
  int unsigned seed = 1;
  int unsigned mismatches = 0;
  int unsigned compared = 0;
  int unsigned resets = 0;
  int unsigned zero_inserts = 0;
  int unsigned both_issued = 0;
  int unsigned collision_cycles = 0;
  int unsigned multi_collision_cycles = 0;
  int unsigned overflow_cycles = 0;
  int unsigned full_busy_cycles = 0;
  int unsigned mode = 0;
  int unsigned mode_left = 0;
  int unsigned pattern_step = 0;
  int unsigned reset_left = 0;

  // Compare every port of both modules
  task automatic compare(input string where);
    compared++;
    if (new_issue_valid !== old_issue_valid || new_issue_type[0] !== old_issue_type[0]
        || new_issue_type[1] !== old_issue_type[1] || new_issue_fine[0] !== old_issue_fine[0]
        || new_issue_fine[1] !== old_issue_fine[1] || new_collisions !== old_collisions
        || new_overflows !== old_overflows || new_busy !== old_busy) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH %s at %0t: valid %b/%b type %0d,%0d/%0d,%0d fine %0d,%0d/%0d,%0d collisions %0d/%0d overflows %0d/%0d busy %b/%b (new/old)",
                 where, $time, new_issue_valid, old_issue_valid, new_issue_type[0], new_issue_type[1],
                 old_issue_type[0], old_issue_type[1], new_issue_fine[0], new_issue_fine[1],
                 old_issue_fine[0], old_issue_fine[1], new_collisions, old_collisions,
                 new_overflows, old_overflows, new_busy, old_busy);
      end
    end
  endtask

  // A W for the current mode
  function automatic logic [WHOLE_WIDTH-1:0] pick_whole();
    int unsigned roll;
    roll = draw(100);
    case (mode)
      0: return WHOLE_WIDTH'(draw(4));
      1: return WHOLE_WIDTH'(8 + draw(13));
      2: begin
        if (roll < 35) begin
          return '0;
        end else if (roll < 55) begin
          return WHOLE_WIDTH'(1);
        end else if (roll < 80) begin
          return WHOLE_WIDTH'(2 + draw(10));
        end else if (roll < 90) begin
          return WHOLE_WIDTH'(draw(289));
        end else if (roll < 95) begin
          return WHOLE_WIDTH'(draw(512));
        end else begin
          return (roll < 98) ? WHOLE_WIDTH'(511) : WHOLE_WIDTH'(288);
        end
      end
      default: return WHOLE_WIDTH'(draw(3));
    endcase
  endfunction

  // Drive the inputs of one cycle
  task automatic drive();
    if (mode_left == 0) begin
      mode = draw(5);
      mode_left = 20 + draw(300);
      pattern_step = 0;
    end
    mode_left--;
    insert_valid = '0;
    for (int slot = 0; slot < 2; slot++) begin
      insert_type[slot] = TYPE_WIDTH'(draw(8));
      insert_fine[slot] = FINE_WIDTH'(draw(1024));
      insert_whole[slot] = pick_whole();
    end
    case (mode)
      // dense traffic of small W: many edges due together
      0: insert_valid = (draw(10) < 8) ? 2'b11 : 2'(draw(4));
      // two edges in every cycle at a large W: the window fills and overflows
      1: insert_valid = 2'b11;
      // random traffic of every W
      2: insert_valid = 2'(draw(4));
      // idle, which lets the window drain
      3: insert_valid = (draw(20) == 0) ? 2'(draw(4)) : 2'b00;
      // three requests that fall due in one cycle, oldest with the largest fine code
      default: begin
        insert_valid = (pattern_step % 4 == 3) ? 2'b00 : ((draw(2) == 0) ? 2'b01 : 2'(1 + draw(3)));
        for (int slot = 0; slot < 2; slot++) begin
          insert_whole[slot] = WHOLE_WIDTH'((pattern_step % 4 == 3) ? 0 : 2 - pattern_step % 4);
          insert_fine[slot] = FINE_WIDTH'(900 - 400 * (pattern_step % 4) + draw(50));
        end
        pattern_step++;
      end
    endcase
    for (int slot = 0; slot < 2; slot++) begin
      if (insert_valid[slot] && insert_whole[slot] == '0) begin
        zero_inserts++;
      end
    end
  endtask

  // Count what the traffic reached
  task automatic tally();
    if (old_issue_valid == 2'b11) begin
      both_issued++;
    end
    if (old_collisions != 0) begin
      collision_cycles++;
    end
    if (old_collisions > 1) begin
      multi_collision_cycles++;
    end
    if (old_overflows != 0) begin
      overflow_cycles++;
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state = state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(draw(2));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare("cycle");
      tally();
      if (reset_left != 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
        end
      end else if (draw(1500) == 0) begin
        // assert the reset in mid traffic, in the low or the high half of the next cycle
        resets++;
        reset_left = 1 + draw(3);
        fork
          begin
            #(0.5 + 0.001 * draw(4000) + ((draw(2) == 0) ? 0.0 : PERIOD_NS / 2.0));
            rst_n = 1'b0;
            #0.01;
            compare("reset");
          end
        join_none
      end
      drive();
    end
    @(negedge clk);
    compare("end");
    $display("window compare: seed %0d, %0d cycles, %0d compares, %0d resets, %0d inserts with W = 0, %0d cycles with two issues, %0d with collisions, %0d with more than one, %0d with overflows",
             seed, cycles, compared, resets, zero_inserts, both_issued, collision_cycles,
             multi_collision_cycles, overflow_cycles);
    if (mismatches != 0) begin
      $fatal(1, "COMPARE FAIL: %0d mismatches", mismatches);
    end else if (resets == 0 || zero_inserts == 0 || both_issued == 0 || multi_collision_cycles == 0
                 || overflow_cycles == 0) begin
      $fatal(1, "COMPARE FAIL: the traffic missed a case");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
