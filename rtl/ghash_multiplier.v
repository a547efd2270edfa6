// Product of a 32-bit digit and a 128-bit multiplicand in GF(2^128), reduced by the GCM polynomial.

module ghash_multiplier (
    input  wire [127:0] operand,       // four copies of the digit, bit j is the coefficient of x^j
    input  wire [255:0] multiplicand,  // two copies, bit i is the coefficient of x^i
    output wire [127:0] product
);

    genvar t;
    genvar j;
    genvar p;

    // PARTIAL PRODUCTS
    // Copy i/32 of the digit and copy j/16 of the multiplicand feed term (i, j), so every
    // register bit drives 32 or 16 gates.
    wire [158:0] wide;

    generate
        for (t = 0; t < 159; t = t + 1) begin : g_column
            wire [31:0] terms;

            for (j = 0; j < 32; j = j + 1) begin : g_term
                if (t >= j && t - j < 128) begin : g_and
                    assign terms[j] = operand[32 * ((t - j) / 32) + j] & multiplicand[128 * (j / 16) + t - j];
                end else begin : g_none
                    assign terms[j] = 1'b0;
                end
            end

            assign wide[t] = ^terms;
        end
    endgenerate

    // REDUCTION
    // x^128 = 1 + x + x^2 + x^7, and the top term x^158 folds no higher than x^37.
    generate
        for (p = 0; p < 128; p = p + 1) begin : g_reduce
            wire [4:0] folded;

            assign folded[0] = wide[p];

            if (p + 128 <= 158) begin : g_fold0
                assign folded[1] = wide[p + 128];
            end else begin : g_none0
                assign folded[1] = 1'b0;
            end

            if (p >= 1 && p + 127 <= 158) begin : g_fold1
                assign folded[2] = wide[p + 127];
            end else begin : g_none1
                assign folded[2] = 1'b0;
            end

            if (p >= 2 && p + 126 <= 158) begin : g_fold2
                assign folded[3] = wide[p + 126];
            end else begin : g_none2
                assign folded[3] = 1'b0;
            end

            if (p >= 7 && p + 121 <= 158) begin : g_fold7
                assign folded[4] = wide[p + 121];
            end else begin : g_none7
                assign folded[4] = 1'b0;
            end

            assign product[p] = ^folded;
        end
    endgenerate

endmodule
