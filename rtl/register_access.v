// Host register and table access, with the memory BIST and table clear sequence.

module register_access #(
    parameter LANES = 3
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               cmd_start,
    input  wire               cmd_write,
    input  wire               cmd_addr_high,
    input  wire [15:0]        cmd_addr,
    input  wire [63:0]        cmd_wdata,
    output reg                cmd_done,
    output reg  [1:0]         cmd_status,
    output reg  [63:0]        cmd_rdata,
    input  wire [31:0]        sa_valid,
    output reg                sc_req,
    output wire               sc_we,
    output wire [5:0]         sc_addr,
    output wire [63:0]        sc_wdata,
    input  wire               sc_done,
    input  wire [1:0]         sc_status,
    input  wire [63:0]        sc_rdata,
    output reg                hk_req,
    output wire               hk_we,
    output wire [5:0]         hk_addr,
    output wire [63:0]        hk_wdata,
    input  wire               hk_done,
    input  wire [1:0]         hk_status,
    output reg                pn_req,
    output wire               pn_we,
    output wire [4:0]         pn_addr,
    output wire [63:0]        pn_wdata,
    input  wire               pn_done,
    input  wire [1:0]         pn_status,
    input  wire [63:0]        pn_rdata,
    output reg                key_wr,
    output wire [9:0]         key_wr_addr,
    output wire [63:0]        key_wr_data,
    input  wire [LANES-1:0]   key_done,
    output reg                stats_req,
    output wire               stats_we,
    output wire [1:0]         stats_space,
    output wire [7:0]         stats_addr,
    output wire [63:0]        stats_wdata,
    input  wire               stats_done,
    input  wire [63:0]        stats_rdata,
    input  wire               stats_idle,
    output reg                quiesce,
    input  wire               idle,
    output reg                tables_cleared,
    output reg                ready_enable,
    output reg                march_start,
    output reg                clear_start,
    input  wire               bist_done,
    input  wire [2*LANES+6:0] bist_result
);

    localparam [63:0] ID_VALUE = 64'h4D41_4353_0001_0000;

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_REFUSED = 2'd1;
    localparam [1:0] STATUS_BAD_ADDRESS = 2'd2;

    localparam [1:0] SPACE_UPLINK = 2'd0;
    localparam [1:0] SPACE_SC = 2'd1;
    localparam [1:0] SPACE_SA = 2'd2;

    localparam [2:0] SEQ_DRAIN = 3'd0;
    localparam [2:0] SEQ_MARCH = 3'd1;
    localparam [2:0] SEQ_CLEAR = 3'd2;
    localparam [2:0] SEQ_RELEASE = 3'd3;
    localparam [2:0] SEQ_RUN = 3'd4;

    // DECODE
    // The command fields hold until the next command, so their decode is registered and the command
    // starts one cycle after its capture. Decode and acceptance in the capture cycle missed setup by
    // up to 1.6 ns at the slow corner.
    reg        at_id;
    reg        at_status;
    reg        at_bist_control;
    reg        at_bist_result;
    reg        at_uplink;
    reg        at_key;
    reg        at_sc;
    reg        at_hash;
    reg        at_pn;
    reg        at_counter_sc;
    reg        at_counter_sa;
    reg        addr_high;
    reg  [4:0] sa;
    reg        start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_id <= 1'b0;
            at_status <= 1'b0;
            at_bist_control <= 1'b0;
            at_bist_result <= 1'b0;
            at_uplink <= 1'b0;
            at_key <= 1'b0;
            at_sc <= 1'b0;
            at_hash <= 1'b0;
            at_pn <= 1'b0;
            at_counter_sc <= 1'b0;
            at_counter_sa <= 1'b0;
            addr_high <= 1'b0;
            sa <= 5'd0;
            start <= 1'b0;
        end else begin
            at_id <= (cmd_addr == 16'h0000);
            at_status <= (cmd_addr == 16'h0001);
            at_bist_control <= (cmd_addr == 16'h0002);
            at_bist_result <= (cmd_addr == 16'h0003);
            at_uplink <= (cmd_addr[15:3] == 13'h0002) & (cmd_addr[2:0] < 3'd6);
            at_key <= (cmd_addr[15:10] == 6'b000100);
            at_sc <= (cmd_addr[15:6] == 10'b0010000000);
            at_hash <= (cmd_addr[15:6] == 10'b0010000100);
            at_pn <= (cmd_addr[15:5] == 11'b00100010000);
            at_counter_sc <= (cmd_addr[15:8] == 8'h30);
            at_counter_sa <= (cmd_addr[15:8] == 8'h31);
            addr_high <= cmd_addr_high;
            if (cmd_addr[15:10] == 6'b000100) begin
                sa <= cmd_addr[9:5];
            end else if (cmd_addr[15:6] == 10'b0010000100) begin
                sa <= cmd_addr[5:1];
            end else begin
                sa <= cmd_addr[4:0];
            end
            start <= cmd_start;
        end
    end

    wire at_register = at_id | at_status | at_bist_control | at_bist_result | at_uplink;
    wire at_memory = at_key | at_sc | at_hash | at_pn | at_counter_sc | at_counter_sa;
    wire mapped = ~addr_high & (at_register | at_memory);

    wire sa_locked = sa_valid[sa] & (at_key | at_hash | at_pn);

    // ACCEPTANCE
    reg  [2:0] seq_state;
    wire maintenance = (seq_state != SEQ_RUN);
    wire read_only = at_id | at_status | at_bist_result;
    wire write_only = at_key | at_hash;
    wire refused = (cmd_write & read_only)
                 | (~cmd_write & write_only)
                 | (maintenance & (cmd_write | at_memory))
                 | (cmd_write & sa_locked);
    wire accepted = start & mapped & ~refused;
    wire bist_go = accepted & at_bist_control & cmd_write & cmd_wdata[0];

    // STATUS REGISTER
    reg clear_running;
    reg bist_mode;
    reg bist_finished;

    wire [63:0] status_value = {59'd0, ready_enable & ~quiesce, bist_finished & (|bist_result), bist_finished, bist_mode, clear_running};

    reg [63:0] register_value;

    always @(*) begin
        if (at_id) begin
            register_value = ID_VALUE;
        end else if (at_status) begin
            register_value = status_value;
        end else if (at_bist_result) begin
            register_value = {{(57 - 2 * LANES){1'b0}}, bist_result};
        end else begin
            register_value = 64'h0;
        end
    end

    // COMMANDS
    // Fields come straight from the crossing's capture registers, which hold until the next command.
    assign sc_we = cmd_write;
    assign sc_addr = cmd_addr[5:0];
    assign sc_wdata = cmd_wdata;
    assign hk_we = cmd_write;
    assign hk_addr = cmd_addr[5:0];
    assign hk_wdata = cmd_wdata;
    assign pn_we = cmd_write;
    assign pn_addr = cmd_addr[4:0];
    assign pn_wdata = cmd_wdata;
    assign key_wr_addr = cmd_addr[9:0];
    assign key_wr_data = cmd_wdata;
    assign stats_we = cmd_write;
    assign stats_space = at_uplink ? SPACE_UPLINK : (at_counter_sc ? SPACE_SC : SPACE_SA);
    assign stats_addr = cmd_addr[7:0];
    assign stats_wdata = cmd_wdata;

    reg  waiting;
    wire port_done = (sc_req & sc_done) | (hk_req & hk_done) | (pn_req & pn_done) | (stats_req & stats_done)
                   | (key_wr & (&key_done));

    reg [1:0]  port_status;
    reg [63:0] port_rdata;

    always @(*) begin
        if (sc_req) begin
            port_status = sc_status;
            port_rdata = sc_rdata;
        end else if (hk_req) begin
            port_status = hk_status;
            port_rdata = 64'h0;
        end else if (pn_req) begin
            port_status = pn_status;
            port_rdata = pn_rdata;
        end else if (key_wr) begin
            port_status = STATUS_OK;
            port_rdata = 64'h0;
        end else begin
            port_status = STATUS_OK;
            port_rdata = stats_rdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            cmd_done <= 1'b0;
            cmd_status <= STATUS_OK;
            cmd_rdata <= 64'h0;
            sc_req <= 1'b0;
            hk_req <= 1'b0;
            pn_req <= 1'b0;
            stats_req <= 1'b0;
        end else begin
            cmd_done <= 1'b0;

            if (waiting) begin
                if (port_done) begin
                    waiting <= 1'b0;
                    sc_req <= 1'b0;
                    hk_req <= 1'b0;
                    pn_req <= 1'b0;
                    stats_req <= 1'b0;
                    cmd_done <= 1'b1;
                    cmd_status <= port_status;
                    cmd_rdata <= port_rdata;
                end
            end else if (start) begin
                cmd_rdata <= 64'h0;
                if (!mapped) begin
                    cmd_done <= 1'b1;
                    cmd_status <= STATUS_BAD_ADDRESS;
                end else if (refused) begin
                    cmd_done <= 1'b1;
                    cmd_status <= STATUS_REFUSED;
                end else if (at_key) begin
                    waiting <= 1'b1;
                end else if (at_sc) begin
                    sc_req <= 1'b1;
                    waiting <= 1'b1;
                end else if (at_hash) begin
                    hk_req <= 1'b1;
                    waiting <= 1'b1;
                end else if (at_pn) begin
                    pn_req <= 1'b1;
                    waiting <= 1'b1;
                end else if (at_uplink || at_counter_sc || at_counter_sa) begin
                    stats_req <= 1'b1;
                    waiting <= 1'b1;
                end else begin
                    cmd_done <= 1'b1;
                    cmd_status <= STATUS_OK;
                    cmd_rdata <= register_value;
                end
            end
        end
    end

    // The lanes load their write address and data on key_wr, so it has no asynchronous reset and a
    // core reset at an edge of a key write cannot split those registers. It is held until every lane
    // has written its copy, and cleared at the first edge of a reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            key_wr <= 1'b0;
        end else if (~waiting & accepted & at_key) begin
            key_wr <= 1'b1;
        end else if (&key_done) begin
            key_wr <= 1'b0;
        end
    end

    // CLEAR AND BIST SEQUENCE
    // Ready_enable falls only once the data plane is idle, because the data plane must still take the
    // rest of the frame in progress when quiesce rises.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state <= SEQ_DRAIN;
            quiesce <= 1'b1;
            ready_enable <= 1'b0;
            tables_cleared <= 1'b0;
            march_start <= 1'b0;
            clear_start <= 1'b0;
            clear_running <= 1'b1;
            bist_mode <= 1'b0;
            bist_finished <= 1'b0;
        end else begin
            tables_cleared <= 1'b0;
            march_start <= 1'b0;
            clear_start <= 1'b0;

            case (seq_state)
                SEQ_DRAIN: begin
                    if (idle && stats_idle) begin
                        ready_enable <= 1'b0;
                        if (bist_mode) begin
                            march_start <= 1'b1;
                            seq_state <= SEQ_MARCH;
                        end else begin
                            clear_start <= 1'b1;
                            seq_state <= SEQ_CLEAR;
                        end
                    end
                end

                SEQ_MARCH: begin
                    if (bist_done) begin
                        clear_start <= 1'b1;
                        clear_running <= 1'b1;
                        bist_mode <= 1'b0;
                        bist_finished <= 1'b1;
                        seq_state <= SEQ_CLEAR;
                    end
                end

                SEQ_CLEAR: begin
                    if (bist_done) begin
                        tables_cleared <= 1'b1;
                        seq_state <= SEQ_RELEASE;
                    end
                end

                SEQ_RELEASE: begin
                    quiesce <= 1'b0;
                    ready_enable <= 1'b1;
                    clear_running <= 1'b0;
                    seq_state <= SEQ_RUN;
                end

                default: begin
                    if (bist_go) begin
                        quiesce <= 1'b1;
                        bist_mode <= 1'b1;
                        bist_finished <= 1'b0;
                        seq_state <= SEQ_DRAIN;
                    end
                end
            endcase
        end
    end

endmodule
