module hn_xfer_sender #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [ENTRIES-1:0]    serve_want,
  input  logic [ENTRIES-1:0]    fill_want,
  input  logic [ENTRIES-1:0]    serve_candidate,
  input  logic [ENTRIES*40-1:0] entry_block,
  input  logic [ENTRIES*64-1:0] entry_fill_tags,
  input  logic [3:0]            victim_free,

  input  logic                  merge_send,
  input  logic [4:0]            merge_entry,
  input  logic [39:0]           merge_block,
  input  logic [1:0]            merge_line,
  input  logic [15:0]           merge_tags,
  input  logic [3:0]            merge_mask,
  output logic [3:0]            credit_ok,

  output logic [ENTRIES-1:0]    commit_take,
  output logic [ENTRIES-1:0]    fill_take,
  output logic                  serve_empty,
  output logic [4:0]            serve_entry,
  output logic [ENTRIES-1:0]    serve_claim,
  output logic                  serve_valid,

  output logic                  fill_pick_valid,
  output logic [1:0]            fill_pick_slice,
  output logic [4:0]            fill_pick_entry,

  output logic [3:0]            trk_valid,
  output logic [1:0]            trk_op,
  output logic [4:0]            trk_entry,
  output logic [7:0]            trk_set,
  output logic [29:0]           trk_tag,
  output logic [1:0]            trk_line,
  output logic [3:0]            trk_mask,
  output logic [63:0]           trk_tags,
  input  logic [3:0]            trk_credit
);

  localparam logic [1:0] OP_FILL = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;

  // slice queue credits, four slots each, with the last cycle's operation taken off late
  logic [3:0]  credit_q;
  logic [11:0] credits;
  logic [3:0]  sent_slice;
  logic [3:0]  sent_slice_q;
  logic        gated_clk_credit;

  for (genvar s = 0; s < 4; s++) begin : g_credit_ok
    assign credit_ok[s] = credits[3*s +: 3] > 3'(sent_slice_q[s]);
  end

  hn_clock_gate u_gate_credit (
    .clk(clk),
    .enable(reset | (trk_credit != 4'd0) | (credit_q != 4'd0) | (sent_slice != 4'd0) | (sent_slice_q != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_credit)
  );

  always_ff @(posedge gated_clk_credit) begin
    if (reset) begin
      credit_q <= 4'd0;
      sent_slice_q <= 4'd0;
      credits <= 12'd0;
    end else begin
      credit_q <= trk_credit;
      sent_slice_q <= sent_slice;
      for (int s = 0; s < 4; s++) begin
        credits[3*s +: 3] <= credits[3*s +: 3] + 3'(credit_q[s]) - 3'(sent_slice_q[s]);
      end
    end
  end

  // entries that can use the fetched block now: a fill, or tags for a request that shares the fetch
  logic [ENTRIES-1:0] fill_ok;
  logic [ENTRIES-1:0] request;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_request
    logic [1:0] slice;

    assign slice = entry_block[40*e+5 +: 2];
    assign fill_ok[e] = fill_want[e] & victim_free[slice] & credit_ok[slice];
    assign request[e] = serve_want[e] | fill_ok[e];
  end

  // the pick works on requests one cycle old, so the entries picked in the last two cycles
  // are left out, and the commit checks the pick against the state then
  logic [ENTRIES-1:0] request_q;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] grant;
  logic [4:0]         grant_index;
  logic               any_request;
  logic               progress;
  logic               send_valid;
  logic               previous_valid;
  logic [ENTRIES-1:0] send_select;
  logic [4:0]         send_entry;
  logic [ENTRIES-1:0] previous_select;
  logic               gated_clk_request;
  logic               gated_clk_send_valid;
  logic               gated_clk_send;

  hn_clock_gate u_gate_request (
    .clk(clk),
    .enable(reset | (request != '0) | (request_q != '0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_request)
  );

  always_ff @(posedge gated_clk_request) begin
    if (reset) begin
      request_q <= '0;
    end else begin
      request_q <= request;
    end
  end

  assign blocked = (send_select & {ENTRIES{send_valid}}) | (previous_select & {ENTRIES{previous_valid}});
  assign any_request = (request_q & ~blocked) != '0;

  hn_xfer_pick_next #(
    .WIDTH(ENTRIES)
  ) u_pick (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(request_q & ~blocked),
    .grant(grant),
    .advance(progress),
    .served(send_select)
  );

  hn_xfer_encode #(
    .WIDTH(ENTRIES),
    .BITS(5)
  ) u_encode_grant (
    .onehot(grant),
    .index(grant_index)
  );

  hn_clock_gate u_gate_send_valid (
    .clk(clk),
    .enable(reset | any_request | send_valid | previous_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_send_valid)
  );

  always_ff @(posedge gated_clk_send_valid) begin
    if (reset) begin
      send_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      send_valid <= any_request;
      previous_valid <= send_valid;
    end
    previous_select <= send_select;
  end

  hn_clock_gate u_gate_send (
    .clk(clk),
    .enable(any_request),
    .scan_en(scan_en),
    .gated_clk(gated_clk_send)
  );

  always_ff @(posedge gated_clk_send) begin
    send_select <= grant;
    send_entry <= grant_index;
  end

  assign serve_entry = send_entry;

  // fields of the picked entry
  localparam int FIELDS = 40 + 64;

  logic [ENTRIES*FIELDS-1:0] entry_fields;
  logic [FIELDS-1:0]         fields;
  logic [39:0]               block;
  logic [63:0]               block_tags;
  logic [1:0]                send_slice;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fields
    assign entry_fields[FIELDS*e +: FIELDS] = {entry_block[40*e +: 40], entry_fill_tags[64*e +: 64]};
  end

  hn_xfer_select #(
    .WIDTH(FIELDS),
    .COUNT(ENTRIES)
  ) u_select_fields (
    .select(send_select),
    .data(entry_fields),
    .result(fields)
  );

  assign {block, block_tags} = fields;
  assign send_slice = block[6:5];

  // commit, which a snoop merge sent in the same cycle defers
  logic committing;
  logic fill_now;
  logic sent;

  assign committing = send_valid & ~merge_send & ((send_select & (serve_want | fill_want)) != '0);
  assign fill_now = committing & ((send_select & fill_ok) != '0);
  assign sent = fill_now | merge_send;

  // the turn passes only on a fill or a serve, so a pick that finds its slot taken keeps its place
  assign progress = committing & ((send_select & (serve_want | fill_ok)) != '0);

  assign commit_take = send_select & {ENTRIES{committing}};
  assign fill_take = send_select & {ENTRIES{fill_now}};
  assign fill_pick_valid = fill_now;
  assign fill_pick_slice = send_slice;
  assign fill_pick_entry = send_entry;

  // one request that shares the block gets its tags
  logic [ENTRIES-1:0] serve_grant;

  hn_xfer_pick_next #(
    .WIDTH(ENTRIES)
  ) u_pick_serve (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(serve_candidate),
    .grant(serve_grant),
    .advance(serve_valid),
    .served(serve_grant)
  );

  assign serve_empty = serve_candidate == '0;
  assign serve_claim = serve_grant & {ENTRIES{committing}};
  assign serve_valid = committing & ~serve_empty;

  // tracker operation
  logic [1:0]  slice;
  logic [39:0] op_block;

  assign op_block = merge_send ? merge_block : block;
  assign slice = op_block[6:5];
  assign sent_slice = sent ? (4'd1 << slice) : 4'd0;

  logic gated_clk_valid;
  logic gated_clk_op;
  logic gated_clk_tags;

  hn_clock_gate u_gate_valid (
    .clk(clk),
    .enable(reset | sent | (trk_valid != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_valid)
  );

  always_ff @(posedge gated_clk_valid) begin
    if (reset) begin
      trk_valid <= 4'd0;
    end else begin
      trk_valid <= sent_slice;
    end
  end

  hn_clock_gate u_gate_op (
    .clk(clk),
    .enable(reset | sent),
    .scan_en(scan_en),
    .gated_clk(gated_clk_op)
  );

  always_ff @(posedge gated_clk_op) begin
    if (reset) begin
      trk_op <= 2'd0;
      trk_entry <= 5'd0;
      trk_set <= 8'd0;
      trk_tag <= 30'd0;
      trk_line <= 2'd0;
      trk_mask <= 4'd0;
    end else begin
      trk_op <= merge_send ? OP_MERGE : OP_FILL;
      trk_entry <= merge_send ? merge_entry : send_entry;
      trk_set <= op_block[14:7];
      trk_tag <= {op_block[39:15], op_block[4:0]};
      trk_line <= merge_line & {2{merge_send}};
      trk_mask <= merge_mask & {4{merge_send}};
    end
  end

  // the tags register also holds the block for the delivery in the next cycle
  hn_clock_gate u_gate_tags (
    .clk(clk),
    .enable(reset | committing | merge_send),
    .scan_en(scan_en),
    .gated_clk(gated_clk_tags)
  );

  always_ff @(posedge gated_clk_tags) begin
    if (reset) begin
      trk_tags <= 64'd0;
    end else begin
      trk_tags <= merge_send ? {48'd0, merge_tags} : block_tags;
    end
  end

endmodule
