#!/usr/bin/env python3
"""Scan shift simulation of every chain of a placed or routed netlist in Verilator."""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIB_FILES = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
]
MACRO_LEFS = ["fakeram_256x64", "fakeram7_128x64", "fakeram_32x46"]


class TraceError(Exception):
    pass


# liberty

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # a space between two operands is an AND in Liberty
    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed rest of {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def verilog_of(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "pin":
        return node[1]
    if kind == "not":
        return f"~{verilog_of(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(node[1])} {operator} {verilog_of(node[2])})"


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        depth = 0
        group = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                    if match:
                        name = match[1]
                        cell = {"pins": {}, "ff": None, "latch": None} if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
                    if match:
                        group = (match[1], match[2].strip())
                        if match[1] == "pin":
                            cell["pins"][group[1]] = {}
                        else:
                            names = [part.strip() for part in group[1].split(",")]
                            cell[match[1]] = {"names": names}
                    else:
                        group = None
                elif cell is not None and depth == 3 and group:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match[1], match[2].strip()
                        if group[0] == "pin" and key in ("direction", "function"):
                            cell["pins"][group[1]][key] = value
                        elif group[0] in ("ff", "latch") and key in ("next_state", "clocked_on", "data_in", "enable"):
                            cell[group[0]][key] = value
                depth += line.count("{") - line.count("}")
                if depth < 2:
                    cell = None
                if depth < 3:
                    group = None
    for name, cell in cells.items():
        for pin in cell["pins"].values():
            if "function" in pin:
                pin["function"] = parse_expression(pin["function"])
        for kind, key in (("ff", "next_state"), ("ff", "clocked_on"), ("latch", "data_in"), ("latch", "enable")):
            if cell[kind] and key in cell[kind]:
                cell[kind][key] = parse_expression(cell[kind][key])
    return cells


# netlist

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.))", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match[1]:
            continue
        if match[2]:
            tokens.append(("id", match[2][1:]))
        elif match[3]:
            tokens.append(("id", match[3]))
        elif match[4]:
            tokens.append(("num", match[4]))
        elif match[5] and not match[5].isspace():
            tokens.append(("sym", match[5]))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    width, rest = text.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_netlist(text):
    tokens = tokenize(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected and token[1] != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {token[1]!r}")
        return token

    def peek():
        return tokens[position][1]

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind, value = take()
        if kind == "num":
            return constant_bits(value)
        if peek() == "[":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(tokens):
        kind, word = take()
        if word != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                kind, name = take()
                if kind == "id":
                    module.ports.append(name)
            take(")")
        take(";")
        while peek() != "endmodule":
            kind, word = take()
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = None
                if peek() == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            elif kind == "id":
                master = word
                if peek() == "#":
                    raise ValueError(f"netlist: parameters on {master} are not handled")
                name = take()[1]
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, name, pins))
            else:
                raise ValueError(f"netlist: unexpected {word!r} in module {module.name}")
        take("endmodule")
    return modules


