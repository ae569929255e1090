// Guard port helpers
// A bench may define GUARD_CLEAR_WAIT, the clk cycles that wait_clear allows, and GUARD_LIMIT_NS, the run's default
// time limit, before it includes this file.

  import dsv_tb_pkg::*;

`ifndef GUARD_CLEAR_WAIT
  `define GUARD_CLEAR_WAIT 20000
`endif
`ifndef GUARD_LIMIT_NS
  `define GUARD_LIMIT_NS 5_000_000
`endif

  localparam int CLK_LOW_PS = 471;
  localparam int CLK_HIGH_PS = 470;
  localparam int CLK_PERIOD_PS = CLK_LOW_PS + CLK_HIGH_PS;
  localparam int RING_PERIOD_PS = 4000;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int RING_QUIET_CYCLES = 3;
  localparam int RING_TIMEOUT = 256;
  localparam int CLEAR_CYCLES = 256;
  localparam int FRAME_BYTES = 1024;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_MAX_AGE = 12'h004;
  localparam logic [11:0] REG_EPOCH_SHIFT = 12'h006;
  localparam logic [11:0] REG_WINDOW_BACK = 12'h007;
  localparam logic [11:0] REG_WINDOW_AHEAD = 12'h008;
  localparam logic [11:0] REG_KEY0 = 12'h010;
  localparam logic [11:0] REG_KEY_WRITE = 12'h014;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h021;
  localparam logic [11:0] REG_PASS_LISTED = 12'h043;
  localparam logic [11:0] REG_PASS_ADMITTED = 12'h045;
  localparam logic [11:0] REG_REPLY_BADCOOKIE = 12'h046;
  localparam logic [31:0] ID_VALUE = 32'h44535601;

  localparam int STREAM_PASS = 0;
  localparam int STREAM_REPLY = 1;

  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic [255:0] s_axis_tdata = 0;
  logic [31:0] s_axis_tkeep = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic [5:0] s_axis_tuser = 0;
  wire s_axis_tready;

  wire [255:0] pass_axis_tdata, reply_axis_tdata;
  wire [31:0] pass_axis_tkeep, reply_axis_tkeep;
  wire pass_axis_tlast, pass_axis_tvalid, reply_axis_tlast, reply_axis_tvalid;
  wire [7:0] pass_axis_tuser;
  wire [5:0] reply_axis_tuser;
  logic pass_axis_tready = 0;
  logic reply_axis_tready = 0;

  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;
  logic [31:0] sec_time = 32'h6543_2800;

  dsv_guard dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep), .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tuser(s_axis_tuser), .s_axis_tready(s_axis_tready),
    .pass_axis_tdata(pass_axis_tdata), .pass_axis_tkeep(pass_axis_tkeep), .pass_axis_tlast(pass_axis_tlast),
    .pass_axis_tvalid(pass_axis_tvalid), .pass_axis_tuser(pass_axis_tuser), .pass_axis_tready(pass_axis_tready),
    .reply_axis_tdata(reply_axis_tdata), .reply_axis_tkeep(reply_axis_tkeep), .reply_axis_tlast(reply_axis_tlast),
    .reply_axis_tvalid(reply_axis_tvalid), .reply_axis_tuser(reply_axis_tuser), .reply_axis_tready(reply_axis_tready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data), .sec_time(sec_time)
  );

  // Run the clocks with the guard testbench's edges
  initial forever begin
    #(CLK_LOW_PS * 1ps) clk = 1;
    #(CLK_HIGH_PS * 1ps) clk = 0;
  end
  always #(RING_PERIOD_PS * 1ps / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Report errors under the bench's own name
  string bench = "guard";
  string case_name = "";
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 30) $display("%s: error at %0.3f ns: %s", bench, $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%s: %s", bench, message);
  endfunction

  // Print the case's verdict and stop
  // summary is added to the verdict line, such as a count of trials.
  task automatic finish_case(input string summary);
    string tail = summary == "" ? "" : {", ", summary};
    if (errors != 0) begin
      $display("%s case %s: FAIL%s, %0d errors, first: %s", bench, case_name, tail, errors, first_error);
      $error("%s: FAIL", bench);
    end else begin
      $display("%s case %s: PASS%s", bench, case_name, tail);
    end
    $finish;
  endtask

  // Register ring master
  // Flits are collected from the end of the quiet window after the ring reset.
  bit ring_watching = 0;
  logic [31:0] ring_flits [$];
  always @(negedge ring_clk) if (ring_watching) begin
    if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
    else if (ring_out_valid) ring_flits.push_back(ring_out_data);
  end

  // Drive a request from the current falling ring_clk edge, header then the data flit of a write
  task automatic ring_send_now(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    if (ring_flits.size() != 0) begin
      fail($sformatf("%0d stray flits before an access to 0x%03h, first 0x%08h", ring_flits.size(), address,
                     ring_flits[0]));
      ring_flits.delete();
    end
    ring_in_valid = 1;
    ring_in_data = {1'b0, write, 2'b00, 4'd0, 12'd0, address};
    @(negedge ring_clk);
    if (write) begin
      ring_in_data = wdata;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  // Wait for the response to a request and check its header
  task automatic ring_answer(input bit write, input logic [11:0] address, output bit answered, output bit error,
                             output logic [31:0] rdata);
    int waited;
    logic [31:0] header;
    answered = 0;
    error = 0;
    rdata = 0;
    for (waited = 0; waited < RING_TIMEOUT && ring_flits.size() == 0; waited++) @(posedge ring_clk);
    if (ring_flits.size() == 0) return;
    header = ring_flits.pop_front();
    if ({header[31:30], header[28:0]} !== {1'b1, write, 1'b0, 4'd0, 12'd0, address}) begin
      fail($sformatf("access to 0x%03h answered with header 0x%08h", address, header));
      return;
    end
    error = header[29];
    if (!write) begin
      @(posedge ring_clk);
      if (ring_flits.size() == 0) begin
        fail($sformatf("read of 0x%03h has no data flit", address));
        return;
      end
      rdata = ring_flits.pop_front();
    end
    answered = 1;
  endtask

  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output bit answered, output bit error, output logic [31:0] rdata);
    @(negedge ring_clk);
    ring_send_now(write, address, wdata);
    ring_answer(write, address, answered, error, rdata);
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data, input string what);
    bit answered;
    bit error;
    logic [31:0] unused;
    ring_access(1, address, data, answered, error, unused);
    if (!answered) fail($sformatf("write of %s got no response", what));
    else if (error) fail($sformatf("write of %s answered with error 1", what));
  endtask

  task automatic ring_read(input logic [11:0] address, input string what, output logic [31:0] data);
    bit answered;
    bit error;
    ring_access(0, address, 0, answered, error, data);
    if (!answered) fail($sformatf("read of %s got no response", what));
    else if (error) fail($sformatf("read of %s answered with error 1", what));
    if (!answered || error) data = 'x;
  endtask

  task automatic ring_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, what, data);
    if (!$isunknown(data) && data !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // Stage a key and write it into a tenant's slot
  task automatic load_key(input logic [5:0] tenant, input bit slot, input logic [127:0] key);
    stage_key(key);
    ring_write(REG_KEY_WRITE, {23'd0, slot, 2'b00, tenant},
               $sformatf("KEY_WRITE of tenant %0d slot %0d", tenant, slot));
  endtask

  task automatic stage_key(input logic [127:0] key);
    for (int i = 0; i < 4; i++) ring_write(REG_KEY0 + 12'(i), key[32*i +: 32], $sformatf("KEY%0d", i));
  endtask

  function automatic logic [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Pick a source address that no query of the run has used
  bit used_sources [logic [31:0]];

  function automatic logic [31:0] fresh_source();
    logic [31:0] source;
    do source = $urandom(); while (source == 0 || used_sources.exists(source));
    used_sources[source] = 1;
    return source;
  endfunction

  // West stream driver
  // The frame in frame[] is sent from beat next_beat on, holding tvalid from beat to beat.
  logic [7:0] frame [0:FRAME_BYTES-1];
  int frame_length = 0;
  int next_beat = 0;
  int beats_accepted = 0;

  task automatic send_beats(input logic [5:0] tenant, input int stop);
    int beats = (frame_length + 31) / 32;
    if (stop > beats) stop = beats;
    @(negedge clk);
    while (next_beat < stop) begin
      s_axis_tdata = 0;
      s_axis_tkeep = 0;
      for (int i = 0; i < 32; i++)
        if (next_beat * 32 + i < frame_length) begin
          s_axis_tdata[8*i +: 8] = frame[next_beat*32 + i];
          s_axis_tkeep[i] = 1;
        end
      s_axis_tlast = next_beat == beats - 1;
      s_axis_tuser = tenant;
      s_axis_tvalid = 1;
      while (s_axis_tready !== 1'b1) @(negedge clk);
      @(negedge clk);
      beats_accepted++;
      next_beat++;
    end
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
  endtask

  task automatic send_frame(input logic [5:0] tenant);
    next_beat = 0;
    send_beats(tenant, FRAME_BYTES);
  endtask

  // Send one beat that the ingress drops after a core reset
  task automatic send_filler();
    for (int i = 0; i < 32; i++) frame[i] = 8'($urandom());
    frame_length = 32;
    send_frame(0);
  endtask

  // Wait for the clear after a reset or a test, which ends when s_axis_tready rises
  task automatic wait_clear(input string what);
    int start = cycle;
    while (s_axis_tready !== 1'b1 && cycle - start < `GUARD_CLEAR_WAIT) @(negedge clk);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready still low %0d cycles after %s", `GUARD_CLEAR_WAIT, what));
  endtask

  // East receivers
  // Both share rst_n with the guard and drop a frame cut by it. Whole frames are queued in the order they end, with
  // their bytes in one queue.
  bit east_ready [0:1] = '{1, 1};
  logic [7:0] partial [0:1][0:FRAME_BYTES-1];
  int partial_length [0:1] = '{0, 0};
  logic [7:0] partial_user [0:1];
  bit partial_open [0:1] = '{0, 0};
  int ended_stream [$];
  int ended_length [$];
  logic [7:0] ended_user [$];
  logic [7:0] ended_bytes [$];

  function automatic void take_beat(input int stream, input logic [255:0] data, input logic [31:0] keep,
                                    input logic last, input logic [7:0] user);
    int count = 0;
    string name = stream == STREAM_PASS ? "pass" : "reply";
    if ($isunknown({data, keep, last, user})) fail($sformatf("%s stream beat holds unknown bits", name));
    while (count < 32 && keep[count]) count++;
    if (keep !== (count == 32 ? 32'hffff_ffff : (32'd1 << count) - 1) || count == 0 || (!last && count != 32))
      fail($sformatf("%s stream beat with tkeep 0x%08h", name, keep));
    if (!partial_open[stream]) begin
      partial_open[stream] = 1;
      partial_length[stream] = 0;
      partial_user[stream] = user;
    end
    for (int i = 0; i < count; i++)
      if (partial_length[stream] < FRAME_BYTES) begin
        partial[stream][partial_length[stream]] = data[8*i +: 8];
        partial_length[stream]++;
      end
    if (last) begin
      partial_open[stream] = 0;
      ended_stream.push_back(stream);
      ended_length.push_back(partial_length[stream]);
      ended_user.push_back(partial_user[stream]);
      for (int i = 0; i < partial_length[stream]; i++) ended_bytes.push_back(partial[stream][i]);
    end
  endfunction

  always @(negedge clk) begin
    pass_axis_tready = east_ready[STREAM_PASS] & rst_n;
    reply_axis_tready = east_ready[STREAM_REPLY] & rst_n;
    if (!rst_n) begin
      partial_open[0] = 0;
      partial_open[1] = 0;
    end else begin
      if (pass_axis_tvalid === 1'b1 && pass_axis_tready)
        take_beat(STREAM_PASS, pass_axis_tdata, pass_axis_tkeep, pass_axis_tlast, pass_axis_tuser);
      if (reply_axis_tvalid === 1'b1 && reply_axis_tready)
        take_beat(STREAM_REPLY, reply_axis_tdata, reply_axis_tkeep, reply_axis_tlast, {2'b00, reply_axis_tuser});
    end
  end

  // Take the next frame to leave the guard into got[]
  logic [7:0] got [0:FRAME_BYTES-1];
  int got_length = 0;
  int got_stream = -1;
  logic [7:0] got_user;

  task automatic next_frame(input int limit, input string what, output bit found);
    int start = cycle;
    found = 0;
    while (ended_stream.size() == 0 && cycle - start < limit) @(negedge clk);
    if (ended_stream.size() == 0) begin
      fail($sformatf("%s: no frame left the guard within %0d cycles", what, limit));
      return;
    end
    got_stream = ended_stream.pop_front();
    got_length = ended_length.pop_front();
    got_user = ended_user.pop_front();
    for (int i = 0; i < got_length; i++) got[i] = ended_bytes.pop_front();
    found = 1;
  endtask

  function automatic logic [31:0] got32(input int offset);
    return {got[offset], got[offset + 1], got[offset + 2], got[offset + 3]};
  endfunction

  function automatic logic [63:0] got64(input int offset);
    return {got32(offset), got32(offset + 4)};
  endfunction

  // Query builder
  // The query asks for www.example.com and carries an OPT record with no option, a client cookie, or a client
  // cookie with a server cookie of version 1.
  localparam int NO_COOKIE = 0;
  localparam int CLIENT_COOKIE = 1;
  localparam int SERVER_COOKIE = 2;
  localparam int QUESTION_START = 54;

  int question_end = 0;

  function automatic void put16(input int offset, input logic [15:0] value);
    frame[offset] = value[15:8];
    frame[offset + 1] = value[7:0];
  endfunction

  function automatic void put32(input int offset, input logic [31:0] value);
    put16(offset, value[31:16]);
    put16(offset + 2, value[15:0]);
  endfunction

  function automatic void build_query(input int kind, input logic [31:0] source, input logic [63:0] client,
                                      input logic [31:0] stamp, input logic [63:0] hash);
    logic [7:0] name [0:16] = '{3, "w", "w", "w", 7, "e", "x", "a", "m", "p", "l", "e", 3, "c", "o", "m", 0};
    int p;
    int rdata_start;
    int udp_length;
    logic [15:0] sum;

    // Ethernet, then the question and its OPT record
    put32(0, 32'h0200_5e00);
    put16(4, 16'h0053);
    put32(6, 32'h0200_c0a8);
    put16(10, 16'h0101);
    put16(12, 16'h0800);
    p = QUESTION_START;
    for (int i = 0; i < 17; i++) frame[p + i] = name[i];
    p += 17;
    put16(p, 16'd1);
    put16(p + 2, 16'd1);
    p += 4;
    question_end = p;
    frame[p] = 0;
    put16(p + 1, 16'd41);
    put16(p + 3, 16'd1232);
    put32(p + 5, 32'd0);
    p += 11;
    rdata_start = p;
    if (kind != NO_COOKIE) begin
      put16(p, 16'd10);
      put16(p + 2, kind == SERVER_COOKIE ? 16'd24 : 16'd8);
      put32(p + 4, client[63:32]);
      put32(p + 8, client[31:0]);
      p += 12;
      if (kind == SERVER_COOKIE) begin
        put32(p, 32'h0100_0000);
        put32(p + 4, stamp);
        put32(p + 8, hash[63:32]);
        put32(p + 12, hash[31:0]);
        p += 16;
      end
    end
    put16(rdata_start - 2, 16'(p - rdata_start));
    frame_length = p;
    udp_length = p - 34;

    // DNS header: one question with recursion desired and the OPT record
    put16(42, 16'($urandom()));
    put16(44, 16'h0100);
    put16(46, 16'd1);
    put16(48, 16'd0);
    put16(50, 16'd0);
    put16(52, 16'd1);

    // IPv4 and UDP headers with their checksums
    put16(14, 16'h4500);
    put16(16, 16'(20 + udp_length));
    put16(18, 16'($urandom()));
    put16(20, 16'h4000);
    put16(22, 16'h4011);
    put16(24, 16'd0);
    put32(26, source);
    put32(30, 32'hc633_6407);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum = csum_add(sum, {frame[i], frame[i + 1]});
    put16(24, ~sum);
    put16(34, 16'd40000 + 16'($urandom_range(0, 20000)));
    put16(36, 16'd53);
    put16(38, 16'(udp_length));
    put16(40, 16'd0);
    sum = csum_add(csum_add(0, 16'd17), 16'(udp_length));
    for (int i = 26; i < 34; i += 2) sum = csum_add(sum, {frame[i], frame[i + 1]});
    for (int i = 34; i < frame_length; i += 2)
      sum = csum_add(sum, {frame[i], i + 1 < frame_length ? frame[i + 1] : 8'h00});
    sum = ~sum;
    put16(40, sum == 0 ? 16'hffff : sum);
  endfunction

  // Check that got[] passed the query in frame[] unchanged with the given tuser
  function automatic void check_pass(input logic [7:0] user, input string what);
    if (got_stream != STREAM_PASS) begin
      fail($sformatf("%s left on the reply stream (tuser 0x%02h, RCODE %0d)", what, got_user, got[45][3:0]));
      return;
    end
    if (got_user !== user) fail($sformatf("%s passed with tuser 0x%02h, expected 0x%02h", what, got_user, user));
    if (got_length != frame_length)
      fail($sformatf("%s passed with %0d bytes, sent %0d", what, got_length, frame_length));
    else
      for (int i = 0; i < got_length; i++)
        if (got[i] !== frame[i]) begin
          fail($sformatf("%s passed with byte %0d 0x%02h, sent 0x%02h", what, i, got[i], frame[i]));
          break;
        end
  endfunction

  // Check that got[] is the BADCOOKIE reply to the query in frame[] and return its fresh cookie
  // The reply is 42 bytes of headers, the DNS header and question, the OPT record and the 28-byte cookie option.
  function automatic void check_badcookie(input logic [5:0] tenant, input logic [63:0] client, input string what,
                                          output logic [31:0] stamp, output logic [63:0] hash);
    int o = question_end;
    stamp = 'x;
    hash = 'x;
    if (got_stream != STREAM_REPLY) begin
      fail($sformatf("%s passed with tuser 0x%02h, a BADCOOKIE reply was expected", what, got_user));
      return;
    end
    if (got_user[5:0] !== tenant)
      fail($sformatf("%s: reply for tenant %0d, expected %0d", what, got_user[5:0], tenant));
    if (got_length != o + 39) begin
      fail($sformatf("%s: reply of %0d bytes, a BADCOOKIE reply has %0d", what, got_length, o + 39));
      return;
    end
    if (got[44][1] !== 1'b0 || got[45][3:0] !== 4'd7 || got[o + 5] !== 8'd1 || {got[o + 11], got[o + 12]} !== 16'd10)
      fail($sformatf("%s: reply is not a BADCOOKIE reply (flags 0x%02h%02h, extended RCODE %0d)", what, got[44],
                     got[45], got[o + 5]));
    if (got64(o + 15) !== client) fail($sformatf("%s: reply carries client cookie 0x%016h", what, got64(o + 15)));
    if (got32(o + 23) !== 32'h0100_0000)
      fail($sformatf("%s: fresh cookie version and reserved 0x%08h", what, got32(o + 23)));
    stamp = got32(o + 27);
    hash = got64(o + 31);
  endfunction

  // Power on from both resets and wait out the clear
  // The ring reset is released first, and the core reset 4 ns later, the order that every release allows.
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    #4ns rst_n = 1;
    repeat (RING_QUIET_CYCLES + 1) @(negedge ring_clk);
    ring_watching = 1;
    wait_clear("power-on");
    send_filler();
    ring_check(REG_ID, ID_VALUE, "ID");
  endtask

  // Step sec_time while no query is in flight
  task automatic set_time(input logic [31:0] value);
    @(negedge clk);
    sec_time = value;
    repeat (4) @(negedge clk);
  endtask

  // Stop a run that hangs
  initial begin
    longint limit_ns;
    if (!$value$plusargs("limit_ns=%d", limit_ns)) limit_ns = `GUARD_LIMIT_NS;
    #(limit_ns * 1ns);
    fail($sformatf("the run passed its limit of %0d ns", limit_ns));
    finish_case("stopped");
  end
