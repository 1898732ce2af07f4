`timescale 1ns/1ps

module lfnst_xprop_tb;

  localparam SHORTEST_RESET = 4;       // cycles of rst_n low
  localparam RESET_REACH = 3;          // rising edges from rst_n falling to the ports held low
  localparam READY_AFTER_RESET = 8;
  localparam RESULTS_EXPECTED = 5;
  localparam CYCLE_LIMIT = 20000;
  localparam MAX_REPORTS = 20;

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg  [71:0]  cand_data = 72'bx;
  reg          cand_valid = 1'b0;
  wire         cand_ready;
  wire [143:0] res_data;
  wire         res_valid;
  reg          res_ready = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  lfnst dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  // STATE
  integer cycle = 0;
  integer fall_edges = -1;             // rising edges since rst_n last fell
  reg     judged = 1'b0;
  integer misses = 0;
  integer checks = 0;
  integer beats_in = 0;
  integer beats_out = 0;
  integer ready_mode = 0;              // 0 low, 1 high, 2 every third cycle
  reg     emptied = 1'b0;              // no candidate sent since the last reset

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (fall_edges >= 0)
      fall_edges = fall_edges + 1;
    if (fall_edges >= RESET_REACH)
      judged = 1'b1;
  end

  task automatic miss(input string text);
    misses = misses + 1;
    if (misses <= MAX_REPORTS)
      $display("cycle %0d: %0s", cycle, text);
  endtask

  // CONTROL PORTS
  // Sampled just before each rising edge and just after it, from the edge on
  // which the first reset holds the ports.
  task automatic check_ports(input string when);
    checks = checks + 1;
    if (^cand_ready === 1'bx)
      miss($sformatf("cand_ready is %b %0s", cand_ready, when));
    if (^res_valid === 1'bx)
      miss($sformatf("res_valid is %b %0s", res_valid, when));
    if (^scan_out === 1'bx)
      miss($sformatf("scan_out is %b %0s", scan_out, when));
    if (res_valid === 1'b1 && ^res_data[130:128] === 1'bx)
      miss($sformatf("res_valid is 1 with beat number %b %0s", res_data[130:128], when));
    if (!rst_n && fall_edges >= RESET_REACH && (cand_ready !== 1'b0 || res_valid !== 1'b0))
      miss($sformatf("cand_ready %b and res_valid %b in reset %0s", cand_ready, res_valid, when));
    if (emptied && fall_edges >= RESET_REACH && res_valid !== 1'b0)
      miss($sformatf("res_valid is %b %0s, with no candidate sent since the reset", res_valid, when));
  endtask

  always @(negedge clk) begin
    #0.45;
    if (judged)
      check_ports("before the edge");
  end

  always @(posedge clk) begin
    #0.1;
    if (judged)
      check_ports("after the edge");
  end

  // RESULT STREAM
  always @(negedge clk) begin
    case (ready_mode)
      0:       res_ready = 1'b0;
      1:       res_ready = 1'b1;
      default: res_ready = cycle % 3 == 0;
    endcase
    #0.45;
    if (res_valid === 1'b1 && res_ready)
      beats_out = beats_out + 1;
  end

  // STIMULUS
  // Data is unknown whenever valid is low.
  task automatic send(input [71:0] beat);
    reg taken;
    taken = 1'b0;
    cand_valid = 1'b1;
    cand_data = beat;
    while (!taken) begin
      #0.45;
      taken = cand_ready === 1'b1;
      @(negedge clk);
    end
    beats_in = beats_in + 1;
    cand_valid = 1'b0;
    cand_data = 72'bx;
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The ports must be back within READY_AFTER_RESET cycles of rst_n rising.
  task automatic reset_engine(input integer cycles);
    integer waited;
    rst_n = 1'b0;
    fall_edges = 0;
    emptied = 1'b1;
    idle(cycles);
    rst_n = 1'b1;
    waited = 0;
    while (cand_ready !== 1'b1 && waited < READY_AFTER_RESET) begin
      @(negedge clk);
      #0.45;
      waited = waited + 1;
    end
    if (cand_ready !== 1'b1)
      miss($sformatf("cand_ready is %b %0d cycles after reset", cand_ready, waited));
    @(negedge clk);
  endtask

  function automatic [71:0] config_header(input [1:0] target, input [9:0] start, input [11:0] count);
    config_header = {2'd2, 6'd0, 32'd0, count, 2'd0, start, 6'd0, target};
  endfunction

  function automatic [71:0] config_data(input [63:0] payload);
    config_data = {2'd3, 6'd0, payload};
  endfunction

  function automatic [71:0] first_header(input short, input [1:0] set, input [5:0] tag);
    first_header = {2'd0, tag, 1'b1, short, 1'b0, set, 4'd2, 7'd30, 48'h0000_ffff_ffff};
  endfunction

  function automatic [71:0] second_header;
    second_header = {2'd0, 6'd0, 1'b0, 1'b0, 4'd0, 18'd5000, 40'd1000};
  endfunction

  function automatic [71:0] coefficients(input integer beat);
    coefficients = {2'd1, 6'd0, 16'd300 - 16'd7 * beat[15:0], 16'hff00, 16'd12 * beat[15:0], 16'd1000};
  endfunction

  task automatic candidate(input short, input [1:0] set, input [5:0] tag);
    integer beat;
    send(first_header(short, set, tag));
    send(second_header());
    for (beat = 0; beat < (short ? 4 : 12); beat = beat + 1)
      send(coefficients(beat));
    emptied = 1'b0;
  endtask

  task automatic load_stores;
    integer word;
    send(config_header(2'd2, 10'd0, 12'd4));
    for (word = 0; word < 4; word = word + 1)
      send(config_data({4{16'd171}}));
    send(config_header(2'd1, 10'd0, 12'd64));
    for (word = 0; word < 64; word = word + 1)
      send(config_data({16'd40, 16'd30, 16'd20, 16'd10}));

    // set 0 in both stores, long and short kernels
    for (word = 0; word < 2; word = word + 1) begin
      send(config_header(2'd0, word ? 10'd256 : 10'd0, 12'd128));
      repeat (128)
        send(config_data({8{8'h13}}));
    end
  endtask

  // SEQUENCE
  integer waited;

  initial begin
    // power-up with every register unknown and res_ready low, then the shortest reset
    idle(3);
    reset_engine(SHORTEST_RESET);
    idle(10);

    // stores never loaded, so the datapath carries unknowns
    ready_mode = 1;
    candidate(1'b0, 2'd0, 6'd1);
    candidate(1'b1, 2'd1, 6'd2);
    idle(700);

    // loaded stores, then results held back and a reset in mid-result
    load_stores;
    ready_mode = 2;
    candidate(1'b0, 2'd0, 6'd3);
    ready_mode = 0;
    candidate(1'b1, 2'd0, 6'd4);
    waited = 0;
    while (res_valid !== 1'b1 && waited < 1000) begin
      idle(1);
      waited = waited + 1;
    end
    idle(5);
    if (res_valid !== 1'b1)
      miss($sformatf("res_valid is %b where the reset in mid-result should land", res_valid));
    reset_engine(SHORTEST_RESET);

    // in mid-candidate and in mid-configuration, each followed by a transfer in the first cycle allowed
    send(first_header(1'b0, 2'd0, 6'd5));
    send(second_header());
    send(coefficients(0));
    reset_engine(SHORTEST_RESET);
    ready_mode = 1;
    candidate(1'b0, 2'd0, 6'd6);
    idle(700);
    send(config_header(2'd1, 10'd0, 12'd4));
    send(config_data(64'd0));
    reset_engine(SHORTEST_RESET);
    candidate(1'b1, 2'd0, 6'd7);
    candidate(1'b0, 2'd0, 6'd8);
    idle(800);
    conclude();
  end

  // WATCHDOG
  always @(posedge clk)
    if (cycle > CYCLE_LIMIT) begin
      miss($sformatf("time-out with %0d beats sent", beats_in));
      conclude();
    end

  // VERDICT
  task automatic conclude;
    $display("%0d cycles, %0d beats in, %0d result beats out, %0d port checks, %0d misses",
             cycle, beats_in, beats_out, checks, misses);
    if (beats_out < 8 * RESULTS_EXPECTED)
      miss($sformatf("%0d result beats, at least %0d expected", beats_out, 8 * RESULTS_EXPECTED));
    if (misses == 0) begin
      $display("XPROP PASS");
      $finish;
    end else begin
      $display("XPROP FAIL");
      $fatal(1, "control ports unknown or active after reset");
    end
  endtask

endmodule
