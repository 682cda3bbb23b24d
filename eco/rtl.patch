--- a/rtl/bier_slice.sv
+++ b/rtl/bier_slice.sv
@@ -1,7 +1,7 @@
 // Slice: descriptor queue, forwarding-table planes and the replication engines of one pipeline.
 module bier_slice
   import bier_pkg::BITS, bier_pkg::HEADER, bier_pkg::NBR_W, bier_pkg::TUN_W, bier_pkg::ROW_W,
-         bier_pkg::SCAN_CHAINS;
+         bier_pkg::SCAN_CHAINS, bier_pkg::HDR_INGRESS_MSB, bier_pkg::HDR_INGRESS_LSB;
 #(
   parameter int ENGINES = bier_pkg::ENGINES
 ) (
@@ -210,6 +210,8 @@
   // keep the reset tree off the gate enables, so the gates open from the second reset edge.
   logic               gate_reset_q;
   logic [ENGINES-1:0] drop;
+  logic [ENGINES-1:0] engine_valid;
+  logic [ENGINES-1:0] suppress;
 
   always_ff @(posedge clk) begin
     gate_reset_q <= ~rst_n;
@@ -240,17 +242,27 @@
       .grant          (copy_grant[e]),
       .finished       (finished[e]),
       .drop           (drop[e]),
-      .copy_valid     (copy_valid[e]),
+      .copy_valid     (engine_valid[e]),
       .copy_kind      (copy_kind[e]),
       .copy_id        (copy_id[e*NBR_W +: NBR_W]),
       .copy_header    (copy_header[e*HEADER +: HEADER]),
       .copy_bitstring (copy_bitstring[e*BITS +: BITS])
     );
+
+    // INGRESS SUPPRESSION
+    // A primary copy back to the packet's ingress adjacency leaves with its valid bit low. It is
+    // decided on the copy register's outputs, so the engines and their timing stay as they were;
+    // the other fields of a suppressed copy are not cleared, and the top never selects them.
+    assign suppress[e] = engine_valid[e] & ~copy_kind[e]
+                         & (copy_id[e*NBR_W +: NBR_W]
+                            == copy_header[e*HEADER + HDR_INGRESS_MSB : e*HEADER + HDR_INGRESS_LSB]);
+    assign copy_valid[e] = engine_valid[e] & ~suppress[e];
   end
 
   // STATUS
-  // A drop at the same edge as a clear wins.
+  // A drop or a suppression at the same edge as its clear wins.
   logic drop_seen_q;
+  logic ingress_seen_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -262,7 +274,17 @@
     end
   end
 
-  assign stat_flags = {3'b000, drop_seen_q};
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ingress_seen_q <= 1'b0;
+    end else if (|suppress) begin
+      ingress_seen_q <= 1'b1;
+    end else if (stat_clear[1]) begin
+      ingress_seen_q <= 1'b0;
+    end
+  end
+
+  assign stat_flags = {2'b00, ingress_seen_q, drop_seen_q};
 
   // SCAN
   // The chains are stitched after placement.
