from dataclasses import dataclass, field

from . import gcm
from .aes import expand_key, hash_subkey

# VERDICT CODES
OK = 0
UNTAGGED = 1
BAD_TAG = 2
NO_SA = 3
ICV_FAIL = 4
LATE = 5
VERDICT_NAMES = {OK: "OK", UNTAGGED: "UNTAGGED", BAD_TAG: "BAD_TAG", NO_SA: "NO_SA", ICV_FAIL: "ICV_FAIL", LATE: "LATE"}

# RING STATUS
STATUS_OK = 0
REFUSED = 1
BAD_ADDRESS = 2

ETHERTYPE = b"\x88\xe5"
ICV_LENGTH = 16
SHORT_LENGTH_LIMIT = 48
IMPLICIT_PORT = b"\x00\x01"
IDENTIFIER = 0x4D41_4353_0001_0000

SC_COUNT = 16
SA_COUNT = 32
PN_MASK = (1 << 33) - 1
WORD_MASK = (1 << 64) - 1
SC_WORD_MASKS = (WORD_MASK, 0xFFFF_FFFF_0000_000F, 0x7, 0x7)
UPLINK_COUNTER_MASK = (1 << 32) - 1

# ADDRESS MAP
ID_ADDRESS = 0x0000
STATUS_ADDRESS = 0x0001
BIST_CONTROL_ADDRESS = 0x0002
BIST_RESULT_ADDRESS = 0x0003
UPLINK_COUNTER_BASE = 0x0010
ROUND_KEY_BASE = 0x1000
SC_TABLE_BASE = 0x2000
HASH_KEY_BASE = 0x2100
PN_BASE = 0x2200
SC_COUNTER_BASE = 0x3000
SA_COUNTER_BASE = 0x3100

# COUNTER INDICES
UNTAGGED_COUNTER = 0
BAD_TAG_COUNTER = 2
NO_SCI_COUNTER = 4
SC_OK, SC_ICV_FAIL, SC_LATE, SC_NO_SA, SC_OCTETS_VALIDATED, SC_OCTETS_DECRYPTED = range(6)
SA_OK, SA_ICV_FAIL, SA_LATE, SA_OCTETS = range(4)


def round_key_address(sa, round_number, half):
    return ROUND_KEY_BASE + (sa << 5) + (round_number << 1) + half


def sc_address(sc, word):
    return SC_TABLE_BASE + (sc << 2) + word


def hash_key_address(sa, half):
    return HASH_KEY_BASE + (sa << 1) + half


def pn_address(sa):
    return PN_BASE + sa


def sc_counter_address(sc, counter):
    return SC_COUNTER_BASE + (sc << 4) + counter


def sa_counter_address(sa, counter):
    return SA_COUNTER_BASE + (sa << 3) + counter


def uplink_counter_address(counter, uplink):
    return UPLINK_COUNTER_BASE + counter + uplink


def attributes(uplink, aes256=False, replay_protect=True, window=0, valid=True):
    return (window << 32) | (int(replay_protect) << 3) | (int(aes256) << 2) | (uplink << 1) | int(valid)


def sa_entry(an, valid=True):
    return (an << 1) | int(valid)


def key_material(key):
    """Round keys K0..Kr and the hash subkey H = E(K, 0) of a cipher key."""
    round_keys = expand_key(key)
    return round_keys, hash_subkey(round_keys)


def sa_setup_writes(sc, slot, key, sci, an, uplink=0, next_pn=1, replay_protect=True, window=0, with_sc_words=True):
    """Host writes that load and install one SA, in an order the acceptance rules allow.

    The SC words can only be written while both SAs of the SC are invalid, so leave them out
    when the other slot is already installed.
    """
    sa = 2 * sc + slot
    round_keys, subkey = key_material(key)
    writes = []
    if with_sc_words:
        writes.append((sc_address(sc, 0), int.from_bytes(sci, "big")))
        writes.append((sc_address(sc, 1), attributes(uplink, len(key) == 32, replay_protect, window)))
    for round_number, round_key in enumerate(round_keys):
        writes.append((round_key_address(sa, round_number, 0), int.from_bytes(round_key[:8], "big")))
        writes.append((round_key_address(sa, round_number, 1), int.from_bytes(round_key[8:], "big")))
    writes.append((hash_key_address(sa, 0), int.from_bytes(subkey[:8], "big")))
    writes.append((hash_key_address(sa, 1), int.from_bytes(subkey[8:], "big")))
    writes.append((pn_address(sa), next_pn))
    writes.append((sc_address(sc, 2 + slot), sa_entry(an)))
    return writes


# ENCRYPT SIDE

