// Guard top-level testbench

`timescale 1ns/1ps

// The clear assertions reach inside the design, which the sign-off's bench may not, so only the own check
// (make clear-assertions) compiles them in.
`ifdef CLEAR_ASSERTIONS
`include "clear_assertions.svh"
`endif

module dsv_guard_tb;
  import dsv_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_SEED = 12'h003;
  localparam logic [11:0] REG_MAX_AGE = 12'h004;
  localparam logic [11:0] REG_SWEEP_INTERVAL = 12'h005;
  localparam logic [11:0] REG_EPOCH_SHIFT = 12'h006;
  localparam logic [11:0] REG_WINDOW_BACK = 12'h007;
  localparam logic [11:0] REG_WINDOW_AHEAD = 12'h008;
  localparam logic [11:0] REG_KEY0 = 12'h010;
  localparam logic [11:0] REG_KEY_WRITE = 12'h014;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h021;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h44535601;

  // counters, in register order
  localparam int CNT_FRAMES_IN = 0;
  localparam int CNT_PASS_DISABLED = 1;
  localparam int CNT_PASS_HOST = 2;
  localparam int CNT_PASS_LISTED = 3;
  localparam int CNT_REPLY_TC = 4;
  localparam int CNT_PASS_ADMITTED = 5;
  localparam int CNT_REPLY_BADCOOKIE = 6;
  localparam int CNT_INSERTS = 7;
  localparam int CNT_REPLACEMENTS = 8;
  localparam int CNT_REFRESHES = 9;
  localparam int CNT_EXPIRIES = 10;
  localparam int CNT_HASH_JOBS = 11;
  localparam int CNT_BANK_CONFLICTS = 12;
  localparam int CNT_DISCARDED_BEATS = 13;
  localparam int CNT_SWEEP_ACCESSES = 14;
  localparam int CNT_SWEEP_WAITS = 15;
  localparam int NUM_COUNTERS = 16;

  // counters whose change the bench predicts in every run
  localparam int OUTCOME_COUNTERS = 14'b00_1000_1111_1111;

  // limits at the built HALF_ROUNDS of 6
  localparam real HASH_INTERVAL_LIMIT = 4.0;
  localparam real FORGED_INTERVAL_LIMIT = 8.0;
  localparam int VERDICT_LATENCY_LIMIT = 34;

  // timing facts of the specification
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int RING_QUIET_CYCLES = 3;
  localparam int RING_TIMEOUT = 256;

  // response time of one slice at 941 ps
  localparam int RING_READ_CYCLES = 8;
  localparam int RING_WRITE_CYCLES = 9;
  localparam int RING_KEY_WRITE_CYCLES = 11;

  // The bank pins are watched this long after the virus drains, so that its last insert is counted.
  localparam int SWEEP_DRAIN_CYCLES = 32;

  localparam int STREAM_PASS = 0;
  localparam int STREAM_REPLY = 1;
  localparam int NSLOT = 64;
  localparam int MAX_BEATS = 48;

  // clocks and ports
  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  logic [255:0] s_axis_tdata = 0;
  logic [31:0] s_axis_tkeep = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic [5:0] s_axis_tuser = 0;
  wire s_axis_tready;

  wire [255:0] pass_axis_tdata;
  wire [31:0] pass_axis_tkeep;
  wire pass_axis_tlast;
  wire [7:0] pass_axis_tuser;
  wire pass_axis_tvalid;
  logic pass_axis_tready = 0;

  wire [255:0] reply_axis_tdata;
  wire [31:0] reply_axis_tkeep;
  wire reply_axis_tlast;
  wire [5:0] reply_axis_tuser;
  wire reply_axis_tvalid;
  logic reply_axis_tready = 0;

  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  logic [31:0] sec_time = 0;

  dsv_guard dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .pass_axis_tdata(pass_axis_tdata),
    .pass_axis_tkeep(pass_axis_tkeep),
    .pass_axis_tlast(pass_axis_tlast),
    .pass_axis_tuser(pass_axis_tuser),
    .pass_axis_tvalid(pass_axis_tvalid),
    .pass_axis_tready(pass_axis_tready),
    .reply_axis_tdata(reply_axis_tdata),
    .reply_axis_tkeep(reply_axis_tkeep),
    .reply_axis_tlast(reply_axis_tlast),
    .reply_axis_tuser(reply_axis_tuser),
    .reply_axis_tvalid(reply_axis_tvalid),
    .reply_axis_tready(reply_axis_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .sec_time(sec_time)
  );

  // core clock from +period_ns, split into whole picoseconds
  real period_ns;
  int high_ps;
  int low_ps;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1;
      #(high_ps * 1ps) clk = 0;
    end
  end

  // ring clock 250 MHz, scan clock 100 MHz
  initial forever #2.0 ring_clk = ~ring_clk;
  // The scan clock can be stopped low, as a tester does between shifts
  bit scan_clk_run = 1;
  initial forever begin
    #5.0;
    if (scan_clk_run || scan_clk)
      scan_clk = ~scan_clk;
  end

  int cycle = 0;
  int ring_cycle = 0;
  int reset_fall_cycle = -1000000;
  int reset_rise_cycle = -1000000;
  bit core_in_reset = 0;
  bit check_east_quiet = 1;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ---------------------------------------------------------------
  // Reporting

  string run_name = "none";
  int error_count = 0;
  string first_error = "";
  int watchdog_cycles = 100000;
  bit finished = 0;

  // sweep counter checks made and failed, printed as figures when the run ends
  int sweep_checks = 0;
  int sweep_access_errors = 0;
  int sweep_wait_errors = 0;

  // Errors are queued and printed by one process, which keeps each call small
  string error_messages [$];
  int error_cycles [$];
  int error_total = 0;

  function automatic void report_errors();
    while (error_messages.size() > 0) begin
      error_count++;
      if (error_count == 1)
        first_error = error_messages[0];
      $display("ERROR %s cycle %0d: %s", run_name, error_cycles[0], error_messages[0]);
      void'(error_messages.pop_front());
      void'(error_cycles.pop_front());
    end
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    report_ring_times();
`ifdef CLEAR_ASSERTIONS
    note($sformatf("clear assertions: %0d cycles checked", clear_assertions::cycles_checked));
    take_assertion_failures();
`endif
    report_errors();
    finished = 1;
    if (sweep_checks > 0) begin
      $display("FIGURE sweep_accesses_errors %0d", sweep_access_errors);
      $display("FIGURE sweep_waits_errors %0d", sweep_wait_errors);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, error_count, first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_messages.push_back(message);
    error_cycles.push_back(cycle);
    error_total++;
  endfunction

