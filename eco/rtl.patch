diff -ru a/rtl/ide_bridge.sv b/rtl/ide_bridge.sv
--- a/rtl/ide_bridge.sv
+++ b/rtl/ide_bridge.sv
@@ -134,6 +134,7 @@
   logic                 mbist_active;
   logic                 mbist_unkey;
   logic [15:0]          drop_count;
+  logic                 drops_taken;
   logic [11:0]          bist_enable;
   logic                 bist_write;
   logic                 bist_read;
@@ -226,6 +227,7 @@
     .bist_grant          (bist_grant),
     .mbist_active        (mbist_active),
     .mbist_unkey         (mbist_unkey),
+    .drops_taken         (drops_taken),
     .drop_count          (drop_count)
   );
 
@@ -419,6 +421,7 @@
     .mbist_active  (mbist_active),
     .mbist_unkey   (mbist_unkey),
     .drop_count    (drop_count),
+    .drops_taken   (drops_taken),
     .bist_enable   (bist_enable),
     .bist_write    (bist_write),
     .bist_read     (bist_read),
diff -ru a/rtl/store_merger.sv b/rtl/store_merger.sv
--- a/rtl/store_merger.sv
+++ b/rtl/store_merger.sv
@@ -45,6 +45,7 @@
   output logic         bist_grant,
   input  logic         mbist_active,
   input  logic         mbist_unkey,
+  input  logic         drops_taken,
   output logic [15:0]  drop_count
 );
 
@@ -526,9 +527,13 @@
   assign port_stall = port_valid && !((stage_store && !store_wait) || packet_retire);
 
   // DROP COUNTER
+  // The count clears in the cycle in which the test unit takes its copy, and a drop in that cycle is the first of the
+  // new count.
   always_ff @(posedge clk) begin
     if (core_rst) begin
       drop_count <= '0;
+    end else if (drops_taken) begin
+      drop_count <= {15'd0, drop};
     end else if (drop && drop_count != 16'hffff) begin
       drop_count <= drop_count + 16'd1;
     end
diff -ru a/rtl/test_unit.sv b/rtl/test_unit.sv
--- a/rtl/test_unit.sv
+++ b/rtl/test_unit.sv
@@ -13,6 +13,7 @@
   output logic        mbist_active,
   output logic        mbist_unkey,
   input  logic [15:0] drop_count,
+  output logic        drops_taken,
   output logic [11:0] bist_enable,
   output logic        bist_write,
   output logic        bist_read,
@@ -172,8 +173,11 @@
     end
   end
 
+  // The copy loads in the first cycle of a request, and the drop counter clears in the same cycle.
+  assign drops_taken = drops_request_clk && !drops_ack;
+
   always_ff @(posedge clk) begin
-    if (drops_request_clk && !drops_ack) begin
+    if (drops_taken) begin
       drops_copy <= drop_count;
     end
   end
