#!/usr/bin/env python3
"""Scan shift of every chain of a placed or routed netlist in Verilator, and one capture through its closed clock gates."""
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
                        cell = ({"pins": {}, "ff": None, "latch": None, "gating": None, "statetable": None}
                                if name in wanted else None)
                        if cell is not None:
                            cells[name] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
                    table = re.match(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{(.*)", stripped)
                    gating = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", stripped)
                    if gating:
                        cell["gating"] = gating[1]
                    if table:
                        group = ("statetable", None)
                        cell["statetable"] = {"inputs": table[1].split(), "nodes": table[2].split(), "text": table[3]}
                    elif match:
                        group = (match[1], match[2].strip())
                        if match[1] == "pin":
                            cell["pins"][group[1]] = {}
                        else:
                            names = [part.strip() for part in group[1].split(",")]
                            cell[match[1]] = {"names": names}
                    else:
                        group = None
                elif cell is not None and depth == 3 and group and group[0] == "statetable":
                    cell["statetable"]["text"] += " " + stripped
                elif cell is not None and depth == 3 and group:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match[1], match[2].strip()
                        if group[0] == "pin" and (key in ("direction", "function", "state_function")
                                                  or key.startswith("clock_gate_")):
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
            for key in ("function", "state_function"):
                if key in pin:
                    pin[key] = parse_expression(pin[key])
        if cell["statetable"]:
            cell["statetable"]["rows"] = statetable_rows(name, cell["statetable"])
        for kind, key in (("ff", "next_state"), ("ff", "clocked_on"), ("latch", "data_in"), ("latch", "enable")):
            if cell[kind] and key in cell[kind]:
                cell[kind][key] = parse_expression(cell[kind][key])
    return cells


def statetable_rows(name, table):
    match = re.search(r"table\s*:\s*\"(.*?)\"", table["text"].replace("\\", " "))
    if not match:
        raise ValueError(f"liberty: statetable of {name} has no table")
    rows = []
    for row in match[1].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(table["inputs"]) or len(fields[2]) != len(table["nodes"]):
            raise ValueError(f"liberty: statetable row {row.strip()!r} of {name} not understood")
        rows.append(fields)
    return rows


def gate_pin(cell, role):
    pins = [pin for pin, data in cell["pins"].items() if data.get(f"clock_gate_{role}_pin") == "true"]
    if len(pins) != 1:
        raise ValueError(f"liberty: clock gate has {len(pins)} {role} pins")
    return pins[0]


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
        # hierarchical name of every cell as the simulator prints it
        self.paths = {}
        self.top = modules[top]
        self._flatten(modules, self.top, "", None, "")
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

    def _flatten(self, modules, module, prefix, ports, path):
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
                self._flatten(modules, child, f"{prefix}{name}/", mapping, f"{path}{name}.")
            else:
                self.paths[prefix + name] = path + name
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

    def clock_source(self, name):
        """Clock gates on the way back from the clock pin of a register or gate, innermost first, and where the clock starts."""
        master, pins = self.by_name[name]
        cell = self.library[master]
        clock = gate_pin(cell, "clock") if cell["gating"] else variables(cell["ff"]["clocked_on"]).pop()
        net = pins[clock][0] if pins.get(clock) else None
        gates = []
        for _ in range(200):
            if net is None:
                return gates, "an open clock pin"
            if net.startswith("1'b") or net in self.inputs:
                return gates, net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return gates, f"net {net} with {len(drivers)} drivers"
            driver, pin = drivers[0]
            master, pins = self.by_name[driver]
            cell = self.library[master]
            if cell["gating"] and cell["pins"][pin].get("clock_gate_out_pin") == "true":
                gates.append(driver)
                clock = gate_pin(cell, "clock")
            else:
                function = cell["pins"][pin].get("function")
                inputs = variables(function) if function and not cell["ff"] and not cell["latch"] else set()
                if len(inputs) != 1:
                    return gates, f"{driver} ({master})"
                clock = inputs.pop()
            net = pins[clock][0] if pins.get(clock) else None
        return gates, f"a clock path over 200 cells at {net}"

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


def pattern(chain, length, seed=1):
    generator = random.Random(1000 * seed + chain)
    bits = []
    level = generator.randint(0, 1)
    while len(bits) < length:
        bits += [level] * generator.randint(1, 8)
        level ^= 1
    return bits[:length]


# cell models

def gate_model(master, cell):
    table = cell["statetable"]
    if not table or len(table["nodes"]) != 1:
        raise ValueError(f"clock gate {master} has no state table of one node")
    node = table["nodes"][0]
    clock, output = gate_pin(cell, "clock"), gate_pin(cell, "out")
    function = cell["pins"][output].get("state_function") or cell["pins"][output].get("function")
    if function is None:
        raise ValueError(f"clock gate {master} pin {output} has no function")
    pins = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output"))
    lines = [f"module {master} ({', '.join(pins)});"]
    lines += [f"  {cell['pins'][pin]['direction']} {pin};" for pin in pins]
    lines.append(f"  reg {node};")

    # blocking, so that the latch and the gated clock settle with the free clock and a
    # register behind the gate takes the old value of a register on the free clock
    lines.append("  always_latch")
    lines.append(f"    casez ({{{', '.join(table['inputs'])}}})")
    for inputs, current, following in table["rows"]:
        if current != ["-"] or any(value not in "LH-" for value in inputs) or following[0] not in "LHN":
            raise ValueError(f"clock gate {master}: state table row {inputs} : {current} : {following} not handled")
        key = "".join({"L": "0", "H": "1", "-": "?"}[value] for value in inputs)
        action = {"L": f"{node} = 1'b0;", "H": f"{node} = 1'b1;", "N": ";"}[following[0]]
        lines.append(f"      {len(inputs)}'b{key}: {action}")
    lines.append("    endcase")
    lines.append(f"  assign {output} = {verilog_of(function)};")

    # latch state at the capture edge, read by the capture case
    lines.append(f'  always @(posedge {clock}) if (scan_shift_tb.capture) $display("GATE %m %b", {node});')
    lines += ["endmodule", ""]
    return lines


def cell_models(masters, library, folder):
    """Kit models of every flavour used, with registers, latches and clock gates from their Liberty."""
    folder.mkdir(parents=True, exist_ok=True)
    generated = []
    lines = []
    for master in sorted(masters):
        cell = library.get(master)
        if cell and cell["gating"]:
            generated.append(master)
            lines += gate_model(master, cell)
            continue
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

def harness(top, module, chains, expected_polarity, clocks, held, ports, cycles, folder):
    scan_in, scan_out, scan_enable = ports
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
        elif port == scan_enable:
            connections.append(f".{port}(scan_enable)")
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
  logic scan_enable = 1'b1;
  logic capture = 1'b0;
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

  // +capture=N takes scan_en low for clock N and prints scan_out after every clock
  string stimulus_file = "{folder}/stimulus.mem";
  int capture_cycle = -1;
  int cycles = CYCLES;

  initial begin
    void'($value$plusargs("stimulus=%s", stimulus_file));
    void'($value$plusargs("capture=%d", capture_cycle));
    void'($value$plusargs("cycles=%d", cycles));
    $readmemb(stimulus_file, stimulus);
    $readmemb("{folder}/expected.mem", expected);
    $readmemb("{folder}/mask.mem", mask);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first[chain] = -1;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      if (cycle == capture_cycle) begin
        scan_enable = 1'b0;
        capture = 1'b1;
      end
      #2 clk = 1'b1;
      #3 clk = 1'b0;
      scan_enable = 1'b1;
      capture = 1'b0;
      #3;
      if (capture_cycle >= 0) $display("OUT %0d %b", cycle, scan_out);
      else for (int chain = 0; chain < CHAINS; chain++) begin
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
    if (capture_cycle < 0)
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


# capture through closed gates

def read_groups(path):
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: expected 'gate register', found {line.strip()!r}")
            groups.append(tuple(parts))
    return groups


def capture_case(args, binary, folder, chains, polarity, tracer, flat, clocks):
    """Shift a pattern in, one clock with scan_en low, shift out: every register behind a closed gate must hold."""
    module = flat.top
    if module.directions.get(args.scan_en) != "input":
        return [], [f"no input {args.scan_en}"]
    gates = {name for master, name, _ in flat.cells if tracer.library.get(master, {}).get("gating")}
    if not gates:
        return [], ["no clock gate in the netlist"]
    if binary is None:
        return [], ["not simulated"]
    problems = []

    # registers behind each gate, back from their clock pins
    behind, sources = {}, {}
    clock_nets = {tracer.flat.find(bit) for port in clocks for bit in module.bits(port)}
    for entries in chains.values():
        for register in entries:
            master = tracer.by_name.get(register, (None,))[0]
            if not tracer.library.get(master, {}).get("ff"):
                sources[register] = "not a register of the netlist"
                continue
            behind[register], sources[register] = tracer.clock_source(register)
    listed = read_groups(args.gate_groups) if args.gate_groups else []
    judged = {register: set(found) for register, found in behind.items()}
    for gate, register in listed:
        if gate not in gates:
            problems.append(f"listed gate {gate} is not a clock gate of the netlist")
        elif register not in behind:
            problems.append(f"listed register {register} is not a register of the netlist")
        elif gate not in behind[register]:
            clocked = behind[register][0] if behind[register] else sources[register]
            problems.append(f"{register} is listed behind {gate} but clocked from {clocked}")
            judged[register].add(gate)

    # the gate model prints its latch at the capture edge
    named = {flat.paths[gate]: gate for gate in gates}
    count = max(chains) + 1
    longest = max(len(entries) for entries in chains.values())
    cycles = 2 * longest + 1
    tried = []
    for seed in range(1, 5):
        patterns = {chain: pattern(chain, longest, seed) for chain in chains}
        rows = ["".join(str(patterns[chain][cycle]) if chain in chains and cycle < longest else "0"
                        for chain in reversed(range(count))) for cycle in range(cycles)]
        stimulus = folder / f"capture_{seed}.mem"
        stimulus.write_text("\n".join(rows) + "\n")
        run = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
                              f"+stimulus={stimulus}", f"+capture={longest}", f"+cycles={cycles}"],
                             capture_output=True, text=True)
        (folder / f"capture_{seed}.log").write_text(run.stdout + run.stderr)
        states, outputs, strays = {}, {}, []
        for line in run.stdout.splitlines():
            if match := re.match(r"GATE scan_shift_tb\.dut\.(\S+) ([01])$", line):
                if match[1] in named:
                    states[named[match[1]]] = int(match[2])
                else:
                    strays.append(match[1])
            elif match := re.match(r"OUT (\d+) ([01]+)$", line):
                outputs[int(match[1])] = match[2]
        tried.append(seed)
        if "SHIFT done" not in run.stdout or len(outputs) != cycles:
            return [], problems + [f"pattern {seed} not simulated to the end, see {folder / f'capture_{seed}.log'}"]
        # a gate behind a closed gate sees no capture edge, and its registers are judged by the closed one
        closed = {gate for gate, state in states.items() if state == 0}
        unclocked = {gate for gate in gates - set(states) if closed & set(tracer.clock_source(gate)[0])}
        if strays or len(states) + len(unclocked) != len(gates):
            return [], problems + [f"latch state read for {len(states)} of {len(gates)} gates, {len(unclocked)} "
                                   f"behind closed gates" + (f", unknown gate {strays[0]}" if strays else "")]
        if any(closed & gates_of for gates_of in judged.values()):
            break
    else:
        return [], problems + [f"no gate closed with registers behind it under patterns {tried[0]} to {tried[-1]}"]

    # registers behind a closed gate must shift out what was shifted in
    checked, wrong, free, open_only, elsewhere = 0, [], 0, 0, 0
    for chain, entries in sorted(chains.items()):
        for position, register in enumerate(entries):
            gates_of = judged.get(register, set())
            if gates_of & closed:
                cycle = longest + len(entries) - 1 - position
                actual = int(outputs[cycle][count - 1 - chain])
                if actual != patterns[chain][longest - 1 - position] ^ polarity[chain]:
                    wrong.append(register)
                checked += 1
            elif gates_of:
                open_only += 1
            elif sources.get(register) in clock_nets:
                free += 1
            else:
                elsewhere += 1
    with open(folder / "capture_gates.txt", "w") as table:
        for gate in sorted(gates):
            registers = sorted(register for register, gates_of in judged.items() if gate in gates_of)
            state = "closed" if gate in closed else "unclocked" if gate in unclocked else "open"
            table.write(f"{gate} {state} {len(registers)} {' '.join(registers)}\n")
    if not checked:
        problems.append("no register checked")
    if wrong:
        problems.append(f"{len(wrong)} of {checked} registers behind closed gates wrong, first {wrong[0]}")
    notes = [f"pattern {seed} served ({', '.join(map(str, tried))} tried), {len(closed)} gates closed and "
             f"{len(gates) - len(closed) - len(unclocked)} open at the capture edge, {len(unclocked)} without an edge "
             f"behind closed gates, {checked} registers behind closed gates checked, {len(wrong)} wrong",
             f"not judged, since their D values are not modelled: {free} registers on the free clock, "
             f"{open_only} behind open gates only, {elsewhere} clocked from elsewhere"]
    return notes, problems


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
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--capture", action="store_true",
                        help="also capture once with scan_en low and check the registers behind closed gates")
    parser.add_argument("--gate-groups", help="'gate register' lines, registers meant to be behind each gate")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    args = parser.parse_args()
    started = time.time()
    clocks = args.clock or ["clk"]
    held = {args.scan_en: 1, "test_mode": 1, "rst_n": 1}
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
    bench = harness(top, module, chains, polarity, clocks, held, (args.scan_in, args.scan_out, args.scan_en),
                    cycles, folder)
    gates = [master for master in generated if library[master]["gating"]]
    print(f"models: {len(generated) - len(gates)} registers and {len(gates)} clock gates from Liberty, "
          f"{len(stubbed)} cells as empty stubs ({', '.join(stubbed)})")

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
    built = result.returncode == 0 and binary.exists()
    if built:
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

    captured = True
    if args.capture:
        capture_start = time.time()
        remarks, reasons = capture_case(args, binary if built else None, folder, chains, polarity, tracer, flat, clocks)
        for remark in remarks:
            print(f"capture: {remark}")
        captured = not reasons
        print(f"capture: {'PASS' if captured else 'FAIL'}" + (f" ({'; '.join(reasons)})" if reasons else "")
              + f", {time.time() - capture_start:.0f} s")
    print(f"verilator {compile_time:.0f} s, {cycles} clocks, total {time.time() - started:.0f} s, folder {folder}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not chains or not captured else 0


if __name__ == "__main__":
    sys.exit(main())
