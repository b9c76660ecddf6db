# Functional patch of the routed sqm_top: the changed registers' fan-in cones from the new
# synthesized netlist, copied into a copy of the database (openroad -python)
#
# Environment: PATCH_ODB (start), PATCH_SYNTH (new 1_2_yosys.v), PATCH_ENDPOINTS
# (eco/changed_endpoints.txt), PATCH_LIBS (macro Liberty), PATCH_OUT (folder), PATCH_JOBS,
# PATCH_WORDS (simulation words of 64 bits), PATCH_MATCH=0 to copy cones without looking for
# existing logic of the same function.
import hashlib
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np
import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, liberty_pins, liberty_functions, pin_bits, is_sequential, register_key  # noqa: E402
from compare import COMBINATIONAL_LIBS, SEQUENTIAL_LIBS, cut, cone, write_cut, run_equiv  # noqa: E402


def fail(message):
    print(f"ECO patch FAIL: {message}")
    sys.exit(1)


started = time.time()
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


# Each endpoint's pin in the database, back through a chain of buffers that serve it alone
def chain_head(iterm, passed):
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
        passed.add(net.getName())
        iterm = inst.findITerm("A")


def port_head(bterm, passed):
    net = bterm.getNet()
    sources = [i for i in net.getITerms() if i.isOutputSignal()]
    sinks = [i for i in net.getITerms() if i.isInputSignal()]
    if len(sources) == 1 and not sinks and is_buffer(sources[0].getInst()):
        passed.add(net.getName())
        return chain_head(sources[0].getInst().findITerm("A"), passed)
    return bterm


# Endpoints: the new netlist's net for each, and the database pins that take it
targets = []
chain_nets = set()
for endpoint in endpoints:
    group = group_of(endpoint)
    if "/" in endpoint:
        name, pin = endpoint.rsplit("/", 1)
        synth_name = synth_by_key.get(name)
        if synth_name is None:
            fail(f"endpoint {endpoint} is not in the new netlist")
        master, connections = synth.instances[synth_name]
        bits = dict(sum(([(b, v) for b, v in zip(pin_bits(p, c), c)] for p, c in connections.items()), []))
        inst = new_registers.get(name) or db_sequential.get(name)
        if inst is None:
            fail(f"endpoint {endpoint} has no instance in the database")
        pins_here = [inst.findITerm(pin)]
        # Clock gate copies take the same enable
        if master.startswith("ICG"):
            for other in block.getInsts():
                if re.match(re.escape(inst.getName()) + r"_copy\d+$", other.getName()):
                    pins_here.append(other.findITerm(pin))
        heads = [chain_head(target, chain_nets) for target in pins_here]
        targets.append((endpoint, group, synth.net(bits[pin]), heads))
    else:
        bterm = block.findBTerm(endpoint)
        if bterm is None:
            fail(f"endpoint {endpoint} is not a port of the database")
        targets.append((endpoint, group, synth.net(endpoint), [port_head(bterm, chain_nets)]))


# Random simulation of both netlists, with the same values on registers, macros and ports. Each
# net also carries 512 bits in which every leaf of its cone has set three, so that two nets of
# the same values are matched only when their cones end on the same leaves.
WORDS = int(os.environ.get("PATCH_WORDS", "32"))
ONES = np.full(WORDS, np.iinfo(np.uint64).max, dtype=np.uint64)
ZERO = np.zeros(WORDS, dtype=np.uint64)
NO_LEAVES = np.zeros(8, dtype=np.uint64)
functions = liberty_functions(COMBINATIONAL_LIBS)
evaluators = {}


def evaluator(master):
    if master not in evaluators:
        evaluators[master] = {pin: eval("lambda v: " + text, {"ONES": ONES, "ZERO": ZERO})
                              for pin, text in functions.get(master, {}).items()}
    return evaluators[master]


def leaf_value(key):
    return np.frombuffer(hashlib.shake_256(key.encode()).digest(8 * WORDS), dtype=np.uint64)


