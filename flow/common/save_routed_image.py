# Routed layout picture

import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEF_FILES"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()
view.set_config("background-color", "#000000")

# Show the routing layers and the macros' obstructions, with the supply straps among the wires
colors = {
    "M2": 0x3070ff,
    "M3": 0x30d060,
    "M4": 0xe04040,
    "M5": 0xe0c020,
    "M6": 0xc060e0,
    "M4.OBS": 0x505050,
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name if node.source_name else node.source
    node.visible = name in colors
    if node.visible:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 0
        node.width = 0
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ.get("IMAGE_WIDTH", "1200")), int(os.environ.get("IMAGE_HEIGHT", "780")))
print(f"save_routed_image: {os.environ['IMAGE_FILE']}")
