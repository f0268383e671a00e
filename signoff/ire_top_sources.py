#!/usr/bin/env python3
"""Write the top's supply feed points into signoff/ire_top.toml.

The SoC's bumps form an array at a pitch of 50 um in both directions, centred
on the die. Each net is fed once at every bump, on the M9 strap of that net
nearest to it, so a point moves along x by at most half the strap pitch.

usage: ire_top_sources.py DEF [TOML]
"""
import re
import sys

PITCH_UM = 50.0
LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if special is None:
        sys.exit(f"{path} has no supply grid")
    special = special.group(0)
    straps = {}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(LAYER + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if wire and net is not None:
            x0, y0 = int(wire.group(1)), int(wire.group(2))
            x1 = x0 if wire.group(3) == "*" else int(wire.group(3))
            y1 = y0 if wire.group(4) == "*" else int(wire.group(4))
            if x0 != x1:
                sys.exit(f"{LAYER} strap of {net} is not vertical at ({x0}, {y0})")
            straps.setdefault(net, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return [value / units for value in die], straps


def bump_array(die):
    x0, y0, x1, y1 = die
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    columns = int((centre_x - x0) // PITCH_UM)
    rows = int((centre_y - y0) // PITCH_UM)
    bumps = [(centre_x + PITCH_UM * i, centre_y + PITCH_UM * j)
             for j in range(-rows, rows + 1) for i in range(-columns, columns + 1)]
    return bumps, 2 * columns + 1


def feed_points(bumps, straps):
    points = []
    for x, y in bumps:
        reach = [strap for strap in straps if strap[1] <= y <= strap[2]]
        if not reach:
            sys.exit(f"no {LAYER} strap reaches y = {y:.3f}")
        strap_x = min(reach, key=lambda strap: abs(strap[0] - x))[0]
        points.append(f'["{LAYER}", {strap_x:.3f}, {y:.3f}]')
    return points


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[-1])
    toml_path = sys.argv[2] if len(sys.argv) == 3 else "signoff/ire_top.toml"
    die, straps = read_def(sys.argv[1])
    bumps, columns = bump_array(die)
    text = open(toml_path).read()
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"{net} has no {LAYER} straps in {sys.argv[1]}")
        points = feed_points(bumps, straps[net])
        rows = [points[start:start + columns] for start in range(0, len(points), columns)]
        block = f"sources.{net} = [\n" + "".join("  " + ", ".join(row) + ",\n" for row in rows) + "]"
        text, count = re.subn(rf"^sources\.{net} = \[(?:.*\]|\n(?:  .*\n)*\])$",
                              lambda match: block, text, flags=re.M)
        if count != 1:
            sys.exit(f"{toml_path} needs exactly one sources.{net} line under [power]")
        print(f"{net}: {len(points)} points")
    open(toml_path, "w").write(text)


if __name__ == "__main__":
    main()
