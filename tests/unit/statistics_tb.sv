`timescale 1ps/1ps

module statistics_tb;

    int errors = 0;

    function automatic void error(input string text);
        errors++;
        $display("ERROR at %0t ps: %s", $time, text);
    endfunction

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    longint cycle = 0;

    // The reset falls before the first edge, so that it clears the random start state asynchronously.
    initial begin
        #1;
        rst_n = 1'b0;
    end

    always #4255 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DEVICE UNDER TEST
    logic        stat_valid = 1'b0;
    wire         stat_ready;
    logic [2:0]  stat_verdict = 3'd0;
    logic        stat_uplink = 1'b0;
    logic        stat_sc_hit = 1'b0;
    logic [3:0]  stat_sc = 4'd0;
    logic [4:0]  stat_sa = 5'd0;
    logic        stat_encrypted = 1'b0;
    logic [10:0] stat_octets = 11'd0;
    logic        host_req = 1'b0;
    logic        host_we = 1'b0;
    logic [1:0]  host_space = 2'd0;
    logic [7:0]  host_addr = 8'd0;
    logic [63:0] host_wdata = 64'd0;
    wire         host_done;
    wire  [63:0] host_rdata;
    wire         idle;
    wire         cnt_sc_ren;
    wire         cnt_sc_wen;
    wire  [7:0]  cnt_sc_addr;
    wire  [63:0] cnt_sc_din;
    wire  [63:0] cnt_sc_dout;
    wire         cnt_sa_ren;
    wire         cnt_sa_wen;
    wire  [7:0]  cnt_sa_addr;
    wire  [63:0] cnt_sa_din;
    wire  [63:0] cnt_sa_dout;

    statistics dut (
        .clk(clk),
        .rst_n(rst_n),
        .stat_valid(stat_valid),
        .stat_ready(stat_ready),
        .stat_verdict(stat_verdict),
        .stat_uplink(stat_uplink),
        .stat_sc_hit(stat_sc_hit),
        .stat_sc(stat_sc),
        .stat_sa(stat_sa),
        .stat_encrypted(stat_encrypted),
        .stat_octets(stat_octets),
        .host_req(host_req),
        .host_we(host_we),
        .host_space(host_space),
        .host_addr(host_addr),
        .host_wdata(host_wdata),
        .host_done(host_done),
        .host_rdata(host_rdata),
        .idle(idle),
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

    sram_256x64 u_counters_sc (
        .clk(clk), .ren(cnt_sc_ren), .wen(cnt_sc_wen), .addr(cnt_sc_addr), .din(cnt_sc_din),
        .dout(cnt_sc_dout), .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(8'd0),
        .bist_din(64'd0), .bist_expect(1'b0), .bist_check(1'b0), .bist_mismatch()
    );

    sram_256x64 u_counters_sa (
        .clk(clk), .ren(cnt_sa_ren), .wen(cnt_sa_wen), .addr(cnt_sa_addr), .din(cnt_sa_din),
        .dout(cnt_sa_dout), .bist_en(1'b0), .bist_ren(1'b0), .bist_wen(1'b0), .bist_addr(8'd0),
        .bist_din(64'd0), .bist_expect(1'b0), .bist_check(1'b0), .bist_mismatch()
    );

    always @(posedge clk) begin
        if (rst_n && (cnt_sc_ren && cnt_sc_wen || cnt_sa_ren && cnt_sa_wen)) begin
            error("read and write to a counter macro in one cycle");
        end
    end

    // The macro enables clear at the first edge of a reset, not at once, and stay low.
    logic reset_edge = 1'b0;

    always @(posedge clk) begin
        if (!rst_n && reset_edge && (cnt_sc_ren || cnt_sc_wen || cnt_sa_ren || cnt_sa_wen || host_done)) begin
            error("macro enable or host_done high in reset");
        end
        reset_edge <= !rst_n;
    end

    // REFERENCE
    // Events update the reference when they are taken. A host access is applied when its request is
    // first seen, because no event is taken while it stands.
    logic [63:0] ref_sc [0:255];
    logic [63:0] ref_sa [0:255];
    logic [31:0] ref_uplink [0:5];
    int          events = 0;
    int          stalls = 0;
    longint      accept_cycle = -1;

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

    // Every macro word that an event changes is logged with its old value, so that after a reset in the
    // middle of an update the word may read either value.
    logic [1:0]  changed_space [$];
    logic [7:0]  changed_addr [$];
    logic [63:0] changed_before [$];
    longint      changed_cycle [$];

    task automatic log_changes(input logic [3:0] sc, input logic [4:0] sa, input logic [63:0] sc_before [0:15],
                               input logic [63:0] sa_before [0:7]);
        for (int counter = 0; counter < 16; counter++) begin
            if (ref_sc[{sc, 4'(counter)}] !== sc_before[counter]) begin
                changed_space.push_back(2'd1);
                changed_addr.push_back({sc, 4'(counter)});
                changed_before.push_back(sc_before[counter]);
                changed_cycle.push_back(cycle);
            end
        end
        for (int counter = 0; counter < 8; counter++) begin
            if (ref_sa[{sa, 3'(counter)}] !== sa_before[counter]) begin
                changed_space.push_back(2'd2);
                changed_addr.push_back({sa, 3'(counter)});
                changed_before.push_back(sa_before[counter]);
                changed_cycle.push_back(cycle);
            end
        end
        while (changed_cycle.size() > 0 && changed_cycle[0] < cycle - 64) begin
            void'(changed_space.pop_front());
            void'(changed_addr.pop_front());
            void'(changed_before.pop_front());
            void'(changed_cycle.pop_front());
        end
    endtask

    logic [63:0] sc_before [0:15];
    logic [63:0] sa_before [0:7];

    always @(posedge clk) begin
        if (rst_n && stat_valid) begin
            if (stat_ready) begin
                for (int counter = 0; counter < 16; counter++) begin
                    sc_before[counter] = ref_sc[{stat_sc, 4'(counter)}];
                end
                for (int counter = 0; counter < 8; counter++) begin
                    sa_before[counter] = ref_sa[{stat_sa, 3'(counter)}];
                end
                apply_event(stat_verdict, stat_uplink, stat_sc_hit, stat_sc, stat_sa, stat_encrypted, stat_octets);
                log_changes(stat_sc, stat_sa, sc_before, sa_before);
                events++;
                accept_cycle = cycle;
            end else begin
                stalls++;
            end
        end
        if (rst_n && stat_ready && host_req && !host_done) begin
            error("stat_ready high while a host access stands");
        end
    end

    // EVENT SOURCE
    logic [2:0] verdict_pick;
    int         gap_most = 10;
    int         sc_most = 15;
    int         sa_most = 31;
    logic       source_on = 1'b0;
    int         gap = 0;

    // Inputs change at the falling edge and outputs are read there, so nothing races the rising edge. A
    // core reset withdraws an event not yet taken, as it resets the data plane too.
    task automatic offer_event(input logic [2:0] verdict, input logic uplink, input logic hit,
                               input logic [3:0] sc, input logic [4:0] sa, input logic encrypted,
                               input logic [10:0] octets);
        stat_valid = 1'b1;
        stat_verdict = verdict;
        stat_uplink = uplink;
        stat_sc_hit = hit;
        stat_sc = sc;
        stat_sa = sa;
        stat_encrypted = encrypted;
        stat_octets = octets;
        do begin
            @(posedge clk);
            #1;
        end while (accept_cycle != cycle - 1 && rst_n);
        @(negedge clk);
        stat_valid = 1'b0;
    endtask

    initial begin
        forever begin
            @(negedge clk);
            if (source_on) begin
                verdict_pick = 3'($urandom_range(0, 7));
                offer_event(verdict_pick, 1'($urandom), 1'($urandom), 4'($urandom_range(0, sc_most)),
                            5'($urandom_range(0, sa_most)), 1'($urandom), 11'($urandom));
                gap = $urandom_range(0, gap_most);
                repeat (gap) @(negedge clk);
            end
        end
    end

    // HOST PORT
    // Like the register access unit: the request stands until done and falls in the next cycle. The
    // reference takes a write, and gives the expected read value, at the first edge that sees the request.
    function automatic logic [63:0] reference(input logic [1:0] space, input logic [7:0] addr);
        case (space)
            2'd0: return {32'd0, ref_uplink[addr[2:0]]};
            2'd1: return ref_sc[addr];
            default: return ref_sa[addr];
        endcase
    endfunction

    task automatic host_access(input logic write, input logic [1:0] space, input logic [7:0] addr,
                               input logic [63:0] wdata, output logic [63:0] rdata,
                               output logic [63:0] expected);
        int waited = 0;
        host_req = 1'b1;
        host_we = write;
        host_space = space;
        host_addr = addr;
        host_wdata = wdata;
        if (write) begin
            case (space)
                2'd0: ref_uplink[addr[2:0]] = wdata[31:0];
                2'd1: ref_sc[addr] = wdata;
                default: ref_sa[addr] = wdata;
            endcase
        end
        expected = reference(space, addr);
        do begin
            @(negedge clk);
            waited++;
            if (waited > 100) begin
                error("host access never done");
                break;
            end
        end while (!host_done);
        rdata = host_rdata;
        @(negedge clk);
        host_req = 1'b0;
        if (host_done) begin
            error("host_done longer than one cycle");
        end
    endtask

    task automatic host_write(input logic [1:0] space, input logic [7:0] addr, input logic [63:0] wdata);
        logic [63:0] rdata;
        logic [63:0] expected;
        host_access(1'b1, space, addr, wdata, rdata, expected);
    endtask

    task automatic host_check(input logic [1:0] space, input logic [7:0] addr, input string what);
        logic [63:0] rdata;
        logic [63:0] expected;
        host_access(1'b0, space, addr, 64'd0, rdata, expected);
        if (rdata !== expected) begin
            error($sformatf("%s: space %0d address %h read %h, expected %h", what, space, addr, rdata, expected));
        end
    endtask

    task automatic wait_idle();
        int waited = 0;
        @(negedge clk);
        while (!idle || stat_valid) begin
            @(negedge clk);
            waited++;
            if (waited > 1000) begin
                error("never idle");
                return;
            end
        end
    endtask

    task automatic check_all(input string what);
        for (int addr = 0; addr < 256; addr++) begin
            host_check(2'd1, 8'(addr), what);
            host_check(2'd2, 8'(addr), what);
        end
        for (int index = 0; index < 6; index++) begin
            host_check(2'd0, 8'(index), what);
        end
    endtask

    // Every third SC and every fifth SA counter is set just below a carry into one of the upper bytes.
    function automatic logic [63:0] near_carry();
        int bytes = $urandom_range(0, 6);
        logic [63:0] ones = (bytes == 6) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << (16 + 8 * bytes)) - 64'd1);
        return ({$urandom, $urandom} | ones) - 64'($urandom_range(0, 3000));
    endfunction

    task automatic fill_counters();
        logic [63:0] value;
        for (int addr = 0; addr < 256; addr++) begin
            value = (addr % 3 == 0) ? near_carry() : {$urandom, $urandom};
            host_write(2'd1, 8'(addr), value);
            value = (addr % 5 == 0) ? near_carry() : {$urandom, $urandom};
            host_write(2'd2, 8'(addr), value);
        end
        for (int index = 0; index < 6; index++) begin
            host_write(2'd0, 8'(index), {$urandom, 32'hFFFF_FFF0 + 32'($urandom_range(0, 15))});
        end
    endtask

    // CORE RESET
    // The pin falls at a random point of a cycle and is released just after a rising edge, as from the
    // synchronizer. The uplink counters clear at once. The macros are left to the table clear, so only
    // the words of an update that the reset cut may read their old value.
    longint reset_cycle;
    int     cut_old = 0;
    int     cut_new = 0;

    task automatic core_reset();
        #($urandom_range(1, 8509));
        rst_n = 1'b0;
        reset_cycle = cycle;
        for (int index = 0; index < 6; index++) begin
            ref_uplink[index] = 32'd0;
        end
        #200ns;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
    endtask

    // Words changed by events taken within 20 cycles of the reset read either their new value or one of the
    // values before those events, and the reference takes what was read.
    task automatic settle_cut_updates(input string what);
        logic [63:0] rdata;
        logic [63:0] expected;
        logic        allowed;
        bit          read_once [logic [9:0]];
        for (int entry = 0; entry < changed_cycle.size(); entry++) begin
            if (changed_cycle[entry] >= reset_cycle - 20 && changed_cycle[entry] <= reset_cycle
                && !read_once.exists({changed_space[entry], changed_addr[entry]})) begin
                read_once[{changed_space[entry], changed_addr[entry]}] = 1'b1;
                host_access(1'b0, changed_space[entry], changed_addr[entry], 64'd0, rdata, expected);
                allowed = (rdata === expected);
                for (int other = 0; other < changed_cycle.size(); other++) begin
                    if (changed_cycle[other] >= reset_cycle - 20 && changed_cycle[other] <= reset_cycle
                        && changed_space[other] == changed_space[entry] && changed_addr[other] == changed_addr[entry]
                        && rdata === changed_before[other]) begin
                        allowed = 1'b1;
                    end
                end
                if (rdata === expected) begin
                    cut_new++;
                end else begin
                    cut_old++;
                end
                if (!allowed) begin
                    error($sformatf("%s: space %0d address %h read %h, neither before nor after the cut update",
                                    what, changed_space[entry], changed_addr[entry], rdata));
                end
                if (changed_space[entry] == 2'd1) begin
                    ref_sc[changed_addr[entry]] = rdata;
                end else begin
                    ref_sa[changed_addr[entry]] = rdata;
                end
            end
        end
    endtask

    task automatic check_ready(input string what);
        repeat (2) @(negedge clk);
        if (!idle || !stat_ready) begin
            error($sformatf("not idle and ready %s", what));
        end
    endtask

    // SEQUENCE
    logic [63:0] rdata;
    logic [63:0] value;
    logic [7:0]  target;
    logic [1:0]  target_space;
    int          offset;
    logic [3:0]  sc;
    logic [4:0]  sa;
    logic        encrypted;
    longint      first_cycle;
    int          events_before;

    initial begin
        #50ms;
        error("watchdog expired");
        $display("FAIL");
        $finish;
    end

    initial begin
        for (int i = 0; i < 256; i++) begin
            ref_sc[i] = 64'd0;
            ref_sa[i] = 64'd0;
        end
        for (int i = 0; i < 6; i++) begin
            ref_uplink[i] = 32'd0;
        end
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        check_ready("after reset");

        // HOST ACCESS ALONE
        fill_counters();
        check_all("written counters");

        // RANDOM TRAFFIC WITH HOST ACCESSES
        gap_most = 10;
        sc_most = 3;
        sa_most = 7;
        source_on = 1'b1;
        for (int i = 0; i < 600; i++) begin
            repeat ($urandom_range(0, 20)) @(negedge clk);
            target_space = 2'($urandom_range(0, 2));
            target = (target_space == 2'd0) ? 8'($urandom_range(0, 5))
                   : (target_space == 2'd1) ? {4'($urandom_range(0, 3)), 4'($urandom_range(0, 5))}
                   : {5'($urandom_range(0, 7)), 3'($urandom_range(0, 3))};
            if ($urandom_range(0, 2) == 0) begin
                host_write(target_space, target, {$urandom, $urandom});
            end else begin
                host_check(target_space, target, "read under traffic");
            end
        end
        source_on = 1'b0;
        wait_idle();
        check_all("counters after traffic");

        // HOST WRITE IN EVERY CYCLE OF AN UPDATE
        // An OK frame reads and writes its frames and octets counters in both macros. A host write to
        // each of them starts at every offset from three cycles before the event to after its write.
        for (int which = 0; which < 5; which++) begin
            for (offset = -3; offset <= 10; offset++) begin
                sc = 4'($urandom);
                sa = 5'($urandom);
                encrypted = 1'($urandom);
                case (which)
                    0: begin target_space = 2'd1; target = {sc, 4'd0}; end
                    1: begin target_space = 2'd1; target = {sc, 3'b010, encrypted}; end
                    2: begin target_space = 2'd2; target = {sa, 3'd0}; end
                    3: begin target_space = 2'd2; target = {sa, 3'd3}; end
                    default: begin target_space = 2'd0; target = 8'd2; end
                endcase
                value = {$urandom, $urandom};
                wait_idle();
                fork
                    begin
                        if (offset < 0) begin
                            repeat (-offset) @(negedge clk);
                        end
                        offer_event((which == 4) ? 3'd2 : 3'd0, 1'b0, 1'b1, sc, sa, encrypted, 11'($urandom));
                    end
                    begin
                        if (offset > 0) begin
                            repeat (offset) @(negedge clk);
                        end
                        host_write(target_space, target, value);
                    end
                join
                wait_idle();
                host_check(target_space, target, $sformatf("host write at offset %0d", offset));
                if (target_space == 2'd0) begin
                    value = {32'd0, value[31:0]};
                end
                if (offset >= 1 && reference(target_space, target) !== value) begin
                    error($sformatf("host write at offset %0d did not stand", offset));
                end
            end
        end

        // SUSTAINED RATE
        // A frame every eight cycles must never wait, and back-to-back events show the peak rate.
        stalls = 0;
        for (int i = 0; i < 400; i++) begin
            offer_event(3'd0, 1'b0, 1'b1, 4'($urandom), 5'($urandom), 1'($urandom), 11'($urandom));
            repeat (7) @(negedge clk);
        end
        if (stalls != 0) begin
            error($sformatf("%0d stalls with one frame every eight cycles", stalls));
        end
        wait_idle();
        first_cycle = cycle;
        events_before = events;
        gap_most = 0;
        sc_most = 15;
        sa_most = 31;
        source_on = 1'b1;
        repeat (3000) @(negedge clk);
        source_on = 1'b0;
        wait_idle();
        $display("peak rate %0d events in %0d cycles", events - events_before, cycle - first_cycle);
        check_all("counters after full rate");

        // RESET WHILE IDLE
        core_reset();
        check_ready("after a reset while idle");
        check_all("counters after a reset while idle");

        // RESET IN EVERY CYCLE OF AN UPDATE
        // An OK frame changes four words. The reset falls at every offset from its acceptance to past its
        // second write.
        for (offset = 0; offset <= 8; offset++) begin
            wait_idle();
            fork
                offer_event(3'd0, 1'b0, 1'b1, 4'($urandom), 5'($urandom), 1'($urandom), 11'($urandom_range(1, 2047)));
                begin
                    do begin
                        @(posedge clk);
                        #1;
                    end while (accept_cycle != cycle - 1);
                    repeat (offset) @(posedge clk);
                    core_reset();
                end
            join
            check_ready($sformatf("after a reset at offset %0d", offset));
            settle_cut_updates($sformatf("reset at offset %0d", offset));
        end
        check_all("counters after resets in an update");

        // RESET IN MID-TRAFFIC
        for (int round = 0; round < 8; round++) begin
            gap_most = $urandom_range(0, 4);
            sc_most = 15;
            sa_most = 31;
            source_on = 1'b1;
            repeat ($urandom_range(20, 400)) @(negedge clk);
            fork
                core_reset();
                begin
                    @(negedge rst_n);
                    source_on = 1'b0;
                end
            join
            wait_idle();
            settle_cut_updates($sformatf("reset in traffic, round %0d", round));
            check_all($sformatf("counters after a reset in traffic, round %0d", round));
        end

        // FIRST CYCLE AFTER A RESET
        // An event and a host access each start in the first cycle after the release.
        core_reset();
        @(negedge clk);
        first_cycle = cycle;
        offer_event(3'd2, 1'b1, 1'b0, 4'd0, 5'd0, 1'b0, 11'd64);
        if (accept_cycle != first_cycle) begin
            error("event in the first cycle after a reset not taken at once");
        end
        wait_idle();
        host_check(2'd0, 8'd3, "uplink counter counted in the first cycle after a reset");
        core_reset();
        @(negedge clk);
        value = {$urandom, $urandom};
        host_write(2'd1, 8'h57, value);
        host_check(2'd1, 8'h57, "SC counter written in the first cycle after a reset");
        check_all("counters after first accesses");

        $display("words of cut updates: %0d read the old value, %0d the new", cut_old, cut_new);
        $display("events %0d", events);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
