module hn_pulse_reg #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [WIDTH-1:0] in_pulse,
  output logic [WIDTH-1:0] out_pulse
);

  logic pulse_clk;

  hn_clock_gate u_pulse_gate (
    .clk(clk),
    .enable((|in_pulse) | (|out_pulse) | reset),
    .scan_en(scan_en),
    .gated_clk(pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (reset) begin
      out_pulse <= '0;
    end else begin
      out_pulse <= in_pulse;
    end
  end

endmodule
