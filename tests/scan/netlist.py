"""Cell functions from Liberty, structural netlists and the scan chains in them."""

import gzip
import re
from dataclasses import dataclass, field


# liberty
@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    flop: dict = field(default_factory=dict)
    sequential: bool = False
    clock_gate: bool = False

    @property
    def is_scan_flop(self):
        return bool(self.flop) and {"SE", "SI"} <= set(self.inputs)

    @property
    def follower(self):
        """(input, inverts) of a buffer or inverter, else None."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        function = next(iter(self.outputs.values())).replace(" ", "")
        if function in (pin, f"({pin})"):
            return pin, False
        if function in (f"!{pin}", f"(!{pin})", f"{pin}'"):
            return pin, True
        return None


LIBERTY_LINE = re.compile(
    r'^\s*(?:(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)'
    r'|(direction|function|next_state|clocked_on|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;)',
    re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        in_flop = False
        for match in LIBERTY_LINE.finditer(text):
            group, argument, attribute, value = match.groups()
            if group == "cell":
                cell = Cell(argument.strip().strip('"'))
                cells[cell.name] = cell
                pin, in_flop = None, False
            elif cell is None:
                continue
            elif group == "pin":
                pin, in_flop = argument.strip().strip('"'), False
            elif group == "ff":
                state, inverse = [name.strip() for name in argument.split(",")]
                cell.flop = {"state": state, "inverse": inverse}
                cell.sequential, in_flop, pin = True, True, None
            elif group in ("latch", "statetable"):
                cell.sequential, in_flop, pin = True, False, None
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = cell.sequential = True
            elif attribute in ("next_state", "clocked_on") and in_flop:
                cell.flop[attribute] = value.strip()
            elif attribute == "direction" and pin:
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs[pin] = None
            elif attribute == "function" and pin in cell.outputs:
                cell.outputs[pin] = value.strip()
    return cells


# netlist
TOKEN = re.compile(
    r"\\(\S+)"                      # escaped identifier
    r"|//[^\n]*|/\*.*?\*/"          # comments
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, based, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif based is not None:
            yield ("const", based)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", int(number))
        elif symbol is not None:
            yield ("symbol", symbol)


def constant_bits(text):
    size, _, digits = text.partition("'")
    base, digits = digits[0].lower(), digits[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)       # name: (direction, msb, lsb)
    ranges: dict = field(default_factory=dict)      # name: (msb, lsb) of every vector
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for name, (kind, _, _) in self.ports.items()
                if direction in (None, kind) for bit in self.bits(name)]


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = next(self.stream, None)

    def take(self):
        token, self.ahead = self.ahead, next(self.stream, None)
        return token

    def expect(self, value):
        token = self.take()
        if token is None or token[1] != value:
            raise ValueError(f"netlist: expected {value!r}, found {token!r}")

    def peek(self, value):
        return self.ahead is not None and self.ahead[1] == value

    def range(self):
        self.expect("[")
        msb = self.take()[1]
        self.expect(":")
        lsb = self.take()[1]
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        """The bits of an expression, most significant first."""
        if self.peek("{"):
            self.take()
            bits = self.expression(module)
            while self.peek(","):
                self.take()
                bits += self.expression(module)
            self.expect("}")
            return bits
        kind, value = self.take()
        if kind == "const":
            return constant_bits(value)
        if kind == "number":
            return constant_bits(f"32'd{value}")
        if not self.peek("["):
            return module.bits(value)
        self.take()
        first = self.take()[1]
        if self.peek(":"):
            self.take()
            last = self.take()[1]
            self.expect("]")
            step = -1 if first >= last else 1
            return [f"{value}[{index}]" for index in range(first, last + step, step)]
        self.expect("]")
        return [f"{value}[{first}]"]

    def modules(self):
        while self.ahead is not None:
            if self.take() == ("name", "module"):
                yield self.module()

    def module(self):
        module = Module(self.take()[1])
        while not self.peek(";"):
            self.take()
        self.take()
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek("[") else None
                names = [self.take()[1]]
                while self.peek(","):
                    self.take()
                    names.append(self.take()[1])
                self.expect(";")
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = (word, *(span or (None, None)))
            elif word == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                name = self.take()[1]
                pins = {}
                self.expect("(")
                while self.peek("."):
                    self.take()
                    pin = self.take()[1]
                    self.expect("(")
                    pins[pin] = [] if self.peek(")") else self.expression(module)
                    self.expect(")")
                    if self.peek(","):
                        self.take()
                self.expect(")")
                self.expect(";")
                module.instances.append(Instance(name, word, pins))
            else:
                raise ValueError(f"netlist: unexpected {word!r} in {module.name}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for module in Parser(handle.read()).modules():
                modules[module.name] = module
    return modules


# connectivity
class Design:
    """One module with the nets of its cells, blocks and ports as bits."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.net(left)] = self.net(right)
        self.loads = {}
        self.driver = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                output = self.direction(instance, pin) == "output"
                for pin_bit, bit in self.pin_bits(instance, pin, bits):
                    if output:
                        self.driver[self.net(bit)] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(self.net(bit), []).append((instance, pin_bit))
        self.outputs = {self.net(bit): bit for bit in module.port_bits("output")}
        self.inputs = set(module.port_bits("input"))

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def pin_bits(self, instance, pin, bits):
        """(pin bit name, net bit) pairs; a block's vector pin is named per bit."""
        child = self.modules.get(instance.master)
        if child is None or pin not in child.ranges:
            return [(pin, bit) for bit in bits]
        return list(zip(child.bits(pin), bits))

    def direction(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is not None:
            return "output" if pin in cell.outputs else "input"
        child = self.modules.get(instance.master)
        if child is not None and pin in child.ports:
            return child.ports[pin][0]
        return "unknown"

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        return self.net(bits[0]) if bits else None

    def scan_flops(self):
        return [instance for instance in self.module.instances
                if instance.master in self.cells and self.cells[instance.master].is_scan_flop]

    def blocks(self):
        return [instance for instance in self.module.instances if instance.master in self.modules]

    def block_pin_net(self, instance, pin_bit):
        name = pin_bit.partition("[")[0]
        for bit_name, bit in self.pin_bits(instance, name, instance.pins.get(name, [])):
            if bit_name == pin_bit:
                return self.net(bit)
        return None

    def clock_source(self, net, limit=256):
        """The port or block pin that a clock net comes from, through
        buffers, inverters and clock gates."""
        for _ in range(limit):
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            instance, pin = self.driver[net]
            cell = self.cells.get(instance.master)
            if cell is None:
                return f"{instance.name}/{pin}"
            if cell.clock_gate:
                net = self.pin_net(instance, "CLK")
            elif cell.follower:
                net = self.pin_net(instance, cell.follower[0])
            else:
                return f"{instance.name}/{pin}"
        return None


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)   # (design path, instance name)
    inverts: bool = False
    clocks: set = field(default_factory=set)
    error: str = ""
    hops: list = field(default_factory=list)    # (from, to, buffers, inverters)


