# Top layout picture

import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEF_FILES"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.produce_regions = False
lefdef.produce_special_routing = os.environ.get("SHOW_SUPPLY", "0") == "1"

view = pya.LayoutView()
index = view.load_layout(os.environ["DEF_FILE"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Draw each placed instance's box from the DEF and the LEF sizes, because LEF
# cells come without outlines
sizes = {}
for lef in lefdef.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

macro_layer = layout.layer(pya.LayerInfo(202, 0, "MACROS"))
cell_layer = layout.layer(pya.LayerInfo(201, 0, "CELLS"))
dbu_per_micron = 1000.0
in_components = False
statement = ""
for line in open(os.environ["DEF_FILE"]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu_per_micron = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    statement += " " + line.strip()
    if not statement.endswith(";"):
        continue
    words = statement.split()
    statement = ""
    if "PLACED" in words or "FIXED" in words:
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        master = words[2]
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        x = float(words[at + 2]) / dbu_per_micron
        y = float(words[at + 3]) / dbu_per_micron
        width, height = sizes[master]
        if words[at + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.DBox(x, y, x + width, y + height)
        top.shapes(macro_layer if max(width, height) > 10 else cell_layer).insert(box)
view.add_missing_layers()
view.max_hier()

# Show the outlines of cells and macros, and the signal wires of the layers
# named in SHOW_LAYERS
shown = os.environ.get("SHOW_LAYERS", "").split()
routed = bool(shown)
colors = {"M1": 0x8080ff, "M2": 0x4070ff, "M3": 0x30c0c0, "M4": 0x40c040,
          "M5": 0xe0c020, "M6": 0xf08020, "M7": 0xe03030, "M8": 0xb040d0, "M9": 0x808080}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name if node.source_name else node.source
    metal = name.split(".")[0].split(" ")[0]
    node.visible = name.startswith(("OUTLINE", "MACROS")) or (name.startswith("CELLS") and not routed) \
        or (metal in shown and "PIN" not in name.upper() and "LABEL" not in name.upper())
    if name.startswith("CELLS"):
        node.fill_color = 0x30a030
        node.frame_color = 0x30a030
        node.dither_pattern = 0
    elif name.startswith("MACROS"):
        node.fill_color = 0xd0d8f0
        node.frame_color = 0x202060
        node.dither_pattern = 1 if routed else 0
        node.width = 2
    elif name.startswith("OUTLINE"):
        node.fill_color = 0x4060c0
        node.frame_color = 0x6080ff
        node.dither_pattern = 1
        node.width = 1
    elif metal in colors:
        node.fill_color = colors[metal]
        node.frame_color = colors[metal]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1000"))
height = int(width * 0.8)
view.save_image(os.environ["IMAGE_FILE"], width, height)
print(f"save_image: {os.environ['IMAGE_FILE']}")
