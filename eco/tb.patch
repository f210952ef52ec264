--- a/tb/iommu_ref_model.sv
+++ b/tb/iommu_ref_model.sv
@@ -186,16 +186,16 @@
           held[s].delete(index);
     endfunction
 
-    // whether the slice holds a prefetch fill's entry after a command; pin is
-    // the edge at which the fill is registered at the slice pin less the
-    // clearing edge, and a fill spends held_edges edges in the slice from its
-    // pin register to its install
+    // whether the slice holds a prefetch fill's entry after a command, for a
+    // miss sent before the clearing edge; pin is the edge at which the fill is
+    // registered at the slice pin less the clearing edge, and a fill spends
+    // held_edges edges in the slice from its pin register to its install; a
+    // fill held at the clearing edge is dropped there, and a later one is late
+    // and dropped at its turn
     function bit prefetch_fill_kept(bit [1:0] kind, bit same_index, int pin, int held_edges);
       if (pin < -held_edges)
         return kind == 2'd2 || (kind == 2'd1 && !same_index);
-      if (pin < 0)
-        return 1'b0;
-      return 1'b1;
+      return 1'b0;
     endfunction
 
     // page tables
--- a/tb/iommu_tb.sv
+++ b/tb/iommu_tb.sv
@@ -45,6 +45,10 @@
 
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
 
+  // release points of a held read other than a lag
+  localparam int AFTER_SECOND = -2;
+  localparam int AFTER_DONE = -1;
+
   // dut ports
 
   logic         clk;
@@ -1299,9 +1303,9 @@
       out_ready_pct = ready;
     endtask
 
-    // a prefetch fill that returns after an invalidation is installed in the
-    // frozen slice, so prefetch is stopped and drained before the descriptor
-    // changes; the late_prefetch run alone checks that case
+    // prefetch is stopped and drained before the descriptor changes, so the
+    // measured delay never meets a late prefetch fill; the late_prefetch run
+    // alone checks that case
     task move_descriptor(int index, bit [35:0] shift, int page);
       bit [31:0] prefetch;
       warm_all_slices(range_vaddr(index, page));
@@ -2942,9 +2946,11 @@
 
     // the held read is released lag edges after a cfg_clk edge and the command
     // is written from 8 edges after it; offset is the edge of the read's data
-    // handshake less the write edge
+    // handshake less the write edge; lag AFTER_DONE releases it once INV_DONE
+    // is set, and AFTER_SECOND once a second command has ended as well
     task release_against_command(bit [1:0] kind, int lag, output int offset);
       longint write_edge;
+      longint second_edge;
       @(posedge cfg_clk);
       fork
         begin
