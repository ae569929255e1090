Testbench checks of the ECO 1 sweep counters

diff --git a/tb/README.rst b/tb/README.rst
index f0da204..8c06e57 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -114,6 +114,36 @@ cycles counted and the cycles that the sweep waited for lookups and inserts,
 and the run fails when a bank makes fewer sweep accesses than the arbitration
 allows (*Haleakala-DSV guard*, section *Allow-list*).
 
+This is the bench of ECO 1, which also checks the two sweep counters
+(*dsv_guard ports and registers*, section *Counters*). The bank model keeps a
+second count of every read and write since time 0, which no run stops or
+clears. A sweep check runs over a window that opens at a core reset or at a
+counter snapshot taken with the sweep stopped. It stops the sweep, reads both
+counters through the ring master and compares their growth with the pins. Every
+bank read in the window that is not a lookup or an insert that the bench sent
+is a sweep access, and ``sweep_accesses`` must equal that count exactly. At
+``SWEEP_INTERVAL`` 1 a sweep access is due in every cycle, so it waits in each
+cycle that a lookup or an insert reads or writes, and ``sweep_waits`` must
+equal the bench's count of those cycles exactly. At any other interval that
+count is an upper bound. The check also fails when the pins show fewer reads
+or writes than the bench sent, or more sweep writes than sweep reads.
+
+==========================  ==========================================  ============
+Run                         Window                                      Waits
+==========================  ==========================================  ============
+``+test=workload``          core reset to the end of the virus          exact
+``+test=allowlist``         bank contention, 48 admits and 48 lookups   exact
+                            in one bank at full rate
+``+test=allowlist``         expiry at a sweep interval of 8             upper bound
+==========================  ==========================================  ============
+
+A run that checks the counters prints, as it ends, how many of those checks
+failed for each counter (``FIGURE sweep_accesses_errors`` and ``FIGURE
+sweep_waits_errors``), and the ECO's sign-off holds both to 0 over every run.
+
+The register run reads both counters as 0 after reset with the sweep stopped,
+and refuses writes to them. The first unmapped counter address is then 0x050.
+
 Heavier helpers (ring accesses, query set-up, frame sending, counter checks)
 run in server processes that the runs call, so that their code is compiled
 once. Verilator inlines every task, and without this the build takes minutes.
diff --git a/tb/dsv_guard_runs.svh b/tb/dsv_guard_runs.svh
index 499a738..90589aa 100644
--- a/tb/dsv_guard_runs.svh
+++ b/tb/dsv_guard_runs.svh
@@ -183,6 +183,11 @@
                    counter_delta(CNT_EXPIRIES)));
     note($sformatf("bank conflicts: %0d", counter_delta(CNT_BANK_CONFLICTS)));
     check_sweep(queries);
+
+    // sweep counters, read with the sweep stopped
+    check_sweep_counters(1, "after the workload");
+    if (sweep_counted[0] == 0 || sweep_counted[1] == 0)
+      fail("workload: the full-rate sweep under traffic made no access or no wait");
     $display("FIGURE cycles %0d", cycle);
   endtask
 
@@ -1096,7 +1101,7 @@
 
     // read-only and unmapped words
     note("read-only and unmapped registers");
-    count = 12;
+    count = 14;
     for (int i = 0; i < count; i++) begin
       case (i)
         0: address = REG_ID;
@@ -1104,18 +1109,24 @@
         2: address = REG_BIST_STATUS;
         3: address = REG_COUNTERS;
         4: address = REG_COUNTERS + 12'd13;
