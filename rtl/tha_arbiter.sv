module tha_arbiter
  import tha_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load_request,
  input  query_t            load_query,
  input  logic [9:0]        load_crossing,
  input  logic [8:0]        load_start,
  input  logic [5:0]        load_pairs,
  input  logic              load_lost,
  input  logic [15:0]       cut,
  input  logic [7:0]        context_credit,
  output logic              load_valid,
  output logic [2:0]        load_context,
  output logic              load_room,
  output logic [3:0]        bank_rd_en,
  output logic [3:0][8:0]   bank_rd_addr,
  output logic [3:0]        grant_valid,
  output logic [3:0][2:0]   grant_context,
  output logic [3:0]        grant_first,
  output logic [3:0]        grant_last,
  output query_t [3:0]      grant_query,
  output logic [3:0][15:0]  grant_cut,
  output logic [3:0]        grant_lost,
  input  logic              retire_pending,
  input  logic [9:0]        retire_crossing,
  output logic              search_holds
);

  localparam int BANK_LIMIT = LANES / 2;

  logic [7:0]       active;
  logic [7:0][3:0]  context_bank;
  logic [7:0][8:0]  context_address;
  logic [7:0]       context_first;
  logic [7:0]       context_last;
  query_t [7:0]     context_query;
  logic [7:0][15:0] context_cut;
  logic [7:0]       context_lost;
  logic [7:0][9:0]  context_crossing;
  logic [7:0]       context_grant;
  logic [7:0]       context_load;
  logic [7:0]       context_holds;

  logic [3:0][7:0]  request;
  logic [3:0][7:0]  rotation;
  logic [3:0][7:0]  pick;
  logic [3:0][7:0]  grant;
  logic [3:0]       bank_request;
  logic [3:0]       bank_enable;

  logic [7:0]       free;
  logic [7:0]       candidates;
  logic [7:0]       load_pick;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [7:0] above(input logic [7:0] one_hot);
    logic [7:0] mask;
    mask[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      mask[i] = mask[i-1] | one_hot[i-1];
    end
    return mask;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] number;
    number = '0;
    for (int i = 0; i < 8; i++) begin
      number = number | ({3{one_hot[i]}} & 3'(i));
    end
    return number;
  endfunction

  // search contexts
  for (genvar c = 0; c < 8; c++) begin : u_context
    tha_context u_state (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (context_load[c]),
      .load_query    (load_query),
      .load_crossing (load_crossing),
      .load_start    (load_start),
      .load_pairs    (load_pairs),
      .load_lost     (load_lost),
      .load_cut      (cut),
      .grant         (context_grant[c]),
      .active        (active[c]),
      .bank          (context_bank[c]),
      .address       (context_address[c]),
      .first         (context_first[c]),
      .last          (context_last[c]),
      .query         (context_query[c]),
      .cut           (context_cut[c]),
      .lost          (context_lost[c]),
      .crossing      (context_crossing[c])
    );

    assign context_grant[c] = grant[0][c] | grant[1][c] | grant[2][c] | grant[3][c];
    assign context_holds[c] = active[c] & (context_crossing[c] == retire_crossing);
  end

  // round robin over the contexts of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 8; c++) begin
        request[b][c] = active[c] & context_bank[c][b];
      end
      bank_request[b] = |request[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (|(request[b] & rotation[b])) begin
        pick[b] = lowest(request[b] & rotation[b]);
      end else begin
        pick[b] = lowest(request[b]);
      end
      grant[b] = pick[b] & {8{bank_enable[b]}};
    end
  end

  // bank limit of the lane pairs
  if (BANK_LIMIT >= 4) begin : g_all_banks
    assign bank_enable = 4'hf;
  end else begin : g_bank_limit
    logic [1:0] bank_start;
    logic [1:0] bank_final;

    always_comb begin
      logic [1:0] bank;
      logic [2:0] taken;
      bank_enable = '0;
      bank_final = bank_start;
      taken = '0;
      for (int i = 0; i < 4; i++) begin
        bank = bank_start + 2'(i);
        if (bank_request[bank] && (taken < 3'(BANK_LIMIT))) begin
          bank_enable[bank] = 1'b1;
          bank_final = bank;
          taken = taken + 3'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_start <= '0;
      end else if (|bank_enable) begin
        bank_start <= bank_final + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_rd_en[b]) begin
          rotation[b] <= above(pick[b]);
        end
      end
    end
  end

  // port 1 of both macros of each bank, same cycle as the grant
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_rd_en[b] = |grant[b];
      bank_rd_addr[b] = '0;
      for (int c = 0; c < 8; c++) begin
        bank_rd_addr[b] = bank_rd_addr[b] | ({9{grant[b][c]}} & context_address[c]);
      end
    end
  end

  // granted fields beside the arbiter
  for (genvar b = 0; b < 4; b++) begin : u_granted
    logic   field_clock;
    logic   first;
    logic   last;
    query_t query;
    logic [15:0] field_cut;
    logic   lost;
    logic [2:0]  held_context;
    logic        held_first;
    logic        held_last;
    query_t      held_query;
    logic [15:0] held_cut;
    logic        held_lost;

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_rd_en[b]),
      .scan_en (scan_en),
      .gclk    (field_clock)
    );

    always_comb begin
      first = 1'b0;
      last = 1'b0;
      query = '0;
      field_cut = '0;
      lost = 1'b0;
      for (int c = 0; c < 8; c++) begin
        first = first | (grant[b][c] & context_first[c]);
        last = last | (grant[b][c] & context_last[c]);
        query = query | ({$bits(query_t){grant[b][c]}} & context_query[c]);
        field_cut = field_cut | ({16{grant[b][c]}} & context_cut[c]);
        lost = lost | (grant[b][c] & context_lost[c]);
      end
    end

    always_ff @(posedge field_clock) begin
      held_context <= encode(grant[b]);
      held_first <= first;
      held_last <= last;
      held_query <= query;
      held_cut <= field_cut;
      held_lost <= lost;
    end

    assign grant_context[b] = held_context;
    assign grant_first[b] = held_first;
    assign grant_last[b] = held_last;
    assign grant_query[b] = held_query;
    assign grant_cut[b] = held_cut;
    assign grant_lost[b] = held_lost;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= bank_rd_en;
    end
  end

  // loads take the lowest free context with credit, including one at its last grant
  assign free = ~active | (context_grant & context_last);
  assign candidates = free & context_credit;
  assign load_pick = lowest(candidates);
  assign load_valid = load_request & (|candidates);
  assign context_load = load_pick & {8{load_valid}};
  assign load_context = encode(load_pick);
  assign load_room = |(~active & context_credit);

  // retirement waits for every search on its crossing
  assign search_holds = retire_pending & (|context_holds);

endmodule
