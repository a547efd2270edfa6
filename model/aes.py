def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _multiply(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for _ in range(4):
            x = ((x << 1) | (x >> 7)) & 0xFF
            y ^= x
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _make_sbox()
ROUNDS = {16: 10, 32: 14}


def expand_key(key):
    """Round keys K0..Kr of a 16- or 32-byte key, each 16 bytes."""
    if len(key) not in ROUNDS:
        raise ValueError("key must be 16 or 32 bytes")
    nk = len(key) // 4
    rounds = ROUNDS[len(key)]
    words = [list(key[4 * i:4 * i + 4]) for i in range(nk)]
    rcon = 1
    for i in range(nk, 4 * (rounds + 1)):
        word = list(words[i - 1])
        if i % nk == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= rcon
            rcon = _multiply(rcon, 2)
        elif nk > 6 and i % nk == 4:
            word = [SBOX[b] for b in word]
        words.append([a ^ b for a, b in zip(words[i - nk], word)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(rounds + 1)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    return [
        _multiply(a0, 2) ^ _multiply(a1, 3) ^ a2 ^ a3,
        a0 ^ _multiply(a1, 2) ^ _multiply(a2, 3) ^ a3,
        a0 ^ a1 ^ _multiply(a2, 2) ^ _multiply(a3, 3),
        _multiply(a0, 3) ^ a1 ^ a2 ^ _multiply(a3, 2),
    ]


def encrypt_block(round_keys, block):
    """One block under an expanded key (11 or 15 round keys)."""
    if len(block) != 16:
        raise ValueError("block must be 16 bytes")
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    last = len(round_keys) - 1
    for round_number in range(1, last + 1):
        state = [SBOX[b] for b in state]

        # ShiftRows on column-major bytes
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]

        if round_number != last:
            mixed = []
            for c in range(4):
                mixed += _mix_column(state[4 * c:4 * c + 4])
            state = mixed
        state = [b ^ k for b, k in zip(state, round_keys[round_number])]
    return bytes(state)


def encrypt(key, block):
    return encrypt_block(expand_key(key), block)


def hash_subkey(round_keys):
    return encrypt_block(round_keys, bytes(16))
