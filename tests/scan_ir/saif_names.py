#!/usr/bin/env python3
import re
import sys

# The shift testbench gives an instance that is named like a net a "_cell" suffix. The activity file
# takes the netlist's own instance names back, so that every cell is found in the database.
INSTANCE = re.compile(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: saif_names.py NETLIST.v ACTIVITY.saif")
    with open(sys.argv[1]) as handle:
        names = {name.lstrip("\\") for name in INSTANCE.findall(handle.read())}
    restored = 0
    lines = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            match = re.match(r"(\s*\(INSTANCE )(\S+)_cell$", line)
            if match and match.group(2) in names and match.group(2) + "_cell" not in names:
                line = f"{match.group(1)}{match.group(2)}\n"
                restored += 1
            lines.append(line)
    with open(sys.argv[2], "w") as handle:
        handle.writelines(lines)
    print(f"{restored} instance names restored in {sys.argv[2]}")


if __name__ == "__main__":
    main()
