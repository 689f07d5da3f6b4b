# Picture of the final layout

import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Size the picture to the die
width = int(picture_width)
box = view.active_cellview().cell.dbbox()
height = round(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(out_file, width, height)
print(f"picture: wrote {out_file}, {width} x {height}")
