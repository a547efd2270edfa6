module ring_core_reset_top (
    input wire        ring_clk,
    input wire        core_clk,
    input wire        core_rst_n,
    input wire        send,
    input wire        write,
    input wire [15:0] address,
    input wire [63:0] wdata,
    input wire        answer_now,
    input wire [1:0]  answer_status,
    input wire [63:0] answer_rdata
);

    localparam [3:0] STATUS_OK = 4'h0;
    localparam [3:0] STATUS_BUSY = 4'h3;
    localparam [3:0] STATUS_CORE_RESET = 4'h4;
    localparam integer ANSWER_CYCLES = 24;

    // CLOCKS
    // Each formal step is a fraction of a clock cycle. core_clk toggles on every step and ring_clk holds
    // each level for one or two steps, so both edge orders and every phase between the clocks occur.
    reg [1:0] step_count = 2'd0;
    reg       ring_clk_last = 1'b0;
    reg       core_clk_last = 1'b0;

    always @($global_clock) begin
        ring_clk_last <= ring_clk;
        core_clk_last <= core_clk;
        if (step_count != 2'd3) begin
            step_count <= step_count + 2'd1;
        end
        if (step_count != 2'd0) begin
            assume (core_clk != $past(core_clk));
        end
        if (step_count >= 2'd2) begin
            assume (!(ring_clk == $past(ring_clk) && ring_clk == $past(ring_clk, 2)));
        end
    end

    wire ring_rise = ring_clk && !ring_clk_last;
    wire core_rise = core_clk && !core_clk_last;

    // RESETS
    // core_rst_n stands for the synchronized core reset: it falls at any step, rises only with core_clk
    // and stays low for at least four ring_clk edges. ring_rst_n is released once, after two edges.
    reg [2:0] ring_edges = 3'd0;
    reg [2:0] low_edges = 3'd0;
    reg [3:0] release_edges = 4'd0;
    reg       ring_rst_n = 1'b0;

    always @($global_clock) begin
        if (ring_rise && ring_edges != 3'd7) begin
            ring_edges <= ring_edges + 3'd1;
        end
        ring_rst_n <= (ring_edges >= 3'd2);

        if (!core_rst_n) begin
            if (ring_rise && low_edges != 3'd7) begin
                low_edges <= low_edges + 3'd1;
            end
        end else begin
            low_edges <= 3'd0;
        end

        if (!core_rst_n) begin
            release_edges <= 4'd0;
        end else if (ring_rise && release_edges != 4'd15) begin
            release_edges <= release_edges + 4'd1;
        end

        if (step_count == 2'd0) begin
            assume (!core_rst_n);
        end else begin
            if (core_rst_n && !$past(core_rst_n)) begin
                assume (core_rise && low_edges >= 3'd4);
            end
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
    reg         cmd_done;
    reg  [1:0]  cmd_status;
    reg  [63:0] cmd_rdata;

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
        .cmd_rdata(cmd_rdata)
    );

    // COMMAND UNIT
    // Answers each command within three core_clk cycles with any status but BUSY, and holds the answer
    // until the next command. A core reset clears it as it clears the register block.
    reg       executing = 1'b0;
    reg [1:0] exec_cycles = 2'd0;

    always @($global_clock) begin
        assume (answer_status != 2'd3);
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            executing <= 1'b0;
            exec_cycles <= 2'd0;
            cmd_done <= 1'b0;
            cmd_status <= 2'd0;
            cmd_rdata <= 64'h0;
        end else begin
            cmd_done <= 1'b0;
            if (cmd_start) begin
                executing <= 1'b1;
                exec_cycles <= 2'd0;
                cmd_rdata <= 64'h0;
            end else if (executing) begin
                exec_cycles <= exec_cycles + 2'd1;
                if (answer_now || exec_cycles == 2'd2) begin
                    executing <= 1'b0;
                    cmd_done <= 1'b1;
                    cmd_status <= answer_status;
                    cmd_rdata <= answer_rdata;
                end
            end
        end
    end

    // HOST
    // One request to this node at a time, the next only after the last word of the answer.
    localparam [1:0] HOST_IDLE = 2'd0;
    localparam [1:0] HOST_SEND = 2'd1;
    localparam [1:0] HOST_WAIT = 2'd2;

    reg [1:0]  host_state = HOST_IDLE;
    reg [2:0]  word_index = 3'd0;
    reg [7:0]  tag = 8'h00;
    reg        request_write = 1'b0;
    reg [15:0] request_address = 16'h0000;
    reg [63:0] request_wdata = 64'h0;
    reg [2:0]  answer_words = 3'd0;
    reg        answer_data = 1'b0;
    reg [4:0]  wait_edges = 5'd0;

    wire last_word = (host_state == HOST_SEND) && (word_index == (request_write ? 3'd6 : 3'd2));

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
            in_data <= 16'h0000;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    in_valid <= 1'b0;
                    in_data <= 16'h0000;
                    if (send) begin
                        request_write <= write;
                        request_address <= address;
                        request_wdata <= wdata;
                        in_valid <= 1'b1;
                        in_data <= {4'h0, 3'b000, write, tag};
                        word_index <= 3'd0;
                        host_state <= HOST_SEND;
                    end
                end

                HOST_SEND: begin
                    word_index <= word_index + 3'd1;
                    case (word_index)
                        3'd0: in_data <= 16'h0000;
                        3'd1: in_data <= request_address;
                        3'd2: in_data <= request_wdata[63:48];
                        3'd3: in_data <= request_wdata[47:32];
                        3'd4: in_data <= request_wdata[31:16];
                        default: in_data <= request_wdata[15:0];
                    endcase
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
                        tag <= tag + 8'h01;
                        host_state <= HOST_IDLE;
                    end
                end
            endcase
        end
    end

    // RESET DURING A REQUEST
    // A core reset that is low at any step from the header until the command unit answers makes the
    // answer CORE_RESET. A request whose last word arrives within four ring_clk edges after the release
    // may be answered either way, and one that arrives while the reset is low must be answered
    // CORE_RESET. The tracking starts when the header is on the ring, a step before the node takes it.
    reg reset_before_last = 1'b0;
    reg reset_after_last = 1'b0;
    reg reset_after_done = 1'b0;
    reg either_answer = 1'b0;
    reg done_seen = 1'b0;
    reg start_count_high = 1'b0;
    reg started = 1'b0;
    reg [1:0] done_status = 2'd0;
    reg [63:0] done_rdata = 64'h0;

    wire answer_header;
    wire answer_end;
    reg  last_word_taken = 1'b0;

    always @($global_clock) begin
        last_word_taken <= last_word;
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

            // the last word is taken at the ring_clk edge that ends HOST_SEND
            if (ring_rise && last_word_taken) begin
                either_answer <= core_rst_n && (release_edges < 4'd4);
                reset_before_last <= !core_rst_n;
            end

            if (cmd_done && core_rst_n) begin
                done_seen <= 1'b1;
                done_status <= cmd_status;
                done_rdata <= cmd_rdata;
            end
        end

        if (core_rise && cmd_start && core_rst_n) begin
            started <= 1'b1;
        end
    end

    // COMMANDS
    // Every command belongs to the request in progress, carries its fields and comes at most once.
    always @($global_clock) begin
        if (core_rise && cmd_start && core_rst_n) begin
            assert (host_state == HOST_WAIT);
            assert (!started);
            assert (cmd_write == request_write);
            assert (!cmd_addr_high);
            assert (cmd_addr == request_address);
            assert (!request_write || cmd_wdata == request_wdata);
        end
    end

    // ANSWERS
    // The header carries the tag, no BUSY, and CORE_RESET exactly when the reset rules call for it. An OK
    // answer to a read has four data words and every other answer none. Every answer comes within
    // ANSWER_CYCLES ring_clk cycles of the request's last word.
    wire [3:0] header_status = out_data[11:8];
    wire must_reset = reset_after_last || (reset_before_last && !either_answer);
    wire may_reset = must_reset || either_answer || reset_after_done;

    assign answer_header = out_valid && (answer_words == 3'd0);
    assign answer_end = (answer_header && !(header_status == STATUS_OK && !request_write))
        || (out_valid && answer_words == 3'd4);

    always @(posedge ring_clk) begin
        if (ring_rst_n) begin
            if (out_valid) begin
                if (answer_words == 3'd0) begin
                    assert (out_data[15:12] == 4'hF);
                    assert (host_state == HOST_WAIT);
                    assert (out_data[7:0] == tag);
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
                    case (answer_words)
                        3'd1: assert (out_data == done_rdata[63:48]);
                        3'd2: assert (out_data == done_rdata[47:32]);
                        3'd3: assert (out_data == done_rdata[31:16]);
                        default: assert (out_data == done_rdata[15:0]);
                    endcase
                    answer_words <= (answer_words == 3'd4) ? 3'd0 : answer_words + 3'd1;
                end
            end else begin
                assert (answer_words == 3'd0);
            end

            if (host_state == HOST_WAIT) begin
                assert (wait_edges < ANSWER_CYCLES);
            end
        end
    end

    // REACHED
    reg reset_answered = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_rst_n && answer_header && header_status == STATUS_CORE_RESET && reset_after_last) begin
            reset_answered <= 1'b1;
        end
        if (ring_rst_n) begin
            cover (reset_answered && answer_header && header_status == STATUS_OK && !request_write);
        end
    end

endmodule
