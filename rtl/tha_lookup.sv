module tha_lookup
  import tha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [95:0] head_query,
  input  logic [1:0]  head_upper,
  output logic        head_pop,
  output logic        head_leave,
  input  logic        head_stale,
  output logic        index_rd_en,
  output logic [7:0]  index_rd_tag,
  input  logic        index_rd_valid,
  input  index_t      index_rd_entry,
  output logic        load_request,
  output query_t      load_query,
  output logic [9:0]  load_crossing,
  output logic [8:0]  load_start,
  output logic [5:0]  load_pairs,
  output logic        load_lost,
  input  logic        load_valid,
  input  logic        load_room,
  output logic        lookup_result_valid,
  output result_t     lookup_result,
  input  logic        lookup_result_ready,
  input  logic        retire_pending,
  input  logic [9:0]  retire_crossing
);

  localparam int SLOTS = 3;

  logic             issue;
  logic             leave;
  logic             leave_safe;
  logic             arriving;
  logic [SLOTS-1:0] issue_slot;
  logic [SLOTS-1:0] arrival_slot;
  logic [SLOTS-1:0] head_slot;
  logic [SLOTS-1:0] occupied;
  logic             head_ready;
  logic             available;
  logic             searched;

  logic [SLOTS-1:0][95:0] slot_query;
  logic [SLOTS-1:0][1:0]  slot_upper;
  logic [SLOTS-1:0]       slot_listed;
  index_t [SLOTS-1:0]     slot_entry;
  logic [SLOTS-1:0]       slot_retiring;
  logic [SLOTS-1:0]       slot_revoked;

  logic [95:0] query_word;
  logic [1:0]  query_upper;
  index_t      entry;

  // skid slots: query fields at issue, index entry one cycle later
  for (genvar s = 0; s < SLOTS; s++) begin : u_slot
    logic        issue_clock;
    logic        arrival_clock;
    logic [95:0] query;
    logic [1:0]  upper;
    logic        listed;
    index_t      stored_entry;

    tha_clock_gate u_issue_gate (
      .clk     (clk),
      .enable  (issue & issue_slot[s]),
      .scan_en (scan_en),
      .gclk    (issue_clock)
    );

    tha_clock_gate u_arrival_gate (
      .clk     (clk),
      .enable  (arriving & arrival_slot[s]),
      .scan_en (scan_en),
      .gclk    (arrival_clock)
    );

    always_ff @(posedge issue_clock) begin
      query <= head_query;
      upper <= head_upper;
      listed <= index_rd_valid;
    end

    always_ff @(posedge arrival_clock) begin
      stored_entry <= index_rd_entry;
    end

    assign slot_query[s] = query;
    assign slot_upper[s] = upper;
    assign slot_listed[s] = listed;
    assign slot_entry[s] = stored_entry;

    // a slot does not hold its crossing: a retirement seen before the
    // context load turns the query into a not-available result, so that
    // queries waiting for a context never stall hit intake
    assign slot_retiring[s] = retire_pending & ({upper, query[79:72]} == retire_crossing);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_revoked[s] <= 1'b0;
      end else if (issue & issue_slot[s]) begin
        slot_revoked[s] <= 1'b0;
      end else if (occupied[s] & slot_retiring[s]) begin
        slot_revoked[s] <= 1'b1;
      end
    end
  end

  // evaluate the oldest slot
  always_comb begin
    query_word = '0;
    query_upper = '0;
    entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      query_word = query_word | ({96{head_slot[s]}} & slot_query[s]);
      query_upper = query_upper | ({2{head_slot[s]}} & slot_upper[s]);
      entry = entry | ({$bits(index_t){head_slot[s]}} & slot_entry[s]);
    end
  end

  assign head_ready = |(head_slot & occupied & ~({SLOTS{arriving}} & arrival_slot));
  assign available = (|(head_slot & slot_listed & ~slot_revoked & ~slot_retiring)) & (entry.upper == query_upper) & ~head_stale;
  assign searched = available & (entry.pairs != 6'd0);

  assign load_request = head_ready & searched;
  assign load_query = query_fields(query_word);
  assign load_crossing = {query_upper, query_word[79:72]};
  assign load_start = entry.start;
  assign load_pairs = entry.pairs;
  assign load_lost = entry.overflow | entry.incomplete;

  assign lookup_result_valid = head_ready & ~searched;

  always_comb begin
    lookup_result = '0;
    lookup_result.valid = 1'b1;
    lookup_result.status = available ? STATUS_NONE : STATUS_UNAVAILABLE;
    lookup_result.track = query_word[95:80];
  end

  assign leave = (load_request & load_valid) | (lookup_result_valid & lookup_result_ready);
  assign head_leave = leave;

  // Issue counts only a leave that is certain from registered state, to keep
  // the index and head paths free of the arbiter grant. It asks for room on
  // both sides, so that the index and retirement compares of the head slot
  // stay off the enables of the slots' clock gates, whose copies lie across
  // the die.
  assign leave_safe = head_ready & load_room & lookup_result_ready;
  assign issue = head_valid & (~(&occupied) | leave_safe);

  assign index_rd_en = issue;
  assign index_rd_tag = head_query[79:72];
  assign head_pop = issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= 1'b0;
      arrival_slot <= 3'b001;
      issue_slot <= 3'b001;
      head_slot <= 3'b001;
      occupied <= '0;
    end else begin
      arriving <= issue;
      if (issue) begin
        arrival_slot <= issue_slot;
        issue_slot <= {issue_slot[1:0], issue_slot[2]};
      end
      if (leave) begin
        head_slot <= {head_slot[1:0], head_slot[2]};
      end
      occupied <= (occupied & ~({SLOTS{leave}} & head_slot)) | ({SLOTS{issue}} & issue_slot);
    end
  end

endmodule
