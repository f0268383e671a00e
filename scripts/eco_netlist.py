"""Flat gate-level netlists and Liberty cell functions, for the minimal-patch tool."""

import gzip
import hashlib
import re

import numpy as np

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANTS = ("1'b0", "1'b1")


class NetlistError(Exception):
    pass


def verilog_name(key, port_bits=()):
    """How a net or instance key is written back: port bits plain, the rest escaped where needed."""
    if key in CONSTANTS or PLAIN.match(key) or key in port_bits:
        return key
    return "\\" + key + " "


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module: ports with their bits, and instances with pin-to-bit connections (MSB first)."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self._read(path)
        self.by_name = {instance.name: instance for instance in self.instances}

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
        position = 0

        def statement():
            nonlocal position
            end = position
            while tokens[end] != ";":
                end += 1
            words = tokens[position:end]
            position = end + 1
            return words

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                words = statement()
                self.module = words[1]
                self.port_order = [item for item in words[3:-1] if item not in (",",)]
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                words = statement()
                width = None
                rest = words[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    width = (msb, lsb)
                    rest = rest[5:]
                for name in [item for item in rest if item != ","]:
                    name = name.lstrip("\\")
                    if width:
                        self.vectors[name] = width
                    if word != "wire":
                        self.ports[name] = (word, width)
            elif word == "assign":
                words = statement()
                split = words.index("=")
                left = self._bits(words[1:split])
                right = self._bits(words[split + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            else:
                words = statement()
                master = words[0]
                name = words[1].lstrip("\\")
                pins = {}
                index = 2
                if words[index] == "#":
                    raise NetlistError(f"{path}: parameters on {name}")
                index += 1
                while index < len(words) - 1:
                    if words[index] == ",":
                        index += 1
                        continue
                    if words[index] != ".":
                        raise NetlistError(f"{path}: unparsed connection at {name}: {words[index:index + 4]}")
                    pin = words[index + 1]
                    depth = 0
                    start = index + 2
                    scan = start
                    while True:
                        if words[scan] == "(":
                            depth += 1
                        elif words[scan] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        scan += 1
                    pins[pin] = self._bits(words[start + 1:scan])
                    index = scan + 1
                self.instances.append(Instance(master, name, pins))

    def _bits(self, words):
        """Bits of an expression (name, name[i], name[a:b], constant or concatenation), MSB first."""
        words = [word for word in words]
        if not words:
            return []
        if words[0] == "{":
            inner = words[1:-1]
            bits = []
            part = []
            depth = 0
            for word in inner + [","]:
                if word == "," and depth == 0:
                    bits.extend(self._bits(part))
                    part = []
                    continue
                if word in "{[":
                    depth += 1
                elif word in "}]":
                    depth -= 1
                part.append(word)
            return bits
        word = words[0]
        match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", word)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [CONSTANTS[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]
        name = word.lstrip("\\")
        if len(words) > 1 and words[1] == "[":
            if words[3] == ":":
                msb, lsb = int(words[2]), int(words[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [f"{name}[{words[2]}]"]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            kind, width = self.ports[name]
            if kind != direction:
                continue
            if width:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(name)
        return bits

    def header(self):
        lines = [f"module {self.module}({', '.join(self.port_order)});"]
        for name in self.port_order:
            kind, width = self.ports[name]
            lines.append(f"  {kind} {'[%d:%d] ' % width if width else ''}{name};")
        return lines


def write_verilog(path, netlist, instances, extra_wires=()):
    """Write a flat netlist with the ports of netlist and the given instances."""
    port_bits = set(netlist.port_bits("input")) | set(netlist.port_bits("output")) | set(netlist.port_bits("inout"))
    wires = set(extra_wires)
    for instance in instances:
        for bits in instance.pins.values():
            wires.update(bit for bit in bits if bit not in port_bits and bit not in CONSTANTS)
    lines = netlist.header()
    for wire in sorted(wires):
        lines.append(f"  wire {verilog_name(wire)};")
    for instance in instances:
        connections = []
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                connections.append(f".{pin}({verilog_name(bits[0], port_bits)})")
            else:
                connections.append(f".{pin}({{ {', '.join(verilog_name(bit, port_bits) for bit in bits)} }})")
        lines.append(f"  {instance.master} {verilog_name(instance.name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = "comb"


def read_liberty(paths, wanted=None):
    """Pin directions, output functions and the kind of each cell (comb, ff, latch, icg, box)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match:
                    name = match.group(1)
                    cell = Cell(name) if wanted is None or name in wanted else None
                    if cell:
                        cells[name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(2)
                    cell.pins.setdefault(pin, None)
                    continue
                if re.match(r"(ff|ff_bank)\s*\(", stripped):
                    cell.kind = "ff"
                elif re.match(r"(latch|latch_bank)\s*\(", stripped):
                    cell.kind = "latch"
                elif stripped.startswith("clock_gating_integrated_cell") or stripped.startswith("statetable"):
                    cell.kind = "icg"
                elif pin and stripped.startswith("direction"):
                    if cell.pins[pin] is None:
                        cell.pins[pin] = stripped.split(":")[1].strip(" ;")
                elif pin and re.match(r"function\s*:", stripped):
                    cell.functions[pin] = stripped.split(":", 1)[1].strip(' ;"')
    for cell in cells.values():
        if cell.kind == "comb" and not cell.functions:
            cell.kind = "box"
    return cells


def compile_function(expression, inputs):
    """A Liberty Boolean function as Python source over numpy words named by pin."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()})"
        else:
            word = take()
            if word == "(":
                value = parse_or()
                if take() != ")":
                    raise NetlistError(f"unbalanced function {expression}")
            elif word == "0":
                value = "ZERO"
            elif word == "1":
                value = "ONE"
            elif word in inputs:
                value = f"v[{inputs.index(word)}]"
            else:
                raise NetlistError(f"unknown pin {word} in function {expression}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    source = parse_or()
    if position != len(tokens):
        raise NetlistError(f"unparsed function {expression}")
    return source


def random_words(name, words, seed):
    """Random patterns of one source, the same for the same name and seed.

    Half of the words are uniform, which serve address decodes. In the rest each word of
    each source leans towards 0 or 1 (a probability of 1/2 to 1/1024), so that a wide AND or
    a compare with zero, which uniform patterns almost never meet, is met often.
    """
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    draws = generator.integers(0, np.iinfo(np.uint64).max, size=(10, words), dtype=np.uint64, endpoint=True)
    value = draws[0].copy()
    leaning = generator.integers(0, 2, size=words).astype(bool)
    depth = generator.integers(0, 10, size=words)
    for level in range(1, 10):
        deeper = depth >= level
        value = np.where(deeper & leaning, value & draws[level], value)
        value = np.where(deeper & ~leaning, value | draws[level], value)
    uniform = np.arange(words) % 2 == 0
    return np.where(uniform, draws[0], value)
