--- a/rtl/pyx_engine_loop.sv
+++ b/rtl/pyx_engine_loop.sv
@@ -478,17 +478,22 @@
     accept_s12 <= accept;
   end
 
-  // S13: beam index
+  // S13: beam index, held at the codebook edges
   slot_t          slot_s13;
   track_context_t context_s13;
   logic           accept_s13;
   logic [7:0]     beam_s13;
+  logic [25:0]    beam_sum;
+  logic           beam_in_range;
+
+  assign beam_sum = {{2{context_s12.angle[23]}}, context_s12.angle} + {{2{context_s12.rate[23]}}, context_s12.rate} + 26'd32768;
+  assign beam_in_range = beam_sum[25:23] == 3'b000 || beam_sum[25:23] == 3'b111;
 
   always_ff @(posedge stage_clock[13]) begin
     slot_s13 <= slot_s12;
     context_s13 <= context_s12;
     accept_s13 <= accept_s12;
-    beam_s13 <= 8'((context_s12.angle + context_s12.rate + 24'd32768) >> 16);
+    beam_s13 <= beam_in_range ? beam_sum[23:16] : {beam_sum[25], {7{!beam_sum[25]}}};
   end
 
   // S14: report word
