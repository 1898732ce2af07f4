// The kit has Verilog models of its RVT cells only. The LVT clock gate has the
// same function, so it takes the RVT model under its own name.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  ICGx1_ASAP7_75t_R kit_model (
    .GCLK (GCLK),
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE)
  );

endmodule
