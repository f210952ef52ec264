--- a/tb/iommu_tb.sv
+++ b/tb/iommu_tb.sv
@@ -3800,6 +3800,259 @@
       latency_probe();
     endtask
 
+    // a fault fill against a by-page command on its page
+
+    int command_lag;
+
+    // the edge of a write with both handshakes offered at once, 12 edges
+    // after a cfg_clk rise, counted from that rise
+    task calibrate_command(bit [11:0] addr, bit [31:0] data);
+      bit [1:0] resp;
+      bit       aborted;
+      longint   start;
+      longint   write_edge;
+      @(posedge cfg_clk);
+      start = edge_count;
+      wait_edges(12);
+      cfg_write(addr, data, resp, write_edge, aborted, 4'hF, 0, 0);
+      if (aborted || resp !== OKAY)
+        fail($sformatf("write to 0x%03h failed", addr));
+      command_lag = int'(write_edge - start);
+    endtask
+
+    // the slice's out_ready stays low from the miss to 30 edges after the
+    // command, and the page is mapped before it, so the fault that the walk
+    // returns offset edges before the write edge is the old result
+    task fault_drain_trial(int slice, int stream, int offset);
+      bit [35:0] page;
+      longint    write_edge;
+      longint    taken_edge;
+      bit        taken_fault;
+      int        earlier;
+      page = new_far_page(1'b0);
+      hold_beat = 40'(model_now.leaf_addr(page) >> 4);
+      hold_read = 1'b1;
+      hold_taken_edge = NEVER;
+      write_register(INV_PAGE_LO, page[31:0]);
+      calibrate_command(INV_PAGE_HI, 32'(page[35:32]));
+      earlier = reads_of(hold_beat);
+      out_hold[slice] = 1'b1;
+      push(slice, stream, {page, 12'h0});
+      wait_read(hold_beat, earlier, $sformatf("the last-level entry of page 0x%0h", page));
+      begin_mutation();
+      model_now.map_page(page, $urandom, 2'b11);
+      apply_mutation();
+
+      @(posedge cfg_clk);
+      fork
+        begin
+          wait_edges(12);
+          issue_command(2'd2, write_edge, 1'b0, OKAY, 0);
+        end
+        begin
+          wait_edges(command_lag - offset - 1);
+          hold_read = 1'b0;
+          wait_edges(offset + 31);
+          out_hold[slice] = 1'b0;
+        end
+      join
+      fork
+        finish_invalidation(write_edge);
+        begin
+          while (board.pending[slice][stream].size() != 0 && edge_count < write_edge + 2000)
+            @(posedge clk);
+          taken_edge = edge_count;
+          taken_fault = stalled_fault[slice] === 1'b1;
+        end
+      join
+
+      if (hold_taken_edge != write_edge - offset)
+        fail($sformatf("the last-level entry returned at %s, not at %s", from_edge("write", int'(hold_taken_edge - write_edge)),
+                       from_edge("write", -offset)));
+      $display("note: fault data at %s on slice %0d stream %0d: %s taken at %s, INV_DONE at %s", from_edge("write", -offset),
+               slice, stream, taken_fault ? "fault" : "translation", from_edge("write", int'(taken_edge - write_edge)),
+               from_edge("write", int'(irq_edge - write_edge)));
+      if (taken_fault && irq_edge <= taken_edge)
+        fail($sformatf("slice %0d: fault data at %s, INV_DONE at %s, before the fault of page 0x%0h decided under the old entry was taken at %s",
+                       slice, from_edge("write", -offset), from_edge("write", int'(irq_edge - write_edge)), page,
+                       from_edge("write", int'(taken_edge - write_edge))));
+      push(slice, stream, {page, 12'h40});
+      wait_drain();
+    endtask
+
+    task fault_drain_sweep();
+      for (int offset = 1; offset <= 8; offset++)
+        fault_drain_trial(offset % 8, offset % 4, offset);
+    endtask
+
+    // a lookup started again by a command of kind 0
+
+    // the INV_CMD write in progress, once both its handshakes are done
+    task command_write_edge(longint after, output longint write_edge);
+      do
+        @(posedge clk);
+      while (!(write_active && write_addr == INV_CMD && aw_done && w_done && aw_edge > after && w_edge > after));
+      write_edge = aw_edge > w_edge ? aw_edge : w_edge;
+    endtask
+
+    // the read held by hold_read returns at write + lag, after the walker has
+    // taken the command, so its lookup must start again under the registers
+    // written before the command, and only the new result is accepted
+    task restart_command(int slice, int lag);
+      longint write_edge;
+      longint start;
+      start = edge_count;
+      fork
+        issue_command(2'd0, write_edge, 1'b0, OKAY, 0);
+        begin
+          longint at_edge;
+          command_write_edge(start, at_edge);
+          while (edge_count < at_edge + longint'(lag) - 1)
+            @(posedge clk);
+          hold_read = 1'b0;
+        end
+      join
+      while (hold_taken_edge == NEVER && edge_count < write_edge + 100)
+        @(posedge clk);
+      if (hold_taken_edge != write_edge + longint'(lag))
+        fail($sformatf("the held read returned at %s, not at %s", from_edge("write", int'(hold_taken_edge - write_edge)),
+                       from_edge("write", lag)));
+      for (int k = 0; k < 4; k++)
+        foreach (board.pending[slice][k][i])
+          board.pending[slice][k][i].has_old = 1'b0;
+      finish_invalidation(write_edge);
+      wait_drain();
+    endtask
+
+    // descriptors first and up of the array, at another address, with their
+    // offsets moved; the old array stays in memory
+    function void move_array(bit [43:0] address, int first, bit [35:0] shift);
+      range_t ranges[$];
+      for (int i = first; i < model_now.desc_count; i++)
+        ranges.push_back(model_now.entry(i));
+      model_now.desc_base = address;
+      model_now.desc_count = ranges.size();
+      foreach (ranges[i])
+        model_now.set_descriptor(i, ranges[i].base, ranges[i].limit, ranges[i].offset + shift, ranges[i].perm);
+      model_now.write_raw_descriptor(ranges.size(), {18'h0, 2'b11, 36'h0, 36'hF_FFFF_FFFF, 36'h0});
+    endfunction
+
+    // the search of range 15 holds its first read, the middle descriptor,
+    // while software moves the array with ENABLE clear
+    task restart_array_trial(int slice, bit [43:0] address, int lag);
+      bit [47:0] first;
+      bit [47:0] second;
+      int        earlier;
+      invalidate(2'd0);
+      first = range_vaddr(15, 2, 64);
+      second = range_vaddr(15, range_pages(15) - 3);
+      hold_beat = descriptor_beat(model_now.desc_count / 2);
+      hold_read = 1'b1;
+      hold_taken_edge = NEVER;
+      earlier = reads_of(hold_beat);
+      push(slice, 0, first);
+      wait_read(hold_beat, earlier, $sformatf("descriptor %0d", model_now.desc_count / 2));
+      begin_mutation();
+      move_array(address, 8, 36'h7000);
+      apply_mutation();
+      set_control(control_value & ~ENABLE);
+      write_register(DESC_BASE_LO, model_now.desc_base[31:0]);
+      write_register(DESC_BASE_HI, 32'(model_now.desc_base[43:32]));
+      write_register(DESC_COUNT, model_now.desc_count);
+      set_control(control_value | ENABLE);
+      restart_command(slice, lag);
+      wait_edges(300);
+      push(slice, 1, second);
+      wait_drain();
+      $display("note: array moved to 0x%0h with %0d descriptors, held read at %s: vaddr 0x%0h and 0x%0h looked up", address,
+               model_now.desc_count, from_edge("write", lag), first, second);
+    endtask
+
+    // the second array lies near the top of the address space, so that the
+    // upper bits of DESC_BASE are 1 in some lookup
+    task restart_array_sweep();
+      restart_array_trial(2, 44'h6_2000_0000, 2);
+      restart_array_trial(5, 44'hFFE_4000_0040, 4);
+
+      // streams on readable ranges of the moved array
+      for (int s = 0; s < 8; s++)
+        for (int k = 0; k < 4; k++)
+          while (!readable(stream_descriptor[s][k]))
+            stream_descriptor[s][k]++;
+    endtask
+
+    // the walk of a far page holds its last-level read while software writes
+    // a new root, under which the page has another number
+    task restart_root_trial(int slice, int lag);
+      bit [35:0] page;
+      int        earlier;
+      invalidate(2'd0);
+      page = new_far_page();
+      hold_beat = 40'(model_now.leaf_addr(page) >> 4);
+      hold_read = 1'b1;
+      hold_taken_edge = NEVER;
+      earlier = reads_of(hold_beat);
+      push(slice, 0, {page, 12'h0});
+      wait_read(hold_beat, earlier, $sformatf("the last-level entry of page 0x%0h", page));
+      begin_mutation();
+      model_now.root = model_now.allocate_table();
+      model_now.map_page(page, $urandom, 2'b11);
+      apply_mutation();
+      write_register(ROOT_LO, model_now.root[31:0]);
+      write_register(ROOT_HI, 32'(model_now.root[43:32]));
+      restart_command(slice, lag);
+      wait_edges(300);
+      push(slice, 1, {page, 12'h80});
+      wait_drain();
+      $display("note: root moved to 0x%0h, held read at %s: page 0x%0h looked up", model_now.root, from_edge("write", lag),
+               page);
+    endtask
+
+    task restart_root_sweep();
+      restart_root_trial(3, 2);
+      restart_root_trial(6, 4);
+    endtask
+
+    // the three cases of the A1 fixes, alone and in one run
+
+    task fixes_setup();
+      latency_min = 2;
+      latency_max = 4;
+      setup(64, 1'b0, 1);
+    endtask
+
+    task fixes_close();
+      move_descriptor(40, 36'h21, 3);
+      latency_probe();
+    endtask
+
+    task test_inv_fault_drain();
+      fixes_setup();
+      fault_drain_sweep();
+      fixes_close();
+    endtask
+
+    task test_restart_context();
+      fixes_setup();
+      restart_array_sweep();
+      fixes_close();
+    endtask
+
+    task test_restart_root();
+      fixes_setup();
+      restart_root_sweep();
+      fixes_close();
+    endtask
+
+    // the array moves last, since each move leaves fewer descriptors
+    task test_a1_fixes();
+      fixes_setup();
+      fault_drain_sweep();
+      restart_root_sweep();
+      restart_array_sweep();
+      fixes_close();
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -3812,6 +4065,10 @@
         "reset_both": test_reset_both();
         "late_prefetch": test_late_prefetch();
         "a1_prefetch_gate": test_a1_prefetch_gate();
+        "inv_fault_drain": test_inv_fault_drain();
+        "restart_context": test_restart_context();
+        "restart_root": test_restart_root();
+        "a1_fixes": test_a1_fixes();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       wait_drain();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=reset_both +verilator+rand+reset+2 +verilator+seed+7
 +test=late_prefetch +seed=8
 +test=a1_prefetch_gate +seed=9
++test=a1_fixes +seed=10
