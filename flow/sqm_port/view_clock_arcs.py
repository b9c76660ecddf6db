"""Rewrite the forwarded clock's arcs in a partition timing view, in place.

OpenSTA's write_timing_model writes the path from each clock pin through the rate mux to
fifo_wclk as two clock-to-output arcs: rising_edge and falling_edge. The falling_edge arc's
cell_rise comes out negative (-619 ps at SS on run P5), and the top takes it as the early
latency of the FIFO write clock: on run T7 the FIFO RAMs' write pins saw their clock 502 ps
before the rx edge, and setup on the write data failed by 152 ps at SS.

The path is combinational and positive-unate: fifo_wclk rises with the clock pin and falls
with it. Each pair is replaced by one combinational arc that takes its rise tables from the
rising_edge arc and its fall tables from the falling_edge arc, as the generator computed them.
Any other shape of the pin's arcs stops the script.

Usage: view_clock_arcs.py VIEW.lib [PIN]
"""
import re
import sys


def groups(text, start, end):
    """Top-level 'timing() { ... }' groups between start and end, as (begin, end) offsets."""
    found = []
    position = start
    pattern = re.compile(r"\n(\s*)timing\(\) \{")
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 0
        index = match.end() - 1
        while index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise SystemExit("view_clock_arcs: unbalanced timing group")
        found.append((match.start() + 1, index + 1))
        position = index + 1


def table(body, name):
    match = re.search(r"(\s*)" + name + r"\(\w+\) \{.*?\n\s*\}", body, re.S)
    if not match:
        raise SystemExit(f"view_clock_arcs: no {name} table")
    return match.group(0).lstrip("\n")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    path = sys.argv[1]
    pin = sys.argv[2] if len(sys.argv) == 3 else "fifo_wclk"
    text = open(path).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"view_clock_arcs: no pin {pin} in {path}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    arcs = {}
    spans = []
    for begin, finish in groups(text, start, end):
        body = text[begin:finish]
        related = re.search(r'related_pin : "(\w+)";', body).group(1)
        kind = re.search(r"timing_type : (\w+);", body).group(1)
        if kind == "combinational":
            continue
        if kind not in ("rising_edge", "falling_edge"):
            raise SystemExit(f"view_clock_arcs: {pin} has a {kind} arc from {related}")
        arcs.setdefault(related, {})[kind] = body
        spans.append((begin, finish))
    if not arcs:
        raise SystemExit(f"view_clock_arcs: {pin} has no clock arcs in {path}")
    replaced = []
    for related, kinds in sorted(arcs.items()):
        if set(kinds) != {"rising_edge", "falling_edge"}:
            raise SystemExit(f"view_clock_arcs: {pin} from {related} has arcs {sorted(kinds)}")
        rising = kinds["rising_edge"]
        falling = kinds["falling_edge"]
        indent = re.match(r"\s*", rising).group(0)
        inner = indent + "  "
        parts = [
            f"{indent}timing() {{",
            f'{inner}related_pin : "{related}";',
            f"{inner}timing_sense : positive_unate;",
            f"{inner}timing_type : combinational;",
            inner + table(rising, "cell_rise").strip(),
            inner + table(rising, "rise_transition").strip(),
            inner + table(falling, "cell_fall").strip(),
            inner + table(falling, "fall_transition").strip(),
            f"{indent}}}",
        ]
        replaced.append("\n".join(parts))
    # The new arcs stand where the first clock arc stood
    pieces = []
    position = start
    for number, (begin, finish) in enumerate(sorted(spans)):
        pieces.append(text[position:begin])
        if number == 0:
            pieces.append("\n".join(replaced))
        position = finish
    pieces.append(text[position:end])
    text = text[:start] + "".join(pieces) + text[end:]
    open(path, "w").write(text)
    print(f"view_clock_arcs: {path}: {pin} from {', '.join(sorted(arcs))} rewritten as combinational arcs")


if __name__ == "__main__":
    main()
