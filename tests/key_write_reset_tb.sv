// Key write across a core reset testbench

`timescale 1ns/1ps

module key_write_reset_tb;
  import dsv_tb_pkg::*;

  localparam int CLK_LOW_PS = 471;
  localparam int CLK_HIGH_PS = 470;
  localparam int CLK_PERIOD_PS = CLK_LOW_PS + CLK_HIGH_PS;
  localparam int RING_PERIOD_PS = 4000;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_QUIET_CYCLES = 3;
  localparam int RING_TIMEOUT = 256;
  localparam int CLEAR_LIMIT = 400;
  localparam int FRAME_LIMIT = 400;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_KEY0 = 12'h010;
  localparam logic [11:0] REG_KEY_WRITE = 12'h014;

  // The time stands 100 s into an even epoch at the default EPOCH_SHIFT of 12, so a cookie stamped now checks slot 0
  // and one stamped 200 s back checks slot 1.
  localparam logic [31:0] NOW = 32'h6543_2064;
  localparam logic [31:0] STAMP_BACK = 32'd200;
  localparam logic [31:0] SERVER = 32'hc000_0235;

  // Trial timing
  // The node raises its request three rising ring_clk edges after the edge that takes the header, and the core's
  // synchroniser shows it two clk edges later. The header edge is picked so that the request rises at least
  // EDGE_MARGIN_PS from a clk edge, and rst_n changes RELEASE_PHASE_PS after a clk edge, so that no port change meets
  // the edge that samples it in a simulation without delays.
  localparam int CORE_RESET_CYCLES = 40;
  localparam int HEADER_LEAD_CYCLES = 30;
  localparam int REQUEST_EDGES = 3;
  localparam int EDGE_MARGIN_PS = 150;
  localparam int RELEASE_PHASE_PS = 300;

  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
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
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  dsv_guard dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep), .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tuser(s_axis_tuser), .s_axis_tready(s_axis_tready),
    .pass_axis_tdata(pass_axis_tdata), .pass_axis_tkeep(pass_axis_tkeep), .pass_axis_tlast(pass_axis_tlast),
    .pass_axis_tvalid(pass_axis_tvalid), .pass_axis_tuser(pass_axis_tuser), .pass_axis_tready(1'b1),
    .reply_axis_tdata(reply_axis_tdata), .reply_axis_tkeep(reply_axis_tkeep), .reply_axis_tlast(reply_axis_tlast),
    .reply_axis_tvalid(reply_axis_tvalid), .reply_axis_tuser(reply_axis_tuser), .reply_axis_tready(1'b1),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data), .sec_time(NOW)
  );

  // Run the clocks with the guard testbench's edges
  initial forever begin
    #(CLK_LOW_PS * 1ps) clk = 1;
    #(CLK_HIGH_PS * 1ps) clk = 0;
  end
  always #(RING_PERIOD_PS * 1ps / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Reach the outputs of the core's reset synchroniser and of the request synchroniser
  // Both are module instances that synthesis and layout keep, so the same ports exist in every design. They only
  // classify the trials, and every check is made at the guard's ports.
`ifdef GATE_LEVEL
  wire core_reset = dut.u_core_rst_sync.rst_core;
  wire request_seen = dut.\u_reg_ring.u_req_sync .q;
