module hn_slice_arbiter
  import hn_slice_pkg::*;
#(
  parameter int BUFFER_DEPTH = 3,
  parameter int MESSAGE_DEPTH = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 init_write,
  input  logic [7:0]                           init_set,
  input  logic                                 lookup_valid,
  input  lookup_request_t                      lookup_request,
  input  logic                                 lookup_waiting,
  input  logic                                 lookup_conflict,
  input  logic                                 lookup_room,
  input  logic                                 write_merge_ahead,
  input  logic                                 tracker_valid,
  input  tracker_request_t                     tracker_request,
  input  logic                                 tracker_passed,
  input  logic                                 write_merge_valid,
  input  write_merge_request_t                 write_merge_request,
  input  logic                                 listed,
  input  logic                                 flush_request,
  input  logic [7:0]                           flush_set,
  input  logic [BUFFER_DEPTH-1:0]              buffer_valid,
  input  logic [7:0]                           drain_set,
  input  logic                                 drain_has_tags,
  input  logic [3:0]                           drain_has_memory,
  input  set_state_t                           drain_state,
  input  logic [119:0]                         drain_tags,
  input  logic [255:0]                         drain_memory,
  input  logic [$clog2(MESSAGE_DEPTH+1)-1:0]   message_count,
  input  logic                                 stage2_valid,
  input  logic [1:0]                           stage2_kind,
  input  logic [7:0]                           stage2_set,
  output logic                                 lookup_pop,
  output logic                                 tracker_pop,
  output logic                                 tracker_skip,
  output logic                                 write_merge_pop,
  output logic                                 flush_issue,
  output logic                                 drain,
  output logic                                 issue,
  output logic [7:0]                           issue_set,
  output logic [7:0]                           sram_address,
  output logic                                 sram_write,
  output logic                                 state_enable,
  output logic [31:0]                          state_write_data,
  output logic                                 tags_enable,
  output logic [127:0]                         tags_write_data,
  output logic [3:0]                           memory_enable,
  output logic [255:0]                         memory_write_data,
  output logic                                 stage1_valid,
  output slice_operation_t                     stage1_operation
);

  logic stage1_writes;
  logic stage2_lookup;
  logic buffer_full;
  logic buffer_pending;
  logic message_room;
  logic lookup_behind;
  logic tracker_behind;
  logic write_merge_behind;
  logic flush_behind;
  logic tracker_merge;
  logic tracker_wait;
  logic write_merge_wait;
  logic write_merge_held;
  logic write_merge_ready;
  logic lookup_grant;
  logic tracker_grant;
  logic write_merge_grant;
  logic flush_grant;
  logic sram_read;
  slice_operation_t operation;
  logic stage1_data_clk;
  logic stage1_control_clk;
  logic held_clk;

  // two operations in flight may each still add a message, and the write buffer cannot
  // overflow because merges, fills and flush steps issue only while it is empty
  assign message_room = message_count <= ($clog2(MESSAGE_DEPTH+1))'(MESSAGE_DEPTH - 3);
  assign buffer_full = &buffer_valid;
  assign buffer_pending = |buffer_valid;

  // an operation right behind a write to its set would miss that write, so its read is
  // discarded rather than held back, which keeps the set compare off the path to the sram pins
  assign stage1_writes = stage1_valid & (stage1_operation.kind != KIND_LOOKUP);
  assign tracker_merge = tracker_request.op == TRACKER_MERGE;
  assign lookup_behind = stage1_writes & (stage1_operation.address.set == lookup_request.address.set);
  assign flush_behind = stage1_writes & (stage1_operation.address.set == flush_set);

  // a merge must also see the miss of an older lookup on its set, which reaches the table only
  // at that lookup's edge 6, so it waits behind lookups of its set as well
  assign stage2_lookup = stage2_valid & (stage2_kind == KIND_LOOKUP);
  assign tracker_behind = (stage1_writes | (stage1_valid & tracker_merge))
                        & (stage1_operation.address.set == tracker_request.address.set);
  assign write_merge_behind = stage1_valid & (stage1_operation.address.set == write_merge_request.address.set);

  // a merge of a block whose fetch is outstanding waits for the fill, and the table is looked up
  // for the tracker operation when there is one, since a write merge cannot go before it then
  assign tracker_wait = tracker_merge & (listed | (stage2_lookup & (stage2_set == tracker_request.address.set)));
  assign tracker_skip = tracker_valid & tracker_merge & listed;
  assign write_merge_wait = listed | (stage2_lookup & (stage2_set == write_merge_request.address.set));

  // a write merge found waiting on its fill is not offered the next cycle, so that others can go
  assign write_merge_ready = write_merge_valid & ~write_merge_held;

  // grant, a lookup also needing a place in the table and no passed tracker operation, with the
  // lookup's read discarded when an older merge of its line is queued
  assign lookup_grant = lookup_valid & ~lookup_waiting & lookup_room & ~tracker_passed & message_room & ~buffer_full;
  assign drain = buffer_pending & ~lookup_grant;
  assign tracker_grant = tracker_valid & message_room & ~lookup_grant & ~buffer_pending;
  assign write_merge_grant = write_merge_ready & write_merge_ahead & message_room & ~tracker_valid & ~lookup_grant & ~buffer_pending;
  assign flush_grant = flush_request & message_room & ~write_merge_ready & ~tracker_valid & ~lookup_grant & ~buffer_pending;
  assign sram_read = lookup_grant | tracker_grant | write_merge_grant | flush_grant;

  assign lookup_pop = lookup_grant & ~lookup_conflict & ~lookup_behind;
  assign tracker_pop = tracker_grant & ~tracker_behind & ~tracker_wait;
  assign write_merge_pop = write_merge_grant & ~write_merge_behind & ~write_merge_wait;
  assign flush_issue = flush_grant & ~flush_behind;
  assign issue = lookup_pop | tracker_pop | write_merge_pop | flush_issue;

  // sram pins
  assign sram_address = ({8{init_write}} & init_set)
                      | ({8{drain}} & drain_set)
                      | ({8{lookup_grant}} & lookup_request.address.set)
                      | ({8{tracker_grant}} & tracker_request.address.set)
                      | ({8{write_merge_grant}} & write_merge_request.address.set)
                      | ({8{flush_grant}} & flush_set);
  assign sram_write = init_write | drain;
  assign state_enable = init_write | drain | sram_read;
  assign tags_enable = (drain & drain_has_tags) | sram_read;
  assign memory_enable = ({4{drain}} & drain_has_memory) | {4{sram_read}};
  assign state_write_data = {22'd0, drain_state & {10{~init_write}}};
  assign memory_write_data = drain_memory;

  for (genvar way = 0; way < 4; way++) begin : gen_way
    assign tags_write_data[32*way +: 32] = {2'b00, drain_tags[30*way +: 30]};
  end

  // operation for the pipeline
  always_comb begin
    operation = '0;
    if (lookup_grant) begin
      operation.kind = KIND_LOOKUP;
      operation.address = lookup_request.address;
      operation.check = lookup_request.check;
      operation.entry = lookup_request.entry;
      operation.id = lookup_request.id;
      operation.key = lookup_request.key;
      operation.mask = lookup_request.mask;
    end else if (tracker_grant) begin
      operation.kind = (tracker_request.op == TRACKER_FILL) ? KIND_FILL : KIND_MERGE;
      operation.address = tracker_request.address;
      operation.entry = tracker_request.entry;
      operation.mask = tracker_request.mask;
      operation.data = tracker_request.tags;
    end else if (write_merge_grant) begin
      operation.kind = KIND_MERGE;
      operation.address = write_merge_request.address;
      operation.mask = 4'hf;
      operation.data = {48'd0, write_merge_request.tags};
    end else begin
      operation.kind = KIND_FLUSH;
      operation.address.set = flush_set;
    end
  end

  assign issue_set = operation.address.set;

  // edge 4 register
  hn_clock_gate u_stage1_data_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(stage1_data_clk)
  );

  always_ff @(posedge stage1_data_clk) begin
    stage1_operation <= operation;
  end

  hn_clock_gate u_stage1_control_gate (
    .clk(clk),
    .enable(reset | issue | stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_control_clk)
  );

  always_ff @(posedge stage1_control_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  // write merge waiting on a fill
  hn_clock_gate u_held_gate (
    .clk(clk),
    .enable(reset | write_merge_valid | write_merge_held),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      write_merge_held <= 1'b0;
    end else begin
      write_merge_held <= tracker_valid ? write_merge_held : (write_merge_valid & listed);
    end
  end

endmodule
