"""Structural Verilog netlists at bit level: reading, flattening, tracing and writing."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|"
                   r"([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{},;.:#=])", re.S)
CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a whole net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits
                for bit in (list(digit * 4) if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(digit * 3) if digit in "xz?" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [CONSTANTS[bit] for bit in bits]


def read(paths):
    """Every module of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        stream_tokens = []
        for match in TOKEN.finditer(text):
            escaped, number, word, integer, mark = match.groups()
            if escaped is not None:
                stream_tokens.append(("name", escaped))
            elif number is not None:
                stream_tokens.append(("constant", number))
            elif word is not None:
                stream_tokens.append(("name", word))
            elif integer is not None:
                stream_tokens.append(("integer", integer))
            elif mark is not None:
                stream_tokens.append(("mark", mark))
        _parse(stream_tokens, modules, path)
    return modules


def _parse(stream, modules, path):
    position = 0

    def take(expected=None):
        nonlocal position
        kind, value = stream[position]
        if expected is not None and value != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {value!r}")
        position += 1
        return value

    def peek():
        return stream[position][1] if position < len(stream) else ""

    def expression(module):
        value = peek()
        if value == "{":
            take("{")
            if stream[position][0] == "integer" and stream[position + 1][1] == "{":
                count = int(take())
                take("{")
                inner = []
                while True:
                    inner += expression(module)
                    if peek() == ",":
                        take(",")
                        continue
                    break
                take("}")
                take("}")
                return inner * count
            parts = []
            while True:
                parts += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                break
            take("}")
            return parts
        kind = stream[position][0]
        if kind == "constant":
            return constant_bits(take())
        if kind == "integer":
            return constant_bits(f"32'd{take()}")
        name = take()
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(stream):
        word = take()
        if word != "module":
            raise ValueError(f"{path}: expected a module, found {word!r}")
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                item = take()
                if item != ",":
                    module.port_order.append(item)
            take(")")
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if peek() == "=":
                        take("=")
                        module.assigns.append((module.bits(name), expression(module)))
                    if peek() == ",":
                        take(",")
                        continue
                    break
                take(";")
            elif word == "assign":
                while True:
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    module.assigns.append((left, right))
                    if peek() == ",":
                        take(",")
                        continue
                    break
                take(";")
            else:
                cell = word
                if peek() == "#":
                    take("#")
                    take("(")
                    depth = 1
                    while depth:
                        value = take()
                        depth += {"(": 1, ")": -1}.get(value, 0)
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))


class Flat:
    """A flattened design: instances of leaf cells on nets, each net one bit."""

    def __init__(self, top):
        self.top = top
        self.ports = []
        self.instances = []
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and top-level names win, so that merged nets keep a readable name
        rank = lambda bit: (not bit.startswith("1'b"), "/" in bit, len(bit))
        if rank(second) < rank(first):
            first, second = second, first
        self.parent[second] = first


