// Pass scheduling, kernel-store slots, unit timing and result writes of the engine core.
module lfnst_sequencer #(
  parameter LANES = 8,
  parameter GROUP_BITS = (LANES == 8) ? 1 : 2
) (
  input                        clk,
  input                        reset,

  // candidate hand-over
  output                       start_ok_long,
  output                       start_ok_short,
  input                        desc_valid,
  input  [2:0]                 desc_slot,
  input  [5:0]                 desc_tag,
  input                        desc_short,
  input                        desc_eight,
  input                        desc_rect,
  input  [1:0]                 desc_set,
  input  [6:0]                 desc_qp,
  input  [3:0]                 desc_t,
  input  [17:0]                desc_lambda,
  input  [3:0]                 desc_lambda_shift,
  input  [47:0]                desc_cost_off,
  input  [39:0]                desc_energy_zero,
  output                       slot_release,
  output                       drained,
  input                        result_release,

  // kernel store
  output                       fwd_read,
  output                       fwd_store,
  output [7:0]                 fwd_address,
  output                       inv_read,
  output                       inv_store,
  output [7:0]                 inv_address,

  // coefficient buffer reads
  output                       coef_a_ren,
  output [6:0]                 coef_a_raddr,
  output                       coef_b_ren,
  output [6:0]                 coef_b_raddr,

  // forward array
  output [GROUP_BITS-1:0]      fwd_select_group,
  output                       fwd_coef_load,
  output [1:0]                 fwd_coef_index,
  output [16/LANES-1:0]        mac_enable,
  output                       mac_first,
  output [GROUP_BITS-1:0]      mac_group,
  output [GROUP_BITS-1:0]      quant_group,      // bank read by the quantizer in the next cycle
  output [16/LANES-1:0]        hold_enable,
  output [GROUP_BITS:0]        quant_block,
  output [2*16/LANES-1:0]      quant_select,     // one-hot copy of quant_block

  // quantizer parameters of the pass
  output                       eight,
  output [14:0]                scale,
  output [5:0]                 scale_shift,
  output [6:0]                 dequant_scale,
  output [3:0]                 dequant_shift,
  output                       dequant_down,
  output [7:0]                 round_positive,
  output [7:0]                 round_negative,

  // inverse array and distortion
  output [64/LANES-1:0]        dequant_enable,
  output [GROUP_BITS-1:0]      inv_select_group,
  output                       tree_bank,
  output [GROUP_BITS-1:0]      tree_group,
  output                       acc_first,
  output                       dist_coef_load,
  output [1:0]                 dist_coef_index,
  output                       square_valid,
  output                       square_first,
  output [39:0]                energy_zero,
  output                       recon_load,
  output [2:0]                 recon_position,

  // rate and cost
  output                       rate_valid,
  output                       rate_first,
  output [2*16/LANES-1:0]      rate_select,      // one-hot table row, none for dropped rows
  output                       product_load,
  output [17:0]                lambda,
  output                       term_load,
  output [3:0]                 lambda_shift,
  output                       final_valid,
  output                       final_second,
  output [47:0]                cost_off,

  // result buffer writes
  input  [127:0]               level_word,
  input  [127:0]               recon_word,
  output                       result_we,
  output [6:0]                 result_waddr,
  output [127:0]               result_wdata,

  // decision sideband
  output [2:0]                 decision_slot,
  output [5:0]                 decision_tag,
  output                       decision_short
);

  localparam GROUPS = 16 / LANES;
  localparam [GROUP_BITS-1:0] LAST_TICK = {GROUP_BITS{1'b1}};
  localparam [9:0] PASS_SHORT = (LANES == 8) ? 10'd32 : 10'd64;
  localparam [9:0] PASS_LONG = PASS_SHORT + PASS_SHORT + PASS_SHORT;

  localparam BLOCKS = 2 * GROUPS;
  localparam [GROUP_BITS:0] LAST_BLOCK = {(GROUP_BITS+1){1'b1}};

  // Delays from a forward read in the last column to each step of its pass. The
  // quantizer units take block k in cycle 5 + k; the inverse pass needs the blocks
  // of row group g by its cycle 3 + g, and it starts on an odd cycle.
  localparam QUANT_START = 4;
  localparam INVERSE_GO = 6 + GROUPS;   // inverse engine loads, first inverse read one cycle later
  localparam FWD_LINE = INVERSE_GO;
  localparam INV_LINE = 7;

  // Delays from a block entering quantizer stage 2
  localparam DEQUANT_WRITE = 4;
  localparam LEVEL_WRITE = 5;
  localparam SERIAL_LINE = 7;

  // CYCLE PARITY
  // Forward reads take even cycles and inverse reads odd ones.
  reg cycle_odd_q;

  always @(posedge clk) begin
    if (reset)
      cycle_odd_q <= 1'b0;
    else
      cycle_odd_q <= ~cycle_odd_q;
  end

  // PENDING DESCRIPTOR
  reg         pending_q;
  reg [2:0]   pending_slot_q;
  reg [5:0]   pending_tag_q;
  reg         pending_short_q;
  reg         pending_eight_q;
  reg         pending_rect_q;
  reg [1:0]   pending_set_q;
  reg [6:0]   pending_qp_q;
  reg [3:0]   pending_t_q;
  reg [17:0]  pending_lambda_q;
  reg [3:0]   pending_lambda_shift_q;
  reg [47:0]  pending_cost_off_q;
  reg [39:0]  pending_energy_zero_q;

  // A descriptor in its arrival cycle is used directly, so that a start on the next
  // even cycle is possible.
  wire        offer = pending_q | desc_valid;
  wire        offer_short = pending_q ? pending_short_q : desc_short;
  wire [9:0]  offer_length = offer_short ? PASS_SHORT : PASS_LONG;

  reg  [9:0]  forward_count_q;     // cycles until the forward array takes a new candidate
  reg  [9:0]  inverse_count_q;     // cycles until the inverse array ends the last candidate
  reg  [3:0]  credit_q;            // free result slots
  reg  [2:0]  result_slot_q;

  wire        start = offer & cycle_odd_q & (forward_count_q <= 10'd1) &
                      (inverse_count_q <= offer_length + 10'd1) & (credit_q != 4'd0);

  always @(posedge clk) begin
    if (reset)
      pending_q <= 1'b0;
    else if (start)
      pending_q <= 1'b0;
    else if (desc_valid)
      pending_q <= 1'b1;
  end

  always @(posedge clk) begin
    if (desc_valid & ~pending_q) begin
      pending_slot_q <= desc_slot;
      pending_tag_q <= desc_tag;
      pending_short_q <= desc_short;
      pending_eight_q <= desc_eight;
      pending_rect_q <= desc_rect;
      pending_set_q <= desc_set;
      pending_qp_q <= desc_qp;
      pending_t_q <= desc_t;
      pending_lambda_q <= desc_lambda;
      pending_lambda_shift_q <= desc_lambda_shift;
      pending_cost_off_q <= desc_cost_off;
      pending_energy_zero_q <= desc_energy_zero;
    end
  end

  // SCHEDULE COUNTERS
  always @(posedge clk) begin
    if (reset) begin
      forward_count_q <= 10'd0;
      inverse_count_q <= 10'd0;
    end else if (start) begin
      forward_count_q <= offer_length + offer_length;
      inverse_count_q <= offer_length + offer_length + offer_length;
    end else begin
      if (forward_count_q != 10'd0)
        forward_count_q <= forward_count_q - 10'd1;
      if (inverse_count_q != 10'd0)
        inverse_count_q <= inverse_count_q - 10'd1;
    end
  end

  always @(posedge clk) begin
    if (reset)
      credit_q <= 4'd8;
    else if (start & ~result_release)
      credit_q <= credit_q - 4'd1;
    else if (result_release & ~start)
      credit_q <= credit_q + 4'd1;
  end

  always @(posedge clk) begin
    if (reset)
      result_slot_q <= 3'd0;
    else if (start)
      result_slot_q <= result_slot_q + 3'd1;
  end

  // START PROMISE
  // A descriptor arriving two cycles after start_ok is high is started by the odd
  // cycle three or four cycles after this one, before which nothing else can start.
  reg         start_ok_long_q;
  reg         start_ok_short_q;

  wire [9:0]  look_ahead = cycle_odd_q ? 10'd4 : 10'd3;
  wire        start_free = ~offer & (credit_q != 4'd0) & (forward_count_q <= look_ahead + 10'd1);

  always @(posedge clk) begin
    if (reset) begin
      start_ok_long_q <= 1'b0;
      start_ok_short_q <= 1'b0;
    end else begin
      start_ok_long_q <= start_free & (inverse_count_q <= PASS_LONG + look_ahead + 10'd1);
      start_ok_short_q <= start_free & (inverse_count_q <= PASS_SHORT + look_ahead + 10'd1);
    end
  end

  assign start_ok_long = start_ok_long_q;
  assign start_ok_short = start_ok_short_q;

  // CANDIDATE IN THE FORWARD ARRAY
  reg [2:0]   cand_slot_q;
  reg [5:0]   cand_tag_q;
  reg         cand_short_q;
  reg         cand_eight_q;
  reg         cand_rect_q;
  reg [1:0]   cand_set_q;
  reg [6:0]   cand_qp_q;
  reg [3:0]   cand_t_q;
  reg [17:0]  cand_lambda_q;
  reg [3:0]   cand_lambda_shift_q;
  reg [47:0]  cand_cost_off_q;
  reg [39:0]  cand_energy_zero_q;
  reg [2:0]   cand_result_slot_q;

  always @(posedge clk) begin
    if (start) begin
      cand_slot_q <= pending_q ? pending_slot_q : desc_slot;
      cand_tag_q <= pending_q ? pending_tag_q : desc_tag;
      cand_short_q <= offer_short;
      cand_eight_q <= pending_q ? pending_eight_q : desc_eight;
      cand_rect_q <= pending_q ? pending_rect_q : desc_rect;
      cand_set_q <= pending_q ? pending_set_q : desc_set;
      cand_qp_q <= pending_q ? pending_qp_q : desc_qp;
      cand_t_q <= pending_q ? pending_t_q : desc_t;
      cand_lambda_q <= pending_q ? pending_lambda_q : desc_lambda;
      cand_lambda_shift_q <= pending_q ? pending_lambda_shift_q : desc_lambda_shift;
      cand_cost_off_q <= pending_q ? pending_cost_off_q : desc_cost_off;
      cand_energy_zero_q <= pending_q ? pending_energy_zero_q : desc_energy_zero;
      cand_result_slot_q <= result_slot_q;
    end
  end

  // QUANTIZER PARAMETERS
  // Derived one cycle after the start; the first pass needs them at its last column.
  reg [14:0]  params_scale_q;
  reg [5:0]   params_scale_shift_q;
  reg [6:0]   params_dequant_scale_q;
  reg [3:0]   params_dequant_shift_q;
  reg         params_down_q;
  reg [7:0]   params_round_positive_q;

  // qP div 6 as (qP * 171) >> 10, exact for qP below 128
  wire [14:0] qp_product = {8'd0, cand_qp_q} * 15'd171;
  wire [4:0]  qp_div = qp_product[14:10];
  wire [6:0]  qp_times_six = {qp_div, 2'b00} + {1'b0, qp_div, 1'b0};
  wire [6:0]  qp_rem_wide = cand_qp_q - qp_times_six;
  wire [2:0]  qp_rem = qp_rem_wide[2:0];
  wire [6:0]  shift_total = {2'b00, qp_div} + {{3{cand_t_q[3]}}, cand_t_q};        // s
  wire [6:0]  scale_shift_signed = shift_total + 7'd5 - {6'd0, cand_rect_q};       // s + 5 - r
  wire [6:0]  exponent = shift_total - 7'd6 - {6'd0, cand_rect_q};                 // e = s - 6 - r
  wire [6:0]  down_shift = 7'd0 - exponent;                                        // k = -e
  wire [3:0]  down_limited = (down_shift > 7'd8) ? 4'd8 : down_shift[3:0];
  wire [3:0]  up_limited = (exponent > 7'd10) ? 4'd10 : exponent[3:0];

  reg  [14:0] table_scale;
  reg  [6:0]  table_dequant;

  always @(*) begin
    case ({cand_rect_q, qp_rem})
      4'h0: {table_scale, table_dequant} = {15'd26214, 7'd40};
      4'h1: {table_scale, table_dequant} = {15'd23302, 7'd45};
      4'h2: {table_scale, table_dequant} = {15'd20560, 7'd51};
      4'h3: {table_scale, table_dequant} = {15'd18396, 7'd57};
      4'h4: {table_scale, table_dequant} = {15'd16384, 7'd64};
      4'h5: {table_scale, table_dequant} = {15'd14564, 7'd72};
      4'h8: {table_scale, table_dequant} = {15'd18396, 7'd57};
      4'h9: {table_scale, table_dequant} = {15'd16384, 7'd64};
      4'ha: {table_scale, table_dequant} = {15'd14564, 7'd72};
      4'hb: {table_scale, table_dequant} = {15'd13107, 7'd80};
      4'hc: {table_scale, table_dequant} = {15'd11651, 7'd90};
      default: {table_scale, table_dequant} = {15'd10280, 7'd102};
    endcase
  end

  // A left shift beyond 10 saturates every nonzero level, as IQS is at least 40
  wire        down = exponent[6];

  always @(posedge clk) begin
    params_scale_q <= table_scale;
    params_scale_shift_q <= scale_shift_signed[6] ? 6'd0 : scale_shift_signed[5:0];
    params_dequant_scale_q <= table_dequant;
    params_dequant_shift_q <= down ? down_limited : up_limited;
    params_down_q <= down;
    params_round_positive_q <= down ? 8'd1 << (down_limited - 4'd1) : 8'd0;
  end

  // FORWARD ENGINE
  reg                  fwd_active_q;
  reg                  fwd_second_q;
  reg [5:0]            fwd_column_q;
  reg [GROUP_BITS-1:0] fwd_tick_q;
  reg                  fwd_bank_q;

  wire [5:0] fwd_last_column = cand_short_q ? 6'd15 : 6'd47;
  wire       fwd_column_end = fwd_tick_q == LAST_TICK;
  wire       fwd_pass_end = fwd_column_end & (fwd_column_q == fwd_last_column);

  always @(posedge clk) begin
    if (reset) begin
      fwd_active_q <= 1'b0;
      fwd_second_q <= 1'b0;
      fwd_column_q <= 6'd0;
      fwd_tick_q <= {GROUP_BITS{1'b0}};
      fwd_bank_q <= 1'b0;
    end else if (start) begin
      fwd_active_q <= 1'b1;
      fwd_second_q <= 1'b0;
      fwd_column_q <= 6'd0;
      fwd_tick_q <= {GROUP_BITS{1'b0}};
      fwd_bank_q <= ~fwd_bank_q;
    end else if (fwd_active_q) begin
      fwd_tick_q <= fwd_tick_q + 1'b1;
      if (fwd_pass_end) begin
        fwd_column_q <= 6'd0;
        fwd_second_q <= 1'b1;
        fwd_active_q <= ~fwd_second_q;
        fwd_bank_q <= fwd_bank_q ^ ~fwd_second_q;
      end else if (fwd_column_end) begin
        fwd_column_q <= fwd_column_q + 6'd1;
      end
    end
  end

  wire fwd_issue = fwd_active_q & (fwd_tick_q == {GROUP_BITS{1'b0}});

  assign fwd_read = fwd_issue;
  assign fwd_store = fwd_second_q;
  assign fwd_address = {cand_set_q, cand_short_q ? {2'b11, fwd_column_q[3:0]} : fwd_column_q};
  assign coef_a_ren = fwd_issue & (fwd_column_q[1:0] == 2'd0);
  assign coef_a_raddr = {cand_slot_q, fwd_column_q[5:2]};

  // Forward event lines, one per field
  reg [INVERSE_GO:1]   fwd_valid_line_q;
  reg [FWD_LINE:1]     fwd_last_line_q;
  reg [3:1]            fwd_first_line_q;
  reg [GROUP_BITS-1:0] fwd_tick_line_q [1:FWD_LINE];
  reg [1:0]            fwd_index_line_q [1:2];

  wire fwd_first_column = fwd_column_q == 6'd0;
  wire fwd_last = fwd_column_q == fwd_last_column;

  // One loop variable for each always block, so that no variable has two drivers.
  integer fwd_stage;
  integer serial_stage;
  integer inv_stage;

  always @(posedge clk) begin
    if (reset) begin
      fwd_valid_line_q <= {INVERSE_GO{1'b0}};
      fwd_last_line_q <= {FWD_LINE{1'b0}};
    end else begin
      fwd_valid_line_q <= {fwd_valid_line_q[INVERSE_GO-1:1], fwd_active_q};
      fwd_last_line_q <= {fwd_last_line_q[FWD_LINE-1:1], fwd_active_q & fwd_last};
    end
  end

  always @(posedge clk) begin
    fwd_first_line_q <= {fwd_first_line_q[2:1], fwd_first_column};
    fwd_tick_line_q[1] <= fwd_tick_q;
    for (fwd_stage = 2; fwd_stage <= FWD_LINE; fwd_stage = fwd_stage + 1)
      fwd_tick_line_q[fwd_stage] <= fwd_tick_line_q[fwd_stage-1];
    fwd_index_line_q[1] <= fwd_column_q[1:0];
    fwd_index_line_q[2] <= fwd_index_line_q[1];
  end

  wire [GROUP_BITS-1:0] fwd_tick_2 = fwd_tick_line_q[2];
  wire [GROUP_BITS-1:0] fwd_tick_go = fwd_tick_line_q[INVERSE_GO];

  assign fwd_select_group = fwd_tick_2;
  assign fwd_coef_load = fwd_valid_line_q[2] & (fwd_tick_2 == {GROUP_BITS{1'b0}});
  assign fwd_coef_index = fwd_index_line_q[2];

  // Bank clock-gate enables come straight from flops
  reg [GROUPS-1:0] mac_enable_q;

  genvar bank;

  generate
    for (bank = 0; bank < GROUPS; bank = bank + 1) begin : mac_banks
      always @(posedge clk) begin
        if (reset)
          mac_enable_q[bank] <= 1'b0;
        else
          mac_enable_q[bank] <= fwd_valid_line_q[2] & (fwd_tick_2 == bank);
      end
    end
  endgenerate

  assign mac_enable = mac_enable_q;
  assign mac_first = fwd_first_line_q[3];
  assign mac_group = fwd_tick_line_q[3];
  assign quant_group = fwd_tick_line_q[QUANT_START-1];

  // Rounded values of the last column are held per row group
  reg [GROUPS-1:0] hold_enable_q;

  generate
    for (bank = 0; bank < GROUPS; bank = bank + 1) begin : hold_groups
      always @(posedge clk) begin
        if (reset)
          hold_enable_q[bank] <= 1'b0;
        else
          hold_enable_q[bank] <= fwd_last_line_q[QUANT_START-1] & (fwd_tick_line_q[QUANT_START-1] == bank);
      end
    end
  endgenerate

  assign hold_enable = hold_enable_q;

  // QUANTIZER BLOCKS
  reg                serial_active_q;
  reg [GROUP_BITS:0] serial_block_q;

  wire serial_start = fwd_last_line_q[QUANT_START] & (fwd_tick_line_q[QUANT_START] == {GROUP_BITS{1'b0}});

  always @(posedge clk) begin
    if (reset) begin
      serial_active_q <= 1'b0;
      serial_block_q <= {(GROUP_BITS+1){1'b0}};
    end else if (serial_start) begin
      serial_active_q <= 1'b1;
      serial_block_q <= {(GROUP_BITS+1){1'b0}};
    end else if (serial_active_q) begin
      serial_block_q <= serial_block_q + 1'b1;
      if (serial_block_q == LAST_BLOCK)
        serial_active_q <= 1'b0;
    end
  end

  assign quant_block = serial_block_q;

  // The units select their row from a one-hot copy, so that no decode of the
  // block number precedes the scale product.
  reg [BLOCKS-1:0] serial_select_q;

  always @(posedge clk) begin
    if (reset | serial_start)
      serial_select_q <= {{(BLOCKS-1){1'b0}}, 1'b1};
    else if (serial_active_q)
      serial_select_q <= {serial_select_q[BLOCKS-2:0], serial_select_q[BLOCKS-1]};
  end

  assign quant_select = serial_select_q;

  reg [SERIAL_LINE:1] serial_valid_line_q;
  reg [GROUP_BITS:0]  serial_block_line_q [1:SERIAL_LINE];

  always @(posedge clk) begin
    if (reset)
      serial_valid_line_q <= {SERIAL_LINE{1'b0}};
    else
      serial_valid_line_q <= {serial_valid_line_q[SERIAL_LINE-1:1], serial_active_q};
  end

  always @(posedge clk) begin
    serial_block_line_q[1] <= serial_block_q;
    for (serial_stage = 2; serial_stage <= SERIAL_LINE; serial_stage = serial_stage + 1)
      serial_block_line_q[serial_stage] <= serial_block_line_q[serial_stage-1];
  end

  wire [GROUP_BITS:0] dequant_block = serial_block_line_q[DEQUANT_WRITE-1];
  wire [GROUP_BITS:0] level_block = serial_block_line_q[LEVEL_WRITE];

  // QUANTIZER CONTEXT, CAPTURED AT THE LAST FORWARD READ OF EACH PASS
  wire        fwd_last_read = fwd_issue & fwd_last;

  reg         pass_second_q;
  reg         pass_bank_q;
  reg         pass_short_q;
  reg         pass_eight_q;
  reg [1:0]   pass_set_q;
  reg [2:0]   pass_slot_q;
  reg [2:0]   pass_result_slot_q;
  reg [5:0]   pass_tag_q;
  reg [17:0]  pass_lambda_q;
  reg [3:0]   pass_lambda_shift_q;
  reg [47:0]  pass_cost_off_q;
  reg [39:0]  pass_energy_zero_q;
  reg [14:0]  pass_scale_q;
  reg [5:0]   pass_scale_shift_q;
  reg [6:0]   pass_dequant_scale_q;
  reg [3:0]   pass_dequant_shift_q;
  reg         pass_down_q;
  reg [7:0]   pass_round_positive_q;

  always @(posedge clk) begin
    if (fwd_last_read) begin
      pass_second_q <= fwd_second_q;
      pass_bank_q <= fwd_bank_q;
      pass_short_q <= cand_short_q;
      pass_eight_q <= cand_eight_q;
      pass_set_q <= cand_set_q;
      pass_slot_q <= cand_slot_q;
      pass_result_slot_q <= cand_result_slot_q;
      pass_tag_q <= cand_tag_q;
      pass_lambda_q <= cand_lambda_q;
      pass_lambda_shift_q <= cand_lambda_shift_q;
      pass_cost_off_q <= cand_cost_off_q;
      pass_energy_zero_q <= cand_energy_zero_q;
      pass_scale_q <= params_scale_q;
      pass_scale_shift_q <= params_scale_shift_q;
      pass_dequant_scale_q <= params_dequant_scale_q;
      pass_dequant_shift_q <= params_dequant_shift_q;
      pass_down_q <= params_down_q;
      pass_round_positive_q <= params_round_positive_q;
    end
  end

  assign eight = pass_eight_q;
  assign scale = pass_scale_q;
  assign scale_shift = pass_scale_shift_q;
  assign dequant_scale = pass_dequant_scale_q;
  assign dequant_shift = pass_dequant_shift_q;
  assign dequant_down = pass_down_q;
  assign round_positive = pass_round_positive_q;
  assign round_negative = pass_round_positive_q - {7'd0, pass_down_q};
  assign lambda = pass_lambda_q;
  assign lambda_shift = pass_lambda_shift_q;
  assign energy_zero = pass_energy_zero_q;

  // DEQUANTIZED-VALUE WRITES
  reg [2*BLOCKS-1:0] dequant_enable_q;

  generate
    for (bank = 0; bank < 2 * BLOCKS; bank = bank + 1) begin : dequant_banks
      always @(posedge clk) begin
        if (reset)
          dequant_enable_q[bank] <= 1'b0;
        else
          dequant_enable_q[bank] <= serial_valid_line_q[DEQUANT_WRITE-1] & ({pass_bank_q, dequant_block} == bank);
      end
    end
  endgenerate

  assign dequant_enable = dequant_enable_q;

  // RATE
  wire level_valid = serial_valid_line_q[LEVEL_WRITE];

  assign rate_valid = level_valid;
  assign rate_first = level_block == {(GROUP_BITS+1){1'b0}};
  assign product_load = serial_valid_line_q[LEVEL_WRITE+1] & (serial_block_line_q[LEVEL_WRITE+1] == LAST_BLOCK);
  assign term_load = serial_valid_line_q[LEVEL_WRITE+2] & (serial_block_line_q[LEVEL_WRITE+2] == LAST_BLOCK);

  // The table row is decoded in the cycle of the rate sum. The lookup itself
  // is in the quantizer's last stage, which leaves the sum room for the decode.
  generate
    for (bank = 0; bank < BLOCKS; bank = bank + 1) begin : rate_rows
      assign rate_select[bank] = (level_block == bank) & ~(pass_eight_q & level_block[GROUP_BITS]);
    end
  endgenerate

  // A level word is complete with every GROUPS-th block
  wire       level_write = level_valid & (level_block[GROUP_BITS-1:0] == LAST_TICK);
  wire       level_beat = level_block[GROUP_BITS];

  // INVERSE ENGINE
  reg                  inv_active_q;
  reg [5:0]            inv_column_q;
  reg [GROUP_BITS-1:0] inv_tick_q;
  reg                  inv_second_q;
  reg                  inv_bank_q;
  reg                  inv_short_q;
  reg [1:0]            inv_set_q;
  reg [2:0]            inv_slot_q;
  reg [2:0]            inv_result_slot_q;
  reg [5:0]            inv_tag_q;
  reg [47:0]           inv_cost_off_q;

  wire inv_go = fwd_last_line_q[INVERSE_GO] & (fwd_tick_go == {GROUP_BITS{1'b0}});
  wire [5:0] inv_last_column = inv_short_q ? 6'd15 : 6'd47;
  wire inv_column_end = inv_tick_q == LAST_TICK;
  wire inv_last = inv_column_q == inv_last_column;

  always @(posedge clk) begin
    if (reset) begin
      inv_active_q <= 1'b0;
      inv_column_q <= 6'd0;
      inv_tick_q <= {GROUP_BITS{1'b0}};
    end else if (inv_go) begin
      inv_active_q <= 1'b1;
      inv_column_q <= 6'd0;
      inv_tick_q <= {GROUP_BITS{1'b0}};
    end else if (inv_active_q) begin
      inv_tick_q <= inv_tick_q + 1'b1;
      if (inv_column_end) begin
        inv_column_q <= inv_column_q + 6'd1;
        if (inv_last)
          inv_active_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (inv_go) begin
      inv_second_q <= pass_second_q;
      inv_bank_q <= pass_bank_q;
      inv_short_q <= pass_short_q;
      inv_set_q <= pass_set_q;
      inv_slot_q <= pass_slot_q;
      inv_result_slot_q <= pass_result_slot_q;
      inv_tag_q <= pass_tag_q;
      inv_cost_off_q <= pass_cost_off_q;
    end
  end

  wire inv_issue = inv_active_q & (inv_tick_q == {GROUP_BITS{1'b0}});

  assign inv_read = inv_issue;
  assign inv_store = inv_second_q;
  assign inv_address = {inv_set_q, inv_short_q ? {2'b11, inv_column_q[3:0]} : inv_column_q};

  // Inverse event lines, one per field
  reg [INV_LINE:1]     inv_valid_line_q;
  reg [INV_LINE:1]     inv_last_line_q;
  reg [6:1]            inv_first_line_q;
  reg [3:1]            inv_bank_line_q;
  reg [GROUP_BITS-1:0] inv_tick_line_q [1:INV_LINE];
  reg [5:0]            inv_column_line_q [1:INV_LINE];

  always @(posedge clk) begin
    if (reset)
      inv_valid_line_q <= {INV_LINE{1'b0}};
    else
      inv_valid_line_q <= {inv_valid_line_q[INV_LINE-1:1], inv_active_q};
  end

  always @(posedge clk) begin
    inv_last_line_q <= {inv_last_line_q[INV_LINE-1:1], inv_last};
    inv_first_line_q <= {inv_first_line_q[5:1], inv_column_q == 6'd0};
    inv_bank_line_q <= {inv_bank_line_q[2:1], inv_bank_q};
    inv_tick_line_q[1] <= inv_tick_q;
    inv_column_line_q[1] <= inv_column_q;
    for (inv_stage = 2; inv_stage <= INV_LINE; inv_stage = inv_stage + 1) begin
      inv_tick_line_q[inv_stage] <= inv_tick_line_q[inv_stage-1];
      inv_column_line_q[inv_stage] <= inv_column_line_q[inv_stage-1];
    end
  end

  wire [GROUP_BITS-1:0] inv_tick_3 = inv_tick_line_q[3];
  wire [5:0]            inv_column_7 = inv_column_line_q[7];

  assign inv_select_group = inv_tick_line_q[2];
  assign tree_bank = inv_bank_line_q[3];
  assign tree_group = inv_tick_3;
  assign acc_first = inv_tick_line_q[4] == {GROUP_BITS{1'b0}};
  // Coefficient buffer B is read one cycle after the kernel word, so that the
  // fourth coefficient of a word is still held when the distortion unit takes it.
  assign coef_b_ren = inv_valid_line_q[1] & (inv_tick_line_q[1] == {GROUP_BITS{1'b0}}) & (inv_column_line_q[1][1:0] == 2'd0);
  assign coef_b_raddr = {inv_slot_q, inv_column_line_q[1][5:2]};
  assign dist_coef_load = inv_valid_line_q[4] & (inv_tick_line_q[4] == {GROUP_BITS{1'b0}});
  assign dist_coef_index = inv_column_line_q[4][1:0];

  // An output is complete after the last row group of its column
  wire inv_complete_6 = inv_valid_line_q[6] & (inv_tick_line_q[6] == LAST_TICK);
  wire inv_complete_7 = inv_valid_line_q[7] & (inv_tick_line_q[7] == LAST_TICK);

  assign square_valid = inv_complete_6;
  assign square_first = inv_first_line_q[6];
  assign recon_load = inv_complete_6;
  assign recon_position = inv_column_line_q[6][2:0];

  // OUTPUT CONTEXT, CAPTURED AT THE FIRST SQUARE OF EACH PASS
  reg         out_second_q;
  reg         out_short_q;
  reg [2:0]   out_result_slot_q;
  reg [5:0]   out_tag_q;
  reg [47:0]  out_cost_off_q;

  always @(posedge clk) begin
    if (inv_complete_6 & inv_first_line_q[6]) begin
      out_second_q <= inv_second_q;
      out_short_q <= inv_short_q;
      out_result_slot_q <= inv_result_slot_q;
      out_tag_q <= inv_tag_q;
      out_cost_off_q <= inv_cost_off_q;
    end
  end

  wire out_final = inv_complete_7 & inv_last_line_q[7];

  assign final_valid = out_final;
  assign final_second = out_second_q;
  assign cost_off = out_cost_off_q;

  // DECISION SIDEBAND AND SLOT RELEASE
  reg [2:0]   decision_slot_q;
  reg [5:0]   decision_tag_q;
  reg         decision_short_q;
  reg         slot_release_q;

  always @(posedge clk) begin
    if (out_final & out_second_q) begin
      decision_slot_q <= out_result_slot_q;
      decision_tag_q <= out_tag_q;
      decision_short_q <= out_short_q;
    end
  end

  always @(posedge clk) begin
    if (reset)
      slot_release_q <= 1'b0;
    else
      slot_release_q <= out_final & out_second_q;
  end

  assign decision_slot = decision_slot_q;
  assign decision_tag = decision_tag_q;
  assign decision_short = decision_short_q;
  assign slot_release = slot_release_q;

  // RESULT WRITES
  // Level words take their fixed cycle. A reconstruction word that meets one waits a
  // cycle; its first value is overwritten only GROUPS cycles later.
  reg         recon_wait_q;
  reg [2:0]   recon_word_index_q;

  wire        recon_ready = inv_complete_7 & (inv_column_7[2:0] == 3'd7);
  wire        recon_write = (recon_ready | recon_wait_q) & ~level_write;
  wire [2:0]  recon_index = recon_wait_q ? recon_word_index_q : inv_column_7[5:3];

  always @(posedge clk) begin
    if (reset)
      recon_wait_q <= 1'b0;
    else
      recon_wait_q <= recon_ready & level_write;
  end

  always @(posedge clk) begin
    if (recon_ready)
      recon_word_index_q <= inv_column_7[5:3];
  end

  wire [2:0]  recon_beat = recon_index + 3'd2;

  assign result_we = level_write | recon_write;
  assign result_waddr = level_write ? {pass_result_slot_q, pass_second_q, 2'b00, level_beat} :
                                      {out_result_slot_q, out_second_q, recon_beat};
  assign result_wdata = level_write ? level_word : recon_word;

  // DRAIN
  reg drained_q;

  always @(posedge clk) begin
    if (reset)
      drained_q <= 1'b1;
    else
      drained_q <= ~offer & ~fwd_active_q & ~inv_active_q & (fwd_valid_line_q == {INVERSE_GO{1'b0}});
  end

  assign drained = drained_q & ~desc_valid;

endmodule
