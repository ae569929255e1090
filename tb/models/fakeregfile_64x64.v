// Stream buffer memory model

module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        rclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:63];
    reg [63:0] stuck_mask;
    integer    stuck_bit;
    integer    bit_index;

    // Plant a stuck-at-one data bit on request
    initial begin
        stuck_mask = {64{1'b0}};
        if ($value$plusargs("stuck_fakeregfile_64x64=%d", stuck_bit)) begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                stuck_mask[bit_index] = (bit_index == stuck_bit);
            end
        end
    end

    // Write the unmasked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read before the write of the same edge lands
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in] | stuck_mask;
        end
    end

endmodule
