// One AES encryption round on a 128-bit state, with MixColumns skipped in the final round.

module aes_round (
    input  wire [127:0] state,
    input  wire [127:0] round_key,
    input  wire         final_round,
    output wire [127:0] result
);

    // Byte n of the state sits in bits 127-8n down to 120-8n, in row n % 4 and column n / 4.

    function [7:0] xtime;
        input [7:0] value;
        begin
            xtime = {value[6:0], 1'b0} ^ (8'h1b & {8{value[7]}});
        end
    endfunction

    // SUBBYTES
    wire [127:0] substituted;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_sbox
            aes_sbox u_sbox (
                .data_in(state[8*index +: 8]),
                .data_out(substituted[8*index +: 8])
            );
        end
    endgenerate

    // SHIFTROWS
    wire [127:0] shifted;

    genvar row;
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_shift_column
            for (row = 0; row < 4; row = row + 1) begin : g_shift_row
                assign shifted[127-8*(row+4*column) -: 8] = substituted[127-8*(row+4*((column+row)%4)) -: 8];
            end
        end
    endgenerate

    // MIXCOLUMNS
    wire [127:0] mixed;

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_mix
            wire [7:0] a0 = shifted[127-32*column -: 8];
            wire [7:0] a1 = shifted[119-32*column -: 8];
            wire [7:0] a2 = shifted[111-32*column -: 8];
            wire [7:0] a3 = shifted[103-32*column -: 8];
            wire [7:0] sum = a0 ^ a1 ^ a2 ^ a3;

            assign mixed[127-32*column -: 8] = a0 ^ sum ^ xtime(a0 ^ a1);
            assign mixed[119-32*column -: 8] = a1 ^ sum ^ xtime(a1 ^ a2);
            assign mixed[111-32*column -: 8] = a2 ^ sum ^ xtime(a2 ^ a3);
            assign mixed[103-32*column -: 8] = a3 ^ sum ^ xtime(a3 ^ a0);
        end
    endgenerate

    // ADDROUNDKEY
    wire [127:0] selected = final_round ? shifted : mixed;

    assign result = selected ^ round_key;

endmodule
