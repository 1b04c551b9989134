// Regional gate probes
`timescale 1ns/1ps

// Count the rising edges at the output of one clock gate cell. Every gate
// cell takes a probe, and only the six regional gates count: a lane's gate
// (g_lane[0] to g_lane[3]), which drives the pin partition's clk pin, and
// the capture buffer's read and write gates. The cells keep these instance
// names in the RTL, in the flattened design of a mutant run and in both
// netlists, where the partitions' own modules may not exist.
module epc_tb_gate_probe (
  input logic gated_clk
);

  int gate = -1;

  function automatic bit holds(string place, string part);
    for (int i = 0; i + part.len() <= place.len(); i++) begin
      if (place.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // name the gate by its place
  initial begin
    string place;
    place = $sformatf("%m");
    if (holds(place, "u_lane.u_region_gate")) begin
      for (int p = 0; p < 4; p++) begin
        if (holds(place, $sformatf("g_lane[%0d]", p))) gate = p;
      end
    end else if (holds(place, "u_capture.u_read.u_capture_gate")) begin
      gate = 4;
    end else if (holds(place, "u_capture.u_write.u_capture_gate")) begin
      gate = 5;
    end
    if (gate >= 0) begin
      epc_tb.gate_places[gate] = place;
      epc_tb.gate_probed = 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (gate >= 0) epc_tb.gate_edges[gate]++;
  end

  always @(gated_clk) begin
    if (gate >= 0) begin
      epc_tb.gate_level[gate] = gated_clk;
      if ($isunknown(gated_clk)) epc_tb.gate_unknown[gate] = 1'b1;
    end
  end

endmodule

bind sg13g2_slgcp_1 epc_tb_gate_probe u_gate_probe (.gated_clk(GCLK));
