module hn_slice_message_queue
  import hn_slice_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int CREDITS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            push,
  input  slice_message_t                  message,
  input  logic                            msg_credit,
  output logic                            msg_valid,
  output logic [1:0]                      msg_kind,
  output logic [4:0]                      msg_entry,
  output logic                            msg_victim,
  output logic [7:0]                      msg_set,
  output logic [29:0]                     msg_tag,
  output logic [63:0]                     msg_tags,
  output logic [15:0]                     msg_mask,
  output logic [$clog2(DEPTH+1)-1:0]      count,
  output logic                            idle
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [CREDIT_BITS-1:0] credits;
  logic credit_returned;
  slice_message_t slot [DEPTH];
  slice_message_t head_message;
  logic [1:0] slot_kind [DEPTH];
  logic head_fill_done;
  logic next_fill_done;
  logic [DEPTH-1:0] push_select;
  logic send;
  logic spend;
  logic control_clk;
  logic output_clk;

  // fill-done needs no credit but still waits its turn
  assign head_message = slot[head];
  assign send = (count != '0) & (head_fill_done | (credits != '0));
  assign spend = send & ~head_fill_done;

  // the head's kind is kept in a register to keep the slot read off the credit path
  always_comb begin
    if (count == '0 || (send && count == COUNT_BITS'(1))) begin
      next_fill_done = message.kind == MESSAGE_FILL_DONE;
    end else if (send) begin
      next_fill_done = slot_kind[head + 1'b1] == MESSAGE_FILL_DONE;
    end else begin
      next_fill_done = head_fill_done;
    end
  end

  assign idle = (count == '0) & ~msg_valid & (credits == CREDIT_BITS'(CREDITS));

  always_comb begin
    push_select = '0;
    push_select[tail] = push;
  end

  // pointers and credits
  hn_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | push | send | msg_valid | msg_credit | credit_returned),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits <= '0;
      credit_returned <= 1'b0;
      msg_valid <= 1'b0;
    end else begin
      credit_returned <= msg_credit;
      msg_valid <= send;
      head_fill_done <= next_fill_done;
      credits <= credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(spend);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(send);
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (send) begin
        head <= head + 1'b1;
      end
    end
  end

  // slots
  for (genvar index = 0; index < DEPTH; index++) begin : gen_slot
    logic slot_clk;
    slice_message_t data;

    hn_clock_gate u_gate (
      .clk(clk),
      .enable(push_select[index]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= message;
    end

    assign slot[index] = data;
    assign slot_kind[index] = data.kind;
  end

  // output register
  hn_clock_gate u_output_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    msg_kind <= head_message.kind;
    msg_entry <= head_message.entry;
    msg_victim <= head_message.victim;
    msg_set <= head_message.set;
    msg_tag <= head_message.tag;
    msg_tags <= head_message.tags;
    msg_mask <= head_message.mask;
  end

endmodule
