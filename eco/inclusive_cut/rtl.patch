--- a/rtl/tha_resolver.sv
+++ b/rtl/tha_resolver.sv
@@ -41,6 +41,8 @@
     logic [15:0] value_first;
     logic [15:0] value_second;
     logic        second_lower;
+    logic        first_candidate;
+    logic        second_candidate;
     logic [15:0] chi;
     logic [22:0] hit;
     logic [1:0]  count;
@@ -49,10 +51,13 @@
     logic        lost;
     logic [15:0] track;
 
-    // an absent hit scores the maximum, which never wins and is never under the cut
+    // An absent hit scores the maximum, so it never wins the strict compare. It can
+    // still equal an inclusive cut of 0xffff, so the candidates are counted by presence.
     assign value_first = score_present[pair][0] ? score_chi[pair][0] : 16'hffff;
     assign value_second = score_present[pair][1] ? score_chi[pair][1] : 16'hffff;
     assign second_lower = value_second < value_first;
+    assign first_candidate = score_present[pair][0] && score_chi[pair][0] <= score_cut[pair];
+    assign second_candidate = score_present[pair][1] && score_chi[pair][1] <= score_cut[pair];
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -74,7 +79,7 @@
     always_ff @(posedge pick_clk[pair]) begin
       chi <= second_lower ? value_second : value_first;
       hit <= second_lower ? score_hit[pair][1] : score_hit[pair][0];
-      count <= 2'(value_first < score_cut[pair]) + 2'(value_second < score_cut[pair]);
+      count <= 2'(first_candidate) + 2'(second_candidate);
       first <= score_first[pair];
       last <= score_last[pair];
       lost <= score_lost[pair];
