#!/usr/bin/env python3
import json
import os
import re
import sys

BALANCE_LIMIT = 0.02
GROUP_SHARE_LIMIT = 0.35
SCAN_PORTS_SDC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "constraints", "scan_ports.sdc")


def check(definition):
    failures = []
    passes = []

    def rule(name, faults, summary):
        if faults:
            for fault in faults:
                failures.append(f"FAIL {name}: {fault}")
        else:
            passes.append(f"PASS {name}: {summary}")

    chains = definition["chains"]
    total = definition["scan_flops"]

    # PORTS
    faults = []
    if len(chains) != definition["chain_count"] or not chains:
        faults.append(f"{len(chains)} chains traced for {definition['chain_count']} scan_in ports")
    for index, chain in enumerate(chains):
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    rule("ports", faults, f"chain i runs from scan_in[i] to scan_out[i] for {len(chains)} chains")

    # COVERAGE
    faults = []
    names = [cell["instance"] for chain in chains for cell in chain["cells"]]
    if len(names) != len(set(names)):
        faults.append(f"{len(names) - len(set(names))} cells stand in two places")
    if len(names) != total:
        faults.append(f"chains hold {len(names)} cells of {total} scan flops")
    if definition["unchained"]:
        faults.append(f"{len(definition['unchained'])} scan flops are in no chain, first {definition['unchained'][0]}")
    if definition["scan_enable_faults"]:
        faults.append(
            f"{len(definition['scan_enable_faults'])} scan flops do not take the scan enable port on SCE,"
            f" first {definition['scan_enable_faults'][0]}"
        )
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            faults.append(f"chain {chain['chain']} gives length {chain['length']} for {len(chain['cells'])} cells")
    rule("coverage", faults, f"{total} scan flops, each in one chain, each on the scan enable")

    # BALANCE
    lengths = [len(chain["cells"]) for chain in chains]
    longest = max(lengths, default=0)
    faults = [
        f"chain {index} has {length} flops, {100.0 * (longest - length) / longest:.2f}% below the longest ({longest})"
        for index, length in enumerate(lengths)
        if longest and longest - length > BALANCE_LIMIT * longest
    ]
    rule("balance", faults, f"lengths {min(lengths, default=0)} to {longest}")

    # CROSSINGS
    # A group may change only to the next one, through a latch that the earlier group clocks and
    # that is transparent while that clock is low.
    faults = []
    latch_count = 0
    for chain in chains:
        index = chain["chain"]
        latches = {latch["after"]: latch for latch in chain["lockup_latches"]}
        latch_count += len(latches)
        if len(latches) != len(chain["lockup_latches"]):
            faults.append(f"chain {index} has two latches at one place")
        cells = chain["cells"]
        for position in range(len(cells) - 1):
            here = cells[position]["group"]
            there = cells[position + 1]["group"]
            latch = latches.pop(position, None)
            if here == there:
                if latch:
                    faults.append(f"chain {index} has latch {latch['instance']} inside group {here}")
                continue
            if there != here + 1:
                faults.append(f"chain {index} crosses from group {here} to group {there} after cell {position}")
                continue
            if not latch:
                faults.append(f"chain {index} crosses from group {here} to {there} after cell {position} without a lockup latch")
                continue
            if latch["clock_group"] != here or latch["clock_inverted"]:
                faults.append(
                    f"chain {index}: latch {latch['instance']} is clocked by group {latch['clock_group']}"
                    f"{' inverted' if latch['clock_inverted'] else ''}, not by group {here}"
                )
            if not latch["reset_tied_high"]:
                faults.append(f"chain {index}: latch {latch['instance']} has its reset not tied high")
        for latch in latches.values():
            faults.append(f"chain {index}: latch {latch['instance']} stands at the chain's end or beyond")
    rule("crossings", faults, f"every crossing goes to the next group through one of {latch_count} lockup latches")

    # SYNCHRONIZERS
    faults = []
    first_stages = 0
    for chain in chains:
        cells = chain["cells"]
        for position, cell in enumerate(cells):
            if not cell.get("sync_first_stage"):
                continue
            first_stages += 1
            if position == len(cells) - 1:
                faults.append(f"chain {chain['chain']} ends on synchronizer stage {cell['instance']}")
            elif len(cell["reaches"]) != 1 or cells[position + 1]["instance"] not in cell["reaches"]:
                faults.append(
                    f"synchronizer stage {cell['instance']} reaches {len(cell['reaches'])} cells, not only the next one in its chain"
                )
    rule("synchronizers", faults, f"{first_stages} first stages, each feeding only its own second stage")

    # GROUPS
    counts = {}
    for chain in chains:
        for cell in chain["cells"]:
            counts[cell["group"]] = counts.get(cell["group"], 0) + 1
    shares = {group: count / max(total, 1) for group, count in sorted(counts.items())}
    faults = [
        f"group {group} holds {counts[group]} of {total} scan flops ({100 * share:.1f}%), over {100 * GROUP_SHARE_LIMIT:.0f}%"
        for group, share in shares.items()
        if share > GROUP_SHARE_LIMIT
    ]
    rule("group_share", faults, ", ".join(f"group {group} {100 * share:.1f}%" for group, share in shares.items()))

    # PORT GROUPS
    # The scan port constraints name, for each port, the group whose scan clock times it.
    faults = []
    expected = port_groups(SCAN_PORTS_SDC)
    for chain in chains:
        ends = {"scan_in": chain["cells"][0]["group"], "scan_out": chain["cells"][-1]["group"]}
        for port, group in ends.items():
            name = chain[port]
            if name not in expected:
                faults.append(f"{name} has no group in the scan port constraints")
            elif expected[name] != group:
                faults.append(f"{name} is timed from group {expected[name]}, its chain's end cell is in group {group}")
    rule("port_groups", faults, f"{len(expected)} scan ports timed from the group of their chain's end")

    return passes, failures, counts, lengths, latch_count


def port_groups(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for ranges, kind in re.findall(r"foreach \{group first last\} \{([\d ]+)\} \{.*?(scan_in|scan_out)", text, re.S):
        numbers = [int(value) for value in ranges.split()]
        for group, first, last in zip(numbers[0::3], numbers[1::3], numbers[2::3]):
            for chain in range(first, last + 1):
                found[f"{kind}[{chain}]"] = group
    if not found:
        raise ValueError(f"no scan port groups in {path}")
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: check_chains.py CHAINS.json")
        print("SCAN CHECK FAIL")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            definition = json.load(handle)
        passes, failures, counts, lengths, latch_count = check(definition)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL read: {sys.argv[1]}: {error!r}")
        print("SCAN CHECK FAIL")
        return 1

    total = definition["scan_flops"]
    print(f"{'group':<6} {'flops':>7} {'share':>7}")
    for group, count in sorted(counts.items()):
        print(f"{group:<6} {count:>7} {100.0 * count / max(total, 1):>6.1f}%")
    print(f"chains {len(lengths)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, lockup latches {latch_count}")
    for line in passes + failures:
        print(line)
    print("SCAN CHECK FAIL" if failures else "SCAN CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
