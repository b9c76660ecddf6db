# Deliberate test fault: a netlist copy whose rate mux output rises late.
#
# The mux gate drives a new net, and a continuous assignment with a rise delay and no fall delay
# drives the old output net from it. Every high pulse at the mux output and behind it is then
# shorter than the incoming clock's by the delay, and every low pulse longer. With a delay of
# 0.3 ps the FAST high pulses are 620.3 ps, and the rate-switch bench must fail on them.
import argparse
import re

from mode_switch_probe import mux_output

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--delay", type=float, required=True, help="rise delay in ps")
parser.add_argument("--port", default="fifo_wclk")
args = parser.parse_args()

text = open(args.netlist).read()
net, name, cell, _ = mux_output(text, args.port, args.netlist)
undelayed = "rate_mux_undelayed"

# Mux gate output onto the new net
match = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text, re.M)
if match is None:
    raise SystemExit(f"mode_switch_rise_fault: no instance {name} in {args.netlist}")
start = match.start()
end = text.index(");", start)
pin = re.compile(r"(\.\w+\s*\(\s*)" + re.escape(net.strip()) + r"(\s*\))")
body, count = pin.subn(lambda m: m.group(1) + undelayed + m.group(2), text[start:end])
if count != 1:
    raise SystemExit(f"mode_switch_rise_fault: {name} drives {net.strip()} through {count} pins")
text = text[:start] + body + text[end:]

# Declaration and delayed assignment in the module that holds the gate
header = list(re.finditer(r"^module\s+\w+\s*\(.*?\);", text[:start], re.M | re.S))
if not header:
    raise SystemExit(f"mode_switch_rise_fault: no module header before {name}")
declared = header[-1].end()
text = text[:declared] + f"\n  wire {undelayed};" + text[declared:]
tail = text.index("endmodule", start)
assign = f"  assign #({args.delay}, 0.0) {net.strip()} = {undelayed};\n"
text = text[:tail] + assign + text[tail:]

# The delay is in ps whatever the file before this one sets
open(args.output, "w").write("`timescale 1ps / 1fs\n" + text)
print(f"mode_switch_rise_fault: {net.strip()} from {name} ({cell}) now rises {args.delay} ps late")