def trace_chains(design, blocks=None, path=""):
    """Every chain from scan_in[i] forward through SI and QN of the scan flops,
    and through the chains of the blocks, to its scan_out."""
    blocks = blocks or {}
    inputs = design.module.bits("scan_in") if "scan_in" in design.module.ports else []
    chains = []
    for bit in inputs:
        index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
        chain = Chain(index)
        chains.append(chain)
        net, parity, seen, start = design.net(bit), False, set(), "port"
        while True:
            ends = follow(design, net, parity)
            if len(ends) != 1:
                where = chain.flops[-1][1] if chain.flops else bit
                chain.error = (f"open after {where}" if not ends else
                               f"forks after {where} into {len(ends)} branches")
                break
            kind, target, parity, buffers, inverters = ends[0]
            chain.hops.append((start, kind, buffers, inverters))
            start = kind
            if kind == "out":
                if target != f"scan_out[{index}]" and target != "scan_out":
                    chain.error = f"ends on {target}"
                break
            if kind == "flop":
                if target.name in seen:
                    chain.error = f"loops at {target.name}"
                    break
                seen.add(target.name)
                chain.flops.append((path, target.name))
                clock = design.clock_source(design.pin_net(target, "CLK"))
                chain.clocks.add(clock)
                parity = not parity
                net = design.pin_net(target, "QN")
                if net is None:
                    chain.error = f"{target.name} drives nothing"
                    break
                continue
            block, pin_bit = target
            inner = blocks[block.master][int(pin_bit[pin_bit.index("[") + 1:-1])]
            if inner.error:
                chain.error = f"through {block.name}: {inner.error}"
                break
            chain.flops.extend((f"{path}{block.name}/", name) for _, name in inner.flops)
            for clock in inner.clocks:
                chain.clocks.add(design.clock_source(design.block_pin_net(block, clock))
                                 if clock else None)
            parity ^= inner.inverts
            net = design.block_pin_net(block, pin_bit.replace("scan_in", "scan_out"))
            if net is None:
                chain.error = f"{block.name} {pin_bit} has no scan_out"
                break
        chain.inverts = parity
    return chains


def follow(design, net, parity):
    """The scan inputs, block scan inputs and scan outputs that a net reaches
    through buffers and inverters, each with its inversion and the number of
    buffers and inverters on the way."""
    ends, frontier, visited = [], [(net, parity, 0, 0)], set()
    while frontier:
        net, parity, buffers, inverters = frontier.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        if net in design.outputs and design.outputs[net].startswith("scan_out"):
            ends.append(("out", design.outputs[net], parity, buffers, inverters))
        for instance, pin in design.loads.get(net, []):
            cell = design.cells.get(instance.master)
            if cell is not None:
                if cell.is_scan_flop and pin == "SI":
                    ends.append(("flop", instance, parity, buffers, inverters))
                elif cell.follower:
                    output = next(iter(cell.outputs))
                    inverts = cell.follower[1]
                    frontier.append((design.pin_net(instance, output), parity ^ inverts,
                                     buffers + (not inverts), inverters + inverts))
            elif instance.master in design.modules and pin.startswith("scan_in"):
                ends.append(("block", (instance, pin), parity, buffers, inverters))
    return ends
