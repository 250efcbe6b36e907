# ----------------------------------------------------------------------------
# final_picture.py
# Layout picture of the routed block
# ----------------------------------------------------------------------------

# Run by klayout -zz with gds, lyp, png, width and height given by -rd
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Cell interiors and the two lowest metals (GDS layers up to 21) hide the
# routing at this size
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    if 0 <= props.source_layer <= 21:
        props.visible = False
        view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
