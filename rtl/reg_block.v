// Control and status registers

module reg_block (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Register access
    input  wire         acc_start,
    input  wire         acc_write,
    input  wire [11:0]  acc_addr,
    input  wire [31:0]  acc_wdata,
    output wire         acc_done,
    output reg          acc_error,
    output reg  [31:0]  acc_rdata,

    // Configuration
    output reg          cfg_enable,
    output reg  [31:0]  cfg_seed,
    output reg  [5:0]   cfg_max_age,
    output reg  [15:0]  cfg_sweep_interval,
    output reg  [4:0]   cfg_epoch_shift,
    output reg  [31:0]  cfg_window_back,
    output reg  [31:0]  cfg_window_ahead,

    // Drain and clear
    output wire         hold_req,
    input  wire         frame_idle,
    input  wire         reply_idle,
    input  wire         decision_idle,
    input  wire         clear_busy,
    output reg          clear_start,

    // Memory test
    output wire         bist_clear,
    output reg          bist_active,
    input  wire         bist_finish,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire [12:0]  bist_fail,

    // Key write
    output reg          kw_valid,
    output reg  [5:0]   kw_tenant,
    output reg          kw_slot,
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

    localparam [31:0] ID_VALUE = 32'h44535601;
    localparam        COUNTERS = 16;

    localparam [1:0] SEQ_IDLE  = 2'd0;
    localparam [1:0] SEQ_DRAIN = 2'd1;
    localparam [1:0] SEQ_BIST  = 2'd2;
    localparam [1:0] SEQ_CLEAR = 2'd3;

    reg  [1:0]  seq_state;
    reg         seq_is_bist;
    reg  [31:0] seed_staged;
    reg  [31:0] key_word [0:3];
    reg  [31:0] counter [0:COUNTERS-1];
    reg  [5:0]  increment [0:COUNTERS-1];
    reg  [COUNTERS-1:0] counter_carry;

    wire        seq_busy;
    wire        drained;
    wire [31:0] status;
    wire [31:0] bist_status;
    wire        is_counter;
    wire [3:0]  counter_index;
    wire        is_key_word;
    wire        write_ok;
    wire        start_key_write;
    integer     index;

    // Decode the access
    assign seq_busy = (seq_state != SEQ_IDLE);
    assign is_counter = (acc_addr[11:4] == 8'h04) & (acc_addr[3:0] < COUNTERS);
    assign counter_index = acc_addr[3:0];
    assign is_key_word = (acc_addr[11:2] == 10'h004);
    assign status = {28'd0, cfg_enable, seq_busy & ~seq_is_bist, seq_busy & seq_is_bist, clear_busy};
    assign bist_status = {14'd0, bist_busy, bist_done, 3'd0, bist_fail};

    // Check each access against the map and its refusal rules
    always @(*) begin
        acc_rdata = 32'd0;
        acc_error = 1'b0;
        if (is_counter) begin
            for (index = 0; index < COUNTERS; index = index + 1) begin
                if (counter_index == index[3:0]) begin
                    acc_rdata = {counter[index][31:16] + {15'd0, counter_carry[index]}, counter[index][15:0]};
                end
            end
            acc_error = acc_write;
        end else begin
            case (acc_addr)
                12'h000: begin
                    acc_rdata = ID_VALUE;
                    acc_error = acc_write;
                end
                12'h001: begin
                    acc_rdata = {31'd0, cfg_enable};
                    acc_error = acc_write & seq_busy;
                end
                12'h002: begin
                    acc_rdata = status;
                    acc_error = acc_write;
                end
                12'h003: begin
                    acc_rdata = seed_staged;
                    acc_error = acc_write & (cfg_enable | seq_busy);
                end
                12'h004: begin
                    acc_rdata = {26'd0, cfg_max_age};
                    acc_error = acc_write & (acc_wdata[5:0] == 6'd63);
                end
                12'h005: begin
                    acc_rdata = {16'd0, cfg_sweep_interval};
                end
                12'h006: begin
                    acc_rdata = {27'd0, cfg_epoch_shift};
                end
                12'h007: begin
                    acc_rdata = cfg_window_back;
                end
                12'h008: begin
                    acc_rdata = cfg_window_ahead;
                end
                12'h010, 12'h011, 12'h012, 12'h013: begin
                    acc_rdata = 32'd0;
                end
                12'h014: begin
                    acc_error = acc_write & seq_busy & seq_is_bist;
                end
                12'h020: begin
                    acc_error = acc_write & (cfg_enable | seq_busy);
                end
                12'h021: begin
                    acc_rdata = bist_status;
                    acc_error = acc_write;
                end
                default: begin
                    acc_error = 1'b1;
                end
            endcase
        end
        if (acc_error) begin
            acc_rdata = 32'd0;
        end
    end

    assign write_ok = acc_start & acc_write & ~acc_error;
    assign start_key_write = write_ok & (acc_addr == 12'h014);

    // A key write answers only once the secret row is written
    assign acc_done = (acc_start & ~start_key_write) | (kw_valid & kw_done);

    // Update the enable
    always @(posedge clk) begin
        if (rst) begin
            cfg_enable <= 1'b0;
        end else if (write_ok) begin
            case (acc_addr)
                12'h001: cfg_enable <= acc_wdata[0];
                12'h020: cfg_enable <= cfg_enable & ~acc_wdata[0];
                default: cfg_enable <= cfg_enable;
            endcase
        end
    end

    // Gate each configuration word on its own write
    // Word 0 is the staged seed at 0x003, word 5 the window ahead at 0x008.
    wire [5:0] config_clk;
    wire [3:0] key_clk;
    genvar     word;
    genvar     item;

    generate
        for (word = 0; word < 6; word = word + 1) begin : gen_config_gate
            clock_gate u_gate (
                .clk     (clk),
                .en      (rst | (write_ok & (acc_addr == 12'h003 + word))),
                .test_en (scan_en),
                .gclk    (config_clk[word])
            );
        end
    endgenerate

    // Load the configuration
    always @(posedge config_clk[0]) begin
        if (rst) begin
            seed_staged <= 32'd0;
        end else begin
            seed_staged <= acc_wdata;
        end
    end

    always @(posedge config_clk[1]) begin
        if (rst) begin
            cfg_max_age <= 6'd62;
        end else begin
            cfg_max_age <= acc_wdata[5:0];
        end
    end

    always @(posedge config_clk[2]) begin
        if (rst) begin
            cfg_sweep_interval <= 16'd0;
        end else begin
            cfg_sweep_interval <= acc_wdata[15:0];
        end
    end

    always @(posedge config_clk[3]) begin
        if (rst) begin
            cfg_epoch_shift <= 5'd12;
        end else begin
            cfg_epoch_shift <= acc_wdata[4:0];
        end
    end

    always @(posedge config_clk[4]) begin
        if (rst) begin
            cfg_window_back <= 32'd3600;
        end else begin
            cfg_window_back <= acc_wdata;
        end
    end

    always @(posedge config_clk[5]) begin
        if (rst) begin
            cfg_window_ahead <= 32'd300;
        end else begin
            cfg_window_ahead <= acc_wdata;
        end
    end

    // Stage the key words, each behind its own gate
    generate
        for (word = 0; word < 4; word = word + 1) begin : gen_key_word
            clock_gate u_gate (
                .clk     (clk),
                .en      (rst | (write_ok & is_key_word & (acc_addr[1:0] == word))),
                .test_en (scan_en),
                .gclk    (key_clk[word])
            );

            always @(posedge key_clk[word]) begin
                if (rst) begin
                    key_word[word] <= 32'd0;
                end else begin
                    key_word[word] <= acc_wdata;
                end
            end
        end
    endgenerate

    assign kw_key = {key_word[3], key_word[2], key_word[1], key_word[0]};

    // Hold the key write request until the row is written
    always @(posedge clk) begin
        if (rst) begin
            kw_valid <= 1'b0;
            kw_tenant <= 6'd0;
            kw_slot <= 1'b0;
        end else if (start_key_write) begin
            kw_valid <= 1'b1;
            kw_tenant <= acc_wdata[5:0];
            kw_slot <= acc_wdata[8];
        end else if (kw_done) begin
            kw_valid <= 1'b0;
        end
    end

    // Drain before a seed change or a memory test
    assign drained = frame_idle & reply_idle & decision_idle & ~clear_busy;
    assign hold_req = seq_busy;

    // Clear the last test's done and fail bits when a test start is accepted
    assign bist_clear = write_ok & (acc_addr == 12'h020) & acc_wdata[0];

    always @(posedge clk) begin
        if (rst) begin
            seq_state <= SEQ_IDLE;
            seq_is_bist <= 1'b0;
            clear_start <= 1'b0;
            bist_active <= 1'b0;
        end else begin
            clear_start <= 1'b0;
            case (seq_state)
                SEQ_IDLE: begin
                    if (write_ok & (acc_addr == 12'h003)) begin
                        seq_is_bist <= 1'b0;
                        seq_state <= SEQ_DRAIN;
                    end else if (bist_clear) begin
                        seq_is_bist <= 1'b1;
                        seq_state <= SEQ_DRAIN;
                    end
                end
                SEQ_DRAIN: begin
                    if (drained) begin
                        if (seq_is_bist) begin
                            bist_active <= 1'b1;
                            seq_state <= SEQ_BIST;
                        end else begin
                            clear_start <= 1'b1;
                            seq_state <= SEQ_CLEAR;
                        end
                    end
                end
                SEQ_BIST: begin
                    if (bist_finish) begin
                        bist_active <= 1'b0;
                        seq_state <= SEQ_CLEAR;
                    end
                end
                SEQ_CLEAR: begin
                    // Keep the hold until the allow-list reports its clear
                    if (clear_busy) begin
                        seq_state <= SEQ_IDLE;
                    end
                end
                default: begin
                    seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    // Take the staged seed at the end of the drain
    wire seed_load = (seq_state == SEQ_DRAIN) & drained & ~seq_is_bist;
    wire seed_clk;

    clock_gate u_seed_gate (
        .clk     (clk),
        .en      (rst | seed_load),
        .test_en (scan_en),
        .gclk    (seed_clk)
    );

    always @(posedge seed_clk) begin
        if (rst) begin
            cfg_seed <= 32'd0;
        end else begin
            cfg_seed <= seed_staged;
        end
    end

    // Register the event pulses
    // The pulses come from logic deep in the units, so each counter adds them a cycle late, which no ring read can see.
    reg  [30:0] events;

    always @(posedge clk) begin
        if (rst) begin
            events <= 31'd0;
        end else begin
            events <= {inc_sweep_waits, inc_sweep_accesses, inc_discarded_beats, inc_bank_conflicts, inc_hash_jobs, inc_expiries, inc_refreshes,
                       inc_replacements, inc_inserts, inc_reply_badcookie, inc_pass_admitted, inc_reply_tc,
                       inc_pass_listed, inc_pass_host, inc_pass_disabled, inc_frames_in};
        end
    end

    // Count events
    always @(*) begin
        increment[0] = {5'd0, events[0]};
        increment[1] = {5'd0, events[1]};
        increment[2] = {5'd0, events[2]};
        increment[3] = {5'd0, events[3]};
        increment[4] = {5'd0, events[4]};
        increment[5] = {5'd0, events[5]};
        increment[6] = {5'd0, events[6]};
        increment[7] = {5'd0, events[7]};
        increment[8] = {5'd0, events[8]};
        increment[9] = {5'd0, events[9]};
        increment[10] = events[15:10];
        increment[11] = {4'd0, events[17:16]};
        increment[12] = {2'd0, events[21:18]};
        increment[13] = {5'd0, events[22]};
        increment[14] = {2'd0, events[26:23]};
        increment[15] = {2'd0, events[30:27]};
    end

    // Carry from the low half into the high half a cycle later
    // A read adds a carry still pending, so every read sees the exact count.
    generate
        for (item = 0; item < COUNTERS; item = item + 1) begin : gen_counter
            wire low_clk;
            wire high_clk;

            // Gate the low half on its increment
            // A pending carry opens the gate as well, so that the carry is cleared in the cycle after it was set.
            clock_gate u_low_gate (
                .clk     (clk),
                .en      (rst | (increment[item] != 6'd0) | counter_carry[item]),
                .test_en (scan_en),
                .gclk    (low_clk)
            );

            always @(posedge low_clk) begin
                if (rst) begin
                    counter[item][15:0] <= 16'd0;
                    counter_carry[item] <= 1'b0;
                end else begin
                    {counter_carry[item], counter[item][15:0]} <= {1'b0, counter[item][15:0]} + {11'd0, increment[item]};
                end
            end

            // Gate the high half on the carry
            clock_gate u_high_gate (
                .clk     (clk),
                .en      (rst | counter_carry[item]),
                .test_en (scan_en),
                .gclk    (high_clk)
            );

            always @(posedge high_clk) begin
                if (rst) begin
                    counter[item][31:16] <= 16'd0;
                end else begin
                    counter[item][31:16] <= counter[item][31:16] + 16'd1;
                end
            end
        end
    endgenerate

endmodule
