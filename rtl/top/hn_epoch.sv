module hn_epoch (
  input  logic clk,
  input  logic reset,
  input  logic areset,
  input  logic scan_en,
  output logic [1:0] epoch
);

  logic reset_previous;
  logic clear;
  logic advance;
  logic track_clk;
  logic epoch_clk;

  hn_clock_gate u_track_gate (
    .clk(clk),
    .enable(reset | reset_previous),
    .scan_en(scan_en),
    .gated_clk(track_clk)
  );

  always_ff @(posedge track_clk) begin
    reset_previous <= reset;
  end

  // areset comes from the aclk domain, which is synchronous to clk
  assign clear = reset & areset;
  assign advance = reset_previous & ~reset;

  hn_clock_gate u_epoch_gate (
    .clk(clk),
    .enable(clear | advance),
    .scan_en(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (clear) begin
      epoch <= 2'd0;
    end else begin
      epoch <= epoch + 2'd1;
    end
  end

endmodule
