import re

import klayout.db as db

# SETTINGS
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
# The layer map is the platform's, and the LEFs are named with full paths.
# The technology file lists them relative to the DEF's folder, and vias that
# it can't resolve go missing with only a warning.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# DESIGN
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}

# CELLS
# Each cell's drawn layout replaces the outline that the LEF gave it.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files.split():
    layout.read(path, cell_options)

# Cells of the libraries that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

# CHECKS
# The reader drops a via that no LEF defines with only a warning, so every
# via that the wiring names must have come in as a cell.
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    raise RuntimeError(f"stream: {len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"stream: {len(layout.top_cells())} top cells after the merge")

with open(def_file) as text:
    wiring = text.read().partition("\nSPECIALNETS")[2]
not_vias = {"NEW", "RECT", "MASK", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
vias = set(re.findall(r"\)\s+([A-Za-z_]\w*)", wiring)) - not_vias
missing = sorted(name for name in vias if layout.cell(f"VIA_{name}") is None)
if not vias or missing:
    raise RuntimeError(f"stream: {len(missing)} of {len(vias)} vias of the wiring are not in the layout, such as {', '.join(missing[:5])}")

print(f"stream: {design}, {len(placed)} cell types, {len(vias)} vias, {top.child_instances()} instances")

# SAVE
# Without time stamps the same layout streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
