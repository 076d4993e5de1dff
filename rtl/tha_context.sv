module tha_context
  import tha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  query_t      load_query,
  input  logic [9:0]  load_crossing,
  input  logic [8:0]  load_start,
  input  logic [5:0]  load_pairs,
  input  logic        load_lost,
  input  logic [15:0] load_cut,
  input  logic        grant,
  output logic        active,
  output logic [3:0]  bank,
  output logic [8:0]  address,
  output logic        first,
  output logic        last,
  output query_t      query,
  output logic [15:0] cut,
  output logic        lost,
  output logic [9:0]  crossing
);

  logic       load_clock;
  logic [5:0] remaining;

  // search fields, written once per query. The crossing, compared for
  // retirement holds, is placed away from the other fields and has a gate
  // of its own to keep the clock tree shallow.
  logic crossing_clock;

  tha_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (load_clock)
  );

  tha_clock_gate u_crossing_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (crossing_clock)
  );

  always_ff @(posedge load_clock) begin
    query <= load_query;
    cut <= load_cut;
    lost <= load_lost;
    bank <= 4'b0001 << load_crossing[1:0];
  end

  always_ff @(posedge crossing_clock) begin
    crossing <= load_crossing;
  end

  // a load in the cycle of the last grant keeps the context active
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (grant & last) begin
      active <= 1'b0;
    end
  end

  // search position
  always_ff @(posedge clk) begin
    if (load) begin
      address <= load_start;
      remaining <= load_pairs;
      first <= 1'b1;
      last <= load_pairs == 6'd1;
    end else if (grant) begin
      address <= address + 9'd1;
      remaining <= remaining - 6'd1;
      first <= 1'b0;
      last <= remaining == 6'd2;
    end
  end

endmodule
