`timescale 1ns/1ps

module datapath_tb;

    localparam LANES = 3;
    localparam real PERIOD = 8.51;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    // DESIGN AND ITS NEIGHBOURS
    logic [63:0]          s_axis_tdata = '0;
    logic [7:0]           s_axis_tkeep = '0;
    logic                 s_axis_tlast = 1'b0;
    logic                 s_axis_tuser = 1'b0;
    logic                 s_axis_tvalid = 1'b0;
    wire                  s_axis_tready;
    wire  [63:0]          m_axis_tdata;
    wire  [7:0]           m_axis_tkeep;
    wire                  m_axis_tlast;
    wire  [8:0]           m_axis_tuser;
    wire                  m_axis_tvalid;
    logic                 m_axis_tready = 1'b1;

    wire  [LANES-1:0]     job_valid;
    wire  [LANES-1:0]     job_ready;
    wire  [4:0]           job_sa;
    wire                  job_aes256;
    wire  [95:0]          job_iv;
    wire  [32*LANES-1:0]  job_counter;
    wire  [LANES-1:0]     ks_valid;
    wire  [LANES-1:0]     ks_ready;
    wire  [128*LANES-1:0] ks_data;
    wire  [LANES-1:0]     lane_busy;

    wire                  gh_in_valid;
    wire                  gh_in_ready;
    wire  [31:0]          gh_digit0;
    wire  [31:0]          gh_digit1;
    wire  [1:0]           gh_count;
    wire                  gh_aad0;
    wire                  gh_aad1;
    wire                  gh_last;
    wire  [2:0]           gh_last_bytes;
    wire                  gh_h_valid;
    wire                  gh_h_ready;
    wire  [127:0]         gh_h_data;
    wire  [1:0]           gh_h_lead;
    wire                  gh_s_valid;
    wire                  gh_s_ready;
    wire  [127:0]         gh_s_data;
    wire                  gh_busy;

    wire                  sctm_ren;
    wire                  sctm_wen;
    wire  [5:0]           sctm_addr;
    wire  [63:0]          sctm_din;
    wire  [63:0]          sctm_dout;
    wire                  hkm_ren;
    wire                  hkm_wen;
    wire  [5:0]           hkm_addr;
    wire  [63:0]          hkm_din;
    wire  [63:0]          hkm_dout;
    wire                  pnm_ren;
    wire                  pnm_wen;
    wire  [5:0]           pnm_addr;
    wire  [63:0]          pnm_din;
    wire  [63:0]          pnm_dout;
    wire                  eb_wen;
    wire  [7:0]           eb_waddr;
    wire  [63:0]          eb_din;
    wire                  eb_ren;
    wire  [7:0]           eb_raddr;
    wire  [63:0]          eb_dout;

    wire  [31:0]          sa_valid;
    logic                 sc_req = 1'b0;
    logic                 sc_we = 1'b0;
    logic [5:0]           sc_addr = '0;
    logic [63:0]          sc_wdata = '0;
    wire                  sc_done;
    wire  [1:0]           sc_status;
    wire  [63:0]          sc_rdata;
    logic                 hk_req = 1'b0;
    logic                 hk_we = 1'b0;
    logic [5:0]           hk_addr = '0;
    logic [63:0]          hk_wdata = '0;
    wire                  hk_done;
    wire  [1:0]           hk_status;
    wire  [63:0]          hk_rdata;
    logic                 pn_req = 1'b0;
    logic                 pn_we = 1'b0;
    logic [4:0]           pn_addr = '0;
    logic [63:0]          pn_wdata = '0;
    wire                  pn_done;
    wire  [1:0]           pn_status;
    wire  [63:0]          pn_rdata;
    wire                  stat_valid;
    logic                 stat_ready = 1'b1;
    wire  [2:0]           stat_verdict;
    wire                  stat_uplink;
    wire                  stat_sc_hit;
    wire  [3:0]           stat_sc;
    wire  [4:0]           stat_sa;
    wire                  stat_encrypted;
    wire  [10:0]          stat_octets;
    logic                 quiesce = 1'b0;
    wire                  idle;
    logic                 tables_cleared = 1'b0;
    logic                 ready_enable = 1'b0;

    logic                 key_wr = 1'b0;
    logic [9:0]           key_wr_addr = '0;
    logic [63:0]          key_wr_data = '0;
    wire  [LANES-1:0]     key_done;

    datapath #(.LANES(LANES)) dut (
        .clk_g0(clk), .clk_g3(clk), .rst_n(rst_n), .scan_en(1'b0),
        .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep), .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
        .job_valid(job_valid), .job_ready(job_ready), .job_sa(job_sa), .job_aes256(job_aes256),
        .job_iv(job_iv), .job_counter(job_counter), .ks_valid(ks_valid), .ks_ready(ks_ready),
        .ks_data(ks_data), .lane_busy(lane_busy),
        .gh_in_valid(gh_in_valid), .gh_in_ready(gh_in_ready), .gh_digit0(gh_digit0), .gh_digit1(gh_digit1),
        .gh_count(gh_count), .gh_aad0(gh_aad0), .gh_aad1(gh_aad1), .gh_last(gh_last),
        .gh_last_bytes(gh_last_bytes), .gh_h_valid(gh_h_valid), .gh_h_ready(gh_h_ready),
        .gh_h_data(gh_h_data), .gh_h_lead(gh_h_lead), .gh_s_valid(gh_s_valid), .gh_s_ready(gh_s_ready), .gh_s_data(gh_s_data),
        .gh_busy(gh_busy),
        .sctm_ren(sctm_ren), .sctm_wen(sctm_wen), .sctm_addr(sctm_addr), .sctm_din(sctm_din),
        .sctm_dout(sctm_dout), .hkm_ren(hkm_ren), .hkm_wen(hkm_wen), .hkm_addr(hkm_addr),
        .hkm_din(hkm_din), .hkm_dout(hkm_dout), .pnm_ren(pnm_ren), .pnm_wen(pnm_wen),
        .pnm_addr(pnm_addr), .pnm_din(pnm_din), .pnm_dout(pnm_dout),
        .eb_wen(eb_wen), .eb_waddr(eb_waddr), .eb_din(eb_din), .eb_ren(eb_ren), .eb_raddr(eb_raddr),
        .eb_dout(eb_dout),
        .sa_valid(sa_valid), .sc_req(sc_req), .sc_we(sc_we), .sc_addr(sc_addr), .sc_wdata(sc_wdata),
        .sc_done(sc_done), .sc_status(sc_status), .sc_rdata(sc_rdata), .hk_req(hk_req), .hk_we(hk_we),
        .hk_addr(hk_addr), .hk_wdata(hk_wdata), .hk_done(hk_done), .hk_status(hk_status),
        .hk_rdata(hk_rdata), .pn_req(pn_req), .pn_we(pn_we), .pn_addr(pn_addr), .pn_wdata(pn_wdata),
        .pn_done(pn_done), .pn_status(pn_status), .pn_rdata(pn_rdata),
        .stat_valid(stat_valid), .stat_ready(stat_ready), .stat_verdict(stat_verdict),
        .stat_uplink(stat_uplink), .stat_sc_hit(stat_sc_hit), .stat_sc(stat_sc), .stat_sa(stat_sa),
        .stat_encrypted(stat_encrypted), .stat_octets(stat_octets),
        .quiesce(quiesce), .idle(idle), .tables_cleared(tables_cleared), .ready_enable(ready_enable)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        rk_hi_ren;
            wire        rk_hi_wen;
            wire        rk_lo_ren;
            wire        rk_lo_wen;
            wire [8:0]  rk_addr;
            wire [63:0] rk_din;
            wire [63:0] rk_hi_dout;
            wire [63:0] rk_lo_dout;

            aes_lane u_lane (
                .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
                .job_valid(job_valid[lane]), .job_ready(job_ready[lane]), .job_sa(job_sa),
                .job_aes256(job_aes256), .job_iv(job_iv), .job_counter(job_counter[32 * lane +: 32]),
                .ks_valid(ks_valid[lane]), .ks_ready(ks_ready[lane]), .ks_data(ks_data[128 * lane +: 128]),
                .key_wr(key_wr), .key_wr_addr(key_wr_addr), .key_wr_data(key_wr_data), .key_done(key_done[lane]),
                .rk_hi_ren(rk_hi_ren), .rk_hi_wen(rk_hi_wen), .rk_lo_ren(rk_lo_ren), .rk_lo_wen(rk_lo_wen),
                .rk_addr(rk_addr), .rk_din(rk_din), .rk_hi_dout(rk_hi_dout), .rk_lo_dout(rk_lo_dout),
                .busy(lane_busy[lane])
            );

            sram_512x64 u_rk_hi (
                .clk(clk), .ren(rk_hi_ren), .wen(rk_hi_wen), .addr(rk_addr), .din(rk_din), .dout(rk_hi_dout),
                .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(9'd0), .bist_din(64'd0)
            );

            sram_512x64 u_rk_lo (
                .clk(clk), .ren(rk_lo_ren), .wen(rk_lo_wen), .addr(rk_addr), .din(rk_din), .dout(rk_lo_dout),
                .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(9'd0), .bist_din(64'd0)
            );
        end
    endgenerate

    ghash u_ghash (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .in_valid(gh_in_valid), .in_ready(gh_in_ready), .in_digit0(gh_digit0), .in_digit1(gh_digit1),
        .in_count(gh_count), .in_aad0(gh_aad0), .in_aad1(gh_aad1), .in_last(gh_last),
        .in_last_bytes(gh_last_bytes), .h_valid(gh_h_valid), .h_ready(gh_h_ready), .h_data(gh_h_data), .h_lead(gh_h_lead),
        .s_valid(gh_s_valid), .s_ready(gh_s_ready), .s_data(gh_s_data), .busy(gh_busy)
    );

    sram_64x64 u_sc_table (
        .clk(clk), .ren(sctm_ren), .wen(sctm_wen), .addr(sctm_addr), .din(sctm_din), .dout(sctm_dout),
        .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(6'd0), .bist_din(64'd0)
    );

    sram_64x64 u_hash_keys (
        .clk(clk), .ren(hkm_ren), .wen(hkm_wen), .addr(hkm_addr), .din(hkm_din), .dout(hkm_dout),
        .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(6'd0), .bist_din(64'd0)
    );

    sram_64x64 u_pn_state (
        .clk(clk), .ren(pnm_ren), .wen(pnm_wen), .addr(pnm_addr), .din(pnm_din), .dout(pnm_dout),
        .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(6'd0), .bist_din(64'd0)
    );

    sram_2p_256x32 u_eb_hi (
        .clk(clk), .wen(eb_wen), .waddr(eb_waddr), .din(eb_din[63:32]), .ren(eb_ren), .raddr(eb_raddr),
        .dout(eb_dout[63:32]), .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(8'd0),
        .bist_din(32'd0)
    );

    sram_2p_256x32 u_eb_lo (
        .clk(clk), .wen(eb_wen), .waddr(eb_waddr), .din(eb_din[31:0]), .ren(eb_ren), .raddr(eb_raddr),
        .dout(eb_dout[31:0]), .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(8'd0),
        .bist_din(32'd0)
    );

    // TEST DATA
    logic [87:0] commands [0:8191];
    logic [75:0] beats [0:65535];
    logic [55:0] frames [0:2047];
    logic [87:0] expect_beats [0:65535];
    logic [39:0] expect_stats [0:2047];
    logic [71:0] expect_pn [0:63];

    string  directory;
    string  pace;
    int     stall;
    int     latency_limit;
    int     throughput;
    int     host;
    int     frame_total;
    int     retire_frame;
    bit     hold_input = 1'b0;
    int     errors = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, text);
    endtask

    // HOST PORTS
    task automatic sc_access(input logic write, input [5:0] address, input [63:0] value,
                             output logic [1:0] status, output logic [63:0] data);
        @(negedge clk);
        sc_req = 1'b1;
        sc_we = write;
        sc_addr = address;
        sc_wdata = value;
        do @(negedge clk); while (!sc_done);
        status = sc_status;
        data = sc_rdata;
        sc_req = 1'b0;
    endtask

    task automatic hk_access(input logic write, input [5:0] address, input [63:0] value,
                             output logic [1:0] status);
        @(negedge clk);
        hk_req = 1'b1;
        hk_we = write;
        hk_addr = address;
        hk_wdata = value;
        do @(negedge clk); while (!hk_done);
        status = hk_status;
        hk_req = 1'b0;
    endtask

    task automatic pn_access(input logic write, input [4:0] address, input [63:0] value,
                             output logic [1:0] status, output logic [63:0] data);
        @(negedge clk);
        pn_req = 1'b1;
        pn_we = write;
        pn_addr = address;
        pn_wdata = value;
        do @(negedge clk); while (!pn_done);
        status = pn_status;
        data = pn_rdata;
        pn_req = 1'b0;
    endtask

    task automatic key_write(input [9:0] address, input [63:0] value);
        @(negedge clk);
        key_wr = 1'b1;
        key_wr_addr = address;
        key_wr_data = value;
        do @(negedge clk); while (key_done != {LANES{1'b1}});
        key_wr = 1'b0;
        @(negedge clk);
    endtask

    task automatic load_tables();
        logic [1:0]  status;
        logic [63:0] data;
        for (int i = 0; commands[i][87:80] != 8'd0; i++) begin
            case (commands[i][87:80])
                8'd1: begin
                    sc_access(1'b1, commands[i][69:64], commands[i][63:0], status, data);
                    if (status != 2'd0) fail($sformatf("SC write %0h refused", commands[i][69:64]));
                end
                8'd2: begin
                    hk_access(1'b1, commands[i][69:64], commands[i][63:0], status);
                    if (status != 2'd0) fail("hash subkey write refused");
                end
                8'd3: begin
                    pn_access(1'b1, commands[i][68:64], commands[i][63:0], status, data);
                    if (status != 2'd0) fail("PN write refused");
                end
                default: key_write(commands[i][73:64], commands[i][63:0]);
            endcase
        end
    endtask

    // INGRESS DRIVER
    // Line pace gives a beat every 3.76 cycles on average and three beat times between frames.
    longint icv_time [0:2047];
    longint first_time [0:2047];
    int     in_frame = 0;
    int     in_beat = 0;
    int     credit = 0;
    bit     driving = 1'b0;
    bit     input_done = 1'b0;

    bit pending = 1'b0;

    always @(negedge clk) begin
        logic [55:0] entry;
        logic [75:0] word;
        bit          offer;
        if (driving && !input_done && !(hold_input && in_beat == 0 && in_frame == retire_frame)) begin
            if (credit < 376) credit = credit + 100;
            if (pace == "full") offer = 1'b1;
            else if (pace == "random") offer = pending || ($urandom_range(0, 3) != 0);
            else offer = pending || (credit >= 376);
            entry = frames[in_frame];
            if (offer) begin
                word = beats[int'(entry[51:32]) + in_beat];
                s_axis_tvalid = 1'b1;
                s_axis_tdata = word[63:0];
                s_axis_tkeep = word[71:64];
                s_axis_tlast = word[72];
                s_axis_tuser = entry[52];
            end else begin
                s_axis_tvalid = 1'b0;
            end
            // Ready holds from the last edge to the next one, so the transfer is known now.
            if (offer && s_axis_tready) begin
                pending = 1'b0;
                if (in_beat == 0) first_time[in_frame] = cycle + 1;
                if (in_beat == int'(entry[15:0])) icv_time[in_frame] = cycle + 1;
                credit = credit - 376;
                if (in_beat + 1 == int'(entry[31:16])) begin
                    in_frame = in_frame + 1;
                    in_beat = 0;
                    if (pace == "line") credit = credit - 3 * 376;
                    if (in_frame == frame_total) input_done = 1'b1;
                end else begin
                    in_beat = in_beat + 1;
                end
            end else begin
                pending = offer;
            end
        end else begin
            s_axis_tvalid = 1'b0;
        end
    end

    // EGRESS CHECK
    int     out_frame = 0;
    int     out_beat_index = 0;
    longint last_time [0:2047];

    always @(negedge clk) begin
        logic [87:0] want;
        m_axis_tready = (stall != 0) ? ($urandom_range(0, 2) != 0) : 1'b1;
        if (m_axis_tvalid && m_axis_tready) begin
            want = expect_beats[out_beat_index];
            if (m_axis_tdata !== want[63:0] || m_axis_tkeep !== want[71:64] || m_axis_tlast !== want[72]
                || m_axis_tuser !== want[84:76]) begin
                fail($sformatf("frame %0d beat %0d: got %h %h %b %h, want %h %h %b %h", out_frame,
                               out_beat_index, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                               want[63:0], want[71:64], want[72], want[84:76]));
            end
            out_beat_index = out_beat_index + 1;
            if (m_axis_tlast) begin
                last_time[out_frame] = cycle + 1;
                out_frame = out_frame + 1;
            end
        end
        if (!m_axis_tvalid && (m_axis_tdata !== 64'd0 || m_axis_tkeep !== 8'd0 || m_axis_tlast !== 1'b0
                               || m_axis_tuser !== 9'd0)) begin
            fail("egress outputs not zero while tvalid is low");
        end
    end

    longint s_time [0:2047];
    longint block_time [0:2047];
    int     s_count = 0;
    bit     s_seen = 1'b0;

    always @(negedge clk) begin
        if (gh_s_valid && !s_seen) begin
            s_time[s_count] = cycle;
            s_count = s_count + 1;
        end
        s_seen = gh_s_valid && !gh_s_ready;
        if (dut.data_pop) block_time[out_frame] = cycle;
    end

    // KEYSTREAM ORDER
    // Each lane returns its jobs in order, so the counter of every block taken from a lane is known.
    // Data blocks reach the egress in the order they leave the lanes, through at most one held block.
    logic [127:0] lane_jobs0 [$];
    logic [127:0] lane_jobs1 [$];
    logic [127:0] lane_jobs2 [$];
    logic [127:0] data_jobs [$];
    logic [127:0] last_data_job = '0;

    always @(negedge clk) begin
        logic [127:0] job;
        for (int l = 0; l < LANES; l++) begin
            if (job_valid[l] && job_ready[l]) begin
                job = {job_iv, job_counter[32 * l +: 32]};
                if (l == 0) lane_jobs0.push_back(job);
                else if (l == 1) lane_jobs1.push_back(job);
                else lane_jobs2.push_back(job);
            end
            if (ks_valid[l] && ks_ready[l]) begin
                if (l == 0) job = lane_jobs0.pop_front();
                else if (l == 1) job = lane_jobs1.pop_front();
                else job = lane_jobs2.pop_front();
                if (job[31:0] != 32'd1) data_jobs.push_back(job);
            end
        end
        if (dut.data_pop) begin
            if (data_jobs.size() == 0) begin
                fail("data keystream popped with no block taken from a lane");
            end else begin
                job = data_jobs.pop_front();
                if (!dut.u_egress.drop_block) begin
                    if (job[31:0] < 2 || (job[31:0] != 2 && (job[127:32] != last_data_job[127:32]
                                                          || job[31:0] != last_data_job[31:0] + 1)))
                        fail($sformatf("keystream out of order: block %h after %h", job, last_data_job));
                    last_data_job = job;
                end
            end
        end
    end

    // STATISTICS CHECK
    int stat_frame = 0;

    always @(negedge clk) begin
        logic [39:0] want;
        stat_ready = (stall != 0) ? ($urandom_range(0, 3) != 0) : 1'b1;
        if (stat_valid && stat_ready) begin
            want = expect_stats[stat_frame];
            if (stat_verdict !== want[39:36] || stat_uplink !== want[32] || stat_sc_hit !== want[28]
                || (want[28] && stat_sc !== want[27:24]) || stat_sa !== want[20:16]
                || (want[39:36] == 0 && (stat_octets !== want[10:0] || stat_encrypted !== want[12]))) begin
                fail($sformatf("statistics of frame %0d: %h %b %b %h %h %b %0d, want %h", stat_frame,
                               stat_verdict, stat_uplink, stat_sc_hit, stat_sc, stat_sa, stat_encrypted,
                               stat_octets, want));
            end
            stat_frame = stat_frame + 1;
        end
    end

    // DIRECTED HOST CASES
    task automatic host_cases();
        logic [1:0]  status;
        logic [63:0] data;
        // SCI word of an SC with a valid SA, and a second valid slot with a used AN, are refused.
        sc_access(1'b1, 6'h0C, 64'h1122334455667788, status, data);
        if (status != 2'd1) fail("SCI write to a live SC not refused");
        sc_access(1'b0, 6'h0D, 64'd0, status, data);
        if (status != 2'd0 || data[0] != 1'b1) fail("SC attribute read");
        sc_access(1'b1, 6'h0A, 64'h5, status, data);
        if (status != 2'd1) fail("install over a valid slot not refused");
        hk_access(1'b0, 6'h04, 64'd0, status);
        if (status != 2'd1) fail("hash subkey read not refused");
        pn_access(1'b0, 5'd6, 64'd0, status, data);
        if (status != 2'd0) fail("PN read refused");
        $display("PN word of SA 6 reads %0d", data);
    endtask

    // RUN
    initial begin
        longint worst;
        int     worst_frame;
        int     late_frames;
        int     checked_frames;
        longint started;
        longint bytes;
        logic [1:0]  status;
        logic [63:0] data;
        if (!$value$plusargs("dir=%s", directory)) directory = "build/unit/datapath/mixed";
        if (!$value$plusargs("pace=%s", pace)) pace = "line";
        if (!$value$plusargs("stall=%d", stall)) stall = 0;
        if (!$value$plusargs("latency=%d", latency_limit)) latency_limit = 0;
        if (!$value$plusargs("throughput=%d", throughput)) throughput = 0;
        if (!$value$plusargs("host=%d", host)) host = 0;
        $readmemh({directory, "/commands.mem"}, commands);
        $readmemh({directory, "/beats.mem"}, beats);
        $readmemh({directory, "/frames.mem"}, frames);
        $readmemh({directory, "/expect.mem"}, expect_beats);
        $readmemh({directory, "/stats.mem"}, expect_stats);
        $readmemh({directory, "/pn.mem"}, expect_pn);
        if (!$value$plusargs("retire=%d", retire_frame)) retire_frame = -1;
        frame_total = 0;
        while (frames[frame_total][31:16] != 16'd0) frame_total++;
        $display("%s: %0d frames, pace %s, stall %0d", directory, frame_total, pace, stall);

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        load_tables();
        ready_enable = 1'b1;
        driving = 1'b1;
        if (host != 0) host_cases();

        // Retire SA 3 while the frames before retire_frame are still in flight.
        if (retire_frame > 0) begin
            hold_input = 1'b1;
            fork
                begin
                    wait (in_frame == retire_frame);
                    sc_access(1'b1, 6'h07, 64'h2, status, data);
                    if (out_frame < retire_frame) fail($sformatf("retire done with %0d frames out", out_frame));
                    if (status != 2'd0) fail("retire refused");
                    if (sa_valid[3]) fail("SA 3 still valid after the retire");
                    $display("retire done after %0d frames out", out_frame);
                    hold_input = 1'b0;
                end
            join_none
        end

        fork
            begin
                wait (out_frame == frame_total && stat_frame == frame_total);
            end
            begin
                repeat (400000 + 400 * frame_total) @(negedge clk);
                fail($sformatf("time-out with %0d of %0d frames out", out_frame, frame_total));
            end
        join_any
        disable fork;

        // Committed PN words
        for (int i = 0; expect_pn[i][71]; i++) begin
            pn_access(1'b0, expect_pn[i][68:64], 64'd0, status, data);
            if (data !== expect_pn[i][63:0]) fail($sformatf("PN word of SA %0d is %0d, want %0d", expect_pn[i][68:64], data, expect_pn[i][63:0]));
        end

        // Quiesce: the port closes, then every unit reports empty.
        quiesce = 1'b1;
        repeat (200) @(negedge clk);
        if (!idle) fail("idle not reported under quiesce");
        if (s_axis_tready) fail("s_axis_tready high under quiesce");
        quiesce = 1'b0;
        @(negedge clk);
        tables_cleared = 1'b1;
        @(negedge clk);
        tables_cleared = 1'b0;
        @(negedge clk);
        if (sa_valid !== 32'd0) fail("SA valid bits survive the table clear");

        worst = 0;
        worst_frame = -1;
        for (int f = 0; f < frame_total; f++) begin
            if (frames[f][15:0] != 16'h1FF && last_time[f] - icv_time[f] > worst) begin
                worst = last_time[f] - icv_time[f];
                worst_frame = f;
            end
        end
        late_frames = 0;
        checked_frames = 0;
        for (int f = 0; f < frame_total; f++) begin
            if (frames[f][15:0] != 16'h1FF) begin
                checked_frames++;
                if (last_time[f] - icv_time[f] > latency_limit) late_frames++;
            end
        end
        if (latency_limit != 0)
            $display("latency worst %0d cycles (frame %0d), %0d of %0d frames above %0d", worst, worst_frame,
                     late_frames, checked_frames, latency_limit);
        else
            $display("latency worst %0d cycles (frame %0d)", worst, worst_frame);
        for (int f = 0; f < frame_total; f++) begin
            if (frames[f][15:0] != 16'h1FF && last_time[f] - icv_time[f] > latency_limit && latency_limit != 0)
                $display("  frame %0d: %0d beats, ICV beat %0d at %0d, S at +%0d, last block at +%0d, last beat at +%0d",
                         f, frames[f][31:16], frames[f][15:0], icv_time[f], s_time[f] - icv_time[f],
                         block_time[f] - icv_time[f], last_time[f] - icv_time[f]);
        end
        if (latency_limit != 0 && worst > latency_limit) fail("latency above the limit");

        if (throughput != 0) begin
            started = first_time[2];
            bytes = 0;
            for (int f = 2; f < frame_total - 1; f++) begin
                bytes += 8 * (frames[f][31:16] - 1) + $countones(beats[frames[f][51:32] + frames[f][31:16] - 1][71:64]);
            end
            $display("throughput %0d Mb/s", (bytes * 8 * 1000) / longint'((first_time[frame_total - 1] - started) * PERIOD));
            if ((bytes * 8 * 1000) / longint'((first_time[frame_total - 1] - started) * PERIOD) < throughput)
                fail("throughput below the goal");
        end

        if (errors == 0) $display("PASS");
        else $display("FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
