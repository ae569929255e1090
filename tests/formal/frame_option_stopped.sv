// Option walk resume after a stop
module frame_option_stopped_proof (
  input         clk,
  input         rst,
  input         cfg_enable,
  input         beat_valid,
  input [255:0] beat_data,
  input [31:0]  beat_keep,
  input         beat_last,
  input [5:0]   beat_user,
  input         qd_ready
);

  dns_parser u_dns_parser (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg_enable(cfg_enable), .beat_valid(beat_valid),
    .beat_data(beat_data), .beat_keep(beat_keep), .beat_last(beat_last), .beat_user(beat_user),
    .qd_valid(), .qd_ready(qd_ready), .qd_kind(), .qd_tenant(), .qd_src_ip(), .qd_client_cookie(),
    .qd_srv_reserved(), .qd_srv_time(), .qd_srv_hash(), .descriptor_free(), .info_valid(), .info_qend(),
    .info_has_opt(), .info_qsum()
  );

  // Start in reset
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= 1'b1;

  always @*
    if (!reset_seen)
      assume (rst);

  // Resume test of stage 3, with the stop flag as the parser keeps it and held at 0
  wire enter = u_dns_parser.option_enter;
  wire [20:0] result = u_dns_parser.option_result;
  wire live = u_dns_parser.option_live_now;
  wire stopped = u_dns_parser.option_stopped_now;
  wire stopped_held = enter ? result[20] : 1'b0;
  wire at_next = u_dns_parser.option_position_now[11:5] == {2'b00, u_dns_parser.index3} + 7'd1;

  always @*
    if (reset_seen & u_dns_parser.valid3)
      assert ((live & ~stopped & at_next) == (live & ~stopped_held & at_next));

endmodule
