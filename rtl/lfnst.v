// LFNST search engine top level.
module lfnst #(
  parameter LANES = 4
) (
  input          clk,
  input          rst_n,

  // candidate stream
  input  [71:0]  cand_data,
  input          cand_valid,
  output         cand_ready,

  // result stream
  output [143:0] res_data,
  output         res_valid,
  input          res_ready,

  // scan
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // RESET
  wire reset;

  lfnst_reset_sync reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // HAND-OVER
  wire         start_ok_long;
  wire         start_ok_short;
  wire         desc_valid;
  wire [2:0]   desc_slot;
  wire [5:0]   desc_tag;
  wire         desc_short;
  wire         desc_eight;
  wire         desc_rect;
  wire [1:0]   desc_set;
  wire [6:0]   desc_qp;
  wire [3:0]   desc_t;
  wire [17:0]  desc_lambda;
  wire [3:0]   desc_lambda_shift;
  wire [47:0]  desc_cost_off;
  wire [39:0]  desc_energy_zero;
  wire         slot_release;

  // COEFFICIENT BUFFER
  wire         coef_we;
  wire [6:0]   coef_waddr;
  wire [63:0]  coef_wdata;
  wire         coef_a_ren;
  wire [6:0]   coef_a_raddr;
  wire [63:0]  coef_a_rdata;
  wire         coef_b_ren;
  wire [6:0]   coef_b_raddr;
  wire [63:0]  coef_b_rdata;

  // CONFIGURATION
  wire         drained;
  wire         kernel_we;
  wire [8:0]   kernel_waddr;
  wire [127:0] kernel_wdata;
  wire         rate_we;
  wire [7:0]   rate_waddr;
  wire [47:0]  rate_wdata;
  wire         offset_we;
  wire [3:0]   offset_waddr;
  wire [35:0]  offset_wdata;

  // RESULTS
  wire         result_we;
  wire [6:0]   result_waddr;
  wire [127:0] result_wdata;
  wire         result_release;
  wire         result_re;
  wire [6:0]   result_raddr;
  wire         result_granted;
  wire [127:0] result_rdata;
  wire         decision_valid;
  wire [2:0]   decision_slot;
  wire [5:0]   decision_tag;
  wire [1:0]   decision_index;
  wire [47:0]  decision_cost;
  wire         decision_short;

  // PARSER
  lfnst_parser parser (
    .clk               (clk),
    .reset             (reset),
    .cand_data         (cand_data),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .start_ok_long     (start_ok_long),
    .start_ok_short    (start_ok_short),
    .desc_valid        (desc_valid),
    .desc_slot         (desc_slot),
    .desc_tag          (desc_tag),
    .desc_short        (desc_short),
    .desc_eight        (desc_eight),
    .desc_rect         (desc_rect),
    .desc_set          (desc_set),
    .desc_qp           (desc_qp),
    .desc_t            (desc_t),
    .desc_lambda       (desc_lambda),
    .desc_lambda_shift (desc_lambda_shift),
    .desc_cost_off     (desc_cost_off),
    .desc_energy_zero  (desc_energy_zero),
    .slot_release      (slot_release),
    .coef_we           (coef_we),
    .coef_waddr        (coef_waddr),
    .coef_wdata        (coef_wdata),
    .drained           (drained),
    .kernel_we         (kernel_we),
    .kernel_waddr      (kernel_waddr),
    .kernel_wdata      (kernel_wdata),
    .rate_we           (rate_we),
    .rate_waddr        (rate_waddr),
    .rate_wdata        (rate_wdata),
    .offset_we         (offset_we),
    .offset_waddr      (offset_waddr),
    .offset_wdata      (offset_wdata)
  );

  lfnst_coef_buffer coef_buffer (
    .clk            (clk),
    .write_enable   (coef_we),
    .write_address  (coef_waddr),
    .write_data     (coef_wdata),
    .a_read_enable  (coef_a_ren),
    .a_read_address (coef_a_raddr),
    .a_read_data    (coef_a_rdata),
    .b_read_enable  (coef_b_ren),
    .b_read_address (coef_b_raddr),
    .b_read_data    (coef_b_rdata)
  );

  // CORE
  lfnst_core #(
    .LANES (LANES)
  ) core (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start_ok_long     (start_ok_long),
    .start_ok_short    (start_ok_short),
    .desc_valid        (desc_valid),
    .desc_slot         (desc_slot),
    .desc_tag          (desc_tag),
    .desc_short        (desc_short),
    .desc_eight        (desc_eight),
    .desc_rect         (desc_rect),
    .desc_set          (desc_set),
    .desc_qp           (desc_qp),
    .desc_t            (desc_t),
    .desc_lambda       (desc_lambda),
    .desc_lambda_shift (desc_lambda_shift),
    .desc_cost_off     (desc_cost_off),
    .desc_energy_zero  (desc_energy_zero),
    .slot_release      (slot_release),
    .coef_a_ren        (coef_a_ren),
    .coef_a_raddr      (coef_a_raddr),
    .coef_a_rdata      (coef_a_rdata),
    .coef_b_ren        (coef_b_ren),
    .coef_b_raddr      (coef_b_raddr),
    .coef_b_rdata      (coef_b_rdata),
    .drained           (drained),
    .kernel_we         (kernel_we),
    .kernel_waddr      (kernel_waddr),
    .kernel_wdata      (kernel_wdata),
    .rate_we           (rate_we),
    .rate_waddr        (rate_waddr),
    .rate_wdata        (rate_wdata),
    .offset_we         (offset_we),
    .offset_waddr      (offset_waddr),
    .offset_wdata      (offset_wdata),
    .result_we         (result_we),
    .result_waddr      (result_waddr),
    .result_wdata      (result_wdata),
    .result_release    (result_release),
    .decision_valid    (decision_valid),
    .decision_slot     (decision_slot),
    .decision_tag      (decision_tag),
    .decision_index    (decision_index),
    .decision_cost     (decision_cost),
    .decision_short    (decision_short)
  );

  // OUTPUT
  lfnst_result_buffer result_buffer (
    .clk           (clk),
    .write_enable  (result_we),
    .write_address (result_waddr),
    .write_data    (result_wdata),
    .read_enable   (result_re),
    .read_address  (result_raddr),
    .read_granted  (result_granted),
    .read_data     (result_rdata)
  );

  lfnst_formatter formatter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .decision_valid (decision_valid),
    .decision_slot  (decision_slot),
    .decision_tag   (decision_tag),
    .decision_index (decision_index),
    .decision_cost  (decision_cost),
    .decision_short (decision_short),
    .result_release (result_release),
    .read_enable    (result_re),
    .read_address   (result_raddr),
    .read_granted   (result_granted),
    .read_data      (result_rdata),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready)
  );

endmodule
