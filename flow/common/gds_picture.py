# ----------------------------------------------------------------------------
# gds_picture.py
# Picture of a streamed layout
# ----------------------------------------------------------------------------
# Run by klayout -zz with -rd gds, out, width and height. TopMetal1 and
# TopMetal2 are hidden, since their straps would cover every cell.
import pya

HIDDEN_LAYERS = (126, 134)

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.load_layer_props(lyp)

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in HIDDEN_LAYERS:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
