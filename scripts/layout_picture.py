import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# layers
# Die outline, macro blockages, cell pins, supply straps and port pins are drawn. Signal wiring does not exist
# yet at placement.
styles = {
    "OUTLINE": (0x000000, 1),
    "M4.OBS": (0x8c8c8c, 0),
    "M1.PIN": (0x3c64b4, 0),
    "M5": (0xd05050, 2),
    "M5.PIN": (0xd05050, 0),
    "M4.PIN": (0xc8a040, 0),
    "M7": (0x50a050, 2),
    "M8": (0x7050c0, 2),
}
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, pattern = styles[info.name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

box = layout.top_cell().bbox()
height = 900
width = max(200, int(height * box.width() / box.height()))
view.save_image_with_options(picture, width, height, 0, 0, 0, box.to_dtype(layout.dbu).enlarged(2, 2), False)
