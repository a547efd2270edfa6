import argparse
import sys
from pathlib import Path

from . import aes, gcm, macsec
from .macsec import Ingress

FIXTURES = Path(__file__).resolve().parent.parent / "tests" / "fixtures"
WORD_ONES = (1 << 64) - 1


def read_fixture(path):
    """Cases of a name=hex file; any line that does not parse is an error."""
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, separator, value = line.partition("=")
        if not separator or not name:
            raise ValueError(f"{path.name}:{number}: not a name=value line")
        if name == "case":
            cases.append({"case": value})
            continue
        if not cases:
            raise ValueError(f"{path.name}:{number}: field before the first case")
        if name in cases[-1]:
            raise ValueError(f"{path.name}:{number}: {name} given twice")
        try:
            cases[-1][name] = bytes.fromhex(value)
        except ValueError:
            raise ValueError(f"{path.name}:{number}: {name} is not hex") from None
    if not cases:
        raise ValueError(f"{path.name}: no cases")
    return cases


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, actual, expected):
        if actual == expected:
            self.passed += 1
            return
        self.failed += 1
        print(f"FAIL {name}: got {_show(actual)}, expected {_show(expected)}")

    def error(self, name, message):
        self.failed += 1
        print(f"FAIL {name}: {message}")


def _show(value):
    return value.hex() if isinstance(value, (bytes, bytearray)) else repr(value)


# KNOWN ANSWERS

def check_aes(checker, cases):
    for case in cases:
        name = case["case"]
        round_keys = aes.expand_key(case["key"])
        checker.expect(f"{name} ciphertext", aes.encrypt_block(round_keys, case["plaintext"]), case["ciphertext"])
        typed = sorted(int(field[len("round_key_"):]) for field in case if field.startswith("round_key_"))
        checker.expect(f"{name} round key count", typed, list(range(len(round_keys))))
        for round_number in typed:
            if round_number < len(round_keys):
                checker.expect(f"{name} round key {round_number}", round_keys[round_number],
                               case[f"round_key_{round_number}"])


def check_gcm(checker, cases):
    for case in cases:
        name = case["case"]
        round_keys = aes.expand_key(case["key"])
        subkey = aes.hash_subkey(round_keys)
        checker.expect(f"{name} hash subkey", subkey, case["hash_subkey"])
        ciphertext, tag = gcm.seal(round_keys, subkey, case["iv"], case["plaintext"], case["aad"])
        checker.expect(f"{name} ciphertext", ciphertext, case["ciphertext"])
        checker.expect(f"{name} tag", tag, case["tag"])
        plaintext, computed = gcm.unseal(round_keys, subkey, case["iv"], case["ciphertext"], case["aad"])
        checker.expect(f"{name} decryption", (plaintext, computed), (case["plaintext"], case["tag"]))


def check_macsec(checker, cases):
    for case in cases:
        name = case["case"]
        sectag = case["sectag"]
        tci = sectag[2]
        explicit = bool(tci & 0x20)
        sci = sectag[8:16] if explicit else case["source"] + b"\x00\x01"
        pn = int.from_bytes(sectag[4:8], "big")
        an = tci & 3
        encrypted = bool(tci & 0x08)
        secure_data = case.get("secure_data", case["user_data"])
        frame = case["destination"] + case["source"] + sectag + secure_data + case["icv"]

        # encrypt side
        built = macsec.protect(case["destination"], case["source"], case["user_data"], case["key"], an, pn,
                               sci=sectag[8:16] if explicit else None, encrypt=encrypted, es=tci >> 6 & 1,
                               scb=tci >> 4 & 1, short_length=sectag[3])
        checker.expect(f"{name} protected frame", built, frame)

        # ingress, SC 5 slot 1 on uplink 1
        engine = Ingress()
        statuses = [engine.write(address, value) for address, value in
                    macsec.sa_setup_writes(5, 1, case["key"], sci, an, uplink=1, next_pn=pn)]
        checker.expect(f"{name} set-up writes", set(statuses), {macsec.STATUS_OK})
        result = engine.receive(frame, uplink=1)
        checker.expect(f"{name} verdict", result.verdict, macsec.OK)
        checker.expect(f"{name} output", result.data, case["destination"] + case["source"] + case["user_data"])
        checker.expect(f"{name} tuser", result.tuser, 1 | (11 << 4))
        checker.expect(f"{name} next_pn", engine.read(macsec.pn_address(11)), (macsec.STATUS_OK, pn + 1))
        octets = macsec.SC_OCTETS_DECRYPTED if encrypted else macsec.SC_OCTETS_VALIDATED
        checker.expect(f"{name} SC octets", engine.read(macsec.sc_counter_address(5, octets)),
                       (macsec.STATUS_OK, len(case["user_data"])))

        # replayed, then with a damaged ICV
        checker.expect(f"{name} replayed", engine.receive(frame, uplink=1).verdict, macsec.LATE)
        engine.write(macsec.sc_address(5, 3), macsec.sa_entry(an, valid=False))
        engine.write(macsec.pn_address(11), pn)
        engine.write(macsec.sc_address(5, 3), macsec.sa_entry(an))
        damaged = frame[:-1] + bytes([frame[-1] ^ 0x80])
        checker.expect(f"{name} damaged ICV", engine.receive(damaged, uplink=1).verdict, macsec.ICV_FAIL)
        checker.expect(f"{name} damaged ICV on the other uplink", engine.receive(damaged, uplink=0).verdict,
                       macsec.NO_SA)


