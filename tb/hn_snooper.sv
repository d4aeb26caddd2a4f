module hn_snooper (
  input  logic        clk,
  input  logic        link_up,
  output logic        snp_vld,
  output logic [6:0]  snp_entry,
  output logic [15:0] snp_tags,
  output logic [3:0]  snp_mask,
  input  logic        snp_crd
);

  import hn_reference_pkg::*;
  import hn_tb_pkg::*;

  localparam int SNOOP_SLOTS = 8;

  // each excess of credits is reported once, at the count it first reached
  int snoop_excess;

  initial begin
    snp_vld = 1'b0;
    snp_entry = '0;
    snp_tags = '0;
    snp_mask = '0;
    snoop_excess = SNOOP_SLOTS;
  end

  // the oldest response that may leave now, keeping each entry's responses in order
  function automatic int pick();
    bit [6:0] blocked [$];
    bit waiting;
    foreach (snoop_queue[i]) begin
      waiting = 1'b0;
      foreach (blocked[j]) begin
        if (blocked[j] == snoop_queue[i].entry) begin
          waiting = 1'b1;
        end
      end
      if (!waiting && !snoop_queue[i].after_line && snoop_queue[i].not_before <= cycle) begin
        return i;
      end
      blocked.push_back(snoop_queue[i].entry);
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    snoop_t snoop;
    int chosen;
    snp_vld <= 1'b0;

    if (!link_up || !judged) begin
      snoop_credits = 0;
      snoop_excess = SNOOP_SLOTS;
    end else begin
      // an extra response that can no longer come ahead of its line is not sent
      while (snoop_queue.size() > 0 && snoop_queue[0].deadline != 0 && snoop_queue[0].deadline <= cycle &&
             snoop_queue[0].not_before <= cycle) begin
        void'(snoop_queue.pop_front());
      end
      chosen = snoop_credits > 0 ? pick() : -1;
      if (chosen >= 0 && snoop_queue[chosen].deadline != 0 && snoop_queue[chosen].deadline <= cycle) begin
        snoop_queue.delete(chosen);
        chosen = -1;
      end
      if (chosen >= 0) begin
        snoop = snoop_queue[chosen];
        snoop_queue.delete(chosen);
        snoop_credits--;
        snp_vld <= 1'b1;
        snp_entry <= snoop.entry;
        snp_tags <= snoop.tags;
        snp_mask <= snoop.mask;
        if (trace) begin
          $display("%0d snoop entry %02x tags %04x mask %x for %03x%s", cycle + 1, snoop.entry, snoop.tags, snoop.mask,
                   snoop.id, snoop.merges ? "" : " (stray)");
        end
        if (snoop.generation != generation || snoop.stray) begin
          count_stray++;
        end
        if (snoop.merges && snoop.generation == generation) begin
          model.snoop_merge(snoop.id, snoop.tags, snoop.mask);
        end
        if (measure_snoops) begin
          if (snoops_measured == 0) begin
            first_snoop = cycle;
          end
          last_snoop = cycle;
          snoops_measured++;
        end
      end
      if (snp_crd) begin
        snoop_credits++;
      end
      if (snoop_credits > snoop_excess) begin
        snoop_excess = snoop_credits;
        model.error($sformatf("router holds %0d mesh_snp_in credits, more than the %0d slots", snoop_credits,
                              SNOOP_SLOTS));
      end
    end
  end

endmodule
