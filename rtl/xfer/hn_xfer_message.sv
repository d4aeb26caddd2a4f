module hn_xfer_message #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [3:0]            msg_valid,
  input  logic [7:0]            msg_kind,
  input  logic [19:0]           msg_entry,
  input  logic [3:0]            msg_victim,
  input  logic [31:0]           msg_set,
  input  logic [119:0]          msg_tag,
  input  logic [255:0]          msg_tags,
  input  logic [63:0]           msg_mask,

  output logic [3:0]            arrive_valid,
  output logic [7:0]            arrive_kind,
  output logic [19:0]           arrive_entry,
  output logic [3:0]            arrive_victim,
  output logic [31:0]           arrive_set,
  output logic [119:0]          arrive_tag,
  output logic [255:0]          arrive_tags,
  output logic [63:0]           arrive_mask,
  input  logic [7:0]            arrive_slot,
  input  logic [7:0]            arrive_victim_slot,

  output logic [1:0]            read_slice,
  output logic                  read_victim_slot,
  output logic [1:0]            read_index,
  input  logic [1:0]            read_kind,
  input  logic [4:0]            read_entry,
  input  logic                  read_victim,

  output logic                  address_write_valid,
  output logic [1:0]            address_write_slice,
  output logic [1:0]            address_write_index,
  output logic [7:0]            address_write_set,
  output logic [29:0]           address_write_tag,

  output logic                  query_valid,
  output logic [39:0]           query_block,
  input  logic [ENTRIES-1:0]    cam_match,

  input  logic [ENTRIES*42-1:0] entry_addr,
  input  logic [ENTRIES*16-1:0] entry_tags,
  input  logic [ENTRIES*4-1:0]  entry_snoop_mask,
  input  logic [ENTRIES-1:0]    fetching,
  input  logic [ENTRIES-1:0]    merge_ready,
  input  logic [3:0]            credit_ok,

  output logic                  command_valid,
  output logic [1:0]            command_slice,
  output logic                  command_victim_slot,
  output logic [1:0]            command_index,
  output logic [2:0]            command_action,

  output logic [ENTRIES-1:0]    miss_take,
  output logic                  miss_join,
  output logic [4:0]            miss_owner,
  output logic [ENTRIES-1:0]    join_take,
  output logic [ENTRIES-1:0]    fill_done_take,

  output logic [ENTRIES-1:0]    merge_pick,
  output logic [ENTRIES-1:0]    merge_done_take,
  output logic [ENTRIES-1:0]    merge_sent_take,
  output logic                  merge_send,
  output logic [4:0]            merge_entry,
  output logic [39:0]           merge_block,
  output logic [1:0]            merge_line,
  output logic [15:0]           merge_tags,
  output logic [3:0]            merge_mask
);

  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_FILL_DONE = 2'd3;

  localparam logic [2:0] COMMAND_FREE = 3'd0;
  localparam logic [2:0] COMMAND_FETCH = 3'd1;
  localparam logic [2:0] COMMAND_WRITE = 3'd2;
  localparam logic [2:0] COMMAND_VICTIM = 3'd3;
  localparam logic [2:0] COMMAND_RELEASE = 3'd4;

  // port registers and the order of arrival in each slice
  logic [3:0]  fifo_ready;
  logic [3:0]  fifo_pop;
  logic [11:0] fifo_head;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic         valid_q;
    logic [1:0]   kind_q;
    logic [4:0]   entry_q;
    logic         victim_q;
    logic [7:0]   set_q;
    logic [29:0]  tag_q;
    logic [63:0]  tags_q;
    logic [15:0]  mask_q;
    logic         gated_clk_valid;
    logic         gated_clk_data;

    hn_clock_gate u_gate_valid (
      .clk(clk),
      .enable(reset | msg_valid[s] | valid_q),
      .scan_en(scan_en),
      .gated_clk(gated_clk_valid)
    );

    always_ff @(posedge gated_clk_valid) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= msg_valid[s];
      end
    end

    hn_clock_gate u_gate_data (
      .clk(clk),
      .enable(msg_valid[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk_data)
    );

    always_ff @(posedge gated_clk_data) begin
      kind_q <= msg_kind[2*s +: 2];
      entry_q <= msg_entry[5*s +: 5];
      victim_q <= msg_victim[s];
      set_q <= msg_set[8*s +: 8];
      tag_q <= msg_tag[30*s +: 30];
      tags_q <= msg_tags[64*s +: 64];
      mask_q <= msg_mask[16*s +: 16];
    end

    assign arrive_valid[s] = valid_q;
    assign arrive_kind[2*s +: 2] = kind_q;
    assign arrive_entry[5*s +: 5] = entry_q;
    assign arrive_victim[s] = victim_q;
    assign arrive_set[8*s +: 8] = set_q;
    assign arrive_tag[30*s +: 30] = tag_q;
    assign arrive_tags[64*s +: 64] = tags_q;
    assign arrive_mask[16*s +: 16] = mask_q;

    // holder of each message, in order of arrival
    logic [2:0]  elements [0:7];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic [2:0]  element;
    logic        gated_clk_fifo;
    logic        gated_clk_elements;

    assign element = (kind_q == KIND_FILL_DONE) ? {1'b1, arrive_victim_slot[2*s +: 2]} : {1'b0, arrive_slot[2*s +: 2]};

    hn_clock_gate u_gate_fifo (
      .clk(clk),
      .enable(reset | valid_q | fifo_pop[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk_fifo)
    );

    always_ff @(posedge gated_clk_fifo) begin
      if (reset) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 4'd0;
      end else begin
        write_pointer <= write_pointer + 3'(valid_q);
        read_pointer <= read_pointer + 3'(fifo_pop[s]);
        count <= count + 4'(valid_q) - 4'(fifo_pop[s]);
      end
    end

    hn_clock_gate u_gate_elements (
      .clk(clk),
      .enable(valid_q),
      .scan_en(scan_en),
      .gated_clk(gated_clk_elements)
    );

    always_ff @(posedge gated_clk_elements) begin
      elements[write_pointer] <= element;
    end

    assign fifo_ready[s] = count != 4'd0;
    assign fifo_head[3*s +: 3] = elements[read_pointer];
  end

  // slices in turn
  logic [1:0] turn;
  logic [1:0] pick_slice;
  logic       message_any;

  always_comb begin
    pick_slice = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (fifo_ready[2'(turn + 2'(i))]) begin
        pick_slice = 2'(turn + 2'(i));
      end
    end
  end

  assign message_any = fifo_ready != 4'd0;

  // snoop merges to be checked against outstanding fetches of their block
  logic [ENTRIES-1:0] merge_grant;
  logic [4:0]         merge_grant_index;
  logic               merge_any;
  logic               merge_turn;
  logic               take_merge;
  logic               take_message;

  assign merge_any = merge_ready != '0;
  assign take_merge = merge_any & (~message_any | merge_turn);
  assign take_message = message_any & ~take_merge;
  assign fifo_pop = take_message ? (4'd1 << pick_slice) : 4'd0;
  assign merge_pick = merge_grant & {ENTRIES{take_merge}};

  // entries above the last one checked go first, so that a merge waiting for a fill does not hold
  // back the others
  logic [4:0]         merge_last;
  logic [ENTRIES-1:0] merge_above;
  logic [ENTRIES-1:0] merge_upper_grant;
  logic [ENTRIES-1:0] merge_lower_grant;
  logic               gated_clk_last;

  assign merge_above[0] = 1'b0;

  for (genvar e = 1; e < ENTRIES; e++) begin : g_above
    assign merge_above[e] = 5'(e) > merge_last;
  end

  hn_xfer_pick_first #(
    .WIDTH(ENTRIES)
  ) u_pick_merge_upper (
    .request(merge_ready & merge_above),
    .grant(merge_upper_grant)
  );

  hn_xfer_pick_first #(
    .WIDTH(ENTRIES)
  ) u_pick_merge_lower (
    .request(merge_ready),
    .grant(merge_lower_grant)
  );

  assign merge_grant = ((merge_ready & merge_above) != '0) ? merge_upper_grant : merge_lower_grant;

  hn_clock_gate u_gate_last (
    .clk(clk),
    .enable(reset | take_merge),
    .scan_en(scan_en),
    .gated_clk(gated_clk_last)
  );

  always_ff @(posedge gated_clk_last) begin
    if (reset) begin
      merge_last <= 5'd0;
    end else begin
      merge_last <= merge_grant_index;
    end
  end

  hn_xfer_encode #(
    .WIDTH(ENTRIES),
    .BITS(5)
  ) u_encode_merge (
    .onehot(merge_grant),
    .index(merge_grant_index)
  );

  // messages and merges take turns when both wait
  logic gated_clk_turn;

  hn_clock_gate u_gate_turn (
    .clk(clk),
    .enable(reset | take_message | take_merge),
    .scan_en(scan_en),
    .gated_clk(gated_clk_turn)
  );

  always_ff @(posedge gated_clk_turn) begin
    if (reset) begin
      turn <= 2'd0;
      merge_turn <= 1'b0;
    end else begin
      if (take_message) begin
        turn <= pick_slice + 2'd1;
      end
      merge_turn <= message_any & merge_any & ~merge_turn;
    end
  end

  // first stage: read the holder
  logic       first_valid;
  logic       first_merge;
  logic [4:0] first_entry;
  logic       gated_clk_first_valid;
  logic       gated_clk_first;

  hn_clock_gate u_gate_first_valid (
    .clk(clk),
    .enable(reset | take_message | take_merge | first_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_first_valid)
  );

  always_ff @(posedge gated_clk_first_valid) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= take_message | take_merge;
    end
  end

  hn_clock_gate u_gate_first (
    .clk(clk),
    .enable(take_message | take_merge),
    .scan_en(scan_en),
    .gated_clk(gated_clk_first)
  );

  always_ff @(posedge gated_clk_first) begin
    first_merge <= take_merge;
    first_entry <= merge_grant_index;
    read_slice <= pick_slice;
    {read_victim_slot, read_index} <= fifo_head[3*pick_slice +: 3];
  end

  // second stage: block address of the entry
  logic        second_valid;
  logic        second_merge;
  logic [1:0]  second_slice;
  logic        second_victim_slot;
  logic [1:0]  second_index;
  logic [1:0]  second_kind;
  logic [4:0]  second_entry;
  logic        second_victim;
  logic        gated_clk_second_valid;
  logic        gated_clk_second;

  hn_clock_gate u_gate_second_valid (
    .clk(clk),
    .enable(reset | first_valid | second_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_second_valid)
  );

  always_ff @(posedge gated_clk_second_valid) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  hn_clock_gate u_gate_second (
    .clk(clk),
    .enable(first_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_second)
  );

  always_ff @(posedge gated_clk_second) begin
    second_merge <= first_merge;
    second_slice <= read_slice;
    second_victim_slot <= read_victim_slot;
    second_index <= read_index;
    second_kind <= read_kind;
    second_entry <= first_merge ? first_entry : read_entry;
    second_victim <= read_victim;
  end

  logic [ENTRIES-1:0]    second_select;
  logic [ENTRIES*40-1:0] entry_block;
  logic [39:0]           block;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_block
    assign second_select[e] = second_entry == 5'(e);
    assign entry_block[40*e +: 40] = entry_addr[42*e+2 +: 40];
  end

  hn_xfer_select #(
    .WIDTH(40),
    .COUNT(ENTRIES)
  ) u_select_block (
    .select(second_select),
    .data(entry_block),
    .result(block)
  );

  // third stage: compare with the entries
  logic        third_valid;
  logic        third_merge;
  logic [1:0]  third_slice;
  logic        third_victim_slot;
  logic [1:0]  third_index;
  logic [1:0]  third_kind;
  logic [4:0]  third_entry;
  logic        third_victim;
  logic        third_miss;
  logic        gated_clk_third_valid;
  logic        gated_clk_third;

  hn_clock_gate u_gate_third_valid (
    .clk(clk),
    .enable(reset | second_valid | third_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_third_valid)
  );

  always_ff @(posedge gated_clk_third_valid) begin
    if (reset) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  hn_clock_gate u_gate_third (
    .clk(clk),
    .enable(second_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_third)
  );

  always_ff @(posedge gated_clk_third) begin
    third_merge <= second_merge;
    third_slice <= second_slice;
    third_victim_slot <= second_victim_slot;
    third_index <= second_index;
    third_kind <= second_kind;
    third_entry <= second_entry;
    third_victim <= second_victim;
    query_block <= block;
  end

  assign third_miss = ~third_merge & ~third_victim_slot & (third_kind == KIND_MISS);
  assign query_valid = third_valid & (third_miss | third_merge);

  // a miss's slot takes the block address of its entry, before the fetch is queued
  assign address_write_valid = third_valid & third_miss;
  assign address_write_slice = third_slice;
  assign address_write_index = third_index;
  assign address_write_set = query_block[14:7];
  assign address_write_tag = {query_block[39:15], query_block[4:0]};

  // a merge's line, tags and granules
  logic [ENTRIES-1:0]    third_select;
  logic [ENTRIES*22-1:0] entry_merge;
  logic [21:0]           merge_fields;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_merge
    assign third_select[e] = third_entry == 5'(e);
    assign entry_merge[22*e +: 22] = {entry_addr[42*e +: 2], entry_tags[16*e +: 16], entry_snoop_mask[4*e +: 4]};
  end

  hn_xfer_select #(
    .WIDTH(22),
    .COUNT(ENTRIES)
  ) u_select_merge (
    .select(third_select),
    .data(entry_merge),
    .result(merge_fields)
  );

  // fourth stage: apply, with the state of the entries as it is now
  logic        fourth_valid;
  logic        fourth_merge;
  logic [1:0]  fourth_slice;
  logic        fourth_victim_slot;
  logic [1:0]  fourth_index;
  logic [1:0]  fourth_kind;
  logic [4:0]  fourth_entry;
  logic        fourth_victim;
  logic        gated_clk_fourth_valid;
  logic        gated_clk_fourth;

  hn_clock_gate u_gate_fourth_valid (
    .clk(clk),
    .enable(reset | third_valid | fourth_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_fourth_valid)
  );

  always_ff @(posedge gated_clk_fourth_valid) begin
    if (reset) begin
      fourth_valid <= 1'b0;
    end else begin
      fourth_valid <= third_valid;
    end
  end

  hn_clock_gate u_gate_fourth (
    .clk(clk),
    .enable(third_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_fourth)
  );

  always_ff @(posedge gated_clk_fourth) begin
    fourth_merge <= third_merge;
    fourth_slice <= third_slice;
    fourth_victim_slot <= third_victim_slot;
    fourth_index <= third_index;
    fourth_kind <= third_kind;
    fourth_entry <= third_entry;
    fourth_victim <= third_victim;
    merge_block <= query_block;
    {merge_line, merge_tags, merge_mask} <= merge_fields;
  end

  logic [ENTRIES-1:0] fourth_select;
  logic [ENTRIES-1:0] join_match;
  logic               message;
  logic               miss;
  logic               fill_done;
  logic               merge;
  logic               merge_blocked;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_select
    assign fourth_select[e] = fourth_entry == 5'(e);
  end

  assign message = fourth_valid & ~fourth_merge;
  assign miss = message & ~fourth_victim_slot & (fourth_kind == KIND_MISS);
  assign fill_done = message & fourth_victim_slot;
  assign merge = fourth_valid & fourth_merge;

  // at most one entry fetches a block
  assign join_match = cam_match & fetching & ~fourth_select;

  hn_xfer_encode #(
    .WIDTH(ENTRIES),
    .BITS(5)
  ) u_encode_join (
    .onehot(join_match),
    .index(miss_owner)
  );

  assign miss_take = fourth_select & {ENTRIES{miss}};
  assign miss_join = join_match != '0;
  assign join_take = join_match & {ENTRIES{miss}};
  assign fill_done_take = fourth_select & {ENTRIES{fill_done}};

  // a merge waits while its block's fetch is outstanding, its own included
  assign merge_blocked = (cam_match & fetching) != '0;
  assign merge_send = merge & ~merge_blocked & credit_ok[merge_block[6:5]];
  assign merge_entry = fourth_entry;
  assign merge_done_take = fourth_select & {ENTRIES{merge}};
  assign merge_sent_take = fourth_select & {ENTRIES{merge_send}};

  // commands to the request queues
  assign command_valid = message;
  assign command_slice = fourth_slice;
  assign command_victim_slot = fourth_victim_slot;
  assign command_index = fourth_index;

  always_comb begin
    if (fourth_victim_slot) begin
      command_action = fourth_victim ? COMMAND_VICTIM : COMMAND_RELEASE;
    end else if (fourth_kind == KIND_MISS) begin
      command_action = miss_join ? COMMAND_FREE : COMMAND_FETCH;
    end else begin
      command_action = COMMAND_WRITE;
    end
  end

endmodule
