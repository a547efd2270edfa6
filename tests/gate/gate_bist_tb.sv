`timescale 1ns/1ps

module macro_probe #(
    parameter DEPTH = 64,
    parameter BITS = 6
) (
    input  wire            window,
    input  wire            a_clk,
    input  wire            a_write,
    input  wire            a_read,
    input  wire [BITS-1:0] a_address,
    input  wire            b_clk,
    input  wire            b_write,
    input  wire            b_read,
    input  wire [BITS-1:0] b_address,
    output integer         writes,
    output integer         reads,
    output integer         written,
    output integer         read_back
);

    reg [DEPTH-1:0] was_written;
    reg [DEPTH-1:0] was_read;

    initial begin
        writes = 0;
        reads = 0;
        written = 0;
        read_back = 0;
        was_written = {DEPTH{1'b0}};
        was_read = {DEPTH{1'b0}};
    end

    task automatic access(input write, input read, input [BITS-1:0] address);
        begin
            if (write !== 1'b0 && write !== 1'b1 || read !== 1'b0 && read !== 1'b1)
                $display("FAIL: unknown enable on a macro at %0t", $realtime);
            if (write === 1'b1) begin
                writes = writes + 1;
                if (was_written[address] !== 1'b1)
                    written = written + 1;
                was_written[address] = 1'b1;
            end
            if (read === 1'b1) begin
                reads = reads + 1;
                if (was_read[address] !== 1'b1)
                    read_back = read_back + 1;
                was_read[address] = 1'b1;
            end
        end
    endtask

    always @(posedge a_clk) begin
        if (window)
            access(a_write, a_read, a_address);
    end

    always @(posedge b_clk) begin
        if (window)
            access(b_write, b_read, b_address);
    end

endmodule

module gate_bist_tb;

    localparam real CORE_PERIOD = 8.51;
    localparam real RING_PERIOD = 50.0;
    localparam real WATCHDOG_NS = 2.0e6;
    localparam RESET_RING_CYCLES = 8;
    localparam READY_CORE_CYCLES = 2000;
    localparam BIST_CORE_CYCLES = 16384 + 2000;
    localparam RESPONSE_RING_CYCLES = 400;
    localparam MARCH_PASSES = 5;                    // writes and reads of every word in March C-

    localparam [15:0] ADDR_ID = 16'h0000;
    localparam [15:0] ADDR_STATUS = 16'h0001;
    localparam [15:0] ADDR_BIST_CONTROL = 16'h0002;
    localparam [15:0] ADDR_BIST_RESULT = 16'h0003;
    localparam [63:0] ID_VALUE = 64'h4D41_4353_0001_0000;
    localparam [63:0] STATUS_READY = 64'h10;
    localparam [63:0] STATUS_BIST_RUNNING = 64'h2;
    localparam [63:0] STATUS_BIST_DONE = 64'h4;
    localparam [63:0] STATUS_BIST_FAIL = 64'h8;
    localparam [3:0] STATUS_OK = 4'h0;

    // TOP PORTS
    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg scan_clk0 = 1'b0;
    reg scan_clk1 = 1'b0;
    reg scan_clk2 = 1'b0;
    reg scan_clk3 = 1'b0;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [15:0] scan_in = 16'h0000;
    wire [15:0] scan_out;
    reg [63:0] s_axis_tdata = 64'd0;
    reg [7:0] s_axis_tkeep = 8'd0;
    reg s_axis_tlast = 1'b0;
    reg s_axis_tuser = 1'b0;
    reg s_axis_tvalid = 1'b0;
    wire s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire [7:0] m_axis_tkeep;
    wire m_axis_tlast;
    wire [8:0] m_axis_tuser;
    wire m_axis_tvalid;
    reg m_axis_tready = 1'b1;
    reg [15:0] ring_in_data = 16'h0000;
    reg ring_in_valid = 1'b0;
    wire [15:0] ring_out_data;
    wire ring_out_valid;

    `include "gate_dut.vh"

    reg bist_window = 1'b0;

    `include "gate_macros.svh"

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    integer core_cycles = 0;
    always @(posedge core_clk) core_cycles <= core_cycles + 1;

    integer failures = 0;

    task fail(input string message);
        begin
            $display("FAIL: %0s", message);
            failures = failures + 1;
        end
    endtask

    // A stopped run still lists every macro, so that the log shows which ones BIST went through.
    task stop(input string message);
        begin
            fail(message);
            $display("stopped at %0t", $realtime);
            report_macros;
            $finish;
        end
    endtask

    initial begin
        #(WATCHDOG_NS);
        stop("watchdog");
    end

    // RING RECEIVER
    // The outputs come from registers, so they are sampled half a cycle after the edge.
    reg [15:0] packet [0:7];
    reg [15:0] last_packet [0:7];
    integer packet_words = 0;
    integer last_words = 0;
    integer packets = 0;
    integer word;

    always @(negedge ring_clk) begin
        if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
            stop("ring_out_valid is X or Z");
        if (ring_out_valid) begin
            if (packet_words == 8)
                stop("response longer than 8 words");
            packet[packet_words] = ring_out_data;
            packet_words = packet_words + 1;
        end else if (packet_words != 0) begin
            for (word = 0; word < 8; word = word + 1)
                last_packet[word] = packet[word];
            last_words = packet_words;
            packet_words = 0;
            packets = packets + 1;
        end
    end

    // RING REQUESTS
    reg [7:0] tag = 8'h40;

    task send_word(input [15:0] data);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = data;
        end
    endtask

    task ring_access(input write, input [15:0] address, input [63:0] data,
                     output [3:0] status, output [63:0] read_data);
        integer seen;
        integer waited;
        begin
            seen = packets;
            waited = 0;
            tag = tag + 8'd1;
            send_word({4'h0, write ? 4'h1 : 4'h0, tag});
            send_word(16'h0000);
            send_word(address);
            if (write) begin
                send_word(data[63:48]);
                send_word(data[47:32]);
                send_word(data[31:16]);
                send_word(data[15:0]);
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 16'h0000;

            while (packets == seen) begin
                @(negedge ring_clk);
                waited = waited + 1;
                if (waited > RESPONSE_RING_CYCLES)
                    stop($sformatf("no response to the request for %h", address));
            end
            if (last_packet[0][15:12] !== 4'hF || last_packet[0][7:0] !== tag)
                stop($sformatf("response header %h does not answer tag %h", last_packet[0], tag));
            status = last_packet[0][11:8];
            read_data = 64'd0;
            if (!write && status == STATUS_OK) begin
                if (last_words != 5)
                    stop($sformatf("read response of %0d words", last_words));
                read_data = {last_packet[1], last_packet[2], last_packet[3], last_packet[4]};
            end else if (last_words != 1) begin
                stop($sformatf("response of %0d words where one is expected", last_words));
            end
            if (^read_data === 1'bx)
                stop($sformatf("read of %h returns %h", address, read_data));
            @(negedge ring_clk);
        end
    endtask

    task reg_read(input [15:0] address, output [63:0] value);
        reg [3:0] status;
        begin
            ring_access(1'b0, address, 64'd0, status, value);
            if (status != STATUS_OK)
                stop($sformatf("read of %h answered with status %0d", address, status));
        end
    endtask

    task reg_write(input [15:0] address, input [63:0] value);
        reg [3:0] status;
        reg [63:0] ignored;
        begin
            ring_access(1'b1, address, value, status, ignored);
            if (status != STATUS_OK)
                stop($sformatf("write of %h answered with status %0d", address, status));
        end
    endtask

    // Polls STATUS until the bits in mask equal value.
    task wait_status(input [63:0] mask, input [63:0] value, input integer limit, input string what,
                     output [63:0] status);
        integer start;
        begin
            start = core_cycles;
            reg_read(ADDR_STATUS, status);
            while ((status & mask) != value) begin
                if (core_cycles - start > limit)
                    stop($sformatf("%0s: STATUS still %h after %0d core cycles", what, status, limit));
                reg_read(ADDR_STATUS, status);
            end
        end
    endtask

    // A macro passes when every March pass reached every word and its BIST_RESULT bit reads clear. The
    // bits stay unknown until BIST_RESULT has been read.
    reg [63:0] bist_result = {64{1'bx}};
    integer macros_checked = 0;
    integer macros_passed = 0;

    task check_macro(input string name, input integer bit_number, input integer depth, input integer writes,
                     input integer reads, input integer written, input integer read_back);
        reg exercised;
        reg passed;
        begin
            exercised = writes >= MARCH_PASSES * depth && reads >= MARCH_PASSES * depth
                        && written == depth && read_back == depth;
            passed = exercised && bist_result[bit_number] === 1'b0;
            macros_checked = macros_checked + 1;
            if (passed)
                macros_passed = macros_passed + 1;
            $display("macro %0s: BIST_RESULT bit %0d is %b, depth %0d, %0d writes, %0d reads, %0d words written, %0d words read, %0s",
                     name, bit_number, bist_result[bit_number], depth, writes, reads, written, read_back,
                     passed ? "PASS" : "FAIL");
            if (!exercised)
                fail($sformatf("macro %0s was not exercised by BIST", name));
        end
    endtask

    // Each of the design's macros must be in the netlist and pass.
    task report_macros;
        begin
            check_macros;
            $display("macros: %0d of %0d passed", macros_passed, MACROS_EXPECTED);
            if (macros_checked != MACROS_EXPECTED || macros_passed != MACROS_EXPECTED)
                fail($sformatf("count: %0d of %0d macros checked, %0d passed", macros_checked, MACROS_EXPECTED,
                               macros_passed));
        end
    endtask

    // SEQUENCE
    reg [63:0] value;
    reg [63:0] status;
    reg [8*64-1:0] tied;
    integer bist_start;

    initial begin
        $timeformat(-9, 2, " ns", 0);
        report_netlist_macros;
        if ($value$plusargs("tie_write_data=%s", tied)) begin
            tie_write_data(tied);
            $display("write data bit of %0s tied low", tied);
        end

        repeat (RESET_RING_CYCLES) @(negedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);

        reg_read(ADDR_ID, value);
        if (value != ID_VALUE)
            stop($sformatf("ID reads %h", value));
        wait_status(STATUS_READY, STATUS_READY, READY_CORE_CYCLES, "after reset", status);
        if (status != STATUS_READY)
            fail($sformatf("STATUS after reset is %h", status));

        // March C- on every macro
        bist_window = 1'b1;
        bist_start = core_cycles;
        reg_write(ADDR_BIST_CONTROL, 64'h1);
        wait_status(STATUS_BIST_RUNNING | STATUS_BIST_DONE, STATUS_BIST_DONE, BIST_CORE_CYCLES, "BIST", status);
        bist_window = 1'b0;
        $display("BIST done after %0d core cycles, STATUS %h", core_cycles - bist_start, status);
        if (status & STATUS_BIST_FAIL)
            fail("STATUS reports BIST fail");
        reg_read(ADDR_BIST_RESULT, bist_result);
        $display("BIST_RESULT %h", bist_result);
        if (bist_result != 64'd0)
            fail($sformatf("BIST_RESULT is %h", bist_result));
        wait_status(STATUS_READY, STATUS_READY, READY_CORE_CYCLES, "after BIST", status);

        // Every macro took every March pass
        report_macros;

        if (failures == 0)
            $display("PASS");
        $finish;
    end

endmodule
