module key_write_lane_top (
    input wire         clk,
    input wire         rst_n,
    input wire         next_job_valid,
    input wire [4:0]   next_job_sa,
    input wire         next_job_aes256,
    input wire         next_ks_ready,
    input wire [63:0]  next_hi_dout,
    input wire [63:0]  next_lo_dout,
    input wire         write_request,
    input wire [9:0]   request_addr,
    input wire [63:0]  request_data,
    input wire         other_lanes_done,
    input wire         reset_drop
);

    // CLOCK AND RESET
    // clock_model.py turns the lane's flip-flops into formal-step registers, so clk is high in the steps
    // that end with a rising edge. rst_n stands for the synchronized core reset. It falls in any step,
    // rises only in the step after an edge, and stays low for at least two edges, as the synchronizer
    // keeps it. It is low in the first step.
    reg       first_step = 1'b1;
    reg       clk_last = 1'b0;
    reg       rst_n_last = 1'b0;
    reg [1:0] low_edges = 2'd0;
    reg       checking = 1'b0;

    always @($global_clock) begin
        first_step <= 1'b0;
        clk_last <= clk;
        rst_n_last <= rst_n;

        if (rst_n) begin
            low_edges <= 2'd0;
            checking <= checking | ~first_step;
        end else if (clk && low_edges != 2'd3) begin
            low_edges <= low_edges + 2'd1;
        end

        if (first_step) begin
            assume (!rst_n);
        end else if (rst_n && !rst_n_last) begin
            assume (clk_last && low_edges >= 2'd2);
        end
    end

    // LANE INPUTS
    // Every input but the reset comes from registers of the same clock, so it changes only at an edge.
    // The job side and the macro outputs are free.
    reg         job_valid = 1'b0;
    reg  [4:0]  job_sa = 5'd0;
    reg         job_aes256 = 1'b0;
    reg         ks_ready = 1'b0;
    reg  [63:0] rk_hi_dout = 64'd0;
    reg  [63:0] rk_lo_dout = 64'd0;

    always @($global_clock) begin
        if (clk) begin
            job_valid <= next_job_valid;
            job_sa <= next_job_sa;
            job_aes256 <= next_job_aes256;
            ks_ready <= next_ks_ready;
            rk_hi_dout <= next_hi_dout;
            rk_lo_dout <= next_lo_dout;
        end
    end

    // HOST KEY WRITE
    // As the register access drives it, key_wr rises with its address and data and holds all three until
    // key_done. It falls once the other lanes are done too, or at an edge with the reset asserted, where
    // the register access may clear it at that edge or the next. The fields follow other commands while
    // key_wr is low. The fields of the latest request are kept for the check.
    reg         key_wr = 1'b0;
    reg  [9:0]  key_wr_addr = 10'd0;
    reg  [63:0] key_wr_data = 64'd0;
    wire        key_done;
    reg         requested = 1'b0;
    reg  [9:0]  requested_addr = 10'd0;
    reg  [63:0] requested_data = 64'd0;

    always @($global_clock) begin
        if (clk) begin
            if (!key_wr) begin
                key_wr_addr <= request_addr;
                key_wr_data <= request_data;
                if (write_request) begin
                    key_wr <= 1'b1;
                    requested <= 1'b1;
                    requested_addr <= request_addr;
                    requested_data <= request_data;
                end
            end else if ((key_done && other_lanes_done) || (!rst_n && (reset_drop || !rst_n_last))) begin
                key_wr <= 1'b0;
            end
        end
    end

    // DESIGN
    wire         job_ready;
    wire         ks_valid;
    wire [127:0] ks_data;
    wire         rk_hi_ren;
    wire         rk_hi_wen;
    wire         rk_lo_ren;
    wire         rk_lo_wen;
    wire [8:0]   rk_addr;
    wire [63:0]  rk_din;
    wire         busy;

    aes_lane lane (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_sa(job_sa),
        .job_aes256(job_aes256),
        .job_iv(96'd0),
        .job_counter(32'd0),
        .ks_valid(ks_valid),
        .ks_ready(ks_ready),
        .ks_data(ks_data),
        .key_wr(key_wr),
        .key_wr_addr(key_wr_addr),
        .key_wr_data(key_wr_data),
        .key_done(key_done),
        .rk_hi_ren(rk_hi_ren),
        .rk_hi_wen(rk_hi_wen),
        .rk_lo_ren(rk_lo_ren),
        .rk_lo_wen(rk_lo_wen),
        .rk_addr(rk_addr),
        .rk_din(rk_din),
        .rk_hi_dout(rk_hi_dout),
        .rk_lo_dout(rk_lo_dout),
        .busy(busy)
    );

    // MACRO WRITES
    // The macros take their pins at every edge of clk. A write enable there carries the word address and
    // the data of the latest request, and the half that its address bit 0 selects.
    always @($global_clock) begin
        if (clk && checking) begin
            assert (!(rk_hi_wen && rk_lo_wen));
            if (rk_hi_wen) begin
                assert (requested && !requested_addr[0]);
                assert (rk_addr == requested_addr[9:1]);
                assert (rk_din == requested_data);
            end
            if (rk_lo_wen) begin
                assert (requested && requested_addr[0]);
                assert (rk_addr == requested_addr[9:1]);
                assert (rk_din == requested_data);
            end
        end
    end

    // REACHED
    // The cover run reaches a write enable at the pins after an edge with the reset asserted, which only
    // a write taken old at the edge where the reset falls can leave there.
    reg reset_at_edge = 1'b1;

    always @($global_clock) begin
        if (clk) begin
            reset_at_edge <= !rst_n;
        end
        cover (clk && checking && reset_at_edge && (rk_hi_wen || rk_lo_wen));
    end

endmodule
