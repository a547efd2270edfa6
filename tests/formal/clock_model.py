import json
import sys


class Netlist:
    def __init__(self, module):
        self.module = module
        bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(bits) + 1
        self.count = 0

    def bits(self, width):
        new = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return new

    def cell(self, kind, connections, parameters=None):
        self.count += 1
        directions = {port: "output" if port in ("Y", "Q") else "input" for port in connections}
        self.module["cells"][f"$clock_model${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": directions, "connections": connections,
        }

    def gate(self, kind, **inputs):
        output = self.bits(1)
        self.cell(kind, {**inputs, "Y": output})
        return output

    def register(self, data, output=None):
        output = output or self.bits(len(data))
        for index, bit in enumerate(data):
            self.cell("$_FF_", {"D": [bit], "Q": [output[index]]})
        return output

    def mux(self, low, high, select):
        return [self.gate("$_MUX_", A=[a], B=[b], S=select)[0] for a, b in zip(low, high)]


def fail(message):
    sys.exit(f"clock_model.py: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: clock_model.py IN.json OUT.json CLOCK[=PARENT],... INSTANCE,...")
    source, target, clock_list, instance_list = sys.argv[1:]
    design = json.load(open(source))
    tops = [module for module in design["modules"].values()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(design["modules"]) != 1 or len(tops) != 1:
        fail("expected one flattened top module")
    top = tops[0]
    netlist = Netlist(top)
    instances = instance_list.split(",")

    # Each clock input is high in a formal step that ends with an edge of that clock. An entry GATED=CLOCK
    # names a gated clock net inside the design, whose edges are those of CLOCK that its gate lets through.
    # Its flip-flops take the window of CLOCK, so a sample is split only after a step without a CLOCK edge.
    clocks = {}
    ticked_by_name = {}
    for entry in clock_list.split(","):
        name, _, parent = entry.partition("=")
        net = top["netnames"].get(name)
        if net is None or len(net["bits"]) != 1:
            fail(f"no one-bit clock net {name}")
        tick = net["bits"]
        if parent:
            if parent not in ticked_by_name:
                fail(f"gated clock {name} names {parent} before it is listed")
            ticked = ticked_by_name[parent]
        else:
            ticked = netlist.register(tick)
        ticked_by_name[name] = ticked
        clocks[tick[0]] = (tick, ticked)

    # Flip-flops become formal-step registers that load on their clock's steps, with the asynchronous
    # clear acting in the step in which it is asserted. A flip-flop bit under the given instances takes,
    # at an edge that follows a step without one, the D input of either that step or the one before. A
    # D input that moves in that step, because a signal of the other clock domain or an asynchronous clear
    # changed, is then taken old by some flip-flops and new by others, as a setup or hold violation can.
    windowed = 0
    converted = 0
    for name, cell in list(top["cells"].items()):
        kind = cell["type"]
        ports = cell["connections"]
        if kind in ("$ff", "$_FF_", "$anyseq", "$anyconst", "$anyinit"):
            continue
        if kind == "$check" and int(cell["parameters"]["TRG_ENABLE"], 2):
            # an assertion on a clock edge checks the values before the edge, in the clock's step
            if int(cell["parameters"]["TRG_WIDTH"], 2) != 1 or ports["TRG"][0] not in clocks \
                    or int(cell["parameters"]["TRG_POLARITY"], 2) != 1:
                fail(f"assertion {name} on an unknown trigger")
            ports["EN"] = netlist.gate("$_AND_", A=ports["EN"], B=clocks[ports["TRG"][0]][0])
            ports["TRG"] = []
            cell["parameters"]["TRG_ENABLE"] = format(0, "032b")
            cell["parameters"]["TRG_WIDTH"] = format(0, "032b")
            cell["parameters"]["TRG_POLARITY"] = ""
            continue
        if kind not in ("$dff", "$adff"):
            if "CLK" in ports or "C" in ports or "ARST" in ports or kind.startswith("$_DFF"):
                fail(f"unsupported flip-flop {kind} {name}")
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"falling-edge flip-flop {name}")
        if ports["CLK"][0] not in clocks:
            fail(f"flip-flop {name} on a clock other than {clock_list}")
        tick, ticked = clocks[ports["CLK"][0]]
        data = ports["D"]
        output = ports["Q"]
        width = len(data)

        path = name.removeprefix("$flatten").lstrip("\\").split(".")
        if path[0] in instances:
            earlier = netlist.register(data)
            choice = netlist.bits(width)
            netlist.cell("$anyseq", {"Y": choice}, {"WIDTH": format(width, "032b")})
            top["netnames"][f"late.{'.'.join(path)}"] = {"hide_name": 0, "bits": choice, "attributes": {}}
            quiet = netlist.gate("$_NOT_", A=ticked)
            late = [netlist.gate("$_AND_", A=[bit], B=quiet)[0] for bit in choice]
            data = [netlist.gate("$_MUX_", A=[now], B=[before], S=[pick])[0]
                    for now, before, pick in zip(data, earlier, late)]
            windowed += width

        if kind == "$dff":
            stored = output
            netlist.register(netlist.mux(stored, data, tick), stored)
        else:
            stored = netlist.bits(width)
            value = list(reversed(cell["parameters"]["ARST_VALUE"]))[:width]
            value = [bit if bit in ("0", "1") else "x" for bit in value]
            clear = ports["ARST"]
            if int(cell["parameters"]["ARST_POLARITY"], 2) == 0:
                clear = netlist.gate("$_NOT_", A=clear)
            loaded = netlist.mux(netlist.mux(stored, data, tick), value, clear)
            netlist.register(loaded, stored)
            for index, bit in enumerate(netlist.mux(stored, value, clear)):
                netlist.cell("$_BUF_", {"A": [bit], "Y": [output[index]]})
        del top["cells"][name]
        converted += width

    if windowed == 0:
        fail(f"no flip-flop under {instance_list}")
    json.dump(design, open(target, "w"))
    print(f"clock_model.py: {converted} flip-flop bits on formal steps, {windowed} of them with a late sample")


if __name__ == "__main__":
    main()
