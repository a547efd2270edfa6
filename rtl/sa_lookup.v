// SC and SA lookup in registers, the SC table and hash subkey macro ports, and their host rules.

module sa_lookup #(
    parameter FRAMES = 4,
    parameter FRAME_BITS = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [31:0]  match_hi,
    input  wire [31:0]  match_lo,
    input  wire         match_uplink,
    input  wire [1:0]   match_an,
    input  wire         match_keep_tail,
    input  wire         match_keep_hi,
    input  wire         match_implicit,
    input  wire [1:0]   explicit_an,
    output wire         match_sc_hit,
    output wire [3:0]   match_sc,
    output wire         match_sa_hit,
    output wire [4:0]   match_sa,
    output wire         match_cipher,
    output wire         explicit_sc_hit,
    output wire [3:0]   explicit_sc,
    output wire         explicit_sa_hit,
    output wire [4:0]   explicit_sa,
    output wire         explicit_cipher,
    output wire [31:0]  sa_valid,

    input  wire         decide_valid,
    input  wire         decide_bound,
    input  wire [4:0]   decide_sa,
    output wire         gh_h_valid,
    input  wire         gh_h_ready,
    output wire [127:0] gh_h_data,
    output reg  [1:0]   gh_h_lead,

    input  wire         bind_valid,
    input  wire [3:0]   bind_sc,
    output wire         attr_valid,
    output wire [31:0]  attr_window,
    output wire         attr_protect,

    input  wire         frame_done,
    input  wire         tables_cleared,

    output reg          sctm_ren,
    output reg          sctm_wen,
    output reg  [5:0]   sctm_addr,
    output reg  [63:0]  sctm_din,
    input  wire [63:0]  sctm_dout,
    output reg          hkm_ren,
    output reg          hkm_wen,
    output wire [5:0]   hkm_addr,
    output reg  [63:0]  hkm_din,
    input  wire [63:0]  hkm_dout,

    input  wire         sc_req,
    input  wire         sc_we,
    input  wire [5:0]   sc_addr,
    input  wire [63:0]  sc_wdata,
    output reg          sc_done,
    output reg  [1:0]   sc_status,
    output wire [63:0]  sc_rdata,
    input  wire         hk_req,
    input  wire         hk_we,
    input  wire [5:0]   hk_addr,
    input  wire [63:0]  hk_wdata,
    output reg          hk_done,
    output reg  [1:0]   hk_status,
    output wire [63:0]  hk_rdata,

    output wire         busy
);

    localparam OK = 2'd0;
    localparam REFUSED = 2'd1;

    // SC REGISTERS
    reg [63:0] sci [0:15];
    reg [15:0] sc_valid;
    reg [15:0] sc_uplink;
    reg [15:0] sc_cipher;
    reg [1:0]  sa_an [0:31];
    reg [31:0] sa_enabled;
    reg [15:0] hi_hit;                  // valid, uplink and upper SCI half matched on beat 2
    reg [15:0] high_hit;                // upper SCI half alone matched on beat 2
    reg [15:0] tail_hit;                // SCI bytes 0 and 1 matched by frame bytes 6 and 7 on beat 0
    reg [31:0] frame_part;              // frame bytes behind the part-matches, from beat 0 or 2

    assign sa_valid = sa_enabled;

    // MATCH
    // Two matches share the comparators. The early one takes the implicit SCI on beat 1 and the upper
    // half of an explicit SCI on beat 2. The explicit one completes an explicit SCI on beat 3 from the
    // registered upper-half hits and the frame's own AN, so that the binding, the latest signal of
    // the cycle, goes through no beat select. The implicit and explicit forms have comparators of
    // their own, and the beat selects between their hits, because a select in front of the
    // comparators drives every one of them.
    reg [15:0] hit;
    reg [15:0] hit_now;
    reg [15:0] implicit_high;
    reg [15:0] explicit_high;
    reg [15:0] low_hit;
    reg [15:0] implicit_low;
    reg [15:0] slot0;
    reg [15:0] slot1;
    reg [15:0] first_hit;
    reg [15:0] explicit_hit;
    reg [15:0] explicit_slot0;
    reg [15:0] explicit_slot1;
    reg [15:0] first_explicit;
    reg        hit_below;
    reg        explicit_below;
    integer    k;

    always @(*) begin
        hit_below = 1'b0;
        explicit_below = 1'b0;
        for (k = 0; k < 16; k = k + 1) begin
            implicit_high[k] = tail_hit[k] & (match_lo[31:16] == sci[k][47:32]);
            explicit_high[k] = (match_hi == sci[k][63:32]);
            hit_now[k] = sc_valid[k] & (sc_uplink[k] == match_uplink) & (match_implicit ? implicit_high[k] : explicit_high[k]);
            low_hit[k] = (match_lo == sci[k][31:0]);
            implicit_low[k] = (match_lo[15:0] == sci[k][31:16]) & (sci[k][15:0] == 16'h0001);
            hit[k] = hit_now[k] & (match_implicit ? implicit_low[k] : low_hit[k]);
            slot0[k] = sa_enabled[2 * k] & (sa_an[2 * k] == match_an);
            slot1[k] = sa_enabled[2 * k + 1] & (sa_an[2 * k + 1] == match_an);
            first_hit[k] = hit[k] & ~hit_below;
            hit_below = hit_below | hit[k];

            explicit_hit[k] = hi_hit[k] & low_hit[k];
            explicit_slot0[k] = sa_enabled[2 * k] & (sa_an[2 * k] == explicit_an);
            explicit_slot1[k] = sa_enabled[2 * k + 1] & (sa_an[2 * k + 1] == explicit_an);
            first_explicit[k] = explicit_hit[k] & ~explicit_below;
            explicit_below = explicit_below | explicit_hit[k];
        end
    end

    function [3:0] encode16;
        input [15:0] one_hot;
        integer i;
        begin
            encode16 = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                encode16 = encode16 | (one_hot[i] ? i[3:0] : 4'd0);
            end
        end
    endfunction

    wire first_slot0 = |(first_hit & slot0);
    wire first_slot1 = |(first_hit & slot1);
    wire explicit_first_slot0 = |(first_explicit & explicit_slot0);
    wire explicit_first_slot1 = |(first_explicit & explicit_slot1);

    assign match_sc_hit = |hit;
    assign match_sc = encode16(first_hit);
    assign match_sa_hit = first_slot0 | first_slot1;
    assign match_sa = {match_sc, ~first_slot0};
    assign match_cipher = |(first_hit & sc_cipher);
    assign explicit_sc_hit = |explicit_hit;
    assign explicit_sc = encode16(first_explicit);
    assign explicit_sa_hit = explicit_first_slot0 | explicit_first_slot1;
    assign explicit_sa = {explicit_sc, ~explicit_first_slot0};
    assign explicit_cipher = |(first_explicit & sc_cipher);

    // HOST REQUEST DECODE
    wire [3:0] host_sc = sc_addr[5:2];
    wire [1:0] host_word = sc_addr[1:0];

    // Bits the SC table does not define are stored as zero, so they read back as zero.
    reg  [63:0] word_mask;

    always @(*) begin
        case (host_word)
            2'd0: word_mask = 64'hFFFF_FFFF_FFFF_FFFF;
            2'd1: word_mask = 64'hFFFF_FFFF_0000_000F;
            default: word_mask = 64'h0000_0000_0000_0007;
        endcase
    end
    wire [4:0] host_slot = {host_sc, host_word[0]};
    wire [4:0] host_other = {host_sc, ~host_word[0]};
    wire       new_valid = sc_wdata[0];
    wire [1:0] new_an = sc_wdata[2:1];
    wire       both_invalid = ~sa_enabled[{host_sc, 1'b0}] & ~sa_enabled[{host_sc, 1'b1}];
    wire       slot_valid = sa_enabled[host_slot];
    wire       an_taken = sa_enabled[host_other] & (sa_an[host_other] == new_an);
    wire       word_refused = host_word[1] ? (new_valid & (slot_valid | an_taken)) : ~both_invalid;
    wire       retire = host_word[1] & ~new_valid & slot_valid;

    localparam SC_IDLE = 3'd0;
    localparam SC_READ = 3'd1;
    localparam SC_WRITE = 3'd2;
    localparam SC_DRAIN = 3'd3;
    localparam SC_GUARD = 3'd4;

    reg  [2:0] sc_state;
    reg        sc_retire;
    reg  [7:0] decided;
    reg  [7:0] completed;
    reg  [7:0] drain_target;
    reg        attr_pending;
    reg  [3:0] attr_sc;
    reg  [2:0] attr_stage;
    reg  [2:0] host_stage;
    reg  [63:0] sc_capture;

    wire sc_start = (sc_state == SC_IDLE) & sc_req;
    wire sc_accept_write = sc_start & sc_we & ~word_refused;
    wire attr_issue = attr_pending;
    wire host_read_issue = (sc_state == SC_READ) & ~attr_issue & (host_stage == 3'd0);
    wire host_write_issue = (sc_state == SC_WRITE) & ~attr_issue;

    // PART-MATCH UPKEEP
    // A write to word 0 or 1 of an SC redoes that SC's part-matches against the written word, so that
    // a frame whose SCI beats straddle the write is matched against one state of the table. The match
    // takes only the registers, which keeps the written word off the binding path.
    wire        sci_write = sc_accept_write & (host_word == 2'd0);
    wire        attr_write = sc_accept_write & (host_word == 2'd1);
    wire [31:0] part_now = (match_keep_tail | match_keep_hi) ? match_hi : frame_part;
    wire        tail_written = (part_now[15:0] == sc_wdata[63:48]);
    wire        high_written = (part_now == sc_wdata[63:32]);
    reg  [15:0] sci_written;
    reg  [15:0] sc_written;
    reg  [15:0] tail_next;
    reg  [15:0] high_next;
    reg  [15:0] hi_next;
    reg         valid_next;
    reg         uplink_next;
    integer     m;

    always @(*) begin
        for (m = 0; m < 16; m = m + 1) begin
            sci_written[m] = sci_write & (host_sc == m[3:0]);
            sc_written[m] = (sci_write | attr_write) & (host_sc == m[3:0]);
            tail_next[m] = sci_written[m] ? tail_written : (match_hi[15:0] == sci[m][63:48]);
            high_next[m] = sci_written[m] ? high_written : (match_keep_hi ? explicit_high[m] : high_hit[m]);
            valid_next = attr_write ? sc_wdata[0] : sc_valid[m];
            uplink_next = attr_write ? sc_wdata[1] : sc_uplink[m];
            hi_next[m] = sc_written[m] ? (high_next[m] & valid_next & (uplink_next == match_uplink)) : hit_now[m];
        end
    end

    // A retire clears the valid bit at once and then waits for every frame decided so far.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sc_state <= SC_IDLE;
            sc_retire <= 1'b0;
            sc_done <= 1'b0;
            sc_status <= OK;
            decided <= 8'd0;
            completed <= 8'd0;
            drain_target <= 8'd0;
            host_stage <= 3'd0;
        end else begin
            sc_done <= 1'b0;
            host_stage <= {host_stage[1:0], host_read_issue};
            if (decide_valid) begin
                decided <= decided + 8'd1;
            end
            if (frame_done) begin
                completed <= completed + 8'd1;
            end
            case (sc_state)
                SC_IDLE: begin
                    if (sc_start) begin
                        if (~sc_we) begin
                            sc_state <= SC_READ;
                        end else if (word_refused) begin
                            sc_done <= 1'b1;
                            sc_status <= REFUSED;
                            sc_state <= SC_GUARD;
                        end else begin
                            sc_retire <= retire;
                            drain_target <= decided + {7'd0, decide_valid};
                            sc_state <= SC_WRITE;
                        end
                    end
                end
                SC_READ: begin
                    if (host_stage[1]) begin
                        sc_done <= 1'b1;
                        sc_status <= OK;
                        sc_state <= SC_GUARD;
                    end
                end
                SC_WRITE: begin
                    if (host_write_issue) begin
                        sc_state <= sc_retire ? SC_DRAIN : SC_GUARD;
                        sc_done <= ~sc_retire;
                        sc_status <= OK;
                    end
                end
                SC_DRAIN: begin
                    if (completed == drain_target) begin
                        sc_done <= 1'b1;
                        sc_state <= SC_GUARD;
                    end
                end
                default: begin
                    sc_state <= SC_IDLE;
                end
            endcase
        end
    end

    // Register copy of the table, updated when a write is accepted.
    integer j;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (j = 0; j < 16; j = j + 1) begin
                sci[j] <= 64'd0;
            end
            for (j = 0; j < 32; j = j + 1) begin
                sa_an[j] <= 2'd0;
            end
            sc_valid <= 16'd0;
            sc_uplink <= 16'd0;
            sc_cipher <= 16'd0;
            sa_enabled <= 32'd0;
            hi_hit <= 16'd0;
            high_hit <= 16'd0;
            tail_hit <= 16'd0;
            frame_part <= 32'd0;
        end else if (tables_cleared) begin
            for (j = 0; j < 16; j = j + 1) begin
                sci[j] <= 64'd0;
            end
            for (j = 0; j < 32; j = j + 1) begin
                sa_an[j] <= 2'd0;
            end
            sc_valid <= 16'd0;
            sc_uplink <= 16'd0;
            sc_cipher <= 16'd0;
            sa_enabled <= 32'd0;
            hi_hit <= 16'd0;
            high_hit <= 16'd0;
            tail_hit <= 16'd0;
        end else begin
            frame_part <= part_now;
            for (j = 0; j < 16; j = j + 1) begin
                if (match_keep_tail | sci_written[j]) begin
                    tail_hit[j] <= tail_next[j];
                end
                if (match_keep_hi | sci_written[j]) begin
                    high_hit[j] <= high_next[j];
                end
                if (match_keep_hi | sc_written[j]) begin
                    hi_hit[j] <= hi_next[j];
                end
            end
            if (sc_accept_write) begin
                case (host_word)
                    2'd0: begin
                        sci[host_sc] <= sc_wdata;
                    end
                    2'd1: begin
                        sc_valid[host_sc] <= sc_wdata[0];
                        sc_uplink[host_sc] <= sc_wdata[1];
                        sc_cipher[host_sc] <= sc_wdata[2];
                    end
                    default: begin
                        sa_enabled[host_slot] <= new_valid;
                        sa_an[host_slot] <= new_an;
                    end
                endcase
            end
        end
    end

    // SC TABLE PORT
    // Attribute reads of bound frames come first, host accesses take the free cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            attr_pending <= 1'b0;
            attr_sc <= 4'd0;
            attr_stage <= 3'd0;
        end else begin
            attr_stage <= {attr_stage[1:0], attr_issue};
            if (bind_valid) begin
                attr_pending <= 1'b1;
                attr_sc <= bind_sc;
            end else if (attr_issue) begin
                attr_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sctm_ren <= 1'b0;
            sctm_wen <= 1'b0;
            sctm_addr <= 6'd0;
            sctm_din <= 64'd0;
        end else begin
            sctm_ren <= attr_issue | host_read_issue;
            sctm_wen <= host_write_issue;
            if (attr_issue) begin
                sctm_addr <= {attr_sc, 2'd1};
            end else if (host_read_issue | host_write_issue) begin
                sctm_addr <= sc_addr;
                sctm_din <= sc_wdata & word_mask;
            end
        end
    end

    always @(posedge clk) begin
        sc_capture <= sctm_dout;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(bind_valid && attr_pending && !attr_issue));
        end
    end

    // Read data is valid for the one cycle of sc_done, straight from the capture register.
    assign sc_rdata = sc_capture;
    assign attr_valid = attr_stage[2];
    assign attr_window = sc_capture[63:32];
    assign attr_protect = sc_capture[3];

    // HASH SUBKEY
    // Every frame gets one subkey in frame order, zero when unauthenticated. A bound decision that
    // finds the port free addresses the macro in its own cycle, as the last choice for the address.
    // Others wait a cycle in the held stage and then the queue.
    localparam H_EMPTY = 3'd0;
    localparam H_READ_HI = 3'd1;
    localparam H_READ_LO = 3'd2;
    localparam H_CAPTURE = 3'd3;
    localparam H_FULL = 3'd4;

    reg  [2:0]  h_phase;
    reg  [4:0]  h_sa;
    reg         h_zero;
    reg  [31:0] h_second;               // subkey bytes 4 to 7
    reg  [63:0] hk_capture;
    reg         held_valid;
    reg         held_bound;
    reg  [4:0]  held_sa;

    wire        queue_empty;
    wire [5:0]  queue_head;
    wire        h_taken = gh_h_valid & gh_h_ready;
    wire        h_free = (h_phase == H_EMPTY) | h_taken;
    wire        decide_direct = decide_valid & h_free & queue_empty & ~held_valid;
    wire        decide_read = decide_direct & decide_bound;
    wire        held_direct = held_valid & h_free & queue_empty;
    wire        decide_queue = held_valid & ~held_direct;
    wire        queue_pop = h_free & ~queue_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_bound <= 1'b0;
            held_sa <= 5'd0;
        end else begin
            held_valid <= decide_valid & ~decide_direct;
            held_bound <= decide_bound;
            held_sa <= decide_sa;
        end
    end

    wire        start_other = (held_direct & held_bound) | (queue_pop & ~queue_head[5]);
    wire        start_read = decide_read | start_other;
    wire [4:0]  other_sa = held_direct ? held_sa : queue_head[4:0];
    wire        start_zero = (decide_direct & ~decide_bound) | (held_direct & ~held_bound)
                           | (queue_pop & queue_head[5]);

    sync_fifo #(
        .WIDTH(6),
        .DEPTH(FRAMES),
        .ADDR_BITS(FRAME_BITS)
    ) u_subkey_queue (
        .clk(clk),
        .rst_n(rst_n),
        .push(decide_queue),
        .push_data({~held_bound, held_sa}),
        .pop(queue_pop),
        .head(queue_head),
        .empty(queue_empty),
        .full(),
        .count()
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_phase <= H_EMPTY;
            h_zero <= 1'b0;
        end else if (start_read) begin
            h_phase <= H_READ_HI;
            h_zero <= 1'b0;
        end else if (start_zero) begin
            h_phase <= H_FULL;
            h_zero <= 1'b1;
        end else begin
            case (h_phase)
                H_READ_HI: h_phase <= H_READ_LO;
                H_READ_LO: h_phase <= H_CAPTURE;
                H_CAPTURE: h_phase <= H_FULL;
                H_FULL: h_phase <= h_taken ? H_EMPTY : H_FULL;
                default: h_phase <= H_EMPTY;
            endcase
        end
    end

    // The SA loads with every direct decision, bound or not, to keep the match off its enable.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_sa <= 5'd0;
        end else if (decide_direct) begin
            h_sa <= decide_sa;
        end else if (start_other) begin
            h_sa <= other_sa;
        end
    end

    always @(posedge clk) begin
        hk_capture <= hkm_dout;
        if (h_phase == H_CAPTURE) begin
            h_second <= hk_capture[31:0];
        end
    end

    // FIRST SUBKEY DIGIT
    // Flops mirror subkey bytes 0 to 3 of every SA, written in the cycle the macro takes the word, so
    // that GHASH can start on an SA that is known only three cycles before its first multiply.
    reg  [31:0] subkey_first [0:31];

    always @(posedge clk) begin
        if (hkm_wen & ~hkm_addr[0]) begin
            subkey_first[hkm_addr[5:1]] <= hkm_din[63:32];
        end
    end

    // GHASH sees the subkey digit by digit as it is read: bytes 0 to 3 from the read's first cycle,
    // bytes 4 to 7 with the first word's capture, and all of it in H_FULL.
    wire [31:0] h_first = subkey_first[h_sa];
    wire [31:0] h_second_now = (h_phase == H_CAPTURE) ? hk_capture[31:0] : h_second;

    assign gh_h_valid = (h_phase == H_FULL);
    assign gh_h_data = h_zero ? 128'd0 : {h_first, h_second_now, hk_capture};

    always @(*) begin
        case (h_phase)
            H_READ_HI: gh_h_lead = 2'd1;
            H_READ_LO: gh_h_lead = 2'd2;
            H_CAPTURE: gh_h_lead = 2'd3;
            default: gh_h_lead = 2'd0;
        endcase
    end

    // Host writes of hash subkeys take the port in cycles without a subkey read.
    reg        hk_pending;
    wire       hk_start = hk_req & ~hk_pending & ~hk_done;
    wire       read_low = (h_phase == H_READ_HI);
    wire       hk_write_ready = hk_pending & ~start_other & ~read_low;
    wire       hk_write_issue = hk_write_ready & ~decide_direct;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hk_pending <= 1'b0;
            hk_done <= 1'b0;
            hk_status <= OK;
        end else begin
            hk_done <= 1'b0;
            if (hk_start & ~hk_we) begin
                hk_done <= 1'b1;
                hk_status <= REFUSED;
            end else if (hk_start) begin
                hk_pending <= 1'b1;
            end else if (hk_write_issue) begin
                hk_pending <= 1'b0;
                hk_done <= 1'b1;
                hk_status <= OK;
            end
        end
    end

    // Whether a cycle is free for the host write depends on registers that a core reset clears at
    // once, so the write address and data registers load from the host fields alone, and the write
    // enable picks the write address. A reset at an edge then writes the whole word or nothing.
    reg [5:0] hk_read_address;
    reg [5:0] hk_write_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            hkm_ren <= 1'b0;
            hkm_wen <= 1'b0;
            hk_read_address <= 6'd0;
        end else begin
            hkm_ren <= start_read | read_low;
            hkm_wen <= hk_write_issue;
            if (decide_direct) begin
                hk_read_address <= {decide_sa, 1'b0};
            end else if (start_other) begin
                hk_read_address <= {other_sa, 1'b0};
            end else if (read_low) begin
                hk_read_address <= {h_sa, 1'b1};
            end
        end
        hk_write_address <= hk_addr;
        hkm_din <= hk_wdata;
    end

    assign hkm_addr = hkm_wen ? hk_write_address : hk_read_address;

    assign hk_rdata = 64'd0;
    assign busy = (sc_state != SC_IDLE) | attr_pending | (attr_stage != 3'd0) | hk_pending
                | (h_phase != H_EMPTY) | ~queue_empty | held_valid;

endmodule
