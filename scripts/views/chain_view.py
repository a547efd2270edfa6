#!/usr/bin/env python3
import json
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    definition = json.load(open(source))
    chains = definition.get("chains", [])
    if not chains:
        sys.exit(f"no chains in {source}")

    # Each chain gets the groups that it runs through in shift order, and the scan clock at each end,
    # which is the clock that its scan_in and scan_out ports are timed against.
    print(f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'length':>6}  {'groups':<7} {'clocks':<23} lockup latches")
    for chain in chains:
        groups = []
        for cell in chain["cells"]:
            if not groups or groups[-1] != cell["group"]:
                groups.append(cell["group"])
        if not groups:
            sys.exit(f"chain {chain['chain']} holds no cells")
        chain["groups"] = groups
        chain["scan_in_clock"] = f"scan_clk{groups[0]}"
        chain["scan_out_clock"] = f"scan_clk{groups[-1]}"
        latches = ", ".join(f"{latch['instance']} after {latch['after']}" for latch in chain["lockup_latches"])
        clocks = chain["scan_in_clock"] if len(groups) == 1 else f"{chain['scan_in_clock']} to {chain['scan_out_clock']}"
        print(f"{chain['chain']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:>6}  "
              f"{' '.join(map(str, groups)):<7} {clocks:<23} {latches or 'none'}")

    with open(target, "w") as handle:
        json.dump(definition, handle, indent=1)
        handle.write("\n")
    print(f"{len(chains)} chains, {definition['scan_flops']} scan flops, {len(definition['unchained'])} outside every chain")


main()
