# Partition netlist with one clock gate's test enable tied low: scan_shift_fault.py NETLIST OUT
# The chain trace still counts every flop behind the gate, but in shift mode those flops only
# see the clock when the gate's functional enable happens to be high, so the chain must fail.
import os
import re
import sys

import netlist


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift_fault.py NETLIST OUT")
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"scan_shift_fault: missing {sys.argv[1]}")
    text = open(sys.argv[1]).read()
    modules = netlist.read(sys.argv[1])
    module = modules.get("sqm_port")
    if module is None:
        sys.exit(f"scan_shift_fault: no module sqm_port in {sys.argv[1]}")
    loads, _ = netlist.connectivity(modules, module)

    # First gate, by name, that clocks scan flops
    chosen = None
    for instance in sorted(module.instances, key=lambda i: i.name):
        if not (netlist.base_cell(instance.cell) or "").startswith("ICG"):
            continue
        flops = [load for load, pin in netlist.loads_through_buffers(loads, instance.pins["GCLK"][0])
                 if pin == "CLK" and netlist.is_scan_flop(load.cell)]
        if flops:
            chosen = (instance, len(flops))
            break
    if chosen is None:
        sys.exit("scan_shift_fault: no clock gate drives a scan flop")
    gate, count = chosen

    start, end = netlist.statement_span(text, gate.cell, gate.name)
    statement, changed = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", text[start:end])
    if changed != 1:
        sys.exit(f"scan_shift_fault: no SE pin on {gate.name}")
    open(sys.argv[2], "w").write(text[:start] + statement + text[end:])
    print(f"scan_shift_fault: SE of {gate.name} tied low, {count} scan flops behind it")


if __name__ == "__main__":
    main()
