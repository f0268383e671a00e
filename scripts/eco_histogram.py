#!/usr/bin/env python3
"""Cells of a final netlist by function, drive strength and threshold."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_design import cell_function  # noqa: E402
from eco_netlist import Netlist  # noqa: E402

# cells that carry no logic in the count
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")

GROUPS = {
    "INV": "inverter", "BUF": "buffer", "HB1": "buffer", "HB2": "buffer", "HB3": "buffer", "HB4": "buffer",
    "NAND2": "NAND2", "NAND3": "NAND3+", "NAND4": "NAND3+", "NOR2": "NOR2", "NOR3": "NOR3+", "NOR4": "NOR3+",
    "AND2": "AND/OR", "AND3": "AND/OR", "AND4": "AND/OR", "AND5": "AND/OR", "OR2": "AND/OR", "OR3": "AND/OR",
    "OR4": "AND/OR", "OR5": "AND/OR", "XOR2": "XOR/XNOR", "XNOR2": "XOR/XNOR",
    "AOI21": "AOI21/OAI21", "OAI21": "AOI21/OAI21", "AOI22": "AOI22/OAI22", "OAI22": "AOI22/OAI22",
    "SDFH": "flip-flop", "DFFHQN": "flip-flop", "ICG": "clock gate", "TIEHI": "tie", "TIELO": "tie",
    "FA": "adder", "HA": "adder", "MAJ": "adder",
}


def group(function):
    if function in GROUPS:
        return GROUPS[function]
    if function.startswith(("AO", "OA")):
        return "complex AND-OR"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    functions = Counter()
    drives = Counter()
    thresholds = Counter()
    groups = Counter()
    macros = 0
    physical = 0
    for instance in netlist.instances:
        function, drive, threshold = cell_function(instance.master)
        if "_ASAP7_" not in instance.master:
            macros += 1
            continue
        if not threshold or function.startswith(PHYSICAL):
            physical += 1
            continue
        functions[(function, drive, threshold)] += 1
        drives[drive] += 1
        thresholds[threshold] += 1
        groups[group(function)] += 1
    total = sum(thresholds.values())
    print(f"{args.netlist}: {total} logic cells, {macros} macros or blocks, {physical} tap and fill cells")
    print("\nthreshold")
    for name, count in thresholds.most_common():
        print(f"  {name:6s} {count:7d} {100 * count / total:5.1f} %")
    print("\ndrive")
    for name, count in drives.most_common():
        print(f"  {name:6s} {count:7d} {100 * count / total:5.1f} %")
    print("\nfunction group")
    for name, count in groups.most_common():
        print(f"  {name:16s} {count:7d} {100 * count / total:5.1f} %")
    print(f"\nmasters ({args.top} most used)")
    for (function, drive, threshold), count in functions.most_common(args.top):
        print(f"  {function + drive + '_' + threshold:14s} {count:7d} {100 * count / total:5.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
