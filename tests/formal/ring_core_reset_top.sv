module ring_core_reset_top (
    input wire       ring_clk,
    input wire       core_clk,
    input wire       core_rst_n,
    input wire       send,
    input wire       write,
    input wire       answer_now,
    input wire [1:0] answer_status
);

    localparam [3:0] STATUS_OK = 4'h0;
    localparam [3:0] STATUS_BUSY = 4'h3;
    localparam [3:0] STATUS_CORE_RESET = 4'h4;
    localparam integer ANSWER_CYCLES = 24;

    // CLOCKS
    // clock_model.py turns the design's flip-flops into formal-step registers, so ring_clk and core_clk
    // are high in the steps that end with a rising edge of that clock. Everything here runs on the
    // formal step too and acts on the same edges. core_clk has an edge between any two ring_clk edges.
    reg first_step = 1'b1;
    reg core_seen = 1'b0;

    always @($global_clock) begin
        first_step <= 1'b0;
        if (ring_clk) begin
            core_seen <= 1'b0;
        end else if (core_clk) begin
            core_seen <= 1'b1;
        end
        if (ring_clk && !first_step) begin
            assume (core_seen || core_clk);
        end
    end

    // RESETS
    // core_rst_n stands for the synchronized core reset. It falls in any step, rises only after a core_clk
    // edge and, once the first step has passed, stays low for at least four ring_clk edges. ring_rst_n is
    // low in the first step only.
    reg       ring_rst_n = 1'b0;
    reg       core_rst_n_last = 1'b0;
    reg       core_clk_last = 1'b0;
    reg       initial_reset = 1'b1;
    reg [2:0] low_edges = 3'd0;
    reg [3:0] release_edges = 4'd0;

    always @($global_clock) begin
        ring_rst_n <= 1'b1;
        core_rst_n_last <= core_rst_n;
        core_clk_last <= core_clk;

        if (core_rst_n) begin
            initial_reset <= 1'b0;
            low_edges <= 3'd0;
        end else if (ring_clk && low_edges != 3'd7) begin
            low_edges <= low_edges + 3'd1;
        end

        if (!core_rst_n) begin
            release_edges <= 4'd0;
        end else if (ring_clk && release_edges != 4'd15) begin
            release_edges <= release_edges + 4'd1;
        end

        if (first_step) begin
            assume (!core_rst_n);
        end else if (core_rst_n && !core_rst_n_last) begin
            assume (core_clk_last && (initial_reset || low_edges >= 3'd4));
        end
    end

    // DESIGN
    reg  [15:0] in_data = 16'h0000;
    reg         in_valid = 1'b0;
    wire [15:0] out_data;
    wire        out_valid;
    wire        ring_req;
    wire        ring_write;
    wire        ring_addr_high;
    wire [15:0] ring_addr;
    wire [63:0] ring_wdata;
    wire        ring_ack;
    wire        ring_core_alive;
    wire [1:0]  ring_status;
    wire [63:0] ring_rdata;
    wire        cmd_start;
    wire        cmd_write;
    wire        cmd_addr_high;
    wire [15:0] cmd_addr;
    wire [63:0] cmd_wdata;
    wire        cmd_done;
    wire [1:0]  cmd_status;

    ring_node node (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .in_data(in_data),
        .in_valid(in_valid),
        .out_data(out_data),
        .out_valid(out_valid),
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

    ring_bridge bridge (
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
        .cmd_rdata(64'h0)
    );

    // COMMAND UNIT
    // Answers each command within three core_clk cycles with any status but BUSY, and holds the answer
    // until the next command. A core reset clears it at once, as it clears the register block. Read data
    // stays zero and the host's address and data are constant, which keeps the data path out of the proof.
    reg       executing = 1'b0;
    reg [1:0] exec_cycles = 2'd0;
    reg       done_pulse = 1'b0;
    reg [1:0] held_status = 2'd0;

    assign cmd_done = done_pulse && core_rst_n;
    assign cmd_status = core_rst_n ? held_status : 2'd0;

    always @($global_clock) begin
        assume (answer_status != 2'd3);

        if (!core_rst_n) begin
            executing <= 1'b0;
            done_pulse <= 1'b0;
            held_status <= 2'd0;
        end else if (core_clk) begin
            done_pulse <= 1'b0;
            if (cmd_start) begin
                executing <= 1'b1;
                exec_cycles <= 2'd0;
            end else if (executing) begin
                exec_cycles <= exec_cycles + 2'd1;
                if (answer_now || exec_cycles == 2'd2) begin
                    executing <= 1'b0;
                    done_pulse <= 1'b1;
                    held_status <= answer_status;
                end
            end
        end
    end

    // HOST
    // One request to this node at a time, the next only after the last word of the answer. The tag
    // alternates, so an answer to the previous request does not match.
    localparam [1:0] HOST_IDLE = 2'd0;
    localparam [1:0] HOST_SEND = 2'd1;
    localparam [1:0] HOST_WAIT = 2'd2;

    reg [1:0] host_state = HOST_IDLE;
    reg [2:0] word_index = 3'd0;
    reg       tag = 1'b0;
    reg       request_write = 1'b0;
    reg [2:0] answer_words = 3'd0;
    reg [4:0] wait_edges = 5'd0;

    wire last_word = (host_state == HOST_SEND) && (word_index == (request_write ? 3'd6 : 3'd2));
    wire [3:0] header_status = out_data[11:8];
    wire answer_header = out_valid && (answer_words == 3'd0);
    wire answer_end = (answer_header && !(header_status == STATUS_OK && !request_write))
        || (out_valid && answer_words == 3'd4);

    always @($global_clock) begin
        if (ring_clk && ring_rst_n) begin
            case (host_state)
                HOST_IDLE: begin
                    in_valid <= 1'b0;
                    in_data <= 16'h0000;
                    if (send) begin
                        request_write <= write;
                        in_valid <= 1'b1;
                        in_data <= {4'h0, 3'b000, write, 7'h00, tag};
                        word_index <= 3'd0;
                        host_state <= HOST_SEND;
                    end
                end

                HOST_SEND: begin
                    word_index <= word_index + 3'd1;
                    in_data <= (word_index == 3'd1) ? 16'h0001 : 16'h0000;
                    if (last_word) begin
                        in_valid <= 1'b0;
                        in_data <= 16'h0000;
                        wait_edges <= 5'd0;
                        host_state <= HOST_WAIT;
                    end
                end

                default: begin
                    if (wait_edges != 5'd31) begin
                        wait_edges <= wait_edges + 5'd1;
                    end
                    if (answer_end) begin
                        tag <= !tag;
                        host_state <= HOST_IDLE;
                    end
                end
            endcase
        end
    end

    // RESET DURING A REQUEST
    // A request whose last word arrives while the core reset is low, or that meets a core reset before
    // the command unit answers it, must be answered CORE_RESET. One whose last word arrives within four
    // ring_clk edges after the release, or that meets a reset after the command unit's answer, may be.
    // The release is that of the synchronized reset, a few core_clk cycles after the pin's.
    reg reset_before_last = 1'b0;
    reg reset_after_last = 1'b0;
    reg reset_after_done = 1'b0;
    reg either_answer = 1'b0;
    reg done_seen = 1'b0;
    reg started = 1'b0;
    reg [1:0] done_status = 2'd0;

    always @($global_clock) begin
        if (host_state == HOST_IDLE) begin
            reset_before_last <= 1'b0;
            reset_after_last <= 1'b0;
            reset_after_done <= 1'b0;
            either_answer <= 1'b0;
            done_seen <= 1'b0;
            started <= 1'b0;
        end else begin
            if (!core_rst_n && !done_seen) begin
                if (host_state == HOST_SEND) begin
                    reset_before_last <= 1'b1;
                end else begin
                    reset_after_last <= 1'b1;
                end
            end
            if (!core_rst_n && done_seen) begin
                reset_after_done <= 1'b1;
            end

            if (ring_clk && last_word) begin
                either_answer <= core_rst_n && (release_edges < 4'd4);
                reset_before_last <= !core_rst_n;
            end

            if (cmd_done) begin
                done_seen <= 1'b1;
                done_status <= cmd_status;
            end

            if (core_clk && core_rst_n && cmd_start) begin
                started <= 1'b1;
            end
        end
    end

    // COMMANDS
    // Every command belongs to the request in progress, carries its fields and comes at most once.
    always @($global_clock) begin
        if (core_clk && core_rst_n && cmd_start) begin
            assert (host_state == HOST_WAIT);
            assert (!started);
            assert (cmd_write == request_write);
            assert (!cmd_addr_high);
            assert (cmd_addr == 16'h0001);
        end
    end

    // ANSWERS
    // The header carries the tag, no BUSY, and CORE_RESET exactly when the reset rules call for it. An OK
    // answer to a read has four data words and every other answer none. Every answer header comes within
    // ANSWER_CYCLES ring_clk cycles of the request's last word.
    wire must_reset = reset_after_last || (reset_before_last && !either_answer);
    wire may_reset = must_reset || either_answer || reset_after_done;

    always @($global_clock) begin
        if (ring_clk && !first_step) begin
            if (out_valid) begin
                if (answer_words == 3'd0) begin
                    assert (out_data[15:12] == 4'hF);
                    assert (host_state == HOST_WAIT);
                    assert (out_data[7:0] == {7'h00, tag});
                    assert (header_status != STATUS_BUSY);
                    if (must_reset) begin
                        assert (header_status == STATUS_CORE_RESET);
                    end
                    if (header_status == STATUS_CORE_RESET) begin
                        assert (may_reset);
                    end else begin
                        assert (done_seen && header_status == {2'b00, done_status});
                    end
                    if (header_status == STATUS_OK && !request_write) begin
                        answer_words <= 3'd1;
                    end
                end else begin
                    answer_words <= (answer_words == 3'd4) ? 3'd0 : answer_words + 3'd1;
                end
            end else begin
                assert (answer_words == 3'd0);
            end

            if (host_state == HOST_WAIT && answer_words == 3'd0) begin
                assert (wait_edges < ANSWER_CYCLES);
            end
        end
    end

    // REACHED
    // A core reset that falls at a ring_clk edge after a step without one, while a request waits for the
    // core, can be seen either way by each flip-flop. The cover run reaches such a request answered
    // CORE_RESET and a later read answered OK.
    reg ring_clk_last = 1'b0;
    reg window_reset = 1'b0;
    reg reset_answered = 1'b0;

    always @($global_clock) begin
        ring_clk_last <= ring_clk;
        if (host_state == HOST_IDLE) begin
            window_reset <= 1'b0;
        end else if (core_rst_n_last && !core_rst_n && ring_clk && !ring_clk_last && host_state == HOST_WAIT
                && !done_seen) begin
            window_reset <= 1'b1;
        end
        if (ring_clk && answer_header && header_status == STATUS_CORE_RESET && window_reset) begin
            reset_answered <= 1'b1;
        end
        cover (ring_clk && reset_answered && answer_header && header_status == STATUS_OK && !request_write);
    end

endmodule
