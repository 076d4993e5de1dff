`timescale 1ns/1ps
module close_bound_tb;
  logic clk_core = 0, clk_fe = 0, clk_ro = 0;
  logic rst_core_n = 0, rst_fe_n = 0, rst_ro_n = 0;
  logic [127:0] fe_data = '0;
  logic [3:0] fe_valid = '0;
  logic [3:0] fe_ready;
  logic [95:0] q_data = '0;
  logic q_valid = 0, q_ready;
  logic [127:0] ro_data;
  logic ro_valid, ro_ready = 1;
  logic [7:0] scan_out;

  alrakis_tha #(.LANES(`PROBE_LANES)) dut (
    .clk_core, .rst_core_n, .clk_fe, .rst_fe_n, .clk_ro, .rst_ro_n,
    .fe_data, .fe_valid, .fe_ready, .q_data, .q_valid, .q_ready,
    .ro_data, .ro_valid, .ro_ready, .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(8'd0), .scan_out, .clk_scan(1'b0));

  localparam real CORE = 9.615;
  always #(CORE / 2) clk_core = ~clk_core;
  initial begin #2.3; forever #6.25 clk_fe = ~clk_fe; end
  initial begin #5.1; forever #6.25 clk_ro = ~clk_ro; end

  function automatic logic [31:0] marker(int c);
    return {1'b1, 8'(c), 1'b0, 22'd0};
  endfunction
  function automatic logic [31:0] hit(int c, int n);
    return {1'b0, 8'(c), 12'd100, 6'(n), 5'(n >> 6)};
  endfunction

  // words taken from link 3's fifo
  int popped = 0;
  always @(posedge clk_core)
    if (dut.u_link_ingest.link_rd_en[3] && !dut.u_link_ingest.link_rd_empty[3]) popped++;

  // words sent back to back from a falling clk_fe edge on
  real t_sent [4];
  int popped_at_sent [4];
  task automatic send(int link, logic [31:0] words [$]);
    @(negedge clk_fe);
    foreach (words[n]) begin
      fe_data[32*link +: 32] = words[n];
      fe_valid[link] = 1;
      do @(posedge clk_fe); while (!fe_ready[link]);
      t_sent[link] = $realtime;
      popped_at_sent[link] = popped;
      #1;
    end
    fe_valid[link] = 0;
  endtask

  // edge on which the newest closed crossing took each tag
  real closed_at [256];
  int newest = -1;
  always @(posedge clk_core) begin
    automatic real edge_time = $realtime;
    #0.01;
    if (int'(dut.u_link_ingest.u_ingest.newest_closed[7:0]) != newest) begin
      newest = int'(dut.u_link_ingest.u_ingest.newest_closed[7:0]);
      closed_at[newest] = edge_time;
    end
  end

  // a full bank adds retirements that the bound leaves out
  int full_cycles = 0;
  always @(posedge clk_core) if (|dut.u_link_ingest.u_ingest.full) full_cycles++;

  task automatic wait_closed(int target, real after, output real edge_time);
    while (!(closed_at[target % 256] > after)) @(posedge clk_core);
    edge_time = closed_at[target % 256];
  endtask

  int skips [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 30, 31, 32, 63, 64, 100, 126};
  int earlier [] = '{0, 3, 6, 12};
  int oldest;
  int rows = 0;
  int not_last = 0;
  int alone_past [2] = '{0, 0};
  int behind_past [2] = '{0, 0};
  real alone_margin = 1.0e9;
  real behind_margin = 1.0e9;
  real first_edge [int];
  real latest_edge [int];

  initial begin
    #200 rst_core_n = 1; rst_fe_n = 1; rst_ro_n = 1;
    #200;

    // 260 crossings of four hits each, then one hit of crossing 260 on every link
    begin
      logic [31:0] words [4][$];
      for (int k = 0; k < 4; k++)
        for (int c = 0; c <= 260; c++) words[k].push_back(hit(c, k));
      fork
        send(0, words[0]);
        send(1, words[1]);
        send(2, words[2]);
        send(3, words[3]);
      join
    end
    oldest = 260;
    #2000;
    $display("fill: newest closed %0d, live crossings by bank %0d %0d %0d %0d",
             dut.u_link_ingest.u_ingest.newest_closed,
             dut.u_link_ingest.u_ingest.u_window.live[0], dut.u_link_ingest.u_ingest.u_window.live[1],
             dut.u_link_ingest.u_ingest.u_window.live[2], dut.u_link_ingest.u_ingest.u_window.live[3]);
    $display("columns: row lanes skipped earlier_sent earlier_in_link phase edge_cycles seen_cycles bound margin");

    foreach (skips[i]) foreach (earlier[j]) for (int phase = 0; phase < 3; phase++) begin
      automatic int s = skips[i];
      automatic int e = earlier[j];
      automatic int next = oldest + s + 1;
      automatic int ahead;
      automatic int popped_before = popped;
      automatic int full_before = full_cycles;
      automatic logic [31:0] others [$];
      automatic logic [31:0] last [$];
      automatic bit closing_last;
      real edge_time, edge_cycles, seen_cycles, bound;

      // Links 0 to 2 send e + 4 hits of the oldest crossing. Its bank takes two hits a
      // cycle, lowest link first, so link 3's e hits wait in its fifo behind them.
      for (int n = 0; n < e + 4 && e > 0; n++) others.push_back(hit(oldest, 64 + n));
      others.push_back(marker(next));
      for (int n = 0; n < e; n++) last.push_back(hit(oldest, n));
      last.push_back(marker(next));

      if (e == 0) begin
        fork
          send(0, others);
          send(1, others);
          send(2, others);
        join
        #(60 * CORE + phase * 3.3);
        send(3, last);
      end else begin
        fork
          send(0, others);
          send(1, others);
          send(2, others);
          begin
            repeat (5) @(posedge clk_fe);
            #(phase * 1.1);
            send(3, last);
          end
        join
      end
      ahead = e - (popped_at_sent[3] - popped_before);
      closing_last = t_sent[3] > t_sent[0] && t_sent[3] > t_sent[1] && t_sent[3] > t_sent[2];
      if (!closing_last) begin
        $display("row %0d: link 3's marker was not the last word transferred, so the row is left out", rows);
        not_last++;
      end

      // a query sees the close from the edge after the one that records it
      wait_closed(oldest + s, t_sent[3], edge_time);
      edge_cycles = (edge_time - t_sent[3]) / CORE;
      seen_cycles = edge_cycles + 1.0;
      bound = 10 + ahead + 2 * s;
      $display("row %0d %0d %0d %0d %0d %0d %0.2f %0.2f %0.0f %0.2f%s", rows, `PROBE_LANES, s, e, ahead, phase,
               edge_cycles, seen_cycles, bound, bound - seen_cycles,
               full_cycles != full_before ? " (a bank was full)" : "");

      if (e == 0) begin
        if (!first_edge.exists(s) || edge_cycles < first_edge[s]) first_edge[s] = edge_cycles;
        if (!latest_edge.exists(s) || edge_cycles > latest_edge[s]) latest_edge[s] = edge_cycles;
        if (seen_cycles > bound) alone_past[0]++;
        if (seen_cycles > 10 + s) alone_past[1]++;
        if (bound - seen_cycles < alone_margin) alone_margin = bound - seen_cycles;
      end else if (closing_last) begin
        if (seen_cycles > bound) behind_past[0]++;
        if (seen_cycles > 10 + ahead + s) behind_past[1]++;
        if (bound - seen_cycles < behind_margin) behind_margin = bound - seen_cycles;
      end
      rows++;
      oldest = next;
      #(40 * CORE);
    end

    foreach (first_edge[s])
      $display("skipped %0d: edge %0.2f to %0.2f core cycles after the closing word", s, first_edge[s], latest_edge[s]);
    $display("summary lanes %0d, closing word alone: %0d rows, %0d past 10 + 2 per skipped crossing (worst margin %0.2f core cycles), %0d past 10 + 1 per skipped crossing",
             `PROBE_LANES, skips.size() * 3, alone_past[0], alone_margin, alone_past[1]);
    $display("summary lanes %0d, closing word behind earlier words: %0d rows, %0d past 10 + 1 per earlier word + 2 per skipped crossing (worst margin %0.2f core cycles), %0d past 10 + 1 per earlier word + 1 per skipped crossing, %0d rows left out",
             `PROBE_LANES, rows - skips.size() * 3 - not_last, behind_past[0], behind_margin, behind_past[1], not_last);
    $display("summary lanes %0d: %0d cycles with a full bank", `PROBE_LANES, full_cycles);
    $finish;
  end
endmodule
