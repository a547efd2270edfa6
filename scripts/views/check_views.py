#!/usr/bin/env python3
import argparse
import os
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYERS = ["TopMetal1", "TopMetal2"]
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MODEL_CLOCKS = ["core_clk", "ring_clk"]
MODEL_ARCS = ["setup_rising", "hold_rising", "rising_edge"]

results = []


def rule(name, faults, summary):
    if faults:
        results.append(f"FAIL {name}: {len(faults)} faults, {'; '.join(faults[:4])}")
    else:
        results.append(f"PASS {name}: {summary}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# VERILOG
def netlist_ports(path, top):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    for bit in expand(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                        ports[bit] = kind
    if not inside:
        raise ValueError(f"no module {top} in {path}")
    return ports


# LEF
def lef_macro(path, top):
    pins, obstructions = {}, {}
    pin = None
    size = None
    section = None
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["MACRO", top]:
                inside = True
                continue
            if not inside:
                continue
            if words[0] == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == top:
                break
            elif words[0] == "END" and section == "pin" and len(words) > 1 and pin is not None:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and section == "obs":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "RECT" and section == "pin":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "POLYGON" and section in ("pin", "obs"):
                raise ValueError(f"a polygon on {layer}, which the check does not read")
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
    if not inside or size is None:
        raise ValueError(f"no macro {top} with a size in {path}")
    return pins, obstructions, size


# LIBERTY
def liberty_cell(path, top):
    types = {}
    pins = {}
    stack = []
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    with open(path) as handle:
        for line in handle:
            match = group.match(line)
            if match:
                stack.append({"kind": match.group(1), "name": match.group(2), "attributes": {}, "arcs": []})
                continue
            match = attribute.match(line)
            if match and stack:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
                continue
            if line.strip().startswith("}") and stack:
                done = stack.pop()
                if done["kind"] == "type":
                    types[done["name"]] = done["attributes"]
                elif done["kind"] == "timing" and stack:
                    stack[-1]["arcs"].append((done["attributes"].get("related_pin"), done["attributes"].get("timing_type")))
                elif done["kind"] in ("pin", "bus", "pg_pin") and any(item["kind"] == "cell" and item["name"] == top for item in stack):
                    pins[done["name"]] = done
                    if done["kind"] == "bus":
                        bus_type = types.get(done["attributes"].get("bus_type"), {})
                        if "bit_from" not in bus_type:
                            raise ValueError(f"bus {done['name']} has no type")
                        done["bits"] = expand(done["name"], int(bus_type["bit_from"]), int(bus_type["bit_to"]))
    if stack:
        raise ValueError(f"{len(stack)} groups left open in {path}")
    return pins


def rectangle(name, layer, box):
    return f"{name} rectangle {' '.join(f'{value:g}' for value in box)} on {layer}"


def compare(name, expected, found, source, faults=()):
    faults = list(faults)
    for port in sorted(expected.keys() - found.keys()):
        faults.append(f"{port} missing from {source}")
    for port in sorted(found.keys() - expected.keys()):
        faults.append(f"{port} in {source} is no port of the netlist")
    for port in sorted(expected.keys() & found.keys()):
        if expected[port] != found[port]:
            faults.append(f"{port} is {found[port]} in {source}, {expected[port]} in the netlist")
    rule(name, faults, f"{len(found)} pins equal the netlist's ports by name and direction")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--top", default="macsec_ingress")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()
    top = options.top
    path = lambda name: os.path.join(options.views, name)

    try:
        ports = netlist_ports(path(f"{top}.v"), top)
    except (OSError, ValueError) as error:
        print(f"FAIL ports.netlist: {error}")
        return 1
    if not ports:
        print(f"FAIL ports.netlist: no ports in {top}.v")
        return 1

    # NETLISTS
    for kind, file in (("pg", f"{top}.pg.v"), ("scan", f"{top}_scan.v")):
        try:
            found = netlist_ports(path(file), top)
        except (OSError, ValueError) as error:
            rule(f"ports.netlist.{kind}", [str(error)], "")
            continue
        if kind == "pg":
            faults = [f"{supply} is {found.get(supply, 'missing')} in {file}" for supply in SUPPLIES if found.get(supply) != "inout"]
            rule("supply.netlist.pg", faults, f"{', '.join(SUPPLIES)} are inout ports of {file}")
            found = {port: kind for port, kind in found.items() if port not in SUPPLIES}
        compare(f"ports.netlist.{kind}", ports, found, file)

    # LEF
    try:
        pins, obstructions, size = lef_macro(path(f"{top}.lef"), top)
    except (OSError, ValueError) as error:
        for check in ("ports.lef", "supply.lef", "supply_outline.lef", "supply_access.lef", "obstructions.lef"):
            rule(check, [str(error)], "")
        pins = None
    if pins is not None:
        signal_pins = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        compare("ports.lef", ports, signal_pins, f"{top}.lef")

        # SUPPLY PINS
        # The chip connects on TopMetal2, so each rail needs a shape there.
        faults = []
        supply_shapes = []
        for supply, use in SUPPLIES.items():
            pin = pins.get(supply)
            if pin is None:
                faults.append(f"no pin {supply}")
                continue
            if pin["use"] != use:
                faults.append(f"{supply} has USE {pin['use']}, not {use}")
            if not any(layer == CHIP_LAYER for layer, _ in pin["shapes"]):
                faults.append(f"{supply} has no shape on {CHIP_LAYER}")
            supply_shapes += [(supply, layer, box) for layer, box in pin["shapes"]]
        for name, pin in pins.items():
            if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES:
                faults.append(f"supply pin {name} is no rail of the block")
        counts = {supply: sum(1 for name, layer, _ in supply_shapes if name == supply and layer == CHIP_LAYER) for supply in SUPPLIES}
        rule("supply.lef", faults, " and ".join(f"{supply} {count}" for supply, count in counts.items()) + f" shapes on {CHIP_LAYER}")

        faults = [f"{rectangle(*shape)} leaves the {size[0]:g} x {size[1]:g} um outline" for shape in supply_shapes
                  if shape[2][0] < 0 or shape[2][1] < 0 or shape[2][2] > size[0] or shape[2][3] > size[1]]
        rule("supply_outline.lef", faults, f"{len(supply_shapes)} supply shapes inside the outline")

        # The chip grid must reach every supply shape, so none may overlap an obstruction on its layer.
        faults = []
        for name, layer, box in supply_shapes:
            for other in obstructions.get(layer, []):
                if min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1]):
                    faults.append(f"{rectangle(name, layer, box)} overlaps an obstruction")
                    break
        layers = sorted({layer for _, layer, _ in supply_shapes})
        rule("supply_access.lef", faults, f"no supply shape overlaps an obstruction on {', '.join(layers)}")

        # OBSTRUCTIONS
        # Every layer below the supply layers is obstructed over the whole outline.
        faults = []
        for layer in LAYERS:
            if layer in SUPPLY_LAYERS:
                continue
            boxes = obstructions.get(layer, [])
            if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1] for box in boxes):
                faults.append(f"no obstruction covers the {size[0]} x {size[1]} um outline on {layer}")
        for layer in sorted(obstructions.keys() - set(LAYERS)):
            faults.append(f"obstruction on {layer}, which the block does not use")
        full = [layer for layer in LAYERS if layer not in SUPPLY_LAYERS]
        rule("obstructions.lef", faults, f"the outline is obstructed on {', '.join(full)}, "
             + ", ".join(f"{len(obstructions.get(layer, []))} obstructions on {layer}" for layer in SUPPLY_LAYERS))

    # LIBERTY
    for corner in options.corners:
        file = f"{top}_{corner}.lib"
        try:
            cell = liberty_cell(path(file), top)
        except (OSError, ValueError) as error:
            rule(f"ports.lib.{corner}", [str(error)], "")
            rule(f"arcs.lib.{corner}", [str(error)], "")
            continue
        found = {}
        faults = []
        supplies = {name: group["attributes"].get("pg_type") for name, group in cell.items() if group["kind"] == "pg_pin"}
        for supply, use in SUPPLIES.items():
            if supplies.get(supply) != f"primary_{use.lower()}":
                faults.append(f"{supply} is no primary_{use.lower()} pg_pin in {file}")
        for supply in sorted(supplies.keys() - SUPPLIES.keys()):
            faults.append(f"pg_pin {supply} in {file} is no rail of the block")
        for name, group in cell.items():
            if group["kind"] == "pg_pin":
                continue
            if group["kind"] == "pin":
                found[name] = group["attributes"].get("direction")
            else:
                inner = [pin for pin in cell if pin.startswith(f"{name}[")]
                if sorted(inner) != sorted(group["bits"]):
                    faults.append(f"bus {name} holds {len(inner)} pins of its {len(group['bits'])} bits")
                for bit in group["bits"]:
                    found.setdefault(bit, group["attributes"].get("direction"))
        compare(f"ports.lib.{corner}", ports, found, file, faults)

        arcs = {(related, kind) for group in cell.values() for related, kind in group["arcs"]}
        missing = [f"no {kind} arc against {clock}" for clock in MODEL_CLOCKS for kind in MODEL_ARCS if (clock, kind) not in arcs]
        counts = {kind: sum(1 for group in cell.values() for _, arc in group["arcs"] if arc == kind) for kind in MODEL_ARCS}
        rule(f"arcs.lib.{corner}", missing, ", ".join(f"{count} {kind}" for kind, count in counts.items())
             + f" arcs against {' and '.join(MODEL_CLOCKS)}")

    # SDC
    # A standalone SDC sources nothing, sets no variable and calls none of the sign-off procedures.
    for mode in options.modes:
        file = f"{top}_{mode}.sdc"
        faults = []
        try:
            lines = open(path(file)).read().splitlines()
        except OSError as error:
            rule(f"standalone.sdc.{mode}", [str(error)], "")
            continue
        for number, line in enumerate(lines, 1):
            code = re.sub(r"\{[^{}]*\}", "{}", line.split("#", 1)[0])
            if re.match(r"\s*(source|set|proc|foreach|if)\b", code) or re.search(r"\$\w|at_mean_arrival|mean_clock_arrival", code):
                faults.append(f"line {number}: {line.strip()[:80]}")
        rule(f"standalone.sdc.{mode}", faults, f"{len(lines)} lines, nothing sourced and no variable")

    for line in results:
        print(line)
    return 1 if any(line.startswith("FAIL") for line in results) else 0


sys.exit(main())
