module hn_xfer_request (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   epoch,

  input  logic [3:0]   arrive_valid,
  input  logic [7:0]   arrive_kind,
  input  logic [19:0]  arrive_entry,
  input  logic [3:0]   arrive_victim,
  input  logic [31:0]  arrive_set,
  input  logic [119:0] arrive_tag,
  input  logic [255:0] arrive_tags,
  input  logic [63:0]  arrive_mask,
  output logic [7:0]   arrive_slot,
  output logic [7:0]   arrive_victim_slot,

  input  logic [1:0]   read_slice,
  input  logic         read_victim_slot,
  input  logic [1:0]   read_index,
  output logic [1:0]   read_kind,
  output logic [4:0]   read_entry,
  output logic         read_victim,

  input  logic         address_write_valid,
  input  logic [1:0]   address_write_slice,
  input  logic [1:0]   address_write_index,
  input  logic [7:0]   address_write_set,
  input  logic [29:0]  address_write_tag,

  input  logic         command_valid_in,
  input  logic [1:0]   command_slice_in,
  input  logic         command_victim_slot_in,
  input  logic [1:0]   command_index_in,
  input  logic [2:0]   command_action_in,

  input  logic         fill_pick_valid,
  input  logic [1:0]   fill_pick_slice,
  input  logic [4:0]   fill_pick_entry,
  output logic [3:0]   victim_free,

  output logic         mrq_valid,
  output logic [1:0]   mrq_op,
  output logic [6:0]   mrq_entry,
  output logic [39:0]  mrq_addr,
  output logic [63:0]  mrq_tags,
  output logic [15:0]  mrq_mask,
  input  logic         mrq_credit,

  output logic [3:0]   msg_credit,
  output logic         writes_pending,
  output logic         ev_fetch,
  output logic         ev_writeback,
  output logic         ev_masked
);

  // commands of the message pipeline take effect one cycle after it decides them
  logic       command_valid;
  logic [1:0] command_slice;
  logic       command_victim_slot;
  logic [1:0] command_index;
  logic [2:0] command_action;
  logic       gated_clk_command_valid;
  logic       gated_clk_command;

  hn_clock_gate u_gate_command_valid (
    .clk(clk),
    .enable(reset | command_valid_in | command_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_command_valid)
  );

  always_ff @(posedge gated_clk_command_valid) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= command_valid_in;
    end
  end

  hn_clock_gate u_gate_command (
    .clk(clk),
    .enable(command_valid_in),
    .scan_en(scan_en),
    .gated_clk(gated_clk_command)
  );

  always_ff @(posedge gated_clk_command) begin
    command_slice <= command_slice_in;
    command_victim_slot <= command_victim_slot_in;
    command_index <= command_index_in;
    command_action <= command_action_in;
  end

  localparam logic [1:0] MSG_FREE = 2'd0;
  localparam logic [1:0] MSG_ARRIVED = 2'd1;
  localparam logic [1:0] MSG_QUEUED = 2'd2;

  localparam logic [1:0] VICTIM_FREE = 2'd0;
  localparam logic [1:0] VICTIM_FILL_SENT = 2'd1;
  localparam logic [1:0] VICTIM_QUEUED = 2'd2;

  localparam logic [2:0] COMMAND_FREE = 3'd0;
  localparam logic [2:0] COMMAND_FETCH = 3'd1;
  localparam logic [2:0] COMMAND_WRITE = 3'd2;
  localparam logic [2:0] COMMAND_VICTIM = 3'd3;

  localparam logic [1:0] OP_FETCH = 2'd0;
  localparam logic [1:0] OP_WRITE_BLOCK = 2'd1;
  localparam logic [1:0] OP_WRITE_MASKED = 2'd2;

  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_MASKED_WRITE = 2'd1;
  localparam logic [1:0] KIND_FILL_DONE = 2'd3;

  // holders of a slice, message slots 0 to 3 and write-back slots 4 to 7
  logic [31:0]      grant;
  logic [32*2-1:0]  holder_op;
  logic [32*2-1:0]  holder_kind;
  logic [31:0]      holder_victim;
  logic [32*5-1:0]  holder_entry;
  logic [32*8-1:0]  holder_set;
  logic [32*30-1:0] holder_tag;
  logic [32*64-1:0] holder_tags;
  logic [32*16-1:0] holder_mask;
  logic [15:0]      msg_write_held;
  logic [15:0]      victim_queued;
  logic [3:0]       head_ready;
  logic [3:0]       head_victim;
  logic [11:0]      head;
  logic             credit_ok;
  logic             command_msg;
  logic             command_victim;
  logic             command_queues;

  assign command_msg = command_valid & ~command_victim_slot;
  assign command_victim = command_valid & command_victim_slot;
  assign command_queues = command_valid & ((command_action == COMMAND_FETCH) | (command_action == COMMAND_WRITE)
                                           | (command_action == COMMAND_VICTIM));

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [3:0] msg_free;
    logic [3:0] msg_free_grant;
    logic [3:0] victim_slot_free;
    logic [3:0] victim_reserve_grant;
    logic [3:0] victim_done_match;
    logic [3:0] msg_freed;
    logic [1:0] freed_count;

    hn_xfer_pick_first #(
      .WIDTH(4)
    ) u_pick_msg_free (
      .request(msg_free),
      .grant(msg_free_grant)
    );

    hn_xfer_encode #(
      .WIDTH(4),
      .BITS(2)
    ) u_encode_msg_free (
      .onehot(msg_free_grant),
      .index(arrive_slot[2*s +: 2])
    );

    hn_xfer_pick_first #(
      .WIDTH(4)
    ) u_pick_victim_free (
      .request(victim_slot_free),
      .grant(victim_reserve_grant)
    );

    hn_xfer_encode #(
      .WIDTH(4),
      .BITS(2)
    ) u_encode_victim_done (
      .onehot(victim_done_match),
      .index(arrive_victim_slot[2*s +: 2])
    );

    assign victim_free[s] = victim_slot_free != 4'd0;

    // message slots
    for (genvar m = 0; m < 4; m++) begin : g_msg
      logic [1:0]  state;
      logic [1:0]  state_next;
      logic [1:0]  kind;
      logic [4:0]  entry;
      logic [7:0]  set;
      logic [29:0] tag;
      logic [63:0] tags;
      logic [15:0] mask;
      logic        arrive;
      logic        address_write;
      logic        command;
      logic        depart;
      logic        gated_clk_state;
      logic        gated_clk_payload;
      logic        gated_clk_address;
      localparam int H = 8 * s + m;

      assign arrive = arrive_valid[s] & (arrive_kind[2*s +: 2] != KIND_FILL_DONE) & msg_free_grant[m];
      assign address_write = address_write_valid & (address_write_slice == 2'(s)) & (address_write_index == 2'(m));
      assign command = command_msg & (command_slice == 2'(s)) & (command_index == 2'(m));
      assign depart = grant[H];
      assign msg_free[m] = state == MSG_FREE;
      assign msg_freed[m] = (command & (command_action == COMMAND_FREE)) | depart;

      always_comb begin
        state_next = state;
        if (arrive) begin
          state_next = MSG_ARRIVED;
        end
        if (command) begin
          state_next = (command_action == COMMAND_FREE) ? MSG_FREE : MSG_QUEUED;
        end
        if (depart) begin
          state_next = MSG_FREE;
        end
      end

      hn_clock_gate u_gate_state (
        .clk(clk),
        .enable(reset | arrive | command | depart),
        .scan_en(scan_en),
        .gated_clk(gated_clk_state)
      );

      always_ff @(posedge gated_clk_state) begin
        if (reset) begin
          state <= MSG_FREE;
        end else begin
          state <= state_next;
        end
      end

      hn_clock_gate u_gate_payload (
        .clk(clk),
        .enable(arrive),
        .scan_en(scan_en),
        .gated_clk(gated_clk_payload)
      );

      always_ff @(posedge gated_clk_payload) begin
        kind <= arrive_kind[2*s +: 2];
        entry <= arrive_entry[5*s +: 5];
        tags <= arrive_tags[64*s +: 64];
        mask <= arrive_mask[16*s +: 16];
      end

      // a miss takes the block address of its entry
      hn_clock_gate u_gate_address (
        .clk(clk),
        .enable(arrive | address_write),
        .scan_en(scan_en),
        .gated_clk(gated_clk_address)
      );

      always_ff @(posedge gated_clk_address) begin
        set <= address_write ? address_write_set : arrive_set[8*s +: 8];
        tag <= address_write ? address_write_tag : arrive_tag[30*s +: 30];
      end

      assign holder_op[2*H +: 2] = (kind == KIND_MISS) ? OP_FETCH
                                 : ((kind == KIND_MASKED_WRITE) ? OP_WRITE_MASKED : OP_WRITE_BLOCK);
      assign holder_kind[2*H +: 2] = kind;
      assign holder_victim[H] = 1'b0;
      assign holder_entry[5*H +: 5] = entry;
      assign holder_set[8*H +: 8] = set;
      assign holder_tag[30*H +: 30] = tag;
      assign holder_tags[64*H +: 64] = tags;
      assign holder_mask[16*H +: 16] = mask;
      assign msg_write_held[4*s+m] = (state != MSG_FREE) & (kind != KIND_MISS);
    end

    // write-back slots, one set aside for each fill sent to the slice
    for (genvar v = 0; v < 4; v++) begin : g_victim
      logic [1:0]  state;
      logic [1:0]  state_next;
      logic [4:0]  entry;
      logic        victim;
      logic [7:0]  set;
      logic [29:0] tag;
      logic [63:0] tags;
      logic        reserve;
      logic        arrive;
      logic        command;
      logic        depart;
      logic        gated_clk_state;
      logic        gated_clk_entry;
      logic        gated_clk_payload;
      localparam int H = 8 * s + 4 + v;

      assign reserve = fill_pick_valid & (fill_pick_slice == 2'(s)) & victim_reserve_grant[v];
      assign victim_done_match[v] = (state == VICTIM_FILL_SENT) & (entry == arrive_entry[5*s +: 5]);
      assign arrive = arrive_valid[s] & (arrive_kind[2*s +: 2] == KIND_FILL_DONE) & victim_done_match[v];
      assign command = command_victim & (command_slice == 2'(s)) & (command_index == 2'(v));
      assign depart = grant[H];
      assign victim_slot_free[v] = state == VICTIM_FREE;

      always_comb begin
        state_next = state;
        if (reserve) begin
          state_next = VICTIM_FILL_SENT;
        end
        if (command) begin
          state_next = (command_action == COMMAND_VICTIM) ? VICTIM_QUEUED : VICTIM_FREE;
        end
        if (depart) begin
          state_next = VICTIM_FREE;
        end
      end

      hn_clock_gate u_gate_state (
        .clk(clk),
        .enable(reset | reserve | command | depart),
        .scan_en(scan_en),
        .gated_clk(gated_clk_state)
      );

      always_ff @(posedge gated_clk_state) begin
        if (reset) begin
          state <= VICTIM_FREE;
        end else begin
          state <= state_next;
        end
      end

      hn_clock_gate u_gate_entry (
        .clk(clk),
        .enable(reserve | arrive),
        .scan_en(scan_en),
        .gated_clk(gated_clk_entry)
      );

      always_ff @(posedge gated_clk_entry) begin
        if (reserve) begin
          entry <= fill_pick_entry;
        end
        victim <= arrive & arrive_victim[s];
      end

      hn_clock_gate u_gate_payload (
        .clk(clk),
        .enable(arrive & arrive_victim[s]),
        .scan_en(scan_en),
        .gated_clk(gated_clk_payload)
      );

      always_ff @(posedge gated_clk_payload) begin
        set <= arrive_set[8*s +: 8];
        tag <= arrive_tag[30*s +: 30];
        tags <= arrive_tags[64*s +: 64];
      end

      assign holder_op[2*H +: 2] = OP_WRITE_BLOCK;
      assign holder_kind[2*H +: 2] = KIND_FILL_DONE;
      assign holder_victim[H] = victim;
      assign holder_entry[5*H +: 5] = entry;
      assign holder_set[8*H +: 8] = set;
      assign holder_tag[30*H +: 30] = tag;
      assign holder_tags[64*H +: 64] = tags;
      assign holder_mask[16*H +: 16] = 16'hffff;
      assign victim_queued[4*s+v] = state == VICTIM_QUEUED;
    end

    // memory requests of one slice leave in the order in which the slice's messages were
    // handled, which keeps the order of every block
    logic [2:0] order [0:7];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic        push;
    logic        pop;
    logic        gated_clk_fifo;
    logic        gated_clk_order;

    assign push = command_queues & (command_slice == 2'(s));
    assign pop = grant[8*s +: 8] != 8'd0;

    hn_clock_gate u_gate_fifo (
      .clk(clk),
      .enable(reset | push | pop),
      .scan_en(scan_en),
      .gated_clk(gated_clk_fifo)
    );

    always_ff @(posedge gated_clk_fifo) begin
      if (reset) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 4'd0;
      end else begin
        write_pointer <= write_pointer + 3'(push);
        read_pointer <= read_pointer + 3'(pop);
        count <= count + 4'(push) - 4'(pop);
      end
    end

    hn_clock_gate u_gate_order (
      .clk(clk),
      .enable(push),
      .scan_en(scan_en),
      .gated_clk(gated_clk_order)
    );

    always_ff @(posedge gated_clk_order) begin
      order[write_pointer] <= {command_victim_slot, command_index};
    end

    assign head[3*s +: 3] = order[read_pointer];
    assign head_victim[s] = head[3*s+2];
    assign head_ready[s] = (count != 4'd0) & credit_ok;

    // message slots freed this cycle go back to the slice as credits
    always_comb begin
      freed_count = 2'd0;
      for (int m = 0; m < 4; m++) begin
        freed_count = freed_count + 2'(msg_freed[m]);
      end
    end

    hn_xfer_credit_return #(
      .SLOTS(4),
      .BITS(3),
      .FREED_BITS(2)
    ) u_credit (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .freed(freed_count),
      .credit(msg_credit[s])
    );
  end

  // read port for the message pipeline
  logic [4:0]  read_holder;
  logic [31:0] read_select;
  logic [7:0]  read_fields;
  logic [32*8-1:0] holder_read;

  assign read_holder = {read_slice, read_victim_slot, read_index};

  for (genvar h = 0; h < 32; h++) begin : g_read
    assign read_select[h] = read_holder == 5'(h);
    assign holder_read[8*h +: 8] = {holder_kind[2*h +: 2], holder_entry[5*h +: 5], holder_victim[h]};
  end

  hn_xfer_select #(
    .WIDTH(8),
    .COUNT(32)
  ) u_select_read (
    .select(read_select),
    .data(holder_read),
    .result(read_fields)
  );

  assign {read_kind, read_entry, read_victim} = read_fields;

  // memory request credits
  logic       credit_q;
  logic [7:0] credits;
  logic       pick_valid;
  logic       gated_clk_credit;

  assign credit_ok = credits != 8'd0;

  hn_clock_gate u_gate_credit (
    .clk(clk),
    .enable(reset | mrq_credit | credit_q | pick_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_credit)
  );

  always_ff @(posedge gated_clk_credit) begin
    if (reset) begin
      credit_q <= 1'b0;
      credits <= 8'd0;
    end else begin
      credit_q <= mrq_credit;
      credits <= credits + 8'(credit_q) - 8'(pick_valid);
    end
  end

  // slices in turn, write-backs first
  logic [3:0] victim_ready;
  logic [3:0] ready;
  logic [1:0] turn;
  logic [3:0] slice_pick;
  logic [1:0] pick_slice;
  logic       gated_clk_turn;

  assign victim_ready = head_ready & head_victim;
  assign ready = (victim_ready != 4'd0) ? victim_ready : head_ready;

  always_comb begin
    slice_pick = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (ready[2'(turn + 2'(i))]) begin
        slice_pick = 4'd1 << 2'(turn + 2'(i));
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign grant[8*s +: 8] = (8'd1 << head[3*s +: 3]) & {8{slice_pick[s]}};
  end

  assign pick_valid = slice_pick != 4'd0;

  hn_xfer_encode #(
    .WIDTH(4),
    .BITS(2)
  ) u_encode_slice (
    .onehot(slice_pick),
    .index(pick_slice)
  );

  hn_clock_gate u_gate_turn (
    .clk(clk),
    .enable(reset | pick_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_turn)
  );

  always_ff @(posedge gated_clk_turn) begin
    if (reset) begin
      turn <= 2'd0;
    end else begin
      turn <= pick_slice + 2'd1;
    end
  end

  // picked request
  logic        send_valid;
  logic [31:0] send_select;
  logic [1:0]  send_slice;
  logic [1:0]  send_op;
  logic [1:0]  grant_op;
  logic        gated_clk_send_valid;
  logic        gated_clk_send;

  hn_xfer_select #(
    .WIDTH(2),
    .COUNT(32)
  ) u_select_op (
    .select(grant),
    .data(holder_op),
    .result(grant_op)
  );

  hn_clock_gate u_gate_send_valid (
    .clk(clk),
    .enable(reset | pick_valid | send_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_send_valid)
  );

  always_ff @(posedge gated_clk_send_valid) begin
    if (reset) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= pick_valid;
    end
  end

  hn_clock_gate u_gate_send (
    .clk(clk),
    .enable(pick_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_send)
  );

  always_ff @(posedge gated_clk_send) begin
    send_select <= grant;
    send_slice <= pick_slice;
    send_op <= grant_op;
  end

  localparam int FIELDS = 5 + 8 + 30 + 64 + 16;

  logic [32*FIELDS-1:0] holder_fields;
  logic [FIELDS-1:0]    fields;
  logic [4:0]           entry;
  logic [7:0]           set;
  logic [29:0]          tag;
  logic [63:0]          tags;
  logic [15:0]          mask;

  for (genvar h = 0; h < 32; h++) begin : g_fields
    assign holder_fields[FIELDS*h +: FIELDS] = {holder_entry[5*h +: 5], holder_set[8*h +: 8], holder_tag[30*h +: 30],
                                                holder_tags[64*h +: 64], holder_mask[16*h +: 16]};
  end

  hn_xfer_select #(
    .WIDTH(FIELDS),
    .COUNT(32)
  ) u_select_fields (
    .select(send_select),
    .data(holder_fields),
    .result(fields)
  );

  assign {entry, set, tag, tags, mask} = fields;

  logic        fetch;
  logic        masked;
  logic        block;
  logic [63:0] granule_mask;
  logic        gated_clk_out_valid;
  logic        gated_clk_out;

  assign fetch = send_valid & (send_op == OP_FETCH);
  assign masked = send_valid & (send_op == OP_WRITE_MASKED);
  assign block = send_valid & (send_op == OP_WRITE_BLOCK);

  for (genvar g = 0; g < 16; g++) begin : g_granule
    assign granule_mask[4*g +: 4] = {4{mask[g]}};
  end

  hn_clock_gate u_gate_out_valid (
    .clk(clk),
    .enable(reset | send_valid | mrq_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_out_valid)
  );

  always_ff @(posedge gated_clk_out_valid) begin
    if (reset) begin
      mrq_valid <= 1'b0;
      ev_fetch <= 1'b0;
      ev_writeback <= 1'b0;
      ev_masked <= 1'b0;
    end else begin
      mrq_valid <= send_valid;
      ev_fetch <= fetch;
      ev_writeback <= block;
      ev_masked <= masked;
    end
  end

  // the request fields hold their last value while idle
  hn_clock_gate u_gate_out (
    .clk(clk),
    .enable(reset | send_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk_out)
  );

  always_ff @(posedge gated_clk_out) begin
    if (reset) begin
      mrq_op <= 2'd0;
      mrq_entry <= 7'd0;
      mrq_addr <= 40'd0;
      mrq_tags <= 64'd0;
      mrq_mask <= 16'd0;
    end else begin
      mrq_op <= send_op;
      mrq_entry <= {epoch, entry} & {7{fetch}};
      mrq_addr <= {tag[29:5], set, send_slice, tag[4:0]};
      mrq_tags <= tags & ((masked ? granule_mask : 64'd0) | {64{block}});
      mrq_mask <= (mask & {16{masked}}) | {16{block}};
    end
  end

  // memory writes still held here
  logic writes_held;
  logic gated_clk_pending;

  assign writes_held = (msg_write_held != 16'd0) | (victim_queued != 16'd0);

  hn_clock_gate u_gate_pending (
    .clk(clk),
    .enable(reset | (writes_held != writes_pending)),
    .scan_en(scan_en),
    .gated_clk(gated_clk_pending)
  );

  always_ff @(posedge gated_clk_pending) begin
    if (reset) begin
      writes_pending <= 1'b0;
    end else begin
      writes_pending <= writes_held;
    end
  end

endmodule
