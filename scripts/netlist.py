# Gate-level netlist reader

import glob
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

# Cells whose only job is to fill, decouple or tap the rows
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    # List a name's bits, MSB first
    def bits(self, name):
        if name in self.ports:
            msb, lsb = self.ports[name][1]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return [name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                result.extend(self.bits(name))
        return result


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def _constant_bits(text):
    match = re.match(r"(\d+)'[sS]?([bBoOdDhH])(.+)", text)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return (None, None)
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # Read a connection's bits, MSB first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if re.match(r"\d+'", token):
            return _constant_bits(token)
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"expected 'module', found '{token}'")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in KEYWORDS:
                bounds = self.range()
                names = []
                while True:
                    names.append(self.take())
                    if self.take() == ";":
                        break
                for name in names:
                    if token in ("input", "output", "inout"):
                        module.ports[name] = (token, bounds)
                    elif name not in module.ports:
                        module.wires[name] = bounds
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                cell, name = token, self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


# Read pin directions from Liberty
def liberty_pins(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    cells[cell].setdefault(pin, match.group(1))
                    pin = None
    return cells


def kit_liberty(folder, vts=("LVT", "SLVT"), corner="SS"):
    paths = []
    for vt in vts:
        paths.extend(sorted(glob.glob(f"{folder}/asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib")))
    if not paths:
        raise NetlistError(f"no {corner} Liberty in {folder}")
    return paths


# Index drivers and loads of nets
class Connectivity:

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        self.instance_pins = {}
        self.unknown_cells = set()
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                self.unknown_cells.add(instance.cell)
                pins = {}
            for pin, bits in instance.pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    name = pin if width == 1 and pin in pins else f"{pin}[{width - 1 - position}]"
                    if width == 1 and pin not in pins and f"{pin}[0]" not in pins:
                        name = pin
                    net = self.find(bit)
                    self.pin_net[(instance.name, name)] = net
                    direction = pins.get(pin) or pins.get(name)
                    self.instance_pins.setdefault(instance.name, []).append((name, net, direction))
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, name))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance, name))
        self.input_ports = {}
        self.output_ports = {}
        for bit in module.port_bits("input"):
            self.input_ports[self.find(bit)] = bit
        for bit in module.port_bits("output"):
            self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Keep a constant as the root, so that a tied net reads as the constant
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def net_of(self, bit):
        return self.find(bit)

    def outputs_of(self, instance):
        return [(name, net) for name, net, direction in self.instance_pins.get(instance.name, [])
                if direction == "output"]


def is_physical_only(cell):
    return bool(PHYSICAL_ONLY.match(cell))


# Rewrite one pin's connection of one instance, in netlist text
def replace_pin(text, instance, pin, connection):
    if instance.startswith("\\"):
        name = re.escape(instance) + r"\s+"
    else:
        name = r"\b" + re.escape(instance) + r"\s*"
    starts = [match.end() for match in re.finditer(r"\S+\s+" + name + r"\(", text)]
    if len(starts) != 1:
        raise NetlistError(f"instance {instance} found {len(starts)} times")
    end = text.index(";", starts[0])
    pins = list(re.finditer(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", text[starts[0]:end]))
    if len(pins) != 1:
        raise NetlistError(f"pin {pin} of {instance} found {len(pins)} times")
    first, last = starts[0] + pins[0].start(1), starts[0] + pins[0].end(1)
    return text[:first] + connection + text[last:], text[first:last].strip()