def leaf_bits(key):
    digest = hashlib.blake2b(key.encode(), digest_size=6).digest()
    bits = np.zeros(8, dtype=np.uint64)
    for i in range(3):
        index = int.from_bytes(digest[2 * i:2 * i + 2], "little") % 512
        bits[index // 64] |= np.uint64(1) << np.uint64(index % 64)
    return bits


class Simulation:
    def __init__(self):
        self.values = {}
        self.leaves = {}
        self.level = {}
        self.leaf_of = {}

    def leaf(self, net, key):
        self.values[net] = leaf_value(key)
        self.leaves[net] = leaf_bits(key)
        self.level[net] = 0
        self.leaf_of[key] = net

    def constant(self, net, high):
        self.values[net] = ONES if high else ZERO
        self.leaves[net] = NO_LEAVES
        self.level[net] = 0

    def run(self, gates):
        """gates: (name, master, [(pin, net)] inputs, [(pin, net)] outputs), in any order."""
        driven = {net for gate in gates for _, net in gate[3]}
        for gate in gates:
            for _, net in gate[2]:
                if net not in self.values and net not in driven:
                    self.leaf(net, f"open:{net}")
        readers = defaultdict(list)
        count = []
        ready = []
        for index, (_, _, inputs, _) in enumerate(gates):
            pending = {net for _, net in inputs if net not in self.values}
            count.append(len(pending))
            for net in pending:
                readers[net].append(index)
            if not pending:
                ready.append(index)
        while ready:
            name, master, inputs, outputs = gates[ready.pop()]
            values = {pin: self.values[net] for pin, net in inputs}
            leaves = NO_LEAVES
            for _, net in inputs:
                leaves = leaves | self.leaves[net]
            level = 1 + max((self.level[net] for _, net in inputs), default=0)
            table = evaluator(master)
            for pin, net in outputs:
                if pin in table:
                    self.values[net] = table[pin](values)
                    self.leaves[net] = leaves
                else:
                    self.values[net] = leaf_value(f"opaque:{name}/{pin}")
                    self.leaves[net] = leaves | leaf_bits(f"opaque:{name}/{pin}")
                self.level[net] = level
                for reader in readers.get(net, []):
                    count[reader] -= 1
                    if count[reader] == 0:
                        ready.append(reader)
        return sum(1 for c in count if c > 0)

    def key(self, net, inverted=False):
        values = self.values[net]
        return (~values if inverted else values).tobytes() + self.leaves[net].tobytes()


# The database side: registers, macros and ports are leaves, tie cells constants
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|clknet|cts|clk_)")
db_sim = Simulation()
db_gates = []
tie_nets = {}
reusable = set()


def reusable_net(inst, iterm):
    net = iterm.getNet()
    if inst.isDoNotTouch() or CLOCK_CELL.match(inst.getName()) or inst.getMaster().getName().startswith(("CKINV", "ICG")):
        return False
    if net.getSigType() != "SIGNAL" or net.getBTerms() or net.isSpecial() or net.isDoNotTouch():
        return False
    if net.getName() in changed_nets or net.getName() in chain_nets:
        return False
    for load in net.getITerms():
        if load.isInputSignal() and (load.getMTerm().getSigType() == "CLOCK" or load.getMTerm().getName() in ("CLK", "SI", "SE")):
            return False
    return True


for inst in block.getInsts():
    master = inst.getMaster()
    outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
    if not outputs:
        continue
    if master.isSequential() or is_sequential(master.getName()) or master.isBlock():
        key = register_key(inst.getName().replace("\\", ""))
        for iterm in outputs:
            db_sim.leaf(iterm.getNet().getName(), f"{key}/{iterm.getMTerm().getName()}")
        continue
    if master.getName().startswith("TIE"):
        for iterm in outputs:
            tie_nets[iterm.getNet().getName()] = master.getName().startswith("TIEHI")
            db_sim.constant(iterm.getNet().getName(), tie_nets[iterm.getNet().getName()])
        continue
    inputs = [(i.getMTerm().getName(), i.getNet().getName() if i.getNet() is not None else f"float:{inst.getName()}/{i.getMTerm().getName()}")
              for i in inst.getITerms() if i.isInputSignal()]
    db_gates.append((inst.getName(), master.getName(), inputs, [(i.getMTerm().getName(), i.getNet().getName()) for i in outputs]))
    for iterm in outputs:
        if reusable_net(inst, iterm):
            reusable.add(iterm.getNet().getName())
for bterm in block.getBTerms():
    if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
        db_sim.leaf(bterm.getNet().getName(), bterm.getName())
unresolved = db_sim.run(db_gates)
if unresolved:
    fail(f"{unresolved} gates of the database are in a combinational loop")

# The new netlist's side, with its registers under their names in the database
synth_sim = Simulation()
synth_gates = []
synth_sim.constant("1'b0", False)
synth_sim.constant("1'b1", True)
for bit in synth.port_bits("input"):
    synth_sim.leaf(synth.net(bit), bit)
for name, (master, connections) in synth.instances.items():
    inputs = []
    outputs = []
    for pin, bits in connections.items():
        for bit_name, bit in zip(pin_bits(pin, bits), bits):
            if pins[master].get(bit_name) == "output":
                outputs.append((bit_name, synth.net(bit)))
            else:
                inputs.append((bit_name, synth.net(bit)))
    if is_sequential(master):
        for bit_name, net in outputs:
            synth_sim.leaf(net, f"{db_key(name)}/{bit_name}")
    else:
        synth_gates.append((name, master, inputs, outputs))
