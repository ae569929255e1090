// Memory built-in self-test

module mbist (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          bist_clear,
    input  wire          bist_active,
    output wire          bist_sel,
    output wire          bist_busy,
    output reg           bist_done,
    output reg  [12:0]   bist_fail,
    output wire          bist_finish,
    output reg           clear_start,

    // Allow-list banks
    output wire          bank_ce,
    output wire          bank_we,
    output wire [7:0]    bank_addr,
    output wire [127:0]  bank_wdata,
    input  wire [1023:0] bank_rdata,

    // Secret table
    output wire          secret_ce,
    output wire          secret_we,
    output wire [5:0]    secret_addr,
    output wire [255:0]  secret_wdata,
    input  wire [255:0]  secret_rdata,

    // Stream buffer
    output wire          buf_wen,
    output wire [5:0]    buf_waddr,
    output wire [63:0]   buf_wdata,
    output wire          buf_ren,
    output wire [5:0]    buf_raddr,
    input  wire [255:0]  buf_rdata
);

    // March C- elements
    localparam [2:0] ELEM_W0     = 3'd0;
    localparam [2:0] ELEM_UP_R1  = 3'd2;
    localparam [2:0] ELEM_DN_R0  = 3'd3;
    localparam [2:0] ELEM_DN_R1  = 3'd4;
    localparam [2:0] ELEM_R0     = 3'd5;
    localparam [2:0] ELEM_FLUSH  = 3'd6;

    reg         active_last;
    reg  [2:0]  settle;
    reg         running;
    reg  [2:0]  element;
    reg  [7:0]  addr;
    reg         write_phase;
    reg         check_valid;
    reg         check_value;
    reg         check_low;
    reg         reduce_valid;
    reg         reduce_value;
    reg         reduce_low;
    reg         finish_last;

    wire        descending;
    wire        has_read;
    wire        has_write;
    wire        read_value;
    wire        do_read;
    wire        do_write;
    wire        op_last;
    wire        addr_last;
    wire        low_rows;
    wire [12:0] mismatch;
    wire        engine_load;
    wire        engine_clk;
    integer     index;

    assign descending = (element == ELEM_DN_R0) | (element == ELEM_DN_R1);
    assign has_read = (element != ELEM_W0);
    assign has_write = (element != ELEM_R0);
    assign read_value = (element == ELEM_UP_R1) | (element == ELEM_DN_R1);

    // Each element reads then writes an address in two cycles
    assign do_read = running & has_read & ~write_phase & (element != ELEM_FLUSH);
    assign do_write = running & has_write & (write_phase | ~has_read) & (element != ELEM_FLUSH);
    assign op_last = do_write | (do_read & ~has_write);
    assign addr_last = descending ? (addr == 8'd0) : (addr == 8'd255);
    assign low_rows = (addr[7:6] == 2'b00);

    // Stop the engine's clock between tests
    // The enable holds while a test is requested or runs and until the compare pipeline has settled. In any other
    // cycle every register below would load its own value.
    assign engine_load = rst | bist_clear | bist_active | active_last | running | (settle != 3'd0) | check_valid
                       | reduce_valid | (check_value ^ read_value) | (check_low ^ low_rows) | (reduce_value ^ check_value)
                       | (reduce_low ^ check_low) | finish_last | clear_start;

    clock_gate u_engine_gate (
        .clk     (clk),
        .en      (engine_load),
        .test_en (scan_en),
        .gclk    (engine_clk)
    );

    // Start on the rise of the test request
    always @(posedge engine_clk) begin
        if (rst) begin
            active_last <= 1'b0;
        end else begin
            active_last <= bist_active;
        end
    end

    // Let a sweep access already under way finish its write before the ports change hands
    always @(posedge engine_clk) begin
        if (rst) begin
            settle <= 3'd0;
        end else if (bist_active & ~active_last) begin
            settle <= 3'd4;
        end else if (settle != 3'd0) begin
            settle <= settle - 3'd1;
        end
    end

    // Walk the elements
    always @(posedge engine_clk) begin
        if (rst) begin
            running <= 1'b0;
            element <= ELEM_W0;
            addr <= 8'd0;
            write_phase <= 1'b0;
        end else if (!running) begin
            if (settle == 3'd1) begin
                running <= 1'b1;
                element <= ELEM_W0;
                addr <= 8'd0;
                write_phase <= 1'b0;
            end
        end else if (element == ELEM_FLUSH) begin
            running <= 1'b0;
        end else if (do_read & has_write) begin
            write_phase <= 1'b1;
        end else if (op_last) begin
            write_phase <= 1'b0;
            if (addr_last) begin
                element <= element + 3'd1;
                addr <= ((element == ELEM_UP_R1) | (element == ELEM_DN_R0)) ? 8'd255 : 8'd0;
            end else if (descending) begin
                addr <= addr - 8'd1;
            end else begin
                addr <= addr + 8'd1;
            end
        end
    end

    assign bist_busy = running;
    assign bist_finish = running & (element == ELEM_FLUSH);

    // Own the wrapper test ports while running
    assign bist_sel = running;

    // Drive every macro with one pattern; the 64-word macros take the low quarter
    assign bank_ce = do_read | do_write;
    assign bank_we = do_write;
    assign bank_addr = addr;
    assign bank_wdata = {128{element[0]}};

    assign secret_ce = (do_read | do_write) & low_rows;
    assign secret_we = do_write;
    assign secret_addr = addr[5:0];
    assign secret_wdata = {256{element[0]}};

    assign buf_wen = do_write & low_rows;
    assign buf_waddr = addr[5:0];
    assign buf_wdata = {64{element[0]}};
    assign buf_ren = do_read & low_rows;
    assign buf_raddr = addr[5:0];

    // Compare the read data one cycle later
    always @(posedge engine_clk) begin
        if (rst) begin
            check_valid <= 1'b0;
            check_value <= 1'b0;
            check_low <= 1'b0;
        end else begin
            check_valid <= do_read;
            check_value <= read_value;
            check_low <= low_rows;
        end
    end

    // Reduce each macro's read word to all ones and any one, a cycle before the compare
    // The compare then needs no copy of the expected value at every macro, and the reductions start at the macros'
    // pins and end in flops beside them.
    reg  [12:0] word_ones;
    reg  [12:0] word_any;
    integer     macro;

    always @(posedge clk) begin
        for (macro = 0; macro < 8; macro = macro + 1) begin
            word_ones[macro] <= &bank_rdata[128*macro +: 128];
            word_any[macro] <= |bank_rdata[128*macro +: 128];
        end
        word_ones[8] <= &secret_rdata;
        word_any[8] <= |secret_rdata;
        for (macro = 0; macro < 4; macro = macro + 1) begin
            word_ones[9 + macro] <= &buf_rdata[64*macro +: 64];
            word_any[9 + macro] <= |buf_rdata[64*macro +: 64];
        end
    end

    always @(posedge engine_clk) begin
        if (rst) begin
            reduce_valid <= 1'b0;
            reduce_value <= 1'b0;
            reduce_low <= 1'b0;
            finish_last <= 1'b0;
        end else begin
            reduce_valid <= check_valid;
            reduce_value <= check_value;
            reduce_low <= check_low;
            finish_last <= bist_finish;
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank_check
            assign mismatch[bank] = reduce_value ? ~word_ones[bank] : word_any[bank];
        end
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_buf_check
            assign mismatch[9 + bank] = reduce_low & (reduce_value ? ~word_ones[9 + bank] : word_any[9 + bank]);
        end
    endgenerate
    assign mismatch[8] = reduce_low & (reduce_value ? ~word_ones[8] : word_any[8]);

    // Record failures and the end of the run
    // An accepted start clears them, also while the start waits for the drain.
    always @(posedge engine_clk) begin
        if (rst) begin
            bist_fail <= 13'd0;
            bist_done <= 1'b0;
            clear_start <= 1'b0;
        end else begin
            clear_start <= bist_finish;
            if (bist_clear) begin
                bist_fail <= 13'd0;
                bist_done <= 1'b0;
            end else begin
                if (reduce_valid) begin
                    for (index = 0; index < 13; index = index + 1) begin
                        bist_fail[index] <= bist_fail[index] | mismatch[index];
                    end
                end
                if (finish_last) begin
                    bist_done <= 1'b1;
                end
            end
        end
    end

endmodule
