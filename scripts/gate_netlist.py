import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<block>/\*.*?\*/)
  | (?P<line>//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},.;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

STANDARD_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)   # pin bit name -> net bit name or constant


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)             # port names in header order
    directions: dict = field(default_factory=dict)        # port name -> input, output, inout
    widths: dict = field(default_factory=dict)            # bus name -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)           # (lhs bit, rhs bit or constant)

    def port_bits(self, port):
        if port in self.widths:
            msb, lsb = self.widths[port]
            step = 1 if msb >= lsb else -1
            return [f"{port}[{index}]" for index in range(lsb, msb + step, step)]
        return [port]

    def bit_direction(self, bit):
        return self.directions.get(re.sub(r"\[\d+\]$", "", bit))


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "block", "line"):
            continue
        value = match.group()
        if kind == "escaped":
            value = "\\" + value[1:]
        elif kind == "other":
            raise NetlistError(f"unexpected character {value!r} at offset {match.start()}")
        yield kind, value


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        if self.position >= len(self.items):
            return None, None
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} (token {self.position})")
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

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take().lstrip("\\"))
        if self.peek()[1] == "(":
            self.take("(")
            while True:
                value = self.take()
                if value == ")":
                    break
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, in_header=True)
                    if self.items[self.position - 1][1] == ")":
                        break
                elif value != ",":
                    module.ports.append(value.lstrip("\\"))
        self.take(";")

        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif value in ("wire", "reg", "supply0", "supply1", "tri"):
                if self.peek()[1] == "[":
                    bus = self.range_()
                    names = self.name_list()
                    for name in names:
                        module.widths[name] = bus
                else:
                    self.skip_statement()
            elif value == "assign":
                self.assign(module)
            elif value in ("specify", "initial", "always", "function", "task", "primitive"):
                raise NetlistError(f"{self.source}: module {module.name} is not a gate netlist ({value})")
            elif value == ";":
                continue
            else:
                self.instance(module, value)

    def name_list(self):
        names = []
        while True:
            value = self.take()
            if value == ";":
                return names
            if value != ",":
                names.append(value.lstrip("\\"))

    def declaration(self, module, direction, in_header=False):
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        bus = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take().lstrip("\\")
            module.directions[name] = direction
            if bus:
                module.widths[name] = bus
            if in_header:
                module.ports.append(name)
            end = self.take()
            if end in (";", ")"):
                return
            if in_header and self.peek()[1] in ("input", "output", "inout"):
                return

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return [("const", bit) for bit in constant_bits(value)]
        name = self.take()
        if kind == "escaped":
            return [name]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            return list(reversed(module.port_bits(name)))
        return [name]

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        instance = Instance(self.take().lstrip("\\"), cell.lstrip("\\"))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take().lstrip("\\")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(text):
    size, _, body = text.partition("'")
    base = body.lstrip("sS")[0].lower()
    digits = body.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else bin(int(digit, 16))[2:].zfill(per_digit)
                       for digit in digits)
    width = int(size) if size else len(bits)
    return bits.zfill(width)[-width:]


def read(path):
    path = Path(path)
    return Parser(path.read_text(), str(path)).modules()


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", cell)
    return match.group(1) if match else None


# CONNECTIVITY
class Connectivity:
    """Driver of every net bit of one module, with assigns taken as wires."""

    def __init__(self, module, definitions):
        self.module = module
        self.definitions = definitions
        self.drivers = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        for instance in module.instances:
            definition = definitions.get(instance.cell)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if definition is not None:
                    pin_bits = list(reversed(definition.port_bits(pin)))
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{instance.name}: pin {pin} has {len(pin_bits)} bits, "
                                           f"{len(bits)} connected")
                    outputs = [definition.bit_direction(bit) == "output" for bit in pin_bits]
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in
                                                              range(len(bits) - 1, -1, -1)]
                    outputs = [pin in STANDARD_OUTPUTS or pin == "rd_out"] * len(bits)
                for pin_bit, net, output in zip(pin_bits, bits, outputs):
                    if output and not isinstance(net, tuple):
                        self.drivers[net] = (instance, pin_bit)

    def driver(self, net):
        """The cell pin or port that drives a net, following assigns."""
        seen = set()
        while net in self.alias:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.alias[net]
        if isinstance(net, tuple):
            return ("const", net[1])
        if net in self.drivers:
            return self.drivers[net]
        if self.module.bit_direction(net) == "input":
            return ("port", net)
        return ("none", net)


def pin_net(instance, pin):
    bits = instance.pins.get(pin)
    if not bits:
        return None
    if len(bits) != 1:
        raise NetlistError(f"{instance.name}: pin {pin} is {len(bits)} bits wide")
    return bits[0]


def pin_net_bit(instance, pin_bit, definitions):
    """Net on one bit of a bus pin of a module instance."""
    if len(instance.pins.get(pin_bit) or []) == 1:
        return instance.pins[pin_bit][0]
    pin = re.sub(r"\[\d+\]$", "", pin_bit)
    bits = instance.pins.get(pin)
    if not bits:
        return None
    names = list(reversed(definitions[instance.cell].port_bits(pin)))
    return bits[names.index(pin_bit)]


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(tops)}")
    return tops[0]
