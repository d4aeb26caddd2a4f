module hn_mesh_source (
  input  logic         clk,
  input  logic         link_up,
  output logic         req_vld,
  output logic         req_op,
  output logic [11:0]  req_id,
  output logic [41:0]  req_addr,
  output logic [3:0]   req_key,
  output logic [3:0]   req_mask,
  input  logic         req_crd,
  output logic         dat_vld,
  output logic [41:0]  dat_addr,
  output logic [527:0] dat_flit,
  input  logic         dat_crd
);

  import hn_reference_pkg::*;
  import hn_tb_pkg::*;

  localparam int REQUEST_SLOTS = 32;
  localparam int WRITE_SLOTS = 8;

  bit [11:0] next_id;

  // each excess of credits is reported once, at the count it first reached
  int request_excess;
  int write_excess;

  initial begin
    req_vld = 1'b0;
    req_op = 1'b0;
    req_id = '0;
    req_addr = '0;
    req_key = '0;
    req_mask = '0;
    dat_vld = 1'b0;
    dat_addr = '0;
    dat_flit = '0;
    next_id = '0;
    request_excess = REQUEST_SLOTS;
    write_excess = WRITE_SLOTS;
  end

  function automatic bit [11:0] free_id();
    while (model.requests.exists(next_id)) begin
      next_id++;
    end
    return next_id++;
  endfunction

  always @(negedge clk) begin
    item_t item;
    int in_flight;
    req_vld <= 1'b0;
    dat_vld <= 1'b0;

    if (!link_up || !judged) begin
      request_credits = 0;
      write_credits = 0;
      request_excess = REQUEST_SLOTS;
      write_excess = WRITE_SLOTS;
    end else begin
      // a WRITE captured with a request is the older of the two
      if (write_credits > 0 && write_queue.size() > 0 && write_queue[0].not_before <= cycle) begin
        item = write_queue.pop_front();
        write_credits--;
        dat_vld <= 1'b1;
        dat_addr <= item.line;
        dat_flit <= item.flit;
        if (trace) begin
          $display("%0d WRITE line %011x tags %04x", cycle + 1, item.line, item.flit[527:512]);
        end
        model.ingress_write(item.line, item.flit);
        activity(item.line, -1);
        count_writes++;
      end

      if (request_credits > 0 && request_queue.size() > 0 && request_queue[0].not_before <= cycle) begin
        item = request_queue.pop_front();
        request_credits--;
        req_vld <= 1'b1;
        req_op <= item.check;
        req_id <= free_id();
        req_addr <= item.line;
        req_key <= item.check ? item.key : 4'(random32());
        req_mask <= item.check ? item.mask : 4'(random32());
        model.ingress_request(item.check, next_id - 1'b1, item.line, item.key, item.mask, item.timed, cycle + 1);
        if (trace) begin
          $display("%0d %s %03x line %011x tags %04x%s", cycle + 1, item.check ? "CHECK" : "READ", next_id - 1'b1,
                   item.line, model.requests[next_id - 1'b1].tags, model.requests[next_id - 1'b1].hit_known ?
                   (model.requests[next_id - 1'b1].hit ? " hit" : " miss") : "");
        end
        if (item.snooped) begin
          snoop_plans[item.line].id = next_id - 1'b1;
          snoop_plans[item.line].sent = 1'b1;
        end
        count_requests++;
        in_flight = model.requests.num();
        if (in_flight > outstanding_peak) begin
          outstanding_peak = in_flight;
        end
        if (measure_checks || measure_lines) begin
          if (requests_measured == 0) begin
            first_request = cycle + 1;
          end
          last_request = cycle + 1;
          requests_measured++;
        end
      end

      // a pulse seen now pays for a flit in the next cycle at the earliest
      if (req_crd) begin
        request_credits++;
      end
      if (dat_crd) begin
        write_credits++;
      end
      if (request_credits > request_excess) begin
        request_excess = request_credits;
        model.error($sformatf("router holds %0d mesh_req_in credits, more than the tracker's entries", request_credits));
      end
      if (write_credits > write_excess) begin
        write_excess = write_credits;
        model.error($sformatf("router holds %0d mesh_dat_in credits, more than the %0d slots", write_credits, WRITE_SLOTS));
      end
    end
  end

endmodule
