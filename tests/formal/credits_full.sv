// Beat credits against frame credits
module credits_full_proof (
  input          clk,
  input          rst,
  input          rst_port,
  input  [255:0] s_axis_tdata,
  input  [31:0]  s_axis_tkeep,
  input          s_axis_tlast,
  input  [5:0]   s_axis_tuser,
  input          s_axis_tvalid,
  input          in_hold,
  input          descriptor_free,
  input          info_valid,
  input          sb_ready,
  input  [255:0] ram_rdata
);

  wire         west_valid;
  wire [255:0] west_data;
  wire [31:0]  west_keep;
  wire         west_last;
  wire         east_valid;
  wire [255:0] east_data;
  wire [31:0]  east_keep;
  wire         east_last;
  wire         beat_free;
  wire         frame_free;

  ingress u_ingress (
    .clk(clk), .rst(rst), .rst_port(rst_port), .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep), .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(),
    .in_hold(in_hold), .beat_valid(west_valid), .beat_data(west_data), .beat_keep(west_keep),
    .beat_last(west_last), .beat_user(), .beat_free(beat_free), .frame_free(frame_free),
    .descriptor_free(descriptor_free), .frame_idle(), .inc_frames_in(), .inc_discarded_beats()
  );

  beat_pipe u_beat_pipe (
    .clk(clk), .rst(rst), .scan_en(1'b0), .in_valid(west_valid), .in_data(west_data), .in_keep(west_keep),
    .in_last(west_last), .out_valid(east_valid), .out_data(east_data), .out_keep(east_keep), .out_last(east_last)
  );

  stream_buffer u_stream_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0), .beat_valid(east_valid), .beat_data(east_data), .beat_keep(east_keep),
    .beat_last(east_last), .info_valid(info_valid), .info_qend(10'd0), .info_has_opt(1'b0), .info_qsum(16'd0),
    .sb_valid(), .sb_ready(sb_ready), .sb_data(), .sb_keep(), .sb_last(), .sb_qend(), .sb_has_opt(), .sb_qsum(),
    .beat_free(beat_free), .frame_free(frame_free), .ram_wen(), .ram_waddr(), .ram_wdata(), .ram_ren(),
    .ram_raddr(), .ram_rdata(ram_rdata)
  );

  // Start in reset
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= 1'b1;

  always @*
    if (!reset_seen)
      assume (rst & rst_port);

  // Count last beats in the buffer, unread and read but not yet sent
  wire [6:0] write_pointer = u_stream_buffer.write_pointer;
  wire [6:0] read_pointer = u_stream_buffer.read_pointer;
  wire [63:0] last_flags = u_stream_buffer.last_flags;
  wire read = u_stream_buffer.read;
  wire read_last = u_stream_buffer.read_last;
  wire out_pop_last = u_stream_buffer.out_pop_last;
  reg [6:0] unread_last;
  reg [6:0] sent_last;

  always @(posedge clk) begin
    if (rst) begin
      unread_last <= 7'd0;
      sent_last <= 7'd0;
    end else begin
      unread_last <= unread_last + {6'd0, east_valid & east_last} - {6'd0, read & read_last};
      sent_last <= sent_last + {6'd0, read & read_last} - {6'd0, out_pop_last};
    end
  end

  wire [6:0] unread = write_pointer - read_pointer;
  reg  [6:0] unread_flags;
  reg  [5:0] offset;
  integer i;

  always @* begin
    unread_flags = 7'd0;
    for (i = 0; i < 64; i = i + 1) begin
      offset = i[5:0] - read_pointer[5:0];
      if (({1'b0, offset} < unread) & last_flags[i])
        unread_flags = unread_flags + 7'd1;
    end
  end

  wire [1:0] out_count = u_stream_buffer.out_count;
  wire [1:0] queued_last = {1'b0, u_stream_buffer.inflight & u_stream_buffer.inflight_last}
                         + {1'b0, (out_count != 2'd0) & u_stream_buffer.out0[256]}
                         + {1'b0, (out_count == 2'd2) & u_stream_buffer.out1[256]};

  wire first = u_ingress.first;
  wire pipe_valid = u_beat_pipe.valid;
  wire pipe_last = u_beat_pipe.last;
  wire [6:0] beats_out = 7'd64 - u_ingress.beat_credit;
  wire [6:0] frames_out = 7'd32 - {1'b0, u_ingress.frame_credit};

  // Frame credits full implies beat credits full
  wire credits_full = u_ingress.credits_full;
  wire mutated = (u_ingress.frame_credit == 6'd32) & (u_ingress.descriptor_credit == 2'd2);

  always @*
    if (reset_seen) begin
      assert (credits_full == mutated);

      // Lemmas
`ifndef NO_LEMMAS
      assert (u_ingress.beat_credit <= 7'd64);
      assert (u_ingress.frame_credit <= 6'd32);
      assert (unread <= 7'd64);
      assert (beats_out == {6'd0, pipe_valid} + unread + {6'd0, beat_free});
      assert (beat_free == u_stream_buffer.inflight);
      assert (frames_out == {6'd0, ~first} + {6'd0, pipe_valid & pipe_last} + unread_last + sent_last
                            + {6'd0, frame_free});
      assert (unread_last == unread_flags);
      assert (sent_last == {5'd0, queued_last});
      assert ({1'b0, out_count} + {2'd0, u_stream_buffer.inflight} <= 3'd2);
      if (pipe_valid)
        assert (first == pipe_last);
      if ((unread != 7'd0) & ~pipe_valid)
        assert (first == last_flags[write_pointer[5:0] - 6'd1]);
      if (u_stream_buffer.inflight & ~u_stream_buffer.inflight_last)
        assert ((unread != 7'd0) | pipe_valid | ~first);
`endif
    end

endmodule
