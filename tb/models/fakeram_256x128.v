// Bank memory model

// Pin counts of the eight banks for the testbench
package fakeram_256x128_pins;
    bit watch = 1'b0;
    int cycles [0:7];
    int reads [0:7];
    int writes [0:7];
    int total_reads [0:7];
    int total_writes [0:7];
endpackage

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
    integer     bank;

    // Plant a stuck-at-one data bit on request
    initial begin
        stuck_mask = {128{1'b0}};
        if ($value$plusargs("stuck_fakeram_256x128=%d", stuck_bit)) begin
            for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
                stuck_mask[bit_index] = (bit_index == stuck_bit);
            end
        end
    end

    // Take the bank number from the instance path, gen_bank[N] in the RTL and in the netlists
    // Any other instance leaves it at -1 and counts nothing.
    initial begin : find_bank
        string path;
        bank = -1;
        path = $sformatf("%m");
        for (int i = 0; i + 10 < path.len(); i++) begin
            if (bank < 0 && path.substr(i, i + 8) == "gen_bank[") begin
                bank = path.substr(i + 9, i + 9).atoi();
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

    // Count every read and write since time 0
    always @(posedge clk) begin
        if (bank >= 0) begin
            if (ce_in === 1'b1 && we_in === 1'b0) begin
                fakeram_256x128_pins::total_reads[bank] += 1;
            end
            if (ce_in === 1'b1 && we_in === 1'b1) begin
                fakeram_256x128_pins::total_writes[bank] += 1;
            end
        end
    end

    // Count cycles, reads and writes while the testbench watches
    always @(posedge clk) begin
        if (fakeram_256x128_pins::watch && bank >= 0) begin
            fakeram_256x128_pins::cycles[bank] += 1;
            if (ce_in === 1'b1 && we_in === 1'b0) begin
                fakeram_256x128_pins::reads[bank] += 1;
            end
            if (ce_in === 1'b1 && we_in === 1'b1) begin
                fakeram_256x128_pins::writes[bank] += 1;
            end
        end
    end

endmodule
