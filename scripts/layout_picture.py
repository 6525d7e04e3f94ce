# Draws a placed or routed design to a PNG for the README and the run records.
# Usage: klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs=A.lef,B.lef -rd out=PNG
# LEF paths must be absolute, since KLayout reads them relative to the DEF.
import pya

lefs = [path for path in lefs.split(",") if path]
width = int(globals().get("width", "900"))
hidden = globals().get("hide", "M6,M7,M8,M9,V5,V6,V7,V8").split(",")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(design, options, True)
view.max_hier()
view.add_missing_layers()

# Power straps above M5 hide the placement, so they are left out
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name or properties.name or ""
    if any(name.upper().startswith(layer) for layer in hidden):
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

bounds = view.cellview(index).cell.dbbox()
view.zoom_box(bounds.enlarged(bounds.width() * 0.01, bounds.height() * 0.01))
height = max(1, int(width * bounds.height() / bounds.width()))
view.save_image(out, width, height)
