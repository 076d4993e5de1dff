module tha_result_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [62:0] push_data,
  input  logic        pop,
  output logic [62:0] head,
  output logic        not_empty,
  output logic        not_full
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] read_pointer;
  logic [DEPTH-1:0]   entry_clk;
  logic [62:0]        entry [DEPTH];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign not_empty = write_pointer != read_pointer;
  assign not_full = write_pointer != {~read_pointer[ADDR_BITS], read_pointer[ADDR_BITS-1:0]};

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : u_entry
    logic [62:0] word;

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(index)),
      .scan_en (scan_en),
      .gclk    (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      word <= push_data;
    end

    assign entry[index] = word;
  end

  assign head = entry[read_pointer[ADDR_BITS-1:0]];

endmodule
