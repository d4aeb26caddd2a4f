module hn_xfer_tracker #(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic                   scan_en,
  input  logic [1:0]             epoch,

  input  logic                   nrq_valid,
  input  logic                   nrq_check,
  input  logic [4:0]             nrq_entry,
  input  logic [11:0]            nrq_id,
  input  logic [41:0]            nrq_addr,
  input  logic [3:0]             nrq_key,
  input  logic [3:0]             nrq_mask,

  input  logic [3:0]             res_valid,
  input  logic [3:0]             res_check,
  input  logic [19:0]            res_entry,
  input  logic [63:0]            res_tags,

  input  logic                   snoop_valid,
  input  logic [4:0]             snoop_entry,
  input  logic [15:0]            snoop_tags,
  input  logic [3:0]             snoop_granules,

  input  logic                   line_valid,
  input  logic [4:0]             line_entry,
  input  logic [2:0]             line_snoops,
  input  logic [ENTRIES-1:0]     staged_take,
  input  logic [ENTRIES-1:0]     read_take,
  input  logic [ENTRIES-1:0]     sent_take,

  input  logic                   fetch_valid,
  input  logic [4:0]             fetch_entry,
  input  logic [63:0]            fetch_tags,
  input  logic                   fetch_leave,
  input  logic [4:0]             fetch_leave_entry,
  input  logic                   deliver_valid,
  input  logic [4:0]             deliver_entry,
  input  logic [15:0]            deliver_tags,

  input  logic [ENTRIES-1:0]     miss_take,
  input  logic                   miss_join,
  input  logic [4:0]             miss_owner,
  input  logic [ENTRIES-1:0]     join_take,
  input  logic [ENTRIES-1:0]     fill_done_take,

  input  logic [ENTRIES-1:0]     commit_take,
  input  logic [ENTRIES-1:0]     fill_take,
  input  logic                   serve_empty,
  input  logic [4:0]             serve_entry,
  input  logic [ENTRIES-1:0]     serve_claim,

  input  logic [ENTRIES-1:0]     merge_pick,
  input  logic [ENTRIES-1:0]     merge_done_take,
  input  logic [ENTRIES-1:0]     merge_sent_take,

  input  logic                   fetch_arrival_valid,
  input  logic [1:0]             fetch_arrival_epoch,
  input  logic                   snoop_arrival_valid,
  input  logic [1:0]             snoop_arrival_epoch,
  input  logic                   rd_valid,
  input  logic [6:0]             rd_entry,
  input  logic [2:0]             rd_snoops,

  output logic                   tok_valid,
  output logic [4:0]             tok_entry,

  output logic [ENTRIES-1:0]     check,
  output logic [ENTRIES*42-1:0]  addr,
  output logic [ENTRIES*12-1:0]  id,
  output logic [ENTRIES*4-1:0]   key,
  output logic [ENTRIES*4-1:0]   mask,
  output logic [ENTRIES*16-1:0]  tags,
  output logic [ENTRIES*4-1:0]   snoop_mask,
  output logic [ENTRIES*64-1:0]  fill_tags,
  output logic [ENTRIES-1:0]     fetching,
  output logic [ENTRIES-1:0]     fetch_accept,
  output logic [ENTRIES-1:0]     serve_want,
  output logic [ENTRIES-1:0]     fill_want,
  output logic [ENTRIES-1:0]     serve_candidate,
  output logic [ENTRIES-1:0]     merge_ready,
  output logic [ENTRIES-1:0]     read_ready,
  output logic [ENTRIES-1:0]     snoop_accept,
  output logic [ENTRIES-1:0]     line_accept,
  output logic [ENTRIES-1:0]     line_complete,
  output logic [3:0]             line_extra
);

  // new requests
  logic        alloc_valid;
  logic        nrq_check_q;
  logic [4:0]  nrq_entry_q;
  logic [11:0] nrq_id_q;
  logic [41:0] nrq_addr_q;
  logic [3:0]  nrq_key_q;
  logic [3:0]  nrq_mask_q;
  logic        gated_clk_nrq_valid;
  logic        gated_clk_nrq;

  hn_clock_gate u_gate_nrq_valid (
    .clk(clk),
    .enable(reset | nrq_valid | alloc_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_nrq_valid)
  );

  always_ff @(posedge gated_clk_nrq_valid) begin
    if (reset) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= nrq_valid;
    end
  end

  hn_clock_gate u_gate_nrq (
    .clk(clk),
    .enable(nrq_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_nrq)
  );

  always_ff @(posedge gated_clk_nrq) begin
    nrq_check_q <= nrq_check;
    nrq_entry_q <= nrq_entry;
    nrq_id_q <= nrq_id;
    nrq_addr_q <= nrq_addr;
    nrq_key_q <= nrq_key;
    nrq_mask_q <= nrq_mask;
  end

  // slice hits, taken every cycle
  logic [3:0]  res_valid_q;
  logic [3:0]  res_check_q;
  logic [19:0] res_entry_q;
  logic [63:0] res_tags_q;
  logic        gated_clk_res_valid;
  logic        gated_clk_res;

  hn_clock_gate u_gate_res_valid (
    .clk(clk),
    .enable(reset | (res_valid != 4'd0) | (res_valid_q != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_res_valid)
  );

  always_ff @(posedge gated_clk_res_valid) begin
    if (reset) begin
      res_valid_q <= 4'd0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  hn_clock_gate u_gate_res (
    .clk(clk),
    .enable(res_valid != 4'd0),
    .scan_en(scan_en),
    .gated_clk(gated_clk_res)
  );

  always_ff @(posedge gated_clk_res) begin
    res_check_q <= res_check;
    res_entry_q <= res_entry;
    res_tags_q <= res_tags;
  end

  // fetches that left on mesh_req_out
  // reset is the top's reset one cycle late, so it marks a FETCH that the top's reset held back at the port
  logic       left_valid;
  logic       left;
  logic [4:0] left_entry;
  logic       gated_clk_left_valid;
  logic       gated_clk_left;

  hn_clock_gate u_gate_left_valid (
    .clk(clk),
    .enable(reset | fetch_leave | left_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_left_valid)
  );

  always_ff @(posedge gated_clk_left_valid) begin
    if (reset) begin
      left_valid <= 1'b0;
    end else begin
      left_valid <= fetch_leave;
    end
  end

  hn_clock_gate u_gate_left (
    .clk(clk),
    .enable(fetch_leave),
    .scan_en(scan_en),
    .gated_clk(gated_clk_left)
  );

  always_ff @(posedge gated_clk_left) begin
    left_entry <= fetch_leave_entry;
  end

  assign left = left_valid & ~reset;

  // lines from the L3 with their whole entry number
  logic       arrival_line_valid;
  logic [6:0] arrival_line_entry;
  logic [2:0] arrival_line_snoops;
  logic       gated_clk_arrival_line_valid;
  logic       gated_clk_arrival_line;

  hn_clock_gate u_gate_arrival_line_valid (
    .clk(clk),
    .enable(reset | rd_valid | arrival_line_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival_line_valid)
  );

  always_ff @(posedge gated_clk_arrival_line_valid) begin
    if (reset) begin
      arrival_line_valid <= 1'b0;
    end else begin
      arrival_line_valid <= rd_valid;
    end
  end

  hn_clock_gate u_gate_arrival_line (
    .clk(clk),
    .enable(rd_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival_line)
  );

  always_ff @(posedge gated_clk_arrival_line) begin
    arrival_line_entry <= rd_entry;
    arrival_line_snoops <= rd_snoops;
  end

  // cycles since the reset
  // the L3 delivers the lines that a reset held back within 48 cycles after it ends, so a READ still
  // without its line after 64 cycles never had its command accepted and owes nothing
  logic [5:0] line_window;
  logic       line_window_open;
  logic       gated_clk_line_window;

  assign line_window_open = line_window != 6'd63;

  hn_clock_gate u_gate_line_window (
    .clk(clk),
    .enable(reset | line_window_open),
    .scan_en(scan_en),
    .gated_clk(gated_clk_line_window)
  );

  always_ff @(posedge gated_clk_line_window) begin
    if (reset) begin
      line_window <= 6'd0;
    end else begin
      line_window <= line_window + 6'd1;
    end
  end

  // free entries handed to the top, one a cycle
  logic [ENTRIES-1:0] token_pending;
  logic [ENTRIES-1:0] draining;
  logic [ENTRIES-1:0] token_request;
  logic [ENTRIES-1:0] token_grant;
  logic [4:0]         token_grant_index;
  logic               gated_clk_token;

  assign token_request = token_pending & ~draining;

  hn_xfer_pick_first #(
    .WIDTH(ENTRIES)
  ) u_pick_token (
    .request(token_request),
    .grant(token_grant)
  );

  hn_xfer_encode #(
    .WIDTH(ENTRIES),
    .BITS(5)
  ) u_encode_token (
    .onehot(token_grant),
    .index(token_grant_index)
  );

  hn_clock_gate u_gate_token (
    .clk(clk),
    .enable(reset | (token_request != '0) | tok_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_token)
  );

  always_ff @(posedge gated_clk_token) begin
    if (reset) begin
      tok_valid <= 1'b0;
      tok_entry <= 5'd0;
    end else begin
      tok_valid <= token_request != '0;
      tok_entry <= token_grant_index;
    end
  end

  // entries
  logic [ENTRIES*4-1:0] line_extra_each;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [3:0]  res_select;
    logic [15:0] res_line_tags;

    for (genvar s = 0; s < 4; s++) begin : g_res
      assign res_select[s] = res_valid_q[s] & (res_entry_q[5*s +: 5] == 5'(e));
    end

    always_comb begin
      res_line_tags = '0;
      for (int s = 0; s < 4; s++) begin
        res_line_tags = res_line_tags | (res_tags_q[16*s +: 16] & {16{res_select[s]}});
      end
    end

    hn_xfer_entry #(
      .INDEX(e)
    ) u_entry (
      .clk(clk),
      .reset(reset),
      .clear(clear),
      .scan_en(scan_en),
      .epoch(epoch),
      .alloc_take(alloc_valid & (nrq_entry_q == 5'(e))),
      .alloc_check(nrq_check_q),
      .alloc_id(nrq_id_q),
      .alloc_addr(nrq_addr_q),
      .alloc_key(nrq_key_q),
      .alloc_mask(nrq_mask_q),
      .res_take(res_select != 4'd0),
      .res_check((res_select & res_check_q) != 4'd0),
      .res_tags(res_line_tags),
      .snoop_take(snoop_valid & (snoop_entry == 5'(e))),
      .snoop_tags(snoop_tags),
      .snoop_granules(snoop_granules),
      .line_take(line_valid & (line_entry == 5'(e))),
      .line_snoops(line_snoops),
      .staged_take(staged_take[e]),
      .read_take(read_take[e]),
      .sent_take(sent_take[e]),
      .fetch_take(fetch_valid & (fetch_entry == 5'(e))),
      .fetch_tags(fetch_tags),
      .fetch_left(left & (left_entry == 5'(e))),
      .deliver_take(deliver_valid & (deliver_entry == 5'(e))),
      .deliver_tags(deliver_tags),
      .miss_take(miss_take[e]),
      .miss_join(miss_join),
      .miss_owner(miss_owner),
      .join_take(join_take[e]),
      .fill_done_take(fill_done_take[e]),
      .commit_take(commit_take[e]),
      .fill_take(fill_take[e]),
      .serve_empty(serve_empty),
      .serve_entry(serve_entry),
      .serve_claim(serve_claim[e]),
      .merge_pick(merge_pick[e]),
      .merge_done_take(merge_done_take[e]),
      .merge_sent_take(merge_sent_take[e]),
      .token_take(token_grant[e]),
      .fetch_arrival(fetch_arrival_valid & (fetch_entry == 5'(e))),
      .fetch_arrival_epoch(fetch_arrival_epoch),
      .snoop_arrival(snoop_arrival_valid & (snoop_entry == 5'(e))),
      .snoop_arrival_epoch(snoop_arrival_epoch),
      .line_arrival(arrival_line_valid & (arrival_line_entry[4:0] == 5'(e))),
      .line_arrival_epoch(arrival_line_entry[6:5]),
      .line_arrival_snoops(arrival_line_snoops),
      .line_window_open(line_window_open),
      .check(check[e]),
      .addr(addr[42*e +: 42]),
      .id(id[12*e +: 12]),
      .key(key[4*e +: 4]),
      .mask(mask[4*e +: 4]),
      .tags(tags[16*e +: 16]),
      .snoop_mask(snoop_mask[4*e +: 4]),
      .fill_tags(fill_tags[64*e +: 64]),
      .token_pending(token_pending[e]),
      .draining(draining[e]),
      .fetching(fetching[e]),
      .fetch_accept(fetch_accept[e]),
      .serve_want(serve_want[e]),
      .fill_want(fill_want[e]),
      .serve_candidate(serve_candidate[e]),
      .merge_ready(merge_ready[e]),
      .read_ready(read_ready[e]),
      .snoop_accept(snoop_accept[e]),
      .line_accept(line_accept[e]),
      .line_complete(line_complete[e]),
      .line_extra(line_extra_each[4*e +: 4])
    );
  end

  always_comb begin
    line_extra = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_extra = line_extra | line_extra_each[4*e +: 4];
    end
  end

endmodule
