`timescale 1ns/1ps

module lfnst_scan_tb;

  localparam CHAINS = 8;
  localparam DEPTH = 8192;             // stimulus cycles kept for each chain
  localparam MAX_REPORTS = 5;

  // PORTS
  reg          clk = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         cand_ready;
  wire [143:0] res_data;
  wire         res_valid;

  lfnst dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cand_data  (72'd0),
    .cand_valid (1'b0),
    .cand_ready (cand_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // CHAINS FROM THE NETLIST
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer longest;
  integer chain;
  integer value;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "chain %0d: no length given", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "chain %0d: no inversion given", chain);
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (2 * longest + 16 > DEPTH)
      $fatal(1, "chains of %0d flops exceed the stimulus depth", longest);
  end

  // SHIFT
  // Every chain takes 2 L + 16 bits, so the first pattern is loaded and then
  // unloaded completely while the second one goes in. A bit differs from the
  // one before with a chance of 1 in 8. The logic behind the flops then
  // toggles less, and that logic sets the run time.
  reg     sent [0:CHAINS*DEPTH-1];
  reg     [31:0] state [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer cycle;
  integer cycles;
  integer failed;
  reg     want;

  initial begin
    #1;
    cycles = 2 * longest + 16;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h1234567 * (chain + 1) + 32'h9e3779b9;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain * DEPTH + cycle] = scan_in[chain] ^ (state[chain][2:0] == 3'd0);
        scan_in[chain] = sent[chain * DEPTH + cycle];
      end

      // An output bit is sampled just before the edge that would replace it
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          want = sent[chain * DEPTH + cycle - length[chain]] ^ invert[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== want) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= MAX_REPORTS)
              $display("mismatch chain %0d cycle %0d: bit %0d in came out as %b, expected %b",
                       chain, cycle, cycle - length[chain], scan_out[chain], want);
          end
        end
      end
    end

    // VERDICT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain] + 16)
        failed = failed + 1;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d chains failed", failed);
    end
  end

endmodule
