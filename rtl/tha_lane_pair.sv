module tha_lane_pair
  import tha_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pair_valid,
  input  logic [2:0]       pair_context,
  input  logic             pair_first,
  input  logic             pair_last,
  input  logic             pair_lost,
  input  query_t           pair_query,
  input  logic [15:0]      pair_cut,
  input  hit_t             pair_hit_first,
  input  hit_t             pair_hit_second,
  output logic             score_valid,
  output logic [2:0]       score_context,
  output logic             score_first,
  output logic             score_last,
  output logic             score_lost,
  output logic [15:0]      score_track,
  output logic [15:0]      score_cut,
  output logic [1:0]       score_present,
  output logic [1:0][15:0] score_chi,
  output logic [1:0][22:0] score_hit
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic [2:0]       context_number;
    logic             first;
    logic             last;
    logic             lost;
    logic [15:0]      track;
    logic [15:0]      cut;
    logic [1:0][22:0] hit;
  } fields_t;

  typedef struct packed {
    logic [13:0] time_weight;
    logic [13:0] row_weight;
    logic [13:0] col_weight;
  } weights_t;

  fields_t entry;
  fields_t stage_input [STAGES];
  fields_t stage_fields [STAGES];
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;
  weights_t entry_weights;
  weights_t magnitude_weights;
  weights_t square_weights;

  // field pipeline
  assign entry.context_number = pair_context;
  assign entry.first = pair_first;
  assign entry.last = pair_last;
  assign entry.lost = pair_lost;
  assign entry.track = pair_query.track;
  assign entry.cut = pair_cut;
  assign entry.hit[0] = {pair_hit_first.htime, pair_hit_first.row, pair_hit_first.col};
  assign entry.hit[1] = {pair_hit_second.htime, pair_hit_second.row, pair_hit_second.col};
  assign entry_weights = {pair_query.wt, pair_query.wr, pair_query.wc};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  assign stage_enable = {stage_valid[STAGES-2:0], pair_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : u_stage
    fields_t held;

    if (stage == 0) begin : u_entry
      assign stage_input[stage] = entry;
    end else begin : u_next
      assign stage_input[stage] = stage_fields[stage - 1];
    end

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[stage]),
      .scan_en (scan_en),
      .gclk    (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      held <= stage_input[stage];
    end

    assign stage_fields[stage] = held;
  end

  // weights for the lanes' third stage
  always_ff @(posedge stage_clk[0]) begin
    magnitude_weights <= entry_weights;
  end

  always_ff @(posedge stage_clk[1]) begin
    square_weights <= magnitude_weights;
  end

  // lanes 2k and 2k+1
  tha_lane u_lane_first (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hit_valid   (pair_valid & pair_hit_first.present),
    .query_time  (pair_query.qtime),
    .query_row   (pair_query.row),
    .query_col   (pair_query.col),
    .hit_time    (pair_hit_first.htime),
    .hit_row     (pair_hit_first.row),
    .hit_col     (pair_hit_first.col),
    .weight_time (square_weights.time_weight),
    .weight_row  (square_weights.row_weight),
    .weight_col  (square_weights.col_weight),
    .chi_valid   (score_present[0]),
    .chi         (score_chi[0])
  );

  tha_lane u_lane_second (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hit_valid   (pair_valid & pair_hit_second.present),
    .query_time  (pair_query.qtime),
    .query_row   (pair_query.row),
    .query_col   (pair_query.col),
    .hit_time    (pair_hit_second.htime),
    .hit_row     (pair_hit_second.row),
    .hit_col     (pair_hit_second.col),
    .weight_time (square_weights.time_weight),
    .weight_row  (square_weights.row_weight),
    .weight_col  (square_weights.col_weight),
    .chi_valid   (score_present[1]),
    .chi         (score_chi[1])
  );

  assign score_valid = stage_valid[STAGES-1];
  assign score_context = stage_fields[STAGES-1].context_number;
  assign score_first = stage_fields[STAGES-1].first;
  assign score_last = stage_fields[STAGES-1].last;
  assign score_lost = stage_fields[STAGES-1].lost;
  assign score_track = stage_fields[STAGES-1].track;
  assign score_cut = stage_fields[STAGES-1].cut;
  assign score_hit = stage_fields[STAGES-1].hit;

endmodule
