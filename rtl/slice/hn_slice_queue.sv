module hn_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [WIDTH-1:0]          in_data,
  input  logic                      pop,
  input  logic                      announce,
  output logic                      credit,
  output logic                      held_valid,
  output logic [WIDTH-1:0]          held_data,
  output logic                      push,
  output logic                      empty,
  output logic [$clog2(DEPTH)-1:0]  head,
  output logic [$clog2(DEPTH)-1:0]  tail,
  output logic [DEPTH-1:0]          slot_valid,
  output logic [DEPTH*WIDTH-1:0]    slot_data,
  output logic                      candidate_valid,
  output logic [WIDTH-1:0]          candidate_data
);

  localparam int OWED_BITS = $clog2(DEPTH);

  logic pop_slot;
  logic [OWED_BITS-1:0] owed;
  logic owed_add;
  logic owed_send;
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] push_select;
  logic [DEPTH-1:0] pop_select;
  logic control_clk;
  logic held_clk;

  // the held register is the port register and is served directly while the slots are empty
  assign empty = ~|slot_valid;
  assign push = held_valid & ~(empty & pop);
  assign pop_slot = pop & ~empty;
  assign candidate_valid = held_valid | ~empty;

  // the head is also kept one-hot, which spares the decode on the way to the sram address
  always_comb begin
    candidate_data = empty ? held_data : '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      candidate_data = candidate_data | (slot_data[slot*WIDTH +: WIDTH] & {WIDTH{~empty & head_select[slot]}});
    end
  end

  assign pop_select = head_select & {DEPTH{pop_slot}};

  always_comb begin
    push_select = '0;
    push_select[tail] = push;
  end

  // a pop in a cycle of the announcement owes a second pulse, sent in a later cycle that has
  // neither. The DEPTH announcements run in consecutive cycles and the first finds the queue
  // empty, so at most DEPTH - 1 pulses are owed.
  assign owed_add = pop & announce;
  assign owed_send = (owed != '0) & ~pop & ~announce;

  // pointers, valid bits and credit
  hn_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | in_valid | held_valid | pop | announce | credit | (owed != '0)),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      head <= '0;
      head_select <= DEPTH'(1);
      tail <= '0;
      slot_valid <= '0;
      credit <= 1'b0;
      owed <= '0;
    end else begin
      held_valid <= in_valid;
      credit <= pop | announce | owed_send;
      owed <= owed + OWED_BITS'(owed_add) - OWED_BITS'(owed_send);
      slot_valid <= (slot_valid | push_select) & ~pop_select;
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop_slot) begin
        head <= head + 1'b1;
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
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
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic slot_clk;
    logic [WIDTH-1:0] data;

    hn_clock_gate u_gate (
      .clk(clk),
      .enable(push_select[slot]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= held_data;
    end

    assign slot_data[slot*WIDTH +: WIDTH] = data;
  end

endmodule
