// Capture buffer
module epc_top_capture (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tmu_rst_core_n,
  input  logic        tmu_clk,
  input  logic        tmu_rst_n,
  input  logic        core_rst_tmu_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // register access on core_clk
  input  logic        capture_enable,
  input  logic        pop,
  input  logic        overflow_clear,
  output logic        pop_hit,
  output logic        underflow,
  output logic [8:0]  count,
  output logic [31:0] pop_data,
  output logic        overflow,

  // measurement port on tmu_clk
  input  logic        meas_valid,
  input  logic [31:0] meas_result
);

  logic [8:0]  write_gray;
  logic [8:0]  read_gray;
  logic        activity;
  logic        overflow_toggle;
  logic        write_clk;
  logic        write;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_clk;
  logic        read;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        sram_write;
  logic        sram_read;

  epc_top_capture_write u_write (
    .clk            (tmu_clk),
    .tmu_rst_n      (tmu_rst_n),
    .core_rst_n     (core_rst_tmu_n),
    .scan_en        (scan_en),
    .capture_enable (capture_enable),
    .read_gray      (read_gray),
    .write_gray     (write_gray),
    .activity       (activity),
    .overflow_toggle (overflow_toggle),
    .meas_valid     (meas_valid),
    .meas_result    (meas_result),
    .sram_clk       (write_clk),
    .sram_write     (write),
    .sram_address   (write_address),
    .sram_data      (write_data)
  );

  epc_top_capture_read u_read (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .tmu_rst_n      (tmu_rst_core_n),
    .scan_en        (scan_en),
    .capture_enable (capture_enable),
    .pop            (pop),
    .overflow_clear (overflow_clear),
    .pop_hit        (pop_hit),
    .underflow      (underflow),
    .count          (count),
    .pop_data       (pop_data),
    .overflow       (overflow),
    .write_gray     (write_gray),
    .activity       (activity),
    .overflow_toggle (overflow_toggle),
    .read_gray      (read_gray),
    .sram_clk       (read_clk),
    .sram_read      (read),
    .sram_address   (read_address),
    .sram_data      (read_data)
  );

  // deselect both ports in test mode so that scan shift never writes the buffer
  assign sram_write = write & ~test_mode;
  assign sram_read = read & ~test_mode;

  epc_capture_sram u_sram (
    .write_clk     (write_clk),
    .write         (sram_write),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read          (sram_read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
