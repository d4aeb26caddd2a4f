module hn_rsp_arbiter (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [3:0] res_valid,
  input  logic [3:0] res_check,
  input  logic [3:0][11:0] res_id,
  input  logic [3:0] res_pass,
  input  logic [3:0][15:0] res_tags,
  input  logic cmp_valid,
  input  logic [11:0] cmp_id,
  input  logic cmp_pass,
  input  logic [15:0] cmp_tags,
  output logic select_valid,
  output logic [28:0] select_answer
);

  localparam int SOURCES = 5;
  localparam int DEPTH = 16;
  localparam int WIDTH = 29;

  logic [SOURCES-1:0] incoming_valid;
  logic [SOURCES-1:0][WIDTH-1:0] incoming_answer;
  logic [SOURCES-1:0] arrival_valid;
  logic [SOURCES-1:0][WIDTH-1:0] arrival_answer;
  logic arrival_clk;

  logic [DEPTH-1:0][WIDTH-1:0] slot_answer;
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic queue_busy;
  logic earlier;
  logic [SOURCES-1:0] first;
  logic [SOURCES-1:0] enqueue;
  logic [SOURCES-1:0][3:0] position;
  logic [2:0] enqueued;
  logic [DEPTH-1:0] slot_load;
  logic [DEPTH-1:0][WIDTH-1:0] slot_next;
  logic [WIDTH-1:0] first_answer;
  logic [WIDTH-1:0] head_answer;
  logic pointer_clk;

  // arbitration register, edge 7
  for (genvar k = 0; k < 4; k++) begin : gen_slice_source
    assign incoming_valid[k] = res_valid[k] & res_check[k];
    assign incoming_answer[k] = {res_id[k], res_pass[k], res_tags[k]};
  end

  assign incoming_valid[4] = cmp_valid;
  assign incoming_answer[4] = {cmp_id, cmp_pass, cmp_tags};

  hn_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(reset | (|incoming_valid) | (|arrival_valid)),
    .scan_en(scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (reset) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= incoming_valid;
    end
  end

  for (genvar k = 0; k < SOURCES; k++) begin : gen_arrival
    logic answer_clk;
    logic [WIDTH-1:0] answer;

    hn_clock_gate u_answer_gate (
      .clk(clk),
      .enable(incoming_valid[k]),
      .scan_en(scan_en),
      .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer <= incoming_answer[k];
    end

    assign arrival_answer[k] = answer;
  end

  // queued answers leave before new ones
  assign queue_busy = count != 5'd0;

  always_comb begin
    earlier = 1'b0;
    for (int k = 0; k < SOURCES; k++) begin
      first[k] = arrival_valid[k] & ~earlier;
      earlier = earlier | arrival_valid[k];
    end
  end

  assign enqueue = arrival_valid & ~(first & {SOURCES{~queue_busy}});

  always_comb begin
    enqueued = 3'd0;
    for (int k = 0; k < SOURCES; k++) begin
      position[k] = tail + 4'(enqueued);
      enqueued = enqueued + 3'(enqueue[k]);
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      slot_load[j] = 1'b0;
      slot_next[j] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        if (enqueue[k] && (position[k] == 4'(j))) begin
          slot_load[j] = 1'b1;
        end
        slot_next[j] = slot_next[j] | ({WIDTH{enqueue[k] && (position[k] == 4'(j))}} & arrival_answer[k]);
      end
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : gen_slot
    logic slot_clk;
    logic [WIDTH-1:0] answer;

    hn_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[j]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      answer <= slot_next[j];
    end

    assign slot_answer[j] = answer;
  end

  hn_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(reset | queue_busy | (|enqueue)),
    .scan_en(scan_en),
    .gated_clk(pointer_clk)
  );

  // the request credits hold the answers in flight to DEPTH, so the queue
  // cannot overflow
  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      head <= head + 4'(queue_busy);
      tail <= tail + 4'(enqueued);
      count <= count + 5'(enqueued) - 5'(queue_busy);
    end
  end

  always_comb begin
    first_answer = '0;
    for (int k = 0; k < SOURCES; k++) begin
      first_answer = first_answer | ({WIDTH{first[k]}} & arrival_answer[k]);
    end
  end

  always_comb begin
    head_answer = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head_answer = head_answer | ({WIDTH{head == 4'(j)}} & slot_answer[j]);
    end
  end

  assign select_valid = queue_busy | (|arrival_valid);
  assign select_answer = queue_busy ? head_answer : first_answer;

endmodule