def protect(destination, source, user_data, key, an, pn, sci=None, encrypt=True, es=None, scb=0,
            short_length=None, padding=b""):
    """A MACsec stream frame (no FCS) carrying user_data, which starts with the EtherType.

    key is a cipher key or the pair (round keys, hash subkey). With sci None the SecTAG has no SCI
    and the implicit one (source MAC, port 1) goes into the IV. short_length overrides the SL field,
    and padding follows the ICV.
    """
    round_keys, subkey = key_material(key) if isinstance(key, (bytes, bytearray)) else key
    if es is None:
        es = int(sci is None)
    if short_length is None:
        short_length = len(user_data) if len(user_data) < SHORT_LENGTH_LIMIT else 0
    if padding and short_length == 0:
        raise ValueError("padding needs a nonzero SL")
    e = int(encrypt)
    tci = (es << 6) | (int(sci is not None) << 5) | (scb << 4) | (e << 3) | (e << 2) | an
    sectag = ETHERTYPE + bytes([tci, short_length]) + pn.to_bytes(4, "big") + (sci or b"")
    header = destination + source + sectag
    iv = (sci or source + IMPLICIT_PORT) + pn.to_bytes(4, "big")
    if encrypt:
        secure_data, icv = gcm.seal(round_keys, subkey, iv, user_data, header)
    else:
        _, icv = gcm.seal(round_keys, subkey, iv, b"", header + user_data)
        secure_data = user_data
    return header + secure_data + icv + padding


# INGRESS

@dataclass
class Result:
    verdict: int
    uplink: int
    data: bytes
    sa_index: int = 0
    reason: str = ""

    @property
    def tuser(self):
        """m_axis_tuser of the last beat."""
        return self.uplink | (self.verdict << 1) | (self.sa_index << 4)

    def beats(self):
        return to_beats(self.data, self.uplink, self.tuser)


def to_beats(data, uplink=0, last_tuser=None):
    """Beats (tdata, tkeep, tlast, tuser) with byte 0 in tdata[7:0]."""
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        last = start + 8 >= len(data)
        tuser = last_tuser if last and last_tuser is not None else uplink
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, int(last), tuser))
    return beats


@dataclass
class SecTag:
    tci: int
    short_length: int
    pn: int
    sci: bytes
    header_length: int

    @property
    def an(self):
        return self.tci & 3

    @property
    def encrypted(self):
        return bool(self.tci & 0x08)


def _header_fault(tci, short_length, pn):
    v = tci >> 7 & 1
    es = tci >> 6 & 1
    sc = tci >> 5 & 1
    scb = tci >> 4 & 1
    e = tci >> 3 & 1
    c = tci >> 2 & 1
    if v:
        return "V set"
    if es and sc:
        return "ES and SC both set"
    if sc and scb:
        return "SC and SCB both set"
    if short_length >= SHORT_LENGTH_LIMIT:
        return "SL out of range"
    if e != c:
        return "E differs from C"
    if pn == 0:
        return "PN zero"
    return ""


