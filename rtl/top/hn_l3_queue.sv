module hn_l3_queue #(
  parameter int DEPTH = 8,
  parameter int PAYLOAD_WIDTH = 8,
  parameter int OTHER_DEPTH = 8,
  parameter bit OTHER_PUSH_OLDER = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic push_valid,
  input  logic [41:0] push_addr,
  input  logic [PAYLOAD_WIDTH-1:0] push_payload,
  output logic [DEPTH-1:0][41:0] entry_addr,
  output logic [DEPTH-1:0] entry_waiting,
  output logic [5:0] push_count,
  output logic [5:0] accept_count,
  input  logic other_push_valid,
  input  logic [41:0] other_push_addr,
  input  logic [OTHER_DEPTH-1:0][41:0] other_entry_addr,
  input  logic [OTHER_DEPTH-1:0] other_entry_waiting,
  input  logic [5:0] other_push_count,
  input  logic [5:0] other_accept_count,
  output logic out_valid,
  output logic [41:0] out_addr,
  output logic [PAYLOAD_WIDTH-1:0] out_payload,
  input  logic out_ready,
  output logic freed
);

  // the output register is the last of the DEPTH entries
  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(SLOTS);

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_hazard;
  logic [SLOTS-1:0][41:0] slot_addr;
  logic [SLOTS-1:0][5:0] slot_snapshot;
  logic [SLOTS-1:0][PAYLOAD_WIDTH-1:0] slot_payload;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH-1:0] head;
  logic out_full;
  logic out_hazard;
  logic [5:0] out_snapshot;
  logic accepted;

  logic push_hazard;
  logic [5:0] push_snapshot;
  logic [SLOTS-1:0] slot_push;
  logic [SLOTS-1:0] slot_head;
  logic [SLOTS-1:0] slot_passed;
  logic out_passed;
  logic accept;
  logic move;
  logic head_hazard;
  logic [5:0] head_snapshot;
  logic [41:0] head_addr;
  logic [PAYLOAD_WIDTH-1:0] head_payload;
  logic out_hazard_next;
  logic out_full_next;
  logic control_clk;
  logic out_control_clk;
  logic out_data_clk;

  for (genvar j = 0; j < SLOTS; j++) begin : gen_export
    assign entry_addr[j] = slot_addr[j];
    assign entry_waiting[j] = slot_busy[j];
  end

  assign entry_addr[SLOTS] = out_addr;
  assign entry_waiting[SLOTS] = out_full;
  assign freed = accepted;

  // a push behind an older entry of the same line in the other queue waits
  // until every entry that the other queue held before it has been accepted
  always_comb begin
    push_hazard = OTHER_PUSH_OLDER & other_push_valid & (other_push_addr == push_addr);
    for (int m = 0; m < OTHER_DEPTH; m++) begin
      push_hazard = push_hazard | (other_entry_waiting[m] & (other_entry_addr[m] == push_addr));
    end
  end

  assign push_snapshot = other_push_count + 6'(OTHER_PUSH_OLDER & other_push_valid);

  // the other queue accepts at most one entry a cycle, so its count, wider
  // than either queue, meets every snapshot exactly once
  for (genvar j = 0; j < SLOTS; j++) begin : gen_state
    assign slot_push[j] = push_valid & (tail == POINTER_WIDTH'(j));
    assign slot_head[j] = head == POINTER_WIDTH'(j);
    assign slot_passed[j] = other_accept_count == slot_snapshot[j];
  end

  assign out_passed = other_accept_count == out_snapshot;

  // slots
  for (genvar j = 0; j < SLOTS; j++) begin : gen_slot
    logic slot_clk;
    logic [41:0] addr;
    logic [5:0] snapshot;
    logic [PAYLOAD_WIDTH-1:0] payload;

    hn_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_push[j]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= push_addr;
      snapshot <= push_snapshot;
      payload <= push_payload;
    end

    assign slot_addr[j] = addr;
    assign slot_snapshot[j] = snapshot;
    assign slot_payload[j] = payload;
  end

  always_comb begin
    head_hazard = 1'b0;
    head_snapshot = '0;
    head_addr = '0;
    head_payload = '0;
    for (int j = 0; j < SLOTS; j++) begin
      head_hazard = head_hazard | (slot_head[j] & slot_hazard[j] & ~slot_passed[j]);
      head_snapshot = head_snapshot | ({6{slot_head[j]}} & slot_snapshot[j]);
      head_addr = head_addr | ({42{slot_head[j]}} & slot_addr[j]);
      head_payload = head_payload | ({PAYLOAD_WIDTH{slot_head[j]}} & slot_payload[j]);
    end
  end

  // head to output register
  assign accept = out_valid & out_ready;
  assign move = slot_busy[head] & (~out_full | accept);

  hn_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | push_valid | move | (|slot_hazard)),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      slot_busy <= '0;
      slot_hazard <= '0;
      tail <= '0;
      head <= '0;
      push_count <= 6'd0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        slot_busy[j] <= (slot_busy[j] & ~(move & slot_head[j])) | slot_push[j];
        if (slot_push[j]) begin
          slot_hazard[j] <= push_hazard;
        end else begin
          slot_hazard[j] <= slot_hazard[j] & ~slot_passed[j];
        end
      end
      if (push_valid) begin
        tail <= (tail == POINTER_WIDTH'(SLOTS - 1)) ? '0 : tail + 1'b1;
      end
      if (move) begin
        head <= (head == POINTER_WIDTH'(SLOTS - 1)) ? '0 : head + 1'b1;
      end
      push_count <= push_count + 6'(push_valid);
    end
  end

  // output register
  assign out_full_next = move | (out_full & ~accept);
  assign out_hazard_next = move ? head_hazard : (out_hazard & ~out_passed);

  hn_clock_gate u_out_control_gate (
    .clk(clk),
    .enable(reset | move | out_full | accepted),
    .scan_en(scan_en),
    .gated_clk(out_control_clk)
  );

  always_ff @(posedge out_control_clk) begin
    if (reset) begin
      out_full <= 1'b0;
      out_hazard <= 1'b0;
      out_valid <= 1'b0;
      accepted <= 1'b0;
      accept_count <= 6'd0;
    end else begin
      out_full <= out_full_next;
      out_hazard <= out_hazard_next;
      out_valid <= out_full_next & ~out_hazard_next;
      accepted <= accept;
      accept_count <= accept_count + 6'(accept);
    end
  end

  hn_clock_gate u_out_data_gate (
    .clk(clk),
    .enable(move),
    .scan_en(scan_en),
    .gated_clk(out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_addr <= head_addr;
    out_snapshot <= head_snapshot;
    out_payload <= head_payload;
  end

endmodule
