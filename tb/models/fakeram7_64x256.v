// Secret table memory model

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:63];
    reg [255:0] stuck_mask;
    integer     stuck_bit;
    integer     bit_index;

    // Plant a stuck-at-one data bit on request
    initial begin
        stuck_mask = {256{1'b0}};
        if ($value$plusargs("stuck_fakeram7_64x256=%d", stuck_bit)) begin
            for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
                stuck_mask[bit_index] = (bit_index == stuck_bit);
            end
        end
    end

    // Read the old word, then write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in] | stuck_mask;
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
