module tha_ingest
  import tha_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   test_mode,
  input  logic                   scan_en,
  output logic [LINKS-1:0]       link_rd_en,
  input  logic [LINKS-1:0][31:0] link_rd_data,
  input  logic [LINKS-1:0]       link_rd_empty,
  input  logic                   link_rd_clear,
  input  logic [LINKS-1:0]       link_enable,
  input  logic [LINKS-1:0][11:0] time_offset,
  output logic [BANKS-1:0]       bank_wr_en,
  output logic [BANKS-1:0][8:0]  bank_wr_addr,
  output hit_t [BANKS-1:0]       bank_wr_first,
  output hit_t [BANKS-1:0]       bank_wr_second,
  input  logic                   index_rd_en,
  input  logic [7:0]             index_rd_tag,
  output logic                   index_rd_valid,
  output index_t                 index_rd_entry,
  output logic                   retire_pending,
  output logic [9:0]             retire_crossing,
  input  logic                   search_holds,
  output logic [9:0]             newest_closed
);

  // link heads
  logic [LINKS-1:0]       head_valid;
  logic [LINKS-1:0][31:0] head_word;
  logic [LINKS-1:0]       consume;

  for (genvar k = 0; k < LINKS; k++) begin : u_head
    tha_link_head u_link_head (
      .clk           (clk),
      .run           (run),
      .clear         (link_rd_clear),
      .scan_en       (scan_en),
      .fifo_rd_en    (link_rd_en[k]),
      .fifo_rd_data  (link_rd_data[k]),
      .fifo_rd_empty (link_rd_empty[k]),
      .head_valid    (head_valid[k]),
      .head_word     (head_word[k]),
      .consume       (consume[k])
    );
  end

  // crossing state
  logic                  started;
  logic [9:0]            oldest_open;
  logic [LINKS-1:0]      delivered;
  logic [LINKS-1:0][1:0] delivered_distance;
  logic [LINKS-1:0]      silent;
  logic [LINKS-1:0][7:0] quiet;

  // head classification
  logic [LINKS-1:0]       present;
  logic [LINKS-1:0][7:0]  tag;
  logic [LINKS-1:0][7:0]  distance;
  logic [LINKS-1:0]       usable;
  logic [LINKS-1:0]       active;
  logic [LINKS-1:0]       in_window;
  logic [LINKS-1:0]       discard;
  logic [LINKS-1:0]       marker_take;
  logic [LINKS-1:0]       hit_request;
  logic [LINKS-1:0]       waiting;
  logic [LINKS-1:0]       later;
  logic [LINKS-1:0]       exempt;
  logic [LINKS-1:0]       participating;
  hit_t [LINKS-1:0]       link_hit;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      present[k] = head_valid[k] & run;
      tag[k] = head_word[k][30:23];
      distance[k] = tag[k] - oldest_open[7:0];
      usable[k] = ~head_word[k][31] | ~head_word[k][22];
      active[k] = present[k] & link_enable[k] & usable[k] & started;
      in_window[k] = distance[k][7:2] == 6'd0;
      discard[k] = present[k] & (~link_enable[k] | ~usable[k] | (started & distance[k][7]));
      marker_take[k] = active[k] & head_word[k][31] & in_window[k];
      hit_request[k] = active[k] & ~head_word[k][31] & in_window[k];
      waiting[k] = active[k] & ~distance[k][7] & ~in_window[k];
      later[k] = (delivered[k] & delivered_distance[k] != 2'd0)
               | (active[k] & ~distance[k][7] & distance[k] != 8'd0);
      exempt[k] = silent[k] & ~present[k];
      participating[k] = link_enable[k] & ~exempt[k];
    end
  end

  // time offset correction
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      logic signed [13:0] corrected;
      corrected = $signed({2'b00, head_word[k][22:11]}) + 14'(signed'(time_offset[k]));
      link_hit[k].present = 1'b1;
      link_hit[k].tag = tag[k];
      link_hit[k].row = head_word[k][10:5];
      link_hit[k].col = head_word[k][4:0];
      if (corrected < 0) begin
        link_hit[k].htime = '0;
      end else if (corrected > 14'sd4095) begin
        link_hit[k].htime = 12'hfff;
      end else begin
        link_hit[k].htime = corrected[11:0];
      end
    end
  end

  // hits to banks, two a bank, lowest link first
  logic [BANKS-1:0]       bank_ready;
  logic [BANKS-1:0][1:0]  slot_valid;
  hit_t [BANKS-1:0][1:0]  slot_hit;
  logic [LINKS-1:0]       grant;

  always_comb begin
    grant = '0;
    slot_valid = '0;
    slot_hit = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LINKS; k++) begin
        if (hit_request[k] && tag[k][1:0] == 2'(b) && bank_ready[b]) begin
          if (!slot_valid[b][0]) begin
            slot_valid[b][0] = 1'b1;
            slot_hit[b][0] = link_hit[k];
            grant[k] = 1'b1;
          end else if (!slot_valid[b][1]) begin
            slot_valid[b][1] = 1'b1;
            slot_hit[b][1] = link_hit[k];
            grant[k] = 1'b1;
          end
        end
      end
    end
  end

  assign consume = discard | marker_take | grant;

  // close rule
  logic [BANKS-1:0] close_stall;
  logic [BANKS-1:0] age_due;
  logic [1:0]       close_bank;
  logic             close_rule;
  logic             close;
  logic             incomplete;
  logic             any_waiting;

  assign close_bank = oldest_open[1:0];
  assign close_rule = started & |participating & &(~participating | later);
  assign close = close_rule & bank_ready[close_bank] & ~|close_stall & ~age_due[close_bank];
  assign incomplete = |(link_enable & exempt);

  // silent-link timeout
  // Each link counts its own quiet cycles: a cycle in which its head holds a
  // word, refused or not, never counts, so a link that the block holds back
  // is not taken for silent.
  logic [LINKS-1:0] quiet_counting;
  logic [LINKS-1:0] timeout;

  assign any_waiting = |waiting;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      quiet_counting[k] = started & link_enable[k] & any_waiting & ~close & ~present[k] & ~later[k];
      timeout[k] = quiet_counting[k] & quiet[k] == 8'hff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      silent <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++) begin
        if (quiet_counting[k] && !timeout[k]) begin
          quiet[k] <= quiet[k] + 8'd1;
        end else begin
          quiet[k] <= '0;
        end
      end
      silent <= link_enable & ~present & (silent | timeout);
    end
  end

  // delivery per link, kept as distance from the oldest open crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered <= '0;
      delivered_distance <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++) begin
        logic       any;
        logic [1:0] value;
        any = delivered[k];
        value = delivered_distance[k];
        if (marker_take[k] || grant[k]) begin
          any = 1'b1;
          value = distance[k][1:0];
        end
        if (close) begin
          if (value == 2'd0) begin
            any = 1'b0;
          end else begin
            value = value - 2'd1;
          end
        end
        delivered[k] <= any & link_enable[k];
        delivered_distance[k] <= value;
      end
    end
  end

  // start rule and window advance
  logic       start;
  logic [7:0] start_tag;

  always_comb begin
    start = 1'b0;
    start_tag = '0;
    for (int k = LINKS - 1; k >= 0; k--) begin
      if (present[k] && link_enable[k] && usable[k]) begin
        start = ~started;
        start_tag = tag[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      oldest_open <= '0;
    end else if (start) begin
      started <= 1'b1;
      oldest_open <= {2'b00, start_tag};
    end else if (close) begin
      oldest_open <= oldest_open + 10'd1;
    end
  end

  // packers
  logic [BANKS-1:0]      full;
  logic [BANKS-1:0]      advance;
  logic [5:0]            advance_pairs;
  logic [BANKS-1:0]      close_done;
  logic [BANKS-1:0][7:0] close_tag;
  index_t [BANKS-1:0]    close_entry;

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    tha_packer u_packer (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .ready            (bank_ready[b]),
      .slot_valid       (slot_valid[b]),
      .slot_hit         (slot_hit[b]),
      .close            (close && close_bank == 2'(b)),
      .close_crossing   (oldest_open),
      .close_incomplete (incomplete),
      .advance          (advance[b]),
      .advance_pairs    (advance_pairs),
      .full             (full[b]),
      .close_stall      (close_stall[b]),
      .close_done       (close_done[b]),
      .close_tag        (close_tag[b]),
      .close_entry      (close_entry[b]),
      .wr_en            (bank_wr_en[b]),
      .wr_addr          (bank_wr_addr[b]),
      .wr_first         (bank_wr_first[b]),
      .wr_second        (bank_wr_second[b])
    );
  end

  // index write of a closed crossing
  logic       index_wr_en;
  logic [7:0] index_wr_tag;
  index_t     index_wr_entry;
  logic [7:0] done_tag;
  index_t     done_entry;
  logic       index_wr_clock;

  always_comb begin
    done_tag = '0;
    done_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (close_done[b]) begin
        done_tag = close_tag[b];
        done_entry = close_entry[b];
      end
    end
  end

  tha_clock_gate u_index_wr_gate (
    .clk     (clk),
    .enable  (|close_done),
    .scan_en (scan_en),
    .gclk    (index_wr_clock)
  );

  always_ff @(posedge index_wr_clock) begin
    index_wr_tag <= done_tag;
    index_wr_entry <= done_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_wr_en <= 1'b0;
      newest_closed <= 10'h3ff;
    end else begin
      index_wr_en <= |close_done;
      if (index_wr_en) begin
        newest_closed <= {index_wr_entry.upper, index_wr_tag};
      end
    end
  end

  // window manager and index
  logic       index_read_en;
  logic [7:0] index_read_tag;
  index_t     index_read_entry;
  logic       clear_en;
  logic [7:0] clear_tag;

  tha_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .close_en        (index_wr_en),
    .close_crossing  ({index_wr_entry.upper, index_wr_tag}),
    .full            (full),
    .search_holds    (search_holds),
    .read_en         (index_read_en),
    .read_tag        (index_read_tag),
    .read_entry      (index_read_entry),
    .clear_en        (clear_en),
    .clear_tag       (clear_tag),
    .advance         (advance),
    .advance_pairs   (advance_pairs),
    .age_due         (age_due),
    .retire_pending  (retire_pending),
    .retire_crossing (retire_crossing)
  );

  tha_index u_index (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .write_en       (index_wr_en),
    .write_tag      (index_wr_tag),
    .write_entry    (index_wr_entry),
    .read_en        (index_read_en),
    .read_tag       (index_read_tag),
    .read_entry     (index_read_entry),
    .clear_en       (clear_en),
    .clear_tag      (clear_tag),
    .index_rd_en    (index_rd_en),
    .index_rd_tag   (index_rd_tag),
    .index_rd_valid (index_rd_valid),
    .index_rd_entry (index_rd_entry)
  );

endmodule
