import re
from collections import defaultdict

import numpy as np

from eco_netlist import CONSTANTS, NetlistError, compile_function, random_words

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def cell_function(master):
    """INVx1_ASAP7_75t_R gives (INV, x1, R)."""
    match = re.match(r"([A-Za-z0-9]+?)(x\d+(?:p\d+)?|xp\d+)_ASAP7_75t_([A-Z]+)$", master)
    if not match:
        return master, "", ""
    return match.group(1), match.group(2), match.group(3)


class Design:
    """A netlist read against its cells: sources, combinational order and the points that are compared."""

    def __init__(self, netlist, cells, latches_as_sources=False):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        self.comb = []
        self.registers = {}
        self.gates = {}
        self.boxes = []
        self.sources = {}
        self.points = {}
        self.clock_source = {}
        for bit in netlist.port_bits("input"):
            self.driver[bit] = ("port", bit)
            self.sources[bit] = "in:" + bit
        for constant in CONSTANTS:
            self.driver[constant] = ("const", constant)
        for left, right in netlist.assigns:
            raise NetlistError(f"{netlist.path}: assign statements are not read ({left} = {right})")
        for instance in netlist.instances:
            # spare cells hold no logic; the ECO stage takes them, not the patch
            if re.match(r"spare_g\d+_", instance.name):
                continue
            cell = cells.get(instance.master)
            if cell is None:
                raise NetlistError(f"{netlist.path}: no Liberty cell {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{netlist.path}: {instance.master} has no pin {pin}")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        if bit in self.driver:
                            raise NetlistError(f"{netlist.path}: {bit} has two drivers")
                        self.driver[bit] = (instance.name, pin, index)
                    else:
                        self.sinks[bit].append((instance.name, pin, index))
            if cell.kind == "comb":
                self.comb.append(instance)
            elif cell.kind == "ff":
                base = register_base(instance.name)
                if base in self.registers:
                    raise NetlistError(f"{netlist.path}: two registers named {base}")
                if not {"D", "CLK", "QN"} <= set(instance.pins) or "Q" in instance.pins:
                    raise NetlistError(f"{netlist.path}: register {instance.name} is not a flip-flop with QN")
                self.registers[base] = instance
                self.sources[instance.pins["QN"][0]] = "reg:" + base
                self.points["D:" + base] = instance.pins["D"][0]
                # asynchronous set and reset are compared as points of their own
                for pin in sorted(set(instance.pins) - {"D", "CLK", "QN"}):
                    self.points[f"D:{base}/{pin}"] = instance.pins[pin][0]
            elif cell.kind == "icg":
                self.gates[instance.name] = instance
                self.sources[instance.pins["GCLK"][0]] = "gclk:" + instance.name
                for pin in ("ENA", "SE"):
                    self.points[f"E:{instance.name}/{pin}"] = instance.pins[pin][0]
            elif cell.kind == "box":
                self.boxes.append(instance)
                for pin, bits in instance.pins.items():
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        label = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                        if cell.pins[pin] == "output":
                            self.sources[bit] = f"box:{instance.name}/{label}"
                        else:
                            self.points[f"P:{instance.name}/{label}"] = bit
            elif cell.kind == "latch" and latches_as_sources:
                # scan lockup latches in a final netlist: only the chains pass through them
                for pin, bits in instance.pins.items():
                    if cell.pins[pin] == "output":
                        self.sources[bits[0]] = f"latch:{instance.name}/{pin}"
            else:
                raise NetlistError(f"{netlist.path}: {instance.master} ({instance.name}) is a {cell.kind}, which is not read")
        for bit in netlist.port_bits("output"):
            self.points["O:" + bit] = bit
        for base, instance in self.registers.items():
            self.clock_source[base] = self.clock_name(instance.pins["CLK"][0])
        for name, instance in self.gates.items():
            self.clock_source["gate:" + name] = self.clock_name(instance.pins["CLK"][0])
        self._order()

    def clock_name(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return "port:" + net
        instance = self.netlist.by_name[driver[0]]
        if instance.name in self.gates:
            return "gate:" + instance.name
        function = cell_function(instance.master)[0]
        if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return self.clock_name(instance.pins["A"][0])
        return "cell:" + instance.name

    def _order(self):
        """Combinational cells in topological order; a loop fails."""
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for instance in self.comb:
            cell = self.cells[instance.master]
            count = 0
            for pin, bits in instance.pins.items():
                if cell.pins[pin] != "output":
                    for bit in bits:
                        driver = self.driver.get(bit)
                        if driver and driver[0] not in ("port", "const") and self.netlist.by_name[driver[0]] in self._comb_set():
                            readers[driver[0]].append(instance)
                            count += 1
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for reader in readers[instance.name]:
                waiting[reader.name] -= 1
                if waiting[reader.name] == 0:
                    ready.append(reader)
        if len(order) != len(self.comb):
            raise NetlistError(f"{self.netlist.path}: a combinational loop among {len(self.comb) - len(order)} cells")
        self.order = order

    def _comb_set(self):
        if not hasattr(self, "_comb_members"):
            self._comb_members = set(self.comb)
        return self._comb_members

    def _compiled(self, master):
        if not hasattr(self, "_functions"):
            self._functions = {}
        if master not in self._functions:
            cell = self.cells[master]
            inputs = sorted(pin for pin, direction in cell.pins.items() if direction != "output")
            outputs = {}
            for pin, function in cell.functions.items():
                outputs[pin] = eval("lambda v, ZERO, ONE: " + compile_function(function, inputs))
            self._functions[master] = (inputs, outputs)
        return self._functions[master]

    def _evaluate(self, instance, values, zero, one, result):
        inputs, outputs = self._compiled(instance.master)
        arguments = []
        for pin in inputs:
            bits = instance.pins.get(pin)
            if not bits:
                raise NetlistError(f"{self.netlist.path}: {instance.name}/{pin} is unconnected")
            net = bits[0]
            value = result.get(net) if net in result else values.get(net)
            if value is None:
                raise NetlistError(f"{self.netlist.path}: {net} at {instance.name}/{pin} has no driver")
            arguments.append(value)
        for pin, function in outputs.items():
            bits = instance.pins.get(pin)
            if bits:
                result[bits[0]] = function(arguments, zero, one)

    def simulate(self, words, seed):
        """Bit-parallel values of every net, with each source a named random variable."""
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        values = {"1'b0": zero, "1'b1": one}
        for net, name in self.sources.items():
            values[net] = random_words(name, words, seed)
        for instance in self.order:
            self._evaluate(instance, values, zero, one, values)
        for name, net in self.points.items():
            if net not in values:
                raise NetlistError(f"{self.netlist.path}: point {name} reads {net}, which has no driver")
        return values

    def fan_out(self, nets):
        """Combinational cells in the fan-out of the nets, in evaluation order, and the nets they drive."""
        if not hasattr(self, "_position"):
            self._position = {instance.name: index for index, instance in enumerate(self.order)}
        cells = set()
        driven = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for sink in self.sinks.get(net, []):
                name = sink[0]
                if name in cells or name not in self._position:
                    continue
                cells.add(name)
                instance = self.netlist.by_name[name]
                cell = self.cells[instance.master]
                for pin, bits in instance.pins.items():
                    if cell.pins[pin] == "output":
                        for bit in bits:
                            if bit not in driven:
                                driven.add(bit)
                                stack.append(bit)
        ordered = sorted(cells, key=self._position.get)
        return [self.netlist.by_name[name] for name in ordered], driven

    def resimulate(self, values, overrides):
        """Values of the nets that change when some nets are forced, the rest as in values."""
        words = len(next(iter(overrides.values())))
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        result = dict(overrides)
        cells, _ = self.fan_out(list(overrides))
        for instance in cells:
            self._evaluate(instance, values, zero, one, result)
        return result
