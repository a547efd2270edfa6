// Two-port 256x32 SRAM, write on port A and read on port B, with the memory BIST collar in front.

module sram_2p_256x32 (
    input  wire        clk,
    input  wire        wen,
    input  wire [7:0]  waddr,
    input  wire [31:0] din,
    input  wire        ren,
    input  wire [7:0]  raddr,
    output wire [31:0] dout,
    input  wire        bist_en,
    input  wire        bist_ren,
    input  wire        bist_wen,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire        bist_expect,
    input  wire        bist_check,
    output reg         bist_mismatch
);

    // COLLAR
    // BIST writes through port A and reads through port B.
    wire        sel_wen = bist_en ? bist_wen : wen;
    wire [7:0]  sel_waddr = bist_en ? bist_addr : waddr;
    wire [31:0] sel_din = bist_en ? bist_din : din;
    wire        sel_ren = bist_en ? bist_ren : ren;
    wire [7:0]  sel_raddr = bist_en ? bist_addr : raddr;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(sel_wen),
        .A_WEN(sel_wen),
        .A_REN(1'b0),
        .A_ADDR(sel_waddr),
        .A_DIN(sel_din),
        .A_DLY(1'b1),
        .A_DOUT(),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(sel_ren),
        .B_WEN(1'b0),
        .B_REN(sel_ren),
        .B_ADDR(sel_raddr),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(dout),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    // BIST COMPARE
    // The flag takes a BIST read's port B data at the second edge after the read, on the macro's own
    // clock, so the read data never leave the wrapper. Functional mode times DOUT to the flag as a
    // two-cycle path.
    always @(posedge clk) begin
        bist_mismatch <= bist_check & (bist_expect ? ~&dout : |dout);
    end

endmodule
