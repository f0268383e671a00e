#!/usr/bin/env python3
"""Timing views of an ECO against the released views: every arc and the insertion delay."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def fail(message):
    sys.exit(f"eco_views_compare: FAIL {message}")


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []


def parse(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def word():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def arguments():
        values = []
        while tokens[position] != ")":
            token = word()
            if token != ",":
                values.append(token.strip('"'))
        word()
        return values

    def body(group):
        while True:
            name = word()
            if name == "}":
                return
            following = word()
            if following == ":":
                value = []
                while tokens[position] != ";":
                    value.append(word())
                word()
                group.attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                values = arguments()
                if tokens[position] == "{":
                    word()
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        word()
                    group.attributes.setdefault(name, values)
            else:
                fail(f"{path}: unexpected '{following}' after '{name}'")

    if word() != "library" or word() != "(":
        fail(f"{path} does not start with a library group")
    library = Group("library", arguments())
    if word() != "{":
        fail(f"{path}: no body after the library name")
    body(library)
    return library


def arcs(path):
    library = parse(path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    result = {}

    def pins(group):
        for child in group.groups:
            if child.kind == "pin":
                yield child
            elif child.kind in ("bus", "bundle"):
                yield from pins(child)

    for pin in pins(cells[0]):
        for timing in (group for group in pin.groups if group.kind == "timing"):
            base = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                    timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            key = base
            number = 1
            while key in result:
                number += 1
                key = base + (number,)
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                template = templates.get(table.args[0]) if table.args else None
                indices = tuple(tuple(float(value) for value in ",".join(
                    (table.attributes.get(index) or (template.attributes.get(index) if template else None) or [""])).split(",") if value)
                    for index in ("index_1", "index_2"))
                values = [float(value) for value in ",".join(table.attributes.get("values", [])).split(",") if value.strip()]
                if not values:
                    fail(f"{path}: {pin.args[0]} {table.kind} has no values")
                tables[table.kind] = (indices, values)
            result[key] = tables
    if not result:
        fail(f"{path} has no timing arc")
    return library.attributes.get("time_unit", ""), result


def label(key):
    pin, related, kind, sense, condition = key[:5]
    return f"{related}->{pin} {kind}" + (f" ({sense})" if sense else "") + (" early" if condition else "")


def abstract(path):
    """SIZE and the shapes of every pin of an abstract, and its obstructions."""
    size, pins, obstructions = None, {}, []
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin == "OBS":
                obstructions.append(" ".join(words))
            elif pin is not None and words[0] in ("LAYER", "RECT", "POLYGON", "DIRECTION", "USE"):
                pins[pin].append(" ".join(words))
    if size is None or not pins:
        fail(f"{path} has no SIZE or no PIN")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=2, metavar=("RELEASED", "ECO"), required=True)
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--lef", nargs=2, metavar=("RELEASED", "ECO"), help="abstracts, whose size and pins must be equal")
    args = parser.parse_args()

    failures = 0
    if args.lef:
        size, pins, obstructions = abstract(args.lef[0])
        eco_size, eco_pins, eco_obstructions = abstract(args.lef[1])
        differing = sorted(name for name in set(pins) | set(eco_pins) if pins.get(name) != eco_pins.get(name))
        print(f"eco_views_compare: {args.lef[1]} against {args.lef[0]}: size {eco_size}, {len(eco_pins)} pins, "
              f"{len(differing)} differ, obstructions {'as released' if obstructions == eco_obstructions else 'changed'}")
        if size != eco_size:
            print(f"  FAIL size {eco_size}, released {size}")
            failures += 1
        for name in differing[:20]:
            print(f"  FAIL pin {name} differs")
        failures += len(differing)
    for released_path, eco_path in args.corner:
        unit, released = arcs(released_path)
        eco_unit, eco = arcs(eco_path)
        if unit != "1ps" or eco_unit != "1ps":
            fail(f"time units are '{unit}' and '{eco_unit}', not 1ps")
        problems = []
        worst = (0.0, None)
        for key in sorted(set(released) | set(eco), key=str):
            if key not in eco:
                problems.append(f"missing after the ECO: {label(key)}")
                continue
            if key not in released:
                problems.append(f"not in the release: {label(key)}")
                continue
            for table in sorted(set(released[key]) | set(eco[key])):
                if table not in released[key] or table not in eco[key]:
                    problems.append(f"{label(key)} {table} is in one view only")
                    continue
                (indices, values), (eco_indices, eco_values) = released[key][table], eco[key][table]
                if indices != eco_indices or len(values) != len(eco_values):
                    problems.append(f"{label(key)} {table} has other indices")
                    continue
                difference = max(abs(a - b) for a, b in zip(values, eco_values))
                if difference > worst[0]:
                    worst = (difference, f"{label(key)} {table}")
                if difference > args.limit_ps:
                    problems.append(f"{label(key)} {table} differs by {difference:.2f} ps")

        insertion = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            keys = [key for key in released if key[2] == kind]
            for key in keys:
                for table in ("cell_rise", "cell_fall"):
                    if table in released[key] and key in eco and table in eco[key]:
                        insertion.append(f"{kind.split('_')[0]} {table.split('_')[1]} {released[key][table][1][0]:.2f} -> "
                                         f"{eco[key][table][1][0]:.2f} ps")
        if not insertion:
            problems.append("no insertion delay (clock tree path) in the views")
        print(f"eco_views_compare: {eco_path} against {released_path}: {len(released)} arcs, largest difference "
              f"{worst[0]:.3f} ps" + (f" ({worst[1]})" if worst[1] else ""))
        print(f"  insertion delay at the fastest slew: {', '.join(insertion)}")
        for problem in problems[:20]:
            print(f"  FAIL {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
        failures += len(problems)
    if failures:
        print(f"eco_views_compare: FAIL {failures} arcs missing or beyond {args.limit_ps} ps")
        sys.exit(1)
    print(f"eco_views_compare: PASS every arc and the insertion delay within {args.limit_ps} ps at "
          f"{len(args.corner)} corners")


if __name__ == "__main__":
    main()
