// In-flight record of every bound frame with its replay check, and the in-order PN commit.

module replay_commit #(
    parameter FRAMES = 4,
    parameter FRAME_BITS = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bind_valid,
    input  wire [4:0]  bind_sa,
    input  wire [31:0] bind_pn,
    input  wire        attr_valid,
    input  wire [31:0] attr_window,
    input  wire        attr_protect,

    output reg         head_ready,
    output reg         head_late,
    input  wire        commit_valid,
    input  wire        commit_ok,

    output reg         pnm_ren,
    output reg         pnm_wen,
    output reg  [5:0]  pnm_addr,
    output reg  [63:0] pnm_din,
    input  wire [63:0] pnm_dout,

    input  wire        pn_req,
    input  wire        pn_we,
    input  wire [4:0]  pn_addr,
    input  wire [63:0] pn_wdata,
    output reg         pn_done,
    output reg  [1:0]  pn_status,
    output wire [63:0] pn_rdata,

    output wire        busy
);

    // RECORDS
    reg  [FRAMES-1:0] used;
    reg  [FRAMES-1:0] attr_ready;
    reg  [FRAMES-1:0] copy_ready;
    reg  [FRAMES-1:0] forwarded;        // a commit has overtaken the PN read
    reg  [4:0]        record_sa   [0:FRAMES-1];
    reg  [31:0]       record_pn   [0:FRAMES-1];
    reg  [32:0]       record_limit [0:FRAMES-1];     // PN plus replay window
    reg               record_protect [0:FRAMES-1];
    reg  [32:0]       record_next [0:FRAMES-1];      // next_pn as seen by this frame

    reg  [FRAME_BITS-1:0] tail;
    reg  [FRAME_BITS-1:0] head;
    reg  [FRAME_BITS-1:0] attr_pointer;
    reg  [32:0] head_next_pn;

    // PN PORT
    // Commits write first, then the PN read of a new binding, then the host.
    reg         read_pending;
    reg  [4:0]  read_sa;
    reg  [FRAME_BITS-1:0] read_record;
    reg  [2:0]  read_stage;
    reg  [FRAME_BITS-1:0] stage_record1;
    reg  [FRAME_BITS-1:0] stage_record2;
    reg  [FRAME_BITS-1:0] stage_record3;
    reg  [63:0] pn_capture;
    reg  [2:0]  host_stage;

    reg         attr_held;
    reg  [31:0] attr_held_window;
    reg         attr_held_protect;
    reg  [31:0] attr_held_pn;

    wire        commit_write_now = commit_valid & commit_ok;
    wire        read_issue = read_pending & ~commit_write_now;
    wire [4:0]  head_sa = record_sa[head];

    // A commit forwards its next_pn to every later frame of the same SA, including one being bound now.
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= {FRAMES{1'b0}};
            attr_ready <= {FRAMES{1'b0}};
            copy_ready <= {FRAMES{1'b0}};
            forwarded <= {FRAMES{1'b0}};
            tail <= {FRAME_BITS{1'b0}};
            head <= {FRAME_BITS{1'b0}};
            attr_pointer <= {FRAME_BITS{1'b0}};
            for (i = 0; i < FRAMES; i = i + 1) begin
                record_sa[i] <= 5'd0;
                record_pn[i] <= 32'd0;
                record_limit[i] <= 33'd0;
                record_protect[i] <= 1'b0;
                record_next[i] <= 33'd0;
            end
        end else begin
            if (commit_write_now) begin
                for (i = 0; i < FRAMES; i = i + 1) begin
                    if (used[i] && (i[FRAME_BITS-1:0] != head) && (record_sa[i] == head_sa)) begin
                        record_next[i] <= head_next_pn;
                        copy_ready[i] <= 1'b1;
                        forwarded[i] <= 1'b1;
                    end
                end
            end
            if (read_stage[2] && !forwarded[stage_record3] && !(commit_write_now && (record_sa[stage_record3] == head_sa) && (stage_record3 != head))) begin
                record_next[stage_record3] <= pn_capture[32:0];
                copy_ready[stage_record3] <= 1'b1;
            end
            if (attr_held) begin
                record_limit[attr_pointer] <= {1'b0, attr_held_pn} + {1'b0, attr_held_window};
                record_protect[attr_pointer] <= attr_held_protect;
                attr_ready[attr_pointer] <= 1'b1;
                attr_pointer <= attr_pointer + 1'b1;
            end
            if (commit_valid) begin
                used[head] <= 1'b0;
                head <= head + 1'b1;
            end
            if (bind_valid) begin
                used[tail] <= 1'b1;
                record_sa[tail] <= bind_sa;
                record_pn[tail] <= bind_pn;
                attr_ready[tail] <= 1'b0;
                tail <= tail + 1'b1;
                if (commit_write_now && (bind_sa == head_sa)) begin
                    record_next[tail] <= head_next_pn;
                    copy_ready[tail] <= 1'b1;
                    forwarded[tail] <= 1'b1;
                end else begin
                    copy_ready[tail] <= 1'b0;
                    forwarded[tail] <= 1'b0;
                end
            end
        end
    end

    // The attribute word is registered once before the sum, which keeps the adder off the macro path.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            attr_held <= 1'b0;
            attr_held_window <= 32'd0;
            attr_held_protect <= 1'b0;
            attr_held_pn <= 32'd0;
        end else begin
            attr_held <= attr_valid;
            if (attr_valid) begin
                attr_held_window <= attr_window;
                attr_held_protect <= attr_protect;
                attr_held_pn <= record_pn[attr_pointer];
            end
        end
    end

    // HEAD CHECK
    // The late bit and the commit value are taken from a head that did not change in the cycle
    // before, so a forward and a verdict never meet in one combinational path.
    wire        head_settled = used[head] & attr_ready[head] & copy_ready[head];
    wire        head_touched = commit_valid
                             | (read_stage[2] & (stage_record3 == head))
                             | (attr_held & (attr_pointer == head));
    wire [32:0] pn_plus_one = {1'b0, record_pn[head]} + 33'd1;
    wire        pn_ahead = {1'b0, record_pn[head]} >= record_next[head];     // same as PN + 1 above next_pn

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_ready <= 1'b0;
            head_late <= 1'b0;
            head_next_pn <= 33'd0;
        end else begin
            head_ready <= head_settled & ~head_touched;
            head_late <= record_protect[head] & (record_limit[head] < record_next[head]);
            head_next_pn <= pn_ahead ? pn_plus_one : record_next[head];
        end
    end

    // BINDING READS AND HOST ACCESS
    reg         host_pending;
    reg         host_reading;
    wire        host_start = pn_req & ~host_pending & ~pn_done;
    wire        host_issue = host_pending & ~commit_write_now & ~read_pending & ~host_reading;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_sa <= 5'd0;
            read_record <= {FRAME_BITS{1'b0}};
            read_stage <= 3'd0;
            stage_record1 <= {FRAME_BITS{1'b0}};
            stage_record2 <= {FRAME_BITS{1'b0}};
            stage_record3 <= {FRAME_BITS{1'b0}};
            host_pending <= 1'b0;
            host_reading <= 1'b0;
            pn_done <= 1'b0;
            pn_status <= 2'd0;
        end else begin
            pn_done <= 1'b0;
            read_stage <= {read_stage[1:0], read_issue};
            stage_record1 <= read_record;
            stage_record2 <= stage_record1;
            stage_record3 <= stage_record2;
            if (bind_valid) begin
                read_pending <= 1'b1;
                read_sa <= bind_sa;
                read_record <= tail;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end
            if (host_start) begin
                host_pending <= 1'b1;
            end
            if (host_issue) begin
                if (pn_we) begin
                    host_pending <= 1'b0;
                    pn_done <= 1'b1;
                    pn_status <= 2'd0;
                end else begin
                    host_reading <= 1'b1;
                end
            end
            if (host_reading & host_stage[1]) begin
                host_reading <= 1'b0;
                host_pending <= 1'b0;
                pn_done <= 1'b1;
                pn_status <= 2'd0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_stage <= 3'd0;
        end else begin
            host_stage <= {host_stage[1:0], host_issue & ~pn_we};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pnm_ren <= 1'b0;
            pnm_wen <= 1'b0;
            pnm_addr <= 6'd0;
            pnm_din <= 64'd0;
        end else begin
            pnm_ren <= read_issue | (host_issue & ~pn_we);
            pnm_wen <= commit_write_now | (host_issue & pn_we);
            if (commit_write_now) begin
                pnm_addr <= {1'b0, head_sa};
                pnm_din <= {31'd0, head_next_pn};
            end else if (read_issue) begin
                pnm_addr <= {1'b0, read_sa};
            end else if (host_issue) begin
                pnm_addr <= {1'b0, pn_addr};
                pnm_din <= {31'd0, pn_wdata[32:0]};
            end
        end
    end

    always @(posedge clk) begin
        pn_capture <= pnm_dout;
    end

    // Read data is valid for the one cycle of pn_done, straight from the capture register.
    assign pn_rdata = pn_capture;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(bind_valid && read_pending && !read_issue));
            assert (!(commit_valid && !head_ready));
            assert (!(bind_valid && used[tail]));
        end
    end

    assign busy = (used != {FRAMES{1'b0}}) | read_pending | (read_stage != 3'd0) | host_pending;

endmodule
