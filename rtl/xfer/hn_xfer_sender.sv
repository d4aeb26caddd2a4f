module hn_xfer_sender #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [ENTRIES-1:0]    fill_request,
  input  logic [ENTRIES-1:0]    fetch_merge_request,
  input  logic [ENTRIES*2-1:0]  fetch_merge_line,
  input  logic [ENTRIES-1:0]    snoop_merge_request,
  input  logic [ENTRIES-1:0]    lookup_request,
  input  logic [ENTRIES*42-1:0] entry_addr,
  input  logic [ENTRIES*12-1:0] entry_id,
  input  logic [ENTRIES-1:0]    entry_check,
  input  logic [ENTRIES*4-1:0]  entry_key,
  input  logic [ENTRIES*4-1:0]  entry_mask,
  input  logic [ENTRIES*16-1:0] entry_tags,
  input  logic [ENTRIES*4-1:0]  entry_snoop_mask,
  input  logic [ENTRIES*64-1:0] entry_fill_tags,
  input  logic [3:0]            victim_free,

  output logic [ENTRIES-1:0]    pick_fill,
  output logic [ENTRIES-1:0]    pick_fetch_merge,
  output logic [ENTRIES-1:0]    pick_snoop_merge,
  output logic [ENTRIES-1:0]    pick_lookup,
  output logic [1:0]            pick_merge_line,
  output logic                  fill_pick_valid,
  output logic [1:0]            fill_pick_slice,
  output logic [4:0]            fill_pick_entry,

  output logic [3:0]            trk_valid,
  output logic [1:0]            trk_op,
  output logic [4:0]            trk_entry,
  output logic [11:0]           trk_id,
  output logic                  trk_check,
  output logic [7:0]            trk_set,
  output logic [29:0]           trk_tag,
  output logic [1:0]            trk_line,
  output logic [3:0]            trk_key,
  output logic [3:0]            trk_mask,
  output logic [63:0]           trk_tags,
  input  logic [3:0]            trk_credit
);

  // slice queue credits, four slots each
  logic [3:0]  credit_q;
  logic [11:0] credits;
  logic [3:0]  credit_ok;
  logic [3:0]  picked_slice;
  logic        gated_clk_credit;

  for (genvar s = 0; s < 4; s++) begin : g_credit_ok
    assign credit_ok[s] = credits[3*s +: 3] != 3'd0;
  end

  hn_clock_gate u_gate_credit (
    .clk(clk),
    .enable(reset | (trk_credit != 4'd0) | (credit_q != 4'd0) | (picked_slice != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_credit)
  );

  always_ff @(posedge gated_clk_credit) begin
    if (reset) begin
      credit_q <= 4'd0;
      credits <= 12'd0;
    end else begin
      credit_q <= trk_credit;
      for (int s = 0; s < 4; s++) begin
        credits[3*s +: 3] <= credits[3*s +: 3] + 3'(credit_q[s]) - 3'(picked_slice[s]);
      end
    end
  end

  // operations each entry can send now, fills and merges ahead of lookups so that a
  // woken lookup sees every merge
  logic [ENTRIES-1:0]   entry_fill;
  logic [ENTRIES-1:0]   entry_fetch_merge;
  logic [ENTRIES-1:0]   entry_snoop_merge;
  logic [ENTRIES-1:0]   entry_lookup;
  logic [ENTRIES*2-1:0] entry_slice;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_class
    logic [1:0] slice;
    logic       ok;

    assign slice = entry_addr[42*e+7 +: 2];
    assign entry_slice[2*e +: 2] = slice;
    assign ok = credit_ok[slice];
    assign entry_fill[e] = ok & fill_request[e] & victim_free[slice];
    assign entry_fetch_merge[e] = ok & ~entry_fill[e] & fetch_merge_request[e];
    assign entry_snoop_merge[e] = ok & ~entry_fill[e] & ~fetch_merge_request[e] & snoop_merge_request[e];
    assign entry_lookup[e] = ok & lookup_request[e];
  end

  // the pick works on requests one cycle old, so the two entries picked in the last two
  // cycles are left out, and the next cycle checks the pick against the state then
  logic [ENTRIES-1:0] first_class;
  logic [ENTRIES-1:0] second_class;
  logic [ENTRIES-1:0] first_grant;
  logic [ENTRIES-1:0] second_grant;
  logic [ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] previous_select;
  logic               send_valid;
  logic               previous_valid;
  logic [ENTRIES-1:0] send_select;
  logic               gated_clk_class;

  hn_clock_gate u_gate_class (
    .clk(clk),
    .enable(reset | (first_class != '0) | (second_class != '0)
            | ((entry_fill | entry_fetch_merge | entry_snoop_merge | entry_lookup) != '0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_class)
  );

  always_ff @(posedge gated_clk_class) begin
    if (reset) begin
      first_class <= '0;
      second_class <= '0;
    end else begin
      first_class <= entry_fill | entry_fetch_merge | entry_snoop_merge;
      second_class <= entry_lookup;
    end
  end

  assign blocked = (send_select & {ENTRIES{send_valid}}) | (previous_select & {ENTRIES{previous_valid}});

  hn_xfer_pick_first #(
    .WIDTH(ENTRIES)
  ) u_pick_first_class (
    .request(first_class & ~blocked),
    .grant(first_grant)
  );

  hn_xfer_pick_first #(
    .WIDTH(ENTRIES)
  ) u_pick_second_class (
    .request(second_class & ~blocked),
    .grant(second_grant)
  );

  assign grant = ((first_class & ~blocked) != '0) ? first_grant : second_grant;

  logic gated_clk_send_valid;
  logic gated_clk_send;
  logic any_request;

  assign any_request = ((first_class | second_class) & ~blocked) != '0;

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
  end

  logic [ENTRIES-1:0] committing;

  assign committing = send_select & {ENTRIES{send_valid}};
  assign pick_fill = committing & entry_fill;
  assign pick_fetch_merge = committing & entry_fetch_merge;
  assign pick_snoop_merge = committing & entry_snoop_merge;
  assign pick_lookup = committing & ~entry_fill & ~entry_fetch_merge & ~entry_snoop_merge & entry_lookup;

  logic       send_fill;
  logic       send_fetch_merge;
  logic       send_snoop_merge;
  logic       send_lookup;
  logic       sent;
  logic [1:0] send_slice;
  logic [1:0] send_line;
  logic [4:0] send_entry;

  assign send_fill = pick_fill != '0;
  assign send_fetch_merge = pick_fetch_merge != '0;
  assign send_snoop_merge = pick_snoop_merge != '0;
  assign send_lookup = pick_lookup != '0;
  assign sent = send_fill | send_fetch_merge | send_snoop_merge | send_lookup;

  hn_xfer_select #(
    .WIDTH(2),
    .COUNT(ENTRIES)
  ) u_select_slice (
    .select(send_select),
    .data(entry_slice),
    .result(send_slice)
  );

  hn_xfer_select #(
    .WIDTH(2),
    .COUNT(ENTRIES)
  ) u_select_line (
    .select(send_select),
    .data(fetch_merge_line),
    .result(send_line)
  );

  hn_xfer_encode #(
    .WIDTH(ENTRIES),
    .BITS(5)
  ) u_encode_send (
    .onehot(send_select),
    .index(send_entry)
  );

  assign pick_merge_line = send_line;
  assign picked_slice = sent ? (4'd1 << send_slice) : 4'd0;
  assign fill_pick_valid = send_fill;
  assign fill_pick_slice = send_slice;
  assign fill_pick_entry = send_entry;

  // operation fields of the picked entry
  localparam int FIELDS = 40 + 12 + 1 + 4 + 4 + 16 + 4 + 64;

  logic [ENTRIES*FIELDS-1:0] entry_fields;
  logic [FIELDS-1:0]         fields;
  logic [39:0]               addr;
  logic [11:0]               id;
  logic                      check;
  logic [3:0]                key;
  logic [3:0]                mask;
  logic [15:0]               tags;
  logic [3:0]                snoop_mask;
  logic [63:0]               fill_tags;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fields
    assign entry_fields[FIELDS*e +: FIELDS] = {entry_addr[42*e+9 +: 33], entry_addr[42*e +: 7], entry_id[12*e +: 12], entry_check[e],
                                               entry_key[4*e +: 4], entry_mask[4*e +: 4], entry_tags[16*e +: 16],
                                               entry_snoop_mask[4*e +: 4], entry_fill_tags[64*e +: 64]};
  end

  hn_xfer_select #(
    .WIDTH(FIELDS),
    .COUNT(ENTRIES)
  ) u_select_fields (
    .select(send_select),
    .data(entry_fields),
    .result(fields)
  );

  assign {addr, id, check, key, mask, tags, snoop_mask, fill_tags} = fields;

  logic        fill_now;
  logic        fetch_merge_now;
  logic        snoop_merge_now;
  logic [1:0]  op;
  logic [1:0]  line;
  logic [3:0]  op_mask;
  logic [63:0] op_tags;
  logic        gated_clk_out;

  assign fill_now = send_fill;
  assign fetch_merge_now = send_fetch_merge;
  assign snoop_merge_now = send_snoop_merge;
  assign op = send_lookup ? 2'd2 : {1'b0, fetch_merge_now | snoop_merge_now};
  assign line = send_fetch_merge ? send_line : addr[1:0];

  always_comb begin
    op_mask = 4'd0;
    op_tags = 64'd0;
    if (fill_now) begin
      op_tags = fill_tags;
    end
    if (fetch_merge_now) begin
      op_mask = 4'hf;
      op_tags = {48'd0, fill_tags[16*send_line +: 16]};
    end
    if (snoop_merge_now) begin
      op_mask = snoop_mask;
      op_tags = {48'd0, tags};
    end
    if (send_lookup) begin
      op_mask = mask;
    end
  end

  hn_clock_gate u_gate_out (
    .clk(clk),
    .enable(reset | sent | (trk_valid != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_out)
  );

  always_ff @(posedge gated_clk_out) begin
    if (reset) begin
      trk_valid <= 4'd0;
      trk_op <= 2'd0;
      trk_entry <= 5'd0;
      trk_id <= 12'd0;
      trk_check <= 1'b0;
      trk_set <= 8'd0;
      trk_tag <= 30'd0;
      trk_line <= 2'd0;
      trk_key <= 4'd0;
      trk_mask <= 4'd0;
      trk_tags <= 64'd0;
    end else begin
      trk_valid <= (4'd1 << send_slice) & {4{sent}};
      trk_op <= op & {2{sent}};
      trk_entry <= send_entry & {5{sent}};
      trk_id <= id & {12{send_lookup}};
      trk_check <= check & send_lookup;
      trk_set <= addr[14:7] & {8{sent}};
      trk_tag <= {addr[39:15], addr[6:2]} & {30{sent}};
      trk_line <= line & {2{sent}};
      trk_key <= key & {4{send_lookup}};
      trk_mask <= op_mask;
      trk_tags <= op_tags;
    end
  end

endmodule
