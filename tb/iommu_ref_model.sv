package iommu_ref_pkg;

  typedef struct {
    bit        fault;
    bit [43:0] paddr;
    bit        maybe_fault;
  } result_t;

  typedef struct {
    bit [47:0] vaddr;
    bit [7:0]  len;
    bit        write;
    bit        measure_latency;
    bit        wait_enable;
  } request_t;

  typedef struct {
    bit [35:0] base;
    bit [35:0] limit;
    bit [35:0] offset;
    bit [1:0]  perm;
  } range_t;

  typedef struct {
    request_t request;
    longint   accept_edge;
    result_t  now_result;
    result_t  old_result;
    bit       has_old;
    int       mutation;
    longint   deadline;
  } expected_t;

  function automatic bit same_result(result_t a, result_t b);
    return a.fault == b.fault && (a.fault || a.paddr == b.paddr);
  endfunction

  function automatic bit crosses_page(bit [47:0] vaddr, bit [7:0] len);
    int unsigned last_byte;
    last_byte = int'(vaddr[11:0]) + 32 * (int'(len) + 1) - 1;
    return last_byte > 4095;
  endfunction

  class memory_image;
    bit [63:0] words[bit [40:0]];
    bit [1:0]  error_resp[bit [39:0]];
    bit        no_last[bit [39:0]];

    function bit [63:0] read_word(bit [43:0] addr);
      if (words.exists(addr[43:3]))
        return words[addr[43:3]];
      return '0;
    endfunction

    function void write_word(bit [43:0] addr, bit [63:0] value);
      words[addr[43:3]] = value;
    endfunction

    function bit [127:0] read_beat(bit [43:0] addr);
      bit [43:0] beat;
      beat = {addr[43:4], 4'h0};
      return {read_word(beat + 44'd8), read_word(beat)};
    endfunction

    function bit beat_error(bit [43:0] addr);
      if (error_resp.exists(addr[43:4]) && error_resp[addr[43:4]] != 2'b00)
        return 1;
      return no_last.exists(addr[43:4]);
    endfunction

    function memory_image copy();
      memory_image other;
      other = new();
      other.words = words;
      other.error_resp = error_resp;
      other.no_last = no_last;
      return other;
    endfunction
  endclass

  class ref_model;
    memory_image image;
    bit [43:0]   desc_base;
    int          desc_count;
    bit [43:0]   root;
    bit [35:0]   base[4096];
    bit [35:0]   limit[4096];
    bit [35:0]   offset[4096];
    bit [1:0]    perm[4096];
    int          descriptor_errors;
    bit [43:0]   next_table;
    range_t      held[8][int];

    function new();
      image = new();
      desc_base = '0;
      desc_count = 0;
      root = '0;
      descriptor_errors = 0;
      next_table = '0;
    endfunction

    function ref_model copy();
      ref_model other;
      other = new();
      other.image = image.copy();
      other.desc_base = desc_base;
      other.desc_count = desc_count;
      other.root = root;
      other.base = base;
      other.limit = limit;
      other.offset = offset;
      other.perm = perm;
      other.descriptor_errors = descriptor_errors;
      other.next_table = next_table;
      other.held = held;
      return other;
    endfunction

    // descriptor array

    function bit [43:0] descriptor_addr(int index);
      return desc_base + 44'(16 * index);
    endfunction

    function void set_descriptor(int index, bit [35:0] first, bit [35:0] last, bit [35:0] add, bit [1:0] rights);
      bit [127:0] entry;
      base[index] = first;
      limit[index] = last;
      offset[index] = add;
      perm[index] = rights;
      entry = '0;
      entry[35:0] = first;
      entry[71:36] = last;
      entry[107:72] = add;
      entry[109:108] = rights;
      image.write_word(descriptor_addr(index), entry[63:0]);
      image.write_word(descriptor_addr(index) + 44'd8, entry[127:64]);
    endfunction

    function void write_raw_descriptor(int index, bit [127:0] entry);
      image.write_word(descriptor_addr(index), entry[63:0]);
      image.write_word(descriptor_addr(index) + 44'd8, entry[127:64]);
    endfunction

    function int find_descriptor(bit [35:0] vpn);
      int low;
      int high;
      int middle;
      int count;
      count = desc_count > 4096 ? 4096 : desc_count;
      low = 0;
      high = count - 1;
      while (low <= high) begin
        middle = (low + high) / 2;
        if (base[middle] > vpn)
          high = middle - 1;
        else if (limit[middle] < vpn)
          low = middle + 1;
        else
          return middle;
      end
      return -1;
    endfunction

    function range_t entry(int index);
      range_t value;
      value.base = base[index];
      value.limit = limit[index];
      value.offset = offset[index];
      value.perm = perm[index];
      return value;
    endfunction

    // range entries that a slice keeps with older values than the array's

    function void hold_entry(int slice, int index, range_t value);
      held[slice][index] = value;
    endfunction

    function void clear_held(bit [1:0] kind, int index);
      for (int s = 0; s < 8; s++)
        if (kind == 2'd0)
          held[s].delete();
        else if (kind == 2'd1 && held[s].exists(index))
          held[s].delete(index);
    endfunction

    // whether the slice holds a prefetch fill's entry after a command; pin is
    // the edge at which the fill is registered at the slice pin less the
    // clearing edge, and a fill spends held_edges edges in the slice from its
    // pin register to its install
    function bit prefetch_fill_kept(bit [1:0] kind, bit same_index, int pin, int held_edges);
      if (pin < -held_edges)
        return kind == 2'd2 || (kind == 2'd1 && !same_index);
      if (pin < 0)
        return 1'b0;
      return 1'b1;
    endfunction

    // page tables

    function bit [43:0] allocate_table();
      bit [43:0] table_addr;
      table_addr = next_table;
      next_table = next_table + 44'h1000;
      return table_addr;
    endfunction

    function bit [43:0] entry_addr(bit [43:0] table_addr, bit [35:0] vpn, int level);
      bit [8:0] index;
      index = 9'(vpn >> (27 - 9 * level));
      return table_addr + 44'(8 * index);
    endfunction

    function bit [43:0] leaf_addr(bit [35:0] vpn);
      bit [43:0] table_addr;
      bit [63:0] entry;
      table_addr = root;
      for (int level = 0; level < 3; level++) begin
        entry = image.read_word(entry_addr(table_addr, vpn, level));
        if (!entry[0]) begin
          entry = '0;
          entry[0] = 1'b1;
          entry[43:12] = allocate_table() >> 12;
          image.write_word(entry_addr(table_addr, vpn, level), entry);
        end
        table_addr = {entry[43:12], 12'h000};
      end
      return entry_addr(table_addr, vpn, 3);
    endfunction

    function void map_page(bit [35:0] vpn, bit [31:0] ppn, bit [1:0] rights);
      bit [63:0] entry;
      entry = '0;
      entry[0] = 1'b1;
      entry[2:1] = rights;
      entry[43:12] = ppn;
      image.write_word(leaf_addr(vpn), entry);
    endfunction

    function void unmap_page(bit [35:0] vpn);
      image.write_word(leaf_addr(vpn), 64'h0);
    endfunction

    // translation

    function result_t walk(bit [35:0] vpn, output bit [1:0] rights);
      result_t result;
      bit [43:0] table_addr;
      bit [43:0] addr;
      bit [63:0] entry;
      result.fault = 1'b0;
      result.paddr = '0;
      result.maybe_fault = 1'b0;
      rights = 2'b00;
      table_addr = root;
      for (int level = 0; level < 4; level++) begin
        addr = entry_addr(table_addr, vpn, level);
        entry = image.read_word(addr);
        if (image.beat_error(addr) || !entry[0]) begin
          result.fault = 1'b1;
          return result;
        end
        table_addr = {entry[43:12], 12'h000};
      end
      rights = entry[2:1];
      result.paddr = {entry[43:12], 12'h000};
      return result;
    endfunction

    function result_t translate(bit [47:0] vaddr, bit [7:0] len, bit write, int slice = -1);
      result_t result;
      bit [35:0] vpn;
      bit [35:0] sum;
      bit [1:0]  rights;
      int        index;
      range_t    kept;
      bit        from_kept;
      result.fault = 1'b0;
      result.paddr = '0;
      result.maybe_fault = 1'b0;
      if (crosses_page(vaddr, len)) begin
        result.fault = 1'b1;
        return result;
      end
      vpn = vaddr[47:12];
      index = find_descriptor(vpn);

      // a kept entry matches in the range cache ahead of the array
      from_kept = 1'b0;
      if (slice >= 0)
        foreach (held[slice][i])
          if (held[slice][i].base <= vpn && vpn <= held[slice][i].limit) begin
            kept = held[slice][i];
            from_kept = 1'b1;
          end
      if (from_kept) begin
        sum = vpn + kept.offset;
        result.paddr = {sum[31:0], vaddr[11:0]};
        rights = kept.perm;
        if ((write && !rights[1]) || (!write && !rights[0])) begin
          result.fault = 1'b1;
          result.paddr = '0;
        end
        return result;
      end

      // a bad descriptor beat read on the way to another entry may or may not fault
      if (descriptor_errors != 0)
        result.maybe_fault = 1'b1;

      if (index >= 0) begin
        if (image.beat_error(descriptor_addr(index))) begin
          result.fault = 1'b1;
          return result;
        end
        sum = vpn + offset[index];
        result.paddr = {sum[31:0], vaddr[11:0]};
        rights = perm[index];
      end else begin
        bit maybe;
        maybe = result.maybe_fault;
        result = walk(vpn, rights);
        result.maybe_fault = maybe;
        if (result.fault)
          return result;
        result.paddr[11:0] = vaddr[11:0];
      end
      if ((write && !rights[1]) || (!write && !rights[0])) begin
        result.fault = 1'b1;
        result.paddr = '0;
      end
      return result;
    endfunction
  endclass

  class stream_scoreboard;
    expected_t pending[8][4][$];
    longint    done_edge[int];
    int        accepted;
    int        translated;

    function new();
      accepted = 0;
      translated = 0;
    endfunction

    function void push(int slice, int stream, expected_t entry);
      pending[slice][stream].push_back(entry);
      accepted++;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          total += pending[s][k].size();
      return total;
    endfunction

    function void flush();
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          pending[s][k].delete();
    endfunction

    function bit result_matches(result_t expected, bit fault, bit [43:0] paddr);
      if (fault)
        return expected.fault || expected.maybe_fault;
      return !expected.fault && expected.paddr == paddr;
    endfunction

    // the head of the stream's queue must match, so a result that overtook an
    // older request of its stream is reported as an order fault
    function string check(int slice, int stream, bit [7:0] len, bit write, bit fault, bit [43:0] paddr,
                          longint at_edge, output expected_t head, output int state);
      bit now_ok;
      bit old_ok;
      state = 0;
      if (pending[slice][stream].size() == 0)
        return "output without an accepted request";
      head = pending[slice][stream].pop_front();
      translated++;
      if (fault && paddr != '0)
        return $sformatf("faulting output with paddr 0x%0h", paddr);
      now_ok = head.request.len == len && head.request.write == write && result_matches(head.now_result, fault, paddr);
      old_ok = head.has_old && head.request.len == len && head.request.write == write && result_matches(head.old_result, fault, paddr);
      if (now_ok)
        state = old_ok ? 2 : 0;
      else if (old_ok) begin
        state = 1;
        if (done_edge.exists(head.mutation) && at_edge >= done_edge[head.mutation])
          return $sformatf("old mapping of vaddr 0x%0h used after INV_DONE (accepted at edge %0d)",
                           head.request.vaddr, head.accept_edge);
      end else begin
        for (int i = 0; i < pending[slice][stream].size(); i++)
          if (pending[slice][stream][i].request.len == len && pending[slice][stream][i].request.write == write &&
              result_matches(pending[slice][stream][i].now_result, fault, paddr))
            return $sformatf("order: output matches request %0d places behind vaddr 0x%0h (accepted at edge %0d)",
                             i + 1, head.request.vaddr, head.accept_edge);
        return $sformatf("vaddr 0x%0h len %0d write %0d (accepted at edge %0d): got fault %0d paddr 0x%0h len %0d write %0d, expected fault %0d paddr 0x%0h%s",
                         head.request.vaddr, head.request.len, head.request.write, head.accept_edge,
                         fault, paddr, len, write, head.now_result.fault, head.now_result.paddr,
                         head.has_old ? $sformatf(" or fault %0d paddr 0x%0h", head.old_result.fault, head.old_result.paddr) : "");
      end
      return "";
    endfunction
  endclass

endpackage
