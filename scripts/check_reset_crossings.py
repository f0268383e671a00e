#!/usr/bin/env python3
"""Registers fed by a synchronizer that a reset of the other clock domain clears."""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# reset ports and the clock each belongs to
RESET_DOMAINS = {"rst_n": "clk", "presetn": "pclk"}
CLOCKS = sorted(set(RESET_DOMAINS.values()))

# held at 0 in functional mode
TIED = ("test_mode", "scan_en")

# kit cells and macros, kept as boxes: clock gates pass the clock from one pin to
# the other, memories are registers without a reset
CLOCK_GATES = {"ICGx1_ASAP7_75t_R": ("CLK", "GCLK")}
MEMORIES = {"fakeram_32x46": "clk", "fakeram_256x64": "clk", "fakeram7_128x64": "clk"}

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$aldff", "$aldffe"}
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
               "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$fsm"}
NO_OUTPUT = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bweqx"}
ASYNC_PINS = ("ARST", "SET", "CLR", "ALOAD")
PER_BIT = {"D", "Q", "SET", "CLR", "AD"}


class CheckError(Exception):
    pass


def elaborate(top, files, build, tied):
    os.makedirs(build, exist_ok=True)
    netlist = os.path.join(build, top + ".json")
    boxes = " ".join(f"--blackboxed-module {name}" for name in [*CLOCK_GATES, *MEMORIES])
    # the hierarchy is kept until after proc, so that every flop records the
    # instance it came from and is reported by its own name, not an alias
    script = [f"read_slang --keep-hierarchy --ignore-assertions --no-implicit-memories {boxes} {' '.join(files)} --top {top}",
              f"hierarchy -check -top {top}",
              "proc",
              "flatten -scopename"]
    # the tied ports lose their port status, so that a constant can drive them
    for name in tied:
        script += [f"delete -port {top}/w:{name}", f"connect -nounset -set {name} 1'b0"]
    script += ["opt_expr", "opt_clean", "opt_dff", "opt_clean", f"write_json {netlist}"]
    script_path = os.path.join(build, "elaborate.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(build, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("yosys not found")
    except subprocess.TimeoutExpired:
        raise CheckError("yosys timed out after 600 s")
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            errors = [line.rstrip() for line in handle if re.search(r"\berror\b", line, re.I)]
        lines = errors[:10] or result.stdout.strip().splitlines()[-10:]
        raise CheckError(f"yosys failed (exit {result.returncode}, {log}):\n" + "\n".join(lines))
    return netlist


class Design:
    def __init__(self, netlist, top):
        with open(netlist) as handle:
            data = json.load(handle)
        if top not in data.get("modules", {}):
            raise CheckError(f"{top} not in {netlist}")
        module = data["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    path = tuple(net.get("attributes", {}).get("hdlname", name).split(" "))
                    self.names[bit].append((net.get("hide_name", 0), name, index, net["bits"], path[:-1]))
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.drive(bit, ("port", name, index))
                else:
                    self.port_of.setdefault(bit, []).append(f"{name}[{index}]" if len(port["bits"]) > 1 else name)

        self.flops = []
        self.gates = []
        self.memories = []
        unknown = defaultdict(int)
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in FLOPS:
                self.flops.append(name)
                for index, bit in enumerate(connections["Q"]):
                    self.drive(bit, ("flop", name, index))
            elif kind in CLOCK_GATES:
                self.gates.append(name)
                self.drive(connections[CLOCK_GATES[kind][1]][0], ("gate", name, 0))
            elif kind in MEMORIES:
                self.memories.append(name)
                for pin, bits in connections.items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            self.drive(bit, ("memory", name, index))
            elif kind in NO_OUTPUT:
                continue
            elif kind in UNSUPPORTED or not kind.startswith("$") or kind.startswith("$_"):
                unknown[kind] += 1
                continue
            else:
                if not directions:
                    raise CheckError(f"cell {name} ({kind}) has no port directions")
                for pin, bits in connections.items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            self.drive(bit, ("comb", name, pin, index))
            for pin, bits in connections.items():
                if directions.get(pin) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.loads[bit].append((name, pin, index))
        if unknown:
            listed = ", ".join(f"{kind} x{count}" for kind, count in sorted(unknown.items()))
            raise CheckError(f"cells the check cannot classify: {listed}")
        undriven = sorted({bit for bit in self.loads if bit not in self.driver})
        if undriven:
            listed = ", ".join(self.label(bit) for bit in undriven[:10])
            raise CheckError(f"{len(undriven)} undriven nets, for example {listed}")

    def drive(self, bit, source):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CheckError(f"net {self.net_name(bit)[0]} has two drivers")
        self.driver[bit] = source

    def net_name(self, bit, scope=None, whole=None):
        candidates = self.names.get(bit, [])
        if not candidates:
            return (f"net {bit}", None)

        def rank(entry):
            hidden, name, index, bits, path = entry
            return (hidden, scope is not None and path != scope, whole is not None and bits != whole, len(name), name)
        hidden, name, index, bits, path = min(candidates, key=rank)
        return (name, index) if len(bits) > 1 else (name, None)

    def label(self, bit):
        name, index = self.net_name(bit)
        return name if index is None else f"{name}[{index}]"

    def register(self, flop, index):
        """Name of a flop bit's variable and the bit, e.g. ('u_sync.stage', 1)."""
        cell = self.cells[flop]
        scope = cell.get("attributes", {}).get("scopename", "")
        q = cell["connections"]["Q"]
        return self.net_name(q[index], tuple(scope.split(" ")) if scope else (), q)

    def pin(self, flop, pin, index):
        bits = self.cells[flop]["connections"].get(pin)
        if bits is None:
            return None
        return bits[index] if pin in PER_BIT else bits[0]

    def fanin(self, cell_name, pin, index):
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        signed = cell.get("parameters", {}).get("A_SIGNED", "0").strip("0") != ""
        if kind in BITWISE:
            bits = []
            for source in ("A", "B"):
                operand = connections.get(source)
                if operand is None:
                    continue
                if index < len(operand):
                    bits.append(operand[index])
                elif signed and operand:
                    bits.append(operand[-1])
            return bits
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index], *connections["S"]]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index], *connections["B"][index::width], *connections["S"]]
        if kind == "$tribuf":
            return [connections["A"][index], *connections["EN"]]
        directions = cell["port_directions"]
        return [bit for name, bits in connections.items() if directions.get(name) == "input" for bit in bits]

    def fanout(self, cell_name, pin, index):
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        outputs = [(name, bits) for name, bits in connections.items() if directions.get(name) == "output"]
        signed = cell.get("parameters", {}).get("A_SIGNED", "0").strip("0") != ""
        if kind in BITWISE:
            result = connections["Y"]
            if index < len(result):
                reached = [result[index]]
            else:
                reached = []
            if signed and index == len(connections[pin]) - 1:
                reached += result[index + 1:]
            return reached
        if kind in ("$mux", "$pmux", "$tribuf") and pin in ("A", "B"):
            width = len(connections["A"])
            return [connections["Y"][index % width]]
        if kind == "$bwmux":
            return [connections["Y"][index]]
        return [bit for name, bits in outputs for bit in bits]


