--- a/tb/mokolo_sgm_tb.sv
+++ b/tb/mokolo_sgm_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [7:0] ADDR_PENALTY = 8'h0C;
   localparam logic [7:0] ADDR_STATUS = 8'h10;
   localparam logic [7:0] ADDR_ID = 8'h14;
-  localparam logic [31:0] ID_VALUE = 32'h5347_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5347_4D02;
 
   localparam logic [31:0] CTRL_COMMIT = 32'h1;
   localparam logic [31:0] CTRL_START = 32'h2;
@@ -29,6 +29,7 @@
   localparam int MAX_BEATS = 1 << 20;
   localparam int MAX_RESULTS = 1 << 17;
   localparam int MAX_CASES = 6;
+  localparam int CONF_MIN_MAX = 255;
   localparam int PRINT_LIMIT = 12;
   localparam int ERROR_LIMIT = 40;
   localparam int POLL_LIMIT = 64;
@@ -42,6 +43,9 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
 
+  // Output queue
+  localparam int QUEUE_DEPTH = 4;
+
   // Beats missing from a case
   localparam int WHOLE_FRAMES = 0;
   localparam int ONE_BEAT_DROPPED = 1;
@@ -105,6 +109,7 @@
   // Run state
   string test_name;
   string case_root;
+  string release_root;
   int seed;
   bit finished;
   int errors;
@@ -122,6 +127,7 @@
   int case_height [MAX_CASES];
   int case_p1 [MAX_CASES];
   int case_p2 [MAX_CASES];
+  int case_conf_min [MAX_CASES];
   int case_beats [MAX_CASES];
   int case_results [MAX_CASES];
   int case_beat_base [MAX_CASES];
@@ -147,6 +153,7 @@
   longint last_result_cycle;
   bit ready_locked;
   int ready_low_left;
+  int ready_hold_at;
   longint input_stalls;
   longint output_stalls;
 
@@ -353,7 +360,9 @@
   // Drive dsp_ready between edges. Long low bursts fill the output queue, so that the stall reaches
   // cost_ready, and single low cycles fall in between.
   always @(negedge clk) begin
-    if (ready_mode == READY_RANDOM && rst_n) begin
+    if (ready_hold_at >= 0 && results_seen >= ready_hold_at) begin
+      dsp_ready <= 1'b0;
+    end else if (ready_mode == READY_RANDOM && rst_n) begin
       if (ready_low_left > 0)
         ready_low_left--;
       else if ($urandom_range(99) < 3)
@@ -398,16 +407,24 @@
   task automatic load_case(input string name, input int missing, output int index);
     string directory;
     logic [31:0] config_words [8];
+    int values;
     int width;
     int height;
     int frame_beats;
 
     index = -1;
-    directory = {case_root, "/", name};
     if (case_count >= MAX_CASES) begin
       report_error("too many cases in one run");
       return;
     end
+
+    // Find the case among the release 1.0 cases, then among those of 1.1
+    directory = {case_root, "/", name};
+    values = 6;
+    if (!file_exists({directory, "/config.hex"}) && file_exists({release_root, "/", name, "/config.hex"})) begin
+      directory = {release_root, "/", name};
+      values = 7;
+    end
     foreach (config_words[i])
       config_words[i] = '1;
     foreach (case_files[i]) begin
@@ -417,10 +434,16 @@
       end
     end
 
-    // Read the six configuration values
+    // Read six configuration values, and CONF_MIN as the seventh in a release 1.1 case
     $readmemh({directory, "/config.hex"}, config_words);
-    if (config_words[5] === '1 || config_words[6] !== '1) begin
-      report_error($sformatf("%s/config.hex does not hold exactly six values", directory));
+    if (config_words[values - 1] === '1 || config_words[values] !== '1) begin
+      report_error($sformatf("%s/config.hex does not hold exactly %0d values", directory, values));
+      return;
+    end
+    if (values == 6)
+      config_words[6] = 0;
+    if (config_words[6] > CONF_MIN_MAX) begin
+      report_error($sformatf("%s/config.hex: CONF_MIN %0d does not fit 8 bits", directory, config_words[6]));
       return;
     end
     width = config_words[0];
