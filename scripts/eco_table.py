#!/usr/bin/env python3
"""Table of the sample patches from their summaries; fails unless every sample passed."""

import json
import os
import sys


def spares(counts):
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"


def main():
    build, names = sys.argv[1], sys.argv[2:]
    rows = []
    failed = []
    for name in names:
        path = os.path.join(build, name, "summary.json")
        if not os.path.exists(path):
            failed.append(f"{name}: no summary")
            continue
        summary = json.load(open(path))
        if summary["status"] != "PASS":
            failed.append(f"{name}: {summary.get('error', 'failed')}")
            continue
        span = summary.get("span") or {}
        proofs = summary["rounds"]
        rows.append([
            name,
            str(len(summary["changed_points"]) or len(summary["patch_points"])),
            str(summary["plain_cut_cells"]),
            str(len(summary["replaced_nets"])),
            str(summary["patch_cells"]),
            spares(summary["functions"]),
            str(summary["spare_cells"]),
            spares(summary["spare_functions"]),
            str(summary["flops"]),
            f"{span.get('width_um', '-')} x {span.get('height_um', '-')}",
            str(span.get("groups", "-")),
            f"{len(proofs)}, {proofs[-1]['seconds']} s",
        ])
    header = ["sample", "changed points", "plain cut", "replaced nets", "patch cells", "patch by function",
              "spare cells", "spares by function", "flops", "span (um)", "groups", "proofs, last"]
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("   * - " + "\n     - ".join(row))
    for line in failed:
        print(f"FAIL {line}")
    print(f"\n{len(rows)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
