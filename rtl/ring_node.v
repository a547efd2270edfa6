// Register ring node that takes its own requests, forwards the rest and sends the answers.

module ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] in_data,
    input  wire        in_valid,
    output reg  [15:0] out_data,
    output reg         out_valid,
    output reg         req,
    output reg         req_write,
    output reg         req_addr_high,
    output reg  [15:0] req_addr,
    output reg  [63:0] req_wdata,
    input  wire        ack,
    input  wire        core_alive,
    input  wire [1:0]  resp_status,
    input  wire [63:0] resp_rdata
);

    localparam [3:0] HOP_RESPONSE = 4'hF;
    localparam [3:0] OP_READ = 4'h0;
    localparam [3:0] OP_WRITE = 4'h1;
    localparam [3:0] STATUS_BAD_ADDRESS = 4'h2;
    localparam [3:0] STATUS_BUSY = 4'h3;
    localparam [3:0] STATUS_CORE_RESET = 4'h4;

    localparam [2:0] MAIN_IDLE = 3'd0;
    localparam [2:0] MAIN_WAIT = 3'd1;
    localparam [2:0] MAIN_CROSS = 3'd2;
    localparam [2:0] MAIN_CHECK = 3'd3;
    localparam [2:0] MAIN_ANSWER = 3'd4;
    localparam [2:0] MAIN_SETTLE = 3'd5;

    // INPUT
    // The forwarding path runs from the input pins through the hop decrement to the output register,
    // so a word leaves one ring_clk cycle after it arrives. At 50 ns the few gates fit easily.
    reg in_valid_last;
    reg rx_active;

    wire [3:0] hop = in_data[15:12];
    wire packet_start = in_valid & ~in_valid_last;
    wire take_start = packet_start & (hop == 4'h0);
    wire taken = take_start | (rx_active & in_valid);
    wire forward = in_valid & ~taken;
    wire decrement = packet_start & (hop != HOP_RESPONSE);
    wire [15:0] forward_data = decrement ? {hop - 4'd1, in_data[11:0]} : in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_last <= 1'b0;
        end else begin
            in_valid_last <= in_valid;
        end
    end

    // RECEIVE
    reg [2:0] main_state;
    reg [1:0] busy_count;
    reg [2:0] rx_count;
    reg [3:0] rx_op;
    reg [7:0] rx_tag;
    reg       rx_store;

    wire rx_end = rx_active & ~in_valid;
    // Words after a request's last one are ignored; an unknown opcode is answered here.
    wire rx_read = (rx_op == OP_READ) & (rx_count >= 3'd3);
    wire rx_write = (rx_op == OP_WRITE) & (rx_count == 3'd7);
    wire rx_unknown = (rx_op != OP_READ) & (rx_op != OP_WRITE) & (rx_count >= 3'd3);
    wire rx_good = rx_end & (rx_read | rx_write | rx_unknown);
    wire rx_word = rx_active & in_valid;
    wire busy_pending = (busy_count != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_active <= 1'b0;
            rx_count <= 3'd0;
            rx_op <= 4'h0;
            rx_tag <= 8'h00;
            rx_store <= 1'b0;
        end else begin
            if (take_start) begin
                rx_active <= 1'b1;
                rx_count <= 3'd1;
                rx_op <= in_data[11:8];
                rx_tag <= in_data[7:0];
                rx_store <= (main_state == MAIN_IDLE) & ~busy_pending;
            end else if (rx_word) begin
                if (rx_count != 3'd7) begin
                    rx_count <= rx_count + 3'd1;
                end
            end else if (rx_end) begin
                rx_active <= 1'b0;
            end
        end
    end

    // Request fields have no reset, so a ring reset never changes them while the core side may still be
    // capturing a request that it saw before the reset. They only load while no request is standing.
    always @(posedge clk) begin
        if (take_start && main_state == MAIN_IDLE) begin
            req_write <= (in_data[11:8] == OP_WRITE);
        end

        if (rx_word && rx_store) begin
            if (rx_count == 3'd1) begin
                req_addr_high <= |in_data;
            end

            if (rx_count == 3'd2) begin
                req_addr <= in_data;
            end

            if ((rx_count >= 3'd3) && (rx_count != 3'd7)) begin
                req_wdata <= {req_wdata[47:0], in_data};
            end
        end
    end

    // REQUEST AND ANSWER
    reg  [7:0]  main_tag;
    reg         main_read;
    reg  [3:0]  main_status;
    reg         main_has_data;
    reg  [63:0] main_rdata;
    reg  [15:0] busy_queue;             // oldest tag in bits 7:0
    reg         send_active;
    reg  [2:0]  send_index;
    reg  [3:0]  hold_count;

    wire [7:0] busy_tag = busy_queue[7:0];
    wire answer_main = (main_state == MAIN_ANSWER);
    wire answer_ready = answer_main | busy_pending;
    wire answer_start = ~send_active & (hold_count == 4'd0) & ~out_valid & answer_ready & (~forward | packet_start);
    wire answer_busy = answer_start & ~answer_main;
    wire send_last = send_active & (send_index == 3'd4);

    // CORE ALIVE
    // A core reset drops core_alive asynchronously to clk, so this is the only register that samples
    // it. Flops that each took it directly could split at one edge into an undefined next state.
    reg alive;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive <= 1'b0;
        end else begin
            alive <= core_alive;
        end
    end

    // Handshake toward the core, four phases: req rises once ack is low, the core raises ack with the
    // answer, req falls, then ack falls. A core reset clears ack and drops core_alive at once, so a
    // request standing in either phase is answered CORE_RESET and req falls. The answer is checked two
    // cycles after capture because a core reset starting at the capture edge can corrupt it, and alive is
    // low reliably only one edge later than core_alive.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_state <= MAIN_IDLE;
            main_tag <= 8'h00;
            main_read <= 1'b0;
            main_status <= 4'h0;
            main_has_data <= 1'b0;
            main_rdata <= 64'h0;
            req <= 1'b0;
        end else begin
            case (main_state)
                MAIN_IDLE: begin
                    if (rx_good && rx_store) begin
                        main_tag <= rx_tag;
                        main_read <= (rx_op == OP_READ);
                        main_has_data <= 1'b0;
                        if (rx_unknown) begin
                            main_status <= STATUS_BAD_ADDRESS;
                            main_state <= MAIN_ANSWER;
                        end else if (alive) begin
                            main_state <= MAIN_WAIT;
                        end else begin
                            main_status <= STATUS_CORE_RESET;
                            main_state <= MAIN_ANSWER;
                        end
                    end
                end

                MAIN_WAIT: begin
                    if (!alive) begin
                        main_status <= STATUS_CORE_RESET;
                        main_state <= MAIN_ANSWER;
                    end else if (!ack) begin
                        req <= 1'b1;
                        main_state <= MAIN_CROSS;
                    end
                end

                MAIN_CROSS: begin
                    if (!alive) begin
                        req <= 1'b0;
                        main_status <= STATUS_CORE_RESET;
                        main_state <= MAIN_ANSWER;
                    end else if (ack) begin
                        req <= 1'b0;
                        main_status <= {2'b00, resp_status};
                        main_rdata <= resp_rdata;
                        main_has_data <= main_read & (resp_status == 2'd0);
                        main_state <= MAIN_SETTLE;
                    end
                end

                MAIN_SETTLE: begin
                    main_state <= MAIN_CHECK;
                end

                MAIN_CHECK: begin
                    if (!alive) begin
                        main_status <= STATUS_CORE_RESET;
                        main_has_data <= 1'b0;
                    end
                    main_state <= MAIN_ANSWER;
                end

                default: begin
                    if ((answer_start && answer_main && !main_has_data) || send_last) begin
                        main_state <= MAIN_IDLE;
                    end
                end
            endcase
        end
    end

    // BUSY QUEUE
    // While a BUSY answer waits, every new request is answered BUSY too, so only the main answer and the
    // forwarded words held while it was sent can go ahead. Two more requests take at least eight ring
    // cycles that add nothing to the output, which clears that, so at most two answers wait.
    wire busy_push = rx_good & ~rx_store;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_queue <= 16'h0000;
            busy_count <= 2'd0;
        end else begin
            if (answer_busy) begin
                busy_queue <= {8'h00, busy_queue[15:8]};
            end

            if (busy_push) begin
                if (busy_count == {1'b0, answer_busy}) begin
                    busy_queue[7:0] <= rx_tag;
                end else begin
                    busy_queue[15:8] <= rx_tag;
                end
            end

            if (busy_push && !answer_busy) begin
                busy_count <= busy_count + 2'd1;
            end else if (answer_busy && !busy_push) begin
                busy_count <= busy_count - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(busy_push && !answer_busy && (busy_count == 2'd2)));
        end
    end

    // HOLD BUFFER
    reg [16:0] hold [0:7];
    reg [2:0]  hold_read;
    reg [2:0]  hold_write;

    wire [16:0] hold_head = hold[hold_read];
    wire hold_any = (hold_count != 4'd0);
    wire hold_pop = ~send_active & hold_any & ~(hold_head[16] & out_valid);
    wire hold_push = forward & (send_active | hold_any | answer_start | (packet_start & out_valid));

    always @(posedge clk) begin
        if (hold_push) begin
            hold[hold_write] <= {packet_start, forward_data};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_read <= 3'd0;
            hold_write <= 3'd0;
            hold_count <= 4'd0;
        end else begin
            if (hold_push) begin
                hold_write <= hold_write + 3'd1;
            end

            if (hold_pop) begin
                hold_read <= hold_read + 3'd1;
            end

            if (hold_push && !hold_pop) begin
                hold_count <= hold_count + 4'd1;
            end else if (hold_pop && !hold_push) begin
                hold_count <= hold_count - 4'd1;
            end
        end
    end

    // OUTPUT
    reg [15:0] send_word;

    always @(*) begin
        case (send_index)
            3'd1: send_word = main_rdata[63:48];
            3'd2: send_word = main_rdata[47:32];
            3'd3: send_word = main_rdata[31:16];
            default: send_word = main_rdata[15:0];
        endcase
    end

    wire [15:0] main_header = {HOP_RESPONSE, main_status, main_tag};
    wire [15:0] busy_header = {HOP_RESPONSE, STATUS_BUSY, busy_tag};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 16'h0000;
            send_active <= 1'b0;
            send_index <= 3'd0;
        end else begin
            if (send_active) begin
                out_valid <= 1'b1;
                out_data <= send_word;
                send_index <= send_index + 3'd1;
                if (send_last) begin
                    send_active <= 1'b0;
                end
            end else if (hold_any) begin
                out_valid <= hold_pop;
                out_data <= hold_pop ? hold_head[15:0] : 16'h0000;
            end else if (answer_start) begin
                out_valid <= 1'b1;
                out_data <= answer_main ? main_header : busy_header;
                if (answer_main && main_has_data) begin
                    send_active <= 1'b1;
                    send_index <= 3'd1;
                end
            end else if (forward && !hold_push) begin
                out_valid <= 1'b1;
                out_data <= forward_data;
            end else begin
                out_valid <= 1'b0;
                out_data <= 16'h0000;
            end
        end
    end

endmodule
