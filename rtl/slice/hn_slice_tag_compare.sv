module hn_slice_tag_compare
  import hn_slice_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              stage1_valid,
  input  slice_operation_t  stage1_operation,
  input  logic [9:0]        state_read_data,
  // bits 31 and 30 of each way field are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]      tags_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]      memory_read_data,
  input  logic              bypass_state_valid,
  input  set_state_t        bypass_state,
  input  logic              bypass_tags_valid,
  input  logic [119:0]      bypass_tags,
  input  logic [3:0]        bypass_memory_valid,
  input  logic [255:0]      bypass_memory,
  output logic              stage2_valid,
  output slice_operation_t  stage2_operation,
  output logic              stage2_hit,
  output logic [1:0]        stage2_way,
  output set_state_t        stage2_state,
  output logic [119:0]      stage2_tags,
  output logic [63:0]       stage2_block
);

  set_state_t state;
  logic [29:0] way_tag [4];
  logic [63:0] way_block [4];
  logic [119:0] tags;
  logic [3:0] hit;
  logic [3:0] invalid;
  logic [3:0] victim;
  logic [3:0] dirty;
  logic [3:0] flush_way;
  logic [3:0] selected;
  logic [63:0] block;
  logic tags_needed;
  logic data_clk;
  logic tags_clk;
  logic control_clk;

  // set bypass from the write buffer
  assign state = bypass_state_valid ? bypass_state : set_state_t'(state_read_data);

  for (genvar way = 0; way < 4; way++) begin : gen_way
    assign way_tag[way] = bypass_tags_valid ? bypass_tags[30*way +: 30] : tags_read_data[32*way +: 30];
    assign way_block[way] = bypass_memory_valid[way] ? bypass_memory[64*way +: 64] : memory_read_data[64*way +: 64];
    assign tags[30*way +: 30] = way_tag[way];
    assign hit[way] = state.valid[way] & (way_tag[way] == stage1_operation.address.tag);
  end

  // victim is the lowest invalid way, else the way at the round-robin pointer
  assign invalid = ~state.valid;

  always_comb begin
    victim = 4'b0001 << state.pointer;
    if (invalid[0]) begin
      victim = 4'b0001;
    end else if (invalid[1]) begin
      victim = 4'b0010;
    end else if (invalid[2]) begin
      victim = 4'b0100;
    end else if (invalid[3]) begin
      victim = 4'b1000;
    end
  end

  // lowest valid dirty way for a flush step
  assign dirty = state.valid & state.dirty;
  assign flush_way = dirty & ~(dirty - 4'd1);

  always_comb begin
    case (stage1_operation.kind)
      KIND_FILL: selected = victim;
      KIND_FLUSH: selected = flush_way;
      default: selected = hit;
    endcase
  end

  always_comb begin
    block = '0;
    for (int way = 0; way < 4; way++) begin
      block = block | (way_block[way] & {64{selected[way]}});
    end
  end

  // edge 5 register
  hn_clock_gate u_data_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage2_operation <= stage1_operation;
    stage2_hit <= |selected;
    stage2_way <= {selected[3] | selected[2], selected[3] | selected[1]};
    stage2_state <= state;
    stage2_block <= block;
  end

  // the way tags are needed only to rewrite a word or name a written-back block
  assign tags_needed = stage1_valid & ((stage1_operation.kind == KIND_FILL) | (stage1_operation.kind == KIND_FLUSH));

  hn_clock_gate u_tags_gate (
    .clk(clk),
    .enable(tags_needed),
    .scan_en(scan_en),
    .gated_clk(tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    stage2_tags <= tags;
  end

  hn_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | stage1_valid | stage2_valid),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

endmodule
