module hn_epoch (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic [1:0] epoch
);

  // The epoch advances by one at the end of every rst_n reset, a joint reset of rst_n and aresetn
  // included, and is never cleared: a joint reset clears the tracker's records of owed responses, so the
  // epoch alone tells a response issued before it from one issued after. After power-up or scan shift no
  // response is owed, so any start value serves.

  logic reset_previous;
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

  assign advance = reset_previous & ~reset;

  hn_clock_gate u_epoch_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(epoch_clk)
  );

  // The arms count up by one. In a four-state simulation the epoch starts unknown, matches no arm, and
  // takes 0 from the default at the end of the first reset, so no output is unknown after it.
  always_ff @(posedge epoch_clk) begin
    case (epoch)
      2'd0: epoch <= 2'd1;
      2'd1: epoch <= 2'd2;
      2'd2: epoch <= 2'd3;
      default: epoch <= 2'd0;
    endcase
  end

endmodule
