"""Give the partition's via cells names of their own before its GDS joins the top's.

The partition's grid and the top's name their generated vias alike (VIA_VIA45_1_2_58_58
and others) while their enclosures differ. The GDS merge reads both into one layout and
joins cells of one name, so every via of that name at the top took the partition's wider
M4 enclosure (0.12 x 0.096 um against 0.104 x 0.024 um), which the router never saw; the
sign-off's LVS found one short between the supplies and two signal nets through it.

Usage: part_gds.py IN.gds OUT.gds PREFIX
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, prefix = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = prefix + cell.name
            renamed += 1
    if renamed == 0:
        sys.exit(f"part_gds.py: no via cell found in {source}")
    layout.write(target)
    print(f"part_gds.py: {renamed} via cells of {source} renamed with prefix {prefix}")


if __name__ == "__main__":
    main()
