// Result buffer: two single-port SRAMs side by side, writes ahead of reads.
module lfnst_result_buffer (
  input          clk,

  // write from the core
  input          write_enable,
  input  [6:0]   write_address,
  input  [127:0] write_data,

  // read from the formatter
  input          read_enable,
  input  [6:0]   read_address,
  output         read_granted,
  output [127:0] read_data
);

  // PORT SHARING
  // A read that meets a write is refused, and the formatter repeats it
  wire       select  = write_enable | read_enable;
  wire [6:0] address = write_enable ? write_address : read_address;

  assign read_granted = read_enable & ~write_enable;

  // MACROS
  wire [63:0] low_data;
  wire [63:0] high_data;

  fakeram7_128x64 low_half (
    .rd_out  (low_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (select)
  );

  fakeram7_128x64 high_half (
    .rd_out  (high_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (select)
  );

  // OUTPUT REGISTER
  reg         read_q;
  reg [127:0] data_q;

  always @(posedge clk) begin
    read_q <= read_granted;
    if (read_q)
      data_q <= {high_data, low_data};
  end

  assign read_data = data_q;

endmodule
