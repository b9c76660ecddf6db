#!/usr/bin/env python3
"""Copy a top netlist, and optionally its SPEF files, with a chain of hold buffers in front of one
partition pin."""
import re
import sys

CELL = "HB4xp67_ASAP7_75t_R"


def main():
    if len(sys.argv) < 6 or len(sys.argv) % 2:
        sys.exit("usage: late_pin.py NETLIST OUTPUT PORT PIN CELLS [SPEF SPEF_OUTPUT]...")
    source, output, port, pin, cells = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5])
    spefs = list(zip(sys.argv[6::2], sys.argv[7::2]))
    text = open(source).read()

    # The partition instance and its connection of the pin
    instance = re.escape(f"\\u_port[{port}].u_partition")
    match = re.search(instance + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"late_pin.py: no instance u_port[{port}].u_partition in {source}")
    body = match.group(1)
    connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", body)
    if not connection:
        sys.exit(f"late_pin.py: u_port[{port}].u_partition has no pin {pin}")
    net = connection.group(1).strip()
    stem = f"late_{pin}_{port}"
    body = body[:connection.start(1)] + f"{stem}_0" + body[connection.end(1):]
    text = text[:match.start(1)] + body + text[match.end(1):]

    # The chain runs from the original net to the pin, so the pin sees the net's signal late
    wires = "".join(f" wire {stem}_{k};\n" for k in range(cells))
    chain = ""
    for k in range(cells):
        source_net = net if k == cells - 1 else f"{stem}_{k + 1}"
        chain += f" {CELL} {stem}_cell_{k} (.A({source_net} ),\n    .Y({stem}_{k}));\n"
    end = text.rindex("endmodule")
    header = re.search(r"module sqm_top\s*\(.*?\);\n", text, re.S)
    if not header:
        sys.exit(f"late_pin.py: no module sqm_top in {source}")
    text = text[:header.end()] + wires + text[header.end():end] + chain + text[end:]
    open(output, "w").write(text)
    print(f"late_pin.py: {cells} x {CELL} between {net} and u_port[{port}].u_partition/{pin} in {output}")

    # In the parasitics the net's load moves from the partition pin to the chain's first cell,
    # and the chain's own nets stay unannotated
    first = f"{stem}_cell_{cells - 1}"
    spef_pin = f"u_port\\[{port}\\].u_partition:{pin}"
    for spef_source, spef_output in spefs:
        spef = open(spef_source).read()
        if "*NAME_MAP" in spef:
            sys.exit(f"late_pin.py: {spef_source} has a name map, which this script does not follow")
        if spef_pin not in spef:
            sys.exit(f"late_pin.py: {spef_source} does not name {spef_pin}")
        spef = re.sub(r"\*I " + re.escape(spef_pin) + r" I \*D \S+", f"*I {first}:A I *D {CELL}", spef)
        spef = spef.replace(spef_pin, f"{first}:A")
        open(spef_output, "w").write(spef)
        print(f"late_pin.py: {spef_output} loads {net} with {first}:A")


if __name__ == "__main__":
    main()
