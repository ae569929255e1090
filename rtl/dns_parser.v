// DNS query parser
module dns_parser (
  input              clk,
  input              rst,
  input              scan_en,
  input              cfg_enable,
  input              beat_valid,
  input      [255:0] beat_data,
  input      [31:0]  beat_keep,
  input              beat_last,
  input      [5:0]   beat_user,
  output             qd_valid,
  input              qd_ready,
  output     [2:0]   qd_kind,
  output     [5:0]   qd_tenant,
  output     [31:0]  qd_src_ip,
  output     [63:0]  qd_client_cookie,
  output     [23:0]  qd_srv_reserved,
  output     [31:0]  qd_srv_time,
  output     [63:0]  qd_srv_hash,
  output reg         descriptor_free,
  output reg         info_valid,
  output reg [9:0]   info_qend,
  output reg         info_has_opt,
  output reg [15:0]  info_qsum
);

  localparam KIND_DISABLED = 3'd0;
  localparam KIND_HOST = 3'd1;
  localparam KIND_NO_COOKIE = 3'd2;
  localparam KIND_CLIENT = 3'd3;
  localparam KIND_SERVER = 3'd4;

  integer i;
  integer j;

  // Walk one 8-byte segment of labels from each start, backwards
  // Entry: [8:7] 0 leaves the segment at [6:0], 1 name ends at [6:0], 2 bad label at [6:0]
  function [71:0] name_segment;
    input [63:0] bytes;
    input [1:0]  segment;
    integer e;
    integer c;
    reg [7:0] length;
    reg [6:0] hop;
    reg [8:0] entry;
    begin
      name_segment = 72'd0;
      for (e = 7; e >= 0; e = e - 1) begin
        length = bytes[8*e +: 8];
        hop = {2'b00, segment, e[2:0]} + 7'd1 + {1'b0, length[5:0]};
        entry = {2'b00, hop};
        for (c = e + 2; c < 8; c = c + 1)
          if ({26'd0, length[5:0]} == c - e - 1)
            entry = name_segment[9*c +: 9];
        if (length[7:6] != 2'b00)
          entry = {2'b10, 2'b00, segment, e[2:0]};
        if (length == 8'd0)
          entry = {2'b01, 2'b00, segment, e[2:0]};
        name_segment[9*e +: 9] = entry;
      end
    end
  endfunction

  // Join two option walk results, the second following the first
  // Entry: [20] stopped, [19:9] position, [8:7] cookies, [6:2] cookie data start, [1] length valid, [0] length 24
  function [20:0] option_join;
    input [8:0]  head;
    input [20:0] tail;
    reg [2:0] cookies;
    begin
      cookies = {1'b0, head[8:7]} + {1'b0, tail[8:7]};
      option_join[20:9] = tail[20:9];
      option_join[8:7] = (cookies > 3'd2) ? 2'd2 : cookies[1:0];
      option_join[6:0] = (head[8:7] != 2'd0) ? head[6:0] : tail[6:0];
    end
  endfunction

  // Stage 1: beat index, keep checks and label tables
  reg [4:0] index1;

  always @(posedge clk) begin
    if (rst)
      index1 <= 5'd0;
    else if (beat_valid) begin
      if (beat_last)
        index1 <= 5'd0;
      else if (index1 != 5'd31)
        index1 <= index1 + 5'd1;
    end
  end

  wire [31:0] keep_plus = beat_keep + 32'd1;
  wire keep_contiguous = beat_keep[0] & ((beat_keep & keep_plus) == 32'd0);
  wire sparse1 = beat_last ? ~keep_contiguous : ~(&beat_keep);
  reg [5:0] last_length1;

  always @* begin
    last_length1 = 6'd1;
    for (i = 1; i < 32; i = i + 1)
      if (beat_keep[i])
        last_length1 = i[5:0] + 6'd1;
  end

  wire [287:0] name_table1;

  assign name_table1[71:0] = name_segment(beat_data[63:0], 2'd0);
  assign name_table1[143:72] = name_segment(beat_data[127:64], 2'd1);
  assign name_table1[215:144] = name_segment(beat_data[191:128], 2'd2);
  assign name_table1[287:216] = name_segment(beat_data[255:192], 2'd3);

  // Stage 2 registers
  reg         valid2;
  reg         last2;
  reg [4:0]   index2;
  reg [255:0] data2;
  reg [5:0]   user2;
  reg         disabled2;
  reg         sparse2;
  reg [5:0]   last_length2;
  reg [287:0] name_table2;
  wire        clk2;

  always @(posedge clk) begin
    if (rst)
      valid2 <= 1'b0;
    else
      valid2 <= beat_valid;
  end

  clock_gate u_gate2 (
    .clk(clk),
    .en(beat_valid),
    .test_en(scan_en),
    .gclk(clk2)
  );

  always @(posedge clk2) begin
    last2 <= beat_last;
    index2 <= index1;
    data2 <= beat_data;
    user2 <= beat_user;
    disabled2 <= ~cfg_enable;
    sparse2 <= sparse1;
    last_length2 <= last_length1;
  end

  // Stage 2: walk tables for the whole beat
  // Compose the segment tables from the last segment back, so that the walk from the name start is a single
  // lookup and no longer a chain of four.
  function [71:0] name_compose;
    input [71:0]  segment_entries;
    input [287:0] beat_entries;
    integer e;
    reg [8:0] entry;
    begin
      for (e = 0; e < 8; e = e + 1) begin
        entry = segment_entries[9*e +: 9];
        if ((entry[8:7] == 2'b00) & (entry[6:5] == 2'b00))
          entry = beat_entries[9*entry[4:0] +: 9];
        name_compose[9*e +: 9] = entry;
      end
    end
  endfunction

  wire [287:0] name_beat3 = {name_table2[287:216], 216'd0};
  wire [287:0] name_beat2 = {name_table2[287:216], name_compose(name_table2[215:144], name_beat3), 144'd0};
  wire [287:0] name_beat1 = {name_beat2[287:144], name_compose(name_table2[143:72], name_beat2), 72'd0};
  wire [287:0] name_beat = {name_beat1[287:72], name_compose(name_table2[71:0], name_beat1)};

  // Stage 2: name walk over the beat
  // A walk that stops leaves the position at the name start, which is never read again in the frame.
  reg [9:0] name_position;
  reg       name_over;
  wire      first2 = (index2 == 5'd0);
  wire [9:0] name_start = first2 ? 10'd54 : name_position;
  wire      name_here = ~(name_over & ~first2) & (name_start[9:5] == index2);
  wire [8:0] name_entry = name_beat[9*name_start[4:0] +: 9];
  wire      name_zero2 = name_here & (name_entry[8:7] == 2'b01);
  wire      name_bad2 = name_here & (name_entry[8:7] == 2'b10);
  wire [4:0] name_end2 = name_zero2 ? name_entry[4:0] : 5'd0;
  wire [6:0] walk = (name_entry[8:7] == 2'b00) ? name_entry[6:0] : {2'b00, name_start[4:0]};

  // Step the beat index by the walk's beat count through a select, with the sums taken beside the walk
  wire [4:0] index2_one = index2 + 5'd1;
  wire [4:0] index2_two = index2 + 5'd2;
  wire [4:0] next_index2 = walk[6] ? index2_two : (walk[5] ? index2_one : index2);

  // Gate the walk state on the stage's beats
  wire walk_clk;

  clock_gate u_walk_gate (
    .clk(clk),
    .en(rst | valid2),
    .test_en(scan_en),
    .gclk(walk_clk)
  );

  always @(posedge walk_clk) begin
    if (rst) begin
      name_position <= 10'd54;
      name_over <= 1'b0;
    end else begin
      if (name_here & (name_zero2 | name_bad2))
        name_over <= 1'b1;
      else if (first2)
        name_over <= 1'b0;
      if (name_here)
        name_position <= {next_index2, walk[4:0]};
      else if (first2)
        name_position <= 10'd54;
    end
  end

  // Gate the name table
  // The walk reads the table from beat 1 until name_over is set, so beat 0 and the beats after the name's end skip
  // it. While a beat 0 is in stage 2, name_over still shows the last frame, so the table loads then.
  wire name_table_load = beat_valid & (index1 != 5'd0) & ~(name_over & ~(valid2 & first2));
  wire name_table_clk;

  clock_gate u_name_table_gate (
    .clk(clk),
    .en(name_table_load),
    .test_en(scan_en),
    .gclk(name_table_clk)
  );

  always @(posedge name_table_clk) begin
    name_table2 <= name_table1;
  end

  // Stage 2: option stops for the next beat, at and after the message end
  // The mask is made one beat ahead so that the option tables start from a flop.
  reg  [9:0]  message_end2;
  reg  [31:0] stop_mask2;
  wire [9:0]  udp_length2 = {data2[49:48], data2[63:56]};
  wire [15:0] udp_length2_full = {data2[55:48], data2[63:56]};
  wire [9:0]  message_end2_now = (index2 == 5'd1) ? udp_length2 + 10'd34 : message_end2;
  wire [11:0] stop_from = {2'b00, message_end2_now} + 12'd4 - {2'b00, index2, 5'd0} - 12'd32;
  reg  [31:0] stop_next;

  always @* begin
    for (i = 0; i < 32; i = i + 1)
      stop_next[i] = stop_from[11] | (stop_from[10:0] <= i[10:0]);
  end

  always @(posedge clk) begin
    if (valid2)
      stop_mask2 <= stop_next;
  end

  // Stage 2: ARCOUNT and the start of the options after the name
  reg additional2;
  wire [15:0] arcount2 = {data2[167:160], data2[175:168]};
  wire additional2_now = (index2 == 5'd1) ? (arcount2 == 16'd1) : additional2;
  wire option_begin2 = name_here & name_zero2 & additional2_now;
  wire [5:0] option_start2 = {1'b0, name_end2} + 6'd20;

  // Stage 2: header checks of beats 0 and 1, a cycle ahead of the verdict
  reg  [15:0] total_length2;
  wire [15:0] udp_port2 = {data2[39:32], data2[47:40]};
  wire [15:0] expected_udp2 = total_length2 - 16'd20;
  wire [4:0]  flags2 = data2[103:99];
  wire header0_bad2 = (data2[103:96] != 8'h08) | (data2[111:104] != 8'h00) | (data2[115:112] != 4'd5) | (data2[165:160] != 6'd0) | (data2[175:168] != 8'd0) | (data2[191:184] != 8'd17);
  wire length1_bad2 = (udp_length2_full != expected_udp2) | (udp_length2_full < 16'd20) | (udp_length2_full > 16'd520);
  wire header1_bad2 = (udp_port2 != 16'd53) | length1_bad2 | flags2[4] | (flags2[3:0] != 4'd0) | ({data2[119:112], data2[127:120]} != 16'd1) | ({data2[135:128], data2[143:136]} != 16'd0) | ({data2[151:144], data2[159:152]} != 16'd0) | (arcount2 > 16'd1);
  wire header_bad2 = first2 ? header0_bad2 : ((index2 == 5'd1) & header1_bad2);

  // Gate the fields of beats 0 and 1
  wire header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .en(valid2 & (index2[4:1] == 4'd0)),
    .test_en(scan_en),
    .gclk(header_clk)
  );

  always @(posedge header_clk) begin
    message_end2 <= message_end2_now;
    additional2 <= additional2_now;
    if (first2)
      total_length2 <= {data2[135:128], data2[143:136]};
  end

  // Stage 2: option primitives at each start u (frame offset 32*index - 4 + u)
  reg [31:0] tail4;

  always @(posedge clk) begin
    if (valid2)
      tail4 <= data2[255:224];
  end

  wire [287:0] window4 = {data2, tail4};
  reg [31:0] option_stop;
  reg [31:0] option_cookie;
  reg [31:0] option_length_ok;
  reg [31:0] option_length24;
  reg [31:0] option_inside;
  reg [31:0] option_onward;
  reg [2:0]  option_land [0:31];
  reg [10:0] option_next [0:31];
  reg [15:0] option_length;

  // Decide where each hop lands from the length itself, beside the adder, to keep
  // the segment and half joins off the carry chain.
  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      option_length = {window4[8*(i+2) +: 8], window4[8*(i+3) +: 8]};
      option_cookie[i] = ({window4[8*i +: 8], window4[8*(i+1) +: 8]} == 16'h000A);
      option_length_ok[i] = (option_length == 16'd8) | ((option_length >= 16'd16) & (option_length <= 16'd40));
      option_length24[i] = (option_length == 16'd24);
      option_inside[i] = ((i & 7) <= 3) & ({16'd0, option_length} <= 3 - (i & 7));
      option_onward[i] = (((i & 7) >= 4) | ({16'd0, option_length} >= 4 - (i & 7))) & ({16'd0, option_length} <= 11 - (i & 7));
      option_land[i] = i[2:0] + 3'd4 + option_length[2:0];
      if (option_length[15:10] != 6'd0)
        option_next[i] = 11'h7FF;
      else
        option_next[i] = i[10:0] + 11'd4 + {1'b0, option_length[9:0]};
      option_stop[i] = stop_mask2[i];
    end
  end

  // Stage 2: option tables per 8-byte segment, at most two starts each
  // Entry bit 21 marks a walk that goes on into the next segment
  reg [21:0] option_segment [0:31];
  reg [2:0]  segment_low [0:31];
  reg [20:0] option_first;
  reg [20:0] option_second;

  always @* begin
    option_second = 21'd0;
    for (i = 0; i < 32; i = i + 1) begin
      option_first = {1'b0, option_next[i], 1'b0, option_cookie[i], i[4:0], option_length_ok[i], option_length24[i]};
      option_segment[i] = {option_onward[i], option_first};
      segment_low[i] = option_land[i];
      for (j = (i & 24) + 4; j < (i & 24) + 8; j = j + 1) begin
        if ((j >= i + 4) & option_inside[i] & (option_land[i] == j[2:0])) begin
          if (option_stop[j])
            option_second = {1'b1, j[10:0], 2'd0, 7'd0};
          else
            option_second = {1'b0, option_next[j], 1'b0, option_cookie[j], j[4:0], option_length_ok[j], option_length24[j]};
          option_segment[i] = {option_onward[j] & ~option_stop[j], option_join(option_first[8:0], option_second)};
          segment_low[i] = option_land[j];
        end
      end
      if (option_stop[i])
        option_segment[i] = {1'b0, 1'b1, i[10:0], 2'd0, 7'd0};
    end
  end

  // Stage 2: join segments into two 16-byte halves
  reg [20:0] option_half [0:31];
  reg [21:0] option_step;
  reg [20:0] option_later;

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      option_step = option_segment[i];
      option_later = option_segment[{i[4], 1'b1, segment_low[i]}][20:0];
      if (((i & 8) == 0) & option_step[21])
        option_half[i] = option_join(option_step[8:0], option_later);
      else
        option_half[i] = option_step[20:0];
    end
  end

  reg [671:0] option_table2;

  always @* begin
    for (i = 0; i < 32; i = i + 1)
      option_table2[21*i +: 21] = option_half[i];
  end

  // Stage 3 registers
  reg         valid3;
  reg         last3;
  reg [4:0]   index3;
  reg [255:0] data3;
  reg [5:0]   user3;
  reg         disabled3;
  reg         sparse3;
  reg [5:0]   last_length3;
  reg         header_bad3;
  reg [9:0]   message_end3;
  reg         additional3;
  reg         name_zero3;
  reg         name_bad3;
  reg [4:0]   name_end3;
  reg         option_begin3;
  reg [5:0]   option_start3;
  reg         option_enter3;
  reg [4:0]   option_entry3;
  reg [671:0] option_table3;
  wire        clk3;

  always @(posedge clk) begin
    if (rst)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  clock_gate u_gate3 (
    .clk(clk),
    .en(valid2),
    .test_en(scan_en),
    .gclk(clk3)
  );

  always @(posedge clk3) begin
    last3 <= last2;
    index3 <= index2;
    data3 <= data2;
    user3 <= user2;
    disabled3 <= disabled2;
    sparse3 <= sparse2;
    last_length3 <= last_length2;
    header_bad3 <= header_bad2;
    name_zero3 <= name_zero2;
    name_bad3 <= name_bad2;
    name_end3 <= name_end2;
    option_begin3 <= option_begin2;
    option_start3 <= option_start2;
    option_enter3 <= option_enter_next;
    option_entry3 <= option_entry_next;
  end

  // Stage 3 copies of the fields of beats 0 and 1, which hold in later beats
  always @(posedge header_clk) begin
    message_end3 <= message_end2_now;
    additional3 <= additional2_now;
  end

  // Stage 3: option walk entry for the beat in stage 2, prepared a cycle early
  wire option_enter_next;
  wire [4:0] option_entry_next;

  // Stage 3: frame state
  reg         frame_disabled;
  reg [5:0]   frame_tenant;
  reg [31:0]  frame_source;
  reg         frame_host;
  reg         frame_emitted;
  reg         frame_name_done;
  reg [9:0]   frame_name_end;
  reg         frame_anchor_pending;
  reg [4:0]   frame_anchor;
  reg         frame_header_ok;
  reg         frame_option_live;
  reg         frame_option_stopped;
  reg         frame_option_resume;
  reg [11:0]  frame_option_position;
  reg [1:0]   frame_cookies;
  reg         frame_cookie_length_ok;
  reg         frame_cookie_length24;
  reg [4:0]   frame_rotate;
  reg         frame_spill;
  reg [191:0] frame_cookie;
  reg [16:0]  frame_sum_high;
  reg [16:0]  frame_sum_low;

  wire first3 = (index3 == 5'd0);
  wire second3 = (index3 == 5'd1);
  wire [9:0] beat_base3 = {index3, 5'd0};

  // Stage 3: source address of beat 0
  wire [31:0] source0 = {data3[215:208], data3[223:216], data3[231:224], data3[239:232]};

  wire disabled_now = first3 ? disabled3 : frame_disabled;
  wire [5:0] tenant_now = first3 ? user3 : frame_tenant;
  wire [31:0] source_now = first3 ? source0 : frame_source;
  wire [9:0] message_end_now = message_end3;
  wire additional_now = additional3;
  wire emitted_before = ~first3 & frame_emitted;
  wire host_before = ~first3 & frame_host;
  wire host_now = host_before | header_bad3 | sparse3 | (index3 >= 5'd18) | name_bad3;

  // Stage 3: name end and question end
  wire name_done_now = name_zero3 | (~first3 & frame_name_done);
  wire [9:0] name_end_now = name_zero3 ? {index3, name_end3} : frame_name_end;
  wire [9:0] question_end_now = name_end_now + 10'd5;

  // Stage 3: OPT header anchored at the RDLEN low byte (name end + 15)
  reg [79:0] tail10;

  always @(posedge clk) begin
    if (valid3)
      tail10 <= data3[255:176];
  end

  wire [335:0] window10 = {data3, tail10};
  reg  [31:0] anchor_ok;
  reg  [8:0]  anchor_length [0:31];

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      anchor_ok[i] = (window10[8*i +: 8] == 8'd0) & (window10[8*(i+1) +: 8] == 8'd0) & (window10[8*(i+2) +: 8] == 8'h29) & (window10[8*(i+9)+1 +: 7] == 7'd0);
      anchor_length[i] = {window10[8*(i+9)], window10[8*(i+10) +: 8]};
    end
  end

  wire [5:0] anchor_offset = {1'b0, name_end3} + 6'd15;
  wire anchor_start = name_zero3 & additional_now;
  wire anchor_check = (anchor_start & ~anchor_offset[5]) | (~first3 & frame_anchor_pending);
  wire [4:0] anchor_select = anchor_start ? anchor_offset[4:0] : frame_anchor;
  wire [10:0] rdata_length = {1'b0, message_end_now} - {1'b0, name_end_now} - 11'd16;
  wire anchor_pass = anchor_ok[anchor_select] & ~rdata_length[10] & ~rdata_length[9] & (rdata_length[8:0] == anchor_length[anchor_select]);
  wire header_ok_now = anchor_check ? anchor_pass : (~first3 & frame_header_ok);

  // Stage 3: option walk over the two halves
  wire [5:0] option_start = option_start3;
  wire option_begin = option_begin3;
  wire option_enter = option_enter3;
  wire [4:0] option_entry = option_entry3;
  wire [20:0] option_low = option_table3[21*{1'b0, option_entry[3:0]} +: 21];
  wire [20:0] option_high_direct = option_table3[21*{1'b1, option_entry[3:0]} +: 21];
  wire [20:0] option_high_after = option_table3[21*{1'b1, option_low[12:9]} +: 21];
  wire option_cross = ~option_low[20] & (option_low[19:13] == 7'd1);
  wire [20:0] option_result = option_entry[4] ? option_high_direct : (option_cross ? option_join(option_low[8:0], option_high_after) : option_low);
  wire [11:0] option_after = {2'b00, beat_base3} + {1'b0, option_result[19:9]};
  wire [11:0] option_pending = {2'b00, beat_base3} + {6'd0, option_start};
  wire [1:0] cookies_before = first3 ? 2'd0 : frame_cookies;
  wire [2:0] cookies_sum = {1'b0, cookies_before} + {1'b0, option_result[8:7]};
  wire [1:0] cookies_now = ~option_enter ? cookies_before : ((cookies_sum > 3'd2) ? 2'd2 : cookies_sum[1:0]);
  wire cookie_found = option_enter & (option_result[8:7] != 2'd0) & (cookies_before == 2'd0);
  wire [11:0] option_position_now = option_enter ? option_after : (option_begin ? option_pending : frame_option_position);
  wire resume_next = valid3 ? (option_live_now & ~option_stopped_now & (option_position_now[11:5] == {2'b00, index3} + 7'd1)) : frame_option_resume;
  wire [4:0] position_next = valid3 ? option_position_now[4:0] : frame_option_position[4:0];

  assign option_enter_next = option_begin2 ? ~option_start2[5] : (~first2 & resume_next);
  assign option_entry_next = option_begin2 ? option_start2[4:0] : position_next;

  wire option_live_now = (~first3 & frame_option_live) | option_begin;
  wire option_stopped_now = option_enter ? option_result[20] : (~first3 & frame_option_stopped);
  wire cookie_length_ok_now = cookie_found ? option_result[1] : frame_cookie_length_ok;
  wire cookie_length24_now = cookie_found ? option_result[0] : frame_cookie_length24;

  // Gate the option table
  // The walk enters no beat before beat 2, because the options start at least 20 bytes after a name end in beat 1.
  // A later beat loads unless the name has ended or the frame has no additional record, and the walk does not go on
  // from the beat before, which is in stage 3 or, with stage 3 empty, in frame_option_resume.
  wire option_walk_over = ~option_live_now | (~option_enter & ~first3 & frame_option_stopped);
  wire option_resume_none = valid3 ? option_walk_over : ~frame_option_resume;
  wire option_table_load = valid2 & (index2[4:1] != 4'd0) & ~((name_over | ~additional2) & option_resume_none);
  wire option_table_clk;

  clock_gate u_option_table_gate (
    .clk(clk),
    .en(option_table_load),
    .test_en(scan_en),
    .gclk(option_table_clk)
  );

  always @(posedge option_table_clk) begin
    option_table3 <= option_table2;
  end

  // Stage 3: cookie bytes through a rotator, spilling into the next beat
  // Take the rotation from the walk except in a spill beat, where a second cookie
  // would make the frame a host frame anyway, so the select comes from a flop.
  wire spill_now = ~first3 & frame_spill;
  wire [4:0] rotate = spill_now ? frame_rotate : option_result[6:2];
  wire [511:0] doubled = {data3, data3};
  wire [255:0] rotated = doubled[{1'b0, rotate, 3'b000} +: 256];
  reg  [23:0] capture;
  reg  [191:0] cookie_now;

  always @* begin
    for (i = 0; i < 24; i = i + 1) begin
      if (spill_now)
        capture[i] = ({1'b0, rotate} + i[5:0]) >= 6'd32;
      else
        capture[i] = cookie_found & (({1'b0, rotate} + i[5:0]) < 6'd32);
      cookie_now[8*i +: 8] = capture[i] ? rotated[8*i +: 8] : frame_cookie[8*i +: 8];
    end
  end

  // Stage 3: question sum over offsets 54 to the question end
  // The question ends at most four bytes into the beat after the name's end, so the bytes it leaves in the next
  // beat are kept in a flop and the mask never waits for the name end's adders.
  // In the name's last beat the cut is a compare of the name end against constants, with no adder before it.
  reg  [5:0]  frame_question_left;
  wire [5:0]  question_left_now = name_zero3 ? ({1'b0, name_end3} + 6'd5) : frame_question_left;
  reg  [31:0] question_mask;
  reg  [9:0]  group_high [0:3];
  reg  [9:0]  group_low [0:3];

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      question_mask[i] = ~first3 & (~second3 | (i >= 22));
      if (name_zero3 & (i >= 5) & ({27'd0, name_end3} <= i - 5))
        question_mask[i] = 1'b0;
      if (~name_zero3 & ~first3 & frame_name_done & ({1'b0, i[4:0]} >= frame_question_left))
        question_mask[i] = 1'b0;
    end
    for (i = 0; i < 4; i = i + 1) begin
      group_high[i] = 10'd0;
      group_low[i] = 10'd0;
      for (j = 4 * i; j < 4 * i + 4; j = j + 1) begin
        if (question_mask[2*j])
          group_high[i] = group_high[i] + {2'd0, data3[16*j +: 8]};
        if (question_mask[2*j+1])
          group_low[i] = group_low[i] + {2'd0, data3[16*j+8 +: 8]};
      end
    end
  end

  // Stage 3: verdict kind
  wire [10:0] frame_length = {1'b0, beat_base3} + {5'd0, last_length3};
  // Compare the walk's own offset with the landing point less the beat base, so no adder follows the walk.
  wire [11:0] landing = {2'b00, message_end_now} + 12'd4;
  wire [12:0] landing_offset = {1'b0, landing} - {3'b000, beat_base3};
  wire [11:0] position_held = option_begin ? option_pending : frame_option_position;
  wire option_landed_walk = option_enter ? (~landing_offset[12] & (landing_offset[11:0] == {1'b0, option_result[19:9]})) : (position_held == landing);

  // An option header in the last four bytes of a frame has no next beat to be walked in.
  // Accept it here when it is an empty option that ends the message, as no other can fit.
  wire [9:0] beat_end3 = beat_base3 + 10'd32;
  wire option_at_end = option_enter ? (option_result[19:9] == 11'd32) : (position_held == {2'b00, beat_end3});
  wire option_tail = option_at_end & (message_end_now == beat_end3) & (data3[255:240] == 16'd0) & (data3[239:224] != 16'h0A00);
  wire option_landed = option_landed_walk | option_tail;
  wire name_ok = name_done_now & (name_end_now <= 10'd308) & (question_end_now <= message_end_now);
  wire cookie_ok = (cookies_now == 2'd0) | ((cookies_now == 2'd1) & cookie_length_ok_now);
  wire opt_ok = ~additional_now | (header_ok_now & option_landed & cookie_ok);
  wire final_ok = ~first3 & (frame_length >= {1'b0, message_end_now}) & name_ok & opt_ok;

  // Check the version byte before the rotator, so the kind waits for one select bit and not a byte and a compare
  reg [31:0] version_at;

  always @* begin
    for (i = 0; i < 32; i = i + 1)
      version_at[i] = (data3[8*((i + 8) % 32) +: 8] == 8'd1);
  end

  wire version_one = capture[8] ? version_at[rotate] : (frame_cookie[71:64] == 8'd1);
  reg  [2:0] kind_now;

  always @* begin
    if (disabled_now)
      kind_now = KIND_DISABLED;
    else if (host_now | ~final_ok)
      kind_now = KIND_HOST;
    else if (~additional_now | (cookies_now == 2'd0))
      kind_now = KIND_NO_COOKIE;
    else if (cookie_length24_now & version_one)
      kind_now = KIND_SERVER;
    else
      kind_now = KIND_CLIENT;
  end

  wire emit = valid3 & ~emitted_before & (disabled_now | host_now | last3);
  wire query_emit = (kind_now != KIND_DISABLED) & (kind_now != KIND_HOST);

  // Stage 3: update frame state
  always @(posedge clk) begin
    if (rst) begin
      frame_emitted <= 1'b0;
      frame_host <= 1'b0;
      frame_name_done <= 1'b0;
      frame_anchor_pending <= 1'b0;
      frame_header_ok <= 1'b0;
      frame_option_live <= 1'b0;
      frame_option_stopped <= 1'b0;
      frame_option_resume <= 1'b0;
      frame_cookies <= 2'd0;
      frame_spill <= 1'b0;
    end else if (valid3) begin
      frame_emitted <= emitted_before | emit;
      frame_host <= host_now;
      frame_name_done <= name_done_now;
      frame_anchor_pending <= anchor_start & anchor_offset[5];
      frame_header_ok <= header_ok_now;
      frame_option_live <= option_live_now;
      frame_option_stopped <= option_stopped_now;
      frame_option_resume <= option_live_now & ~option_stopped_now & (option_position_now[11:5] == {2'b00, index3} + 7'd1);
      frame_cookies <= cookies_now;
      frame_spill <= cookie_found & (rotate > 5'd8);
    end
  end

  // Gate the fields of the first beat
  wire first_clk;

  clock_gate u_first_gate (
    .clk(clk),
    .en(valid3 & first3),
    .test_en(scan_en),
    .gclk(first_clk)
  );

  always @(posedge first_clk) begin
    frame_disabled <= disabled_now;
    frame_tenant <= tenant_now;
    frame_source <= source_now;
  end

  always @(posedge clk) begin
    if (valid3)
      frame_question_left <= question_left_now[5] ? {1'b0, question_left_now[4:0]} : 6'd0;
  end

  // Gate the name end fields
  wire name_end_clk;

  clock_gate u_name_end_gate (
    .clk(clk),
    .en(valid3 & name_zero3),
    .test_en(scan_en),
    .gclk(name_end_clk)
  );

  always @(posedge name_end_clk) begin
    frame_name_end <= name_end_now;
    if (anchor_start)
      frame_anchor <= anchor_offset[4:0];
  end

  // Gate the option position
  wire option_position_clk;

  clock_gate u_option_position_gate (
    .clk(clk),
    .en(valid3 & (option_enter | option_begin)),
    .test_en(scan_en),
    .gclk(option_position_clk)
  );

  always @(posedge option_position_clk) begin
    frame_option_position <= option_position_now;
  end

  // Stage 4: add each beat's question bytes to the frame's sums
  // The bytes are summed in groups of four words and registered before they are added, so the mask and the byte
  // adders get a cycle of their own.
  reg         sum_valid4;
  reg         sum_first4;
  reg  [39:0] sum_high4;
  reg  [39:0] sum_low4;

  always @(posedge clk) begin
    if (rst)
      sum_valid4 <= 1'b0;
    else
      sum_valid4 <= valid3;
  end

  always @(posedge clk) begin
    if (valid3)
      sum_first4 <= first3;
  end

  // Mark beats that may hold question bytes
  // A beat without them sums to zero, so such a sum is neither loaded over a zero sum nor added. The mark starts set
  // out of reset, because the sums are not reset.
  wire question_beat3 = ~first3 & (name_zero3 | ~frame_name_done | (frame_question_left != 6'd0));
  reg  question_beat4;

  always @(posedge clk) begin
    if (rst)
      question_beat4 <= 1'b1;
    else if (valid3)
      question_beat4 <= question_beat3;
  end

  // Gate the beat's sums
  wire sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .en(valid3 & (question_beat3 | question_beat4)),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_high4 <= {group_high[3], group_high[2], group_high[1], group_high[0]};
    sum_low4 <= {group_low[3], group_low[2], group_low[1], group_low[0]};
  end

  // Gate the frame's sums
  wire frame_sum_clk;

  clock_gate u_frame_sum_gate (
    .clk(clk),
    .en(sum_valid4 & (sum_first4 | question_beat4)),
    .test_en(scan_en),
    .gclk(frame_sum_clk)
  );

  always @(posedge frame_sum_clk) begin
    if (sum_first4) begin
      frame_sum_high <= 17'd0;
      frame_sum_low <= 17'd0;
    end else begin
      frame_sum_high <= frame_sum_high + {7'd0, sum_high4[9:0]} + {7'd0, sum_high4[19:10]} + {7'd0, sum_high4[29:20]} + {7'd0, sum_high4[39:30]};
      frame_sum_low <= frame_sum_low + {7'd0, sum_low4[9:0]} + {7'd0, sum_low4[19:10]} + {7'd0, sum_low4[29:20]} + {7'd0, sum_low4[39:30]};
    end
  end

  // Gate the cookie fields
  // The gate opens wherever the walk may find the first cookie or its spill beat follows, and the bytes still load
  // only where the capture takes them.
  wire cookie_load = valid3 & ((option_enter & (cookies_before == 2'd0)) | spill_now);
  wire cookie_clk;

  clock_gate u_cookie_gate (
    .clk(clk),
    .en(cookie_load),
    .test_en(scan_en),
    .gclk(cookie_clk)
  );

  always @(posedge cookie_clk) begin
    frame_cookie <= cookie_now;
    frame_cookie_length_ok <= cookie_length_ok_now;
    frame_cookie_length24 <= cookie_length24_now;
    if (cookie_found)
      frame_rotate <= option_result[6:2];
  end

  // Descriptor queue of two entries, written in place and read through a select
  reg          queue_write;
  reg          queue_read;
  reg  [1:0]   queue_count;
  reg  [224:0] queue0;
  reg  [224:0] queue1;
  wire [224:0] descriptor = {kind_now, tenant_now, source_now, cookie_now[191:72], cookie_now[63:0]};
  wire [224:0] queue_head = queue_read ? queue1 : queue0;
  wire queue_pop = qd_valid & qd_ready;
  wire queue_clk0;
  wire queue_clk1;

  always @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, emit} - {1'b0, queue_pop};
      if (emit)
        queue_write <= ~queue_write;
      if (queue_pop)
        queue_read <= ~queue_read;
    end
  end

  clock_gate u_queue_gate0 (
    .clk(clk),
    .en(emit & ~queue_write),
    .test_en(scan_en),
    .gclk(queue_clk0)
  );

  clock_gate u_queue_gate1 (
    .clk(clk),
    .en(emit & queue_write),
    .test_en(scan_en),
    .gclk(queue_clk1)
  );

  always @(posedge queue_clk0) begin
    queue0 <= descriptor;
  end

  always @(posedge queue_clk1) begin
    queue1 <= descriptor;
  end

  always @(posedge clk) begin
    if (rst)
      descriptor_free <= 1'b0;
    else
      descriptor_free <= queue_pop;
  end

  assign qd_valid = (queue_count != 2'd0);
  assign qd_kind = queue_head[224:222];
  assign qd_tenant = queue_head[221:216];
  assign qd_src_ip = queue_head[215:184];
  assign qd_client_cookie = {queue_head[7:0], queue_head[15:8], queue_head[23:16], queue_head[31:24], queue_head[39:32], queue_head[47:40], queue_head[55:48], queue_head[63:56]};
  assign qd_srv_reserved = {queue_head[71:64], queue_head[79:72], queue_head[87:80]};
  assign qd_srv_time = {queue_head[95:88], queue_head[103:96], queue_head[111:104], queue_head[119:112]};
  assign qd_srv_hash = {queue_head[127:120], queue_head[135:128], queue_head[143:136], queue_head[151:144], queue_head[159:152], queue_head[167:160], queue_head[175:168], queue_head[183:176]};

  // Stages 4 to 6: frame information for the buffer
  // The information leaves three cycles after the emit: the last beat's question bytes reach the sums in the second,
  // and the sums are wrapped into a word in the third.
  reg        info_pending;
  reg [9:0]  info_question_end;
  reg        info_opt;
  reg        info_fold;
  reg [9:0]  info_question_end5;
  reg        info_opt5;
  reg        info_wrap;
  reg [9:0]  info_question_end6;
  reg        info_opt6;
  reg [17:0] info_total;

  always @(posedge clk) begin
    if (rst) begin
      info_pending <= 1'b0;
      info_fold <= 1'b0;
      info_wrap <= 1'b0;
    end else begin
      info_pending <= emit;
      info_fold <= info_pending;
      info_wrap <= info_fold;
    end
  end

  // Gate the information of each stage
  wire emit_clk;
  wire pending_clk;
  wire fold_clk;
  wire wrap_clk;

  clock_gate u_emit_gate (
    .clk(clk),
    .en(emit),
    .test_en(scan_en),
    .gclk(emit_clk)
  );

  clock_gate u_pending_gate (
    .clk(clk),
    .en(info_pending),
    .test_en(scan_en),
    .gclk(pending_clk)
  );

  clock_gate u_fold_gate (
    .clk(clk),
    .en(info_fold),
    .test_en(scan_en),
    .gclk(fold_clk)
  );

  clock_gate u_wrap_gate (
    .clk(clk),
    .en(info_wrap),
    .test_en(scan_en),
    .gclk(wrap_clk)
  );

  always @(posedge emit_clk) begin
    info_question_end <= query_emit ? question_end_now : 10'd0;
    info_opt <= query_emit & additional_now;
  end

  always @(posedge pending_clk) begin
    info_question_end5 <= info_question_end;
    info_opt5 <= info_opt;
  end

  // Wrap the bits above 16 of both sums back in, since 2^16 counts as 1, before the word is folded
  wire [17:0] sum_total = {2'd0, frame_sum_high[7:0], 8'd0} + {1'b0, frame_sum_low[15:0]} + {9'd0, frame_sum_high[16:8]} + {17'd0, frame_sum_low[16]};

  always @(posedge fold_clk) begin
    info_total <= sum_total;
    info_question_end6 <= info_question_end5;
    info_opt6 <= info_opt5;
  end

  // Fold the wrapped sum into a ones-complement word
  wire [16:0] sum_fold = {1'b0, info_total[15:0]} + {15'd0, info_total[17:16]};
  wire [15:0] sum_word = sum_fold[15:0] + {15'd0, sum_fold[16]};

  always @(posedge clk) begin
    if (rst)
      info_valid <= 1'b0;
    else
      info_valid <= info_wrap;
  end

  always @(posedge wrap_clk) begin
    info_qend <= info_question_end6;
    info_has_opt <= info_opt6;
    info_qsum <= (info_question_end6 != 10'd0) ? sum_word : 16'd0;
  end

endmodule
