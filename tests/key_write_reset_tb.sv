// Key write across a core reset testbench

`timescale 1ns/1ps

module key_write_reset_tb;
  // A clear must end within 400 clk cycles, and a case within 200 us
  `define GUARD_CLEAR_WAIT 400
  `define GUARD_LIMIT_NS 200_000
  `include "guard_ports.svh"

  localparam int FRAME_LIMIT = 400;

  // The time stands 100 s into an even epoch at the default EPOCH_SHIFT of 12, so a cookie stamped now checks slot 0
  // and one stamped 200 s back checks slot 1.
  localparam logic [31:0] NOW = 32'h6543_2064;
  localparam logic [31:0] STAMP_BACK = 32'd200;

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

  function automatic string signed_text(input int value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Note the clk edge where the core reset ends and the one where the request arrives
  bit trial_watch = 0;
  int reset_end_edge = 0;
  int request_edge = 0;
  logic last_reset = 1'bx;
  logic last_request = 1'bx;
  always @(negedge clk) begin
    if (trial_watch) begin
      if (last_reset === 1'b1 && core_reset === 1'b0) reset_end_edge = cycle;
      if (last_request === 1'b0 && request_seen === 1'b1) request_edge = cycle;
    end
    last_reset = core_reset;
    last_request = request_seen;
  end

  // Send a server-cookie query of a tenant, hashed under a key, and report whether it was admitted
  // Frames left over from earlier queries are dropped first.
  task automatic query(input logic [5:0] tenant, input logic [127:0] key, input bit slot, output bit admitted,
                       output string outcome);
    logic [31:0] source = fresh_source();
    logic [63:0] client = {$urandom(), $urandom()};
    logic [31:0] stamp = (NOW[12] == slot) ? NOW : NOW - STAMP_BACK;
    bit found;
    build_query(SERVER_COOKIE, source, client, stamp, cookie_hash(key, client, 8'd1, 24'd0, stamp, source));
    ended_stream.delete();
    ended_length.delete();
    ended_user.delete();
    ended_bytes.delete();
    send_frame(tenant);

    // Wait for the frame on either east stream
    admitted = 0;
    next_frame(FRAME_LIMIT, $sformatf("query of tenant %0d for slot %0d", tenant, slot), found);
    if (!found) begin
      outcome = "no frame";
    end else if (got_stream == STREAM_REPLY) begin
      outcome = "reply";
    end else if (got_user === {2'b10, tenant}) begin
      outcome = "admitted";
      admitted = 1;
    end else begin
      outcome = $sformatf("passed with tuser 0x%02h", got_user);
    end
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
  string failed_trials = "";

  task automatic trial(input int offset);
    logic [127:0] own_key [0:1];
    logic [127:0] expected_key;
    logic [31:0] unused;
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
      load_key(tenant, s[0], own_key[s]);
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
        ring_send_now(1, REG_KEY_WRITE, {23'd0, slot, 2'b00, tenant});
        ring_answer(1, REG_KEY_WRITE, answered, error, unused);
        if (!answered) fail($sformatf("the KEY_WRITE got no response in %0d ring_clk cycles", RING_TIMEOUT));
      end
    join
    wait_clear("the trial's core reset");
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
    ring_write(REG_CTRL, 32'd1, "CTRL");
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

    if (errors != errors_before) failed_trials = {failed_trials, " ", signed_text(offset)};
    note($sformatf({"trial %s: rst_n up %7.3f ns after the header, request %s clk edges from the reset's end%s; %s; ",
                    "other slot %0d %s, slot %0d %s; %s"},
                   signed_text(offset), (release_ps - header_ps) / 1000.0, signed_text(seen),
                   seen == 0 ? " (first core cycle)" : "", answer_text,
                   !slot, other_text, slot, slot_text, errors == errors_before ? "pass" : "FAIL"));
  endtask

  // Run the case that +case names: slot0 or slot1, the slot that the key write aims at
  initial begin
    int tenant_number;
    int first;
    int last;
    bit ok;
    string outcome;
    bench = "key write reset";
    if (!$value$plusargs("case=%s", case_name)) case_name = "slot0";
    if (!$value$plusargs("tenant=%d", tenant_number)) tenant_number = 45;
    if (!$value$plusargs("first=%d", first)) first = -15;
    if (!$value$plusargs("last=%d", last)) last = 15;
    tenant = 6'(tenant_number);
    slot = case_name == "slot1";
    note($sformatf("case %s, KEY_WRITE of tenant %0d slot %0d, offsets %0d to %0d", case_name, tenant, slot, first,
                   last));
    if (tenant == 0 || (case_name != "slot0" && case_name != "slot1")) begin
      fail($sformatf("unknown case %s or tenant %0d", case_name, tenant));
    end else begin
      sec_time = NOW;
      power_on();

      // Load tenant 0's row, which a mistaken merge would copy
      for (int s = 0; s < 2; s++) begin
        tenant_zero_key[s] = random_key();
        load_key(6'd0, s[0], tenant_zero_key[s]);
      end
      note($sformatf("keys of tenant 0 loaded at %0.3f ns", $realtime));

      for (int offset = first; offset <= last; offset++) trial(offset);

      // Tenant 0's row must be as loaded
      ring_write(REG_CTRL, 32'd1, "CTRL");
      for (int s = 0; s < 2; s++) begin
        query(6'd0, tenant_zero_key[s], s[0], ok, outcome);
        if (!ok) fail($sformatf("tenant 0's slot %0d lost its key (%s)", s, outcome));
      end
      if (first_cycle_trials == 0)
        fail("no trial had the request reach the core in its first cycle out of reset");
    end

    finish_case($sformatf("%0d trials, %0d with the request in the first core cycle out of reset%s", trials,
                          first_cycle_trials, failed_trials == "" ? "" : {", failed trials", failed_trials}));
  end
endmodule
