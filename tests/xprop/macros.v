// Four-state macro models that follow the kit's rules for unknown values.

// Contents start unknown, read data is unknown after an edge without chip
// enable, and an access with an unknown address or write enable makes the whole
// array unknown, as in the kit's fakeram model. A write replaces the word,
// where the kit's model ORs it into the old one and would leave every stored
// zero unknown.

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  integer     word;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:127];
  integer    word;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 128; word = word + 1)
          memory[word] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

// The kit's own fakeregfile_128x64 model has a single port, so the same rules
// are applied to each port of the two-port macro.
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
  integer    word;

  // WRITE PORT
  always @(posedge wclk) begin
    if (^wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= 'x;
    end else if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      if (^raddr_in === 1'bx) begin
        for (word = 0; word < 128; word = word + 1)
          memory[word] <= 'x;
      end
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