unresolved = synth_sim.run(synth_gates)
if unresolved:
    fail(f"{unresolved} gates of the new netlist are in a combinational loop")
print(f"ECO patch: simulated {len(db_gates)} gates of the database and {len(synth_gates)} of the new netlist, "
      f"{64 * WORDS} patterns ({time.time() - started:.0f} s)")

# Existing nets by function, both polarities, nearest to the leaves first
by_function = defaultdict(list)
for net in reusable:
    level = db_sim.level[net]
    by_function[db_sim.key(net)].append((level, 0, net))
    by_function[db_sim.key(net, True)].append((level + 1, 1, net))
for entries in by_function.values():
    entries.sort()
    del entries[1:]


# Which nets of the new netlist come from existing logic. A net whose values and leaves equal an
# existing net's is taken from it (through a new inverter for the complement), and its cone is
# not copied. The simulation only proposes such a match, and Yosys proves each one before use.
def plan(net, decision, rejected):
    if net in decision or net.startswith("1'b"):
        return
    if net not in driver:
        fail(f"net {net} of the new netlist has no driver")
    name, _ = driver[net]
    if name == "port" or is_sequential(synth.instances[name][0]):
        decision[net] = ("leaf",)
        return
    master, connections = synth.instances[name]
    if re.match(r"^(BUF|HB)", master):
        decision[net] = ("buffer",)
        plan(synth.net(connections["A"][0]), decision, rejected)
        return
    candidates = by_function.get(synth_sim.key(net), []) if matching and net not in rejected else []
    if candidates:
        _, inverted, existing_net = candidates[0]
        decision[net] = ("match", existing_net, inverted)
        return
    decision[net] = ("copy",)
    for gate_pin, bits in connections.items():
        for bit_name, bit in zip(pin_bits(gate_pin, bits), bits):
            if pins[master].get(bit_name) != "output":
                plan(synth.net(bit), decision, rejected)


synth_cut, synth_inputs, _, _ = cut(synth, pins, set())
synth_inputs = {(f"{aliases.get(k.rpartition('/')[0], k.rpartition('/')[0])}/{k.rpartition('/')[2]}" if "/" in k else k): n
                for k, n in synth_inputs.items()}
db_names = {}


def db_id(net):
    if net in tie_nets:
        return "1'b1" if tie_nets[net] else "1'b0"
    if net not in db_names:
        db_names[net] = f"d{len(db_names)}"
    return db_names[net]


db_cut = [(name, master, {pin: [db_id(net)] for pin, net in inputs + outputs}) for name, master, inputs, outputs in db_gates]
db_inputs = {key: db_id(net) for key, net in db_sim.leaf_of.items() if not key.startswith(("open:", "float:"))}


def prove(pairs, folder):
    """The pairs (new net, existing net, inverted) that Yosys could not prove equal."""
    jobs = int(os.environ.get("PATCH_JOBS", "4"))
    size = (len(pairs) + jobs - 1) // jobs
    parts = []
    for index in range(jobs):
        chunk = range(index * size, min(len(pairs), (index + 1) * size))
        if not chunk:
            continue
        part = os.path.join(folder, f"part{index}")
        os.makedirs(part, exist_ok=True)
        gold_outputs = {f"m{i}": pairs[i][0] for i in chunk}
        gate_outputs = {f"m{i}": (f"inverse{i}" if pairs[i][2] else db_id(pairs[i][1])) for i in chunk}
        gold = cone(synth_cut, list(gold_outputs.values()), pins)
        gate = cone(db_cut, [db_id(pairs[i][1]) for i in chunk], pins)
        gate += [(f"inverse{i}", "INVx1_ASAP7_75t_R", {"A": [db_id(pairs[i][1])], "Y": [f"inverse{i}"]})
                 for i in chunk if pairs[i][2]]
        sides = []
        for gates, side_inputs in ((gold, synth_inputs), (gate, db_inputs)):
            used = {net for _, _, connections in gates for bits in connections.values() for net in bits}
            sides.append({key: net for key, net in side_inputs.items() if net in used})
        all_inputs = sorted(set(sides[0]) | set(sides[1]))
        write_cut(os.path.join(part, "ref.v"), "gold", gold, sides[0], gold_outputs, set(), all_inputs, gold_outputs)
        write_cut(os.path.join(part, "impl.v"), "gate", gate, sides[1], gate_outputs, set(), all_inputs, gate_outputs)
        parts.append((part, len(chunk)))
    _, unproven = run_equiv(parts, "ECO patch")
    return {pairs[int(name[1:])] for name in unproven}