class Analysis:
    def __init__(self, design):
        self.design = design
        self.clock_cache = {}
        self.root_cache = {}
        self.async_cache = {}
        self.bits = [(flop, index) for flop in design.flops
                     for index in range(len(design.cells[flop]["connections"]["Q"]))]
        self.domain = {}
        problems = []
        for flop, index in self.bits:
            clocks = self.clock_roots(design.pin(flop, "CLK", 0))
            if len(clocks) != 1:
                problems.append(f"{self.label(flop, index)}: clock traced to {self.listed(clocks)}")
            else:
                self.domain[(flop, index)] = next(iter(clocks))
        self.memory_domain = {}
        for memory in design.memories:
            pin = MEMORIES[design.cells[memory]["type"]]
            clocks = self.clock_roots(design.cells[memory]["connections"][pin][0])
            if len(clocks) != 1:
                problems.append(f"memory {memory}: clock traced to {self.listed(clocks)}")
            else:
                self.memory_domain[memory] = next(iter(clocks))
        self.gate_domain = {}
        for gate in design.gates:
            pin = CLOCK_GATES[design.cells[gate]["type"]][0]
            clocks = self.clock_roots(design.cells[gate]["connections"][pin][0])
            if len(clocks) != 1:
                problems.append(f"clock gate {gate}: clock traced to {self.listed(clocks)}")
            else:
                self.gate_domain[gate] = next(iter(clocks))

        self.reset_synchronizers, self.reset_pipelines = self.find_reset_synchronizers()
        for flop, index in self.bits:
            for pin in ASYNC_PINS:
                bit = design.pin(flop, pin, index)
                if isinstance(bit, int) and not self.reset_roots(bit):
                    problems.append(f"{self.label(flop, index)}: {pin} traced to no reset port")
        self.problems = problems

    @staticmethod
    def listed(names):
        return ", ".join(sorted(names)) if names else "no clock port"

    def label(self, flop, index):
        name, bit = self.design.register(flop, index)
        return name if bit is None else f"{name}[{bit}]"

    def clock_roots(self, start):
        if start in self.clock_cache:
            return self.clock_cache[start]
        design = self.design
        found = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            source = design.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                if source[1] in CLOCKS:
                    found.add(source[1])
            elif source[0] == "gate":
                kind = design.cells[source[1]]["type"]
                stack.append(design.cells[source[1]]["connections"][CLOCK_GATES[kind][0]][0])
            elif source[0] == "comb":
                stack.extend(design.fanin(source[1], source[2], source[3]))
        self.clock_cache[start] = found
        return found

    def find_reset_synchronizers(self):
        """Flop bits of the reset tree. A synchronizer stage has an asynchronous clear
        and takes a constant or the stage before it, with the same clock and clear. A
        pipeline stage has no clear and takes a reset port or another stage."""
        design = self.design

        def controls(flop, index):
            return (design.pin(flop, "CLK", 0),
                    tuple(design.pin(flop, pin, index) for pin in ASYNC_PINS))

        synchronizers = set()
        pipelines = set()
        changed = True
        while changed:
            changed = False
            for flop, index in self.bits:
                if (flop, index) in synchronizers or (flop, index) in pipelines:
                    continue
                clock, clears = controls(flop, index)
                data = design.pin(flop, "D", index)
                source = design.driver.get(data) if isinstance(data, int) else None
                earlier = (source[1], source[2]) if source and source[0] == "flop" else None
                if any(isinstance(bit, int) for bit in clears):
                    if not isinstance(data, int) or (
                            earlier in synchronizers and controls(*earlier) == (clock, clears)):
                        synchronizers.add((flop, index))
                        changed = True
                elif design.pin(flop, "SRST", index) is None and design.pin(flop, "EN", index) is None and (
                        (source and source[0] == "port" and source[1] in RESET_DOMAINS)
                        or earlier in synchronizers or earlier in pipelines):
                    pipelines.add((flop, index))
                    changed = True
        return synchronizers, pipelines

    def reset_roots(self, start):
        """Reset ports behind a reset pin, through logic and the reset tree."""
        if not isinstance(start, int):
            return frozenset()
        if start in self.root_cache:
            return self.root_cache[start]
        design = self.design
        found = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            source = design.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                if source[1] in RESET_DOMAINS:
                    found.add(source[1])
            elif source[0] == "comb":
                stack.extend(design.fanin(source[1], source[2], source[3]))
            elif source[0] == "flop" and (source[1], source[2]) in self.reset_synchronizers:
                for pin in ASYNC_PINS:
                    stack.append(design.pin(source[1], pin, source[2]))
            elif source[0] == "flop" and (source[1], source[2]) in self.reset_pipelines:
                stack.append(design.pin(source[1], "D", source[2]))
        self.root_cache[start] = frozenset(found)
        return self.root_cache[start]

    def async_roots(self, flop, index):
        key = (flop, index)
        if key not in self.async_cache:
            roots = set()
            for pin in ASYNC_PINS:
                roots |= self.reset_roots(self.design.pin(flop, pin, index))
            self.async_cache[key] = frozenset(roots)
        return self.async_cache[key]

    def sync_roots(self, flop, index):
        return self.reset_roots(self.design.pin(flop, "SRST", index))

    def foreign_roots(self, flop, index):
        domain = self.domain.get((flop, index))
        return frozenset(root for root in self.async_roots(flop, index) if RESET_DOMAINS[root] != domain)

    def chains(self):
        """Flop bits cleared by a foreign reset, joined where one stage feeds the next."""
        design = self.design
        stages = [bit for bit in self.bits if bit in self.domain and self.foreign_roots(*bit)]
        parent = {stage: stage for stage in stages}

        def find(stage):
            while parent[stage] != stage:
                parent[stage] = parent[parent[stage]]
                stage = parent[stage]
            return stage

        for flop, index in stages:
            data = design.pin(flop, "D", index)
            source = design.driver.get(data) if isinstance(data, int) else None
            if source and source[0] == "flop" and (source[1], source[2]) in parent:
                earlier = (source[1], source[2])
                if (self.domain[earlier], self.foreign_roots(*earlier)) == \
                        (self.domain[(flop, index)], self.foreign_roots(flop, index)):
                    parent[find((flop, index))] = find(earlier)
        groups = defaultdict(list)
        for stage in stages:
            groups[find(stage)].append(stage)
        return list(groups.values())

    def reach(self, chain):
        """Registers, memories and outputs that a chain's stages reach."""
        design = self.design
        domain = self.domain[chain[0]]
        roots = self.foreign_roots(*chain[0])
        members = set(chain)
        registers = set()
        memories = set()
        outputs = set()
        seen = set()
        stack = [design.pin(flop, "Q", index) for flop, index in chain]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            outputs.update(design.port_of.get(bit, []))
            for cell_name, pin, index in design.loads.get(bit, []):
                cell = design.cells[cell_name]
                kind = cell["type"]
                if kind in FLOPS:
                    target = (cell_name, index if pin in PER_BIT else None)
                    width = len(cell["connections"]["Q"])
                    targets = [target] if target[1] is not None else [(cell_name, i) for i in range(width)]
                    for flop_bit in targets:
                        if flop_bit in members:
                            continue
                        if (self.domain.get(flop_bit) == domain and self.foreign_roots(*flop_bit) == roots):
                            members.add(flop_bit)
                            stack.append(design.pin(flop_bit[0], "Q", flop_bit[1]))
                        else:
                            registers.add(flop_bit)
                elif kind in CLOCK_GATES:
                    # a gate's enable decides whether its registers load, so they count as reached
                    stack.append(cell["connections"][CLOCK_GATES[kind][1]][0])
                elif kind in MEMORIES:
                    memories.add(cell_name)
                elif kind in NO_OUTPUT:
                    continue
                else:
                    stack.extend(design.fanout(cell_name, pin, index))
        return members, registers, memories, outputs


