module tha_window
  import tha_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             close_en,
  input  logic [9:0]       close_crossing,
  input  logic [BANKS-1:0] full,
  input  logic             search_holds,
  output logic             read_en,
  output logic [7:0]       read_tag,
  input  index_t           read_entry,
  output logic             clear_en,
  output logic [7:0]       clear_tag,
  output logic [BANKS-1:0] advance,
  output logic [5:0]       advance_pairs,
  output logic [BANKS-1:0] age_due,
  output logic             retire_pending,
  output logic [9:0]       retire_crossing
);

  // Crossings of a bank are opened and closed in turn, so its live ones are
  // oldest, oldest + 4, ... and the open one is oldest + 4 * live. Crossing
  // c - 256 is therefore due exactly when a bank holds 64 live crossings.
  logic [BANKS-1:0][6:0] live;
  logic [BANKS-1:0][9:0] oldest;

  logic [1:0]       retire_bank;
  logic             read_issued;
  logic             read_returning;
  logic             pairs_ready;
  logic [5:0]       pairs;
  logic [1:0]       first_bank;
  logic             advance_valid;
  logic [1:0]       advance_bank;

  logic [BANKS-1:0] request;
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] retired;
  logic             done;
  logic             take;
  logic [1:0]       pick;

  // The full flag of a bank lags its tail by two cycles after a
  // retirement, so it raises no request while that bank's tail moves.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      age_due[b] = live[b] == 7'd64;
      request[b] = live[b] != 7'd0 & (age_due[b] | (full[b] & ~advance[b]));
    end
  end

  assign done = retire_pending & ~search_holds & (read_returning | pairs_ready);

  // one retirement at a time, banks in turn
  always_comb begin
    eligible = request;
    if (retire_pending & ~done) begin
      eligible = '0;
    end else if (done) begin
      eligible[retire_bank] = 1'b0;
    end

    take = |eligible;
    pick = first_bank;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (eligible[2'(first_bank + 2'(i))]) begin
        pick = 2'(first_bank + 2'(i));
      end
    end
  end

  // the valid bit goes in the cycle the retirement is taken
  assign clear_en = take;
  assign clear_tag = oldest[pick][7:0];

  // index read on port 0, behind the ingest writes
  assign read_en = ~close_en & (take | (retire_pending & ~done & ~read_issued));
  assign read_tag = take ? oldest[pick][7:0] : retire_crossing[7:0];

  always_comb begin
    retired = '0;
    retired[retire_bank] = done;
    advance = '0;
    advance[advance_bank] = advance_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
      retire_crossing <= '0;
      retire_bank <= '0;
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      pairs_ready <= 1'b0;
      pairs <= '0;
      first_bank <= '0;
      advance_valid <= 1'b0;
      advance_bank <= '0;
      advance_pairs <= '0;
    end else begin
      retire_pending <= take | (retire_pending & ~done);
      read_returning <= read_en;
      if (take) begin
        retire_crossing <= oldest[pick];
        retire_bank <= pick;
        first_bank <= pick + 2'd1;
        read_issued <= read_en;
        pairs_ready <= 1'b0;
      end else begin
        read_issued <= read_issued | read_en;
        if (read_returning) begin
          pairs_ready <= 1'b1;
        end
      end
      if (read_returning) begin
        pairs <= read_entry.pairs;
      end

      // tail moves in the cycle after the retirement
      advance_valid <= done;
      if (done) begin
        advance_bank <= retire_bank;
        advance_pairs <= read_returning ? read_entry.pairs : pairs;
      end
    end
  end

  // live crossings per bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      oldest <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (close_en && close_crossing[1:0] == 2'(b)) begin
          if (!retired[b]) begin
            live[b] <= live[b] + 7'd1;
          end
          if (live[b] == 7'd0) begin
            oldest[b] <= close_crossing;
          end
        end else if (retired[b]) begin
          live[b] <= live[b] - 7'd1;
        end
        if (retired[b]) begin
          oldest[b] <= oldest[b] + 10'd4;
        end
      end
    end
  end

endmodule
