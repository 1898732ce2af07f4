// Reconstruction rounding and squared-error accumulation behind the inverse array.
module lfnst_dist (
  input         clk,
  input  [27:0] acc_sum,          // output value a with the offset 64, carry-save
  input  [27:0] acc_carry,
  input  [27:0] error_sum,        // 128 x - a + 127 for the same output, carry-save
  input  [27:0] error_carry,
  input  [63:0] coef_word,
  input         coef_load,
  input  [1:0]  coef_index,
  input         square_valid,    // stage 1 holds a complete output
  input         square_first,    // first output of a pass
  input  [39:0] energy_zero,
  input  [38:0] rate_term,
  input         recon_load,
  input  [2:0]  recon_position,
  output [15:0] coefficient,
  output [127:0] recon_word,
  output [42:0] dist_sum,
  output [42:0] dist_carry
);

  // PRIMARY COEFFICIENT
  reg [15:0] coefficient_q;

  always @(posedge clk) begin
    if (coef_load)
      coefficient_q <= coef_word[coef_index*16 +: 16];
  end

  assign coefficient = coefficient_q;

  // STAGE 1: RECONSTRUCTION AND ERROR
  // The unclipped error x - floor(a / 128) comes from its own rows in parallel with
  // the reconstruction, so that no subtraction follows the clip.
  reg [15:0] recon_s1_q;
  reg [16:0] error_s1_q;

  wire [27:0] total = acc_sum + acc_carry;
  wire        over_positive = ~total[27] & (total[26:22] != 5'b00000);
  wire        over_negative = total[27] & (total[26:22] != 5'b11111);
  wire [15:0] clipped = over_positive ? 16'h7fff : (over_negative ? 16'h8000 : total[22:7]);

  wire [27:0] error_total = error_sum + error_carry;
  wire [16:0] coefficient_wide = {coefficient_q[15], coefficient_q};
  wire [16:0] error_over_positive = coefficient_wide - 17'd32767;
  wire [16:0] error_over_negative = coefficient_wide + 17'd32768;
  wire [16:0] error = over_positive ? error_over_positive : (over_negative ? error_over_negative : error_total[23:7]);

  always @(posedge clk) begin
    recon_s1_q <= clipped;
    error_s1_q <= error;
  end

  // RECONSTRUCTION WORD
  // One register per field, since a variable part-select on the left was read
  // differently by Yosys's SystemVerilog front end and by Verilator.
  genvar field;

  generate
    for (field = 0; field < 8; field = field + 1) begin : recon_fields
      reg [15:0] recon_field_q;

      always @(posedge clk) begin
        if (recon_load && recon_position == field)
          recon_field_q <= recon_s1_q;
      end

      assign recon_word[field*16 +: 16] = recon_field_q;
    end
  endgenerate

  // STAGE 2: SQUARE AND ACCUMULATE
  // A pass starts from the zeroed-coefficient energy and its own rate term.
  reg [42:0] dist_sum_s2_q;
  // Bits 1:0 of the carry row are always zero, whatever the fed-back row holds
  // (a proof in tests/formal), so they are not stored.
  reg [42:2] dist_carry_s2_q;

  wire [10*43-1:0] square_rows;
  wire [42:0]      feedback_sum = square_first ? {3'd0, energy_zero} : dist_sum_s2_q;
  wire [42:0]      feedback_carry = square_first ? {4'd0, rate_term} : {dist_carry_s2_q, 2'b00};
  wire [42:0]      next_sum;
  wire [42:0]      next_carry;

  lfnst_booth #(
    .MULTIPLIER_WIDTH(18),
    .MULTIPLICAND_WIDTH(17),
    .WIDTH(43)
  ) square_booth (
    .multiplier({error_s1_q[16], error_s1_q}),
    .multiplicand(error_s1_q),
    .negate(1'b0),
    .rows(square_rows)
  );

  lfnst_csa_tree #(
    .WIDTH(43),
    .COUNT(12)
  ) square_tree (
    .operands({feedback_carry, feedback_sum, square_rows}),
    .reduced({next_carry, next_sum})
  );

  always @(posedge clk) begin
    if (square_valid) begin
      dist_sum_s2_q <= next_sum;
      dist_carry_s2_q <= next_carry[42:2];
    end
  end

  assign dist_sum = dist_sum_s2_q;
  assign dist_carry = {dist_carry_s2_q, 2'b00};

endmodule
