// SipHash half-round stage

module siphash_stage #(
    parameter STAGE = 0,
    parameter HALF_ROUNDS = 6,
    parameter TAG_W = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [4:0]       in_step,
    input  wire [255:0]     in_state,
    input  wire [159:0]     in_msg,
    input  wire [TAG_W-1:0] in_tag,
    output reg              out_valid,
    output reg  [4:0]       out_step,
    output reg  [255:0]     out_state,
    output reg  [159:0]     out_msg,
    output reg  [TAG_W-1:0] out_tag
);

    // Steps that can reach this stage
    // A job does step s in stage s mod HALF_ROUNDS, so the block boundaries (steps 4, 8 and 12) and the
    // round type are fixed per stage when HALF_ROUNDS is even.
    localparam [0:0] SEES_4 = ((4 % HALF_ROUNDS) == STAGE);
    localparam [0:0] SEES_8 = ((8 % HALF_ROUNDS) == STAGE);
    localparam [0:0] SEES_12 = ((12 % HALF_ROUNDS) == STAGE);
    localparam [0:0] FIXED_TYPE = ((HALF_ROUNDS % 2) == 0);
    localparam [0:0] STAGE_ODD = ((STAGE % 2) == 1);

    wire [63:0] v0_in;
    wire [63:0] v1_in;
    wire [63:0] v2_in;
    wire [63:0] v3_in;
    wire [63:0] m0;
    wire [63:0] m1;
    wire [63:0] m2;
    wire        at_4;
    wire        at_8;
    wire        at_12;
    wire [63:0] post_word;
    wire [63:0] pre_word;
    wire [63:0] v0;
    wire [63:0] v1;
    wire [63:0] v2;
    wire [63:0] v3;
    wire        second_half;
    wire [63:0] addend_0;
    wire [63:0] addend_2;
    wire [63:0] sum_0;
    wire [63:0] sum_2;
    wire [63:0] next_v0;
    wire [63:0] next_v1;
    wire [63:0] next_v2;
    wire [63:0] next_v3;
    wire        gclk;
    wire        load_m0;
    wire        load_m1;
    wire        load_m2;
    wire        m0_gclk;
    wire        m1_gclk;
    wire        m2_gclk;

    assign v0_in = in_state[63:0];
    assign v1_in = in_state[127:64];
    assign v2_in = in_state[191:128];
    assign v3_in = in_state[255:192];

    // Message words, last one with the length byte
    assign m0 = in_msg[63:0];
    assign m1 = in_msg[127:64];
    assign m2 = {8'd20, 24'd0, in_msg[159:128]};

    // Close one block and open the next
    assign at_4 = SEES_4 & (in_step == 5'd4);
    assign at_8 = SEES_8 & (in_step == 5'd8);
    assign at_12 = SEES_12 & (in_step == 5'd12);
    assign post_word = ({64{at_4}} & m0) | ({64{at_8}} & m1) | ({64{at_12}} & m2);
    assign pre_word = ({64{at_4}} & m1) | ({64{at_8}} & m2);
    assign v0 = v0_in ^ post_word;
    assign v1 = v1_in;
    assign v2 = v2_in ^ {56'd0, {8{at_12}}};
    assign v3 = v3_in ^ pre_word;

    // Share the two adders between the half-round types
    assign second_half = FIXED_TYPE ? STAGE_ODD : in_step[0];
    assign addend_0 = second_half ? v3 : v1;
    assign addend_2 = second_half ? v1 : v3;
    assign sum_0 = v0 + addend_0;
    assign sum_2 = v2 + addend_2;

    // Rotate and mix
    assign next_v0 = second_half ? sum_0 : {sum_0[31:0], sum_0[63:32]};
    assign next_v1 = second_half ? ({v1[46:0], v1[63:47]} ^ sum_2) : ({v1[50:0], v1[63:51]} ^ sum_0);
    assign next_v2 = second_half ? {sum_2[31:0], sum_2[63:32]} : sum_2;
    assign next_v3 = second_half ? ({v3[42:0], v3[63:43]} ^ sum_0) : ({v3[47:0], v3[63:48]} ^ sum_2);

    // Slot occupancy
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Load the slot only when it carries a job
    clock_gate u_gate (
        .clk     (clk),
        .en      (in_valid),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        out_step <= in_step + 5'd1;
        out_state <= {next_v3, next_v2, next_v1, next_v0};
        out_tag <= in_tag;
    end

    // Carry each message word up to its last read
    // Load a word only while a later step of the job reads it, which for m0, m1 and m2 ends at steps 4, 8 and 12.
    // Behind that step the register keeps an older job's word, and no stage reads it there.
    assign load_m0 = in_valid & (in_step < 5'd4);
    assign load_m1 = in_valid & (in_step < 5'd8);
    assign load_m2 = in_valid & (in_step < 5'd12);

    clock_gate u_m0_gate (
        .clk     (clk),
        .en      (load_m0),
        .test_en (scan_en),
        .gclk    (m0_gclk)
    );

    clock_gate u_m1_gate (
        .clk     (clk),
        .en      (load_m1),
        .test_en (scan_en),
        .gclk    (m1_gclk)
    );

    clock_gate u_m2_gate (
        .clk     (clk),
        .en      (load_m2),
        .test_en (scan_en),
        .gclk    (m2_gclk)
    );

    always @(posedge m0_gclk) begin
        out_msg[63:0] <= in_msg[63:0];
    end

    always @(posedge m1_gclk) begin
        out_msg[127:64] <= in_msg[127:64];
    end

    always @(posedge m2_gclk) begin
        out_msg[159:128] <= in_msg[159:128];
    end

endmodule
