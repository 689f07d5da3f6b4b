# GDS of the final layout

import sys

import pya as db

# Read the DEF with the platform's layer map and every LEF by its own path
# The technology file names its LEF relative to the DEF's folder, which
# loses the vias of a DEF read from elsewhere.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_layout_files = gds_files.split()
options.lefdef_config = config
print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()


def drawing(cell):
    shapes = [sorted(str(shape) for shape in cell.shapes(index).each()) for index in layout.layer_indexes()]
    return shapes + [sorted(str(inst) for inst in cell.each_inst())]


# Merge the cells that a block's GDS brings in again under a suffixed name,
# where they are drawn exactly as the kit's
merged = 0
for cell in list(layout.each_cell()):
    base = layout.cell(cell.name.rsplit("$", 1)[0]) if "$" in cell.name else None
    if base is None or drawing(base) != drawing(cell):
        continue
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for inst in [inst for inst in parent.each_inst() if inst.cell_index == cell.cell_index()]:
            inst.cell_index = base.cell_index()
    layout.delete_cell(cell.cell_index())
    merged += 1
if merged:
    print(f"gds: {merged} cells of the blocks merged with the kit's")

# Refuse a standard cell that the kit's GDS does not draw
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in allowed_empty.split())
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(empty[:10])}")

# Copy the pins to the drawn datatype, so that the deck and the top's wires see their metal
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == int(pin_datatype):
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)
print(f"gds: {copied} pin shapes copied to datatype 0")

# Write no time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: wrote {out_file}, {sum(1 for _ in layout.each_cell())} cells")
