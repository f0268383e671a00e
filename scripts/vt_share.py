#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, against the specification's limit of 25 %."""
import argparse
import re
import sys

FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt", "SRAM": "sram"}
CELL = re.compile(r"_ASAP7_75t_(SRAM|SL|L|R)$")

# fill, decap and tap cells carry no logic, and a DEF holds over a hundred thousand of
# them, which would dilute the share
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def cells_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S):
        yield match[1]


def cells_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M):
        yield match[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a mapped Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist, errors="replace") as handle:
        text = handle.read()
    names = cells_of_def(text) if args.netlist.endswith(".def") else cells_of_verilog(text)
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    skipped = set()
    physical = 0
    for name in names:
        match = CELL.search(name)
        if match and PHYSICAL.match(name):
            physical += 1
        elif match:
            counts[FLAVOURS[match[1]]] += 1
        elif name not in ("module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"):
            skipped.add(name)

    total = sum(counts.values())
    if total == 0:
        print("vt_share: no ASAP7 standard cell found", file=sys.stderr)
        return 2
    share = 100.0 * counts["slvt"] / total
    print(f"cells {total} " + " ".join(f"{key} {value}" for key, value in counts.items()))
    print(f"fill, decap and tap cells left out {physical}")
    print(f"other masters (macros, blocks) {len(skipped)}: {' '.join(sorted(skipped)[:12])}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"vt_share: FAIL, SLVT share {share:.2f} % is over {args.limit} %")
        return 1
    print(f"vt_share: PASS, SLVT share {share:.2f} % is within {args.limit} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
