// SecTAG parser that classifies each frame, binds it to an SA and feeds the buffer, GHASH and scheduler.

module ingress_parser #(
    parameter FRAMES = 4,
    parameter FRAME_BITS = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        beat_valid,
    output wire        beat_ready,
    input  wire [63:0] beat_data,
    input  wire [7:0]  beat_keep,
    input  wire        beat_last,
    input  wire        beat_user,
    input  wire        beat_empty,          // a tlast beat without bytes

    input  wire        eb_full,
    input  wire        digit_full,
    input  wire        bind_full,
    input  wire        frame_done,

    output reg  [31:0] match_hi,
    output reg  [31:0] match_lo,
    output wire        match_uplink,
    output wire [1:0]  match_an,
    output wire        match_keep_tail,
    output wire        match_keep_hi,
    output wire        match_implicit,
    output wire [1:0]  explicit_an,
    input  wire        match_sc_hit,
    input  wire [3:0]  match_sc,
    input  wire        match_sa_hit,
    input  wire [4:0]  match_sa,
    input  wire        match_cipher,
    input  wire        explicit_sc_hit,
    input  wire [3:0]  explicit_sc,
    input  wire        explicit_sa_hit,
    input  wire [4:0]  explicit_sa,
    input  wire        explicit_cipher,
    input  wire [31:0] sa_valid,

    output reg         decide_valid,
    output reg         decide_bound,
    output reg  [4:0]  decide_sa,

    output wire        bind_valid,
    output wire [4:0]  bind_sa,
    output wire [3:0]  bind_sc,
    output wire        bind_aes256,
    output wire [95:0] bind_iv,
    output wire [31:0] bind_pn,
    output wire [7:0]  bind_blocks,

    output wire [7:0]  blocks_now,
    output wire        block_request,
    output reg         close_valid,
    output wire [7:0]  close_blocks,

    output wire        live_decided,
    output wire        live_pass,
    output wire        live_s2,
    output wire        live_decrypt,
    output wire        live_uplink,
    output wire [8:0]  live_safe,
    output reg         desc_valid,
    output wire [40:0] desc_data,

    output reg         digit_valid,
    output reg  [31:0] digit0,
    output reg  [31:0] digit1,
    output reg  [1:0]  digit_count,
    output reg         digit_aad0,
    output reg         digit_aad1,
    output reg         digit_last,
    output reg  [2:0]  digit_last_bytes,

    output wire        eb_write,
    output wire [63:0] eb_data,

    output wire        busy
);

    localparam HEAD = 2'd0;
    localparam PASS = 2'd1;
    localparam STRIP = 2'd2;
    localparam SKIP = 2'd3;

    localparam CLASS_BOUND = 2'd0;
    localparam CLASS_UNTAGGED = 2'd1;
    localparam CLASS_BAD_TAG = 2'd2;
    localparam CLASS_NO_SA = 2'd3;

    function [31:0] to_digit;
        input [31:0] half;
        begin
            to_digit = {half[7:0], half[15:8], half[23:16], half[31:24]};
        end
    endfunction

    function [31:0] keep_bytes;
        input [31:0] digit;
        input [2:0]  bytes;
        begin
            case (bytes)
                3'd1: keep_bytes = {digit[31:24], 24'd0};
                3'd2: keep_bytes = {digit[31:16], 16'd0};
                3'd3: keep_bytes = {digit[31:8], 8'd0};
                default: keep_bytes = digit;
            endcase
        end
    endfunction

    // STATE
    reg  [1:0]  phase;
    reg  [8:0]  beat;                   // beats of this frame taken so far
    reg  [3:0]  beat_is;                // one-hot copy of beat while it is 0 to 3
    reg         uplink;
    reg  [15:0] source_tail;            // frame bytes 6 and 7
    reg         e_bit;
    reg         sc_bit;
    reg  [5:0]  sl;
    reg         sl_zero;
    reg  [6:0]  data_end;               // frame byte after the secure data when SL is not zero
    reg  [6:0]  icv_end;
    reg  [1:0]  an;
    reg  [31:0] pn;
    reg  [63:0] sci;
    reg         bound;
    reg         bad_header;             // PASS frame with a SecTAG fault rather than untagged
    reg  [4:0]  sa;
    reg  [3:0]  sc;
    reg         sc_hit;
    reg         early_sa_hit;           // implicit-SCI match taken on beat 1
    reg  [4:0]  early_sa;
    reg  [3:0]  early_sc;
    reg         early_sc_hit;
    reg         early_cipher;
    reg  [63:0] delay1;                 // previous beat
    reg  [63:0] delay2;                 // the beat before it
    reg         last_sent;              // the frame's last GHASH digit has gone
    reg  [7:0]  blocks;                 // data blocks requested from the scheduler
    reg  [8:0]  safe;
    reg  [4:0]  in_flight;              // frames started and not yet done at the egress

    // BEAT FIELDS
    reg  [3:0]  byte_count;

    always @(*) begin
        casez (beat_keep)
            8'b1???????: byte_count = 4'd8;
            8'b01??????: byte_count = 4'd7;
            8'b001?????: byte_count = 4'd6;
            8'b0001????: byte_count = 4'd5;
            8'b00001???: byte_count = 4'd4;
            8'b000001??: byte_count = 4'd3;
            8'b0000001?: byte_count = 4'd2;
            8'b00000001: byte_count = 4'd1;
            default:     byte_count = 4'd0;
        endcase
    end

    wire        accept = beat_valid & beat_ready;
    wire [11:0] start_byte = {beat, 3'd0};
    wire [11:0] end_byte = start_byte + {8'd0, byte_count};
    wire [7:0]  byte0 = beat_data[7:0];
    wire [7:0]  byte1 = beat_data[15:8];
    wire [7:0]  byte2 = beat_data[23:16];
    wire [7:0]  byte3 = beat_data[31:24];
    wire [7:0]  byte4 = beat_data[39:32];
    wire [7:0]  byte5 = beat_data[47:40];
    wire [7:0]  byte6 = beat_data[55:48];
    wire [7:0]  byte7 = beat_data[63:56];
    wire [31:0] low_digit = to_digit(beat_data[31:0]);
    wire [31:0] high_digit = to_digit(beat_data[63:32]);
    wire [31:0] low_delayed = to_digit(delay2[31:0]);
    wire [31:0] high_delayed = to_digit(delay2[63:32]);

    // Header fields as they arrive on beat 1, and as registered for the beats after it.
    wire        sectag_found = (byte_count >= 4'd6) & (byte4 == 8'h88) & (byte5 == 8'hE5);
    wire        has_tci = byte_count >= 4'd7;
    wire        has_sl = byte_count == 4'd8;
    wire        tci_fault = byte6[7] | (byte6[6] & byte6[5]) | (byte6[5] & byte6[4]) | (byte6[3] ^ byte6[2]);
    wire        sl_fault = byte7 >= 8'd48;
    wire        header_fault = (has_tci & tci_fault) | (has_sl & sl_fault);
    wire        beat1_sc = has_tci & byte6[5];
    wire [31:0] beat_pn = {byte0, byte1, byte2, byte3};
    wire        pn_zero = (byte_count >= 4'd4) & (beat_pn == 32'd0);

    wire [11:0] header_bytes = sc_bit ? 12'd28 : 12'd20;
    wire [6:0]  beat1_data_end = (beat1_sc ? 7'd28 : 7'd20) + {1'd0, byte7[5:0]};
    wire [8:0]  tag_beats = sc_bit ? 9'd2 : 9'd1;
    wire        bind_beat = (phase == HEAD) & (sc_bit ? beat_is[3] : beat_is[2]);

    // Secure data length of a frame ending here when SL is zero, and its length-fault output.
    wire [12:0] long_length = {1'b0, end_byte} - {1'b0, header_bytes} - 13'd16;
    wire        long_short = long_length[12] | (long_length == 13'd0);
    wire [11:0] cut_bytes = long_length[12] ? 12'd12 : (12'd12 + long_length[11:0]);

    wire        frame_start = (phase == HEAD) & beat_is[0];
    wire        room = ~eb_full & ~digit_full & ~(bind_beat & bind_full)
                     & ~(frame_start & (in_flight >= FRAMES));

    assign beat_ready = room;

    // SC MATCH
    // The implicit SCI is matched on beat 1, its first two bytes already on beat 0. An explicit SCI
    // is matched in two halves, the first on beat 2.
    always @(*) begin
        match_hi = {byte4, byte5, byte6, byte7};
        match_lo = {byte0, byte1, byte2, byte3};
    end

    assign match_uplink = uplink;
    assign match_an = byte6[1:0];
    assign match_keep_tail = beat_is[0];
    assign match_keep_hi = beat_is[2];
    assign match_implicit = beat_is[1];
    assign explicit_an = an;

    // BINDING
    wire        early_bound = early_sa_hit & sa_valid[early_sa];
    wire        bind_now = sc_bit ? explicit_sa_hit : early_bound;
    wire        bind_ok = accept & bind_beat & ~beat_last & ~(beat_is[2] & pn_zero);
    wire [7:0]  first_blocks = ~e_bit ? 8'd0 : (sl_zero ? 8'd1 : {4'd0, 2'd0, sl[5:4]} + {7'd0, sl[3:0] != 4'd0});

    assign bind_valid = bind_ok & bind_now;
    assign bind_sa = sc_bit ? explicit_sa : early_sa;
    assign bind_sc = sc_bit ? explicit_sc : early_sc;
    assign bind_aes256 = sc_bit ? explicit_cipher : early_cipher;
    assign bind_pn = sc_bit ? pn : beat_pn;
    assign bind_iv = sc_bit ? {sci[63:32], byte0, byte1, byte2, byte3, pn} : {sci, beat_pn};
    assign bind_blocks = first_blocks;

    // Blocks of a long frame are requested as their first byte arrives.
    wire [11:0] block_reach = start_byte + 12'd23 - header_bytes;
    wire [7:0]  long_blocks = block_reach[11:4];

    // FRAME STEP
    reg  [1:0]  phase_next;
    reg         bound_next;
    reg         bad_header_next;
    reg  [7:0]  blocks_after;
    reg  [8:0]  safe_next;
    reg         last_sent_next;
    reg         close_good;
    reg         close_cut;
    reg         close_pass;
    reg  [11:0] out_bytes;
    reg  [10:0] octets;
    reg  [1:0]  frame_class;
    reg         use_first;
    reg         use_second;
    reg  [31:0] first_digit;
    reg  [31:0] second_digit;
    reg         first_aad;
    reg         second_aad;
    reg         mark_last;
    reg         unbound_last;
    reg  [2:0]  last_bytes;

    always @(*) begin
        phase_next = phase;
        bound_next = bound;
        bad_header_next = bad_header;
        blocks_after = blocks;
        safe_next = safe;
        last_sent_next = last_sent;
        close_good = 1'b0;
        close_cut = 1'b0;
        close_pass = 1'b0;
        out_bytes = end_byte;
        octets = 11'd0;
        frame_class = CLASS_BOUND;
        use_first = 1'b0;
        use_second = 1'b0;
        first_digit = low_digit;
        second_digit = high_digit;
        first_aad = 1'b1;
        second_aad = 1'b1;
        mark_last = 1'b0;
        unbound_last = 1'b0;
        last_bytes = 3'd4;
        decide_valid = 1'b0;
        decide_bound = 1'b0;
        decide_sa = bind_sa;

        if (accept) begin
            case (phase)
                HEAD: begin
                    if (beat_is[0]) begin
                        if (beat_last) begin
                            phase_next = PASS;
                            bad_header_next = 1'b0;
                            close_pass = 1'b1;
                            decide_valid = 1'b1;
                            use_first = 1'b1;
                            first_digit = 32'd0;
                            mark_last = 1'b1;
                        end else begin
                            use_first = 1'b1;
                            use_second = 1'b1;
                        end
                    end else if (beat_is[1]) begin
                        if (~sectag_found | header_fault) begin
                            phase_next = PASS;
                            bad_header_next = sectag_found;
                            close_pass = beat_last;
                            safe_next = 9'd1;
                            decide_valid = 1'b1;
                            use_first = 1'b1;
                            first_digit = 32'd0;
                            mark_last = 1'b1;
                        end else if (beat_last) begin
                            phase_next = PASS;
                            bad_header_next = 1'b1;
                            close_pass = 1'b1;
                            safe_next = 9'd2;
                            decide_valid = 1'b1;
                            use_first = 1'b1;
                            first_digit = 32'd0;
                            mark_last = 1'b1;
                        end else begin
                            use_first = 1'b1;
                            use_second = 1'b1;
                            safe_next = 9'd1;
                        end
                    end else if (beat_is[2] & pn_zero) begin
                        phase_next = PASS;
                        bad_header_next = 1'b1;
                        close_pass = beat_last;
                        safe_next = beat;
                        decide_valid = 1'b1;
                        use_first = 1'b1;
                        first_digit = 32'd0;
                        mark_last = 1'b1;
                    end else if (beat_last & (end_byte < header_bytes)) begin
                        phase_next = PASS;
                        bad_header_next = 1'b1;
                        close_pass = 1'b1;
                        safe_next = beat + 9'd1;
                        decide_valid = 1'b1;
                        use_first = 1'b1;
                        first_digit = 32'd0;
                        mark_last = 1'b1;
                    end else if (beat_last) begin
                        close_cut = 1'b1;
                        out_bytes = 12'd12;
                        decide_valid = 1'b1;
                        use_first = 1'b1;
                        first_digit = 32'd0;
                        mark_last = 1'b1;
                    end else if (~bind_beat) begin
                        use_first = 1'b1;
                        use_second = 1'b1;
                    end else begin
                        phase_next = STRIP;
                        bound_next = bind_now;
                        decide_valid = 1'b1;
                        decide_bound = bind_now;
                        blocks_after = bind_now ? first_blocks : 8'd0;
                        // The digits do not wait for the match. An unbound frame marks them last,
                        // since its digest is never used. Only the last flag carries the match,
                        // because an unbound last digit keeps all four bytes anyway.
                        use_first = 1'b1;
                        use_second = ~sl_zero;
                        second_aad = ~e_bit;
                        last_bytes = (~sl_zero & (sl <= 6'd4)) ? sl[2:0] : 3'd4;
                        mark_last = ~sl_zero & (sl <= 6'd4);
                        unbound_last = ~bind_now;
                        last_sent_next = mark_last | unbound_last;
                    end
                end

                PASS: begin
                    close_pass = beat_last;
                    safe_next = beat;
                end

                STRIP: begin
                    if (~sl_zero) begin
                        if (end_byte >= {5'd0, icv_end}) begin
                            close_good = 1'b1;
                            octets = {5'd0, sl};
                            out_bytes = 12'd12 + {6'd0, sl};
                            phase_next = SKIP;
                        end else if (beat_last) begin
                            close_cut = 1'b1;
                            out_bytes = cut_bytes;
                            if (bound & ~last_sent) begin
                                use_first = 1'b1;
                                first_digit = 32'd0;
                                mark_last = 1'b1;
                            end
                        end else if (bound & ~last_sent) begin
                            use_first = start_byte < {5'd0, data_end};
                            use_second = (start_byte + 12'd4) < {5'd0, data_end};
                            first_aad = ~e_bit;
                            second_aad = ~e_bit;
                            if ({5'd0, data_end} <= start_byte + 12'd4) begin
                                use_second = 1'b0;
                                mark_last = 1'b1;
                                last_bytes = data_end[2:0] - start_byte[2:0];
                                last_sent_next = 1'b1;
                            end else if ({5'd0, data_end} <= start_byte + 12'd8) begin
                                mark_last = 1'b1;
                                last_bytes = data_end[2:0] - start_byte[2:0] - 3'd4;
                                last_sent_next = 1'b1;
                            end
                        end
                    end else if (beat_last) begin
                        octets = long_length[10:0];
                        out_bytes = cut_bytes;
                        if (long_short) begin
                            close_cut = 1'b1;
                            if (bound) begin
                                use_first = 1'b1;
                                first_digit = 32'd0;
                                mark_last = 1'b1;
                            end
                        end else begin
                            close_good = 1'b1;
                            if (bound) begin
                                use_first = beat >= (sc_bit ? 9'd6 : 9'd5);
                                use_second = byte_count >= 4'd5;
                                first_digit = low_delayed;
                                second_digit = high_delayed;
                                first_aad = ~e_bit;
                                second_aad = ~e_bit;
                                mark_last = 1'b1;
                                last_bytes = {1'b0, byte_count[1:0] + 2'd3} + 3'd1;
                                // The data of a frame that ends on an empty beat went out on the
                                // beat before, so a digit without bytes carries the last mark.
                                if (beat_empty) begin
                                    use_first = 1'b1;
                                    first_digit = 32'd0;
                                    last_bytes = 3'd0;
                                end
                            end
                        end
                    end else begin
                        if (bound) begin
                            use_first = beat >= (sc_bit ? 9'd6 : 9'd5);
                            use_second = beat >= (sc_bit ? 9'd5 : 9'd4);
                            first_digit = low_delayed;
                            second_digit = high_delayed;
                            first_aad = ~e_bit;
                            second_aad = ~e_bit;
                            if (e_bit) begin
                                blocks_after = long_blocks;
                            end
                        end
                        safe_next = (beat >= tag_beats + 9'd3) ? (beat - tag_beats - 9'd2) : 9'd1;
                    end
                end

                default: begin
                end
            endcase

            if (beat_last | close_good) begin
                safe_next = 9'd0;
            end
        end

        // Frame class at the close
        if (close_pass | (phase == PASS)) begin
            frame_class = bad_header_next ? CLASS_BAD_TAG : CLASS_UNTAGGED;
        end else if (close_cut) begin
            frame_class = CLASS_BAD_TAG;
        end else if (~bound) begin
            frame_class = CLASS_NO_SA;
        end

        // One or two digits per transfer, and the last digit of a frame always ends its transfer.
        digit_valid = use_first | use_second;
        digit_count = {use_first & use_second, use_first ^ use_second};
        digit_last = mark_last | unbound_last;
        digit_last_bytes = last_bytes;
        if (use_first) begin
            digit0 = (mark_last & ~use_second) ? keep_bytes(first_digit, last_bytes) : first_digit;
            digit_aad0 = first_aad;
            digit1 = mark_last ? keep_bytes(second_digit, last_bytes) : second_digit;
            digit_aad1 = second_aad;
        end else begin
            digit0 = mark_last ? keep_bytes(second_digit, last_bytes) : second_digit;
            digit_aad0 = second_aad;
            digit1 = 32'd0;
            digit_aad1 = 1'b0;
        end
    end

    // CLOSE
    wire        closing = accept & (close_good | close_cut | close_pass);
    wire        decrypt_now = bound & e_bit & close_good;
    wire [7:0]  used_blocks = decrypt_now ? ({1'b0, octets[10:4]} + {7'd0, octets[3:0] != 4'd0}) : 8'd0;
    wire [7:0]  extra_blocks = bound ? (blocks - used_blocks) : 8'd0;
    wire [8:0]  in_beats = beat + {8'd0, ~beat_empty};
    wire        frame_record = bound & (phase == STRIP);

    wire        frame_uplink = frame_start ? beat_user : uplink;
    wire        frame_encrypted = e_bit & ~frame_start & (frame_class != CLASS_UNTAGGED);

    // Octets of a frame that can be accepted follow from its output length, less DA and SA.
    assign desc_data = {
        frame_encrypted,                            // 40
        sc_hit & (frame_class != CLASS_BAD_TAG) & (frame_class != CLASS_UNTAGGED),   // 39
        sc,                                         // 38:35
        sa,                                         // 34:30
        frame_uplink,                               // 29
        extra_blocks[1:0],                          // 28:27
        out_bytes,                                  // 26:15
        in_beats,                                   // 14:6
        frame_record,                               // 5
        frame_class,                                // 4:3
        decrypt_now,                                // 2
        sc_bit,                                     // 1
        close_pass | (phase == PASS)                // 0
    };

    // A long frame asks for one more block in a beat that brings the first byte of one.
    assign close_blocks = blocks;
    assign blocks_now = blocks;
    assign block_request = accept & (phase == STRIP) & sl_zero & bound & e_bit & ~beat_last & (long_blocks != blocks);

    always @(*) begin
        desc_valid = closing;
        close_valid = closing & frame_record;
    end

    // REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= HEAD;
            beat <= 9'd0;
            uplink <= 1'b0;
            source_tail <= 16'd0;
            e_bit <= 1'b0;
            sc_bit <= 1'b0;
            sl <= 6'd0;
            sl_zero <= 1'b1;
            data_end <= 7'd20;
            icv_end <= 7'd36;
            an <= 2'd0;
            pn <= 32'd0;
            sci <= 64'd0;
            bound <= 1'b0;
            bad_header <= 1'b0;
            sa <= 5'd0;
            sc <= 4'd0;
            sc_hit <= 1'b0;
            early_sa_hit <= 1'b0;
            early_sa <= 5'd0;
            early_sc <= 4'd0;
            early_sc_hit <= 1'b0;
            early_cipher <= 1'b0;
            delay1 <= 64'd0;
            delay2 <= 64'd0;
            last_sent <= 1'b0;
            blocks <= 8'd0;
            safe <= 9'd0;
            beat_is <= 4'b0001;
            in_flight <= 5'd0;
        end else begin
            in_flight <= in_flight + {4'd0, accept & frame_start} - {4'd0, frame_done};
            if (accept) begin
                delay1 <= beat_data;
                delay2 <= delay1;
                safe <= safe_next;
                blocks <= blocks_after;
                last_sent <= last_sent_next | mark_last | unbound_last;
                bound <= bound_next;
                bad_header <= bad_header_next;
                phase <= phase_next;
                if (beat != 9'h1FF) begin
                    beat <= beat + 9'd1;
                end
                beat_is <= {beat_is[2:0], 1'b0};
                if (frame_start) begin
                    uplink <= beat_user;
                    source_tail <= {byte6, byte7};
                    e_bit <= 1'b0;
                    sc_bit <= 1'b0;
                    sl <= 6'd0;
                    sl_zero <= 1'b1;
                    data_end <= 7'd20;
                    icv_end <= 7'd36;
                    sc_hit <= 1'b0;
                    sa <= 5'd0;
                    sc <= 4'd0;
                end
                if ((phase == HEAD) & beat_is[1]) begin
                    e_bit <= byte6[3];
                    sc_bit <= beat1_sc;
                    sl <= byte7[5:0];
                    sl_zero <= (byte7[5:0] == 6'd0);
                    data_end <= beat1_data_end;
                    icv_end <= beat1_data_end + 7'd16;
                    an <= byte6[1:0];
                    sci <= {source_tail, byte0, byte1, byte2, byte3, 8'h00, 8'h01};
                    early_sa_hit <= match_sa_hit;
                    early_sa <= match_sa;
                    early_sc <= match_sc;
                    early_sc_hit <= match_sc_hit;
                    early_cipher <= match_cipher;
                end
                if ((phase == HEAD) & beat_is[2]) begin
                    pn <= beat_pn;
                    if (sc_bit) begin
                        sci[63:32] <= {byte4, byte5, byte6, byte7};
                    end
                end
                if (bind_beat) begin
                    sa <= bind_sa;
                    sc <= bind_sc;
                    sc_hit <= sc_bit ? explicit_sc_hit : early_sc_hit;
                end
                if (beat_last) begin
                    phase <= HEAD;
                    beat <= 9'd0;
                    beat_is <= 4'b0001;
                    last_sent <= 1'b0;
                    blocks <= 8'd0;
                    bound <= 1'b0;
                end
            end
        end
    end

    assign live_decided = (phase == PASS) | (phase == STRIP);
    assign live_pass = (phase == PASS);
    assign live_s2 = sc_bit;
    assign live_decrypt = bound & e_bit;
    assign live_uplink = uplink;
    assign live_safe = safe;

    assign eb_write = accept & (phase != SKIP) & ~beat_empty;
    assign eb_data = beat_data;
    assign busy = (phase != HEAD) | ~beat_is[0] | (in_flight != 5'd0);

endmodule
