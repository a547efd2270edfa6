// The kit's SRAM macros on the kit's behavioural cores, with a read fault that the testbench can plant.

package sram_fault_pkg;
    string site = "";        // instance of the faulty macro's wrapper, empty for none
    int address = 0;
    int bit_index = 0;
    bit value = 1'b0;
    int first_read = 1;      // the fault shows from this read of the address on
    int planted = 0;         // counts the faults planted, so each starts its own read count
endpackage

module sram_fault_port #(
    parameter WIDTH = 64,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk,
    input  wire                    read,
    input  wire [ADDRESS_BITS-1:0] address,
    input  wire [WIDTH-1:0]        core_dout,
    output wire [WIDTH-1:0]        dout
);

    string name;
    bit at_site = 1'b0;
    int planted = 0;
    int reads = 0;
    logic [WIDTH-1:0] mask = '0;
    logic [WIDTH-1:0] value = '0;

    initial name = $sformatf("%m");

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // The mask is taken at the read edge, like the core's read data, and holds until the next read.
    always @(posedge clk) begin
        if (planted != sram_fault_pkg::planted) begin
            planted = sram_fault_pkg::planted;
            at_site = sram_fault_pkg::site != "" && contains(name, {sram_fault_pkg::site, "."});
            reads = 0;
            mask <= '0;
        end
        if (read) begin
            mask <= '0;
            if (at_site && int'(address) == sram_fault_pkg::address) begin
                reads++;
                if (reads >= sram_fault_pkg::first_read) begin
                    mask <= WIDTH'(1) << sram_fault_pkg::bit_index;
                    value <= {WIDTH{sram_fault_pkg::value}};
                end
            end
        end
    end

    assign dout = (core_dout & ~mask) | (value & mask);

endmodule

// SINGLE-PORT MACROS
module sram_fault_1p #(
    parameter WIDTH = 64,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    A_CLK,
    input  wire                    A_MEN,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    input  wire [ADDRESS_BITS-1:0] A_ADDR,
    input  wire [WIDTH-1:0]        A_DIN,
    input  wire                    A_DLY,
    output wire [WIDTH-1:0]        A_DOUT,
    input  wire [WIDTH-1:0]        A_BM,
    input  wire                    A_BIST_CLK,
    input  wire                    A_BIST_EN,
    input  wire                    A_BIST_MEN,
    input  wire                    A_BIST_WEN,
    input  wire                    A_BIST_REN,
    input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  wire [WIDTH-1:0]        A_BIST_DIN,
    input  wire [WIDTH-1:0]        A_BIST_BM
);

    wire [WIDTH-1:0] core_dout;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(WIDTH),
        .P_ADDR_WIDTH(ADDRESS_BITS)
    ) i_core (
        .A_CLK(A_CLK),
        .A_MEN(A_MEN),
        .A_WEN(A_WEN),
        .A_REN(A_REN),
        .A_ADDR(A_ADDR),
        .A_DLY(A_DLY),
        .A_DIN(A_DIN),
        .A_DOUT(core_dout),
        .A_BM(A_BM),
        .A_BIST_CLK(A_BIST_CLK),
        .A_BIST_EN(A_BIST_EN),
        .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN),
        .A_BIST_REN(A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM)
    );

    wire clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire read = A_BIST_EN ? A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN : A_MEN & A_REN & ~A_WEN;
    wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

    sram_fault_port #(
        .WIDTH(WIDTH),
        .ADDRESS_BITS(ADDRESS_BITS)
    ) i_fault (
        .clk(clk),
        .read(read),
        .address(address),
        .core_dout(core_dout),
        .dout(A_DOUT)
    );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_fault_1p #(.WIDTH(64), .ADDRESS_BITS(9)) i_macro (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_fault_1p #(.WIDTH(64), .ADDRESS_BITS(8)) i_macro (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [5:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [5:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_fault_1p #(.WIDTH(64), .ADDRESS_BITS(6)) i_macro (.*);

endmodule

// TWO-PORT MACRO
// Faults show on port B, the read port of the elastic buffer.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    wire [31:0] core_b_dout;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(8)
    ) i_core (
        .A_CLK(A_CLK),
        .A_DLY(A_DLY),
        .A_MEN(A_MEN),
        .A_ADDR(A_ADDR),
        .A_DIN(A_DIN),
        .A_BM(A_BM),
        .A_WEN(A_WEN),
        .A_REN(A_REN),
        .A_DOUT(A_DOUT),
        .A_BIST_EN(A_BIST_EN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM),
        .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN),
        .A_BIST_REN(A_BIST_REN),
        .A_BIST_CLK(A_BIST_CLK),
        .B_CLK(B_CLK),
        .B_DLY(B_DLY),
        .B_MEN(B_MEN),
        .B_ADDR(B_ADDR),
        .B_DIN(B_DIN),
        .B_BM(B_BM),
        .B_WEN(B_WEN),
        .B_REN(B_REN),
        .B_DOUT(core_b_dout),
        .B_BIST_EN(B_BIST_EN),
        .B_BIST_ADDR(B_BIST_ADDR),
        .B_BIST_DIN(B_BIST_DIN),
        .B_BIST_BM(B_BIST_BM),
        .B_BIST_MEN(B_BIST_MEN),
        .B_BIST_WEN(B_BIST_WEN),
        .B_BIST_REN(B_BIST_REN),
        .B_BIST_CLK(B_BIST_CLK)
    );

    wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire b_read = B_BIST_EN ? B_BIST_MEN & B_BIST_REN & ~B_BIST_WEN : B_MEN & B_REN & ~B_WEN;
    wire [7:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

    sram_fault_port #(
        .WIDTH(32),
        .ADDRESS_BITS(8)
    ) i_fault (
        .clk(b_clk),
        .read(b_read),
        .address(b_address),
        .core_dout(core_b_dout),
        .dout(B_DOUT)
    );

endmodule
