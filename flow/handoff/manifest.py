import argparse
import hashlib
import pathlib
import subprocess
import sys

LEVELS = ("ire_part", "ire_top")

# file name after the level, view, corner, note
VIEWS = (
    (".odb", "database", "", "the router's database of the final stage"),
    (".gds", "GDS", "", "final stage; at the top the partitions are merged in"),
    (".lef", "LEF abstract", "", ""),
    ("_ss.lib", "Liberty", "SS", "written in a session with the SS libraries alone"),
    ("_ff.lib", "Liberty", "FF", "written in a session with the FF libraries alone"),
    (".v", "netlist", "", "final gate netlist"),
    (".spef", "SPEF", "SS, FF",
     "one extraction: the kit's extraction rules hold one RC corner, so both corners read this file"),
    (".func.sdc", "SDC", "", "mode func, standalone"),
    (".shift.sdc", "SDC", "", "mode shift, standalone"),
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
        expected = {f"{level}{suffix}" for suffix, *_ in VIEWS}
        present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
        for name in sorted(present - expected):
            missing.append(f"{folder / name} is not a hand-off view")
        for suffix, view, corner, note in VIEWS:
            path = folder / f"{level}{suffix}"
            if not path.is_file():
                missing.append(f"{path} is missing")
                continue
            rows.append((f"{level}/{path.name}", level, view, corner, str(path.stat().st_size),
                         sha256(path), stages[level], commit, state, note))
    if missing:
        for line in missing:
            print(f"manifest.py: {line}", file=sys.stderr)
        sys.exit(1)

    header = ("file", "level", "view", "corner", "bytes", "sha256", "stage", "commit", "tree", "note")
    with open(args.output, "w") as file:
        file.write("# written by flow/handoff/manifest.py\n")
        for row in (header, *rows):
            file.write("\t".join(row) + "\n")
    print(f"manifest.py: {args.output}, {len(rows)} files from commit {commit}, tree {state}")


if __name__ == "__main__":
    main()
