#!/usr/bin/env python3
"""Keeps the released wiring of nets that only gained pins, and adds from the router's
wiring of each such net only the branch from every new pin to the released metal."""

import argparse
import heapq
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice import net_blocks  # noqa: E402

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(([^)]*)\)|(\S+)")
VIA = re.compile(r"^VIA(\d)(\d)$")
SKIPPED = ("NEW", "ROUTED", "FIXED", "COVER", "MASK", "TAPER", "VIRTUAL")


def elements(lines):
    """Lines of a net statement ahead of its wiring, and its wiring elements (one path each)."""
    for index, line in enumerate(lines):
        if line.strip().startswith("+ ROUTED"):
            break
    else:
        return lines, []
    rest = " ".join(line.strip() for line in lines[index:]).rstrip(";").strip()[len("+ ROUTED"):]
    parts = [" ".join(part.split()) for part in re.split(r"\bNEW\b", rest)]
    return lines[:index], [part for part in parts if part]


def other_layer(via, layer):
    match = VIA.match(via)
    if not match:
        sys.exit(f"branch.py: FAIL via {via} is not named by its layers")
    low, high = f"M{match.group(1)}", f"M{match.group(2)}"
    return high if layer == low else low


def parse(element):
    """Segments (layer, point, point), vias (layer, point, name) and patches (layer, point, text)."""
    layer, _, rest = element.partition(" ")
    segments, vias, patches = [], [], []
    last = None
    for match in POINT.finditer(rest):
        x, y, rect, word = match.groups()
        if x is not None:
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
        elif rect is not None:
            patches.append((layer, last, " ".join(rect.split())))
        elif word in SKIPPED:
            continue
        else:
            vias.append((layer, last, word))
            layer = other_layer(word, layer)
    return segments, vias, patches


def on_segment(point, start, end):
    return (start[0] == end[0] == point[0] and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])) or \
           (start[1] == end[1] == point[1] and min(start[0], end[0]) <= point[0] <= max(start[0], end[0]))


class Wiring:
    def __init__(self, items):
        self.segments, self.vias, self.patches = [], [], []
        for element in items:
            segments, vias, patches = parse(element)
            self.segments += segments
            self.vias += vias
            self.patches += patches

    def touches(self, node):
        layer, point = node
        for via_layer, via_point, name in self.vias:
            if via_point == point and layer in (via_layer, other_layer(name, via_layer)):
                return True
        return any(seg_layer == layer and on_segment(point, start, end) for seg_layer, start, end in self.segments)


def graph(wiring, released):
    """Nodes (layer, point) and edges of the router's wiring, split wherever metal meets."""
    cuts = {}
    for layer, start, end in wiring.segments:
        cuts.setdefault(layer, set()).update([start, end])
    for layer, point, name in wiring.vias:
        cuts.setdefault(layer, set()).add(point)
        cuts.setdefault(other_layer(name, layer), set()).add(point)
    for layer, start, end in wiring.segments:
        for other_layer_name, other_start, other_end in wiring.segments + released.segments:
            if other_layer_name != layer:
                continue
            for corner in ((start[0], other_start[1]), (other_start[0], start[1])):
                if on_segment(corner, start, end) and on_segment(corner, other_start, other_end):
                    cuts[layer].add(corner)
    edges = {}

    def link(a, b, element, length):
        edges.setdefault(a, []).append((b, element, length))
        edges.setdefault(b, []).append((a, element, length))

    for layer, start, end in wiring.segments:
        inside = sorted(point for point in cuts[layer] if on_segment(point, start, end))
        for a, b in zip(inside, inside[1:]):
            text = f"{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )"
            link((layer, a), (layer, b), text, abs(a[0] - b[0]) + abs(a[1] - b[1]))
    for layer, point, name in wiring.vias:
        link((layer, point), (other_layer(name, layer), point), f"{layer} ( {point[0]} {point[1]} ) {name}", 1)
    return edges


def branch(net, pin, edges, released, taken):
    """Elements of the shortest path of the router's wiring from the pin to released metal."""
    x, y = pin
    # the router enters a pin by a via on M1, or else on M2
    def reach(node):
        return abs(node[1][0] - x) + abs(node[1][1] - y)
    starts = [node for node in edges if node[0] == "M1" and reach(node) <= 500]
    starts = starts or [node for node in edges if node[0] == "M2"]
    if not starts:
        sys.exit(f"branch.py: FAIL the router's wiring of {net} has no M1 or M2 point")
    start = min(starts, key=reach)
    if abs(start[1][0] - x) + abs(start[1][1] - y) > 1000:
        sys.exit(f"branch.py: FAIL the router's wiring of {net} does not reach the new pin at ({x} {y})")
    queue = [(0, start, [])]
    seen = set()
    while queue:
        length, node, path = heapq.heappop(queue)
        if node in seen:
            continue
        seen.add(node)
        if released.touches(node) or node in taken:
            return path, [node] + [step[0] for step in path]
        for neighbour, element, step in edges.get(node, []):
            if neighbour not in seen:
                heapq.heappush(queue, (length + step, neighbour, path + [(neighbour, element)]))
    sys.exit(f"branch.py: FAIL no wiring of the router joins the new pin of {net} at ({x} {y}) to its released metal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched DEF, with the released wiring of the extended nets")
    parser.add_argument("routed", help="DEF in which the router routed the extended nets")
    parser.add_argument("--added", required=True, help="pins added to extended nets: net, instance, pin, x, y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added = {}
    with open(args.added) as file:
        for line in file:
            fields = line.split()
            if fields:
                added.setdefault(fields[0], []).append((int(fields[3]), int(fields[4])))
    patched, patched_spans = net_blocks(args.patched)
    routed, routed_spans = net_blocks(args.routed)

    replace = {}
    for net, pins in sorted(added.items()):
        if net not in patched_spans or net not in routed_spans:
            sys.exit(f"branch.py: FAIL {net} is missing from a DEF")
        start, end = patched_spans[net]
        head, released_items = elements(patched[start:end])
        routed_head, routed_items = elements(routed[slice(*routed_spans[net])])
        released = Wiring(released_items)
        wiring = Wiring(routed_items)
        edges = graph(wiring, released)
        taken = set()
        new_items = []
        for pin in pins:
            path, nodes = branch(net, pin, edges, released, taken)
            taken.update(nodes)
            for _, element in path:
                if element not in new_items:
                    new_items.append(element)
        for layer, point, rect in wiring.patches:
            if (layer, point) in taken and f"{layer} ( {point[0]} {point[1]} ) RECT ( {rect} )" not in released_items:
                new_items.append(f"{layer} ( {point[0]} {point[1]} ) RECT ( {rect} )")
        items = released_items + new_items
        if not released_items:
            sys.exit(f"branch.py: FAIL {net} has no released wiring to keep")
        lines = list(head) + [f"      + ROUTED {items[0]}\n"] + [f"      NEW {item}\n" for item in items[1:]]
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        replace[start] = (end, lines)
        print(f"branch.py: {net} keeps its {len(released_items)} released wiring elements and gains "
              f"{len(new_items)} to {len(pins)} new pins")

    out = []
    number = 0
    while number < len(patched):
        if number in replace:
            end, lines = replace[number]
            out.extend(lines)
            number = end
        else:
            out.append(patched[number])
            number += 1
    with open(args.out, "w") as file:
        file.writelines(out)


if __name__ == "__main__":
    main()
