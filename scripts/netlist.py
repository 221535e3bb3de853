import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<other>\S)
""", re.VERBOSE)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANTS = ("1'b0", "1'b1", "1'bx")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
GATE_DRIVE = re.compile(r"^ICGx\w+?(?=_ASAP7_75t_)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind = "ident"
            if PLAIN_NAME.match(value[1:]):
                value = value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "x?" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "x?" else "zzz" if digit == "z" else format(int(digit, 8), "03b")
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else 32
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        bits = []
        for port in self.ports:
            for bit in self.bits(port):
                bits.append((port, bit, self.directions[port]))
        return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token[1]}' "
                               f"near token {self.position}")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                module = self.parse_module()
                modules[module.name] = module
            elif word.startswith("`"):
                continue
            else:
                raise NetlistError(f"{self.path}: unparsed text '{word}' outside a module")
        return modules

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                undeclared = [port for port in module.ports if port not in module.directions]
                if undeclared:
                    raise NetlistError(f"{self.path}: port {undeclared[0]} of {module.name} has no direction")
                return module
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration(module, word)
            elif word == "assign":
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                module.assigns.append((left, right))
            elif word in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                self.skip_statement()
            else:
                self.parse_instance(module, word)

    def parse_declaration(self, module, kind):
        bit_range = None
        if self.peek()[1] == "[":
            bit_range = self.parse_range()
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            if bit_range is not None or name not in module.ranges:
                module.ranges[name] = bit_range
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: unparsed declaration of {name} in {module.name}")

    def parse_expression(self, module):
        token_kind, word = self.peek()
        if word == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.parse_expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unparsed concatenation in {module.name}")
        if token_kind == "const":
            return constant_bits(self.take())
        if token_kind == "number":
            return constant_bits("32'd" + self.take())
        if token_kind != "ident":
            raise NetlistError(f"{self.path}: unparsed expression '{word}' in {module.name}")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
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

    def parse_instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} are not read")
        name = self.take()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.take(")")
            pins.append((pin, bits))
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_verilog(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"netlist {path} is missing")
        modules.update(Parser(tokenize(path.read_text()), path).parse())
    return modules


def read_lef_pins(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"LEF {path} is missing")
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell is not None and pin is not None:
                cells[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
                pin = None
    return cells


def bus_pins(directions, pin):
    indices = []
    for name in directions:
        match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
        if match:
            indices.append(int(match.group(1)))
    return [f"{pin}[{index}]" for index in sorted(indices, reverse=True)]


class Flat:
    """A netlist flattened below one top module, nets merged through assigns."""

    def __init__(self, modules, top, cell_pins):
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        self.modules = modules
        self.cell_pins = cell_pins
        self.parent = []
        self.names = []
        self.instances = []
        self.paths = []
        self.constants = {value: self.new_net(value) for value in CONSTANTS}
        self.ports = []
        module = modules[top]
        scope = {}
        for _, bit, direction in module.port_bits():
            net = self.new_net(bit)
            scope[bit] = net
            self.ports.append((bit, direction, net))
        self.expand(module, "", scope, ())
        self.finish()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second in self.constants.values():
            first, second = second, first
        self.parent[second] = first

    def net(self, scope, prefix, bit):
        if bit in self.constants:
            return self.constants[bit]
        if bit not in scope:
            scope[bit] = self.new_net(prefix + bit)
        return scope[bit]

    def expand(self, module, prefix, scope, path):
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.union(self.net(scope, prefix, left_bit), self.net(scope, prefix, right_bit))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_scope = {}
                connected = {pin: bits for pin, bits in pins}
                for port in child.ports:
                    port_bits = child.bits(port)
                    bits = connected.get(port, [])
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{prefix}{name}: {len(bits)} bits on port {port} of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_scope[port_bit] = self.net(scope, prefix, bit)
                self.expand(child, f"{prefix}{name}/", child_scope, path + (name,))
                continue
            if cell not in self.cell_pins:
                raise NetlistError(f"{prefix}{name}: cell {cell} has no LEF view and no netlist")
            directions = self.cell_pins[cell]
            connections = {}
            for pin, bits in pins:
                if pin in directions:
                    pin_bits = [pin]
                else:
                    pin_bits = bus_pins(directions, pin)
                    if not pin_bits:
                        raise NetlistError(f"{prefix}{name}: cell {cell} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{prefix}{name}: {len(bits)} bits on pin {pin} of {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    connections[pin_bit] = self.net(scope, prefix, bit)
            self.instances.append((cell, prefix + name, connections))
            self.paths.append(path + (name,))

    def finish(self):
        self.instances = [(cell, name, {pin: self.find(net) for pin, net in pins.items()})
                          for cell, name, pins in self.instances]
        self.ports = [(bit, direction, self.find(net)) for bit, direction, net in self.ports]
        self.drivers = {}
        self.loads = {}
        for index, (cell, _, pins) in enumerate(self.instances):
            directions = self.cell_pins[cell]
            for pin, net in pins.items():
                if directions[pin] == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.input_ports = {}
        self.output_ports = {}
        for bit, direction, net in self.ports:
            if direction == "input":
                self.input_ports[net] = bit
            else:
                self.output_ports.setdefault(net, []).append(bit)

    def reference(self, index, pin=None):
        """Hierarchical reference to an instance, or to one of its pins, from the level's top."""
        words = [part if PLAIN_NAME.match(part) else part + " " for part in self.paths[index]]
        if pin is not None:
            words.append(pin)
        return ".".join(words)

    def output_net(self, index, pins=("Y",)):
        connections = self.instances[index][2]
        for pin in pins:
            if pin in connections:
                return connections[pin]
        return None

    def trace_back(self, net, limit=1000):
        """The input port behind a net through buffers, inverters and clock gates, its inversion, and the clock
        gates passed, nearest first. The port is None where another cell or several drivers stand in the way."""
        inverted = 0
        gates = []
        for _ in range(limit):
            if net in self.input_ports:
                return self.input_ports[net], inverted, gates
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted, gates
            index = drivers[0][0]
            cell, _, connections = self.instances[index]
            if BUFFER_CELL.match(cell):
                net = connections.get("A")
            elif INVERTER_CELL.match(cell):
                net = connections.get("A")
                inverted = 1 - inverted
            elif CLOCK_GATE_CELL.match(cell):
                net = connections.get("CLK")
                gates.append(index)
            else:
                return None, inverted, gates
            if net is None:
                return None, inverted, gates
        return None, inverted, gates

    def gated_registers(self, clock_pins=("CLK",)):
        """Registers whose clock passes a clock gate, each with the gates on its way, nearest first, and every gate
        of the netlist with the registers behind it (through buffers, inverters and other gates)."""
        gates = {index: [] for index, (cell, _, _) in enumerate(self.instances) if CLOCK_GATE_CELL.match(cell)}
        registers = {}
        for index, (cell, _, connections) in enumerate(self.instances):
            if CLOCK_GATE_CELL.match(cell):
                continue
            for pin in clock_pins:
                if pin not in connections:
                    continue
                _, _, passed = self.trace_back(connections[pin])
                if passed:
                    registers[index] = passed
                    for gate in passed:
                        gates[gate].append(index)
        return registers, gates

    def net_name(self, net):
        for value, constant in self.constants.items():
            if self.find(constant) == net:
                return value
        return self.names[net]



