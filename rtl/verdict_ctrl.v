// Verdict controller

module verdict_ctrl #(
    parameter HALF_ROUNDS = 6,
    parameter TAG_W = (HALF_ROUNDS >= 7) ? 5 : 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire [4:0]       cfg_epoch_shift,
    input  wire [31:0]      cfg_window_back,
    input  wire [31:0]      cfg_window_ahead,
    input  wire [31:0]      now,
    input  wire             qd_valid,
    output wire             qd_ready,
    input  wire [2:0]       qd_kind,
    input  wire [5:0]       qd_tenant,
    input  wire [31:0]      qd_src_ip,
    input  wire [63:0]      qd_client_cookie,
    input  wire [23:0]      qd_srv_reserved,
    input  wire [31:0]      qd_srv_time,
    input  wire [63:0]      qd_srv_hash,
    output reg              vd_valid,
    input  wire             vd_ready,
    output reg  [1:0]       vd_action,
    output reg              vd_admitted,
    output reg              vd_host,
    output reg  [5:0]       vd_tenant,
    output reg  [31:0]      vd_time,
    output reg  [63:0]      vd_client_cookie,
    output reg  [63:0]      vd_hash,
    output wire             sec_ce,
    output wire             sec_we,
    output wire [5:0]       sec_addr,
    output wire [255:0]     sec_wdata,
    input  wire [255:0]     sec_rdata,
    input  wire             kw_valid,
    input  wire [5:0]       kw_tenant,
    input  wire             kw_slot,
    input  wire [127:0]     kw_key,
    output wire             kw_done,
    output wire             job_valid,
    input  wire             job_ready,
    output reg  [127:0]     job_key,
    output reg  [159:0]     job_msg,
    output reg  [TAG_W-1:0] job_tag,
    input  wire             res_valid,
    input  wire [63:0]      res_hash,
    input  wire [TAG_W-1:0] res_tag,
    input  wire             hash_ready_soon,
    input  wire             hash_idle,
    output wire             lk_valid,
    input  wire             lk_ready,
    output wire [31:0]      lk_addr,
    input  wire             lk_resp_valid,
    input  wire             lk_resp_hit,
    output reg              ins_valid,
    input  wire             ins_ready,
    output reg  [31:0]      ins_addr,
    input  wire             list_idle,
    output wire             decision_idle,
    output reg              inc_pass_disabled,
    output reg              inc_pass_host,
    output reg              inc_pass_listed,
    output reg              inc_reply_tc,
    output reg              inc_pass_admitted,
    output reg              inc_reply_badcookie,
    output reg  [1:0]       inc_hash_jobs
);

    localparam IDX_W = TAG_W - 1;
    localparam DEPTH = 1 << IDX_W;
    localparam PTR_W = IDX_W + 1;
    localparam PAYLOAD_W = 197;

    localparam [2:0] KIND_DISABLED = 3'd0;
    localparam [2:0] KIND_NO_COOKIE = 3'd2;
    localparam [2:0] KIND_CLIENT = 3'd3;
    localparam [2:0] KIND_SERVER = 3'd4;

    localparam [1:0] ACTION_PASS = 2'd0;
    localparam [1:0] ACTION_TC = 2'd1;
    localparam [1:0] ACTION_BADCOOKIE = 2'd2;

    localparam [1:0] KW_IDLE = 2'd0;
    localparam [1:0] KW_WRITE = 2'd1;
    localparam [1:0] KW_DONE = 2'd2;

    // Payload fields of a query entry
    localparam P_KIND = 0;
    localparam P_TENANT = 3;
    localparam P_SRC = 9;
    localparam P_COOKIE = 41;
    localparam P_RESERVED = 105;
    localparam P_TIME = 129;
    localparam P_NOW = 161;
    localparam P_NEED_VERIFY = 193;
    localparam P_REUSE = 194;
    localparam P_VERIFY_SLOT = 195;
    localparam P_FRESH_SLOT = 196;

    reg  [PTR_W-1:0]           head;
    reg  [PTR_W-1:0]           tail;
    reg  [PTR_W-1:0]           lookup_ptr;
    reg  [PTR_W-1:0]           first_ptr;
    reg  [PTR_W-1:0]           second_ptr;
    reg  [DEPTH-1:0]           entry_valid;
    reg  [DEPTH-1:0]           lookup_done;
    reg  [DEPTH-1:0]           listed;
    reg  [DEPTH-1:0]           verify_done;
    reg  [DEPTH-1:0]           verify_pass;
    reg  [DEPTH-1:0]           fresh_done;
    reg  [DEPTH-1:0]           second_issued;
    reg  [3*DEPTH-1:0]         jobs_owed;
    reg  [3*DEPTH-1:0]         jobs_stale;
    wire [PAYLOAD_W*DEPTH-1:0] payload;
    wire [64*DEPTH-1:0]        entry_hash;
    reg  [IDX_W*8-1:0]         lookup_fifo;
    reg  [3:0]                 lookup_fifo_head;
    reg  [3:0]                 lookup_fifo_tail;
    reg                        read_valid;
    reg  [IDX_W-1:0]           read_index;
    reg                        read_second;
    reg                        read_verify;
    reg                        read_slot;
    reg                        pair_pending;
    reg  [IDX_W-1:0]           pair_index;
    reg                        stage_valid;
    reg  [1:0]                 kw_state;
    integer                    slot;
    wire                       fifo_tail_gclk;
    wire                       fifo_head_gclk;
    wire                       fifo_slot_gclk;

    // Checks of the incoming descriptor
    wire [31:0]          epoch_mask;
    wire [31:0]          epoch_unit;
    wire [31:0]          epoch_step;
    wire                 epoch_time_slot;
    wire                 epoch_now_slot;
    wire                 epoch_ok;
    wire [31:0]          delta;
    wire signed [33:0]   delta_wide;
    wire signed [33:0]   ahead_wide;
    wire signed [33:0]   back_wide;
    wire                 window_ok;
    wire                 in_need_verify;
    wire                 in_reuse;
    wire [PAYLOAD_W-1:0] in_payload;

    // Queue
    wire [IDX_W-1:0]     head_index;
    wire [IDX_W-1:0]     tail_index;
    wire [PTR_W-1:0]     used;
    wire                 queue_full;
    wire                 allocate;
    wire                 head_advance;

    // Lookups
    wire [IDX_W-1:0]     lookup_index;
    wire [2:0]           lookup_kind;
    wire                 lookup_wanted;
    wire                 lookup_fifo_full;
    wire                 lookup_issue;
    wire                 lookup_advance;
    wire [IDX_W-1:0]     response_index;

    // Job picking
    wire [IDX_W-1:0]     first_index_queued;
    wire [2:0]           first_kind;
    wire                 first_listed;
    wire                 first_queued;
    wire                 first_skip;
    wire                 first_incoming;
    wire                 first_candidate;
    wire [IDX_W-1:0]     first_index;
    wire                 first_verify;
    wire                 first_slot;
    wire                 first_reuse;
    wire [5:0]           first_tenant;
    wire                 first_others;
    wire [IDX_W-1:0]     second_index;
    wire [PAYLOAD_W-1:0] second_payload;
    wire                 second_needed;
    wire                 second_candidate;
    wire                 second_skip;
    wire                 secret_free;
    wire                 staging_room;
    wire                 read_pair;
    wire                 read_first;
    wire                 read_second_job;
    wire                 job_read;
    wire                 pair_start;
    wire [IDX_W-1:0]     job_read_index;
    wire [5:0]           job_read_tenant;
    wire [PAYLOAD_W-1:0] pair_payload;
    wire [PAYLOAD_W-1:0] first_payload_queued;
    wire [63:0]          read_cookie;
    wire [23:0]          read_reserved;
    wire [31:0]          read_time;
    wire [31:0]          read_now;
    wire [31:0]          read_src;
    wire [IDX_W-1:0]     staged_index;
    wire                 staged_drop;
    wire                 staged_pop;
    wire                 stage_gclk;

    // Results
    wire [IDX_W-1:0]     result_index;
    wire                 result_second;
    wire [PAYLOAD_W-1:0] result_payload;
    wire                 result_live;
    wire                 result_verify;
    wire                 result_match;

    // Head verdict
    wire [PAYLOAD_W-1:0] head_payload;
    wire [2:0]           head_kind;
    wire                 head_present;
    wire                 head_result;
    wire                 head_verify_done;
    wire                 head_verify_pass;
    wire                 head_fresh_done;
    wire [63:0]          head_hash;
    wire                 head_need_verify;
    wire                 head_reuse;
    reg                  head_ready;
    reg  [1:0]           head_action;
    reg                  head_admitted;
    reg                  head_host;
    reg  [1:0]           head_jobs;
    reg  [2:0]           head_outcome;
    wire                 verdict_gclk;

    // Key writes
    wire                 kw_read;
    wire                 kw_write;

    // Pointer and insert gates
    wire                 head_load;
    wire                 tail_load;
    wire                 lookup_ptr_load;
    wire                 first_ptr_load;
    wire                 second_ptr_load;
    wire                 ins_addr_load;
    wire                 head_gclk;
    wire                 tail_gclk;
    wire                 lookup_ptr_gclk;
    wire                 first_ptr_gclk;
    wire                 second_ptr_gclk;
    wire                 ins_addr_gclk;

    // Check the window and the epoch as the descriptor arrives
    // Compare the epochs through a mask of the bits above the shift, so no shifter stands behind the descriptor.
    // The step from the cookie's epoch to the next one wraps in the 32 - EPOCH_SHIFT epoch bits, so that after the
    // seconds count wraps the epoch before epoch 0 is the last one before the wrap.
    assign epoch_mask = 32'hFFFF_FFFF << cfg_epoch_shift;
    assign epoch_unit = 32'd1 << cfg_epoch_shift;
    assign epoch_step = (qd_srv_time & epoch_mask) + epoch_unit;
    assign epoch_ok = (((qd_srv_time ^ now) & epoch_mask) == 32'd0) | (epoch_step == (now & epoch_mask));
    assign epoch_time_slot = |(qd_srv_time & epoch_unit);
    assign epoch_now_slot = |(now & epoch_unit);
    assign delta = qd_srv_time - now;
    assign delta_wide = {{2{delta[31]}}, delta};
    assign ahead_wide = {2'b00, cfg_window_ahead};
    assign back_wide = {2'b00, cfg_window_back};
    assign window_ok = (delta_wide <= ahead_wide) & (delta_wide >= -back_wide);
    assign in_need_verify = (qd_kind == KIND_SERVER) & window_ok & epoch_ok;
    assign in_reuse = (qd_srv_time == now) & (qd_srv_reserved == 24'd0);

    assign in_payload[P_TENANT-1:P_KIND] = qd_kind;
    assign in_payload[P_SRC-1:P_TENANT] = qd_tenant;
    assign in_payload[P_COOKIE-1:P_SRC] = qd_src_ip;
    assign in_payload[P_RESERVED-1:P_COOKIE] = qd_client_cookie;
    assign in_payload[P_TIME-1:P_RESERVED] = qd_srv_reserved;
    assign in_payload[P_NOW-1:P_TIME] = qd_srv_time;
    assign in_payload[P_NEED_VERIFY-1:P_NOW] = now;
    assign in_payload[P_NEED_VERIFY] = in_need_verify;
    assign in_payload[P_REUSE] = in_reuse;
    assign in_payload[P_VERIFY_SLOT] = epoch_time_slot;
    assign in_payload[P_FRESH_SLOT] = epoch_now_slot;

    // Queue pointers
    assign head_index = head[IDX_W-1:0];
    assign tail_index = tail[IDX_W-1:0];
    assign used = tail - head;
    assign queue_full = used[IDX_W];
    assign qd_ready = ~rst & ~queue_full & ~jobs_owed[3*tail_index + 2];
    assign allocate = qd_valid & qd_ready;

    // Issue lookups in order
    assign lookup_index = lookup_ptr[IDX_W-1:0];
    assign lookup_kind = payload[PAYLOAD_W*lookup_index + P_KIND +: 3];
    assign lookup_wanted = (lookup_ptr != tail) & (lookup_kind >= KIND_NO_COOKIE) & (lookup_kind <= KIND_SERVER);
    assign lookup_fifo_full = (lookup_fifo_tail - lookup_fifo_head) == 4'd8;
    assign lk_valid = lookup_wanted & ~lookup_fifo_full;
    assign lk_addr = payload[PAYLOAD_W*lookup_index + P_SRC +: 32];
    assign lookup_issue = lk_valid & lk_ready;
    assign lookup_advance = (lookup_ptr != tail) & (~lookup_wanted | lookup_issue);
    assign response_index = lookup_fifo[IDX_W*lookup_fifo_head[2:0] +: IDX_W];

    // Gate the lookup queue by its issues and its answers
    clock_gate u_fifo_tail_gate (
        .clk     (clk),
        .en      (rst | lookup_issue),
        .test_en (scan_en),
        .gclk    (fifo_tail_gclk)
    );

    clock_gate u_fifo_slot_gate (
        .clk     (clk),
        .en      (lookup_issue),
        .test_en (scan_en),
        .gclk    (fifo_slot_gclk)
    );

    clock_gate u_fifo_head_gate (
        .clk     (clk),
        .en      (rst | lk_resp_valid),
        .test_en (scan_en),
        .gclk    (fifo_head_gclk)
    );

    always @(posedge fifo_head_gclk) begin
        if (rst) begin
            lookup_fifo_head <= 4'd0;
        end else begin
            lookup_fifo_head <= lookup_fifo_head + 4'd1;
        end
    end

    always @(posedge fifo_tail_gclk) begin
        if (rst) begin
            lookup_fifo_tail <= 4'd0;
        end else begin
            lookup_fifo_tail <= lookup_fifo_tail + 4'd1;
        end
    end

    // Write each slot through its own enable
    // A variable part-select on the left is read by Yosys as a shift by a negative offset, which Verilator
    // evaluates as out of range, so the slot never took its index in the mutant runs.
    always @(posedge fifo_slot_gclk) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (lookup_fifo_tail[2:0] == slot) begin
                lookup_fifo[IDX_W*slot +: IDX_W] <= lookup_index;
            end
        end
    end

    // Find the oldest query that still needs its first job
    assign first_index_queued = first_ptr[IDX_W-1:0];
    assign first_payload_queued = payload[PAYLOAD_W*first_index_queued +: PAYLOAD_W];
    assign first_kind = first_payload_queued[P_TENANT-1:P_KIND];
    assign first_listed = lookup_done[first_index_queued] & listed[first_index_queued];
    assign first_queued = (first_ptr != tail) & ((first_kind == KIND_CLIENT) | (first_kind == KIND_SERVER)) & ~first_listed;
    assign first_skip = (first_ptr != tail) & ~first_queued;
    assign first_incoming = (first_ptr == tail) & allocate & ((qd_kind == KIND_CLIENT) | (qd_kind == KIND_SERVER));
    assign first_candidate = first_queued | first_incoming;
    assign first_index = first_queued ? first_index_queued : tail_index;
    assign first_verify = first_queued ? first_payload_queued[P_NEED_VERIFY] : in_need_verify;
    assign first_reuse = first_queued ? first_payload_queued[P_REUSE] : in_reuse;
    assign first_tenant = first_queued ? first_payload_queued[P_SRC-1:P_TENANT] : qd_tenant;
    assign first_slot = first_queued ? (first_verify ? first_payload_queued[P_VERIFY_SLOT] : first_payload_queued[P_FRESH_SLOT])
                                     : (first_verify ? epoch_time_slot : epoch_now_slot);
    assign first_others = first_queued ? ((first_ptr + 1'b1) != tail) | qd_valid : 1'b0;

    // Find the oldest failed verification that needs a fresh job
    assign second_index = second_ptr[IDX_W-1:0];
    assign second_payload = payload[PAYLOAD_W*second_index +: PAYLOAD_W];
    assign second_needed = (second_payload[P_TENANT-1:P_KIND] == KIND_SERVER) & second_payload[P_NEED_VERIFY]
                         & ~second_payload[P_REUSE] & ~second_issued[second_index]
                         & ~(lookup_done[second_index] & listed[second_index])
                         & ~(verify_done[second_index] & verify_pass[second_index]);
    assign second_candidate = (second_ptr != tail) & second_needed & verify_done[second_index];
    assign second_skip = (second_ptr != tail) & ~second_needed;

    // Read the secret row for the next job
    // A read starts only when the ring slot two cycles ahead is empty, so the staged job always enters at once.
    assign secret_free = (kw_state != KW_WRITE);
    assign staging_room = hash_ready_soon;
    assign read_pair = pair_pending;
    assign read_first = ~pair_pending & secret_free & staging_room & first_candidate;
    assign read_second_job = ~pair_pending & secret_free & staging_room & ~first_candidate & second_candidate;
    assign job_read = read_pair | read_first | read_second_job;

    // Pair a fresh job with a lone verification
    assign pair_start = read_first & first_verify & ~first_reuse & hash_idle & ~stage_valid & ~read_valid
                      & ~first_others & ~second_candidate;

    assign pair_payload = payload[PAYLOAD_W*pair_index +: PAYLOAD_W];
    assign job_read_index = read_pair ? pair_index : (read_first ? first_index : second_index);
    assign job_read_tenant = read_pair ? pair_payload[P_SRC-1:P_TENANT]
                           : (read_first ? first_tenant : second_payload[P_SRC-1:P_TENANT]);

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_index <= {IDX_W{1'b0}};
            read_second <= 1'b0;
            read_verify <= 1'b0;
            read_slot <= 1'b0;
            pair_pending <= 1'b0;
            pair_index <= {IDX_W{1'b0}};
        end else begin
            read_valid <= job_read;
            read_index <= job_read_index;
            read_second <= read_pair | read_second_job;
            read_verify <= read_first & first_verify;
            read_slot <= read_pair ? pair_payload[P_FRESH_SLOT]
                       : (read_first ? first_slot : second_payload[P_FRESH_SLOT]);
            pair_pending <= pair_start;
            if (pair_start) begin
                pair_index <= first_index;
            end
        end
    end

    // Stage the job with its key and message
    assign read_cookie = payload[PAYLOAD_W*read_index + P_COOKIE +: 64];
    assign read_reserved = payload[PAYLOAD_W*read_index + P_RESERVED +: 24];
    assign read_time = payload[PAYLOAD_W*read_index + P_TIME +: 32];
    assign read_now = payload[PAYLOAD_W*read_index + P_NOW +: 32];
    assign read_src = payload[PAYLOAD_W*read_index + P_SRC +: 32];
    assign staged_index = job_tag[IDX_W-1:0];
    assign staged_drop = stage_valid & (~entry_valid[staged_index] | (lookup_done[staged_index] & listed[staged_index]));
    assign job_valid = stage_valid & ~staged_drop;
    assign staged_pop = (job_valid & job_ready) | staged_drop;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= read_valid | (stage_valid & ~staged_pop);
        end
    end

    clock_gate u_stage_gate (
        .clk     (clk),
        .en      (read_valid),
        .test_en (scan_en),
        .gclk    (stage_gclk)
    );

    always @(posedge stage_gclk) begin
        job_key <= read_slot ? sec_rdata[255:128] : sec_rdata[127:0];
        job_msg[159:96] <= read_cookie;
        job_msg[95:88] <= 8'h01;
        job_msg[87:64] <= read_verify ? read_reserved : 24'd0;
        job_msg[63:32] <= read_verify ? read_time : read_now;
        job_msg[31:0] <= read_src;
        job_tag <= {read_second, read_index};
    end

    // Match results to their queries
    assign result_index = res_tag[IDX_W-1:0];
    assign result_second = res_tag[IDX_W];
    assign result_payload = payload[PAYLOAD_W*result_index +: PAYLOAD_W];
    assign result_live = res_valid & entry_valid[result_index] & (jobs_stale[3*result_index +: 3] == 3'd0);
    assign result_verify = ~result_second & result_payload[P_NEED_VERIFY];
    assign result_match = (res_hash == entry_hash[64*result_index +: 64]);

    // Query entries
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
            wire       take;
            wire       retire;
            wire       result_here;
            wire       answer_here;
            wire       read_here;
            wire       pair_here;
            wire       res_here;
            wire       drop_here;
            wire       hash_load;
            wire [2:0] owed_add;
            wire [2:0] owed_sub;
            wire [2:0] owed_left;
            wire [2:0] stale;
            wire       payload_gclk;
            wire       hash_gclk;
            wire       state_load;
            wire       state_gclk;
            reg  [PAYLOAD_W-1:0] fields;
            reg  [63:0]          hash;

            assign take = allocate & (tail_index == e);
            assign retire = head_advance & (head_index == e);
            assign res_here = res_valid & (result_index == e);
            assign drop_here = staged_drop & (staged_index == e);
            assign read_here = job_read & (job_read_index == e);
            assign answer_here = lk_resp_valid & (response_index == e);
            assign result_here = res_here & entry_valid[e] & (stale == 3'd0);
            assign pair_here = pair_start & read_here;
            assign hash_load = take | result_here;
            assign owed_add = {2'd0, read_here};
            assign owed_sub = {2'd0, res_here} + {2'd0, drop_here};
            assign owed_left = jobs_owed[3*e +: 3] - owed_sub;
            assign stale = jobs_stale[3*e +: 3];

            // Track the state of the query on its own events
            // Each event of the body is one of these or lies within one, so that a change to an event's own term
            // reaches the gate as well. Cycles without an event reload the same state.
            assign state_load = rst | take | retire | answer_here | read_here | res_here | drop_here;

            clock_gate u_state_gate (
                .clk     (clk),
                .en      (state_load),
                .test_en (scan_en),
                .gclk    (state_gclk)
            );

            always @(posedge state_gclk) begin
                if (rst) begin
                    entry_valid[e] <= 1'b0;
                    lookup_done[e] <= 1'b0;
                    listed[e] <= 1'b0;
                    verify_done[e] <= 1'b0;
                    verify_pass[e] <= 1'b0;
                    fresh_done[e] <= 1'b0;
                    second_issued[e] <= 1'b0;
                    jobs_owed[3*e +: 3] <= 3'd0;
                    jobs_stale[3*e +: 3] <= 3'd0;
                end else begin
                    jobs_owed[3*e +: 3] <= owed_left + owed_add;

                    // Count the jobs of the previous query, whose results come first and are ignored
                    if (take) begin
                        jobs_stale[3*e +: 3] <= owed_left;
                    end else if (stale > owed_sub) begin
                        jobs_stale[3*e +: 3] <= stale - owed_sub;
                    end else begin
                        jobs_stale[3*e +: 3] <= 3'd0;
                    end

                    if (take) begin
                        entry_valid[e] <= 1'b1;
                        lookup_done[e] <= 1'b0;
                        listed[e] <= 1'b0;
                        verify_done[e] <= 1'b0;
                        verify_pass[e] <= 1'b0;
                        fresh_done[e] <= 1'b0;
                        second_issued[e] <= pair_start;
                    end else begin
                        if (retire) begin
                            entry_valid[e] <= 1'b0;
                        end
                        if (answer_here) begin
                            lookup_done[e] <= 1'b1;
                            listed[e] <= lk_resp_hit;
                        end
                        if (result_here & result_verify) begin
                            verify_done[e] <= 1'b1;
                            verify_pass[e] <= result_match;
                        end
                        if (result_here & ~result_verify) begin
                            fresh_done[e] <= 1'b1;
                        end
                        if (pair_here) begin
                            second_issued[e] <= 1'b1;
                        end
                    end
                end
            end

            // Hold the descriptor fields
            clock_gate u_payload_gate (
                .clk     (clk),
                .en      (take),
                .test_en (scan_en),
                .gclk    (payload_gclk)
            );

            always @(posedge payload_gclk) begin
                fields <= in_payload;
            end

            assign payload[PAYLOAD_W*e +: PAYLOAD_W] = fields;

            // Hold the cookie's hash, then the computed one
            clock_gate u_hash_gate (
                .clk     (clk),
                .en      (hash_load),
                .test_en (scan_en),
                .gclk    (hash_gclk)
            );

            always @(posedge hash_gclk) begin
                hash <= take ? qd_srv_hash : res_hash;
            end

            assign entry_hash[64*e +: 64] = hash;
        end
    endgenerate

    // Decide the verdict of the oldest query
    assign head_payload = payload[PAYLOAD_W*head_index +: PAYLOAD_W];
    assign head_kind = head_payload[P_TENANT-1:P_KIND];
    assign head_need_verify = head_payload[P_NEED_VERIFY];
    assign head_reuse = head_payload[P_REUSE];
    assign head_present = (head != tail);
    assign head_result = result_live & (result_index == head_index);
    assign head_verify_done = verify_done[head_index] | (head_result & result_verify);
    assign head_verify_pass = (head_result & result_verify) ? result_match : verify_pass[head_index];
    assign head_fresh_done = fresh_done[head_index] | (head_result & ~result_verify);
    assign head_hash = head_result ? res_hash : entry_hash[64*head_index +: 64];

    always @(*) begin
        head_ready = 1'b0;
        head_action = ACTION_PASS;
        head_admitted = 1'b0;
        head_host = 1'b0;
        head_jobs = 2'd0;
        head_outcome = 3'd0;
        if (head_kind == KIND_DISABLED) begin
            head_ready = 1'b1;
            head_outcome = 3'd0;
        end else if ((head_kind < KIND_NO_COOKIE) | (head_kind > KIND_SERVER)) begin
            head_ready = 1'b1;
            head_host = 1'b1;
            head_outcome = 3'd1;
        end else if (lookup_done[head_index] & listed[head_index]) begin
            head_ready = 1'b1;
            head_outcome = 3'd2;
        end else if (head_kind == KIND_NO_COOKIE) begin
            head_ready = lookup_done[head_index];
            head_action = ACTION_TC;
            head_outcome = 3'd3;
        end else if ((head_kind == KIND_SERVER) & head_need_verify & head_verify_done & head_verify_pass) begin
            head_ready = lookup_done[head_index];
            head_admitted = 1'b1;
            head_jobs = 2'd1;
            head_outcome = 3'd4;
        end else if ((head_kind == KIND_SERVER) & head_need_verify) begin
            head_ready = lookup_done[head_index] & head_verify_done & (head_reuse | head_fresh_done);
            head_action = ACTION_BADCOOKIE;
            head_jobs = head_reuse ? 2'd1 : 2'd2;
            head_outcome = 3'd5;
        end else begin
            head_ready = lookup_done[head_index] & head_fresh_done;
            head_action = ACTION_BADCOOKIE;
            head_jobs = 2'd1;
            head_outcome = 3'd5;
        end
    end

    // Retire the head into the verdict register
    // An admitted source needs the insert register as well.
    assign head_advance = head_present & head_ready & (~vd_valid | vd_ready) & (~head_admitted | ~ins_valid | ins_ready);

    // Step each pointer through its own gate
    // Every walker also steps with the head when it stands there, so none falls behind it.
    assign head_load = rst | head_advance;
    assign tail_load = rst | allocate;
    assign lookup_ptr_load = rst | lookup_advance | (head_advance & (lookup_ptr == head));
    assign first_ptr_load = rst | first_skip | read_first | (head_advance & (first_ptr == head));
    assign second_ptr_load = rst | second_skip | read_second_job | (head_advance & (second_ptr == head));

    clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load),
        .test_en (scan_en),
        .gclk    (head_gclk)
    );

    clock_gate u_tail_gate (
        .clk     (clk),
        .en      (tail_load),
        .test_en (scan_en),
        .gclk    (tail_gclk)
    );

    clock_gate u_lookup_ptr_gate (
        .clk     (clk),
        .en      (lookup_ptr_load),
        .test_en (scan_en),
        .gclk    (lookup_ptr_gclk)
    );

    clock_gate u_first_ptr_gate (
        .clk     (clk),
        .en      (first_ptr_load),
        .test_en (scan_en),
        .gclk    (first_ptr_gclk)
    );

    clock_gate u_second_ptr_gate (
        .clk     (clk),
        .en      (second_ptr_load),
        .test_en (scan_en),
        .gclk    (second_ptr_gclk)
    );

    always @(posedge head_gclk) begin
        if (rst) begin
            head <= {PTR_W{1'b0}};
        end else begin
            head <= head + 1'b1;
        end
    end

    always @(posedge tail_gclk) begin
        if (rst) begin
            tail <= {PTR_W{1'b0}};
        end else begin
            tail <= tail + 1'b1;
        end
    end

    always @(posedge lookup_ptr_gclk) begin
        if (rst) begin
            lookup_ptr <= {PTR_W{1'b0}};
        end else begin
            lookup_ptr <= lookup_ptr + 1'b1;
        end
    end

    always @(posedge first_ptr_gclk) begin
        if (rst) begin
            first_ptr <= {PTR_W{1'b0}};
        end else begin
            first_ptr <= first_ptr + 1'b1;
        end
    end

    always @(posedge second_ptr_gclk) begin
        if (rst) begin
            second_ptr <= {PTR_W{1'b0}};
        end else begin
            second_ptr <= second_ptr + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            vd_valid <= 1'b0;
        end else if (head_advance) begin
            vd_valid <= 1'b1;
        end else if (vd_ready) begin
            vd_valid <= 1'b0;
        end
    end

    clock_gate u_verdict_gate (
        .clk     (clk),
        .en      (head_advance),
        .test_en (scan_en),
        .gclk    (verdict_gclk)
    );

    always @(posedge verdict_gclk) begin
        vd_action <= head_action;
        vd_admitted <= head_admitted;
        vd_host <= head_host;
        vd_tenant <= head_payload[P_SRC-1:P_TENANT];
        vd_time <= head_payload[P_NEED_VERIFY-1:P_NOW];
        vd_client_cookie <= head_payload[P_RESERVED-1:P_COOKIE];
        vd_hash <= head_hash;
    end

    // Hand the admitted source to the allow-list
    always @(posedge clk) begin
        if (rst) begin
            ins_valid <= 1'b0;
        end else if (head_advance & head_admitted) begin
            ins_valid <= 1'b1;
        end else if (ins_ready) begin
            ins_valid <= 1'b0;
        end
    end

    // Load the insert address with an admitted verdict
    assign ins_addr_load = rst | (head_advance & head_admitted);

    clock_gate u_ins_addr_gate (
        .clk     (clk),
        .en      (ins_addr_load),
        .test_en (scan_en),
        .gclk    (ins_addr_gclk)
    );

    always @(posedge ins_addr_gclk) begin
        if (rst) begin
            ins_addr <= 32'd0;
        end else begin
            ins_addr <= head_payload[P_COOKIE-1:P_SRC];
        end
    end

    // Count the outcomes
    always @(posedge clk) begin
        if (rst) begin
            inc_pass_disabled <= 1'b0;
            inc_pass_host <= 1'b0;
            inc_pass_listed <= 1'b0;
            inc_reply_tc <= 1'b0;
            inc_pass_admitted <= 1'b0;
            inc_reply_badcookie <= 1'b0;
            inc_hash_jobs <= 2'd0;
        end else begin
            inc_pass_disabled <= head_advance & (head_outcome == 3'd0);
            inc_pass_host <= head_advance & (head_outcome == 3'd1);
            inc_pass_listed <= head_advance & (head_outcome == 3'd2);
            inc_reply_tc <= head_advance & (head_outcome == 3'd3);
            inc_pass_admitted <= head_advance & (head_outcome == 3'd4);
            inc_reply_badcookie <= head_advance & (head_outcome == 3'd5);
            inc_hash_jobs <= {1'b0, job_valid & job_ready};
        end
    end

    // Write a key into its slot in free cycles of the secret port
    // The row is read in a cycle without a job read and written in the next, when no job read may start. A cycle of core
    // reset writes no row, so a key write either writes its row and answers or is cancelled by the reset.
    assign kw_read = (kw_state == KW_IDLE) & kw_valid & ~job_read;
    assign kw_write = (kw_state == KW_WRITE);
    assign kw_done = (kw_state == KW_DONE);

    always @(posedge clk) begin
        if (rst) begin
            kw_state <= KW_IDLE;
        end else if (kw_read) begin
            kw_state <= KW_WRITE;
        end else if (kw_write) begin
            kw_state <= KW_DONE;
        end else if (kw_done) begin
            kw_state <= KW_IDLE;
        end
    end

    assign sec_ce = job_read | kw_read | kw_write;
    assign sec_we = kw_write & ~rst;
    assign sec_addr = (kw_read | kw_write) ? kw_tenant : job_read_tenant;
    assign sec_wdata = kw_slot ? {kw_key, sec_rdata[127:0]} : {sec_rdata[255:128], kw_key};

    assign decision_idle = ~head_present & ~read_valid & ~stage_valid & ~pair_pending & hash_idle & ~vd_valid
                         & ~ins_valid & list_idle & (lookup_fifo_head == lookup_fifo_tail);

endmodule
