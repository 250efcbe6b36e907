# ----------------------------------------------------------------------------
# placed_picture.py
# Layout picture of the placed block from its DEF
# ----------------------------------------------------------------------------

# Run by klayout -zz with def, lefs (comma separated), png, width and height
# given by -rd
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split(",")
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.produce_placement_blockages = False
lefdef.produce_routing = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, 0)
view.max_hier()
view.add_missing_layers()

# Outlines only: standard cells grey, register files and pins drawn darker
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    if props.source_layer == 200:
        props.fill_color = 0x8090a0
        props.frame_color = 0x304050
        props.dither_pattern = 0
    else:
        props.visible = False
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
