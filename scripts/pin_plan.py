#!/usr/bin/env python3
"""Pin plan of both levels from their DEF, with a check of the edges that the requirements give.

usage: pin_plan.py [--part-def DEF] [--top-def DEF] --out DIR
"""
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

# edges of the top's signal pins: streams in, APB, clocks, resets and test inputs west;
# the output stream, the interrupt and the scan outputs east; nothing north or south
TOP_EDGES = [
    ("s_axis_*", "west"), ("apb_*", "west"), ("clk", "west"), ("pclk", "west"), ("rst_n", "west"),
    ("presetn", "west"), ("scan_en", "west"), ("test_mode", "west"), ("scan_in*", "west"),
    ("m_axis_out_*", "east"), ("irq", "east"), ("scan_out*", "east"),
]
# the partition's single field in the lower half of its east edge
PART_EDGES = [("*", "east")]
# the SoC's matrix cores abut the top's north and south edges, so no top pin may stand within
# the vertical channel's width of them (specification, Floorplan)
TOP_CLEARANCE_UM = 12.0

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270"}


class PlanError(Exception):
    pass


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        raise PlanError(f"{path} lacks its DESIGN, UNITS, a rectangular DIEAREA or PINS")
    scale = float(units.group(1))
    layout = {
        "path": str(path),
        "design": design.group(1),
        "scale": scale,
        "die": tuple(int(value) for value in die.groups()),
        "pins": [],
        "components": [],
    }
    entries = re.split(r"\n\s*- ", "\n" + pins.group(2))[1:]
    if len(entries) != int(pins.group(1)):
        raise PlanError(f"{path} declares {pins.group(1)} pins and lists {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in (entry.split("+ PORT")[1:] or [entry]):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            boxes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not boxes:
                continue
            if place is None:
                raise PlanError(f"pin {name} of {path} is not placed")
            for layer, *corners in boxes:
                shapes.append((layer, place_box(name, [int(value) for value in corners],
                                                int(place.group(1)), int(place.group(2)), place.group(3))))
        if not shapes:
            raise PlanError(f"pin {name} of {path} has no shape")
        layout["pins"].append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        })
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if components:
        for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                 components.group(1), re.M):
            layout["components"].append({"name": match.group(1), "master": match.group(2),
                                         "at": (int(match.group(3)), int(match.group(4))),
                                         "orient": match.group(5)})
    return layout


def place_box(name, corners, x, y, orient):
    x0, y0, x1, y1 = corners
    points = [(x0, y0), (x1, y1)]
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "FN": lambda a, b: (-a, b),
             "FS": lambda a, b: (a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a)}
    if orient not in turns:
        raise PlanError(f"pin {name} has the orientation {orient}, which the plan does not read")
    moved = [turns[orient](a, b) for a, b in points]
    xs = [x + a for a, _ in moved]
    ys = [y + b for _, b in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def edges_of(box, die):
    x0, y0, x1, y1 = box
    found = []
    if x0 <= die[0]:
        found.append("west")
    if x1 >= die[2]:
        found.append("east")
    if y0 <= die[1]:
        found.append("south")
    if y1 >= die[3]:
        found.append("north")
    return found


def microns(value, scale):
    return f"{value / scale:.3f}"


def pin_rows(layout):
    rows = []
    scale = layout["scale"]
    for pin in sorted(layout["pins"], key=lambda pin: sort_key(pin["name"])):
        for layer, box in pin["shapes"]:
            edges = edges_of(box, layout["die"])
            edge = "+".join(edges) if edges else "inside"
            rows.append([pin["name"], pin["direction"], pin["use"], layer, edge,
                         microns((box[0] + box[2]) / 2, scale), microns((box[1] + box[3]) / 2, scale),
                         microns(box[2] - box[0], scale), microns(box[3] - box[1], scale)])
    return rows


def sort_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_edges(layout, rules, label, lower_half=False):
    faults = []
    die = layout["die"]
    for pin in layout["pins"]:
        if pin["use"] in ("power", "ground"):
            continue
        expected = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(pin["name"], pattern)), None)
        if expected is None:
            faults.append(f"{label} pin {pin['name']} has no edge in the requirements")
            continue
        for layer, box in pin["shapes"]:
            edges = edges_of(box, die)
            if edges != [expected]:
                where = " and ".join(edges) if edges else "no"
                faults.append(f"{label} pin {pin['name']} ({layer}) is on the {where} edge, the requirements give {expected}")
            elif lower_half and box[3] > (die[1] + die[3]) / 2:
                faults.append(f"{label} pin {pin['name']} reaches above the middle of the {expected} edge")
    return faults