# RULES

def check_rules(checker):
    key = bytes(range(32))
    destination = bytes.fromhex("020000000001")
    source = bytes.fromhex("020000000002")
    sci = bytes.fromhex("0123456789abcdef")
    payload = b"\x08\x00" + bytes(range(60))
    engine = Ingress()
    for address, value in macsec.sa_setup_writes(0, 0, key, sci, 1, window=4, next_pn=10):
        engine.write(address, value)

    def receive(frame):
        return engine.receive(frame, uplink=0)

    def frame(pn=10, **options):
        return macsec.protect(destination, source, payload, key, 1, pn, sci=sci, **options)

    # verdict order
    good = frame()
    untagged = destination + source + b"\x08\x00" + payload
    checker.expect("untagged", (receive(untagged).verdict, receive(untagged).data), (macsec.UNTAGGED, untagged))
    checker.expect("13-byte frame", receive(good[:13]).verdict, macsec.UNTAGGED)
    for name, offset, value in (("V", 14, 0x80), ("ES with SC", 14, 0x40), ("SCB with SC", 14, 0x10),
                                ("E without C", 14, 0x04), ("SL 48", 15, 48), ("SL bit 7", 15, 0x80)):
        bad = bytearray(good)
        bad[offset] ^= value
        result = receive(bytes(bad))
        checker.expect(f"BAD_TAG {name}", (result.verdict, result.data), (macsec.BAD_TAG, bytes(bad)))
    zero_pn = frame(pn=0)
    checker.expect("BAD_TAG PN 0", receive(zero_pn).verdict, macsec.BAD_TAG)
    short = good[:28 + 16]
    checker.expect("BAD_TAG no secure data", (receive(short).verdict, receive(short).data),
                   (macsec.BAD_TAG, good[:12]))
    checker.expect("BAD_TAG inside SecTAG", (receive(good[:25]).verdict, receive(good[:25]).data),
                   (macsec.BAD_TAG, good[:25]))
    padded = macsec.protect(destination, source, payload[:20], key, 1, 11, sci=sci, padding=bytes(7))
    cut = padded[:-8]
    checker.expect("BAD_TAG ends before ICV", (receive(cut).verdict, receive(cut).data),
                   (macsec.BAD_TAG, cut[:12] + cut[28:-16]))
    other_an = macsec.protect(destination, source, payload, key, 2, 10, sci=sci)
    checker.expect("NO_SA for AN", receive(other_an).verdict, macsec.NO_SA)
    checker.expect("NO_SA counter", engine.read(macsec.sc_counter_address(0, macsec.SC_NO_SA))[1], 1)
    result = engine.receive(good, uplink=1)
    checker.expect("NO_SA for uplink", (result.verdict, result.data, result.tuser),
                   (macsec.NO_SA, good[:12] + good[28:-16], 1 | (macsec.NO_SA << 1)))
    checker.expect("no SCI counter", engine.read(macsec.uplink_counter_address(macsec.NO_SCI_COUNTER, 1))[1], 1)

    # padding, then replay window
    result = receive(padded)
    checker.expect("padded OK", (result.verdict, result.data), (macsec.OK, destination + source + payload[:20]))
    checker.expect("padded OK beats", [beat[1:] for beat in result.beats()],
                   [(0xFF, 0, 0), (0xFF, 0, 0), (0xFF, 0, 0), (0xFF, 1, 0)])
    checker.expect("window lowest edge", receive(frame(pn=8)).verdict, macsec.OK)
    late = bytearray(frame(pn=7))
    late[-1] ^= 1
    checker.expect("LATE before ICV_FAIL", receive(bytes(late)).verdict, macsec.LATE)
    checker.expect("next_pn kept", engine.read(macsec.pn_address(0))[1], 12)

    # host write rules
    refused = macsec.REFUSED
    checker.expect("key write while valid", engine.write(macsec.round_key_address(0, 3, 1), 0), refused)
    checker.expect("hash key write while valid", engine.write(macsec.hash_key_address(0, 0), 0), refused)
    checker.expect("PN write while valid", engine.write(macsec.pn_address(0), 1), refused)
    checker.expect("SCI write while valid", engine.write(macsec.sc_address(0, 0), 0), refused)
    checker.expect("install over valid", engine.write(macsec.sc_address(0, 2), macsec.sa_entry(3)), refused)
    checker.expect("same AN in both slots", engine.write(macsec.sc_address(0, 3), macsec.sa_entry(1)), refused)
    checker.expect("hash key read", engine.read(macsec.hash_key_address(0, 0))[0], refused)
    checker.expect("unmapped address", engine.read(0x4000)[0], macsec.BAD_ADDRESS)
    checker.expect("retire", engine.write(macsec.sc_address(0, 2), macsec.sa_entry(1, valid=False)), macsec.STATUS_OK)
    checker.expect("retired SA", receive(frame(pn=20)).verdict, macsec.NO_SA)
    checker.expect("PN write after retire", engine.write(macsec.pn_address(0), 0xFFFFFFFF), macsec.STATUS_OK)
    engine.write(macsec.sc_address(0, 2), macsec.sa_entry(1))
    checker.expect("PN 2^32-1 accepted", receive(frame(pn=0xFFFFFFFF)).verdict, macsec.OK)
    checker.expect("33-bit next_pn", engine.read(macsec.pn_address(0))[1], 1 << 32)

    # registers, unlisted bits and memory BIST
    checker.expect("ID", engine.read(macsec.ID_ADDRESS), (macsec.STATUS_OK, macsec.IDENTIFIER))
    checker.expect("ID write", engine.write(macsec.ID_ADDRESS, 0), refused)
    checker.expect("round key read", engine.read(macsec.round_key_address(0, 0, 0))[0], refused)
    engine.write(macsec.sc_address(3, 1), WORD_ONES)
    checker.expect("attribute bits", engine.read(macsec.sc_address(3, 1))[1], 0xFFFF_FFFF_0000_000F)
    engine.write(macsec.sc_counter_address(3, 9), WORD_ONES)
    checker.expect("unused counter", engine.read(macsec.sc_counter_address(3, 9))[1], WORD_ONES)
    uplink_count = engine.read(macsec.uplink_counter_address(macsec.NO_SCI_COUNTER, 1))[1]
    checker.expect("BIST start", engine.write(macsec.BIST_CONTROL_ADDRESS, 1), macsec.STATUS_OK)
    checker.expect("BIST done", engine.read(macsec.STATUS_ADDRESS)[1], 0x14)
    checker.expect("SA invalid after BIST", engine.sa_valid(0), False)
    checker.expect("uplink counter kept", engine.read(macsec.uplink_counter_address(macsec.NO_SCI_COUNTER, 1))[1],
                   uplink_count)
    engine.write(macsec.pn_address(0), 1)
    engine.write(macsec.sc_address(0, 0), int.from_bytes(sci, "big"))
    engine.write(macsec.sc_address(0, 1), macsec.attributes(0, aes256=True))
    engine.write(macsec.sc_address(0, 2), macsec.sa_entry(1))
    try:
        engine.receive(frame(), uplink=0)
        checker.error("keys after BIST", "frame accepted with keys that BIST overwrote")
    except ValueError:
        checker.expect("keys after BIST", True, True)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against the known answers.")
    parser.add_argument("--fixtures", type=Path, default=FIXTURES)
    arguments = parser.parse_args()

    checker = Checker()
    for file_name, check in (("aes_fips197.txt", check_aes), ("gcm_mcgrew_viega.txt", check_gcm),
                             ("macsec_8021ae_annex_c.txt", check_macsec)):
        try:
            cases = read_fixture(arguments.fixtures / file_name)
        except (OSError, ValueError) as problem:
            checker.error(file_name, str(problem))
            continue
        try:
            check(checker, cases)
        except (KeyError, ValueError) as problem:
            checker.error(file_name, f"{type(problem).__name__} {problem}")
    check_rules(checker)

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 0 if checker.failed == 0 and checker.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
