// Guard testbench runs

  // Steady-state interval between frame ends, over frames first+warm .. first+count-1
  function automatic real end_interval(int first, int count, int warm);
    int from;
    int to;
    from = first + warm;
    to = first + count - 1;
    if (!frame_end_out.exists(from) || !frame_end_out.exists(to)) begin
      fail("interval: frames of the measurement window did not arrive");
      return 1.0e9;
    end
    return real'(frame_end_out[to] - frame_end_out[from]) / real'(to - from);
  endfunction

  // Random name that keeps a minimum cookie query within four beats
  task automatic four_beat_name();
    int length;
    length = $urandom_range(1, 31);
    if (length == 2)
      length = 3;
    random_name(length);
  endtask

  // Send only the first beats of the described query, leaving it open
  task automatic send_open(input int beats);
    send_beat_limit = beats;
    send_query();
  endtask

  // Finish the open frame; it must be taken within the limit
  task automatic send_rest(input int limit, input string what);
    int start;
    start = cycle;
    send_tx_beats();
    if (frame_last_in.exists(frame_number) == 0)
      fail($sformatf("%s: open frame %0d not finished", what, frame_number));
    else if (cycle - start > limit)
      fail($sformatf("%s: the rest of open frame %0d took %0d cycles", what, frame_number, cycle - start));
  endtask

  // Send the described query as beats that the ingress discards
  task automatic send_discarded_query();
    send_discard = 1;
    send_query();
    send_discard = 0;
  endtask

  // Poll BIST_STATUS until done; returns the last status
  task automatic wait_bist(input int polls, output logic [31:0] status);
    int count;
    count = 0;
    status = 0;
    while (count < polls && !status[16]) begin
      ring_read(REG_BIST_STATUS, status);
      count++;
    end
    if (!status[16])
      fail($sformatf("BIST not done after %0d polls, status 0x%08h", polls, status));
  endtask

  // Poll STATUS until nothing is busy
  task automatic wait_idle(input int polls, input string what);
    logic [31:0] status;
    int count;
    count = 0;
    status = 32'h7;
    while (count < polls && status[2:0] != 0) begin
      ring_read(REG_STATUS, status);
      count++;
    end
    if (status[2:0] != 0)
      fail($sformatf("%s: STATUS still busy (0x%08h) after %0d polls", what, status, polls));
  endtask

  // ---------------------------------------------------------------
  // Power virus: back-to-back minimum valid-cookie queries

  // Sweep accesses at each bank's pins over the virus, against what the arbitration leaves the sweep
  // Every query of the virus is one lookup that misses and one insert (a read and a write) in its source's bank.
  function automatic void check_sweep(int queries [0:7]);
    int span;
    int sweeps;
    int sweep_writes;
    int waited;
    int allowed;
    int slowest_bank;
    real slowest;
    slowest = 2.0;
    slowest_bank = -1;
    for (int b = 0; b < 8; b++) begin
      span = fakeram_256x128_pins::cycles[b];
      sweeps = fakeram_256x128_pins::reads[b] - 2 * queries[b];
      sweep_writes = fakeram_256x128_pins::writes[b] - queries[b];
      waited = 3 * queries[b];
      allowed = span - waited - sweep_writes;
      note($sformatf("sweep bank %0d: %0d accesses (%0d writing) in %0d cycles, %0d allowed; waited %0d cycles for %0d lookups and %0d inserts",
                     b, sweeps, sweep_writes, span, allowed, waited, queries[b], queries[b]));
      if (span == 0)
        fail($sformatf("workload: bank %0d counted no cycles at its pins", b));
      else if (sweeps < 0 || sweep_writes < 0)
        fail($sformatf("workload: bank %0d: %0d reads and %0d writes at its pins, fewer than its %0d lookups and inserts",
                       b, fakeram_256x128_pins::reads[b], fakeram_256x128_pins::writes[b], queries[b]));
      else if (sweeps < allowed)
        fail($sformatf("workload: bank %0d made %0d sweep accesses in %0d cycles, short of the %0d that the arbitration allows",
                       b, sweeps, span, allowed));
      if (span > 0 && real'(sweeps) / real'(span) < slowest) begin
        slowest = real'(sweeps) / real'(span);
        slowest_bank = b;
      end
    end
    note($sformatf("sweep: slowest bank %0d at %0.3f accesses per cycle", slowest_bank, slowest));
  endfunction

  task automatic run_workload();
    int count;
    int first;
    real interval;
    logic [31:0] sweep_interval;
    logic [10:0] bucket;
    int queries [0:7];
    count = 1200;
    watchdog_cycles = 40000;
    set_up_guard();

    // sweep at full rate
    set_register(REG_SWEEP_INTERVAL, 1);
    ring_read(REG_SWEEP_INTERVAL, sweep_interval);
    if (sweep_interval != 1)
      fail($sformatf("workload: SWEEP_INTERVAL reads %0d, not 1", sweep_interval));
    snapshot_counters();

    // send the queries back to back; the power window spans them
    // The first query meets an idle ring, so it is stamped with now. Its verification then
    // serves as its fresh cookie, and it takes one hash job like every later query.
    note($sformatf("sending %0d four-beat valid-cookie queries back to back", count));
    first = frame_number + 1;
    for (int b = 0; b < 8; b++) begin
      queries[b] = 0;
      fakeram_256x128_pins::cycles[b] = 0;
      fakeram_256x128_pins::reads[b] = 0;
      fakeram_256x128_pins::writes[b] = 0;
    end
    fakeram_256x128_pins::watch = 1;
    $display("FIGURE virus_start_ns %0d", $rtoi($realtime));
    for (int i = 0; i < count; i++) begin
      valid_query(random_tenant());
      if (i == 0)
        sign_cookie(now_time);
      four_beat_name();
      bucket = bucket_of(q_src_ip, cfg_seed);
      queries[bucket[10:8]]++;
      send_query();
    end
    $display("FIGURE virus_end_ns %0d", $rtoi($realtime));
    wait_drain(2000, "workload");

    // stop counting once the last insert is written
    wait_cycles(SWEEP_DRAIN_CYCLES);
    fakeram_256x128_pins::watch = 0;

    // rate in steady state, after the first 200 frames
    interval = end_interval(first, count, 200);
    $display("FIGURE hash_interval_cycles %0.3f", interval);
    if (interval > HASH_INTERVAL_LIMIT + 0.005)
      fail($sformatf("workload: hash interval %0.3f cycles, limit %0.1f", interval, HASH_INTERVAL_LIMIT));

    // counters through the ring
    check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES) | (1 << CNT_EXPIRIES),
                   "after the workload");
    if (counter_delta(CNT_HASH_JOBS) != count)
      fail($sformatf("workload: %0d hash jobs for %0d queries, not one each", counter_delta(CNT_HASH_JOBS),
                     count));

    // print the counts and the sweep rate
    note($sformatf("hashed once: frames_in %0d, hash_jobs %0d", counter_delta(CNT_FRAMES_IN),
                   counter_delta(CNT_HASH_JOBS)));
    note($sformatf("missed: pass_listed %0d, pass_admitted %0d, reply_badcookie %0d",
                   counter_delta(CNT_PASS_LISTED), counter_delta(CNT_PASS_ADMITTED),
                   counter_delta(CNT_REPLY_BADCOOKIE)));
    note($sformatf("inserted: inserts %0d, replacements %0d, refreshes %0d, expiries %0d",
                   counter_delta(CNT_INSERTS), counter_delta(CNT_REPLACEMENTS), counter_delta(CNT_REFRESHES),
                   counter_delta(CNT_EXPIRIES)));
    note($sformatf("bank conflicts: %0d", counter_delta(CNT_BANK_CONFLICTS)));
    check_sweep(queries);

    // sweep counters, read with the sweep stopped
    check_sweep_counters(1, "after the workload");
    if (sweep_counted[0] == 0 || sweep_counted[1] == 0)
      fail("workload: the full-rate sweep under traffic made no access or no wait");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ---------------------------------------------------------------
  // Verdict latency of isolated queries

  int latency_max = 0;

  task automatic isolated();
    int f;
    int latency;
    logic [31:0] jobs_before;
    logic [31:0] jobs_after;
    wait_cycles(8);
    ring_read(REG_COUNTERS + CNT_HASH_JOBS, jobs_before);
    send_query();
    f = frame_number;
    wait_drain(300, q_label);
    if (frame_first_out.exists(f) && frame_last_in.exists(f)) begin
      latency = frame_first_out[f] - frame_last_in[f];
      note($sformatf("frame %0d (%s, %0d bytes): verdict latency %0d cycles", f, q_label, tx_len, latency));
      if (latency > latency_max)
        latency_max = latency;
      if (latency > VERDICT_LATENCY_LIMIT)
        fail($sformatf("frame %0d (%s): verdict latency %0d cycles, limit %0d", f, q_label, latency,
                       VERDICT_LATENCY_LIMIT));
    end
    // an isolated query meets an idle ring, so a fresh job goes beside every verification
    ring_read(REG_COUNTERS + CNT_HASH_JOBS, jobs_after);
    if (int'(jobs_after - jobs_before) != v_jobs_max)
      fail($sformatf("frame %0d (%s): %0d hash jobs counted, expected %0d", f, q_label,
                     int'(jobs_after - jobs_before), v_jobs_max));
  endtask

  task automatic run_latency();
    logic [31:0] listed;
    logic [31:0] epoch_end;
    int steps;
    watchdog_cycles = 60000;
    set_up_guard();
    snapshot_counters();
    steps = 16;
    for (int step = 0; step < steps; step++) begin
      case (step)
        // admitted, then listed
        0: valid_query(tenants[1]);
        1: begin
          no_cookie_query(tenants[1], 1);
          q_src_ip = listed;
          q_label = "listed source";
        end
        2: begin
          valid_query(tenants[2]);
          sign_cookie(now_time);
          q_label = "valid server cookie, T = now";
        end

        // TC replies
        3: no_cookie_query(tenants[3], 0);
        4: no_cookie_query(tenants[3], 1);
        5: begin
          no_cookie_query(tenants[4], 1);
          random_name(200);
          q_label = "no cookie, 200-byte name";
        end

        // BADCOOKIE without a server cookie
        6: default_query(tenants[5]);
        7: begin
          default_query(tenants[0]);
          q_cookie_len = 16;
          q_label = "cookie of 16 bytes";
        end
        8: begin
          default_query(tenants[0]);
          random_name(180);
          q_label = "client cookie, 180-byte name";
        end

        // BADCOOKIE with a failing server cookie
        9: forged_query(tenants[1]);
        10: begin
          default_query(tenants[2]);
          sign_cookie(now_time);
          q_hash = ~q_hash;
          q_label = "forged server cookie, T = now";
        end
        11: begin
          default_query(tenants[2]);
          q_reserved = 24'h000100;
          sign_cookie(now_time);
          q_hash = ~q_hash;
          q_label = "forged server cookie, T = now, reserved set";
        end
        12: begin
          default_query(tenants[3]);
          sign_cookie(now_time - cfg_window_back - 5);
          q_label = "server cookie behind the window";
        end
        13: begin
          default_query(tenants[4]);
          sign_cookie(now_time + cfg_window_ahead + 1);
          q_label = "server cookie ahead of the window";
        end

        // epoch failure inside the window: T in the next epoch
        14: begin
          epoch_end = ((now_time >> cfg_epoch_shift) + 1) << cfg_epoch_shift;
          set_time(epoch_end - 100);
          default_query(tenants[5]);
          sign_cookie(now_time + 200);
          q_label = "server cookie of the next epoch";
        end

        // longest valid query: 512-byte message in 18 beats
        default: begin
          valid_query(tenants[0]);
          random_name(255);
          q_pad_before = 512 - (12 + 255 + 4 + 11 + 28 + 4);
          q_label = "valid server cookie, 512-byte message";
        end
      endcase
      isolated();
      if (step == 0)
        listed = q_src_ip;
    end

    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    check_counters(OUTCOME_COUNTERS, "after the isolated queries");
  endtask

  // ---------------------------------------------------------------
  // Flood of forged server cookies

  task automatic run_forged();
    int count;
    int first;
    real interval;
    count = 400;
    watchdog_cycles = 40000;
    set_up_guard();
    snapshot_counters();
    note($sformatf("sending %0d forged server-cookie queries back to back", count));
    first = frame_number + 1;
    for (int i = 0; i < count; i++) begin
      forged_query(random_tenant());
      send_query();
    end
    wait_drain(3000, "forged flood");
    interval = end_interval(first, count, 80);
    $display("FIGURE forged_interval_cycles %0.3f", interval);
    if (interval > FORGED_INTERVAL_LIMIT + 0.005)
      fail($sformatf("forged flood: interval %0.3f cycles, limit %0.1f", interval, FORGED_INTERVAL_LIMIT));
    check_counters(OUTCOME_COUNTERS, "after the forged flood");
  endtask

  // ---------------------------------------------------------------
  // Replay of the reference model's cases

  localparam int CASE_LINES = 32768;
  logic [319:0] case_mem [0:CASE_LINES-1];
  int case_expect_line [0:1][$];
  string case_file = "";
  int case_frames_sent = 0;
  bit discard_pending = 0;
  bit case_sparse = 0;
  bit case_frame_start = 1;

  // Whether the input frame that starts at a line has a sparse tkeep
  function automatic bit case_frame_sparse(int line);
    logic [31:0] keep;
    bit sparse;
    sparse = 0;
    for (int j = line; j < CASE_LINES && case_mem[j][319:312] == 8'h01; j++) begin
      keep = case_mem[j][287:256];
      if (case_mem[j][296]) begin
        if (keep == 0 || ((keep + 1) & keep) != 0)
          sparse = 1;
        break;
      end else if (keep != 32'hffff_ffff)
        sparse = 1;
    end
    return sparse;
  endfunction

  // Compare one east beat with the next expected line of its stream
  function automatic void case_beat(int stream, logic [255:0] data, logic [31:0] keep, logic last,
                                    logic [7:0] user);
    int line;
    logic [319:0] word;
    logic [7:0] expected_user;
    string where;
    if (case_expect_line[stream].size() == 0) begin
      fail($sformatf("case %s: %s beat with none expected", case_file, stream_name(stream)));
      return;
    end
    line = case_expect_line[stream].pop_front();
    word = case_mem[line];
    where = $sformatf("case %s line %0d (%s beat)", case_file, line + 1, stream_name(stream));
    expected_user = word[311:304];

    // the guard packs the tkeep of a sparse frame, so only its data and beats count
    if (!case_sparse && keep !== word[287:256])
      fail($sformatf("%s: tkeep 0x%08h, expected 0x%08h", where, keep, word[287:256]));
    else
      for (int i = 0; i < 32; i++)
        if (word[256 + i] && data[8*i +: 8] !== word[8*i +: 8]) begin
          fail($sformatf("%s: byte %0d of the beat 0x%02h, expected 0x%02h", where, i, data[8*i +: 8],
                         word[8*i +: 8]));
          break;
        end
    if (last !== word[296])
      fail($sformatf("%s: tlast %0d, expected %0d", where, last, word[296]));
    if (stream == STREAM_PASS && user !== expected_user)
      fail($sformatf("%s: tuser 0x%02h, expected 0x%02h", where, user, expected_user));
    if (stream == STREAM_REPLY && user[5:0] !== expected_user[5:0])
      fail($sformatf("%s: tuser %0d, expected %0d", where, user[5:0], expected_user[5:0]));
  endfunction

  task automatic wait_case_outputs(input int limit);
    int start;
    start = cycle;
    while (frames_received < case_frames_sent && cycle - start < limit)
      @(negedge clk);
    if (frames_received < case_frames_sent)
      fail($sformatf("case %s: %0d frames sent, %0d delivered after %0d cycles", case_file, case_frames_sent,
                     frames_received, limit));
  endtask

  task automatic replay_case(input string name);
    string path;
    int fd;
    int lines;
    logic [7:0] kind;
    logic [319:0] word;
    path = {"tests/cases/", name, ".mem"};
    case_file = name;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < CASE_LINES; i++)
      case_mem[i] = {8'hff, 312'd0};
    $readmemh(path, case_mem);
    lines = 0;
    while (lines < CASE_LINES && case_mem[lines][319:312] != 8'hff)
      lines++;
    note($sformatf("case %s: %0d lines", name, lines));

    // start from a core reset; the case file brings the beat that the ingress discards
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    case_mode = 1;
    discard_pending = 1;
    case_frame_start = 1;
    case_frames_sent = 0;
    frames_received = 0;
    case_expect_line[0].delete();
    case_expect_line[1].delete();
    for (int i = 0; i < lines; i++) begin
      kind = case_mem[i][319:312];
      if (kind == 8'h02)
        case_expect_line[STREAM_PASS].push_back(i);
      else if (kind == 8'h03)
        case_expect_line[STREAM_REPLY].push_back(i);
    end

    // replay one frame at a time, so that no insert races a later lookup
    for (int i = 0; i < lines; i++) begin
      word = case_mem[i];
      kind = word[319:312];
      if (kind == 8'h10) begin
        wait_case_outputs(500);
        set_register(word[43:32], word[31:0]);
      end else if (kind == 8'h11) begin
        wait_case_outputs(500);
        set_time(word[31:0]);
      end else if (kind == 8'h01) begin
        if (case_frame_start)
          case_sparse = case_frame_sparse(i);
        case_frame_start = word[296];
        put_beat(word[255:0], word[287:256], word[296], word[309:304]);
        if (word[296] && discard_pending)
          discard_pending = 0;
        else if (word[296]) begin
          case_frames_sent++;
          wait_case_outputs(500);
          wait_cycles(4);
        end
      end else if (kind != 8'h02 && kind != 8'h03)
        fail($sformatf("case %s line %0d: unknown line type 0x%02h", name, i + 1, kind));
    end
    wait_case_outputs(1000);
    wait_cycles(20);
    for (int s = 0; s < 2; s++)
      if (case_expect_line[s].size() > 0)
        fail($sformatf("case %s: %0d expected %s beats never came, first at line %0d", name,
                       case_expect_line[s].size(), stream_name(s), case_expect_line[s][0] + 1));
    case_mode = 0;
    note($sformatf("case %s: %0d frames replayed", name, case_frames_sent));
  endtask

  task automatic run_cases();
    string names [0:7];
    logic [31:0] status;
    int count;
    names = '{"basic", "epoch", "tenant", "evict", "names", "parser", "tc_opt", "tc_plain"};
    watchdog_cycles = 400000;
    power_on();

    // March C- leaves every key at zero, as the model's tenants without keys expect
    ring_write(REG_BIST_CTRL, 1);
    wait_bist(4000, status);
    count = 8;
    for (int i = 0; i < count; i++)
      replay_case(names[i]);
  endtask

  // ---------------------------------------------------------------
  // Core and ring resets

  // Start an access and reset the ring while it is under way
  task automatic ring_abandoned_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       input int delay);
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    while (!ring_rst_n || ring_cycle < ring_quiet_until)
      @(negedge ring_clk);
    ring_send(write, 4'd0, address, data);
    repeat (delay) @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_quiet_until = ring_cycle + RING_QUIET_CYCLES;
    ring_flits.delete();
    ring_flit_cycles.delete();
    ring_busy = 0;
  endtask

  // Right after a ring reset: a write inside the quiet window is dropped, and a
  // read sent in the first cycle after the window is answered
  task automatic ring_window_check(input logic [31:0] max_age);
    logic [31:0] rdata;
    bit error;
    bit timeout;
    int sent;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    while (ring_cycle < ring_quiet_until - 2)
      @(negedge ring_clk);
    ring_send(1, 4'd0, REG_MAX_AGE, 32'd17);
    if (ring_cycle != ring_quiet_until)
      fail("bench: ring window check out of step");
    sent = ring_cycle;
    ring_send(0, 4'd0, REG_MAX_AGE, 0);
    ring_response(0, REG_MAX_AGE, sent, rdata, error, timeout);
    if (timeout)
      fail("ring: read in the first cycle after the quiet window got no response");
    else if (error)
      fail("ring: read in the first cycle after the quiet window answered with error");
    else if (rdata != max_age)
      fail($sformatf("ring: MAX_AGE after a ring reset is %0d, expected %0d (write in the quiet window must be dropped)",
                     rdata, max_age));
    repeat (20) @(negedge ring_clk);
    while (ring_flits.size() > 0) begin
      fail($sformatf("ring: stray flit 0x%08h after a ring reset", ring_flits[0]));
      void'(ring_flits.pop_front());
      void'(ring_flit_cycles.pop_front());
    end
    ring_busy = 0;
    ring_to_clk();
  endtask

  // Send a KEY_WRITE and reset the ring while the core makes it
  // The reset falls with the data flit and reaches the node one ring cycle after its request rises.
  task automatic key_write_cut(input logic [5:0] tenant, input bit slot);
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    while (!ring_rst_n || ring_cycle < ring_quiet_until)
      @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {1'b0, 1'b1, 2'b00, 4'd0, 12'd0, REG_KEY_WRITE};
    @(negedge ring_clk);
    ring_in_data = {23'd0, slot, 2'b00, tenant};
    ring_rst_n = 0;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_quiet_until = ring_cycle + RING_QUIET_CYCLES;
    ring_flits.delete();
    ring_flit_cycles.delete();
    ring_busy = 0;
  endtask

  // Cut KEY_WRITEs under back-to-back queries
  // The staged key is the slot's own key, because a cut write may be made or lost and every key must read as before.
  // The queries' reads of the secret table hold some of the writes back until the node is already in reset.
  task automatic key_writes_cut(input int count);
    logic [5:0] tenant;
    logic [31:0] epoch_start;
    bit tries_done;
    tenant = tenants[2];
    for (int i = 0; i < 4; i++)
      ring_write(REG_KEY0 + 12'(i), key_model[tenant][1][32*i +: 32]);
    snapshot_counters();
    tries_done = 0;
    fork
      while (!tries_done) begin
        valid_query(random_tenant());
        four_beat_name();
        send_query();
      end
      begin
        for (int i = 0; i < count; i++) begin
          key_write_cut(tenant, 1);
          repeat (12 + i % 5) @(negedge ring_clk);
        end
        tries_done = 1;
      end
    join
    wait_drain(1000, "traffic during cut KEY_WRITEs");
    ring_check(REG_CTRL, 1, "CTRL after cut KEY_WRITEs");
    check_counters(OUTCOME_COUNTERS, "after cut KEY_WRITEs");

    // check every tenant in both slots, with the previous epoch inside the window
    epoch_start = (now_time >> cfg_epoch_shift) << cfg_epoch_shift;
    if (now_time - epoch_start + 1 > cfg_window_back)
      set_time(epoch_start + 16);
    key_slot_queries(now_time, epoch_start - 1, $sformatf("after %0d KEY_WRITEs of tenant %0d cut by ring resets",
                                                          count, tenant));
  endtask

  // Traffic whose outcome needs no window or epoch check
  task automatic steady_traffic(input int count, input logic [31:0] listed);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(3))
        0: no_cookie_query(random_tenant(), $urandom_range(1));
        1: default_query(random_tenant());
        2: begin
          no_cookie_query(random_tenant(), 1);
          q_src_ip = listed;
          q_label = "listed source";
        end
        default: begin
          default_query(random_tenant());
          q_dport = 5353;
          q_host = 1;
          q_label = "UDP port 5353";
        end
      endcase
      send_query();
      wait_cycles($urandom_range(0, 6));
    end
  endtask

  task automatic run_resets();
    logic [31:0] listed;
    logic [31:0] rdata;
    bit error;
    bit timeout;
    int accepted_before;
    int count;
    watchdog_cycles = 60000;
    set_up_guard();
    admit_source(tenants[1], listed);
    probe_source(listed, tenants[1], "listed source before the reset");

    // core reset in mid-frame, with a host frame stalled at the east edge
    note("core reset in mid-frame");
    ready_percent[STREAM_PASS] = 0;
    default_query(tenants[2]);
    q_dport = 5353;
    q_host = 1;
    random_name(250);
    q_label = "host frame stalled at the east edge";
    send_query();
    wait_cycles(40);
    no_cookie_query(tenants[3], 1);
    q_eth_pad = 16 * 32 - 70;
    q_label = "frame cut by the reset";
    accepted_before = beats_accepted;
    fork
      send_discarded_query();
      begin
        wait (beats_accepted >= accepted_before + 3);
        core_reset_assert();
        wait_cycles(12);
        ready_percent[STREAM_PASS] = 100;
        core_reset_release();
        set_register(REG_CTRL, 1);
      end
    join
    note($sformatf("%0d beats of the cut frame taken after the reset", beats_since_reset));
    if (beats_since_reset == 0)
      fail("mid-frame reset: the frame ended before the reset, so nothing was left to discard");
    counter_expect[CNT_DISCARDED_BEATS] = beats_since_reset;
    probe_source(listed, tenants[1], "source listed before the reset");
    check_counters(OUTCOME_COUNTERS | (1 << CNT_DISCARDED_BEATS), "after a mid-frame reset");

    // core reset at a frame boundary; the first frame after it is discarded
    note("core reset at a frame boundary");
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    fork
      begin
        no_cookie_query(tenants[4], 1);
        q_label = "first frame after the reset";
        send_discarded_query();
        counter_expect[CNT_DISCARDED_BEATS] = (tx_len + 31) / 32;
        no_cookie_query(tenants[4], 1);
        send_query();
      end
      set_register(REG_CTRL, 1);
    join
    wait_drain(300, "after a frame-boundary reset");
    check_counters(OUTCOME_COUNTERS | (1 << CNT_DISCARDED_BEATS), "after a frame-boundary reset");

    // ring resets in mid-access while the core keeps running
    note("ring resets in mid-access");
    set_register(REG_MAX_AGE, 50);
    set_register(REG_WINDOW_AHEAD, 400);
    admit_source(tenants[1], listed);
    snapshot_counters();
    fork
      steady_traffic(60, listed);
      begin
        ring_abandoned_access(0, REG_ID, 0, 2);
        ring_window_check(50);
        ring_abandoned_access(1, REG_WINDOW_BACK, 1234, 1);
        set_register(REG_WINDOW_BACK, 3000);
        repeat (50) @(negedge ring_clk);
        ring_check(REG_WINDOW_BACK, 3000, "WINDOW_BACK after an abandoned write");
        ring_check(REG_WINDOW_AHEAD, 400, "WINDOW_AHEAD after ring resets");
        ring_check(REG_CTRL, 1, "CTRL after ring resets");
      end
    join
    wait_drain(500, "traffic during ring resets");
    check_counters(OUTCOME_COUNTERS, "after ring resets");

    // key writes cut by ring resets
    note("KEY_WRITEs cut by ring resets");
    key_writes_cut(48);

    // register accesses while the core is in reset
    note("ring accesses during a core reset");
    core_reset_assert();
    wait_cycles(12);
    ring_expect_error(0, REG_ID, 0, "read while the core is in reset");
    ring_expect_error(1, REG_MAX_AGE, 9, "write while the core is in reset");
    core_reset_release();
    wait_cycles(4);
    ring_check(REG_STATUS, 32'h1, "STATUS during the clear after a core reset");
    wait_ready(CLEAR_CYCLES + 100, "clear after a core reset");
    send_reset_filler();
    ring_check(REG_MAX_AGE, 62, "MAX_AGE after a core reset");
    ring_check(REG_CTRL, 0, "CTRL after a core reset");

    // a core reset that meets an access in its crossing
    count = 3;
    for (int delay = 0; delay < count; delay++) begin
      fork
        begin
          ring_access(0, REG_ID, 0, rdata, error, timeout);
          if (timeout)
            fail($sformatf("ring: read met by a core reset (delay %0d) got no response", delay));
          else if (!error && rdata != ID_VALUE)
            fail($sformatf("ring: read met by a core reset returned 0x%08h without error", rdata));
          else if (error && rdata != 0)
            fail($sformatf("ring: error response to a read met by a core reset carries 0x%08h", rdata));
        end
        begin
          repeat (delay + 1) @(negedge ring_clk);
          core_reset_assert();
        end
      join
      wait_cycles(10);
      core_reset_release();
      wait_ready(CLEAR_CYCLES + 100, "clear after a core reset");
      send_reset_filler();
      ring_check(REG_ID, ID_VALUE, "ID after a core reset");
    end

    // traffic works again
    set_register(REG_CTRL, 1);
    steady_traffic(10, listed);
    wait_drain(500, "traffic after core resets");
    check_counters(OUTCOME_COUNTERS | (1 << CNT_DISCARDED_BEATS), "after core resets");
  endtask

  // ---------------------------------------------------------------
  // Memory BIST

  task automatic run_bist();
    logic [31:0] listed;
    logic [31:0] status;
    logic [31:0] state;
    int accepted_mark;
    bit busy_seen;
    int polls;
    watchdog_cycles = 200000;
    set_up_guard();
    admit_source(tenants[1], listed);
    ring_expect_error(1, REG_BIST_CTRL, 1, "BIST start while the guard is enabled");
    set_register(REG_CTRL, 0);

    // start BIST while a frame is open at the west edge
    note("BIST start with a frame open");
    no_cookie_query(tenants[2], 1);
    random_name(200);
    q_label = "frame open when BIST starts";
    send_open(3);
    ring_write(REG_BIST_CTRL, 1);
    send_rest(100, "BIST start");

    // the next frame waits for BIST and the clear
    no_cookie_query(tenants[3], 1);
    q_label = "frame held during BIST";
    accepted_mark = beats_accepted;
    busy_seen = 0;
    fork
      send_query();
      begin
        polls = 0;
        status = 0;
        while (polls < 4000 && !status[16]) begin
          ring_read(REG_BIST_STATUS, status);
          polls++;
          if (status[17] && !busy_seen) begin
            busy_seen = 1;
            ring_read(REG_STATUS, state);
            if (!state[1])
              fail($sformatf("STATUS 0x%08h lacks BIST busy while BIST_STATUS shows busy", state));
            ring_expect_error(1, REG_CTRL, 1, "CTRL write while BIST runs");
            ring_expect_error(1, REG_SEED, 5, "SEED write while BIST runs");
            ring_expect_error(1, REG_KEY_WRITE, 0, "KEY_WRITE while BIST runs");
            ring_expect_error(1, REG_BIST_CTRL, 1, "BIST start while BIST runs");
          end
          if (status[17] && beats_accepted != accepted_mark)
            fail("ingress took a beat while BIST was busy");
        end
        if (!status[16])
          fail($sformatf("BIST not done after %0d polls, status 0x%08h", polls, status));
        if (status[12:0] != 0)
          fail($sformatf("BIST reports failing macros 0x%04h with no fault planted", status[12:0]));
        if (status[17])
          fail("BIST_STATUS shows busy and done together");
        note($sformatf("BIST_STATUS 0x%08h: done, 13 macros tested, fail bits 0x%04h", status, status[12:0]));
      end
    join
    if (!busy_seen)
      fail("BIST_STATUS never showed busy");
    wait_drain(500, "frames around BIST");
    ring_check(REG_CTRL, 0, "CTRL after BIST");

    // the guard stays disabled after BIST
    for (int i = 0; i < 4; i++) begin
      valid_query(random_tenant());
      send_query();
    end
    wait_drain(500, "traffic after BIST");

    // March C- leaves every key at zero, and the clear empties the list
    for (int t = 0; t < 64; t++) begin
      key_model[t][0] = 0;
      key_model[t][1] = 0;
      key_known[t][0] = 1;
      key_known[t][1] = 1;
    end
    clear_list_model();
    set_register(REG_CTRL, 1);
    probe_source(listed, tenants[1], "source listed before BIST");
    valid_query(tenants[4]);
    q_label = "cookie under the zero key";
    send_query();
    wait_drain(300, "query after BIST");

    // a core reset stops BIST and clears its status
    note("core reset during BIST");
    set_register(REG_CTRL, 0);
    ring_write(REG_BIST_CTRL, 1);
    wait_cycles(200);
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    wait_ready(CLEAR_CYCLES + 100, "clear after a reset during BIST");
    send_reset_filler();
    ring_check(REG_BIST_STATUS, 0, "BIST_STATUS after a core reset during BIST");

    // BIST right after a core reset, during its clear
    note("BIST right after a core reset");
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    wait_cycles(30);
    ring_write(REG_BIST_CTRL, 1);

    // a ring reset does not stop BIST
    ring_reset(4);
    wait_bist(4000, status);
    if (status[12:0] != 0)
      fail($sformatf("BIST after a core reset reports failing macros 0x%04h", status[12:0]));
    note($sformatf("BIST_STATUS 0x%08h: done, 13 macros tested, fail bits 0x%04h", status, status[12:0]));
    wait_ready(CLEAR_CYCLES + 200, "clear after BIST");
    send_reset_filler();
    for (int i = 0; i < 4; i++) begin
      default_query(random_tenant());
      send_query();
    end
    wait_drain(500, "traffic after BIST");
    check_counters(OUTCOME_COUNTERS | (1 << CNT_DISCARDED_BEATS), "after BIST");
  endtask

  task automatic run_bist_stuck();
    logic [31:0] status;
    logic [12:0] expected;
    int stuck_bit;
    watchdog_cycles = 200000;
    expected = 0;
    if ($value$plusargs("stuck_fakeram_256x128=%d", stuck_bit))
      expected = expected | 13'h00ff;
    if ($value$plusargs("stuck_fakeram7_64x256=%d", stuck_bit))
      expected = expected | 13'h0100;
    if ($value$plusargs("stuck_fakeregfile_64x64=%d", stuck_bit))
      expected = expected | 13'h1e00;
    note($sformatf("macros with a stuck bit: 0x%04h", expected));
    power_on();
    ring_write(REG_BIST_CTRL, 1);
    wait_bist(4000, status);
    if (status[12:0] != expected)
      fail($sformatf("BIST_STATUS fail bits 0x%04h, expected 0x%04h", status[12:0], expected));
    note($sformatf("BIST_STATUS 0x%08h: done, fail bits 0x%04h, expected 0x%04h", status, status[12:0], expected));
    ring_check(REG_CTRL, 0, "CTRL after BIST");
  endtask

  // ---------------------------------------------------------------
  // Register map, ring forwarding and seed changes

  // Send a flit pair that the node must forward, and check what leaves
  task automatic ring_forward_check(input logic [31:0] first, input bit two, input logic [31:0] second,
                                    input logic [31:0] expect_first, input string what);
    int start;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    ring_flits.delete();
    ring_flit_cycles.delete();
    start = ring_cycle;
    ring_in_valid = 1;
    ring_in_data = first;
    @(negedge ring_clk);
    if (two) begin
      ring_in_data = second;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
    repeat (12) @(negedge ring_clk);
    if (ring_flits.size() != (two ? 2 : 1))
      fail($sformatf("ring forwarding (%s): %0d flits left the node, expected %0d", what, ring_flits.size(),
                     two ? 2 : 1));
    else begin
      if (ring_flits[0] != expect_first || ring_flit_cycles[0] != start + 2)
        fail($sformatf("ring forwarding (%s): flit 0x%08h after %0d cycles, expected 0x%08h after 2", what,
                       ring_flits[0], ring_flit_cycles[0] - start, expect_first));
      if (two && (ring_flits[1] != second || ring_flit_cycles[1] != start + 3))
        fail($sformatf("ring forwarding (%s): second flit 0x%08h after %0d cycles, expected 0x%08h after 3",
                       what, ring_flits[1], ring_flit_cycles[1] - start, second));
    end
    ring_flits.delete();
    ring_flit_cycles.delete();
    ring_busy = 0;
    ring_to_clk();
  endtask

  // A request that meets the node busy with another is dropped without a response
  task automatic ring_busy_check();
    logic [31:0] rdata;
    bit error;
    bit timeout;
    int sent;
    note("request to a busy node");
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    ring_flits.delete();
    ring_flit_cycles.delete();
    sent = ring_cycle;
    ring_send(0, 4'd0, REG_ID, 0);
    ring_send(1, 4'd0, REG_WINDOW_AHEAD, 32'd99);
    ring_response(0, REG_ID, sent, rdata, error, timeout);
    if (timeout || error || rdata != ID_VALUE)
      fail("ring: the first of two back-to-back requests was not answered normally");
    repeat (RING_TIMEOUT) @(negedge ring_clk);
    while (ring_flits.size() > 0) begin
      fail($sformatf("ring: flit 0x%08h answers a request that met a busy node", ring_flits[0]));
      void'(ring_flits.pop_front());
      void'(ring_flit_cycles.pop_front());
    end
    ring_busy = 0;
    ring_to_clk();
    ring_check(REG_WINDOW_AHEAD, cfg_window_ahead, "WINDOW_AHEAD after a write dropped by a busy node");
  endtask

  // Valid server cookies of every tenant in both key slots, sent back to back
  task automatic key_slot_queries(input logic [31:0] stamp_now, input logic [31:0] stamp_back, input string when);
    logic [31:0] stamp;
    logic [31:0] epoch;
    for (int t = 0; t < 6; t++)
      for (int s = 0; s < 2; s++) begin
        stamp = s ? stamp_back : stamp_now;
        epoch = stamp >> cfg_epoch_shift;
        valid_query(tenants[t]);
        sign_cookie(stamp);
        q_label = $sformatf("valid server cookie of tenant %0d, key slot %0d, %s", tenants[t], epoch[0], when);
        send_query();
      end
    wait_drain(600, when);
  endtask

  // Staging key words and writing other registers must leave every key alone,
  // and a later KEY_WRITE takes the staged words
  task automatic staged_key_check();
    logic [127:0] staged;
    logic [127:0] old_key;
    logic [31:0] epoch_start;
    logic [31:0] stamp_back;
    logic [31:0] now_epoch;
    logic [5:0] tenant;
    note("key words staged without KEY_WRITE");

    // keep the previous epoch inside the window
    epoch_start = (now_time >> cfg_epoch_shift) << cfg_epoch_shift;
    if (now_time - epoch_start + 1 > cfg_window_back)
      set_time(epoch_start + 16);
    stamp_back = epoch_start - 1;

    // stage words whose low bits name used tenants and slots
    for (int i = 0; i < 4; i++) begin
      staged[32*i +: 32] = {23'($urandom()), 1'(i), 2'b00, tenants[i + 1]};
      ring_write(REG_KEY0 + 12'(i), staged[32*i +: 32]);
    end
    ring_expect_error(1, REG_ID, {23'd0, 1'b1, 2'b00, tenants[0]}, "write to ID naming tenant 0, slot 1");
    ring_expect_error(1, REG_MAX_AGE, {23'd0, 1'b0, 2'b00, tenants[5]}, "MAX_AGE of 63 naming tenant 63");
    set_register(REG_WINDOW_AHEAD, 32'h0000_012c);
    set_register(REG_MAX_AGE, 62);
    for (int i = 0; i < 4; i++)
      ring_check(REG_KEY0 + 12'(i), 0, $sformatf("KEY%0d after staging, write-only", i));
    key_slot_queries(now_time, stamp_back, "after key words staged without KEY_WRITE");

    // KEY_WRITE alone takes the staged words into one slot
    note("KEY_WRITE of the staged words");
    now_epoch = now_time >> cfg_epoch_shift;
    tenant = tenants[2];
    old_key = key_model[tenant][now_epoch[0]];
    ring_write(REG_KEY_WRITE, {23'd0, now_epoch[0], 2'b00, tenant});
    key_model[tenant][now_epoch[0]] = staged;
    key_slot_queries(now_time, stamp_back, "after a KEY_WRITE of tenant 18");
    valid_query(tenant);
    sign_cookie(now_time);
    q_hash = cookie_hash(old_key, q_client, q_version, q_reserved, q_stamp, q_src_ip);
    q_label = $sformatf("server cookie of tenant %0d under its replaced key, slot %0d", tenant, now_epoch[0]);
    send_query();
    wait_drain(300, q_label);
  endtask

  task automatic run_registers();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] state;
    logic [31:0] expected;
    logic [11:0] address;
    logic [31:0] listed;
    logic [31:0] other;
    int count;
    bit busy_seen;
    watchdog_cycles = 80000;
    set_up_guard();

    // values after reset
    note("register reset values");
    count = 14;
    for (int i = 0; i < count; i++) begin
      case (i)
        0: begin address = REG_ID; expected = ID_VALUE; end
        1: begin address = REG_CTRL; expected = 1; end
        2: begin address = REG_STATUS; expected = 32'h8; end
        3: begin address = REG_SEED; expected = 0; end
        4: begin address = REG_MAX_AGE; expected = 62; end
        5: begin address = REG_SWEEP_INTERVAL; expected = 0; end
        6: begin address = REG_EPOCH_SHIFT; expected = 12; end
        7: begin address = REG_WINDOW_BACK; expected = 3600; end
        8: begin address = REG_WINDOW_AHEAD; expected = 300; end
        9: begin address = REG_BIST_STATUS; expected = 0; end
        default: begin address = REG_KEY0 + 12'(i - 10); expected = 0; end
      endcase
      ring_check(address, expected, $sformatf("at 0x%03h", address));
    end

    // read-only and unmapped words
    note("read-only and unmapped registers");
    count = 14;
    for (int i = 0; i < count; i++) begin
      case (i)
        0: address = REG_ID;
        1: address = REG_STATUS;
        2: address = REG_BIST_STATUS;
        3: address = REG_COUNTERS;
        4: address = REG_COUNTERS + 12'd13;
        5: address = REG_COUNTERS + 12'd14;
        6: address = REG_COUNTERS + 12'd15;
        7: address = 12'h009;
        8: address = 12'h100;
        9: address = 12'h050;
        10: address = 12'h00f;
        11: address = 12'h022;
        12: address = 12'h7ff;
        default: address = 12'hfff;
      endcase
      ring_expect_error(1, address, 32'h5a5a_0001, "write to a read-only or unmapped word");
      if (i >= 7)
        ring_expect_error(0, address, 0, "read of an unmapped word");
    end

    // the sweep counters stay at 0 while the sweep is stopped
    ring_check(REG_COUNTERS + 12'd14, 0, "sweep_accesses with the sweep stopped since reset");
    ring_check(REG_COUNTERS + 12'd15, 0, "sweep_waits with the sweep stopped since reset");
    ring_check(REG_ID, ID_VALUE, "ID after a refused write");
    ring_expect_error(1, REG_MAX_AGE, 63, "MAX_AGE of 63");
    ring_check(REG_MAX_AGE, 62, "MAX_AGE after a refused write");
    ring_check(REG_KEY_WRITE, 0, "KEY_WRITE, write-only");
    ring_check(REG_BIST_CTRL, 0, "BIST_CTRL, write-only");

    // read-write registers
    note("register write and read back");
    count = 5;
    for (int i = 0; i < count; i++) begin
      case (i)
        0: begin address = REG_MAX_AGE; expected = 33; end
        1: begin address = REG_SWEEP_INTERVAL; expected = 32'h1234; end
        2: begin address = REG_EPOCH_SHIFT; expected = 20; end
        3: begin address = REG_WINDOW_BACK; expected = 1000; end
        default: begin address = REG_WINDOW_AHEAD; expected = 77; end
      endcase
      ring_write(address, expected);
      ring_check(address, expected, $sformatf("at 0x%03h after a write", address));
    end
    set_register(REG_MAX_AGE, 62);
    set_register(REG_SWEEP_INTERVAL, 0);
    set_register(REG_EPOCH_SHIFT, 12);
    set_register(REG_WINDOW_BACK, 3600);
    set_register(REG_WINDOW_AHEAD, 300);
    staged_key_check();

    // requests for other nodes and responses pass through
    note("ring forwarding");
    count = 3;
    for (int i = 0; i < count; i++) begin
      case (i)
        0: ring_forward_check({1'b0, 1'b0, 2'b00, 4'd2, 12'd0, REG_MAX_AGE}, 0, 0,
                              {1'b0, 1'b0, 2'b00, 4'd1, 12'd0, REG_MAX_AGE}, "read for a later node");
        1: ring_forward_check({1'b0, 1'b1, 2'b00, 4'd1, 12'd0, REG_MAX_AGE}, 1, 32'd5,
                              {1'b0, 1'b1, 2'b00, 4'd0, 12'd0, REG_MAX_AGE}, "write for the next node");
        default: ring_forward_check({1'b1, 1'b0, 2'b00, 4'd0, 12'd0, REG_MAX_AGE}, 1, 32'h1234_5678,
                                    {1'b1, 1'b0, 2'b00, 4'd0, 12'd0, REG_MAX_AGE}, "response of another node");
      endcase
    end
    ring_check(REG_MAX_AGE, 62, "MAX_AGE after forwarded writes");
    ring_busy_check();

    // seed writes
    note("seed writes");
    admit_source(tenants[1], listed);
    ring_expect_error(1, REG_SEED, 32'h1234_5678, "SEED write while the guard is enabled");
    ring_check(REG_SEED, 0, "SEED after a refused write");
    probe_source(listed, tenants[1], "listed source after a refused seed write");
    set_register(REG_CTRL, 0);
    set_register(REG_SEED, 32'h9e37_79b9);
    clear_list_model();
    wait_idle(200, "seed change");
    ring_check(REG_SEED, 32'h9e37_79b9, "SEED");
    set_register(REG_CTRL, 1);
    probe_source(listed, tenants[1], "source listed before the seed change");
    admit_source(tenants[2], other);
    probe_source(other, tenants[2], "source listed under the new seed");

    // seed change with a query in flight and a frame open
    note("seed change with frames in flight");
    ready_percent[STREAM_PASS] = 0;
    valid_query(tenants[3]);
    q_label = "query in flight at the seed change";
    send_query();
    listed = q_src_ip;
    set_register(REG_CTRL, 0);
    no_cookie_query(tenants[4], 1);
    random_name(150);
    q_label = "frame open at the seed change";
    send_open(2);
    busy_seen = 0;
    fork
      begin
        set_register(REG_SEED, 32'h0bad_cafe);
        ring_read(REG_STATUS, state);
        if (state[2]) begin
          busy_seen = 1;
          ring_expect_error(1, REG_CTRL, 1, "CTRL write during a seed change");
        end
      end
      begin
        send_rest(100, "seed change");
        no_cookie_query(tenants[5], 1);
        q_label = "frame held by the seed change";
        send_query();
      end
      begin
        wait_cycles(600);
        ready_percent[STREAM_PASS] = 100;
      end
    join
    if (!busy_seen)
      note("STATUS showed no seed change busy after the SEED response; CTRL refusal unchecked");
    clear_list_model();
    wait_drain(500, "frames around the seed change");
    wait_idle(200, "seed change");
    set_register(REG_CTRL, 1);
    probe_source(listed, tenants[3], "source admitted before the seed change");
    probe_source(other, tenants[2], "source listed before the second seed change");
  endtask

  // ---------------------------------------------------------------
  // Allow-list aging, replacement and bank contention

  // Sources that share one bucket (bank and row) under the current seed
  logic [31:0] same_bucket [0:4];

  function automatic void find_bucket_mates();
    logic [10:0] bucket;
    logic [31:0] source;
    int found;
    same_bucket[0] = fresh_source();
    bucket = bucket_of(same_bucket[0], cfg_seed);
    found = 1;
    while (found < 5) begin
      source = $urandom();
      if (bucket_of(source, cfg_seed) == bucket && !used_source.exists(source)) begin
        used_source[source] = 1;
        same_bucket[found] = source;
        found++;
      end
    end
  endfunction

  task automatic admit_given(input logic [31:0] source, input string label);
    valid_query(random_tenant());
    q_src_ip = source;
    sign_cookie(q_stamp);
    q_label = label;
    send_query();
    wait_drain(300, label);
  endtask

  // Queue a query without a cookie from a given source (listed: pass, else TC)
  task automatic bank_probe(input logic [31:0] source, input string label);
    no_cookie_query(random_tenant(), 1);
    q_src_ip = source;
    q_label = label;
    send_query();
  endtask

  task automatic run_allowlist();
    logic [31:0] kept;
    logic [31:0] aged;
    logic [31:0] stopped;
    logic [31:0] probe;
    int admitted_at;
    int first_frame;
    logic [31:0] bank_sources [0:63];
    logic [2:0] bank;
    int count;
    int live;
    watchdog_cycles = 80000;
    set_up_guard();
    set_register(REG_CTRL, 0);
    set_register(REG_SEED, 32'h5a5a_1234);
    clear_list_model();
    wait_idle(200, "seed change");
    set_register(REG_CTRL, 1);
    snapshot_counters();

    // full bucket with equal ages: the lowest way is replaced
    note("replacement among equal ages");
    find_bucket_mates();
    count = 5;
    for (int i = 0; i < count; i++)
      admit_given(same_bucket[i], $sformatf("bucket mate %0d", i));
    counter_expect[CNT_INSERTS]--;
    counter_expect[CNT_REPLACEMENTS]++;
    unlist_source(same_bucket[0]);
    list_source(same_bucket[4]);
    for (int i = 0; i < count; i++)
      probe_source(same_bucket[i], tenants[0], $sformatf("bucket mate %0d after the replacement", i));
    check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES), "after a replacement");

    // full bucket with one older way: the oldest is replaced
    note("replacement of the oldest way");
    snapshot_counters();
    find_bucket_mates();
    admit_given(same_bucket[0], "bucket mate 0");
    admit_given(same_bucket[1], "bucket mate 1");
    set_register(REG_SWEEP_INTERVAL, 1);
    wait_cycles(1200);
    set_register(REG_SWEEP_INTERVAL, 0);
    admit_given(same_bucket[2], "bucket mate 2");
    admit_given(same_bucket[3], "bucket mate 3");
    probe_source(same_bucket[0], tenants[0], "bucket mate 0 refreshed");
    admit_given(same_bucket[4], "bucket mate 4");
    counter_expect[CNT_INSERTS]--;
    counter_expect[CNT_REPLACEMENTS]++;
    unlist_source(same_bucket[1]);
    list_source(same_bucket[4]);
    count = 5;
    for (int i = 0; i < count; i++)
      probe_source(same_bucket[i], tenants[0], $sformatf("bucket mate %0d after the replacement", i));
    check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES) | (1 << CNT_EXPIRIES),
                   "after replacing the oldest");

    // contention: every query of a burst in one bank, sweep at full rate
    note("bank contention");
    snapshot_counters();
    start_sweep_window(counter_now[CNT_SWEEP_ACCESSES], counter_now[CNT_SWEEP_WAITS]);
    set_register(REG_SWEEP_INTERVAL, 1);
    bank = 3'($urandom());
    count = 48;
    for (int i = 0; i < count; i++) begin
      do
        probe = fresh_source();
      while (bucket_of(probe, cfg_seed) >> 8 != bank);
      bank_sources[i] = probe;
    end
    for (int i = 0; i < count; i++) begin
      valid_query(random_tenant());
      q_src_ip = bank_sources[i];
      sign_cookie(q_stamp);
      q_label = "admit in one bank";
      send_query();
    end
    wait_drain(1000, "admits in one bank");
    wait_cycles(30);
    for (int i = 0; i < count; i++) begin
      no_cookie_query(random_tenant(), 1);
      q_src_ip = bank_sources[i];
      q_label = "lookup in one bank";
      send_query();
    end
    wait_drain(1000, "lookups in one bank");
    check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES) | (1 << CNT_EXPIRIES),
                   "after bank contention");
    if (counter_delta(CNT_BANK_CONFLICTS) == 0)
      fail("bank contention: bank_conflicts did not count");
    note($sformatf("bank conflicts: %0d", counter_delta(CNT_BANK_CONFLICTS)));
    check_sweep_counters(1, "after bank contention");
    if (sweep_counted[1] == 0)
      fail("bank contention: no sweep access waited for the inserts and lookups");

    // aging: one source refreshed by lookups stays, every other entry expires
    note("aging with MAX_AGE 2");
    set_register(REG_SWEEP_INTERVAL, 0);
    admit_source(tenants[1], kept);
    admit_source(tenants[2], aged);
    snapshot_counters();
    live = listed_model.num();
    set_register(REG_MAX_AGE, 2);
    set_register(REG_SWEEP_INTERVAL, 1);
    probe_source(kept, tenants[1], "source kept alive by lookups");
    count = 10;
    for (int i = 0; i < count; i++) begin
      wait_cycles(400);
      probe_source(kept, tenants[1], "source kept alive by lookups");
    end
    set_register(REG_SWEEP_INTERVAL, 0);
    counter_expect[CNT_EXPIRIES] = live - 1;
    clear_list_model();
    list_source(kept);
    probe_source(aged, tenants[2], "source left to age");
    probe_source(kept, tenants[1], "source kept alive by lookups");
    check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES) | (1 << CNT_EXPIRIES),
                   "after aging");

    // a stopped sweep ages nothing, even with MAX_AGE 0
    note("sweep interval");
    set_register(REG_CTRL, 0);
    set_register(REG_SEED, 32'h0123_4567);
    clear_list_model();
    wait_idle(200, "seed change");
    set_register(REG_CTRL, 1);
    snapshot_counters();
    start_sweep_window(counter_now[CNT_SWEEP_ACCESSES], counter_now[CNT_SWEEP_WAITS]);
    set_register(REG_MAX_AGE, 0);
    admit_source(tenants[3], stopped);
    wait_cycles(1500);
    probe_source(stopped, tenants[3], "source under a stopped sweep");

    // an idle bank sweeps a row every 256 * SWEEP_INTERVAL cycles, and an entry
    // expires after MAX_AGE to MAX_AGE + 1 sweeps: 4,096 to 6,144 cycles here
    // Each bank paces its own sweep, so a kept and an aged source go into every bank.
    set_register(REG_MAX_AGE, 2);
    set_register(REG_SWEEP_INTERVAL, 8);
    for (int b = 0; b < 16; b++) begin
      do
        probe = fresh_source();
      while (bucket_of(probe, cfg_seed) >> 8 != b % 8);
      bank_sources[b] = probe;
    end
    admitted_at = cycle;
    for (int b = 0; b < 16; b++) begin
      valid_query(random_tenant());
      q_src_ip = bank_sources[b];
      sign_cookie(q_stamp);
      q_label = $sformatf("admit in bank %0d under a sweep interval of 8", b % 8);
      send_query();
    end
    wait_drain(600, "admits under a sweep interval of 8");
    wait_cycles(admitted_at + 3900 - cycle);
    for (int b = 0; b < 8; b++)
      bank_probe(bank_sources[b], $sformatf("source in bank %0d, 3,900 cycles after its insert", b));
    wait_drain(600, "sources 3,900 cycles after their insert");
    wait_cycles(admitted_at + 6400 - cycle);
    set_register(REG_SWEEP_INTERVAL, 0);
    for (int b = 8; b < 16; b++)
      unlist_source(bank_sources[b]);
    unlist_source(stopped);
    counter_expect[CNT_EXPIRIES] = 9;
    for (int b = 8; b < 16; b++)
      bank_probe(bank_sources[b], $sformatf("source in bank %0d, 6,400 cycles after its insert", b % 8));
    for (int b = 0; b < 8; b++)
      bank_probe(bank_sources[b], $sformatf("source in bank %0d, 2,500 cycles after its lookup", b));
    wait_drain(600, "sources 6,400 cycles after their insert");
    probe_source(stopped, tenants[3], "source refreshed 6,500 cycles before");
    check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES) | (1 << CNT_EXPIRIES),
                   "after the sweep interval");
    check_sweep_counters(0, "after the sweep interval");

    // two queries from one source in flight: the second may miss and be admitted
    // again, and its insert is then a refresh
    note("two admissions of one source in flight");
    snapshot_counters();
    valid_query(tenants[4]);
    q_label = "first query of a source";
    send_query();
    probe = q_src_ip;
    first_frame = frame_number + 1;
    valid_query(tenants[4]);
    q_src_ip = probe;
    sign_cookie(q_stamp);
    q_label = "second query of the source, in flight";
    next_alt = 1;
    next_user_alt = {2'b10, tenants[4]};
    send_query();
    wait_drain(300, "two queries of one source");
    if (frame_alt_seen.exists(first_frame)) begin
      note("the second query missed and was admitted again");
      counter_expect[CNT_PASS_LISTED]--;
      counter_expect[CNT_PASS_ADMITTED]++;
      counter_expect[CNT_REFRESHES]++;
      counter_expect[CNT_HASH_JOBS]++;
      extra_jobs++;
    end
    check_counters(OUTCOME_COUNTERS | (1 << CNT_REPLACEMENTS) | (1 << CNT_REFRESHES) | (1 << CNT_EXPIRIES),
                   "after two admissions of one source");
  endtask

  // ---------------------------------------------------------------
  // Random backpressure on each east stream

  // ---------------------------------------------------------------
  // Clock control in test mode, seen through a host frame at the east edge

  int occ_moves = 0;
  bit occ_valid = 0;
  logic [255:0] occ_data;
  logic [31:0] occ_keep;
  logic occ_last;
  logic [7:0] occ_user;

  // With tready held high, a changed pass beat means the core took the one before
  function automatic void occ_sample();
    if (occ_valid && (pass_axis_tvalid !== 1'b1 || pass_axis_tdata !== occ_data || pass_axis_tlast !== occ_last)) begin
      take_beat(STREAM_PASS, occ_data, occ_keep, occ_last, occ_user);
      occ_moves++;
    end
    occ_valid = pass_axis_tvalid;
    occ_data = pass_axis_tdata;
    occ_keep = pass_axis_tkeep;
    occ_last = pass_axis_tlast;
    occ_user = pass_axis_tuser;
  endfunction

  // Count core edges as pass beats over a window of clk cycles
  task automatic occ_capture(input int round, input string what);
    int moves_at;
    moves_at = occ_moves;
    repeat (30) begin
      @(negedge clk);
      occ_sample();
    end
    if (occ_moves - moves_at != 2)
      fail($sformatf("test mode, %s %0d: %0d pass beats of frame %0d moved in 30 clk cycles after scan_en fell, expected 2 (launch and capture)",
                     what, round, occ_moves - moves_at, frame_number));
  endtask

  // Compare the pass port with the last sample; count a change without taking it
  function automatic bit occ_changed();
    bit changed;
    changed = pass_axis_tvalid !== occ_valid || pass_axis_tdata !== occ_data || pass_axis_tlast !== occ_last;
    occ_valid = pass_axis_tvalid;
    occ_data = pass_axis_tdata;
    occ_last = pass_axis_tlast;
    return changed;
  endfunction

  task automatic occ_check();
    int moves_at;
    int shift_moves;
    note("test mode: two clk pulses per capture, shift on scan_clk");

    // a long host frame waits at the stalled east edge
    ready_percent[STREAM_PASS] = 0;
    default_query(tenants[1]);
    q_dport = 5353;
    q_host = 1;
    random_name(250);
    q_eth_pad = 400;
    q_label = "host frame moved by test clocks";
    send_query();
    while (!pass_axis_tvalid)
      @(negedge clk);
    wait_cycles(20);

    // test mode with scan_en low stops the core clock
    @(negedge clk);
    receivers_paused = 1;
    test_mode = 1;
    scan_clk_run = 0;
    wait_cycles(12);
    occ_valid = 0;
    occ_sample();
    pass_axis_tready = 1;
    repeat (20) begin
      @(negedge clk);
      occ_sample();
    end
    if (occ_moves != 0)
      fail($sformatf("test mode: %0d pass beats of frame %0d moved with scan_en low before any shift", occ_moves,
                     frame_number));

    // scan_en high with scan_clk held low gives the core no edge; its fall gives exactly two
    for (int round = 1; round <= 2; round++) begin
      @(negedge clk);
      scan_en = 1;
      moves_at = occ_moves;
      repeat (20) begin
        @(negedge clk);
        occ_sample();
      end
      if (occ_moves != moves_at)
        fail($sformatf("test mode, shift %0d: %0d pass beats of frame %0d moved on clk with scan_en high and scan_clk stopped",
                       round, occ_moves - moves_at, frame_number));
      scan_en = 0;
      occ_capture(round, "capture");
    end

    // Shift edges move the core on scan_clk alone. Open clock gates make the data meaningless here.
    @(negedge clk);
    scan_en = 1;
    scan_clk_run = 1;
    void'(occ_changed());
    shift_moves = 0;
    for (int edge_number = 0; edge_number < 8; edge_number++) begin
      @(posedge scan_clk);
      #1.0;
      if (occ_changed())
        shift_moves++;
      @(negedge scan_clk);
      #4.0;
      if (occ_changed())
        fail($sformatf("test mode, shift: pass port moved between scan_clk edges (edge %0d)", edge_number));
    end
    if (shift_moves == 0)
      fail("test mode, shift: pass port never moved in 8 scan_clk cycles");

    // leave test mode through a core reset, which drops the shifted frame
    @(negedge scan_clk);
    scan_en = 0;
    @(negedge clk);
    test_mode = 0;
    core_reset_assert();
    wait_cycles(10);
    receivers_paused = 0;
    ready_percent[STREAM_PASS] = 100;
    core_reset_release();
    wait_ready(CLEAR_CYCLES + 100, "clear after test mode");
    send_reset_filler();
    default_query(tenants[2]);
    q_label = "query after test mode";
    send_query();
    wait_drain(300, "query after test mode");
    note($sformatf("test mode: %0d beats moved by capture pulses, port moved on %0d of 8 shift edges", occ_moves,
                   shift_moves));
  endtask

  task automatic run_backpressure();
    logic [31:0] listed [0:7];
    int count;
    watchdog_cycles = 80000;
    set_up_guard();
    for (int i = 0; i < 8; i++)
      admit_source(random_tenant(), listed[i]);
    snapshot_counters();
    count = 3;
    gap_percent = 10;
    for (int phase = 0; phase < count; phase++) begin
      case (phase)
        0: begin
          ready_percent[STREAM_PASS] = 40;
          ready_percent[STREAM_REPLY] = 100;
        end
        1: begin
          ready_percent[STREAM_PASS] = 100;
          ready_percent[STREAM_REPLY] = 40;
        end
        default: begin
          ready_percent[STREAM_PASS] = 50;
          ready_percent[STREAM_REPLY] = 50;
        end
      endcase
      note($sformatf("pass ready %0d%%, reply ready %0d%%", ready_percent[STREAM_PASS],
                     ready_percent[STREAM_REPLY]));
      for (int i = 0; i < 70; i++) begin
        case ($urandom_range(7))
          0: begin
            no_cookie_query(random_tenant(), 1);
            q_src_ip = listed[$urandom_range(7)];
            q_label = "listed source";
          end
          1: valid_query(random_tenant());
          2: no_cookie_query(random_tenant(), 0);
          3: no_cookie_query(random_tenant(), 1);
          4: default_query(random_tenant());
          5: forged_query(random_tenant());
          6: begin
            default_query(random_tenant());
            q_dport = 5353;
            q_host = 1;
            random_name($urandom_range(20, 250));
            q_label = "UDP port 5353";
          end
          default: begin
            valid_query(random_tenant());
            random_name($urandom_range(100, 255));
            q_label = "valid server cookie, long name";
          end
        endcase
        send_query();
      end
      wait_drain(3000, "backpressure phase");
    end
    gap_percent = 0;
    ready_percent[STREAM_PASS] = 100;
    ready_percent[STREAM_REPLY] = 100;
    check_counters(OUTCOME_COUNTERS, "after backpressure");
    occ_check();
  endtask

  // ---------------------------------------------------------------
  // Host, malformed and edge frames; window and epoch edges

  // A query with a random option layout, its host tag taken from the rules
  task automatic random_option_layout();
    int length;
    int fault;
    default_query(random_tenant());
    length = $urandom_range(1, 60);
    random_name((length == 2) ? 3 : length);
    q_pad_before = $urandom_range(1) ? -1 : $urandom_range(0, 40);
    q_pad_after = $urandom_range(1) ? -1 : $urandom_range(0, 40);
    case ($urandom_range(6))
      0: q_cookie_len = -1;
      1: q_cookie_len = 8;
      2: q_cookie_len = $urandom_range(16, 40);
      3: sign_cookie(good_stamp());
      4: q_cookie_len = $urandom_range(0, 7);
      5: q_cookie_len = $urandom_range(9, 15);
      default: q_cookie_len = $urandom_range(41, 80);
    endcase
    q_host = (q_cookie_len >= 0 && q_cookie_len != 8 && (q_cookie_len < 16 || q_cookie_len > 40));

    // at most one structural fault, each a host rule
    fault = $urandom_range(9);
    if (fault == 0 && q_cookie_len >= 0 && q_pad_after < 0)
      q_option_overrun = $urandom_range(1, 8);
    else if (fault == 1)
      q_rdlen_delta = $urandom_range(1) ? $urandom_range(1, 6) : -$urandom_range(1, 3);
    else if (fault == 2)
      q_trailing = $urandom_range(1, 5);
    if (q_option_overrun != 0 || q_rdlen_delta != 0 || q_trailing != 0)
      q_host = 1;
    if ($urandom_range(3) == 0)
      q_eth_pad = $urandom_range(1, 40);
    q_label = $sformatf("name %0d, pad before %0d, COOKIE %0d, pad after %0d, overrun %0d, RDLEN %0d more, %0d bytes after OPT, %0d pad bytes",
                        q_name_len, q_pad_before, q_cookie_len, q_pad_after, q_option_overrun, q_rdlen_delta,
                        q_trailing, q_eth_pad);
  endtask

  task automatic run_frames();
    int count;
    logic [31:0] epoch_start;
    watchdog_cycles = 80000;
    set_up_guard();
    snapshot_counters();

    // frames for the host path, and frames at the edges of the rules
    note("host, malformed and edge frames");
    count = 44;
    for (int i = 0; i < count; i++) begin
      default_query(random_tenant());
      q_host = 1;
      case (i)
        0: begin q_ethertype = 16'h86dd; q_label = "ethertype IPv6"; end
        1: begin q_ver_ihl = 8'h46; q_label = "IHL 6"; end
        2: begin q_frag = 16'h2000; q_label = "more fragments"; end
        3: begin q_frag = 16'h0010; q_label = "fragment offset"; end
        4: begin q_proto = 6; q_label = "protocol TCP"; end
        5: begin q_dport = 5353; q_label = "UDP port 5353"; end
        6: begin q_ip_len_delta = 4; q_label = "IPv4 length past the frame"; end
        7: begin q_udp_len_delta = -2; q_label = "UDP length inconsistent"; end
        8: begin q_flags_hi = 8'h80; q_label = "QR set"; end
        9: begin q_flags_hi = 8'h10; q_label = "opcode 2"; end
        10: begin q_qdcount = 2; q_label = "QDCOUNT 2"; end
        11: begin q_ancount = 1; q_label = "ANCOUNT 1"; end
        12: begin q_nscount = 1; q_label = "NSCOUNT 1"; end
        13: begin q_arcount = 2; q_label = "ARCOUNT 2"; end
        14: begin
          q_name[0] = 64;
          for (int k = 1; k <= 64; k++)
            q_name[k] = "x";
          q_name[65] = 0;
          q_name_len = 66;
          q_label = "label of 64 bytes";
        end
        15: begin
          q_name[0] = 3;
          q_name[1] = "a";
          q_name[2] = "b";
          q_name[3] = "c";
          q_name[4] = 8'hc0;
          q_name[5] = 8'h0c;
          q_name_len = 6;
          q_label = "compression pointer";
        end
        16: begin random_name(257); q_label = "name of 257 bytes"; end
        17: begin random_name(40); q_cut = 54 + 20; q_eth_pad = 6; q_label = "name past the message"; end
        18: begin q_opt_type = 1; q_label = "additional record not OPT"; end
        19: begin q_opt_named = 1; q_label = "OPT with a name"; end
        20: begin q_rdlen_delta = 6; q_label = "OPT RDATA past the message"; end
        21: begin sign_cookie(now_time); q_option_overrun = 4; q_label = "option past the RDATA"; end
        22: begin q_cookie_count = 2; q_label = "two COOKIE options"; end
        23: begin q_cookie_len = 7; q_label = "COOKIE of 7 bytes"; end
        24: begin q_cookie_len = 12; q_label = "COOKIE of 12 bytes"; end
        25: begin q_cookie_len = 41; q_label = "COOKIE of 41 bytes"; end
        26: begin q_trailing = 3; q_label = "bytes after the OPT record"; end
        27: begin
          random_name(60);
          tx_keep_beat = 1;
          tx_keep_value = 32'hffff_fffe;
          q_label = "hole in the keep of a middle beat";
        end
        28: begin
          random_name(30);
          q_label = "keep of the last beat not contiguous";
          tx_keep_beat = 3;
          tx_keep_value = 32'h0000_0005;
        end
        29: begin
          sign_cookie(good_stamp());
          random_name(255);
          q_pad_before = 513 - (12 + 255 + 4 + 11 + 28 + 4);
          q_label = "DNS message of 513 bytes";
        end
        30: begin
          sign_cookie(good_stamp());
          q_eth_pad = 19 * 32 - 98;
          q_label = "frame of 19 beats";
        end

        // not host: edges inside the rules
        31: begin
          q_host = 0;
          sign_cookie(good_stamp());
          random_name(255);
          q_pad_before = 512 - (12 + 255 + 4 + 11 + 28 + 4);
          q_label = "DNS message of 512 bytes";
        end
        32: begin
          q_host = 0;
          sign_cookie(good_stamp());
          q_eth_pad = 18 * 32 - 98;
          q_label = "frame of 18 beats with padding";
        end
        33: begin
          q_host = 0;
          q_name[0] = 63;
          for (int k = 1; k <= 63; k++)
            q_name[k] = "y";
          q_name[64] = 0;
          q_name_len = 65;
          q_cookie_len = -1;
          q_label = "label of 63 bytes";
        end
        34: begin q_host = 0; random_name(255); q_cookie_len = -1; q_label = "name of 255 bytes"; end
        35: begin q_host = 0; q_cookie_len = 40; q_label = "COOKIE of 40 bytes"; end
        36: begin q_host = 0; sign_cookie(good_stamp()); q_version = 2; q_label = "server cookie version 2"; end
        37: begin q_host = 0; sign_cookie(good_stamp()); q_pad_before = 20; q_label = "padding before the cookie"; end

        // window edges
        38: begin q_host = 0; sign_cookie(now_time - cfg_window_back); q_label = "T at the back of the window"; end
        39: begin q_host = 0; sign_cookie(now_time - cfg_window_back - 1); q_label = "T behind the window"; end
        40: begin q_host = 0; sign_cookie(now_time + cfg_window_ahead); q_label = "T at the front of the window"; end
        41: begin q_host = 0; sign_cookie(now_time + cfg_window_ahead + 1); q_label = "T ahead of the window"; end
        42: begin q_host = 0; sign_cookie(now_time + 32'h8000_0000); q_label = "T half the range away"; end
        default: begin q_host = 0; q_opt_ttl = 32'h0000_8000; sign_cookie(now_time); q_label = "T = now, DO set"; end
      endcase
      send_query();
      wait_cycles($urandom_range(0, 3));
    end
    wait_drain(2000, "edge frames");
    check_counters(OUTCOME_COUNTERS, "after the edge frames");

    // COOKIE lengths at the edge, with the option at every byte of a beat
    note("COOKIE of 40 and over 40 bytes at every alignment");
    snapshot_counters();
    count = 32;
    for (int i = 0; i < count; i++) begin
      for (int length = 0; length < 3; length++) begin
        default_query(random_tenant());
        random_name(3 + i);
        q_cookie_len = (length == 2) ? 42 + (i * 7) % 64 : 40 + length;
        q_host = length > 0;
        q_label = $sformatf("COOKIE of %0d bytes at option offset %0d", q_cookie_len, 72 + i);
        send_query();
      end
    end
    wait_drain(2000, "COOKIE lengths");
    check_counters(OUTCOME_COUNTERS, "after the COOKIE lengths");

    // random option layouts, each followed by a plain query
    note("random option layouts");
    snapshot_counters();
    count = 120;
    for (int i = 0; i < count; i++) begin
      random_option_layout();
      send_query();
      if (i % 2 == 0) begin
        default_query(random_tenant());
        q_label = "client cookie query after a random layout";
        send_query();
      end
      wait_cycles($urandom_range(0, 2));
    end
    wait_drain(3000, "random option layouts");
    check_counters(OUTCOME_COUNTERS, "after the random option layouts");

    // frames past 32 beats, whose beat count wraps any 5-bit index, each followed by a query
    note("host frames of 33 to 48 beats");
    snapshot_counters();
    count = 16;
    for (int i = 0; i < count; i++) begin
      random_option_layout();
      build_query();
      q_eth_pad = (33 + i) * 32 - tx_len + q_eth_pad - $urandom_range(0, 31);
      q_host = 1;
      q_label = {q_label, $sformatf(", %0d beats", 33 + i)};
      send_query();
      random_option_layout();
      send_query();
    end
    wait_drain(3000, "frames past 32 beats");
    check_counters(OUTCOME_COUNTERS, "after the frames past 32 beats");

    // epoch rollover: the previous epoch stays valid, fresh cookies move to the new slot
    note("epoch rollover");
    epoch_start = ((now_time >> cfg_epoch_shift) + 1) << cfg_epoch_shift;
    count = 8;
    for (int i = 0; i < count; i++) begin
      case (i)
        0: begin
          set_time(epoch_start - 1);
          valid_query(random_tenant());
          sign_cookie(now_time);
          q_label = "last second of an epoch";
        end
        1: begin
          forged_query(random_tenant());
          q_label = "forged in the last second of an epoch";
        end
        2: begin
          set_time(epoch_start);
          valid_query(random_tenant());
          sign_cookie(epoch_start - 10);
          q_label = "previous epoch after the rollover";
        end
        3: begin
          valid_query(random_tenant());
          sign_cookie(now_time);
          q_label = "first second of an epoch";
        end
        4: begin
          forged_query(random_tenant());
          q_label = "forged after the rollover";
        end
        5: begin
          default_query(random_tenant());
          q_label = "client cookie after the rollover";
        end
        6: begin
          set_register(REG_WINDOW_BACK, 9000);
          default_query(random_tenant());
          sign_cookie(epoch_start - 4096 - 100);
          q_label = "T two epochs back, inside the window";
        end
        default: begin
          set_register(REG_EPOCH_SHIFT, 8);
          valid_query(random_tenant());
          sign_cookie(now_time - 200);
          q_label = "epoch shift 8, previous epoch";
        end
      endcase
      send_query();
      wait_drain(300, q_label);
    end
    check_counters(OUTCOME_COUNTERS, "after the epoch rollover");

    // every EPOCH_SHIFT: T = now in an odd epoch, T in the even one before, T two epochs back
    note("epochs at every EPOCH_SHIFT");
    snapshot_counters();
    count = 32;
    for (int shift = 0; shift < count; shift++) begin
      set_register(REG_EPOCH_SHIFT, shift);
      epoch_start = ((now_time >> shift) | 32'd1) << shift;
      set_time(epoch_start + ((shift < 3) ? (32'd1 << shift) - 1 : 32'd5));
      for (int i = 0; i < 3; i++) begin
        valid_query(random_tenant());
        case (i)
          0: begin sign_cookie(now_time); q_label = $sformatf("EPOCH_SHIFT %0d, T = now in an odd epoch", shift); end
          1: begin sign_cookie(epoch_start - 1); q_label = $sformatf("EPOCH_SHIFT %0d, T in the previous epoch", shift); end
          default: begin
            sign_cookie(epoch_start - (32'd1 << shift) - 1);
            q_label = $sformatf("EPOCH_SHIFT %0d, T two epochs back", shift);
          end
        endcase
        send_query();
      end
      wait_drain(300, $sformatf("EPOCH_SHIFT %0d", shift));
    end
    check_counters(OUTCOME_COUNTERS, "after every EPOCH_SHIFT");
  endtask

  // ---------------------------------------------------------------
  // Ring write refusal at the end of a seed change

  // Phase window, after a rising clk edge, of the falling ring_clk edge that sends the CTRL write
  // At 941 ps the node's request then changes far from every clk edge that samples it, so each trial serves its
  // write in the same clk cycle and only the end of the seed change moves from trial to trial.
  localparam int REFUSAL_PHASE_FROM_PS = 200;
  localparam int REFUSAL_PHASE_TO_PS = 436;

  // The ring master sends a request from the falling ring_clk edge after the one on which it is called, so the
  // window is checked one ring_clk period ahead.
  localparam int RING_PERIOD_PS = 4000;

  // Wait until the next falling ring_clk edge lies inside the phase window
  task automatic refusal_align();
    longint period;
    longint phase;
    period = high_ps + low_ps;
    do begin
      @(negedge ring_clk);
      phase = longint'($realtime * 1000.0) + RING_PERIOD_PS - low_ps;
      phase = ((phase % period) + period) % period;
    end while (phase < REFUSAL_PHASE_FROM_PS || phase >= REFUSAL_PHASE_TO_PS);
  endtask

  // One trial: the held frame leaves the given number of clk cycles after the CTRL write is sent
  task automatic refusal_trial(input int offset, inout int refused, inout int accepted);
    logic [31:0] unused;
    logic [31:0] value;
    bit write_error;
    bit read_error;
    bit timeout;

    // hold a disabled frame at the east edge
    ready_percent[STREAM_PASS] = 0;
    no_cookie_query(tenants[1], 0);
    q_label = $sformatf("frame held by the seed change, offset %0d", offset);
    send_query();

    // start a seed change, which waits for that frame
    set_register(REG_SEED, 32'h5eed_0000 + offset);
    clear_list_model();
    ring_check(REG_STATUS, 32'h4, "seed change held by a frame");

    // write CTRL and release the frame
    refusal_align();
    fork
      ring_access(1, REG_CTRL, 1, unused, write_error, timeout);
      begin
        @(negedge ring_clk);
        repeat (offset) @(posedge clk);
        ready_percent[STREAM_PASS] = 100;
      end
    join
    if (timeout) begin
      fail($sformatf("refusal: CTRL write at offset %0d got no response", offset));
      return;
    end

    // read CTRL back and compare with the answer
    ring_access(0, REG_CTRL, 0, value, read_error, timeout);
    if (timeout || read_error) begin
      fail($sformatf("refusal: CTRL read at offset %0d got no response or an error", offset));
      return;
    end
    note($sformatf("refusal: offset %0d: CTRL write answered error %0d, CTRL reads %0d", offset, write_error,
                   value));
    if (write_error && value !== 32'd0)
      fail($sformatf("refusal: CTRL write at offset %0d was answered as refused, and CTRL reads 0x%08h", offset,
                     value));
    if (!write_error && value !== 32'd1)
      fail($sformatf("refusal: CTRL write at offset %0d was answered as accepted, and CTRL reads 0x%08h", offset,
                     value));
    if (write_error)
      refused++;
    else
      accepted++;

    // disable again and see the frame out
    if (value !== 32'd0)
      set_register(REG_CTRL, 0);
    wait_drain(300, q_label);
  endtask

  task automatic run_refusal();
    int first_offset;
    int last_offset;
    int refused;
    int accepted;
    watchdog_cycles = cycle + 20000;
    if (!$value$plusargs("first_offset=%d", first_offset))
      first_offset = 6;
    if (!$value$plusargs("last_offset=%d", last_offset))
      last_offset = 19;
    power_on();
    ring_check(REG_ID, ID_VALUE, "ID");
    note($sformatf("refusal: held frame released %0d to %0d clk cycles after each CTRL write is sent",
                   first_offset, last_offset));
    refused = 0;
    accepted = 0;
    for (int offset = first_offset; offset <= last_offset; offset++)
      refusal_trial(offset, refused, accepted);

    // the offsets must cross the end of the change
    note($sformatf("refusal: %0d writes refused, %0d accepted", refused, accepted));
    if (refused == 0 || accepted == 0)
      fail($sformatf("refusal: %0d writes refused and %0d accepted, so the offsets missed the end of the seed change",
                     refused, accepted));
  endtask