def check_clearance(layout, clearance, label):
    """Pins on the west and east edges that come within the clearance of the north or south edge."""
    faults = []
    die = layout["die"]
    limit = clearance * layout["scale"]
    for pin in layout["pins"]:
        if pin["use"] in ("power", "ground"):
            continue
        for layer, box in pin["shapes"]:
            low = box[1] - die[1]
            high = die[3] - box[3]
            if min(low, high) < limit:
                edge = "south" if low < high else "north"
                faults.append(f"{label} pin {pin['name']} ({layer}) stands {microns(min(low, high), layout['scale'])} um "
                              f"from the {edge} edge, under the {clearance} um clearance")
    return faults


def bus_rows(layout):
    groups = {}
    for row in pin_rows(layout):
        if row[2] in ("power", "ground"):
            continue
        bus = re.sub(r"\[\d+\]$", "", row[0])
        groups.setdefault((bus, row[1], row[4]), []).append(row)
    rows = []
    for (bus, direction, edge), members in sorted(groups.items()):
        along = 6 if edge in ("west", "east") else 5
        positions = sorted(float(row[along]) for row in members)
        layers = "/".join(sorted({row[3] for row in members}))
        bits = [int(match.group(1)) for row in members for match in [re.search(r"\[(\d+)\]$", row[0])] if match]
        name = f"{bus}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else members[0][0]
        pitches = []
        for layer in {row[3] for row in members}:
            on_layer = sorted(float(row[along]) for row in members if row[3] == layer)
            pitches += [b - a for a, b in zip(on_layer, on_layer[1:])]
        pitch = min(pitches, default=None)
        rows.append([name, direction, len(members), edge, layers, f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                     f"{pitch:.3f}" if pitch is not None else ""])
    return rows


def instance_rows(top, part):
    width = part["die"][2] - part["die"][0]
    height = part["die"][3] - part["die"][1]
    scale = top["scale"]
    if part["scale"] != scale:
        raise PlanError("the two DEF files use different database units")
    signal = [pin for pin in part["pins"] if pin["use"] not in ("power", "ground")]
    instances = [component for component in top["components"] if component["master"] == part["design"]]
    if not instances:
        raise PlanError(f"{top['path']} places no instance of {part['design']}")
    rows = []
    pins = []
    for component in sorted(instances, key=lambda component: component["name"]):
        x, y = component["at"]
        orient = component["orient"]
        transforms = {
            "N": lambda a, b: (x + a, y + b), "S": lambda a, b: (x + width - a, y + height - b),
            "FN": lambda a, b: (x + width - a, y + b), "FS": lambda a, b: (x + a, y + height - b),
            "W": lambda a, b: (x + height - b, y + a), "E": lambda a, b: (x + b, y + width - a),
        }
        if orient not in transforms:
            raise PlanError(f"{component['name']} has the orientation {orient}, which the plan does not read")
        move = transforms[orient]
        turned = orient in ("W", "E")
        slot = (x, y, x + (height if turned else width), y + (width if turned else height))
        boxes = []
        for pin in signal:
            for layer, box in pin["shapes"]:
                a = move(box[0] - part["die"][0], box[1] - part["die"][1])
                b = move(box[2] - part["die"][0], box[3] - part["die"][1])
                placed = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                boxes.append((pin["name"], placed))
                pins.append([component["name"], pin["name"], layer, "+".join(edges_of(placed, slot)) or "inside",
                             microns((placed[0] + placed[2]) / 2, scale), microns((placed[1] + placed[3]) / 2, scale)])
        field = (min(box[0] for _, box in boxes), min(box[1] for _, box in boxes),
                 max(box[2] for _, box in boxes), max(box[3] for _, box in boxes))
        sides = sorted({edge for _, box in boxes for edge in edges_of(box, slot)} or {"inside"})
        vertical = sides[0] in ("west", "east")
        ordered = sorted(boxes, key=lambda item: item[1][1] if vertical else item[1][0])
        start, end = (field[1], field[3]) if vertical else (field[0], field[2])
        rows.append([component["name"], orient, ORIENTATIONS[orient],
                     microns(slot[0], scale), microns(slot[1], scale), microns(slot[2], scale), microns(slot[3], scale),
                     "+".join(sides), "y" if vertical else "x", microns(start, scale), microns(end, scale),
                     ordered[0][0], ordered[-1][0]])
    return rows, pins


