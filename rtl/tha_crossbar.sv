module tha_crossbar
  import tha_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                read_valid,
  input  logic [3:0][2:0]           read_context,
  input  logic [3:0]                read_first,
  input  logic [3:0]                read_last,
  input  query_t [3:0]              read_query,
  input  logic [3:0][15:0]          read_cut,
  input  logic [3:0]                read_lost,
  input  hit_t [3:0]                read_hit_first,
  input  hit_t [3:0]                read_hit_second,
  output logic   [LANES/2-1:0]       pair_valid,
  output logic   [LANES/2-1:0][2:0]  pair_context,
  output logic   [LANES/2-1:0]       pair_first,
  output logic   [LANES/2-1:0]       pair_last,
  output query_t [LANES/2-1:0]       pair_query,
  output logic   [LANES/2-1:0][15:0] pair_cut,
  output hit_t   [LANES/2-1:0]       pair_hit_first,
  output hit_t   [LANES/2-1:0]       pair_hit_second,
  output logic   [LANES/2-1:0]       pair_lost
);

  localparam int PAIRS = LANES / 2;

  logic [3:0][1:0]       rank;
  logic [PAIRS-1:0][3:0] select;
  logic [PAIRS-1:0]      routed;

  // the k-th valid bank in bank order goes to lane pair k
  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, read_valid[0]};
  assign rank[2] = {1'b0, read_valid[0]} + {1'b0, read_valid[1]};
  assign rank[3] = rank[2] + {1'b0, read_valid[2]};

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int b = 0; b < 4; b++) begin
        select[k][b] = read_valid[b] & (rank[b] == 2'(k));
      end
      routed[k] = |select[k];
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : u_pair
    logic        pair_clock;
    logic [2:0]  context_number;
    logic        first;
    logic        last;
    query_t      query;
    logic [15:0] cut;
    logic        lost;
    hit_t        hit_first;
    hit_t        hit_second;
    logic [2:0]  held_context;
    logic        held_first;
    logic        held_last;
    query_t      held_query;
    logic [15:0] held_cut;
    logic        held_lost;
    hit_t        held_hit_first;
    hit_t        held_hit_second;

    always_comb begin
      context_number = '0;
      first = 1'b0;
      last = 1'b0;
      query = '0;
      cut = '0;
      lost = 1'b0;
      hit_first = '0;
      hit_second = '0;
      for (int b = 0; b < 4; b++) begin
        context_number = context_number | ({3{select[k][b]}} & read_context[b]);
        first = first | (select[k][b] & read_first[b]);
        last = last | (select[k][b] & read_last[b]);
        query = query | ({$bits(query_t){select[k][b]}} & read_query[b]);
        cut = cut | ({16{select[k][b]}} & read_cut[b]);
        lost = lost | (select[k][b] & read_lost[b]);
        hit_first = hit_first | ({$bits(hit_t){select[k][b]}} & read_hit_first[b]);
        hit_second = hit_second | ({$bits(hit_t){select[k][b]}} & read_hit_second[b]);
      end
    end

    // hits and query fields are placed apart, so each has its own gate
    logic hit_clock;

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (routed[k]),
      .scan_en (scan_en),
      .gclk    (pair_clock)
    );

    tha_clock_gate u_hit_gate (
      .clk     (clk),
      .enable  (routed[k]),
      .scan_en (scan_en),
      .gclk    (hit_clock)
    );

    always_ff @(posedge pair_clock) begin
      held_context <= context_number;
      held_first <= first;
      held_last <= last;
      held_query <= query;
      held_cut <= cut;
      held_lost <= lost;
    end

    always_ff @(posedge hit_clock) begin
      held_hit_first <= hit_first;
      held_hit_second <= hit_second;
    end

    assign pair_context[k] = held_context;
    assign pair_first[k] = held_first;
    assign pair_last[k] = held_last;
    assign pair_query[k] = held_query;
    assign pair_cut[k] = held_cut;
    assign pair_lost[k] = held_lost;
    assign pair_hit_first[k] = held_hit_first;
    assign pair_hit_second[k] = held_hit_second;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= routed;
    end
  end


endmodule
