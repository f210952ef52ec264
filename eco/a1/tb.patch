--- a/tb/iommu_ref_model.sv
+++ b/tb/iommu_ref_model.sv
@@ -90,6 +90,8 @@
     int          descriptor_errors;
     bit [43:0]   next_table;
     range_t      held[8][int];
+    longint      prefetch_edge[$];
+    bit          prefetch_value[$];
 
     function new();
       image = new();
@@ -114,6 +116,8 @@
       other.descriptor_errors = descriptor_errors;
       other.next_table = next_table;
       other.held = held;
+      other.prefetch_edge = prefetch_edge;
+      other.prefetch_value = prefetch_value;
       return other;
     endfunction
 
@@ -198,6 +202,32 @@
       return 1'b0;
     endfunction
 
+    // PREFETCH_ENABLE as each slice registers it: a change at edge e, by a
+    // write or a configuration reset, reaches the walker's register at e + 1
+    // and the slice's at e + 2
+    function void prefetch_changed(longint at_edge, bit value);
+      prefetch_edge.push_back(at_edge + 2);
+      prefetch_value.push_back(value);
+    endfunction
+
+    function bit prefetch_registered(longint at_edge);
+      bit value;
+      value = 1'b0;
+      foreach (prefetch_edge[i])
+        if (prefetch_edge[i] <= at_edge)
+          value = prefetch_value[i];
+      return value;
+    endfunction
+
+    // stepping A1: a prefetch fill registered at the slice pin at edge pin
+    // follows PREFETCH_ENABLE as the slice registers it at that edge, and
+    // where that is 0 it installs nothing and only takes its turn, whatever
+    // the register does while the fill waits (Interface specification,
+    // Prefetch fills while prefetching is off)
+    function bit prefetch_fill_wanted(longint pin);
+      return prefetch_registered(pin);
+    endfunction
+
     // page tables
 
     function bit [43:0] allocate_table();
--- a/tb/iommu_tb.sv
+++ b/tb/iommu_tb.sv
@@ -43,6 +43,11 @@
   localparam int CORE_RESET_MIN = 8;
   localparam int CFG_RESET_MIN = 4;
 
+  // the last edge, counted from a write that clears PREFETCH_ENABLE, at which
+  // a prefetch fill can still install a range entry (Interface specification,
+  // Configuration port and registers)
+  localparam int PREFETCH_OFF_EDGES = 27;
+
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
 
   // release points of a held read other than a lag
@@ -570,6 +575,9 @@
   bit     hold_read;
   bit [39:0] hold_beat;
   longint hold_taken_edge;
+  bit     held_beats[bit [39:0]];
+  longint beat_taken_edge[bit [39:0]];
+  longint prefetch_taken_edge[int];
 
   initial begin
     latency_min = 2;
@@ -691,7 +699,8 @@
         int candidates[$];
         for (int i = 0; i < 16; i++)
           if (read_queue[i].size() != 0 && read_queue[i][0].due <= edge_count &&
-              !(hold_read && read_queue[i][0].addr[43:4] == hold_beat))
+              !(hold_read && read_queue[i][0].addr[43:4] == hold_beat) &&
+              !held_beats.exists(read_queue[i][0].addr[43:4]))
             candidates.push_back(i);
         if (candidates.size() != 0 && !r_block && $urandom_range(99) >= r_stall_pct) begin
           int id;
@@ -712,6 +721,9 @@
         read_t read;
         read = read_queue[mem_rid].pop_front();
         r_taken = 1'b1;
