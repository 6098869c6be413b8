# Layout picture

import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEF_FILES"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK (201/0)"
lefdef.produce_regions = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()

# Show outlines, blockages, macro pins and ports, not the supply grid or rails
shown = ("OUTLINE", "PLACEMENT_BLK", "M3", "M4", "M5")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name if node.source_name else node.source
    node.visible = any(name.startswith(prefix) for prefix in shown) and "PIN" in name.upper() or name.startswith(("OUTLINE", "PLACEMENT_BLK"))
    if name.startswith("OUTLINE"):
        node.fill_color = 0x4060c0
        node.frame_color = 0x6080ff
        node.dither_pattern = 1
    if name.startswith("PLACEMENT_BLK"):
        node.fill_color = 0xc04040
        node.frame_color = 0xff6060
        node.dither_pattern = 5
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1600, 1040)
print(f"save_image: {os.environ['IMAGE_FILE']}")
