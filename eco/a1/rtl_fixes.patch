--- a/rtl/slice/invalidation_unit.sv
+++ b/rtl/slice/invalidation_unit.sv
@@ -17,6 +17,7 @@ module invalidation_unit
   input  logic        p3_valid,
   input  logic        p3_epoch,
   input  logic        egress_old_left,
+  input  logic        fault_old,
 
   output logic        clear,
   output logic        clear_range_all,
@@ -59,7 +60,8 @@ module invalidation_unit
   assign old_left = (p1_valid && p1_epoch != epoch)
                     || (p2_valid && p2_epoch != epoch)
                     || (p3_valid && p3_epoch != epoch)
-                    || egress_old_left;
+                    || egress_old_left
+                    || fault_old;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/slice/iommu_slice.sv
+++ b/rtl/slice/iommu_slice.sv
@@ -158,6 +158,8 @@ module iommu_slice
   logic                        fill_claim;
   logic [3:0]                  demand_done;
   logic [3:0]                  demand_fault;
+  logic [3:0]                  fault_epoch;
+  logic                        fault_old;
   logic [3:0]                  prefetch_done;
   logic [3:0]                  dropped_demand;
   logic [3:0]                  dropped_prefetch;
@@ -244,6 +246,7 @@ module iommu_slice
     .p0_write       (p0_write),
     .p0_vpn_copy    (p0_vpn_copy),
     .epoch          (epoch),
+    .fault_epoch    (fault_epoch),
     .install_valid  (range_install),
     .fill_base      (head_base),
     .fill_limit     (head_limit),
@@ -429,6 +432,9 @@ module iommu_slice
     .demand_done    (demand_done),
     .demand_fault   (demand_fault),
     .dropped_demand (dropped_demand),
+    .epoch          (epoch),
+    .fault_epoch    (fault_epoch),
+    .fault_old      (fault_old),
     .prefetch_wanted (prefetch_wanted),
     .prefetch_index (prefetch_index),
     .prefetch_sent  (prefetch_sent),
@@ -511,6 +517,7 @@ module iommu_slice
     .p3_valid          (p3_valid),
     .p3_epoch          (p3_epoch),
     .egress_old_left   (egress_old_left),
+    .fault_old         (fault_old),
     .clear             (clear),
     .clear_range_all   (clear_range_all),
     .clear_range_index (clear_range_index),
--- a/rtl/slice/miss_unit.sv
+++ b/rtl/slice/miss_unit.sv
@@ -30,6 +30,10 @@ module miss_unit
   input  logic [3:0]  demand_fault,
   input  logic [3:0]  dropped_demand,
 
+  input  logic        epoch,
+  output logic [3:0]  fault_epoch,
+  output logic        fault_old,
+
   input  logic [3:0]  prefetch_wanted,
   input  logic [47:0] prefetch_index,
   output logic [3:0]  prefetch_sent,
@@ -44,6 +48,7 @@ module miss_unit
 
   logic [3:0]  replay_wanted_q;
   logic [3:0]  head_fault_q;
+  logic [3:0]  fault_epoch_q;
   logic [3:0]  outstanding_q;
   logic [2:0]  inflight_q [4];
   logic [3:0]  pending;
@@ -105,6 +110,7 @@ module miss_unit
       if (!rst_n) begin
         replay_wanted_q[s] <= 1'b0;
         head_fault_q[s] <= 1'b0;
+        fault_epoch_q[s] <= 1'b0;
         outstanding_q[s] <= 1'b0;
         inflight_q[s] <= 3'd0;
       end else begin
@@ -115,6 +121,7 @@ module miss_unit
         end
         if (demand_fault[s]) begin
           head_fault_q[s] <= 1'b1;
+          fault_epoch_q[s] <= epoch;
         end else if (queue_retire && own) begin
           head_fault_q[s] <= 1'b0;
         end
@@ -165,6 +172,11 @@ module miss_unit
   assign replay_forced = head_fault_q[replay_stream_q]
                          && issue_slot[replay_stream_q] == queue_head[replay_stream_q*3 +: 3];
 
