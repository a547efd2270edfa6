// COMMON STEPS
task automatic start_up();
    #(RESET_NS + 20.0);
    core_reset_release();
    ring_reset_release();
    wait_ready();
    wait_ring_awake();
    host_check(ADDR_ID);
    reg_expect(ADDR_STATUS, 64'h10, "after reset");
endtask

function automatic frame_item sa_frame(int sa, bit with_sci, bit encrypt, int secure_length, logic [31:0] pn);
    return make_frame(options_for(sa, with_sci, encrypt, secure_length, pn));
endfunction

function automatic frame_item foreign_frame(bit uplink, logic [63:0] sci, int secure_length);
    frame_options options = new;
    options.uplink = uplink;
    options.sci = sci;
    options.secure_length = secure_length;
    options.pn = 32'd7;
    return make_frame(options);
endfunction

// Verdict latency applies to every frame sent at line rate with the egress ready.
task automatic send_measured(frame_item frame);
    frame.measure_latency = 1'b1;
    send_frame(frame);
endtask

task automatic expect_verdict(frame_item frame, int verdict);
    if (frame.verdict != verdict)
        fail($sformatf("bench case %s predicted %s, meant %s", frame.label, verdict_name(frame.verdict), verdict_name(verdict)));
endtask

// Frame lengths that sweep secure data lengths and residues
function automatic int pick_length();
    int choice = $urandom_range(99);
    if (choice < 10)
        return 1502 - $urandom_range(40);
    if (choice < 55)
        return 1 + $urandom_range(63);
    return 64 + $urandom_range(600);
endfunction

// WORKLOAD
// The rate is taken where frames leave, between the last beats of frames first and total - 1, because
// the elastic buffer is still filling at the input during the window.
task automatic test_workload();
    frame_item frames[$];
    frame_item frame;
    int total = 24;
    int first = 4;
    int tight_lengths[8] = '{1, 4, 17, 24, 32, 33, 47, 48};
    longint bytes = loop_start;
    longint cycles;
    real mbps;

    start_up();
    configure_sc(0, sci_of(48'h02_11_22_33_44_55), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(1, sci_of(48'h02_11_22_33_44_66), 1'b1, 1'b0, 1'b1, 32'd0);
    install_sa(0, 0, 2'd0, random_key());
    install_sa(1, 1, 2'd2, random_key());
    pace_mode = PACE_FULL;
    ready_mode = READY_ALWAYS;

    for (int i = 0; i < total; i++) begin
        frame = sa_frame(0, 1'b1, 1'b1, 1502, 32'(i + 1));
        expect_verdict(frame, VERDICT_OK);
        send_frame(frame);
        frames.push_back(frame);
    end
    wait_drained();

    for (int i = first + 1; i < total; i++)
        bytes += frames[i].stream.size();
    cycles = frames[total - 1].done_cycle - frames[first].done_cycle;
    mbps = real'(bytes) * 8.0 * 1000.0 / (real'(cycles) * core_period_ns);
    $display("FIGURE aes256_mbps %0.1f", mbps);

    // The same window bounds the activity for power, clear of the set-up over the ring.
    $display("FIGURE workload_start_ns %0.0f", (real'(frames[first].first_cycle) - 0.5) * core_period_ns);
    $display("FIGURE workload_end_ns %0.0f", (real'(frames[total - 1].first_cycle) - 0.5) * core_period_ns);
    if (mbps < SPEC_MBPS)
        fail($sformatf("%0.1f Mb/s of GCM-AES-256 frames, below the specification's %0.0f", mbps, SPEC_MBPS));
    if (mbps < PLANNED_MBPS)
        fail($sformatf("%0.1f Mb/s of GCM-AES-256 frames, below %0.0f, so a lane is idle or underused", mbps, PLANNED_MBPS));

    // Short frames right behind maximum ones at the combined line rate, where the lanes must take
    // J0 and the data blocks of the short frame together
    set_line_rate(2.0);
    latency_limit = 14;
    worst_latency = 0;
    for (int i = 0; i < 16; i++) begin
        send_measured(sa_frame(i % 3 == 2 ? 3 : 0, 1'b1, 1'b1, 1502 - i, 32'(model.next_pn[i % 3 == 2 ? 3 : 0])));
        foreach (tight_lengths[k])
            if ((k + i) % 3 != 0)
                send_measured(sa_frame(i % 2 ? 3 : 0, (k + i) % 4 != 1, 1'b1, tight_lengths[k], 32'(model.next_pn[i % 2 ? 3 : 0])));
    end
    wait_drained();
    note($sformatf("worst latency behind maximum frames: %0d cycles", worst_latency));

    check_sa_counters(0);
    check_sa_counters(3);
    check_sc_counters(0);
    check_sc_counters(1);
endtask

// LATENCY
task automatic latency_pass(bit swap);
    int sas[2] = '{30, 29};
    logic [31:0] pn[2] = '{32'd1, 32'd1};
    int lengths[$];

    configure_sc(15, sci_of(48'h02_00_00_00_00_0f), 1'b1, !swap, 1'b1, 32'd64);
    configure_sc(14, sci_of(48'h02_00_00_00_00_0e), 1'b0, swap, 1'b1, 32'd64);
    install_sa(15, 0, 2'd1, random_key());
    install_sa(14, 1, 2'd3, random_key());

    for (int n = 1; n <= 63; n++)
        lengths.push_back(n);
    for (int n = 200; n < 216; n++)
        lengths.push_back(n);
    lengths.push_back(1499);
    lengths.push_back(1502);

    set_line_rate(2.0);
    foreach (lengths[i]) begin
        for (int with_sci = 1; with_sci >= 0; with_sci--) begin
            for (int s = 0; s < 2; s++) begin
                if (lengths[i] < 1000 || (s == swap && with_sci == 1))
                    send_measured(sa_frame(sas[s], with_sci, 1'b1, lengths[i], pn[s]++));
            end
        end
        if (lengths[i] % 4 == 0)
            send_measured(sa_frame(sas[i % 2], i % 3 == 0, 1'b0, lengths[i], pn[i % 2]++));
    end
    wait_drained();
    check_sa_counters(sas[0]);
    check_sa_counters(sas[1]);

    retire_sa(15, 0);
    retire_sa(14, 1);
endtask

task automatic test_latency();
    start_up();
    latency_limit = 14;
    latency_pass(1'b0);
    latency_pass(1'b1);
    $display("FIGURE verdict_latency_cycles %0d", worst_latency);
    shared_prefix_passes();
endtask

// SHARED SCI PREFIXES
// Every SC is valid on uplink 1 with an SA of AN 0. The SCIs of a group of them share their first three
// or four bytes and the others start differently, and frames go to the keyed SCs of the group.
function automatic logic [63:0] prefix_sci(int sc, bit member, int shared_bytes);
    logic [31:0] high;
    if (!member)
        high = {16'h025D, 8'(sc), 8'h0F};
    else if (shared_bytes == 4)
        high = 32'h025C_000F;
    else
        high = {24'h025C_00, 8'(sc)};
    return {high, 8'(sc), 24'h20_0001};
endfunction

task automatic shared_prefix_pass(int members, int shared_bytes, bit aes256);
    int keyed[4] = '{3, 7, 11, 15};
    int spacing = 16 / members;
    int targets[$];
    frame_item frames[$];
    frame_item frame;
    int latency;
    int worst = loop_start;
    int misses = loop_start;

    for (int sc = 0; sc < 16; sc++) begin
        for (int slot = 0; slot < 2; slot++)
            if (model.sa_valid(2 * sc + slot))
                retire_sa(sc, slot);
        configure_sc(sc, prefix_sci(sc, sc % spacing == spacing - 1, shared_bytes), 1'b1, aes256, 1'b1, 32'd0);
        enable_sa(sc, 0, 2'd0);
    end
    foreach (keyed[i])
        if (keyed[i] % spacing == spacing - 1)
            targets.push_back(keyed[i]);

    set_line_rate(2.0);
    for (int n = 1; n <= 47; n++) begin
        foreach (targets[i]) begin
            frame = sa_frame(2 * targets[i], 1'b1, 1'b1, n, 32'(model.next_pn[2 * targets[i]]));
            frame.label = $sformatf("%s, %s, %0d SCs share %0d SCI bytes", frame.label,
                aes256 ? "GCM-AES-256" : "GCM-AES-128", members, shared_bytes);
            expect_verdict(frame, VERDICT_OK);
            send_measured(frame);
            frames.push_back(frame);
        end
    end
    wait_drained();

    foreach (frames[i]) begin
        latency = int'(frames[i].done_cycle - frames[i].icv_cycle);
        if (latency > worst)
            worst = latency;
        if (latency > latency_limit)
            misses++;
    end
    note($sformatf("%0d SCs share %0d SCI bytes, %s: worst latency %0d cycles, %0d of %0d frames over %0d",
        members, shared_bytes, aes256 ? "GCM-AES-256" : "GCM-AES-128", worst, misses, frames.size(), latency_limit));
    foreach (targets[i])
        check_sa_counters(2 * targets[i]);
endtask

// The signed-off runs allow no more than twelve, so test=latency runs these passes after its own.
task automatic shared_prefix_passes();
    int keyed[4] = '{3, 7, 11, 15};

    // Keys are expanded for GCM-AES-256 once, and the GCM-AES-128 passes use their first 11 round keys.
    foreach (keyed[i]) begin
        configure_sc(keyed[i], '0, 1'b1, 1'b1, 1'b1, 32'd0, 1'b0);
        write_keys(2 * keyed[i], random_key());
    end
    for (int cipher = 1; cipher >= 0; cipher--) begin
        shared_prefix_pass(2, 4, cipher);
        shared_prefix_pass(4, 4, cipher);
        shared_prefix_pass(16, 4, cipher);
        shared_prefix_pass(16, 3, cipher);
    end

    $display("FIGURE shared_prefix_latency_cycles %0d", worst_latency);
endtask

task automatic test_latency_shared();
    start_up();
    latency_limit = 14;
    shared_prefix_passes();
endtask

// CAPTURE MODE
// A tester changes modes only while every clock is low, and resets the block in the new mode.
task automatic wait_clocks_low();
    while (core_clk || ring_clk || tester_clk || scan_clk != 4'b0000)
        #0.5;
endtask

task automatic enter_capture_mode();
    wait_drained();
    wait_clocks_low();
    test_mode = 1'b1;
    capture_mode = 1'b1;
    while (scan_phase != 7)
        #0.5;
    scan_running = 1'b1;
    @(negedge core_step);
    both_reset_pulse();
    wait_ready();
endtask

task automatic leave_capture_mode();
    wait_drained();
    scan_running = 1'b0;
    while (scan_started != 4'b0000)
        #0.5;
    wait_clocks_low();
    test_mode = 1'b0;
    capture_mode = 1'b0;
endtask

// Ring requests with every group on its own staggered scan clock and scan_en low. Frames are sent only
// with +capture_frames. The stagger lets a group take data that an earlier group launched in the same
// tester period, a cycle sooner than in functional mode, and no rule of the specification says that
// frames survive that.
task automatic capture_mode_access();
    ring_request request;
    frame_item frame;

    enter_capture_mode();
    wait_ring_awake();
    reg_expect(ADDR_STATUS, 64'h10, "in capture mode");
    configure_sc(3, sci_of(48'h02_00_00_00_03_00), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(11, sci_of(48'h02_00_00_00_0b_00), 1'b1, 1'b0, 1'b1, 32'd4);
    enable_sa(3, 1, 2'd2, 33'd400);
    install_sa(11, 0, 2'd0, random_key(), 33'd400);
    host_write(ADDR_UPLINK_COUNTERS + 32'd4, 64'h0BAD_F00D);
    host_write(ADDR_SA_COUNTERS + 32'(8 * 22 + 5), 64'h0123_4567_89AB_CDEF);
    for (int sc = 0; sc < 16; sc += 5)
        host_check(ADDR_SC_TABLE + 32'(4 * sc + 1));
    check_uplink_counters();
    check_sa_counters(7);
    check_sa_counters(22);
    host_check(ADDR_SA_COUNTERS + 32'(8 * 22 + 5));

    if ($test$plusargs("capture_frames")) begin
        pace_mode = PACE_RANDOM;
        valid_percent = 80;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        for (int i = 0; i < 24; i++) begin
            frame = sa_frame(i % 2 ? 22 : 7, i % 3 != 1, i % 5 != 4, 1 + (37 * i) % 190, 32'(400 + i));
            if (i == 9)
                flip_bit(frame, 30, 4);
            send_frame(frame);
            if (i % 8 == 5)
                send_frame(make_untagged(1'(i), 60 + i));
        end
        wait_drained();
        ready_mode = READY_ALWAYS;
        pace_mode = PACE_FULL;
        check_sc_counters(3);
        check_sc_counters(11);
        check_sa_counters(7);
        check_sa_counters(22);
        check_uplink_counters();
    end

    // The ring node takes a packet from the third rising edge of scan_clk1 after the release, as in
    // functional operation.
    ring_reset_assert();
    #(RESET_NS);
    ring_reset_release();
    repeat (2)
        @(posedge scan_pins[1]);
    request = start_request(1'b0, ADDR_ID, '0);
    wait_request(request, 40);
    if (request.status != STATUS_OK || request.read_data != ID_VALUE)
        fail($sformatf("first read after a ring reset in capture mode answered %s with %h",
            status_name(request.status), request.read_data));

    leave_capture_mode();
endtask

// MINIMUM FRAMES
task automatic test_minimum();
    frame_options options;
    frame_item frame;

    start_up();
    configure_sc(3, sci_of(48'h02_00_00_00_03_00), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(11, sci_of(48'h02_00_00_00_0b_00), 1'b1, 1'b1, 1'b1, 32'd0);
    install_sa(3, 1, 2'd2, random_key());
    install_sa(11, 0, 2'd0, random_key());

    set_line_rate(2.0);
    latency_limit = 14;
    for (int i = 0; i < 160; i++)
        send_measured(sa_frame(i % 2 ? 22 : 7, (i / 2) % 2, 1'b1, 48, 32'(i + 1)));
    wait_drained();
    note($sformatf("worst latency of minimum frames: %0d cycles", worst_latency));

    // Bursts above the line rate, down to 37-byte frames without padding, which only buffering absorbs
    pace_mode = PACE_FULL;
    latency_limit = -1;
    for (int i = 0; i < 60; i++)
        send_frame(sa_frame(i % 2 ? 22 : 7, i % 3 == 0, 1'b1, 48, 32'(200 + i)));
    for (int i = 0; i < 40; i++) begin
        options = options_for(i % 2 ? 22 : 7, 1'b0, i % 4 != 3, 1 + i % 3, 32'(300 + i));
        options.padding = 0;
        send_frame(make_frame(options));
    end
    wait_drained();

    check_sc_counters(3);
    check_sc_counters(11);
    check_sa_counters(7);
    check_sa_counters(22);

    // Test mode with scan_en low and the scan clocks tied to the core clock, where every group runs on
    // its scan clock with functional timing and the core reset acts without its synchronizer
    @(negedge core_step);
    scan_follow = 1'b1;
    test_mode = 1'b1;
    for (int i = 0; i < 12; i++)
        send_frame(sa_frame(i % 2 ? 22 : 7, i % 2, 1'b1, 20 * i + 1, 32'(400 + i)));
    wait_drained();
    core_reset_now();
    for (int i = 0; i < 4; i++)
        send_frame(sa_frame(i % 2 ? 22 : 7, 1'b1, 1'b1, 48, 32'(500 + i)));
    wait_drained();
    @(negedge core_step);
    test_mode = 1'b0;
    scan_follow = 1'b0;
    core_reset_now();
    wait_ready();

    // Keys survive test mode and both resets
    both_reset_pulse();
    wait_ring_awake();
    wait_ready();
    configure_sc(3, sci_of(48'h02_00_00_00_03_00), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(11, sci_of(48'h02_00_00_00_0b_00), 1'b1, 1'b1, 1'b1, 32'd0);
    enable_sa(3, 1, 2'd2, 33'd600);
    enable_sa(11, 0, 2'd0, 33'd600);
    for (int i = 0; i < 4; i++) begin
        frame = sa_frame(i % 2 ? 22 : 7, 1'(i / 2), 1'b1, 48 + i, 32'(600 + i));
        send_frame(frame);
        expect_verdict(frame, VERDICT_OK);
    end
    wait_drained();

    capture_mode_access();
endtask

// MIXED TRAFFIC
int mixed_sas[$];
logic [31:0] mixed_pn[32];

task automatic mixed_setup();
    configure_sc(0, sci_of(48'h02_00_00_00_00_a0), 1'b0, 1'b0, 1'b1, 32'd8);
    configure_sc(3, sci_of(48'h02_00_00_00_00_a3), 1'b1, 1'b1, 1'b0, 32'd0);
    configure_sc(7, sci_of(48'h02_00_00_00_00_a7), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(9, sci_of(48'h02_00_00_00_00_a9), 1'b1, 1'b0, 1'b1, 32'd1000);
    configure_sc(12, sci_of(48'h02_00_00_00_00_a0), 1'b1, 1'b1, 1'b1, 32'd2);
    install_sa(0, 0, 2'd0, random_key());
    install_sa(0, 1, 2'd1, random_key());
    install_sa(3, 0, 2'd2, random_key());
    install_sa(7, 1, 2'd3, random_key());
    install_sa(9, 0, 2'd0, random_key());
    install_sa(9, 1, 2'd2, random_key());
    install_sa(12, 0, 2'd0, random_key());
    mixed_sas = '{0, 1, 6, 15, 18, 19, 24};
    foreach (mixed_pn[i])
        mixed_pn[i] = 32'd1;
endtask

function automatic frame_item mixed_frame();
    int choice = $urandom_range(99);
    int sa = mixed_sas[$urandom_range(mixed_sas.size() - 1)];
    frame_item frame;
    logic [31:0] pn;

    if (choice < 5)
        return make_untagged(1'($urandom), 1 + $urandom_range(300));
    if (choice < 8)
        return foreign_frame(1'($urandom), {$urandom, $urandom}, pick_length());

    pn = mixed_pn[sa];
    if (choice < 12 && pn > 3)
        pn = pn - 32'($urandom_range(3));
    else
        mixed_pn[sa] = mixed_pn[sa] + 1 + 32'($urandom_range(2));
    frame = sa_frame(sa, 1'($urandom), $urandom_range(3) != 0, pick_length(), pn);
    if (choice >= 12 && choice < 17)
        flip_bit(frame, $urandom_range(frame.stream.size() - 1), $urandom_range(7));
    return frame;
endfunction

task automatic check_mixed_counters();
    int scs[5] = '{0, 3, 7, 9, 12};
    foreach (scs[i])
        check_sc_counters(scs[i]);
    foreach (mixed_sas[i])
        check_sa_counters(mixed_sas[i]);
    check_uplink_counters();
endtask

// HASH OPERANDS
// A fault in the reduction of the GHASH product shows only for some operands, so the subkeys and the
// hashed bytes include all-ones and single high-order bits as well as random values.
function automatic bytes_t byte_pattern(int count, logic [7:0] value);
    bytes_t data;
    repeat (count)
        data.push_back(value);
    return data;
endfunction

function automatic frame_item pattern_frame(int sa, bit encrypt, int secure_length, logic [7:0] value, bit ones_header);
    frame_options options = options_for(sa, 1'b1, encrypt, secure_length, 32'(model.next_pn[sa]));
    bytes_t wanted = byte_pattern(secure_length, value);
    if (ones_header) begin
        options.fixed_addresses = 1'b1;
        options.destination = '1;
        options.source = '1;
    end
    options.fixed_payload = 1'b1;
    options.payload = encrypt ? model.counter_mode(sa, {options.sci, options.pn}, wanted) : wanted;
    return make_frame(options);
endfunction

task automatic hash_operands(int sc, int slot);
    int sa = 2 * sc + slot;
    logic [127:0] subkeys[$];
    logic [7:0] values[4] = '{8'hFF, 8'h80, 8'h01, 8'h00};
    frame_item frame;

    subkeys = '{'1, {1'b1, 127'h0}, 128'h1, {64'hFFFF_FFFF_FFFF_FFFF, 64'h0}, {64'h0, 64'hFFFF_FFFF_FFFF_FFFF},
                {64{2'b10}}, {32{4'hE}}, {1'b1, 126'h0, 1'b1}, {96'h0, 32'hFFFF_FFFF}, {32'hFFFF_FFFF, 96'h0}};
    repeat (14)
        subkeys.push_back({$urandom, $urandom, $urandom, $urandom} | ($urandom_range(1) ? {4{32'h8000_0001}} : '0));
    configure_sc(sc, '1, 1'b0, 1'b0, 1'b0, 32'd0);
    write_keys(sa, random_key());
    pace_mode = PACE_FULL;
    foreach (subkeys[k]) begin
        if (model.sa_valid(sa))
            retire_sa(sc, slot);
        host_write(ADDR_HASH_KEYS + 32'(2 * sa), subkeys[k][127:64]);
        host_write(ADDR_HASH_KEYS + 32'(2 * sa + 1), subkeys[k][63:0]);
        enable_sa(sc, slot, 2'(k), 33'd1);
        for (int i = 0; i < 8; i++) begin
            if (i < 6)
                frame = pattern_frame(sa, i % 2 == 1, 1 + (k * 7 + i * 29) % 120, values[(i + k) % 4], i % 3 != 2);
            else
                frame = sa_frame(sa, 1'b1, i % 2 == 1, 1 + $urandom_range(200), 32'(model.next_pn[sa]));
            expect_verdict(frame, VERDICT_OK);
            send_frame(frame);
        end
        wait_drained();
    end
    check_sa_counters(sa);
    check_sc_counters(sc);
endtask

task automatic test_mixed();
    start_up();
    mixed_setup();
    pace_mode = PACE_RANDOM;
    for (int burst = 0; burst < 6; burst++) begin
        valid_percent = burst % 2 ? 100 : 30 + $urandom_range(60);
        for (int i = 0; i < 20; i++)
            send_frame(mixed_frame());
        wait_input_idle();
    end
    wait_drained();
    check_mixed_counters();

    hash_operands(13, 1);
endtask

// VERDICTS
task automatic test_verdicts();
    frame_item frame;
    frame_options options;
    logic [63:0] unknown_sci = sci_of(48'h02_de_ad_00_00_01);
    logic [63:0] shared_sci = sci_of(48'h02_00_00_00_00_d8);
    int header;
    int untagged_lengths[9] = '{1, 7, 8, 9, 13, 14, 60, 64, 200};
    int short_lengths[3] = '{14, 15, 19};
    int tci_bits[3] = '{7, 6, 4};
    logic [7:0] bad_short_lengths[5] = '{8'd48, 8'd63, 8'h45, 8'h8a, 8'hc0};
    int shortfalls[3] = '{1, 16, 30};
    int verdict_scs[5] = '{2, 5, 6, 8, 9};
    int verdict_sas[7] = '{4, 5, 11, 12, 16, 18, 19};
    int sectag_ends[4] = '{20, 24, 28, 32};

    start_up();
    configure_sc(2, sci_of(48'h02_00_00_00_00_c2), 1'b0, 1'b0, 1'b1, 32'd4);
    configure_sc(5, sci_of(48'h02_00_00_00_00_c5), 1'b1, 1'b1, 1'b0, 32'd0);
    configure_sc(6, sci_of(48'h02_00_00_00_00_c6), 1'b0, 1'b0, 1'b1, 32'd0, 1'b0);
    configure_sc(8, shared_sci, 1'b1, 1'b0, 1'b1, 32'd0);
    configure_sc(9, shared_sci, 1'b1, 1'b0, 1'b1, 32'd0);
    install_sa(2, 0, 2'd1, random_key());
    install_sa(2, 1, 2'd2, random_key());
    install_sa(5, 1, 2'd3, random_key());
    install_sa(6, 0, 2'd0, random_key());
    install_sa(8, 0, 2'd0, random_key());
    install_sa(9, 0, 2'd0, random_key());
    install_sa(9, 1, 2'd1, random_key());

    set_line_rate(2.0);
    latency_limit = 14;

    // OK
    send_measured(sa_frame(4, 1, 1, 46, 32'd1));
    send_measured(sa_frame(4, 0, 1, 100, 32'd2));
    send_measured(sa_frame(5, 1, 0, 47, 32'd1));
    send_measured(sa_frame(5, 0, 0, 300, 32'd2));
    send_measured(sa_frame(11, 1, 1, 1, 32'd1));
    send_measured(sa_frame(11, 0, 1, 48, 32'd2));
    send_measured(sa_frame(16, 1, 1, 64, 32'd1));
    frame = sa_frame(4, 1, 1, 10, 32'd3);
    flip_bit(frame, frame.stream.size() - 1, 3);
    frame.label = "padding changed";
    send_measured(frame);
    expect_verdict(frame, VERDICT_OK);

    // UNTAGGED
    foreach (untagged_lengths[i])
        send_measured(make_untagged(1'(i), untagged_lengths[i]));
    frame = sa_frame(4, 1, 1, 30, 32'd4);
    frame.stream[13] = 8'he6;
    send_measured(frame);
    expect_verdict(frame, VERDICT_UNTAGGED);
    frame = sa_frame(11, 1, 1, 30, 32'd4);
    frame.stream[12] = 8'h89;
    send_measured(frame);
    expect_verdict(frame, VERDICT_UNTAGGED);
    frame = make_untagged(1'b0, 13);
    frame.stream[12] = 8'h88;
    send_measured(frame);
    expect_verdict(frame, VERDICT_UNTAGGED);

    // BAD_TAG, HEADER CAUSES
    foreach (short_lengths[i]) begin
        frame = sa_frame(4, 0, 1, 30, 32'd5);
        frame.stream = slice(frame.stream, 0, short_lengths[i]);
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end
    frame = sa_frame(4, 1, 1, 30, 32'd5);
    frame.stream = slice(frame.stream, 0, 24);
    send_measured(frame);
    expect_verdict(frame, VERDICT_BAD_TAG);
    foreach (tci_bits[i]) begin
        frame = sa_frame(4, 1, 1, 40, 32'd5);
        flip_bit(frame, 14, tci_bits[i]);
        frame.label = $sformatf("TCI bit %0d set", tci_bits[i]);
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end
    foreach (bad_short_lengths[i]) begin
        frame = sa_frame(11, 0, 1, 10, 32'd5);
        frame.stream[15] = bad_short_lengths[i];
        frame.label = $sformatf("SL byte %h", frame.stream[15]);
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end
    for (int i = 0; i < 2; i++) begin
        frame = sa_frame(4, i, 1, 70, 32'd5);
        flip_bit(frame, 14, 3 - i);
        frame.label = "E differs from C";
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end
    frame = sa_frame(4, 1, 1, 70, 32'd0);
    send_measured(frame);
    expect_verdict(frame, VERDICT_BAD_TAG);
    frame = sa_frame(4, 0, 1, 70, 32'd5);
    flip_bit(frame, 14, 7);
    frame.stream = slice(frame.stream, 0, 30);
    frame.label = "V set and short";
    send_measured(frame);
    expect_verdict(frame, VERDICT_BAD_TAG);

    // BAD_TAG, LENGTH CAUSES
    foreach (shortfalls[i]) begin
        options = options_for(4, 1'b1, 1'b1, 20, 32'd6);
        options.padding = 0;
        frame = make_frame(options);
        frame.stream = slice(frame.stream, 0, frame.stream.size() - shortfalls[i]);
        frame.label = $sformatf("SL 20, %0d bytes short", shortfalls[i]);
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end
    for (int i = 0; i < 2; i++) begin
        header = i ? 28 : 20;
        frame = sa_frame(4, header == 28, 1, 60, 32'd6);
        frame.stream = slice(frame.stream, 0, header + 16);
        frame.label = "no secure data";
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end
    frame = sa_frame(4, 0, 1, 60, 32'd6);
    frame.stream = slice(frame.stream, 0, 25);
    send_measured(frame);
    expect_verdict(frame, VERDICT_BAD_TAG);
    foreach (sectag_ends[i]) begin
        frame = sa_frame(4, sectag_ends[i] >= 28, 1, 60, 32'd6);
        frame.stream = slice(frame.stream, 0, sectag_ends[i]);
        frame.label = $sformatf("ends at byte %0d, in the beat that completes the SecTAG", sectag_ends[i]);
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end
    for (int i = 0; i < 2; i++) begin
        options = new;
        options.with_sci = i;
        options.sci = sci_of(48'h02_de_ad_00_00_02);
        options.secure_length = 60;
        options.pn = 32'd6;
        frame = make_frame(options);
        frame.stream = slice(frame.stream, 0, i ? 44 : 36);
        frame.label = "no secure data, unknown SCI";
        send_measured(frame);
        expect_verdict(frame, VERDICT_BAD_TAG);
    end

    // NO_SA
    frame = foreign_frame(1'b0, unknown_sci, 50);
    send_measured(frame);
    expect_verdict(frame, VERDICT_NO_SA);
    frame = sa_frame(4, 1, 1, 50, 32'd7);
    frame.uplink = 1'b1;
    frame.label = "SCI of an uplink 0 SC on uplink 1";
    send_measured(frame);
    expect_verdict(frame, VERDICT_NO_SA);
    frame = sa_frame(12, 1, 1, 50, 32'd7);
    frame.label = "SC not valid";
    send_measured(frame);
    expect_verdict(frame, VERDICT_NO_SA);
    for (int i = 0; i < 2; i++) begin
        options = options_for(4, 1'b1, 1'b1, 50, 32'd7);
        options.an = i ? 2'd3 : 2'd0;
        options.sa = -1;
        frame = make_frame(options);
        frame.label = "AN without SA";
        send_measured(frame);
        expect_verdict(frame, VERDICT_NO_SA);
    end
    options = options_for(19, 1'b1, 1'b1, 50, 32'd7);
    frame = make_frame(options);
    frame.label = "AN only in the higher SC of a shared SCI";
    send_measured(frame);
    expect_verdict(frame, VERDICT_NO_SA);

    // TWO SCS WITH ONE SCI
    send_measured(sa_frame(16, 0, 1, 80, 32'd2));
    frame = sa_frame(18, 1, 1, 80, 32'd3);
    frame.label = "keyed for the higher SC of a shared SCI";
    send_measured(frame);
    expect_verdict(frame, VERDICT_ICV_FAIL);

    // REPLAY
    for (int pn = 10; pn <= 20; pn += 5)
        send_measured(sa_frame(4, 1, 1, 33, 32'(pn)));
    frame = sa_frame(4, 1, 1, 33, 32'd16);
    send_measured(frame);
    expect_verdict(frame, VERDICT_LATE);
    frame = sa_frame(4, 0, 1, 33, 32'd17);
    send_measured(frame);
    expect_verdict(frame, VERDICT_OK);
    frame = sa_frame(4, 1, 0, 33, 32'd16);
    flip_bit(frame, frame.stream.size() - 1, 0);
    frame.label = "late with a bad ICV";
    send_measured(frame);
    expect_verdict(frame, VERDICT_LATE);
    frame = sa_frame(4, 1, 1, 33, 32'd5);
    send_measured(frame);
    expect_verdict(frame, VERDICT_LATE);
    send_measured(sa_frame(4, 1, 1, 200, 32'hFFFF_FFFF));
    frame = sa_frame(4, 1, 1, 33, 32'hFFFF_FFFF);
    send_measured(frame);
    expect_verdict(frame, VERDICT_OK);
    frame = sa_frame(4, 1, 1, 33, 32'hFFFF_FFFB);
    send_measured(frame);
    expect_verdict(frame, VERDICT_LATE);
    frame = sa_frame(4, 1, 1, 33, 32'hFFFF_FFFC);
    send_measured(frame);
    expect_verdict(frame, VERDICT_OK);
    send_measured(sa_frame(5, 1, 1, 33, 32'd100));
    frame = sa_frame(5, 1, 1, 33, 32'd2);
    send_measured(frame);
    expect_verdict(frame, VERDICT_LATE);
    frame = sa_frame(11, 1, 1, 33, 32'd1);
    frame.label = "old PN without replay protection";
    send_measured(frame);
    expect_verdict(frame, VERDICT_OK);

    // ICV_FAIL
    for (int i = 0; i < 2; i++) begin
        frame = sa_frame(11, 1, 1, 90, 32'(10 + i));
        flip_bit(frame, frame.stream.size() - 16 + 15 * i, i * 7);
        frame.label = "ICV bit";
        send_measured(frame);
        expect_verdict(frame, VERDICT_ICV_FAIL);
    end
    frame = sa_frame(11, 0, 1, 90, 32'd12);
    flip_bit(frame, 40, 5);
    frame.label = "ciphertext bit";
    send_measured(frame);
    expect_verdict(frame, VERDICT_ICV_FAIL);
    frame = sa_frame(11, 1, 1, 90, 32'd13);
    flip_bit(frame, 2, 1);
    frame.label = "destination bit";
    send_measured(frame);
    expect_verdict(frame, VERDICT_ICV_FAIL);
    frame = sa_frame(11, 1, 1, 90, 32'd14);
    frame.stream[19] = 8'd99;
    frame.label = "PN changed";
    send_measured(frame);
    expect_verdict(frame, VERDICT_ICV_FAIL);
    frame = sa_frame(11, 0, 1, 90, 32'd15);
    flip_bit(frame, 14, 4);
    frame.label = "SCB set without SCI";
    send_measured(frame);
    expect_verdict(frame, VERDICT_ICV_FAIL);
    frame = sa_frame(5, 1, 0, 90, 32'd200);
    flip_bit(frame, 60, 0);
    frame.label = "integrity only, data bit";
    send_measured(frame);
    expect_verdict(frame, VERDICT_ICV_FAIL);
    frame = sa_frame(5, 1, 1, 90, 32'd200);
    send_measured(frame);
    expect_verdict(frame, VERDICT_OK);

    // SL 0 with 1 to 4 bytes of secure data, whose length then comes from the end of the frame. The
    // latency limit leaves these out, so they come last.
    for (int i = 0; i < 8; i++) begin
        options = options_for(i % 2 ? 11 : 5, 1'(i / 4), i != 5, 1 + i % 4, 32'(model.next_pn[i % 2 ? 11 : 5]));
        options.zero_length = 1'b1;
        options.padding = 0;
        frame = make_frame(options);
        frame.label = {frame.label, ", SL 0"};
        send_frame(frame);
        expect_verdict(frame, VERDICT_OK);
    end

    wait_drained();

    foreach (verdict_scs[i])
        check_sc_counters(verdict_scs[i]);
    foreach (verdict_sas[i])
        check_sa_counters(verdict_sas[i]);
    check_uplink_counters();
endtask

// RING ACCESS
task automatic ring_basics();
    ring_request request;
    logic [63:0] data;
    logic [15:0] words[$];
    logic [31:0] bad_addresses[13] = '{32'h0004, 32'h000F, 32'h0016, 32'h0FFF, 32'h1400, 32'h2040, 32'h20FF,
                                       32'h2140, 32'h2220, 32'h3200, 32'hFFFF, 32'h0001_0000, 32'h8000_2000};
    int bad_opcodes[3] = '{2, 7, 15};

    host_check(ADDR_ID);
    reg_expect(ADDR_BIST_CONTROL, 64'h0);
    reg_expect(ADDR_BIST_RESULT, 64'h0);
    reg_write(ADDR_ID, 64'h1, STATUS_REFUSED);
    reg_write(ADDR_STATUS, 64'h1, STATUS_REFUSED);
    reg_write(ADDR_BIST_RESULT, 64'h1, STATUS_REFUSED);
    reg_write(ADDR_BIST_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
    reg_expect(ADDR_STATUS, 64'h10, "after a BIST_CONTROL write without the start bit");
    reg_read(round_key_address(3, 2, 1), data, STATUS_REFUSED);
    reg_read(ADDR_HASH_KEYS + 32'd5, data, STATUS_REFUSED);

    foreach (bad_addresses[i]) begin
        reg_read(bad_addresses[i], data, STATUS_BAD_ADDRESS);
        host_write(bad_addresses[i], 64'h5);
    end

    foreach (bad_opcodes[i]) begin
        request = start_request(1'b0, ADDR_ID, '0, bad_opcodes[i]);
        wait_request(request);
        if (request.status != STATUS_BAD_ADDRESS)
            fail($sformatf("opcode %0d answered %s", bad_opcodes[i], status_name(request.status)));
    end

    // Unused counters and ignored bits
    host_write(ADDR_SC_COUNTERS + 32'(16 * 1 + 7), 64'hDEAD_BEEF_0123_4567);
    host_check(ADDR_SC_COUNTERS + 32'(16 * 1 + 7));
    host_write(ADDR_SA_COUNTERS + 32'(8 * 9 + 6), 64'h0F0F_0000_FFFF_1234);
    host_check(ADDR_SA_COUNTERS + 32'(8 * 9 + 6));
    host_write(ADDR_UPLINK_COUNTERS + 32'd3, 64'h1234_5678_9ABC_DEF0);
    host_check(ADDR_UPLINK_COUNTERS + 32'd3);
    host_write(ADDR_SC_TABLE + 32'(4 * 10 + 1), 64'h0000_0040_FFFF_FFF0);
    host_check(ADDR_SC_TABLE + 32'(4 * 10 + 1));
    host_write(ADDR_SC_TABLE + 32'(4 * 10 + 3), 64'hFFFF_FFFF_FFFF_FFFC);
    host_check(ADDR_SC_TABLE + 32'(4 * 10 + 3));
    host_write(ADDR_PN_STATE + 32'd21, 64'hFFFF_FFFF_FFFF_FFFF);
    host_check(ADDR_PN_STATE + 32'd21);
    host_write(ADDR_PN_STATE + 32'd21, 64'h1);
    host_check(ADDR_SC_TABLE + 32'(4 * 10 + 2));

    // Forwarding
    send_foreign('{16'h1012, 16'h0000, 16'h0001});
    wait_ring_cycles(2);
    send_foreign('{16'h2134, 16'h0000, 16'h2000, 16'hAAAA, 16'hBBBB, 16'hCCCC, 16'hDDDD});
    send_foreign('{16'hE0FF, 16'h1234});
    send_foreign('{16'hF055});
    send_foreign('{16'hF1AA, 16'h0102, 16'h0304, 16'h0506, 16'h0708});
    send_foreign('{16'h5001, 16'h0000, 16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007});
    wait_forwarded();

    // Response among forwarded packets
    request = start_request(1'b0, ADDR_ID, '0);
    for (int i = 0; i < 6; i++)
        send_foreign('{16'h3000 | 16'(i), 16'h0000, 16'h0010 + 16'(i)});
    wait_request(request);
    if (request.status != STATUS_OK || request.read_data != ID_VALUE)
        fail("ID read among forwarded packets failed");
    wait_forwarded();

    // Short and long request packets
    words = '{16'h0150, 16'h0000, 16'h0010, 16'h0000, 16'h0000};
    foreach (words[i])
        push_ring_word(1'b1, words[i]);
    push_ring_word(1'b0, '0);
    wait_ring_cycles(40);
    host_check(ADDR_UPLINK_COUNTERS);
    request = new_request(1'b0, ADDR_ID, '0);
    request.tag = allocate_tag();
    pending[request.tag] = request;
    words = '{{8'h00, request.tag}, 16'h0000, 16'h0000, 16'h5555, 16'h6666};
    foreach (words[i])
        push_ring_word(1'b1, words[i]);
    push_ring_word(1'b0, '0);
    wait_request(request);
    if (request.status != STATUS_OK || request.read_data != ID_VALUE)
        fail("read with extra words failed");
    request = new_request(1'b1, ADDR_UPLINK_COUNTERS + 32'd5, 64'h0000_0000_0BAD_CAFE);
    request.tag = allocate_tag();
    pending[request.tag] = request;
    words = '{{8'h01, request.tag}, 16'h0000, 16'h0015, 16'h0000, 16'h0000, 16'h0BAD, 16'hCAFE, 16'h7777, 16'h8888};
    foreach (words[i])
        push_ring_word(1'b1, words[i]);
    push_ring_word(1'b0, '0);
    wait_request(request);
    if (request.status != STATUS_OK)
        fail($sformatf("write with extra words answered %s", status_name(request.status)));
    apply_write(request.address, request.data);
    host_check(request.address);
endtask

// A key write to an SA in use is refused and never reaches the frames.
task automatic ring_refusals(int sa);
    int sc = sa / 2;
    reg_write(round_key_address(sa, 5, 0), 64'h0123_4567_89ab_cdef, STATUS_REFUSED);
    reg_write(round_key_address(sa, 0, 1), 64'h0, STATUS_REFUSED);
    reg_write(ADDR_HASH_KEYS + 32'(2 * sa), 64'h0, STATUS_REFUSED);
    reg_write(ADDR_PN_STATE + 32'(sa), 64'h1, STATUS_REFUSED);
    reg_write(ADDR_SC_TABLE + 32'(4 * sc), 64'h0, STATUS_REFUSED);
    reg_write(ADDR_SC_TABLE + 32'(4 * sc + 1), 64'h0, STATUS_REFUSED);
    reg_write(ADDR_SC_TABLE + 32'(4 * sc + 2 + sa % 2), {61'h0, model.sc_table[sc][2 + sa % 2][2:1], 1'b1}, STATUS_REFUSED);
    reg_write(ADDR_SC_TABLE + 32'(4 * sc + 3 - sa % 2), {61'h0, model.sc_table[sc][2 + sa % 2][2:1], 1'b1}, STATUS_REFUSED);
endtask

// Starts a ring request at a cycle offset from the first beat of a burst of frames, negative when the
// request comes first, and waits for both.
task automatic request_against_frames(ring_request request, frame_item burst[$], int offset);
    if (offset < 0) begin
        foreach (burst[i])
            send_frame(burst[i]);
        while (burst[0].first_cycle < 0)
            @(negedge core_step);
        wait_core_cycles(-offset);
        queue_request(request);
    end else begin
        queue_request(request);
        while (request.first_word_core_cycle < 0)
            @(negedge core_step);
        wait_core_cycles(offset);
        foreach (burst[i])
            send_frame(burst[i]);
    end
    wait_request(request);
    wait_drained();
endtask

// A PN read returns next_pn as the committed frames left it, so with frames of the SA in flight it holds
// the value after some prefix of them. The offsets put the read in every cycle between the lookup and
// the commit of each frame, and every fourth request is a PN write, which the valid SA refuses.
task automatic pn_race(int sa, int first_offset, int last_offset);
    frame_item burst[$];
    logic [32:0] start_pn;
    logic [31:0] pn;
    ring_request request;
    frame_item frame;
    int done_before;
    int started_before;
    int found;

    pace_mode = PACE_FULL;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
        burst.delete();
        start_pn = model.next_pn[sa];
        pn = 32'(start_pn);
        for (int i = 0; i < 3; i++) begin
            case ((offset + i) % 4)
                1: frame = sa_frame(sa, 1, 1, 20 + 7 * i, pn - 1);
                2: begin
                    frame = sa_frame(sa, 1, 1, 30, pn);
                    flip_bit(frame, 30, 0);
                end
                default: begin
                    frame = sa_frame(sa, 1, i != 1, 20 + 13 * i, pn);
                    pn = pn + 1;
                end
            endcase
            burst.push_back(frame);
        end

        request = new_request((offset & 3) == 3, ADDR_PN_STATE + 32'(sa), 64'h5);
        request_against_frames(request, burst, offset);
        if (request.write) begin
            if (request.status != STATUS_REFUSED)
                fail($sformatf("PN write to a valid SA answered %s", status_name(request.status)));
            continue;
        end
        if (request.status != STATUS_OK)
            fail($sformatf("PN read answered %s", status_name(request.status)));
        done_before = 0;
        started_before = 0;
        foreach (burst[i]) begin
            if (burst[i].done_cycle >= 0 && burst[i].done_cycle < request.first_word_core_cycle)
                done_before = i + 1;
            if (burst[i].first_cycle >= 0 && burst[i].first_cycle < request.response_core_cycle)
                started_before = i + 1;
        end
        found = -1;
        for (int k = done_before; k <= started_before; k++)
            if (found < 0 && {31'h0, k == 0 ? start_pn : burst[k - 1].pn_after} == request.read_data)
                found = k;
        if (found < 0)
            fail($sformatf("PN read at offset %0d returned %h, not next_pn after %0d to %0d frames of the burst",
                offset, request.read_data, done_before, started_before));
        trace($sformatf("PN read at offset %0d sees %0d frames committed, %0d to %0d allowed", offset, found,
            done_before, started_before));
    end
    host_check(ADDR_PN_STATE + 32'(sa));
endtask

// A counter write that meets a frame's update lands whole. The counter then holds the written value,
// plus the update if the frame is ordered after the write, which it must be if it left after the
// response and must not be if it left before the request started.
task automatic counter_race(int sa, int first_offset, int last_offset);
    logic [31:0] addresses[4];
    logic [63:0] value;
    logic [63:0] data;
    logic [63:0] update;
    logic [31:0] address;
    ring_request request;
    frame_item burst[$];
    int sc = sa / 2;

    addresses = '{ADDR_SA_COUNTERS + 32'(8 * sa + COUNT_OK), ADDR_SC_COUNTERS + 32'(16 * sc + COUNT_OK),
                  ADDR_SA_COUNTERS + 32'(8 * sa + COUNT_SA_OCTETS), ADDR_SC_COUNTERS + 32'(16 * sc + COUNT_DECRYPTED)};
    pace_mode = PACE_FULL;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
        address = addresses[(offset - first_offset) % 4];
        burst.delete();
        burst.push_back(sa_frame(sa, 1, 1, 40 + (offset & 15), 32'(model.next_pn[sa])));
        value = {$urandom, $urandom} & 64'h0000_FFFF_FFFF_0000;
        request = new_request(1'b1, address, value);
        request_against_frames(request, burst, offset);
        if (request.status != STATUS_OK)
            fail($sformatf("counter write answered %s", status_name(request.status)));
        update = (offset - first_offset) % 4 < 2 ? 64'd1 : 64'(burst[0].secure_length);
        reg_read(address, data);
        if (!((data == value && burst[0].done_cycle <= request.response_core_cycle)
                || (data == value + update && burst[0].done_cycle >= request.first_word_core_cycle)))
            fail($sformatf("counter %h holds %h after a write of %h at offset %0d, frame left at %0d, request carried %0d to %0d",
                address, data, value, offset, burst[0].done_cycle, request.first_word_core_cycle, request.response_core_cycle));
        apply_write(address, data);
    end
endtask

// A retire waits for the frames bound to the SA, and a request meanwhile is BUSY.
task automatic retire_in_flight(int sc, int slot);
    int sa = 2 * sc + slot;
    frame_item frames[2];
    frame_item frame;
    ring_request retire;
    ring_request busy;
    logic [31:0] pn = 32'(model.next_pn[sa]);
    logic [2:0] word = model.sc_table[sc][2 + slot][2:0];

    ready_mode = READY_HOLD;
    pace_mode = PACE_FULL;
    frames[0] = sa_frame(sa, 1, 1, 300, pn++);
    frames[1] = sa_frame(sa, 0, 1, 280, pn++);
    send_frame(frames[0]);
    send_frame(frames[1]);
    while (!(tx_frame == frames[1] && tx_beat >= 6))
        @(negedge core_step);
    wait_core_cycles(20);

    retire = start_request(1'b1, ADDR_SC_TABLE + 32'(4 * sc + 2 + slot), {61'h0, word[2:1], 1'b0});
    apply_write(ADDR_SC_TABLE + 32'(4 * sc + 2 + slot), {61'h0, word[2:1], 1'b0});
    wait_ring_cycles(10);
    busy = start_request(1'b0, ADDR_ID, '0);
    wait_request(busy);
    if (busy.status != STATUS_BUSY)
        fail($sformatf("read during a retire answered %s, expected BUSY", status_name(busy.status)));
    wait_core_cycles(1200);
    if (retire.done)
        fail("retire answered while its frames were still held at the egress");

    ready_mode = READY_ALWAYS;
    wait_request(retire, 2000);
    if (retire.status != STATUS_OK)
        fail($sformatf("retire answered %s", status_name(retire.status)));
    if (frames[1].done_cycle < 0 || retire.response_core_cycle <= frames[1].done_cycle)
        fail("retire answered before the last bound frame left");
    wait_drained();

    frame = sa_frame(sa, 1, 1, 64, pn++);
    send_frame(frame);
    expect_verdict(frame, VERDICT_NO_SA);
    wait_drained();
endtask

task automatic test_ring_traffic();
    frame_item frame;

    start_up();
    ring_basics();

    configure_sc(1, sci_of(48'h02_00_00_00_00_b1), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(4, sci_of(48'h02_00_00_00_00_b4), 1'b1, 1'b0, 1'b1, 32'd0);
    install_sa(1, 0, 2'd0, random_key());
    install_sa(4, 0, 2'd1, random_key());

    // Refused writes while long frames of the SA stream through
    set_line_rate(2.0);
    for (int i = 0; i < 5; i++)
        send_frame(sa_frame(2, 1, 1, 1502 - i, 32'(i + 1)));
    while (tx_frame == null)
        @(negedge core_step);
    ring_refusals(2);
    ring_refusals(8);
    wait_drained();

    retire_in_flight(4, 0);

    // New keys after a retire, in case a lane still holds the old K0
    install_sa(4, 0, 2'd1, random_key(), 33'd50);
    for (int i = 0; i < 4; i++)
        send_frame(sa_frame(8, i % 2, 1, 100 + i, 32'(50 + i)));
    wait_drained();
    check_sa_counters(8);
    check_sc_counters(4);

    pn_race(2, -70, 40);
    counter_race(2, -60, 30);
    check_sa_counters(2);
    check_sc_counters(1);
endtask

// BUSY ANSWERS
int busy_answers = 0;
int busy_executed = 0;
int busy_waiting_most = 0;

// A request for a node further on. Its hop count stays below 15, so it never looks like a response.
function automatic void send_random_foreign(int length);
    logic [15:0] words[$];
    for (int i = 0; i < length; i++)
        words.push_back(16'($urandom));
    words[0][15:12] = 4'($urandom_range(1, 14));
    send_foreign(words);
endfunction

// A retire waits for two frames held at the egress while followers arrive at the closest spacing, with
// forwarded packets among them that hold the BUSY answers back. The egress is released after the given
// number of ring cycles, so the retire's answer leaves among the followers' answers. A follower whose
// header arrives while an executed request still has answer words to send must be BUSY, and one whose
// header comes after every earlier answer has left must be executed. Between the two either outcome is
// accepted. Margins of two ring cycles keep clear of the edge at which the node decides.
task automatic busy_burst(int sc, int slot, int release_cycles);
    int sa = 2 * sc + slot;
    logic [1:0] an = model.sc_table[sc][2 + slot][2:1];
    logic [31:0] word_address = ADDR_SC_TABLE + 32'(4 * sc + 2 + slot);
    frame_item frames[2];
    ring_request requests[$];
    ring_request request;
    longint answered[$];
    longint busy_cycle = -1;
    bit must_busy;
    bit must_execute;
    int waiting;

    if (!model.sa_valid(sa))
        enable_sa(sc, slot, an, model.next_pn[sa]);
    ready_mode = READY_HOLD;
    pace_mode = PACE_FULL;
    frames[0] = sa_frame(sa, 1'b1, 1'b1, 300, 32'(model.next_pn[sa]));
    send_frame(frames[0]);
    frames[1] = sa_frame(sa, 1'b0, 1'b1, 280, 32'(model.next_pn[sa]));
    send_frame(frames[1]);
    while (!(tx_frame == frames[1] && tx_beat >= 6))
        @(negedge core_step);
    wait_core_cycles(20);

    // Retire and followers
    requests.push_back(start_request(1'b1, word_address, {61'h0, an, 1'b0}));
    apply_write(word_address, {61'h0, an, 1'b0});
    for (int i = 0; i < 16; i++) begin
        repeat ($urandom_range(0, 3))
            send_random_foreign($urandom_range(1, 16));
        if ($urandom_range(0, 2) == 0)
            requests.push_back(start_request(1'b1, ADDR_UPLINK_COUNTERS + 32'd5, {32'($urandom), 32'($urandom)}));
        else
            requests.push_back(start_request(1'b0, ADDR_ID, '0));
    end
    wait_ring_cycles(release_cycles);
    ready_mode = READY_ALWAYS;
    foreach (requests[k])
        wait_request(requests[k], 2000);
    wait_forwarded();
    wait_drained();

    // Checks
    if (requests[0].status != STATUS_OK)
        fail($sformatf("retire answered %s", status_name(requests[0].status)));
    if (frames[1].done_cycle < 0 || requests[0].response_core_cycle <= frames[1].done_cycle)
        fail("retire answered before the last bound frame left");
    foreach (requests[k])
        answered.push_back(requests[k].response_cycle + requests[k].words_expected - 1);
    for (int k = 1; k < requests.size(); k++) begin
        request = requests[k];
        must_busy = 1'b0;
        must_execute = 1'b1;
        for (int j = 0; j < k; j++) begin
            if (answered[j] > request.first_word_cycle - 2)
                must_execute = 1'b0;
            if (requests[j].status == STATUS_OK && answered[j] >= request.first_word_cycle + 2)
                must_busy = 1'b1;
        end
        if (request.status == STATUS_BUSY) begin
            busy_answers++;
            if (must_execute)
                fail($sformatf("follower %0d (tag %h) answered BUSY after every earlier answer had left", k,
                    request.tag));
            if (request.response_cycle <= busy_cycle)
                fail($sformatf("BUSY answer to follower %0d (tag %h) left before an earlier one", k, request.tag));
            busy_cycle = request.response_cycle;
        end else if (request.status == STATUS_OK) begin
            busy_executed++;
            if (must_busy)
                fail($sformatf("follower %0d (tag %h) executed while an earlier request was in progress", k,
                    request.tag));
            if (request.write)
                apply_write(request.address, request.data);
            else if (request.read_data != ID_VALUE)
                fail($sformatf("ID read of follower %0d returned %h", k, request.read_data));
        end else begin
            fail($sformatf("follower %0d (tag %h) answered %s, expected BUSY or OK", k, request.tag,
                status_name(request.status)));
        end
    end
    host_check(ADDR_UPLINK_COUNTERS + 32'd5);

    // BUSY answers waiting at once, each from the cycle after its request to its header
    foreach (requests[k]) begin
        if (requests[k].status != STATUS_BUSY)
            continue;
        waiting = 0;
        foreach (requests[j])
            if (requests[j].status == STATUS_BUSY && requests[j].last_word_cycle <= requests[k].last_word_cycle
                    && requests[j].response_cycle > requests[k].last_word_cycle + 1)
                waiting++;
        if (waiting > busy_waiting_most)
            busy_waiting_most = waiting;
    end
endtask

task automatic ring_busy_rounds();
    configure_sc(6, sci_of(48'h02_00_00_00_00_b6), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(6, 1, 2'd2, random_key());
    for (int round = 0; round < 60; round++)
        busy_burst(6, 1, 6 * round);
    check_sa_counters(13);
    check_sc_counters(6);
    check_uplink_counters();
    note($sformatf("%0d BUSY answers, %0d followers executed, at most %0d BUSY answers waiting at once",
        busy_answers, busy_executed, busy_waiting_most));
endtask

task automatic test_ring_busy();
    start_up();
    ring_busy_rounds();
endtask

// EGRESS STALLS
task automatic test_stalls();
    int percents[5] = '{50, 10, 95, 0, 70};
    start_up();
    mixed_setup();
    pace_mode = PACE_FULL;
    for (int phase = 0; phase < 5; phase++) begin
        if (percents[phase] == 0)
            ready_mode = READY_HOLD;
        else begin
            ready_mode = READY_RANDOM;
            ready_percent = percents[phase];
        end
        for (int i = 0; i < 16; i++)
            send_frame(mixed_frame());
        if (percents[phase] == 0) begin
            wait_core_cycles(700);
            ready_mode = READY_RANDOM;
            ready_percent = 30;
        end
        wait_input_idle();
    end
    wait_drained();
    ready_mode = READY_ALWAYS;
    check_mixed_counters();
endtask

// EMPTY BEATS
// Beats with tkeep zero, sent before the data beats that each case lists, and after the last one as
// the frame's tlast beat. The frame's output, verdict and counters are those of the frame without them.
localparam int EMPTY_CASES = 19;

function automatic frame_item empty_tagged(int sa, bit with_sci, bit encrypt, int secure_length, int padding);
    frame_options options = options_for(sa, with_sci, encrypt, secure_length, 32'(model.next_pn[sa]));
    options.padding = padding;
    return make_frame(options);
endfunction

function automatic frame_item empty_case(int index, output int verdict);
    frame_item frame;
    int positions[$];

    verdict = VERDICT_OK;
    case (index)
        0: begin
            frame = empty_tagged(9, 1'b1, 1'b1, 15, 0);
            positions = '{4};
        end
        1: begin
            frame = empty_tagged(9, 1'b1, 1'b1, 76, -1);
            positions = '{15};
        end
        2: begin
            frame = empty_tagged(9, 1'b1, 1'b1, 25, 0);
            positions = '{0};
        end
        3, 4, 5, 6, 7, 8: begin
            frame = empty_tagged(9, 1'b1, 1'b1, 15, 0);
            positions = '{index < 6 ? index - 2 : index - 1};
        end
        9: begin
            frame = empty_tagged(10, 1'b0, 1'b1, 28, 0);
            positions = '{1};
        end
        10: begin
            frame = empty_tagged(10, 1'b0, 1'b1, 28, 0);
            positions = '{8};
        end
        11: begin
            frame = empty_tagged(10, 1'b0, 1'b1, 28, 0);
            positions = '{0, 2, 2, 8};
        end
        12: begin
            frame = empty_tagged(10, 1'b0, 1'b0, 40, -1);
            positions = '{3, 5};
        end
        13: begin
            frame = empty_tagged(9, 1'b1, 1'b1, 15, 5);
            positions = '{8};
        end
        14: begin
            frame = empty_tagged(9, 1'b1, 1'b1, 100, -1);
            positions = '{0, 9, 18};
        end
        15: begin
            frame = make_untagged(1'b0, 7);
            positions = '{0};
            verdict = VERDICT_UNTAGGED;
        end
        16: begin
            frame = make_untagged(1'b1, 8);
            positions = '{1};
            verdict = VERDICT_UNTAGGED;
        end
        17: begin
            frame = make_untagged(1'b1, 64);
            positions = '{3, 8};
            verdict = VERDICT_UNTAGGED;
        end
        default: begin
            frame = empty_tagged(10, 1'b0, 1'b1, 1, -1);
            positions = '{1, 7};
        end
    endcase
    frame.empty_beats = positions;
    frame.label = $sformatf("%s, %0d bytes, empty beats before data beats", frame.label, frame.stream.size());
    foreach (positions[i])
        frame.label = $sformatf("%s %0d", frame.label, positions[i]);
    return frame;
endfunction

task automatic send_empty_cases();
    frame_item frame;
    int verdict;
    for (int index = 0; index < EMPTY_CASES; index++) begin
        frame = empty_case(index, verdict);
        send_frame(frame);
        expect_verdict(frame, verdict);
    end
endtask

task automatic empty_beat_cases();
    frame_item frame;
    int verdict;

    configure_sc(4, sci_of(48'h02_00_00_00_00_44), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(4, 1, 2'd1, random_key());
    configure_sc(5, sci_of(48'h02_00_00_00_00_55), 1'b1, 1'b1, 1'b1, 32'd0);
    install_sa(5, 0, 2'd3, random_key());

    // One at a time
    pace_mode = PACE_FULL;
    for (int index = 0; index < EMPTY_CASES; index++) begin
        frame = empty_case(index, verdict);
        send_frame(frame);
        expect_verdict(frame, verdict);
        wait_drained();
    end

    // Back to back, with the egress stalling
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_empty_cases();
    wait_drained();

    // With gaps between beats
    ready_mode = READY_ALWAYS;
    pace_mode = PACE_RANDOM;
    valid_percent = 60;
    send_empty_cases();
    wait_drained();

    pace_mode = PACE_FULL;
    check_uplink_counters();
    check_sc_counters(4);
    check_sc_counters(5);
    check_sa_counters(9);
    check_sa_counters(10);
endtask

task automatic test_empty_beats();
    start_up();
    empty_beat_cases();
endtask

// CORE RESET
// A reset is asserted half a cycle away from the core clock's edges, at a random point of the cycle.
task automatic core_reset_now();
    @(negedge core_step);
    #(core_period_ns * (0.05 + 0.4 * real'($urandom_range(100)) / 100.0));
    core_reset_pulse();
endtask

// A request in progress when the core reset comes is answered CORE_RESET, unless its response was
// already on its way within the reset's two-flop crossing. One whose last word arrives more than
// 4 ring cycles after the release is executed, under the clear rules.
function automatic void check_reset_answer(ring_request request);
    bit usual = (request.status == STATUS_OK && (request.write || request.read_data == ID_VALUE))
             || (request.status == STATUS_REFUSED && request.write);
    bit leaving = request.response_cycle <= core_assert_ring_cycle + 4;
    bit near_release = request.last_word_cycle > core_release_ring_cycle;
    bit after_release = request.last_word_cycle > core_release_ring_cycle + 4;

    if (request.status == STATUS_CORE_RESET && !after_release)
        return;
    if (usual && (leaving || near_release))
        return;
    fail($sformatf("ring %s of %h across a core reset answered %s with %h (last word at ring cycle %0d, answer at %0d, reset from %0d to %0d)",
        request.write ? "write" : "read", request.address, status_name(request.status), request.read_data,
        request.last_word_cycle, request.response_cycle, core_assert_ring_cycle, core_release_ring_cycle));
endfunction

task automatic sweep_core_reset(int offsets, int step, bit write);
    ring_request request;
    logic [63:0] key_word;
    for (int offset = 0; offset < offsets; offset += step) begin
        key_word = model.round_key[20][offset % 11][127:64];
        request = write ? start_request(1'b1, round_key_address(20, offset % 11, 0), key_word)
                        : start_request(1'b0, ADDR_ID, '0);
        while (request.first_word_core_cycle < 0)
            @(negedge core_step);
        wait_core_cycles(offset);
        core_reset_now();
        wait_request(request, 200);
        check_reset_answer(request);
        wait_ready();
        wait_ring_cycles(2);
    end
endtask

// A core reset before each beat of a frame's SecTAG and first data, each followed by short frames with
// SL set, which must parse as if the lost frame had never started. The SC is set up and its SA valid.
task automatic reset_in_header(int sc, logic [63:0] sci);
    int sa = 2 * sc;
    int lengths[4] = '{1, 4, 17, 47};
    frame_item frame;

    latency_limit = 14;
    for (int position = 1; position <= 5; position++) begin
        pace_mode = PACE_FULL;
        frame = sa_frame(sa, position % 2, 1, 9 + 8 * position, 32'(model.next_pn[sa]));
        frame.pause_beat = position;
        frame.pause_cycles = 100;
        send_frame(frame);
        while (!(tx_frame == frame && tx_beat == position))
            @(negedge core_step);
        core_reset_now();
        wait_ready();

        configure_sc(sc, sci, 1'b0, 1'b1, 1'b1, 32'd0);
        enable_sa(sc, 0, 2'd0);
        set_line_rate(2.0);
        foreach (lengths[i]) begin
            frame = sa_frame(sa, (i + position) % 2, 1, lengths[i], 32'(model.next_pn[sa]));
            frame.label = $sformatf("%s, after a reset before beat %0d", frame.label, position);
            expect_verdict(frame, VERDICT_OK);
            send_measured(frame);
        end
        wait_drained();
    end
    check_sa_counters(sa);
endtask

task automatic test_core_reset();
    ring_request request;
    frame_item frame;
    logic [63:0] data;

    start_up();
    configure_sc(3, sci_of(48'h02_00_00_00_00_e3), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(5, sci_of(48'h02_00_00_00_00_e5), 1'b1, 1'b0, 1'b1, 32'd0);
    configure_sc(10, sci_of(48'h02_00_00_00_00_ea), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(3, 0, 2'd0, random_key());
    install_sa(5, 0, 2'd2, random_key());
    write_keys(20, random_key());
    host_write(ADDR_UPLINK_COUNTERS, 64'h1234);

    // In mid-traffic, with a forwarded packet during the reset
    set_line_rate(2.0);
    for (int i = 0; i < 30; i++)
        send_frame(sa_frame(i % 3 ? 6 : 10, i % 2, 1, pick_length() % 400 + 1, 32'(i + 1)));
    wait_core_cycles(1500 + $urandom_range(500));
    fork
        core_reset_now();
        begin
            @(negedge core_rst_n);
            send_foreign('{16'h1777, 16'h0000, 16'h0001});
        end
    join
    wait_forwarded();
    wait_drained();

    // A request that arrives while the core is held in reset
    core_reset_assert();
    wait_ring_cycles(3);
    request = start_request(1'b0, ADDR_ID, '0);
    wait_request(request);
    if (request.status != STATUS_CORE_RESET)
        fail($sformatf("read during a core reset answered %s", status_name(request.status)));
    wait_ring_cycles(2);
    core_reset_release();
    wait_ready();

    // First accesses after the release, a frame waiting with tvalid high and requests in the clear
    core_reset_assert();
    send_frame(make_untagged(1'b1, 70));
    send_frame(sa_frame(6, 1, 1, 60, 32'd100));
    #(RESET_NS);
    @(posedge ring_step);
    #1;
    core_reset_release();
    request = start_request(1'b0, ADDR_SC_TABLE, '0);
    wait_request(request);
    if (request.status != STATUS_CORE_RESET && request.status != STATUS_REFUSED)
        fail($sformatf("SC table read right after a core reset answered %s", status_name(request.status)));
    reg_read(ADDR_STATUS, data);
    if (data != 64'h1)
        fail($sformatf("STATUS during the clear is %h", data));
    reg_write(ADDR_UPLINK_COUNTERS + 32'd1, 64'h5, STATUS_REFUSED);
    wait_drained();
    reg_expect(ADDR_STATUS, 64'h10, "after the clear");
    check_uplink_counters();
    for (int sc = 0; sc < 16; sc++)
        host_check(ADDR_SC_TABLE + 32'(4 * sc + 1));
    check_sa_counters(6);
    check_sc_counters(3);

    // Round keys and hash subkeys survive a core reset
    configure_sc(3, sci_of(48'h02_00_00_00_00_e3), 1'b0, 1'b1, 1'b1, 32'd0);
    enable_sa(3, 0, 2'd0);
    for (int i = 0; i < 6; i++) begin
        frame = sa_frame(6, i % 2, 1, 30 * i + 1, 32'(i + 1));
        send_frame(frame);
        expect_verdict(frame, VERDICT_OK);
    end
    wait_drained();

    reset_in_header(3, sci_of(48'h02_00_00_00_00_e3));

    // Each cycle of a request's transfer between the clocks
    sweep_core_reset(90, 1, 1'b0);
    sweep_core_reset(110, 3, 1'b1);

    // Keys of SA 20 rewritten with their own values across resets, and SA 6 untouched
    configure_sc(3, sci_of(48'h02_00_00_00_00_e3), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(10, sci_of(48'h02_00_00_00_00_ea), 1'b0, 1'b0, 1'b1, 32'd0);
    enable_sa(3, 0, 2'd0);
    enable_sa(10, 0, 2'd1);
    set_line_rate(2.0);
    latency_limit = 14;
    for (int i = 0; i < 8; i++) begin
        frame = sa_frame(i % 2 ? 6 : 20, i % 3 == 0, 1, 20 * i + 5, 32'(i + 1));
        send_measured(frame);
        expect_verdict(frame, VERDICT_OK);
    end
    wait_drained();
    check_sa_counters(6);
    check_sa_counters(20);
endtask

// RING RESET
// A ring reset at a random point of the ring cycle, at its minimum length. The windows of a request's
// transfer are judged at the moment of assertion.
longint reset_ring_cycle;

task automatic ring_reset_now();
    @(negedge ring_step);
    #(RING_PERIOD_NS * (0.05 + 0.4 * real'($urandom_range(100)) / 100.0));
    reset_ring_cycle = ring_cycle;
    ring_reset_pulse();
endtask

// The read after the release starts on the first edge that the node takes, sometimes behind a stray word.
task automatic read_after_ring_reset(logic [31:0] address, output logic [63:0] data, input bit stray_word);
    ring_request check;
    @(posedge ring_step);
    if (stray_word) begin
        #1;
        push_ring_word(1'b1, 16'h0010);
    end
    @(posedge ring_step);
    #1;
    ring_tx.delete();
    check = start_request(1'b0, address, '0);
    wait_request(check);
    if (check.status != STATUS_OK)
        fail($sformatf("first read after a ring reset answered %s", status_name(check.status)));
    data = check.read_data;
endtask

// A ring reset while the core executes a retire that waits for frames held at the egress. The retire
// completes without a response, and the first request after the release waits for it.
task automatic ring_reset_during_retire(int sc, int slot);
    int sa = 2 * sc + slot;
    logic [31:0] word_address = ADDR_SC_TABLE + 32'(4 * sc + 2 + slot);
    logic [2:0] word = model.sc_table[sc][2 + slot][2:0];
    frame_item frames[2];
    frame_item frame;
    ring_request retire;
    ring_request request;

    ready_mode = READY_HOLD;
    pace_mode = PACE_FULL;
    frames[0] = sa_frame(sa, 1, 1, 240, 32'(model.next_pn[sa]));
    send_frame(frames[0]);
    frames[1] = sa_frame(sa, 0, 1, 170, 32'(model.next_pn[sa]));
    send_frame(frames[1]);
    expect_verdict(frames[1], VERDICT_OK);
    while (!(tx_frame == frames[1] && tx_beat >= 6))
        @(negedge core_step);
    wait_core_cycles(20);

    retire = start_request(1'b1, word_address, {61'h0, word[2:1], 1'b0});
    apply_write(word_address, {61'h0, word[2:1], 1'b0});
    while (retire.last_word_cycle < 0 || ring_cycle < retire.last_word_cycle + 8)
        @(negedge ring_step);
    if (retire.done)
        fail("retire answered while its frames were held at the egress");
    ring_reset_now();
    wait_ring_awake();

    request = start_request(1'b0, ADDR_ID, '0);
    wait_ring_cycles(150);
    if (request.done)
        fail($sformatf("read after a ring reset answered %s before the retire in the core completed",
            status_name(request.status)));

    ready_mode = READY_ALWAYS;
    wait_request(request, 2000);
    if (request.status != STATUS_OK || request.read_data != ID_VALUE)
        fail($sformatf("read after a ring reset behind a retire answered %s with %h", status_name(request.status),
            request.read_data));
    if (frames[1].done_cycle < 0 || request.response_core_cycle <= frames[1].done_cycle)
        fail("read after a ring reset answered before the retire's last bound frame left");
    wait_drained();
    host_check(word_address);

    frame = sa_frame(sa, 1, 1, 64, 32'(model.next_pn[sa]));
    send_frame(frame);
    expect_verdict(frame, VERDICT_NO_SA);
    wait_drained();
    host_write(word_address, {61'h0, word[2:1], 1'b1});
endtask

task automatic test_ring_reset();
    ring_request request;
    logic [63:0] old_value;
    logic [63:0] written;
    logic [63:0] data;
    logic [31:0] address = ADDR_UPLINK_COUNTERS + 32'd3;
    bit taken;
    bit answered;
    bit allow_old;
    bit allow_new;

    start_up();
    configure_sc(2, sci_of(48'h02_00_00_00_00_f2), 1'b0, 1'b0, 1'b1, 32'd0);
    configure_sc(7, sci_of(48'h02_00_00_00_00_f7), 1'b1, 1'b1, 1'b1, 32'd0);
    install_sa(2, 0, 2'd0, random_key());
    install_sa(7, 0, 2'd3, random_key());

    set_line_rate(2.0);
    latency_limit = 14;
    for (int i = 0; i < 260; i++)
        send_measured(sa_frame(i % 2 ? 4 : 14, i % 3 != 0, 1, 30 + (7 * i) % 200, 32'(i + 1)));

    // Idle ring, and forwarded packets in flight
    ring_reset_now();
    wait_ring_awake();
    send_foreign('{16'h2001, 16'h0000, 16'h0002});
    wait_forwarded();
    send_foreign('{16'h4001, 16'h0000, 16'h0002, 16'h1111, 16'h2222, 16'h3333, 16'h4444});
    wait_ring_cycles(3);
    ring_reset_now();
    wait_ring_awake();
    send_foreign('{16'h2002, 16'h0000, 16'h0002});
    wait_forwarded();

    // Each cycle of a counter write's transfer, lost before its last word and executed once taken
    for (int offset = 0; offset < 100; offset++) begin
        old_value = model.uplink_counter[3];
        written = {32'h0, $urandom};
        request = start_request(1'b1, address, written);
        while (request.first_word_core_cycle < 0)
            @(negedge core_step);
        wait_core_cycles(offset);
        fork
            ring_reset_now();
            begin
                @(negedge ring_rst_n);
                taken = request.last_word_cycle >= 0 && request.last_word_cycle <= ring_cycle;
                answered = request.done && !request.lost;
            end
        join
        allow_new = taken;
        allow_old = !taken || reset_ring_cycle <= request.last_word_cycle + 3;
        if (answered && request.status != STATUS_OK)
            fail($sformatf("counter write answered %s", status_name(request.status)));
        read_after_ring_reset(address, data, offset % 17 == 5);
        if (!((allow_old && data == {32'h0, old_value[31:0]}) || (allow_new && data == written)))
            fail($sformatf("ring reset %0d core cycles into a counter write: counter holds %h, before %h, written %h",
                offset, data, old_value, written));
        model.uplink_counter[3] = data[31:0];
    end

    wait_drained();
    latency_limit = -1;
    ring_reset_during_retire(7, 0);
    check_sa_counters(4);
    check_sa_counters(14);
    check_uplink_counters();
endtask

// BOTH RESETS
// Frames that end in the SecTAG, untagged ones shorter than a header, and a header cause on a short frame
function automatic frame_item short_frame(int kind);
    frame_item frame = sa_frame(3, 1'b1, 1'b1, 30, 32'(50 + kind));
    case (kind % 3)
        0: frame.stream = slice(frame.stream, 0, 17 + kind % 11);
        1: frame = make_untagged(1'(kind), 1 + kind % 13);
        default: begin
            flip_bit(frame, 14, 7);
            frame.stream = slice(frame.stream, 0, 21 + kind % 7);
        end
    endcase
    frame.label = $sformatf("short frame of kind %0d", kind % 3);
    return frame;
endfunction

task automatic test_resets_both();
    ring_request request;
    frame_item frame;
    logic [63:0] data;

    start_up();
    for (int sc = 0; sc < 16; sc++)
        host_check(ADDR_SC_TABLE + 32'(4 * sc + 1));
    for (int sa = 0; sa < 32; sa += 5)
        host_check(ADDR_PN_STATE + 32'(sa));
    check_uplink_counters();
    check_sc_counters(15);
    check_sa_counters(31);
    reg_expect(ADDR_BIST_RESULT, 64'h0, "from a random start");

    // The first frames from a random start include those that end early, whose parse stops short
    for (int i = 0; i < 6; i++) begin
        send_frame(short_frame(i));
        send_frame(sa_frame(3, 1'(i % 2), 1'b1, 1 + 9 * i, 32'(i + 1)));
    end
    wait_drained();
    check_uplink_counters();

    configure_sc(1, sci_of(48'h02_00_00_00_00_71), 1'b1, 1'b1, 1'b1, 32'd0);
    install_sa(1, 1, 2'd2, random_key());

    // In mid-traffic
    set_line_rate(2.0);
    for (int i = 0; i < 20; i++)
        send_frame(sa_frame(3, i % 2, 1, 50 + 20 * i, 32'(i + 1)));
    wait_core_cycles(600 + $urandom_range(400));
    @(negedge core_step);
    #(core_period_ns * 0.3);
    both_reset_pulse();
    wait_ring_awake();
    wait_ready();

    // Each cycle of a read's transfer, with a frame waiting from the first cycle after the release
    for (int offset = 0; offset < 80; offset++) begin
        request = start_request(1'b0, ADDR_ID, '0);
        while (request.first_word_core_cycle < 0)
            @(negedge core_step);
        wait_core_cycles(offset);
        @(negedge core_step);
        #(core_period_ns * 0.25);
        core_reset_assert();
        ring_reset_assert();
        if (offset % 4 == 0) begin
            frame = offset % 8 == 0 ? sa_frame(3, 1, 1, 40, 32'(100 + offset)) : short_frame(offset / 8);
            send_frame(frame);
        end
        #(RESET_NS);
        @(posedge ring_step);
        #1;
        core_reset_release();
        ring_reset_release();
        wait_ring_awake();
        request = start_request(1'b0, ADDR_ID, '0);
        wait_request(request);
        check_reset_answer(request);
        wait_drained();
        wait_ready();
    end
    reg_expect(ADDR_STATUS, 64'h10, "after the resets");

    // Keys kept, tables cleared
    check_uplink_counters();
    configure_sc(1, sci_of(48'h02_00_00_00_00_71), 1'b1, 1'b1, 1'b1, 32'd0);
    enable_sa(1, 1, 2'd2);
    for (int i = 0; i < 4; i++) begin
        frame = sa_frame(3, i % 2, 1, 60 + i, 32'(i + 1));
        send_frame(frame);
        expect_verdict(frame, VERDICT_OK);
    end
    wait_drained();
    check_sa_counters(3);
endtask

// MEMORY BIST
// Polls STATUS until the March test ends, checking the ring rules meanwhile.
task automatic run_bist_to_end(logic [12:0] faulty = '0);
    logic [63:0] status;
    longint start = core_cycle;
    int probes = 0;
    forever begin
        read_status(status);
        if (status[0] && !status[2])
            fail($sformatf("STATUS %h: the clear runs before BIST done is set", status));
        if (status[2])
            break;
        if (!status[1] || status[4] || status[3])
            fail($sformatf("STATUS %h while BIST runs", status));
        bist_holds_ready = 1'b1;
        case (probes++ % 4)
            0: reg_write(ADDR_UPLINK_COUNTERS + 32'd2, 64'h9, STATUS_REFUSED);
            1: reg_read(ADDR_PN_STATE + 32'd3, status, STATUS_REFUSED);
            2: host_check(ADDR_UPLINK_COUNTERS);
            default: reg_write(ADDR_SC_TABLE + 32'd9, 64'h1, STATUS_REFUSED);
        endcase
        if (core_cycle - start > BIST_MAX_CYCLES + 20000)
            fail("memory BIST did not end");
    end
    bist_holds_ready = 1'b0;
    if (status[3] != |faulty || status[1])
        fail($sformatf("STATUS %h at the end of BIST, with faults planted in macros %b", status, faulty));
    reg_expect(ADDR_BIST_RESULT, 64'(faulty), "after BIST");
    model.clear_tables(1'b1);
    wait_ready(BIST_MAX_CYCLES);
    bist_active = 1'b0;
    reg_expect(ADDR_STATUS, {60'h1, |faulty, 3'b100}, "after BIST and its clear");
endtask

task automatic bist_at_beat(int position);
    frame_item frame;
    frame_options options;
    ring_request start;

    configure_sc(6, sci_of(48'h02_00_00_00_00_66), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(6, 1, 2'd1, random_key());
    options = options_for(13, 1'b0, 1'b1, 1, 32'd1);
    options.padding = 0;
    frame = make_frame(options);
    frame.label = $sformatf("BIST requested before beat %0d", position);

    if (position > 0) begin
        frame.pause_beat = position;
        frame.pause_cycles = 400;
        send_frame(frame);
        expect_verdict(frame, VERDICT_OK);
        while (!(tx_frame == frame && tx_beat == position))
            @(negedge core_step);
    end
    bist_active = 1'b1;
    start = start_request(1'b1, ADDR_BIST_CONTROL, 64'h1);
    wait_request(start, 4000);
    if (start.status != STATUS_OK)
        fail($sformatf("BIST start answered %s", status_name(start.status)));
    if (position == 0) begin
        model.clear_tables(1'b1);
        send_frame(frame);
        expect_verdict(frame, VERDICT_NO_SA);
    end else begin
        while (tx_frame == frame)
            @(negedge core_step);
        wait_core_cycles(2);
    end
    bist_holds_ready = position > 0 || frame.first_cycle < 0;
    run_bist_to_end();
    wait_drained();
    check_uplink_counters();
    check_sc_counters(6);
    check_sa_counters(13);
endtask

// BIST started while a taken frame is held at the egress, for longer than the March test takes. The
// March test must wait for that frame, so STATUS shows BIST running and not done while the egress is
// held, and the frame leaves whole once it is released. A frame of two output beats is held whole in
// the output registers, after the rest of the egress has finished with it.
localparam int HELD_UNTAGGED = 0;
localparam int HELD_BOUND = 1;
localparam int HELD_TWO_BEATS = 2;

task automatic bist_while_draining(int kind);
    frame_item frame;
    ring_request start;
    logic [63:0] status;
    longint hold_start;
    int held;

    configure_sc(6, sci_of(48'h02_00_00_00_00_66), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(6, 1, 2'd1, random_key());
    ready_mode = READY_HOLD;
    pace_mode = PACE_FULL;
    case (kind)
        HELD_UNTAGGED: frame = make_untagged(1'b1, 150);
        HELD_BOUND: frame = sa_frame(13, 1'b1, 1'b1, 180, 32'd1);
        default: frame = sa_frame(13, 1'b0, 1'b1, 3, 32'd1);
    endcase
    if (kind != HELD_UNTAGGED)
        expect_verdict(frame, VERDICT_OK);
    send_frame(frame);
    wait_input_idle();
    wait_core_cycles(40);

    bist_active = 1'b1;
    start = start_request(1'b1, ADDR_BIST_CONTROL, 64'h1);
    wait_request(start, 4000);
    if (start.status != STATUS_OK)
        fail($sformatf("BIST start with a frame held answered %s", status_name(start.status)));
    bist_holds_ready = 1'b1;
    held = rx_frames.size();
    hold_start = core_cycle;
    while (core_cycle - hold_start < BIST_MAX_CYCLES + 4000) begin
        read_status(status);
        if (status[3:0] != 4'h2)
            fail($sformatf("STATUS %h while BIST waits for a frame held at the egress", status));
        ready_in_drain += status[4];
        wait_core_cycles(1000);
    end
    if (rx_frames.size() != held)
        fail("a frame left while m_axis_tready was low");

    ready_mode = READY_RANDOM;
    ready_percent = 30;
    while (rx_frames.size() > 0) begin
        read_status(status);
        if (status[3:0] != 4'h2)
            fail($sformatf("STATUS %h while BIST waits for the frame to leave", status));
        ready_in_drain += status[4];
    end
    wait_core_cycles(200);
    run_bist_to_end();
    ready_mode = READY_ALWAYS;
    wait_drained();
    check_uplink_counters();
    check_sc_counters(6);
    check_sa_counters(13);
endtask

function automatic void report_drain_status();
    if (ready_in_drain > 0)
        fail($sformatf("STATUS showed ingress ready in %0d reads while BIST held s_axis_tready low for the drain",
            ready_in_drain));
endfunction

// BIST requested while the padding of a short frame streams in. The frame's output has left, but the
// egress still drops the padding when the request executes, and frames after the BIST must be whole.
task automatic bist_during_padding();
    frame_options options;
    frame_item frame;
    ring_request start;

    configure_sc(6, sci_of(48'h02_00_00_00_00_66), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(6, 1, 2'd1, random_key());
    pace_mode = PACE_FULL;
    options = options_for(13, 1'b1, 1'b1, 3, 32'd1);
    options.padding = 700;
    frame = make_frame(options);
    frame.label = "BIST requested during the padding";
    expect_verdict(frame, VERDICT_OK);
    send_frame(frame);
    while (!(tx_frame == frame && tx_beat >= 30))
        @(negedge core_step);
    bist_active = 1'b1;
    start = start_request(1'b1, ADDR_BIST_CONTROL, 64'h1);
    wait_request(start, 4000);
    if (start.status != STATUS_OK)
        fail($sformatf("BIST start during the padding answered %s", status_name(start.status)));
    while (tx_frame == frame)
        @(negedge core_step);
    wait_core_cycles(2);
    bist_holds_ready = 1'b1;
    run_bist_to_end();
    wait_drained();

    configure_sc(6, sci_of(48'h02_00_00_00_00_66), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(6, 1, 2'd1, random_key());
    for (int i = 0; i < 6; i++) begin
        options = options_for(13, 1'(i % 2), 1'b1, 1 + 40 * i, 32'(10 + i));
        options.padding = i % 3 == 0 ? 300 : -1;
        frame = make_frame(options);
        expect_verdict(frame, VERDICT_OK);
        send_frame(frame);
        send_frame(make_untagged(1'(i), 64 + i));
    end
    wait_drained();
    check_sa_counters(13);
endtask

// PLANTED MEMORY FAULTS
// A fault planted in one macro's model must set that macro's bit of BIST_RESULT and no other. The
// models are picked by their wrappers' instance names, in the order of BIST_RESULT.
task automatic bist_with_fault(int macro, int address, int bit_index, bit value, int first_read);
    string sites[13] = '{"g_lane[0].u_rk_hi", "g_lane[0].u_rk_lo", "g_lane[1].u_rk_hi", "g_lane[1].u_rk_lo",
        "g_lane[2].u_rk_hi", "g_lane[2].u_rk_lo", "u_sc_table", "u_hash_keys", "u_pn_state", "u_counters_sc",
        "u_counters_sa", "u_eb_hi", "u_eb_lo"};

    sram_fault_pkg::site = sites[macro];
    sram_fault_pkg::address = address;
    sram_fault_pkg::bit_index = bit_index;
    sram_fault_pkg::value = value;
    sram_fault_pkg::first_read = first_read;
    sram_fault_pkg::planted++;
    note($sformatf("fault in %s: bit %0d of word %0d reads %0d from read %0d", sites[macro], bit_index, address,
        value, first_read));

    bist_active = 1'b1;
    reg_write(ADDR_BIST_CONTROL, 64'h1);
    run_bist_to_end(13'(1) << macro);

    sram_fault_pkg::site = "";
    sram_fault_pkg::planted++;
endtask

// Each macro gets a stuck bit at a random word, read wrong from the first read. Four of them, one of
// each macro type, get a bit that reads wrong only at the last read of the March test (word 0 in the
// final down r0), whose compare must still reach BIST_RESULT before BIST done is set.
task automatic bist_fault_sweep();
    int depths[13] = '{512, 512, 512, 512, 512, 512, 64, 64, 64, 256, 256, 256, 256};
    int widths[13] = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 32, 32};
    int last_read[4] = '{5, 8, 10, 12};

    for (int macro = 0; macro < 13; macro++)
        bist_with_fault(macro, $urandom_range(depths[macro] - 1), $urandom_range(widths[macro] - 1),
            1'($urandom), 1);
    foreach (last_read[i])
        bist_with_fault(last_read[i], 0, $urandom_range(widths[last_read[i]] - 1), 1'b1, 5);

    // A core reset clears the result of a failed BIST
    bist_with_fault(8, 3, 17, 1'b0, 1);
    core_reset_pulse();
    wait_ready();
    reg_expect(ADDR_BIST_RESULT, 64'h0, "after a core reset");
    reg_expect(ADDR_STATUS, 64'h10, "after a core reset");
endtask

task automatic test_bist();
    frame_item frame;

    start_up();
    host_write(ADDR_UPLINK_COUNTERS + 32'd1, 64'd77);
    configure_sc(6, sci_of(48'h02_00_00_00_00_66), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(6, 1, 2'd1, random_key());

    bist_active = 1'b1;
    reg_write(ADDR_BIST_CONTROL, 64'h1);
    run_bist_to_end();
    host_check(ADDR_UPLINK_COUNTERS + 32'd1);
    host_check(ADDR_SC_TABLE + 32'(4 * 6 + 1));
    host_check(ADDR_SC_TABLE + 32'(4 * 6 + 3));
    host_check(ADDR_PN_STATE + 32'd13);
    frame = sa_frame(13, 1, 1, 50, 32'd2);
    send_frame(frame);
    expect_verdict(frame, VERDICT_NO_SA);
    wait_drained();
    bist_fault_sweep();

    for (int position = 0; position < 5; position++)
        bist_at_beat(position);
    bist_during_padding();
    bist_while_draining(HELD_UNTAGGED);
    bist_while_draining(HELD_BOUND);
    bist_while_draining(HELD_TWO_BEATS);
    report_drain_status();
endtask

// BIST START MEETING A FRAME
// A frame is offered while a BIST start is being accepted, with no frame in progress before it. It is
// either taken, and then leaves whole with its verdict before BIST done shows, or it waits until
// s_axis_tready rises after the clear and is handled against the cleared tables. The offers are timed
// from the core cycle in which the request's last ring word is driven.
localparam int OFFER_ONE_BEAT = 0;
localparam int OFFER_UNTAGGED = 1;
localparam int OFFER_TAGGED = 2;

task automatic wait_last_word(ring_request request, output longint cycle);
    longint start = core_cycle;
    while (request.last_word_cycle < 0) begin
        @(negedge core_step);
        if (core_cycle - start > 4000)
            fail("the BIST start request was not sent");
    end
    // Frames queued after the driver's step of this cycle start in the next one.
    #1;
    cycle = core_cycle;
endtask

// Cycles from the last ring word to the first falling edge at which s_axis_tready is seen low
task automatic bist_ready_fall(output int fall);
    ring_request start;
    longint last_word;
    longint start_cycle;

    bist_active = 1'b1;
    start = start_request(1'b1, ADDR_BIST_CONTROL, 64'h1);
    wait_last_word(start, last_word);
    start_cycle = core_cycle;
    while (s_axis_tready === 1'b1) begin
        @(negedge core_step);
        if (core_cycle - start_cycle > 4000)
            fail("s_axis_tready did not fall for BIST");
    end
    fall = int'(core_cycle - last_word);
    wait_request(start, 4000);
    if (start.status != STATUS_OK)
        fail($sformatf("BIST start answered %s", status_name(start.status)));
    bist_holds_ready = 1'b1;
    run_bist_to_end();
    note($sformatf("s_axis_tready is low %0d cycles after the BIST start's last ring word", fall));
endtask

task automatic bist_start_offer(int kind, int gap);
    frame_item frame;
    engine_model cleared;
    ring_request start;
    longint last_word;
    longint hold_cycle;
    logic [63:0] status;
    bit taken;

    case (kind)
        OFFER_ONE_BEAT: frame = make_untagged(1'b0, 7);
        OFFER_UNTAGGED: frame = make_untagged(1'b1, 40);
        default: begin
            configure_sc(3, sci_of(48'h02_00_00_00_00_33), 1'b1, 1'b0, 1'b1, 32'd0);
            install_sa(3, 0, 2'd2, random_key());
            frame = sa_frame(6, 1'b1, 1'b1, 30, 32'd5);
        end
    endcase
    frame.gap_before = gap;
    frame.label = $sformatf("%s, offered %0d cycles after the start's last ring word", frame.label, gap + 1);

    // Outcome of a frame taken after the clear
    cleared = model.clone();
    cleared.clear_tables(1'b1);
    frame.alternative = new;
    frame.alternative.stream = frame.stream;
    frame.alternative.uplink = frame.uplink;
    cleared.predict(frame.alternative);

    bist_active = 1'b1;
    start = start_request(1'b1, ADDR_BIST_CONTROL, 64'h1);
    wait_last_word(start, last_word);
    send_frame(frame);
    if (kind == OFFER_TAGGED)
        expect_verdict(frame, VERDICT_OK);
    wait_request(start, 4000);
    if (start.status != STATUS_OK)
        fail($sformatf("BIST start answered %s", status_name(start.status)));

    // The rest of a frame taken before the start is accepted
    while (tx_queue.size() > 0 || (tx_frame == frame && frame.first_cycle >= 0))
        @(negedge core_step);
    wait_core_cycles(2);
    hold_cycle = core_cycle;
    bist_holds_ready = 1'b1;
    taken = frame.first_cycle >= 0;

    forever begin
        read_status(status);
        if (status[2])
            break;
        if (!status[1] || status[4] || status[3])
            fail($sformatf("STATUS %h while BIST runs", status));
        if (core_cycle - hold_cycle > BIST_MAX_CYCLES + 20000)
            fail("memory BIST did not end");
    end
    if (taken && frame.done_cycle < 0)
        fail($sformatf("frame %0d (%s) taken at cycle %0d was still inside when STATUS showed BIST done",
            frame.id, frame.label, frame.first_cycle));
    run_bist_to_end();
    wait_drained();

    if (taken && frame.took_alternative)
        fail($sformatf("frame %0d (%s) taken before BIST left as if taken after the clear", frame.id, frame.label));
    if (!taken && frame.alternative.verdict != frame.verdict && !frame.took_alternative)
        fail($sformatf("frame %0d (%s) taken after the clear left as if taken before", frame.id, frame.label));
    if (!taken)
        model.uplink_counter = cleared.uplink_counter;
    offers_taken.push_back(taken);

    check_uplink_counters();
    if (kind == OFFER_TAGGED) begin
        check_sc_counters(3);
        check_sa_counters(6);
    end
endtask

task automatic bist_start_sweep(int kind, int fall);
    string outcomes = "";
    int taken = loop_start;

    offers_taken.delete();
    for (int gap = fall - 8; gap <= fall + 1; gap++)
        bist_start_offer(kind, gap);
    foreach (offers_taken[i]) begin
        outcomes = {outcomes, offers_taken[i] ? "T" : "-"};
        taken += offers_taken[i];
    end
    note($sformatf("frame kind %0d offered from %0d cycles after the last ring word (T taken before BIST): %s",
        kind, fall - 7, outcomes));
    if (taken == 0 || taken == offers_taken.size())
        fail($sformatf("the offers of frame kind %0d did not cross the BIST start: %s", kind, outcomes));
endtask

task automatic bist_start_sweeps();
    int fall;

    host_write(ADDR_UPLINK_COUNTERS + 32'd1, 64'd31);
    pace_mode = PACE_FULL;
    bist_ready_fall(fall);
    bist_start_sweep(OFFER_ONE_BEAT, fall);
    bist_start_sweep(OFFER_UNTAGGED, fall);
    bist_start_sweep(OFFER_TAGGED, fall);
endtask

task automatic test_bist_start();
    start_up();
    bist_start_sweeps();
endtask

// DESIGN REVIEW CASES
// A retire that meets a frame's lookup either binds the frame, which then completes before the
// response, or leaves it NO_SA. A PN write right after the response must then stand, since no bound
// frame may commit after it.
task automatic retire_meets_lookup(int sc, int slot, int first_offset, int last_offset);
    int sa = 2 * sc + slot;
    logic [1:0] an = model.sc_table[sc][2 + slot][2:1];
    logic [31:0] address = ADDR_SC_TABLE + 32'(4 * sc + 2 + slot);
    logic [32:0] next_pn;
    engine_model retired_first;
    frame_item frame;
    frame_item burst[$];
    ring_request retire;

    pace_mode = PACE_FULL;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
        next_pn = 33'(1000 + 10 * (offset - first_offset));
        if (!model.sa_valid(sa))
            enable_sa(sc, slot, an, next_pn);
        frame = sa_frame(sa, offset % 2 == 0, 1, 60, 32'(next_pn));
        frame.label = $sformatf("retire started %0d cycles ahead of the frame", offset);

        retired_first = model.clone();
        retired_first.sc_table[sc][2 + slot][0] = 1'b0;
        frame.alternative = new;
        frame.alternative.stream = frame.stream;
        frame.alternative.uplink = frame.uplink;
        retired_first.predict(frame.alternative);

        burst.delete();
        burst.push_back(frame);
        retire = new_request(1'b1, address, {61'h0, an, 1'b0});
        request_against_frames(retire, burst, offset);
        if (retire.status != STATUS_OK)
            fail($sformatf("retire answered %s", status_name(retire.status)));
        if (frame.took_alternative)
            model = retired_first;
        else if (retire.response_core_cycle <= frame.done_cycle)
            fail($sformatf("retire at offset %0d answered before its bound frame left", offset));
        apply_write(address, {61'h0, an, 1'b0});

        host_write(ADDR_PN_STATE + 32'(sa), 64'h0000_0000_0000_0777);
        host_check(ADDR_PN_STATE + 32'(sa));
    end
    check_sa_counters(sa);
    check_sc_counters(sc);
endtask

// An install that meets a frame's lookup leaves the frame NO_SA or binds it.
task automatic install_meets_lookup(int sc, int slot, int first_offset, int last_offset);
    int sa = 2 * sc + slot;
    logic [1:0] an = model.sc_table[sc][2 + slot][2:1];
    logic [31:0] address = ADDR_SC_TABLE + 32'(4 * sc + 2 + slot);
    logic [32:0] next_pn;
    engine_model installed_first;
    frame_item frame;
    frame_item burst[$];
    ring_request install;

    pace_mode = PACE_FULL;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
        if (model.sa_valid(sa))
            retire_sa(sc, slot);
        next_pn = 33'(5000 + 10 * (offset - first_offset));
        host_write(ADDR_PN_STATE + 32'(sa), {31'h0, next_pn});
        frame = sa_frame(sa, offset % 2 == 0, 1, 60, 32'(next_pn));
        frame.label = $sformatf("install started %0d cycles ahead of the frame", offset);

        installed_first = model.clone();
        installed_first.sc_table[sc][2 + slot] = {61'h0, an, 1'b1};
        frame.alternative = new;
        frame.alternative.stream = frame.stream;
        frame.alternative.uplink = frame.uplink;
        installed_first.predict(frame.alternative);

        burst.delete();
        burst.push_back(frame);
        install = new_request(1'b1, address, {61'h0, an, 1'b1});
        request_against_frames(install, burst, offset);
        if (install.status != STATUS_OK)
            fail($sformatf("install answered %s", status_name(install.status)));
        if (frame.took_alternative)
            model = installed_first;
        else
            apply_write(address, {61'h0, an, 1'b1});
    end
    check_sa_counters(sa);
    check_sc_counters(sc);
endtask

// MODEL CHECKER CASES
// A retire swept across a frame's lookup, followed at once by a key or PN write of the SA. The write
// arrives while the retire is in progress, so it is answered BUSY, and sent again after the retire's
// response it must be accepted. A bound frame leaves with the keys it was bound with before that
// response, and an unbound one gets NO_SA. The offsets run from the retire's first ring word to the
// frame's first beat, and the sweep must see both outcomes.
function automatic void report_retire_sweep(int first_offset);
    string outcomes = "";
    foreach (bound_offsets[i])
        outcomes = {outcomes, bound_offsets[i] ? "B" : "-"};
    note($sformatf("retire against lookup from offset %0d (B bound): %s", first_offset, outcomes));
    if (!bound_offsets[0] || bound_offsets[bound_offsets.size() - 1])
        fail($sformatf("the retire sweep from offset %0d did not cross the lookup: %s", first_offset, outcomes));
endfunction

task automatic retire_then_write(int sc, int slot, int first_offset, int last_offset);
    int sa = 2 * sc + slot;
    logic [1:0] an = model.sc_table[sc][2 + slot][2:1];
    logic [31:0] word_address = ADDR_SC_TABLE + 32'(4 * sc + 2 + slot);
    logic [31:0] write_address;
    logic [63:0] write_data;
    engine_model retired_first;
    frame_item frame;
    ring_request retire;
    ring_request early;
    ring_request again;
    bound_offsets.delete();
    pace_mode = PACE_FULL;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
        if (!model.sa_valid(sa))
            enable_sa(sc, slot, an, 33'(3000 + 4 * (offset - first_offset)));
        frame = sa_frame(sa, 1'b1, 1'b1, 40 + 9 * (offset & 7), 32'(model.next_pn[sa]));
        frame.label = $sformatf("retire started %0d cycles ahead of the frame", offset);
        retired_first = model.clone();
        retired_first.sc_table[sc][2 + slot][0] = 1'b0;
        frame.alternative = new;
        frame.alternative.stream = frame.stream;
        frame.alternative.uplink = frame.uplink;
        retired_first.predict(frame.alternative);

        case ((offset - first_offset) % 3)
            0: write_address = round_key_address(sa, 0, 0);
            1: write_address = round_key_address(sa, 7, 1);
            default: write_address = ADDR_PN_STATE + 32'(sa);
        endcase
        write_data = (offset - first_offset) % 3 == 2 ? 64'(5000 + offset) : {$urandom, $urandom};

        retire = new_request(1'b1, word_address, {61'h0, an, 1'b0});
        early = new_request(1'b1, write_address, write_data);
        if (offset < 0) begin
            send_frame(frame);
            while (frame.first_cycle < 0)
                @(negedge core_step);
            wait_core_cycles(-offset);
            queue_request(retire);
            queue_request(early);
        end else begin
            queue_request(retire);
            queue_request(early);
            while (retire.first_word_core_cycle < 0)
                @(negedge core_step);
            wait_core_cycles(offset);
            send_frame(frame);
        end
        wait_request(retire, 4000);
        wait_request(early, 4000);
        if (retire.status != STATUS_OK)
            fail($sformatf("retire at offset %0d answered %s", offset, status_name(retire.status)));
        if (early.status == STATUS_OK && early.first_word_cycle <= retire.response_cycle)
            fail($sformatf("write of %h at offset %0d accepted while the retire was in progress", write_address, offset));
        if (early.status != STATUS_OK && early.status != STATUS_BUSY)
            fail($sformatf("write of %h behind a retire answered %s", write_address, status_name(early.status)));
        if (early.status == STATUS_BUSY) begin
            again = start_request(1'b1, write_address, write_data);
            wait_request(again);
            if (again.status != STATUS_OK)
                fail($sformatf("write of %h right after the retire's response answered %s", write_address,
                    status_name(again.status)));
        end
        wait_drained();

        if (frame.took_alternative) begin
            model = retired_first;
        end else begin
            if (retire.response_core_cycle <= frame.done_cycle)
                fail($sformatf("retire at offset %0d answered before its bound frame left", offset));
        end
        bound_offsets.push_back(!frame.took_alternative);
        apply_write(word_address, {61'h0, an, 1'b0});
        apply_write(write_address, write_data);
        host_check(ADDR_PN_STATE + 32'(sa));
    end
    report_retire_sweep(first_offset);
    check_sa_counters(sa);
    check_sc_counters(sc);
endtask

// next_pn 2 and window 1, so frame B (PN 1) passes the table as it stands and is LATE once frame A (PN 2)
// has committed. B must be LATE wherever A's commit falls against B's lookup. The gaps move B's first
// beat from well before A's last output beat to well after it.
function automatic void report_leads();
    longint earliest = leads[0];
    longint latest = leads[0];
    foreach (leads[i]) begin
        if (leads[i] < earliest)
            earliest = leads[i];
        if (leads[i] > latest)
            latest = leads[i];
    end
    note($sformatf("frame B started %0d to %0d cycles from frame A's last output beat", earliest, latest));
    if (earliest > -8 || latest < 8)
        fail($sformatf("frame B started only %0d to %0d cycles from frame A's last output beat", earliest, latest));
endfunction

task automatic commit_meets_lookup(int sc, int slot);
    int sa = 2 * sc + slot;
    logic [1:0] an = model.sc_table[sc][2 + slot][2:1];
    frame_item frame_a;
    frame_item frame_b;

    leads.delete();
    pace_mode = PACE_FULL;
    for (int gap = 0; gap < 34; gap++) begin
        for (int with_sci = 1; with_sci >= 0; with_sci--) begin
            if (model.sa_valid(sa))
                retire_sa(sc, slot);
            enable_sa(sc, slot, an, 33'd2);
            frame_a = sa_frame(sa, 1'b1, 1'b1, 16 + 8 * (gap % 3), 32'd2);
            frame_b = sa_frame(sa, with_sci, 1'b1, 20, 32'd1);
            frame_b.gap_before = gap;
            frame_b.label = $sformatf("PN 1 behind PN 2 after %0d idle cycles", gap);
            send_frame(frame_a);
            send_frame(frame_b);
            expect_verdict(frame_a, VERDICT_OK);
            expect_verdict(frame_b, VERDICT_LATE);
            wait_drained();
            leads.push_back(frame_b.first_cycle - frame_a.done_cycle);
        end
    end

    report_leads();
    check_sa_counters(sa);
endtask

// A retire while frames of the SA are held at the egress. Key, subkey and PN writes of the SA are BUSY
// until the retire has answered, which it does only after the last bound frame has left, and are
// accepted right after. Frames bound after the next install use the new keys.
task automatic retire_with_frames_held(int sc, int slot);
    int sa = 2 * sc + slot;
    logic [1:0] an = model.sc_table[sc][2 + slot][2:1];
    logic [31:0] word_address = ADDR_SC_TABLE + 32'(4 * sc + 2 + slot);
    logic [31:0] addresses[3] = '{round_key_address(sa, 0, 0), ADDR_HASH_KEYS + 32'(2 * sa), ADDR_PN_STATE + 32'(sa)};
    frame_item frames[$];
    frame_item frame;
    ring_request retire;
    ring_request probe;
    int lengths[3] = '{200, 17, 260};

    if (!model.sa_valid(sa))
        enable_sa(sc, slot, an, 33'd700);
    ready_mode = READY_HOLD;
    pace_mode = PACE_FULL;
    foreach (lengths[i]) begin
        frame = sa_frame(sa, 1'(i % 2 == 0), 1'b1, lengths[i], 32'(model.next_pn[sa]));
        send_frame(frame);
        expect_verdict(frame, VERDICT_OK);
        frames.push_back(frame);
    end
    while (!(tx_frame == frames[2] && tx_beat >= 6))
        @(negedge core_step);
    wait_core_cycles(20);

    retire = start_request(1'b1, word_address, {61'h0, an, 1'b0});
    wait_ring_cycles(10);
    for (int i = 0; i < 6; i++) begin
        probe = start_request(1'b1, addresses[i % 3], {$urandom, $urandom});
        wait_request(probe);
        if (probe.status != STATUS_BUSY)
            fail($sformatf("write of %h while a retire waits for held frames answered %s", probe.address,
                status_name(probe.status)));
        wait_ring_cycles(15);
    end
    if (retire.done)
        fail("retire answered while its frames were held at the egress");

    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_request(retire, 4000);
    if (retire.status != STATUS_OK)
        fail($sformatf("retire answered %s", status_name(retire.status)));
    if (frames[frames.size() - 1].done_cycle < 0 || retire.response_core_cycle <= frames[frames.size() - 1].done_cycle)
        fail("retire answered before the last bound frame left");
    apply_write(word_address, {61'h0, an, 1'b0});
    foreach (addresses[i])
        host_write(addresses[i], i == 2 ? 64'd900 : {$urandom, $urandom});
    host_write(ADDR_HASH_KEYS + 32'(2 * sa + 1), {$urandom, 32'hFFFF_FFFF});
    wait_drained();
    ready_mode = READY_ALWAYS;

    host_write(word_address, {61'h0, an, 1'b1});
    for (int i = 0; i < 4; i++) begin
        frame = sa_frame(sa, 1'(i % 2), 1'b1, 30 + 25 * i, 32'(900 + i));
        send_frame(frame);
        expect_verdict(frame, VERDICT_OK);
    end
    wait_drained();
    check_sa_counters(sa);
endtask

task automatic test_review();
    frame_item frame;
    logic [31:0] pn;
    int pn_steps[7] = '{0, 0, 2, 1, 2, 2, 0};
    int step_verdicts[7] = '{VERDICT_OK, VERDICT_LATE, VERDICT_ICV_FAIL, VERDICT_OK, VERDICT_OK, VERDICT_LATE, VERDICT_LATE};

    start_up();
    configure_sc(15, sci_of(48'h02_00_00_00_00_9f), 1'b1, 1'b1, 1'b1, 32'd0);
    configure_sc(2, sci_of(48'h02_00_00_00_00_92), 1'b0, 1'b0, 1'b1, 32'd0);
    install_sa(15, 0, 2'd0, random_key());
    install_sa(2, 1, 2'd3, random_key());

    // Minimum GCM-AES-256 frames in the 16th SC at the combined line rate, and the 93 and 96 byte frames
    set_line_rate(2.0);
    latency_limit = 14;
    for (int i = 0; i < 12; i++) begin
        send_measured(sa_frame(30, 1, 1, 48, 32'(i + 1)));
        send_measured(sa_frame(5, i % 2, 1, 48, 32'(i + 1)));
    end
    send_measured(sa_frame(30, 1, 1, 49, 32'd13));
    send_measured(sa_frame(30, 1, 1, 52, 32'd14));
    send_measured(sa_frame(30, 1, 0, 49, 32'd15));
    send_measured(sa_frame(30, 1, 0, 52, 32'd16));
    wait_drained();

    // Commits of earlier frames reach later frames of the SA in flight
    pace_mode = PACE_FULL;
    latency_limit = -1;
    pn = 32'(model.next_pn[30]);
    foreach (pn_steps[i]) begin
        frame = sa_frame(30, 1, 1, 46, pn + pn_steps[i]);
        if (i == 2)
            flip_bit(frame, 40, 2);
        send_frame(frame);
        expect_verdict(frame, step_verdicts[i]);
    end
    wait_drained();

    // A commit in the cycle of a later frame's lookup, or a few cycles either side, still reaches it
    pn = 32'(model.next_pn[30]);
    for (int gap = 0; gap < 28; gap++) begin
        send_frame(sa_frame(30, 1, 1, 80, pn));
        frame = sa_frame(30, gap % 2, 1, 20, pn);
        frame.gap_before = gap;
        send_frame(frame);
        expect_verdict(frame, VERDICT_LATE);
        pn = pn + 1;
    end
    wait_drained();

    install_meets_lookup(2, 1, -10, 70);
    retire_meets_lookup(2, 1, -10, 70);

    // Counterexamples of the protocol models, as directed cases
    configure_sc(7, sci_of(48'h02_00_00_00_00_97), 1'b1, 1'b1, 1'b1, 32'd1);
    write_keys(15, random_key());
    enable_sa(7, 1, 2'd1, 33'd2);
    commit_meets_lookup(7, 1);
    retire_then_write(2, 1, 30, 72);
    retire_with_frames_held(2, 1);

    // The elastic buffer runs empty between frames and is read right behind its writes
    for (int i = 0; i < 24; i++) begin
        frame = i % 3 == 0 ? make_untagged(1'b0, 1 + i) : sa_frame(5, 1, 1, 10 + 37 * i, 32'(20 + i));
        frame.gap_before = $urandom_range(40);
        send_frame(frame);
    end
    for (int i = 0; i < 16; i++)
        send_frame(make_untagged(1'b1, 8));
    wait_drained();

    // A round key write to the SA of a maximum-size frame in flight
    send_frame(sa_frame(30, 1, 1, 1502, 32'(model.next_pn[30])));
    while (tx_frame == null || tx_beat < 40)
        @(negedge core_step);
    reg_write(round_key_address(30, 5, 0), 64'h0, STATUS_REFUSED);
    reg_write(round_key_address(30, 5, 1), 64'h0, STATUS_REFUSED);
    wait_drained();

    check_sa_counters(30);
    check_sa_counters(5);
    check_sc_counters(15);
    check_uplink_counters();
endtask

// SCI REWRITE AGAINST LOOKUP
// SC 9 holds S = H || L with SA 18 on uplink 1. SC 2, lower and without a valid SA, never holds S, so
// a write of SC 2's word swept across the lookup of a frame of S must leave the frame OK with SA 18.
// The sweep runs from the frame's SCI beats ahead of the request's first word to its first beat after
// the response, so the write executes between any two of the frame's beats at some offset. At every
// offset the word goes to the second value and back, which tries both orders of the two values.
task automatic rewrite_meets_lookup(int word, logic [63:0] first_value, logic [63:0] second_value,
                                    int with_sci, int first_offset, int last_offset,    // with_sci -1 alternates
                                    int written_sc = 2, int sa = 18, bit whole_request = 1'b1);
    logic [31:0] address = ADDR_SC_TABLE + 32'(4 * written_sc + word);
    logic [63:0] old_word;
    logic [63:0] new_word;
    frame_item frame;
    frame_item burst[$];
    ring_request rewrite;

    if (model.sc_table[written_sc][word] !== first_value)
        host_write(address, first_value);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
        for (int turn = 0; turn < 2; turn++) begin
            old_word = turn == 0 ? first_value : second_value;
            new_word = turn == 0 ? second_value : first_value;
            frame = sa_frame(sa, with_sci < 0 ? offset % 2 == 0 : with_sci, 1, 40, 32'(model.next_pn[sa]));
            frame.label = $sformatf("%s, SC %0d word %0d %h to %h, request %0d cycles ahead of the frame", frame.label,
                written_sc, word, old_word, new_word, offset);
            expect_verdict(frame, VERDICT_OK);

            burst.delete();
            burst.push_back(frame);
            rewrite = new_request(1'b1, address, new_word);
            request_against_frames(rewrite, burst, offset);
            if (rewrite.status != STATUS_OK)
                fail($sformatf("write of SC %0d word %0d answered %s", written_sc, word, status_name(rewrite.status)));
            apply_write(address, new_word);

            if (!whole_request)
                continue;
            if (offset == first_offset && frame.first_cycle + 16 >= rewrite.first_word_core_cycle)
                fail($sformatf("the sweep from offset %0d starts after the frame's SCI beats", first_offset));
            if (offset == last_offset && frame.first_cycle <= rewrite.response_core_cycle)
                fail($sformatf("the sweep to offset %0d ends before the write's response", last_offset));
        end
    end
endtask

task automatic test_sci_rewrite();
    start_up();
    sci_rewrite_cases();
endtask

task automatic sci_rewrite_cases();
    logic [31:0] high = 32'h02A1_B2C3;
    logic [31:0] low = 32'hD4E5_0001;
    logic [31:0] other_high = 32'h02A9_B2C3;
    logic [31:0] other_low = 32'hD4E6_0001;

    configure_sc(9, {high, low}, 1'b1, 1'b0, 1'b1, 32'd0);
    install_sa(9, 0, 2'd1, random_key());
    configure_sc(2, {high, other_low}, 1'b1, 1'b0, 1'b1, 32'd0);

    // SC 2 between H || L' and H' || L, with and without SCI. An implicit SCI splits after byte 1, so H
    // and H' differ in byte 1.
    set_line_rate(2.0);
    rewrite_meets_lookup(0, {high, other_low}, {other_high, low}, 1, -20, 100);
    rewrite_meets_lookup(0, {high, other_low}, {other_high, low}, 0, -20, 100);
    pace_mode = PACE_FULL;
    rewrite_meets_lookup(0, {high, other_low}, {other_high, low}, 1, -20, 120);
    rewrite_meets_lookup(0, {high, other_low}, {other_high, low}, 0, -20, 120);

    // SC 2 made invalid and valid again
    set_line_rate(2.0);
    rewrite_meets_lookup(1, 64'h3, 64'h2, -1, -20, 100);

    check_sa_counters(18);
    check_sc_counters(9);
    check_sc_counters(2);
    check_uplink_counters();

    // A write to SC 2's word 1 leaves every other SC's part-match alone, and one to SC 5's leaves SC 2's.
    // The offsets cover the frame's beats 2 and 3 around the write's execution.
    for (int sc = 0; sc < 16; sc++) begin
        if (sc == 2 || sc == 9)
            continue;
        configure_sc(sc, {16'h02B7, 8'(sc), 8'h3C, 8'(sc), 24'h00_0001}, 1'b1, 1'b0, 1'b1, 32'd0);
        install_sa(sc, 0, 2'd1, random_key());
    end
    for (int sc = 0; sc < 16; sc++)
        if (sc != 2)
            rewrite_meets_lookup(1, 64'h3, 64'h2, 1, 16, 48, 2, 2 * sc, 1'b0);
    retire_sa(5, 0);
    configure_sc(2, {16'h02B7, 8'd2, 8'h3C, 8'd2, 24'h00_0001}, 1'b1, 1'b0, 1'b1, 32'd0);
    install_sa(2, 0, 2'd1, random_key());
    rewrite_meets_lookup(1, 64'h3, 64'h2, 1, 16, 48, 5, 4, 1'b0);
    for (int sc = 0; sc < 16; sc++) begin
        check_sc_counters(sc);
        if (sc != 5)
            check_sa_counters(2 * sc);
    end
    check_uplink_counters();
endtask

// KEY WRITES DURING TRAFFIC
// The host writes the round keys of SA 31, whose SC is invalid, back to back while short GCM-AES-256
// frames arrive at the combined line rate. Every frame must still meet the verdict latency limit, and
// SA 31 must then work with the keys written during the traffic.
task automatic test_key_write_latency();
    start_up();
    key_write_cases();
endtask

task automatic key_write_cases();
    round_keys_t keys = expand_key(random_key(), 1'b1);
    block_t hash_key = aes_encrypt('0, keys, 1'b1);
    frame_options options;
    frame_item frame;
    int sas[2] = '{0, 3};
    int round;
    int writes = loop_start;

    configure_sc(0, sci_of(48'h02_00_00_00_00_c0), 1'b0, 1'b1, 1'b1, 32'd0);
    configure_sc(1, sci_of(48'h02_00_00_00_00_c1), 1'b1, 1'b1, 1'b1, 32'd0);
    install_sa(0, 0, 2'd0, random_key());
    install_sa(1, 1, 2'd2, random_key());

    set_line_rate(2.0);
    latency_limit = 14;
    worst_latency = 0;
    for (int i = 0; i < 160; i++) begin
        options = options_for(sas[i % 2], 1'b1, 1'b1, 1 + (i / 2) % 4, 32'(model.next_pn[sas[i % 2]]));
        options.padding = 0;
        frame = make_frame(options);
        expect_verdict(frame, VERDICT_OK);
        send_measured(frame);
    end

    while (tx_queue.size() > 0 || tx_frame != null) begin
        round = (writes / 2) % 15;
        host_write(round_key_address(31, round, writes % 2), writes % 2 ? keys[round][63:0] : keys[round][127:64]);
        writes++;
    end
    wait_drained();
    note($sformatf("%0d round key writes, worst latency %0d cycles", writes, worst_latency));
    if (writes < 30)
        fail($sformatf("only %0d round key writes met the traffic", writes));

    // SA 31 with the round keys written during traffic, its blocks spread over the lanes
    pace_mode = PACE_FULL;
    latency_limit = -1;
    configure_sc(15, sci_of(48'h02_00_00_00_00_cf), 1'b1, 1'b1, 1'b1, 32'd0);
    host_write(ADDR_HASH_KEYS + 32'(2 * 31), hash_key[127:64]);
    host_write(ADDR_HASH_KEYS + 32'(2 * 31 + 1), hash_key[63:0]);
    enable_sa(15, 1, 2'd3);
    for (int i = 0; i < 12; i++) begin
        frame = sa_frame(31, i % 2, 1'b1, 1 + 23 * i, 32'(model.next_pn[31]));
        expect_verdict(frame, VERDICT_OK);
        send_frame(frame);
    end
    wait_drained();

    check_sa_counters(0);
    check_sa_counters(3);
    check_sa_counters(31);
endtask

// INPUT BURSTS
// Input that meets 2 Gb/s on average but not beat by beat: a token bucket with more than one beat of
// allowance that fills during idle gaps between frames, and whole frames sent at the full stream
// rate, each first beat one wire time at 2 Gb/s after the one before. The specification's 14 cycles
// are not met here. Each frame is checked against the worst latency that the integration notes give
// for its input, and the run latency_bursts_14 checks the same frames against 14 cycles.
localparam int BURST_FRAMES = 1000;      // random frames per input
localparam int BURST_SAS = 10;           // two SAs in each of SCs 0 to 4
localparam int BURST_CLASSES = 8;        // three allowances and five bands of whole frames

bit burst_limit_14 = 1'b0;
int burst_worst[BURST_CLASSES];
string burst_worst_label[BURST_CLASSES];

// Stated figures
function automatic int allowance_figure(int allowance);
    case (allowance)
        16: return 16;
        32: return 16;
        default: return 23;
    endcase
endfunction

function automatic int band_top(int band);
    case (band)
        0: return 200;
        1: return 600;
        2: return 1000;
        3: return 1400;
        default: return 1547;
    endcase
endfunction

function automatic int band_figure(int bytes);
    if (bytes < 200)
        return 42;
    if (bytes < 600)
        return 58;
    if (bytes < 1000)
        return 76;
    if (bytes < 1400)
        return 92;
    return 98;
endfunction

function automatic int band_of(int bytes);
    for (int band = 0; band < 4; band++)
        if (bytes < band_top(band))
            return band;
    return 4;
endfunction

function automatic string class_name(int index);
    if (index < 3)
        return $sformatf("allowance_%0d", 16 << index);
    if (index < 7)
        return $sformatf("whole_frames_below_%0d", band_top(index - 3));
    return "whole_frames_up_to_1546";
endfunction

// The class of a frame under the present pacing
function automatic int burst_class(int bytes);
    if (pace_mode == PACE_FRAMES)
        return 3 + band_of(bytes);
    return pace_allowance <= 16.0 ? 0 : (pace_allowance <= 32.0 ? 1 : 2);
endfunction

function automatic int class_figure(int index, int bytes);
    if (burst_limit_14)
        return 14;
    if (index < 3)
        return allowance_figure(16 << index);
    return band_figure(bytes);
endfunction

// SCs 0 and 2 are GCM-AES-256 on uplink 0, SC 3 on uplink 1, SC 1 is GCM-AES-128 on uplink 1 and
// SC 4 on uplink 0. SA 2 x sc + slot belongs to SC sc.
task automatic burst_setup();
    logic [4:0] uplinks = 5'b01010;
    logic [4:0] aes256 = 5'b01101;

    start_up();
    for (int sc = 0; sc < 5; sc++) begin
        configure_sc(sc, sci_of({40'h02_00_00_00_00, 8'(8'ha0 + sc)}), uplinks[sc], aes256[sc], 1'b1, 32'd64);
        install_sa(sc, 0, 2'd0, random_key());
        install_sa(sc, 1, 2'd1, random_key());
    end
endtask

function automatic frame_item burst_frame(int sa, bit with_sci, bit encrypt, int secure_length, bit padded);
    frame_options options = options_for(sa, with_sci, encrypt, secure_length, 32'(model.next_pn[sa]));
    frame_item frame;
    if (!padded)
        options.padding = 0;
    frame = make_frame(options);
    if (frame.verdict != VERDICT_OK)
        fail($sformatf("bench case %s predicted %s, meant OK", frame.label, verdict_name(frame.verdict)));
    return frame;
endfunction

task automatic send_burst(frame_item frame, int index);
    frame.latency_limit = class_figure(index, frame.stream.size());
    send_measured(frame);
endtask

function automatic void record_burst(frame_item frame, int index);
    int latency = frame_latency(frame);
    if (latency > burst_worst[index]) begin
        burst_worst[index] = latency;
        burst_worst_label[index] = $sformatf("frame %0d (%s, %0d bytes)", frame.id, frame.label, frame.stream.size());
    end
endfunction

function automatic int frame_latency(frame_item frame);
    return int'(frame.done_cycle - frame.icv_cycle);
endfunction

function automatic string beat_times(frame_item frame, longint origin);
    string text = "";
    foreach (frame.beat_cycles[k])
        text = {text, k == 0 ? "" : " ", $sformatf("%0d", frame.beat_cycles[k] - origin)};
    return text;
endfunction

function automatic void report_bursts();
    for (int index = 0; index < BURST_CLASSES; index++) begin
        $display("FIGURE burst_latency_cycles_%s %0d", class_name(index), burst_worst[index]);
        if (burst_worst[index] > 0)
            note($sformatf("%s: worst %s, %0d cycles", class_name(index), burst_worst_label[index], burst_worst[index]));
    end
endfunction

// Secure data lengths: SL frames of 1 to 47 bytes, frames that end within 24 bytes below a band's
// top, and SL 0 frames of 48 bytes up to the maximum of 1,502
function automatic int burst_length(bit with_sci);
    int header = with_sci ? 28 : 20;
    int choice = $urandom_range(99);
    int length;
    if (choice < 40)
        return 1 + $urandom_range(46);
    if (choice < 65) begin
        length = band_top($urandom_range(4)) - 1 - $urandom_range(23) - header - 16;
        return length > 1502 ? 1502 : length;
    end
    return 48 + $urandom_range(1454);
endfunction

// DIRECTED BURSTS
// A 16-byte bucket: frame C follows a frame of another SA, and its last beat holds only the ICV's
// last byte, one cycle after the beat before it. Times count from A's last beat.
task automatic bucket_directed();
    int a_beats[$] = '{-26, -22, -19, -15, -11, -8, -4, 0};
    int b_beats[$] = '{15, 19, 23, 27, 30, 34, 38, 40};
    int c_beats[$] = '{55, 59, 63, 67, 70, 74, 75};
    int shape[$] = '{0, 4, 8, 12, 15, 19, 20};
    int order[6] = '{0, 0, 4, 4, 0, 1};
    frame_item frames[$];

    wait_drained();
    pace_mode = PACE_FULL;
    schedule_start = core_cycle + 40;
    frames.push_back(burst_frame(0, 1'b1, 1'b1, 20, 1'b0));
    frames[0].beat_at = a_beats;
    frames.push_back(burst_frame(2, 1'b1, 1'b1, 17, 1'b0));
    frames[1].beat_at = b_beats;
    frames.push_back(burst_frame(0, 1'b1, 1'b1, 5, 1'b0));
    frames[2].beat_at = c_beats;
    foreach (frames[i])
        send_burst(frames[i], 0);
    wait_drained();
    foreach (frames[i]) begin
        record_burst(frames[i], 0);
        note($sformatf("bucket case, %s: %0d bytes, beats at %s, latency %0d", frames[i].label, frames[i].stream.size(),
            beat_times(frames[i], frames[0].beat_cycles[7]), frame_latency(frames[i])));
    end

    // Frames of C's shape into an idle block, each 400 cycles after the previous one left
    frames.delete();
    foreach (order[i]) begin
        wait_drained();
        wait_core_cycles(400);
        schedule_start = core_cycle;
        frames.push_back(burst_frame(order[i], 1'b1, 1'b1, 5, 1'b0));
        frames[i].beat_at = shape;
        send_burst(frames[i], 0);
    end
    wait_drained();
    foreach (frames[i]) begin
        record_burst(frames[i], 0);
        note($sformatf("idle case, %s: latency %0d", frames[i].label, frame_latency(frames[i])));
    end
endtask

// Whole frames: two long frames of both uplinks ahead of a frame just below 1,000 stream bytes
task automatic whole_frames_directed();
    frame_item frames[$];

    wait_drained();
    set_frame_rate(2.0);
    frames.push_back(burst_frame(0, 1'b1, 1'b1, 1406, 1'b0));
    frames.push_back(burst_frame(2, 1'b1, 1'b1, 1156, 1'b0));
    frames.push_back(burst_frame(1, 1'b1, 1'b1, 951, 1'b0));
    foreach (frames[i])
        send_burst(frames[i], burst_class(frames[i].stream.size()));
    wait_drained();
    foreach (frames[i]) begin
        record_burst(frames[i], burst_class(frames[i].stream.size()));
        note($sformatf("whole frame case, %s: %0d bytes, %0d beats from cycle %0d to %0d, latency %0d", frames[i].label,
            frames[i].stream.size(), frames[i].beat_cycles.size(), frames[i].beat_cycles[0] - frames[0].beat_cycles[0],
            frames[i].icv_cycle - frames[0].beat_cycles[0], frame_latency(frames[i])));
    end
endtask

// RANDOM BURSTS
task automatic burst_frames();
    frame_item frames[$];
    bit with_sci;
    int sa;

    for (int i = 0; i < BURST_FRAMES; i++) begin
        sa = $urandom_range(BURST_SAS - 1);
        with_sci = 1'($urandom_range(1));
        frames.push_back(burst_frame(sa, with_sci, $urandom_range(7) != 0, burst_length(with_sci), 1'($urandom_range(1))));
        if (pace_mode == PACE_LINE && $urandom_range(1))
            frames[i].gap_before = $urandom_range(40);
        send_burst(frames[i], burst_class(frames[i].stream.size()));
    end
    wait_drained(800 * BURST_FRAMES);
    foreach (frames[i])
        record_burst(frames[i], burst_class(frames[i].stream.size()));
endtask

task automatic burst_counters();
    for (int sa = 0; sa < BURST_SAS; sa++)
        check_sa_counters(sa);
    for (int sc = 0; sc < 5; sc++)
        check_sc_counters(sc);
    check_uplink_counters();
endtask

task automatic test_latency_bursts();
    burst_setup();
    bucket_directed();
    whole_frames_directed();

    for (int index = 0; index < 3; index++) begin
        set_line_rate(2.0);
        pace_allowance = real'(16 << index);
        burst_frames();
    end
    set_frame_rate(2.0);
    burst_frames();

    report_bursts();
    burst_counters();
endtask

// SWEEPS
// Every measured frame shape after a random history, split over shards (+shard=K +shards=N). With
// the bucket, frames of up to 160 bytes of secure data follow one to six random short frames after
// the bucket has filled, with idle gaps of 0 to 40 cycles. Whole frames of every length follow two
// random long frames.
task automatic test_latency_bursts_sweep();
    int gaps[12] = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 40};
    int sas_256[6] = '{0, 1, 4, 5, 6, 7};
    int sas_128[4] = '{2, 3, 8, 9};
    int shard = 0;
    int shards = 1;
    int group = 0;
    int train;
    int sa;
    frame_item frames[$];

    void'($value$plusargs("shard=%d", shard));
    void'($value$plusargs("shards=%d", shards));
    burst_setup();

    for (int index = 0; index < 3; index++) begin
        set_line_rate(2.0);
        pace_allowance = real'(16 << index);
        for (int length = 1; length <= 160; length++) begin
            for (int kind = 0; kind < 8; kind++) begin
                foreach (gaps[g]) begin
                    group++;
                    if (group % shards != shard)
                        continue;
                    wait_drained();
                    wait_core_cycles(40);
                    sa = kind[0] ? sas_256[$urandom_range(5)] : sas_128[$urandom_range(3)];
                    frames.delete();
                    train = 1 + $urandom_range(5);
                    for (int i = 0; i < train; i++) begin
                        frames.push_back(burst_frame($urandom_range(BURST_SAS - 1), 1'($urandom_range(1)), 1'b1,
                            1 + $urandom_range(149), 1'($urandom_range(1))));
                        frames[i].gap_before = i == 0 ? 0 : $urandom_range(8);
                    end
                    frames.push_back(burst_frame(sa, kind[1], 1'b1, length, kind[2]));
                    frames[train].gap_before = gaps[g];
                    foreach (frames[i])
                        send_burst(frames[i], index);
                    wait_drained();
                    foreach (frames[i])
                        record_burst(frames[i], index);
                end
            end
        end
    end

    set_frame_rate(2.0);
    for (int length = 1; length <= 1502; length++) begin
        for (int kind = 0; kind < 8; kind++) begin
            group++;
            if (group % shards != shard)
                continue;
            wait_drained();
            sa = kind[0] ? sas_256[$urandom_range(5)] : sas_128[$urandom_range(3)];
            frames.delete();
            frames.push_back(burst_frame($urandom_range(BURST_SAS - 1), 1'($urandom_range(1)), 1'b1,
                900 + $urandom_range(602), 1'($urandom_range(1))));
            frames.push_back(burst_frame($urandom_range(BURST_SAS - 1), 1'($urandom_range(1)), 1'b1,
                48 + $urandom_range(1454), 1'($urandom_range(1))));
            frames.push_back(burst_frame(sa, kind[1], 1'b1, length, kind[2]));
            foreach (frames[i])
                send_burst(frames[i], burst_class(frames[i].stream.size()));
            wait_drained();
            foreach (frames[i])
                record_burst(frames[i], burst_class(frames[i].stream.size()));
        end
    end

    report_bursts();
    burst_counters();
endtask

// A core reset between the parts of a run gives the later part empty tables.
task automatic fresh_tables();
    wait_drained();
    core_reset_pulse();
    wait_ready();
endtask

// DISPATCH
task automatic run_test(string name);
    case (name)
        "workload": test_workload();
        "latency": begin
            test_latency();
            fresh_tables();
            key_write_cases();
        end
        "latency_shared": test_latency_shared();
        "minimum": test_minimum();
        "mixed": test_mixed();
        "verdicts": test_verdicts();
        "ring": begin
            test_ring_traffic();
            ring_busy_rounds();
        end
        "ring_busy": test_ring_busy();
        "stalls": begin
            test_stalls();
            empty_beat_cases();
        end
        "empty_beats": test_empty_beats();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "resets": test_resets_both();
        "bist": begin
            test_bist();
            bist_start_sweeps();
        end
        "bist_start": test_bist_start();
        "review": begin
            test_review();
            fresh_tables();
            sci_rewrite_cases();
        end
        "sci_rewrite": test_sci_rewrite();
        "key_write_latency": test_key_write_latency();
        "latency_bursts": test_latency_bursts();
        "latency_bursts_14": begin
            burst_limit_14 = 1'b1;
            test_latency_bursts();
        end
        "latency_bursts_sweep": test_latency_bursts_sweep();
        default: fail($sformatf("unknown run '%s'", name));
    endcase
endtask
