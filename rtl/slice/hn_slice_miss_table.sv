module hn_slice_miss_table
  import hn_slice_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stage1_lookup,
  input  logic         stage2_valid,
  input  logic [1:0]   stage2_kind,
  input  logic         stage2_hit,
  input  logic [7:0]   stage2_set,
  input  logic [29:0]  stage2_tag,
  input  logic [7:0]   check_set,
  input  logic [29:0]  check_tag,
  output logic         listed,
  output logic         remove,
  output logic         room
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] entry_valid;
  logic [7:0] entry_set [DEPTH];
  logic [29:0] entry_tag [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic stage2_lookup;
  logic [DEPTH-1:0] stage2_match;
  logic [DEPTH-1:0] check_match;
  logic add;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] clear;
  logic control_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_match
    assign stage2_match[entry] = entry_valid[entry] & (entry_set[entry] == stage2_set) & (entry_tag[entry] == stage2_tag);
    assign check_match[entry] = entry_valid[entry] & (entry_set[entry] == check_set) & (entry_tag[entry] == check_tag);
  end

  assign listed = |check_match;

  // a lookup's first miss on a block adds it, the block's fill removes it
  assign stage2_lookup = stage2_valid & (stage2_kind == KIND_LOOKUP);
  assign add = stage2_lookup & ~stage2_hit & ~|stage2_match;
  assign remove = stage2_valid & (stage2_kind == KIND_FILL);
  assign free = ~entry_valid;
  assign allocate = {DEPTH{add}} & free & ~(free - 1'b1);
  assign clear = {DEPTH{remove}} & stage2_match;

  // every lookup in flight may still add a block, so each one holds a place
  assign room = (count + COUNT_BITS'(stage1_lookup) + COUNT_BITS'(stage2_lookup)) < COUNT_BITS'(DEPTH);

  hn_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | add | remove),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      entry_valid <= '0;
      count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~clear) | allocate;
      count <= count + COUNT_BITS'(add) - COUNT_BITS'(|clear);
    end
  end

  // block addresses
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic address_clk;
    logic [7:0] set;
    logic [29:0] tag;

    hn_clock_gate u_address_gate (
      .clk(clk),
      .enable(allocate[entry]),
      .scan_en(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      set <= stage2_set;
      tag <= stage2_tag;
    end

    assign entry_set[entry] = set;
    assign entry_tag[entry] = tag;
  end

endmodule
