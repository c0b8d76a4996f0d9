"""Layout picture of a level, drawn from its GDS."""

import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
width = int(os.environ.get("PICTURE_WIDTH", "600"))

# Routing layers to draw, solid, by GDS layer number
colours = {
    19: 0x9e9e9e,
    20: 0x3f6fd8,
    30: 0xd84f3f,
    40: 0x3fa34d,
    50: 0xe0a020,
    60: 0x8e4fd8,
    70: 0x2fb8b8,
}

# Load the layout and show the routing layers alone
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    drawn = properties.source_datatype == 0 and properties.source_layer in colours
    properties.visible = drawn
    if drawn:
        properties.dither_pattern = 0
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
    view.set_layer_properties(layers, properties)
    layers.next()

# Draw the die at the requested width, keeping its shape
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file}, {width} x {height} pixels")
