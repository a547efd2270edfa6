// Sixteen-digit queue in front of the GHASH loop, two digits in and one out per cycle.

module ghash_digit_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire        push_two,
    input  wire [36:0] push_first,
    input  wire [36:0] push_second,
    input  wire        pop,
    output wire        head_valid,
    output wire [36:0] head,
    output wire        empty,
    output reg         ready             // room for two digits
);

    localparam DEPTH = 16;

    wire [DEPTH*37-1:0] storage;
    reg  [3:0]          write_pointer;
    reg  [3:0]          read_pointer;
    reg  [4:0]          count;

    // HEAD
    // An empty queue passes the first digit of a transfer straight through. That digit is
    // still written, and the pop steps over it, so the writes never wait for the pop.
    assign empty = (count == 5'd0);
    assign head = empty ? push_first : storage[read_pointer * 37 +: 37];
    assign head_valid = !empty || push;

    // WRITE
    wire [3:0] second_pointer;

    assign second_pointer = write_pointer + 4'd1;

    genvar e;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg [36:0] slot;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot <= 37'd0;
                end else if (push && write_pointer == e) begin
                    slot <= push_first;
                end else if (push && push_two && second_pointer == e) begin
                    slot <= push_second;
                end
            end

            assign storage[e * 37 +: 37] = slot;
        end
    endgenerate

    // POINTERS
    wire [4:0] written;
    wire [4:0] count_next;

    assign written = push ? (push_two ? 5'd2 : 5'd1) : 5'd0;
    assign count_next = count + written - {4'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer + written[3:0];
            read_pointer <= read_pointer + {3'd0, pop};
            count <= count_next;
            ready <= (count_next <= 5'd14);
        end
    end

endmodule
