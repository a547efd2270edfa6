`timescale 1ns/1ps

module ghash_tb;

    localparam WORDS = 16384;
    localparam FRAMES = 1024;

    real   period_ns = 8.51;
    string mode = "random";
    int    seed = 1;
    int    gap = 10;
    string case_file = "tests/cases/ghash_frames.hex";

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg          in_valid = 1'b0;
    wire         in_ready;
    reg  [31:0]  in_digit0 = 32'd0;
    reg  [31:0]  in_digit1 = 32'd0;
    reg  [1:0]   in_count = 2'd0;
    reg          in_aad0 = 1'b0;
    reg          in_aad1 = 1'b0;
    reg          in_last = 1'b0;
    reg  [2:0]   in_last_bytes = 3'd0;
    reg          h_valid = 1'b0;
    wire         h_ready;
    reg  [127:0] h_data = 128'd0;
    reg  [1:0]   h_lead = 2'd0;
    wire         s_valid;
    reg          s_ready = 1'b0;
    wire [127:0] s_data;
    wire         busy;

    ghash dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_digit0(in_digit0),
        .in_digit1(in_digit1),
        .in_count(in_count),
        .in_aad0(in_aad0),
        .in_aad1(in_aad1),
        .in_last(in_last),
        .in_last_bytes(in_last_bytes),
        .h_valid(h_valid),
        .h_ready(h_ready),
        .h_data(h_data),
        .h_lead(h_lead),
        .s_valid(s_valid),
        .s_ready(s_ready),
        .s_data(s_data),
        .busy(busy)
    );

    // CASES
    logic [31:0] words [0:WORDS-1];
    int frame_total;
    int header_at [FRAMES];
    int a_length [FRAMES];
    int c_length [FRAMES];

    function automatic int digits_of(int length);
        return (length + 3) / 4;
    endfunction

    function automatic int frame_digits(int f);
        return digits_of(a_length[f]) + digits_of(c_length[f]);
    endfunction

    function automatic logic [127:0] block_at(int index);
        return {words[index], words[index + 1], words[index + 2], words[index + 3]};
    endfunction

    function automatic logic [127:0] frame_key(int f);
        return block_at(header_at[f] + 1);
    endfunction

    function automatic logic [127:0] frame_result(int f);
        return block_at(header_at[f] + 5);
    endfunction

    function automatic logic [31:0] frame_digit(int f, int n);
        return words[header_at[f] + 9 + n];
    endfunction

    function automatic bit digit_is_aad(int f, int n);
        return n < digits_of(a_length[f]);
    endfunction

    // Digit slots in the order the unit takes them: A, zeros to a block boundary when C follows,
    // C, zeros to the end of the last block.
    function automatic int a_slots(int f);
        return (c_length[f] != 0) ? 4 * ((digits_of(a_length[f]) + 3) / 4) : digits_of(a_length[f]);
    endfunction

    function automatic int slot_of(int f, int n);
        return (n < digits_of(a_length[f])) ? n : a_slots(f) + n - digits_of(a_length[f]);
    endfunction

    function automatic int frame_slots(int f);
        return 4 * ((a_slots(f) + digits_of(c_length[f]) + 3) / 4);
    endfunction

    function automatic logic [2:0] tail_bytes(int f);
        int length;
        length = (c_length[f] != 0) ? c_length[f] : a_length[f];
        return (length % 4 == 0) ? 3'd4 : 3'(length % 4);
    endfunction

    task automatic load_cases();
        int index;
        for (int i = 0; i < WORDS; i++) begin
            words[i] = 32'hffffffff;
        end
        $readmemh(case_file, words);
        index = 0;
        frame_total = 0;
        while (words[index] != 32'hffffffff) begin
            header_at[frame_total] = index;
            a_length[frame_total] = int'(words[index][31:16]);
            c_length[frame_total] = int'(words[index][15:0]);
            index += 9 + frame_digits(frame_total);
            frame_total++;
            if (index >= WORDS || frame_total >= FRAMES) begin
                $display("ghash_tb: case file %s is too large or has no end marker", case_file);
                $display("FAIL");
                $finish;
            end
        end
        if (frame_total == 0) begin
            $display("ghash_tb: no frames in %s", case_file);
            $display("FAIL");
            $finish;
        end
    endtask

    // RANDOM NUMBERS
    int unsigned random_state = 32'h1;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // CLOCK AND CYCLE COUNT
    int cycle = 0;

    initial begin
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // SCOREBOARD STATE
    int errors = 0;
    int digits_sent [FRAMES];
    int last_edge [FRAMES];
    int slots_done [FRAMES];        // edge by which the unit can have taken every slot
    int keys_taken = 0;
    int frames_started = 0;
    int results_taken = 0;
    int worst_latency = 0;
    int frames_at_limit = 0;
    int digits_total = 0;
    int refused_cycles = 0;
    int late_keys = 0;
    int lead_keys = 0;
    int last_progress = 0;
    bit done = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("ghash_tb: cycle %0d: %s", cycle, message);
        end
    endtask

    // DIGIT DRIVER
    task automatic drive_idle_inputs();
        in_valid = 1'b0;
        in_digit0 = random_word();
        in_digit1 = random_word();
        in_count = 2'(random_word());
        in_aad0 = 1'(random_word());
        in_aad1 = 1'(random_word());
        in_last = 1'(random_word());
        in_last_bytes = 3'(random_word());
    endtask

    task automatic send_frames();
        real credit;
        credit = 0.0;
        for (int f = 0; f < frame_total; f++) begin
            int n;
            n = 0;
            if (mode == "paced") begin
                repeat (gap) begin
                    drive_idle_inputs();
                    @(negedge clk);
                end
            end
            while (n < frame_digits(f)) begin
                int count;
                bit idle;
                idle = 0;
                if (mode == "paced") begin
                    credit += 1.0;
                    idle = credit < 3.76;
                end else if (mode == "random" || mode == "stall") begin
                    idle = (random_word() % 100) < 30;
                end
                if (idle) begin
                    drive_idle_inputs();
                    @(negedge clk);
                    continue;
                end
                if (mode == "paced") begin
                    credit -= 3.76;
                end

                count = (mode == "random" || mode == "stall") ? 1 + int'(random_word() % 2) : 2;
                if (frame_digits(f) - n < count) begin
                    count = frame_digits(f) - n;
                end
                in_valid = 1'b1;
                in_count = 2'(count);
                in_digit0 = frame_digit(f, n);
                in_aad0 = digit_is_aad(f, n);
                in_digit1 = (count == 2) ? frame_digit(f, n + 1) : random_word();
                in_aad1 = (count == 2) ? digit_is_aad(f, n + 1) : 1'(random_word());
                in_last = (n + count == frame_digits(f));
                in_last_bytes = in_last ? tail_bytes(f) : 3'(random_word());

                while (!in_ready) begin
                    refused_cycles++;
                    @(negedge clk);
                end
                if (in_last) begin
                    last_edge[f] = cycle + 1;
                end
                if (n == 0 || cycle + 1 + frame_slots(f) - slot_of(f, n) > slots_done[f]) begin
                    slots_done[f] = cycle + 1 + frame_slots(f) - slot_of(f, n);
                end
                @(posedge clk);
                n += count;
                digits_sent[f] = n;
                if (n == count) begin
                    frames_started++;
                end
                digits_total += count;
                @(negedge clk);
            end
        end
        drive_idle_inputs();
    endtask

    // SUBKEY DRIVER
    // In random and stall runs about half the frames present H only after some of their digits, and
    // half of those first show its leading digits the way the lookup reads them, with the other bits
    // random.
    task automatic send_keys();
        for (int f = 0; f < frame_total; f++) begin
            if ((mode == "random" || mode == "stall") && (random_word() % 2) == 0) begin
                int wanted;
                wanted = 1 + int'(random_word() % 8);
                if (wanted > frame_digits(f)) begin
                    wanted = frame_digits(f);
                end
                while (digits_sent[f] < wanted) begin
                    h_valid = 1'b0;
                    h_data = {random_word(), random_word(), random_word(), random_word()};
                    @(negedge clk);
                end
                // A lead starts once the unit has finished the frame before and taken this one's first
                // block, so that its products wait for the digits.
                if ((random_word() % 2) == 0) begin
                    while (results_taken < f || digits_sent[f] < ((frame_digits(f) < 4) ? frame_digits(f) : 4)) begin
                        h_valid = 1'b0;
                        h_data = {random_word(), random_word(), random_word(), random_word()};
                        @(negedge clk);
                    end
                    send_lead(frame_key(f));
                    lead_keys++;
                end
            end
            h_lead = 2'd0;
            h_valid = 1'b1;
            h_data = frame_key(f);
            while (!h_ready) begin
                @(negedge clk);
            end
            if (digits_sent[f] > 0) begin
                late_keys++;
            end
            @(posedge clk);
            keys_taken++;
            @(negedge clk);
            h_valid = 1'b0;
            h_data = {random_word(), random_word(), random_word(), random_word()};
        end
    endtask

    task automatic send_lead(input logic [127:0] key);
        int hold;
        hold = 1 + int'(random_word() % 4);
        for (int c = 0; c < hold + 1; c++) begin
            h_lead = (c < hold) ? 2'd1 : 2'd2;
            h_data = {key[127:96], random_word(), random_word(), random_word()};
            @(negedge clk);
        end
        hold = 1 + int'(random_word() % 2);
        for (int c = 0; c < hold; c++) begin
            h_lead = 2'd3;
            h_data = {key[127:64], random_word(), random_word()};
            @(negedge clk);
        end
    endtask

    // RESULT CHECK
    // Everything is sampled at the falling edge, where the unit's outputs are settled.
    task automatic take_results();
        bit          held = 0;
        logic [127:0] held_data = 128'd0;
        bit          seen = 0;
        int          low_left = 0;
        while (!done) begin
            @(negedge clk);

            if (held && (!s_valid || s_data != held_data)) begin
                fail("s_valid or s_data changed while s_ready was low");
            end

            if (s_valid && !seen) begin
                if (results_taken >= frame_total) begin
                    fail("result without a frame");
                end else if (mode == "paced") begin
                    int latency;
                    int limit;
                    // The unit takes one slot per cycle, padding included, and then the four digits of
                    // the length block. The zeros that pad A follow the last transfer when that transfer
                    // also starts C, which raises the limit to 12 against at most 9 for other frames.
                    latency = cycle - last_edge[results_taken];
                    limit = slots_done[results_taken] + 4 - last_edge[results_taken];
                    // Ten idle cycles before each frame let the unit finish the one before.
                    if (gap >= 10 && (latency > limit || limit > 12)) begin
                        fail($sformatf("frame %0d (A %0d bytes, C %0d bytes): s_valid %0d cycles after the last transfer, limit %0d",
                                       results_taken, a_length[results_taken], c_length[results_taken], latency, limit));
                    end
                    if (latency == limit) begin
                        frames_at_limit++;
                    end
                    if (latency > worst_latency) begin
                        worst_latency = latency;
                    end
                end
            end
            seen = s_valid;

            if (busy != (keys_taken > results_taken || frames_started > results_taken)) begin
                fail($sformatf("busy is %0d with %0d keys, %0d frames started, %0d results",
                               busy, keys_taken, frames_started, results_taken));
            end

            if (mode == "stall") begin
                if (low_left > 0) begin
                    low_left--;
                    s_ready = 1'b0;
                end else if ((random_word() % 4) == 0) begin
                    low_left = 50 + int'(random_word() % 250);
                    s_ready = 1'b0;
                end else begin
                    s_ready = 1'b1;
                end
            end else if (mode == "random") begin
                s_ready = (random_word() % 100) < 60;
            end else begin
                s_ready = 1'b1;
            end

            held = s_valid && !s_ready;
            held_data = s_data;
            if (s_valid && s_ready) begin
                if (results_taken < frame_total && s_data !== frame_result(results_taken)) begin
                    fail($sformatf("frame %0d (A %0d bytes, C %0d bytes): S %032x, expected %032x",
                                   results_taken, a_length[results_taken], c_length[results_taken],
                                   s_data, frame_result(results_taken)));
                end
                results_taken++;
                last_progress = cycle;
                seen = 0;
            end
        end
    endtask

    // RUN
    initial begin
        int first_cycle;
        int last_cycle;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("mode=%s", mode));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap=%d", gap));
        void'($value$plusargs("cases=%s", case_file));
        random_state = (seed == 0) ? 32'h1 : seed;
        load_cases();

        drive_idle_inputs();
        repeat (4) begin
            @(negedge clk);
            if (in_ready || h_ready || s_valid || busy) begin
                fail("a ready, s_valid or busy is high in reset");
            end
        end
        rst_n = 1'b1;
        @(negedge clk);
        first_cycle = cycle;
        last_progress = cycle;

        fork
            send_frames();
            send_keys();
            take_results();
        join_none

        while (results_taken < frame_total) begin
            @(negedge clk);
            if (cycle - last_progress > 5000) begin
                fail($sformatf("no result for 5000 cycles, %0d of %0d frames done",
                               results_taken, frame_total));
                break;
            end
        end
        last_cycle = cycle;
        repeat (20) begin
            @(negedge clk);
        end
        done = 1;
        @(negedge clk);

        if (s_valid || busy || !in_ready || !h_ready) begin
            fail("the unit is not idle after the last frame");
        end
        $display("ghash_tb: mode %s, %0d frames, %0d digits, %0d results, %0d cycles", mode, frame_total,
                 digits_total, results_taken, last_cycle - first_cycle);
        $display("ghash_tb: %0d cycles with in_ready low, %0d subkeys after their frame's first digit, %0d of them led by digits",
                 refused_cycles, late_keys, lead_keys);
        if (mode == "full") begin
            $display("FIGURE ghash_digits_per_cycle %0.3f", real'(digits_total) / real'(last_cycle - first_cycle));
        end
        if (mode == "paced") begin
            $display("ghash_tb: %0d frames with s_valid exactly at their limit", frames_at_limit);
            $display("FIGURE ghash_latency_cycles %0d", worst_latency);
        end
        if (results_taken != frame_total) begin
            fail("frames are missing");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
