#!/usr/bin/env python3
# Register-by-register comparison of two flat netlists of sqm_top, with registers matched by name
#
# Every register, clock gate and macro is cut: its outputs become inputs named after the instance
# and pin, its inputs become outputs, and Yosys proves each output pair by SAT (equiv_simple).
# Clock pins, and the scan flops' SI and SE, are not compared, since the layout adds scan and
# splits the clock gates into copies. A copy's enable (NAME_copyN) is compared with its original.
import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, liberty_pins, pin_bits, is_sequential, register_key  # noqa: E402

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
COMBINATIONAL_LIBS = [os.path.join(LIB, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz")
                      for vt in ("LVT", "RVT")
                      for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                                          ("SIMPLE", "211120"))]
SEQUENTIAL_LIBS = [os.path.join(LIB, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib") for vt in ("LVT", "RVT")] + \
    [os.path.join(LIB, "fakeregfile_128x64.lib"), os.path.join(LIB, "fakeram_256x64.lib")]
UNCOMPARED_PINS = {"CLK", "SI", "SE"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def escape(name):
    return "\\" + name + " "


def cut(netlist, pins, hold):
    """Combinational instances, cut inputs and cut outputs of one netlist, as net names."""
    gates = []
    inputs = {}
    outputs = {}
    clocks = {}
    for name, (master, connections) in netlist.instances.items():
        if PHYSICAL.match(master) or not connections:
            continue
        if master not in pins:
            raise SystemExit(f"compare: no Liberty pins for {master} ({name})")
        if "CLK" in connections:
            clocks[register_key(name)] = netlist.net(connections["CLK"][0])
        if not is_sequential(master):
            gates.append((name, master, {p: [netlist.net(b) for b in bits] for p, bits in connections.items()}))
            continue
        for pin, bits in connections.items():
            for bit_name, bit in zip(pin_bits(pin, bits), bits):
                direction = pins[master].get(bit_name) or pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"compare: {master} has no pin {bit_name}")
                key = f"{register_key(name)}/{bit_name}"
                if direction == "output":
                    inputs[key] = netlist.net(bit)
                elif pin not in UNCOMPARED_PINS or master.startswith("ICG") and pin == "SE":
                    outputs[key] = netlist.net(bit)
    for bit in netlist.port_bits("input"):
        if bit.split("[")[0] in hold:
            continue
        inputs[bit] = netlist.net(bit)
    for bit in netlist.port_bits("output"):
        outputs[bit] = netlist.net(bit)
    return gates, inputs, outputs, clocks


def cone(gates, nets, pins):
    """The gates in the fan-in of the given nets."""
    source = {}
    for index, (_, master, connections) in enumerate(gates):
        for pin, bits in connections.items():
            if pins[master].get(pin) == "output":
                for bit in bits:
                    source.setdefault(bit, []).append(index)
    keep = set()
    work = [n for n in nets]
    seen = set(work)
    while work:
        net = work.pop()
        for index in source.get(net, []):
            if index in keep:
                continue
            keep.add(index)
            master = gates[index][1]
            for pin, bits in gates[index][2].items():
                if pins[master].get(pin) == "output":
                    continue
                for bit in bits:
                    if bit not in seen:
                        seen.add(bit)
                        work.append(bit)
    return [gates[i] for i in sorted(keep)]


def readers(gates, inputs, outputs, names, pins):
    """For each named input, the outputs in whose cone it lies."""
    loads = {}
    for index, (_, master, connections) in enumerate(gates):
        for pin, bits in connections.items():
            if pins[master].get(pin) != "output":
                for bit in bits:
                    loads.setdefault(bit, []).append(index)
    output_names = {}
    for name, net in outputs.items():
        output_names.setdefault(net, []).append(name)
    found = {}
    for name in names:
        start = inputs.get(name)
        seen = {start} if start else set()
        work = list(seen)
        while work:
            net = work.pop()
            for index in loads.get(net, []):
                _, master, connections = gates[index]
                for pin, bits in connections.items():
                    if pins[master].get(pin) == "output":
                        for bit in bits:
                            if bit not in seen:
                                seen.add(bit)
                                work.append(bit)
        found[name] = {o for net in seen for o in output_names.get(net, [])}
    return found


def write_cut(path, module, gates, inputs, outputs, hold_nets, all_inputs, all_outputs):
    with open(path, "w") as out:
        ports = [escape("in/" + n) for n in all_inputs] + [escape("out/" + n) for n in all_outputs]
        out.write(f"module {module} (\n  " + ",\n  ".join(ports) + "\n);\n")
        for n in all_inputs:
            out.write(f"  input {escape('in/' + n)};\n")
        for n in all_outputs:
            out.write(f"  output {escape('out/' + n)};\n")
        nets = set()
        for _, _, connections in gates:
            for bits in connections.values():
                nets.update(b for b in bits if not b.startswith("1'b"))
        nets.update(n for n in inputs.values() if not n.startswith("1'b"))
        nets.update(n for n in all_outputs.values() if not n.startswith("1'b"))
        for n in sorted(nets):
            out.write(f"  wire {escape('n/' + n)};\n")

        def ref(bit):
            if bit.startswith("1'b"):
                return bit
            return escape("n/" + bit)

        for n in hold_nets:
            if n in nets:
                out.write(f"  assign {ref(n)} = 1'b0;\n")
        for port, net in inputs.items():
            if net in hold_nets or net.startswith("1'b"):
                continue
            out.write(f"  assign {ref(net)} = {escape('in/' + port)};\n")
        for port, net in all_outputs.items():
            out.write(f"  assign {escape('out/' + port)} = {ref(net)};\n")
        for name, master, connections in gates:
            pins = ", ".join(f".{p}({{{', '.join(ref(b) for b in bits)}}})" for p, bits in connections.items() if bits)
            out.write(f"  {master} {escape('g/' + name)} ({pins});\n")
        out.write("endmodule\n")


def run_equiv(parts, tag):
    """Yosys equivalence of ref.v (gold) and impl.v (gate) in each part folder, all parts at once.
    Returns the number of proven outputs and the names of the unproven ones."""
    jobs = []
    for part, count in parts:
        script = os.path.join(part, "equiv.ys")
        with open(script, "w") as out:
            for lib in COMBINATIONAL_LIBS:
                out.write(f"read_liberty -ignore_miss_func {lib}\n")
            out.write(f"read_verilog {os.path.join(part, 'ref.v')}\n")
            out.write(f"read_verilog {os.path.join(part, 'impl.v')}\n")
            out.write("hierarchy -check\n")
            out.write("flatten gold gate\nopt_clean gold gate\nrename -hide w:*\n")
            out.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
            out.write("equiv_struct\nequiv_simple\nequiv_status\n")
        log = os.path.join(part, "equiv.log")
        if os.path.exists(log):
            os.remove(log)
        handle = open(os.path.join(part, "yosys.out"), "w")
        process = subprocess.Popen(["yosys", "-q", "-l", log, "-s", script], stdout=handle,
                                   stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
        jobs.append((process, log, count))

    unproven = []
    proven = 0
    for process, log, count in jobs:
        process.wait()
        text = open(log).read() if os.path.exists(log) else ""
        summary = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                            text, re.DOTALL)
        if process.returncode != 0 or not summary:
            raise SystemExit(f"{tag}: CANNOT RUN: yosys gave {process.returncode}, no equiv_status summary in {log}")
        found = sorted(set(re.findall(r"Unproven \$equiv \S+: \\out/(\S+)_gold \\out/\S+_gate", text)))
        # Outputs that are the same input on both sides get no $equiv cell
        if len(found) != int(summary.group(3)) or int(summary.group(1)) > count:
            raise SystemExit(f"{tag}: CANNOT RUN: {summary.group(1)} equiv cells and {len(found)} unproven "
                             f"names in {log} for {count} outputs")
        unproven += found
        proven += int(summary.group(2))
    return proven, unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["list", "check"])
    parser.add_argument("ref")
    parser.add_argument("impl")
    parser.add_argument("out")
    parser.add_argument("--hold", default="", help="input ports held at 0 on both sides")
    parser.add_argument("--ignore", default="", help="output ports, with *, that are not compared")
    parser.add_argument("--libs", default="", help="Liberty of the partition and other macros")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--alias", default="", help="a list with lines 'alias NEW OLD' for IMPL's registers")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    hold = set(args.hold.split())
    ignore = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in args.ignore.split()]

    pins = liberty_pins(COMBINATIONAL_LIBS + SEQUENTIAL_LIBS + args.libs.split())
    ref = Netlist(args.ref)
    impl = Netlist(args.impl)
    ref_gates, ref_inputs, ref_outputs, ref_clocks = cut(ref, pins, hold)
    impl_gates, impl_inputs, impl_outputs, impl_clocks = cut(impl, pins, hold)
    print(f"compare: read {args.ref}: {len(ref_gates)} gates, {len(ref_inputs)} inputs, {len(ref_outputs)} outputs")
    print(f"compare: read {args.impl}: {len(impl_gates)} gates, {len(impl_inputs)} inputs, {len(impl_outputs)} outputs")

    def renamed(table, aliases):
        result = {}
        for key, net in table.items():
            register, _, pin = key.rpartition("/")
            result[f"{aliases[register]}/{pin}" if register in aliases else key] = net
        return result

    def ignored(name):
        return any(p.match(name) for p in ignore)

    aliases = {}
    if args.alias:
        with open(args.alias) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "alias":
                    aliases[fields[1]] = fields[2]
    # In a check the reference is the new synthesis, whose registers take their names in the database
    if args.mode == "check":
        ref_inputs = renamed(ref_inputs, aliases)
        ref_outputs = renamed(ref_outputs, aliases)
        aliases = {}

    # Clock gate copies stand for their original
    copy = re.compile(r"^(.*)_copy\d+/(ENA|SE)$")
    for name in list(impl_outputs):
        match = copy.match(name)
        if name not in ref_outputs and match and f"{match.group(1)}/{match.group(2)}" in ref_outputs:
            ref_outputs[name] = ref_outputs[f"{match.group(1)}/{match.group(2)}"]

    ref_hold = {ref.net(b) for b in ref.port_bits("input") if b.split("[")[0] in hold}
    impl_hold = {impl.net(b) for b in impl.port_bits("input") if b.split("[")[0] in hold}

    def prove(aliases, folder):
        inputs = renamed(impl_inputs, aliases)
        outputs = renamed(impl_outputs, aliases)
        new = sorted(n for n in outputs if n not in ref_outputs and not ignored(n))
        gone = sorted(n for n in ref_outputs if n not in outputs and not ignored(n))
        common = sorted(n for n in outputs if n in ref_outputs and not ignored(n))
        all_inputs = sorted(set(ref_inputs) | set(inputs))

        # The outputs in groups of neighbouring names, one Yosys run each
        jobs = []
        size = (len(common) + args.jobs - 1) // args.jobs
        for index in range(args.jobs):
            chunk = common[index * size:(index + 1) * size]
            if not chunk:
                continue
            part = os.path.join(folder, f"part{index}")
            os.makedirs(part, exist_ok=True)
            for side, module, gates, side_inputs, side_outputs, hold_nets in (
                    ("ref", "gold", ref_gates, ref_inputs, ref_outputs, ref_hold),
                    ("impl", "gate", impl_gates, inputs, outputs, impl_hold)):
                wanted = {n: side_outputs[n] for n in chunk}
                write_cut(os.path.join(part, f"{side}.v"), module, cone(gates, wanted.values(), pins),
                          side_inputs, side_outputs, hold_nets, all_inputs, wanted)
            jobs.append((part, len(chunk)))
        proven, unproven = run_equiv(jobs, "compare")
        print(f"compare: {len(common)} common outputs, {proven} proven, {len(unproven)} differ, "
              f"{len(new)} only in {args.impl}, {len(gone)} only in {args.ref}, {len(aliases)} aliases "
              f"({time.time() - start:.0f} s)")
        return sorted(unproven), new, gone

    unproven, new, gone = prove(aliases, args.out)

    # Synthesis may name a register after another wire (an output that it drives) or keep another
    # one of a set of merged registers. A register that vanished is taken for the new register of
    # its module, on the same clock, that feeds the most similar set of endpoints (at least half
    # in common), since its next state may have changed with the RTL.
    if args.mode == "list" and not aliases:
        def registers(names):
            return sorted({n.rpartition("/")[0] for n in names if n.endswith("/D")})

        born = registers(new)
        lost = registers(gone)
        ref_readers = readers(ref_gates, ref_inputs, ref_outputs, [f"{r}/QN" for r in lost], pins)
        impl_readers = readers(impl_gates, impl_inputs, impl_outputs, [f"{r}/QN" for r in born], pins)
        for register in lost:
            module = register.rpartition(".")[0]
            scores = []
            for peer in born:
                if peer.rpartition(".")[0] != module or peer in aliases:
                    continue
                if ref_clocks.get(register) != impl_clocks.get(peer):
                    continue
                old = ref_readers[f"{register}/QN"]
                current = {n.replace(f"{peer}/", f"{register}/") for n in impl_readers[f"{peer}/QN"]}
                if old | current:
                    scores.append((len(old & current) / len(old | current), peer))
            scores.sort(reverse=True)
            if scores and scores[0][0] >= 0.5 and (len(scores) == 1 or scores[1][0] < scores[0][0]):
                aliases[scores[0][1]] = register
                print(f"compare: {scores[0][1]} taken for {register} ({scores[0][0]:.2f} of its endpoints in common)")
        if aliases:
            unproven, new, gone = prove(aliases, os.path.join(args.out, "aliased"))

    with open(os.path.join(args.out, "result.txt"), "w") as out:
        for new_name, old_name in sorted(aliases.items()):
            out.write(f"alias {new_name} {old_name}\n")
        for name in unproven:
            out.write(f"changed {name}\n")
        for name in new:
            out.write(f"new {name}\n")
        for name in gone:
            out.write(f"removed {name}\n")
    if args.mode == "check":
        for name in (unproven + new + gone)[:20]:
            kind = "differs" if name in unproven else "only in implementation" if name in new else "missing"
            print(f"compare: {name} {kind}")
        if unproven or new or gone:
            print("compare: FAIL")
            return 1
        print("compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
