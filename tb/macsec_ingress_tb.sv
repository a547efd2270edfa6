`timescale 1ns/1ps

module macsec_ingress_tb;

    import macsec_crypto_pkg::*;
    import macsec_model_pkg::*;

    localparam real RING_PERIOD_NS = 50.0;
    localparam real RESET_NS = 200.0;          // minimum length of either reset
    localparam int FORWARD_DELAY = 1;          // ring cycles from a word on ring_in to the word on ring_out
    localparam int CLEAR_LOW_CYCLES = 200;     // s_axis_tready stays low at least this long after a core reset
    localparam int READY_RISE_CYCLES = 300;    // and rises within this many cycles
    localparam int BIST_MAX_CYCLES = 16384;
    localparam real SPEC_MBPS = 2150.0;       // maximum GCM-AES-256 frames, the specification's floor
    localparam real PLANNED_MBPS = 3200.0;    // the plan's 3,278 Mb/s for three lanes, less 2.4%

    localparam int PACE_FULL = 0;
    localparam int PACE_LINE = 1;
    localparam int PACE_RANDOM = 2;
    localparam int PACE_FRAMES = 3;      // whole frames at the full stream rate, first beats one wire time apart

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_HOLD = 2;

    // RUN CONTROL
    string test_name = "";
    int seed = 1;
    real core_period_ns = 8.51;
    bit finished = 1'b0;
    longint core_cycle = 0;
    longint ring_cycle = 0;

    // With +keep_going a run reports up to 20 errors before it stops, for diagnosis.
    bit keep_going = 1'b0;
    int error_count = 0;

    function automatic void fail(string message);
        if (finished)
            return;
        error_count++;
        $display("ERROR at %0.3f ns, core cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
        if (keep_going && error_count < 20)
            return;
        finished = 1'b1;
        $display("BENCH FAIL");
        $finish;
    endfunction

    // A latency miss leaves the scoreboard intact, so the run goes on to report every miss and its worst
    // figure, and still ends in BENCH FAIL.
    int latency_misses = 0;

    function automatic void latency_miss(string message);
        if (finished)
            return;
        error_count++;
        latency_misses++;
        if (latency_misses <= 40)
            $display("ERROR at %0.3f ns, core cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
    endfunction

    function automatic void note(string message);
        if (!finished)
            $display("[%0d] %s", core_cycle, message);
    endfunction

    bit verbose = 1'b0;

    function automatic void trace(string message);
        if (verbose)
            note(message);
    endfunction

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    // Both resets fall just after power-up, before the first clock edge, so that a random start state is
    // cleared by a real reset edge.
    initial begin
        #0.5;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    // The ring clock starts off the core clock's grid so that the two drift against each other.
    initial begin
        #3.3;
        forever begin
            #(RING_PERIOD_NS / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // TEST MODE CLOCKS
    // The tester runs the four scan clocks at 25 MHz with rising edges at 0, 10, 20 and 30 ns. A clock
    // starts at its first rising edge and stops after a falling one, so the groups never see a short
    // pulse. The tester strobe falls at 35 ns, clear of every scan edge.
    localparam real SCAN_PERIOD_NS = 40.0;
    logic [3:0] scan_clk = '0;
    logic [3:0] scan_started = '0;
    logic tester_clk = 1'b0;
    bit scan_running = 1'b0;
    int scan_phase = 7;

    always begin
        #(SCAN_PERIOD_NS / 8.0);
        scan_phase = (scan_phase + 1) % 8;
        for (int k = 0; k < 4; k++) begin
            if (scan_phase == 2 * k && scan_running)
                scan_started[k] = 1'b1;
            if (scan_phase == (2 * k + 4) % 8 && !scan_running)
                scan_started[k] = 1'b0;
            scan_clk[k] = scan_started[k] && ((scan_phase - 2 * k + 8) % 8) < 4;
        end
        tester_clk = scan_phase >= 3 && scan_phase < 7;
    end

    // Tied to the core clock, the scan clocks keep every group on one edge, as in functional operation.
    bit scan_follow = 1'b0;
    wire [3:0] scan_pins = scan_follow ? {4{core_clk}} : scan_clk;

    // The bench steps on the core and ring clocks, or on the tester strobe in capture mode.
    bit capture_mode = 1'b0;
    wire core_step = capture_mode ? tester_clk : core_clk;
    wire ring_step = capture_mode ? tester_clk : ring_clk;

    always @(posedge core_step)
        core_cycle = core_cycle + 1;

    always @(posedge ring_step)
        ring_cycle = ring_cycle + 1;

    // Outputs are judged only once a reset has had two clock edges to act.
    int core_reset_edges = 0;
    int ring_reset_edges = 0;
    bit core_checks = 1'b0;
    bit ring_checks = 1'b0;
    longint core_release_cycle = 0;
    bit ready_seen = 1'b1;

    // A reset asserted on a falling edge is judged from the next one, since the monitors may sample
    // in the same time step before the design has reacted.
    realtime core_assert_time = -1.0;
    realtime ring_assert_time = -1.0;
    longint core_assert_ring_cycle = -1;
    longint core_release_ring_cycle = -1;

    always @(posedge core_step) begin
        if (!core_rst_n) begin
            core_reset_edges = core_reset_edges + 1;
            if (core_reset_edges >= 2)
                core_checks = 1'b1;
        end else begin
            core_reset_edges = 0;
        end
    end

    always @(posedge ring_step) begin
        if (!ring_rst_n) begin
            ring_reset_edges = ring_reset_edges + 1;
            if (ring_reset_edges >= 2)
                ring_checks = 1'b1;
        end else begin
            ring_reset_edges = 0;
        end
    end

    // DESIGN
    logic [63:0] s_axis_tdata = '0;
    logic [7:0] s_axis_tkeep = '0;
    logic s_axis_tlast = 1'b0;
    logic s_axis_tuser = 1'b0;
    logic s_axis_tvalid = 1'b0;
    wire s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire [7:0] m_axis_tkeep;
    wire m_axis_tlast;
    wire [8:0] m_axis_tuser;
    wire m_axis_tvalid;
    logic m_axis_tready = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic ring_in_valid = 1'b0;
    wire [15:0] ring_out_data;
    wire ring_out_valid;
    wire [15:0] scan_out;

    logic test_mode = 1'b0;

    macsec_ingress dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .scan_clk0(scan_pins[0]),
        .scan_clk1(scan_pins[1]),
        .scan_clk2(scan_pins[2]),
        .scan_clk3(scan_pins[3]),
        .scan_en(1'b0),
        .test_mode(test_mode),
        .scan_in(16'h0000),
        .scan_out(scan_out),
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
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid)
    );

    engine_model model = new();

    // The optimizer of Verilator 5.046 can fold the value that a variable held before a loop into reads
    // after the loop when the loop updates it ahead of a call. Such loop results start from this
    // variable, never from a literal.
    int loop_start = 0;

    // Outcomes that tests collect over loops with waits in them
    longint leads[$];
    bit bound_offsets[$];
    bit offers_taken[$];
    int ready_in_drain = 0;

    // STREAM DRIVER
    // Every process samples and drives on the falling edge, half a cycle away from the design's edges.
    frame_item tx_queue[$];
    frame_item tx_frame = null;
    int tx_beat = 0;
    int tx_pause = 0;
    bit tx_taken = 1'b0;
    bit tx_started = 1'b0;
    bit tx_empty = 1'b0;
    int pace_mode = PACE_FULL;
    real pace_rate = 0.0;
    real pace_credit = 0.0;
    real pace_allowance = 8.0;           // bytes of sending allowance that may build up
    bit pace_charge = 1'b0;              // wire overhead of the current frame still to be charged
    bit tx_offered = 1'b0;
    longint next_offer_cycle = 0;        // earliest first beat of the next frame with PACE_FRAMES
    longint schedule_start = 0;          // cycle that a frame's beat_at offsets count from
    int valid_percent = 100;
    int frames_sent = 0;
    int next_frame_id = 0;

    function automatic int beat_count(frame_item frame);
        return (frame.stream.size() + 7) / 8;
    endfunction

    function automatic int beat_bytes(int total, int beat);
        return (total - 8 * beat) < 8 ? (total - 8 * beat) : 8;
    endfunction

    function automatic int last_input_beat(frame_item frame);
        return frame.icv_end >= 0 ? frame.icv_end / 8 : beat_count(frame) - 1;
    endfunction

    function automatic void drive_stream_idle();
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tkeep = 8'($urandom);
        s_axis_tlast = 1'($urandom);
        s_axis_tuser = 1'($urandom);
    endfunction

    // An empty beat after the last data beat carries the frame's tlast.
    function automatic bit empty_beat_last(frame_item frame);
        return frame.empty_beats.size() > 0 && frame.empty_beats[$] == beat_count(frame);
    endfunction

    function automatic void drive_stream_beat(frame_item frame, int beat);
        int size = frame.stream.size();
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tkeep = '0;
        for (int k = 0; k < 8; k++) begin
            if (8 * beat + k < size) begin
                s_axis_tdata[8 * k +: 8] = frame.stream[8 * beat + k];
                s_axis_tkeep[k] = 1'b1;
            end
        end
        s_axis_tlast = 8 * beat + 8 >= size && !empty_beat_last(frame);
        s_axis_tuser = frame.uplink;
    endfunction

    function automatic void drive_empty_beat(frame_item frame, int beat);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tkeep = '0;
        s_axis_tlast = beat == beat_count(frame) && frame.empty_beats.size() == 1;
        s_axis_tuser = frame.uplink;
    endfunction

    function automatic void stream_step();
        bit holding = s_axis_tvalid && !tx_taken;
        bit allowed;
        int bytes;

        if (tx_taken && tx_frame != null) begin
            if (!tx_started)
                tx_frame.first_cycle = core_cycle;
            tx_started = 1'b1;
            if (tx_empty) begin
                void'(tx_frame.empty_beats.pop_front());
            end else begin
                if (tx_beat == last_input_beat(tx_frame))
                    tx_frame.icv_cycle = core_cycle;
                tx_frame.beat_cycles.push_back(core_cycle);
                tx_beat++;
            end
            if (tx_beat == beat_count(tx_frame) && tx_frame.empty_beats.size() == 0) begin
                tx_frame = null;
                frames_sent++;
            end
        end
        tx_taken = 1'b0;

        if (pace_mode == PACE_LINE) begin
            pace_credit += pace_rate;
            if (pace_credit > pace_allowance)
                pace_credit = pace_allowance;
        end

        if (!holding) begin
            if (tx_frame == null && tx_queue.size() > 0) begin
                tx_frame = tx_queue.pop_front();
                tx_beat = 0;
                tx_started = 1'b0;
                tx_offered = 1'b0;
                tx_pause = tx_frame.gap_before;
                pace_charge = pace_mode == PACE_LINE;
            end
            if (tx_frame != null && tx_frame.pause_beat == tx_beat) begin
                tx_pause += tx_frame.pause_cycles;
                tx_frame.pause_beat = -1;
            end

            allowed = tx_frame != null && tx_pause == 0;

            // The wire overhead is charged when the idle gap before the frame has passed. Charged
            // earlier, it would vanish under the cap while the gap fills the allowance.
            if (allowed && pace_charge) begin
                pace_credit -= 24.0;   // FCS, preamble and interframe gap of the wire frame
                pace_charge = 1'b0;
            end
            if (allowed && pace_mode == PACE_FRAMES && !tx_offered)
                allowed = core_cycle >= next_offer_cycle;
            if (allowed && tx_beat < tx_frame.beat_at.size())
                allowed = core_cycle >= schedule_start + longint'(tx_frame.beat_at[tx_beat]);

            bytes = 0;
            if (allowed) begin
                tx_empty = tx_frame.empty_beats.size() > 0 && tx_frame.empty_beats[0] == tx_beat;
                if (!tx_empty)
                    bytes = beat_bytes(tx_frame.stream.size(), tx_beat);
            end
            if (allowed && pace_mode == PACE_LINE)
                allowed = pace_credit >= real'(bytes);
            if (allowed && pace_mode == PACE_RANDOM)
                allowed = $urandom_range(99) < valid_percent;

            if (allowed) begin
                if (tx_empty)
                    drive_empty_beat(tx_frame, tx_beat);
                else
                    drive_stream_beat(tx_frame, tx_beat);
                if (pace_mode == PACE_LINE)
                    pace_credit -= real'(bytes);
                if (pace_mode == PACE_FRAMES && !tx_offered)
                    next_offer_cycle = core_cycle + longint'($ceil(real'(tx_frame.stream.size() + 24) / pace_rate));
                tx_offered = 1'b1;
            end else begin
                drive_stream_idle();
                if (tx_pause > 0)
                    tx_pause--;
            end
        end

        tx_taken = s_axis_tvalid && s_axis_tready;
    endfunction

    function automatic void flush_stream();
        tx_queue.delete();
        tx_frame = null;
        tx_taken = 1'b0;
        tx_empty = 1'b0;
        tx_pause = 0;
        drive_stream_idle();
    endfunction

    function automatic void set_line_rate(real gigabits);
        pace_mode = PACE_LINE;
        pace_rate = gigabits * core_period_ns / 8.0;
        pace_credit = 0.0;
        pace_allowance = 8.0;
    endfunction

    function automatic void set_frame_rate(real gigabits);
        set_line_rate(gigabits);
        pace_mode = PACE_FRAMES;
        next_offer_cycle = 0;
    endfunction

    // READY CHECKS AFTER CORE RESET
    function automatic void ready_step();
        longint since;
        if (!core_checks)
            return;
        if (!core_rst_n) begin
            if (s_axis_tready !== 1'b0 && $realtime != core_assert_time)
                fail("s_axis_tready is high while core_rst_n is low");
            return;
        end
        since = core_cycle - core_release_cycle;
        if (since < CLEAR_LOW_CYCLES && s_axis_tready !== 1'b0)
            fail($sformatf("s_axis_tready rose %0d cycles after the core reset, during the table clear", since));
        if (s_axis_tready === 1'b1)
            ready_seen = 1'b1;
        if (!ready_seen && since > READY_RISE_CYCLES + 1)
            fail($sformatf("s_axis_tready did not rise within %0d cycles of the core reset", READY_RISE_CYCLES));
    endfunction

    // EGRESS SINK AND SCOREBOARD
    frame_item rx_frames[$];
    int rx_beat = 0;
    bit sink_holding = 1'b0;
    logic [63:0] held_data;
    logic [7:0] held_keep;
    logic held_last;
    logic [8:0] held_user;
    int ready_mode = READY_ALWAYS;
    int ready_percent = 100;
    int latency_limit = -1;
    int worst_latency = 0;
    int frames_received = 0;

    function automatic void expected_beat(frame_item frame, int beat, output logic [63:0] data,
                                          output logic [7:0] keep, output logic last, output logic [8:0] user);
        int size = frame.expected.size();
        data = '0;
        keep = '0;
        for (int k = 0; k < 8; k++) begin
            if (8 * beat + k < size) begin
                data[8 * k +: 8] = frame.expected[8 * beat + k];
                keep[k] = 1'b1;
            end
        end
        last = 8 * beat + 8 >= size;
        user = last ? {5'(frame.sa_index), 3'(frame.verdict), frame.uplink} : {8'h00, frame.uplink};
    endfunction

    function automatic logic [63:0] kept_bytes(logic [63:0] data, logic [7:0] keep);
        logic [63:0] mask;
        for (int k = 0; k < 8; k++)
            mask[8 * k +: 8] = {8{keep[k]}};
        return data & mask;
    endfunction

    function automatic bit beat_matches(logic [63:0] data, logic [7:0] keep, logic last, logic [8:0] user);
        return kept_bytes(m_axis_tdata, m_axis_tkeep) === data && m_axis_tkeep === keep && m_axis_tlast === last
            && m_axis_tuser === user;
    endfunction

    // The other outcome must explain every beat of the frame so far, this one included.
    function automatic bit alternative_matches(frame_item frame);
        logic [63:0] data;
        logic [7:0] keep;
        logic last;
        logic [8:0] user;
        for (int beat = 0; beat < rx_beat; beat++) begin
            if (frame.alternative.expected.size() <= 8 * beat)
                return 1'b0;
            for (int k = 0; k < 8 && 8 * beat + k < frame.expected.size(); k++)
                if (frame.expected[8 * beat + k] !== frame.alternative.expected[8 * beat + k])
                    return 1'b0;
        end
        expected_beat(frame.alternative, rx_beat, data, keep, last, user);
        return beat_matches(data, keep, last, user);
    endfunction

    function automatic void sink_step();
        logic [63:0] data;
        logic [7:0] keep;
        logic last;
        logic [8:0] user;
        frame_item frame;
        int latency;
        int limit;

        case (ready_mode)
            READY_ALWAYS: m_axis_tready = 1'b1;
            READY_RANDOM: m_axis_tready = $urandom_range(99) < ready_percent;
            default: m_axis_tready = 1'b0;
        endcase

        if (!core_checks)
            return;

        if (!core_rst_n) begin
            if ($realtime != core_assert_time && (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tkeep !== '0
                    || m_axis_tlast !== 1'b0 || m_axis_tuser !== '0))
                fail("m_axis outputs are not low while core_rst_n is low");
            sink_holding = 1'b0;
            return;
        end

        if (m_axis_tvalid === 1'b1) begin
            if (sink_holding) begin
                if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last
                        || m_axis_tuser !== held_user)
                    fail($sformatf("m_axis beat changed while stalled: %h/%h/%b/%h became %h/%h/%b/%h",
                        held_data, held_keep, held_last, held_user, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
            end else begin
                if (rx_frames.size() == 0) begin
                    fail($sformatf("m_axis beat with no frame expected: data %h keep %h last %b user %h",
                        m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
                    return;
                end
                frame = rx_frames[0];
                if (rx_beat == 0)
                    frame.took_alternative = 1'b0;
                if (frame.took_alternative)
                    expected_beat(frame.alternative, rx_beat, data, keep, last, user);
                else
                    expected_beat(frame, rx_beat, data, keep, last, user);
                if (!beat_matches(data, keep, last, user) && frame.alternative != null && !frame.took_alternative
                        && alternative_matches(frame)) begin
                    frame.took_alternative = 1'b1;
                    expected_beat(frame.alternative, rx_beat, data, keep, last, user);
                end
                if (!beat_matches(data, keep, last, user))
                    fail($sformatf("frame %0d (%s, %s) beat %0d: got data %h keep %h last %b user %h, expected data %h keep %h last %b user %h",
                        frame.id, frame.label, verdict_name(frame.verdict), rx_beat,
                        m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, data, keep, last, user));
            end

            if (m_axis_tready) begin
                sink_holding = 1'b0;
                if (m_axis_tlast) begin
                    frame = rx_frames.pop_front();
                    frame.done_cycle = core_cycle + 1;
                    frames_received++;
                    rx_beat = 0;
                    if (frame.icv_cycle < 0)
                        fail($sformatf("frame %0d left before its last input beat was taken", frame.id));
                    latency = int'(frame.done_cycle - frame.icv_cycle);
                    trace($sformatf("frame %0d (%s) left with %s, latency %0d", frame.id, frame.label,
                        verdict_name(frame.took_alternative ? frame.alternative.verdict : frame.verdict), latency));
                    if (frame.measure_latency) begin
                        if (latency > worst_latency)
                            worst_latency = latency;
                        limit = frame.latency_limit >= 0 ? frame.latency_limit : latency_limit;
                        if (limit >= 0 && latency > limit)
                            latency_miss($sformatf("frame %0d (%s, %0d bytes, %s): verdict latency %0d cycles, limit %0d",
                                frame.id, frame.label, frame.stream.size(), verdict_name(frame.verdict), latency, limit));
                    end
                end else begin
                    rx_beat++;
                end
            end else begin
                sink_holding = 1'b1;
                held_data = m_axis_tdata;
                held_keep = m_axis_tkeep;
                held_last = m_axis_tlast;
                held_user = m_axis_tuser;
            end
        end else begin
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid is unknown");
            if (sink_holding)
                fail("m_axis_tvalid fell while the beat was stalled");
            if (m_axis_tdata !== '0 || m_axis_tkeep !== '0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== '0)
                fail($sformatf("m_axis outputs not zero while m_axis_tvalid is low: data %h keep %h last %b user %h",
                    m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
        end
    endfunction

    function automatic void flush_sink();
        rx_frames.delete();
        rx_beat = 0;
        sink_holding = 1'b0;
    endfunction

    always @(negedge core_step) begin
        if (!finished) begin
            ready_step();
            stream_step();
            sink_step();
        end
    end

    // FRAME QUEUE
    function automatic void send_frame(frame_item frame);
        frame.id = next_frame_id++;
        model.predict(frame);
        tx_queue.push_back(frame);
        rx_frames.push_back(frame);
    endfunction

    // RING HOST
    class ring_packet;
        logic [15:0] words[$];
        longint arrival[$];
        bit exact = 1'b0;
    endclass

    class ring_request;
        bit write = 1'b0;
        logic [3:0] opcode = '0;
        logic [31:0] address = '0;
        logic [63:0] data = '0;
        logic [7:0] tag = '0;
        bit done = 1'b0;
        bit lost = 1'b0;
        logic [3:0] status = '0;
        logic [63:0] read_data = '0;
        int words_expected = 0;
        longint first_word_cycle = -1;
        longint first_word_core_cycle = -1;
        longint last_word_cycle = -1;
        longint response_cycle = -1;
        longint response_core_cycle = -1;
    endclass

    class ring_slot;
        bit valid = 1'b0;
        logic [15:0] word = '0;
        ring_packet packet = null;
        ring_request request = null;
        bit first = 1'b0;
        bit last = 1'b0;
    endclass

    ring_slot ring_tx[$];
    ring_packet forward_queue[$];
    ring_request pending[logic [7:0]];
    longint tag_free_cycle[256] = '{default: 0};
    logic [7:0] next_tag = 8'h00;
    ring_packet rx_forward = null;
    ring_request rx_request = null;
    bit rx_active = 1'b0;
    int rx_index = 0;
    logic [63:0] rx_data = '0;
    longint last_response_cycle = -1000;

    function automatic void push_ring_word(bit valid, logic [15:0] word, ring_packet packet = null,
                                           ring_request request = null, bit first = 1'b0, bit last = 1'b0);
        ring_slot slot = new;
        slot.valid = valid;
        slot.word = word;
        slot.packet = packet;
        slot.request = request;
        slot.first = first;
        slot.last = last;
        ring_tx.push_back(slot);
    endfunction

    function automatic void ring_tx_step();
        ring_slot slot;
        if (!ring_rst_n || ring_tx.size() == 0) begin
            ring_in_valid = 1'b0;
            ring_in_data = 16'($urandom);
            return;
        end
        slot = ring_tx.pop_front();
        ring_in_valid = slot.valid;
        ring_in_data = slot.valid ? slot.word : 16'($urandom);
        if (slot.packet != null) begin
            if (slot.first)
                slot.packet.exact = pending.size() == 0 && ring_cycle - last_response_cycle > 24;
            slot.packet.arrival.push_back(ring_cycle);
        end
        if (slot.request != null) begin
            if (slot.first) begin
                slot.request.first_word_cycle = ring_cycle + 1;
                slot.request.first_word_core_cycle = core_cycle;
            end
            if (slot.last)
                slot.request.last_word_cycle = ring_cycle + 1;
        end
    endfunction

    function automatic void finish_ring_packet();
        if (!rx_active)
            return;
        rx_active = 1'b0;
        if (rx_forward != null && rx_index != rx_forward.words.size())
            fail($sformatf("forwarded packet %h cut after %0d of %0d words", rx_forward.words[0], rx_index, rx_forward.words.size()));
        if (rx_request != null && rx_index != rx_request.words_expected)
            fail($sformatf("response to tag %h cut after %0d of %0d words", rx_request.tag, rx_index, rx_request.words_expected));
    endfunction

    function automatic void ring_rx_step();
        logic [15:0] word = ring_out_data;
        int latency;

        if (!ring_checks)
            return;

        if (!ring_rst_n) begin
            if ((ring_out_valid !== 1'b0 || ring_out_data !== '0) && $realtime != ring_assert_time)
                fail("ring_out is not low while ring_rst_n is low");
            rx_active = 1'b0;
            return;
        end

        if (ring_out_valid !== 1'b1) begin
            if (ring_out_valid !== 1'b0)
                fail("ring_out_valid is unknown");
            if (ring_out_data !== '0)
                fail($sformatf("ring_out_data is %h while ring_out_valid is low", ring_out_data));
            finish_ring_packet();
            return;
        end

        if (!rx_active) begin
            rx_active = 1'b1;
            rx_index = 0;
            rx_forward = null;
            rx_request = null;
            if (forward_queue.size() > 0 && word === forward_queue[0].words[0]) begin
                rx_forward = forward_queue.pop_front();
            end else if (word[15:12] == 4'hF && pending.exists(word[7:0])) begin
                rx_request = pending[word[7:0]];
                rx_request.status = word[11:8];
                rx_request.words_expected = (!rx_request.write && word[11:8] == STATUS_OK) ? 5 : 1;
                rx_request.response_cycle = ring_cycle;
                rx_request.response_core_cycle = core_cycle;
                rx_data = '0;
            end else begin
                fail($sformatf("unexpected packet on ring_out starting with %h (%0d forwarded packets expected, next %h)",
                    word, forward_queue.size(), forward_queue.size() > 0 ? forward_queue[0].words[0] : 16'h0));
            end
        end

        if (rx_forward != null) begin
            if (rx_index >= rx_forward.words.size())
                fail($sformatf("forwarded packet %h longer than sent", rx_forward.words[0]));
            if (word !== rx_forward.words[rx_index])
                fail($sformatf("forwarded packet word %0d is %h, expected %h", rx_index, word, rx_forward.words[rx_index]));
            latency = int'(ring_cycle - rx_forward.arrival[rx_index]);
            if (latency < FORWARD_DELAY || latency > FORWARD_DELAY + 16 || (rx_forward.exact && latency != FORWARD_DELAY))
                fail($sformatf("forwarded word %h left %0d cycles after it arrived, expected %0d", word, latency, FORWARD_DELAY));
            rx_index++;
        end else begin
            if (rx_index >= rx_request.words_expected)
                fail($sformatf("response to tag %h longer than %0d words", rx_request.tag, rx_request.words_expected));
            if (rx_index > 0)
                rx_data = {rx_data[47:0], word};
            rx_index++;
            last_response_cycle = ring_cycle;
            if (rx_index == rx_request.words_expected) begin
                trace($sformatf("ring %s %h tag %h: %s %h", rx_request.write ? "write" : "read ", rx_request.address,
                    rx_request.tag, status_name(rx_request.status), rx_data));
                rx_request.read_data = rx_data;
                rx_request.done = 1'b1;
                pending.delete(rx_request.tag);
                tag_free_cycle[rx_request.tag] = ring_cycle;
            end
        end
    endfunction

    always @(negedge ring_step) begin
        if (!finished) begin
            ring_tx_step();
            ring_rx_step();
        end
    end

    function automatic logic [7:0] allocate_tag();
        for (int attempt = 0; attempt < 256; attempt++) begin
            next_tag = next_tag + 8'd1;
            if (!pending.exists(next_tag) && ring_cycle >= tag_free_cycle[next_tag])
                return next_tag;
        end
        fail("no free ring tag");
        return 8'h00;
    endfunction

    function automatic ring_request new_request(bit write, logic [31:0] address, logic [63:0] data, int opcode = -1);
        ring_request request = new;
        request.write = write;
        request.address = address;
        request.data = data;
        request.opcode = opcode >= 0 ? 4'(opcode) : (write ? 4'd1 : 4'd0);
        return request;
    endfunction

    // A request is queued whole, followed by the idle cycle that separates packets.
    function automatic void queue_request(ring_request request);
        request.tag = allocate_tag();
        pending[request.tag] = request;
        push_ring_word(1'b1, {4'h0, request.opcode, request.tag}, null, request, 1'b1, 1'b0);
        push_ring_word(1'b1, request.address[31:16], null, request);
        push_ring_word(1'b1, request.address[15:0], null, request, 1'b0, !request.write);
        if (request.write) begin
            push_ring_word(1'b1, request.data[63:48], null, request);
            push_ring_word(1'b1, request.data[47:32], null, request);
            push_ring_word(1'b1, request.data[31:16], null, request);
            push_ring_word(1'b1, request.data[15:0], null, request, 1'b0, 1'b1);
        end
        push_ring_word(1'b0, '0);
    endfunction

    function automatic ring_request start_request(bit write, logic [31:0] address, logic [63:0] data, int opcode = -1);
        ring_request request = new_request(write, address, data, opcode);
        queue_request(request);
        return request;
    endfunction

    // Another node's packet that this node must pass on.
    function automatic void send_foreign(logic [15:0] words[$]);
        ring_packet packet = new;
        foreach (words[i]) begin
            packet.words.push_back(i == 0 && words[0][15:12] != 4'hF ? {words[0][15:12] - 4'd1, words[0][11:0]} : words[i]);
            push_ring_word(1'b1, words[i], packet, null, i == 0);
        end
        push_ring_word(1'b0, '0);
        forward_queue.push_back(packet);
    endfunction

    function automatic void flush_ring();
        ring_tx.delete();
        forward_queue.delete();
        foreach (pending[tag]) begin
            pending[tag].lost = 1'b1;
            pending[tag].done = 1'b1;
            tag_free_cycle[tag] = ring_cycle + 400;
        end
        pending.delete();
        rx_active = 1'b0;
    endfunction

    // REGISTER ACCESS
    function automatic logic [3:0] predict_write(logic [31:0] address, logic [63:0] data);
        logic [15:0] offset = address[15:0];
        int sc;
        int word;
        if (address[31:16] != 0)
            return STATUS_BAD_ADDRESS;
        if (offset == 16'h0000 || offset == 16'h0001 || offset == 16'h0003)
            return STATUS_REFUSED;
        if (offset == 16'h0002 || (offset >= 16'h0010 && offset <= 16'h0015))
            return STATUS_OK;
        if (offset >= 16'h1000 && offset <= 16'h13FF)
            return model.sa_valid(int'(offset[9:5])) ? STATUS_REFUSED : STATUS_OK;
        if (offset >= 16'h2100 && offset <= 16'h213F)
            return model.sa_valid(int'(offset[5:1])) ? STATUS_REFUSED : STATUS_OK;
        if (offset >= 16'h2200 && offset <= 16'h221F)
            return model.sa_valid(int'(offset[4:0])) ? STATUS_REFUSED : STATUS_OK;
        if (offset >= 16'h2000 && offset <= 16'h203F) begin
            sc = int'(offset[5:2]);
            word = int'(offset[1:0]);
            if (word < 2)
                return model.sc_busy(sc) ? STATUS_REFUSED : STATUS_OK;
            if (!data[0])
                return STATUS_OK;
            if (model.sc_table[sc][word][0])
                return STATUS_REFUSED;
            if (model.sc_table[sc][5 - word][0] && model.sc_table[sc][5 - word][2:1] == data[2:1])
                return STATUS_REFUSED;
            return STATUS_OK;
        end
        if (offset >= 16'h3000 && offset <= 16'h31FF)
            return STATUS_OK;
        return STATUS_BAD_ADDRESS;
    endfunction

    function automatic void apply_write(logic [31:0] address, logic [63:0] data);
        logic [15:0] offset = address[15:0];
        int sa;
        int round;
        if (offset >= 16'h0010 && offset <= 16'h0015)
            model.uplink_counter[offset - 16'h0010] = data[31:0];
        else if (offset >= 16'h1000 && offset <= 16'h13FF) begin
            sa = int'(offset[9:5]);
            round = int'(offset[4:1]);
            if (round < 15) begin
                if (offset[0])
                    model.round_key[sa][round][63:0] = data;
                else
                    model.round_key[sa][round][127:64] = data;
            end
        end else if (offset >= 16'h2000 && offset <= 16'h203F) begin
            case (offset[1:0])
                2'd0: model.sc_table[offset[5:2]][0] = data;
                2'd1: model.sc_table[offset[5:2]][1] = data & 64'hFFFF_FFFF_0000_000F;
                default: model.sc_table[offset[5:2]][offset[1:0]] = data & 64'h7;
            endcase
        end else if (offset >= 16'h2100 && offset <= 16'h213F) begin
            sa = int'(offset[5:1]);
            if (offset[0])
                model.hash_key[sa][63:0] = data;
            else
                model.hash_key[sa][127:64] = data;
        end else if (offset >= 16'h2200 && offset <= 16'h221F)
            model.next_pn[offset[4:0]] = data[32:0];
        else if (offset >= 16'h3000 && offset <= 16'h30FF)
            model.sc_counter[offset[7:4]][offset[3:0]] = data;
        else if (offset >= 16'h3100 && offset <= 16'h31FF)
            model.sa_counter[offset[7:3]][offset[2:0]] = data;
    endfunction

    // Status and data that a read must return while no BIST or clear runs.
    function automatic logic [3:0] predict_read(logic [31:0] address, output logic [63:0] data);
        logic [15:0] offset = address[15:0];
        data = '0;
        if (address[31:16] != 0)
            return STATUS_BAD_ADDRESS;
        if (offset == 16'h0000) begin
            data = ID_VALUE;
            return STATUS_OK;
        end
        if (offset == 16'h0002)
            return STATUS_OK;
        if (offset >= 16'h0010 && offset <= 16'h0015) begin
            data = {32'h0, model.uplink_counter[offset - 16'h0010]};
            return STATUS_OK;
        end
        if ((offset >= 16'h1000 && offset <= 16'h13FF) || (offset >= 16'h2100 && offset <= 16'h213F))
            return STATUS_REFUSED;
        if (offset >= 16'h2000 && offset <= 16'h203F) begin
            data = model.sc_table[offset[5:2]][offset[1:0]];
            return STATUS_OK;
        end
        if (offset >= 16'h2200 && offset <= 16'h221F) begin
            data = {31'h0, model.next_pn[offset[4:0]]};
            return STATUS_OK;
        end
        if (offset >= 16'h3000 && offset <= 16'h30FF) begin
            data = model.sc_counter[offset[7:4]][offset[3:0]];
            return STATUS_OK;
        end
        if (offset >= 16'h3100 && offset <= 16'h31FF) begin
            data = model.sa_counter[offset[7:3]][offset[2:0]];
            return STATUS_OK;
        end
        return STATUS_BAD_ADDRESS;
    endfunction

    function automatic string status_name(logic [3:0] status);
        case (status)
            STATUS_OK: return "OK";
            STATUS_REFUSED: return "REFUSED";
            STATUS_BAD_ADDRESS: return "BAD_ADDRESS";
            STATUS_BUSY: return "BUSY";
            STATUS_CORE_RESET: return "CORE_RESET";
            default: return $sformatf("status %0d", status);
        endcase
    endfunction

    // SECURITY ASSOCIATIONS
    function automatic logic [31:0] round_key_address(int sa, int round, int half);
        return ADDR_ROUND_KEYS + 32'(sa * 32 + round * 2 + half);
    endfunction

    function automatic logic [255:0] random_key();
        return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic logic [63:0] sci_of(logic [47:0] mac, logic [15:0] port = 16'h0001);
        return {mac, port};
    endfunction

    // FRAME BUILDER
    class frame_options;
        bit uplink = 1'b0;
        logic [63:0] sci = '0;
        bit with_sci = 1'b1;
        bit end_station = 1'b0;
        bit scb = 1'b0;
        bit encrypt = 1'b1;
        logic [1:0] an = '0;
        logic [31:0] pn = 32'd1;
        int secure_length = 46;
        int sa = -1;                   // SA whose keys make the ICV, or -1 for a random ICV
        int padding = -1;              // bytes after the ICV, or -1 for the fill to 60 bytes when SL is set
        bit zero_length = 1'b0;        // SL 0 even for fewer than 48 bytes of secure data
        bit fixed_addresses = 1'b0;
        logic [47:0] destination = '0;
        logic [47:0] source = '0;
        bit fixed_payload = 1'b0;
        bytes_t payload;
    endclass

    function automatic frame_options options_for(int sa, bit with_sci, bit encrypt, int secure_length, logic [31:0] pn);
        frame_options options = new;
        options.sa = sa;
        options.uplink = model.sc_table[sa / 2][1][1];
        options.sci = model.sc_table[sa / 2][0];
        options.an = model.sc_table[sa / 2][2 + sa % 2][2:1];
        options.with_sci = with_sci;
        options.encrypt = encrypt;
        options.secure_length = secure_length;
        options.pn = pn;
        return options;
    endfunction

    function automatic bytes_t random_bytes(int count);
        bytes_t data;
        repeat (count)
            data.push_back(8'($urandom));
        return data;
    endfunction

    function automatic frame_item make_frame(frame_options options, engine_model keys = null);
        frame_item frame = new;
        bytes_t data;
        bytes_t plain;
        bytes_t secure;
        bytes_t nothing;
        block_t icv;
        logic [47:0] destination = options.fixed_addresses ? options.destination : {$urandom, $urandom};
        logic [47:0] source = options.fixed_addresses ? options.source
                            : (options.with_sci ? {$urandom, $urandom} : options.sci[63:16]);
        int header = options.with_sci ? 28 : 20;
        int short_length = (options.secure_length < 48 && !options.zero_length) ? options.secure_length : 0;
        logic [95:0] iv = {options.sci, options.pn};

        if (keys == null)
            keys = model;
        frame.uplink = options.uplink;
        for (int i = 5; i >= 0; i--)
            data.push_back(destination[8 * i +: 8]);
        for (int i = 5; i >= 0; i--)
            data.push_back(source[8 * i +: 8]);
        data.push_back(8'h88);
        data.push_back(8'he5);
        data.push_back({1'b0, options.end_station, options.with_sci, options.scb, options.encrypt, options.encrypt, options.an});
        data.push_back(8'(short_length));
        for (int i = 3; i >= 0; i--)
            data.push_back(options.pn[8 * i +: 8]);
        if (options.with_sci)
            for (int i = 7; i >= 0; i--)
                data.push_back(options.sci[8 * i +: 8]);

        plain = options.fixed_payload ? options.payload : random_bytes(options.secure_length);
        if (options.sa >= 0) begin
            if (options.encrypt) begin
                secure = keys.counter_mode(options.sa, iv, plain);
                icv = keys.frame_tag(options.sa, iv, data, secure);
            end else begin
                secure = plain;
                icv = keys.frame_tag(options.sa, iv, {data, secure}, nothing);
            end
        end else begin
            secure = plain;
            icv = {$urandom, $urandom, $urandom, $urandom};
        end
        data = {data, secure};
        for (int k = 0; k < 16; k++)
            data.push_back(icv[127 - 8 * k -: 8]);
        if (options.padding >= 0)
            data = {data, random_bytes(options.padding)};
        else if (short_length != 0 && data.size() < 60)
            data = {data, random_bytes(60 - data.size())};
        frame.stream = data;
        frame.label = $sformatf("SA %0d, n %0d", options.sa, options.secure_length);
        if (!options.with_sci)
            frame.label = {frame.label, ", no SCI"};
        if (!options.encrypt)
            frame.label = {frame.label, ", integrity only"};
        return frame;
    endfunction

    function automatic frame_item make_untagged(bit uplink, int length);
        frame_item frame = new;
        frame.uplink = uplink;
        frame.stream = random_bytes(length);
        if (length > 13) begin
            frame.stream[12] = 8'h08;
            frame.stream[13] = 8'h00;
        end
        frame.label = $sformatf("untagged, %0d bytes", length);
        return frame;
    endfunction

    function automatic void flip_bit(frame_item frame, int index, int bit_number = 0);
        frame.stream[index] = frame.stream[index] ^ (8'h01 << bit_number);
    endfunction

    // RESETS
    function automatic void core_reset_assert();
        core_assert_time = $realtime;
        core_assert_ring_cycle = ring_cycle;
        core_rst_n = 1'b0;
        flush_stream();
        flush_sink();
        model.clear_tables();
    endfunction

    function automatic void core_reset_release();
        core_release_ring_cycle = ring_cycle;
        core_rst_n = 1'b1;
        core_release_cycle = core_cycle;
        ready_seen = 1'b0;
    endfunction

    function automatic void ring_reset_assert();
        ring_assert_time = $realtime;
        ring_rst_n = 1'b0;
        flush_ring();
    endfunction

    function automatic void ring_reset_release();
        ring_rst_n = 1'b1;
    endfunction

    // MEMORY BIST STATE
    bit bist_active = 1'b0;
    bit bist_holds_ready = 1'b0;

    // PROGRAM
    // The timed steps live in a class because Verilator copies a module task into every caller.
    class bench_program;

        task automatic wait_input_idle(int timeout_cycles = 200000);
            longint start = core_cycle;
            while (tx_queue.size() > 0 || tx_frame != null) begin
                @(negedge core_step);
                if (core_cycle - start > timeout_cycles)
                    fail($sformatf("input stalled: %0d frames still to send", tx_queue.size() + (tx_frame != null)));
            end
        endtask

        // With nothing in flight, and neither the clear nor BIST running, the ingress must be ready.
        task automatic wait_drained(int timeout_cycles = 200000);
            longint start = core_cycle;
            while (tx_queue.size() > 0 || tx_frame != null || rx_frames.size() > 0) begin
                @(negedge core_step);
                if (core_cycle - start > timeout_cycles)
                    fail($sformatf("traffic did not drain: %0d frames to send, %0d expected at the output, next is frame %0d",
                        tx_queue.size() + (tx_frame != null), rx_frames.size(), rx_frames.size() > 0 ? rx_frames[0].id : -1));
            end
            wait_core_cycles(4);
            if (core_rst_n && ready_seen && !bist_active && s_axis_tready !== 1'b1)
                fail("s_axis_tready is low with no frame in flight");
        endtask

        task automatic wait_core_cycles(int cycles);
            repeat (cycles) @(negedge core_step);
        endtask

        task automatic wait_ring_cycles(int cycles);
            repeat (cycles) @(negedge ring_step);
        endtask

        task automatic wait_request(ring_request request, int timeout_cycles = 400);
            longint start = ring_cycle;
            while (!request.done) begin
                @(negedge ring_step);
                if (ring_cycle - start > timeout_cycles)
                    fail($sformatf("no response to the ring %s of %h (tag %h) within %0d ring cycles",
                        request.write ? "write" : "read", request.address, request.tag, timeout_cycles));
            end
        endtask

        task automatic ring_access(bit write, logic [31:0] address, logic [63:0] data, output logic [3:0] status,
                                   output logic [63:0] read_data, input int timeout_cycles = 400);
            ring_request request = start_request(write, address, data);
            wait_request(request, timeout_cycles);
            status = request.status;
            read_data = request.read_data;
        endtask

        task automatic wait_forwarded(int timeout_cycles = 200);
            longint start = ring_cycle;
            while (forward_queue.size() > 0 || ring_tx.size() > 0) begin
                @(negedge ring_step);
                if (ring_cycle - start > timeout_cycles)
                    fail($sformatf("%0d forwarded packets did not come back", forward_queue.size()));
            end
            wait_ring_cycles(20);
        endtask

        task automatic reg_write(logic [31:0] address, logic [63:0] data, logic [3:0] expected = STATUS_OK,
                                 int timeout_cycles = 400);
            logic [3:0] status;
            logic [63:0] unused;
            ring_access(1'b1, address, data, status, unused, timeout_cycles);
            if (status !== expected)
                fail($sformatf("ring write of %h to %h answered %s, expected %s", data, address, status_name(status), status_name(expected)));
        endtask

        task automatic reg_read(logic [31:0] address, output logic [63:0] data, input logic [3:0] expected = STATUS_OK,
                                input int timeout_cycles = 400);
            logic [3:0] status;
            ring_access(1'b0, address, '0, status, data, timeout_cycles);
            if (status !== expected)
                fail($sformatf("ring read of %h answered %s, expected %s", address, status_name(status), status_name(expected)));
        endtask

        task automatic reg_expect(logic [31:0] address, logic [63:0] expected, string what = "");
            logic [63:0] data;
            reg_read(address, data);
            if (data !== expected)
                fail($sformatf("ring read of %h %s returned %h, expected %h", address, what, data, expected));
        endtask

        // A write whose status and effect follow from the reference state.
        task automatic host_write(logic [31:0] address, logic [63:0] data);
            logic [3:0] expected = predict_write(address, data);
            reg_write(address, data, expected);
            if (expected == STATUS_OK)
                apply_write(address, data);
        endtask

        task automatic host_check(logic [31:0] address);
            logic [63:0] expected_data;
            logic [63:0] data;
            logic [3:0] expected = predict_read(address, expected_data);
            reg_read(address, data, expected);
            if (expected == STATUS_OK && data !== expected_data)
                fail($sformatf("ring read of %h returned %h, expected %h", address, data, expected_data));
        endtask

        task automatic read_status(output logic [63:0] status);
            reg_read(ADDR_STATUS, status);
        endtask

        task automatic configure_sc(int sc, logic [63:0] sci, bit uplink, bit aes256, bit replay_protect,
                                    logic [31:0] window, bit valid = 1'b1);
            host_write(ADDR_SC_TABLE + 32'(4 * sc), sci);
            host_write(ADDR_SC_TABLE + 32'(4 * sc + 1), {window, 28'h0, replay_protect, aes256, uplink, valid});
        endtask

        task automatic write_keys(int sa, logic [255:0] key);
            bit aes256 = model.aes256(sa / 2);
            round_keys_t keys = expand_key(key, aes256);
            block_t hash_key = aes_encrypt('0, keys, aes256);
            for (int r = 0; r <= (aes256 ? 14 : 10); r++) begin
                host_write(round_key_address(sa, r, 0), keys[r][127:64]);
                host_write(round_key_address(sa, r, 1), keys[r][63:0]);
            end
            host_write(ADDR_HASH_KEYS + 32'(2 * sa), hash_key[127:64]);
            host_write(ADDR_HASH_KEYS + 32'(2 * sa + 1), hash_key[63:0]);
        endtask

        task automatic enable_sa(int sc, int slot, logic [1:0] an, logic [32:0] next_pn = 33'd1);
            host_write(ADDR_PN_STATE + 32'(2 * sc + slot), {31'h0, next_pn});
            host_write(ADDR_SC_TABLE + 32'(4 * sc + 2 + slot), {61'h0, an, 1'b1});
        endtask

        task automatic install_sa(int sc, int slot, logic [1:0] an, logic [255:0] key, logic [32:0] next_pn = 33'd1);
            write_keys(2 * sc + slot, key);
            enable_sa(sc, slot, an, next_pn);
        endtask

        task automatic retire_sa(int sc, int slot, int timeout_cycles = 4000);
            logic [2:0] word = model.sc_table[sc][2 + slot][2:0];
            reg_write(ADDR_SC_TABLE + 32'(4 * sc + 2 + slot), {61'h0, word[2:1], 1'b0}, STATUS_OK, timeout_cycles);
            apply_write(ADDR_SC_TABLE + 32'(4 * sc + 2 + slot), {61'h0, word[2:1], 1'b0});
        endtask

        // COUNTERS
        task automatic check_sc_counters(int sc);
            for (int c = 0; c < 6; c++)
                host_check(ADDR_SC_COUNTERS + 32'(16 * sc + c));
        endtask

        task automatic check_sa_counters(int sa);
            for (int c = 0; c < 4; c++)
                host_check(ADDR_SA_COUNTERS + 32'(8 * sa + c));
            host_check(ADDR_PN_STATE + 32'(sa));
        endtask

        task automatic check_uplink_counters();
            for (int u = 0; u < 6; u++)
                host_check(ADDR_UPLINK_COUNTERS + 32'(u));
        endtask

        task automatic core_reset_pulse(real length_ns = RESET_NS);
            core_reset_assert();
            #(length_ns);
            core_reset_release();
        endtask

        task automatic ring_reset_pulse(real length_ns = RESET_NS);
            ring_reset_assert();
            #(length_ns);
            ring_reset_release();
        endtask

        task automatic both_reset_pulse(real length_ns = RESET_NS);
            core_reset_assert();
            ring_reset_assert();
            #(length_ns);
            core_reset_release();
            ring_reset_release();
        endtask

        task automatic wait_ready(int timeout_cycles = READY_RISE_CYCLES + 20);
            longint start = core_cycle;
            while (s_axis_tready !== 1'b1) begin
                @(negedge core_step);
                if (core_cycle - start > timeout_cycles)
                    fail("s_axis_tready did not rise");
            end
        endtask

        // Ring requests are accepted from the third ring_clk edge after the release.
        task automatic wait_ring_awake();
            @(posedge ring_step);
            @(posedge ring_step);
            #1;
        endtask

        // KNOWN ANSWERS
        `include "macsec_known_answers.svh"

        // TESTS
        `include "macsec_ingress_tests.svh"

    endclass

    bench_program bench = new();

    // Memory BIST holds the ingress
    always @(negedge core_step)
        if (!finished && bist_holds_ready && s_axis_tready !== 1'b0)
            fail("s_axis_tready is high while memory BIST runs");

    // RUN
    initial begin
        real watchdog_us = 4000.0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        keep_going = $test$plusargs("keep_going");
        void'($urandom(seed));

        bench.check_known_answers();

        case (test_name)
            "workload": watchdog_us = 800.0;
            "bist": watchdog_us = 12000.0;
            "bist_start": watchdog_us = 6000.0;
            "review": watchdog_us = 10000.0;
            "sci_rewrite": watchdog_us = 8000.0;
            "latency_bursts", "latency_bursts_14": watchdog_us = 40000.0;
            "latency_bursts_sweep": watchdog_us = 2000000.0;
            default: watchdog_us = 2500.0;
        endcase
        fork
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: run %s passed %0.0f us", test_name, watchdog_us));
            end
        join_none

        bench.run_test(test_name);

        if (!finished) begin
            finished = 1'b1;
            $display("frames sent %0d, received %0d, core cycles %0d", frames_sent, frames_received, core_cycle);
            if (latency_misses > 0)
                $display("%0d frames over the latency limit", latency_misses);
            if (error_count == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
