module ring_busy_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] in_data,
    input  wire        in_valid,
    input  wire        ack,
    input  wire        core_alive,
    input  wire [1:0]  resp_status,
    input  wire [63:0] resp_rdata
);

    // RESET
    // Only the first cycle is held in reset. The ring words, the core side and later resets are left
    // free, so the proof covers every input sequence, not only those that the ring protocol allows.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // NODE
    ring_node node (
        .clk(clk),
        .rst_n(rst_n),
        .in_data(in_data),
        .in_valid(in_valid),
        .out_data(),
        .out_valid(),
        .req(),
        .req_write(),
        .req_addr_high(),
        .req_addr(),
        .req_wdata(),
        .ack(ack),
        .core_alive(core_alive),
        .resp_status(resp_status),
        .resp_rdata(resp_rdata)
    );

endmodule
