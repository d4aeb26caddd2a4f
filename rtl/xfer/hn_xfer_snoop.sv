module hn_xfer_snoop #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [1:0]         epoch,

  input  logic               snp_valid,
  input  logic [6:0]         snp_entry,
  input  logic [15:0]        snp_tags,
  input  logic [3:0]         snp_mask,
  output logic               snp_credit,

  output logic               snoop_valid,
  output logic [4:0]         snoop_entry,
  output logic [15:0]        snoop_tags,
  output logic [3:0]         snoop_granules,
  input  logic [ENTRIES-1:0] snoop_accept,
  output logic               snoop_arrival_valid,
  output logic [1:0]         snoop_arrival_epoch,
  input  logic               line_valid,
  input  logic [3:0]         line_extra,

  output logic               ev_stray
);

  // port register
  logic       valid_q;
  logic [6:0] entry_q;
  logic       gated_clk_valid;
  logic       gated_clk_data;

  hn_clock_gate u_gate_valid (
    .clk(clk),
    .enable(reset | snp_valid | valid_q),
    .scan_en(scan_en),
    .gated_clk(gated_clk_valid)
  );

  always_ff @(posedge gated_clk_valid) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= snp_valid;
    end
  end

  hn_clock_gate u_gate_data (
    .clk(clk),
    .enable(snp_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_data)
  );

  always_ff @(posedge gated_clk_data) begin
    entry_q <= snp_entry;
    snoop_tags <= snp_tags;
    snoop_granules <= snp_mask;
  end

  assign snoop_valid = valid_q & (entry_q[6:5] == epoch);
  assign snoop_entry = entry_q[4:0];
  assign snoop_arrival_valid = valid_q;
  assign snoop_arrival_epoch = entry_q[6:5];

  // stray responses, including the surplus counted when a line arrives
  logic       stray_q;
  logic [3:0] extra_q;
  logic [8:0] stray_count;
  logic       gated_clk_found;
  logic       gated_clk_stray;

  hn_clock_gate u_gate_found (
    .clk(clk),
    .enable(reset | valid_q | line_valid | stray_q | (extra_q != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_found)
  );

  always_ff @(posedge gated_clk_found) begin
    if (reset) begin
      stray_q <= 1'b0;
      extra_q <= 4'd0;
    end else begin
      stray_q <= valid_q & (snoop_accept == '0);
      extra_q <= line_extra;
    end
  end

  hn_clock_gate u_gate_stray (
    .clk(clk),
    .enable(reset | stray_q | (extra_q != 4'd0) | (stray_count != 9'd0) | ev_stray),
    .scan_en(scan_en),
    .gated_clk(gated_clk_stray)
  );

  always_ff @(posedge gated_clk_stray) begin
    if (reset) begin
      stray_count <= 9'd0;
      ev_stray <= 1'b0;
    end else begin
      stray_count <= stray_count + 9'(stray_q) + 9'(extra_q) - 9'(stray_count != 9'd0);
      ev_stray <= stray_count != 9'd0;
    end
  end

  // every response is processed in its cycle, so its slot is free at once
  hn_xfer_credit_return #(
    .SLOTS(8),
    .BITS(4),
    .FREED_BITS(1)
  ) u_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .freed(valid_q),
    .credit(snp_credit)
  );

endmodule
