module hn_xfer_pick_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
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

  // prefix or of the requests below each position, in log depth
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << k)) begin : g_combine
        assign prefix[k+1][i] = prefix[k][i] | prefix[k][i-(1<<k)];
      end else begin : g_pass
        assign prefix[k+1][i] = prefix[k][i];
      end
    end
  end

  assign grant = request & ~{prefix[LEVELS][WIDTH-2:0], 1'b0};

endmodule
