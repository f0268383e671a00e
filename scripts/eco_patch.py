#!/usr/bin/env python3
"""Minimal patch of an RTL change against the released netlists of one level."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_design import Design, cell_function, register_base  # noqa: E402
from eco_netlist import CONSTANTS, Instance, Netlist, NetlistError, compile_function, read_liberty, write_verilog  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

LEVELS = {
    "part": {
        "top": "ire_part",
        "makefile": "flow/ire_part/Makefile",
        "rtl": ["rtl/common", "rtl/part"],
        "synth": "part_flow/results/asap7/ire_part/base/1_2_yosys.v",
        "final": "part_flow/results/asap7/ire_part/base/6_final.v",
        "def": "part_flow/results/asap7/ire_part/base/6_final.def",
        "pitch": 20.0,
        "boxes": ["fakeram_256x64", "fakeram7_128x64", "fakeram_32x46"],
        "clocks": ["clk"],
    },
    "top": {
        "top": "ire_top",
        "makefile": "flow/ire_top/Makefile",
        "rtl": ["rtl/common", "rtl/top"],
        "synth": "top_flow/results/asap7/ire_top/base/1_2_yosys.v",
        "final": "top_flow/results/asap7/ire_top/base/7_eco.v",
        "def": "top_flow/results/asap7/ire_top/base/7_eco.def",
        "pitch": 30.0,
        "boxes": [],
        "clocks": ["clk", "pclk"],
    },
}

# spare functions and the cell that stands for each in the proof netlist
SPARE_CELLS = {
    "INV": "INVx1_ASAP7_75t_R",
    "BUF": "BUFx2_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AOI21": "AOI21x1_ASAP7_75t_R",
    "OAI21": "OAI21x1_ASAP7_75t_R",
    "AOI22": "AOI22x1_ASAP7_75t_R",
    "XOR2": "XOR2x1_ASAP7_75t_R",
    "XNOR2": "XNOR2x1_ASAP7_75t_R",
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
PROOF_FLOP = "DFFHQNx1_ASAP7_75t_R"
TIE_CELLS = {"1'b0": ("TIELOx1_ASAP7_75t_R", "L"), "1'b1": ("TIEHIx1_ASAP7_75t_R", "H")}


def cell_libraries(level, released_root):
    libraries = []
    for vt in ("L", "R", "SL"):
        libraries += [
            f"{LIB_DIR}/asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz",
            f"{LIB_DIR}/asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
            f"{LIB_DIR}/asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz",
            f"{LIB_DIR}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib",
            f"{LIB_DIR}/asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
        ]
    libraries += [f"{LIB_DIR}/{box}.lib" for box in LEVELS[level]["boxes"]]
    if level == "top":
        libraries.append(part_views(released_root) + "/ire_part_slow.lib")
    return libraries


def part_views(released_root):
    return os.path.join(released_root, "top_flow/part_views")


def log(message):
    print(f"eco_patch: {message}", flush=True)


def run(command, log_path, cwd=None, env=None):
    with open(log_path, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=env)
    return result.returncode


# step a: the changed RTL, synthesized as the release was

def synthesize(args, work):
    level = LEVELS[args.level]
    copy = os.path.join(work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    if run(["patch", "--batch", "--forward", "-p1", "-d", work, "-i", os.path.abspath(args.patch)],
           os.path.join(work, "patch.log")) != 0:
        raise NetlistError(f"{args.patch} does not apply to rtl/ (see {work}/patch.log)")
    files = []
    for folder in level["rtl"]:
        files += sorted(os.path.join(work, folder, name) for name in os.listdir(os.path.join(work, folder))
                        if name.endswith(".sv"))
    flow = os.path.join(work, "flow")
    netlist = os.path.join(flow, "results/asap7", level["top"], "base/1_2_yosys.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    command = ["make", "--no-print-directory", "-f", os.path.join(ROOT, level["makefile"]), "synth",
               f"WORK={flow}", f"THREADS={args.threads}", "RTL=" + " ".join(files)]
    if args.level == "top":
        command.append(f"PART_VIEWS={part_views(args.released)}")
    started = time.time()
    if run(command, os.path.join(work, "synth.log")) != 0 or not os.path.exists(netlist):
        raise NetlistError(f"synthesis of the changed RTL failed (see {work}/synth.log)")
    log(f"synthesized the changed RTL in {time.time() - started:.0f} s")
    return netlist


# step b: nets of the new netlist matched with the released netlist

def signature_index(design, values):
    index = {}
    for net, value in values.items():
        if net in CONSTANTS:
            continue
        key = value.tobytes()
        driver = design.driver.get(net)
        # a net driven by a logic cell is preferred over a buffer's copy of it
        preferred = driver is not None and driver[0] != "port" and \
            cell_function(design.netlist.by_name[driver[0]].master)[0] not in ("BUF", "HB1", "HB2", "HB3", "HB4") \
            if driver and driver[0] not in ("port", "const") else True
        if key not in index or (preferred and not index[key][1]):
            index[key] = (net, preferred)
    return {key: net for key, (net, _) in index.items()}


def match_nets(new, released, new_values, released_values, words, excluded=()):
    """Each new net to ('eq', net), ('inv', net), ('const', value), ('flop', register) or absent."""
    matches = {}
    released_by_source = {name: net for net, name in released.sources.items()}
    for net, name in new.sources.items():
        if name in released_by_source:
            matches[net] = ("eq", released_by_source[name])
        elif name.startswith("reg:"):
            matches[net] = ("flop", name[4:])
    for constant in CONSTANTS:
        matches[constant] = ("const", constant)
    index = signature_index(released, {net: value for net, value in released_values.items() if net not in excluded})
    zero = np.zeros(words, dtype=np.uint64).tobytes()
    one = (~np.zeros(words, dtype=np.uint64)).tobytes()
    for net, value in new_values.items():
        if net in matches:
            continue
        key = value.tobytes()
        if key in (zero, one):
            continue
        if key in index:
            matches[net] = ("eq", index[key])
        else:
            complement = (~value).tobytes()
            if complement in index:
                matches[net] = ("inv", index[complement])
    return matches


# step c: changed points and the cut behind them

def changed_points(new, released, new_values, released_values):
    changed, added, removed = [], [], []
    for point, net in new.points.items():
        if point not in released.points:
            added.append(point)
        elif not np.array_equal(new_values[net], released_values[released.points[point]]):
            changed.append(point)
    for point in released.points:
        if point not in new.points:
            removed.append(point)
    clocks = []
    for base, source in new.clock_source.items():
        if base in released.clock_source and released.clock_source[base] != source:
            clocks.append(base)
    return changed, added, removed, clocks


def cut(new, matches, roots, distrusted):
    """Cells of the new netlist behind the root nets, down to matched nets; distrusted nets are walked through."""
    cells = []
    seen_cells = set()
    leaves = {}
    stack = list(roots)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        match = matches.get(net)
        driver = new.driver.get(net)
        if match and (net not in distrusted or match[0] in ("const", "flop") or driver[0] == "port"
                      or net in new.sources):
            leaves[net] = match
            continue
        if driver is None:
            raise NetlistError(f"new netlist: {net} has no driver")
        if driver[0] in ("port", "const") or net in new.sources:
            raise NetlistError(f"new netlist: source {net} has no match in the release")
        instance = new.netlist.by_name[driver[0]]
        if instance.name not in seen_cells:
            seen_cells.add(instance.name)
            cells.append(instance)
        cell = new.cells[instance.master]
        for pin, bits in instance.pins.items():
            if cell.pins[pin] != "output":
                stack.extend(bits)
    return cells, leaves


def fan_in(design, net, depth):
    """Nets in the combinational fan-in of a net, up to depth cells back."""
    nets = {net: 0}
    frontier = [net]
    for level in range(depth):
        following = []
        for current in frontier:
            driver = design.driver.get(current)
            if driver is None or driver[0] in ("port", "const") or current in design.sources:
                continue
            instance = design.netlist.by_name[driver[0]]
            cell = design.cells[instance.master]
            for pin, bits in instance.pins.items():
                if cell.pins[pin] != "output":
                    for bit in bits:
                        if bit not in nets:
                            nets[bit] = level + 1
                            following.append(bit)
        frontier = following
    return set(nets)


def substitutions(new, released, new_values, released_values, matches, differing, words, limit, banned):
    """Released nets that, replaced by a new net, mend changed points with no loss elsewhere.

    A fix mostly changes a few nets of the logic, and all that lies behind them is logic
    that the release already has. Such a net has no equal in the release, but a near one:
    the released net it replaces differs from it in few patterns. Each candidate is tried by
    simulating the release with it in place, and the one that mends most points is kept,
    until no candidate mends any.
    """
    patterns = words * 64
    logic = [net for net in released_values if net not in CONSTANTS and net not in released.sources
             and not released.driver.get(net, ("port",))[0] in ("port", "const")]
    matrix = np.stack([released_values[net] for net in logic])
    level = {}
    for instance in new.order:
        cell = new.cells[instance.master]
        depth = 1 + max([level.get(bit, 0) for pin, bits in instance.pins.items()
                         if cell.pins[pin] != "output" for bit in bits] or [0])
        for pin, bits in instance.pins.items():
            if cell.pins[pin] == "output":
                for bit in bits:
                    level[bit] = depth
    unmatched = sorted((net for net in new_values if net not in matches and net not in new.sources
                        and net not in CONSTANTS), key=lambda net: (level.get(net, 0), net))
    candidates = []
    for net in unmatched[:limit]:
        distance = np.bitwise_count(matrix ^ new_values[net]).sum(axis=1)
        nearest = int(np.argmin(distance))
        farthest = int(np.argmax(distance))
        if distance[nearest] <= patterns - distance[farthest]:
            candidates.append((int(distance[nearest]), logic[nearest], net, False))
        else:
            candidates.append((patterns - int(distance[farthest]), logic[farthest], net, True))
    # a fix changes a net in few patterns; a far candidate is noise
    candidates = sorted(candidate for candidate in candidates if 0 < candidate[0] <= patterns // 8)
    current = dict(released_values)
    chosen = {}
    points = released.points
    differing = set(differing)
    while differing and candidates:
        best = None
        for distance, released_net, new_net, inverted in candidates:
            if released_net in chosen or released_net in banned:
                continue
            value = ~new_values[new_net] if inverted else new_values[new_net]
            changes = released.resimulate(current, {released_net: value})
            mended, broken = 0, 0
            for point, net in points.items():
                if net not in changes or point not in new.points:
                    continue
                equal = np.array_equal(changes[net], new_values[new.points[point]])
                if point in differing and equal:
                    mended += 1
                elif point not in differing and not equal:
                    broken += 1
            if broken == 0 and mended > 0 and (best is None or mended > best[0]):
                best = (mended, released_net, new_net, inverted, changes)
        if best is None:
            break
        mended, released_net, new_net, inverted, changes = best
        chosen[released_net] = (new_net, inverted)
        current.update(changes)
        differing = {point for point in differing
                     if not np.array_equal(current[points[point]], new_values[new.points[point]])}
        log(f"replacing released {released_net} by new {'~' if inverted else ''}{new_net} mends {mended} points")
    return chosen, differing


# step d: the patched release, and its proof against the new netlist

class Patch:
    """The cut behind the changed points and behind the new nets that replace released ones."""

    def __init__(self, new, released, matches, points, added_registers, distrusted, substitutions):
        self.new = new
        self.released = released
        self.points = points
        self.substitutions = substitutions
        roots = [new.points[point] for point in points] + [net for net, _ in substitutions.values()]
        self.cells, self.leaves = cut(new, matches, roots, distrusted)
        self.added_registers = added_registers
        self.rename = {}
        counter = 0
        for instance in self.cells:
            for pin, bits in instance.pins.items():
                if new.cells[instance.master].pins[pin] == "output":
                    for bit in bits:
                        if bit not in self.rename:
                            self.rename[bit] = f"eco_net_{counter}"
                            counter += 1
        self.inverters = {}
        for net, match in self.leaves.items():
            if match[0] == "eq":
                self.rename[net] = match[1]
            elif match[0] == "const":
                self.rename[net] = match[1]
            elif match[0] == "inv":
                self.rename[net] = f"eco_net_{counter}"
                self.inverters[net] = (match[1], f"eco_net_{counter}")
                counter += 1
            elif match[0] == "flop":
                self.rename[net] = f"eco_net_{counter}"
                counter += 1
        self.counter = counter
        # a released net replaced by the complement of a new one takes an inverter of its own
        self.substitute_inverters = {}
        for released_net, (new_net, inverted) in sorted(substitutions.items()):
            if inverted:
                self.substitute_inverters[released_net] = (self.net(new_net), self.fresh())

    def fresh(self):
        self.counter += 1
        return f"eco_net_{self.counter - 1}"

    def net(self, new_net):
        if new_net not in self.rename:
            self.rename[new_net] = self.fresh()
        return self.rename[new_net]

    def replacement(self, released_net):
        """The patch net that takes the loads of a replaced released net."""
        new_net, inverted = self.substitutions[released_net]
        return self.substitute_inverters[released_net][1] if inverted else self.net(new_net)

    def substituted_sinks(self):
        sinks = {}
        for released_net in self.substitutions:
            for sink in self.released.sinks.get(released_net, []):
                sinks[sink] = self.replacement(released_net)
        return sinks

    def counts(self):
        counts = Counter()
        for instance in self.cells:
            counts[cell_function(instance.master)[0]] += 1
        counts["INV"] += len(self.inverters) + len(self.substitute_inverters)
        counts = Counter({name: count for name, count in counts.items() if count})
        return counts

    def gate_count(self):
        return len(self.cells) + len(self.inverters) + len(self.substitute_inverters)


def patched_netlist(patch, path, spares=False):
    """The released synthesized netlist with the patch built in and the changed points rewired."""
    released = patch.released
    new = patch.new
    rewire = {}
    for point in patch.points:
        if point.startswith("O:"):
            continue
        kind, name = point.split(":", 1)
        rewire[released_point_location(released, point)] = patch.net(new.points[point])
    for sink, net in patch.substituted_sinks().items():
        rewire.setdefault(sink, net)
    outputs = {point[2:]: patch.net(new.points[point]) for point in patch.points if point.startswith("O:")}
    instances = []
    renamed_ports = {}
    for port, net in outputs.items():
        renamed_ports[port] = f"eco_released_{len(renamed_ports)}"
    # registers take the new netlist's names, so that the checker pairs them
    register_names = {released.registers[base].name: new.registers[base].name
                      for base in released.registers if base in new.registers}
    for instance in released.netlist.instances:
        pins = {}
        for pin, bits in instance.pins.items():
            pins[pin] = [rewire.get((instance.name, pin, index), renamed_ports.get(bit, bit))
                         for index, bit in enumerate(bits)]
        instances.append(Instance(instance.master, register_names.get(instance.name, instance.name), pins))
    if spares:
        for instance in patch.spare_cells:
            pins = {pin: [renamed_ports.get(bit, bit) for bit in bits] for pin, bits in instance.pins.items()}
            instances.append(Instance(instance.master, instance.name, pins))
    else:
        for instance in patch.cells:
            pins = {pin: [renamed_ports.get(patch.net(bit), patch.net(bit)) for bit in bits]
                    for pin, bits in instance.pins.items()}
            instances.append(Instance(instance.master, "eco_" + instance.name, pins))
        for index, (new_net, (released_net, net)) in enumerate(sorted(patch.inverters.items())):
            instances.append(Instance(SPARE_CELLS["INV"], f"eco_inv_{index}",
                                      {"A": [renamed_ports.get(released_net, released_net)], "Y": [net]}))
        for index, (source, net) in enumerate(sorted(patch.substitute_inverters.values())):
            instances.append(Instance(SPARE_CELLS["INV"], f"eco_invs_{index}", {"A": [source], "Y": [net]}))
    for base in patch.added_registers:
        register = new.registers[base]
        clock = proof_clock(patch, base)
        pins = {"CLK": [clock], "QN": [patch.net(register.pins["QN"][0])]}
        for pin in register.pins:
            if pin not in pins:
                pins[pin] = [patch.net(new.points["D:" + base + ("" if pin == "D" else "/" + pin)])]
        instances.append(Instance(register.master, register.name, pins))
    for index, (port, net) in enumerate(sorted(outputs.items())):
        instances.append(Instance(SPARE_CELLS["BUF"], f"eco_port_{index}",
                                  {"A": [renamed_ports.get(net, net)], "Y": [port]}))
    write_verilog(path, released.netlist, instances)


def released_point_location(released, point):
    kind, name = point.split(":", 1)
    if kind == "D":
        base, _, pin = name.partition("/")
        return (released.registers[base].name, pin or "D", 0)
    if kind == "E":
        instance, pin = name.rsplit("/", 1)
        return (instance, pin, 0)
    if kind == "P":
        instance, label = name.rsplit("/", 1)
        match = re.match(r"(.+)\[(\d+)\]$", label)
        box = released.netlist.by_name[instance]
        if match:
            pin, bit = match.group(1), int(match.group(2))
            return (instance, pin, len(box.pins[pin]) - 1 - bit)
        return (instance, label, 0)
    raise NetlistError(f"no released location for {point}")


def proof_clock(patch, base):
    source = patch.new.clock_source[base]
    kind, name = source.split(":", 1)
    if kind == "port":
        return name
    if kind == "gate":
        return patch.released.gates[name].pins["GCLK"][0]
    raise NetlistError(f"register {base} is clocked by {source}, which the patch can't follow")


def prove(args, work, new_path, patched_path, label):
    folder = os.path.join(work, label)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    shutil.copy(new_path, os.path.join(folder, "in/new.v"))
    shutil.copy(patched_path, os.path.join(folder, "in/patched.v"))
    level = LEVELS[args.level]
    command = ["make", "--no-print-directory", "-f", os.path.join(ROOT, "tools/eco.mk"), "eco-prove",
               f"ECO_PROOF_DIR={folder}", f"ECO_PROOF_TOP={level['top']}",
               "ECO_PROOF_LIBS=" + " ".join(cell_libraries(args.level, args.released)),
               "ECO_PROOF_CLOCKS=" + " ".join(level["clocks"]), f"ECO_THREADS={args.threads}"]
    started = time.time()
    status = run(command, os.path.join(folder, "make.log"))
    seconds = time.time() - started
    verdict_path = os.path.join(folder, "out/verdict")
    verdict = open(verdict_path).read().strip() if os.path.exists(verdict_path) else "no verdict"
    differences = []
    run_log = os.path.join(folder, "out/run.log")
    if os.path.exists(run_log):
        for line in open(run_log):
            match = re.search(r"Found difference for PO: (.+) \(index \d+\)", line)
            if match:
                differences.append(match.group(1))
            match = re.search(r"diagnosis: points that differ.*?\(\d+\): (.*)$", line)
            if match:
                differences += [item.strip() for item in match.group(1).split(",") if item.strip()]
    return status == 0 and verdict == "EQUIVALENT", verdict, seconds, sorted(set(differences))


def difference_points(new, names):
    """Points of the new netlist that the checker's names stand for."""
    points = set()
    by_register = {instance.name: base for base, instance in new.registers.items()}
    for name in names:
        name = re.sub(r":(input|data|enable|clock|output)$", "", name.strip())
        if name in by_register:
            points.add("D:" + by_register[name])
        elif register_base(name) in new.registers:
            points.add("D:" + register_base(name))
        elif "O:" + name in new.points:
            points.add("O:" + name)
        elif name in new.gates:
            points.update(point for point in new.points if point.startswith(f"E:{name}/"))
        else:
            for point in new.points:
                if point.startswith("P:"):
                    instance, label = point[2:].rsplit("/", 1)
                    if name in (f"{instance}.{label}", f"{instance}/{label}"):
                        points.add(point)
    return points


