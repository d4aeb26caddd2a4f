package hn_reference_pkg;

  typedef bit [41:0] line_t;
  typedef bit [39:0] block_t;

  localparam int SLICES = 4;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int HIT_LATENCY = 9;

  localparam bit [1:0] OP_FETCH = 2'd0;
  localparam bit [1:0] OP_WRITE_BLOCK = 2'd1;
  localparam bit [1:0] OP_WRITE_MASKED = 2'd2;

  typedef struct packed {
    bit [1:0]  op;
    bit [63:0] tags;
    bit [15:0] mask;
  } message_t;

  typedef struct packed {
    bit [15:0] tags;
    bit [3:0]  mask;
  } merge_t;

  typedef struct packed {
    bit [3:0]       valid;
    bit [3:0]       dirty;
    bit [1:0]       pointer;
    bit [3:0][39:0] block;
    bit [3:0][63:0] tags;
  } set_t;

  typedef struct {
    bit         check;
    bit [11:0]  id;
    line_t      line;
    bit [3:0]   key;
    bit [3:0]   mask;
    bit [15:0]  tags;
    bit [511:0] data;
    longint     ingress;
    bit         timed;
    bit         hit_known;
    bit         hit;
    bit [3:0]   supplied;
    bit         merge_sent;
  } request_t;

  typedef struct {
    bit         write;
    bit         accepted;
    bit [527:0] flit;
  } l3_access_t;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // memory tags and L3 data that no write has reached yet
  function automatic bit [63:0] initial_tags(block_t block);
    return mix64({24'h7A_61E5, block});
  endfunction

  function automatic bit [511:0] initial_data(line_t line);
    bit [511:0] data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = mix64({19'h5EED, line, k[2:0]});
    end
    return data;
  endfunction

  // address fields
  function automatic int slice_of(line_t line);
    return int'(line[8:7]);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[16:9]);
  endfunction

  function automatic int index_of(line_t line);
    return int'(line[1:0]);
  endfunction

  function automatic block_t block_of(line_t line);
    return line[41:2];
  endfunction

  function automatic int block_slice(block_t block);
    return int'(block[6:5]);
  endfunction

  function automatic int block_set(block_t block);
    return int'(block[14:7]);
  endfunction

  // a line address that the home function maps to node
  function automatic line_t make_line(int node, int slice, int set, bit [24:0] upper, int index);
    bit [47:0] address;
    address = '0;
    address[47:23] = upper;
    address[22:15] = set[7:0];
    address[14:13] = slice[1:0];
    address[12:8] = node[4:0] ^ address[17:13];
    address[7:6] = index[1:0];
    return address[47:6];
  endfunction

  function automatic bit check_passes(bit [15:0] tags, bit [3:0] key, bit [3:0] mask);
    for (int g = 0; g < 4; g++) begin
      if (mask[g] && tags[4*g +: 4] != key) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit [63:0] granule_bits(bit [15:0] mask);
    bit [63:0] bits;
    for (int g = 0; g < 16; g++) begin
      bits[4*g +: 4] = {4{mask[g]}};
    end
    return bits;
  endfunction

  class hn_reference;

    int         errors;
    longint     cycle;
    bit         flushing;

    // architectural view, what the next request would see
    bit [63:0]  arch_tags [block_t];
    bit [511:0] arch_data [line_t];
    bit         versions [bit [63:0]];

    // slice contents, exact while a set is known
    set_t       sets [SLICES][SETS];
    bit         known [SLICES][SETS];
    bit         unsettled [SLICES][SETS];
    block_t     fill_block [SLICES][SETS];
    bit         victim_valid [SLICES][SETS];
    block_t     victim_block [SLICES][SETS];
    bit         fill_waiting [block_t];

    // tag merges that wait in the agent for their block's fill
    message_t   held [block_t][$];

    // expected traffic
    message_t   expected [block_t][$];
    merge_t     merges [line_t][$];
    l3_access_t l3_accesses [line_t][$];
    request_t   requests [bit [11:0]];
    int         outstanding [block_t];
    bit         fetch_open [block_t];

    function new();
      errors = 0;
      cycle = 0;
      flushing = 0;
      clear_slices();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void clear_slices();
      for (int s = 0; s < SLICES; s++) begin
        for (int x = 0; x < SETS; x++) begin
          sets[s][x] = '0;
          known[s][x] = 1'b1;
          unsettled[s][x] = 1'b0;
          fill_block[s][x] = '0;
          victim_valid[s][x] = 1'b0;
          victim_block[s][x] = '0;
        end
      end
      fill_waiting.delete();
      held.delete();
      expected.delete();
      merges.delete();
    endfunction

    function void reset_clk();
      clear_slices();
      requests.delete();
      outstanding.delete();
      l3_accesses.delete();
      fetch_open.delete();
      flushing = 0;
    endfunction

    function bit [63:0] tags_of(block_t block);
      if (!arch_tags.exists(block)) begin
        arch_tags[block] = initial_tags(block);
        note_version(block, arch_tags[block]);
      end
      return arch_tags[block];
    endfunction

    function bit [511:0] data_of(line_t line);
      if (!arch_data.exists(line)) begin
        arch_data[line] = initial_data(line);
      end
      return arch_data[line];
    endfunction

    // Tags that each line of a block has held, kept per line: the interface specification orders the
    // merges of one line but leaves merges of different lines of a block in any order, so a block's tags
    // are only checked line by line where the model has lost track of a set.
    function void note_version(block_t block, bit [63:0] tags);
      for (int i = 0; i < 4; i++) begin
        versions[mix64({22'h0, 2'(i), block}) ^ {48'h0, tags[16*i +: 16]}] = 1'b1;
      end
    endfunction

    function bit seen_version(block_t block, bit [63:0] tags);
      for (int i = 0; i < 4; i++) begin
        if (!versions.exists(mix64({22'h0, 2'(i), block}) ^ {48'h0, tags[16*i +: 16]})) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int find_way(int slice, int set, block_t block);
      for (int w = 0; w < WAYS; w++) begin
        if (sets[slice][set].valid[w] && sets[slice][set].block[w] == block) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int victim_way(int slice, int set);
      for (int w = 0; w < WAYS; w++) begin
        if (!sets[slice][set].valid[w]) begin
          return w;
        end
      end
      return int'(sets[slice][set].pointer);
    endfunction

    // whether an access to the block meets a fill of its set in either order
    function bit racing_victim(int slice, int set, block_t block);
      return unsettled[slice][set] && victim_valid[slice][set] && block == victim_block[slice][set];
    endfunction

    // the set's order against a fill is free, so its traffic is no longer predicted
    function void forget_set(int slice, int set);
      block_t blocks [$];
      known[slice][set] = 1'b0;
      foreach (expected[block]) begin
        if (block_slice(block) == slice && block_set(block) == set) begin
          blocks.push_back(block);
        end
      end
      foreach (fill_waiting[block]) begin
        if (block_slice(block) == slice && block_set(block) == set) begin
          blocks.push_back(block);
        end
      end
      foreach (held[block]) begin
        if (block_slice(block) == slice && block_set(block) == set) begin
          blocks.push_back(block);
        end
      end
      foreach (blocks[i]) begin
        expected.delete(blocks[i]);
        fill_waiting.delete(blocks[i]);
        held.delete(blocks[i]);
      end
    endfunction

    // a snooped READ's merge may reach the slice at any time before its line leaves
    function bit merge_pending(block_t block);
      foreach (requests[id]) begin
        if (!requests[id].check && requests[id].supplied != 0 && !requests[id].merge_sent &&
            block_of(requests[id].line) == block) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit merge_pending_in_set(int slice, int set);
      foreach (requests[id]) begin
        if (!requests[id].check && requests[id].supplied != 0 && !requests[id].merge_sent &&
            slice_of(requests[id].line) == slice && set_of(requests[id].line) == set) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int early_merge(line_t line, bit [3:0] mask, bit [15:0] tags);
      bit [15:0] bits;
      bits = granule_bits(16'(mask))[15:0];
      foreach (requests[id]) begin
        if (!requests[id].check && requests[id].line == line && !requests[id].merge_sent &&
            requests[id].supplied == mask && ((requests[id].tags ^ tags) & bits) == 0) begin
          return int'(id);
        end
      end
      return -1;
    endfunction

    function void count_block(block_t block, int step);
      if (!outstanding.exists(block)) begin
        outstanding[block] = 0;
      end
      outstanding[block] += step;
      if (outstanding[block] == 0) begin
        outstanding.delete(block);
      end
    endfunction

    // ingress
    function void ingress_request(bit check, bit [11:0] id, line_t line, bit [3:0] key, bit [3:0] mask,
                                  bit timed, longint edge_number);
      request_t request;
      block_t block;
      int slice;
      int set;
      int way;
      block = block_of(line);
      slice = slice_of(line);
      set = set_of(line);
      if (requests.exists(id)) begin
        error($sformatf("bench reused identifier %03x", id));
      end
      request.check = check;
      request.id = id;
      request.line = line;
      request.key = key;
      request.mask = mask;
      request.tags = tags_of(block)[16*index_of(line) +: 16];
      request.data = check ? '0 : data_of(line);
      request.ingress = edge_number;
      request.timed = timed;
      request.hit_known = 1'b0;
      request.hit = 1'b0;
      request.supplied = '0;
      request.merge_sent = 1'b0;

      // a miss while the block's fetch is outstanding shares that fetch
      if (known[slice][set]) begin
        way = find_way(slice, set, block);
        if (racing_victim(slice, set, block)) begin
          forget_set(slice, set);
        end else if (way >= 0) begin
          request.hit_known = 1'b1;
          request.hit = 1'b1;
        end else if (fill_waiting.exists(block)) begin
          request.hit_known = 1'b1;
        end else if (unsettled[slice][set]) begin
          forget_set(slice, set);
        end else begin
          request.hit_known = 1'b1;
          expected[block].push_back('{OP_FETCH, 64'h0, 16'h0});
          fill_waiting[block] = 1'b1;
          unsettled[slice][set] = 1'b1;
          fill_block[slice][set] = block;
          way = victim_way(slice, set);
          victim_valid[slice][set] = sets[slice][set].valid[way];
          victim_block[slice][set] = sets[slice][set].block[way];
        end
      end

      requests[id] = request;
      count_block(block, 1);
      if (!check) begin
        l3_accesses[line].push_back('{1'b0, 1'b0, '0});
      end
    endfunction

    function void ingress_write(line_t line, bit [527:0] flit);
      arch_data[line] = flit[511:0];
      merge_tags(line, flit[527:512], 4'hF);
      l3_accesses[line].push_back('{1'b1, 1'b0, flit});
    endfunction

    // a WRITE's tags, or the granules that snoop responses supplied
    function void merge_tags(line_t line, bit [15:0] tags, bit [3:0] mask, bit slice_done = 1'b0);
      block_t block;
      bit [63:0] current;
      bit [63:0] placed;
      int index;
      int slice;
      int set;
      int way;
      block = block_of(line);
      index = index_of(line);
      slice = slice_of(line);
      set = set_of(line);
      current = tags_of(block);
      placed = '0;
      for (int g = 0; g < 4; g++) begin
        if (mask[g]) begin
          current[16*index + 4*g +: 4] = tags[4*g +: 4];
          placed[16*index + 4*g +: 4] = tags[4*g +: 4];
        end
      end
      arch_tags[block] = current;
      note_version(block, current);
      if (slice_done) begin
        return;
      end
      merges[line].push_back('{tags, mask});

      if (!known[slice][set]) begin
        return;
      end
      if (racing_victim(slice, set, block)) begin
        forget_set(slice, set);
        return;
      end
      way = find_way(slice, set, block);
      if (way >= 0) begin
        if (flushing) begin
          forget_set(slice, set);
          return;
        end
        for (int g = 0; g < 4; g++) begin
          if (mask[g]) begin
            sets[slice][set].tags[way][16*index + 4*g +: 4] = tags[4*g +: 4];
          end
        end
        sets[slice][set].dirty[way] = 1'b1;
      end else if (fill_waiting.exists(block) && fetch_open.exists(block)) begin
        held[block].push_back('{OP_WRITE_MASKED, placed, 16'(mask) << (4*index)});
      end else begin
        // leaves as WRITE_MASKED unless a miss of another line goes ahead of it and its FETCH leaves first
        expected[block].push_back('{OP_WRITE_MASKED, placed, 16'(mask) << (4*index)});
      end
    endfunction

    // the key is looked up alone first, because Verilator reads both operands of || here and a read of an
    // absent key adds it
    function bit in_flight(bit [11:0] id, bit check);
      if (!requests.exists(id)) begin
        return 1'b0;
      end
      return requests[id].check == check;
    endfunction

    // snoop responses
    function void snoop_merge(bit [11:0] id, bit [15:0] tags, bit [3:0] mask);
      if (!in_flight(id, 1'b0)) begin
        error($sformatf("snoop response planned for %03x, which is no READ in flight", id));
        return;
      end
      for (int g = 0; g < 4; g++) begin
        if (mask[g]) begin
          requests[id].tags[4*g +: 4] = tags[4*g +: 4];
        end
      end
      requests[id].supplied |= mask;
    endfunction

    // answers and lines
    function int answer(bit [11:0] id, bit pass, bit [15:0] tags, longint edge_number);
      request_t request;
      bit expected_pass;
      int latency;
      if (!in_flight(id, 1'b1)) begin
        error($sformatf("answer for identifier %03x, which is no CHECK in flight", id));
        return -1;
      end
      request = requests[id];
      requests.delete(id);
      count_block(block_of(request.line), -1);
      expected_pass = check_passes(request.tags, request.key, request.mask);
      latency = int'(edge_number - request.ingress);
      if (tags != request.tags || pass != expected_pass) begin
        error($sformatf("CHECK %03x line %011x: answer pass %0d tags %04x, expected pass %0d tags %04x",
                        id, request.line, pass, tags, expected_pass, request.tags));
      end
      if (request.timed && request.hit_known && request.hit && latency != HIT_LATENCY) begin
        error($sformatf("CHECK %03x hit answered after %0d cycles, expected %0d", id, latency, HIT_LATENCY));
      end
      return latency;
    endfunction

    // a snoop merge that has not left as WRITE_MASKED takes its place as the line leaves
    function int line_out(bit [11:0] id, bit [527:0] flit, longint edge_number);
      request_t request;
      if (!in_flight(id, 1'b0)) begin
        error($sformatf("line for identifier %03x, which is no READ in flight", id));
        return -1;
      end
      request = requests[id];
      requests.delete(id);
      count_block(block_of(request.line), -1);
      if (flit[527:512] != request.tags) begin
        error($sformatf("READ %03x line %011x: tags %04x, expected %04x", id, request.line, flit[527:512], request.tags));
      end
      if (flit[511:0] != request.data) begin
        error($sformatf("READ %03x line %011x: data differs from the L3 line as ordered", id, request.line));
      end
      if (request.supplied != 0) begin
        merge_tags(request.line, request.tags, request.supplied, request.merge_sent);
      end
      return int'(edge_number - request.ingress);
    endfunction

    // L3 port order
    function void l3_command(line_t line);
      int found;
      found = -1;
      if (l3_accesses.exists(line)) begin
        foreach (l3_accesses[line][i]) begin
          if (found < 0 && !l3_accesses[line][i].write && !l3_accesses[line][i].accepted) begin
            found = i;
          end
        end
      end
      if (found < 0) begin
        error($sformatf("l3_cmd for line %011x, which no READ waits for", line));
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (l3_accesses[line][i].write && !l3_accesses[line][i].accepted) begin
          error($sformatf("l3_cmd for line %011x accepted ahead of an older WRITE", line));
        end
      end
      l3_accesses[line][found].accepted = 1'b1;
      trim_accesses(line);
    endfunction

    function void l3_write(line_t line, bit [527:0] flit);
      int found;
      found = -1;
      if (l3_accesses.exists(line)) begin
        foreach (l3_accesses[line][i]) begin
          if (found < 0 && l3_accesses[line][i].write && !l3_accesses[line][i].accepted) begin
            found = i;
          end
        end
      end
      if (found < 0) begin
        error($sformatf("l3_wr for line %011x, which no WRITE waits for", line));
        return;
      end
      if (l3_accesses[line][found].flit != flit) begin
        error($sformatf("l3_wr for line %011x carries another flit than its WRITE", line));
      end
      for (int i = 0; i < found; i++) begin
        if (!l3_accesses[line][i].write && !l3_accesses[line][i].accepted) begin
          error($sformatf("l3_wr for line %011x accepted ahead of an older READ's command", line));
        end
      end
      l3_accesses[line][found].accepted = 1'b1;
      trim_accesses(line);
    endfunction

    function void trim_accesses(line_t line);
      while (l3_accesses[line].size() > 0 && l3_accesses[line][0].accepted) begin
        void'(l3_accesses[line].pop_front());
      end
      if (l3_accesses[line].size() == 0) begin
        l3_accesses.delete(line);
      end
    endfunction

    // memory tag requests, as the tag store receives them
    function void memory_message(bit [1:0] op, block_t block, bit [63:0] tags, bit [15:0] mask);
      int slice;
      int set;
      int found;
      int nibble;
      line_t line;
      bit [63:0] bits;
      slice = block_slice(block);
      set = block_set(block);
      if (op != OP_FETCH && fetch_open.exists(block)) begin
        error($sformatf("mesh_req_out op %0d for block %010x while its FETCH is outstanding", op, block));
      end
      case (op)
        OP_FETCH: begin
          if (mask != 0) begin
            error($sformatf("FETCH of block %010x with mask %04x", block, mask));
          end
          if (fetch_open.exists(block)) begin
            error($sformatf("second FETCH of block %010x before the first was answered", block));
          end
          if (!outstanding.exists(block)) begin
            error($sformatf("FETCH of block %010x, which no request waits for", block));
          end
          fetch_open[block] = 1'b1;
          if (known[slice][set]) begin
            found = -1;
            if (expected.exists(block)) begin
              foreach (expected[block][i]) begin
                if (found < 0 && expected[block][i].op != OP_WRITE_MASKED) begin
                  found = i;
                end
              end
            end
            if (found < 0 || expected[block][found].op != OP_FETCH) begin
              error($sformatf("FETCH of block %010x, which the slice holds, fetches or writes back", block));
            end else begin
              expected[block].delete(found);
              absorb(block);
            end
          end
        end
        OP_WRITE_BLOCK: begin
          if (mask != 16'hFFFF) begin
            error($sformatf("WRITE_BLOCK of block %010x with mask %04x", block, mask));
          end
          if (known[slice][set]) begin
            found = -1;
            if (expected.exists(block)) begin
              foreach (expected[block][i]) begin
                if (found < 0 && expected[block][i].op != OP_WRITE_MASKED) begin
                  found = i;
                end
              end
            end
            if (found >= 0 && expected[block][found].op == OP_WRITE_BLOCK) begin
              if (expected[block][found].tags != tags) begin
                error($sformatf("WRITE_BLOCK of block %010x: tags %016x, expected %016x", block, tags,
                                expected[block][found].tags));
              end
              expected[block].delete(found);
            end else begin
              error($sformatf("WRITE_BLOCK of block %010x, which is neither a dirty victim nor flushed", block));
            end
          end else if (!seen_version(block, tags)) begin
            error($sformatf("WRITE_BLOCK of block %010x with tags %016x, a line of which that line never held", block, tags));
          end
        end
        OP_WRITE_MASKED: begin
          nibble = -1;
          for (int j = 0; j < 4; j++) begin
            if (mask[4*j +: 4] != 0 && mask == (16'(mask[4*j +: 4]) << (4*j))) begin
              nibble = j;
            end
          end
          if (nibble < 0) begin
            error($sformatf("WRITE_MASKED of block %010x with mask %04x, which is not within one line", block, mask));
            return;
          end
          bits = granule_bits(mask);
          line = {block, nibble[1:0]};
          found = -1;
          if (known[slice][set]) begin
            if (expected.exists(block)) begin
              foreach (expected[block][i]) begin
                if (found < 0 && expected[block][i].op == OP_WRITE_MASKED && expected[block][i].mask == mask &&
                    ((expected[block][i].tags ^ tags) & bits) == 0) begin
                  found = i;
                end
              end
            end
            if (found >= 0) begin
              expected[block].delete(found);
            end
          end
          if (found < 0) begin
            found = early_merge(line, mask[4*nibble +: 4], tags[16*nibble +: 16]);
            if (found >= 0) begin
              requests[found[11:0]].merge_sent = 1'b1;
              return;
            end
            if (known[slice][set]) begin
              error($sformatf("WRITE_MASKED of block %010x mask %04x tags %016x was not expected", block, mask, tags));
            end
          end
          found = -1;
          if (merges.exists(line)) begin
            foreach (merges[line][i]) begin
              if (found < 0 && merges[line][i].mask == mask[4*nibble +: 4] &&
                  ((merges[line][i].tags ^ tags[16*nibble +: 16]) & bits[16*nibble +: 16]) == 0) begin
                found = i;
              end
            end
          end
          if (found < 0) begin
            error($sformatf("WRITE_MASKED of block %010x mask %04x matches no WRITE or snoop merge", block, mask));
          end else begin
            for (int i = 0; i <= found; i++) begin
              void'(merges[line].pop_front());
            end
          end
        end
        default: begin
          error($sformatf("mesh_req_out op 3 for block %010x", block));
        end
      endcase
    endfunction

    // masked writes that had not left when the block's FETCH did now wait for its fill
    function void absorb(block_t block);
      if (!expected.exists(block)) begin
        return;
      end
      for (int i = 0; i < expected[block].size(); i++) begin
        if (expected[block][i].op == OP_WRITE_MASKED) begin
          held[block].push_back(expected[block][i]);
          expected[block].delete(i);
          i--;
        end
      end
      if (expected[block].size() == 0) begin
        expected.delete(block);
      end
    endfunction

    // a fetch response of the current epoch, as the tag store sends it
    function void fetch_response(block_t block, bit [63:0] tags);
      int slice;
      int set;
      int way;
      bit [63:0] bits;
      fetch_open.delete(block);
      if (!fill_waiting.exists(block)) begin
        held.delete(block);
        return;
      end
      fill_waiting.delete(block);
      slice = block_slice(block);
      set = block_set(block);
      if (!known[slice][set]) begin
        held.delete(block);
        return;
      end
      way = victim_way(slice, set);
      victim_valid[slice][set] = sets[slice][set].valid[way];
      victim_block[slice][set] = sets[slice][set].block[way];
      if (sets[slice][set].valid[way] && merge_pending(sets[slice][set].block[way])) begin
        forget_set(slice, set);
        held.delete(block);
        return;
      end
      if (sets[slice][set].valid[way] && sets[slice][set].dirty[way]) begin
        expected[sets[slice][set].block[way]].push_back('{OP_WRITE_BLOCK, sets[slice][set].tags[way], 16'hFFFF});
      end
      sets[slice][set].valid[way] = 1'b1;
      sets[slice][set].dirty[way] = 1'b0;
      sets[slice][set].block[way] = block;
      sets[slice][set].tags[way] = tags;
      sets[slice][set].pointer = 2'(way + 1);

      // merges held for the fill make the filled block dirty
      if (held.exists(block)) begin
        foreach (held[block][i]) begin
          bits = granule_bits(held[block][i].mask);
          sets[slice][set].tags[way] = (sets[slice][set].tags[way] & ~bits) | (held[block][i].tags & bits);
        end
        sets[slice][set].dirty[way] = held[block].size() > 0;
        held.delete(block);
        if (flushing && sets[slice][set].dirty[way]) begin
          forget_set(slice, set);
        end
      end
    endfunction

    // flush
    function void flush_start();
      flushing = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        for (int x = 0; x < SETS; x++) begin
          if (known[s][x] && merge_pending_in_set(s, x)) begin
            forget_set(s, x);
          end
          if (known[s][x]) begin
            for (int w = 0; w < WAYS; w++) begin
              if (sets[s][x].valid[w] && sets[s][x].dirty[w]) begin
                expected[sets[s][x].block[w]].push_back('{OP_WRITE_BLOCK, sets[s][x].tags[w], 16'hFFFF});
                sets[s][x].dirty[w] = 1'b0;
              end
            end
          end
        end
      end
    endfunction

    function void flush_end();
      flushing = 1'b0;
    endfunction

    // quiet, with every answer, line and memory request that was due seen
    function void settle();
      foreach (expected[block]) begin
        foreach (expected[block][i]) begin
          error($sformatf("expected memory request op %0d for block %010x never came", expected[block][i].op, block));
        end
      end
      foreach (fill_waiting[block]) begin
        error($sformatf("block %010x still waits for its fill", block));
      end
      foreach (fetch_open[block]) begin
        error($sformatf("FETCH of block %010x never answered", block));
      end
      foreach (l3_accesses[line]) begin
        error($sformatf("line %011x still has %0d L3 accesses waiting", line, l3_accesses[line].size()));
      end
      foreach (requests[id]) begin
        error($sformatf("request %03x for line %011x never answered", id, requests[id].line));
      end
      expected.delete();
      fill_waiting.delete();
      held.delete();
      fetch_open.delete();
      merges.delete();
      l3_accesses.delete();
      requests.delete();
      outstanding.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int x = 0; x < SETS; x++) begin
          unsettled[s][x] = 1'b0;
          victim_valid[s][x] = 1'b0;
        end
      end
    endfunction

  endclass

endpackage
