module tha_link_ingest
  import tha_pkg::*;
(
  input  logic                  clk_fe,
  input  logic                  rst_fe_n,
  input  logic                  run_fe,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [127:0]          fe_data,
  input  logic [LINKS-1:0]      fe_valid,
  output logic [LINKS-1:0]      fe_ready,
  output logic [BANKS-1:0]      bank_wr_en,
  output logic [BANKS-1:0][8:0] bank_wr_addr,
  output hit_t [BANKS-1:0]      bank_wr_first,
  output hit_t [BANKS-1:0]      bank_wr_second,
  input  logic                  index_rd_en,
  input  logic [7:0]            index_rd_tag,
  output logic                  index_rd_valid,
  output index_t                index_rd_entry,
  output logic                  retire_pending,
  output logic [9:0]            retire_crossing,
  input  logic                  search_holds,
  output logic [9:0]            newest_closed,
  output logic [15:0]           cut
);

  logic [LINKS-1:0]       link_wr_en;
  logic [LINKS-1:0][31:0] link_wr_data;
  logic [LINKS-1:0][4:0]  link_level;
  logic [LINKS-1:0]       link_rd_en;
  logic [LINKS-1:0][31:0] link_rd_data;
  logic [LINKS-1:0]       link_rd_empty;
  logic                   link_wr_clear;
  logic                   link_wr_hold;
  logic                   link_rd_clear;
  logic                   link_rd_hold;

  logic [2:0]  config_level;
  logic        config_rd_en;
  logic [19:0] config_rd_data;
  logic        config_rd_empty;

  logic [LINKS-1:0]       link_enable;
  logic [LINKS-1:0][11:0] time_offset;

  // one clear for the link and configuration fifos, which share both domains
  tha_fifo_clear u_fifo_clear (
    .wr_clk   (clk_fe),
    .wr_run   (run_fe),
    .rd_rst_n (rst_n),
    .wr_clear (link_wr_clear),
    .wr_hold  (link_wr_hold),
    .rd_clk   (clk),
    .rd_clear (link_rd_clear),
    .rd_hold  (link_rd_hold)
  );

  // link inputs and link fifos
  logic [LINKS-1:0]       link_config_wr_en;
  logic [LINKS-1:0][19:0] link_config_wr_data;

  for (genvar k = 0; k < LINKS; k++) begin : u_link
    logic unused_full;

    tha_link_rx #(.CONFIG_LINK(k == 0)) u_link_rx (
      .clk            (clk_fe),
      .rst_n          (rst_fe_n),
      .run            (run_fe),
      .fe_data        (fe_data[32*k +: 32]),
      .fe_valid       (fe_valid[k]),
      .fe_ready       (fe_ready[k]),
      .link_wr_en     (link_wr_en[k]),
      .link_wr_data   (link_wr_data[k]),
      .link_level     (link_level[k]),
      .config_wr_en   (link_config_wr_en[k]),
      .config_wr_data (link_config_wr_data[k]),
      .config_level   (config_level)
    );

    tha_async_fifo #(.WIDTH(32), .ADDR_BITS(4)) u_link_fifo (
      .wr_clk   (clk_fe),
      .wr_run   (run_fe),
      .wr_clear (link_wr_clear),
      .wr_hold  (link_wr_hold),
      .scan_en  (scan_en),
      .wr_en    (link_wr_en[k]),
      .wr_data  (link_wr_data[k]),
      .wr_full  (unused_full),
      .wr_level (link_level[k]),
      .rd_clk   (clk),
      .rd_run   (run),
      .rd_clear (link_rd_clear),
      .rd_hold  (link_rd_hold),
      .rd_en    (link_rd_en[k]),
      .rd_data  (link_rd_data[k]),
      .rd_empty (link_rd_empty[k])
    );
  end

  // configuration packets from link 0
  logic       unused_config_full;

  tha_async_fifo #(.WIDTH(20), .ADDR_BITS(2)) u_config_fifo (
    .wr_clk   (clk_fe),
    .wr_run   (run_fe),
    .wr_clear (link_wr_clear),
    .wr_hold  (link_wr_hold),
    .scan_en  (scan_en),
    .wr_en    (link_config_wr_en[0]),
    .wr_data  (link_config_wr_data[0]),
    .wr_full  (unused_config_full),
    .wr_level (config_level),
    .rd_clk   (clk),
    .rd_run   (run),
    .rd_clear (link_rd_clear),
    .rd_hold  (link_rd_hold),
    .rd_en    (config_rd_en),
    .rd_data  (config_rd_data),
    .rd_empty (config_rd_empty)
  );

  tha_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .scan_en         (scan_en),
    .config_rd_en    (config_rd_en),
    .config_rd_data  (config_rd_data),
    .config_rd_empty (config_rd_empty),
    .cut             (cut),
    .link_enable     (link_enable),
    .time_offset     (time_offset)
  );

  tha_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .link_rd_en      (link_rd_en),
    .link_rd_data    (link_rd_data),
    .link_rd_empty   (link_rd_empty),
    .link_rd_clear   (link_rd_clear),
    .link_enable     (link_enable),
    .time_offset     (time_offset),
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
    .newest_closed   (newest_closed)
  );

endmodule
