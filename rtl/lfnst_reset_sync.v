// Two-flop synchronizer that turns rst_n into the synchronous reset.
module lfnst_reset_sync (
  input  clk,
  input  rst_n,
  output reset
);

  reg meta_q;
  reg sync_q;

  // Plain flops without reset, so that rst_n reaches only the first D pin
  always @(posedge clk) begin
    meta_q <= rst_n;
    sync_q <= meta_q;
  end

  assign reset = ~sync_q;

endmodule
