// Capture buffer read side
module epc_top_capture_read (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        tmu_rst_n,
  input  logic        scan_en,

  // register access
  input  logic        capture_enable,
  input  logic        pop,
  input  logic        overflow_clear,
  output logic        pop_hit,
  output logic        underflow,
  output logic [8:0]  count,
  output logic [31:0] pop_data,
  output logic        overflow,

  // write side
  input  logic [8:0]  write_gray,
  input  logic        activity,
  input  logic        overflow_toggle,
  output logic [8:0]  read_gray,

  // SRAM port B
  output logic        sram_clk,
  output logic        sram_read,
  output logic [7:0]  sram_address,
  input  logic [31:0] sram_data
);

  logic       pointer_clear;
  logic       reset_seen;
  logic       activity_sync;
  logic       toggle_sync;
  logic       toggle_seen;
  logic       overflow_event;
  logic       open;
  logic       empty;
  logic [8:0] write_gray_sync;
  logic [8:0] write_binary;
  logic [8:0] read_binary;
  logic [8:0] next_binary;

  // sample either reset for the pointers
  assign reset_seen = ~(core_rst_n & tmu_rst_n);

  always_ff @(posedge clk) begin
    pointer_clear <= reset_seen;
  end

  epc_sync u_activity_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (activity),
    .sync_out (activity_sync)
  );

  epc_sync u_overflow_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (overflow_toggle),
    .sync_out (toggle_sync)
  );

  // Detect each change of the synchronised drop toggle. The last value is
  // taken in every cycle, so a toggle cleared by a tmu reset is followed
  // while the pointers are held and never reads as a drop afterwards.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign overflow_event = (toggle_sync ^ toggle_seen) & ~pointer_clear;

  // Keep capture_overflow until a write of 1 clears it. A drop in the same
  // cycle as the clear wins, and either reset clears it.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (overflow & ~overflow_clear) | overflow_event;
    end
  end

  // Keep the read side clocked while capture is on, results are held or
  // the write side may still add one, and through reset to clear it.
  always_ff @(posedge clk) begin
    open <= pointer_clear | capture_enable | ~empty | activity_sync;
  end

  epc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  epc_top_gray_sync #(.WIDTH(9)) u_write_sync (
    .clk      (sram_clk),
    .gray_in  (write_gray),
    .gray_out (write_gray_sync)
  );

  // Pop at T2, reading port B at the same edge. While either reset is seen
  // the write pointer may jump to 0 in any bit order through its
  // synchroniser, so the buffer reads empty until the reset has passed.
  assign empty = read_gray == write_gray_sync;
  assign pop_hit = pop & open & ~pointer_clear & ~empty;
  assign underflow = pop & ~pop_hit;
  assign sram_read = pop_hit;
  assign sram_address = read_binary[7:0];
  assign next_binary = read_binary + 9'd1;

  always_ff @(posedge sram_clk) begin
    if (pointer_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      if (pop_hit) begin
        read_binary <= next_binary;
        read_gray <= next_binary ^ (next_binary >> 1);
      end
    end
  end

  // Register the read data at the SRAM pins without a load enable, for the
  // SRAM's long clock-to-output. Port B only changes its output on a read.
  always_ff @(posedge sram_clk) begin
    pop_data <= sram_data;
  end

  // count results, reading 0 while the read side is stopped or in reset
  for (genvar i = 0; i < 9; i++) begin : g_binary
    assign write_binary[i] = ^write_gray_sync[8:i];
  end

  assign count = (open & ~pointer_clear) ? write_binary - read_binary : '0;

endmodule
