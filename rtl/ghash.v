// GHASH of each frame's A and C under its own hash subkey, one 32-bit digit per cycle.

module ghash (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [31:0]  in_digit0,
    input  wire [31:0]  in_digit1,
    input  wire [1:0]   in_count,
    input  wire         in_aad0,
    input  wire         in_aad1,
    input  wire         in_last,
    input  wire [2:0]   in_last_bytes,

    input  wire         h_valid,
    output reg          h_ready,
    input  wire [127:0] h_data,
    input  wire [1:0]   h_lead,             // leading digits of the next subkey on h_data before h_valid

    output reg          s_valid,
    input  wire         s_ready,
    output reg  [127:0] s_data,

    output wire         busy
);

    localparam DATA = 2'd0;
    localparam PAD = 2'd1;
    localparam LENGTH = 2'd2;

    // Ports carry GCM's bit order, where bit 127 of a block is the coefficient of x^0. Registers
    // from hash_key onwards hold the coefficient of x^i in bit i, so the reduction reads plainly.
    function [31:0] reflect32;
        input [31:0] value;
        integer i;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                reflect32[i] = value[31 - i];
            end
        end
    endfunction

    function [127:0] reflect128;
        input [127:0] value;
        integer i;
        begin
            for (i = 0; i < 128; i = i + 1) begin
                reflect128[i] = value[127 - i];
            end
        end
    endfunction

    function [127:0] times_x32;
        input [127:0] value;
        integer i;
        begin
            times_x32 = {value[95:0], 32'd0};
            for (i = 0; i < 32; i = i + 1) begin
                times_x32[i] = times_x32[i] ^ value[i + 96];
                times_x32[i + 1] = times_x32[i + 1] ^ value[i + 96];
                times_x32[i + 2] = times_x32[i + 2] ^ value[i + 96];
                times_x32[i + 7] = times_x32[i + 7] ^ value[i + 96];
            end
        end
    endfunction

    reg  [1:0]   phase;
    reg  [1:0]   digit_index;       // position of the next digit in its block
    reg          in_text;           // C has started
    reg          frame_open;
    reg  [15:0]  a_bytes;
    reg  [15:0]  c_bytes;
    reg          key_loaded;
    reg  [127:0] hash_key;
    reg          operand_valid;
    reg          operand_first;
    reg          operand_last;
    reg          operand_final;     // last digit of the length block
    reg          gathering;         // the frame's first block goes into the multiplicand
    reg          swapping;          // its products take the subkey digit by digit
    reg  [1:0]   swap_index;
    reg  [127:0] accumulator;
    reg  [127:0] previous;          // digits of the last block's result not yet used
    wire [127:0] operand;
    wire [255:0] multiplicand;

    // CLOCK GATE
    wire gated_clk;
    wire clock_enable;
    wire advance;
    wire fifo_empty;

    // A low in_ready also keeps the clock on, which gives the first edge after reset that
    // raises in_ready and h_ready.
    assign clock_enable = in_valid
                       || (h_valid && h_ready)
                       || (s_valid && s_ready)
                       || advance
                       || (phase != DATA)
                       || (key_loaded && !fifo_empty)
                       || (!frame_open && !fifo_empty)
                       || gathering
                       || swapping
                       || !in_ready;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // INPUT QUEUE
    wire        push;
    wire        push_two;
    wire [2:0]  first_bytes;
    wire [2:0]  second_bytes;
    wire        pop;
    wire        head_valid;
    wire [36:0] head;

    assign push = in_valid && in_ready;
    assign push_two = (in_count == 2'd2);
    assign first_bytes = (in_last && !push_two) ? in_last_bytes : 3'd4;
    assign second_bytes = in_last ? in_last_bytes : 3'd4;

    ghash_digit_fifo u_fifo (
        .clk(gated_clk),
        .rst_n(rst_n),
        .push(push),
        .push_two(push_two),
        .push_first({in_aad0, in_last && !push_two, first_bytes, in_digit0}),
        .push_second({in_aad1, in_last, second_bytes, in_digit1}),
        .pop(pop),
        .head_valid(head_valid),
        .head(head),
        .empty(fifo_empty),
        .ready(in_ready)
    );

    wire        head_aad;
    wire        head_last;
    wire [2:0]  head_bytes;
    wire [31:0] head_digit;

    assign head_aad = head[36];
    assign head_last = head[35];
    assign head_bytes = head[34:32];
    assign head_digit = head[31:0];

    // FETCH
    // Zero digits fill A to a block boundary before C, and the last block of the frame.
    // A last digit without bytes (a frame that ends on an empty beat) at a block boundary stands for
    // the length block's first digit, which is zero too, so that no zero block is hashed.
    wire operand_free;
    wire need_pad;
    wire empty_close;
    wire swap_start;
    wire gather;
    wire fetch;
    wire swap_ready;
    wire swap_load;
    wire digit_load;

    assign advance = operand_valid && !(operand_final && s_valid);
    assign operand_free = !operand_valid || advance;
    assign need_pad = !head_aad && !in_text && (digit_index != 2'd0);
    assign empty_close = head_last && (head_bytes == 3'd0) && (digit_index == 2'd0);

    // A frame whose subkey is still three or more cycles away gathers its first block into the
    // multiplicand and then multiplies it by the subkey digits as they arrive, since A1 H is also the
    // sum of each digit of H times A1 x^(32k). Only the next block needs the whole of H.
    assign swap_start = (phase == DATA) && !frame_open && !gathering && !swapping
                     && !key_loaded && !h_valid && !h_lead[1];
    assign gather = gathering || swap_start;
    assign fetch = operand_free && !swapping
                && ((phase == DATA) ? (head_valid && (key_loaded || gather))
                                    : (key_loaded || (digit_index != 2'd0)));
    assign pop = fetch && (phase == DATA) && !need_pad;
    assign swap_ready = key_loaded || h_valid || ((swap_index == 2'd0) && (h_lead != 2'd0))
                     || ((swap_index == 2'd1) && (h_lead == 2'd3));
    assign swap_load = swapping && operand_free && swap_ready;
    assign digit_load = (fetch && !gather) || swap_load;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            gathering <= 1'b0;
            swapping <= 1'b0;
            swap_index <= 2'd0;
        end else if (fetch && gather) begin
            gathering <= (digit_index != 2'd3);
            swapping <= (digit_index == 2'd3);
        end else if (swap_load) begin
            swap_index <= swap_index + 2'd1;
            swapping <= (swap_index != 2'd3);
        end
    end

    reg [31:0] fetch_digit;

    always @(*) begin
        fetch_digit = 32'd0;
        if (phase == DATA && !need_pad) begin
            fetch_digit = head_digit;
        end else if (phase == LENGTH && digit_index == 2'd1) begin
            fetch_digit = {13'd0, a_bytes, 3'd0};
        end else if (phase == LENGTH && digit_index == 2'd3) begin
            fetch_digit = {13'd0, c_bytes, 3'd0};
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= DATA;
            digit_index <= 2'd0;
            in_text <= 1'b0;
            frame_open <= 1'b0;
            a_bytes <= 16'd0;
            c_bytes <= 16'd0;
        end else if (fetch) begin
            digit_index <= digit_index + 2'd1;
            case (phase)
                DATA: begin
                    if (pop) begin
                        frame_open <= 1'b1;
                        if (head_aad) begin
                            a_bytes <= a_bytes + {13'd0, head_bytes};
                        end else begin
                            c_bytes <= c_bytes + {13'd0, head_bytes};
                            in_text <= 1'b1;
                        end
                        if (head_last) begin
                            phase <= ((digit_index == 2'd3) || empty_close) ? LENGTH : PAD;
                        end
                    end
                end
                PAD: begin
                    if (digit_index == 2'd3) begin
                        phase <= LENGTH;
                    end
                end
                default: begin
                    if (digit_index == 2'd3) begin
                        phase <= DATA;
                        in_text <= 1'b0;
                        frame_open <= 1'b0;
                        a_bytes <= 16'd0;
                        c_bytes <= 16'd0;
                    end
                end
            endcase
        end
    end

    // HASH SUBKEY
    // The length block takes H at its first digit, so the next frame's H may load from then on.
    wire         key_taken;
    wire         key_released;
    wire [127:0] key_in_order;

    assign key_taken = h_valid && h_ready;
    assign key_in_order = reflect128(h_data);
    assign key_released = (fetch && (phase == LENGTH) && (digit_index == 2'd0)) || (pop && empty_close);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            key_loaded <= 1'b0;
            h_ready <= 1'b0;
            hash_key <= 128'd0;
        end else begin
            if (key_taken) begin
                key_loaded <= 1'b1;
                hash_key <= key_in_order;
            end else if (key_released) begin
                key_loaded <= 1'b0;
            end
            h_ready <= !key_taken && (key_released || !key_loaded);
        end
    end

    wire [127:0] swap_key;
    wire [31:0]  swap_digit;

    assign swap_key = key_loaded ? hash_key : key_in_order;
    assign swap_digit = swap_key[swap_index * 32 +: 32];

    // LOOP
    // Digit k of a block is multiplied by H x^(32k), so the digits are taken in arrival order.
    wire [127:0] product;
    wire [127:0] sum;
    wire         carry;
    wire [31:0]  data_digit;
    wire [31:0]  operand_next;
    wire [127:0] multiplicand_next;

    ghash_multiplier u_multiplier (
        .operand(operand),
        .multiplicand(multiplicand),
        .product(product)
    );

    // The product arrives last, so the other terms of the next operand are combined first.
    assign sum = product ^ (operand_first ? 128'd0 : accumulator);
    assign carry = advance && operand_last && !operand_final;
    assign data_digit = swapping ? swap_digit : reflect32(fetch_digit);
    assign operand_next = carry ? product[31:0] ^ (accumulator[31:0] ^ data_digit) : previous[31:0] ^ data_digit;
    assign multiplicand_next = gather ? {data_digit, multiplicand[127:32]}
                             : ((digit_index == 2'd0) && !swapping) ? hash_key : times_x32(multiplicand[127:0]);

    // The copies split the fanout of the digit and the multiplicand into the partial products.
    // Keep stops synthesis from merging them back into one register.
    genvar copy;

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_operand
            reg [31:0] value;

            (* keep *)
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else if (digit_load) begin
                    value <= operand_next;
                end
            end

            assign operand[copy * 32 +: 32] = value;
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : g_multiplicand
            reg [127:0] value;

            (* keep *)
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 128'd0;
                end else if (fetch || (swap_load && (swap_index != 2'd0))) begin
                    value <= multiplicand_next;
                end
            end

            assign multiplicand[copy * 128 +: 128] = value;
        end
    endgenerate

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            operand_final <= 1'b0;
        end else begin
            operand_valid <= digit_load || (operand_valid && !advance);
            if (swap_load) begin
                operand_first <= (swap_index == 2'd0);
                operand_last <= (swap_index == 2'd3);
                operand_final <= 1'b0;
            end else if (digit_load) begin
                operand_first <= (digit_index == 2'd0);
                operand_last <= (digit_index == 2'd3);
                operand_final <= (phase == LENGTH) && (digit_index == 2'd3);
            end
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 128'd0;
        end else if (advance) begin
            accumulator <= sum;
        end
    end

    // A block's result is used digit by digit in the next block. Four fetches empty it, so a
    // new frame starts from zero.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 128'd0;
        end else if (carry && fetch) begin
            previous <= {32'd0, sum[127:32]};
        end else if (carry) begin
            previous <= sum;
        end else if (fetch) begin
            previous <= {32'd0, previous[127:32]};
        end
    end

    // RESULT
    wire [127:0] result;

    assign result = reflect128(sum);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_valid <= 1'b0;
            s_data <= 128'd0;
        end else if (advance && operand_final) begin
            s_valid <= 1'b1;
            s_data <= result;
        end else if (s_ready) begin
            s_valid <= 1'b0;
        end
    end

    assign busy = key_loaded || !fifo_empty || operand_valid || s_valid || frame_open;

endmodule
