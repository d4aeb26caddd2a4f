module hn_token_fifo (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic push_valid,
  input  logic [4:0] push_entry,
  input  logic pop,
  output logic [4:0] head_entry
);

  logic [31:0][4:0] slot_entry;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic pointer_clk;

  for (genvar i = 0; i < 32; i++) begin : gen_slot
    logic slot_clk;
    logic [4:0] entry;

    hn_clock_gate u_slot_gate (
      .clk(clk),
      .enable(push_valid & (write_pointer == 5'(i))),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_entry;
    end

    assign slot_entry[i] = entry;
  end

  hn_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(reset | push_valid | pop),
    .scan_en(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 5'(push_valid);
      read_pointer <= read_pointer + 5'(pop);
    end
  end

  assign head_entry = slot_entry[read_pointer];

endmodule
