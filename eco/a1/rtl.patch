--- a/rtl/slice/fill_buffer.sv
+++ b/rtl/slice/fill_buffer.sv
@@ -18,6 +18,7 @@
   input  logic        clear,
   input  logic        p0_valid,
   input  logic [3:0]  prefetch_late,
+  input  logic        prefetch_enable,
 
   output logic [35:0] head_base,
   output logic [35:0] head_limit,
@@ -42,6 +43,8 @@
   logic             pin_valid_q;
   logic [WIDTH-1:0] pin_q;
   logic             pin_late;
+  logic             pin_prefetch;
+  logic             pin_unwanted;
   logic [WIDTH-1:0] pin_held;
   logic [WIDTH-1:0] slot_data [DEPTH];
   logic [DEPTH-1:0] slot_valid_q;
@@ -75,7 +78,10 @@
   end
 
   // a late prefetch fill is held as a faulted one, so that its turn installs nothing and ends the stream's prefetch
-  assign pin_late = pin_q[1:0] == FILL_PREFETCH && prefetch_late[pin_q[3:2]];
+  // stepping A1: so is a prefetch fill that enters the queue while prefetching is disabled
+  assign pin_prefetch = pin_q[1:0] == FILL_PREFETCH;
+  assign pin_unwanted = prefetch_late[pin_q[3:2]] || !prefetch_enable;
+  assign pin_late = pin_prefetch && pin_unwanted;
   assign pin_held = {pin_q[WIDTH-1:5], pin_q[4] || pin_late, pin_q[3:0]};
 
   // head of the queue
--- a/rtl/slice/iommu_slice.sv
+++ b/rtl/slice/iommu_slice.sv
@@ -480,6 +480,7 @@
     .clear            (clear),
     .p0_valid         (p0_valid),
     .prefetch_late    (prefetch_late),
+    .prefetch_enable  (ctl_prefetch_q),
     .head_base        (head_base),
     .head_limit       (head_limit),
     .head_offset      (head_offset),