@dataclass
class Ingress:
    """Table state of the engine and the verdict of one frame at a time.

    Frames are taken whole and in order, and host writes land between frames, so a retire
    completes at once here. Round keys and hash subkeys survive reset() as they do in the block.
    """
    round_key_words: list = field(default_factory=lambda: [[0] * 32 for _ in range(SA_COUNT)])
    hash_key_words: list = field(default_factory=lambda: [[0, 0] for _ in range(SA_COUNT)])

    def __post_init__(self):
        self.reset()

    def reset(self):
        self.sc_table = [[0] * 4 for _ in range(SC_COUNT)]
        self.next_pn = [0] * SA_COUNT
        self.sc_counters = [[0] * 16 for _ in range(SC_COUNT)]
        self.sa_counters = [[0] * 8 for _ in range(SA_COUNT)]
        self.uplink_counters = [0] * 6
        self.bist_done = False

    def sa_valid(self, sa):
        return bool(self.sc_table[sa >> 1][2 + (sa & 1)] & 1)

    # HOST ACCESS

    def read(self, address):
        if address == ID_ADDRESS:
            return STATUS_OK, IDENTIFIER
        if address == STATUS_ADDRESS:
            return STATUS_OK, (1 << 4) | (int(self.bist_done) << 2)
        if address in (BIST_CONTROL_ADDRESS, BIST_RESULT_ADDRESS):
            return STATUS_OK, 0
        if UPLINK_COUNTER_BASE <= address < UPLINK_COUNTER_BASE + 6:
            return STATUS_OK, self.uplink_counters[address - UPLINK_COUNTER_BASE]
        if ROUND_KEY_BASE <= address < ROUND_KEY_BASE + 0x400 or HASH_KEY_BASE <= address < HASH_KEY_BASE + 0x40:
            return REFUSED, 0
        if SC_TABLE_BASE <= address < SC_TABLE_BASE + 0x40:
            offset = address - SC_TABLE_BASE
            return STATUS_OK, self.sc_table[offset >> 2][offset & 3]
        if PN_BASE <= address < PN_BASE + SA_COUNT:
            return STATUS_OK, self.next_pn[address - PN_BASE]
        if SC_COUNTER_BASE <= address < SC_COUNTER_BASE + 0x100:
            offset = address - SC_COUNTER_BASE
            return STATUS_OK, self.sc_counters[offset >> 4][offset & 15]
        if SA_COUNTER_BASE <= address < SA_COUNTER_BASE + 0x100:
            offset = address - SA_COUNTER_BASE
            return STATUS_OK, self.sa_counters[offset >> 3][offset & 7]
        return BAD_ADDRESS, 0

    def write(self, address, value):
        value &= WORD_MASK
        if address in (ID_ADDRESS, STATUS_ADDRESS, BIST_RESULT_ADDRESS):
            return REFUSED
        if address == BIST_CONTROL_ADDRESS:
            if value & 1:
                self._run_bist()
            return STATUS_OK
        if UPLINK_COUNTER_BASE <= address < UPLINK_COUNTER_BASE + 6:
            self.uplink_counters[address - UPLINK_COUNTER_BASE] = value & UPLINK_COUNTER_MASK
            return STATUS_OK
        if ROUND_KEY_BASE <= address < ROUND_KEY_BASE + 0x400:
            offset = address - ROUND_KEY_BASE
            if self.sa_valid(offset >> 5):
                return REFUSED
            self.round_key_words[offset >> 5][offset & 31] = value
            return STATUS_OK
        if HASH_KEY_BASE <= address < HASH_KEY_BASE + 0x40:
            offset = address - HASH_KEY_BASE
            if self.sa_valid(offset >> 1):
                return REFUSED
            self.hash_key_words[offset >> 1][offset & 1] = value
            return STATUS_OK
        if SC_TABLE_BASE <= address < SC_TABLE_BASE + 0x40:
            offset = address - SC_TABLE_BASE
            return self._write_sc_table(offset >> 2, offset & 3, value)
        if PN_BASE <= address < PN_BASE + SA_COUNT:
            sa = address - PN_BASE
            if self.sa_valid(sa):
                return REFUSED
            self.next_pn[sa] = value & PN_MASK
            return STATUS_OK
        if SC_COUNTER_BASE <= address < SC_COUNTER_BASE + 0x100:
            offset = address - SC_COUNTER_BASE
            self.sc_counters[offset >> 4][offset & 15] = value
            return STATUS_OK
        if SA_COUNTER_BASE <= address < SA_COUNTER_BASE + 0x100:
            offset = address - SA_COUNTER_BASE
            self.sa_counters[offset >> 3][offset & 7] = value
            return STATUS_OK
        return BAD_ADDRESS

    def _write_sc_table(self, sc, word, value):
        words = self.sc_table[sc]
        if word < 2:
            if words[2] & 1 or words[3] & 1:
                return REFUSED
            words[word] = value & SC_WORD_MASKS[word]
            return STATUS_OK
        other = words[5 - word]
        if value & 1:
            if words[word] & 1:
                return REFUSED
            if other & 1 and (other >> 1 & 3) == (value >> 1 & 3):
                return REFUSED

        # install, retire and AN change alike store the word; a retire drains at once here
        words[word] = value & SC_WORD_MASKS[word]
        return STATUS_OK

    def _run_bist(self):
        uplink_counters = self.uplink_counters
        self.reset()
        self.uplink_counters = uplink_counters
        self.bist_done = True

        # the March test leaves no usable key, so a frame that needs one before it is rewritten is an error
        self.round_key_words = [[None] * 32 for _ in range(SA_COUNT)]
        self.hash_key_words = [[None, None] for _ in range(SA_COUNT)]

    # FRAMES

    def _lookup(self, uplink, sci, an):
        """SC index and SA slot; slot None when the SC matched without an SA, SC None without a match."""
        key = int.from_bytes(sci, "big")
        for sc, words in enumerate(self.sc_table):
            attributes_word = words[1]
            if not attributes_word & 1 or (attributes_word >> 1 & 1) != uplink or words[0] != key:
                continue
            for slot in (0, 1):
                entry = words[2 + slot]
                if entry & 1 and (entry >> 1 & 3) == an:
                    return sc, slot
            return sc, None
        return None, None

    def _keys(self, sa, aes256):
        rounds = 14 if aes256 else 10
        words = self.round_key_words[sa]
        if None in words[:2 * rounds + 2] or None in self.hash_key_words[sa]:
            raise ValueError(f"SA {sa} bound before its keys were written again after BIST")
        round_keys = [words[2 * r].to_bytes(8, "big") + words[2 * r + 1].to_bytes(8, "big") for r in range(rounds + 1)]
        subkey = self.hash_key_words[sa][0].to_bytes(8, "big") + self.hash_key_words[sa][1].to_bytes(8, "big")
        return round_keys, subkey

    def receive(self, frame, uplink=0):
        """Verdict, output bytes and statistics of one stream frame."""
        frame = bytes(frame)
        length = len(frame)
        if length < 14 or frame[12:14] != ETHERTYPE:
            self.uplink_counters[UNTAGGED_COUNTER + uplink] += 1
            self.uplink_counters[UNTAGGED_COUNTER + uplink] &= UPLINK_COUNTER_MASK
            return Result(UNTAGGED, uplink, frame)

        tag = self._parse(frame)
        if tag is None:
            return self._bad_tag(frame, uplink, frame, "frame ends inside the SecTAG")
        fault = _header_fault(tag.tci, frame[15], tag.pn)
        if fault:
            return self._bad_tag(frame, uplink, frame, fault)
        h = tag.header_length
        if tag.short_length:
            secure_length = tag.short_length
            if length < h + secure_length + ICV_LENGTH:
                return self._bad_tag(frame, uplink, frame[:12] + frame[h:length - ICV_LENGTH], "frame ends before the ICV")
        else:
            secure_length = length - h - ICV_LENGTH
            if secure_length < 1:
                return self._bad_tag(frame, uplink, frame[:12] + frame[h:length - ICV_LENGTH], "no secure data")
        secure_data = frame[h:h + secure_length]
        icv = frame[h + secure_length:h + secure_length + ICV_LENGTH]

        sc, slot = self._lookup(uplink, tag.sci, tag.an)
        if sc is None:
            self.uplink_counters[NO_SCI_COUNTER + uplink] += 1
            self.uplink_counters[NO_SCI_COUNTER + uplink] &= UPLINK_COUNTER_MASK
            return Result(NO_SA, uplink, frame[:12] + secure_data, 0, "no SC for this SCI")
        if slot is None:
            self._count_sc(sc, SC_NO_SA, 1)
            return Result(NO_SA, uplink, frame[:12] + secure_data, 0, "no SA for this AN")

        sa = 2 * sc + slot
        attributes_word = self.sc_table[sc][1]
        aes256 = bool(attributes_word >> 2 & 1)
        replay_protect = bool(attributes_word >> 3 & 1)
        window = attributes_word >> 32
        round_keys, subkey = self._keys(sa, aes256)
        iv = tag.sci + tag.pn.to_bytes(4, "big")
        if tag.encrypted:
            plaintext, computed = gcm.unseal(round_keys, subkey, iv, secure_data, frame[:h])
        else:
            plaintext, computed = secure_data, gcm.unseal(round_keys, subkey, iv, b"", frame[:h + secure_length])[1]
        output = frame[:12] + plaintext

        next_pn = self.next_pn[sa]
        lowest = next_pn - window if next_pn > window else 0
        if replay_protect and tag.pn < lowest:
            verdict = LATE
        elif computed != icv:
            verdict = ICV_FAIL
        else:
            verdict = OK

        # statistics
        if verdict == OK:
            self.next_pn[sa] = max(next_pn, tag.pn + 1)
            self._count_sc(sc, SC_OK, 1)
            self._count_sc(sc, SC_OCTETS_DECRYPTED if tag.encrypted else SC_OCTETS_VALIDATED, secure_length)
            self._count_sa(sa, SA_OK, 1)
            self._count_sa(sa, SA_OCTETS, secure_length)
        elif verdict == LATE:
            self._count_sc(sc, SC_LATE, 1)
            self._count_sa(sa, SA_LATE, 1)
        else:
            self._count_sc(sc, SC_ICV_FAIL, 1)
            self._count_sa(sa, SA_ICV_FAIL, 1)
        return Result(verdict, uplink, output, sa)

    def _parse(self, frame):
        if len(frame) < 16:
            return None
        tci = frame[14]
        header_length = 28 if tci & 0x20 else 20
        if len(frame) < header_length:
            return None
        pn = int.from_bytes(frame[16:20], "big")
        sci = frame[20:28] if tci & 0x20 else frame[6:12] + IMPLICIT_PORT
        return SecTag(tci, frame[15] & 0x3F, pn, sci, header_length)

    def _bad_tag(self, frame, uplink, output, reason):
        self.uplink_counters[BAD_TAG_COUNTER + uplink] += 1
        self.uplink_counters[BAD_TAG_COUNTER + uplink] &= UPLINK_COUNTER_MASK
        return Result(BAD_TAG, uplink, output, 0, reason)

    def _count_sc(self, sc, counter, amount):
        self.sc_counters[sc][counter] = (self.sc_counters[sc][counter] + amount) & WORD_MASK

    def _count_sa(self, sa, counter, amount):
        self.sa_counters[sa][counter] = (self.sa_counters[sa][counter] + amount) & WORD_MASK
