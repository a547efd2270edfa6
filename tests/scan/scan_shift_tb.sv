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
                if (delay[chain] < 0 && scan_out[chain] === value) begin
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
                if (strobe >= LENGTH[chain] && scan_out[chain] !== pattern[chain][strobe - LENGTH[chain]]) begin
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
                    scan_in[chain] = pattern[chain][strobe];
                end
            end
        end

        // RESULTS
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d  groups %0d-%0d  length %4d  flushed %4d/%4d  shift errors %4d  cell errors %4d%s",
                chain, FIRST_GROUP[chain], LAST_GROUP[chain], LENGTH[chain], rise_delay[chain], fall_delay[chain],
                shift_errors[chain], cell_errors[chain],
                first_bad_cell[chain] >= 0 ? $sformatf("  first at cell %0d", first_bad_cell[chain]) : "");
            if (rise_delay[chain] != LENGTH[chain] || fall_delay[chain] != LENGTH[chain]) begin
                $display("FAIL length: chain %0d flushes in %0d/%0d periods, its definition gives %0d",
                    chain, rise_delay[chain], fall_delay[chain], LENGTH[chain]);
                failures++;
            end
            if (shift_errors[chain] != 0) begin
                $display("FAIL shift: chain %0d returned %0d of %0d bits wrong", chain, shift_errors[chain],
                    PATTERN + 1 - LENGTH[chain]);
                failures++;
            end
            if (cell_errors[chain] != 0) begin
                $display("FAIL order: chain %0d had %0d cell values that differ from its definition's order",
                    chain, cell_errors[chain]);
                failures++;
            end
        end
        $display("simulated %0d ns, %0d chains, longest %0d", $time, CHAINS, LONGEST);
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