@@ -2952,11 +2958,24 @@
           issue_command(kind, write_edge, 1'b0, OKAY, 0);
         end
         begin
-          wait_edges(lag);
-          hold_read = 1'b0;
+          if (lag >= 0) begin
+            wait_edges(lag);
+            hold_read = 1'b0;
+          end
         end
       join
       finish_invalidation(write_edge);
+      if (lag == AFTER_SECOND) begin
+        write_operand(2'd2, new_gap_page(50, 1'b0));
+        issue_command(2'd2, second_edge);
+        finish_invalidation(second_edge);
+      end
+      if (lag < 0) begin
+        if (hold_taken_edge != NEVER)
+          fail("the held read returned before its release");
+        wait_edges(4);
+        hold_read = 1'b0;
+      end
       wait_memory_quiet(40);
       if (hold_taken_edge == NEVER)
         fail("the held read never returned");
@@ -3009,6 +3028,31 @@
       release_against_command(kind, lag, offset);
     endtask
 
+    // a hit in the last quarter of a range sends expected prefetches of the next
+    task prefetch_count_check(int stream, int index, int page, int expected, string when);
+      int earlier;
+      earlier = prefetch_reads_of.exists(index + 1) ? prefetch_reads_of[index + 1] : 0;
+      push(0, stream, range_vaddr(index, page));
+      wait_drain();
+      wait_memory_quiet(20);
+      if ((prefetch_reads_of.exists(index + 1) ? prefetch_reads_of[index + 1] : 0) - earlier != expected)
+        fail($sformatf("slice 0 stream %0d sent %0d prefetches of descriptor %0d %s, expected %0d", stream,
+                       prefetch_reads_of[index + 1] - earlier, index + 1, when, expected));
+    endtask
+
+    // after the fill's turn, a stream that keeps its entry sends no prefetch
+    // for it again, and a hit in the last quarter of the next range sends one
+    task late_prefetch_probe(int stream, int index, bit [1:0] kind, int pin, bit kept);
+      bit missed;
+      if (kind != 2'd0)
+        prefetch_count_check(stream, index, range_pages(index) - 2, 0, $sformatf("for its kept entry (kind %0d, pin %0d)", kind, pin));
+      next_range_probe(stream, index, missed);
+      if (missed == kept)
+        fail($sformatf("%s command: prefetch fill at the pin at clearing edge %0d %s",
+                       kind_name(kind), pin, fill_outcome(missed)));
+      prefetch_count_check(stream, index + 1, range_pages(index + 1) - 1, 1, $sformatf("after the fill's turn (kind %0d, pin %0d)", kind, pin));
+    endtask
+
     // a request of the stream in the next range hits the prefetched entry or misses
     task next_range_probe(int stream, int index, output bit missed);
       longint reads;
@@ -3077,7 +3121,9 @@
         range_t old;
         bit     missed;
         prefetch_fill_trial(lag & 3, d, 2'd2, lag, offset, old);
+        prefetch_count_check(lag & 3, d, range_pages(d) - 2, 0, $sformatf("for its kept entry (by page, lag %0d)", lag));
         next_range_probe(lag & 3, d, missed);
+        prefetch_count_check(lag & 3, d + 1, range_pages(d + 1) - 1, 1, $sformatf("after the fill's turn (by page, lag %0d)", lag));
         offsets.push_back(offset);
         drops.push_back(missed);
       end
@@ -3099,31 +3145,88 @@
       check_pin_edges(offsets, fill_at_clear, "by-page");
 
       // kinds all and by index of the prefetched descriptor change it, so a
-      // kept fill gives the old offset until the next command
+      // kept fill would give the old offset until the next command
       for (int kind = 0; kind < 2; kind++) begin
         offsets.delete();
         for (int lag = 3; lag < 23; lag++) begin
           int     offset;
           range_t old;
           bit     kept;
-          bit     missed;
           prefetch_fill_trial(lag & 3, d, 2'(kind), lag, offset, old);
           kept = model_now.prefetch_fill_kept(2'(kind), 1'b1, offset - fill_at_clear, held_edges);
           if (kept)
             model_now.hold_entry(0, d + 1, old);
-          next_range_probe(lag & 3, d, missed);
+          late_prefetch_probe(lag & 3, d, 2'(kind), offset - fill_at_clear, kept);
           offsets.push_back(offset);
-          if (missed == kept)
-            fail($sformatf("%s command: prefetch fill at the pin at clearing edge %0d %s", kind_name(2'(kind)),
-                           offset - fill_at_clear, fill_outcome(missed)));
         end
         check_pin_edges(offsets, fill_at_clear, kind_name(2'(kind)));
       end
+
+      // fills released after INV_DONE, and after a second command
+      for (int kind = 0; kind < 3; kind++)
+        for (int lag = AFTER_SECOND; lag <= AFTER_DONE; lag++) begin
+          int     offset;
+          range_t old;
+          bit     kept;
+          prefetch_fill_trial((kind + lag) & 3, d, 2'(kind), lag, offset, old);
+          kept = model_now.prefetch_fill_kept(2'(kind), 1'b1, offset - fill_at_clear, held_edges);
+          if (kept)
+            model_now.hold_entry(0, d + 1, old);
+          late_prefetch_probe((kind + lag) & 3, d, 2'(kind), offset - fill_at_clear, kept);
+        end
+      for (int k = 0; k < 4; k++)
+        reset_clears_late(k, d);
+      by_page_every_group();
       invalidate(2'd0);
       move_descriptor(40, 36'h11, 3);
       latency_probe();
     endtask
 
+    // by-page commands on sets spread over the TLB, one in every eight
+    task by_page_every_group();
+      for (int group = 0; group < 16; group++) begin
+        bit [35:0] page;
+        page = table_page(0, 5, {2'b00, 7'(8 * group + group % 8)});
+        model_now.map_page(page, $urandom, 2'b11);
+        push(0, 2, {page, 12'h0});
+        wait_drain();
+        begin_mutation();
+        model_now.map_page(page, $urandom, 2'b11);
+        apply_mutation();
+        invalidate(2'd2, page);
+        push(0, 2, {page, 12'h40});
+        wait_drain();
+      end
+    endtask
+
+    // a core reset while a prefetch is late: the held read is lost with the
+    // interconnect, and the next prefetch of the stream must be installed
+    task reset_clears_late(int stream, int index);
+      bit missed;
+      int earlier;
+      invalidate(2'd0);
+      push(0, stream, range_vaddr(index, 1));
+      wait_drain();
+      wait_memory_quiet(20);
+      hold_beat = 40'(model_now.descriptor_addr(index + 1) >> 4);
+      hold_read = 1'b1;
+      hold_taken_edge = NEVER;
+      earlier = reads_of(hold_beat);
+      push(0, stream, range_vaddr(index, range_pages(index) - 1));
+      wait_drain();
+      wait_read(hold_beat, earlier, $sformatf("descriptor %0d by the prefetch", index + 1));
+      invalidate(2'd2, new_gap_page(50, 1'b0));
+      reset_pulse(CORE_RESET_MIN, 0);
+      hold_read = 1'b0;
+      wait_edges(CORE_RESET_LAG + 4);
+      push(0, stream, range_vaddr(index, 1));
+      wait_drain();
+      prefetch_count_check(stream, index, range_pages(index) - 1, 1, "after a core reset");
+      next_range_probe(stream, index, missed);
+      if (missed)
+        fail($sformatf("stream %0d: the first prefetch fill after a core reset was dropped", stream));
+    endtask
+
     // the sweep must place a fill at the pin at the edge before the clearing
     // edge, at it and one edge after it
     task check_pin_edges(int offsets[$], int fill_at_clear, string kind);
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,7 +18,7 @@
 ``+test=reset_core +seed=6``                                     a page in every TLB set remapped during a core reset, core reset alone in mid-traffic at 8 cycles and longer, a core reset during an invalidation and in each cycle around its last acknowledge, commands written in each of 20 cycles from the start of a core reset
 ``+test=reset_cfg +seed=7``                                      configuration reset of 4 ``cfg_clk`` cycles in each cycle of a register transfer, lookups in progress across it, no lookup with ENABLE at 0, an invalidation running through it, the reset in each cycle around that invalidation's last acknowledge
 ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+7``   random start state, both resets at their minimum lengths (8 ``clk`` and 4 ``cfg_clk`` cycles), together and staggered
-``+test=late_prefetch +seed=8``                                  64 descriptors, a held demand range fill and a held prefetch fill on slice 0 released in each of 20 cycles around a command, the prefetching stream turning through 0 to 3 with the release cycle, the prefetch against each kind of command, the prefetched descriptor changed under kinds all and by index
+``+test=late_prefetch +seed=8``                                  64 descriptors, a held demand range fill and a held prefetch fill on slice 0 released in each of 20 cycles around a command, the prefetching stream turning through 0 to 3 with the release cycle, the prefetch against each kind of command, the prefetched descriptor changed under kinds all and by index, prefetch fills released after INV_DONE and after a second command, a core reset while a prefetch is late
 ================================================================ ===========================================================================================
 
 Every run checks the ready outputs during each reset, offers a request in the first cycle of ready after it, has a watchdog on the run and on every accepted request, and prints ``FIGURE hit_latency_cycles``. Runs that invalidate print ``FIGURE invalidation_cycles``, and the workload prints ``FIGURE translations_per_kcycle`` (the lowest slice's outputs per 1,000 cycles over 2,000 cycles of range hits with ``out_ready`` high, 1,000 expected).
@@ -29,7 +29,7 @@
 
 The invalidation delay is counted from the INV_CMD write edge to the acceptance edge of the first request seen under the new state, and a request accepted at edge 3 or later under the old state fails. Where the core is in reset at the write, the count would start at the edge at which the walker takes the command. No run measures that case, because a core reset empties every cache, so no request can be seen under the old state.
 
-A prefetch fill that returns after an invalidation is installed in the frozen slice. Only the ``late_prefetch`` run checks that case. Before any other run changes a descriptor and invalidates it, PREFETCH_ENABLE is cleared and the bench waits until every prefetch read has returned, and it sets PREFETCH_ENABLE again after INV_DONE.
+A prefetch fill that returns after an invalidation is dropped (Interface specification, Prefetch fills after an invalidation). Only the ``late_prefetch`` run checks that case. Before any other run changes a descriptor and invalidates it, PREFETCH_ENABLE is cleared and the bench waits until every prefetch read has returned, and it sets PREFETCH_ENABLE again after INV_DONE.
 
 Port checks
 -----------
@@ -56,12 +56,15 @@
 range entries kept               ``invalidate``    16 ranges fill every entry of each slice; a by-page command and a by-index command on another descriptor keep them, and after a by-index command on one of them a new range takes the freed entry; each time a pass over the 16 ranges must read no memory and show latency 4
 replay against a second miss     ``invalidate``    12 rounds on slice 7 in which streams 0 to 2 each take a gap page, 0 to 2 range hits and a second gap page, and stream 3 a gap page and four range hits; each page must read its last-level beat once, and no descriptor may be read
 held demand fill window          ``late_prefetch`` the read that ends a search of descriptor 32 is held and released in each of 20 cycles around a by-page command; the fill is dropped, and the descriptor read a second time, for one run of consecutive release edges with installs on both sides
-late prefetch fill               ``late_prefetch`` the prefetch read of descriptor 21 is held and released in each of 20 cycles around a command of each kind; the next request of that stream on descriptor 21 must hit with no read (and, under kinds all and by index, the old offset) where the fill is installed, and miss with the new offset where it is dropped, as the reference model gives for the fill's edge at the pin
+late prefetch fill               ``late_prefetch`` the prefetch read of descriptor 21 is held and released in each of 20 cycles around a command of each kind, after INV_DONE and after a second command; the next request of that stream on descriptor 21 must hit with no read where the fill was installed before the clearing edge, and miss and take the new offset where the fill is held or late, as the reference model gives for the fill's edge at the pin
+prefetch after a late fill       ``late_prefetch`` after each of those fills, a hit in the last quarter of descriptor 20 sends no prefetch under a by-page or by-index command, since the stream keeps its entry, and a hit in the last quarter of descriptor 21 then sends exactly one prefetch, of descriptor 22
+late state across a core reset   ``late_prefetch`` a core reset while a prefetch of descriptor 21 is late, on each stream in turn; the stream's first prefetch after it must be installed, so the next request on descriptor 21 reads no memory
+by-page command across the TLB   ``late_prefetch`` on slice 0 a page in set 8\ *g* + (*g* mod 8) for each *g* of 0 to 15 is cached, remapped and invalidated by page, and must then give its new mapping
 ================================ ================= ==================================================================================================
 
 The held prefetch fill check times the fill from the release of its read, which the memory model holds until 6 to 8 cycles after a ``cfg_clk`` edge, while the command write starts 8 cycles after that edge. Lag 7 puts the fill in its slot at the clearing edge and lag 8 in the pin register, and lags 6 and 8 still give a slot case if either path moves by one cycle. The check changes no descriptor, so a fill that is installed after the command gives the same translations as one that is dropped.
 
-The late prefetch fill check places each fill against the clearing edge without a view of the slice pins. The release edge of a held read, less the INV_CMD write edge, fixes the edge at which its fill reaches the pin. The demand sweep gives the width of the window of release edges whose fills are held in the slice at the clearing edge. Both kinds of range fill take one path in the slice, so the first dropped prefetch fill of the by-page sweep is the earliest held one, and the release edge one window width later puts the prefetch fill at the pin at the clearing edge. Each sweep must reach the edge before the clearing edge, the clearing edge itself and the edge after it, and go on for 8 edges past it, which takes it past INV_DONE. A kept stale entry is entered in the reference model for slice 0, and the next command clears it there as the clearing edge does in the slice.
+The late prefetch fill check places each fill against the clearing edge without a view of the slice pins. The release edge of a held read, less the INV_CMD write edge, fixes the edge at which its fill reaches the pin. The demand sweep gives the width of the window of release edges whose fills are held in the slice at the clearing edge. Both kinds of range fill take one path in the slice, so the first dropped prefetch fill of the by-page sweep is the earliest held one, and the release edge one window width later puts the prefetch fill at the pin at the clearing edge. Each sweep must reach the edge before the clearing edge, the clearing edge itself and the edge after it, and go on for 8 edges past it, which takes it past INV_DONE. A kept entry is entered in the reference model for slice 0, and the next command clears it there as the clearing edge does in the slice. The model keeps no entry from a held or late fill, so a kept stale offset fails the scoreboard.
 
 Review findings
 ---------------