def write_csv(path, first_line, header, rows):
    with open(path, "w", newline="") as file:
        file.write(first_line + "\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-def")
    parser.add_argument("--top-def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not (args.part_def or args.top_def):
        sys.exit("pin_plan: name --part-def, --top-def or both")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pin_header = ["pin", "direction", "use", "layer", "edge", "x_um", "y_um", "width_um", "height_um"]
    bus_header = ["pins", "direction", "count", "edge", "layer", "from_um", "to_um", "min_pitch_on_layer_um"]
    faults = []
    try:
        layouts = {}
        for level, path, rules, lower in (("part", args.part_def, PART_EDGES, True), ("top", args.top_def, TOP_EDGES, False)):
            if not path:
                continue
            layout = read_def(path)
            layouts[level] = layout
            source = f"generated by scripts/pin_plan.py from {path}"
            write_csv(out / f"pin_plan_{level}.csv", source, pin_header, pin_rows(layout))
            write_csv(out / f"pin_plan_{level}_buses.csv", source + " (from_um and to_um along the edge)",
                      bus_header, bus_rows(layout))
            faults += check_edges(layout, rules, level, lower_half=lower)
            if level == "top":
                faults += check_clearance(layout, TOP_CLEARANCE_UM, level)
            signal = sum(pin["use"] not in ("power", "ground") for pin in layout["pins"])
            print(f"pin_plan: {level} {layout['design']}: {signal} signal pins, "
                  f"{len(layout['pins']) - signal} supply pins")
        if "part" in layouts and "top" in layouts:
            rows, pins = instance_rows(layouts["top"], layouts["part"])
            source = f"generated by scripts/pin_plan.py from {args.top_def} and {args.part_def}"
            write_csv(out / "pin_plan_instances.csv", source,
                      ["instance", "orient_def", "orientation", "slot_x0_um", "slot_y0_um", "slot_x1_um", "slot_y1_um",
                       "field_edge", "span_axis", "span_from_um", "span_to_um", "first_pin", "last_pin"], rows)
            write_csv(out / "pin_plan_instance_pins.csv", source, ["instance", "pin", "layer", "edge", "x_um", "y_um"], pins)
            for row in rows:
                print(f"pin_plan: {row[0]} {row[2]:<4} field on the slot's {row[7]} edge, "
                      f"{row[8]} {row[9]} to {row[10]} um")
    except PlanError as error:
        sys.exit(f"pin_plan: FAIL {error}")
    for fault in faults:
        print(f"pin_plan: FAIL {fault}")
    if faults:
        sys.exit(f"pin_plan: {len(faults)} pins off the requirements' edges or within the clearance")
    print(f"pin_plan: every signal pin on the requirements' edge, and every top pin at least "
          f"{TOP_CLEARANCE_UM} um from the north and south edges")


if __name__ == "__main__":
    main()
