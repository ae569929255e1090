--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -109,11 +109,15 @@
         .resp_rdata     (resp_rdata)
     );
 
+    // Load the request's synchroniser with a request seen high during a core reset
+    // The core reads it in its first cycle out of reset and then waits for a low request from the node, as it does
+    // when a request straddles a core reset. The reset is taken in front of the synchroniser, which keeps its module
+    // as released, and both stages hold 1 once the reset has lasted two cycles.
     sync_2ff #(
         .WIDTH (1)
     ) u_req_sync (
         .clk (clk),
-        .d   (req),
+        .d   (req | rst),
         .q   (req_sync)
     );
 
