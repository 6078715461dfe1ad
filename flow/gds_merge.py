import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
# the reader takes a relative LEF path from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# the kit's cell layouts replace the outlines read from the LEFs
filled = set()
for path in gds.split():
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# A hardened partition's own GDS replaces its abstract: the abstract cell is
# renamed, the partition's cells are read beside the kit's ones already here
# (those of the same name are kept), and the instances move to the new cell.
for path in globals().get("blocks", "").split():
    library = db.Layout()
    library.read(path)
    name = library.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        print(f"partition {name} is not in the layout")
        sys.exit(1)
    abstract.name = name + "__abstract"
    read = db.LoadLayoutOptions()
    read.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, read)
    real = layout.cell(name)
    moved = 0
    for parent_index in list(abstract.each_parent_cell()):
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = real.cell_index()
                moved += 1
    if moved == 0 or not abstract.is_top():
        print(f"partition {name}: {moved} instances moved, and the abstract is still placed")
        sys.exit(1)
    layout.delete_cell(abstract.cell_index())
    filled.add(name)
    for cell in real.each_child_cell():
        filled.add(layout.cell(cell).name)
    print(f"partition {name} from {path}, {moved} instances")

# Macros without a layout keep the pins and obstructions of their LEF. Any
# other cell left so would reach the GDS empty.
allowed = re.compile("|".join(f"(?:{pattern})" for pattern in empty.split()))
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in filled or cell.name.upper().startswith("VIA"):
        continue
    if empty and allowed.fullmatch(cell.name):
        print(f"no GDS for {cell.name}, LEF view kept")
        continue
    missing.append(cell.name)

if missing:
    print("cells without GDS: " + " ".join(sorted(missing)))
    sys.exit(1)

# every cell but the top is placed somewhere under it
orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if orphans:
    print("cells outside the top: " + " ".join(sorted(orphans)))
    sys.exit(1)

# no date in the header, so that a rebuilt GDS equals the one that sign-off judged
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"wrote {out}: {len(filled)} cells from the kit, top {top.name}")
