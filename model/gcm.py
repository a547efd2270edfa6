from .aes import encrypt_block, expand_key, hash_subkey

REDUCTION = 0xE1 << 120


def multiply(x, y):
    """Product in GF(2^128) with GCM's reflected bit order, on 128-bit integers."""
    product = 0
    for bit in range(127, -1, -1):
        if (y >> bit) & 1:
            product ^= x
        x = (x >> 1) ^ REDUCTION if x & 1 else x >> 1
    return product


def _blocks(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]


def ghash(subkey, aad, text):
    """S = GHASH(H, A, C), with A and C zero-padded and the length block last."""
    h = int.from_bytes(subkey, "big")
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(text)).to_bytes(8, "big")
    accumulator = 0
    for block in _blocks(aad) + _blocks(text) + _blocks(lengths):
        accumulator = multiply(accumulator ^ block, h)
    return accumulator.to_bytes(16, "big")


def _counter_block(j0, increment):
    counter = (int.from_bytes(j0[12:], "big") + increment) & 0xFFFFFFFF
    return j0[:12] + counter.to_bytes(4, "big")


def _pre_counter(iv):
    if len(iv) != 12:
        raise ValueError("IV must be 12 bytes")
    return iv + b"\x00\x00\x00\x01"


def keystream(round_keys, j0, length):
    stream = b""
    block = 1
    while len(stream) < length:
        stream += encrypt_block(round_keys, _counter_block(j0, block))
        block += 1
    return stream[:length]


def seal(round_keys, subkey, iv, plaintext, aad):
    """Encryption with round keys and a hash subkey as the host loads them."""
    j0 = _pre_counter(iv)
    stream = keystream(round_keys, j0, len(plaintext))
    ciphertext = bytes(p ^ k for p, k in zip(plaintext, stream))
    mask = encrypt_block(round_keys, j0)
    tag = bytes(s ^ m for s, m in zip(ghash(subkey, aad, ciphertext), mask))
    return ciphertext, tag


def unseal(round_keys, subkey, iv, ciphertext, aad):
    """Decryption and the computed tag; the caller compares it with the received one."""
    j0 = _pre_counter(iv)
    stream = keystream(round_keys, j0, len(ciphertext))
    plaintext = bytes(c ^ k for c, k in zip(ciphertext, stream))
    mask = encrypt_block(round_keys, j0)
    tag = bytes(s ^ m for s, m in zip(ghash(subkey, aad, ciphertext), mask))
    return plaintext, tag


def encrypt(key, iv, plaintext, aad=b""):
    round_keys = expand_key(key)
    return seal(round_keys, hash_subkey(round_keys), iv, plaintext, aad)
