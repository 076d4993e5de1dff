`timescale 1ns/1ps

module alrakis_tha_tb;
  import tha_model::*;

  localparam int FOREVER_CROSSING = 1 << 30;

  // hit profiles of the generated crossings
  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_SMALL = 1;
  localparam int PROFILE_SPARSE = 2;
  localparam int PROFILE_RING = 3;
  localparam int PROFILE_FILL = 4;

  // query styles
  localparam int STYLE_NEAR = 0;
  localparam int STYLE_BROAD = 1;
  localparam int STYLE_MIXED = 2;

  typedef struct {
    logic [31:0] word;
    int crossing;
    real not_before;
  } link_item_t;

  typedef struct {
    query_t query;
    int order_number;
    bit latency_bound;
  } query_item_t;

  real core_period = 9.615;
  real fe_period = 12.5;
  real ro_period = 12.5;
  real drive_delay = 1.0;
  string test_name = "workload";
  int unsigned seed = 1;
  int progress = 0;
  bit clocks_on = 1;

  logic clk_core = 0;
  logic clk_fe = 0;
  logic clk_ro = 0;
  logic clk_scan = 0;
  logic rst_core_n = 0;
  logic rst_fe_n = 0;
  logic rst_ro_n = 0;
  logic [127:0] fe_data = '0;
  logic [3:0] fe_valid = '0;
  logic [3:0] fe_ready;
  logic [95:0] q_data = '0;
  logic q_valid = 0;
  logic q_ready;
  logic [127:0] ro_data;
  logic ro_valid;
  logic ro_ready = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  alrakis_tha dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .clk_ro     (clk_ro),
    .rst_ro_n   (rst_ro_n),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .q_data     (q_data),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_ready   (ro_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk_scan   (clk_scan)
  );

  tha_reference model;
  random_source random;

  // clocks, with phases that share no edges
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("progress=%d", progress));
    void'($value$plusargs("period_ns=%f", core_period));
    random = new(seed + test_name.len() * 7919 + test_name.getc(0) * 104729);
    model = new(core_period, ro_period);
    model.trace = $test$plusargs("trace");
    fork
      forever begin
        #(core_period / 2);
        if (clocks_on) clk_core = ~clk_core;
      end
      begin
        #2.3;
        forever begin
          #(fe_period / 2);
          if (clocks_on) clk_fe = ~clk_fe;
        end
      end
      begin
        #5.1;
        forever begin
          #(ro_period / 2);
          if (clocks_on) clk_ro = ~clk_ro;
        end
      end
    join_none
  end

  // reset windows: outputs low from the third edge after a fall to the third edge after the rise
  int core_fall_edges = 0;
  int core_rise_edges = 100;
  int fe_fall_edges = 0;
  int fe_rise_edges = 100;
  int ro_fall_edges = 0;
  int ro_rise_edges = 100;
  real core_fall_time = 0.0;
  real fe_fall_time = 0.0;
  real ro_fall_time = 0.0;
  bit first_core_check = 0;
  bit first_ro_check = 0;
  bit [3:0] first_fe_check = '0;
  bit arm_core = 0;
  bit arm_ro = 0;
  bit arm_fe = 0;
  int arm_ro_pending = 0;
  bit ro_released = 0;

  always @(negedge rst_core_n) begin
    core_fall_edges = 0;
    core_fall_time = $realtime;
  end
  always @(posedge rst_core_n) begin
    core_rise_edges = 0;
    first_core_check = arm_core;
    arm_core = 0;
  end
  always @(negedge rst_fe_n) begin
    fe_fall_edges = 0;
    fe_fall_time = $realtime;
  end
  always @(posedge rst_fe_n) begin
    fe_rise_edges = 0;
    for (int link = 0; link < 4; link++)
      first_fe_check[link] = arm_fe && (link_presented[link]
                                        || (link_queue[link].size() > 0 && link_queue[link][0].not_before <= $realtime));
    arm_fe = 0;
  end
  always @(negedge rst_ro_n) begin
    ro_fall_edges = 0;
    ro_fall_time = $realtime;
  end
  always @(posedge rst_ro_n) begin
    ro_rise_edges = 0;
    ro_released = 1;
    first_ro_check = arm_ro && model.pending >= arm_ro_pending;
    arm_ro = 0;
  end

  function automatic bit held_in_reset(logic reset_n, int fall_edges, int rise_edges);
    return (!reset_n && fall_edges >= 3) || (reset_n && rise_edges <= 3);
  endfunction

  function automatic bit near_reset(logic reset_n, int rise_edges);
    return !reset_n || rise_edges <= 11;
  endfunction

  function automatic void bench_fail(string message);
    model.fail(message);
  endfunction

  // hit links

  link_item_t link_queue[4][$];
  link_item_t link_current[4];
  bit [3:0] link_presented = '0;
  int link_transfers[4] = '{0, 0, 0, 0};
  int link_pushed[4] = '{0, 0, 0, 0};
  bit intake_watch = 0;
  real intake_last = 0.0;
  real link_last_transfer[4] = '{0.0, 0.0, 0.0, 0.0};
  real config_data_time = -1.0;
  int hold_from[4] = '{FOREVER_CROSSING, FOREVER_CROSSING, FOREVER_CROSSING, FOREVER_CROSSING};
  int hold_to[4] = '{FOREVER_CROSSING, FOREVER_CROSSING, FOREVER_CROSSING, FOREVER_CROSSING};

  int generate_next = 0;
  int generate_stop = FOREVER_CROSSING;
  bit generate_on = 0;
  int generate_profile = PROFILE_WORKLOAD;
  real generate_origin = 0.0;
  int generate_origin_crossing = 0;
  real crossing_period = 25.0;
  int fill_big_from = FOREVER_CROSSING;
  int fill_group = 12;

  always @(posedge clk_fe) begin
    real now;
    now = $realtime;
    fe_fall_edges++;
    fe_rise_edges++;
    for (int link = 0; link < 4; link++)
      if (fe_valid[link] && fe_ready[link]) begin
        logic [31:0] word;
        word = fe_data[32 * link +: 32];
        model.link_word(link, word, link_current[link].crossing, now);
        if (link == 0 && word[31] && word[22] && !word[21]) config_data_time = now;
        link_transfers[link]++;
        link_last_transfer[link] = now;
        link_presented[link] = 0;
        if (first_fe_check[link]) first_fe_check[link] = 0;
        intake_last = now;
      end
    if (intake_watch && now - intake_last > 512 * core_period) begin
      bench_fail($sformatf("no link word taken for %0.0f ns while words wait", now - intake_last));
      intake_last = now;
    end
    if (held_in_reset(rst_fe_n, fe_fall_edges, fe_rise_edges) && fe_ready != 0)
      bench_fail($sformatf("fe_ready %b while the link domain is in reset", fe_ready));
    if (rst_fe_n && fe_rise_edges == 11 && first_fe_check != 0) begin
      bench_fail($sformatf("links %b took no word within 8 cycles after the link reset", first_fe_check));
      first_fe_check = '0;
    end
    generate_ahead(now);
    #(drive_delay);
    for (int link = 0; link < 4; link++)
      if (!link_presented[link] && link_queue[link].size() > 0 && link_queue[link][0].not_before <= $realtime) begin
        link_current[link] = link_queue[link].pop_front();
        link_presented[link] = 1;
      end
    for (int link = 0; link < 4; link++) fe_data[32 * link +: 32] = link_presented[link] ? link_current[link].word : '0;
    fe_valid = link_presented;
  end

  function automatic void push_word(int link, logic [31:0] word, int crossing, real not_before);
    link_queue[link].push_back('{word, crossing, not_before});
    link_pushed[link]++;
  endfunction

  function automatic void send_hit(int link, int crossing, int unsigned time_value, int unsigned row, int unsigned column);
    push_word(link, hit_word(crossing, time_value, row, column), crossing, 0.0);
  endfunction

  function automatic void send_marker(int link, int crossing);
    push_word(link, marker_word(crossing), crossing, 0.0);
  endfunction

  function automatic void send_config(int unsigned address, int unsigned value, int link = 0);
    push_word(link, header_word(address), -1, 0.0);
    push_word(link, data_word(value), -1, 0.0);
  endfunction

  function automatic void hit_counts(int crossing, output int counts[4]);
    for (int link = 0; link < 4; link++) counts[link] = 0;
    case (generate_profile)
      PROFILE_WORKLOAD:
        for (int link = 0; link < 4; link++) begin
          int draw;
          draw = random.range(0, 99);
          counts[link] = draw < 37 ? 0 : draw < 74 ? 1 : draw < 92 ? 2 : draw < 98 ? 3 : random.range(4, 8);
        end
      PROFILE_SMALL: begin
        int total;
        total = random.range(0, 8);
        repeat (total) counts[random.range(0, 3)]++;
      end
      PROFILE_SPARSE: begin
        int total;
        total = random.range(0, 3);
        repeat (total) counts[random.range(0, 3)]++;
      end
      PROFILE_RING:
        if ((crossing & 3) == 0) for (int link = 0; link < 4; link++) counts[link] = 8;
        else counts[random.range(0, 3)] = 1;
      // In bank 0 every pair count has bit 2 set, so that a miscounted retirement is always off in
      // the same direction. Link 3 carries markers only.
      PROFILE_FILL:
        if ((crossing & 3) == 0) begin
          int pairs;
          pairs = random.range(4, 7);
          if (crossing >= fill_big_from && random.chance(60)) pairs += 8 * random.range(1, 3);
          repeat (2 * pairs - (random.chance(30) ? 1 : 0)) counts[random.range(0, 2)]++;
        end
        else repeat (random.range(0, 3)) counts[random.range(0, 2)]++;
      default: ;
    endcase
  endfunction

  function automatic void make_crossing(int crossing, real at);
    int counts[4];
    hit_counts(crossing, counts);
    for (int link = 0; link < 4; link++) begin
      real link_at;
      link_at = at;
      // link 3 sends the markers of a group together, so that those crossings close on consecutive cycles
      if (generate_profile == PROFILE_FILL && link == 3)
        link_at = at + (fill_group - 1 - crossing % fill_group) * crossing_period;
      if (crossing >= hold_from[link] && crossing < hold_to[link]) continue;
      if (counts[link] == 0) push_word(link, marker_word(crossing), crossing, link_at);
      else
        repeat (counts[link])
          push_word(link, hit_word(crossing, random.range(0, 4095), random.range(0, 63), random.range(0, 31)),
                    crossing, link_at);
    end
  endfunction

  function automatic void generate_ahead(real now);
    while (generate_on && generate_next < generate_stop
           && generate_origin + (generate_next - generate_origin_crossing) * crossing_period <= now + 150.0) begin
      make_crossing(generate_next, generate_origin + (generate_next - generate_origin_crossing) * crossing_period);
      generate_next++;
    end
  endfunction

  task automatic generate_from(int crossing);
    generate_next = crossing;
    generate_stop = FOREVER_CROSSING;
    generate_origin = $realtime + 20.0;
    generate_origin_crossing = crossing;
    generate_on = 1;
  endtask

  // every word pushed so far has been taken
  task automatic wait_links_idle();
    int target[4];
    target = link_pushed;
    @(posedge clk_fe);
    while (link_transfers[0] < target[0] || link_transfers[1] < target[1] || link_transfers[2] < target[2]
           || link_transfers[3] < target[3])
      @(posedge clk_fe);
  endtask

  task automatic wait_generated(int crossing);
    while (generate_next < crossing) @(posedge clk_fe);
    wait_links_idle();
  endtask

  task automatic wait_safe(int crossing);
    while (model.newest_safe($realtime) < crossing) @(posedge clk_core);
  endtask

  // queries

  query_item_t query_queue[$];
  query_item_t query_current;
  bit query_presented = 0;
  int query_mode = 0;
  int query_percent = 0;
  int query_age = 200;
  int query_style = STYLE_MIXED;
  int unsigned next_track = 1;
  int core_cycle = 0;
  bit measuring = 0;
  bit measure_accepts[$];
  bit queue_full_seen = 0;

  always @(posedge clk_core) begin
    real now;
    bit accepted_now;
    now = $realtime;
    core_cycle++;
    core_fall_edges++;
    core_rise_edges++;
    accepted_now = 0;
    if (q_valid && q_ready) begin
      bit unpredictable;
      query_entry entry;
      entry = model.accept(query_current.query, now, query_current.order_number, query_current.latency_bound,
                           unpredictable);
      query_presented = 0;
      accepted_now = 1;
      first_core_check = 0;
    end
    if (measuring) measure_accepts.push_back(accepted_now);
    if (progress > 0 && core_cycle % progress == 0)
      $display("%0t cycle %0d: generated %0d, closed %0d, newest safe %0d, accepted %0d, answered %0d, pending %0d, q_ready %b ro_valid %b",
               $realtime, core_cycle, generate_next, model.next_to_close, model.newest_safe(now), model.accepted,
               model.answered, model.pending, q_ready, ro_valid);
    if (progress > 0 && core_cycle % progress == 0)
      $display("  link words %0d %0d %0d %0d, queued %0d %0d %0d %0d, fe_ready %b", link_transfers[0],
               link_transfers[1], link_transfers[2], link_transfers[3], link_queue[0].size(), link_queue[1].size(),
               link_queue[2].size(), link_queue[3].size(), fe_ready);
    if (held_in_reset(rst_core_n, core_fall_edges, core_rise_edges) && q_ready)
      bench_fail("q_ready high while the core domain is in reset");
    if (rst_core_n && core_rise_edges == 11 && first_core_check) begin
      bench_fail("no query taken within 8 cycles after the core reset");
      first_core_check = 0;
    end
    if (!q_ready && !near_reset(rst_core_n, core_rise_edges)) begin
      queue_full_seen = 1;
      model.queue_full_seen(now);
      if (model.pending < 260)
        bench_fail($sformatf("q_ready low with only %0d queries outstanding", model.pending));
    end
    #(drive_delay);
    if (!query_presented) begin
      if (query_queue.size() > 0) begin
        query_current = query_queue.pop_front();
        query_presented = 1;
      end
      else if (query_mode == 1 || (query_mode == 2 && random.chance(query_percent))) begin
        query_presented = random_query(query_current);
      end
      if (query_presented) query_current.query.track = allocate_track();
    end
    q_valid = query_presented;
    q_data = query_presented ? pack_query(query_current.query) : '0;
  end

  function automatic int unsigned allocate_track();
    do next_track = (next_track + 1) & 16'hffff;
    while (model.track_busy(next_track));
    return next_track;
  endfunction

  function automatic int unsigned clamp(int value, int high);
    if (value < 0) return 0;
    if (value > high) return high;
    return value;
  endfunction

  function automatic query_t make_query(int crossing, int style);
    query_t query;
    hit_t hits[$];
    crossing_record target;
    target = model.record(crossing);
    for (int link = 0; link < 4; link++) foreach (target.hits[link][index]) hits.push_back(target.hits[link][index]);
    query.track = 0;
    query.tag = crossing & 255;
    if (hits.size() > 0) begin
      hit_t hit;
      hit = hits[random.range(0, hits.size() - 1)];
      query.time_value = clamp(8 * hit.time_value + random.range(-150, 150), 32767);
      query.row = clamp(4 * hit.row + random.range(-6, 6), 255);
      query.column = clamp(4 * hit.column + random.range(-6, 6), 127);
    end
    else begin
      query.time_value = random.range(0, 32767);
      query.row = random.range(0, 255);
      query.column = random.range(0, 127);
    end
    if (style == STYLE_MIXED) style = random.chance(20) ? STYLE_BROAD : STYLE_NEAR;
    if (style == STYLE_BROAD) begin
      query.weight_time = random.range(0, 40);
      query.weight_row = random.range(0, 8);
      query.weight_column = random.range(0, 8);
    end
    else begin
      query.weight_time = random.range(0, 16383);
      query.weight_row = random.range(0, 4095);
      query.weight_column = random.range(0, 4095);
    end
    return query;
  endfunction

  function automatic bit random_query(output query_item_t item);
    int newest;
    int oldest;
    newest = model.newest_safe($realtime);
    if (newest < 0) return 0;
    oldest = newest - query_age + 1;
    if (oldest < model.safe_start) oldest = model.safe_start;
    item.query = make_query(random.range(oldest, newest), query_style);
    item.order_number = -1;
    item.latency_bound = 0;
    return 1;
  endfunction

  function automatic int find_crossing(int age_low, int age_high, int bank, int hits_low, int hits_high);
    int newest;
    int choices[$];
    newest = model.newest_safe($realtime);
    if (newest < 0) return -1;
    for (int number = newest - age_high; number <= newest - age_low; number++) begin
      crossing_record target;
      if (number < model.safe_start || !model.crossings.exists(number)) continue;
      target = model.crossings[number];
      if (target.uncertain || target.wiped) continue;
      if (bank >= 0 && (number & 3) != bank) continue;
      if (target.hit_count() < hits_low || target.hit_count() > hits_high) continue;
      choices.push_back(number);
    end
    if (choices.size() == 0) return -1;
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  function automatic void issue_query(query_t query, bit latency_bound = 0, int order_number = -1);
    query_queue.push_back('{query, order_number, latency_bound});
  endfunction

  function automatic void issue(int crossing, int style = STYLE_MIXED, bit latency_bound = 0, int order_number = -1);
    issue_query(make_query(crossing, style), latency_bound, order_number);
  endfunction

  task automatic wait_accepted();
    @(posedge clk_core);
    while (query_queue.size() > 0 || query_presented) @(posedge clk_core);
  endtask

  task automatic wait_results(int cycles = 20000);
    int waited;
    waited = 0;
    wait_accepted();
    while (model.waiting() > 0 && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.waiting() > 0) bench_fail($sformatf("%0d results missing after %0d cycles", model.waiting(), cycles));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ordered queries, spaced so that each result is written before the next query is taken
  task automatic ordered_query(int hits_high = 8);
    int crossing;
    crossing = find_crossing(5, 120, -1, 0, hits_high);
    if (crossing < 0) begin
      bench_fail("bench: no crossing for an ordered query");
      return;
    end
    issue(crossing, STYLE_MIXED, ro_policy >= 100, model.next_sequence++);
    wait_accepted();
    wait_core(30);
  endtask

  // readout

  int ro_policy = 100;
  bit ro_held = 0;
  logic [127:0] ro_held_data = '0;
  real ro_appear = 0.0;
  int ro_words = 0;
  int ro_lost_words = 0;

  always @(posedge clk_ro) begin
    real now;
    logic valid;
    logic ready;
    logic [127:0] data;
    now = $realtime;
    ro_fall_edges++;
    ro_rise_edges++;
    valid = ro_valid;
    ready = ro_ready;
    data = ro_data;
    // nothing is judged before the first readout reset has acted
    if (!ro_released) valid = 0;
    if (ro_held && !(valid && data == ro_held_data)) begin
      if (!rst_ro_n || ro_rise_edges <= 3) begin
        ro_lost_words++;
        model.lose_word(ro_held_data[124:109]);
        if (ro_held_data[63]) model.lose_word(ro_held_data[60:45]);
      end
      else if (!valid) bench_fail("ro_valid fell before its word was taken");
      else bench_fail($sformatf("ro_data changed from %h to %h before it was taken", ro_held_data, data));
    end
    if (valid && !ro_held) ro_appear = now;
    if (valid) begin
      if (!data[127]) bench_fail($sformatf("word %h sent with bit 127 low", data));
      if (!data[63] && data[62:0] != 0) bench_fail($sformatf("word %h with one result has a second half", data));
    end
    if (valid && ready) begin
      ro_words++;
      first_ro_check = 0;
      model.check_result(unpack_result(data[127:64]), now);
      if (data[63]) model.check_result(unpack_result(data[63:0]), now);
      else if (data[127]) model.check_single(data[124:109], ro_appear);
      ro_held = 0;
    end
    else if (valid) begin
      ro_held = 1;
      ro_held_data = data;
    end
    else ro_held = 0;
    // The word loaded on the second edge after the fall is still offered at the third, so the
    // readout window starts one edge later than the others.
    if (held_in_reset(rst_ro_n, ro_fall_edges - 1, ro_rise_edges) && ro_valid)
      bench_fail("ro_valid high while the readout domain is in reset");
    if (rst_ro_n && ro_rise_edges == 11 && first_ro_check) begin
      bench_fail("no word delivered within 8 cycles after the readout reset");
      first_ro_check = 0;
    end
    #(drive_delay);
    ro_ready = ro_policy >= 100 ? 1'b1 : ro_policy <= 0 ? 1'b0 : random.chance(ro_policy);
  end

  // resets

  task automatic reset_pulse(int domain, real length);
    #(random.range(100, 900) / 100.0);
    case (domain)
      0: rst_core_n = 0;
      1: rst_fe_n = 0;
      default: rst_ro_n = 0;
    endcase
    #(length);
    case (domain)
      0: rst_core_n = 1;
      1: rst_fe_n = 1;
      default: rst_ro_n = 1;
    endcase
  endtask

  task automatic fe_reset(bit check_first);
    real length;
    length = 110.0 + random.range(0, 40);
    arm_fe = check_first;
    fork
      reset_pulse(1, length);
      begin
        wait (!rst_fe_n);
        repeat (3) @(posedge clk_fe);
        #(drive_delay / 2);
        model.fe_reset(fe_fall_time - 4 * fe_period, $realtime);
      end
    join
    wait (rst_fe_n);
  endtask

  // first_kept names the first crossing whose words all wait in the link FIFOs, if there is one
  task automatic core_reset(bit check_first, int first_kept = -1);
    real length;
    length = 110.0 + random.range(0, 40);
    arm_core = check_first;
    fork
      reset_pulse(0, length);
      begin
        wait (!rst_core_n);
        repeat (3) @(posedge clk_core);
        #(drive_delay / 2);
        if (first_kept >= 0) model.core_reset_kept(core_fall_time, core_fall_time + length, first_kept);
        else model.core_reset(core_fall_time, core_fall_time + length, model.next_to_close - 40);
      end
    join
    wait (rst_core_n);
  endtask

  task automatic ro_reset(bit check_first, int pending_needed = 0);
    real length;
    int lost_before;
    length = 110.0 + random.range(0, 40);
    arm_ro = check_first;
    arm_ro_pending = pending_needed;
    lost_before = ro_lost_words;
    reset_pulse(2, length);
    repeat (4) @(posedge clk_ro);
    if (ro_lost_words == lost_before) model.allow_unseen_loss(ro_fall_time);
  endtask

  // run control

  task automatic power_up(int first_crossing);
    rst_core_n = 0;
    rst_fe_n = 0;
    rst_ro_n = 0;
    model.start(first_crossing);
    #131.0;
    rst_fe_n = 1;
    #7.3;
    rst_core_n = 1;
    #6.1;
    rst_ro_n = 1;
    wait_core(12);
  endtask

  task automatic finish_run();
    query_mode = 0;
    ro_policy = 100;
    wait_results(5000);
    model.final_check();
    $display("queries %0d, results %0d (found %0d, none %0d, not available %0d), lost in resets %0d, words %0d",
             model.accepted, model.answered, model.status_count[0] + model.status_count[3], model.status_count[1],
             model.status_count[2], model.lost, ro_words);
    if (model.latency_checked > 0)
      $display("latency checked on %0d queries, at most %0.1f ns against %0.1f ns", model.latency_checked,
               model.latency_max, 20 * core_period + 4 * ro_period);
    $display("FIGURE cycles %0d", core_cycle);
    clocks_on = 0;
    #50.0;
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  initial begin
    real limit;
    #1.0;
    limit = 25000 * core_period;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    clocks_on = 0;
    #50.0;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // tests

  task automatic test_workload();
    int accepted;
    int cycles;
    int window_sum;
    int window_min;
    power_up(0);
    send_config(0, 30000);
    wait_links_idle();
    wait_core(40);
    generate_profile = PROFILE_WORKLOAD;
    generate_from(0);
    wait_safe(200);
    query_age = 200;
    query_style = STYLE_MIXED;
    query_mode = 1;
    wait_core(100);
    measure_accepts.delete();
    measuring = 1;
    $display("FIGURE measure_start_ns %0d", int'($realtime));
    wait_core(5000);
    measuring = 0;
    $display("FIGURE measure_end_ns %0d", int'($realtime));
    query_mode = 0;
    accepted = 0;
    foreach (measure_accepts[index]) accepted += measure_accepts[index];
    cycles = measure_accepts.size();
    window_sum = 0;
    window_min = 1000;
    foreach (measure_accepts[index]) begin
      window_sum += measure_accepts[index];
      if (index >= 1000) window_sum -= measure_accepts[index - 1000];
      if (index >= 999 && window_sum < window_min) window_min = window_sum;
    end
    $display("FIGURE queries_per_kcycle %0d", accepted * 1000 / cycles);
    $display("FIGURE queries_per_kcycle_min %0d", window_min);
    if (window_min < 980)
      bench_fail($sformatf("%0d queries accepted in the worst 1,000 cycles, below 980", window_min));
    finish_run();
  endtask

  // isolated queries of up to eight candidates
  task automatic latency_isolated(int count);
    for (int index = 0; index < count; index++) begin
      int crossing;
      crossing = find_crossing(5, 100, -1, index % 9, index % 9);
      if (crossing < 0) crossing = find_crossing(5, 100, -1, 0, 8);
      issue(crossing, STYLE_MIXED, 1);
      wait_results(400);
    end
  endtask

  // back-to-back queries on rotating banks, two pairs at most, so contexts are reused
  task automatic latency_stream(int count);
    for (int index = 0; index < count; index++) begin
      int crossing;
      crossing = find_crossing(5, 100, index & 3, 0, 4);
      if (crossing < 0) begin
        bench_fail("bench: no crossing for the latency stream");
        return;
      end
      issue(crossing, STYLE_MIXED, 1);
    end
    wait_results(2000);
  endtask

  task automatic test_latency();
    int taken;
    power_up(0);
    generate_profile = PROFILE_SMALL;
    generate_from(0);
    wait_safe(110);
    latency_isolated(36);
    latency_stream(48);

    // forced stall: readout held until the queue is full
    ro_policy = 0;
    query_age = 60;
    query_mode = 1;
    while (!queue_full_seen) @(posedge clk_core);
    wait_core(40);
    query_mode = 0;
    ro_policy = 100;
    wait_accepted();
    while (model.pending > 2) @(posedge clk_core);
    latency_stream(48);
    latency_isolated(18);
    finish_run();
  endtask

  task automatic background(int percent, int ready_percent);
    query_age = 200;
    query_style = STYLE_MIXED;
    query_percent = percent;
    query_mode = percent > 0 ? 2 : 0;
    ro_policy = ready_percent;
  endtask

  task automatic quiet();
    query_mode = 0;
    ro_policy = 100;
    wait_results(5000);
  endtask

  // queries to crossings with words that a link reset may have lost
  task automatic query_loss_crossings();
    int newest;
    newest = model.newest_safe($realtime);
    for (int number = newest - 150; number <= newest; number++) begin
      bit touched;
      crossing_record target;
      if (number < model.safe_start || !model.crossings.exists(number)) continue;
      target = model.crossings[number];
      touched = 0;
      for (int link = 0; link < 4; link++)
        foreach (target.hits[link][index])
          if (target.hits[link][index].loss_group >= 0) touched = 1;
      if (touched) repeat (3) issue(number);
    end
  endtask

  task automatic test_reset_fe();
    power_up(0);
    generate_profile = PROFILE_WORKLOAD;
    generate_from(0);
    wait_safe(60);
    background(50, 90);
    wait_core(400);

    // three results delivered one by one before the reset
    quiet();
    repeat (3) ordered_query();
    wait_results(400);

    // Cut packets are sent until the configuration FIFO has taken 2 modulo 4 entries, so that at the
    // reset every place of it holds an older cut than the one in force.
    begin
      int count;
      count = 4 + (6 - model.config_entries % 4) % 4;
      for (int index = 1; index < count; index++) send_config(0, 2000 + 700 * index);
      send_config(0, 21000);
    end

    // a header before the reset, its data word after it
    wait_links_idle();
    wait_core(60);
    push_word(0, header_word(0), -1, 0.0);
    wait_links_idle();
    background(50, 90);
    wait_core(200);
    fe_reset(1);
    hold_from[1] = generate_next + 2;
    hold_to[1] = generate_next + 5;
    push_word(0, data_word(9000), -1, 0.0);
    wait_core(900);
    query_mode = 0;
    wait_core(60);
    query_loss_crossings();
    wait_results(4000);

    // the first packet after the reset takes effect
    send_config(0, 12000);
    wait_links_idle();
    wait_core(50);
    query_span(model.newest_safe($realtime) - 20, model.newest_safe($realtime), 2);

    // a link reset while the link FIFOs are backed up behind link 3, whose words must all be kept
    begin
      int held;
      background(30, 90);
      held = generate_next + 2;
      hold_from[3] = held;
      hold_to[3] = held + 24;
      while (generate_next < held + 14) @(posedge clk_fe);
      fe_reset(0);
      wait_core(500);
      query_mode = 0;
      wait_core(60);
      query_span(held - 2, held + 20, 1);
    end

    // results held in the FIFOs, then released
    ro_policy = 0;
    repeat (4) ordered_query();
    ro_policy = 100;
    wait_results(400);
    background(40, 80);
    wait_core(400);
    finish_run();
  endtask

  task automatic test_reset_core();
    power_up(0);
    send_config(0, 28000);
    send_config(3, 7);
    wait_links_idle();
    wait_core(70);
    generate_profile = PROFILE_WORKLOAD;
    generate_from(0);
    wait_safe(60);
    background(60, 70);
    wait_core(700);

    // reset in mid-traffic, with queries waiting for the first cycle after it
    query_mode = 0;
    wait_accepted();
    fork
      core_reset(1);
      begin
        wait (!rst_core_n);
        repeat (4) @(posedge clk_core);
        for (int index = 0; index < 8; index++) begin
          query_t query;
          query = make_query(model.highest_crossing, STYLE_NEAR);
          query.tag = (model.safe_start - 100 - index) & 255;
          issue_query(query);
        end
      end
    join
    wait_results(2000);
    wait_safe(model.safe_start + 30);
    background(60, 70);
    wait_core(700);

    // turn bits: three delivered, two held, a reset with nothing in flight
    quiet();
    repeat (3) ordered_query();
    wait_results(400);
    ro_policy = 0;
    repeat (2) ordered_query();
    wait_core(40);
    core_reset(0);
    wait_safe(model.safe_start + 10);
    repeat (3) ordered_query();
    ro_policy = 100;
    wait_results(1000);

    // A query is offered every cycle until the reset input falls, so the lanes are busy at the reset.
    // The crossings are old enough to be gone for any query that is taken after it.
    background(50, 80);
    wait_core(300);
    quiet();
    fork
      while (rst_core_n) begin
        int crossing;
        crossing = find_crossing(60, 200, -1, 2, 64);
        if (query_queue.size() == 0 && crossing >= 0) issue(crossing, STYLE_NEAR);
        @(posedge clk_core);
      end
      begin
        wait_core(200);
        core_reset(0);
      end
    join
    wait_results(2000);
    wait_safe(model.safe_start + 30);

    // Links 0 to 2 wait outside the window behind link 3 when the core is reset. All their words from
    // the first waiting crossing on must be stored after the reset, and the crossings open at it are lost.
    repeat (2) begin
      int held;
      background(40, 90);
      wait_core(300);
      quiet();
      held = generate_next + 2;
      hold_from[3] = held;
      hold_to[3] = held + 36;
      while (generate_next < held + 20) @(posedge clk_fe);
      if (model.newest_safe($realtime) < 0 || model.next_to_close != held - 1)
        bench_fail($sformatf("bench: crossing %0d open behind link 3, %0d expected", model.next_to_close, held - 1));
      core_reset(0, held + 3);
      wait_safe(held + 33);
      for (int number = held - 1; number <= held + 33; number++)
        issue_query(point_query(number, 0, 0, 0, 0, 0, 0));
      query_span(held - 1, held + 33, 2);
    end
    background(50, 80);
    wait_core(400);
    finish_run();
  endtask

  task automatic test_reset_ro();
    power_up(0);
    generate_profile = PROFILE_WORKLOAD;
    generate_from(0);
    wait_safe(60);
    background(70, 60);
    wait_core(700);
    ro_reset(1, 30);
    wait_core(500);

    // three delivered, a reset with the output register empty, then two
    quiet();
    repeat (3) ordered_query();
    wait_results(400);
    wait_core(10);
    ro_reset(0);
    ro_policy = 0;
    repeat (2) ordered_query();
    ro_policy = 100;
    wait_results(400);

    // one delivered, three held, the visible one lost in a reset
    ordered_query();
    wait_results(400);
    ro_policy = 0;
    repeat (3) ordered_query();
    wait_core(20);
    ro_reset(1);
    ro_policy = 100;
    wait_results(400);
    background(60, 70);
    wait_core(400);
    finish_run();
  endtask

  task automatic query_span(int from_crossing, int to_crossing, int each);
    for (int number = from_crossing; number <= to_crossing; number++) repeat (each) issue(number, STYLE_MIXED);
    wait_results(4000);
  endtask

  task automatic test_links();
    int stall;
    int behind;
    int silent_from;
    int silent_to;
    real last_word;
    power_up(0);
    generate_profile = PROFILE_WORKLOAD;
    generate_from(0);
    wait_safe(60);
    background(20, 90);
    wait_core(300);

    // link 2 stops, the others wait for it until a packet disables it
    stall = generate_next + 3;
    hold_from[2] = stall;
    generate_stop = stall + 4;
    wait_generated(stall + 4);
    last_word = link_last_transfer[2];
    wait_core(70);
    send_config(1, 4'b1011);
    wait_links_idle();
    wait_core(50);
    if ($realtime - last_word > 200 * core_period) bench_fail("bench: the disable packet came too late");
    hold_to[2] = stall + 12;
    generate_from(stall + 4);
    wait_core(400);

    // link 2 enabled again while it is behind the others
    behind = generate_next + 3;
    hold_from[2] = behind - 8;
    hold_to[2] = FOREVER_CROSSING;
    generate_stop = behind + 1;
    wait_generated(behind + 1);
    wait_core(100);
    send_config(1, 4'hf);
    wait_links_idle();
    wait_core(50);
    for (int number = behind - 2; number <= behind; number++) begin
      send_hit(2, number, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
      send_hit(2, number, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    end
    wait_links_idle();
    wait_core(20);
    hold_from[2] = FOREVER_CROSSING;
    generate_from(behind + 1);
    wait_core(300);
    query_mode = 0;
    query_span(stall - 2, stall + 5, 2);
    query_span(behind - 3, behind + 1, 3);

    // link 3 goes silent while the others run, and a packet waits behind full FIFOs
    background(20, 90);
    silent_from = generate_next + 3;
    hold_from[3] = silent_from;
    while (generate_next <= silent_from + 12) @(posedge clk_fe);
    send_config(0, 20000);
    while (link_queue[3].size() > 0 || link_presented[3]) @(posedge clk_fe);
    last_word = link_last_transfer[3];
    while ($realtime < last_word + 256 * core_period) @(posedge clk_core);
    model.set_silent(4'b1000, last_word + 256 * core_period, last_word + 384 * core_period);
    silent_to = generate_next + 40;
    generate_stop = silent_to + 1;
    wait_generated(silent_to + 1);
    wait_core(100);
    if (config_data_time < last_word || config_data_time > last_word + 700 * core_period)
      bench_fail("the packet behind the silent link was not taken");
    model.clear_silent();
    send_hit(3, silent_to, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    send_hit(3, silent_to, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    wait_links_idle();
    hold_from[3] = FOREVER_CROSSING;
    generate_from(silent_to + 1);
    wait_core(300);
    query_mode = 0;
    query_span(silent_from - 2, silent_from + 3, 2);
    query_span(silent_to - 2, silent_to + 1, 3);

    // words lost around a link reset, link 1 skipping crossings after it
    background(30, 90);
    wait_core(100);
    fe_reset(1);
    hold_from[1] = generate_next + 1;
    hold_to[1] = generate_next + 4;
    wait_core(500);
    query_mode = 0;
    wait_core(60);
    query_loss_crossings();
    wait_results(4000);
    background(30, 90);
    wait_core(300);
    finish_run();
  endtask

  task automatic test_ring();
    int oldest;
    power_up(0);
    crossing_period = 35.0;
    generate_profile = PROFILE_RING;
    generate_from(0);
    wait_safe(8);

    // queries to the oldest crossing of bank 0 while the ring fills and retires it
    while (generate_next < 150) begin
      oldest = model.ring[0].size() > 0 ? model.ring[0][0] : -1;
      if (oldest >= 0 && model.crossings[oldest].closed_known && model.crossings[oldest].closed_by < $realtime)
        issue(oldest, STYLE_MIXED);
      wait_core(10);
    end
    wait_results(4000);

    // a stream to the oldest crossing must not hold off its retirement, nor the intake behind it
    oldest = model.ring[0][0];
    intake_last = $realtime;
    intake_watch = 1;
    for (int cycle = 0; cycle < 300; cycle++) begin
      if (query_queue.size() < 2) issue(oldest, STYLE_MIXED);
      @(posedge clk_core);
    end
    wait_results(6000);
    intake_watch = 0;

    // crossings written after the early retirements
    for (int index = 0; index < 24; index++) begin
      int crossing;
      crossing = find_crossing(2, 40, 0, 1, 64);
      if (crossing >= 0) issue(crossing);
    end
    wait_results(4000);

    ring_fill();
    finish_run();
  endtask

  function automatic bit links_busy();
    for (int link = 0; link < 4; link++) if (link_presented[link] || link_queue[link].size() > 0) return 1;
    return 0;
  endfunction

  // Searches are kept on the oldest stored crossing of bank 0, and on it until after its retirement,
  // so that the retirement waits for one of them.
  function automatic void fill_hold(ref int target);
    crossing_record oldest;
    if (target >= 0 && $realtime > model.crossings[target].retire_from() + 40 * core_period) target = -1;
    if (target < 0 && model.ring[0].size() > 1) target = model.ring[0][0];
    if (target < 0) return;
    oldest = model.crossings[target];
    if (model.waiting() < 2 && query_queue.size() == 0 && !query_presented && oldest.closed_known
        && oldest.closed_by < $realtime)
      issue(target, STYLE_NEAR);
  endfunction

  task automatic fill_until(int last);
    int target;
    target = -1;
    generate_stop = last + 1;
    while (generate_next <= last || links_busy()) begin
      fill_hold(target);
      @(posedge clk_core);
    end
    wait_core(260);
  endtask

  // bank 0 checkpoint: its two oldest stored crossings, its newest, and its two newest retired ones
  task automatic fill_check();
    int newest;
    int stored[$];
    int retired[$];
    newest = model.newest_safe($realtime);
    foreach (model.ring[0][index]) if (model.ring[0][index] <= newest) stored.push_back(model.ring[0][index]);
    for (int index = 0; index < 2 && index < stored.size(); index++) begin
      issue_query(point_query(stored[index], 0, 0, 0, 0, 0, 0));
      issue(stored[index], STYLE_NEAR);
    end
    if (stored.size() > 2) issue(stored[stored.size() - 1], STYLE_NEAR);
    for (int number = newest & ~3; number >= model.safe_start && number > newest - 240 && retired.size() < 2;
         number -= 4)
      if (model.crossings.exists(number) && model.crossings[number].retire_by() < $realtime)
        retired.push_back(number);
    foreach (retired[index]) issue_query(point_query(retired[index], 0, 0, 0, 0, 0, 0));
    wait_results(3000);
  endtask

  // Bank 0 first takes crossings of 4 to 7 pairs, which retire by age while closes come in bursts,
  // and then larger ones, which fill the bank and retire early.
  task automatic ring_fill();
    int first;
    quiet();
    generate_on = 0;
    wait_links_idle();
    core_reset(0);
    first = (model.safe_start + 3) / 4 * 4;
    model.start(first);
    generate_profile = PROFILE_FILL;
    fill_big_from = first + 320;
    fill_group = 12;
    crossing_period = 25.0;
    generate_from(first);
    fill_until(first + 319);

    // readout held while searches of bank 0 fill the result entries of every context
    ro_policy = 0;
    for (int index = 0; index < 96; index++) issue(model.ring[0][random.range(0, model.ring[0].size() - 1)]);
    wait_accepted();
    wait_core(500);
    ro_policy = 100;
    wait_results(4000);
    fill_check();

    fill_group = 4;
    crossing_period = 45.0;
    for (int step = 0; step < 10; step++) begin
      generate_from(first + 320 + 16 * step);
      fill_until(first + 335 + 16 * step);
      fill_check();
    end
  endtask

  task automatic test_queue_full();
    power_up(0);
    generate_profile = PROFILE_WORKLOAD;
    generate_from(0);
    wait_safe(100);
    background(30, 100);
    wait_core(300);

    // readout held while crossings advance past the window
    begin
      int closed_before;
      closed_before = model.next_to_close;
      ro_policy = 0;
      query_mode = 1;
      query_age = 200;
      intake_last = $realtime;
      intake_watch = 1;
      wait_core(1300);
      intake_watch = 0;
      if (!queue_full_seen) bench_fail("q_ready never fell while the readout was held");
      if (model.next_to_close - closed_before < 260)
        bench_fail($sformatf("crossings advanced by %0d, not past the window, while the readout was held",
                             model.next_to_close - closed_before));
    end
    query_mode = 0;
    ro_policy = 100;
    wait_results(6000);
    background(40, 70);
    wait_core(500);
    finish_run();
  endtask

  // queries with a tag, checked against the crossing the specification names
  task automatic tag_probe(int unsigned tag);
    query_t query;
    query = make_query(model.highest_crossing, STYLE_NEAR);
    query.tag = tag;
    issue_query(query);
  endtask

  task automatic wrap_pause(int last);
    generate_stop = last + 1;
    wait_generated(last + 1);
    query_mode = 0;
    wait_core(120);
    for (int tag = 240; tag < 256; tag++) tag_probe(tag);
    for (int tag = 0; tag < 16; tag++) tag_probe(tag);
    tag_probe(100);
    tag_probe(last & 255);
    wait_results(2000);
    generate_from(last + 1);
  endtask

  task automatic test_wrap();
    power_up(0);
    crossing_period = 15.0;
    generate_profile = PROFILE_SPARSE;
    generate_from(0);
    wait_safe(30);
    query_age = 40;
    query_style = STYLE_MIXED;
    query_percent = 40;
    query_mode = 2;
    while (generate_next < 200) @(posedge clk_fe);
    wrap_pause(262);
    query_mode = 2;
    query_age = 250;
    while (generate_next < 700) @(posedge clk_fe);
    query_age = 40;
    while (generate_next < 1000) @(posedge clk_fe);
    wrap_pause(1030);
    query_mode = 2;
    wait_core(300);
    finish_run();
  endtask

  // chi-square equal to the time weight: a time residual of exactly 256
  function automatic query_t exact_query(int crossing, int unsigned time_value, int unsigned row, int unsigned column,
                               int unsigned weight);
    query_t query;
    query.tag = crossing & 255;
    query.time_value = 8 * time_value + 256;
    query.row = 4 * row;
    query.column = 4 * column;
    query.weight_time = weight;
    query.weight_row = 0;
    query.weight_column = 0;
    return query;
  endfunction

  int tie_crossing = 0;
  query_t tie_queries[$];

  function automatic query_t point_query(int crossing, int unsigned time_value, int unsigned row, int unsigned column,
                               int unsigned weight_time, int unsigned weight_row, int unsigned weight_column);
    query_t query;
    query.tag = crossing & 255;
    query.time_value = time_value;
    query.row = row;
    query.column = column;
    query.weight_time = weight_time;
    query.weight_row = weight_row;
    query.weight_column = weight_column;
    return query;
  endfunction

  task automatic markers_on_others(int crossing);
    for (int link = 1; link < 4; link++) send_marker(link, crossing);
  endtask

  task automatic close_ties();
    for (int link = 0; link < 4; link++) send_marker(link, tie_crossing);
    for (int link = 0; link < 4; link++) send_marker(link, tie_crossing + 1);
    tie_crossing += 2;
    wait_links_idle();
    wait_core(80);
  endtask

  // hits of link 0 around a query point, some of them tied at the lowest value
  task automatic tie_crossing_random(int size);
    query_t query;
    int center_time;
    int center_row;
    int center_column;
    int tied[$];
    center_time = random.range(600, 3400);
    center_row = random.range(10, 50);
    center_column = random.range(8, 22);
    repeat (random.range(2, 4)) tied.push_back(random.range(0, size - 1));
    for (int index = 0; index < size; index++) begin
      bit is_tied;
      is_tied = 0;
      foreach (tied[other]) if (tied[other] == index) is_tied = 1;
      if (is_tied)
        send_hit(0, tie_crossing, center_time + (random.chance(50) ? 20 : -20), center_row + (random.chance(50) ? 2 : -2),
                 center_column + (random.chance(50) ? 1 : -1));
      else
        send_hit(0, tie_crossing, center_time + random.range(-400, 400), center_row + random.range(-8, 8),
                 center_column + random.range(-6, 6));
    end
    markers_on_others(tie_crossing);
    query.tag = tie_crossing & 255;
    query.time_value = 8 * center_time;
    query.row = 4 * center_row;
    query.column = 4 * center_column;
    query.weight_time = random.range(200, 3000);
    query.weight_row = random.range(20, 400);
    query.weight_column = random.range(20, 400);
    tie_queries.push_back(query);
    tie_crossing++;
  endtask

  task automatic flush_tie_queries();
    close_ties();
    foreach (tie_queries[index]) issue_query(tie_queries[index]);
    tie_queries.delete();
    wait_results(2000);
  endtask

  task automatic test_ties();
    power_up(0);
    tie_crossing = 0;

    // ties inside a pair and across pairs, one link so that storage order is known
    repeat (40) tie_crossing_random(random.range(2, 12));
    flush_tie_queries();

    // overflow: the best hit among the dropped ones, saturated candidates, exactly 64, saturated values
    begin
      int crossing;
      crossing = tie_crossing;
      for (int index = 0; index < 70; index++) send_hit(0, crossing, index == 66 ? 2000 : 1900 + index % 64, 20, 10);
      markers_on_others(crossing);
      tie_queries.push_back(point_query(crossing, 8 * 2000, 80, 40, 500, 0, 0));
      tie_crossing++;
      crossing = tie_crossing;
      for (int index = 0; index < 66; index++) send_hit(0, crossing, index == 3 ? 3000 : 100 + index, 20, 10);
      markers_on_others(crossing);
      tie_queries.push_back(point_query(crossing, 8 * 3000, 80, 40, 500, 0, 0));
      tie_queries.push_back(point_query(crossing, 8 * 3000, 80, 40, 1, 0, 0));
      tie_crossing++;
      crossing = tie_crossing;
      for (int index = 0; index < 64; index++) send_hit(0, crossing, 500 + index, 30, 5);
      markers_on_others(crossing);
      tie_queries.push_back(point_query(crossing, 8 * 510, 120, 20, 0, 0, 0));
      tie_queries.push_back(point_query(crossing, 8 * 530, 120, 20, 900, 0, 0));
      tie_crossing++;
      crossing = tie_crossing;
      for (int index = 0; index < 68; index++) send_hit(0, crossing, 4000 - index, 60, 30);
      markers_on_others(crossing);
      tie_queries.push_back(point_query(crossing, 0, 0, 0, 16383, 16383, 16383));
      tie_crossing++;
      flush_tie_queries();
    end

    // cut: values at the cut and one below it
    send_config(0, 5000);
    wait_links_idle();
    wait_core(50);
    begin
      int crossing;
      crossing = tie_crossing;
      send_hit(0, crossing, 1200, 12, 7);
      send_hit(0, crossing, 1800, 12, 7);
      markers_on_others(crossing);
      tie_queries.push_back(exact_query(crossing, 1200, 12, 7, 5000));
      tie_queries.push_back(exact_query(crossing, 1200, 12, 7, 4999));
      tie_crossing++;
      flush_tie_queries();
    end

    // offsets with clamping, on links 0 and 1
    wait_core(70);
    send_config(2, 100);
    send_config(3, 12'hf9c);
    wait_links_idle();
    wait_core(50);
    begin
      int crossing;
      crossing = tie_crossing;
      send_hit(0, crossing, 4050, 3, 3);
      send_hit(0, crossing, 2000, 9, 9);
      send_hit(1, crossing, 50, 15, 15);
      send_hit(1, crossing, 3000, 21, 21);
      send_marker(2, crossing);
      send_marker(3, crossing);
      tie_queries.push_back(exact_query(crossing, 4095 - 32, 3, 3, 300));
      tie_queries.push_back(exact_query(crossing, 2100, 9, 9, 300));
      tie_queries.push_back(exact_query(crossing, 0, 15, 15, 300));
      tie_queries.push_back(exact_query(crossing, 2900, 21, 21, 300));
      for (int index = 0; index < 4; index++) tie_queries[index].weight_row = 2000;
      tie_crossing++;
      flush_tie_queries();
    end
    wait_core(70);
    send_config(2, 0);
    send_config(3, 0);
    wait_links_idle();
    wait_core(50);

    // packet rules: data alone, a replaced header, words between, an unlisted address, another link
    push_word(0, data_word(100), -1, 0.0);
    push_word(0, header_word(1), -1, 0.0);
    push_word(0, header_word(0), -1, 0.0);
    push_word(0, marker_word(tie_crossing), tie_crossing, 0.0);
    push_word(0, data_word(7000), -1, 0.0);
    send_config(9, 1);
    send_config(0, 100, 1);
    wait_links_idle();
    wait_core(50);
    begin
      int crossing;
      crossing = tie_crossing;
      send_hit(1, crossing, 700, 40, 20);
      send_hit(2, crossing, 900, 41, 21);
      send_marker(3, crossing);
      tie_queries.push_back(exact_query(crossing, 700, 40, 20, 7000));
      tie_queries.push_back(exact_query(crossing, 700, 40, 20, 6999));
      tie_queries.push_back(exact_query(crossing, 900, 41, 21, 150));
      tie_crossing++;
      flush_tie_queries();
    end

    // a cut packet arriving while searches run
    begin
      int first;
      first = tie_crossing;
      for (int index = 0; index < 8; index++) begin
        for (int link = 0; link < 4; link++)
          repeat (8) send_hit(link, tie_crossing, random.range(1000, 1400), random.range(20, 30), random.range(10, 20));
        tie_crossing++;
      end
      close_ties();
      for (int index = 0; index < 60; index++) begin
        query_t query;
        query = make_query(first + index % 8, STYLE_NEAR);
        query.weight_time = random.range(50, 400);
        issue_query(query);
      end
      wait_core(25);
      send_config(0, 3000);
      wait_results(4000);
    end

    // ties across the ring wrap of bank 0: first and last hit of every link tied
    begin
      int first;
      first = tie_crossing + (4 - (tie_crossing & 3)) % 4;
      while (tie_crossing < first) begin
        for (int link = 0; link < 4; link++) send_marker(link, tie_crossing);
        tie_crossing++;
      end
      for (int round = 0; round < 20; round++) begin
        query_t query;
        int row;
        int column;
        while ((tie_crossing & 3) != 0) begin
          for (int link = 0; link < 4; link++) send_marker(link, tie_crossing);
          tie_crossing++;
        end
        row = random.range(10, 50);
        column = random.range(5, 25);
        for (int link = 0; link < 4; link++)
          for (int index = 0; index < 15; index++)
            if (index == 0 || index == 14) send_hit(link, tie_crossing, random.range(0, 4095), row, column);
            else send_hit(link, tie_crossing, random.range(0, 4095), row + 1, column);
        query.tag = tie_crossing & 255;
        query.time_value = 0;
        query.row = 4 * row;
        query.column = 4 * column;
        query.weight_time = 0;
        query.weight_row = 64;
        query.weight_column = 64;
        tie_queries.push_back(query);
        query.weight_row = 0;
        query.weight_column = 0;
        tie_queries.push_back(query);
        tie_crossing++;
        for (int skip = 0; skip < 3; skip++) begin
          for (int link = 0; link < 4; link++) send_marker(link, tie_crossing);
          tie_crossing++;
        end
        if (round % 5 == 4) flush_tie_queries();
      end
      flush_tie_queries();
    end
    finish_run();
  endtask

  // A hit at (time_value, row + a, column + b) scores weight + a * a + b * b, one 32 later in time
  // a * a + b * b, and one 32 earlier 4 * weight + a * a + b * b.
  function automatic query_t step_query(int crossing, int unsigned time_value, int unsigned row, int unsigned column,
                              int unsigned weight);
    query_t query;
    query = exact_query(crossing, time_value, row, column, weight);
    query.weight_row = 4;
    query.weight_column = 4;
    return query;
  endfunction

  string cut_case_name;
  int cut_case_errors;
  int cut_case_answered;

  task automatic cut_case(string name);
    cut_case_name = name;
    cut_case_errors = model.errors;
    cut_case_answered = model.answered;
  endtask

  task automatic cut_case_done();
    if (tie_queries.size() > 0) flush_tie_queries();
    $display("case %s: %0d results, %0d errors", cut_case_name, model.answered - cut_case_answered,
             model.errors - cut_case_errors);
  endtask

  task automatic set_cut(int unsigned value);
    send_config(0, value);
    wait_links_idle();
    wait_core(50);
  endtask

  // hits of link 0 near a query point, an odd count of them
  task automatic odd_crossing(int size);
    query_t query;
    int center_time;
    int center_row;
    int center_column;
    center_time = random.range(600, 3400);
    center_row = random.range(10, 50);
    center_column = random.range(8, 22);
    repeat (size)
      send_hit(0, tie_crossing, center_time + random.range(-40, 40), center_row + random.range(-3, 3),
               center_column + random.range(-3, 3));
    markers_on_others(tie_crossing);
    query.tag = tie_crossing & 255;
    query.time_value = 8 * center_time;
    query.row = 4 * center_row;
    query.column = 4 * center_column;
    query.weight_time = random.range(200, 3000);
    query.weight_row = random.range(20, 400);
    query.weight_column = random.range(20, 400);
    tie_queries.push_back(query);
    tie_crossing++;
  endtask

  task automatic test_inclusive_cut();
    int crossing;
    int unsigned cut_steps[4] = '{2001, 2000, 1999, 16'hffff};
    power_up(0);
    tie_crossing = 0;

    // cut at its reset value: one saturated hit, then two
    cut_case("saturated_alone");
    crossing = tie_crossing;
    send_hit(0, crossing, 4000, 60, 30);
    markers_on_others(crossing);
    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
    tie_crossing++;
    crossing = tie_crossing;
    send_hit(0, crossing, 3900, 2, 3);
    send_hit(0, crossing, 4000, 60, 30);
    markers_on_others(crossing);
    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
    tie_crossing++;
    cut_case_done();

    // saturated hits among others at 65534 and 10, then every value saturated
    cut_case("saturated_with_others");
    crossing = tie_crossing;
    send_hit(0, crossing, 4000, 60, 30);
    send_hit(0, crossing, 568, 21, 11);
    send_hit(0, crossing, 632, 23, 11);
    send_hit(0, crossing, 3950, 5, 5);
    markers_on_others(crossing);
    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
    tie_queries.push_back(point_query(crossing, 0, 0, 0, 16383, 16383, 16383));
    tie_crossing++;
    cut_case_done();

    // The last pair of an odd crossing holds one hit, so the count must equal the hits stored.
    cut_case("half_pair");
    odd_crossing(1);
    odd_crossing(3);
    odd_crossing(7);
    odd_crossing(33);
    crossing = tie_crossing;
    send_hit(0, crossing, 4000, 60, 30);
    send_hit(0, crossing, 3900, 2, 3);
    send_hit(0, crossing, 3800, 40, 20);
    markers_on_others(crossing);
    tie_queries.push_back(step_query(crossing, 600, 20, 10, 16383));
    tie_crossing++;
    crossing = tie_crossing;
    send_hit(0, crossing, 1000, 30, 15);
    send_hit(1, crossing, 1010, 31, 15);
    send_hit(2, crossing, 4000, 60, 30);
    send_marker(3, crossing);
    tie_queries.push_back(step_query(crossing, 1000, 30, 15, 500));
    tie_crossing++;
    cut_case_done();

    // values at the cut, one above it and one below it
    cut_case("at_cut");
    set_cut(3000);
    crossing = tie_crossing;
    send_hit(0, crossing, 1500, 31, 12);
    send_hit(0, crossing, 1500, 30, 12);
    send_hit(0, crossing, 1500, 32, 12);
    markers_on_others(crossing);
    tie_queries.push_back(step_query(crossing, 1500, 30, 12, 3000));
    tie_queries.push_back(step_query(crossing, 1500, 30, 12, 2999));
    tie_queries.push_back(step_query(crossing, 1500, 30, 12, 3001));
    tie_crossing++;
    cut_case_done();

    // cut 0: values 1 and 0, a value of 1 alone, two values of 0
    cut_case("cut_zero");
    set_cut(0);
    crossing = tie_crossing;
    send_hit(0, crossing, 2200, 41, 17);
    send_hit(0, crossing, 2200, 40, 17);
    markers_on_others(crossing);
    tie_queries.push_back(point_query(crossing, 8 * 2200, 4 * 40, 4 * 17, 16383, 4, 4));
    tie_crossing++;
    crossing = tie_crossing;
    send_hit(0, crossing, 2200, 41, 17);
    markers_on_others(crossing);
    tie_queries.push_back(point_query(crossing, 8 * 2200, 4 * 40, 4 * 17, 16383, 4, 4));
    tie_crossing++;
    crossing = tie_crossing;
    send_hit(0, crossing, 2200, 40, 17);
    send_hit(0, crossing, 2205, 40, 17);
    send_hit(0, crossing, 2200, 41, 17);
    markers_on_others(crossing);
    tie_queries.push_back(point_query(crossing, 8 * 2200, 4 * 40, 4 * 17, 0, 4, 4));
    tie_crossing++;
    cut_case_done();

    // One crossing queried again after each new cut. Every query is taken more than 32 cycles
    // after the packet before it, so one cut applies.
    cut_case("cut_change");
    set_cut(16'hffff);
    crossing = tie_crossing;
    send_hit(0, crossing, 2600, 12, 25);
    send_hit(0, crossing, 2600, 13, 25);
    send_hit(0, crossing, 2600, 13, 26);
    send_hit(0, crossing, 4000, 60, 30);
    markers_on_others(crossing);
    tie_queries.push_back(step_query(crossing, 2600, 12, 25, 2000));
    tie_crossing++;
    flush_tie_queries();
    foreach (cut_steps[index]) begin
      set_cut(cut_steps[index]);
      issue_query(step_query(crossing, 2600, 12, 25, 2000));
      wait_results(2000);
    end
    cut_case_done();
    finish_run();
  endtask

  // About twelve results wait in the result FIFOs behind a held word when the readout starts to stream
  // them. rst_ro_n falls lead edges later, phase eighths of a clk_ro period after an edge, and
  // ready_bits gives ro_ready at the first three edges after the fall (the first in bit 2).
  task automatic refill_case(string name, int lead, int phase, bit [2:0] ready_bits);
    int errors_before;
    int answered_before;
    int waited;
    real length;
    errors_before = model.errors;
    answered_before = model.answered;

    // results held
    ro_policy = 0;
    repeat (14) begin
      int crossing;
      crossing = find_crossing(2, 60, -1, 0, 8);
      if (crossing < 0) bench_fail("bench: no crossing for a readout case");
      else issue(crossing, STYLE_NEAR);
    end
    wait_accepted();
    wait_core(60);

    // stream, then the reset
    @(posedge clk_ro);
    ro_policy = 100;
    repeat (lead) @(posedge clk_ro);
    ro_policy = ready_bits[2] ? 100 : 0;
    #(0.4 + phase * ro_period / 8);
    arm_ro = 1;
    arm_ro_pending = 1;
    rst_ro_n = 0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge clk_ro);
      if (edge_number < 3 && !ro_valid)
        bench_fail($sformatf("bench: case %s has no word on offer at edge %0d after the fall", name, edge_number));
      ro_policy = edge_number == 3 || ready_bits[2 - edge_number] ? 100 : 0;
    end
    length = 112.0 + 3.1 * phase;
    #(ro_fall_time + length - $realtime);
    rst_ro_n = 1;

    // results after the reset
    waited = 0;
    while (model.pending > 0 && waited < 150) begin
      @(posedge clk_core);
      waited++;
    end
    foreach (model.entries[track])
      if (model.entries[track].state == OUTSTANDING) begin
        bench_fail($sformatf("case %s: no result for query %s accepted at %0.1f ns, %0d core cycles after the reset",
                             name, query_text(model.entries[track].query), model.entries[track].accept_time,
                             waited));
        model.lose_word(track);
      end
    $display("case %s: %0d results, %0d errors", name, model.answered - answered_before, model.errors - errors_before);
  endtask

  task automatic test_reset_ro_refill();
    string names[5] = '{"ready_high", "ready_low_first", "ready_low_second", "ready_low_third", "ready_low_two"};
    bit [2:0] patterns[5] = '{3'b111, 3'b011, 3'b101, 3'b110, 3'b001};
    power_up(0);
    generate_profile = PROFILE_SMALL;
    generate_from(0);
    generate_stop = 100;
    wait_safe(90);
    wait_links_idle();
    foreach (patterns[pattern])
      for (int phase = 0; phase < 8; phase++)
        refill_case($sformatf("%s_phase%0d", names[pattern], phase), 1 + phase % 3, phase, patterns[pattern]);
    finish_run();
  endtask

  // resets of both domains of a FIFO, one after the other at a swept offset

  localparam int OVERLAP_HELD_CUT = 50000;
  localparam int OVERLAP_LATER_CUT = 5000;

  int unsigned overlap_tracks[$];
  bit overlap_dropped[int unsigned];

  function automatic void drive_reset(int domain, logic value);
    case (domain)
      0: rst_core_n = value;
      1: rst_fe_n = value;
      default: rst_ro_n = value;
    endcase
  endfunction

  // last rising edges of clk_core, clk_fe and clk_ro
  real overlap_edges[3];

  task automatic overlap_edge_watch();
    fork
      forever begin
        @(posedge clk_core);
        overlap_edges[0] = $realtime;
      end
      forever begin
        @(posedge clk_fe);
        overlap_edges[1] = $realtime;
      end
      forever begin
        @(posedge clk_ro);
        overlap_edges[2] = $realtime;
      end
    join_none
  endtask

  // A reset input that changes in the time step of a clock edge races with the bench's own
  // reset-window checks, so every change is kept 0.2 ns away from the edges of all three clocks.
  function automatic bit clear_of_edges(real at);
    real periods[3];
    periods[0] = core_period;
    periods[1] = fe_period;
    periods[2] = ro_period;
    for (int clock = 0; clock < 3; clock++) begin
      real phase;
      phase = at - overlap_edges[clock];
      phase = phase - periods[clock] * $floor(phase / periods[clock]);
      if (phase < 0.2 || phase > periods[clock] - 0.2) return 0;
    end
    return 1;
  endfunction

  // both inputs low for 125 ns, the second falling offset ns after the first rises
  task automatic overlap_pulses(int first, int second, real offset);
    real start;
    start = $realtime + random.range(100, 1249) / 100.0;
    while (!clear_of_edges(start) || !clear_of_edges(start + 125.0) || !clear_of_edges(start + 125.0 + offset)
           || !clear_of_edges(start + 250.0 + offset))
      start += 0.37;
    #(start - $realtime);
    fork
      begin
        drive_reset(first, 0);
        #125.0;
        drive_reset(first, 1);
      end
      begin
        #(125.0 + offset);
        drive_reset(second, 0);
        #125.0;
        drive_reset(second, 1);
      end
    join
  endtask

  // All three inputs low together, as at power-up, so that an offset can start from cleared FIFOs.
  task automatic overlap_settle(bit links);
    real start;
    start = $realtime + 1.0;
    while (!clear_of_edges(start) || !clear_of_edges(start + 131.0) || !clear_of_edges(start + 138.3)
           || !clear_of_edges(start + 144.4))
      start += 0.37;
    #(start - $realtime);
    fork
      begin
        rst_core_n = 0;
        rst_fe_n = 0;
        rst_ro_n = 0;
        #131.0;
        rst_fe_n = 1;
        #7.3;
        rst_core_n = 1;
        #6.1;
        rst_ro_n = 1;
      end
      begin
        repeat (3) @(posedge clk_core);
        #(drive_delay / 2);
        if (links) begin
          model.core_reset(core_fall_time, core_fall_time + 138.3, model.highest_crossing + 1);
          model.fe_reset(fe_fall_time - 4 * fe_period, $realtime);
        end
        else model.clear_core(core_fall_time, core_fall_time + 138.3);
      end
    join
    wait_core(12);
  endtask

  // results in transfer order, and no unknown bit in an offered word
  task automatic overlap_monitor();
    bit offered;
    offered = 0;
    forever begin
      @(posedge clk_ro);
      if (ro_released && $isunknown(ro_valid)) bench_fail("ro_valid unknown");
      if (ro_released && ro_valid === 1'b1) begin
        if (!offered && $isunknown(ro_data)) bench_fail($sformatf("word %h offered with unknown bits", ro_data));
        offered = 1;
        if (ro_ready === 1'b1) begin
          int unsigned tracks[$];
          offered = 0;
          tracks.push_back(ro_data[124:109]);
          if (ro_data[63]) tracks.push_back(ro_data[60:45]);
          foreach (tracks[index]) begin
            if (overlap_dropped.exists(tracks[index]))
              bench_fail($sformatf("result of track %0d delivered after later results had passed it",
                                   tracks[index]));
            overlap_tracks.push_back(tracks[index]);
          end
        end
      end
      else offered = 0;
    end
  endtask

  function automatic int unsigned ordered_track(int order_number);
    foreach (model.ordered[index])
      if (model.ordered[index].order_number == order_number) return model.ordered[index].query.track;
    return 0;
  endfunction

  // No crossing is stored in the result cases, so every query gets status 2 from the lookup, and
  // results are written in query order.
  function automatic int overlap_query();
    issue_query(point_query(140 + model.next_sequence % 100, 0, 0, 0, 0, 0, 0), 0, model.next_sequence);
    return model.next_sequence++;
  endfunction

  // Three results wait at the resets with the readout held, the oldest one or two of them in the
  // output register. Four are written after both resets while the readout is held again, then
  // released.
  task automatic overlap_results(int first, int second, real offset, bit apart, bit settle);
    int numbers[$];
    int unsigned held[$];
    int unsigned written[$];
    int position[int unsigned];
    int last;
    bit gap;
    if (settle) overlap_settle(0);
    ro_policy = 0;
    repeat (3) numbers.push_back(overlap_query());
    wait_accepted();
    wait_core(22);
    foreach (numbers[index]) held.push_back(ordered_track(numbers[index]));
    numbers.delete();
    overlap_tracks.delete();
    fork
      overlap_pulses(first, second, offset);
      begin
        wait (!rst_core_n);
        repeat (3) @(posedge clk_core);
        #(drive_delay / 2);
        model.clear_core(core_fall_time, core_fall_time + 125.0);
      end
      begin
        wait (!rst_ro_n);
        repeat (3) @(posedge clk_ro);
        ro_policy = 100;
      end
    join

    // The loss of the output register word has been seen by now. Held results may be dropped only
    // by the FIFOs.
    if (!apart) model.allow_fifo_drop(held);

    // results written after both resets
    wait_core(6);
    ro_policy = 0;
    repeat (4) numbers.push_back(overlap_query());
    wait_accepted();
    wait_core(15);
    ro_policy = 100;
    wait_results(120);
    repeat (4) @(posedge clk_ro);

    // transfer order, and held results dropped only from some point on
    foreach (numbers[index]) written.push_back(ordered_track(numbers[index]));
    foreach (held[index]) position[held[index]] = index;
    foreach (written[index]) position[written[index]] = held.size() + index;
    last = -1;
    foreach (overlap_tracks[index])
      if (position.exists(overlap_tracks[index])) begin
        if (position[overlap_tracks[index]] <= last)
          bench_fail($sformatf("result of track %0d delivered out of order at offset %0.0f ns",
                               overlap_tracks[index], offset));
        last = position[overlap_tracks[index]];
      end
    gap = 0;
    foreach (held[index]) begin
      int state;
      state = model.entries[held[index]].state;
      if (state == ANSWERED && gap)
        bench_fail($sformatf("held result of track %0d delivered after an older one was dropped, offset %0.0f ns",
                             held[index], offset));
      if (state == MAY_BE_LOST) begin
        gap = 1;
        overlap_dropped[held[index]] = 1;
      end
    end

    // A result reported missing is not waited for again, so later offsets are judged alone.
    foreach (written[index])
      if (model.entries[written[index]].state == OUTSTANDING) overlap_dropped[written[index]] = 1;
    foreach (held[index])
      if (model.entries[held[index]].state == OUTSTANDING) overlap_dropped[held[index]] = 1;
    begin
      int unsigned missing[$];
      foreach (overlap_dropped[track]) missing.push_back(track);
      model.allow_fifo_drop(missing);
    end
  endtask

  // An offset starts from a power-up reset when it is the first or follows one with errors.
  task automatic overlap_result_sweep(string name, int first, int second);
    string failing;
    bit settle;
    failing = "";
    settle = 1;
    cut_case(name);
    for (int step = 0; step <= 28; step++) begin
      int errors;
      errors = model.errors;
      overlap_results(first, second, -43.0 + 3.0 * step, 0, settle);
      settle = model.errors > errors;
      if (settle) failing = {failing, $sformatf(" %0d", -43 + 3 * step)};
    end
    begin
      int errors;
      errors = model.errors;
      overlap_results(first, second, 100.0, 1, settle);
      if (model.errors > errors) failing = {failing, " 100"};
    end
    if (failing != "") $display("%s: errors at offsets (ns)%s", name, failing);
    cut_case_done();
  endtask

  task automatic overlap_wait_links(int cycles);
    int waited;
    waited = 0;
    while ((link_transfers[0] < link_pushed[0] || link_transfers[1] < link_pushed[1]
            || link_transfers[2] < link_pushed[2] || link_transfers[3] < link_pushed[3]) && waited < cycles) begin
      @(posedge clk_fe);
      waited++;
    end
    if (waited >= cycles)
      bench_fail($sformatf("link words not taken within %0d cycles: %0d %0d %0d %0d waiting, fe_ready %b", cycles,
                           link_pushed[0] - link_transfers[0], link_pushed[1] - link_transfers[1],
                           link_pushed[2] - link_transfers[2], link_pushed[3] - link_transfers[3], fe_ready));
  endtask

  function automatic void send_random_hit(int link, int crossing);
    send_hit(link, crossing, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
  endfunction

  // A query at the position of a hit. With these weights no value exceeds 47,628, so the cuts
  // 50,000 and 0xFFFF give the same result.
  function automatic query_t hit_query(int crossing, hit_t hit);
    return point_query(crossing, 8 * hit.time_value, 4 * hit.row, 4 * hit.column, 1, 16, 64);
  endfunction

  // Crossings F - 256 and F - 255 pass before the resets, so that a stale word replayed after them
  // carries the tag of a crossing that is queried. When the core is reset first, a cut packet and
  // hits of F wait in the FIFOs at the link reset. After both resets every link starts with a
  // marker of F, and markers of F + 2 close F and F + 1. Every hit is queried at its position,
  // then a new cut must take effect.
  task automatic overlap_links(int first, int second, real offset, bit settle);
    int crossing;
    int errors;
    int waited;
    real pushed_at;
    crossing_record target;
    crossing = model.highest_crossing + 254;
    if (settle) begin
      overlap_settle(1);
      crossing = model.safe_start + 256;
      model.start(crossing - 256);
      send_config(0, OVERLAP_LATER_CUT);
      for (int link = 0; link < 4; link++) begin
        repeat (2) send_random_hit(link, crossing - 256);
        send_random_hit(link, crossing - 255);
        send_marker(link, crossing - 254);
      end
      overlap_wait_links(40);
      wait_core(10);
    end
    errors = model.errors;
    pushed_at = 0.0;
    fork
      overlap_pulses(first, second, offset);
      begin
        wait (!rst_core_n);
        repeat (3) @(posedge clk_core);
        #(drive_delay / 2);
        model.core_reset(core_fall_time, core_fall_time + 125.0, model.highest_crossing + 1);
        model.start(crossing);
        pushed_at = $realtime;
        send_config(0, OVERLAP_HELD_CUT);
        if (first == 0) begin
          send_random_hit(0, crossing);
          for (int link = 1; link < 4; link++) repeat (2) send_random_hit(link, crossing);
        end
      end
      begin
        wait (!rst_fe_n);
        repeat (3) @(posedge clk_fe);
        #(drive_delay / 2);
        model.fe_reset(first == 0 ? pushed_at : fe_fall_time - 4 * fe_period, $realtime);
      end
    join

    // fresh crossings after both resets
    for (int link = 0; link < 4; link++) begin
      send_marker(link, crossing);
      send_random_hit(link, crossing);
      repeat (2) send_random_hit(link, crossing + 1);
      send_marker(link, crossing + 2);
    end
    overlap_wait_links(40);
    waited = 0;
    while (model.newest_safe($realtime) < crossing + 1 && waited < 120) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.errors > errors) return;
    for (int number = crossing; number <= crossing + 1; number++) begin
      target = model.record(number);
      for (int link = 0; link < 4; link++)
        foreach (target.hits[link][index]) issue_query(hit_query(number, target.hits[link][index]));
    end
    wait_results(150);
    if (model.errors > errors) return;

    // a cut packet after both resets
    send_config(0, OVERLAP_LATER_CUT);
    overlap_wait_links(40);
    while ($realtime < config_data_time + 34 * core_period) @(posedge clk_core);
    target = model.record(crossing + 1);
    issue_query(hit_query(crossing + 1, target.hits[0][0]));
    issue_query(hit_query(crossing + 1, target.hits[3][1]));
    wait_results(100);
  endtask

  task automatic overlap_link_sweep(string name, int first, int second);
    string failing;
    bit settle;
    failing = "";
    settle = 1;
    cut_case(name);
    for (int step = 0; step <= 24; step++) begin
      int errors;
      errors = model.errors;
      overlap_links(first, second, -37.0 + 3.0 * step, settle);
      settle = model.errors > errors;
      if (settle) failing = {failing, $sformatf(" %0d", -37 + 3 * step)};
    end
    if (failing != "") $display("%s: errors at offsets (ns)%s", name, failing);
    cut_case_done();
  endtask

  // Result FIFOs first, with no crossing stored, then the link and configuration FIFOs. The name
  // of a case gives the reset that comes second.
  task automatic test_reset_overlap();
    power_up(0);
    overlap_edge_watch();
    fork
      overlap_monitor();
    join_none
    overlap_result_sweep("results_core_after_ro", 2, 0);
    overlap_result_sweep("results_ro_after_core", 0, 2);
    overlap_link_sweep("links_fe_after_core", 0, 1);
    overlap_link_sweep("links_core_after_fe", 1, 0);
    finish_run();
  endtask

  // zero weights, so every stored hit is a candidate
  task automatic zero_weight_query(int crossing);
    issue_query(point_query(crossing, 0, 0, 0, 0, 0, 0));
  endtask

  // bank 0 at 504 pairs
  task automatic held_fill(int first);
    for (int crossing = first; crossing < first + 64; crossing++)
      for (int link = 0; link < 4; link++)
        if ((crossing & 3) != 0) send_marker(link, crossing);
        else
          repeat (crossing == first + 60 ? 12 : 16)
            send_hit(link, crossing, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    for (int link = 0; link < 4; link++) if (link != 2) send_marker(link, first + 64);
    wait_links_idle();
    wait_core(100);
  endtask

  // The first 8 pairs of crossing N fill bank 0, and the early retirement of its oldest crossing
  // waits for the searches issued here, so link 2 stalls while the other links wait beyond the
  // window. Link 2 resumes with N + 1 no earlier than 300 cycles after its first hit of N, so its
  // head is empty for a while after the stall and before N closes.
  task automatic held_round(int crossing, int searches);
    int oldest;
    int taken;
    int refused;
    real resume;
    oldest = model.ring[0][0];
    for (int index = 0; index < searches; index++) issue(oldest, STYLE_NEAR);
    wait_accepted();

    // N to N + 2 on link 2, the others beyond the window
    for (int link = 0; link < 4; link++)
      if (link != 2)
        for (int number = crossing + 1; number <= crossing + 4; number++) send_marker(link, number);
    taken = link_transfers[2];
    repeat (86) send_hit(2, crossing, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    while (link_transfers[2] == taken) @(posedge clk_fe);
    resume = link_last_transfer[2] + 300 * core_period;
    repeat (10)
      push_word(2, hit_word(crossing + 1, random.range(0, 4095), random.range(0, 63), random.range(0, 31)),
                crossing + 1, resume);
    repeat (24)
      push_word(2, hit_word(crossing + 2, random.range(0, 4095), random.range(0, 63), random.range(0, 31)),
                crossing + 2, resume);
    push_word(2, marker_word(crossing + 3), crossing + 3, resume);

    // stall seen at the port
    refused = 0;
    while (link_queue[2].size() > 0 || link_presented[2]) begin
      @(posedge clk_fe);
      if (link_presented[2] && !fe_ready[2]) refused++;
    end
    $display("link 2 held back for %0d clk_fe cycles", refused);
    if (refused < 16) bench_fail($sformatf("bench: link 2 held back for %0d clk_fe cycles only", refused));

    // every hit of N + 1 and N + 2 stored
    wait_links_idle();
    wait_core(100);
    for (int number = crossing; number < crossing + 3; number++) begin
      zero_weight_query(number);
      issue(number, STYLE_NEAR);
    end
    wait_results(2000);
  endtask

  // link 2 paced at one hit per 60 cycles
  task automatic slow_round(int crossing);
    real at;
    for (int link = 0; link < 4; link++)
      if (link != 2)
        for (int number = crossing + 1; number <= crossing + 4; number++) send_marker(link, number);

    at = $realtime;
    for (int index = 0; index < 12; index++)
      push_word(2, hit_word(crossing, random.range(0, 4095), random.range(0, 63), random.range(0, 31)), crossing,
                at + 60 * index * core_period);
    at += 12 * 60 * core_period;
    repeat (3)
      push_word(2, hit_word(crossing + 1, random.range(0, 4095), random.range(0, 63), random.range(0, 31)),
                crossing + 1, at);
    push_word(2, marker_word(crossing + 2), crossing + 2, at);
    push_word(2, marker_word(crossing + 3), crossing + 3, at);

    wait_links_idle();
    wait_core(100);
    zero_weight_query(crossing);
    zero_weight_query(crossing + 1);
    issue(crossing, STYLE_NEAR);
    wait_results(2000);
  endtask

  // link 1 stops after crossing M, the others run ahead to M + 7
  task automatic stopped_round(int crossing);
    real last_word;
    for (int link = 0; link < 4; link++)
      for (int number = crossing; number <= crossing + 7; number++)
        if (link == 1 && number > crossing) continue;
        else if (number < crossing + 4 && link != 3)
          repeat (2) send_hit(link, number, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
        else send_marker(link, number);
    while (link_queue[1].size() > 0 || link_presented[1]) @(posedge clk_fe);
    last_word = link_last_transfer[1];

    // M still open after 224 cycles
    while ($realtime < last_word + 224 * core_period) @(posedge clk_core);
    zero_weight_query(crossing);

    // M to M + 6 closed without link 1
    while ($realtime < last_word + 256 * core_period) @(posedge clk_core);
    model.set_silent(4'b0010, last_word + 256 * core_period, last_word + 384 * core_period);
    wait_links_idle();
    while ($realtime < last_word + 500 * core_period) @(posedge clk_core);
    for (int number = crossing; number < crossing + 4; number++) begin
      zero_weight_query(number);
      issue(number, STYLE_NEAR);
    end
    wait_results(2000);

    // link 1 back on the open crossing
    model.clear_silent();
    send_hit(1, crossing + 7, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    wait_links_idle();
    wait_core(20);
    for (int link = 0; link < 4; link++) send_marker(link, crossing + 8);
    wait_links_idle();
    wait_core(100);
    zero_weight_query(crossing + 7);
    wait_results(2000);
  endtask

  // Link 3 is disabled while link 2 stops after crossing K and links 0 and 1 run ahead to K + 11.
  // Link 3 is enabled again 160 cycles after the last word of link 2, and its hit of K + 2 comes
  // 180 cycles after the packet, inside its own 256 cycles. Link 2 is silent by then, so only
  // link 3 holds the close of K, and the hit must be stored.
  task automatic enabled_round(int crossing);
    real last_word;
    real enable_time;
    real resume;

    // link 3 out of the close rule
    send_config(1, 4'b0111);
    wait_links_idle();
    wait_core(50);

    // K on links 0 to 2, links 0 and 1 beyond the window
    for (int link = 0; link < 3; link++)
      repeat (2) send_hit(link, crossing, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    for (int link = 0; link < 2; link++)
      for (int number = crossing + 1; number <= crossing + 11; number++) send_marker(link, number);
    while (link_queue[2].size() > 0 || link_presented[2]) @(posedge clk_fe);
    last_word = link_last_transfer[2];

    // link 3 enabled again during the wait
    while ($realtime < last_word + 160 * core_period) @(posedge clk_core);
    send_config(1, 4'hf);
    while (link_queue[0].size() > 0 || link_presented[0]) @(posedge clk_fe);
    enable_time = config_data_time;
    if (enable_time < last_word || enable_time > last_word + 200 * core_period)
      bench_fail("bench: the enable packet came too late");
    resume = enable_time + 180 * core_period;
    push_word(3, hit_word(crossing + 2, random.range(0, 4095), random.range(0, 63), random.range(0, 31)),
              crossing + 2, resume);
    for (int number = crossing + 3; number <= crossing + 11; number++)
      push_word(3, marker_word(number), number, resume);

    // link 2 silent, K to K + 10 closed by link 3
    while ($realtime < last_word + 256 * core_period) @(posedge clk_core);
    model.set_silent(4'b0100, last_word + 256 * core_period, last_word + 384 * core_period);
    wait_links_idle();
    while ($realtime < last_word + 500 * core_period) @(posedge clk_core);
    zero_weight_query(crossing);
    zero_weight_query(crossing + 2);
    issue(crossing + 2, STYLE_NEAR);
    wait_results(2000);

    // link 2 back on the open crossing
    model.update_closure($realtime);
    model.clear_silent();
    send_hit(2, crossing + 11, random.range(0, 4095), random.range(0, 63), random.range(0, 31));
    wait_links_idle();
    wait_core(20);
    for (int link = 0; link < 4; link++) send_marker(link, crossing + 12);
    wait_links_idle();
    wait_core(100);
    zero_weight_query(crossing + 11);
    wait_results(2000);
  endtask

  task automatic test_silent_held();
    int crossing;
    power_up(0);
    held_fill(0);

    cut_case("held_bank");
    crossing = 64;
    for (int searches = 3; searches <= 5; searches++) begin
      held_round(crossing, searches);
      crossing += 4;
    end
    cut_case_done();

    cut_case("slow_link");
    slow_round(crossing);
    crossing += 4;
    cut_case_done();

    cut_case("stopped_link");
    stopped_round(crossing);
    crossing += 9;
    cut_case_done();

    cut_case("enabled_again");
    enabled_round(crossing);
    cut_case_done();
    finish_run();
  endtask

  // The readout is held and queries are offered every cycle, so that the queue fills and every query
  // held in it outlives its crossing and must get status 2. The hold is counted in closed crossings,
  // from the start or, with after_full, from the first cycle of a full queue. Queries go on after the
  // readout resumes, to check that the newer ones still find their crossings.
  // A phase of 0 to 255 starts the case when the crossing with that tag closes, which sets where the
  // tag wraps fall in the wait of the held queries.
  task automatic long_wait_case(string name, int crossings, int age, bit after_full, int phase);
    int start_closed;
    int full_closed;
    int count_from;
    int seen;
    int closed_at[int];
    real full_time;
    int released;
    int held;
    int waited_low;
    int waited_high;
    int distance_low;
    int distance_high;
    if (phase >= 0) begin
      model.update_closure($realtime);
      while (((model.next_to_close - 1 - phase) & 255) >= 4) begin
        @(posedge clk_core);
        model.update_closure($realtime);
      end
    end
    cut_case(name);
    queue_full_seen = 0;
    ro_policy = 0;
    query_age = age;
    query_style = STYLE_MIXED;
    query_mode = 1;
    model.update_closure($realtime);
    start_closed = model.next_to_close;
    count_from = start_closed;
    seen = model.accepted;
    full_time = -1.0;
    while (full_time < 0.0 || model.next_to_close < count_from + crossings) begin
      @(posedge clk_core);
      model.update_closure($realtime);

      // newest closed crossing at each transfer
      while (seen < model.accepted) begin
        query_entry entry;
        entry = model.recent[model.recent.size() - 1 - (model.accepted - seen - 1)];
        closed_at[entry.query.track] = model.next_to_close - 1;
        seen++;
      end
      if (queue_full_seen && full_time < 0.0) begin
        full_time = $realtime;
        full_closed = model.next_to_close;
        if (after_full) count_from = full_closed;
      end
    end

    // waits of the queries held in the queue
    released = model.next_to_close - 1;
    held = 0;
    waited_low = FOREVER_CROSSING;
    waited_high = 0;
    distance_low = FOREVER_CROSSING;
    distance_high = 0;
    foreach (model.entries[track])
      if (model.entries[track].state == OUTSTANDING && model.entries[track].lookup_low >= full_time
          && closed_at.exists(track)) begin
        int waited;
        int distance;
        waited = released - closed_at[track];
        distance = released - model.entries[track].targets[0].number;
        if (waited < waited_low) waited_low = waited;
        if (waited > waited_high) waited_high = waited;
        if (distance < distance_low) distance_low = distance;
        if (distance > distance_high) distance_high = distance;
        held++;
      end
    $display("%s: ro_ready low for %0d crossings, %0d after the queue filled; %0d queries held %0d to %0d crossings since their transfer, %0d to %0d since their own",
             name, released + 1 - start_closed, released + 1 - full_closed, held, waited_low, waited_high,
             distance_low, distance_high);
    if (held < 250) bench_fail($sformatf("bench: only %0d queries held in the queue when the readout resumed", held));

    ro_policy = 100;
    wait_core(400);
    query_mode = 0;
    wait_results(6000);
    cut_case_done();
  endtask

  task automatic test_long_wait();
    power_up(0);
    generate_profile = PROFILE_WORKLOAD;
    generate_from(0);
    wait_safe(60);

    // Queries to crossings up to 219 closes old, so that the distance from a query's crossing to its
    // lookup runs across 1,024 while the wait since its transfer is still under 1,024.
    long_wait_case("wait_300", 300, 200, 0, -1);
    long_wait_case("wait_700", 700, 200, 0, 185);
    long_wait_case("wait_1024", 960, 200, 0, 230);
    long_wait_case("wait_1140", 1140, 32, 1, -1);
    long_wait_case("wait_2100", 2100, 200, 0, -1);
    finish_run();
  endtask

  initial begin
    #0.5;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_fe": test_reset_fe();
      "reset_core": test_reset_core();
      "reset_ro": test_reset_ro();
      "links": test_links();
      "ring": test_ring();
      "queue_full": test_queue_full();
      "wrap": test_wrap();
      "ties": test_ties();
      "inclusive_cut": test_inclusive_cut();
      "reset_ro_refill": test_reset_ro_refill();
      "reset_overlap": test_reset_overlap();
      "silent_held": test_silent_held();
      "long_wait": test_long_wait();
      default: begin
        bench_fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
