`timescale 1ns/1ps

module shift_activity_tb;

    localparam real PERIOD = 40.0;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg scan_clk0 = 1'b0;
    reg scan_clk1 = 1'b0;
    reg scan_clk2 = 1'b0;
    reg scan_clk3 = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [15:0] scan_in = 16'h0000;
    wire [15:0] scan_out;

    `include "scan_dut.svh"

    int cycles = 2 * LONGEST;
    int seed = 1;
    string saif_file = "shift.saif";
    bit pattern [CHAINS][];
    int shift_errors [CHAINS];
    int checked_bits = 0;
    int failures = 0;

    // SCAN CLOCKS
    // 25 MHz, 50% duty, rising edges of groups 0 to 3 at 5, 15, 25 and 35 ns into each period.
    initial begin
        #(PERIOD / 8);
        forever begin
            scan_clk0 = 1'b1;
            scan_clk2 = 1'b0;
            #(PERIOD / 4);
            scan_clk1 = 1'b1;
            scan_clk3 = 1'b0;
            #(PERIOD / 4);
            scan_clk2 = 1'b1;
            scan_clk0 = 1'b0;
            #(PERIOD / 4);
            scan_clk3 = 1'b1;
            scan_clk1 = 1'b0;
            #(PERIOD / 4);
        end
    end

    // The netlist starts from a random state, so the switching rate is that of random fill from the
    // first edge and the dump can cover the whole run. SAIF durations count from time zero.
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("saif=%s", saif_file));
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[cycles];
            shift_errors[chain] = 0;
        end
        $dumpfile(saif_file);
        $dumpvars(0, dut);

        // RANDOM FILL
        // scan_in changes 5 ns after the last group's edge. At that point cell p of a chain holds the
        // bit that entered p cycles earlier.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain][cycle] = 1'($urandom);
                scan_in[chain] = pattern[chain][cycle];
            end
            @(posedge scan_clk3);
            #(PERIOD / 8);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle + 1 >= LENGTH[chain]) begin
                    checked_bits++;
                    if (scan_out[chain] !== pattern[chain][cycle + 1 - LENGTH[chain]]) begin
                        shift_errors[chain]++;
                    end
                end
            end
        end

        // RESULTS
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (shift_errors[chain] != 0) begin
                $display("FAIL shift: chain %0d returned %0d bits wrong", chain, shift_errors[chain]);
                failures++;
            end
        end
        if (cycles < LONGEST + 1) begin
            $display("FAIL cycles: %0d shift cycles do not load the longest chain of %0d", cycles, LONGEST);
            failures++;
        end
        $display("shifted %0d cycles through %0d chains, longest %0d, %0d bits checked at scan_out",
            cycles, CHAINS, LONGEST, checked_bits);
        $display("activity window %0d ns", $time);
        if (failures) begin
            $display("ACTIVITY FAIL");
        end else begin
            $display("ACTIVITY PASS");
        end
        $finish;
    end

endmodule
