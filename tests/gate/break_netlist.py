#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, pins


def replace_pin(text, match, pin, value):
    body = match.group(0)
    new_body, count = re.subn(rf"\.{pin}\s*\((\{{.*?\}}|[^()]*?)\)", lambda _: f".{pin}({value})", body, flags=re.S)
    if count != 1:
        sys.exit(f"pin {pin} of {match.group(2)} not found")
    return text[:match.start()] + new_body + text[match.end():]


# The flop behind an output port, through buffers and inverters, loses its reset.
def untie_reset(text, port):
    aliases = dict(re.findall(r"^\s*assign\s+(\\\S+|\w+)\s*=\s*(\\\S+|\w+)\s*;", text, re.M))
    drivers = {}
    for match, pins in instances(text):
        for pin in OUTPUT_PINS & pins.keys():
            drivers[pins[pin]] = (match, pins)

    net = port
    for _ in range(20):
        net = aliases.get(net, net)
        if net not in drivers:
            sys.exit(f"nothing drives {net}")
        match, pins = drivers[net]
        cell = match.group(1)
        if "RESET_B" in pins:
            print(f"RESET_B of {match.group(2)} ({cell}) behind {port} tied high, was {pins['RESET_B']}")
            return replace_pin(text, match, "RESET_B", "1'b1")
        if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
            sys.exit(f"{port} is driven through {cell} {match.group(2)}, not a flop with reset")
        net = pins["A"]
    sys.exit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("broken", type=Path)
    parser.add_argument("--untie-reset", metavar="PORT", required=True,
                        help="tie high the reset pin of the flop driving PORT")
    args = parser.parse_args()

    text = untie_reset(args.netlist.read_text(), args.untie_reset)
    args.broken.write_text(text)


if __name__ == "__main__":
    main()
