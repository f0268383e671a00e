#!/usr/bin/env python3
"""Write the top's supply feed points into signoff/ire_top.toml.

The SoC's bumps stand at sites 50 um apart in both directions, in an array
centred on the die. Each site holds a VDD bump 12.5 um west of it and a VSS
bump 12.5 um east of it, so each rail's bumps are 50 um apart. A bump lands on
the die through a pad of 16 x 16 um, which joins every M9 strap of its rail
whose centre line runs under it. The sign-off takes the pad as points along
those straps, 2 um apart over the pad's height. One point a bump, on the
nearest strap, read 1.6 times the drop of the pads.

The sources lines it writes are generated: rerun it after any change of the M9 straps.

usage: ire_top_sources.py DEF [TOML]
"""
import re
import sys

PITCH_UM = 50.0
RAIL_OFFSET_UM = {"VDD": -12.5, "VSS": 12.5}
PAD_UM = 16.0
STEP_UM = 2.0
LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    straps = {}

    def add(net, x0, y0, x1, y1):
        if x1 - x0 >= y1 - y0:
            sys.exit(f"{LAYER} strap of {net} is not vertical at ({x0}, {y0})")
        straps.setdefault(net, set()).add(
            ((x0 + x1) / 2 / units, y0 / units, y1 / units, (x1 - x0) / units))

    # the router writes the straps that are supply pins under PINS as well as, for some, special wires
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if special is None:
        sys.exit(f"{path} has no supply grid")
    net = None
    for line in special.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(LAYER + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if wire and net is not None:
            half = int(wire.group(1)) // 2
            x0, y0 = int(wire.group(2)), int(wire.group(3))
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            if x0 != x1:
                sys.exit(f"{LAYER} strap of {net} is not vertical at ({x0}, {y0})")
            add(net, x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    pins = re.search(r"^PINS.*?^END PINS", text, re.M | re.S)
    for pin in re.split(r"\n\s*- ", pins.group(0) if pins else ""):
        supply = re.search(r"\+ NET (\S+) \+ SPECIAL", pin)
        if not supply:
            continue
        for port in pin.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place is None or place.group(3) != "N":
                sys.exit(f"supply pin of {supply.group(1)} is not placed upright")
            dx, dy = int(place.group(1)), int(place.group(2))
            for box in re.findall(r"\+ LAYER " + LAYER + r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in box)
                add(supply.group(1), dx + min(x0, x1), dy + min(y0, y1), dx + max(x0, x1), dy + max(y0, y1))
    return [value / units for value in die], straps


def bump_array(die):
    x0, y0, x1, y1 = die
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    columns = int((centre_x - x0) // PITCH_UM)
    rows = int((centre_y - y0) // PITCH_UM)
    bumps = [(centre_x + PITCH_UM * i, centre_y + PITCH_UM * j)
             for j in range(-rows, rows + 1) for i in range(-columns, columns + 1)]
    return bumps


def pad_points(x, y, straps):
    half = PAD_UM / 2
    steps = int(PAD_UM // STEP_UM)
    heights = [y - (steps - 1) * STEP_UM / 2 + STEP_UM * k for k in range(steps)]
    points = []
    for strap_x, low, high, width in sorted(straps):
        if abs(strap_x - x) > half:
            continue
        # a point's square of the strap's width must lie on the strap
        edge = width / 2
        points += [(strap_x, height) for height in heights if low + edge <= height <= high - edge]
    if not points:
        sys.exit(f"no {LAYER} strap under the pad at ({x:.3f}, {y:.3f})")
    return points


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[-1])
    toml_path = sys.argv[2] if len(sys.argv) == 3 else "signoff/ire_top.toml"
    die, straps = read_def(sys.argv[1])
    bumps = bump_array(die)
    text = open(toml_path).read()
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"{net} has no {LAYER} straps in {sys.argv[1]}")
        pads = [pad_points(x + RAIL_OFFSET_UM[net], y, straps[net]) for x, y in bumps]
        lines = ["  " + ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in pad) + ",\n"
                 for pad in pads]
        block = f"sources.{net} = [\n" + "".join(lines) + "]"
        text, count = re.subn(rf"^sources\.{net} = \[(?:.*\]|\n(?:  .*\n)*\])$",
                              lambda match: block, text, flags=re.M)
        if count != 1:
            sys.exit(f"{toml_path} needs exactly one sources.{net} line under [power]")
        print(f"{net}: {len(pads)} pads, {sum(len(pad) for pad in pads)} points")
    open(toml_path, "w").write(text)


if __name__ == "__main__":
    main()
