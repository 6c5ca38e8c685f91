"""Flat gate-level netlists, Liberty cell functions and bit-parallel simulation of both."""

import collections
import gzip
import hashlib
import re
import sys

import numpy as np


class NetlistError(Exception):
    pass


# Liberty

def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.gate = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def kind(self):
        if self.gate:
            return "box"
        if self.state is not None:
            return "register"
        if not self.pins:
            return "physical"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "box"


_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with _open_text(path) as text:
            depth = 0
            cell = None
            group = None
            group_depth = 0
            for line in text:
                match = _GROUP.match(line)
                if match:
                    kind, args = match.group(1), match.group(2).strip().strip('"')
                    if depth == 1 and kind == "cell":
                        cell = LibCell(args)
                        cells[args] = cell
                    elif cell is not None and depth == 2:
                        group = (kind, args)
                        group_depth = depth + 1
                        if kind == "ff":
                            cell.state = [name.strip() for name in args.split(",")]
                        elif kind in ("latch", "statetable"):
                            cell.gate = True
                elif cell is not None and group is not None and depth == group_depth:
                    match = _ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        kind, args = group
                        if kind in ("pin", "bus") and key == "direction":
                            cell.pins[args] = value
                        elif kind in ("pin", "bus") and key == "function":
                            cell.functions[args] = value
                        elif kind == "ff" and key == "next_state":
                            cell.next_state = value
                        elif kind == "ff" and key == "clocked_on":
                            cell.clock = value
                        elif key.startswith("clock_gate"):
                            cell.gate = True
                if "clock_gating_integrated_cell" in line and cell is not None:
                    cell.gate = True
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    group = None
                if depth <= 1:
                    cell = None
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells


# Boolean expressions of Liberty, compiled to functions of numpy words

_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text):
    tokens = []
    for name, constant, other in _TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other.strip():
            tokens.append(("op", other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            operand = primary()
            node = ("not", operand)
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise NetlistError(f"unbalanced function {text!r}")
        elif kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise NetlistError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, exclusive())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise NetlistError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(node) for node in tree[1:]))


# Verilog netlists

_VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\(\*.*?\*\))|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))",
    re.S)


def _tokens(text):
    tokens = []
    for comment, block, attribute, escaped, name, based, number, other in _VERILOG_TOKEN.findall(text):
        if comment or block or attribute:
            continue
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif name:
            tokens.append(("id", name))
        elif based:
            tokens.append(("based", based))
        elif number:
            tokens.append(("num", int(number)))
        elif other.strip():
            tokens.append(("op", other))
    return tokens


def _constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Cell:
    def __init__(self, type_name, name, connections):
        self.type = type_name
        self.name = name
        self.connections = connections


class Netlist:
    """One flat module: ports, vector ranges, cells and their bit-level connections."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.cells = []
        self.aliases = {}
        with open(path) as text:
            self._parse(_tokens(text.read()))
        if not self.cells:
            raise NetlistError(f"{path}: no cells")

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _parse(self, tokens):
        position = 0

        def expect(kind, value=None):
            nonlocal position
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: the file ends early")
            token = tokens[position]
            if token[0] != kind or (value is not None and token[1] != value):
                raise NetlistError(f"{self.path}: expected {value or kind}, found {token[1]!r}")
            position += 1
            return token[1]

        def at(value):
            return position < len(tokens) and tokens[position] == ("op", value)

        def expression():
            nonlocal position
            if at("{"):
                position += 1
                bits = []
                while True:
                    bits += expression()
                    if at(","):
                        position += 1
                        continue
                    expect("op", "}")
                    return bits
            kind, value = tokens[position]
            position += 1
            if kind == "based":
                return _constant_bits(value)
            if kind != "id":
                raise NetlistError(f"{self.path}: cannot read a connection at {value!r}")
            if at("["):
                position += 1
                high = expect("num")
                low = high
                if at(":"):
                    position += 1
                    low = expect("num")
                expect("op", "]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return self.bits(value)

        while position < len(tokens) and tokens[position] != ("id", "module"):
            position += 1
        expect("id", "module")
        self.name = expect("id")
        expect("op", "(")
        while not at(")"):
            self.port_order.append(expect("id"))
            if at(","):
                position += 1
        position += 1
        expect("op", ";")
        while True:
            keyword = expect("id")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bounds = None
                if at("["):
                    position += 1
                    high = expect("num")
                    expect("op", ":")
                    low = expect("num")
                    expect("op", "]")
                    bounds = (high, low)
                while True:
                    name = expect("id")
                    if bounds:
                        self.ranges[name] = bounds
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if at(","):
                        position += 1
                        continue
                    expect("op", ";")
                    break
            elif keyword == "assign":
                left = expression()
                expect("op", "=")
                right = expression()
                expect("op", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                if at("#"):
                    raise NetlistError(f"{self.path}: parameters on cell {keyword}")
                name = expect("id")
                expect("op", "(")
                connections = {}
                while not at(")"):
                    expect("op", ".")
                    pin = expect("id")
                    expect("op", "(")
                    bits = [] if at(")") else expression()
                    expect("op", ")")
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                    if at(","):
                        position += 1
                expect("op", ")")
                expect("op", ";")
                self.cells.append(Cell(keyword, name, connections))

    def ranges_of_ports(self):
        return {name: self.ranges.get(name) for name in self.ports}

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.ports.get(name) == direction for bit in self.bits(name)]


def register_name(instance):
    """The register's name without the synthesis tag, as in u_scan.covered[3]."""
    return instance.split("$", 1)[0]