def flatten(modules, top):
    """Flatten top, expanding every instance whose cell is one of the modules."""
    flat = Flat(top)
    root = modules[top]
    for name in root.port_order:
        flat.ports.append((name, root.directions[name], root.bits(name)))

    def expand(module, prefix):
        local = (lambda bit: bit if bit.startswith("1'b") else prefix + bit) if prefix else (lambda bit: bit)
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                flat.join(local(target), local(source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    for inner, outer in zip(reversed(child.bits(pin)), reversed(bits)):
                        flat.join(f"{path}/{inner}", local(outer))
                expand(child, path + "/")
            else:
                flat.instances.append((cell, path, {pin: [local(bit) for bit in bits] for pin, bits in pins.items()}))

    expand(root, "")
    flat.instances = [(cell, name, {pin: [flat.find(bit) for bit in bits] for pin, bits in pins.items()})
                      for cell, name, pins in flat.instances]
    flat.ports = [(name, direction, [flat.find(bit) for bit in bits]) for name, direction, bits in flat.ports]
    return flat


# cell views
class Library:
    """Pin directions and buffer functions of leaf cells, from Liberty files and module headers."""

    def __init__(self):
        self.directions = {}
        self.buffers = {}
        self.gates = {}

    def add_liberty(self, path):
        with open(path) as stream:
            root = liberty_models.parse(stream.read())
        for library in root.find("library"):
            for cell in library.find("cell"):
                name = cell.names[0]
                pins = {}
                for pin in cell.find("pin"):
                    pins[pin.names[0]] = pin.attributes.get("direction", "input")
                for bus in cell.find("bus"):
                    direction = bus.attributes.get("direction") or next(
                        (pin.attributes.get("direction") for pin in bus.find("pin")), "input")
                    pins[bus.names[0]] = direction
                self.directions[name] = pins
                if "clock_gating_integrated_cell" in cell.attributes:
                    roles = {}
                    for pin in cell.find("pin"):
                        for role in ("clock", "enable", "test", "out"):
                            if pin.attributes.get(f"clock_gate_{role}_pin", "").strip('"') == "true":
                                roles.setdefault(role, []).append(pin.names[0])
                    self.gates[name] = roles
                inputs = [pin for pin, direction in pins.items() if direction == "input"]
                outputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output"]
                if len(inputs) == 1 and len(outputs) == 1:
                    function = outputs[0].attributes.get("function", "").replace(" ", "")
                    if function in (inputs[0], f"({inputs[0]})"):
                        self.buffers[name] = (inputs[0], outputs[0].names[0], False)
                    elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'"):
                        self.buffers[name] = (inputs[0], outputs[0].names[0], True)

    def add_macro_liberty(self, path):
        """Pin directions alone, for a macro's Liberty file that the full reader cannot take."""
        with open(path) as stream:
            text = stream.read()
        name = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
        pattern = r'\b(?:pin|bus)\s*\(\s*"?([A-Za-z_]\w*)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*\w+\s*;\s*)?direction\s*:\s*(\w+)'
        self.directions[name] = {pin: direction for pin, direction in re.findall(pattern, text)}

    def add_module(self, module):
        self.directions[module.name] = {name: module.directions[name] for name in module.port_order}


class Graph:
    """Drivers and loads of every net of a flat design."""

    def __init__(self, flat, library):
        self.flat = flat
        self.library = library
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        for name, direction, bits in flat.ports:
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name))
        for index, (cell, name, pins) in enumerate(flat.instances):
            self.by_name[name] = index
            directions = library.directions.get(cell)
            if directions is None:
                raise KeyError(f"no view of cell {cell} (instance {name})")
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise KeyError(f"cell {cell} has no pin {pin} (instance {name})")
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (index, pin)
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))

    def instance(self, name):
        return self.flat.instances[self.by_name[name]]

    def pin_net(self, name, pin):
        cell, _, pins = self.instance(name)
        return pins[pin][0]


def normal(name):
    """Hierarchy written with '.' by Yosys and with '/' by OpenROAD compares equal."""
    return name.replace(".", "/")


# writing
def legal(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def sdf_safe(name):
    """An instance name that Icarus's SDF reader takes whole."""
    return name.replace(".", "_")


def write(path, module_name, ports, instances):
    """ports: [(name, direction, [bits])]; instances: [(cell, name, {pin: [bits]})]."""
    names = {}

    def net(bit):
        if bit.startswith("1'b"):
            return bit
        if bit not in names:
            names[bit] = f"n{len(names)}"
        return names[bit]

    lines = [f"module {module_name} ({', '.join(name for name, _, _ in ports)});"]
    body = []
    for name, direction, bits in ports:
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        lines.append(f"  {direction} {width}{name};")
        for index, bit in enumerate(reversed(bits)):
            port = f"{name}[{index}]" if len(bits) > 1 else name
            if direction == "input":
                body.append(f"  assign {net(bit)} = {port};")
            else:
                body.append(f"  assign {port} = {net(bit)};")
    for cell, name, pins in instances:
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections.append(f".{pin}({net(bits[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(net(bit) for bit in bits)}}})")
        body.append(f"  {cell} {legal(name)} ({', '.join(connections)});")
    lines += [f"  wire {wire};" for wire in names.values()]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_stub(path, module):
    """A module with the ports of another and nothing inside."""
    lines = [f"module {legal(module.name)} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        span = f"[{module.ranges[name][0]}:{module.ranges[name][1]}] " if name in module.ranges else ""
        lines.append(f"  {module.directions[name]} {span}{name};")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
