// Gray pointer synchroniser
module epc_top_gray_sync #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  // Leave the stages without a clear, because the pointers behind them
  // drive SRAM and clock-gate enables and must only change at an edge.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    epc_sync u_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .async_in (gray_in[i]),
      .sync_out (gray_out[i])
    );
  end

endmodule
