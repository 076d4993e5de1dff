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

  // words taken from each link's fifo
  int popped [4] = '{0, 0, 0, 0};
  always @(posedge clk_core)
    for (int k = 0; k < 4; k++)
      if (dut.u_link_ingest.link_rd_en[k] && !dut.u_link_ingest.link_rd_empty[k]) popped[k]++;

  // words sent back to back from a falling clk_fe edge on; the time of each
  // link's last transfer and every link's pop count at that time
  real t_sent [4];
  int popped_at_sent [4][4];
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

  // link k sends hits[k] hits of crossing c, then a marker of crossing next,
  // from delay[k] rising clk_fe edges after the row's start and phase[k] ns
  task automatic send_after(int k, int delay, real phase, int hits, int c, int next, int first);
    logic [31:0] words [$];
    for (int n = 0; n < hits; n++) words.push_back(hit(c, first + n));
    words.push_back(marker(next));
    repeat (delay) @(posedge clk_fe);
    #(phase);
    send(k, words);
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

  // a fixed pseudo-random sequence, the same in every simulator
  int unsigned lcg = 32'd12345;
  function automatic int pick(int lo, int hi);
    lcg = lcg * 32'd1103515245 + 32'd12345;
    return lo + int'((lcg >> 16) % (hi - lo + 1));
  endfunction

  int oldest;
  int rows = 0;

  // one group of rows: rows, rows past the bound, worst margin, and rows past
  // the bound that counts only the closing word's own link
  typedef struct { int rows; int past; real margin; int past_own; int past_one; } group_t;
  group_t groups [3];
  string group_name [3] = '{"closing word alone", "words of several links waiting", "mixed rounds"};

  // Every link sends hits[k] hits of the oldest open crossing and then a
  // marker of the crossing after s skipped ones. The closing word is the last
  // marker transferred. The bound counts the hits still in any link's fifo
  // at that transfer, and two cycles for each skipped crossing.
  task automatic row(int g, int s, int hits [4], int delay [4], real phase [4], output real edge_cycles);
    automatic int next = oldest + s + 1;
    automatic int at_start [4] = popped;
    automatic int full_before = full_cycles;
    automatic int closing = 0;
    automatic int waiting = 0;
    automatic int own = 0;
    automatic int first = 0;
    real edge_time, seen_cycles, bound;

    @(posedge clk_fe);
    #1;
    fork
      send_after(0, delay[0], phase[0], hits[0], oldest, next, 0);
      send_after(1, delay[1], phase[1], hits[1], oldest, next, 16);
      send_after(2, delay[2], phase[2], hits[2], oldest, next, 32);
      send_after(3, delay[3], phase[3], hits[3], oldest, next, 48);
    join
    for (int k = 1; k < 4; k++) if (t_sent[k] > t_sent[closing]) closing = k;
    for (int k = 0; k < 4; k++) begin
      automatic int left = hits[k] - (popped_at_sent[closing][k] - at_start[k]);
      if (left > 0) waiting += left;
      if (left > 0 && k == closing) own = left;
    end

    // a query sees the close from the edge after the one that records it
    wait_closed(oldest + s, t_sent[closing], edge_time);
    edge_cycles = (edge_time - t_sent[closing]) / CORE;
    seen_cycles = edge_cycles + 1.0;
    bound = 10 + waiting + 2 * s;
    $display("row %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0.2f %0.2f %0.0f %0.2f%s", rows, `PROBE_LANES, g, s,
             hits[0], hits[1], hits[2], hits[3], closing, waiting, own,
             edge_cycles, seen_cycles, bound, bound - seen_cycles,
             full_cycles != full_before ? " (a bank was full)" : "");
    groups[g].rows++;
    if (seen_cycles > bound) groups[g].past++;
    if (bound - seen_cycles < groups[g].margin) groups[g].margin = bound - seen_cycles;
    if (seen_cycles > 10 + own + 2 * s) groups[g].past_own++;
    if (seen_cycles > 10 + waiting + s) groups[g].past_one++;
    rows++;
    oldest = next;
    #(40 * CORE);
  endtask

  int skips [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 30, 31, 32, 63, 64, 100, 126};
  int earlier [] = '{3, 6, 12};
  real first_edge [int];
  real row_edge;
  real latest_edge [int];

  initial begin
    foreach (groups[g]) groups[g] = '{0, 0, 1.0e9, 0, 0};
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
    $display("columns: row lanes group skipped hits_0 hits_1 hits_2 hits_3 closing_link waiting waiting_in_closing_link edge_cycles seen_cycles bound margin");

    // group 0: links 0 to 2 send a marker alone, link 3 the same marker about
    // 60 core cycles later
    foreach (skips[i]) for (int phase = 0; phase < 3; phase++) begin
      automatic int s = skips[i];
      real e;
      row(0, s, '{0, 0, 0, 0}, '{0, 0, 0, 47}, '{0.0, 0.0, 0.0, phase * 3.3}, e);
      if (!first_edge.exists(s) || e < first_edge[s]) first_edge[s] = e;
      if (!latest_edge.exists(s) || e > latest_edge[s]) latest_edge[s] = e;
    end

    // group 1: links 0 to 2 send e + 4 hits of the oldest crossing and link 3
    // sends e, from five clk_fe edges later. A bank takes two hits a cycle,
    // lowest link first, so link 3's hits wait behind the others'.
    foreach (skips[i]) foreach (earlier[j]) for (int phase = 0; phase < 3; phase++) begin
      automatic int e = earlier[j];
      row(1, skips[i], '{e + 4, e + 4, e + 4, e}, '{0, 0, 0, 5}, '{0.0, 0.0, 0.0, phase * 1.1}, row_edge);
    end

    // group 1: links 0, 1 and 3 send 12 hits and a marker of the crossing
    // after 8 skipped ones from one edge on; link 2 sends that marker alone on
    // the next edge
    for (int n = 0; n < 30; n++)
      row(1, 8, '{12, 12, 0, 12}, '{0, 0, 13, 0}, '{0.0, 0.0, 0.0, 0.0}, row_edge);
    for (int n = 0; n < 6; n++)
      row(1, 1, '{12, 12, 0, 12}, '{0, 0, 13, 0}, '{0.0, 0.0, 0.0, 0.0}, row_edge);

    // group 2: three links send 6 to 12 hits, the fourth 0 to 10, each from
    // 0 to 3 clk_fe edges after the row's start, with skips of 0 to 30
    for (int n = 0; n < 400; n++) begin
      automatic int fourth = pick(0, 3);
      automatic int hits [4];
      automatic int delay [4];
      automatic real phase [4];
      for (int k = 0; k < 4; k++) begin
        hits[k] = k == fourth ? pick(0, 10) : pick(6, 12);
        delay[k] = pick(0, 3);
        phase[k] = pick(0, 11) * 1.0;
      end
      row(2, pick(0, 30), hits, delay, phase, row_edge);
    end

    foreach (first_edge[s])
      $display("skipped %0d: edge %0.2f to %0.2f core cycles after the closing word", s, first_edge[s], latest_edge[s]);
    foreach (groups[g])
      $display("summary lanes %0d, %s: %0d rows, %0d past 10 + 1 per waiting word + 2 per skipped crossing (worst margin %0.2f core cycles), %0d past 10 + 1 per waiting word of the closing link + 2 per skipped crossing, %0d past 10 + 1 per waiting word + 1 per skipped crossing",
               `PROBE_LANES, group_name[g], groups[g].rows, groups[g].past, groups[g].margin, groups[g].past_own, groups[g].past_one);
    $display("summary lanes %0d: %0d cycles with a full bank", `PROBE_LANES, full_cycles);
    $finish;
  end
endmodule
