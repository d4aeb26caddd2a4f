`timescale 1ns / 1ps

module four_state_bench;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int LINK_CYCLES = 400;
  localparam int CREDITS = 16;
  localparam int FETCH_LATENCY = 12;
  localparam int AXI_CYCLES = 32;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [6:0] scan_in = '0;
  logic [6:0] scan_out;

  logic mesh_req_in_vld = 1'b0;
  logic mesh_req_in_op;
  logic [11:0] mesh_req_in_id;
  logic [41:0] mesh_req_in_addr;
  logic [3:0] mesh_req_in_key;
  logic [3:0] mesh_req_in_mask;
  logic mesh_req_in_crd;
  logic mesh_snp_in_vld = 1'b0;
  logic [6:0] mesh_snp_in_entry;
  logic [15:0] mesh_snp_in_tags;
  logic [3:0] mesh_snp_in_mask;
  logic mesh_snp_in_crd;
  logic mesh_rsp_in_vld = 1'b0;
  logic [6:0] mesh_rsp_in_entry;
  logic [63:0] mesh_rsp_in_tags;
  logic mesh_rsp_in_crd;
  logic mesh_dat_in_vld = 1'b0;
  logic [41:0] mesh_dat_in_addr;
  logic [527:0] mesh_dat_in_flit;
  logic mesh_dat_in_crd;
  logic mesh_req_out_vld;
  logic [1:0] mesh_req_out_op;
  logic [6:0] mesh_req_out_entry;
  logic [39:0] mesh_req_out_addr;
  logic [63:0] mesh_req_out_tags;
  logic [15:0] mesh_req_out_mask;
  logic mesh_req_out_crd = 1'b0;
  logic mesh_rsp_out_vld;
  logic [11:0] mesh_rsp_out_id;
  logic mesh_rsp_out_pass;
  logic [15:0] mesh_rsp_out_tags;
  logic mesh_rsp_out_crd = 1'b0;
  logic mesh_dat_out_vld;
  logic [11:0] mesh_dat_out_id;
  logic [527:0] mesh_dat_out_flit;
  logic mesh_dat_out_crd = 1'b0;
  logic mesh_link_up;
  logic l3_cmd_valid;
  logic l3_cmd_ready = 1'b1;
  logic [41:0] l3_cmd_addr;
  logic [6:0] l3_cmd_entry;
  logic l3_wr_valid;
  logic l3_wr_ready = 1'b1;
  logic [41:0] l3_wr_addr;
  logic [527:0] l3_wr_flit;
  logic l3_rd_valid = 1'b0;
  logic l3_rd_ready;
  logic [6:0] l3_rd_entry;
  logic [2:0] l3_rd_snoops;
  logic [527:0] l3_rd_flit;
  logic ctl_awvalid = 1'b0;
  logic ctl_awready;
  logic [11:0] ctl_awaddr;
  logic [2:0] ctl_awprot;
  logic ctl_wvalid = 1'b0;
  logic ctl_wready;
  logic [31:0] ctl_wdata;
  logic [3:0] ctl_wstrb;
  logic ctl_bvalid;
  logic ctl_bready = 1'b1;
  logic [1:0] ctl_bresp;
  logic ctl_arvalid = 1'b0;
  logic ctl_arready;
  logic [11:0] ctl_araddr;
  logic [2:0] ctl_arprot;
  logic ctl_rvalid;
  logic ctl_rready = 1'b1;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;

  libby_hn dut (.*);

  // control outputs
  // Every valid, ready, credit and link output of the port tables. Payloads are not judged.
  localparam int OUTPUTS = 16;
  string names [OUTPUTS] = '{
    "mesh_req_in_crd", "mesh_snp_in_crd", "mesh_rsp_in_crd", "mesh_dat_in_crd",
    "mesh_req_out_vld", "mesh_rsp_out_vld", "mesh_dat_out_vld", "mesh_link_up",
    "l3_cmd_valid", "l3_wr_valid", "l3_rd_ready",
    "ctl_awready", "ctl_wready", "ctl_bvalid", "ctl_arready", "ctl_rvalid"};
  logic [OUTPUTS-1:0] control;
  assign control = {ctl_rvalid, ctl_arready, ctl_bvalid, ctl_wready, ctl_awready,
                    l3_rd_ready, l3_wr_valid, l3_cmd_valid,
                    mesh_link_up, mesh_dat_out_vld, mesh_rsp_out_vld, mesh_req_out_vld,
                    mesh_dat_in_crd, mesh_rsp_in_crd, mesh_snp_in_crd, mesh_req_in_crd};

  // clocks
  // aclk rises with every other rising edge of clk
  always begin
    #0.588;
    clk = 1'b1;
    aclk = ~aclk;
    #0.588;
    clk = 1'b0;
  end

  int cycle = 0;
  int reset_end = -1;
  int link_cycle = -1;
  int unknown [OUTPUTS];
  int judged = 0;
  int mesh_request_credits = 0;
  logic [31:0] id_read = 'x;
  int fetches = 0;
  int checks_answered = 0;
  int axi_stuck = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mesh_req_in_crd === 1'b1) begin
      mesh_request_credits <= mesh_request_credits + 1;
    end
    if (mesh_link_up === 1'b1 && link_cycle < 0) begin
      link_cycle <= cycle;
    end
    if (mesh_rsp_out_vld === 1'b1) begin
      checks_answered <= checks_answered + 1;
    end
  end

  // The aclk domain's reset ends on the second rising edge of aclk after its pin rises, at most four clk
  // cycles later, so every cycle from then on is judged.
  always @(negedge clk) begin
    if (reset_end >= 0 && cycle >= reset_end + 4) begin
      judged++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown[i] == 0) begin
            $display("cycle %0d: %s is %b", cycle, names[i], control[i]);
          end
          unknown[i]++;
        end
      end
    end
  end

  // router credits for the agent's output channels, one pulse a cycle once the link is up
  initial begin
    wait (mesh_link_up === 1'b1);
    repeat (CREDITS) begin
      @(negedge clk);
      mesh_req_out_crd = 1'b1;
      mesh_rsp_out_crd = 1'b1;
      mesh_dat_out_crd = 1'b1;
    end
    @(negedge clk);
    mesh_req_out_crd = 1'b0;
    mesh_rsp_out_crd = 1'b0;
    mesh_dat_out_crd = 1'b0;
  end

  // memory's tag store: every FETCH is answered with zero tags
  always @(posedge clk) begin
    if (mesh_req_out_vld === 1'b1 && mesh_req_out_op === 2'd0) begin
      fetches++;
      fork
        answer_fetch(mesh_req_out_entry);
      join_none
    end
  end

  task automatic answer_fetch(input logic [6:0] entry);
    repeat (FETCH_LATENCY) @(negedge clk);
    mesh_rsp_in_vld = 1'b1;
    mesh_rsp_in_entry = entry;
    mesh_rsp_in_tags = '0;
    @(negedge clk);
    mesh_rsp_in_vld = 1'b0;
    mesh_rsp_in_entry = 'x;
    mesh_rsp_in_tags = 'x;
  endtask

  // AXI accesses change at a falling edge of clk while aclk is low, half a clk cycle before aclk rises
  task automatic aclk_setup();
    do begin
      @(negedge clk);
    end while (aclk);
  endtask

  // handshakes
  // A handshake that does not complete within AXI_CYCLES is abandoned and counted.
  function automatic logic handshake(input int which);
    case (which)
      0: return ctl_arready;
      1: return ctl_rvalid;
      2: return ctl_awready & ctl_wready;
      default: return ctl_bvalid;
    endcase
  endfunction

  task automatic wait_high(input int which, input string name);
    int waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (handshake(which) !== 1'b1 && waited < AXI_CYCLES);
    if (handshake(which) !== 1'b1) begin
      axi_stuck++;
      $display("cycle %0d: %s not high after %0d aclk cycles", cycle, name, AXI_CYCLES);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    aclk_setup();
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    ctl_arprot = 3'd0;
    wait_high(0, "ctl_arready");
    aclk_setup();
    ctl_arvalid = 1'b0;
    ctl_araddr = 'x;
    ctl_arprot = 'x;
    wait_high(1, "ctl_rvalid");
    data = ctl_rdata;
    @(posedge aclk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    aclk_setup();
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_awprot = 3'd0;
    ctl_wvalid = 1'b1;
    ctl_wdata = data;
    ctl_wstrb = 4'hF;
    wait_high(2, "ctl_awready and ctl_wready");
    aclk_setup();
    ctl_awvalid = 1'b0;
    ctl_awaddr = 'x;
    ctl_awprot = 'x;
    ctl_wvalid = 1'b0;
    ctl_wdata = 'x;
    ctl_wstrb = 'x;
    wait_high(3, "ctl_bvalid");
    @(posedge aclk);
  endtask

  // Payloads are unknown whenever their valid is low.
  initial begin
    logic [31:0] read_data;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    reset_end = cycle;

    axi_read(12'h000, id_read);
    axi_write(12'h010, 32'hA5A5_0F0F);
    axi_read(12'h010, read_data);

    wait (link_cycle >= 0 || cycle > LINK_CYCLES);
    if (link_cycle >= 0) begin
      // one WRITE, and one CHECK that misses and fetches
      @(negedge clk);
      mesh_dat_in_vld = 1'b1;
      mesh_dat_in_addr = 42'h0000_1234_0;
      mesh_dat_in_flit = {16'h3210, 512'd0};
      @(negedge clk);
      mesh_dat_in_vld = 1'b0;
      mesh_dat_in_addr = 'x;
      mesh_dat_in_flit = 'x;
      wait (mesh_request_credits > 0);
      @(negedge clk);
      mesh_req_in_vld = 1'b1;
      mesh_req_in_op = 1'b1;
      mesh_req_in_id = 12'h5A5;
      mesh_req_in_addr = 42'h0000_5678_0;
      mesh_req_in_key = 4'h0;
      mesh_req_in_mask = 4'hF;
      @(negedge clk);
      mesh_req_in_vld = 1'b0;
      mesh_req_in_op = 'x;
      mesh_req_in_id = 'x;
      mesh_req_in_addr = 'x;
      mesh_req_in_key = 'x;
      mesh_req_in_mask = 'x;
      axi_read(12'h020, read_data);
    end
    wait (cycle >= RUN_CYCLES);
    finish();
  end

  task automatic finish();
    int failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("FIGURE unknown_cycles %s %0d of %0d", names[i], unknown[i], judged);
      if (unknown[i] != 0) begin
        failures++;
        $display("FAIL %s is unknown in %0d cycles after reset", names[i], unknown[i]);
      end
    end
    $display("FIGURE link_up_cycle %0d", link_cycle - reset_end);
    if (link_cycle < 0) begin
      failures++;
      $display("FAIL mesh_link_up does not rise within %0d cycles", RUN_CYCLES);
    end
    $display("FIGURE id_register %h", id_read);
    if (id_read !== 32'h484E_0001) begin
      failures++;
      $display("FAIL the ID register reads %h", id_read);
    end
    $display("FIGURE axi_accesses_stuck %0d", axi_stuck);
    if (axi_stuck != 0) begin
      failures++;
      $display("FAIL %0d AXI handshakes not completed", axi_stuck);
    end
    $display("FIGURE fetches %0d", fetches);
    $display("FIGURE check_answers %0d", checks_answered);
    if (checks_answered != 1) begin
      failures++;
      $display("FAIL %0d CHECK answers, expected 1", checks_answered);
    end
    if (failures) begin
      $display("FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $display("PASS");
    $finish;
  endtask

  // time-out
  initial begin
    #(RUN_CYCLES * 1.176 * 2);
    $display("FAIL the run did not end within %0d cycles", 2 * RUN_CYCLES);
    $fatal(1, "time-out");
  end

endmodule
