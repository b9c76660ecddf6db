# Reader for the flat structural Verilog that OpenROAD writes, and the cell facts both netlist
# simulations need
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")

# Output pins of the ASAP7 cells; every other pin is an input
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Macro outputs, by the macros' pin names
MACRO_OUTPUTS = {"rd_out", "rdata_out"}

FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(?:SL|L|R)\b")


def base_cell(cell):
    match = FLAVOUR.fullmatch(cell)
    return match.group(1) if match else None


def is_sequential(cell):
    base = base_cell(cell) or ""
    return re.match(r"(DFF|SDF|DHL|DLL|ICG)", base) is not None


def is_scan_flop(cell):
    return (base_cell(cell) or "").startswith(("SDFH", "SDFL"))


def is_buffer(cell):
    return (base_cell(cell) or "").startswith(("BUF", "HB"))


def is_inverter(cell):
    return (base_cell(cell) or "").startswith(("INV", "CKINV"))


def bit_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        high, low = self.width.get(port, (None, None))
        if high is None:
            return [port]
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0
    count = len(words)

    # One net reference: name, name[i], a constant, or a concatenation, as a list of bits
    def reference(module, start):
        word = words[start]
        if word == "{":
            bits = []
            index = start + 1
            while words[index] != "}":
                if words[index] == ",":
                    index += 1
                    continue
                part, index = reference(module, index)
                bits.extend(part)
            return bits, index + 1
        if "'" in word:
            size, value = word.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{d}" for d in digits.rjust(int(size), "0")[-int(size):]], start + 1
            number = int(digits, {"h": 16, "H": 16, "d": 10, "D": 10, "o": 8, "O": 8}[value[0]])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))], start + 1
        name = bit_name(word)
        if start + 1 < count and words[start + 1] == "[":
            index = int(words[start + 2])
            if words[start + 3] == ":":
                low = int(words[start + 4])
                step = -1 if index >= low else 1
                return [f"{name}[{i}]" for i in range(index, low + step, step)], start + 6
            return [f"{name}[{index}]"], start + 4
        if name in module.width:
            return module.port_bits(name), start + 1
        if name in module.wires:
            high, low = module.wires[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], start + 1
        return [name], start + 1

    module = None
    while position < count:
        word = words[position]
        if module is None:
            if word == "module":
                module = Module(bit_name(words[position + 1]))
                position += 2
                while words[position] != ";":
                    if words[position] not in "(),":
                        module.ports.append(bit_name(words[position]))
                    position += 1
            position += 1
            continue
        if word == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            position += 1
            span = (None, None)
            if words[position] == "[":
                span = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = bit_name(words[position])
                    if word == "wire":
                        if span[0] is not None:
                            module.wires[name] = span
                    else:
                        module.direction[name] = word
                        if span[0] is not None:
                            module.width[name] = span
                position += 1
            position += 1
            continue
        if word == "assign":
            left, position = reference(module, position + 1)
            right, position = reference(module, position + 1)
            module.assigns.extend(zip(left, right))
            position += 1
            continue

        # Instance: CELL NAME ( .PIN(ref), ... );
        cell = bit_name(word)
        name = bit_name(words[position + 1])
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            pin = bit_name(words[position + 1])
            position += 3
            if words[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = reference(module, position)
            position += 1
        module.instances.append(Instance(cell, name, pins))
        position += 2
    return modules


def pin_bits(modules, instance):
    """(pin bit, net, is output) for every connected pin bit of an instance"""
    child = modules.get(instance.cell)
    for pin, nets in instance.pins.items():
        if child is not None:
            bits = child.port_bits(pin)
            output = child.direction.get(pin) == "output"
        else:
            bits = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(nets)))]
            output = pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS
        for bit, net in zip(bits, nets):
            yield bit, net, output


def connectivity(modules, module):
    """Loads and drivers of every net: net -> [(instance, pin bit)]"""
    loads = {}
    drivers = {}
    for instance in module.instances:
        for bit, net, output in pin_bits(modules, instance):
            table = drivers if output else loads
            table.setdefault(net, []).append((instance, bit))
    return loads, drivers


def driver_through_buffers(modules, module, net):
    """The cell pin that drives a net through any buffers and inverters, and the inversions"""
    _, drivers = connectivity(modules, module)
    inversions = 0
    for _ in range(64):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, None, inversions
        instance, pin = found[0]
        if is_buffer(instance.cell) or is_inverter(instance.cell):
            inversions += is_inverter(instance.cell)
            net = instance.pins["A"][0]
            continue
        return instance, pin, inversions
    return None, None, inversions


def loads_through_buffers(loads, net):
    """Cell pins that a net reaches through any buffers and inverters"""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads.get(current, []):
            if (is_buffer(instance.cell) or is_inverter(instance.cell)) and pin == "A":
                # A repair buffer can be left with its output unconnected
                if "Y" in instance.pins:
                    queue.append(instance.pins["Y"][0])
            else:
                found.append((instance, pin))
    return found


def statement_span(text, cell, name):
    """Start and end of one instance statement in the netlist text"""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        label = re.escape(name) + r"\s*\("
    else:
        label = re.escape("\\" + name) + r"\s"
    match = re.search(r"^\s*" + re.escape(cell) + r"\s+" + label, text, re.M)
    if match is None:
        raise ValueError(f"no instance {name} of {cell}")
    return match.start(), text.index(";", match.end()) + 1
