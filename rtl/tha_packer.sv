module tha_packer
  import tha_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       ready,
  input  logic [1:0] slot_valid,
  input  hit_t [1:0] slot_hit,
  input  logic       close,
  input  logic [9:0] close_crossing,
  input  logic       close_incomplete,
  input  logic       advance,
  input  logic [5:0] advance_pairs,
  output logic       full,
  output logic       close_stall,
  output logic       close_done,
  output logic [7:0] close_tag,
  output index_t     close_entry,
  output logic       wr_en,
  output logic [8:0] wr_addr,
  output hit_t       wr_first,
  output hit_t       wr_second
);

  // input register
  logic       input_close;
  logic [9:0] input_crossing;
  logic       input_incomplete;
  logic [1:0] input_valid;
  hit_t [1:0] input_hit;

  // crossing being filled
  logic       pending_valid;
  hit_t       pending_hit;
  logic [8:0] start;
  logic [5:0] pairs;
  logic [6:0] hits;
  logic       overflow;

  // ring
  logic [9:0] write_pointer;
  logic [9:0] tail;
  logic [9:0] write_pointer_next;
  logic [9:0] tail_next;

  logic [1:0] accept;
  logic       dropped;
  logic [1:0] total;
  logic       pair_needed;
  logic       stall;
  logic       step;
  logic       write;
  hit_t       pair_first;
  hit_t       pair_second;
  logic       pending_load;
  hit_t       pending_next;
  logic [6:0] hits_next;
  logic [5:0] pairs_next;

  logic [1:0] slot_clock;
  logic       pending_clock;
  logic       pair_clock;
  logic       close_clock;

  // hit limit and pair forming
  always_comb begin
    accept[0] = input_valid[0] & (hits < 7'd64);
    accept[1] = input_valid[1] & (hits < 7'd63);
    dropped = |(input_valid & ~accept);
    total = 2'(pending_valid) + 2'(accept[0]) + 2'(accept[1]);
    pair_needed = total[1] | (input_close & pending_valid);
    stall = pair_needed & full;
    step = ~stall;
    write = step & pair_needed;

    pair_first = pending_valid ? pending_hit : input_hit[0];
    pair_second = '0;
    pending_load = 1'b0;
    pending_next = input_hit[0];
    if (pending_valid) begin
      if (accept[0]) begin
        pair_second = input_hit[0];
        pending_load = accept[1];
        pending_next = input_hit[1];
      end
    end else if (accept[1]) begin
      pair_second = input_hit[1];
    end else if (accept[0]) begin
      pending_load = 1'b1;
    end

    hits_next = hits + 7'(accept[0]) + 7'(accept[1]);
    pairs_next = pairs + 6'(pair_needed);
  end

  assign ready = step;
  assign close_stall = input_close & stall;

  // index entry of a closing crossing
  assign close_done = step & input_close;
  assign close_tag = input_crossing[7:0];

  always_comb begin
    close_entry = '0;
    close_entry.upper = input_crossing[9:8];
    close_entry.incomplete = input_incomplete;
    close_entry.overflow = overflow | dropped;
    close_entry.hits = hits_next;
    close_entry.pairs = pairs_next;
    close_entry.start = start;
  end

  // input register
  for (genvar i = 0; i < 2; i++) begin : u_slot
    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (step & slot_valid[i]),
      .scan_en (scan_en),
      .gclk    (slot_clock[i])
    );

    always_ff @(posedge slot_clock[i]) begin
      input_hit[i] <= slot_hit[i];
    end
  end

  tha_clock_gate u_close_gate (
    .clk     (clk),
    .enable  (step & close),
    .scan_en (scan_en),
    .gclk    (close_clock)
  );

  always_ff @(posedge close_clock) begin
    input_crossing <= close_crossing;
    input_incomplete <= close_incomplete;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_close <= 1'b0;
    end else if (step) begin
      input_valid <= slot_valid;
      input_close <= close;
    end
  end

  // crossing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      start <= '0;
      pairs <= '0;
      hits <= '0;
      overflow <= 1'b0;
    end else if (step) begin
      if (input_close) begin
        pending_valid <= 1'b0;
        start <= write_pointer_next[8:0];
        pairs <= '0;
        hits <= '0;
        overflow <= 1'b0;
      end else begin
        pending_valid <= pending_load | (pending_valid & ~accept[0]);
        pairs <= pairs_next;
        hits <= hits_next;
        overflow <= overflow | dropped;
      end
    end
  end

  tha_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (step & pending_load),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_hit <= pending_next;
  end

  // ring pointers
  assign write_pointer_next = write_pointer + 10'(write);
  assign tail_next = advance ? tail + 10'(advance_pairs) : tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      tail <= '0;
      full <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      tail <= tail_next;
      full <= write_pointer_next - tail_next == 10'd512;
    end
  end

  // bank port 0
  // the address and each macro's data have their own gate, since they are
  // placed beside different macro edges
  logic first_clock;
  logic second_clock;

  tha_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  tha_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  tha_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge pair_clock) begin
    wr_addr <= write_pointer[8:0];
  end

  always_ff @(posedge first_clock) begin
    wr_first <= pair_first;
  end

  always_ff @(posedge second_clock) begin
    wr_second <= pair_second;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

endmodule
