import re

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>\S)
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port bit names in declaration order
        self.directions = {}     # port bit name to input/output/inout
        self.ranges = {}         # vector name to (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit, ...]})
        self.assigns = []        # (lhs bits, rhs bits)
        self.supplies = {}       # net to constant

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if radix == "b":
        bits = list(digits)
    elif radix == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif radix == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        if any(digit in "xz?" for digit in digits):
            raise NetlistError(f"unsupported constant {text}")
        bits = list(format(int(digits), "b"))
    width = int(size) if size else len(bits)
    bits = ["z" if bit == "?" else bit for bit in bits]
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits[-width:]
    return ["1'b" + bit for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Parser:
    def __init__(self, text, file_name):
        self.tokens = []
        self.file_name = file_name
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "comment":
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{file_name}:{line}: unexpected character {match.group(0)!r}")
            value = match.group(kind)
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.file_name}: unexpected end of file")
        kind, value = self.tokens[self.position]
        self.position += 1
        if expected is not None and value != expected:
            raise NetlistError(f"{self.file_name}: expected {expected!r}, found {value!r} "
                               f"(token {self.position})")
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.file_name}: expected an identifier, found {value!r}")
        return value

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"{self.file_name}: expected 'module', found {value!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.identifier())
        header = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    raise NetlistError(f"{self.file_name}: ANSI port lists are not supported")
                header.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        pending = []
        while True:
            kind, value = self.take()
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                self.declaration(module, value)
            elif value == "assign":
                lhs = self.expression()
                self.take("=")
                rhs = self.expression()
                self.take(";")
                pending.append(("assign", lhs, rhs))
            elif kind in ("name", "escaped"):
                pending.append(("instance",) + self.instance(value))
            else:
                raise NetlistError(f"{self.file_name}: unexpected {value!r} in module {module.name}")

        for name in header:
            for bit in module.bits(name):
                if bit not in module.directions:
                    raise NetlistError(f"{self.file_name}: port {bit} of {module.name} has no direction")
                module.ports.append(bit)
        for item in pending:
            if item[0] == "assign":
                lhs, rhs = self.resolve(module, item[1]), self.resolve(module, item[2])
                if len(lhs) != len(rhs):
                    rhs = self.fit(rhs, len(lhs))
                module.assigns.append((lhs, rhs))
            else:
                _, cell, name, connections = item
                pins = {}
                for pin, expression in connections.items():
                    pins[pin] = self.resolve(module, expression)
                module.instances.append((cell, name, pins))
        return module

    def fit(self, bits, width):
        if len(bits) > width:
            return bits[-width:]
        return ["1'b0"] * (width - len(bits)) + bits

    def declaration(self, module, kind):
        vector = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            vector = (msb, lsb)
        while True:
            name = self.identifier()
            if vector:
                module.ranges[name] = vector
            if kind in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.directions[bit] = kind
            if kind in ("supply0", "supply1"):
                for bit in module.bits(name):
                    module.supplies[bit] = "1'b0" if kind == "supply0" else "1'b1"
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.file_name}: net declaration assignments are not supported")
            kind_next = self.take()[1]
            if kind_next == ";":
                return
            if kind_next != ",":
                raise NetlistError(f"{self.file_name}: bad declaration of {name}")

    def instance(self, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.file_name}: parameterized instance of {cell}")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.file_name}: positional connection on {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek()[1] == ")":
                expression = None
            else:
                expression = self.expression()
            self.take(")")
            connections[pin] = expression
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, connections

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                item = self.expression()
                self.take("}")
                return ("concat", [item] * count)
            items = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                items.append(self.expression())
            self.take("}")
            return ("concat", items)
        if kind == "constant":
            self.take()
            return ("constant", value)
        if kind == "number":
            self.take()
            return ("constant", f"32'd{value}")
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                return ("range", name, msb, lsb)
            self.take("]")
            return ("bit", name, msb)
        return ("name", name)

    def resolve(self, module, expression):
        if expression is None:
            return []
        kind = expression[0]
        if kind == "concat":
            bits = []
            for item in expression[1]:
                bits += self.resolve(module, item)
            return bits
        if kind == "constant":
            return constant_bits(expression[1])
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "range":
            _, name, msb, lsb = expression
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(expression[1])


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules
