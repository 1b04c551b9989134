module holder (clk, rst_n, select, address, data_out);
  input clk;
  input rst_n;
  input select;
  input [7:0] address;
  output [31:0] data_out;
  wire select_q;
  wire select_d;
  sg13g2_and2_1 u_and (.A(select), .B(rst_n), .X(select_d));
  sg13g2_dfrbpq_1 u_select (.CLK(clk), .D(select_d), .RESET_B(rst_n), .Q(select_q));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (.A_CLK(clk), .A_MEN(select_q), .A_WEN(1'b0), .A_REN(1'b1),
    .A_ADDR(address), .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(data_out), .A_BM(32'hffffffff),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0));
endmodule
