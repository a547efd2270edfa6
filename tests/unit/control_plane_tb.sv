`timescale 1ps/1ps

// DATA PLANE HOST PORT STAND-IN
module port_standin #(
    parameter ADDR_WIDTH = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  req,
    input  logic                  we,
    input  logic [ADDR_WIDTH-1:0] addr,
    input  logic [63:0]           wdata,
    output logic                  done,
    output logic [1:0]            status,
    output logic [63:0]           rdata
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    logic [63:0]           mem [0:DEPTH-1];
    logic [DEPTH-1:0]      refuse = '0;
    int                    delay = 2;
    int                    errors = 0;
    int                    writes = 0;
    int                    reads = 0;
    logic                  busy;
    logic                  done_last;
    int                    count;
    logic                  held_we;
    logic [ADDR_WIDTH-1:0] held_addr;
    logic [63:0]           held_wdata;
    logic                  started = 1'b0;

    initial begin
        #1us;
        started = 1'b1;
    end

    initial begin
        for (int i = 0; i < DEPTH; i++) begin
            mem[i] = {$urandom, $urandom};
        end
    end

    // The data plane loses a pending host request in a core reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            done_last <= 1'b0;
            status <= 2'd0;
            rdata <= 64'd0;
            count <= 0;
        end else begin
            done <= 1'b0;
            done_last <= done;
            if (started && done_last && req) begin
                errors++;
                $display("ERROR %m at %0t ps: request still high after done", $time);
            end
            if (busy) begin
                if (started && (!req || we !== held_we || addr !== held_addr || wdata !== held_wdata)) begin
                    errors++;
                    $display("ERROR %m at %0t ps: request changed while pending", $time);
                end
                if (count == 0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    if (refuse[held_addr]) begin
                        status <= 2'd1;
                        rdata <= 64'd0;
                    end else if (held_we) begin
                        status <= 2'd0;
                        rdata <= 64'd0;
                        mem[held_addr] <= held_wdata;
                        writes++;
                    end else begin
                        status <= 2'd0;
                        rdata <= mem[held_addr];
                        reads++;
                    end
                end else begin
                    count <= count - 1;
                end
            end else if (req && !done && !done_last) begin
                busy <= 1'b1;
                count <= delay;
                held_we <= we;
                held_addr <= addr;
                held_wdata <= wdata;
            end
        end
    end

endmodule

module control_plane_tb;

    localparam LANES = 3;
    localparam MACROS = 2 * LANES + 7;
    localparam M_SC = 2 * LANES;
    localparam M_HK = 2 * LANES + 1;
    localparam M_PN = 2 * LANES + 2;
    localparam M_CNT_SC = 2 * LANES + 3;
    localparam M_CNT_SA = 2 * LANES + 4;
    localparam M_EB_HI = 2 * LANES + 5;
    localparam M_EB_LO = 2 * LANES + 6;

    localparam [3:0] OK = 4'd0;
    localparam [3:0] REFUSED = 4'd1;
    localparam [3:0] BAD_ADDRESS = 4'd2;
    localparam [3:0] BUSY = 4'd3;
    localparam [3:0] CORE_RESET = 4'd4;
    localparam [3:0] NO_ANSWER = 4'hE;

    localparam [63:0] ID_VALUE = 64'h4D41_4353_0001_0000;

    int errors = 0;

    function automatic void error(input string text);
        errors++;
        $display("ERROR at %0t ps: %s", $time, text);
    endfunction

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_pad_rst_n = 1'b1;
    logic ring_pad_rst_n = 1'b1;
    wire  core_rst_n;
    wire  ring_rst_n;

    // Both pins fall before the first clock edge. A pin held low from time zero has no falling edge, so the
    // synchronizers would keep their random start state until their first clock edge.
    initial begin
        #1;
        core_pad_rst_n = 1'b0;
        ring_pad_rst_n = 1'b0;
    end

    always #4255 core_clk = ~core_clk;

    initial begin
        #($urandom_range(1, 49999));
        forever #25000 ring_clk = ~ring_clk;
    end

    reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_n(core_pad_rst_n),
        .test_mode(1'b0),
        .sync_rst_n(core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .rst_n(ring_pad_rst_n),
        .test_mode(1'b0),
        .sync_rst_n(ring_rst_n)
    );

    // DEVICE UNDER TEST
    logic [15:0]         ring_in_data = 16'h0000;
    logic                ring_in_valid = 1'b0;
    wire  [15:0]         ring_out_data;
    wire                 ring_out_valid;
    logic [31:0]         sa_valid = 32'h0;
    wire                 sc_req;
    wire                 sc_we;
    wire  [5:0]          sc_addr;
    wire  [63:0]         sc_wdata;
    wire                 sc_done;
    wire  [1:0]          sc_status;
    wire  [63:0]         sc_rdata;
    wire                 hk_req;
    wire                 hk_we;
    wire  [5:0]          hk_addr;
    wire  [63:0]         hk_wdata;
    wire                 hk_done;
    wire  [1:0]          hk_status;
    wire  [63:0]         hk_rdata;
    wire                 pn_req;
    wire                 pn_we;
    wire  [4:0]          pn_addr;
    wire  [63:0]         pn_wdata;
    wire                 pn_done;
    wire  [1:0]          pn_status;
    wire  [63:0]         pn_rdata;
    wire                 key_wr;
    wire  [9:0]          key_wr_addr;
    wire  [63:0]         key_wr_data;
    logic [LANES-1:0]    key_done = '0;
    logic                stat_valid;
    wire                 stat_ready;
    logic [2:0]          stat_verdict;
    logic                stat_uplink;
    logic                stat_sc_hit;
    logic [3:0]          stat_sc;
    logic [4:0]          stat_sa;
    logic                stat_encrypted;
    logic [10:0]         stat_octets;
    wire                 cnt_sc_ren;
    wire                 cnt_sc_wen;
    wire  [7:0]          cnt_sc_addr;
    wire  [63:0]         cnt_sc_din;
    wire  [63:0]         cnt_sc_dout;
    wire                 cnt_sa_ren;
    wire                 cnt_sa_wen;
    wire  [7:0]          cnt_sa_addr;
    wire  [63:0]         cnt_sa_din;
    wire  [63:0]         cnt_sa_dout;
    wire                 quiesce;
    logic                idle;
    wire                 tables_cleared;
    wire                 ready_enable;
    wire                 bist_en;
    wire  [8:0]          bist_addr;
    wire                 bist_data;
    wire  [MACROS-1:0]   bist_ren;
    wire  [MACROS-1:0]   bist_wen;
    wire                 bist_expect;
    wire  [MACROS-1:0]   bist_check;
    wire  [MACROS-1:0]   bist_mismatch;

    control_plane #(
        .LANES(LANES)
    ) dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .scan_en(1'b0),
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

    // MACROS
    // Every macro of the block, as kit models behind the project's wrappers. Only the counters have a
    // functional user here.
    genvar key_macro;
    generate
        for (key_macro = 0; key_macro < 2 * LANES; key_macro++) begin : g_round_keys
            sram_512x64 u_macro (
                .clk(core_clk),
                .ren(1'b0),
                .wen(1'b0),
                .addr(9'd0),
                .din(64'd0),
                .dout(),
                .bist_en(bist_en),
                .bist_ren(bist_ren[key_macro]),
                .bist_wen(bist_wen[key_macro]),
                .bist_addr(bist_addr),
                .bist_din({64{bist_data}}),
                .bist_expect(bist_expect),
                .bist_check(bist_check[key_macro]),
                .bist_mismatch(bist_mismatch[key_macro])
            );
        end
    endgenerate

    sram_64x64 u_sc_table (
        .clk(core_clk), .ren(1'b0), .wen(1'b0), .addr(6'd0), .din(64'd0), .dout(),
        .bist_en(bist_en), .bist_ren(bist_ren[M_SC]), .bist_wen(bist_wen[M_SC]),
        .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_expect(bist_expect),
        .bist_check(bist_check[M_SC]), .bist_mismatch(bist_mismatch[M_SC])
    );

    sram_64x64 u_hash_keys (
        .clk(core_clk), .ren(1'b0), .wen(1'b0), .addr(6'd0), .din(64'd0), .dout(),
        .bist_en(bist_en), .bist_ren(bist_ren[M_HK]), .bist_wen(bist_wen[M_HK]),
        .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_expect(bist_expect),
        .bist_check(bist_check[M_HK]), .bist_mismatch(bist_mismatch[M_HK])
    );

    sram_64x64 u_pn_state (
        .clk(core_clk), .ren(1'b0), .wen(1'b0), .addr(6'd0), .din(64'd0), .dout(),
        .bist_en(bist_en), .bist_ren(bist_ren[M_PN]), .bist_wen(bist_wen[M_PN]),
        .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_expect(bist_expect),
        .bist_check(bist_check[M_PN]), .bist_mismatch(bist_mismatch[M_PN])
    );

    sram_256x64 u_counters_sc (
        .clk(core_clk), .ren(cnt_sc_ren), .wen(cnt_sc_wen), .addr(cnt_sc_addr), .din(cnt_sc_din),
        .dout(cnt_sc_dout), .bist_en(bist_en), .bist_ren(bist_ren[M_CNT_SC]),
        .bist_wen(bist_wen[M_CNT_SC]), .bist_addr(bist_addr[7:0]), .bist_din({64{bist_data}}),
        .bist_expect(bist_expect), .bist_check(bist_check[M_CNT_SC]), .bist_mismatch(bist_mismatch[M_CNT_SC])
    );

    sram_256x64 u_counters_sa (
        .clk(core_clk), .ren(cnt_sa_ren), .wen(cnt_sa_wen), .addr(cnt_sa_addr), .din(cnt_sa_din),
        .dout(cnt_sa_dout), .bist_en(bist_en), .bist_ren(bist_ren[M_CNT_SA]),
        .bist_wen(bist_wen[M_CNT_SA]), .bist_addr(bist_addr[7:0]), .bist_din({64{bist_data}}),
        .bist_expect(bist_expect), .bist_check(bist_check[M_CNT_SA]), .bist_mismatch(bist_mismatch[M_CNT_SA])
    );

    sram_2p_256x32 u_eb_hi (
        .clk(core_clk), .wen(1'b0), .waddr(8'd0), .din(32'd0), .ren(1'b0), .raddr(8'd0),
        .dout(), .bist_en(bist_en), .bist_ren(bist_ren[M_EB_HI]),
        .bist_wen(bist_wen[M_EB_HI]), .bist_addr(bist_addr[7:0]), .bist_din({32{bist_data}}),
        .bist_expect(bist_expect), .bist_check(bist_check[M_EB_HI]), .bist_mismatch(bist_mismatch[M_EB_HI])
    );

    sram_2p_256x32 u_eb_lo (
        .clk(core_clk), .wen(1'b0), .waddr(8'd0), .din(32'd0), .ren(1'b0), .raddr(8'd0),
        .dout(), .bist_en(bist_en), .bist_ren(bist_ren[M_EB_LO]),
        .bist_wen(bist_wen[M_EB_LO]), .bist_addr(bist_addr[7:0]), .bist_din({32{bist_data}}),
        .bist_expect(bist_expect), .bist_check(bist_check[M_EB_LO]), .bist_mismatch(bist_mismatch[M_EB_LO])
    );

    // DATA PLANE STAND-IN
    port_standin #(.ADDR_WIDTH(6)) u_sc_port (
        .clk(core_clk), .rst_n(core_rst_n), .req(sc_req), .we(sc_we), .addr(sc_addr),
        .wdata(sc_wdata), .done(sc_done), .status(sc_status), .rdata(sc_rdata)
    );

    port_standin #(.ADDR_WIDTH(6)) u_hk_port (
        .clk(core_clk), .rst_n(core_rst_n), .req(hk_req), .we(hk_we), .addr(hk_addr),
        .wdata(hk_wdata), .done(hk_done), .status(hk_status), .rdata(hk_rdata)
    );

    port_standin #(.ADDR_WIDTH(5)) u_pn_port (
        .clk(core_clk), .rst_n(core_rst_n), .req(pn_req), .we(pn_we), .addr(pn_addr),
        .wdata(pn_wdata), .done(pn_done), .status(pn_status), .rdata(pn_rdata)
    );

    // Idle follows quiesce after a delay, as the data plane drains its frames.
    int idle_delay = 20;
    int quiesce_cycles;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            quiesce_cycles <= 0;
            idle <= 1'b0;
        end else begin
            quiesce_cycles <= quiesce ? quiesce_cycles + 1 : 0;
            idle <= quiesce && quiesce_cycles >= idle_delay && !stat_valid;
        end
    end

    // Statistics events while traffic runs, and the counters they should leave.
    logic        traffic = 1'b0;
    int          gap;
    int          events = 0;
    logic [63:0] ref_sc [0:255];
    logic [63:0] ref_sa [0:255];
    logic [31:0] ref_uplink [0:5];

    function automatic void apply_event(input logic [2:0] verdict, input logic uplink, input logic hit,
                                        input logic [3:0] sc, input logic [4:0] sa, input logic encrypted,
                                        input logic [10:0] octets);
        case (verdict)
            3'd0: begin
                ref_sc[{sc, 4'd0}] += 1;
                ref_sc[{sc, 3'b010, encrypted}] += octets;
                ref_sa[{sa, 3'd0}] += 1;
                ref_sa[{sa, 3'd3}] += octets;
            end
            3'd1: ref_uplink[{2'd0, uplink}] += 1;
            3'd2: ref_uplink[{2'd1, uplink}] += 1;
            3'd3: begin
                if (hit) begin
                    ref_sc[{sc, 4'd3}] += 1;
                end else begin
                    ref_uplink[{2'd2, uplink}] += 1;
                end
            end
            3'd4: begin
                ref_sc[{sc, 4'd1}] += 1;
                ref_sa[{sa, 3'd1}] += 1;
            end
            3'd5: begin
                ref_sc[{sc, 4'd2}] += 1;
                ref_sa[{sa, 3'd2}] += 1;
            end
            default: begin
            end
        endcase
    endfunction

    // A core reset clears the uplink counters. The table clear after it, or after BIST, zeroes both counter
    // macros, and the uplink counters keep what they hold then.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stat_valid <= 1'b0;
            gap <= 0;
            for (int i = 0; i < 6; i++) begin
                ref_uplink[i] = 32'd0;
            end
        end else if (stat_valid) begin
            if (stat_ready) begin
                apply_event(stat_verdict, stat_uplink, stat_sc_hit, stat_sc, stat_sa, stat_encrypted, stat_octets);
                events++;
                stat_valid <= 1'b0;
                gap <= $urandom_range(0, 10);
            end
        end else if (gap > 0) begin
            gap <= gap - 1;
        end else if (traffic && (!quiesce || quiesce_cycles < 4)) begin
            stat_valid <= 1'b1;
            stat_verdict <= 3'($urandom_range(0, 5));
            stat_uplink <= 1'($urandom);
            stat_sc_hit <= 1'($urandom);
            stat_sc <= 4'($urandom_range(0, 3));
            stat_sa <= 5'($urandom_range(0, 7));
            stat_encrypted <= 1'($urandom);
            stat_octets <= 11'($urandom);
        end
    end

    // BIST only while the data plane is quiesced and idle
    int cleared_pulses = 0;
    int key_writes = 0;
    logic [63:0] key_seen [0:1023];
    logic key_wr_last = 1'b0;
    int hold_most = 0;

    always @(posedge ring_clk) begin
        if (ring_rst_n && started && dut.u_ring_node.hold_count > hold_most) begin
            hold_most = dut.u_ring_node.hold_count;
        end
    end

    logic started = 1'b0;

    initial begin
        #1us;
        started = 1'b1;
    end

    always @(posedge core_clk) begin
        if (!started) begin
        end else if (core_rst_n && bist_en && !(quiesce && idle && !ready_enable)) begin
            error("bist_en without quiesce and idle");
        end
        if (started && core_rst_n && tables_cleared) begin
            cleared_pulses++;
        end
        if (core_rst_n && tables_cleared) begin
            for (int i = 0; i < 256; i++) begin
                ref_sc[i] = 64'd0;
                ref_sa[i] = 64'd0;
            end
        end
        if (key_wr && !key_wr_last) begin
            key_writes++;
            key_seen[key_wr_addr] = key_wr_data;
        end
        if (core_rst_n && !key_wr && key_wr_last && key_done != {LANES{1'b1}}) begin
            error("key_wr fell before every lane reported its write");
        end
        key_wr_last <= key_wr;
    end

    // Each lane reports its copy written after a random wait, as a lane does when it reads keys.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            key_done <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                key_done[lane] <= key_wr & (key_done[lane] | ($urandom_range(0, 3) == 0));
            end
        end
    end

    // RING HOST
    logic [255:0] packet_words = '0;
    int           packet_length = 0;
    logic [255:0] forward_expect [$];
    int           forward_expect_length [$];
    int           forwarded = 0;
    logic [255:0] answers [$];
    int           answer_lengths [$];
    time          answer_times [$];
    time          packet_time;
    time          header_time;
    logic         ring_sending = 1'b0;
    time          header_sent;
    logic [7:0]   tag_next = 8'h00;
    logic         tolerate = 1'b0;

    function automatic void classify(input logic [255:0] words, input int length);
        if (forward_expect.size() > 0 && forward_expect_length[0] == length && forward_expect[0] == words) begin
            void'(forward_expect.pop_front());
            void'(forward_expect_length.pop_front());
            forwarded++;
        end else if (words[15:12] == 4'hF && words[7:0] < 8'hE0) begin
            answers.push_back(words);
            answer_lengths.push_back(length);
            answer_times.push_back(packet_time);
        end else if (!tolerate) begin
            error($sformatf("unexpected packet of %0d words, first %h", length, words[15:0]));
        end
    endfunction

    always @(negedge ring_clk) begin
        if (ring_out_valid) begin
            if (packet_length == 0) begin
                packet_time = $time;
            end
            if (packet_length < 16) begin
                packet_words[16 * packet_length +: 16] = ring_out_data;
            end
            packet_length++;
        end else begin
            if (ring_rst_n && ring_out_data !== 16'h0000) begin
                error("ring_out_data not zero while idle");
            end
            if (packet_length > 0) begin
                classify(packet_words, packet_length);
                packet_length = 0;
                packet_words = '0;
            end
        end
    end

    // A packet that a ring reset cuts ends there. The next one starts no earlier than the first edge after
    // the node leaves reset, because words arriving during the release would start a packet mid-way.
    task automatic send_packet(input logic [255:0] words, input int length);
        while (ring_sending || !ring_pad_rst_n || ring_rst_n !== 1'b1) begin
            @(negedge ring_clk);
        end
        ring_sending = 1'b1;
        for (int i = 0; i < length; i++) begin
            @(negedge ring_clk);
            if (!ring_pad_rst_n) begin
                break;
            end
            ring_in_valid = 1'b1;
            ring_in_data = words[16 * i +: 16];
            if (i == 0) begin
                header_sent = $time;
            end
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
        ring_sending = 1'b0;
    endtask

    function automatic logic [7:0] new_tag();
        logic [7:0] tag = tag_next;
        tag_next = (tag_next == 8'hDF) ? 8'h00 : tag_next + 8'd1;
        return tag;
    endfunction

    function automatic logic [255:0] request_words(input logic write, input logic [31:0] addr,
                                                   input logic [63:0] wdata, input logic [7:0] tag);
        logic [255:0] words = '0;
        words[15:0] = {4'h0, write ? 4'h1 : 4'h0, tag};
        words[31:16] = addr[31:16];
        words[47:32] = addr[15:0];
        words[63:48] = wdata[63:48];
        words[79:64] = wdata[47:32];
        words[95:80] = wdata[31:16];
        words[111:96] = wdata[15:0];
        return words;
    endfunction

    function automatic int find_answer(input logic [7:0] tag);
        for (int i = 0; i < answers.size(); i++) begin
            if (answers[i][7:0] == tag) begin
                return i;
            end
        end
        return -1;
    endfunction

    task automatic wait_answer(input logic [7:0] tag, input logic write, output logic [3:0] status,
                               output logic [63:0] rdata);
        int index;
        int waited = 0;
        logic [255:0] words;
        int length;
        status = NO_ANSWER;
        rdata = 64'd0;
        forever begin
            index = find_answer(tag);
            if (index >= 0) begin
                words = answers[index];
                length = answer_lengths[index];
                header_time = answer_times[index];
                answers.delete(index);
                answer_lengths.delete(index);
                answer_times.delete(index);
                status = words[11:8];
                if (length != ((!write && status == OK) ? 5 : 1)) begin
                    error($sformatf("answer to tag %h has %0d words", tag, length));
                end
                rdata = {words[31:16], words[47:32], words[63:48], words[79:64]};
                return;
            end
            if (waited > 6000) begin
                error($sformatf("no answer to tag %h", tag));
                return;
            end
            @(negedge ring_clk);
            waited++;
        end
    endtask

    task automatic ring_access(input logic write, input logic [31:0] addr, input logic [63:0] wdata,
                               output logic [3:0] status, output logic [63:0] rdata);
        logic [7:0] tag = new_tag();
        send_packet(request_words(write, addr, wdata, tag), write ? 7 : 3);
        wait_answer(tag, write, status, rdata);
    endtask

    task automatic check_read(input logic [31:0] addr, input logic [3:0] status_expected,
                              input logic [63:0] data_expected, input string what);
        logic [3:0] status;
        logic [63:0] rdata;
        ring_access(1'b0, addr, 64'd0, status, rdata);
        if (status !== status_expected) begin
            error($sformatf("%s: read %h answered %0d, expected %0d", what, addr, status, status_expected));
        end else if (status == OK && rdata !== data_expected) begin
            error($sformatf("%s: read %h gave %h, expected %h", what, addr, rdata, data_expected));
        end
    endtask

    task automatic check_write(input logic [31:0] addr, input logic [63:0] wdata,
                               input logic [3:0] status_expected, input string what);
        logic [3:0] status;
        logic [63:0] rdata;
        ring_access(1'b1, addr, wdata, status, rdata);
        if (status !== status_expected) begin
            error($sformatf("%s: write %h answered %0d, expected %0d", what, addr, status, status_expected));
        end
    endtask

    task automatic wait_ready();
        logic [3:0] status;
        logic [63:0] rdata;
        for (int i = 0; i < 400; i++) begin
            ring_access(1'b0, 32'h0000_0001, 64'd0, status, rdata);
            if (status == OK && rdata[4] && !rdata[0] && !rdata[1]) begin
                return;
            end
        end
        error("ingress never became ready");
    endtask

    function automatic logic [255:0] random_packet(input int length);
        logic [255:0] words = '0;
        for (int i = 0; i < length; i++) begin
            words[16 * i +: 16] = 16'($urandom);
        end
        words[15:12] = 4'($urandom_range(1, 15));
        if (words[15:12] == 4'hF) begin
            words[7:0] = 8'($urandom_range(8'hE0, 8'hFF));
        end
        return words;
    endfunction

    function automatic logic [255:0] forwarded_form(input logic [255:0] words);
        logic [255:0] result = words;
        if (words[15:12] != 4'hF) begin
            result[15:12] = words[15:12] - 4'd1;
        end
        return result;
    endfunction

    // Sends a packet addressed past this node and expects it back with one hop less.
    task automatic send_forward(input int length);
        logic [255:0] words = random_packet(length);
        forward_expect.push_back(forwarded_form(words));
        forward_expect_length.push_back(length);
        send_packet(words, length);
    endtask

    task automatic idle_ring(input int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic check_counters(input string what);
        for (int sc = 0; sc < 4; sc++) begin
            for (int counter = 0; counter < 6; counter++) begin
                check_read(32'h3000 + sc * 16 + counter, OK, ref_sc[sc * 16 + counter], what);
            end
        end
        for (int sa = 0; sa < 8; sa++) begin
            for (int counter = 0; counter < 4; counter++) begin
                check_read(32'h3100 + sa * 8 + counter, OK, ref_sa[sa * 8 + counter], what);
            end
        end
        for (int index = 0; index < 6; index++) begin
            check_read(32'h0010 + index, OK, {32'd0, ref_uplink[index]}, what);
        end
    endtask

    task automatic clear_reference();
        for (int i = 0; i < 256; i++) begin
            ref_sc[i] = 64'd0;
            ref_sa[i] = 64'd0;
        end
        for (int i = 0; i < 6; i++) begin
            ref_uplink[i] = 32'd0;
        end
    endtask

    // REQUEST BURSTS
    typedef struct {
        logic [7:0]  tag;
        logic        write;
        logic [31:0] address;
        logic [63:0] data;
        time         sent;
        int          length;
        int          answers;
        logic [3:0]  status;
        logic [63:0] rdata;
        int          answer_length;
        time         first_left;
        time         last_left;
    } burst_request;

    burst_request burst [$];
    int           burst_rounds = 0;
    int           burst_busy = 0;
    int           burst_executed = 0;
    int           burst_waiting_most = 0;

    function automatic void collect_burst();
        int index;
        logic [255:0] words;
        for (int k = 0; k < burst.size(); k++) begin
            index = find_answer(burst[k].tag);
            while (index >= 0) begin
                words = answers[index];
                if (burst[k].answers == 0) begin
                    burst[k].status = words[11:8];
                    burst[k].rdata = {words[31:16], words[47:32], words[63:48], words[79:64]};
                    burst[k].answer_length = answer_lengths[index];
                    burst[k].first_left = answer_times[index];
                    burst[k].last_left = answer_times[index] + (answer_lengths[index] - 1) * 50ns;
                end
                burst[k].answers++;
                answers.delete(index);
                answer_lengths.delete(index);
                answer_times.delete(index);
                index = find_answer(burst[k].tag);
            end
        end
    endfunction

    function automatic logic burst_answered();
        foreach (burst[k]) begin
            if (burst[k].answers == 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Sends an SC table read and then followers at the closest spacing, with forwarded packets and writes
    // among them when forwarding is set. A follower whose header arrives while an executed request still
    // has answer words to send must be BUSY, and one whose header comes after every earlier answer has
    // left must be executed. Between the two either outcome is accepted, which covers a header that arrives
    // while only BUSY answers wait. Margins of two ring cycles keep clear of the edge at which the node
    // decides.
    task automatic request_burst(input int delay, input int followers, input logic forwarding);
        burst_request request;
        int waited = 0;
        int kind;
        time busy_left = 0;
        logic must_busy;
        logic must_execute;
        logic writes_known = 1'b1;
        logic [31:0] uplink_value = ref_uplink[3];
        string       name;
        int          waiting;

        burst.delete();
        burst_rounds++;
        idle_ring(20);
        if (answers.size() != 0) begin
            error($sformatf("%0d answers nobody asked for before a burst", answers.size()));
            answers.delete();
            answer_lengths.delete();
            answer_times.delete();
        end
        u_sc_port.delay = delay;

        // Requests
        for (int k = 0; k <= followers; k++) begin
            kind = (k == 0) ? 1 : $urandom_range(0, forwarding ? 2 : 1);
            request = '{default: '0};
            request.tag = new_tag();
            request.write = (kind == 2);
            case (kind)
                0: request.address = 32'h0000_0000;
                1: request.address = 32'h2000 | $urandom_range(0, 63);
                default: request.address = 32'h0000_0013;
            endcase
            request.data = {$urandom, $urandom};
            request.length = request.write ? 7 : 3;
            if (k > 0 && forwarding) begin
                repeat ($urandom_range(0, 3)) begin
                    send_forward($urandom_range(1, 16));
                end
            end
            send_packet(request_words(request.write, request.address, request.data, request.tag),
                        request.length);
            request.sent = header_sent;
            burst.push_back(request);
        end

        // Answers
        collect_burst();
        while (!burst_answered() && waited < 2000) begin
            @(negedge ring_clk);
            waited++;
            collect_burst();
        end
        idle_ring(40);
        collect_burst();

        // Checks
        for (int k = 0; k < burst.size(); k++) begin
            request = burst[k];
            name = request.write ? "write" : "read";
            if (request.answers == 0) begin
                error($sformatf("burst %0d: request %0d of %0d (tag %h, %s %h) got no answer", burst_rounds, k + 1,
                                burst.size(), request.tag, name, request.address));
                if (request.write) begin
                    writes_known = 1'b0;
                end
                continue;
            end
            if (request.answers > 1) begin
                error($sformatf("burst %0d: request %0d of %0d (tag %h) got %0d answers", burst_rounds, k + 1,
                                burst.size(), request.tag, request.answers));
            end
            if (request.answer_length != ((!request.write && request.status == OK) ? 5 : 1)) begin
                error($sformatf("burst %0d: answer to request %0d (tag %h, status %0d) has %0d words",
                                burst_rounds, k + 1, request.tag, request.status, request.answer_length));
            end

            must_busy = 1'b0;
            must_execute = 1'b1;
            for (int j = 0; j < k; j++) begin
                if (burst[j].answers == 0 || burst[j].last_left > request.sent - 100ns) begin
                    must_execute = 1'b0;
                end
                if (burst[j].answers != 0 && burst[j].status == OK
                    && burst[j].last_left >= request.sent + 100ns) begin
                    must_busy = 1'b1;
                end
            end

            if (request.status == BUSY) begin
                burst_busy++;
                if (must_execute) begin
                    error($sformatf("burst %0d: request %0d of %0d (tag %h) answered BUSY after every earlier %s",
                                    burst_rounds, k + 1, burst.size(), request.tag, "answer had left"));
                end
                if (request.first_left <= busy_left) begin
                    error($sformatf("burst %0d: BUSY answer to request %0d of %0d (tag %h) left before an %s",
                                    burst_rounds, k + 1, burst.size(), request.tag, "earlier one"));
                end
                busy_left = request.first_left;
            end else if (request.status == OK) begin
                burst_executed++;
                if (must_busy) begin
                    error($sformatf("burst %0d: request %0d of %0d (tag %h) executed while an earlier %s",
                                    burst_rounds, k + 1, burst.size(), request.tag, "one was in progress"));
                end
                if (request.write) begin
                    uplink_value = request.data[31:0];
                end else if (request.address == 32'h0000_0000 && request.rdata !== ID_VALUE) begin
                    error($sformatf("burst %0d: ID read gave %h", burst_rounds, request.rdata));
                end else if (request.address != 32'h0000_0000
                             && request.rdata !== u_sc_port.mem[request.address[5:0]]) begin
                    error($sformatf("burst %0d: SC read %h gave %h, expected %h", burst_rounds, request.address,
                                    request.rdata, u_sc_port.mem[request.address[5:0]]));
                end
            end else begin
                error($sformatf("burst %0d: request %0d of %0d (tag %h) answered %0d, expected BUSY or OK",
                                burst_rounds, k + 1, burst.size(), request.tag, request.status));
            end
        end

        if (burst[0].answers != 0 && burst[0].status !== OK) begin
            error($sformatf("burst %0d: first request answered %0d", burst_rounds, burst[0].status));
        end

        // BUSY answers waiting at once, each from the idle cycle after its request to its header. A lost
        // answer waits to the end.
        for (int k = 1; k < burst.size(); k++) begin
            if (burst[k].answers == 0) begin
                burst[k].status = BUSY;
                burst[k].first_left = $time;
            end
        end
        foreach (burst[k]) begin
            if (burst[k].status == BUSY) begin
                waiting = 0;
                foreach (burst[j]) begin
                    if (burst[j].status == BUSY
                        && burst[j].sent + burst[j].length * 50ns <= burst[k].sent + burst[k].length * 50ns
                        && burst[j].first_left > burst[k].sent + burst[k].length * 50ns) begin
                        waiting++;
                    end
                end
                if (waiting > burst_waiting_most) begin
                    burst_waiting_most = waiting;
                end
            end
        end
        if (forward_expect.size() != 0) begin
            error($sformatf("burst %0d: %0d forwarded packets missing", burst_rounds, forward_expect.size()));
            forward_expect.delete();
            forward_expect_length.delete();
        end

        // A BUSY write changes nothing. After an unanswered write the counter is unknown and is written again.
        u_sc_port.delay = 2;
        if (writes_known) begin
            ref_uplink[3] = uplink_value;
            check_read(32'h0000_0013, OK, {32'd0, ref_uplink[3]}, "uplink counter after a burst");
        end else begin
            ref_uplink[3] = $urandom;
            check_write(32'h0000_0013, {32'd0, ref_uplink[3]}, OK, "uplink counter after a lost answer");
        end
    endtask

    // SEQUENCE
    logic [3:0]  status;
    logic [63:0] rdata;
    logic [63:0] value;
    logic [31:0] address;
    int          key_writes_before;
    int          writes_before;
    time         reset_time;
    time         answer_time;
    logic [7:0]  tag;
    logic [7:0]  tag_second;
    int          sa;
    int          index;
    logic [255:0] words;
    logic [31:0] unmapped [20] = '{32'h0000_0004, 32'h0000_000F, 32'h0000_0016, 32'h0000_0017,
                                   32'h0000_0100, 32'h0000_0FFF, 32'h0000_1400, 32'h0000_1FFF,
                                   32'h0000_2040, 32'h0000_20FF, 32'h0000_2140, 32'h0000_2220,
                                   32'h0000_22FF, 32'h0000_2FFF, 32'h0000_3200, 32'h0000_FFFF,
                                   32'h0001_0000, 32'h0001_2000, 32'h8000_0001, 32'hFFFF_3000};

    initial begin
        #400ms;
        error("watchdog expired");
        $display("FAIL");
        $finish;
    end

    initial begin
        clear_reference();

        // RESET AND CLEAR
        idle_delay = 3000;
        repeat (10) @(negedge ring_clk);
        ring_pad_rst_n = 1'b1;
        #($urandom_range(0, 49999));
        core_pad_rst_n = 1'b1;
        wait (ring_rst_n === 1'b1);
        @(negedge ring_clk);
        check_read(32'h0000_0000, OK, ID_VALUE, "ID during clear");
        check_read(32'h0000_0001, OK, 64'h1, "STATUS during clear");
        check_write(32'h0000_2000, 64'h1, REFUSED, "SC table write during clear");
        check_read(32'h0000_3005, REFUSED, 64'd0, "counter read during clear");
        check_read(32'h0000_2205, REFUSED, 64'd0, "PN read during clear");
        check_write(32'h0000_0010, 64'h5, REFUSED, "uplink write during clear");
        check_read(32'h0000_0011, OK, 64'd0, "uplink read during clear");
        check_write(32'h0000_1000, 64'h5, REFUSED, "key write during clear");
        check_write(32'h0000_0002, 64'h1, REFUSED, "BIST start during clear");
        check_write(32'h0000_0004, 64'h1, BAD_ADDRESS, "unmapped write during clear");
        idle_delay = 20;
        wait_ready();
        if (cleared_pulses != 1) begin
            error($sformatf("%0d tables_cleared pulses after reset", cleared_pulses));
        end

        // ADDRESS MAP
        check_read(32'h0000_0000, OK, ID_VALUE, "ID");
        check_read(32'h0000_0001, OK, 64'h10, "STATUS after clear");
        check_read(32'h0000_0002, OK, 64'd0, "BIST_CONTROL reads zero");
        check_read(32'h0000_0003, OK, 64'd0, "BIST_RESULT after reset");
        check_write(32'h0000_0000, 64'h1, REFUSED, "ID write");
        check_write(32'h0000_0001, 64'h1, REFUSED, "STATUS write");
        check_write(32'h0000_0003, 64'h1, REFUSED, "BIST_RESULT write");
        check_write(32'h0000_0002, 64'h0, OK, "BIST_CONTROL write of zero");
        check_read(32'h0000_1005, REFUSED, 64'd0, "round key read");
        check_read(32'h0000_2105, REFUSED, 64'd0, "hash key read");
        for (int i = 0; i < 20; i++) begin
            check_read(unmapped[i], BAD_ADDRESS, 64'd0, "unmapped read");
            check_write(unmapped[i], 64'h1234, BAD_ADDRESS, "unmapped write");
        end

        // KEYS, HASH SUBKEYS AND PN WORDS
        sa_valid = 32'hA5A5_0F0F;
        for (int i = 0; i < 24; i++) begin
            sa = $urandom_range(0, 31);
            address = 32'h1000 | (sa << 5) | $urandom_range(0, 31);
            value = {$urandom, $urandom};
            key_writes_before = key_writes;
            if (sa_valid[sa]) begin
                check_write(address, value, REFUSED, "key write to a valid SA");
                if (key_writes != key_writes_before) begin
                    error("refused key write reached the lanes");
                end
            end else begin
                check_write(address, value, OK, "key write to an invalid SA");
                if (key_writes != key_writes_before + 1 || key_seen[address[9:0]] !== value) begin
                    error("key write not seen by the lanes");
                end
            end

            address = 32'h2100 | (sa << 1) | $urandom_range(0, 1);
            writes_before = u_hk_port.writes;
            if (sa_valid[sa]) begin
                check_write(address, value, REFUSED, "hash key write to a valid SA");
                if (u_hk_port.writes != writes_before) begin
                    error("refused hash key write reached the data plane");
                end
            end else begin
                check_write(address, value, OK, "hash key write to an invalid SA");
                if (u_hk_port.mem[address[5:0]] !== value) begin
                    error("hash key write lost");
                end
            end

            address = 32'h2200 | sa;
            writes_before = u_pn_port.writes;
            if (sa_valid[sa]) begin
                check_write(address, value, REFUSED, "PN write to a valid SA");
                if (u_pn_port.writes != writes_before) begin
                    error("refused PN write reached the data plane");
                end
            end else begin
                check_write(address, value, OK, "PN write to an invalid SA");
            end
            check_read(address, OK, u_pn_port.mem[sa], "PN read");
        end
        u_pn_port.refuse[3] = 1'b1;
        sa_valid = 32'h0;
        check_write(32'h2203, 64'h77, REFUSED, "PN write refused by the data plane");
        u_pn_port.refuse[3] = 1'b0;
        if (u_hk_port.reads != 0) begin
            error("hash key read reached the data plane");
        end

        // SC TABLE
        for (int i = 0; i < 16; i++) begin
            address = 32'h2000 | $urandom_range(0, 63);
            value = {$urandom, $urandom};
            u_sc_port.delay = $urandom_range(0, 40);
            u_sc_port.refuse[address[5:0]] = 1'($urandom_range(0, 3) == 0);
            check_write(address, value, u_sc_port.refuse[address[5:0]] ? REFUSED : OK, "SC table write");
            check_read(address, u_sc_port.refuse[address[5:0]] ? REFUSED : OK, u_sc_port.mem[address[5:0]],
                       "SC table read");
            u_sc_port.refuse[address[5:0]] = 1'b0;
        end

        // COUNTERS WITHOUT TRAFFIC
        check_counters("counters after clear");
        for (int i = 0; i < 6; i++) begin
            value = {$urandom, $urandom};
            check_write(32'h0010 + i, value, OK, "uplink counter write");
            ref_uplink[i] = value[31:0];
        end
        for (int i = 0; i < 12; i++) begin
            address = $urandom_range(0, 63);
            value = {$urandom, $urandom};
            check_write(32'h3000 + address, value, OK, "SC counter write");
            ref_sc[address] = value;
            value = {$urandom, $urandom};
            check_write(32'h3100 + address, value, OK, "SA counter write");
            ref_sa[address] = value;
        end
        check_counters("counters written");

        // TRAFFIC
        traffic = 1'b1;
        for (int i = 0; i < 40; i++) begin
            case ($urandom_range(0, 3))
                0: check_read(32'h0000_0000, OK, ID_VALUE, "ID under traffic");
                1: check_read(32'h0000_0001, OK, 64'h10, "STATUS under traffic");
                2: begin
                    address = 32'h2000 | $urandom_range(0, 63);
                    check_read(address, OK, u_sc_port.mem[address[5:0]], "SC read under traffic");
                end
                default: begin
                    address = 32'h1000 | $urandom_range(0, 1023);
                    value = {$urandom, $urandom};
                    check_write(address, value, OK, "key write under traffic");
                    if (key_seen[address[9:0]] !== value) begin
                        error("key write under traffic lost");
                    end
                end
            endcase
        end
        traffic = 1'b0;
        repeat (40) @(posedge core_clk);
        if (events < 100) begin
            error($sformatf("only %0d statistics events", events));
        end
        check_counters("counters after traffic");

        // FORWARDING AND HOLD BUFFER
        for (int round = 0; round < 40; round++) begin
            tag = new_tag();
            u_sc_port.delay = $urandom_range(0, 60);
            address = 32'h2000 | $urandom_range(0, 63);
            fork
                begin
                    send_packet(request_words(1'b0, address, 64'd0, tag), 3);
                    for (int i = 0; i < 12; i++) begin
                        send_forward($urandom_range(1, 12));
                    end
                end
                begin
                    wait_answer(tag, 1'b0, status, rdata);
                end
            join
            if (status !== OK || rdata !== u_sc_port.mem[address[5:0]]) begin
                error($sformatf("read among forwarded packets answered %0d with %h", status, rdata));
            end
        end
        idle_ring(30);
        if (forward_expect.size() != 0) begin
            error($sformatf("%0d forwarded packets missing", forward_expect.size()));
            forward_expect.delete();
            forward_expect_length.delete();
        end

        // BUSY AND MALFORMED PACKETS
        u_sc_port.delay = 300;
        tag = new_tag();
        tag_second = new_tag();
        send_packet(request_words(1'b0, 32'h2007, 64'd0, tag), 3);
        send_packet(request_words(1'b0, 32'h0000, 64'd0, tag_second), 3);
        wait_answer(tag_second, 1'b0, status, rdata);
        if (status !== BUSY) begin
            error($sformatf("second request answered %0d, expected BUSY", status));
        end
        wait_answer(tag, 1'b0, status, rdata);
        if (status !== OK || rdata !== u_sc_port.mem[7]) begin
            error("first request lost behind a BUSY answer");
        end
        u_sc_port.delay = 2;

        // BUSY ANSWERS THAT WAIT
        // The SC read's delay moves its answer across the followers in steps of about a third of a ring
        // cycle. In some step it leaves as a BUSY answer is due, so that answer must wait while the next
        // follower arrives.
        for (int round = 0; round < 130; round++) begin
            request_burst(2 * round, 10, 1'b0);
        end
        if (burst_waiting_most < 2) begin
            error("no follower ended while a BUSY answer waited");
        end

        // Forwarded packets hold the BUSY answers back, and executed followers answer in between.
        for (int round = 0; round < 500; round++) begin
            request_burst($urandom_range(0, 60), 20, 1'b1);
        end
        $display("request bursts %0d, BUSY answers %0d, executed %0d, most BUSY answers waiting at once %0d",
                 burst_rounds, burst_busy, burst_executed, burst_waiting_most);

        // A request that ends before its last word gets no answer and changes nothing.
        tag = new_tag();
        send_packet(request_words(1'b0, 32'h0000, 64'd0, tag), 2);
        send_packet(request_words(1'b1, 32'h0010, 64'd1, tag), 6);
        send_packet(request_words(1'b0, 32'h0000, 64'd0, tag), 1);
        idle_ring(60);
        if (find_answer(tag) >= 0) begin
            error("malformed packet answered");
        end
        check_read(32'h0000_0010, OK, {32'd0, ref_uplink[0]}, "uplink counter after malformed writes");

        // Words after the last one are ignored.
        tag = new_tag();
        send_packet(request_words(1'b0, 32'h0000, 64'd0, tag) | (256'(16'($urandom)) << 48), 4);
        wait_answer(tag, 1'b0, status, rdata);
        if (status !== OK || rdata !== ID_VALUE) begin
            error($sformatf("read with a word after its last answered %0d with %h", status, rdata));
        end
        value = {$urandom, $urandom};
        tag = new_tag();
        send_packet(request_words(1'b1, 32'h0010, value, tag) | (256'(16'($urandom)) << 112), 8);
        wait_answer(tag, 1'b1, status, rdata);
        if (status !== OK) begin
            error($sformatf("write with a word after its last answered %0d", status));
        end
        ref_uplink[0] = value[31:0];
        check_read(32'h0000_0010, OK, {32'd0, ref_uplink[0]}, "uplink counter after a write with an extra word");

        // Every opcode but read and write is answered BAD_ADDRESS, at read and at write length.
        for (int opcode = 2; opcode < 16; opcode++) begin
            tag = new_tag();
            words = request_words(1'b1, 32'h0010, {$urandom, $urandom}, tag);
            words[11:8] = 4'(opcode);
            send_packet(words, (opcode % 2 == 0) ? 3 : 7);
            wait_answer(tag, 1'b1, status, rdata);
            if (status !== BAD_ADDRESS) begin
                error($sformatf("opcode %0d answered %0d", opcode, status));
            end
        end
        check_read(32'h0000_0010, OK, {32'd0, ref_uplink[0]}, "uplink counter after unknown opcodes");

        // MEMORY BIST
        traffic = 1'b1;
        check_write(32'h0000_0002, 64'h1, OK, "BIST start");
        check_read(32'h0000_0001, OK, 64'h02, "STATUS during BIST");
        check_write(32'h0000_2000, 64'h1, REFUSED, "SC write during BIST");
        check_read(32'h0000_2000, REFUSED, 64'd0, "SC read during BIST");
        check_read(32'h0000_3100, REFUSED, 64'd0, "counter read during BIST");
        check_write(32'h0000_0002, 64'h1, REFUSED, "BIST restart during BIST");
        check_read(32'h0000_0000, OK, ID_VALUE, "ID during BIST");
        traffic = 1'b0;
        wait_ready();
        check_read(32'h0000_0001, OK, 64'h14, "STATUS after BIST");
        check_read(32'h0000_0003, OK, 64'd0, "BIST_RESULT of a clean run");
        if (cleared_pulses != 2) begin
            error("no table clear after BIST");
        end
        check_counters("counters after BIST");
        for (int i = 0; i < 64; i++) begin
            if (u_sc_table.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[i] !== 64'd0
                || u_pn_state.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[i] !== 64'd0) begin
                error($sformatf("table word %0d not cleared", i));
            end
        end

        // A data bit stuck at 1 on the PN state read path, inside the wrapper
        force u_pn_state.dout[19] = 1'b1;
        check_write(32'h0000_0002, 64'h1, OK, "BIST start with a stuck bit");
        wait_ready();
        release u_pn_state.dout[19];
        check_read(32'h0000_0003, OK, 64'd1 << M_PN, "BIST_RESULT with a stuck bit");
        check_read(32'h0000_0001, OK, 64'h1C, "STATUS after a failing BIST");

        // RING RESET IN EVERY CYCLE OF A TRANSFER
        u_sc_port.delay = 150;
        for (int offset = 0; offset < 48; offset++) begin
            tag = new_tag();
            fork
                send_packet(request_words(1'b0, 32'h2011, 64'd0, tag), 3);
                begin
                    idle_ring(offset);
                    #($urandom_range(0, 49999));
                    ring_pad_rst_n = 1'b0;
                    idle_ring(4);
                    ring_pad_rst_n = 1'b1;
                end
            join
            wait (ring_rst_n === 1'b1);
            @(negedge ring_clk);
            check_read(32'h0000_2012, OK, u_sc_port.mem[18], "first read after a ring reset");
            index = find_answer(tag);
            while (index >= 0) begin
                words = answers[index];
                if (answer_lengths[index] == 5 && words[11:8] == OK
                    && {words[31:16], words[47:32], words[63:48], words[79:64]} !== u_sc_port.mem[17]) begin
                    error("wrong data in an answer before a ring reset");
                end
                answers.delete(index);
                answer_lengths.delete(index);
                answer_times.delete(index);
                index = find_answer(tag);
            end
        end
        u_sc_port.delay = 2;
        check_read(32'h0000_0000, OK, ID_VALUE, "ID after ring resets");

        // CORE RESET IN EVERY CYCLE OF A TRANSFER
        u_sc_port.delay = 60;
        for (int offset = 0; offset < 24; offset++) begin
            wait_ready();
            tag = new_tag();
            reset_time = 0;
            fork
                send_packet(request_words(1'b0, 32'h2015, 64'd0, tag), 3);
                begin
                    idle_ring(offset);
                    #($urandom_range(0, 49999));
                    core_pad_rst_n = 1'b0;
                    reset_time = $time;
                    idle_ring(4);
                    core_pad_rst_n = 1'b1;
                end
                begin
                    wait_answer(tag, 1'b0, status, rdata);
                    answer_time = header_time;
                end
            join
            // Without other traffic the header leaves three ring cycles after the answer is captured, and the
            // core state is sampled one cycle after capture. The header is seen at a falling edge.
            if (status == OK && rdata !== u_sc_port.mem[21]) begin
                error("wrong data in an answer around a core reset");
            end else if (status != OK && status != CORE_RESET) begin
                error($sformatf("answer %0d around a core reset", status));
            end else if (status == OK && reset_time < answer_time - 125ns) begin
                error("answer OK although the core reset came before its check");
            end else if (status == CORE_RESET && reset_time > answer_time - 125ns) begin
                error("answer CORE_RESET although the core reset came after its check");
            end
            check_read(32'h0000_0000, OK, ID_VALUE, "first read after a core reset");
        end
        u_sc_port.delay = 2;

        core_pad_rst_n = 1'b0;
        idle_ring(2);
        check_read(32'h0000_0000, CORE_RESET, 64'd0, "read while the core is in reset");
        core_pad_rst_n = 1'b1;
        wait_ready();

        // BOTH RESETS
        tolerate = 1'b1;
        for (int round = 0; round < 16; round++) begin
            traffic = 1'b1;
            u_sc_port.delay = $urandom_range(0, 100);
            tag = new_tag();
            fork
                begin
                    send_packet(request_words(1'b0, 32'h2015, 64'd0, tag), 3);
                    for (int i = 0; i < 3; i++) begin
                        send_packet(random_packet(5), 5);
                    end
                end
                begin
                    idle_ring($urandom_range(0, 30));
                    #($urandom_range(0, 49999));
                    core_pad_rst_n = 1'b0;
                    ring_pad_rst_n = 1'b0;
                    idle_ring(4);
                    #($urandom_range(0, 49999));
                    core_pad_rst_n = 1'b1;
                    ring_pad_rst_n = 1'b1;
                end
            join
            traffic = 1'b0;
            wait (ring_rst_n === 1'b1);
            answers.delete();
            answer_lengths.delete();
            answer_times.delete();
            @(negedge ring_clk);
            check_read(32'h0000_0000, OK, ID_VALUE, "first read after both resets");
            wait_ready();
            check_read(32'h0000_2015, OK, u_sc_port.mem[21], "SC read after both resets");
            check_read(32'h0000_0012, OK, {32'd0, ref_uplink[2]}, "uplink counter after both resets");
        end

        // END
        idle_ring(20);
        tolerate = 1'b0;
        if (answers.size() != 0) begin
            error($sformatf("%0d answers nobody asked for", answers.size()));
        end
        errors += u_sc_port.errors + u_hk_port.errors + u_pn_port.errors;
        $display("forwarded packets %0d, statistics events %0d, key writes %0d, hold buffer use %0d of 8",
                 forwarded, events, key_writes, hold_most);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
