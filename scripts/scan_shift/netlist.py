"""Reader for structural Verilog netlists, as written by Yosys and OpenROAD."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>\S)
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def tokens(text):
    text = COMMENTS.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Expression: a list of bit names, most significant first
    def expression(self, module):
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"bad concatenation near {separator!r}")
        if "'" in value:
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        width = module.widths.get(value)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value not in (",", "input", "output", "inout", "wire", "logic", "reg"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                width = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    separator = self.take()
                    if separator == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases += list(zip(left, right))
            else:
                self.instance(module)

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {master} in {module.name}")
        name = self.take()
        instance = Instance(name, master)
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"positional connection on {name} in {module.name}")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"instance {name} twice in {module.name}")
        module.instances[name] = instance


def constant_bits(value):
    size, _, digits = value.partition("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        raise NetlistError(f"unsupported constant {value}")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read(path):
    """Return the modules of a netlist file by name."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: expected module, found {parser.peek()!r}")
        module = parser.module()
        modules[module.name] = module
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if not width:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def port_directions(path):
    """Directions of the ports of every module in a behavioural model file."""
    directions = {}
    module = None
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;)]*)")
    with open(path) as handle:
        text = COMMENTS.sub(" ", handle.read())
    for statement in re.split(r";|\n", text):
        words = statement.split()
        if words[:1] == ["module"]:
            module = re.match(r"\s*module\s+(\w+)", statement).group(1)
            directions[module] = {}
            statement = statement[statement.find("(") + 1:] if "(" in statement else ""
        if module is None:
            continue
        for match in declaration.finditer(statement):
            for name in match.group(2).split(","):
                name = name.strip()
                if re.fullmatch(r"\w+", name):
                    directions[module][name] = match.group(1)
        if words[:1] == ["endmodule"]:
            module = None
    return directions
