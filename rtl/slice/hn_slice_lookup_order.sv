module hn_slice_lookup_order
  import hn_slice_pkg::*;
#(
  parameter int LOOKUP_DEPTH = 8,
  parameter int WRITE_MERGE_DEPTH = 8,
  parameter int TRACKER_DEPTH = 4
) (
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  line_address_t                                 lookup_address,
  input  logic                                          lookup_held_valid,
  input  logic                                          lookup_empty,
  input  logic [$clog2(LOOKUP_DEPTH)-1:0]               lookup_head,
  input  logic [$clog2(LOOKUP_DEPTH)-1:0]               lookup_tail,
  input  logic                                          write_merge_held_valid,
  input  logic [WRITE_MERGE_DEPTH-1:0]                  write_merge_slot_valid,
  input  logic                                          write_merge_pop,
  input  logic                                          tracker_held_valid,
  input  logic [TRACKER_DEPTH-1:0]                      tracker_slot_valid,
  input  logic                                          tracker_pop,
  // only the line address and op of a queued request are compared
  /* verilator lint_off UNUSEDSIGNAL */
  input  write_merge_request_t                          write_merge_held,
  input  logic [WRITE_MERGE_DEPTH*$bits(write_merge_request_t)-1:0] write_merge_slot_data,
  input  tracker_request_t                              tracker_held,
  input  logic [TRACKER_DEPTH*$bits(tracker_request_t)-1:0] tracker_slot_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                          lookup_waiting,
  output logic                                          lookup_conflict,
  output logic                                          write_merge_ahead
);

  localparam int WRITE_MERGE_WIDTH = $bits(write_merge_request_t);
  localparam int TRACKER_WIDTH = $bits(tracker_request_t);
  localparam int WRITE_MERGE_COUNT_BITS = $clog2(WRITE_MERGE_DEPTH + 2);
  localparam int TRACKER_COUNT_BITS = $clog2(TRACKER_DEPTH + 2);

  logic write_merge_match;
  logic tracker_match;
  logic [WRITE_MERGE_COUNT_BITS-1:0] write_merge_older;
  logic [TRACKER_COUNT_BITS-1:0] tracker_older;
  logic [WRITE_MERGE_COUNT_BITS-1:0] write_merge_count [LOOKUP_DEPTH];
  logic [LOOKUP_DEPTH-1:0] write_merge_same;
  logic [TRACKER_COUNT_BITS-1:0] tracker_wait [LOOKUP_DEPTH];
  logic write_merge_popped;
  logic tracker_popped;
  logic wait_clk;
  logic popped_clk;

  // older merges of the held lookup's line
  always_comb begin
    write_merge_match = write_merge_held_valid & (write_merge_held.address == lookup_address);
    write_merge_older = WRITE_MERGE_COUNT_BITS'(write_merge_held_valid);
    for (int slot = 0; slot < WRITE_MERGE_DEPTH; slot++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      write_merge_request_t request;
      /* verilator lint_on UNUSEDSIGNAL */
      request = write_merge_slot_data[slot*WRITE_MERGE_WIDTH +: WRITE_MERGE_WIDTH];
      write_merge_match = write_merge_match | (write_merge_slot_valid[slot] & (request.address == lookup_address));
      write_merge_older = write_merge_older + WRITE_MERGE_COUNT_BITS'(write_merge_slot_valid[slot]);
    end
  end

  always_comb begin
    tracker_match = tracker_held_valid & (tracker_held.op == TRACKER_MERGE) & (tracker_held.address == lookup_address);
    tracker_older = TRACKER_COUNT_BITS'(tracker_held_valid);
    for (int slot = 0; slot < TRACKER_DEPTH; slot++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      tracker_request_t request;
      /* verilator lint_on UNUSEDSIGNAL */
      request = tracker_slot_data[slot*TRACKER_WIDTH +: TRACKER_WIDTH];
      tracker_match = tracker_match | (tracker_slot_valid[slot] & (request.op == TRACKER_MERGE) & (request.address == lookup_address));
      tracker_older = tracker_older + TRACKER_COUNT_BITS'(tracker_slot_valid[slot]);
    end
  end

  // a queued lookup waits until every merge of its line that was queued before it has issued
  assign lookup_waiting = ~lookup_empty & ((write_merge_same[lookup_head] & (write_merge_count[lookup_head] != '0))
                                           | (tracker_wait[lookup_head] != '0));
  assign lookup_conflict = lookup_empty & (write_merge_match | tracker_match);

  // a write merge issues only ahead of every waiting lookup, so that it never passes a lookup of
  // its line, and the count of the oldest lookup is one too high in the cycle after a pop
  assign write_merge_ahead = lookup_empty
                           ? (~lookup_held_valid | write_merge_held_valid | (write_merge_slot_valid != '0))
                           : (write_merge_count[lookup_head] > WRITE_MERGE_COUNT_BITS'(write_merge_popped));

  // a merge's issue is counted one cycle late, which costs nothing because a lookup of its
  // line could not issue in that cycle anyway, right behind the merge's write
  hn_clock_gate u_popped_gate (
    .clk(clk),
    .enable(reset | write_merge_pop | tracker_pop | write_merge_popped | tracker_popped),
    .scan_en(scan_en),
    .gated_clk(popped_clk)
  );

  always_ff @(posedge popped_clk) begin
    if (reset) begin
      write_merge_popped <= 1'b0;
      tracker_popped <= 1'b0;
    end else begin
      write_merge_popped <= write_merge_pop;
      tracker_popped <= tracker_pop;
    end
  end

  // the slot at the tail is always free while a lookup is held, so it takes the held lookup's
  // counts whether or not the lookup is queued
  hn_clock_gate u_wait_gate (
    .clk(clk),
    .enable(lookup_held_valid | write_merge_popped | tracker_popped),
    .scan_en(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    for (int slot = 0; slot < LOOKUP_DEPTH; slot++) begin
      if (lookup_held_valid && lookup_tail == $clog2(LOOKUP_DEPTH)'(slot)) begin
        write_merge_count[slot] <= write_merge_older;
        write_merge_same[slot] <= write_merge_match;
        tracker_wait[slot] <= tracker_match ? tracker_older : '0;
      end else begin
        if (write_merge_popped && write_merge_count[slot] != '0) begin
          write_merge_count[slot] <= write_merge_count[slot] - 1'b1;
        end
        if (tracker_popped && tracker_wait[slot] != '0) begin
          tracker_wait[slot] <= tracker_wait[slot] - 1'b1;
        end
      end
    end
  end

endmodule
