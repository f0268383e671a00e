#!/usr/bin/env python3
"""Maps a patch onto the free spares of a released database."""

import argparse
import collections
import json
import re
import sys

GATE_PINS = {
    "INV": (["A"], "Y"),
    "BUF": (["A"], "Y"),
    "NAND2": (["A", "B"], "Y"),
    "NOR2": (["A", "B"], "Y"),
    "XOR2": (["A", "B"], "Y"),
    "XNOR2": (["A", "B"], "Y"),
    "AOI21": (["A1", "A2", "B"], "Y"),
    "OAI21": (["A1", "A2", "B"], "Y"),
    "AOI22": (["A1", "A2", "B1", "B2"], "Y"),
}
FLOP = "SDFH"
FLOP_PINS = (["D"], "QN")
MASTER_FUNCTION = re.compile(r"^(INV|BUF|NAND2|NOR2|XNOR2|XOR2|AOI21|OAI21|AOI22|SDFH)x")

# Compositions for a function without a free spare. Each gate is (function, pins, output);
# a pin is an input of the composed gate, a constant 0 or 1, or an inner net "n<k>".
COMPOSITIONS = {
    "INV": [
        [("NAND2", {"A": "A", "B": "A"}, "Y")],
        [("NOR2", {"A": "A", "B": "A"}, "Y")],
        [("XOR2", {"A": "A", "B": 1}, "Y")],
        [("XNOR2", {"A": "A", "B": 0}, "Y")],
    ],
    "BUF": [
        [("INV", {"A": "A"}, "n0"), ("INV", {"A": "n0"}, "Y")],
        [("XOR2", {"A": "A", "B": 0}, "Y")],
        [("XNOR2", {"A": "A", "B": 1}, "Y")],
    ],
    "NAND2": [
        [("AOI21", {"A1": "A", "A2": "B", "B": 0}, "Y")],
        [("AOI22", {"A1": "A", "A2": "B", "B1": 0, "B2": 0}, "Y")],
        [("INV", {"A": "A"}, "n0"), ("INV", {"A": "B"}, "n1"), ("NOR2", {"A": "n0", "B": "n1"}, "n2"),
         ("INV", {"A": "n2"}, "Y")],
    ],
    "NOR2": [
        [("OAI21", {"A1": "A", "A2": "B", "B": 1}, "Y")],
        [("INV", {"A": "A"}, "n0"), ("INV", {"A": "B"}, "n1"), ("NAND2", {"A": "n0", "B": "n1"}, "n2"),
         ("INV", {"A": "n2"}, "Y")],
    ],
    "AOI21": [
        [("AOI22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": 1}, "Y")],
        [("NAND2", {"A": "A1", "B": "A2"}, "n0"), ("INV", {"A": "n0"}, "n1"), ("NOR2", {"A": "n1", "B": "B"}, "Y")],
    ],
    "OAI21": [
        [("NOR2", {"A": "A1", "B": "A2"}, "n0"), ("INV", {"A": "n0"}, "n1"), ("NAND2", {"A": "n1", "B": "B"}, "Y")],
    ],
    "AOI22": [
        [("NAND2", {"A": "A1", "B": "A2"}, "n0"), ("INV", {"A": "n0"}, "n1"),
         ("NAND2", {"A": "B1", "B": "B2"}, "n2"), ("INV", {"A": "n2"}, "n3"), ("NOR2", {"A": "n1", "B": "n3"}, "Y")],
    ],
    "XOR2": [
        [("XNOR2", {"A": "A", "B": "B"}, "n0"), ("INV", {"A": "n0"}, "Y")],
        [("NAND2", {"A": "A", "B": "B"}, "n0"), ("NAND2", {"A": "A", "B": "n0"}, "n1"),
         ("NAND2", {"A": "B", "B": "n0"}, "n2"), ("NAND2", {"A": "n1", "B": "n2"}, "Y")],
    ],
    "XNOR2": [
        [("XOR2", {"A": "A", "B": "B"}, "n0"), ("INV", {"A": "n0"}, "Y")],
    ],
}


