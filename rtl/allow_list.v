// Allow-list

module allow_list (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire [31:0]   cfg_seed,
    input  wire [5:0]    cfg_max_age,
    input  wire [15:0]   cfg_sweep_interval,
    input  wire          clear_start,
    output wire          clear_busy,
    input  wire          bist_active,
    input  wire          lk_valid,
    output wire          lk_ready,
    input  wire [31:0]   lk_addr,
    output wire          lk_resp_valid,
    output wire          lk_resp_hit,
    input  wire          ins_valid,
    output wire          ins_ready,
    input  wire [31:0]   ins_addr,
    output wire          idle,
    output reg           inc_inserts,
    output reg           inc_replacements,
    output reg           inc_refreshes,
    output reg  [5:0]    inc_expiries,
    output reg  [3:0]    inc_bank_conflicts,
    output reg  [3:0]    inc_sweep_accesses,
    output reg  [3:0]    inc_sweep_waits,
    output wire [7:0]    bank_ce,
    output wire [7:0]    bank_we,
    output wire [63:0]   bank_addr,
    output wire [1023:0] bank_wdata,
    input  wire [1023:0] bank_rdata
);

    // First half of the address mix
    function [31:0] mix_front;
        input [31:0] address;
        input [31:0] seed;
        reg   [31:0] x0;
        reg   [31:0] x1;
        begin
            x0 = address ^ seed;
            x1 = x0 ^ (x0 >> 16);
            mix_front = x1 + (x1 << 5);
        end
    endfunction

    // Second half of the address mix
    function [31:0] mix_back;
        input [31:0] x2;
        reg   [31:0] x3;
        reg   [31:0] x4;
        begin
            x3 = x2 ^ (x2 >> 11);
            x4 = x3 + (x3 << 9);
            mix_back = x4 ^ (x4 >> 15);
        end
    endfunction

    reg          lookup_front_valid;
    reg  [31:0]  lookup_front;
    reg          lookup_head_valid;
    reg  [31:0]  lookup_head;
    reg          insert_front_valid;
    reg  [31:0]  insert_front;
    reg          insert_head_valid;
    reg  [31:0]  insert_head;
    reg          clear_pending;
    reg          clear_active;
    reg  [7:0]   clear_row;

    wire         lookup_front_move;
    wire         lookup_head_move;
    wire         insert_front_move;
    wire         insert_head_move;
    wire         lookup_open;
    wire         insert_open;
    wire         sweep_open;
    wire [7:0]   lookup_request;
    wire [7:0]   insert_request;
    wire [7:0]   lookup_grant;
    wire [7:0]   insert_grant;
    wire [7:0]   lookup_done;
    wire [7:0]   lookup_hit;
    wire [7:0]   bank_insert;
    wire [7:0]   bank_replacement;
    wire [7:0]   bank_refresh;
    wire [23:0]  bank_expiries;
    wire [7:0]   bank_conflict;
    wire [7:0]   bank_busy;
    wire [7:0]   sweep_due;
    wire [7:0]   sweep_access;
    wire [7:0]   sweep_wait;
    wire [7:0]   sweep_held;
    wire         clear_go;
    reg  [5:0]   expiry_sum;
    reg  [3:0]   conflict_sum;
    reg  [3:0]   sweep_access_sum;
    reg  [3:0]   sweep_wait_sum;
    wire         lookup_front_gclk;
    wire         lookup_head_gclk;
    wire         insert_front_gclk;
    wire         insert_head_gclk;
    wire         clear_row_load;
    wire         clear_row_gclk;
    wire         rare_count_load;
    wire         rare_count_gclk;
    integer      i;

    // Hold lookups and inserts back while a clear waits or runs
    // The sweep and inserts also stop for memory test, which waits for the banks to go quiet.
    assign lookup_open = ~clear_pending & ~clear_active;
    assign insert_open = lookup_open & ~bist_active;
    assign sweep_open = insert_open;

    // Lookup pipeline, mixed in two steps
    assign lookup_head_move = lookup_head_valid & |lookup_grant;
    assign lookup_front_move = lookup_front_valid & (~lookup_head_valid | lookup_head_move);
    assign lk_ready = ~lookup_front_valid | lookup_front_move;

    always @(posedge clk) begin
        if (rst) begin
            lookup_front_valid <= 1'b0;
            lookup_head_valid <= 1'b0;
        end else begin
            if (lk_ready) begin
                lookup_front_valid <= lk_valid;
            end
            if (~lookup_head_valid | lookup_head_move) begin
                lookup_head_valid <= lookup_front_valid;
            end
        end
    end

    // Load each lookup stage as it takes a request
    clock_gate u_lookup_front_gate (
        .clk     (clk),
        .en      (lk_ready & lk_valid),
        .test_en (scan_en),
        .gclk    (lookup_front_gclk)
    );

    clock_gate u_lookup_head_gate (
        .clk     (clk),
        .en      (lookup_front_move),
        .test_en (scan_en),
        .gclk    (lookup_head_gclk)
    );

    always @(posedge lookup_front_gclk) begin
        lookup_front <= mix_front(lk_addr, cfg_seed);
    end

    always @(posedge lookup_head_gclk) begin
        lookup_head <= mix_back(lookup_front);
    end

    // Insert pipeline, mixed the same way
    assign insert_head_move = insert_head_valid & |insert_grant;
    assign insert_front_move = insert_front_valid & (~insert_head_valid | insert_head_move);
    assign ins_ready = ~insert_front_valid | insert_front_move;

    always @(posedge clk) begin
        if (rst) begin
            insert_front_valid <= 1'b0;
            insert_head_valid <= 1'b0;
        end else begin
            if (ins_ready) begin
                insert_front_valid <= ins_valid;
            end
            if (~insert_head_valid | insert_head_move) begin
                insert_head_valid <= insert_front_valid;
            end
        end
    end

    // Load each insert stage as it takes a request
    clock_gate u_insert_front_gate (
        .clk     (clk),
        .en      (ins_ready & ins_valid),
        .test_en (scan_en),
        .gclk    (insert_front_gclk)
    );

    clock_gate u_insert_head_gate (
        .clk     (clk),
        .en      (insert_front_move),
        .test_en (scan_en),
        .gclk    (insert_head_gclk)
    );

    always @(posedge insert_front_gclk) begin
        insert_front <= mix_front(ins_addr, cfg_seed);
    end

    always @(posedge insert_head_gclk) begin
        insert_head <= mix_back(insert_front);
    end

    // Send each head to its bank
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_bank
            assign lookup_request[b] = lookup_open & lookup_head_valid & (lookup_head[2:0] == b);
            assign insert_request[b] = insert_open & insert_head_valid & (insert_head[2:0] == b);

            allow_bank u_bank (
                .clk                (clk),
                .rst                (rst),
                .scan_en            (scan_en),
                .cfg_max_age        (cfg_max_age),
                .cfg_sweep_interval (cfg_sweep_interval),
                .sweep_enable       (sweep_open),
                .clear_write        (clear_active),
                .clear_row          (clear_row),
                .lookup_valid       (lookup_request[b]),
                .lookup_row         (lookup_head[10:3]),
                .lookup_key         (lookup_head[31:11]),
                .lookup_grant       (lookup_grant[b]),
                .insert_valid       (insert_request[b]),
                .insert_row         (insert_head[10:3]),
                .insert_key         (insert_head[31:11]),
                .insert_grant       (insert_grant[b]),
                .lookup_done        (lookup_done[b]),
                .lookup_hit         (lookup_hit[b]),
                .inc_insert         (bank_insert[b]),
                .inc_replacement    (bank_replacement[b]),
                .inc_refresh        (bank_refresh[b]),
                .inc_expiries       (bank_expiries[3*b+2:3*b]),
                .conflict           (bank_conflict[b]),
                .sweep_due          (sweep_due[b]),
                .sweep_held         (sweep_held[b]),
                .busy               (bank_busy[b]),
                .ram_ce             (bank_ce[b]),
                .ram_we             (bank_we[b]),
                .ram_addr           (bank_addr[8*b+7:8*b]),
                .ram_wdata          (bank_wdata[128*b+127:128*b]),
                .ram_rdata          (bank_rdata[128*b+127:128*b])
            );

            // Count a read that is neither a lookup nor an insert as the sweep's
            assign sweep_access[b] = bank_ce[b] & ~bank_we[b] & ~lookup_grant[b] & ~insert_grant[b];
            assign sweep_wait[b] = sweep_held[b];
        end
    endgenerate

    // Answer lookups in order
    // Lookups leave the head one at a time and every bank answers two cycles after its grant.
    assign lk_resp_valid = |lookup_done;
    assign lk_resp_hit = |lookup_hit;

    // Clear every row of every bank
    // A clear waits until no access is in flight, so that no late write lands on a cleared row.
    assign clear_go = clear_pending & ~bist_active & ~|bank_busy;
    assign clear_busy = clear_pending | clear_active;

    always @(posedge clk) begin
        if (rst) begin
            clear_pending <= 1'b1;
            clear_active <= 1'b0;
        end else begin
            if (clear_go) begin
                clear_pending <= 1'b0;
            end else if (clear_start) begin
                clear_pending <= 1'b1;
            end
            if (clear_go) begin
                clear_active <= 1'b1;
            end else if (clear_active & (clear_row == 8'd255)) begin
                clear_active <= 1'b0;
            end
        end
    end

    // Step the clear row only while a clear runs
    assign clear_row_load = rst | clear_active;

    clock_gate u_clear_row_gate (
        .clk     (clk),
        .en      (clear_row_load),
        .test_en (scan_en),
        .gclk    (clear_row_gclk)
    );

    always @(posedge clear_row_gclk) begin
        if (rst) begin
            clear_row <= 8'd0;
        end else begin
            clear_row <= clear_row + 8'd1;
        end
    end

    // Report no lookup or insert left in the pipelines
    // A granted access no longer depends on the seed, and a clear waits for the banks itself.
    assign idle = ~lookup_front_valid & ~lookup_head_valid & ~insert_front_valid & ~insert_head_valid;

    // Sum the bank events
    always @(*) begin
        expiry_sum = 6'd0;
        conflict_sum = 4'd0;
        sweep_access_sum = 4'd0;
        sweep_wait_sum = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            expiry_sum = expiry_sum + {3'd0, bank_expiries[3*i +: 3]};
            conflict_sum = conflict_sum + {3'd0, bank_conflict[i]};
            sweep_access_sum = sweep_access_sum + {3'd0, sweep_access[i]};
            sweep_wait_sum = sweep_wait_sum + {3'd0, sweep_wait[i]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            inc_inserts <= 1'b0;
            inc_replacements <= 1'b0;
            inc_refreshes <= 1'b0;
            inc_sweep_accesses <= 4'd0;
            inc_sweep_waits <= 4'd0;
        end else begin
            inc_inserts <= |bank_insert;
            inc_replacements <= |bank_replacement;
            inc_refreshes <= |bank_refresh;
            inc_sweep_accesses <= sweep_access_sum;
            inc_sweep_waits <= sweep_wait_sum;
        end
    end

    // Load the expiry and conflict counts only around an event
    // Both sums are zero in most cycles, so the enable leaves out the cycles that load zero over zero.
    assign rare_count_load = rst | (|bank_expiries) | (|bank_conflict) | (|inc_expiries) | (|inc_bank_conflicts);

    clock_gate u_rare_count_gate (
        .clk     (clk),
        .en      (rare_count_load),
        .test_en (scan_en),
        .gclk    (rare_count_gclk)
    );

    always @(posedge rare_count_gclk) begin
        if (rst) begin
            inc_expiries <= 6'd0;
            inc_bank_conflicts <= 4'd0;
        end else begin
            inc_expiries <= expiry_sum;
            inc_bank_conflicts <= conflict_sum;
        end
    end

endmodule
