// Clock gate model for simulation with cells read from Liberty, which leaves this cell out.

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
