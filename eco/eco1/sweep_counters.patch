--- a/rtl/allow_bank.v
+++ b/rtl/allow_bank.v
@@ -24,6 +24,8 @@
     output reg          inc_refresh,
     output reg  [2:0]   inc_expiries,
     output wire         conflict,
+    output wire         sweep_due,
+    output wire         sweep_held,
     output wire         busy,
     output wire         ram_ce,
     output wire         ram_we,
@@ -42,13 +44,13 @@
     reg  [7:0]   cmp_row;
     reg  [20:0]  cmp_key;
     reg          wr_valid;
+    reg          wr_sweep;
     reg  [7:0]   wr_row;
     reg  [127:0] wr_data;
     reg  [7:0]   sweep_row;
     reg  [15:0]  sweep_wait;
 
     wire         port_free;
-    wire         sweep_due;
     wire         grant_sweep;
     wire         grant_any;
     wire [7:0]   grant_row;
@@ -93,6 +95,10 @@
     assign conflict = (lookup_valid & ~lookup_grant) | (insert_valid & ~insert_grant);
     assign busy = cmp_valid | wr_valid;
 
+    // Hold a due sweep on every port cycle of a lookup or insert
+    // The write of a hit or an insert holds the port too, while the sweep's own write does not count as a wait.
+    assign sweep_held = sweep_due & (lookup_grant | insert_grant | (wr_valid & ~wr_sweep));
+
     // Drive the memory port
     assign ram_ce = grant_any | wr_valid | clear_write;
     assign ram_we = wr_valid | clear_write;
@@ -177,9 +183,11 @@
     always @(posedge clk) begin
         if (rst) begin
             wr_valid <= 1'b0;
+            wr_sweep <= 1'b0;
             wr_row <= 8'd0;
         end else begin
             wr_valid <= write_back;
+            wr_sweep <= do_sweep;
             wr_row <= cmp_row;
         end
     end
--- a/rtl/allow_list.v
+++ b/rtl/allow_list.v
@@ -24,6 +24,8 @@
     output reg           inc_refreshes,
     output reg  [5:0]    inc_expiries,
     output reg  [3:0]    inc_bank_conflicts,
+    output reg  [3:0]    inc_sweep_accesses,
+    output reg  [3:0]    inc_sweep_waits,
     output wire [7:0]    bank_ce,
     output wire [7:0]    bank_we,
     output wire [63:0]   bank_addr,
@@ -87,9 +89,15 @@
     wire [23:0]  bank_expiries;
     wire [7:0]   bank_conflict;
     wire [7:0]   bank_busy;
+    wire [7:0]   sweep_due;
+    wire [7:0]   sweep_access;
+    wire [7:0]   sweep_wait;
+    wire [7:0]   sweep_held;
     wire         clear_go;
     reg  [5:0]   expiry_sum;
     reg  [3:0]   conflict_sum;
+    reg  [3:0]   sweep_access_sum;
+    reg  [3:0]   sweep_wait_sum;
     integer      i;
 
     // Hold lookups and inserts back while a clear waits or runs
@@ -185,6 +193,8 @@
                 .inc_refresh        (bank_refresh[b]),
                 .inc_expiries       (bank_expiries[3*b+2:3*b]),
                 .conflict           (bank_conflict[b]),
+                .sweep_due          (sweep_due[b]),
+                .sweep_held         (sweep_held[b]),
                 .busy               (bank_busy[b]),
                 .ram_ce             (bank_ce[b]),
                 .ram_we             (bank_we[b]),
@@ -192,6 +202,10 @@
                 .ram_wdata          (bank_wdata[128*b+127:128*b]),
                 .ram_rdata          (bank_rdata[128*b+127:128*b])
             );
+
+            // Count a read that is neither a lookup nor an insert as the sweep's
+            assign sweep_access[b] = bank_ce[b] & ~bank_we[b] & ~lookup_grant[b] & ~insert_grant[b];
+            assign sweep_wait[b] = sweep_held[b];
         end
     endgenerate
 
@@ -235,9 +249,13 @@
     always @(*) begin
         expiry_sum = 6'd0;
         conflict_sum = 4'd0;
