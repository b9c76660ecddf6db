# Top netlist in which the flop behind one output has lost its reset: it holds its own state
# through a new inverter, so it keeps its power-up value. four_state_fault.py NETLIST OUT PORT
import os
import re
import sys

import netlist


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: four_state_fault.py NETLIST OUT PORT")
    source, target, port = sys.argv[1:]
    if not os.path.isfile(source):
        sys.exit(f"four_state_fault: missing {source}")
    text = open(source).read()
    modules = netlist.read(source)
    module = modules.get("sqm_top")
    if module is None:
        sys.exit(f"four_state_fault: no module sqm_top in {source}")

    flop, pin, _ = netlist.driver_through_buffers(modules, module, port)
    if flop is None or pin != "QN" or "D" not in flop.pins:
        sys.exit(f"four_state_fault: {port} is not driven by a flop through buffers")

    # D takes the flop's own Q
    held = "four_state_fault_hold"
    start, end = netlist.statement_span(text, flop.cell, flop.name)
    statement, changed = re.subn(r"\.D\s*\([^()]*\)", f".D({held})", text[start:end])
    if changed != 1:
        sys.exit(f"four_state_fault: no D pin on {flop.name}")
    output = flop.pins["QN"][0]
    reference = output if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", output) else f"\\{output} "
    inverter = f" INVx1_ASAP7_75t_R four_state_fault_inverter (.A({reference}),\n    .Y({held}));\n"
    text = text[:start] + statement + text[end:]

    top = re.search(r"^module\s+sqm_top\b", text, re.M)
    if top is None:
        sys.exit(f"four_state_fault: no module sqm_top in {source}")
    finish = text.index("endmodule", top.end())
    declaration = text.index(";", top.end()) + 1
    text = text[:declaration] + f"\n wire {held};" + text[declaration:finish] + inverter + text[finish:]
    open(target, "w").write(text)
    print(f"four_state_fault: {flop.name} behind {port} holds its state, reset removed")


if __name__ == "__main__":
    main()
