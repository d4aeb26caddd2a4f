module hn_rsp_egress (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic select_valid,
  input  logic [28:0] select_answer,
  output logic answer_sent,
  output logic check_failed,
  output logic mesh_rsp_out_vld,
  output logic [11:0] mesh_rsp_out_id,
  output logic mesh_rsp_out_pass,
  output logic [15:0] mesh_rsp_out_tags
);

  logic station_valid;
  logic [28:0] station_answer;
  logic station_valid_clk;
  logic station_data_clk;
  logic egress_valid_clk;
  logic egress_data_clk;

  // station, edge 8
  hn_clock_gate u_station_valid_gate (
    .clk(clk),
    .enable(reset | select_valid | station_valid),
    .scan_en(scan_en),
    .gated_clk(station_valid_clk)
  );

  always_ff @(posedge station_valid_clk) begin
    if (reset) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= select_valid;
    end
  end

  hn_clock_gate u_station_data_gate (
    .clk(clk),
    .enable(select_valid),
    .scan_en(scan_en),
    .gated_clk(station_data_clk)
  );

  always_ff @(posedge station_data_clk) begin
    station_answer <= select_answer;
  end

  assign answer_sent = station_valid;
  assign check_failed = station_valid & ~station_answer[16];

  // egress, edge 9
  hn_clock_gate u_egress_valid_gate (
    .clk(clk),
    .enable(reset | station_valid | mesh_rsp_out_vld),
    .scan_en(scan_en),
    .gated_clk(egress_valid_clk)
  );

  always_ff @(posedge egress_valid_clk) begin
    if (reset) begin
      mesh_rsp_out_vld <= 1'b0;
    end else begin
      mesh_rsp_out_vld <= station_valid;
    end
  end

  hn_clock_gate u_egress_data_gate (
    .clk(clk),
    .enable(station_valid),
    .scan_en(scan_en),
    .gated_clk(egress_data_clk)
  );

  always_ff @(posedge egress_data_clk) begin
    mesh_rsp_out_id <= station_answer[28:17];
    mesh_rsp_out_pass <= station_answer[16];
    mesh_rsp_out_tags <= station_answer[15:0];
  end

endmodule
