// Reset unknowns testbench

`timescale 1ns/1ps

module xcheck_tb;
  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 600;

  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic east_ready = 0;

  wire s_axis_tready;
  wire [255:0] pass_axis_tdata, reply_axis_tdata;
  wire [31:0] pass_axis_tkeep, reply_axis_tkeep;
  wire pass_axis_tlast, pass_axis_tvalid, reply_axis_tlast, reply_axis_tvalid;
  wire [7:0] pass_axis_tuser;
  wire [5:0] reply_axis_tuser;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  // Drive idle inputs
  // Data that no valid qualifies is left unknown, so that the check also finds a control path that reads it.
  dsv_guard dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out),
    .s_axis_tdata({256{1'bx}}), .s_axis_tkeep({32{1'bx}}), .s_axis_tlast(1'bx), .s_axis_tvalid(1'b0),
    .s_axis_tuser({6{1'bx}}), .s_axis_tready(s_axis_tready),
    .pass_axis_tdata(pass_axis_tdata), .pass_axis_tkeep(pass_axis_tkeep), .pass_axis_tlast(pass_axis_tlast),
    .pass_axis_tvalid(pass_axis_tvalid), .pass_axis_tuser(pass_axis_tuser), .pass_axis_tready(east_ready),
    .reply_axis_tdata(reply_axis_tdata), .reply_axis_tkeep(reply_axis_tkeep), .reply_axis_tlast(reply_axis_tlast),
    .reply_axis_tvalid(reply_axis_tvalid), .reply_axis_tuser(reply_axis_tuser), .reply_axis_tready(east_ready),
    .ring_in_valid(1'b0), .ring_in_data({32{1'bx}}), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .sec_time(32'h6000_0000)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  bit checking = 0;
  bit ring_checking = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknowns = 0;
  int ready_cycle = -1;

  task automatic report(string name, string value, string domain, int cycle);
    unknowns++;
    if (unknowns <= 20) $display("xcheck: %s is %s at %s cycle %0d (unknown)", name, value, domain, cycle);
  endtask

`define CHECK_CORE(signal) \
    if ($isunknown(signal)) report(`"signal`", $sformatf("%h", signal), "clk", core_cycles);
`define CHECK_RING(signal) \
    if ($isunknown(signal)) report(`"signal`", $sformatf("%h", signal), "ring_clk", ring_cycles);

  // Check the core outputs once per clk cycle
  always @(negedge clk) if (checking) begin
    core_cycles++;
    `CHECK_CORE(s_axis_tready)
    `CHECK_CORE(pass_axis_tvalid)
    `CHECK_CORE(pass_axis_tlast)
    `CHECK_CORE(pass_axis_tkeep)
    `CHECK_CORE(pass_axis_tuser)
    if (pass_axis_tvalid === 1'b1) `CHECK_CORE(pass_axis_tdata)
    `CHECK_CORE(reply_axis_tvalid)
    `CHECK_CORE(reply_axis_tlast)
    `CHECK_CORE(reply_axis_tkeep)
    `CHECK_CORE(reply_axis_tuser)
    if (reply_axis_tvalid === 1'b1) `CHECK_CORE(reply_axis_tdata)
    `CHECK_CORE(scan_out)
    if (s_axis_tready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycles;
  end

  // Check the ring outputs once per ring_clk cycle
  always @(negedge ring_clk) if (ring_checking) begin
    ring_cycles++;
    `CHECK_RING(ring_out_valid)
    if (ring_out_valid === 1'b1) `CHECK_RING(ring_out_data)
  end

  // Assert both resets with the clocks running, then idle
  // Checks start once the reset synchronisers have passed the asserted level on, so outputs must be known
  // while reset is held as well as after it.
  initial begin
    $display("xcheck: clocks running, resets not yet asserted");
    repeat (4) @(posedge clk);
    rst_n = 0;
    ring_rst_n = 0;
    $display("xcheck: resets asserted");
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_checking = 1;
      end
    join
    repeat (RESET_CYCLES) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    $display("xcheck: resets released, %0d clk cycles idle", IDLE_CYCLES);

    // Hold both east streams stalled for the first half, so an output valid left unknown cannot drain away
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    east_ready = 1;
    $display("xcheck: east streams ready");
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    checking = 0;
    ring_checking = 0;

    $display("xcheck: checked %0d clk cycles and %0d ring_clk cycles, %0d unknowns", core_cycles, ring_cycles,
             unknowns);
    if (ready_cycle < 0) $display("xcheck: s_axis_tready stayed low");
    else $display("xcheck: s_axis_tready rose at checked clk cycle %0d", ready_cycle);
    if (unknowns != 0) $error("xcheck: FAIL");
    else $display("xcheck: pass");
    $finish;
  end
endmodule
