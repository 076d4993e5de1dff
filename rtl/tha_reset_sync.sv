module tha_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic run,
  output logic run_port,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic run_sync;

  // assertion is synchronised as well as release: run drops one edge
  // before the logic reset, so FIFO pointers freeze on a clock edge first
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign run_sync = stage2 & stage3;

  // the test_mode bypass is a kit cell, so that synthesis cannot merge the
  // raw pin into the logic behind the synchroniser
  sky130_fd_sc_hd__mux2_4 u_run_mux (
    .A0 (run_sync),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (run)
  );

  // A copy of run for a ready output at the edge. Behind the fan-out of run, q_ready
  // kept 0.03 ns of its output budget.
  if (PORT_COPY) begin : u_port_copy
    sky130_fd_sc_hd__mux2_1 u_run_port_mux (
      .A0 (run_sync),
      .A1 (rst_pin_n),
      .S  (test_mode),
      .X  (run_port)
    );
  end else begin : u_no_port_copy
    assign run_port = run;
  end

  sky130_fd_sc_hd__mux2_4 u_reset_mux (
    .A0 (stage3),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
