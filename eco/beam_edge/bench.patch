--- a/design.json
+++ b/design.json
@@ -43,7 +43,8 @@
       "+test=stall",
       "+test=core_reset",
       "+test=sched_reset",
-      "+test=reset_min +seed=6"
+      "+test=reset_min +seed=6",
+      "+test=beam_edge"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/pyxis_bt_tb.sv
+++ b/tb/pyxis_bt_tb.sv
@@ -16,6 +16,11 @@
   localparam int CLOSE_IF_OPEN = 0;
   localparam int CLOSE_ALWAYS = 1;
   localparam logic [64:0] CLOSING_WORD = {1'b1, 64'd0};
+  localparam longint BEAM = 65536;
+  localparam longint EDGE = 128 * BEAM;
+  localparam longint FAR_ANGLE = 112 * BEAM;
+  localparam longint FAR_RATE = 32 * BEAM;
+  localparam int EDGE_KINDS = 11;
 
   // run options
   string test_name = "workload";
@@ -136,6 +141,10 @@
   bit burst_check = 1'b0;
   int checked_count = 0;
 
+  // beam field
+  bit beam_check = 1'b0;
+  int edge_seen [EDGE_KINDS] = '{default: 0};
+
   function automatic void fail(string text);
     $display("BENCH FAIL %s (at %0.3f ns, %0d beats taken, %0d words taken)", text, $realtime, beats_taken,
              received_count);
@@ -160,6 +169,64 @@
     return $sformatf("%h (user %0d axis %0d tlast %0d)", word[63:0], word[63:56], word[55], word[64]);
   endfunction
 
+  // beam field against the rule
+
+  function automatic int limited_beam(longint total);
+    longint beams;
+
+    beams = total >>> 16;
+    if (beams > 127)
+      return 127;
+    if (beams < -128)
+      return -128;
+    return int'(beams);
+  endfunction
+
+  // the word drops the rate's low 8 bits, so its sum is known to within 255 and the beam must lie between the ends
+  function automatic void check_beam(int index, logic [64:0] word);
+    longint angle;
+    longint rate;
+    longint total;
+    longint unlimited_index;
+    bit opposite;
+    int beam;
+
+    angle = {{40{word[23]}}, word[23:0]};
+    rate = {{40{word[39]}}, word[39:24], 8'd0};
+    total = angle + rate + BEAM / 2;
+    beam = {{24{word[47]}}, word[47:40]};
+    if (beam < limited_beam(total) || beam > limited_beam(total + 255))
+      fail($sformatf("word %0d has beam %h where angle and rate give %h to %h, %s", index, word[47:40],
+                     8'(limited_beam(total)), 8'(limited_beam(total + 255)), show(word)));
+
+    if (total == EDGE - 1)
+      edge_seen[0]++;
+    if (total == EDGE)
+      edge_seen[1]++;
+    if (total == -EDGE)
+      edge_seen[2]++;
+    if (total == -EDGE - 1)
+      edge_seen[3]++;
+    if (angle >= FAR_ANGLE && rate >= FAR_RATE)
+      edge_seen[4]++;
+    if (angle <= -FAR_ANGLE && rate <= -FAR_RATE)
+      edge_seen[5]++;
+
+    // opposite signs, where index 128 and -128 share the low 8 bits of the sum
+    unlimited_index = total >>> 16;
+    opposite = (angle < 0 && rate > 0) || (rate < 0 && angle >= 0);
+    if (opposite && unlimited_index == 128 && angle >= 0)
+      edge_seen[6]++;
+    if (opposite && unlimited_index == 128 && angle < 0)
+      edge_seen[7]++;
+    if (opposite && unlimited_index == -128 && angle < 0)
+      edge_seen[8]++;
+    if (opposite && unlimited_index == -128 && angle >= 0)
+      edge_seen[9]++;
+    if (opposite && total == EDGE)
+      edge_seen[10]++;
+  endfunction
+
   // case access
 
   function automatic logic [66:0] case_beat(int slot, int index);
@@ -511,6 +578,8 @@
         index = received_count;
         if (index >= expect_length)
           fail($sformatf("unexpected word %0d: %s", index, show(word)));
+        if (beam_check && word != CLOSING_WORD)
+          check_beam(index, word);
         if (word != expect_word[index])
           fail($sformatf("word %0d is %s, expected %s", index, show(word), show(expect_word[index])));
         if (burst_check && index > 0 && received_count > 0 && expect_word[index] != CLOSING_WORD &&
@@ -755,6 +824,26 @@
     $display("FIGURE sweep_cycles %0d", longest);
   endtask
 
+  task automatic run_beam_edge();
+    string kind_name [EDGE_KINDS];
+    int seen;
+
+    kind_name = '{"sum 7fffff", "sum 800000", "sum -800000", "sum -800001", "far above", "far below",
+                  "index 128, rate negative", "index 128, angle negative", "index -128, angle negative",
+                  "index -128, rate negative", "sum 800000, signs differ"};
+    beam_check = 1'b1;
+    run_case("beam_edge", 1'b1);
+    seen = 0;
+    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
+      $display("beam_edge: %0d words at %s", edge_seen[kind], kind_name[kind]);
+      seen += edge_seen[kind];
+    end
+    $display("FIGURE beam_edge_boundaries %0d", seen);
+    for (int kind = 0; kind < EDGE_KINDS; kind++)
+      if (edge_seen[kind] == 0)
+        fail($sformatf("beam_edge: no word at %s", kind_name[kind]));
+  endtask
+
   task automatic run_stall();
     int stall_words;
     real stall_ns;
@@ -1122,6 +1211,7 @@
     case (test_name)
       "workload": run_workload();
       "config", "malformed", "short", "extremes": run_case(test_name, 1'b1);
+      "beam_edge": run_beam_edge();
       "stall": run_stall();
       "core_reset": run_core_reset();
       "sched_reset": run_sched_reset();
