module tha_result_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,
  input  logic [1:0]       fifo_empty,
  input  logic [1:0][63:0] fifo_data,
  input  logic             fifo_clear,
  output logic [1:0]       fifo_rd_en,
  output logic [127:0]     ro_data,
  output logic             ro_valid,
  input  logic             ro_ready
);

  logic word_valid;
  logic port_run;
  logic transfer;
  logic turn;
  logic take;
  logic take_both;
  logic word_clk;

  // The port closes one edge after run falls. run is known low only after
  // the edge on which it falls, so a word loaded on that edge is offered for
  // one more cycle instead of being cleared by the reset unseen.
  always_ff @(posedge clk) begin
    port_run <= run;
  end

  assign ro_valid = word_valid && port_run;
  assign transfer = ro_valid && ro_ready;

  // older result from the FIFO whose turn it is
  assign take = run && (!word_valid || transfer) && !fifo_empty[turn];
  assign take_both = take && !fifo_empty[!turn];
  assign fifo_rd_en[0] = turn ? take_both : take;
  assign fifo_rd_en[1] = turn ? take : take_both;

  tha_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ro_data <= {fifo_data[turn], take_both ? fifo_data[!turn] : 64'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (take) begin
      word_valid <= 1'b1;
    end else if (transfer) begin
      word_valid <= 1'b0;
    end
  end

  // read turn
  // kept through a readout reset alone, like the FIFO pointers it follows
  always_ff @(posedge clk) begin
    if (fifo_clear) begin
      turn <= 1'b0;
    end else if (take && !take_both) begin
      turn <= !turn;
    end
  end

endmodule
