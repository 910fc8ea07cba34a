diff -ru a/tb/rebab_foe_tb.sv b/tb/rebab_foe_tb.sv
--- a/tb/rebab_foe_tb.sv
+++ b/tb/rebab_foe_tb.sv
@@ -41,6 +41,7 @@
     localparam logic [7:0] FAB_RESET = 8'h05;
     localparam logic [7:0] LASER_CHECK = 8'h06;
     localparam logic [7:0] SYNC_LAST_BIN = 8'h07;
+    localparam logic [7:0] LASER_WORDS = 8'h08;
 
     localparam logic [7:0] KEEP_MODE = 8'hFF;
     localparam logic [7:0] ANY_PHASE = 8'hFF;
@@ -131,7 +132,9 @@
         .errors     (return_errors)
     );
 
-    // Run settings
+    // Run settings. +test takes one name or a comma-separated list of them.
+    string test_list;
+    string test_names [$];
     string test_name;
     string cases;
     real   period_ns;
@@ -205,6 +208,7 @@
 
     int     las_seen;
     int     las_next;
+    int     words_base;
 
     int     fab_resets_active;
     int     source_mode;
@@ -313,6 +317,7 @@
         first_beat_pending = 1'b0;
         las_seen = 0;
         las_next = 0;
+        words_base = 0;
         fab_resets_active = 0;
         source_mode = 0;
         source_state = 32'h0BAD_5EED;
@@ -783,6 +788,12 @@
             end
             FAB_RESET: pulse_fab_reset(b, a, n);
             LASER_CHECK: las_subsequence = a[0];
+            LASER_WORDS: begin
+                if (laser_words - words_base != int'(n)) begin
+                    fail($sformatf("the laser controller has taken %0d words, expected %0d",
+                                   laser_words - words_base, n));
+                end
+            end
             SYNC_LAST_BIN: begin
                 mon_tvalid = 1'b0;
                 target = committed - 1;
@@ -1052,6 +1063,51 @@
         $display("rebab_foe_tb: NCO words of every round %h, kept request %h", first_words, kept_requests[0]);
     endtask
 
+    function automatic void split_tests();
+        int first;
+        first = 0;
+        for (int i = 0; i <= test_list.len(); i++) begin
+            if (i == test_list.len() || test_list.getc(i) == ",") begin
+                if (i > first) begin
+                    test_names.push_back(test_list.substr(first, i - 1));
+                end
+                first = i + 1;
+            end
+        end
+    endfunction
+
+    // The next test of a list starts from a reset of both domains, with the port models back at their
+    // defaults. A test must end with every laser request delivered, since the laser counts start again.
+    task automatic start_next_test(input string name);
+        if (name == "laser_drops") begin
+            fail("laser_drops makes its own stimulus and runs alone");
+            finish_run();
+        end
+        mon_tvalid = 1'b0;
+        reset_strict = 1'b1;
+        @(negedge fab_clk);
+        fab_rst_n = 1'b0;
+        @(negedge clk);
+        rst_n = 1'b0;
+        repeat (10) @(negedge clk);
+        @(negedge fab_clk);
+        fab_rst_n = 1'b1;
+        @(negedge clk);
+        rst_n = 1'b1;
+
+        test_name = name;
+        $display("rebab_foe_tb: test %s from cycle %0d", test_name, cycle);
+        laser_mode = LASER_READY_HIGH;
+        return_mode = 2'd0;
+        source_mode = 0;
+        las_expected.delete();
+        las_subsequence = 1'b0;
+        las_seen = 0;
+        las_next = 0;
+        words_base = laser_words;
+        watchdog_cycles += WATCHDOG_CYCLES;
+    endtask
+
     // Main sequence
     initial begin
         logic more;
@@ -1068,9 +1124,10 @@
         scan_in = '0;
         laser_mode = 2'd0;
         return_mode = 2'd0;
-        if (!$value$plusargs("test=%s", test_name)) begin
-            test_name = "";
+        if (!$value$plusargs("test=%s", test_list)) begin
+            test_list = "";
         end
+        split_tests();
         if (!$value$plusargs("cases=%s", cases)) begin
             cases = "tests/cases";
         end
@@ -1078,14 +1135,15 @@
             seed = 1;
         end
         source_state = source_state ^ (seed * 32'h9E37_79B9);
-        if (test_name == "") begin
+        if (test_names.size() == 0) begin
             $display("BENCH FAIL no +test=NAME given");
             $finish;
         end
-        $display("rebab_foe_tb: test %s, seed %0d, clk period %0.3f ns, cases in %s", test_name, seed,
+        test_name = test_names[0];
+        $display("rebab_foe_tb: test %s, seed %0d, clk period %0.3f ns, cases in %s", test_list, seed,
                  period_ns, cases);
 
-        if (test_name == "laser_drops") begin
+        if (test_list == "laser_drops") begin
             own_stimulus = 1'b1;
             laser_mode = LASER_READY_LOW;
         end else begin
@@ -1103,21 +1161,28 @@
         if (own_stimulus) begin
             run_laser_drops();
         end else begin
-            forever begin
-                run_segment(more);
-                if (!more) begin
-                    break;
+            foreach (test_names[index]) begin
+                if (index > 0) begin
+                    start_next_test(test_names[index]);
+                    segment = 0;
+                    load_segment(segment);
+                end
+                forever begin
+                    run_segment(more);
+                    if (!more) begin
+                        break;
+                    end
+                    segment++;
+                    load_segment(segment);
                 end
-                segment++;
-                load_segment(segment);
-            end
 
-            // Final counts
-            if (nco_seen != nco_count) begin
-                fail($sformatf("%0d NCO events in the last segment, the model has %0d", nco_seen, nco_count));
-            end
-            if (ret_seen != ret_count) begin
-                fail($sformatf("%0d replies in the last segment, the model has %0d", ret_seen, ret_count));
+                // Final counts
+                if (nco_seen != nco_count) begin
+                    fail($sformatf("%0d NCO events in the last segment, the model has %0d", nco_seen, nco_count));
+                end
+                if (ret_seen != ret_count) begin
+                    fail($sformatf("%0d replies in the last segment, the model has %0d", ret_seen, ret_count));
+                end
             end
 
             $display("rebab_foe_tb: %0d clk cycles, %0d NCO events, %0d laser requests in %0d words, largest NCO latency %0d cycles (T_LAST %0d)",
@@ -1127,10 +1192,10 @@
                          rate_beats, rate_cycles, rate_stretches);
             end
             $display("rebab_foe_tb: the processor stopped %0d times", stops);
-            if (test_name == "stalls" && stops < 2) begin
+            if (test_list == "stalls" && stops < 2) begin
                 fail("the gaps did not let the processor drain and stop twice");
             end
-            if (test_name == "workload") begin
+            if (test_list == "workload") begin
                 // Three beats in four cycles, give or take one beat at the ends of each stretch
                 if (rate_cycles < 1000 || 4 * rate_beats < 3 * rate_cycles - 4 * rate_stretches
                     || 4 * rate_beats > 3 * rate_cycles + 4 * rate_stretches) begin
