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


def shift_output(path, pin, delta, late_only=False):
    """Every clock-to-output delay of the pin moved by delta, or only the late ones, whose timing
    groups have no sdf_cond."""
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"views_fault.py: no pin {pin} in {path}")
    end = block_end(text, start)

    def table(match):
        numbers = re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda number: f"{float(number.group()) + delta:g}", match.group(2))
        return match.group(1) + numbers

    groups = re.split(r"(?=\btiming\(\))", text[start:end])
    moved = 0
    for index, group in enumerate(groups):
        if not group.startswith("timing()") or (late_only and "sdf_cond" in group):
            continue
        groups[index], count = re.subn(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)", table, group)
        moved += count
    if not moved:
        raise SystemExit(f"views_fault.py: pin {pin} of {path} has no delay table to move")
    path.write_text(text[:start] + "".join(groups) + text[end:])


def drop_arcs(path, pattern):
    """Every timing group of the pins whose names match the pattern, in which * stands for any text,
    taken out and the pins kept."""
    names = re.compile(re.escape(pattern).replace(r"\*", ".*"))
    text = path.read_text()
    pieces = []
    position = 0
    dropped = 0
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position or not names.fullmatch(match.group(1)):
            continue
        end = block_end(text, match.start())
        block = text[match.start():end]
        while (found := re.search(r"\btiming\(\)\s*\{", block)):
            block = block[:found.start()] + block[block_end(block, found.start()):]
            dropped += 1
        pieces.append(text[position:match.start()] + block)
        position = end
    if not dropped:
        raise SystemExit(f"views_fault.py: no timing group at a pin {pattern} in {path}")
    path.write_text("".join(pieces) + text[position:])


def keep_nets(path, share):
    """The SPEF cut after the given share of its nets."""
    lines = path.read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if not starts:
        raise SystemExit(f"views_fault.py: no nets in {path}")
    path.write_text("".join(lines[:starts[int(len(starts) * share)]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("none", "drop-pin", "shift-output", "late-output", "drop-arcs", "drop-file", "append",
                                          "keep-nets", "copy"))
    parser.add_argument("file", nargs="?", type=pathlib.Path)
    parser.add_argument("values", nargs="*")
    args = parser.parse_args()
    if args.fault == "drop-pin":
        drop_pin(args.file, args.values[0])
    elif args.fault == "shift-output":
        shift_output(args.file, args.values[0], float(args.values[1]))
    elif args.fault == "late-output":
        shift_output(args.file, args.values[0], float(args.values[1]), late_only=True)
    elif args.fault == "drop-arcs":
        drop_arcs(args.file, args.values[0])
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
