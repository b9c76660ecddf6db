# Scan chains of a netlist, traced from each scan_in port through SI and QN to its scan_out port:
# scan_chains.py PARTITION_NETLIST [TOP_NETLIST] TABLE
import sys

import netlist

PARTITION = "sqm_port"
TOP = "sqm_top"


class ChainError(Exception):
    pass


def buffered_from(module, net, port):
    """Whether net carries the port's signal through buffers alone (the flow buffers scan_mode)"""
    drivers = {}
    for instance in module.instances:
        if netlist.is_buffer(instance.cell) and "Y" in instance.pins and "A" in instance.pins:
            drivers[instance.pins["Y"][0]] = instance.pins["A"][0]
    sources = {}
    for left, right in module.assigns:
        sources[left] = right
    seen = set()
    while net not in seen:
        if net == port:
            return True
        seen.add(net)
        net = drivers.get(net, sources.get(net, net))
    return False


def trace(modules, module, start, partition_chains, loads):
    """Flops, inverters and stages of the chain that starts at a scan_in port bit"""
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)
    outputs = set(module.port_bits("scan_out"))

    flops = 0
    inverters = 0
    stages = []
    seen = set()
    net = start
    while True:
        # Next element through any buffers and inverters on the net
        found = []
        queue = [(net, 0)]
        while queue:
            current, inversion = queue.pop()
            if current in outputs:
                found.append(("port", current, inversion))
            for alias in aliases.get(current, []):
                queue.append((alias, inversion))
            for instance, pin in loads.get(current, []):
                if netlist.is_buffer(instance.cell) and pin == "A":
                    queue.append((instance.pins["Y"][0], inversion))
                elif netlist.is_inverter(instance.cell) and pin == "A":
                    queue.append((instance.pins["Y"][0], inversion + 1))
                elif (netlist.base_cell(instance.cell) or "").startswith("AND2") and pin == "A" \
                        and buffered_from(module, instance.pins.get("B", [None])[0], "scan_mode"):
                    # The top's scan-out gate, which scan_mode opens in shift, through the
                    # buffers that the flow puts on scan_mode
                    queue.append((instance.pins["Y"][0], inversion))
                elif netlist.is_scan_flop(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inversion))
                elif instance.cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), inversion))
        if not found:
            raise ChainError(f"chain from {start} stops at net {net} after {flops} flops")
        if len(found) > 1:
            names = ", ".join(describe(kind, item) for kind, item, _ in found)
            raise ChainError(f"chain from {start} branches at net {net} to {names}")
        kind, item, inversion = found[0]
        inverters += inversion

        if kind == "port":
            return {"end": item, "flops": flops, "inverters": inverters, "stages": stages}

        if kind == "flop":
            if item.name in seen:
                raise ChainError(f"chain from {start} meets {item.name} twice")
            seen.add(item.name)
            flops += 1
            edge = "fall" if netlist.base_cell(item.cell).startswith("SDFL") else "rise"
            stages.append((item.name, edge))
            net = item.pins["QN"][0]
            continue

        # A partition's own chain, then on from its scan_out pin
        instance, pin = item
        index = pin[len("scan_in["):-1]
        inner = partition_chains.get(f"scan_in[{index}]")
        if inner is None:
            raise ChainError(f"chain from {start} enters {instance.name} at {pin}, which has no chain")
        flops += inner["flops"]
        inverters += inner["inverters"]
        stages.extend((f"{instance.name}.{name}", edge) for name, edge in inner["stages"])
        out_pin = inner["end"]
        bits = dict(zip(modules[PARTITION].port_bits(out_pin.split("[")[0]),
                        instance.pins[out_pin.split("[")[0]]))
        net = bits[out_pin]


def describe(kind, item):
    if kind == "port":
        return item
    if kind == "flop":
        return item.name
    return f"{item[0].name}/{item[1]}"


def chains_of(modules, name, partition_chains):
    module = modules[name]
    loads, _ = netlist.connectivity(modules, module)
    table = {}
    for bit in module.port_bits("scan_in"):
        table[bit] = trace(modules, module, bit, partition_chains, loads)
        expected = bit.replace("scan_in", "scan_out")
        if table[bit]["end"] != expected:
            raise ChainError(f"chain from {bit} ends at {table[bit]['end']}, not {expected}")
    return table


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_chains.py PARTITION_NETLIST [TOP_NETLIST] TABLE")
    modules = netlist.read(sys.argv[1])
    if PARTITION not in modules:
        sys.exit(f"scan_chains: no module {PARTITION} in {sys.argv[1]}")
    level = PARTITION
    if len(sys.argv) == 4:
        modules.update(netlist.read(sys.argv[2]))
        level = TOP
        if TOP not in modules:
            sys.exit(f"scan_chains: no module {TOP} in {sys.argv[2]}")

    try:
        partition_chains = chains_of(modules, PARTITION, {})
        chains = partition_chains if level == PARTITION else chains_of(modules, TOP, partition_chains)
    except ChainError as error:
        sys.exit(f"scan_chains: {error}")

    # Table for the testbench: bit, cycles, inversion
    # Every chain stays on one clock tree, so there are no lockup stages and N flops shift in N
    # cycles. A rising-edge flop that feeds a falling-edge one would pass its bit within one
    # cycle, and the simulation would then see the chain one cycle short.
    with open(sys.argv[-1], "w") as table:
        for bit in sorted(chains, key=lambda b: int(b[len("scan_in["):-1])):
            chain = chains[bit]
            index = int(bit[len("scan_in["):-1])
            inverted = (chain["flops"] + chain["inverters"]) % 2
            falling = sum(1 for _, edge in chain["stages"] if edge == "fall")
            table.write(f"{index} {chain['flops']} {inverted}\n")
            print(f"scan_chains: {level} scan_in[{index}] -> {chain['end']}: {chain['flops']} flops "
                  f"({falling} on the falling edge), {chain['inverters']} inverters")


if __name__ == "__main__":
    main()
