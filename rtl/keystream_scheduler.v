// Hands counter blocks of each bound frame to free lanes and returns their keystream in order.

module keystream_scheduler #(
    parameter LANES = 3,
    parameter FRAMES = 4,
    parameter FRAME_BITS = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  bind_valid,
    input  wire [4:0]            bind_sa,
    input  wire                  bind_aes256,
    input  wire [95:0]           bind_iv,
    input  wire [7:0]            bind_blocks,
    output wire                  bind_full,
    input  wire [7:0]            blocks_now,
    input  wire                  block_request,
    input  wire                  close_valid,
    input  wire [7:0]            close_blocks,

    output reg  [LANES-1:0]      job_valid,
    input  wire [LANES-1:0]      job_ready,
    output reg  [4:0]            job_sa,
    output reg                   job_aes256,
    output reg  [95:0]           job_iv,
    output reg  [32*LANES-1:0]   job_counter,
    input  wire [LANES-1:0]      ks_valid,
    output wire [LANES-1:0]      ks_ready,
    input  wire [128*LANES-1:0]  ks_data,

    output wire                  data_valid,
    output wire [127:0]          data_block,
    input  wire                  data_pop,
    output wire                  j0_valid,
    output wire [127:0]          j0_block,
    input  wire                  j0_pop,

    output wire                  busy
);

    localparam OUTSTANDING = 4;         // jobs a lane may hold before its keystream is taken
    localparam ORDER = 16;

    // BOUND FRAMES WAITING FOR THE JOB REGISTERS
    wire        close_queue_empty;
    wire [7:0]  close_queue_head;

    reg         current;                // job fields hold a frame with blocks still to hand out
    reg  [7:0]  next_counter;           // counter value of the next block, 1 being J0
    reg  [7:0]  waiting;                // blocks of the current frame requested and not handed out

    // The binding arrives late in its cycle, so it only gates valid bits. The job fields load from
    // it in every idle cycle, and the free slot of the two-entry frame queue in every cycle, so that
    // a push only moves the write pointer. Full is registered from the next pointers.
    reg  [101:0] frame_slot [0:1];
    reg  [1:0]   frame_write;
    reg  [1:0]   frame_read;
    reg          frames_full;

    wire        frame_queue_empty = (frame_write == frame_read);
    wire [101:0] frame_queue_head = frame_slot[frame_read[0]];
    wire        idle = ~current & frame_queue_empty;
    wire        load = ~current & ~frame_queue_empty;
    wire [1:0]  frame_write_next = frame_write + {1'b0, bind_valid & ~idle};
    wire [1:0]  frame_read_next = frame_read + {1'b0, load};

    assign bind_full = frames_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_write <= 2'd0;
            frame_read <= 2'd0;
            frames_full <= 1'b0;
        end else begin
            frame_write <= frame_write_next;
            frame_read <= frame_read_next;
            frames_full <= (frame_write_next == {~frame_read_next[1], frame_read_next[0]});
        end
    end

    always @(posedge clk) begin
        if (!frames_full) begin
            frame_slot[frame_write[0]] <= {bind_sa, bind_aes256, bind_iv};
        end
    end

    // The current frame is still in the parser while its close has not arrived, and then each new
    // block request of the parser is its own. The request arrives late in its cycle, so the offer
    // is worked out without it and the request can only add the lane of the next rank.
    wire        current_open = current & close_queue_empty;
    wire        request = block_request & current_open;
    wire        room_full = waiting >= 8'd3;
    wire [1:0]  room_direct = (bind_blocks >= 8'd2) ? 2'd3 : (bind_blocks[1:0] + 2'd1);
    wire [1:0]  room = current ? (room_full ? 2'd3 : waiting[1:0]) : room_direct;
    wire        room_bump = current & ~room_full & request;
    wire        all_handed = ~close_queue_empty & (waiting == 8'd0);
    wire        jobs_drained = &(~job_valid | job_ready);
    wire        frame_issued = current & all_handed & jobs_drained;

    sync_fifo #(
        .WIDTH(8),
        .DEPTH(FRAMES),
        .ADDR_BITS(FRAME_BITS)
    ) u_close_queue (
        .clk(clk),
        .rst_n(rst_n),
        .push(close_valid),
        .push_data(close_blocks),
        .pop(frame_issued),
        .head(close_queue_head),
        .empty(close_queue_empty),
        .full(),
        .count()
    );

    // LANE ORDER BOOKKEEPING
    reg  [OUTSTANDING-1:0] kind [0:LANES-1];    // per lane, 1 marks a J0 job, oldest first
    reg  [2:0]  kind_count [0:LANES-1];
    reg  [1:0]  j0_lane [0:ORDER-1];
    reg  [1:0]  data_lane [0:ORDER-1];
    reg  [4:0]  j0_write;
    reg  [4:0]  j0_read;
    reg  [4:0]  data_write;
    reg  [4:0]  data_read;

    // ASSIGNMENT
    // A lane takes a job while it still computes one, so blocks go to lanes with no work left first.
    // The work left is estimated from the cycles per block, with one more for loading K0. Ranks are
    // counted in that order and the lane of rank r takes the counter r places on.
    reg  [LANES-1:0] assign_lane;
    reg  [LANES-1:0] eligible;
    reg  [LANES-1:0] idle_lane;
    reg  [7:0]       lane_counter [0:LANES-1];
    reg  [1:0]       lane_rank [0:LANES-1];
    reg  [3:0]       data_rank [0:LANES-1];
    reg  [1:0]       idle_count;
    reg  [1:0]       busy_before;
    reg  [1:0]       idle_before;
    reg  [LANES-1:0] offer_lane;
    reg  [LANES-1:0] offer_base;
    reg  [LANES-1:0] offer_next;        // eligible lane whose rank equals the room
    reg  [3:0]       assigned;
    reg  [3:0]       offered_base;
    reg  [4:0]       lane_load [0:LANES-1];
    wire [7:0]       base_counter = current ? next_counter : 8'd1;
    integer          l;

    always @(*) begin
        idle_count = 2'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            eligible[l] = ~job_valid[l] & job_ready[l] & (kind_count[l] < OUTSTANDING);
            idle_lane[l] = eligible[l] & (lane_load[l] == 5'd0);
            idle_count = idle_count + {1'b0, idle_lane[l]};
        end
        idle_before = 2'd0;
        busy_before = 2'd0;
        assigned = 4'd0;
        offered_base = 4'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            lane_rank[l] = idle_lane[l] ? idle_before : (idle_count + busy_before);
            offer_base[l] = eligible[l] & (lane_rank[l] < room);
            offer_next[l] = eligible[l] & (lane_rank[l] == room);
            offer_lane[l] = offer_base[l] | (offer_next[l] & room_bump);
            assign_lane[l] = (current | (bind_valid & frame_queue_empty)) & offer_lane[l];
            offered_base = offered_base + {3'd0, offer_base[l]};
            lane_counter[l] = base_counter + {6'd0, lane_rank[l]};
            data_rank[l] = {2'd0, lane_rank[l]} - {3'd0, base_counter == 8'd1};
            idle_before = idle_before + {1'b0, idle_lane[l]};
            busy_before = busy_before + {1'b0, eligible[l] & ~idle_lane[l]};
            assigned = assigned + {3'd0, assign_lane[l]};
        end
    end

    wire        bump_taken = room_bump & (|offer_next);
    wire [7:0]  counter_base = next_counter + {4'd0, offered_base};
    wire [7:0]  waiting_base = waiting - {4'd0, offered_base};

    // Order and load bookkeeping follows one cycle after the assignment, long before any keystream.
    reg  [LANES-1:0] booked;
    reg  [LANES-1:0] booked_j0;
    reg  [3:0]       booked_rank [0:LANES-1];
    reg  [3:0]       booked_data;       // data jobs among the booked ones
    reg  [LANES-1:0] lane_is_j0;

    always @(*) begin
        booked_data = 4'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            lane_is_j0[l] = (lane_counter[l] == 8'd1);
            booked_data = booked_data + {3'd0, booked[l] & ~booked_j0[l]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booked <= {LANES{1'b0}};
            booked_j0 <= {LANES{1'b0}};
            for (l = 0; l < LANES; l = l + 1) begin
                booked_rank[l] <= 4'd0;
                lane_load[l] <= 5'd0;
            end
        end else begin
            booked <= assign_lane;
            booked_j0 <= assign_lane & lane_is_j0;
            for (l = 0; l < LANES; l = l + 1) begin
                booked_rank[l] <= data_rank[l];
                if (booked[l]) begin
                    lane_load[l] <= lane_load[l] + (job_aes256 ? 5'd14 : 5'd10) - {4'd0, lane_load[l] != 5'd0};
                end else if (lane_load[l] != 5'd0) begin
                    lane_load[l] <= lane_load[l] - 5'd1;
                end
            end
        end
    end

    reg  [1:0]       j0_booked_lane;
    wire             j0_booked = |booked_j0;

    always @(*) begin
        j0_booked_lane = 2'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (booked_j0[l]) begin
                j0_booked_lane = l[1:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current <= 1'b0;
            next_counter <= 8'd1;
            waiting <= 8'd0;
            job_valid <= {LANES{1'b0}};
            job_sa <= 5'd0;
            job_aes256 <= 1'b0;
            job_iv <= 96'd0;
            job_counter <= {(32 * LANES){1'b0}};
        end else begin
            job_valid <= job_valid & ~job_ready;
            if (idle) begin
                current <= bind_valid;
                job_sa <= bind_sa;
                job_aes256 <= bind_aes256;
                job_iv <= bind_iv;
                next_counter <= 8'd1 + {4'd0, offered_base};
                waiting <= bind_blocks + 8'd1 - {4'd0, offered_base};
            end else if (load) begin
                current <= 1'b1;
                {job_sa, job_aes256, job_iv} <= frame_queue_head;
                next_counter <= 8'd1;
                waiting <= (close_queue_empty ? (blocks_now + {7'd0, block_request}) : close_queue_head) + 8'd1;
            end else if (frame_issued) begin
                current <= 1'b0;
            end else if (current) begin
                next_counter <= bump_taken ? counter_base + 8'd1 : counter_base;
                waiting <= (request & ~bump_taken) ? waiting_base + 8'd1 : waiting_base;
            end
            // A lane on offer holds no job, so its counter can load whether or not the frame binds.
            for (l = 0; l < LANES; l = l + 1) begin
                if (assign_lane[l]) begin
                    job_valid[l] <= 1'b1;
                end
                if (offer_lane[l]) begin
                    job_counter[32 * l +: 32] <= {24'd0, lane_counter[l]};
                end
            end
        end
    end

    // KEYSTREAM RETURN
    // Each lane's head block is taken, in issue order, into a one-block store whenever that store is
    // empty, and the egress reads the store or, while it is empty, the lane itself. The lanes' ready
    // inputs then depend only on registers here and never on the egress, whose frame logic is deep.
    // The lane at the head of each order queue is kept one-hot in a register for the same reason.
    reg  [LANES-1:0] j0_from;           // lane of the oldest J0 job not yet taken
    reg  [LANES-1:0] data_from;         // lane of the oldest data job not yet taken
    reg  [LANES-1:0] head_is_j0;

    reg  [127:0] j0_store;
    reg          j0_held;
    reg  [127:0] data_store;
    reg          data_held;
    reg  [127:0] j0_lane_block;
    reg  [127:0] data_lane_block;

    always @(*) begin
        j0_lane_block = 128'd0;
        data_lane_block = 128'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            head_is_j0[l] = kind[l][0];
            j0_lane_block = j0_lane_block | (ks_data[128 * l +: 128] & {128{j0_from[l]}});
            data_lane_block = data_lane_block | (ks_data[128 * l +: 128] & {128{data_from[l]}});
        end
    end

    wire [LANES-1:0] j0_ready_lane = j0_from & ks_valid & head_is_j0;
    wire [LANES-1:0] data_ready_lane = data_from & ks_valid & ~head_is_j0;
    wire [LANES-1:0] j0_take_lane = j0_ready_lane & {LANES{~j0_held}};
    wire [LANES-1:0] data_take_lane = data_ready_lane & {LANES{~data_held}};
    wire             j0_take = |j0_take_lane;
    wire             data_take = |data_take_lane;

    assign ks_ready = j0_take_lane | data_take_lane;
    assign j0_valid = j0_held | (|j0_ready_lane);
    assign j0_block = j0_held ? j0_store : j0_lane_block;
    assign data_valid = data_held | (|data_ready_lane);
    assign data_block = data_held ? data_store : data_lane_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            j0_held <= 1'b0;
            data_held <= 1'b0;
        end else begin
            j0_held <= j0_valid & ~j0_pop;
            data_held <= data_valid & ~data_pop;
        end
    end

    always @(posedge clk) begin
        if (!j0_held) begin
            j0_store <= j0_lane_block;
        end
        if (!data_held) begin
            data_store <= data_lane_block;
        end
    end

    // Head lanes after this cycle's bookings and takes
    wire [4:0]  j0_read_next = j0_read + {4'd0, j0_take};
    wire [4:0]  j0_write_next = j0_write + {4'd0, j0_booked};
    wire [4:0]  data_read_next = data_read + {4'd0, data_take};
    wire [4:0]  data_write_next = data_write + {1'b0, booked_data};
    reg  [1:0]  j0_head_next;
    reg  [1:0]  data_head_next;

    always @(*) begin
        j0_head_next = j0_lane[j0_read_next[3:0]];
        if (j0_booked & (j0_write[3:0] == j0_read_next[3:0])) begin
            j0_head_next = j0_booked_lane;
        end
        data_head_next = data_lane[data_read_next[3:0]];
        for (l = 0; l < LANES; l = l + 1) begin
            if (booked[l] & ~booked_j0[l] & (((data_write[3:0] + booked_rank[l]) & 4'hF) == data_read_next[3:0])) begin
                data_head_next = l[1:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            j0_from <= {LANES{1'b0}};
            data_from <= {LANES{1'b0}};
        end else begin
            for (l = 0; l < LANES; l = l + 1) begin
                j0_from[l] <= (j0_write_next != j0_read_next) & (j0_head_next == l[1:0]);
                data_from[l] <= (data_write_next != data_read_next) & (data_head_next == l[1:0]);
            end
        end
    end

    // Issue order of J0 and data jobs, and the kind of each job per lane.
    integer m;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            j0_write <= 5'd0;
            j0_read <= 5'd0;
            data_write <= 5'd0;
            data_read <= 5'd0;
            for (m = 0; m < LANES; m = m + 1) begin
                kind[m] <= {OUTSTANDING{1'b0}};
                kind_count[m] <= 3'd0;
            end
            for (m = 0; m < ORDER; m = m + 1) begin
                j0_lane[m] <= 2'd0;
                data_lane[m] <= 2'd0;
            end
        end else begin
            if (j0_booked) begin
                j0_lane[j0_write[3:0]] <= j0_booked_lane;
                j0_write <= j0_write + 5'd1;
            end
            if (j0_take) begin
                j0_read <= j0_read + 5'd1;
            end
            for (m = 0; m < LANES; m = m + 1) begin
                if (booked[m] & ~booked_j0[m]) begin
                    data_lane[(data_write[3:0] + booked_rank[m]) & 4'hF] <= m[1:0];
                end
            end
            data_write <= data_write_next;
            if (data_take) begin
                data_read <= data_read + 5'd1;
            end
            for (m = 0; m < LANES; m = m + 1) begin
                // Jobs leave the kind queue from the low end, new ones enter above the count.
                if (ks_ready[m] & booked[m]) begin
                    kind[m] <= (kind[m] >> 1) | ({{(OUTSTANDING - 1){1'b0}}, booked_j0[m]} << (kind_count[m] - 3'd1));
                end else if (ks_ready[m]) begin
                    kind[m] <= kind[m] >> 1;
                    kind_count[m] <= kind_count[m] - 3'd1;
                end else if (booked[m]) begin
                    kind[m] <= kind[m] | ({{(OUTSTANDING - 1){1'b0}}, booked_j0[m]} << kind_count[m]);
                    kind_count[m] <= kind_count[m] + 3'd1;
                end
            end
        end
    end

    wire       j0_pending = (j0_write != j0_read);
    wire       data_pending = (data_write != data_read);
    wire [4:0] j0_used = j0_write - j0_read;
    wire [4:0] data_used = data_write - data_read;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(data_pop && !data_valid));
            assert (!(j0_pop && !j0_valid));
            assert (!(bind_valid && !idle && frames_full));
            assert ((j0_used <= ORDER) && (data_used <= ORDER));
        end
    end

    assign busy = current | (job_valid != {LANES{1'b0}}) | (booked != {LANES{1'b0}}) | j0_pending | data_pending
                | j0_held | data_held | ~frame_queue_empty;

endmodule
