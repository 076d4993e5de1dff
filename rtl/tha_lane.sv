module tha_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hit_valid,
  input  logic [14:0] query_time,
  input  logic [7:0]  query_row,
  input  logic [6:0]  query_col,
  input  logic [11:0] hit_time,
  input  logic [5:0]  hit_row,
  input  logic [4:0]  hit_col,
  input  logic [13:0] weight_time,
  input  logic [13:0] weight_row,
  input  logic [13:0] weight_col,
  output logic        chi_valid,
  output logic [15:0] chi
);

  logic magnitude_valid;
  logic square_valid;
  logic product_valid;
  logic term_valid;

  logic magnitude_clk;
  logic square_clk;
  logic product_clk;
  logic term_clk;
  logic chi_clk;

  logic [15:0] time_ahead;
  logic [15:0] time_behind;
  logic [8:0]  row_ahead;
  logic [8:0]  row_behind;
  logic [7:0]  col_ahead;
  logic [7:0]  col_behind;

  logic [14:0] magnitude_time;
  logic [7:0]  magnitude_row;
  logic [6:0]  magnitude_col;

  logic [29:0] square_time;
  logic [15:0] square_row;
  logic [13:0] square_col;

  logic [36:0] time_low;
  logic [36:0] time_high;
  logic [22:0] row_low;
  logic [22:0] row_high;
  logic [20:0] col_low;
  logic [20:0] col_high;

  logic [29:0] product_time_low;
  logic [36:0] product_time_high;
  logic [16:0] product_row_low;
  logic [22:0] product_row_high;
  logic [14:0] product_col_low;
  logic [20:0] product_col_high;

  logic [36:0] time_sum;
  logic [23:0] row_sum;
  logic [21:0] col_sum;

  logic [15:0] term_time;
  logic [15:0] term_row;
  logic [15:0] term_col;
  logic        term_over;

  logic [17:0] total;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      square_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      chi_valid <= 1'b0;
    end else begin
      magnitude_valid <= hit_valid;
      square_valid <= magnitude_valid;
      product_valid <= square_valid;
      term_valid <= product_valid;
      chi_valid <= term_valid;
    end
  end

  tha_clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (hit_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  tha_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (magnitude_valid),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  tha_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (square_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  tha_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  tha_clock_gate u_chi_gate (
    .clk     (clk),
    .enable  (term_valid),
    .scan_en (scan_en),
    .gclk    (chi_clk)
  );

  // residual magnitudes
  assign time_ahead = {1'b0, query_time} - {1'b0, hit_time, 3'b000};
  assign time_behind = {1'b0, hit_time, 3'b000} - {1'b0, query_time};
  assign row_ahead = {1'b0, query_row} - {1'b0, hit_row, 2'b00};
  assign row_behind = {1'b0, hit_row, 2'b00} - {1'b0, query_row};
  assign col_ahead = {1'b0, query_col} - {1'b0, hit_col, 2'b00};
  assign col_behind = {1'b0, hit_col, 2'b00} - {1'b0, query_col};

  always_ff @(posedge magnitude_clk) begin
    magnitude_time <= time_ahead[15] ? time_behind[14:0] : time_ahead[14:0];
    magnitude_row <= row_ahead[8] ? row_behind[7:0] : row_ahead[7:0];
    magnitude_col <= col_ahead[7] ? col_behind[6:0] : col_ahead[6:0];
  end

  // squares
  always_ff @(posedge square_clk) begin
    square_time <= 30'(magnitude_time) * 30'(magnitude_time);
    square_row <= 16'(magnitude_row) * 16'(magnitude_row);
    square_col <= 14'(magnitude_col) * 14'(magnitude_col);
  end

  // weight halves
  // the weights come from the pair's field pipeline, two cycles after the hit
  assign time_low = 37'(square_time) * 37'(weight_time[6:0]);
  assign time_high = 37'(square_time) * 37'(weight_time[13:7]);
  assign row_low = 23'(square_row) * 23'(weight_row[6:0]);
  assign row_high = 23'(square_row) * 23'(weight_row[13:7]);
  assign col_low = 21'(square_col) * 21'(weight_col[6:0]);
  assign col_high = 21'(square_col) * 21'(weight_col[13:7]);

  // low bits that cannot carry into the kept bits are dropped
  always_ff @(posedge product_clk) begin
    product_time_low <= time_low[36:7];
    product_time_high <= time_high;
    product_row_low <= row_low[22:6];
    product_row_high <= row_high;
    product_col_low <= col_low[20:6];
    product_col_high <= col_high;
  end

  // scaled terms
  assign time_sum = product_time_high + 37'(product_time_low);
  assign row_sum = {product_row_high, 1'b0} + 24'(product_row_low);
  assign col_sum = {product_col_high, 1'b0} + 22'(product_col_low);

  always_ff @(posedge term_clk) begin
    term_time <= time_sum[24:9];
    term_row <= row_sum[15:0];
    term_col <= col_sum[15:0];
    term_over <= (|time_sum[36:25]) | (|row_sum[23:16]) | (|col_sum[21:16]);
  end

  // total and saturation
  assign total = 18'(term_time) + 18'(term_row) + 18'(term_col);

  always_ff @(posedge chi_clk) begin
    chi <= (term_over | (|total[17:16])) ? 16'hffff : total[15:0];
  end

endmodule
