// Control plane: register ring, host access, statistics and memory BIST.

module control_plane #(
    parameter LANES = 3
) (
    input  wire                      core_clk,
    input  wire                      core_rst_n,
    input  wire                      ring_clk,
    input  wire                      ring_rst_n,
    input  wire                      scan_en,
    input  wire [15:0]               ring_in_data,
    input  wire                      ring_in_valid,
    output wire [15:0]               ring_out_data,
    output wire                      ring_out_valid,
    input  wire [31:0]               sa_valid,
    output wire                      sc_req,
    output wire                      sc_we,
    output wire [5:0]                sc_addr,
    output wire [63:0]               sc_wdata,
    input  wire                      sc_done,
    input  wire [1:0]                sc_status,
    input  wire [63:0]               sc_rdata,
    output wire                      hk_req,
    output wire                      hk_we,
    output wire [5:0]                hk_addr,
    output wire [63:0]               hk_wdata,
    input  wire                      hk_done,
    input  wire [1:0]                hk_status,
    input  wire [63:0]               hk_rdata,
    output wire                      pn_req,
    output wire                      pn_we,
    output wire [4:0]                pn_addr,
    output wire [63:0]               pn_wdata,
    input  wire                      pn_done,
    input  wire [1:0]                pn_status,
    input  wire [63:0]               pn_rdata,
    output wire                      key_wr,
    output wire [9:0]                key_wr_addr,
    output wire [63:0]               key_wr_data,
    input  wire [LANES-1:0]          key_done,
    input  wire                      stat_valid,
    output wire                      stat_ready,
    input  wire [2:0]                stat_verdict,
    input  wire                      stat_uplink,
    input  wire                      stat_sc_hit,
    input  wire [3:0]                stat_sc,
    input  wire [4:0]                stat_sa,
    input  wire                      stat_encrypted,
    input  wire [10:0]               stat_octets,
    output wire                      cnt_sc_ren,
    output wire                      cnt_sc_wen,
    output wire [7:0]                cnt_sc_addr,
    output wire [63:0]               cnt_sc_din,
    input  wire [63:0]               cnt_sc_dout,
    output wire                      cnt_sa_ren,
    output wire                      cnt_sa_wen,
    output wire [7:0]                cnt_sa_addr,
    output wire [63:0]               cnt_sa_din,
    input  wire [63:0]               cnt_sa_dout,
    output wire                      quiesce,
    input  wire                      idle,
    output wire                      tables_cleared,
    output wire                      ready_enable,
    output wire                      bist_en,
    output wire [8:0]                bist_addr,
    output wire                      bist_data,
    output wire [2*LANES+6:0]        bist_ren,
    output wire [2*LANES+6:0]        bist_wen,
    output wire                      bist_expect,
    output wire [2*LANES+6:0]        bist_check,
    input  wire [2*LANES+6:0]        bist_mismatch
);

    // RING DOMAIN
    wire        ring_req;
    wire        ring_write;
    wire        ring_addr_high;
    wire [15:0] ring_addr;
    wire [63:0] ring_wdata;
    wire        ring_ack;
    wire        ring_core_alive;
    wire [1:0]  ring_status;
    wire [63:0] ring_rdata;

    ring_node u_ring_node (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .in_data(ring_in_data),
        .in_valid(ring_in_valid),
        .out_data(ring_out_data),
        .out_valid(ring_out_valid),
        .req(ring_req),
        .req_write(ring_write),
        .req_addr_high(ring_addr_high),
        .req_addr(ring_addr),
        .req_wdata(ring_wdata),
        .ack(ring_ack),
        .core_alive(ring_core_alive),
        .resp_status(ring_status),
        .resp_rdata(ring_rdata)
    );

    // CROSSING
    wire        cmd_start;
    wire        cmd_write;
    wire        cmd_addr_high;
    wire [15:0] cmd_addr;
    wire [63:0] cmd_wdata;
    wire        cmd_done;
    wire [1:0]  cmd_status;
    wire [63:0] cmd_rdata;

    ring_bridge u_ring_bridge (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .ring_req(ring_req),
        .ring_ack(ring_ack),
        .ring_core_alive(ring_core_alive),
        .ring_write(ring_write),
        .ring_addr_high(ring_addr_high),
        .ring_addr(ring_addr),
        .ring_wdata(ring_wdata),
        .ring_status(ring_status),
        .ring_rdata(ring_rdata),
        .cmd_start(cmd_start),
        .cmd_write(cmd_write),
        .cmd_addr_high(cmd_addr_high),
        .cmd_addr(cmd_addr),
        .cmd_wdata(cmd_wdata),
        .cmd_done(cmd_done),
        .cmd_status(cmd_status),
        .cmd_rdata(cmd_rdata)
    );

    // HOST ACCESS
    wire                 stats_req;
    wire                 stats_we;
    wire [1:0]           stats_space;
    wire [7:0]           stats_addr;
    wire [63:0]          stats_wdata;
    wire                 stats_done;
    wire [63:0]          stats_rdata;
    wire                 stats_idle;
    wire                 march_start;
    wire                 clear_start;
    wire                 bist_done;
    wire [2*LANES+6:0]   bist_result;

    register_access #(
        .LANES(LANES)
    ) u_register_access (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .cmd_start(cmd_start),
        .cmd_write(cmd_write),
        .cmd_addr_high(cmd_addr_high),
        .cmd_addr(cmd_addr),
        .cmd_wdata(cmd_wdata),
        .cmd_done(cmd_done),
        .cmd_status(cmd_status),
        .cmd_rdata(cmd_rdata),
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
        .stats_req(stats_req),
        .stats_we(stats_we),
        .stats_space(stats_space),
        .stats_addr(stats_addr),
        .stats_wdata(stats_wdata),
        .stats_done(stats_done),
        .stats_rdata(stats_rdata),
        .stats_idle(stats_idle),
        .quiesce(quiesce),
        .idle(idle),
        .tables_cleared(tables_cleared),
        .ready_enable(ready_enable),
        .march_start(march_start),
        .clear_start(clear_start),
        .bist_done(bist_done),
        .bist_result(bist_result)
    );

    // STATISTICS
    statistics u_statistics (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .stat_valid(stat_valid),
        .stat_ready(stat_ready),
        .stat_verdict(stat_verdict),
        .stat_uplink(stat_uplink),
        .stat_sc_hit(stat_sc_hit),
        .stat_sc(stat_sc),
        .stat_sa(stat_sa),
        .stat_encrypted(stat_encrypted),
        .stat_octets(stat_octets),
        .host_req(stats_req),
        .host_we(stats_we),
        .host_space(stats_space),
        .host_addr(stats_addr),
        .host_wdata(stats_wdata),
        .host_done(stats_done),
        .host_rdata(stats_rdata),
        .idle(stats_idle),
        .cnt_sc_ren(cnt_sc_ren),
        .cnt_sc_wen(cnt_sc_wen),
        .cnt_sc_addr(cnt_sc_addr),
        .cnt_sc_din(cnt_sc_din),
        .cnt_sc_dout(cnt_sc_dout),
        .cnt_sa_ren(cnt_sa_ren),
        .cnt_sa_wen(cnt_sa_wen),
        .cnt_sa_addr(cnt_sa_addr),
        .cnt_sa_din(cnt_sa_din),
        .cnt_sa_dout(cnt_sa_dout)
    );

    // MEMORY BIST
    memory_bist #(
        .LANES(LANES)
    ) u_memory_bist (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .march_start(march_start),
        .clear_start(clear_start),
        .done(bist_done),
        .result(bist_result),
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
