"""Parasitics of the ECO's layout before it is routed: release 1.0's extraction for every net that the
ECO leaves alone, and OpenROAD's placement estimates for the nets that it changes.

layout_parasitics.py RELEASE_SPEF ESTIMATE_SPEF DIRTY_NETS OUT_SPEF

A release net goes when the ECO changes it or no longer has it. A coupling capacitance of a kept net
to a net that goes is kept as a capacitance to ground, since the estimate has no node to couple to.
"""
import re
import sys

UNIT_SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2)) * UNIT_SCALE[match.group(3).upper()]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"C", "R"}:
        sys.exit(f"layout_parasitics: no C_UNIT or R_UNIT in {path}")
    return found


def read_dirty(path):
    names = set()
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(plain(line))
    return names


def estimated_nets(path, dirty):
    """Sections of the estimate for the dirty nets, and every net name that the estimate has"""
    sections = {}
    present = set()
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                name = plain(line.split()[1])
                present.add(name)
                current = [] if name in dirty else None
                if current is not None:
                    sections[name] = current
            if current is not None:
                current.append(line)
            if line.startswith("*END"):
                current = None
    return sections, present


def release_index(path):
    """Name map, the net of every pin and port node, and the nets in order"""
    name_map = {}
    node_net = {}
    nets = []
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                nets.append(net)
                section = None
                continue
            if net is None:
                if re.match(r"\*\d+\s", line):
                    index, name = line.split(None, 1)
                    name_map[index] = plain(name.strip())
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                node_net[line.split()[1]] = net
    return name_map, node_net, nets


def net_of(node, node_net):
    if node in node_net:
        return node_net[node]
    return node.split(":")[0]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: layout_parasitics.py RELEASE_SPEF ESTIMATE_SPEF DIRTY_NETS OUT_SPEF")
    release, estimate, dirty_path, out_path = sys.argv[1:]
    release_units = units(release)
    estimate_units = units(estimate)
    cap_scale = estimate_units["C"] / release_units["C"]
    res_scale = estimate_units["R"] / release_units["R"]

    dirty = read_dirty(dirty_path)
    sections, present = estimated_nets(estimate, dirty)
    missing = sorted(dirty - set(sections))
    if missing:
        sys.exit(f"layout_parasitics: {len(missing)} changed nets have no estimate, first {missing[0]}")
    name_map, node_net, nets = release_index(release)
    dropped = set()
    for net in nets:
        name = name_map.get(net, plain(net))
        if name not in present or name in dirty:
            dropped.add(net)

    grounded = 0
    with open(release) as spef, open(out_path, "w") as out:
        net = None
        keep = True
        section = None
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                keep = net not in dropped
                section = None
            if net is None:
                out.write(line)
                continue
            if not keep:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    first, second = (net_of(node, node_net) in dropped for node in fields[1:3])
                    if first or second:
                        own = fields[2] if first else fields[1]
                        line = f"{fields[0]} {own} {fields[3]}\n"
                        grounded += 1
            out.write(line)

        for name, lines in sections.items():
            section = None
            for line in lines:
                fields = line.split()
                if line.startswith("*D_NET"):
                    line = f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:.6g}\n"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END") or line.startswith("*CONN"):
                    section = None
                elif section == "cap" and len(fields) == 3:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * cap_scale:.6g}\n"
                elif section == "cap":
                    sys.exit(f"layout_parasitics: coupling in the estimate of {name}: {line.strip()}")
                elif section == "res" and len(fields) == 4:
                    line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * res_scale:.6g}\n"
                out.write(line)
    print(f"layout_parasitics: {len(nets) - len(dropped)} release nets kept, {len(dropped)} dropped, "
          f"{len(sections)} estimated, {grounded} couplings to dropped nets grounded")


if __name__ == "__main__":
    main()
