module hn_xfer_response #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0]            epoch,

  input  logic                  frs_valid,
  input  logic [6:0]            frs_entry,
  input  logic [63:0]           frs_tags,
  output logic                  frs_credit,
  output logic                  arrival_valid,

  input  logic [ENTRIES*2-1:0]  entry_line,
  input  logic [ENTRIES*12-1:0] entry_id,
  input  logic [ENTRIES*4-1:0]  entry_key,
  input  logic [ENTRIES*4-1:0]  entry_mask,
  input  logic [ENTRIES-1:0]    entry_check,

  output logic                  resp_valid,
  output logic [4:0]            resp_entry,
  output logic [63:0]           resp_tags,
  output logic [15:0]           resp_line_tags,
  input  logic [ENTRIES-1:0]    resp_accept,
  input  logic [ENTRIES-1:0]    entry_tags_in,
  input  logic [ENTRIES-1:0]    entry_refetch,

  output logic                  done_valid,
  output logic [4:0]            done_entry,
  output logic                  done_refetch,

  output logic                  cmp_valid,
  output logic [11:0]           cmp_id,
  output logic                  cmp_pass,
  output logic [15:0]           cmp_tags,

  output logic                  ev_stale_fetch
);

  // port register
  logic        arrival_valid_q;
  logic [6:0]  arrival_entry;
  logic [63:0] arrival_tags;
  logic        gated_clk_arrival_valid;
  logic        gated_clk_arrival;

  hn_clock_gate u_gate_arrival_valid (
    .clk(clk),
    .enable(reset | frs_valid | arrival_valid_q),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival_valid)
  );

  always_ff @(posedge gated_clk_arrival_valid) begin
    if (reset) begin
      arrival_valid_q <= 1'b0;
    end else begin
      arrival_valid_q <= frs_valid;
    end
  end

  hn_clock_gate u_gate_arrival (
    .clk(clk),
    .enable(frs_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival)
  );

  always_ff @(posedge gated_clk_arrival) begin
    arrival_entry <= frs_entry;
    arrival_tags <= frs_tags;
  end

  assign arrival_valid = arrival_valid_q;

  // request fields of the named entry
  logic [ENTRIES-1:0] arrival_select;
  logic [22:0]        request_fields;
  logic [1:0]         request_line;
  logic [11:0]        request_id;
  logic [3:0]         request_key;
  logic [3:0]         request_mask;
  logic               request_check;
  logic [ENTRIES*23-1:0] entry_fields;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fields
    assign arrival_select[e] = arrival_entry[4:0] == 5'(e);
    assign entry_fields[23*e +: 23] = {entry_line[2*e +: 2], entry_id[12*e +: 12], entry_key[4*e +: 4],
                                       entry_mask[4*e +: 4], entry_check[e]};
  end

  hn_xfer_select #(
    .WIDTH(23),
    .COUNT(ENTRIES)
  ) u_select_fields (
    .select(arrival_select),
    .data(entry_fields),
    .result(request_fields)
  );

  assign {request_line, request_id, request_key, request_mask, request_check} = request_fields;

  // line tags and the check result
  logic [15:0] line_tags;
  logic        pass;

  assign line_tags = arrival_tags[16*request_line +: 16];

  always_comb begin
    pass = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (request_mask[g] & (line_tags[4*g +: 4] != request_key)) begin
        pass = 1'b0;
      end
    end
  end

  // processing stage, two cycles after the port so that a masked write's
  // patch of the fetched block can be kept out of this cycle
  logic        middle_valid;
  logic [6:0]  middle_entry;
  logic [63:0] middle_tags;
  logic [15:0] middle_line_tags;
  logic [11:0] middle_id;
  logic        middle_check;
  logic        middle_pass;
  logic        process_valid;
  logic [6:0]  process_entry;
  logic [11:0] process_id;
  logic        process_check;
  logic        process_pass;
  logic        gated_clk_middle_valid;
  logic        gated_clk_middle;
  logic        gated_clk_process;

  hn_clock_gate u_gate_middle_valid (
    .clk(clk),
    .enable(reset | arrival_valid_q | middle_valid | process_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_middle_valid)
  );

  always_ff @(posedge gated_clk_middle_valid) begin
    if (reset) begin
      middle_valid <= 1'b0;
      process_valid <= 1'b0;
    end else begin
      middle_valid <= arrival_valid_q;
      process_valid <= middle_valid;
    end
  end

  hn_clock_gate u_gate_middle (
    .clk(clk),
    .enable(arrival_valid_q),
    .scan_en(scan_en),
    .gated_clk(gated_clk_middle)
  );

  always_ff @(posedge gated_clk_middle) begin
    middle_entry <= arrival_entry;
    middle_tags <= arrival_tags;
    middle_line_tags <= line_tags;
    middle_id <= request_id;
    middle_check <= request_check;
    middle_pass <= pass;
  end

  hn_clock_gate u_gate_process (
    .clk(clk),
    .enable(middle_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_process)
  );

  always_ff @(posedge gated_clk_process) begin
    process_entry <= middle_entry;
    resp_tags <= middle_tags;
    resp_line_tags <= middle_line_tags;
    process_id <= middle_id;
    process_check <= middle_check;
    process_pass <= middle_pass;
  end

  assign resp_valid = process_valid & (process_entry[6:5] == epoch);
  assign resp_entry = process_entry[4:0];

  // outcome
  logic accepted;
  logic first;

  assign accepted = resp_accept != '0;
  assign first = (resp_accept & ~entry_tags_in) != '0;

  // the slot of the fetch learns the outcome one cycle later
  logic gated_clk_done;

  hn_clock_gate u_gate_done (
    .clk(clk),
    .enable(reset | accepted | done_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_done)
  );

  always_ff @(posedge gated_clk_done) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= accepted;
    end
    done_entry <= process_entry[4:0];
    done_refetch <= (resp_accept & entry_refetch) != '0;
  end

  logic cmp_take;
  logic gated_clk_cmp;

  assign cmp_take = accepted & first & process_check;

  hn_clock_gate u_gate_cmp (
    .clk(clk),
    .enable(reset | cmp_take | cmp_valid | ev_stale_fetch | (process_valid & ~accepted)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_cmp)
  );

  always_ff @(posedge gated_clk_cmp) begin
    if (reset) begin
      cmp_valid <= 1'b0;
      cmp_id <= 12'd0;
      cmp_pass <= 1'b0;
      cmp_tags <= 16'd0;
      ev_stale_fetch <= 1'b0;
    end else begin
      cmp_valid <= cmp_take;
      cmp_id <= process_id & {12{cmp_take}};
      cmp_pass <= process_pass & cmp_take;
      cmp_tags <= resp_line_tags & {16{cmp_take}};
      ev_stale_fetch <= process_valid & ~accepted;
    end
  end

  hn_xfer_credit_return #(
    .SLOTS(8),
    .BITS(4),
    .FREED_BITS(1)
  ) u_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .freed(process_valid),
    .credit(frs_credit)
  );

endmodule
