// Directed test of short candidates: interval, latency alone and behind long candidates.
`ifndef LFNST_TOP
`define LFNST_TOP lfnst
`endif

module lfnst_short_tb;

  parameter LANES = 4;

  // SCHEDULE FIGURES
  localparam ROWS = 16 / LANES;                   // P
  localparam SHORT_PASS = 16 * ROWS;
  localparam Q = LANES == 8 ? 9 : 11;
  localparam SHORT_INTERVAL = 512 / LANES;
  localparam START_LIMIT = 4;                      // last beat to forward start, start promise
  localparam TAIL = LANES == 8 ? 8 : 6;            // inverse pass end to first result beat
  localparam SHORT_LATENCY = START_LIMIT + 3 * SHORT_PASS + Q + TAIL;
  localparam LATENCY_WINDOW = 3 * 768 / LANES + 32;

  // STIMULUS FORMAT
  localparam OP_END = 4'd0;
  localparam OP_BEAT = 4'd1;
  localparam OP_DRAIN = 4'd3;
  localparam OP_WAIT = 4'd4;
  localparam NO_RESULT = 16'hffff;
  localparam FLAG_MEASURE = 1;
  localparam FLAG_ALONE = 2;
  localparam FLAG_BEHIND_LONG = 4;
  localparam FLAG_BEHIND_SHORT = 8;

  localparam STIMULUS_DEPTH = 4096;
  localparam EXPECTED_DEPTH = 2048;
  localparam QUEUE_DEPTH = 16;
  localparam CYCLE_LIMIT = 200000;

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [71:0]  cand_data = 72'd0;
  reg          cand_valid = 1'b0;
  wire         cand_ready;
  wire [143:0] res_data;
  wire         res_valid;
  reg          res_ready = 1'b0;
  wire [7:0]   scan_out;

  `LFNST_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  // RUN SETTINGS
  reg [127:0] stimulus [0:STIMULUS_DEPTH-1];
  reg [143:0] expected [0:EXPECTED_DEPTH-1];
  string  cases;
  string  test;
  string  ready_mode;
  reg [31:0] random_state;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "build/short";
    if (!$value$plusargs("test=%s", test))
      test = "short_mixed";
    if (!$value$plusargs("ready=%s", ready_mode))
      ready_mode = "high";
    $readmemh({cases, "/", test, "_stimulus.hex"}, stimulus);
    $readmemh({cases, "/", test, "_expected.hex"}, expected);
    random_state = 32'h2545f491;
    $display("run %0s at %0d lanes: res_ready %0s, short latency figure %0d, short interval figure %0d",
             test, LANES, ready_mode, SHORT_LATENCY, SHORT_INTERVAL);
  end

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    next_random = value ^ (value << 5);
  endfunction

  // STATE
  integer cycle = 0;
  integer errors = 0;
  integer pointer = 0;
  integer wait_left = -1;
  integer last_ready_low = 0;
  integer stall_left = 0;
  reg     ready_open = 1'b1;

  integer queue_number [0:QUEUE_DEPTH-1];
  integer queue_edge [0:QUEUE_DEPTH-1];
  integer queue_flags [0:QUEUE_DEPTH-1];
  integer queue_head = 0;
  integer queue_count = 0;
  integer head_beats = 0;

  integer results_checked = 0;
  integer measured [0:3];
  integer worst [0:3];
  integer measure_first = -1;
  integer measure_last = -1;
  integer measure_count = 0;
  integer most_outstanding = 0;
  integer k;

  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      measured[k] = 0;
      worst[k] = 0;
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 12)
      $display("ERROR cycle %0d: %0s", cycle, text);
  endtask

  // CLASSES
  function automatic integer class_of(input integer flags);
    if (flags & FLAG_ALONE)
      class_of = 1;
    else if (flags & FLAG_BEHIND_LONG)
      class_of = 2;
    else if (flags & FLAG_BEHIND_SHORT)
      class_of = 3;
    else
      class_of = 0;
  endfunction

  function automatic string class_name(input integer index);
    case (index)
      1: class_name = "short alone";
      2: class_name = "short behind long";
      3: class_name = "short behind short";
      default: class_name = "long";
    endcase
  endfunction

  // CYCLE
  // Inputs change at the falling edge, and the transfers of the coming rising edge
  // are worked out from the values then.
  reg [127:0] entry;
  reg [3:0]   op;
  reg         drive_valid;
  reg         drive_ready;
  reg         cand_taken;
  reg         res_taken;
  integer     latency;
  integer     number;
  integer     kind;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle == 12)
      rst_n = 1'b1;
    entry = stimulus[pointer];
    op = entry[99:96];

    // STIMULUS
    drive_valid = 1'b0;
    if (rst_n) begin
      case (op)
        OP_BEAT:
          drive_valid = 1'b1;
        OP_DRAIN:
          if (queue_count == 0)
            pointer = pointer + 1;
        OP_WAIT: begin
          if (wait_left < 0)
            wait_left = entry[95:80];
          if (wait_left == 0) begin
            wait_left = -1;
            pointer = pointer + 1;
          end else begin
            wait_left = wait_left - 1;
          end
        end
        default:
          if (queue_count == 0)
            conclude();
      endcase
    end

    // RESULT READY
    random_state = next_random(random_state);
    if (ready_mode == "random") begin
      drive_ready = random_state[6:0] < 7'd77;
    end else if (ready_mode == "stall") begin
      // closed long enough to fill the result slots, then open
      if (stall_left == 0) begin
        ready_open = ~ready_open;
        stall_left = ready_open ? 300 + random_state[7:0] : 1200 + random_state[9:0];
      end
      stall_left = stall_left - 1;
      drive_ready = ready_open;
    end else begin
      drive_ready = 1'b1;
    end
    if (!rst_n)
      drive_ready = 1'b0;
    if (!drive_ready)
      last_ready_low = cycle;

    // TRANSFERS AT THE NEXT RISING EDGE
    cand_taken = drive_valid && cand_ready === 1'b1;
    res_taken = drive_ready && res_valid === 1'b1;

    if (res_taken) begin
      if (queue_count == 0) begin
        fail("result beat with no candidate outstanding");
      end else begin
        number = queue_number[queue_head];
        if (res_data !== expected[number * 8 + head_beats])
          fail($sformatf("result %0d beat %0d: want %036h got %036h", number, head_beats,
                         expected[number * 8 + head_beats], res_data));
        if (head_beats == 0 && last_ready_low < queue_edge[queue_head] - LATENCY_WINDOW) begin
          latency = cycle - queue_edge[queue_head];
          kind = class_of(queue_flags[queue_head]);
          measured[kind] = measured[kind] + 1;
          if (latency > worst[kind])
            worst[kind] = latency;
          if (kind != 0 && latency > SHORT_LATENCY)
            fail($sformatf("result %0d, %0s: latency %0d cycles, figure %0d", number, class_name(kind), latency, SHORT_LATENCY));
        end
        head_beats = head_beats + 1;
        if (head_beats == 8) begin
          head_beats = 0;
          queue_head = (queue_head + 1) % QUEUE_DEPTH;
          queue_count = queue_count - 1;
          results_checked = results_checked + 1;
        end
      end
    end

    if (cand_taken) begin
      if (entry[119:104] != NO_RESULT) begin
        queue_number[(queue_head + queue_count) % QUEUE_DEPTH] = entry[119:104];
        queue_edge[(queue_head + queue_count) % QUEUE_DEPTH] = cycle;
        queue_flags[(queue_head + queue_count) % QUEUE_DEPTH] = entry[103:100];
        queue_count = queue_count + 1;
        if (queue_count > most_outstanding)
          most_outstanding = queue_count;
        if (entry[100]) begin
          if (measure_first < 0)
            measure_first = cycle;
          measure_last = cycle;
          measure_count = measure_count + 1;
        end
      end
      pointer = pointer + 1;
    end

    cand_valid = drive_valid;
    cand_data = drive_valid ? entry[71:0] : {next_random(random_state), next_random(~random_state), 8'h5a};
    res_ready = drive_ready;

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("time-out at stimulus entry %0d with %0d results outstanding", pointer, queue_count));
      conclude();
    end
  end

  // VERDICT
  // The interval is the mean spacing of the last-beat transfers of the marked
  // candidates. A latency counts only with res_ready high from LATENCY_WINDOW
  // cycles before the last beat on, as the bound is defined.
  task automatic conclude();
    integer want;
    want = entry[95:80];
    if (results_checked != want)
      fail($sformatf("%0d results checked, %0d expected", results_checked, want));
    if (ready_mode == "stall" && most_outstanding < 8)
      fail($sformatf("the result slots never filled: at most %0d candidates outstanding", most_outstanding));
    if (ready_mode == "high") begin
      for (k = 1; k < 4; k = k + 1)
        if (test == "short_mixed" && k < 3 && measured[k] == 0)
          fail($sformatf("no %0s candidate measured", class_name(k)));
      if (measured[0] + measured[1] + measured[2] + measured[3] != results_checked)
        fail("a latency went unmeasured with res_ready high");
    end
    for (k = 0; k < 4; k = k + 1)
      if (measured[k] > 0)
        $display("SHORT latency %0s: worst %0d cycles over %0d candidates", class_name(k), worst[k], measured[k]);
    if (measure_count > 1) begin
      if ((measure_last - measure_first) % (measure_count - 1) == 0)
        $display("SHORT interval: %0d cycles over %0d candidates", (measure_last - measure_first) / (measure_count - 1), measure_count);
      else
        $display("SHORT interval: %0.2f cycles over %0d candidates", (measure_last - measure_first) * 1.0 / (measure_count - 1), measure_count);
      if (measure_last - measure_first > SHORT_INTERVAL * (measure_count - 1))
        fail($sformatf("short interval above the figure of %0d cycles", SHORT_INTERVAL));
    end else if (test == "short_stream") begin
      fail("no short interval measured");
    end
    $display("%0s: %0d cycles, %0d results checked, most outstanding %0d", test, cycle, results_checked, most_outstanding);
    if (errors == 0)
      $display("SHORT PASS");
    else
      $display("SHORT FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
