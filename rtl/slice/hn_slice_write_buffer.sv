module hn_slice_write_buffer
  import hn_slice_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              write,
  input  logic [7:0]        write_set,
  input  logic [1:0]        write_way,
  input  logic              write_has_tags,
  input  logic              write_has_memory,
  input  set_state_t        write_state,
  input  logic [119:0]      write_tags,
  input  logic [63:0]       write_memory,
  input  logic              drain,
  input  logic              issue,
  input  logic [7:0]        issue_set,
  output logic [DEPTH-1:0]  entry_valid,
  output logic [7:0]        drain_set,
  output logic              drain_has_tags,
  output logic [3:0]        drain_has_memory,
  output set_state_t        drain_state,
  output logic [119:0]      drain_tags,
  output logic [255:0]      drain_memory,
  output logic              bypass_state_valid,
  output set_state_t        bypass_state,
  output logic              bypass_tags_valid,
  output logic [119:0]      bypass_tags,
  output logic [3:0]        bypass_memory_valid,
  output logic [255:0]      bypass_memory
);

  logic [7:0] entry_set [DEPTH];
  logic entry_has_tags [DEPTH];
  logic [3:0] entry_has_memory [DEPTH];
  set_state_t entry_state [DEPTH];
  logic [119:0] entry_tags [DEPTH];
  logic [255:0] entry_memory [DEPTH];
  logic [DEPTH-1:0] drain_select;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] draining;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] issue_match;
  logic [DEPTH-1:0] bypass_match;
  logic coalesce;
  logic [3:0] write_memory_select;
  logic control_clk;
  logic bypass_clk;

  // one entry per set, so a write to a buffered set joins its entry and the drain order is free
  assign drain_select = entry_valid & ~(entry_valid - 1'b1);
  assign free_select = ~entry_valid & (entry_valid + 1'b1);
  assign draining = drain_select & {DEPTH{drain}};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_match
    assign match[entry] = entry_valid[entry] & ~draining[entry] & (entry_set[entry] == write_set);
  end

  assign coalesce = |match;
  assign load = {DEPTH{write}} & (coalesce ? match : free_select);
  assign write_memory_select = {4{write_has_memory}} & (4'b0001 << write_way);

  hn_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | write | drain),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~draining) | load;
    end
  end

  // the bypass select is found in the issue cycle, counting the write that lands then, so that
  // the sram stage only muxes (no entry drains in an issue cycle)
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_issue
    assign issue_match[entry] = (entry_valid[entry] & (entry_set[entry] == issue_set)) | (load[entry] & (write_set == issue_set));
  end

  hn_clock_gate u_bypass_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_match <= issue_match;
  end

  // entries, with a clock gate for each field
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic header_clk;
    logic tags_clk;
    logic [7:0] set;
    set_state_t state;
    logic has_tags;
    logic [3:0] has_memory;
    logic [119:0] tags;

    hn_clock_gate u_header_gate (
      .clk(clk),
      .enable(load[entry]),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      set <= write_set;
      state <= write_state;
      has_tags <= write_has_tags | (coalesce & has_tags);
      has_memory <= write_memory_select | (has_memory & {4{coalesce}});
    end

    hn_clock_gate u_tags_gate (
      .clk(clk),
      .enable(load[entry] & write_has_tags),
      .scan_en(scan_en),
      .gated_clk(tags_clk)
    );

    always_ff @(posedge tags_clk) begin
      tags <= write_tags;
    end

    assign entry_set[entry] = set;
    assign entry_state[entry] = state;
    assign entry_has_tags[entry] = has_tags;
    assign entry_has_memory[entry] = has_memory;
    assign entry_tags[entry] = tags;

    for (genvar way = 0; way < 4; way++) begin : gen_way
      logic memory_clk;
      logic [63:0] block;

      hn_clock_gate u_memory_gate (
        .clk(clk),
        .enable(load[entry] & write_memory_select[way]),
        .scan_en(scan_en),
        .gated_clk(memory_clk)
      );

      always_ff @(posedge memory_clk) begin
        block <= write_memory;
      end

      assign entry_memory[entry][64*way +: 64] = block;
    end
  end

  // drain and bypass data
  always_comb begin
    drain_set = '0;
    drain_has_tags = 1'b0;
    drain_has_memory = '0;
    drain_state = '0;
    drain_tags = '0;
    drain_memory = '0;
    bypass_state_valid = 1'b0;
    bypass_state = '0;
    bypass_tags_valid = 1'b0;
    bypass_tags = '0;
    bypass_memory_valid = '0;
    bypass_memory = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      drain_set = drain_set | (entry_set[entry] & {8{drain_select[entry]}});
      drain_has_tags = drain_has_tags | (entry_has_tags[entry] & drain_select[entry]);
      drain_has_memory = drain_has_memory | (entry_has_memory[entry] & {4{drain_select[entry]}});
      drain_state = drain_state | (entry_state[entry] & {10{drain_select[entry]}});
      drain_tags = drain_tags | (entry_tags[entry] & {120{drain_select[entry]}});
      drain_memory = drain_memory | (entry_memory[entry] & {256{drain_select[entry]}});
      bypass_state_valid = bypass_state_valid | bypass_match[entry];
      bypass_state = bypass_state | (entry_state[entry] & {10{bypass_match[entry]}});
      bypass_tags_valid = bypass_tags_valid | (entry_has_tags[entry] & bypass_match[entry]);
      bypass_tags = bypass_tags | (entry_tags[entry] & {120{bypass_match[entry]}});
      bypass_memory_valid = bypass_memory_valid | (entry_has_memory[entry] & {4{bypass_match[entry]}});
      bypass_memory = bypass_memory | (entry_memory[entry] & {256{bypass_match[entry]}});
    end
  end

endmodule
