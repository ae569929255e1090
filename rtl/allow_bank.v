// Allow-list bank

module allow_bank (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [5:0]   cfg_max_age,
    input  wire [15:0]  cfg_sweep_interval,
    input  wire         sweep_enable,
    input  wire         clear_write,
    input  wire [7:0]   clear_row,
    input  wire         lookup_valid,
    input  wire [7:0]   lookup_row,
    input  wire [20:0]  lookup_key,
    output wire         lookup_grant,
    input  wire         insert_valid,
    input  wire [7:0]   insert_row,
    input  wire [20:0]  insert_key,
    output wire         insert_grant,
    output reg          lookup_done,
    output reg          lookup_hit,
    output reg          inc_insert,
    output reg          inc_replacement,
    output reg          inc_refresh,
    output reg  [2:0]   inc_expiries,
    output wire         conflict,
    output wire         sweep_due,
    output wire         sweep_held,
    output wire         busy,
    output wire         ram_ce,
    output wire         ram_we,
    output wire [7:0]   ram_addr,
    output wire [127:0] ram_wdata,
    input  wire [127:0] ram_rdata
);

    localparam [1:0] OP_LOOKUP = 2'd0;
    localparam [1:0] OP_INSERT = 2'd1;
    localparam [1:0] OP_SWEEP = 2'd2;
    localparam [31:0] EMPTY_WAY = 32'h0000003f;

    reg          cmp_valid;
    reg  [1:0]   cmp_op;
    reg  [7:0]   cmp_row;
    reg  [20:0]  cmp_key;
    reg          wr_valid;
    reg          wr_sweep;
    reg  [7:0]   wr_row;
    reg  [127:0] wr_data;
    reg  [7:0]   sweep_row;
    reg  [15:0]  sweep_wait;

    wire         port_free;
    wire         grant_sweep;
    wire         grant_any;
    wire [7:0]   grant_row;
    wire [127:0] row_data;
    wire [25:0]  key_field;
    wire [3:0]   way_empty;
    wire [3:0]   way_match;
    wire [3:0]   way_live;
    wire [3:0]   way_expire;
    wire [5:0]   age [0:3];
    wire [5:0]   age_next [0:3];
    wire         any_match;
    wire         any_empty;
    wire [3:0]   first_empty;
    wire [5:0]   older_01;
    wire [5:0]   older_23;
    wire         pick_1;
    wire         pick_3;
    wire         pick_high;
    wire [3:0]   oldest;
    wire [3:0]   fill_way;
    wire [127:0] lookup_row_new;
    wire [127:0] insert_row_new;
    wire [127:0] sweep_row_new;
    wire         do_lookup;
    wire         do_insert;
    wire         do_sweep;
    wire         write_back;
    wire [127:0] write_word;
    wire [2:0]   expiry_count;
    wire         wr_gclk;
    wire         key_load;
    wire         key_gclk;
    wire         sweep_wait_load;
    wire         sweep_wait_gclk;

    // Grant the port: lookups, then inserts, then the sweep
    // A read may start while the previous access compares, because its write is forwarded below.
    assign port_free = ~wr_valid & ~clear_write;
    assign sweep_due = sweep_enable & (cfg_sweep_interval != 16'd0) & (sweep_wait == 16'd0);
    assign lookup_grant = port_free & lookup_valid;
    assign insert_grant = port_free & ~lookup_valid & insert_valid;
    assign grant_sweep = port_free & ~lookup_valid & ~insert_valid & sweep_due;
    assign grant_any = lookup_grant | insert_grant | grant_sweep;
    assign grant_row = lookup_valid ? lookup_row : (insert_valid ? insert_row : sweep_row);
    assign conflict = (lookup_valid & ~lookup_grant) | (insert_valid & ~insert_grant);
    assign busy = cmp_valid | wr_valid;

    // Hold a due sweep on every port cycle of a lookup or insert
    // The write of a hit or an insert holds the port too, while the sweep's own write does not count as a wait.
    assign sweep_held = sweep_due & (lookup_grant | insert_grant | (wr_valid & ~wr_sweep));

    // Drive the memory port
    assign ram_ce = grant_any | wr_valid | clear_write;
    assign ram_we = wr_valid | clear_write;
    assign ram_addr = clear_write ? clear_row : (wr_valid ? wr_row : grant_row);
    assign ram_wdata = clear_write ? {4{EMPTY_WAY}} : wr_data;

    // Track the access being compared
    always @(posedge clk) begin
        if (rst) begin
            cmp_valid <= 1'b0;
            cmp_op <= OP_LOOKUP;
            cmp_row <= 8'd0;
        end else begin
            cmp_valid <= grant_any;
            if (grant_any) begin
                cmp_op <= lookup_grant ? OP_LOOKUP : (insert_grant ? OP_INSERT : OP_SWEEP);
                cmp_row <= grant_row;
            end
        end
    end

    // Take the key for lookups and inserts only
    // A sweep's compare never reads the key, so a sweep access leaves the last lookup's or insert's key in place.
    assign key_load = rst | lookup_grant | insert_grant;

    clock_gate u_key_gate (
        .clk     (clk),
        .en      (key_load),
        .test_en (scan_en),
        .gclk    (key_gclk)
    );

    always @(posedge key_gclk) begin
        if (rst) begin
            cmp_key <= 21'd0;
        end else begin
            cmp_key <= lookup_grant ? lookup_key : insert_key;
        end
    end

    // Walk the sweep's rows
    always @(posedge clk) begin
        if (rst) begin
            sweep_row <= 8'd0;
        end else if (grant_sweep) begin
            sweep_row <= sweep_row + 8'd1;
        end
    end

    // Pace the sweep
    // At an interval of 1 every sweep access reloads a wait of 0 over 0, so those loads stay off the enable.
    assign sweep_wait_load = rst | (sweep_wait != 16'd0) | (grant_sweep & (cfg_sweep_interval != 16'd1));

    clock_gate u_sweep_wait_gate (
        .clk     (clk),
        .en      (sweep_wait_load),
        .test_en (scan_en),
        .gclk    (sweep_wait_gclk)
    );

    always @(posedge sweep_wait_gclk) begin
        if (rst) begin
            sweep_wait <= 16'd0;
        end else if (grant_sweep) begin
            sweep_wait <= cfg_sweep_interval - 16'd1;
        end else begin
            sweep_wait <= sweep_wait - 16'd1;
        end
    end

    // Take the row from the write in flight when it is the same row
    assign row_data = (wr_valid & (wr_row == cmp_row)) ? wr_data : ram_rdata;
    assign key_field = {5'd0, cmp_key};

    // Compare the four ways
    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_way
            assign age[w] = row_data[32*w+5:32*w];
            assign way_empty[w] = (age[w] == 6'd63);
            assign way_live[w] = ~way_empty[w];
            assign way_match[w] = way_live[w] & (row_data[32*w+31:32*w+6] == key_field);
            assign age_next[w] = age[w] + 6'd1;
            assign way_expire[w] = way_live[w] & (age_next[w] > cfg_max_age);
            assign lookup_row_new[32*w+31:32*w] = way_match[w] ? {row_data[32*w+31:32*w+6], 6'd0} : row_data[32*w+31:32*w];
            assign insert_row_new[32*w+31:32*w] = (way_match[w] | fill_way[w]) ? {key_field, 6'd0} : row_data[32*w+31:32*w];
            assign sweep_row_new[32*w+31:32*w] = way_expire[w] ? EMPTY_WAY : (way_live[w] ? {row_data[32*w+31:32*w+6], age_next[w]} : row_data[32*w+31:32*w]);
        end
    endgenerate

    assign any_match = |way_match;
    assign any_empty = |way_empty;
    assign first_empty[0] = way_empty[0];
    assign first_empty[1] = way_empty[1] & ~way_empty[0];
    assign first_empty[2] = way_empty[2] & ~|way_empty[1:0];
    assign first_empty[3] = way_empty[3] & ~|way_empty[2:0];

    // Find the oldest way, lowest index on a tie
    assign pick_1 = age[1] > age[0];
    assign pick_3 = age[3] > age[2];
    assign older_01 = pick_1 ? age[1] : age[0];
    assign older_23 = pick_3 ? age[3] : age[2];
    assign pick_high = older_23 > older_01;
    assign oldest = pick_high ? (pick_3 ? 4'b1000 : 4'b0100) : (pick_1 ? 4'b0010 : 4'b0001);
    assign fill_way = any_match ? 4'b0000 : (any_empty ? first_empty : oldest);

    // Choose what to write back
    assign do_lookup = cmp_valid & (cmp_op == OP_LOOKUP);
    assign do_insert = cmp_valid & (cmp_op == OP_INSERT);
    assign do_sweep = cmp_valid & (cmp_op == OP_SWEEP);
    assign write_back = (do_lookup & any_match) | do_insert | (do_sweep & |way_live);
    assign write_word = do_sweep ? sweep_row_new : (do_insert ? insert_row_new : lookup_row_new);
    assign expiry_count = {2'd0, way_expire[0]} + {2'd0, way_expire[1]} + {2'd0, way_expire[2]} + {2'd0, way_expire[3]};

    // Hold the write for the next cycle
    always @(posedge clk) begin
        if (rst) begin
            wr_valid <= 1'b0;
            wr_sweep <= 1'b0;
            wr_row <= 8'd0;
        end else begin
            wr_valid <= write_back;
            wr_sweep <= do_sweep;
            wr_row <= cmp_row;
        end
    end

    // Load the write data on every compare to keep the compare result off the gate enable
    clock_gate u_write_gate (
        .clk     (clk),
        .en      (cmp_valid),
        .test_en (scan_en),
        .gclk    (wr_gclk)
    );

    always @(posedge wr_gclk) begin
        wr_data <= write_word;
    end

    // Report the outcome
    always @(posedge clk) begin
        if (rst) begin
            lookup_done <= 1'b0;
            lookup_hit <= 1'b0;
            inc_insert <= 1'b0;
            inc_replacement <= 1'b0;
            inc_refresh <= 1'b0;
            inc_expiries <= 3'd0;
        end else begin
            lookup_done <= do_lookup;
            lookup_hit <= do_lookup & any_match;
            inc_insert <= do_insert & ~any_match & any_empty;
            inc_replacement <= do_insert & ~any_match & ~any_empty;
            inc_refresh <= do_insert & any_match;
            inc_expiries <= do_sweep ? expiry_count : 3'd0;
        end
    end

endmodule
