--- a/tb/echo_tb.sv
+++ b/tb/echo_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of echo_top; each run replays tests/cases/<run>/
+// Self-checking testbench of echo_top with descriptor parity; each run replays build/eco1/tests/cases/<run>/
 `timescale 1ns / 1ps
 
 module echo_tb;
@@ -8,6 +8,7 @@
   localparam int STIM_DEPTH = 4096;
   localparam int LANE_DEPTH = 4096;
   localparam real WATCHDOG_NS = 150000.0;
+  localparam string CASES = "build/eco1/tests/cases";
 
   localparam logic [3:0] OP_END = 4'd0;
   localparam logic [3:0] OP_PKT = 4'd1;
@@ -22,6 +23,7 @@
   localparam logic [3:0] OP_STRADDLE = 4'd10;
   localparam logic [3:0] OP_TEST_MODE = 4'd11;
   localparam logic [3:0] OP_BURST = 4'd12;
+  localparam logic [3:0] OP_FULL_RATE = 4'd13;
   localparam logic [3:0] OP_HEADER = 4'd15;
   localparam logic [31:0] PROGRAM_MAGIC = 32'h4543484f;
 
@@ -162,6 +164,21 @@
     end
   end
 
+  // Longest stretch of cycles with all four lanes valid
+
+  int full_rate_min = 0;
+  int full_rate_run = 0;
+  int full_rate_best = 0;
+
+  always @(negedge core_clk) begin
+    if (desc_valid === 4'b1111) begin
+      full_rate_run++;
+      if (full_rate_run > full_rate_best) full_rate_best = full_rate_run;
+    end else begin
+      full_rate_run = 0;
+    end
+  end
+
   // Epoch strobe: periodic, and one-shot pulses or bare marks queued by the program
 
   int strobe_period = 0;
@@ -227,7 +244,7 @@
 
     initial begin
       #0.1;
-      $readmemh($sformatf("tests/cases/%s/lane%0d.hex", run_name, l), expected);
+      $readmemh($sformatf("%s/%s/lane%0d.hex", CASES, run_name, l), expected);
       for (int i = 0; i < LANE_DEPTH; i++) begin
         if (expected[i][131] === 1'b1) begin
           total = i;
@@ -238,12 +255,13 @@
     end
 
     // outside desc_valid the lane holds its last descriptor, and the idle word during a core reset
+    // The channel field reads the lane number, so lanes 1 and 2 carry a parity of one.
+    localparam logic [127:0] IDLE_WORD = {12'd0, 2'(l), 79'd0, ^2'(l), 34'd0};
     logic [127:0] held = '0;
     bit held_known = 1'b0;
 
     always @(negedge core_rst_n) begin
-      held = '0;
-      held[119:114] = 6'(l);
+      held = IDLE_WORD;
       held_known = 1'b1;
     end
 
@@ -260,6 +278,64 @@
       end
     end
 
+    // Parity in every cycle of mode func, valid or not, and just after each core reset edge.
+    // The four-state simulator shows the unreset lane register as unknown until the lane's
+    // first descriptor, so those idle cycles are counted apart and not judged.
+    int parity_cycles = 0;
+    int parity_unknown = 0;
+    int releases = 0;
+    int stale_words = 0;
+    int stale_flipped = 0;
+    bit started = 1'b0;
+    bit after_release = 1'b0;
+
+    function automatic void check_parity(input string moment);
+      logic [127:0] word;
+      word = desc_data[128*l+:128];
+      if (!monitors_on || test_mode !== 1'b0) return;
+      if ($isunknown(word)) begin
+        if (!started && core_rst_n === 1'b1 && desc_valid[l] === 1'b0) parity_unknown++;
+        else fail($sformatf("lane %0d parity unknown%s: desc_data %h", l, moment, word));
+      end else if (^word[127:34] !== 1'b0) begin
+        fail($sformatf("lane %0d parity odd%s: desc_data %h", l, moment, word));
+      end else begin
+        parity_cycles++;
+      end
+    endfunction
+
+    always @(negedge core_clk) begin
+      check_parity("");
+      if (desc_valid[l] === 1'b1) begin
+        started = 1'b1;
+        after_release = 1'b0;
+      end
+
+      // the first idle cycle after a release that shows an old descriptor instead of the idle word
+      if (after_release && core_rst_n === 1'b1 && !$isunknown(desc_data[128*l+:128])
+          && desc_data[128*l+:128] !== IDLE_WORD) begin
+        stale_words++;
+        if (desc_data[128*l+34] !== IDLE_WORD[34]) stale_flipped++;
+        after_release = 1'b0;
+      end
+    end
+
+    always @(negedge core_rst_n) begin
+      #0.1;
+      check_parity(" at a core reset assertion");
+    end
+
+    always @(posedge core_rst_n) begin
+      if (monitors_on) releases++;
+      after_release = 1'b1;
+      #0.1;
+      check_parity(" at a core reset release");
+    end
+
+    function automatic void report_parity();
+      $display("lane %0d parity: %0d checks, %0d unknown before the first descriptor, old descriptor after %0d of %0d releases, %0d of them with the other parity",
+               l, parity_cycles, parity_unknown, stale_words, releases, stale_flipped);
+    endfunction
+
     function automatic void close_group();
       if (index > 0 && last_cycle - first_cycle + 1 > max_span) max_span = last_cycle - first_cycle + 1;
     endfunction
@@ -544,7 +620,7 @@
 
     if (!$value$plusargs("test=%s", run_name)) run_name = "";
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.6957;
-    $readmemh($sformatf("tests/cases/%s/stim.hex", run_name), stim);
+    $readmemh($sformatf("%s/%s/stim.hex", CASES, run_name), stim);
     if (run_name == "" || stim[0][159:156] !== OP_HEADER || stim[0][31:0] !== PROGRAM_MAGIC) begin
       fail($sformatf("no program for run '%s' (+test=NAME)", run_name));
       finish_run();
@@ -654,6 +730,8 @@
           pc += int'(command[15:8]);
         end
 
+        OP_FULL_RATE: full_rate_min = int'(data[31:0]);
+
         OP_SPAN: begin
           span_limit = int'(data[31:0]);
           span_figure = command[0];
@@ -698,6 +776,17 @@
       else $display("lane span %0d cycles", worst);
       if (worst > span_limit) fail($sformatf("an epoch took %0d cycles on one lane, limit %0d", worst, span_limit));
     end
+    if (full_rate_min != 0) begin
+      $display("all four lanes valid for %0d cycles in a row", full_rate_best);
+      if (full_rate_best < full_rate_min) begin
+        fail($sformatf("all four lanes valid for at most %0d cycles in a row, %0d required", full_rate_best,
+                       full_rate_min));
+      end
+    end
+    lane[0].report_parity();
+    lane[1].report_parity();
+    lane[2].report_parity();
+    lane[3].report_parity();
     $display("run %s: %0d packets accepted, %0d resets, descriptors %0d %0d %0d %0d, %0d dropped by resets, %0d errors",
              run_name, accepted, resets, lane[0].seen, lane[1].seen, lane[2].seen, lane[3].seen,
              lane[0].dropped + lane[1].dropped + lane[2].dropped + lane[3].dropped, errors);
