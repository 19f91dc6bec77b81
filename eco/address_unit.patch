diff --git a/rtl/address_unit.sv b/rtl/address_unit.sv
index 7073d01..60634d2 100644
--- a/rtl/address_unit.sv
+++ b/rtl/address_unit.sv
@@ -482,8 +482,8 @@ module address_unit (
   end
 
   // Choose the least recently used free slot
-  // Bit pair(i, j) (i < j) is 1 when slot i was referenced before slot j. Slots referenced in one cycle keep
-  // their order among themselves and become younger than all others.
+  // Bit pair(i, j) (i < j) is 1 when slot i is taken before slot j. Slots last referenced by one window rank
+  // by slot number among themselves and after every slot of an earlier window.
   localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
 
   function automatic int pair(input int i, input int j);
@@ -531,16 +531,30 @@ module address_unit (
   assign allocate_mask = allocate ? least_recent : '0;
   assign referenced = pin_mask | allocate_mask;
 
+  // Collect the slots of the window in stage 5
+  // A window's pins come in the cycle after its lookup and its allocations later, so clearing the set in
+  // the lookup cycle starts it empty for every window.
+  logic [SLOTS-1:0] window_slots;
+  logic [SLOTS-1:0] window_referenced;
+
+  assign window_referenced = referenced | window_slots;
+
+  always_ff @(posedge clk) begin
+    if (rst || a_first) begin
+      window_slots <= '0;
+    end else begin
+      window_slots <= window_referenced;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       older <= '1;
     end else begin
       for (int i = 0; i < SLOTS; i++) begin
         for (int j = i + 1; j < SLOTS; j++) begin
-          if (referenced[i] && !referenced[j]) begin
-            older[pair(i, j)] <= 1'b0;
-          end else if (referenced[j] && !referenced[i]) begin
-            older[pair(i, j)] <= 1'b1;
+          if (referenced[i] || referenced[j]) begin
+            older[pair(i, j)] <= window_referenced[j];
           end
         end
       end
