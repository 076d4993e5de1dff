module tha_link_head (
  input  logic        clk,
  input  logic        run,
  input  logic        clear,
  input  logic        scan_en,
  output logic        fifo_rd_en,
  input  logic [31:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        consume
);

  // The two words here belong to the link fifo: the count has no reset and
  // follows the fifo pointer rule, so a core reset alone loses no word.
  logic [1:0]  count;
  logic [31:0] next_word;
  logic        pop;
  logic        take;
  logic        head_load;
  logic        next_load;
  logic        head_clock;
  logic        next_clock;

  assign pop = run & ~fifo_rd_empty & ~count[1];
  assign take = run & consume & head_valid;
  assign fifo_rd_en = pop;
  assign head_valid = count != 2'd0;

  assign head_load = count[1] ? take : pop & (count == 2'd0 | take);
  assign next_load = pop & count == 2'd1 & ~take;

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count + 2'(pop) - 2'(take);
    end
  end

  // head words
  tha_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  tha_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .scan_en (scan_en),
    .gclk    (next_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= count[1] ? next_word : fifo_rd_data;
  end

  always_ff @(posedge next_clock) begin
    next_word <= fifo_rd_data;
  end

endmodule
