// Stream buffer memory

module sram_2p_64x64 (
    input  wire        clk,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        bist_sel,
    input  wire        bist_wen,
    input  wire [5:0]  bist_waddr,
    input  wire [63:0] bist_wdata,
    input  wire        bist_ren,
    input  wire [5:0]  bist_raddr
);

    wire        mem_wen;
    wire [5:0]  mem_waddr;
    wire [63:0] mem_wdata;
    wire        mem_ren;
    wire [5:0]  mem_raddr;

    // Select the test port
    assign mem_wen = bist_sel ? bist_wen : wen;
    assign mem_waddr = bist_sel ? bist_waddr : waddr;
    assign mem_wdata = bist_sel ? bist_wdata : wdata;
    assign mem_ren = bist_sel ? bist_ren : ren;
    assign mem_raddr = bist_sel ? bist_raddr : raddr;

    // Both ports share the core clock and every bit is written
    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (mem_wen),
        .waddr_in  (mem_waddr),
        .wdata_in  (mem_wdata),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (mem_ren),
        .raddr_in  (mem_raddr),
        .rdata_out (rdata)
    );

endmodule
