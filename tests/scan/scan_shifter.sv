// Scan shift driver and checker
`timescale 1ns/1ps

module scan_shifter
  import scan_chains_pkg::*;
#(
  parameter real PERIOD_NS = 40.0,
  parameter int  EXTRA_BITS = 64
) (
  output logic                   scan_clk,
  output logic [CHAIN_COUNT-1:0] scan_in,
  input  logic [CHAIN_COUNT-1:0] scan_out
);

  localparam int SHIFT_COUNT = LONGEST_CHAIN + EXTRA_BITS;

  bit          pattern [CHAIN_COUNT][SHIFT_COUNT];
  int          compared [CHAIN_COUNT];
  int          wrong [CHAIN_COUNT];
  int          first_wrong [CHAIN_COUNT];
  logic        first_seen [CHAIN_COUNT];
  bit          first_expected [CHAIN_COUNT];

  // Draw a different pattern for every chain, so that crossed chains differ too
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state;
    int        passed;
    int        failed;
    int        length;
    bit        expected;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
      for (int shift = 0; shift < SHIFT_COUNT; shift++) begin
        state = next_state(state);
        pattern[chain][shift] = state[16];
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Settle shift mode with the clock low
    scan_clk = 1'b0;
    scan_in = '0;
    #(4 * PERIOD_NS);
    $display("scan: shifting %0d bits through %0d chains, the longest of %0d flops", SHIFT_COUNT, CHAIN_COUNT,
             LONGEST_CHAIN);

    // Compare each output after every edge, then present the next bit
    for (int shift = 0; shift <= SHIFT_COUNT; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (length >= 0 && shift >= length) begin
          expected = pattern[chain][shift - length] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            wrong[chain]++;
          end
        end
      end
      if (shift == SHIFT_COUNT) begin
        break;
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(PERIOD_NS / 4) scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;
      #(PERIOD_NS / 4);
      if (shift % 200 == 199) begin
        $display("scan: %0d shifts done", shift + 1);
      end
    end

    // Report every chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] < 0) begin
        $display("scan: chain %0d has no traced length and is not simulated", chain);
      end else if (wrong[chain] == 0 && compared[chain] > EXTRA_BITS) begin
        passed++;
        $display("scan: chain %0d passed, pattern out after exactly %0d shifts, %0d bits compared", chain,
                 CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d FAILED, %0d of %0d bits wrong, first after %0d shifts (%b where %b was due)",
                 chain, wrong[chain], compared[chain], first_wrong[chain], first_seen[chain],
                 first_expected[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
