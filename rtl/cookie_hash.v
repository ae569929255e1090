// Cookie hash ring

module cookie_hash #(
    parameter HALF_ROUNDS = 6,
    parameter TAG_W = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [127:0]     in_key,
    input  wire [159:0]     in_msg,
    input  wire [TAG_W-1:0] in_tag,
    output wire             out_valid,
    output wire [63:0]      out_hash,
    output wire [TAG_W-1:0] out_tag,
    output wire             ready_soon,
    output wire             idle
);

    // A job ends its last half-round (step 19) in this stage
    localparam LAST = 19 % HALF_ROUNDS;

    wire [HALF_ROUNDS-1:0]         slot_valid;
    wire [HALF_ROUNDS-1:0]         slot_live;
    wire [5*HALF_ROUNDS-1:0]       slot_step;
    wire [256*HALF_ROUNDS-1:0]     slot_state;
    wire [160*HALF_ROUNDS-1:0]     slot_msg;
    wire [TAG_W*HALF_ROUNDS-1:0]   slot_tag;
    wire [63:0]                    k0;
    wire [63:0]                    k1;
    wire [159:0]                   words;
    wire [255:0]                   init_state;
    wire                           enter;
    wire                           head_valid;
    wire [4:0]                     head_step;
    wire [255:0]                   head_state;
    wire [159:0]                   head_msg;
    wire [TAG_W-1:0]               head_tag;
    wire [255:0]                   last_state;
    wire [63:0]                    digest;

    // Pack the message bytes into little-endian words
    genvar b;
    generate
        for (b = 0; b < 20; b = b + 1) begin : gen_byte
            assign words[8*b+7:8*b] = in_msg[159-8*b:152-8*b];
        end
    endgenerate

    // Initial state with the first block already mixed into v3
    assign k0 = in_key[63:0];
    assign k1 = in_key[127:64];
    assign init_state[63:0] = k0 ^ 64'h736f6d6570736575;
    assign init_state[127:64] = k1 ^ 64'h646f72616e646f6d;
    assign init_state[191:128] = k0 ^ 64'h6c7967656e657261;
    assign init_state[255:192] = k1 ^ 64'h7465646279746573 ^ words[63:0];

    // Take a job when an empty slot passes
    assign in_ready = ~slot_live[HALF_ROUNDS-1];
    assign enter = in_valid & in_ready;
    assign head_valid = enter | slot_live[HALF_ROUNDS-1];
    assign head_step = enter ? 5'd0 : slot_step[5*HALF_ROUNDS-1 -: 5];
    assign head_state = enter ? init_state : slot_state[256*HALF_ROUNDS-1 -: 256];
    assign head_msg = enter ? words : slot_msg[160*HALF_ROUNDS-1 -: 160];
    assign head_tag = enter ? in_tag : slot_tag[TAG_W*HALF_ROUNDS-1 -: TAG_W];

    // Tell whether the slot reaching stage 0 two cycles from now will be empty
    // A job that has done 18 or more steps here finishes before it gets there.
    assign ready_soon = ~slot_live[HALF_ROUNDS-3] | (slot_step[5*(HALF_ROUNDS-3)+4 -: 5] >= 5'd18);

    // Ring of stages
    genvar s;
    generate
        for (s = 0; s < HALF_ROUNDS; s = s + 1) begin : gen_stage
            if (s == 0) begin : gen_head
                siphash_stage #(
                    .STAGE       (0),
                    .HALF_ROUNDS (HALF_ROUNDS),
                    .TAG_W       (TAG_W)
                ) u_stage (
                    .clk       (clk),
                    .rst       (rst),
                    .scan_en   (scan_en),
                    .in_valid  (head_valid),
                    .in_step   (head_step),
                    .in_state  (head_state),
                    .in_msg    (head_msg),
                    .in_tag    (head_tag),
                    .out_valid (slot_valid[0]),
                    .out_step  (slot_step[4:0]),
                    .out_state (slot_state[255:0]),
                    .out_msg   (slot_msg[159:0]),
                    .out_tag   (slot_tag[TAG_W-1:0])
                );
            end else begin : gen_body
                siphash_stage #(
                    .STAGE       (s),
                    .HALF_ROUNDS (HALF_ROUNDS),
                    .TAG_W       (TAG_W)
                ) u_stage (
                    .clk       (clk),
                    .rst       (rst),
                    .scan_en   (scan_en),
                    .in_valid  (slot_live[s-1]),
                    .in_step   (slot_step[5*s-1 -: 5]),
                    .in_state  (slot_state[256*s-1 -: 256]),
                    .in_msg    (slot_msg[160*s-1 -: 160]),
                    .in_tag    (slot_tag[TAG_W*s-1 -: TAG_W]),
                    .out_valid (slot_valid[s]),
                    .out_step  (slot_step[5*s+4 -: 5]),
                    .out_state (slot_state[256*s+255 -: 256]),
                    .out_msg   (slot_msg[160*s+159 -: 160]),
                    .out_tag   (slot_tag[TAG_W*s+TAG_W-1 -: TAG_W])
                );
            end

            // Free the slot behind a finished job
            if (s == LAST) begin : gen_last
                assign slot_live[s] = slot_valid[s] & (slot_step[5*s+4 -: 5] != 5'd20);
            end else begin : gen_pass
                assign slot_live[s] = slot_valid[s];
            end
        end
    endgenerate

    // Fold the finished state
    assign last_state = slot_state[256*LAST+255 -: 256];
    assign digest = last_state[63:0] ^ last_state[127:64] ^ last_state[191:128] ^ last_state[255:192];
    assign out_valid = slot_valid[LAST] & (slot_step[5*LAST+4 -: 5] == 5'd20);
    assign out_tag = slot_tag[TAG_W*LAST+TAG_W-1 -: TAG_W];

    // Output byte 0 is the low byte of the digest
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_out_byte
            assign out_hash[63-8*b:56-8*b] = digest[8*b+7:8*b];
        end
    endgenerate

    assign idle = ~|slot_valid;

endmodule
