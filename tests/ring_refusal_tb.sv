// Ring write refusal testbench

`timescale 1ns/1ps

module ring_refusal_tb;
  localparam int CLK_LOW_PS = 471;
  localparam int CLK_HIGH_PS = 470;
  localparam int CLK_PERIOD_PS = CLK_LOW_PS + CLK_HIGH_PS;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int RING_TIMEOUT = 256;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] SEED = 12'h003;

  // Phase window of the ring edge from which CTRL is written, after a rising clk edge
  // The node's request then changes more than 300 ps away from every clk edge that samples it, so each trial serves
  // its write in the same clk cycle after the aligned edge and only the release moves.
  localparam int PHASE_FROM_PS = 200;
  localparam int PHASE_TO_PS = 436;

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
  logic pass_axis_tready = 1;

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
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tuser(6'd0), .s_axis_tready(s_axis_tready),
    .pass_axis_tdata(pass_axis_tdata), .pass_axis_tkeep(pass_axis_tkeep), .pass_axis_tlast(pass_axis_tlast),
    .pass_axis_tvalid(pass_axis_tvalid), .pass_axis_tuser(pass_axis_tuser), .pass_axis_tready(pass_axis_tready),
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

  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ring refusal: error at %0.3f ns: %s", $realtime, message);
  endtask

  // Collect the ring's flits
  logic [31:0] flits [$];
  always @(negedge ring_clk) if (ring_rst_n && ring_out_valid === 1'b1) flits.push_back(ring_out_data);

  // Send one access and wait for its response
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output bit error, output logic [31:0] rdata, output bit answered);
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
    error = 0;
    rdata = 0;
    for (waited = 0; waited < RING_TIMEOUT && flits.size() == 0; waited++) @(posedge ring_clk);
    if (flits.size() == 0) begin
      fail($sformatf("access to 0x%03h got no response in %0d ring_clk cycles", address, RING_TIMEOUT));
      return;
    end
    header = flits.pop_front();
    if ({header[31:30], header[28:0]} !== {1'b1, write, 1'b0, 4'd0, 12'd0, address}) begin
      fail($sformatf("access to 0x%03h answered with header 0x%08h", address, header));
      return;
    end
    error = header[29];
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

  task automatic write_accepted(input logic [11:0] address, input logic [31:0] data, input string name);
    bit error, answered;
    logic [31:0] unused;
    access(1, address, data, error, unused, answered);
    if (answered && error) fail($sformatf("write of %s refused", name));
  endtask

  // Offer one two-beat frame on the west stream
  task automatic send_frame(input int number);
    int waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (++waited > CLEAR_TIMEOUT) begin
        fail($sformatf("s_axis_tready stayed low for %0d clk cycles", CLEAR_TIMEOUT));
        return;
      end
    end
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1;
      s_axis_tkeep = '1;
      s_axis_tlast = (beat == 1);
      s_axis_tdata = {224'd0, 8'(number), 8'(beat), 16'h86DD};
      do @(posedge clk); while (s_axis_tready !== 1'b1);
    end
    @(negedge clk);
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
  endtask

  // Wait for a falling ring edge inside the phase window
  task automatic align_ring_edge();
    longint phase;
    do begin
      @(negedge ring_clk);
      phase = ($realtime * 1000.0 - CLK_LOW_PS);
      phase = ((phase % CLK_PERIOD_PS) + CLK_PERIOD_PS) % CLK_PERIOD_PS;
    end while (phase < PHASE_FROM_PS || phase >= PHASE_TO_PS);
  endtask

  // Offsets of the frame's release, in clk cycles after the aligned ring edge
  int first_offset;
  int last_offset;
  int refused = 0;
  int accepted = 0;
  initial begin
    if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = 0;
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 40;

    // Power on in the order of the chip integration notes
    // rst_n stays low until well after ring_rst_n fell, so that the core's request synchroniser has sampled the
    // node's reset request before the core leaves its reset.
    fork
      begin
        repeat (48) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    repeat (4) @(negedge ring_clk);
    $display("ring refusal: resets released, offsets %0d to %0d clk cycles", first_offset, last_offset);

    // Hold the seed change's drain on one frame, and release it a given number of clk cycles after the ring edge
    // from which CTRL is written. The write is answered with error 1 while the change runs and with error 0 once it
    // is over, and a read of CTRL must show the answer's outcome.
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      bit write_error, read_error, answered;
      logic [31:0] unused, value;
      pass_axis_tready = 0;
      send_frame(offset);
      write_accepted(SEED, 32'h5EED_0000 + offset, "SEED");
      align_ring_edge();
      fork
        begin
          repeat (offset) @(posedge clk);
          @(negedge clk);
          pass_axis_tready = 1;
        end
        access(1, CTRL, 32'd1, write_error, unused, answered);
      join
      if (!answered) break;
      access(0, CTRL, 0, read_error, value, answered);
      if (!answered) break;
      $display("ring refusal: offset %0d: CTRL write answered error %0d, CTRL reads %0d", offset, write_error,
               value);
      if (write_error && value !== 32'd0)
        fail($sformatf("CTRL write at offset %0d was answered as refused, and CTRL reads 0x%08h", offset, value));
      if (!write_error && value !== 32'd1)
        fail($sformatf("CTRL write at offset %0d was answered as accepted, and CTRL reads 0x%08h", offset, value));
      if (write_error) refused++;
      else accepted++;
      if (value !== 32'd0) write_accepted(CTRL, 32'd0, "CTRL");
    end

    // Check that the offsets crossed the end of the seed change
    if (refused == 0 || accepted == 0)
      fail($sformatf("%0d writes refused and %0d accepted, so the offsets missed the end of the seed change",
                     refused, accepted));
    $display("ring refusal: %0d writes refused, %0d accepted", refused, accepted);
    if (errors != 0) begin
      $display("ring refusal: FAIL, %0d errors, first: %s", errors, first_error);
      $error("ring refusal: FAIL");
    end else begin
      $display("ring refusal: PASS");
    end
    $finish;
  end
endmodule
