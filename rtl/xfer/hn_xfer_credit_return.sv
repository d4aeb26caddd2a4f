module hn_xfer_credit_return #(
  parameter int SLOTS = 8,
  parameter int BITS = 4,
  parameter int FREED_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [FREED_BITS-1:0] freed,
  output logic                  credit
);

  logic [BITS-1:0]       owed;
  logic [FREED_BITS-1:0] freed_q;
  logic                  pulse;
  logic                  gated_clk;

  assign pulse = owed != '0;

  hn_clock_gate u_gate (
    .clk(clk),
    .enable(reset | pulse | credit | (freed != '0) | (freed_q != '0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // every slot is announced again after reset
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      freed_q <= '0;
      owed <= BITS'(SLOTS);
      credit <= 1'b0;
    end else begin
      freed_q <= freed;
      owed <= owed + BITS'(freed_q) - BITS'(pulse);
      credit <= pulse;
    end
  end

endmodule