+        sweep_access_sum = 4'd0;
+        sweep_wait_sum = 4'd0;
         for (i = 0; i < 8; i = i + 1) begin
             expiry_sum = expiry_sum + {3'd0, bank_expiries[3*i +: 3]};
             conflict_sum = conflict_sum + {3'd0, bank_conflict[i]};
+            sweep_access_sum = sweep_access_sum + {3'd0, sweep_access[i]};
+            sweep_wait_sum = sweep_wait_sum + {3'd0, sweep_wait[i]};
         end
     end
 
@@ -248,12 +266,16 @@
             inc_refreshes <= 1'b0;
             inc_expiries <= 6'd0;
             inc_bank_conflicts <= 4'd0;
+            inc_sweep_accesses <= 4'd0;
+            inc_sweep_waits <= 4'd0;
         end else begin
             inc_inserts <= |bank_insert;
             inc_replacements <= |bank_replacement;
             inc_refreshes <= |bank_refresh;
             inc_expiries <= expiry_sum;
             inc_bank_conflicts <= conflict_sum;
+            inc_sweep_accesses <= sweep_access_sum;
+            inc_sweep_waits <= sweep_wait_sum;
         end
     end
 
--- a/rtl/dsv_guard.v
+++ b/rtl/dsv_guard.v
@@ -199,6 +199,8 @@
     wire [5:0]   inc_expiries;
     wire [1:0]   inc_hash_jobs;
     wire [3:0]   inc_bank_conflicts;
+    wire [3:0]   inc_sweep_accesses;
+    wire [3:0]   inc_sweep_waits;
     wire         inc_discarded_beats;
 
     // Select the core clock
@@ -286,6 +288,8 @@
         .inc_expiries        (inc_expiries),
         .inc_hash_jobs       (inc_hash_jobs),
         .inc_bank_conflicts  (inc_bank_conflicts),
+        .inc_sweep_accesses  (inc_sweep_accesses),
+        .inc_sweep_waits     (inc_sweep_waits),
         .inc_discarded_beats (inc_discarded_beats)
     );
 
@@ -628,6 +632,8 @@
         .inc_refreshes      (inc_refreshes),
         .inc_expiries       (inc_expiries),
         .inc_bank_conflicts (inc_bank_conflicts),
+        .inc_sweep_accesses (inc_sweep_accesses),
+        .inc_sweep_waits    (inc_sweep_waits),
         .bank_ce            (bank_ce),
         .bank_we            (bank_we),
         .bank_addr          (bank_addr),
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -58,11 +58,13 @@
     input  wire [5:0]   inc_expiries,
     input  wire [1:0]   inc_hash_jobs,
     input  wire [3:0]   inc_bank_conflicts,
+    input  wire [3:0]   inc_sweep_accesses,
+    input  wire [3:0]   inc_sweep_waits,
     input  wire         inc_discarded_beats
 );
 
     localparam [31:0] ID_VALUE = 32'h44535601;
-    localparam        COUNTERS = 14;
+    localparam        COUNTERS = 16;
 
     localparam [1:0] SEQ_IDLE  = 2'd0;
     localparam [1:0] SEQ_DRAIN = 2'd1;
@@ -279,13 +281,13 @@
 
     // Register the event pulses
     // The pulses come from logic deep in the units, so each counter adds them a cycle late, which no ring read can see.
-    reg  [22:0] events;
+    reg  [30:0] events;
 
     always @(posedge clk) begin
         if (rst) begin
-            events <= 23'd0;
+            events <= 31'd0;
         end else begin
-            events <= {inc_discarded_beats, inc_bank_conflicts, inc_hash_jobs, inc_expiries, inc_refreshes,
+            events <= {inc_sweep_waits, inc_sweep_accesses, inc_discarded_beats, inc_bank_conflicts, inc_hash_jobs, inc_expiries, inc_refreshes,
                        inc_replacements, inc_inserts, inc_reply_badcookie, inc_pass_admitted, inc_reply_tc,
                        inc_pass_listed, inc_pass_host, inc_pass_disabled, inc_frames_in};
         end
@@ -307,6 +309,8 @@
         increment[11] = {4'd0, events[17:16]};
         increment[12] = {2'd0, events[21:18]};
         increment[13] = {5'd0, events[22]};
+        increment[14] = {2'd0, events[26:23]};
+        increment[15] = {2'd0, events[30:27]};
     end
 
     // Carry from the low half into the high half a cycle later
--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -61,6 +61,8 @@
     input  wire [5:0]   inc_expiries,
     input  wire [1:0]   inc_hash_jobs,
     input  wire [3:0]   inc_bank_conflicts,
+    input  wire [3:0]   inc_sweep_accesses,
+    input  wire [3:0]   inc_sweep_waits,
     input  wire         inc_discarded_beats
 );
 
@@ -227,6 +229,8 @@
         .inc_expiries        (inc_expiries),
         .inc_hash_jobs       (inc_hash_jobs),
         .inc_bank_conflicts  (inc_bank_conflicts),
+        .inc_sweep_accesses  (inc_sweep_accesses),
+        .inc_sweep_waits     (inc_sweep_waits),
         .inc_discarded_beats (inc_discarded_beats)
     );
 
