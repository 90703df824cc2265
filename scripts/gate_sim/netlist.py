import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]")
ANSI_OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return bits_of(name, self.ranges)


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]
    return [(name, None)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                text = digits.rjust(width, "0")
            elif base == "h":
                text = "".join(format(int(c, 16), "04b") if c not in "xXzZ" else c * 4 for c in digits)
                text = text.rjust(width, "0")[-width:]
            elif base == "d":
                text = format(int(digits), "b").rjust(width, "0")
            else:
                raise NetlistError(f"{self.path}: constant {token} not supported")
            return [("1'b" + c.lower(), None) for c in text[-width:]]
        name = unescape(self.take())
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, i) for i in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return bits_of(name, module.ranges)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = unescape(self.take())
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = unescape(self.take())
        instance = Instance(cell, name)
        self.take("(")
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = unescape(self.take())
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                instance.pins[pin] = bits
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(unescape(self.take()))
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(unescape(token))
                self.take(")")
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(module, token)
                elif token == "assign":
                    lhs = self.expression(module)
                    self.take("=")
                    rhs = self.expression(module)
                    self.take(";")
                    if len(lhs) != len(rhs):
                        raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                    module.assigns += list(zip(lhs, rhs))
                else:
                    self.instance(module, unescape(token))
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


def read_cell_outputs(paths):
    """Output pin names of every module in the given model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in CELL_MODULE.finditer(text):
            body = (match.group(2) or "") + ";" + match.group(3)
            names = set()
            for direction in DIRECTION.finditer(body):
                if direction.group(1) == "output":
                    names.update(n.strip() for n in direction.group(2).split(",") if n.strip())
            names.update(ANSI_OUTPUT.findall(match.group(2) or ""))
            outputs[match.group(1)] = names
    return outputs
