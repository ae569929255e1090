// Static clock select

module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk_out
);

    wire sel_n;

    // Build the mux from fixed kit cells
    // A plain assign is mapped to a gate with a consensus term, which the clock tree and the timer then see as a
    // clock merging with itself. The select only changes while both clocks are quiet, so no glitch guard is built.
    INVx2_ASAP7_75t_R u_sel_inv (
        .A (sel),
        .Y (sel_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (sel_n),
        .B1 (clk1),
        .B2 (sel),
        .Y  (clk_out)
    );

endmodule
