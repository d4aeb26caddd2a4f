module hn_request_credit (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic link_up,
  input  logic token_arrive,
  input  logic response_credit,
  input  logic [3:0] lookup_credit,
  input  logic ingress_valid,
  input  logic ingress_check,
  input  logic [1:0] ingress_slice,
  input  logic answer_sent,
  output logic mesh_req_in_crd
);

  localparam int ANSWER_SLOTS = 16;

  logic [5:0] token_spare;
  logic [6:0] response_spare;
  logic [4:0] answers_committed;
  logic [3:0][3:0] lookup_spare;

  logic token_ready;
  logic response_ready;
  logic [3:0] lookup_ready;
  logic ingress_read;
  logic announce;
  logic count_load;
  logic count_clk;
  logic credit_clk;

  // resources ready
  assign token_ready = (token_spare != 6'd0) | token_arrive;
  assign response_ready = (response_spare != 7'd0) | response_credit;

  for (genvar s = 0; s < 4; s++) begin : gen_lookup
    assign lookup_ready[s] = (lookup_spare[s] != 4'd0) | lookup_credit[s];
  end

  assign ingress_read = ingress_valid & ~ingress_check;

  // each credit sets aside an entry, a response credit with its answer
  // queue slot and a lookup slot in every slice, because the request's kind
  // and slice are known only at ingress
  assign announce = link_up
                  & token_ready
                  & response_ready
                  & (answers_committed != 5'(ANSWER_SLOTS))
                  & (&lookup_ready);

  assign count_load = reset
                    | announce
                    | token_arrive
                    | response_credit
                    | (|lookup_credit)
                    | ingress_valid
                    | answer_sent;

  hn_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      token_spare <= 6'd0;
      response_spare <= 7'd0;
      answers_committed <= 5'd0;
      lookup_spare <= '0;
    end else begin
      token_spare <= token_spare + 6'(token_arrive) - 6'(announce);
      response_spare <= response_spare + 7'(response_credit) + 7'(ingress_read) - 7'(announce);
      answers_committed <= answers_committed + 5'(announce) - 5'(ingress_read) - 5'(answer_sent);
      for (int s = 0; s < 4; s++) begin
        lookup_spare[s] <= lookup_spare[s] + 4'(lookup_credit[s]) + 4'(ingress_valid & (ingress_slice != 2'(s))) - 4'(announce);
      end
    end
  end

  hn_clock_gate u_credit_gate (
    .clk(clk),
    .enable(reset | announce | mesh_req_in_crd),
    .scan_en(scan_en),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (reset) begin
      mesh_req_in_crd <= 1'b0;
    end else begin
      mesh_req_in_crd <= announce;
    end
  end

endmodule
