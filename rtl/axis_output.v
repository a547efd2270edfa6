// Egress stream output register with a skid slot, so that m_axis_tready is only sampled.

module axis_output (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push,
    input  wire [63:0] push_data,
    input  wire [7:0]  push_keep,
    input  wire        push_last,
    input  wire [8:0]  push_user,
    output wire        room,

    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [8:0]  m_axis_tuser,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    output wire        busy
);

    reg        main_valid;
    reg [63:0] main_data;
    reg [7:0]  main_keep;
    reg        main_last;
    reg [8:0]  main_user;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg [7:0]  skid_keep;
    reg        skid_last;
    reg [8:0]  skid_user;

    wire advance = ~main_valid | m_axis_tready;

    // The data registers clear whenever no beat is offered, so the port shows zeros while tvalid is low.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            main_data <= 64'd0;
            main_keep <= 8'd0;
            main_last <= 1'b0;
            main_user <= 9'd0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            if (skid_valid) begin
                main_valid <= 1'b1;
                main_data <= skid_data;
                main_keep <= skid_keep;
                main_last <= skid_last;
                main_user <= skid_user;
                skid_valid <= 1'b0;
            end else if (push) begin
                main_valid <= 1'b1;
                main_data <= push_data;
                main_keep <= push_keep;
                main_last <= push_last;
                main_user <= push_user;
            end else begin
                main_valid <= 1'b0;
                main_data <= 64'd0;
                main_keep <= 8'd0;
                main_last <= 1'b0;
                main_user <= 9'd0;
            end
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= 64'd0;
            skid_keep <= 8'd0;
            skid_last <= 1'b0;
            skid_user <= 9'd0;
        end else if (push & ~advance) begin
            skid_data <= push_data;
            skid_keep <= push_keep;
            skid_last <= push_last;
            skid_user <= push_user;
        end
    end

    // INVARIANTS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && skid_valid));
        end
    end

    assign room = ~skid_valid;
    assign m_axis_tdata = main_data;
    assign m_axis_tkeep = main_keep;
    assign m_axis_tlast = main_last;
    assign m_axis_tuser = main_user;
    assign m_axis_tvalid = main_valid;
    assign busy = main_valid | skid_valid;

endmodule
