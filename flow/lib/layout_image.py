# Layout picture of a DEF with its LEFs, drawn by KLayout without a display
# Cells show by their threshold implant (LVT green, SLVT red), macros by their
# M4 blockage, with the M6 straps and the pins on top.
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()

# Layer, datatype: fill colour, dither pattern
shown = {
    (31, 0): (0x808080, 1),
    (18, 3): (0x4060c0, 0),
    (1, 3): (0x30c060, 0),
    (5, 3): (0xe04040, 0),
    (22, 0): (0xd0a040, 5),
    (20, 2): (0xffffff, 0),
    (18, 2): (0xffffff, 0),
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        colour, pattern = shown[key]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = int(os.environ.get("PNG_WIDTH", "1600"))
view.save_image(os.environ["PNG_FILE"], width, int(width * box.height() / box.width()) + 40)
