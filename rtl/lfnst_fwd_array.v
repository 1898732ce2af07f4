// Forward array: kernel column and coefficient broadcast into LANES accumulating lanes.
module lfnst_fwd_array #(
  parameter LANES = 8,
  parameter GROUP_BITS = (LANES == 8) ? 1 : 2
) (
  input                        clk,
  input                        scan_en,
  input  [127:0]               kernel_word,
  input  [GROUP_BITS-1:0]      select_group,   // kernel bytes taken into the array register
  input  [63:0]                coef_word,
  input                        coef_load,
  input  [1:0]                 coef_index,
  input  [16/LANES-1:0]        mac_enable,     // one bank per cycle
  input                        mac_first,
  input  [GROUP_BITS-1:0]      mac_group,
  input  [GROUP_BITS-1:0]      read_group,     // bank presented to the quantizer
  output [LANES*29-1:0]        acc_sum,
  output [LANES*29-1:0]        acc_carry
);

  localparam GROUPS = 16 / LANES;
  localparam WIDTH = 29;

  // CHANNEL REGISTERS
  reg [LANES*8-1:0] kernel_q;
  reg [15:0]        coefficient_q;

  always @(posedge clk) begin
    kernel_q <= kernel_word[select_group*LANES*8 +: LANES*8];
  end

  always @(posedge clk) begin
    if (coef_load)
      coefficient_q <= coef_word[coef_index*16 +: 16];
  end

  // BANK CLOCK GATES
  wire [GROUPS-1:0] bank_clk;

  genvar bank;
  genvar lane;

  generate
    for (bank = 0; bank < GROUPS; bank = bank + 1) begin : gates
      lfnst_clock_gate gate (
        .clk(clk),
        .enable(mac_enable[bank]),
        .test_enable(scan_en),
        .gated_clk(bank_clk[bank])
      );
    end
  endgenerate

  // LANES
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire [GROUPS*WIDTH-1:0] lane_sum;
      wire [GROUPS*WIDTH-1:0] lane_carry;

      lfnst_fwd_lane #(
        .LANES(LANES)
      ) multiply_accumulate (
        .bank_clk(bank_clk),
        .kernel_byte(kernel_q[lane*8 +: 8]),
        .coefficient(coefficient_q),
        .first(mac_first),
        .group(mac_group),
        .acc_sum(lane_sum),
        .acc_carry(lane_carry)
      );

      assign acc_sum[lane*WIDTH +: WIDTH] = lane_sum[read_group*WIDTH +: WIDTH];
      assign acc_carry[lane*WIDTH +: WIDTH] = lane_carry[read_group*WIDTH +: WIDTH];
    end
  endgenerate

endmodule