def gate_models(model_files, cells, out_dir):
    """Models of the clock gate cells used, from the project's own files, a copy for each other threshold flavour
    and for each drive strength that has no model of its own. Returns the files and the RVT names of the cells, which
    the kit's copies must leave out."""
    sources = {}
    for path in model_files:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"clock gate model {path} is missing")
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            sources[name] = path.resolve()
    out_dir = Path(out_dir)
    files = []
    replaced = set()
    missing = []
    for cell in sorted(cells):
        own = FLAVOUR_SUFFIX.sub("_ASAP7_75t_R", cell)
        base = own if own in sources else GATE_DRIVE.sub("ICGx1", own)
        if base not in sources:
            missing.append(cell)
            continue
        replaced.add(own)
        if cell == base:
            files.append(sources[base])
            continue
        out_dir.mkdir(parents=True, exist_ok=True)
        copy = out_dir / f"{cell}{sources[base].suffix}"
        copy.write_text(re.sub(r"\b" + re.escape(base) + r"\b", cell, sources[base].read_text()))
        files.append(copy)
    if missing:
        raise NetlistError(f"no model for clock gate {', '.join(missing)}")
    return sorted(set(files)), replaced


def kit_cell_models(kit_files, flavours, out_dir, drop=()):
    """Copies of the kit's cell models, one a threshold flavour, without the modules named in drop."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    module_block = re.compile(r"(?:`timescale[^\n]*\n)?(?:`celldefine\s*\n)?module\s+(\w+).*?endmodule\s*"
                              r"(?:`endcelldefine)?", re.S)
    for kit_file in kit_files:
        kit_file = Path(kit_file)
        if not kit_file.is_file():
            raise NetlistError(f"cell models {kit_file} are missing")
        text = kit_file.read_text()
        if drop:
            text = module_block.sub(lambda match: "" if match.group(1) in drop else match.group(0), text)
        for flavour in flavours:
            copy = out_dir / f"{kit_file.stem}_{flavour}{kit_file.suffix}"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(copy)
    return written
