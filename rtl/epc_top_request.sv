// Request stages and pin configuration
module epc_top_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  // request port fields that the lanes do not hold
  input  logic        req_valid,
  input  logic        req_cfg,
  input  logic [4:0]  req_timeset,
  input  logic        req_pattern_start,

  // read admission in the request cycle
  input  logic        read_admitted,
  input  logic        read_refused,

  // configuration fields of the T1 word, held in lanes 0 and 1
  input  logic [49:0] t1_word,

  // T1 state
  output logic        t1_edge,
  output logic        t1_read,
  output logic        t1_write,
  output logic        t1_refused,
  output logic [4:0]  t1_timeset,
  output logic [15:0] t1_address,

  // T2 state
  output logic        t2_edge,
  output logic        t2_pattern_start,
  output logic [3:0]  t2_config,
  output logic [3:0]  read_pin,

  // T3 configuration slot, shared by the four pins
  output logic        in_cfg_write,
  output logic        in_cfg_deskew,
  output logic        in_cfg_copy,
  output logic [7:0]  in_cfg_addr,
  output logic [31:0] in_cfg_data
);

  logic        t1_clk;
  logic        t1_valid;
  logic        t1_cfg;
  logic        t1_pattern_start;
  logic        t2_field_clk;
  logic        t2_config_clk;
  logic        t3_config_clk;
  logic [3:0]  pin_space;
  logic        segment;
  logic        segment_copy;
  logic        deskew;
  logic [3:0]  pin_access;
  logic        t2_write;
  logic        t2_deskew;
  logic        t2_copy;
  logic [7:0]  t2_address;
  logic [31:0] t2_data;

  // Clear the T1 flags by the synchroniser output itself, so that the
  // request at the second edge after release is the first one taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_read <= 1'b0;
      t1_refused <= 1'b0;
    end else begin
      t1_valid <= req_valid & ~read_refused;
      t1_read <= read_admitted;
      t1_refused <= read_refused;
    end
  end

  // register the T1 request fields
  epc_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_cfg <= req_cfg;
    t1_timeset <= req_timeset;
    t1_pattern_start <= req_pattern_start;
  end

  // decode the T1 packet
  assign t1_edge = t1_valid & ~t1_cfg;
  assign t1_write = t1_valid & t1_cfg & (t1_word[49:48] == 2'd1);
  assign t1_address = t1_word[47:32];

  // find accesses to pin registers
  for (genvar p = 0; p < 4; p++) begin : g_pin_space
    assign pin_space[p] = t1_address[15:12] == 4'(p + 1);
  end

  assign segment = t1_address[11:8] == 4'h0;
  assign segment_copy = t1_address[11:8] == 4'h1;
  assign deskew = t1_address[11:0] == 12'h200;
  assign pin_access = pin_space & {4{(t1_write | t1_read) & (segment | segment_copy | deskew)}};

  // pass the valid flags to T2
  always_ff @(posedge clk) begin
    if (clear) begin
      t2_edge <= 1'b0;
      t2_config <= '0;
      read_pin <= '0;
    end else begin
      t2_edge <= t1_edge;
      t2_config <= pin_access;
      read_pin <= pin_access & {4{t1_read}};
    end
  end

  // delay the edge request fields to T2
  epc_clock_gate u_t2_field_gate (
    .clk         (clk),
    .enable      (t1_edge),
    .test_enable (scan_en),
    .gated_clk   (t2_field_clk)
  );

  always_ff @(posedge t2_field_clk) begin
    t2_pattern_start <= t1_pattern_start;
  end

  // hold the pin configuration fields at T2
  epc_clock_gate u_t2_config_gate (
    .clk         (clk),
    .enable      (|pin_access),
    .test_enable (scan_en),
    .gated_clk   (t2_config_clk)
  );

  always_ff @(posedge t2_config_clk) begin
    t2_write <= t1_write;
    t2_deskew <= deskew;
    t2_copy <= segment_copy;
    t2_address <= t1_address[7:0];
    t2_data <= t1_word[31:0];
  end

  // gate the T3 configuration slot
  epc_clock_gate u_t3_config_gate (
    .clk         (clk),
    .enable      ((|t2_config) | clear),
    .test_enable (scan_en),
    .gated_clk   (t3_config_clk)
  );

  // Cleared at an edge only, because the pins write their SRAMs from it.
  always_ff @(posedge t3_config_clk) begin
    if (clear) begin
      in_cfg_write <= 1'b0;
      in_cfg_deskew <= 1'b0;
      in_cfg_copy <= 1'b0;
      in_cfg_addr <= '0;
      in_cfg_data <= '0;
    end else begin
      in_cfg_write <= t2_write;
      in_cfg_deskew <= t2_deskew;
      in_cfg_copy <= t2_copy;
      in_cfg_addr <= t2_address;
      in_cfg_data <= t2_data;
    end
  end

endmodule
