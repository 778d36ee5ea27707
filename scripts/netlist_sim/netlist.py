"""Structural Verilog reader and bit-level netlist graph for the netlist checks."""

import hashlib
import os
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def blank_comments(text):
    # Comments become spaces of the same length, so token offsets stay true to the file.
    return COMMENTS.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(blank_comments(text)):
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group(0)!r}")
        value = match.group(0)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append(Token(kind, value, match.start(), match.end()))
    return tokens


def constant_bits(text):
    text = text.replace("_", "").replace(" ", "")
    size_text, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].lower()
    width = int(size_text) if size_text else None
    per_digit = {"b": 1, "o": 3, "h": 4}
    bits = []
    if base == "d":
        if any(digit in "xz?" for digit in digits):
            bits = ["x"] * (width or 32)
        else:
            bits = list(bin(int(digits))[2:])
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * per_digit[base])
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit[base]}b"))
    if width is None:
        width = max(len(bits), 32)
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return ["const" + bit for bit in bits[-width:]]


class Connection:
    __slots__ = ("pin", "bits", "start", "end")

    def __init__(self, pin, bits, start, end):
        self.pin = pin
        self.bits = bits
        self.start = start
        self.end = end


class Instance:
    __slots__ = ("cell", "name", "connections", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.connections = []
        self.start = start
        self.end = start


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits_of(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits_of(name)


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            offset = self.tokens[self.position].start
        else:
            offset = len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, text=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if text is not None and token.text != text:
            self.fail(f"expected {text!r}, found {token.text!r}")
        self.position += 1
        return token

    def take_name(self):
        token = self.take()
        if token.kind != "name":
            self.fail(f"expected a name, found {token.text!r}")
        return token.text

    def number(self):
        token = self.take()
        if token.kind != "number":
            self.fail(f"expected a number, found {token.text!r}")
        return int(token.text)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token.text == "module":
                module = self.module()
                modules[module.name] = module
            elif token.text == "primitive":
                while self.take().text != "endprimitive":
                    pass
            else:
                self.fail(f"unexpected {token.text!r} outside a module")
        return modules

    def range(self):
        if self.peek().text != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take_name(), self.path)
        if self.peek().text == "(":
            self.take("(")
            while self.peek().text != ")":
                token = self.take()
                if token.text in ("input", "output", "inout"):
                    self.fail("port declarations in the module header are not supported")
                if token.kind == "name":
                    module.port_order.append(token.text)
                elif token.text != ",":
                    self.fail(f"unexpected {token.text!r} in the port list")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail(f"module {module.name} has no endmodule")
            word = token.text
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word)
            elif word in ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                self.assign(module)
            elif word in ("specify", "always", "always_latch", "always_ff", "always_comb", "initial",
                          "integer", "function", "task", "generate", "parameter", "localparam"):
                self.fail(f"behavioural code ({word}) in a structural netlist")
            elif token.kind == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected {word!r}")

    def declaration(self, module, direction):
        while self.peek().text in ("wire", "reg", "logic", "signed"):
            self.take()
        declared = self.range()
        while True:
            name = self.take_name()
            if direction is not None:
                module.directions[name] = direction
            if declared is not None or name not in module.ranges:
                module.ranges[name] = declared
            if self.peek().text == "=":
                self.fail("net declaration with an assignment")
            if self.peek().text != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token.text == "{":
            self.take("{")
            if self.peek().kind == "number" and self.peek(1).text == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        if token.kind == "based":
            self.take()
            return constant_bits(token.text)
        if token.kind == "number":
            self.take()
            return constant_bits(f"32'd{token.text}")
        name = self.take_name()
        if self.peek() is not None and self.peek().text == "[":
            self.take("[")
            high = self.number()
            if self.peek().text == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    def expression_list(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            if self.peek().text != ",":
                return bits
            self.take(",")

    def assign(self, module):
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            if len(lhs) != len(rhs):
                if len(rhs) > len(lhs):
                    rhs = rhs[-len(lhs):]
                else:
                    rhs = ["const0"] * (len(lhs) - len(rhs)) + rhs
            module.assigns.append((lhs, rhs))
            if self.peek().text == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take_name()
        if self.peek().text == "#":
            self.fail(f"parameterised instance of {cell}")
        start = self.peek().start
        instance = Instance(cell, self.take_name(), start)
        self.take("(")
        index = 0
        while self.peek().text != ")":
            if self.peek().text == ".":
                self.take(".")
                pin = self.take_name()
                self.take("(")
                if self.peek().text == ")":
                    token = self.take(")")
                    instance.connections.append(Connection(pin, None, token.start, token.start))
                    if self.peek().text == ",":
                        self.take(",")
                    continue
                first = self.peek().start
                bits = self.expression(module)
                last = self.tokens[self.position - 1].end
                self.take(")")
                instance.connections.append(Connection(pin, bits, first, last))
            else:
                first = self.peek().start
                bits = self.expression(module)
                last = self.tokens[self.position - 1].end
                instance.connections.append(Connection(index, bits, first, last))
            index += 1
            if self.peek().text == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";").end
        module.instances.append(instance)


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"{path} sha256 {digest.hexdigest()[:16]}, {os.path.getsize(path)} bytes"


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).parse().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in {modules[name].path} and in {path}")
            modules[name] = module
    return modules


