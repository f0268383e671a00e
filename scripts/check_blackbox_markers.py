#!/usr/bin/env python3
"""Stand-in for one DRC rule that the sign-off command judges without the SRAMs' pins at the top.

The SRAM macros have no layout. At the partition's level the sign-off's DRC draws a black
box's LEF pins in; at the top, where the SRAMs sit inside the hardened partitions, it does
not, and each grid via that the partition puts on an SRAM's M4 supply pin stands alone with
its 0.12 x 0.096 um M4 enclosure, which rule M4.W.3 flags. This check holds every marker of
the rule at the top to that explanation: the marker must lie on the M4 enclosure of a
partition's grid via, and that enclosure must lie wholly on an M4 pin of an SRAM macro of the
partition, as the macro's LEF places it. Any other marker fails the check, and so does an
input that cannot be read or a rule with no marker at all.

Usage: check_blackbox_markers.py --violations V.txt --rule M4.W.3 --top-def TOP.def
         --part-def PART.def --part-lef PART.lef --macro-lef A.lef [--macro-lef B.lef ...]
"""
import argparse
import re
import sys

TOLERANCE = 0.002  # um


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check_blackbox_markers: cannot read {path}: {error}")


def def_units(text, path):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit(f"check_blackbox_markers: {path} has no UNITS line")
    return float(match[1])


def lef_size(text, macro, path):
    block = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not block:
        sys.exit(f"check_blackbox_markers: {path} has no MACRO {macro}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", block[1])
    if not size:
        sys.exit(f"check_blackbox_markers: MACRO {macro} in {path} has no SIZE")
    return float(size[1]), float(size[2]), block[1]


def lef_pin_rects(body, layer):
    """Rectangles on one layer of every PIN of a macro's LEF body."""
    rects = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
        current = None
        for line in pin[2].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                rects.append(tuple(float(value) for value in words[1:5]))
    return rects


def place(rect, x, y, width, height, orient):
    """A rectangle of a cell's own coordinates, placed as DEF places the cell."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        points = [(x + x0, y + y0), (x + x1, y + y1)]
    elif orient == "S":
        points = [(x + width - x0, y + height - y0), (x + width - x1, y + height - y1)]
    elif orient == "FN":
        points = [(x + width - x0, y + y0), (x + width - x1, y + y1)]
    elif orient == "FS":
        points = [(x + x0, y + height - y0), (x + x1, y + height - y1)]
    else:
        sys.exit(f"check_blackbox_markers: orientation {orient} is not handled")
    (ax, ay), (bx, by) = points
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def unplace(point, x, y, width, height, orient):
    """A point of the placed coordinates, in the cell's own."""
    px, py = point
    if orient == "N":
        return px - x, py - y
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, py - y
    if orient == "FS":
        return px - x, y + height - py
    sys.exit(f"check_blackbox_markers: orientation {orient} is not handled")


def components(text, master_pattern):
    found = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        if re.fullmatch(master_pattern, match[2]):
            found.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
    return found


def contains(outer, inner):
    return (outer[0] - TOLERANCE <= inner[0] and outer[1] - TOLERANCE <= inner[1]
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="the sign-off's DRC violations.txt")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", default="M4", help="layer of the rule and of the SRAMs' pins")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part-macro", default="ire_part")
    parser.add_argument("--macro-lef", action="append", required=True)
    args = parser.parse_args()

    # markers of the rule, as the sign-off lists them: rule x0 y0 x1 y1 (um)
    markers = []
    for number, line in enumerate(read(args.violations).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            sys.exit(f"check_blackbox_markers: {args.violations}:{number}: unread line '{line}'")
        if words[0] == args.rule:
            x0, y0, x1, y1 = (float(value) for value in words[1:])
            markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not markers:
        sys.exit(f"check_blackbox_markers: no marker of {args.rule} in {args.violations}")

    # the partitions at the top
    top = read(args.top_def)
    top_unit = def_units(top, args.top_def)
    part_width, part_height, _ = lef_size(read(args.part_lef), args.part_macro, args.part_lef)
    parts = components(top, re.escape(args.part_macro))
    if not parts:
        sys.exit(f"check_blackbox_markers: no {args.part_macro} in {args.top_def}")

    # the SRAMs' pins in the partition's coordinates
    part = read(args.part_def)
    part_unit = def_units(part, args.part_def)
    macros = {}
    for path in args.macro_lef:
        text = read(path)
        for name in re.findall(r"^MACRO (\S+)", text, re.M):
            width, height, body = lef_size(text, name, path)
            macros[name] = (width, height, lef_pin_rects(body, args.layer))
    pins = []
    for name, master, x, y, orient in components(part, "|".join(re.escape(name) for name in macros)):
        width, height, rects = macros[master]
        pins += [place(rect, x / part_unit, y / part_unit, width, height, orient) for rect in rects]
    if not pins:
        sys.exit(f"check_blackbox_markers: no {args.layer} pin of the macros placed in {args.part_def}")

    # the partition's grid vias and their enclosures on the layer
    enclosures = {}
    for name, body in re.findall(r"^\s*- (\S+)((?: \+ RECT \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) ;", part, re.M):
        for layer, x0, y0, x1, y1 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            if layer == args.layer:
                enclosures[name] = tuple(int(value) / part_unit for value in (x0, y0, x1, y1))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", part, re.M | re.S)
    if not special:
        sys.exit(f"check_blackbox_markers: {args.part_def} has no SPECIALNETS")
    vias = []
    for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", special[1]):
        if name in enclosures:
            ex0, ey0, ex1, ey1 = enclosures[name]
            cx, cy = int(x) / part_unit, int(y) / part_unit
            vias.append((cx + ex0, cy + ey0, cx + ex1, cy + ey1))

    explained = 0
    unexplained = []
    for marker in markers:
        found = False
        for name, _, x, y, orient in parts:
            local = unplace(marker, x / top_unit, y / top_unit, part_width, part_height, orient)
            if not (0 <= local[0] <= part_width and 0 <= local[1] <= part_height):
                continue
            for via in vias:
                if (via[0] - TOLERANCE <= local[0] <= via[2] + TOLERANCE
                        and via[1] - TOLERANCE <= local[1] <= via[3] + TOLERANCE
                        and any(contains(pin, via) for pin in pins)):
                    found = True
                    break
            break
        if found:
            explained += 1
        else:
            unexplained.append(marker)

    print(f"{args.rule}: {len(markers)} markers, {explained} on a partition's grid via that lies wholly on an "
          f"SRAM's {args.layer} pin, {len(unexplained)} otherwise")
    for x, y in unexplained[:20]:
        print(f"  not explained: ({x:.3f}, {y:.3f}) um")
    if unexplained:
        print("check_blackbox_markers: FAIL")
        return 1
    print("check_blackbox_markers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
