// Saturating event counter
module epc_top_counter #(
  parameter int STEP_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic                  scan_en,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  zero,
  output logic [15:0]           count
);

  logic        counter_clk;
  logic [16:0] sum;

  // clock only on a count, a clearing write or reset
  epc_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|step) | zero | clear),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  assign sum = {1'b0, count} + 17'(step);

  // let a clear win over a count in the same cycle
  always_ff @(posedge counter_clk) begin
    if (clear | zero) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
