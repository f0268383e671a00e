import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile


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


def run_router(script):
    """A router session on a script of a few lines."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        done = subprocess.run([os.environ["OPENROAD_EXE"], "-no_init", "-no_splash", "-threads", "4", "-exit", file.name],
                              capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(file.name)
    if done.returncode != 0:
        raise SystemExit(f"views_fault.py: the router session failed:\n{done.stdout[-2000:]}{done.stderr[-2000:]}")


def bloated_abstract(path, database):
    """The abstract of release 1.0: every occupied layer obstructed over the whole outline."""
    run_router(f"read_db {database}\nwrite_abstract_lef -bloat_occupied_layers {path}\n")


def obstruction_lines(text, layer):
    """Start and end of the OBS statement of the layer, and the positions of its RECT lines."""
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    match = re.search(rf"^\s*LAYER {re.escape(layer)} ;\n((?:\s*RECT [^;]*;\n)+)", text[start:end], re.M)
    if not match:
        raise SystemExit(f"views_fault.py: no obstruction on {layer}")
    return start + match.start(1), start + match.end(1)


def drop_obstruction(path, layer, index):
    """One RECT taken out of the layer's obstruction."""
    text = path.read_text()
    start, end = obstruction_lines(text, layer)
    rects = text[start:end].splitlines(keepends=True)
    del rects[index]
    path.write_text(text[:start] + "".join(rects) + text[end:])


def add_obstruction(path, layer, box):
    """A RECT, in um, added to the layer's obstruction."""
    text = path.read_text()
    start, end = obstruction_lines(text, layer)
    path.write_text(text[:end] + f"      RECT  {' '.join(box)} ;\n" + text[end:])


def add_shape(path, net, layer, box):
    """A special wire, in database units, added to the net in the database."""
    x0, y0, x1, y1 = box
    run_router(f"read_db {path}\nset block [ord::get_db_block]\n"
               f"set swire [lindex [[$block findNet {net}] getSWires] 0]\n"
               f"odb::dbSBox_create $swire [[ord::get_db_tech] findLayer {layer}] {x0} {y0} {x1} {y1} STRIPE\n"
               f"write_db {path}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("none", "drop-pin", "shift-output", "late-output", "drop-arcs", "drop-file", "append",
                                          "keep-nets", "copy", "bloated-abstract", "drop-obstruction", "add-obstruction",
                                          "add-shape"))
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
    elif args.fault == "bloated-abstract":
        bloated_abstract(args.file, args.file.parent / args.values[0])
    elif args.fault == "drop-obstruction":
        drop_obstruction(args.file, args.values[0], int(args.values[1]))
    elif args.fault == "add-obstruction":
        add_obstruction(args.file, args.values[0], args.values[1:5])
    elif args.fault == "add-shape":
        add_shape(args.file, args.values[0], args.values[1], args.values[2:6])
    elif args.fault == "drop-file":
        args.file.unlink()
    elif args.fault == "append":
        with open(args.file, "a") as file:
            file.write(" ".join(args.values) + "\n")


if __name__ == "__main__":
    sys.exit(main())
