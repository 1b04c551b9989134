// Top registers
module epc_top_config (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,

  // T1 packet
  input  logic        t1_write,
  input  logic        t1_read,
  input  logic [15:0] t1_address,
  input  logic [5:0]  t1_data,

  // register sources
  input  logic [15:0] collisions [4],
  input  logic [15:0] overflows [4],
  input  logic [15:0] drops [4],
  input  logic [8:0]  capture_count,
  input  logic        capture_overflow,

  // STATUS events
  input  logic        spacing_violation,
  input  logic        read_refused,
  input  logic        capture_underflow,

  // CONTROL
  output logic [3:0]  pin_enable,
  output logic [3:0]  pin_enable_next,
  output logic        capture_enable,
  output logic        spacing_check_off,

  // writes decoded at T2
  output logic [3:0]  zero_collisions,
  output logic [3:0]  zero_overflows,
  output logic [3:0]  zero_drops,
  output logic        timeset_write,

  // reads decoded at T2
  output logic        read_timeset,
  output logic        read_pop,
  output logic        overflow_clear,
  output logic [31:0] read_data,

  // CONTROL[5] for the read response, added at stage 2
  output logic        control_read
);

  logic        control_clk;
  logic        status_clk;
  logic        counter_space;
  logic        timeset_space;
  logic [1:0]  counter_pin;
  logic [1:0]  counter_kind;
  logic        control_write;
  logic        status_write;
  logic [2:0]  status_set;
  logic [2:0]  status_sticky;
  logic [2:0]  status_next;

  // decode the top register space
  assign counter_space = t1_address[15:4] == 12'h001;
  assign timeset_space = t1_address[15:5] == 11'h001;
  assign counter_pin = t1_address[3:2];
  assign counter_kind = t1_address[1:0];

  assign control_write = t1_write & (t1_address == 16'h0000);
  assign status_write = t1_write & (t1_address == 16'h0001);
  assign timeset_write = t1_write & timeset_space;
  assign read_timeset = t1_read & timeset_space;
  assign read_pop = t1_read & (t1_address == 16'h0003);

  for (genvar p = 0; p < 4; p++) begin : g_zero
    assign zero_collisions[p] = t1_write & counter_space & (counter_pin == 2'(p)) & (counter_kind == 2'd0);
    assign zero_overflows[p] = t1_write & counter_space & (counter_pin == 2'(p)) & (counter_kind == 2'd1);
    assign zero_drops[p] = t1_write & counter_space & (counter_pin == 2'(p)) & (counter_kind == 2'd2);
  end

  // write CONTROL at T2
  assign pin_enable_next = control_write ? t1_data[3:0] : pin_enable;

  epc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Cleared at an edge only, since these feed the regional gate enables.
  always_ff @(posedge control_clk) begin
    if (clear) begin
      pin_enable <= '0;
      capture_enable <= 1'b0;
    end else begin
      pin_enable <= t1_data[3:0];
      capture_enable <= t1_data[4];
    end
  end

  // CONTROL[5], spacing_check_off, release 2.2
  // One register on the ungated clock, cleared at an edge by the core reset
  // and loaded by a CONTROL write. It feeds the STATUS gate's enable through
  // the masked spacing term, so it takes no asynchronous clear.
  always_ff @(posedge clk) begin
    if (clear) begin
      spacing_check_off <= 1'b0;
    end else if (control_write) begin
      spacing_check_off <= t1_data[5];
    end
  end

  // The decode of address 0x0000 taken at T1 in every cycle, beside response
  // stage 1, so that stage 2 adds bit 5 to a read of CONTROL. It has no reset:
  // stage 2 loads only for a read, whose T1 address is known.
  always_ff @(posedge clk) begin
    control_read <= t1_address == 16'h0000;
  end

  // keep a STATUS bit that is set in the same cycle as a write of 1
  // A spacing violation sets nothing while the check is off.
  assign status_set = {capture_underflow, read_refused, spacing_violation & ~spacing_check_off};
  assign status_next = (status_sticky & ~({3{status_write}} & t1_data[2:0])) | status_set;

  epc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((|status_set) | status_write | clear),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (clear) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= status_next;
    end
  end

  // clear capture_overflow by a write of 1, in the capture buffer's read side
  assign overflow_clear = status_write & t1_data[3];

  // select the read value of the top registers, sampled at T2
  always_comb begin
    read_data = '0;
    if (t1_address == 16'h0000) begin
      read_data[4:0] = {capture_enable, pin_enable};
    end
    if (t1_address == 16'h0001) begin
      read_data[3:0] = {capture_overflow, status_sticky};
    end
    if (t1_address == 16'h0002) begin
      read_data[8:0] = capture_count;
    end
    if (counter_space & (counter_kind == 2'd0)) begin
      read_data[15:0] = collisions[counter_pin];
    end
    if (counter_space & (counter_kind == 2'd1)) begin
      read_data[15:0] = overflows[counter_pin];
    end
    if (counter_space & (counter_kind == 2'd2)) begin
      read_data[15:0] = drops[counter_pin];
    end
  end

endmodule
