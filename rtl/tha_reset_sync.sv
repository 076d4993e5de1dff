module tha_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic run,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assertion is synchronised as well as release: run drops one edge
  // before the logic reset, so FIFO pointers freeze on a clock edge first
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // synchronisers bypassed under test_mode
  assign run = test_mode ? rst_pin_n : stage2 & stage3;
  assign rst_n = test_mode ? rst_pin_n : stage3;

endmodule
