import gzip
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)

def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            raise NetlistError(f"{self.name}: '{name}' is not declared")
        span = self.ranges[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.fail(f"expected a {kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def integer(self):
        value = self.take(kind="number")
        if not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def span(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return (high, low)

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        self.take("(")
        while self.peek()[1] != ")":
            module.ports[self.take(kind="name")] = None
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module))

        for port, direction in module.ports.items():
            if direction is None:
                self.fail(f"port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()
        span = self.span()
        while True:
            name = self.take(kind="name")
            if kind != "wire":
                if name not in module.ports:
                    self.fail(f"{kind} {name} is not in the port list")
                module.ports[name] = kind
            module.ranges[name] = span
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell}")
        instance = Instance(cell, self.take(kind="name"))
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"connection by position on {instance.name}")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value, self)
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return module.bits(name)
        if module.ranges.get(name) is None:
            self.fail(f"bit select of '{name}', which is no bus")
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(value, parser):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", value)
    if not match:
        parser.fail(f"unsized constant {value} in a connection")
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        parser.fail(f"constant {value} holds x or z")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = Parser(text, path).modules()
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    return modules[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = "combinational"
        self.test_cell = False


LIBERTY_GROUP = re.compile(r"\b(cell|pin|ff|latch|statetable|test_cell)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|([{}])|\b(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^;\"]*)\"?\s*;")


def liberty_lines(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    for line in text.split("\n"):
        if "{" in line or "}" in line or "direction" in line or "function" in line or "clock_gating" in line:
            yield line


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        test_depth = None
        for line in liberty_lines(text):
            for match in LIBERTY_GROUP.finditer(line):
                group, argument, brace, attribute, value = match.groups()
                if group:
                    stack.append((group, argument.strip()))
                    if group == "cell":
                        cell = Cell(argument.strip())
                        cells[cell.name] = cell
                    elif cell is not None and group == "test_cell" and test_depth is None:
                        test_depth = len(stack)
                        cell.test_cell = True
                    elif cell is not None and test_depth is None:
                        if group == "ff":
                            cell.kind = "flop"
                        elif group == "latch" and cell.kind != "clock_gate":
                            cell.kind = "latch"
                elif brace == "{":
                    stack.append(("", ""))
                elif brace == "}":
                    if not stack:
                        raise NetlistError(f"{path}: unbalanced braces")
                    group, _ = stack.pop()
                    if group == "cell":
                        cell = None
                    if test_depth is not None and len(stack) < test_depth:
                        test_depth = None
                elif cell is not None and test_depth is None:
                    pin = stack[-1][1] if stack and stack[-1][0] == "pin" else None
                    if attribute == "clock_gating_integrated_cell":
                        cell.kind = "clock_gate"
                    elif attribute == "direction" and pin:
                        cell.pins[pin] = value.strip()
                    elif attribute == "function" and pin:
                        cell.functions[pin] = value.strip()
        if stack:
            raise NetlistError(f"{path}: unbalanced braces")
    if not cells:
        raise NetlistError("no cell found in " + " ".join(paths))
    return cells


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes.setdefault(macro, words[1])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not classes:
        raise NetlistError("no macro found in " + " ".join(paths))
    return classes
