// Ring access across the two resets testbench

`timescale 1ns/1ps

module ring_reset_tb;
  localparam int CLK_LOW_PS = 471;
  localparam int CLK_HIGH_PS = 470;
  localparam int CLK_PERIOD_PS = CLK_LOW_PS + CLK_HIGH_PS;
  localparam int RING_PERIOD_PS = 4000;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_QUIET_CYCLES = 3;
  localparam int RING_TIMEOUT = 300;
  localparam logic [31:0] ID_VALUE = 32'h44535601;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_MAX_AGE = 12'h004;

  // The ring reset of a power-on case falls at 20 ns and rises at 36 ns, so that the longest core reset released
  // before it still starts after time 0. The core reset is released 4 ns after it (20 ns after the ring reset fell, the
  // least that release 2.0's power-on order allows), with it, or 8 ns before it.
  localparam int RING_RELEASE_PS = 36000;
  localparam int CORE_AFTER_RING_PS = 4000;
  localparam int CORE_BEFORE_RING_PS = 8000;

  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;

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
    .s_axis_tdata({256{1'b0}}), .s_axis_tkeep({32{1'b0}}), .s_axis_tlast(1'b0), .s_axis_tvalid(1'b0),
    .s_axis_tuser(6'd0), .s_axis_tready(s_axis_tready),
    .pass_axis_tdata(pass_axis_tdata), .pass_axis_tkeep(pass_axis_tkeep), .pass_axis_tlast(pass_axis_tlast),
    .pass_axis_tvalid(pass_axis_tvalid), .pass_axis_tuser(pass_axis_tuser), .pass_axis_tready(1'b1),
    .reply_axis_tdata(reply_axis_tdata), .reply_axis_tkeep(reply_axis_tkeep), .reply_axis_tlast(reply_axis_tlast),
    .reply_axis_tvalid(reply_axis_tvalid), .reply_axis_tuser(reply_axis_tuser), .reply_axis_tready(1'b1),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data), .sec_time(32'h6543_2800)
  );

  // Run the clocks with the guard testbench's edges
  initial forever begin
    #(CLK_LOW_PS * 1ps) clk = 1;
    #(CLK_HIGH_PS * 1ps) clk = 0;
  end
  always #(RING_PERIOD_PS * 1ps / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Reach the crossing's request synchroniser and the core's answer state
  // The core's access strobe is combinational and is gone in the netlists, so the test reads the crossing's state
  // flops, whose register names synthesis keeps. An access starts at a clk edge where core_state leaves 0 with refuse
  // still 0, and a refusal at one where it leaves 0 as refuse rises. The netlists hold those flops with an inverted
  // output only.
`ifdef GATE_LEVEL
  wire request_sync = dut.\u_reg_ring.u_req_sync .q;
  wire [1:0] core_state = ~{dut.\u_reg_ring.core_state[1]$_DFFE_PP_ .QN,
                            dut.\u_reg_ring.core_state[0]$_DFFE_PP_ .QN};
  wire core_ack = ~dut.\u_reg_ring.ack$_DFFE_PP_ .QN;
  wire core_refuse = ~dut.\u_reg_ring.refuse$_DFFE_PP_ .QN;
