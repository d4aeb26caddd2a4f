module hn_slice_control #(
  parameter int LOOKUP_CREDITS = 8,
  parameter int WRITE_MERGE_CREDITS = 8,
  parameter int TRACKER_CREDITS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush_start,
  input  logic        flush_issue,
  input  logic        flush_step_done,
  input  logic        flush_step_repeat,
  input  logic        message_idle,
  output logic        reset_registered,
  output logic        init_write,
  output logic [7:0]  init_set,
  output logic        announce_lookup,
  output logic        announce_write_merge,
  output logic        announce_tracker,
  output logic        flush_request,
  output logic [7:0]  flush_set,
  output logic        init_busy,
  output logic        flush_busy
);

  localparam int ANNOUNCE_BITS = $clog2(LOOKUP_CREDITS + 1);

  logic flush_start_registered;
  logic [ANNOUNCE_BITS-1:0] announce_count;
  logic announcing;
  logic flush_walking;
  logic flush_in_flight;
  logic port_clk;
  logic init_clk;
  logic announce_clk;
  logic flush_clk;

  // port registers
  hn_clock_gate u_port_gate (
    .clk(clk),
    .enable(reset | reset_registered | flush_start | flush_start_registered),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    reset_registered <= reset;
    flush_start_registered <= flush_start;
  end

  // state clear, one set a cycle
  assign init_write = init_busy & ~reset_registered;

  hn_clock_gate u_init_gate (
    .clk(clk),
    .enable(reset_registered | init_busy),
    .scan_en(scan_en),
    .gated_clk(init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (reset_registered) begin
      init_busy <= 1'b1;
      init_set <= '0;
    end else begin
      init_set <= init_set + 1'b1;
      if (init_set == 8'hff) begin
        init_busy <= 1'b0;
      end
    end
  end

  // credit announcement, one slot of each queue a cycle
  assign announcing = ~init_busy & (announce_count < ANNOUNCE_BITS'(LOOKUP_CREDITS));
  assign announce_lookup = announcing;
  assign announce_write_merge = ~init_busy & (announce_count < ANNOUNCE_BITS'(WRITE_MERGE_CREDITS));
  assign announce_tracker = ~init_busy & (announce_count < ANNOUNCE_BITS'(TRACKER_CREDITS));

  hn_clock_gate u_announce_gate (
    .clk(clk),
    .enable(reset_registered | announcing),
    .scan_en(scan_en),
    .gated_clk(announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    if (reset_registered) begin
      announce_count <= '0;
    end else begin
      announce_count <= announce_count + 1'b1;
    end
  end

  // flush walk, visiting a set once for each dirty way
  assign flush_request = flush_walking & ~flush_in_flight & ~init_busy;

  hn_clock_gate u_flush_gate (
    .clk(clk),
    .enable(reset_registered | flush_start_registered | flush_busy),
    .scan_en(scan_en),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (reset_registered) begin
      flush_busy <= 1'b0;
      flush_walking <= 1'b0;
      flush_in_flight <= 1'b0;
    end else if (!flush_busy) begin
      if (flush_start_registered) begin
        flush_busy <= 1'b1;
        flush_walking <= 1'b1;
        flush_set <= '0;
      end
    end else if (flush_walking) begin
      if (flush_issue) begin
        flush_in_flight <= 1'b1;
      end
      if (flush_step_done) begin
        flush_in_flight <= 1'b0;
        if (!flush_step_repeat) begin
          flush_set <= flush_set + 1'b1;
          if (flush_set == 8'hff) begin
            flush_walking <= 1'b0;
          end
        end
      end
    end else if (message_idle) begin
      // the walk's last write-back has left when every message credit is home again
      flush_busy <= 1'b0;
    end
  end

endmodule
