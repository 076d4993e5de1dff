`timescale 1ns/1ps

package tha_model;

  localparam int HIT_LIMIT = 64;
  localparam int RING_PAIRS = 512;
  localparam int WINDOW = 256;
  localparam real NEVER = 1.0e18;

  typedef struct {
    int unsigned time_value;
    int unsigned raw_time;
    int unsigned row;
    int unsigned column;
    int link;
    int loss_group;
    int loss_position;
  } hit_t;

  typedef struct {
    int unsigned track;
    int unsigned tag;
    int unsigned time_value;
    int unsigned row;
    int unsigned column;
    int unsigned weight_time;
    int unsigned weight_row;
    int unsigned weight_column;
  } query_t;

  typedef struct {
    bit valid;
    int unsigned status;
    int unsigned track;
    int unsigned time_value;
    int unsigned row;
    int unsigned column;
    int unsigned chi;
    int unsigned candidates;
  } result_t;

  typedef struct {
    real at;
    int unsigned value;
  } setting_t;

  typedef struct {
    real at;
    int crossing;
    int hit_index;
    int prior;
  } word_log_t;

  // word formats

  function automatic logic [31:0] hit_word(int crossing, int unsigned time_value, int unsigned row,
                                           int unsigned column);
    logic [31:0] word;
    word = '0;
    word[30:23] = crossing[7:0];
    word[22:11] = time_value[11:0];
    word[10:5] = row[5:0];
    word[4:0] = column[4:0];
    return word;
  endfunction

  function automatic logic [31:0] marker_word(int crossing);
    logic [31:0] word;
    word = '0;
    word[31] = 1'b1;
    word[30:23] = crossing[7:0];
    return word;
  endfunction

  function automatic logic [31:0] header_word(int unsigned address);
    logic [31:0] word;
    word = 32'h8060_0000;
    word[3:0] = address[3:0];
    return word;
  endfunction

  function automatic logic [31:0] data_word(int unsigned value);
    logic [31:0] word;
    word = 32'h8040_0000;
    word[15:0] = value[15:0];
    return word;
  endfunction

  function automatic logic [95:0] pack_query(query_t query);
    logic [95:0] data;
    data[95:80] = query.track[15:0];
    data[79:72] = query.tag[7:0];
    data[71:57] = query.time_value[14:0];
    data[56:49] = query.row[7:0];
    data[48:42] = query.column[6:0];
    data[41:28] = query.weight_time[13:0];
    data[27:14] = query.weight_row[13:0];
    data[13:0] = query.weight_column[13:0];
    return data;
  endfunction

  function automatic result_t unpack_result(logic [63:0] data);
    result_t result;
    result.valid = data[63];
    result.status = data[62:61];
    result.track = data[60:45];
    result.time_value = data[44:33];
    result.row = data[32:27];
    result.column = data[26:22];
    result.chi = data[21:6];
    result.candidates = data[5:0];
    return result;
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("status %0d track %0d hit (%0d,%0d,%0d) chi %0d candidates %0d", result.status,
                     result.track, result.time_value, result.row, result.column, result.chi,
                     result.candidates);
  endfunction

  function automatic string query_text(query_t query);
    return $sformatf("track %0d tag %0d time %0d row %0d column %0d weights %0d/%0d/%0d", query.track,
                     query.tag, query.time_value, query.row, query.column, query.weight_time,
                     query.weight_row, query.weight_column);
  endfunction

  function automatic string hit_text(hit_t hit);
    return $sformatf("(%0d,%0d,%0d)", hit.time_value, hit.row, hit.column);
  endfunction

  // chi-square, bit-exact

  function automatic int unsigned chi_square(query_t query, hit_t hit);
    longint time_residual;
    longint row_residual;
    longint column_residual;
    longint sum;
    time_residual = longint'(query.time_value) - 8 * longint'(hit.time_value);
    row_residual = longint'(query.row) - 4 * longint'(hit.row);
    column_residual = longint'(query.column) - 4 * longint'(hit.column);
    sum = (time_residual * time_residual * longint'(query.weight_time)) / 65536
        + (row_residual * row_residual * longint'(query.weight_row)) / 64
        + (column_residual * column_residual * longint'(query.weight_column)) / 64;
    if (sum > 65535) sum = 65535;
    return sum;
  endfunction

  function automatic int unsigned corrected_time(int unsigned time_value, int offset);
    int value;
    value = int'(time_value) + offset;
    if (value < 0) value = 0;
    if (value > 4095) value = 4095;
    return value;
  endfunction

  function automatic int signed_offset(int unsigned value);
    int offset;
    offset = int'(value & 12'hfff);
    if (offset >= 2048) offset -= 4096;
    return offset;
  endfunction

  // reproducible random numbers, independent of the simulator's seed

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class crossing_record;
    int number;
    hit_t hits[4][$];
    int stored;
    int incomplete;
    bit closed_known;
    real closed_from;
    real closed_by;
    real retire_normal_from;
    real retire_normal_by;
    real retire_early_from;
    real retire_early_by;
    bit in_ring;
    bit wiped;
    bit uncertain;

    function new(int number);
      this.number = number;
      stored = 0;
      incomplete = 0;
      closed_known = 0;
      closed_from = 0.0;
      closed_by = 0.0;
      in_ring = 0;
      wiped = 0;
      uncertain = 0;
      retire_normal_from = NEVER;
      retire_normal_by = NEVER;
      retire_early_from = NEVER;
      retire_early_by = NEVER;
    endfunction

    function int hit_count();
      int count;
      count = 0;
      for (int link = 0; link < 4; link++) count += hits[link].size();
      return count;
    endfunction

    function int pairs();
      int kept;
      kept = stored > HIT_LIMIT ? HIT_LIMIT : stored;
      return (kept + 1) / 2;
    endfunction

    function real retire_from();
      return retire_normal_from < retire_early_from ? retire_normal_from : retire_early_from;
    endfunction

    function real retire_by();
      return retire_normal_by < retire_early_by ? retire_normal_by : retire_early_by;
    endfunction

  endclass

  class expectation;
    int unsigned status;
    int unsigned chi;
    int unsigned candidates;
    hit_t allowed[$];
    bit loose;
    int unsigned cut;
    int kept;

    function string text();
      string line;
      line = $sformatf("status %0d chi %0d candidates %0d (cut %0d, %0d hits kept) hit", status, chi,
                       candidates, cut, kept);
      if (allowed.size() == 0) line = {line, " none"};
      foreach (allowed[index]) line = {line, " ", hit_text(allowed[index])};
      if (loose) line = {line, " [interleave of an overflow open]"};
      return line;
    endfunction
  endclass

  class query_entry;
    query_t query;
    crossing_record targets[$];
    real accept_time;
    real lookup_low;
    int order_number;
    bit latency_bound;
    int state;
    int unseen_group;
  endclass

  // entry states
  localparam int OUTSTANDING = 0;
  localparam int ANSWERED = 1;
  localparam int MAY_BE_LOST = 2;
  localparam int LOST = 3;

  class tha_reference;
    real core_period;
    real ro_period;
    real close_margin;
    real retire_margin;

    crossing_record crossings[int];
    int first_crossing;
    int highest_crossing;
    int next_to_close;
    int safe_start;

    real later_from[4][int];
    real later_by[4][int];
    int last_from[4];
    int last_by[4];
    int required_mask;
    int silent_mask;
    real floor_from;
    real floor_by;

    setting_t cut_history[$];
    int offsets[4];
    real offset_changed[4];
    real last_hit_time[4];
    int enable_mask;
    real enable_changed[4];
    bit header_valid;
    int unsigned header_address;
    int config_entries;

    word_log_t word_log[4][$];
    int loss_groups;
    int loss_size[int];

    int ring[4][$];
    int occupancy[4];

    query_entry entries[int];
    query_entry recent[$];
    query_entry ordered[$];
    int next_sequence;
    int pending;
    int accepted;
    int answered;
    int lost;
    int unseen_groups;
    int unseen_outstanding;
    int errors;
    real latency_max;
    int latency_checked;
    int status_count[4];
    bit trace;

    function new(real core_period, real ro_period);
      this.core_period = core_period;
      this.ro_period = ro_period;
      close_margin = 48 * core_period;
      retire_margin = 200 * core_period;
      cut_history.push_back('{-NEVER, 16'hffff});
      enable_mask = 4'hf;
      required_mask = 4'hf;
      floor_from = -NEVER;
      floor_by = -NEVER;
      for (int link = 0; link < 4; link++) begin
        offset_changed[link] = -NEVER;
        enable_changed[link] = -NEVER;
        last_hit_time[link] = -NEVER;
      end
      first_crossing = 0;
      next_to_close = 0;
      highest_crossing = -1;
      safe_start = 0;
      silent_mask = 0;
      header_valid = 0;
      header_address = 0;
      config_entries = 0;
      loss_groups = 0;
      next_sequence = 0;
      pending = 0;
      accepted = 0;
      answered = 0;
      lost = 0;
      unseen_groups = 0;
      unseen_outstanding = 0;
      errors = 0;
      latency_max = 0.0;
      latency_checked = 0;
      trace = 0;
      for (int index = 0; index < 4; index++) begin
        offsets[index] = 0;
        occupancy[index] = 0;
        status_count[index] = 0;
        last_from[index] = 0;
        last_by[index] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $error("%s", message);
    endfunction

    function crossing_record record(int number);
      if (!crossings.exists(number)) crossings[number] = new(number);
      if (number > highest_crossing) highest_crossing = number;
      return crossings[number];
    endfunction

    function void start(int crossing);
      first_crossing = crossing;
      next_to_close = crossing;
      safe_start = crossing;
      for (int link = 0; link < 4; link++) begin
        last_from[link] = crossing;
        last_by[link] = crossing;
      end
    endfunction

    // link words, at their transfer edge

    function void link_word(int link, logic [31:0] word, int crossing, real now);
      crossing_record target;
      int unsigned stamp;
      int prior;
      if (word[31] && word[22]) begin
        if (link == 0) configuration_word(word, now);
        return;
      end
      stamp = word[30:23];
      if (stamp != (crossing & 255)) fail($sformatf("bench: link %0d word tag %0d for crossing %0d", link, stamp, crossing));
      prior = last_by[link];
      if (!word[31] && now < enable_changed[link] + 40 * core_period)
        fail($sformatf("bench: hit on link %0d within 40 cycles of a change of its enable", link));

      // words of a disabled link are not delivery
      if (!enable_mask[link]) begin
        void'(record(crossing));
        log_word(link, now, crossing, -1, prior);
        return;
      end
      deliver(link, crossing, now);
      if (word[31]) begin
        log_word(link, now, crossing, -1, prior);
        return;
      end
      update_closure(now);
      target = record(crossing);
      if (target.closed_known && !target.uncertain) begin
        if (now <= target.closed_by)
          fail($sformatf("bench: hit on link %0d for crossing %0d that may be closing", link, crossing));
        log_word(link, now, crossing, -1, prior);
        return;
      end
      if (now < offset_changed[link] + 40 * core_period)
        fail($sformatf("bench: hit on link %0d within 40 cycles of a change of its offset", link));
      last_hit_time[link] = now;
      begin
        hit_t hit;
        hit.time_value = corrected_time(word[22:11], offsets[link]);
        hit.raw_time = word[22:11];
        hit.row = word[10:5];
        hit.column = word[4:0];
        hit.link = link;
        hit.loss_group = -1;
        hit.loss_position = 0;
        target.hits[link].push_back(hit);
        log_word(link, now, crossing, target.hits[link].size() - 1, prior);
      end
      ring_store(target, now);
    endfunction

    function void log_word(int link, real now, int crossing, int hit_index, int prior);
      word_log[link].push_back('{now, crossing, hit_index, prior});
      while (word_log[link].size() > 48) void'(word_log[link].pop_front());
    endfunction

    function void deliver(int link, int crossing, real now);
      for (int number = last_from[link]; number < crossing; number++)
        if (!later_from[link].exists(number)) later_from[link][number] = now;
      if (crossing > last_from[link]) last_from[link] = crossing;
      for (int number = last_by[link]; number < crossing; number++)
        if (!later_by[link].exists(number)) later_by[link][number] = now;
      if (crossing > last_by[link]) last_by[link] = crossing;
      void'(record(crossing));
    endfunction

    function void configuration_word(logic [31:0] word, real now);
      if (word[21]) begin
        header_valid = 1;
        header_address = word[3:0];
        return;
      end
      if (!header_valid) return;
      header_valid = 0;
      config_entries++;
      case (header_address)
        0: cut_history.push_back('{now, word[15:0]});
        1: begin
          for (int link = 0; link < 4; link++)
            if (word[link] != enable_mask[link]) begin
              enable_changed[link] = now;
              if (last_hit_time[link] > now - 64 * core_period)
                fail($sformatf("bench: enable of link %0d changed while its hits may be in flight", link));
            end
          enable_mask = word[3:0];
          required_mask = word[3:0];
          if (now > floor_from) floor_from = now;
          if (now + 32 * core_period > floor_by) floor_by = now + 32 * core_period;
        end
        2, 3, 4, 5: begin
          int link;
          link = header_address - 2;
          if (last_hit_time[link] > now - 64 * core_period)
            fail($sformatf("bench: offset of link %0d changed while its hits may be in flight", link));
          offsets[link] = signed_offset(word[11:0]);
          offset_changed[link] = now;
        end
        default: ;
      endcase
    endfunction

    // crossings close in order once every counted link has sent a later word

    function void update_closure(real now);
      forever begin
        int number;
        real close_from;
        real close_by;
        crossing_record target;
        number = next_to_close;
        if (number > highest_crossing) return;
        close_from = floor_from;
        close_by = floor_by;
        for (int link = 0; link < 4; link++) begin
          if (!required_mask[link] || silent_mask[link]) continue;
          if (!later_by[link].exists(number)) return;
          if (later_from[link][number] > close_from) close_from = later_from[link][number];
          if (later_by[link][number] > close_by) close_by = later_by[link][number];
        end
        target = record(number);
        target.closed_known = 1;
        target.closed_from = close_from;
        target.closed_by = close_by + close_margin;
        if (silent_mask != 0) target.incomplete = 1;
        if (crossings.exists(number - 252)) begin
          crossing_record old;
          old = crossings[number - 252];
          old.retire_normal_from = close_from;
          old.retire_normal_by = target.closed_by + 8 * core_period;
          ring_remove(old);
        end
        next_to_close++;
      end
    endfunction

    // bank rings of 512 pairs, oldest crossing retired early when full

    function void ring_store(crossing_record target, real now);
      int bank;
      bank = target.number & 3;
      target.stored++;
      if (target.uncertain) return;
      if (!target.in_ring) begin
        ring[bank].push_back(target.number);
        target.in_ring = 1;
      end
      if (target.stored > HIT_LIMIT || target.stored % 2 == 0) return;
      occupancy[bank]++;
      if (occupancy[bank] > RING_PAIRS) begin
        crossing_record oldest;
        oldest = crossings[ring[bank][0]];
        if (oldest.retire_early_from > now) oldest.retire_early_from = now;
        if (oldest.retire_early_by > now + retire_margin) oldest.retire_early_by = now + retire_margin;
        ring_remove(oldest);
      end
      if (occupancy[bank] == RING_PAIRS && ring[bank].size() > 1) begin
        crossing_record oldest;
        oldest = crossings[ring[bank][0]];
        if (oldest.retire_early_from > now) oldest.retire_early_from = now;
      end
    endfunction

    function void ring_remove(crossing_record target);
      int bank;
      if (!target.in_ring) return;
      bank = target.number & 3;
      foreach (ring[bank][index])
        if (ring[bank][index] == target.number) begin
          ring[bank].delete(index);
          break;
        end
      occupancy[bank] -= target.pairs();
      target.in_ring = 0;
    endfunction

    // events of the directed runs

    function void set_silent(int mask, real from_time, real by_time);
      silent_mask = mask;
      if (from_time > floor_from) floor_from = from_time;
      if (by_time > floor_by) floor_by = by_time;
    endfunction

    function void clear_silent();
      silent_mask = 0;
    endfunction

    function void fe_reset(real from_time, real to_time);
      int restart;
      header_valid = 0;
      restart = next_to_close;
      for (int link = 0; link < 4; link++) begin
        int group;
        int position;
        int first;
        group = -1;
        position = 0;
        first = -1;
        foreach (word_log[link][index]) begin
          word_log_t entry;
          entry = word_log[link][index];
          if (entry.at < from_time || entry.at > to_time) continue;
          if (group < 0) begin
            group = loss_groups++;
            first = entry.prior;
          end
          if (entry.hit_index >= 0) begin
            crossing_record target;
            target = crossings[entry.crossing];
            target.hits[link][entry.hit_index].loss_group = group;
            target.hits[link][entry.hit_index].loss_position = position;
          end
          position++;
        end
        if (group < 0) continue;
        loss_size[group] = position;
        for (int number = first; number < last_by[link]; number++) later_by[link].delete(number);
        if (first < last_by[link]) last_by[link] = first;
        if (first < restart) restart = first;
      end
      for (int number = restart; number < next_to_close; number++)
        if (crossings.exists(number)) begin
          crossings[number].closed_known = 0;
          if (crossings.exists(number - 252)) begin
            crossings[number - 252].retire_normal_from = NEVER;
            crossings[number - 252].retire_normal_by = NEVER;
          end
        end
      if (restart < next_to_close) next_to_close = restart;
    endfunction

    function void core_reset(real fall, real rise, int uncertain_low);
      int highest;
      highest = highest_crossing;
      clear_core(fall, rise);
      foreach (crossings[number])
        if (number < uncertain_low) crossings[number].wiped = 1;
      for (int number = uncertain_low; number <= highest + 7; number++) record(number).uncertain = 1;
      safe_start = highest + 8;
      next_to_close = safe_start;
    endfunction

    // The link FIFOs hold every word of crossing first_kept and later, so these crossings are stored
    // again after the reset, with the offsets at their reset value.
    function void core_reset_kept(real fall, real rise, int first_kept);
      clear_core(fall, rise);
      foreach (crossings[number]) begin
        crossing_record target;
        target = crossings[number];
        if (number < first_kept) begin
          target.wiped = 1;
          continue;
        end
        target.closed_known = 0;
        target.retire_normal_from = NEVER;
        target.retire_normal_by = NEVER;
        target.retire_early_from = NEVER;
        target.retire_early_by = NEVER;
        for (int link = 0; link < 4; link++)
          foreach (target.hits[link][index])
            target.hits[link][index].time_value = corrected_time(target.hits[link][index].raw_time, 0);
        if (target.stored > 0) begin
          ring[number & 3].push_back(number);
          target.in_ring = 1;
          occupancy[number & 3] += target.pairs();
        end
      end
      first_crossing = first_kept;
      next_to_close = first_kept;
      safe_start = first_kept;
    endfunction

    function void clear_core(real fall, real rise);
      cut_history.push_back('{fall, 16'hffff});
      for (int link = 0; link < 4; link++) offsets[link] = 0;
      enable_mask = 4'hf;
      required_mask = 4'hf;
      silent_mask = 0;
      floor_from = rise;
      floor_by = rise + 16 * core_period;
      for (int bank = 0; bank < 4; bank++) begin
        foreach (ring[bank][index]) crossings[ring[bank][index]].in_ring = 0;
        ring[bank].delete();
        occupancy[bank] = 0;
      end
      foreach (entries[track])
        if (entries[track].state == OUTSTANDING && entries[track].accept_time < fall + 3 * core_period
            && !(entries[track].order_number >= 0 && entries[track].accept_time + 20 * core_period < fall)) begin
          entries[track].state = MAY_BE_LOST;
          pending--;
        end
      recent.delete();
    endfunction

    // crossing choice for queries

    function int newest_safe(real now);
      update_closure(now);
      for (int number = next_to_close - 1; number >= safe_start; number--)
        if (crossings.exists(number) && crossings[number].closed_known && crossings[number].closed_by < now)
          return number;
      return -1;
    endfunction

    function void resolve(int unsigned tag, real now, ref crossing_record targets[$], output bit unpredictable);
      int top;
      targets.delete();
      unpredictable = 0;
      update_closure(now);
      top = highest_crossing;
      while ((top & 255) != tag) top--;
      for (int number = top; number >= first_crossing; number -= 256) begin
        crossing_record candidate;
        if (!crossings.exists(number)) continue;
        candidate = crossings[number];
        if (candidate.uncertain) begin
          unpredictable = 1;
          continue;
        end
        if (!candidate.closed_known) continue;
        if (candidate.closed_from > now) continue;
        if (candidate.wiped) break;
        targets.push_back(candidate);
        if (candidate.closed_by < now) break;
      end
    endfunction

    // configuration in force

    function void possible_cuts(real low, real high, ref int unsigned cuts[$]);
      cuts.delete();
      foreach (cut_history[index]) begin
        real expiry;
        expiry = index + 1 < cut_history.size() ? cut_history[index + 1].at + 32 * core_period : NEVER;
        if (cut_history[index].at <= high && expiry >= low) begin
          bit seen;
          seen = 0;
          foreach (cuts[other]) if (cuts[other] == cut_history[index].value) seen = 1;
          if (!seen) cuts.push_back(cut_history[index].value);
        end
      end
    endfunction

    function int unsigned cut_now();
      return cut_history[cut_history.size() - 1].value;
    endfunction

    // expected result of one search

    function expectation evaluate(crossing_record target, query_t query, int unsigned cut, bit incomplete,
                                  int keep[int]);
      expectation result;
      hit_t kept[4][$];
      int total;
      int minimum;
      int count;
      bit overflow;
      result = new();
      result.cut = cut;
      total = 0;
      for (int link = 0; link < 4; link++)
        foreach (target.hits[link][index]) begin
          hit_t hit;
          hit = target.hits[link][index];
          if (hit.loss_group >= 0 && hit.loss_position >= keep[hit.loss_group]) continue;
          kept[link].push_back(hit);
          total++;
        end
      overflow = total > HIT_LIMIT;
      if (overflow) begin
        int links;
        links = 0;
        for (int link = 0; link < 4; link++) if (kept[link].size() > 0) links++;
        if (links > 1) result.loose = 1;
        else
          for (int link = 0; link < 4; link++) while (kept[link].size() > HIT_LIMIT) void'(kept[link].pop_back());
      end
      minimum = 65536;
      count = 0;
      result.kept = 0;
      for (int link = 0; link < 4; link++)
        foreach (kept[link][index]) begin
          int value;
          value = chi_square(query, kept[link][index]);
          result.kept++;
          if (value < minimum) minimum = value;
          if (value <= cut) count++;
        end
      if (count > 63) count = 63;
      if (result.kept == 0 || minimum > cut) begin
        result.status = 1;
        return result;
      end
      result.status = (overflow || incomplete) ? 3 : 0;
      result.chi = minimum;
      result.candidates = count;
      for (int link = 0; link < 4; link++)
        foreach (kept[link][index])
          if (chi_square(query, kept[link][index]) == minimum) begin
            result.allowed.push_back(kept[link][index]);
            break;
          end
      return result;
    endfunction

    function bit result_matches(result_t seen, expectation expected, crossing_record target, query_t query);
      if (!seen.valid) return 0;
      if (expected.loose) begin
        if (seen.status == 1) return seen.chi == 0 && seen.candidates == 0 && seen.time_value == 0
                                      && seen.row == 0 && seen.column == 0;
        if (seen.status != 3 || seen.chi > expected.cut) return 0;
        for (int link = 0; link < 4; link++)
          foreach (target.hits[link][index]) begin
            hit_t hit;
            hit = target.hits[link][index];
            if (hit.time_value == seen.time_value && hit.row == seen.row && hit.column == seen.column
                && chi_square(query, hit) == seen.chi)
              return 1;
          end
        return 0;
      end
      if (seen.status != expected.status || seen.chi != expected.chi || seen.candidates != expected.candidates)
        return 0;
      if (expected.status == 1) return seen.time_value == 0 && seen.row == 0 && seen.column == 0;
      foreach (expected.allowed[index])
        if (expected.allowed[index].time_value == seen.time_value && expected.allowed[index].row == seen.row
            && expected.allowed[index].column == seen.column)
          return 1;
      return 0;
    endfunction

    function bit unavailable_result(result_t seen);
      return seen.valid && seen.status == 2 && seen.time_value == 0 && seen.row == 0 && seen.column == 0
          && seen.chi == 0 && seen.candidates == 0;
    endfunction

    // every combination of kept words around a link reset
    function bit search_matches(result_t seen, crossing_record target, query_t query, int unsigned cuts[$],
                                ref expectation first);
      int groups[$];
      int keep[int];
      int combinations;
      for (int link = 0; link < 4; link++)
        foreach (target.hits[link][index]) begin
          int group;
          bit seen_group;
          group = target.hits[link][index].loss_group;
          if (group < 0) continue;
          seen_group = 0;
          foreach (groups[other]) if (groups[other] == group) seen_group = 1;
          if (!seen_group) groups.push_back(group);
        end
      combinations = 1;
      foreach (groups[index]) combinations *= loss_size[groups[index]] + 1;
      for (int combination = 0; combination < combinations; combination++) begin
        int rest;
        rest = combination;
        foreach (groups[index]) begin
          keep[groups[index]] = rest % (loss_size[groups[index]] + 1);
          rest /= loss_size[groups[index]] + 1;
        end
        foreach (cuts[index])
          for (int incomplete = 0; incomplete < 2; incomplete++) begin
            expectation expected;
            if (target.incomplete != 2 && incomplete != target.incomplete) continue;
            expected = evaluate(target, query, cuts[index], incomplete, keep);
            if (first == null) first = expected;
            if (result_matches(seen, expected, target, query)) return 1;
          end
      end
      return 0;
    endfunction

    // scoreboard

    function query_entry accept(query_t query, real now, int order_number, bit latency_bound,
                                output bit unpredictable);
      query_entry entry;
      entry = new();
      entry.query = query;
      entry.accept_time = now;
      entry.lookup_low = now;
      entry.state = OUTSTANDING;
      accepted++;
      entry.latency_bound = latency_bound;
      entry.order_number = order_number;
      entry.unseen_group = -1;
      resolve(query.tag, now, entry.targets, unpredictable);
      if (unpredictable) fail($sformatf("bench: query %s refers to a crossing of unknown content", query_text(query)));
      if (entries.exists(query.track) && entries[query.track].state == OUTSTANDING)
        fail($sformatf("bench: track %0d reused while outstanding", query.track));
      entries[query.track] = entry;
      recent.push_back(entry);
      while (recent.size() > 250) void'(recent.pop_front());
      if (order_number >= 0) ordered.push_back(entry);
      pending++;
      return entry;
    endfunction

    function bit track_busy(int unsigned track);
      return entries.exists(track) && (entries[track].state == OUTSTANDING || entries[track].state == MAY_BE_LOST);
    endfunction

    function void queue_full_seen(real now);
      foreach (recent[index]) recent[index].lookup_low = now;
    endfunction

    function int waiting();
      return pending - unseen_outstanding;
    endfunction


    function void lose_word(int unsigned track);
      if (entries.exists(track) && entries[track].state == OUTSTANDING) begin
        if (entries[track].unseen_group >= 0) unseen_outstanding--;
        entries[track].state = LOST;
        pending--;
        lost++;
      end
    endfunction

    // a readout reset may clear a word that was loaded after the last edge the bench sampled
    function void allow_unseen_loss(real fall);
      foreach (entries[track])
        if (entries[track].state == OUTSTANDING && entries[track].unseen_group < 0
            && entries[track].accept_time < fall) begin
          entries[track].unseen_group = unseen_groups;
          unseen_outstanding++;
        end
      unseen_groups++;
    endfunction

    // Resets of both domains of the result FIFOs may drop the results held in them. The bench
    // checks that only the last ones in order are dropped.
    function void allow_fifo_drop(int unsigned tracks[$]);
      foreach (tracks[index])
        if (entries.exists(tracks[index]) && entries[tracks[index]].state == OUTSTANDING) begin
          if (entries[tracks[index]].unseen_group >= 0) unseen_outstanding--;
          entries[tracks[index]].state = MAY_BE_LOST;
          pending--;
        end
    endfunction

    function void check_result(result_t seen, real now);
      query_entry entry;
      bit ok;
      expectation first;
      int unsigned cuts[$];
      if (!seen.valid) begin
        fail($sformatf("result half without its valid bit: %s", result_text(seen)));
        return;
      end
      if (!entries.exists(seen.track)) begin
        fail($sformatf("result for track %0d, which no query carries: %s", seen.track, result_text(seen)));
        return;
      end
      entry = entries[seen.track];
      if (entry.state == ANSWERED) begin
        fail($sformatf("second result for track %0d: %s", seen.track, result_text(seen)));
        return;
      end
      if (entry.state == LOST) begin
        fail($sformatf("result for track %0d delivered after its word was lost in a readout reset: %s",
                       seen.track, result_text(seen)));
        return;
      end
      if (entry.state == OUTSTANDING) pending--;
      if (entry.state == OUTSTANDING && entry.unseen_group >= 0) unseen_outstanding--;
      entry.state = ANSWERED;
      answered++;
      if (seen.status < 4) status_count[seen.status]++;
      possible_cuts(entry.accept_time, now, cuts);
      ok = 0;
      if (entry.targets.size() == 0) ok = unavailable_result(seen);
      foreach (entry.targets[index]) begin
        crossing_record target;
        bit may_be_available;
        bit may_be_gone;
        target = entry.targets[index];
        may_be_available = entry.lookup_low <= target.retire_by();
        may_be_gone = now >= target.retire_from();
        if (may_be_gone && unavailable_result(seen)) ok = 1;
        if (may_be_available && !ok) ok = search_matches(seen, target, entry.query, cuts, first);
      end
      if (!ok) begin
        string line;
        line = $sformatf("wrong result at %0.1f ns for query %s accepted at %0.1f ns: seen %s", now,
                         query_text(entry.query), entry.accept_time, result_text(seen));
        if (entry.targets.size() == 0) line = {line, "; expected status 2 (no stored crossing with this tag)"};
        foreach (entry.targets[index]) begin
          crossing_record target;
          target = entry.targets[index];
          line = {line, $sformatf("; crossing %0d with %0d hits, retired from %0.1f by %0.1f ns, lookup after %0.1f ns",
                                  target.number, target.hit_count(), target.retire_from(), target.retire_by(),
                                  entry.lookup_low)};
        end
        if (first != null) line = {line, "; expected ", first.text()};
        else if (entry.targets.size() > 0) line = {line, "; expected status 2 (crossing retired before the lookup)"};
        fail(line);
      end
      if (trace)
        $display("%0.1f ns result %s for query %s accepted at %0.1f ns, crossing %0d", now, result_text(seen),
                 query_text(entry.query), entry.accept_time,
                 entry.targets.size() > 0 ? entry.targets[0].number : -1);
      if (trace && entry.targets.size() > 0) begin
        string line;
        line = "";
        for (int link = 0; link < 4; link++)
          foreach (entry.targets[0].hits[link][index])
            line = {line, $sformatf(" %0d:%s=%0d", link, hit_text(entry.targets[0].hits[link][index]),
                                    chi_square(entry.query, entry.targets[0].hits[link][index]))};
        $display("  hits%s, cuts from %0d", line, cut_now());
      end
      if (entry.latency_bound) begin
        real latency;
        latency = now - entry.accept_time;
        latency_checked++;
        if (latency > latency_max) latency_max = latency;
        if (latency > 20 * core_period + 4 * ro_period + 0.001)
          fail($sformatf("latency %0.1f ns of track %0d above the bound of %0.1f ns", latency, seen.track,
                         20 * core_period + 4 * ro_period));
      end
      if (entry.order_number >= 0) begin
        foreach (ordered[index]) begin
          if (ordered[index] == entry) break;
          if (ordered[index].state == OUTSTANDING && ordered[index].unseen_group < 0) begin
            fail($sformatf("result of track %0d (query %0d in order) delivered before track %0d (query %0d)",
                           seen.track, entry.order_number, ordered[index].query.track, ordered[index].order_number));
            break;
          end
        end
      end
    endfunction

    // a word with one result while the next ordered result was waiting
    function void check_single(int unsigned track, real appear);
      query_entry entry;
      bit after;
      if (!entries.exists(track)) return;
      entry = entries[track];
      if (entry.order_number < 0) return;
      after = 0;
      foreach (ordered[index]) begin
        if (after && ordered[index].state != LOST) begin
          if (ordered[index].accept_time + 20 * core_period + 6 * ro_period < appear)
            fail($sformatf("word at %0.1f ns carries track %0d alone while track %0d waited since %0.1f ns",
                           appear, track, ordered[index].query.track,
                           ordered[index].accept_time + 20 * core_period));
          return;
        end
        if (ordered[index] == entry) after = 1;
      end
    endfunction

    function void final_check();
      int missing;
      int unseen[int];
      missing = 0;
      foreach (entries[track])
        if (entries[track].state == OUTSTANDING && entries[track].unseen_group >= 0) begin
          int group;
          group = entries[track].unseen_group;
          unseen[group] = unseen.exists(group) ? unseen[group] + 1 : 1;
          if (unseen[group] > 2)
            fail($sformatf("no result for query %s, the third missing around one readout reset",
                           query_text(entries[track].query)));
          entries[track].state = LOST;
          pending--;
          unseen_outstanding--;
          lost++;
        end
      foreach (entries[track])
        if (entries[track].state == OUTSTANDING) begin
          missing++;
          if (missing <= 10)
            fail($sformatf("no result for query %s accepted at %0.1f ns", query_text(entries[track].query),
                           entries[track].accept_time));
        end
      if (missing > 10) fail($sformatf("%0d queries in all without a result", missing));
      foreach (entries[track]) if (entries[track].state == MAY_BE_LOST) lost++;
    endfunction
  endclass

endpackage
