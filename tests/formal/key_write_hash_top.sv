module key_write_hash_top (
    input wire         clk,
    input wire         rst_n,
    input wire [31:0]  next_match_hi,
    input wire [31:0]  next_match_lo,
    input wire         next_match_uplink,
    input wire [1:0]   next_match_an,
    input wire         next_match_keep_tail,
    input wire         next_match_keep_hi,
    input wire         next_match_implicit,
    input wire [1:0]   next_explicit_an,
    input wire         next_decide_valid,
    input wire         next_decide_bound,
    input wire [4:0]   next_decide_sa,
    input wire         next_gh_h_ready,
    input wire         next_bind_valid,
    input wire [3:0]   next_bind_sc,
    input wire         next_frame_done,
    input wire         next_tables_cleared,
    input wire [63:0]  next_sctm_dout,
    input wire [63:0]  next_hkm_dout,
    input wire         next_sc_req,
    input wire         next_sc_we,
    input wire [5:0]   next_sc_addr,
    input wire [63:0]  next_sc_wdata,
    input wire         subkey_request,
    input wire         request_write,
    input wire [5:0]   request_addr,
    input wire [63:0]  request_data
);

    // CLOCK AND RESET
    // clock_model.py turns the lookup's flip-flops into formal-step registers, so clk is high in the
    // steps that end with a rising edge. rst_n stands for the synchronized core reset. It falls in any
    // step, rises only in the step after an edge, and stays low for at least two edges, as the
    // synchronizer keeps it. It is low in the first step.
    reg       first_step = 1'b1;
    reg       clk_last = 1'b0;
    reg       rst_n_last = 1'b0;
    reg [1:0] low_edges = 2'd0;
    reg       checking = 1'b0;

    always @($global_clock) begin
        first_step <= 1'b0;
        clk_last <= clk;
        rst_n_last <= rst_n;

        if (rst_n) begin
            low_edges <= 2'd0;
            checking <= checking | ~first_step;
        end else if (clk && low_edges != 2'd3) begin
            low_edges <= low_edges + 2'd1;
        end

        if (first_step) begin
            assume (!rst_n);
        end else if (rst_n && !rst_n_last) begin
            assume (clk_last && low_edges >= 2'd2);
        end
    end

    // LOOKUP INPUTS
    // Every input comes from registers of the same clock, so it changes only at an edge. The data path
    // side, the SC table port and the macro outputs are free.
    reg  [31:0] match_hi = 32'd0;
    reg  [31:0] match_lo = 32'd0;
    reg         match_uplink = 1'b0;
    reg  [1:0]  match_an = 2'd0;
    reg         match_keep_tail = 1'b0;
    reg         match_keep_hi = 1'b0;
    reg         match_implicit = 1'b0;
    reg  [1:0]  explicit_an = 2'd0;
    reg         decide_valid = 1'b0;
    reg         decide_bound = 1'b0;
    reg  [4:0]  decide_sa = 5'd0;
    reg         gh_h_ready = 1'b0;
    reg         bind_valid = 1'b0;
    reg  [3:0]  bind_sc = 4'd0;
    reg         frame_done = 1'b0;
    reg         tables_cleared = 1'b0;
    reg  [63:0] sctm_dout = 64'd0;
    reg  [63:0] hkm_dout = 64'd0;
    reg         sc_req = 1'b0;
    reg         sc_we = 1'b0;
    reg  [5:0]  sc_addr = 6'd0;
    reg  [63:0] sc_wdata = 64'd0;

    always @($global_clock) begin
        if (clk) begin
            match_hi <= next_match_hi;
            match_lo <= next_match_lo;
            match_uplink <= next_match_uplink;
            match_an <= next_match_an;
            match_keep_tail <= next_match_keep_tail;
            match_keep_hi <= next_match_keep_hi;
            match_implicit <= next_match_implicit;
            explicit_an <= next_explicit_an;
            decide_valid <= next_decide_valid;
            decide_bound <= next_decide_bound;
            decide_sa <= next_decide_sa;
            gh_h_ready <= next_gh_h_ready;
            bind_valid <= next_bind_valid;
            bind_sc <= next_bind_sc;
            frame_done <= next_frame_done;
            tables_cleared <= next_tables_cleared;
            sctm_dout <= next_sctm_dout;
            hkm_dout <= next_hkm_dout;
            sc_req <= next_sc_req;
            sc_we <= next_sc_we;
            sc_addr <= next_sc_addr;
            sc_wdata <= next_sc_wdata;
        end
    end

    // HOST SUBKEY REQUEST
    // As the register access drives it, hk_req rises with hk_we, hk_addr and hk_wdata and holds all four
    // until hk_done. The fields are the bridge's command registers, which follow other commands while
    // hk_req is low and have no reset. hk_req and hk_we are cleared at once by the reset, as their
    // registers are. The fields of the latest write request are kept for the check.
    reg         request = 1'b0;
    reg         request_we = 1'b0;
    reg  [5:0]  hk_addr = 6'd0;
    reg  [63:0] hk_wdata = 64'd0;
    wire        hk_req = request & rst_n;
    wire        hk_we = request_we & rst_n;
    wire        hk_done;
    reg         requested = 1'b0;
    reg  [5:0]  requested_addr = 6'd0;
    reg  [63:0] requested_data = 64'd0;

    always @($global_clock) begin
        if (!rst_n) begin
            request <= 1'b0;
            request_we <= 1'b0;
        end else if (clk) begin
            if (!request) begin
                request_we <= request_write;
                hk_addr <= request_addr;
                hk_wdata <= request_data;
                if (subkey_request) begin
                    request <= 1'b1;
                    if (request_write) begin
                        requested <= 1'b1;
                        requested_addr <= request_addr;
                        requested_data <= request_data;
                    end
                end
            end else if (hk_done) begin
                request <= 1'b0;
            end
        end
    end

    // DESIGN
    wire         match_sc_hit;
    wire [3:0]   match_sc;
    wire         match_sa_hit;
    wire [4:0]   match_sa;
    wire         match_cipher;
    wire         explicit_sc_hit;
    wire [3:0]   explicit_sc;
    wire         explicit_sa_hit;
    wire [4:0]   explicit_sa;
    wire         explicit_cipher;
    wire [31:0]  sa_valid;
    wire         gh_h_valid;
    wire [127:0] gh_h_data;
    wire [1:0]   gh_h_lead;
    wire         attr_valid;
    wire [31:0]  attr_window;
    wire         attr_protect;
    wire         sctm_ren;
    wire         sctm_wen;
    wire [5:0]   sctm_addr;
    wire [63:0]  sctm_din;
    wire         hkm_ren;
    wire         hkm_wen;
    wire [5:0]   hkm_addr;
    wire [63:0]  hkm_din;
    wire         sc_done;
    wire [1:0]   sc_status;
    wire [63:0]  sc_rdata;
    wire [1:0]   hk_status;
    wire [63:0]  hk_rdata;
    wire         busy;

    sa_lookup lookup (
        .clk(clk),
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
        .bind_valid(bind_valid),
        .bind_sc(bind_sc),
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
        .busy(busy)
    );

    // MACRO WRITES
    // The macro takes its pins at every edge of clk. A write enable there carries the address and the
    // data of the latest write request.
    always @($global_clock) begin
        if (clk && checking && hkm_wen) begin
            assert (requested);
            assert (hkm_addr == requested_addr);
            assert (hkm_din == requested_data);
        end
    end

    // REACHED
    // The cover run reaches a write enable at the pins after an edge with the reset asserted, which only
    // a write taken old at the edge where the reset falls can leave there.
    reg reset_at_edge = 1'b1;

    always @($global_clock) begin
        if (clk) begin
            reset_at_edge <= !rst_n;
        end
        cover (clk && checking && reset_at_edge && hkm_wen);
    end

endmodule
