# Simulation copy of a netlist:
# sim_netlist.py [--scan-flops] KIT_SEQ_MODELS WRAPPERS NETLIST OUT [NETLIST OUT ...]
#
# The kit ships Verilog for the R flavour only. L and SL cells have the same functions, so the
# copy names their R twins.
#
# The kit models have no delay, and after clock tree synthesis a flop's clock passes more buffers
# than its neighbour's, so with zero delays one flop could take the new value of the flop before
# it on the same edge. Every flop and latch is therefore replaced by a wrapper that delays its
# output by 1 ps. Clock gates keep zero delay, because their output is a clock. With --scan-flops
# the scan flops take the project's own models in tb/scan_flops.sv instead.
import re
import sys

import netlist


def kit_ports(path):
    """Output and input pins of every module of a kit model file"""
    ports = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, _, body = match.groups()
        outputs = []
        inputs = []
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            target = outputs if kind == "output" else inputs
            target.extend(n.strip() for n in names.split(","))
        ports[name] = (outputs, inputs)
    return ports


def delayed(cell):
    base = netlist.base_cell(cell)
    return base is not None and re.match(r"(DFF|SDF|DHL|DLL)", base) is not None


def main():
    arguments = sys.argv[1:]
    scan_flops = arguments[:1] == ["--scan-flops"]
    if scan_flops:
        arguments = arguments[1:]
    if len(arguments) < 4 or len(arguments) % 2 == 1:
        sys.exit("usage: sim_netlist.py [--scan-flops] KIT_SEQ_MODELS WRAPPERS NETLIST OUT [NETLIST OUT ...]")
    ports = kit_ports(arguments[0])
    used = set()

    def rename(match):
        cell = f"{match.group(1)}_ASAP7_75t_R"
        if scan_flops and netlist.is_scan_flop(cell):
            return f"{cell}_shift"
        if delayed(cell):
            used.add(cell)
            return f"{cell}_delayed"
        return cell

    for source, target in zip(arguments[2::2], arguments[3::2]):
        text = open(source).read()
        open(target, "w").write(netlist.FLAVOUR.sub(rename, text))

    with open(arguments[1], "w") as out:
        out.write("`timescale 1ps / 1ps\n")
        for cell in sorted(used):
            if cell not in ports:
                sys.exit(f"sim_netlist: no kit model of {cell}")
            outputs, inputs = ports[cell]
            out.write(f"\nmodule {cell}_delayed ({', '.join(outputs + inputs)});\n")
            for pin in outputs:
                out.write(f"  output {pin};\n")
            for pin in inputs:
                out.write(f"  input {pin};\n")
            for pin in outputs:
                out.write(f"  wire {pin}_cell;\n")
            connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
            out.write(f"  {cell} u_cell ({', '.join(connections)});\n")
            for pin in outputs:
                out.write(f"  assign #1 {pin} = {pin}_cell;\n")
            out.write("endmodule\n")
    print(f"sim_netlist: {len(used)} flop and latch cells wrapped with a 1 ps output delay")


if __name__ == "__main__":
    main()
