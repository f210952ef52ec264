--- a/rtl/slice/fill_buffer.sv
+++ b/rtl/slice/fill_buffer.sv
@@ -17,6 +17,7 @@
 
   input  logic        clear,
   input  logic        p0_valid,
+  input  logic [3:0]  prefetch_late,
 
   output logic [35:0] head_base,
   output logic [35:0] head_limit,
@@ -40,6 +41,8 @@
 
   logic             pin_valid_q;
   logic [WIDTH-1:0] pin_q;
+  logic             pin_late;
+  logic [WIDTH-1:0] pin_held;
   logic [WIDTH-1:0] slot_data [DEPTH];
   logic [DEPTH-1:0] slot_valid_q;
   logic [2:0]       read_q;
@@ -71,6 +74,10 @@
     pin_q <= {fill_index, fill_perm, fill_offset, fill_limit, fill_base, fill_fault, fill_stream, fill_kind};
   end
 
+  // a late prefetch fill is held as a faulted one, so that its turn installs nothing and ends the stream's prefetch
+  assign pin_late = pin_q[1:0] == FILL_PREFETCH && prefetch_late[pin_q[3:2]];
+  assign pin_held = {pin_q[WIDTH-1:5], pin_q[4] || pin_late, pin_q[3:0]};
+
   // head of the queue
   assign head = slot_data[read_q];
   assign head_valid = slot_valid_q[read_q];
@@ -154,7 +161,7 @@
     );
 
     always_ff @(posedge slot_clk) begin
-      data_q <= pin_q;
+      data_q <= pin_held;
     end
   end
 
--- a/rtl/slice/stream_predictor.sv
+++ b/rtl/slice/stream_predictor.sv
@@ -10,6 +10,7 @@
 
   input  logic        replaced,
   input  logic [3:0]  replaced_entry,
+  input  logic        clear,
   input  logic        clear_all,
   input  logic        clear_index_valid,
   input  logic [11:0] clear_index,
@@ -19,7 +20,8 @@
   input  logic        dropped,
 
   output logic        wanted,
-  output logic [11:0] index
+  output logic [11:0] index,
+  output logic        late
 );
 
   logic       remembered_q;
@@ -78,6 +80,17 @@
     end
   end
 
+  // prefetch outstanding across a clearing edge
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late <= 1'b0;
+    end else if (done || dropped) begin
+      late <= 1'b0;
+    end else if (clear && outstanding_q) begin
+      late <= 1'b1;
+    end
+  end
+
 `ifndef SYNTHESIS
   // hold the checks off until a reset has acted, because the state before it is random or unknown: the reset must be low at 6 edges in a row, more than the random start of the synchronizer's three stages and the reset registers behind it can give
   // the flag rises one edge late, since a check at the edge that applies the reset still samples the old state
@@ -93,6 +106,9 @@
 
   one_prefetch_outstanding : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
     sent |-> !outstanding_q);
+
+  late_only_outstanding : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
+    late |-> outstanding_q);
 `endif
 
 endmodule
--- a/rtl/slice/iommu_slice.sv
+++ b/rtl/slice/iommu_slice.sv
@@ -146,6 +146,7 @@
   logic [3:0]                  prefetch_wanted;
   logic [47:0]                 prefetch_index;
   logic [3:0]                  prefetch_sent;
+  logic [3:0]                  prefetch_late;
 
   logic [35:0]                 head_base;
   logic [35:0]                 head_limit;
@@ -450,6 +451,7 @@
       .past              (predict_past),
       .replaced          (install_fire),
       .replaced_entry    (install_entry),
+      .clear             (clear),
       .clear_all         (clear_range_all),
       .clear_index_valid (clear_range_index),
       .clear_index       (clear_index),
@@ -457,7 +459,8 @@
       .done              (prefetch_done[s]),
       .dropped           (dropped_prefetch[s]),
       .wanted            (prefetch_wanted[s]),
-      .index             (prefetch_index[s*12 +: 12])
+      .index             (prefetch_index[s*12 +: 12]),
+      .late              (prefetch_late[s])
     );
   end
 
@@ -476,6 +479,7 @@
     .fill_index       (fill_index),
     .clear            (clear),
     .p0_valid         (p0_valid),
+    .prefetch_late    (prefetch_late),
     .head_base        (head_base),
     .head_limit       (head_limit),
     .head_offset      (head_offset),
