// Reset synchroniser
module epc_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In shift mode the reset follows its port, which the tester holds high.
  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (rst_port_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