+        beat_taken_edge[read.addr[43:4]] = edge_count;
+        if (read.id == 4'd4)
+          prefetch_taken_edge[int'((read.addr - model_now.desc_base) >> 4)] = edge_count;
         if (read.addr[43:4] == hold_beat && hold_taken_edge == NEVER)
           hold_taken_edge = edge_count;
         if ((read.resp != OKAY || !read.last) && !error_seen) begin
@@ -1122,6 +1134,8 @@
       cfg_write(CONTROL, control, resp, write_edge, aborted);
       if (aborted || resp !== OKAY)
         fail("CONTROL write failed");
+      else
+        model_now.prefetch_changed(write_edge, control[2]);
       if (control[0] && (!control_value[0] || enable_edge == NEVER))
         enable_edge = write_edge;
       control_value = control;
@@ -1175,6 +1189,9 @@
           end
         end
       join
+      // the configuration registers reset at the fourth cfg_clk edge that samples cfg_rst_n low
+      if (cfg_cycles > 0)
+        model_now.prefetch_changed(cfg_low_edge + 2 * CFG_RESET_LAG, 1'b0);
     endtask
 
     task start_core(int core_cycles = 10, int cfg_cycles = 10);
@@ -3240,6 +3257,510 @@
         fail($sformatf("%s sweep ends %0d edges after the clearing edge", kind, offsets[$] - fill_at_clear));
     endtask
 
+    // prefetch fills against PREFETCH_ENABLE (stepping A1)
+
+    int pin_lag;
+    int gate_index[4];
+
+    function bit [39:0] descriptor_beat(int index);
+      return 40'(model_now.descriptor_addr(index) >> 4);
+    endfunction
+
+    function string from_edge(string name, int offset);
+      return $sformatf("%s %s %0d", name, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    endfunction
+
+    function string pin_span(string name, int pins[$]);
+      int low;
+      int high;
+      low = pins[0];
+      high = pins[0];
+      foreach (pins[i]) begin
+        if (pins[i] < low)
+          low = pins[i];
+        if (pins[i] > high)
+          high = pins[i];
+      end
+      return $sformatf("%s to %s", from_edge(name, low), from_edge(name, high));
+    endfunction
+
+    function int prefetches_of(int index);
+      return prefetch_reads_of.exists(index) ? prefetch_reads_of[index] : 0;
+    endfunction
+
+    // a command written at edge w clears at w + 3, so the two sweeps of the
+    // late_prefetch run give the edges from a prefetch read's data handshake
+    // to its fill's pin register
+    task calibrate_fill_pin(int index);
+      int offsets[$];
+      bit drops[$];
+      int first_drop;
+      int last_drop;
+      int held_edges;
+      pin_lag = 3;
+      for (int lag = 5; lag < 11; lag++) begin
+        int offset;
+        bit dropped;
+        demand_fill_trial(model_now.desc_count / 2, lag, offset, dropped);
+        offsets.push_back(offset);
+        drops.push_back(dropped);
+      end
+      first_drop = 1000;
+      last_drop = -1000;
+      foreach (offsets[i])
+        if (drops[i]) begin
+          if (offsets[i] < first_drop)
+            first_drop = offsets[i];
+          if (offsets[i] > last_drop)
+            last_drop = offsets[i];
+        end
+      if (last_drop < first_drop || offsets[0] >= first_drop || offsets[$] <= last_drop) begin
+        fail("the demand sweep found no held window with installs on both sides");
+        return;
+      end
+      held_edges = last_drop - first_drop + 1;
+      offsets.delete();
+      drops.delete();
+      for (int lag = 5; lag < 11; lag++) begin
+        int     offset;
+        range_t old;
+        bit     missed;
+        prefetch_fill_trial(lag & 3, index, 2'd2, lag, offset, old);
+        next_range_probe(lag & 3, index, missed);
+        offsets.push_back(offset);
+        drops.push_back(missed);
+      end
+      first_drop = 1000;
+      foreach (offsets[i])
+        if (drops[i] && offsets[i] < first_drop)
+          first_drop = offsets[i];
+      if (first_drop == 1000 || offsets[0] >= first_drop) begin
+        fail("the by-page sweep found no prefetch fill installed before the clearing edge and then one held there");
+        return;
+      end
+      pin_lag = 3 - (first_drop + held_edges);
+      $display("note: a prefetch fill is registered at the slice pin %0d edges after its read's data", pin_lag);
+    endtask
+
+    function longint pin_edge_of(int index);
+      if (!prefetch_taken_edge.exists(index + 1)) begin
+        fail($sformatf("no data of the prefetch read of descriptor %0d", index + 1));
+        return NEVER;
+      end
+      return prefetch_taken_edge[index + 1] + longint'(pin_lag);
+    endfunction
+
+    // the stream's hit in the last quarter of index asks for a prefetch of
+    // index + 1, whose read is then held
+    task hold_prefetch(int stream, int index);
+      bit [39:0] beat;
+      int        earlier;
+      longint    start;
+      push(0, stream, range_vaddr(index, 1));
+      wait_drain();
+      wait_memory_quiet(20);
+      beat = descriptor_beat(index + 1);
+      held_beats[beat] = 1'b1;
+      prefetch_taken_edge.delete(index + 1);
+      earlier = prefetches_of(index + 1);
+      push(0, stream, range_vaddr(index, range_pages(index) - 1));
+      wait_drain();
+      start = edge_count;
+      while (prefetches_of(index + 1) == earlier && edge_count - start < 2000)
+        @(posedge clk);
+      if (prefetches_of(index + 1) == earlier)
+        fail($sformatf("stream %0d sent no prefetch of descriptor %0d", stream, index + 1));
+    endtask
+
+    // CONTROL is written with both handshakes 8 edges after a cfg_clk edge,
+    // and each held beat is released its own lag of edges after that edge
+    task release_against_control(bit [31:0] control, bit [39:0] beats[$], int lags[$], output longint write_edge);
+      bit [1:0] resp;
+      bit       aborted;
+      int       last;
+      last = 0;
+      foreach (lags[i])
+        if (lags[i] > last)
+          last = lags[i];
+      @(posedge cfg_clk);
+      fork
+        begin
+          wait_edges(8);
+          cfg_write(CONTROL, control, resp, write_edge, aborted, 4'hF, 0, 0);
+          if (aborted || resp !== OKAY)
+            fail("CONTROL write failed");
+          control_value = control;
+          model_now.prefetch_changed(write_edge, control[2]);
+        end
+        for (int step = 0; step <= last; step++) begin
+          foreach (lags[i])
+            if (lags[i] == step)
+              held_beats.delete(beats[i]);
+          if (step < last)
+            @(posedge clk);
+        end
+      join
+      wait_memory_quiet(40);
+      foreach (beats[i])
+        if (!beat_taken_edge.exists(beats[i]))
+          fail($sformatf("the held read of beat 0x%0h never returned", beats[i]));
+    endtask
+
+    // the fill's outcome and its turn: with PREFETCH_ENABLE set again the
+    // stream sends no prefetch again for its entry, the next range hits only
+    // where the fill was installed, and a hit in the last quarter of that
+    // range sends exactly one prefetch
+    task gate_outcome(int stream, int index, bit wanted, string where);
+      bit missed;
+      if ((control_value & PREFETCH_ENABLE) == 0)
+        set_control(control_value | PREFETCH_ENABLE);
+      prefetch_count_check(stream, index, range_pages(index) - 2, 0, $sformatf("for its entry (%s)", where));
+      next_range_probe(stream, index, missed);
+      if (!missed && !wanted)
+        fail($sformatf("stream %0d: prefetch fill of descriptor %0d installed with PREFETCH_ENABLE clear (%s)", stream,
+                       index + 1, where));
+      if (missed && wanted)
+        fail($sformatf("stream %0d: prefetch fill of descriptor %0d dropped with PREFETCH_ENABLE set (%s)", stream,
+                       index + 1, where));
+      prefetch_count_check(stream, index + 1, range_pages(index + 1) - 1, 1, $sformatf("after the fill's turn (%s)", where));
+    endtask
+
+    // one held prefetch fill released around a write that clears or sets
+    // PREFETCH_ENABLE; pin is its pin edge less the write edge
+    task enable_edge_trial(int stream, int index, bit rising, int lag, output int pin);
+      longint write_edge;
+      invalidate(2'd0);
+      hold_prefetch(stream, index);
+      if (rising) begin
+        set_control(control_value & ~PREFETCH_ENABLE);
+        wait_edges(20);
+      end
+      release_against_control(rising ? control_value | PREFETCH_ENABLE : control_value & ~PREFETCH_ENABLE,
+                              '{descriptor_beat(index + 1)}, '{lag}, write_edge);
+      pin = int'(pin_edge_of(index) - write_edge);
+      gate_outcome(stream, index, model_now.prefetch_fill_wanted(pin_edge_of(index)),
+                   $sformatf("PREFETCH_ENABLE %s, pin at %s", rising ? "set" : "cleared", from_edge("write", pin)));
+    endtask
+
+    // the slices' register takes a write at w + 2, so the sweep must put a
+    // fill at the pin at each edge from w - 1 to w + 4
+    task check_gate_edges(int pins[$], string what);
+      for (int pin = -1; pin <= 4; pin++) begin
+        int found[$];
+        found = pins.find_index(x) with (x == pin);
+        if (found.size() == 0)
+          fail($sformatf("%s sweep put no prefetch fill at the pin at %s", what, from_edge("write", pin)));
+      end
+    endtask
+
+    // every stream of slice 0 asks for a prefetch before PREFETCH_ENABLE
+    // falls; the first read is held and the others wait behind it in the
+    // walker or for a credit, so they are all sent after the write
+    task four_stream_gate(int first, int lag);
+      longint write_edge;
+      int     earlier[4];
+      invalidate(2'd0);
+      for (int k = 0; k < 4; k++) begin
+        earlier[k] = prefetches_of(gate_index[k] + 1);
+        prefetch_taken_edge.delete(gate_index[k] + 1);
+        push(0, k, range_vaddr(gate_index[k], 1));
+      end
+      wait_drain();
+      wait_memory_quiet(20);
+      hold_prefetch(first, gate_index[first]);
+      for (int k = 0; k < 4; k++)
+        if (k != first)
+          push(0, k, range_vaddr(gate_index[k], range_pages(gate_index[k]) - 1));
+      wait_drain();
+      wait_edges(20);
+      release_against_control(control_value & ~PREFETCH_ENABLE, '{descriptor_beat(gate_index[first] + 1)}, '{lag},
+                              write_edge);
+      for (int k = 0; k < 4; k++)
+        if (prefetches_of(gate_index[k] + 1) - earlier[k] != 1)
+          fail($sformatf("stream %0d sent %0d prefetches of descriptor %0d asked for before PREFETCH_ENABLE fell, expected 1",
+                         k, prefetches_of(gate_index[k] + 1) - earlier[k], gate_index[k] + 1));
+      for (int k = 0; k < 4; k++)
+        gate_outcome(k, gate_index[k], model_now.prefetch_fill_wanted(pin_edge_of(gate_index[k])),
+                     $sformatf("four streams, pin at %s", from_edge("write", int'(pin_edge_of(gate_index[k]) - write_edge))));
+    endtask
+
+    // the edge of the CONTROL write in progress, once both its handshakes are done
+    task control_write_edge(longint after, output longint write_edge);
+      do
+        @(posedge clk);
+      while (!(write_active && write_addr == CONTROL && aw_done && w_done && aw_edge > after && w_edge > after));
+      write_edge = aw_edge > w_edge ? aw_edge : w_edge;
+    endtask
+
+    // a read on slice 0 offered ahead of the stream's queue, so that it is
+    // taken at edge at_edge unless ready is low there; the stream's requests
+    // behind it are dropped, so the probe is its last
+    task timed_request(int stream, bit [47:0] vaddr, longint at_edge, output longint accepted);
+      request_t request;
+      request.vaddr = vaddr;
+      request.len = 8'd0;
+      request.write = 1'b0;
+      request.measure_latency = 1'b0;
+      request.wait_enable = 1'b0;
+      while (edge_count < at_edge - 1)
+        @(posedge clk);
+      request_queue[0][stream].insert(accepted_now[0] && driven_stream[0] == stream ? 1 : 0, request);
+      accepted = NEVER;
+      while (accepted == NEVER) begin
+        @(posedge clk);
+        if (accepted_now[0] && driven_stream[0] == stream && request_queue[0][stream][0].vaddr == vaddr)
+          accepted = edge_count;
+      end
+      while (request_queue[0][stream].size() > 1)
+        void'(request_queue[0][stream].pop_back());
+    endtask
+
+    // page fills of streams 0 to 2 and then the prefetch fill of stream 3
+    // reach the pin at four edges in a row, while stream 3 hits at every cycle,
+    // so each page fill waits the longest that P0 traffic can hold it; probe
+    // is the edge, less the write edge, at which a request of stream 3 on the
+    // prefetched range is taken (none where negative), and hit tells whether
+    // that request hit
+    task bound_trial(int lag, int probe, output bit hit);
+      longint    write_edge;
+      longint    start;
+      bit [35:0] pages[3];
+      bit [39:0] beats[$];
+      int        lags[$];
+      int        index;
+      int        earlier;
+      index = gate_index[3];
+      latency_min = 3;
+      latency_max = 3;
+      invalidate(2'd0);
+      model_now.map_page(table_page(0, 6, 9'd0), $urandom, 2'b11);
+      push(0, 0, {table_page(0, 6, 9'd0), 12'h0});
+      wait_drain();
+      hold_prefetch(3, index);
+      for (int k = 0; k < 3; k++) begin
+        pages[k] = table_page(0, 6, 9'(4 + 2 * k));
+        model_now.map_page(pages[k], $urandom, 2'b11);
+        beats.push_back(40'(model_now.leaf_addr(pages[k]) >> 4));
+        held_beats[beats[$]] = 1'b1;
+        lags.push_back(lag - 3 + k);
+      end
+      for (int k = 0; k < 3; k++) begin
+        earlier = reads_of(beats[k]);
+        push(0, k, {pages[k], 12'h0});
+        wait_read(beats[k], earlier, $sformatf("the last-level entry of page 0x%0h", pages[k]));
+      end
+      for (int i = 0; i < 200; i++)
+        push(0, 3, range_vaddr(index, 1 + i % 8, 32 * (i / 8)));
+      wait_edges(20);
+      beats.push_back(descriptor_beat(index + 1));
+      lags.push_back(lag);
+      start = edge_count;
+      earlier = reads_of(descriptor_beat(index + 1));
+      fork
+        release_against_control(control_value & ~PREFETCH_ENABLE, beats, lags, write_edge);
+        if (probe >= 0) begin
+          longint at_edge;
+          longint accepted;
+          control_write_edge(start, at_edge);
+          timed_request(3, range_vaddr(index + 1, 1), at_edge + longint'(probe), accepted);
+          if (accepted != at_edge + longint'(probe))
+            fail($sformatf("the request on descriptor %0d was taken at %s, not at %s", index + 1,
+                           from_edge("write", int'(accepted - at_edge)), from_edge("write", probe)));
+        end
+      join
+      wait_drain();
+      wait_memory_quiet(20);
+      hit = reads_of(descriptor_beat(index + 1)) == earlier;
+      latency_min = 2;
+      latency_max = 4;
+      if (probe < 0)
+        gate_outcome(3, index, model_now.prefetch_fill_wanted(pin_edge_of(index)),
+                     $sformatf("behind three page fills, pin at %s", from_edge("write", int'(pin_edge_of(index) - write_edge))));
+      else
+        set_control(control_value | PREFETCH_ENABLE);
+    endtask
+
+    // the last prefetch install comes PREFETCH_OFF_EDGES edges after the write
+    task bound_edge_check(int lag);
+      bit early;
+      bit hit;
+      bound_trial(lag, PREFETCH_OFF_EDGES - 1, early);
+      if (early)
+        fail($sformatf("descriptor %0d hit at %s, so the prefetch fill behind three page fills was installed before %s",
+                       gate_index[3] + 1, from_edge("write", PREFETCH_OFF_EDGES - 1), from_edge("write", PREFETCH_OFF_EDGES)));
+      bound_trial(lag, PREFETCH_OFF_EDGES, hit);
+      if (!hit)
+        fail($sformatf("descriptor %0d missed at %s, so the prefetch fill behind three page fills was not installed there",
+                       gate_index[3] + 1, from_edge("write", PREFETCH_OFF_EDGES)));
+      if (hit && !early)
+        $display("note: the prefetch fill at the pin at write + 1 behind three page fills is installed at write + %0d",
+                 PREFETCH_OFF_EDGES);
+    endtask
+
+    // every slice hits its streams' warm ranges, and each prefetching stream
+    // of slice 0 the first half of its own
+    task gate_traffic(bit [3:0] prefetching, int requests);
+      for (int s = 0; s < 8; s++)
+        for (int k = 0; k < 4; k++) begin
+          int index;
+          index = s == 0 && prefetching[k] ? gate_index[k] : stream_descriptor[s][k];
+          for (int i = 0; i < requests; i++)
+            push(s, k, range_vaddr(index, 2 + i % 4, 32 * (i % 64)));
+        end
+    endtask
+
+    // a configuration reset alone in mid-traffic, the held prefetch read
+    // released lag edges after the reset starts; a lookup granted by the
+    // walker in the cycle before the registers reset starts with their reset
+    // values, so no miss is waiting for the walker around the reset
+    task cfg_reset_trial(int stream, int lag, output int pin);
+      longint reset_edge;
+      invalidate(2'd0);
+      gate_traffic(4'b0001 << stream, 1);
+      wait_drain();
+      hold_prefetch(stream, gate_index[stream]);
+      set_pressure(10, 80, 0, 0);
+      gate_traffic(4'b0001 << stream, 40);
+      wait_edges(30);
+      @(posedge cfg_clk);
+      fork
+        reset_pulse(0, CFG_RESET_MIN);
+        begin
+          wait_edges(lag);
+          held_beats.delete(descriptor_beat(gate_index[stream] + 1));
+        end
+      join
+      wait_memory_quiet(20);
+      reset_edge = cfg_low_edge + longint'(2 * CFG_RESET_LAG);
+      pin = int'(pin_edge_of(gate_index[stream]) - reset_edge);
+      check_reset_registers();
+      program_registers(ENABLE | IRQ_ENABLE);
+      wait_drain();
+      set_pressure(0, 100, 0, 0);
+      wait_memory_quiet(40);
+      gate_outcome(stream, gate_index[stream], model_now.prefetch_fill_wanted(pin_edge_of(gate_index[stream])),
+                   $sformatf("configuration reset, pin at %s", from_edge("reset", pin)));
+    endtask
+
+    // every stream of slice 0 has asked for a prefetch at a configuration
+    // reset, while a walk on each of four other slices is in progress; the
+    // queued prefetches wait for ENABLE, so every fill arrives after the
+    // reset and is dropped
+    task cfg_reset_outstanding();
+      int earlier[4];
+      invalidate(2'd0);
+      gate_traffic(4'b1111, 1);
+      for (int k = 0; k < 4; k++) begin
+        earlier[k] = prefetches_of(gate_index[k] + 1);
+        prefetch_taken_edge.delete(gate_index[k] + 1);
+        push(0, k, range_vaddr(gate_index[k], 1));
+      end
+      wait_drain();
+      wait_memory_quiet(20);
+      hold_prefetch(0, gate_index[0]);
+      for (int k = 1; k < 4; k++)
+        push(0, k, range_vaddr(gate_index[k], range_pages(gate_index[k]) - 1));
+      latency_min = 150;
+      latency_max = 250;
+      for (int s = 1; s < 5; s++)
+        push(s, 0, {new_far_page(), 12'h0});
+      wait_edges(40);
+      set_pressure(10, 80, 0, 0);
+      gate_traffic(4'b1111, 40);
+      wait_edges(30);
+      reset_pulse(0, CFG_RESET_MIN);
+      wait_edges(20);
+      held_beats.delete(descriptor_beat(gate_index[0] + 1));
+      check_reset_registers();
+      program_registers(ENABLE | IRQ_ENABLE);
+      wait_drain();
+      latency_min = 2;
+      latency_max = 4;
+      set_pressure(0, 100, 0, 0);
+      wait_memory_quiet(40);
+      for (int k = 0; k < 4; k++)
+        if (prefetches_of(gate_index[k] + 1) - earlier[k] != 1)
+          fail($sformatf("stream %0d sent %0d prefetches of descriptor %0d asked for before a configuration reset, expected 1",
+                         k, prefetches_of(gate_index[k] + 1) - earlier[k], gate_index[k] + 1));
+      for (int k = 0; k < 4; k++)
+        gate_outcome(k, gate_index[k], model_now.prefetch_fill_wanted(pin_edge_of(gate_index[k])),
+                     $sformatf("configuration reset with four prefetches, pin at %s",
+                               from_edge("reset", int'(pin_edge_of(gate_index[k]) - (cfg_low_edge + 2 * CFG_RESET_LAG)))));
+    endtask
+
+    task test_a1_prefetch_gate();
+      int  pins[$];
+      int  keep_lag;
+      int  drop_lag;
+      bit  hit;
+      latency_min = 2;
+      latency_max = 4;
+      setup(64, 1'b1, 2);
+      for (int k = 0; k < 4; k++)
+        gate_index[k] = 30 + 2 * k;
+      calibrate_fill_pin(20);
+
+      // one held prefetch fill in each cycle around the write that clears PREFETCH_ENABLE
+      keep_lag = -1;
+      drop_lag = -1;
+      for (int lag = 5; lag < 11; lag++) begin
+        int pin;
+        enable_edge_trial(lag & 3, gate_index[lag & 3], 1'b0, lag, pin);
+        pins.push_back(pin);
+        if (pin == 1)
+          keep_lag = lag;
+        if (pin == 2)
+          drop_lag = lag;
+      end
+      check_gate_edges(pins, "clearing");
+      $display("note: PREFETCH_ENABLE cleared: prefetch fills at the pin from %s", pin_span("write", pins));
+
+      // and around the write that sets it again
+      pins.delete();
+      for (int lag = 5; lag < 11; lag++) begin
+        int pin;
+        enable_edge_trial((lag + 1) & 3, gate_index[(lag + 1) & 3], 1'b1, lag, pin);
+        pins.push_back(pin);
+      end
+      check_gate_edges(pins, "setting");
+      $display("note: PREFETCH_ENABLE set: prefetch fills at the pin from %s", pin_span("write", pins));
+      if (keep_lag < 6 || drop_lag < 0) begin
+        fail("no release put a prefetch fill at the pin at write + 1 and at write + 2 with room for three earlier fills");
+        return;
+      end
+
+      // all four streams at once
+      four_stream_gate(0, keep_lag);
+      four_stream_gate(2, drop_lag);
+
+      // fills waiting behind three page fills across the fall, and the bound
+      bound_trial(keep_lag - 3, -1, hit);
+      bound_trial(keep_lag, -1, hit);
+      bound_trial(drop_lag, -1, hit);
+      bound_edge_check(keep_lag);
+
+      // configuration reset alone, around the held fill and with every stream's prefetch outstanding
+      pins.delete();
+      for (int lag = 4; lag < 9; lag++) begin
+        int pin;
+        cfg_reset_trial(lag & 3, lag, pin);
+        pins.push_back(pin);
+      end
+      for (int pin = 1; pin <= 2; pin++) begin
+        int found[$];
+        found = pins.find_index(x) with (x == pin);
+        if (found.size() == 0)
+          fail($sformatf("configuration reset sweep put no prefetch fill at the pin at reset + %0d", pin));
+      end
+      $display("note: configuration reset: prefetch fills at the pin from %s, reset being the edge that clears PREFETCH_ENABLE",
+               pin_span("reset", pins));
+      cfg_reset_outstanding();
+
+      invalidate(2'd0);
+      move_descriptor(44, 36'h21, 3);
+      latency_probe();
+    endtask
+
     // both resets, from a random start
 
     task test_reset_both();
@@ -3290,6 +3811,7 @@
         "reset_cfg": test_reset_cfg();
         "reset_both": test_reset_both();
         "late_prefetch": test_late_prefetch();
+        "a1_prefetch_gate": test_a1_prefetch_gate();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       wait_drain();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=reset_cfg +seed=7
 +test=reset_both +verilator+rand+reset+2 +verilator+seed+7
 +test=late_prefetch +seed=8
++test=a1_prefetch_gate +seed=9
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -19,6 +19,7 @@
 ``+test=reset_cfg +seed=7``                                      configuration reset of 4 ``cfg_clk`` cycles in each cycle of a register transfer, lookups in progress across it, no lookup with ENABLE at 0, an invalidation running through it, the reset in each cycle around that invalidation's last acknowledge
 ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+7``   random start state, both resets at their minimum lengths (8 ``clk`` and 4 ``cfg_clk`` cycles), together and staggered
 ``+test=late_prefetch +seed=8``                                  64 descriptors, a held demand range fill and a held prefetch fill on slice 0 released in each of 20 cycles around a command, the prefetching stream turning through 0 to 3 with the release cycle, the prefetch against each kind of command, the prefetched descriptor changed under kinds all and by index, prefetch fills released after INV_DONE and after a second command, a core reset while a prefetch is late
+``+test=a1_prefetch_gate +seed=9``                               64 descriptors, a held prefetch fill on slice 0 released in each of 6 cycles around a write that clears PREFETCH_ENABLE and around one that sets it, the prefetching stream turning through 0 to 3, prefetches of all four streams of slice 0 asked for before the write, three page fills ahead of a prefetch fill under sustained hits, configuration resets alone in mid-traffic with prefetch fills outstanding
 ================================================================ ===========================================================================================
 
 Every run checks the ready outputs during each reset, offers a request in the first cycle of ready after it, has a watchdog on the run and on every accepted request, and prints ``FIGURE hit_latency_cycles``. Runs that invalidate print ``FIGURE invalidation_cycles``, and the workload prints ``FIGURE translations_per_kcycle`` (the lowest slice's outputs per 1,000 cycles over 2,000 cycles of range hits with ``out_ready`` high, 1,000 expected).
@@ -66,6 +67,20 @@
 
 The late prefetch fill check places each fill against the clearing edge without a view of the slice pins. The release edge of a held read, less the INV_CMD write edge, fixes the edge at which its fill reaches the pin. The demand sweep gives the width of the window of release edges whose fills are held in the slice at the clearing edge. Both kinds of range fill take one path in the slice, so the first dropped prefetch fill of the by-page sweep is the earliest held one, and the release edge one window width later puts the prefetch fill at the pin at the clearing edge. Each sweep must reach the edge before the clearing edge, the clearing edge itself and the edge after it, and go on for 8 edges past it, which takes it past INV_DONE. A kept entry is entered in the reference model for slice 0, and the next command clears it there as the clearing edge does in the slice. The model keeps no entry from a held or late fill, so a kept stale offset fails the scoreboard.
 
+Prefetch fills against PREFETCH_ENABLE
+--------------------------------------
+
+The ``a1_prefetch_gate`` run checks stepping A1 (Interface specification, Prefetch fills while prefetching is off). A prefetch fill that is registered at a slice's pin at an edge at which the slice registers ``ctl_prefetch`` as 0 installs nothing, and its turn ends the stream's prefetch as a faulted fill does. Each slice registers PREFETCH_ENABLE at the second edge after the write edge *w*, so a fill registered at the pin at *w* + 2 or later follows the new value and one at *w* + 1 or earlier the old one, whatever the register does while the fill waits. A configuration reset counts as a write that clears PREFETCH_ENABLE at the fourth ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low. The reference model keeps the edge of every change and decides each fill from its pin edge. The run first repeats the two sweeps of the ``late_prefetch`` run, which give the edges from the data of a prefetch read to its fill's pin register (3), so each fill is placed from the data handshake of its read.
+
+========================= ==========================================================================================================
+check                     rule
+========================= ==========================================================================================================
+clearing and setting      the prefetch read of descriptor 31, 33, 35 or 37 (streams 0 to 3 of slice 0, turning with the release cycle) is held and released so that its fill reaches the pin at each edge from *w* - 1 to *w* + 4 of a write that clears PREFETCH_ENABLE, and of a write that sets it again; the next request of the stream on that descriptor must hit with no read where the model installs the fill and miss otherwise; with PREFETCH_ENABLE set, a hit in the last quarter of the stream's own range must then send no prefetch and one in the next range exactly one, so the fill's turn ended the prefetch either way
+four streams              every stream of slice 0 asks for a prefetch before the write; the first read is held and the others wait behind it in the walker or for a credit; the first fill reaches the pin at *w* + 1 in one round and at *w* + 2 in another; each prefetch must be read exactly once, and each fill is checked as above
+bound                     streams 0 to 2 each miss on a page whose last-level read is held, stream 3 hits at every cycle with ``out_ready`` high, and the three page fills and stream 3's prefetch fill reach the pin at four edges in a row; the prefetch fill must be installed when it reaches the pin at *w* - 2 or *w* + 1 and dropped at *w* + 2; with it at *w* + 1, a request of stream 3 on the prefetched range taken at *w* + 26 must miss and one taken at *w* + 27 must hit, so the last install comes at the 27th edge after the write, and the fill one edge later installs nothing
+configuration reset       a held prefetch fill is released in each of 5 cycles around a configuration reset of 4 ``cfg_clk`` cycles while every slice hits its ranges, and must reach the pin at *w* + 1 and *w* + 2 among them; then all four streams of slice 0 have asked for a prefetch and a walk is in progress on four other slices across the reset; the prefetches that wait in the walker are sent once ENABLE is set again without PREFETCH_ENABLE, each is read once, and every fill is dropped
+========================= ==========================================================================================================
+
 Review findings
 ---------------
 
