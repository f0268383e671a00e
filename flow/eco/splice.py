#!/usr/bin/env python3
"""Puts the routed wiring of the changed nets into the patched DEF."""

import argparse
import re
import sys


def net_blocks(path):
    """Lines of the NETS section, and the line span of each net's statement."""
    with open(path) as file:
        lines = file.readlines()
    spans = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            inside = re.match(r"^NETS\s+\d+\s*;", stripped) is not None
            continue
        if stripped.startswith("END NETS"):
            break
        if name is None:
            match = re.match(r"^-\s+(\S+)", stripped)
            if not match:
                continue
            name = match.group(1)
            start = number
        if stripped.endswith(";"):
            spans[name] = (start, number + 1)
            name = None
    if not spans:
        sys.exit(f"splice.py: FAIL {path} has no NETS section")
    return lines, spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True, help="changed nets, the first word of each line")
    parser.add_argument("--kinds", nargs="+", required=True, help="kinds of changed nets to take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.split()[0] for line in file if line.strip() and line.split()[1] in args.kinds]
    patched, patched_spans = net_blocks(args.patched)
    routed, routed_spans = net_blocks(args.routed)
    replace = {}
    for name in changed:
        if name not in patched_spans or name not in routed_spans:
            sys.exit(f"splice.py: FAIL {name} is missing from {args.patched if name not in patched_spans else args.routed}")
        start, end = routed_spans[name]
        replace[patched_spans[name][0]] = (patched_spans[name][1], routed[start:end])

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
    print(f"splice.py: wiring of {len(replace)} nets from {args.routed} put into {args.out}")


if __name__ == "__main__":
    main()
