module hn_tag_store (
  input  logic        clk,
  input  logic        link_up,
  input  logic        req_vld,
  input  logic [1:0]  req_op,
  input  logic [6:0]  req_entry,
  input  logic [39:0] req_addr,
  input  logic [63:0] req_tags,
  input  logic [15:0] req_mask,
  output logic        req_crd,
  output logic        rsp_vld,
  output logic [6:0]  rsp_entry,
  output logic [63:0] rsp_tags,
  input  logic        rsp_crd
);

  import hn_reference_pkg::*;
  import hn_tb_pkg::*;

  localparam int RESPONSE_SLOTS = 8;
  localparam int RESPONSE_RETURN_CYCLES = 32;

  memory_request_t  waiting [$];
  memory_response_t responses [$];
  longint unreturned [$];
  int owed;
  bit was_up;

  // each excess of credits is reported once, at the count it first reached
  int response_excess;

  initial begin
    req_crd = 1'b0;
    rsp_vld = 1'b0;
    rsp_entry = '0;
    rsp_tags = '0;
    owed = 0;
    was_up = 1'b0;
    response_excess = RESPONSE_SLOTS;
  end

  function automatic void apply(memory_request_t request);
    memory_response_t response;
    bit [63:0] bits;
    case (request.op)
      OP_FETCH: begin
        response.entry = request.entry;
        response.block = request.block;
        response.tags = memory_read(request.block);
        response.due = cycle + (memory_latency_high > memory_latency ? random_range(memory_latency, memory_latency_high)
                                                                     : memory_latency);
        response.generation = request.generation;
        response.fake = 1'b0;
        if (memory_keep) begin
          memory_keep = 1'b0;
          late_fetch = response;
          late_fetch_held = 1'b1;
        end else begin
          responses.push_back(response);
        end
      end
      OP_WRITE_BLOCK: begin
        memory_tags[request.block] = request.tags;
      end
      OP_WRITE_MASKED: begin
        bits = granule_bits(request.mask);
        memory_tags[request.block] = (memory_read(request.block) & ~bits) | (request.tags & bits);
      end
      default: begin
      end
    endcase
  endfunction

  always @(negedge clk) begin
    memory_request_t request;
    memory_response_t response;
    bit sent;
    req_crd <= 1'b0;
    rsp_vld <= 1'b0;

    if (!link_up || !judged) begin
      if (judged && req_vld) begin
        model.error("mesh_req_out valid while the link is down");
      end
      while (waiting.size() > 0) begin
        apply(waiting.pop_front());
      end
      was_up = 1'b0;
      owed = 0;
      unreturned.delete();
      req_out_agent_credits = 0;
      response_credits = 0;
      response_excess = RESPONSE_SLOTS;
      if (credit_noise && judged) begin
        req_crd <= 1'(random32());
      end
    end else begin
      if (!was_up) begin
        owed = req_out_slots;
        was_up = 1'b1;
      end

      // receive
      if (req_vld) begin
        if (req_out_agent_credits <= 0) begin
          model.error($sformatf("mesh_req_out op %0d for block %010x sent without a credit", req_op, req_addr));
        end
        req_out_agent_credits--;
        if (trace) begin
          $display("%0d mesh_req_out op %0d entry %02x block %010x tags %016x mask %04x", cycle, req_op, req_entry,
                   req_addr, req_tags, req_mask);
        end
        model.memory_message(req_op, req_addr, req_tags, req_mask);
        case (req_op)
          OP_FETCH: begin
            count_fetches++;
            note_epoch(req_entry, "FETCH");
            note_entry(req_entry, {req_addr, 2'd0}, 1'b1, $sformatf("FETCH of block %010x", req_addr));

            // the kept response goes ahead of the new FETCH's own
            if (late_fetch_armed && req_entry[4:0] == late_fetch.entry[4:0]) begin
              late_fetch.due = cycle;
              memory_extra_responses.push_back(late_fetch);
              late_fetch_armed = 1'b0;
              late_fetch_held = 1'b0;
              late_match_entry = req_entry;
            end
          end
          OP_WRITE_BLOCK: begin
            count_writebacks++;
          end
          OP_WRITE_MASKED: begin
            count_masked++;
          end
          default: begin
          end
        endcase
        request.op = req_op;
        request.entry = req_entry;
        request.block = req_addr;
        request.tags = req_tags;
        request.mask = req_mask;
        request.arrival = cycle;
        request.generation = generation;
        waiting.push_back(request);
      end

      // a FETCH is taken only when its response has room, so credits stop while responses cannot leave
      if (!memory_hold && waiting.size() > 0 && waiting[0].arrival < cycle &&
          (waiting[0].op != OP_FETCH || responses.size() < memory_response_limit)) begin
        apply(waiting.pop_front());
        owed++;
      end
      if (owed > 0 && !req_out_hold) begin
        owed--;
        req_out_agent_credits++;
        req_crd <= 1'b1;
      end

      // respond
      sent = 1'b0;
      if (response_credits > 0 && memory_extra_responses.size() > 0 && memory_extra_responses[0].due <= cycle) begin
        response = memory_extra_responses.pop_front();
        sent = 1'b1;
      end else if (response_credits > 0 && responses.size() > 0 && responses[0].due <= cycle) begin
        response = responses.pop_front();
        sent = 1'b1;
      end
      if (sent) begin
        unreturned.push_back(cycle);
        response_credits--;
        rsp_vld <= 1'b1;
        rsp_entry <= response.entry;
        rsp_tags <= response.tags;
        if (trace) begin
          $display("%0d mesh_rsp_in entry %02x block %010x tags %016x", cycle + 1, response.entry, response.block,
                   response.tags);
        end
        if (response.fake || response.generation != generation) begin
          count_stale++;
        end else begin
          response_sent[response.block] = cycle;
          model.fetch_response(response.block, response.tags);
        end
      end
      // a fetch response is taken into its entry as it arrives, whatever mesh_req_out is doing
      if (rsp_crd) begin
        response_credits++;
        if (unreturned.size() > 0) begin
          void'(unreturned.pop_front());
        end
      end
      if (unreturned.size() > 0 && cycle - unreturned[0] > RESPONSE_RETURN_CYCLES) begin
        model.error($sformatf("mesh_rsp_in credit of the response sent in cycle %0d not returned after %0d cycles",
                              unreturned[0], RESPONSE_RETURN_CYCLES));
        void'(unreturned.pop_front());
      end
      if (response_credits > response_excess) begin
        response_excess = response_credits;
        model.error($sformatf("router holds %0d mesh_rsp_in credits, more than the %0d slots", response_credits,
                              RESPONSE_SLOTS));
      end
    end
    memory_requests_waiting = waiting.size();
    memory_responses_waiting = responses.size() + memory_extra_responses.size();
  end

endmodule
