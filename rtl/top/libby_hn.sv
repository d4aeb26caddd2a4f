module libby_hn (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic scan_en,
  input  logic [6:0] scan_in,
  output logic [6:0] scan_out,

  input  logic mesh_req_in_vld,
  input  logic mesh_req_in_op,
  input  logic [11:0] mesh_req_in_id,
  input  logic [41:0] mesh_req_in_addr,
  input  logic [3:0] mesh_req_in_key,
  input  logic [3:0] mesh_req_in_mask,
  output logic mesh_req_in_crd,

  input  logic mesh_snp_in_vld,
  input  logic [6:0] mesh_snp_in_entry,
  input  logic [15:0] mesh_snp_in_tags,
  input  logic [3:0] mesh_snp_in_mask,
  output logic mesh_snp_in_crd,

  input  logic mesh_rsp_in_vld,
  input  logic [6:0] mesh_rsp_in_entry,
  input  logic [63:0] mesh_rsp_in_tags,
  output logic mesh_rsp_in_crd,

  input  logic mesh_dat_in_vld,
  input  logic [41:0] mesh_dat_in_addr,
  input  logic [527:0] mesh_dat_in_flit,
  output logic mesh_dat_in_crd,

  output logic mesh_req_out_vld,
  output logic [1:0] mesh_req_out_op,
  output logic [6:0] mesh_req_out_entry,
  output logic [39:0] mesh_req_out_addr,
  output logic [63:0] mesh_req_out_tags,
  output logic [15:0] mesh_req_out_mask,
  input  logic mesh_req_out_crd,

  output logic mesh_rsp_out_vld,
  output logic [11:0] mesh_rsp_out_id,
  output logic mesh_rsp_out_pass,
  output logic [15:0] mesh_rsp_out_tags,
  input  logic mesh_rsp_out_crd,

  output logic mesh_dat_out_vld,
  output logic [11:0] mesh_dat_out_id,
  output logic [527:0] mesh_dat_out_flit,
  input  logic mesh_dat_out_crd,

  output logic mesh_link_up,

  output logic l3_cmd_valid,
  input  logic l3_cmd_ready,
  output logic [41:0] l3_cmd_addr,
  output logic [6:0] l3_cmd_entry,

  output logic l3_wr_valid,
  input  logic l3_wr_ready,
  output logic [41:0] l3_wr_addr,
  output logic [527:0] l3_wr_flit,

  input  logic l3_rd_valid,
  output logic l3_rd_ready,
  input  logic [6:0] l3_rd_entry,
  input  logic [2:0] l3_rd_snoops,
  input  logic [527:0] l3_rd_flit,

  input  logic ctl_awvalid,
  output logic ctl_awready,
  input  logic [11:0] ctl_awaddr,
  input  logic [2:0] ctl_awprot,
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
  input  logic [2:0] ctl_arprot,
  output logic ctl_rvalid,
  input  logic ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0] ctl_rresp
);

  // resets and epoch
  logic reset_synchronised;
  logic reset;
  logic areset;
  logic [1:0] epoch;
  logic link_up;

  hn_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset(reset_synchronised)
  );

  hn_reset_hold u_reset_hold (
    .clk(clk),
    .scan_en(scan_en),
    .reset_synchronised(reset_synchronised),
    .reset(reset)
  );

  hn_reset_sync u_areset_sync (
    .clk(aclk),
    .reset_n_async(aresetn),
    .reset(areset)
  );

  hn_epoch u_epoch (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .epoch(epoch)
  );

  // partition chain stages
  logic [6:2] partition_scan_in;
  logic [6:2] partition_scan_out;

  hn_scan_stage #(
    .WIDTH(5)
  ) u_scan_in_stage (
    .clk(clk),
    .data_in(scan_in[6:2]),
    .data_out(partition_scan_in)
  );

  hn_scan_stage #(
    .WIDTH(5)
  ) u_scan_out_stage (
    .clk(clk),
    .data_in(partition_scan_out),
    .data_out(scan_out[6:2])
  );

  // slice and tracker buses
  logic [3:0] lkp_valid;
  logic [3:0] lkp_check;
  logic [3:0][4:0] lkp_entry;
  logic [3:0][11:0] lkp_id;
  logic [3:0][7:0] lkp_set;
  logic [3:0][29:0] lkp_tag;
  logic [3:0][1:0] lkp_line;
  logic [3:0][3:0] lkp_key;
  logic [3:0][3:0] lkp_mask;
  logic [3:0] lkp_credit;
  logic [3:0] wrm_valid;
  logic [3:0][7:0] wrm_set;
  logic [3:0][29:0] wrm_tag;
  logic [3:0][1:0] wrm_line;
  logic [3:0][15:0] wrm_tags;
  logic [3:0] wrm_credit;
  logic [3:0] trk_valid;
  logic [1:0] trk_op;
  logic [4:0] trk_entry;
  logic [7:0] trk_set;
  logic [29:0] trk_tag;
  logic [1:0] trk_line;
  logic [3:0] trk_mask;
  logic [63:0] trk_tags;
  logic [3:0] trk_credit;
  logic [3:0] res_valid;
  logic [3:0] res_check;
  logic [3:0][4:0] res_entry;
  logic [3:0][11:0] res_id;
  logic [3:0] res_pass;
  logic [3:0][15:0] res_tags;
  logic [3:0] msg_valid;
  logic [3:0][1:0] msg_kind;
  logic [3:0][4:0] msg_entry;
  logic [3:0] msg_victim;
  logic [3:0][7:0] msg_set;
  logic [3:0][29:0] msg_tag;
  logic [3:0][63:0] msg_tags;
  logic [3:0][15:0] msg_mask;
  logic [3:0] msg_credit;
  logic flush_start;
  logic [3:0] flush_busy;
  logic [3:0] init_busy;

  logic tok_valid;
  logic [4:0] tok_entry;
  logic nrq_valid;
  logic nrq_check;
  logic [4:0] nrq_entry;
  logic [11:0] nrq_id;
  logic [41:0] nrq_addr;
  logic [3:0] nrq_key;
  logic [3:0] nrq_mask;
  logic snp_valid;
  logic [6:0] snp_entry;
  logic [15:0] snp_tags;
  logic [3:0] snp_mask;
  logic snp_credit;
  logic frs_valid;
  logic [6:0] frs_entry;
  logic [63:0] frs_tags;
  logic frs_credit;
  logic rd_valid;
  logic [6:0] rd_entry;
  logic [2:0] rd_snoops;
  logic [527:0] rd_flit;
  logic lo_valid;
  logic lo_credit;
  logic mrq_valid;
  logic mrq_credit;
  logic cmp_valid;
  logic [11:0] cmp_id;
  logic cmp_pass;
  logic [15:0] cmp_tags;
  logic writes_pending;
  logic ev_fetch;
  logic ev_writeback;
  logic ev_masked;
  logic ev_stray;
  logic ev_stale_line;
  logic ev_stale_fetch;

  // link state and mesh credits
  logic mesh_request_credit;
  logic mesh_write_credit;
  logic mesh_snoop_credit;
  logic mesh_fetch_credit;
  logic response_credit;

  hn_link_state u_link_state (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_busy(init_busy),
    .link_up(link_up)
  );

  hn_pulse_reg #(
    .WIDTH(3)
  ) u_mesh_credit_in (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_pulse({mesh_req_out_crd, mesh_rsp_out_crd, mesh_dat_out_crd} & {3{link_up}}),
    .out_pulse({mrq_credit, response_credit, lo_credit})
  );

  hn_credit_relay u_snp_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .credit_in(snp_credit),
    .credit_out(mesh_snoop_credit)
  );

  hn_credit_relay u_frs_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .credit_in(frs_credit),
    .credit_out(mesh_fetch_credit)
  );

  // request ingress
  logic request_valid;
  logic request_check;
  logic [11:0] request_id;
  logic [41:0] request_addr;
  logic [3:0] request_key;
  logic [3:0] request_mask;
  logic [4:0] token_entry;
  logic answer_sent;

  hn_ingress_reg #(
    .WIDTH(63)
  ) u_request_ingress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(mesh_req_in_vld & link_up),
    .in_data({mesh_req_in_op, mesh_req_in_id, mesh_req_in_addr, mesh_req_in_key, mesh_req_in_mask}),
    .out_valid(request_valid),
    .out_data({request_check, request_id, request_addr, request_key, request_mask})
  );

  hn_token_fifo u_token_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(tok_valid),
    .push_entry(tok_entry),
    .pop(request_valid),
    .head_entry(token_entry)
  );

  hn_request_credit u_request_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .token_arrive(tok_valid),
    .response_credit(response_credit),
    .lookup_credit(lkp_credit),
    .ingress_valid(request_valid),
    .ingress_check(request_check),
    .ingress_slice(request_addr[8:7]),
    .answer_sent(answer_sent),
    .mesh_req_in_crd(mesh_request_credit)
  );

  // request decode and stations
  logic [3:0][67:0] lookup_station;

  hn_steer #(
    .WIDTH(68)
  ) u_request_steer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(request_valid),
    .in_slice(request_addr[8:7]),
    .in_data({request_check, token_entry, request_id, request_addr, request_key, request_mask}),
    .decode_valid(nrq_valid),
    .decode_data({nrq_check, nrq_entry, nrq_id, nrq_addr, nrq_key, nrq_mask}),
    .station_valid(lkp_valid),
    .station_data(lookup_station)
  );

  for (genvar s = 0; s < 4; s++) begin : gen_lookup_fields
    logic [41:0] addr;

    assign addr = lookup_station[s][49:8];
    assign lkp_check[s] = lookup_station[s][67];
    assign lkp_entry[s] = lookup_station[s][66:62];
    assign lkp_id[s] = lookup_station[s][61:50];
    assign lkp_set[s] = addr[16:9];
    assign lkp_tag[s] = {addr[41:17], addr[6:2]};
    assign lkp_line[s] = addr[1:0];
    assign lkp_key[s] = lookup_station[s][7:4];
    assign lkp_mask[s] = lookup_station[s][3:0];
  end

  // write ingress
  logic write_valid;
  logic [41:0] write_addr;
  logic [527:0] write_flit;
  logic line_freed;

  hn_ingress_reg #(
    .WIDTH(570)
  ) u_write_ingress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(mesh_dat_in_vld & link_up),
    .in_data({mesh_dat_in_addr, mesh_dat_in_flit}),
    .out_valid(write_valid),
    .out_data({write_addr, write_flit})
  );

  hn_write_credit u_write_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .line_freed(line_freed),
    .merge_credit(wrm_credit),
    .ingress_valid(write_valid),
    .ingress_slice(write_addr[8:7]),
    .mesh_dat_in_crd(mesh_write_credit)
  );

  // merge decode and stations
  logic [3:0][57:0] merge_station;

  hn_steer #(
    .WIDTH(58)
  ) u_write_steer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(write_valid),
    .in_slice(write_addr[8:7]),
    .in_data({write_addr, write_flit[527:512]}),
    .decode_valid(),
    .decode_data(),
    .station_valid(wrm_valid),
    .station_data(merge_station)
  );

  for (genvar s = 0; s < 4; s++) begin : gen_merge_fields
    logic [41:0] addr;

    assign addr = merge_station[s][57:16];
    assign wrm_set[s] = addr[16:9];
    assign wrm_tag[s] = {addr[41:17], addr[6:2]};
    assign wrm_line[s] = addr[1:0];
    assign wrm_tags[s] = merge_station[s][15:0];
  end

  // tag slices
  hn_tag_slice u_slice0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[2]),
    .scan_out(partition_scan_out[2]),
    .lkp_valid(lkp_valid[0]),
    .lkp_check(lkp_check[0]),
    .lkp_entry(lkp_entry[0]),
    .lkp_id(lkp_id[0]),
    .lkp_set(lkp_set[0]),
    .lkp_tag(lkp_tag[0]),
    .lkp_line(lkp_line[0]),
    .lkp_key(lkp_key[0]),
    .lkp_mask(lkp_mask[0]),
    .lkp_credit(lkp_credit[0]),
    .wrm_valid(wrm_valid[0]),
    .wrm_set(wrm_set[0]),
    .wrm_tag(wrm_tag[0]),
    .wrm_line(wrm_line[0]),
    .wrm_tags(wrm_tags[0]),
    .wrm_credit(wrm_credit[0]),
    .trk_valid(trk_valid[0]),
    .trk_op(trk_op),
    .trk_entry(trk_entry),
    .trk_set(trk_set),
    .trk_tag(trk_tag),
    .trk_line(trk_line),
    .trk_mask(trk_mask),
    .trk_tags(trk_tags),
    .trk_credit(trk_credit[0]),
    .res_valid(res_valid[0]),
    .res_check(res_check[0]),
    .res_entry(res_entry[0]),
    .res_id(res_id[0]),
    .res_pass(res_pass[0]),
    .res_tags(res_tags[0]),
    .msg_valid(msg_valid[0]),
    .msg_kind(msg_kind[0]),
    .msg_entry(msg_entry[0]),
    .msg_victim(msg_victim[0]),
    .msg_set(msg_set[0]),
    .msg_tag(msg_tag[0]),
    .msg_tags(msg_tags[0]),
    .msg_mask(msg_mask[0]),
    .msg_credit(msg_credit[0]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[0]),
    .init_busy(init_busy[0])
  );

  hn_tag_slice u_slice1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[3]),
    .scan_out(partition_scan_out[3]),
    .lkp_valid(lkp_valid[1]),
    .lkp_check(lkp_check[1]),
    .lkp_entry(lkp_entry[1]),
    .lkp_id(lkp_id[1]),
    .lkp_set(lkp_set[1]),
    .lkp_tag(lkp_tag[1]),
    .lkp_line(lkp_line[1]),
    .lkp_key(lkp_key[1]),
    .lkp_mask(lkp_mask[1]),
    .lkp_credit(lkp_credit[1]),
    .wrm_valid(wrm_valid[1]),
    .wrm_set(wrm_set[1]),
    .wrm_tag(wrm_tag[1]),
    .wrm_line(wrm_line[1]),
    .wrm_tags(wrm_tags[1]),
    .wrm_credit(wrm_credit[1]),
    .trk_valid(trk_valid[1]),
    .trk_op(trk_op),
    .trk_entry(trk_entry),
    .trk_set(trk_set),
    .trk_tag(trk_tag),
    .trk_line(trk_line),
    .trk_mask(trk_mask),
    .trk_tags(trk_tags),
    .trk_credit(trk_credit[1]),
    .res_valid(res_valid[1]),
    .res_check(res_check[1]),
    .res_entry(res_entry[1]),
    .res_id(res_id[1]),
    .res_pass(res_pass[1]),
    .res_tags(res_tags[1]),
    .msg_valid(msg_valid[1]),
    .msg_kind(msg_kind[1]),
    .msg_entry(msg_entry[1]),
    .msg_victim(msg_victim[1]),
    .msg_set(msg_set[1]),
    .msg_tag(msg_tag[1]),
    .msg_tags(msg_tags[1]),
    .msg_mask(msg_mask[1]),
    .msg_credit(msg_credit[1]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[1]),
    .init_busy(init_busy[1])
  );

  hn_tag_slice u_slice2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[4]),
    .scan_out(partition_scan_out[4]),
    .lkp_valid(lkp_valid[2]),
    .lkp_check(lkp_check[2]),
    .lkp_entry(lkp_entry[2]),
    .lkp_id(lkp_id[2]),
    .lkp_set(lkp_set[2]),
    .lkp_tag(lkp_tag[2]),
    .lkp_line(lkp_line[2]),
    .lkp_key(lkp_key[2]),
    .lkp_mask(lkp_mask[2]),
    .lkp_credit(lkp_credit[2]),
    .wrm_valid(wrm_valid[2]),
    .wrm_set(wrm_set[2]),
    .wrm_tag(wrm_tag[2]),
    .wrm_line(wrm_line[2]),
    .wrm_tags(wrm_tags[2]),
    .wrm_credit(wrm_credit[2]),
    .trk_valid(trk_valid[2]),
    .trk_op(trk_op),
    .trk_entry(trk_entry),
    .trk_set(trk_set),
    .trk_tag(trk_tag),
    .trk_line(trk_line),
    .trk_mask(trk_mask),
    .trk_tags(trk_tags),
    .trk_credit(trk_credit[2]),
    .res_valid(res_valid[2]),
    .res_check(res_check[2]),
    .res_entry(res_entry[2]),
    .res_id(res_id[2]),
    .res_pass(res_pass[2]),
    .res_tags(res_tags[2]),
    .msg_valid(msg_valid[2]),
    .msg_kind(msg_kind[2]),
    .msg_entry(msg_entry[2]),
    .msg_victim(msg_victim[2]),
    .msg_set(msg_set[2]),
    .msg_tag(msg_tag[2]),
    .msg_tags(msg_tags[2]),
    .msg_mask(msg_mask[2]),
    .msg_credit(msg_credit[2]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[2]),
    .init_busy(init_busy[2])
  );

  hn_tag_slice u_slice3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[5]),
    .scan_out(partition_scan_out[5]),
    .lkp_valid(lkp_valid[3]),
    .lkp_check(lkp_check[3]),
    .lkp_entry(lkp_entry[3]),
    .lkp_id(lkp_id[3]),
    .lkp_set(lkp_set[3]),
    .lkp_tag(lkp_tag[3]),
    .lkp_line(lkp_line[3]),
    .lkp_key(lkp_key[3]),
    .lkp_mask(lkp_mask[3]),
    .lkp_credit(lkp_credit[3]),
    .wrm_valid(wrm_valid[3]),
    .wrm_set(wrm_set[3]),
    .wrm_tag(wrm_tag[3]),
    .wrm_line(wrm_line[3]),
    .wrm_tags(wrm_tags[3]),
    .wrm_credit(wrm_credit[3]),
    .trk_valid(trk_valid[3]),
    .trk_op(trk_op),
    .trk_entry(trk_entry),
    .trk_set(trk_set),
    .trk_tag(trk_tag),
    .trk_line(trk_line),
    .trk_mask(trk_mask),
    .trk_tags(trk_tags),
    .trk_credit(trk_credit[3]),
    .res_valid(res_valid[3]),
    .res_check(res_check[3]),
    .res_entry(res_entry[3]),
    .res_id(res_id[3]),
    .res_pass(res_pass[3]),
    .res_tags(res_tags[3]),
    .msg_valid(msg_valid[3]),
    .msg_kind(msg_kind[3]),
    .msg_entry(msg_entry[3]),
    .msg_victim(msg_victim[3]),
    .msg_set(msg_set[3]),
    .msg_tag(msg_tag[3]),
    .msg_tags(msg_tags[3]),
    .msg_mask(msg_mask[3]),
    .msg_credit(msg_credit[3]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[3]),
    .init_busy(init_busy[3])
  );

  // snoop and fetch responses into hn_xfer
  hn_ingress_reg #(
    .WIDTH(27)
  ) u_snp_ingress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(mesh_snp_in_vld & link_up),
    .in_data({mesh_snp_in_entry, mesh_snp_in_tags, mesh_snp_in_mask}),
    .out_valid(snp_valid),
    .out_data({snp_entry, snp_tags, snp_mask})
  );

  hn_ingress_reg #(
    .WIDTH(71)
  ) u_frs_ingress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(mesh_rsp_in_vld & link_up),
    .in_data({mesh_rsp_in_entry, mesh_rsp_in_tags}),
    .out_valid(frs_valid),
    .out_data({frs_entry, frs_tags})
  );

  // lines read from the L3
  hn_ingress_reg #(
    .WIDTH(538)
  ) u_read_ingress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(l3_rd_valid & ~reset),
    .in_data({l3_rd_entry, l3_rd_snoops, l3_rd_flit}),
    .out_valid(rd_valid),
    .out_data({rd_entry, rd_snoops, rd_flit})
  );

  // transfer partition
  hn_xfer u_xfer (
    .clk(clk),
    .reset(reset),
    .areset(areset),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[6]),
    .scan_out(partition_scan_out[6]),
    .epoch(epoch),
    .tok_valid(tok_valid),
    .tok_entry(tok_entry),
    .nrq_valid(nrq_valid),
    .nrq_check(nrq_check),
    .nrq_entry(nrq_entry),
    .nrq_id(nrq_id),
    .nrq_addr(nrq_addr),
    .nrq_key(nrq_key),
    .nrq_mask(nrq_mask),
    .res_valid(res_valid),
    .res_check(res_check),
    .res_entry(res_entry),
    .res_pass(res_pass),
    .res_tags(res_tags),
    .msg_valid(msg_valid),
    .msg_kind(msg_kind),
    .msg_entry(msg_entry),
    .msg_victim(msg_victim),
    .msg_set(msg_set),
    .msg_tag(msg_tag),
    .msg_tags(msg_tags),
    .msg_mask(msg_mask),
    .msg_credit(msg_credit),
    .trk_valid(trk_valid),
    .trk_op(trk_op),
    .trk_entry(trk_entry),
    .trk_set(trk_set),
    .trk_tag(trk_tag),
    .trk_line(trk_line),
    .trk_mask(trk_mask),
    .trk_tags(trk_tags),
    .trk_credit(trk_credit),
    .snp_valid(snp_valid),
    .snp_entry(snp_entry),
    .snp_tags(snp_tags),
    .snp_mask(snp_mask),
    .snp_credit(snp_credit),
    .frs_valid(frs_valid),
    .frs_entry(frs_entry),
    .frs_tags(frs_tags),
    .frs_credit(frs_credit),
    .rd_valid(rd_valid),
    .rd_entry(rd_entry),
    .rd_snoops(rd_snoops),
    .rd_flit(rd_flit),
    .lo_valid(lo_valid),
    .lo_id(mesh_dat_out_id),
    .lo_flit(mesh_dat_out_flit),
    .lo_credit(lo_credit),
    .mrq_valid(mrq_valid),
    .mrq_op(mesh_req_out_op),
    .mrq_entry(mesh_req_out_entry),
    .mrq_addr(mesh_req_out_addr),
    .mrq_tags(mesh_req_out_tags),
    .mrq_mask(mesh_req_out_mask),
    .mrq_credit(mrq_credit),
    .cmp_valid(cmp_valid),
    .cmp_id(cmp_id),
    .cmp_pass(cmp_pass),
    .cmp_tags(cmp_tags),
    .writes_pending(writes_pending),
    .ev_fetch(ev_fetch),
    .ev_writeback(ev_writeback),
    .ev_masked(ev_masked),
    .ev_stray(ev_stray),
    .ev_stale_line(ev_stale_line),
    .ev_stale_fetch(ev_stale_fetch)
  );

  // answer path, edges 7 to 9
  logic select_valid;
  logic [28:0] select_answer;
  logic answer_valid;
  logic check_failed;

  hn_rsp_arbiter u_rsp_arbiter (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_check(res_check),
    .res_id(res_id),
    .res_pass(res_pass),
    .res_tags(res_tags),
    .cmp_valid(cmp_valid),
    .cmp_id(cmp_id),
    .cmp_pass(cmp_pass),
    .cmp_tags(cmp_tags),
    .select_valid(select_valid),
    .select_answer(select_answer)
  );

  hn_rsp_egress u_rsp_egress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .select_valid(select_valid),
    .select_answer(select_answer),
    .answer_sent(answer_sent),
    .check_failed(check_failed),
    .mesh_rsp_out_vld(answer_valid),
    .mesh_rsp_out_id(mesh_rsp_out_id),
    .mesh_rsp_out_pass(mesh_rsp_out_pass),
    .mesh_rsp_out_tags(mesh_rsp_out_tags)
  );

  // L3 command and write queues
  logic command_valid;
  logic [31:0][41:0] command_entry_addr;
  logic [31:0] command_entry_waiting;
  logic [5:0] command_push_count;
  logic [5:0] command_accept_count;
  logic [7:0][41:0] write_entry_addr;
  logic [7:0] write_entry_waiting;
  logic [5:0] write_push_count;
  logic [5:0] write_accept_count;
  logic l3_write_valid;

  // one command entry for each tracker entry, so READs never wait at ingress
  // for the L3
  hn_l3_queue #(
    .DEPTH(32),
    .PAYLOAD_WIDTH(7),
    .OTHER_DEPTH(8),
    .OTHER_PUSH_OLDER(1'b0)
  ) u_command_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(nrq_valid & ~nrq_check),
    .push_addr(nrq_addr),
    .push_payload({epoch, nrq_entry}),
    .entry_addr(command_entry_addr),
    .entry_waiting(command_entry_waiting),
    .push_count(command_push_count),
    .accept_count(command_accept_count),
    .other_push_valid(write_valid),
    .other_push_addr(write_addr),
    .other_entry_addr(write_entry_addr),
    .other_entry_waiting(write_entry_waiting),
    .other_push_count(write_push_count),
    .other_accept_count(write_accept_count),
    .out_valid(command_valid),
    .out_addr(l3_cmd_addr),
    .out_payload(l3_cmd_entry),
    .out_ready(l3_cmd_ready),
    .freed()
  );

  // a write pushed in the same cycle as a command entered the mesh one
  // cycle after that READ, because the READ passes the decode first
  hn_l3_queue #(
    .DEPTH(8),
    .PAYLOAD_WIDTH(528),
    .OTHER_DEPTH(32),
    .OTHER_PUSH_OLDER(1'b1)
  ) u_write_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(write_valid),
    .push_addr(write_addr),
    .push_payload(write_flit),
    .entry_addr(write_entry_addr),
    .entry_waiting(write_entry_waiting),
    .push_count(write_push_count),
    .accept_count(write_accept_count),
    .other_push_valid(nrq_valid & ~nrq_check),
    .other_push_addr(nrq_addr),
    .other_entry_addr(command_entry_addr),
    .other_entry_waiting(command_entry_waiting),
    .other_push_count(command_push_count),
    .other_accept_count(command_accept_count),
    .out_valid(l3_write_valid),
    .out_addr(l3_wr_addr),
    .out_payload(l3_wr_flit),
    .out_ready(l3_wr_ready),
    .freed(line_freed)
  );

  // control registers
  logic flush_request;
  logic [7:0] counter_clear;
  logic [3:0] status;
  logic [7:0][31:0] counter_value;

  hn_ctl_axi u_ctl_axi (
    .aclk(aclk),
    .areset(areset),
    .scan_en(scan_en),
    .ctl_awvalid(ctl_awvalid),
    .ctl_awready(ctl_awready),
    .ctl_awaddr(ctl_awaddr),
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
    .ctl_rvalid(ctl_rvalid),
    .ctl_rready(ctl_rready),
    .ctl_rdata(ctl_rdata),
    .ctl_rresp(ctl_rresp),
    .status(status),
    .counter_value(counter_value),
    .flush_request(flush_request),
    .counter_clear(counter_clear)
  );

  hn_ctl_status u_ctl_status (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush_request(flush_request),
    .counter_clear(counter_clear),
    .link_up(link_up),
    .init_busy(init_busy),
    .flush_busy(flush_busy),
    .writes_pending(writes_pending),
    .request_event(request_valid),
    .write_event(write_valid),
    .fetch_event(ev_fetch),
    .check_fail_event(check_failed),
    .stray_event(ev_stray),
    .stale_line_event(ev_stale_line),
    .stale_fetch_event(ev_stale_fetch),
    .writeback_event(ev_writeback),
    .masked_event(ev_masked),
    .flush_start(flush_start),
    .status(status),
    .counter_value(counter_value)
  );

  // valid, credit and ready outputs drop with the synchroniser, one edge
  // before the registers behind them are cleared
  assign mesh_req_in_crd = mesh_request_credit & ~reset;
  assign mesh_snp_in_crd = mesh_snoop_credit & ~reset;
  assign mesh_rsp_in_crd = mesh_fetch_credit & ~reset;
  assign mesh_dat_in_crd = mesh_write_credit & ~reset;
  assign mesh_req_out_vld = mrq_valid & ~reset;
  assign mesh_rsp_out_vld = answer_valid & ~reset;
  assign mesh_dat_out_vld = lo_valid & ~reset;
  assign mesh_link_up = link_up & ~reset;
  assign l3_cmd_valid = command_valid & ~reset;
  assign l3_wr_valid = l3_write_valid & ~reset;
  assign l3_rd_ready = ~reset;

  // the top's own chains are stitched by the flow
  assign scan_out[1:0] = 2'b00;

endmodule
