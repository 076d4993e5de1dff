module tha_bank
  import tha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  hit_t        wr_first,
  input  hit_t        wr_second,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        grant_valid,
  input  logic [2:0]  grant_context,
  input  logic        grant_first,
  input  logic        grant_last,
  input  query_t      grant_query,
  input  logic [15:0] grant_cut,
  input  logic        grant_lost,
  output logic        read_valid,
  output logic [2:0]  read_context,
  output logic        read_first,
  output logic        read_last,
  output query_t      read_query,
  output logic [15:0] read_cut,
  output logic        read_lost,
  output hit_t        read_hit_first,
  output hit_t        read_hit_second
);

  logic [31:0] first_data;
  logic [31:0] second_data;

  tha_sram_512x32 u_sram_first (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_first),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (first_data)
  );

  tha_sram_512x32 u_sram_second (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_second),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (second_data)
  );

  // read data arrive after the falling edge: half a cycle to these registers.
  // Each macro's capture register and the field stage have a clock gate of
  // their own, because they are placed apart and one gate over all of them
  // set the depth of the whole core clock tree.
  logic first_clock;
  logic second_clock;
  logic field_clock;

  tha_clock_gate u_capture_first_gate (
    .clk     (clk),
    .enable  (grant_valid),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  tha_clock_gate u_capture_second_gate (
    .clk     (clk),
    .enable  (grant_valid),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  tha_clock_gate u_field_gate (
    .clk     (clk),
    .enable  (grant_valid),
    .scan_en (scan_en),
    .gclk    (field_clock)
  );

  always_ff @(posedge first_clock) begin
    read_hit_first <= first_data;
  end

  always_ff @(posedge second_clock) begin
    read_hit_second <= second_data;
  end

  always_ff @(posedge field_clock) begin
    read_context <= grant_context;
    read_first <= grant_first;
    read_last <= grant_last;
    read_query <= grant_query;
    read_cut <= grant_cut;
    read_lost <= grant_lost;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
    end
  end

endmodule
