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

  // the two output entries are the last of the DEPTH entries
  localparam int SLOTS = DEPTH - 2;
  localparam int POINTER_WIDTH = $clog2(SLOTS);

  // the read select is kept in one register per group of port bits, so
  // that no select net spans the port, and each copy keeps its own copy of
  // out_valid, so that out_ready reaches it without passing the control
  localparam int PORT_WIDTH = 42 + PAYLOAD_WIDTH;
  localparam int GROUP = 32;
  localparam int COPIES = (PORT_WIDTH + GROUP - 1) / GROUP;

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_hazard;
  logic [SLOTS-1:0][41:0] slot_addr;
  logic [SLOTS-1:0][5:0] slot_snapshot;
  logic [SLOTS-1:0][PAYLOAD_WIDTH-1:0] slot_payload;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH-1:0] head;
  logic [1:0] stage_busy;
  logic [1:0] stage_hazard;
  logic [1:0][41:0] stage_addr;
  logic [1:0][41:0] stage_port_addr;
  logic [1:0][5:0] stage_snapshot;
  logic [1:0][PAYLOAD_WIDTH-1:0] stage_payload;
  logic stage_write;
  logic stage_read;
  logic [COPIES-1:0] read_copy;
  logic [COPIES-1:0] valid_copy;
  logic [1:0][PORT_WIDTH-1:0] stage_port;
  logic [PORT_WIDTH-1:0] port_data;
  logic accepted;

  logic push_hazard;
  logic [5:0] push_snapshot;
  logic [SLOTS-1:0] slot_push;
  logic [SLOTS-1:0] slot_head;
  logic [SLOTS-1:0] slot_passed;
  logic [1:0] stage_passed;
  logic [1:0] stage_load;
  logic [1:0] stage_leave;
  logic [1:0] stage_busy_next;
  logic [1:0] stage_hazard_next;
  logic [1:0] stage_sendable;
  logic accept;
  logic move;
  logic head_hazard;
  logic [5:0] head_snapshot;
  logic [41:0] head_addr;
  logic [PAYLOAD_WIDTH-1:0] head_payload;
  logic control_clk;
  logic stage_control_clk;

  for (genvar j = 0; j < SLOTS; j++) begin : gen_export
    assign entry_addr[j] = slot_addr[j];
    assign entry_waiting[j] = slot_busy[j];
  end

  for (genvar k = 0; k < 2; k++) begin : gen_stage_export
    assign entry_addr[SLOTS + k] = stage_addr[k];
    assign entry_waiting[SLOTS + k] = stage_busy[k];
  end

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

  for (genvar k = 0; k < 2; k++) begin : gen_stage_state
    assign stage_passed[k] = other_accept_count == stage_snapshot[k];
  end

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

  // the move into the output stage looks only at registered occupancy, so
  // out_ready reaches the read side's few control bits and no gate enable
  assign move = slot_busy[head] & ~(&stage_busy);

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

  // output entries
  // The port takes its address from a copy of its own, because the entry's
  // address also feeds the hazard compare beside the slots, and placement
  // put the register there, a die height from the port. The copy has a
  // clock gate of its own, or synthesis merges the two registers again.
  for (genvar k = 0; k < 2; k++) begin : gen_stage
    logic stage_clk;
    logic port_clk;
    logic [41:0] addr;
    logic [41:0] port_addr;
    logic [5:0] snapshot;
    logic [PAYLOAD_WIDTH-1:0] payload;

    assign stage_load[k] = move & (stage_write == 1'(k));

    hn_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    hn_clock_gate u_port_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .scan_en(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge stage_clk) begin
      addr <= head_addr;
      snapshot <= head_snapshot;
      payload <= head_payload;
    end

    always_ff @(posedge port_clk) begin
      port_addr <= head_addr;
    end

    assign stage_addr[k] = addr;
    assign stage_port_addr[k] = port_addr;
    assign stage_snapshot[k] = snapshot;
    assign stage_payload[k] = payload;
  end

  // output stage control
  // out_ready arrives late, so it only selects between next states already
  // formed from registered state
  assign accept = out_valid & out_ready;

  for (genvar k = 0; k < 2; k++) begin : gen_stage_next
    assign stage_leave[k] = accept & (stage_read == 1'(k));
    assign stage_busy_next[k] = stage_load[k] | (stage_busy[k] & ~stage_leave[k]);
    assign stage_hazard_next[k] = stage_load[k] ? head_hazard : (stage_hazard[k] & ~stage_passed[k]);
    assign stage_sendable[k] = (stage_load[k] | stage_busy[k]) & ~stage_hazard_next[k];
  end

  hn_clock_gate u_stage_control_gate (
    .clk(clk),
    .enable(reset | move | (|stage_busy) | accepted),
    .scan_en(scan_en),
    .gated_clk(stage_control_clk)
  );

  always_ff @(posedge stage_control_clk) begin
    if (reset) begin
      stage_busy <= '0;
      stage_hazard <= '0;
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      read_copy <= '0;
      valid_copy <= '0;
      out_valid <= 1'b0;
      accepted <= 1'b0;
      accept_count <= 6'd0;
    end else begin
      stage_busy <= stage_busy_next;
      stage_hazard <= stage_hazard_next;
      stage_write <= stage_write ^ move;
      stage_read <= stage_read ^ accept;
      for (int c = 0; c < COPIES; c++) begin
        read_copy[c] <= read_copy[c] ^ (valid_copy[c] & out_ready);
        valid_copy[c] <= (valid_copy[c] & out_ready) ? stage_sendable[~stage_read] : stage_sendable[stage_read];
      end
      out_valid <= accept ? stage_sendable[~stage_read] : stage_sendable[stage_read];
      accepted <= accept;
      if (accept) begin
        accept_count <= accept_count + 6'd1;
      end
    end
  end

  // port
  assign stage_port[0] = {stage_payload[0], stage_port_addr[0]};
  assign stage_port[1] = {stage_payload[1], stage_port_addr[1]};

  for (genvar b = 0; b < PORT_WIDTH; b++) begin : gen_port
    assign port_data[b] = read_copy[b / GROUP] ? stage_port[1][b] : stage_port[0][b];
  end

  assign out_addr = port_data[41:0];
  assign out_payload = port_data[PORT_WIDTH-1:42];

endmodule
