// FIXTURE FIELDS
string fixture_names[$];
string fixture_values[$];
string fixture_title = "";
int fixture_cases = 0;

function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
        return character - "0";
    if (character >= "a" && character <= "f")
        return character - "a" + 10;
    if (character >= "A" && character <= "F")
        return character - "A" + 10;
    fail($sformatf("fixture %s: '%c' is not a hex digit", fixture_title, character));
    return 0;
endfunction

function automatic bytes_t hex_bytes(string text);
    bytes_t data;
    if (text.len() % 2 != 0)
        fail($sformatf("fixture %s: odd number of hex digits in %s", fixture_title, text));
    for (int i = 0; i + 1 < text.len(); i += 2)
        data.push_back(8'(hex_digit(text[i]) * 16 + hex_digit(text[i + 1])));
    return data;
endfunction

function automatic bit fixture_has(string name);
    foreach (fixture_names[i])
        if (fixture_names[i] == name)
            return 1'b1;
    return 1'b0;
endfunction

function automatic bytes_t fixture_field(string name);
    foreach (fixture_names[i])
        if (fixture_names[i] == name)
            return hex_bytes(fixture_values[i]);
    fail($sformatf("fixture %s has no field %s", fixture_title, name));
    return {};
endfunction

function automatic logic [255:0] key_value(bytes_t key);
    logic [255:0] value = '0;
    foreach (key[i])
        value[255 - 8 * i -: 8] = key[i];
    return value;
endfunction

function automatic bit same_bytes(bytes_t a, bytes_t b);
    if (a.size() != b.size())
        return 1'b0;
    foreach (a[i])
        if (a[i] !== b[i])
            return 1'b0;
    return 1'b1;
endfunction

function automatic string bytes_text(bytes_t data);
    string text = "";
    foreach (data[i])
        text = {text, $sformatf("%02x", data[i])};
    return text;
endfunction

// BLOCK CIPHER CASES
function automatic void check_aes_case();
    bytes_t key = fixture_field("key");
    bit aes256 = key.size() == 32;
    round_keys_t keys = expand_key(key_value(key), aes256);
    block_t cipher = aes_encrypt(block_from_bytes(fixture_field("plaintext"), 0), keys, aes256);
    int round;

    if (cipher !== block_from_bytes(fixture_field("ciphertext"), 0))
        fail($sformatf("FIPS-197 %s: ciphertext %h", fixture_title, cipher));
    foreach (fixture_names[i]) begin
        if (fixture_names[i].len() > 10 && fixture_names[i].substr(0, 9) == "round_key_") begin
            round = fixture_names[i].substr(10, fixture_names[i].len() - 1).atoi();
            if (keys[round] !== block_from_bytes(hex_bytes(fixture_values[i]), 0))
                fail($sformatf("FIPS-197 %s: round key %0d is %h", fixture_title, round, keys[round]));
        end
    end
endfunction

// GCM CASES
function automatic void check_gcm_case();
    bytes_t key = fixture_field("key");
    bit aes256 = key.size() == 32;
    round_keys_t keys = expand_key(key_value(key), aes256);
    bytes_t iv_bytes = fixture_field("iv");
    logic [95:0] iv = '0;
    bytes_t ciphertext;
    block_t tag;

    if (iv_bytes.size() != 12)
        fail($sformatf("GCM %s: the bench handles 96-bit IVs only", fixture_title));
    foreach (iv_bytes[i])
        iv[95 - 8 * i -: 8] = iv_bytes[i];
    if (aes_encrypt('0, keys, aes256) !== block_from_bytes(fixture_field("hash_subkey"), 0))
        fail($sformatf("GCM %s: hash subkey %h", fixture_title, aes_encrypt('0, keys, aes256)));
    ciphertext = gcm_crypt(keys, aes256, iv, fixture_field("plaintext"));
    if (!same_bytes(ciphertext, fixture_field("ciphertext")))
        fail($sformatf("GCM %s: ciphertext %s", fixture_title, bytes_text(ciphertext)));
    tag = gcm_tag(keys, aes256, iv, fixture_field("aad"), ciphertext);
    if (tag !== block_from_bytes(fixture_field("tag"), 0))
        fail($sformatf("GCM %s: tag %h", fixture_title, tag));
endfunction

// HASH CASES
function automatic void check_ghash_case();
    block_t hash = ghash(block_from_bytes(fixture_field("hash_subkey"), 0), fixture_field("aad"),
                         fixture_field("ciphertext"));
    if (hash !== block_from_bytes(fixture_field("ghash"), 0))
        fail($sformatf("GHASH %s: %h", fixture_title, hash));
endfunction

// MACSEC CASES
// Each frame is rebuilt by the frame builder and then judged by the reference, so both sides of the
// scoreboard meet the standard's vectors.
function automatic void check_macsec_case();
    engine_model reference = new();
    frame_options options = new;
    bytes_t key = fixture_field("key");
    bytes_t sectag = fixture_field("sectag");
    bytes_t user_data = fixture_field("user_data");
    bytes_t destination = fixture_field("destination");
    bytes_t source = fixture_field("source");
    bytes_t stream;
    bytes_t output_frame;
    bit aes256 = key.size() == 32;
    round_keys_t keys = expand_key(key_value(key), aes256);
    frame_item built;
    frame_item given = new;

    options.fixed_addresses = 1'b1;
    for (int i = 0; i < 6; i++) begin
        options.destination[47 - 8 * i -: 8] = destination[i];
        options.source[47 - 8 * i -: 8] = source[i];
    end
    options.end_station = sectag[2][6];
    options.with_sci = sectag[2][5];
    options.scb = sectag[2][4];
    options.encrypt = sectag[2][3];
    options.an = sectag[2][1:0];
    options.pn = {sectag[4], sectag[5], sectag[6], sectag[7]};
    options.sci = options.with_sci ? {sectag[8], sectag[9], sectag[10], sectag[11], sectag[12], sectag[13], sectag[14], sectag[15]}
                                   : {options.source, 16'h0001};
    options.secure_length = user_data.size();
    options.fixed_payload = 1'b1;
    options.payload = user_data;
    options.padding = 0;
    options.sa = 0;

    reference.sc_table[0][0] = options.sci;
    reference.sc_table[0][1] = {32'h0, 28'h0, 1'b0, aes256, 1'b0, 1'b1};
    reference.sc_table[0][2] = {61'h0, options.an, 1'b1};
    reference.next_pn[0] = 33'd1;
    for (int r = 0; r < 15; r++)
        reference.round_key[0][r] = keys[r];
    reference.hash_key[0] = aes_encrypt('0, keys, aes256);

    stream = {destination, source, sectag, fixture_has("secure_data") ? fixture_field("secure_data") : user_data,
              fixture_field("icv")};
    built = make_frame(options, reference);
    if (!same_bytes(built.stream, stream))
        fail($sformatf("802.1AE %s: built frame %s, expected %s", fixture_title, bytes_text(built.stream), bytes_text(stream)));

    given.stream = stream;
    reference.predict(given);
    output_frame = {destination, source, user_data};
    if (given.verdict != VERDICT_OK || !same_bytes(given.expected, output_frame))
        fail($sformatf("802.1AE %s: reference gives %s with output %s", fixture_title, verdict_name(given.verdict),
            bytes_text(given.expected)));
endfunction

function automatic void check_fixture_case(int kind);
    if (fixture_title == "")
        return;
    case (kind)
        0: check_aes_case();
        1: check_gcm_case();
        2: check_ghash_case();
        default: check_macsec_case();
    endcase
    fixture_cases++;
endfunction

function automatic string trimmed(string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " " || line[last] == "\t"))
        last--;
    return last < 0 ? "" : line.substr(0, last);
endfunction

task automatic read_fixture(string path, int kind);
    int file = $fopen(path, "r");
    string line;
    int equals;
    int cases_before = fixture_cases;

    if (file == 0)
        fail($sformatf("cannot open %s", path));
    fixture_title = "";
    while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0)
            break;
        line = trimmed(line);
        if (line.len() == 0 || line[0] == "#")
            continue;
        equals = -1;
        for (int i = 0; i < line.len() && equals < 0; i++)
            if (line[i] == "=")
                equals = i;
        if (equals < 1)
            fail($sformatf("%s: unparsed line '%s'", path, line));
        if (line.substr(0, equals - 1) == "case") begin
            check_fixture_case(kind);
            fixture_title = equals + 1 < line.len() ? line.substr(equals + 1, line.len() - 1) : "unnamed";
            fixture_names.delete();
            fixture_values.delete();
        end else begin
            fixture_names.push_back(line.substr(0, equals - 1));
            fixture_values.push_back(equals + 1 < line.len() ? line.substr(equals + 1, line.len() - 1) : "");
        end
    end
    check_fixture_case(kind);
    $fclose(file);
    if (fixture_cases == cases_before)
        fail($sformatf("%s holds no case", path));
endtask

task automatic check_known_answers();
    read_fixture("tests/fixtures/aes_fips197.txt", 0);
    read_fixture("tests/fixtures/gcm_mcgrew_viega.txt", 1);
    read_fixture("tests/fixtures/gcm_ghash_mcgrew_viega.txt", 2);
    read_fixture("tests/fixtures/macsec_8021ae_annex_c.txt", 3);
    note($sformatf("known answers: %0d cases agree", fixture_cases));
endtask
