# ==============================================================================
# layout_picture.py
# Routed layout picture of a GDS
# ==============================================================================

# Run as: klayout -zz -r flow/layout_picture.py -rd gds=IN -rd png=OUT [-rd width=PIXELS]

import pya

LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
COLOURS = {"M2": 0x3060ff, "M3": 0x20b040, "M4": 0xe0a000, "M5": 0xd03030, "M6": 0x9040c0, "M7": 0x00a0a0}

view = pya.LayoutView()
index = view.load_layout(gds, False)  # noqa: F821 - set by klayout -rd
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

for name, (layer, datatype) in LAYERS.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}"
    props.fill_color = COLOURS[name]
    props.frame_color = COLOURS[name]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = view.cellview(index).cell.dbbox()
pixels_wide = int(globals().get("width", 360))
pixels_high = int(pixels_wide * box.height() / box.width())
view.save_image(png, pixels_wide, pixels_high)  # noqa: F821
