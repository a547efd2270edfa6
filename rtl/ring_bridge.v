// Crossing of one ring request at a time into the core clock and of its answer back.

module ring_bridge (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_req,
    output wire        ring_ack,
    output wire        ring_core_alive,
    input  wire        ring_write,
    input  wire        ring_addr_high,
    input  wire [15:0] ring_addr,
    input  wire [63:0] ring_wdata,
    output wire [1:0]  ring_status,
    output wire [63:0] ring_rdata,
    output reg         cmd_start,
    output reg         cmd_write,
    output reg         cmd_addr_high,
    output reg  [15:0] cmd_addr,
    output reg  [63:0] cmd_wdata,
    input  wire        cmd_done,
    input  wire [1:0]  cmd_status,
    input  wire [63:0] cmd_rdata
);

    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_EXEC = 2'd1;
    localparam [1:0] CORE_HOLD = 2'd2;

    // SYNCHRONIZERS
    wire req_seen;
    reg  ack;

    sync_bit u_req_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(ring_req),
        .q(req_seen)
    );

    sync_bit u_ack_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(ack),
        .q(ring_ack)
    );

    // Core reset seen in the ring domain
    sync_bit u_core_alive_sync (
        .clk(ring_clk),
        .rst_n(core_rst_n),
        .d(1'b1),
        .q(ring_core_alive)
    );

    // The answer registers of the command unit hold from done until the next command, which is taken
    // only after req has fallen, so the ring side reads them directly.
    assign ring_status = cmd_status;
    assign ring_rdata = cmd_rdata;

    // CORE SIDE
    // The request fields are captured only after the synchronized req is seen, and the answer is held
    // until req falls. Armed records that req was seen low since the last capture. A ring reset holds
    // req low for at least four ring cycles, which sets armed while a request is still executing here,
    // so its answer is dropped and the next rise of req is taken as a new request. A core reset clears
    // armed, and the first low req after release sets it again.
    reg [1:0] core_state;
    reg       armed;

    wire capture = (core_state == CORE_IDLE) & req_seen & armed;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            armed <= 1'b0;
            ack <= 1'b0;
            cmd_start <= 1'b0;
            cmd_write <= 1'b0;
            cmd_addr_high <= 1'b0;
        end else begin
            cmd_start <= 1'b0;

            if (!req_seen) begin
                armed <= 1'b1;
            end

            case (core_state)
                CORE_IDLE: begin
                    if (capture) begin
                        cmd_write <= ring_write;
                        cmd_addr_high <= ring_addr_high;
                        cmd_start <= 1'b1;
                        armed <= 1'b0;
                        core_state <= CORE_EXEC;
                    end
                end

                CORE_EXEC: begin
                    if (cmd_done) begin
                        if (req_seen && !armed) begin
                            ack <= 1'b1;
                            core_state <= CORE_HOLD;
                        end else begin
                            core_state <= CORE_IDLE;
                        end
                    end
                end

                default: begin
                    if (!req_seen) begin
                        ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // The lanes write a round key straight from these fields, so a core reset must not clear them in the
    // middle of a key write. They load only at a capture, which never falls within a command.
    always @(posedge core_clk) begin
        if (capture) begin
            cmd_addr <= ring_addr;
            cmd_wdata <= ring_wdata;
        end
    end

endmodule
