#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_chains.py")


def crossing_chain(definition):
    for chain in definition["chains"]:
        if chain["lockup_latches"]:
            return chain
    sys.exit("the definition has no lockup latch to break")


def swap_ports(definition):
    chains = definition["chains"]
    chains[0]["scan_out"], chains[1]["scan_out"] = chains[1]["scan_out"], chains[0]["scan_out"]


def drop_cell(definition):
    chain = definition["chains"][0]
    chain["cells"].pop()
    chain["length"] -= 1


def unbalance(definition):
    first, second = definition["chains"][0], definition["chains"][1]
    moved = first["cells"][-20:]
    del first["cells"][-20:]
    second["cells"][:0] = moved
    for latch in second["lockup_latches"]:
        latch["after"] += 20
    first["length"] -= 20
    second["length"] += 20


def drop_latch(definition):
    crossing_chain(definition)["lockup_latches"].pop(0)


def latch_clock(definition):
    crossing_chain(definition)["lockup_latches"][0]["clock_group"] += 1


def skip_group(definition):
    chain = crossing_chain(definition)
    position = chain["lockup_latches"][0]["after"] + 1
    for cell in chain["cells"][position:]:
        cell["group"] += 1


def sync_end(definition):
    cell = definition["chains"][0]["cells"][-1]
    cell["sync_first_stage"] = True
    cell["reaches"] = []


def crowd_group(definition):
    for chain in definition["chains"][: len(definition["chains"]) // 2 + 1]:
        for cell in chain["cells"]:
            cell["group"] = 0
        chain["lockup_latches"] = []


def regroup_ends(definition):
    chain = definition["chains"][5]
    chain["cells"][0]["group"] = 2
    chain["cells"][-1]["group"] = 0


FAULTS = [
    ("ports", swap_ports),
    ("coverage", drop_cell),
    ("balance", unbalance),
    ("crossings", drop_latch),
    ("crossings", latch_clock),
    ("crossings", skip_group),
    ("synchronizers", sync_end),
    ("group_share", crowd_group),
    ("port_groups", regroup_ends),
]


def run_check(text, folder):
    path = os.path.join(folder, "chains.json")
    with open(path, "w") as handle:
        handle.write(text)
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_chains.faults.py CHAINS.json")
    with open(sys.argv[1]) as handle:
        definition = json.load(handle)
    caught = 0
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        cases = []
        for rule, mutate in FAULTS:
            broken = copy.deepcopy(definition)
            mutate(broken)
            cases.append((rule, mutate.__name__, json.dumps(broken)))
        cases.append(("read", "truncated_file", json.dumps(definition)[:1000]))
        for rule, name, text in cases:
            status, output = run_check(text, folder)
            lines = [line for line in output.splitlines() if line.startswith(f"FAIL {rule}:")]
            if status != 0 and lines:
                print(f"caught {name}: {lines[0]}")
                caught += 1
            else:
                print(f"missed {name} (exit {status})")
                missed += 1
    print(f"{caught} caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
