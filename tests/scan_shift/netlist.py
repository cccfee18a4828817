"""Reader for the flat gate-level Verilog that OpenROAD writes."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")


def tokens(text):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        result.append((kind, value))
    if position != len(text):
        raise ValueError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
    return result


class Netlist:
    """Ports, instances and pin connections of one flat module."""

    def __init__(self, path):
        with open(path) as handle:
            self.items = tokens(handle.read())
        self.position = 0
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ValueError("netlist ends early")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def parse(self):
        modules = 0
        while self.position < len(self.items):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise ValueError("more than one module; the netlist must be flat")
                self.module = self.take()
                self.statement()
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout"):
                self.declaration(word)
            elif word == "wire":
                self.statement()
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases += list(zip(left, right))
            else:
                self.instance(word)

    def declaration(self, direction):
        words = self.statement()
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for name in words:
            if name == ",":
                continue
            if width is None:
                self.ports[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def expression(self):
        """Bit nets of one connection, most significant first; constants as '0'/'1'/'x'."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            if "'" not in value:
                raise ValueError(f"bare number {value} in a connection")
            width, digits = value.split("'")
            base = digits[0].lower()
            if base != "b":
                raise ValueError(f"constant {value} not in binary")
            bits = digits[1:].replace("_", "").lower()
            return list(bits.rjust(int(width), "0"))
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                raise ValueError(f"part select of {value} not handled")
            self.take("]")
            return [f"{value}[{high}]"]
        return [value]

    def instance(self, cell):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                bits = []
            else:
                bits = self.expression()
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise ValueError(f"instance {name} twice")
        self.instances[name] = (cell, pins)


def module_ports(paths):
    """Pin directions of the cell and macro models, {module: {pin: direction}}."""
    modules = {}
    current = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    current = modules.setdefault(match.group(1), {})
                    continue
                match = PORT.match(line)
                if match and current is not None:
                    current[match.group(4)] = match.group(1)
    return modules
