import csv
import sys

import klayout.db as db
import klayout.lay as lay

def_file, heatmap, image = sys.argv[1:4]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = sys.argv[4:]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# macros and the keep-out, which read full in the map
covered = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("fake")]
blockage = layout.find_layer(db.LayerInfo("PLACEMENT_BLK"))
if blockage is not None:
    covered += [shape.dbbox() for shape in top.shapes(blockage).each()]

# congestion bins
# Each global-route cell at 80% or more of its capacity, outside the macros
# and the keep-out, goes on the layer of its band: 80 to 95, 95 to 100, and
# over 100 (overflow).
bands = [(95, 0xf0c040), (100, 0xe07020), (1e9, 0xc00000)]
band_layers = [layout.layer(1000 + index, 0) for index in range(len(bands))]
with open(heatmap) as channel:
    for row in csv.DictReader(channel):
        value = float(row["value (%)"])
        if value < 80:
            continue
        band = next(index for index, (limit, color) in enumerate(bands) if value <= limit)
        box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if any(area.contains(box.center()) for area in covered):
            continue
        top.shapes(band_layers[band]).insert(box)
view.add_missing_layers()

# macro bodies and the keep-out over the bins
shown = {
    "M4.OBS": (0x909090, 0),
    "PLACEMENT_BLK": (0x909090, 5),
}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source.split(" ")[0]
    number = props.source_layer
    band = number - 1000 if 1000 <= number < 1000 + len(bands) and name.startswith(f"{number}/") else None
    props.visible = name in shown or band is not None
    if name in shown:
        props.fill_color, props.dither_pattern = shown[name]
        props.frame_color = shown[name][0]
    elif band is not None:
        props.fill_color = props.frame_color = bands[band][1]
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 800, 500)
