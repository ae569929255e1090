// Parser table lookups
module parser_tables_proof (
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

  // Track whether each stage's table was loaded from the beat in that stage
  reg name_loaded2 = 1'b0;
  reg option_loaded3 = 1'b0;

  always @(posedge clk) begin
    if (beat_valid)
      name_loaded2 <= u_dns_parser.name_table_load;
    if (u_dns_parser.valid2)
      option_loaded3 <= u_dns_parser.option_table_load;
  end

  // Check every lookup
  always @*
    if (reset_seen & ~rst) begin
      if (u_dns_parser.valid2 & u_dns_parser.name_here)
        assert (name_loaded2);
      if (u_dns_parser.valid3 & u_dns_parser.option_enter3)
        assert (option_loaded3);
    end

endmodule
