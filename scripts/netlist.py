import glob
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, path):
    position, size = 0, len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: can't read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else max(len(bits), 32)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits_of(name)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.index = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: ends early")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.path}: expected {value!r}, found {item[1]!r} (token {self.index})")
        self.index += 1
        return item

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text
        if kind == "name":
            return text
        raise NetlistError(f"{self.path}: expected a name, found {text!r}")

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.index < len(self.items):
            kind, text = self.take()
            if text == "module":
                module = self.module()
                found[module.name] = module
            elif text in ("primitive", "table", "specify"):
                raise NetlistError(f"{self.path}: {text} is not structural Verilog")
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, text = self.peek()
                if text in DIRECTIONS:
                    self.declaration(module, inline=True)
                    continue
                if text == ",":
                    self.take()
                    continue
                module.ports.append(self.identifier())
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in DIRECTIONS or text in ("wire", "tri", "supply0", "supply1", "reg", "wand", "wor"):
                self.declaration(module)
            elif text == "assign":
                self.assign(module)
            elif text in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {text!r} in module {module.name}")

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            kind, text = self.take()
            depth += text == "("
            depth -= text == ")"
            if depth == 0:
                return

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def declaration(self, module, inline=False):
        word = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed", "logic"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if span:
                module.ranges[name] = span
            if word in DIRECTIONS:
                module.direction[name] = word
                if inline:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.path}: a net declaration with a value ({name})")
            if self.peek()[1] == ",":
                if inline and self.peek(1)[1] in DIRECTIONS:
                    self.take()
                    return
                self.take()
                continue
            break
        if not inline:
            self.take(";")

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(text)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{text}")
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["1'b0"] * len(left) + right)[-len(left):]
            module.assigns += list(zip(left, right))
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.skip_group()
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_modules(paths):
    found = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        found.update(Parser(text, path).modules())
    return found


def read_lef_directions(paths):
    """Pin directions of every LEF macro, by macro and pin bit."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def kit_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(f"{flow}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [f"{flow}/platforms/asap7/lef/fakeregfile_128x64.lef"]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or len(lefs) < 4:
        raise NetlistError(f"kit LEF files missing: {missing or 'cell LEFs'}")
    return lefs


class Design:
    """One module flattened to its own level: nets, drivers and loads, with submodules as boxes."""

    def __init__(self, modules, top, directions):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.modules = modules
        self.module = modules[top]
        self.directions = directions
        self.parent = {}
        for left, right in self.module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        self.cells = {}
        for instance in self.module.instances:
            self.cells[instance.name] = instance
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance.cell, pin, len(bits))
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(instance.name, name)] = net
                    direction = self.direction(instance.cell, name)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance.name, name))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))
        for port in self.module.ports:
            for bit in self.module.bits_of(port):
                net = self.find(bit)
                if self.module.direction.get(port) == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # a constant or a port keeps its name as the net's root
        if is_constant(left) or left.split("[")[0] in self.module.direction:
            left, right = right, left
        self.parent[left] = right

    def pin_bits(self, cell, pin, width):
        escaped = re.fullmatch(r"\\(\w+)\[(\d+)\]", pin)
        if escaped and width == 1:
            return [f"{escaped.group(1)}[{escaped.group(2)}]"]
        if cell in self.modules:
            names = self.modules[cell].port_bits(pin)
            if len(names) != width:
                raise NetlistError(f"{cell}.{pin} has {len(names)} bits, connected to {width}")
            return names
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin.split("[")[0], "input")
        known = self.directions.get(cell)
        if known is None:
            raise NetlistError(f"cell {cell} has no LEF view")
        if pin not in known:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return known[pin]


def load(paths, top, lefs=None):
    modules = read_modules(paths)
    return Design(modules, top, read_lef_directions(lefs or kit_lefs()))


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