-        5: address = 12'h009;
-        6: address = 12'h100;
-        7: address = 12'h04e;
-        8: address = 12'h00f;
-        9: address = 12'h022;
-        10: address = 12'h7ff;
+        5: address = REG_COUNTERS + 12'd14;
+        6: address = REG_COUNTERS + 12'd15;
+        7: address = 12'h009;
+        8: address = 12'h100;
+        9: address = 12'h050;
+        10: address = 12'h00f;
+        11: address = 12'h022;
+        12: address = 12'h7ff;
         default: address = 12'hfff;
       endcase
       ring_expect_error(1, address, 32'h5a5a_0001, "write to a read-only or unmapped word");
-      if (i >= 5)
+      if (i >= 7)
         ring_expect_error(0, address, 0, "read of an unmapped word");
     end
+
+    // the sweep counters stay at 0 while the sweep is stopped
+    ring_check(REG_COUNTERS + 12'd14, 0, "sweep_accesses with the sweep stopped since reset");
+    ring_check(REG_COUNTERS + 12'd15, 0, "sweep_waits with the sweep stopped since reset");
     ring_check(REG_ID, ID_VALUE, "ID after a refused write");
     ring_expect_error(1, REG_MAX_AGE, 63, "MAX_AGE of 63");
     ring_check(REG_MAX_AGE, 62, "MAX_AGE after a refused write");
@@ -1318,6 +1329,7 @@
     // contention: every query of a burst in one bank, sweep at full rate
     note("bank contention");
     snapshot_counters();
+    start_sweep_window(counter_now[CNT_SWEEP_ACCESSES], counter_now[CNT_SWEEP_WAITS]);
     set_register(REG_SWEEP_INTERVAL, 1);
     bank = 3'($urandom());
     count = 48;
@@ -1348,6 +1360,9 @@
     if (counter_delta(CNT_BANK_CONFLICTS) == 0)
       fail("bank contention: bank_conflicts did not count");
     note($sformatf("bank conflicts: %0d", counter_delta(CNT_BANK_CONFLICTS)));
+    check_sweep_counters(1, "after bank contention");
+    if (sweep_counted[1] == 0)
+      fail("bank contention: no sweep access waited for the inserts and lookups");
 
     // aging: one source refreshed by lookups stays, every other entry expires
     note("aging with MAX_AGE 2");
@@ -1381,6 +1396,7 @@
     wait_idle(200, "seed change");
     set_register(REG_CTRL, 1);
     snapshot_counters();
+    start_sweep_window(counter_now[CNT_SWEEP_ACCESSES], counter_now[CNT_SWEEP_WAITS]);
     set_register(REG_MAX_AGE, 0);
     admit_source(tenants[3], stopped);
     wait_cycles(1500);
@@ -1424,6 +1440,7 @@
     probe_source(stopped, tenants[3], "source refreshed 6,500 cycles before");
     check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES) | (1 << CNT_EXPIRIES),
                    "after the sweep interval");
+    check_sweep_counters(0, "after the sweep interval");
 
     // two queries from one source in flight: the second may miss and be admitted
     // again, and its insert is then a refresh
diff --git a/tb/dsv_guard_tb.sv b/tb/dsv_guard_tb.sv
index 5b5883f..60db878 100644
--- a/tb/dsv_guard_tb.sv
+++ b/tb/dsv_guard_tb.sv
@@ -37,7 +37,9 @@ module dsv_guard_tb;
   localparam int CNT_HASH_JOBS = 11;
   localparam int CNT_BANK_CONFLICTS = 12;
   localparam int CNT_DISCARDED_BEATS = 13;
-  localparam int NUM_COUNTERS = 14;
+  localparam int CNT_SWEEP_ACCESSES = 14;
+  localparam int CNT_SWEEP_WAITS = 15;
+  localparam int NUM_COUNTERS = 16;
 
   // counters whose change the bench predicts in every run
   localparam int OUTCOME_COUNTERS = 14'b00_1000_1111_1111;
@@ -183,6 +185,11 @@ module dsv_guard_tb;
   int watchdog_cycles = 100000;
   bit finished = 0;
 
+  // sweep counter checks made and failed, printed as figures when the run ends
+  int sweep_checks = 0;
+  int sweep_access_errors = 0;
+  int sweep_wait_errors = 0;
+
   // Errors are queued and printed by one process, which keeps each call small
   string error_messages [$];
   int error_cycles [$];
@@ -205,6 +212,10 @@ module dsv_guard_tb;
     report_ring_times();
     report_errors();
     finished = 1;
+    if (sweep_checks > 0) begin
+      $display("FIGURE sweep_accesses_errors %0d", sweep_access_errors);
+      $display("FIGURE sweep_waits_errors %0d", sweep_wait_errors);
+    end
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -567,7 +578,7 @@ module dsv_guard_tb;
 
   string counter_names [0:NUM_COUNTERS-1] = '{"frames_in", "pass_disabled", "pass_host", "pass_listed",
     "reply_tc", "pass_admitted", "reply_badcookie", "inserts", "replacements", "refreshes", "expiries",
-    "hash_jobs", "bank_conflicts", "discarded_beats"};
+    "hash_jobs", "bank_conflicts", "discarded_beats", "sweep_accesses", "sweep_waits"};
   logic [31:0] counter_base [0:NUM_COUNTERS-1];
   int counter_expect [0:NUM_COUNTERS-1];
   int extra_jobs = 0;
