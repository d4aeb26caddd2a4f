module hn_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  // these two stages are the only flops without a clock gate, because an
  // enable derived from an asynchronous pin would itself need synchronising
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first <= reset_n_async;
    stage_second <= stage_first;
  end

  assign reset = ~stage_second;

endmodule
