#!/usr/bin/env python3
"""A cloned flip-flop shares its register's data net and clock net in an ECO layout.

Reads the patch and the ECO's DEF. Each flop of the patch with a clock_like register must have
its D and CLK on the nets of that register's D and CLK, and its SE and SI on a tie net, so that
from the first clock edge on it holds what its register holds. Exit 1 on any other case.
"""
import json
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """(instance, pin) -> net for every connection in the DEF's NETS section."""
    pins = {}
    inside = False
    statement = []
    with open(path) as file:
        for line in file:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
            if not match:
                continue
            net = unescape(match.group(1))
            head = match.group(2).split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[(unescape(instance), pin)] = net
    if not inside:
        sys.exit(f"eco_clone_check: FAIL {path} has no NETS section")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_clone_check.py PATCH.json ECO.def")
    patch = json.load(open(sys.argv[1]))
    pins = read_nets(sys.argv[2])
    flops = [flop for flop in patch.get("flops", []) if flop.get("clock_like")]
    if not flops:
        sys.exit(f"eco_clone_check: FAIL {sys.argv[1]} has no flop with a clock_like register")
    failed = 0
    for flop in flops:
        clone, register = flop["name"], flop["clock_like"]
        for pin in ("D", "CLK"):
            ours, theirs = pins.get((clone, pin)), pins.get((register, pin))
            if ours is None or theirs is None or ours != theirs:
                print(f"eco_clone_check: FAIL {clone}/{pin} on {ours}, {register}/{pin} on {theirs}")
                failed += 1
            else:
                print(f"eco_clone_check: {clone}/{pin} and {register}/{pin} on {ours}")
        for pin in ("SE", "SI"):
            net = pins.get((clone, pin))
            if net is None or not re.match(r"spare_g\d+_(lo|hi)$", net):
                print(f"eco_clone_check: FAIL {clone}/{pin} on {net}, not on a spare tie")
                failed += 1
    print(f"eco_clone_check: {'FAIL' if failed else 'PASS'} {len(flops)} cloned flip-flops, {failed} faults")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
