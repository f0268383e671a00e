import argparse
import pathlib
import re
import shutil
import sys


def block_end(text, start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end + 1
    raise SystemExit("views_fault.py: unbalanced braces")


def drop_pin(path, pin):
    text = path.read_text()
    if path.suffix == ".lef":
        match = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.M | re.S)
        if not match:
            raise SystemExit(f"views_fault.py: no pin {pin} in {path}")
        text = text[:match.start()] + text[match.end():]
    else:
        start = text.find(f'pin("{pin}")')
        if start < 0:
            raise SystemExit(f"views_fault.py: no pin {pin} in {path}")
        text = text[:start] + text[block_end(text, start):]
    path.write_text(text)


def shift_output(path, pin, delta):
    """Every clock-to-output delay of the pin moved by delta."""
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"views_fault.py: no pin {pin} in {path}")
    end = block_end(text, start)

    def table(match):
        numbers = re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda number: f"{float(number.group()) + delta:g}", match.group(2))
        return match.group(1) + numbers

    block = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)", table, text[start:end])
    path.write_text(text[:start] + block + text[end:])


def keep_nets(path, share):
    """The SPEF cut after the given share of its nets."""
    lines = path.read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if not starts:
        raise SystemExit(f"views_fault.py: no nets in {path}")
    path.write_text("".join(lines[:starts[int(len(starts) * share)]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("none", "drop-pin", "shift-output", "drop-file", "append", "keep-nets", "copy"))
    parser.add_argument("file", nargs="?", type=pathlib.Path)
    parser.add_argument("values", nargs="*")
    args = parser.parse_args()
    if args.fault == "drop-pin":
        drop_pin(args.file, args.values[0])
    elif args.fault == "shift-output":
        shift_output(args.file, args.values[0], float(args.values[1]))
    elif args.fault == "keep-nets":
        keep_nets(args.file, float(args.values[0]))
    elif args.fault == "copy":
        shutil.copyfile(args.file.parent / args.values[0], args.file)
    elif args.fault == "drop-file":
        args.file.unlink()
    elif args.fault == "append":
        with open(args.file, "a") as file:
            file.write(" ".join(args.values) + "\n")


if __name__ == "__main__":
    sys.exit(main())
