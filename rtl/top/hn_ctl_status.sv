module hn_ctl_status (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush_request,
  input  logic [7:0] counter_clear,
  input  logic link_up,
  input  logic [3:0] init_busy,
  input  logic [3:0] flush_busy,
  input  logic writes_pending,
  input  logic request_event,
  input  logic write_event,
  input  logic fetch_event,
  input  logic check_fail_event,
  input  logic stray_event,
  input  logic stale_line_event,
  input  logic stale_fetch_event,
  input  logic writeback_event,
  input  logic masked_event,
  output logic flush_start,
  output logic [3:0] status,
  output logic [7:0][31:0] counter_value
);

  // covers the slices' delay from flush_start to flush_busy, and the last
  // block write's way from a slice into hn_xfer after flush_busy falls
  localparam logic [3:0] FLUSH_HOLD = 4'd8;

  logic flush_seen;
  logic [7:0] clear_seen;
  logic flush_pulse;
  logic [7:0] clear_pulse;
  logic [3:0] flush_hold;
  logic flush_active;
  logic flush_begin;
  logic [3:0] status_next;
  logic [8:0] event_in;
  logic [8:0] event_reg;
  logic [7:0][1:0] increment;
  logic seen_clk;
  logic flush_clk;
  logic status_clk;
  logic event_clk;

  // aclk pulses last two clk cycles and are taken once
  hn_clock_gate u_seen_gate (
    .clk(clk),
    .enable(reset | flush_request | flush_seen | (|counter_clear) | (|clear_seen)),
    .scan_en(scan_en),
    .gated_clk(seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (reset) begin
      flush_seen <= 1'b0;
      clear_seen <= 8'd0;
    end else begin
      flush_seen <= flush_request;
      clear_seen <= counter_clear;
    end
  end

  assign flush_pulse = flush_request & ~flush_seen;
  assign clear_pulse = counter_clear & ~clear_seen;

  // flush
  assign flush_active = flush_hold != 4'd0;
  assign flush_begin = flush_pulse & ~flush_active;

  hn_clock_gate u_flush_gate (
    .clk(clk),
    .enable(reset | flush_begin | flush_start | flush_active),
    .scan_en(scan_en),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (reset) begin
      flush_start <= 1'b0;
      flush_hold <= 4'd0;
    end else begin
      flush_start <= flush_begin;
      if (flush_begin || (|flush_busy)) begin
        flush_hold <= FLUSH_HOLD;
      end else begin
        flush_hold <= flush_hold - 4'd1;
      end
    end
  end

  // status
  assign status_next = {writes_pending, flush_active, |init_busy, link_up};

  hn_clock_gate u_status_gate (
    .clk(clk),
    .enable(reset | (status_next != status)),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      status <= 4'd0;
    end else begin
      status <= status_next;
    end
  end

  // event counters
  assign event_in = {masked_event,
                     writeback_event,
                     stale_fetch_event,
                     stale_line_event,
                     stray_event,
                     check_fail_event,
                     fetch_event,
                     write_event,
                     request_event};

  hn_clock_gate u_event_gate (
    .clk(clk),
    .enable(reset | (|event_in) | (|event_reg)),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      event_reg <= 9'd0;
    end else begin
      event_reg <= event_in;
    end
  end

  assign increment[0] = {1'b0, event_reg[0]};
  assign increment[1] = {1'b0, event_reg[1]};
  assign increment[2] = {1'b0, event_reg[2]};
  assign increment[3] = {1'b0, event_reg[3]};
  assign increment[4] = {1'b0, event_reg[4]};
  assign increment[5] = 2'(event_reg[5]) + 2'(event_reg[6]);
  assign increment[6] = {1'b0, event_reg[7]};
  assign increment[7] = {1'b0, event_reg[8]};

  for (genvar k = 0; k < 8; k++) begin : gen_counter
    hn_event_counter u_counter (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .clear(clear_pulse[k]),
      .increment(increment[k]),
      .count(counter_value[k])
    );
  end

endmodule
