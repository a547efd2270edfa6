// Data plane of the MACsec ingress engine, from the ingress stream to the verdict on the egress stream.

module datapath #(
    parameter LANES = 3
) (
    input  wire                  clk_g0,
    input  wire                  clk_g3,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire [63:0]           s_axis_tdata,
    input  wire [7:0]            s_axis_tkeep,
    input  wire                  s_axis_tlast,
    input  wire                  s_axis_tuser,
    input  wire                  s_axis_tvalid,
    output wire                  s_axis_tready,
    output wire [63:0]           m_axis_tdata,
    output wire [7:0]            m_axis_tkeep,
    output wire                  m_axis_tlast,
    output wire [8:0]            m_axis_tuser,
    output wire                  m_axis_tvalid,
    input  wire                  m_axis_tready,

    output wire [LANES-1:0]      job_valid,
    input  wire [LANES-1:0]      job_ready,
    output wire [4:0]            job_sa,
    output wire                  job_aes256,
    output wire [95:0]           job_iv,
    output wire [32*LANES-1:0]   job_counter,
    input  wire [LANES-1:0]      ks_valid,
    output wire [LANES-1:0]      ks_ready,
    input  wire [128*LANES-1:0]  ks_data,
    input  wire [LANES-1:0]      lane_busy,

    output wire                  gh_in_valid,
    input  wire                  gh_in_ready,
    output wire [31:0]           gh_digit0,
    output wire [31:0]           gh_digit1,
    output wire [1:0]            gh_count,
    output wire                  gh_aad0,
    output wire                  gh_aad1,
    output wire                  gh_last,
    output wire [2:0]            gh_last_bytes,
    output wire                  gh_h_valid,
    input  wire                  gh_h_ready,
    output wire [127:0]          gh_h_data,
    output wire [1:0]            gh_h_lead,
    input  wire                  gh_s_valid,
    output wire                  gh_s_ready,
    input  wire [127:0]          gh_s_data,
    input  wire                  gh_busy,

    output wire                  sctm_ren,
    output wire                  sctm_wen,
    output wire [5:0]            sctm_addr,
    output wire [63:0]           sctm_din,
    input  wire [63:0]           sctm_dout,
    output wire                  hkm_ren,
    output wire                  hkm_wen,
    output wire [5:0]            hkm_addr,
    output wire [63:0]           hkm_din,
    input  wire [63:0]           hkm_dout,
    output wire                  pnm_ren,
    output wire                  pnm_wen,
    output wire [5:0]            pnm_addr,
    output wire [63:0]           pnm_din,
    input  wire [63:0]           pnm_dout,
    output wire                  eb_wen,
    output wire [7:0]            eb_waddr,
    output wire [63:0]           eb_din,
    output wire                  eb_ren,
    output wire [7:0]            eb_raddr,
    input  wire [63:0]           eb_dout,

    output wire [31:0]           sa_valid,
    input  wire                  sc_req,
    input  wire                  sc_we,
    input  wire [5:0]            sc_addr,
    input  wire [63:0]           sc_wdata,
    output wire                  sc_done,
    output wire [1:0]            sc_status,
    output wire [63:0]           sc_rdata,
    input  wire                  hk_req,
    input  wire                  hk_we,
    input  wire [5:0]            hk_addr,
    input  wire [63:0]           hk_wdata,
    output wire                  hk_done,
    output wire [1:0]            hk_status,
    output wire [63:0]           hk_rdata,
    input  wire                  pn_req,
    input  wire                  pn_we,
    input  wire [4:0]            pn_addr,
    input  wire [63:0]           pn_wdata,
    output wire                  pn_done,
    output wire [1:0]            pn_status,
    output wire [63:0]           pn_rdata,
    output wire                  stat_valid,
    input  wire                  stat_ready,
    output wire [2:0]            stat_verdict,
    output wire                  stat_uplink,
    output wire                  stat_sc_hit,
    output wire [3:0]            stat_sc,
    output wire [4:0]            stat_sa,
    output wire                  stat_encrypted,
    output wire [10:0]           stat_octets,
    input  wire                  quiesce,
    output wire                  idle,
    input  wire                  tables_cleared,
    input  wire                  ready_enable
);

    localparam FRAMES = 4;              // frames between the parser and the verdict
    localparam FRAME_BITS = 2;

    // INGRESS PORT
    wire        beat_valid;
    wire        beat_ready;
    wire [63:0] beat_data;
    wire [7:0]  beat_keep;
    wire        beat_last;
    wire        beat_user;
    wire        beat_empty;
    wire        input_busy;

    axis_input u_input (
        .clk(clk_g0),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .ready_enable(ready_enable),
        .quiesce(quiesce),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_data(beat_data),
        .beat_keep(beat_keep),
        .beat_last(beat_last),
        .beat_user(beat_user),
        .beat_empty(beat_empty),
        .busy(input_busy)
    );

    // PARSER
    wire [31:0] match_hi;
    wire [31:0] match_lo;
    wire        match_uplink;
    wire [1:0]  match_an;
    wire        match_keep_tail;
    wire        match_keep_hi;
    wire        match_implicit;
    wire [1:0]  explicit_an;
    wire        match_sc_hit;
    wire [3:0]  match_sc;
    wire        match_sa_hit;
    wire [4:0]  match_sa;
    wire        match_cipher;
    wire        explicit_sc_hit;
    wire [3:0]  explicit_sc;
    wire        explicit_sa_hit;
    wire [4:0]  explicit_sa;
    wire        explicit_cipher;
    wire        decide_valid;
    wire        decide_bound;
    wire [4:0]  decide_sa;
    wire        bind_valid;
    wire [4:0]  bind_sa;
    wire [3:0]  bind_sc;
    wire        bind_aes256;
    wire [95:0] bind_iv;
    wire [31:0] bind_pn;
    wire [7:0]  bind_blocks;
    wire        bind_full;
    wire [7:0]  blocks_now;
    wire        block_request;
    wire        close_valid;
    wire [7:0]  close_blocks;
    wire        live_decided;
    wire        live_pass;
    wire        live_s2;
    wire        live_decrypt;
    wire        live_uplink;
    wire [8:0]  live_safe;
    wire        desc_valid;
    wire [40:0] desc_data;
    wire        digit_valid;
    wire [31:0] digit0;
    wire [31:0] digit1;
    wire [1:0]  digit_count;
    wire        digit_aad0;
    wire        digit_aad1;
    wire        digit_last;
    wire [2:0]  digit_last_bytes;
    wire        digit_full;
    wire        digit_empty;
    wire        eb_write;
    wire [63:0] eb_data;
    wire        eb_full;
    wire        eb_empty;
    wire        frame_done;
    wire        parser_busy;

    ingress_parser #(
        .FRAMES(FRAMES),
        .FRAME_BITS(FRAME_BITS)
    ) u_parser (
        .clk(clk_g0),
        .rst_n(rst_n),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_data(beat_data),
        .beat_keep(beat_keep),
        .beat_last(beat_last),
        .beat_user(beat_user),
        .beat_empty(beat_empty),
        .eb_full(eb_full),
        .digit_full(digit_full),
        .bind_full(bind_full),
        .frame_done(frame_done),
        .match_hi(match_hi),
        .match_lo(match_lo),
        .match_uplink(match_uplink),
        .match_an(match_an),
        .match_keep_tail(match_keep_tail),
        .match_keep_hi(match_keep_hi),
        .match_implicit(match_implicit),
        .explicit_an(explicit_an),
        .match_sc_hit(match_sc_hit),
        .match_sc(match_sc),
        .match_sa_hit(match_sa_hit),
        .match_sa(match_sa),
        .match_cipher(match_cipher),
        .explicit_sc_hit(explicit_sc_hit),
        .explicit_sc(explicit_sc),
        .explicit_sa_hit(explicit_sa_hit),
        .explicit_sa(explicit_sa),
        .explicit_cipher(explicit_cipher),
        .sa_valid(sa_valid),
        .decide_valid(decide_valid),
        .decide_bound(decide_bound),
        .decide_sa(decide_sa),
        .bind_valid(bind_valid),
        .bind_sa(bind_sa),
        .bind_sc(bind_sc),
        .bind_aes256(bind_aes256),
        .bind_iv(bind_iv),
        .bind_pn(bind_pn),
        .bind_blocks(bind_blocks),
        .blocks_now(blocks_now),
        .block_request(block_request),
        .close_valid(close_valid),
        .close_blocks(close_blocks),
        .live_decided(live_decided),
        .live_pass(live_pass),
        .live_s2(live_s2),
        .live_decrypt(live_decrypt),
        .live_uplink(live_uplink),
        .live_safe(live_safe),
        .desc_valid(desc_valid),
        .desc_data(desc_data),
        .digit_valid(digit_valid),
        .digit0(digit0),
        .digit1(digit1),
        .digit_count(digit_count),
        .digit_aad0(digit_aad0),
        .digit_aad1(digit_aad1),
        .digit_last(digit_last),
        .digit_last_bytes(digit_last_bytes),
        .eb_write(eb_write),
        .eb_data(eb_data),
        .busy(parser_busy)
    );

    // The record queue and the attribute read take the binding one cycle late, since only the
    // scheduler and the hash subkey need it in its own cycle. The fields are read only with
    // bound_valid, so they load in every cycle and keep the binding off their enables.
    reg         bound_valid;
    reg  [4:0]  bound_sa;
    reg  [3:0]  bound_sc;
    reg  [31:0] bound_pn;

    always @(posedge clk_g0 or negedge rst_n) begin
        if (!rst_n) begin
            bound_valid <= 1'b0;
            bound_sa <= 5'd0;
            bound_sc <= 4'd0;
            bound_pn <= 32'd0;
        end else begin
            bound_valid <= bind_valid;
            bound_sa <= bind_sa;
            bound_sc <= bind_sc;
            bound_pn <= bind_pn;
        end
    end

    // LOOKUP
    wire        attr_valid;
    wire [31:0] attr_window;
    wire        attr_protect;
    wire        lookup_busy;

    sa_lookup #(
        .FRAMES(FRAMES),
        .FRAME_BITS(FRAME_BITS)
    ) u_lookup (
        .clk(clk_g0),
        .rst_n(rst_n),
        .match_hi(match_hi),
        .match_lo(match_lo),
        .match_uplink(match_uplink),
        .match_an(match_an),
        .match_keep_tail(match_keep_tail),
        .match_keep_hi(match_keep_hi),
        .match_implicit(match_implicit),
        .explicit_an(explicit_an),
        .match_sc_hit(match_sc_hit),
        .match_sc(match_sc),
        .match_sa_hit(match_sa_hit),
        .match_sa(match_sa),
        .match_cipher(match_cipher),
        .explicit_sc_hit(explicit_sc_hit),
        .explicit_sc(explicit_sc),
        .explicit_sa_hit(explicit_sa_hit),
        .explicit_sa(explicit_sa),
        .explicit_cipher(explicit_cipher),
        .sa_valid(sa_valid),
        .decide_valid(decide_valid),
        .decide_bound(decide_bound),
        .decide_sa(decide_sa),
        .gh_h_valid(gh_h_valid),
        .gh_h_ready(gh_h_ready),
        .gh_h_data(gh_h_data),
        .gh_h_lead(gh_h_lead),
        .bind_valid(bound_valid),
        .bind_sc(bound_sc),
        .attr_valid(attr_valid),
        .attr_window(attr_window),
        .attr_protect(attr_protect),
        .frame_done(frame_done),
        .tables_cleared(tables_cleared),
        .sctm_ren(sctm_ren),
        .sctm_wen(sctm_wen),
        .sctm_addr(sctm_addr),
        .sctm_din(sctm_din),
        .sctm_dout(sctm_dout),
        .hkm_ren(hkm_ren),
        .hkm_wen(hkm_wen),
        .hkm_addr(hkm_addr),
        .hkm_din(hkm_din),
        .hkm_dout(hkm_dout),
        .sc_req(sc_req),
        .sc_we(sc_we),
        .sc_addr(sc_addr),
        .sc_wdata(sc_wdata),
        .sc_done(sc_done),
        .sc_status(sc_status),
        .sc_rdata(sc_rdata),
        .hk_req(hk_req),
        .hk_we(hk_we),
        .hk_addr(hk_addr),
        .hk_wdata(hk_wdata),
        .hk_done(hk_done),
        .hk_status(hk_status),
        .hk_rdata(hk_rdata),
        .busy(lookup_busy)
    );

    // REPLAY AND COMMIT
    wire head_ready;
    wire head_late;
    wire commit_valid;
    wire commit_ok;
    wire replay_busy;

    replay_commit #(
        .FRAMES(FRAMES),
        .FRAME_BITS(FRAME_BITS)
    ) u_replay (
        .clk(clk_g0),
        .rst_n(rst_n),
        .bind_valid(bound_valid),
        .bind_sa(bound_sa),
        .bind_pn(bound_pn),
        .attr_valid(attr_valid),
        .attr_window(attr_window),
        .attr_protect(attr_protect),
        .head_ready(head_ready),
        .head_late(head_late),
        .commit_valid(commit_valid),
        .commit_ok(commit_ok),
        .pnm_ren(pnm_ren),
        .pnm_wen(pnm_wen),
        .pnm_addr(pnm_addr),
        .pnm_din(pnm_din),
        .pnm_dout(pnm_dout),
        .pn_req(pn_req),
        .pn_we(pn_we),
        .pn_addr(pn_addr),
        .pn_wdata(pn_wdata),
        .pn_done(pn_done),
        .pn_status(pn_status),
        .pn_rdata(pn_rdata),
        .busy(replay_busy)
    );

    // GHASH DIGITS
    // A two-entry queue whose free slot loads the parser's digits in every cycle, so that the late
    // push only moves the write pointer and never enables the 72-bit slot registers.
    reg  [71:0] digit_slot [0:1];
    reg  [1:0]  digit_write;
    reg  [1:0]  digit_read;
    reg         digits_full;

    wire [71:0] digit_head = digit_slot[digit_read[0]];
    wire        digit_pop = gh_in_valid & gh_in_ready;
    wire [1:0]  digit_write_next = digit_write + {1'b0, digit_valid};
    wire [1:0]  digit_read_next = digit_read + {1'b0, digit_pop};

    assign digit_empty = (digit_write == digit_read);
    assign digit_full = digits_full;

    always @(posedge clk_g3 or negedge rst_n) begin
        if (!rst_n) begin
            digit_write <= 2'd0;
            digit_read <= 2'd0;
            digits_full <= 1'b0;
        end else begin
            digit_write <= digit_write_next;
            digit_read <= digit_read_next;
            digits_full <= (digit_write_next == {~digit_read_next[1], digit_read_next[0]});
        end
    end

    always @(posedge clk_g3) begin
        if (!digit_full) begin
            digit_slot[digit_write[0]] <= {digit0, digit1, digit_count, digit_aad0, digit_aad1, digit_last, digit_last_bytes};
        end
    end

    always @(posedge clk_g3) begin
        if (rst_n) begin
            assert (!(digit_valid && digit_full));
        end
    end

    assign gh_in_valid = ~digit_empty;
    assign gh_digit0 = digit_head[71:40];
    assign gh_digit1 = digit_head[39:8];
    assign gh_count = digit_head[7:6];
    assign gh_aad0 = digit_head[5];
    assign gh_aad1 = digit_head[4];
    assign gh_last = digit_head[3];
    assign gh_last_bytes = digit_head[2:0];

    // KEYSTREAM
    wire         data_valid;
    wire [127:0] data_block;
    wire         data_pop;
    wire         j0_valid;
    wire [127:0] j0_block;
    wire         j0_pop;
    wire         scheduler_busy;

    keystream_scheduler #(
        .LANES(LANES),
        .FRAMES(FRAMES),
        .FRAME_BITS(FRAME_BITS)
    ) u_scheduler (
        .clk(clk_g3),
        .rst_n(rst_n),
        .bind_valid(bind_valid),
        .bind_sa(bind_sa),
        .bind_aes256(bind_aes256),
        .bind_iv(bind_iv),
        .bind_blocks(bind_blocks),
        .bind_full(bind_full),
        .blocks_now(blocks_now),
        .block_request(block_request),
        .close_valid(close_valid),
        .close_blocks(close_blocks),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_sa(job_sa),
        .job_aes256(job_aes256),
        .job_iv(job_iv),
        .job_counter(job_counter),
        .ks_valid(ks_valid),
        .ks_ready(ks_ready),
        .ks_data(ks_data),
        .data_valid(data_valid),
        .data_block(data_block),
        .data_pop(data_pop),
        .j0_valid(j0_valid),
        .j0_block(j0_block),
        .j0_pop(j0_pop),
        .busy(scheduler_busy)
    );

    // ELASTIC BUFFER
    wire        buffer_valid;
    wire [63:0] buffer_data;
    wire        buffer_pop;

    elastic_buffer u_buffer (
        .clk(clk_g3),
        .rst_n(rst_n),
        .write_valid(eb_write),
        .write_data(eb_data),
        .full(eb_full),
        .beat_valid(buffer_valid),
        .beat_data(buffer_data),
        .beat_pop(buffer_pop),
        .eb_wen(eb_wen),
        .eb_waddr(eb_waddr),
        .eb_din(eb_din),
        .eb_ren(eb_ren),
        .eb_raddr(eb_raddr),
        .eb_dout(eb_dout),
        .empty(eb_empty)
    );

    // EGRESS
    wire egress_busy;

    egress #(
        .FRAMES(FRAMES),
        .FRAME_BITS(FRAME_BITS)
    ) u_egress (
        .clk(clk_g3),
        .rst_n(rst_n),
        .desc_valid(desc_valid),
        .desc_data(desc_data),
        .live_decided(live_decided),
        .live_pass(live_pass),
        .live_s2(live_s2),
        .live_decrypt(live_decrypt),
        .live_uplink(live_uplink),
        .live_safe(live_safe),
        .beat_valid(buffer_valid),
        .beat_data(buffer_data),
        .beat_pop(buffer_pop),
        .data_valid(data_valid),
        .data_block(data_block),
        .data_pop(data_pop),
        .j0_valid(j0_valid),
        .j0_block(j0_block),
        .j0_pop(j0_pop),
        .gh_s_valid(gh_s_valid),
        .gh_s_data(gh_s_data),
        .gh_s_ready(gh_s_ready),
        .head_ready(head_ready),
        .head_late(head_late),
        .commit_valid(commit_valid),
        .commit_ok(commit_ok),
        .stat_valid(stat_valid),
        .stat_ready(stat_ready),
        .stat_verdict(stat_verdict),
        .stat_uplink(stat_uplink),
        .stat_sc_hit(stat_sc_hit),
        .stat_sc(stat_sc),
        .stat_sa(stat_sa),
        .stat_encrypted(stat_encrypted),
        .stat_octets(stat_octets),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .frame_done(frame_done),
        .busy(egress_busy)
    );

    // IDLE
    // Reported only under quiesce, once no frame, keystream, digit or commit is left anywhere.
    reg idle_state;

    always @(posedge clk_g0 or negedge rst_n) begin
        if (!rst_n) begin
            idle_state <= 1'b0;
        end else begin
            idle_state <= quiesce & ~input_busy & ~parser_busy & ~lookup_busy & ~replay_busy
                        & ~scheduler_busy & ~egress_busy & eb_empty & digit_empty
                        & (lane_busy == {LANES{1'b0}}) & ~gh_busy;
        end
    end

    assign idle = idle_state;

endmodule
