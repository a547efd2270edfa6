package macsec_crypto_pkg;

    typedef logic [127:0] block_t;
    typedef logic [7:0] byte_t;
    typedef byte_t bytes_t[$];
    typedef block_t round_keys_t[15];

    // Static methods are compiled once, where Verilator would copy a package function into every caller.
    class crypto;

        // SUBSTITUTION TABLE
        static byte_t sbox_table[256];
        static bit sbox_built = 1'b0;

        static function byte_t xtime(byte_t value);
            return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
        endfunction

        // The table is built from powers of the generator 3, without calls inside the loops. Verilator 5.046
        // folds the value from before a loop into later reads when the loop calls a function after
        // updating the variable, so no crypto loop here calls another method after such an update.
        static function void build_sbox();
            byte_t power;
            byte_t inverse;
            byte_t logarithm[256];
            byte_t antilog[256];
            power = 8'h01;
            for (int i = 0; i < 255; i++) begin
                antilog[i] = power;
                logarithm[power] = 8'(i);
                power = power ^ {power[6:0], 1'b0} ^ (power[7] ? 8'h1b : 8'h00);
            end
            for (int x = 0; x < 256; x++) begin
                inverse = x == 0 ? 8'h00 : antilog[(255 - int'(logarithm[x])) % 255];
                sbox_table[x] = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
                              ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
            end
            sbox_built = 1'b1;
        endfunction

        static function byte_t sbox(byte_t value);
            if (!sbox_built)
                build_sbox();
            return sbox_table[value];
        endfunction

        // KEY EXPANSION
        // A 128-bit key sits in key[255:128], so byte 0 of every key is bits 255:248.
        static function round_keys_t expand_key(logic [255:0] key, bit aes256);
            logic [31:0] words[60];
            logic [31:0] temp;
            round_keys_t round_keys;
            byte_t round_constant = 8'h01;
            int key_words = aes256 ? 8 : 4;
            int rounds = aes256 ? 14 : 10;

            for (int i = 0; i < key_words; i++)
                words[i] = key[255 - 32 * i -: 32];

            for (int i = key_words; i < 4 * (rounds + 1); i++) begin
                temp = words[i - 1];
                if (i % key_words == 0) begin
                    temp = {temp[23:0], temp[31:24]};
                    temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
                    temp[31:24] ^= round_constant;
                    round_constant = xtime(round_constant);
                end else if (key_words > 6 && i % key_words == 4) begin
                    temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
                end
                words[i] = words[i - key_words] ^ temp;
            end

            for (int r = 0; r < 15; r++)
                round_keys[r] = (r <= rounds) ? {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]} : '0;
            return round_keys;
        endfunction

        // BLOCK CIPHER
        static function byte_t state_byte(block_t state, int index);
            return state[127 - 8 * index -: 8];
        endfunction

        static function block_t aes_encrypt(block_t plain, round_keys_t round_keys, bit aes256);
            block_t state = plain ^ round_keys[0];
            block_t next;
            byte_t column[4];
            int rounds = aes256 ? 14 : 10;

            for (int r = 1; r <= rounds; r++) begin
                for (int k = 0; k < 16; k++)
                    state[127 - 8 * k -: 8] = sbox(state_byte(state, k));

                for (int c = 0; c < 4; c++)
                    for (int row = 0; row < 4; row++)
                        next[127 - 8 * (row + 4 * c) -: 8] = state_byte(state, row + 4 * ((c + row) % 4));
                state = next;

                if (r != rounds) begin
                    for (int c = 0; c < 4; c++) begin
                        for (int row = 0; row < 4; row++)
                            column[row] = state_byte(state, row + 4 * c);
                        for (int row = 0; row < 4; row++)
                            next[127 - 8 * (row + 4 * c) -: 8] = xtime(column[row])
                                ^ xtime(column[(row + 1) % 4]) ^ column[(row + 1) % 4]
                                ^ column[(row + 2) % 4] ^ column[(row + 3) % 4];
                    end
                    state = next;
                end

                state ^= round_keys[r];
            end
            return state;
        endfunction

        // HASH
        static function block_t gf128_multiply(block_t x, block_t y);
            block_t product = '0;
            block_t term = y;
            for (int i = 0; i < 128; i++) begin
                if (x[127 - i])
                    product ^= term;
                term = term[0] ? ((term >> 1) ^ {8'he1, 120'h0}) : (term >> 1);
            end
            return product;
        endfunction

        static function block_t block_from_bytes(bytes_t data, int start);
            block_t value = '0;
            for (int k = 0; k < 16; k++)
                if (start + k < data.size())
                    value[127 - 8 * k -: 8] = data[start + k];
            return value;
        endfunction

        static function block_t ghash(block_t hash_key, bytes_t aad, bytes_t text);
            block_t accumulator = '0;
            for (int i = 0; i < aad.size(); i += 16)
                accumulator = gf128_multiply(accumulator ^ block_from_bytes(aad, i), hash_key);
            for (int i = 0; i < text.size(); i += 16)
                accumulator = gf128_multiply(accumulator ^ block_from_bytes(text, i), hash_key);
            accumulator = gf128_multiply(accumulator ^ {64'(aad.size() * 8), 64'(text.size() * 8)}, hash_key);
            return accumulator;
        endfunction

        // AUTHENTICATED ENCRYPTION
        // Counter mode is its own inverse, so the same call decrypts and returns the tag of the ciphertext side.
        static function block_t counter_block(logic [95:0] iv, int count);
            return {iv, 32'(count)};
        endfunction

        static function bytes_t gcm_crypt(round_keys_t round_keys, bit aes256, logic [95:0] iv, bytes_t text);
            bytes_t result;
            block_t keystream;
            for (int i = 0; i < text.size(); i++) begin
                if (i % 16 == 0)
                    keystream = aes_encrypt(counter_block(iv, i / 16 + 2), round_keys, aes256);
                result.push_back(text[i] ^ keystream[127 - 8 * (i % 16) -: 8]);
            end
            return result;
        endfunction

        static function block_t gcm_tag(round_keys_t round_keys, bit aes256, logic [95:0] iv, bytes_t aad, bytes_t ciphertext);
            block_t hash_key = aes_encrypt('0, round_keys, aes256);
            return ghash(hash_key, aad, ciphertext) ^ aes_encrypt(counter_block(iv, 1), round_keys, aes256);
        endfunction

    endclass

    // CALLS
    function automatic round_keys_t expand_key(logic [255:0] key, bit aes256);
        return crypto::expand_key(key, aes256);
    endfunction

    function automatic block_t aes_encrypt(block_t plain, round_keys_t round_keys, bit aes256);
        return crypto::aes_encrypt(plain, round_keys, aes256);
    endfunction

    function automatic block_t gf128_multiply(block_t x, block_t y);
        return crypto::gf128_multiply(x, y);
    endfunction

    function automatic block_t block_from_bytes(bytes_t data, int start);
        return crypto::block_from_bytes(data, start);
    endfunction

    function automatic block_t ghash(block_t hash_key, bytes_t aad, bytes_t text);
        return crypto::ghash(hash_key, aad, text);
    endfunction

    function automatic block_t counter_block(logic [95:0] iv, int count);
        return crypto::counter_block(iv, count);
    endfunction

    function automatic bytes_t gcm_crypt(round_keys_t round_keys, bit aes256, logic [95:0] iv, bytes_t text);
        return crypto::gcm_crypt(round_keys, aes256, iv, text);
    endfunction

    function automatic block_t gcm_tag(round_keys_t round_keys, bit aes256, logic [95:0] iv, bytes_t aad, bytes_t ciphertext);
        return crypto::gcm_tag(round_keys, aes256, iv, aad, ciphertext);
    endfunction

endpackage
