# Picture of the final layout

import pya

# Read the DEF with its cells as LEF abstracts, outlines included
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)

# Keep the outlines of the die and the macros, which the standard cells' would bury
outline = layout.find_layer(int(outline_layer), 0)
for cell in layout.each_cell():
    if cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")):
        cell.shapes(outline).clear()

# Draw the routing layers from M3 up, and the outlines in black
view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layer_file)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
shown = [int(number) for number in shown_layers.split()]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    if properties.source_layer == int(outline_layer):
        properties.visible = True
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
    view.set_layer_properties(layer, properties)
    layer.next()

# Size the picture to the die
width = int(picture_width)
box = view.active_cellview().cell.dbbox()
height = round(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(out_file, width, height)
print(f"picture: wrote {out_file}, {width} x {height}")
