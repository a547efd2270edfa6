import argparse
import heapq
import math
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The estimates are run with these probe figures, so that their SPEF gives lengths in um. The placement
# estimate also tells clock nets from signal nets by the ratio of capacitance to resistance.
PROBE_RESISTANCE = 1e-3
PROBE_SIGNAL_CAPACITANCE = 1e-4
PROBE_CLOCK_CAPACITANCE = 2e-4
PROBE_OFF_CAPACITANCE = 1e-12
# Layers and vias with less routed length or fewer cuts than this keep the kit's figures.
MIN_LAYER_LENGTH = 1000.0
MIN_VIA_COUNT = 1000
MIN_NETS = 1000


def stop(message):
    print(f"CALIBRATE ERROR: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def open_session(database, threads, constraints=None):
    tech = openroad.Tech()
    design = openroad.Design(tech)

    def tcl(command):
        return design.evalTclString(command)

    tcl(f"source {ROOT}/flow/settings.tcl")
    tcl(f"source {ROOT}/flow/lib.tcl")
    tcl(f"set_thread_count {threads}")
    tcl(f"read_db {database}")
    tcl("read_libraries")
    if constraints:
        tcl("set ::clock_tree_built 1")
        tcl(f"read_constraints func {constraints}")
    tcl("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
    return tech, tcl


# ROUTED WIRES
def via_layers(via):
    bottom = via.getBottomLayer()
    return bottom.getUpperLayer().getName(), bottom.getName(), via.getTopLayer().getName()


# Centre-line length per layer in um and vias per cut layer.
def wire_lengths(wire, scale):
    lengths = defaultdict(float)
    vias = defaultdict(int)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
            previous = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            cut, bottom, top = via_layers(via)
            vias[cut] += 1
            layer = top if layer == bottom else bottom
        opcode = decoder.next()
    return lengths, vias


def routed_nets(block):
    scale = float(block.getDbUnitsPerMicron())
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths, vias = wire_lengths(wire, scale)
        nets[plain(net.getName())] = {"lengths": lengths, "vias": vias}
    return nets


# SPEF
# Per net: total capacitance in pF, total resistance in ohm, and the resistance in ohm from the driver
# to each load.
def read_spef(path):
    units = {"C_UNIT": 1.0, "R_UNIT": 1.0}
    scales = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key[1:]] = float(fields[1]) * scales[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                net = {"name": plain(names.get(fields[1], fields[1])),
                       "capacitance": float(fields[2]) * units["C_UNIT"],
                       "driver": None, "loads": [], "resistors": []}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                nets[net["name"]] = finish_net(net)
                net = None
                section = None
            elif section == "names" and key.startswith("*"):
                names[key] = fields[1]
            elif section == "*CONN" and key in ("*I", "*P"):
                node = node_name(fields[1], names)
                if fields[2] == ("O" if key == "*I" else "I"):
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif section == "*RES" and len(fields) == 4:
                net["resistors"].append((node_name(fields[1], names), node_name(fields[2], names),
                                         float(fields[3]) * units["R_UNIT"]))
    if net is not None:
        stop(f"{path} ends inside a net")
    if not nets:
        stop(f"{path} holds no nets")
    return nets


def node_name(token, names):
    base, colon, pin = token.partition(":")
    return plain(names.get(base, base)) + colon + pin


def finish_net(net):
    graph = defaultdict(list)
    total = 0.0
    for first, second, resistance in net["resistors"]:
        graph[first].append((second, resistance))
        graph[second].append((first, resistance))
        total += resistance
    paths = {}
    if net["driver"] is not None and net["resistors"]:
        distance = {net["driver"]: 0.0}
        queue = [(0.0, net["driver"])]
        while queue:
            reach, node = heapq.heappop(queue)
            if reach > distance[node]:
                continue
            for other, resistance in graph[node]:
                if reach + resistance < distance.get(other, math.inf):
                    distance[other] = reach + resistance
                    heapq.heappush(queue, (reach + resistance, other))
        paths = {load: distance[load] for load in net["loads"] if load in distance}
    return {"capacitance": net["capacitance"], "resistance": total, "paths": paths}


# PLACEMENT ESTIMATE
# Per net: the Steiner length, the Steiner path to each load in um, and whether the estimate took the
# net for a clock net.
def steiner_nets(tcl, folder):
    spef = os.path.join(folder, "placement.spef")
    tcl(f"set_wire_rc -signal -resistance {PROBE_RESISTANCE} -capacitance {PROBE_SIGNAL_CAPACITANCE}")
    tcl(f"set_wire_rc -clock -resistance {PROBE_RESISTANCE} -capacitance {PROBE_CLOCK_CAPACITANCE}")
    tcl(f"estimate_parasitics -placement -spef_file {spef}")
    if not os.path.isfile(spef):
        stop("the placement estimate wrote no SPEF")
    signal_ratio = PROBE_SIGNAL_CAPACITANCE / PROBE_RESISTANCE
    clock_ratio = PROBE_CLOCK_CAPACITANCE / PROBE_RESISTANCE
    nets = {}
    for name, net in read_spef(spef).items():
        resistance = net["resistance"] / 1e3
        if net["capacitance"] <= 0.0 or resistance <= 0.0:
            continue
        ratio = net["capacitance"] / resistance
        clock = abs(ratio - clock_ratio) < abs(ratio - signal_ratio)
        per_um = PROBE_CLOCK_CAPACITANCE if clock else PROBE_SIGNAL_CAPACITANCE
        nets[name] = {"length": net["capacitance"] / per_um, "clock": clock,
                      "paths": {load: path / 1e3 / PROBE_RESISTANCE for load, path in net["paths"].items()}}
    return nets


# GLOBAL ROUTE
# The global-routing estimate is run once for each layer with capacitance on that layer alone, which
# gives each net's length per layer as the estimate sees it, pin connections included. A last run with
# every layer on checks that no length lies on a layer outside the list.
def global_lengths(args):
    tech, tcl = open_session(args.database, args.threads)
    if not any(net.getGuides() for net in openroad.get_db_block().getNets()):
        stop(f"{args.database} holds no global routing")
    layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
    lengths = defaultdict(dict)
    with tempfile.TemporaryDirectory() as folder:
        for target in layers + [None]:
            for layer in layers:
                capacitance = PROBE_SIGNAL_CAPACITANCE if target in (layer, None) else PROBE_OFF_CAPACITANCE
                tcl(f"set_layer_rc -layer {layer} -resistance {PROBE_RESISTANCE} -capacitance {capacitance}")
            spef = os.path.join(folder, "global.spef")
            tcl(f"estimate_parasitics -global_routing -spef_file {spef}")
            if not os.path.isfile(spef):
                stop("the global-routing estimate wrote no SPEF")
            for name, net in read_spef(spef).items():
                lengths[name][target or "all"] = net["capacitance"] / PROBE_SIGNAL_CAPACITANCE
            os.remove(spef)
    total = sum(net.get("all", 0.0) for net in lengths.values())
    listed = sum(net.get(layer, 0.0) for net in lengths.values() for layer in layers)
    if abs(listed - total) > 0.01 * total:
        stop(f"the layers hold {listed:.0f} um of {total:.0f} um of global route")
    with open(args.output, "w") as handle:
        handle.write("\t".join(["net"] + layers) + "\n")
        for name, net in sorted(lengths.items()):
            handle.write("\t".join([name] + [f"{net.get(layer, 0.0):.3f}" for layer in layers]) + "\n")


def read_global_lengths(path):
    with open(path) as handle:
        layers = handle.readline().split("\t")[1:]
        layers = [layer.strip() for layer in layers]
        nets = {}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            nets[fields[0]] = {layer: float(value) for layer, value in zip(layers, fields[1:]) if float(value) > 0.0}
    return nets


# FITS
# Coefficients that minimize the squared error of the rows times the coefficients against the values.
def least_squares(rows, values):
    size = len(rows[0])
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i] == 0.0:
                continue
            right[i] += row[i] * value
            for j in range(size):
                normal[i][j] += row[i] * row[j]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        if abs(normal[pivot][column]) < 1e-30:
            stop("the fit is singular: a layer or via has no length or count")
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        for row in range(size):
            if row != column:
                factor = normal[row][column] / normal[column][column]
                for j in range(column, size):
                    normal[row][j] -= factor * normal[column][j]
                right[row] -= factor * right[column]
    return [right[i] / normal[i][i] for i in range(size)]


# Coefficient of determination, and the sum of the fitted values over the sum of the measured ones.
def fit_quality(rows, values, coefficients):
    predicted = [sum(a * b for a, b in zip(row, coefficients)) for row in rows]
    mean = sum(values) / len(values)
    residual = sum((p - v) ** 2 for p, v in zip(predicted, values))
    spread = sum((v - mean) ** 2 for v in values)
    return 1.0 - residual / spread, sum(predicted) / sum(values)


def fit_layers(lengths, vias, extracted, layers, cuts, quantity):
    names = [name for name in lengths if name in extracted
             and all(layer in layers for layer in lengths[name])
             and all(cut in cuts for cut in vias.get(name, {}))]
    if len(names) < MIN_NETS:
        stop(f"only {len(names)} nets to fit the layers")
    rows = [[lengths[name].get(layer, 0.0) for layer in layers] + [vias[name].get(cut, 0) for cut in cuts]
            for name in names]
    values = [extracted[name][quantity] for name in names]
    coefficients = least_squares(rows, values)
    return coefficients, fit_quality(rows, values, coefficients), len(names)


# Capacitance is fitted through the origin. The resistance from the driver to a load carries a fixed
# part for the vias at both ends, which a per-um figure cannot hold, so its fit has an intercept and
# only the slope is kept.
def fit_wire(nets, extracted):
    lengths = [[net["length"]] for net in nets.values()]
    capacitances = [extracted[name]["capacitance"] for name in nets]
    path_lengths = []
    path_resistances = []
    for name, net in nets.items():
        for load, length in net["paths"].items():
            if load in extracted[name]["paths"]:
                path_lengths.append([length, 1.0])
                path_resistances.append(extracted[name]["paths"][load])
    if len(path_lengths) < len(nets):
        stop(f"{len(path_lengths)} load paths matched for {len(nets)} nets")
    capacitance = least_squares(lengths, capacitances)[0]
    resistance, intercept = least_squares(path_lengths, path_resistances)
    return {"capacitance": capacitance, "capacitance_fit": fit_quality(lengths, capacitances, [capacitance]),
            "resistance": resistance, "intercept": intercept, "paths": len(path_lengths),
            "resistance_fit": fit_quality(path_lengths, path_resistances, [resistance, intercept])}


# OUTPUT
def write_rc(path, source, layer_figures, via_figures, wire_figures, global_capacitance):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/calibrate_rc.py and committed with it, fitted to the kit's extraction of\n")
        handle.write(f"# {source}. Rerun the script rather than edit the figures. The kit's file sets what\n")
        handle.write("# the fit leaves out.\n")
        handle.write("source $::platform_dir/setRC.tcl\n\n")
        handle.write("# ROUTING LAYERS\n")
        if global_capacitance:
            handle.write("# Of the estimates, only the global-routing one reads these. Their capacitance is fitted to the\n")
            handle.write("# lengths that it sees, which exceed the routed wires' on short nets, so it can lie below the\n")
            handle.write("# routed figure.\n")
        for layer, (resistance, capacitance) in layer_figures.items():
            handle.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
        handle.write("\n# VIAS\n")
        for cut, resistance in via_figures.items():
            handle.write(f"set_layer_rc -via {cut} -resistance {resistance:.4E}\n")
        handle.write("\n# PLACEMENT ESTIMATE\n")
        for kind, (resistance, capacitance) in wire_figures.items():
            handle.write(f"set_wire_rc -{kind} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")


def write_table(path, routed, extracted, steiner, layers, cuts):
    with open(path, "w") as handle:
        handle.write("\t".join(["net", "clock", "steiner_um"] + layers + cuts + ["c_pf", "r_ohm"]) + "\n")
        for name in sorted(routed):
            if name not in extracted:
                continue
            wires = routed[name]
            estimate = steiner.get(name)
            handle.write("\t".join([name, str(int(bool(estimate and estimate["clock"]))),
                                    f"{estimate['length']:.3f}" if estimate else "-"]
                                   + [f"{wires['lengths'].get(layer, 0.0):.3f}" for layer in layers]
                                   + [str(wires["vias"].get(cut, 0)) for cut in cuts]
                                   + [f"{extracted[name]['capacitance']:.6g}",
                                      f"{extracted[name]['resistance']:.6g}"]) + "\n")


# MAIN
def fit(args):
    for path in (args.database, args.spef, args.constraints, args.global_database):
        if path and not os.path.isfile(path):
            stop(f"missing {path}")
    tech, tcl = open_session(args.database, args.threads, args.constraints)
    order = {layer.getName(): layer.getNumber() for layer in tech.getDB().getTech().getLayers()}

    # ROUTED AND EXTRACTED NETS
    routed = routed_nets(openroad.get_db_block())
    if len(routed) < MIN_NETS:
        stop(f"{args.database} has {len(routed)} routed nets")
    extracted = read_spef(args.spef)
    print(f"routed nets {len(routed)}, extracted nets {len(extracted)}")
    missing = [name for name in routed if name not in extracted]
    if len(missing) > len(routed) // 100:
        stop(f"{len(missing)} routed nets are not in {args.spef}, first {missing[:3]}")
    with tempfile.TemporaryDirectory() as folder:
        steiner = steiner_nets(tcl, folder)

    # LAYERS AS ROUTED
    totals = defaultdict(float)
    counts = defaultdict(int)
    for net in routed.values():
        for layer, length in net["lengths"].items():
            totals[layer] += length
        for cut, count in net["vias"].items():
            counts[cut] += count
    for layer in sorted(totals, key=order.get):
        print(f"routed {layer}: {totals[layer]:.0f} um")
    for cut in sorted(counts, key=order.get):
        print(f"routed {cut}: {counts[cut]} vias")
    layers = sorted((layer for layer in totals if totals[layer] >= MIN_LAYER_LENGTH), key=order.get)
    cuts = sorted((cut for cut in counts if counts[cut] >= MIN_VIA_COUNT), key=order.get)
    lengths = {name: net["lengths"] for name, net in routed.items()}
    vias = {name: net["vias"] for name, net in routed.items()}
    resistance, quality, count = fit_layers(lengths, vias, extracted, layers, cuts, "resistance")
    print(f"resistance over {count} nets: R2 {quality[0]:.4f}, sum ratio {quality[1]:.4f}")
    capacitance, quality, count = fit_layers(lengths, {}, extracted, layers, [], "capacitance")
    print(f"capacitance over {count} nets: R2 {quality[0]:.4f}, sum ratio {quality[1]:.4f}")
    layer_figures = {}
    for index, layer in enumerate(layers):
        print(f"routed {layer}: {resistance[index]:.4f} ohm/um, {capacitance[index] * 1e3:.5f} fF/um")
        layer_figures[layer] = [resistance[index] / 1e3, capacitance[index]]
    via_figures = {}
    for index, cut in enumerate(cuts):
        print(f"routed {cut}: {resistance[len(layers) + index]:.3f} ohm")
        via_figures[cut] = resistance[len(layers) + index] / 1e3

    # LAYERS AS GLOBALLY ROUTED
    if args.global_database:
        with tempfile.TemporaryDirectory() as folder:
            table = os.path.join(folder, "global_lengths.tsv")
            command = ["openroad", "-python", "-exit", "-no_init", "-threads", str(args.threads), os.path.abspath(__file__),
                       "global-lengths", args.global_database, table, "--threads", str(args.threads)]
            if subprocess.run(command).returncode != 0 or not os.path.isfile(table):
                stop("the global-routing lengths could not be measured")
            global_routed = read_global_lengths(table)
        missing = [name for name in routed if name not in global_routed]
        if len(missing) > len(routed) // 100:
            stop(f"{len(missing)} routed nets have no global route, first {missing[:3]}")
        for layer in sorted({layer for net in global_routed.values() for layer in net}, key=order.get):
            print(f"global {layer}: {sum(net.get(layer, 0.0) for net in global_routed.values()):.0f} um")
        if any(layer not in layers for net in global_routed.values() for layer in net):
            stop("the global route uses a layer that the routed wires leave out")
        global_capacitance, quality, count = fit_layers(global_routed, {}, extracted, layers, [], "capacitance")
        print(f"capacitance on global lengths over {count} nets: R2 {quality[0]:.4f}, sum ratio {quality[1]:.4f}")
        for index, layer in enumerate(layers):
            print(f"global {layer}: {global_capacitance[index] * 1e3:.5f} fF/um")
            layer_figures[layer][1] = global_capacitance[index]
    negative = [name for name, figures in layer_figures.items() if min(figures) <= 0.0]
    negative += [name for name, figure in via_figures.items() if figure <= 0.0]
    if negative:
        stop(f"the fit gives no positive figure for {', '.join(negative)}")

    # WIRES OF THE PLACEMENT ESTIMATE
    wire_figures = {}
    for kind in ("signal", "clock"):
        nets = {name: net for name, net in steiner.items()
                if net["clock"] == (kind == "clock") and name in extracted and name in routed}
        if len(nets) < (MIN_NETS if kind == "signal" else 1):
            stop(f"only {len(nets)} {kind} nets in the placement estimate")
        figures = fit_wire(nets, extracted)
        print(f"{kind} wire over {len(nets)} nets and {figures['paths']} load paths: "
              f"{figures['resistance']:.4f} ohm/um and {figures['intercept']:.1f} ohm a path "
              f"(R2 {figures['resistance_fit'][0]:.4f}), {figures['capacitance'] * 1e3:.5f} fF/um "
              f"(R2 {figures['capacitance_fit'][0]:.4f})")
        if figures["resistance"] <= 0.0 or figures["capacitance"] <= 0.0:
            stop(f"the fit gives no positive {kind} wire figure")
        wire_figures[kind] = (figures["resistance"] / 1e3, figures["capacitance"])

    if args.table:
        write_table(args.table, routed, extracted, steiner, layers, cuts)
    write_rc(args.output, args.source, layer_figures, via_figures, wire_figures, bool(args.global_database))
    print(f"wrote {args.output}")


def main():
    parser = argparse.ArgumentParser(description="Fits layer and wire RC to the extraction of a routed database.")
    steps = parser.add_subparsers(dest="step", required=True)
    fitting = steps.add_parser("fit", help="write the Tcl file of set_layer_rc and set_wire_rc")
    fitting.add_argument("database", help="detailed-routed database")
    fitting.add_argument("spef", help="the kit's extraction of that database")
    fitting.add_argument("output", help="Tcl file to write")
    fitting.add_argument("--source", required=True, help="the routed database, named by its run, for the file's header")
    fitting.add_argument("--global-database", help="global-routed database of the same netlist")
    fitting.add_argument("--constraints", default=os.path.join(ROOT, "constraints", "func.sdc"))
    fitting.add_argument("--threads", type=int, default=2)
    fitting.add_argument("--table", help="also write the per-net figures to this file")
    # A session holds one database, so the global-routed one is measured in a session of its own.
    measuring = steps.add_parser("global-lengths", help="length per layer of each net as globally routed")
    measuring.add_argument("database")
    measuring.add_argument("output")
    measuring.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.step == "fit":
        fit(args)
    else:
        global_lengths(args)


main()
