# Functional patch of the routed sqm_top: the changed registers' fan-in cones from the new
# synthesized netlist, copied into a copy of the database (openroad -python)
#
# Environment: PATCH_ODB (start), PATCH_SYNTH (new 1_2_yosys.v), PATCH_ENDPOINTS
# (eco/changed_endpoints.txt), PATCH_LIBS (macro Liberty), PATCH_OUT (folder).
import os
import re
import sys
from collections import defaultdict

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, liberty_pins, pin_bits, is_sequential, register_key  # noqa: E402
from compare import COMBINATIONAL_LIBS, SEQUENTIAL_LIBS  # noqa: E402


def fail(message):
    print(f"ECO patch FAIL: {message}")
    sys.exit(1)


out_dir = os.environ["PATCH_OUT"]
os.makedirs(out_dir, exist_ok=True)
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PATCH_ODB"])
block = db.getChip().getBlock()
synth = Netlist(os.environ["PATCH_SYNTH"])
pins = liberty_pins(COMBINATIONAL_LIBS + SEQUENTIAL_LIBS + os.environ.get("PATCH_LIBS", "").split())

# Registers, clock gates and macros of the database by the name that Yosys gave them. The
# database escapes the brackets of hierarchical names.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


db_sequential = {}
for inst in block.getInsts():
    if inst.getMaster().isSequential() or is_sequential(inst.getMaster().getName()):
        key = register_key(inst.getName().replace("\\", ""))
        if key in db_sequential:
            fail(f"two registers named {key} in the database")
        db_sequential[key] = inst

# Drivers and loads of the new netlist
driver = {}
loads = defaultdict(list)
for name, (master, connections) in synth.instances.items():
    if master not in pins:
        fail(f"no Liberty pins for {master} ({name})")
    for pin, bits in connections.items():
        for bit_name, bit in zip(pin_bits(pin, bits), bits):
            net = synth.net(bit)
            direction = pins[master].get(bit_name) or pins[master].get(pin)
            if direction == "output":
                driver[net] = (name, bit_name)
            else:
                loads[net].append((name, bit_name))
for bit in synth.port_bits("input"):
    driver[synth.net(bit)] = ("port", bit)

# Endpoints: lines "changed NAME" and "new NAME" below the header, and "alias NEW OLD" for a
# register that the new synthesis keeps under another name of a merged set
endpoints = []
aliases = {}
with open(os.environ["PATCH_ENDPOINTS"]) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "alias" and len(fields) == 3:
            aliases[fields[1]] = fields[2]
        elif fields[0] in ("changed", "new") and len(fields) == 2:
            endpoints.append(fields[1])
        elif fields[0] != "removed" or len(fields) != 2:
            fail(f"unread line in the endpoint list: {line.strip()}")
if not endpoints:
    fail("no endpoints to patch")


def db_key(name):
    key = register_key(name)
    return aliases.get(key, key)


synth_by_key = {}
for name, (master, _) in synth.instances.items():
    if is_sequential(master):
        synth_by_key[db_key(name)] = name


def group_of(name):
    for pattern, label in ((r"^u_tas\[(\d)\]\.", "tas_engine[{}]"), (r"^u_fifo_read\[(\d)\]\.", "fifo_read[{}]"),
                           (r"^u_port\[(\d)\]\.", "fifo_read[{}]"), (r"^u_frame_fifo\[(\d)\]\.", "fifo_read[{}]"),
                           (r"^u_bitmap\[(\d)\]\.", "tas_engine[{}]"), (r"^u_merge\.", "merge_tree"), (r"^u_apb\.", "apb_regs"), (r"^apb_", "apb_regs"),
                           (r"^egress_", "merge_tree")):
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    # Other top logic goes beside the merge, which sits at the die's centre
    return "merge_tree"


added = []
changed_nets = {}
counter = {"inst": 0, "net": 0}


def new_inst(master_name, group, name=None):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name} in the database")
    if name is None:
        counter["inst"] += 1
        name = f"eco_{counter['inst']}"
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create {name}")
    added.append((name, master_name, group))
    return inst


def new_net():
    counter["net"] += 1
    net = odb.dbNet_create(block, f"eco_net_{counter['net']}")
    changed_nets[net.getName()] = "new"
    return net


