// DNS source-validation guard

module dsv_guard #(
    parameter HALF_ROUNDS = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // West stream
    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    input  wire [5:0]   s_axis_tuser,
    output wire         s_axis_tready,

    // East streams
    output wire [255:0] pass_axis_tdata,
    output wire [31:0]  pass_axis_tkeep,
    output wire         pass_axis_tlast,
    output wire         pass_axis_tvalid,
    output wire [7:0]   pass_axis_tuser,
    input  wire         pass_axis_tready,
    output wire [255:0] reply_axis_tdata,
    output wire [31:0]  reply_axis_tkeep,
    output wire         reply_axis_tlast,
    output wire         reply_axis_tvalid,
    output wire [5:0]   reply_axis_tuser,
    input  wire         reply_axis_tready,

    // Register ring and timer
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    input  wire [31:0]  sec_time
);

    localparam TAG_W = (HALF_ROUNDS >= 7) ? 5 : 4;

    // Clocks
    wire         core_clk;
    wire         ring_clk_muxed;

    // Resets
    wire         rst_port;
    wire         rst;
    wire         ring_rst_early;
    wire         ring_rst;

    // Configuration and control
    wire         cfg_enable;
    wire [31:0]  cfg_seed;
    wire [5:0]   cfg_max_age;
    wire [15:0]  cfg_sweep_interval;
    wire [4:0]   cfg_epoch_shift;
    wire [31:0]  cfg_window_back;
    wire [31:0]  cfg_window_ahead;
    wire [31:0]  now;
    wire         hold_req;
    wire         in_hold;
    wire         frame_idle;
    wire         reply_idle;
    wire         decision_idle;
    wire         clear_busy;
    wire         clear_start;
    wire         clear_start_seed;
    wire         clear_start_bist;
    wire         kw_valid;
    wire [5:0]   kw_tenant;
    wire         kw_slot;
    wire [127:0] kw_key;
    wire         kw_done;

    // Memory test
    wire         bist_clear;
    wire         bist_active;
    wire         bist_sel;
    wire         bist_finish;
    wire         bist_busy;
    wire         bist_done;
    wire [12:0]  bist_fail;
    wire         bist_bank_ce;
    wire         bist_bank_we;
    wire [7:0]   bist_bank_addr;
    wire [127:0] bist_bank_wdata;
    wire         bist_secret_ce;
    wire         bist_secret_we;
    wire [5:0]   bist_secret_addr;
    wire [255:0] bist_secret_wdata;
    wire         bist_buf_wen;
    wire [5:0]   bist_buf_waddr;
    wire [63:0]  bist_buf_wdata;
    wire         bist_buf_ren;
    wire [5:0]   bist_buf_raddr;

    // Memory functional ports
    wire [7:0]    bank_ce;
    wire [7:0]    bank_we;
    wire [63:0]   bank_addr;
    wire [1023:0] bank_wdata;
    wire [1023:0] bank_rdata;
    wire          secret_ce;
    wire          secret_we;
    wire [5:0]    secret_addr;
    wire [255:0]  secret_wdata;
    wire [255:0]  secret_rdata;
    wire [3:0]    buf_wen;
    wire [23:0]   buf_waddr;
    wire [255:0]  buf_wdata;
    wire [3:0]    buf_ren;
    wire [23:0]   buf_raddr;
    wire [255:0]  buf_rdata;

    // Beat bus
    wire         west_valid;
    wire [255:0] west_data;
    wire [31:0]  west_keep;
    wire         west_last;
    wire [5:0]   west_user;
    wire         east_valid;
    wire [255:0] east_data;
    wire [31:0]  east_keep;
    wire         east_last;
    wire         beat_free;
    wire         frame_free;
    wire         descriptor_free;
    wire         info_valid;
    wire [9:0]   info_qend;
    wire         info_has_opt;
    wire [15:0]  info_qsum;
    wire         sb_valid;
    wire         sb_ready;
    wire [255:0] sb_data;
    wire [31:0]  sb_keep;
    wire         sb_last;
    wire [9:0]   sb_qend;
    wire         sb_has_opt;
    wire [15:0]  sb_qsum;

    // Query descriptors and verdicts
    wire         qd_valid;
    wire         qd_ready;
    wire [2:0]   qd_kind;
    wire [5:0]   qd_tenant;
    wire [31:0]  qd_src_ip;
    wire [63:0]  qd_client_cookie;
    wire [23:0]  qd_srv_reserved;
    wire [31:0]  qd_srv_time;
    wire [63:0]  qd_srv_hash;
    wire         vd_valid;
    wire         vd_ready;
    wire [1:0]   vd_action;
    wire         vd_admitted;
    wire         vd_host;
    wire [5:0]   vd_tenant;
    wire [63:0]  vd_client_cookie;
    wire [31:0]  vd_time;
    wire [63:0]  vd_hash;

    // Hash jobs and allow-list requests
    wire             job_valid;
    wire             job_ready;
    wire [127:0]     job_key;
    wire [159:0]     job_msg;
    wire [TAG_W-1:0] job_tag;
    wire             res_valid;
    wire [63:0]      res_hash;
    wire [TAG_W-1:0] res_tag;
    wire             hash_idle;
    wire             hash_ready_soon;
    wire             lk_valid;
    wire             lk_ready;
    wire [31:0]      lk_addr;
    wire             lk_resp_valid;
    wire             lk_resp_hit;
    wire             ins_valid;
    wire             ins_ready;
    wire [31:0]      ins_addr;
    wire             list_idle;

    // Event counts
    wire         inc_frames_in;
    wire         inc_pass_disabled;
    wire         inc_pass_host;
    wire         inc_pass_listed;
    wire         inc_reply_tc;
    wire         inc_pass_admitted;
    wire         inc_reply_badcookie;
    wire         inc_inserts;
    wire         inc_replacements;
    wire         inc_refreshes;
    wire [5:0]   inc_expiries;
    wire [1:0]   inc_hash_jobs;
    wire [3:0]   inc_bank_conflicts;
    wire [3:0]   inc_sweep_accesses;
    wire [3:0]   inc_sweep_waits;
    wire         inc_discarded_beats;

    // Select the core clock
    occ u_occ (
        .clk       (clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .core_clk  (core_clk)
    );

    // Select the ring clock
    clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (ring_clk_muxed)
    );

    // Synchronise the resets
    rst_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_port  (rst_port),
        .rst_core  (rst)
    );

    rst_sync u_ring_rst_sync (
        .clk       (ring_clk_muxed),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst_port  (ring_rst_early),
        .rst_core  (ring_rst)
    );

    // Leave the scan outputs for layout, which stitches the chains
    assign scan_out = 16'd0;

    // Registers, counters and the timer
    reg_ring u_reg_ring (
        .ring_clk            (ring_clk_muxed),
        .ring_rst            (ring_rst),
        .ring_rst_n          (ring_rst_n),
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .sec_time            (sec_time),
        .now                 (now),
        .cfg_enable          (cfg_enable),
        .cfg_seed            (cfg_seed),
        .cfg_max_age         (cfg_max_age),
        .cfg_sweep_interval  (cfg_sweep_interval),
        .cfg_epoch_shift     (cfg_epoch_shift),
        .cfg_window_back     (cfg_window_back),
        .cfg_window_ahead    (cfg_window_ahead),
        .hold_req            (hold_req),
        .frame_idle          (frame_idle),
        .reply_idle          (reply_idle),
        .decision_idle       (decision_idle),
        .clear_busy          (clear_busy),
        .clear_start         (clear_start_seed),
        .bist_clear          (bist_clear),
        .bist_active         (bist_active),
        .bist_finish         (bist_finish),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .kw_valid            (kw_valid),
        .kw_tenant           (kw_tenant),
        .kw_slot             (kw_slot),
        .kw_key              (kw_key),
        .kw_done             (kw_done),
        .inc_frames_in       (inc_frames_in),
        .inc_pass_disabled   (inc_pass_disabled),
        .inc_pass_host       (inc_pass_host),
        .inc_pass_listed     (inc_pass_listed),
        .inc_reply_tc        (inc_reply_tc),
        .inc_pass_admitted   (inc_pass_admitted),
        .inc_reply_badcookie (inc_reply_badcookie),
        .inc_inserts         (inc_inserts),
        .inc_replacements    (inc_replacements),
        .inc_refreshes       (inc_refreshes),
        .inc_expiries        (inc_expiries),
        .inc_hash_jobs       (inc_hash_jobs),
        .inc_bank_conflicts  (inc_bank_conflicts),
        .inc_sweep_accesses  (inc_sweep_accesses),
        .inc_sweep_waits     (inc_sweep_waits),
        .inc_discarded_beats (inc_discarded_beats)
    );

    // Hold the west edge for a drain, a clear or a test
    assign in_hold = hold_req | clear_busy | bist_active;
    assign clear_start = clear_start_seed | clear_start_bist;

    // Memory self-test
    mbist u_mbist (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bist_clear   (bist_clear),
        .bist_active  (bist_active),
        .bist_sel     (bist_sel),
        .bist_busy    (bist_busy),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .bist_finish  (bist_finish),
        .clear_start  (clear_start_bist),
        .bank_ce      (bist_bank_ce),
        .bank_we      (bist_bank_we),
        .bank_addr    (bist_bank_addr),
        .bank_wdata   (bist_bank_wdata),
        .bank_rdata   (bank_rdata),
        .secret_ce    (bist_secret_ce),
        .secret_we    (bist_secret_we),
        .secret_addr  (bist_secret_addr),
        .secret_wdata (bist_secret_wdata),
        .secret_rdata (secret_rdata),
        .buf_wen      (bist_buf_wen),
        .buf_waddr    (bist_buf_waddr),
        .buf_wdata    (bist_buf_wdata),
        .buf_ren      (bist_buf_ren),
        .buf_raddr    (bist_buf_raddr),
        .buf_rdata    (buf_rdata)
    );

    // Allow-list banks
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_bank
            sram_sp_256x128 u_bank_ram (
                .clk        (core_clk),
                .ce         (bank_ce[index]),
                .we         (bank_we[index]),
                .addr       (bank_addr[8*index +: 8]),
                .wdata      (bank_wdata[128*index +: 128]),
                .rdata      (bank_rdata[128*index +: 128]),
                .bist_sel   (bist_sel),
                .bist_ce    (bist_bank_ce),
                .bist_we    (bist_bank_we),
                .bist_addr  (bist_bank_addr),
                .bist_wdata (bist_bank_wdata)
            );
        end
    endgenerate

    // Secret table
    sram_sp_64x256 u_secret_ram (
        .clk        (core_clk),
        .ce         (secret_ce),
        .we         (secret_we),
        .addr       (secret_addr),
        .wdata      (secret_wdata),
        .rdata      (secret_rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_secret_ce),
        .bist_we    (bist_secret_we),
        .bist_addr  (bist_secret_addr),
        .bist_wdata (bist_secret_wdata)
    );

    // Stream buffer memories
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_buf
            sram_2p_64x64 u_buf_ram (
                .clk        (core_clk),
                .wen        (buf_wen[index]),
                .waddr      (buf_waddr[6*index +: 6]),
                .wdata      (buf_wdata[64*index +: 64]),
                .ren        (buf_ren[index]),
                .raddr      (buf_raddr[6*index +: 6]),
                .rdata      (buf_rdata[64*index +: 64]),
                .bist_sel   (bist_sel),
                .bist_wen   (bist_buf_wen),
                .bist_waddr (bist_buf_waddr),
                .bist_wdata (bist_buf_wdata),
                .bist_ren   (bist_buf_ren),
                .bist_raddr (bist_buf_raddr)
            );
        end
    endgenerate

    // West capture
    ingress u_ingress (
        .clk                 (core_clk),
        .rst                 (rst),
        .rst_port            (rst_port),
        .scan_en             (scan_en),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tkeep        (s_axis_tkeep),
        .s_axis_tlast        (s_axis_tlast),
        .s_axis_tuser        (s_axis_tuser),
        .s_axis_tvalid       (s_axis_tvalid),
        .s_axis_tready       (s_axis_tready),
        .in_hold             (in_hold),
        .beat_valid          (west_valid),
        .beat_data           (west_data),
        .beat_keep           (west_keep),
        .beat_last           (west_last),
        .beat_user           (west_user),
        .beat_free           (beat_free),
        .frame_free          (frame_free),
        .descriptor_free     (descriptor_free),
        .frame_idle          (frame_idle),
        .inc_frames_in       (inc_frames_in),
        .inc_discarded_beats (inc_discarded_beats)
    );

    // Header parse
    dns_parser u_dns_parser (
        .clk              (core_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .cfg_enable       (cfg_enable),
        .beat_valid       (west_valid),
        .beat_data        (west_data),
        .beat_keep        (west_keep),
        .beat_last        (west_last),
        .beat_user        (west_user),
        .qd_valid         (qd_valid),
        .qd_ready         (qd_ready),
        .qd_kind          (qd_kind),
        .qd_tenant        (qd_tenant),
        .qd_src_ip        (qd_src_ip),
        .qd_client_cookie (qd_client_cookie),
        .qd_srv_reserved  (qd_srv_reserved),
        .qd_srv_time      (qd_srv_time),
        .qd_srv_hash      (qd_srv_hash),
        .descriptor_free  (descriptor_free),
        .info_valid       (info_valid),
        .info_qend        (info_qend),
        .info_has_opt     (info_has_opt),
        .info_qsum        (info_qsum)
    );

    // Mid-die beat register
    beat_pipe u_beat_pipe (
        .clk       (core_clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (west_valid),
        .in_data   (west_data),
        .in_keep   (west_keep),
        .in_last   (west_last),
        .out_valid (east_valid),
        .out_data  (east_data),
        .out_keep  (east_keep),
        .out_last  (east_last)
    );

    // Frame buffer
    stream_buffer u_stream_buffer (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .beat_valid   (east_valid),
        .beat_data    (east_data),
        .beat_keep    (east_keep),
        .beat_last    (east_last),
        .info_valid   (info_valid),
        .info_qend    (info_qend),
        .info_has_opt (info_has_opt),
        .info_qsum    (info_qsum),
        .sb_valid     (sb_valid),
        .sb_ready     (sb_ready),
        .sb_data      (sb_data),
        .sb_keep      (sb_keep),
        .sb_last      (sb_last),
        .sb_qend      (sb_qend),
        .sb_has_opt   (sb_has_opt),
        .sb_qsum      (sb_qsum),
        .beat_free    (beat_free),
        .frame_free   (frame_free),
        .ram_wen      (buf_wen),
        .ram_waddr    (buf_waddr),
        .ram_wdata    (buf_wdata),
        .ram_ren      (buf_ren),
        .ram_raddr    (buf_raddr),
        .ram_rdata    (buf_rdata)
    );

    // East egress
    reply_builder u_reply_builder (
        .clk               (core_clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .sb_valid          (sb_valid),
        .sb_ready          (sb_ready),
        .sb_data           (sb_data),
        .sb_keep           (sb_keep),
        .sb_last           (sb_last),
        .sb_qend           (sb_qend),
        .sb_has_opt        (sb_has_opt),
        .sb_qsum           (sb_qsum),
        .vd_valid          (vd_valid),
        .vd_ready          (vd_ready),
        .vd_action         (vd_action),
        .vd_admitted       (vd_admitted),
        .vd_host           (vd_host),
        .vd_tenant         (vd_tenant),
        .vd_client_cookie  (vd_client_cookie),
        .vd_time           (vd_time),
        .vd_hash           (vd_hash),
        .pass_axis_tdata   (pass_axis_tdata),
        .pass_axis_tkeep   (pass_axis_tkeep),
        .pass_axis_tlast   (pass_axis_tlast),
        .pass_axis_tuser   (pass_axis_tuser),
        .pass_axis_tvalid  (pass_axis_tvalid),
        .pass_axis_tready  (pass_axis_tready),
        .reply_axis_tdata  (reply_axis_tdata),
        .reply_axis_tkeep  (reply_axis_tkeep),
        .reply_axis_tlast  (reply_axis_tlast),
        .reply_axis_tuser  (reply_axis_tuser),
        .reply_axis_tvalid (reply_axis_tvalid),
        .reply_axis_tready (reply_axis_tready),
        .reply_idle        (reply_idle)
    );

    // Verdicts
    verdict_ctrl #(
        .HALF_ROUNDS (HALF_ROUNDS),
        .TAG_W       (TAG_W)
    ) u_verdict_ctrl (
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .cfg_epoch_shift     (cfg_epoch_shift),
        .cfg_window_back     (cfg_window_back),
        .cfg_window_ahead    (cfg_window_ahead),
        .now                 (now),
        .qd_valid            (qd_valid),
        .qd_ready            (qd_ready),
        .qd_kind             (qd_kind),
        .qd_tenant           (qd_tenant),
        .qd_src_ip           (qd_src_ip),
        .qd_client_cookie    (qd_client_cookie),
        .qd_srv_reserved     (qd_srv_reserved),
        .qd_srv_time         (qd_srv_time),
        .qd_srv_hash         (qd_srv_hash),
        .vd_valid            (vd_valid),
        .vd_ready            (vd_ready),
        .vd_action           (vd_action),
        .vd_admitted         (vd_admitted),
        .vd_host             (vd_host),
        .vd_tenant           (vd_tenant),
        .vd_client_cookie    (vd_client_cookie),
        .vd_time             (vd_time),
        .vd_hash             (vd_hash),
        .sec_ce              (secret_ce),
        .sec_we              (secret_we),
        .sec_addr            (secret_addr),
        .sec_wdata           (secret_wdata),
        .sec_rdata           (secret_rdata),
        .kw_valid            (kw_valid),
        .kw_tenant           (kw_tenant),
        .kw_slot             (kw_slot),
        .kw_key              (kw_key),
        .kw_done             (kw_done),
        .job_valid           (job_valid),
        .job_ready           (job_ready),
        .job_key             (job_key),
        .job_msg             (job_msg),
        .job_tag             (job_tag),
        .res_valid           (res_valid),
        .res_hash            (res_hash),
        .res_tag             (res_tag),
        .hash_idle           (hash_idle),
        .hash_ready_soon     (hash_ready_soon),
        .lk_valid            (lk_valid),
        .lk_ready            (lk_ready),
        .lk_addr             (lk_addr),
        .lk_resp_valid       (lk_resp_valid),
        .lk_resp_hit         (lk_resp_hit),
        .ins_valid           (ins_valid),
        .ins_ready           (ins_ready),
        .ins_addr            (ins_addr),
        .list_idle           (list_idle),
        .decision_idle       (decision_idle),
        .inc_pass_disabled   (inc_pass_disabled),
        .inc_pass_host       (inc_pass_host),
        .inc_pass_listed     (inc_pass_listed),
        .inc_reply_tc        (inc_reply_tc),
        .inc_pass_admitted   (inc_pass_admitted),
        .inc_reply_badcookie (inc_reply_badcookie),
        .inc_hash_jobs       (inc_hash_jobs)
    );

    // Cookie hash ring
    cookie_hash #(
        .HALF_ROUNDS (HALF_ROUNDS),
        .TAG_W       (TAG_W)
    ) u_cookie_hash (
        .clk        (core_clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (job_valid),
        .in_ready   (job_ready),
        .in_key     (job_key),
        .in_msg     (job_msg),
        .in_tag     (job_tag),
        .out_valid  (res_valid),
        .out_hash   (res_hash),
        .out_tag    (res_tag),
        .idle       (hash_idle),
        .ready_soon (hash_ready_soon)
    );

    // Allow-list
    allow_list u_allow_list (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .cfg_seed           (cfg_seed),
        .cfg_max_age        (cfg_max_age),
        .cfg_sweep_interval (cfg_sweep_interval),
        .clear_start        (clear_start),
        .clear_busy         (clear_busy),
        .bist_active        (bist_active),
        .lk_valid           (lk_valid),
        .lk_ready           (lk_ready),
        .lk_addr            (lk_addr),
        .lk_resp_valid      (lk_resp_valid),
        .lk_resp_hit        (lk_resp_hit),
        .ins_valid          (ins_valid),
        .ins_ready          (ins_ready),
        .ins_addr           (ins_addr),
        .idle               (list_idle),
        .inc_inserts        (inc_inserts),
        .inc_replacements   (inc_replacements),
        .inc_refreshes      (inc_refreshes),
        .inc_expiries       (inc_expiries),
        .inc_bank_conflicts (inc_bank_conflicts),
        .inc_sweep_accesses (inc_sweep_accesses),
        .inc_sweep_waits    (inc_sweep_waits),
        .bank_ce            (bank_ce),
        .bank_we            (bank_we),
        .bank_addr          (bank_addr),
        .bank_wdata         (bank_wdata),
        .bank_rdata         (bank_rdata)
    );

endmodule
