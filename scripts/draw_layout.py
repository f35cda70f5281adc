"""Layout picture of the routed block"""

import sys

import klayout.lay as lay

# Show M3 to M7, where the routing and the grid can be told apart
SHOWN_LAYERS = {30, 40, 50, 60, 70}

if len(sys.argv) != 4:
    sys.exit("usage: draw_layout.py GDS LAYER_PROPERTIES PNG")
gds, properties, picture = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(properties)
view.max_hier()

# Hide every other layer
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in SHOWN_LAYERS
    layer.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(picture, 3200, 860)
print(f"draw_layout: wrote {picture}")
