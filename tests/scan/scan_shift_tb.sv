`timescale 1ns/1ps

module scan_shift_tb;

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

    localparam int PATTERN = 2 * LONGEST + 8;

    bit pattern [CHAINS][PATTERN];
    int rise_delay [CHAINS];
    int fall_delay [CHAINS];
    int shift_errors [CHAINS];
    int cell_errors [CHAINS];
    int first_bad_cell [CHAINS];
    int failures = 0;
    int passed = 0;
    bit chain_failed [CHAINS];
    int ends_in;
    int ends_out;
    int seed = 1;

    // SCAN CLOCKS
    // 25 MHz, 50% duty, rising edges of groups 0 to 3 at 0, 10, 20 and 30 ns into each period.
    initial begin
        #(PERIOD);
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

    // Every group has shifted by 35 ns into the period, and none shifts again before the next one.
    task automatic next_strobe;
        @(posedge scan_clk3);
        #(PERIOD / 8);
    endtask

    // Periods from the first of a run of equal bits at scan_in to its arrival at scan_out.
    task automatic measure_delay(input bit value, output int delay [CHAINS]);
        scan_in = value ? 16'h0000 : 16'hffff;
        repeat (LONGEST + 8) next_strobe();
        for (int chain = 0; chain < CHAINS; chain++) begin
            delay[chain] = -1;
        end
        for (int strobe = 0; strobe <= LONGEST + 8; strobe++) begin
            next_strobe();
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (delay[chain] < 0 && scan_out[SCAN_OUT_BIT[chain]] === value) begin
                    delay[chain] = strobe;
                end
            end
            scan_in = value ? 16'hffff : 16'h0000;
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        repeat (4) next_strobe();

        // FLUSH
        measure_delay(1'b1, rise_delay);
        measure_delay(1'b0, fall_delay);

        // RANDOM PATTERN
        for (int chain = 0; chain < CHAINS; chain++) begin
            shift_errors[chain] = 0;
            cell_errors[chain] = 0;
            first_bad_cell[chain] = -1;
        end

        // The cell at position p from scan_in holds the bit that entered p + 1 periods before the
        // strobe. Every cell is compared at every strobe, because two swapped cells agree half the time.
        for (int strobe = 0; strobe <= PATTERN; strobe++) begin
            next_strobe();
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (strobe >= LENGTH[chain] && scan_out[SCAN_OUT_BIT[chain]] !== pattern[chain][strobe - LENGTH[chain]]) begin
                    shift_errors[chain]++;
                end
                for (int position = 0; position < LENGTH[chain] && position < strobe; position++) begin
                    if (cell_state[chain][position] !== pattern[chain][strobe - 1 - position]) begin
                        cell_errors[chain]++;
                        if (first_bad_cell[chain] < 0 || position < first_bad_cell[chain]) begin
                            first_bad_cell[chain] = position;
                        end
                    end
                end
            end
            if (strobe < PATTERN) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    pattern[chain][strobe] = 1'($urandom);
                    scan_in[SCAN_IN_BIT[chain]] = pattern[chain][strobe];
                end
            end
        end

        // RESULTS
        for (int chain = 0; chain < CHAINS; chain++) begin
            chain_failed[chain] = 0;
            if (rise_delay[chain] != LENGTH[chain] || fall_delay[chain] != LENGTH[chain]) begin
                $display("FAIL length: chain %0d flushes in %0d/%0d periods, its definition gives %0d",
                    NUMBER[chain], rise_delay[chain], fall_delay[chain], LENGTH[chain]);
                chain_failed[chain] = 1;
            end
            if (shift_errors[chain] != 0) begin
                $display("FAIL shift: chain %0d returned %0d of %0d bits wrong", NUMBER[chain], shift_errors[chain],
                    PATTERN + 1 - LENGTH[chain]);
                chain_failed[chain] = 1;
            end
            if (cell_errors[chain] != 0) begin
                $display("FAIL order: chain %0d had %0d cell values that differ from its definition's order, first at cell %0d",
                    NUMBER[chain], cell_errors[chain], first_bad_cell[chain]);
                chain_failed[chain] = 1;
            end
            $display("chain %2d: scan_in[%0d] to scan_out[%0d], groups %0d to %0d, length %0d, flushed in %0d/%0d, %0d shift errors, %0d cell errors, %s",
                NUMBER[chain], SCAN_IN_BIT[chain], SCAN_OUT_BIT[chain], FIRST_GROUP[chain], LAST_GROUP[chain],
                LENGTH[chain], rise_delay[chain], fall_delay[chain], shift_errors[chain], cell_errors[chain],
                chain_failed[chain] ? "FAIL" : "PASS");
            failures += chain_failed[chain];
            passed += !chain_failed[chain];
        end

        // COUNT
        // Each scan_in and scan_out port of the design must end exactly one chain that passed.
        if (CHAINS != EXPECTED_CHAINS || SCAN_OUTPUTS != EXPECTED_CHAINS) begin
            $display("FAIL count: the definition has %0d chains and the netlist %0d scan_out ports, the design %0d",
                CHAINS, SCAN_OUTPUTS, EXPECTED_CHAINS);
            failures++;
        end
        for (int port = 0; port < EXPECTED_CHAINS; port++) begin
            ends_in = 0;
            ends_out = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                ends_in += !chain_failed[chain] && SCAN_IN_BIT[chain] == port;
                ends_out += !chain_failed[chain] && SCAN_OUT_BIT[chain] == port;
            end
            if (ends_in != 1 || ends_out != 1) begin
                $display("FAIL count: %0d passing chains from scan_in[%0d], %0d to scan_out[%0d]",
                    ends_in, port, ends_out, port);
                failures++;
            end
        end
        $display("simulated %0d ns, longest chain %0d", $time, LONGEST);
        $display("chains: %0d of %0d passed", passed, EXPECTED_CHAINS);
        if (failures) begin
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

    initial begin
        #(PERIOD * (8 * LONGEST + 200));
        $display("FAIL watchdog: the run did not finish");
        $display("SCAN FAIL");
        $finish;
    end

endmodule
