// Rate sum, lambda product, cost and the three-way decision.
module lfnst_cost #(
  parameter LANES = 8
) (
  input                        clk,
  input                        reset,

  // rate of one kernel
  input  [191:0]               rate_entries,     // per unit and block, from the quantizer
  input                        rate_valid,
  input                        rate_first,
  input  [2*16/LANES-1:0]      rate_select,      // one-hot block of LANES/2 rows
  input                        product_load,
  input  [17:0]                lambda,
  input                        term_load,
  input  [3:0]                 lambda_shift,
  output [38:0]                rate_term,

  // cost and decision
  input                        final_valid,
  input                        final_second,     // kernel 2 of the candidate
  input  [42:0]                dist_sum,
  input  [42:0]                dist_carry,
  input  [47:0]                cost_off,
  output                       decision_valid,
  output [1:0]                 decision_index,
  output [47:0]                decision_cost
);

  localparam GROUPS = 16 / LANES;

  // STAGE 1: ROW SELECT AND RATE SUM
  localparam UNITS = LANES / 2;
  localparam BLOCKS = 2 * GROUPS;

  wire [UNITS*16-1:0] rates;

  genvar unit;

  generate
    for (unit = 0; unit < UNITS; unit = unit + 1) begin : units

      // The row select is one-hot and a dropped row has none, so it gives zero.
      reg [11:0] entry;
      integer    index;

      always @(*) begin
        entry = 12'd0;
        for (index = 0; index < BLOCKS; index = index + 1)
          entry = entry | (rate_entries[(unit*BLOCKS + index)*12 +: 12] & {12{rate_select[index]}});
      end

      assign rates[unit*16 +: 16] = {4'd0, entry};
    end
  endgenerate

  // Bits 1:0 of the carry row are always zero while those of the fed-back row
  // are (a proof in tests/formal), so they are not stored.
  reg [15:0] rate_sum_s1_q;
  reg [15:2] rate_carry_s1_q;

  wire [15:0] rate_feedback_sum = rate_first ? 16'd0 : rate_sum_s1_q;
  wire [15:0] rate_feedback_carry = rate_first ? 16'd0 : {rate_carry_s1_q, 2'b00};
  wire [15:0] rate_next_sum;
  wire [15:0] rate_next_carry;

  lfnst_csa_tree #(
    .WIDTH(16),
    .COUNT(UNITS + 2)
  ) rate_tree (
    .operands({rate_feedback_carry, rate_feedback_sum, rates}),
    .reduced({rate_next_carry, rate_next_sum})
  );

  always @(posedge clk) begin
    if (rate_valid) begin
      rate_sum_s1_q <= rate_next_sum;
      rate_carry_s1_q <= rate_next_carry[15:2];
    end
  end

  // STAGE 2: LAMBDA PRODUCT
  // lambda is recoded from its pass register and multiplies the sum and carry rows
  // of the rate, so that no carry-propagate add precedes the product. The two rows
  // add up to the rate exactly, as every addend is positive and the rate stays
  // below 2^16. Four rows are kept, and the last two levels follow in stage 3.
  reg [4*34-1:0] product_rows_s2_q;

  wire [11*34-1:0] sum_rows;
  wire [11*34-1:0] carry_rows;
  wire [4*34-1:0]  product_reduced;

  lfnst_booth #(
    .MULTIPLIER_WIDTH(20),
    .MULTIPLICAND_WIDTH(17),
    .WIDTH(34)
  ) sum_booth (
    .multiplier({2'b00, lambda}),
    .multiplicand({1'b0, rate_sum_s1_q}),
    .negate(1'b0),
    .rows(sum_rows)
  );

  lfnst_booth #(
    .MULTIPLIER_WIDTH(20),
    .MULTIPLICAND_WIDTH(17),
    .WIDTH(34)
  ) carry_booth (
    .multiplier({2'b00, lambda}),
    .multiplicand({1'b0, rate_carry_s1_q, 2'b00}),
    .negate(1'b0),
    .rows(carry_rows)
  );

  lfnst_csa_tree #(
    .WIDTH(34),
    .COUNT(22),
    .ROWS(4)
  ) product_tree (
    .operands({carry_rows, sum_rows}),
    .reduced(product_reduced)
  );

  always @(posedge clk) begin
    if (product_load)
      product_rows_s2_q <= product_reduced;
  end

  // STAGE 3: RATE TERM
  reg [38:0] rate_term_s3_q;

  wire [33:0] product_sum;
  wire [33:0] product_carry;

  lfnst_csa_tree #(
    .WIDTH(34),
    .COUNT(4)
  ) product_final (
    .operands(product_rows_s2_q),
    .reduced({product_carry, product_sum})
  );

  wire [33:0] product = product_sum + product_carry;
  wire [48:0] shifted = {15'd0, product} << lambda_shift;

  always @(posedge clk) begin
    if (term_load)
      rate_term_s3_q <= shifted[48:10];
  end

  assign rate_term = rate_term_s3_q;

  // STAGE 4: COST AND COMPARE
  // The compare runs on the carry-save distortion in parallel with the cost sum:
  // C < B is the sign of sum + carry + ~B + 1 over 43 bits, as C < 2^41 and B < 2^42 there.
  reg        decision_valid_q;
  reg [47:0] best_cost_s4_q;
  reg [1:0]  best_index_s4_q;
  reg [47:0] decision_cost_s4_q;
  reg [1:0]  decision_index_s4_q;

  // The bound is registered a cycle ahead. final_second, cost_off and the cost
  // of kernel 1 are all settled at the first output of a pass, many cycles
  // before its final output.
  reg [42:0] bound_inverted_q;
  reg        bound_high_q;

  wire [47:0] bound = final_second ? best_cost_s4_q : cost_off;

  always @(posedge clk) begin
    bound_inverted_q <= ~bound[42:0];
    bound_high_q <= bound[47:42] != 6'd0;
  end

  wire [42:0] total = dist_sum + dist_carry;
  wire [42:0] compare_sum = dist_sum ^ dist_carry ^ bound_inverted_q;
  wire [42:0] compare_majority = (dist_sum & dist_carry) | (dist_sum & bound_inverted_q) | (dist_carry & bound_inverted_q);
  wire [42:0] compare_total = compare_sum + {compare_majority[41:0], 1'b1};
  wire        lower = bound_high_q | compare_total[42];

  always @(posedge clk) begin
    if (final_valid & ~final_second) begin
      best_cost_s4_q <= lower ? {5'd0, total} : cost_off;
      best_index_s4_q <= lower ? 2'd1 : 2'd0;
    end
    if (final_valid & final_second) begin
      decision_cost_s4_q <= lower ? {5'd0, total} : best_cost_s4_q;
      decision_index_s4_q <= lower ? 2'd2 : best_index_s4_q;
    end
  end

  always @(posedge clk) begin
    if (reset)
      decision_valid_q <= 1'b0;
    else
      decision_valid_q <= final_valid & final_second;
  end

  assign decision_valid = decision_valid_q;
  assign decision_index = decision_index_s4_q;
  assign decision_cost = decision_cost_s4_q;

endmodule
