// Ring access after power-on testbench

`timescale 1ns/1ps

module ring_reset_tb;
  localparam int CLK_LOW_PS = 471;
  localparam int CLK_HIGH_PS = 470;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_QUIET_CYCLES = 3;
  localparam int RING_TIMEOUT = 300;
  localparam int CORE_SYNC_STAGES = 3;
  localparam logic [31:0] ID_VALUE = 32'h44535601;

  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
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
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Reach the request level that the core samples
  // Synthesis keeps the synchronisers as modules under their RTL instance names, so the netlists differ only in
  // the escaped name of the flattened path.
`ifdef GATE_LEVEL
  wire request_sync = dut.\u_reg_ring.u_req_sync .q;
`else
  wire request_sync = dut.u_reg_ring.u_req_sync.q;
`endif

  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ring reset: error at %0.3f ns: %s", $realtime, message);
  endtask

  // Check the request level before each clk edge that the core takes out of reset
  // The core's reset synchroniser has three stages, so the fourth edge after rst_n rises is the first of these.
  int core_edges_after_release = -1;
  int unknown_requests = 0;
  always @(posedge clk) if (core_edges_after_release >= 0) core_edges_after_release++;
  always @(negedge clk) if (core_edges_after_release >= CORE_SYNC_STAGES && $isunknown(request_sync)) begin
    unknown_requests++;
    if (unknown_requests == 1)
      fail($sformatf("the core's request synchroniser is unknown before clk edge %0d after rst_n rose",
                     core_edges_after_release + 1));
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

  // Send one access and wait for its response
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit answered);
    int waited;
    logic [31:0] header;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {1'b0, write, 2'b00, 4'd0, 12'd0, address};
    @(negedge ring_clk);
    if (write) begin
      ring_in_data = wdata;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;

    // Poll on the rising edge, half a cycle after the collector
    answered = 0;
    rdata = 0;
    for (waited = 0; waited < RING_TIMEOUT && flits.size() == 0; waited++) @(posedge ring_clk);
    if (flits.size() == 0) return;
    header = flits.pop_front();
    if (header !== {1'b1, write, 1'b0, 1'b0, 4'd0, 12'd0, address}) begin
      fail($sformatf("access to 0x%03h answered with header 0x%08h", address, header));
      return;
    end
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

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit answered;
    access(0, address, 0, data, answered);
    if (!answered) fail($sformatf("read of %s got no response in %0d ring_clk cycles", name, RING_TIMEOUT));
    else if (data !== expected) fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
    else $display("ring reset: %s reads 0x%08h", name, data);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    bit answered;
    access(1, address, data, unused, answered);
    if (!answered) fail($sformatf("write of %s got no response in %0d ring_clk cycles", name, RING_TIMEOUT));
    else $display("ring reset: %s written with 0x%08h", name, data);
  endtask

  // Power on from unknown registers with the guard testbench's reset timing
  // Both resets are low from the start. rst_n rises after +core_reset_cycles clk cycles (12 by default, as in the
  // guard testbench, where the core leaves reset 0.6 ns after the ring reset has reached the node) and ring_rst_n
  // after RING_RESET_CYCLES ring_clk cycles.
  int core_reset_cycles;
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 12;
    $display("ring reset: both resets low, rst_n for %0d clk cycles and ring_rst_n for %0d ring_clk cycles",
             core_reset_cycles, RING_RESET_CYCLES);
    fork
      begin
        repeat (core_reset_cycles) @(negedge clk);
        rst_n = 1;
        core_edges_after_release = 0;
        $display("ring reset: rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1;
        $display("ring reset: ring_rst_n released at %0.3f ns", $realtime);
      end
    join

    // Wait out the node's quiet window
    repeat (RING_QUIET_CYCLES + 1) @(negedge ring_clk);
    ring_watching = 1;

    // Read the identity and the reset values of the configuration
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h001, 32'd0, "CTRL");
    expect_read(12'h003, 32'd0, "SEED");
    expect_read(12'h004, 32'd62, "MAX_AGE");
    expect_read(12'h005, 32'd0, "SWEEP_INTERVAL");
    expect_read(12'h006, 32'd12, "EPOCH_SHIFT");
    expect_read(12'h007, 32'd3600, "WINDOW_BACK");
    expect_read(12'h008, 32'd300, "WINDOW_AHEAD");

    // Write a register and read it back
    expect_write(12'h004, 32'd5, "MAX_AGE");
    expect_read(12'h004, 32'd5, "MAX_AGE");

    repeat (4) @(negedge ring_clk);
    if (flits.size() != 0) fail($sformatf("%0d stray flits after the last access", flits.size()));
    $display("ring reset: %0d clk edges checked after rst_n rose, %0d with an unknown request",
             core_edges_after_release, unknown_requests);
    if (errors != 0) begin
      $display("ring reset: FAIL, %0d errors, first: %s", errors, first_error);
      $error("ring reset: FAIL");
    end else begin
      $display("ring reset: PASS");
    end
    $finish;
  end
endmodule
