// Hash ring message words

`ifndef HALF_ROUNDS
`define HALF_ROUNDS 5
`endif

module hash_ring_tb;
  localparam int HALF_ROUNDS = `HALF_ROUNDS;
  localparam int TAG_W = 5;
  localparam int JOBS = 3000;

  bit              clk = 0;
  bit              rst = 1;
  bit              in_valid = 0;
  bit [127:0]      in_key;
  bit [159:0]      in_msg;
  bit [TAG_W-1:0]  in_tag;
  wire             in_ready;
  wire             out_valid;
  wire [63:0]      out_hash;
  wire [TAG_W-1:0] out_tag;
  wire             ready_soon;
  wire             idle;

  cookie_hash #(
    .HALF_ROUNDS (HALF_ROUNDS),
    .TAG_W       (TAG_W)
  ) u_ring (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_key     (in_key),
    .in_msg     (in_msg),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_hash   (out_hash),
    .out_tag    (out_tag),
    .ready_soon (ready_soon),
    .idle       (idle)
  );

  always #0.4705 clk = ~clk;

  function automatic bit [63:0] rotl(bit [63:0] x, int n);
    return (x << n) | (x >> (64 - n));
  endfunction

  // SipHash-2-4 of the 20 message bytes, byte 0 in the top byte, digest byte 0 first
  function automatic bit [63:0] siphash(bit [127:0] key, bit [159:0] msg);
    bit [63:0] v[4];
    bit [63:0] block;
    bit [7:0]  bytes[24];

    foreach (bytes[i])
      bytes[i] = (i < 20) ? msg[159 - 8 * i -: 8] : 8'd0;
    bytes[23] = 8'd20;
    v[0] = key[63:0] ^ 64'h736f6d6570736575;
    v[1] = key[127:64] ^ 64'h646f72616e646f6d;
    v[2] = key[63:0] ^ 64'h6c7967656e657261;
    v[3] = key[127:64] ^ 64'h7465646279746573;

    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 8; i++)
        block[8 * i +: 8] = bytes[8 * b + i];
      v[3] ^= block;
      repeat (2) sipround(v);
      v[0] ^= block;
    end
    v[2] ^= 64'hff;
    repeat (4) sipround(v);

    block = v[0] ^ v[1] ^ v[2] ^ v[3];
    for (int i = 0; i < 8; i++)
      siphash[63 - 8 * i -: 8] = block[8 * i +: 8];
  endfunction

  function automatic void sipround(ref bit [63:0] v[4]);
    v[0] += v[1]; v[1] = rotl(v[1], 13); v[1] ^= v[0]; v[0] = rotl(v[0], 32);
    v[2] += v[3]; v[3] = rotl(v[3], 16); v[3] ^= v[2];
    v[0] += v[3]; v[3] = rotl(v[3], 21); v[3] ^= v[0];
    v[2] += v[1]; v[1] = rotl(v[1], 17); v[1] ^= v[2]; v[2] = rotl(v[2], 32);
  endfunction

  bit [63:0] expected [1 << TAG_W];
  int        issued = 0;
  int        checked = 0;
  int        errors = 0;
  int        load = 100;

  // Compare every result with its job's hash
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (out_hash !== expected[out_tag]) begin
        errors++;
        if (errors <= 10)
          $display("hash ring: job %0d gave %h, expected %h", out_tag, out_hash, expected[out_tag]);
      end
      checked++;
    end
  end

  // Offer jobs at a load that changes every few hundred jobs
  // Gaps of different lengths put new jobs behind older ones in every slot, so a stage that read a word
  // left from an earlier job would give a wrong hash.
  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst = 0;
    while (issued < JOBS) begin
      if (issued % 250 == 0)
        load = (issued / 250) % 2 ? 100 : 10 + $urandom_range(0, 80);
      #0.1;
      in_valid = ($urandom_range(0, 99) < load);
      in_key = {$urandom, $urandom, $urandom, $urandom};
      in_msg = {$urandom, $urandom, $urandom, $urandom, $urandom};
      in_tag = issued % (1 << TAG_W);
      expected[in_tag] = siphash(in_key, in_msg);
      @(posedge clk);
      if (in_valid && in_ready) begin
        issued++;
        if (issued % 1000 == 0)
          $display("hash ring: %0d jobs issued, %0d hashes checked", issued, checked);
      end
    end
    #0.1 in_valid = 0;
    repeat (20 * HALF_ROUNDS) @(posedge clk);

    $display("hash ring: HALF_ROUNDS %0d, %0d jobs, %0d hashes checked, %0d errors", HALF_ROUNDS, issued, checked,
             errors);
    if (errors == 0 && checked == issued && idle)
      $display("HASH RING PASS");
    else
      $display("HASH RING FAIL");
    $finish;
  end
endmodule
