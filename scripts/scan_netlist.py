import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin name: list of net bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# PARSING

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
            raise NetlistError(f"{self.path}: expected '{expected}' at '{token}' in: {context}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number at '{token}'")
        return int(token)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.port_order.append(token)
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assignment(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            instance = Instance("assign", f"assign {left}")
            instance.pins = {"A": [right], "Y": [left]}
            module.instances.append(instance)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {cell} are not read")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_modules(path):
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: '{parser.peek()}' outside a module")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# CELL PORTS
# Output pins of the library cells and macros, read from their models

def read_outputs(paths):
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    declaration = re.compile(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]+\]\s*)?([\w\s,]+?)\s*[;,)]")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            body = body[:body.find("endmodule")] if "endmodule" in body else body
            pins = set()
            for match in declaration.finditer(body):
                pins.update(part.strip() for part in match.group(1).split(",") if part.strip())
            outputs[name] = pins
    return outputs


def connect(modules, cell_outputs):
    for module in modules.values():
        for instance in module.instances:
            module.by_name[plain_name(instance.name)] = instance
            if instance.cell == "assign":
                outputs = {"Y"}
            elif instance.cell in modules:
                block = modules[instance.cell]
                outputs = {port for port in block.port_order if block.directions.get(port) == "output"}
            elif instance.cell in cell_outputs:
                outputs = cell_outputs[instance.cell]
            else:
                raise NetlistError(f"{module.name}: no model of cell {instance.cell}")
            for pin, bits in instance.pins.items():
                table = module.drivers if pin in outputs else module.loads
                for position, bit in enumerate(bits):
                    if pin in outputs:
                        table[bit] = (instance, pin, position)
                    else:
                        table.setdefault(bit, []).append((instance, pin, position))


def pin_bit(modules, instance, pin, index):
    """Net of bit index of a bus pin of a block instance."""
    block = modules[instance.cell]
    names = block.bits(pin)
    position = names.index(f"{pin}[{index}]") if f"{pin}[{index}]" in names else None
    bits = instance.pins.get(pin, [])
    if position is None or position >= len(bits):
        return None
    return bits[position]


# CLOCKS

def clock_source(module, net):
    """Port that drives a clock net and the number of inverters on the way."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{module.name}: clock loop at {net}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            port = net.split("[")[0]
            if module.directions.get(port) == "input":
                return net, inversions
            raise NetlistError(f"{module.name}: clock net {net} has no driver")
        instance = driver[0]
        if instance.cell == "assign" or BUFFER.match(instance.cell):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.cell):
            net = instance.pins["A"][0]
            inversions += 1
        else:
            raise NetlistError(f"{module.name}: clock net {net} passes {instance.cell} {plain_name(instance.name)}")


def storage_kind(master, inversions=0):
    """Rising or falling flop, or latch open while its clock port is high or
    low, for a master whose clock pin sees the port through inversions."""
    flop = SCAN_FLOP.match(master)
    latch = LATCH.match(master)
    if flop:
        rising = (flop.group(1) == "H") != bool(inversions % 2)
        return ("flop", "rise" if rising else "fall")
    if latch:
        high = (latch.group(1) == "H") != bool(inversions % 2)
        return ("latch", "high" if high else "low")
    return None


def element_sense(module, instance, master=None):
    """Kind of a chain element and its clock port. The master may come from a
    report, the clock path always comes from the netlist."""
    master = master or instance.cell
    if "CLK" not in instance.pins:
        raise NetlistError(f"{plain_name(instance.name)} ({instance.cell}) has no clock pin")
    port, inversions = clock_source(module, instance.pins["CLK"][0])
    kind = storage_kind(master, inversions)
    if kind is None:
        raise NetlistError(f"{plain_name(instance.name)} ({master}) is no scan element")
    return kind, port


# CHAIN TRACE

def next_elements(modules, module, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and module.directions.get("scan_out") == "output":
            found.append(("port", net, inverted))
        for instance, pin, position in module.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("element", instance, inverted))
            elif LATCH.match(instance.cell) and pin == "D":
                found.append(("element", instance, inverted))
            elif instance.cell in modules and pin == "scan_in":
                index = int(modules[instance.cell].bits("scan_in")[position].split("[")[1][:-1])
                found.append(("block", (instance, index), inverted))
            elif instance.cell == "assign" or BUFFER.match(instance.cell):
                pending.append((instance.pins["Y"][0], inverted))
            elif INVERTER.match(instance.cell):
                pending.append((instance.pins["Y"][0], inverted ^ 1))
    return found


def trace_chain(modules, module, chain):
    """Elements of one chain from scan_in to scan_out. Each step is
    ('element', instance) or ('block', instance, index); the result also
    counts the inverting stages: scan flops (QN) and inverters."""
    net = f"scan_in[{chain}]"
    steps = []
    inversions = 0
    while True:
        found = next_elements(modules, module, net)
        if len(found) != 1:
            places = ", ".join(str(item[1]) if item[0] == "port" else
                               plain_name(item[1].name) if item[0] == "element" else
                               plain_name(item[1][0].name) for item in found) or "nothing"
            raise NetlistError(f"{module.name} chain {chain}: after {len(steps)} elements the chain reaches {places}")
        kind, target, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise NetlistError(f"{module.name} chain {chain}: ends at {target}")
            return steps, inversions
        if kind == "block":
            instance, index = target
            inner_steps, inner_inversions = trace_chain(modules, modules[instance.cell], index)
            inversions += inner_inversions
            steps.append(("block", instance, index))
            net = pin_bit(modules, instance, "scan_out", index)
            if net is None:
                raise NetlistError(f"{module.name}: scan_out[{index}] of {plain_name(instance.name)} is open")
        else:
            steps.append(("element", target))
            if SCAN_FLOP.match(target.cell):
                inversions += 1
                net = target.pins["QN"][0]
            else:
                net = target.pins["Q"][0]
        if len(steps) > 100000:
            raise NetlistError(f"{module.name} chain {chain}: no end after 100000 elements")
