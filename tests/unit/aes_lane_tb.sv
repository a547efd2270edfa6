`timescale 1ns/1ps

module aes_lane_tb;

    // CLOCK AND RESET
    real period_ns = 8.51;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // DEVICE UNDER TEST
    logic         job_valid = 1'b0;
    logic         job_ready;
    logic [4:0]   job_sa = 5'd0;
    logic         job_aes256 = 1'b0;
    logic [95:0]  job_iv = 96'd0;
    logic [31:0]  job_counter = 32'd0;
    logic         ks_valid;
    logic         ks_ready = 1'b0;
    logic [127:0] ks_data;
    logic         key_wr = 1'b0;
    logic [9:0]   key_wr_addr = 10'd0;
    logic [63:0]  key_wr_data = 64'd0;
    logic         key_done;
    logic         rk_hi_ren;
    logic         rk_hi_wen;
    logic         rk_lo_ren;
    logic         rk_lo_wen;
    logic [8:0]   rk_addr;
    logic [63:0]  rk_din;
    logic [63:0]  rk_hi_dout;
    logic [63:0]  rk_lo_dout;
    logic         busy;

    aes_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_sa(job_sa),
        .job_aes256(job_aes256),
        .job_iv(job_iv),
        .job_counter(job_counter),
        .ks_valid(ks_valid),
        .ks_ready(ks_ready),
        .ks_data(ks_data),
        .key_wr(key_wr),
        .key_wr_addr(key_wr_addr),
        .key_wr_data(key_wr_data),
        .key_done(key_done),
        .rk_hi_ren(rk_hi_ren),
        .rk_hi_wen(rk_hi_wen),
        .rk_lo_ren(rk_lo_ren),
        .rk_lo_wen(rk_lo_wen),
        .rk_addr(rk_addr),
        .rk_din(rk_din),
        .rk_hi_dout(rk_hi_dout),
        .rk_lo_dout(rk_lo_dout),
        .busy(busy)
    );

    // The macros run on the ungated clock, as at the top level.
    sram_512x64 u_rk_hi (
        .clk(clk),
        .ren(rk_hi_ren),
        .wen(rk_hi_wen),
        .addr(rk_addr),
        .din(rk_din),
        .dout(rk_hi_dout),
        .bist_en(1'b0),
        .bist_ren(1'b0),
        .bist_wen(1'b0),
        .bist_addr(9'd0),
        .bist_din(64'd0)
    );

    sram_512x64 u_rk_lo (
        .clk(clk),
        .ren(rk_lo_ren),
        .wen(rk_lo_wen),
        .addr(rk_addr),
        .din(rk_din),
        .dout(rk_lo_dout),
        .bist_en(1'b0),
        .bist_ren(1'b0),
        .bist_wen(1'b0),
        .bist_addr(9'd0),
        .bist_din(64'd0)
    );

    logic [7:0] sbox_in = 8'd0;
    logic [7:0] sbox_out;

    aes_sbox u_sbox_check (
        .data_in(sbox_in),
        .data_out(sbox_out)
    );

    // REFERENCE MODEL
    logic [7:0] sbox_table [256];

    function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
        logic [7:0] product = 8'd0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index])
                product ^= a;
            a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
        end
        return product;
    endfunction

    function automatic logic [7:0] rotate_byte(logic [7:0] value, int amount);
        return (value << amount) | (value >> (8 - amount));
    endfunction

    // Inverse as x^254, then the affine map.
    task automatic build_sbox_table();
        logic [7:0] inverse;
        for (int x = 0; x < 256; x++) begin
            inverse = 8'd1;
            for (int power = 0; power < 254; power++)
                inverse = gf_multiply(inverse, 8'(x));
            sbox_table[x] = inverse ^ rotate_byte(inverse, 1) ^ rotate_byte(inverse, 2)
                          ^ rotate_byte(inverse, 3) ^ rotate_byte(inverse, 4) ^ 8'h63;
        end
    endtask

    function automatic logic [7:0] get_byte(logic [127:0] block, int index);
        return block[127 - 8*index -: 8];
    endfunction

    function automatic logic [31:0] sub_word(logic [31:0] word);
        return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
    endfunction

    typedef logic [14:0][127:0] schedule_t;

    // The key sits left-aligned in 256 bits.
    function automatic schedule_t expand_key(logic [255:0] key, bit aes256);
        logic [31:0] words [60];
        logic [31:0] temp;
        logic [7:0] rcon = 8'h01;
        schedule_t schedule;
        int nk = aes256 ? 8 : 4;
        int nr = aes256 ? 14 : 10;
        for (int i = 0; i < nk; i++)
            words[i] = key[255 - 32*i -: 32];
        for (int i = nk; i < 4 * (nr + 1); i++) begin
            temp = words[i - 1];
            if (i % nk == 0) begin
                temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'd0};
                rcon = gf_multiply(rcon, 8'h02);
            end else if (nk == 8 && i % nk == 4) begin
                temp = sub_word(temp);
            end
            words[i] = words[i - nk] ^ temp;
        end
        for (int round = 0; round < 15; round++)
            schedule[round] = (round <= nr) ? {words[4*round], words[4*round+1], words[4*round+2], words[4*round+3]} : 128'd0;
        return schedule;
    endfunction

    function automatic logic [127:0] encrypt(logic [127:0] block, schedule_t schedule, bit aes256);
        logic [7:0] bytes [16];
        logic [7:0] moved [16];
        logic [127:0] state;
        int nr = aes256 ? 14 : 10;
        state = block ^ schedule[0];
        for (int round = 1; round <= nr; round++) begin
            for (int n = 0; n < 16; n++)
                bytes[n] = sbox_table[get_byte(state, n)];
            for (int n = 0; n < 16; n++)
                moved[n] = bytes[(n % 4) + 4 * (((n / 4) + (n % 4)) % 4)];
            if (round != nr) begin
                for (int column = 0; column < 4; column++) begin
                    logic [7:0] a [4];
                    for (int row = 0; row < 4; row++)
                        a[row] = moved[4*column + row];
                    for (int row = 0; row < 4; row++)
                        bytes[4*column + row] = gf_multiply(a[row], 8'h02) ^ gf_multiply(a[(row+1)%4], 8'h03)
                                              ^ a[(row+2)%4] ^ a[(row+3)%4];
                end
            end else begin
                bytes = moved;
            end
            for (int n = 0; n < 16; n++)
                state[127 - 8*n -: 8] = bytes[n];
            state ^= schedule[round];
        end
        return state;
    endfunction

    // CHECKING
    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $display("FAIL");
            $finish;
        end
    endtask

    // What the bench wrote into the two macros, and each SA's cipher.
    schedule_t key_model [32];
    bit sa_aes256 [32];
    int sa_in_flight [32];

    typedef struct {
        logic [127:0] expected;
        int sa;
        longint accepted;
    } result_t;

    result_t pending_results [$];
    longint pop_cycles [$];
    longint last_latency = 0;

    // KEYSTREAM MONITOR
    logic [127:0] held_data;
    bit held_check = 1'b0;
    bit was_valid = 1'b0;      // the word at the head was there in the cycle before

    always @(posedge clk) begin
        if (rst_n && held_check && !(ks_valid && ks_data == held_data))
            fail("keystream word changed while it waited for ks_ready");
        held_check <= rst_n && ks_valid && !ks_ready;
        held_data <= ks_data;
        if (rst_n && ks_valid && !was_valid && pending_results.size() != 0)
            last_latency = cycle - pending_results[0].accepted - 1;
        was_valid <= ks_valid && !ks_ready;
        if (rst_n && ks_valid && ks_ready) begin
            if (pending_results.size() == 0) begin
                fail("keystream word with no job");
            end else begin
                result_t result;
                result = pending_results.pop_front();
                if (ks_data !== result.expected)
                    fail($sformatf("SA %0d keystream %h, expected %h", result.sa, ks_data, result.expected));
                sa_in_flight[result.sa]--;
                pop_cycles.push_back(cycle);
            end
        end
    end

    // MACRO PIN MONITOR
    // A held host write reaches the pins exactly once, with its own address and data, and key_done
    // follows it. The wait counts the cycles from the first edge that sees key_wr to the write.
    bit request_open = 1'b0;
    int request_writes = 0;
    longint request_edge = 0;
    logic [9:0] request_address;
    logic [63:0] request_data;
    longint write_wait = 0;
    longint longest_wait = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_open = 1'b0;
        end else begin
            if (rk_hi_wen || rk_lo_wen) begin
                if (!request_open)
                    fail("macro write with no host write held");
                else if ({rk_hi_wen, rk_lo_wen} !== (request_address[0] ? 2'b01 : 2'b10)
                         || rk_addr !== request_address[9:1] || rk_din !== request_data)
                    fail("macro write differs from the host write");
                request_writes++;
                write_wait = cycle - request_edge - 1;
                if (write_wait > longest_wait)
                    longest_wait = write_wait;
            end
            if (request_open && key_done && request_writes != 1)
                fail($sformatf("key_done with %0d macro writes for the host write", request_writes));
            if (request_open && !key_wr) begin
                if (request_writes != 1)
                    fail($sformatf("host write ended with %0d macro writes", request_writes));
                request_open = 1'b0;
            end else if (!request_open && key_wr) begin
                if (key_done)
                    fail("key_done high as a host write starts");
                request_open = 1'b1;
                request_writes = 0;
                request_edge = cycle;
                request_address = key_wr_addr;
                request_data = key_wr_data;
            end
            if ((rk_hi_wen || rk_lo_wen) && (rk_hi_ren || rk_lo_ren))
                fail("read and write in one macro cycle");
            if (rk_hi_ren !== rk_lo_ren)
                fail("the two halves read apart");
            if (rk_hi_ren && (rk_addr[3:0] > 4'd14 || sa_in_flight[rk_addr[8:4]] == 0))
                fail($sformatf("read of %h, which no job needs", rk_addr));
        end
    end

    // BUSY MONITOR
    int quiet = 0;

    // The lane raises job_ready at the first edge after the reset's release, so quiet cycles count from
    // there.
    always @(posedge clk) begin
        if (!rst_n)
            quiet <= 0;
        else if (!job_valid && !key_wr && pending_results.size() == 0)
            quiet <= quiet + 1;
        else
            quiet <= 0;
    end

    always @(negedge clk) begin
        if (rst_n && pending_results.size() != 0 && !busy)
            fail("busy low with a job in the lane");
        if (rst_n && quiet >= 2 && busy)
            fail("busy high in an idle lane");
        if (rst_n && quiet >= 2 && !job_ready)
            fail("job_ready low in an idle lane");
    end

    // DRIVERS
    // Processes that wait on the clock drive the lane 1 ns after the edge. Verilator applies their
    // nonblocking updates before the gated clock of the lane rises in the same time step.
    int ready_percent = 100;
    int write_percent = 0;
    longint write_at = -1;
    int write_target = 0;
    int write_round = 0;
    bit writer_active = 1'b0;
    bit writer_retry = 1'b0;
    int writer_sa = -1;                 // SA of the write held or still to be sent again
    logic [9:0] writer_address;
    logic [63:0] writer_data;

    always @(posedge clk) begin
        ks_ready <= ($urandom_range(99) < ready_percent);
    end

    task automatic write_key_word(int sa, int round, int half, logic [63:0] data);
        if (sa_in_flight[sa] != 0)
            fail($sformatf("bench error: key write to SA %0d with a job in flight", sa));
        if (half == 0)
            key_model[sa][round][127:64] = data;
        else
            key_model[sa][round][63:0] = data;
        key_wr <= #1 1'b1;
        key_wr_addr <= #1 {5'(sa), 4'(round), 1'(half)};
        key_wr_data <= #1 data;
        do
            @(posedge clk);
        while (!key_done);
        key_wr <= #1 1'b0;
        @(posedge clk);
    endtask

    task automatic load_sa(int sa, logic [255:0] key, bit aes256);
        load_schedule(sa, expand_key(key, aes256), aes256);
    endtask

    task automatic load_schedule(int sa, schedule_t schedule, bit aes256);
        sa_aes256[sa] = aes256;
        for (int round = 0; round <= (aes256 ? 14 : 10); round++) begin
            write_key_word(sa, round, 0, schedule[round][127:64]);
            write_key_word(sa, round, 1, schedule[round][63:0]);
        end
    endtask

    task automatic load_random_sa(int sa);
        load_sa(sa, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, $urandom_range(1));
    endtask

    // Presents a job and waits for its handshake. The expected word is taken from the bench's copy
    // of the macros at that edge.
    task automatic send_job(int sa, logic [127:0] block, logic [127:0] answer = 128'd0, bit fixed_answer = 1'b0);
        result_t result;
        // As at the top level, a job of an SA comes only after the host writes to its keys have ended.
        while (writer_sa == sa || (write_at >= cycle && write_target == sa))
            @(posedge clk);
        job_valid <= #1 1'b1;
        job_sa <= #1 5'(sa);
        job_aes256 <= #1 sa_aes256[sa];
        job_iv <= #1 block[127:32];
        job_counter <= #1 block[31:0];
        do
            @(posedge clk);
        while (!job_ready);
        result.expected = fixed_answer ? answer : encrypt(block, key_model[sa], sa_aes256[sa]);
        result.sa = sa;
        result.accepted = cycle;
        pending_results.push_back(result);
        sa_in_flight[sa]++;
        job_valid <= #1 1'b0;
    endtask

    function automatic logic [127:0] random_block();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    task automatic wait_idle();
        int guard = 0;
        while (pending_results.size() != 0 && guard < 100000) begin
            @(posedge clk);
            guard++;
        end
        if (guard >= 100000)
            fail("lane never finished");
        repeat (3) @(posedge clk);
    endtask

    task automatic core_reset(int cycles);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        pending_results.delete();
        for (int sa = 0; sa < 32; sa++)
            sa_in_flight[sa] = 0;
        repeat (cycles) @(posedge clk);
        #(period_ns / 4.0);
        if (ks_valid || busy || job_ready)
            fail("ks_valid, busy or job_ready high in reset");
        rst_n = 1'b1;
    endtask

    // FIXTURES
    typedef struct {
        string name;
        logic [255:0] key;
        bit aes256;
        logic [127:0] plaintext;
        logic [127:0] ciphertext;
        logic [127:0] round_keys [15];
        int round_key_count;
    } known_answer_t;

    known_answer_t known_answers [$];

    task automatic read_fixtures(string path);
        int file;
        string line;
        string value;
        known_answer_t entry;
        bit open_entry = 1'b0;
        int round;
        logic [255:0] number;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail({"cannot open ", path});
            return;
        end
        while ($fgets(line, file) > 0) begin
            int equals = -1;
            string name;
            while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r"))
                line = line.substr(0, line.len() - 2);
            if (line.len() == 0 || line[0] == "#")
                continue;
            for (int index = line.len() - 1; index >= 0; index--)
                if (line[index] == "=")
                    equals = index;
            if (equals < 1 || equals == line.len() - 1) begin
                fail({"unread fixture line: ", line});
                continue;
            end
            name = line.substr(0, equals - 1);
            value = line.substr(equals + 1, line.len() - 1);
            number = '0;
            if (name != "case")
                void'($sscanf(value, "%h", number));
            if (name == "case") begin
                if (open_entry)
                    known_answers.push_back(entry);
                entry.key = '0;
                entry.aes256 = 1'b0;
                entry.plaintext = '0;
                entry.ciphertext = '0;
                entry.round_key_count = 0;
                entry.name = value;
                open_entry = 1'b1;
            end else if (name == "key") begin
                entry.aes256 = (value.len() == 64);
                entry.key = entry.aes256 ? number : {number[127:0], 128'd0};
                if (value.len() != 32 && value.len() != 64)
                    fail({"key of odd length in ", entry.name});
            end else if (name == "plaintext") begin
                entry.plaintext = number[127:0];
            end else if (name == "ciphertext") begin
                entry.ciphertext = number[127:0];
            end else if (name.len() > 10 && name.substr(0, 9) == "round_key_") begin
                round = name.substr(10, name.len() - 1).atoi();
                if (round >= 0 && round < 15) begin
                    entry.round_keys[round] = number[127:0];
                    entry.round_key_count++;
                end else begin
                    fail({"unread fixture line: ", line});
                end
            end else begin
                fail({"unread fixture line: ", line});
            end
        end
        if (open_entry)
            known_answers.push_back(entry);
        $fclose(file);
    endtask

    // SEQUENCES
    // Back-to-back jobs on the given SAs in turn, keystream always taken. Returns the largest and
    // smallest distance between results after the first.
    task automatic measure_pace(int sas [$], int jobs, output longint longest, output longint shortest);
        int first_pop;
        ready_percent = 100;
        first_pop = pop_cycles.size();
        for (int job = 0; job < jobs; job++)
            send_job(sas[job % sas.size()], random_block());
        wait_idle();
        longest = 0;
        shortest = 1000;
        for (int index = first_pop + 2; index < pop_cycles.size(); index++) begin
            longint distance = pop_cycles[index] - pop_cycles[index - 1];
            if (distance > longest)
                longest = distance;
            if (distance < shortest)
                shortest = distance;
        end
    endtask

    // BACKGROUND WRITES AND RESETS
    // Host writes from here go out on the falling edge, so that a write can be placed in any cycle
    // relative to a handshake without racing the processes on the rising edge.
    longint reset_at = -1;
    int reset_length = 4;
    int scheduled_writes = 0;
    int resets = 0;

    initial begin
        forever begin
            @(negedge clk);
            if (writer_active) begin
                // A core reset ends the request, so the host sends it again.
                if (!rst_n) begin
                    key_wr <= #1 1'b0;
                    writer_active = 1'b0;
                    writer_retry = 1'b1;
                end else if (key_done) begin
                    key_wr <= #1 1'b0;
                    writer_active = 1'b0;
                    writer_sa = -1;
                end
            end else if (rst_n && !key_done && writer_retry) begin
                key_wr <= #1 1'b1;
                key_wr_addr <= #1 writer_address;
                key_wr_data <= #1 writer_data;
                writer_active = 1'b1;
                writer_retry = 1'b0;
            end else if (rst_n && !key_done && (cycle == write_at || (write_percent > 0 && $urandom_range(99) < write_percent))) begin
                int target;
                int round;
                int half;
                logic [63:0] data;
                target = (cycle == write_at) ? write_target : $urandom_range(31);
                round = (cycle == write_at) ? write_round : $urandom_range(14);
                half = $urandom_range(1);
                data = {$urandom, $urandom};
                // Random writes skip an SA that has a job in the lane or on offer.
                if (cycle == write_at || (sa_in_flight[target] == 0 && !(job_valid && job_sa == 5'(target)))) begin
                    if (sa_in_flight[target] != 0)
                        fail($sformatf("bench error: key write to SA %0d with a job in flight", target));
                    if (half == 0)
                        key_model[target][round][127:64] = data;
                    else
                        key_model[target][round][63:0] = data;
                    writer_address = {5'(target), 4'(round), 1'(half)};
                    writer_data = data;
                    key_wr <= #1 1'b1;
                    key_wr_addr <= #1 writer_address;
                    key_wr_data <= #1 writer_data;
                    writer_active = 1'b1;
                    writer_sa = target;
                    if (cycle == write_at)
                        scheduled_writes++;
                end
            end
        end
    end

    // Jobs taken before the reset are lost, so their results are dropped with it.
    initial begin
        forever begin
            @(negedge clk);
            if (cycle == reset_at) begin
                resets++;
                rst_n = 1'b0;
                pending_results.delete();
                for (int sa = 0; sa < 32; sa++)
                    sa_in_flight[sa] = 0;
                repeat (reset_length) @(posedge clk);
                #1;
                if (ks_valid || busy || job_ready)
                    fail("ks_valid, busy or job_ready high in reset");
                @(negedge clk);
                rst_n = 1'b1;
            end
        end
    end

    // Three jobs back to back with one host write to another SA in the given cycle after the first
    // job is taken. Returns the cycles from that edge to the last result.
    task automatic write_during_blocks(int first_sa, int second_sa, int other_sa, int offset, bit do_write,
                                       output longint span);
        longint start;
        ready_percent = 100;
        send_job(first_sa, random_block());
        start = cycle;
        if (do_write) begin
            write_at = cycle + 1 + offset;
            write_target = other_sa;
            write_round = $urandom_range(14);
        end
        send_job(second_sa, random_block());
        send_job(first_sa, random_block());
        wait_idle();
        while (do_write && (cycle <= write_at || writer_sa >= 0))
            @(posedge clk);
        write_at = -1;
        span = pop_cycles[pop_cycles.size() - 1] - start;
    endtask

    // Back-to-back blocks of one SA, so that the lane reads in every cycle, with one host write to
    // another SA 40 cycles after the first job is taken. Returns the cycles from that edge to the last
    // result.
    task automatic write_against_stream(int sa, int other_sa, int jobs, bit do_write, output longint span);
        longint start;
        ready_percent = 100;
        send_job(sa, random_block());
        start = cycle;
        if (do_write) begin
            write_at = cycle + 40;
            write_target = other_sa;
            write_round = $urandom_range(14);
        end
        for (int job = 1; job < jobs; job++)
            send_job(sa, random_block());
        wait_idle();
        while (do_write && (cycle <= write_at || writer_sa >= 0))
            @(posedge clk);
        write_at = -1;
        span = pop_cycles[pop_cycles.size() - 1] - start;
    endtask

    task automatic random_traffic(int jobs, int percent, int gap_percent);
        int sas [4];
        for (int index = 0; index < 4; index++)
            sas[index] = 8 + $urandom_range(23);
        write_percent = percent;
        for (int job = 0; job < jobs; job++) begin
            while ($urandom_range(99) < gap_percent)
                @(posedge clk);
            send_job(sas[$urandom_range(3)], random_block());
        end
        wait_idle();
        write_percent = 0;
        repeat (2) @(posedge clk);
    endtask

    // MAIN
    initial begin
        string fixture_path = "tests/fixtures/aes_fips197.txt";
        longint longest;
        longint shortest;
        longint span;
        longint baseline;
        longint worst_extra;
        int sas [$];

        void'($value$plusargs("fixture=%s", fixture_path));
        build_sbox_table();

        // S-box circuit against the reference table
        for (int x = 0; x < 256; x++) begin
            sbox_in = 8'(x);
            #1;
            if (sbox_out !== sbox_table[x])
                fail($sformatf("S-box of %h is %h, expected %h", x, sbox_out, sbox_table[x]));
        end

        // Reference model against the standard's examples
        read_fixtures(fixture_path);
        if (known_answers.size() < 2)
            fail("fewer than two known-answer cases");
        foreach (known_answers[index]) begin
            schedule_t schedule;
            schedule = expand_key(known_answers[index].key, known_answers[index].aes256);
            for (int round = 0; round < known_answers[index].round_key_count; round++)
                if (schedule[round] !== known_answers[index].round_keys[round])
                    fail($sformatf("%s: reference round key %0d is %h, fixture %h", known_answers[index].name, round, schedule[round], known_answers[index].round_keys[round]));
            if (known_answers[index].round_key_count != (known_answers[index].aes256 ? 15 : 11))
                fail({known_answers[index].name, ": round keys missing in the fixture"});
            if (encrypt(known_answers[index].plaintext, schedule, known_answers[index].aes256) !== known_answers[index].ciphertext)
                fail($sformatf("%s: reference cipher gives %h", known_answers[index].name,
                               encrypt(known_answers[index].plaintext, schedule, known_answers[index].aes256)));
        end

        // Reset
        repeat (5) @(posedge clk);
        if (ks_valid || busy || job_ready)
            fail("outputs not idle in reset");
        #(period_ns / 4.0);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        // Known answers through the lane, with the standard's own round keys and ciphertext
        foreach (known_answers[index]) begin
            schedule_t schedule;
            for (int round = 0; round < 15; round++)
                schedule[round] = known_answers[index].round_keys[round];
            load_schedule(index, schedule, known_answers[index].aes256);
        end
        foreach (known_answers[index]) begin
            send_job(index, known_answers[index].plaintext, known_answers[index].ciphertext, 1'b1);
            wait_idle();
            $display("%s: latency %0d cycles from the accepting edge to ks_valid", known_answers[index].name, last_latency);
        end
        foreach (known_answers[index])
            send_job(index, known_answers[index].plaintext, known_answers[index].ciphertext, 1'b1);
        wait_idle();

        // Random keys in every other SA
        for (int sa = known_answers.size(); sa < 32; sa++)
            load_random_sa(sa);

        // Pace of back-to-back blocks
        load_sa(2, {$urandom, $urandom, $urandom, $urandom, 128'd0}, 1'b0);
        load_sa(3, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b1);
        load_sa(4, {$urandom, $urandom, $urandom, $urandom, 128'd0}, 1'b0);
        load_sa(5, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b1);

        sas = {2};
        measure_pace(sas, 12, longest, shortest);
        $display("AES-128, one SA: %0d to %0d cycles per block", shortest, longest);
        if (longest != 10 || shortest != 10)
            fail("AES-128 blocks of one SA are not 10 cycles apart");
        sas = {3};
        measure_pace(sas, 12, longest, shortest);
        $display("AES-256, one SA: %0d to %0d cycles per block", shortest, longest);
        if (longest != 14 || shortest != 14)
            fail("AES-256 blocks of one SA are not 14 cycles apart");
        sas = {2, 4};
        measure_pace(sas, 12, longest, shortest);
        $display("AES-128, SA change at every block: %0d to %0d cycles per block", shortest, longest);
        if (longest != 11 || shortest != 11)
            fail("AES-128 blocks with an SA change are not 11 cycles apart");
        sas = {3, 5};
        measure_pace(sas, 12, longest, shortest);
        $display("AES-256, SA change at every block: %0d to %0d cycles per block", shortest, longest);
        if (longest != 15 || shortest != 15)
            fail("AES-256 blocks with an SA change are not 15 cycles apart");
        for (int pattern = 0; pattern < 4; pattern++) begin
            int sa;
            string key0;
            sa = (pattern < 2) ? 4 : 5;
            key0 = "held";
            if (pattern % 2 == 0)
                key0 = "loaded";
            send_job(sa, random_block());
            wait_idle();
            $display("AES-%0d, K0 %s: %0d cycles from the accepting edge to ks_valid", sa_aes256[sa] ? 256 : 128,
                     key0, last_latency);
            if (last_latency != (sa_aes256[sa] ? 16 : 12) + ((pattern % 2 == 0) ? 1 : 0))
                fail("latency differs from the design's");
        end

        // Host writes in every cycle position of a block, with and without an SA change
        worst_extra = 0;
        longest_wait = 0;
        for (int pattern = 0; pattern < 4; pattern++) begin
            int first_sa;
            int second_sa;
            first_sa = (pattern < 2) ? 2 : 3;
            second_sa = (pattern % 2 == 0) ? first_sa : first_sa + 2;
            write_during_blocks(first_sa, second_sa, 20, 0, 1'b0, baseline);
            write_during_blocks(first_sa, second_sa, 20, 0, 1'b0, baseline);
            for (int offset = 0; offset < 48; offset++) begin
                int writes_before;
                writes_before = scheduled_writes;
                write_during_blocks(first_sa, second_sa, 20 + offset % 10, offset, 1'b1, span);
                if (scheduled_writes != writes_before + 1)
                    fail($sformatf("no host write at offset %0d", offset));
                if (span - baseline > worst_extra)
                    worst_extra = span - baseline;
                if (span - baseline > 0)
                    fail($sformatf("a host write at offset %0d cost %0d cycles", offset, span - baseline));
            end
        end
        $display("host write during blocks: at most %0d extra cycles, longest wait %0d cycles", worst_extra, longest_wait);
        if (longest_wait == 0)
            fail("no host write met a key read");

        // A host write against back-to-back blocks waits 1,024 cycles and then takes one
        write_against_stream(3, 20, 100, 1'b0, baseline);
        longest_wait = 0;
        write_against_stream(3, 21, 100, 1'b1, span);
        $display("host write against back-to-back blocks: %0d extra cycles, wait %0d cycles", span - baseline, longest_wait);
        if (span - baseline != 1)
            fail($sformatf("a host write against back-to-back blocks cost %0d cycles", span - baseline));
        if (longest_wait != 1024)
            fail($sformatf("a host write against back-to-back blocks waited %0d cycles", longest_wait));
        for (int sa = 20; sa < 30; sa++) begin
            send_job(sa, random_block());
            send_job(sa, random_block());
        end
        wait_idle();

        // A write to K0 of the SA whose K0 is held, around the next job of that SA
        for (int delay = 0; delay < 5; delay++) begin
            for (int half = 0; half < 2; half++) begin
                send_job(6, random_block());
                wait_idle();
                write_key_word(6, 0, half, {$urandom, $urandom});
                repeat (delay) @(posedge clk);
                send_job(6, random_block());
                wait_idle();
            end
        end
        for (int delay = 0; delay < 3; delay++) begin
            send_job(6, random_block());
            wait_idle();
            write_at = cycle + 1;
            write_target = 6;
            write_round = 0;
            repeat (delay) @(posedge clk);
            send_job(6, random_block());
            wait_idle();
            write_at = -1;
        end

        // The same while the old result still waits in the queue. Its block no longer needs a key, so
        // the bench lets the write through.
        ready_percent = 0;
        send_job(7, random_block());
        while (!ks_valid)
            @(posedge clk);
        repeat (2) @(posedge clk);
        sa_in_flight[7] = 0;
        write_key_word(7, 0, 0, {$urandom, $urandom});
        sa_in_flight[7] = 1;
        send_job(7, random_block());
        repeat (40) @(posedge clk);
        ready_percent = 100;
        wait_idle();

        // Keystream backpressure, gaps between jobs and host writes at random
        ready_percent = 50;
        random_traffic(200, 3, 20);
        ready_percent = 10;
        random_traffic(60, 5, 0);
        ready_percent = 90;
        random_traffic(200, 10, 5);
        ready_percent = 100;
        random_traffic(200, 2, 0);

        // Core reset in mid-traffic, with jobs offered in the first cycle after it
        ready_percent = 70;
        for (int trial = 0; trial < 6; trial++) begin
            reset_length = 2 + trial;
            reset_at = cycle + 20 + 7 * trial;
            random_traffic(30, 2, 0);
            reset_at = -1;
        end
        if (resets != 6)
            fail($sformatf("%0d of 6 resets in traffic", resets));
        repeat (30) @(posedge clk);
        if (ks_valid || busy)
            fail("lane not idle after reset");

        // Core reset in the cycle of a host write
        key_wr <= #1 1'b1;
        key_wr_addr <= #1 {5'd9, 4'd3, 1'b0};
        key_wr_data <= #1 {$urandom, $urandom};
        core_reset(3);
        key_wr <= #1 1'b0;
        @(posedge clk);
        write_key_word(9, 3, 0, {$urandom, $urandom});
        random_traffic(100, 3, 10);
        send_job(9, random_block());
        wait_idle();

        // Report
        $display("%0d errors", errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    // WATCHDOG
    initial begin
        #(period_ns * 400000);
        $display("ERROR: watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
