"""Structural Verilog as OpenROAD writes it, and the scan chain trace"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name, netlist):
        self.name = name
        self.netlist = netlist
        self.ports = {}        # name -> (direction, msb, lsb), msb None for a scalar
        self.order = []
        self.widths = {}       # vectors among ports and wires
        self.instances = []    # (master, name, {pin: [bits, msb first]})
        self.assigns = []      # (left bits, right bits)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        return [name] if msb is None else select_bits(name, msb, lsb)


def select_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise ParseError(f"line {line}: unexpected {match.group()!r}")
            if kind != "space":
                self.items.append((kind, match.group()))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise ParseError("unexpected end of file")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise ParseError(f"expected {expected!r}, found {value!r} near {self.context()}")
        self.at += 1
        return value

    def name(self):
        if self.at >= len(self.items) or self.items[self.at][0] not in ("name", "escaped"):
            raise ParseError(f"expected a name near {self.context()}")
        self.at += 1
        return self.items[self.at - 1][1]

    def number(self):
        if self.at >= len(self.items) or self.items[self.at][0] != "number":
            raise ParseError(f"expected a number near {self.context()}")
        self.at += 1
        return int(self.items[self.at - 1][1])

    def context(self):
        return " ".join(value for kind, value in self.items[max(0, self.at - 4):self.at + 4])

    def skip_statement(self):
        while self.take() != ";":
            pass


def constant_bits(value):
    size, _, rest = value.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(d * 4 if d in "xXzZ" else format(int(d, 16), "04b") for d in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        raise ParseError(f"constant {value} not handled")
    width = int(size) if size else len(bits)
    return [f"1'b{b}" for b in bits.rjust(width, "0")[-width:]]


def expression(reader, module):
    """A connection or assign operand: a net, a bit or part select, a constant or a
    concatenation of these, as bits msb first."""
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits += expression(reader, module)
            if reader.take() == "}":
                return bits
    if reader.items[reader.at][0] == "const":
        return constant_bits(reader.take())
    name = reader.name()
    if reader.peek() == "[":
        reader.take("[")
        first = reader.number()
        if reader.peek() == ":":
            reader.take(":")
            second = reader.number()
            reader.take("]")
            return select_bits(name, first, second)
        reader.take("]")
        return [f"{name}[{first}]"]
    if name in module.widths:
        return select_bits(name, *module.widths[name])
    return [name]


def parse(text):
    """Netlist modules of a file, by name."""
    reader = Reader(text)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.name(), True)
        reader.skip_statement()
        while True:
            word = reader.peek()
            if word is None:
                raise ParseError(f"module {module.name} has no endmodule")
            if word == "endmodule":
                reader.take()
                break
            if word in DIRECTIONS or word == "wire":
                reader.take()
                msb = lsb = None
                if reader.peek() == "[":
                    reader.take("[")
                    msb = reader.number()
                    reader.take(":")
                    lsb = reader.number()
                    reader.take("]")
                while True:
                    name = reader.name()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if word in DIRECTIONS:
                        module.ports[name] = (word, msb, lsb)
                        module.order.append(name)
                    if reader.take() == ";":
                        break
            elif word == "assign":
                reader.take()
                left = expression(reader, module)
                reader.take("=")
                right = expression(reader, module)
                reader.take(";")
                module.assigns.append((left, right))
            else:
                master = reader.name()
                name = reader.name()
                reader.take("(")
                pins = {}
                if reader.peek() != ")":
                    while True:
                        reader.take(".")
                        pin = reader.name()
                        reader.take("(")
                        pins[pin] = [] if reader.peek() == ")" else expression(reader, module)
                        reader.take(")")
                        if reader.peek() != ",":
                            break
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
        modules[module.name] = module
    return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            try:
                found = parse(file.read())
            except ParseError as error:
                raise ParseError(f"{path}: {error}")
        for name, module in found.items():
            if name in modules:
                raise ParseError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


MODEL = re.compile(r"\bmodule\s+(\w+)\s*[(;#].*?\bendmodule\b", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", re.M)


def read_models(paths):
    """Ports of behavioural models (cells and macros), by module name."""
    modules = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
        for match in MODEL.finditer(text):
            module = Module(match.group(1), False)
            for declaration in DECLARATION.finditer(match.group(0)):
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if not name:
                        continue
                    msb_value = None if msb is None else int(msb)
                    lsb_value = None if lsb is None else int(lsb)
                    if msb is not None:
                        module.widths[name] = (msb_value, lsb_value)
                    module.ports[name] = (direction, msb_value, lsb_value)
                    module.order.append(name)
            if not module.ports:
                raise ParseError(f"{path}: model {module.name} has no ports")
            modules[module.name] = module
    return modules


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def is_constant(bit):
    return bit.startswith("1'b")


SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Connectivity:
    """Loads of every net bit of a netlist module and the nets on instance pins."""

    def __init__(self, module, library):
        alias = {}

        def root(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        constants = []
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ParseError(f"{module.name}: assign of unequal widths")
            for target, source in zip(left, right):
                if is_constant(source):
                    constants.append(target)
                elif not is_constant(target):
                    a, b = root(target), root(source)
                    if a != b:
                        alias[a] = b
        self.root = root
        self.library = library
        self.loads = {}
        self.pins = {}

        # Drivers by net: output pins, input ports and constants
        self.drivers = {}
        for bit in constants:
            self.drivers[root(bit)] = self.drivers.get(root(bit), 0) + 1
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.drivers[root(bit)] = self.drivers.get(root(bit), 0) + 1
        for master, name, pins in module.instances:
            cell = library.get(master)
            if cell is None:
                if any(pins.values()):
                    raise ParseError(f"{module.name}: no model for {master} ({unescape(name)})")
                continue
            for pin, bits in pins.items():
                if pin not in cell.ports:
                    raise ParseError(f"{module.name}: {master} has no pin {pin} ({unescape(name)})")
                pin_bits = cell.port_bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise ParseError(f"{module.name}: {unescape(name)}.{pin} connects {len(bits)} "
                                     f"bits to {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    if is_constant(bit):
                        continue
                    bit = root(bit)
                    self.pins[(name, pin_bit)] = bit
                    if cell.ports[pin][0] == "input":
                        self.loads.setdefault(bit, []).append((master, name, pin_bit))
                    else:
                        self.drivers[bit] = self.drivers.get(bit, 0) + 1
        self.labels = {root(bit): bit for port in module.ports for bit in module.port_bits(port)}
        self.outputs = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.outputs.setdefault(root(bit), []).append(bit)

    def reach(self, bit):
        """Scan inputs of flops and blocks, and output ports, reached from a net through
        buffers and inverters, each with the parity of the inverters passed."""
        found = []
        seen = set()
        queue = [(self.root(bit), 0)]
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.drivers.get(net, 0) > 1:
                found.append(("short", net, parity))
            for port in self.outputs.get(net, []):
                found.append(("port", port, parity))
            for master, name, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", name, parity))
                elif self.library[master].netlist:
                    if pin.startswith("scan_in["):
                        found.append(("block", (master, name, pin), parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    out = self.pins.get((name, "Y"))
                    if out is not None:
                        queue.append((out, parity ^ bool(INVERTER.match(master))))
        return found


class Chain:
    def __init__(self):
        self.flops = 0
        self.inverters = 0
        self.end = None
        self.error = None
        self.first = None
        self.last = None


def tracer(library):
    """A function that follows a chain from an input port bit of a netlist module, through
    scan flops, buffers, inverters and the chains of hierarchical blocks, to the output
    port that it ends on."""
    nets = {}
    inner = {}

    def walk(module_name, bit):
        if module_name not in nets:
            nets[module_name] = Connectivity(library[module_name], library)
        net_map = nets[module_name]
        chain = Chain()
        visited = set()
        net = bit
        while True:
            reached = net_map.reach(net)
            shorts = [r[1] for r in reached if r[0] == "short"]
            if shorts:
                label = net_map.labels.get(shorts[0], shorts[0])
                chain.error = f"{unescape(label)} has {net_map.drivers[shorts[0]]} drivers"
                return chain
            steps = [r for r in reached if r[0] in ("flop", "block")]
            if len(steps) > 1:
                chain.error = f"forks after {unescape(net)}"
                return chain
            if not steps:
                # The last flop may also feed functional outputs
                ports = [r for r in reached if r[0] == "port" and r[1].startswith("scan_out[")]
                if len(ports) != 1:
                    chain.error = (f"broken after {unescape(net)}" if not ports
                                   else f"ends on {len(ports)} scan outputs")
                    return chain
                chain.end = ports[0][1]
                chain.inverters += ports[0][2]
                return chain
            kind, what, parity = steps[0]
            chain.inverters += parity
            if kind == "flop":
                if what in visited:
                    chain.error = f"loops at {unescape(what)}"
                    return chain
                visited.add(what)
                chain.flops += 1
                chain.first = chain.first or unescape(what)
                chain.last = unescape(what)
                net = net_map.pins.get((what, "QN"))
                if net is None:
                    chain.error = f"{unescape(what)} has no QN net"
                    return chain
            else:
                master, name, pin = what
                if (master, pin) not in inner:
                    inner[(master, pin)] = walk(master, pin)
                part = inner[(master, pin)]
                if part.error:
                    chain.error = f"{unescape(name)}: {part.error}"
                    return chain
                if (name, pin) in visited:
                    chain.error = f"passes {unescape(name)} twice"
                    return chain
                visited.add((name, pin))
                chain.flops += part.flops
                chain.inverters += part.inverters
                chain.first = chain.first or f"{unescape(name)}/{part.first}"
                chain.last = f"{unescape(name)}/{part.last}"
                net = net_map.pins.get((name, part.end))
                if net is None:
                    chain.error = f"{unescape(name)}.{part.end} is not connected"
                    return chain

    return walk
