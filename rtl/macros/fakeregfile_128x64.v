// Simulation model of the 128x64 register file with one read and one write port.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] memory [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // READ PORT
  // A read of the word written on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