`else
  wire core_reset = dut.u_core_rst_sync.rst_core;
  wire request_seen = dut.u_reg_ring.u_req_sync.q;
`endif

  string case_name;
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 30) $display("key write reset: error at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic string signed_text(input int value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Count clk edges and note where the core reset ends and the request arrives
  int clk_edges = 0;
  bit trial_watch = 0;
  int reset_end_edge = 0;
  int request_edge = 0;
  logic last_reset = 1'bx;
  logic last_request = 1'bx;
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(negedge clk) begin
    if (trial_watch) begin
      if (last_reset === 1'b1 && core_reset === 1'b0) reset_end_edge = clk_edges;
      if (last_request === 1'b0 && request_seen === 1'b1) request_edge = clk_edges;
    end
    last_reset = core_reset;
    last_request = request_seen;
  end

  // Collect the ring's flits
  logic [31:0] flits [$];
  always @(negedge ring_clk) if (ring_out_valid === 1'b1) flits.push_back(ring_out_data);

  // Drive one write request from the current falling ring_clk edge
  task automatic send_write(input logic [11:0] address, input logic [31:0] data);
    if (flits.size() != 0) begin
      fail($sformatf("%0d stray flits before the write of 0x%03h", flits.size(), address));
      flits.delete();
    end
    ring_in_valid = 1;
    ring_in_data = {1'b0, 1'b1, 2'b00, 4'd0, 12'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  // Wait for the response header of a write
  task automatic write_response(input logic [11:0] address, output bit answered, output bit error);
    logic [31:0] header;
    answered = 0;
    error = 0;
    for (int waited = 0; waited < RING_TIMEOUT && flits.size() == 0; waited++) @(posedge ring_clk);
    if (flits.size() == 0) begin
      fail($sformatf("write of 0x%03h got no response in %0d ring_clk cycles", address, RING_TIMEOUT));
      return;
    end
    header = flits.pop_front();
    if (header[31:30] !== 2'b11 || header[28:12] !== 17'd0 || header[11:0] !== address) begin
      fail($sformatf("write of 0x%03h answered with header 0x%08h", address, header));
      return;
    end
    answered = 1;
    error = header[29];
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit answered;
    bit error;
    @(negedge ring_clk);
    send_write(address, data);
    write_response(address, answered, error);
    if (answered && error) fail($sformatf("write of 0x%08h to 0x%03h answered with error 1", data, address));
  endtask

  task automatic write_key(input logic [5:0] tenant, input bit slot, input logic [127:0] key);
    for (int i = 0; i < 4; i++) write_register(REG_KEY0 + 12'(i), key[32*i +: 32]);
    write_register(REG_KEY_WRITE, {23'd0, slot, 2'b00, tenant});
  endtask

  function automatic logic [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Present one beat from a falling clk edge until it is taken
  task automatic put_beat(input logic [255:0] data, input logic [31:0] keep, input bit last,
                          input logic [5:0] tenant);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tuser = tenant;
    s_axis_tvalid = 1;
    while (s_axis_tready !== 1'b1) @(negedge clk);
    @(negedge clk);
    s_axis_tvalid = 0;
  endtask

  task automatic wait_ready(input string what);
    int waited = 0;
    @(negedge clk);
    while (s_axis_tready !== 1'b1 && waited < CLEAR_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready still low %0d clk cycles after %s", waited, what));
  endtask

  // Send the beat that the ingress drops after a core reset
  task automatic send_filler();
    @(negedge clk);
    put_beat({8{$urandom()}}, 32'hffff_ffff, 1, 6'd0);
  endtask

  // Take the tuser of every east frame at its last beat
  bit east_reply [$];
  logic [7:0] east_user [$];
  always @(negedge clk) begin
    if (pass_axis_tvalid === 1'b1 && pass_axis_tlast === 1'b1) begin
      east_reply.push_back(0);
      east_user.push_back(pass_axis_tuser);
    end
    if (reply_axis_tvalid === 1'b1 && reply_axis_tlast === 1'b1) begin
      east_reply.push_back(1);
      east_user.push_back({2'b00, reply_axis_tuser});
    end
  end

  // Build a 98-byte query whose only option is a 24-byte server cookie
  logic [7:0] frame [0:127];
  int sources = 0;

  function automatic void put16(int offset, logic [15:0] value);
    frame[offset] = value[15:8];
    frame[offset + 1] = value[7:0];
  endfunction

  function automatic void build_query(input logic [31:0] source, input logic [63:0] client,
                                      input logic [31:0] stamp, input logic [63:0] hash);
    logic [15:0] sum;
    for (int i = 0; i < 128; i++) frame[i] = 0;

    // Ethernet and IPv4
    for (int i = 0; i < 6; i++) begin
      frame[i] = (i == 0) ? 8'h02 : 8'(i);
      frame[6 + i] = (i == 0) ? 8'h02 : 8'(16 + i);
    end
    put16(12, 16'h0800);
    frame[14] = 8'h45;
    put16(16, 16'd84);
    put16(18, 16'(sources));
    frame[22] = 8'd64;
    frame[23] = 8'd17;
    for (int i = 0; i < 4; i++) begin
      frame[26 + i] = source[31 - 8*i -: 8];
      frame[30 + i] = SERVER[31 - 8*i -: 8];
    end
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum = csum_add(sum, {frame[i], frame[i + 1]});
    put16(24, ~sum);

    // UDP and the DNS header
    put16(34, 16'hc000 | 16'(sources));
    put16(36, 16'd53);
    put16(38, 16'd64);
    put16(42, 16'(sources * 7));
    frame[44] = 8'h01;
    put16(46, 16'd1);
    put16(52, 16'd1);

    // Root name, QTYPE A, QCLASS IN, then the OPT record with its cookie
    put16(55, 16'd1);
    put16(57, 16'd1);
    put16(60, 16'h0029);
    put16(62, 16'h04d0);
    put16(68, 16'd28);
    put16(70, 16'h000a);
    put16(72, 16'd24);
    for (int i = 0; i < 8; i++) begin
      frame[74 + i] = client[63 - 8*i -: 8];
      frame[90 + i] = hash[63 - 8*i -: 8];
    end
    frame[82] = 8'h01;
    for (int i = 0; i < 4; i++) frame[86 + i] = stamp[31 - 8*i -: 8];

    // Checksum over the pseudo-header and the datagram
    sum = 0;
    for (int i = 26; i < 34; i += 2) sum = csum_add(sum, {frame[i], frame[i + 1]});
    sum = csum_add(sum, 16'd17);
    sum = csum_add(sum, 16'd64);
    for (int i = 34; i < 98; i += 2) sum = csum_add(sum, {frame[i], frame[i + 1]});
    sum = ~sum;
    put16(40, sum == 0 ? 16'hffff : sum);
  endfunction

  // Send a server-cookie query of a tenant, hashed under a key, and report whether it was admitted
  task automatic query(input logic [5:0] tenant, input logic [127:0] key, input bit slot, output bit admitted,
                       output string outcome);
    logic [31:0] source;
    logic [63:0] client;
    logic [31:0] stamp;
    logic [255:0] data;
    logic [31:0] keep;
    int waited;
    sources++;
    source = 32'h0a40_0000 + 32'(sources);
    client = {$urandom(), $urandom()};
    stamp = (NOW[12] == slot) ? NOW : NOW - STAMP_BACK;
    build_query(source, client, stamp, cookie_hash(key, client, 8'd1, 24'd0, stamp, source));
    east_reply.delete();
    east_user.delete();

    @(negedge clk);
    for (int beat = 0; beat < 4; beat++) begin
      data = 0;
      keep = 0;
      for (int i = 0; i < 32 && beat * 32 + i < 98; i++) begin
        data[8*i +: 8] = frame[beat*32 + i];
        keep[i] = 1;
      end
      put_beat(data, keep, beat == 3, tenant);
    end

    // Wait for the frame on either east stream
    admitted = 0;
    for (waited = 0; waited < FRAME_LIMIT && east_reply.size() == 0; waited++) @(negedge clk);
    if (east_reply.size() == 0) begin
      outcome = "no frame";
      fail($sformatf("query of tenant %0d for slot %0d left no frame in %0d clk cycles", tenant, slot, FRAME_LIMIT));
    end else if (east_reply[0]) begin
      outcome = "reply";
    end else if (east_user[0] === {2'b10, tenant}) begin
      outcome = "admitted";
      admitted = 1;
    end else begin
      outcome = $sformatf("passed with tuser 0x%02h", east_user[0]);
    end
  endtask

  // Power on both domains, the ring reset released first
  task automatic power_on();
    fork
      #(RING_RESET_CYCLES * RING_PERIOD_PS * 1ps) ring_rst_n = 1;
      #(20 * CLK_PERIOD_PS * 1ps + RELEASE_PHASE_PS * 1ps) rst_n = 1;
    join
    repeat (RING_QUIET_CYCLES + 1) @(negedge ring_clk);
    flits.delete();
    wait_ready("power-on");
    send_filler();
  endtask

  // Pick a falling ring_clk edge for the header, some cycles ahead, whose request keeps clear of the clk edges
  // Returns the header time and the clk edge at which the request's first synchroniser flop takes it.
  task automatic pick_header(output longint header_ps, output longint sample_ps);
    longint request_ps;
    longint phase;
    @(negedge ring_clk);
    header_ps = now_ps() + HEADER_LEAD_CYCLES * RING_PERIOD_PS;
    forever begin
      request_ps = header_ps + RING_PERIOD_PS / 2 + REQUEST_EDGES * RING_PERIOD_PS;
      sample_ps = CLK_LOW_PS + ((request_ps - CLK_LOW_PS) / CLK_PERIOD_PS + 1) * CLK_PERIOD_PS;
      phase = sample_ps - request_ps;
      if (phase >= EDGE_MARGIN_PS && phase <= CLK_PERIOD_PS - EDGE_MARGIN_PS) return;
      header_ps += RING_PERIOD_PS;
    end
  endtask

  // One trial
  // The core reset is released so that its synchroniser ends the reset offset clk edges before the request's
  // synchroniser shows the request: at offset 0 both change at one edge, and the core can start the key write in its
  // first cycle out of reset. A request seen in reset is refused, one seen from the first cycle out of it is made.
  logic [5:0] tenant;
  bit slot;
  logic [127:0] tenant_zero_key [0:1];
  int trials = 0;
  int first_cycle_trials = 0;

  task automatic trial(input int offset);
    logic [127:0] own_key [0:1];
    logic [127:0] expected_key;
    longint header_ps;
    longint sample_ps;
    longint release_ps;
    longint fall_ps;
    bit answered;
    bit error;
    bit other_ok;
    bit slot_ok;
    bit diagnosis;
    string other_outcome;
    string slot_outcome;
    string other_text;
    string slot_text;
    string answer_text;
    string diagnosis_outcome;
    int seen;
    int errors_before;
    errors_before = errors;
    trials++;

    // Load the tenant's row afresh
    for (int s = 0; s < 2; s++) begin
      own_key[s] = random_key();
      write_key(tenant, s[0], own_key[s]);
    end

    // Schedule the reset around the request
    pick_header(header_ps, sample_ps);
    release_ps = sample_ps - 2 * CLK_PERIOD_PS + RELEASE_PHASE_PS - offset * CLK_PERIOD_PS;
    fall_ps = release_ps - CORE_RESET_CYCLES * CLK_PERIOD_PS;
    reset_end_edge = -1;
    request_edge = -1;
    trial_watch = 1;
    fork
      begin
        #((fall_ps - now_ps()) * 1ps) rst_n = 0;
        #((release_ps - fall_ps) * 1ps) rst_n = 1;
      end
      begin
        // Wake half a ring cycle early and take the falling edge itself, which no delay can land on safely
        #((header_ps - now_ps() - RING_PERIOD_PS / 2) * 1ps);
        @(negedge ring_clk);
        send_write(REG_KEY_WRITE, {23'd0, slot, 2'b00, tenant});
        write_response(REG_KEY_WRITE, answered, error);
      end
    join
    wait_ready("the trial's core reset");
    trial_watch = 0;
    seen = (reset_end_edge < 0 || request_edge < 0) ? 999 : request_edge - reset_end_edge;
    if (seen == 999) fail("the reset's end or the request was not seen at the synchronisers");
    if (seen == 0) first_cycle_trials++;
    answer_text = !answered ? "no answer" : error ? "error 1" : "no error";

    // A request seen in reset is refused, and one seen after it is made
    if (answered && seen != 999 && error != (seen < 0))
      fail($sformatf("the key write seen %0d clk edges from the reset's end was answered with %s", seen, answer_text));

    // Check both slots with queries
    expected_key = (answered && !error) ? 128'd0 : own_key[slot];
    write_register(REG_CTRL, 32'd1);
    send_filler();
    query(tenant, own_key[!slot], !slot, other_ok, other_outcome);
    other_text = other_ok ? "holds its key" : $sformatf("lost its key (%s)", other_outcome);
    if (!other_ok) begin
      query(tenant, tenant_zero_key[!slot], !slot, diagnosis, diagnosis_outcome);
      if (diagnosis) other_text = {other_text, ", holds tenant 0's key"};
      fail($sformatf("trial %0d: tenant %0d's slot %0d %s", offset, tenant, !slot, other_text));
    end
    query(tenant, expected_key, slot, slot_ok, slot_outcome);
    if (answered && !error)
      slot_text = slot_ok ? "holds the zero key" : $sformatf("lacks the zero key (%s)", slot_outcome);
    else
      slot_text = slot_ok ? "keeps its old key" : $sformatf("lost its old key (%s)", slot_outcome);
    if (!slot_ok) fail($sformatf("trial %0d: tenant %0d's slot %0d %s", offset, tenant, slot, slot_text));

    $display("key write reset: trial %s: rst_n up %7.3f ns after the header, request %s clk edges from the reset's end%s; %s; other slot %0d %s, slot %0d %s; %s",
             signed_text(offset), (release_ps - header_ps) / 1000.0, signed_text(seen),
             seen == 0 ? " (first core cycle)" : "", answer_text,
             !slot, other_text, slot, slot_text, errors == errors_before ? "pass" : "FAIL");
  endtask

  // Run the case that +case names: slot0 or slot1, the slot that the key write aims at
  initial begin
    int tenant_number;
    int first;
    int last;
    bit ok;
    string outcome;
    if (!$value$plusargs("case=%s", case_name)) case_name = "slot0";
    if (!$value$plusargs("tenant=%d", tenant_number)) tenant_number = 45;
    if (!$value$plusargs("first=%d", first)) first = -15;
    if (!$value$plusargs("last=%d", last)) last = 15;
    tenant = 6'(tenant_number);
    slot = case_name == "slot1";
    $display("key write reset: case %s, KEY_WRITE of tenant %0d slot %0d, offsets %0d to %0d", case_name, tenant,
             slot, first, last);
    if (tenant == 0 || (case_name != "slot0" && case_name != "slot1")) begin
      fail($sformatf("unknown case %s or tenant %0d", case_name, tenant));
    end else begin
      power_on();

      // Load tenant 0's row, which a mistaken merge would copy
      for (int s = 0; s < 2; s++) begin
        tenant_zero_key[s] = random_key();
        write_key(6'd0, s[0], tenant_zero_key[s]);
      end
      $display("key write reset: keys of tenant 0 loaded at %0.3f ns", $realtime);

      for (int offset = first; offset <= last; offset++) trial(offset);

      // Tenant 0's row must be as loaded
      write_register(REG_CTRL, 32'd1);
      for (int s = 0; s < 2; s++) begin
        query(6'd0, tenant_zero_key[s], s[0], ok, outcome);
        if (!ok) fail($sformatf("tenant 0's slot %0d lost its key (%s)", s, outcome));
      end
      if (first_cycle_trials == 0)
        fail("no trial had the request reach the core in its first cycle out of reset");
    end

    $display("key write reset: %0d trials, %0d with the request in the first core cycle out of reset",
             trials, first_cycle_trials);
    if (errors != 0)
      $display("key write reset: FAIL (case %s, %0d errors, first: %s)", case_name, errors, first_error);
    else
      $display("key write reset: PASS (case %s)", case_name);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    fail("the run did not end within 200 us");
    $display("key write reset: FAIL (case %s, %0d errors, first: %s)", case_name, errors, first_error);
    $finish;
  end
endmodule
