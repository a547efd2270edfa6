#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOP = "macsec_ingress"

# Macros that the design must hold, with their kit cell and BIST_RESULT bit (LANES = 3)
LANES = 3
MACROS = [(f"g_lane[{lane}].u_rk_{half}.u_sram", "RM_IHPSG13_1P_512x64_c2_bm_bist", 2 * lane + offset)
          for lane in range(LANES) for offset, half in enumerate(("hi", "lo"))]
MACROS += [(name, cell, 2 * LANES + index) for index, (name, cell) in enumerate([
    ("u_sc_table.u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
    ("u_hash_keys.u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
    ("u_pn_state.u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
    ("u_counters_sc.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist"),
    ("u_counters_sa.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist"),
    ("u_eb_hi.u_sram", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    ("u_eb_lo.u_sram", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
])]

# Write data bit that a fault run ties low
FAULT_BIT = 5

PORTS = {
    "core_clk": ("input", 1), "core_rst_n": ("input", 1), "ring_clk": ("input", 1), "ring_rst_n": ("input", 1),
    "scan_clk0": ("input", 1), "scan_clk1": ("input", 1), "scan_clk2": ("input", 1), "scan_clk3": ("input", 1),
    "scan_en": ("input", 1), "test_mode": ("input", 1), "scan_in": ("input", 16), "scan_out": ("output", 16),
    "s_axis_tdata": ("input", 64), "s_axis_tkeep": ("input", 8), "s_axis_tlast": ("input", 1),
    "s_axis_tuser": ("input", 1), "s_axis_tvalid": ("input", 1), "s_axis_tready": ("output", 1),
    "m_axis_tdata": ("output", 64), "m_axis_tkeep": ("output", 8), "m_axis_tlast": ("output", 1),
    "m_axis_tuser": ("output", 9), "m_axis_tvalid": ("output", 1), "m_axis_tready": ("input", 1),
    "ring_in_data": ("input", 16), "ring_in_valid": ("input", 1), "ring_out_data": ("output", 16),
    "ring_out_valid": ("output", 1),
}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MACRO_INSTANCE = re.compile(r"^[ \t]*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def escaped(name):
    return name + " " if name.startswith("\\") else name


def top_module(text):
    start = re.search(rf"^\s*module\s+{TOP}\b", text, re.M)
    if not start:
        sys.exit(f"no module {TOP} in the netlist")
    end = text.find("endmodule", start.end())
    if re.search(r"^\s*module\s", text[end:], re.M):
        sys.exit(f"the netlist holds more modules than {TOP}; a flat netlist is expected")
    return text[start.start():end]


# Ports come bit by bit from OpenROAD and as vectors from Yosys.
def port_connections(body):
    found = {}
    for match in DECLARATION.finditer(body):
        direction, msb, lsb, name = match.group(1), match.group(3), match.group(4), match.group(5)
        plain = name.lstrip("\\")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", plain)
        if bit:
            found.setdefault(bit.group(1), [direction, set(), []])
            found[bit.group(1)][1].add(int(bit.group(2)))
            found[bit.group(1)][2].append(f".{escaped(name)}({bit.group(1)}[{bit.group(2)}])")
        else:
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            found[plain] = [direction, set(range(width)), [f".{escaped(name)}({plain})"]]

    connections = []
    for port, (direction, width) in PORTS.items():
        if port not in found:
            sys.exit(f"the netlist has no port {port}")
        if found[port][0] != direction or found[port][1] != set(range(width)):
            sys.exit(f"port {port} of the netlist is not a {width}-bit {direction}")
        connections += found[port][2]
    extra = sorted(set(found) - set(PORTS))
    if extra:
        sys.exit(f"the netlist has ports the testbench does not know: {' '.join(extra)}")
    return connections


# OpenROAD names tie cells like the nets they drive, which a simulator refuses in one scope.
def rename_clashes(text):
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(2)
        if name not in nets:
            return match.group(0)
        renamed += 1
        new = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
        return f"{match.group(1)}{new}{match.group(3)}"

    text = re.sub(r"^(\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+)(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
    return text, renamed


# A fault run forces the net at one write data pin of a macro, behind any buffer or hold cell in front of it.
def write_data_net(pins, cell, name):
    connection = re.search(r"\.A_DIN\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S)
    if not connection:
        sys.exit(f"no A_DIN on {name}")
    connection = connection.group(1)
    width = int(re.search(r"_\d+x(\d+)_", cell).group(1))
    if connection.startswith("{"):
        nets = [net.strip() for net in connection[1:-1].split(",")]
        if len(nets) != width:
            sys.exit(f"A_DIN of {name} has {len(nets)} nets, not {width}")
        net = nets[width - 1 - FAULT_BIT]
    else:
        net = f"{escaped(connection)}[{FAULT_BIT}]"
    if re.match(r"\d*'[bh]", net):
        return None
    return f"dut.{escaped(net)}"


# Each macro of the design gets a probe and a line in check_macros. A macro that the netlist lacks or
# holds as another cell fails the bench at its start, and so does a macro that the design does not have.
def macro_probes(body):
    found = {name.lstrip("\\"): (name, cell) for cell, name in INSTANCE.findall(body) if cell.startswith("RM_IHPSG13_")}
    data_nets = {name: write_data_net(pins, cell, name) for cell, name, pins in MACRO_INSTANCE.findall(body)}

    probes = []
    problems = []
    probed = 0
    checks = ["task check_macros;", "    begin"]
    faults = ["task tie_write_data(input [8*64-1:0] name);", "    begin", "        case (name)"]
    for index, (label, expected_cell, bit) in enumerate(MACROS):
        if label not in found:
            problems.append(f"macro {label} (BIST_RESULT bit {bit}) is not in the netlist")
            continue
        name, cell = found[label]
        if cell != expected_cell:
            problems.append(f"macro {label} (BIST_RESULT bit {bit}) is a {cell}, not a {expected_cell}")
            continue
        depth = int(re.search(r"_(\d+)x\d+_", cell).group(1))
        bits = depth.bit_length() - 1
        pin = f"dut.{escaped(name)}."
        if "_2P_" in cell:
            port_b = [f"b_clk({pin}B_CLK)", f"b_write({pin}B_MEN & {pin}B_WEN)",
                      f"b_read({pin}B_MEN & {pin}B_REN)", f"b_address({pin}B_ADDR)"]
        else:
            port_b = ["b_clk(1'b0)", "b_write(1'b0)", "b_read(1'b0)", f"b_address({bits}'d0)"]
        pins = ["window(bist_window)", f"a_clk({pin}A_CLK)", f"a_write({pin}A_MEN & {pin}A_WEN)",
                f"a_read({pin}A_MEN & {pin}A_REN)", f"a_address({pin}A_ADDR)"] + port_b
        probed += 1
        probes.append(f"macro_probe #(.DEPTH({depth}), .BITS({bits})) probe_{index} (")
        probes.append(",\n".join(f"    .{item}" for item in pins))
        probes += [");", ""]
        checks.append(f"        check_macro(\"{label}\", {bit}, {depth}, probe_{index}.writes, probe_{index}.reads, "
                      f"probe_{index}.written, probe_{index}.read_back);")
        if data_nets[name]:
            faults.append(f"            \"{label}\": force {data_nets[name].rstrip()} = 1'b0;")
        else:
            faults.append(f"            \"{label}\": stop(\"write data bit {FAULT_BIT} of {label} is a constant\");")
    known = {label for label, _, _ in MACROS}
    problems += [f"macro {label} ({cell}) is not a macro of the design" for label, (_, cell) in sorted(found.items())
                 if label not in known]
    checks += ["    end", "endtask"]
    faults += ["            default: stop(\"no such macro\");", "        endcase", "    end", "endtask"]
    report = ["task report_netlist_macros;", "    begin"]
    report += [f"        fail(\"{problem}\");" for problem in problems]
    report += ["    end", "endtask"]
    header = [f"localparam MACROS_EXPECTED = {len(MACROS)};", ""]
    return header + probes + checks + [""] + faults + [""] + report, probed, problems


# Scan flops on the longest path from a scan_out bit back to scan_in, through buffers, delay cells and
# lockup latches.
def longest_chain(body):
    pins = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
    drivers = {}
    for match in re.finditer(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        connections = dict(pins.findall(match.group(3)))
        for output in ("X", "Y", "Q", "L_HI", "L_LO"):
            if output in connections:
                drivers[connections[output].replace("\\", "").replace(" ", "")] = (match.group(1), connections)
    longest = 0
    for bit in range(PORTS["scan_out"][1]):
        net = f"scan_out[{bit}]"
        length = 0
        for _ in range(200000):
            if net.startswith("scan_in["):
                break
            cell, connections = drivers.get(net, (None, None))
            if cell is None or cell.startswith("sg13g2_tie"):
                if cell is None and length:
                    sys.exit(f"scan chain of scan_out[{bit}] ends at undriven net {net}")
                break
            if "SCD" in connections:
                length += 1
                net = connections["SCD"]
            elif re.match(r"sg13g2_(buf|inv|dlygate|dll|dlh)", cell):
                net = connections["A"] if "A" in connections else connections["D"]
            else:
                sys.exit(f"scan chain of scan_out[{bit}] passes {cell} at net {net}")
            net = net.replace("\\", "").replace(" ", "")
        longest = max(longest, length)
    return longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path, help="directory for the netlist copy and the includes")
    parser.add_argument("--macros", action="store_true", help="also write probes on every macro")
    args = parser.parse_args()

    text = args.netlist.read_text()
    body = top_module(text)
    connections = port_connections(body)
    text, renamed = rename_clashes(text)
    (args.output / "netlist.v").write_text(text)

    stamp = f"// Generated by tests/gate/gate_bench.py from {args.netlist}"
    chain = longest_chain(body)
    dut = [stamp, f"{TOP} dut ("] + [",\n".join(f"    {item}" for item in connections), ");"]
    dut += ["", f"localparam LONGEST_CHAIN = {chain};"]
    (args.output / "gate_dut.vh").write_text("\n".join(dut) + "\n")
    report = f"{len(connections)} port bits, {renamed} instances renamed, longest scan chain {chain} flops"

    if args.macros:
        lines, count, problems = macro_probes(body)
        (args.output / "gate_macros.svh").write_text("\n".join([stamp] + lines) + "\n")
        report += f", {count} of {len(MACROS)} macros probed"
        for problem in problems:
            report += f"\n{problem}"
    print(report)


if __name__ == "__main__":
    main()
