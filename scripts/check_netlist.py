"""Structural Verilog reader shared by the netlist checks."""

import json
import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout"}
NET_KINDS = {"wire", "tri", "wand", "wor", "supply0", "supply1", "reg"}
CONSTANT_NETS = ("1'b0", "1'b1", "1'bx", "1'bz")
HARMLESS_DIRECTIVES = {"timescale", "celldefine", "endcelldefine", "default_nettype", "resetall"}


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path, errors="strict") as stream:
            self.text = stream.read()
        self.position = 0
        self.line = 1
        self.current = None
        self.advance()

    def advance(self):
        text = self.text
        while self.position < len(text):
            match = TOKEN.match(text, self.position)
            if not match:
                snippet = text[self.position:self.position + 40].split("\n")[0]
                raise NetlistError(f"{self.path}:{self.line}: cannot read '{snippet}'")
            self.position = match.end()
            kind = match.lastgroup
            value = match.group()
            line = self.line
            self.line += value.count("\n")
            if kind == "directive" and (value[1:].split() or [""])[0] not in HARMLESS_DIRECTIVES:
                raise NetlistError(f"{self.path}:{line}: the directive {value.split()[0]} is not read")
            if kind in ("space", "comment", "attribute", "directive"):
                continue
            if kind == "escaped":
                value = value[1:]
            elif kind == "number":
                value = re.sub(r"\s+", "", value)
            self.current = (kind, value, line)
            return
        self.current = ("end", "", self.line)

    def peek(self):
        return self.current[1] if self.current[0] != "end" else None

    def kind(self):
        return self.current[0]

    def take(self, expected=None):
        kind, value, line = self.current
        if kind == "end":
            raise NetlistError(f"{self.path}:{line}: unexpected end of file")
        if expected is not None and (value != expected or kind in ("escaped",)):
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.advance()
        return value

    def take_name(self):
        kind, value, line = self.current
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")
        self.advance()
        return value

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.current[2]}: {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.supplies = {}
        self.assigns = []
        self.instances = []


def constant_bits(tokens, text):
    match = re.fullmatch(r"([0-9]*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text.replace("_", ""))
        return [CONSTANT_NETS[(value >> bit) & 1] for bit in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        if any(digit in "xz?" for digit in digits):
            bits = ["1'bx"] * width
        else:
            value = int(digits)
            bits = [CONSTANT_NETS[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]
        return bits
    step = {"b": 1, "o": 3, "h": 4}[base]
    for digit in digits:
        if digit in "x":
            bits += ["1'bx"] * step
        elif digit in "z?":
            bits += ["1'bz"] * step
        else:
            value = int(digit, 16)
            if value >= (1 << step):
                tokens.fail(f"bad digit in {text}")
            bits += [CONSTANT_NETS[(value >> bit) & 1] for bit in range(step - 1, -1, -1)]
    fill = bits[0] if bits and bits[0] in ("1'bx", "1'bz") else "1'b0"
    if len(bits) < width:
        bits = [fill] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


def integer(tokens):
    if tokens.kind() != "number" or "'" in tokens.peek():
        tokens.fail(f"expected an index, found '{tokens.peek()}'")
    return int(tokens.take().replace("_", ""))


def read_range(tokens):
    tokens.take("[")
    msb = integer(tokens)
    tokens.take(":")
    lsb = integer(tokens)
    tokens.take("]")
    return msb, lsb


def read_expression(tokens, module):
    """Bits of an expression, most significant first, as (net, index) or a constant name."""
    if tokens.peek() == "{":
        tokens.take("{")
        if tokens.kind() == "number" and "'" not in tokens.peek():
            count = integer(tokens)
            if tokens.peek() == "{":
                inner = read_expression(tokens, module)
                tokens.take("}")
                return inner * count
            tokens.fail("bad replication")
        bits = []
        while True:
            bits += read_expression(tokens, module)
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    if tokens.kind() == "number":
        return constant_bits(tokens, tokens.take())
    name = tokens.take_name()
    if tokens.peek() == "[":
        tokens.take("[")
        first = integer(tokens)
        if tokens.peek() == ":":
            tokens.take(":")
            second = integer(tokens)
            tokens.take("]")
            step = -1 if first >= second else 1
            return [(name, index) for index in range(first, second + step, step)]
        tokens.take("]")
        return [(name, first)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    return [(name, None)]


def read_declaration(tokens, module, keyword):
    direction = keyword if keyword in DECLARATIONS else None
    supply = keyword if keyword.startswith("supply") else None
    while tokens.peek() in NET_KINDS or tokens.peek() == "signed":
        tokens.take()
    bounds = read_range(tokens) if tokens.peek() == "[" else None
    while True:
        name = tokens.take_name()
        if bounds:
            module.ranges[name] = bounds
        if direction:
            module.directions[name] = direction
        if supply:
            module.supplies[name] = "1'b0" if supply == "supply0" else "1'b1"
        if tokens.peek() == ",":
            tokens.take(",")
            if tokens.peek() in DECLARATIONS:
                return
            continue
        return


# Text that synthesis and the router never write stops the reader with its file and line, so that no check
# judges a netlist read only in part.
def read_module(tokens):
    module = Module(tokens.take_name())
    if tokens.peek() == "#":
        tokens.fail("parameters on a netlist module")
    if tokens.peek() == "(":
        tokens.take("(")
        while tokens.peek() != ")":
            if tokens.peek() in DECLARATIONS:
                keyword = tokens.take()
                read_declaration(tokens, module, keyword)
                module.port_order += [name for name in module.directions if name not in module.port_order]
                continue
            module.port_order.append(tokens.take_name())
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")

    while True:
        word = tokens.peek()
        if word is None:
            tokens.fail("no endmodule")
        if word == "endmodule" and tokens.kind() == "name":
            tokens.take()
            return module
        if tokens.kind() == "name" and (word in DECLARATIONS or word in NET_KINDS):
            tokens.take()
            read_declaration(tokens, module, word)
            tokens.take(";")
        elif tokens.kind() == "name" and word == "assign":
            tokens.take()
            while True:
                left = read_expression(tokens, module)
                tokens.take("=")
                right = read_expression(tokens, module)
                module.assigns.append((left, right, tokens.current[2]))
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                tokens.take(";")
                break
        elif tokens.kind() in ("name", "escaped") and word not in ("module", "function", "task", "always", "initial",
                                                                     "generate", "parameter", "localparam", "specify"):
            read_instances(tokens, module)
        else:
            tokens.fail(f"'{word}' is not netlist text")


def read_instances(tokens, module):
    cell = tokens.take_name()
    line = tokens.current[2]
    if tokens.peek() == "#":
        tokens.fail(f"parameters on instance of {cell}")
    while True:
        name = tokens.take_name()
        if tokens.peek() == "[":
            tokens.fail(f"instance array {name}")
        tokens.take("(")
        named = {}
        ordered = []
        while tokens.peek() != ")":
            if tokens.peek() == ".":
                tokens.take(".")
                pin = tokens.take_name()
                tokens.take("(")
                named[pin] = [] if tokens.peek() == ")" else read_expression(tokens, module)
                tokens.take(")")
            else:
                ordered.append(read_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.take(",")
            elif tokens.peek() != ")":
                tokens.fail(f"bad connection list of {name}")
        tokens.take(")")
        if named and ordered:
            tokens.fail(f"mixed connections on {name}")
        module.instances.append((cell, name, named if named or not ordered else ordered, line))
        if tokens.peek() == ",":
            tokens.take(",")
            continue
        tokens.take(";")
        return


# Modules that the file defines are flattened into the top, and every other instance is a leaf cell. A cell
# is kept as (path, type, pins), with each pin's bits as net numbers that find() makes canonical.
class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        tokens = Tokens(path)
        self.modules = {}
        while tokens.kind() != "end":
            if tokens.kind() == "name" and tokens.peek() == "module":
                tokens.take()
                module = read_module(tokens)
                if module.name in self.modules:
                    raise NetlistError(f"{path}: module {module.name} is defined twice")
                self.modules[module.name] = module
            elif tokens.kind() == "name" and tokens.peek() == "primitive":
                tokens.fail("primitive in a netlist")
            else:
                tokens.fail(f"'{tokens.peek()}' outside a module")
        if not self.modules:
            raise NetlistError(f"{path}: no module")
        self.top = top or self.find_top()
        if self.top not in self.modules:
            raise NetlistError(f"{path}: no module {self.top}")

        self.parent = []
        self.net_names = []
        self.numbers = {}
        for constant in CONSTANT_NETS:
            self.number(constant)
        self.cells = []
        self.ports = {}
        top_module = self.modules[self.top]
        for port in top_module.port_order:
            if port not in top_module.directions:
                raise NetlistError(f"{path}: port {port} of {self.top} has no direction")
            bits = self.local_bits("", top_module, [(port, index) for index in self.indices(top_module, port)])
            self.ports[port] = (top_module.directions[port], bits)
        self.flatten("", top_module, {}, 0)

    def find_top(self):
        used = {cell for module in self.modules.values() for cell, _, _, _ in module.instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{self.path}: cannot tell the top among {', '.join(sorted(tops)) or 'none'}")
        return tops[0]

    @staticmethod
    def indices(module, name):
        if name not in module.ranges:
            return [None]
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def number(self, name):
        number = self.numbers.get(name)
        if number is None:
            number = len(self.parent)
            self.numbers[name] = number
            self.parent.append(number)
            self.net_names.append(name)
        return number

    def find(self, number):
        parent = self.parent
        root = number
        while parent[root] != root:
            root = parent[root]
        while parent[number] != root:
            parent[number], number = root, parent[number]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second < len(CONSTANT_NETS):
            first, second = second, first
        if first < len(CONSTANT_NETS) and second < len(CONSTANT_NETS):
            raise NetlistError(f"{self.path}: two different constants are joined")
        self.parent[second] = first

    def local_bits(self, prefix, module, bits):
        numbers = []
        for bit in bits:
            if isinstance(bit, str):
                numbers.append(self.number(bit))
                continue
            name, index = bit
            if name in module.supplies:
                numbers.append(self.number(module.supplies[name]))
                continue
            text = prefix + name if index is None else f"{prefix}{name}[{index}]"
            numbers.append(self.number(text))
        return numbers

    def flatten(self, prefix, module, boundary, depth):
        if depth > 64:
            raise NetlistError(f"{self.path}: modules nest too deeply at {prefix}")
        for port, numbers in boundary.items():
            inner = self.local_bits(prefix, module, [(port, index) for index in self.indices(module, port)])
            for local, outer in zip(inner, numbers):
                self.join(local, outer)
        for left, right, line in module.assigns:
            if len(left) != len(right):
                right = (["1'b0"] * (len(left) - len(right)) + right)[-len(left):] if right else right
            if len(left) != len(right):
                raise NetlistError(f"{self.path}:{line}: assign of different widths")
            for one, other in zip(self.local_bits(prefix, module, left), self.local_bits(prefix, module, right)):
                self.join(one, other)
        for cell, name, connections, line in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                if isinstance(connections, list):
                    if len(connections) > len(child.port_order):
                        raise NetlistError(f"{self.path}:{line}: too many connections on {path}")
                    connections = dict(zip(child.port_order, connections))
                inner = {}
                for port, bits in connections.items():
                    if port not in child.directions:
                        raise NetlistError(f"{self.path}:{line}: {cell} has no port {port}")
                    width = len(self.indices(child, port))
                    if bits and len(bits) != width:
                        raise NetlistError(f"{self.path}:{line}: port {port} of {path} is {width} bits, "
                                           f"given {len(bits)}")
                    if bits:
                        inner[port] = self.local_bits(prefix, module, bits)
                self.flatten(path + "/", child, inner, depth + 1)
            else:
                if isinstance(connections, list):
                    raise NetlistError(f"{self.path}:{line}: cell {path} of {cell} is connected by order, not by pin")
                pins = {pin: self.local_bits(prefix, module, bits) for pin, bits in connections.items()}
                self.cells.append((path, cell, pins))

    def constant(self, number):
        root = self.find(number)
        return self.net_names[root] if root < len(CONSTANT_NETS) else None

    def name(self, number):
        return self.net_names[self.find(number)]


def read(path, top=None):
    return Netlist(path, top)


def macro_names(listed):
    if listed is not None:
        return listed.split()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = os.path.join(root, os.environ.get("DESIGN_FILE", "design.json"))
    try:
        with open(design) as stream:
            return list(json.load(stream).get("macros") or [])
    except (OSError, ValueError):
        return []
