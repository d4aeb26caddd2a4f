module hn_xfer_staging #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0]            epoch,

  input  logic                  rd_valid,
  input  logic [6:0]            rd_entry,
  input  logic [2:0]            rd_snoops,
  input  logic [511:0]          rd_data,

  output logic                  lo_valid,
  output logic [11:0]           lo_id,
  output logic [527:0]          lo_flit,
  input  logic                  lo_credit,

  output logic                  line_valid,
  output logic [4:0]            line_entry,
  output logic [2:0]            line_snoops,
  input  logic [ENTRIES-1:0]    line_accept,
  input  logic [ENTRIES-1:0]    line_complete,
  input  logic [ENTRIES-1:0]    read_ready,
  input  logic [ENTRIES*16-1:0] entry_tags,
  input  logic [ENTRIES*12-1:0] entry_id,
  output logic [ENTRIES-1:0]    staged_take,
  output logic [ENTRIES-1:0]    read_take,
  output logic [ENTRIES-1:0]    sent_take,

  output logic                  ev_stale_line
);

  // port register
  logic         arrival_valid;
  logic [6:0]   arrival_entry;
  logic [511:0] arrival_data;
  logic         gated_clk_arrival_valid;
  logic         gated_clk_arrival;

  hn_clock_gate u_gate_arrival_valid (
    .clk(clk),
    .enable(reset | rd_valid | arrival_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival_valid)
  );

  always_ff @(posedge gated_clk_arrival_valid) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rd_valid;
    end
  end

  hn_clock_gate u_gate_arrival (
    .clk(clk),
    .enable(rd_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_arrival)
  );

  always_ff @(posedge gated_clk_arrival) begin
    arrival_entry <= rd_entry;
    line_snoops <= rd_snoops;
    arrival_data <= rd_data;
  end

  assign line_valid = arrival_valid & (arrival_entry[6:5] == epoch);
  assign line_entry = arrival_entry[4:0];

  // a complete line with a credit leaves at once, unless a line read from the buffer takes the output
  // in this cycle. While staged lines wait, a read goes with it when a second credit is held.
  logic       accepted;
  logic       direct;
  logic       write;
  logic       read_wait;
  logic       read_issue;
  logic       held_valid;
  logic [4:0] held_entry;
  logic       passed;
  logic [7:0] credits;
  logic       credit_q;
  logic [1:0] taken_q;
  logic       credit_ok;
  logic       credit_two;
  logic       gated_clk_credit;

  // the credits of lines sent or read are taken from the count one cycle later
  assign credit_ok = credits > 8'(taken_q);
  assign credit_two = credits > 8'(taken_q) + 8'd1;
  assign accepted = line_accept != '0;

  // once a line has gone out past waiting staged lines, the next credit goes to a staged line
  assign direct = (line_complete != '0) & credit_ok & ~held_valid & (~passed | credit_two);
  assign write = accepted & ~direct;

  hn_clock_gate u_gate_credit (
    .clk(clk),
    .enable(reset | lo_credit | credit_q | direct | (read_wait & credit_ok) | (taken_q != 2'd0)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_credit)
  );

  always_ff @(posedge gated_clk_credit) begin
    if (reset) begin
      credit_q <= 1'b0;
      taken_q <= 2'd0;
      credits <= 8'd0;
    end else begin
      credit_q <= lo_credit;
      taken_q <= 2'(direct) + 2'(read_issue);
      credits <= credits + 8'(credit_q) - 8'(taken_q);
    end
  end

  // staged line to read, in turn after the last one read, in a cycle with no line to write
  logic [ENTRIES-1:0] read_request;
  logic [ENTRIES-1:0] read_grant;
  logic [4:0]         read_index;

  // the entry read in the last cycle still shows ready
  assign read_request = read_ready & ~read_take;
  assign read_wait = read_request != '0;

  hn_xfer_pick_next #(
    .WIDTH(ENTRIES)
  ) u_pick_read (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(read_request),
    .grant(read_grant),
    .advance(held_valid),
    .served(read_take)
  );

  hn_xfer_encode #(
    .WIDTH(ENTRIES),
    .BITS(5)
  ) u_encode_read (
    .onehot(read_grant),
    .index(read_index)
  );

  assign read_issue = read_wait & ((~accepted & credit_ok) | (direct & credit_two));

  // staging buffer, one line a cycle in or out
  logic         buffer_enable;
  logic [5:0]   buffer_address;
  logic [511:0] buffer_read;

  assign buffer_enable = write | read_issue;
  assign buffer_address = {1'b0, write ? arrival_entry[4:0] : read_index};

  hn_sram_64x256 u_buffer_low (
    .clk(clk),
    .chip_enable(buffer_enable),
    .write_enable(write),
    .address(buffer_address),
    .write_data(arrival_data[255:0]),
    .read_data(buffer_read[255:0])
  );

  hn_sram_64x256 u_buffer_high (
    .clk(clk),
    .chip_enable(buffer_enable),
    .write_enable(write),
    .address(buffer_address),
    .write_data(arrival_data[511:256]),
    .read_data(buffer_read[511:256])
  );

  // the read line is on the macro outputs for one cycle and leaves then
  logic       staged_valid;
  logic [4:0] staged_entry;
  logic       gated_clk_held;

  hn_clock_gate u_gate_held (
    .clk(clk),
    .enable(reset | (read_wait & credit_ok) | held_valid | passed | arrival_valid | staged_valid | ev_stale_line),
    .scan_en(scan_en),
    .gated_clk(gated_clk_held)
  );

  always_ff @(posedge gated_clk_held) begin
    if (reset) begin
      held_valid <= 1'b0;
      passed <= 1'b0;
      staged_valid <= 1'b0;
      ev_stale_line <= 1'b0;
    end else begin
      held_valid <= read_issue;
      passed <= read_wait & ~read_issue & (passed | direct);
      staged_valid <= write;
      ev_stale_line <= arrival_valid & ~accepted;
    end
    held_entry <= read_index;
    staged_entry <= arrival_entry[4:0];
  end

  // line output with the entry's tags
  logic                  out_take;
  logic [4:0]            out_entry;
  logic [4:0]            sent_entry;
  logic [ENTRIES-1:0]    out_select;
  logic [27:0]           out_fields;
  logic [ENTRIES*28-1:0] entry_fields;
  logic                  gated_clk_out_valid;
  logic                  gated_clk_out;

  assign out_take = held_valid | direct;
  assign out_entry = held_valid ? held_entry : arrival_entry[4:0];

  // the entry learns one cycle later that its line was written, read or sent
  for (genvar e = 0; e < ENTRIES; e++) begin : g_out
    assign out_select[e] = out_entry == 5'(e);
    assign entry_fields[28*e +: 28] = {entry_tags[16*e +: 16], entry_id[12*e +: 12]};
    assign staged_take[e] = staged_valid & (staged_entry == 5'(e));
    assign read_take[e] = held_valid & (held_entry == 5'(e));
    assign sent_take[e] = lo_valid & (sent_entry == 5'(e));
  end

  hn_xfer_select #(
    .WIDTH(28),
    .COUNT(ENTRIES)
  ) u_select_out (
    .select(out_select),
    .data(entry_fields),
    .result(out_fields)
  );

  hn_clock_gate u_gate_out_valid (
    .clk(clk),
    .enable(reset | out_take | lo_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_out_valid)
  );

  always_ff @(posedge gated_clk_out_valid) begin
    if (reset) begin
      lo_valid <= 1'b0;
    end else begin
      lo_valid <= out_take;
    end
  end

  // the output holds its last line while idle
  hn_clock_gate u_gate_out (
    .clk(clk),
    .enable(reset | out_take),
    .scan_en(scan_en),
    .gated_clk(gated_clk_out)
  );

  always_ff @(posedge gated_clk_out) begin
    if (reset) begin
      sent_entry <= 5'd0;
      lo_id <= 12'd0;
      lo_flit <= 528'd0;
    end else begin
      sent_entry <= out_entry;
      lo_id <= out_fields[11:0];
      lo_flit <= {out_fields[27:12], held_valid ? buffer_read : arrival_data};
    end
  end

endmodule
