module hn_xfer_entry #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [1:0]  epoch,

  input  logic        alloc_take,
  input  logic        alloc_check,
  input  logic [11:0] alloc_id,
  input  logic [41:0] alloc_addr,
  input  logic [3:0]  alloc_key,
  input  logic [3:0]  alloc_mask,

  input  logic        res_take,
  input  logic        res_check,
  input  logic [15:0] res_tags,

  input  logic        snoop_take,
  input  logic [15:0] snoop_tags,
  input  logic [3:0]  snoop_granules,

  input  logic        line_take,
  input  logic [2:0]  line_snoops,
  input  logic        staged_take,
  input  logic        read_take,
  input  logic        sent_take,

  input  logic        fetch_take,
  input  logic [63:0] fetch_tags,
  input  logic        fetch_left,
  input  logic        deliver_take,
  input  logic [15:0] deliver_tags,

  input  logic        miss_take,
  input  logic        miss_join,
  input  logic [4:0]  miss_owner,
  input  logic        join_take,
  input  logic        fill_done_take,

  input  logic        commit_take,
  input  logic        fill_take,
  input  logic        serve_empty,
  input  logic [4:0]  serve_entry,
  input  logic        serve_claim,

  input  logic        merge_pick,
  input  logic        merge_done_take,
  input  logic        merge_sent_take,
  input  logic        token_take,

  input  logic        fetch_arrival,
  input  logic [1:0]  fetch_arrival_epoch,
  input  logic        snoop_arrival,
  input  logic [1:0]  snoop_arrival_epoch,
  input  logic        line_arrival,
  input  logic [1:0]  line_arrival_epoch,
  input  logic [2:0]  line_arrival_snoops,
  input  logic        line_window_open,

  output logic        check,
  output logic [41:0] addr,
  output logic [11:0] id,
  output logic [3:0]  key,
  output logic [3:0]  mask,
  output logic [15:0] tags,
  output logic [3:0]  snoop_mask,
  output logic [63:0] fill_tags,

  output logic        token_pending,
  output logic        draining,
  output logic        fetching,
  output logic        fetch_accept,
  output logic        serve_want,
  output logic        fill_want,
  output logic        serve_candidate,
  output logic        merge_ready,
  output logic        read_ready,
  output logic        snoop_accept,
  output logic        line_accept,
  output logic        line_complete,
  output logic [3:0]  line_extra
);

  // control state
  logic       busy;
  logic       tags_in;
  logic       line_in;
  logic       staged;
  logic       read_issued;
  logic       done;
  logic [3:0] count;
  logic       merge_checking;
  logic       merge_sent;
  logic       fetched;
  logic       fetch_out;
  logic       fill_sent;
  logic       serve_pending;
  logic       need_tags;
  logic [4:0] wait_on;

  // events taken by this entry
  logic        res_hit;
  logic        res_hit_read;
  logic        snoop_hit;
  logic        line_hit;
  logic        fetch_hit;
  logic        base_take;
  logic [15:0] base_tags;
  logic        free_now;

  assign res_hit = busy & res_take;
  assign res_hit_read = res_hit & ~res_check & ~tags_in;
  assign snoop_hit = snoop_take & busy & ~check & (~line_in | (count != 4'd0));
  assign line_hit = line_take & busy & ~check & ~line_in;
  assign fetch_hit = fetch_take & fetching & ~fetched;
  assign base_take = res_hit_read | deliver_take;
  assign base_tags = res_hit_read ? res_tags : deliver_tags;
  assign free_now = busy & done & ~fetching & ~serve_pending;

  // snoop responses counted before the line, owed after it
  logic [3:0] count_plus;
  logic [3:0] received;
  logic [3:0] owed;
  logic       merge_owed;

  assign count_plus = (count == 4'hf) ? count : count + 4'd1;
  assign received = (snoop_hit & ~line_in) ? count_plus : count;
  assign owed = {1'b0, line_snoops};
  assign merge_owed = (snoop_mask != 4'd0) | (snoop_hit & (snoop_granules != 4'd0));
  assign line_extra = (line_hit & (received > owed)) ? received - owed : 4'd0;

  // a line whose snoop responses supplied granules waits for its merge, which is sent only once
  // the line could otherwise leave
  assign line_complete = line_hit & tags_in & (count >= owed) & ~merge_owed;
  assign read_ready = busy & line_in & staged & tags_in & (count == 4'd0) & ~read_issued
                    & (merge_sent | (snoop_mask == 4'd0));
  assign merge_ready = busy & ~check & line_in & tags_in & (count == 4'd0) & (snoop_mask != 4'd0)
                     & ~merge_sent & ~merge_checking;
  assign snoop_accept = snoop_hit;
  assign line_accept = line_hit;
  assign fetch_accept = fetch_hit;

  // fetch sharing
  assign serve_want = busy & fetched & serve_pending;
  assign fill_want = busy & fetched & ~fill_sent;
  assign serve_candidate = need_tags & (wait_on == serve_entry);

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
  logic [15:0] tags_next;
  logic        gated_clk_tags;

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

  // fetched block, kept until every request that shares the fetch has its tags
  logic gated_clk_fill;

  hn_clock_gate u_gate_fill (
    .clk(clk),
    .enable(fetch_hit),
    .scan_en(scan_en),
    .gated_clk(gated_clk_fill)
  );

  always_ff @(posedge gated_clk_fill) begin
    fill_tags <= fetch_tags;
  end

  // entry that fetches this entry's block, itself for the first miss
  logic gated_clk_wait;

  hn_clock_gate u_gate_wait (
    .clk(clk),
    .enable(miss_take),
    .scan_en(scan_en),
    .gated_clk(gated_clk_wait)
  );

  always_ff @(posedge gated_clk_wait) begin
    wait_on <= miss_join ? miss_owner : 5'(INDEX);
  end

  // state
  logic       state_enable;
  logic       gated_clk_state;
  logic       busy_next;
  logic       token_pending_next;
  logic       tags_in_next;
  logic       line_in_next;
  logic       staged_next;
  logic       read_issued_next;
  logic       done_next;
  logic [3:0] count_next;
  logic [3:0] snoop_mask_next;
  logic       merge_checking_next;
  logic       merge_sent_next;
  logic       fetching_next;
  logic       fetched_next;
  logic       fetch_out_next;
  logic       fill_sent_next;
  logic       serve_pending_next;
  logic       need_tags_next;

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
    merge_checking_next = merge_checking;
    merge_sent_next = merge_sent;
    fetching_next = fetching;
    fetched_next = fetched;
    fetch_out_next = fetch_out;
    fill_sent_next = fill_sent;
    serve_pending_next = serve_pending;
    need_tags_next = need_tags;

    if (alloc_take) begin
      busy_next = 1'b1;
      tags_in_next = 1'b0;
      line_in_next = 1'b0;
      staged_next = 1'b0;
      read_issued_next = 1'b0;
      done_next = 1'b0;
      count_next = 4'd0;
      snoop_mask_next = 4'd0;
      merge_checking_next = 1'b0;
      merge_sent_next = 1'b0;
      fetching_next = 1'b0;
      fetched_next = 1'b0;
      fetch_out_next = 1'b0;
      fill_sent_next = 1'b0;
      serve_pending_next = 1'b0;
      need_tags_next = 1'b0;
    end

    if (free_now) begin
      busy_next = 1'b0;
      token_pending_next = 1'b1;
    end

    if (token_take) begin
      token_pending_next = 1'b0;
    end

    if (base_take) begin
      tags_in_next = 1'b1;
    end

    if ((res_hit & res_check) | (deliver_take & check) | sent_take) begin
      done_next = 1'b1;
    end

    // line and snoop responses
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

    // snoop merge
    if (merge_pick) begin
      merge_checking_next = 1'b1;
    end

    if (merge_done_take) begin
      merge_checking_next = 1'b0;
    end

    if (merge_sent_take) begin
      merge_sent_next = 1'b1;
    end

    // misses
    if (miss_take) begin
      need_tags_next = 1'b1;
      fetching_next = ~miss_join;
    end

    if (fetch_hit) begin
      fetched_next = 1'b1;
    end

    if (fetch_left) begin
      fetch_out_next = 1'b1;
    end

    if (fill_take) begin
      fill_sent_next = 1'b1;
    end

    if (fill_done_take) begin
      fetching_next = 1'b0;
    end

    if (serve_claim) begin
      need_tags_next = 1'b0;
    end

    // a request that joins in the cycle of an empty serve keeps the owner serving
    if (commit_take & serve_empty) begin
      serve_pending_next = 1'b0;
    end

    if (fetch_hit | join_take) begin
      serve_pending_next = 1'b1;
    end
  end

  assign state_enable = reset | alloc_take | free_now | token_take | res_hit | miss_take | base_take | sent_take
                      | line_hit | snoop_hit | staged_take | read_take | merge_pick | merge_done_take
                      | merge_sent_take | fetch_hit | fetch_left | fill_take | fill_done_take | serve_claim
                      | commit_take | join_take;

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
      merge_checking <= 1'b0;
      merge_sent <= 1'b0;
      fetching <= 1'b0;
      fetched <= 1'b0;
      fetch_out <= 1'b0;
      fill_sent <= 1'b0;
      serve_pending <= 1'b0;
      need_tags <= 1'b0;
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
      merge_checking <= merge_checking_next;
      merge_sent <= merge_sent_next;
      fetching <= fetching_next;
      fetched <= fetched_next;
      fetch_out <= fetch_out_next;
      fill_sent <= fill_sent_next;
      serve_pending <= serve_pending_next;
      need_tags <= need_tags_next;
    end
  end

  // responses owed across a reset
  // the record survives resets of rst_n alone and only a joint reset clears it, so the entry is handed out
  // again only once every response issued under its old number has come
  logic       drain_fetch;
  logic       drain_line;
  logic [3:0] drain_count;
  logic [1:0] drain_epoch;
  logic       drain_fetch_hit;
  logic       drain_snoop_hit;
  logic       drain_line_hit;
  logic       drain_expire;
  logic       drain_take;
  logic [3:0] drain_count_plus;
  logic [3:0] drain_received;
  logic [3:0] drain_owed;
  logic       drain_fetch_next;
  logic       drain_line_next;
  logic [3:0] drain_count_next;
  logic [1:0] drain_epoch_next;
  logic       gated_clk_drain;

  assign draining = drain_fetch | drain_line | (drain_count != 4'd0);
  assign drain_fetch_hit = fetch_arrival & drain_fetch & (fetch_arrival_epoch == drain_epoch);
  assign drain_snoop_hit = snoop_arrival & (drain_line | (drain_count != 4'd0))
                         & (snoop_arrival_epoch == drain_epoch);
  assign drain_line_hit = line_arrival & drain_line & (line_arrival_epoch == drain_epoch);
  assign drain_expire = drain_line & ~line_window_open;
  assign drain_take = reset & busy;

  assign drain_count_plus = (drain_count == 4'hf) ? drain_count : drain_count + 4'd1;
  assign drain_received = (drain_snoop_hit & drain_line) ? drain_count_plus : drain_count;
  assign drain_owed = {1'b0, line_arrival_snoops};

  always_comb begin
    drain_fetch_next = drain_fetch;
    drain_line_next = drain_line;
    drain_count_next = drain_count;
    drain_epoch_next = drain_epoch;

    if (drain_take) begin
      drain_fetch_next = fetch_out_next & ~fetched_next;
      drain_line_next = ~check & ~line_in_next;
      drain_count_next = check ? 4'd0 : count_next;
      drain_epoch_next = epoch;
    end else begin
      if (drain_fetch_hit) begin
        drain_fetch_next = 1'b0;
      end

      if (drain_line_hit) begin
        drain_line_next = 1'b0;
        drain_count_next = (drain_owed > drain_received) ? drain_owed - drain_received : 4'd0;
      end else if (drain_expire) begin
        drain_line_next = 1'b0;
        drain_count_next = 4'd0;
      end else if (drain_snoop_hit & drain_line) begin
        drain_count_next = drain_count_plus;
      end else if (drain_snoop_hit) begin
        drain_count_next = drain_count - 4'd1;
      end
    end
  end

  hn_clock_gate u_gate_drain (
    .clk(clk),
    .enable(clear | drain_take | drain_fetch_hit | drain_snoop_hit | drain_line_hit | drain_expire),
    .scan_en(scan_en),
    .gated_clk(gated_clk_drain)
  );

  always_ff @(posedge gated_clk_drain) begin
    if (clear) begin
      drain_fetch <= 1'b0;
      drain_line <= 1'b0;
      drain_count <= 4'd0;
      drain_epoch <= 2'd0;
    end else begin
      drain_fetch <= drain_fetch_next;
      drain_line <= drain_line_next;
      drain_count <= drain_count_next;
      drain_epoch <= drain_epoch_next;
    end
  end

endmodule
