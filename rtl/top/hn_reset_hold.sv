module hn_reset_hold (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_synchronised,
  output logic reset
);

  logic reset_previous;
  logic reset_held;
  logic hold_clk;

  // a reset seen at one edge alone is held for a second edge, because hn_xfer
  // and the slices take the reset one edge late and would otherwise still run
  // on their old state when the top leaves it. A longer reset ends unchanged.
  hn_clock_gate u_hold_gate (
    .clk(clk),
    .enable(reset_synchronised | reset_previous | reset_held),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    reset_previous <= reset_synchronised;
    reset_held <= reset_synchronised & ~reset_previous;
  end

  assign reset = reset_synchronised | reset_held;

endmodule
