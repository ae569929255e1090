--- a/tb/dsv_guard_tb.sv
+++ b/tb/dsv_guard_tb.sv
@@ -1695,19 +1695,41 @@
     return tenants[$urandom_range(5)];
   endfunction
 
+  // Power on with the core reset released first
+  // Both resets are held for the least that the port table allows, four cycles of their clocks, so the core leaves
+  // reset at about 7 ns, before the ring reset reaches the node at 14 ns. The core must start nothing on the node's
+  // undefined request meanwhile.
   task automatic power_on();
     rst_n = 0;
     ring_rst_n = 0;
     reset_fall_cycle = cycle;
     core_in_reset = 1;
     set_time(32'h6543_2800);
-    wait_cycles(6);
     fork
-      ring_reset(1);
-      core_reset_release();
+      begin
+        wait_cycles(3);
+        core_reset_release();
+      end
+      begin
+        repeat (4) @(negedge ring_clk);
+        ring_rst_n = 1;
+        ring_quiet_until = ring_cycle + RING_QUIET_CYCLES;
+        ring_flits.delete();
+        ring_flit_cycles.delete();
+      end
     join
     wait_ready_body(CLEAR_CYCLES + 100, "power-on clear");
     send_reset_filler_body();
+    ring_write_seen_cut();
+  endtask
+
+  // Cut a write by a ring reset that the core sees before the write's request
+  // The reset falls with the end of the data flit, the core sees it within three clk cycles, and the node raises its
+  // request about 8 ns later and takes the reset about 6 ns after that. A core that stays ready would make the write in
+  // between, so WINDOW_AHEAD must still read its reset value.
+  task automatic ring_write_seen_cut();
+    ring_abandoned_access(1, REG_WINDOW_AHEAD, 32'd301, 0);
+    ring_check(REG_WINDOW_AHEAD, 32'd300, "WINDOW_AHEAD after a write that the core saw cut by a ring reset");
   endtask
 
   task automatic load_keys();
