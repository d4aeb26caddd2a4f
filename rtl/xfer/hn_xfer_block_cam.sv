module hn_xfer_block_cam #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  query_valid,
  input  logic [39:0]           query_block,
  input  logic [ENTRIES*40-1:0] entry_block,
  output logic [ENTRIES-1:0]    match
);

  logic [ENTRIES-1:0] compare;
  logic               gated_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    assign compare[e] = entry_block[40*e +: 40] == query_block;
  end

  hn_clock_gate u_gate (
    .clk(clk),
    .enable(query_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    match <= compare;
  end

endmodule
