// Ciphertext elastic buffer of 256 beats in the two-port macros, with a small read-ahead queue.

module elastic_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write_valid,
    input  wire [63:0] write_data,
    output wire        full,

    output wire        beat_valid,
    output wire [63:0] beat_data,
    input  wire        beat_pop,

    output reg         eb_wen,
    output reg  [7:0]  eb_waddr,
    output reg  [63:0] eb_din,
    output reg         eb_ren,
    output reg  [7:0]  eb_raddr,
    input  wire [63:0] eb_dout,

    output wire        empty
);

    reg [8:0]  write_pointer;           // beats handed to the write registers
    reg [8:0]  written;                 // beats the macro has written, one edge later
    reg [8:0]  read_pointer;            // beats whose read has been issued
    reg [8:0]  read_tag;                // pointer of the read on the macro pins
    reg        read_done;               // macro read in the last edge, data on dout
    reg        capture_valid;
    reg [63:0] capture;

    wire [2:0] queue_count;
    wire       queue_empty;
    wire [63:0] queue_head;

    // WRITE PORT
    assign full = (write_pointer - read_pointer) == 9'd256;

    always @(posedge clk) begin
        if (!rst_n) begin
            eb_wen <= 1'b0;
            eb_waddr <= 8'd0;
            eb_din <= 64'd0;
        end else begin
            eb_wen <= write_valid;
            if (write_valid) begin
                eb_waddr <= write_pointer[7:0];
                eb_din <= write_data;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
            written <= 9'd0;
        end else begin
            if (write_valid) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (eb_wen) begin
                written <= written + 9'd1;
            end
        end
    end

    // READ PORT
    // A read is issued only for a word that the written count already holds, so the macro reads
    // it at least one edge after its write and the ports never collide on one address.
    wire [2:0] reads_in_flight = {2'd0, eb_ren} + {2'd0, read_done} + {2'd0, capture_valid};
    wire       issue = (written != read_pointer) & ((queue_count + reads_in_flight) < 3'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            eb_ren <= 1'b0;
            eb_raddr <= 8'd0;
        end else begin
            eb_ren <= issue;
            if (issue) begin
                eb_raddr <= read_pointer[7:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
            read_tag <= 9'd0;
            read_done <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            if (issue) begin
                read_pointer <= read_pointer + 9'd1;
                read_tag <= read_pointer;
            end
            read_done <= eb_ren;
            capture_valid <= read_done;
        end
    end

    // A read still registered when the reset struck does not count.
    always @(posedge clk) begin
        if (rst_n && eb_ren) begin
            assert (((written - read_tag) >= 9'd1) && ((written - read_tag) <= 9'd256));
        end
    end

    // The register at the macro outputs has nothing in front of it.
    always @(posedge clk) begin
        capture <= eb_dout;
    end

    // READ-AHEAD QUEUE
    sync_fifo #(
        .WIDTH(64),
        .DEPTH(4),
        .ADDR_BITS(2)
    ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .push(capture_valid),
        .push_data(capture),
        .pop(beat_pop),
        .head(queue_head),
        .empty(queue_empty),
        .full(),
        .count(queue_count)
    );

    assign beat_valid = ~queue_empty;
    assign beat_data = queue_head;
    assign empty = (written == read_pointer) & ~eb_wen & (reads_in_flight == 3'd0) & queue_empty;

endmodule
