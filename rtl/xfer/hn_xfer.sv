module hn_xfer #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         areset,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic [1:0]   epoch,

  output logic         tok_valid,
  output logic [4:0]   tok_entry,

  input  logic         nrq_valid,
  input  logic         nrq_check,
  input  logic [4:0]   nrq_entry,
  input  logic [11:0]  nrq_id,
  input  logic [41:0]  nrq_addr,
  input  logic [3:0]   nrq_key,
  input  logic [3:0]   nrq_mask,

  input  logic [3:0]   res_valid,
  input  logic [3:0]   res_check,
  input  logic [19:0]  res_entry,
  // the top answers hits, so the pass bit is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   res_pass,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  res_tags,

  input  logic [3:0]   msg_valid,
  input  logic [7:0]   msg_kind,
  input  logic [19:0]  msg_entry,
  input  logic [3:0]   msg_victim,
  input  logic [31:0]  msg_set,
  input  logic [119:0] msg_tag,
  input  logic [255:0] msg_tags,
  input  logic [63:0]  msg_mask,
  output logic [3:0]   msg_credit,

  output logic [3:0]   trk_valid,
  output logic [1:0]   trk_op,
  output logic [4:0]   trk_entry,
  output logic [7:0]   trk_set,
  output logic [29:0]  trk_tag,
  output logic [1:0]   trk_line,
  output logic [3:0]   trk_mask,
  output logic [63:0]  trk_tags,
  input  logic [3:0]   trk_credit,

  input  logic         snp_valid,
  input  logic [6:0]   snp_entry,
  input  logic [15:0]  snp_tags,
  input  logic [3:0]   snp_mask,
  output logic         snp_credit,

  input  logic         frs_valid,
  input  logic [6:0]   frs_entry,
  input  logic [63:0]  frs_tags,
  output logic         frs_credit,

  input  logic         rd_valid,
  input  logic [6:0]   rd_entry,
  input  logic [2:0]   rd_snoops,
  // the tag field of a line from the L3 is replaced, so its bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [527:0] rd_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         lo_valid,
  output logic [11:0]  lo_id,
  output logic [527:0] lo_flit,
  input  logic         lo_credit,

  output logic         mrq_valid,
  output logic [1:0]   mrq_op,
  output logic [6:0]   mrq_entry,
  output logic [39:0]  mrq_addr,
  output logic [63:0]  mrq_tags,
  output logic [15:0]  mrq_mask,
  input  logic         mrq_credit,

  output logic         cmp_valid,
  output logic [11:0]  cmp_id,
  output logic         cmp_pass,
  output logic [15:0]  cmp_tags,

  output logic         writes_pending,
  output logic         ev_fetch,
  output logic         ev_writeback,
  output logic         ev_masked,
  output logic         ev_stray,
  output logic         ev_stale_line,
  output logic         ev_stale_fetch
);

  localparam int N = TRACKER_ENTRIES;

  // the chain is stitched after synthesis
  assign scan_out = scan_in;

  // reset and epoch registers
  logic       reset_q;
  logic       clear_q;
  logic [1:0] epoch_q;
  logic       gated_clk_reset;
  logic       gated_clk_epoch;

  hn_clock_gate u_gate_reset (
    .clk(clk),
    .enable(reset | reset_q),
    .scan_en(scan_en),
    .gated_clk(gated_clk_reset)
  );

  // areset comes from the aclk domain, which is synchronous to clk
  always_ff @(posedge gated_clk_reset) begin
    reset_q <= reset;
    clear_q <= reset & areset;
  end

  hn_clock_gate u_gate_epoch (
    .clk(clk),
    .enable(reset_q | (epoch != epoch_q)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_epoch)
  );

  always_ff @(posedge gated_clk_epoch) begin
    epoch_q <= epoch;
  end

  // tracker state
  logic [N-1:0]    entry_check;
  logic [N*42-1:0] entry_addr;
  logic [N*40-1:0] entry_block;
  logic [N*2-1:0]  entry_line;
  logic [N*12-1:0] entry_id;
  logic [N*4-1:0]  entry_key;
  logic [N*4-1:0]  entry_mask;
  logic [N*16-1:0] entry_tags;
  logic [N*4-1:0]  entry_snoop_mask;
  logic [N*64-1:0] entry_fill_tags;
  logic [N-1:0]    entry_fetching;
  logic [N-1:0]    fetch_accept;
  logic [N-1:0]    serve_want;
  logic [N-1:0]    fill_want;
  logic [N-1:0]    serve_candidate;
  logic [N-1:0]    merge_ready;
  logic [N-1:0]    read_ready;
  logic [N-1:0]    snoop_accept;
  logic [N-1:0]    line_accept;
  logic [N-1:0]    line_complete;
  logic [3:0]      line_extra;

  for (genvar e = 0; e < N; e++) begin : g_entry_block
    assign entry_block[40*e +: 40] = entry_addr[42*e+2 +: 40];
    assign entry_line[2*e +: 2] = entry_addr[42*e +: 2];
  end

  // events into the tracker
  logic         snoop_valid;
  logic [4:0]   snoop_entry;
  logic [15:0]  snoop_tags;
  logic [3:0]   snoop_granules;
  logic         line_valid;
  logic [4:0]   line_entry;
  logic [2:0]   line_snoops;
  logic [N-1:0] staged_take;
  logic [N-1:0] read_take;
  logic [N-1:0] sent_take;
  logic         fetch_valid;
  logic [4:0]   fetch_entry;
  logic [63:0]  fetch_tags;
  logic         fetch_leave;
  logic         fetch_arrival_valid;
  logic [1:0]   fetch_arrival_epoch;
  logic         snoop_arrival_valid;
  logic [1:0]   snoop_arrival_epoch;
  logic         deliver_valid;
  logic [4:0]   deliver_entry;
  logic [15:0]  deliver_tags;
  logic [N-1:0] miss_take;
  logic         miss_join;
  logic [4:0]   miss_owner;
  logic [N-1:0] join_take;
  logic [N-1:0] fill_done_take;
  logic [N-1:0] commit_take;
  logic [N-1:0] fill_take;
  logic         serve_empty;
  logic [4:0]   serve_entry;
  logic [N-1:0] serve_claim;
  logic         serve_valid;
  logic [N-1:0] merge_pick;
  logic [N-1:0] merge_done_take;
  logic [N-1:0] merge_sent_take;

  assign fetch_leave = mrq_valid & (mrq_op == 2'd0);

  hn_xfer_tracker #(
    .ENTRIES(N)
  ) u_tracker (
    .clk(clk),
    .reset(reset_q),
    .clear(clear_q),
    .scan_en(scan_en),
    .epoch(epoch_q),
    .nrq_valid(nrq_valid),
    .nrq_check(nrq_check),
    .nrq_entry(nrq_entry),
    .nrq_id(nrq_id),
    .nrq_addr(nrq_addr),
    .nrq_key(nrq_key),
    .nrq_mask(nrq_mask),
    .res_valid(res_valid),
    .res_check(res_check),
    .res_entry(res_entry),
    .res_tags(res_tags),
    .snoop_valid(snoop_valid),
    .snoop_entry(snoop_entry),
    .snoop_tags(snoop_tags),
    .snoop_granules(snoop_granules),
    .line_valid(line_valid),
    .line_entry(line_entry),
    .line_snoops(line_snoops),
    .staged_take(staged_take),
    .read_take(read_take),
    .sent_take(sent_take),
    .fetch_valid(fetch_valid),
    .fetch_entry(fetch_entry),
    .fetch_tags(fetch_tags),
    .fetch_leave(fetch_leave),
    .fetch_leave_entry(mrq_entry[4:0]),
    .deliver_valid(deliver_valid),
    .deliver_entry(deliver_entry),
    .deliver_tags(deliver_tags),
    .miss_take(miss_take),
    .miss_join(miss_join),
    .miss_owner(miss_owner),
    .join_take(join_take),
    .fill_done_take(fill_done_take),
    .commit_take(commit_take),
    .fill_take(fill_take),
    .serve_empty(serve_empty),
    .serve_entry(serve_entry),
    .serve_claim(serve_claim),
    .merge_pick(merge_pick),
    .merge_done_take(merge_done_take),
    .merge_sent_take(merge_sent_take),
    .fetch_arrival_valid(fetch_arrival_valid),
    .fetch_arrival_epoch(fetch_arrival_epoch),
    .snoop_arrival_valid(snoop_arrival_valid),
    .snoop_arrival_epoch(snoop_arrival_epoch),
    .rd_valid(rd_valid),
    .rd_entry(rd_entry),
    .rd_snoops(rd_snoops),
    .tok_valid(tok_valid),
    .tok_entry(tok_entry),
    .check(entry_check),
    .addr(entry_addr),
    .id(entry_id),
    .key(entry_key),
    .mask(entry_mask),
    .tags(entry_tags),
    .snoop_mask(entry_snoop_mask),
    .fill_tags(entry_fill_tags),
    .fetching(entry_fetching),
    .fetch_accept(fetch_accept),
    .serve_want(serve_want),
    .fill_want(fill_want),
    .serve_candidate(serve_candidate),
    .merge_ready(merge_ready),
    .read_ready(read_ready),
    .snoop_accept(snoop_accept),
    .line_accept(line_accept),
    .line_complete(line_complete),
    .line_extra(line_extra)
  );

  // snoop merge
  hn_xfer_snoop #(
    .ENTRIES(N)
  ) u_snoop (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .epoch(epoch_q),
    .snp_valid(snp_valid),
    .snp_entry(snp_entry),
    .snp_tags(snp_tags),
    .snp_mask(snp_mask),
    .snp_credit(snp_credit),
    .snoop_valid(snoop_valid),
    .snoop_entry(snoop_entry),
    .snoop_tags(snoop_tags),
    .snoop_granules(snoop_granules),
    .snoop_accept(snoop_accept),
    .snoop_arrival_valid(snoop_arrival_valid),
    .snoop_arrival_epoch(snoop_arrival_epoch),
    .line_valid(line_valid),
    .line_extra(line_extra),
    .ev_stray(ev_stray)
  );

  // fetch responses, tags of shared fetches and check answers
  hn_xfer_response #(
    .ENTRIES(N)
  ) u_response (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .epoch(epoch_q),
    .frs_valid(frs_valid),
    .frs_entry(frs_entry),
    .frs_tags(frs_tags),
    .frs_credit(frs_credit),
    .fetch_valid(fetch_valid),
    .fetch_entry(fetch_entry),
    .fetch_tags(fetch_tags),
    .fetch_accept(fetch_accept),
    .fetch_arrival_valid(fetch_arrival_valid),
    .fetch_arrival_epoch(fetch_arrival_epoch),
    .serve_valid(serve_valid),
    .serve_target(serve_claim),
    .serve_block(trk_tags),
    .entry_line(entry_line),
    .entry_id(entry_id),
    .entry_key(entry_key),
    .entry_mask(entry_mask),
    .entry_check(entry_check),
    .deliver_valid(deliver_valid),
    .deliver_entry(deliver_entry),
    .deliver_tags(deliver_tags),
    .cmp_valid(cmp_valid),
    .cmp_id(cmp_id),
    .cmp_pass(cmp_pass),
    .cmp_tags(cmp_tags),
    .ev_stale_fetch(ev_stale_fetch)
  );

  // slice messages and snoop merge checks
  logic [3:0]   arrive_valid;
  logic [7:0]   arrive_kind;
  logic [19:0]  arrive_entry;
  logic [3:0]   arrive_victim;
  logic [31:0]  arrive_set;
  logic [119:0] arrive_tag;
  logic [255:0] arrive_tags;
  logic [63:0]  arrive_mask;
  logic [7:0]   arrive_slot;
  logic [7:0]   arrive_victim_slot;
  logic [1:0]   read_slice;
  logic         read_victim_slot;
  logic [1:0]   read_index;
  logic [1:0]   read_kind;
  logic [4:0]   read_entry;
  logic         read_victim;
  logic         address_write_valid;
  logic [1:0]   address_write_slice;
  logic [1:0]   address_write_index;
  logic [7:0]   address_write_set;
  logic [29:0]  address_write_tag;
  logic         query_valid;
  logic [39:0]  query_block;
  logic [N-1:0] cam_match;
  logic [3:0]   credit_ok;
  logic         command_valid;
  logic [1:0]   command_slice;
  logic         command_victim_slot;
  logic [1:0]   command_index;
  logic [2:0]   command_action;
  logic         merge_send;
  logic [4:0]   merge_entry;
  logic [39:0]  merge_block;
  logic [1:0]   merge_line;
  logic [15:0]  merge_tags;
  logic [3:0]   merge_mask;

  hn_xfer_message #(
    .ENTRIES(N)
  ) u_message (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .msg_valid(msg_valid),
    .msg_kind(msg_kind),
    .msg_entry(msg_entry),
    .msg_victim(msg_victim),
    .msg_set(msg_set),
    .msg_tag(msg_tag),
    .msg_tags(msg_tags),
    .msg_mask(msg_mask),
    .arrive_valid(arrive_valid),
    .arrive_kind(arrive_kind),
    .arrive_entry(arrive_entry),
    .arrive_victim(arrive_victim),
    .arrive_set(arrive_set),
    .arrive_tag(arrive_tag),
    .arrive_tags(arrive_tags),
    .arrive_mask(arrive_mask),
    .arrive_slot(arrive_slot),
    .arrive_victim_slot(arrive_victim_slot),
    .read_slice(read_slice),
    .read_victim_slot(read_victim_slot),
    .read_index(read_index),
    .read_kind(read_kind),
    .read_entry(read_entry),
    .read_victim(read_victim),
    .address_write_valid(address_write_valid),
    .address_write_slice(address_write_slice),
    .address_write_index(address_write_index),
    .address_write_set(address_write_set),
    .address_write_tag(address_write_tag),
    .query_valid(query_valid),
    .query_block(query_block),
    .cam_match(cam_match),
    .entry_addr(entry_addr),
    .entry_tags(entry_tags),
    .entry_snoop_mask(entry_snoop_mask),
    .fetching(entry_fetching),
    .merge_ready(merge_ready),
    .credit_ok(credit_ok),
    .command_valid(command_valid),
    .command_slice(command_slice),
    .command_victim_slot(command_victim_slot),
    .command_index(command_index),
    .command_action(command_action),
    .miss_take(miss_take),
    .miss_join(miss_join),
    .miss_owner(miss_owner),
    .join_take(join_take),
    .fill_done_take(fill_done_take),
    .merge_pick(merge_pick),
    .merge_done_take(merge_done_take),
    .merge_sent_take(merge_sent_take),
    .merge_send(merge_send),
    .merge_entry(merge_entry),
    .merge_block(merge_block),
    .merge_line(merge_line),
    .merge_tags(merge_tags),
    .merge_mask(merge_mask)
  );

  hn_xfer_block_cam #(
    .ENTRIES(N)
  ) u_block_cam (
    .clk(clk),
    .scan_en(scan_en),
    .query_valid(query_valid),
    .query_block(query_block),
    .entry_block(entry_block),
    .match(cam_match)
  );

  // tag fetch and write-back requests
  logic [3:0] victim_free;
  logic       fill_pick_valid;
  logic [1:0] fill_pick_slice;
  logic [4:0] fill_pick_entry;

  hn_xfer_request u_request (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .epoch(epoch_q),
    .arrive_valid(arrive_valid),
    .arrive_kind(arrive_kind),
    .arrive_entry(arrive_entry),
    .arrive_victim(arrive_victim),
    .arrive_set(arrive_set),
    .arrive_tag(arrive_tag),
    .arrive_tags(arrive_tags),
    .arrive_mask(arrive_mask),
    .arrive_slot(arrive_slot),
    .arrive_victim_slot(arrive_victim_slot),
    .read_slice(read_slice),
    .read_victim_slot(read_victim_slot),
    .read_index(read_index),
    .read_kind(read_kind),
    .read_entry(read_entry),
    .read_victim(read_victim),
    .address_write_valid(address_write_valid),
    .address_write_slice(address_write_slice),
    .address_write_index(address_write_index),
    .address_write_set(address_write_set),
    .address_write_tag(address_write_tag),
    .command_valid_in(command_valid),
    .command_slice_in(command_slice),
    .command_victim_slot_in(command_victim_slot),
    .command_index_in(command_index),
    .command_action_in(command_action),
    .fill_pick_valid(fill_pick_valid),
    .fill_pick_slice(fill_pick_slice),
    .fill_pick_entry(fill_pick_entry),
    .victim_free(victim_free),
    .mrq_valid(mrq_valid),
    .mrq_op(mrq_op),
    .mrq_entry(mrq_entry),
    .mrq_addr(mrq_addr),
    .mrq_tags(mrq_tags),
    .mrq_mask(mrq_mask),
    .mrq_credit(mrq_credit),
    .msg_credit(msg_credit),
    .writes_pending(writes_pending),
    .ev_fetch(ev_fetch),
    .ev_writeback(ev_writeback),
    .ev_masked(ev_masked)
  );

  // fills, merges and the tags of fetched blocks
  hn_xfer_sender #(
    .ENTRIES(N)
  ) u_sender (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .serve_want(serve_want),
    .fill_want(fill_want),
    .serve_candidate(serve_candidate),
    .entry_block(entry_block),
    .entry_fill_tags(entry_fill_tags),
    .victim_free(victim_free),
    .merge_send(merge_send),
    .merge_entry(merge_entry),
    .merge_block(merge_block),
    .merge_line(merge_line),
    .merge_tags(merge_tags),
    .merge_mask(merge_mask),
    .credit_ok(credit_ok),
    .commit_take(commit_take),
    .fill_take(fill_take),
    .serve_empty(serve_empty),
    .serve_entry(serve_entry),
    .serve_claim(serve_claim),
    .serve_valid(serve_valid),
    .fill_pick_valid(fill_pick_valid),
    .fill_pick_slice(fill_pick_slice),
    .fill_pick_entry(fill_pick_entry),
    .trk_valid(trk_valid),
    .trk_op(trk_op),
    .trk_entry(trk_entry),
    .trk_set(trk_set),
    .trk_tag(trk_tag),
    .trk_line(trk_line),
    .trk_mask(trk_mask),
    .trk_tags(trk_tags),
    .trk_credit(trk_credit)
  );

  // staging buffer and line output, the flit's own tag field is replaced
  hn_xfer_staging #(
    .ENTRIES(N)
  ) u_staging (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .epoch(epoch_q),
    .rd_valid(rd_valid),
    .rd_entry(rd_entry),
    .rd_snoops(rd_snoops),
    .rd_data(rd_flit[511:0]),
    .lo_valid(lo_valid),
    .lo_id(lo_id),
    .lo_flit(lo_flit),
    .lo_credit(lo_credit),
    .line_valid(line_valid),
    .line_entry(line_entry),
    .line_snoops(line_snoops),
    .line_accept(line_accept),
    .line_complete(line_complete),
    .read_ready(read_ready),
    .entry_tags(entry_tags),
    .entry_id(entry_id),
    .staged_take(staged_take),
    .read_take(read_take),
    .sent_take(sent_take),
    .ev_stale_line(ev_stale_line)
  );

endmodule
