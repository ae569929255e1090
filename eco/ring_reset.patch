diff --git a/rtl/occ.v b/rtl/occ.v
index f0b3c47..4bda17e 100644
--- a/rtl/occ.v
+++ b/rtl/occ.v
@@ -21,6 +21,7 @@ module occ (
         .WIDTH (1)
     ) u_scan_en_sync (
         .clk (clk),
+        .rst (1'b0),
         .d   (scan_en),
         .q   (scan_en_sync)
     );
diff --git a/rtl/reg_ring.v b/rtl/reg_ring.v
index a240bd7..a90efd9 100644
--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -109,10 +109,15 @@ module reg_ring (
         .resp_rdata     (resp_rdata)
     );
 
+    // Reset the request's synchroniser to a request seen high
+    // The core reads it in its first cycle out of reset and then waits for a low request from the node, as it does
+    // when a request straddles a core reset. A reset to 0 would let such a request through after a short core reset.
     sync_2ff #(
-        .WIDTH (1)
+        .WIDTH       (1),
+        .RESET_VALUE (1'b1)
     ) u_req_sync (
         .clk (clk),
+        .rst (rst),
         .d   (req),
         .q   (req_sync)
     );
diff --git a/rtl/ring_node.v b/rtl/ring_node.v
index db62d11..f08fa37 100644
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -54,6 +54,7 @@ module ring_node (
         .WIDTH (2)
     ) u_core_sync (
         .clk (clk),
+        .rst (1'b0),
         .d   ({ack, core_ready}),
         .q   ({ack_sync, ready_sync})
     );
diff --git a/rtl/sync_2ff.v b/rtl/sync_2ff.v
index c27fd97..8ea35e3 100644
--- a/rtl/sync_2ff.v
+++ b/rtl/sync_2ff.v
@@ -1,9 +1,11 @@
 // Two-flop synchroniser
 
 module sync_2ff #(
-    parameter WIDTH = 1
+    parameter WIDTH = 1,
+    parameter [WIDTH-1:0] RESET_VALUE = 0
 ) (
     input  wire             clk,
+    input  wire             rst,
     input  wire [WIDTH-1:0] d,
     output wire [WIDTH-1:0] q
 );
@@ -13,8 +15,13 @@ module sync_2ff #(
 
     // Resample the foreign level twice
     always @(posedge clk) begin
-        meta <= d;
-        stable <= meta;
+        if (rst) begin
+            meta <= RESET_VALUE;
+            stable <= RESET_VALUE;
+        end else begin
+            meta <= d;
+            stable <= meta;
+        end
     end
 
     assign q = stable;