# step e: the patch on the spare functions

def spare_mapping(args, work, patch):
    folder = os.path.join(work, "spares")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    driven, read = set(), set()
    for instance in patch.cells:
        cell = patch.new.cells[instance.master]
        for pin, bits in instance.pins.items():
            (driven if cell.pins[pin] == "output" else read).update(patch.net(bit) for bit in bits)
    for released_net, net in list(patch.inverters.values()) + list(patch.substitute_inverters.values()):
        driven.add(net)
        read.add(released_net)
    inputs = sorted(read - driven - set(CONSTANTS))
    roots = {patch.net(patch.new.points[point]) for point in patch.points}
    roots |= {patch.replacement(net) for net in patch.substitutions}
    outputs = sorted(roots & driven)
    names = {net: f"n{index}" for index, net in enumerate(inputs + outputs)}
    lines = [f"module eco_patch ({', '.join(names[net] for net in inputs + outputs)});"]
    lines += [f"  input {names[net]};" for net in inputs]
    lines += [f"  output {names[net]};" for net in outputs]
    internal = set()

    def name(net):
        if net == "1'b0" or net == "1'b1":
            return net
        if net not in names:
            names[net] = f"w{len(names)}"
            internal.add(net)
        return names[net]

    body = []
    for instance in patch.cells:
        cell = patch.new.cells[instance.master]
        pins = sorted(pin for pin, direction in cell.pins.items() if direction != "output")
        for pin, function in cell.functions.items():
            if pin not in instance.pins or not instance.pins[pin]:
                continue
            source = compile_function(function, pins)
            for index, input_pin in enumerate(pins):
                source = source.replace(f"v[{index}]", name(patch.net(instance.pins[input_pin][0])))
            source = source.replace("ZERO", "1'b0").replace("ONE", "1'b1")
            body.append(f"  assign {name(patch.net(instance.pins[pin][0]))} = {source};")
    for released_net, net in list(patch.inverters.values()) + list(patch.substitute_inverters.values()):
        body.append(f"  assign {name(net)} = ~{name(released_net)};")
    lines += [f"  wire {names[net]};" for net in sorted(internal)]
    lines += body + ["endmodule"]
    source_path = os.path.join(folder, "patch.v")
    with open(source_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    patch.spare_cells = []
    if not body:
        return Counter(), source_path
    mapped = os.path.join(folder, "patch_spares.v")
    command = ["make", "--no-print-directory", "-f", os.path.join(ROOT, "tools/eco.mk"), "eco-spares",
               f"ECO_SPARE_IN={source_path}", f"ECO_SPARE_OUT={mapped}",
               "ECO_SPARE_CELLS=" + " ".join(sorted(set(SPARE_CELLS.values()) | {cell for cell, _ in TIE_CELLS.values()})),
               f"ECO_THREADS={args.threads}"]
    if run(command, os.path.join(folder, "synth.log")) != 0 or not os.path.exists(mapped):
        raise NetlistError(f"the patch could not be mapped onto spares (see {folder}/synth.log)")
    counts = Counter()
    netlist = Netlist(mapped)
    ports = {port: net for net, port in names.items() if not port.startswith("w")}

    def patch_net(net):
        return net if net in CONSTANTS else ports.get(net, "eco_spare_net_" + net.replace("[", "_").replace("]", ""))

    for instance in netlist.instances:
        counts[cell_function(instance.master)[0]] += 1
        patch.spare_cells.append(Instance(instance.master, "eco_spare_" + instance.name,
                                          {pin: [patch_net(bit) for bit in bits] for pin, bits in instance.pins.items()}))
    # an output that equals another net takes a buffer
    for index, (left, right) in enumerate(netlist.assigns):
        counts["BUF"] += 1
        patch.spare_cells.append(Instance(SPARE_CELLS["BUF"], f"eco_spare_buffer_{index}",
                                          {"A": [patch_net(right)], "Y": [patch_net(left)]}))
    return counts, source_path


# step f: the patch against the released final netlist

class FinalNames:
    """Where each released synthesized net lies in the released final netlist.

    A net is found through its driving instance and pin, which synthesis names and layout
    keeps, else by its own name, else by simulated function. Nets that layout rebuilt
    are in none of these, and the patch must not read them.
    """

    def __init__(self, args, released, released_values, cells, final_path):
        self.path = final_path
        final = Netlist(final_path)
        final.instances = [instance for instance in final.instances if instance.pins]
        final.by_name = {instance.name: instance for instance in final.instances}
        missing = sorted({instance.master for instance in final.instances} - set(cells))
        if missing:
            cells.update(read_liberty(cell_libraries(args.level, args.released), set(missing)))
        design = Design(final, cells, latches_as_sources=True)
        self.final = final
        self.sinks = defaultdict(list)
        pin_at = {}
        for instance in final.instances:
            cell = cells[instance.master]
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    pin_at[(instance.name, pin, index)] = bit
                    if cell.pins[pin] != "output":
                        self.sinks[bit].append((instance.name, pin, index, len(bits)))
        index = signature_index(design, design.simulate(args.words, args.seed))
        self.names = {}
        self.how = Counter()
        for net, driver in released.driver.items():
            if net in CONSTANTS:
                continue
            if driver[0] == "port":
                self.names[net] = net
                self.how["port"] += 1
            elif (driver[0], driver[1], driver[2]) in pin_at:
                self.names[net] = pin_at[(driver[0], driver[1], driver[2])]
                self.how["driver"] += 1
            elif net in design.driver:
                self.names[net] = net
                self.how["name"] += 1
            elif released_values[net].tobytes() in index:
                self.names[net] = index[released_values[net].tobytes()]
                self.how["function"] += 1
            else:
                self.how["none"] += 1
        self.missing = {net for net in released.driver if net not in self.names and net not in CONSTANTS}


def final_patch(args, patch, names, level_name):
    """The patch in the shared format, on the names of the released final netlist."""
    final = names.final
    released = patch.released
    unmapped = []

    def final_net(released_net):
        if released_net in CONSTANTS:
            return None
        if released_net in names.names:
            return names.names[released_net]
        unmapped.append(f"{released_net} (driver {'/'.join(map(str, released.driver[released_net][:2]))})")
        return None

    gates = []
    flops = []
    ties = []

    def reference(net):
        if net in CONSTANTS:
            tie = f"eco_tie_{len(ties)}"
            ties.append({"name": tie, "function": "TIELO" if net == "1'b0" else "TIEHI",
                         "pins": {TIE_CELLS[net][1]: f"new:{tie}_net"}})
            return f"new:{tie}_net"
        if net.startswith(("eco_net_", "eco_spare_net_")):
            return "new:" + net
        mapped = final_net(net)
        return f"net:{mapped}" if mapped else f"net:UNMAPPED({net})"

    # the gates are the patch on spare functions, whose proof passed
    for instance in patch.spare_cells:
        function = cell_function(instance.master)[0]
        item = {"name": instance.name, "function": function,
                "pins": {pin: reference(bits[0]) for pin, bits in instance.pins.items() if bits}}
        (ties if function in ("TIELO", "TIEHI") else gates).append(item)
    for base in patch.added_registers:
        register = patch.new.registers[base]
        like = clock_like(patch, base)
        flops.append({"name": register.name, "clock_like": like,
                      "pins": {"D": reference(patch.net(patch.new.points["D:" + base])),
                               "QN": reference(patch.net(register.pins["QN"][0]))}})
    rewires = []
    final_names = set(final.by_name)
    for point in patch.points:
        net = reference(patch.net(patch.new.points[point]))
        if point.startswith("O:"):
            port = point[2:]
            sinks = [(instance.name, pin) for instance in final.instances for pin, bits in instance.pins.items()
                     if port in bits and pin != "Y"]
            drivers = [instance for instance in final.instances
                       if any(port in bits for pin, bits in instance.pins.items() if pin == "Y")]
            if len(drivers) == 1 and cell_function(drivers[0].master)[0] == "BUF":
                rewires.append({"pin": f"{drivers[0].name}/A", "net": net})
            else:
                unmapped.append(f"output {port} (no single port buffer in the final netlist)")
            continue
        instance, pin, index = released_point_location(released, point)
        if instance not in final_names:
            unmapped.append(f"sink {instance}/{pin}")
            continue
        width = len(final.by_name[instance].pins.get(pin, []))
        label = pin if width <= 1 else f"{pin}[{width - 1 - index}]"
        rewires.append({"pin": f"{instance}/{label}", "net": net})
    # a replaced net gives all its loads in the final netlist, buffers that layout added included
    taken = {rewire["pin"] for rewire in rewires}
    for released_net in sorted(patch.substitutions):
        final_name = final_net(released_net)
        if final_name is None:
            continue
        for instance, pin, index, width in names.sinks.get(final_name, []):
            label = pin if width <= 1 else f"{pin}[{width - 1 - index}]"
            if f"{instance}/{label}" not in taken:
                rewires.append({"pin": f"{instance}/{label}", "net": reference(patch.replacement(released_net))})
    unused = unused_cells(patch)
    document = {"level": level_name, "gates": ties + gates, "flops": flops, "rewire": rewires, "unused": unused}
    return document, unmapped


def placement_span(def_path, document, pitch):
    """Where the patch's loads and inputs lie in the final layout, and the groups that span covers."""
    wanted = {rewire["pin"].rsplit("/", 1)[0] for rewire in document["rewire"]}
    nets = set()
    for item in document["gates"] + document["flops"]:
        for value in item["pins"].values():
            for reference in value if isinstance(value, list) else [value]:
                if reference.startswith("net:"):
                    nets.add(reference[4:])
    places = {}
    units = 1000.0
    section = None
    with open(def_path) as handle:
        for line in handle:
            line = line.lstrip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and line.startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in wanted and "(" in words:
                    position = words.index("(")
                    places[name] = (float(words[position + 1]) / units, float(words[position + 2]) / units)
    if not places:
        return None
    xs = [x for x, _ in places.values()]
    ys = [y for _, y in places.values()]
    columns = int(max(xs) // pitch) - int(min(xs) // pitch) + 1
    rows = int(max(ys) // pitch) - int(min(ys) // pitch) + 1
    return {"loads_placed": len(places), "loads": len(wanted), "width_um": round(max(xs) - min(xs), 1),
            "height_um": round(max(ys) - min(ys), 1), "groups": columns * rows, "pitch_um": pitch}


def clock_like(patch, base):
    source = patch.new.clock_source[base]
    for other, released_source in patch.released.clock_source.items():
        if other in patch.released.registers and released_source == source:
            return patch.released.registers[other].name
    return None


def unused_cells(patch):
    """Released cells whose every load is a rewired point or another unused cell."""
    released = patch.released
    rewired = {released_point_location(released, point) for point in patch.points if not point.startswith("O:")}
    rewired |= set(patch.substituted_sinks())
    removed_registers = [instance for base, instance in released.registers.items() if base not in patch.new.registers]
    dead = {instance.name for instance in removed_registers}
    changed = True
    while changed:
        changed = False
        for instance in released.comb:
            if instance.name in dead:
                continue
            cell = released.cells[instance.master]
            loads = 0
            for pin, bits in instance.pins.items():
                if cell.pins[pin] != "output":
                    continue
                for bit in bits:
                    if bit in released.netlist.port_bits("output"):
                        loads += 1
                    for sink in released.sinks.get(bit, []):
                        if sink[0] in dead or sink in rewired:
                            continue
                        loads += 1
            if loads == 0:
                dead.add(instance.name)
                changed = True
    return sorted(dead)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--released", required=True, help="build folder of the released layouts")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rounds", type=int, default=8, help="proofs, each widening the cut where the last failed")
    parser.add_argument("--plain", action="store_true",
                        help="cut behind the changed points only, without replacing released nets")
    parser.add_argument("--candidates", type=int, default=400,
                        help="unmatched new nets, shallowest first, tried as replacements")
    parser.add_argument("--corrupt-match", action="store_true",
                        help="swap one leaf of the patch onto a wrong released net, so that the proof must fail")
    args = parser.parse_args()
    started = time.time()
    level = LEVELS[args.level]
    work = os.path.abspath(os.path.join(args.build, args.name))
    os.makedirs(work, exist_ok=True)
    summary = {"name": args.name, "level": args.level, "patch": os.path.relpath(os.path.abspath(args.patch), ROOT),
               "status": "FAIL"}
    summary_path = os.path.join(work, "summary.json")
    try:
        new_path = synthesize(args, work)
        released_path = os.path.join(args.released, level["synth"])
        final_path = os.path.join(args.released, level["final"])
        for path in (released_path, final_path):
            if not os.path.exists(path):
                raise NetlistError(f"no released netlist {path}")
        libraries = cell_libraries(args.level, args.released)
        new_netlist = Netlist(new_path)
        released_netlist = Netlist(released_path)
        wanted = {instance.master for instance in new_netlist.instances + released_netlist.instances}
        wanted |= set(SPARE_CELLS.values()) | {PROOF_FLOP}
        cells = read_liberty(libraries, wanted)
        new = Design(new_netlist, cells)
        released = Design(released_netlist, cells)
        log(f"new netlist {len(new_netlist.instances)} cells, released {len(released_netlist.instances)}")

        new_values = new.simulate(args.words, args.seed)
        released_values = released.simulate(args.words, args.seed)
        names = FinalNames(args, released, released_values, cells, final_path)
        log(f"released nets in the final netlist: {dict(names.how)}")
        matches = match_nets(new, released, new_values, released_values, args.words, names.missing)
        logic_nets = [net for net in new_values if net not in new.sources and net not in CONSTANTS]
        matched = sum(1 for net in logic_nets if net in matches)
        log(f"matched {matched} of {len(logic_nets)} logic nets by function ({args.words * 64} patterns)")

        changed, added, removed, clocks = changed_points(new, released, new_values, released_values)
        if clocks:
            raise NetlistError(f"registers moved to another clock: {', '.join(clocks[:8])}")
        added_registers = sorted(point[2:] for point in added if point.startswith("D:") and "/" not in point)
        if [point for point in added if not point.startswith("D:")]:
            raise NetlistError(f"points new to the design: {[p for p in added if not p.startswith('D:')][:8]}")
        points = sorted(set(changed) | {point for point in added if point.startswith("D:")})
        log(f"changed points {len(changed)}, new registers {len(added_registers)}, removed points {len(removed)}")
        extra = set()
        if not points and not removed:
            # the simulation can miss a difference that few patterns reach, so the checker decides
            proven, verdict, seconds, differences = prove(args, work, new_path, released_path, "proof_0")
            log(f"no point differs in simulation; the release against the new netlist: {verdict} in {seconds:.0f} s")
            if proven:
                summary["error"] = "the patch changes no function: the new netlist is proven equal to the release"
                raise NetlistError(summary["error"])
            extra = difference_points(new, differences)
            if not extra:
                raise NetlistError(f"the checker finds a difference ({verdict}) at no point that this tool knows")
            points = sorted(extra)
            log(f"the checker finds {len(extra)} changed points: {', '.join(points[:6])}")

        # matches in the cones of points that the checker found are distrusted a few cells deep,
        # and deeper in each round that fails
        depth = 2
        distrusted = set()
        for point in extra:
            distrusted |= fan_in(new, new.points[point], depth)
        plain = Patch(new, released, matches, points, added_registers, distrusted, {})
        summary["plain_cut_cells"] = plain.gate_count()
        log(f"plain cut behind the changed points: {plain.gate_count()} cells (not proven)")
        banned = set()
        rounds = []
        for round_index in range(1, args.rounds + 1):
            replaced, remaining = {}, set(changed)
            if not args.plain:
                replaced, remaining = substitutions(new, released, new_values, released_values, matches,
                                                    set(changed) - extra, args.words, args.candidates, banned | names.missing)
            round_matches = matches
            if replaced:
                _, excluded = released.fan_out(list(replaced))
                round_matches = match_nets(new, released, new_values, released_values, args.words,
                                           excluded | names.missing)
            points = sorted(set(remaining) | extra | {point for point in added if point.startswith("D:")})
            patch = Patch(new, released, round_matches, points, added_registers, distrusted, replaced)
            if args.corrupt_match:
                corrupt(patch, released)
            patched_path = os.path.join(work, f"patched_{round_index}.v")
            patched_netlist(patch, patched_path)
            proven, verdict, seconds, differences = prove(args, work, new_path, patched_path, f"proof_{round_index}")
            rounds.append({"round": round_index, "cells": patch.gate_count(), "replaced_nets": len(replaced),
                           "points": len(points), "verdict": verdict, "seconds": round(seconds, 1),
                           "differences": len(differences)})
            log(f"proof {round_index}: {patch.gate_count()} cells, {verdict} in {seconds:.0f} s")
            if proven:
                break
            if args.corrupt_match:
                break
            failing = difference_points(new, differences)
            if not failing:
                break
            log(f"proof {round_index} fails at {len(failing)} points; the cut is widened there")
            widened = failing <= extra
            extra |= failing
            depth = depth * 2 if widened else depth
            for point in extra:
                distrusted |= fan_in(new, new.points[point], depth)
            failing_nets = {released.points[point] for point in failing if point in released.points}
            for released_net in replaced:
                if released.fan_out([released_net])[1] & failing_nets:
                    banned.add(released_net)
        summary["rounds"] = rounds
        if not proven:
            raise NetlistError(f"the patched release is not proven equal to the new netlist ({verdict})")

        counts = patch.counts()
        spare_counts, patch_source = spare_mapping(args, work, patch)
        spare_path = os.path.join(work, "patched_spares.v")
        patched_netlist(patch, spare_path, spares=True)
        proven, verdict, seconds, differences = prove(args, work, new_path, spare_path, "proof_spares")
        summary["spare_proof"] = {"verdict": verdict, "seconds": round(seconds, 1)}
        log(f"proof of the patch on spare cells: {sum(spare_counts.values())} cells, {verdict} in {seconds:.0f} s")
        if not proven:
            raise NetlistError(f"the patch on spare cells is not proven equal to the new netlist ({verdict})")
        document, unmapped = final_patch(args, patch, names, level["top"])
        with open(os.path.join(work, f"{args.name}.json"), "w") as handle:
            json.dump(document, handle, indent=2)
        summary.update({
            "status": "PASS" if not unmapped else "FAIL",
            "changed_points": changed,
            "new_registers": added_registers,
            "removed_points": removed,
            "patch_cells": patch.gate_count(),
            "replaced_nets": {net: ("~" if inverted else "") + new_net for net, (new_net, inverted) in replaced.items()},
            "patch_points": points,
            "functions": dict(sorted(counts.items())),
            "spare_functions": dict(sorted(spare_counts.items())),
            "spare_cells": sum(spare_counts.values()),
            "flops": len(added_registers),
            "leaves": len(patch.leaves),
            "unused": len(document["unused"]),
            "unmapped": unmapped,
            "final_names": dict(names.how),
            "rewires": len(document["rewire"]),
            "seconds": round(time.time() - started, 1),
        })
        summary["span"] = placement_span(os.path.join(args.released, level["def"]), document, level["pitch"])
        if unmapped:
            summary["error"] = f"{len(unmapped)} released nets or pins have no name in the final netlist"
    except NetlistError as error:
        summary.setdefault("error", str(error))
        log(f"FAIL {error}")
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=2)
    log(f"{args.name}: {summary['status']}" + (f" ({summary.get('error')})" if summary.get("error") else ""))
    return 0 if summary["status"] == "PASS" else 1


def corrupt(patch, released):
    """Point one matched leaf at another released net of the same kind."""
    for net, match in sorted(patch.leaves.items()):
        if match[0] == "eq" and net not in patch.new.sources:
            others = [candidate for candidate in sorted(released.driver) if candidate not in CONSTANTS
                      and candidate != match[1] and released.driver[candidate][0] not in ("port",)
                      and candidate not in released.sources]
            wrong = others[len(others) // 2]
            patch.rename[net] = wrong
            log(f"corrupted match: {net} now reads {wrong} in place of {match[1]}")
            return
    raise NetlistError("no matched leaf to corrupt")


if __name__ == "__main__":
    sys.exit(main())
