# Flat gate-level Verilog and Liberty pin directions, as read by the ECO scripts
import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attr>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile|sqm_port)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the netlist at {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attr"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        found.append((kind, value))
    return found


def constant_bits(text, width=None):
    if "'" not in text:
        value, size = int(text), width or 32
        return [f"1'b{(value >> i) & 1}" for i in range(size)][::-1]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    size = int(size) if size else 32
    if base == 2:
        bits = digits.rjust(size, "0")[-size:]
        return [f"1'b{b}" for b in bits]
    value = int(digits, base)
    return [f"1'b{(value >> i) & 1}" for i in range(size)][::-1]


class Netlist:
    """One flat module: ports, instances and the bits on their pins, with assigns merged."""

    def __init__(self, path):
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        with open_text(path) as handle:
            self._parse(tokens(handle.read()))
        self._resolve()

    def _parse(self, items):
        index = 0

        def peek():
            return items[index][1] if index < len(items) else None

        def take(expected=None):
            nonlocal index
            kind, value = items[index]
            if expected is not None and value != expected:
                raise ValueError(f"expected {expected!r}, found {value!r}")
            index += 1
            return value

        def expression():
            if peek() == "{":
                take("{")
                bits = []
                while True:
                    bits += expression()
                    if peek() == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            kind, value = items[index]
            take()
            if kind == "const":
                return constant_bits(value)
            if peek() == "[":
                take("[")
                high = int(take())
                low = high
                if peek() == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            return [value]

        take("module")
        self.name = take()
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if width:
                        self.ranges[name] = width
                    if word != "wire":
                        self.ports[name] = word
                        self.port_order.append(name)
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                self.assigns += list(zip(left, right))
            else:
                master, name = word, take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = expression() if peek() != ")" else []
                    take(")")
                    pins[pin] = bits
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[name] = (master, pins)

    def _resolve(self):
        # An assign joins two bits into one net, named after a port bit where there is one
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        port_bits = set(self.port_bits())
        for a, b in self.assigns:
            ra, rb = find(a), find(b)
            if ra == rb:
                continue
            if rb.startswith("1'b") or rb in port_bits and ra not in port_bits:
                parent[ra] = rb
            else:
                parent[rb] = ra
        self.net_of = {bit: find(bit) for bit in parent}

    def net(self, bit):
        return self.net_of.get(bit, bit)

    def port_bits(self, direction=None):
        for name in self.port_order:
            if direction and self.ports[name] != direction:
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                for i in range(high, low + step, step):
                    yield f"{name}[{i}]"
            else:
                yield name


def liberty_pins(paths):
    """Pin directions of every cell: {cell: {pin: direction}}, bus pins bit by bit."""
    cells = {}
    for path in paths:
        cell = None
        bus = None
        bus_type = {}
        pending_type = None
        group = None
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(
                r"\b(cell|pin|bus|type)\s*\(\s*\"?([^\")]+)\"?\s*\)|\b(direction|bus_type|bit_from|bit_to)\s*:\s*\"?(\w+)\"?",
                text):
            if match.group(1) == "type":
                pending_type = match.group(2)
                bus_type[pending_type] = [0, 0]
                group = "type"
            elif match.group(1) == "cell":
                cell = match.group(2).strip()
                cells[cell] = {}
                bus = None
                group = "cell"
            elif match.group(1) == "bus":
                bus = [match.group(2).strip(), None]
                group = "bus"
            elif match.group(1) == "pin":
                name = match.group(2).strip()
                group = ("pin", name)
            elif match.group(3) in ("bit_from", "bit_to") and group == "type":
                bus_type[pending_type][0 if match.group(3) == "bit_from" else 1] = int(match.group(4))
            elif match.group(3) == "bus_type" and group == "bus":
                bus[1] = match.group(4)
            elif match.group(3) == "direction" and cell is not None:
                if isinstance(group, tuple):
                    cells[cell][group[1]] = match.group(4)
                elif group == "bus" and bus[1] in bus_type:
                    first, last = bus_type[bus[1]]
                    for i in range(min(first, last), max(first, last) + 1):
                        cells[cell][f"{bus[0]}[{i}]"] = match.group(4)
    return cells


def pin_bits(pin, bits):
    """Names of a pin's bits: the pin itself, or pin[i] from the highest bit down."""
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def register_key(name):
    """A register's name without the cell type that Yosys appends ($_SDFFE_PP0P_ and the like),
    which follows its reset and enable and so can change with the RTL."""
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)


def liberty_functions(paths):
    """Output functions of every cell as Python expressions on a dict v of input values:
    {cell: {pin: expression}}. Liberty's ! * + ^ become ~ & | ^, and a space between two
    operands is an AND."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\b(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)|\bfunction\s*:\s*\"([^\"]*)\"", text):
            if match.group(1) == "cell":
                cell = match.group(2).strip()
                cells.setdefault(cell, {})
                pin = None
            elif match.group(1) == "pin":
                pin = match.group(2).strip()
            elif cell is not None and pin is not None:
                cells[cell][pin] = python_expression(match.group(3))
    return cells


def python_expression(text):
    found = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()]", text)
    out = []
    previous = None
    for token in found:
        operand = re.match(r"\w", token) is not None
        if (operand or token in "(!") and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            out.append("&")
        if token in ("0", "1"):
            out.append("ZERO" if token == "0" else "ONES")
        elif operand:
            out.append(f"v[{token!r}]")
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(out)
