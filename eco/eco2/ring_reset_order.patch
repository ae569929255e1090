--- a/rtl/dsv_guard.v
+++ b/rtl/dsv_guard.v
@@ -244,6 +244,7 @@
     reg_ring u_reg_ring (
         .ring_clk            (ring_clk_muxed),
         .ring_rst            (ring_rst),
+        .ring_rst_n          (ring_rst_n),
         .clk                 (core_clk),
         .rst                 (rst),
         .ring_in_valid       (ring_in_valid),
--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -3,6 +3,7 @@
 module reg_ring (
     input  wire         ring_clk,
     input  wire         ring_rst,
+    input  wire         ring_rst_n,
     input  wire         clk,
     input  wire         rst,
 
@@ -75,6 +76,7 @@
     wire [11:0] req_addr;
     wire [31:0] req_wdata;
     wire        req_sync;
+    wire        ring_rst_n_seen;
 
     reg  [1:0]  core_state;
     reg         ack;
@@ -123,6 +125,18 @@
         .q   (req_sync)
     );
 
+    // Bring the ring reset into the core domain
+    // While the core sees the ring reset, its side of the crossing is not ready and starts no access. Once the reset
+    // has ended, the core is ready only after it has seen the node's request low, as after a core reset, so that the
+    // resets may be released in either order.
+    sync_2ff #(
+        .WIDTH (1)
+    ) u_ring_rst_view (
+        .clk (clk),
+        .d   (ring_rst_n),
+        .q   (ring_rst_n_seen)
+    );
+
     // Serve one request per rise of req. After a core reset the core is
     // ready only once req has been seen low, so a request that straddles
     // the reset is answered by the node with an error and never repeated.
@@ -175,6 +189,9 @@
                     core_state <= CORE_IDLE;
                 end
             endcase
+            if (!ring_rst_n_seen) begin
+                core_ready <= 1'b0;
+            end
         end
     end
 
