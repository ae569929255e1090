// Guard testbench helpers

package dsv_tb_pkg;

  // SipHash-2-4 as described in "SipHash: a fast short-input PRF"
  // (Aumasson and Bernstein), section 2; the key is {k1, k0}.
  function automatic logic [63:0] rotl64(logic [63:0] value, int amount);
    /* verilator no_inline_task */
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic void sip_round(inout logic [63:0] v0, inout logic [63:0] v1,
                                    inout logic [63:0] v2, inout logic [63:0] v3);
    /* verilator no_inline_task */
    v0 = v0 + v1;
    v1 = rotl64(v1, 13);
    v1 = v1 ^ v0;
    v0 = rotl64(v0, 32);
    v2 = v2 + v3;
    v3 = rotl64(v3, 16);
    v3 = v3 ^ v2;
    v0 = v0 + v3;
    v3 = rotl64(v3, 21);
    v3 = v3 ^ v0;
    v2 = v2 + v1;
    v1 = rotl64(v1, 17);
    v1 = v1 ^ v2;
    v2 = rotl64(v2, 32);
  endfunction

  // Hash len bytes of message (byte 0 in message[0])
  function automatic logic [63:0] siphash24(logic [127:0] key, logic [7:0] message [0:31], int len);
    /* verilator no_inline_task */
    logic [63:0] k0;
    logic [63:0] k1;
    logic [63:0] v0;
    logic [63:0] v1;
    logic [63:0] v2;
    logic [63:0] v3;
    logic [63:0] block;
    int blocks;
    k0 = key[63:0];
    k1 = key[127:64];
    v0 = k0 ^ 64'h736f6d6570736575;
    v1 = k1 ^ 64'h646f72616e646f6d;
    v2 = k0 ^ 64'h6c7967656e657261;
    v3 = k1 ^ 64'h7465646279746573;

    // compress the whole blocks, then the tail with the length byte
    blocks = len / 8;
    for (int b = 0; b <= blocks; b++) begin
      block = 0;
      for (int i = 0; i < 8; i++)
        if (b * 8 + i < len)
          block[8*i +: 8] = message[b*8 + i];
      if (b == blocks)
        block[63:56] = len[7:0];
      v3 = v3 ^ block;
      sip_round(v0, v1, v2, v3);
      sip_round(v0, v1, v2, v3);
      v0 = v0 ^ block;
    end

    // finalise
    v2 = v2 ^ 64'hff;
    for (int r = 0; r < 4; r++)
      sip_round(v0, v1, v2, v3);
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  // Cookie hash over client cookie, version, reserved, T and source.
  // The client cookie and hash are in wire order, first byte in the top bits.
  function automatic logic [63:0] cookie_hash(logic [127:0] key, logic [63:0] client,
                                              logic [7:0] version, logic [23:0] reserved,
                                              logic [31:0] stamp, logic [31:0] source);
    /* verilator no_inline_task */
    logic [7:0] message [0:31];
    logic [63:0] result;
    logic [63:0] wire_order;
    for (int i = 0; i < 32; i++)
      message[i] = 0;
    for (int i = 0; i < 8; i++)
      message[i] = client[63 - 8*i -: 8];
    message[8] = version;
    for (int i = 0; i < 3; i++)
      message[9 + i] = reserved[23 - 8*i -: 8];
    for (int i = 0; i < 4; i++)
      message[12 + i] = stamp[31 - 8*i -: 8];
    for (int i = 0; i < 4; i++)
      message[16 + i] = source[31 - 8*i -: 8];
    result = siphash24(key, message, 20);

    // output bytes are the result little-endian
    for (int i = 0; i < 8; i++)
      wire_order[63 - 8*i -: 8] = result[8*i +: 8];
    return wire_order;
  endfunction

  // Check against the test vector of the paper's Appendix A
  function automatic bit siphash_self_test();
    /* verilator no_inline_task */
    logic [7:0] message [0:31];
    logic [127:0] key;
    for (int i = 0; i < 32; i++)
      message[i] = 8'(i);
    for (int i = 0; i < 16; i++)
      key[8*i +: 8] = 8'(i);
    return siphash24(key, message, 15) == 64'ha129ca6149be45e5;
  endfunction

  // Allow-list address mix
  function automatic logic [31:0] mix(logic [31:0] address, logic [31:0] seed);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = address ^ seed;
    x = x ^ (x >> 16);
    x = x + (x << 5);
    x = x ^ (x >> 11);
    x = x + (x << 9);
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Bucket number {bank, row} of a source
  function automatic logic [10:0] bucket_of(logic [31:0] address, logic [31:0] seed);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = mix(address, seed);
    return {x[2:0], x[10:3]};
  endfunction

  // Ones-complement addition
  function automatic logic [15:0] csum_add(logic [15:0] sum, logic [15:0] word);
    /* verilator no_inline_task */
    logic [16:0] total;
    total = {1'b0, sum} + {1'b0, word};
    return total[15:0] + {15'b0, total[16]};
  endfunction

endpackage