def connect(iterm, net):
    iterm.connect(net)
    if changed_nets.get(net.getName()) != "new":
        changed_nets[net.getName()] = "changed"


def tie(group, low):
    cell = new_inst("TIELOx1_ASAP7_75t_R" if low else "TIEHIx1_ASAP7_75t_R", group)
    net = new_net()
    cell.findITerm("L" if low else "H").connect(net)
    return net


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def output_net(iterm):
    net = iterm.getNet()
    if net is None:
        net = new_net()
        iterm.connect(net)
    return net


# New registers: the scan twin of the synthesized flop, with SI and SE tied low until the
# layout step stitches them. The clock is a sibling's leaf net, from a register that shares
# the synthesized clock net, with the longest common name.
scan_twin = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
             "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}
clock_members = defaultdict(list)
for name, (master, connections) in synth.instances.items():
    if master.startswith(("DFF", "SDF")) and "CLK" in connections:
        clock_members[synth.net(connections["CLK"][0])].append(name)

new_registers = {}
scan_ties = {}
for key, name in sorted(synth_by_key.items()):
    if key in db_sequential:
        continue
    master, connections = synth.instances[name]
    if not master.startswith(("DFF", "SDF")):
        fail(f"{name} ({master}) is new and not a flop")
    base, vt = re.match(r"^(\w+?)_ASAP7_75t_(\w)$", master).groups()
    group = group_of(name)
    twin = scan_twin.get(base)
    inst = new_inst(f"{twin}_ASAP7_75t_{vt}" if twin else master, group, escaped(name))
    new_registers[key] = inst
    for pin in ("QN", "Q"):
        if inst.findITerm(pin) is not None and pin in connections:
            output_net(inst.findITerm(pin))
    if twin:
        if group not in scan_ties:
            scan_ties[group] = tie(group, True)
        for pin in ("SI", "SE"):
            connect(inst.findITerm(pin), scan_ties[group])
    clock = synth.net(connections["CLK"][0])
    siblings = [n for n in clock_members[clock] if db_key(n) in db_sequential]
    if not siblings:
        fail(f"no register in the database shares the clock of {name}")
    sibling = max(siblings, key=lambda n: len(os.path.commonprefix([n, name])))
    clock_net = db_sequential[db_key(sibling)].findITerm("CLK").getNet()
    connect(inst.findITerm("CLK"), clock_net)


# The database net for a net of the new netlist: leaves map to existing nets, gates are copied
# unless the database has the same gate on the same nets. Gates are compared by function (the
# master without drive and flavour) and by their input nets seen through buffers.
mapped = {}
copied = {}
reused = []


def family(master):
    match = re.match(r"^([A-Z0-9]+?)x(p\d+|\d+(p\d+)?)(f|DC)?_ASAP7_75t_[A-Z]$", master)
    return match.group(1) if match else master


source_of = {}


def through_buffers(net):
    name = net.getName()
    if name not in source_of:
        start = net
        for _ in range(64):
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
                break
            upstream = drivers[0].getInst().findITerm("A").getNet()
            if upstream is None:
                break
            net = upstream
        source_of[start.getName()] = net.getName()
    return source_of[name]


# Inputs that a gate's function lets trade places: all of them in AND, OR, XOR and MAJ, and in
# AO, OA, AOI and OAI those of a group (A1 and A2) and groups with one another
def gate_key(master, inputs):
    kind = family(master)
    nets = [(pin, through_buffers(net)) for pin, net in inputs]
    if re.match(r"^(N?AND|N?OR|XN?OR)\d$|^MAJI?$", kind):
        return (kind, tuple(sorted(n for _, n in nets)))
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", kind):
        groups = defaultdict(list)
        for pin, net in nets:
            groups[pin[0]].append(net)
        return (kind, tuple(sorted(tuple(sorted(g)) for g in groups.values())))
    return (kind, tuple(sorted(nets)))


