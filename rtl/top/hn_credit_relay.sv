module hn_credit_relay (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic link_up,
  input  logic credit_in,
  output logic credit_out
);

  logic [3:0] pending;
  logic send;
  logic relay_clk;

  // credits from hn_xfer are held while the link is down
  assign send = link_up & ((pending != 4'd0) | credit_in);

  hn_clock_gate u_relay_gate (
    .clk(clk),
    .enable(reset | credit_in | send | credit_out),
    .scan_en(scan_en),
    .gated_clk(relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    if (reset) begin
      pending <= 4'd0;
      credit_out <= 1'b0;
    end else begin
      pending <= pending + 4'(credit_in) - 4'(send);
      credit_out <= send;
    end
  end

endmodule
