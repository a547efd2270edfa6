// Frame counters per SC, per SA and per uplink, updated once per frame verdict.

module statistics (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        stat_valid,
    output wire        stat_ready,
    input  wire [2:0]  stat_verdict,
    input  wire        stat_uplink,
    input  wire        stat_sc_hit,
    input  wire [3:0]  stat_sc,
    input  wire [4:0]  stat_sa,
    input  wire        stat_encrypted,
    input  wire [10:0] stat_octets,
    input  wire        host_req,
    input  wire        host_we,
    input  wire [1:0]  host_space,
    input  wire [7:0]  host_addr,
    input  wire [63:0] host_wdata,
    output reg         host_done,
    output wire [63:0] host_rdata,
    output wire        idle,
    output reg         cnt_sc_ren,
    output reg         cnt_sc_wen,
    output reg  [7:0]  cnt_sc_addr,
    output reg  [63:0] cnt_sc_din,
    input  wire [63:0] cnt_sc_dout,
    output reg         cnt_sa_ren,
    output reg         cnt_sa_wen,
    output reg  [7:0]  cnt_sa_addr,
    output reg  [63:0] cnt_sa_din,
    input  wire [63:0] cnt_sa_dout
);

    localparam [2:0] VERDICT_OK = 3'd0;
    localparam [2:0] VERDICT_UNTAGGED = 3'd1;
    localparam [2:0] VERDICT_BAD_TAG = 3'd2;
    localparam [2:0] VERDICT_NO_SA = 3'd3;
    localparam [2:0] VERDICT_ICV_FAIL = 3'd4;
    localparam [2:0] VERDICT_LATE = 3'd5;

    localparam [1:0] SPACE_UPLINK = 2'd0;
    localparam [1:0] SPACE_SC = 2'd1;

    // EVENT BUFFER
    reg        event_full;
    reg [2:0]  event_verdict;
    reg [5:0]  event_uplink_hit;                   // uplink counter to count, one-hot
    reg        event_sc_hit;
    reg [3:0]  event_sc;
    reg [4:0]  event_sa;
    reg        event_encrypted;
    reg [10:0] event_octets;
    reg [2:0]  step;
    reg        host_mode;

    wire engine_idle = (step == 3'd0);
    wire host_waiting = host_req & ~host_done;
    wire take_event = engine_idle & event_full;
    wire take_host = engine_idle & ~event_full & host_waiting;
    wire accept = stat_valid & stat_ready;

    // Uplink counter index 2 * class + uplink, with the classes untagged, bad tag and no SCI. The counter
    // is chosen before the event is buffered, which keeps the decode out of the increment path.
    wire [2:0] stat_class;
    wire [5:0] stat_uplink_hit;

    assign stat_class[0] = (stat_verdict == VERDICT_UNTAGGED);
    assign stat_class[1] = (stat_verdict == VERDICT_BAD_TAG);
    assign stat_class[2] = (stat_verdict == VERDICT_NO_SA) & ~stat_sc_hit;
    assign stat_uplink_hit = {stat_class[2] & stat_uplink, stat_class[2] & ~stat_uplink,
                              stat_class[1] & stat_uplink, stat_class[1] & ~stat_uplink,
                              stat_class[0] & stat_uplink, stat_class[0] & ~stat_uplink};

    // No event is taken while a host access is standing, so a counter read includes exactly the frames
    // whose events were taken before it was requested.
    assign stat_ready = ~event_full & ~host_req;
    assign idle = ~stat_valid & ~event_full & engine_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_full <= 1'b0;
            event_verdict <= 3'd0;
            event_uplink_hit <= 6'd0;
            event_sc_hit <= 1'b0;
            event_sc <= 4'd0;
            event_sa <= 5'd0;
            event_encrypted <= 1'b0;
            event_octets <= 11'd0;
        end else begin
            if (accept) begin
                event_full <= 1'b1;
                event_verdict <= stat_verdict;
                event_uplink_hit <= stat_uplink_hit;
                event_sc_hit <= stat_sc_hit;
                event_sc <= stat_sc;
                event_sa <= stat_sa;
                event_encrypted <= stat_encrypted;
                event_octets <= stat_octets;
            end else if (take_event) begin
                event_full <= 1'b0;
            end
        end
    end

    // EVENT DECODE
    wire event_ok = (event_verdict == VERDICT_OK);
    wire event_icv_fail = (event_verdict == VERDICT_ICV_FAIL);
    wire event_late = (event_verdict == VERDICT_LATE);
    wire event_no_sa = (event_verdict == VERDICT_NO_SA);
    wire event_bound = event_ok | event_icv_fail | event_late;
    wire event_sc_frames = event_bound | (event_no_sa & event_sc_hit);

    reg [1:0] frames_counter;

    always @(*) begin
        case (event_verdict)
            VERDICT_ICV_FAIL: frames_counter = 2'd1;
            VERDICT_LATE: frames_counter = 2'd2;
            VERDICT_NO_SA: frames_counter = 2'd3;
            default: frames_counter = 2'd0;
        endcase
    end

    wire [7:0] sc_frames_addr = {event_sc, 2'b00, frames_counter};
    wire [7:0] sc_octets_addr = {event_sc, 3'b010, event_encrypted};
    wire [7:0] sa_frames_addr = {event_sa, 1'b0, frames_counter};
    wire [7:0] sa_octets_addr = {event_sa, 3'b011};

    // UPLINK COUNTERS
    reg [31:0] uplink_count [0:5];
    reg [31:0] uplink_selected;

    wire [2:0] host_uplink_index = host_addr[2:0];
    wire uplink_host = take_host & (host_space == SPACE_UPLINK);

    integer index;

    always @(*) begin
        uplink_selected = 32'd0;
        for (index = 0; index < 6; index = index + 1) begin
            uplink_selected = uplink_selected | ({32{event_uplink_hit[index]}} & uplink_count[index]);
        end
    end

    wire [31:0] uplink_next = uplink_selected + 32'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 6; index = index + 1) begin
                uplink_count[index] <= 32'd0;
            end
        end else if (take_event) begin
            for (index = 0; index < 6; index = index + 1) begin
                if (event_uplink_hit[index]) begin
                    uplink_count[index] <= uplink_next;
                end
            end
        end else if (uplink_host && host_we) begin
            uplink_count[host_uplink_index] <= host_wdata[31:0];
        end
    end

    // UPDATE ENGINE
    // An update reads its first word in step 1 and its second in step 3. Each word then stays in its read
    // register for two cycles, in which it is added in two halves and written back: the low 16 bits and
    // the all-ones flags of the upper bytes in steps 3 and 5, the upper 48 bits and the write in steps 4
    // and 6. A 64-bit add in one cycle does not fit the clock. Host accesses and updates never overlap,
    // so a host write to a counter that an update holds lands after its write.
    reg        sc_first;
    reg        sc_second;
    reg        sa_first;
    reg        sa_second;
    reg [7:0]  sc_first_addr;
    reg [7:0]  sc_second_addr;
    reg [7:0]  sa_first_addr;
    reg [7:0]  sa_second_addr;
    reg [10:0] octets;
    reg [10:0] increment;
    reg        host_write;
    reg [63:0] sc_read_data;
    reg [63:0] sa_read_data;
    reg [21:0] sc_partial;
    reg [21:0] sa_partial;

    // Low half: {upper byte all-ones flags, carry, low 16 bits}.
    function [21:0] add_low;
        input [63:0] value;
        input [10:0] addend;
        integer      block;
        begin
            add_low[16:0] = {1'b0, value[15:0]} + {6'd0, addend};
            for (block = 0; block < 5; block = block + 1) begin
                add_low[17 + block] = &value[16 + 8 * block +: 8];
            end
        end
    endfunction

    function [63:0] add_high;
        input [63:0] value;
        input [21:0] partial;
        reg          carry;
        integer      block;
        integer      lower;
        begin
            add_high[15:0] = partial[15:0];
            for (block = 0; block < 6; block = block + 1) begin
                carry = partial[16];
                for (lower = 0; lower < block; lower = lower + 1) begin
                    carry = carry & partial[17 + lower];
                end
                add_high[16 + 8 * block +: 8] = value[16 + 8 * block +: 8] + {7'd0, carry};
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
            host_mode <= 1'b0;
            host_write <= 1'b0;
            host_done <= 1'b0;
            sc_first <= 1'b0;
            sc_second <= 1'b0;
            sa_first <= 1'b0;
            sa_second <= 1'b0;
            sc_first_addr <= 8'h00;
            sc_second_addr <= 8'h00;
            sa_first_addr <= 8'h00;
            sa_second_addr <= 8'h00;
            octets <= 11'd0;
            increment <= 11'd0;
            sc_partial <= 22'd0;
            sa_partial <= 22'd0;
        end else begin
            host_done <= 1'b0;

            if (take_event) begin
                sc_first <= event_sc_frames;
                sc_second <= event_ok;
                sa_first <= event_bound;
                sa_second <= event_ok;
                sc_first_addr <= sc_frames_addr;
                sc_second_addr <= sc_octets_addr;
                sa_first_addr <= sa_frames_addr;
                sa_second_addr <= sa_octets_addr;
                octets <= event_octets;
                increment <= 11'd1;
                host_mode <= 1'b0;
                if (event_sc_frames) begin
                    step <= 3'd1;
                end
            end else if (take_host) begin
                host_mode <= 1'b1;
                host_write <= host_we;
                if (host_space == SPACE_UPLINK) begin
                    host_done <= 1'b1;
                end else begin
                    step <= 3'd1;
                end
            end else if (host_mode) begin
                case (step)
                    3'd1: begin
                        if (host_write) begin
                            host_done <= 1'b1;
                            step <= 3'd0;
                        end else begin
                            step <= 3'd2;
                        end
                    end
                    3'd2: begin
                        step <= 3'd3;
                    end
                    3'd3: begin
                        host_done <= 1'b1;
                        step <= 3'd0;
                    end
                    default: begin
                        step <= 3'd0;
                    end
                endcase
            end else if (!engine_idle) begin
                step <= (step == 3'd6) ? 3'd0 : step + 3'd1;
                if (step == 3'd3 || step == 3'd5) begin
                    sc_partial <= add_low(sc_read_data, increment);
                    sa_partial <= add_low(sa_read_data, increment);
                end
                if (step == 3'd4) begin
                    increment <= octets;
                end
            end
        end
    end

    // COUNTER MACROS
    // Read data are registered at the macros in every cycle, with no logic in front.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sc_read_data <= 64'h0;
            sa_read_data <= 64'h0;
        end else begin
            sc_read_data <= cnt_sc_dout;
            sa_read_data <= cnt_sa_dout;
        end
    end

    // HOST READ DATA
    assign host_rdata = (host_space == SPACE_UPLINK) ? {32'd0, uplink_count[host_uplink_index]}
                      : (host_space == SPACE_SC) ? sc_read_data : sa_read_data;

    wire host_sc_start = take_host & (host_space == SPACE_SC);
    wire host_sa_start = take_host & (host_space != SPACE_SC) & (host_space != SPACE_UPLINK);

    always @(posedge clk) begin
        if (!rst_n) begin
            cnt_sc_ren <= 1'b0;
            cnt_sc_wen <= 1'b0;
            cnt_sc_addr <= 8'h00;
            cnt_sc_din <= 64'h0;
            cnt_sa_ren <= 1'b0;
            cnt_sa_wen <= 1'b0;
            cnt_sa_addr <= 8'h00;
            cnt_sa_din <= 64'h0;
        end else begin
            cnt_sc_ren <= 1'b0;
            cnt_sc_wen <= 1'b0;
            cnt_sa_ren <= 1'b0;
            cnt_sa_wen <= 1'b0;

            if (take_event) begin
                cnt_sc_ren <= event_sc_frames;
                cnt_sc_addr <= sc_frames_addr;
                cnt_sa_ren <= event_bound;
                cnt_sa_addr <= sa_frames_addr;
            end else if (host_sc_start) begin
                cnt_sc_ren <= ~host_we;
                cnt_sc_wen <= host_we;
                cnt_sc_addr <= host_addr;
                cnt_sc_din <= host_wdata;
            end else if (host_sa_start) begin
                cnt_sa_ren <= ~host_we;
                cnt_sa_wen <= host_we;
                cnt_sa_addr <= host_addr;
                cnt_sa_din <= host_wdata;
            end else if (!host_mode) begin
                case (step)
                    3'd2: begin
                        cnt_sc_ren <= sc_second;
                        cnt_sc_addr <= sc_second_addr;
                        cnt_sa_ren <= sa_second;
                        cnt_sa_addr <= sa_second_addr;
                    end
                    3'd4: begin
                        cnt_sc_wen <= sc_first;
                        cnt_sc_addr <= sc_first_addr;
                        cnt_sc_din <= add_high(sc_read_data, sc_partial);
                        cnt_sa_wen <= sa_first;
                        cnt_sa_addr <= sa_first_addr;
                        cnt_sa_din <= add_high(sa_read_data, sa_partial);
                    end
                    3'd6: begin
                        cnt_sc_wen <= sc_second;
                        cnt_sc_addr <= sc_second_addr;
                        cnt_sc_din <= add_high(sc_read_data, sc_partial);
                        cnt_sa_wen <= sa_second;
                        cnt_sa_addr <= sa_second_addr;
                        cnt_sa_din <= add_high(sa_read_data, sa_partial);
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
