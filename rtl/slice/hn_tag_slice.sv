module hn_tag_slice
  import hn_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         lkp_valid,
  input  logic         lkp_check,
  input  logic [4:0]   lkp_entry,
  input  logic [11:0]  lkp_id,
  input  logic [7:0]   lkp_set,
  input  logic [29:0]  lkp_tag,
  input  logic [1:0]   lkp_line,
  input  logic [3:0]   lkp_key,
  input  logic [3:0]   lkp_mask,
  output logic         lkp_credit,
  input  logic         wrm_valid,
  input  logic [7:0]   wrm_set,
  input  logic [29:0]  wrm_tag,
  input  logic [1:0]   wrm_line,
  input  logic [15:0]  wrm_tags,
  output logic         wrm_credit,
  input  logic         trk_valid,
  input  logic [1:0]   trk_op,
  input  logic [4:0]   trk_entry,
  input  logic [7:0]   trk_set,
  input  logic [29:0]  trk_tag,
  input  logic [1:0]   trk_line,
  input  logic [3:0]   trk_mask,
  input  logic [63:0]  trk_tags,
  output logic         trk_credit,
  output logic         res_valid,
  output logic         res_check,
  output logic [4:0]   res_entry,
  output logic [11:0]  res_id,
  output logic         res_pass,
  output logic [15:0]  res_tags,
  output logic         msg_valid,
  output logic [1:0]   msg_kind,
  output logic [4:0]   msg_entry,
  output logic         msg_victim,
  output logic [7:0]   msg_set,
  output logic [29:0]  msg_tag,
  output logic [63:0]  msg_tags,
  output logic [15:0]  msg_mask,
  input  logic         msg_credit,
  input  logic         flush_start,
  output logic         flush_busy,
  output logic         init_busy
);

  localparam int LOOKUP_DEPTH = 8;
  localparam int WRITE_MERGE_DEPTH = 8;
  localparam int TRACKER_DEPTH = 4;
  localparam int BUFFER_DEPTH = 3;
  localparam int MESSAGE_DEPTH = 8;
  localparam int MESSAGE_CREDITS = 4;
  localparam int MISS_DEPTH = 8;
  localparam int LOOKUP_WIDTH = $bits(lookup_request_t);
  localparam int WRITE_MERGE_WIDTH = $bits(write_merge_request_t);

  // scan chains are stitched after synthesis
  assign scan_out = scan_in;

  // control, state clear and flush walk
  logic reset_registered;
  logic init_write;
  logic [7:0] init_set;
  logic announce_lookup;
  logic announce_write_merge;
  logic announce_tracker;
  logic flush_request;
  logic [7:0] flush_set;
  logic flush_issue;
  logic flush_step_done;
  logic flush_step_repeat;
  logic message_idle;

  hn_slice_control #(
    .LOOKUP_CREDITS(LOOKUP_DEPTH),
    .WRITE_MERGE_CREDITS(WRITE_MERGE_DEPTH),
    .TRACKER_CREDITS(TRACKER_DEPTH)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush_start(flush_start),
    .flush_issue(flush_issue),
    .flush_step_done(flush_step_done),
    .flush_step_repeat(flush_step_repeat),
    .message_idle(message_idle),
    .reset_registered(reset_registered),
    .init_write(init_write),
    .init_set(init_set),
    .announce_lookup(announce_lookup),
    .announce_write_merge(announce_write_merge),
    .announce_tracker(announce_tracker),
    .flush_request(flush_request),
    .flush_set(flush_set),
    .init_busy(init_busy),
    .flush_busy(flush_busy)
  );

  // lookup queue
  lookup_request_t lookup_port;
  logic lookup_pop;
  logic lookup_held_valid;
  logic lookup_empty;
  logic [2:0] lookup_head;
  logic [2:0] lookup_tail;
  // a queued lookup is compared with the merges, not the other way round
  /* verilator lint_off UNUSEDSIGNAL */
  logic lookup_push;
  lookup_request_t lookup_held;
  logic [LOOKUP_DEPTH-1:0] lookup_slot_valid;
  logic [LOOKUP_DEPTH*LOOKUP_WIDTH-1:0] lookup_slot_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic lookup_candidate_valid;
  logic [LOOKUP_WIDTH-1:0] lookup_candidate;
  logic lookup_waiting;
  logic lookup_conflict;
  logic write_merge_ahead;

  assign lookup_port.address.set = lkp_set;
  assign lookup_port.address.tag = lkp_tag;
  assign lookup_port.address.line = lkp_line;
  assign lookup_port.check = lkp_check;
  assign lookup_port.entry = lkp_entry;
  assign lookup_port.id = lkp_id;
  assign lookup_port.key = lkp_key;
  assign lookup_port.mask = lkp_mask;

  hn_slice_queue #(
    .WIDTH(LOOKUP_WIDTH),
    .DEPTH(LOOKUP_DEPTH)
  ) u_lookup_queue (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .in_valid(lkp_valid),
    .in_data(lookup_port),
    .pop(lookup_pop),
    .announce(announce_lookup),
    .credit(lkp_credit),
    .held_valid(lookup_held_valid),
    .held_data(lookup_held),
    .push(lookup_push),
    .empty(lookup_empty),
    .head(lookup_head),
    .tail(lookup_tail),
    .slot_valid(lookup_slot_valid),
    .slot_data(lookup_slot_data),
    .candidate_valid(lookup_candidate_valid),
    .candidate_data(lookup_candidate)
  );

  // write merge queue
  write_merge_request_t write_merge_port;
  logic write_merge_pop;
  logic write_merge_held_valid;
  logic [WRITE_MERGE_WIDTH-1:0] write_merge_held;
  logic [WRITE_MERGE_DEPTH-1:0] write_merge_slot_valid;
  logic [WRITE_MERGE_DEPTH*WRITE_MERGE_WIDTH-1:0] write_merge_slot_data;
  logic write_merge_candidate_valid;
  logic [WRITE_MERGE_WIDTH-1:0] write_merge_candidate;
  // queue order is kept by the queue itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic write_merge_push;
  logic write_merge_empty;
  logic [2:0] write_merge_head;
  logic [2:0] write_merge_tail;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_merge_port.address.set = wrm_set;
  assign write_merge_port.address.tag = wrm_tag;
  assign write_merge_port.address.line = wrm_line;
  assign write_merge_port.tags = wrm_tags;

  hn_slice_queue #(
    .WIDTH(WRITE_MERGE_WIDTH),
    .DEPTH(WRITE_MERGE_DEPTH)
  ) u_write_merge_queue (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .in_valid(wrm_valid),
    .in_data(write_merge_port),
    .pop(write_merge_pop),
    .announce(announce_write_merge),
    .credit(wrm_credit),
    .held_valid(write_merge_held_valid),
    .held_data(write_merge_held),
    .push(write_merge_push),
    .empty(write_merge_empty),
    .head(write_merge_head),
    .tail(write_merge_tail),
    .slot_valid(write_merge_slot_valid),
    .slot_data(write_merge_slot_data),
    .candidate_valid(write_merge_candidate_valid),
    .candidate_data(write_merge_candidate)
  );

  // tracker operation queue
  tracker_request_t tracker_port;
  logic tracker_pop;
  logic tracker_held_valid;
  tracker_request_t tracker_held;
  logic [TRACKER_DEPTH-1:0] tracker_slot_valid;
  logic [TRACKER_DEPTH*$bits(tracker_request_t)-1:0] tracker_slot_data;
  logic tracker_candidate_valid;
  tracker_request_t tracker_candidate;
  logic tracker_skip;
  logic tracker_passed;
  logic table_remove;

  assign tracker_port.op = trk_op;
  assign tracker_port.address.set = trk_set;
  assign tracker_port.address.tag = trk_tag;
  assign tracker_port.address.line = trk_line;
  assign tracker_port.entry = trk_entry;
  assign tracker_port.mask = trk_mask;
  assign tracker_port.tags = trk_tags;

  hn_slice_tracker_queue #(
    .DEPTH(TRACKER_DEPTH)
  ) u_tracker_queue (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .in_valid(trk_valid),
    .in_data(tracker_port),
    .pop(tracker_pop),
    .announce(announce_tracker),
    .candidate_listed(tracker_skip),
    .table_remove(table_remove),
    .credit(trk_credit),
    .held_valid(tracker_held_valid),
    .held_data(tracker_held),
    .slot_valid(tracker_slot_valid),
    .slot_data(tracker_slot_data),
    .candidate_valid(tracker_candidate_valid),
    .candidate_data(tracker_candidate),
    .passed(tracker_passed)
  );

  // lookups never pass an older merge of their line
  hn_slice_lookup_order #(
    .LOOKUP_DEPTH(LOOKUP_DEPTH),
    .WRITE_MERGE_DEPTH(WRITE_MERGE_DEPTH),
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_lookup_order (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .lookup_address(lookup_held.address),
    .lookup_held_valid(lookup_held_valid),
    .lookup_empty(lookup_empty),
    .lookup_head(lookup_head),
    .lookup_tail(lookup_tail),
    .write_merge_held_valid(write_merge_held_valid),
    .write_merge_held(write_merge_held),
    .write_merge_slot_valid(write_merge_slot_valid),
    .write_merge_slot_data(write_merge_slot_data),
    .write_merge_pop(write_merge_pop),
    .tracker_held_valid(tracker_held_valid),
    .tracker_held(tracker_held),
    .tracker_slot_valid(tracker_slot_valid),
    .tracker_slot_data(tracker_slot_data),
    .tracker_pop(tracker_pop),
    .lookup_waiting(lookup_waiting),
    .lookup_conflict(lookup_conflict),
    .write_merge_ahead(write_merge_ahead)
  );

  // blocks whose fetch is outstanding
  logic stage1_valid;
  slice_operation_t stage1_operation;
  logic stage2_valid;
  slice_operation_t stage2_operation;
  logic stage2_hit;
  logic listed;
  logic lookup_room;
  // only the block of the operation is looked up in the table
  /* verilator lint_off UNUSEDSIGNAL */
  write_merge_request_t write_merge_oldest;
  line_address_t check_address;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_merge_oldest = write_merge_candidate;
  assign check_address = tracker_candidate_valid ? tracker_candidate.address : write_merge_oldest.address;

  hn_slice_miss_table #(
    .DEPTH(MISS_DEPTH)
  ) u_miss_table (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .stage1_lookup(stage1_valid & (stage1_operation.kind == KIND_LOOKUP)),
    .stage2_valid(stage2_valid),
    .stage2_kind(stage2_operation.kind),
    .stage2_hit(stage2_hit),
    .stage2_set(stage2_operation.address.set),
    .stage2_tag(stage2_operation.address.tag),
    .check_set(check_address.set),
    .check_tag(check_address.tag),
    .listed(listed),
    .remove(table_remove),
    .room(lookup_room)
  );

  // sram arbiter and edge 4 register
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [7:0] drain_set;
  logic drain_has_tags;
  logic [3:0] drain_has_memory;
  set_state_t drain_state;
  logic [119:0] drain_tags;
  logic [255:0] drain_memory;
  logic [3:0] message_count;
  logic drain;
  logic issue;
  logic [7:0] issue_set;
  logic [7:0] sram_address;
  logic sram_write;
  logic state_enable;
  logic [31:0] state_write_data;
  logic tags_enable;
  logic [127:0] tags_write_data;
  logic [3:0] memory_enable;
  logic [255:0] memory_write_data;

  hn_slice_arbiter #(
    .BUFFER_DEPTH(BUFFER_DEPTH),
    .MESSAGE_DEPTH(MESSAGE_DEPTH)
  ) u_arbiter (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .init_write(init_write),
    .init_set(init_set),
    .lookup_valid(lookup_candidate_valid),
    .lookup_request(lookup_candidate),
    .lookup_waiting(lookup_waiting),
    .lookup_conflict(lookup_conflict),
    .lookup_room(lookup_room),
    .write_merge_ahead(write_merge_ahead),
    .tracker_valid(tracker_candidate_valid),
    .tracker_request(tracker_candidate),
    .tracker_passed(tracker_passed),
    .write_merge_valid(write_merge_candidate_valid),
    .write_merge_request(write_merge_candidate),
    .listed(listed),
    .flush_request(flush_request),
    .flush_set(flush_set),
    .buffer_valid(buffer_valid),
    .drain_set(drain_set),
    .drain_has_tags(drain_has_tags),
    .drain_has_memory(drain_has_memory),
    .drain_state(drain_state),
    .drain_tags(drain_tags),
    .drain_memory(drain_memory),
    .message_count(message_count),
    .stage2_valid(stage2_valid),
    .stage2_kind(stage2_operation.kind),
    .stage2_set(stage2_operation.address.set),
    .lookup_pop(lookup_pop),
    .tracker_pop(tracker_pop),
    .tracker_skip(tracker_skip),
    .write_merge_pop(write_merge_pop),
    .flush_issue(flush_issue),
    .drain(drain),
    .issue(issue),
    .issue_set(issue_set),
    .sram_address(sram_address),
    .sram_write(sram_write),
    .state_enable(state_enable),
    .state_write_data(state_write_data),
    .tags_enable(tags_enable),
    .tags_write_data(tags_write_data),
    .memory_enable(memory_enable),
    .memory_write_data(memory_write_data),
    .stage1_valid(stage1_valid),
    .stage1_operation(stage1_operation)
  );

  // memories
  logic [127:0] tags_read_data;
  logic [255:0] memory_read_data;
  // bits 31 to 10 of the state word are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] state_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  hn_sram_256x128 u_tags_sram (
    .clk(clk),
    .chip_enable(tags_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(tags_write_data),
    .read_data(tags_read_data)
  );

  for (genvar way = 0; way < 4; way++) begin : gen_memory
    hn_sram_256x64 u_memory_sram (
      .clk(clk),
      .chip_enable(memory_enable[way]),
      .write_enable(sram_write),
      .address(sram_address),
      .write_data(memory_write_data[64*way +: 64]),
      .read_data(memory_read_data[64*way +: 64])
    );
  end

  hn_sram_256x32 u_state_sram (
    .clk(clk),
    .chip_enable(state_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(state_write_data),
    .read_data(state_read_data)
  );

  // write buffer with set bypass
  logic bypass_state_valid;
  set_state_t bypass_state;
  logic bypass_tags_valid;
  logic [119:0] bypass_tags;
  logic [3:0] bypass_memory_valid;
  logic [255:0] bypass_memory;
  logic buffer_write;
  logic [1:0] buffer_way;
  logic buffer_has_tags;
  logic buffer_has_memory;
  set_state_t buffer_state;
  logic [119:0] buffer_tags;
  logic [63:0] buffer_memory;

  hn_slice_write_buffer #(
    .DEPTH(BUFFER_DEPTH)
  ) u_write_buffer (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .write(buffer_write),
    .write_set(stage2_operation.address.set),
    .write_way(buffer_way),
    .write_has_tags(buffer_has_tags),
    .write_has_memory(buffer_has_memory),
    .write_state(buffer_state),
    .write_tags(buffer_tags),
    .write_memory(buffer_memory),
    .drain(drain),
    .issue(issue),
    .issue_set(issue_set),
    .entry_valid(buffer_valid),
    .drain_set(drain_set),
    .drain_has_tags(drain_has_tags),
    .drain_has_memory(drain_has_memory),
    .drain_state(drain_state),
    .drain_tags(drain_tags),
    .drain_memory(drain_memory),
    .bypass_state_valid(bypass_state_valid),
    .bypass_state(bypass_state),
    .bypass_tags_valid(bypass_tags_valid),
    .bypass_tags(bypass_tags),
    .bypass_memory_valid(bypass_memory_valid),
    .bypass_memory(bypass_memory)
  );

  // edge 5 address-tag compare and way select
  logic [1:0] stage2_way;
  set_state_t stage2_state;
  logic [119:0] stage2_tags;
  logic [63:0] stage2_block;

  hn_slice_tag_compare u_tag_compare (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .stage1_valid(stage1_valid),
    .stage1_operation(stage1_operation),
    .state_read_data(state_read_data[9:0]),
    .tags_read_data(tags_read_data),
    .memory_read_data(memory_read_data),
    .bypass_state_valid(bypass_state_valid),
    .bypass_state(bypass_state),
    .bypass_tags_valid(bypass_tags_valid),
    .bypass_tags(bypass_tags),
    .bypass_memory_valid(bypass_memory_valid),
    .bypass_memory(bypass_memory),
    .stage2_valid(stage2_valid),
    .stage2_operation(stage2_operation),
    .stage2_hit(stage2_hit),
    .stage2_way(stage2_way),
    .stage2_state(stage2_state),
    .stage2_tags(stage2_tags),
    .stage2_block(stage2_block)
  );

  // edge 6 key compare, results, merges, fills and messages
  logic message_push;
  slice_message_t message;

  hn_slice_result u_result (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .stage2_valid(stage2_valid),
    .stage2_operation(stage2_operation),
    .stage2_hit(stage2_hit),
    .stage2_way(stage2_way),
    .stage2_state(stage2_state),
    .stage2_tags(stage2_tags),
    .stage2_block(stage2_block),
    .res_valid(res_valid),
    .res_check(res_check),
    .res_entry(res_entry),
    .res_id(res_id),
    .res_pass(res_pass),
    .res_tags(res_tags),
    .message_push(message_push),
    .message(message),
    .buffer_write(buffer_write),
    .buffer_way(buffer_way),
    .buffer_has_tags(buffer_has_tags),
    .buffer_has_memory(buffer_has_memory),
    .buffer_state(buffer_state),
    .buffer_tags(buffer_tags),
    .buffer_memory(buffer_memory),
    .flush_step_done(flush_step_done),
    .flush_step_repeat(flush_step_repeat)
  );

  // message output queue
  hn_slice_message_queue #(
    .DEPTH(MESSAGE_DEPTH),
    .CREDITS(MESSAGE_CREDITS)
  ) u_message_queue (
    .clk(clk),
    .reset(reset_registered),
    .scan_en(scan_en),
    .push(message_push),
    .message(message),
    .msg_credit(msg_credit),
    .msg_valid(msg_valid),
    .msg_kind(msg_kind),
    .msg_entry(msg_entry),
    .msg_victim(msg_victim),
    .msg_set(msg_set),
    .msg_tag(msg_tag),
    .msg_tags(msg_tags),
    .msg_mask(msg_mask),
    .count(message_count),
    .idle(message_idle)
  );

endmodule
