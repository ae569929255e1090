// BIST status after a new start testbench

`timescale 1ns/1ps

module bist_status_tb;
  `include "guard_ports.svh"

  localparam int WAIT_CYCLES = 2000;
  localparam int BIST_POLLS = 4000;
  localparam logic [31:0] STATUS_DONE = 32'h0001_0000;
  localparam logic [31:0] STATUS_BUSY = 32'h0002_0000;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h0000_0002;
  localparam logic [5:0] TENANT = 6'd21;
  localparam int FRAMES = 4;

  logic [7:0] sent_bytes [$];
  int sent_length [$];
  int waiting_reads = 0;
  int waiting_misses = 0;

  // Build a query for the disabled guard and keep a copy to compare with what leaves
  function automatic void next_query();
    build_query(CLIENT_COOKIE, fresh_source(), {$urandom(), $urandom()}, 0, 0);
    sent_length.push_back(frame_length);
    for (int i = 0; i < frame_length; i++) sent_bytes.push_back(frame[i]);
  endfunction

  // Check that the next frame out is the oldest query sent, passed unchanged with its tags clear
  task automatic expect_passed(input string what);
    bit found;
    int length = sent_length.pop_front();
    logic [7:0] sent [0:FRAME_BYTES-1];
    for (int i = 0; i < length; i++) sent[i] = sent_bytes.pop_front();
    next_frame(WAIT_CYCLES + 20000, what, found);
    if (!found) return;
    if (got_stream != STREAM_PASS || got_user !== {2'b00, TENANT} || got_length != length)
      fail($sformatf("%s left on stream %0d with tuser 0x%02h and %0d bytes, sent %0d", what, got_stream, got_user,
                     got_length, length));
    else
      for (int i = 0; i < length; i++)
        if (got[i] !== sent[i]) begin
          fail($sformatf("%s passed with byte %0d changed", what, i));
          break;
        end
  endtask

  // Poll BIST_STATUS until done, allowing only 0 and busy before it
  // March C- takes thousands of cycles and a read about 40, so busy must show before done.
  task automatic wait_done(input string what);
    logic [31:0] status = 0;
    int polls = 0;
    int busy_reads = 0;
    int start = cycle;
    while (polls < BIST_POLLS && status !== STATUS_DONE) begin
      ring_read(REG_BIST_STATUS, "BIST_STATUS", status);
      polls++;
      if ($isunknown(status)) return;
      if (status === STATUS_BUSY) busy_reads++;
      if (status !== 0 && status !== STATUS_BUSY && status !== STATUS_DONE) begin
        fail($sformatf("%s: BIST_STATUS read 0x%08h before the run ended, expected 0 or busy", what, status));
        return;
      end
    end
    if (status !== STATUS_DONE) fail($sformatf("%s: BIST not done after %0d reads", what, polls));
    else if (busy_reads == 0) fail($sformatf("%s: BIST_STATUS read done without busy before it", what));
    else note($sformatf("%s: BIST_STATUS 0x%08h after %0d reads and %0d cycles, %0d of them busy", what, status, polls,
                        cycle - start, busy_reads));
  endtask

  // Start BIST, then wait for its end and the clear after it
  task automatic first_run();
    ring_write(REG_BIST_CTRL, 1, "BIST_CTRL");
    wait_done("first run");
    wait_clear("the first run");
    ring_check(REG_STATUS, 0, "STATUS after the first run");
    ring_check(REG_BIST_STATUS, STATUS_DONE, "BIST_STATUS after the first run");
  endtask

  // Start again and read the status while the start waits
  // The new start must clear done and the fail bits at once, so every read from the answer on shows 0.
  task automatic start_and_hold(input string why);
    logic [31:0] status;
    int start;
    int last_read = 0;
    note($sformatf("BIST_CTRL written 1 while %s", why));
    ring_write(REG_BIST_CTRL, 1, "BIST_CTRL");
    start = cycle;
    while (cycle - start < WAIT_CYCLES) begin
      ring_read(REG_BIST_STATUS, "BIST_STATUS", status);
      last_read = cycle - start;
      if (waiting_reads == 0) ring_check(REG_STATUS, STATUS_BIST_BUSY, "STATUS after the accepted start");
      if ($isunknown(status)) continue;
      waiting_reads++;
      if (waiting_reads == 1)
        note($sformatf("BIST_STATUS 0x%08h %0d cycles after the accepted start", status, last_read));
      if (status !== 0) begin
        waiting_misses++;
        fail($sformatf("BIST_STATUS read 0x%08h %0d cycles after the accepted start, while %s", status, last_read,
                       why));
      end
    end
    note($sformatf("BIST_STATUS 0x%08h %0d cycles after the accepted start (%0d reads while waiting)", status,
                   last_read, waiting_reads));
    ring_check(REG_STATUS, STATUS_BIST_BUSY, "STATUS at the end of the wait");
  endtask

  // Hold both east streams with four frames in the buffer
  task automatic stalled_east();
    east_ready[STREAM_PASS] = 0;
    east_ready[STREAM_REPLY] = 0;
    for (int i = 0; i < FRAMES; i++) begin
      next_query();
      send_frame(TENANT);
    end
    repeat (20) @(negedge clk);
    note($sformatf("%0d frames wait in the buffer with both east streams stalled", FRAMES));
    start_and_hold("both east streams stall");
    if (ended_stream.size() != 0) fail("a frame left while both east streams stalled");

    // Free the streams and let the test run
    east_ready[STREAM_PASS] = 1;
    east_ready[STREAM_REPLY] = 1;
    for (int i = 0; i < FRAMES; i++) expect_passed($sformatf("frame %0d held in the buffer", i + 1));
  endtask

  // Leave a frame open at the west edge
  task automatic open_frame();
    next_query();
    next_beat = 0;
    send_beats(TENANT, 2);
    note("a frame is open at the west edge after 2 of its beats");
    start_and_hold("a frame is open at the west edge");
    send_beats(TENANT, FRAME_BYTES);
    expect_passed("the frame open at the start");
  endtask

  initial begin
    bench = "bist status";
    if (!$value$plusargs("case=%s", case_name)) case_name = "stalled_east";
    note($sformatf("case %s", case_name));
    power_on();
    first_run();
    case (case_name)
      "stalled_east": stalled_east();
      "open_frame": open_frame();
      default: fail($sformatf("unknown case %s", case_name));
    endcase

    // Poll the new run to its end
    wait_done("second run");
    wait_clear("the second run");
    ring_check(REG_STATUS, 0, "STATUS after the second run");
    ring_check(REG_BIST_STATUS, STATUS_DONE, "BIST_STATUS after the second run");
    finish_case($sformatf("%0d reads while the start waited, %0d not 0", waiting_reads, waiting_misses));
  end
endmodule
