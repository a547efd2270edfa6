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
    wire        frame_queue_empty;
    wire [1:0]  frame_queue_count;
    wire [101:0] frame_queue_head;
    wire        close_queue_empty;
    wire [7:0]  close_queue_head;

    reg         current;                // job fields hold a frame with blocks still to hand out
    reg  [7:0]  next_counter;           // counter value of the next block, 1 being J0
    reg  [7:0]  waiting;                // blocks of the current frame requested and not handed out

    // The binding arrives late in its cycle, so it only gates valid bits and the job fields load
    // from it in every idle cycle.
    wire        idle = ~current & frame_queue_empty;
    wire        direct = bind_valid & idle;
    wire        load = ~current & ~frame_queue_empty;

    assign bind_full = frame_queue_count == 2'd2;

    // The current frame is still in the parser while its close has not arrived, and then each new
    // block request of the parser is its own.
    wire        current_open = current & close_queue_empty;
    wire        request = block_request & current_open;
    wire [1:0]  room_current = (waiting >= 8'd3) ? 2'd3 : (waiting[1:0] + {1'b0, request});
    wire [1:0]  room_direct = (bind_blocks >= 8'd2) ? 2'd3 : (bind_blocks[1:0] + 2'd1);
    wire        all_handed = ~close_queue_empty & (waiting == 8'd0);
    wire        jobs_drained = &(~job_valid | job_ready);
    wire        frame_issued = current & all_handed & jobs_drained;

    sync_fifo #(
        .WIDTH(102),
        .DEPTH(2),
        .ADDR_BITS(1)
    ) u_frame_queue (
        .clk(clk),
        .rst_n(rst_n),
        .push(bind_valid & ~idle),
        .push_data({bind_sa, bind_aes256, bind_iv}),
        .pop(load),
        .head(frame_queue_head),
        .empty(frame_queue_empty),
        .full(),
        .count(frame_queue_count)
    );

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
    reg  [3:0]       assigned;
    reg  [3:0]       offered;
    reg  [3:0]       data_assigned;
    reg  [4:0]       lane_load [0:LANES-1];
    wire [1:0]       room = current ? room_current : room_direct;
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
        offered = 4'd0;
        data_assigned = 4'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            lane_rank[l] = idle_lane[l] ? idle_before : (idle_count + busy_before);
            offer_lane[l] = eligible[l] & (lane_rank[l] < room);
            assign_lane[l] = (current | (bind_valid & frame_queue_empty)) & offer_lane[l];
            offered = offered + {3'd0, offer_lane[l]};
            lane_counter[l] = base_counter + {6'd0, lane_rank[l]};
            data_rank[l] = {2'd0, lane_rank[l]} - {3'd0, base_counter == 8'd1};
            idle_before = idle_before + {1'b0, idle_lane[l]};
            busy_before = busy_before + {1'b0, eligible[l] & ~idle_lane[l]};
            assigned = assigned + {3'd0, assign_lane[l]};
            data_assigned = data_assigned + {3'd0, assign_lane[l] & (lane_counter[l] != 8'd1)};
        end
    end

    // Order and load bookkeeping follows one cycle after the assignment, long before any keystream.
    reg  [LANES-1:0] booked;
    reg  [LANES-1:0] booked_j0;
    reg  [3:0]       booked_rank [0:LANES-1];
    reg  [3:0]       booked_data;
    reg  [LANES-1:0] lane_is_j0;

    always @(*) begin
        for (l = 0; l < LANES; l = l + 1) begin
            lane_is_j0[l] = (lane_counter[l] == 8'd1);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booked <= {LANES{1'b0}};
            booked_j0 <= {LANES{1'b0}};
            booked_data <= 4'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                booked_rank[l] <= 4'd0;
                lane_load[l] <= 5'd0;
            end
        end else begin
            booked <= assign_lane;
            booked_j0 <= assign_lane & lane_is_j0;
            booked_data <= data_assigned;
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
                next_counter <= 8'd1 + {4'd0, offered};
                waiting <= bind_blocks + 8'd1 - {4'd0, offered};
            end else if (load) begin
                current <= 1'b1;
                {job_sa, job_aes256, job_iv} <= frame_queue_head;
                next_counter <= 8'd1;
                waiting <= (close_queue_empty ? (blocks_now + {7'd0, block_request}) : close_queue_head) + 8'd1;
            end else if (frame_issued) begin
                current <= 1'b0;
            end else if (current) begin
                next_counter <= next_counter + {4'd0, offered};
                waiting <= waiting + {7'd0, request} - {4'd0, offered};
            end
            for (l = 0; l < LANES; l = l + 1) begin
                if (assign_lane[l]) begin
                    job_valid[l] <= 1'b1;
                    job_counter[32 * l +: 32] <= {24'd0, lane_counter[l]};
                end
            end
        end
    end

    // KEYSTREAM RETURN
    // J0 blocks are taken as soon as they come, data blocks when the egress asks, each in issue order.
    wire [1:0]  j0_head = j0_lane[j0_read[3:0]];
    wire [1:0]  data_head = data_lane[data_read[3:0]];
    wire        j0_pending = (j0_write != j0_read);
    wire        data_pending = (data_write != data_read);
    wire        j0_ready_lane = j0_pending & ks_valid[j0_head] & kind[j0_head][0];
    wire        data_ready_lane = data_pending & ks_valid[data_head] & ~kind[data_head][0];

    reg  [127:0] j0_store;
    reg          j0_held;

    wire         j0_direct = j0_pop & ~j0_held;
    wire         j0_buffer = j0_ready_lane & ~j0_direct & (~j0_held | j0_pop);
    wire         j0_take = j0_direct | j0_buffer;
    wire         data_take = data_pop;

    assign j0_valid = j0_held | j0_ready_lane;
    assign j0_block = j0_held ? j0_store : ks_data[128 * j0_head +: 128];
    assign data_valid = data_ready_lane;
    assign data_block = ks_data[128 * data_head +: 128];

    genvar g;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_ready
            assign ks_ready[g] = (j0_take & (j0_head == g)) | (data_take & (data_head == g));
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            j0_held <= 1'b0;
        end else begin
            j0_held <= j0_buffer | (j0_held & ~j0_pop);
        end
    end

    always @(posedge clk) begin
        if (j0_buffer) begin
            j0_store <= ks_data[128 * j0_head +: 128];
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
            data_write <= data_write + {1'b0, booked_data};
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

    wire [4:0] j0_used = j0_write - j0_read;
    wire [4:0] data_used = data_write - data_read;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(data_pop && !data_valid));
            assert (!(j0_pop && !j0_valid));
            assert ((j0_used <= ORDER) && (data_used <= ORDER));
        end
    end

    assign busy = current | (job_valid != {LANES{1'b0}}) | (booked != {LANES{1'b0}}) | j0_pending | data_pending
                | j0_held | ~frame_queue_empty;

endmodule
