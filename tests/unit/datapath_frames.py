#!/usr/bin/env python3
"""Frame sets and expected egress for the data plane testbench.

Writes memory files for $readmemh into the given directory: host table writes, ingress
beats, expected egress beats and expected statistics events, plus a frame list with the
beat that holds each ICV's last byte.
"""

import os
import random
import sys

# AES

def _xtime(a):
    a <<= 1
    return (a ^ 0x11B) & 0xFF if a & 0x100 else a


def _gf_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a = _xtime(a)
        b >>= 1
    return result


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_mul(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _make_sbox()


def expand_key(key):
    words = [list(key[i:i + 4]) for i in range(0, len(key), 4)]
    nk = len(key) // 4
    rounds = nk + 6
    rcon = 1
    for i in range(nk, 4 * (rounds + 1)):
        word = list(words[i - 1])
        if i % nk == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= rcon
            rcon = _xtime(rcon)
        elif nk > 6 and i % nk == 4:
            word = [SBOX[b] for b in word]
        words.append([a ^ b for a, b in zip(words[i - nk], word)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(rounds + 1)]


def aes_encrypt(round_keys, block):
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    rounds = len(round_keys) - 1
    for r in range(1, rounds + 1):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if r != rounds:
            mixed = []
            for c in range(4):
                col = state[4 * c:4 * c + 4]
                for row in range(4):
                    mixed.append(_gf_mul(col[row], 2) ^ _gf_mul(col[(row + 1) % 4], 3)
                                 ^ col[(row + 2) % 4] ^ col[(row + 3) % 4])
            state = mixed
        state = [b ^ k for b, k in zip(state, round_keys[r])]
    return bytes(state)


# GCM

def _gf128_mul(x, y):
    r = 0xE1 << 120
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ r if v & 1 else v >> 1
    return z


def ghash(h, aad, text):
    hv = int.from_bytes(h, "big")
    y = 0

    def absorb(data):
        nonlocal y
        for i in range(0, len(data), 16):
            block = data[i:i + 16].ljust(16, b"\0")
            y = _gf128_mul(y ^ int.from_bytes(block, "big"), hv)

    absorb(aad)
    absorb(text)
    y = _gf128_mul(y ^ ((8 * len(aad)) << 64 | (8 * len(text))), hv)
    return y.to_bytes(16, "big")


def gcm_encrypt(round_keys, iv, aad, plain):
    h = aes_encrypt(round_keys, bytes(16))
    out = bytearray()
    for i in range(0, len(plain), 16):
        counter = iv + (i // 16 + 2).to_bytes(4, "big")
        stream = aes_encrypt(round_keys, counter)
        chunk = plain[i:i + 16]
        out += bytes(a ^ b for a, b in zip(chunk, stream))
    tag = bytes(a ^ b for a, b in zip(ghash(h, aad, bytes(out)), aes_encrypt(round_keys, iv + b"\0\0\0\1")))
    return bytes(out), tag


def gcm_decrypt(round_keys, iv, aad, cipher):
    h = aes_encrypt(round_keys, bytes(16))
    out = bytearray()
    for i in range(0, len(cipher), 16):
        counter = iv + (i // 16 + 2).to_bytes(4, "big")
        stream = aes_encrypt(round_keys, counter)
        out += bytes(a ^ b for a, b in zip(cipher[i:i + 16], stream))
    tag = bytes(a ^ b for a, b in zip(ghash(h, aad, cipher), aes_encrypt(round_keys, iv + b"\0\0\0\1")))
    return bytes(out), tag


# TABLES

class SecureAssociation:
    def __init__(self, index, key, an, next_pn):
        self.index = index
        self.key = key
        self.round_keys = expand_key(key)
        self.hash_key = aes_encrypt(self.round_keys, bytes(16))
        self.an = an
        self.valid = True
        self.next_pn = next_pn


class SecureChannel:
    def __init__(self, index, sci, uplink, aes256, window, protect):
        self.index = index
        self.sci = sci
        self.uplink = uplink
        self.aes256 = aes256
        self.window = window
        self.protect = protect
        self.valid = True
        self.slots = [None, None]


class Tables:
    def __init__(self):
        self.channels = {}

    def add_channel(self, rng, index, sci, uplink, aes256, window=64, protect=True, ans=(0, 1), next_pn=1):
        channel = SecureChannel(index, sci, uplink, aes256, window, protect)
        for slot, an in enumerate(ans):
            if an is None:
                continue
            key = bytes(rng.getrandbits(8) for _ in range(32 if aes256 else 16))
            channel.slots[slot] = SecureAssociation(2 * index + slot, key, an, next_pn)
        self.channels[index] = channel
        return channel

    def commands(self):
        """Host writes: keys, subkeys and PN words first, then the SC words, the SA words last."""
        out = []
        for channel in self.channels.values():
            for association in channel.slots:
                if association is None:
                    continue
                for r, round_key in enumerate(association.round_keys):
                    for half in range(2):
                        address = (association.index << 5) | (r << 1) | half
                        out.append((4, address, int.from_bytes(round_key[8 * half:8 * half + 8], "big")))
                for half in range(2):
                    out.append((2, (association.index << 1) | half,
                                int.from_bytes(association.hash_key[8 * half:8 * half + 8], "big")))
                out.append((3, association.index, association.next_pn))
        for channel in self.channels.values():
            out.append((1, channel.index << 2, int.from_bytes(channel.sci, "big")))
            attributes = (channel.window << 32) | (channel.protect << 3) | (channel.aes256 << 2) \
                | (channel.uplink << 1) | channel.valid
            out.append((1, (channel.index << 2) | 1, attributes))
        for channel in self.channels.values():
            for slot, association in enumerate(channel.slots):
                if association is not None:
                    out.append((1, (channel.index << 2) | 2 | slot, (association.an << 1) | 1))
        return out

    def find(self, uplink, sci, an):
        for channel in sorted(self.channels.values(), key=lambda c: c.index):
            if channel.valid and channel.uplink == uplink and channel.sci == sci:
                for association in channel.slots:
                    if association is not None and association.valid and association.an == an:
                        return channel, association
                return channel, None
        return None, None


# FRAMES

def build_frame(channel, association, pn, payload, explicit_sci=True, encrypt=True, pad_to=60,
                corrupt=False, sl_override=None, tci_bits=0):
    destination = bytes([0x02, 0x11, 0x22, 0x33, 0x44, 0x55])
    if explicit_sci:
        source = bytes([0x02, 0x66, 0x77, 0x88, 0x99, 0xAA])
    else:
        source = channel.sci[:6]
    n = len(payload)
    sl = n if n < 48 else 0
    if sl_override is not None:
        sl = sl_override
    tci = (explicit_sci << 5) | (encrypt << 3) | (encrypt << 2) | association.an | tci_bits
    sectag = bytes([0x88, 0xE5, tci, sl]) + pn.to_bytes(4, "big")
    if explicit_sci:
        sectag += channel.sci
    header = destination + source + sectag
    iv = channel.sci + pn.to_bytes(4, "big")
    if encrypt:
        data, tag = gcm_encrypt(association.round_keys, iv, header, payload)
    else:
        data, tag = gcm_encrypt(association.round_keys, iv, header + payload, b"")
        data = payload
    if corrupt:
        tag = bytes([tag[0] ^ 0x01]) + tag[1:]
    frame = header + data + tag
    if sl != 0 and len(frame) < pad_to:
        frame += bytes(range(len(frame), pad_to))
    return frame


class Expected:
    def __init__(self, output, verdict, uplink, sa, sc_hit, sc, encrypted, octets, icv_end):
        self.output = output
        self.verdict = verdict
        self.uplink = uplink
        self.sa = sa
        self.sc_hit = sc_hit
        self.sc = sc
        self.encrypted = encrypted
        self.octets = octets
        self.icv_end = icv_end          # position of the ICV's last byte, or -1


def reference(tables, frame, uplink):
    """Ingress of one stream frame: output bytes, verdict and statistics fields."""
    length = len(frame)
    if length < 14 or frame[12:14] != b"\x88\xE5":
        return Expected(frame, 1, uplink, 0, 0, 0, 0, 0, -1)
    tci = frame[14] if length > 14 else 0
    sc_flag = (tci >> 5) & 1
    header = 28 if sc_flag else 20
    fault = False
    if length > 14:
        v, es, sc, scb, e, c = [(tci >> b) & 1 for b in (7, 6, 5, 4, 3, 2)]
        fault |= v == 1 or (es and sc) or (sc and scb) or e != c
    if length > 15:
        fault |= frame[15] >= 48
    if length >= 20:
        fault |= int.from_bytes(frame[16:20], "big") == 0
    # A frame that ends inside its SecTAG is a header case, so it passes unchanged.
    fault |= length < header
    if fault:
        return Expected(frame, 2, uplink, 0, 0, 0, 0, 0, -1)
    sl = frame[15] & 0x3F if length > 15 else 0
    cut = frame[:12] + frame[header:length - 16] if length - 16 > header else frame[:12]
    if sl != 0:
        if length < header + sl + 16:
            return Expected(cut, 2, uplink, 0, 0, 0, 0, 0, -1)
        n = sl
    else:
        n = length - header - 16
        if n < 1:
            return Expected(cut, 2, uplink, 0, 0, 0, 0, 0, -1)
    an = tci & 3
    e_flag = (tci >> 3) & 1
    pn = int.from_bytes(frame[16:20], "big")
    sci = frame[20:28] if sc_flag else frame[6:12] + b"\x00\x01"
    data = frame[header:header + n]
    icv = frame[header + n:header + n + 16]
    channel, association = tables.find(uplink, sci, an)
    if association is None:
        return Expected(frame[:12] + data, 3, uplink, 0, int(channel is not None),
                        channel.index if channel else 0, e_flag, n, header + n + 15)
    iv = sci + pn.to_bytes(4, "big")
    if e_flag:
        plain, tag = gcm_decrypt(association.round_keys, iv, frame[:header], data)
    else:
        plain, tag = gcm_decrypt(association.round_keys, iv, frame[:header + n], b"")
        plain = data
    next_pn = association.next_pn
    lowest = next_pn - channel.window if next_pn > channel.window else 0
    if channel.protect and pn < lowest:
        verdict = 5
    elif tag != icv:
        verdict = 4
    else:
        verdict = 0
        association.next_pn = max(next_pn, pn + 1)
    return Expected(frame[:12] + plain, verdict, uplink, association.index, 1, channel.index, e_flag,
                    n, header + n + 15)


# SCENARIOS

def random_payload(rng, n):
    return bytes(rng.getrandbits(8) for _ in range(n))


def mixed(rng, tables, count):
    frames = []
    channels = list(tables.channels.values())
    for _ in range(count):
        kind = rng.random()
        channel = rng.choice(channels)
        association = channel.slots[rng.randrange(2)] or channel.slots[0]
        n = rng.choice([rng.randint(1, 47), rng.randint(48, 200), rng.randint(1, 1500)])
        explicit = rng.random() < 0.6
        encrypt = rng.random() < 0.8
        pn = association.next_pn + rng.randint(0, 3)
        if kind < 0.06:
            frame = bytes([0x02] * 12) + b"\x08\x00" + random_payload(rng, rng.randint(0, 100))
            frames.append((channel.uplink, frame))
            continue
        if kind < 0.09:
            frames.append((channel.uplink, random_payload(rng, rng.randint(1, 20))))
            continue
        if kind < 0.14:
            fault = rng.choice(["v", "es", "scb", "ec"])
            frame = bytearray(build_frame(channel, association, pn, random_payload(rng, n), explicit, encrypt))
            frame[14] |= {"v": 0x80, "es": 0x60, "scb": 0x30, "ec": 0x00}[fault]
            if fault == "ec":
                frame[14] ^= 0x04
            frames.append((channel.uplink, bytes(frame)))
            continue
        if kind < 0.17:
            frame = bytearray(build_frame(channel, association, pn, random_payload(rng, n), explicit, encrypt))
            frame[16:20] = bytes(4)
            frames.append((channel.uplink, bytes(frame)))
            continue
        if kind < 0.20:
            frame = build_frame(channel, association, pn, random_payload(rng, n), explicit, encrypt)
            frames.append((channel.uplink, frame[:rng.randint(14, len(frame) - 1)]))
            continue
        if kind < 0.24:
            frame = build_frame(channel, association, pn, random_payload(rng, rng.randint(1, 47)),
                                explicit, encrypt)
            frame = bytearray(frame)
            frame[15] = rng.randint(48, 63)
            frames.append((channel.uplink, bytes(frame)))
            continue
        if kind < 0.28:
            frames.append((channel.uplink ^ 1, build_frame(channel, association, pn,
                                                          random_payload(rng, n), explicit, encrypt)))
            continue
        if kind < 0.31:
            frame = bytearray(build_frame(channel, association, pn, random_payload(rng, n), explicit, encrypt))
            frame[14] = (frame[14] & 0xFC) | (rng.choice([2, 3]))
            frames.append((channel.uplink, bytes(frame)))
            continue
        if kind < 0.36:
            late_pn = max(1, association.next_pn - channel.window - rng.randint(1, 5))
            frames.append((channel.uplink, build_frame(channel, association, late_pn,
                                                       random_payload(rng, n), explicit, encrypt)))
            continue
        corrupt = kind < 0.42
        frames.append((channel.uplink, build_frame(channel, association, pn, random_payload(rng, n),
                                                   explicit, encrypt, corrupt=corrupt)))
        association.next_pn = max(association.next_pn, pn + 1) if not corrupt else association.next_pn
    return frames


def scenario(name, seed):
    rng = random.Random(seed)
    tables = Tables()
    frames = []
    if name == "mixed":
        for index in range(6):
            sci = bytes([0x02, 0x66, 0x77, 0x88, 0x99, 0x10 + index, 0x00, 0x01 + (index & 1)])
            tables.add_channel(rng, index, sci, index & 1, index % 3 == 0, window=rng.choice([0, 4, 64]),
                               protect=index != 5, ans=(index & 3, None if index == 4 else (index + 1) & 3),
                               next_pn=rng.randint(1, 1000))
        reference_tables = clone(tables)
        frames = mixed(rng, reference_tables, 160)
    elif name in ("latency", "shared"):
        for index in range(16):
            top = 0x30 if name == "shared" else 0x30 + index
            sci = bytes([0x02, top, 0x00, 0x00, 0x00, 0x10 + index, 0x00, 0x01])
            tables.add_channel(rng, index, sci, index & 1, index in (14, 15), ans=(0, 1), next_pn=1)
        reference_tables = clone(tables)
        pn = {}
        for n in list(range(1, 49)) + list(range(49, 65)) + [100, 500, 1499, 1500]:
            for index in (15, 14, 13):
                for explicit in (True, False):
                    channel = reference_tables.channels[index]
                    association = channel.slots[n & 1]
                    pn[association.index] = pn.get(association.index, 0) + 1
                    frames.append((channel.uplink, build_frame(channel, association, pn[association.index],
                                                               random_payload(rng, n), explicit, True)))
    elif name.startswith("prefix_"):
        # prefix_M_N: the last M SCs, all on uplink 0, share their first N SCI bytes.
        members, shared = (int(field) for field in name.split("_")[1:])
        if members not in range(2, 17) or shared not in range(1, 8):
            raise SystemExit("bad prefix set " + name)
        base = bytes([0x02, 0x30, 0x40, 0x50, 0x60, 0x70, 0x00, 0x01])
        first = 16 - members
        for index in range(16):
            if index >= first:
                member = index - first
                sci = base[:shared] + bytes([base[shared] ^ (0x80 | member)]) + base[shared + 1:]
                tables.add_channel(rng, index, sci, 0, member % 2 == 1, ans=(0, 1), next_pn=1)
            else:
                sci = bytes([0x0A + index]) + base[1:]
                tables.add_channel(rng, index, sci, index & 1, False, ans=(0, 1), next_pn=1)
        reference_tables = clone(tables)
        pn = {}
        for n in list(range(1, 21)) + [32, 47, 48, 100, 500]:
            for index in range(first, 16):
                channel = reference_tables.channels[index]
                association = channel.slots[n & 1]
                kinds = [True, False] if channel.sci[6:] == b"\x00\x01" else [True]
                for explicit in kinds:
                    pn[association.index] = pn.get(association.index, 0) + 1
                    frames.append((0, build_frame(channel, association, pn[association.index],
                                                  random_payload(rng, n), explicit, True)))
    elif name == "throughput":
        sci = bytes([0x02, 0x66, 0x77, 0x88, 0x99, 0xAA, 0x00, 0x01])
        tables.add_channel(rng, 3, sci, 0, True, ans=(1, None), next_pn=1)
        reference_tables = clone(tables)
        channel = reference_tables.channels[3]
        for pn in range(1, 25):
            frames.append((0, build_frame(channel, channel.slots[0], pn, random_payload(rng, 1502), True, True)))
    elif name == "replay":
        sci = bytes([0x02, 0x66, 0x77, 0x88, 0x99, 0xAA, 0x00, 0x01])
        tables.add_channel(rng, 2, sci, 1, False, window=2, protect=True, ans=(2, 3), next_pn=10)
        reference_tables = clone(tables)
        channel = reference_tables.channels[2]
        for _ in range(120):
            association = channel.slots[rng.randrange(2)]
            pn = max(1, association.next_pn + rng.randint(-4, 2))
            n = rng.choice([1, 5, 17, 33, 60])
            frames.append((1, build_frame(channel, association, pn, random_payload(rng, n),
                                          rng.random() < 0.5, rng.random() < 0.7,
                                          corrupt=rng.random() < 0.1)))
    elif name == "retire":
        sci = bytes([0x02, 0x66, 0x77, 0x88, 0x99, 0xAA, 0x00, 0x01])
        tables.add_channel(rng, 1, sci, 0, True, ans=(0, 1), next_pn=1)
        reference_tables = clone(tables)
        channel = reference_tables.channels[1]
        for pn in range(1, 21):
            frames.append((0, build_frame(channel, channel.slots[1], pn, random_payload(rng, rng.choice([3, 40, 300])),
                                          True, True)))
    else:
        raise SystemExit("unknown scenario " + name)
    # The table state the design starts from is the one written by the host commands. In the
    # retire set the host clears SA 3 before the eleventh frame.
    checking_tables = clone_initial(tables)
    expected = []
    for number, (uplink, frame) in enumerate(frames):
        if name == "retire" and number == RETIRE_FRAME:
            checking_tables.channels[1].slots[1].valid = False
        expected.append(reference(checking_tables, frame, uplink))
    return checking_tables, tables, frames, expected


RETIRE_FRAME = 10


def clone(tables):
    copy = Tables()
    for channel in tables.channels.values():
        twin = SecureChannel(channel.index, channel.sci, channel.uplink, channel.aes256, channel.window,
                             channel.protect)
        for slot, association in enumerate(channel.slots):
            if association is not None:
                twin.slots[slot] = SecureAssociation(association.index, association.key, association.an,
                                                     association.next_pn)
        copy.channels[channel.index] = twin
    return copy


def clone_initial(tables):
    return clone(tables)


# OUTPUT FILES

def write(directory, final_tables, tables, frames, expected):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "commands.mem"), "w") as f:
        for kind, address, value in tables.commands():
            f.write("%02x%04x%016x\n" % (kind, address, value))
        f.write("%02x%04x%016x\n" % (0, 0, 0))
    beats = []
    frame_list = []
    for (uplink, frame), result in zip(frames, expected):
        first = len(beats)
        count = (len(frame) + 7) // 8
        for b in range(count):
            chunk = frame[8 * b:8 * b + 8]
            keep = (1 << len(chunk)) - 1
            data = int.from_bytes(chunk[::-1], "big")
            beats.append((b == count - 1, keep, data))
        icv_beat = result.icv_end // 8 if result.verdict in (0, 4, 5) else 0x1FF
        frame_list.append((uplink, first, count, icv_beat))
    with open(os.path.join(directory, "beats.mem"), "w") as f:
        for last, keep, data in beats:
            f.write("%01x%02x%016x\n" % (last, keep, data))
    with open(os.path.join(directory, "frames.mem"), "w") as f:
        for uplink, first, count, icv_beat in frame_list:
            f.write("%01x%05x%04x%04x\n" % (uplink, first, count, icv_beat))
        f.write("%01x%05x%04x%04x\n" % (0, 0, 0, 0))
    with open(os.path.join(directory, "expect.mem"), "w") as f:
        for result in expected:
            out = result.output
            count = (len(out) + 7) // 8
            for b in range(count):
                chunk = out[8 * b:8 * b + 8]
                keep = (1 << len(chunk)) - 1
                data = int.from_bytes(chunk[::-1], "big")
                last = b == count - 1
                user = ((result.sa << 4) | (result.verdict << 1) | result.uplink) if last else result.uplink
                f.write("%03x%01x%02x%016x\n" % (user, last, keep, data))
    with open(os.path.join(directory, "stats.mem"), "w") as f:
        for result in expected:
            octets = result.octets if result.verdict == 0 else 0
            f.write("%01x%01x%01x%01x%02x%01x%03x\n" % (result.verdict, result.uplink, result.sc_hit,
                                                        result.sc, result.sa, result.encrypted, octets))
    with open(os.path.join(directory, "pn.mem"), "w") as f:
        for channel in final_tables.channels.values():
            for association in channel.slots:
                if association is not None:
                    f.write("%02x%016x\n" % (0x80 | association.index, association.next_pn))
        f.write("%02x%016x\n" % (0, 0))
    counts = {}
    for result in expected:
        counts[result.verdict] = counts.get(result.verdict, 0) + 1
    return counts


def main():
    name, directory, seed = sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1
    final_tables, tables, frames, expected = scenario(name, seed)
    counts = write(directory, final_tables, tables, frames, expected)
    names = {0: "ok", 1: "untagged", 2: "bad_tag", 3: "no_sa", 4: "icv_fail", 5: "late"}
    print(name, len(frames), "frames", " ".join("%s=%d" % (names[k], v) for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
