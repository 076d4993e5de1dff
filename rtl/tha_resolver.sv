module tha_resolver
  import tha_pkg::*;
#(
  parameter int PAIRS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [PAIRS-1:0]                score_valid,
  input  logic [PAIRS-1:0][2:0]           score_context,
  input  logic [PAIRS-1:0]                score_first,
  input  logic [PAIRS-1:0]                score_last,
  input  logic [PAIRS-1:0]                score_lost,
  input  logic [PAIRS-1:0][15:0]          score_track,
  input  logic [PAIRS-1:0][15:0]          score_cut,
  input  logic [PAIRS-1:0][1:0]           score_present,
  input  logic [PAIRS-1:0][1:0][15:0]     score_chi,
  input  logic [PAIRS-1:0][1:0][22:0]     score_hit,
  input  logic                            load_valid,
  input  logic [2:0]                      load_context,
  output logic [CONTEXTS-1:0]             context_credit,
  output logic [CONTEXTS-1:0]             result_valid,
  output result_t [CONTEXTS-1:0]          result_head,
  input  logic [CONTEXTS-1:0]             result_pop
);

  logic [PAIRS-1:0][CONTEXTS-1:0] pick_match;
  logic [PAIRS-1:0]               pick_clk;
  logic [15:0]                    pick_chi [PAIRS];
  logic [22:0]                    pick_hit [PAIRS];
  logic [1:0]                     pick_count [PAIRS];
  logic                           pick_first [PAIRS];
  logic                           pick_last [PAIRS];
  logic                           pick_lost [PAIRS];
  logic [15:0]                    pick_track [PAIRS];

  logic [CONTEXTS-1:0] done;

  // lower value of each lane pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : u_pair
    logic [15:0] value_first;
    logic [15:0] value_second;
    logic        second_lower;
    logic        first_candidate;
    logic        second_candidate;
    logic [15:0] chi;
    logic [22:0] hit;
    logic [1:0]  count;
    logic        first;
    logic        last;
    logic        lost;
    logic [15:0] track;

    // An absent hit scores the maximum, so it never wins the strict compare. It can
    // still equal an inclusive cut of 0xffff, so the candidates are counted by presence.
    assign value_first = score_present[pair][0] ? score_chi[pair][0] : 16'hffff;
    assign value_second = score_present[pair][1] ? score_chi[pair][1] : 16'hffff;
    assign second_lower = value_second < value_first;
    assign first_candidate = score_present[pair][0] && score_chi[pair][0] <= score_cut[pair];
    assign second_candidate = score_present[pair][1] && score_chi[pair][1] <= score_cut[pair];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_match[pair] <= '0;
      end else begin
        for (int number = 0; number < CONTEXTS; number++) begin
          pick_match[pair][number] <= score_valid[pair] && score_context[pair] == 3'(number);
        end
      end
    end

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (score_valid[pair]),
      .scan_en (scan_en),
      .gclk    (pick_clk[pair])
    );

    always_ff @(posedge pick_clk[pair]) begin
      chi <= second_lower ? value_second : value_first;
      hit <= second_lower ? score_hit[pair][1] : score_hit[pair][0];
      count <= 2'(first_candidate) + 2'(second_candidate);
      first <= score_first[pair];
      last <= score_last[pair];
      lost <= score_lost[pair];
      track <= score_track[pair];
    end

    assign pick_chi[pair] = chi;
    assign pick_hit[pair] = hit;
    assign pick_count[pair] = count;
    assign pick_first[pair] = first;
    assign pick_last[pair] = last;
    assign pick_lost[pair] = lost;
    assign pick_track[pair] = track;
  end

  // best of each context
  for (genvar number = 0; number < CONTEXTS; number++) begin : u_context
    logic        selected;
    logic [15:0] selected_chi;
    logic [22:0] selected_hit;
    logic [1:0]  selected_count;
    logic        selected_first;
    logic        selected_last;
    logic        selected_lost;
    logic [15:0] selected_track;
    logic        replace;
    logic [6:0]  count_sum;
    logic        keep_clk;
    logic [15:0] best_chi;
    logic [22:0] best_hit;
    logic [5:0]  best_count;
    logic        best_lost;
    logic [15:0] best_track;
    logic        found;
    result_t     result;
    logic        load;
    logic [2:0]  outstanding;
    logic        room;

    // a context gets at most one pair a cycle
    always_comb begin
      selected = 1'b0;
      selected_chi = '0;
      selected_hit = '0;
      selected_count = '0;
      selected_first = 1'b0;
      selected_last = 1'b0;
      selected_lost = 1'b0;
      selected_track = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        selected = selected | pick_match[pair][number];
        selected_chi = selected_chi | ({16{pick_match[pair][number]}} & pick_chi[pair]);
        selected_hit = selected_hit | ({23{pick_match[pair][number]}} & pick_hit[pair]);
        selected_count = selected_count | ({2{pick_match[pair][number]}} & pick_count[pair]);
        selected_first = selected_first | (pick_match[pair][number] & pick_first[pair]);
        selected_last = selected_last | (pick_match[pair][number] & pick_last[pair]);
        selected_lost = selected_lost | (pick_match[pair][number] & pick_lost[pair]);
        selected_track = selected_track | ({16{pick_match[pair][number]}} & pick_track[pair]);
      end
    end

    // keep loop
    assign replace = selected_first | (selected_chi < best_chi);
    assign count_sum = 7'(selected_first ? 6'd0 : best_count) + 7'(selected_count);

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (selected),
      .scan_en (scan_en),
      .gclk    (keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      if (replace) begin
        best_chi <= selected_chi;
        best_hit <= selected_hit;
      end
      best_count <= count_sum[6] ? 6'd63 : count_sum[5:0];
      best_lost <= selected_lost;
      best_track <= selected_track;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done[number] <= 1'b0;
      end else begin
        done[number] <= selected & selected_last;
      end
    end

    // result after the last pair
    assign found = best_count != '0;
    assign result.valid = 1'b1;
    assign result.status = !found ? STATUS_NONE : best_lost ? STATUS_FOUND_LOST : STATUS_FOUND;
    assign result.track = best_track;
    assign {result.htime, result.row, result.col} = found ? best_hit : '0;
    assign result.chi = found ? best_chi : '0;
    assign result.candidates = best_count;

    tha_result_queue #(
      .DEPTH (RESULT_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (done[number]),
      .push_data (result[62:0]),
      .pop       (result_pop[number]),
      .head      (result_head[number][62:0]),
      .not_empty (result_valid[number]),
      .not_full  (room)
    );

    assign result_head[number].valid = 1'b1;

    // results in flight or queued
    assign load = load_valid && load_context == 3'(number);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding <= '0;
      end else if (load && !result_pop[number]) begin
        outstanding <= outstanding + 1'b1;
      end else if (!load && result_pop[number]) begin
        outstanding <= outstanding - 1'b1;
      end
    end

    assign context_credit[number] = outstanding < 3'(RESULT_DEPTH);
  end

endmodule
