package tha_pkg;

  // block sizes
  localparam int LINKS = 4;
  localparam int BANKS = 4;
  localparam int CONTEXTS = 8;
  localparam int RESULT_DEPTH = 4;
  localparam int PAIRS_MAX = 32;

  // query fields that travel with a search, crossing tag removed
  typedef struct packed {
    logic [15:0] track;
    logic [14:0] qtime;
    logic [7:0] row;
    logic [6:0] col;
    logic [13:0] wt;
    logic [13:0] wr;
    logic [13:0] wc;
  } query_t;

  // stored hit word in a bank macro
  typedef struct packed {
    logic present;
    logic [7:0] tag;
    logic [11:0] htime;
    logic [5:0] row;
    logic [4:0] col;
  } hit_t;

  // crossing index entry
  typedef struct packed {
    logic [5:0] spare;
    logic [1:0] upper;
    logic incomplete;
    logic overflow;
    logic [6:0] hits;
    logic [5:0] pairs;
    logic [8:0] start;
  } index_t;

  // result word
  localparam logic [1:0] STATUS_FOUND = 2'd0;
  localparam logic [1:0] STATUS_NONE = 2'd1;
  localparam logic [1:0] STATUS_UNAVAILABLE = 2'd2;
  localparam logic [1:0] STATUS_FOUND_LOST = 2'd3;

  typedef struct packed {
    logic valid;
    logic [1:0] status;
    logic [15:0] track;
    logic [11:0] htime;
    logic [5:0] row;
    logic [4:0] col;
    logic [15:0] chi;
    logic [5:0] candidates;
  } result_t;

  function automatic query_t query_fields(input logic [95:0] word);
    query_t fields;
    fields.track = word[95:80];
    fields.qtime = word[71:57];
    fields.row = word[56:49];
    fields.col = word[48:42];
    fields.wt = word[41:28];
    fields.wr = word[27:14];
    fields.wc = word[13:0];
    return fields;
  endfunction

endpackage
