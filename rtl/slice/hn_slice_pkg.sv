package hn_slice_pkg;

  // pipeline operation kinds
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // trk_op codes
  localparam logic [1:0] TRACKER_FILL = 2'd0;
  localparam logic [1:0] TRACKER_MERGE = 2'd1;

  // msg_kind codes
  localparam logic [1:0] MESSAGE_MISS = 2'd0;
  localparam logic [1:0] MESSAGE_MASKED_WRITE = 2'd1;
  localparam logic [1:0] MESSAGE_BLOCK_WRITE = 2'd2;
  localparam logic [1:0] MESSAGE_FILL_DONE = 2'd3;

  typedef struct packed {
    logic [7:0] set;
    logic [29:0] tag;
    logic [1:0] line;
  } line_address_t;

  typedef struct packed {
    line_address_t address;
    logic check;
    logic [4:0] entry;
    logic [11:0] id;
    logic [3:0] key;
    logic [3:0] mask;
  } lookup_request_t;

  typedef struct packed {
    line_address_t address;
    logic [15:0] tags;
  } write_merge_request_t;

  typedef struct packed {
    logic [1:0] op;
    line_address_t address;
    logic [4:0] entry;
    logic [3:0] mask;
    logic [63:0] tags;
  } tracker_request_t;

  typedef struct packed {
    logic [1:0] kind;
    line_address_t address;
    logic check;
    logic [4:0] entry;
    logic [11:0] id;
    logic [3:0] key;
    logic [3:0] mask;
    logic [63:0] data;
  } slice_operation_t;

  // state word in bits 9 to 0, the rest of the word is zero
  typedef struct packed {
    logic [1:0] pointer;
    logic [3:0] dirty;
    logic [3:0] valid;
  } set_state_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] entry;
    logic victim;
    logic [7:0] set;
    logic [29:0] tag;
    logic [63:0] tags;
    logic [15:0] mask;
  } slice_message_t;

endpackage
