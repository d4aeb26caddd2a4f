module hn_steer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [1:0] in_slice,
  input  logic [WIDTH-1:0] in_data,
  output logic decode_valid,
  output logic [WIDTH-1:0] decode_data,
  output logic [3:0] station_valid,
  output logic [3:0][WIDTH-1:0] station_data
);

  logic [3:0] steer;
  logic steer_clk;
  logic decode_clk;

  // decode and steering
  hn_clock_gate u_steer_gate (
    .clk(clk),
    .enable(reset | in_valid | decode_valid),
    .scan_en(scan_en),
    .gated_clk(steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      steer <= 4'd0;
    end else begin
      decode_valid <= in_valid;
      steer <= {4{in_valid}} & (4'd1 << in_slice);
    end
  end

  hn_clock_gate u_decode_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_data <= in_data;
  end

  // one station above each slice
  for (genvar s = 0; s < 4; s++) begin : gen_station
    logic valid_clk;
    logic data_clk;

    hn_clock_gate u_valid_gate (
      .clk(clk),
      .enable(reset | steer[s] | station_valid[s]),
      .scan_en(scan_en),
      .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (reset) begin
        station_valid[s] <= 1'b0;
      end else begin
        station_valid[s] <= steer[s];
      end
    end

    hn_clock_gate u_data_gate (
      .clk(clk),
      .enable(steer[s]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      station_data[s] <= decode_data;
    end
  end

endmodule
