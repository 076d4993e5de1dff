module tha_result_fifos (
  input  logic             wr_clk,
  input  logic             wr_run,
  input  logic             scan_en,
  input  logic [1:0]       wr_en,
  input  logic [1:0][63:0] wr_data,
  output logic [1:0]       wr_full,
  output logic             wr_clear,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_run,
  input  logic [1:0]       rd_en,
  output logic [1:0][63:0] rd_data,
  output logic [1:0]       rd_empty,
  output logic             rd_clear
);

  logic [1:0][3:0] unused_level;
  logic            wr_hold;
  logic            rd_hold;

  // one clear for both fifos and the two turns that pair them
  tha_fifo_clear u_fifo_clear (
    .wr_clk   (wr_clk),
    .wr_run   (wr_run),
    .rd_rst_n (rd_rst_n),
    .wr_clear (wr_clear),
    .wr_hold  (wr_hold),
    .rd_clk   (rd_clk),
    .rd_clear (rd_clear),
    .rd_hold  (rd_hold)
  );

  for (genvar fifo = 0; fifo < 2; fifo++) begin : u_fifo
    tha_async_fifo #(
      .WIDTH     (64),
      .ADDR_BITS (3)
    ) u_result_fifo (
      .wr_clk   (wr_clk),
      .wr_run   (wr_run),
      .wr_clear (wr_clear),
      .wr_hold  (wr_hold),
      .scan_en  (scan_en),
      .wr_en    (wr_en[fifo]),
      .wr_data  (wr_data[fifo]),
      .wr_full  (wr_full[fifo]),
      .wr_level (unused_level[fifo]),
      .rd_clk   (rd_clk),
      .rd_run   (rd_run),
      .rd_clear (rd_clear),
      .rd_hold  (rd_hold),
      .rd_en    (rd_en[fifo]),
      .rd_data  (rd_data[fifo]),
      .rd_empty (rd_empty[fifo])
    );
  end

endmodule
