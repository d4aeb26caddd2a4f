module hn_slice_result
  import hn_slice_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              stage2_valid,
  input  slice_operation_t  stage2_operation,
  input  logic              stage2_hit,
  input  logic [1:0]        stage2_way,
  input  set_state_t        stage2_state,
  input  logic [119:0]      stage2_tags,
  input  logic [63:0]       stage2_block,
  output logic              res_valid,
  output logic              res_check,
  output logic [4:0]        res_entry,
  output logic [11:0]       res_id,
  output logic              res_pass,
  output logic [15:0]       res_tags,
  output logic              message_push,
  output slice_message_t    message,
  output logic              buffer_write,
  output logic [1:0]        buffer_way,
  output logic              buffer_has_tags,
  output logic              buffer_has_memory,
  output set_state_t        buffer_state,
  output logic [119:0]      buffer_tags,
  output logic [63:0]       buffer_memory,
  output logic              flush_step_done,
  output logic              flush_step_repeat
);

  slice_operation_t operation;
  logic lookup;
  logic merge;
  logic fill;
  logic flush;
  logic hit_result;
  logic [15:0] line_tags;
  logic [3:0] granule_pass;
  logic pass;
  logic [15:0] line_mask;
  logic [63:0] block_mask;
  logic [63:0] block_tags;
  logic [63:0] merged_block;
  logic [15:0] granule_mask;
  logic [3:0] way_select;
  logic [29:0] way_tag;
  logic victim;
  set_state_t merge_state;
  set_state_t fill_state;
  set_state_t flush_state;
  logic [119:0] fill_tags;
  logic result_data_clk;
  logic result_control_clk;

  assign operation = stage2_operation;
  assign lookup = operation.kind == KIND_LOOKUP;
  assign merge = operation.kind == KIND_MERGE;
  assign fill = operation.kind == KIND_FILL;
  assign flush = operation.kind == KIND_FLUSH;
  assign way_select = 4'b0001 << stage2_way;
  assign way_tag = stage2_tags[30*stage2_way +: 30];

  // key compare
  assign line_tags = stage2_block[16*operation.address.line +: 16];

  for (genvar granule = 0; granule < 4; granule++) begin : gen_granule
    assign granule_pass[granule] = ~operation.mask[granule] | (line_tags[4*granule +: 4] == operation.key);
    assign line_mask[4*granule +: 4] = {4{operation.mask[granule]}};
  end

  assign pass = ~operation.check | (&granule_pass);
  assign hit_result = stage2_valid & lookup & stage2_hit;

  // edge 6 output register
  hn_clock_gate u_result_data_gate (
    .clk(clk),
    .enable(hit_result),
    .scan_en(scan_en),
    .gated_clk(result_data_clk)
  );

  always_ff @(posedge result_data_clk) begin
    res_check <= operation.check;
    res_entry <= operation.entry;
    res_id <= operation.id;
    res_pass <= pass;
    res_tags <= line_tags;
  end

  hn_clock_gate u_result_control_gate (
    .clk(clk),
    .enable(reset | hit_result | res_valid),
    .scan_en(scan_en),
    .gated_clk(result_control_clk)
  );

  always_ff @(posedge result_control_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= hit_result;
    end
  end

  // tag merge into the block
  assign block_mask = 64'(line_mask) << (16*operation.address.line);
  assign block_tags = 64'(operation.data[15:0]) << (16*operation.address.line);
  assign merged_block = (stage2_block & ~block_mask) | (block_tags & block_mask);
  assign granule_mask = 16'(operation.mask) << (4*operation.address.line);

  always_comb begin
    merge_state = stage2_state;
    merge_state.dirty = stage2_state.dirty | way_select;
  end

  // fill of the victim way
  assign victim = |(stage2_state.valid & stage2_state.dirty & way_select);

  always_comb begin
    fill_state.pointer = stage2_way + 2'd1;
    fill_state.dirty = stage2_state.dirty & ~way_select;
    fill_state.valid = stage2_state.valid | way_select;
  end

  for (genvar way = 0; way < 4; way++) begin : gen_way
    assign fill_tags[30*way +: 30] = way_select[way] ? operation.address.tag : stage2_tags[30*way +: 30];
  end

  // flush of one dirty way
  always_comb begin
    flush_state = stage2_state;
    flush_state.dirty = stage2_state.dirty & ~way_select;
  end

  assign flush_step_done = stage2_valid & flush;
  assign flush_step_repeat = stage2_hit & ((stage2_state.valid & stage2_state.dirty & ~way_select) != 4'd0);

  // write buffer update
  assign buffer_write = stage2_valid & ((merge & stage2_hit) | fill | (flush & stage2_hit));
  assign buffer_way = stage2_way;
  assign buffer_has_tags = fill;
  assign buffer_has_memory = ~flush;
  assign buffer_tags = fill_tags;
  assign buffer_memory = fill ? operation.data : merged_block;

  always_comb begin
    case (operation.kind)
      KIND_FILL: buffer_state = fill_state;
      KIND_FLUSH: buffer_state = flush_state;
      default: buffer_state = merge_state;
    endcase
  end

  // message to the tracker
  assign message_push = stage2_valid & (((lookup | merge) & ~stage2_hit) | fill | (flush & stage2_hit));

  always_comb begin
    message = '0;
    case (operation.kind)
      KIND_LOOKUP: begin
        message.kind = MESSAGE_MISS;
        message.entry = operation.entry;
      end
      KIND_MERGE: begin
        message.kind = MESSAGE_MASKED_WRITE;
        message.set = operation.address.set;
        message.tag = operation.address.tag;
        message.tags = block_tags & block_mask;
        message.mask = granule_mask;
      end
      KIND_FLUSH: begin
        message.kind = MESSAGE_BLOCK_WRITE;
        message.set = operation.address.set;
        message.tag = way_tag;
        message.tags = stage2_block;
        message.mask = 16'hffff;
      end
      default: begin
        message.kind = MESSAGE_FILL_DONE;
        message.entry = operation.entry;
        message.victim = victim;
        if (victim) begin
          message.set = operation.address.set;
          message.tag = way_tag;
          message.tags = stage2_block;
          message.mask = 16'hffff;
        end
      end
    endcase
  end

endmodule
