// Reset synchroniser

module rst_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_port,
    output wire rst_core
);

    reg stage1;
    reg stage2;
    reg stage3;

    // Sample the raw reset level
    always @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Hold both resets inactive in test mode
    assign rst_port = stage2 & ~test_mode;
    assign rst_core = stage3 & ~test_mode;

endmodule
