// Regional gate probes
`timescale 1ns/1ps

// Count the rising edges of one pin partition's clock. The pin is named by
// the instance that the probe is bound into (u_pin0 to u_pin3).
module epc_tb_pin_probe (
  input logic clk
);

  int pin = -1;

  initial begin
    string place;
    place = $sformatf("%m");
    for (int i = 0; i + 6 <= place.len(); i++) begin
      for (int p = 0; p < 4; p++) begin
        if (place.substr(i, i + 5) == $sformatf("u_pin%0d", p)) pin = p;
      end
    end
    if (pin >= 0) begin
      epc_tb.gate_places[pin] = place;
      epc_tb.gate_probed = 1'b1;
    end else begin
      $display("gate probe %s: no pin instance in its place", place);
    end
  end

  always @(posedge clk) begin
    if (pin >= 0) epc_tb.gate_edges[pin]++;
  end

  always @(clk) begin
    if (pin >= 0) begin
      epc_tb.gate_level[pin] = clk;
      if ($isunknown(clk)) epc_tb.gate_unknown[pin] = 1'b1;
    end
  end

endmodule

// Count the rising edges of the capture buffer's two gated clocks at the
// SRAM: port B on the read side, port A on the write side.
module epc_tb_capture_probe (
  input logic read_clk,
  input logic write_clk
);

  initial begin
    epc_tb.gate_places[4] = $sformatf("%m");
    epc_tb.gate_places[5] = $sformatf("%m");
    epc_tb.gate_probed = 1'b1;
  end

  always @(posedge read_clk) epc_tb.gate_edges[4]++;

  always @(posedge write_clk) epc_tb.gate_edges[5]++;

  always @(read_clk) begin
    epc_tb.gate_level[4] = read_clk;
    if ($isunknown(read_clk)) epc_tb.gate_unknown[4] = 1'b1;
  end

  always @(write_clk) begin
    epc_tb.gate_level[5] = write_clk;
    if ($isunknown(write_clk)) epc_tb.gate_unknown[5] = 1'b1;
  end

endmodule

bind epc_pin epc_tb_pin_probe u_gate_probe (.clk(clk));

bind RM_IHPSG13_2P_256x32_c2_bm_bist epc_tb_capture_probe u_gate_probe (.read_clk(B_CLK), .write_clk(A_CLK));