@@ -615,6 +626,88 @@ module dsv_guard_tb;
     return int'(counter_now[index] - counter_base[index]);
   endfunction
 
+  // Sweep counters against the count at the bank pins
+
+  // lookups, hits and inserts that the bench sent, which take the banks' ports
+  int port_lookups = 0;
+  int port_hits = 0;
+  int port_inserts = 0;
+
+  // the window's start: pins, port users and counters, taken with the sweep stopped
+  longint window_reads;
+  longint window_writes;
+  int window_lookups;
+  int window_hits;
+  int window_inserts;
+  logic [31:0] window_counted [0:1];
+  logic [31:0] sweep_counted [0:1];
+
+  function automatic longint pin_total(bit writes);
+    longint total;
+    total = 0;
+    for (int b = 0; b < 8; b++)
+      total += writes ? fakeram_256x128_pins::total_writes[b] : fakeram_256x128_pins::total_reads[b];
+    return total;
+  endfunction
+
+  function automatic void start_sweep_window(logic [31:0] accesses, logic [31:0] waits);
+    window_reads = pin_total(0);
+    window_writes = pin_total(1);
+    window_lookups = port_lookups;
+    window_hits = port_hits;
+    window_inserts = port_inserts;
+    window_counted[0] = accesses;
+    window_counted[1] = waits;
+  endfunction
+
+  // Compare the counters' growth over the window with the pins
+  // At SWEEP_INTERVAL 1 a due sweep access waits in every cycle that a lookup or insert reads or writes, and at
+  // other intervals that count is only a bound. The sweep is stopped first, so that neither counter moves in the read.
+  task automatic check_sweep_counters_body(input bit full_rate, input string when);
+    longint lookups;
+    longint hits;
+    longint inserts;
+    longint sweeps;
+    longint sweep_writes;
+    longint holds;
+    logic [31:0] grown [0:1];
+    set_register(REG_SWEEP_INTERVAL, 0);
+    wait_cycles(4);
+    for (int k = 0; k < 2; k++) begin
+      ring_read(REG_COUNTERS + 12'(CNT_SWEEP_ACCESSES + k), sweep_counted[k]);
+      grown[k] = sweep_counted[k] - window_counted[k];
+    end
+
+    // sweep accesses and waits at the pins
+    lookups = port_lookups - window_lookups;
+    hits = port_hits - window_hits;
+    inserts = port_inserts - window_inserts;
+    sweeps = pin_total(0) - window_reads - lookups - inserts;
+    sweep_writes = pin_total(1) - window_writes - hits - inserts;
+    holds = lookups + hits + 2 * inserts;
+    sweep_checks++;
+    if (sweeps < 0 || sweep_writes < 0 || sweep_writes > sweeps)
+      fail($sformatf("sweep %s: %0d sweep reads and %0d sweep writes at the bank pins after %0d lookups, %0d hits and %0d inserts",
+                     when, sweeps, sweep_writes, lookups, hits, inserts));
+
+    if (grown[0] != 32'(sweeps)) begin
+      sweep_access_errors++;
+      fail($sformatf("counter sweep_accesses %s: %0d sweep reads at the bank pins, counted +%0d", when, sweeps,
+                     grown[0]));
+    end
+    if (full_rate && grown[1] != 32'(holds)) begin
+      sweep_wait_errors++;
+      fail($sformatf("counter sweep_waits %s: %0d lookup and insert port cycles at full rate, counted +%0d", when,
+                     holds, grown[1]));
+    end else if (!full_rate && grown[1] > 32'(holds)) begin
+      sweep_wait_errors++;
+      fail($sformatf("counter sweep_waits %s: counted +%0d, more than the %0d lookup and insert port cycles", when,
+                     grown[1], holds));
+    end
+    note($sformatf("sweep counters %s: sweep_accesses +%0d, sweep_waits +%0d; at the pins %0d sweep reads (%0d writing), %0d lookup and insert port cycles",
+                   when, grown[0], grown[1], sweeps, sweep_writes, holds));
+  endtask
+
   // ---------------------------------------------------------------
   // Query description and frame builder
 
@@ -1486,6 +1579,13 @@ module dsv_guard_tb;
       counter_expect[CNT_INSERTS]++;
       list_source(q_src_ip);
     end
+    if (v_counter == CNT_PASS_LISTED || v_counter == CNT_REPLY_TC || v_counter == CNT_REPLY_BADCOOKIE ||
+        v_counter == CNT_PASS_ADMITTED)
+      port_lookups++;
+    if (v_counter == CNT_PASS_LISTED)
+      port_hits++;
+    if (v_insert)
+      port_inserts++;
     send_tx(q_tenant);
     send_request = 0;
   end
@@ -1540,6 +1640,7 @@ module dsv_guard_tb;
     reset_config_model();
     clear_list_model();
     zero_counter_model();
+    start_sweep_window(0, 0);
   endtask
 
   task automatic wait_ready_body(input int limit, input string what);
@@ -1740,6 +1841,7 @@ module dsv_guard_tb;
   localparam int UTIL_ADMIT = 5;
   localparam int UTIL_READY = 6;
   localparam int UTIL_FILLER = 7;
+  localparam int UTIL_SWEEP = 8;
 
   initial forever begin
     wait (util_request);
@@ -1751,6 +1853,7 @@ module dsv_guard_tb;
       UTIL_PROBE: probe_source_body(util_source, util_tenant, util_label);
       UTIL_ADMIT: admit_source_body(util_tenant);
       UTIL_READY: wait_ready_body(util_number, util_label);
+      UTIL_SWEEP: check_sweep_counters_body(util_number[0], util_label);
       default: send_reset_filler_body();
     endcase
     util_request = 0;
@@ -1804,6 +1907,10 @@ module dsv_guard_tb;
     util_call(UTIL_FILLER, 0, 0, 0, "");
   endtask
 
+  task automatic check_sweep_counters(input bit full_rate, input string when);
+    util_call(UTIL_SWEEP, int'(full_rate), 0, 0, when);
+  endtask
+
   // ---------------------------------------------------------------
   // Runs
 
diff --git a/tb/models/fakeram_256x128.v b/tb/models/fakeram_256x128.v
index c039a5a..e1066a5 100644
--- a/tb/models/fakeram_256x128.v
+++ b/tb/models/fakeram_256x128.v
@@ -6,6 +6,8 @@ package fakeram_256x128_pins;
     int cycles [0:7];
     int reads [0:7];
     int writes [0:7];
+    int total_reads [0:7];
+    int total_writes [0:7];
 endpackage
 
 module fakeram_256x128 (
@@ -56,6 +58,18 @@ module fakeram_256x128 (
         end
     end
 
+    // Count every read and write since time 0
+    always @(posedge clk) begin
+        if (bank >= 0) begin
+            if (ce_in === 1'b1 && we_in === 1'b0) begin
+                fakeram_256x128_pins::total_reads[bank] += 1;
+            end
+            if (ce_in === 1'b1 && we_in === 1'b1) begin
+                fakeram_256x128_pins::total_writes[bank] += 1;
+            end
+        end
+    end
+
     // Count cycles, reads and writes while the testbench watches
     always @(posedge clk) begin
         if (fakeram_256x128_pins::watch && bank >= 0) begin
