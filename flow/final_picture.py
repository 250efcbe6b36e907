# ----------------------------------------------------------------------------
# final_picture.py
# Layout picture with units, macros, regions and dimmed routing
# ----------------------------------------------------------------------------

# Run by klayout -zz with gds, boxes, png, width and height given by -rd
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
# The register-file cell is a ghost cell in the GDS (no layout of its own):
# its outline comes from the boxes, without the cell name drawn over it
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Registers by unit, other cells grey, then macros and regions, and the
# spare cells on top
styles = [
    ("other",   1000, 0xd0d0d0, True),
    ("queue",   1001, 0x1f77b4, True),
    ("request", 1002, 0x2ca02c, True),
    ("matcher", 1003, 0xd62728, True),
    ("depart",  1004, 0x9467bd, True),
    ("credit",  1005, 0x8c564b, True),
    ("bus",     1006, 0xff7f0e, True),
    ("macro",   1007, 0x404040, False),
    ("region",  1008, 0x000000, False),
    ("spare",   1009, 0x00c8d8, True),
]
layer_of = {}
for name, number, colour, filled in styles:
    layer_of[name] = layout.layer(number, 0)

with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] not in layer_of:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layer_of[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))

# Routing M3 to M7 faint under the cells
routing = {30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.source_layer in routing and props.source_datatype == 0
    if props.visible:
        props.fill_color = 0xeeeeee
        props.frame_color = 0xeeeeee
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

for name, number, colour, filled in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if filled else 1
    props.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, int(width), int(height))
