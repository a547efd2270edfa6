// Egress that rebuilds each frame from the elastic buffer, decrypts it and places the verdict in TUSER.

module egress #(
    parameter FRAMES = 4,
    parameter FRAME_BITS = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         desc_valid,
    input  wire [40:0]  desc_data,
    input  wire         live_decided,
    input  wire         live_pass,
    input  wire         live_s2,
    input  wire         live_decrypt,
    input  wire         live_uplink,
    input  wire [8:0]   live_safe,

    input  wire         beat_valid,
    input  wire [63:0]  beat_data,
    output wire         beat_pop,

    input  wire         data_valid,
    input  wire [127:0] data_block,
    output wire         data_pop,
    input  wire         j0_valid,
    input  wire [127:0] j0_block,
    output wire         j0_pop,

    input  wire         gh_s_valid,
    input  wire [127:0] gh_s_data,
    output wire         gh_s_ready,

    input  wire         head_ready,
    input  wire         head_late,
    output reg          commit_valid,
    output reg          commit_ok,

    output wire         stat_valid,
    input  wire         stat_ready,
    output wire [2:0]   stat_verdict,
    output wire         stat_uplink,
    output wire         stat_sc_hit,
    output wire [3:0]   stat_sc,
    output wire [4:0]   stat_sa,
    output wire         stat_encrypted,
    output wire [10:0]  stat_octets,

    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [8:0]   m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    output wire         frame_done,
    output wire         busy
);

    localparam CLASS_BOUND = 2'd0;
    localparam MODE_NONE = 3'd0;
    localparam MODE_FIRST = 3'd1;
    localparam MODE_EVEN = 3'd2;
    localparam MODE_ODD = 3'd3;
    localparam MODE_ODD_END = 3'd4;

    // FRAME DESCRIPTORS
    // The frame at the head is held in registers, because the beat and verdict logic below is deep.
    // A descriptor that finds the queue empty and the head free goes straight to them, which keeps
    // the close of a frame in the same cycle as before.
    wire        desc_empty;
    wire [40:0] queue_head;
    wire        completing;

    reg         closed;                 // head registers hold the descriptor of the frame in progress
    reg  [40:0] desc;
    reg  [8:0]  out_final;              // index of the last output beat

    wire        head_free = ~closed | completing;
    wire        head_direct = head_free & desc_empty & desc_valid;
    wire        head_load = head_free & (~desc_empty | desc_valid);
    wire [40:0] head_next = desc_empty ? desc_data : queue_head;
    wire [11:0] next_bytes = head_next[26:15];

    sync_fifo #(
        .WIDTH(41),
        .DEPTH(FRAMES),
        .ADDR_BITS(FRAME_BITS)
    ) u_descriptors (
        .clk(clk),
        .rst_n(rst_n),
        .push(desc_valid & ~head_direct),
        .push_data(desc_data),
        .pop(head_free & ~desc_empty),
        .head(queue_head),
        .empty(desc_empty),
        .full(),
        .count()
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed <= 1'b0;
            desc <= 41'd0;
            out_final <= 9'd0;
        end else if (head_load) begin
            closed <= 1'b1;
            desc <= head_next;
            out_final <= next_bytes[11:3] - {8'd0, next_bytes[2:0] == 3'd0};
        end else if (completing) begin
            closed <= 1'b0;
        end
    end

    wire        d_pass = desc[0];
    wire        d_s2 = desc[1];
    wire        d_decrypt = desc[2];
    wire [1:0]  d_class = desc[4:3];
    wire        d_record = desc[5];
    wire [8:0]  d_in_beats = desc[14:6];
    wire [11:0] d_out_bytes = desc[26:15];
    wire [1:0]  d_extra = desc[28:27];
    wire        d_uplink = desc[29];
    wire [4:0]  d_sa = desc[34:30];
    wire [3:0]  d_sc = desc[38:35];
    wire        d_sc_hit = desc[39];
    wire        d_encrypted = desc[40];
    wire [11:0] d_octets = d_out_bytes - 12'd12;
    wire [2:0]  d_tail = d_out_bytes[2:0];

    // Output lengths, from the byte count modulo 8 where they can be
    wire        out_several = (d_out_bytes[11:4] != 8'd0) | (d_out_bytes[3] & (d_tail != 3'd0));
    wire [7:0]  last_keep = (d_tail == 3'd0) ? 8'hFF : (8'hFF >> (4'd8 - {1'b0, d_tail}));
    wire        final_block = (d_tail == 3'd0) | (d_tail > 3'd4);

    // While the frame is still in the parser, its class and safe length come from the parser itself.
    wire        f_pass = closed ? d_pass : live_pass;
    wire        f_s2 = closed ? d_s2 : live_s2;
    wire        f_decrypt = closed ? d_decrypt : live_decrypt;
    wire        f_decided = closed | live_decided;
    wire        f_uplink = closed ? d_uplink : live_uplink;

    // BEAT ROLES
    reg  [8:0]   in_index;
    reg  [8:0]   out_index;
    reg  [31:0]  low_hold;              // bytes 8 to 11 of the frame
    reg  [191:0] window;                // the last three beats taken
    reg  [127:0] key_hold;              // keystream block in use
    reg  [2:0]   discard;               // keystream blocks of earlier frames still to drop
    reg  [3:0]   digest_skip;           // GHASH results of unbound frames still to drop
    reg  [3:0]   j0_skip;               // E(K, J0) blocks of unbound frames still to drop
    reg          stage_valid;
    reg  [63:0]  stage_data;
    reg  [7:0]   stage_keep;
    reg          stage_last;
    reg  [2:0]   stage_mode;

    wire [8:0]  tag_beats = f_s2 ? 9'd2 : 9'd1;
    wire        is_first = (in_index == 9'd0);
    wire        is_hold = ~f_pass & (in_index == 9'd1);
    wire        is_drop = ~f_pass & f_s2 & (in_index == 9'd2);
    wire        is_join = ~f_pass & (in_index == tag_beats + 9'd1);
    wire [8:0]  out_beat = (f_pass | is_first) ? in_index : (is_join ? 9'd1 : in_index - tag_beats);
    wire        produces = ~is_hold & ~is_drop;
    wire        in_range = ~closed | (in_index < d_in_beats);
    wire        out_ok = closed ? (out_beat <= out_final) : (out_beat < live_safe);
    wire        stage_move;
    wire        stage_free = ~stage_valid | stage_move;

    wire        pop_ok = beat_valid & in_range & (is_first | f_decided)
                       & (produces ? (out_ok ? stage_free : closed) : 1'b1);
    wire        produce = pop_ok & produces & out_ok;
    wire        flush = closed & ~d_pass & (in_index == d_in_beats) & (out_index == 9'd1)
                      & out_several & stage_free;

    assign beat_pop = pop_ok;

    // STAGE LOAD
    wire [8:0]  load_beat = flush ? 9'd1 : out_beat;
    wire        load_last = closed & (load_beat == out_final);
    wire        block_needed = ~load_last | final_block;
    reg  [2:0]  load_mode;

    always @(*) begin
        if (flush | ~f_decrypt | f_pass | (load_beat == 9'd0)) begin
            load_mode = MODE_NONE;
        end else if (load_beat == 9'd1) begin
            load_mode = MODE_FIRST;
        end else if (~load_beat[0]) begin
            load_mode = MODE_EVEN;
        end else if (block_needed) begin
            load_mode = MODE_ODD;
        end else begin
            load_mode = MODE_ODD_END;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_data <= 64'd0;
            stage_keep <= 8'd0;
            stage_last <= 1'b0;
            stage_mode <= MODE_NONE;
        end else if (produce | flush) begin
            stage_valid <= 1'b1;
            stage_data <= flush ? {32'd0, low_hold} : (is_join ? {beat_data[63:32], low_hold} : beat_data);
            stage_keep <= load_last ? last_keep : 8'hFF;
            stage_last <= load_last;
            stage_mode <= load_mode;
        end else if (stage_move) begin
            stage_valid <= 1'b0;
        end
    end

    // ICV
    // Once every beat of the frame is taken, the ICV lies in the three-beat window, starting 1 to 8
    // bytes in, at the output length modulo 8 (DA and SA make it 4 bytes off the SecTAG end).
    wire [3:0]   icv_offset = (d_tail == 3'd0) ? 4'd8 : {1'b0, d_tail};
    wire [191:0] icv_shifted = window >> {icv_offset, 3'd0};
    wire [127:0] icv;

    genvar q;

    generate
        for (q = 0; q < 16; q = q + 1) begin : g_icv
            assign icv[127 - 8 * q -: 8] = icv_shifted[8 * q +: 8];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_index <= 9'd0;
            out_index <= 9'd0;
            low_hold <= 32'd0;
            window <= 192'd0;
        end else if (completing) begin
            in_index <= 9'd0;
            out_index <= 9'd0;
        end else begin
            if (pop_ok) begin
                in_index <= in_index + 9'd1;
                window <= {beat_data, window[191:64]};
                if (in_index == 9'd1) begin
                    low_hold <= beat_data[31:0];
                end
            end
            if (produce | flush) begin
                out_index <= load_beat + 9'd1;
            end
        end
    end

    // KEYSTREAM
    function [7:0] block_byte;
        input [127:0] block;
        input integer index;
        begin
            block_byte = block[127 - 8 * index -: 8];
        end
    endfunction

    reg  [63:0] key_word;
    integer     b;

    always @(*) begin
        key_word = 64'd0;
        for (b = 0; b < 4; b = b + 1) begin
            case (stage_mode)
                MODE_EVEN: begin
                    key_word[8 * b +: 8] = block_byte(key_hold, 4 + b);
                    key_word[8 * b + 32 +: 8] = block_byte(key_hold, 8 + b);
                end
                MODE_ODD: begin
                    key_word[8 * b +: 8] = block_byte(key_hold, 12 + b);
                    key_word[8 * b + 32 +: 8] = block_byte(data_block, b);
                end
                MODE_ODD_END: begin
                    key_word[8 * b +: 8] = block_byte(key_hold, 12 + b);
                end
                MODE_FIRST: begin
                    key_word[8 * b + 32 +: 8] = block_byte(data_block, b);
                end
                default: begin
                end
            endcase
        end
    end

    wire        need_block = (stage_mode == MODE_FIRST) | (stage_mode == MODE_ODD);
    wire        block_ok = ~need_block | (data_valid & (discard == 3'd0));
    wire        drop_block = (discard != 3'd0) & data_valid;

    assign data_pop = (stage_move & need_block) | drop_block;

    // VERDICT
    wire        stat_room;
    wire        out_room;
    // Only a bound frame waits for its digest. Unbound frames leave at once, and their digests,
    // which still arrive in frame order, are dropped later.
    wire        bound = (d_class == CLASS_BOUND);
    wire        digest_ok = ~bound | (gh_s_valid & (digest_skip == 4'd0));
    wire        drop_digest = (digest_skip != 4'd0) & gh_s_valid;
    // A frame bound at lookup but judged BAD_TAG from its length does not wait for E(K, J0) either.
    wire        j0_ok = ~bound | (j0_valid & (j0_skip == 4'd0));
    wire        drop_j0 = (j0_skip != 4'd0) & j0_valid;
    wire        last_ok = digest_ok & (in_index == d_in_beats) & stat_room
                        & (~d_record | (j0_ok & head_ready & ~commit_valid));
    wire        tag_ok = ((gh_s_data ^ j0_block) == icv);
    reg  [2:0]  verdict;

    always @(*) begin
        case (d_class)
            2'd1: verdict = 3'd1;
            2'd2: verdict = 3'd2;
            2'd3: verdict = 3'd3;
            default: verdict = head_late ? 3'd5 : (tag_ok ? 3'd0 : 3'd4);
        endcase
    end

    assign stage_move = stage_valid & out_room & block_ok & (~stage_last | last_ok);
    assign completing = stage_move & stage_last;
    assign gh_s_ready = (completing & bound) | drop_digest;
    assign j0_pop = (completing & d_record & bound) | drop_j0;
    // A frame is done once its digest is taken too, so that frames in flight also bound the subkey
    // and digest queues.
    assign frame_done = (completing & bound) | drop_digest;

    wire [4:0]  out_sa = bound ? d_sa : 5'd0;
    wire [8:0]  out_user = stage_last ? {out_sa, verdict, d_uplink} : {8'd0, f_uplink};
    wire [63:0] out_mask;

    generate
        for (q = 0; q < 8; q = q + 1) begin : g_mask
            assign out_mask[8 * q +: 8] = {8{stage_keep[q]}};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            key_hold <= 128'd0;
            discard <= 3'd0;
            digest_skip <= 4'd0;
            j0_skip <= 4'd0;
            commit_valid <= 1'b0;
            commit_ok <= 1'b0;
        end else begin
            if (stage_move & need_block) begin
                key_hold <= data_block;
            end
            discard <= discard - {2'd0, drop_block} + (completing ? {1'b0, d_extra} : 3'd0);
            digest_skip <= digest_skip - {3'd0, drop_digest} + {3'd0, completing & ~bound};
            j0_skip <= j0_skip - {3'd0, drop_j0} + {3'd0, completing & d_record & ~bound};
            commit_valid <= completing & d_record;
            commit_ok <= completing & bound & (verdict == 3'd0);
        end
    end

    // STATISTICS QUEUE
    wire        stat_empty;
    wire        stat_full;
    wire [25:0] stat_head;

    sync_fifo #(
        .WIDTH(26),
        .DEPTH(4),
        .ADDR_BITS(2)
    ) u_statistics (
        .clk(clk),
        .rst_n(rst_n),
        .push(completing),
        .push_data({verdict, d_uplink, d_sc_hit, d_sc, out_sa, d_encrypted, (d_class == CLASS_BOUND) ? d_octets[10:0] : 11'd0}),
        .pop(stat_valid & stat_ready),
        .head(stat_head),
        .empty(stat_empty),
        .full(stat_full),
        .count()
    );

    assign stat_room = ~stat_full;
    assign stat_valid = ~stat_empty;
    assign stat_verdict = stat_head[25:23];
    assign stat_uplink = stat_head[22];
    assign stat_sc_hit = stat_head[21];
    assign stat_sc = stat_head[20:17];
    assign stat_sa = stat_head[16:12];
    assign stat_encrypted = stat_head[11];
    assign stat_octets = stat_head[10:0];

    // OUTPUT PORT
    wire out_busy;

    axis_output u_output (
        .clk(clk),
        .rst_n(rst_n),
        .push(stage_move),
        .push_data((stage_data ^ key_word) & out_mask),
        .push_keep(stage_keep),
        .push_last(stage_last),
        .push_user(out_user),
        .room(out_room),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .busy(out_busy)
    );

    assign busy = stage_valid | closed | ~desc_empty | out_busy | (discard != 3'd0) | ~stat_empty
                | (in_index != 9'd0) | commit_valid | (digest_skip != 4'd0) | (j0_skip != 4'd0);

endmodule
