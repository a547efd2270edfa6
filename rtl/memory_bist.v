// March C- test of every macro at once, and the table clear, through the wrapper collars.

module memory_bist #(
    parameter LANES = 3
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      march_start,
    input  wire                      clear_start,
    output reg                       done,
    output reg  [2*LANES+6:0]        result,
    output reg                       bist_en,
    output reg  [8:0]                bist_addr,
    output reg                       bist_data,
    output reg  [2*LANES+6:0]        bist_ren,
    output reg  [2*LANES+6:0]        bist_wen,
    output reg                       bist_expect,
    output reg  [2*LANES+6:0]        bist_check,
    input  wire [2*LANES+6:0]        bist_mismatch
);

    localparam MACROS = 2 * LANES + 7;

    // Macro order: round keys, SC table, hash keys, PN state, counters SC and SA, elastic buffer hi and lo.
    localparam [MACROS-1:0] CLEAR_SET = {4'b0011, 3'b101, {(2 * LANES){1'b0}}};

    // SEQUENCE
    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0. Each read is followed by
    // an idle cycle, so a read, idle and write take three cycles per address and the last element two.
    // The March test flushes one cycle longer than the clear, so that result holds the last compare
    // when done rises.
    reg       running;
    reg       flushing;
    reg [1:0] flush_count;
    reg       march;
    reg [2:0] element;
    reg [1:0] slot;                     // read, idle, write within an address
    reg [8:0] address;

    wire read_op = march & (element != 3'd0) & (slot == 2'd0);
    wire write_op = (element == 3'd0) | (slot == 2'd2);
    wire down = march & (element >= 3'd3);
    wire step_address = (element == 3'd0) | (slot == 2'd2) | ((element == 3'd5) & (slot == 2'd1));
    wire [8:0] last_address = march ? 9'd511 : 9'd255;
    wire end_address = down ? (address == 9'd0) : (address == last_address);
    wire last_step = step_address & end_address & (~march | (element == 3'd5));

    // Macros by depth
    wire [MACROS-1:0] in_range = {{4{~address[8]}}, {3{address[8:6] == 3'd0}}, {(2 * LANES){1'b1}}};
    wire [MACROS-1:0] write_set = march ? {MACROS{1'b1}} : CLEAR_SET;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            flushing <= 1'b0;
            flush_count <= 2'd0;
            march <= 1'b0;
            element <= 3'd0;
            slot <= 2'd0;
            address <= 9'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;

            if (march_start || clear_start) begin
                running <= 1'b1;
                march <= march_start;
                element <= 3'd0;
                slot <= 2'd0;
                address <= 9'd0;
            end else if (running) begin
                if (element != 3'd0) begin
                    slot <= step_address ? 2'd0 : slot + 2'd1;
                end

                if (last_step) begin
                    running <= 1'b0;
                    flushing <= 1'b1;
                    flush_count <= 2'd0;
                end else if (step_address && end_address) begin
                    element <= element + 3'd1;
                    address <= (element >= 3'd2) ? 9'd511 : 9'd0;
                end else if (step_address) begin
                    address <= down ? address - 9'd1 : address + 9'd1;
                end
            end else if (flushing) begin
                flush_count <= flush_count + 2'd1;
                if (flush_count == {march, ~march}) begin
                    flushing <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // COLLAR DRIVE
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
            bist_ren <= {MACROS{1'b0}};
            bist_wen <= {MACROS{1'b0}};
        end else begin
            bist_en <= running | flushing;
            bist_addr <= address;
            bist_data <= element[0];
            bist_ren <= (running & read_op) ? in_range : {MACROS{1'b0}};
            bist_wen <= (running & write_op) ? (in_range & write_set) : {MACROS{1'b0}};
        end
    end

    // COMPARE
    // Each wrapper compares its own macro's read data in a mismatch flag on the macro's clock, at the
    // second edge after the read. Memory BIST sends the expected value and the check strobes one cycle
    // ahead of that edge and gathers the flags at the edge after it.
    reg [MACROS-1:0] check_first;
    reg              expect_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_first <= {MACROS{1'b0}};
            bist_check <= {MACROS{1'b0}};
            expect_first <= 1'b0;
            bist_expect <= 1'b0;
            result <= {MACROS{1'b0}};
        end else begin
            check_first <= bist_ren;
            bist_check <= check_first;
            expect_first <= ~bist_data;
            bist_expect <= expect_first;
            if (march_start) begin
                result <= {MACROS{1'b0}};
            end else begin
                result <= result | bist_mismatch;
            end
        end
    end

    // DOUT must hold from a BIST read until the wrapper's mismatch flag takes it, so no macro may be read
    // or written, nor its collar leave BIST, at the edge after that read.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (~|(check_first & (bist_ren | bist_wen | {MACROS{~bist_en}})));
        end
    end

endmodule
