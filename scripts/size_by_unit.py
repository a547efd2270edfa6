#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase

# UNITS
# First match wins. Cells outside every pattern are listed under their own instance path, so that
# nothing is dropped or folded into a row silently.
UNITS = [
    ("AES lane 0", ["g_lane[[]0].u_lane.*"]),
    ("AES lane 1", ["g_lane[[]1].u_lane.*"]),
    ("AES lane 2", ["g_lane[[]2].u_lane.*"]),
    ("GHASH", ["u_ghash.*"]),
    ("stream input and ingress parser", ["u_datapath.u_input.*", "u_datapath.u_parser.*"]),
    ("SA lookup", ["u_datapath.u_lookup.*"]),
    ("keystream scheduler", ["u_datapath.u_scheduler.*"]),
    ("egress", ["u_datapath.u_egress.*"]),
    ("elastic buffer control", ["u_datapath.u_buffer.*"]),
    ("replay and commit", ["u_datapath.u_replay.*"]),
    ("data plane, between units", ["u_datapath.*"]),
    ("statistics", ["u_control_plane.u_statistics.*"]),
    ("memory BIST", ["u_control_plane.u_memory_bist.*"]),
    ("ring node, bridge and register access", ["u_control_plane.u_ring_node.*", "u_control_plane.u_ring_bridge.*",
                                                "u_control_plane.u_register_access.*", "u_control_plane.*"]),
    ("SRAM wrappers", ["g_lane[[]*].u_rk_*", "u_sc_table.*", "u_hash_keys.*", "u_pn_state.*", "u_counters_*", "u_eb_*"]),
    ("clock muxes, reset synchronizers", ["u_clock_mux_*", "u_core_reset_sync.*", "u_ring_reset_sync.*"]),
]
TOP_LEVEL = "top level (ties, port buffers)"


def read_liberty(path):
    cells = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                cells[name] = {"area": None, "sequential": False}
                continue
            if name is None:
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cells[name]["area"] is None:
                cells[name]["area"] = float(found.group(1))
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cells[name]["sequential"] = True
    return cells


def read_instances(path):
    instances = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\($", line)
            if found:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def unit_of(name):
    for label, patterns in UNITS:
        if any(fnmatchcase(name, pattern) for pattern in patterns):
            return label
    if "." not in name:
        return TOP_LEVEL
    return name.rsplit(".", 1)[0]


def register_of(name):
    register = name.rsplit(".", 1)[-1]
    register = register.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", register)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--liberty", default=os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--sram-liberty", default=os.path.join(kit, "sg13g2_sram", "lib"))
    parser.add_argument("--registers", action="store_true", help="list each unit's registers and their bits")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances = read_instances(arguments.netlist)
    if not instances:
        sys.exit(f"no cell instance in {arguments.netlist}")

    # CELLS BY UNIT
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    registers = defaultdict(lambda: defaultdict(int))
    macros = defaultdict(list)
    for master, name in instances:
        if master.startswith("RM_"):
            macros[master].append(name)
            continue
        if master not in library or library[master]["area"] is None:
            sys.exit(f"{name}: {master} has no area in {arguments.liberty}")
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += library[master]["area"]
        if library[master]["sequential"]:
            flops[unit] += 1
            registers[unit][register_of(name)] += 1

    # SRAM MACROS
    macro_area = 0.0
    for master, names in macros.items():
        views = [file for file in os.listdir(arguments.sram_liberty) if file.startswith(master + "_typ")]
        if not views:
            sys.exit(f"no Liberty view of {master} in {arguments.sram_liberty}")
        view = read_liberty(os.path.join(arguments.sram_liberty, views[0]))
        if master not in view or view[master]["area"] is None:
            sys.exit(f"{master} has no area in {views[0]}")
        macro_area += view[master]["area"] * len(names)

    # TABLE
    order = [label for label, _ in UNITS if label in cells]
    order += sorted(unit for unit in cells if unit not in order and unit != TOP_LEVEL)
    order += [TOP_LEVEL] if TOP_LEVEL in cells else []
    total_area = sum(area.values())
    rows = [(unit, f"{cells[unit]:,}", f"{flops[unit]:,}", f"{area[unit]:,.0f}", f"{100 * area[unit] / total_area:.1f}")
            for unit in order]
    rows.append(("standard cells", f"{sum(cells.values()):,}", f"{sum(flops.values()):,}", f"{total_area:,.0f}", "100.0"))
    count = sum(len(names) for names in macros.values())
    rows.append((f"SRAM macros ({count})", f"{count}", "", f"{macro_area:,.0f}", ""))
    print(".. list-table:: Size by unit")
    print("   :header-rows: 1")
    print("   :widths: 44 14 14 16 12")
    print()
    for row in [("unit", "cells", "flops", "area (um2)", "area (%)")] + rows:
        print(f"   * - {row[0]}")
        for field in row[1:]:
            print(f"     - {field}" if field else "     -")

    if arguments.registers:
        for unit in order:
            print(f"\n{unit}: {flops[unit]} flops", file=sys.stderr)
            for register, bits in sorted(registers[unit].items(), key=lambda item: -item[1]):
                print(f"  {bits:6d}  {register}", file=sys.stderr)


if __name__ == "__main__":
    main()