# Plan, prove, and plan again until every match is proved. A net whose match failed is copied
# in the next round: its other candidates have the same values, so they are as likely wrong
# (typically a changed register's next state that differs from the old one in rare cases).
matching = os.environ.get("PATCH_MATCH", "1") != "0"
rejected = set()
proven = set()
for round_number in range(1, 13):
    decision = {}
    for _, _, net, _ in targets:
        plan(net, decision, rejected)
    pairs = sorted({(net, d[1], d[2]) for net, d in decision.items() if d[0] == "match"} - proven)
    if not pairs:
        break
    failed = prove(pairs, os.path.join(out_dir, "proof", f"round{round_number}"))
    proven |= set(pairs) - failed
    rejected |= {net for net, _, _ in failed}
    print(f"ECO patch: round {round_number}, {len(pairs)} matches to prove, {len(failed)} failed "
          f"({time.time() - started:.0f} s)")
    if not failed:
        break
else:
    fail("matches still unproven after 12 rounds")


# The database net for a net of the new netlist: leaves map to existing nets, matched nets to
# their existing net, other gates are copied unless the database has the same gate on the same
# nets. Gates are compared by function (the master without drive and flavour) and by their input
# nets seen through buffers.
mapped = {}
copied = {}
reused = []
used_by_function = set()
inverters = {}
buffers = {}
buffer_choice = {}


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




def drive(master):
    match = re.search(r"x(p)?(\d+)(p(\d+))?(f|DC)?_ASAP7", master)
    if not match:
        return 1.0
    if match.group(1):
        return float("0." + match.group(2))
    return float(match.group(2) + ("." + match.group(4) if match.group(4) else ""))


# An existing net takes its new loads through a buffer of their own where its driver is a flop
# or already carries many loads, so that release 1.0's timed paths keep their slew
FLOP_LOADS = 4
GATE_LOADS = 8


def needs_buffer(net):
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().isBlock():
        return False
    master = drivers[0].getInst().getMaster().getName()
    loads = sum(1 for i in net.getITerms() if i.isInputSignal())
    if is_sequential(master):
        return loads >= FLOP_LOADS
    return loads >= GATE_LOADS or drive(master) < 1 and loads >= GATE_LOADS // 2


def feed(net, group):
    name = net.getName()
    if changed_nets.get(name) == "new" or name in tie_nets:
        return net
    if name not in buffer_choice:
        buffer_choice[name] = needs_buffer(net)
    if not buffer_choice[name]:
        return net
    if (name, group) not in buffers:
        inst = new_inst("BUFx2_ASAP7_75t_R", group)
        buffers[(name, group)] = new_net()
        inst.findITerm("Y").connect(buffers[(name, group)])
        connect(inst.findITerm("A"), net)
    return buffers[(name, group)]


def realize(net, group):
    if net.startswith("1'b"):
        return tie(group, net == "1'b0")
    if net in mapped:
        return mapped[net]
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
        mapped[net] = realize(synth.net(connections["A"][0]), group)
        return mapped[net]

    # Existing logic of the same function
    if decision.get(net, ("copy",))[0] == "match":
        _, existing_net, inverted = decision[net]
        used_by_function.add(existing_net)
        source = block.findNet(existing_net)
        if not inverted:
            mapped[net] = source
            return mapped[net]
        if (existing_net, group) not in inverters:
            inst = new_inst("INVx1_ASAP7_75t_R", group)
            inverters[(existing_net, group)] = new_net()
            inst.findITerm("Y").connect(inverters[(existing_net, group)])
            connect(inst.findITerm("A"), feed(source, group))
        mapped[net] = inverters[(existing_net, group)]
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
                    inputs.append((bit_name, realize(synth.net(bit), group)))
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
                connect(inst.findITerm(bit_name), feed(source, group))
    return mapped[net]


# Rewiring: each endpoint's head pin moves to its new source
old_nets = []
rewired = []
sys.setrecursionlimit(100000)
for endpoint, group, net, heads in targets:
    source = realize(net, group)
    for head in heads:
        if head.getNet() is not None and head.getNet().getName() == source.getName():
            continue
        if isinstance(head, odb.dbBTerm):
            old_nets.append(head.getNet())
            head.disconnect()
            head.connect(feed(source, group))
            rewired.append((endpoint, endpoint))
            continue
        if head.getNet() is not None:
            old_nets.append(head.getNet())
            changed_nets[head.getNet().getName()] = "changed"
            head.disconnect()
        connect(head, feed(source, group))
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
      f"({flops} registers, {len(inverters)} inverters and {len(buffers)} buffers on existing nets), "
      f"{len(set(reused))} existing gates used again, {len(used_by_function)} existing nets used by function, "
      f"{len(removed)} removed, {len(changed_nets)} nets changed ({time.time() - started:.0f} s)")
