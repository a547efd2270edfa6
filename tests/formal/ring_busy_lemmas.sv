module ring_busy_lemmas (
    input wire        clk,
    input wire        rst_n,
    input wire        in_valid_last,
    input wire        rx_active,
    input wire [2:0]  rx_count,
    input wire        rx_store,
    input wire [2:0]  main_state,
    input wire        main_read,
    input wire        main_has_data,
    input wire [1:0]  busy_count,
    input wire        send_active,
    input wire [2:0]  send_index,
    input wire [3:0]  hold_count,
    input wire [2:0]  hold_read,
    input wire [2:0]  hold_write,
    input wire        out_valid,
    input wire [16:0] hold [0:7]
);

    localparam [2:0] MAIN_IDLE = 3'd0;
    localparam [2:0] MAIN_ANSWER = 3'd4;
    localparam [2:0] MAIN_SETTLE = 3'd5;

    reg [2:0] held_starts;
    reg [2:0] position;
    reg [6:0] drain;
    reg [6:0] answer_wait;
    reg [6:0] push_distance;

    // DRAIN TIME
    // Cycles until an answer can start if nothing more arrives for forwarding: the rest of a read answer,
    // one cycle per held word, an idle cycle before each held packet that follows an output word, and
    // the cycle in which out_valid falls.
    always @(*) begin
        held_starts = 3'd0;
        for (int i = 1; i < 8; i++) begin
            position = hold_read + i[2:0];
            if (i < hold_count) begin
                held_starts = held_starts + {2'b00, hold[position][16]};
            end
        end

        drain = 7'd0;
        if (send_active) begin
            drain = 7'd5 - {4'd0, send_index};
        end
        if (hold_count != 4'd0) begin
            drain = drain + {3'd0, hold_count} + {6'd0, (send_active | out_valid) & hold[hold_read][16]}
                + {4'd0, held_starts};
        end
        drain = drain + {6'd0, send_active | (hold_count != 4'd0) | out_valid};
    end

    // WAIT FOR A BUSY ANSWER
    // A main answer goes ahead of the BUSY answers. A request standing in the core can turn into a read
    // answer with data at any time, so it counts as one unless the output is free now. A request that
    // is being received and stored counts the same.
    always @(*) begin
        if (main_state == MAIN_IDLE) begin
            answer_wait = drain;
        end else if (main_state == MAIN_ANSWER) begin
            answer_wait = send_active ? drain : drain + (main_has_data ? 7'd6 : 7'd2);
        end else begin
            answer_wait = (drain == 7'd0) ? 7'd0 : drain + 7'd6;
        end
        if (rx_active && rx_store) begin
            answer_wait = answer_wait + 7'd6;
        end
    end

    // PUSH DISTANCE
    // Fewest cycles until the next BUSY answer is queued. A request is queued in the idle cycle after its
    // third word, and its header must follow an idle cycle. Behind a request that is being stored, the
    // next one can start only after it ends.
    always @(*) begin
        if (rx_active) begin
            push_distance = 7'd3 - ((rx_count > 3'd3) ? 7'd3 : {4'd0, rx_count}) + (rx_store ? 7'd4 : 7'd0);
        end else begin
            push_distance = in_valid_last ? 7'd4 : 7'd3;
        end
    end

    // INVARIANTS
    // Every push raises the queue by one and resets the push distance from zero to at least three, so
    // the allowed slack of answer_wait over push_distance drops by four per waiting answer. With two
    // answers waiting, a BUSY answer leaves before the next push.
    always @(posedge clk) begin
        if (rst_n) begin
            // encodings
            assert (busy_count != 2'd3);
            assert (hold_count <= 4'd8);
            assert (hold_write - hold_read == hold_count[2:0]);
            assert (main_state <= MAIN_SETTLE);
            assert (!main_has_data || main_read);
            assert (!send_active || (main_state == MAIN_ANSWER && main_has_data));
            assert (!send_active || (send_index >= 3'd1 && send_index <= 3'd4));
            assert (!rx_active || (rx_count != 3'd0 && in_valid_last));
            assert (!(rx_active && rx_store) || main_state == MAIN_IDLE);

            // slack per queue depth
            assert (busy_count != 2'd2 || answer_wait + 7'd1 <= push_distance);
            assert (busy_count != 2'd1 || answer_wait <= push_distance + 7'd3);
            if (main_state != MAIN_IDLE) begin
                assert (busy_count != 2'd0 || answer_wait <= push_distance + 7'd6);
            end else if (rx_active && rx_store) begin
                assert (busy_count != 2'd0 || answer_wait <= push_distance + 7'd5);
            end else begin
                assert (busy_count != 2'd0 || answer_wait <= push_distance + 7'd3);
            end
        end
    end

endmodule

bind ring_node ring_busy_lemmas lemmas (.*);
