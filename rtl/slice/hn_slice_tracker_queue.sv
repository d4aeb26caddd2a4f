module hn_slice_tracker_queue
  import hn_slice_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,
  input  logic                                        in_valid,
  input  tracker_request_t                            in_data,
  input  logic                                        pop,
  input  logic                                        announce,
  input  logic                                        candidate_listed,
  input  logic                                        table_remove,
  output logic                                        credit,
  output logic                                        held_valid,
  output tracker_request_t                            held_data,
  output logic [DEPTH-1:0]                            slot_valid,
  output logic [DEPTH*$bits(tracker_request_t)-1:0]   slot_data,
  output logic                                        candidate_valid,
  output tracker_request_t                            candidate_data,
  output logic                                        passed
);

  localparam int WIDTH = $bits(tracker_request_t);
  localparam int OWED_BITS = $clog2(DEPTH);

  tracker_request_t slot [DEPTH];
  logic [DEPTH-1:0] slot_skipped;
  logic [DEPTH-1:0] slot_passed;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] remove;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] push_select;
  logic [DEPTH-1:0] shift_select;
  logic [DEPTH-1:0] below;
  logic [DEPTH-1:0] stay;
  logic [DEPTH-1:0] skipped_now;
  logic [DEPTH-1:0] skipped_next;
  logic [DEPTH-1:0] passed_next;
  logic [OWED_BITS-1:0] owed;
  logic owed_add;
  logic owed_send;
  logic empty;
  logic push;
  logic control_clk;
  logic held_clk;

  // a merge found waiting for its block's fill is skipped, so that the oldest operation that can
  // go passes it and the fill itself is never stuck behind it
  assign empty = ~slot_valid[0];
  assign eligible = slot_valid & ~slot_skipped;
  assign select = eligible & ~(eligible - 1'b1);
  assign candidate_valid = empty ? held_valid : (select != '0);

  always_comb begin
    candidate_data = empty ? held_data : '0;
    for (int index = 0; index < DEPTH; index++) begin
      candidate_data = candidate_data | (slot[index] & {WIDTH{select[index]}});
    end
  end

  // a fill clears every mark, and each merge is looked up in the table again when it comes up
  assign skipped_now = (slot_skipped | ({DEPTH{candidate_listed & ~empty}} & select)) & {DEPTH{~table_remove}};

  // slots above the one that leaves move down by one, and those below it have been passed
  assign remove = {DEPTH{pop & ~empty}} & select;
  assign push = held_valid & ~(empty & pop);
  assign kept = (remove != '0) ? {1'b0, slot_valid[DEPTH-1:1]} : slot_valid;
  assign push_select = {DEPTH{push}} & ~kept & {kept[DEPTH-2:0], 1'b1};
  assign shift_select = kept & ~(remove - 1'b1);
  assign below = {DEPTH{remove != '0}} & (remove - 1'b1);
  assign stay = ~push_select & ~shift_select;
  assign skipped_next = ({1'b0, skipped_now[DEPTH-1:1]} & shift_select) | (skipped_now & stay);
  assign passed_next = ({1'b0, slot_passed[DEPTH-1:1]} & shift_select) | ((slot_passed | below) & stay);

  // lookups wait while a passed operation is queued, because their count of older tracker
  // operations assumes that the queue pops in order
  assign passed = |(slot_valid & slot_passed);

  // a pop in a cycle of the announcement owes a second pulse, sent in a later cycle that has
  // neither. The DEPTH announcements run in consecutive cycles and the first finds the queue
  // empty, so at most DEPTH - 1 pulses are owed.
  assign owed_add = pop & announce;
  assign owed_send = (owed != '0) & ~pop & ~announce;

  // valid bits, marks and credit
  hn_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | in_valid | held_valid | pop | announce | credit | (owed != '0) | candidate_listed | table_remove),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      slot_valid <= '0;
      slot_skipped <= '0;
      slot_passed <= '0;
      credit <= 1'b0;
      owed <= '0;
    end else begin
      held_valid <= in_valid;
      slot_valid <= kept | push_select;
      slot_skipped <= skipped_next;
      slot_passed <= passed_next;
      credit <= pop | announce | owed_send;
      owed <= owed + OWED_BITS'(owed_add) - OWED_BITS'(owed_send);
    end
  end

  // port register
  hn_clock_gate u_held_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
  end

  // slots
  for (genvar index = 0; index < DEPTH; index++) begin : gen_slot
    logic slot_clk;
    tracker_request_t data;

    hn_clock_gate u_gate (
      .clk(clk),
      .enable(push_select[index] | shift_select[index]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    if (index == DEPTH - 1) begin : gen_last
      always_ff @(posedge slot_clk) begin
        data <= held_data;
      end
    end else begin : gen_inner
      always_ff @(posedge slot_clk) begin
        data <= push_select[index] ? held_data : slot[index+1];
      end
    end

    assign slot[index] = data;
    assign slot_data[index*WIDTH +: WIDTH] = data;
  end

endmodule
