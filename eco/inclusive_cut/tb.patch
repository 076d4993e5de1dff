--- a/tb/alrakis_tha_tb.sv
+++ b/tb/alrakis_tha_tb.sv
@@ -1410,7 +1410,7 @@
     repeat (40) tie_crossing_random(random.range(2, 12));
     flush_tie_queries();
 
-    // overflow: the best hit among the dropped ones, saturated candidates, exactly 64, none under the cut
+    // overflow: the best hit among the dropped ones, saturated candidates, exactly 64, saturated values
     begin
       int crossing;
       crossing = tie_crossing;
@@ -1438,7 +1438,7 @@
       flush_tie_queries();
     end
 
-    // cut: a value equal to the cut is not a candidate
+    // cut: values at the cut and one below it
     send_config(0, 5000);
     wait_links_idle();
     wait_core(50);
@@ -1572,6 +1572,178 @@
     finish_run();
   endtask
 
+  // A hit at (time_value, row + a, column + b) scores weight + a * a + b * b, one 32 later in time
+  // a * a + b * b, and one 32 earlier 4 * weight + a * a + b * b.
+  function automatic query_t step_query(int crossing, int unsigned time_value, int unsigned row, int unsigned column,
+                              int unsigned weight);
+    query_t query;
+    query = exact_query(crossing, time_value, row, column, weight);
+    query.weight_row = 4;
+    query.weight_column = 4;
+    return query;
+  endfunction
+
+  string cut_case_name;
+  int cut_case_errors;
+  int cut_case_answered;
+
+  task automatic cut_case(string name);
+    cut_case_name = name;
+    cut_case_errors = model.errors;
+    cut_case_answered = model.answered;
+  endtask
+
+  task automatic cut_case_done();
+    if (tie_queries.size() > 0) flush_tie_queries();
+    $display("case %s: %0d results, %0d errors", cut_case_name, model.answered - cut_case_answered,
+             model.errors - cut_case_errors);
+  endtask
+
+  task automatic set_cut(int unsigned value);
+    send_config(0, value);
+    wait_links_idle();
+    wait_core(50);
+  endtask
+
+  // hits of link 0 near a query point, an odd count of them
+  task automatic odd_crossing(int size);
+    query_t query;
+    int center_time;
+    int center_row;
+    int center_column;
+    center_time = random.range(600, 3400);
+    center_row = random.range(10, 50);
+    center_column = random.range(8, 22);
+    repeat (size)
+      send_hit(0, tie_crossing, center_time + random.range(-40, 40), center_row + random.range(-3, 3),
+               center_column + random.range(-3, 3));
+    markers_on_others(tie_crossing);
+    query.tag = tie_crossing & 255;
+    query.time_value = 8 * center_time;
+    query.row = 4 * center_row;
+    query.column = 4 * center_column;
+    query.weight_time = random.range(200, 3000);
+    query.weight_row = random.range(20, 400);
+    query.weight_column = random.range(20, 400);
+    tie_queries.push_back(query);
+    tie_crossing++;
+  endtask
+
+  task automatic test_inclusive_cut();
+    int crossing;
+    int unsigned cut_steps[4] = '{2001, 2000, 1999, 16'hffff};
+    power_up(0);
+    tie_crossing = 0;
+
+    // cut at its reset value: one saturated hit, then two
+    cut_case("saturated_alone");
+    crossing = tie_crossing;
+    send_hit(0, crossing, 4000, 60, 30);
+    markers_on_others(crossing);
+    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
+    tie_crossing++;
+    crossing = tie_crossing;
+    send_hit(0, crossing, 3900, 2, 3);
+    send_hit(0, crossing, 4000, 60, 30);
+    markers_on_others(crossing);
+    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
+    tie_crossing++;
+    cut_case_done();
+
+    // saturated hits among others at 65534 and 10, then every value saturated
+    cut_case("saturated_with_others");
+    crossing = tie_crossing;
+    send_hit(0, crossing, 4000, 60, 30);
+    send_hit(0, crossing, 568, 21, 11);
+    send_hit(0, crossing, 632, 23, 11);
+    send_hit(0, crossing, 3950, 5, 5);
+    markers_on_others(crossing);
+    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
+    tie_queries.push_back(point_query(crossing, 0, 0, 0, 16383, 16383, 16383));
+    tie_crossing++;
+    cut_case_done();
+
+    // The last pair of an odd crossing holds one hit, so the count must equal the hits stored.
+    cut_case("half_pair");
+    odd_crossing(1);
+    odd_crossing(3);
+    odd_crossing(7);
+    odd_crossing(33);
+    crossing = tie_crossing;
+    send_hit(0, crossing, 4000, 60, 30);
+    send_hit(0, crossing, 3900, 2, 3);
+    send_hit(0, crossing, 3800, 40, 20);
+    markers_on_others(crossing);
+    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
+    tie_crossing++;
+    crossing = tie_crossing;
+    send_hit(0, crossing, 1000, 30, 15);
+    send_hit(1, crossing, 1010, 31, 15);
+    send_hit(2, crossing, 4000, 60, 30);
+    send_marker(3, crossing);
+    tie_queries.push_back(step_query(crossing, 1000, 30, 15, 500));
+    tie_crossing++;
+    cut_case_done();
+
+    // values at the cut, one above it and one below it
+    cut_case("at_cut");
+    set_cut(3000);
+    crossing = tie_crossing;
+    send_hit(0, crossing, 1500, 31, 12);
+    send_hit(0, crossing, 1500, 30, 12);
+    send_hit(0, crossing, 1500, 32, 12);
+    markers_on_others(crossing);
+    tie_queries.push_back(step_query(crossing, 1500, 30, 12, 3000));
+    tie_queries.push_back(step_query(crossing, 1500, 30, 12, 2999));
+    tie_queries.push_back(step_query(crossing, 1500, 30, 12, 3001));
+    tie_crossing++;
+    cut_case_done();
+
+    // cut 0: values 1 and 0, a value of 1 alone, two values of 0
+    cut_case("cut_zero");
+    set_cut(0);
+    crossing = tie_crossing;
+    send_hit(0, crossing, 2200, 41, 17);
+    send_hit(0, crossing, 2200, 40, 17);
+    markers_on_others(crossing);
+    tie_queries.push_back(point_query(crossing, 8 * 2200, 4 * 40, 4 * 17, 16383, 4, 4));
+    tie_crossing++;
+    crossing = tie_crossing;
+    send_hit(0, crossing, 2200, 41, 17);
+    markers_on_others(crossing);
+    tie_queries.push_back(point_query(crossing, 8 * 2200, 4 * 40, 4 * 17, 16383, 4, 4));
+    tie_crossing++;
+    crossing = tie_crossing;
+    send_hit(0, crossing, 2200, 40, 17);
+    send_hit(0, crossing, 2205, 40, 17);
+    send_hit(0, crossing, 2200, 41, 17);
+    markers_on_others(crossing);
+    tie_queries.push_back(point_query(crossing, 8 * 2200, 4 * 40, 4 * 17, 0, 4, 4));
+    tie_crossing++;
+    cut_case_done();
+
+    // One crossing queried again after each new cut. Every query is taken more than 32 cycles
+    // after the packet before it, so one cut applies.
+    cut_case("cut_change");
+    set_cut(16'hffff);
+    crossing = tie_crossing;
+    send_hit(0, crossing, 2600, 12, 25);
+    send_hit(0, crossing, 2600, 13, 25);
+    send_hit(0, crossing, 2600, 13, 26);
+    send_hit(0, crossing, 4000, 60, 30);
+    markers_on_others(crossing);
+    tie_queries.push_back(step_query(crossing, 2600, 12, 25, 2000));
+    tie_crossing++;
+    flush_tie_queries();
+    foreach (cut_steps[index]) begin
+      set_cut(cut_steps[index]);
+      issue_query(step_query(crossing, 2600, 12, 25, 2000));
+      wait_results(2000);
+    end
+    cut_case_done();
+    finish_run();
+  endtask
+
   initial begin
     #0.5;
     case (test_name)
@@ -1585,6 +1757,7 @@
       "queue_full": test_queue_full();
       "wrap": test_wrap();
       "ties": test_ties();
+      "inclusive_cut": test_inclusive_cut();
       default: begin
         bench_fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
--- a/tb/tha_model.sv
+++ b/tb/tha_model.sv
@@ -788,10 +788,10 @@
           value = chi_square(query, kept[link][index]);
           result.kept++;
           if (value < minimum) minimum = value;
-          if (value < cut) count++;
+          if (value <= cut) count++;
         end
       if (count > 63) count = 63;
-      if (result.kept == 0 || minimum >= cut) begin
+      if (result.kept == 0 || minimum > cut) begin
         result.status = 1;
         return result;
       end
@@ -812,7 +812,7 @@
       if (expected.loose) begin
         if (seen.status == 1) return seen.chi == 0 && seen.candidates == 0 && seen.time_value == 0
                                       && seen.row == 0 && seen.column == 0;
-        if (seen.status != 3 || seen.chi >= expected.cut) return 0;
+        if (seen.status != 3 || seen.chi > expected.cut) return 0;
         for (int link = 0; link < 4; link++)
           foreach (target.hits[link][index]) begin
             hit_t hit;
