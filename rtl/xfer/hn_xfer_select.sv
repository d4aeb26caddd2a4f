module hn_xfer_select #(
  parameter int WIDTH = 8,
  parameter int COUNT = 32
) (
  input  logic [COUNT-1:0]       select,
  input  logic [COUNT*WIDTH-1:0] data,
  output logic [WIDTH-1:0]       result
);

  always_comb begin
    result = '0;
    for (int i = 0; i < COUNT; i++) begin
      result = result | (data[WIDTH*i +: WIDTH] & {WIDTH{select[i]}});
    end
  end

endmodule