class Flat:
    """Every cell of the top with nets joined across hierarchy and assigns."""

    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self._flatten(modules, self.top, "", None)
        self.cells = [(master, name, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
                      for master, name, pins in self.cells]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and the top's ports stay the names of their nets
        if second.startswith("1'b") or ("/" not in second and "/" in first):
            first, second = second, first
        self.parent[second] = first

    def _flatten(self, modules, module, prefix, ports):
        def local(bit):
            if bit.startswith("1'b"):
                return bit
            if ports is not None and bit in ports:
                return ports[bit]
            return prefix + bit

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise ValueError(f"netlist: {prefix}{name}.{pin} has {len(bits)} bits for {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        mapping[child_bit] = local(bit)
                self._flatten(modules, child, f"{prefix}{name}/", mapping)
            else:
                self.cells.append((master, prefix + name, {pin: [local(bit) for bit in bits] for pin, bits in pins.items()}))


# chain tracing

class Tracer:
    def __init__(self, flat, cells, held):
        self.flat = flat
        self.library = cells
        self.held = {flat.find(net): value for net, value in held.items()}
        self.drivers = {}
        self.by_name = {}
        for master, name, pins in flat.cells:
            self.by_name[name] = (master, pins)
            cell = cells.get(master)
            if not cell:
                continue
            for pin, bits in pins.items():
                if cell["pins"].get(pin, {}).get("direction") == "output" and bits:
                    self.drivers.setdefault(bits[0], []).append((name, pin))
        self.memo = {}
        self.inputs = {flat.find(bit) for port, direction in flat.top.directions.items() if direction == "input"
                       for bit in flat.top.bits(port)}

    def value(self, net, depth=0):
        """Constant value of a net during shift, or None where it is free."""
        if net.startswith("1'b"):
            return int(net[3])
        if net in self.held:
            return self.held[net]
        if net in self.memo or depth > 200:
            return self.memo.get(net)
        self.memo[net] = None
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            name, pin = drivers[0]
            master, pins = self.by_name[name]
            cell = self.library[master]
            function = cell["pins"][pin].get("function")
            if function and not cell["ff"] and not cell["latch"]:
                values = {}
                for variable in variables(function):
                    values[variable] = self.value(pins[variable][0], depth + 1) if pins.get(variable) else None
                    if values[variable] is None:
                        break
                else:
                    self.memo[net] = evaluate(function, values)
        return self.memo[net]

    def stage(self, name, pin):
        """Input net that feeds output pin of a cell during shift, whether it inverts, and whether it is a register."""
        master, pins = self.by_name[name]
        cell = self.library[master]
        function = cell["pins"][pin].get("function")
        if function is None:
            raise TraceError(f"{name} ({master}) pin {pin} has no function")
        if cell["ff"]:
            state = cell["ff"]
            names = state["names"]
            if "SI" not in pins or "SE" not in pins:
                raise TraceError(f"register {name} ({master}) has no scan input")
            if self.value(pins["SE"][0]) != 1:
                raise TraceError(f"scan enable of {name} is not held at 1")
            outputs = []
            for scan_in in (0, 1):
                for data in (0, 1):
                    inputs = {variable: 0 for variable in variables(state["next_state"])}
                    inputs.update(SE=1, SI=scan_in, D=data)
                    following = evaluate(state["next_state"], inputs)
                    inner = {names[0]: following, names[1]: 1 - following}
                    outputs.append(evaluate(function, inner))
            if outputs not in ([0, 0, 1, 1], [1, 1, 0, 0]):
                raise TraceError(f"{name} ({master}) does not pass SI to {pin}")
            return pins["SI"][0], outputs[0] == 1, True
        if cell["latch"]:
            state = cell["latch"]
            names = state["names"]
            data = variables(state["data_in"])
            if len(data) != 1:
                raise TraceError(f"latch {name} ({master}) has data {data}")
            source = data.pop()
            outputs = []
            for bit in (0, 1):
                inner = {names[0]: evaluate(state["data_in"], {source: bit})}
                if len(names) > 1:
                    inner[names[1]] = 1 - inner[names[0]]
                outputs.append(evaluate(function, inner))
            if outputs not in ([0, 1], [1, 0]):
                raise TraceError(f"latch {name} ({master}) does not pass {source} to {pin}")
            return pins[source][0], outputs[0] == 1, False
        free = []
        values = {}
        for variable in variables(function):
            if not pins.get(variable):
                raise TraceError(f"{name} ({master}) pin {variable} is unconnected")
            values[variable] = self.value(pins[variable][0])
            if values[variable] is None:
                free.append(variable)
        if len(free) != 1:
            raise TraceError(f"{name} ({master}) has free inputs {sorted(free) or 'none'} on the chain")
        outputs = []
        for bit in (0, 1):
            values[free[0]] = bit
            outputs.append(evaluate(function, values))
        if outputs not in ([0, 1], [1, 0]):
            raise TraceError(f"{name} ({master}) holds the chain at {outputs[0]}")
        return pins[free[0]][0], outputs[0] == 1, False

    def trace(self, scan_in, scan_out):
        """Registers from scan_in to scan_out in shift order, and the number of inverting stages."""
        start = self.flat.find(scan_in)
        net = self.flat.find(scan_out)
        registers = []
        inverting = 0
        seen = set()
        while net != start:
            if net in seen:
                raise TraceError(f"loop at net {net}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if net.startswith("1'b"):
                raise TraceError(f"reaches constant {net} after {len(registers)} registers from the output")
            if not drivers and net in self.inputs:
                raise TraceError(f"reaches input {net} after {len(registers)} registers from the output")
            if not drivers:
                raise TraceError(f"net {net} has no driver, {len(registers)} registers from the output")
            if len(drivers) > 1:
                raise TraceError(f"net {net} has {len(drivers)} drivers")
            name, pin = drivers[0]
            net, inverts, register = self.stage(name, pin)
            inverting += inverts
            if register:
                registers.append(name)
        registers.reverse()
        return registers, inverting


# chain list

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 3 or not parts[0].isdigit() or not parts[1].isdigit():
                raise ValueError(f"{path}:{number}: expected 'chain position instance', found {line.strip()!r}")
            chain, position = int(parts[0]), int(parts[1])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise ValueError(f"{path}:{number}: position {position} of chain {chain} out of order")
            # the flow writes Tcl-quoted names
            entries.append(re.sub(r"\\(.)", r"\1", parts[2]))
    return chains


def pattern(chain, length):
    generator = random.Random(1000 + chain)
    bits = []
    level = generator.randint(0, 1)
    while len(bits) < length:
        bits += [level] * generator.randint(1, 8)
        level ^= 1
    return bits[:length]


# cell models

def cell_models(masters, library, folder):
    """Kit models of every flavour used, with registers and latches from their Liberty function."""
    folder.mkdir(parents=True, exist_ok=True)
    generated = []
    lines = []
    for master in sorted(masters):
        cell = library.get(master)
        if not cell or not (cell["ff"] or cell["latch"]):
            continue
        generated.append(master)
        pins = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output"))
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
        state = cell["ff"] or cell["latch"]
        names = state["names"]
        lines.append(f"  reg {names[0]};")
        if len(names) > 1 and names[1]:
            lines.append(f"  wire {names[1]} = ~{names[0]};")
        if cell["ff"]:
            clock = state["clocked_on"]
            edge = f"posedge {clock[1]}" if clock[0] == "pin" else f"negedge {clock[1][1]}"
            lines.append(f"  always @({edge}) {names[0]} <= {verilog_of(state['next_state'])};")
        else:
            lines.append(f"  always_latch if ({verilog_of(state['enable'])}) {names[0]} <= {verilog_of(state['data_in'])};")
        for pin in pins:
            function = cell["pins"][pin].get("function")
            if cell["pins"][pin]["direction"] == "output" and function:
                lines.append(f"  assign {pin} = {verilog_of(function)};")
        lines += ["endmodule", ""]
    (folder / "registers.v").write_text("\n".join(lines))

    # the kit's own register models race in Verilator, since a chain shifts through in one edge
    files = [folder / "registers.v"]
    kit = PLATFORM / "verilog" / "stdcell"
    flavours = {match[1] for master in masters if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))}
    for source in sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        for flavour in sorted(flavours):
            copy = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            for master in generated:
                copy = re.sub(rf"\bmodule {master}\b.*?\bendmodule\b", "", copy, flags=re.S)
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(copy)
            files.append(target)
    return files, generated


def stubs(flat, modelled, folder):
    """Empty modules for cells without a model: macros, taps and fill, which the shift does not pass."""
    widths = {}
    for master, _, pins in flat.cells:
        if master in modelled:
            continue
        ports = widths.setdefault(master, {})
        for pin, bits in pins.items():
            ports[pin] = max(ports.get(pin, 0), len(bits))
    lines = []
    for master, ports in sorted(widths.items()):
        lines.append(f"module {master} ({', '.join(ports)});")
        for pin, width in ports.items():
            lines.append(f"  input {'[%d:0] ' % (width - 1) if width > 1 else ''}{pin};")
        lines += ["endmodule", ""]
    path = folder / "stubs.v"
    path.write_text("\n".join(lines))
    return path, sorted(widths)


# harness

def harness(top, module, chains, expected_polarity, clocks, held, scan_in, scan_out, cycles, folder):
    count = max(chains) + 1
    stimulus, expected, mask = [], [], []
    patterns = {chain: pattern(chain, cycles) for chain in chains}
    for cycle in range(cycles):
        stimulus.append("".join(str(patterns[chain][cycle]) if chain in chains else "0" for chain in reversed(range(count))))
        bits, checks = [], []
        for chain in reversed(range(count)):
            length = len(chains.get(chain, []))
            source = cycle + 1 - length
            if chain in chains and source >= 0:
                bits.append(str(patterns[chain][source] ^ expected_polarity[chain]))
                checks.append("1")
            else:
                bits.append("0")
                checks.append("0")
        expected.append("".join(bits))
        mask.append("".join(checks))
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("mask", mask)):
        (folder / f"{name}.mem").write_text("\n".join(rows) + "\n")

    connections = []
    declarations = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif port in clocks:
            connections.append(f".{port}(clk)")
        elif direction == "input":
            value = held.get(port, 0)
            connections.append(f".{port}({width}'d{value})")
        else:
            declarations.append(f"  wire [{width - 1}:0] open_{len(declarations)};")
            connections.append(f".{port}(open_{len(declarations) - 1})")
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] mask [CYCLES];
  int errors [CHAINS];
  int first [CHAINS];
  int checked [CHAINS];
{chr(10).join(declarations)}

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemb("{folder}/stimulus.mem", stimulus);
    $readmemb("{folder}/expected.mem", expected);
    $readmemb("{folder}/mask.mem", mask);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first[chain] = -1;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #2 clk = 1'b1;
      #3 clk = 1'b0;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[cycle][chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (first[chain] < 0) first[chain] = cycle + 1;
            errors[chain]++;
          end
        end
      end
      #2;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT chain %0d checked %0d errors %0d first %0d", chain, checked[chain], errors[chain], first[chain]);
    $display("SHIFT done");
    $finish;
  end
