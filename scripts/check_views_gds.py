import sys

import klayout.db as db

path, top, output = sys.argv[1:4]
layout = db.Layout()
layout.read(path)
with open(output, "w") as file:
    tops = [cell.name for cell in layout.top_cells()]
    file.write("tops " + " ".join(tops) + "\n")
    cell = layout.cell(top)
    if cell is not None:
        box = cell.dbbox()
        file.write(f"bbox {box.left} {box.bottom} {box.right} {box.top}\n")
        file.write(f"cells {layout.cells()}\n")
        placed = {}
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()
        for name, count in sorted(placed.items()):
            child = layout.cell(name)
            file.write(f"child {name} {count} {child.child_instances() + len(list(child.each_shape(0)))}\n")
    file.write("done\n")
