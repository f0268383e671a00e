import argparse
import hashlib
import pathlib
import subprocess
import sys

LEVELS = ("ire_part", "ire_top")

# file name after the level, view, mode, corner, levels that have it, note
BOTH = LEVELS
NOTE_MODE = ("written in a session of its own with the {corner} libraries, from the mode's standalone SDC "
             "without its driving cells; the top's with the partition's Liberty of the same mode and corner")
VIEWS = (
    (".odb", "database", "", "", BOTH, "the router's database of the final stage"),
    (".gds", "GDS", "", "", BOTH, "final stage; at the top the partitions are merged in"),
    (".lef", "LEF abstract", "", "", BOTH, ""),
    ("_func_ss.lib", "Liberty", "func", "SS", BOTH, NOTE_MODE.format(corner="SS")),
    ("_func_ff.lib", "Liberty", "func", "FF", BOTH, NOTE_MODE.format(corner="FF")),
    ("_shift_ss.lib", "Liberty", "shift", "SS", BOTH, NOTE_MODE.format(corner="SS")),
    ("_shift_ff.lib", "Liberty", "shift", "FF", BOTH, NOTE_MODE.format(corner="FF")),
    ("_layout_ss.lib", "Liberty", "func, scan_en free", "SS", ("ire_part",),
     "the view that the top was laid out with, from the func constraints with scan_en free; not for the SoC's timing"),
    ("_layout_ff.lib", "Liberty", "func, scan_en free", "FF", ("ire_part",),
     "the view that the top was laid out with, from the func constraints with scan_en free; not for the SoC's timing"),
    (".v", "netlist", "", "", BOTH, "final gate netlist"),
    (".spef", "SPEF", "", "SS, FF", BOTH,
     "one extraction: the kit's extraction rules hold one RC corner, so both corners read this file"),
    (".func.sdc", "SDC", "func", "", BOTH, "mode func, standalone"),
    (".shift.sdc", "SDC", "shift", "", BOTH, "mode shift, standalone"),
)


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--part-stage", required=True)
    parser.add_argument("--top-stage", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")
    state = "dirty (uncommitted changes to tracked files)" if changes else "clean"
    stages = {"ire_part": args.part_stage, "ire_top": args.top_stage}

    rows = []
    missing = []
    for level in LEVELS:
        folder = args.handoff / level
        views = [view for view in VIEWS if level in view[4]]
        expected = {f"{level}{view[0]}" for view in views}
        present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
        for name in sorted(present - expected):
            missing.append(f"{folder / name} is not a hand-off view")
        for suffix, view, mode, corner, _, note in views:
            path = folder / f"{level}{suffix}"
            if not path.is_file():
                missing.append(f"{path} is missing")
                continue
            rows.append((f"{level}/{path.name}", level, view, mode, corner, str(path.stat().st_size),
                         sha256(path), stages[level], commit, state, note))
    if missing:
        for line in missing:
            print(f"manifest.py: {line}", file=sys.stderr)
        sys.exit(1)

    header = ("file", "level", "view", "mode", "corner", "bytes", "sha256", "stage", "commit", "tree", "note")
    with open(args.output, "w") as file:
        file.write("# written by flow/handoff/manifest.py\n")
        for row in (header, *rows):
            file.write("\t".join(row) + "\n")
    print(f"manifest.py: {args.output}, {len(rows)} files from commit {commit}, tree {state}")


if __name__ == "__main__":
    main()
