// Pin partition
module epc_pin
  import epc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  in_edge_valid,
  input  logic [5:0]  in_edge_type,
  input  logic [31:0] in_edge_code,
  input  logic [1:0]  in_rate,
  input  logic [15:0] in_cycle_start,
  input  logic        in_cfg_valid,
  input  logic        in_cfg_write,
  input  logic        in_cfg_deskew,
  input  logic        in_cfg_copy,
  input  logic [7:0]  in_cfg_addr,
  input  logic [31:0] in_cfg_data,
  output logic        out_rdata_valid,
  output logic [31:0] out_rdata,
  output logic [4:0]  out_collisions,
  output logic [1:0]  out_overflows,
  output logic        out_idle,
  output logic [1:0]  vern_valid,
  output logic [5:0]  vern_type,
  output logic [19:0] vern_fine
);

  // SRAM register band
  logic [SLOT_COUNT-1:0]   next_select;
  logic [SLOT_COUNT-1:0]   sram_select;
  logic                    sram_write;
  logic [7:0]              sram_address [SLOT_COUNT];
  logic [31:0]             sram_write_data;
  logic                    write_data_clk;
  logic [31:0]             sram_read_data [SLOT_COUNT];

  // T4 to T7 side data
  logic [SLOT_COUNT-1:0]   t4_edge_valid;
  logic [12:0]             t4_residual [SLOT_COUNT];
  logic [PHASE_WIDTH-1:0]  t4_cycle_start;
  logic                    t4_read_segment;
  logic                    t4_read_copy;
  logic                    t4_read_deskew;
  logic                    t4_write_deskew;
  logic [PHASE_WIDTH-1:0]  t5_cycle_start;
  logic                    t5_read_segment;
  logic                    t5_read_copy;
  logic                    t5_read_deskew;
  logic                    t5_write_deskew;
  logic [DESKEW_WIDTH-1:0] t5_deskew_data;
  logic [PHASE_WIDTH-1:0]  t6_cycle_start;
  logic                    t6_read_segment;
  logic                    t6_read_copy;
  logic                    t6_read_deskew;
  logic                    t6_write_deskew;
  logic [DESKEW_WIDTH-1:0] t6_deskew_data;
  logic                    t7_read_segment;
  logic                    t7_read_deskew;
  logic                    t7_write_deskew;
  logic [DESKEW_WIDTH-1:0] t7_deskew_data;
  logic [31:0]             t7_read_data;
  logic                    t8_read_valid;
  logic [31:0]             t8_read_data;
  logic [DESKEW_WIDTH-1:0] deskew;
  logic                    deskew_data_clk;
  logic                    read_data_clk;

  // slot datapaths and window
  logic [31:0]             segment [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]   corrected_valid;
  logic [TYPE_WIDTH-1:0]   corrected_type [SLOT_COUNT];
  logic [FINE_WIDTH-1:0]   corrected_fine [SLOT_COUNT];
  logic [WHOLE_WIDTH-1:0]  corrected_whole [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]   datapath_busy;
  logic [SLOT_COUNT-1:0]   issue_valid;
  logic [TYPE_WIDTH-1:0]   issue_type [SLOT_COUNT];
  logic [FINE_WIDTH-1:0]   issue_fine [SLOT_COUNT];
  logic                    window_busy;
  logic                    swap;
  logic                    busy;
  logic                    busy_q;
  logic                    scan_in_unused;

  // Chains are stitched after synthesis
  assign scan_out = '0;
  assign scan_in_unused = ^scan_in;

  // Select slot 0 for a SEGMENT read, slot 1 for a SEGMENT_COPY read and both for a write
  assign next_select[0] = in_edge_valid[0] | (in_cfg_valid & ~in_cfg_deskew & (in_cfg_write | ~in_cfg_copy));
  assign next_select[1] = in_edge_valid[1] | (in_cfg_valid & ~in_cfg_deskew & (in_cfg_write | in_cfg_copy));

  // Clear the SRAM controls only at a clock edge. An asynchronous clear could change
  // an SRAM input between edges and corrupt a write in progress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_select <= '0;
      sram_write <= 1'b0;
    end else begin
      sram_select <= next_select;
      sram_write <= in_cfg_valid & in_cfg_write & ~in_cfg_deskew;
    end
  end

  // Load the write data only for a write
  // The register has no reset. After a reset it reaches only the SRAM data
  // pins and the deskew pipeline, neither of which reads it before a write
  // has loaded it.
  epc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (in_cfg_valid & in_cfg_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    sram_write_data <= in_cfg_data;
  end

  // Load SRAM addresses
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (in_cfg_valid) begin
        sram_address[slot] <= in_cfg_addr;
      end else begin
        sram_address[slot] <= {in_edge_type[3 * slot +: 3], in_rate, in_edge_code[16 * slot + 13 +: 3]};
      end
    end
  end

  // Segment tables, one copy per slot. The select is held off in test mode so that
  // scan shift never reaches an SRAM.
  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    epc_seg_sram u_sram (
      .clk        (clk),
      .select     (sram_select[slot] & ~test_mode),
      .write      (sram_write),
      .address    (sram_address[slot]),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[slot])
    );

    epc_pin_datapath u_datapath (
      .clk             (clk),
      .rst_n           (rst_n),
      .edge_valid      (t4_edge_valid[slot]),
      .edge_type       (sram_address[slot][7:5]),
      .residual        (t4_residual[slot]),
      .sram_read_data  (sram_read_data[slot]),
      .cycle_start     (t6_cycle_start),
      .deskew          (deskew),
      .segment         (segment[slot]),
      .corrected_valid (corrected_valid[slot]),
      .corrected_type  (corrected_type[slot]),
      .fine            (corrected_fine[slot]),
      .whole           (corrected_whole[slot]),
      .busy            (datapath_busy[slot])
    );
  end

  // T4 south edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t4_edge_valid <= '0;
      t4_residual <= '{default: '0};
      t4_cycle_start <= '0;
      t4_read_segment <= 1'b0;
      t4_read_copy <= 1'b0;
      t4_read_deskew <= 1'b0;
      t4_write_deskew <= 1'b0;
    end else begin
      t4_edge_valid <= in_edge_valid;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        t4_residual[slot] <= in_edge_code[16 * slot +: 13];
      end
      t4_cycle_start <= in_cycle_start;
      t4_read_segment <= in_cfg_valid & ~in_cfg_write & ~in_cfg_deskew;
      t4_read_copy <= in_cfg_copy;
      t4_read_deskew <= in_cfg_valid & ~in_cfg_write & in_cfg_deskew;
      t4_write_deskew <= in_cfg_valid & in_cfg_write & in_cfg_deskew;
    end
  end

  // T5 and T6 side data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t5_cycle_start <= '0;
      t5_read_segment <= 1'b0;
      t5_read_copy <= 1'b0;
      t5_read_deskew <= 1'b0;
      t5_write_deskew <= 1'b0;
      t6_cycle_start <= '0;
      t6_read_segment <= 1'b0;
      t6_read_copy <= 1'b0;
      t6_read_deskew <= 1'b0;
      t6_write_deskew <= 1'b0;
    end else begin
      t5_cycle_start <= t4_cycle_start;
      t5_read_segment <= t4_read_segment;
      t5_read_copy <= t4_read_copy;
      t5_read_deskew <= t4_read_deskew;
      t5_write_deskew <= t4_write_deskew;
      t6_cycle_start <= t5_cycle_start;
      t6_read_segment <= t5_read_segment;
      t6_read_copy <= t5_read_copy;
      t6_read_deskew <= t5_read_deskew;
      t6_write_deskew <= t5_write_deskew;
    end
  end

  // T7 read and write flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t7_read_segment <= 1'b0;
      t7_read_deskew <= 1'b0;
      t7_write_deskew <= 1'b0;
    end else begin
      t7_read_segment <= t6_read_segment;
      t7_read_deskew <= t6_read_deskew;
      t7_write_deskew <= t6_write_deskew;
    end
  end

  // Shift the deskew write data while a deskew write is in T4 to T6
  // The stages share one gate. Each stage loads the one before it whenever the
  // gate is open, so the written value reaches T7 with its write flag.
  epc_clock_gate u_deskew_data_gate (
    .clk         (clk),
    .enable      (t4_write_deskew | t5_write_deskew | t6_write_deskew),
    .test_enable (scan_en),
    .gated_clk   (deskew_data_clk)
  );

  always_ff @(posedge deskew_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      t5_deskew_data <= '0;
      t6_deskew_data <= '0;
      t7_deskew_data <= '0;
    end else begin
      t5_deskew_data <= sram_write_data[DESKEW_WIDTH-1:0];
      t6_deskew_data <= t5_deskew_data;
      t7_deskew_data <= t6_deskew_data;
    end
  end

  // Write the deskew at T8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew <= '0;
    end else if (t7_write_deskew) begin
      deskew <= t7_deskew_data;
    end
  end

  // T8 read flag and the response flag at the south edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t8_read_valid <= 1'b0;
      out_rdata_valid <= 1'b0;
    end else begin
      t8_read_valid <= t7_read_segment | t7_read_deskew;
      out_rdata_valid <= t8_read_valid;
    end
  end

  // Move the read-back data while a read is in T6 to T8
  // As in the deskew pipeline, the three stages share one gate. While no read
  // is in flight they hold their last values.
  epc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (t6_read_segment | t7_read_segment | t7_read_deskew | t8_read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      t7_read_data <= '0;
      t8_read_data <= '0;
      out_rdata <= '0;
    end else begin
      t7_read_data <= t6_read_copy ? segment[1] : segment[0];
      if (t7_read_deskew) begin
        t8_read_data <= {{(32 - DESKEW_WIDTH){1'b0}}, deskew};
      end else begin
        t8_read_data <= t7_read_data;
      end
      out_rdata <= t8_read_data;
    end
  end

  epc_pin_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (corrected_valid),
    .insert_type  (corrected_type),
    .insert_fine  (corrected_fine),
    .insert_whole (corrected_whole),
    .issue_valid  (issue_valid),
    .issue_type   (issue_type),
    .issue_fine   (issue_fine),
    .collisions   (out_collisions),
    .overflows    (out_overflows),
    .busy         (window_busy)
  );

  // Put the smaller fine code in slot 0. Equal codes keep age order, and a single edge
  // leaves on slot 0.
  assign swap = issue_valid[1] & (issue_fine[1] < issue_fine[0]);

  // T11 vernier registers at the north edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vern_valid <= '0;
      vern_type <= '0;
      vern_fine <= '0;
    end else begin
      vern_valid <= issue_valid;
      vern_type <= swap ? {issue_type[0], issue_type[1]} : {issue_type[1], issue_type[0]};
      vern_fine <= swap ? {issue_fine[0], issue_fine[1]} : {issue_fine[1], issue_fine[0]};
    end
  end

  // Report idle when nothing was on in_ or in a stage in the last cycle. Every register
  // that could hold work now is loaded from one of these terms.
  assign busy = |in_edge_valid | in_cfg_valid
              | |t4_edge_valid | t4_read_segment | t4_read_deskew | t4_write_deskew
              | t5_read_segment | t5_read_deskew | t5_write_deskew
              | t6_read_segment | t6_read_deskew | t6_write_deskew
              | t7_read_segment | t7_read_deskew | t7_write_deskew
              | t8_read_valid | |datapath_busy | window_busy;

  // Keep the register cleared by reset and invert at the port, since the
  // library has no flop that sets on reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  assign out_idle = ~busy_q;

  // Check that a request is either an edge request or a configuration packet
  single_request: assert property (@(posedge clk) disable iff (!rst_n) !(in_cfg_valid && |in_edge_valid));

endmodule
