// Register ring access

module reg_ring (
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire         ring_rst_n,
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Ring
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,

    // Time
    input  wire [31:0]  sec_time,
    output reg  [31:0]  now,

    // Configuration
    output wire         cfg_enable,
    output wire [31:0]  cfg_seed,
    output wire [5:0]   cfg_max_age,
    output wire [15:0]  cfg_sweep_interval,
    output wire [4:0]   cfg_epoch_shift,
    output wire [31:0]  cfg_window_back,
    output wire [31:0]  cfg_window_ahead,

    // Drain and clear
    output wire         hold_req,
    input  wire         frame_idle,
    input  wire         reply_idle,
    input  wire         decision_idle,
    input  wire         clear_busy,
    output wire         clear_start,

    // Memory test
    output wire         bist_clear,
    output wire         bist_active,
    input  wire         bist_finish,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire [12:0]  bist_fail,

    // Key write
    output wire         kw_valid,
    output wire [5:0]   kw_tenant,
    output wire         kw_slot,
    output wire [127:0] kw_key,
    input  wire         kw_done,

    // Event counts
    input  wire         inc_frames_in,
    input  wire         inc_pass_disabled,
    input  wire         inc_pass_host,
    input  wire         inc_pass_listed,
    input  wire         inc_reply_tc,
    input  wire         inc_pass_admitted,
    input  wire         inc_reply_badcookie,
    input  wire         inc_inserts,
    input  wire         inc_replacements,
    input  wire         inc_refreshes,
    input  wire [5:0]   inc_expiries,
    input  wire [1:0]   inc_hash_jobs,
    input  wire [3:0]   inc_bank_conflicts,
    input  wire [3:0]   inc_sweep_accesses,
    input  wire [3:0]   inc_sweep_waits,
    input  wire         inc_discarded_beats
);

    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_WAIT = 2'd1;
    localparam [1:0] CORE_DONE = 2'd2;

    wire        req;
    wire        req_write;
    wire [11:0] req_addr;
    wire [31:0] req_wdata;
    wire        req_sync;
    wire        ring_rst_n_seen;

    reg  [1:0]  core_state;
    reg         ack;
    reg         refuse;
    reg         armed;
    reg         resp_error;
    reg  [31:0] resp_rdata;

    wire        acc_start;
    wire        acc_done;
    wire        acc_error;
    wire [31:0] acc_rdata;

    // Register the timer at the edge
    always @(posedge clk) begin
        now <= sec_time;
    end

    // Ring side
    ring_node u_node (
        .clk            (ring_clk),
        .rst            (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .req            (req),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack            (ack),
        .refuse         (refuse),
        .resp_error     (resp_error),
        .resp_rdata     (resp_rdata)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    // Bring the ring reset into the core domain
    sync_2ff #(
        .WIDTH (1)
    ) u_ring_rst_view (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (ring_rst_n_seen)
    );

    // Decide each request once and hold the answer until the node drops the request
    // These flops take the ring reset alone, so a core reset never clears an answer that the node has yet to see. A
    // request met during a core reset is refused without effect, and a request is served only after the crossing has
    // seen it low (armed). An access is acknowledged from the edge at which it takes effect, which for a key write is
    // the write of the secret row.
    assign acc_start = (core_state == CORE_IDLE) & armed & req_sync & ~rst & ~kw_valid & ring_rst_n_seen;

    always @(posedge clk) begin
        if (!ring_rst_n_seen) begin
            core_state <= CORE_IDLE;
            ack <= 1'b0;
            refuse <= 1'b0;
            armed <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (!req_sync) begin
                        armed <= 1'b1;
                    end else if (armed & rst) begin
                        armed <= 1'b0;
                        refuse <= 1'b1;
                        core_state <= CORE_DONE;
                    end else if (acc_start) begin
                        armed <= 1'b0;
                        if (acc_done) begin
                            ack <= 1'b1;
                            core_state <= CORE_DONE;
                        end else begin
                            core_state <= CORE_WAIT;
                        end
                    end
                end
                CORE_WAIT: begin
                    if (acc_done) begin
                        ack <= 1'b1;
                        core_state <= CORE_DONE;
                    end else if (rst) begin
                        refuse <= 1'b1;
                        core_state <= CORE_DONE;
                    end
                end
                CORE_DONE: begin
                    if (!req_sync) begin
                        ack <= 1'b0;
                        refuse <= 1'b0;
                        armed <= 1'b1;
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

    // Hold the response for the node from the start of the access; these flops keep their value through a core reset
    wire response_clk;

    clock_gate u_response_gate (
        .clk     (clk),
        .en      (acc_start),
        .test_en (scan_en),
        .gclk    (response_clk)
    );

    always @(posedge response_clk) begin
        resp_error <= acc_error;
        resp_rdata <= acc_rdata;
    end

    // Core side
    reg_block u_regs (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .acc_start           (acc_start),
        .acc_write           (req_write),
        .acc_addr            (req_addr),
        .acc_wdata           (req_wdata),
        .acc_done            (acc_done),
        .acc_error           (acc_error),
        .acc_rdata           (acc_rdata),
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
        .clear_start         (clear_start),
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

endmodule
