// Tonga-EPC block
module epc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // request and response streams
  input  logic         req_valid,
  input  logic         req_cfg,
  input  logic [165:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [31:0]  rsp_data,

  // vernier ports
  output logic [1:0]   vern0_valid,
  output logic [5:0]   vern0_type,
  output logic [19:0]  vern0_fine,
  output logic [1:0]   vern1_valid,
  output logic [5:0]   vern1_type,
  output logic [19:0]  vern1_fine,
  output logic [1:0]   vern2_valid,
  output logic [5:0]   vern2_type,
  output logic [19:0]  vern2_fine,
  output logic [1:0]   vern3_valid,
  output logic [5:0]   vern3_type,
  output logic [19:0]  vern3_fine,

  // measurement results
  input  logic         tmu_clk,
  input  logic         tmu_rst_n,
  input  logic         meas_valid,
  input  logic [31:0]  meas_result,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]  scan_out
);

  logic        core_root;
  logic        tmu_root;
  // T1 takes this net as a synchronous clear, so that the request at the
  // second edge after release is the first one taken. The pins take it as
  // an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic        core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        tmu_reset_n;
  logic        core_reset_tmu_n;
  logic        tmu_reset_core_n;
  logic        clear;

  logic        read_admitted;
  logic        read_refused;
  logic [49:0] t1_word;
  logic        t1_edge;
  logic        t1_read;
  logic        t1_write;
  logic        t1_refused;
  logic [4:0]  t1_timeset;
  logic [15:0] t1_address;
  logic        t2_edge;
  logic        t2_pattern_start;
  logic [3:0]  t2_config;
  logic [3:0]  read_pin;
  logic [25:0] t2_entry;
  logic        spacing_violation;
  logic        spacing_check_off;
  logic        control_read;

  logic [3:0]  pin_enable;
  logic [3:0]  pin_enable_next;
  logic        capture_enable;
  logic [3:0]  zero_collisions;
  logic [3:0]  zero_overflows;
  logic [3:0]  zero_drops;
  logic        timeset_write;
  logic [25:0] timeset_data;
  logic        read_timeset;
  logic        read_pop;
  logic [31:0] register_data;

  logic        pop_hit;
  logic        capture_underflow;
  logic [8:0]  capture_count;
  logic [31:0] pop_data;
  logic        capture_overflow;
  logic        overflow_clear;

  logic [39:0] t1_edges [4];
  logic [3:0]  t1_load;
  logic [15:0] collisions [4];
  logic [15:0] overflows [4];
  logic [15:0] drops [4];

  // pin partition nets
  logic        pin_clk [4];
  logic [1:0]  in_edge_valid [4];
  logic [5:0]  in_edge_type [4];
  logic [31:0] in_edge_code [4];
  logic [1:0]  in_rate;
  logic [15:0] in_cycle_start;
  logic        in_cfg_valid [4];
  logic        in_cfg_write;
  logic        in_cfg_deskew;
  logic        in_cfg_copy;
  logic [7:0]  in_cfg_addr;
  logic [31:0] in_cfg_data;
  logic [3:0]  out_rdata_valid;
  logic [31:0] out_rdata [4];
  logic [4:0]  out_collisions [4];
  logic [1:0]  out_overflows [4];
  logic        out_idle [4];

  // build the clock roots, with scan_clk reaching the tmu root through the core root
  epc_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (core_root)
  );

  epc_clock_mux u_tmu_clock_mux (
    .functional_clk (tmu_clk),
    .test_clk       (core_root),
    .select_test    (test_mode),
    .clk            (tmu_root)
  );

  // synchronise each reset in its own domain
  epc_reset_sync u_core_reset_sync (
    .clk        (core_root),
    .rst_port_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_reset_n)
  );

  epc_reset_sync u_tmu_reset_sync (
    .clk        (tmu_root),
    .rst_port_n (tmu_rst_n),
    .test_mode  (test_mode),
    .rst_n      (tmu_reset_n)
  );

  // cross each reset into the other domain for the capture pointers
  epc_reset_sync u_core_reset_tmu_sync (
    .clk        (tmu_root),
    .rst_port_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_reset_tmu_n)
  );

  epc_reset_sync u_tmu_reset_core_sync (
    .clk        (core_root),
    .rst_port_n (tmu_rst_n),
    .test_mode  (test_mode),
    .rst_n      (tmu_reset_core_n)
  );

  // Sample the core reset for every register that is cleared at an edge,
  // other than the T1 flags. Clock gates open on it, so the registers
  // behind them clear from the edge after the reset is first seen.
  always_ff @(posedge core_root) begin
    clear <= ~core_reset_n;
  end

  // run the common request stages
  epc_top_request u_request (
    .clk               (core_root),
    .rst_n             (core_reset_n),
    .clear             (clear),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_cfg           (req_cfg),
    .req_timeset       (req_data[164:160]),
    .req_pattern_start (req_data[165]),
    .read_admitted     (read_admitted),
    .read_refused      (read_refused),
    .t1_word           (t1_word),
    .t1_edge           (t1_edge),
    .t1_read           (t1_read),
    .t1_write          (t1_write),
    .t1_refused        (t1_refused),
    .t1_timeset        (t1_timeset),
    .t1_address        (t1_address),
    .t2_edge           (t2_edge),
    .t2_pattern_start  (t2_pattern_start),
    .t2_config         (t2_config),
    .read_pin          (read_pin),
    .in_cfg_write      (in_cfg_write),
    .in_cfg_deskew     (in_cfg_deskew),
    .in_cfg_copy       (in_cfg_copy),
    .in_cfg_addr       (in_cfg_addr),
    .in_cfg_data       (in_cfg_data)
  );

  assign t1_word = {t1_edges[1][9:0], t1_edges[0]};

  // hold the table's write data still unless the request writes the table
  // Every row's D pins see this bus, and t1_word changes with every edge request.
  assign timeset_data = t1_word[25:0] & {26{timeset_write}};

  // read the time-set table by the edge's time set or the TIMESET address
  epc_top_timeset u_timeset (
    .clk         (core_root),
    .clear       (clear),
    .scan_en     (scan_en),
    .write       (timeset_write),
    .write_index (t1_address[4:0]),
    .write_data  (timeset_data),
    .load        (t1_edge | read_timeset),
    .read_index  (t1_edge ? t1_timeset : t1_address[4:0]),
    .entry       (t2_entry)
  );

  epc_top_accumulator u_accumulator (
    .clk               (core_root),
    .clear             (clear),
    .scan_en           (scan_en),
    .t2_edge           (t2_edge),
    .t2_pattern_start  (t2_pattern_start),
    .t2_entry          (t2_entry),
    .rate              (in_rate),
    .cycle_start       (in_cycle_start),
    .spacing_violation (spacing_violation)
  );

  epc_top_config u_config (
    .clk               (core_root),
    .clear             (clear),
    .scan_en           (scan_en),
    .t1_write          (t1_write),
    .t1_read           (t1_read),
    .t1_address        (t1_address),
    .t1_data           (t1_word[5:0]),
    .collisions        (collisions),
    .overflows         (overflows),
    .drops             (drops),
    .capture_count     (capture_count),
    .capture_overflow  (capture_overflow),
    .spacing_violation (spacing_violation),
    .read_refused      (t1_refused),
    .capture_underflow (capture_underflow),
    .pin_enable        (pin_enable),
    .pin_enable_next   (pin_enable_next),
    .capture_enable    (capture_enable),
    .zero_collisions   (zero_collisions),
    .zero_overflows    (zero_overflows),
    .zero_drops        (zero_drops),
    .timeset_write     (timeset_write),
    .read_timeset      (read_timeset),
    .read_pop          (read_pop),
    .overflow_clear    (overflow_clear),
    .read_data         (register_data),
    .spacing_check_off (spacing_check_off),
    .control_read      (control_read)
  );

  epc_top_response u_response (
    .clk             (core_root),
    .rst_n           (core_reset_n),
    .rst_port_n      (core_rst_n),
    .clear           (clear),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_cfg         (req_cfg),
    .req_operation   (req_data[49:48]),
    .read_admitted   (read_admitted),
    .read_refused    (read_refused),
    .t1_read         (t1_read),
    .register_data   (register_data),
    .read_timeset    (read_timeset),
    .pop_hit         (pop_hit),
    .read_pin        (read_pin),
    .timeset_entry   (t2_entry),
    .control_read    (control_read),
    .spacing_check_off (spacing_check_off),
    .pin_enable      (pin_enable),
    .pop_data        (pop_data),
    .pin_rdata_valid (out_rdata_valid),
    .pin_rdata       (out_rdata),
    .rsp_ready       (rsp_ready),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data)
  );

  epc_top_capture u_capture (
    .core_clk       (core_root),
    .core_rst_n     (core_reset_n),
    .tmu_rst_core_n (tmu_reset_core_n),
    .tmu_clk        (tmu_root),
    .tmu_rst_n      (tmu_reset_n),
    .core_rst_tmu_n (core_reset_tmu_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_enable (capture_enable),
    .pop            (read_pop),
    .overflow_clear (overflow_clear),
    .pop_hit        (pop_hit),
    .underflow      (capture_underflow),
    .count          (capture_count),
    .pop_data       (pop_data),
    .overflow       (capture_overflow),
    .meas_valid     (meas_valid),
    .meas_result    (meas_result)
  );

  // Lanes 0 and 1 also hold the configuration fields, so they load on
  // every request. Lanes 2 and 3 load on edge requests only.
  assign t1_load = {{2{req_valid & ~req_cfg}}, {2{req_valid}}};

  for (genvar p = 0; p < 4; p++) begin : g_lane
    epc_top_lane u_lane (
      .clk             (core_root),
      .clear           (clear),
      .scan_en         (scan_en),
      .t1_load         (t1_load[p]),
      .request_edges   (req_data[40*p+39:40*p]),
      .t1_edges        (t1_edges[p]),
      .t1_edge         (t1_edge),
      .t2_edge         (t2_edge),
      .t2_config       (t2_config[p]),
      .pin_enable      (pin_enable[p]),
      .pin_enable_next (pin_enable_next[p]),
      .zero_collisions (zero_collisions[p]),
      .zero_overflows  (zero_overflows[p]),
      .zero_drops      (zero_drops[p]),
      .pin_clk         (pin_clk[p]),
      .in_edge_valid   (in_edge_valid[p]),
      .in_edge_type    (in_edge_type[p]),
      .in_edge_code    (in_edge_code[p]),
      .in_cfg_valid    (in_cfg_valid[p]),
      .out_collisions  (out_collisions[p]),
      .out_overflows   (out_overflows[p]),
      .out_idle        (out_idle[p]),
      .collisions      (collisions[p]),
      .overflows       (overflows[p]),
      .drops           (drops[p])
    );
  end

  // place the pin partitions, west to east
  epc_pin u_pin0 (
    .clk             (pin_clk[0]),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:6]),
    .scan_out        (scan_out[9:6]),
    .in_edge_valid   (in_edge_valid[0]),
    .in_edge_type    (in_edge_type[0]),
    .in_edge_code    (in_edge_code[0]),
    .in_rate         (in_rate),
    .in_cycle_start  (in_cycle_start),
    .in_cfg_valid    (in_cfg_valid[0]),
    .in_cfg_write    (in_cfg_write),
    .in_cfg_deskew   (in_cfg_deskew),
    .in_cfg_copy     (in_cfg_copy),
    .in_cfg_addr     (in_cfg_addr),
    .in_cfg_data     (in_cfg_data),
    .out_rdata_valid (out_rdata_valid[0]),
    .out_rdata       (out_rdata[0]),
    .out_collisions  (out_collisions[0]),
    .out_overflows   (out_overflows[0]),
    .out_idle        (out_idle[0]),
    .vern_valid      (vern0_valid),
    .vern_type       (vern0_type),
    .vern_fine       (vern0_fine)
  );

  epc_pin u_pin1 (
    .clk             (pin_clk[1]),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:10]),
    .scan_out        (scan_out[13:10]),
    .in_edge_valid   (in_edge_valid[1]),
    .in_edge_type    (in_edge_type[1]),
    .in_edge_code    (in_edge_code[1]),
    .in_rate         (in_rate),
    .in_cycle_start  (in_cycle_start),
    .in_cfg_valid    (in_cfg_valid[1]),
    .in_cfg_write    (in_cfg_write),
    .in_cfg_deskew   (in_cfg_deskew),
    .in_cfg_copy     (in_cfg_copy),
    .in_cfg_addr     (in_cfg_addr),
    .in_cfg_data     (in_cfg_data),
    .out_rdata_valid (out_rdata_valid[1]),
    .out_rdata       (out_rdata[1]),
    .out_collisions  (out_collisions[1]),
    .out_overflows   (out_overflows[1]),
    .out_idle        (out_idle[1]),
    .vern_valid      (vern1_valid),
    .vern_type       (vern1_type),
    .vern_fine       (vern1_fine)
  );

  epc_pin u_pin2 (
    .clk             (pin_clk[2]),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:14]),
    .scan_out        (scan_out[17:14]),
    .in_edge_valid   (in_edge_valid[2]),
    .in_edge_type    (in_edge_type[2]),
    .in_edge_code    (in_edge_code[2]),
    .in_rate         (in_rate),
    .in_cycle_start  (in_cycle_start),
    .in_cfg_valid    (in_cfg_valid[2]),
    .in_cfg_write    (in_cfg_write),
    .in_cfg_deskew   (in_cfg_deskew),
    .in_cfg_copy     (in_cfg_copy),
    .in_cfg_addr     (in_cfg_addr),
    .in_cfg_data     (in_cfg_data),
    .out_rdata_valid (out_rdata_valid[2]),
    .out_rdata       (out_rdata[2]),
    .out_collisions  (out_collisions[2]),
    .out_overflows   (out_overflows[2]),
    .out_idle        (out_idle[2]),
    .vern_valid      (vern2_valid),
    .vern_type       (vern2_type),
    .vern_fine       (vern2_fine)
  );

  epc_pin u_pin3 (
    .clk             (pin_clk[3]),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[21:18]),
    .scan_out        (scan_out[21:18]),
    .in_edge_valid   (in_edge_valid[3]),
    .in_edge_type    (in_edge_type[3]),
    .in_edge_code    (in_edge_code[3]),
    .in_rate         (in_rate),
    .in_cycle_start  (in_cycle_start),
    .in_cfg_valid    (in_cfg_valid[3]),
    .in_cfg_write    (in_cfg_write),
    .in_cfg_deskew   (in_cfg_deskew),
    .in_cfg_copy     (in_cfg_copy),
    .in_cfg_addr     (in_cfg_addr),
    .in_cfg_data     (in_cfg_data),
    .out_rdata_valid (out_rdata_valid[3]),
    .out_rdata       (out_rdata[3]),
    .out_collisions  (out_collisions[3]),
    .out_overflows   (out_overflows[3]),
    .out_idle        (out_idle[3]),
    .vern_valid      (vern3_valid),
    .vern_type       (vern3_type),
    .vern_fine       (vern3_fine)
  );

  // Tie off chains 0 to 5, which run through the top's own registers once
  // they are stitched after synthesis.
  assign scan_out[5:0] = '0;

endmodule
