module hn_event_counter (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic clear,
  input  logic [1:0] increment,
  output logic [31:0] count
);

  logic [8:0] low_sum;
  logic [4:1] carry;
  logic [3:1] byte_full;
  logic [31:0] count_next;
  logic count_clk;

  // bytewise carry lookahead keeps the 32-bit increment within one cycle
  assign low_sum = {1'b0, count[7:0]} + {7'd0, increment};
  assign carry[1] = low_sum[8];

  for (genvar b = 1; b < 4; b++) begin : gen_byte
    assign byte_full[b] = &count[8*b +: 8];
    assign carry[b+1] = carry[b] & byte_full[b];
    assign count_next[8*b +: 8] = count[8*b +: 8] + {7'd0, carry[b]};
  end

  assign count_next[7:0] = low_sum[7:0];

  hn_clock_gate u_count_gate (
    .clk(clk),
    .enable(reset | clear | (|increment)),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= {30'd0, increment};
    end else if (carry[4]) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= count_next;
    end
  end

endmodule
