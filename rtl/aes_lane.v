// AES counter-mode lane that encrypts one counter block at a time, one round per cycle.

module aes_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire [4:0]   job_sa,
    input  wire         job_aes256,
    input  wire [95:0]  job_iv,
    input  wire [31:0]  job_counter,

    output wire         ks_valid,
    input  wire         ks_ready,
    output wire [127:0] ks_data,

    input  wire         key_wr,
    input  wire [9:0]   key_wr_addr,
    input  wire [63:0]  key_wr_data,
    output wire         key_done,

    output wire         rk_hi_ren,
    output wire         rk_hi_wen,
    output wire         rk_lo_ren,
    output wire         rk_lo_wen,
    output wire [8:0]   rk_addr,
    output wire [63:0]  rk_din,
    input  wire [63:0]  rk_hi_dout,
    input  wire [63:0]  rk_lo_dout,

    output wire         busy
);

    // RESET END
    // The lane takes jobs from the second clock edge after the reset's release. A register of the free
    // clock holds that, so that the reset tree's delay stays off the scheduler's ready path, which it
    // had led by 1.57 ns at the slow corner while job_ready was formed from rst_n itself.
    reg out_of_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_of_reset <= 1'b0;
        end else begin
            out_of_reset <= 1'b1;
        end
    end

    // CLOCK GATE
    wire lane_clk;
    wire clock_enable;
    reg  key_written;                   // the held host write has reached this lane's macros

    // The gate also opens during reset and at the first edge after it, because the macro pin registers
    // clear on a clock edge. Out_of_reset marks the reset's end, so the reset tree stays off the
    // enable of the gate's clones. Key_written holds the gate open for the edge that clears it after
    // key_wr falls.
    assign clock_enable = busy | job_valid | key_wr | key_written | ~out_of_reset;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
    );

    // DECLARATIONS
    reg  [9:0]  key_wait;               // cycles the host write has waited for a free macro cycle
    reg         key_overdue;            // the host write takes the next cycle
    reg         pending_valid;          // accepted job, not yet whitened
    reg         pending_started;        // its key reads have begun
    reg  [4:0]  pending_sa;
    reg         pending_aes256;
    reg [127:0] pending_block;

    reg         read_busy;
    reg  [4:0]  read_sa;
    reg         read_aes256;
    reg  [3:0]  read_round;             // next round key to read
    reg         held_valid;             // whitening key register holds, or is loading, K0 of held_sa
    reg  [4:0]  held_sa;
    reg  [1:0]  jobs_in_flight;         // started and not yet taken from the keystream queue

    reg         macro_read;
    reg         macro_write_hi;
    reg         macro_write_lo;
    reg  [8:0]  read_address;
    reg  [8:0]  write_address;
    reg  [63:0] macro_data;

    reg         issued_key0;
    reg         issued_whiten;
    reg         issued_last;
    reg         reading_valid;
    reg         reading_key0;
    reg         reading_whiten;
    reg         reading_last;
    reg         loaded_valid;
    reg         loaded_key0;
    reg         loaded_last;

    reg  [63:0] round_key_hi;
    reg  [63:0] round_key_lo;
    reg  [127:0] whitening_key;
    reg  [127:0] state;

    reg         head_valid;
    reg  [127:0] head_data;
    reg         tail_valid;
    reg  [127:0] tail_data;

    // JOB INPUT
    assign job_ready = out_of_reset & ~pending_valid;

    wire accept = job_valid & job_ready;

    // READ SEQUENCE
    // A job can start its reads in the cycle it is taken, to save a cycle of latency.
    wire [4:0] start_sa = pending_valid ? pending_sa : job_sa;
    wire       start_aes256 = pending_valid ? pending_aes256 : job_aes256;
    wire       start_candidate = pending_valid ? ~pending_started : job_valid;
    wire       start = ~key_overdue & ~read_busy & start_candidate & ~jobs_in_flight[1];
    wire       start_reuse = held_valid & (held_sa == start_sa);
    wire       step = ~key_overdue & read_busy;
    wire [3:0] last_round = read_aes256 ? 4'd14 : 4'd10;
    wire       step_last = read_round == last_round;

    // HOST KEY WRITE
    // The register access holds key_wr until every lane reports its copy written. The write takes a
    // cycle in which the lane starts no read, so that blocks in flight lose no cycle. A lane that reads
    // in every cycle for 1,024 cycles, as under a burst faster than the lanes, gives the write its next
    // cycle, so that the request is answered within a bounded time.
    wire       key_pending = key_wr & ~key_written;
    wire       key_write = key_pending & ~start & ~step;
    wire       held_key0_written = key_write & (key_wr_addr[4:1] == 4'd0) & (key_wr_addr[9:5] == held_sa);

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            key_written <= 1'b0;
            key_wait <= 10'd0;
            key_overdue <= 1'b0;
        end else begin
            key_written <= key_wr & (key_written | key_write);
            key_overdue <= key_pending & ~key_write & (&key_wait);
            if (key_pending & ~key_write) begin
                key_wait <= key_wait + 10'd1;
            end else begin
                key_wait <= 10'd0;
            end
        end
    end

    assign key_done = key_written;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy <= 1'b0;
        end else if (start) begin
            read_busy <= 1'b1;
        end else if (step & step_last) begin
            read_busy <= 1'b0;
        end
    end

    always @(posedge lane_clk) begin
        if (start) begin
            read_sa <= start_sa;
            read_aes256 <= start_aes256;
            read_round <= start_reuse ? 4'd2 : 4'd1;
        end else if (step) begin
            read_round <= read_round + 4'd1;
        end
    end

    // Host writes never target the SA of a block in flight. The whitening key can still hold such an
    // SA from an earlier job, and a write to its K0 makes the next job of that SA read K0 again.
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (start & ~start_reuse) begin
            held_valid <= 1'b1;
        end else if (held_key0_written) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge lane_clk) begin
        if (start & ~start_reuse) begin
            held_sa <= start_sa;
        end
    end

    // MACRO PINS
    // These registers clear synchronously, so that a reset never moves a macro input inside its hold
    // window. Whether a cycle is free for the host write depends on registers that a core reset clears
    // at once, so a write has an address register of its own, loaded from the host fields alone, and
    // the write enable picks it. A reset at an edge then writes the whole word or nothing.
    always @(posedge lane_clk) begin
        if (!rst_n) begin
            macro_read <= 1'b0;
            macro_write_hi <= 1'b0;
            macro_write_lo <= 1'b0;
            read_address <= 9'd0;
        end else begin
            macro_read <= start | step;
            macro_write_hi <= key_write & ~key_wr_addr[0];
            macro_write_lo <= key_write & key_wr_addr[0];
            if (step) begin
                read_address <= {read_sa, read_round};
            end else if (start) begin
                read_address <= {start_sa, 3'd0, start_reuse};
            end
        end

        if (key_wr) begin
            write_address <= key_wr_addr[9:1];
            macro_data <= key_wr_data;
        end else if (!rst_n) begin
            write_address <= 9'd0;
            macro_data <= 64'd0;
        end
    end

    assign rk_hi_ren = macro_read;
    assign rk_lo_ren = macro_read;
    assign rk_hi_wen = macro_write_hi;
    assign rk_lo_wen = macro_write_lo;
    assign rk_addr = (macro_write_hi | macro_write_lo) ? write_address : read_address;
    assign rk_din = macro_data;

    // READ TAGS
    // Each read carries its tag past the address register, the macro and the key register, and the
    // rounds act on whatever key arrives. A read skipped for an overdue host write delays the block by a
    // cycle.
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_key0 <= 1'b0;
            issued_whiten <= 1'b0;
            issued_last <= 1'b0;
            reading_valid <= 1'b0;
            reading_key0 <= 1'b0;
            reading_whiten <= 1'b0;
            reading_last <= 1'b0;
            loaded_valid <= 1'b0;
            loaded_key0 <= 1'b0;
            loaded_last <= 1'b0;
        end else begin
            issued_key0 <= start & ~start_reuse;
            issued_whiten <= start & start_reuse;
            issued_last <= step & step_last;
            reading_valid <= macro_read;
            reading_key0 <= issued_key0;
            reading_whiten <= issued_whiten;
            reading_last <= issued_last;
            loaded_valid <= reading_valid;
            loaded_key0 <= reading_key0;
            loaded_last <= reading_last;
        end
    end

    // ROUND KEY REGISTER
    // Nothing may stand in front of this register, because the macro read leaves about 1.3 ns of the cycle.
    always @(posedge lane_clk) begin
        round_key_hi <= rk_hi_dout;
        round_key_lo <= rk_lo_dout;
    end

    // ROUNDS
    // With K0 held, a job is whitened one cycle before its first round key arrives, which is the
    // cycle of the previous final round when blocks follow back to back.
    wire [127:0] round_key = {round_key_hi, round_key_lo};
    wire         whiten_from_key = loaded_key0;
    wire         whiten = loaded_key0 | reading_whiten;
    wire         round_step = loaded_valid & ~loaded_key0;
    wire         push = round_step & loaded_last;
    wire [127:0] whitening_source = whiten_from_key ? round_key : whitening_key;
    wire [127:0] round_result;

    aes_round u_round (
        .state(state),
        .round_key(round_key),
        .final_round(loaded_last),
        .result(round_result)
    );

    always @(posedge lane_clk) begin
        if (whiten) begin
            state <= pending_block ^ whitening_source;
        end else if (round_step) begin
            state <= round_result;
        end
        if (whiten_from_key) begin
            whitening_key <= round_key;
        end
    end

    // PENDING JOB
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_started <= 1'b0;
        end else if (accept) begin
            pending_valid <= 1'b1;
            pending_started <= start;
        end else begin
            if (whiten) begin
                pending_valid <= 1'b0;
            end
            if (start) begin
                pending_started <= 1'b1;
            end
        end
    end

    always @(posedge lane_clk) begin
        if (accept) begin
            pending_sa <= job_sa;
            pending_aes256 <= job_aes256;
            pending_block <= {job_iv, job_counter};
        end
    end

    // KEYSTREAM QUEUE
    // A job starts only when an entry is free for its result, because the rounds never stall.
    wire pop = head_valid & ks_ready;
    wire head_free = ~head_valid | pop;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            jobs_in_flight <= 2'd0;
        end else begin
            if (head_free) begin
                head_valid <= tail_valid | push;
            end
            if (tail_valid) begin
                tail_valid <= ~pop | push;
            end else begin
                tail_valid <= push & ~head_free;
            end
            jobs_in_flight <= jobs_in_flight + {1'b0, start} - {1'b0, pop};
        end
    end

    always @(posedge lane_clk) begin
        if (head_free & tail_valid) begin
            head_data <= tail_data;
        end else if (head_free & push) begin
            head_data <= round_result;
        end
        if (push & (tail_valid | ~head_free)) begin
            tail_data <= round_result;
        end
    end

    assign ks_valid = head_valid;
    assign ks_data = head_data;

    // IDLE
    assign busy = pending_valid | (jobs_in_flight != 2'd0) | macro_read | macro_write_hi | macro_write_lo;

endmodule