+  // a fault fill decides its request's result under the epoch of its arrival, so the forced replay
+  // carries that epoch, and the drain waits for it from the fill on
+  assign fault_epoch = fault_epoch_q;
+  assign fault_old = |(head_fault_q & (fault_epoch_q ^ {4{epoch}}));
+
   // miss requests, demand ahead of prefetch
   stream_arbiter u_demand_arbiter (
     .clk     (clk),
--- a/rtl/slice/range_cache.sv
+++ b/rtl/slice/range_cache.sv
@@ -16,6 +16,7 @@ module range_cache #(
   input  logic                        p0_write,
   input  logic [GROUPS*36-1:0]        p0_vpn_copy,
   input  logic                        epoch,
+  input  logic [3:0]                  fault_epoch,
 
   input  logic                        install_valid,
   input  logic [35:0]                 fill_base,
@@ -167,7 +168,7 @@ module range_cache #(
     p1_len <= p0_len;
     p1_write <= p0_write;
     p1_crossing <= last_beat >= 9'd128;
-    p1_epoch <= epoch;
+    p1_epoch <= p0_forced ? fault_epoch[p0_stream] : epoch;
   end
 
 `ifndef SYNTHESIS
--- a/rtl/top/iommu_walker.sv
+++ b/rtl/top/iommu_walker.sv
@@ -70,6 +70,9 @@ module iommu_walker
   miss_t                     dispatch;
   logic [2:0]                dispatch_slice;
   logic [ENGINES-1:0]        dispatch_engine;
+  logic [DESC_BASE_BITS-1:0] dispatch_desc_base;
+  logic [COUNT_BITS-1:0]     dispatch_desc_count;
+  logic [TABLE_BITS-1:0]     dispatch_root;
   logic                      dispatch_gap_hit;
   logic                      start_gap_hit;
 
@@ -146,7 +149,11 @@ module iommu_walker
   walker_miss_arbiter u_miss_arbiter (
     .clk             (clk),
     .reset_n         (reset_n),
+    .scan_en         (scan_en),
     .enable          (enable),
+    .desc_base       (desc_base),
+    .desc_count      (desc_count),
+    .root            (root),
     .head_valid      (head_valid),
     .heads           (heads),
     .pop             (pop),
@@ -155,7 +162,10 @@ module iommu_walker
     .dispatch_valid  (dispatch_valid),
     .dispatch        (dispatch),
     .dispatch_slice  (dispatch_slice),
-    .dispatch_engine (dispatch_engine)
+    .dispatch_engine (dispatch_engine),
+    .dispatch_desc_base  (dispatch_desc_base),
+    .dispatch_desc_count (dispatch_desc_count),
+    .dispatch_root       (dispatch_root)
   );
 
   // invalidation control
@@ -276,6 +286,9 @@ module iommu_walker
       .start_stream        (dispatch.stream),
       .start_slice         (dispatch_slice),
       .start_gap_hit       (start_gap_hit),
+      .start_desc_base     (dispatch_desc_base),
+      .start_desc_count    (dispatch_desc_count),
+      .start_root          (dispatch_root),
       .desc_base           (desc_base),
       .desc_count          (desc_count),
       .root                (root),
@@ -323,8 +336,8 @@ module iommu_walker
     .start_stream (dispatch.stream),
     .start_index  (dispatch.index),
     .start_slice  (dispatch_slice),
-    .desc_base    (desc_base),
-    .desc_count   (desc_count),
+    .start_desc_base  (dispatch_desc_base),
+    .start_desc_count (dispatch_desc_count),
     .idle         (prefetch_idle),
     .read_request (read_request[PREFETCH_ID]),
     .read_address (read_address[PREFETCH_ID]),
--- a/rtl/top/walker_lookup_engine.sv
+++ b/rtl/top/walker_lookup_engine.sv
@@ -11,6 +11,9 @@ module walker_lookup_engine
   input  logic [STREAM_BITS-1:0]    start_stream,
   input  logic [2:0]                start_slice,
   input  logic                      start_gap_hit,
+  input  logic [DESC_BASE_BITS-1:0] start_desc_base,
+  input  logic [COUNT_BITS-1:0]     start_desc_count,
+  input  logic [TABLE_BITS-1:0]     start_root,
   input  logic [DESC_BASE_BITS-1:0] desc_base,
   input  logic [COUNT_BITS-1:0]     desc_count,
   input  logic [TABLE_BITS-1:0]     root,
@@ -106,6 +109,7 @@ module walker_lookup_engine
   logic                      in_window;
   logic                      stale;
   logic                      context_clk;
+  logic                      table_clk;
   logic [6:0]                address_low;
   logic [6:0]                address_middle;
   logic                      address_carry;
@@ -233,9 +237,21 @@ module walker_lookup_engine
     vpn <= start_vpn;
     stream <= start_stream;
     fill_slice <= start_slice;
-    lookup_desc_base <= desc_base;
-    lookup_count <= desc_count;
-    lookup_root <= root;
+  end
+
+  // a lookup that an invalidation starts again takes the registers again, since software may
+  // have moved the array or the root before the command
+  clock_gate u_table_gate (
+    .clk         (clk),
+    .enable      ((state == STATE_IDLE && start) || restart),
+    .test_enable (scan_en),
+    .gated_clk   (table_clk)
+  );
+
+  always_ff @(posedge table_clk) begin
+    lookup_desc_base <= restart ? desc_base : start_desc_base;
+    lookup_count <= restart ? desc_count : start_desc_count;
+    lookup_root <= restart ? root : start_root;
   end
 
   always_ff @(posedge clk) begin
@@ -252,7 +268,7 @@ module walker_lookup_engine
   always_ff @(posedge clk) begin
     if ((state == STATE_IDLE && start) || (restart && inv_kind != INV_PAGE)) begin
       low <= '0;
-      high <= (state == STATE_IDLE) ? desc_count : lookup_count;
+      high <= restart ? desc_count : start_desc_count;
       step <= '0;
       has_previous <= 1'b0;
       has_next <= 1'b0;
--- a/rtl/top/walker_miss_arbiter.sv
+++ b/rtl/top/walker_miss_arbiter.sv
@@ -4,7 +4,11 @@ module walker_miss_arbiter
 (
   input  logic               clk,
   input  logic               reset_n,
+  input  logic               scan_en,
   input  logic               enable,
+  input  logic [DESC_BASE_BITS-1:0] desc_base,
+  input  logic [COUNT_BITS-1:0]     desc_count,
+  input  logic [TABLE_BITS-1:0]     root,
 
   input  logic [SLICES-1:0]  head_valid,
   input  miss_t              heads [SLICES],
@@ -16,7 +20,10 @@ module walker_miss_arbiter
   output logic               dispatch_valid,
   output miss_t              dispatch,
   output logic [2:0]         dispatch_slice,
-  output logic [ENGINES-1:0] dispatch_engine
+  output logic [ENGINES-1:0] dispatch_engine,
+  output logic [DESC_BASE_BITS-1:0] dispatch_desc_base,
+  output logic [COUNT_BITS-1:0]     dispatch_desc_count,
+  output logic [TABLE_BITS-1:0]     dispatch_root
 );
 
   logic [ENGINES-1:0] engine_free;
@@ -26,6 +33,7 @@ module walker_miss_arbiter
   logic [SLICES-1:0]  grant;
   miss_t              chosen;
   logic [2:0]         chosen_slice;
+  logic               table_clk;
 
   // free engines, less the one the dispatch register holds
   assign engine_free = engine_idle & ~((dispatch_valid && dispatch.kind == MISS_DEMAND) ? dispatch_engine : '0);
@@ -80,4 +88,19 @@ module walker_miss_arbiter
     dispatch_engine <= engine_pick;
   end
 
+  // the array and the root are taken at the edge whose grant read ENABLE, so that a configuration
+  // reset at the next edge cannot hand the lookup the reset values
+  clock_gate u_table_gate (
+    .clk         (clk),
+    .enable      (grant != '0),
+    .test_enable (scan_en),
+    .gated_clk   (table_clk)
+  );
+
+  always_ff @(posedge table_clk) begin
+    dispatch_desc_base <= desc_base;
+    dispatch_desc_count <= desc_count;
+    dispatch_root <= root;
+  end
+
 endmodule
--- a/rtl/top/walker_prefetch_engine.sv
+++ b/rtl/top/walker_prefetch_engine.sv
@@ -10,8 +10,8 @@ module walker_prefetch_engine
   input  logic [STREAM_BITS-1:0]    start_stream,
   input  logic [INDEX_BITS-1:0]     start_index,
   input  logic [2:0]                start_slice,
-  input  logic [DESC_BASE_BITS-1:0] desc_base,
-  input  logic [COUNT_BITS-1:0]     desc_count,
+  input  logic [DESC_BASE_BITS-1:0] start_desc_base,
+  input  logic [COUNT_BITS-1:0]     start_desc_count,
   output logic                      idle,
 
   output logic                      read_request,
@@ -104,8 +104,8 @@ module walker_prefetch_engine
     stream <= start_stream;
     fill_slice <= start_slice;
     next_index <= COUNT_BITS'(start_index) + 1'b1;
-    lookup_desc_base <= desc_base;
-    lookup_count <= desc_count;
+    lookup_desc_base <= start_desc_base;
+    lookup_count <= start_desc_count;
   end
 
   // the descriptor address is added in three steps, low, middle and upper bits, to keep each carry short
