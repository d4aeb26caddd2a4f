module hn_xfer_encode #(
  parameter int WIDTH = 32,
  parameter int BITS = 5
) (
  input  logic [WIDTH-1:0] onehot,
  output logic [BITS-1:0]  index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (BITS'(i) & {BITS{onehot[i]}});
    end
  end

endmodule
