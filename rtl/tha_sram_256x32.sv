module tha_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wr_data,
  output logic [31:0] p0_rd_data,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rd_data
);

  // both ports deselected under test_mode
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en | test_mode),
    .web0   (~p0_write),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wr_data),
    .dout0  (p0_rd_data),
    .clk1   (clk),
    .csb1   (~p1_en | test_mode),
    .addr1  (p1_addr),
    .dout1  (p1_rd_data)
  );

endmodule