@@ -468,6 +491,7 @@
     case_height[index] = height;
     case_p1[index] = config_words[2];
     case_p2[index] = config_words[3];
+    case_conf_min[index] = config_words[6];
     case_beats[index] = config_words[4];
     case_results[index] = config_words[5];
     case_beat_base[index] = beat_fill;
@@ -475,8 +499,9 @@
     beat_fill += config_words[4];
     result_fill += config_words[5];
     case_count++;
-    note($sformatf("loaded %s: W=%0d H=%0d P1=%0d P2=%0d, %0d beats, %0d results", name, width, height,
-                   case_p1[index], case_p2[index], case_beats[index], case_results[index]));
+    note($sformatf("loaded %s: W=%0d H=%0d P1=%0d P2=%0d CONF_MIN=%0d, %0d beats, %0d results", name, width,
+                   height, case_p1[index], case_p2[index], case_conf_min[index], case_beats[index],
+                   case_results[index]));
 
     // Allow for slow streams on both sides and the configuration handshakes
     run_deadline += 6 * config_words[4] + 12 * config_words[5] + 20000;
@@ -564,17 +589,21 @@
 
   // Configuration
 
-  function automatic logic [31:0] penalty_word(int p1, int p2);
-    return {16'h0, p2[7:0], p1[7:0]};
+  function automatic logic [31:0] penalty_word(int p1, int p2, int conf_min = 0);
+    return {8'h0, conf_min[7:0], p2[7:0], p1[7:0]};
+  endfunction
+
+  function automatic logic [31:0] case_penalty(int index);
+    return penalty_word(case_p1[index], case_p2[index], case_conf_min[index]);
   endfunction
 
   task automatic write_config(input int index);
     apb_write(ADDR_WIDTH, case_width[index]);
     apb_write(ADDR_HEIGHT, case_height[index]);
-    apb_write(ADDR_PENALTY, penalty_word(case_p1[index], case_p2[index]));
+    apb_write(ADDR_PENALTY, case_penalty(index));
     apb_check(ADDR_WIDTH, case_width[index]);
     apb_check(ADDR_HEIGHT, case_height[index]);
-    apb_check(ADDR_PENALTY, penalty_word(case_p1[index], case_p2[index]));
+    apb_check(ADDR_PENALTY, case_penalty(index));
   endtask
 
   task automatic commit_config(input string what);
@@ -729,6 +758,21 @@
     apb_check(ADDR_STATUS, 32'hE);
   endtask
 
+  // Commit and stream one more case, with no new START
+  task automatic run_next(input string name);
+    int index;
+    load_case(name, WHOLE_FRAMES, index);
+    if (index < 0)
+      return;
+    write_config(index);
+    commit_config(name);
+    fork
+      stream_case(index);
+      check_progress(index);
+    join
+    apb_check(ADDR_STATUS, 32'hE);
+  endtask
+
   task automatic run_workload();
     int pixels;
     longint beat_cycles;
@@ -753,6 +797,7 @@
 
   task automatic run_core_reset();
     int index;
+    int restart;
     int stop;
     int prefix;
     int end_beat;
@@ -760,10 +805,13 @@
     string taken;
     logic [31:0] data;
 
-    load_case("config_a", WHOLE_FRAMES, index);
-    if (index < 0)
+    load_case("conf_min_reset", WHOLE_FRAMES, index);
+    load_case("conf_min_restart", WHOLE_FRAMES, restart);
+    if (index < 0 || restart < 0)
       return;
-    end_beat = case_beat_base[index] + case_beats[index];
+    if (case_conf_min[index] == 0 || case_conf_min[restart] == case_conf_min[index])
+      report_error("the core reset run needs a nonzero CONF_MIN that changes at the restart");
+    end_beat = case_beat_base[restart] + case_beats[restart];
 
     // Stop in chunk 3 of a pixel in the middle of the first frame
     stop = case_beat_base[index] + (frame_beats_of(index) / 2) / 8 * 8 + 3;
@@ -796,13 +844,14 @@
     clk_cycles(16);
     prefix = results_seen - case_result_base[index];
 
-    // Release rst_n with the first beat of the frame on offer
+    // Release rst_n with the first beat of the next case on offer
     rst_n = 1'b1;
     note($sformatf("rst_n high after %0d cycles, %0d results came out before it with %0d mismatches",
                    cycle - reset_cycle, prefix, mismatches));
-    offer_beat(case_beat_base[index]);
-    beat_next = case_beat_base[index];
-    results_seen = case_result_base[index];
+    offer_beat(case_beat_base[restart]);
+    beat_next = case_beat_base[restart];
+    results_seen = case_result_base[restart];
+    results_end = case_result_base[restart] + case_results[restart];
     ready_locked = 1;
 
     // Access APB in the first cycle after the reset
@@ -817,23 +866,24 @@
     clk_cycles(100);
     apb_check(ADDR_WIDTH, case_width[index]);
     apb_check(ADDR_HEIGHT, case_height[index]);
-    apb_check(ADDR_PENALTY, penalty_word(case_p1[index], case_p2[index]));
+    apb_check(ADDR_PENALTY, case_penalty(index));
 
-    // Commit again, and check the core still waits for START
-    commit_config({case_name[index], " after the core reset"});
+    // Commit a new CONF_MIN, and check the core still waits for START
+    write_config(restart);
+    commit_config({case_name[restart], " after the core reset"});
     clk_cycles(64);
     apb_check(ADDR_STATUS, 32'hA);
     ready_locked = 0;
 
-    // Run the whole case again, starting the producer with START
+    // Run the next case, starting the producer with START
     // The producer runs while START is polled, because cost_ready can rise before
     // the polling ends and beat 0 must advance as soon as it is taken.
-    arm_watchdog(6 * case_beats[index] + 12 * case_results[index] + 2000, "stream after the core reset");
+    arm_watchdog(6 * case_beats[restart] + 12 * case_results[restart] + 2000, "stream after the core reset");
     fork
       start_core();
-      produce(case_beat_base[index], -1, end_beat);
-      drain(results_end, case_name[index]);
-      check_progress(index);
+      produce(case_beat_base[restart], -1, end_beat);
+      drain(results_end, case_name[restart]);
+      check_progress(restart);
     join
     disarm_watchdog();
     apb_check(ADDR_STATUS, 32'hE);
@@ -845,12 +895,12 @@
     int reset_beat;
     logic [31:0] data;
 
-    load_case("config_a", WHOLE_FRAMES, index);
+    load_case("conf_min_reset", WHOLE_FRAMES, index);
     if (index < 0)
       return;
     frame_beats = frame_beats_of(index);
-    if (case_beats[index] < 2 * frame_beats || frame_beats < 1024) begin
-      report_error("the APB reset run needs two frames of at least 1024 beats");
+    if (case_beats[index] < 2 * frame_beats || frame_beats < 1024 || case_conf_min[index] == 0) begin
+      report_error("the APB reset run needs two frames of at least 1024 beats and a nonzero CONF_MIN");
       return;
     end
     write_config(index);
@@ -869,7 +919,8 @@
         // Leave a COMMIT of other values pending in the open frame
         apb_write(ADDR_WIDTH, case_width[index] == 64 ? 65 : 64);
         apb_write(ADDR_HEIGHT, case_height[index] + 1);
-        apb_write(ADDR_PENALTY, penalty_word(case_p1[index] + 1, case_p2[index] + 1 > 128 ? 128 : case_p2[index] + 1));
+        apb_write(ADDR_PENALTY, penalty_word(case_p1[index] + 1, case_p2[index] + 1 > 128 ? 128 : case_p2[index] + 1,
+                                             CONF_MIN_MAX));
         apb_write(ADDR_CTRL, CTRL_COMMIT);
         apb_check(ADDR_CTRL, 32'h1);
 
@@ -881,7 +932,18 @@
         presetn = 1'b1;
         note($sformatf("presetn pulsed at beat %0d of frame 0", reset_beat));
 
-        // Read in the first cycle after the reset
+        // Check a beat is taken in the first clk cycle after the reset ends
+        fork
+          begin
+            @(posedge pclk);
+            @(posedge clk);
+            if (!(cost_valid && cost_ready))
+              report_error($sformatf("no beat taken in the first clk cycle after presetn rose (valid %b ready %b)",
+                                     cost_valid, cost_ready));
+          end
+        join_none
+
+        // Read in the first cycle after the reset. The shadow CONF_MIN is back to 0, and the core keeps its own.
         apb_read(ADDR_WIDTH, data);
         if (data !== WIDTH_RESET)
           report_error($sformatf("first read after the APB reset returned WIDTH 0x%08x", data));
@@ -924,7 +986,7 @@
     apb_write(ADDR_HEIGHT, case_height[a]);
     pclk_cycles(20);
     apb_check(ADDR_STATUS, 32'h8);
-    apb_write(ADDR_PENALTY, penalty_word(case_p1[a], case_p2[a]));
+    apb_write(ADDR_PENALTY, case_penalty(a));
     pclk_cycles(20);
     apb_check(ADDR_STATUS, 32'h8);
     commit_config("config_a");
@@ -957,7 +1019,7 @@
         commit_beat = case_beat_base[a] + (frames_a - 1) * frame_a + frame_a / 2;
         while (beat_next < commit_beat)
           @(negedge pclk);
-        apb_write(ADDR_PENALTY, penalty_word(case_p1[b], case_p2[b]));
+        apb_write(ADDR_PENALTY, case_penalty(b));
         note("late COMMIT of config_b");
         apb_write(ADDR_CTRL, CTRL_COMMIT);
         apb_write(ADDR_CTRL, CTRL_COMMIT, 1);
@@ -991,7 +1053,7 @@
       return;
     width = case_width[index];
     height = case_height[index];
-    penalty = penalty_word(case_p1[index], case_p2[index]);
+    penalty = case_penalty(index);
 
     // Check the reset values
     apb_check(ADDR_WIDTH, WIDTH_RESET);
@@ -1010,13 +1072,13 @@
     apb_check(ADDR_HEIGHT, height);
     apb_write(ADDR_HEIGHT, 32'h1000, 1);
     apb_check(ADDR_HEIGHT, height);
-    apb_write(ADDR_PENALTY, penalty_word(50, 50), 1);
+    apb_write(ADDR_PENALTY, penalty_word(50, 50, 8'hA5), 1);
     apb_check(ADDR_PENALTY, penalty);
-    apb_write(ADDR_PENALTY, penalty_word(60, 50), 1);
+    apb_write(ADDR_PENALTY, penalty_word(60, 50, 8'h5A), 1);
     apb_check(ADDR_PENALTY, penalty);
-    apb_write(ADDR_PENALTY, penalty_word(10, 129), 1);
+    apb_write(ADDR_PENALTY, penalty_word(10, 129, 8'hFF), 1);
     apb_check(ADDR_PENALTY, penalty);
-    apb_write(ADDR_PENALTY, penalty_word(0, 255), 1);
+    apb_write(ADDR_PENALTY, penalty_word(0, 255, 8'h01), 1);
     apb_check(ADDR_PENALTY, penalty);
 
     // Accept the edges of the legal ranges, ignoring unused bits
@@ -1029,7 +1091,7 @@
     apb_write(ADDR_HEIGHT, 1);
     apb_check(ADDR_HEIGHT, 1);
     apb_write(ADDR_PENALTY, 32'hFFFF_807F);
-    apb_check(ADDR_PENALTY, 32'h0000_807F);
+    apb_check(ADDR_PENALTY, 32'h00FF_807F);
     write_config(index);
 
     // Refuse misaligned and unmapped addresses, and writes to ID
@@ -1204,6 +1266,153 @@
     apb_check(ADDR_STATUS, 32'hE);
   endtask
 
+  // Commit the next case in the middle of the old one's last frame, and hold the old frame's last
+  // results in the output queue until the core has taken the commit. Their flags must still follow the
+  // old CONF_MIN, including those in slots 1 to 3.
+  task automatic switch_at_frame_end(input int old, input int next);
+    int end_beat;
+    int end_result;
+    int commit_beat;
+    int other_p1;
+    int other_p2;
+    logic [31:0] other_penalty;
+    logic [17:0] held;
+
+    end_beat = case_beat_base[old] + case_beats[old];
+    end_result = case_result_base[old] + case_results[old];
+    commit_beat = end_beat - frame_beats_of(old) / 2;
+
+    // Check each held result would change its flag under the next CONF_MIN
+    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
+      held = result_mem[end_result - QUEUE_DEPTH + slot][17:0];
+      if (held[7] == (held[15:8] < case_conf_min[next]))
+        report_error($sformatf("%s result %0d keeps its flag under the CONF_MIN of %s", case_name[old],
+                               case_results[old] - QUEUE_DEPTH + slot, case_name[next]));
+    end
+
+    // Commit the next configuration in mid-frame
+    while (beat_next < commit_beat && !finished)
+      @(negedge pclk);
+    write_config(next);
+    note($sformatf("COMMIT of %s (CONF_MIN %0d) while %s runs (CONF_MIN %0d)", case_name[next],
+                   case_conf_min[next], case_name[old], case_conf_min[old]));
+    apb_write(ADDR_CTRL, CTRL_COMMIT);
+    if (results_seen > end_result - QUEUE_DEPTH)
+      report_error("the old frame's last results left before dsp_ready could be held");
+    ready_hold_at = end_result - QUEUE_DEPTH;
+
+    // Write other penalties while the commit is pending
+    other_p1 = case_p1[next] + 1;
+    other_p2 = case_p2[next] == 128 ? 127 : case_p2[next] + 1;
+    if (other_p1 >= other_p2)
+      report_error($sformatf("%s leaves no room for other legal penalties", case_name[next]));
+    other_penalty = penalty_word(other_p1, other_p2, ~case_conf_min[next]);
+    apb_write(ADDR_PENALTY, other_penalty);
+    apb_check(ADDR_PENALTY, other_penalty);
+    apb_check(ADDR_CTRL, 32'h1);
+    if (beat_next >= end_beat)
+      report_error($sformatf("the COMMIT sequence ran past the end of %s", case_name[old]));
+
+    // Wait for the take, with the last results still queued
+    while (beat_next < end_beat && !finished)
+      @(negedge pclk);
+    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING with the old frame's results queued");
+    if (results_seen != end_result - QUEUE_DEPTH || !dsp_valid)
+      report_error($sformatf("%0d results of %s were not held in the queue at the commit",
+                             end_result - results_seen, case_name[old]));
+    note($sformatf("commit taken with the last %0d results of %s queued", end_result - results_seen,
+                   case_name[old]));
+
+    // Release the queue
+    pclk_cycles(4);
+    ready_hold_at = -1;
+  endtask
+
+  task automatic run_conf_min_switch();
+    string names [3] = '{"conf_min_switch_255", "conf_min_switch_1", "conf_min_switch_128"};
+    int index [3];
+    int first;
+    int last;
+
+    foreach (names[i]) begin
+      load_case(names[i], WHOLE_FRAMES, index[i]);
+      if (index[i] < 0)
+        return;
+    end
+    for (int i = 1; i < 3; i++) begin
+      if (case_conf_min[index[i]] == case_conf_min[index[i - 1]])
+        report_error($sformatf("%s and %s should differ in CONF_MIN", names[i - 1], names[i]));
+    end
+    first = index[0];
+    last = index[2];
+
+    write_config(first);
+    commit_config(case_name[first]);
+    start_core();
+    gap_mode = GAPS_NONE;
+    ready_mode = READY_ALWAYS;
+    beat_next = case_beat_base[first];
+    results_seen = case_result_base[first];
+    results_end = case_result_base[last] + case_results[last];
+    note("stream the switch cases back to back");
+    arm_watchdog(6 * (case_beat_base[last] + case_beats[last] - case_beat_base[first])
+                 + 12 * (results_end - case_result_base[first]) + 8000, "the switch cases");
+    fork
+      produce(case_beat_base[first], -1, case_beat_base[last] + case_beats[last]);
+      drain(results_end, "switch cases");
+      begin
+        switch_at_frame_end(index[0], index[1]);
+        switch_at_frame_end(index[1], index[2]);
+      end
+    join
+    disarm_watchdog();
+    apb_check(ADDR_STATUS, 32'hE);
+  endtask
+
+  // Every CONF_MIN value is written and read back, then the level cases run one volume under
+  // CONF_MIN 255, 0, 90 and 1, each committed between cases without a new START.
+  task automatic run_conf_min();
+    string names [4] = '{"conf_min_255", "conf_min_0", "conf_min_90", "conf_min_1"};
+    int index;
+    int p1;
+    int p2;
+    logic [31:0] word;
+    logic [31:0] last_word;
+
+    apb_check(ADDR_ID, ID_VALUE);
+    apb_check(ADDR_PENALTY, PENALTY_RESET);
+
+    // Read back every value, with the unused bits set in the write
+    note("write and read back CONF_MIN 0 to 255");
+    for (int value = 0; value <= CONF_MIN_MAX; value++) begin
+      p1 = value % 64;
+      p2 = 64 + value / 4;
+      word = penalty_word(p1, p2, value);
+      apb_write(ADDR_PENALTY, word | {~word[23:16], 24'h0});
+      apb_check(ADDR_PENALTY, word);
+      last_word = word;
+    end
+
+    // Refuse bad penalties without touching CONF_MIN
+    apb_write(ADDR_PENALTY, penalty_word(40, 40, 0), 1);
+    apb_check(ADDR_PENALTY, last_word);
+
+    gap_mode = GAPS_NONE;
+    ready_mode = READY_ALWAYS;
+    foreach (names[i]) begin
+      load_case(names[i], WHOLE_FRAMES, index);
+      if (index < 0)
+        return;
+      write_config(index);
+      commit_config(names[i]);
+      if (i == 0)
+        start_core();
+      stream_case(index);
+    end
+    apb_check(ADDR_PENALTY, case_penalty(index));
+    apb_check(ADDR_STATUS, 32'hE);
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1247,6 +1456,7 @@
     last_beat_time = 0;
     ready_locked = 0;
     ready_low_left = 0;
+    ready_hold_at = -1;
     input_stalls = 0;
     output_stalls = 0;
     core_held = 1'b1;
@@ -1268,23 +1478,33 @@
       test_name = "";
     if (!$value$plusargs("cases=%s", case_root))
       case_root = "tests/cases";
+    if (!$value$plusargs("cases_1_1=%s", release_root))
+      release_root = "tests/cases_1_1";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
-    note($sformatf("test %s, vectors from %s, seed %0d", test_name, case_root, seed));
+    note($sformatf("test %s, vectors from %s and %s, seed %0d", test_name, case_root, release_root, seed));
 
     bring_up();
     case (test_name)
       "workload": run_workload();
-      "sloped": run_plain("sloped", GAPS_NONE, READY_ALWAYS);
+      "sloped": begin
+        run_plain("sloped", GAPS_NONE, READY_ALWAYS);
+        run_next("conf_min_sloped");
+      end
       "gaps": run_plain("gaps", GAPS_IN_PIXEL, READY_ALWAYS);
-      "backpressure": run_plain("sloped", GAPS_RANDOM, READY_RANDOM);
+      "backpressure": begin
+        run_plain("sloped", GAPS_RANDOM, READY_RANDOM);
+        run_next("conf_min_sloped");
+      end
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
       "config": run_config();
       "apb_errors": run_apb_errors();
       "tag_error": run_tag_error();
       "small": run_small();
+      "conf_min": run_conf_min();
+      "conf_min_switch": run_conf_min_switch();
       default: report_error($sformatf("unknown test '%s'", test_name));
     endcase
     if (results_checked == 0)
