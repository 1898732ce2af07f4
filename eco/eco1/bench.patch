diff -ruN a/tb/lfnst_tb.sv b/tb/lfnst_tb.sv
--- a/tb/lfnst_tb.sv	2026-12-22 20:47:54.619973393 +0000
+++ b/tb/lfnst_tb.sv	2026-12-22 21:20:06.110448913 +0000
@@ -67,32 +67,54 @@
   // RUN SETTINGS
   reg [127:0] stimulus [0:STIMULUS_DEPTH-1];
   reg [143:0] expected [0:EXPECTED_DEPTH-1];
+  string  cases;
   string  test;
+  string  then_test;
+  string  cases_run;
   string  ready_mode;
   integer gap_percent;
   integer seed;
   reg     started = 1'b0;
+  reg [31:0] random_state;
 
   initial begin
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    if (!$value$plusargs("then=%s", then_test))
+      then_test = "";
     if (!$value$plusargs("ready=%s", ready_mode))
       ready_mode = "high";
     if (!$value$plusargs("gaps=%d", gap_percent))
       gap_percent = 0;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    $readmemh({"tests/cases/", test, "_stimulus.hex"}, stimulus);
-    $readmemh({"tests/cases/", test, "_expected.hex"}, expected);
-    $display("run %0s: res_ready %0s, candidate gaps %0d%%, seed %0d", test, ready_mode, gap_percent, seed);
+    load_cases();
     random_state = 32'h9e3779b9 ^ seed;
     started = 1'b1;
   end
 
+  // CASE FILES
+  // Both arrays are cleared first, so that a missing file cannot leave the
+  // entries of an earlier case in place.
+  task automatic load_cases();
+    integer index;
+    for (index = 0; index < STIMULUS_DEPTH; index = index + 1)
+      stimulus[index] = 128'd0;
+    for (index = 0; index < EXPECTED_DEPTH; index = index + 1)
+      expected[index] = 144'd0;
+    $readmemh({cases, "/", test, "_stimulus.hex"}, stimulus);
+    $readmemh({cases, "/", test, "_expected.hex"}, expected);
+    if (cases_run == "")
+      cases_run = test;
+    else
+      cases_run = {cases_run, " then ", test};
+    $display("run %0s: res_ready %0s, candidate gaps %0d%%, seed %0d", test, ready_mode, gap_percent, seed);
+  endtask
+
   // RANDOM NUMBERS
   // Our own generator, so that a run is the same on every simulator and start state.
-  reg [31:0] random_state;
-
   function automatic [31:0] next_random(input [31:0] state);
     reg [31:0] value;
     value = state;
@@ -158,6 +180,7 @@
   reg [143:0] previous_data = 144'd0;
   reg         finishing = 1'b0;
   integer     finish_left = 0;
+  integer     case_first_result = 0;   // results checked before the current case
 
   // REPORTING
   task automatic fail(input string text);
@@ -497,10 +520,36 @@
                      cycle - last_progress, queue_count, pointer));
       conclude();
     end
-    if (finishing && finish_left == 0)
-      conclude();
+    if (finishing && finish_left == 0) begin
+      if (then_test != "")
+        next_case();
+      else
+        conclude();
+    end
   end
 
+  // NEXT CASE
+  // The engine keeps running, and the next case begins with its own configuration.
+  task automatic next_case();
+    check_case();
+    test = then_test;
+    then_test = "";
+    load_cases();
+    case_first_result = results_checked;
+    pointer = 0;
+    entry_loaded = 1'b0;
+    finishing = 1'b0;
+  endtask
+
+  task automatic check_case();
+    integer minimum;
+    minimum = stimulus[pointer][95:80];
+    if (queue_count != 0)
+      fail($sformatf("%0d results never came", queue_count));
+    if (results_checked - case_first_result < minimum || results_checked == case_first_result)
+      fail($sformatf("%0d results of %0s checked, at least %0d expected", results_checked - case_first_result, test, minimum));
+  endtask
+
   // VERDICT
   // candidate_interval_cycles is the mean spacing of the last-beat transfers of the marked candidates:
   // (edge of the last one - edge of the first one) / (marked candidates - 1). The marked candidates are
@@ -510,12 +559,7 @@
   // its last beat on, of the edges from its last-beat transfer to its first result-beat transfer.
   task automatic conclude();
     real    interval;
-    integer minimum;
-    minimum = stimulus[pointer][95:80];
-    if (queue_count != 0)
-      fail($sformatf("%0d results never came", queue_count));
-    if (results_checked < minimum || results_checked == 0)
-      fail($sformatf("%0d results checked, at least %0d expected", results_checked, minimum));
+    check_case();
     if (ready_mode == "stall") begin
       if (pending_most < RESULT_SLOTS)
         fail($sformatf("the queue never filled under result back-pressure: at most %0d candidates outstanding", pending_most));
@@ -523,7 +567,7 @@
         fail($sformatf("cand_ready never stayed low under result back-pressure: longest stall %0d cycles", stall_longest));
     end
     $display("%0s: %0d cycles, %0d beats sent, %0d candidates, %0d results (%0d beats) checked, %0d resets, most outstanding %0d, longest cand_ready stall %0d, of other beats %0d",
-             test, cycle, beats_sent, candidates_sent, results_checked, beats_checked, resets_done, pending_most, stall_longest, other_longest);
+             cases_run, cycle, beats_sent, candidates_sent, results_checked, beats_checked, resets_done, pending_most, stall_longest, other_longest);
     if (latency_count > 0)
       $display("worst latency %0d cycles over %0d candidates", worst_latency, latency_count);
     if (test == "workload") begin
