// Synchronous queue of registered slots with a read pointer mux at the head.

module sync_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter ADDR_BITS = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 push,
    input  wire [WIDTH-1:0]     push_data,
    input  wire                 pop,
    output wire [WIDTH-1:0]     head,
    output wire                 empty,
    output wire                 full,
    output wire [ADDR_BITS:0]   count
);

    reg [WIDTH-1:0]   slots [0:DEPTH-1];
    reg [ADDR_BITS:0] write_pointer;
    reg [ADDR_BITS:0] read_pointer;

    assign count = write_pointer - read_pointer;
    assign empty = (write_pointer == read_pointer);
    assign full = (count == DEPTH);
    assign head = slots[read_pointer[ADDR_BITS-1:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {(ADDR_BITS + 1){1'b0}};
            read_pointer <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            slots[write_pointer[ADDR_BITS-1:0]] <= push_data;
        end
    end

    // INVARIANTS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && full && !pop));
            assert (!(pop && empty));
        end
    end

endmodule
