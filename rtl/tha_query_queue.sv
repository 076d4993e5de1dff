module tha_query_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        run_port,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [95:0] q_data,
  input  logic        q_valid,
  output logic        q_ready,
  input  logic [9:0]  newest_closed,
  output logic        head_valid,
  output logic [95:0] head_query,
  output logic [1:0]  head_upper,
  input  logic        head_pop,
  input  logic        head_leave,
  output logic        head_stale
);

  localparam int HEAD_ENTRIES = 4;

  logic        ready;
  logic        transfer;
  logic        input_clock;
  logic        input_valid;
  logic [95:0] input_query;
  logic [9:0]  input_closed;
  logic [1:0]  input_upper;

  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [8:0]  stored;
  logic [8:0]  stored_next;
  logic [9:0]  committed;
  logic        macro_write;
  logic        macro_read;
  logic        read_pending;
  logic [95:0] read_query;
  logic [95:0] unused_port0;
  logic [1:0]  read_upper;
  logic [1:0]  upper_store [256];

  logic        direct;
  logic        head_write;
  logic [97:0] head_write_entry;
  logic [1:0]  head_write_slot;
  logic [1:0]  head_read_slot;
  logic [2:0]  head_count;
  logic [97:0] head_entries [HEAD_ENTRIES];

  // input register
  assign q_ready = ready & run_port;
  assign transfer = q_valid & q_ready;

  tha_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (transfer),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_query <= q_data;
    input_closed <= newest_closed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  // crossing bits above the tag, from the newest closed crossing at transfer
  always_comb begin
    if (input_query[79:72] > input_closed[7:0]) begin
      input_upper = input_closed[9:8] - 2'd1;
    end else begin
      input_upper = input_closed[9:8];
    end
  end

  // macro part
  assign direct = input_valid & (stored == 9'd0) & ~read_pending & (head_count != 3'd4);
  assign macro_write = input_valid & ~direct;
  assign macro_read = (stored != 9'd0) & ((head_count < 3'd3) | ((head_count == 3'd3) & ~read_pending));
  assign stored_next = stored + {8'd0, macro_write} - {8'd0, macro_read};
  assign committed = {1'b0, stored_next} + {9'd0, transfer};

  for (genvar m = 0; m < 3; m++) begin : u_queue
    tha_sram_256x32 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .p0_en      (macro_write),
      .p0_write   (1'b1),
      .p0_addr    (write_address),
      .p0_wr_data (input_query[32*m +: 32]),
      .p0_rd_data (unused_port0[32*m +: 32]),
      .p1_en      (macro_read),
      .p1_addr    (read_address),
      .p1_rd_data (read_query[32*m +: 32])
    );
  end

  always_ff @(posedge clk) begin
    if (macro_write) begin
      upper_store[write_address] <= input_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      read_upper <= upper_store[read_address];
    end
  end

  // ready counts the query in the input register, which always moves on next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (macro_write) begin
        write_address <= write_address + 8'd1;
      end
      if (macro_read) begin
        read_address <= read_address + 8'd1;
      end
      stored <= stored_next;
      read_pending <= macro_read;
      ready <= committed < 10'd256;
    end
  end

  // Stale queries. The two bits above the tag name a crossing only within
  // 1,024 closes, so a query that waits longer could match a newer crossing.
  // Each step of the newest closed crossing's upper bits (256 closes) marks
  // the queries that entered three steps before: they have waited more than
  // 512 closes, so their crossing is retired, and they are the oldest ones
  // still waiting, so they leave first.
  logic [1:0] epoch_seen;
  logic       epoch_step;
  logic [8:0] waiting_count;
  logic [8:0] waiting_next;
  logic [8:0] before_latest;
  logic [8:0] before_previous;
  logic [8:0] stale_count;

  function automatic logic [8:0] after_leave(input logic [8:0] count, input logic leave);
    return (leave && count != 9'd0) ? count - 9'd1 : count;
  endfunction

  assign epoch_step = newest_closed[9:8] != epoch_seen;
  assign waiting_next = waiting_count + {8'd0, transfer} - {8'd0, head_leave};
  assign head_stale = stale_count != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_seen <= 2'b11;
      waiting_count <= '0;
      before_latest <= '0;
      before_previous <= '0;
      stale_count <= '0;
    end else begin
      epoch_seen <= newest_closed[9:8];
      waiting_count <= waiting_next;
      if (epoch_step) begin
        before_latest <= after_leave(waiting_count, head_leave);
        before_previous <= after_leave(before_latest, head_leave);
        stale_count <= after_leave(before_previous, head_leave);
      end else begin
        before_latest <= after_leave(before_latest, head_leave);
        before_previous <= after_leave(before_previous, head_leave);
        stale_count <= after_leave(stale_count, head_leave);
      end
    end
  end

  // head entries
  assign head_write = read_pending | direct;
  assign head_write_entry = read_pending ? {read_upper, read_query} : {input_upper, input_query};

  for (genvar e = 0; e < HEAD_ENTRIES; e++) begin : u_head
    logic        entry_clock;
    logic [97:0] entry;

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (head_write & (head_write_slot == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= head_write_entry;
    end

    assign head_entries[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_write_slot <= '0;
      head_read_slot <= '0;
      head_count <= '0;
    end else begin
      if (head_write) begin
        head_write_slot <= head_write_slot + 2'd1;
      end
      if (head_pop) begin
        head_read_slot <= head_read_slot + 2'd1;
      end
      head_count <= head_count + {2'd0, head_write} - {2'd0, head_pop};
    end
  end

  assign head_valid = head_count != 3'd0;
  assign head_query = head_entries[head_read_slot][95:0];
  assign head_upper = head_entries[head_read_slot][97:96];

endmodule
