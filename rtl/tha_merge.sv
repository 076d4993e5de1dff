module tha_merge
  import tha_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   scan_en,
  input  logic [CONTEXTS-1:0]    result_valid,
  input  result_t [CONTEXTS-1:0] result_head,
  output logic [CONTEXTS-1:0]    result_pop,
  input  logic                   lookup_result_valid,
  input  result_t                lookup_result,
  output logic                   lookup_result_ready,
  output logic [1:0]             fifo_wr_en,
  output logic [1:0][63:0]       fifo_wr_data,
  input  logic [1:0]             fifo_wr_full,
  input  logic                   fifo_wr_clear
);

  localparam int SOURCES = CONTEXTS + 1;

  logic [62:0]        lookup_head;
  logic               lookup_valid;
  logic [SOURCES-1:0] request;
  logic [62:0]        source_data [SOURCES];
  logic [SOURCES-1:0] start_mask;
  logic [SOURCES-1:0] first_upper;
  logic [SOURCES-1:0] first_pick;
  logic [SOURCES-1:0] rest;
  logic [SOURCES-1:0] second_upper;
  logic [SOURCES-1:0] second_pick;
  logic               write_first;
  logic               write_second;
  logic [SOURCES-1:0] grant;
  logic [62:0]        first_data;
  logic [62:0]        second_data;
  logic               turn;

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] single);
    return ~(single | (single - 1'b1));
  endfunction

  // lookup results
  tha_result_queue #(
    .DEPTH (2)
  ) u_lookup_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (lookup_result_valid & lookup_result_ready),
    .push_data (lookup_result[62:0]),
    .pop       (grant[CONTEXTS]),
    .head      (lookup_head),
    .not_empty (lookup_valid),
    .not_full  (lookup_result_ready)
  );

  // two picks, round-robin
  assign request = {lookup_valid, result_valid};
  assign first_upper = request & start_mask;
  assign first_pick = (first_upper != '0) ? lowest(first_upper) : lowest(request);
  assign rest = request & ~first_pick;
  assign second_upper = rest & above(first_pick);
  assign second_pick = (second_upper != '0) ? lowest(second_upper) : lowest(rest);

  // the first goes to the FIFO whose turn it is, the second to the other
  assign write_first = run && first_pick != '0 && !fifo_wr_full[turn];
  assign write_second = write_first && second_pick != '0 && !fifo_wr_full[!turn];
  assign grant = ({SOURCES{write_first}} & first_pick) | ({SOURCES{write_second}} & second_pick);
  assign result_pop = grant[CONTEXTS-1:0];

  for (genvar source = 0; source < CONTEXTS; source++) begin : u_source
    assign source_data[source] = result_head[source][62:0];
  end

  assign source_data[CONTEXTS] = lookup_head;

  always_comb begin
    first_data = '0;
    second_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      first_data = first_data | ({63{first_pick[source]}} & source_data[source]);
      second_data = second_data | ({63{second_pick[source]}} & source_data[source]);
    end
  end

  assign fifo_wr_en[0] = turn ? write_second : write_first;
  assign fifo_wr_en[1] = turn ? write_first : write_second;
  assign fifo_wr_data[0] = {1'b1, turn ? second_data : first_data};
  assign fifo_wr_data[1] = {1'b1, turn ? first_data : second_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_mask <= '1;
    end else if (write_first) begin
      start_mask <= above(write_second ? second_pick : first_pick);
    end
  end

  // write turn
  // kept through a core reset alone, like the FIFO pointers it follows
  always_ff @(posedge clk) begin
    if (fifo_wr_clear) begin
      turn <= 1'b0;
    end else if (write_first && !write_second) begin
      turn <= !turn;
    end
  end

endmodule
