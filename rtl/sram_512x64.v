// Single-port 9-bit address, 64-bit SRAM with the memory BIST collar in front.

module sram_512x64 (
    input  wire clk,
    input  wire ren,
    input  wire wen,
    input  wire [8:0] addr,
    input  wire [63:0] din,
    output wire [63:0] dout,
    input  wire bist_en,
    input  wire bist_ren,
    input  wire bist_wen,
    input  wire [8:0] bist_addr,
    input  wire [63:0] bist_din,
    input  wire bist_expect,
    input  wire bist_check,
    output reg  bist_mismatch
);

    // COLLAR
    wire sel_ren = bist_en ? bist_ren : ren;
    wire sel_wen = bist_en ? bist_wen : wen;
    wire [8:0] sel_addr = bist_en ? bist_addr : addr;
    wire [63:0] sel_din = bist_en ? bist_din : din;

    // The kit's own BIST port stays off, so the macro has one clock pin and no extra timed inputs.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(sel_ren | sel_wen),
        .A_WEN(sel_wen),
        .A_REN(sel_ren),
        .A_ADDR(sel_addr),
        .A_DIN(sel_din),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({9{1'b0}}),
        .A_BIST_DIN({64{1'b0}}),
        .A_BIST_BM({64{1'b0}})
    );

    // BIST COMPARE
    // The flag takes a BIST read's data at the second edge after the read, on the macro's own clock, so
    // the read data never leave the wrapper. Functional mode times DOUT to the flag as a two-cycle path.
    always @(posedge clk) begin
        bist_mismatch <= bist_check & (bist_expect ? ~&dout : |dout);
    end

endmodule
