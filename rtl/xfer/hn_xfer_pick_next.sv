module hn_xfer_pick_next #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,

  input  logic             advance,
  input  logic [WIDTH-1:0] served
);

  function automatic int levels_for(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  // requests after the last one served go first, then the rest from the bottom
  logic [WIDTH-1:0] after;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  assign upper_request = request & after;

  hn_xfer_pick_first #(
    .WIDTH(WIDTH)
  ) u_pick_upper (
    .request(upper_request),
    .grant(upper_grant)
  );

  hn_xfer_pick_first #(
    .WIDTH(WIDTH)
  ) u_pick_lower (
    .request(request),
    .grant(lower_grant)
  );

  assign grant = (upper_request != '0) ? upper_grant : lower_grant;

  // positions above the served one, in log depth
  logic [WIDTH-1:0] below [LEVELS+1];
  logic             gated_clk_after;

  assign below[0] = served;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << k)) begin : g_combine
        assign below[k+1][i] = below[k][i] | below[k][i-(1<<k)];
      end else begin : g_pass
        assign below[k+1][i] = below[k][i];
      end
    end
  end

  hn_clock_gate u_gate_after (
    .clk(clk),
    .enable(reset | advance),
    .scan_en(scan_en),
    .gated_clk(gated_clk_after)
  );

  always_ff @(posedge gated_clk_after) begin
    if (reset) begin
      after <= '0;
    end else begin
      after <= {below[LEVELS][WIDTH-2:0], 1'b0};
    end
  end

endmodule
