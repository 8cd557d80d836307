import os
import re

import klayout.db as db

# SETTINGS
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
# The layer map is the platform's, and the LEFs are named with full paths.
# The reader takes a relative path from the DEF's folder, and a macro that it
# can't find becomes an empty dummy, which a mirrored instance then flips
# about its own origin.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False

# DESIGN
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}

# HARDENED BLOCKS
# A block's own vias would share names with the top's and take their place,
# so they get the block's name in front before the block is merged.
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
blocks = set()
for path in block_files.split():
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    if name not in placed:
        raise RuntimeError(f"stream: block {name} of {path} is not placed in {design}")
    blocks.add(name)
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{name}_{cell.name}"
    copy = f"{out_file}.{name}.gds"
    block.write(copy)
    layout.read(copy, overwrite)
    os.remove(copy)

# CELLS
# Each cell's drawn layout replaces the outline that the LEF gave it. The
# cells come last, so that the blocks' copies of them give way.
for path in cell_files.split():
    layout.read(path, overwrite)

# BLACK BOXES
# The SRAMs have no layout. They stay as empty cells of their own names.
black_boxes = [name for name in placed if any(re.fullmatch(pattern, name) for pattern in black_box_cells.split())]
for name in black_boxes:
    layout.cell(name).clear()

# Cells of the libraries that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

# CHECKS
# The reader drops a via that no LEF defines with only a warning, so every
# via that the wiring names must have come in as a cell.
empty = sorted(name for name in placed if layout.cell(name).is_empty() and name not in black_boxes)
if empty:
    raise RuntimeError(f"stream: {len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"stream: {len(layout.top_cells())} top cells after the merge")

with open(def_file) as text:
    def_text = text.read()
wiring = def_text.partition("\nSPECIALNETS")[2]
not_vias = {"NEW", "RECT", "MASK", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
vias = set(re.findall(r"\)\s+([A-Za-z_]\w*)", wiring)) - not_vias
missing = sorted(name for name in vias if layout.cell(f"VIA_{name}") is None)
if not vias or missing:
    raise RuntimeError(f"stream: {len(missing)} of {len(vias)} vias of the wiring are not in the layout, such as {', '.join(missing[:5])}")

# Each block must land with its die where the DEF places it.
die_layer = layout.find_layer(235, 0)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
expected = sorted((int(x) / units, int(y) / units) for master, x, y in
                  re.findall(r"^\s*- \S+ (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", def_text, re.M)
                  if master in blocks)
found = []
for inst in top.each_inst():
    if inst.cell.name in blocks:
        box = inst.cell.dbbox_per_layer(die_layer).transformed(inst.dcplx_trans)
        found.append((round(box.left, 3), round(box.bottom, 3)))
if sorted(found) != expected:
    raise RuntimeError(f"stream: blocks stand at {sorted(found)[:4]}, the DEF places them at {expected[:4]}")

print(f"stream: {design}, {len(placed)} cell types, {len(black_boxes)} black boxes, {len(vias)} vias, "
      f"{top.child_instances()} instances")

# SAVE
# Without time stamps the same layout streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
