// Output formatter: decision queue, result buffer reads and result beats.
module lfnst_formatter (
  input          clk,
  input          reset,
  input          scan_en,

  // decisions from the core
  input          decision_valid,
  input  [2:0]   decision_slot,
  input  [5:0]   decision_tag,
  input  [1:0]   decision_index,
  input  [47:0]  decision_cost,
  input          decision_short,
  output         result_release,

  // result buffer reads
  output         read_enable,
  output [6:0]   read_address,
  input          read_granted,
  input  [127:0] read_data,

  // result stream
  output [143:0] res_data,
  output         res_valid,
  input          res_ready
);

  // DECISION QUEUE
  // Result-slot credits in the core keep at most eight decisions outstanding
  reg [2:0]  slot_q  [0:7];
  reg [5:0]  tag_q   [0:7];
  reg [1:0]  index_q [0:7];
  reg [47:0] cost_q  [0:7];
  reg        short_q [0:7];

  reg [3:0]  write_pointer_q;
  reg [3:0]  read_pointer_q;
  reg [3:0]  out_pointer_q;

  always @(posedge clk) begin
    if (decision_valid) begin
      slot_q[write_pointer_q[2:0]]  <= decision_slot;
      tag_q[write_pointer_q[2:0]]   <= decision_tag;
      index_q[write_pointer_q[2:0]] <= decision_index;
      cost_q[write_pointer_q[2:0]]  <= decision_cost;
      short_q[write_pointer_q[2:0]] <= decision_short;
    end
  end

  // READ ISSUE
  // pending counts reads granted and not yet sent. At two, a returning word
  // always finds the buffer's output register free, since that register holds
  // it until the output register takes it.
  reg [2:0] read_beat_q;
  reg [1:0] pending_q;

  wire [2:0] read_slot   = slot_q[read_pointer_q[2:0]];
  wire       read_second = index_q[read_pointer_q[2:0]] == 2'd2;

  assign read_enable  = read_pointer_q != write_pointer_q & ~pending_q[1];
  assign read_address = {read_slot, read_second, read_beat_q};

  wire granted = read_enable & read_granted;

  // RETURN PATH
  // Data reaches the buffer's output register two cycles after the grant
  reg returned_1_q;
  reg returned_2_q;
  reg held_q;

  reg          res_valid_q;
  reg  [143:0] res_data_q;

  wire transfer  = res_valid & res_ready;
  wire out_free  = ~res_valid_q | res_ready;
  wire available = returned_2_q | held_q;
  wire take      = available & out_free & ~reset;

  // BEAT PACKING
  reg [2:0] out_beat_q;

  wire [2:0]  out_entry = out_pointer_q[2:0];
  wire [5:0]  out_tag   = tag_q[out_entry];
  wire [1:0]  out_index = index_q[out_entry];
  wire [47:0] out_cost  = cost_q[out_entry];
  wire        out_short = short_q[out_entry];

  // Index 0 carries no levels, and a short candidate has 16 reconstructions
  wire out_zero = out_index == 2'd0 | (out_short & out_beat_q[2]);

  wire [5:0] cost_field = out_cost[out_beat_q * 6 +: 6];

  reg [6:0] out_field;

  always @(*) begin
    case (out_beat_q)
      3'd0:    out_field = {1'b0, out_tag};
      3'd1:    out_field = {5'd0, out_index};
      default: out_field = 7'd0;
    endcase
  end

  wire [15:0]  sideband    = {out_field, cost_field, out_beat_q};
  wire [127:0] out_payload = read_data & {128{~out_zero}};

  // The gate below decides when these load, which keeps res_ready off the
  // data path. Idle cycles show zeros on res_data.
  wire         loading    = available & ~reset;
  wire [143:0] beat_value = {sideband, out_payload} & {144{loading}};

  // OUTPUT REGISTERS
  // The gate runs during reset so that res_valid_q is cleared
  wire out_enable = reset | (out_free & (available | res_valid_q));
  wire out_clk;

  lfnst_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    res_valid_q <= loading;
    res_data_q  <= beat_value;
  end

  assign res_valid = res_valid_q & ~reset;
  assign res_data  = res_data_q;

  // RELEASE
  reg release_q;

  always @(posedge clk) begin
    if (reset)
      release_q <= 1'b0;
    else
      release_q <= transfer & res_data_q[130:128] == 3'd7;
  end

  assign result_release = release_q;

  // CONTROL
  always @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 4'd0;
      read_pointer_q  <= 4'd0;
      out_pointer_q   <= 4'd0;
      read_beat_q     <= 3'd0;
      pending_q       <= 2'd0;
      returned_1_q    <= 1'b0;
      returned_2_q    <= 1'b0;
      held_q          <= 1'b0;
      out_beat_q      <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + {3'd0, decision_valid};
      if (granted) begin
        read_beat_q <= read_beat_q + 3'd1;
        if (read_beat_q == 3'd7)
          read_pointer_q <= read_pointer_q + 4'd1;
      end
      pending_q    <= pending_q + {1'b0, granted} - {1'b0, transfer};
      returned_1_q <= granted;
      returned_2_q <= returned_1_q;
      held_q       <= available & ~take;
      if (take) begin
        out_beat_q <= out_beat_q + 3'd1;
        if (out_beat_q == 3'd7)
          out_pointer_q <= out_pointer_q + 4'd1;
      end
    end
  end

endmodule