def fail(message):
    sys.exit(f"plan.py: FAIL {message}")


def escaped(name):
    """The database keeps bus brackets of flattened names behind a backslash."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def resolve(name, known):
    if name in known:
        return name
    if escaped(name) in known:
        return escaped(name)
    return None


class Design:
    def __init__(self, path, prefix):
        self.insts = {}
        self.pins = collections.defaultdict(dict)
        self.net_points = collections.defaultdict(list)
        self.net_drivers = collections.defaultdict(list)
        self.nets = {}
        self.units = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0].split(" ")[0]
                if kind == "units":
                    self.units = int(line.split()[1])
                elif kind == "inst" and len(fields) == 7:
                    name, master, mtype, x, y, touch = fields[1:]
                    self.insts[name] = {"master": master, "type": mtype, "x": int(x), "y": int(y),
                                        "dont_touch": touch == "1"}
                elif kind == "pin" and len(fields) == 7:
                    inst, pin, io, net, x, y = fields[1:]
                    self.pins[inst][pin] = {"io": io, "net": net, "x": int(x), "y": int(y)}
                    if net:
                        self.net_points[net].append((int(x), int(y)))
                        if io == "OUTPUT":
                            self.net_drivers[net].append(f"{inst}/{pin}")
                elif kind == "port" and len(fields) == 6:
                    name, io, net, x, y = fields[1:]
                    self.net_points[net].append((int(x), int(y)))
                    if io == "INPUT":
                        self.net_drivers[net].append(f"port {name}")
                elif kind == "net" and len(fields) == 4:
                    self.nets[fields[1]] = fields[2]
                else:
                    fail(f"{path} line {number} is not understood: {line.rstrip()[:80]!r}")
        if not self.units or not self.insts:
            fail(f"{path} holds no design")

        # spare groups: ties by their output net, spares by the function of their master
        self.ties = collections.defaultdict(dict)
        self.tie_places = []
        self.spares = collections.defaultdict(list)
        for name, inst in self.insts.items():
            if not name.startswith(prefix):
                continue
            group = re.match(re.escape(prefix) + r"g(\d+)_", name)
            group = group.group(1) if group else ""
            if inst["master"].startswith(("TIELO", "TIEHI")):
                value = 0 if inst["master"].startswith("TIELO") else 1
                for pin in self.pins[name].values():
                    if pin["net"]:
                        self.ties[group][value] = pin["net"]
                        self.tie_places.append((inst["x"], inst["y"], value, pin["net"]))
                continue
            match = MASTER_FUNCTION.match(inst["master"])
            if not match:
                continue
            function = match.group(1)
            output = FLOP_PINS[1] if function == FLOP else GATE_PINS[function][1]
            if self.pins[name].get(output, {}).get("net"):
                continue
            self.spares[function].append({"name": name, "group": group, "x": inst["x"], "y": inst["y"]})
        self.tie_nets = {net for values in self.ties.values() for net in values.values()}


def expand(function, pins, output, name, free, depth=0):
    """Gates of one patch gate, as (function, pins, output net); takes from 'free' counts."""
    if free[function] > 0:
        free[function] -= 1
        return [(function, pins, output, name)]
    if depth > 3:
        return None
    for choice in COMPOSITIONS.get(function, []):
        trial = collections.Counter(free)
        gates = []
        inner = {}
        for index, (part, part_pins, part_output) in enumerate(choice):
            def net_of(value):
                if isinstance(value, int):
                    return f"tie:{value}"
                if value in pins:
                    return pins[value]
                if value == "Y":
                    return output
                return inner.setdefault(value, f"new:{name}_{value}")
            mapped = {pin: net_of(value) for pin, value in part_pins.items()}
            result = expand(part, mapped, net_of(part_output), f"{name}_{index}", trial, depth + 1)
            if result is None:
                break
            gates.extend(result)
        else:
            free.clear()
            free.update(trial)
            return gates
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("dump", help="design written by flow/eco/dump.tcl")
    parser.add_argument("--edits", required=True, help="edit list for flow/eco/apply.tcl")
    parser.add_argument("--report", required=True, help="report of the spares taken")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    with open(args.patch) as file:
        patch = json.load(file)
    unknown = set(patch) - {"level", "gates", "flops", "rewire", "unused", "reason"}
    if unknown:
        fail(f"{args.patch} has unknown keys {sorted(unknown)}")
    design = Design(args.dump, args.spare_prefix)
    units = design.units

    # A tie gate of the patch makes no cell: its net stands for the constant, which a spare
    # takes from its own group's tie cell and a rewired pin from the nearest group's.
    constants = {}
    kept = []
    for gate in patch.get("gates", []):
        if gate.get("function") in ("TIELO", "TIEHI"):
            references = list(gate.get("pins", {}).values())
            if len(references) != 1 or not references[0].startswith("new:"):
                fail(f"tie {gate.get('name')}: one pin on a new net is expected")
            constants[references[0]] = 0 if gate["function"] == "TIELO" else 1
        else:
            kept.append(gate)
    patch["gates"] = kept
    for item in patch["gates"] + patch.get("flops", []):
        for pin, reference in item["pins"].items():
            if reference in constants:
                item["pins"][pin] = f"tie:{constants[reference]}"

    # nets named by the patch: released ones must exist, new ones must not
    def check_net(reference, where):
        kind, _, net = reference.partition(":")
        if kind == "tie":
            return reference
        if kind == "net":
            net = resolve(net, design.nets) or net
            if net not in design.nets:
                fail(f"{where}: {net} is no net of the released database")
            if net in design.tie_nets:
                fail(f"{where}: {net} is a spare tie net")
        elif kind == "new":
            net = escaped(net)
            if net in design.nets:
                fail(f"{where}: new net {net} already exists")
        else:
            fail(f"{where}: '{reference}' is neither net: nor new:")
        return f"{kind}:{net}"

    # where each net's known pins lie, for the distances
    points = {net: list(values) for net, values in design.net_points.items()}
    drivers = collections.defaultdict(list)
    for net, values in design.net_drivers.items():
        drivers[net] = list(values)
    rewires = []
    for entry in patch.get("rewire", []):
        inst, _, pin = entry["pin"].rpartition("/")
        inst = resolve(inst, design.pins) or inst
        if inst not in design.pins or pin not in design.pins[inst]:
            fail(f"rewire: {entry['pin']} is no pin of the released database")
        if design.pins[inst][pin]["io"] != "INPUT":
            fail(f"rewire: {entry['pin']} is not an input")
        old = design.pins[inst][pin]
        if entry["net"] in constants:
            value = constants[entry["net"]]
            ties = [(abs(old["x"] - x) + abs(old["y"] - y), net) for x, y, tie_value, net in design.tie_places
                    if tie_value == value]
            if not ties:
                fail(f"rewire {entry['pin']}: no tie-{'high' if value else 'low'} cell in any group")
            rewires.append((inst, pin, min(ties)[1]))
            continue
        net = check_net(entry["net"], f"rewire {entry['pin']}").partition(":")[2]
        points.setdefault(net, []).append((old["x"], old["y"]))
        rewires.append((inst, pin, net))

    free = collections.Counter({function: len(spares) for function, spares in design.spares.items()})
    gates = []
    for gate in patch.get("gates", []):
        function = gate.get("function")
        if function not in GATE_PINS:
            fail(f"gate {gate.get('name')}: function {function} is not one of {' '.join(GATE_PINS)}")
        inputs, output = GATE_PINS[function]
        if sorted(gate["pins"]) != sorted(inputs + [output]):
            fail(f"gate {gate['name']}: pins {sorted(gate['pins'])}, {function} has {sorted(inputs + [output])}")
        for pin, reference in gate["pins"].items():
            gate["pins"][pin] = check_net(reference, f"gate {gate['name']} pin {pin}")
        if gate["pins"][output].startswith("tie:"):
            fail(f"gate {gate['name']}: its output is a constant")
        pins = {pin: gate["pins"][pin] for pin in inputs}
        result = expand(function, pins, gate["pins"][output], gate["name"], free)
        if result is None:
            fail(f"gate {gate['name']}: no free {function} spare and no composition of free spares "
                 f"(free: {dict(free)})")
        gates.extend((gate["name"], *part) for part in result)

    flops = []
    for flop in patch.get("flops", []):
        if sorted(flop["pins"]) != ["D", "QN"]:
            fail(f"flop {flop['name']}: pins must be D and QN")
        like = resolve(flop.get("clock_like", ""), design.pins) or flop.get("clock_like", "")
        clock = design.pins.get(like, {}).get("CLK", {}).get("net")
        if not clock:
            fail(f"flop {flop['name']}: clock_like {like} has no net on CLK")
        flop["name"] = escaped(flop["name"])
        if flop["name"] in design.insts:
            fail(f"flop {flop['name']}: an instance of that name exists")
        for pin, reference in flop["pins"].items():
            flop["pins"][pin] = check_net(reference, f"flop {flop['name']} pin {pin}")
        if free[FLOP] < 1:
            fail(f"flop {flop['name']}: no free spare flip-flop")
        free[FLOP] -= 1
        flops.append((flop, clock))

    patch["unused"] = [resolve(name, design.insts) or name for name in patch.get("unused", [])]
    for name in patch.get("unused", []):
        if name not in design.insts or name.startswith(args.spare_prefix):
            fail(f"unused: {name} is no released gate")

    # one driver on every net at the end
    driven = collections.Counter()
    for _, _, _, output, _ in gates:
        if not output.startswith("tie:"):
            driven[output.partition(":")[2]] += 1
    for flop, _ in flops:
        driven[flop["pins"]["QN"].partition(":")[2]] += 1
    for net, count in driven.items():
        released = [d for d in drivers.get(net, []) if d.split("/")[0] not in patch.get("unused", [])]
        if count + len(released) != 1:
            fail(f"net {net} would have {count + len(released)} drivers")

    edits = []
    taken = []
    used = set()

    def distance(x, y, net):
        known = points.get(net, [])
        if not known:
            return 0
        return min(abs(x - px) + abs(y - py) for px, py in known)

    def choose(function, nets):
        best = None
        for spare in design.spares.get(function, []):
            if spare["name"] in used:
                continue
            cost = sum(distance(spare["x"], spare["y"], net) for net in nets)
            key = (cost, spare["name"])
            if best is None or key < best[0]:
                best = (key, spare)
        used.add(best[1]["name"])
        return best[1]

    def tie_net(spare, value):
        net = design.ties.get(spare["group"], {}).get(value)
        if not net:
            fail(f"spare {spare['name']} has no tie-{'high' if value else 'low'} cell in its group")
        return net

    def connect(spare, pin, reference):
        current = design.pins[spare["name"]][pin]["net"]
        if reference.startswith("tie:"):
            target = tie_net(spare, int(reference[4:]))
        else:
            target = reference.partition(":")[2]
        if current == target:
            return
        if current:
            edits.append(("disconnect", spare["name"], pin))
        edits.append(("connect", spare["name"], pin, target))

    for patch_gate, function, pins, output, part in gates:
        nets = [reference.partition(":")[2] for reference in list(pins.values()) + [output]
                if not reference.startswith("tie:")]
        spare = choose(function, nets)
        reach = max([distance(spare["x"], spare["y"], net) for net in nets] + [0])
        edits.append(("untouch", spare["name"]))
        for pin, reference in pins.items():
            connect(spare, pin, reference)
        connect(spare, GATE_PINS[function][1], output)
        for net in nets:
            points.setdefault(net, []).append((spare["x"], spare["y"]))
        name = patch_gate if part == patch_gate else f"{patch_gate} (part {part})"
        taken.append((spare["name"], function, name, design.insts[spare["name"]]["master"], reach / units))

    scan_loss = []
    for flop, clock in flops:
        nets = [flop["pins"]["D"].partition(":")[2], flop["pins"]["QN"].partition(":")[2], clock]
        spare = choose(FLOP, nets)
        reach = max(distance(spare["x"], spare["y"], net) for net in nets)
        edits.append(("untouch", spare["name"]))
        edits.append(("rename", spare["name"], flop["name"]))
        renamed = dict(spare, name=flop["name"])
        design.pins[flop["name"]] = design.pins[spare["name"]]
        connect(renamed, "CLK", f"net:{clock}")
        connect(renamed, "D", flop["pins"]["D"])
        connect(renamed, "QN", flop["pins"]["QN"])
        taken.append((spare["name"], FLOP, flop["name"], design.insts[spare["name"]]["master"], reach / units))
        scan_loss.append(f"{flop['name']} (spare {spare['name']}, clock net {clock}) is outside the scan chains")

    for inst, pin, net in rewires:
        edits.append(("disconnect", inst, pin))
        edits.append(("connect", inst, pin, net))

    for name in patch.get("unused", []):
        inst = design.insts[name]
        nearest = min(((abs(inst["x"] - design.insts[s["name"]]["x"]) + abs(inst["y"] - design.insts[s["name"]]["y"]), s["group"])
                       for spares in design.spares.values() for s in spares if 0 in design.ties.get(s["group"], {})),
                      default=None)
        if nearest is None:
            fail(f"unused {name}: no spare group with a tie-low cell")
        edits.append(("untouch", name))
        for pin, values in design.pins[name].items():
            if values["net"]:
                edits.append(("disconnect", name, pin))
            if values["io"] == "INPUT":
                edits.append(("connect", name, pin, design.ties[nearest[1]][0]))

    new_nets = sorted({reference.partition(":")[2] for gate in patch.get("gates", []) for reference in gate["pins"].values()
                       if reference.startswith("new:")}
                      | {net for _, _, pins, output, _ in gates for net in
                         [r.partition(":")[2] for r in list(pins.values()) + [output] if r.startswith("new:")]}
                      | {r.partition(":")[2] for flop, _ in flops for r in flop["pins"].values() if r.startswith("new:")})
    with open(args.edits, "w") as file:
        for net in new_nets:
            file.write(f"create_net\t{net}\n")
        for edit in edits:
            file.write("\t".join(edit) + "\n")

    remaining = {function: free[function] for function in sorted(design.spares)}
    with open(args.report, "w") as file:
        file.write(f"patch {args.patch} on {patch.get('level', '?')}\n")
        file.write(f"{'spare':<28} {'function':<8} {'master':<22} {'distance_um':>11}  new name\n")
        for spare, function, name, master, reach in taken:
            file.write(f"{spare:<28} {function:<8} {master:<22} {reach:>11.2f}  {name}\n")
        file.write(f"spares taken {len(taken)}, new nets {len(new_nets)}, pins rewired {len(rewires)}, "
                   f"gates unused {len(patch.get('unused', []))}\n")
        file.write("free spares left: " + ", ".join(f"{function} {count}" for function, count in remaining.items()) + "\n")
        file.write(f"scan loss: {len(scan_loss)} registers\n")
        for line in scan_loss:
            file.write(f"  {line}\n")
        file.write("distance_um: Manhattan distance from the spare's centre to the nearest pin of the farthest net it joins\n")
    with open(args.report) as file:
        sys.stdout.write(file.read())


if __name__ == "__main__":
    main()
