// Cookie epochs across the wrap of sec_time testbench

`timescale 1ns/1ps

module epoch_wrap_tb;
  `include "guard_ports.svh"

  localparam logic [5:0] TENANT = 6'd45;

  logic [127:0] keys [0:1];
  int shift = 12;
  int trials = 0;
  int missed = 0;
  int admitted = 0;
  int listed = 0;
  int refused = 0;

  // Set the epoch and the window, then step the seconds count
  task automatic configure(input int epoch_shift, input logic [31:0] back, input logic [31:0] ahead,
                           input logic [31:0] now);
    shift = epoch_shift;
    ring_write(REG_EPOCH_SHIFT, epoch_shift, "EPOCH_SHIFT");
    ring_write(REG_WINDOW_BACK, back, "WINDOW_BACK");
    ring_write(REG_WINDOW_AHEAD, ahead, "WINDOW_AHEAD");
    ring_check(REG_EPOCH_SHIFT, epoch_shift, "EPOCH_SHIFT");
    set_time(now);
    note($sformatf("EPOCH_SHIFT %0d, WINDOW_BACK %0d, WINDOW_AHEAD %0d, sec_time 0x%08h", epoch_shift, back, ahead,
                   now));
  endtask

  // Judge a cookie of version 1 by the verdict rules
  // Epochs are compared modulo 2**(32 - EPOCH_SHIFT), so the epoch before epoch 0 is the last one before the wrap.
  function automatic bit rules_admit(input logic [31:0] stamp, input logic [31:0] now, input logic [31:0] back,
                                     input logic [31:0] ahead);
    longint distance = longint'($signed(stamp - now));
    longint epochs = longint'(1) << (32 - shift);
    longint stamp_epoch = longint'(stamp >> shift);
    longint now_epoch = longint'(now >> shift);
    bit window = distance >= -longint'(back) && distance <= longint'(ahead);
    bit epoch = stamp_epoch == now_epoch || stamp_epoch == (now_epoch + epochs - 1) % epochs;
    return window && epoch;
  endfunction

  // Send a server cookie hashed under the key of its epoch's slot, then a query without a cookie from its source
  // An admitted source must then pass as listed. A refused one gets a BADCOOKIE reply whose fresh cookie is stamped
  // now under the current epoch's key, and its later query a TC reply.
  task automatic cookie_trial(input logic [31:0] stamp, input bit admit, input logic [31:0] back,
                              input logic [31:0] ahead, input string what);
    logic [31:0] now = sec_time;
    logic [31:0] source = fresh_source();
    logic [63:0] client = {$urandom(), $urandom()};
    logic [31:0] stamp_epoch = stamp >> shift;
    logic [31:0] now_epoch = now >> shift;
    logic [31:0] fresh_stamp;
    logic [63:0] fresh_hash;
    int errors_before = errors;
    string outcome;
    bit found;

    trials++;
    if (rules_admit(stamp, now, back, ahead) != admit)
      fail($sformatf("bench: %s is %s by the verdict rules", what, admit ? "refused" : "admitted"));
    build_query(SERVER_COOKIE, source, client, stamp,
                cookie_hash(keys[stamp_epoch[0]], client, 8'd1, 24'd0, stamp, source));
    send_frame(TENANT);
    next_frame(400, what, found);
    if (found && got_stream == STREAM_PASS) outcome = $sformatf("passed with tuser 0x%02h", got_user);
    else if (found) outcome = $sformatf("reply with RCODE %0d", got[45][3:0]);
    else outcome = "no frame";
    if (found && admit) begin
      check_pass({2'b10, TENANT}, what);
      admitted++;
    end else if (found) begin
      check_badcookie(TENANT, client, what, fresh_stamp, fresh_hash);
      if (fresh_stamp !== now)
        fail($sformatf("%s: fresh cookie stamped 0x%08h, now is 0x%08h", what, fresh_stamp, now));
      else if (fresh_hash !== cookie_hash(keys[now_epoch[0]], client, 8'd1, 24'd0, now, source))
        fail($sformatf("%s: fresh cookie not hashed under the key of slot %0d", what, now_epoch[0]));
      refused++;
    end

    // Ask again from the same source without a cookie
    build_query(NO_COOKIE, source, 0, 0, 0);
    send_frame(TENANT);
    next_frame(400, {what, ", then a query without a cookie"}, found);
    if (found && got_stream == STREAM_PASS) outcome = {outcome, ", then passed as listed"};
    else if (found) outcome = {outcome, ", then a TC reply"};
    if (found && admit) begin
      check_pass({2'b00, TENANT}, {what, ", then a query without a cookie from its source"});
      listed++;
    end else if (found && (got_stream != STREAM_REPLY || got[44][1] !== 1'b1))
      fail($sformatf("%s: a query without a cookie from the refused source got no TC reply", what));

    if (errors != errors_before) missed++;
    note($sformatf("trial %s: EPOCH_SHIFT %0d, now 0x%08h, T 0x%08h, d %0d, eT 0x%0h, eN 0x%0h, slot %0d: %s; %s",
                   what, shift, now, stamp, $signed(stamp - now), stamp_epoch, now_epoch, stamp_epoch[0], outcome,
                   errors == errors_before ? (admit ? "admitted as required" : "refused as required")
                                           : (admit ? "NOT admitted as required" : "NOT refused as required")));
  endtask

  // Run the last epoch before the wrap at one epoch length
  task automatic wrap_trial(input int epoch_shift, input logic [31:0] back, input logic [31:0] now,
                            input logic [31:0] stamp);
    configure(epoch_shift, back, epoch_shift == 4 ? 2 : 300, now);
    cookie_trial(stamp, 1, back, epoch_shift == 4 ? 2 : 300, $sformatf("wrap at shift %0d", epoch_shift));
  endtask

  // Refuse a cookie two epochs back across the wrap
  // WINDOW_BACK is opened to three epochs, so that the epoch check alone refuses it.
  task automatic two_back_trial(input int epoch_shift, input logic [31:0] now, input logic [31:0] stamp);
    logic [31:0] back = (32'd3 << epoch_shift) - 1;
    configure(epoch_shift, back, 2, now);
    cookie_trial(stamp, 0, back, 2, $sformatf("two epochs back at shift %0d", epoch_shift));
  endtask

  initial begin
    bench = "epoch wrap";
    if (!$value$plusargs("case=%s", case_name)) case_name = "wrap12";
    note($sformatf("case %s", case_name));
    power_on();

    // Load both slots of the tenant and enable the guard
    keys[0] = random_key();
    keys[1] = random_key();
    load_key(TENANT, 0, keys[0]);
    load_key(TENANT, 1, keys[1]);
    ring_write(REG_CTRL, 1, "CTRL");

    case (case_name)
      "no_wrap": begin
        configure(12, 3600, 300, 32'h6543_2864);
        cookie_trial(32'h6543_2832, 1, 3600, 300, "current epoch");
        cookie_trial(32'h6543_1ff0, 1, 3600, 300, "previous epoch");
      end
      "wrap4": wrap_trial(4, 15, 32'd1, 32'hffff_fff4);
      "wrap12": wrap_trial(12, 3600, 32'd23, 32'hffff_fc5d);
      "wrap20": wrap_trial(20, 3600, 32'd1024, 32'hffff_fc00);
      "wrap31": wrap_trial(31, 3600, 32'd23, 32'hffff_fc5d);
      "two_back": begin
        two_back_trial(4, 32'd1, 32'hffff_ffe8);
        two_back_trial(12, 32'd23, 32'hffff_ec5d);
        two_back_trial(20, 32'd1024, 32'hffef_fc00);
      end
      default: fail($sformatf("unknown case %s", case_name));
    endcase

    // Hold the outcome counters to the trials
    if (trials > 0) begin
      ring_check(REG_PASS_ADMITTED, admitted, "pass_admitted");
      ring_check(REG_PASS_LISTED, listed, "pass_listed");
      ring_check(REG_REPLY_BADCOOKIE, refused, "reply_badcookie");
    end
    finish_case($sformatf("%0d trials, %0d not as required", trials, missed));
  end
endmodule
