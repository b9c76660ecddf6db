# Deliberate test fault: a netlist copy whose rate mux enables follow rate_work directly.
#
# The QN nets of the two enable synchronizers' last stages are cut from their flops and driven
# from rate_work's flop instead, so the mux switches at a core_clk edge without the handshake.
# The rate-switch bench must fail on this netlist.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()


def output_net(prefix):
    pattern = re.compile(r"^(\s*\w+_ASAP7_75t_\w+\s+\\" + re.escape(prefix) + r"\S*\s*\()(.*?)(\);)",
                         re.M | re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"mode_switch_fault: no flop {prefix} in {args.netlist}")
    net = re.search(r"\.QN\(\s*(.*?)\s*\)", match.group(2))
    if net is None:
        raise SystemExit(f"mode_switch_fault: flop {prefix} has no QN pin")
    return match, net.group(1)


def name_of(net):
    return net + " " if net.startswith("\\") else net


_, rate_qn = output_net("u_rate_control.rate_work")

# Enable = ~QN, so the fast side's QN becomes rate_work and the slow side's becomes ~rate_work
assigns = []
for prefix, value in (("u_rx_clock_mux.u_fast_sync.q", f"~{name_of(rate_qn)}"),
                      ("u_rx_clock_mux.u_slow_sync.q", name_of(rate_qn))):
    match, net = output_net(prefix)
    body = re.sub(r"\.QN\(.*?\)", ".QN()", match.group(2), count=1, flags=re.S)
    text = text[:match.start(2)] + body + text[match.end(2):]
    assigns.append(f"  assign {name_of(net)} = {value};\n")

end = text.rindex("endmodule")
text = text[:end] + "".join(assigns) + text[end:]
open(args.output, "w").write(text)
print(f"mode_switch_fault: rate mux enables now follow {rate_qn.strip()} directly")
