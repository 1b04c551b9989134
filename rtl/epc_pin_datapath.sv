// Pin slot datapath
module epc_pin_datapath
  import epc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    edge_valid,
  input  logic [TYPE_WIDTH-1:0]   edge_type,
  input  logic [12:0]             residual,
  input  logic [31:0]             sram_read_data,
  input  logic [PHASE_WIDTH-1:0]  cycle_start,
  input  logic [DESKEW_WIDTH-1:0] deskew,
  output logic [31:0]             segment,
  output logic                    corrected_valid,
  output logic [TYPE_WIDTH-1:0]   corrected_type,
  output logic [FINE_WIDTH-1:0]   fine,
  output logic [WHOLE_WIDTH-1:0]  whole,
  output logic                    busy
);

  localparam int RESIDUAL_WIDTH = CODE_WIDTH - 3;
  localparam int SUM_WIDTH = 32;
  localparam int OPERAND_COUNT = RESIDUAL_WIDTH + 2;

  logic                      t5_valid;
  logic [TYPE_WIDTH-1:0]     t5_type;
  logic [RESIDUAL_WIDTH-1:0] t5_residual;
  logic                      t6_valid;
  logic [TYPE_WIDTH-1:0]     t6_type;
  logic [RESIDUAL_WIDTH-1:0] t6_residual;
  logic                      t7_valid;
  logic [TYPE_WIDTH-1:0]     t7_type;
  logic [SUM_WIDTH-1:0]      t7_sum;
  logic [SUM_WIDTH-1:0]      t7_carry;

  logic [OFFSET_WIDTH-1:0]   offset;
  logic [SLOPE_WIDTH-1:0]    slope;
  logic [SUM_WIDTH-1:0]      operand [OPERAND_COUNT];
  logic [SUM_WIDTH-1:0]      level1 [10];
  logic [SUM_WIDTH-1:0]      level2 [7];
  logic [SUM_WIDTH-1:0]      level3 [5];
  logic [SUM_WIDTH-1:0]      level4 [4];
  logic [SUM_WIDTH-1:0]      level5 [3];
  logic [SUM_WIDTH-1:0]      reduced_sum;
  logic [SUM_WIDTH-1:0]      reduced_carry;
  logic [SUM_WIDTH-14:0]     rounded;
  logic [12:0]               rounding_unused;

  function automatic logic [SUM_WIDTH-1:0] sum3(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] majority3(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // T5 side data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t5_valid <= 1'b0;
      t5_type <= '0;
      t5_residual <= '0;
    end else begin
      t5_valid <= edge_valid;
      t5_type <= edge_type;
      t5_residual <= residual;
    end
  end

  // T6 read data, straight from the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      t6_valid <= 1'b0;
      t6_type <= '0;
      t6_residual <= '0;
    end else begin
      segment <= sram_read_data;
      t6_valid <= t5_valid;
      t6_type <= t5_type;
      t6_residual <= t5_residual;
    end
  end

  assign offset = segment[31:SLOPE_WIDTH];
  assign slope = segment[SLOPE_WIDTH-1:0];

  // Fold the phase, the offset and the rounding half into the product tree. The whole
  // sum is X = slope * residual + 128 * phase + 8192 * (offset + deskew) + 4096, and
  // X[31:13] is the rounded time in fine units.
  always_comb begin
    for (int j = 0; j < RESIDUAL_WIDTH; j++) begin
      operand[j] = t6_residual[j] ? (SUM_WIDTH'(slope) << j) : '0;
    end
    operand[RESIDUAL_WIDTH] = SUM_WIDTH'(cycle_start) << 7;
    operand[RESIDUAL_WIDTH + 1] = {1'b0, offset, 1'b1, 12'b0};
  end

  // Reduce fifteen operands to two
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      level1[2 * k] = sum3(operand[3 * k], operand[3 * k + 1], operand[3 * k + 2]);
      level1[2 * k + 1] = majority3(operand[3 * k], operand[3 * k + 1], operand[3 * k + 2]) << 1;
    end

    for (int k = 0; k < 3; k++) begin
      level2[2 * k] = sum3(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
      level2[2 * k + 1] = majority3(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]) << 1;
    end
    level2[6] = level1[9];

    for (int k = 0; k < 2; k++) begin
      level3[2 * k] = sum3(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
      level3[2 * k + 1] = majority3(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]) << 1;
    end
    level3[4] = level2[6];

    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = majority3(level3[0], level3[1], level3[2]) << 1;
    level4[2] = level3[3];
    level4[3] = level3[4];

    level5[0] = sum3(level4[0], level4[1], level4[2]);
    level5[1] = majority3(level4[0], level4[1], level4[2]) << 1;
    level5[2] = level4[3];

    reduced_sum = sum3(level5[0], level5[1], level5[2]);
    reduced_carry = majority3(level5[0], level5[1], level5[2]) << 1;
  end

  // T7 carry-save product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t7_valid <= 1'b0;
      t7_type <= '0;
      t7_sum <= '0;
      t7_carry <= '0;
    end else begin
      t7_valid <= t6_valid;
      t7_type <= t6_type;
      t7_sum <= reduced_sum;
      t7_carry <= reduced_carry;
    end
  end

  // Add the deskew and resolve the carries
  assign {rounded, rounding_unused} = t7_sum + t7_carry + {5'b0, deskew, 13'b0};

  // T8 fine code and whole periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      corrected_type <= '0;
      fine <= '0;
      whole <= '0;
    end else begin
      corrected_valid <= t7_valid;
      corrected_type <= t7_type;
      fine <= rounded[FINE_WIDTH-1:0];
      whole <= rounded[FINE_WIDTH +: WHOLE_WIDTH];
    end
  end

  assign busy = t5_valid | t6_valid | t7_valid | corrected_valid;

endmodule
