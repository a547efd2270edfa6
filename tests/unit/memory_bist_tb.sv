`timescale 1ps/1ps

// BEHAVIOURAL MACROS WITH FAULTS
// One write port and one read port on a common clock. A single-port macro drives both from port A, a
// two-port macro writes on port A and reads on port B. The fault fields are set from the testbench.
module faulty_memory #(
    parameter DEPTH = 64,
    parameter WIDTH = 64,
    parameter BITS = 6
) (
    input  logic             clk,
    input  logic             write,
    input  logic [BITS-1:0]  write_addr,
    input  logic [WIDTH-1:0] din,
    input  logic             read,
    input  logic [BITS-1:0]  read_addr,
    output logic [WIDTH-1:0] dout
);

    // Fault kinds: 0 none, 1 cell stuck at fault_value, 2 read bit stuck at fault_value, 3 a rising write
    // to the aggressor cell sets the victim bit (coupling), 4 the cell cannot fall (transition), 5 the
    // fifth read of the word, the last one in March C-, returns the bit inverted.
    int   fault_kind = 0;
    int   fault_addr = 0;
    int   fault_bit = 0;
    logic fault_value = 1'b0;
    int   aggressor_addr = 0;
    int   victim_reads = 0;

    logic [WIDTH-1:0] mem [0:DEPTH-1];
    logic [WIDTH-1:0] read_data;
    logic [WIDTH-1:0] fault_mask;

    assign fault_mask = WIDTH'(1) << fault_bit;

    always @(posedge clk) begin
        if (read && write) begin
            $display("ERROR %m at %0t ps: read and write together", $time);
        end
        if (write) begin
            if (fault_kind == 3 && int'(write_addr) == aggressor_addr && din[0] && (mem[write_addr] & fault_mask) == 0) begin
                mem[fault_addr] = mem[fault_addr] | fault_mask;
            end
            if (fault_kind == 4 && int'(write_addr) == fault_addr && !din[0]) begin
                mem[write_addr] = mem[write_addr] & fault_mask;
            end else begin
                mem[write_addr] = din;
            end
            if (fault_kind == 1 && int'(write_addr) == fault_addr) begin
                mem[write_addr] = fault_value ? (mem[write_addr] | fault_mask) : (mem[write_addr] & ~fault_mask);
            end
        end
        if (read) begin
            read_data <= mem[read_addr];
            if (int'(read_addr) == fault_addr) begin
                victim_reads = victim_reads + 1;
                if (fault_kind == 5 && victim_reads == 5) begin
                    read_data <= mem[read_addr] ^ fault_mask;
                end
            end
        end
    end

    assign dout = (fault_kind != 2) ? read_data
                : fault_value ? (read_data | fault_mask) : (read_data & ~fault_mask);

endmodule

// The kit's ports, so that the unit test runs the wrappers as they are.
module single_port_macro #(
    parameter DEPTH = 64,
    parameter BITS = 6
) (
    input  logic            A_CLK,
    input  logic            A_MEN,
    input  logic            A_WEN,
    input  logic            A_REN,
    input  logic [BITS-1:0] A_ADDR,
    input  logic [63:0]     A_DIN,
    input  logic            A_DLY,
    output logic [63:0]     A_DOUT,
    input  logic [63:0]     A_BM,
    input  logic            A_BIST_CLK,
    input  logic            A_BIST_EN,
    input  logic            A_BIST_MEN,
    input  logic            A_BIST_WEN,
    input  logic            A_BIST_REN,
    input  logic [BITS-1:0] A_BIST_ADDR,
    input  logic [63:0]     A_BIST_DIN,
    input  logic [63:0]     A_BIST_BM
);

    faulty_memory #(
        .DEPTH(DEPTH),
        .WIDTH(64),
        .BITS(BITS)
    ) u_memory (
        .clk(A_CLK),
        .write(A_MEN & A_WEN),
        .write_addr(A_ADDR),
        .din(A_DIN),
        .read(A_MEN & A_REN & ~A_WEN),
        .read_addr(A_ADDR),
        .dout(A_DOUT)
    );

    always @(posedge A_CLK) begin
        if (A_BIST_EN !== 1'b0 || A_BM !== '1 || A_DLY !== 1'b1 || (A_MEN !== 1'b1 && (A_WEN | A_REN) === 1'b1)) begin
            $display("ERROR %m at %0t ps: tie-offs or enables wrong", $time);
        end
    end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic A_CLK, A_MEN, A_WEN, A_REN, input logic [8:0] A_ADDR, input logic [63:0] A_DIN,
    input  logic A_DLY, output logic [63:0] A_DOUT, input logic [63:0] A_BM, input logic A_BIST_CLK,
    input  logic A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input logic [8:0] A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN, A_BIST_BM
);
    single_port_macro #(.DEPTH(512), .BITS(9)) u_port (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic A_CLK, A_MEN, A_WEN, A_REN, input logic [7:0] A_ADDR, input logic [63:0] A_DIN,
    input  logic A_DLY, output logic [63:0] A_DOUT, input logic [63:0] A_BM, input logic A_BIST_CLK,
    input  logic A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input logic [7:0] A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN, A_BIST_BM
);
    single_port_macro #(.DEPTH(256), .BITS(8)) u_port (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic A_CLK, A_MEN, A_WEN, A_REN, input logic [5:0] A_ADDR, input logic [63:0] A_DIN,
    input  logic A_DLY, output logic [63:0] A_DOUT, input logic [63:0] A_BM, input logic A_BIST_CLK,
    input  logic A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input logic [5:0] A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN, A_BIST_BM
);
    single_port_macro #(.DEPTH(64), .BITS(6)) u_port (.*);
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic A_CLK, A_MEN, A_WEN, A_REN, input logic [7:0] A_ADDR, input logic [31:0] A_DIN,
    input  logic A_DLY, output logic [31:0] A_DOUT, input logic [31:0] A_BM, input logic A_BIST_CLK,
    input  logic A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input logic [7:0] A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN, A_BIST_BM,
    input  logic B_CLK, B_MEN, B_WEN, B_REN, input logic [7:0] B_ADDR, input logic [31:0] B_DIN,
    input  logic B_DLY, output logic [31:0] B_DOUT, input logic [31:0] B_BM, input logic B_BIST_CLK,
    input  logic B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input logic [7:0] B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN, B_BIST_BM
);

    faulty_memory #(
        .DEPTH(256),
        .WIDTH(32),
        .BITS(8)
    ) u_memory (
        .clk(B_CLK),
        .write(A_MEN & A_WEN),
        .write_addr(A_ADDR),
        .din(A_DIN),
        .read(B_MEN & B_REN),
        .read_addr(B_ADDR),
        .dout(B_DOUT)
    );

    assign A_DOUT = 32'd0;

    always @(posedge B_CLK) begin
        if (A_BIST_EN !== 1'b0 || B_BIST_EN !== 1'b0 || A_BM !== '1 || A_REN !== 1'b0 || B_WEN !== 1'b0
            || A_DLY !== 1'b1 || B_DLY !== 1'b1) begin
            $display("ERROR %m at %0t ps: tie-offs or enables wrong", $time);
        end
    end

endmodule

module memory_bist_tb;

    localparam LANES = 3;
    localparam MACROS = 2 * LANES + 7;

    int errors = 0;

    function automatic void error(input string text);
        errors++;
        $display("ERROR at %0t ps: %s", $time, text);
    endfunction

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4255 clk = ~clk;

    // DEVICE UNDER TEST
    logic                 march_start = 1'b0;
    logic                 clear_start = 1'b0;
    wire                  done;
    wire [MACROS-1:0]     result;
    wire                  bist_en;
    wire [8:0]            bist_addr;
    wire                  bist_data;
    wire [MACROS-1:0]     bist_ren;
    wire [MACROS-1:0]     bist_wen;
    wire                  bist_expect;
    wire [MACROS-1:0]     bist_check;
    wire [MACROS-1:0]     bist_mismatch;

    memory_bist #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .march_start(march_start),
        .clear_start(clear_start),
        .done(done),
        .result(result),
        .bist_en(bist_en),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_ren(bist_ren),
        .bist_wen(bist_wen),
        .bist_expect(bist_expect),
        .bist_check(bist_check),
        .bist_mismatch(bist_mismatch)
    );

    // MACROS
    // The RTL wrappers in macro order: round keys 512 deep, SC table, hash keys and PN state 64, counters
    // 256, and the elastic buffer halves 256 by 32. Functional ports are idle.
    function automatic int depth_of(input int macro);
        if (macro < 2 * LANES) return 512;
        if (macro < 2 * LANES + 3) return 64;
        return 256;
    endfunction

    genvar macro;
    generate
        for (macro = 0; macro < MACROS; macro++) begin : g_macro
            if (macro < 2 * LANES) begin : g_key
                sram_512x64 u_wrapper (
                    .clk(clk), .ren(1'b0), .wen(1'b0), .addr(9'd0), .din(64'd0), .dout(),
                    .bist_en(bist_en), .bist_ren(bist_ren[macro]), .bist_wen(bist_wen[macro]),
                    .bist_addr(bist_addr), .bist_din({64{bist_data}}), .bist_expect(bist_expect),
                    .bist_check(bist_check[macro]), .bist_mismatch(bist_mismatch[macro])
                );
            end else if (macro < 2 * LANES + 3) begin : g_table
                sram_64x64 u_wrapper (
                    .clk(clk), .ren(1'b0), .wen(1'b0), .addr(6'd0), .din(64'd0), .dout(),
                    .bist_en(bist_en), .bist_ren(bist_ren[macro]), .bist_wen(bist_wen[macro]),
                    .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_expect(bist_expect),
                    .bist_check(bist_check[macro]), .bist_mismatch(bist_mismatch[macro])
                );
            end else if (macro < 2 * LANES + 5) begin : g_counter
                sram_256x64 u_wrapper (
                    .clk(clk), .ren(1'b0), .wen(1'b0), .addr(8'd0), .din(64'd0), .dout(),
                    .bist_en(bist_en), .bist_ren(bist_ren[macro]), .bist_wen(bist_wen[macro]),
                    .bist_addr(bist_addr[7:0]), .bist_din({64{bist_data}}), .bist_expect(bist_expect),
                    .bist_check(bist_check[macro]), .bist_mismatch(bist_mismatch[macro])
                );
            end else begin : g_buffer
                sram_2p_256x32 u_wrapper (
                    .clk(clk), .wen(1'b0), .waddr(8'd0), .din(32'd0), .ren(1'b0), .raddr(8'd0), .dout(),
                    .bist_en(bist_en), .bist_ren(bist_ren[macro]), .bist_wen(bist_wen[macro]),
                    .bist_addr(bist_addr[7:0]), .bist_din({32{bist_data}}), .bist_expect(bist_expect),
                    .bist_check(bist_check[macro]), .bist_mismatch(bist_mismatch[macro])
                );
            end
        end
    endgenerate

    `define PLANT(memory) begin \
        memory.fault_kind = kind; \
        memory.fault_addr = addr; \
        memory.fault_bit = bit_index; \
        memory.fault_value = value; \
        memory.aggressor_addr = aggressor; \
        memory.victim_reads = 0; \
    end

    task automatic plant(input int target, input int kind, input int addr, input int bit_index,
                         input logic value, input int aggressor);
        case (target)
            0: `PLANT(g_macro[0].g_key.u_wrapper.u_sram.u_port.u_memory)
            1: `PLANT(g_macro[1].g_key.u_wrapper.u_sram.u_port.u_memory)
            2: `PLANT(g_macro[2].g_key.u_wrapper.u_sram.u_port.u_memory)
            3: `PLANT(g_macro[3].g_key.u_wrapper.u_sram.u_port.u_memory)
            4: `PLANT(g_macro[4].g_key.u_wrapper.u_sram.u_port.u_memory)
            5: `PLANT(g_macro[5].g_key.u_wrapper.u_sram.u_port.u_memory)
            6: `PLANT(g_macro[6].g_table.u_wrapper.u_sram.u_port.u_memory)
            7: `PLANT(g_macro[7].g_table.u_wrapper.u_sram.u_port.u_memory)
            8: `PLANT(g_macro[8].g_table.u_wrapper.u_sram.u_port.u_memory)
            9: `PLANT(g_macro[9].g_counter.u_wrapper.u_sram.u_port.u_memory)
            10: `PLANT(g_macro[10].g_counter.u_wrapper.u_sram.u_port.u_memory)
            11: `PLANT(g_macro[11].g_buffer.u_wrapper.u_sram.u_memory)
            12: `PLANT(g_macro[12].g_buffer.u_wrapper.u_sram.u_memory)
            default: error($sformatf("no macro %0d", target));
        endcase
    endtask

    // OPERATION LOG
    // Per macro: 1 = read, 2 = write, with address and data.
    localparam LOG_SIZE = 6000;

    int   log_count [MACROS];
    int   log_op [MACROS][LOG_SIZE];
    int   log_addr [MACROS][LOG_SIZE];
    logic log_data [MACROS][LOG_SIZE];

    always @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            if (rst_n && bist_en && (bist_ren[m] || bist_wen[m]) && log_count[m] < LOG_SIZE) begin
                log_op[m][log_count[m]] = bist_wen[m] ? 2 : 1;
                log_addr[m][log_count[m]] = int'(bist_addr);
                log_data[m][log_count[m]] = bist_data;
                log_count[m] = log_count[m] + 1;
            end
        end
    end

    // The log of every macro, compared with the March C- order for its depth.
    function automatic int check_march_log(input int macro, input int depth);
        int index = 0;
        int bad = 0;
        int expected_op [$];
        int expected_addr [$];
        logic expected_data [$];
        for (int a = 0; a < depth; a++) begin
            expected_op.push_back(2); expected_addr.push_back(a); expected_data.push_back(1'b0);
        end
        for (int a = 0; a < depth; a++) begin
            expected_op.push_back(1); expected_addr.push_back(a); expected_data.push_back(1'b1);
            expected_op.push_back(2); expected_addr.push_back(a); expected_data.push_back(1'b1);
        end
        for (int a = 0; a < depth; a++) begin
            expected_op.push_back(1); expected_addr.push_back(a); expected_data.push_back(1'b0);
            expected_op.push_back(2); expected_addr.push_back(a); expected_data.push_back(1'b0);
        end
        for (int a = depth - 1; a >= 0; a--) begin
            expected_op.push_back(1); expected_addr.push_back(a); expected_data.push_back(1'b1);
            expected_op.push_back(2); expected_addr.push_back(a); expected_data.push_back(1'b1);
        end
        for (int a = depth - 1; a >= 0; a--) begin
            expected_op.push_back(1); expected_addr.push_back(a); expected_data.push_back(1'b0);
            expected_op.push_back(2); expected_addr.push_back(a); expected_data.push_back(1'b0);
        end
        for (int a = depth - 1; a >= 0; a--) begin
            expected_op.push_back(1); expected_addr.push_back(a); expected_data.push_back(1'b1);
        end
        if (log_count[macro] != expected_op.size()) begin
            return 1;
        end
        for (int i = 0; i < expected_op.size(); i++) begin
            // Data at a read is don't care and not compared.
            if (log_op[macro][i] != expected_op[i] || log_addr[macro][i] != expected_addr[i]
                || (expected_op[i] == 2 && log_data[macro][i] !== expected_data[i])) begin
                bad++;
            end
        end
        return bad;
    endfunction

    task automatic clear_logs();
        for (int m = 0; m < MACROS; m++) begin
            log_count[m] = 0;
        end
    endtask

    function automatic int march_log_errors();
        int bad = 0;
        for (int m = 0; m < MACROS; m++) begin
            bad += check_march_log(m, depth_of(m));
        end
        return bad;
    endfunction

    // The clear writes zeros to every word of the SC table, PN state and both counter macros, once.
    function automatic int clear_errors();
        int bad = 0;
        logic cleared;
        for (int m = 0; m < MACROS; m++) begin
            cleared = (m == 2 * LANES) || (m == 2 * LANES + 2) || (m == 2 * LANES + 3) || (m == 2 * LANES + 4);
            if (!cleared) begin
                bad += (log_count[m] != 0) ? 1 : 0;
            end else if (log_count[m] != depth_of(m)) begin
                bad++;
            end else begin
                for (int i = 0; i < depth_of(m); i++) begin
                    if (log_op[m][i] != 2 || log_addr[m][i] != i || log_data[m][i] !== 1'b0) begin
                        bad++;
                        break;
                    end
                end
            end
        end
        return bad;
    endfunction

    int                done_pulses = 0;
    logic [MACROS-1:0] result_at_done;

    always @(posedge clk) begin
        if (rst_n && done) begin
            done_pulses++;
        end
    end

    // Register access takes result in the cycle of done.
    always @(negedge clk) begin
        if (rst_n && done) begin
            result_at_done = result;
        end
    end

    task automatic run(input logic march, output int cycles);
        int waited = 0;
        int pulses = done_pulses;
        @(negedge clk);
        if (march) begin
            march_start = 1'b1;
        end else begin
            clear_start = 1'b1;
        end
        @(negedge clk);
        march_start = 1'b0;
        clear_start = 1'b0;
        while (done_pulses == pulses && waited < 10000) begin
            @(negedge clk);
            waited++;
        end
        cycles = waited + 1;
        if (done_pulses != pulses + 1) begin
            error("no done pulse");
        end
        repeat (4) @(negedge clk);
        if (bist_en || bist_ren != 0 || bist_wen != 0) begin
            error("collars still driven after done");
        end
        if (done_pulses != pulses + 1) begin
            error("more than one done pulse");
        end
        if (result !== result_at_done) begin
            error($sformatf("result %b at done, %b after it", result_at_done, result));
        end
    endtask

    // SEQUENCE
    int          cycles;
    int          target;
    int          kind;
    int          depth;
    int          width;
    int          addr;
    int          bit_index;
    logic        value;
    logic [MACROS-1:0] expected;

    initial begin
        #100ms;
        error("watchdog expired");
        $display("FAIL");
        $finish;
    end

    initial begin
        for (int m = 0; m < MACROS; m++) begin
            plant(m, 0, 0, 0, 1'b0, 0);
        end
        repeat (4) @(negedge clk);
        if (bist_en !== 1'b0 || bist_ren !== '0 || bist_wen !== '0 || bist_addr !== '0) begin
            error("collar drive not cleared in reset");
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // HOLD HAZARD
        // With +hazard, a second read follows the first read of the March test at once, which the
        // assertion in memory_bist must stop.
        if ($test$plusargs("hazard")) begin
            @(negedge clk);
            march_start = 1'b1;
            @(negedge clk);
            march_start = 1'b0;
            while (dut.check_first == '0) begin
                @(negedge clk);
            end
            force dut.bist_ren = dut.check_first;
            @(negedge clk);
            release dut.bist_ren;
            repeat (4) @(negedge clk);
            error("a read at the edge after a read was not stopped");
            $display("FAIL");
            $finish;
        end

        // CLEAN MARCH
        clear_logs();
        run(1'b1, cycles);
        $display("march C- takes %0d cycles", cycles);
        if (result !== '0) begin
            error($sformatf("clean run reports %b", result));
        end
        if (march_log_errors() != 0) begin
            error($sformatf("%0d operations out of March C- order", march_log_errors()));
        end

        // CLEAR
        for (int m = 0; m < MACROS; m++) begin
            plant(m, 0, 0, 0, 1'b0, 0);
        end
        clear_logs();
        run(1'b0, cycles);
        $display("clear takes %0d cycles", cycles);
        if (clear_errors() != 0) begin
            error($sformatf("%0d macros cleared wrongly", clear_errors()));
        end
        if (result !== '0) begin
            error("clear changed the result");
        end

        // PLANTED FAULTS
        // Every macro gets each fault kind in turn, at the first and last word and at random words. A
        // fault of kind 5 at word 0 shows only in the last read of the March test.
        for (int round = 0; round < 5 * MACROS * 4; round++) begin
            target = round % MACROS;
            kind = 1 + (round / MACROS) % 5;
            depth = depth_of(target);
            width = (target >= 2 * LANES + 5) ? 32 : 64;
            case ((round / (5 * MACROS)) % 4)
                0: addr = 0;
                1: addr = depth - 1;
                default: addr = $urandom_range(1, depth - 2);
            endcase
            bit_index = (round % 3 == 0) ? width - 1 : $urandom_range(0, width - 1);
            value = 1'($urandom);
            plant(target, kind, addr, bit_index, value, (addr == 0) ? 1 : addr - 1);
            clear_logs();
            run(1'b1, cycles);
            plant(target, 0, 0, 0, 1'b0, 0);
            expected = '0;
            expected[target] = 1'b1;
            if (result !== expected) begin
                error($sformatf("fault kind %0d at macro %0d word %0d bit %0d value %0d: result %b",
                                kind, target, addr, bit_index, value, result));
            end
        end

        // A clean run after a failing one starts from a clear result.
        run(1'b1, cycles);
        if (result !== '0) begin
            error("result not cleared by the next run");
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
