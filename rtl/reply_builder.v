// Reply builder

module reply_builder (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         sb_valid,
    output reg          sb_ready,
    input  wire [255:0] sb_data,
    input  wire [31:0]  sb_keep,
    input  wire         sb_last,
    input  wire [9:0]   sb_qend,
    input  wire         sb_has_opt,
    input  wire [15:0]  sb_qsum,

    input  wire         vd_valid,
    output reg          vd_ready,
    input  wire [1:0]   vd_action,
    input  wire         vd_admitted,
    input  wire         vd_host,
    input  wire [5:0]   vd_tenant,
    input  wire [63:0]  vd_client_cookie,
    input  wire [31:0]  vd_time,
    input  wire [63:0]  vd_hash,

    output reg  [255:0] pass_axis_tdata,
    output reg  [31:0]  pass_axis_tkeep,
    output reg          pass_axis_tlast,
    output reg  [7:0]   pass_axis_tuser,
    output reg          pass_axis_tvalid,
    input  wire         pass_axis_tready,

    output reg  [255:0] reply_axis_tdata,
    output reg  [31:0]  reply_axis_tkeep,
    output reg          reply_axis_tlast,
    output reg  [5:0]   reply_axis_tuser,
    output reg          reply_axis_tvalid,
    input  wire         reply_axis_tready,

    output wire         reply_idle
);

    genvar i;

    // Ones-complement fold of a raw word sum, zero kept apart from all ones
    function [15:0] fold_ones;
        input [21:0] sum;
        reg   [16:0] plain;
        reg   [15:0] carried;
        begin
            plain = {1'b0, sum[15:0]} + {11'd0, sum[21:16]};
            carried = plain[15:0] + 16'd1;
            fold_ones = plain[16] ? carried : plain[15:0];
        end
    endfunction

    // Residue of a raw word sum modulo all ones, so zero folds to zero
    function [15:0] fold_residue;
        input [21:0] sum;
        reg   [16:0] plain;
        reg   [16:0] carried;
        begin
            plain = {1'b0, sum[15:0]} + {11'd0, sum[21:16]};
            carried = plain + 17'd1;
            fold_residue = carried[16] ? carried[15:0] : plain[15:0];
        end
    endfunction

    // Carry-save sum of three words: the sum in the low half, the carries in the high half
    function [41:0] carry_save;
        input [20:0] a;
        input [20:0] b;
        input [20:0] c;
        reg   [20:0] carries;
        begin
            carries = (a & b) | (a & c) | (b & c);
            carry_save = {carries[19:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // Add a carry-save pair, the high half taken for both carries from the low half
    function [20:0] select_add;
        input [41:0] saved;
        reg   [11:0] low;
        reg   [9:0]  high;
        reg   [9:0]  high_carried;
        begin
            low = {1'b0, saved[10:0]} + {1'b0, saved[31:21]};
            high = saved[20:11] + saved[41:32];
            high_carried = saved[20:11] + saved[41:32] + 10'd1;
            select_add = {low[11] ? high_carried : high, low[10:0]};
        end
    endfunction

    // Bytes below a count
    function [31:0] bytes_below;
        input [4:0] count;
        begin
            bytes_below = ~(32'hFFFF_FFFF << count);
        end
    endfunction

    // Input entries

    reg         head_valid;
    reg [255:0] head_data;
    reg [31:0]  head_keep;
    reg         head_last;
    reg [9:0]   head_qend;
    reg         head_has_opt;
    reg [15:0]  head_qsum;

    reg         next_valid;
    reg [255:0] next_data;
    reg [31:0]  next_keep;
    reg         next_last;
    reg [9:0]   next_qend;
    reg         next_has_opt;
    reg [15:0]  next_qsum;

    wire        pop;
    wire        push = sb_valid & sb_ready;
    wire        head_load = (~head_valid | pop) & (next_valid | push);
    wire        next_load = push & head_valid & ~pop;
    wire        next_valid_next = (next_valid | (push & head_valid)) & ~pop;
    wire        head_clk;
    wire        next_clk;

    // Offer ready while the next entry will be free, so a beat always has room
    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
            sb_ready   <= 1'b0;
        end else begin
            head_valid <= (head_valid & ~pop) | next_valid | push;
            next_valid <= next_valid_next;
            sb_ready   <= ~next_valid_next;
        end
    end

    clock_gate u_gate_head (
        .clk     (clk),
        .en      (head_load),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_data    <= next_valid ? next_data : sb_data;
        head_keep    <= next_valid ? next_keep : sb_keep;
        head_last    <= next_valid ? next_last : sb_last;
    end

    // Gate the frame information of the head entry
    // Every beat of a frame carries the same information, so it loads only into an empty head or after a last beat.
    wire        head_info_clk;

    clock_gate u_gate_head_info (
        .clk     (clk),
        .en      (head_load & (~head_valid | head_last)),
        .test_en (scan_en),
        .gclk    (head_info_clk)
    );

    always @(posedge head_info_clk) begin
        head_qend    <= next_valid ? next_qend : sb_qend;
        head_has_opt <= next_valid ? next_has_opt : sb_has_opt;
        head_qsum    <= next_valid ? next_qsum : sb_qsum;
    end

    clock_gate u_gate_next (
        .clk     (clk),
        .en      (next_load),
        .test_en (scan_en),
        .gclk    (next_clk)
    );

    always @(posedge next_clk) begin
        next_data    <= sb_data;
        next_keep    <= sb_keep;
        next_last    <= sb_last;
        next_qend    <= sb_qend;
        next_has_opt <= sb_has_opt;
        next_qsum    <= sb_qsum;
    end

    // Verdict register with bypass

    reg         held_valid;
    reg [1:0]   held_action;
    reg         held_admitted;
    reg         held_host;
    reg [5:0]   held_tenant;
    reg [63:0]  held_cookie;
    reg [31:0]  held_time;
    reg [63:0]  held_hash;

    wire        issue_start;
    wire        verdict_take = vd_valid & vd_ready;
    wire        held_load = verdict_take & ~issue_start;
    wire        held_valid_next = held_valid ? ~issue_start : held_load;
    wire        held_clk;

    // Offer ready while the register will be empty
    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
            vd_ready   <= 1'b0;
        end else begin
            held_valid <= held_valid_next;
            vd_ready   <= ~held_valid_next;
        end
    end

    clock_gate u_gate_held (
        .clk     (clk),
        .en      (held_load),
        .test_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        held_action   <= vd_action;
        held_admitted <= vd_admitted;
        held_host     <= vd_host;
        held_tenant   <= vd_tenant;
        held_cookie   <= vd_client_cookie;
        held_time     <= vd_time;
        held_hash     <= vd_hash;
    end

    // Select the held verdict ahead of the input
    wire        verdict_present = held_valid | verdict_take;
    wire [1:0]  verdict_action = held_valid ? held_action : vd_action;
    wire        verdict_admitted = held_valid ? held_admitted : vd_admitted;
    wire        verdict_host = held_valid ? held_host : vd_host;
    wire [5:0]  verdict_tenant = held_valid ? held_tenant : vd_tenant;
    wire [63:0] verdict_cookie = held_valid ? held_cookie : vd_client_cookie;
    wire [31:0] verdict_time = held_valid ? held_time : vd_time;
    wire [63:0] verdict_hash = held_valid ? held_hash : vd_hash;
    wire        verdict_reply = |verdict_action;
    wire        verdict_badcookie = verdict_action[1];

    // Slot issue

    reg         frame_busy;
    reg         input_done;
    reg [4:0]   slot_index;

    reg         frame_reply;
    reg         frame_badcookie;
    reg         frame_opt;
    reg [7:0]   frame_user;
    reg [63:0]  frame_cookie;
    reg [31:0]  frame_time;
    reg [63:0]  frame_hash;
    reg [9:0]   frame_qend;
    reg [9:0]   frame_length;
    reg [4:0]   frame_last_slot;
    reg [18:0]  frame_ip_sum;
    reg [18:0]  frame_udp_sum;
    reg [15:0]  frame_source_low;
    reg [15:0]  frame_udp_words;

    reg         stage_valid;
    reg [255:0] stage_data;
    reg [31:0]  stage_keep;
    reg         stage_last;
    reg [7:0]   stage_user;
    reg         stage_reply;
    reg         stage_first;
    reg         stage_second;

    wire        output_free = (~pass_axis_tvalid | pass_axis_tready) & (~reply_axis_tvalid | reply_axis_tready);
    wire        advance = ~stage_valid | output_free;

    // Start a frame only with beat 1 at hand, because reply beat 0 takes
    // the low half of the query destination address from it
    wire        beat_ahead = head_last | next_valid | push;
    wire        start_ready = ~frame_busy & head_valid & verdict_present & beat_ahead;
    wire        continue_ready = frame_busy & (input_done | head_valid);
    wire        pop_ready = start_ready | (continue_ready & ~input_done);
    wire        issue_ready = start_ready | continue_ready;

    // Apply the east ready last, since it arrives late in the cycle
    wire        issue = advance & issue_ready;

    assign issue_start = advance & start_ready;
    assign pop = advance & pop_ready;

    // Place the slot against the question end
    wire [4:0]  question_beat = frame_qend[9:5];
    wire [4:0]  question_byte = frame_qend[4:0];
    wire        slot_before = slot_index < question_beat;
    wire        slot_at = slot_index == question_beat;
    wire        slot_after = slot_index == question_beat + 5'd1;
    wire        slot_final = slot_index == frame_last_slot;
    wire        slot_within = slot_index <= frame_last_slot;
    wire        slot_past = slot_index >= frame_last_slot;

    // Build the OPT record; a TC reply ends after byte 10
    wire [223:0] cookie_option;
    wire [311:0] opt_record;

    assign cookie_option[8*0 +: 8] = 8'h00;
    assign cookie_option[8*1 +: 8] = 8'h0A;
    assign cookie_option[8*2 +: 8] = 8'h00;
    assign cookie_option[8*3 +: 8] = 8'h18;
    assign cookie_option[8*12 +: 8] = 8'h01;
    assign cookie_option[8*13 +: 24] = 24'd0;

    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_cookie_bytes
            assign cookie_option[8*(4+i) +: 8] = frame_cookie[8*(7-i) +: 8];
            assign cookie_option[8*(20+i) +: 8] = frame_hash[8*(7-i) +: 8];
        end
        for (i = 0; i < 4; i = i + 1) begin : gen_time_bytes
            assign cookie_option[8*(16+i) +: 8] = frame_time[8*(3-i) +: 8];
        end
    endgenerate

    assign opt_record[8*0 +: 8] = 8'h00;
    assign opt_record[8*1 +: 8] = 8'h00;
    assign opt_record[8*2 +: 8] = 8'h29;
    assign opt_record[8*3 +: 8] = 8'h04;
    assign opt_record[8*4 +: 8] = 8'hD0;
    assign opt_record[8*5 +: 8] = {7'd0, frame_badcookie};
    assign opt_record[8*6 +: 8] = 8'h00;
    assign opt_record[8*7 +: 16] = 16'h0000;
    assign opt_record[8*9 +: 8] = 8'h00;
    assign opt_record[8*10 +: 8] = frame_badcookie ? 8'd28 : 8'd0;
    assign opt_record[8*11 +: 224] = cookie_option;

    // Shift the record to the question end
    wire [567:0] opt_shifted = {256'd0, opt_record} << {question_byte, 3'b000};

    // Merge buffered bytes with record bytes
    wire [255:0] opt_slice = slot_at ? opt_shifted[255:0] : (slot_after ? opt_shifted[511:256] : {200'd0, opt_shifted[567:512]});
    wire [31:0]  buffered_bytes = slot_before ? 32'hFFFF_FFFF : (slot_at ? bytes_below(question_byte) : 32'd0);
    wire [255:0] merged_data;

    generate
        for (i = 0; i < 32; i = i + 1) begin : gen_merge
            assign merged_data[8*i +: 8] = buffered_bytes[i] ? head_data[8*i +: 8] : opt_slice[8*i +: 8];
        end
    endgenerate

    // Slot fields
    wire        reply_slot = frame_busy & frame_reply;
    wire        slot_valid = ~reply_slot | slot_within;
    wire        slot_last = frame_busy ? (frame_reply ? slot_final : head_last) : (~verdict_reply & head_last);
    wire [31:0] last_keep = (frame_length[4:0] == 5'd0) ? 32'hFFFF_FFFF : bytes_below(frame_length[4:0]);
    wire [31:0] slot_keep = reply_slot ? (slot_final ? last_keep : 32'hFFFF_FFFF) : head_keep;
    wire [7:0]  slot_user = frame_busy ? frame_user : {verdict_admitted, verdict_host, verdict_tenant};
    wire [255:0] slot_data = reply_slot ? merged_data : head_data;
    wire        slot_first = ~frame_busy & verdict_reply;
    wire        slot_second = reply_slot & (slot_index == 5'd1);

    // End the frame on its last input beat and its last output beat
    wire        reply_end = (input_done | head_last) & slot_past;
    wire        frame_end = frame_busy ? (frame_reply ? reply_end : head_last) : (~verdict_reply & head_last);

    always @(posedge clk) begin
        if (rst) begin
            frame_busy <= 1'b0;
            input_done <= 1'b0;
            slot_index <= 5'd0;
        end else if (issue) begin
            frame_busy <= ~frame_end;
            input_done <= frame_busy ? (input_done | head_last) : head_last;
            slot_index <= frame_busy ? slot_index + 5'd1 : 5'd1;
        end
    end

    // Frame context, loaded with slot 0

    // Sum the IPv4 header words that the verdict leaves alone; FFF1 stands
    // for the 14 bytes of Ethernet header that the total length leaves out
    wire [41:0] ip_save1 = carry_save({5'd0, 8'h45, head_data[8*15 +: 8]},
                                      {5'd0, head_data[8*18 +: 8], head_data[8*19 +: 8]},
                                      {5'd0, head_data[8*20 +: 8], head_data[8*21 +: 8]});
    wire [41:0] ip_save2 = carry_save({5'd0, head_data[8*26 +: 8], head_data[8*27 +: 8]},
                                      {5'd0, head_data[8*28 +: 8], head_data[8*29 +: 8]},
                                      {5'd0, head_data[8*30 +: 8], head_data[8*31 +: 8]});
    wire [41:0] ip_save3 = carry_save(ip_save1[20:0], ip_save1[41:21], ip_save2[20:0]);
    wire [41:0] ip_save4 = carry_save(ip_save3[20:0], ip_save3[41:21], ip_save2[41:21]);
    wire [41:0] ip_save5 = carry_save(ip_save4[20:0], ip_save4[41:21], 21'h014002);
    wire [20:0] ip_base_full = select_add(ip_save5);
    wire [18:0] ip_base_sum = ip_base_full[18:0];

    // Sum the pseudo-header, question and fixed DNS words
    wire [41:0] udp_base_save1 = carry_save({5'd0, head_data[8*26 +: 8], head_data[8*27 +: 8]},
                                            {5'd0, head_data[8*28 +: 8], head_data[8*29 +: 8]},
                                            {5'd0, head_data[8*30 +: 8], head_data[8*31 +: 8]});
    wire [41:0] udp_base_save2 = carry_save(udp_base_save1[20:0], udp_base_save1[41:21], {5'd0, head_qsum});
    wire [41:0] udp_base_save3 = carry_save(udp_base_save2[20:0], udp_base_save2[41:21], 21'h008012);
    wire [20:0] udp_base_full = select_add(udp_base_save3);
    wire [18:0] udp_base_sum = udp_base_full[18:0];

    // Size both reply kinds ahead of the verdict
    wire [9:0]  cookie_length = head_qend + 10'd39;
    wire [9:0]  plain_length = head_qend + (head_has_opt ? 10'd11 : 10'd0);
    wire [4:0]  cookie_last_slot = cookie_length[9:5] - {4'd0, cookie_length[4:0] == 5'd0};
    wire [4:0]  plain_last_slot = plain_length[9:5] - {4'd0, plain_length[4:0] == 5'd0};

    // Sum the UDP length twice, ARCOUNT, TC and RCODE for both reply kinds
    wire [15:0] cookie_udp_words = {5'd0, cookie_length, 1'b0} - 16'd68 + 16'h0001 + 16'h0007;
    wire [15:0] plain_udp_words = {5'd0, plain_length, 1'b0} - 16'd68 + 16'h0200 + {15'd0, head_has_opt};
    wire        frame_clk;

    clock_gate u_gate_frame (
        .clk     (clk),
        .en      (issue_start),
        .test_en (scan_en),
        .gclk    (frame_clk)
    );

    always @(posedge frame_clk) begin
        frame_reply      <= verdict_reply;
        frame_badcookie  <= verdict_badcookie;
        frame_opt        <= verdict_badcookie | head_has_opt;
        frame_user       <= {verdict_admitted, verdict_host, verdict_tenant};
        frame_cookie     <= verdict_cookie;
        frame_time       <= verdict_time;
        frame_hash       <= verdict_hash;
        frame_qend       <= head_qend;
        frame_length     <= verdict_badcookie ? cookie_length : plain_length;
        frame_last_slot  <= verdict_badcookie ? cookie_last_slot : plain_last_slot;
        frame_udp_words  <= verdict_badcookie ? cookie_udp_words : plain_udp_words;
        frame_ip_sum     <= ip_base_sum;
        frame_udp_sum    <= udp_base_sum;
        frame_source_low <= head_data[8*28 +: 16];
        // The user field stays the same in every slot of the frame
        stage_user       <= slot_user;
    end

    // Slot stage

    wire        stage_load = issue & slot_valid;
    wire        stage_clk;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else if (advance) begin
            stage_valid <= issue_ready & slot_valid;
        end
    end

    clock_gate u_gate_stage (
        .clk     (clk),
        .en      (stage_load),
        .test_en (scan_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data   <= slot_data;
        stage_keep   <= slot_keep;
        stage_last   <= slot_last;
        stage_reply  <= frame_busy ? frame_reply : verdict_reply;
        stage_first  <= slot_first;
        stage_second <= slot_second;
    end

    // Checksums

    wire        tc_reply = frame_reply & ~frame_badcookie;
    wire [15:0] ip_length = {6'd0, frame_length} - 16'd14;
    wire [15:0] udp_length = {6'd0, frame_length} - 16'd34;

    // Beat 1 waits in the head entry while slot 0 is staged
    wire [15:0] destination_low = {head_data[8*0 +: 8], head_data[8*1 +: 8]};

    // Finish the IPv4 header checksum for slot 0
    wire [21:0] ip_total = {3'd0, frame_ip_sum} + {12'd0, frame_length} + {6'd0, destination_low};
    wire [15:0] ip_check = ~fold_ones(ip_total);

    // Add the beat 1 words and the verdict words
    wire [15:0] flag_words = {head_data[8*12 +: 8], head_data[8*13 +: 8]} & 16'h7910;
    // Reduce the seven words with carry-save adders and finish with a carry-select adder
    // The checksum sums are written out so, since synthesis built ripple adders across all their bits.
    wire [20:0] udp_word0 = {2'd0, frame_udp_sum};
    wire [20:0] udp_word1 = {5'd0, destination_low};
    wire [20:0] udp_word2 = {5'd0, head_data[8*2 +: 8], head_data[8*3 +: 8]};
    wire [20:0] udp_word3 = {5'd0, head_data[8*4 +: 8], head_data[8*5 +: 8]};
    wire [20:0] udp_word4 = {5'd0, head_data[8*10 +: 8], head_data[8*11 +: 8]};
    wire [20:0] udp_word5 = {5'd0, flag_words};
    wire [20:0] udp_word6 = {5'd0, frame_udp_words};
    wire [41:0] udp_save1 = carry_save(udp_word0, udp_word1, udp_word2);
    wire [41:0] udp_save2 = carry_save(udp_word3, udp_word4, udp_word5);
    wire [41:0] udp_save3 = carry_save(udp_save1[20:0], udp_save1[41:21], udp_save2[20:0]);
    wire [41:0] udp_save4 = carry_save(udp_save3[20:0], udp_save3[41:21], udp_save2[41:21]);
    wire [41:0] udp_save5 = carry_save(udp_save4[20:0], udp_save4[41:21], udp_word6);
    wire [20:0] udp_beat_sum = select_add(udp_save5);

    // Sum the record bytes by word half; after an odd question end, record
    // byte 0 is the low byte of its word, so the two halves trade weights
    reg  [12:0]  opt_high_sum;
    reg  [12:0]  opt_low_sum;
    integer      word;

    always @(*) begin
        opt_high_sum = 13'd0;
        opt_low_sum = 13'd0;
        for (word = 0; word < 20; word = word + 1) begin
            opt_high_sum = opt_high_sum + {5'd0, opt_record[16*word +: 8]};
        end
        for (word = 0; word < 19; word = word + 1) begin
            opt_low_sum = opt_low_sum + {5'd0, opt_record[16*word+8 +: 8]};
        end
    end

    wire [20:0] opt_word_sum = frame_qend[0] ? {8'd0, opt_high_sum} + {opt_low_sum, 8'd0} : {opt_high_sum, 8'd0} + {8'd0, opt_low_sum};

    // Take the fixed sum of a TC reply OPT, with no option
    wire [15:0] opt_plain_sum = frame_qend[0] ? 16'h0429 + 16'h00D0 : 16'h2904 + 16'hD000;
    wire [20:0] opt_select = frame_badcookie ? opt_word_sum : (frame_opt ? {5'd0, opt_plain_sum} : 21'd0);

    reg  [20:0] udp_partial;
    reg  [20:0] opt_sum;
    wire        sum_clk;

    clock_gate u_gate_sum (
        .clk     (clk),
        .en      (output_free & stage_valid & stage_first),
        .test_en (scan_en),
        .gclk    (sum_clk)
    );

    always @(posedge sum_clk) begin
        udp_partial <= udp_beat_sum;
        opt_sum     <= opt_select;
    end

    // Finish the UDP checksum for slot 1; a residue of zero is sent as all ones
    wire [21:0] udp_total = {1'b0, udp_partial} + {1'b0, opt_sum};
    wire [15:0] udp_check = ~fold_residue(udp_total);

    // Header rewrite

    wire [255:0] first_beat;
    wire [255:0] second_beat;

    // Ethernet, addresses swapped
    assign first_beat[8*0 +: 48] = stage_data[8*6 +: 48];
    assign first_beat[8*6 +: 48] = stage_data[8*0 +: 48];
    assign first_beat[8*12 +: 8] = 8'h08;
    assign first_beat[8*13 +: 8] = 8'h00;

    // IPv4 header
    assign first_beat[8*14 +: 8] = 8'h45;
    assign first_beat[8*15 +: 8] = stage_data[8*15 +: 8];
    assign first_beat[8*16 +: 8] = ip_length[15:8];
    assign first_beat[8*17 +: 8] = ip_length[7:0];
    assign first_beat[8*18 +: 32] = stage_data[8*18 +: 32];
    assign first_beat[8*22 +: 8] = 8'h40;
    assign first_beat[8*23 +: 8] = 8'h11;
    assign first_beat[8*24 +: 8] = ip_check[15:8];
    assign first_beat[8*25 +: 8] = ip_check[7:0];
    assign first_beat[8*26 +: 16] = stage_data[8*30 +: 16];
    assign first_beat[8*28 +: 16] = head_data[8*0 +: 16];
    assign first_beat[8*30 +: 16] = stage_data[8*26 +: 16];

    // IPv4 destination low half and UDP header
    assign second_beat[8*0 +: 16] = frame_source_low;
    assign second_beat[8*2 +: 16] = stage_data[8*4 +: 16];
    assign second_beat[8*4 +: 16] = stage_data[8*2 +: 16];
    assign second_beat[8*6 +: 8] = udp_length[15:8];
    assign second_beat[8*7 +: 8] = udp_length[7:0];
    assign second_beat[8*8 +: 8] = udp_check[15:8];
    assign second_beat[8*9 +: 8] = udp_check[7:0];

    // DNS header
    assign second_beat[8*10 +: 16] = stage_data[8*10 +: 16];
    assign second_beat[8*12 +: 8] = {1'b1, stage_data[8*12+3 +: 4], 1'b0, tc_reply, stage_data[8*12]};
    assign second_beat[8*13 +: 8] = {3'd0, stage_data[8*13+4], 1'b0, frame_badcookie, frame_badcookie, frame_badcookie};
    assign second_beat[8*14 +: 8] = 8'h00;
    assign second_beat[8*15 +: 8] = 8'h01;
    assign second_beat[8*16 +: 32] = 32'd0;
    assign second_beat[8*20 +: 8] = 8'h00;
    assign second_beat[8*21 +: 8] = {7'd0, frame_opt};
    assign second_beat[8*22 +: 80] = stage_data[8*22 +: 80];

    wire [255:0] reply_data = stage_first ? first_beat : (stage_second ? second_beat : stage_data);

    // East registers

    wire        pass_load = output_free & stage_valid & ~stage_reply;
    wire        reply_load = output_free & stage_valid & stage_reply;
    wire        pass_clk;
    wire        reply_clk;

    always @(posedge clk) begin
        if (rst) begin
            pass_axis_tvalid  <= 1'b0;
            reply_axis_tvalid <= 1'b0;
        end else begin
            pass_axis_tvalid  <= pass_load | (pass_axis_tvalid & ~pass_axis_tready);
            reply_axis_tvalid <= reply_load | (reply_axis_tvalid & ~reply_axis_tready);
        end
    end

    clock_gate u_gate_pass (
        .clk     (clk),
        .en      (pass_load | rst),
        .test_en (scan_en),
        .gclk    (pass_clk)
    );

    always @(posedge pass_clk) begin
        pass_axis_tdata <= stage_data;
        pass_axis_tkeep <= rst ? 32'd0 : stage_keep;
        pass_axis_tlast <= ~rst & stage_last;
    end

    // Gate the pass user field
    // It is equal in every beat of a frame, so it loads only after a last beat or into an empty register.
    wire        pass_user_clk;

    clock_gate u_gate_pass_user (
        .clk     (clk),
        .en      (rst | (pass_load & (pass_axis_tlast | ~pass_axis_tvalid))),
        .test_en (scan_en),
        .gclk    (pass_user_clk)
    );

    always @(posedge pass_user_clk) begin
        pass_axis_tuser <= rst ? 8'd0 : stage_user;
    end

    clock_gate u_gate_reply (
        .clk     (clk),
        .en      (reply_load | rst),
        .test_en (scan_en),
        .gclk    (reply_clk)
    );

    always @(posedge reply_clk) begin
        reply_axis_tdata <= reply_data;
        reply_axis_tkeep <= rst ? 32'd0 : stage_keep;
        reply_axis_tlast <= ~rst & stage_last;
        reply_axis_tuser <= rst ? 6'd0 : stage_user[5:0];
    end

    assign reply_idle = ~head_valid & ~held_valid & ~frame_busy & ~stage_valid & ~pass_axis_tvalid & ~reply_axis_tvalid;

endmodule
