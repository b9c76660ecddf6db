# The rate mux output of a partition netlist, for the bench's pulse check there
#
# The mux output is the first net behind fifo_wclk, past the clock tree's buffers and inverters,
# that a gate with more than one input drives. In the routed netlist that is the scan mux gate
# which ends the rx clock mux, before any tree buffer.
import argparse
import re

instance_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
outputs = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def mux_output(text, port, source):
    """Net, instance, cell and inversion of the rate mux output behind port"""
    driver = {}
    for cell, name, body in instance_pattern.findall(text):
        pins = dict(pin_pattern.findall(body))
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (cell, name, pins)

    # fifo_wclk may be driven through a continuous assignment
    for target, value in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", text, re.M):
        if target == port and target not in driver:
            driver[target] = ("assign", "assign", {"A": value.strip(), "Y": target})

    net = port
    inverted = False
    for _ in range(100):
        if net not in driver:
            raise SystemExit(f"mode_switch_probe: {net} has no driver in {source}")
        cell, name, pins = driver[net]
        inputs = [value for pin, value in pins.items() if pin not in outputs]
        if len(inputs) > 1:
            return net, name, cell, inverted
        if not re.match(r"(BUF|HB|INV|assign)", cell):
            raise SystemExit(f"mode_switch_probe: {name} ({cell}) on the {port} path is no buffer")
        if cell.startswith("INV"):
            inverted = not inverted
        net = inputs[0]
    raise SystemExit(f"mode_switch_probe: no mux gate behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="fifo_wclk")
    args = parser.parse_args()

    text = open(args.netlist).read()
    net, name, cell, inverted = mux_output(text, args.port, args.netlist)
    reference = f"u_port.{net} " if net.startswith("\\") else f"u_port.{net}"
    with open(args.output, "w") as out:
        out.write(f"// Generated from {args.netlist} by tests/mode_switch_probe.py\n")
        out.write(f"`define MODE_SWITCH_MUX_NET ({'~' if inverted else ''}{reference})\n")
    print(f"mode_switch_probe: rate mux output {net.strip()} from {name} ({cell}){', inverted' if inverted else ''}")


if __name__ == "__main__":
    main()
