# ==============================================================================
# render.py
# Small layout picture of a DEF for run records
# ==============================================================================

# klayout -zz -r flow/render.py -rd layout=FILE.def -rd image=FILE.png -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Cell and macro outlines, pins and the top straps only
shown = ("OUTLINE", "M6", "M9")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source
    properties.visible = any(name.startswith(layer) for layer in shown) or "PIN" in name
    if name.startswith("OUTLINE"):
        properties.frame_color = 0x909090
        properties.dither_pattern = 1
    elif name.startswith(("M6", "M9")):
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
width = int(globals().get("width", "360"))
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
