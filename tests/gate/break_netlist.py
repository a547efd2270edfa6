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


# The flop behind an output port, through buffers, hold delay cells and inverters, loses its reset.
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
        if not re.match(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$", cell):
            sys.exit(f"{port} is driven through {cell} {match.group(2)}, not a flop with reset")
        net = pins["A"]
    sys.exit(f"no flop found behind {port}")


# One macro instance leaves the netlist, and its output nets stay undriven.
def remove_macro(text, name):
    for match, _ in instances(text):
        if match.group(1).startswith("RM_IHPSG13_") and match.group(2).lstrip("\\") == name:
            print(f"macro {name} ({match.group(1)}) removed")
            return text[:match.start()] + text[match.end():]
    sys.exit(f"no macro {name} in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("broken", type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--untie-reset", metavar="PORT", help="tie high the reset pin of the flop driving PORT")
    fault.add_argument("--remove-macro", metavar="INSTANCE", help="remove the macro INSTANCE")
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.untie_reset:
        text = untie_reset(text, args.untie_reset)
    else:
        text = remove_macro(text, args.remove_macro)
    args.broken.write_text(text)


if __name__ == "__main__":
    main()