existing = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isSequential() or is_sequential(master.getName()) or master.getType() != "CORE":
        continue
    if is_buffer(inst) or inst.isDoNotTouch():
        continue
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    inputs = [(i.getMTerm().getName(), i.getNet()) for i in inst.getITerms() if i.isInputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is None or not inputs or any(n is None for _, n in inputs):
        continue
    existing.setdefault(gate_key(master.getName(), inputs), inst)


def leaf_net(name, pin):
    key = db_key(name)
    inst = new_registers.get(key) or db_sequential.get(key)
    if inst is None:
        fail(f"leaf {name}/{pin} has no instance in the database")
    if inst.findITerm(pin) is None:
        fail(f"{inst.getName()} has no pin {pin}")
    return output_net(inst.findITerm(pin))


def port_net(bit):
    bterm = block.findBTerm(bit)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {bit} in the database")
    net = bterm.getNet()
    # The port's input buffer, where the flow placed one
    sinks = [i for i in net.getITerms() if i.isInputSignal()]
    if len(sinks) == 1 and is_buffer(sinks[0].getInst()):
        out = [i for i in sinks[0].getInst().getITerms() if i.isOutputSignal()][0]
        if out.getNet() is not None:
            return out.getNet()
    return net


def map_net(net, group):
    if net.startswith("1'b"):
        return tie(group, net == "1'b0")
    if net in mapped:
        return mapped[net]
    if net not in driver:
        fail(f"net {net} of the new netlist has no driver")
    name, pin = driver[net]
    if name == "port":
        mapped[net] = port_net(pin)
        return mapped[net]
    master, connections = synth.instances[name]
    if is_sequential(master):
        mapped[net] = leaf_net(name, pin)
        return mapped[net]

    # Synthesis buffers are left out: the layout step buffers the new nets for their loads
    if re.match(r"^(BUF|HB)", master):
        mapped[net] = map_net(synth.net(connections["A"][0]), group)
        return mapped[net]

    # A gate of the cone: its inputs first, then an existing gate of the same function on the
    # same nets where the database has one, else a copy with a new net on each output
    if name not in copied:
        outputs = []
        inputs = []
        for gate_pin, bits in connections.items():
            for bit_name, bit in zip(pin_bits(gate_pin, bits), bits):
                if pins[master].get(bit_name) == "output":
                    outputs.append((bit_name, synth.net(bit)))
                else:
                    inputs.append((bit_name, map_net(synth.net(bit), group)))
        key = gate_key(master, [(p, n) for p, n in inputs])
        if len(outputs) == 1 and key in existing:
            copied[name] = existing[key]
            mapped[outputs[0][1]] = existing[key].findITerm(outputs[0][0]).getNet()
            reused.append(existing[key].getName())
        else:
            inst = new_inst(master, group)
            copied[name] = inst
            for bit_name, bit in outputs:
                mapped[bit] = new_net()
                inst.findITerm(bit_name).connect(mapped[bit])
            for bit_name, source in inputs:
                connect(inst.findITerm(bit_name), source)
    return mapped[net]


# Each endpoint's pin in the database, back through a chain of buffers that serve it alone
def chain_head(iterm):
    while True:
        net = iterm.getNet()
        if net is None or net.getBTerms():
            return iterm
        sinks = [i for i in net.getITerms() if i.isInputSignal()]
        sources = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(sinks) != 1 or len(sources) != 1:
            return iterm
        inst = sources[0].getInst()
        if not is_buffer(inst) or inst.isDoNotTouch():
            return iterm
        iterm = inst.findITerm("A")


def port_head(bterm):
    net = bterm.getNet()
    sources = [i for i in net.getITerms() if i.isOutputSignal()]
    sinks = [i for i in net.getITerms() if i.isInputSignal()]
    if len(sources) == 1 and not sinks and is_buffer(sources[0].getInst()):
        return chain_head(sources[0].getInst().findITerm("A"))
    return bterm


old_nets = []
rewired = []
sys.setrecursionlimit(100000)
for endpoint in endpoints:
    group = group_of(endpoint)
    if "/" in endpoint:
        name, pin = endpoint.rsplit("/", 1)
        synth_name = synth_by_key.get(name)
        if synth_name is None:
            fail(f"endpoint {endpoint} is not in the new netlist")
        master, connections = synth.instances[synth_name]
        bits = dict(sum(([(b, v) for b, v in zip(pin_bits(p, c), c)] for p, c in connections.items()), []))
        source = map_net(synth.net(bits[pin]), group)
        targets = []
        inst = new_registers.get(name) or db_sequential.get(name)
        if inst is None:
            fail(f"endpoint {endpoint} has no instance in the database")
        targets.append(inst.findITerm(pin))
        # Clock gate copies take the same enable
        if master.startswith("ICG"):
            for other in block.getInsts():
                if re.match(re.escape(inst.getName()) + r"_copy\d+$", other.getName()):
                    targets.append(other.findITerm(pin))
        for target in targets:
            head = chain_head(target)
            if head.getNet() is not None and head.getNet().getName() == source.getName():
                continue
            if head.getNet() is not None:
                old_nets.append(head.getNet())
                changed_nets[head.getNet().getName()] = "changed"
                head.disconnect()
            connect(head, source)
            rewired.append((endpoint, f"{head.getInst().getName()}/{head.getMTerm().getName()}"))
    else:
        bterm = block.findBTerm(endpoint)
        if bterm is None:
            fail(f"endpoint {endpoint} is not a port of the database")
        source = map_net(synth.net(endpoint), group)
        head = port_head(bterm)
        if isinstance(head, odb.dbBTerm):
            old_nets.append(head.getNet())
            head.disconnect()
            head.connect(source)
            rewired.append((endpoint, endpoint))
        else:
            old_nets.append(head.getNet())
            head.disconnect()
            connect(head, source)
            rewired.append((endpoint, f"{head.getInst().getName()}/{head.getMTerm().getName()}"))


# Dead gates: from the nets that lost their endpoint, remove every cell whose outputs now drive
# nothing, and go on through its inputs. Registers, macros, clock cells and dont_touch stay.
def removable(inst):
    master = inst.getMaster()
    if master.isSequential() or master.isBlock() or inst.isDoNotTouch():
        return False
    if re.match(r"^(clkbuf|clkload|clknet|cts)", inst.getName()):
        return False
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    if not outputs:
        return False
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if net.getSigType() == "CLOCK" or net.getBTerms():
            return False
        if any(i.isInputSignal() for i in net.getITerms()):
            return False
    return True


removed = []
removed_nets = set()
# Nets go by name here: a destroyed net's object must not be touched again
work = [net.getName() for net in old_nets]
while work:
    net = block.findNet(work.pop())
    if net is None:
        continue
    if net.getBTerms() or any(i.isInputSignal() for i in net.getITerms()):
        continue
    for source in [i for i in net.getITerms() if i.isOutputSignal()]:
        inst = source.getInst()
        if not removable(inst):
            continue
        inputs = [i.getNet().getName() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        outputs = [i.getNet().getName() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
        for name in outputs + inputs:
            if changed_nets.get(name) != "new":
                changed_nets[name] = "changed"
        work += inputs
        work += outputs
    if not net.getITerms() and not net.getBTerms():
        removed_nets.add(net.getName())
        changed_nets[net.getName()] = "removed"
        odb.dbNet_destroy(net)

added_names = {name for name, _, _ in added}
removed_added = [name for name, _ in removed if name in added_names]
if removed_added:
    fail(f"the sweep removed cells that the patch added: {removed_added[:5]}")

header = "# Generated by flow/sqm_top_eco/patch.py (make eco-patch)\n"
with open(os.path.join(out_dir, "cells_added.txt"), "w") as out:
    out.write(header)
    for name, master, group in added:
        out.write(f"{name} {master} {group}\n")
with open(os.path.join(out_dir, "cells_removed.txt"), "w") as out:
    out.write(header)
    for name, master in removed:
        out.write(f"{name} {master}\n")
with open(os.path.join(out_dir, "nets_changed.txt"), "w") as out:
    out.write(header)
    for name, kind in sorted(changed_nets.items()):
        out.write(f"{name} {kind}\n")
with open(os.path.join(out_dir, "rewired.txt"), "w") as out:
    out.write(header)
    for endpoint, pin in rewired:
        out.write(f"{endpoint} {pin}\n")

# The database last, so that it is never older than its lists
odb.write_db(db, os.path.join(out_dir, "patched.odb"))
flops = sum(1 for _, master, _ in added if master.startswith(("SDF", "DFF")))
print(f"ECO patch: {len(endpoints)} endpoints, {len(rewired)} pins rewired, {len(added)} cells added "
      f"({flops} registers), {len(set(reused))} existing gates used again, {len(removed)} removed, "
      f"{len(changed_nets)} nets changed")
