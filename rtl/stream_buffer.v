// Frame stream buffer
module stream_buffer (
  input          clk,
  input          rst,
  input          scan_en,
  input          beat_valid,
  input  [255:0] beat_data,
  input  [31:0]  beat_keep,
  input          beat_last,
  input          info_valid,
  input  [9:0]   info_qend,
  input          info_has_opt,
  input  [15:0]  info_qsum,
  output         sb_valid,
  input          sb_ready,
  output [255:0] sb_data,
  output [31:0]  sb_keep,
  output         sb_last,
  output [9:0]   sb_qend,
  output         sb_has_opt,
  output [15:0]  sb_qsum,
  output reg     beat_free,
  output reg     frame_free,
  output [3:0]   ram_wen,
  output [23:0]  ram_waddr,
  output [255:0] ram_wdata,
  output [3:0]   ram_ren,
  output [23:0]  ram_raddr,
  input  [255:0] ram_rdata
);

  integer i;
  genvar g;

  // Write side
  reg [6:0]  write_pointer;
  reg [4:0]  write_frame;
  reg [63:0] last_flags;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      write_frame <= 5'd0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 7'd1;
      if (beat_last)
        write_frame <= write_frame + 5'd1;
    end
  end

  // Gate the last flags in four groups of 16 by the write pointer
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_last_group
      wire flag_clk;
      integer flag;

      clock_gate u_gate (
        .clk(clk),
        .en(beat_valid & (write_pointer[5:4] == g)),
        .test_en(scan_en),
        .gclk(flag_clk)
      );

      always @(posedge flag_clk) begin
        for (flag = 16 * g; flag < 16 * g + 16; flag = flag + 1)
          if (write_pointer[5:0] == flag)
            last_flags[flag] <= beat_last;
      end
    end
  endgenerate

  assign ram_wen = {4{beat_valid}};
  assign ram_waddr = {4{write_pointer[5:0]}};
  assign ram_wdata = beat_data;

  // Find the kept length of a last beat, less one
  reg [4:0] keep_length;

  always @* begin
    keep_length = 5'd0;
    for (i = 1; i < 32; i = i + 1)
      if (beat_keep[i])
        keep_length = i[4:0];
  end

  // Frame descriptors
  reg [4:0]  info_frame;
  reg [31:0] info_ready;
  wire [26:0] info_word = {info_qsum, info_has_opt, info_qend};
  wire [26:0] info_entry [0:31];
  wire [4:0]  length_entry [0:31];

  // Gate the descriptor counts and ready flags on the frame events
  // Information arriving and a last beat leaving are the only cycles in which info_frame, out_frame and info_ready
  // move.
  wire out_pop_last;
  wire frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .en(rst | info_valid | out_pop_last),
    .test_en(scan_en),
    .gclk(frame_clk)
  );

  always @(posedge frame_clk) begin
    if (rst)
      info_frame <= 5'd0;
    else if (info_valid)
      info_frame <= info_frame + 5'd1;
  end

  generate
    for (g = 0; g < 32; g = g + 1) begin : gen_frame
      wire info_load = info_valid & (info_frame == g);
      wire length_load = beat_valid & beat_last & (write_frame == g);
      wire info_clk;
      wire length_clk;
      reg [26:0] info_q;
      reg [4:0]  length_q;

      clock_gate u_info_gate (
        .clk(clk),
        .en(info_load),
        .test_en(scan_en),
        .gclk(info_clk)
      );

      clock_gate u_length_gate (
        .clk(clk),
        .en(length_load),
        .test_en(scan_en),
        .gclk(length_clk)
      );

      always @(posedge info_clk) begin
        info_q <= info_word;
      end

      always @(posedge length_clk) begin
        length_q <= keep_length;
      end

      assign info_entry[g] = info_q;
      assign length_entry[g] = length_q;
    end
  endgenerate

  // Read side
  reg [6:0] read_pointer;
  reg [4:0] read_frame;
  reg [4:0] out_frame;
  reg       inflight;
  reg       inflight_last;
  reg [4:0] inflight_length;
  reg [1:0] out_count;

  wire out_pop = sb_valid & sb_ready;
  assign out_pop_last = out_pop & sb_last;
  wire [2:0] out_used = {1'b0, out_count} + {2'b00, inflight} - {2'b00, out_pop};
  wire beats_waiting = (write_pointer != read_pointer);
  wire read = beats_waiting & info_ready[read_frame] & (out_used < 3'd2);
  wire read_last = last_flags[read_pointer[5:0]];

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= 7'd0;
      read_frame <= 5'd0;
      inflight <= 1'b0;
    end else begin
      inflight <= read;
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
        if (read_last)
          read_frame <= read_frame + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (read) begin
      inflight_last <= read_last;
      inflight_length <= length_entry[read_frame];
    end
  end

  assign ram_ren = {4{read}};
  assign ram_raddr = {4{read_pointer[5:0]}};

  // Mark frames whose information has arrived
  always @(posedge frame_clk) begin
    if (rst) begin
      info_ready <= 32'd0;
    end else begin
      for (i = 0; i < 32; i = i + 1) begin
        if (info_valid & (info_frame == i[4:0]))
          info_ready[i] <= 1'b1;
        else if (out_pop_last & (out_frame == i[4:0]))
          info_ready[i] <= 1'b0;
      end
    end
  end

  // Output queue, entry 0 is the head
  reg [261:0] out0;
  reg [261:0] out1;
  wire [261:0] read_word = {inflight_length, inflight_last, ram_rdata};
  wire out_zero = (out_count == 2'd0);
  wire out_one = (out_count == 2'd1);
  wire out_two = (out_count == 2'd2);
  wire out_load0 = (out_zero & inflight) | (out_one & out_pop & inflight) | (out_two & out_pop);
  wire out_load1 = inflight & ((out_one & ~out_pop) | (out_two & out_pop));
  wire [261:0] out_next0 = out_two ? out1 : read_word;
  wire out_clk0;
  wire out_clk1;

  always @(posedge clk) begin
    if (rst)
      out_count <= 2'd0;
    else
      out_count <= out_used[1:0];
  end

  clock_gate u_out_gate0 (
    .clk(clk),
    .en(out_load0),
    .test_en(scan_en),
    .gclk(out_clk0)
  );

  clock_gate u_out_gate1 (
    .clk(clk),
    .en(out_load1),
    .test_en(scan_en),
    .gclk(out_clk1)
  );

  always @(posedge out_clk0) begin
    out0 <= out_next0;
  end

  always @(posedge out_clk1) begin
    out1 <= read_word;
  end

  always @(posedge frame_clk) begin
    if (rst)
      out_frame <= 5'd0;
    else if (out_pop_last)
      out_frame <= out_frame + 5'd1;
  end

  // Present the head beat with its frame information
  reg [31:0] last_keep;

  always @* begin
    for (i = 0; i < 32; i = i + 1)
      last_keep[i] = (i <= out0[261:257]);
  end

  wire [26:0] out_info = info_entry[out_frame];

  assign sb_valid = ~out_zero;
  assign sb_data = out0[255:0];
  assign sb_last = ~out_zero & out0[256];
  assign sb_keep = out0[256] ? last_keep : 32'hFFFFFFFF;
  assign sb_qend = out_info[9:0];
  assign sb_has_opt = out_info[10];
  assign sb_qsum = out_info[26:11];

  // Return credits to the ingress
  always @(posedge clk) begin
    if (rst) begin
      beat_free <= 1'b0;
      frame_free <= 1'b0;
    end else begin
      beat_free <= read;
      frame_free <= out_pop_last;
    end
  end

endmodule
