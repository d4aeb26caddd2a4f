module hn_write_credit (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic link_up,
  input  logic line_freed,
  input  logic [3:0] merge_credit,
  input  logic ingress_valid,
  input  logic [1:0] ingress_slice,
  output logic mesh_dat_in_crd
);

  localparam int LINE_SLOTS = 8;

  logic [3:0] line_spare;
  logic [3:0][3:0] merge_spare;

  logic line_ready;
  logic [3:0] merge_ready;
  logic announce;
  logic count_clk;
  logic credit_clk;

  assign line_ready = (line_spare != 4'd0) | line_freed;

  for (genvar s = 0; s < 4; s++) begin : gen_merge
    assign merge_ready[s] = (merge_spare[s] != 4'd0) | merge_credit[s];
  end

  // a write credit sets aside a line slot and a merge slot in every slice
  assign announce = link_up
                  & line_ready
                  & (&merge_ready);

  hn_clock_gate u_count_gate (
    .clk(clk),
    .enable(reset | announce | line_freed | (|merge_credit) | ingress_valid),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      line_spare <= 4'(LINE_SLOTS);
      merge_spare <= '0;
    end else begin
      line_spare <= line_spare + 4'(line_freed) - 4'(announce);
      for (int s = 0; s < 4; s++) begin
        merge_spare[s] <= merge_spare[s] + 4'(merge_credit[s]) + 4'(ingress_valid & (ingress_slice != 2'(s))) - 4'(announce);
      end
    end
  end

  hn_clock_gate u_credit_gate (
    .clk(clk),
    .enable(reset | announce | mesh_dat_in_crd),
    .scan_en(scan_en),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (reset) begin
      mesh_dat_in_crd <= 1'b0;
    end else begin
      mesh_dat_in_crd <= announce;
    end
  end

endmodule