`else
  wire request_sync = dut.u_reg_ring.u_req_sync.q;
  wire [1:0] core_state = dut.u_reg_ring.core_state;
  wire core_ack = dut.u_reg_ring.ack;
  wire core_refuse = dut.u_reg_ring.refuse;
`endif

  string case_name;
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ring reset: error at %0.3f ns: %s", $realtime, message);
  endtask

  // Count the accesses that the core starts and the requests that it refuses against the master's requests
  // A request is open from its header until the core starts or refuses it, or until a ring reset ends, after which the
  // node has dropped it. A start without an open request was made before the first request or a second time.
  bit core_watching = 0;
  bit request_open = 0;
  bit request_refused = 0;
  int requests = 0;
  int starts = 0;
  int refusals = 0;
  int unknown_states = 0;
  int unknown_requests = 0;
  int core_edges = 0;
  logic [1:0] last_state = 2'd0;
  logic last_ack = 0;
  logic last_refuse = 0;
  always @(negedge clk) if (core_watching) begin
    core_edges++;
    if ($isunknown(request_sync)) unknown_requests++;
    if ($isunknown({core_state, core_ack, core_refuse})) begin
      unknown_states++;
      if (unknown_states == 1)
        fail($sformatf("the core's answer state is unknown %0d clk edges after rst_n rose", core_edges));
    end else begin
      if (last_state == 2'd0 && core_state != 2'd0) begin
        if (core_refuse && !last_refuse) begin
          refusals++;
          if (!request_open) fail("the core refused a request with no request open");
          request_refused = request_open;
        end else if (core_refuse || (core_state == 2'd2 && (!core_ack || last_ack))) begin
          fail($sformatf("core_state left 0 for %0d with ack %0d to %0d and refuse %0d to %0d", core_state, last_ack,
                         core_ack, last_refuse, core_refuse));
        end else begin
          starts++;
          if (!request_open)
            fail(requests == 0 ? "the core started an access before the master's first request"
                               : $sformatf("the core started an access with no request open, after %0d requests",
                                           requests));
        end
        request_open = 0;
      end
      last_state = core_state;
      last_ack = core_ack;
      last_refuse = core_refuse;
    end
  end

  // Collect the ring's flits once the quiet window has passed
  bit ring_watching = 0;
  logic [31:0] flits [$];
  int unknown_flits = 0;
  always @(negedge ring_clk) if (ring_watching) begin
    if ($isunknown(ring_out_valid)) begin
      unknown_flits++;
      if (unknown_flits == 1) fail("ring_out_valid is unknown");
    end else if (ring_out_valid) begin
      flits.push_back(ring_out_data);
    end
  end

  // Send one request, header and data flit
  task automatic send(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    if (flits.size() != 0) begin
      fail($sformatf("%0d flits arrived after the last response, so an access was answered twice", flits.size()));
      flits.delete();
    end
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {1'b0, write, 2'b00, 4'd0, 12'd0, address};
    requests++;
    request_open = 1;
    request_refused = 0;
    @(negedge ring_clk);
    if (write) begin
      ring_in_data = wdata;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  // Send one access and wait for its response
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit answered, output bit error);
    int waited;
    logic [31:0] header;
    send(write, address, wdata);

    // Poll on the rising edge, half a cycle after the collector
    answered = 0;
    error = 0;
    rdata = 0;
    for (waited = 0; waited < RING_TIMEOUT && flits.size() == 0; waited++) @(posedge ring_clk);
    if (flits.size() == 0) return;
    header = flits.pop_front();

    // Take error 1 as the answer to a refusal, which no case here may meet, since none sends to a core in reset
    if (header === {1'b1, write, 1'b1, 1'b0, 4'd0, 12'd0, address}) begin
      answered = 1;
      error = 1;
      if (!request_refused) fail($sformatf("access to 0x%03h answered with error 1 and not refused", address));
      else fail($sformatf("access to 0x%03h refused with error 1, and no case here sends to a core in reset", address));
      if (!write) begin
        @(posedge ring_clk);
        rdata = flits.size() == 0 ? 'x : flits.pop_front();
        if (rdata !== 0) fail($sformatf("read of 0x%03h answered with error 1 and data 0x%08h", address, rdata));
      end
      return;
    end
    if (header !== {1'b1, write, 1'b0, 1'b0, 4'd0, 12'd0, address}) begin
      fail($sformatf("access to 0x%03h answered with header 0x%08h", address, header));
      return;
    end
    if (request_open || request_refused)
      fail($sformatf("access to 0x%03h answered without an access in the core", address));
    if (!write) begin
      @(posedge ring_clk);
      if (flits.size() == 0) begin
        fail($sformatf("read of 0x%03h has no data flit", address));
        return;
      end
      rdata = flits.pop_front();
    end
    answered = 1;
  endtask

  task automatic read_register(input logic [11:0] address, input string name, output logic [31:0] data);
    bit answered;
    bit error;
    access(0, address, 0, data, answered, error);
    if (!answered) fail($sformatf("read of %s got no response in %0d ring_clk cycles", name, RING_TIMEOUT));
    if (!answered || error) data = 'x;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, name, data);
    if ($isunknown(data)) return;
    if (data !== expected) fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
    else $display("ring reset: %s reads 0x%08h", name, data);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    bit answered;
    bit error;
    access(1, address, data, unused, answered, error);
    if (!answered) fail($sformatf("write of %s got no response in %0d ring_clk cycles", name, RING_TIMEOUT));
    else if (!error) $display("ring reset: %s written with 0x%08h", name, data);
  endtask

  // Pulse ring_rst_n for its least hold, from a falling ring_clk edge
  // The node drops any request that it holds, so no open request may start in the core afterwards.
  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 0;
    $display("ring reset: ring_rst_n low at %0.3f ns", $realtime);
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1;
    request_open = 0;
    $display("ring reset: ring_rst_n released at %0.3f ns", $realtime);
  endtask

  // Wait out the node's quiet window after the ring reset
  task automatic ring_quiet();
    repeat (RING_QUIET_CYCLES + 1) @(negedge ring_clk);
    ring_watching = 1;
  endtask

  // Power on from unknown registers
  // Each reset pin is high until its own pulse, so a domain whose reset comes later runs from unknown registers until
  // then. The core is watched from the rise of rst_n, when its reset has been taken.
  task automatic power_on(input int core_cycles, input int core_release_ps);
    int core_fall_ps = core_release_ps - core_cycles * CLK_PERIOD_PS;
    int ring_fall_ps = RING_RELEASE_PS - RING_RESET_CYCLES * RING_PERIOD_PS;
    $display("ring reset: rst_n low for %0d clk cycles from %0.3f ns, ring_rst_n for %0d ring_clk cycles from %0.3f ns",
             core_cycles, core_fall_ps / 1000.0, RING_RESET_CYCLES, ring_fall_ps / 1000.0);
    $display("ring reset: rst_n rises %0.3f ns after ring_rst_n fell", (core_release_ps - ring_fall_ps) / 1000.0);
    fork
      begin
        #(core_fall_ps * 1ps) rst_n = 0;
        #(core_cycles * CLK_PERIOD_PS * 1ps) rst_n = 1;
        core_watching = 1;
        $display("ring reset: rst_n released at %0.3f ns", $realtime);
      end
      begin
        #(ring_fall_ps * 1ps) ring_rst_n = 0;
        #(RING_RESET_CYCLES * RING_PERIOD_PS * 1ps) ring_rst_n = 1;
        $display("ring reset: ring_rst_n released at %0.3f ns", $realtime);
      end
    join
    ring_quiet();
  endtask

  // Read the identity and the configuration, then write a register and read it back
  task automatic check_after_power_on();
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(12'h001, 32'd0, "CTRL");
    expect_read(12'h003, 32'd0, "SEED");
    expect_read(REG_MAX_AGE, 32'd62, "MAX_AGE");
    expect_read(12'h005, 32'd0, "SWEEP_INTERVAL");
    expect_read(12'h006, 32'd12, "EPOCH_SHIFT");
    expect_read(12'h007, 32'd3600, "WINDOW_BACK");
    expect_read(12'h008, 32'd300, "WINDOW_AHEAD");
    expect_write(REG_MAX_AGE, 32'd5, "MAX_AGE");
    expect_read(REG_MAX_AGE, 32'd5, "MAX_AGE");
  endtask

  // Pulse the ring reset alone while the ring is idle
  // The core keeps its configuration, so MAX_AGE still reads 5.
  task automatic ring_reset_idle();
    repeat (20) @(negedge ring_clk);
    ring_reset_pulse();
    ring_quiet();
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_MAX_AGE, 32'd5, "MAX_AGE");
    expect_write(REG_MAX_AGE, 32'd6, "MAX_AGE");
    expect_read(REG_MAX_AGE, 32'd6, "MAX_AGE");
  endtask

  // Pulse the ring reset alone while a write waits for its response
  // The ring reset falls +cut_delay ring_clk cycles (1 by default) after the write's data flit, so the node takes it
  // about 3.5 cycles later, while the core serves the write or acknowledges it. The write may have taken effect, and
  // it must not take effect twice: a later write of 9 must read back as 9.
  task automatic ring_reset_waiting();
    int cut_delay;
    logic [31:0] data;
    if (!$value$plusargs("cut_delay=%d", cut_delay)) cut_delay = 1;
    repeat (20) @(negedge ring_clk);
    send(1, REG_MAX_AGE, 32'd7);
    repeat (cut_delay) @(negedge ring_clk);
    if (flits.size() != 0) fail("the write was answered before the ring reset, so no access waited");
    ring_reset_pulse();
    if (flits.size() != 0) $display("ring reset: the cut write was answered before the node took the ring reset");
    flits.delete();
    ring_quiet();
    expect_read(REG_ID, ID_VALUE, "ID");
    read_register(REG_MAX_AGE, "MAX_AGE", data);
    if (data === 32'd7) $display("ring reset: the cut write of MAX_AGE took effect");
    else if (data === 32'd5) $display("ring reset: the cut write of MAX_AGE had no effect");
    else if (!$isunknown(data)) fail($sformatf("MAX_AGE read 0x%08h after the cut write, expected 5 or 7", data));
    expect_write(REG_MAX_AGE, 32'd9, "MAX_AGE");
    expect_read(REG_MAX_AGE, 32'd9, "MAX_AGE");
  endtask

  // Run the case that +case names
  // coreN_before, coreN_with and coreN_after power on with a core reset of N clk cycles released 4 ns after the ring
  // reset, with it or 8 ns before it. ring_idle and ring_waiting power on as core25_before and then pulse the ring
  // reset alone.
  initial begin
    int core_cycles = 0;
    string order;
    int release_ps;
    int lost;
    if (!$value$plusargs("case=%s", case_name)) case_name = "core25_before";
    $display("ring reset: case %s", case_name);
    order = "";
    if (case_name == "ring_idle" || case_name == "ring_waiting") begin
      core_cycles = 25;
      order = "before";
    end else if (case_name.len() > 4 && case_name.substr(0, 3) == "core") begin
      for (int i = 4; i < case_name.len(); i++) if (case_name[i] == "_") begin
        core_cycles = case_name.substr(4, i - 1).atoi();
        order = case_name.substr(i + 1, case_name.len() - 1);
        break;
      end
    end
    case (order)
      "before": release_ps = RING_RELEASE_PS + CORE_AFTER_RING_PS;
      "with": release_ps = RING_RELEASE_PS;
      "after": release_ps = RING_RELEASE_PS - CORE_BEFORE_RING_PS;
      default: release_ps = -1;
    endcase
    if (release_ps < 0 || core_cycles < 1 || release_ps - core_cycles * CLK_PERIOD_PS < 0) begin
      fail($sformatf("unknown case %s", case_name));
    end else begin
      power_on(core_cycles, release_ps);
      check_after_power_on();
      if (case_name == "ring_idle") ring_reset_idle();
      if (case_name == "ring_waiting") ring_reset_waiting();
    end

    repeat (4) @(negedge ring_clk);
    if (flits.size() != 0) fail($sformatf("%0d stray flits after the last access", flits.size()));
    // Every answered request was started or refused once, and only the cut write may be missing
    lost = case_name == "ring_waiting" ? 1 : 0;
    if (starts + refusals > requests || starts + refusals < requests - lost)
      fail($sformatf("the core started %0d accesses and refused %0d for %0d requests", starts, refusals, requests));
    $display("ring reset: %0d requests, %0d accesses started, %0d refused, %0d clk edges watched, %0d with %s",
             requests, starts, refusals, core_edges, unknown_requests, "an unknown request");
    if (errors != 0) begin
      $display("ring reset case %s: FAIL, %0d errors, first: %s", case_name, errors, first_error);
      $error("ring reset: FAIL");
    end else begin
      $display("ring reset case %s: PASS", case_name);
    end
    $finish;
  end
endmodule
