// On-chip clock control

module occ (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire scan_en,
    output wire core_clk
);

    wire       scan_en_sync;
    reg        scan_en_last;
    reg  [1:0] pulse_count;
    wire       pulse_en;
    wire       fast_en;
    wire       fast_clk;
    wire       shift_sel;

    // Resample scan enable on the functional clock
    sync_2ff #(
        .WIDTH (1)
    ) u_scan_en_sync (
        .clk (clk),
        .d   (scan_en),
        .q   (scan_en_sync)
    );

    // Count two capture pulses from the fall of scan enable
    always @(posedge clk) begin
        scan_en_last <= scan_en_sync;
        if (!test_mode) begin
            pulse_count <= 2'd0;
        end else if (scan_en_last && !scan_en_sync) begin
            pulse_count <= 2'd2;
        end else if (pulse_count != 2'd0) begin
            pulse_count <= pulse_count - 2'd1;
        end
    end

    assign pulse_en = (pulse_count != 2'd0);
    assign fast_en = ~test_mode | pulse_en;

    // Gate the functional clock; its test enable stays low so the gate only opens for counted pulses
    clock_gate u_fast_gate (
        .clk     (clk),
        .en      (fast_en),
        .test_en (1'b0),
        .gclk    (fast_clk)
    );

    // Shift on the scan clock
    assign shift_sel = test_mode & scan_en;

    clock_mux u_core_mux (
        .clk0    (fast_clk),
        .clk1    (scan_clk),
        .sel     (shift_sel),
        .clk_out (core_clk)
    );

endmodule
