// Forward multiply-accumulate lane: one kernel row per accumulator bank, carry-save.
module lfnst_fwd_lane #(
  parameter LANES = 8,
  parameter GROUP_BITS = (LANES == 8) ? 1 : 2
) (
  input  [16/LANES-1:0]        bank_clk,       // gated clock per accumulator bank
  input  [7:0]                 kernel_byte,
  input  [15:0]                coefficient,
  input                        first,          // first input of a pass
  input  [GROUP_BITS-1:0]      group,          // bank updated in this cycle
  output [16/LANES*29-1:0]     acc_sum,
  output [16/LANES*29-1:0]     acc_carry,
  output [16/LANES-1:0]        low_carry       // carry out of bits 6:0 of sum plus carry
);

  localparam GROUPS = 16 / LANES;
  localparam WIDTH = 29;

  // PRODUCT ROWS
  wire [5*WIDTH-1:0] product_rows;

  lfnst_booth #(
    .MULTIPLIER_WIDTH(8),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(WIDTH)
  ) booth (
    .multiplier(kernel_byte),
    .multiplicand(coefficient),
    .negate(1'b0),
    .rows(product_rows)
  );

  // ACCUMULATE
  // The rounding offset 64 enters with the first input of each pass.
  wire [WIDTH-1:0] feedback_sum = first ? 29'd64 : acc_sum[group*WIDTH +: WIDTH];
  wire [WIDTH-1:0] feedback_carry = first ? 29'd0 : acc_carry[group*WIDTH +: WIDTH];
  wire [WIDTH-1:0] next_sum;
  wire [WIDTH-1:0] next_carry;

  lfnst_csa_tree #(
    .WIDTH(WIDTH),
    .COUNT(7)
  ) tree (
    .operands({feedback_carry, feedback_sum, product_rows}),
    .reduced({next_carry, next_sum})
  );

  // LOW CARRY
  // Bits 6:0 of the output only matter through their carry into bit 7. It is
  // formed beside the loop, so that the rounding stage adds 22 bits, not 29.
  wire [7:0] low_total = {1'b0, next_sum[6:0]} + {1'b0, next_carry[6:0]};

  genvar bank;

  generate
    for (bank = 0; bank < GROUPS; bank = bank + 1) begin : banks
      reg [WIDTH-1:0] acc_sum_s1_q;
      // Bits 2:0 of the carry row are always zero while those of the fed-back
      // row are (a proof in tests/formal), so they are not stored.
      reg [WIDTH-1:3] acc_carry_s1_q;
      reg             low_carry_s1_q;

      always @(posedge bank_clk[bank]) begin
        acc_sum_s1_q <= next_sum;
        acc_carry_s1_q <= next_carry[WIDTH-1:3];
        low_carry_s1_q <= low_total[7];
      end

      assign acc_sum[bank*WIDTH +: WIDTH] = acc_sum_s1_q;
      assign acc_carry[bank*WIDTH +: WIDTH] = {acc_carry_s1_q, 3'b000};
      assign low_carry[bank] = low_carry_s1_q;
    end
  endgenerate

endmodule
