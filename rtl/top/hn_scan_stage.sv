module hn_scan_stage #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // one register on each partition chain between the west-edge scan ports and the partition, so that
  // neither crossing of the die has to fit in one clk cycle. The stages shift on every edge and carry no
  // function, so they have no clock gate and are not themselves scan flops.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