# cell headers

HEADER = re.compile(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", re.DOTALL)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []

    def output_pins(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = blank_comments(handle.read())
        for match in HEADER.finditer(text):
            cell = Cell(match.group(1))
            cell.order = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
            for declaration in PORT_DECLARATION.finditer(match.group(3)):
                direction = declaration.group(1)
                width = None
                if declaration.group(2):
                    width = (int(declaration.group(3)), int(declaration.group(4)))
                for pin in declaration.group(5).split(","):
                    cell.pins[pin.strip()] = (direction, width)
            cells[cell.name] = cell
    return cells


# flattening

class Leaf:
    __slots__ = ("path", "cell", "pins", "module", "instance")

    def __init__(self, path, cell, module, instance):
        self.path = path
        self.cell = cell
        self.pins = {}
        self.module = module
        self.instance = instance


class Design:
    """The design flattened to leaf cells, with every net bit resolved to one id."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = []
        self.names = []
        self.leaves = []
        self.ports = {}
        self.constants = {}
        top_binding = {}
        for port in self.top.port_order:
            direction = self.top.directions.get(port)
            if direction is None:
                raise NetlistError(f"port {port} of {top} has no direction")
            for bit in self.top.port_bits(port):
                net = self.new_net(bit)
                top_binding[bit] = net
                self.ports[bit] = (direction, net)
        self.elaborate(self.top, "", top_binding)
        self.resolve()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        if isinstance(net, str):
            return net
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        if isinstance(first, str) and isinstance(second, str):
            return
        if isinstance(first, str):
            first, second = second, first
        if isinstance(second, str):
            self.constants[self.find(first)] = second
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep the top level's name where there is one, as it is the shorter.
            if first < second:
                self.parent[second] = first
            else:
                self.parent[first] = second

    def elaborate(self, module, prefix, binding):
        local = dict(binding)

        def net_of(bit):
            if bit.startswith("const"):
                return bit
            net = local.get(bit)
            if net is None:
                net = self.new_net(prefix + bit)
                local[bit] = net
            return net

        for name in module.ranges:
            for bit in module.bits_of(name):
                net_of(bit)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(net_of(left), net_of(right))
        for instance in module.instances:
            path = prefix + instance.name
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_binding = {}
                for connection in instance.connections:
                    pin = connection.pin
                    if isinstance(pin, int):
                        if pin >= len(child.port_order):
                            raise NetlistError(f"{path}: too many connections for {child.name}")
                        pin = child.port_order[pin]
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {child.name} has no port {pin}")
                    if connection.bits is None:
                        continue
                    port_bits = child.port_bits(pin)
                    bits = connection.bits
                    if len(bits) < len(port_bits):
                        bits = ["const0"] * (len(port_bits) - len(bits)) + bits
                    bits = bits[-len(port_bits):]
                    for port_bit, bit in zip(port_bits, bits):
                        outer = net_of(bit)
                        if isinstance(outer, str):
                            inner = self.new_net(path + "/" + port_bit)
                            self.constants[inner] = outer
                            outer = inner
                        child_binding[port_bit] = outer
                self.elaborate(child, path + "/", child_binding)
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"{path}: no model for cell {instance.cell}")
            leaf = Leaf(path, cell, module, instance)
            for connection in instance.connections:
                pin = connection.pin
                if isinstance(pin, int):
                    if pin >= len(cell.order):
                        raise NetlistError(f"{path}: too many connections for {cell.name}")
                    pin = cell.order[pin]
                if pin not in cell.pins:
                    raise NetlistError(f"{path}: cell {cell.name} has no pin {pin}")
                if connection.bits is None:
                    continue
                width = cell.pins[pin][1]
                if width is None:
                    if len(connection.bits) != 1:
                        raise NetlistError(f"{path}: {len(connection.bits)} bits on the scalar pin {pin}")
                    leaf.pins[pin] = net_of(connection.bits[0])
                else:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                    bits = connection.bits[-len(names):]
                    for name, bit in zip(names[-len(bits):], bits):
                        leaf.pins[name] = net_of(bit)
            self.leaves.append(leaf)

    def resolve(self):
        constants = {}
        for net, value in self.constants.items():
            constants[self.find(net)] = value
        self.constants = constants
        self.drivers = {}
        self.loads = {}
        conflicts = []
        for leaf in self.leaves:
            for pin, net in list(leaf.pins.items()):
                net = self.find(net)
                if not isinstance(net, str) and net in self.constants:
                    net = self.constants[net]
                leaf.pins[pin] = net
                if isinstance(net, str):
                    continue
                direction = leaf.cell.pins[pin.split("[")[0]][0]
                if direction == "output":
                    if net in self.drivers:
                        conflicts.append(f"{self.name(net)} ({self.describe(self.drivers[net])} and {leaf.path}/{pin})")
                        continue
                    self.drivers[net] = (leaf, pin)
                else:
                    self.loads.setdefault(net, []).append((leaf, pin))
        for bit, (direction, net) in list(self.ports.items()):
            net = self.find(net)
            self.ports[bit] = (direction, net)
            if direction == "input":
                if net in self.drivers:
                    conflicts.append(f"{bit} (input port and {self.describe(self.drivers[net])})")
                self.drivers[net] = ("port", bit)
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        if conflicts:
            raise NetlistError(f"{len(conflicts)} nets have two drivers, first {', '.join(conflicts[:3])}")

    def name(self, net):
        if isinstance(net, str):
            return net
        return self.names[self.find(net)]

    def describe(self, end):
        leaf, pin = end
        if leaf == "port":
            return f"port {pin}"
        return f"{leaf.path}/{pin}"

    def port_net(self, bit):
        if bit not in self.ports:
            raise NetlistError(f"{self.top.name} has no port bit {bit}")
        return self.ports[bit][1]


def cell_kind(name):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)
    if re.match(r"^SDF[HL]x\d", base):
        return "scan_flop"
    if re.match(r"^DFF", base):
        return "flop"
    if re.match(r"^D[HL]Lx\d", base):
        return "latch"
    if re.match(r"^ICG", base):
        return "clock_gate"
    if re.match(r"^(BUFx|HB\dx)", base):
        return "buffer"
    if re.match(r"^(INVx|CKINV)", base):
        return "inverter"
    return "other"


# edits for derived test netlists

def connection_of(leaf, pin):
    for connection in leaf.instance.connections:
        if connection.pin == pin:
            return connection
    raise NetlistError(f"{leaf.path} has no connection on {pin}")


def edit_netlist(path, edits, out_path):
    """Writes a copy of a netlist file with the text of some connections replaced, given as (connection, new text)."""
    with open(path) as handle:
        text = handle.read()
    for connection, replacement in sorted(edits, key=lambda edit: edit[0].start, reverse=True):
        text = text[:connection.start] + replacement + text[connection.end:]
    with open(out_path, "w") as handle:
        handle.write(text)


def connection_text(leaf, pin):
    connection = connection_of(leaf, pin)
    with open(leaf.module.path) as handle:
        return handle.read()[connection.start:connection.end]
