import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
tiles = None
if "--tiles" in arguments:
    at = arguments.index("--tiles")
    tiles = arguments[at + 1]
    del arguments[at:at + 2]
definition, picture, *lefs = arguments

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
# Die outline, macro blockages, cell pins, wiring and port pins are drawn, or over a global route the
# outline, the macros and the congestion tiles alone.
styles = {
    "OUTLINE": (0x000000, 1),
    "M4.OBS": (0x8c8c8c, 0),
    "M1.PIN": (0x3c64b4, 0),
    "M3": (0x90c890, 2),
    "M4": (0xd8c890, 2),
    "M5": (0xd05050, 2),
    "M5.PIN": (0xd05050, 0),
    "M4.PIN": (0xc8a040, 0),
    "M7": (0x50a050, 2),
    "M8": (0x7050c0, 2),
}
view.clear_layers()
layout = view.cellview(0).layout()

# congestion tiles
# One panel a routing layer, west to east from the lowest, each with the outline and the macros. Usage against
# capacity is drawn in bands from 50%, 70% and 90%, and less than 50% is left blank. The router's usage
# includes the tracks that rails, pins and its own derating take, so M2 reads high wherever cells stand.
bands = [(0.5, 0xf0e060), (0.7, 0xf0a030), (0.9, 0xc02010)]
if tiles:
    styles = {"OUTLINE": (0x000000, 1), "M4.OBS": (0x8c8c8c, 2), "LABEL": (0x000000, 0)}
    for band, (least, color) in enumerate(bands):
        styles[f"USAGE{band}"] = (color, 0)
    design = layout.top_cell()

    # standard cells lose their outlines, which would hide the tiles
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and cell.dbbox().height() < 1:
            cell.shapes(outline).clear()

    panels = layout.create_cell("PANELS")
    with open(tiles) as stream:
        cells = [(name, *map(float, rest)) for name, *rest in (line.split() for line in stream)]
    names = sorted({cell[0] for cell in cells})
    pitch = design.dbbox().width() * 1.1
    label = layout.layer(db.LayerInfo(999, 0, "LABEL"))
    for panel, name in enumerate(names):
        shift = db.DCplxTrans(panel * pitch, 0)
        panels.insert(db.DCellInstArray(design.cell_index(), shift))
        panels.shapes(label).insert(db.DText(name, db.DTrans(panel * pitch + design.dbbox().center().x, design.dbbox().bottom - 8)))
        for band, (least, color) in enumerate(bands):
            most = bands[band + 1][0] if band + 1 < len(bands) else float("inf")
            shapes = panels.shapes(layout.layer(db.LayerInfo(1000 + band, 0, f"USAGE{band}")))
            for layer, x0, y0, x1, y1, ratio in cells:
                if layer == name and least < ratio <= most:
                    shapes.insert(shift * db.DBox(x0, y0, x1, y1))
    view.select_cell(panels.cell_index(), 0)
    view.max_hier()
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "6")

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
if tiles:
    box = panels.bbox().enlarged(0, int(12 / layout.dbu))
height = 900
width = max(200, int(height * box.width() / box.height()))
view.save_image_with_options(picture, width, height, 0, 0, 0, box.to_dtype(layout.dbu).enlarged(2, 2), False)
