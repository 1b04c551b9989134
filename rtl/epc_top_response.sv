// Read responses
module epc_top_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        clear,
  input  logic        scan_en,

  // admission in the request cycle
  input  logic        req_valid,
  input  logic        req_cfg,
  input  logic [1:0]  req_operation,
  output logic        read_admitted,
  output logic        read_refused,

  // read sources at T2
  input  logic        t1_read,
  input  logic [31:0] register_data,
  input  logic        read_timeset,
  input  logic        pop_hit,
  input  logic [3:0]  read_pin,

  // read sources at T3 and later
  input  logic [25:0] timeset_entry,
  input  logic        control_read,
  input  logic        spacing_check_off,
  input  logic [3:0]  pin_enable,
  input  logic [31:0] pop_data,
  input  logic [3:0]  pin_rdata_valid,
  input  logic [31:0] pin_rdata [4],

  // response stream
  input  logic        rsp_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_data
);

  localparam int STAGES = 8;
  localparam int DEPTH = 16;

  logic [STAGES:1] stage_valid;
  logic [31:0]     stage_data [1:STAGES];
  logic [3:0]      stage_pin [1:STAGES];
  logic [31:0]     stage1_data;
  logic            stage1_timeset;
  logic            stage1_pop;
  logic [31:0]     stage2_data;
  logic [3:0]      stage2_pin;
  logic            stage2_pop;
  logic [31:0]     stage3_data;
  logic [3:0]      stage3_pin;
  logic            stage1_clk;
  logic            stage2_clk;
  logic            stage3_clk;
  logic [4:0]      in_flight;
  logic            read_request;
  logic            taken;
  logic            queue_write;
  logic [31:0]     queue_data;
  logic [4:0]      queue_count;
  logic [4:0]      queue_count_next;
  logic [4:0]      count_kept;
  logic [4:0]      count_taken;
  logic [3:0]      write_pointer;
  logic [3:0]      read_pointer;
  logic [31:0]     words [DEPTH];
  logic            queue_valid;

  // admit a read while fewer than 16 are outstanding or one leaves now
  assign taken = queue_valid & rsp_ready;
  always_comb begin
    in_flight = 5'(t1_read) + queue_count;
    for (int k = 1; k <= STAGES; k++) begin
      in_flight = in_flight + 5'(stage_valid[k]);
    end
  end

  assign read_request = req_valid & req_cfg & (req_operation == 2'd2);
  assign read_admitted = read_request & ((in_flight < 5'd16) | taken);
  assign read_refused = read_request & ~read_admitted;

  // shift the valid bits every cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], t1_read};
    end
  end

  // take the top register value into stage 1 at T2
  epc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (t1_read),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= register_data;
    stage1_timeset <= read_timeset;
    stage1_pop <= pop_hit;
  end

  assign stage_data[1] = stage1_data;
  assign stage_pin[1] = read_pin;

  // add the time-set entry at stage 2 and drop reads of disabled pins
  // CONTROL[5] joins a read of CONTROL here, from the stage-1 decode, with the
  // value that stands at the end of cycle r + 2 for a read in cycle r.
  epc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data | ({32{stage1_timeset}} & {6'd0, timeset_entry})
      | {26'd0, control_read & spacing_check_off, 5'd0};
    stage2_pin <= read_pin & pin_enable;
    stage2_pop <= stage1_pop;
  end

  assign stage_data[2] = stage2_data;
  assign stage_pin[2] = stage2_pin;

  // add the popped result at stage 3
  epc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_data <= stage2_data | ({32{stage2_pop}} & pop_data);
    stage3_pin <= stage2_pin;
  end

  assign stage_data[3] = stage3_data;
  assign stage_pin[3] = stage3_pin;

  // delay the rest to meet the pin read data
  for (genvar k = 4; k <= STAGES; k++) begin : g_stage
    logic        delay_clk;
    logic [31:0] data;
    logic [3:0]  pin;

    epc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      data <= stage_data[k-1];
      pin <= stage_pin[k-1];
    end

    assign stage_data[k] = data;
    assign stage_pin[k] = pin;
  end

  // merge the pin read data
  always_comb begin
    queue_data = stage_data[STAGES];
    for (int p = 0; p < 4; p++) begin
      queue_data = queue_data | ({32{stage_pin[STAGES][p]}} & pin_rdata[p]);
    end
  end

  assign queue_write = stage_valid[STAGES];

  // write the queue words, each behind its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    epc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write & (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= queue_data;
    end

    assign words[i] = word;
  end

  // Move the queue pointers. The valid flag has its own register for the
  // output delay of the response port. rsp_ready arrives late in the cycle, so
  // both counts are formed ahead of it and taken only picks one.
  assign count_kept = queue_count + 5'(queue_write);
  assign count_taken = count_kept - 5'd1;
  assign queue_count_next = taken ? count_taken : count_kept;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      queue_valid <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queue_count <= queue_count_next;
      queue_valid <= taken ? count_taken != '0 : count_kept != '0;
    end
  end

  // Drop rsp_valid as soon as the core reset is asserted, ahead of the
  // synchronous clear of the queue.
  assign rsp_valid = queue_valid & rst_n;
  assign rsp_data = {32{queue_valid}} & words[read_pointer];

  // Check that a pin answers every read sent to it, and only those, once
  // reset has acted. The reset port keeps the checks quiet from a random
  // power-up state, where the synchroniser's output may read as released
  // until the first edge, and the checks read nothing else of it.
  always_ff @(posedge clk) begin
    if (rst_port_n && rst_n && !clear) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(stage_valid[STAGES] & stage_pin[STAGES][p]) || pin_rdata_valid[p]);
        assert (!pin_rdata_valid[p] || (stage_valid[STAGES] & stage_pin[STAGES][p]));
      end
    end
  end

endmodule
