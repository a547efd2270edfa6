// Reset synchronizer, asserted at once and released on the clock.

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The tester drives the reset pin directly in scan modes.
    assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
