--- a/tb/tb_pirita_fde.sv
+++ b/tb/tb_pirita_fde.sv
@@ -266,6 +266,7 @@
   longint core_cycle;
   int expect_index;
   bit monitor_on;
+  bit core_released;
   bit skipping;
   int skip_line;
   bit cut_open;
@@ -471,6 +472,9 @@
     end else if (monitor_on && sb_frame_end) begin
       check_abort_marker();
     end
+    if (core_released && sb_valid && sb_soft == 8'h80) begin
+      fail("soft bit 0x80 on the east port");
+    end
     if (monitor_on && sb_frame_end) begin
       frame_end_count++;
       frame_end_phase_pending[int'((core_cycle - 1) % 2)] = 1'b1;
@@ -834,6 +838,7 @@
     valid_since_core_reset = 0;
     expect_index = 0;
     monitor_on = 1'b0;
+    core_released = 1'b0;
     skipping = 1'b0;
     skip_line = 0;
     cut_open = 1'b0;
@@ -875,7 +880,7 @@
     if (!$value$plusargs("period_ns=%f", core_period)) begin
       core_period = 0.909;
     end
-    directory = {"tests/cases/vectors/", test_name, "/"};
+    directory = {"build/eco/source/tests/cases/vectors/", test_name, "/"};
     $readmemh({directory, "config.hex"}, config_words);
     $readmemh({directory, "afe.hex"}, afe_words);
     $readmemh({directory, "expect.hex"}, expect_entries);
@@ -907,6 +912,7 @@
       begin
         @(negedge clk_core);
         rst_core_n = 1'b1;
+        core_released = 1'b1;
       end
       begin
         @(negedge clk_axi);
--- a/tests/cases/bench_axi.json
+++ b/tests/cases/bench_axi.json
@@ -19,7 +19,13 @@
     {"idle_words": 104},
     {"idle_words": 120},
     {"idle_words": 720},
-    {"idle_words": 340, "data_gain": 2.5}
+    {"idle_words": 340, "data_gain": 2.5},
+    {"idle_words": 344, "data_gain": 1.466},
+    {"idle_words": 344, "data_gain": 1.523},
+    {"idle_words": 344, "data_gain": 1.201},
+    {"idle_words": 344, "data_gain": 1.453},
+    {"idle_words": 344, "data_gain": 1.568},
+    {"idle_words": 344, "data_gain": 1.722}
   ],
   "events": [
     {"frame": 0, "after_end_words": 620, "action": "status", "expect_bits": [5, 6], "phase": true},
@@ -32,7 +38,13 @@
     {"frame": 5, "after_end_words": 420, "action": "start", "expect": "drop"},
     {"frame": 5, "after_end_words": 620, "action": "status", "expect_bits": [2], "mask_bits": [0, 1, 2, 3]},
     {"frame": 6, "after_end_words": 620, "action": "status", "expect_bits": [5, 6]},
-    {"frame": 7, "after_end_words": 620, "action": "status", "expect_bits": [4, 5, 6]}
+    {"frame": 7, "after_end_words": 620, "action": "status", "expect_bits": [4, 5, 6]},
+    {"frame": 8, "after_end_words": 620, "action": "status", "expect_bits": [4, 5, 6]},
+    {"frame": 9, "after_end_words": 620, "action": "status", "expect_bits": [4, 5, 6]},
+    {"frame": 10, "after_end_words": 620, "action": "status", "expect_bits": [4, 5, 6]},
+    {"frame": 11, "after_end_words": 620, "action": "status", "expect_bits": [5, 6]},
+    {"frame": 12, "after_end_words": 620, "action": "status", "expect_bits": [4, 5, 6]},
+    {"frame": 13, "after_end_words": 620, "action": "status", "expect_bits": [5, 6]}
   ],
   "tail_words": 700,
   "options": ["register_tests", "both_phases"]
