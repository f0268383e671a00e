#!/usr/bin/env python3
"""Digest of a level's base layers, and its check against a rebuilt database."""

import argparse
import collections
import gzip
import hashlib
import sys

SHOWN = 10


def read_table(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"eco_base_digest: FAIL {path} line {number} is not 'name master x y orient': {line!r}")
        name, master, x, y, orient = fields
        if name in rows:
            sys.exit(f"eco_base_digest: FAIL {path} names {name} twice")
        rows[name] = (master, int(x), int(y), orient)
    if not rows:
        sys.exit(f"eco_base_digest: FAIL {path} holds no instance")
    return text, rows


def read_header(path):
    header = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            key, _, value = line.rstrip("\n").partition(" ")
            if not value:
                sys.exit(f"eco_base_digest: FAIL {path} line {number} has no value: {line.rstrip()!r}")
            header[key] = value
    for key in ("level", "instances", "sha256", "router", "synthesis", "threads"):
        if key not in header:
            sys.exit(f"eco_base_digest: FAIL {path} has no '{key}' line")
    return header


def write(args):
    text, rows = read_table(args.table)
    digest = hashlib.sha256(text.encode()).hexdigest()
    with open(args.out + ".digest", "w") as file:
        file.write(f"level {args.level}\n")
        file.write(f"instances {len(rows)}\n")
        file.write(f"sha256 {digest}\n")
        file.write(f"router {args.router}\n")
        file.write(f"synthesis {args.synthesis}\n")
        file.write(f"threads {args.threads}\n")
    # mtime 0 keeps the gzip stream the same for the same table
    with open(args.out + ".table.gz", "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=9) as file:
            file.write(text.encode())
    print(f"eco_base_digest: {args.level}: {len(rows)} instances, sha256 {digest}, written to {args.out}.digest and {args.out}.table.gz")


def placement(row):
    master, x, y, orient = row
    return (y, x, master, orient)


def describe(row):
    master, x, y, orient = row
    return f"{master} at ({x} {y}) {orient}"


def check(args):
    header = read_header(args.digest + ".digest")
    text, rebuilt = read_table(args.table)
    problems = []

    for key, value in (("router", args.router), ("synthesis", args.synthesis), ("threads", args.threads)):
        if header[key] != value:
            problems.append(f"{key} is '{value}', the release was built with '{header[key]}'")
    if header["level"] != args.level:
        problems.append(f"the digest is of {header['level']}, not {args.level}")

    committed_text, committed = read_table(args.digest + ".table.gz")
    if hashlib.sha256(committed_text.encode()).hexdigest() != header["sha256"]:
        problems.append(f"{args.digest}.table.gz does not match the sha256 of {args.digest}.digest")
    digest = hashlib.sha256(text.encode()).hexdigest()

    listed = []
    if args.ignore_names:
        before = collections.Counter(placement(row) for row in committed.values())
        after = collections.Counter(placement(row) for row in rebuilt.values())
        for key in sorted((before - after).keys()):
            listed.append(f"missing: {key[2]} at ({key[1]} {key[0]}) {key[3]}")
        for key in sorted((after - before).keys()):
            listed.append(f"new: {key[2]} at ({key[1]} {key[0]}) {key[3]}")
        renamed = len(set(rebuilt) - set(committed))
        scope = f"{len(rebuilt)} instances by master, place and orientation ({renamed} under new names)"
    else:
        if digest != header["sha256"]:
            for name in sorted(set(committed) | set(rebuilt)):
                if name not in rebuilt:
                    listed.append(f"missing: {name}, released as {describe(committed[name])}")
                elif name not in committed:
                    listed.append(f"new: {name}, {describe(rebuilt[name])}")
                elif committed[name] != rebuilt[name]:
                    listed.append(f"differs: {name}, released as {describe(committed[name])}, now {describe(rebuilt[name])}")
            if not listed:
                listed.append("the tables hold the same instances but hash differently")
        scope = f"{len(rebuilt)} instances, sha256 {digest}"

    if listed:
        problems.append(f"{len(listed)} instances differ from the base layers of the release")
    if problems:
        for problem in problems:
            print(f"eco_base_digest: FAIL {args.level}: {problem}")
        for line in listed[:SHOWN]:
            print(f"  {line}")
        if len(listed) > SHOWN:
            print(f"  and {len(listed) - SHOWN} more")
        sys.exit(1)
    print(f"eco_base_digest: PASS {args.level}: {scope} equal to the release "
          f"(router {header['router']}, synthesis {header['synthesis']}, {header['threads']} threads)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("table", help="table written by flow/eco/base_layers.tcl")
        command.add_argument("--level", required=True)
        command.add_argument("--router", required=True, help="version of the router that built the database")
        command.add_argument("--synthesis", required=True, help="version of synthesis")
        command.add_argument("--threads", required=True, help="thread count pinned in the level's flow")
    commands.choices["write"].add_argument("--out", required=True, help="stem of the digest files")
    commands.choices["check"].add_argument("--digest", required=True, help="stem of the committed digest files")
    commands.choices["check"].add_argument("--ignore-names", action="store_true",
                                           help="compare masters, places and orientations only (a taken spare may be renamed)")
    args = parser.parse_args()
    write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    main()
