module tha_fifo_clear (
  input  logic wr_clk,
  input  logic wr_run,
  input  logic rd_rst_n,
  output logic wr_clear,
  output logic wr_hold,
  input  logic rd_clk,
  output logic rd_clear,
  output logic rd_hold
);

  logic rd_reset_at_wr_n;
  logic clear_request;
  logic clear_ack_at_wr;
  logic clear_request_at_rd;
  logic clear_ack;
  logic clear_ack_delay;

  // The write side decides, and the read side follows: a clear is asked for
  // while the writer is in reset and sees the reader in reset, and both
  // pointers are cleared inside one handshake, so that the two sides never
  // disagree. Each side holds its port until the other has answered.

  // write side
  tha_sync #(.WIDTH(1)) u_sync_rd_reset (
    .clk      (wr_clk),
    .async_in (rd_rst_n),
    .sync_out (rd_reset_at_wr_n)
  );

  tha_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (wr_clk),
    .async_in (clear_ack),
    .sync_out (clear_ack_at_wr)
  );

  // a request that has started stays up until it is answered
  always_ff @(posedge wr_clk) begin
    clear_request <= (~wr_run & ~rd_reset_at_wr_n) | (clear_request & ~clear_ack_at_wr);
  end

  assign wr_clear = clear_request & clear_ack_at_wr;
  assign wr_hold = clear_request | clear_ack_at_wr;

  // read side
  tha_sync #(.WIDTH(1)) u_sync_request (
    .clk      (rd_clk),
    .async_in (clear_request),
    .sync_out (clear_request_at_rd)
  );

  always_ff @(posedge rd_clk) begin
    clear_ack <= clear_request_at_rd;
    clear_ack_delay <= clear_ack;
  end

  // The writer clears its pointer no later than the edge on which it drops
  // the request, and that pointer can reach the reader one edge after the
  // request does, so the reader holds one edge longer.
  assign rd_clear = clear_request_at_rd;
  assign rd_hold = clear_request_at_rd | clear_ack | clear_ack_delay;

endmodule
