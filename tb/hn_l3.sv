module hn_l3 (
  input  logic         clk,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [41:0]  cmd_addr,
  input  logic [6:0]   cmd_entry,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [41:0]  wr_addr,
  input  logic [527:0] wr_flit,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [6:0]   rd_entry,
  output logic [2:0]   rd_snoops,
  output logic [527:0] rd_flit
);

  import hn_reference_pkg::*;
  import hn_tb_pkg::*;

  l3_line_t lines [$];
  longint   last_due;
  bit       cmd_waiting;
  bit [48:0] cmd_held;
  bit       wr_waiting;
  bit [569:0] wr_held;

  initial begin
    cmd_ready = 1'b0;
    wr_ready = 1'b0;
    rd_valid = 1'b0;
    rd_entry = '0;
    rd_snoops = '0;
    rd_flit = '0;
    last_due = 0;
    cmd_waiting = 1'b0;
    cmd_held = '0;
    wr_waiting = 1'b0;
    wr_held = '0;
  end

  function automatic void plan_snoops(line_t line, bit [6:0] entry, longint due, output int owed);
    snoop_plan_t plan;
    snoop_t snoop;
    int early;
    int extra;
    owed = 0;
    if (!snoop_plans.exists(line)) begin
      return;
    end
    if (!snoop_plans[line].sent) begin
      return;
    end
    plan = snoop_plans[line];
    owed = plan.owed;

    // a response kept from before a reset arrives ahead of the new READ's own
    if (late_snoop_armed && entry[4:0] == late_snoop.entry[4:0]) begin
      late_snoop.not_before = cycle + 1;
      snoop_queue.push_front(late_snoop);
      late_snoop_armed = 1'b0;
      late_snoop_held = 1'b0;
      late_match_entry = entry;
    end

    snoop.entry = entry;
    snoop.id = plan.id;
    snoop.generation = generation;
    snoop.after_line = 1'b0;
    // responses beyond the count are extra only when every owed one came ahead of the line
    early = plan.early < owed ? plan.early : owed;
    extra = early == owed ? plan.extra : 0;
    for (int i = 0; i < early + extra; i++) begin
      snoop.tags = 16'(random32());
      snoop.mask = plan.mask != 0 ? plan.mask : 4'(random32());
      snoop.merges = 1'b1;
      snoop.stray = i >= early;
      snoop.not_before = cycle + 1;
      snoop.deadline = snoop.stray ? due - 4 : 0;
      snoop_queue.push_back(snoop);
    end
    for (int i = early; i < owed; i++) begin
      snoop.tags = 16'(random32());
      snoop.mask = plan.mask != 0 ? plan.mask : 4'(random32());
      snoop.merges = 1'b1;
      snoop.stray = 1'b0;
      snoop.not_before = due + snoop_delay + plan.after_gap * (i - early);
      snoop.deadline = 0;
      if (snoop_keep) begin
        snoop_keep = 1'b0;
        late_snoop = snoop;
        late_snoop_held = 1'b1;
      end else begin
        snoop_queue.push_back(snoop);
      end
    end
    for (int i = 0; i < plan.late_strays; i++) begin
      snoop.tags = 16'(random32());
      snoop.mask = plan.mask != 0 ? plan.mask : 4'(random32());
      snoop.merges = 1'b0;
      snoop.stray = 1'b1;
      snoop.after_line = 1'b1;
      snoop.not_before = 4 + i;
      snoop.deadline = 0;
      snoop_queue.push_back(snoop);
    end
  endfunction

  always @(negedge clk) begin
    l3_line_t line;
    int owed;
    int latency;
    bit next_cmd_ready;
    bit next_wr_ready;
    bit cmd_taken;
    bit wr_taken;

    // a valid stays up with its payload until it is taken
    if (judged && !in_reset) begin
      if (cmd_waiting && (!cmd_valid || {cmd_addr, cmd_entry} != cmd_held)) begin
        model.error("l3_cmd_valid fell or its payload changed before the transfer");
      end
      if (wr_waiting && (!wr_valid || {wr_addr, wr_flit} != wr_held)) begin
        model.error("l3_wr_valid fell or its payload changed before the transfer");
      end
    end

    next_cmd_ready = !l3_cmd_hold && !chance(l3_cmd_stall);
    next_wr_ready = !l3_wr_hold && !chance(l3_wr_stall);
    cmd_ready <= next_cmd_ready;
    wr_ready <= next_wr_ready;
    cmd_taken = judged && !in_reset && cmd_valid && next_cmd_ready;
    wr_taken = judged && !in_reset && wr_valid && next_wr_ready;
    cmd_waiting = judged && !in_reset && cmd_valid && !next_cmd_ready;
    cmd_held = {cmd_addr, cmd_entry};
    wr_waiting = judged && !in_reset && wr_valid && !next_wr_ready;
    wr_held = {wr_addr, wr_flit};

    if (cmd_taken && wr_taken && cmd_addr == wr_addr) begin
      model.error($sformatf("l3_cmd and l3_wr for line %011x accepted at one edge", cmd_addr));
    end

    if (wr_taken) begin
      if (trace) begin
        $display("%0d l3_wr line %011x tags %04x", cycle + 1, wr_addr, wr_flit[527:512]);
      end
      model.l3_write(wr_addr, wr_flit);
      l3_data[wr_addr] = wr_flit[511:0];
      if (measure_lines) begin
        if (l3_writes_measured == 0) begin
          first_l3_write = cycle + 1;
        end
        last_l3_write = cycle + 1;
        l3_writes_measured++;
      end
    end

    if (cmd_taken) begin
      if (trace) begin
        $display("%0d l3_cmd line %011x entry %02x", cycle + 1, cmd_addr, cmd_entry);
      end
      model.l3_command(cmd_addr);
      note_epoch(cmd_entry, "l3_cmd");
      note_entry(cmd_entry, cmd_addr, 1'b0, $sformatf("l3_cmd of line %011x", cmd_addr));
      latency = random_range(l3_latency_low, l3_latency_high);
      line.due = cycle + 1 + latency;
      if (line.due <= last_due) begin
        line.due = last_due + 1;
      end
      last_due = line.due;
      plan_snoops(cmd_addr, cmd_entry, line.due, owed);
      line.entry = cmd_entry;
      line.snoops = 3'(owed);
      line.flit = {16'(random32()), l3_read(cmd_addr)};
      line.generation = generation;
      line.fake = 1'b0;
      lines.push_back(line);
    end

    // read lines, presented from their due cycle
    if (judged && in_reset && rd_ready) begin
      model.error("l3_rd_ready high while rst_n is in effect");
    end
    if (judged && cycle == reset_end_cycle && !rd_ready) begin
      model.error("l3_rd_ready low in the first cycle after the reset");
    end
    if (l3_extra_lines.size() > 0 && l3_extra_lines[0].due <= cycle) begin
      lines.push_front(l3_extra_lines.pop_front());
    end
    if (lines.size() > 0 && lines[0].due <= cycle) begin
      rd_valid <= 1'b1;
      rd_entry <= lines[0].entry;
      rd_snoops <= lines[0].snoops;
      rd_flit <= lines[0].flit;
      if (rd_ready) begin
        if (trace) begin
          $display("%0d l3_rd entry %02x snoops %0d", cycle + 1, lines[0].entry, lines[0].snoops);
        end
        line = lines.pop_front();
        if (cycle == reset_end_cycle) begin
          line_in_first_cycle = 1'b1;
        end
        if (line.fake || line.generation != generation) begin
          count_stale++;
          l3_lines_dropped++;
        end else if (entry_waits(line.entry[4:0])) begin
          line_ready[entry_holder[line.entry[4:0]]] = cycle + 1;
        end
      end
    end else begin
      rd_valid <= 1'b0;
    end
    l3_lines_waiting = lines.size() + l3_extra_lines.size();
  end

endmodule
