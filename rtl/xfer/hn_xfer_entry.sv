module hn_xfer_entry (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        alloc_take,
  input  logic        alloc_check,
  input  logic [11:0] alloc_id,
  input  logic [41:0] alloc_addr,
  input  logic [3:0]  alloc_key,
  input  logic [3:0]  alloc_mask,

  input  logic [3:0]  res_select,
  input  logic [3:0]  res_check,
  input  logic [63:0] res_tags,

  input  logic        snoop_take,
  input  logic [15:0] snoop_tags,
  input  logic [3:0]  snoop_granules,

  input  logic        line_take,
  input  logic [2:0]  line_snoops,
  input  logic        staged_take,
  input  logic        read_take,
  input  logic        sent_take,

  input  logic        resp_take,
  input  logic [15:0] resp_line_tags,
  input  logic        patch_take,
  input  logic [15:0] patch_granules,
  input  logic [63:0] fill_bus,
  input  logic        fetch_depart_take,

  input  logic        miss_take,
  input  logic        miss_join,
  input  logic [4:0]  miss_wait_on,
  input  logic        related_take,
  input  logic        fill_done_take,

  input  logic        pick_fill,
  input  logic        pick_fetch_merge,
  input  logic        pick_snoop_merge,
  input  logic        pick_lookup,
  input  logic [1:0]  pick_merge_line,

  input  logic        wake_valid,
  input  logic [4:0]  wake_entry,
  input  logic        wake_take,
  input  logic        token_take,

  output logic        check,
  output logic [41:0] addr,
  output logic [11:0] id,
  output logic [3:0]  key,
  output logic [3:0]  mask,
  output logic [15:0] tags,
  output logic [3:0]  snoop_mask,
  output logic [63:0] fill_tags,
  output logic        token_pending,
  output logic        wake_pending,
  output logic        fetching,
  output logic        fill_done,
  output logic        refetch,
  output logic        tags_in,
  output logic        fill_request,
  output logic        fetch_merge_request,
  output logic [1:0]  fetch_merge_line,
  output logic        snoop_merge_request,
  output logic        lookup_request,
  output logic        read_ready,
  output logic        snoop_accept,
  output logic        line_accept,
  output logic        line_complete,
  output logic [3:0]  line_extra,
  output logic        resp_accept
);

  logic        busy;
  logic        line_in;
  logic        staged;
  logic        read_issued;
  logic        done;
  logic [3:0]  count;
  logic        snoop_merge_pending;
  logic        waiting;
  logic [4:0]  wait_on;
  logic        lookup_pending;
  logic        response_wait;
  logic        fill_ready;
  logic        fill_sent;
  logic [2:0]  related_writes;
  logic [3:0]  merge_lines;

  logic        busy_next;
  logic        token_pending_next;
  logic        tags_in_next;
  logic        line_in_next;
  logic        staged_next;
  logic        read_issued_next;
  logic        done_next;
  logic [3:0]  count_next;
  logic [3:0]  snoop_mask_next;
  logic        snoop_merge_pending_next;
  logic        waiting_next;
  logic        lookup_pending_next;
  logic        fetching_next;
  logic        response_wait_next;
  logic        refetch_next;
  logic        fill_ready_next;
  logic        fill_sent_next;
  logic        fill_done_next;
  logic [2:0]  related_writes_next;
  logic [3:0]  merge_lines_next;
  logic        wake_pending_next;

  // events taken by this entry
  logic        res_hit;
  logic        res_is_check;
  logic        res_hit_check;
  logic        res_hit_read;
  logic [15:0] res_line_tags;
  logic        snoop_hit;
  logic        line_hit;
  logic        resp_hit;
  logic        patch_hit;
  logic        base_take;
  logic [15:0] base_tags;
  logic        wake_hit;
  logic        fetch_complete;
  logic        free_now;
  logic [3:0]  merge_clear;
  logic [3:0]  patch_lines;

  always_comb begin
    res_line_tags = '0;
    for (int s = 0; s < 4; s++) begin
      res_line_tags = res_line_tags | (res_tags[16*s +: 16] & {16{res_select[s]}});
    end
  end

  assign res_hit = busy & (res_select != 4'd0);
  assign res_is_check = (res_select & res_check) != 4'd0;
  assign res_hit_check = res_hit & res_is_check;
  assign res_hit_read = res_hit & ~res_is_check & ~tags_in;
  assign snoop_hit = snoop_take & busy & ~check & (~line_in | (count != 4'd0));
  assign line_hit = line_take & busy & ~check & ~line_in;
  assign resp_hit = resp_take & response_wait;
  assign patch_hit = patch_take & fill_ready;
  assign base_take = res_hit_read | (resp_hit & ~tags_in);
  assign base_tags = res_hit_read ? res_line_tags : resp_line_tags;
  assign wake_hit = wake_valid & waiting & (wait_on == wake_entry);
  assign fetch_complete = fetching & fill_done & (related_writes == 3'd0) & (merge_lines == 4'd0);
  assign free_now = busy & done & ~fetching & ~snoop_merge_pending & ~wake_pending;

  // snoop responses counted before the line, owed after it
  logic [3:0] count_plus;
  logic [3:0] received;
  logic [3:0] owed;

  assign count_plus = (count == 4'hf) ? count : count + 4'd1;
  assign received = (snoop_hit & ~line_in) ? count_plus : count;
  assign owed = {1'b0, line_snoops};
  assign line_extra = (line_hit & (received > owed)) ? received - owed : 4'd0;
  assign line_complete = line_hit & tags_in & (count >= owed);

  // lines of the filled block patched by masked writes, merged again after the fill
  // so that the block ends up dirty
  always_comb begin
    fetch_merge_line = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (merge_lines[l]) begin
        fetch_merge_line = 2'(l);
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_patch_lines
    assign patch_lines[l] = patch_hit & (patch_granules[4*l +: 4] != 4'd0);
  end

  assign merge_clear = pick_fetch_merge ? (4'd1 << pick_merge_line) : 4'd0;

  // requests to the pickers
  assign read_ready = busy & line_in & staged & tags_in & (count == 4'd0) & ~read_issued;
  assign fill_request = fetching & fill_ready & ~fill_sent & (related_writes == 3'd0);
  assign fetch_merge_request = fill_sent & (merge_lines != 4'd0);
  assign snoop_merge_request = snoop_merge_pending & (~fetching | fill_sent);
  assign lookup_request = lookup_pending;
  assign snoop_accept = snoop_hit;
  assign line_accept = line_hit;
  assign resp_accept = resp_hit;

  // request fields
  logic gated_clk_fields;

  hn_clock_gate u_gate_fields (
    .clk(clk),
    .enable(alloc_take),
    .scan_en(scan_en),
    .gated_clk(gated_clk_fields)
  );

  always_ff @(posedge gated_clk_fields) begin
    check <= alloc_check;
    id <= alloc_id;
    addr <= alloc_addr;
    key <= alloc_key;
    mask <= alloc_mask;
  end

  // line tags, snoop granules win over the slice's or memory's
  logic gated_clk_tags;
  logic [15:0] tags_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (snoop_hit & snoop_granules[g]) begin
        tags_next[4*g +: 4] = snoop_tags[4*g +: 4];
      end else if (base_take & ~snoop_mask[g]) begin
        tags_next[4*g +: 4] = base_tags[4*g +: 4];
      end else begin
        tags_next[4*g +: 4] = tags[4*g +: 4];
      end
    end
  end

  hn_clock_gate u_gate_tags (
    .clk(clk),
    .enable(base_take | snoop_hit),
    .scan_en(scan_en),
    .gated_clk(gated_clk_tags)
  );

  always_ff @(posedge gated_clk_tags) begin
    tags <= tags_next;
  end

  // fetched block, patched per granule by later masked writes
  for (genvar g = 0; g < 16; g++) begin : g_fill
    logic gated_clk_fill;

    hn_clock_gate u_gate_fill (
      .clk(clk),
      .enable(resp_hit | (patch_hit & patch_granules[g])),
      .scan_en(scan_en),
      .gated_clk(gated_clk_fill)
    );

    logic [3:0] granule;

    always_ff @(posedge gated_clk_fill) begin
      granule <= fill_bus[4*g +: 4];
    end

    assign fill_tags[4*g +: 4] = granule;
  end

  // entry whose fetch this one waits for
  logic gated_clk_wait;

  hn_clock_gate u_gate_wait (
    .clk(clk),
    .enable(miss_take & miss_join),
    .scan_en(scan_en),
    .gated_clk(gated_clk_wait)
  );

  always_ff @(posedge gated_clk_wait) begin
    wait_on <= miss_wait_on;
  end

  // state
  always_comb begin
    busy_next = busy;
    token_pending_next = token_pending;
    tags_in_next = tags_in;
    line_in_next = line_in;
    staged_next = staged;
    read_issued_next = read_issued;
    done_next = done;
    count_next = count;
    snoop_mask_next = snoop_mask;
    snoop_merge_pending_next = snoop_merge_pending;
    waiting_next = waiting;
    lookup_pending_next = lookup_pending;
    fetching_next = fetching;
    response_wait_next = response_wait;
    refetch_next = refetch;
    fill_ready_next = fill_ready;
    fill_sent_next = fill_sent;
    fill_done_next = fill_done;
    related_writes_next = related_writes + 3'(related_take) - 3'(patch_take);
    merge_lines_next = (merge_lines & ~merge_clear) | patch_lines;
    wake_pending_next = wake_pending;

    if (alloc_take) begin
      busy_next = 1'b1;
      tags_in_next = 1'b0;
      line_in_next = 1'b0;
      staged_next = 1'b0;
      read_issued_next = 1'b0;
      done_next = 1'b0;
      count_next = 4'd0;
      snoop_mask_next = 4'd0;
      snoop_merge_pending_next = 1'b0;
      waiting_next = 1'b0;
      lookup_pending_next = 1'b0;
      fetching_next = 1'b0;
      response_wait_next = 1'b0;
      refetch_next = 1'b0;
      fill_ready_next = 1'b0;
      fill_sent_next = 1'b0;
      fill_done_next = 1'b0;
      related_writes_next = 3'd0;
      merge_lines_next = 4'd0;
      wake_pending_next = 1'b0;
    end

    if (free_now) begin
      busy_next = 1'b0;
      token_pending_next = 1'b1;
    end

    if (token_take) begin
      token_pending_next = 1'b0;
    end

    if (base_take | resp_hit) begin
      tags_in_next = 1'b1;
    end

    if (res_hit_check | (resp_hit & check & ~tags_in) | sent_take) begin
      done_next = 1'b1;
    end

    if (line_hit) begin
      line_in_next = 1'b1;
      count_next = (owed > received) ? owed - received : 4'd0;
    end else if (snoop_hit & ~line_in) begin
      count_next = count_plus;
    end else if (snoop_hit) begin
      count_next = count - 4'd1;
    end

    if (snoop_hit) begin
      snoop_mask_next = snoop_mask | snoop_granules;
    end

    if (staged_take) begin
      staged_next = 1'b1;
    end

    if (read_take) begin
      read_issued_next = 1'b1;
    end

    if (sent_take) begin
      snoop_merge_pending_next = snoop_mask != 4'd0;
    end

    if (pick_snoop_merge) begin
      snoop_merge_pending_next = 1'b0;
    end

    if (miss_take & miss_join) begin
      waiting_next = 1'b1;
    end

    if (miss_take & ~miss_join) begin
      fetching_next = 1'b1;
    end

    if (wake_hit) begin
      waiting_next = 1'b0;
      lookup_pending_next = 1'b1;
    end

    if (pick_lookup) begin
      lookup_pending_next = 1'b0;
    end

    if (fetch_depart_take) begin
      response_wait_next = 1'b1;
    end

    // a masked write that left before the response makes the response stale
    if (patch_take & ~fill_ready & response_wait) begin
      refetch_next = 1'b1;
    end

    if (resp_hit) begin
      response_wait_next = 1'b0;
      refetch_next = 1'b0;
      fill_ready_next = ~refetch;
    end

    if (pick_fill) begin
      fill_sent_next = 1'b1;
    end

    if (fill_done_take) begin
      fill_done_next = 1'b1;
    end

    if (fetch_complete) begin
      fetching_next = 1'b0;
      fill_ready_next = 1'b0;
      fill_sent_next = 1'b0;
      fill_done_next = 1'b0;
      wake_pending_next = 1'b1;
    end

    if (wake_take) begin
      wake_pending_next = 1'b0;
    end
  end

  logic gated_clk_state;
  logic state_enable;

  assign state_enable = reset | alloc_take | free_now | token_take | base_take | resp_hit | res_hit_check
                      | sent_take | line_hit | snoop_hit | staged_take | read_take | pick_snoop_merge
                      | miss_take | wake_hit | pick_lookup | fetch_depart_take | patch_take | pick_fill
                      | fill_done_take | related_take | pick_fetch_merge | fetch_complete | wake_take;

  hn_clock_gate u_gate_state (
    .clk(clk),
    .enable(state_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk_state)
  );

  always_ff @(posedge gated_clk_state) begin
    if (reset) begin
      busy <= 1'b0;
      token_pending <= 1'b1;
      tags_in <= 1'b0;
      line_in <= 1'b0;
      staged <= 1'b0;
      read_issued <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
      snoop_mask <= 4'd0;
      snoop_merge_pending <= 1'b0;
      waiting <= 1'b0;
      lookup_pending <= 1'b0;
      fetching <= 1'b0;
      response_wait <= 1'b0;
      refetch <= 1'b0;
      fill_ready <= 1'b0;
      fill_sent <= 1'b0;
      fill_done <= 1'b0;
      related_writes <= 3'd0;
      merge_lines <= 4'd0;
      wake_pending <= 1'b0;
    end else begin
      busy <= busy_next;
      token_pending <= token_pending_next;
      tags_in <= tags_in_next;
      line_in <= line_in_next;
      staged <= staged_next;
      read_issued <= read_issued_next;
      done <= done_next;
      count <= count_next;
      snoop_mask <= snoop_mask_next;
      snoop_merge_pending <= snoop_merge_pending_next;
      waiting <= waiting_next;
      lookup_pending <= lookup_pending_next;
      fetching <= fetching_next;
      response_wait <= response_wait_next;
      refetch <= refetch_next;
      fill_ready <= fill_ready_next;
      fill_sent <= fill_sent_next;
      fill_done <= fill_done_next;
      related_writes <= related_writes_next;
      merge_lines <= merge_lines_next;
      wake_pending <= wake_pending_next;
    end
  end

endmodule
