module alrakis_tha #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fe,
  input  logic         rst_fe_n,
  input  logic         clk_ro,
  input  logic         rst_ro_n,
  input  logic [127:0] fe_data,
  input  logic [3:0]   fe_valid,
  output logic [3:0]   fe_ready,
  input  logic [95:0]  q_data,
  input  logic         q_valid,
  output logic         q_ready,
  output logic [127:0] ro_data,
  output logic         ro_valid,
  input  logic         ro_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         clk_scan
);

  import tha_pkg::*;

  localparam int PAIRS = LANES / 2;

  logic core_clk;
  logic fe_clk;
  logic ro_clk;
  logic core_run;
  logic core_run_port;
  logic core_rst_n;
  logic fe_run;
  logic fe_rst_n;
  logic ro_run;
  logic ro_rst_n;

  // clock roots
  tha_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  tha_clock_mux u_fe_clock_mux (
    .clk_func  (clk_fe),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (fe_clk)
  );

  tha_clock_mux u_ro_clock_mux (
    .clk_func  (clk_ro),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (ro_clk)
  );

  // reset synchronisers
  tha_reset_sync #(
    .PORT_COPY (1'b1)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .run       (core_run),
    .run_port  (core_run_port),
    .rst_n     (core_rst_n)
  );

  tha_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_pin_n (rst_fe_n),
    .test_mode (test_mode),
    .run       (fe_run),
    .run_port  (),
    .rst_n     (fe_rst_n)
  );

  tha_reset_sync u_ro_reset (
    .clk       (ro_clk),
    .rst_pin_n (rst_ro_n),
    .test_mode (test_mode),
    .run       (ro_run),
    .run_port  (),
    .rst_n     (ro_rst_n)
  );

  // link side, ingest, window and index
  logic [BANKS-1:0]      bank_wr_en;
  logic [BANKS-1:0][8:0] bank_wr_addr;
  hit_t [BANKS-1:0]      bank_wr_first;
  hit_t [BANKS-1:0]      bank_wr_second;
  logic                  index_rd_en;
  logic [7:0]            index_rd_tag;
  logic                  index_rd_valid;
  index_t                index_rd_entry;
  logic                  retire_pending;
  logic [9:0]            retire_crossing;
  logic                  search_holds;
  logic [9:0]            newest_closed;
  logic [15:0]           cut;

  tha_link_ingest u_link_ingest (
    .clk_fe          (fe_clk),
    .rst_fe_n        (fe_rst_n),
    .run_fe          (fe_run),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .run             (core_run),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .fe_data         (fe_data),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_first   (bank_wr_first),
    .bank_wr_second  (bank_wr_second),
    .index_rd_en     (index_rd_en),
    .index_rd_tag    (index_rd_tag),
    .index_rd_valid  (index_rd_valid),
    .index_rd_entry  (index_rd_entry),
    .retire_pending  (retire_pending),
    .retire_crossing (retire_crossing),
    .search_holds    (search_holds),
    .newest_closed   (newest_closed),
    .cut             (cut)
  );

  // query queue
  logic        head_valid;
  logic [95:0] head_query;
  logic [1:0]  head_upper;
  logic        head_pop;
  logic        head_leave;
  logic        head_stale;

  tha_query_queue u_query_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .run           (core_run),
    .run_port      (core_run_port),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .q_data        (q_data),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .newest_closed (newest_closed),
    .head_valid    (head_valid),
    .head_query    (head_query),
    .head_upper    (head_upper),
    .head_pop      (head_pop),
    .head_leave    (head_leave),
    .head_stale    (head_stale)
  );

  // lookup
  logic       load_request;
  query_t     load_query;
  logic [9:0] load_crossing;
  logic [8:0] load_start;
  logic [5:0] load_pairs;
  logic       load_lost;
  logic       load_valid;
  logic [2:0] load_context;
  logic       load_room;
  logic       lookup_result_valid;
  result_t    lookup_result;
  logic       lookup_result_ready;

  tha_lookup u_lookup (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_query          (head_query),
    .head_upper          (head_upper),
    .head_pop            (head_pop),
    .head_leave          (head_leave),
    .head_stale          (head_stale),
    .index_rd_en         (index_rd_en),
    .index_rd_tag        (index_rd_tag),
    .index_rd_valid      (index_rd_valid),
    .index_rd_entry      (index_rd_entry),
    .load_request        (load_request),
    .load_query          (load_query),
    .load_crossing       (load_crossing),
    .load_start          (load_start),
    .load_pairs          (load_pairs),
    .load_lost           (load_lost),
    .load_valid          (load_valid),
    .load_room           (load_room),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result       (lookup_result),
    .lookup_result_ready (lookup_result_ready),
    .retire_pending      (retire_pending),
    .retire_crossing     (retire_crossing)
  );

  // search contexts and bank arbiter
  logic [CONTEXTS-1:0]   context_credit;
  logic [BANKS-1:0]      bank_rd_en;
  logic [BANKS-1:0][8:0] bank_rd_addr;
  logic [BANKS-1:0]      grant_valid;
  logic [BANKS-1:0][2:0] grant_context;
  logic [BANKS-1:0]      grant_first;
  logic [BANKS-1:0]      grant_last;
  query_t [BANKS-1:0]    grant_query;
  logic [BANKS-1:0][15:0] grant_cut;
  logic [BANKS-1:0]      grant_lost;

  tha_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .load_request    (load_request),
    .load_query      (load_query),
    .load_crossing   (load_crossing),
    .load_start      (load_start),
    .load_pairs      (load_pairs),
    .load_lost       (load_lost),
    .cut             (cut),
    .context_credit  (context_credit),
    .load_valid      (load_valid),
    .load_context    (load_context),
    .load_room       (load_room),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .grant_valid     (grant_valid),
    .grant_context   (grant_context),
    .grant_first     (grant_first),
    .grant_last      (grant_last),
    .grant_query     (grant_query),
    .grant_cut       (grant_cut),
    .grant_lost      (grant_lost),
    .retire_pending  (retire_pending),
    .retire_crossing (retire_crossing),
    .search_holds    (search_holds)
  );

  // banks
  logic [BANKS-1:0]       read_valid;
  logic [BANKS-1:0][2:0]  read_context;
  logic [BANKS-1:0]       read_first;
  logic [BANKS-1:0]       read_last;
  query_t [BANKS-1:0]     read_query;
  logic [BANKS-1:0][15:0] read_cut;
  logic [BANKS-1:0]       read_lost;
  hit_t [BANKS-1:0]       read_hit_first;
  hit_t [BANKS-1:0]       read_hit_second;

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    tha_bank u_bank (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .wr_en           (bank_wr_en[bank]),
      .wr_addr         (bank_wr_addr[bank]),
      .wr_first        (bank_wr_first[bank]),
      .wr_second       (bank_wr_second[bank]),
      .rd_en           (bank_rd_en[bank]),
      .rd_addr         (bank_rd_addr[bank]),
      .grant_valid     (grant_valid[bank]),
      .grant_context   (grant_context[bank]),
      .grant_first     (grant_first[bank]),
      .grant_last      (grant_last[bank]),
      .grant_query     (grant_query[bank]),
      .grant_cut       (grant_cut[bank]),
      .grant_lost      (grant_lost[bank]),
      .read_valid      (read_valid[bank]),
      .read_context    (read_context[bank]),
      .read_first      (read_first[bank]),
      .read_last       (read_last[bank]),
      .read_query      (read_query[bank]),
      .read_cut        (read_cut[bank]),
      .read_lost       (read_lost[bank]),
      .read_hit_first  (read_hit_first[bank]),
      .read_hit_second (read_hit_second[bank])
    );
  end

  // crossbar
  logic [PAIRS-1:0]       pair_valid;
  logic [PAIRS-1:0][2:0]  pair_context;
  logic [PAIRS-1:0]       pair_first;
  logic [PAIRS-1:0]       pair_last;
  query_t [PAIRS-1:0]     pair_query;
  logic [PAIRS-1:0][15:0] pair_cut;
  hit_t [PAIRS-1:0]       pair_hit_first;
  hit_t [PAIRS-1:0]       pair_hit_second;
  logic [PAIRS-1:0]       pair_lost;

  tha_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_context    (read_context),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_query      (read_query),
    .read_cut        (read_cut),
    .read_lost       (read_lost),
    .read_hit_first  (read_hit_first),
    .read_hit_second (read_hit_second),
    .pair_valid      (pair_valid),
    .pair_context    (pair_context),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_query      (pair_query),
    .pair_cut        (pair_cut),
    .pair_hit_first  (pair_hit_first),
    .pair_hit_second (pair_hit_second),
    .pair_lost       (pair_lost)
  );

  // chi-square lanes, two to a pair
  logic [PAIRS-1:0]            score_valid;
  logic [PAIRS-1:0][2:0]       score_context;
  logic [PAIRS-1:0]            score_first;
  logic [PAIRS-1:0]            score_last;
  logic [PAIRS-1:0]            score_lost;
  logic [PAIRS-1:0][15:0]      score_track;
  logic [PAIRS-1:0][15:0]      score_cut;
  logic [PAIRS-1:0][1:0]       score_present;
  logic [PAIRS-1:0][1:0][15:0] score_chi;
  logic [PAIRS-1:0][1:0][22:0] score_hit;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : u_lanes
    tha_lane_pair u_lane_pair (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .pair_valid      (pair_valid[pair]),
      .pair_context    (pair_context[pair]),
      .pair_first      (pair_first[pair]),
      .pair_last       (pair_last[pair]),
      .pair_lost       (pair_lost[pair]),
      .pair_query      (pair_query[pair]),
      .pair_cut        (pair_cut[pair]),
      .pair_hit_first  (pair_hit_first[pair]),
      .pair_hit_second (pair_hit_second[pair]),
      .score_valid     (score_valid[pair]),
      .score_context   (score_context[pair]),
      .score_first     (score_first[pair]),
      .score_last      (score_last[pair]),
      .score_lost      (score_lost[pair]),
      .score_track     (score_track[pair]),
      .score_cut       (score_cut[pair]),
      .score_present   (score_present[pair]),
      .score_chi       (score_chi[pair]),
      .score_hit       (score_hit[pair])
    );
  end

  // resolver
  logic [CONTEXTS-1:0]   result_valid;
  result_t [CONTEXTS-1:0] result_head;
  logic [CONTEXTS-1:0]   result_pop;

  tha_resolver #(
    .PAIRS (PAIRS)
  ) u_resolver (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .score_valid    (score_valid),
    .score_context  (score_context),
    .score_first    (score_first),
    .score_last     (score_last),
    .score_lost     (score_lost),
    .score_track    (score_track),
    .score_cut      (score_cut),
    .score_present  (score_present),
    .score_chi      (score_chi),
    .score_hit      (score_hit),
    .load_valid     (load_valid),
    .load_context   (load_context),
    .context_credit (context_credit),
    .result_valid   (result_valid),
    .result_head    (result_head),
    .result_pop     (result_pop)
  );

  // merge and result FIFOs
  logic [1:0]       fifo_wr_en;
  logic [1:0][63:0] fifo_wr_data;
  logic [1:0]       fifo_wr_full;
  logic             fifo_wr_clear;
  logic [1:0]       fifo_rd_en;
  logic [1:0][63:0] fifo_rd_data;
  logic [1:0]       fifo_rd_empty;
  logic             fifo_rd_clear;

  tha_merge u_merge (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .run                 (core_run),
    .scan_en             (scan_en),
    .result_valid        (result_valid),
    .result_head         (result_head),
    .result_pop          (result_pop),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result       (lookup_result),
    .lookup_result_ready (lookup_result_ready),
    .fifo_wr_en          (fifo_wr_en),
    .fifo_wr_data        (fifo_wr_data),
    .fifo_wr_full        (fifo_wr_full),
    .fifo_wr_clear       (fifo_wr_clear)
  );

  tha_result_fifos u_result_fifos (
    .wr_clk   (core_clk),
    .wr_run   (core_run),
    .scan_en  (scan_en),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .wr_clear (fifo_wr_clear),
    .rd_clk   (ro_clk),
    .rd_rst_n (ro_rst_n),
    .rd_run   (ro_run),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_rd_empty),
    .rd_clear (fifo_rd_clear)
  );

  // readout
  tha_result_out u_result_out (
    .clk        (ro_clk),
    .rst_n      (ro_rst_n),
    .run        (ro_run),
    .scan_en    (scan_en),
    .fifo_empty (fifo_rd_empty),
    .fifo_data  (fifo_rd_data),
    .fifo_clear (fifo_rd_clear),
    .fifo_rd_en (fifo_rd_en),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_ready   (ro_ready)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
