// Kernel store: kernel 1 columns in macro A, kernel 2 columns in macro B.
module lfnst_kernel_store (
  input              clk,
  input              fwd_read,
  input              fwd_store,       // 0 reads A, 1 reads B
  input      [7:0]   fwd_address,
  input              inv_read,
  input              inv_store,
  input      [7:0]   inv_address,
  input              config_write,
  input      [8:0]   config_address,  // bit 8 selects B
  input      [127:0] config_data,
  output reg [127:0] fwd_word,
  output reg [127:0] inv_word
);

  // PORT MUXES
  wire fwd_a = fwd_read & ~fwd_store;
  wire fwd_b = fwd_read & fwd_store;
  wire inv_a = inv_read & ~inv_store;
  wire inv_b = inv_read & inv_store;
  wire write_a = config_write & ~config_address[8];
  wire write_b = config_write & config_address[8];

  wire [7:0] address_a = fwd_a ? fwd_address : (inv_a ? inv_address : config_address[7:0]);
  wire [7:0] address_b = fwd_b ? fwd_address : (inv_b ? inv_address : config_address[7:0]);

  // MACROS
  wire [127:0] data_a;
  wire [127:0] data_b;

  fakeram_256x128 store_a (
    .clk(clk),
    .ce_in(fwd_a | inv_a | write_a),
    .we_in(write_a),
    .addr_in(address_a),
    .wd_in(config_data),
    .rd_out(data_a)
  );

  fakeram_256x128 store_b (
    .clk(clk),
    .ce_in(fwd_b | inv_b | write_b),
    .we_in(write_b),
    .addr_in(address_b),
    .wd_in(config_data),
    .rd_out(data_b)
  );

  // OUTPUT REGISTERS
  reg fwd_read_q;
  reg fwd_store_q;
  reg inv_read_q;
  reg inv_store_q;

  always @(posedge clk) begin
    fwd_read_q <= fwd_read;
    fwd_store_q <= fwd_store;
    inv_read_q <= inv_read;
    inv_store_q <= inv_store;
  end

  always @(posedge clk) begin
    if (fwd_read_q)
      fwd_word <= fwd_store_q ? data_b : data_a;
    if (inv_read_q)
      inv_word <= inv_store_q ? data_b : data_a;
  end

  // SLOT CHECKS
  // Forward reads take even cycles and inverse reads odd ones, so one macro never
  // sees two reads; configuration writes come only while both arrays are drained.
  always @(posedge clk) begin
    if (fwd_read && inv_read)
      assert (fwd_store != inv_store);
    if (config_write)
      assert (!fwd_read && !inv_read);
  end

endmodule
