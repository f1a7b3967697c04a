# ------------------------------------------------------------------
# layout_picture.py
# Small PNG of a partition layout
# ------------------------------------------------------------------

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("text-visible", "false")
view.max_hier()

# Cell outlines and the die area would cover the whole picture
hidden_layers = {100, 235}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if properties.source_layer in hidden_layers:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

# Width fixed, height from the die outline
box = view.active_cellview().cell.dbbox()
width = int(width)
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"picture: {png_file} {width} x {height}, {os.path.getsize(png_file)} bytes")
