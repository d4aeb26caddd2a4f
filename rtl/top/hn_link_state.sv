module hn_link_state (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [3:0] init_busy,
  output logic link_up
);

  logic [3:0] init_started;
  logic link_clk;

  hn_clock_gate u_link_gate (
    .clk(clk),
    .enable(reset | ~link_up),
    .scan_en(scan_en),
    .gated_clk(link_clk)
  );

  // a slice may start clearing a few cycles after the reset ends, so the
  // link waits until each slice has been seen busy and then idle
  always_ff @(posedge link_clk) begin
    if (reset) begin
      init_started <= 4'd0;
      link_up <= 1'b0;
    end else begin
      init_started <= init_started | init_busy;
      link_up <= &(init_started & ~init_busy);
    end
  end

endmodule
