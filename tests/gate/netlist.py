"""Structural netlist reader for the gate-level checks"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}  # pin -> list of nets, most significant first
        self.start = 0
        self.end = 0


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}  # port -> input or output
        self.ranges = {}  # bus -> (msb, lsb)
        self.instances = []
        self.assigns = []  # (left nets, right nets)
        self.text = ""
        self.body_start = 0

    def bits(self, name):
        """Every bit of a port or wire, most significant first"""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    """Tokens of Verilog text, with their offsets, without comments or attributes"""
    text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda m: " " * len(m.group(0)), text, flags=re.S)
    return [(m.group(0), m.start()) for m in TOKEN.finditer(text)]


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.items = tokens(text)
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.items[position][0] if position < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token, offset = self.items[self.index]
        if expected is not None and token != expected:
            line = self.text.count("\n", 0, offset) + 1
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def offset(self):
        return self.items[self.index][1] if self.index < len(self.items) else len(self.text)

    def fail(self, what):
        line = self.text.count("\n", 0, self.offset()) + 1
        raise NetlistError(f"{self.path}:{line}: {what}")

    def number(self):
        return int(self.take())

    def expression(self, module):
        """The nets of an expression, most significant first"""
        token = self.peek()
        if token == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return nets
        if token is not None and "'" in token:
            self.take()
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                self.fail(f"unknown constant {token}")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.take()
        if not (name.startswith("\\") or re.match(r"[A-Za-z_]", name)):
            self.fail(f"unexpected '{name}' in an expression")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        self.take(kind)
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        start = self.offset()
        master = self.take()
        if self.peek() == "#":
            self.fail(f"parameters on {master} are not expected in a netlist")
        inst = Instance(master, self.take())
        inst.start = start
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            inst.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        inst.end = self.offset()
        module.instances.append(inst)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        module.body_start = self.offset()
        while self.peek() != "endmodule":
            token = self.peek()
            if token is None:
                self.fail(f"module {module.name} has no endmodule")
            if token in KEYWORDS:
                self.declaration(module, token)
            elif token == "assign":
                self.take("assign")
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.fail("an assignment of unequal widths")
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            else:
                self.instance(module)
        self.take("endmodule")
        return module


def read_modules(path):
    """Every module of a structural netlist, by name"""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    parser = Parser(text, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            module.text = text
            modules[module.name] = module
        else:
            parser.take()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def read_model_directions(paths):
    """Port directions of every module in the simulation models, by module and port"""
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read model {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            ports = {}
            body = match.group(2)
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*?)(?=;|\binput\b|\boutput\b|\)\s*;)", body):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    ports[name] = kind
            directions[match.group(1)] = ports
    return directions
