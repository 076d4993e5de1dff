// eight short chains of clk_scan registers, chain 5 cut after its second register
module alrakis_tha (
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

  logic [7:0][3:0] chain;

  always_ff @(posedge clk_scan) begin
    for (int index = 0; index < 8; index++) begin
      chain[index] <= {chain[index][2:0], scan_in[index]};
    end
    chain[5][2] <= 1'b0;
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      scan_out[index] = chain[index][3];
    end
  end

  assign fe_ready = '0;
  assign q_ready = 1'b0;
  assign ro_data = '0;
  assign ro_valid = 1'b0;

endmodule
