// Formal-step model of the latch-based clock gate cell.

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    // The latch holds the enable of the step that ends with the edge. An enable that moves in that step
    // after a step without an edge, as when a reset clears a term of it, may be taken old or new, and the
    // gated edge then comes or not for the whole domain at once.
    reg  clock_before = 1'b1;
    reg  enable_before = 1'b0;
    wire late = $anyseq;
    wire enable = GATE | SCE;

    always @($global_clock) begin
        clock_before <= CLK;
        enable_before <= enable;
    end

    assign GCLK = CLK & ((late & ~clock_before) ? enable_before : enable);

endmodule
