import sys

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = sys.argv[3:]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# cells by threshold flavour, macro bodies and the keep-out
# (color, dither pattern)
shown = {
    "RVTN.OBS": (0x7aa6d8, 0),
    "LVTN.OBS": (0x3a9a4a, 0),
    "SLVTN.OBS": (0xd03030, 0),
    "M4.OBS": (0x909090, 0),
    "PLACEMENT_BLK": (0xe0a020, 5),
}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source.split(" ")[0]
    props.visible = name in shown
    if name in shown:
        props.fill_color, props.dither_pattern = shown[name]
        props.frame_color = shown[name][0]
    view.set_layer_properties(layers, props)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 800, 500)