def pin_base(pin):
    return pin.split("[", 1)[0]


# Simulation

class Simulation:
    """Values of every net of a netlist under drawn values of its ports, registers and macro outputs.

    A register's value is that of the RTL (the D pin's value at the edge), whatever polarity its
    cell stores, so two netlists of one design draw the same values for registers of one name.
    """

    def __init__(self, netlist, library, words=64, seed=1, ties=None):
        self.netlist = netlist
        self.library = library
        self.words = words
        self.seed = seed
        self.ties = ties or {}
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.values = {}
        self.source = {}
        self.driver = {}
        self.kind = {}
        self.trees = {}
        self.registers = {}
        self.data_pin = {}
        self.polarity = {}
        self.unknown = sorted({cell.type for cell in netlist.cells if cell.type not in library and cell.connections})
        if self.unknown:
            raise NetlistError(f"{netlist.path}: no Liberty view for {', '.join(self.unknown)}")
        self._classify()
        self._run()

    # Each eighth of the words is drawn with its own share of ones, so that wide compares and
    # one-hot selects, which uniform values almost never meet, take both values too.
    DENSITIES = (1, 1, 3, -3, 5, -5, 8, -8)

    def draw(self, key):
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
        generator = np.random.default_rng(int.from_bytes(digest, "little"))
        groups = np.array_split(np.arange(self.words), len(self.DENSITIES))
        value = np.zeros(self.words, dtype=np.uint64)
        for group, density in zip(groups, self.DENSITIES):
            draws = generator.integers(0, 2**64, size=(abs(density), len(group)), dtype=np.uint64, endpoint=False)
            if density > 0:
                value[group] = np.bitwise_and.reduce(draws, axis=0)
            else:
                value[group] = np.bitwise_or.reduce(draws, axis=0)
        return value

    def _classify(self):
        for cell in self.netlist.cells:
            if not cell.connections or self.library[cell.type].kind == "physical":
                self.kind[cell.name] = "physical"
                continue
            lib = self.library[cell.type]
            kind = lib.kind
            self.kind[cell.name] = kind
            for pin, net in cell.connections.items():
                if lib.pins.get(pin_base(pin)) == "output":
                    if net in self.driver:
                        raise NetlistError(f"{self.netlist.path}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
            if kind == "register":
                self.registers[register_name(cell.name)] = cell
                tree = compile_function(lib.next_state)
                inputs = pins_of(tree)
                data = [pin for pin in inputs if pin == "D"] or sorted(inputs)
                self.data_pin[cell.name] = data[0]
                probe = {pin: np.zeros(1, dtype=np.uint64) for pin in inputs}
                probe[data[0]] = np.ones(1, dtype=np.uint64)
                self.polarity[cell.name] = bool(evaluate(tree, probe, np.ones(1, dtype=np.uint64))[0] & np.uint64(1))

    def _start(self, net):
        if net in ("1'b0", "1'b1"):
            return (self.ones if net == "1'b1" else np.zeros(self.words, dtype=np.uint64)), ("constant", net)
        base = net.split("[", 1)[0]
        if net in self.ties or base in self.ties:
            value = self.ties.get(net, self.ties.get(base))
            return (self.ones if value else np.zeros(self.words, dtype=np.uint64)), ("constant", net)
        if self.netlist.ports.get(base) == "input":
            return self.draw("port:" + net), ("port", net)
        return None

    def _run(self):
        netlist = self.netlist
        for net, source in netlist.aliases.items():
            self.driver.setdefault(net, ("alias", source))
        stack = []
        for cell in netlist.cells:
            if self.kind[cell.name] == "physical":
                continue
            for pin, net in cell.connections.items():
                stack.append(net)
        for bit in netlist.port_bits("output"):
            stack.append(bit)
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            started = self._start(net)
            if started is not None and net not in self.driver:
                self.values[net], self.source[net] = started
                stack.pop()
                continue
            if net not in self.driver:
                self.values[net] = self.draw("open:" + net)
                self.source[net] = ("open", net)
                stack.pop()
                continue
            cell, pin = self.driver[net]
            if cell == "alias":
                if pin in self.values:
                    self.values[net] = self.values[pin]
                    self.source[net] = self.source.get(pin, ("logic", net))
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            kind = self.kind[cell.name]
            lib = self.library[cell.type]
            if kind == "register":
                value = self.draw("register:" + register_name(cell.name))
                stored = value if self.polarity[cell.name] else ~value
                state, complement = lib.state
                self.values[net] = evaluate(compile_function(lib.functions[pin_base(pin)]),
                                            {state: stored, complement: ~stored}, self.ones)
                self.source[net] = ("register", register_name(cell.name))
                stack.pop()
                continue
            if kind == "box":
                self.values[net] = self.draw(f"box:{cell.name}/{pin}")
                self.source[net] = ("box", f"{cell.name}/{pin}")
                stack.pop()
                continue
            tree = self.trees.get((cell.type, pin))
            if tree is None:
                tree = compile_function(lib.functions[pin])
                self.trees[(cell.type, pin)] = tree
            missing = [cell.connections[p] for p in pins_of(tree)
                       if cell.connections.get(p) is not None and cell.connections[p] not in self.values]
            if missing:
                if len(stack) > 4 * len(self.driver) + 1000:
                    raise NetlistError(f"{netlist.path}: a loop of logic through {cell.name}")
                stack.extend(missing)
                continue
            inputs = {}
            for p in pins_of(tree):
                if p not in cell.connections:
                    raise NetlistError(f"{netlist.path}: {cell.name} has no net on pin {p}")
                inputs[p] = self.values[cell.connections[p]]
            self.values[net] = evaluate(tree, inputs, self.ones)
            self.source[net] = ("logic", net)
            stack.pop()

    def signature(self, net):
        return self.values[net].tobytes()

    def constant_signatures(self):
        zero = np.zeros(self.words, dtype=np.uint64)
        return {zero.tobytes(), (~zero).tobytes()}


def read_library_or_exit(paths):
    try:
        return read_liberty(paths)
    except (OSError, NetlistError) as error:
        sys.exit(f"error: {error}")


# Writing

_SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def _identifier(name):
    return name if _SIMPLE.match(name) else f"\\{name} "


def _bit_parts(net):
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    return (match.group(1), int(match.group(2))) if match else (net, None)


def write_verilog(path, name, ports, port_order, ranges, cells):
    """Writes one flat module; ranges names the vectors, and a bit of any other net is a name of its own."""

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return net
        base, index = _bit_parts(net)
        if index is not None and base in ranges:
            return f"{_identifier(base)}[{index}]"
        return _identifier(net)

    used = set()
    for cell in cells:
        used.update(cell.connections.values())
    vectors = {}
    scalars = set()
    for net in used:
        if net in ("1'b0", "1'b1"):
            continue
        base, index = _bit_parts(net)
        if index is not None and base in ranges:
            if base not in ports:
                vectors[base] = ranges[base]
        elif net not in ports:
            scalars.add(net)
    with open(path, "w") as out:
        out.write(f"module {_identifier(name)}({', '.join(_identifier(port) for port in port_order)});\n")
        for port in port_order:
            bounds = f" [{ranges[port][0]}:{ranges[port][1]}]" if port in ranges else ""
            out.write(f"  {ports[port]}{bounds} {_identifier(port)};\n")
        for base in sorted(vectors):
            out.write(f"  wire [{vectors[base][0]}:{vectors[base][1]}] {_identifier(base)};\n")
        for net in sorted(scalars):
            out.write(f"  wire {_identifier(net)};\n")
        for cell in cells:
            buses = collections.defaultdict(dict)
            pins = []
            for pin, net in cell.connections.items():
                base, index = _bit_parts(pin)
                if index is None:
                    pins.append(f".{pin}({reference(net)})")
                else:
                    buses[base][index] = net
            for base, bits in buses.items():
                nets = [reference(bits[index]) for index in range(max(bits), -1, -1)]
                pins.append(f".{base}({{ {', '.join(nets)} }})")
            out.write(f"  {cell.type} {_identifier(cell.name)} (\n    " + ",\n    ".join(pins) + "\n  );\n")
        out.write("endmodule\n")
