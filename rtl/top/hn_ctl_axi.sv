module hn_ctl_axi (
  input  logic aclk,
  input  logic areset,
  input  logic scan_en,
  input  logic ctl_awvalid,
  output logic ctl_awready,
  input  logic [11:0] ctl_awaddr,
  input  logic ctl_wvalid,
  output logic ctl_wready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0] ctl_wstrb,
  output logic ctl_bvalid,
  input  logic ctl_bready,
  output logic [1:0] ctl_bresp,
  input  logic ctl_arvalid,
  output logic ctl_arready,
  input  logic [11:0] ctl_araddr,
  output logic ctl_rvalid,
  input  logic ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0] ctl_rresp,
  input  logic [3:0] status,
  input  logic [7:0][31:0] counter_value,
  output logic flush_request,
  output logic [7:0] counter_clear
);

  localparam logic [31:0] BLOCK_ID = 32'h484E_0001;
  localparam logic [31:0] BLOCK_CONFIG = 32'h0040_0420;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic aw_open;
  logic w_open;
  logic b_valid;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [31:0] scratch;
  logic ar_open;
  logic r_valid;
  logic [11:0] read_addr;

  logic aw_take;
  logic w_take;
  logic b_done;
  logic write_execute;
  logic write_known;
  logic write_scratch;
  logic write_command;
  logic write_counter;
  logic ar_take;
  logic r_done;
  logic read_execute;
  logic read_known;
  logic [31:0] read_value;

  logic write_control_clk;
  logic write_addr_clk;
  logic write_data_clk;
  logic write_response_clk;
  logic scratch_clk;
  logic pulse_clk;
  logic read_control_clk;
  logic read_addr_clk;
  logic read_data_clk;

  // handshake outputs
  assign ctl_awready = aw_open & ~areset;
  assign ctl_wready = w_open & ~areset;
  assign ctl_bvalid = b_valid & ~areset;
  assign ctl_arready = ar_open & ~areset;
  assign ctl_rvalid = r_valid & ~areset;

  // write channels
  assign aw_take = ctl_awvalid & ctl_awready;
  assign w_take = ctl_wvalid & ctl_wready;
  assign b_done = b_valid & ctl_bready;
  assign write_execute = ~aw_open & ~w_open & ~b_valid;

  hn_clock_gate u_write_control_gate (
    .clk(aclk),
    .enable(areset | aw_take | w_take | write_execute | b_done),
    .scan_en(scan_en),
    .gated_clk(write_control_clk)
  );

  always_ff @(posedge write_control_clk) begin
    if (areset) begin
      aw_open <= 1'b1;
      w_open <= 1'b1;
      b_valid <= 1'b0;
    end else begin
      aw_open <= (aw_open & ~aw_take) | b_done;
      w_open <= (w_open & ~w_take) | b_done;
      b_valid <= (b_valid & ~b_done) | write_execute;
    end
  end

  hn_clock_gate u_write_addr_gate (
    .clk(aclk),
    .enable(aw_take),
    .scan_en(scan_en),
    .gated_clk(write_addr_clk)
  );

  always_ff @(posedge write_addr_clk) begin
    write_addr <= ctl_awaddr;
  end

  hn_clock_gate u_write_data_gate (
    .clk(aclk),
    .enable(w_take),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= ctl_wdata;
    write_strobe <= ctl_wstrb;
  end

  // write decode
  always_comb begin
    write_known = 1'b1;
    write_scratch = 1'b0;
    write_command = 1'b0;
    write_counter = 1'b0;
    case (write_addr)
      12'h000,
      12'h004,
      12'h008: begin
      end
      12'h00C: begin
        write_command = 1'b1;
      end
      12'h010: begin
        write_scratch = 1'b1;
      end
      12'h020,
      12'h024,
      12'h028,
      12'h02C,
      12'h030,
      12'h034,
      12'h038,
      12'h03C: begin
        write_counter = 1'b1;
      end
      default: begin
        write_known = 1'b0;
      end
    endcase
  end

  hn_clock_gate u_response_gate (
    .clk(aclk),
    .enable(write_execute),
    .scan_en(scan_en),
    .gated_clk(write_response_clk)
  );

  always_ff @(posedge write_response_clk) begin
    ctl_bresp <= write_known ? OKAY : SLVERR;
  end

  hn_clock_gate u_scratch_gate (
    .clk(aclk),
    .enable(areset | (write_execute & write_scratch)),
    .scan_en(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (areset) begin
      scratch <= 32'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) begin
          scratch[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // requests to the clk domain
  hn_clock_gate u_pulse_gate (
    .clk(aclk),
    .enable(areset | write_execute | flush_request | (|counter_clear)),
    .scan_en(scan_en),
    .gated_clk(pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (areset) begin
      flush_request <= 1'b0;
      counter_clear <= 8'd0;
    end else begin
      flush_request <= write_execute & write_command & write_strobe[0] & write_data[0];
      counter_clear <= {8{write_execute & write_counter}} & (8'd1 << write_addr[4:2]);
    end
  end

  // read channels
  assign ar_take = ctl_arvalid & ctl_arready;
  assign r_done = r_valid & ctl_rready;
  assign read_execute = ~ar_open & ~r_valid;

  hn_clock_gate u_read_control_gate (
    .clk(aclk),
    .enable(areset | ar_take | read_execute | r_done),
    .scan_en(scan_en),
    .gated_clk(read_control_clk)
  );

  always_ff @(posedge read_control_clk) begin
    if (areset) begin
      ar_open <= 1'b1;
      r_valid <= 1'b0;
    end else begin
      ar_open <= (ar_open & ~ar_take) | r_done;
      r_valid <= (r_valid & ~r_done) | read_execute;
    end
  end

  hn_clock_gate u_read_addr_gate (
    .clk(aclk),
    .enable(ar_take),
    .scan_en(scan_en),
    .gated_clk(read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    read_addr <= ctl_araddr;
  end

  // status and counters are sampled straight from clk flops, because aclk
  // is synchronous to clk
  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    case (read_addr)
      12'h000: begin
        read_value = BLOCK_ID;
      end
      12'h004: begin
        read_value = BLOCK_CONFIG;
      end
      12'h008: begin
        read_value = {28'd0, status};
      end
      12'h00C: begin
      end
      12'h010: begin
        read_value = scratch;
      end
      12'h020,
      12'h024,
      12'h028,
      12'h02C,
      12'h030,
      12'h034,
      12'h038,
      12'h03C: begin
        read_value = counter_value[read_addr[4:2]];
      end
      default: begin
        read_known = 1'b0;
      end
    endcase
  end

  hn_clock_gate u_read_data_gate (
    .clk(aclk),
    .enable(read_execute),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    ctl_rdata <= read_value;
    ctl_rresp <= read_known ? OKAY : SLVERR;
  end

endmodule
