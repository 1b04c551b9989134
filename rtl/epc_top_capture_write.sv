// Capture buffer write side
module epc_top_capture_write (
  input  logic        clk,
  input  logic        tmu_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // core side
  input  logic        capture_enable,
  input  logic [8:0]  read_gray,
  output logic [8:0]  write_gray,
  output logic        activity,
  output logic        overflow_toggle,

  // measurement port
  input  logic        meas_valid,
  input  logic [31:0] meas_result,

  // SRAM port A
  output logic        sram_clk,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_data
);

  logic        enable_sync;
  logic [8:0]  read_gray_sync;
  logic        pending;
  logic [31:0] result;
  logic        full;
  logic        pointer_clear;
  logic [8:0]  write_binary;
  logic [8:0]  next_binary;

  // bring capture enable onto the ungated tmu root
  epc_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (capture_enable),
    .sync_out (enable_sync)
  );

  epc_top_gray_sync #(.WIDTH(9)) u_read_sync (
    .clk      (clk),
    .gray_in  (read_gray),
    .gray_out (read_gray_sync)
  );

  // Keep the gate open while a result waits, so that a result taken just
  // before a disable still gets its write edge, and through reset, so that
  // pending is cleared at an edge whatever state it powered up in.
  epc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (enable_sync | pending | ~tmu_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // Take results on the gated clock. The gate opens on the same synchronised
  // enable that qualifies meas_valid, so nothing here moves while capture is
  // off, and a result is taken from the same edge as on the ungated root.
  // No result is taken at an edge that sees a core reset: the synchronised
  // enable still holds the capture enable from before the reset up to two
  // edges after the reset has cleared it.
  always_ff @(posedge sram_clk) begin
    if (!tmu_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= meas_valid & enable_sync & core_rst_n;
    end
  end

  always_ff @(posedge sram_clk) begin
    result <= meas_result;
  end

  // judge full by the synchronised read pointer
  assign full = write_gray == {~read_gray_sync[8:7], read_gray_sync[6:0]};
  assign sram_write = pending & ~full;
  assign sram_address = write_binary[7:0];
  assign sram_data = result;
  assign next_binary = write_binary + 9'd1;

  // clear the pointers on either reset
  assign pointer_clear = ~(tmu_rst_n & core_rst_n);

  always_ff @(posedge clk) begin
    if (pointer_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      activity <= 1'b0;
    end else begin
      if (sram_write) begin
        write_binary <= next_binary;
        write_gray <= next_binary ^ (next_binary >> 1);
      end
      activity <= enable_sync | pending;
    end
  end

  // Toggle once for each dropped result. Only the tmu reset clears the
  // toggle, and it holds while the core reset is seen here, since full is
  // not judged then and the core side must never take a reset for a drop.
  always_ff @(posedge clk) begin
    if (!tmu_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (core_rst_n & pending & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

endmodule