def stages(count):
    return f"{count} stage" if count == 1 else f"{count} stages"


def bit_range(bits):
    bits = sorted(bits)
    if bits == [None]:
        return ""
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"
    return "[" + ",".join(str(bit) for bit in bits) + "]"


def instance_of(names):
    paths = {name.rsplit(".", 1)[0] if "." in name else "" for name in names}
    if len(paths) == 1 and "" not in paths:
        return paths.pop()
    return ", ".join(sorted(names))


def describe(roots_by_kind):
    parts = [f"{', '.join(sorted(roots))} ({kind})" for kind, roots in roots_by_kind if roots]
    return "cleared by " + " and ".join(parts) if parts else "no reset"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="RTL and model files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True, help="folder for the netlist and the log")
    parser.add_argument("--tie", action="append", help=f"input held at 0 (default: {', '.join(TIED)})")
    args = parser.parse_args()
    tied = args.tie if args.tie is not None else list(TIED)

    try:
        missing = [name for name in args.files if not os.path.isfile(name)]
        if missing:
            raise CheckError(f"missing files: {', '.join(missing)}")
        netlist = elaborate(args.top, args.files, args.build, tied)
        design = Design(netlist, args.top)
        for name in tied:
            if name in design.ports:
                raise CheckError(f"{name} is still a port after it was tied")
        missing = [name for name in CLOCKS if name not in design.ports]
        if missing:
            raise CheckError(f"clock ports missing: {', '.join(missing)}")
        if not design.flops:
            raise CheckError(f"{args.top} has no flip-flops")
        analysis = Analysis(design)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("reset-crossings: FAIL (the check could not run)")
        return 1

    print(f"{args.top}, functional mode ({', '.join(tied) if tied else 'nothing'} held at 0)")
    print(f"reset ports: {', '.join(f'{port} of {clock}' for port, clock in RESET_DOMAINS.items())}")

    # flops of each domain
    counts = defaultdict(int)
    for bit, clock in analysis.domain.items():
        counts[clock] += 1
    for clock in CLOCKS:
        memories = sum(1 for domain in analysis.memory_domain.values() if domain == clock)
        gates = sum(1 for domain in analysis.gate_domain.values() if domain == clock)
        print(f"  {clock:5s} {counts[clock]:7d} flip-flops, {memories} memories, {gates} clock gates")
    if analysis.problems:
        for problem in analysis.problems[:40]:
            print(f"  UNTRACED {problem}")
        if len(analysis.problems) > 40:
            print(f"  ... and {len(analysis.problems) - 40} more")
        print(f"reset-crossings: FAIL ({len(analysis.problems)} untraced clocks or resets)")
        return 1

    # reset tree
    for title, tree, kind in (("reset synchronizers", analysis.reset_synchronizers, "async"),
                              ("reset pipeline registers", analysis.reset_pipelines, "pipeline")):
        groups = defaultdict(list)
        for flop, index in tree:
            groups[design.register(flop, index)[0]].append((flop, index))
        print(f"{title}: {len(groups)}")
        for name in sorted(groups):
            bits = groups[name]
            clocks = {analysis.domain[bit] for bit in bits}
            if kind == "async":
                roots = set().union(*(analysis.async_roots(*bit) for bit in bits))
            else:
                roots = set().union(*(analysis.reset_roots(design.pin(flop, "D", index)) for flop, index in bits))
            foreign = " (foreign)" if any(RESET_DOMAINS[root] != clock for root in roots for clock in clocks) else ""
            verb = "cleared by" if kind == "async" else "from"
            print(f"  {name}: {', '.join(sorted(clocks))}, {verb} {', '.join(sorted(roots))}, {stages(len(bits))}{foreign}")

    # synchronizers cleared by a foreign reset and what they reach
    chains = analysis.chains()
    print(f"synchronizers cleared by a foreign reset: {len(chains)}")
    reached = set()
    failed = set()
    failing_synchronizers = set()
    for chain in sorted(chains, key=lambda chain: design.register(*chain[0])):
        members, registers, memories, outputs = analysis.reach(chain)
        clock = analysis.domain[chain[0]]
        roots = analysis.foreign_roots(*chain[0])
        name = instance_of({design.register(*member)[0] for member in members})
        root_text = ", ".join(sorted(roots))
        print(f"  {name}: {clock}, cleared by {root_text}, {stages(len(members))}")

        by_register = defaultdict(list)
        for flop, index in registers:
            by_register[design.register(flop, index)[0]].append((flop, index))
        for register in sorted(by_register):
            bits = by_register[register]
            domains = {analysis.domain[bit] for bit in bits}
            numbers = bit_range([design.register(*bit)[1] for bit in bits])
            asynchronous = set().union(*(analysis.async_roots(*bit) for bit in bits))
            synchronous = set().union(*(analysis.sync_roots(*bit) for bit in bits))
            text = describe([("async", asynchronous), ("sync", synchronous)])
            if domains != {clock}:
                print(f"    reaches {register}{numbers} of {', '.join(sorted(domains))}, not judged here, {text}")
                continue
            reached.add(register)
            if all(roots <= analysis.async_roots(*bit) | analysis.sync_roots(*bit) for bit in bits):
                print(f"    reaches {register}{numbers}, {text}")
            else:
                print(f"    FAIL {register}{numbers}, {text}, not by {root_text}")
                failed.add(register)
                failing_synchronizers.add(name)
        for memory in sorted(memories):
            if analysis.memory_domain[memory] != clock:
                print(f"    reaches memory {memory} of {analysis.memory_domain[memory]}, not judged here")
                continue
            reached.add(memory)
            print(f"    FAIL memory {memory}, no reset, not by {root_text}")
            failed.add(memory)
            failing_synchronizers.add(name)
        for output in sorted(outputs):
            print(f"    reaches output {output}")
        if not registers and not memories and not outputs:
            print("    reaches nothing")

    if failed:
        print(f"reset-crossings: FAIL ({len(failed)} of {len(reached)} registers reached from "
              f"{len(chains)} synchronizers cleared by a foreign reset are not cleared by it, "
              f"from {', '.join(sorted(failing_synchronizers))})")
        return 1
    print(f"reset-crossings: PASS ({len(chains)} synchronizers cleared by a foreign reset, "
          f"{len(reached)} registers reached, all cleared by it)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
