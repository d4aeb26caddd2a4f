module hn_mesh_sink (
  input  logic         clk,
  input  logic         link_up,
  input  logic         rsp_vld,
  input  logic [11:0]  rsp_id,
  input  logic         rsp_pass,
  input  logic [15:0]  rsp_tags,
  output logic         rsp_crd,
  input  logic         dat_vld,
  input  logic [11:0]  dat_id,
  input  logic [527:0] dat_flit,
  output logic         dat_crd
);

  import hn_reference_pkg::*;
  import hn_tb_pkg::*;

  // arrivals hold the cycle from which each slot may be freed
  typedef struct {
    int     owed;
    longint arrivals [$];
  } buffer_t;

  buffer_t rsp_buffer;
  buffer_t dat_buffer;
  bit      was_up;

  initial begin
    rsp_crd = 1'b0;
    dat_crd = 1'b0;
    was_up = 1'b0;
    rsp_buffer.owed = 0;
    dat_buffer.owed = 0;
  end

  function automatic int owed_snoops(bit [11:0] id);
    int count;
    count = 0;
    foreach (snoop_queue[i]) begin
      if (snoop_queue[i].id == id && snoop_queue[i].generation == generation && snoop_queue[i].merges &&
          !snoop_queue[i].stray) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void release_strays(bit [11:0] id);
    foreach (snoop_queue[i]) begin
      if (snoop_queue[i].after_line && snoop_queue[i].id == id && snoop_queue[i].generation == generation) begin
        snoop_queue[i].after_line = 1'b0;
        snoop_queue[i].not_before = cycle + snoop_queue[i].not_before;
      end
    end
  endfunction

  always @(negedge clk) begin
    int latency;
    line_t line;
    bit snooped;
    rsp_crd <= 1'b0;
    dat_crd <= 1'b0;

    if (!link_up || !judged) begin
      if (judged && (rsp_vld || dat_vld)) begin
        model.error("mesh_rsp_out or mesh_dat_out valid while the link is down");
      end
      was_up = 1'b0;
      rsp_out_agent_credits = 0;
      dat_out_agent_credits = 0;
      rsp_buffer.arrivals.delete();
      dat_buffer.arrivals.delete();
      rsp_buffer.owed = 0;
      dat_buffer.owed = 0;
      if (credit_noise && judged) begin
        rsp_crd <= 1'(random32());
        dat_crd <= 1'(random32());
      end
    end else begin
      if (!was_up) begin
        rsp_buffer.owed = rsp_out_slots;
        dat_buffer.owed = dat_out_slots;
        was_up = 1'b1;
      end

      if (rsp_vld) begin
        if (rsp_out_agent_credits <= 0) begin
          model.error($sformatf("answer %03x sent on mesh_rsp_out without a credit", rsp_id));
        end
        rsp_out_agent_credits--;
        rsp_buffer.arrivals.push_back(cycle + 1);
        if (model.requests.exists(rsp_id)) begin
          activity(model.requests[rsp_id].line, -1);
        end
        if (trace) begin
          $display("%0d answer %03x pass %0d tags %04x", cycle, rsp_id, rsp_pass, rsp_tags);
        end
        latency = model.answer(rsp_id, rsp_pass, rsp_tags, cycle);
        if (!rsp_pass) begin
          count_check_fails++;
        end
        if (measure_checks && latency >= 0) begin
          checks_measured++;
          if (latency > max_check_latency) begin
            max_check_latency = latency;
          end
        end
      end

      if (dat_vld) begin
        if (dat_out_agent_credits <= 0) begin
          model.error($sformatf("line %03x sent on mesh_dat_out without a credit", dat_id));
        end
        dat_out_agent_credits--;
        dat_buffer.arrivals.push_back(cycle + (dat_out_return_high > dat_out_return_low ?
                                               random_range(dat_out_return_low, dat_out_return_high) : dat_out_return_low));
        snooped = 1'b0;
        if (model.requests.exists(dat_id)) begin
          line = model.requests[dat_id].line;
          if (snoop_plans.exists(line)) begin
            snooped = snoop_plans[line].sent && snoop_plans[line].id == dat_id;
          end
          activity(line, -1);
        end
        if (trace) begin
          $display("%0d line %03x tags %04x", cycle, dat_id, dat_flit[527:512]);
        end
        if (snooped && owed_snoops(dat_id) > 0) begin
          model.error($sformatf("READ %03x left on mesh_dat_out before %0d of its owed snoop responses came", dat_id,
                                owed_snoops(dat_id)));
        end
        latency = model.line_out(dat_id, dat_flit, cycle);
        if (snooped) begin
          snoop_plans.delete(line);
          release_strays(dat_id);
        end
        if (measure_lines) begin
          if (lines_measured == 0) begin
            first_line_out = cycle;
          end
          last_line_out = cycle;
          lines_measured++;
        end
      end

      // a slot frees after its flit came, unless the router withholds it
      if (!rsp_out_hold && rsp_buffer.arrivals.size() > 0 && rsp_buffer.arrivals[0] <= cycle) begin
        void'(rsp_buffer.arrivals.pop_front());
        rsp_buffer.owed++;
      end
      if (rsp_buffer.owed > 0) begin
        rsp_buffer.owed--;
        rsp_out_agent_credits++;
        rsp_crd <= 1'b1;
      end
      if (!dat_out_hold && dat_buffer.arrivals.size() > 0 && dat_buffer.arrivals[0] <= cycle) begin
        void'(dat_buffer.arrivals.pop_front());
        dat_buffer.owed++;
      end
      if (dat_buffer.owed > 0) begin
        dat_buffer.owed--;
        dat_out_agent_credits++;
        dat_crd <= 1'b1;
      end
    end
  end

endmodule
