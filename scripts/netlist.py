# ============================================================================
# netlist.py : structural Verilog reader for the scan and X checks
# ============================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|^[ \t]*`[^\n]*", re.DOTALL | re.MULTILINE)

KEYWORDS = {"wire", "logic", "reg", "signed", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def width(self, name):
        high, low = self.ranges.get(name, (0, 0))
        return abs(high - low) + 1

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def outputs(self):
        return [port for port in self.ports if self.direction[port] == "output"]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.items):
            return self.items[index][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def done(self):
        return self.position >= len(self.items)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Module items
    def modules(self):
        found = {}
        while not self.done():
            word = self.take()
            if word != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek() != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                raise NetlistError(f"module {module.name} uses ANSI ports")
            if word != ",":
                module.ports.append(word)
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, self.take())
            elif word in KEYWORDS:
                self.take()
                self.wires(module)
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module)

    def declaration(self, module, direction):
        span = (0, 0)
        while self.peek() in KEYWORDS:
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take()
            module.direction[name] = direction
            if span != (0, 0):
                module.ranges[name] = span
            if self.take() == ";":
                return

    def wires(self, module):
        while self.peek() in KEYWORDS:
            self.take()
        if self.peek() != "[":
            self.skip_statement()
            return
        span = self.range()
        while True:
            module.ranges[self.take()] = span
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"instance of {cell} has parameters")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                instance.pins[pin] = []
            else:
                instance.pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            raise NetlistError(f"instance {instance.name} twice in {module.name}")
        module.instances[instance.name] = instance

    # Expressions, as lists of bit nets, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if re.fullmatch(r"\d*'[sS]?[bBoOdDhH].*|\d+", word):
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


def constant_bits(word):
    if "'" not in word:
        return [f"const:{bit}" for bit in format(int(word), "032b")]
    size, value = word.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4
                       for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"const:{bit.lower()}" for bit in bits]


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"netlist {path} is missing")
    modules = Parser(path.read_text()).modules()
    if not modules:
        raise NetlistError(f"netlist {path} holds no module")
    for module in modules.values():
        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"port {port} of {module.name} has no direction")
    return modules


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

CELL_OUTPUT = re.compile(r"\boutput\b((?:\s*(?:logic|wire|reg|signed)\b)*)\s*(\[[^\]]*\])?\s*([^;]*?)\s*(?=;|\binput\b|\boutput\b|\)\s*;)",
                         re.DOTALL)
MODULE_BLOCK = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.DOTALL)


def cell_outputs(paths):
    """Output pin names of every module in the given model files."""
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for match in MODULE_BLOCK.finditer(text):
            names = set()
            for output in CELL_OUTPUT.finditer(match.group(2)):
                for word in re.split(r"[\s,]+", output.group(3)):
                    word = word.strip("()")
                    if re.fullmatch(r"[A-Za-z_]\w*", word) and word not in KEYWORDS:
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


def library_name(cell):
    """Cells of every threshold voltage share the models of the RVT cell."""
    return re.sub(r"_75t_(L|SL)$", "_75t_R", cell)


def drivers(module, outputs):
    """Map from each bit net to what drives it."""
    driven = {}

    def claim(net, source):
        if net.startswith("const:"):
            return
        if net in driven:
            raise NetlistError(f"net {net} in {module.name} has two drivers")
        driven[net] = source

    for port in module.ports:
        if module.direction[port] == "input":
            for net in module.bits(port):
                claim(net, ("port", port, net))
    for instance in module.instances.values():
        pins = outputs.get(instance.cell)
        if pins is None:
            pins = outputs.get(library_name(instance.cell))
        if pins is None:
            raise NetlistError(f"no model for cell {instance.cell} ({instance.name})")
        for pin in pins:
            for index, net in enumerate(reversed(instance.pins.get(pin, []))):
                claim(net, ("cell", instance, pin, index))
    for target, source in module.assigns:
        if len(target) != len(source):
            raise NetlistError(f"assign of unequal widths in {module.name}")
        for net, value in zip(target, source):
            claim(net, ("assign", value))
    return driven
