module libby_hn_tb;

  import hn_reference_pkg::*;
  import hn_tb_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_COMMAND = 12'h00C;
  localparam bit [11:0] REG_SCRATCH = 12'h010;
  localparam bit [11:0] REG_REQUESTS = 12'h020;
  localparam bit [11:0] REG_WRITES = 12'h024;
  localparam bit [11:0] REG_FETCHES = 12'h028;
  localparam bit [11:0] REG_CHECK_FAILS = 12'h02C;
  localparam bit [11:0] REG_STRAY_SNOOPS = 12'h030;
  localparam bit [11:0] REG_STALE_DROPS = 12'h034;
  localparam bit [11:0] REG_WRITEBACKS = 12'h038;
  localparam bit [11:0] REG_MASKED_WRITES = 12'h03C;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] ABANDONED = 2'd3;
  localparam int STATE_CLEAR_CYCLES = 256;
  localparam int ERROR_LIMIT = 30;

  // ports
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         aresetn;
  logic         scan_en;
  logic [6:0]   scan_in;
  logic [6:0]   scan_out;
  logic         mesh_link_up;

  logic         mesh_req_in_vld;
  logic         mesh_req_in_op;
  logic [11:0]  mesh_req_in_id;
  logic [41:0]  mesh_req_in_addr;
  logic [3:0]   mesh_req_in_key;
  logic [3:0]   mesh_req_in_mask;
  logic         mesh_req_in_crd;
  logic         mesh_snp_in_vld;
  logic [6:0]   mesh_snp_in_entry;
  logic [15:0]  mesh_snp_in_tags;
  logic [3:0]   mesh_snp_in_mask;
  logic         mesh_snp_in_crd;
  logic         mesh_rsp_in_vld;
  logic [6:0]   mesh_rsp_in_entry;
  logic [63:0]  mesh_rsp_in_tags;
  logic         mesh_rsp_in_crd;
  logic         mesh_dat_in_vld;
  logic [41:0]  mesh_dat_in_addr;
  logic [527:0] mesh_dat_in_flit;
  logic         mesh_dat_in_crd;

  logic         mesh_req_out_vld;
  logic [1:0]   mesh_req_out_op;
  logic [6:0]   mesh_req_out_entry;
  logic [39:0]  mesh_req_out_addr;
  logic [63:0]  mesh_req_out_tags;
  logic [15:0]  mesh_req_out_mask;
  logic         mesh_req_out_crd;
  logic         mesh_rsp_out_vld;
  logic [11:0]  mesh_rsp_out_id;
  logic         mesh_rsp_out_pass;
  logic [15:0]  mesh_rsp_out_tags;
  logic         mesh_rsp_out_crd;
  logic         mesh_dat_out_vld;
  logic [11:0]  mesh_dat_out_id;
  logic [527:0] mesh_dat_out_flit;
  logic         mesh_dat_out_crd;

  logic         l3_cmd_valid;
  logic         l3_cmd_ready;
  logic [41:0]  l3_cmd_addr;
  logic [6:0]   l3_cmd_entry;
  logic         l3_wr_valid;
  logic         l3_wr_ready;
  logic [41:0]  l3_wr_addr;
  logic [527:0] l3_wr_flit;
  logic         l3_rd_valid;
  logic         l3_rd_ready;
  logic [6:0]   l3_rd_entry;
  logic [2:0]   l3_rd_snoops;
  logic [527:0] l3_rd_flit;

  logic         ctl_awvalid;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr;
  logic [2:0]   ctl_awprot;
  logic         ctl_wvalid;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_bvalid;
  logic         ctl_bready;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr;
  logic [2:0]   ctl_arprot;
  logic         ctl_rvalid;
  logic         ctl_rready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;

  libby_hn dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh_link_up(mesh_link_up),
    .mesh_req_in_vld(mesh_req_in_vld),
    .mesh_req_in_op(mesh_req_in_op),
    .mesh_req_in_id(mesh_req_in_id),
    .mesh_req_in_addr(mesh_req_in_addr),
    .mesh_req_in_key(mesh_req_in_key),
    .mesh_req_in_mask(mesh_req_in_mask),
    .mesh_req_in_crd(mesh_req_in_crd),
    .mesh_snp_in_vld(mesh_snp_in_vld),
    .mesh_snp_in_entry(mesh_snp_in_entry),
    .mesh_snp_in_tags(mesh_snp_in_tags),
    .mesh_snp_in_mask(mesh_snp_in_mask),
    .mesh_snp_in_crd(mesh_snp_in_crd),
    .mesh_rsp_in_vld(mesh_rsp_in_vld),
    .mesh_rsp_in_entry(mesh_rsp_in_entry),
    .mesh_rsp_in_tags(mesh_rsp_in_tags),
    .mesh_rsp_in_crd(mesh_rsp_in_crd),
    .mesh_dat_in_vld(mesh_dat_in_vld),
    .mesh_dat_in_addr(mesh_dat_in_addr),
    .mesh_dat_in_flit(mesh_dat_in_flit),
    .mesh_dat_in_crd(mesh_dat_in_crd),
    .mesh_req_out_vld(mesh_req_out_vld),
    .mesh_req_out_op(mesh_req_out_op),
    .mesh_req_out_entry(mesh_req_out_entry),
    .mesh_req_out_addr(mesh_req_out_addr),
    .mesh_req_out_tags(mesh_req_out_tags),
    .mesh_req_out_mask(mesh_req_out_mask),
    .mesh_req_out_crd(mesh_req_out_crd),
    .mesh_rsp_out_vld(mesh_rsp_out_vld),
    .mesh_rsp_out_id(mesh_rsp_out_id),
    .mesh_rsp_out_pass(mesh_rsp_out_pass),
    .mesh_rsp_out_tags(mesh_rsp_out_tags),
    .mesh_rsp_out_crd(mesh_rsp_out_crd),
    .mesh_dat_out_vld(mesh_dat_out_vld),
    .mesh_dat_out_id(mesh_dat_out_id),
    .mesh_dat_out_flit(mesh_dat_out_flit),
    .mesh_dat_out_crd(mesh_dat_out_crd),
    .l3_cmd_valid(l3_cmd_valid),
    .l3_cmd_ready(l3_cmd_ready),
    .l3_cmd_addr(l3_cmd_addr),
    .l3_cmd_entry(l3_cmd_entry),
    .l3_wr_valid(l3_wr_valid),
    .l3_wr_ready(l3_wr_ready),
    .l3_wr_addr(l3_wr_addr),
    .l3_wr_flit(l3_wr_flit),
    .l3_rd_valid(l3_rd_valid),
    .l3_rd_ready(l3_rd_ready),
    .l3_rd_entry(l3_rd_entry),
    .l3_rd_snoops(l3_rd_snoops),
    .l3_rd_flit(l3_rd_flit),
    .ctl_awvalid(ctl_awvalid),
    .ctl_awready(ctl_awready),
    .ctl_awaddr(ctl_awaddr),
    .ctl_awprot(ctl_awprot),
    .ctl_wvalid(ctl_wvalid),
    .ctl_wready(ctl_wready),
    .ctl_wdata(ctl_wdata),
    .ctl_wstrb(ctl_wstrb),
    .ctl_bvalid(ctl_bvalid),
    .ctl_bready(ctl_bready),
    .ctl_bresp(ctl_bresp),
    .ctl_arvalid(ctl_arvalid),
    .ctl_arready(ctl_arready),
    .ctl_araddr(ctl_araddr),
    .ctl_arprot(ctl_arprot),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rready(ctl_rready),
    .ctl_rdata(ctl_rdata),
    .ctl_rresp(ctl_rresp)
  );

  // environment
  hn_mesh_source u_source (
    .clk(clk),
    .link_up(mesh_link_up),
    .req_vld(mesh_req_in_vld),
    .req_op(mesh_req_in_op),
    .req_id(mesh_req_in_id),
    .req_addr(mesh_req_in_addr),
    .req_key(mesh_req_in_key),
    .req_mask(mesh_req_in_mask),
    .req_crd(mesh_req_in_crd),
    .dat_vld(mesh_dat_in_vld),
    .dat_addr(mesh_dat_in_addr),
    .dat_flit(mesh_dat_in_flit),
    .dat_crd(mesh_dat_in_crd)
  );

  hn_mesh_sink u_sink (
    .clk(clk),
    .link_up(mesh_link_up),
    .rsp_vld(mesh_rsp_out_vld),
    .rsp_id(mesh_rsp_out_id),
    .rsp_pass(mesh_rsp_out_pass),
    .rsp_tags(mesh_rsp_out_tags),
    .rsp_crd(mesh_rsp_out_crd),
    .dat_vld(mesh_dat_out_vld),
    .dat_id(mesh_dat_out_id),
    .dat_flit(mesh_dat_out_flit),
    .dat_crd(mesh_dat_out_crd)
  );

  hn_tag_store u_tag_store (
    .clk(clk),
    .link_up(mesh_link_up),
    .req_vld(mesh_req_out_vld),
    .req_op(mesh_req_out_op),
    .req_entry(mesh_req_out_entry),
    .req_addr(mesh_req_out_addr),
    .req_tags(mesh_req_out_tags),
    .req_mask(mesh_req_out_mask),
    .req_crd(mesh_req_out_crd),
    .rsp_vld(mesh_rsp_in_vld),
    .rsp_entry(mesh_rsp_in_entry),
    .rsp_tags(mesh_rsp_in_tags),
    .rsp_crd(mesh_rsp_in_crd)
  );

  hn_snooper u_snooper (
    .clk(clk),
    .link_up(mesh_link_up),
    .snp_vld(mesh_snp_in_vld),
    .snp_entry(mesh_snp_in_entry),
    .snp_tags(mesh_snp_in_tags),
    .snp_mask(mesh_snp_in_mask),
    .snp_crd(mesh_snp_in_crd)
  );

  hn_l3 u_l3 (
    .clk(clk),
    .cmd_valid(l3_cmd_valid),
    .cmd_ready(l3_cmd_ready),
    .cmd_addr(l3_cmd_addr),
    .cmd_entry(l3_cmd_entry),
    .wr_valid(l3_wr_valid),
    .wr_ready(l3_wr_ready),
    .wr_addr(l3_wr_addr),
    .wr_flit(l3_wr_flit),
    .rd_valid(l3_rd_valid),
    .rd_ready(l3_rd_ready),
    .rd_entry(l3_rd_entry),
    .rd_snoops(l3_rd_snoops),
    .rd_flit(l3_rd_flit)
  );

  string  test;
  string  tests [$];
  bit     last_test;
  int     seed;
  longint watchdog_cycles;
  longint reset_start;
  longint reset_stop;
  longint acycle;
  longint areset_start;
  longint areset_stop;
  bit     a_in_reset;
  bit     write_in_flight;
  bit     read_in_flight;
  bit     was_link_up;
  bit     epoch_predicted;
  bit     epoch_known;
  int     epoch_steps;
  int     idle_request_credits;
  bit [1:0] epoch_before;

  // aclk rises with every other rising edge of clk
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // reset windows, counted from the edges that the synchronisers act on
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (cycle == reset_start) begin
      in_reset = 1'b1;
      judged = 1'b1;
      generation++;
      reset_taken();
    end
    if (cycle == reset_stop) begin
      in_reset = 1'b0;
      reset_released();
    end
    if (cycle > watchdog_cycles) begin
      model.error($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_run_now();
    end
    if (model.errors > ERROR_LIMIT) begin
      finish_run_now();
    end
  end

  always @(posedge aclk) begin
    acycle++;
    if (acycle == areset_start) begin
      a_in_reset = 1'b1;
      write_in_flight = 1'b0;
      read_in_flight = 1'b0;
    end
    if (acycle == areset_stop) begin
      a_in_reset = 1'b0;
    end
  end

  function automatic void reset_taken();
    line_t lost [$];
    model.reset_clk();
    foreach (snoop_plans[line]) begin
      if (snoop_plans[line].sent) begin
        lost.push_back(line);
      end
    end
    foreach (lost[i]) begin
      snoop_plans.delete(lost[i]);
    end
    for (int i = snoop_queue.size() - 1; i >= 0; i--) begin
      if (snoop_queue[i].after_line) begin
        snoop_queue.delete(i);
      end
    end
    line_activity.delete();
    foreach (request_queue[i]) begin
      activity(request_queue[i].line, 1);
    end
    foreach (write_queue[i]) begin
      activity(write_queue[i].line, 1);
    end
    entry_holder.delete();
    line_ready.delete();
  endfunction

  // dirty tags and writes still inside the agent are lost, so the tag store and the L3 hold the current state
  function automatic void reset_released();
    model.arch_tags.delete();
    foreach (memory_tags[block]) begin
      model.arch_tags[block] = memory_tags[block];
      model.note_version(block, memory_tags[block]);
    end
    model.arch_data.delete();
    foreach (l3_data[line]) begin
      model.arch_data[line] = l3_data[line];
    end
    reset_end_cycle = cycle;
    idle_request_credits = 0;
    clear_counts();

    // the epoch advances once at the end of each rst_n reset, a joint one included; its start value at
    // power-up is free, so it is predicted once an entry number has shown it
    if (epoch_valid) begin
      epoch_before = epoch_seen;
      epoch_steps = 0;
      epoch_known = 1'b1;
    end
    epoch_steps++;
    epoch_valid = 1'b0;
  endfunction

  // ports held quiet by a reset of the clk domain
  always @(negedge clk) begin
    if (judged && in_reset) begin
      if (mesh_link_up || mesh_req_in_crd || mesh_snp_in_crd || mesh_rsp_in_crd || mesh_dat_in_crd) begin
        model.error("mesh_link_up or a mesh credit output high while rst_n is in effect");
      end
      if (mesh_req_out_vld || mesh_rsp_out_vld || mesh_dat_out_vld || l3_cmd_valid || l3_wr_valid) begin
        model.error("a mesh or L3 valid output high while rst_n is in effect");
      end
    end
    if (judged && !mesh_link_up && (mesh_req_in_crd || mesh_snp_in_crd || mesh_rsp_in_crd || mesh_dat_in_crd)) begin
      model.error("a mesh credit output high while the link is down");
    end
    if (judged && !in_reset && mesh_link_up && !was_link_up) begin
      link_up_cycle = cycle;
      if (cycle < reset_end_cycle + STATE_CLEAR_CYCLES) begin
        model.error($sformatf("mesh_link_up rose %0d cycles after the reset, before the state clear could end",
                              cycle - reset_end_cycle));
      end
    end
    if (judged && !in_reset && !mesh_link_up && was_link_up) begin
      model.error("mesh_link_up fell outside a reset");
    end
    if (judged && epoch_valid && epoch_predicted && epoch_known) begin
      if (epoch_seen != 2'(epoch_before + epoch_steps)) begin
        model.error($sformatf("epoch %0d after %0d resets, expected %0d", epoch_seen, epoch_steps,
                              2'(epoch_before + epoch_steps)));
      end
      epoch_predicted = 1'b0;
    end
    was_link_up = judged && mesh_link_up;
  end

  // control port held quiet by a reset of the aclk domain
  always @(negedge clk) begin
    if (!aclk && judged) begin
      if (a_in_reset && (ctl_awready || ctl_wready || ctl_arready || ctl_bvalid || ctl_rvalid)) begin
        model.error("a control port ready or response valid high while aresetn is in effect");
      end
      if (acycle == areset_stop && !(ctl_awready && ctl_wready && ctl_arready)) begin
        model.error("ctl_awready, ctl_wready and ctl_arready not all high in the first cycle after aresetn");
      end
      if (!a_in_reset && aresetn && ctl_bvalid && !write_in_flight) begin
        model.error("ctl_bvalid with no write in flight");
      end
      if (!a_in_reset && aresetn && ctl_rvalid && !read_in_flight) begin
        model.error("ctl_rvalid with no read in flight");
      end
    end
  end

  // credit pulses and flits of the input channels since the link rose
  localparam int REQ_IN = 0;
  localparam int SNP_IN = 1;
  localparam int RSP_IN = 2;
  localparam int DAT_IN = 3;
  int     link_pulses [4];
  int     link_flits [4];
  bit     link_counting;
  longint link_rise_edge;
  longint first_write_edge;

  always @(negedge clk) begin
    if (!mesh_link_up) begin
      link_counting = 1'b0;
    end else begin
      if (!link_counting) begin
        link_counting = 1'b1;
        link_rise_edge = cycle;
        first_write_edge = 0;
        for (int k = 0; k < 4; k++) begin
          link_pulses[k] = 0;
          link_flits[k] = 0;
        end
      end
      link_pulses[REQ_IN] += int'(mesh_req_in_crd);
      link_pulses[SNP_IN] += int'(mesh_snp_in_crd);
      link_pulses[RSP_IN] += int'(mesh_rsp_in_crd);
      link_pulses[DAT_IN] += int'(mesh_dat_in_crd);
      link_flits[REQ_IN] += int'(mesh_req_in_vld);
      link_flits[SNP_IN] += int'(mesh_snp_in_vld);
      link_flits[RSP_IN] += int'(mesh_rsp_in_vld);
      link_flits[DAT_IN] += int'(mesh_dat_in_vld);
      if (mesh_dat_in_vld && first_write_edge == 0) begin
        first_write_edge = cycle;
      end
    end
  end

  // READs whose line and tags are in, judged against starve_bound while it is set
  int     starve_bound;
  int     starve_longest;
  int     starve_lines;
  int     starve_over;
  longint starve_waited [bit [11:0]];
  bit     starve_flagged [bit [11:0]];

  always @(negedge clk) begin
    bit [11:0] gone [$];
    longint ready;
    block_t block;
    bit fetched;
    foreach (line_ready[id]) begin
      if (!model.requests.exists(id)) begin
        gone.push_back(id);
        continue;
      end
      block = block_of(model.requests[id].line);
      ready = line_ready[id];
      fetched = 1'b0;
      if (response_sent.exists(block)) begin
        fetched = response_sent[block] >= model.requests[id].ingress;
      end
      if (fetched) begin
        ready = response_sent[block] + 1 > ready ? response_sent[block] + 1 : ready;
      end else if ((model.requests[id].hit_known && !model.requests[id].hit) || model.fetch_open.exists(block)) begin
        continue;
      end
      if (starve_bound > 0 && cycle - ready > starve_bound && !starve_flagged.exists(id)) begin
        starve_flagged[id] = 1'b1;
        starve_over++;
        if (starve_over <= 3) begin
          model.error($sformatf("READ %03x line %011x has waited %0d cycles for mesh_dat_out since its line and tags were in, bound %0d",
                                id, model.requests[id].line, cycle - ready, starve_bound));
        end
      end
      starve_waited[id] = cycle - ready;
    end
    foreach (gone[i]) begin
      if (starve_waited.exists(gone[i])) begin
        starve_lines++;
        if (starve_waited[gone[i]] > starve_longest) begin
          starve_longest = int'(starve_waited[gone[i]]);
        end
        starve_waited.delete(gone[i]);
      end
      starve_flagged.delete(gone[i]);
      line_ready.delete(gone[i]);
    end
  end

  // pin changes, made between clock edges
  task automatic assert_clk_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    reset_start = cycle + 2;
    reset_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_stop = cycle + 2;
    epoch_predicted = 1'b1;
  endtask

  // rst_n low for one clk period, falling at a fraction of a cycle after an edge, so that the reset is in
  // effect at exactly one edge
  task automatic pulse_clk_reset(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    reset_start = cycle + 2;
    reset_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    #(period_ns);
    rst_n = 1'b1;

    // a reset seen at one edge is held for a second
    reset_stop = cycle + 3;
    epoch_predicted = 1'b1;
  endtask

  // AXI signals change at a falling edge of clk while aclk is low, half a clk cycle before aclk rises
  task automatic axi_tick();
    do begin
      @(negedge clk);
    end while (aclk);
  endtask

  task automatic assert_ctl_reset(int cycles);
    axi_tick();
    aresetn = 1'b0;
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_rready = 1'b0;
    areset_start = acycle + 2;
    areset_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (cycles) axi_tick();
    aresetn = 1'b1;
    areset_stop = acycle + 2;
  endtask

  // both pins low together for some aclk cycles, as at power-up
  task automatic assert_joint_reset(int cycles);
    axi_tick();
    rst_n = 1'b0;
    aresetn = 1'b0;
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_rready = 1'b0;
    reset_start = cycle + 2;
    reset_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    areset_start = acycle + 2;
    areset_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (cycles) axi_tick();
    rst_n = 1'b1;
    aresetn = 1'b1;
    reset_stop = cycle + 2;
    areset_stop = acycle + 2;
    epoch_predicted = 1'b1;
  endtask

  // AXI4-Lite master; an access cut off by aresetn returns ABANDONED
  function automatic void abandon();
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_rready = 1'b0;
    write_in_flight = 1'b0;
    read_in_flight = 1'b0;
  endfunction

  task automatic axi_write_transfer(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                    input int order, input int ready_delay, output bit [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit [31:0] unused_data;
    int waited;
    response = ABANDONED;
    address_done = 1'b0;
    data_done = 1'b0;
    if (!aresetn) begin
      return;
    end
    write_in_flight = 1'b1;
    if (order != 2) begin
      ctl_awvalid = 1'b1;
      ctl_awaddr = address;
      ctl_awprot = 3'(random32());
    end
    if (order == 0 || order == 2) begin
      ctl_wvalid = 1'b1;
      ctl_wdata = data;
      ctl_wstrb = strobe;
    end
    waited = 0;
    while (!(address_done && data_done)) begin
      address_fire = ctl_awvalid && ctl_awready;
      data_fire = ctl_wvalid && ctl_wready;
      axi_tick();
      if (!aresetn) begin
        abandon();
        return;
      end
      if (address_fire) begin
        ctl_awvalid = 1'b0;
        address_done = 1'b1;
        write_taken = acycle - 1;
      end
      if (data_fire) begin
        ctl_wvalid = 1'b0;
        data_done = 1'b1;
      end
      waited++;
      if (order == 1 && address_done && !data_done && !ctl_wvalid && waited > 2) begin
        ctl_wvalid = 1'b1;
        ctl_wdata = data;
        ctl_wstrb = strobe;
      end
      if (order == 2 && data_done && !address_done && !ctl_awvalid && waited > 2) begin
        ctl_awvalid = 1'b1;
        ctl_awaddr = address;
        ctl_awprot = 3'(random32());
      end
      if (order == 3 && !data_done && !ctl_wvalid && waited > 3) begin
        ctl_wvalid = 1'b1;
        ctl_wdata = data;
        ctl_wstrb = strobe;
      end
      if (waited > 200) begin
        model.error($sformatf("AXI write to %03x not taken", address));
        abandon();
        return;
      end
    end
    axi_response(1'b1, address, ready_delay, unused_data, response);
  endtask

  task automatic axi_read_transfer(input bit [11:0] address, input int ready_delay, output bit [31:0] data,
                                   output bit [1:0] response);
    bit address_fire;
    int waited;
    response = ABANDONED;
    data = '0;
    if (!aresetn) begin
      return;
    end
    read_in_flight = 1'b1;
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    ctl_arprot = 3'(random32());
    waited = 0;
    forever begin
      address_fire = ctl_arvalid && ctl_arready;
      axi_tick();
      if (!aresetn) begin
        abandon();
        return;
      end
      if (address_fire) begin
        ctl_arvalid = 1'b0;
        read_taken = acycle - 1;
        break;
      end
      waited++;
      if (waited > 200) begin
        model.error($sformatf("AXI read of %03x not taken", address));
        abandon();
        return;
      end
    end
    axi_response(1'b0, address, ready_delay, data, response);
  endtask

  // B or R phase: ready after ready_delay aclk cycles, until the response is taken
  task automatic axi_response(input bit write, input bit [11:0] address, input int ready_delay,
                              output bit [31:0] data, output bit [1:0] response);
    bit fire;
    int waited;
    response = ABANDONED;
    data = '0;
    waited = 0;
    forever begin
      if (write) begin
        ctl_bready = waited >= ready_delay;
        fire = ctl_bvalid && ctl_bready;
      end else begin
        ctl_rready = waited >= ready_delay;
        fire = ctl_rvalid && ctl_rready;
      end
      if (fire) begin
        data = write ? '0 : ctl_rdata;
        response = write ? ctl_bresp : ctl_rresp;
      end
      axi_tick();
      if (!aresetn) begin
        abandon();
        return;
      end
      if (fire && write) begin
        ctl_bready = 1'b0;
        write_in_flight = 1'b0;
        return;
      end
      if (fire) begin
        ctl_rready = 1'b0;
        read_in_flight = 1'b0;
        return;
      end
      waited++;
      if (waited > 200 + ready_delay) begin
        model.error(write ? $sformatf("AXI write to %03x got no response", address)
                          : $sformatf("AXI read of %03x got no data", address));
        abandon();
        return;
      end
    end
  endtask

  function automatic bit mapped(bit [11:0] address);
    return address inside {REG_ID, REG_CONFIG, REG_STATUS, REG_COMMAND, REG_SCRATCH, REG_REQUESTS, REG_WRITES,
                           REG_FETCHES, REG_CHECK_FAILS, REG_STRAY_SNOOPS, REG_STALE_DROPS, REG_WRITEBACKS,
                           REG_MASKED_WRITES};
  endfunction

  // one write master and one read master take the tests' accesses, so that their code is built once
  longint    axi_start;
  longint    write_taken;
  longint    read_taken;
  localparam int WRITE_MASTER = 0;
  localparam int READ_MASTER = 1;
  bit        master_claimed [2];
  bit        master_go [2];
  bit        master_done [2];
  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0]  write_strobe;
  int        write_order;
  int        write_delay;
  bit [1:0]  write_response;
  bit [11:0] read_address;
  int        read_delay;
  bit [31:0] read_data;
  bit [1:0]  read_response;
  bit        read_expecting;
  bit [31:0] read_expected;
  string     read_name;

  initial begin
    axi_start = 0;
    master_claimed[WRITE_MASTER] = 1'b0;
    master_go[WRITE_MASTER] = 1'b0;
    master_done[WRITE_MASTER] = 1'b0;
    forever begin
      axi_tick();
      if (master_go[WRITE_MASTER] && acycle >= axi_start) begin
        master_go[WRITE_MASTER] = 1'b0;
        if (write_delay < 0) begin
          axi_write_transfer(write_address, write_data, write_strobe, int'(random32() % 4), int'(random32() % 3),
                             write_response);
          if (write_response != (mapped(write_address) ? OKAY : SLVERR)) begin
            model.error($sformatf("write to %03x answered %0d", write_address, write_response));
          end
        end else begin
          axi_write_transfer(write_address, write_data, write_strobe, write_order, write_delay, write_response);
        end
        master_done[WRITE_MASTER] = 1'b1;
      end
    end
  end

  initial begin
    master_claimed[READ_MASTER] = 1'b0;
    master_go[READ_MASTER] = 1'b0;
    master_done[READ_MASTER] = 1'b0;
    forever begin
      axi_tick();
      if (master_go[READ_MASTER] && acycle >= axi_start) begin
        master_go[READ_MASTER] = 1'b0;
        if (read_delay < 0) begin
          axi_read_transfer(read_address, int'(random32() % 3), read_data, read_response);
          if (read_response != (mapped(read_address) ? OKAY : SLVERR)) begin
            model.error($sformatf("read of %03x answered %0d", read_address, read_response));
          end
          if (!mapped(read_address) && read_data != 0) begin
            model.error($sformatf("read of unmapped %03x returned %08x", read_address, read_data));
          end
          if (read_expecting && read_data != read_expected) begin
            model.error($sformatf("%s reads %08x, expected %08x", read_name, read_data, read_expected));
          end
        end else begin
          axi_read_transfer(read_address, read_delay, read_data, read_response);
        end
        master_done[READ_MASTER] = 1'b1;
      end
    end
  end

  // a caller waits until its master is free, and then until the master has made the access
  task automatic claim_master(int master);
    while (master_claimed[master]) begin
      @(negedge clk);
    end
    master_claimed[master] = 1'b1;
  endtask

  task automatic run_master(int master);
    master_done[master] = 1'b0;
    master_go[master] = 1'b1;
    while (!master_done[master]) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order,
                           input int ready_delay, output bit [1:0] response);
    claim_master(WRITE_MASTER);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_delay = ready_delay;
    run_master(WRITE_MASTER);
    response = write_response;
    master_claimed[WRITE_MASTER] = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, input int ready_delay, output bit [31:0] data,
                          output bit [1:0] response);
    read_access(address, ready_delay, 1'b0, '0, "", data, response);
  endtask

  task automatic read_access(input bit [11:0] address, input int ready_delay, input bit expecting,
                             input bit [31:0] expected_value, input string name, output bit [31:0] data,
                             output bit [1:0] response);
    claim_master(READ_MASTER);
    read_address = address;
    read_delay = ready_delay;
    read_expecting = expecting;
    read_expected = expected_value;
    read_name = name;
    run_master(READ_MASTER);
    data = read_data;
    response = read_response;
    master_claimed[READ_MASTER] = 1'b0;
  endtask


  // a negative delay asks the master for a checked register access with a random ready delay
  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    read_access(address, -1, 1'b0, '0, "", data, response);
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected_value, input string name);
    bit [31:0] data;
    bit [1:0] response;
    read_access(address, -1, 1'b1, expected_value, name, data, response);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe);
    bit [1:0] response;
    axi_write(address, data, strobe, -1, -1, response);
  endtask

  task automatic wait_response(block_t block);
    while (!response_sent.exists(block)) begin
      @(negedge clk);
    end
  endtask

  function automatic bit line_in_flight(line_t line);
    foreach (model.requests[id]) begin
      if (model.requests[id].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_fetches(int count);
    while (count_fetches < count || memory_requests_waiting > 0) begin
      @(negedge clk);
    end
  endtask

  // a set of four dirty blocks
  task automatic dirty_set(int slice, int set, int upper);
    for (int w = 0; w < 4; w++) begin
      stimulus::read(stimulus::line_at(slice, set, upper + w, 0));
    end
    settle();
    for (int w = 0; w < 4; w++) begin
      stimulus::write(stimulus::line_at(slice, set, upper + w, 2), 16'(random32()));
    end
    settle();
  endtask

  // until a snooped READ's line has left
  task automatic wait_line(line_t line);
    longint start;
    start = cycle;
    while (snoop_plans.exists(line)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        model.error($sformatf("snooped READ of line %011x never left", line));
        finish_run_now();
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // stimulus not yet sent when a reset of the clk domain began
  function automatic void drop_stimulus();
    request_queue.delete();
    write_queue.delete();
    line_activity.delete();
    foreach (snoop_plans[line]) begin
      if (!snoop_plans[line].sent) begin
        snoop_plans.delete(line);
      end
    end
  endfunction

  task automatic wait_link_up();
    longint start;
    start = cycle;
    while (in_reset || !mesh_link_up) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        model.error("mesh_link_up did not rise within 2000 cycles of a reset");
        finish_run_now();
      end
    end
  endtask

  // credits that the router holds at rest, as pulses less flits since the link rose
  function automatic void check_link_credits(int request_slots, string after);
    int held [4];
    for (int k = 0; k < 4; k++) begin
      held[k] = link_pulses[k] - link_flits[k];
    end
    $display("%s: %0d/%0d/%0d/%0d credit pulses on mesh_req_in/snp_in/rsp_in/dat_in since the link rose, %0d/%0d/%0d/%0d held at rest",
             after, link_pulses[REQ_IN], link_pulses[SNP_IN], link_pulses[RSP_IN], link_pulses[DAT_IN], held[REQ_IN],
             held[SNP_IN], held[RSP_IN], held[DAT_IN]);
    if (held[REQ_IN] != request_slots || held[SNP_IN] != 8 || held[RSP_IN] != 8 || held[DAT_IN] != 8) begin
      model.error($sformatf("after %s the router holds %0d/%0d/%0d/%0d credits at rest on mesh_req_in/snp_in/rsp_in/dat_in, expected %0d/8/8/8",
                            after, held[REQ_IN], held[SNP_IN], held[RSP_IN], held[DAT_IN], request_slots));
    end
  endfunction

  function automatic bit quiet();
    return request_queue.size() == 0 && write_queue.size() == 0 && model.requests.num() == 0 &&
           snoop_queue.size() == 0 && memory_requests_waiting == 0 && memory_responses_waiting == 0 &&
           l3_lines_waiting == 0 && !l3_cmd_valid && !l3_wr_valid && !mesh_req_out_vld && !mesh_rsp_out_vld &&
           !mesh_dat_out_vld;
  endfunction

  task automatic wait_idle_body(int limit);
    int calm;
    longint start;
    calm = 0;
    start = cycle;
    while (calm < 32) begin
      @(negedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        model.error($sformatf("no quiet state within %0d cycles: %0d requests, %0d writes queued, %0d in flight, %0d snoops, %0d memory requests, %0d responses, %0d L3 lines",
                              limit, request_queue.size(), write_queue.size(), model.requests.num(),
                              snoop_queue.size(), memory_requests_waiting, memory_responses_waiting, l3_lines_waiting));
        foreach (model.requests[id]) begin
          $display("  waiting: %s %03x line %011x since %0d", model.requests[id].check ? "CHECK" : "READ", id,
                   model.requests[id].line, model.requests[id].ingress);
        end
        finish_run_now();
      end
    end
  endtask

  // quiet, with every credit back where it started
  task automatic settle_body();
    int most;
    wait_idle_body(20000);
    most = rsp_out_slots < 32 ? rsp_out_slots : 32;
    if (idle_request_credits == 0) begin
      idle_request_credits = request_credits;
    end
    if (request_credits == 0 || request_credits > most || request_credits != idle_request_credits) begin
      model.error($sformatf("idle agent announced %0d request credits, %0d when idle before, at most %0d", request_credits,
                            idle_request_credits, most));
    end
    if (snoop_credits != 8 || response_credits != 8 || write_credits != 8) begin
      model.error($sformatf("idle agent announced %0d snoop, %0d response and %0d write credits, expected 8 each",
                            snoop_credits, response_credits, write_credits));
    end
    if (rsp_out_agent_credits != rsp_out_slots || dat_out_agent_credits != dat_out_slots ||
        req_out_agent_credits != req_out_slots) begin
      model.error($sformatf("idle agent holds %0d/%0d/%0d output credits, the router granted %0d/%0d/%0d",
                            rsp_out_agent_credits, dat_out_agent_credits, req_out_agent_credits, rsp_out_slots,
                            dat_out_slots, req_out_slots));
    end
    model.settle();
  endtask

  // one process waits for the quiet state, for the same reason as the AXI masters
  bit idle_go;
  bit idle_done;
  bit idle_settles;
  int idle_limit;

  initial begin
    idle_go = 1'b0;
    idle_done = 1'b0;
    forever begin
      @(negedge clk);
      if (idle_go) begin
        idle_go = 1'b0;
        if (idle_settles) begin
          settle_body();
        end else begin
          wait_idle_body(idle_limit);
        end
        idle_done = 1'b1;
      end
    end
  end

  task automatic idle_request(bit settles, int limit);
    idle_settles = settles;
    idle_limit = limit;
    idle_done = 1'b0;
    idle_go = 1'b1;
    while (!idle_done) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    idle_request(1'b0, limit);
  endtask

  task automatic settle();
    idle_request(1'b1, idle_limit);
  endtask

  task automatic check_counters();
    expect_register(REG_REQUESTS, count_requests, "REQUESTS");
    expect_register(REG_WRITES, count_writes, "WRITES");
    expect_register(REG_FETCHES, count_fetches, "FETCHES");
    expect_register(REG_CHECK_FAILS, count_check_fails, "CHECK_FAILS");
    expect_register(REG_STRAY_SNOOPS, count_stray, "STRAY_SNOOPS");
    expect_register(REG_STALE_DROPS, count_stale, "STALE_DROPS");
    expect_register(REG_WRITEBACKS, count_writebacks, "WRITEBACKS");
    expect_register(REG_MASKED_WRITES, count_masked, "MASKED_WRITES");
  endtask

  // a flush, timed in clk cycles
  task automatic flush(output longint length);
    longint start;
    model.flush_start();
    start = cycle;
    write_register(REG_COMMAND, 32'h1, 4'b0001);
    wait_flush();
    length = cycle - start;
    model.flush_end();
  endtask

  task automatic flush_untimed();
    longint length;
    flush(length);
  endtask

  // a flush walks 256 sets, so polling sees STATUS bit 2 high before it ends
  task automatic wait_flush();
    bit [31:0] status;
    bit seen;
    int polls;
    seen = 1'b0;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      seen |= status[2];
      polls++;
      if (polls > 3000) begin
        model.error("flush never ended");
        finish_run_now();
      end
    end while (!seen || status[2] || status[3]);
  endtask

  // after a flush the tag store must equal the architectural tags
  task automatic flush_and_compare();
    longint length;
    int differences;
    flush(length);
    settle();
    differences = 0;
    foreach (model.arch_tags[block]) begin
      if (memory_read(block) != model.arch_tags[block]) begin
        differences++;
        if (differences <= 5) begin
          model.error($sformatf("block %010x: tag store %016x, architectural %016x", block, memory_read(block),
                                model.arch_tags[block]));
        end
      end
    end
    foreach (memory_tags[block]) begin
      if (memory_tags[block] != model.tags_of(block)) begin
        differences++;
        if (differences <= 5) begin
          model.error($sformatf("block %010x: tag store %016x, architectural %016x", block, memory_tags[block],
                                model.tags_of(block)));
        end
      end
    end
    if (differences > 0) begin
      model.error($sformatf("%0d blocks differ between the tag store and the architectural tags", differences));
    end
    $display("flush of %0d cycles, %0d blocks compared", length, model.arch_tags.num());
  endtask

  function automatic void finish_run_now();
    $display("%0d errors in test %s", model.errors, test);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    settle();
    check_counters();
    flush_and_compare();
    check_counters();
    if (!last_test) begin
      $display("test %s: %0d cycles, %0d errors so far", test, cycle, model.errors);
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d cycles, %0d requests, %0d writes, %0d fetches, %0d write-backs, %0d masked writes, %0d errors",
             test, cycle, count_requests, count_writes, count_fetches, count_writebacks, count_masked, model.errors);
    if (model.errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // a run may list several tests, separated by commas, which follow one another
  function automatic void split_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // warm a list of blocks by reading one line of each
  task automatic warm(line_t lines [$]);
    foreach (lines[i]) begin
      stimulus::read(lines[i]);
    end
    settle();
  endtask

  // random mixed traffic over a pool of blocks
  task automatic random_traffic(int operations, int slice_mask, int sets_per_slice, int blocks_per_set,
                                int snoop_percent, int gap_percent);
    line_t line;
    int slice;
    int kind;
    for (int n = 0; n < operations; n++) begin
      while (request_queue.size() > 6 || write_queue.size() > 6) begin
        @(negedge clk);
      end
      if (chance(gap_percent)) begin
        wait_cycles(random_range(1, 12));
      end
      do begin
        slice = random_range(0, 3);
      end while (!slice_mask[slice]);
      line = stimulus::line_at(slice, 40 + 3 * random_range(0, sets_per_slice - 1), 1 + random_range(0, blocks_per_set - 1),
                     random_range(0, 3));
      if (snoop_plans.exists(line)) begin
        continue;
      end
      kind = random_range(0, 99);
      if (kind < 40) begin
        if (chance(snoop_percent) && line_idle(line)) begin
          stimulus::snooped_read(line, random_range(0, 7), random_range(0, 4), chance(30) ? random_range(1, 2) : 0,
                             0, random_range(0, 3));
        end else begin
          stimulus::read(line);
        end
      end else if (kind < 65) begin
        stimulus::likely_check(line, 1'b0);
      end else begin
        stimulus::write(line, 16'(random32()));
      end
      @(negedge clk);
    end
  endtask

  // tests
  task automatic test_workload();
    line_t reads [$];
    line_t writes [$];
    line_t warm_lines [$];
    real window;
    for (int k = 0; k < 64; k++) begin
      reads.push_back(stimulus::line_at(k % 4, 16 + k / 4, 100 + k, 0));
      writes.push_back(stimulus::line_at(k % 4, 96 + k / 4, 200 + k, 0));
    end
    warm_lines = reads;
    foreach (writes[k]) begin
      warm_lines.push_back(writes[k]);
    end
    warm(warm_lines);

    // READ and WRITE streams, then a CHECK stream
    measure_lines = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      stimulus::read({block_of(reads[i % 64]), 2'((i / 64) % 4)});
      stimulus::write({block_of(writes[i % 64]), 2'((i / 64) % 4)}, 16'(random32()));
    end
    for (int i = 0; i < 512; i++) begin
      stimulus::likely_check({block_of(reads[i % 64]), 2'(random32())}, 1'b1);
    end
    measure_checks = 1'b1;
    wait_idle();
    measure_lines = 1'b0;
    measure_checks = 1'b0;

    $display("FIGURE hit_latency_cycles %0d", max_check_latency);
    $display("FIGURE request_per_cycle %0.4f", real'(requests_measured) / real'(last_request - first_request + 1));
    window = real'(last_l3_write - first_l3_write + 1) * period_ns;
    $display("FIGURE mesh_to_l3_gbps %0.3f", 64.0 * real'(l3_writes_measured) / window);
    window = real'(last_line_out - first_line_out + 1) * period_ns;
    $display("FIGURE l3_to_mesh_gbps %0.3f", 64.0 * real'(lines_measured) / window);
    $display("workload: %0d requests in %0d cycles, %0d L3 writes in %0d, %0d lines in %0d, %0d CHECKs, peak %0d in flight",
             requests_measured, last_request - first_request + 1, l3_writes_measured,
             last_l3_write - first_l3_write + 1, lines_measured, last_line_out - first_line_out + 1,
             checks_measured, outstanding_peak);
    if (checks_measured != 512 || lines_measured != 1024 || l3_writes_measured != 1024) begin
      model.error("workload streams incomplete");
    end
    finish_run();
  endtask

  task automatic test_snoop();
    line_t blocks [$];
    line_t targets [$];
    line_t line;
    line_t snooped [$];
    bit [31:0] before_count;
    for (int k = 0; k < 16; k++) begin
      blocks.push_back(stimulus::line_at(k % 4, 50 + k, 300 + k, 0));
    end
    warm(blocks);

    // back-to-back responses, seven into each entry
    measure_snoops = 1'b1;
    for (int k = 0; k < 8; k++) begin
      line = {block_of(blocks[k]), 2'd1};
      snooped.push_back(line);
      stimulus::snooped_read(line, 7, 3, 0, 0, 0);
    end
    wait_idle();
    measure_snoops = 1'b0;
    $display("FIGURE snoop_merge_per_cycle %0.4f", real'(snoops_measured) / real'(last_snoop - first_snoop + 1));
    $display("snoop stream: %0d responses in %0d cycles", snoops_measured, last_snoop - first_snoop + 1);
    if (snoops_measured != 56) begin
      model.error($sformatf("snoop stream sent %0d responses, planned 56", snoops_measured));
    end

    // before, between and after the line, two entries interleaved
    line = {block_of(blocks[8]), 2'd2};
    snooped.push_back(line);
    stimulus::snooped_read(line, 5, 2, 0, 0, 3);
    line = {block_of(blocks[9]), 2'd2};
    snooped.push_back(line);
    stimulus::snooped_read(line, 4, 2, 0, 0, 2);
    wait_idle();

    // extra, unowed and late responses
    line = {block_of(blocks[10]), 2'd3};
    snooped.push_back(line);
    stimulus::snooped_read(line, 2, 2, 2, 0, 1);
    wait_idle();
    line = {block_of(blocks[11]), 2'd3};
    snooped.push_back(line);
    stimulus::snooped_read(line, 0, 0, 2, 0, 1);
    wait_idle();
    line = {block_of(blocks[12]), 2'd3};
    snooped.push_back(line);
    stimulus::snooped_read(line, 1, 0, 0, 2, 1);
    wait_idle();

    // a response for an entry that owes none
    snoop_queue.push_back('{{epoch_seen, 5'(random32())}, 16'hFFFF, 4'hF, 12'h0, 1'b0, 1'b1, 1'b0, cycle, 0, generation});
    wait_idle();

    // snooped misses and an evicted block
    line = stimulus::line_at(1, 70, 400, 1);
    snooped.push_back(line);
    stimulus::snooped_read(line, 3, 1, 0, 0, 2);
    line = stimulus::line_at(2, 71, 401, 0);
    snooped.push_back(line);
    stimulus::snooped_read(line, 2, 0, 0, 0, 40);
    wait_cycles(3);
    for (int k = 0; k < 5; k++) begin
      stimulus::read(stimulus::line_at(2, 71, 410 + k, 3));
    end
    wait_idle();

    // merge sent before the line leaves
    for (int variant = 0; variant < 3; variant++) begin
      memory_latency = variant == 2 ? 100 : 10;
      line = stimulus::line_at(3, 110 + variant, 680 + variant, 2);
      for (int k = 0; k < 4; k++) begin
        stimulus::read(stimulus::line_at(3, 120 + 8 * variant + k, 690 + k, 0));
      end
      stimulus::snooped_read(line, 1, 1, 0, 0, 0, 4'b1001);
      for (int k = 4; k < 8; k++) begin
        stimulus::read(stimulus::line_at(3, 120 + 8 * variant + k, 690 + k, 0));
      end
      wait_line(line);
      if (variant == 1) begin
        stimulus::write(line, 16'(random32()));
      end else begin
        stimulus::passing_check(line);
      end
      settle();
      stimulus::read(line);
      stimulus::check(line, 4'(random32()), 4'hF);
      settle();
    end
    memory_latency = 10;

    // merges queued behind lookups
    targets.delete();
    for (int k = 0; k < 6; k++) begin
      targets.push_back(stimulus::line_at(1, 150 + k, 1900 + k, 0));
    end
    for (int k = 0; k < 8; k++) begin
      targets.push_back(stimulus::line_at(1, 160 + k, 1910 + k, 0));
    end
    warm(targets);
    for (int k = 0; k < 6; k++) begin
      line = {block_of(targets[k]), 2'd1};
      snooped.push_back(line);
      stimulus::snooped_read(line, 1, 1, 0, 0, 0, 4'hF);
    end
    for (int n = 0; n < 48; n++) begin
      stimulus::check({block_of(targets[6 + n % 8]), 2'(n / 8 % 4)}, 4'(random32()), 4'hF);
    end
    wait_idle();

    // merged tags seen later
    settle();
    foreach (snooped[i]) begin
      stimulus::read(snooped[i]);
      stimulus::check(snooped[i], 4'(random32()), 4'hF, 1'b1);
    end
    settle();
    finish_run();
  endtask

  task automatic test_misses();
    line_t line;
    line_t other;
    int start_fetches;
    int start_masked;
    int second_check_delays [4] = '{1, 160, 1, 1};
    int second_miss_delays [4] = '{10, 10, 160, 170};
    longint base;

    // fills and victims in every slice
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 4; s++) begin
          stimulus::read(stimulus::line_at(s, 5, 500 + k, random_range(0, 3)));
        end
        settle();
        for (int s = 0; s < 4; s++) begin
          if (chance(60)) begin
            stimulus::write(stimulus::line_at(s, 5, 500 + k, random_range(0, 3)), 16'(random32()));
          end
        end
        settle();
        for (int s = 0; s < 4; s++) begin
          stimulus::check(stimulus::line_at(s, 5, 500 + k, random_range(0, 3)), 4'(random32()), 4'(random32()), 1'b1);
        end
        settle();
      end
    end

    // masked writes beside fetches of the same address tag
    memory_latency = 400;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 8; j++) begin
        stimulus::check(stimulus::line_at(s, 136 + 8 * j, 1800 + s, 0), 4'(random32()), 4'hF);
      end
    end
    wait_cycles(80);
    start_masked = count_masked;
    for (int s = 0; s < 4; s++) begin
      stimulus::write(stimulus::line_at(s, 200, 1800 + s, 1), 16'(random32()));
    end
    wait_cycles(150);
    if (count_masked - start_masked != 4) begin
      model.error($sformatf("%0d of 4 WRITEs of absent blocks left as WRITE_MASKED while other blocks were fetched",
                            count_masked - start_masked));
    end
    settle();
    memory_latency = 10;

    // masked write, then a miss
    line = stimulus::line_at(0, 9, 600, 2);
    stimulus::write(line, 16'hA5C3);
    settle();
    stimulus::read(line);
    settle();

    // two misses on one block
    line = stimulus::line_at(3, 12, 601, 0);
    start_fetches = count_fetches;
    stimulus::read(line);
    stimulus::check({block_of(line), 2'd1}, 4'h3, 4'hF);
    stimulus::read({block_of(line), 2'd2});
    settle();
    if (count_fetches - start_fetches != 1) begin
      model.error($sformatf("three misses on one block took %0d FETCHes", count_fetches - start_fetches));
    end

    // second miss and a younger WRITE
    memory_latency = 150;
    foreach (second_miss_delays[k]) begin
      line = stimulus::line_at(k % 4, 60 + k, 620 + k, 1);
      start_fetches = count_fetches;
      base = cycle + 2;
      stimulus::read(line);
      stimulus::check(line, 4'(random32()), 4'hF, 1'b0, base + second_check_delays[k]);
      stimulus::write(line, 16'(random32()), base + second_miss_delays[k]);
      settle();
      if (count_fetches - start_fetches != 1) begin
        model.error($sformatf("a READ and a CHECK that miss on one line took %0d FETCHes", count_fetches - start_fetches));
      end
      stimulus::passing_check(line);
      stimulus::read(line);
      settle();
    end
    memory_latency = 10;

    // WRITE right behind a miss
    memory_latency = 100;
    for (int gap = 1; gap <= 3; gap++) begin
      line = stimulus::line_at(gap, 70 + gap, 660 + gap, 3);
      start_masked = count_masked;
      base = cycle + 2;
      stimulus::check(line, 4'(random32()), 4'hF, 1'b0, base);
      stimulus::write(line, 16'(random32()), base + gap);
      settle();
      if (count_masked != start_masked) begin
        model.error($sformatf("a WRITE %0d cycles behind a miss of its line left as WRITE_MASKED", gap));
      end
      stimulus::passing_check(line);
      settle();
    end
    memory_latency = 10;

    // write merges behind a held one
    memory_latency = 150;
    line = stimulus::line_at(0, 74, 1950, 2);
    other = stimulus::line_at(0, 75, 1951, 0);
    stimulus::read(other);
    settle();
    base = cycle + 2;
    stimulus::check(line, 4'(random32()), 4'hF, 1'b0, base);
    stimulus::write(line, 16'(random32()), base + 1);
    stimulus::write(other, 16'(random32()), base + 2);
    stimulus::check(line, 4'(random32()), 4'hF, 1'b0, base + 3);
    stimulus::check(other, 4'(random32()), 4'hF, 1'b0, base + 4);
    stimulus::check({block_of(line), 2'd3}, 4'(random32()), 4'hF, 1'b0, base + 5);
    wait_response(block_of(line));
    if (!line_in_flight(other)) begin
      model.error("a CHECK behind a WRITE that follows a held write merge was answered before the fill");
    end
    settle();
    memory_latency = 10;

    // WRITE of another line during a fetch
    memory_latency = 40;
    line = stimulus::line_at(2, 13, 602, 0);
    start_fetches = count_fetches;
    start_masked = count_masked;
    stimulus::read(line);
    wait_cycles(10);
    stimulus::write({block_of(line), 2'd1}, 16'h1234);
    settle();
    if (count_fetches - start_fetches != 1 || count_masked != start_masked) begin
      model.error($sformatf("a WRITE during a fetch took %0d FETCHes and %0d masked writes, expected 1 and 0",
                            count_fetches - start_fetches, count_masked - start_masked));
    end
    stimulus::read({block_of(line), 2'd1});
    stimulus::check({block_of(line), 2'd0}, 4'h0, 4'h0);
    settle();
    memory_latency = 10;

    // dirty victims while credits are withheld
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        stimulus::read(stimulus::line_at(s % 4, 20 + s, 700 + k, 0));
      end
    end
    settle();
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        stimulus::write(stimulus::line_at(s % 4, 20 + s, 700 + k, 1), 16'(random32()));
      end
    end
    settle();
    memory_response_limit = 1;
    memory_hold = 1'b1;
    for (int s = 0; s < 8; s++) begin
      stimulus::read(stimulus::line_at(s % 4, 20 + s, 710, 0));
      stimulus::write(stimulus::line_at(s % 4, 120 + s, 720, 0), 16'(random32()));
    end
    wait_cycles(60);
    memory_hold = 1'b0;
    settle();
    memory_response_limit = 16;

    // responses taken while victims wait
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 4; k++) begin
        stimulus::read(stimulus::line_at(2, 40 + s, 740 + k, 0));
      end
    end
    settle();
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 4; k++) begin
        stimulus::write(stimulus::line_at(2, 40 + s, 740 + k, 3), 16'(random32()));
      end
    end
    settle();
    memory_latency = 20;
    start_fetches = count_fetches;
    for (int s = 0; s < 10; s++) begin
      stimulus::read(stimulus::line_at(2, 40 + s, 750, 1));
    end
    while (count_fetches - start_fetches < 10 || memory_requests_waiting > 0) begin
      @(negedge clk);
    end
    memory_hold = 1'b1;
    wait_cycles(100);
    if (response_credits != 8) begin
      model.error($sformatf("%0d of 8 mesh_rsp_in credits returned while mesh_req_out credits were withheld",
                            response_credits));
    end
    memory_hold = 1'b0;
    settle();
    memory_latency = 10;

    // CHECK hits keep their 9 cycles while the same slices send victims and masked writes
    for (int k = 0; k < 16; k++) begin
      stimulus::read(stimulus::line_at(k % 4, 200 + k / 4, 760 + k, 0));
    end
    for (int k = 0; k < 16; k++) begin
      stimulus::read(stimulus::line_at(k % 4, 220 + k % 4, 770 + k / 4, 0));
    end
    settle();
    for (int k = 0; k < 16; k++) begin
      stimulus::write(stimulus::line_at(k % 4, 220 + k % 4, 770 + k / 4, 3), 16'(random32()));
    end
    settle();
    measure_checks = 1'b1;
    max_check_latency = 0;
    checks_measured = 0;
    for (int n = 0; n < 64; n++) begin
      stimulus::check(stimulus::line_at(n % 4, 200 + (n / 4) % 4, 760 + (n % 4) + 4 * ((n / 4) % 4), n / 16), 4'(random32()),
                  4'(random32()), 1'b1);
      stimulus::write(stimulus::line_at(n % 4, 240 + n % 8, 790 + n, 2), 16'(random32()));
    end
    settle();
    base = cycle + 4;
    for (int n = 0; n < 32; n++) begin
      stimulus::write(stimulus::line_at(n % 4, 220 + n % 4, 770 + (n / 4) % 4, 3), 16'(random32()), base + 2 * n);
      stimulus::check(stimulus::line_at(n % 4, 200 + (n / 4) % 4, 760 + (n % 4) + 4 * ((n / 4) % 4), 1), 4'(random32()),
                      4'(random32()), 1'b1, base + 2 * n + 1);
    end
    settle();
    $display("misses: %0d CHECK hits beside and behind writes, longest %0d cycles", checks_measured, max_check_latency);
    max_check_latency = 0;
    checks_measured = 0;
    for (int n = 0; n < 80; n++) begin
      if (n % 5 == 4) begin
        stimulus::read(stimulus::line_at(n % 4, 220 + n % 4, 780 + n, 1));
      end else begin
        stimulus::check(stimulus::line_at(n % 4, 200 + (n / 4) % 4, 760 + (n % 4) + 4 * ((n / 4) % 4), n / 20), 4'(random32()),
                    4'(random32()));
      end
    end
    settle();
    measure_checks = 1'b0;
    $display("misses: %0d CHECK hits beside fills with dirty victims, longest %0d cycles", checks_measured,
             max_check_latency);

    // miss stream with dirty victims
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 3; k++) begin
        stimulus::read(stimulus::line_at(s % 4, 20 + s, 730 + k, 2));
      end
    end
    for (int s = 0; s < 32; s++) begin
      stimulus::write(stimulus::line_at(s % 4, 160 + s, 740, 3), 16'(random32()));
    end
    settle();
    finish_run();
  endtask

  task automatic test_limits();
    line_t blocks [$];
    line_t targets [$];
    line_t line;
    line_t other;
    line_t third;
    bit [15:0] tags;
    bit [3:0] mask;
    longint base;
    int answered;
    int start_fetches;
    int start_masked;
    int wait_latencies [3] = '{1, 50, 300};
    for (int k = 0; k < 48; k++) begin
      blocks.push_back(stimulus::line_at(k % 4, 30 + k / 4, 800 + k, 0));
    end
    warm(blocks);

    // tracker full: READs hold their entries while their lines wait for mesh_dat_out credits
    dat_out_hold = 1'b1;
    outstanding_peak = 0;
    for (int k = 0; k < 48; k++) begin
      stimulus::read({block_of(blocks[k]), 2'd1});
    end
    wait_cycles(150);
    if (model.requests.num() != 32 || request_credits != 0) begin
      model.error($sformatf("tracker full: %0d READs waiting, %0d request credits, expected 32 and 0",
                            model.requests.num(), request_credits));
    end
    dat_out_hold = 1'b0;
    settle();

    // commands held by the L3
    l3_cmd_hold = 1'b1;
    for (int k = 0; k < 40; k++) begin
      stimulus::read({block_of(blocks[k]), 2'd0});
    end
    wait_cycles(120);
    l3_cmd_hold = 1'b0;
    settle();

    // mesh_rsp_out credits withheld while CHECKs hit and miss
    answered = count_requests;
    rsp_out_hold = 1'b1;
    for (int k = 0; k < 40; k++) begin
      stimulus::check(k % 3 == 0 ? stimulus::line_at(k % 4, 140 + k, 850 + k, 1) : {block_of(blocks[k]), 2'd2}, 4'(random32()),
                  4'(random32()));
    end
    wait_cycles(150);
    answered = count_requests - model.requests.num() - answered;
    if (answered != rsp_out_slots) begin
      model.error($sformatf("%0d CHECKs answered while %0d response credits were granted", answered, rsp_out_slots));
    end
    rsp_out_hold = 1'b0;
    settle();

    // lines held in staging while mesh_dat_out credits are withheld
    dat_out_hold = 1'b1;
    for (int k = 0; k < 40; k++) begin
      stimulus::read(k % 4 == 0 ? stimulus::line_at(k % 4, 190 + k, 870 + k, 0) : {block_of(blocks[k]), 2'd3});
    end
    wait_cycles(150);
    dat_out_hold = 1'b0;
    settle();

    // WRITE during a fetch, then a CHECK
    memory_latency = 100;
    for (int k = 0; k < 3; k++) begin
      line = stimulus::line_at(k, 60 + k, 640 + k, 0);
      tags = 16'(random32());
      start_fetches = count_fetches;
      start_masked = count_masked;
      stimulus::read(line);
      wait_cycles(1);
      stimulus::write(line, tags);
      if (k == 0) begin
        wait_cycles(5);
      end else begin
        wait_fetches(start_fetches + 1);
      end
      if (k == 1) begin
        wait_response(block_of(line));
        wait_cycles(20);
      end
      memory_hold = k == 2;
      for (int g = 0; g < 4; g++) begin
        mask[g] = tags[4*g +: 4] == tags[3:0];
      end
      stimulus::check(line, tags[3:0], mask);
      wait_cycles(k == 2 ? 200 : 0);
      memory_hold = 1'b0;
      settle();
      if (count_fetches - start_fetches != 1 || count_masked != start_masked) begin
        model.error($sformatf("a WRITE during a fetch took %0d FETCHes and %0d masked writes, expected 1 and 0",
                              count_fetches - start_fetches, count_masked - start_masked));
      end
    end
    memory_latency = 10;

    // FETCHes held for response slots
    memory_response_limit = 1;
    foreach (wait_latencies[k]) begin
      dirty_set(1, 70 + k, 660 + 8 * k);
      memory_latency = wait_latencies[k];
      line = stimulus::line_at(1, 70 + k, 664 + 8 * k, 0);
      other = stimulus::line_at(1, 80 + k, 665 + 8 * k, 0);
      third = stimulus::line_at(1, 84 + k, 666 + 8 * k, 1);
      base = cycle + 2;
      stimulus::check(line, 4'(random32()), 4'hF, 1'b0, base);
      stimulus::write(third, 16'(random32()), base + 1);
      stimulus::check(other, 4'(random32()), 4'hF, 1'b0, base + 2);
      wait_idle(2000);
      memory_latency = 10;
      settle();
      stimulus::passing_check(third);
      settle();
    end
    memory_response_limit = 16;

    // write-back slots set aside at fills
    dirty_set(3, 100, 680);
    dirty_set(3, 101, 684);
    memory_latency = 100;
    line = stimulus::line_at(3, 100, 690, 0);
    other = stimulus::line_at(3, 101, 690, 0);
    third = stimulus::line_at(3, 102, 690, 1);
    base = cycle + 2;
    stimulus::check(line, 4'(random32()), 4'hF, 1'b0, base);
    stimulus::write(third, 16'(random32()), base + 1);
    stimulus::check(other, 4'(random32()), 4'hF, 1'b0, base + 2);
    stimulus::write(third, 16'(random32()), base + 3);
    wait_idle(2000);
    memory_latency = 10;
    settle();
    stimulus::passing_check(third);
    settle();
    for (int n = 0; n < 5; n++) begin
      dirty_set(3, 104 + n, 700 + 4 * n);
    end
    memory_latency = 100;
    base = cycle + 2;
    for (int n = 0; n < 5; n++) begin
      stimulus::check(stimulus::line_at(3, 104 + n, 720, 0), 4'(random32()), 4'hF, 1'b0, base + n);
    end
    wait_idle(2000);
    memory_latency = 10;
    settle();

    // fill behind a held write merge
    memory_latency = 50;
    for (int round = 0; round < 2; round++) begin
      other = stimulus::line_at(2, 110 + round, 730, 0);
      stimulus::read(other);
      settle();
      line = stimulus::line_at(2, 110 + round, 731, 0);
      if (round == 1) begin
        for (int n = 0; n < 8; n++) begin
          stimulus::check(stimulus::line_at(2, 112 + n, 740 + n, 0), 4'(random32()), 4'hF);
        end
      end
      base = cycle + 2 + 8 * round;
      tags = 16'(random32());
      stimulus::check(line, 4'(random32()), 4'hF, 1'b0, base);
      stimulus::write(line, tags, base + 1);
      stimulus::check(line, tags[3:0], 4'h1, 1'b0, base + 2);
      stimulus::write({block_of(other), 2'd1}, 16'(random32()), base + 3);
      wait_idle(500);
      settle();
    end
    memory_latency = 10;

    // nine misses, eight table rows
    memory_latency = 200;
    targets.delete();
    for (int n = 0; n < 9; n++) begin
      targets.push_back(stimulus::line_at(1, 90 + n, 760 + n, 0));
    end
    start_fetches = count_fetches;
    for (int n = 0; n < 7; n++) begin
      stimulus::check(targets[n], 4'(random32()), 4'hF);
    end
    base = cycle + 14;
    stimulus::check(targets[7], 4'(random32()), 4'hF, 1'b0, base);
    stimulus::check(targets[8], 4'(random32()), 4'hF, 1'b0, base + 1);
    wait_idle(2000);
    memory_latency = 10;
    settle();
    if (count_fetches - start_fetches != 9) begin
      model.error($sformatf("nine misses on nine blocks took %0d FETCHes", count_fetches - start_fetches));
    end
    foreach (targets[n]) begin
      stimulus::check(targets[n], 4'(random32()), 4'hF, 1'b1);
    end
    settle();

    // snoop merge while its MISS waits
    memory_latency = 20;
    for (int w = 0; w < 4; w++) begin
      stimulus::read(stimulus::line_at(0, 130, 780 + w, 0));
      settle();
    end
    line = stimulus::line_at(0, 130, 780, 1);
    stimulus::snooped_read(line, 2, 0, 0, 0, 150, 4'b0100);
    wait_cycles(20);
    other = stimulus::line_at(0, 130, 784, 0);
    stimulus::check(other, 4'(random32()), 4'hF);
    wait_response(block_of(other));
    wait_cycles(10);
    memory_hold = 1'b1;
    for (int n = 0; n < 8; n++) begin
      stimulus::write(stimulus::line_at(0, 131 + n, 790 + n, 1), 16'(random32()));
    end
    wait_cycles(30);
    stimulus::check({block_of(line), 2'd0}, 4'(random32()), 4'hF);
    wait_line(line);
    wait_cycles(20);
    memory_hold = 1'b0;
    settle();
    stimulus::passing_check(line);
    settle();
    memory_latency = 10;

    // mixed traffic with L3 stalls
    l3_cmd_stall = 50;
    l3_wr_stall = 50;
    random_traffic(300, 4'hF, 4, 6, 10, 0);
    l3_cmd_stall = 0;
    l3_wr_stall = 0;
    finish_run();
  endtask

  task automatic test_one_slice();
    l3_latency_low = 8;
    l3_latency_high = 16;
    random_traffic(700, 4'b0100, 3, 7, 10, 5);
    finish_run();
  endtask

  task automatic test_reset_clk();
    line_t dirty;
    bit [31:0] status;
    dirty = stimulus::line_at(2, 33, 900, 0);
    stimulus::read(dirty);
    settle();
    stimulus::write(dirty, 16'hBEEF);
    settle();

    // misses and snoops outstanding at the reset
    memory_latency = 30;
    random_traffic(150, 4'hF, 4, 6, 20, 0);
    l3_latency_low = 16;
    l3_latency_high = 16;
    for (int k = 0; k < 6; k++) begin
      stimulus::read(stimulus::line_at(k % 4, 60 + k, 910 + k, 1));
    end
    wait_cycles(12);
    credit_noise = 1'b1;
    fork
      assert_clk_reset(60);
      begin
        wait_cycles(10);
        expect_register(REG_STATUS, 0, "STATUS during rst_n");
        expect_register(REG_REQUESTS, 0, "REQUESTS during rst_n");
        write_register(REG_COMMAND, 32'h1, 4'hF);
      end
    join
    drop_stimulus();

    // the first request after the reset misses, because the state clear dropped the dirty block
    stimulus::read(dirty);
    wait_cycles(16);
    read_register(REG_STATUS, status);
    if (status != 32'h2) begin
      model.error($sformatf("STATUS %08x while the slices clear their state, expected 00000002", status));
    end
    credit_noise = 1'b0;
    settle();
    $display("reset: %0d stale lines, %0d stale drops and %0d stray snoops counted, link up %0d cycles after the reset",
             l3_lines_dropped, count_stale, count_stray, link_up_cycle - reset_end_cycle);
    if (l3_lines_dropped == 0 || !line_in_first_cycle) begin
      model.error("no stale line was taken on l3_rd in the first cycle after the reset");
    end

    // responses nobody waits for
    memory_extra_responses.push_back('{{epoch_seen, 5'(random32())}, 40'h0, 64'(random32()), cycle, generation, 1'b1});
    wait_idle();
    l3_extra_lines.push_back('{{epoch_seen, 5'(random32())}, 3'd0, stimulus::random_flit(16'h0), cycle, generation, 1'b1});
    wait_idle();
    memory_latency = 10;
    l3_latency_low = 8;
    random_traffic(200, 4'hF, 4, 6, 10, 5);
    finish_run();
  endtask

  task automatic test_reset_ctl();
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] first_data;
    bit [1:0] first_response;
    bit [1:0] write_response;
    write_register(REG_SCRATCH, 32'hCAFE_F00D, 4'hF);
    expect_register(REG_SCRATCH, 32'hCAFE_F00D, "SCRATCH");
    fork
      random_traffic(500, 4'hF, 4, 6, 10, 5);
      begin
        wait_cycles(300);
        flush_untimed();
      end
      begin
        wait_cycles(40);
        fork
          axi_read(REG_ID, 400, data, response);
          axi_write(REG_SCRATCH, 32'h1111_2222, 4'hF, 0, 400, write_response);
        join_none
        wait_cycles(30);
        assert_ctl_reset(8);
        wait fork;
        if (response != ABANDONED || write_response != ABANDONED) begin
          model.error("an AXI access cut off by aresetn completed");
        end

        // an access in the first cycle after the reset is taken
        axi_start = areset_stop;
        fork
          axi_read(REG_SCRATCH, 0, first_data, first_response);
          axi_write(12'h014, 32'h0, 4'hF, 0, 0, write_response);
        join
        axi_start = 0;
        if (read_taken != areset_stop || write_taken != areset_stop) begin
          model.error($sformatf("accesses presented in the first cycle after aresetn taken in cycles %0d and %0d, not %0d",
                                read_taken, write_taken, areset_stop));
        end
        if (first_response != OKAY || first_data != 0) begin
          model.error($sformatf("SCRATCH after aresetn reads %08x (%0d), expected 0", first_data, first_response));
        end
        if (write_response != SLVERR) begin
          model.error("write to an unmapped address right after aresetn not answered SLVERR");
        end
        write_register(REG_SCRATCH, 32'h0BAD_CAFE, 4'hF);
        expect_register(REG_SCRATCH, 32'h0BAD_CAFE, "SCRATCH");
      end
    join
    finish_run();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] scratch;
    bit [31:0] value;
    bit [3:0] strobe;
    line_t lines [$];
    longint single;
    longint doubled;
    longint start;
    int writebacks;
    bit [11:0] unmapped [13] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h001,
                                 12'h002, 12'h013, 12'h022, 12'h03F};
    expect_register(REG_ID, 32'h484E_0001, "ID");
    expect_register(REG_CONFIG, 32'h0040_0420, "CONFIG");
    expect_register(REG_STATUS, 32'h1, "STATUS");
    expect_register(REG_COMMAND, 32'h0, "COMMAND");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH");
    check_counters();

    // read-only registers ignore writes
    write_register(REG_ID, 32'hFFFF_FFFF, 4'hF);
    write_register(REG_CONFIG, 32'h0, 4'hF);
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_ID, 32'h484E_0001, "ID after a write");
    expect_register(REG_CONFIG, 32'h0040_0420, "CONFIG after a write");
    expect_register(REG_STATUS, 32'h1, "STATUS after a write");

    // byte strobes
    scratch = 0;
    for (int n = 0; n < 12; n++) begin
      value = random32();
      strobe = 4'(random32());
      write_register(REG_SCRATCH, value, strobe);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          scratch[8*b +: 8] = value[8*b +: 8];
        end
      end
      expect_register(REG_SCRATCH, scratch, "SCRATCH");
    end

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data);
    end
    write_register(12'h011, 32'hFFFF_FFFF, 4'hF);
    write_register(12'h040, 32'hFFFF_FFFF, 4'hF);
    write_register(12'h00D, 32'h1, 4'hF);
    expect_register(REG_SCRATCH, scratch, "SCRATCH after unmapped writes");
    expect_register(REG_STATUS, 32'h1, "STATUS after unmapped writes");

    // counters
    for (int k = 0; k < 24; k++) begin
      lines.push_back(stimulus::line_at(k % 4, 8, 1000 + k, 0));
    end
    foreach (lines[k]) begin
      stimulus::read(lines[k]);
      stimulus::write({block_of(lines[k]), 2'd1}, 16'(random32()));
      stimulus::check({block_of(lines[k]), 2'd1}, 4'(random32()), 4'hF);
    end
    settle();
    check_counters();
    write_register(REG_FETCHES, 32'h0, 4'hF);
    count_fetches = 0;
    write_register(REG_REQUESTS, 32'hFFFF_FFFF, 4'b0001);
    count_requests = 0;
    check_counters();

    // COMMAND without its low byte starts nothing
    write_register(REG_COMMAND, 32'h1, 4'b1110);
    wait_cycles(8);
    expect_register(REG_STATUS, 32'h1, "STATUS after COMMAND without strobe 0");
    settle();

    // flush of dirty blocks
    foreach (lines[k]) begin
      stimulus::write({block_of(lines[k]), 2'd2}, 16'(random32()));
    end
    settle();
    writebacks = count_writebacks;
    flush(single);
    settle();
    if (count_writebacks - writebacks != 16) begin
      model.error($sformatf("flush wrote back %0d blocks, expected the 16 dirty ones", count_writebacks - writebacks));
    end
    foreach (lines[k]) begin
      stimulus::check({block_of(lines[k]), 2'd2}, 4'(random32()), 4'hF, 1'b1);
    end
    settle();

    // a flush started while one runs is ignored
    foreach (lines[k]) begin
      stimulus::write({block_of(lines[k]), 2'd3}, 16'(random32()));
    end
    settle();
    start = cycle;
    model.flush_start();
    write_register(REG_COMMAND, 32'h1, 4'h1);
    wait_cycles(100);
    write_register(REG_COMMAND, 32'h1, 4'h1);
    wait_flush();
    doubled = cycle - start;
    model.flush_end();
    settle();
    if (doubled > single + 64) begin
      model.error($sformatf("a flush took %0d cycles, a lone one %0d", doubled, single));
    end

    // write-backs held in the agent
    foreach (lines[k]) begin
      stimulus::write({block_of(lines[k]), 2'd0}, 16'(random32()));
    end
    settle();
    memory_hold = 1'b1;
    model.flush_start();
    write_register(REG_COMMAND, 32'h1, 4'h1);
    wait_cycles(600);
    read_register(REG_STATUS, data);
    if (!data[3]) begin
      model.error($sformatf("STATUS %08x while write-backs wait for credits, expected bit 3 high", data));
    end
    memory_hold = 1'b0;
    wait_flush();
    model.flush_end();
    settle();
    finish_run();
  endtask

  task automatic test_ordering();
    line_t blocks [$];
    line_t pair [$];
    line_t line;
    bit [15:0] tags;
    longint base;
    for (int k = 0; k < 16; k++) begin
      blocks.push_back(stimulus::line_at(k % 4, 80 + k, 1100 + k, 0));
    end
    pair.push_back(stimulus::line_at(1, 200, 1500, 0));
    pair.push_back(stimulus::line_at(1, 200, 1501, 0));
    warm(blocks);
    warm(pair);

    // WRITE then READ of one line while the L3 takes no write
    l3_wr_hold = 1'b1;
    line = {block_of(blocks[0]), 2'd1};
    stimulus::write(line, 16'h1111);
    stimulus::read(line);
    stimulus::write({block_of(blocks[1]), 2'd1}, 16'h2222);
    wait_cycles(8);
    stimulus::read({block_of(blocks[1]), 2'd1});
    wait_cycles(40);
    l3_wr_hold = 1'b0;
    settle();

    // READ then WRITE of one line while the L3 takes no command
    l3_cmd_hold = 1'b1;
    line = {block_of(blocks[2]), 2'd1};
    stimulus::read(line);
    wait_cycles(1);
    stimulus::write(line, 16'h3333);
    stimulus::read({block_of(blocks[3]), 2'd1});
    wait_cycles(8);
    stimulus::write({block_of(blocks[3]), 2'd1}, 16'h4444);
    wait_cycles(40);
    l3_cmd_hold = 1'b0;
    settle();

    // both held, then released one after the other
    l3_cmd_hold = 1'b1;
    l3_wr_hold = 1'b1;
    for (int k = 4; k < 8; k++) begin
      line = {block_of(blocks[k]), 2'd2};
      stimulus::write(line, 16'(random32()));
      stimulus::read(line);
      stimulus::write(line, 16'(random32()));
      stimulus::read(line);
    end
    wait_cycles(30);
    l3_cmd_hold = 1'b0;
    wait_cycles(20);
    l3_wr_hold = 1'b0;
    settle();

    // two WRITEs of one line, then a CHECK in the cycle of a WRITE
    line = {block_of(blocks[8]), 2'd3};
    stimulus::write(line, 16'h5555);
    stimulus::write(line, 16'h6666);
    stimulus::check(line, 4'h6, 4'hF);
    stimulus::write(line, 16'h7777);
    settle();
    stimulus::check(line, 4'h7, 4'hF, 1'b1);
    stimulus::read(line);
    settle();

    // CHECK, then WRITE of the line in the next cycle
    line = {block_of(blocks[9]), 2'd0};
    stimulus::check(line, 4'h0, 4'hF);
    wait_cycles(1);
    stimulus::write(line, 16'h8888);
    settle();

    // a READ that misses, then a WRITE of its line
    memory_latency = 30;
    line = stimulus::line_at(1, 150, 1200, 0);
    stimulus::read(line);
    wait_cycles(3);
    stimulus::write(line, 16'h9999);
    settle();
    stimulus::read(line);
    settle();
    memory_latency = 10;

    // WRITEs racing a fill, swept over the cycles after the fetch response
    for (int delay = 0; delay < 8; delay++) begin
      line = stimulus::line_at(delay % 4, 160 + delay, 1400 + delay, 0);
      stimulus::read(line);
      wait_cycles(2);
      stimulus::check({block_of(line), 2'd1}, 4'(random32()), 4'hF);
      wait_response(block_of(line));
      wait_cycles(delay);
      stimulus::write({block_of(line), 2'd1}, 16'(random32()));
      settle();

      line = stimulus::line_at(delay % 4, 170 + delay, 1410 + delay, 0);
      stimulus::read(line);
      wait_response(block_of(line));
      wait_cycles(delay);
      stimulus::write({block_of(line), 2'd1}, 16'(random32()));
      wait_cycles(2);
      stimulus::read({block_of(line), 2'd1});
      stimulus::check({block_of(line), 2'd1}, 4'(random32()), 4'hF);
      settle();

      line = stimulus::line_at(delay % 4, 180 + delay, 1420 + delay, 0);
      stimulus::read(line);
      wait_response(block_of(line));
      wait_cycles(delay);
      stimulus::write({block_of(line), 2'd2}, 16'(random32()));
      wait_cycles(3);
      stimulus::write({block_of(line), 2'd2}, 16'(random32()));
      settle();
      stimulus::read({block_of(line), 2'd2});
      settle();
    end

    // a fill and a lookup of one set
    stimulus::read(stimulus::line_at(2, 81, 1300, 0));
    stimulus::read({block_of(blocks[1]), 2'd3});
    stimulus::check({block_of(blocks[1]), 2'd2}, 4'h2, 4'hF);
    settle();

    // a snoop merge, then READs of the line
    line = {block_of(blocks[10]), 2'd0};
    stimulus::snooped_read(line, 3, 1, 0, 0, 1);
    wait_idle();
    stimulus::read(line);
    stimulus::check(line, 4'h1, 4'hF);
    settle();

    // WRITE and CHECK behind other merges
    for (int offset = 0; offset < 2; offset++) begin
      line = {block_of(blocks[12 + offset]), 2'd0};
      base = cycle + 6;
      for (int n = 1; n < 4; n++) begin
        stimulus::write({block_of(line), 2'(n)}, 16'(random32()), base - 4 + n);
      end
      tags = 16'(random32());
      stimulus::write(line, tags, base);
      stimulus::check(line, tags[3:0], 4'hF, 1'b0, base + offset);
      stimulus::check({block_of(line), 2'd2}, tags[3:0], 4'hF, 1'b0, base + offset + 1);
      settle();
    end

    // back-to-back WRITEs to one set
    base = cycle + 4;
    stimulus::write({block_of(blocks[14]), 2'd0}, 16'(random32()), base);
    stimulus::write({block_of(blocks[14]), 2'd1}, 16'(random32()), base + 1);
    stimulus::write(pair[0], 16'(random32()), base + 2);
    stimulus::write(pair[1], 16'(random32()), base + 3);
    stimulus::check({block_of(blocks[15]), 2'd0}, 4'(random32()), 4'hF, 1'b1, base + 1);
    stimulus::check({block_of(blocks[11]), 2'd1}, 4'(random32()), 4'hF, 1'b1, base + 3);
    settle();
    stimulus::passing_check({block_of(blocks[14]), 2'd0});
    stimulus::passing_check({block_of(blocks[14]), 2'd1});
    stimulus::passing_check(pair[0]);
    stimulus::passing_check(pair[1]);
    settle();

    // flush walk meeting WRITEs and a miss
    for (int offset = 0; offset < 7; offset++) begin
      for (int w = 0; w < 4; w++) begin
        stimulus::read(stimulus::line_at(offset % 4, offset, 1600 + w, 0));
      end
      settle();
      for (int w = 0; w < 4; w++) begin
        stimulus::write(stimulus::line_at(offset % 4, offset, 1600 + w, 1), 16'(random32()));
      end
      settle();
      fork
        flush_untimed();
        begin
          wait_cycles(8 + 3 * offset);
          for (int w = 0; w < 4; w++) begin
            stimulus::write(stimulus::line_at(offset % 4, offset, 1600 + w, 2), 16'(random32()));
          end
          stimulus::check(stimulus::line_at(offset % 4, offset, 1601, 1), 4'(random32()), 4'hF);
          stimulus::read(stimulus::line_at(offset % 4, offset, 1610, 0));
        end
      join
      settle();
    end

    // different lines with L3 stalls
    l3_cmd_stall = 60;
    l3_wr_stall = 60;
    for (int n = 0; n < 120; n++) begin
      line = {block_of(blocks[random_range(0, 15)]), 2'(random32())};
      if (chance(50)) begin
        stimulus::write(line, 16'(random32()));
      end else begin
        stimulus::read(line);
      end
    end
    settle();
    l3_cmd_stall = 0;
    l3_wr_stall = 0;
    finish_run();
  endtask

  task automatic test_random();
    int operations;
    l3_latency_low = 8;
    l3_latency_high = 16;
    l3_cmd_stall = random_range(0, 30);
    l3_wr_stall = random_range(0, 30);
    memory_latency = random_range(4, 30);
    operations = 2000;
    $display("random: seed %0d, L3 stalls %0d/%0d%%, tag store latency %0d, response limit %0d", seed, l3_cmd_stall,
             l3_wr_stall, memory_latency, memory_response_limit);
    fork
      random_traffic(operations, 4'hF, 6, 7, 15, 10);
      begin
        wait_cycles(random_range(300, 900));
        rsp_out_hold = 1'b1;
        wait_cycles(random_range(20, 80));
        rsp_out_hold = 1'b0;
        wait_cycles(random_range(100, 300));
        dat_out_hold = 1'b1;
        wait_cycles(random_range(20, 80));
        dat_out_hold = 1'b0;
        wait_cycles(random_range(100, 300));
        memory_hold = 1'b1;
        wait_cycles(random_range(20, 80));
        memory_hold = 1'b0;
      end
      begin
        wait_cycles(random_range(500, 1500));
        flush_untimed();
      end
    join
    finish_run();
  endtask

  // lookups behind queued snoop merges of their lines
  task automatic test_queued_merges();
    line_t merged [$];
    line_t others [$];
    int first;
    l3_latency_low = 16;
    l3_latency_high = 16;
    for (int k = 0; k < 20; k++) begin
      merged.push_back(stimulus::line_at(0, 24 + k, 2100 + k, 1));
    end
    for (int k = 0; k < 4; k++) begin
      others.push_back(stimulus::line_at(0, 60 + k, 2130 + k, 2));
    end
    warm(merged);
    warm(others);

    // five lookups a round move the first one through all eight lookup queue slots, and one to
    // four merges put its own merge in each tracker queue slot
    first = 0;
    for (int round = 0; round < 8; round++) begin
      // slice 0 is held still by a full message queue, with masked writes waiting for mesh_req_out
      // credits, the other slices' first
      memory_hold = 1'b1;
      for (int k = 0; k < 24; k++) begin
        stimulus::write(stimulus::line_at(1 + k % 3, 200 + k, 2200 + k, 0), 16'(random32()));
      end
      wait_cycles(40);

      // snooped READs, then masked writes of slice 0
      for (int k = 0; k <= round % 4; k++) begin
        stimulus::snooped_read(merged[first + k], 2, 0, 0, 0, 20, 4'hF);
      end
      wait_cycles(12);
      for (int k = 0; k < 12; k++) begin
        stimulus::write(stimulus::line_at(0, 200 + k, 2300 + k, 0), 16'(random32()));
      end
      for (int k = 0; k <= round % 4; k++) begin
        wait_line(merged[first + k]);
      end

      // lookups after the lines have left
      stimulus::passing_check(merged[first + round % 4]);
      foreach (others[k]) begin
        stimulus::read(others[k]);
      end
      wait_cycles(40);
      memory_hold = 1'b0;
      settle();
      first += round % 4 + 1;
    end
    l3_latency_low = 8;
    l3_latency_high = 16;
    finish_run();
  endtask

  // CHECK hits in slice 0 beside queued fills and a nearly full miss table
  task automatic test_hit_timing();
    line_t hits [$];
    line_t misses [$];
    line_t written;
    longint base;
    for (int k = 0; k < 16; k++) begin
      hits.push_back(stimulus::line_at(0, 100 + k, 2500 + k, 0));
    end
    written = stimulus::line_at(0, 120, 2520, 0);
    hits.push_back(written);
    warm(hits);

    // two fills queued behind a CHECK stream
    misses.push_back(stimulus::line_at(0, 130, 2530, 0));
    misses.push_back(stimulus::line_at(0, 131, 2531, 0));
    foreach (misses[k]) begin
      stimulus::read(misses[k]);
    end
    for (int n = 0; n < 64; n++) begin
      stimulus::check({block_of(hits[n % 16]), 2'(n / 16)}, 4'(random32()), 4'(random32()), 1'b1);
    end
    settle();

    // seven misses outstanding, a write merge just ahead of a CHECK
    memory_latency = 600;
    misses.delete();
    for (int k = 0; k < 7; k++) begin
      misses.push_back(stimulus::line_at(0, 140 + k, 2540 + k, 0));
      stimulus::read(misses[k]);
    end
    wait_cycles(30);
    for (int offset = -2; offset < 6; offset++) begin
      base = cycle + 4;
      stimulus::write(written, 16'(random32()), base);
      stimulus::check(hits[offset + 2], 4'(random32()), 4'(random32()), 1'b1, base + offset);
      wait_cycles(40);
    end
    memory_latency = 10;
    settle();
    finish_run();
  endtask

  // WRITEs meeting the flush walk in dirty sets
  task automatic test_flush_race();
    for (int set = 0; set < 32; set++) begin
      for (int w = 0; w < 4; w++) begin
        stimulus::read(stimulus::line_at(0, set, 2600 + w, 0));
      end
    end
    settle();
    for (int set = 0; set < 32; set++) begin
      for (int w = 0; w < 4; w++) begin
        stimulus::write(stimulus::line_at(0, set, 2600 + w, 1), 16'(random32()));
      end
    end
    settle();
    fork
      flush_untimed();
      // one WRITE a set, a little faster than the walk moves, so that the write merges meet the
      // walk's steps in many phases
      begin
        longint base;
        base = cycle + 60;
        for (int set = 0; set < 32; set++) begin
          stimulus::write(stimulus::line_at(0, set, 2600 + set % 4, 2), 16'(random32()), base + 14 * set);
        end
      end
    join
    finish_run();
  endtask

  // the aclk count at which the AXI masters present an access taken at the first aclk edge after a clk edge
  function automatic longint first_aclk_after(longint clk_edge);
    longint count;
    bit level;
    count = acycle;
    level = aclk;
    for (longint k = cycle + 1; k <= clk_edge + 2; k++) begin
      level = !level;
      if (level) begin
        count++;
      end
      if (k >= clk_edge && !level) begin
        break;
      end
    end
    return count;
  endfunction

  // flush started in the first cycle after a reset of rst_n alone
  task automatic test_flush_reset();
    line_t lines [$];
    longint link_up_edge;
    bit [1:0] response;
    bit [31:0] status;
    for (int s = 0; s < 4; s++) begin
      lines.push_back(stimulus::line_at(s, 255, 2400 + s, 1));
    end
    foreach (lines[k]) begin
      stimulus::read(lines[k]);
    end
    settle();
    assert_clk_reset(20);
    axi_start = first_aclk_after(reset_stop);
    model.flush_start();
    axi_write(REG_COMMAND, 32'h1, 4'h1, 0, 0, response);
    if (response != OKAY || write_taken != axi_start) begin
      model.error($sformatf("COMMAND write after rst_n answered %0d, taken in aclk cycle %0d, not %0d", response,
                            write_taken, axi_start));
    end
    axi_start = 0;
    while (!mesh_link_up) begin
      @(negedge clk);
    end
    link_up_edge = cycle;

    // last set dirtied long before a walk of 256 sets can reach it
    foreach (lines[k]) begin
      stimulus::read(lines[k]);
    end
    wait_idle();
    foreach (lines[k]) begin
      stimulus::write(lines[k], 16'(random32()));
    end
    wait_idle();
    if (cycle - link_up_edge > 200) begin
      model.error($sformatf("the last set was dirtied %0d cycles after mesh_link_up, too late to precede the walk",
                            cycle - link_up_edge));
    end
    read_register(REG_STATUS, status);
    if (!status[2]) begin
      model.error($sformatf("STATUS %08x while the walk cannot have ended, expected bit 2 high", status));
      finish_run_now();
    end
    wait_flush();
    model.flush_end();
    settle();
    foreach (lines[k]) begin
      if (memory_read(block_of(lines[k])) != model.tags_of(block_of(lines[k]))) begin
        model.error($sformatf("block %010x dirtied before the walk reached it was not written back by the flush",
                              block_of(lines[k])));
      end
    end
    finish_run();
  endtask

  // 90% READs, 5% CHECKs and 5% WRITEs, nine in ten over 300 blocks
  function automatic line_t scarce_line();
    int k;
    if (chance(90)) begin
      k = random_range(0, 299);
      return stimulus::line_at(k % 4, 3 * (k / 4), 3000 + k, random_range(0, 3));
    end
    return stimulus::line_at(random_range(0, 3), random_range(0, 255), 3400 + random_range(0, 999), random_range(0, 3));
  endfunction

  task automatic scarce_traffic(int cycles);
    longint stop;
    int kind;
    stop = cycle + cycles;
    while (cycle < stop) begin
      while (request_queue.size() < 2) begin
        kind = random_range(0, 99);
        if (kind < 90) begin
          stimulus::read(scarce_line());
        end else if (kind < 95) begin
          stimulus::likely_check(scarce_line(), 1'b0);
        end else begin
          stimulus::write(scarce_line(), 16'(random32()));
        end
      end
      @(negedge clk);
    end
  endtask

  // traffic, then its READs answered once it stops
  task automatic scarce_phase(int cycles, string credits);
    starve_longest = 0;
    starve_lines = 0;
    starve_over = 0;
    scarce_traffic(cycles);
    wait_idle();
    $display("dat_starve: %s on mesh_dat_out, %0d READs, longest wait %0d cycles from line and tags in to mesh_dat_out",
             credits, starve_lines, starve_longest);
    if (starve_over > 0) begin
      model.error($sformatf("with %s on mesh_dat_out, %0d READs waited over %0d cycles, longest %0d", credits, starve_over,
                            starve_bound, starve_longest));
    end
  endtask

  // complete READ lines while mesh_dat_out credits are scarce; the run starts with one credit
  task automatic test_dat_starve();
    l3_latency_low = 8;
    l3_latency_high = 16;
    memory_latency = 10;
    memory_latency_high = 40;

    // at most 32 complete lines wait, and with one credit a line's round trip through the router and the
    // agent's credit registers takes up to about 8 cycles, so a fair choice sends a complete line within
    // 32 x 8 = 256 cycles, and the bound leaves more than twice that
    starve_bound = 600;
    scarce_phase(2000, "1 credit returned 1 to 3 cycles after each line");
    settle();

    // 16 credits, each returned 30 cycles after its line
    assert_clk_reset(20);
    drop_stimulus();
    dat_out_slots = 16;
    dat_out_return_low = 30;
    dat_out_return_high = 30;
    wait_link_up();
    settle();
    scarce_phase(1500, "16 credits, each returned 30 cycles after its line");
    starve_bound = 0;
    memory_latency_high = 0;
    finish_run();
  endtask

  // a WRITE sent with the router's first mesh_dat_in credit after the link rises
  function automatic void check_first_write(int writes, string after);
    $display("write_at_link_up: after %s the first WRITE was taken %0d edges after mesh_link_up rose", after,
             first_write_edge - link_rise_edge);
    if (link_pulses[DAT_IN] != 8 + writes) begin
      model.error($sformatf("after %s %0d WRITEs from the first credit on got %0d credit pulses on mesh_dat_in, expected %0d",
                            after, writes, link_pulses[DAT_IN], 8 + writes));
    end
    check_link_credits(idle_request_credits, after);
  endfunction

  task automatic test_write_at_link_up();
    if (tests[0] == test) begin
      check_first_write(1, "power-up");
    end
    for (int round = 1; round <= 3; round++) begin
      assert_clk_reset(20);
      drop_stimulus();
      for (int n = 0; n < round; n++) begin
        stimulus::write(stimulus::line_at(n, 77 + round, 3500 + n, 2), 16'(random32()));
      end
      wait_link_up();
      settle();
      check_first_write(round, $sformatf("rst_n reset %0d", round));
    end
    finish_run();
  endtask

  // resets in a row with no traffic between them, then the link comes up again
  task automatic resets_in_row(bit joint, int resets);
    for (int r = 0; r < resets; r++) begin
      if (joint) begin
        assert_joint_reset(10);
      end else begin
        assert_clk_reset(20);
      end
      wait_cycles(4);
    end
    drop_stimulus();
    wait_link_up();
    settle();
  endtask

  // a FETCH response that the memory keeps over resets and sends once a new FETCH holds its entry
  task automatic late_fetch_case(bit joint, int resets, int base);
    line_t kept;
    line_t line;
    int attempts;
    string resets_name;
    resets_name = joint ? "a joint reset" : $sformatf("%0d rst_n resets", resets);
    kept = stimulus::line_at(2, 90, base, 1);
    memory_keep = 1'b1;
    stimulus::check(kept, 4'(random32()), 4'hF);
    while (!late_fetch_held) begin
      @(negedge clk);
    end
    wait_cycles(8);
    resets_in_row(joint, resets);

    // misses of other blocks, one at a time
    late_fetch_armed = 1'b1;
    attempts = 0;
    while (late_fetch_armed && attempts < 40) begin
      line = stimulus::line_at(attempts % 4, 100 + attempts, base + 1 + attempts, 0);
      stimulus::check(line, 4'(random32()), 4'hF);
      attempts++;
      wait_idle();
    end
    if (late_fetch_armed) begin
      late_fetch_armed = 1'b0;
      late_fetch_held = 1'b0;
      late_fetch.due = cycle;
      memory_extra_responses.push_back(late_fetch);
      wait_idle();
      $display("late_response: no FETCH in %0d misses after %s took entry %02x[4:0], its response sent alone", attempts,
               resets_name, late_fetch.entry);
    end else begin
      $display("late_response: FETCH response for entry %02x kept over %s, sent ahead of the response to FETCH %02x after %0d misses",
               late_fetch.entry, resets_name, late_match_entry, attempts);
      stimulus::passing_check(line);
      wait_idle();
    end
    expect_register(REG_STALE_DROPS, count_stale, $sformatf("STALE_DROPS after a FETCH response kept over %s", resets_name));
    settle();
  endtask

  // a snoop response that a core keeps over resets and sends once a new snooped READ holds its entry
  task automatic late_snoop_case(bit joint, int resets, int base);
    line_t kept;
    line_t line;
    int attempts;
    string resets_name;
    resets_name = joint ? "a joint reset" : $sformatf("%0d rst_n resets", resets);
    kept = stimulus::line_at(1, 95, base, 2);
    snoop_keep = 1'b1;
    stimulus::snooped_read(kept, 1, 0, 0, 0, 0, 4'hF);
    while (!late_snoop_held) begin
      @(negedge clk);
    end
    wait_cycles(40);
    resets_in_row(joint, resets);

    // each new READ owes one response, which comes 60 cycles after its line and after its fetch
    snoop_delay = 60;
    late_snoop_armed = 1'b1;
    attempts = 0;
    while (late_snoop_armed && attempts < 40) begin
      line = stimulus::line_at(attempts % 4, 140 + attempts, base + 1 + attempts, 1);
      stimulus::snooped_read(line, 1, 0, 0, 0, 0, 4'hF);
      attempts++;
      wait_idle();
    end
    snoop_delay = 0;
    if (late_snoop_armed) begin
      late_snoop_armed = 1'b0;
      late_snoop_held = 1'b0;
      late_snoop.not_before = cycle;
      snoop_queue.push_front(late_snoop);
      wait_idle();
      $display("late_response: no snooped READ in %0d after %s took entry %02x[4:0], its snoop response sent alone", attempts,
               resets_name, late_snoop.entry);
    end else begin
      $display("late_response: snoop response for entry %02x kept over %s, sent while the READ of entry %02x owed one, after %0d READs",
               late_snoop.entry, resets_name, late_match_entry, attempts);
    end
    expect_register(REG_STRAY_SNOOPS, count_stray, $sformatf("STRAY_SNOOPS after a snoop response kept over %s", resets_name));
    settle();
  endtask

  task automatic test_late_response();
    late_fetch_case(1'b0, 4, 3600);
    late_snoop_case(1'b0, 4, 3700);
    late_fetch_case(1'b0, 1, 3800);
    late_snoop_case(1'b0, 1, 3900);
    finish_run();
  endtask

  // answers kept over a joint reset of rst_n and aresetn, which the epoch tells from new ones
  task automatic test_late_response_joint();
    late_fetch_case(1'b1, 1, 3600);
    late_snoop_case(1'b1, 1, 3700);
    finish_run();
  endtask

  // rst_n low for one clk period in mid-traffic, at phases against snoop responses, fetch responses and flits
  task automatic wait_for_flit(int kind, int limit);
    int waited;
    bit seen;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      case (kind)
        0: seen = mesh_snp_in_vld;
        1: seen = mesh_rsp_in_vld;
        default: seen = mesh_req_out_vld || mesh_rsp_out_vld || mesh_dat_out_vld;
      endcase
    end while (!seen && waited < limit);
  endtask

  task automatic test_short_reset();
    int request_slots;
    real fractions [3] = '{0.5, 0.15, 0.85};
    string kinds [3] = '{"a snoop response", "a fetch response", "an output flit"};
    request_slots = idle_request_credits;
    memory_latency = 20;
    for (int k = 0; k < 6; k++) begin
      fork
        random_traffic(160, 4'hF, 4, 6, 40, 0);
        begin
          wait_cycles(40 + 7 * k);
          wait_for_flit(k % 3, 200);
          wait_cycles(k / 3);
          pulse_clk_reset(fractions[k % 3]);
        end
      join
      wait_link_up();
      settle();
      check_link_credits(request_slots, $sformatf("a one-cycle reset %0d cycles after %s, pin falling %0.2f into a cycle",
                                                   k / 3 + 1, kinds[k % 3], fractions[k % 3]));
    end
    memory_latency = 10;
    random_traffic(300, 4'hF, 4, 6, 20, 5);
    finish_run();
  endtask

  // READs that hold every tracker entry while mesh_dat_out credits are withheld, once the router's
  // credits have taken 16 lines
  task automatic tracker_full(int base, string after);
    line_t lines [$];
    for (int k = 0; k < 48; k++) begin
      lines.push_back(stimulus::line_at(k % 4, 200 + k / 4, base + k, 0));
    end
    warm(lines);
    dat_out_hold = 1'b1;
    foreach (lines[k]) begin
      stimulus::read({block_of(lines[k]), 2'd1});
    end
    wait_cycles(150);
    if (model.requests.num() != 32 || request_credits != 0) begin
      model.error($sformatf("tracker full after %s: %0d READs waiting, %0d request credits, expected 32 and 0", after,
                            model.requests.num(), request_credits));
    end
    dat_out_hold = 1'b0;
    settle();
  endtask

  // rst_n falls while FETCHes leave one a cycle, so that the reset holds one back at the port in its first
  // cycle. The memory never sees that FETCH, so no response is owed to its entry.
  task automatic test_fetch_at_reset();
    int start;
    int waited;
    for (int round = 0; round < 3; round++) begin
      req_out_hold = 1'b1;
      start = count_fetches;
      for (int n = 0; n < 16; n++) begin
        stimulus::check(stimulus::line_at(n % 4, 170 + n, 4100 + 20 * round + n, 0), 4'(random32()), 4'hF);
      end
      while (count_fetches < start + 8) begin
        @(negedge clk);
      end
      wait_cycles(60);

      // the held credits return one a cycle, and the queued FETCHes follow them
      req_out_hold = 1'b0;
      waited = 0;
      while (!mesh_req_out_vld && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (!mesh_req_out_vld) begin
        model.error("no queued FETCH left within 100 cycles of the mesh_req_out credits' return");
      end
      wait_cycles(round);
      assert_clk_reset(20);
      drop_stimulus();
      wait_link_up();
      settle();
      tracker_full(4200 + 48 * round, $sformatf("an rst_n reset %0d cycles into a FETCH stream", round + 3));
    end
    finish_run();
  endtask

  // responses owed over an rst_n reset
  bit owed_watch;
  int owed [bit [6:0]];
  int owed_by_entry [32];
  bit owed_flagged [32];
  bit owed_credits_flagged;

  function automatic void add_owed(bit [6:0] key);
    if (!owed.exists(key)) begin
      owed[key] = 0;
    end
    owed[key]++;
    owed_by_entry[key[4:0]]++;
  endfunction

  function automatic void take_owed(bit [6:0] key);
    if (!owed.exists(key)) begin
      return;
    end
    owed[key]--;
    owed_by_entry[key[4:0]]--;
    if (owed[key] == 0) begin
      owed.delete(key);
    end
  endfunction

  // old answers still held by the environment
  function automatic void note_owed();
    owed.delete();
    for (int e = 0; e < 32; e++) begin
      owed_by_entry[e] = 0;
      owed_flagged[e] = 1'b0;
    end
    owed_credits_flagged = 1'b0;
    foreach (u_tag_store.responses[i]) begin
      if (!u_tag_store.responses[i].fake && u_tag_store.responses[i].generation != generation) begin
        add_owed(u_tag_store.responses[i].entry);
      end
    end
    foreach (u_l3.lines[i]) begin
      if (!u_l3.lines[i].fake && u_l3.lines[i].generation != generation) begin
        add_owed(u_l3.lines[i].entry);
      end
    end
    foreach (snoop_queue[i]) begin
      if (!snoop_queue[i].stray && !snoop_queue[i].after_line && snoop_queue[i].generation != generation) begin
        add_owed(snoop_queue[i].entry);
      end
    end
  endfunction

  function automatic int owing_entries();
    int entries;
    entries = 0;
    for (int e = 0; e < 32; e++) begin
      entries += int'(owed_by_entry[e] > 0);
    end
    return entries;
  endfunction

  function automatic void check_reuse(bit [4:0] entry, string where);
    if (owed_by_entry[entry] > 0 && !owed_flagged[entry]) begin
      owed_flagged[entry] = 1'b1;
      model.error($sformatf("%s carries entry %0d while %0d responses to its number from before the reset are owed",
                            where, entry, owed_by_entry[entry]));
    end
  endfunction

  // records and reused numbers
  always @(posedge clk) begin
    if (owed_watch) begin
      if (mesh_rsp_in_vld) begin
        take_owed(mesh_rsp_in_entry);
      end
      if (mesh_snp_in_vld) begin
        take_owed(mesh_snp_in_entry);
      end
      if (l3_rd_valid && l3_rd_ready) begin
        take_owed(l3_rd_entry);
      end
      if (mesh_req_out_vld && mesh_req_out_op == OP_FETCH) begin
        check_reuse(mesh_req_out_entry[4:0], "a FETCH");
      end
      if (l3_cmd_valid) begin
        check_reuse(l3_cmd_entry[4:0], "an l3_cmd");
      end
    end
  end

  // each credit that the router holds sets aside a free entry, and an entry with a record is not free
  always @(negedge clk) begin
    int used;
    if (owed_watch && mesh_link_up && !owed_credits_flagged) begin
      used = request_credits + model.requests.num();
      if (used + owing_entries() > 32) begin
        owed_credits_flagged = 1'b1;
        model.error($sformatf("%0d request credits held and %0d requests in flight while %0d entries owe responses",
                              request_credits, model.requests.num(), owing_entries()));
      end
    end
  end

  // a READ miss in every tracker entry at an rst_n reset, each with its FETCH sent. The L3 accepts commands
  // for command_cycles before the reset, so that some lines are in, some are owed and the rest never asked for.
  task automatic owed_round(int base, int command_cycles, string name);
    int start;
    longint limit;
    bit [1:0] old_epoch;
    bit [4:0] order [$];
    memory_response_t held [$];
    memory_response_t kept [$];
    line_t lines [$];

    // READ misses held at the L3, their fetch responses held by the memory
    memory_latency = 5000;
    memory_response_limit = 40;
    snoop_delay = 5000;
    l3_cmd_hold = 1'b1;
    start = count_fetches;
    for (int k = 0; k < 32; k++) begin
      stimulus::snooped_read(stimulus::line_at(k % 4, 120 + k / 4, base + k, k % 4), 1 + k % 3, 0, 0, 0, 0);
    end
    limit = cycle + 3000;
    while ((model.requests.num() < 32 || count_fetches < start + 32 || memory_requests_waiting > 0) && cycle < limit) begin
      @(negedge clk);
    end
    if (model.requests.num() != 32 || count_fetches != start + 32) begin
      model.error($sformatf("%s: %0d READ misses in flight and %0d FETCHes sent, expected 32 of each", name,
                            model.requests.num(), count_fetches - start));
    end
    old_epoch = epoch_seen;
    if (command_cycles > 0) begin
      l3_cmd_hold = 1'b0;
      wait_cycles(command_cycles);
    end

    // old answers held past link up
    assert_clk_reset(20);
    l3_cmd_hold = 1'b0;
    drop_stimulus();
    note_owed();
    held = u_tag_store.responses;
    u_tag_store.responses.delete();
    foreach (snoop_queue[i]) begin
      if (snoop_queue[i].generation != generation) begin
        snoop_queue[i].not_before = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    memory_latency = 10;
    memory_response_limit = 16;
    snoop_delay = 0;
    owed_watch = 1'b1;
    wait_link_up();
    $display("%s: %0d responses owed to %0d entries at link up, epoch %0d before the reset", name, owed.sum(),
             owing_entries(), old_epoch);

    // an answer under an epoch that no entry was issued with must take nothing off a record
    for (int e = 0; e < 32; e++) begin
      if (owed_by_entry[e] > 0) begin
        memory_extra_responses.push_back('{{2'(old_epoch + 2'd2), 5'(e)}, 40'h0, 64'(random32()), cycle,
                                           generation, 1'b1});
        order.insert(random_range(0, order.size()), 5'(e));
      end
    end

    // new READs against old answers
    for (int k = 0; k < 64; k++) begin
      lines.push_back(stimulus::line_at(k % 4, 140 + (k / 4) % 8, base + 40 + k, k % 4));
    end
    fork
      begin
        foreach (lines[k]) begin
          while (request_queue.size() > 4) begin
            @(negedge clk);
          end
          stimulus::read(lines[k]);
        end
      end
      begin
        wait_cycles(40);
        foreach (order[n]) begin
          kept.delete();
          foreach (held[i]) begin
            if (held[i].entry[4:0] == order[n]) begin
              held[i].due = cycle;
              memory_extra_responses.push_back(held[i]);
            end else begin
              kept.push_back(held[i]);
            end
          end
          held = kept;
          foreach (snoop_queue[i]) begin
            if (snoop_queue[i].generation != generation && snoop_queue[i].entry[4:0] == order[n]) begin
              snoop_queue[i].not_before = cycle;
            end
          end
          wait_cycles(24);
        end
      end
    join
    wait_idle();
    if (owed.num() != 0) begin
      model.error($sformatf("%s: %0d responses from before the reset never arrived", name, owed.num()));
    end
    owed_watch = 1'b0;
    expect_register(REG_STALE_DROPS, count_stale, $sformatf("STALE_DROPS after %s", name));
    expect_register(REG_STRAY_SNOOPS, count_stray, $sformatf("STRAY_SNOOPS after %s", name));
    settle();

    // every entry is given out again
    tracker_full(base + 120, name);
  endtask

  task automatic test_owed_at_reset();
    line_t lines [$];
    int resets;

    // rounds in epochs 2 and 3
    for (int k = 0; k < 4; k++) begin
      lines.push_back(stimulus::line_at(k, 110, 5000 + k, 0));
    end
    warm(lines);
    resets = int'(2'(2'd2 - epoch_seen));
    if (resets > 0) begin
      resets_in_row(1'b0, resets);
    end
    owed_round(5100, 0, "an rst_n reset with every entry owing its FETCH response");
    owed_round(5400, 18, "an rst_n reset with every entry owing its FETCH response, lines and snoop responses");
    finish_run();
  endtask

  // snoop merges of READ misses whose fills wait for write-back slots, which dirty victims hold while the
  // router holds back its mesh_req_out credits
  task automatic test_merge_fill_wait();
    line_t targets [$];
    int start;
    int start_writebacks;
    for (int k = 0; k < 4; k++) begin
      dirty_set(1, 150 + k, 4600 + 8 * k);
    end
    req_out_hold = 1'b1;
    memory_latency = 60;
    start = count_fetches;
    start_writebacks = count_writebacks;
    for (int k = 0; k < 4; k++) begin
      stimulus::check(stimulus::line_at(1, 150 + k, 4604 + 8 * k, 0), 4'(random32()), 4'hF);
    end
    wait_fetches(start + 4);
    memory_latency = 150;
    for (int k = 0; k < 4; k++) begin
      targets.push_back(stimulus::line_at(1, 160 + k, 4640 + k, 2));
      stimulus::snooped_read(targets[k], 1, 0, 0, 0, 0, 4'hF);
    end
    wait_fetches(start + 8);
    wait_cycles(300);

    // the write-backs leave, their slots take the fills, and the merges follow the fills
    req_out_hold = 1'b0;
    foreach (targets[k]) begin
      wait_line(targets[k]);
    end
    memory_latency = 10;
    settle();
    if (count_writebacks - start_writebacks != 4) begin
      model.error($sformatf("four misses in full dirty sets wrote back %0d blocks, expected 4",
                            count_writebacks - start_writebacks));
    end
    foreach (targets[k]) begin
      stimulus::passing_check(targets[k]);
    end
    settle();
    finish_run();
  endtask

  // READs of new blocks at up to one a cycle, so that fetched blocks wait in the agent for their fills and deliveries
  task automatic test_miss_stream();
    longint stop;
    int n;
    starve_longest = 0;
    starve_lines = 0;
    starve_over = 0;
    starve_bound = 600;
    n = 0;
    stop = cycle + 2000;
    while (cycle < stop) begin
      while (request_queue.size() < 2) begin
        stimulus::read(stimulus::line_at(n % 4, 20 + (n / 4) % 200, 4400 + n / 800, random_range(0, 3)));
        n++;
      end
      @(negedge clk);
    end
    wait_idle();
    $display("miss_stream: %0d READs of new blocks, %0d judged, longest wait %0d cycles from line and tags in to mesh_dat_out",
             n, starve_lines, starve_longest);
    if (starve_over > 0) begin
      model.error($sformatf("in a stream of misses %0d READs waited over %0d cycles, longest %0d", starve_over, starve_bound,
                            starve_longest));
    end
    starve_bound = 0;
    finish_run();
  endtask

  initial begin
    hn_tb_pkg::setup();
    model = new();
    test = "workload";
    void'($value$plusargs("test=%s", test));
    split_tests(test);
    test = tests[0];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h5EED_0000);
    if ($value$plusargs("l3_latency=%d", l3_latency_low)) begin
      l3_latency_high = l3_latency_low;
    end
    node = 9;
    trace = $test$plusargs("trace");
    watchdog_cycles = 60000;
    acycle = 0;
    a_in_reset = 1'b0;
    areset_start = 2;
    areset_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    reset_start = 2;
    reset_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    write_in_flight = 1'b0;
    read_in_flight = 1'b0;
    was_link_up = 1'b0;
    epoch_predicted = 1'b0;
    epoch_known = 1'b0;
    epoch_steps = 0;
    idle_request_credits = 0;
    epoch_before = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    ctl_awvalid = 1'b0;
    ctl_awaddr = '0;
    ctl_awprot = '0;
    ctl_wvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_bready = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_araddr = '0;
    ctl_arprot = '0;
    ctl_rready = 1'b0;
    if (test == "limits") begin
      req_out_slots = 2;
    end
    if (test == "misses") begin
      req_out_slots = 4;
    end
    if (test == "dat_starve") begin
      dat_out_slots = 1;
      dat_out_return_low = 1;
      dat_out_return_high = 3;
    end
    if (test == "random") begin
      rsp_out_slots = random_range(16, 24);
      dat_out_slots = random_range(16, 24);
      req_out_slots = random_range(3, 8);
      memory_response_limit = random_range(1, 4);
    end

    // both resets together, as at power-up
    if (test == "write_at_link_up") begin
      stimulus::write(stimulus::line_at(0, 77, 3500, 2), 16'(random32()));
    end
    repeat (8) axi_tick();
    rst_n = 1'b1;
    aresetn = 1'b1;
    reset_stop = cycle + 2;
    areset_stop = acycle + 2;
    while (!mesh_link_up || !judged) begin
      @(negedge clk);
      if (cycle > 2000) begin
        model.error("mesh_link_up never rose after power-up");
        finish_run_now();
      end
    end
    settle();

    // the stimulus does not depend on how long the power-up took
    random_state = mix64(64'(seed) ^ 64'h5EED_0001);

    foreach (tests[i]) begin
      test = tests[i];
      last_test = i == tests.size() - 1;
      run_test();
    end
  end

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "snoop": test_snoop();
      "misses": test_misses();
      "limits": test_limits();
      "one_slice": test_one_slice();
      "reset_clk": test_reset_clk();
      "reset_ctl": test_reset_ctl();
      "registers": test_registers();
      "ordering": test_ordering();
      "random": test_random();
      "queued_merges": test_queued_merges();
      "flush_reset": test_flush_reset();
      "hit_timing": test_hit_timing();
      "flush_race": test_flush_race();
      "dat_starve": test_dat_starve();
      "write_at_link_up": test_write_at_link_up();
      "late_response": test_late_response();
      "late_response_joint": test_late_response_joint();
      "short_reset": test_short_reset();
      "fetch_at_reset": test_fetch_at_reset();
      "owed_at_reset": test_owed_at_reset();
      "merge_fill_wait": test_merge_fill_wait();
      "miss_stream": test_miss_stream();
      default: begin
        model.error($sformatf("unknown test %s", test));
        finish_run_now();
      end
    endcase
  endtask

endmodule
