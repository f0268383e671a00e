#!/usr/bin/env python3
"""Wiring of every net in an ECO's DEF against the released DEF."""

import argparse
import re
import sys

SHOWN = 20
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(([^)]*)\)|(\S+)")


def geometry(elements):
    """Segments, vias and patches of a net's wiring elements; a segment split at a new
    branch keeps its place in metal, so segments are kept as intervals on their track."""
    tracks = {}
    points = set()
    for element in elements:
        layer, _, rest = element.partition(" ")
        last = None
        for match in TOKEN.finditer(rest):
            x, y, rect, word = match.groups()
            if x is not None:
                point = (int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y))
                if last is not None and point != last:
                    if point[0] == last[0]:
                        key = (layer, "x", point[0])
                        span = sorted((point[1], last[1]))
                    else:
                        key = (layer, "y", point[1])
                        span = sorted((point[0], last[0]))
                    tracks.setdefault(key, []).append(span)
                last = point
            elif rect is not None:
                points.add((layer, last, "RECT " + " ".join(rect.split())))
            elif word not in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                points.add((layer, last, word))
                layer = word
    return tracks, points


def covered(before, after):
    """What of the released wiring is missing from the new wiring."""
    tracks_before, points_before = geometry(before)
    tracks_after, points_after = geometry(after)
    missing = [f"{layer} {kind}" for layer, point, kind in sorted(points_before - points_after, key=str)]
    for key, spans in tracks_before.items():
        merged = []
        for low, high in sorted(tracks_after.get(key, [])):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in spans:
            if not any(start <= low and high <= end for start, end in merged):
                missing.append(f"{key[0]} segment {low}..{high} at {key[1]}={key[2]}")
    return missing


def read_wiring(path):
    """Net name to (pins, sorted wiring elements), for NETS and SPECIALNETS."""
    nets = {}
    section = None
    name = None
    statement = []

    def finish():
        text = " ".join(statement)
        head, _, rest = text.partition("+")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        elements = []
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", "+" + rest)[1:]:
            part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHAPE\s+\S+\s+\+)\b", part)[0]
            element = " ".join(part.replace(";", " ").split())
            if element:
                elements.append(element)
        key = (section, name)
        if key in nets:
            sys.exit(f"eco_wiring_compare: FAIL {path} names {section} {name} twice")
        nets[key] = (pins, tuple(sorted(elements)))

    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(SPECIALNETS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                if name is not None:
                    sys.exit(f"eco_wiring_compare: FAIL {path}: net {name} has no closing ';'")
                section = None
                continue
            if name is None:
                match = re.match(r"^-\s+(\S+)(.*)$", stripped)
                if not match:
                    if stripped:
                        sys.exit(f"eco_wiring_compare: FAIL {path}: unparsed line in {section}: {stripped[:80]!r}")
                    continue
                name = match.group(1)
                statement = [match.group(2)]
            else:
                statement.append(stripped)
            if stripped.endswith(";"):
                finish()
                name = None
    if not any(key[0] == "NETS" for key in nets):
        sys.exit(f"eco_wiring_compare: FAIL {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released routed DEF")
    parser.add_argument("changed", help="DEF after the ECO")
    parser.add_argument("--nets", required=True,
                        help="nets that the ECO changed, one a line with its kind (new, extended, reduced)")
    parser.add_argument("--report", required=True, help="file that gets the list of nets and their state")
    args = parser.parse_args()

    changed = {}
    with open(args.nets) as file:
        for line in file:
            fields = line.split()
            if fields:
                changed[fields[0]] = fields[1] if len(fields) > 1 else "changed"

    before = read_wiring(args.released)
    after = read_wiring(args.changed)
    moved = []
    held_changed = []
    rerouted = []
    extended_kept = []
    for key in sorted(set(before) | set(after)):
        section, name = key
        if section == "NETS" and name in changed:
            kind = changed[name]
            if key not in after:
                moved.append(f"{section} {name}: the ECO lost this {kind} net")
                continue
            if key in before and before[key][1] == after[key][1]:
                held_changed.append(name)
            else:
                rerouted.append(name)
            if kind == "extended" and key in before:
                lost = covered(before[key][1], after[key][1])
                if lost:
                    moved.append(f"{section} {name}: {len(lost)} pieces of its released wiring are gone, "
                                 f"first {lost[0]}")
                else:
                    extended_kept.append(name)
            continue
        if key not in after:
            moved.append(f"{section} {name}: missing after the ECO")
        elif key not in before:
            moved.append(f"{section} {name}: not in the release")
        elif before[key][0] != after[key][0]:
            moved.append(f"{section} {name}: its pins differ")
        elif before[key][1] != after[key][1]:
            lost = sorted(set(before[key][1]) - set(after[key][1]))
            gained = sorted(set(after[key][1]) - set(before[key][1]))
            moved.append(f"{section} {name}: {len(lost)} wiring elements gone, {len(gained)} new"
                         + (f", first gone {lost[0]!r}" if lost else ""))
    for name in sorted(changed):
        if ("NETS", name) not in before and ("NETS", name) not in after:
            moved.append(f"NETS {name}: listed as changed but in neither DEF")

    untouched = len([key for key in before if not (key[0] == "NETS" and key[1] in changed)])
    with open(args.report, "w") as file:
        file.write(f"released {args.released}\nafter {args.changed}\n")
        file.write(f"untouched nets compared {untouched}, moved {len(moved)}\n")
        file.write(f"changed nets rerouted {len(rerouted)}: {' '.join(rerouted)}\n")
        file.write(f"changed nets with wiring as released {len(held_changed)}: {' '.join(held_changed)}\n")
        file.write(f"extended nets that kept all released wiring {len(extended_kept)}: {' '.join(extended_kept)}\n")
        for line in moved:
            file.write(f"moved {line}\n")

    print(f"eco_wiring_compare: {untouched} untouched nets and the grid compared, {len(rerouted)} changed nets "
          f"rerouted, {len(extended_kept)} extended nets kept their released wiring")
    if moved:
        print(f"eco_wiring_compare: FAIL {len(moved)} nets moved (list in {args.report})")
        for line in moved[:SHOWN]:
            print(f"  {line}")
        if len(moved) > SHOWN:
            print(f"  and {len(moved) - SHOWN} more")
        sys.exit(1)
    print("eco_wiring_compare: PASS no untouched net moved")


if __name__ == "__main__":
    main()
