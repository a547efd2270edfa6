package macsec_model_pkg;

    import macsec_crypto_pkg::*;

    // VERDICT CODES
    localparam int VERDICT_OK = 0;
    localparam int VERDICT_UNTAGGED = 1;
    localparam int VERDICT_BAD_TAG = 2;
    localparam int VERDICT_NO_SA = 3;
    localparam int VERDICT_ICV_FAIL = 4;
    localparam int VERDICT_LATE = 5;

    // RING STATUS CODES
    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_REFUSED = 4'd1;
    localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
    localparam logic [3:0] STATUS_BUSY = 4'd3;
    localparam logic [3:0] STATUS_CORE_RESET = 4'd4;

    // ADDRESS MAP
    localparam logic [31:0] ADDR_ID = 32'h0000;
    localparam logic [31:0] ADDR_STATUS = 32'h0001;
    localparam logic [31:0] ADDR_BIST_CONTROL = 32'h0002;
    localparam logic [31:0] ADDR_BIST_RESULT = 32'h0003;
    localparam logic [31:0] ADDR_UPLINK_COUNTERS = 32'h0010;
    localparam logic [31:0] ADDR_ROUND_KEYS = 32'h1000;
    localparam logic [31:0] ADDR_SC_TABLE = 32'h2000;
    localparam logic [31:0] ADDR_HASH_KEYS = 32'h2100;
    localparam logic [31:0] ADDR_PN_STATE = 32'h2200;
    localparam logic [31:0] ADDR_SC_COUNTERS = 32'h3000;
    localparam logic [31:0] ADDR_SA_COUNTERS = 32'h3100;

    localparam logic [63:0] ID_VALUE = 64'h4D41_4353_0001_0000;

    // Uplink counter groups, each with one counter per uplink
    localparam int UPLINK_UNTAGGED = 0;
    localparam int UPLINK_BAD_TAG = 2;
    localparam int UPLINK_NO_SCI = 4;

    // Per-SC and per-SA counter numbers
    localparam int COUNT_OK = 0;
    localparam int COUNT_ICV_FAIL = 1;
    localparam int COUNT_LATE = 2;
    localparam int COUNT_NO_SA = 3;
    localparam int COUNT_SA_OCTETS = 3;
    localparam int COUNT_VALIDATED = 4;
    localparam int COUNT_DECRYPTED = 5;

    function automatic string verdict_name(int verdict);
        case (verdict)
            VERDICT_OK: return "OK";
            VERDICT_UNTAGGED: return "UNTAGGED";
            VERDICT_BAD_TAG: return "BAD_TAG";
            VERDICT_NO_SA: return "NO_SA";
            VERDICT_ICV_FAIL: return "ICV_FAIL";
            VERDICT_LATE: return "LATE";
            default: return $sformatf("code %0d", verdict);
        endcase
    endfunction

    function automatic bytes_t slice(bytes_t data, int start, int count);
        bytes_t result;
        for (int i = start; i < start + count && i < data.size(); i++)
            result.push_back(data[i]);
        return result;
    endfunction

    // FRAME RECORD
    class frame_item;
        int id = 0;
        string label = "";
        bytes_t stream;
        bit uplink = 1'b0;

        // prediction
        bytes_t expected;
        int verdict = 0;
        int sa_index = 0;
        int icv_end = -1;              // index of the ICV's last byte, or -1
        int sc = -1;
        int secure_length = 0;
        logic [32:0] pn_after = '0;    // next_pn of the bound SA once this frame has committed

        // Where the specification leaves the order free, the other outcome
        frame_item alternative = null;
        bit took_alternative = 1'b0;

        // driving
        int gap_before = 0;
        int pause_beat = -1;
        int pause_cycles = 0;
        int empty_beats[$];            // data beats that a beat with tkeep zero precedes, ascending
        bit measure_latency = 1'b0;
        int latency_limit = -1;        // verdict limit of this frame, or -1 for the run's
        int beat_at[$];                // earliest cycle of each beat after the schedule's start

        // observed
        longint first_cycle = -1;
        longint icv_cycle = -1;
        longint beat_cycles[$];        // cycles in which the data beats were taken
        longint done_cycle = -1;
    endclass

    // REFERENCE STATE
    // The tables hold what the host wrote, so the prediction uses the loaded round keys and
    // hash subkey exactly as the block does and never recomputes them from a key.
    class engine_model;
        logic [63:0] sc_table[16][4];
        logic [32:0] next_pn[32];
        block_t round_key[32][15];
        block_t hash_key[32];
        logic [63:0] sc_counter[16][16];
        logic [63:0] sa_counter[32][8];
        logic [31:0] uplink_counter[6];

        function new();
            for (int sa = 0; sa < 32; sa++) begin
                for (int r = 0; r < 15; r++)
                    round_key[sa][r] = '0;
                hash_key[sa] = '0;
            end
            clear_tables();
        endfunction

        function engine_model clone();
            engine_model other = new();
            other.sc_table = sc_table;
            other.next_pn = next_pn;
            other.round_key = round_key;
            other.hash_key = hash_key;
            other.sc_counter = sc_counter;
            other.sa_counter = sa_counter;
            other.uplink_counter = uplink_counter;
            return other;
        endfunction

        function void clear_tables(bit keep_uplinks = 1'b0);
            for (int sc = 0; sc < 16; sc++) begin
                for (int w = 0; w < 4; w++)
                    sc_table[sc][w] = '0;
                for (int c = 0; c < 16; c++)
                    sc_counter[sc][c] = '0;
            end
            for (int sa = 0; sa < 32; sa++) begin
                next_pn[sa] = '0;
                for (int c = 0; c < 8; c++)
                    sa_counter[sa][c] = '0;
            end
            if (!keep_uplinks)
                for (int u = 0; u < 6; u++)
                    uplink_counter[u] = '0;
        endfunction

        function bit sa_valid(int sa);
            return sc_table[sa / 2][2 + sa % 2][0];
        endfunction

        function bit sc_busy(int sc);
            return sc_table[sc][2][0] || sc_table[sc][3][0];
        endfunction

        function bit aes256(int sc);
            return sc_table[sc][1][2];
        endfunction

        function int lookup(bit uplink, logic [63:0] sci);
            for (int sc = 0; sc < 16; sc++)
                if (sc_table[sc][1][0] && sc_table[sc][1][1] == uplink && sc_table[sc][0] == sci)
                    return sc;
            return -1;
        endfunction

        function block_t cipher_block(int sa, block_t data);
            round_keys_t keys;
            for (int r = 0; r < 15; r++)
                keys[r] = round_key[sa][r];
            return aes_encrypt(data, keys, aes256(sa / 2));
        endfunction

        function bytes_t counter_mode(int sa, logic [95:0] iv, bytes_t text);
            round_keys_t keys;
            for (int r = 0; r < 15; r++)
                keys[r] = round_key[sa][r];
            return gcm_crypt(keys, aes256(sa / 2), iv, text);
        endfunction

        function block_t frame_tag(int sa, logic [95:0] iv, bytes_t aad, bytes_t text);
            return ghash(hash_key[sa], aad, text) ^ cipher_block(sa, counter_block(iv, 1));
        endfunction

        // VERDICT AND OUTPUT
        function void predict(frame_item frame);
            bytes_t data = frame.stream;
            int length = data.size();
            byte_t tci;
            byte_t short_length;
            logic [31:0] pn;
            int header;
            int secure;
            logic [63:0] sci;
            int slot;
            int sa;
            logic [32:0] lowest;
            logic [31:0] window;
            bytes_t aad;
            bytes_t nothing;
            bytes_t text;
            bytes_t plain;
            block_t icv;
            bit late;

            frame.expected = {};
            frame.sa_index = 0;
            frame.icv_end = -1;
            frame.sc = -1;
            frame.secure_length = 0;

            if (length < 14 || data[12] != 8'h88 || data[13] != 8'he5) begin
                frame.verdict = VERDICT_UNTAGGED;
                frame.expected = data;
                uplink_counter[UPLINK_UNTAGGED + frame.uplink]++;
                return;
            end

            if (length < 20 || (data[14][5] && length < 28)) begin
                frame.verdict = VERDICT_BAD_TAG;
                frame.expected = data;
                uplink_counter[UPLINK_BAD_TAG + frame.uplink]++;
                return;
            end

            tci = data[14];
            short_length = data[15];
            pn = {data[16], data[17], data[18], data[19]};
            header = tci[5] ? 28 : 20;

            if (tci[7] || (tci[6] && tci[5]) || (tci[5] && tci[4]) || short_length[7:6] != 2'b00
                    || short_length >= 48 || tci[3] != tci[2] || pn == 0) begin
                frame.verdict = VERDICT_BAD_TAG;
                frame.expected = data;
                uplink_counter[UPLINK_BAD_TAG + frame.uplink]++;
                return;
            end

            if (short_length != 0 ? length < header + short_length + 16 : length < header + 17) begin
                frame.verdict = VERDICT_BAD_TAG;
                frame.expected = slice(data, 0, 12);
                for (int i = header; i < length - 16; i++)
                    frame.expected.push_back(data[i]);
                uplink_counter[UPLINK_BAD_TAG + frame.uplink]++;
                return;
            end

            secure = short_length != 0 ? short_length : length - header - 16;
            frame.secure_length = secure;
            frame.icv_end = header + secure + 15;
            if (tci[5])
                sci = {data[20], data[21], data[22], data[23], data[24], data[25], data[26], data[27]};
            else
                sci = {data[6], data[7], data[8], data[9], data[10], data[11], 16'h0001};

            frame.expected = slice(data, 0, 12);
            text = slice(data, header, secure);

            frame.sc = lookup(frame.uplink, sci);
            if (frame.sc < 0) begin
                frame.verdict = VERDICT_NO_SA;
                frame.expected = {frame.expected, text};
                uplink_counter[UPLINK_NO_SCI + frame.uplink]++;
                return;
            end

            slot = -1;
            for (int s = 0; s < 2; s++)
                if (slot < 0 && sc_table[frame.sc][2 + s][0] && sc_table[frame.sc][2 + s][2:1] == tci[1:0])
                    slot = s;
            if (slot < 0) begin
                frame.verdict = VERDICT_NO_SA;
                frame.expected = {frame.expected, text};
                sc_counter[frame.sc][COUNT_NO_SA]++;
                return;
            end

            sa = 2 * frame.sc + slot;
            frame.sa_index = sa;
            window = sc_table[frame.sc][1][63:32];
            lowest = next_pn[sa] > {1'b0, window} ? next_pn[sa] - {1'b0, window} : 33'd0;
            late = sc_table[frame.sc][1][3] && {1'b0, pn} < lowest;

            if (tci[3]) begin
                aad = slice(data, 0, header);
                icv = frame_tag(sa, {sci, pn}, aad, text);
                plain = counter_mode(sa, {sci, pn}, text);
            end else begin
                aad = slice(data, 0, header + secure);
                icv = frame_tag(sa, {sci, pn}, aad, nothing);
                plain = text;
            end
            frame.expected = {frame.expected, plain};

            if (late)
                frame.verdict = VERDICT_LATE;
            else if (icv != block_from_bytes(data, header + secure))
                frame.verdict = VERDICT_ICV_FAIL;
            else
                frame.verdict = VERDICT_OK;

            frame.pn_after = next_pn[sa];
            case (frame.verdict)
                VERDICT_LATE: begin
                    sc_counter[frame.sc][COUNT_LATE]++;
                    sa_counter[sa][COUNT_LATE]++;
                end
                VERDICT_ICV_FAIL: begin
                    sc_counter[frame.sc][COUNT_ICV_FAIL]++;
                    sa_counter[sa][COUNT_ICV_FAIL]++;
                end
                default: begin
                    if ({1'b0, pn} + 33'd1 > next_pn[sa])
                        next_pn[sa] = {1'b0, pn} + 33'd1;
                    frame.pn_after = next_pn[sa];
                    sc_counter[frame.sc][COUNT_OK]++;
                    sa_counter[sa][COUNT_OK]++;
                    sa_counter[sa][COUNT_SA_OCTETS] += 64'(secure);
                    if (tci[3])
                        sc_counter[frame.sc][COUNT_DECRYPTED] += 64'(secure);
                    else
                        sc_counter[frame.sc][COUNT_VALIDATED] += 64'(secure);
                end
            endcase
        endfunction
    endclass

endpackage
