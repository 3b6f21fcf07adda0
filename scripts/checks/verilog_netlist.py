# Structural Verilog netlist reader

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            # Escaped names keep their backslash, so '\a[3] ' never meets bit 3 of a vector a.
            tokens.append(("name" if kind == "escaped" else kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in range(32)]
    width_text, body = literal.split("'")
    body = body.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[body[0].lower()]
    digits = body[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    if base == 10:
        bits = [str((int(digits) >> bit) & 1) for bit in range(width)]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in reversed(digits):
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * step
            else:
                bits += [str((int(digit, base) >> bit) & 1) for bit in range(step)]
    bits = (bits + ["0"] * width)[:width]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"line {token[2]}: expected a name, found {token[1]!r}")
        return token[1]

    def read_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # Expressions stay symbolic here and are bit-blasted once every declaration is known
    def read_expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = [self.read_expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.read_expression())
            self.take("}")
            return ("concat", parts)
        if token[0] == "number":
            self.take()
            return ("constant", token[1])
        if token[0] != "name":
            raise NetlistError(f"line {token[2]}: cannot read the expression at {token[1]!r}")
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                return ("slice", name, first, second)
            self.take("]")
            return ("bit", name, first)
        return ("whole", name)

    def read_module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek()[1] == "#":
            raise NetlistError(f"line {self.peek()[2]}: parameterized module {module.name}")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.peek()
                if token[1] in ("input", "output", "inout"):
                    self.read_declaration(module, inline=True)
                else:
                    module.port_order.append(self.take_name())
                    if self.peek()[1] == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in DECLARATIONS:
                self.read_declaration(module)
            elif token[1] == "assign":
                self.take()
                while True:
                    target = self.read_expression()
                    self.take("=")
                    source = self.read_expression()
                    module.assigns.append((target, source))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token[0] == "name":
                module.instances.append(self.read_instance())
            else:
                raise NetlistError(f"line {token[2]}: unexpected {token[1]!r} in module {module.name}")
        return module

    def read_declaration(self, module, inline=False):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        span = self.read_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take_name()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if inline:
                    module.port_order.append(name)
            if self.peek()[1] == "=":
                raise NetlistError(f"line {self.peek()[2]}: net assignment in a declaration of {name}")
            if self.peek()[1] != ",":
                break
            if inline and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")
        if not inline:
            self.take(";")

    def read_instance(self):
        cell_token = self.peek()
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        instance = Instance(cell, self.take_name())
        if self.peek()[1] == "[":
            raise NetlistError(f"line {cell_token[2]}: instance array {instance.name}")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"line {cell_token[2]}: positional connection on {instance.name}")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            instance.pins[pin] = None if self.peek()[1] == ")" else self.read_expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance


def read(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    parser = Parser(tokens)
    modules = {}
    while parser.peek()[0] != "end":
        token = parser.peek()
        if token[1] == "module":
            module = parser.read_module()
            modules[module.name] = module
        else:
            raise NetlistError(f"line {token[2]}: unexpected {token[1]!r} outside a module")
    if not modules:
        raise NetlistError("no module found")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"top module {name} not found")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


def expression_bits(module, expression):
    kind = expression[0]
    if kind == "whole":
        return module.bits(expression[1])
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        name, first, second = expression[1:]
        step = -1 if first >= second else 1
        return [f"{name}[{index}]" for index in range(first, second + step, step)]
    if kind == "constant":
        return ["'" + bit for bit in reversed(constant_bits(expression[1]))]
    bits = []
    for part in expression[1]:
        bits += expression_bits(module, part)
    return bits
