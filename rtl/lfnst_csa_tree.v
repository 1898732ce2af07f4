// Carry-save reduction of COUNT vectors to ROWS vectors, modulo 2^WIDTH.
module lfnst_csa_tree #(
  parameter WIDTH = 16,
  parameter COUNT = 3,
  parameter ROWS = 2                  // rows left at the output
) (
  input  [COUNT*WIDTH-1:0] operands,
  output [ROWS*WIDTH-1:0]  reduced
);

  // TREE SHAPE
  function integer count_at;
    input integer level;
    integer n;
    integer i;
    begin
      n = COUNT;
      for (i = 0; i < level; i = i + 1)
        n = (n / 3) * 2 + n % 3;
      count_at = n;
    end
  endfunction

  function integer offset_at;
    input integer level;
    integer total;
    integer i;
    begin
      total = 0;
      for (i = 0; i < level; i = i + 1)
        total = total + count_at(i);
      offset_at = total;
    end
  endfunction

  function integer depth;
    input integer unused;
    integer level;
    begin
      level = 0;
      while (count_at(level) > ROWS)
        level = level + 1;
      depth = level;
    end
  endfunction

  localparam LEVELS = depth(0);
  localparam NODES = offset_at(LEVELS + 1);

  wire [WIDTH-1:0] node [0:NODES-1];

  genvar level;
  genvar index;

  // INPUTS
  generate
    for (index = 0; index < COUNT; index = index + 1) begin : inputs
      assign node[index] = operands[index*WIDTH +: WIDTH];
    end
  endgenerate

  // FULL-ADDER LEVELS
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : levels
      localparam IN_BASE = offset_at(level);
      localparam IN_COUNT = count_at(level);
      localparam OUT_BASE = offset_at(level + 1);
      localparam GROUPS = IN_COUNT / 3;
      for (index = 0; index < GROUPS; index = index + 1) begin : groups
        wire [WIDTH-1:0] a = node[IN_BASE + 3*index];
        wire [WIDTH-1:0] b = node[IN_BASE + 3*index + 1];
        wire [WIDTH-1:0] c = node[IN_BASE + 3*index + 2];
        wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign node[OUT_BASE + 2*index] = a ^ b ^ c;
        assign node[OUT_BASE + 2*index + 1] = {majority, 1'b0};
      end
      for (index = 0; index < IN_COUNT % 3; index = index + 1) begin : passes
        assign node[OUT_BASE + 2*GROUPS + index] = node[IN_BASE + 3*GROUPS + index];
      end
    end
  endgenerate

  // OUTPUTS
  localparam LAST_BASE = offset_at(LEVELS);
  localparam LAST_COUNT = count_at(LEVELS);

  generate
    for (index = 0; index < ROWS; index = index + 1) begin : outputs
      if (index < LAST_COUNT) begin : row
        assign reduced[index*WIDTH +: WIDTH] = node[LAST_BASE + index];
      end else begin : empty
        assign reduced[index*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end
    end
  endgenerate

endmodule