`ifdef CLEAR_ASSERTIONS
  // Take the failures of the bound assertions as errors of the run
  function automatic void take_assertion_failures();
    while (clear_assertions::failures.size() > 0)
      fail(clear_assertions::failures.pop_front());
  endfunction

  always @(negedge clk)
    take_assertion_failures();
`endif

  initial forever begin
    wait (error_total > error_count);
    report_errors();
    if (error_count >= 20)
      finish_run();
  end

  function automatic void note(string message);
    $display("[%s cycle %0d] %s", run_name, cycle, message);
  endfunction

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish_run();
    end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // Register ring master

  logic [31:0] ring_flits [$];
  int ring_flit_cycles [$];
  bit ring_busy = 0;
  int ring_quiet_until = 0;

  // collect every flit that leaves the node
  always @(negedge ring_clk)
    if (ring_out_valid) begin
      ring_flits.push_back(ring_out_data);
      ring_flit_cycles.push_back(ring_cycle);
    end

  task automatic ring_to_clk();
    @(negedge clk);
  endtask

  // A string-typed choice, since a conditional on literals pads the shorter one
  function automatic string access_kind(bit write);
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    return kind;
  endfunction

  // Drive a request from the current ring negedge: header, then data of a write
  task automatic ring_send(input bit write, input logic [3:0] hops, input logic [11:0] address,
                           input logic [31:0] wdata);
    ring_in_valid = 1;
    ring_in_data = {1'b0, write, 2'b00, hops, 12'd0, address};
    @(negedge ring_clk);
    if (write) begin
      ring_in_data = wdata;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  // Slowest response of the run, by kind of access
  int ring_slowest [0:2] = '{-1, -1, -1};
  string ring_slowest_access [0:2];

  // Response time of one slice, from the request header on ring_in to the response header on ring_out
  function automatic int ring_kind(bit write, logic [11:0] address);
    if (write && address == REG_KEY_WRITE)
      return 2;
    return write ? 1 : 0;
  endfunction

  function automatic int ring_limit(int kind);
    case (kind)
      0: return RING_READ_CYCLES;
      1: return RING_WRITE_CYCLES;
      default: return RING_KEY_WRITE_CYCLES;
    endcase
  endfunction

  function automatic void ring_time(bit write, logic [11:0] address, int cycles);
    int kind;
    kind = ring_kind(write, address);
    if (cycles > ring_slowest[kind]) begin
      ring_slowest[kind] = cycles;
      ring_slowest_access[kind] = $sformatf("%s 0x%03h", access_kind(write), address);
    end
    if (cycles > ring_limit(kind))
      fail($sformatf("ring: %s 0x%03h answered after %0d ring_clk cycles, limit %0d", access_kind(write),
                     address, cycles, ring_limit(kind)));
  endfunction

  function automatic void report_ring_times();
    string names [0:2] = '{"read", "write", "KEY_WRITE"};
    for (int kind = 0; kind < 3; kind++)
      if (ring_slowest[kind] >= 0)
        note($sformatf("ring: slowest %s response %0d ring_clk cycles (%s), limit %0d", names[kind],
                       ring_slowest[kind], ring_slowest_access[kind], ring_limit(kind)));
  endfunction

  // Wait for the response of an access to the node, whose header was sent in cycle sent
  task automatic ring_response(input bit write, input logic [11:0] address, input int sent,
                               output logic [31:0] rdata, output bit error, output bit timeout);
    int header_cycle;
    logic [31:0] header;
    bit got_header;
    rdata = 0;
    error = 0;
    timeout = 1;
    got_header = 0;
    header_cycle = 0;
    while (ring_cycle - sent < RING_TIMEOUT && timeout) begin
      if (!got_header && ring_flits.size() > 0) begin
        header = ring_flits.pop_front();
        header_cycle = ring_flit_cycles.pop_front();
        if (header[31] != 1'b1 || header[30] != write || header[28] != 1'b0 || header[27:24] != 4'd0 ||
            header[23:12] != 12'd0 || header[11:0] != address)
          fail($sformatf("ring: %s 0x%03h: bad response header 0x%08h", access_kind(write), address,
                         header));
        ring_time(write, address, header_cycle - sent);
        error = header[29];
        got_header = 1;
        if (write)
          timeout = 0;
      end else if (got_header && ring_flits.size() > 0) begin
        rdata = ring_flits.pop_front();
        if (ring_flit_cycles.pop_front() != header_cycle + 1)
          fail($sformatf("ring: read 0x%03h: data flit not in the cycle after the header", address));
        timeout = 0;
      end
      if (timeout)
        @(negedge ring_clk);
    end
  endtask

  // Ring accesses run in one server process, so that their code exists once.
  // The mode says what the caller expects of the response.
  localparam int RING_RAW = 0;
  localparam int RING_OK = 1;
  localparam int RING_CHECK = 2;
  localparam int RING_ERROR = 3;
  bit ring_request = 0;
  bit ring_request_write;
  logic [11:0] ring_request_address;
  logic [31:0] ring_request_data;
  int ring_request_mode;
  logic [31:0] ring_request_expected;
  string ring_request_label;
  logic [31:0] ring_response_data;
  bit ring_response_error;
  bit ring_response_timeout;

  initial forever begin
    string access;
    int sent;
    wait (ring_request);
    @(negedge ring_clk);
    while (!ring_rst_n || ring_cycle < ring_quiet_until)
      @(negedge ring_clk);

    // report stray flits
    while (ring_flits.size() > 0) begin
      fail($sformatf("ring: unexpected flit 0x%08h before access to 0x%03h", ring_flits[0],
                     ring_request_address));
      void'(ring_flits.pop_front());
      void'(ring_flit_cycles.pop_front());
    end

    sent = ring_cycle;
    ring_send(ring_request_write, 4'd0, ring_request_address, ring_request_data);
    ring_response(ring_request_write, ring_request_address, sent, ring_response_data, ring_response_error,
                  ring_response_timeout);

    // judge the response
    access = $sformatf("%s 0x%03h", access_kind(ring_request_write), ring_request_address);
    if (ring_request_label != "")
      access = {access, ", ", ring_request_label};
    if (ring_request_mode != RING_RAW && ring_response_timeout)
      fail($sformatf("ring: %s got no response", access));
    else if ((ring_request_mode == RING_OK || ring_request_mode == RING_CHECK) && ring_response_error)
      fail($sformatf("ring: %s answered with error", access));
    else if (ring_request_mode == RING_CHECK && ring_response_data !== ring_request_expected)
      fail($sformatf("ring: %s: read 0x%08h, expected 0x%08h", access, ring_response_data,
                     ring_request_expected));
    else if (ring_request_mode == RING_ERROR && !ring_response_error)
      fail($sformatf("ring: %s answered without error", access));
    else if (ring_request_mode == RING_ERROR && !ring_request_write && ring_response_data != 0)
      fail($sformatf("ring: %s: error response carries 0x%08h, not 0", access, ring_response_data));

    // leave a cycle so that a late data flit shows up as stray
    @(negedge ring_clk);
    ring_request = 0;
  end

  task automatic ring_call(input int mode, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [31:0] expected, input string label);
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    ring_request_mode = mode;
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = wdata;
    ring_request_expected = expected;
    ring_request_label = label;
    ring_request = 1;
    wait (!ring_request);
    ring_busy = 0;
    ring_to_clk();
  endtask

  // One access, one outstanding on the ring, outside the quiet window after a ring reset
  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit timeout);
    ring_call(RING_RAW, write, address, wdata, 0, "");
    rdata = ring_response_data;
    error = ring_response_error;
    timeout = ring_response_timeout;
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    ring_call(RING_OK, 0, address, 0, 0, "");
    data = ring_response_data;
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    ring_call(RING_OK, 1, address, data, 0, "");
  endtask

  task automatic ring_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input string why);
    ring_call(RING_ERROR, write, address, data, 0, why);
  endtask

  task automatic ring_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    ring_call(RING_CHECK, 0, address, 0, expected, what);
  endtask

  // ---------------------------------------------------------------
  // Configuration model

  bit cfg_enable = 0;
  logic [31:0] cfg_seed = 0;
  logic [5:0] cfg_max_age = 62;
  logic [15:0] cfg_sweep = 0;
  logic [4:0] cfg_epoch_shift = 12;
  logic [31:0] cfg_window_back = 3600;
  logic [31:0] cfg_window_ahead = 300;
  logic [31:0] now_time = 0;
  logic [127:0] key_model [0:63][0:1];
  bit key_known [0:63][0:1];

  task automatic set_register(input logic [11:0] address, input logic [31:0] value);
    ring_write(address, value);
    case (address)
      REG_CTRL: cfg_enable = value[0];
      REG_SEED: cfg_seed = value;
      REG_MAX_AGE: cfg_max_age = value[5:0];
      REG_SWEEP_INTERVAL: cfg_sweep = value[15:0];
      REG_EPOCH_SHIFT: cfg_epoch_shift = value[4:0];
      REG_WINDOW_BACK: cfg_window_back = value;
      REG_WINDOW_AHEAD: cfg_window_ahead = value;
      default: ;
    endcase
  endtask

  task automatic write_key(input logic [5:0] tenant, input bit slot, input logic [127:0] key);
    for (int i = 0; i < 4; i++)
      ring_write(REG_KEY0 + 12'(i), key[32*i +: 32]);
    ring_write(REG_KEY_WRITE, {23'd0, slot, 2'b00, tenant});
    key_model[tenant][slot] = key;
    key_known[tenant][slot] = 1;
  endtask

  task automatic set_time(input logic [31:0] value);
    @(negedge clk);
    sec_time = value;
    now_time = value;
    wait_cycles(4);
  endtask

  // Configuration registers and core state after a core reset
  function automatic void reset_config_model();
    cfg_enable = 0;
    cfg_seed = 0;
    cfg_max_age = 62;
    cfg_sweep = 0;
    cfg_epoch_shift = 12;
    cfg_window_back = 3600;
    cfg_window_ahead = 300;
  endfunction

  // ---------------------------------------------------------------
  // Allow-list model

  bit listed_model [logic [31:0]];
  bit used_source [logic [31:0]];
  int bucket_fill [logic [10:0]];

  function automatic void clear_list_model();
    listed_model.delete();
    bucket_fill.delete();
  endfunction

  function automatic void list_source(logic [31:0] source);
    logic [10:0] bucket;
    bucket = bucket_of(source, cfg_seed);
    if (!listed_model.exists(source)) begin
      listed_model[source] = 1;
      if (bucket_fill.exists(bucket))
        bucket_fill[bucket] = bucket_fill[bucket] + 1;
      else
        bucket_fill[bucket] = 1;
    end
  endfunction

  function automatic void unlist_source(logic [31:0] source);
    logic [10:0] bucket;
    bucket = bucket_of(source, cfg_seed);
    if (listed_model.exists(source)) begin
      listed_model.delete(source);
      bucket_fill[bucket] = bucket_fill[bucket] - 1;
    end
  endfunction

  // A source never used before, whose bucket has a free way
  function automatic logic [31:0] fresh_source();
    logic [31:0] source;
    logic [10:0] bucket;
    forever begin
      source = $urandom();
      bucket = bucket_of(source, cfg_seed);
      if (!used_source.exists(source) && source != 0 &&
          (!bucket_fill.exists(bucket) || bucket_fill[bucket] < 4)) begin
        used_source[source] = 1;
        return source;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Counters

  string counter_names [0:NUM_COUNTERS-1] = '{"frames_in", "pass_disabled", "pass_host", "pass_listed",
    "reply_tc", "pass_admitted", "reply_badcookie", "inserts", "replacements", "refreshes", "expiries",
    "hash_jobs", "bank_conflicts", "discarded_beats", "sweep_accesses", "sweep_waits"};
  logic [31:0] counter_base [0:NUM_COUNTERS-1];
  int counter_expect [0:NUM_COUNTERS-1];
  int extra_jobs = 0;
  logic [31:0] counter_now [0:NUM_COUNTERS-1];

  task automatic read_counters_body();
    for (int i = 0; i < NUM_COUNTERS; i++)
      ring_read(REG_COUNTERS + 12'(i), counter_now[i]);
  endtask

  task automatic snapshot_body();
    read_counters_body();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter_base[i] = counter_now[i];
      counter_expect[i] = 0;
    end
    extra_jobs = 0;
  endtask

  // Core reset clears the counters
  function automatic void zero_counter_model();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter_base[i] = 0;
      counter_expect[i] = 0;
    end
    extra_jobs = 0;
  endfunction

  task automatic check_counters_body(input int mask, input string when);
    logic [31:0] delta;
    read_counters_body();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      delta = counter_now[i] - counter_base[i];
      if (i == CNT_HASH_JOBS && extra_jobs > 0) begin
        if (mask[i] && (delta < 32'(counter_expect[i]) || delta > 32'(counter_expect[i] + extra_jobs)))
          fail($sformatf("counter %s %s: expected +%0d to +%0d, counted +%0d", counter_names[i], when,
                         counter_expect[i], counter_expect[i] + extra_jobs, delta));
      end else if (mask[i] && delta != 32'(counter_expect[i]))
        fail($sformatf("counter %s %s: expected +%0d, counted +%0d", counter_names[i], when,
                       counter_expect[i], delta));
    end
  endtask

  function automatic int counter_delta(int index);
    return int'(counter_now[index] - counter_base[index]);
  endfunction

  // Sweep counters against the count at the bank pins

  // lookups, hits and inserts that the bench sent, which take the banks' ports
  int port_lookups = 0;
  int port_hits = 0;
  int port_inserts = 0;

  // the window's start: pins, port users and counters, taken with the sweep stopped
  longint window_reads;
  longint window_writes;
  int window_lookups;
  int window_hits;
  int window_inserts;
  logic [31:0] window_counted [0:1];
  logic [31:0] sweep_counted [0:1];

  function automatic longint pin_total(bit writes);
    longint total;
    total = 0;
    for (int b = 0; b < 8; b++)
      total += writes ? fakeram_256x128_pins::total_writes[b] : fakeram_256x128_pins::total_reads[b];
    return total;
  endfunction

  function automatic void start_sweep_window(logic [31:0] accesses, logic [31:0] waits);
    window_reads = pin_total(0);
    window_writes = pin_total(1);
    window_lookups = port_lookups;
    window_hits = port_hits;
    window_inserts = port_inserts;
    window_counted[0] = accesses;
    window_counted[1] = waits;
  endfunction

  // Compare the counters' growth over the window with the pins
  // At SWEEP_INTERVAL 1 a due sweep access waits in every cycle that a lookup or insert reads or writes, and at
  // other intervals that count is only a bound. The sweep is stopped first, so that neither counter moves in the read.
  task automatic check_sweep_counters_body(input bit full_rate, input string when);
    longint lookups;
    longint hits;
    longint inserts;
    longint sweeps;
    longint sweep_writes;
    longint holds;
    logic [31:0] grown [0:1];
    set_register(REG_SWEEP_INTERVAL, 0);
    wait_cycles(4);
    for (int k = 0; k < 2; k++) begin
      ring_read(REG_COUNTERS + 12'(CNT_SWEEP_ACCESSES + k), sweep_counted[k]);
      grown[k] = sweep_counted[k] - window_counted[k];
    end

    // sweep accesses and waits at the pins
    lookups = port_lookups - window_lookups;
    hits = port_hits - window_hits;
    inserts = port_inserts - window_inserts;
    sweeps = pin_total(0) - window_reads - lookups - inserts;
    sweep_writes = pin_total(1) - window_writes - hits - inserts;
    holds = lookups + hits + 2 * inserts;
    sweep_checks++;
    if (sweeps < 0 || sweep_writes < 0 || sweep_writes > sweeps)
      fail($sformatf("sweep %s: %0d sweep reads and %0d sweep writes at the bank pins after %0d lookups, %0d hits and %0d inserts",
                     when, sweeps, sweep_writes, lookups, hits, inserts));

    if (grown[0] != 32'(sweeps)) begin
      sweep_access_errors++;
      fail($sformatf("counter sweep_accesses %s: %0d sweep reads at the bank pins, counted +%0d", when, sweeps,
                     grown[0]));
    end
    if (full_rate && grown[1] != 32'(holds)) begin
      sweep_wait_errors++;
      fail($sformatf("counter sweep_waits %s: %0d lookup and insert port cycles at full rate, counted +%0d", when,
                     holds, grown[1]));
    end else if (!full_rate && grown[1] > 32'(holds)) begin
      sweep_wait_errors++;
      fail($sformatf("counter sweep_waits %s: counted +%0d, more than the %0d lookup and insert port cycles", when,
                     grown[1], holds));
    end
    note($sformatf("sweep counters %s: sweep_accesses +%0d, sweep_waits +%0d; at the pins %0d sweep reads (%0d writing), %0d lookup and insert port cycles",
                   when, grown[0], grown[1], sweeps, sweep_writes, holds));
  endtask

  // ---------------------------------------------------------------
  // Query description and frame builder

  logic [7:0] tx [0:MAX_BEATS*32-1];
  int tx_len;
  int tx_keep_beat = -1;
  logic [31:0] tx_keep_value;
  int frame_number = 0;

  logic [47:0] q_dst_mac;
  logic [47:0] q_src_mac;
  logic [15:0] q_ethertype;
  logic [7:0] q_ver_ihl;
  logic [7:0] q_tos;
  logic [15:0] q_ip_id;
  logic [15:0] q_frag;
  logic [7:0] q_ttl;
  logic [7:0] q_proto;
  logic [31:0] q_src_ip;
  logic [31:0] q_dst_ip;
  logic [15:0] q_sport;
  logic [15:0] q_dport;
  logic [15:0] q_dns_id;
  logic [7:0] q_flags_hi;
  logic [7:0] q_flags_lo;
  logic [15:0] q_qdcount;
  logic [15:0] q_ancount;
  logic [15:0] q_nscount;
  int q_arcount;
  logic [7:0] q_name [0:511];
  int q_name_len;
  logic [15:0] q_qtype;
  logic [15:0] q_qclass;
  bit q_has_opt;
  bit q_opt_named;
  logic [15:0] q_opt_type;
  logic [15:0] q_opt_class;
  logic [31:0] q_opt_ttl;
  int q_rdlen_delta;
  int q_pad_before;
  int q_pad_after;
  int q_cookie_len;
  int q_cookie_count;
  int q_option_overrun;
  logic [63:0] q_client;
  logic [7:0] q_version;
  logic [23:0] q_reserved;
  logic [31:0] q_stamp;
  logic [63:0] q_hash;
  int q_trailing;
  int q_eth_pad;
  int q_ip_len_delta;
  int q_udp_len_delta;
  int q_cut;
  logic [5:0] q_tenant;
  bit q_host;
  string q_label;
  int q_qend;

  // Fill q_name with labels of random length, total bytes including the root
  function automatic void random_name_body(int total);
    int remaining;
    int label;
    int position;
    position = 0;
    remaining = total - 1;
    while (remaining > 0) begin
      if (remaining <= 64)
        label = remaining - 1;
      else
        label = $urandom_range(1, (remaining - 3 < 63) ? remaining - 3 : 63);
      q_name[position] = 8'(label);
      position++;
      for (int i = 0; i < label; i++) begin
        q_name[position] = 8'($urandom_range(97, 122));
        position++;
      end
      remaining = remaining - label - 1;
    end
    q_name[position] = 0;
    q_name_len = total;
  endfunction

  // A well-formed query with a client cookie only, fresh source, random payload
  function automatic void default_query_body(logic [5:0] tenant);
    q_dst_mac = {$urandom(), $urandom()};
    q_src_mac = {$urandom(), $urandom()};
    q_ethertype = 16'h0800;
    q_ver_ihl = 8'h45;
    q_tos = 8'($urandom());
    q_ip_id = 16'($urandom());
    q_frag = $urandom_range(1) ? 16'h4000 : 16'h0000;
    q_ttl = 8'($urandom_range(1, 255));
    q_proto = 17;
    q_src_ip = fresh_source();
    q_dst_ip = $urandom();
    q_sport = 16'($urandom_range(1024, 65535));
    q_dport = 53;
    q_dns_id = 16'($urandom());
    q_flags_hi = 8'($urandom_range(1));
    q_flags_lo = 8'($urandom_range(3) << 4);
    q_qdcount = 1;
    q_ancount = 0;
    q_nscount = 0;
    q_arcount = -1;
    random_name_body(1);
    q_qtype = 16'($urandom_range(1, 255));
    q_qclass = 1;
    q_has_opt = 1;
    q_opt_named = 0;
    q_opt_type = 41;
    q_opt_class = 16'($urandom_range(512, 4096));
    q_opt_ttl = {16'h0000, 1'($urandom()), 15'h0};
    q_rdlen_delta = 0;
    q_pad_before = -1;
    q_pad_after = -1;
    q_cookie_len = 8;
    q_cookie_count = 1;
    q_option_overrun = 0;
    q_client = {$urandom(), $urandom()};
    q_version = 1;
    q_reserved = 0;
    q_stamp = now_time;
    q_hash = {$urandom(), $urandom()};
    q_trailing = 0;
    q_eth_pad = 0;
    q_ip_len_delta = 0;
    q_udp_len_delta = 0;
    q_cut = -1;
    q_tenant = tenant;
    q_host = 0;
    q_label = "client cookie query";
    tx_keep_beat = -1;
  endfunction

  // Server cookie for the query's source with the key of its epoch
  function automatic void sign_cookie_body(logic [31:0] stamp);
    logic [31:0] epoch;
    q_cookie_len = 24;
    q_version = 1;
    q_stamp = stamp;
    epoch = stamp >> cfg_epoch_shift;
    q_hash = cookie_hash(key_model[q_tenant][epoch[0]], q_client, q_version, q_reserved, q_stamp, q_src_ip);
  endfunction

  function automatic logic [7:0] cookie_byte(int index);
    if (index < 8)
      return q_client[63 - 8*index -: 8];
    if (index == 8)
      return q_version;
    if (index < 12)
      return q_reserved[23 - 8*(index - 9) -: 8];
    if (index < 16)
      return q_stamp[31 - 8*(index - 12) -: 8];
    if (index < 24)
      return q_hash[63 - 8*(index - 16) -: 8];
    return 8'(8'h5a ^ index);
  endfunction

  function automatic void put16(int offset, logic [15:0] value);
    tx[offset] = value[15:8];
    tx[offset + 1] = value[7:0];
  endfunction

  function automatic void put32(int offset, logic [31:0] value);
    for (int i = 0; i < 4; i++)
      tx[offset + i] = value[31 - 8*i -: 8];
  endfunction

  function automatic void build_query();
    int p;
    int rdata_start;
    int rdlen_at;
    int dns_len;
    int udp_len;
    logic [15:0] sum;

    // ethernet
    for (int i = 0; i < 6; i++) begin
      tx[i] = q_dst_mac[47 - 8*i -: 8];
      tx[6 + i] = q_src_mac[47 - 8*i -: 8];
    end
    put16(12, q_ethertype);

    // question
    p = 54;
    for (int i = 0; i < q_name_len; i++)
      tx[p + i] = q_name[i];
    p = p + q_name_len;
    put16(p, q_qtype);
    put16(p + 2, q_qclass);
    p = p + 4;
    q_qend = p;

    // OPT record and its options
    rdlen_at = 0;
    rdata_start = 0;
    if (q_has_opt) begin
      if (q_opt_named) begin
        tx[p] = 1;
        tx[p + 1] = "a";
        tx[p + 2] = 0;
        p = p + 3;
      end else begin
        tx[p] = 0;
        p = p + 1;
      end
      put16(p, q_opt_type);
      put16(p + 2, q_opt_class);
      put32(p + 4, q_opt_ttl);
      rdlen_at = p + 8;
      p = p + 10;
      rdata_start = p;
      if (q_pad_before >= 0) begin
        put16(p, 12);
        put16(p + 2, 16'(q_pad_before));
        p = p + 4;
        for (int i = 0; i < q_pad_before; i++)
          tx[p + i] = 0;
        p = p + q_pad_before;
      end
      if (q_cookie_len >= 0)
        for (int c = 0; c < q_cookie_count; c++) begin
          put16(p, 10);
          put16(p + 2, 16'(q_cookie_len + q_option_overrun));
          p = p + 4;
          for (int i = 0; i < q_cookie_len; i++)
            tx[p + i] = cookie_byte(i);
          p = p + q_cookie_len;
        end
      if (q_pad_after >= 0) begin
        put16(p, 12);
        put16(p + 2, 16'(q_pad_after));
        p = p + 4;
        for (int i = 0; i < q_pad_after; i++)
          tx[p + i] = 0;
        p = p + q_pad_after;
      end
      put16(rdlen_at, 16'(p - rdata_start + q_rdlen_delta));
    end
    for (int i = 0; i < q_trailing; i++)
      tx[p + i] = 8'($urandom());
    p = p + q_trailing;
    if (q_cut > 0)
      p = q_cut;
    dns_len = p - 42;
    udp_len = 8 + dns_len;

    // DNS header
    put16(42, q_dns_id);
    tx[44] = q_flags_hi;
    tx[45] = q_flags_lo;
    put16(46, q_qdcount);
    put16(48, q_ancount);
    put16(50, q_nscount);
    put16(52, (q_arcount >= 0) ? 16'(q_arcount) : (q_has_opt ? 16'd1 : 16'd0));

    // IPv4 header
    tx[14] = q_ver_ihl;
    tx[15] = q_tos;
    put16(16, 16'(20 + udp_len + q_ip_len_delta));
    put16(18, q_ip_id);
    put16(20, q_frag);
    tx[22] = q_ttl;
    tx[23] = q_proto;
    put16(24, 0);
    put32(26, q_src_ip);
    put32(30, q_dst_ip);
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum = csum_add(sum, {tx[i], tx[i + 1]});
    put16(24, ~sum);

    // UDP header and checksum over the pseudo-header
    put16(34, q_sport);
    put16(36, q_dport);
    put16(38, 16'(udp_len + q_udp_len_delta));
    put16(40, 0);
    sum = 0;
    for (int i = 26; i < 34; i += 2)
      sum = csum_add(sum, {tx[i], tx[i + 1]});
    sum = csum_add(sum, 16'd17);
    sum = csum_add(sum, 16'(udp_len));
    for (int i = 34; i < 34 + udp_len; i += 2)
      sum = csum_add(sum, {tx[i], (i + 1 < 34 + udp_len) ? tx[i + 1] : 8'h00});
    sum = ~sum;
    put16(40, (sum == 0) ? 16'hffff : sum);

    // padding after the IP packet
    for (int i = 0; i < q_eth_pad; i++)
      tx[p + i] = 8'($urandom());
    tx_len = p + q_eth_pad;
  endfunction

  // ---------------------------------------------------------------
  // Expected outcome of the described query

  logic [7:0] rep [0:1023];
  int rep_len;
  int v_stream;
  logic [7:0] v_user;
  int v_jobs;
  int v_jobs_max;
  int v_counter;
  bit v_insert;
  string v_label;

  function automatic void rput16(int offset, logic [15:0] value);
    rep[offset] = value[15:8];
    rep[offset + 1] = value[7:0];
  endfunction

  // Reply of the spec: TC (bad_cookie 0) or BADCOOKIE with the given T and hash
  function automatic void build_reply(bit bad_cookie, logic [31:0] stamp, logic [63:0] hash);
    int question_len;
    int dns_len;
    int o;
    bit with_opt;
    logic [15:0] sum;
    with_opt = bad_cookie || q_has_opt;
    question_len = q_qend - 54;
    dns_len = 12 + question_len + (with_opt ? (bad_cookie ? 39 : 11) : 0);

    for (int i = 0; i < 6; i++) begin
      rep[i] = tx[6 + i];
      rep[6 + i] = tx[i];
    end
    rput16(12, 16'h0800);

    rep[14] = 8'h45;
    rep[15] = tx[15];
    rput16(16, 16'(28 + dns_len));
    rep[18] = tx[18];
    rep[19] = tx[19];
    rep[20] = tx[20];
    rep[21] = tx[21];
    rep[22] = 64;
    rep[23] = 17;
    rput16(24, 0);
    for (int i = 0; i < 4; i++) begin
      rep[26 + i] = tx[30 + i];
      rep[30 + i] = tx[26 + i];
    end
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum = csum_add(sum, {rep[i], rep[i + 1]});
    rput16(24, ~sum);

    rep[34] = tx[36];
    rep[35] = tx[37];
    rep[36] = tx[34];
    rep[37] = tx[35];
    rput16(38, 16'(8 + dns_len));
    rput16(40, 0);

    rep[42] = tx[42];
    rep[43] = tx[43];
    rep[44] = 8'h80 | (tx[44] & 8'h78) | (bad_cookie ? 8'h00 : 8'h02) | (tx[44] & 8'h01);
    rep[45] = (tx[45] & 8'h10) | (bad_cookie ? 8'h07 : 8'h00);
    rput16(46, 1);
    rput16(48, 0);
    rput16(50, 0);
    rput16(52, with_opt ? 16'd1 : 16'd0);
    for (int i = 54; i < q_qend; i++)
      rep[i] = tx[i];

    o = q_qend;
    if (with_opt) begin
      rep[o] = 0;
      rput16(o + 1, 16'h0029);
      rput16(o + 3, 16'h04d0);
      rep[o + 5] = bad_cookie ? 8'd1 : 8'd0;
      rep[o + 6] = 0;
      rput16(o + 7, 0);
      rput16(o + 9, bad_cookie ? 16'd28 : 16'd0);
      o = o + 11;
      if (bad_cookie) begin
        rput16(o, 16'h000a);
        rput16(o + 2, 16'h0018);
        for (int i = 0; i < 8; i++)
          rep[o + 4 + i] = q_client[63 - 8*i -: 8];
        rep[o + 12] = 1;
        rep[o + 13] = 0;
        rep[o + 14] = 0;
        rep[o + 15] = 0;
        for (int i = 0; i < 4; i++)
          rep[o + 16 + i] = stamp[31 - 8*i -: 8];
        for (int i = 0; i < 8; i++)
          rep[o + 20 + i] = hash[63 - 8*i -: 8];
        o = o + 28;
      end
    end
    rep_len = o;

    sum = 0;
    for (int i = 26; i < 34; i += 2)
      sum = csum_add(sum, {rep[i], rep[i + 1]});
    sum = csum_add(sum, 16'd17);
    sum = csum_add(sum, 16'(8 + dns_len));
    for (int i = 34; i < rep_len; i += 2)
      sum = csum_add(sum, {rep[i], (i + 1 < rep_len) ? rep[i + 1] : 8'h00});
    sum = ~sum;
    rput16(40, (sum == 0) ? 16'hffff : sum);
  endfunction

  function automatic void fresh_reply();
    logic [31:0] epoch;
    logic [63:0] hash;
    epoch = now_time >> cfg_epoch_shift;
    hash = cookie_hash(key_model[q_tenant][epoch[0]], q_client, 8'd1, 24'd0, now_time, q_src_ip);
    build_reply(1, now_time, hash);
  endfunction

  // Verdict of the specification for the described query
  function automatic void decide();
    longint distance;
    logic [31:0] stamp_epoch;
    logic [31:0] now_epoch;
    bit window_ok;
    bit epoch_ok;
    logic [63:0] verify;
    v_insert = 0;
    v_jobs = 0;
    v_jobs_max = 0;
    v_stream = STREAM_PASS;
    if (!cfg_enable) begin
      v_user = {2'b00, q_tenant};
      v_counter = CNT_PASS_DISABLED;
      v_label = "pass disabled";
    end else if (q_host) begin
      v_user = {2'b01, q_tenant};
      v_counter = CNT_PASS_HOST;
      v_label = "pass host";
    end else if (listed_model.exists(q_src_ip)) begin
      v_user = {2'b00, q_tenant};
      v_counter = CNT_PASS_LISTED;
      v_label = "pass listed";
    end else if (q_cookie_len < 0) begin
      v_stream = STREAM_REPLY;
      v_user = {2'b00, q_tenant};
      v_counter = CNT_REPLY_TC;
      v_label = "TC reply";
      build_reply(0, 0, 0);
    end else if (!(q_cookie_len == 24 && q_version == 1)) begin
      v_stream = STREAM_REPLY;
      v_user = {2'b00, q_tenant};
      v_counter = CNT_REPLY_BADCOOKIE;
      v_label = "BADCOOKIE reply";
      v_jobs = 1;
      v_jobs_max = 1;
      if (!key_known[q_tenant][0] || !key_known[q_tenant][1])
        fail($sformatf("bench: tenant %0d has no key", q_tenant));
      fresh_reply();
    end else begin
      distance = longint'($signed(q_stamp - now_time));
      window_ok = distance >= -longint'(cfg_window_back) && distance <= longint'(cfg_window_ahead);
      stamp_epoch = q_stamp >> cfg_epoch_shift;
      now_epoch = now_time >> cfg_epoch_shift;
      epoch_ok = stamp_epoch == now_epoch || stamp_epoch == ((now_epoch - 1) & (32'hffff_ffff >> cfg_epoch_shift));
      verify = cookie_hash(key_model[q_tenant][stamp_epoch[0]], q_client, q_version, q_reserved, q_stamp,
                           q_src_ip);
      if (window_ok && epoch_ok && verify == q_hash) begin
        v_user = {2'b10, q_tenant};
        v_counter = CNT_PASS_ADMITTED;
        v_label = "pass admitted";
        v_jobs = 1;
        // a verification hash that can serve as the fresh one needs no second job
        v_jobs_max = (q_stamp == now_time && q_reserved == 0) ? 1 : 2;
        v_insert = 1;
      end else begin
        v_stream = STREAM_REPLY;
        v_user = {2'b00, q_tenant};
        v_counter = CNT_REPLY_BADCOOKIE;
        v_label = "BADCOOKIE reply (server cookie failed)";
        if (!window_ok || !epoch_ok)
          v_jobs = 1;
        else if (q_stamp == now_time && q_reserved == 0)
          v_jobs = 1;
        else
          v_jobs = 2;
        v_jobs_max = (window_ok && epoch_ok && !(q_stamp == now_time && q_reserved == 0)) ? 2 : 1;
        fresh_reply();
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Expected east frames, in arrival order

  logic [255:0] exp_data [0:NSLOT-1][0:MAX_BEATS-1];
  logic [31:0] exp_keep [0:NSLOT-1][0:MAX_BEATS-1];
  int exp_beats [0:NSLOT-1];
  int exp_stream [0:NSLOT-1];
  logic [7:0] exp_user [0:NSLOT-1];
  int exp_frame [0:NSLOT-1];
  string exp_label [0:NSLOT-1];
  int exp_qend [0:NSLOT-1];
  bit exp_done [0:NSLOT-1];
  bit exp_sparse [0:NSLOT-1];
  bit exp_alt [0:NSLOT-1];
  logic [7:0] exp_user_alt [0:NSLOT-1];
  bit next_alt = 0;
  logic [7:0] next_user_alt;
  bit frame_alt_seen [int];
  int exp_head = 0;
  int exp_tail = 0;
  int exp_next_start = 0;

  int frame_last_in [int];
  int frame_first_out [int];
  int frame_end_out [int];
  int frames_received = 0;

  function automatic int pending_frames();
    return exp_tail - exp_head;
  endfunction

  function automatic void flush_expected();
    exp_head = exp_tail;
    exp_next_start = exp_tail;
  endfunction

  // Queue the outcome of the frame in tx (pass) or rep (reply)
  function automatic void push_expected(int stream, logic [7:0] user, string label);
    int slot;
    int length;
    int beats;
    slot = exp_tail % NSLOT;
    length = (stream == STREAM_PASS) ? tx_len : rep_len;
    beats = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      exp_data[slot][b] = 0;
      exp_keep[slot][b] = 0;
      for (int i = 0; i < 32; i++)
        if (b * 32 + i < length) begin
          exp_data[slot][b][8*i +: 8] = (stream == STREAM_PASS) ? tx[b*32 + i] : rep[b*32 + i];
          exp_keep[slot][b][i] = 1;
        end
      if (stream == STREAM_PASS && b == tx_keep_beat)
        exp_keep[slot][b] = tx_keep_value;
    end
    exp_beats[slot] = beats;
    exp_stream[slot] = stream;
    exp_user[slot] = user;
    exp_frame[slot] = frame_number;
    exp_label[slot] = label;
    exp_qend[slot] = q_qend;
    exp_done[slot] = 0;
    exp_sparse[slot] = (stream == STREAM_PASS && tx_keep_beat >= 0);
    exp_alt[slot] = next_alt;
    exp_user_alt[slot] = next_user_alt;
    next_alt = 0;
    exp_tail++;
  endfunction

  // Name of the header field at a byte offset of an east frame
  function automatic string field_name(int offset, int qend);
    int o;
    if (offset < 6) return "ethernet destination";
    if (offset < 12) return "ethernet source";
    if (offset < 14) return "ethertype";
    if (offset == 14) return "IPv4 version/IHL";
    if (offset == 15) return "IPv4 TOS";
    if (offset < 18) return "IPv4 total length";
    if (offset < 20) return "IPv4 ID";
    if (offset < 22) return "IPv4 flags/offset";
    if (offset == 22) return "IPv4 TTL";
    if (offset == 23) return "IPv4 protocol";
    if (offset < 26) return "IPv4 header checksum";
    if (offset < 30) return "IPv4 source";
    if (offset < 34) return "IPv4 destination";
    if (offset < 36) return "UDP source port";
    if (offset < 38) return "UDP destination port";
    if (offset < 40) return "UDP length";
    if (offset < 42) return "UDP checksum";
    if (offset < 44) return "DNS ID";
    if (offset < 46) return "DNS flags";
    if (offset < 48) return "QDCOUNT";
    if (offset < 50) return "ANCOUNT";
    if (offset < 52) return "NSCOUNT";
    if (offset < 54) return "ARCOUNT";
    if (offset < qend - 4) return "question name";
    if (offset < qend - 2) return "QTYPE";
    if (offset < qend) return "QCLASS";
    o = offset - qend;
    if (o == 0) return "OPT name";
    if (o < 3) return "OPT type";
    if (o < 5) return "OPT class";
    if (o == 5) return "OPT extended RCODE";
    if (o == 6) return "OPT version";
    if (o < 9) return "OPT flags";
    if (o < 11) return "OPT RDLEN";
    if (o < 13) return "option code";
    if (o < 15) return "option length";
    if (o < 23) return "client cookie";
    if (o == 23) return "cookie version";
    if (o < 27) return "cookie reserved";
    if (o < 31) return "cookie timestamp";
    if (o < 39) return "cookie hash";
    return "bytes after the OPT record";
  endfunction

  // ---------------------------------------------------------------
  // East receivers

  int ready_percent [0:1] = '{100, 100};
  bit rx_active [0:1];
  int rx_seq [0:1];
  int rx_beat [0:1];
  bit rx_bad [0:1];
  int rx_first_valid [0:1] = '{-1, -1};
  bit hold_valid [0:1];
  logic [255:0] hold_data [0:1];
  logic [31:0] hold_keep [0:1];
  logic hold_last [0:1];
  logic [7:0] hold_user [0:1];
  int stray_frames = 0;
  bit case_mode = 0;
  int stream_count = 2;

  function automatic string stream_name(int stream);
    string name;
    if (stream == STREAM_PASS)
      name = "pass";
    else
      name = "reply";
    return name;
  endfunction

  function automatic void take_beat(int stream, logic [255:0] data, logic [31:0] keep, logic last,
                                    logic [7:0] user);
    int seq;
    int slot;
    int b;
    string where;
    if (!rx_active[stream]) begin
      rx_active[stream] = 1;
      rx_beat[stream] = 0;
      rx_bad[stream] = 0;
      if (exp_next_start == exp_tail) begin
        fail($sformatf("%s stream: frame with no frame expected (tuser 0x%02h)", stream_name(stream), user));
        rx_seq[stream] = -1;
        stray_frames++;
      end else begin
        seq = exp_next_start % NSLOT;
        if (exp_stream[seq] != stream) begin
          fail($sformatf("frame %0d (%s): expected on the %s stream, but the %s stream started a frame first",
                         exp_frame[seq], exp_label[seq], stream_name(exp_stream[seq]), stream_name(stream)));
          rx_seq[stream] = -1;
        end else begin
          rx_seq[stream] = exp_next_start;
          exp_next_start++;
          frame_first_out[exp_frame[seq]] = (rx_first_valid[stream] >= 0) ? rx_first_valid[stream] : cycle;
        end
      end
    end

    // compare the beat
    if (rx_seq[stream] >= 0 && !rx_bad[stream]) begin
      slot = rx_seq[stream] % NSLOT;
      b = rx_beat[stream];
      where = $sformatf("frame %0d (%s) %s beat %0d", exp_frame[slot], exp_label[slot], stream_name(stream), b);
      if (b >= exp_beats[slot]) begin
        fail($sformatf("%s: frame longer than the expected %0d beats", where, exp_beats[slot]));
        rx_bad[stream] = 1;
      end else begin
        // a sparse frame is checked on its data and beat count only
        if (!exp_sparse[slot] && keep !== exp_keep[slot][b]) begin
          fail($sformatf("%s: tkeep 0x%08h, expected 0x%08h", where, keep, exp_keep[slot][b]));
          rx_bad[stream] = 1;
        end else
          for (int i = 0; i < 32; i++)
            if (!rx_bad[stream] && exp_keep[slot][b][i] && data[8*i +: 8] !== exp_data[slot][b][8*i +: 8]) begin
              fail($sformatf("%s: byte %0d (%s) 0x%02h, expected 0x%02h", where, b*32 + i,
                             field_name(b*32 + i, exp_qend[slot]), data[8*i +: 8], exp_data[slot][b][8*i +: 8]));
              rx_bad[stream] = 1;
            end
        if (!rx_bad[stream] && last !== (b == exp_beats[slot] - 1)) begin
          fail($sformatf("%s: tlast %0d, frame has %0d beats", where, last, exp_beats[slot]));
          rx_bad[stream] = 1;
        end
        // a frame whose outcome the rules leave open may carry the other tuser
        if (!rx_bad[stream] && stream == STREAM_PASS && exp_alt[slot] && user === exp_user_alt[slot] &&
            user !== exp_user[slot])
          frame_alt_seen[exp_frame[slot]] = 1;
        else if (!rx_bad[stream] && stream == STREAM_PASS && user !== exp_user[slot]) begin
          fail($sformatf("%s: tuser {admitted, host, tenant} 0x%02h, expected 0x%02h", where, user, exp_user[slot]));
          rx_bad[stream] = 1;
        end
        if (!rx_bad[stream] && stream == STREAM_REPLY && user[5:0] !== exp_user[slot][5:0]) begin
          fail($sformatf("%s: tuser (tenant) %0d, expected %0d", where, user[5:0], exp_user[slot][5:0]));
          rx_bad[stream] = 1;
        end
      end
    end
    rx_beat[stream]++;

    // close the frame
    if (last) begin
      rx_active[stream] = 0;
      rx_first_valid[stream] = -1;
      frames_received++;
      if (rx_seq[stream] >= 0) begin
        slot = rx_seq[stream] % NSLOT;
        if (!rx_bad[stream] && rx_beat[stream] != exp_beats[slot])
          fail($sformatf("frame %0d (%s): %0d beats on the %s stream, expected %0d", exp_frame[slot],
                         exp_label[slot], rx_beat[stream], stream_name(stream), exp_beats[slot]));
        exp_done[slot] = 1;
        frame_end_out[exp_frame[slot]] = cycle;
        while (exp_head < exp_next_start && exp_done[exp_head % NSLOT])
          exp_head++;
      end
    end
  endfunction

  // One stream's cycle: hold check, ready, transfer
  function automatic void watch_stream(int stream, logic valid, logic [255:0] data, logic [31:0] keep,
                                       logic last, logic [7:0] user, logic ready);
    if (hold_valid[stream] && (!valid || data !== hold_data[stream] || keep !== hold_keep[stream] ||
                               last !== hold_last[stream] || user !== hold_user[stream]))
      fail($sformatf("%s stream: beat changed or withdrawn while tready was low", stream_name(stream)));
    hold_valid[stream] = valid && !ready;
    hold_data[stream] = data;
    hold_keep[stream] = keep;
    hold_last[stream] = last;
    hold_user[stream] = user;
    if (valid && !rx_active[stream] && rx_first_valid[stream] < 0)
      rx_first_valid[stream] = cycle;
    if (valid && ready && case_mode) begin
      case_beat(stream, data, keep, last, user);
      if (last)
        frames_received++;
    end else if (valid && ready)
      take_beat(stream, data, keep, last, user);
  endfunction

  // East receivers share rst_n with the guard: not ready and emptied in reset.
  // The test mode check drives tready and takes beats itself while it runs.
  bit receivers_paused = 0;

  always @(negedge clk) if (!receivers_paused) begin
    logic ready [0:1];
    int first;
    int stream;
    ready[0] = rst_n && (ready_percent[0] >= 100 || $urandom_range(99) < ready_percent[0]);
    ready[1] = rst_n && (ready_percent[1] >= 100 || $urandom_range(99) < ready_percent[1]);
    pass_axis_tready = ready[0];
    reply_axis_tready = ready[1];
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        rx_active[s] = 0;
        rx_first_valid[s] = -1;
        hold_valid[s] = 0;
      end
    end else begin
      // when both streams start a frame in one cycle, take the older frame first
      first = STREAM_PASS;
      if (pass_axis_tvalid && reply_axis_tvalid && !rx_active[0] && !rx_active[1] &&
          exp_next_start != exp_tail && exp_stream[exp_next_start % NSLOT] == STREAM_REPLY)
        first = STREAM_REPLY;
      // a loop bound that is not a constant keeps one copy of the receiver code
      for (int k = 0; k < stream_count; k++) begin
        stream = (k == 0) ? first : 1 - first;
        watch_stream(stream, (stream == STREAM_PASS) ? pass_axis_tvalid : reply_axis_tvalid,
                     (stream == STREAM_PASS) ? pass_axis_tdata : reply_axis_tdata,
                     (stream == STREAM_PASS) ? pass_axis_tkeep : reply_axis_tkeep,
                     (stream == STREAM_PASS) ? pass_axis_tlast : reply_axis_tlast,
                     (stream == STREAM_PASS) ? pass_axis_tuser : {2'b00, reply_axis_tuser}, ready[stream]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Ingress driver

  int gap_percent = 0;
  int last_accept_cycle = 0;
  int beats_accepted = 0;
  int beats_since_reset = 0;

  // Present one beat from the current negedge until it is taken
  task automatic put_beat(input logic [255:0] data, input logic [31:0] keep, input logic last,
                          input logic [5:0] tenant);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tuser = tenant;
    s_axis_tvalid = 1;
    while (!s_axis_tready)
      @(negedge clk);
    last_accept_cycle = cycle;
    beats_accepted++;
    if (rst_n && cycle > reset_rise_cycle)
      beats_since_reset++;
    @(negedge clk);
    s_axis_tvalid = 0;
  endtask

  // Send tx as beats, with random idle cycles when gap_percent is set.
  // With send_beat_limit set, stop after that many beats and leave the frame open.
  int send_beat_limit = -1;
  int tx_next_beat = 0;
  logic [5:0] tx_tenant;

  task automatic send_tx(input logic [5:0] tenant);
    tx_next_beat = 0;
    tx_tenant = tenant;
    send_tx_beats();
  endtask

  task automatic send_tx_beats();
    int beats;
    int stop;
    logic [255:0] data;
    logic [31:0] keep;
    beats = (tx_len + 31) / 32;
    stop = (send_beat_limit >= 0 && send_beat_limit < beats) ? send_beat_limit : beats;
    send_beat_limit = -1;
    while (tx_next_beat < stop) begin
      int b;
      b = tx_next_beat;
      tx_next_beat++;
      while (gap_percent > 0 && $urandom_range(99) < gap_percent)
        @(negedge clk);
      data = 0;
      keep = 0;
      for (int i = 0; i < 32; i++)
        if (b * 32 + i < tx_len) begin
          data[8*i +: 8] = tx[b*32 + i];
          keep[i] = 1;
        end
      if (b == tx_keep_beat)
        keep = tx_keep_value;
      put_beat(data, keep, b == beats - 1, tx_tenant);
    end
    if (tx_next_beat == beats)
      frame_last_in[frame_number] = last_accept_cycle;
  endtask

  // Keep the scoreboard within its slots
  task automatic wait_for_slot();
    while (pending_frames() >= NSLOT - 2)
      @(negedge clk);
  endtask

  // Queries are built, predicted and sent by one server process, so that their code exists once
  bit send_request = 0;

  bit send_discard = 0;

  initial forever begin
    wait (send_request);
    build_query();
    if (send_discard) begin
      frame_number++;
      send_tx(q_tenant);
      send_request = 0;
      continue;
    end
    decide();
    wait_for_slot();
    frame_number++;
    push_expected(v_stream, v_user, $sformatf("%s, %s", q_label, v_label));
    counter_expect[CNT_FRAMES_IN]++;
    counter_expect[v_counter]++;
    counter_expect[CNT_HASH_JOBS] += v_jobs;
    extra_jobs += v_jobs_max - v_jobs;
    if (v_insert) begin
      counter_expect[CNT_INSERTS]++;
      list_source(q_src_ip);
    end
    if (v_counter == CNT_PASS_LISTED || v_counter == CNT_REPLY_TC || v_counter == CNT_REPLY_BADCOOKIE ||
        v_counter == CNT_PASS_ADMITTED)
      port_lookups++;
    if (v_counter == CNT_PASS_LISTED)
      port_hits++;
    if (v_insert)
      port_inserts++;
    send_tx(q_tenant);
    send_request = 0;
  end

  // Build, predict, queue and send the described query
  task automatic send_query();
    send_request = 1;
    wait (!send_request);
  endtask


  task automatic wait_drain_body(input int limit, input string what);
    int start;
    start = cycle;
    while (pending_frames() > 0 && cycle - start < limit)
      @(negedge clk);
    if (pending_frames() > 0)
      fail($sformatf("%s: frame %0d (%s) not delivered within %0d cycles", what,
                     exp_frame[exp_head % NSLOT], exp_label[exp_head % NSLOT], limit));
    flush_expected();
  endtask

  // ---------------------------------------------------------------
  // Reset sequencing and checks on ingress ready


  always @(negedge clk) begin
    if (!rst_n && cycle - reset_fall_cycle >= RESET_SYNC_STAGES + 1 && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d cycles after rst_n fell", cycle - reset_fall_cycle));
    if (rst_n && cycle - reset_rise_cycle < CLEAR_CYCLES && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d cycles after rst_n rose, during the clear",
                     cycle - reset_rise_cycle));
    if (check_east_quiet && !rst_n && cycle - reset_fall_cycle >= RESET_SYNC_STAGES + 2 &&
        (pass_axis_tvalid || reply_axis_tvalid))
      fail($sformatf("east tvalid high %0d cycles into a core reset", cycle - reset_fall_cycle));
  end

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    reset_fall_cycle = cycle;
    core_in_reset = 1;
    flush_expected();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    reset_rise_cycle = cycle;
    beats_since_reset = 0;
    core_in_reset = 0;
    reset_config_model();
    clear_list_model();
    zero_counter_model();
    start_sweep_window(0, 0);
  endtask

  task automatic wait_ready_body(input int limit, input string what);
    int start;
    start = cycle;
    while (!s_axis_tready && cycle - start < limit)
      @(negedge clk);
    if (!s_axis_tready)
      fail($sformatf("%s: s_axis_tready still low after %0d cycles", what, limit));
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_quiet_until = ring_cycle + RING_QUIET_CYCLES;
    ring_flits.delete();
    ring_flit_cycles.delete();
  endtask

  // A one-beat frame that satisfies the discard after a core reset
  task automatic send_reset_filler_body();
    for (int i = 0; i < 64; i++)
      tx[i] = 8'($urandom());
    tx_len = 32;
    tx_keep_beat = -1;
    frame_number++;
    send_tx(0);
    counter_expect[CNT_DISCARDED_BEATS]++;
  endtask

  // ---------------------------------------------------------------
  // Common set-up

  logic [5:0] tenants [0:5] = '{6'd0, 6'd5, 6'd18, 6'd33, 6'd47, 6'd63};

  function automatic logic [5:0] random_tenant();
    return tenants[$urandom_range(5)];
  endfunction

  // Power on with the core reset released first
  // Both resets are held for the least that the port table allows, four cycles of their clocks, so the core leaves
  // reset at about 7 ns, before the ring reset reaches the node at 14 ns. The core must start nothing on the node's
  // undefined request meanwhile.
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    reset_fall_cycle = cycle;
    core_in_reset = 1;
    set_time(32'h6543_2800);
    fork
      begin
        wait_cycles(3);
        core_reset_release();
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1;
        ring_quiet_until = ring_cycle + RING_QUIET_CYCLES;
        ring_flits.delete();
        ring_flit_cycles.delete();
      end
    join
    wait_ready_body(CLEAR_CYCLES + 100, "power-on clear");
    send_reset_filler_body();
    ring_write_seen_cut();
  endtask

  // Cut a write by a ring reset that the core sees before the write's request
  // The reset falls with the end of the data flit, the core sees it within three clk cycles, and the node raises its
  // request about 8 ns later and takes the reset about 6 ns after that. A core that stays ready would make the write in
  // between, so WINDOW_AHEAD must still read its reset value.
  task automatic ring_write_seen_cut();
    ring_abandoned_access(1, REG_WINDOW_AHEAD, 32'd301, 0);
    ring_check(REG_WINDOW_AHEAD, 32'd300, "WINDOW_AHEAD after a write that the core saw cut by a ring reset");
  endtask

  task automatic load_keys();
    for (int t = 0; t < 6; t++)
      for (int slot = 0; slot < 2; slot++)
        write_key(tenants[t], slot[0], {$urandom(), $urandom(), $urandom(), $urandom()});
  endtask

  task automatic set_up_guard();
    power_on();
    ring_check(REG_ID, ID_VALUE, "ID");
    load_keys();
    set_register(REG_CTRL, 1);
  endtask

  // A T inside the window whose epoch is the current or the previous one
  function automatic logic [31:0] good_stamp();
    logic [31:0] stamp;
    logic [31:0] now_epoch;
    logic [31:0] stamp_epoch;
    now_epoch = now_time >> cfg_epoch_shift;
    forever begin
      stamp = now_time - cfg_window_back + $urandom_range(0, cfg_window_back + cfg_window_ahead);
      stamp_epoch = stamp >> cfg_epoch_shift;
      if (stamp != now_time && (stamp_epoch == now_epoch || stamp_epoch == now_epoch - 1))
        return stamp;
    end
  endfunction

  // Query set-up runs in one server process, so that its code exists once
  localparam int SETUP_CLIENT = 0;
  localparam int SETUP_VALID = 1;
  localparam int SETUP_FORGED = 2;
  localparam int SETUP_NO_OPT = 3;
  localparam int SETUP_OPT_NO_COOKIE = 4;
  localparam int SETUP_NAME = 5;
  localparam int SETUP_SIGN = 6;
  bit setup_request = 0;
  int setup_op;
  logic [5:0] setup_tenant;
  logic [31:0] setup_value;

  initial forever begin
    wait (setup_request);
    case (setup_op)
      SETUP_CLIENT: default_query_body(setup_tenant);
      SETUP_VALID: begin
        default_query_body(setup_tenant);
        sign_cookie_body(good_stamp());
        q_label = "valid server cookie";
      end
      SETUP_FORGED: begin
        default_query_body(setup_tenant);
        sign_cookie_body(good_stamp());
        q_hash = q_hash ^ 64'h0000_0100_0000_0000;
        q_label = "forged server cookie";
      end
      SETUP_NO_OPT: begin
        default_query_body(setup_tenant);
        q_cookie_len = -1;
        q_has_opt = 0;
        q_label = "query without OPT";
      end
      SETUP_OPT_NO_COOKIE: begin
        default_query_body(setup_tenant);
        q_cookie_len = -1;
        q_label = "query with OPT, no cookie";
      end
      SETUP_NAME: random_name_body(int'(setup_value));
      SETUP_SIGN: sign_cookie_body(setup_value);
      default: fail("bench: unknown query set-up");
    endcase
    setup_request = 0;
  end

  task automatic query_setup(input int op, input logic [5:0] tenant, input logic [31:0] value);
    setup_op = op;
    setup_tenant = tenant;
    setup_value = value;
    setup_request = 1;
    wait (!setup_request);
  endtask

  // Queries of each class, with a fresh source
  task automatic default_query(input logic [5:0] tenant);
    query_setup(SETUP_CLIENT, tenant, 0);
  endtask

  task automatic valid_query(input logic [5:0] tenant);
    query_setup(SETUP_VALID, tenant, 0);
  endtask

  task automatic forged_query(input logic [5:0] tenant);
    query_setup(SETUP_FORGED, tenant, 0);
  endtask

  task automatic no_cookie_query(input logic [5:0] tenant, input bit with_opt);
    query_setup(with_opt ? SETUP_OPT_NO_COOKIE : SETUP_NO_OPT, tenant, 0);
  endtask

  task automatic random_name(input int total);
    query_setup(SETUP_NAME, 0, total);
  endtask

  task automatic sign_cookie(input logic [31:0] stamp);
    query_setup(SETUP_SIGN, 0, stamp);
  endtask

  // Arguments of the helper server below
  bit util_request = 0;
  bit util_busy = 0;
  int util_op;
  int util_number;
  logic [31:0] util_source;
  logic [5:0] util_tenant;
  string util_label;

  // Admit a fresh source and wait for its insert
  task automatic admit_source_body(input logic [5:0] tenant);
    valid_query(tenant);
    send_query();
    util_source = q_src_ip;
    wait_drain_body(200, "admit");
    wait_cycles(20);
  endtask

  // Query from a given source without a cookie (listed: pass, else TC)
  task automatic probe_source_body(input logic [31:0] source, input logic [5:0] tenant, input string label);
    no_cookie_query(tenant, 1);
    q_src_ip = source;
    q_label = label;
    send_query();
    wait_drain_body(200, label);
  endtask

  // ---------------------------------------------------------------
  // Heavier helpers run in one server process, so that their code exists once

  localparam int UTIL_DRAIN = 0;
  localparam int UTIL_SNAPSHOT = 1;
  localparam int UTIL_CHECK = 2;
  localparam int UTIL_READ = 3;
  localparam int UTIL_PROBE = 4;
  localparam int UTIL_ADMIT = 5;
  localparam int UTIL_READY = 6;
  localparam int UTIL_FILLER = 7;
  localparam int UTIL_SWEEP = 8;

  initial forever begin
    wait (util_request);
    case (util_op)
      UTIL_DRAIN: wait_drain_body(util_number, util_label);
      UTIL_SNAPSHOT: snapshot_body();
      UTIL_CHECK: check_counters_body(util_number, util_label);
      UTIL_READ: read_counters_body();
      UTIL_PROBE: probe_source_body(util_source, util_tenant, util_label);
      UTIL_ADMIT: admit_source_body(util_tenant);
      UTIL_READY: wait_ready_body(util_number, util_label);
      UTIL_SWEEP: check_sweep_counters_body(util_number[0], util_label);
      default: send_reset_filler_body();
    endcase
    util_request = 0;
  end

  task automatic util_call(input int op, input int number, input logic [31:0] source, input logic [5:0] tenant,
                           input string label);
    while (util_busy)
      @(negedge clk);
    util_busy = 1;
    util_op = op;
    util_number = number;
    util_source = source;
    util_tenant = tenant;
    util_label = label;
    util_request = 1;
    wait (!util_request);
    util_busy = 0;
  endtask

  task automatic wait_drain(input int limit, input string what);
    util_call(UTIL_DRAIN, limit, 0, 0, what);
  endtask

  task automatic snapshot_counters();
    util_call(UTIL_SNAPSHOT, 0, 0, 0, "");
  endtask

  task automatic check_counters(input int mask, input string when);
    util_call(UTIL_CHECK, mask, 0, 0, when);
  endtask

  task automatic read_counters();
    util_call(UTIL_READ, 0, 0, 0, "");
  endtask

  task automatic probe_source(input logic [31:0] source, input logic [5:0] tenant, input string label);
    util_call(UTIL_PROBE, 0, source, tenant, label);
  endtask

  task automatic admit_source(input logic [5:0] tenant, output logic [31:0] source);
    util_call(UTIL_ADMIT, 0, 0, tenant, "");
    source = util_source;
  endtask

  task automatic wait_ready(input int limit, input string what);
    util_call(UTIL_READY, limit, 0, 0, what);
  endtask

  task automatic send_reset_filler();
    util_call(UTIL_FILLER, 0, 0, 0, "");
  endtask

  task automatic check_sweep_counters(input bit full_rate, input string when);
    util_call(UTIL_SWEEP, int'(full_rate), 0, 0, when);
  endtask

  // ---------------------------------------------------------------
  // Runs

  `include "dsv_guard_runs.svh"

  initial begin
    string test;
    int seed;
    for (int t = 0; t < 64; t++) begin
      key_known[t][0] = 0;
      key_known[t][1] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    run_name = test;
    note($sformatf("clk period %0d ps", high_ps + low_ps));
    if (!siphash_self_test())
      fail("SipHash-2-4 does not give the reference vector 0xa129ca6149be45e5");
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "forged": run_forged();
      "cases": run_cases();
      "resets": run_resets();
      "bist": run_bist();
      "bist_stuck": run_bist_stuck();
      "registers": begin
        run_registers();
        // Run the refusal check in the same simulation, since the bench may list twelve runs at most
        if ($test$plusargs("refusal"))
          run_refusal();
      end
      "allowlist": run_allowlist();
      "backpressure": run_backpressure();
      "frames": run_frames();
      "refusal": run_refusal();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
