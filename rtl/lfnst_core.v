// Engine core: kernel store, forward and inverse arrays, quantizer, distortion and cost.
module lfnst_core #(
  parameter LANES = 8
) (
  input          clk,
  input          reset,
  input          scan_en,

  // candidate hand-over
  output         start_ok_long,
  output         start_ok_short,
  input          desc_valid,
  input  [2:0]   desc_slot,
  input  [5:0]   desc_tag,
  input          desc_short,
  input          desc_eight,
  input          desc_rect,
  input  [1:0]   desc_set,
  input  [6:0]   desc_qp,
  input  [3:0]   desc_t,
  input  [17:0]  desc_lambda,
  input  [3:0]   desc_lambda_shift,
  input  [47:0]  desc_cost_off,
  input  [39:0]  desc_energy_zero,
  output         slot_release,

  // coefficient buffer reads
  output         coef_a_ren,
  output [6:0]   coef_a_raddr,
  input  [63:0]  coef_a_rdata,
  output         coef_b_ren,
  output [6:0]   coef_b_raddr,
  input  [63:0]  coef_b_rdata,

  // configuration writes
  output         drained,
  input          kernel_we,
  input  [8:0]   kernel_waddr,
  input  [127:0] kernel_wdata,
  input          rate_we,
  input  [7:0]   rate_waddr,
  input  [47:0]  rate_wdata,
  input          offset_we,
  input  [3:0]   offset_waddr,
  input  [35:0]  offset_wdata,

  // result buffer writes
  output         result_we,
  output [6:0]   result_waddr,
  output [127:0] result_wdata,
  input          result_release,

  // decision
  output         decision_valid,
  output [2:0]   decision_slot,
  output [5:0]   decision_tag,
  output [1:0]   decision_index,
  output [47:0]  decision_cost,
  output         decision_short
);

  localparam GROUPS = 16 / LANES;
  localparam GROUP_BITS = (LANES == 8) ? 1 : 2;

  // SEQUENCER
  wire                  fwd_read;
  wire                  fwd_store;
  wire [7:0]            fwd_address;
  wire                  inv_read;
  wire                  inv_store;
  wire [7:0]            inv_address;
  wire [GROUP_BITS-1:0] fwd_select_group;
  wire                  fwd_coef_load;
  wire [1:0]            fwd_coef_index;
  wire [GROUPS-1:0]     mac_enable;
  wire                  mac_first;
  wire [GROUP_BITS-1:0] mac_group;
  wire [GROUP_BITS-1:0] quant_group;
  wire [GROUPS-1:0]     hold_enable;
  wire [GROUP_BITS:0]   quant_block;
  wire [2*GROUPS-1:0]   quant_select;
  wire                  eight;
  wire [14:0]           scale;
  wire [5:0]            scale_shift;
  wire [6:0]            dequant_scale;
  wire [3:0]            dequant_shift;
  wire                  dequant_down;
  wire [7:0]            round_positive;
  wire [7:0]            round_negative;
  wire [4*GROUPS-1:0]   dequant_enable;
  wire [GROUP_BITS-1:0] inv_select_group;
  wire                  tree_bank;
  wire [GROUP_BITS-1:0] tree_group;
  wire                  acc_first;
  wire                  dist_coef_load;
  wire [1:0]            dist_coef_index;
  wire                  square_valid;
  wire                  square_first;
  wire [39:0]           energy_zero;
  wire                  recon_load;
  wire [2:0]            recon_position;
  wire                  rate_valid;
  wire                  rate_first;
  wire [2*GROUPS-1:0]   rate_select;
  wire                  product_load;
  wire [17:0]           lambda;
  wire                  term_load;
  wire [3:0]            lambda_shift;
  wire                  final_valid;
  wire                  final_second;
  wire [47:0]           cost_off;
  wire [127:0]          level_word;
  wire [127:0]          recon_word;

  lfnst_sequencer #(
    .LANES(LANES)
  ) sequencer (
    .clk(clk),
    .reset(reset),
    .start_ok_long(start_ok_long),
    .start_ok_short(start_ok_short),
    .desc_valid(desc_valid),
    .desc_slot(desc_slot),
    .desc_tag(desc_tag),
    .desc_short(desc_short),
    .desc_eight(desc_eight),
    .desc_rect(desc_rect),
    .desc_set(desc_set),
    .desc_qp(desc_qp),
    .desc_t(desc_t),
    .desc_lambda(desc_lambda),
    .desc_lambda_shift(desc_lambda_shift),
    .desc_cost_off(desc_cost_off),
    .desc_energy_zero(desc_energy_zero),
    .slot_release(slot_release),
    .drained(drained),
    .result_release(result_release),
    .fwd_read(fwd_read),
    .fwd_store(fwd_store),
    .fwd_address(fwd_address),
    .inv_read(inv_read),
    .inv_store(inv_store),
    .inv_address(inv_address),
    .coef_a_ren(coef_a_ren),
    .coef_a_raddr(coef_a_raddr),
    .coef_b_ren(coef_b_ren),
    .coef_b_raddr(coef_b_raddr),
    .fwd_select_group(fwd_select_group),
    .fwd_coef_load(fwd_coef_load),
    .fwd_coef_index(fwd_coef_index),
    .mac_enable(mac_enable),
    .mac_first(mac_first),
    .mac_group(mac_group),
    .quant_group(quant_group),
    .hold_enable(hold_enable),
    .quant_block(quant_block),
    .quant_select(quant_select),
    .eight(eight),
    .scale(scale),
    .scale_shift(scale_shift),
    .dequant_scale(dequant_scale),
    .dequant_shift(dequant_shift),
    .dequant_down(dequant_down),
    .round_positive(round_positive),
    .round_negative(round_negative),
    .dequant_enable(dequant_enable),
    .inv_select_group(inv_select_group),
    .tree_bank(tree_bank),
    .tree_group(tree_group),
    .acc_first(acc_first),
    .dist_coef_load(dist_coef_load),
    .dist_coef_index(dist_coef_index),
    .square_valid(square_valid),
    .square_first(square_first),
    .energy_zero(energy_zero),
    .recon_load(recon_load),
    .recon_position(recon_position),
    .rate_valid(rate_valid),
    .rate_first(rate_first),
    .rate_select(rate_select),
    .product_load(product_load),
    .lambda(lambda),
    .term_load(term_load),
    .lambda_shift(lambda_shift),
    .final_valid(final_valid),
    .final_second(final_second),
    .cost_off(cost_off),
    .level_word(level_word),
    .recon_word(recon_word),
    .result_we(result_we),
    .result_waddr(result_waddr),
    .result_wdata(result_wdata),
    .decision_slot(decision_slot),
    .decision_tag(decision_tag),
    .decision_short(decision_short)
  );

  // KERNEL STORE
  wire [127:0] fwd_word;
  wire [127:0] inv_word;

  lfnst_kernel_store kernel_store (
    .clk(clk),
    .fwd_read(fwd_read),
    .fwd_store(fwd_store),
    .fwd_address(fwd_address),
    .inv_read(inv_read),
    .inv_store(inv_store),
    .inv_address(inv_address),
    .config_write(kernel_we),
    .config_address(kernel_waddr),
    .config_data(kernel_wdata),
    .fwd_word(fwd_word),
    .inv_word(inv_word)
  );

  // RATE TABLE AND OFFSETS
  wire [3071:0] rate_table;
  wire [143:0]  offsets;

  lfnst_rate_table rate_table_registers (
    .clk(clk),
    .scan_en(scan_en),
    .rate_we(rate_we),
    .rate_waddr(rate_waddr),
    .rate_wdata(rate_wdata),
    .offset_we(offset_we),
    .offset_waddr(offset_waddr),
    .offset_wdata(offset_wdata),
    .rate_table(rate_table),
    .offsets(offsets)
  );

  // FORWARD ARRAY
  wire [LANES*22-1:0] acc_sum;
  wire [LANES*22-1:0] acc_carry;
  wire [LANES-1:0]    acc_low_carry;

  lfnst_fwd_array #(
    .LANES(LANES)
  ) fwd_array (
    .clk(clk),
    .scan_en(scan_en),
    .kernel_word(fwd_word),
    .select_group(fwd_select_group),
    .coef_word(coef_a_rdata),
    .coef_load(fwd_coef_load),
    .coef_index(fwd_coef_index),
    .mac_enable(mac_enable),
    .mac_first(mac_first),
    .mac_group(mac_group),
    .read_group(quant_group),
    .acc_sum(acc_sum),
    .acc_carry(acc_carry),
    .acc_low_carry(acc_low_carry)
  );

  // QUANTIZER
  wire [LANES/2*16-1:0] dequant_value;
  wire [191:0]          rate_entries;

  lfnst_quant #(
    .LANES(LANES)
  ) quant (
    .clk(clk),
    .scan_en(scan_en),
    .acc_sum(acc_sum),
    .acc_carry(acc_carry),
    .acc_low_carry(acc_low_carry),
    .hold_enable(hold_enable),
    .block(quant_block),
    .block_select(quant_select),
    .eight(eight),
    .scale(scale),
    .scale_shift(scale_shift),
    .dequant_scale(dequant_scale),
    .dequant_shift(dequant_shift),
    .dequant_down(dequant_down),
    .round_positive(round_positive),
    .round_negative(round_negative),
    .offsets(offsets),
    .rate_table(rate_table),
    .dequant_value(dequant_value),
    .level_word(level_word),
    .rate_entries(rate_entries)
  );

  // INVERSE ARRAY AND DISTORTION
  wire [27:0] inv_sum;
  wire [27:0] inv_carry;
  wire [27:0] error_sum;
  wire [27:0] error_carry;
  wire [15:0] dist_coefficient;
  wire [42:0] dist_sum;
  wire [42:0] dist_carry;
  wire [38:0] rate_term;

  lfnst_inv_array #(
    .LANES(LANES)
  ) inv_array (
    .clk(clk),
    .scan_en(scan_en),
    .kernel_word(inv_word),
    .select_group(inv_select_group),
    .dequant_enable(dequant_enable),
    .dequant_value(dequant_value),
    .tree_bank(tree_bank),
    .tree_group(tree_group),
    .acc_first(acc_first),
    .coefficient(dist_coefficient),
    .acc_sum(inv_sum),
    .acc_carry(inv_carry),
    .error_sum(error_sum),
    .error_carry(error_carry)
  );

  lfnst_dist distortion (
    .clk(clk),
    .acc_sum(inv_sum),
    .acc_carry(inv_carry),
    .error_sum(error_sum),
    .error_carry(error_carry),
    .coef_word(coef_b_rdata),
    .coef_load(dist_coef_load),
    .coef_index(dist_coef_index),
    .square_valid(square_valid),
    .square_first(square_first),
    .energy_zero(energy_zero),
    .rate_term(rate_term),
    .recon_load(recon_load),
    .recon_position(recon_position),
    .coefficient(dist_coefficient),
    .recon_word(recon_word),
    .dist_sum(dist_sum),
    .dist_carry(dist_carry)
  );

  // RATE AND COST
  lfnst_cost #(
    .LANES(LANES)
  ) cost (
    .clk(clk),
    .reset(reset),
    .rate_entries(rate_entries),
    .rate_valid(rate_valid),
    .rate_first(rate_first),
    .rate_select(rate_select),
    .product_load(product_load),
    .lambda(lambda),
    .term_load(term_load),
    .lambda_shift(lambda_shift),
    .rate_term(rate_term),
    .final_valid(final_valid),
    .final_second(final_second),
    .dist_sum(dist_sum),
    .dist_carry(dist_carry),
    .cost_off(cost_off),
    .decision_valid(decision_valid),
    .decision_index(decision_index),
    .decision_cost(decision_cost)
  );

endmodule