endmodule
"""
    path = folder / "scan_shift_tb.sv"
    path.write_text(text)
    return path


# netlist from a layout

def write_netlist(args, folder):
    target = folder / "netlist.v"
    if args.netlist:
        return [Path(path) for path in args.netlist]
    script = folder / "write_netlist.tcl"
    lines = []
    if args.def_file:
        lines.append(f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef")
        for flavour in ("L", "R", "SL"):
            lines.append(f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        for lef in args.lef or [PLATFORM / "lef" / f"{macro}.lef" for macro in MACRO_LEFS]:
            lines.append(f"read_lef {lef}")
        lines.append(f"read_def {Path(args.def_file).resolve()}")
        executable = "openroad"
    else:
        lines.append(f"read_db {Path(args.odb).resolve()}")
        # openroad can't read the router's database, so the router writes it, as the root Makefile exports it
        executable = os.environ.get("OPENROAD_EXE", "openroad")
    lines.append(f"write_verilog {target}")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run([executable, "-exit", "-no_splash", "-threads", str(args.threads), str(script)],
                            capture_output=True, text=True)
    (folder / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.exists():
        raise RuntimeError(f"netlist not written, see {folder / 'write_netlist.log'}")
    return [target]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", action="append", help="Verilog netlist, repeated for a hierarchy")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF, written to Verilog by openroad")
    source.add_argument("--odb", help="database, written to Verilog by OPENROAD_EXE")
    parser.add_argument("--lef", action="append", help="macro LEF for --def (default: the partition's SRAMs)")
    parser.add_argument("--chains", required=True, help="chain list, one 'chain position instance' a line")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--build", required=True, help="folder for the netlist, models, harness and simulation")
    parser.add_argument("--clock", action="append", help="clock ports, all pulsed together (default clk)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    args = parser.parse_args()
    started = time.time()
    clocks = args.clock or ["clk"]
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value, 0)

    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlists = write_netlist(args, folder)
    modules = {}
    for path in netlists:
        modules.update(parse_netlist(Path(path).read_text()))
    instantiated = {master for module in modules.values() for master, _, _ in module.instances}
    top = args.top or next(iter(name for name in modules if name not in instantiated))
    flat = Flat(modules, top)
    module = modules[top]
    print(f"netlist: {top}, {len(flat.cells)} cells from {', '.join(str(path) for path in netlists)}")

    masters = {master for master, _, _ in flat.cells}
    flavours = {match[1] for master in masters if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))}
    libraries = [PLATFORM / "lib" / "NLDM" / name.format(vt=FLAVOURS[flavour]) for flavour in sorted(flavours) for name in LIB_FILES]
    library = read_liberty(libraries, masters)

    named = clocks + [item.split("=")[0] for item in args.hold]
    missing = [port for port in named if module.directions.get(port) != "input"]
    if missing:
        raise SystemExit(f"{top} has no input {', '.join(missing)}")

    chains = read_chains(args.chains)
    if not chains:
        raise SystemExit(f"no chain in {args.chains}")
    scan_ins, scan_outs = module.bits(args.scan_in), module.bits(args.scan_out)
    for chain in chains:
        if f"{args.scan_in}[{chain}]" not in scan_ins or f"{args.scan_out}[{chain}]" not in scan_outs:
            raise SystemExit(f"chain {chain} has no port {args.scan_in}[{chain}] or {args.scan_out}[{chain}]")

    # trace each chain back from its output
    held_bits = {bit: value for port, value in held.items() if port in module.directions for bit in module.bits(port)}
    tracer = Tracer(flat, library, held_bits)
    polarity = {}
    problems = {}
    notes = {}
    for chain, entries in sorted(chains.items()):
        try:
            registers, inverting = tracer.trace(f"{args.scan_in}[{chain}]", f"{args.scan_out}[{chain}]")
        except TraceError as error:
            problems[chain] = f"not traced: {error}"
            # the simulation still runs, expecting one inversion a listed register
            polarity[chain] = len(entries) % 2
            continue
        polarity[chain] = inverting % 2
        notes[chain] = f"{inverting} inverting stages"
        if registers != entries:
            index = next((index for index, (one, other) in enumerate(zip(registers, entries)) if one != other),
                         min(len(registers), len(entries)))
            problems[chain] = (f"netlist has {len(registers)} registers, list {len(entries)}, first difference at "
                               f"position {index}")

    # models and harness
    cells_folder = folder / "cells"
    model_files, generated = cell_models(masters, library, cells_folder)
    modelled = set()
    for path in model_files:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    stub_file, stubbed = stubs(flat, modelled, cells_folder)
    longest = max(len(entries) for entries in chains.values())
    cycles = 2 * longest + 32
    bench = harness(top, module, chains, polarity, clocks, held, args.scan_in, args.scan_out, cycles, folder)
    print(f"models: {len(generated)} registers from Liberty, {len(stubbed)} cells as empty stubs ({', '.join(stubbed)})")

    # verilate and run
    binary = folder / "obj_dir" / "Vscan_shift_tb"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
               "--Mdir", str(folder / "obj_dir"), "-CFLAGS", "-O1", "--top-module", "scan_shift_tb",
               str(bench), *map(str, netlists), *map(str, model_files), str(stub_file)]
    binary.unlink(missing_ok=True)
    compile_start = time.time()
    with open(folder / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    compile_time = time.time() - compile_start
    lines = []
    if result.returncode == 0 and binary.exists():
        run = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                             capture_output=True, text=True)
        (folder / "simulation.log").write_text(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
    else:
        print(f"verilator failed, see {folder / 'verilator.log'}")
    results = {}
    for line in lines:
        match = re.match(r"SHIFT chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
        if match:
            results[int(match[1])] = tuple(int(group) for group in match.groups()[1:])
    finished = "SHIFT done" in lines

    # report
    passed = failed = 0
    for chain, entries in sorted(chains.items()):
        note = notes.get(chain, "")
        verdict = "PASS"
        reasons = []
        if problems.get(chain):
            reasons.append(problems[chain])
        if not finished or chain not in results:
            reasons.append("not simulated")
        else:
            checked, errors, first = results[chain]
            if checked == 0:
                reasons.append("no bit checked")
            elif errors:
                reasons.append(f"{errors} of {checked} bits wrong, first after clock {first}")
            else:
                note += f", {checked} bits right"
        if reasons:
            verdict = "FAIL"
            failed += 1
        else:
            passed += 1
        detail = "; ".join(part for part in [note] + reasons if part)
        print(f"chain {chain:2d}  {len(entries):5d} registers  {verdict}  ({detail})")
    print(f"verilator {compile_time:.0f} s, {cycles} clocks, total {time.time() - started:.0f} s, folder {folder}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not chains else 0


if __name__ == "__main__":
    sys.exit(main())
