`timescale 1ns/10ps

module gate_reset_tb;

    parameter real CORE_PERIOD = 8.51;
    parameter real RING_PERIOD = 50.0;
    parameter real SCAN_PERIOD = 40.0;
    parameter RESET_RING_CYCLES = 10;
    parameter RUN_RING_CYCLES = 300;
    parameter READY_CORE_CYCLES = 300;          // s_axis_tready rises within this after release
    parameter MAX_REPORTS = 20;

    // TOP PORTS
    reg core_clk;
    reg ring_clk;
    reg core_rst_n;
    reg ring_rst_n;
    reg scan_clk0;
    reg scan_clk1;
    reg scan_clk2;
    reg scan_clk3;
    reg scan_en;
    reg test_mode;
    reg [15:0] scan_in;
    wire [15:0] scan_out;
    reg [63:0] s_axis_tdata;
    reg [7:0] s_axis_tkeep;
    reg s_axis_tlast;
    reg s_axis_tuser;
    reg s_axis_tvalid;
    wire s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire [7:0] m_axis_tkeep;
    wire m_axis_tlast;
    wire [8:0] m_axis_tuser;
    wire m_axis_tvalid;
    reg m_axis_tready;
    reg [15:0] ring_in_data;
    reg ring_in_valid;
    wire [15:0] ring_out_data;
    wire ring_out_valid;

    `include "gate_dut.vh"

    integer failures = 0;
    integer core_cycles = 0;
    integer release_cycle = -1;
    integer ready_cycle = -1;
    reg clocks_on = 1'b0;
    reg checking = 1'b0;
    reg shifting = 1'b0;

    task report;
        input [8*80-1:0] message;
        begin
            if (failures < MAX_REPORTS)
                $display("FAIL: %0s at %0t", message, $realtime);
            failures = failures + 1;
        end
    endtask

    // OUTPUT CHECKS
    // Handshake and valid outputs must be 0 or 1 in every cycle. The payload must be 0 while
    // m_axis_tvalid is low, and ring_out_data while ring_out_valid is low.
    task check_core_outputs;
        begin
            if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser} === 1'bx)
                report("s_axis_tready, m_axis_tvalid, m_axis_tlast or m_axis_tuser is X or Z");
            if (m_axis_tvalid === 1'b0 && {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== 82'd0)
                report("m_axis payload is not zero while m_axis_tvalid is low");
            if (core_rst_n === 1'b0 && {s_axis_tready, m_axis_tvalid} !== 2'b00)
                report("s_axis_tready or m_axis_tvalid is not low in core reset");
        end
    endtask

    task check_ring_outputs;
        begin
            if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
                report("ring_out_valid is X or Z");
            if (ring_out_valid === 1'b0 && ring_out_data !== 16'd0)
                report("ring_out_data is not zero while ring_out_valid is low");
            if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
                report("ring_out_valid is not low in ring reset");
        end
    endtask

    task check_scan_outputs;
        begin
            if (^scan_out === 1'bx)
                report("scan_out is X or Z after a shift of zeros");
        end
    endtask

    // CLOCKS
    always begin
        #(CORE_PERIOD / 2.0);
        if (clocks_on && !shifting)
            core_clk = ~core_clk;
    end

    always begin
        #(RING_PERIOD / 2.0);
        if (clocks_on && !shifting)
            ring_clk = ~ring_clk;
    end

    // Outputs are compared half a cycle after the edge that moves them.
    always @(negedge core_clk) begin
        core_cycles = core_cycles + 1;
        if (checking)
            check_core_outputs;
        if (release_cycle >= 0 && ready_cycle < 0 && s_axis_tready === 1'b1)
            ready_cycle = core_cycles - release_cycle;
    end

    always @(negedge ring_clk) begin
        if (checking)
            check_ring_outputs;
    end

    // SEQUENCE
    integer step;

    initial begin
        core_clk = 1'b0;
        ring_clk = 1'b0;
        scan_clk0 = 1'b0;
        scan_clk1 = 1'b0;
        scan_clk2 = 1'b0;
        scan_clk3 = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;
        s_axis_tdata = 64'd0;
        s_axis_tkeep = 8'd0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        ring_in_data = 16'd0;
        ring_in_valid = 1'b0;
        $timeformat(-9, 2, " ns", 0);
        core_rst_n = 1'bx;
        ring_rst_n = 1'bx;

        // Both resets assert asynchronously, so the outputs must settle before any clock edge.
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #1;
        check_core_outputs;
        check_ring_outputs;
        $display("outputs in reset before the first clock edge: %0d failures", failures);

        clocks_on = 1'b1;
        checking = 1'b1;
        for (step = 0; step < RESET_RING_CYCLES; step = step + 1)
            @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        release_cycle = core_cycles;
        $display("resets released at %0t after %0d core cycles", $realtime, core_cycles);

        for (step = 0; step < RUN_RING_CYCLES; step = step + 1)
            @(posedge ring_clk);
        @(negedge core_clk);
        $display("ran %0d core cycles after release, s_axis_tready %b, ready after %0d core cycles",
                 core_cycles - release_cycle, s_axis_tready, ready_cycle);
        if (ready_cycle < 0 || ready_cycle > READY_CORE_CYCLES)
            report("s_axis_tready did not rise in time after reset");

        // Shift zeros through the longest chain and a few more cells. Flops without a reset may hold X
        // until then.
        checking = 1'b0;
        shifting = 1'b1;
        #(CORE_PERIOD);
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(SCAN_PERIOD);
        for (step = 0; step < LONGEST_CHAIN + 8; step = step + 1) begin
            {scan_clk0, scan_clk1, scan_clk2, scan_clk3} = 4'b1111;
            #(SCAN_PERIOD / 2.0);
            {scan_clk0, scan_clk1, scan_clk2, scan_clk3} = 4'b0000;
            #(SCAN_PERIOD / 2.0);
        end
        check_scan_outputs;
        $display("shifted %0d cycles, scan_out %h", LONGEST_CHAIN + 8, scan_out);

        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL: %0d failed checks", failures);
        $finish;
    end

endmodule
