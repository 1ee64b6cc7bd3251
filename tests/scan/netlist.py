import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)


def bit_name(name, index):
    # An escaped name ends at white space, so its bit select keeps one.
    separator = " " if name.startswith("\\") else ""
    return f"{name}{separator}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.port_order = []
        self.ranges = {}       # declared bus ranges of ports and wires
        self.instances = []    # (cell, name, {pin bit: net bit})
        self.assigns = []      # (net bit, net bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, i) for i in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b1" if value >> i & 1 else "1'b0" for i in reversed(range(32))]
    size, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = ""
        for digit in digits:
            bits += digit * width if digit in "xz" else bin(int(digit, 16))[2:].zfill(width)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            raise ValueError(f"netlist: expected {value or 'a token'} near token {self.index}, found {text!r}")
        self.index += 1
        return text

    def number(self):
        return int(self.take())

    def bit_range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [bit_name(name, i) for i in range(msb, lsb + step, step)]
            self.take("]")
            return [bit_name(name, msb)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def declaration(self, module, keyword):
        bus = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if keyword in ("input", "output", "inout"):
                msb, lsb = bus if bus else (None, None)
                module.ports[name] = (keyword, msb, lsb)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise ValueError(f"netlist: parameters on {cell} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    source = source[-len(target):]
                module.assigns += list(zip(target, source))
            else:
                self.instance(module, keyword)


def read_netlist(path):
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()))
    modules = {}
    while parser.peek()[0] is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


def pin_bits(pins, ports):
    """Map each connected bit of an instance to the pin bit of its master."""
    mapped = {}
    for pin, bits in pins.items():
        if not bits:
            continue
        direction, msb, lsb = ports[pin]
        if msb is None:
            names = [pin]
        else:
            step = -1 if msb >= lsb else 1
            names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
        if len(names) != len(bits):
            raise ValueError(f"netlist: pin {pin} has {len(names)} bits, connection has {len(bits)}")
        mapped.update(zip(names, bits))
    return mapped
