module tha_result_fifos (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_run,
  input  logic             scan_en,
  input  logic [1:0]       wr_en,
  input  logic [1:0][63:0] wr_data,
  output logic [1:0]       wr_full,
  output logic [1:0]       wr_clear,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_run,
  input  logic [1:0]       rd_en,
  output logic [1:0][63:0] rd_data,
  output logic [1:0]       rd_empty,
  output logic [1:0]       rd_clear
);

  logic [1:0][3:0] wr_level;

  for (genvar fifo = 0; fifo < 2; fifo++) begin : u_fifo
    tha_async_fifo #(
      .WIDTH     (64),
      .ADDR_BITS (3)
    ) u_result_fifo (
      .wr_clk   (wr_clk),
      .wr_rst_n (wr_rst_n),
      .wr_run   (wr_run),
      .scan_en  (scan_en),
      .wr_en    (wr_en[fifo]),
      .wr_data  (wr_data[fifo]),
      .wr_full  (wr_full[fifo]),
      .wr_level (wr_level[fifo]),
      .wr_clear (wr_clear[fifo]),
      .rd_clk   (rd_clk),
      .rd_rst_n (rd_rst_n),
      .rd_run   (rd_run),
      .rd_en    (rd_en[fifo]),
      .rd_data  (rd_data[fifo]),
      .rd_empty (rd_empty[fifo]),
      .rd_clear (rd_clear[fifo])
    );
  end

endmodule
