`timescale 1ps/1ps

// BEHAVIOURAL MACRO WITH FAULTS
// Sees the full BIST address, so an access beyond its depth is caught rather than aliased. A two-port
// macro writes on port A and reads on port B, which gives the same behaviour at the collar.
module bist_memory #(
    parameter DEPTH = 64,
    parameter WIDTH = 64
) (
    input  logic        clk,
    input  logic        bist_en,
    input  logic        ren,
    input  logic        wen,
    input  logic [8:0]  addr,
    input  logic        data,
    output logic [63:0] dout,
    input  logic [2:0]  fault_kind,
    input  logic [8:0]  fault_addr,
    input  logic [5:0]  fault_bit,
    input  logic        fault_value,
    input  logic [8:0]  aggressor_addr
);

    // Fault kinds: 0 none, 1 cell stuck at fault_value, 2 read bit stuck at fault_value, 3 a rising write
    // to the aggressor cell sets the victim bit (coupling), 4 the cell cannot fall (transition).
    logic [WIDTH-1:0] mem [0:DEPTH-1];
    logic [WIDTH-1:0] read_data;
    logic [WIDTH-1:0] fault_mask;

    assign fault_mask = WIDTH'(1) << fault_bit;

    always @(posedge clk) begin
        if (bist_en && (ren || wen)) begin
            if (ren && wen) begin
                $display("ERROR %m at %0t ps: read and write together", $time);
            end
            if (addr >= DEPTH) begin
                $display("ERROR %m at %0t ps: access at %0d beyond the depth %0d", $time, addr, DEPTH);
            end else if (wen) begin
                if (fault_kind == 3'd3 && addr == aggressor_addr && data && (mem[addr] & fault_mask) == 0) begin
                    mem[fault_addr] = mem[fault_addr] | fault_mask;
                end
                if (fault_kind == 3'd4 && addr == fault_addr && !data) begin
                    mem[addr] = mem[addr] & fault_mask;
                end else begin
                    mem[addr] = {WIDTH{data}};
                end
                if (fault_kind == 3'd1 && addr == fault_addr) begin
                    mem[addr] = fault_value ? (mem[addr] | fault_mask) : (mem[addr] & ~fault_mask);
                end
            end else begin
                read_data <= mem[addr];
            end
        end
    end

    wire [WIDTH-1:0] seen = (fault_kind != 3'd2) ? read_data
                          : fault_value ? (read_data | fault_mask) : (read_data & ~fault_mask);

    assign dout = (WIDTH == 64) ? 64'(seen) : {2{seen[31:0]}};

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
    wire [64*MACROS-1:0]  bist_dout;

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
        .bist_dout(bist_dout)
    );

    // MACROS
    // Depths in macro order: round keys 512, SC table, hash keys and PN state 64, counters 256, and the
    // elastic buffer halves 256 by 32.
    function automatic int depth_of(input int macro);
        if (macro < 2 * LANES) return 512;
        if (macro < 2 * LANES + 3) return 64;
        return 256;
    endfunction

    logic [2:0] fault_kind [MACROS];
    logic [8:0] fault_addr [MACROS];
    logic [5:0] fault_bit [MACROS];
    logic       fault_value [MACROS];
    logic [8:0] aggressor_addr [MACROS];

    genvar macro;
    generate
        for (macro = 0; macro < MACROS; macro++) begin : g_macro
            bist_memory #(
                .DEPTH(depth_of(macro)),
                .WIDTH(macro >= 2 * LANES + 5 ? 32 : 64)
            ) u_memory (
                .clk(clk),
                .bist_en(bist_en),
                .ren(bist_ren[macro]),
                .wen(bist_wen[macro]),
                .addr(bist_addr),
                .data(bist_data),
                .dout(bist_dout[64 * macro +: 64]),
                .fault_kind(fault_kind[macro]),
                .fault_addr(fault_addr[macro]),
                .fault_bit(fault_bit[macro]),
                .fault_value(fault_value[macro]),
                .aggressor_addr(aggressor_addr[macro])
            );
        end
    endgenerate

    task automatic plant(input int target, input int kind, input int addr, input int bit_index,
                         input logic value, input int aggressor);
        fault_kind[target] = 3'(kind);
        fault_addr[target] = 9'(addr);
        fault_bit[target] = 6'(bit_index);
        fault_value[target] = value;
        aggressor_addr[target] = 9'(aggressor);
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

    int done_pulses = 0;

    always @(posedge clk) begin
        if (rst_n && done) begin
            done_pulses++;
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
        // Every macro gets each fault kind in turn, at the first and last word and at random words.
        for (int round = 0; round < 4 * MACROS * 4; round++) begin
            target = round % MACROS;
            kind = 1 + (round / MACROS) % 4;
            depth = depth_of(target);
            width = (target >= 2 * LANES + 5) ? 32 : 64;
            case ((round / (4 * MACROS)) % 4)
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
