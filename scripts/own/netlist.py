"""Reader for the structural Verilog that Yosys and OpenROAD write, shared by the own checks."""

import re


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:,.=\#])
""", re.VERBOSE)

DECLARATION = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def tokenize(statement):
    tokens = []
    position = 0
    while position < len(statement):
        if statement[position].isspace():
            position += 1
            continue
        match = TOKEN.match(statement, position)
        if not match:
            raise NetlistError(f"unparsed text: {statement[position:position + 60]!r}")
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = [str((value >> i) & 1) for i in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits.extend([digit.lower().replace("?", "z")] * bits_per_digit)
            else:
                value = int(digit, 16)
                bits.extend(str((value >> i) & 1) for i in reversed(range(bits_per_digit)))
    bits = bits[-width:]
    while len(bits) < width:
        bits.insert(0, "0")
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value or 'more text'}, found {token[1]!r}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits(self, name):
        width = self.module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            if self.peek()[1] == "{":
                count = int(value)
                inner = self.expression()
                return inner * count
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                high, low = self.range()
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            return self.bits(value)
        raise NetlistError(f"unexpected {value!r} in an expression")


def parse(path):
    """Return the modules of a structural netlist, by name."""
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"`[^\n]*", " ", text)

    modules = {}
    module = None
    for raw in text.split(";"):
        statement = raw.strip()
        if not statement:
            continue
        tokens = tokenize(statement)
        if module is None:
            if tokens[0][1] != "module":
                raise NetlistError(f"{path}: text outside a module: {statement[:60]!r}")
        elif tokens[0][1] == "endmodule":
            modules[module.name] = module
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
            if tokens[0][1] != "module":
                raise NetlistError(f"{path}: text after endmodule: {statement[:60]!r}")
        if tokens[0][1] == "module":
            module = Module(tokens[1][1])
            header = Parser(tokens[2:], module)
            read_header(header, module)
            continue
        parser = Parser(tokens, module)
        keyword = tokens[0][1]
        if keyword in DECLARATION:
            read_declaration(parser, module)
        elif keyword == "assign":
            parser.take("assign")
            while True:
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths: {statement[:60]!r}")
                module.assigns.extend(zip(left, right))
                if parser.peek()[1] != ",":
                    break
                parser.take(",")
        else:
            read_instance(parser, module, statement)
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def read_header(parser, module):
    if parser.peek()[1] is None:
        return
    parser.take("(")
    direction = None
    width = None
    while parser.peek()[1] != ")":
        kind, value = parser.peek()
        if value in ("input", "output", "inout"):
            parser.take()
            direction = value
            width = None
            if parser.peek()[1] in ("wire", "reg"):
                parser.take()
            if parser.peek()[1] == "[":
                width = parser.range()
            continue
        if value == ",":
            parser.take()
            continue
        parser.take()
        module.ports.append(value)
        if direction:
            module.directions[value] = direction
            if width:
                module.widths[value] = width
    parser.take(")")


def read_declaration(parser, module):
    keyword = parser.take()[1]
    if parser.peek()[1] in ("wire", "reg"):
        parser.take()
    width = None
    if parser.peek()[1] == "[":
        width = parser.range()
    while parser.peek()[1] is not None:
        name = parser.take()[1]
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
            if name not in module.ports:
                module.ports.append(name)
        if width and name not in module.widths:
            module.widths[name] = width
        if parser.peek()[1] == "=":
            parser.take("=")
            right = parser.expression()
            module.assigns.extend(zip(parser.bits(name), right))
        if parser.peek()[1] == ",":
            parser.take(",")


def read_instance(parser, module, statement):
    master = parser.take()[1]
    if parser.peek()[1] == "#":
        parser.take("#")
        depth = 0
        while True:
            value = parser.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    break
    name = parser.take()[1]
    parser.take("(")
    connections = {}
    while parser.peek()[1] != ")":
        if parser.peek()[1] == ",":
            parser.take(",")
            continue
        if parser.peek()[1] != ".":
            raise NetlistError(f"instance {name}: only named connections are read: {statement[:80]!r}")
        parser.take(".")
        pin = parser.take()[1]
        parser.take("(")
        if parser.peek()[1] == ")":
            connections[pin] = []
        else:
            connections[pin] = parser.expression()
        parser.take(")")
    parser.take(")")
    if parser.peek()[1] is not None:
        raise NetlistError(f"instance {name}: text after the connections: {statement[:80]!r}")
    module.instances.append(Instance(master, name, connections))


def find_top(modules, top=None):
    if top:
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        return modules[top]
    used = {instance.master for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(roots)}")
    return modules[roots[0]]
