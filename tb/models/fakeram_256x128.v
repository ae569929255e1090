// Bank memory model

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];
    reg [127:0] stuck_mask;
    integer     stuck_bit;
    integer     bit_index;

    // Plant a stuck-at-one data bit on request
    initial begin
        stuck_mask = {128{1'b0}};
        if ($value$plusargs("stuck_fakeram_256x128=%d", stuck_bit)) begin
            for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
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
