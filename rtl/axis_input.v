// Ingress stream port register with a skid slot, so that s_axis_tready comes from a flop.

module axis_input (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    input  wire        ready_enable,
    input  wire        quiesce,

    output wire        beat_valid,
    input  wire        beat_ready,
    output wire [63:0] beat_data,
    output wire [7:0]  beat_keep,
    output wire        beat_last,
    output wire        beat_user,
    output wire        beat_empty,

    output wire        busy
);

    reg        ready;
    reg        in_frame;                // a beat with bytes has started a frame and its tlast is still to come
    reg        main_valid;
    reg [63:0] main_data;
    reg [7:0]  main_keep;
    reg        main_last;
    reg        main_user;
    reg        main_empty;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg [7:0]  skid_keep;
    reg        skid_last;
    reg        skid_user;
    reg        skid_empty;

    wire take = s_axis_tvalid & ready;
    wire advance = ~main_valid | beat_ready;

    // Beats without bytes are dropped, except a tlast that ends a frame, which the parser closes on
    // the beat before it. The data registers still load on every handshake, which keeps the tkeep
    // decode off their enables.
    wire empty = (s_axis_tkeep == 8'd0);
    wire store = take & (~empty | (s_axis_tlast & in_frame));
    wire skid_next = skid_valid ? ~advance : (store & ~advance);
    wire in_frame_next = take ? (~s_axis_tlast & (in_frame | ~empty)) : in_frame;

    // Under quiesce the port finishes the frame in progress and then takes nothing more.
    wire ready_next = ready_enable & ~skid_next & ~(quiesce & ~in_frame_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            in_frame <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready <= ready_next;
            in_frame <= in_frame_next;
            skid_valid <= skid_next;
            if (advance) begin
                main_valid <= skid_valid | store;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_data <= 64'd0;
            main_keep <= 8'd0;
            main_last <= 1'b0;
            main_user <= 1'b0;
            main_empty <= 1'b0;
            skid_data <= 64'd0;
            skid_keep <= 8'd0;
            skid_last <= 1'b0;
            skid_user <= 1'b0;
            skid_empty <= 1'b0;
        end else begin
            if (advance & skid_valid) begin
                main_data <= skid_data;
                main_keep <= skid_keep;
                main_last <= skid_last;
                main_user <= skid_user;
                main_empty <= skid_empty;
            end else if (advance & take) begin
                main_data <= s_axis_tdata;
                main_keep <= s_axis_tkeep;
                main_last <= s_axis_tlast;
                main_user <= s_axis_tuser;
                main_empty <= empty;
            end
            if (take & ~advance) begin
                skid_data <= s_axis_tdata;
                skid_keep <= s_axis_tkeep;
                skid_last <= s_axis_tlast;
                skid_user <= s_axis_tuser;
                skid_empty <= empty;
            end
        end
    end

    assign s_axis_tready = ready;
    assign beat_valid = main_valid;
    assign beat_data = main_data;
    assign beat_keep = main_keep;
    assign beat_last = main_last;
    assign beat_user = main_user;
    assign beat_empty = main_empty;

    // A beat can be taken in every cycle with ready high, and the data path's registered idle samples
    // busy at that same edge, so ready counts as busy.
    assign busy = ready | in_frame | main_valid | skid_valid;

endmodule
