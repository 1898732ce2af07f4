// Radix-4 Booth partial products of a signed product, as carry-save rows modulo 2^WIDTH.
module lfnst_booth #(
  parameter MULTIPLIER_WIDTH = 8,   // even
  parameter MULTIPLICAND_WIDTH = 16,
  parameter WIDTH = 29
) (
  input  [MULTIPLIER_WIDTH-1:0]                   multiplier,
  input  [MULTIPLICAND_WIDTH-1:0]                 multiplicand,
  input                                           negate,
  output [(MULTIPLIER_WIDTH/2+1)*WIDTH-1:0]       rows
);

  localparam DIGITS = MULTIPLIER_WIDTH / 2;
  localparam XW = MULTIPLICAND_WIDTH;
  localparam FULL = WIDTH + XW + 2*DIGITS + 1;

  // Each row holds {~sign, low bits} of its product; the constant row removes the
  // 2^XW that this adds per row and carries the last digit's +1.
  function [WIDTH-1:0] sign_constant;
    input integer unused;
    integer m;
    reg [WIDTH+2*DIGITS+XW:0] total;
    begin
      total = 0;
      for (m = 0; m < DIGITS; m = m + 1)
        total = total - ({{(WIDTH+2*DIGITS+XW){1'b0}}, 1'b1} << (XW + 2*m));
      sign_constant = total[WIDTH-1:0];
    end
  endfunction

  localparam [WIDTH-1:0] CONSTANT = sign_constant(0);

  wire [MULTIPLIER_WIDTH:0] extended = {multiplier, 1'b0};
  wire [XW:0] single = {multiplicand[XW-1], multiplicand};
  wire [XW:0] double = {multiplicand, 1'b0};
  wire [DIGITS-1:0] negative;

  genvar m;

  generate
    for (m = 0; m < DIGITS; m = m + 1) begin : digits
      wire [2:0] code = extended[2*m+2:2*m];
      wire one = code[1] ^ code[0];
      wire two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
      wire [XW:0] selected = ({(XW+1){one}} & single) | ({(XW+1){two}} & double);
      wire [XW:0] value = selected ^ {(XW+1){code[2] ^ negate}};
      wire [XW:0] row_bits = {~value[XW], value[XW-1:0]};
      assign negative[m] = code[2] ^ negate;
      wire [FULL-1:0] placed = {{(FULL-XW-1){1'b0}}, row_bits} << (2*m);
      if (m == 0) begin : first
        assign rows[0 +: WIDTH] = placed[WIDTH-1:0];
      end else begin : next
        wire [FULL-1:0] carried = {{(FULL-1){1'b0}}, negative[m-1]} << (2*m-2);
        assign rows[m*WIDTH +: WIDTH] = placed[WIDTH-1:0] | carried[WIDTH-1:0];
      end
    end
  endgenerate

  // CONSTANT ROW
  wire [FULL-1:0] last_negative = {{(FULL-1){1'b0}}, negative[DIGITS-1]} << (2*DIGITS-2);

  assign rows[DIGITS*WIDTH +: WIDTH] = CONSTANT | last_negative[WIDTH-1:0];

endmodule
