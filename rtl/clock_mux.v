// Clock selection between the functional clock and a scan clock.

module clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk
);

    sg13g2_mux2_1 u_mux (
        .A0(func_clk),
        .A1(test_clk),
        .S(test_mode),
        .X(clk)
    );

endmodule
