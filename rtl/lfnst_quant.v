// Quantizer and dequantizer: rounding in every lane, then LANES/2 units of U rows per cycle.
module lfnst_quant #(
  parameter LANES = 8,
  parameter GROUP_BITS = (LANES == 8) ? 1 : 2
) (
  input                        clk,
  input                        scan_en,
  input  [LANES*22-1:0]        acc_sum,          // bits 28:7 of the accumulators
  input  [LANES*22-1:0]        acc_carry,
  input  [LANES-1:0]           acc_low_carry,    // carry into bit 7
  input  [16/LANES-1:0]        hold_enable,      // row group taken from the accumulators
  input  [GROUP_BITS:0]        block,            // block of LANES/2 rows entering stage 2
  input  [32/LANES-1:0]        block_select,     // the same block, one-hot
  input                        eight,            // rows 8 to 15 give zero
  input  [14:0]                scale,            // QS
  input  [5:0]                 scale_shift,      // 5 + s - r, so that l = ((a QS >> shift) + f) >> 9
  input  [6:0]                 dequant_scale,    // IQS
  input  [3:0]                 dequant_shift,    // left by min(e, 10), or right by -e
  input                        dequant_down,     // e < 0
  input  [7:0]                 round_positive,   // 2^(-e-1) when e < 0
  input  [7:0]                 round_negative,   // 2^(-e-1) - 1 when e < 0
  input  [143:0]               offsets,
  input  [3071:0]              rate_table,
  output [LANES/2*16-1:0]      dequant_value,    // two's complement, from stage 6
  output [127:0]               level_word,       // eight levels of one result beat
  output [191:0]               rate_entries      // per unit and block, the entry of its level class
);

  localparam GROUPS = 16 / LANES;
  localparam UNITS = LANES / 2;
  localparam BLOCKS = 2 * GROUPS;

  genvar lane;
  genvar group;
  genvar unit;
  genvar index;

  // STAGE 1: ROUND, ONE ROW PER LANE
  // The rounded values of a pass are held per row until the units take them. The
  // limits are found here and applied as a row leaves its register, so that the
  // 16-bit limit select does not follow the add.
  wire [15:0] held [0:15];

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : groups
      wire gated_clk;

      lfnst_clock_gate gate (
        .clk(clk),
        .enable(hold_enable[group]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
        reg [15:0] hold_s1_q;
        reg        over_positive_s1_q;
        reg        over_negative_s1_q;

        wire [21:0] total = acc_sum[lane*22 +: 22] + acc_carry[lane*22 +: 22] + {21'd0, acc_low_carry[lane]};

        always @(posedge gated_clk) begin
          hold_s1_q <= total[15:0];
          over_positive_s1_q <= ~total[21] & (total[20:15] != 6'b000000);
          over_negative_s1_q <= total[21] & (total[20:15] != 6'b111111);
        end

        assign held[group*LANES + lane] = over_positive_s1_q ? 16'h7fff : (over_negative_s1_q ? 16'h8000 : hold_s1_q);
      end
    end
  endgenerate

  // UNITS
  wire [UNITS*16-1:0] level;

  generate
    for (unit = 0; unit < UNITS; unit = unit + 1) begin : units

      // Rows of this unit, one per block
      wire [15:0] unit_rows [0:BLOCKS-1];
      wire [8:0]  unit_offsets [0:BLOCKS-1];

      for (index = 0; index < BLOCKS; index = index + 1) begin : rows
        assign unit_rows[index] = held[index*UNITS + unit];
        assign unit_offsets[index] = offsets[(index*UNITS + unit)*9 +: 9];
      end

      // STAGE 2: SCALE PRODUCT
      // |y| QS is formed as y QS with every digit negated for negative y, which needs
      // no magnitude ahead of the rows. Four rows are kept, and the last two compressor
      // levels follow in stage 3.
      reg [4*30-1:0] product_rows_s2_q;
      reg            negative_s2_q;
      reg            zero_s2_q;
      reg [8:0]      offset_s2_q;

      reg [15:0] value;
      reg [8:0]  offset;
      integer    position;

      always @(*) begin
        value = 16'd0;
        offset = 9'd0;
        for (position = 0; position < BLOCKS; position = position + 1) begin
          value = value | (unit_rows[position] & {16{block_select[position]}});
          offset = offset | (unit_offsets[position] & {9{block_select[position]}});
        end
      end

      wire negative = value[15];
      wire [9*30-1:0] scale_rows;
      wire [4*30-1:0] scale_reduced;

      lfnst_booth #(
        .MULTIPLIER_WIDTH(16),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(30)
      ) scale_booth (
        .multiplier({1'b0, scale}),
        .multiplicand(value),
        .negate(negative),
        .rows(scale_rows)
      );

      lfnst_csa_tree #(
        .WIDTH(30),
        .COUNT(9),
        .ROWS(4)
      ) scale_tree (
        .operands(scale_rows),
        .reduced(scale_reduced)
      );

      always @(posedge clk) begin
        product_rows_s2_q <= scale_reduced;
        negative_s2_q <= negative;
        zero_s2_q <= eight & block[GROUP_BITS];
        offset_s2_q <= offset;
      end

      // STAGE 3: PRODUCT AND SHIFT
      reg [29:0] scaled_s3_q;
      reg        negative_s3_q;
      reg        zero_s3_q;
      reg [8:0]  offset_s3_q;

      wire [29:0] product_sum;
      wire [29:0] product_carry;

      lfnst_csa_tree #(
        .WIDTH(30),
        .COUNT(4)
      ) scale_final (
        .operands(product_rows_s2_q),
        .reduced({product_carry, product_sum})
      );

      wire [29:0] product = product_sum + product_carry;

      always @(posedge clk) begin
        scaled_s3_q <= product >> scale_shift;
        negative_s3_q <= negative_s2_q;
        zero_s3_q <= zero_s2_q;
        offset_s3_q <= offset_s2_q;
      end

      // STAGE 4: OFFSET, LIMIT AND DEQUANTIZATION ROWS
      // The offset carry into bit 9 enters the dequantization product as one more row,
      // so the level increment stays off the product path. A base of 7fff with a carry
      // keeps 7fff as multiplier and only loses the increment, so the multiplier does
      // not wait for the carry.
      reg [2*23-1:0] dequant_rows_s4_q;
      reg [14:0]     level_s4_q;
      reg            negative_s4_q;

      wire [9:0]  offset_total = {1'b0, scaled_s3_q[8:0]} + {1'b0, offset_s3_q};
      wire        offset_carry = offset_total[9];
      wire [20:0] level_base = scaled_s3_q[29:9];
      wire        limit_base = level_base[20:15] != 6'd0;
      wire        limit = limit_base | ((level_base[14:0] == 15'h7fff) & offset_carry);
      wire [14:0] multiplier = zero_s3_q ? 15'd0 : (limit_base ? 15'h7fff : level_base[14:0]);
      wire        increment = ~zero_s3_q & ~limit & offset_carry;
      wire [14:0] level_value = multiplier + {14'd0, increment};

      wire [5*23-1:0] dequant_rows;
      wire [2*23-1:0] dequant_reduced;
      wire [22:0]     increment_row = increment ? {16'd0, dequant_scale} : 23'd0;
      wire [22:0]     round_row = {15'd0, negative_s3_q ? round_negative : round_positive};

      lfnst_booth #(
        .MULTIPLIER_WIDTH(8),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(23)
      ) dequant_booth (
        .multiplier({1'b0, dequant_scale}),
        .multiplicand({1'b0, multiplier}),
        .negate(1'b0),
        .rows(dequant_rows)
      );

      lfnst_csa_tree #(
        .WIDTH(23),
        .COUNT(7)
      ) dequant_tree (
        .operands({round_row, increment_row, dequant_rows}),
        .reduced(dequant_reduced)
      );

      always @(posedge clk) begin
        dequant_rows_s4_q <= dequant_reduced;
        level_s4_q <= level_value;
        negative_s4_q <= negative_s3_q;
      end

      // STAGE 5: DEQUANTIZATION PRODUCT, SHIFT AND SATURATION
      // The magnitude is limited here, and its sign is applied on the way to the
      // dequantized-value banks.
      reg [15:0] dequant_s5_q;
      reg [14:0] level_s5_q;
      reg        negative_s5_q;

      wire [22:0] dequant_total = dequant_rows_s4_q[22:0] + dequant_rows_s4_q[45:23];
      wire [32:0] dequant_scaled = dequant_down ? {10'd0, dequant_total >> dequant_shift} : {10'd0, dequant_total} << dequant_shift;

      wire dequant_high = dequant_scaled[32:16] != 17'd0;
      wire saturate_positive = dequant_high | dequant_scaled[15];
      wire saturate_negative = dequant_high | (dequant_scaled[15] & (dequant_scaled[14:0] != 15'd0));
      wire saturate = negative_s4_q ? saturate_negative : saturate_positive;

      always @(posedge clk) begin
        dequant_s5_q <= saturate ? (negative_s4_q ? 16'h8000 : 16'h7fff) : dequant_scaled[15:0];
        level_s5_q <= level_s4_q;
        negative_s5_q <= negative_s4_q;
      end

      // STAGE 6: SIGNED LEVEL AND RATE ENTRIES
      reg [15:0]          level_s6_q;
      reg [BLOCKS*12-1:0] rate_entries_s6_q;

      assign dequant_value[unit*16 +: 16] = negative_s5_q ? 16'd0 - dequant_s5_q : dequant_s5_q;

      // Every table row of the unit is read at the level's class, and the cost unit
      // picks the row. Splitting the lookup there balances this stage against the
      // rate sum.
      wire [15:0] level_class;

      for (index = 0; index < 16; index = index + 1) begin : classes
        assign level_class[index] = (index == 15) ? (level_s5_q >= 15'd15) : (level_s5_q == index);
      end

      reg [BLOCKS*12-1:0] row_entries;
      integer             row;
      integer             column;

      always @(*) begin
        row_entries = {BLOCKS*12{1'b0}};
        for (row = 0; row < BLOCKS; row = row + 1)
          for (column = 0; column < 16; column = column + 1)
            row_entries[row*12 +: 12] = row_entries[row*12 +: 12] | (rate_table[((row*UNITS + unit)*16 + column)*12 +: 12] & {12{level_class[column]}});
      end

      always @(posedge clk) begin
        level_s6_q <= negative_s5_q ? -{1'b0, level_s5_q} : {1'b0, level_s5_q};
        rate_entries_s6_q <= row_entries;
      end

      assign level[unit*16 +: 16] = level_s6_q;
      assign rate_entries[unit*BLOCKS*12 +: BLOCKS*12] = rate_entries_s6_q;
    end
  endgenerate

  // LEVEL WORD
  // A result beat spans GROUPS blocks, so the earlier ones are held.
  reg [(GROUPS-1)*UNITS*16-1:0] level_hold_q;

  generate
    if (GROUPS == 2) begin : pair
      always @(posedge clk) begin
        level_hold_q <= level;
      end
    end else begin : chain
      always @(posedge clk) begin
        level_hold_q <= {level, level_hold_q[(GROUPS-1)*UNITS*16-1:UNITS*16]};
      end
    end
  endgenerate

  assign level_word = {level, level_hold_q};

endmodule
