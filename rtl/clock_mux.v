// Static clock select

module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk_out
);

    // The select only changes while both clocks are quiet, so no glitch guard is built.
    assign clk_out = sel ? clk1 : clk0;

endmodule
