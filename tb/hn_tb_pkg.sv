package hn_tb_pkg;

  import hn_reference_pkg::*;

  typedef struct {
    bit         write;
    bit         check;
    line_t      line;
    bit [3:0]   key;
    bit [3:0]   mask;
    bit [527:0] flit;
    bit         timed;
    bit         snooped;
    longint     not_before;
  } item_t;

  // one snoop response as the snooper will send it
  typedef struct {
    bit [6:0]  entry;
    bit [15:0] tags;
    bit [3:0]  mask;
    bit [11:0] id;
    bit        merges;
    bit        stray;
    bit        after_line;
    longint    not_before;
    longint    deadline;
    int        generation;
  } snoop_t;

  // what the L3 returns with a snooped READ, and the responses that go with it
  typedef struct {
    bit [11:0] id;
    bit        sent;
    int        owed;
    int        early;
    int        extra;
    int        late_strays;
    int        after_gap;
    bit [3:0]  mask;
  } snoop_plan_t;

  typedef struct {
    bit [6:0]   entry;
    bit [2:0]   snoops;
    bit [527:0] flit;
    longint     due;
    int         generation;
    bit         fake;
  } l3_line_t;

  typedef struct {
    bit [1:0]  op;
    bit [6:0]  entry;
    block_t    block;
    bit [63:0] tags;
    bit [15:0] mask;
    longint    arrival;
    int        generation;
  } memory_request_t;

  typedef struct {
    bit [6:0]  entry;
    block_t    block;
    bit [63:0] tags;
    longint    due;
    int        generation;
    bit        fake;
  } memory_response_t;

  hn_reference model;

  longint cycle;
  bit     trace;
  real    period_ns;
  int     node;
  bit     judged;
  bit     in_reset;
  int     generation;
  longint reset_end_cycle;

  // own generator, so that a run repeats whatever $urandom does
  bit [63:0] random_state;

  function automatic int unsigned random32();
    random_state = mix64(random_state);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // stimulus
  item_t       request_queue [$];
  item_t       write_queue [$];
  snoop_plan_t snoop_plans [line_t];
  snoop_t      snoop_queue [$];
  int          line_activity [line_t];

  // environment knobs
  int l3_latency_low;
  int l3_latency_high;
  int l3_cmd_stall;
  int l3_wr_stall;
  bit l3_cmd_hold;
  bit l3_wr_hold;
  int rsp_out_slots;
  int dat_out_slots;
  int req_out_slots;
  bit rsp_out_hold;
  bit req_out_hold;
  bit dat_out_hold;
  int dat_out_return_low;
  int dat_out_return_high;
  int memory_latency;
  int memory_latency_high;
  int memory_response_limit;
  bit memory_hold;
  bit credit_noise;
  int snoop_delay;

  // environment state that the tests read
  int request_credits;
  int snoop_credits;
  int response_credits;
  int write_credits;
  int rsp_out_agent_credits;
  int dat_out_agent_credits;
  int req_out_agent_credits;
  int memory_requests_waiting;
  int memory_responses_waiting;
  int l3_lines_waiting;
  int l3_lines_dropped;
  bit line_in_first_cycle;
  longint link_up_cycle;
  bit [1:0] epoch_seen;
  bit       epoch_valid;

  l3_line_t         l3_extra_lines [$];
  memory_response_t memory_extra_responses [$];

  longint response_sent [block_t];

  // answers kept back from before a reset, sent once a request of the same entry number is in flight again
  bit               memory_keep;
  bit               late_fetch_held;
  bit               late_fetch_armed;
  memory_response_t late_fetch;
  bit               snoop_keep;
  bit               late_snoop_held;
  bit               late_snoop_armed;
  snoop_t           late_snoop;
  bit [6:0]         late_match_entry;

  // tracker entries seen on l3_cmd and in FETCHes, each held by one request until it is answered
  bit [11:0] entry_holder [bit [4:0]];
  longint    entry_since [bit [4:0]];
  longint    line_ready [bit [11:0]];

  // tag store and L3 contents
  bit [63:0]  memory_tags [block_t];
  bit [511:0] l3_data [line_t];

  // counter values the registers must show
  int unsigned count_requests;
  int unsigned count_writes;
  int unsigned count_fetches;
  int unsigned count_check_fails;
  int unsigned count_stray;
  int unsigned count_stale;
  int unsigned count_writebacks;
  int unsigned count_masked;

  // measurements
  bit     measure_lines;
  bit     measure_checks;
  longint first_request;
  longint last_request;
  int     requests_measured;
  longint first_l3_write;
  longint last_l3_write;
  int     l3_writes_measured;
  longint first_line_out;
  longint last_line_out;
  int     lines_measured;
  int     max_check_latency;
  int     checks_measured;
  int     outstanding_peak;
  longint first_snoop;
  longint last_snoop;
  int     snoops_measured;
  bit     measure_snoops;

  function automatic void clear_counts();
    count_requests = 0;
    count_writes = 0;
    count_fetches = 0;
    count_check_fails = 0;
    count_stray = 0;
    count_stale = 0;
    count_writebacks = 0;
    count_masked = 0;
  endfunction

  function automatic void setup();
    cycle = 0;
    judged = 1'b0;
    in_reset = 1'b1;
    generation = 0;
    reset_end_cycle = 0;
    random_state = 64'h0123_4567_89AB_CDEF;
    l3_latency_low = 8;
    l3_latency_high = 16;
    l3_cmd_stall = 0;
    l3_wr_stall = 0;
    l3_cmd_hold = 1'b0;
    l3_wr_hold = 1'b0;
    dat_out_return_low = 1;
    dat_out_return_high = 1;
    rsp_out_slots = 16;
    dat_out_slots = 16;
    req_out_slots = 8;
    rsp_out_hold = 1'b0;
    req_out_hold = 1'b0;
    dat_out_hold = 1'b0;
    memory_latency = 10;
    memory_latency_high = 0;
    memory_response_limit = 16;
    memory_hold = 1'b0;
    credit_noise = 1'b0;
    snoop_delay = 0;
    memory_keep = 1'b0;
    late_fetch_held = 1'b0;
    late_fetch_armed = 1'b0;
    snoop_keep = 1'b0;
    late_snoop_held = 1'b0;
    late_snoop_armed = 1'b0;
    late_match_entry = '0;
    request_credits = 0;
    snoop_credits = 0;
    response_credits = 0;
    write_credits = 0;
    rsp_out_agent_credits = 0;
    dat_out_agent_credits = 0;
    req_out_agent_credits = 0;
    memory_requests_waiting = 0;
    memory_responses_waiting = 0;
    l3_lines_waiting = 0;
    l3_lines_dropped = 0;
    line_in_first_cycle = 1'b0;
    link_up_cycle = 0;
    epoch_seen = '0;
    epoch_valid = 1'b0;
    measure_lines = 1'b0;
    measure_checks = 1'b0;
    measure_snoops = 1'b0;
    first_request = 0;
    last_request = 0;
    requests_measured = 0;
    first_l3_write = 0;
    last_l3_write = 0;
    l3_writes_measured = 0;
    first_line_out = 0;
    last_line_out = 0;
    lines_measured = 0;
    max_check_latency = 0;
    checks_measured = 0;
    outstanding_peak = 0;
    first_snoop = 0;
    last_snoop = 0;
    snoops_measured = 0;
    clear_counts();
  endfunction

  function automatic bit [63:0] memory_read(block_t block);
    if (!memory_tags.exists(block)) begin
      memory_tags[block] = initial_tags(block);
    end
    return memory_tags[block];
  endfunction

  function automatic bit [511:0] l3_read(line_t line);
    if (!l3_data.exists(line)) begin
      l3_data[line] = initial_data(line);
    end
    return l3_data[line];
  endfunction

  // every entry number sent after one reset carries one epoch
  function automatic void note_epoch(bit [6:0] entry, string where);
    if (!epoch_valid) begin
      epoch_seen = entry[6:5];
      epoch_valid = 1'b1;
    end else if (entry[6:5] != epoch_seen) begin
      model.error($sformatf("%s entry %02x has epoch %0d, others since the reset had %0d", where, entry, entry[6:5],
                            epoch_seen));
    end
  endfunction

  function automatic bit entry_waits(bit [4:0] entry);
    bit [11:0] id;
    if (!entry_holder.exists(entry)) begin
      return 1'b0;
    end
    id = entry_holder[entry];
    if (!model.requests.exists(id)) begin
      return 1'b0;
    end
    return model.requests[id].ingress == entry_since[entry];
  endfunction

  function automatic bit holds_entry(bit [11:0] id);
    foreach (entry_holder[entry]) begin
      if (entry_holder[entry] == id && entry_waits(entry)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // an entry number that an unanswered request of another block holds is in use twice
  function automatic void note_entry(bit [6:0] entry, line_t line, bit fetch, string where);
    bit [11:0] holder;
    bit found;
    string kind;
    if (entry_waits(entry[4:0])) begin
      holder = entry_holder[entry[4:0]];
      kind = model.requests[holder].check ? "CHECK" : "READ";
      if (block_of(model.requests[holder].line) != block_of(line)) begin
        model.error($sformatf("%s carries entry %02x, which %s %03x of line %011x still holds unanswered", where, entry,
                              kind, holder, model.requests[holder].line));
      end
      return;
    end

    // the oldest request of the line (a command) or of the block (a FETCH) that holds no entry yet
    found = 1'b0;
    foreach (model.requests[id]) begin
      if ((fetch ? block_of(model.requests[id].line) == block_of(line)
                 : !model.requests[id].check && model.requests[id].line == line) &&
          !holds_entry(id) && (!found || model.requests[id].ingress < model.requests[holder].ingress)) begin
        holder = id;
        found = 1'b1;
      end
    end
    if (found) begin
      entry_holder[entry[4:0]] = holder;
      entry_since[entry[4:0]] = model.requests[holder].ingress;
    end else begin
      entry_holder.delete(entry[4:0]);
    end
  endfunction

  function automatic void activity(line_t line, int step);
    if (!line_activity.exists(line)) begin
      line_activity[line] = 0;
    end
    line_activity[line] += step;
    if (line_activity[line] <= 0) begin
      line_activity.delete(line);
    end
  endfunction

  function automatic bit line_idle(line_t line);
    return !line_activity.exists(line) && !snoop_plans.exists(line);
  endfunction

  // stimulus, kept in a class so that its calls are not copied into every test
  class stimulus;

    static function line_t line_at(int slice, int set, int upper, int index);
      return make_line(node, slice, set, 25'(upper), index);
    endfunction

    static function bit [527:0] random_flit(bit [15:0] tags);
      bit [527:0] flit;
      for (int k = 0; k < 16; k++) begin
        flit[32*k +: 32] = random32();
      end
      flit[527:512] = tags;
      return flit;
    endfunction

    static function void read(line_t line, bit timed = 1'b0);
      item_t item;
      item.write = 1'b0;
      item.check = 1'b0;
      item.line = line;
      item.key = '0;
      item.mask = '0;
      item.flit = '0;
      item.timed = timed;
      item.snooped = 1'b0;
      item.not_before = 0;
      request_queue.push_back(item);
      activity(line, 1);
    endfunction

    static function void check(line_t line, bit [3:0] key, bit [3:0] mask, bit timed = 1'b0, longint not_before = 0);
      item_t item;
      item.write = 1'b0;
      item.check = 1'b1;
      item.line = line;
      item.key = key;
      item.mask = mask;
      item.flit = '0;
      item.timed = timed;
      item.snooped = 1'b0;
      item.not_before = not_before;
      request_queue.push_back(item);
      activity(line, 1);
    endfunction

    // a CHECK whose key and mask pass on the line's tags as they are now
    static function void passing_check(line_t line, bit timed = 1'b0);
      bit [15:0] tags;
      bit [3:0] mask;
      tags = model.tags_of(block_of(line))[16*index_of(line) +: 16];
      mask = '0;
      for (int g = 0; g < 4; g++) begin
        mask[g] = tags[4*g +: 4] == tags[3:0];
      end
      check(line, tags[3:0], mask, timed);
    endfunction

    // half of these take a key that the line holds now, so most of those pass
    static function void likely_check(line_t line, bit timed);
      bit [15:0] tags;
      bit [3:0] key;
      bit [3:0] mask;
      if (chance(50)) begin
        check(line, 4'(random32()), 4'(random32()), timed);
        return;
      end
      tags = model.tags_of(block_of(line))[16*index_of(line) +: 16];
      key = tags[4*random_range(0, 3) +: 4];
      mask = '0;
      for (int g = 0; g < 4; g++) begin
        mask[g] = tags[4*g +: 4] == key && chance(70);
      end
      check(line, key, mask, timed);
    endfunction

    static function void write(line_t line, bit [15:0] tags, longint not_before = 0);
      item_t item;
      item.write = 1'b1;
      item.check = 1'b0;
      item.line = line;
      item.key = '0;
      item.mask = '0;
      item.flit = random_flit(tags);
      item.timed = 1'b0;
      item.snooped = 1'b0;
      item.not_before = not_before;
      write_queue.push_back(item);
      activity(line, 1);
    endfunction

    // a READ whose L3 line names snoop responses, with no other access to the line until it leaves
    static function void snooped_read(line_t line, int owed, int early, int extra, int late_strays, int gap,
                                      bit [3:0] mask = 4'h0);
      item_t item;
      snoop_plans[line] = '{12'h0, 1'b0, owed, early, extra, late_strays, gap, mask};
      item.write = 1'b0;
      item.check = 1'b0;
      item.line = line;
      item.key = '0;
      item.mask = '0;
      item.flit = '0;
      item.timed = 1'b0;
      item.snooped = 1'b1;
      item.not_before = 0;
      request_queue.push_back(item);
      activity(line, 1);
    endfunction

  endclass

endpackage
