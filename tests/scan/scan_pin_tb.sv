// Scan shift of epc_pin
`timescale 1ns/1ps

module scan_pin_tb;

  logic       scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Hold shift mode and leave the functional data unknown
  epc_pin u_dut (
    .clk             (scan_clk),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_edge_valid   (2'b00),
    .in_edge_type    ('x),
    .in_edge_code    ('x),
    .in_rate         ('x),
    .in_cycle_start  ('x),
    .in_cfg_valid    (1'b0),
    .in_cfg_write    (1'bx),
    .in_cfg_deskew   (1'bx),
    .in_cfg_copy     (1'bx),
    .in_cfg_addr     ('x),
    .in_cfg_data     ('x),
    .out_rdata_valid (),
    .out_rdata       (),
    .out_collisions  (),
    .out_overflows   (),
    .out_idle        (),
    .vern_valid      (),
    .vern_type       (),
    .vern_fine       ()
  );

  scan_shifter u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
