module tha_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic                 wr_clk,
  input  logic                 wr_run,
  input  logic                 wr_clear,
  input  logic                 wr_hold,
  input  logic                 scan_en,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_full,
  output logic [ADDR_BITS:0]   wr_level,
  input  logic                 rd_clk,
  input  logic                 rd_run,
  input  logic                 rd_clear,
  input  logic                 rd_hold,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_level_next;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [ADDR_BITS:0] rd_binary_at_wr;
  logic [ADDR_BITS:0] level;
  logic               full;
  logic               push;

  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               empty;
  logic               pop;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // write side
  tha_sync #(.WIDTH(ADDR_BITS + 1)) u_sync_rd_pointer (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_at_wr)
  );

  assign push = wr_en & wr_run & ~wr_full;
  assign rd_binary_at_wr = to_binary(rd_gray_at_wr);
  assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(push);
  assign wr_level_next = wr_binary_next - rd_binary_at_wr;
  assign level = wr_binary - rd_binary_at_wr;

  // a held write side shows itself full, and a held read side empty
  assign wr_level = wr_hold ? (ADDR_BITS + 1)'(DEPTH) : level;
  assign wr_full = full | wr_hold;

  // pointers keep their value through a reset of this side alone
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
      full <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= to_gray(wr_binary_next);
      full <= wr_level_next == (ADDR_BITS + 1)'(DEPTH);
    end
  end

  // storage words
  for (genvar i = 0; i < DEPTH; i++) begin : u_word
    logic word_clock;
    logic [WIDTH-1:0] word;

    tha_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (push && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // read side
  tha_sync #(.WIDTH(ADDR_BITS + 1)) u_sync_wr_pointer (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_at_rd)
  );

  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_empty = empty | rd_hold;
  assign pop = rd_en & rd_run & ~rd_empty;
  assign rd_binary_next = rd_binary + (ADDR_BITS + 1)'(pop);
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= to_gray(rd_binary_next);
    end
  end

endmodule
