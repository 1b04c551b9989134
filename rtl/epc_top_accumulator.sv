// Period accumulator
module epc_top_accumulator (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,

  // T2 edge request and its time-set entry
  input  logic        t2_edge,
  input  logic        t2_pattern_start,
  input  logic [25:0] t2_entry,

  // T3 registers broadcast to the pins
  output logic [1:0]  rate,
  output logic [15:0] cycle_start,

  // spacing check, set into STATUS at this edge
  output logic        spacing_violation
);

  logic        step_clk;
  logic        count_clk;
  logic [15:0] phase;
  logic [15:0] fraction;
  logic [7:0]  whole;
  logic [16:0] sum;
  logic [8:0]  expected;
  logic [8:0]  whole_plus_one;
  logic [8:0]  elapsed;
  logic        previous;
  logic        saturated;

  assign fraction = t2_entry[15:0];
  assign whole = t2_entry[23:16];
  assign sum = {1'b0, phase} + {1'b0, fraction};

  // Form whole + 1 beside the phase sum, so that the carry only selects it
  // at the end of the phase loop.
  assign whole_plus_one = {1'b0, whole} + 9'd1;

  // advance the phase once for each edge request
  epc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (t2_edge | clear),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Cleared at an edge only, since cycle start and rate feed the pins'
  // SRAM address registers.
  always_ff @(posedge step_clk) begin
    if (clear) begin
      phase <= '0;
      expected <= '0;
      previous <= 1'b0;
      cycle_start <= '0;
      rate <= '0;
    end else if (t2_pattern_start) begin
      phase <= fraction;
      expected <= {1'b0, whole};
      previous <= 1'b1;
      cycle_start <= '0;
      rate <= t2_entry[25:24];
    end else begin
      phase <= sum[15:0];
      expected <= sum[16] ? whole_plus_one : {1'b0, whole};
      previous <= 1'b1;
      cycle_start <= phase;
      rate <= t2_entry[25:24];
    end
  end

  // count cycles since the last edge request, saturating past any spacing
  assign saturated = &elapsed;

  epc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (t2_edge | ~saturated | clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      elapsed <= '0;
    end else if (t2_edge) begin
      elapsed <= 9'd1;
    end else begin
      elapsed <= elapsed + 9'd1;
    end
  end

  // compare the spacing of this request with the one its predecessor set
  assign spacing_violation = t2_edge & ~t2_pattern_start & previous & (elapsed != expected);

endmodule
