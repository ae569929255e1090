// Ring answers across a core reset testbench

`timescale 1ns/1ps

module ring_answer_tb;
  `include "guard_ports.svh"

  localparam int CORE_RESET_CYCLES = 200;
  localparam int LEAD_RING_CYCLES = 60;
  localparam logic [31:0] MAX_AGE_RESET = 62;
  localparam logic [31:0] MAX_AGE_WRITTEN = 5;
  localparam logic [5:0] TENANT = 6'd37;

  // Times in an epoch of slot 0 and in the next, at the reset EPOCH_SHIFT of 12
  localparam logic [31:0] SLOT_TIME = 32'h6543_2810;
  localparam logic [31:0] OTHER_SLOT_TIME = SLOT_TIME + 32'h1000;

  // Times that bound the answers, in picoseconds
  // The node raises a request 2 ring_clk cycles after the edge that takes its header for a read and 3 for a write
  // (header decode, data flit and request flop), and the core sees it 1 to 3 clk cycles later through its
  // synchroniser. The core enters reset 3 to 5 clk cycles after rst_n falls, and a request that it sees up to 2 to 4
  // cycles after rst_n rises still meets the reset. A KEY_WRITE writes its row at most 8 clk cycles after it starts.
  localparam int RESET_ENTRY_EARLIEST_PS = 3 * CLK_PERIOD_PS;
  localparam int RESET_ENTRY_LATEST_PS = 5 * CLK_PERIOD_PS;
  localparam int RESET_EXIT_EARLIEST_PS = 2 * CLK_PERIOD_PS;
  localparam int RESET_EXIT_LATEST_PS = 4 * CLK_PERIOD_PS;
  localparam int KEY_ROW_LATEST_PS = 8 * CLK_PERIOD_PS;

  function automatic int request_earliest_ps(input bit write);
    return (write ? 3 : 2) * RING_PERIOD_PS + CLK_PERIOD_PS;
  endfunction

  function automatic int request_latest_ps(input bit write);
    return (write ? 3 : 2) * RING_PERIOD_PS + 3 * CLK_PERIOD_PS;
  endfunction

  int trials = 0;
  int missed = 0;
  int refusals = 0;

  function automatic string answer_name(input bit answered, input bit error);
    if (!answered) return "no answer";
    return error ? "error 1" : "no error";
  endfunction

  function automatic string cycles_text(input int picoseconds);
    return $sformatf("%0.2f", picoseconds / real'(CLK_PERIOD_PS));
  endfunction

  // Close a trial, counting it as missed when it raised an error
  function automatic void trial_verdict(input int errors_before, input string line);
    trials++;
    if (errors != errors_before) missed++;
    note($sformatf("trial %s; %s", line, errors == errors_before ? "as required" : "NOT as required"));
  endfunction

  // Release the core reset around one access to MAX_AGE
  // The header is driven LEAD_RING_CYCLES falling ring_clk edges after the trial starts and taken at the rising edge
  // after it. rst_n rises lead_ps after that edge, so a negative lead puts the header after the rise.
  task automatic release_trial(input bit write, input int lead_ps);
    int header_ps = LEAD_RING_CYCLES * RING_PERIOD_PS + RING_PERIOD_PS / 2;
    int rise_ps = header_ps + lead_ps;
    int fall_ps = rise_ps - CORE_RESET_CYCLES * CLK_PERIOD_PS;
    int errors_before = errors;
    bit answered;
    bit error;
    logic [31:0] data;
    logic [31:0] after;
    string what = $sformatf("%s of MAX_AGE, header %s clk cycles before the rise of rst_n", write ? "write" : "read",
                            cycles_text(lead_ps));

    @(negedge ring_clk);
    fork
      begin
        #(fall_ps * 1ps) rst_n = 0;
        #((rise_ps - fall_ps) * 1ps) rst_n = 1;
      end
      begin
        repeat (LEAD_RING_CYCLES) @(negedge ring_clk);
        ring_send_now(write, REG_MAX_AGE, MAX_AGE_WRITTEN);
        ring_answer(write, REG_MAX_AGE, answered, error, data);
      end
    join
    wait_clear("the core reset");
    ring_read(REG_MAX_AGE, "MAX_AGE", after);

    // Judge the answer against its effect, and against the bounds where the request surely met the reset or not
    if (!answered) fail($sformatf("%s: no answer", what));
    else if (error) refusals++;
    if (answered && error && request_earliest_ps(write) - lead_ps > RESET_EXIT_LATEST_PS)
      fail($sformatf("%s: answered with error 1 after the core left reset", what));
    if (answered && !error && request_latest_ps(write) - lead_ps < RESET_EXIT_EARLIEST_PS)
      fail($sformatf("%s: answered without error while the core was in reset", what));
    if (write && answered && after !== (error ? MAX_AGE_RESET : MAX_AGE_WRITTEN))
      fail($sformatf("%s: answered with %s, then MAX_AGE read %0d", what, answer_name(answered, error), after));
    if (!write && answered && data !== (error ? 32'd0 : MAX_AGE_RESET))
      fail($sformatf("%s: answered with %s and data %0d", what, answer_name(answered, error), data));
    if (!write && after !== MAX_AGE_RESET) fail($sformatf("%s: MAX_AGE read %0d afterwards", what, after));
    trial_verdict(errors_before, $sformatf("%s: %s%s, MAX_AGE %0d after", what, answer_name(answered, error),
                                           write ? "" : $sformatf(" with data %0d", data), after));
  endtask

  // Read which key a slot holds, from the fresh cookie of a BADCOOKIE reply stamped in that slot's epoch
  task automatic slot_key(input logic [31:0] now, input logic [127:0] candidates [0:3], output int found_key);
    logic [31:0] source = fresh_source();
    logic [63:0] client = {$urandom(), $urandom()};
    logic [31:0] stamp;
    logic [63:0] hash;
    bit found;
    found_key = -1;
    set_time(now);
    build_query(CLIENT_COOKIE, source, client, 0, 0);
    send_frame(TENANT);
    next_frame(400, "client cookie query", found);
    if (!found) return;
    check_badcookie(TENANT, client, "client cookie query", stamp, hash);
    if (stamp !== now) fail($sformatf("fresh cookie stamped 0x%08h, now is 0x%08h", stamp, now));
    for (int k = 0; k < 4; k++)
      if (found_key < 0 && hash === cookie_hash(candidates[k], client, 8'd1, 24'd0, now, source)) found_key = k;
  endtask

  // Cut a KEY_WRITE of the tenant's current slot by a core reset
  // The slot holds an old key and the other slot a key of its own, and a new key is staged. rst_n falls fall_ps after
  // the rising ring_clk edge that takes the header and stays low for low_cycles. An answer with error 1 must leave
  // the old key, and it may come only if the request can have met the reset before its row was written. An answer
  // without error must leave the key staged when the access was made: the new key if the request can have reached
  // the core before its reset, or the zero key if it can have reached it after, since the reset clears KEY0 to KEY3.
  task automatic key_write_trial(input int fall_ps, input int low_cycles);
    string names [0:3] = '{"the old", "the new", "the zero", "its own"};
    logic [127:0] keys [0:3];
    int errors_before = errors;
    bit slot = SLOT_TIME[12];
    bit answered;
    bit error;
    logic [31:0] unused;
    int held;
    int other;
    int rise_ps = fall_ps + low_cycles * CLK_PERIOD_PS;
    bit new_key_legal = request_earliest_ps(1) < fall_ps + RESET_ENTRY_LATEST_PS;
    bit zero_key_legal = request_latest_ps(1) > rise_ps + RESET_EXIT_EARLIEST_PS;
    bit refusal_legal = request_earliest_ps(1) <= rise_ps + RESET_EXIT_LATEST_PS &&
                        request_latest_ps(1) + KEY_ROW_LATEST_PS >= fall_ps + RESET_ENTRY_EARLIEST_PS;
    string what = $sformatf("KEY_WRITE of slot %0d, rst_n low %s clk cycles after the header for %0d cycles", slot,
                            cycles_text(fall_ps), low_cycles);

    // Load both slots and stage the new key
    keys[0] = random_key();
    keys[1] = random_key();
    keys[2] = 0;
    keys[3] = random_key();
    set_time(SLOT_TIME);
    load_key(TENANT, slot, keys[0]);
    load_key(TENANT, !slot, keys[3]);
    stage_key(keys[1]);

    @(negedge ring_clk);
    fork
      begin
        #((RING_PERIOD_PS / 2 + fall_ps) * 1ps) rst_n = 0;
        #(low_cycles * CLK_PERIOD_PS * 1ps) rst_n = 1;
      end
      begin
        ring_send_now(1, REG_KEY_WRITE, {23'd0, slot, 2'b00, TENANT});
        ring_answer(1, REG_KEY_WRITE, answered, error, unused);
      end
    join

    // Enable the guard again and read both slots
    wait_clear("the core reset");
    send_filler();
    ring_write(REG_CTRL, 1, "CTRL");
    slot_key(SLOT_TIME, keys, held);
    slot_key(OTHER_SLOT_TIME, keys, other);
    set_time(SLOT_TIME);

    // Judge the answer against the keys
    if (!answered) fail($sformatf("%s: no answer", what));
    else if (error) refusals++;
    if (answered && error && held != 0)
      fail($sformatf("%s: answered with error 1, and the slot holds %s key", what,
                     held < 0 ? "an unknown" : names[held]));
    if (answered && error && !refusal_legal)
      fail($sformatf("%s: answered with error 1, though the request cannot have met the reset", what));
    if (answered && !error && !(held == 1 && new_key_legal) && !(held == 2 && zero_key_legal))
      fail($sformatf("%s: answered without error, and the slot holds %s key", what,
                     held < 0 ? "an unknown" : names[held]));
    if (other != 3)
      fail($sformatf("%s: the other slot holds %s key", what, other < 0 ? "an unknown" : names[other]));
    trial_verdict(errors_before, $sformatf("%s: %s, the slot holds %s key, the other slot %s key", what,
                                           answer_name(answered, error), held < 0 ? "an unknown" : names[held],
                                           other < 0 ? "an unknown" : names[other]));
  endtask

  // Sweep the header from 40 clk cycles before the rise of rst_n to 8 after
  task automatic release_sweep(input bit write, input int step_ps);
    ring_check(REG_MAX_AGE, MAX_AGE_RESET, "MAX_AGE");
    for (int lead_ps = 40 * CLK_PERIOD_PS; lead_ps >= -8 * CLK_PERIOD_PS; lead_ps -= step_ps)
      release_trial(write, lead_ps);
  endtask

  // Sweep the fall of rst_n over a window after the header, and its length from 5 to 12 clk cycles
  task automatic key_write_sweep(input int first_cycle, input int last_cycle, input int step_ps);
    ring_write(REG_CTRL, 1, "CTRL");
    for (int fall_ps = first_cycle * CLK_PERIOD_PS; fall_ps <= last_cycle * CLK_PERIOD_PS; fall_ps += step_ps)
      for (int low_cycles = 5; low_cycles <= 12; low_cycles++)
        key_write_trial(fall_ps, low_cycles);
  endtask

  initial begin
    int step_ps;
    bench = "ring answer";
    if (!$value$plusargs("case=%s", case_name)) case_name = "write_release";
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = CLK_PERIOD_PS / 2;
    note($sformatf("case %s, step %0d ps", case_name, step_ps));
    power_on();
    case (case_name)
      "write_release": release_sweep(1, step_ps);
      "read_release": release_sweep(0, step_ps);
      "key_write_early": key_write_sweep(1, 5, step_ps);
      "key_write_late": key_write_sweep(12, 22, step_ps);
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    finish_case($sformatf("%0d trials, %0d answered with error 1, %0d not as required", trials, refusals, missed));
  end
endmodule
