import json
import sys

FLOPS = {"$dff", "$adff"}


def main():
    source, target, *instances = sys.argv[1:]
    if not instances:
        sys.exit("usage: sample_window.py IN.json OUT.json INSTANCE...")
    netlist = json.load(open(source))
    tops = [module for module in netlist["modules"].values()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit("sample_window.py: expected one top module")
    top = tops[0]

    bits = [bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(bits) + 1
    windowed = 0

    # Each flip-flop bit under the given instances takes, at its clock edge, the value its D input had
    # either one formal step before the edge or two. A D input that moves in that step, because a signal
    # of the other clock domain or an asynchronous clear changed, is then taken as the old value by some
    # flip-flops and as the new one by others, as a setup or hold violation can do.
    for name, cell in list(top["cells"].items()):
        path = name.removeprefix("$flatten").lstrip("\\").split(".")
        if path[0] not in instances:
            continue
        if cell["type"] in FLOPS:
            pass
        elif "CLK" in cell["connections"] or cell["type"].startswith("$_") and "C" in cell["connections"]:
            sys.exit(f"sample_window.py: unsupported flip-flop {cell['type']} {name}")
        else:
            continue

        data = cell["connections"]["D"]
        width = len(data)
        label = ".".join(path)
        earlier = list(range(next_bit, next_bit + width))
        choice = list(range(next_bit + width, next_bit + 2 * width))
        merged = list(range(next_bit + 2 * width, next_bit + 3 * width))
        next_bit += 3 * width

        top["cells"][f"$window$delay${label}"] = {
            "hide_name": 1, "type": "$ff",
            "parameters": {"WIDTH": format(width, "032b")},
            "attributes": {},
            "port_directions": {"D": "input", "Q": "output"},
            "connections": {"D": data, "Q": earlier},
        }
        top["cells"][f"$window$choice${label}"] = {
            "hide_name": 1, "type": "$anyseq",
            "parameters": {"WIDTH": format(width, "032b")},
            "attributes": {},
            "port_directions": {"Y": "output"},
            "connections": {"Y": choice},
        }
        for index in range(width):
            top["cells"][f"$window$mux${label}${index}"] = {
                "hide_name": 1, "type": "$mux",
                "parameters": {"WIDTH": format(1, "032b")},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": [data[index]], "B": [earlier[index]], "S": [choice[index]],
                                "Y": [merged[index]]},
            }
        top["netnames"][f"window.late.{label}"] = {"hide_name": 0, "bits": choice, "attributes": {}}
        cell["connections"]["D"] = merged
        windowed += width

    if windowed == 0:
        sys.exit("sample_window.py: no flip-flop found under " + " ".join(instances))
    json.dump(netlist, open(target, "w"))
    print(f"sample_window.py: {windowed} flip-flop bits under {' '.join(instances)} sample early or late")


if __name__ == "__main__":
    main()
