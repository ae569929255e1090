// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;
  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD_NS = 10.0;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // The pattern is longer than any chain, so every flop is loaded with known bits before they come out
  localparam int PATTERN_BITS = longest() + 64;
  localparam int SHIFTS = longest() + PATTERN_BITS;

  logic scan_clk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire s_axis_tready, pass_axis_tvalid, pass_axis_tlast, reply_axis_tvalid, reply_axis_tlast, ring_out_valid;
  wire [255:0] pass_axis_tdata, reply_axis_tdata;
  wire [31:0] pass_axis_tkeep, reply_axis_tkeep, ring_out_data;
  wire [7:0] pass_axis_tuser;
  wire [5:0] reply_axis_tuser;

  // Hold the functional clocks low and shift both domains on the scan clock
  dsv_guard dut (
    .clk(1'b0), .rst_n(1'b1), .ring_clk(1'b0), .ring_rst_n(1'b1),
    .scan_clk(scan_clk), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tdata('0), .s_axis_tkeep('0), .s_axis_tlast(1'b0), .s_axis_tvalid(1'b0), .s_axis_tuser('0),
    .s_axis_tready(s_axis_tready),
    .pass_axis_tdata(pass_axis_tdata), .pass_axis_tkeep(pass_axis_tkeep), .pass_axis_tlast(pass_axis_tlast),
    .pass_axis_tvalid(pass_axis_tvalid), .pass_axis_tuser(pass_axis_tuser), .pass_axis_tready(1'b1),
    .reply_axis_tdata(reply_axis_tdata), .reply_axis_tkeep(reply_axis_tkeep), .reply_axis_tlast(reply_axis_tlast),
    .reply_axis_tvalid(reply_axis_tvalid), .reply_axis_tuser(reply_axis_tuser), .reply_axis_tready(1'b1),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .sec_time('0)
  );

  initial forever begin
    #(SCAN_PERIOD_NS / 2) scan_clk = 1;
    #(SCAN_PERIOD_NS / 2) scan_clk = 0;
  end

  bit pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Fill each chain's pattern from its own xorshift generator, so that crossed chains differ
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // Compare after each falling edge, then drive the next bit
  // After k rising edges, bit k - length of the pattern is on the chain's output, inverted once per flop.
  initial begin
    $display("scan flush: %0d shifts of %0d-bit patterns at %0.1f ns", SHIFTS, PATTERN_BITS, SCAN_PERIOD_NS);
    #0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = shift - CHAIN_LENGTH[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan flush: chain %0d shift %0d: scan_out %b, expected %b (mismatch)",
                       chain, shift, scan_out[chain], expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
      if (shift % 500 == 0) $display("scan flush: shift %0d", shift);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan flush: chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
    $display("scan flush: shift done");
    if (mismatches.sum() != 0) $error("scan flush: FAIL");
    $finish;
  end
endmodule
