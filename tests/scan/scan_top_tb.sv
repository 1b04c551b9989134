// Scan shift of epc_top
`timescale 1ns/1ps

module scan_top_tb;

  logic        scan_clk;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  // Hold shift mode with both resets high, the functional clocks low and their data unknown
  epc_top u_dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .req_valid   (1'b0),
    .req_cfg     (1'bx),
    .req_data    ('x),
    .rsp_valid   (),
    .rsp_ready   (1'bx),
    .rsp_data    (),
    .vern0_valid (),
    .vern0_type  (),
    .vern0_fine  (),
    .vern1_valid (),
    .vern1_type  (),
    .vern1_fine  (),
    .vern2_valid (),
    .vern2_type  (),
    .vern2_fine  (),
    .vern3_valid (),
    .vern3_type  (),
    .vern3_fine  (),
    .tmu_clk     (1'b0),
    .tmu_rst_n   (1'b1),
    .meas_valid  (1'b0),
    .meas_result ('x),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
