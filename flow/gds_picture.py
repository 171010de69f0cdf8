# Layout picture of a GDS for the README: klayout -zz -r flow/gds_picture.py -rd gds=G -rd png=P
import os

import pya

layers_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
width = int(globals().get("width", "900"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The upper straps cover everything else, so the picture shows Metal1 to Metal5 and the macros
hidden = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2", "Metal5", "Via4")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.name.startswith(name) for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

outline = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(outline)
height = int(width * outline.height() / outline.width())
view.save_image(png, width, height)
