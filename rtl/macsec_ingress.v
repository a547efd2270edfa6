// MACsec ingress engine that validates and decrypts 802.1AE frames from both uplinks.

module macsec_ingress #(
    parameter LANES = 3
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_clk0,
    input  wire        scan_clk1,
    input  wire        scan_clk2,
    input  wire        scan_clk3,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,

    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [8:0]  m_axis_tuser,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    input  wire [15:0] ring_in_data,
    input  wire        ring_in_valid,
    output wire [15:0] ring_out_data,
    output wire        ring_out_valid
);

    localparam MACROS = 2 * LANES + 7;
    localparam M_SC = 2 * LANES;
    localparam M_HK = 2 * LANES + 1;
    localparam M_PN = 2 * LANES + 2;
    localparam M_CNT_SC = 2 * LANES + 3;
    localparam M_CNT_SA = 2 * LANES + 4;
    localparam M_EB_HI = 2 * LANES + 5;
    localparam M_EB_LO = 2 * LANES + 6;

    // CLOCKS
    // Group 0: parser, lookup, commit and the SC, hash-key and PN tables. Group 1: lane 0, the ring node,
    // register access, statistics with its counters, and memory BIST. Group 2: the other lanes and GHASH.
    // Group 3: scheduler, egress and elastic buffer. This keeps every group under 35% of the scan flops.
    wire clk_g0;
    wire clk_g1;
    wire clk_g2;
    wire clk_g3;
    wire clk_ring;

    clock_mux u_clock_mux_g0 (
        .func_clk(core_clk),
        .test_clk(scan_clk0),
        .test_mode(test_mode),
        .clk(clk_g0)
    );

    clock_mux u_clock_mux_g1 (
        .func_clk(core_clk),
        .test_clk(scan_clk1),
        .test_mode(test_mode),
        .clk(clk_g1)
    );

    clock_mux u_clock_mux_g2 (
        .func_clk(core_clk),
        .test_clk(scan_clk2),
        .test_mode(test_mode),
        .clk(clk_g2)
    );

    clock_mux u_clock_mux_g3 (
        .func_clk(core_clk),
        .test_clk(scan_clk3),
        .test_mode(test_mode),
        .clk(clk_g3)
    );

    // The ring logic shifts with group 1 in test modes, beside the core side of its bridge.
    clock_mux u_clock_mux_ring (
        .func_clk(ring_clk),
        .test_clk(scan_clk1),
        .test_mode(test_mode),
        .clk(clk_ring)
    );

    // RESETS
    wire core_sync_rst_n;
    wire ring_sync_rst_n;

    reset_sync u_core_reset_sync (
        .clk(clk_g0),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .sync_rst_n(core_sync_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk(clk_ring),
        .rst_n(ring_rst_n),
        .test_mode(test_mode),
        .sync_rst_n(ring_sync_rst_n)
    );

    // Chains are stitched by the flow after placement.
    assign scan_out = 16'h0000;

    // LANE INTERFACE
    wire [LANES-1:0] job_valid;
    wire [LANES-1:0] job_ready;
    wire [4:0] job_sa;
    wire job_aes256;
    wire [95:0] job_iv;
    wire [32*LANES-1:0] job_counter;
    wire [LANES-1:0] ks_valid;
    wire [LANES-1:0] ks_ready;
    wire [128*LANES-1:0] ks_data;
    wire [LANES-1:0] lane_busy;

    wire key_wr;
    wire [9:0] key_wr_addr;
    wire [63:0] key_wr_data;
    wire [LANES-1:0] key_done;

    // GHASH INTERFACE
    wire gh_in_valid;
    wire gh_in_ready;
    wire [31:0] gh_digit0;
    wire [31:0] gh_digit1;
    wire [1:0] gh_count;
    wire gh_aad0;
    wire gh_aad1;
    wire gh_last;
    wire [2:0] gh_last_bytes;
    wire gh_h_valid;
    wire gh_h_ready;
    wire [127:0] gh_h_data;
    wire [1:0] gh_h_lead;
    wire gh_s_valid;
    wire gh_s_ready;
    wire [127:0] gh_s_data;
    wire gh_busy;

    // TABLE MACRO PORTS
    wire sctm_ren;
    wire sctm_wen;
    wire [5:0] sctm_addr;
    wire [63:0] sctm_din;
    wire [63:0] sctm_dout;
    wire hkm_ren;
    wire hkm_wen;
    wire [5:0] hkm_addr;
    wire [63:0] hkm_din;
    wire [63:0] hkm_dout;
    wire pnm_ren;
    wire pnm_wen;
    wire [5:0] pnm_addr;
    wire [63:0] pnm_din;
    wire [63:0] pnm_dout;
    wire eb_wen;
    wire [7:0] eb_waddr;
    wire [63:0] eb_din;
    wire eb_ren;
    wire [7:0] eb_raddr;
    wire [63:0] eb_dout;
    wire cnt_sc_ren;
    wire cnt_sc_wen;
    wire [7:0] cnt_sc_addr;
    wire [63:0] cnt_sc_din;
    wire [63:0] cnt_sc_dout;
    wire cnt_sa_ren;
    wire cnt_sa_wen;
    wire [7:0] cnt_sa_addr;
    wire [63:0] cnt_sa_din;
    wire [63:0] cnt_sa_dout;

    // CONTROL INTERFACE
    wire [31:0] sa_valid;
    wire sc_req;
    wire sc_we;
    wire [5:0] sc_addr;
    wire [63:0] sc_wdata;
    wire sc_done;
    wire [1:0] sc_status;
    wire [63:0] sc_rdata;
    wire hk_req;
    wire hk_we;
    wire [5:0] hk_addr;
    wire [63:0] hk_wdata;
    wire hk_done;
    wire [1:0] hk_status;
    wire [63:0] hk_rdata;
    wire pn_req;
    wire pn_we;
    wire [4:0] pn_addr;
    wire [63:0] pn_wdata;
    wire pn_done;
    wire [1:0] pn_status;
    wire [63:0] pn_rdata;
    wire stat_valid;
    wire stat_ready;
    wire [2:0] stat_verdict;
    wire stat_uplink;
    wire stat_sc_hit;
    wire [3:0] stat_sc;
    wire [4:0] stat_sa;
    wire stat_encrypted;
    wire [10:0] stat_octets;
    wire quiesce;
    wire idle;
    wire tables_cleared;
    wire ready_enable;

    // MEMORY BIST
    wire bist_en;
    wire [8:0] bist_addr;
    wire bist_data;
    wire [MACROS-1:0] bist_ren;
    wire [MACROS-1:0] bist_wen;
    wire bist_expect;
    wire [MACROS-1:0] bist_check;
    wire [MACROS-1:0] bist_mismatch;

    // DATA PLANE
    datapath #(
        .LANES(LANES)
    ) u_datapath (
        .clk_g0(clk_g0),
        .clk_g3(clk_g3),
        .rst_n(core_sync_rst_n),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_sa(job_sa),
        .job_aes256(job_aes256),
        .job_iv(job_iv),
        .job_counter(job_counter),
        .ks_valid(ks_valid),
        .ks_ready(ks_ready),
        .ks_data(ks_data),
        .lane_busy(lane_busy),
        .gh_in_valid(gh_in_valid),
        .gh_in_ready(gh_in_ready),
        .gh_digit0(gh_digit0),
        .gh_digit1(gh_digit1),
        .gh_count(gh_count),
        .gh_aad0(gh_aad0),
        .gh_aad1(gh_aad1),
        .gh_last(gh_last),
        .gh_last_bytes(gh_last_bytes),
        .gh_h_valid(gh_h_valid),
        .gh_h_ready(gh_h_ready),
        .gh_h_data(gh_h_data),
        .gh_h_lead(gh_h_lead),
        .gh_s_valid(gh_s_valid),
        .gh_s_ready(gh_s_ready),
        .gh_s_data(gh_s_data),
        .gh_busy(gh_busy),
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
        .pnm_ren(pnm_ren),
        .pnm_wen(pnm_wen),
        .pnm_addr(pnm_addr),
        .pnm_din(pnm_din),
        .pnm_dout(pnm_dout),
        .eb_wen(eb_wen),
        .eb_waddr(eb_waddr),
        .eb_din(eb_din),
        .eb_ren(eb_ren),
        .eb_raddr(eb_raddr),
        .eb_dout(eb_dout),
        .sa_valid(sa_valid),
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
        .pn_req(pn_req),
        .pn_we(pn_we),
        .pn_addr(pn_addr),
        .pn_wdata(pn_wdata),
        .pn_done(pn_done),
        .pn_status(pn_status),
        .pn_rdata(pn_rdata),
        .stat_valid(stat_valid),
        .stat_ready(stat_ready),
        .stat_verdict(stat_verdict),
        .stat_uplink(stat_uplink),
        .stat_sc_hit(stat_sc_hit),
        .stat_sc(stat_sc),
        .stat_sa(stat_sa),
        .stat_encrypted(stat_encrypted),
        .stat_octets(stat_octets),
        .quiesce(quiesce),
        .idle(idle),
        .tables_cleared(tables_cleared),
        .ready_enable(ready_enable)
    );

    // AES LANES
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire lane_clk;
            wire rk_hi_ren;
            wire rk_hi_wen;
            wire rk_lo_ren;
            wire rk_lo_wen;
            wire [8:0] rk_addr;
            wire [63:0] rk_din;
            wire [63:0] rk_hi_dout;
            wire [63:0] rk_lo_dout;

            if (lane == 0) begin : g_clk1
                assign lane_clk = clk_g1;
            end else begin : g_clk2
                assign lane_clk = clk_g2;
            end

            aes_lane u_lane (
                .clk(lane_clk),
                .rst_n(core_sync_rst_n),
                .scan_en(scan_en),
                .job_valid(job_valid[lane]),
                .job_ready(job_ready[lane]),
                .job_sa(job_sa),
                .job_aes256(job_aes256),
                .job_iv(job_iv),
                .job_counter(job_counter[32*lane +: 32]),
                .ks_valid(ks_valid[lane]),
                .ks_ready(ks_ready[lane]),
                .ks_data(ks_data[128*lane +: 128]),
                .key_wr(key_wr),
                .key_wr_addr(key_wr_addr),
                .key_wr_data(key_wr_data),
                .key_done(key_done[lane]),
                .rk_hi_ren(rk_hi_ren),
                .rk_hi_wen(rk_hi_wen),
                .rk_lo_ren(rk_lo_ren),
                .rk_lo_wen(rk_lo_wen),
                .rk_addr(rk_addr),
                .rk_din(rk_din),
                .rk_hi_dout(rk_hi_dout),
                .rk_lo_dout(rk_lo_dout),
                .busy(lane_busy[lane])
            );

            sram_512x64 u_rk_hi (
                .clk(lane_clk),
                .ren(rk_hi_ren),
                .wen(rk_hi_wen),
                .addr(rk_addr),
                .din(rk_din),
                .dout(rk_hi_dout),
                .bist_en(bist_en),
                .bist_ren(bist_ren[2*lane]),
                .bist_wen(bist_wen[2*lane]),
                .bist_addr(bist_addr),
                .bist_din({64{bist_data}}),
                .bist_expect(bist_expect),
                .bist_check(bist_check[2*lane]),
                .bist_mismatch(bist_mismatch[2*lane])
            );

            sram_512x64 u_rk_lo (
                .clk(lane_clk),
                .ren(rk_lo_ren),
                .wen(rk_lo_wen),
                .addr(rk_addr),
                .din(rk_din),
                .dout(rk_lo_dout),
                .bist_en(bist_en),
                .bist_ren(bist_ren[2*lane+1]),
                .bist_wen(bist_wen[2*lane+1]),
                .bist_addr(bist_addr),
                .bist_din({64{bist_data}}),
                .bist_expect(bist_expect),
                .bist_check(bist_check[2*lane+1]),
                .bist_mismatch(bist_mismatch[2*lane+1])
            );
        end
    endgenerate

    // GHASH
    ghash u_ghash (
        .clk(clk_g2),
        .rst_n(core_sync_rst_n),
        .scan_en(scan_en),
        .in_valid(gh_in_valid),
        .in_ready(gh_in_ready),
        .in_digit0(gh_digit0),
        .in_digit1(gh_digit1),
        .in_count(gh_count),
        .in_aad0(gh_aad0),
        .in_aad1(gh_aad1),
        .in_last(gh_last),
        .in_last_bytes(gh_last_bytes),
        .h_valid(gh_h_valid),
        .h_ready(gh_h_ready),
        .h_data(gh_h_data),
        .h_lead(gh_h_lead),
        .s_valid(gh_s_valid),
        .s_ready(gh_s_ready),
        .s_data(gh_s_data),
        .busy(gh_busy)
    );

    // TABLE MEMORIES
    sram_64x64 u_sc_table (
        .clk(clk_g0),
        .ren(sctm_ren),
        .wen(sctm_wen),
        .addr(sctm_addr),
        .din(sctm_din),
        .dout(sctm_dout),
        .bist_en(bist_en),
        .bist_ren(bist_ren[M_SC]),
        .bist_wen(bist_wen[M_SC]),
        .bist_addr(bist_addr[5:0]),
        .bist_din({64{bist_data}}),
        .bist_expect(bist_expect),
        .bist_check(bist_check[M_SC]),
        .bist_mismatch(bist_mismatch[M_SC])
    );

    sram_64x64 u_hash_keys (
        .clk(clk_g0),
        .ren(hkm_ren),
        .wen(hkm_wen),
        .addr(hkm_addr),
        .din(hkm_din),
        .dout(hkm_dout),
        .bist_en(bist_en),
        .bist_ren(bist_ren[M_HK]),
        .bist_wen(bist_wen[M_HK]),
        .bist_addr(bist_addr[5:0]),
        .bist_din({64{bist_data}}),
        .bist_expect(bist_expect),
        .bist_check(bist_check[M_HK]),
        .bist_mismatch(bist_mismatch[M_HK])
    );

    sram_64x64 u_pn_state (
        .clk(clk_g0),
        .ren(pnm_ren),
        .wen(pnm_wen),
        .addr(pnm_addr),
        .din(pnm_din),
        .dout(pnm_dout),
        .bist_en(bist_en),
        .bist_ren(bist_ren[M_PN]),
        .bist_wen(bist_wen[M_PN]),
        .bist_addr(bist_addr[5:0]),
        .bist_din({64{bist_data}}),
        .bist_expect(bist_expect),
        .bist_check(bist_check[M_PN]),
        .bist_mismatch(bist_mismatch[M_PN])
    );

    sram_256x64 u_counters_sc (
        .clk(clk_g1),
        .ren(cnt_sc_ren),
        .wen(cnt_sc_wen),
        .addr(cnt_sc_addr),
        .din(cnt_sc_din),
        .dout(cnt_sc_dout),
        .bist_en(bist_en),
        .bist_ren(bist_ren[M_CNT_SC]),
        .bist_wen(bist_wen[M_CNT_SC]),
        .bist_addr(bist_addr[7:0]),
        .bist_din({64{bist_data}}),
        .bist_expect(bist_expect),
        .bist_check(bist_check[M_CNT_SC]),
        .bist_mismatch(bist_mismatch[M_CNT_SC])
    );

    sram_256x64 u_counters_sa (
        .clk(clk_g1),
        .ren(cnt_sa_ren),
        .wen(cnt_sa_wen),
        .addr(cnt_sa_addr),
        .din(cnt_sa_din),
        .dout(cnt_sa_dout),
        .bist_en(bist_en),
        .bist_ren(bist_ren[M_CNT_SA]),
        .bist_wen(bist_wen[M_CNT_SA]),
        .bist_addr(bist_addr[7:0]),
        .bist_din({64{bist_data}}),
        .bist_expect(bist_expect),
        .bist_check(bist_check[M_CNT_SA]),
        .bist_mismatch(bist_mismatch[M_CNT_SA])
    );

    // ELASTIC BUFFER
    // Bits 63:32 of a beat in one macro, bits 31:0 in the other.
    sram_2p_256x32 u_eb_hi (
        .clk(clk_g3),
        .wen(eb_wen),
        .waddr(eb_waddr),
        .din(eb_din[63:32]),
        .ren(eb_ren),
        .raddr(eb_raddr),
        .dout(eb_dout[63:32]),
        .bist_en(bist_en),
        .bist_ren(bist_ren[M_EB_HI]),
        .bist_wen(bist_wen[M_EB_HI]),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}}),
        .bist_expect(bist_expect),
        .bist_check(bist_check[M_EB_HI]),
        .bist_mismatch(bist_mismatch[M_EB_HI])
    );

    sram_2p_256x32 u_eb_lo (
        .clk(clk_g3),
        .wen(eb_wen),
        .waddr(eb_waddr),
        .din(eb_din[31:0]),
        .ren(eb_ren),
        .raddr(eb_raddr),
        .dout(eb_dout[31:0]),
        .bist_en(bist_en),
        .bist_ren(bist_ren[M_EB_LO]),
        .bist_wen(bist_wen[M_EB_LO]),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}}),
        .bist_expect(bist_expect),
        .bist_check(bist_check[M_EB_LO]),
        .bist_mismatch(bist_mismatch[M_EB_LO])
    );

    // CONTROL PLANE
    control_plane #(
        .LANES(LANES)
    ) u_control_plane (
        .core_clk(clk_g1),
        .core_rst_n(core_sync_rst_n),
        .ring_clk(clk_ring),
        .ring_rst_n(ring_sync_rst_n),
        .scan_en(scan_en),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .sa_valid(sa_valid),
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
        .pn_req(pn_req),
        .pn_we(pn_we),
        .pn_addr(pn_addr),
        .pn_wdata(pn_wdata),
        .pn_done(pn_done),
        .pn_status(pn_status),
        .pn_rdata(pn_rdata),
        .key_wr(key_wr),
        .key_wr_addr(key_wr_addr),
        .key_wr_data(key_wr_data),
        .key_done(key_done),
        .stat_valid(stat_valid),
        .stat_ready(stat_ready),
        .stat_verdict(stat_verdict),
        .stat_uplink(stat_uplink),
        .stat_sc_hit(stat_sc_hit),
        .stat_sc(stat_sc),
        .stat_sa(stat_sa),
        .stat_encrypted(stat_encrypted),
        .stat_octets(stat_octets),
        .cnt_sc_ren(cnt_sc_ren),
        .cnt_sc_wen(cnt_sc_wen),
        .cnt_sc_addr(cnt_sc_addr),
        .cnt_sc_din(cnt_sc_din),
        .cnt_sc_dout(cnt_sc_dout),
        .cnt_sa_ren(cnt_sa_ren),
        .cnt_sa_wen(cnt_sa_wen),
        .cnt_sa_addr(cnt_sa_addr),
        .cnt_sa_din(cnt_sa_din),
        .cnt_sa_dout(cnt_sa_dout),
        .quiesce(quiesce),
        .idle(idle),
        .tables_cleared(tables_cleared),
        .ready_enable(ready_enable),
        .bist_en(bist_en),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_ren(bist_ren),
        .bist_wen(bist_wen),
        .bist_expect(bist_expect),
        .bist_check(bist_check),
        .bist_mismatch(bist_mismatch)
    );

endmodule
