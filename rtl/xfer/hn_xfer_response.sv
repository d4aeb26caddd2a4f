module hn_xfer_response #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0]            epoch,

  input  logic                  frs_valid,
  input  logic [6:0]            frs_entry,
  input  logic [63:0]           frs_tags,
  output logic                  frs_credit,

  output logic                  fetch_valid,
  output logic [4:0]            fetch_entry,
  output logic [63:0]           fetch_tags,
  input  logic [ENTRIES-1:0]    fetch_accept,
  output logic                  fetch_arrival_valid,
  output logic [1:0]            fetch_arrival_epoch,

  input  logic                  serve_valid,
  input  logic [ENTRIES-1:0]    serve_target,
  input  logic [63:0]           serve_block,

  input  logic [ENTRIES*2-1:0]  entry_line,
  input  logic [ENTRIES*12-1:0] entry_id,
  input  logic [ENTRIES*4-1:0]  entry_key,
  input  logic [ENTRIES*4-1:0]  entry_mask,
  input  logic [ENTRIES-1:0]    entry_check,

  output logic                  deliver_valid,
  output logic [4:0]            deliver_entry,
  output logic [15:0]           deliver_tags,

  output logic                  cmp_valid,
  output logic [11:0]           cmp_id,
  output logic                  cmp_pass,
  output logic [15:0]           cmp_tags,

  output logic                  ev_stale_fetch
);

  // port register, the response is kept in its entry in the next cycle
  logic       arrival_valid;
  logic [6:0] arrival_entry;
  logic       gated_clk_arrival_valid;
  logic       gated_clk_arrival;

  hn_clock_gate u_gate_arrival_valid (
    .clk(clk),
    .enable(reset | frs_valid | arrival_valid | ev_stale_fetch),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival_valid)
  );

  always_ff @(posedge gated_clk_arrival_valid) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      ev_stale_fetch <= 1'b0;
    end else begin
      arrival_valid <= frs_valid;
      ev_stale_fetch <= arrival_valid & (fetch_accept == '0);
    end
  end

  hn_clock_gate u_gate_arrival (
    .clk(clk),
    .enable(frs_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival)
  );

  always_ff @(posedge gated_clk_arrival) begin
    arrival_entry <= frs_entry;
    fetch_tags <= frs_tags;
  end

  assign fetch_valid = arrival_valid & (arrival_entry[6:5] == epoch);
  assign fetch_entry = arrival_entry[4:0];
  assign fetch_arrival_valid = arrival_valid;
  assign fetch_arrival_epoch = arrival_entry[6:5];

  hn_xfer_credit_return #(
    .SLOTS(8),
    .BITS(4),
    .FREED_BITS(1)
  ) u_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .freed(arrival_valid),
    .credit(frs_credit)
  );

  // delivery of a fetched block's line to one entry a cycle
  logic               target_valid;
  logic [ENTRIES-1:0] target;
  logic               gated_clk_target_valid;
  logic               gated_clk_target;

  hn_clock_gate u_gate_target_valid (
    .clk(clk),
    .enable(reset | serve_valid | target_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_target_valid)
  );

  always_ff @(posedge gated_clk_target_valid) begin
    if (reset) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= serve_valid;
    end
  end

  hn_clock_gate u_gate_target (
    .clk(clk),
    .enable(serve_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_target)
  );

  always_ff @(posedge gated_clk_target) begin
    target <= serve_target;
  end

  // request fields of the target
  logic [ENTRIES*23-1:0] entry_fields;
  logic [22:0]           fields;
  logic [1:0]            request_line;
  logic [11:0]           request_id;
  logic [3:0]            request_key;
  logic [3:0]            request_mask;
  logic                  request_check;
  logic [4:0]            target_index;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fields
    assign entry_fields[23*e +: 23] = {entry_line[2*e +: 2], entry_id[12*e +: 12], entry_key[4*e +: 4],
                                       entry_mask[4*e +: 4], entry_check[e]};
  end

  hn_xfer_select #(
    .WIDTH(23),
    .COUNT(ENTRIES)
  ) u_select_fields (
    .select(target),
    .data(entry_fields),
    .result(fields)
  );

  assign {request_line, request_id, request_key, request_mask, request_check} = fields;

  hn_xfer_encode #(
    .WIDTH(ENTRIES),
    .BITS(5)
  ) u_encode_target (
    .onehot(target),
    .index(target_index)
  );

  // line tags and the check result
  logic [15:0] line_tags;
  logic        pass;

  assign line_tags = serve_block[16*request_line +: 16];

  always_comb begin
    pass = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (request_mask[g] & (line_tags[4*g +: 4] != request_key)) begin
        pass = 1'b0;
      end
    end
  end

  // the answer register also carries the tags into the entry
  logic gated_clk_answer_valid;
  logic gated_clk_answer;

  hn_clock_gate u_gate_answer_valid (
    .clk(clk),
    .enable(reset | target_valid | deliver_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_answer_valid)
  );

  always_ff @(posedge gated_clk_answer_valid) begin
    if (reset) begin
      deliver_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      deliver_valid <= target_valid;
      cmp_valid <= target_valid & request_check;
    end
  end

  hn_clock_gate u_gate_answer (
    .clk(clk),
    .enable(reset | target_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_answer)
  );

  always_ff @(posedge gated_clk_answer) begin
    if (reset) begin
      deliver_entry <= 5'd0;
      cmp_id <= 12'd0;
      cmp_pass <= 1'b0;
      cmp_tags <= 16'd0;
    end else begin
      deliver_entry <= target_index;
      cmp_id <= request_id;
      cmp_pass <= pass;
      cmp_tags <= line_tags;
    end
  end

  assign deliver_tags = cmp_tags;

endmodule
