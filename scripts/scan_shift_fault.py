#!/usr/bin/env python3
"""Copy of a netlist with scan connections swapped or broken, to see scan_shift.py fail."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_chains  # noqa: E402


def statement(text, name):
    """Start and end of the instance statement of a cell."""
    escaped = "\\" + name + " "
    start = text.find(escaped)
    if start < 0:
        match = re.search(rf"\s{re.escape(name)}\s*\(", text)
        if not match:
            raise SystemExit(f"no instance {name} in the netlist")
        start = match.start()
    end = text.index(";", start)
    return start, end


def scan_input(text, name):
    start, end = statement(text, name)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"{name} has no SI connection")
    return match


def position(chains, item):
    chain, index = (int(part) for part in item.split(":"))
    return chains[chain][index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION", help="exchange the scan inputs of two registers")
    parser.add_argument("--break", dest="broken", metavar="CHAIN:POSITION", help="tie a register's scan input low")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = read_chains(args.chains)
    if args.swap:
        first, second = (position(chains, item) for item in args.swap)
        one, other = scan_input(text, first), scan_input(text, second)
        # replace the later one first, so that the earlier offsets stay valid
        edits = sorted([(one, other[1]), (other, one[1])], key=lambda edit: edit[0].start(), reverse=True)
        for match, net in edits:
            text = text[:match.start(1)] + net + text[match.end(1):]
        print(f"SI of {first} ({one[1]}) and of {second} ({other[1]}) exchanged")
    if args.broken:
        name = position(chains, args.broken)
        match = scan_input(text, name)
        text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
        print(f"SI of {name} ({match[1]}) tied low")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
