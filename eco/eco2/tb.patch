--- a/tb/echo_tb.sv
+++ b/tb/echo_tb.sv
@@ -1,4 +1,5 @@
-// Self-checking testbench of echo_top; each run replays tests/cases/<run>/
+// Self-checking testbench of echo_top with the exact mute of eco2; each run replays
+// build/eco2/tests/cases/<run>/, or <dir>/<run>/ with +cases=<dir>
 `timescale 1ns / 1ps
 
 module echo_tb;
@@ -8,7 +9,7 @@
   localparam int STIM_DEPTH = 8192;
   localparam int LANE_DEPTH = 8192;
   localparam real WATCHDOG_NS = 150000.0;
-  localparam string CASES = "tests/cases";
+  localparam string CASES = "build/eco2/tests/cases";
 
   localparam logic [3:0] OP_END = 4'd0;
   localparam logic [3:0] OP_PKT = 4'd1;
@@ -67,6 +68,7 @@
   // Run selection
 
   string run_name;
+  string cases_dir = CASES;
   real core_period = 8.6957;
   logic [159:0] stim [STIM_DEPTH];
 
@@ -194,6 +196,120 @@
     end
   end
 
+  // Mute (eco2): a normal replica whose attenuation is 0 must have gain 0. The bench tells
+  // such replicas on its own, from the profile writes that it sends and its epoch marks,
+  // whatever the expected descriptors say. A write is pending until the first mark at least
+  // MUTE_SETTLE cycles after its acceptance; a mark sooner than that may or may not take it,
+  // so the pair is not judged until the next mark. A descriptor within MUTE_LAG cycles of the
+  // mark that changed its pair may still carry the old profile, and one issued after the end
+  // of the shortest epoch length since the last mark may carry the pending profile, because
+  // the timebase starts epochs without a mark. A replica is judged muted only when every
+  // profile that it may carry has attenuation 0. A core reset forgets every profile.
+
+  localparam int MUTE_PAIRS = 48 * 8;
+  localparam int MUTE_SETTLE = 48;
+  localparam int MUTE_LAG = 32;
+  localparam int MUTE_ISSUE = 14;
+  localparam int MUTE_BURST = 256;
+
+  int mute_now [MUTE_PAIRS];
+  int mute_before [MUTE_PAIRS];
+  int mute_changed [MUTE_PAIRS];
+  int mute_pending [MUTE_PAIRS];
+  int mute_pending_at [MUTE_PAIRS];
+  int mute_last_mark = 0;
+  int mute_length_min = 115;
+  int mute_due = 0;
+  int mute_checked = 0;
+  int mute_failed = 0;
+  int mute_loud = 0;
+  int mute_unjudged = 0;
+
+  function automatic void mute_forget();
+    for (int pair = 0; pair < MUTE_PAIRS; pair++) begin
+      mute_now[pair] = -1;
+      mute_before[pair] = -1;
+      mute_changed[pair] = -1000000;
+      mute_pending[pair] = -1;
+    end
+    mute_last_mark = core_cycle;
+  endfunction
+
+  initial mute_forget();
+  always @(negedge core_rst_n) mute_forget();
+  always @(posedge core_rst_n) mute_forget();
+
+  // a packet accepted now; a write that queues behind a burst counts from delay cycles later
+  function automatic void mute_note(input logic [127:0] packet, input int delay);
+    int pair;
+    int length;
+    if (packet[127:126] == 2'd3 && packet[16]) begin
+      length = packet[15:8] == 8'd0 ? 256 : int'(packet[15:8]);
+      if (length < mute_length_min) mute_length_min = length;
+    end
+    if (packet[127:126] != 2'd2 || packet[125:120] >= 6'd48) return;
+    pair = int'(packet[125:120]) * 8 + int'(packet[119:117]);
+    mute_pending[pair] = int'(packet[21:12]);
+    mute_pending_at[pair] = core_cycle + delay;
+  endfunction
+
+  function automatic void mute_mark();
+    mute_last_mark = core_cycle;
+    for (int pair = 0; pair < MUTE_PAIRS; pair++) begin
+      if (mute_pending[pair] >= 0) begin
+        mute_before[pair] = mute_now[pair];
+        mute_changed[pair] = core_cycle;
+        if (core_cycle - mute_pending_at[pair] >= MUTE_SETTLE) begin
+          mute_now[pair] = mute_pending[pair];
+          mute_pending[pair] = -1;
+        end else begin
+          mute_now[pair] = -1;
+        end
+      end
+    end
+  endfunction
+
+  function automatic void mute_check(input int l, input logic [127:0] word);
+    int pair;
+    int states [3];
+    int count;
+    bit known;
+    bit muted;
+    bit loud;
+    if (word[127] !== 1'b0 || $isunknown(word[119:111]) || word[119:114] >= 6'd48) return;
+    pair = int'(word[119:114]) * 8 + int'(word[113:111]);
+    states[0] = mute_now[pair];
+    count = 1;
+    if (core_cycle - mute_changed[pair] < MUTE_LAG) begin
+      states[count] = mute_before[pair];
+      count++;
+    end
+    if (mute_pending[pair] >= 0 && core_cycle >= mute_last_mark + mute_length_min + MUTE_ISSUE) begin
+      states[count] = mute_pending[pair];
+      count++;
+    end
+    known = 1'b1;
+    muted = 1'b1;
+    loud = 1'b1;
+    for (int i = 0; i < count; i++) begin
+      if (states[i] < 0) known = 1'b0;
+      else if (states[i] == 0) loud = 1'b0;
+      else muted = 1'b0;
+    end
+    if (!known || (!muted && !loud)) begin
+      mute_unjudged++;
+    end else if (loud) begin
+      mute_loud++;
+    end else begin
+      mute_checked++;
+      if (word[62:47] !== 16'd0) begin
+        mute_failed++;
+        fail($sformatf("lane %0d: muted replica of channel %0d echo %0d has gain %h, not 0", l,
+                       word[119:114], word[113:111], word[62:47]));
+      end
+    end
+  endfunction
+
   // Epoch strobe: periodic, and one-shot pulses or bare marks queued by the program
 
   int strobe_period = 0;
@@ -214,6 +330,7 @@
 
   task automatic raise(input int width, input bit drive);
     marks++;
+    mute_mark();
     mark_time[marks % EPOCHS] = $realtime + 1.0;
     if (drive) high_left = width;
   endtask
@@ -330,7 +447,7 @@
 
     initial begin
       #0.1;
-      $readmemh($sformatf("%s/%s/lane%0d.hex", CASES, run_name, l), expected);
+      $readmemh($sformatf("%s/%s/lane%0d.hex", cases_dir, run_name, l), expected);
       for (int i = 0; i < LANE_DEPTH; i++) begin
         if (expected[i][131] === 1'b1) begin
           total = i;
@@ -417,6 +534,10 @@
       check_parity(" at a core reset release");
     end
 
+    always @(negedge core_clk) begin
+      if (monitors_on && desc_valid[l] === 1'b1) mute_check(l, desc_data[128*l+:128]);
+    end
+
     function automatic void report_parity();
       $display("lane %0d parity: %0d checks, %0d unknown before the first descriptor, old descriptor after %0d of %0d releases, %0d of them with the other parity",
                l, parity_cycles, parity_unknown, stale_words, releases, stale_flipped);
@@ -619,6 +740,7 @@
       if (waited == 4000) fail("packet not accepted for 4000 traj_clk cycles");
     end
     accepted++;
+    mute_note(packet, 0);
     note_timed(packet, core_cycle);
 
     // a strobe placed against this packet's edge R
@@ -719,6 +841,7 @@
     @(posedge traj_clk);
     if (ready_seen !== 1'b1) fail("straddling record not accepted at once");
     accepted++;
+    mute_note(packet, MUTE_BURST);
     record_edge = core_cycle + 3;
     marks_before = marks;
     straddle_at = record_edge + offset - 1;
@@ -758,6 +881,7 @@
       @(posedge traj_clk);
       if (ready_seen !== 1'b1) fail($sformatf("burst: packet %0d not accepted at once", i));
       accepted++;
+      mute_note(stim[first + i][127:0], MUTE_BURST);
       if (i == 0) begin
         record_edge = core_cycle + 3;
         straddle_at = record_edge + offset - 1;
@@ -819,7 +943,8 @@
 
     if (!$value$plusargs("test=%s", run_name)) run_name = "";
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.6957;
-    $readmemh($sformatf("%s/%s/stim.hex", CASES, run_name), stim);
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = CASES;
+    $readmemh($sformatf("%s/%s/stim.hex", cases_dir, run_name), stim);
     if (run_name == "" || stim[0][159:156] !== OP_HEADER || stim[0][31:0] !== PROGRAM_MAGIC) begin
       fail($sformatf("no program for run '%s' (+test=NAME)", run_name));
       finish_run();
@@ -935,6 +1060,7 @@
           refresh_limit = int'(data[31:0]);
           span_limit = int'(data[63:32]);
           latency_limit = int'(data[95:64]);
+          mute_due = int'(data[127:96]);
           print_figures = command[0];
           print_latency_figure = command[1];
         end
@@ -1048,6 +1174,11 @@
                        full_rate_min));
       end
     end
+    $display("mute: %0d replicas muted by the bench's own count, %0d of them with a gain other than 0, %0d at a nonzero attenuation, %0d not judged",
+             mute_checked, mute_failed, mute_loud, mute_unjudged);
+    if (mute_due != 0 && mute_checked != mute_due) begin
+      fail($sformatf("the bench counted %0d muted replicas, the program has %0d", mute_checked, mute_due));
+    end
     if (groups > 0) report_phases();
     if (sustained_start >= 0.0) begin
       $display("FIGURE sustained_start_ns %0.3f", sustained_start);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,14 +1,23 @@
 #!/bin/bash
-# Builds the testbench under build/bench/ and runs its runs at both speed grades.
-#   tb/run.sh [RUN...]    build if needed, then run (default: every run)
-#   tb/run.sh --files     only write build/bench/files.f
-# BENCH_RTL names a copy of rtl/ to simulate instead, and BENCH_BUILD another build folder.
+# eco2's copy: builds the patched testbench under build/eco2/bench/ and runs its runs at both
+# speed grades, the released runs and the run muted, on the patched RTL in build/eco2/rtl.
+#   build/eco2/tb/run.sh [RUN...]    build if needed, then run (default: every run)
+#   build/eco2/tb/run.sh --files     only write build/eco2/bench/files.f
+# BENCH_RTL names another copy of rtl/ to simulate (rtl for the base), and BENCH_BUILD another
+# build folder. It runs from the project's root, as sign-off does, where the bench finds its
+# cases in build/eco2/tests/cases.
 set -euo pipefail
-cd "$(dirname "$0")/.."
-
-BUILD=${BENCH_BUILD:-build/bench}
+cd "$(dirname "$0")/../../.."
+ECO=build/eco2
+[ -f designs/echo_top.json ] && [ -f $ECO/tb/echo_tb.sv ] || { echo "run $ECO/tb/run.sh from the project's root"; exit 1; }
+
+BUILD=${BENCH_BUILD:-$ECO/bench}
+TB=$ECO/tb/echo_tb.sv
+BENCH_RTL=${BENCH_RTL:-$ECO/rtl}
 KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
 DESIGNS=(designs/echo_top.json designs/echo_top_135.json)
+# the run that eco2 adds, in each design's naming
+ADDED=("+test=muted" "+test=muted/muted_135")
 
 # kit models: SRAMs and the clock gate cell
 SRAM=$KIT/sg13g2_sram/verilog
@@ -31,12 +40,10 @@
     for name in sorted(glob.glob(pattern)):
         print(name)
 ')
-if [ -n "${BENCH_RTL:-}" ]; then
-  RTL=("${RTL[@]/#rtl\//$BENCH_RTL/}")
-  for file in "${RTL[@]}"; do
-    [ -f "$file" ] || { echo "missing $file"; exit 1; }
-  done
-fi
+RTL=("${RTL[@]/#rtl\//$BENCH_RTL/}")
+for file in "${RTL[@]}"; do
+  [ -f "$file" ] || { echo "missing $file"; exit 1; }
+done
 [ ${#RTL[@]} -gt 0 ] || { echo "no design files"; exit 1; }
 
 mkdir -p "$BUILD"
@@ -45,7 +52,7 @@
   printf '%s\n' "${MODELS[@]}"
   echo "-v $CELLS/sg13g2_stdcell.v"
   printf '%s\n' "${RTL[@]}"
-  echo "tb/echo_tb.sv"
+  echo "$TB"
 } > "$BUILD/files.f.new"
 if ! cmp -s "$BUILD/files.f.new" "$BUILD/files.f"; then
   mv "$BUILD/files.f.new" "$BUILD/files.f"
@@ -56,7 +63,7 @@
 
 # build again only when a source or the file list is newer than the binary
 BINARY=$BUILD/obj/echo_tb
-if [ ! -x "$BINARY" ] || [ -n "$(find tb/echo_tb.sv "${RTL[@]}" "$BUILD/files.f" -newer "$BINARY")" ]; then
+if [ ! -x "$BINARY" ] || [ -n "$(find "$TB" "${RTL[@]}" "$BUILD/files.f" -newer "$BINARY")" ]; then
   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module echo_tb \
     -Mdir "$BUILD/obj" -o echo_tb -f "$BUILD/files.f" > "$BUILD/build.log" 2>&1 \
     || { tail -40 "$BUILD/build.log"; echo "testbench build failed"; exit 1; }
@@ -65,7 +72,8 @@
 # Each run gets its plusargs from the design description and the core period last, as
 # sign-off runs it.
 status=0
-for design in "${DESIGNS[@]}"; do
+for number in "${!DESIGNS[@]}"; do
+  design=${DESIGNS[$number]}
   while read -r run plusargs; do
     name=${run##*/}
     if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx -e "${run%%/*}" -e "$name"; then
@@ -86,9 +94,9 @@
 import json, sys
 design = json.load(open(sys.argv[1]))
 period = design["clocks"][0]["period_ns"]
-for plusargs in design["bench"]["plusargs"]:
+for plusargs in design["bench"]["plusargs"] + [sys.argv[2]]:
     run = plusargs.split()[0].split("=", 1)[1]
     print(run, plusargs, "+period_ns=%s" % period)
-' "$design")
+' "$design" "${ADDED[$number]}")
 done
 exit $status
