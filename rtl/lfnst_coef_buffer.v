// Coefficient buffer: two identical register files written together.
module lfnst_coef_buffer (
  input         clk,

  // write from the parser
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,

  // copy A for the forward array
  input         a_read_enable,
  input  [6:0]  a_read_address,
  output [63:0] a_read_data,

  // copy B for the distortion accumulator
  input         b_read_enable,
  input  [6:0]  b_read_address,
  output [63:0] b_read_data
);

  wire [63:0] a_macro_data;
  wire [63:0] b_macro_data;

  // MACROS
  fakeregfile_128x64 copy_a (
    .rdata_out (a_macro_data),
    .wdata_in  (write_data),
    .raddr_in  (a_read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (a_read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  fakeregfile_128x64 copy_b (
    .rdata_out (b_macro_data),
    .wdata_in  (write_data),
    .raddr_in  (b_read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (b_read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  // OUTPUT REGISTERS
  reg        a_read_q;
  reg        b_read_q;
  reg [63:0] a_data_q;
  reg [63:0] b_data_q;

  always @(posedge clk) begin
    a_read_q <= a_read_enable;
    b_read_q <= b_read_enable;
    if (a_read_q)
      a_data_q <= a_macro_data;
    if (b_read_q)
      b_data_q <= b_macro_data;
  end

  assign a_read_data = a_data_q;
  assign b_read_data = b_data_q;

endmodule
