// Time-set table
module epc_top_timeset (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,

  // TIMESET write at T2
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [25:0] write_data,

  // T2 read for edge requests and TIMESET reads
  input  logic        load,
  input  logic [4:0]  read_index,
  output logic [25:0] entry
);

  logic [25:0] rows [32];
  logic        entry_clk;

  // keep one gated row per time set
  for (genvar i = 0; i < 32; i++) begin : g_row
    logic        row_clk;
    logic [25:0] row;

    epc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_index == 5'(i))) | clear),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (clear) begin
        row <= '0;
      end else begin
        row <= write_data;
      end
    end

    assign rows[i] = row;
  end

  // select the entry into the T2 register
  epc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= rows[read_index];
  end

endmodule
