// Inverse array: stationary dequantized values, LANES products per cycle into one accumulator.
module lfnst_inv_array #(
  parameter LANES = 8,
  parameter GROUP_BITS = (LANES == 8) ? 1 : 2
) (
  input                        clk,
  input                        scan_en,
  input  [127:0]               kernel_word,
  input  [GROUP_BITS-1:0]      select_group,     // kernel bytes taken into the array register
  input  [64/LANES-1:0]        dequant_enable,   // one register group per bank and block of LANES/2 rows
  input  [LANES/2*16-1:0]      dequant_value,
  input                        tree_bank,
  input  [GROUP_BITS-1:0]      tree_group,
  input                        acc_first,        // stage 1 holds the first row group of an output
  input  [15:0]                coefficient,      // primary coefficient of the output being accumulated
  output [27:0]                acc_sum,
  output [27:0]                acc_carry,
  output [27:0]                error_sum,        // 128 x - a + 127, carry-save
  output [27:0]                error_carry
);

  localparam GROUPS = 16 / LANES;
  localparam WIDTH = 28;

  // CHANNEL REGISTER
  reg [LANES*8-1:0] kernel_q;

  always @(posedge clk) begin
    kernel_q <= kernel_word[select_group*LANES*8 +: LANES*8];
  end

  // DEQUANTIZED-VALUE BANKS
  localparam BLOCKS = 2 * GROUPS;

  wire [LANES/2*16-1:0] dequant_block [0:2*BLOCKS-1];

  genvar entry;
  genvar lane;

  generate
    for (entry = 0; entry < 2 * BLOCKS; entry = entry + 1) begin : banks
      wire gated_clk;
      reg [LANES/2*16-1:0] value_q;

      lfnst_clock_gate gate (
        .clk(clk),
        .enable(dequant_enable[entry]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        value_q <= dequant_value;
      end

      assign dequant_block[entry] = value_q;
    end
  endgenerate

  // PRODUCT ROWS
  wire [LANES*16-1:0] stationary = {dequant_block[{tree_bank, tree_group, 1'b1}], dequant_block[{tree_bank, tree_group, 1'b0}]};
  wire [LANES*5*WIDTH-1:0] product_rows;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      lfnst_booth #(
        .MULTIPLIER_WIDTH(8),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(WIDTH)
      ) booth (
        .multiplier(kernel_q[lane*8 +: 8]),
        .multiplicand(stationary[lane*16 +: 16]),
        .negate(1'b0),
        .rows(product_rows[lane*5*WIDTH +: 5*WIDTH])
      );
    end
  endgenerate

  // TREE
  // The products are reduced to at most 14 rows here, and the accumulator stage
  // adds the remaining levels. With the whole tree here this stage was far longer
  // than the accumulator.
  function integer rows_at_most;
    input integer count;
    input integer limit;
    integer n;
    begin
      n = count;
      while (n > limit)
        n = (n / 3) * 2 + n % 3;
      rows_at_most = n;
    end
  endfunction

  localparam PRODUCT_ROWS = LANES * 5;
  localparam TREE_ROWS = rows_at_most(PRODUCT_ROWS, 14);

  reg [TREE_ROWS*WIDTH-1:0] tree_rows_s1_q;

  wire [TREE_ROWS*WIDTH-1:0] tree_rows;

  lfnst_csa_tree #(
    .WIDTH(WIDTH),
    .COUNT(PRODUCT_ROWS),
    .ROWS(TREE_ROWS)
  ) tree (
    .operands(product_rows),
    .reduced(tree_rows)
  );

  always @(posedge clk) begin
    tree_rows_s1_q <= tree_rows;
  end

  // ACCUMULATOR
  // An output starts from the rounding offset 64 with its first row group. The
  // fed-back rows go first, so that they pass through every level of the tree.
  reg [WIDTH-1:0] acc_sum_s2_q;
  reg [WIDTH-1:0] acc_carry_s2_q;

  wire [WIDTH-1:0] feedback_sum = acc_first ? 28'd64 : acc_sum_s2_q;
  wire [WIDTH-1:0] feedback_carry = acc_first ? 28'd0 : acc_carry_s2_q;
  wire [WIDTH-1:0] next_sum;
  wire [WIDTH-1:0] next_carry;

  lfnst_csa_tree #(
    .WIDTH(WIDTH),
    .COUNT(TREE_ROWS + 2)
  ) accumulator (
    .operands({tree_rows_s1_q, feedback_carry, feedback_sum}),
    .reduced({next_carry, next_sum})
  );

  always @(posedge clk) begin
    acc_sum_s2_q <= next_sum;
    acc_carry_s2_q <= next_carry;
  end

  assign acc_sum = acc_sum_s2_q;
  assign acc_carry = acc_carry_s2_q;

  // ERROR ROWS
  // The error x - floor(a / 128) is taken as (128 x + ~sum + ~carry + 129) >> 7. Its
  // rows are formed from every accumulator update, and the distortion unit uses
  // those of the last row group, for which the coefficient is already loaded.
  reg [WIDTH-1:0] error_sum_s2_q;
  reg [WIDTH-1:0] error_carry_s2_q;

  wire [WIDTH-1:0] scaled_coefficient = {{5{coefficient[15]}}, coefficient, 7'd0};
  wire [WIDTH-1:0] next_error_sum;
  wire [WIDTH-1:0] next_error_carry;

  lfnst_csa_tree #(
    .WIDTH(WIDTH),
    .COUNT(4)
  ) error_tree (
    .operands({28'd129, ~next_carry, ~next_sum, scaled_coefficient}),
    .reduced({next_error_carry, next_error_sum})
  );

  always @(posedge clk) begin
    error_sum_s2_q <= next_error_sum;
    error_carry_s2_q <= next_error_carry;
  end

  assign error_sum = error_sum_s2_q;
  assign error_carry = error_carry_s2_q;

endmodule
