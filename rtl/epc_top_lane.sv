// Pin request lane
module epc_top_lane (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,

  // request stages
  input  logic        t1_load,
  input  logic [39:0] request_edges,
  output logic [39:0] t1_edges,
  input  logic        t1_edge,
  input  logic        t2_edge,
  input  logic        t2_config,

  // control from the top registers
  input  logic        pin_enable,
  input  logic        pin_enable_next,
  input  logic        zero_collisions,
  input  logic        zero_overflows,
  input  logic        zero_drops,

  // pin inputs
  output logic        pin_clk,
  output logic [1:0]  in_edge_valid,
  output logic [5:0]  in_edge_type,
  output logic [31:0] in_edge_code,
  output logic        in_cfg_valid,

  // pin outputs
  input  logic [4:0]  out_collisions,
  input  logic [1:0]  out_overflows,
  input  logic        out_idle,

  // counters
  output logic [15:0] collisions,
  output logic [15:0] overflows,
  output logic [15:0] drops
);

  // Cycles from a T3 load until the idle register below reflects it: the
  // pin's input register, its idle register and ours.
  localparam logic [1:0] HOLD_OFF = 2'd3;

  logic        t1_clk;
  logic        t2_clk;
  logic        t3_clk;
  logic [39:0] t2_edges;
  logic [1:0]  slot_valid;
  logic [1:0]  forward_edges;
  logic [1:0]  dropped_edges;
  logic        forward_config;
  logic        forwarded;
  logic        t3_enable;
  logic        region_enable;
  logic        fresh;
  logic        idle;
  logic [1:0]  hold;
  logic        drained;
  logic [4:0]  collision_events;
  logic [1:0]  overflow_events;
  logic [1:0]  drop_events;

  // register the T1 edge fields
  epc_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (t1_load),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_edges <= request_edges;
  end

  // delay the edge fields to T2
  epc_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_edge),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_edges <= t1_edges;
  end

  // apply the forwarding mask
  assign slot_valid = {t2_edges[39], t2_edges[19]} & {2{t2_edge}};
  assign forward_edges = slot_valid & {2{pin_enable}};
  assign dropped_edges = slot_valid & {2{~pin_enable}};
  assign forward_config = t2_config & pin_enable;
  assign forwarded = (|forward_edges) | forward_config;

  // gate the T3 registers toward the pin
  assign t3_enable = t2_edge | t2_config | (|in_edge_valid) | in_cfg_valid | clear;

  epc_clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (t3_enable),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  // Clear these at a clock edge only, because the pin builds its SRAM
  // address and write controls straight from them.
  always_ff @(posedge t3_clk) begin
    if (clear) begin
      in_edge_valid <= '0;
      in_edge_type <= '0;
      in_edge_code <= '0;
      in_cfg_valid <= 1'b0;
    end else begin
      in_edge_valid <= forward_edges;
      in_edge_type <= {t2_edges[38:36], t2_edges[18:16]};
      in_edge_code <= {t2_edges[35:20], t2_edges[15:0]};
      in_cfg_valid <= forward_config;
    end
  end

  // count requests still on their way to the pin
  always_ff @(posedge clk) begin
    if (clear) begin
      hold <= '0;
    end else if (forwarded) begin
      hold <= HOLD_OFF;
    end else if (hold != '0) begin
      hold <= hold - 2'd1;
    end
  end

  // Register out_idle here, because the gate enable may only be fed from
  // registers that change at a clock edge, and the pin clears it at reset.
  always_ff @(posedge clk) begin
    idle <= out_idle;
  end

  assign drained = ~pin_enable & idle & (hold == '0);

  // Hold the regional gate open through reset so that the pin clears its
  // synchronous registers, and after a disable until the pin has drained.
  always_ff @(posedge clk) begin
    if (clear) begin
      region_enable <= 1'b1;
    end else begin
      region_enable <= pin_enable_next | (region_enable & ~drained);
    end
  end

  epc_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  // Take pin events only in a cycle after a passed pin edge, because a
  // stopped pin holds its last outputs.
  always_ff @(posedge clk) begin
    if (clear) begin
      fresh <= 1'b0;
      collision_events <= '0;
      overflow_events <= '0;
    end else begin
      fresh <= region_enable;
      collision_events <= fresh ? out_collisions : '0;
      overflow_events <= fresh ? out_overflows : '0;
    end
  end

  // count edges of a disabled pin
  assign drop_events = {dropped_edges[1] & dropped_edges[0], dropped_edges[1] ^ dropped_edges[0]};

  epc_top_counter #(.STEP_WIDTH(5)) u_collisions (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .step    (collision_events),
    .zero    (zero_collisions),
    .count   (collisions)
  );

  epc_top_counter #(.STEP_WIDTH(2)) u_overflows (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .step    (overflow_events),
    .zero    (zero_overflows),
    .count   (overflows)
  );

  epc_top_counter #(.STEP_WIDTH(2)) u_drops (
    .clk     (clk),
    .clear   (clear),
    .scan_en (scan_en),
    .step    (drop_events),
    .zero    (zero_drops),
    .count   (drops)
  );

endmodule
