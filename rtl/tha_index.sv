module tha_index
  import tha_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       write_en,
  input  logic [7:0] write_tag,
  input  index_t     write_entry,
  input  logic       read_en,
  input  logic [7:0] read_tag,
  output index_t     read_entry,
  input  logic       clear_en,
  input  logic [7:0] clear_tag,
  input  logic       index_rd_en,
  input  logic [7:0] index_rd_tag,
  output logic       index_rd_valid,
  output index_t     index_rd_entry
);

  logic [255:0] valid;
  logic         bypass_hit;
  logic         bypass;
  index_t       bypass_entry;
  logic         bypass_clock;
  logic [31:0]  port0_data;
  logic [31:0]  port1_data;

  // port 0: ingest writes, window manager reads
  tha_sram_256x32 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .p0_en      (write_en | read_en),
    .p0_write   (write_en),
    .p0_addr    (write_en ? write_tag : read_tag),
    .p0_wr_data (write_entry),
    .p0_rd_data (port0_data),
    .p1_en      (index_rd_en),
    .p1_addr    (index_rd_tag),
    .p1_rd_data (port1_data)
  );

  assign read_entry = index_t'(port0_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (clear_en) begin
        valid[clear_tag] <= 1'b0;
      end
      if (write_en) begin
        valid[write_tag] <= 1'b1;
      end
    end
  end

  // lookup meeting a write of its entry
  assign bypass_hit = index_rd_en & write_en & (write_tag == index_rd_tag);
  assign index_rd_valid = valid[index_rd_tag] | bypass_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= bypass_hit;
    end
  end

  tha_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (bypass_hit),
    .scan_en (scan_en),
    .gclk    (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_entry <= write_entry;
  end

  assign index_rd_entry = bypass ? bypass_entry : index_t'(port1_data);

endmodule
