// One-hot register of a bank number.
module lfnst_select_register #(
  parameter GROUPS = 4,
  parameter GROUP_BITS = 2
) (
  input                   clk,
  input  [GROUP_BITS-1:0] group,
  output [GROUPS-1:0]     select
);

  reg [GROUPS-1:0] select_q;
  integer          index;

  always @(posedge clk) begin
    for (index = 0; index < GROUPS; index = index + 1)
      select_q[index] <= group == index;
  end

  assign select = select_q;

endmodule
