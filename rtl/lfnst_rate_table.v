// Rate table and rounding offsets, loaded by configuration packets and never reset.
module lfnst_rate_table (
  input          clk,
  input          scan_en,
  input          rate_we,
  input  [7:0]   rate_waddr,       // first of four entries
  input  [47:0]  rate_wdata,
  input          offset_we,
  input  [3:0]   offset_waddr,     // first of four offsets
  input  [35:0]  offset_wdata,
  output [3071:0] rate_table,      // entry position * 16 + class at [12e+11:12e]
  output [143:0] offsets
);

  genvar row;
  genvar column;
  genvar index;

  // RATE ROWS
  // The four entries of a write are rotated once so that each entry takes its data
  // from a fixed slot (entry address mod 4). One clock gate per position row.
  wire [11:0] rotated [0:3];

  generate
    for (index = 0; index < 4; index = index + 1) begin : slots
      wire [1:0] source = index - rate_waddr[1:0];
      assign rotated[index] = rate_wdata[source*12 +: 12];
    end
  endgenerate

  generate
    for (row = 0; row < 16; row = row + 1) begin : rows
      wire gated_clk;
      wire [7:0] row_distance = row * 16 - rate_waddr;

      // A write of entries a..a+3 touches row r when it starts in r or ends in it
      lfnst_clock_gate gate (
        .clk(clk),
        .enable(rate_we & ((rate_waddr[7:4] == row) | (row_distance < 8'd4))),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      for (column = 0; column < 16; column = column + 1) begin : entries
        reg [11:0] entry_q;
        wire [7:0] offset = row * 16 + column - rate_waddr;

        always @(posedge gated_clk) begin
          if (offset < 8'd4)
            entry_q <= rotated[column % 4];
        end

        assign rate_table[(row*16 + column)*12 +: 12] = entry_q;
      end
    end
  endgenerate

  // ROUNDING OFFSETS
  wire [3:0] offset_address [0:3];

  generate
    for (index = 0; index < 4; index = index + 1) begin : offset_addresses
      assign offset_address[index] = offset_waddr + index;
    end
  endgenerate

  generate
    for (row = 0; row < 16; row = row + 1) begin : offset_rows
      reg [8:0] offset_q;

      always @(posedge clk) begin
        if (offset_we) begin
          if (offset_address[0] == row)
            offset_q <= offset_wdata[8:0];
          else if (offset_address[1] == row)
            offset_q <= offset_wdata[17:9];
          else if (offset_address[2] == row)
            offset_q <= offset_wdata[26:18];
          else if (offset_address[3] == row)
            offset_q <= offset_wdata[35:27];
        end
      end

      assign offsets[row*9 +: 9] = offset_q;
    end
  endgenerate

endmodule
